# Scan chains by placement and clock leaf, stitched once the clock tree is built

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock net, through clock gates, buffers and inverters; empty for a net
# that some other cell drives.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set flops_by_name [lmap flop $flops {$flop getName}]
set domain [dict create]
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "scan_stitch: [$flop getName] is clocked from '$port', not from clk or ring_clk"
  }
  dict lappend domain $port $flop
}

# Each synchronizer's first stage is followed in its chain by its own second stage, so that its
# output feeds the second stage and nothing else, and no chain ends on it.
set second_of [dict create]
foreach flop $flops {
  if {[regexp {^(.*)\.first_stage\$} [$flop getName] -> synchronizer]} {
    set second {}
    foreach name $flops_by_name {
      if {[string first "$synchronizer.second_stage\$" $name] == 0} {
        lappend second $name
      }
    }
    if {[llength $second] != 1} {
      error "scan_stitch: [$flop getName] has [llength $second] second stages"
    }
    dict set second_of $flop [$block findInst [lindex $second 0]]
  }
}

# Units of one flop, or of a synchronizer's two stages, at the first stage's place.
proc units_of {flops second_of} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set paired [dict values $second_of]
  set units {}
  foreach flop $flops {
    if {$flop in $paired} continue
    lassign [$flop getLocation] x y
    set members [list $flop]
    if {[dict exists $second_of $flop]} {
      lappend members [dict get $second_of $flop]
    }
    lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$flop getName] $members]
  }
  return [lsort -real -index 1 [lsort -index 2 $units]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

# Split units, in the order given, into parts of equal flop count.
proc split_units {units parts} {
  set total [flop_count $units]
  set result {}
  set part {}
  set count 0
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 3]]
    if {$count >= round(double($total) * ([llength $result] + 1) / $parts)} {
      lappend result $part
      set part {}
    }
  }
  return $result
}

# The clock net at a unit's first flop: a leaf of the built tree.
proc unit_leaf {unit} {
  return [[[lindex $unit 3 0] findITerm CLK] getNet]
}

# Units in bands of equal flop count from south to north, east along the even bands and west
# along the odd ones, taken a clock leaf at a time. The flops of one leaf stay together, so that a
# link crosses between leaves only once a leaf: a link between leaves sees their skew, and at the
# fast corner that can exceed a flop's clock-to-output, which costs hold buffers in every such
# link. Leaves are placed by the mean of their units; within a leaf the units run in the band's
# direction.
proc leaf_order {units bands} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [[unit_leaf $unit] getName] $unit
  }
  set leaf_units {}
  dict for {name members} $leaves {
    set x 0.0
    set y 0.0
    set flops {}
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
      lappend flops {*}[lindex $unit 3]
    }
    set count [llength $members]
    # the fourth field counts the flops for split_units; the fifth keeps the units
    lappend leaf_units [list [expr {$x / $count}] [expr {$y / $count}] $name $flops $members]
  }
  set leaf_units [lsort -real -index 1 [lsort -index 2 $leaf_units]]
  set ordered {}
  set index 0
  foreach band [split_units $leaf_units $bands] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach leaf [lsort -real $direction -index 0 [lsort -index 2 $band]] {
      lappend ordered {*}[lsort -real $direction -index 0 [lsort -index 2 [lindex $leaf 4]]]
    }
    incr index
  }
  return $ordered
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 3]
  }
  return $flops
}

# The last register of a chain drives scan_out in every mode. A data register without a reset
# would leave the port unknown after reset, so the nearest single register with a synchronous
# reset (named $_SDFF by synthesis) moves from its place near the end to the end.
proc end_on_reset {units} {
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {[llength [lindex $unit 3]] == 1 && [string match {*$_SDFF*} [[lindex $unit 3 0] getName]]} {
      return [concat [lreplace $units $index $index] [list $unit]]
    }
  }
  error "scan_stitch: no register with a reset in a chain of [llength $units] units"
}

# clk chains
# One order over all clk leaves in 32 bands, cut into 16 chains of equal flop count, so that
# each chain covers about two bands and starts and ends at the west edge beside its ports. A cut
# falls between units, so no chain ends on a synchronizer's first stage.
set chains {}
set order [leaf_order [units_of [dict get $domain clk] $second_of] 32]
foreach part [split_units $order 16] {
  lappend chains [list clk [unit_flops [end_on_reset $part]]]
}

# ring_clk chain
# The ring flops sit together in the front region, in bands about 6 um tall.
set ring_units [units_of [dict get $domain ring_clk] $second_of]
set ys [lsort -real [lmap unit $ring_units {lindex $unit 1}]]
set bands [expr {2 * max(1, round(([lindex $ys end] - [lindex $ys 0]) / 12.0))}]
lappend chains [list ring_clk [unit_flops [end_on_reset [leaf_order $ring_units $bands]]]]

# Put a buffer of the given master at a port's pin, on the core side.
proc port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation [expr {[$box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - 1000}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitching
# ASAP7's scan flops have only QN, so every link inverts. The RTL ties scan_out low, and the tie
# cell gives way to a buffer from the chain's last flop.
set record {}
set index 0
foreach chain $chains {
  lassign $chain clock members
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_buffer [port_buffer scan_in_buffer_$index BUFx2_ASAP7_75t_L $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_in_$index]
  [$in_buffer findITerm Y] connect $previous

  lappend record "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $members] out_parity [expr {[llength $members] % 2}]"
  set position 0
  foreach flop $members {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
    lappend record "$index $position [$flop getName] [expr {$position % 2}]"
    incr position
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [port_buffer scan_out_buffer_$index BUFx4_ASAP7_75t_L $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  incr index
}

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
utl::report "Scan chains: [llength $chains], lengths $lengths, [llength $flops] flops"

set channel [open $::env(RGR_SCAN_CHAINS) w]
puts $channel "# Scan chains by placement: a line for each chain, then its flops from scan_in to scan_out."
puts $channel "# A flop's parity is the number of inversions, modulo 2, between scan_in and the value that it holds."
puts $channel [join $record \n]
close $channel
