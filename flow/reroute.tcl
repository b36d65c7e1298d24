# Routing round for the nets in touched, on a routed database
# The caller has removed the fillers, made its changes, legalized the new
# cells and collected the nets to route again in touched (name to dbNet).

set reroute_report [file rootname $::env(OUT)]

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nothing changed, so the routed wires stand as they are.
set attempts 0
set violations 0
if {[dict size $touched] == 0} {
  puts "nets routed again: 0"
  return
}

# Global route
# The global router leaves every net that still has its wires as it is,
# guides included, and routes only the nets without wires. So this full
# run does the same work as an incremental one, and it needs no bracket
# opened before the caller's changes.
destroy_wires [dict values $touched]
global_route -congestion_report_file $reroute_report.congestion
puts "nets routed again: [dict size $touched]"

# Detailed route
# The router keeps the wires of every other net through its first three
# passes, but it still visits the whole die, so a round costs about one
# first pass of a full route however small the change. A pin whose
# neighbour is new can lose its access points, and the router then stops
# with DRT-1231 on a net that was not touched. Those nets lose their wires
# too and the round starts again.
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reroute_report.drc -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break

  set stranded {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: no net found for pin $pin of DRT-1231"
    }
    dict set stranded [[$iterm getNet] getName] [$iterm getNet]
  }
  if {[dict size $stranded] == 0 || $attempts == 3} {
    error "detailed route failed on attempt $attempts: $message"
  }
  puts "DRT-1231 on [dict size $stranded] nets, routing them again: [dict keys $stranded]"
  set touched [dict merge $touched $stranded]
  destroy_wires [dict values $stranded]
  global_route -congestion_report_file $reroute_report.congestion
}

set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations after $attempts attempts"
if {$violations != 0} {
  error "detailed route left $violations violations, see $reroute_report.drc"
}
