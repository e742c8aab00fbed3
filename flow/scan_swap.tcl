# Scan flop swap

# ASAP7's scan_replace fails, so every flop is replaced here by its scan twin with the same clock
# edge, drive and Vt. The scan flops have only QN: a flop with Q gets an inverter behind QN to keep
# the function. SE goes to scan_en now; SI stays open until the chains are stitched after the clock tree.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFF([HL])Q(N?)x(\d+)_(\w+)$} [[$flop getMaster] getName] -> edge has_qn drive vt
  set twin [$db findMaster SDF${edge}x${drive}_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$flop getMaster] getName] ($name)"
  }
  set scan [odb::dbInst_create $block $twin ${name}_scan]

  foreach pin {CLK D} {
    [$scan findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_en

  if {$has_qn eq "N"} {
    [$scan findITerm QN] connect [[$flop findITerm QN] getNet]
  } else {
    set qn [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $qn
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect [[$flop findITerm Q] getNet]
    incr inverted
  }

  odb::dbInst_destroy $flop
  $scan rename $name
  incr swapped
}
utl::report "Scan swap: $swapped flops, $inverted with an output inverter"
