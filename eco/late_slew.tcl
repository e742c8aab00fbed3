# Slew misses left by a hold round, mended by threshold-voltage swaps of the driver: the late
# change's final stage and, since r27, the block's (mk/flow.mk)
#
# On r16 the hold round's route moved the net of u_getq.write_data[2]'s QN, which it did not
# change, and sign-off read 321.9 ps at _56875_/A2 against 320 ps; the step's own extraction read
# the same. A swap to the SLVT twin has the same size, pins and obstructions (flow/vt_swap.tcl),
# so it changes no wire. Unlike the Vt swaps for timing, it may take a register, since here the
# driver is one: each swap is kept only when every pin of the net comes under the bar and the
# worst setup and hold slack stay at or above the lower of their value before and the margin.
# Macros and cells that drive a clock net keep their cells.
#
# Timing is on the extraction that flow/vt_swap.tcl wrote of the same database (vt_swap.spef),
# with its swaps made first. The session writes only the list of swaps, which
# flow/vt_apply.tcl makes after those of flow/vt_swap.tcl.
#
# Environment: RGR_VT_IN and RGR_VT_SDC (names in RESULTS_DIR), RGR_VT_LIST (flow/vt_swap.tcl's
# list, read), RGR_SLEW_LIST (the list written), RGR_SLEW_MARGIN (ps under the limit, 2 unless
# set).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RGR_VT_IN) $::env(RGR_VT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/vt_swap.spef
}

namespace eval late_slew {
  variable limit 320.0
  variable margin [expr {[info exists ::env(RGR_SLEW_MARGIN)] ? $::env(RGR_SLEW_MARGIN) : 2.0}]
  variable bar [expr {$limit - $margin}]
  variable swaps {}
}

# the swaps of flow/vt_swap.tcl, as flow/vt_apply.tcl will make them
set stream [open $::env(RGR_VT_LIST)]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    error "SLEW unparsed line '$line' in $::env(RGR_VT_LIST)"
  }
  replace_cell [get_cells [lindex $line 0]] [lindex [get_lib_cells */[lindex $line 2]] 0]
}
close $stream

# Pins over the bar, from the timer's own report with the bar as the design's limit.
proc late_slew::pins_over {} {
  variable bar
  set_max_transition $bar [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
  }
  return $pins
}

proc late_slew::worst_on_net {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc late_slew::state {label} {
  utl::report [format "SLEW %s: setup %.1f ps, hold %.1f ps, %d pins over %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[llength [pins_over]] / 2}] $late_slew::bar]
}

late_slew::state before
set tried [dict create]
foreach {name slew} [late_slew::pins_over] {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::report "SLEW $name at $slew ps: no single driving cell pin, left"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set iname [$inst getName]
  if {[dict exists $tried $iname]} continue
  dict set tried $iname 1
  set master [[$inst getMaster] getName]
  set db_net [sta::sta_to_db_net $net]
  if {[[$inst getMaster] isBlock] || [$db_net getSigType] eq "CLOCK"
      || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]
      || [[ord::get_db] findMaster $twin] eq "NULL"} {
    utl::report "SLEW $name at $slew ps: driver $iname ($master) has no twin to take, left"
    continue
  }
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set worst [late_slew::worst_on_net $net]
  set floor [expr {$late_slew::margin * 1e-12}]
  if {$worst <= $late_slew::bar && [sta::worst_slack_cmd max] >= min($setup_before, $floor)
      && [sta::worst_slack_cmd min] >= min($hold_before, $floor)} {
    utl::report [format "SLEW swap %s %s to %s: %s from %.1f to %.1f ps" $iname $master $twin $name $slew $worst]
    lappend late_slew::swaps [list $iname $master $twin]
  } else {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    utl::report [format "SLEW %s at %s ps: the swap of %s gave %.1f ps or cost slack, undone" $name $slew $iname $worst]
  }
}
late_slew::state after
set stream [open $::env(RGR_SLEW_LIST) w]
foreach swap $late_slew::swaps {
  puts $stream $swap
}
close $stream
utl::report "SLEW [llength $late_slew::swaps] cells to swap"
