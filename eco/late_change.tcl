# Late change: denser grid and rebuilt leaf clock buffers in the window of the virus run

source $::env(SCRIPTS_DIR)/load.tcl
load_design late_start.odb late_start.sdc
# load_design leaves out the flow's dont-use list, which the stage scripts of the flow apply
# themselves. Without it the repair below could pick any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 1] >= [lindex $b 1]
    && [lindex $a 2] <= [lindex $b 2] && [lindex $a 3] <= [lindex $b 3]}
}

# window rectangles, one a line in um: name xMin yMin xMax yMax
set windows {}
set stream [open $::env(LATE_WINDOW_FILE)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 5} {
    error "LATE unparsed window line '$line'"
  }
  lassign $line label x0 y0 x1 y1
  lappend windows [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  utl::report "LATE window $label: x $x0 to $x1, y $y0 to $y1 um"
}
close $stream
if {[llength $windows] == 0} {
  error "LATE no window in $::env(LATE_WINDOW_FILE)"
}
set window_x0 [tcl::mathfunc::min {*}[lmap box $windows {lindex $box 0}]]
set window_y0 [tcl::mathfunc::min {*}[lmap box $windows {lindex $box 1}]]
set window_x1 [tcl::mathfunc::max {*}[lmap box $windows {lindex $box 2}]]
set window_y1 [tcl::mathfunc::max {*}[lmap box $windows {lindex $box 3}]]

proc in_window {box} {
  foreach window $::windows {
    if {[inside $box $window]} { return 1 }
  }
  return 0
}

proc touches_window {box} {
  foreach window $::windows {
    if {[overlaps $box $window]} { return 1 }
  }
  return 0
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# macro keep-outs for the new M5 straps, with the macro grid's 2 um halo
set halo [expr {2 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Fillers go first, so that moved and added buffers find room. They come back after routing.
# The guides come from one full global route at the end, as in the repair stage: with an
# incremental global route open, the timing repair below stopped on r13's database with
# GRT-0703 (a pin that no segment reaches), as the repair stage had on r11's.
remove_fillers

# leaf clock buffers in the window
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [clock_sinks $net]] == 0} continue
  lassign [$inst getLocation] x y
  if {[in_window [list $x $y $x $y]]} {
    lappend leaf_buffers $inst
  }
}
utl::report "LATE leaf clock buffers in the window: [llength $leaf_buffers]"

# Cell density in 10 um bins over the window's bounding box. Bins off the window get no free
# area, so that no buffer moves into them.
set bin [expr {10 * $dbu}]
set columns [expr {($window_x1 - $window_x0 + $bin - 1) / $bin}]
set rows [expr {($window_y1 - $window_y0 + $bin - 1) / $bin}]
array set cell_area {}
array set free_area {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x0 [expr {$window_x0 + $i * $bin}]
    set y0 [expr {$window_y0 + $j * $bin}]
    set cell_area($i,$j) 0.0
    set free_area($i,$j) [expr {[touches_window [list $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]]] ? double($bin) * $bin : 0.0}]
  }
}
foreach box $macro_boxes {
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [expr {$window_x0 + $i * $bin}]
      set y0 [expr {$window_y0 + $j * $bin}]
      set dx [expr {min([lindex $box 2], $x0 + $bin) - max([lindex $box 0], $x0)}]
      set dy [expr {min([lindex $box 3], $y0 + $bin) - max([lindex $box 1], $y0)}]
      if {$dx > 0 && $dy > 0 && $free_area($i,$j) > 0} {
        set free_area($i,$j) [expr {max(0.0, $free_area($i,$j) - double($dx) * $dy)}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set i [expr {($x - $window_x0) / $bin}]
  set j [expr {($y - $window_y0) / $bin}]
  if {$x < $window_x0 || $y < $window_y0 || $i >= $columns || $j >= $rows} continue
  set box [$inst getBBox]
  set cell_area($i,$j) [expr {$cell_area($i,$j) + double([$box getDX]) * [$box getDY]}]
}

# A bin counts as dense at 85% of its free area. Bins that the macros fill to three quarters
# or more are left out, as sources and as destinations.
set dense_limit 0.85
proc density {i j} {
  global cell_area free_area bin
  if {$free_area($i,$j) < 0.25 * $bin * $bin} { return 0.0 }
  expr {$cell_area($i,$j) / $free_area($i,$j)}
}
set dense_bins 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    if {[density $i $j] >= $dense_limit} {
      incr dense_bins
    }
  }
}
set open_bins 0
foreach key [array names free_area] {
  if {$free_area($key) >= 0.25 * $bin * $bin} { incr open_bins }
}
utl::report "LATE dense bins in the window: $dense_bins of $open_bins at [expr {int($dense_limit * 100)}]%"

# Split leaf nets of 12 sinks or more that spread over 30 um (half perimeter), well past the
# tree's 20 um clusters, at the median along the longer side.
# The new buffer copies the old one and takes the far half of the sinks.
set split_span [expr {30 * $dbu}]
set split_count 0
set changed_nets {}
set touched_buffers {}
foreach inst $leaf_buffers {
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks [clock_sinks $net]
  if {[llength $sinks] < 12} continue
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y < $split_span} continue

  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
  set half [expr {[llength $sinks] / 2}]
  lassign [$inst getLocation] buffer_x buffer_y
  set far_first [expr {($axis == 0 ? $buffer_x : $buffer_y) < [lindex [expr {$axis == 0 ? $xs : $ys}] [lindex $order $half]]}]
  set moved [expr {$far_first ? [lrange $order $half end] : [lrange $order 0 [expr {$half - 1}]]}]

  set name "late_[$inst getName]"
  set new_net [odb::dbNet_create $block "late_[$net getName]"]
  $new_net setSigType CLOCK
  set new_inst [odb::dbInst_create $block [$inst getMaster] $name]
  [$new_inst findITerm A] connect [[$inst findITerm A] getNet]
  [$new_inst findITerm Y] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach index $moved {
    set sink [lindex $sinks $index]
    $sink disconnect
    $sink connect $new_net
    incr sum_x [lindex $xs $index]
    incr sum_y [lindex $ys $index]
  }
  $new_inst setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $new_inst setPlacementStatus PLACED
  lappend changed_nets $net $new_net [[$inst findITerm A] getNet]
  lappend touched_buffers $inst $new_inst
  utl::report "LATE split [$inst getName] [[$inst getMaster] getName]: [llength $moved] of [llength $sinks] sinks to $name"
  incr split_count
}

# Leaf buffers in a dense bin move to the sparsest bin next to it, and keep their sinks.
set move_count 0
foreach inst $leaf_buffers {
  lassign [$inst getLocation] x y
  set i [expr {($x - $window_x0) / $bin}]
  set j [expr {($y - $window_y0) / $bin}]
  if {[density $i $j] < $dense_limit} continue
  set best {}
  set best_density [density $i $j]
  foreach {di dj} {-1 0 1 0 0 -1 0 1} {
    set ni [expr {$i + $di}]
    set nj [expr {$j + $dj}]
    if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows} continue
    if {$free_area($ni,$nj) >= 0.25 * $bin * $bin && [density $ni $nj] < $best_density} {
      set best [list $ni $nj]
      set best_density [density $ni $nj]
    }
  }
  if {$best eq "" || $best_density >= $dense_limit} continue
  lassign $best ni nj
  # the near edge of that bin, so the buffer leaves the dense bin by the least distance
  set new_x $x
  set new_y $y
  if {$ni > $i} { set new_x [expr {$window_x0 + $ni * $bin + $dbu}] }
  if {$ni < $i} { set new_x [expr {$window_x0 + ($ni + 1) * $bin - 2 * $dbu}] }
  if {$nj > $j} { set new_y [expr {$window_y0 + $nj * $bin + $dbu}] }
  if {$nj < $j} { set new_y [expr {$window_y0 + ($nj + 1) * $bin - 2 * $dbu}] }
  $inst setLocation $new_x $new_y
  lappend changed_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  lappend touched_buffers $inst
  utl::report [format "LATE move %s from bin (%d, %d) at %.0f%% to (%d, %d) at %.0f%%" \
    [$inst getName] $i $j [expr {[density $i $j] * 100}] $ni $nj [expr {$best_density * 100}]]
  incr move_count
}

# Leaf buffers that drive four sinks or fewer step down one size, to draw less current in the
# hot spot. A buffer that clocks a macro keeps its size, because it sets the slew at the macro's
# clock pin and the bank's clock arrival.
set resize_count 0
set smaller [dict create BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L]
foreach inst $leaf_buffers {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master]} continue
  set sinks [clock_sinks [[$inst findITerm Y] getNet]]
  if {[llength $sinks] > 4} continue
  set clocks_macro 0
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} { set clocks_macro 1 }
  }
  if {$clocks_macro} {
    utl::report "LATE keep [$inst getName] $master: it clocks a macro"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
  lappend changed_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  lappend touched_buffers $inst
  utl::report "LATE resize [$inst getName] $master to [dict get $smaller $master]"
  incr resize_count
}
utl::report "LATE clock buffers: $split_count split, $move_count moved, $resize_count resized"

# timing through the change
# The moved, split and resized buffers move clock arrivals. As in the repair stage of the main
# flow, every net that keeps its pins is timed on the start's sign-off extraction and every
# changed one on the placement estimate; the port registers go back to the mean clock arrival,
# then setup and hold are repaired. The repair's cells join the touched buffers, and the nets
# whose pins changed join the changed nets.
proc report_timing_state {label} {
  utl::report [format "LATE timing %s: setup %.1f ps, hold %.1f ps, hold endpoints %d, slew misses %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}
proc read_start_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(LATE_SPEF_SLOW)
  read_spef -corner fast $::env(LATE_SPEF_FAST)
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow eco_state.tcl]
source [file join [file dirname [info script]] .. flow eco_port_arrival.tcl]
source /opt/signoff/sdc.tcl
read_start_parasitics
report_timing_state "after the buffer edits"
set instances_before [instance_state]
set pins_before [net_pins]
# A port register still late after the port step, with no delay buffer left on its clock path,
# moves alone to the input net of the buffer that clocks it, when that keeps it inside the
# window. On r13 the edit left two such registers at +57.7 ps, against sign-off's 55.6 ps.
proc late_port_rehang {} {
  set window $port_arrival::window
  set arrivals [port_arrival::arrivals]
  set sum 0.0
  dict for {iterm arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  foreach iterm [port_arrival::port_registers] {
    if {![dict exists $arrivals $iterm]} continue
    set offset [expr {[dict get $arrivals $iterm] - $mean}]
    if {$offset <= $window} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set driver [lindex [port_arrival::clock_path $iterm] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::report [format "LATE port register %s at %+.1f ps: its clock driver is no buffer, left" $name $offset]
      continue
    }
    set delay [port_arrival::buffer_delay $driver]
    if {$offset - $delay < -$window} {
      utl::report [format "LATE port register %s at %+.1f ps: %s (%.1f ps) is too long to bypass, left" \
        $name $offset [$driver getName] $delay]
      continue
    }
    utl::report [format "LATE port register %s at %+.1f ps moves ahead of %s (%.1f ps)" \
      $name $offset [$driver getName] $delay]
    port_arrival::bypass $driver $iterm
  }
}

# The port step can remove a buffer and its output net, so the lists are kept by name meanwhile.
set changed_names [lsort -unique [lmap net $changed_nets {$net getName}]]
set touched_names [lsort -unique [lmap inst $touched_buffers {$inst getName}]]
# The start database already holds the repair stage's port_balance_N buffers and nets, and odb
# creates no second instance or net of a name (it returns NULL), so the port step numbers its
# buffers on from the highest N there.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regexp {^port_balance_(?:net_)?(\d+)$} [$object getName] -> number] && $number >= $port_arrival::inserted} {
    set port_arrival::inserted [expr {$number + 1}]
  }
}
utl::report "Port arrival: the change's port buffers are numbered from $port_arrival::inserted"
port_arrival::run
late_port_rehang
read_start_parasitics
port_arrival::pass after 0
repair_design
# The margins are the repair stage's: the full route after the edit moves slack by up to 10 ps
# against the placement estimate (run record r13).
repair_timing -setup -setup_margin 10
source [file join [file dirname [info script]] .. flow delay_cells.tcl]
with_delay_cells {repair_timing -hold -hold_margin 10}
report_timing_state "after repair"
lassign [state_changes $instances_before $pins_before] repaired_insts repaired_nets
set touched_buffers $repaired_insts
foreach name $touched_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend touched_buffers $inst }
}
set changed_nets $repaired_nets
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend changed_nets $net }
}
utl::report "LATE repair: [llength $repaired_insts] new or resized cells, [llength $repaired_nets] nets with changed pins"

# Only the touched buffers move in legalization, so that no other cell of the routed design does.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# straps
# The new pairs sit halfway between the existing ones on M5, M6 and M7. pdngen builds them over
# the whole core as a second grid, and only the part inside the window is kept. The block's M7
# pairs stand at a 2.7 um pitch from 1.0 um and end at 2.184 um, so a new pair at 2.35 um keeps
# 0.166 um to both neighbours. At a 5.4 um pitch from 3.7 um, as before, each new M7 strap lay
# on a strap of the block, and pdngen left every one out (no M7 straps on r11 and r13).
set old_boxes [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set old_swires $net_name [$net getSWires]
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  dict set old_boxes $net_name $count
}

define_pdn_grid -name frozen -existing
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name late -voltage_domains CORE
add_pdn_stripe -grid late -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_stripe -grid late -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.2
add_pdn_stripe -grid late -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.35
add_pdn_connect -grid late -layers {M2 M5}
add_pdn_connect -grid late -layers {M5 M6}
# V6 arrays need a cut pitch of 78 nm, or they break the deck's via spacing.
add_pdn_connect -grid late -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid late -layers {M7 M8}
pdngen

# existing M5 of each supply net in the window, for the vias that land on it
set m5 [$tech findLayer M5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set count 0
  set existing_m5 {}
  foreach swire [dict get $old_swires $net_name] {
    foreach sbox [$swire getWires] {
      incr count
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [touches_window [box_of $sbox]]} {
        lappend existing_m5 [box_of $sbox]
      }
    }
  }
  if {$count != [dict get $old_boxes $net_name]} {
    error "LATE pdngen changed the existing $net_name grid ($count shapes, was [dict get $old_boxes $net_name])"
  }
  dict set old_m5 $net_name $existing_m5
}

# Clip the new grid to the window. M5 stays off the macros, whose own grid has M5 there, and a
# via that lands on M5 there stays only where that grid's strap lies under it.
set strap_count [dict create]
set new_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    if {[lsearch -exact [dict get $old_swires $net_name] $swire] >= 0} continue
    set clipped {}
    foreach sbox [$swire getWires] {
      set box [box_of $sbox]
      if {[$sbox isVia]} {
        if {![in_window $box]} {
          odb::dbSBox_destroy $sbox
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set layer_names [lmap layer $layers {$layer getName}]
        if {"M5" in $layer_names} {
          set on_macro 0
          foreach macro $macro_boxes {
            if {[overlaps $box $macro]} { set on_macro 1 }
          }
          if {$on_macro} {
            set landed 0
            if {"M6" in $layer_names} {
              foreach strap [dict get $old_m5 $net_name] {
                if {[inside $box $strap]} { set landed 1 }
              }
            }
            if {!$landed} {
              odb::dbSBox_destroy $sbox
              continue
            }
          }
        }
        foreach layer $layers {
          lappend new_shapes [list $layer $box]
        }
        continue
      }
      set layer [$sbox getTechLayer]
      set pieces {}
      foreach window $windows {
        if {![overlaps $box $window]} continue
        set piece [list [expr {max([lindex $box 0], [lindex $window 0])}] [expr {max([lindex $box 1], [lindex $window 1])}] \
          [expr {min([lindex $box 2], [lindex $window 2])}] [expr {min([lindex $box 3], [lindex $window 3])}]]
        # A strap that a window edge cuts along its length would leave a sliver, so it is dropped.
        set across [expr {[$sbox getDX] < [$sbox getDY] ? {0 2} : {1 3}}]
        if {[lindex $piece [lindex $across 0]] == [lindex $box [lindex $across 0]]
            && [lindex $piece [lindex $across 1]] == [lindex $box [lindex $across 1]]} {
          lappend pieces $piece
        }
      }
      if {[$layer getName] eq "M5"} {
        foreach macro $macro_boxes {
          set remaining {}
          foreach piece $pieces {
            if {![overlaps $piece $macro]} {
              lappend remaining $piece
              continue
            }
            if {[lindex $piece 1] < [lindex $macro 1]} {
              lappend remaining [lreplace $piece 3 3 [lindex $macro 1]]
            }
            if {[lindex $piece 3] > [lindex $macro 3]} {
              lappend remaining [lreplace $piece 1 1 [lindex $macro 3]]
            }
          }
          set pieces $remaining
        }
      }
      lappend clipped [list $layer [$sbox getWireShapeType] $pieces]
      odb::dbSBox_destroy $sbox
    }
    foreach item $clipped {
      lassign $item layer shape_type pieces
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer {*}$piece $shape_type
        lappend new_shapes [list $layer $piece]
        if {[$layer getName] in {M5 M6 M7}} {
          dict incr strap_count "[$layer getName] $net_name"
        }
      }
    }
  }
}
dict for {key count} $strap_count {
  utl::report "LATE straps added: $key $count"
}

# Signal wires that the new shapes short or crowd. Each shape is bloated by its layer's spacing
# at its own width, and filed in 5 um buckets.
set bucket [expr {5 * $dbu}]
array set buckets {}
foreach item $new_shapes {
  lassign $item layer box
  set width [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
  set length [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
  set space [expr {max([$layer getSpacing $width $length], [$layer getSpacing])}]
  set bloated [list [expr {[lindex $box 0] - $space}] [expr {[lindex $box 1] - $space}] \
    [expr {[lindex $box 2] + $space}] [expr {[lindex $box 3] + $space}]]
  for {set i [expr {[lindex $bloated 0] / $bucket}]} {$i <= [lindex $bloated 2] / $bucket} {incr i} {
    for {set j [expr {[lindex $bloated 1] / $bucket}]} {$j <= [lindex $bloated 3] / $bucket} {incr j} {
      lappend buckets([$layer getName],$i,$j) $bloated
    }
  }
}

proc hits {layer_name box} {
  global buckets bucket
  for {set i [expr {[lindex $box 0] / $bucket}]} {$i <= [lindex $box 2] / $bucket} {incr i} {
    for {set j [expr {[lindex $box 1] / $bucket}]} {$j <= [lindex $box 3] / $bucket} {incr j} {
      if {![info exists buckets($layer_name,$i,$j)]} continue
      foreach other $buckets($layer_name,$i,$j) {
        if {[overlaps $box $other]} { return 1 }
      }
    }
  }
  return 0
}

# A net's wires stay within a few um of its pins, so only nets whose pins come near the window
# are read.
set reach [expr {10 * $dbu}]
set near [lmap window $windows {
  list [expr {[lindex $window 0] - $reach}] [expr {[lindex $window 1] - $reach}] \
    [expr {[lindex $window 2] + $reach}] [expr {[lindex $window 3] + $reach}]
}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set blocked_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$xs eq ""} continue
  set pins [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set close 0
  foreach box $near {
    if {[overlaps $pins $box]} { set close 1 }
  }
  if {!$close} continue

  set blocked 0
  $path_iterator begin $wire
  while {!$blocked && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [box_of $shape]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[hits [$layer getName] $box]} { set blocked 1 }
        }
      } elseif {[hits [[$shape getTechLayer] getName] [box_of $shape]]} {
        set blocked 1
      }
      if {$blocked} break
    }
  }
  if {$blocked} {
    lappend blocked_nets $net
  }
}
utl::report "LATE nets crossed by the new straps: [llength $blocked_nets]"

# The nets that the straps cross and the nets whose pins the edits changed lose their wires, and
# so do the nets of the pins that stopped the repair stage's route with DRT-1231; every other
# net keeps its route, and so its timing. A full route after the repair stage's edits moved setup
# by 50 ps and hold to -44.6 ps (run record r14).
set rerouted [lsort -unique [concat $blocked_nets $changed_nets]]
set stream [open [file join [file dirname [info script]] .. flow eco_known_pins.txt]]
foreach line [split [read $stream] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string index $pin 0] eq "#"} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "LATE pin $pin of eco_known_pins.txt not found"
  }
  lappend rerouted [$iterm getNet]
}
close $stream
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "LATE nets to reroute: [llength $rerouted] ([llength [lsort -unique $changed_nets]] nets of the changed buffers and the repair)"
source [file join [file dirname [info script]] .. flow routing_layers.tcl]
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_late_congestion.rpt
write_db $::env(RESULTS_DIR)/late_edit.odb
