# Hold buffers that routing left with more hold margin than they give: the measure and the choice
#
# The tree stage and the global route repair hold on the placement estimate, before the wires and
# the final tree are known. On r25's final database, timed on sign-off's extraction, 2,922 of its
# 6,656 hold buffers (hold*) still had more hold slack at their output, in every mode and at both
# corners, than their own delay there, and 1,242 had 20 ps to spare after it. They are cells
# that do nothing for timing, and they held the placed-cell count over the specification's goal.
#
# One session per mode (the flow's constraints, which leave scan_en free, and the shift mode's)
# and corner measures each hold buffer: its worst hold slack at the output pin and its delay, the
# larger of the rise and fall differences of the earliest arrivals at output and input, and the
# worst setup slack at its driver's output. The session of the functional mode at the fast
# corner then reads the other three tables and chooses, best first by the least of slack less
# delay over the four, every buffer that keeps the margin after its removal, whose driver keeps
# the setup margin for the longer net, and whose joined net spans no more than the bound. Removal
# takes a buffer's delay off every path through it, so once a buffer is chosen no other hold
# buffer in its fan-in or fan-out cone may be: no path loses two. The hold round removes the
# chosen buffers (flow/eco_hold.tcl) and then repairs hold on its own timing, so a path that the
# joined net's wire moved below its margin gets a buffer back there.
#
# Standalone: openroad -no_init -exit flow/hold_trim.tcl
#   env TRIM_DB (database), TRIM_SPEF (its extraction), TRIM_MODE (flow or shift),
#   TRIM_CORNER (slow or fast), TRIM_OUT (table written), FLOW_HOME (the flow's platform).
#   For the choice also TRIM_TABLES (the other sessions' tables), TRIM_SELECT (list written),
#   TRIM_MARGIN and TRIM_SETUP (ps), TRIM_SPAN (um, half perimeter of the joined net's pins) and
#   TRIM_MAX (most buffers chosen).

proc trim_fail {message} {
  puts "TRIM: FAIL $message"
  exit 1
}

foreach var {TRIM_DB TRIM_SPEF TRIM_MODE TRIM_CORNER TRIM_OUT FLOW_HOME} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    trim_fail "$var is not set"
  }
}
set mode $::env(TRIM_MODE)
set corner $::env(TRIM_CORNER)
if {$mode ni {flow shift} || $corner ni {slow fast}} {
  trim_fail "mode $mode or corner $corner unknown"
}

set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]]
  if {![llength $libs]} {
    trim_fail "no $vt libraries at $process in $lib_dir"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(TRIM_DB)
read_spef $::env(TRIM_SPEF)
set ::env(RGR_CONSTRAINTS) [file normalize [file join [file dirname [info script]] .. constraints]]
set ::clock_tree_built 1
read_sdc [file join $::env(RGR_CONSTRAINTS) $mode.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "TRIM %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]

# the driver's instance pin of a net, or "" for a port, a macro or no driver
proc net_driver {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return ""
      }
      return $iterm
    }
  }
  return ""
}

# one row per hold buffer: name master hold_slack delay driver_setup (ps; - where unknown)
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set master [[$inst getMaster] getName]
  set in [$inst findITerm A]
  set out [$inst findITerm Y]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    lappend rows [list $name $master - - -]
    continue
  }
  set pin_a [sta::find_pin $name/A]
  set pin_y [sta::find_pin $name/Y]
  set slack [get_property $pin_y slack_min]
  set delay ""
  foreach rf {rise fall} {
    set at_y [get_property $pin_y arrival_min_$rf]
    set at_a [get_property $pin_a arrival_min_$rf]
    if {$at_y eq "" || $at_a eq ""} continue
    set d [expr {$at_y - $at_a}]
    if {$delay eq "" || $d > $delay} {
      set delay $d
    }
  }
  set driver [net_driver [$in getNet]]
  set setup ""
  if {$driver ne ""} {
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$driver_pin eq "NULL" || $driver_pin eq ""} {
      trim_fail "driver pin of $name not found in the timer"
    }
    set setup [get_property $driver_pin slack_max]
  }
  set fields [list $name $master]
  foreach value [list $slack $delay $setup] {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      lappend fields -
    } else {
      lappend fields [format %.2f $value]
    }
  }
  lappend rows $fields
}
if {![llength $rows]} {
  trim_fail "the database holds no hold buffers"
}
set file [open $::env(TRIM_OUT) w]
puts $file "# hold buffers of [file tail $::env(TRIM_DB)], $mode mode at the $corner corner: name master hold_slack_ps delay_ps driver_setup_slack_ps (flow/hold_trim.tcl)"
foreach row $rows {
  puts $file [join $row " "]
}
close $file
puts "TRIM $mode $corner: [llength $rows] hold buffers measured"

if {![info exists ::env(TRIM_SELECT)] || $::env(TRIM_SELECT) eq ""} {
  exit 0
}

# ---- the choice ----
foreach var {TRIM_TABLES TRIM_MARGIN TRIM_SETUP TRIM_SPAN TRIM_MAX} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    trim_fail "$var is not set"
  }
}
set tables [concat $::env(TRIM_TABLES) $::env(TRIM_OUT)]
if {[llength $tables] != 4} {
  trim_fail "four tables are needed, one per mode and corner, not [llength $tables]"
}
set margin_bar $::env(TRIM_MARGIN)
set setup_bar $::env(TRIM_SETUP)
set span_bar $::env(TRIM_SPAN)
set most $::env(TRIM_MAX)

# name -> least of slack less delay, and the least driver setup slack
set least [dict create]
set driver_setup [dict create]
foreach table $tables {
  if {![file readable $table]} {
    trim_fail "table $table is missing"
  }
  set file [open $table]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 5 || ![regexp {^hold[0-9]+$} [lindex $line 0]]} {
      trim_fail "$table: unparsed line '$line'"
    }
    lassign $line name master slack delay setup
    incr count
    if {$slack eq "-" || $delay eq "-"} {
      set value -1e9
    } else {
      set value [expr {$slack - $delay}]
    }
    if {![dict exists $least $name] || $value < [dict get $least $name]} {
      dict set least $name $value
    }
    set setup_value [expr {$setup eq "-" ? -1e9 : $setup}]
    if {![dict exists $driver_setup $name] || $setup_value < [dict get $driver_setup $name]} {
      dict set driver_setup $name $setup_value
    }
  }
  close $file
  if {$count != [llength $rows]} {
    trim_fail "$table has $count hold buffers, the database [llength $rows]"
  }
}

# half perimeter in um of the pins that the joined net would have
proc joined_span {inst} {
  set xs {}
  set ys {}
  foreach term {A Y} {
    foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

set order [lsort -real -decreasing -index 1 [lmap {name value} $least {list $name $value}]]
set blocked [dict create]
set chosen {}
set reasons [dict create margin 0 setup 0 span 0 net 0 cone 0 limit 0]
foreach entry $order {
  lassign $entry name value
  if {$value < $margin_bar} {
    dict incr reasons margin
    continue
  }
  if {[llength $chosen] >= $most} {
    dict incr reasons limit
    continue
  }
  if {[dict exists $blocked $name]} {
    dict incr reasons cone
    continue
  }
  if {[dict get $driver_setup $name] < $setup_bar} {
    dict incr reasons setup
    continue
  }
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[net_driver $in_net] eq "" || [llength [$out_net getBTerms]] || [$in_net getSigType] ne "SIGNAL"
      || [$out_net getSigType] ne "SIGNAL" || ![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_} [[$inst getMaster] getName]]} {
    dict incr reasons net
    continue
  }
  if {[joined_span $inst] > $span_bar} {
    dict incr reasons span
    continue
  }
  lappend chosen [list $name $value]
  foreach cell [concat [get_fanin -to [sta::find_pin $name/A] -flat -only_cells] \
                  [get_fanout -from [sta::find_pin $name/Y] -flat -only_cells]] {
    set cell_name [get_full_name $cell]
    if {[regexp {^hold[0-9]+$} $cell_name]} {
      dict set blocked $cell_name 1
    }
  }
}

set file [open $::env(TRIM_SELECT) w]
puts $file "# hold buffers to remove, with the least hold slack less delay over both modes and corners in ps (flow/hold_trim.tcl)"
foreach entry $chosen {
  puts $file [format "%s %.2f" {*}$entry]
}
close $file
puts [format "TRIM: %d of %d hold buffers chosen (margin %s ps, driver setup %s ps, span %s um, at most %s); left for margin %d, in a chosen one's cone %d, driver setup %d, span %d, net %d, limit %d" \
  [llength $chosen] [llength $order] $margin_bar $setup_bar $span_bar $most [dict get $reasons margin] \
  [dict get $reasons cone] [dict get $reasons setup] [dict get $reasons span] [dict get $reasons net] [dict get $reasons limit]]
