# Slew misses that repair_design leaves on an extraction: a buffer halfway to the far loads
#
# On r23's hold round the extraction read three NAND2 inputs of net17942 over the 320 ps limit
# (up to 380.1 ps at SS). Its driver is a BUFx24 wire buffer at x 207 um, its loads lie at x
# 248 to 311 um, and the routed wire is 240 um long (M2 to M7) where a Steiner tree of its pins
# is about 120 um. repair_design estimates the nets it visits from placement, and it counted
# two slew violations elsewhere and left this net; sign-off then failed on it.
#
# For each net with a load pin over the bar on the timer's parasitics, one buffer goes halfway
# between the driver and the centre of those loads, and takes them and every load that lies
# nearer to it than to the driver. The cell is a BUFx8 of the driver's threshold voltage. It is
# made in odb, since insert_buffer refuses read parasitics (EST-0104), and left PLACED for the
# caller's legalization. Nets driven by a port, a macro or a clock-net driver are reported and
# left. The net's pins move to two new ones, slew_split_in_N and slew_split_net_N, so that the
# next repair command gives both the placement estimate; the caller runs one.
#
# slew_split::run label: returns the number of buffers made.
# slew_split::drop_empty: destroys the nets that the splits left empty, after the last repair.

namespace eval slew_split {
  variable limit 320.0
  variable margin 5.0
  variable buffer_base BUFx8_ASAP7_75t_
  variable made 0
  variable emptied {}
  variable buffers {}
}

# load pins over the bar, from the timer's own report with the bar as the design's limit; the
# limit is set back afterwards (the Liberty limit is the same 320 ps)
proc slew_split::pins_over {} {
  variable limit
  variable margin
  set_max_transition [expr {$limit - $margin}] [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition $limit [current_design]
  set pins {}
  set seen 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_split: unparsed line '$line'"
    }
  }
  return $pins
}

proc slew_split::run {label} {
  variable buffer_base
  variable made
  variable emptied
  variable buffers
  set block [ord::get_db_block]
  set far [dict create]
  foreach {name slew} [pins_over] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      error "slew_split: pin $name of the slew report not found"
    }
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far [[$iterm getNet] getName] [list $iterm $slew]
  }
  set count 0
  dict for {net_name entries} $far {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"
        || [[[$driver getInst] getMaster] isBlock]} {
      utl::report "SLEW SPLIT $label: $net_name has no cell driver to split from, left"
      continue
    }
    set vt L
    regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt
    lassign [$driver getAvgXY] ok dx dy
    set x 0
    set y 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] ok px py
      incr x $px
      incr y $py
    }
    set bx [expr {($dx + $x / [llength $entries]) / 2}]
    set by [expr {($dy + $y / [llength $entries]) / 2}]
    set moved {}
    foreach entry $entries {
      lappend moved [lindex $entry 0]
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [lsearch -exact $moved $iterm] >= 0} continue
      lassign [$iterm getAvgXY] ok px py
      if {abs($px - $bx) + abs($py - $by) < abs($px - $dx) + abs($py - $dy)} {
        lappend moved $iterm
      }
    }
    # Both sides are new nets and the old one is left empty: the timer keeps a read net's
    # parasitics after its pins change (net17942's old wire stayed on the driver side in a trial
    # on r23), while a new net takes the placement estimate at the next repair. Destroying the
    # old net at once stopped that repair (EST-0104, inconsistent parasitics state), so
    # slew_split::drop_empty destroys it once the repairs are done.
    # The next index whose names are free: the late change's hold rounds start from a
    # database that already holds the block's splits (in r24 the late change's first round
    # stopped on ODB-0440 when it reused slew_split_net_0).
    while {[$block findInst slew_split_$made] ne "NULL" || [$block findNet slew_split_in_$made] ne "NULL"
           || [$block findNet slew_split_net_$made] ne "NULL"} {
      incr made
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_base$vt] slew_split_$made]
    set input [odb::dbNet_create $block slew_split_in_$made]
    set output [odb::dbNet_create $block slew_split_net_$made]
    if {$buffer eq "NULL" || $input eq "NULL" || $output eq "NULL"} {
      error "slew_split: slew_split_$made or its nets could not be made"
    }
    lappend buffers $buffer
    set total [expr {[llength [$net getITerms]] - 1}]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      if {[lsearch -exact $moved $iterm] >= 0} {
        $iterm connect $output
      } else {
        $iterm connect $input
      }
    }
    lappend emptied $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set master [$buffer getMaster]
    $buffer setLocation [expr {$bx - [$master getWidth] / 2}] [expr {$by - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set worst 0.0
    foreach entry $entries {
      set worst [expr {max($worst, [lindex $entry 1])}]
    }
    utl::report [format "SLEW SPLIT %s: %s (worst %.1f ps on %d pins) gets %s at (%.1f, %.1f) um for %d of its %d loads" \
      $label $net_name $worst [llength $entries] [$buffer getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
      [llength $moved] $total]
    incr made
    incr count
  }
  return $count
}

# worst slew on the pins of the nets that a split made or changed, with the timer's parasitics
proc slew_split::report_nets {label} {
  variable buffers
  foreach buffer $buffers {
    foreach term {A Y} {
      set net [get_nets -of_objects [sta::find_pin [$buffer getName]/$term]]
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      utl::report [format "SLEW SPLIT %s: %s worst %.1f ps" $label [get_full_name $net] $worst]
    }
  }
}

proc slew_split::drop_empty {} {
  variable emptied
  foreach net $emptied {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "slew_split: [$net getName] has pins again"
    }
    odb::dbNet_destroy $net
  }
  set emptied {}
}
