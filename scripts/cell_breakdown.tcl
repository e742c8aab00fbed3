# Cells by cause and inserting stage, hold buffers by their ends, clock arrival and power

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc breakdown_fail {message} {
  puts "cell_breakdown: FAIL $message"
  exit 1
}

# Instance names without the escapes of the database and the netlist, as sign-off writes them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set phase [expr {[info exists ::env(BREAKDOWN_PHASE)] ? $::env(BREAKDOWN_PHASE) : ""}]

# names of one stage
if {$phase eq "names"} {
  read_db $::env(BREAKDOWN_DB)
  set stream [open $::env(BREAKDOWN_PHASE_OUT) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [plain [$inst getName]]
    incr count
  }
  puts $stream "\tend\t$count"
  close $stream
  exit 0
}

# instances and hold buffers of the last stage
if {$phase eq "design"} {
  read_db $::env(BREAKDOWN_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $::env(BREAKDOWN_PHASE_OUT) w]

  # regions
  # As in the clock report: front and back beside the bank array, the trunk above the banks, a
  # channel between the two banks of each pair, and the gaps between pairs as the array.
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {bank_pair\\?\[([0-9]+)} [$inst getName] -> pair]} continue
    set box [$inst getBBox]
    dict lappend pairs $pair [list [$box xMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $pairs] != 4} {
    breakdown_fail "found [dict size $pairs] bank pairs in $::env(BREAKDOWN_DB), not 4"
  }
  set ::array_lx 1e12
  set ::array_ux -1e12
  set ::banks_uy -1e12
  set ::channels {}
  foreach pair [lsort -integer [dict keys $pairs]] {
    set banks [lsort -integer -index 0 [dict get $pairs $pair]]
    if {[llength $banks] != 2} {
      breakdown_fail "bank pair $pair has [llength $banks] banks"
    }
    lassign $banks west east
    lappend ::channels [list channel$pair [lindex $west 1] [lindex $east 0]]
    set ::array_lx [expr {min($::array_lx, [lindex $west 0])}]
    set ::array_ux [expr {max($::array_ux, [lindex $east 1])}]
    set ::banks_uy [expr {max($::banks_uy, [lindex $west 2], [lindex $east 2])}]
  }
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
  set extent [format "bank array from x %.2f to %.2f um, trunk above y %.2f um" [expr {$::array_lx / double($dbu)}] \
    [expr {$::array_ux / double($dbu)}] [expr {$::banks_uy / double($dbu)}]]
  foreach channel $::channels {
    lassign $channel name lx ux
    append extent [format ", %s from x %.2f to %.2f" $name [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}]]
  }
  puts $stream "r\t$extent"

  # instances
  # Per instance: master, master class, whether the master has a signal pin, and whether an
  # output drives a clock net.
  set signals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $signals $master_name]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      dict set signals $master_name $signal
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    puts $stream [join [list i [plain [$inst getName]] $master_name [$master getType] [dict get $signals $master_name] $clock] \t]
  }

  # hold buffers
  # Each one is followed through hold and plain buffers to the pins that end the chain. Its
  # chain length is the number of hold buffers in series in front of the farthest such pin,
  # itself included.
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set ends {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      set net [[$current findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends [list port $bterm $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend pending $load
          }
        } else {
          lappend ends [list pin $iterm $net]
        }
      }
    }

    set classes {}
    set regions {}
    set details {}
    set chain 0
    foreach end $ends {
      lassign $end kind object net
      if {$kind eq "port"} {
        set box [$object getBBox]
        set class "output port"
        set region [region_of [$box xMin] [$box yMin]]
      } else {
        set load [$object getInst]
        set master [$load getMaster]
        set pin [[$object getMTerm] getName]
        lassign [$load getLocation] x y
        set region [region_of $x $y]
        if {[$master isBlock]} {
          set class "SRAM input"
        } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
          set class "scan input"
        } elseif {[is_flop [$master getName]] && $pin eq "D"} {
          set class "functional D"
        } else {
          set class other
          regsub {_ASAP7_75t_\w+$} [$master getName] {} family
          lappend details $family/$pin
        }
      }
      lappend classes $class
      lappend regions $region

      set in_front 0
      for {set driver [driver_of $net]} {$driver ne "" && [is_buffer $driver]} {set driver [driver_of $net]} {
        incr in_front [is_hold $driver]
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
      }
      set chain [expr {max($chain, $in_front)}]
    }
    set classes [lsort -unique $classes]
    set regions [lsort -unique $regions]
    set class [expr {[llength $classes] ? [join $classes +] : "none"}]
    set region [expr {[llength $regions] == 1 ? [lindex $regions 0] : [llength $regions] ? "several" : "none"}]
    puts $stream [join [list h [plain [$inst getName]] $class $region $chain [join [lsort -unique $details] ,]] \t]
  }
  puts $stream "\tend"
  close $stream
  exit 0
}

# clock arrival at one corner
# One corner a session: with several corners loaded, some arrivals mix corners.
if {$phase eq "clock"} {
  set corner $::env(BREAKDOWN_CORNER)
  suppress_message STA 1212
  suppress_message STA 1140
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L SL} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(BREAKDOWN_DB)
  set ::env(RGR_CONSTRAINTS) [file join $root constraints]
  set ::clock_tree_built 1
  read_sdc [file join $root constraints flow.sdc]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[info exists ::env(BREAKDOWN_SPEF)]} {
    # Sign-off's SPEF may name its own hierarchy divider.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BREAKDOWN_SPEF)] 1]
    read_spef $::env(BREAKDOWN_SPEF)
    sta::set_path_divider /
    with_output_to_variable report_text {report_parasitic_annotation}
    if {![regexp {Found ([0-9]+) unannotated drivers} $report_text -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $report_text -> partial]} {
      breakdown_fail "no annotation count after reading $::env(BREAKDOWN_SPEF)"
    }
    set source "$::env(BREAKDOWN_SPEF), drivers without parasitics $unannotated, partly $partial"
  } elseif {$::env(BREAKDOWN_PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
  } else {
    estimate_parasitics -global_routing
    set source "global-route estimate"
  }

  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_flop [[$inst getMaster] getName]]} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk]} continue
    lappend arrivals [expr {[lindex [dict values [dict get $arrival clk]] 0] * 1e12}]
  }
  if {![llength $arrivals]} {
    breakdown_fail "no arrival of clk at any flop at $corner"
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set stream [open $::env(BREAKDOWN_PHASE_OUT) w]
  puts $stream [join [list c $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}] $source] \t]
  puts $stream "\tend"
  close $stream
  exit 0
}

if {$phase ne ""} {
  breakdown_fail "unknown phase '$phase'"
}

# inputs
foreach name {BREAKDOWN_STAGES BREAKDOWN_NETLIST BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    breakdown_fail "$name is not set"
  }
}
set stages $::env(BREAKDOWN_STAGES)
foreach path [concat $stages [list $::env(BREAKDOWN_NETLIST)]] {
  if {![file isfile $path] || ![file readable $path]} {
    breakdown_fail "cannot read $path"
  }
}
set last [lindex $stages end]

# Stage labels are the file names. Where two are the same (6_final of the block and of the late
# change), the folder above results/ goes in front.
set labels {}
foreach path $stages {
  set label [file rootname [file tail $path]]
  if {[llength [lsearch -all -exact [lmap other $stages {file rootname [file tail $other]}] $label]] > 1} {
    set label [file tail [file dirname [file dirname $path]]]/$label
  }
  if {$label in $labels} {
    breakdown_fail "two stages have the label $label"
  }
  lappend labels $label
}

set corners [expr {[info exists ::env(BREAKDOWN_CORNERS)] ? $::env(BREAKDOWN_CORNERS) : {SS FF TT}}]
foreach corner $corners {
  if {$corner ni {SS FF TT}} {
    breakdown_fail "unknown corner '$corner' in BREAKDOWN_CORNERS, not SS, FF or TT"
  }
}
set parasitics [expr {[info exists ::env(BREAKDOWN_PARASITICS)] ? $::env(BREAKDOWN_PARASITICS) : "placement"}]
if {$parasitics ni {placement global_routing}} {
  breakdown_fail "unknown BREAKDOWN_PARASITICS '$parasitics', not placement or global_routing"
}
set spef_dir [expr {[info exists ::env(BREAKDOWN_SPEF_DIR)] ? $::env(BREAKDOWN_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach corner $corners {
    if {![file readable [file join $spef_dir $corner.spef]]} {
      breakdown_fail "cannot read [file join $spef_dir $corner.spef]"
    }
  }
}

# instance power
# The file must end in a newline, since a cut in the last number can still leave a number.
set power [dict create]
set power_file [expr {[info exists ::env(BREAKDOWN_POWER)] ? $::env(BREAKDOWN_POWER) : ""}]
if {$power_file ne ""} {
  if {![file isfile $power_file] || [catch {open $power_file} stream]} {
    breakdown_fail "cannot read $power_file"
  }
  set text [read $stream]
  close $stream
  if {[string index $text end] ne "\n"} {
    breakdown_fail "$power_file: the last line is cut short"
  }
  set rows [split [string range $text 0 end-1] \n]
  set header [split [lindex $rows 0] \t]
  foreach column {instance total_w} {
    if {[llength [lsearch -all -exact $header $column]] != 1} {
      breakdown_fail "$power_file: the header has no single column $column"
    }
  }
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  set power_total 0.0
  set line_number 1
  foreach row [lrange $rows 1 end] {
    incr line_number
    set fields [split $row \t]
    set watts [lindex $fields $power_column]
    set name [plain [lindex $fields $name_column]]
    if {[llength $fields] != [llength $header] || $name eq "" || ![string is double -strict $watts]} {
      breakdown_fail "$power_file: unparsed line $line_number"
    }
    if {[dict exists $power $name]} {
      breakdown_fail "$power_file: instance $name twice, line $line_number"
    }
    dict set power $name $watts
    set power_total [expr {$power_total + $watts}]
  }
  if {![dict size $power]} {
    breakdown_fail "$power_file: no instance"
  }
}

# goals
set limits_file [expr {[info exists ::env(BREAKDOWN_LIMITS)] ? $::env(BREAKDOWN_LIMITS) : [file join $root signoff rgr.limits.toml]}]
if {[catch {open $limits_file} stream]} {
  breakdown_fail "cannot read $limits_file"
}
set goals [dict create]
set figure ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*\[} $line]} {
    set figure ""
  }
  if {[regexp {^\s*\[\[goal\]\]} $line]} {
    set figure "?"
  }
  if {$figure ne "" && [regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> name]} {
    set figure $name
  }
  if {$figure ni {"" "?"} && [regexp {^\s*max\s*=\s*([0-9.]+)\s*$} $line -> value]} {
    dict set goals $figure $value
  }
}
close $stream
foreach figure {placed_cells standard_cell_power_mw} {
  if {![dict exists $goals $figure]} {
    breakdown_fail "$limits_file has no goal with a max for $figure"
  }
}

# sign-off figures
set signoff_report [expr {[info exists ::env(BREAKDOWN_SIGNOFF_REPORT)] ? $::env(BREAKDOWN_SIGNOFF_REPORT) : ""}]
set signoff_figures [dict create]
if {$signoff_report ne ""} {
  if {[catch {open $signoff_report} stream]} {
    breakdown_fail "cannot read $signoff_report"
  }
  set text [read $stream]
  close $stream
  foreach figure {placed_cells power_mw macro_power_mw} {
    if {![regexp "\n  \"$figure\": (\[-+0-9.eE\]+)\[,\n\]" $text -> value] || ![string is double -strict $value]} {
      breakdown_fail "$signoff_report has no figure $figure"
    }
    dict set signoff_figures $figure $value
  }
}

# don't-use list of the flow
set stream [open [file join $root mk flow.mk]]
if {![regexp -line {^FLOW_DONT_USE\s*=\s*(.*)$} [read $stream] -> dont_use]} {
  breakdown_fail "no FLOW_DONT_USE in mk/flow.mk"
}
close $stream

set work [expr {[info exists ::env(BREAKDOWN_WORK)] ? $::env(BREAKDOWN_WORK) : "[file rootname $::env(BREAKDOWN_OUT)].work"}]
file delete -force $work
file mkdir $work

# Run one phase of this script in a fresh session, so that no two databases or corners share one.
proc run_phase {phase database output args} {
  set log [file rootname $output].log
  set ::env(BREAKDOWN_PHASE) $phase
  set ::env(BREAKDOWN_DB) $database
  set ::env(BREAKDOWN_PHASE_OUT) $output
  foreach {name value} $args {
    set ::env($name) $value
  }
  set failed [catch {exec openroad -no_init -no_splash -threads 2 -exit $::script < /dev/null >& $log}]
  foreach name [concat BREAKDOWN_PHASE BREAKDOWN_DB BREAKDOWN_PHASE_OUT [dict keys $args]] {
    unset ::env($name)
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  # A SPEF of another layout reads with warnings only.
  if {[regexp -line {\.spef line [0-9]+, .* not found} $text lost]} {
    breakdown_fail "$phase on $database: the parasitics do not fit the database ($lost, log $log)"
  }
  if {$failed || ![file readable $output]} {
    set reason [lindex [regexp -all -inline -line {^(?:cell_breakdown: FAIL |\[ERROR ).*$} $text] 0]
    if {$reason eq ""} {
      set reason [lindex [regexp -all -inline -line {^Error: .*$} $text] end]
    }
    breakdown_fail "$phase on $database: [expr {$reason eq "" ? "openroad stopped" : $reason}] (log $log)"
  }
  set stream [open $output]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {![string match "\tend*" [lindex $lines end]]} {
    breakdown_fail "$phase on $database: $output is cut short"
  }
  return [lrange $lines 0 end-1]
}

# names by stage
set synthesized [dict create]
set stream [open $::env(BREAKDOWN_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> name]} {
    dict set synthesized [plain $name] 1
  }
}
close $stream
if {![dict size $synthesized]} {
  breakdown_fail "no instance in $::env(BREAKDOWN_NETLIST)"
}
set present [list $synthesized]
foreach path [lrange $stages 0 end-1] label [lrange $labels 0 end-1] {
  set names [dict create]
  foreach name [run_phase names $path [file join $work [string map {/ _} $label].names]] {
    dict set names $name 1
  }
  lappend present $names
}
set design_lines [run_phase design $last [file join $work design.txt]]
set clock_lines {}
foreach corner $corners {
  set options [list BREAKDOWN_CORNER $corner BREAKDOWN_PARASITICS $parasitics]
  if {$spef_dir ne ""} {
    lappend options BREAKDOWN_SPEF [file join $spef_dir $corner.spef]
  }
  lappend clock_lines {*}[run_phase clock $last [file join $work clock_$corner.txt] {*}$options]
}

set instances [dict create]
set holds {}
set extent ""
set last_names [dict create]
foreach line $design_lines {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    i {
      lassign $fields - name master type signal clock
      dict set instances $name [list $master $type $signal $clock]
      dict set last_names $name 1
    }
    h {
      lappend holds [lrange $fields 1 end]
    }
    r {
      set extent [lindex $fields 1]
    }
    default {
      breakdown_fail "unparsed line in [file join $work design.txt]: $line"
    }
  }
}
lappend present $last_names

# inserting stage
# A name counts from the first stage of its last unbroken run up to the last database, so that a
# name that was removed and used again later counts from its second use. Stage 0 is synthesis.
set stage_names [concat synthesis $labels]
set origin [dict create]
set reused {}
dict for {name -} $instances {
  set stage [expr {[llength $present] - 1}]
  while {$stage > 0 && [dict exists [lindex $present [expr {$stage - 1}]] $name]} {
    incr stage -1
  }
  for {set earlier 0} {$earlier < $stage - 1} {incr earlier} {
    if {[dict exists [lindex $present $earlier] $name]} {
      lappend reused $name
      break
    }
  }
  dict set origin $name $stage
}

# causes
# The first rule that matches gives the cause. Taps, fill, decap and macros have no place in
# sign-off's placed_cells, which counts the instances of a CORE master with a signal pin.
set causes {
  "synthesized logic" "flops and latches" "clock gates" "tie cells" "scan-swap inverters"
  "port buffers" "scan port buffers" "placement buffers" "slew and wire repair" "setup repair"
  "hold buffers" "clock tree buffers" "clock tree dummy loads" "clock net wire repair"
  "clock balance buffers" "clock-pin slew buffers" "port-register clock buffers" "SRAM clock taps"
  "other inserted" taps "fill and decap" "SRAM macros" "other physical"
}
proc cause_of {name master type signal clock synthesized} {
  if {$type eq "BLOCK"} {
    return "SRAM macros"
  }
  if {![string match CORE* $type]} {
    return "other physical"
  }
  if {!$signal} {
    return [expr {$type eq "CORE_WELLTAP" ? "taps" : "fill and decap"}]
  }
  if {[string match CORE_TIE* $type]} {
    return "tie cells"
  }
  foreach {pattern cause} {
    {^hold[0-9]+$} "hold buffers"
    {^(clkbuf_|delaybuf_)} "clock tree buffers"
    {^clkload[0-9]+$} "clock tree dummy loads"
    {^clock_balance_[0-9]+$} "clock balance buffers"
    {_clock_buffer$} "SRAM clock taps"
    {^(clock_split_[0-9]+|late_clock_buffer_[0-9]+|late_.*)$} "clock-pin slew buffers"
    {^port_balance_[0-9]+$} "port-register clock buffers"
    {^(input|output)[0-9]+$} "port buffers"
    {^scan_(in|out)_buffer_[0-9]+$} "scan port buffers"
    {^place[0-9]+$} "placement buffers"
    {^(rebuffer|split|clone)[_0-9]} "setup repair"
  } {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  if {[regexp {^(wire|max_length|load_slew|fanout)[0-9]+$} $name] || [regexp {^slew_split_[0-9]+$} $name]} {
    return [expr {$clock ? "clock net wire repair" : "slew and wire repair"}]
  }
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {[is_flop $master]} {
    return "flops and latches"
  }
  if {$synthesized} {
    return "synthesized logic"
  }
  if {[regexp {_q$} $name] && [string match INV* $master]} {
    return "scan-swap inverters"
  }
  return "other inserted"
}

set cause [dict create]
set counts [dict create]
set masters [dict create]
set placed [dict create]
set placed_total 0
set other_names [dict create]
dict for {name entry} $instances {
  lassign $entry master type signal clock
  set stage [dict get $origin $name]
  set which [cause_of $name $master $type $signal $clock [expr {$stage == 0}]]
  dict set cause $name $which
  dict incr counts [list $which $stage]
  dict incr counts [list $which total]
  dict incr masters [list $which $stage $master]
  set is_placed [expr {[string match CORE* $type] && $signal}]
  dict incr placed [list $which $is_placed]
  if {$is_placed} {
    dict incr counts [list "placed cells" $stage]
    incr placed_total
  }
  dict incr counts [list "all instances" $stage]
  if {$which eq "other inserted"} {
    regsub -all {[0-9]+} $name N prefix
    dict incr other_names $prefix
  }
}
set class_total 0
foreach which $causes {
  if {[dict exists $counts [list $which total]]} {
    incr class_total [dict get $counts [list $which total]]
  }
}
if {$class_total != [dict size $instances]} {
  breakdown_fail "the causes hold $class_total instances, the database [dict size $instances]"
}

proc count {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

# stages that put at least one instance of the last database in
set columns {}
for {set stage 0} {$stage < [llength $stage_names]} {incr stage} {
  if {[count [list "all instances" $stage]]} {
    lappend columns $stage
  }
}
set idle {}
for {set stage 1} {$stage < [llength $stage_names]} {incr stage} {
  if {$stage ni $columns} {
    lappend idle [lindex $stage_names $stage]
  }
}

proc table_row {label values width} {
  set text [format "%-*s" $width $label]
  foreach value $values {
    append text [format " %11s" $value]
  }
  return [string trimright $text]
}

set lines {}
lappend lines "Cell breakdown of $last"
lappend lines ""
lappend lines "stages, in order:"
lappend lines "  synthesis: $::env(BREAKDOWN_NETLIST) ([dict size $synthesized] instances)"
foreach path $stages label $labels {
  lappend lines "  $label: $path"
}
lappend lines "regions: $extent"
lappend lines ""

# cells by cause and stage
set header [concat [lmap stage $columns {lindex $stage_names $stage}] total]
lappend lines "Instances of the last database by cause and inserting stage"
lappend lines [table_row cause $header 30]
foreach which $causes {
  if {![count [list $which total]]} continue
  set label $which
  if {![dict exists $placed [list $which 1]]} {
    append label " (n)"
  } elseif {[dict exists $placed [list $which 0]]} {
    append label " (p)"
  }
  lappend lines [table_row $label [concat [lmap stage $columns {count [list $which $stage]}] [count [list $which total]]] 30]
}
foreach row {"placed cells" "all instances"} {
  set values [lmap stage $columns {count [list $row $stage]}]
  lappend lines [table_row $row [concat $values [tcl::mathop::+ {*}$values]] 30]
}
lappend lines "(n) left out of sign-off's placed cells, which are the instances of a CORE master with a signal pin. (p) partly left out."
if {[llength $idle]} {
  lappend lines "stages with no instance of their own left: [join $idle {, }]"
}
set text "names removed at one stage and used again later, counted from their second use: [llength $reused]"
if {[llength $reused]} {
  append text " ([join [lrange [lsort $reused] 0 4] {, }][expr {[llength $reused] > 5 ? ", ..." : ""}])"
}
lappend lines $text
if {[dict size $other_names]} {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $other_names]]
  lappend lines "other inserted, by name: [join [lmap {prefix number} [lrange $ranked 0 19] {format {%s %d} $prefix $number}] {, }]"
}
lappend lines ""

# masters by cause and stage
# The synthesized netlist is listed by its six most common masters only.
lappend lines "Masters by cause and inserting stage (* on the flow's don't-use list)"
foreach which $causes {
  foreach stage [lsort -integer [lsort -unique [lmap key [dict keys $masters] {
    if {[lindex $key 0] ne $which} continue
    lindex $key 1
  }]]] {
    set list {}
    dict for {key number} $masters {
      lassign $key key_cause key_stage master
      if {$key_cause eq $which && $key_stage == $stage} {
        set mark ""
        foreach pattern $dont_use {
          if {[string match $pattern $master]} {
            set mark "*"
          }
        }
        lappend list [list $master$mark $number]
      }
    }
    set list [lsort -integer -decreasing -index 1 [lsort -index 0 $list]]
    set shown [expr {$stage == 0 ? [lrange $list 0 5] : $list}]
    set text "  $which, [lindex $stage_names $stage]: [join [lmap entry $shown {join $entry { }}] {, }]"
    if {[llength $shown] < [llength $list]} {
      set rest [lrange $list [llength $shown] end]
      append text ", and [llength $rest] more masters with [tcl::mathop::+ {*}[lmap entry $rest {lindex $entry 1}]] cells"
    }
    lappend lines $text
  }
}
lappend lines ""

# hold buffers by end, region and chain
set hold_columns [lsort -integer -unique [lmap entry $holds {dict get $origin [lindex $entry 0]}]]
set hold_header [concat [lmap stage $hold_columns {lindex $stage_names $stage}] total]
set hold_counts [dict create]
set other_ends [dict create]
set mixed_ends [dict create]
foreach entry $holds {
  lassign $entry name class region chain details
  set stage [dict get $origin $name]
  if {[string match *+* $class]} {
    dict incr mixed_ends $class
    set class several
  }
  set length [expr {$chain >= 4 ? "4+" : $chain}]
  foreach key [list [list end $class] [list region $region] [list chain $length]] {
    dict incr hold_counts [list {*}$key $stage]
    dict incr hold_counts [list {*}$key total]
  }
  foreach detail [split $details ,] {
    dict incr other_ends $detail
  }
}
proc hold_row {group value label} {
  set values [lmap stage [concat $::hold_columns total] {
    expr {[dict exists $::hold_counts [list $group $value $stage]] ? [dict get $::hold_counts [list $group $value $stage]] : 0}
  }]
  return [table_row $label $values 30]
}
lappend lines "Hold buffers (hold*) by the first pin past hold and plain buffers, and inserting stage"
lappend lines [table_row "end of the chain" $hold_header 30]
foreach class {"scan input" "functional D" "SRAM input" "output port" other several none} {
  if {[dict exists $hold_counts [list end $class total]]} {
    lappend lines [hold_row end $class $class]
  }
}
lappend lines [table_row total [concat [lmap stage $hold_columns {count [list "hold buffers" $stage]}] [llength $holds]] 30]
if {[dict size $other_ends]} {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $other_ends]]
  lappend lines "other ends, by cell and pin: [join [lmap {pin number} [lrange $ranked 0 9] {format {%s %d} $pin $number}] {, }]"
}
if {[dict size $mixed_ends]} {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $mixed_ends]]
  lappend lines "several kinds of end: [join [lmap {kinds number} [lrange $ranked 0 9] {format {%s %d} $kinds $number}] {, }]"
}
lappend lines ""
lappend lines [table_row "region of the end" $hold_header 30]
foreach region {front channel0 channel1 channel2 channel3 trunk array back several none} {
  if {[dict exists $hold_counts [list region $region total]]} {
    lappend lines [hold_row region $region $region]
  }
}
lappend lines ""
lappend lines [table_row "hold buffers in series" $hold_header 30]
foreach length {0 1 2 3 4+} {
  if {[dict exists $hold_counts [list chain $length total]]} {
    lappend lines [hold_row chain $length $length]
  }
}
lappend lines "In series counts the hold buffers in front of the farthest end, the buffer itself included. Plain buffers between them are passed over."
lappend lines ""

# clock arrival
lappend lines "Arrival of clk at the flop clock pins (ps, rising, flow constraints)"
lappend lines [format "%-8s %7s %9s %9s %9s %9s  %s" corner flops min max mean skew parasitics]
foreach line $clock_lines {
  lassign [split $line \t] - corner flops low high mean source
  lappend lines [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f  %s" $corner $flops $low $high $mean [expr {$high - $low}] $source]
}
lappend lines ""

# power by cause
set standard_mw ""
if {$power_file eq ""} {
  lappend lines "Power by cause: not measured, BREAKDOWN_POWER is not set"
} else {
  set missing [lmap name [dict keys $instances] {
    if {[dict exists $power $name]} continue
    set name
  }]
  if {[llength $missing]} {
    breakdown_fail "$power_file has no power for [llength $missing] instances of $last, such as [lindex [lsort $missing] 0]"
  }
  set extra [lmap name [dict keys $power] {
    if {[dict exists $instances $name]} continue
    set name
  }]
  if {[llength $extra]} {
    breakdown_fail "$power_file has [llength $extra] instances that $last does not hold, such as [lindex [lsort $extra] 0]"
  }
  set watts [dict create]
  dict for {name value} $power {
    dict set watts [dict get $cause $name] [expr {([dict exists $watts [dict get $cause $name]] ? [dict get $watts [dict get $cause $name]] : 0.0) + $value}]
  }
  set sum 0.0
  set standard 0.0
  foreach which $causes {
    if {![dict exists $watts $which]} continue
    set sum [expr {$sum + [dict get $watts $which]}]
    if {$which ne "SRAM macros"} {
      set standard [expr {$standard + [dict get $watts $which]}]
    }
  }
  if {abs($sum - $power_total) > 1e-3 * abs($power_total)} {
    breakdown_fail [format "power by cause adds up to %.6f mW, the file to %.6f mW" [expr {$sum * 1e3}] [expr {$power_total * 1e3}]]
  }
  set standard_mw [expr {$standard * 1e3}]
  lappend lines "Power by cause (mW) from $power_file"
  lappend lines [format "%-30s %9s %10s %8s" cause instances power "share"]
  foreach which $causes {
    if {![dict exists $watts $which]} continue
    set value [expr {[dict get $watts $which] * 1e3}]
    set share [expr {$which eq "SRAM macros" ? "" : [format "%.1f%%" [expr {100.0 * $value / $standard_mw}]]}]
    lappend lines [string trimright [format "%-30s %9d %10.3f %8s" $which [count [list $which total]] $value $share]]
  }
  lappend lines [format "%-30s %9d %10.3f" "standard cells" [expr {[dict size $instances] - [count [list "SRAM macros" total]]}] $standard_mw]
  lappend lines [format "%-30s %9s %10.3f" "file total" [dict size $power] [expr {$power_total * 1e3}]]
  lappend lines "The share is of the standard cells. The macros' power is the file's own, without sign-off's macro_mw."
}
lappend lines ""

# goals
lappend lines "Goals ($limits_file)"
set cell_goal [dict get $goals placed_cells]
lappend lines [format "placed cells %d, at most %s: %s" $placed_total $cell_goal \
  [expr {$placed_total <= $cell_goal ? "met" : "missed by [expr {$placed_total - int($cell_goal)}]"}]]
set power_goal [dict get $goals standard_cell_power_mw]
if {$standard_mw eq ""} {
  lappend lines "standard-cell power: not measured, at most $power_goal mW"
} else {
  lappend lines [format "standard-cell power %.3f mW, at most %s mW: %s" $standard_mw $power_goal \
    [expr {$standard_mw <= $power_goal ? "met" : [format "missed by %.3f mW" [expr {$standard_mw - $power_goal}]]}]]
}
if {[dict size $signoff_figures]} {
  set figure [dict get $signoff_figures placed_cells]
  if {$figure != $placed_total} {
    breakdown_fail "placed cells: $placed_total here, $figure in $signoff_report"
  }
  lappend lines "sign-off's placed_cells in $signoff_report: $figure, the same"
  if {$standard_mw ne ""} {
    set figure [expr {[dict get $signoff_figures power_mw] - [dict get $signoff_figures macro_power_mw]}]
    if {abs($figure - $standard_mw) > 1e-3 * abs($figure)} {
      breakdown_fail [format "standard-cell power: %.3f mW here, %.3f mW in %s" $standard_mw $figure $signoff_report]
    }
    lappend lines [format "sign-off's power_mw - macro_power_mw: %.3f mW, within 0.1%%" $figure]
  }
}

set stream [open $::env(BREAKDOWN_OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
file delete -force $work
