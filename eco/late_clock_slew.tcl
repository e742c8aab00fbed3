# Late change: clock-pin slew after its route, by a buffer beside the slow register clock pins
#
# On r16 sign-off of the changed database read 71.5, 71.2 and 69.0 ps of slew at TT on three
# register clock pins, against 60 ps: the two port registers that the edit moved ahead of their
# clock buffer hang on that buffer's long input net (driven by wire12962), and the third is on
# clock_split_0, which the edit moved and took from BUFx12f to BUFx8. The step's own extraction
# read 81.0, 80.7 and 77.4 ps at SS there, and no other register clock pin over 60 ps at SS. A
# larger driver was tried first: BUFx12f on both nets left 71.7 and 69.1 ps at SS, since the
# long wires set the slew. So the register clock pins over RGR_CLOCK_SLEW_SS ps at SS (60 unless
# set) on one net move to a new BUFx8, at the driver's threshold voltage.
#
# Where the pins are all on ordinary registers, the buffer is fed from that net and placed at
# their centre. Where one is a port register, the buffer is fed from the driver's input net and
# placed beside the driver instead, as a second branch of it. Run r18 placed both kinds at the
# centre: the two port registers, 62 um from wire12962, went from +31.5 ps of the mean arrival
# after the route to +59.3 ps (sign-off's limit is 55.6), since the new buffer's stage took
# 53.0 ps where their wire had taken 21.7. Beside the driver the buffer skips that driver's
# stage instead.
#
# The buffers are legalized with every other cell locked and the fillers out, and the changed
# nets lose their wires; the hold round that follows times them on the placement estimate and
# routes them with its own changes.
#
# Environment: RGR_CLOCK_IN and RGR_CLOCK_SDC (names in RESULTS_DIR), RGR_CLOCK_SPEF (an
# extraction of that database, flow/extract_spef.tcl), RGR_CLOCK_OUT (the database written).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RGR_CLOCK_IN) $::env(RGR_CLOCK_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RGR_CLOCK_SPEF)
}
set target [expr {[info exists ::env(RGR_CLOCK_SLEW_SS)] ? $::env(RGR_CLOCK_SLEW_SS) : 60.0}]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. flow eco_port_arrival.tcl]
set port_pins [port_arrival::port_registers]

# Register clock pins over the target, grouped by net.
proc slow_clock_pins {target} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
    if {$slew <= $target} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $slew]
  }
  return $groups
}

set groups [slow_clock_pins $target]
utl::report [format "CLOCK %d clock nets with register clock pins over %.0f ps at SS" [dict size $groups] $target]
set added {}
set nets {}
set index 0
dict for {name pins} $groups {
  set net [$block findNet $name]
  while {[$block findInst late_clock_buffer_$index] ne "NULL" || [$block findNet late_clock_net_$index] ne "NULL"} {
    incr index
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set vt L
  if {$driver ne ""} {
    regexp {_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt
  }

  # port registers keep their arrival: a branch beside a buffer driver
  set source $net
  set beside ""
  foreach entry $pins {
    if {[lsearch -exact $port_pins [lindex $entry 0]] >= 0 && $driver ne ""
        && [string match BUF* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
      set beside $driver
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt] late_clock_buffer_$index]
  set output [odb::dbNet_create $block late_clock_net_$index]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach entry $pins {
    lassign $entry iterm slew
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $iterm disconnect
    $iterm connect $output
    utl::report [format "CLOCK %s/%s at %.1f ps moves from %s to late_clock_buffer_%d" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $name $index]
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  if {$beside ne ""} {
    $buffer setLocation {*}[$beside getLocation]
    utl::report "CLOCK late_clock_buffer_$index is fed from [$source getName] beside [$beside getName], for a port register"
  } else {
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  }
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend nets $net $output $source
}
set nets [lsort -unique $nets]
global_connect

# legalize the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "CLOCK [llength $added] buffers added, [llength $nets] nets to route again"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RGR_CLOCK_OUT)
