# Detailed route of a routed database after an edit, again after DRT-1231
#
# The router can stop on a pin without access point (DRT-1231) on a net that the edit did not
# touch, as on r12's repair. The router names the pin only in its log, so the log is kept; that
# net's wires go too, and the router starts again, at most twice.

namespace eval route_retry {}

proc route_retry::blocked_pins {log} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return $pins
}

# RGR_ROUTE_THREADS, when set, is the router's thread count, which may exceed the session's: the
# stages around the router keep the flow's pinned count, and the router's result does not depend
# on its own (the flow's detailed-route stage gave the same DEF at 1 and 6 threads on the
# platform's small example design).
proc route_retry::run {args} {
  set session_threads [thread_count]
  if {[info exists ::env(RGR_ROUTE_THREADS)] && $::env(RGR_ROUTE_THREADS) ne ""} {
    set_thread_count $::env(RGR_ROUTE_THREADS)
  }
  catch {route_retry::attempts {*}$args} message options
  set_thread_count $session_threads
  return -options $options $message
}

proc route_retry::attempts {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [blocked_pins $log]
    if {$attempt > 2 || ![llength $pins]} {
      error $message
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_retry: pin $pin of DRT-1231 not found"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::report "Route: [llength $pins] nets without pin access ripped up, routing again"
  }
}
