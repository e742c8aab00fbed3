# Routed layout pictures, from the final database in the current folder

read_db results/6_final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# cells and signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2400 [file normalize final.png]

# clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -area $area -width 2400 [file normalize final_clock.png]
exit
