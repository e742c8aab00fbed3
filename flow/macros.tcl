# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Place one macro with its pin edge to the east (MY) or west (R0). place_macro moves the
# origin onto the pins' track grid, so each stack continues from where the last macro landed.
proc place_upright {inst x y facing} {
  set orient [expr {$facing eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box yMax]) / $dbu}]
}

proc width_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# bank array
# Eight banks in four pairs from 100 um to 45 um short of the east edge. Each pair is a bank facing
# east, a channel and a bank facing west; neighbouring pairs stand back to back. Banks sit on the
# south edge of the core, which leaves the trunk strip along the north edge.
set bank_width [width_of fakeram_256x128]
set array_lx [expr {$core_lx + 100.0}]
set array_ux [expr {$core_ux - 45.0}]
set channel [expr {($array_ux - $array_lx - 8 * $bank_width) / 4}]
utl::report [format "Bank channel %.2f um" $channel]
set pairs [dict create]
set index 0
set last_ux 0
foreach entry [macros_of fakeram_256x128] {
  lassign $entry name inst
  if {![regexp {bank_pair\\?\[(\d+)\\?\].*bank\\?\[(\d+)\\?\]} $name -> pair side]} {
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
  }
  set x [expr {$array_lx + $pair * (2 * $bank_width + $channel) + $side * ($bank_width + $channel)}]
  set facing [expr {$side == 0 ? "east" : "west"}]

  # Back-to-back banks are planned to touch, and the snap to the pin tracks can pull one onto its
  # west neighbour, so each bank starts a little east of the last one.
  set x [expr {max($x, $last_ux + 0.1)}]
  place_upright $inst $x $core_ly $facing
  set last_ux [expr {double([[$inst getBBox] xMax]) / $dbu}]
  dict lappend pairs $pair $inst
  incr index
}

# channel regions
# Placed freely, a pair's bank input and read capture registers drifted up to 80 um toward the
# trunk and into the next channel. An inclusive region keeps the cells under the pair's own
# hierarchy in its channel; other cells and repair buffers may still go there. The netlist is
# flat, so only registers keep that hierarchy in their names. The gates that feed nothing but one
# pair's registers and banks join the pair's group too: left out, they were placed up to 90 um
# west of their registers, and global route overflowed over the banks (run r08).
proc hierarchy_of {a b} {
  set i 0
  while {[string index $a $i] eq [string index $b $i]} { incr i }
  set common [string range $a 0 [expr {$i - 1}]]
  return [string range $common 0 [string last . $common]]
}
set core_uy [$core yMax]
set ::channel_of [dict create]
dict for {pair banks} $pairs {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] west east
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[$west getBBox] xMax] [$core yMin] [[$east getBBox] xMin] $core_uy
  set group [odb::dbGroup_create $region channel_$pair]
  set prefix [hierarchy_of [$west getName] [$east getName]]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  utl::report "Channel $pair region holds $members cells of $prefix"
  dict set ::channel_of $prefix $group
}

# The channel group of everything that a cell drives, or "" when it drives anything else.
proc fanout_group {inst} {
  if {[dict exists $::fanout_memo $inst]} {
    return [dict get $::fanout_memo $inst]
  }
  dict set ::fanout_memo $inst ""
  set group ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set load [$sink getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set load_group ""
        dict for {prefix channel} $::channel_of {
          if {[string first $prefix [$load getName]] == 0} {
            set load_group $channel
          }
        }
      } else {
        set load_group [fanout_group $load]
      }
      if {$load_group eq "" || ($group ne "" && $load_group ne $group)} {
        return ""
      }
      set group $load_group
    }
  }
  dict set ::fanout_memo $inst $group
  return $group
}

set ::fanout_memo [dict create]
set joined [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] || [$inst getGroup] ne "NULL"} continue
  set group [fanout_group $inst]
  if {$group ne ""} {
    $group addInst $inst
    dict incr joined [$group getName]
  }
}
dict for {prefix group} $::channel_of {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set region_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  utl::report [format "Channel group %s: %d gates that drive only its registers and banks, %.0f of %.0f um2 (%.0f%%)" \
    [$group getName] [dict get $joined [$group getName]] $area $region_area [expr {100.0 * $area / $region_area}]]
}

# put buffer
# Two stacks of two facing each other across a 16 um channel for the buffer's own registers.
set regfile_width [width_of fakeregfile_64x64]
set stack_x [list [expr {$core_lx + 30.0}] [expr {$core_lx + 30.0 + $regfile_width + 16.0}]]
set stack_top [list $core_ly $core_ly]
set index 0
foreach entry [macros_of fakeregfile_64x64] {
  set stack [expr {$index / 2}]
  set top [place_upright [lindex $entry 1] [lindex $stack_x $stack] [lindex $stack_top $stack] \
    [expr {$stack == 0 ? "east" : "west"}]]
  lset stack_top $stack $top
  incr index
}

# get queues
# One stack, pins to the east toward the head registers and the bank issue stage.
set top $core_ly
foreach entry [macros_of fakeregfile_128x64] {
  set top [place_upright [lindex $entry 1] [expr {$core_lx + 76.0}] $top east]
}
