# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long tree nets
# The builder joins each branch point to the sinks of its sub-region however far they lie, and
# over the bank array a branch net reached 125 um to leaf buffers in other channels. Global route
# took that net over the macros at twice its length: 596 ps of slew at SS and 198 ps of wire delay
# where the placement estimate had seen a third of it, and the hold misses in the channels sat
# behind such nets (run record r11). Every clock net is cut to 60 um of wire here, the bound that
# the lanes have, before the leaves are balanced, so the balance sees the buffers' delay.
repair_clock_nets -max_wire_length 60
global_connect
detailed_placement
estimate_parasitics -placement

# Flop clock pins of clk on each net that clocks flops, and their mean slow-corner arrival in ps.
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk slow]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] [list $iterm [expr {[dict get $arrival clk slow] * 1e12}]]
  }
  return [dict map {net entries} $leaves {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    list [expr {$sum / [llength $entries]}] [lmap entry $entries {lindex $entry 0}]
  }]
}

# leaf balance
# The builder balances the 90 gated subtrees against the free tree only coarsely, and on this
# outline its leaves spread over 240 ps at the slow corner, the port registers of the request
# link 45 ps early and those of the response control 60 ps late. The flops of a leaf more than
# 100 ps ahead of the floor's leaf below get a buffer of their own, a buffer a pass, which
# leaves no port register more than about 30 ps from the mean. Only the flop pins move behind the
# buffer, so that the subtrees below the same net keep their arrival.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves [leaf_arrivals]

# The floor counts from the leaf that only 1% of the flops follow. In r21 three leaves of 24 flops,
# behind a chain of four wire-length buffers on their branch, stood 27 ps beyond that leaf, and
# with the floor set from them the balance gave 862 of the 1,218 leaves a buffer.
set ranked [lsort -real -index 0 [dict values $leaves]]
set flops [tcl::mathop::+ {*}[lmap leaf $ranked {llength [lindex $leaf 1]}]]
set counted 0
foreach leaf $ranked {
  incr counted [llength [lindex $leaf 1]]
  set latest [lindex $leaf 0]
  if {$counted >= 0.99 * $flops} break
}
utl::report [format "Clock balance: the latest 1%% of %d flops start at %.1f ps, the latest leaf at %.1f ps" \
  $flops $latest [lindex $ranked end 0]]
set arrivals [lmap {net leaf} $leaves {lindex $leaf 0}]
set earliest [tcl::mathfunc::min {*}$arrivals]
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] == $latest || [lindex $leaf 0] == $earliest} {
    utl::report [format "Clock balance: leaf %s at %.1f ps before it" [$net getName] [lindex $leaf 0]]
  }
}
set floor [expr {$latest - 100.0}]
set inserted 0
for {set pass 0} {$pass < 10} {incr pass} {
  set early 0
  dict for {net leaf} $leaves {
    lassign $leaf arrival pins
    if {$arrival >= $floor - 10.0} continue
    set buffer [odb::dbInst_create $block $buffer_master clock_balance_$inserted]
    set output [odb::dbNet_create $block clock_balance_net_$inserted]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr inserted
    incr early
  }
  if {!$early} break
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
}
set arrivals [lmap {net leaf} $leaves {lindex $leaf 0}]
utl::report [format "Clock balance: %d buffers in %d passes, leaves from %.1f to %.1f ps" $inserted $pass \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets a clock buffer of its own beside its pins, fed from the nearest net of the
# ungated tree that arrives 110 to 160 ps before the flop mean at the slow corner. With its
# buffer the SRAM is clocked about 80 ps early, which meets the 50 ps hold of its inputs without
# hold buffers and gives the 218 ps read path more room. Much earlier would break hold at the
# registers that capture its read data.
set mean [mean_clock_arrival clk slow]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue

  # ungated tree buffers only: buffers all the way back to the clk port
  set driver $inst
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} continue

  set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} continue
  set ps [expr {[dict get $arrival clk slow] * 1e12}]
  if {$ps > $mean - 160.0 && $ps < $mean - 110.0} {
    lassign [$inst getLocation] x y
    lappend taps [list $x $y $ps [[$inst findITerm Y] getNet]]
  }
}
utl::report [format "SRAM clock taps: flop mean %.1f ps, %d tree nets 110 to 160 ps before it" $mean [llength $taps]]

foreach entry $::macro_clock_pins {
  lassign $entry macro iterm old_net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set distance 1e12
  foreach tap $taps {
    lassign $tap x y ps net
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $tap
    }
  }
  if {$nearest eq ""} {
    error "clock_tree_repair: no tree net for [$macro getName]"
  }
  set name [$macro getName]_clock
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # Beside the macro's pin edge, just outside its halo.
    set box [$macro getBBox]
    set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 3 * $dbu : [$box xMax] + $dbu}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${name}_buffer]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $nearest 3]
    [$buffer findITerm Y] connect $net
    utl::report [format "SRAM clock tap: %s from %s (%.1f ps) %.1f um away" [$macro getName] \
      [[lindex $nearest 3] getName] [lindex $nearest 2] [expr {$distance / double($dbu)}]]
  }
  $iterm connect $net
}
global_connect
detailed_placement

# clock-pin slew
# Sign-off allows 60 ps at TT. Every clock pin is held to 45 ps at SS, judged on a global route of
# the built tree, which the global-route stage replaces. In r11 the placement estimate on M5 had
# read 44.9 ps where global route then read 146.4 ps, 78 pins over 60 (run record r11).
source [file join [file dirname [info script]] routing_layers.tcl]
source [file join [file dirname [info script]] clock_leaf_slew.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
repair_leaf_slew 45.0 4
estimate_parasitics -placement

# scan chains
# Stitched now that each flop's clock leaf is known, so that a chain stays on one leaf for as
# long as it can.
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets on the built tree
# The SDC is read again so that its port delays count from the mean arrival of the tree.
set ::clock_tree_built 1
source $::env(RGR_FLOW_SDC)

# setup and hold at both corners
# The hold buffers can pass the default cap of a fifth of the instances: r21 inserted 7,078 BUFx2
# here before the delay cells.
source [file join [file dirname [info script]] delay_cells.tcl]
repair_timing_helper -setup -max_buffer_percent 40
with_delay_cells {repair_timing_helper -hold -max_buffer_percent 40}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
