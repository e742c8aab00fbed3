# Hold round on the repaired and routed database, with a route of the changed nets
#
# The repair stage's route moves hold by a few ps against the parasitics its repair used: in
# r15 the repair left hold at +10 ps on its own timing and its route brought it to -4.7 ps on
# 23 endpoints. This round times the routed database on an extraction made in another session
# (flow/extract_spef.tcl; the repair stage's own extraction read sign-off's slack to 0.1 ps in
# r13 and r14), repairs hold, legalizes the new cells with every other cell locked, and routes
# only the nets whose pins changed. Few nets change, so the route moves little, and the margin
# is 5 ps. The database is written with the router's patches, before any extraction.
#
# Environment: RGR_HOLD_SPEF (the extraction), RGR_HOLD_DB (the database written).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_route.sdc
# load_design leaves out the flow's dont-use list, which the stage scripts of the flow apply
# themselves. Without it the repair below could pick any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_state {label} {
  utl::report [format "HOLD %s: setup %.1f ps, hold %.1f ps on %d endpoints, slew misses %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# Fillers go first, so that no edit after the parasitics are read leaves nets marked for a new
# estimate. Nets that the repair changes fall back to the placement estimate.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RGR_HOLD_SPEF)
}
report_state before

source [file join [file dirname [info script]] eco_state.tcl]
set instances_before [instance_state]
set pins_before [net_pins]

# Load pins still over the slew limit after repair_design, which estimates the nets it visits
# from placement and left r23's worst one, get a buffer halfway to them
# (flow/eco_slew_split.tcl); a second repair_design gives the new nets the placement estimate.
repair_design
# Hold buffers named in RGR_HOLD_TRIM, chosen by flow/hold_trim.tcl for more hold margin than
# they give, come out next. The pins of the buffer's input and output nets, other than its own,
# move to one new net, hold_trim_net_N, which the repairs below time on the placement estimate
# (the timer keeps a read net's parasitics after its pins change). As with the slew split, the
# edit comes between two repair_design runs: before the first, the next repair stopped on
# EST-0104 (inconsistent parasitics state). The buffer and its two nets stay until the repairs
# are done, since destroying a net with read parasitics before a repair stops that repair in the
# same way.
set trimmed {}
if {[info exists ::env(RGR_HOLD_TRIM)] && $::env(RGR_HOLD_TRIM) ne ""} {
  set trim_file [open $::env(RGR_HOLD_TRIM)]
  set trim_names {}
  while {[gets $trim_file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 2 || ![regexp {^hold[0-9]+$} [lindex $line 0]]} {
      error "HOLD: trim list: unparsed line '$line'"
    }
    lappend trim_names [lindex $line 0]
  }
  close $trim_file
  set trim_index 0
  foreach name $trim_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "HOLD: the trim list names $name, which the database lacks"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
      error "HOLD: $name of the trim list has an open pin or a port on its nets"
    }
    while {[$block findNet hold_trim_net_$trim_index] ne "NULL"} {
      incr trim_index
    }
    set joined [odb::dbNet_create $block hold_trim_net_$trim_index]
    foreach net [list $in_net $out_net] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $joined
      }
    }
    lappend trimmed [list $inst $in_net $out_net]
  }
  utl::report "HOLD: [llength $trimmed] hold buffers taken out, as flow/hold_trim.tcl chose"
}
source [file join [file dirname [info script]] eco_slew_split.tcl]
set split [slew_split::run hold]
if {$split || [llength $trimmed]} {
  repair_design
}
if {$split} {
  slew_split::report_nets hold
}
source [file join [file dirname [info script]] delay_cells.tcl]
with_delay_cells {repair_timing -hold -hold_margin 5 -setup_margin 5}
report_state "after repair"

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $instances_before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $instances_before [$inst getName]] 1]} {
    error "HOLD: [$inst getName] moved in legalization"
  }
}

# The removed hold buffers and their two nets go before the route, once no repair follows: the
# router stops on a net whose only pin is the buffer's (DRT-0222, pin not visited by any guide).
foreach entry $trimmed {
  lassign $entry inst in_net out_net
  odb::dbInst_destroy $inst
  foreach net [list $in_net $out_net] {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "HOLD: [$net getName] of a removed hold buffer has pins again"
    }
    odb::dbNet_destroy $net
  }
}

# route the changed nets
lassign [state_changes $instances_before $pins_before] changed_insts changed_nets
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "HOLD: [llength $changed_insts] new or resized cells, [llength $changed_nets] nets routed again"
global_connect
source [file join [file dirname [info script]] route_retry.tcl]
# A round that changed nothing does not route: the router's incremental mode builds and checks
# every region of the die however few nets changed, and r24's second hold round of the late
# change took about 30 min to route none.
if {[llength $changed_insts] || [llength $changed_nets] || [llength [route_retry::earlier_pins]]} {
  source [file join [file dirname [info script]] routing_layers.tcl]
  global_route -allow_congestion
  route_retry::run -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -drc_report_iter_step 5 -verbose 1
  route_retry::markers $::env(REPORTS_DIR)/5_hold_drc.rpt HOLD:
} else {
  utl::report "HOLD: nothing changed, no route"
}

slew_split::drop_empty
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "HOLD: the design has unrouted nets"
}
write_db $::env(RGR_HOLD_DB)
