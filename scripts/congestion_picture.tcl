# Global-route congestion picture, from the database after global route in the current folder

read_db results/5_1_grt.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The database keeps no global routes, so the router runs again with the flow's own settings.
set_routing_layers -signal M2-M7
source $::env(RGR_GLOBAL_ROUTE_TCL)
global_route
gui::set_heatmap Routing rebuild

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 2400 [file normalize grt_congestion.png]
exit
