# Detailed route of a routed database after an edit, with the nets of pins that stopped an
# earlier attempt ripped up first
#
# The router can stop on a pin without access point (DRT-1231) on a net that the edit did not
# touch, as on r12's repair. The router names the pin only in its log. Those nets' wires have
# to go, and the route has to start again in a new session: r23's repair stage, which started
# it again twice in the same session, ended its third attempt with 1,449 markers that 25 more
# passes of the router did not change. So on DRT-1231 the pins go into the file RGR_RIP_PINS
# and the route stops with an error, and the stage's recipe runs the stage again
# (route_attempts in mk/flow.mk). A new attempt rips up the nets of every pin in that file
# before it routes.

namespace eval route_retry {}

proc route_retry::blocked_pins {log} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return $pins
}

proc route_retry::find_iterm {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  return $iterm
}

# The pins of earlier attempts, one a line; none when RGR_RIP_PINS is unset or the file absent.
proc route_retry::earlier_pins {} {
  if {![info exists ::env(RGR_RIP_PINS)] || $::env(RGR_RIP_PINS) eq "" || ![file exists $::env(RGR_RIP_PINS)]} {
    return {}
  }
  set stream [open $::env(RGR_RIP_PINS)]
  set pins [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
  close $stream
  return $pins
}

# RGR_ROUTE_THREADS, when set, is the router's thread count, which may exceed the session's: the
# stages around the router keep the flow's pinned count, and the router's result does not depend
# on its own (the flow's detailed-route stage gave the same DEF at 1 and 6 threads on the
# platform's small example design).
proc route_retry::run {args} {
  set block [ord::get_db_block]
  foreach pin [earlier_pins] {
    set iterm [find_iterm $block $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_retry: pin $pin of an earlier attempt not found"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::report "Route: net [[$iterm getNet] getName] of $pin ripped up first (DRT-1231 in an earlier attempt)"
  }
  set session_threads [thread_count]
  if {[info exists ::env(RGR_ROUTE_THREADS)] && $::env(RGR_ROUTE_THREADS) ne ""} {
    set_thread_count $::env(RGR_ROUTE_THREADS)
  }
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message options]
  set log [utl::teeStringEnd]
  set_thread_count $session_threads
  if {!$failed} {
    return
  }
  set pins [blocked_pins $log]
  if {[llength $pins] && [info exists ::env(RGR_RIP_PINS)] && $::env(RGR_RIP_PINS) ne ""} {
    set stream [open $::env(RGR_RIP_PINS) a]
    foreach pin $pins {
      puts $stream $pin
    }
    close $stream
    utl::report "route_retry: DRT-1231 on [join $pins { }], written to $::env(RGR_RIP_PINS) for a new attempt"
  }
  return -options $options $message
}

# The count of markers in the router's report; a route that leaves any fails its stage.
proc route_retry::markers {report label} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  utl::report "$label $count router markers left"
  if {$count} {
    error "$label the route left $count markers ($report)"
  }
}
