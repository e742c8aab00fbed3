# Port registers to the mean clock arrival, on the routed database, before timing repair
#
# Sign-off holds the registers on port paths of clk within 5% of the period (55.5 ps) of the
# mean clock arrival at all registers, at every corner. r12's routed tree left 36 of 889 outside
# at SS (run record r12): the engine rows of the issue stage 84 ps late, behind two delay
# buffers that the tree builder put ahead of their clock gate; the ring's counters 62 ps late;
# the ingress data 56 ps late, behind buffers of our own leaf balance that the placement
# estimate had asked for; the put buffer's first mismatch flag 60 ps early. The tree's arrivals
# were judged on a global route, and the routed tree moved them.
#
# Here the branch of a late port register bypasses one delay buffer on its clock path
# (delaybuf_* of the builder, clock_balance_* of the leaf balance, port_balance_* of this step):
# the lowest one that leaves every port register of the branch inside the window. Only that
# branch moves, so the registers that share the buffer's other branches keep their arrival. An
# early port register gets a buffer on its clock pin, shared by the early ones of the same net;
# an SRAM keeps its clock tap. A pass at a time, until every
# port register is within RGR_PORT_WINDOW ps of the mean at the slow corner, or nothing is left
# to move. The window is narrower than sign-off's limit, since the changed clock nets are timed
# on the placement estimate until they are routed and extracted.
#
# A late port register with no such buffer on its path moves to another leaf net: the nearest
# one behind the same clock gates whose registers all arrive within half the window of the mean,
# when the register's own net keeps other loads. r23's first repair stage found one: a register of
# the put buffer 72.9 ps late on a leaf behind three of the tree's wire-length buffers, with no
# delay buffer on its path, once the leaf balance floor no longer raised the mean (run record r23).
#
# Sourced by flow/eco.tcl after sign-off's parasitics are read. Needs /opt/signoff/sdc.tcl.

namespace eval port_arrival {
  variable window [expr {[info exists ::env(RGR_PORT_WINDOW)] ? $::env(RGR_PORT_WINDOW) : 40.0}]
  variable buffer_cell BUFx4_ASAP7_75t_L
  variable inserted 0
  # farthest a moved register may lie from the nearest register of its new leaf net, in um
  variable rehook_reach 15.0
}

# Slow-corner arrival of clk in ps at each register clock pin: dict of dbITerm -> ps.
proc port_arrival::arrivals {} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk slow]} continue
    dict set result [sta::sta_to_db_pin $pin] [expr {[dict get $arrival clk slow] * 1e12}]
  }
  return $result
}

# Clock pins (dbITerm) of the registers on port paths in the functional mode: endpoints of
# paths from the inputs other than the clocks and scan_en, startpoints of paths to the outputs.
# The flow's constraints leave scan_en free, and its paths reach every flop; the functional
# mode holds it low.
proc port_arrival::port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk scan_en}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
                  -path_delay max] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 \
                  -unique_paths_to_endpoint -path_delay max] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      error "port_arrival: instance $name not found"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    error "port_arrival: no register on a port path"
  }
  return $pins
}

# The clock input of a buffer (A) or a clock gate (CLK).
proc port_arrival::clock_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && ([[$term getMTerm] getName] in {A CLK})} {
      return $term
    }
  }
  return ""
}

# The net that an instance of the clock path drives.
proc port_arrival::clock_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Instances on the clock path above a clock pin, nearest first, up to the clock port.
proc port_arrival::clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path $inst
    set input [clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $path
}

proc port_arrival::removable {inst} {
  return [regexp {^(delaybuf_|clock_balance_|port_balance_)} [$inst getName]]
}

# The timer's pin of a dbITerm; odb keeps the brackets of a name escaped, as the SDC reads them.
proc port_arrival::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Delay in ps from a buffer's input to its output at the slow corner.
proc port_arrival::buffer_delay {inst} {
  set times {}
  foreach name {A Y} {
    set pin [sta_pin [$inst findITerm $name]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk slow]} {
      error "port_arrival: no arrival of clk at [$inst getName]/$name"
    }
    lappend times [expr {[dict get $arrival clk slow] * 1e12}]
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# The branch pin moves from the buffer's output net to its input net. A buffer left without a
# load goes, with its output net; returns 1 then.
proc port_arrival::bypass {inst child} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $child disconnect
  $child connect $input
  if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
  }
  return 0
}

# A buffer between the net and these clock pins, at their centre; legalized with the repair's cells.
# Made in odb, since insert_buffer refuses sign-off's parasitics (EST-0104).
proc port_arrival::delay {net iterms} {
  variable buffer_cell
  variable inserted
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_balance_$inserted]
  set output [odb::dbNet_create $block port_balance_net_$inserted]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  incr inserted
}

# The clock gates on a clock path, nearest first: a register may change leaf nets only among
# leaves behind the same gates.
proc port_arrival::gates {path} {
  set result {}
  foreach inst $path {
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
      lappend result [$inst getName]
    }
  }
  return $result
}

# A late register's clock pin moves to the nearest leaf net behind the same gates whose
# registers all lie within half the window of the mean. Returns 1 when it moved.
proc port_arrival::rehook {iterm offset arrivals mean path} {
  variable window
  variable rehook_reach
  set own [$iterm getNet]
  if {[llength [$own getITerms]] <= 2} {
    utl::report [format "Port arrival: %s at %+.1f ps is the only load of %s and stays" \
      [[$iterm getInst] getName] $offset [$own getName]]
    return 0
  }
  set own_gates [gates $path]
  lassign [[$iterm getInst] getLocation] x y
  # leaf nets: the nets of the register clock pins, with their latest and earliest offset
  set nets [dict create]
  dict for {pin arrival} $arrivals {
    set net [$pin getNet]
    if {$net eq $own || [[[$pin getInst] getMaster] isBlock]} continue
    set off [expr {$arrival - $mean}]
    if {[dict exists $nets $net]} {
      lassign [dict get $nets $net] low high near
    } else {
      lassign [list 1e9 -1e9 1e18] low high near
    }
    lassign [[$pin getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    dict set nets $net [list [expr {min($low, $off)}] [expr {max($high, $off)}] [expr {min($near, $distance)}] $pin]
  }
  set best ""
  set best_distance [expr {$rehook_reach * 1000}]
  dict for {net entry} $nets {
    lassign $entry low high near pin
    if {$low < -$window / 2.0 || $high > $window / 2.0 || $near > $best_distance} continue
    if {[gates [clock_path $pin]] ne $own_gates} continue
    set best $net
    set best_distance $near
  }
  if {$best eq ""} {
    utl::report [format "Port arrival: %s at %+.1f ps has no leaf net behind the same gates within %.0f um and stays" \
      [[$iterm getInst] getName] $offset $rehook_reach]
    return 0
  }
  lassign [dict get $nets $best] low high near
  utl::report [format "Port arrival: %s at %+.1f ps moves from %s to %s (registers %+.1f to %+.1f ps, %.1f um away)" \
    [[$iterm getInst] getName] $offset [$own getName] [$best getName] $low $high [expr {$near / 1000.0}]]
  $iterm disconnect
  $iterm connect $best
  return 1
}

# One pass; returns the number of edits. With edit 0, only the report.
proc port_arrival::pass {label {edit 1}} {
  variable window
  set arrivals [arrivals]
  set sum 0.0
  dict for {iterm arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set offsets [dict create]
  foreach iterm [port_registers] {
    if {[dict exists $arrivals $iterm]} {
      dict set offsets $iterm [expr {[dict get $arrivals $iterm] - $mean}]
    }
  }
  set late {}
  set early [dict create]
  set worst_late -1e9
  set worst_early 1e9
  dict for {iterm offset} $offsets {
    set worst_late [expr {max($worst_late, $offset)}]
    set worst_early [expr {min($worst_early, $offset)}]
    if {$offset > $window} {
      lappend late [list $iterm $offset]
    } elseif {$offset < -$window && ![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend early [$iterm getNet] $iterm
    }
  }
  utl::report [format "Port arrival %s: mean %.1f ps over %d registers, %d port registers from %+.1f to %+.1f ps, %d late and %d early beyond %.1f ps" \
    $label $mean [dict size $arrivals] [dict size $offsets] $worst_early $worst_late \
    [llength $late] [llength [concat {*}[dict values $early]]] $window]
  if {!$edit} {
    return 0
  }

  # the port registers below each instance of their clock paths
  set below [dict create]
  set paths [dict create]
  set shift [dict create]
  dict for {iterm offset} $offsets {
    dict set paths $iterm [clock_path $iterm]
    dict set shift $iterm 0.0
    foreach inst [dict get $paths $iterm] {
      dict lappend below $inst $iterm
    }
  }

  # Each late register from the latest. Its branch, the pin on the output of the lowest delay
  # buffer of its path that can go, moves to that buffer's input net; a buffer left without a
  # load goes. The move may not take any port register of the branch out of the window on the
  # early side.
  set edits 0
  set gone [dict create]
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry iterm offset
    if {$offset - [dict get $shift $iterm] <= $window} continue
    set child $iterm
    set branch [list $iterm]
    set moved 0
    foreach inst [dict get $paths $iterm] {
      # an earlier move of this pass changed the path here: the next pass times it again
      if {[dict exists $gone $inst] || [$child getNet] ne [clock_output $inst]} {
        set moved 1
        break
      }
      if {[removable $inst]} {
        set delay [buffer_delay $inst]
        set lowest [tcl::mathfunc::min {*}[lmap other $branch {
          expr {[dict get $offsets $other] - [dict get $shift $other]}
        }]]
        if {$lowest - $delay >= -$window} {
          utl::report [format "Port arrival: %s at %+.1f ps, branch %s/%s of %d port registers bypasses %s (%.1f ps)" \
            [[$iterm getInst] getName] $offset [[$child getInst] getName] [[$child getMTerm] getName] \
            [llength $branch] [$inst getName] $delay]
          foreach other $branch {
            dict set shift $other [expr {[dict get $shift $other] + $delay}]
          }
          if {[bypass $inst $child]} {
            dict set gone $inst 1
          }
          incr edits
          set moved 1
          break
        }
      }
      # the next branch up: this instance's clock input
      set child [clock_input $inst]
      set branch [dict get $below $inst]
    }
    # no buffer to bypass: the register alone moves to an earlier leaf net (after a move above
    # it, the next pass times it first)
    if {!$moved && ![[[$iterm getInst] getMaster] isBlock]
        && [rehook $iterm $offset $arrivals $mean [dict get $paths $iterm]]} {
      dict set shift $iterm $offset
      incr edits
    }
  }
  dict for {net iterms} $early {
    utl::report [format "Port arrival: %d early port registers of %s get a buffer" [llength $iterms] [$net getName]]
    delay $net $iterms
    incr edits
  }
  return $edits
}

# Changed clock nets keep sign-off's parasitics of their old pins, or none, until repair
# estimates them; the passes judge on that.
proc port_arrival::run {} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {![pass "pass $pass"]} {
      return
    }
  }
}
