# Last timing misses of a routed database, by threshold-voltage swaps
#
# In the kit's LEF an LVT cell and its SLVT twin have the same size, pins and obstructions; only
# the implant layer differs. A swap between them therefore moves no cell and changes no wire:
# the routed database needs no route again, only a new GDS. A setup miss takes SLVT on its data
# path, a hold miss takes LVT back on its data path, each swap kept only when its endpoint gains
# and the other side's worst slack stays at or above the lower of its value before and the
# margin. Registers, clock gates, clock buffers and macros keep their cells.
#
# Timing is on the step's own extraction of the routed database, read for each corner, which
# read sign-off's slack to 0.1 ps after the repair stage's route (run record r13). Extraction
# rewrites every wire of the session's database and drops the router's patches (115,852 RECT
# patches on r12's routed database, none after extract_parasitics), so this session writes only
# the list of swaps; flow/vt_apply.tcl makes them on the database as routed.
#
# Environment: RGR_VT_IN and RGR_VT_SDC (names in RESULTS_DIR), RGR_VT_LIST (the list written),
# RGR_VT_MARGIN (ps, 2 unless set).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RGR_VT_IN) $::env(RGR_VT_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/vt_swap.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/vt_swap.spef
}

namespace eval vt_swap {
  variable margin [expr {([info exists ::env(RGR_VT_MARGIN)] ? $::env(RGR_VT_MARGIN) : 2.0) * 1e-12}]
  variable swaps [dict create]
}

proc vt_swap::report {label} {
  utl::report [format "VT %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}

# The twin of a master at another threshold voltage, or "" where the kit has none.
proc vt_swap::twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" name]} {
    return ""
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Combinational data-path cells only.
proc vt_swap::swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst slack at an endpoint (a pin or a port), from a fresh path.
proc vt_swap::slack {endpoint side} {
  set path_ends [find_timing_paths -to $endpoint -path_delay $side]
  if {![llength $path_ends]} {
    error "VT no $side path to [get_full_name $endpoint]"
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Each path end's endpoint and the names of the instances on its data path, launch and
# capture registers included (they are not swappable). Read before any swap, since a swap
# leaves the timer's path ends stale.
proc vt_swap::paths {side} {
  variable margin
  set result {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 200 \
                      -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set name [[$iterm getInst] getName]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    lappend result [list [get_property $path_end endpoint] $names]
  }
  return $result
}

# side: max (setup, to SLVT) or min (hold, to LVT).
proc vt_swap::fix {side} {
  variable margin
  variable swaps
  set block [ord::get_db_block]
  set other [expr {$side eq "max" ? "min" : "max"}]
  lassign [expr {$side eq "max" ? {L SL} : {SL L}}] from to
  set tried [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set kept 0
    foreach entry [paths $side] {
      lassign $entry endpoint names
      foreach name $names {
        set slack [slack $endpoint $side]
        if {$slack >= $margin} break
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![swappable $inst]} continue
        set master [[$inst getMaster] getName]
        set new [twin $master $from $to]
        if {$new eq ""} continue
        set other_before [sta::worst_slack_cmd $other]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
        set gained [expr {[slack $endpoint $side] > $slack}]
        set held [expr {[sta::worst_slack_cmd $other] >= min($other_before, $margin)}]
        if {$gained && $held} {
          dict set swaps $name [list $master $new]
          incr kept
        } else {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    utl::report "VT [expr {$side eq "max" ? "setup" : "hold"}] round $round: $kept swaps kept"
    if {!$kept} break
  }
}

vt_swap::report before
vt_swap::fix max
vt_swap::fix min
vt_swap::fix max
vt_swap::report after
set stream [open $::env(RGR_VT_LIST) w]
dict for {name change} $vt_swap::swaps {
  utl::report "VT swap $name [lindex $change 0] to [lindex $change 1]"
  puts $stream [list $name {*}$change]
}
close $stream
utl::report "VT [dict size $vt_swap::swaps] cells to swap"
