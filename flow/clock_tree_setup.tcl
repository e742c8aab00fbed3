# Before the clock tree

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above, where a wire
# has 19, and the stock figure would make the builder buffer far more than it needs.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the 14 macros on a tree of their own and clock them up to 150 ps
# away from their registers. Their clock pins leave the clock net here and are hung on the
# register tree once it is built.
set ::macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"]] {
  if {![get_property $pin is_clock]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::macro_clock_pins [list [$iterm getInst] $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::report "Clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off the clock net"
