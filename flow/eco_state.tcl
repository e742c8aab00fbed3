# Placement and pins of a database before an edit, to find what the edit changed
#
# instance_state: instance name -> master, location, orientation.
# net_pins: net name -> its instance pins, each with its instance's master and place; a net
# whose entry differs after the edit lost its wires' fit and is routed again.

proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Instances that are new or have another master than before, and the nets whose pins changed.
proc state_changes {instances_before pins_before} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
        && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} continue
    lappend insts $inst
  }
  set nets {}
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    lappend nets [$block findNet $name]
  }
  return [list $insts $nets]
}
