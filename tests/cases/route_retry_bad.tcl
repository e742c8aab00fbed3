# A route that leaves markers fails its stage, and a DRT-1231 line names its pin
# (make route_retry_bad; written for the project)
source [file join [file dirname [info script]] .. .. flow route_retry.tcl]
set pins [route_retry::blocked_pins {[ERROR DRT-1231] Pin u_a.b\[4\]$_DFF_P_/SE does not have access point}]
if {[llength $pins] != 1 || [lindex $pins 0] ne {u_a.b\[4\]$_DFF_P_/SE}} {
  puts "route_retry_bad: DRT-1231 pin not parsed: $pins"
  exit 1
}
if {![catch {route_retry::markers [file join [file dirname [info script]] router_markers.rpt] TEST} message]} {
  puts "route_retry_bad: a report with one marker passed"
  exit 1
}
puts "route_retry_bad: FAIL as expected: $message"
