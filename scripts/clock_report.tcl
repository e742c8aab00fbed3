# Clock arrival and slew by region, hold buffers, SRAMs and port registers

# In the flow it is sourced after the tree, in the session that holds the design, its parasitics
# and the flow SDC. On its own it loads a database and times it:
#   openroad -no_init -exit scripts/clock_report.tcl
#   env CLOCK_REPORT_DB (any database from 4_cts.odb on), CLOCK_REPORT_PARASITICS (placement,
#   global_routing or spef), CLOCK_REPORT_SPEF_SLOW and _FAST (for spef), RGR_CLOCK_REPORT (output)
# Either way it writes $::env(RGR_CLOCK_REPORT).

proc clock_report_fail {message} {
  puts "clock_report: FAIL $message"
  if {[info exists ::env(CLOCK_REPORT_DB)]} {
    exit 1
  }
  error "clock_report: $message"
}

if {![info exists ::env(RGR_CLOCK_REPORT)]} {
  clock_report_fail "RGR_CLOCK_REPORT is not set"
}

# standalone session
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  suppress_message STA 1212
  suppress_message STA 1140
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {L SL} {
      foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  if {![file readable $::env(CLOCK_REPORT_DB)]} {
    clock_report_fail "cannot read $::env(CLOCK_REPORT_DB)"
  }
  read_db $::env(CLOCK_REPORT_DB)
  set ::env(RGR_CONSTRAINTS) [file normalize [file join [file dirname [info script]] .. constraints]]
  set ::clock_tree_built 1
  read_sdc [file join $::env(RGR_CONSTRAINTS) flow.sdc]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set parasitics [expr {[info exists ::env(CLOCK_REPORT_PARASITICS)] ? $::env(CLOCK_REPORT_PARASITICS) : "placement"}]
  switch $parasitics {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    spef {
      foreach corner {slow fast} {
        set var CLOCK_REPORT_SPEF_[string toupper $corner]
        if {![info exists ::env($var)] || ![file readable $::env($var)]} {
          clock_report_fail "$var is not set or not readable"
        }
        # Sign-off's SPEF may name its own hierarchy divider.
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env($var)] 1]
        read_spef -corner $corner $::env($var)
        sta::set_path_divider /
      }
    }
    default {
      clock_report_fail "unknown parasitics '$parasitics'"
    }
  }
  set ::clock_report_source "$::env(CLOCK_REPORT_DB), $parasitics parasitics"
} else {
  set ::clock_report_source "flow session after the tree, placement parasitics"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "source: $::clock_report_source"]
set port_outliers {}
set slew_limit 60.0

# regions
# Each bank pair has a channel between its two banks. The trunk is the strip north of the banks
# over the width of the array, and the gaps between pairs count as the array.
set pairs [dict create]
set ::array_lx 1e9
set ::array_ux -1e9
set ::banks_uy -1e9
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set ::array_lx [expr {min($::array_lx, [$box xMin])}]
  set ::array_ux [expr {max($::array_ux, [$box xMax])}]
  set ::banks_uy [expr {max($::banks_uy, [$box yMax])}]
  if {[regexp {bank_pair\\?\[(\d+)} [$inst getName] -> pair]} {
    dict lappend pairs $pair [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $pairs] != 4} {
  clock_report_fail "found [dict size $pairs] bank pairs, not 4"
}
set ::channels {}
foreach pair [lsort -integer [dict keys $pairs]] {
  set edges [lsort -integer -index 0 [dict get $pairs $pair]]
  if {[llength $edges] != 2} {
    clock_report_fail "bank pair $pair has [llength $edges] banks"
  }
  lappend ::channels [list channel$pair [lindex $edges 0 1] [lindex $edges 1 0]]
}
set regions [concat front [lmap channel $::channels {lindex $channel 0}] trunk array back]
proc region_of {x y} {
  if {$x < $::array_lx} {
    return front
  }
  if {$x >= $::array_ux} {
    return back
  }
  if {$y >= $::banks_uy} {
    return trunk
  }
  foreach channel $::channels {
    lassign $channel name lx ux
    if {$x >= $lx && $x < $ux} {
      return $name
    }
  }
  return array
}
lappend lines [format "bank array from x %.1f to %.1f um, trunk above y %.1f um" \
  [expr {$::array_lx / double($dbu)}] [expr {$::array_ux / double($dbu)}] [expr {$::banks_uy / double($dbu)}]]
foreach channel $::channels {
  lassign $channel name lx ux
  lappend lines [format "%s from x %.1f to %.1f um" $name [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}]]
}

# registers on port paths
# The functional mode holds scan_en low, and the clocks are the tree's own sources, so neither counts.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk scan_en}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}

# clock-pin slew
# The rising slew at the pin in ps: with both corners loaded, the late one is the slow corner's
# and the early one the fast corner's.
proc pin_slew {pin corner} {
  return [expr {[[lindex [$pin vertices] 0] slew rise [expr {$corner eq "slow" ? "max" : "min"}]] * 1e12}]
}

# arrivals
# Each register clock pin's arrival is midway between its early and late latency, as signoff
# takes it.
set memories [lmap cell [get_cells -hierarchical -filter "is_memory"] {get_full_name $cell}]
set arrivals [dict create]
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set vertex [lindex [$pin vertices] 0]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set region [region_of $x $y]
  set kind [expr {$cell in $memories ? "sram" : "flop"}]
  set port [dict exists $port_registers $cell]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner seconds} $corners {
      set slew [pin_slew $pin $corner]
      dict lappend arrivals [list $clock $corner] [list [expr {$seconds * 1e12}] $region $kind $port $cell $slew]
      if {$corner eq "slow" && $slew > $slew_limit - 10.0} {
        lappend slow_pins [list $slew $pin [$iterm getNet]]
      }
    }
  }
}
if {![dict size $arrivals]} {
  clock_report_fail "no clock arrival at any register"
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  set entries [dict get $arrivals $key]
  set flops [lsearch -all -inline -index 2 $entries flop]
  lassign [summary [lmap entry $flops {lindex $entry 0}]] count low high mean
  set slews [lmap entry $entries {lindex $entry 5}]
  lappend lines [format "%s %s flops: %d, latency %.1f to %.1f ps, mean %.1f, skew %.1f, clock-pin slew up to %.1f ps, %d pins over %.0f" \
    $clock $corner $count $low $high $mean [expr {$high - $low}] [tcl::mathfunc::max {*}$slews] \
    [llength [lmap slew $slews {if {$slew > $slew_limit} {set slew} else continue}]] $slew_limit]
  foreach region $regions {
    set members [lsearch -all -inline -index 1 $flops $region]
    if {![llength $members]} continue
    lassign [summary [lmap entry $members {lindex $entry 0}]] count low high region_mean
    lassign [summary [lmap entry $members {lindex $entry 5}]] - - slew
    lappend lines [format "  %-10s flops %5d: latency %.1f to %.1f ps, mean %.1f, skew %.1f, slew up to %.1f" \
      $region $count $low $high $region_mean [expr {$high - $low}] $slew]
  }
  foreach entry [lsearch -all -inline -index 2 $entries sram] {
    lassign $entry value region kind port cell
    lappend lines [format "  sram %.1f ps (%+.1f from the flop mean) %s" $value [expr {$value - $mean}] $cell]
  }
  set port_flops [lsearch -all -inline -index 3 $flops 1]
  if {[llength $port_flops]} {
    set offsets [lmap entry $port_flops {expr {[lindex $entry 0] - $mean}}]
    lassign [summary $offsets] count low high
    lappend lines [format "  port registers %d: %+.1f to %+.1f ps from the mean" $count $low $high]
    # Outliers by register, bit indices dropped.
    set groups [dict create]
    foreach entry $port_flops {
      set offset [expr {[lindex $entry 0] - $mean}]
      if {abs($offset) > 30.0} {
        regsub -all {\[[0-9]+\]} [lindex $entry 4] {[*]} register
        regsub {\$.*$} $register {} register
        dict lappend groups "$clock $corner [lindex $entry 1] $register" $offset
      }
    }
    dict for {group offsets} $groups {
      lappend port_outliers [format "%s: %d bits, %+.1f to %+.1f ps" $group [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

# hold buffers
set hold_count [dict create]
foreach region $regions {
  dict set hold_count $region 0
}
set hold_total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict incr hold_count [region_of $x $y]
  incr hold_total
}
lappend lines "hold buffers: $hold_total, [join [lmap region $regions {format {%s %d} $region [dict get $hold_count $region]}] {, }]"

# slow clock pins by net
# The nets with a clock pin within 10 ps of the slew limit at the slow corner, with their driver,
# pin count and the box of its placed cells.
set by_net [dict create]
foreach entry $slow_pins {
  lassign $entry slew pin net
  dict lappend by_net [$net getName] $slew
}
set slow_nets {}
dict for {name slews} $by_net {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set lx [expr {min($lx, $x)}]
    set ly [expr {min($ly, $y)}]
    set ux [expr {max($ux, $x)}]
    set uy [expr {max($uy, $y)}]
  }
  lappend slow_nets [format "  %.1f ps %s: %d pins, box %.1f by %.1f um at (%.1f, %.1f), driver %s" \
    [tcl::mathfunc::max {*}$slews] $name [llength [$net getITerms]] \
    [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] $driver]
}
lappend lines "clock nets with a pin over [expr {$slew_limit - 10.0}] ps at the slow corner: [llength $slow_nets]"
lappend lines {*}[lsort -decreasing -real -index 0 $slow_nets]

# inner tree nets
# The nets of the tree that feed buffers, gates or inverters rather than registers, by the worst
# rising slew at their loads at the slow corner, with the span of their pins. The register pins'
# limit does not reach them, but a slow inner net moves every arrival below it.
set inner {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  set loads 0
  set inner_net 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set lx [expr {min($lx, $x)}]
    set ly [expr {min($ly, $y)}]
    set ux [expr {max($ux, $x)}]
    set uy [expr {max($uy, $y)}]
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set inner_net 1
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
    set worst [expr {max($worst, $slew)}]
  }
  if {!$inner_net} continue
  lappend inner [list $worst [$net getName] $loads [expr {($ux - $lx + $uy - $ly) / double($dbu)}]]
}
set inner [lsort -decreasing -real -index 0 $inner]
lappend lines [format "inner tree nets: %d, %d with a load over 150 ps at the slow corner, the slowest:" \
  [llength $inner] [llength [lmap entry $inner {if {[lindex $entry 0] > 150.0} {set entry} else continue}]]]
foreach entry [lrange $inner 0 9] {
  lassign $entry slew name loads span
  lappend lines [format "  %.1f ps %s: %d loads, half-perimeter %.1f um" $slew $name $loads $span]
}

set channel [open $::env(RGR_CLOCK_REPORT) w]
puts $channel [join $lines \n]
if {[llength $port_outliers]} {
  puts $channel "port registers more than 30 ps from the mean:"
  puts $channel [join $port_outliers \n]
}
close $channel
puts [join $lines \n]
