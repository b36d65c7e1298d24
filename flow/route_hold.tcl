# Hold repair on global-route parasitics, one corner and mode a session
# The stage before this one leaves its global routes in the database, so
# the wires that detailed routing will follow are timed here. Placement
# parasitics underrated them by up to 30 ps of hold at FF in run route-1.

# Session (flow/timing_session.tcl): the clock gates' run-time libraries,
# and the SDC read once the parasitics are estimated, then estimated again
# for the loads that it sets.
source [file join [file dirname [info script]] timing_session.tcl]

if {![grt::have_routes]} {
  error "$::env(IN) holds no global routes"
}
estimate_parasitics -global_routing
read_sdc $::env(SDC)
estimate_parasitics -global_routing
set base [file rootname $::env(OUT)]
set report [open $base.rpt w]
puts $report "before: hold worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [sta::endpoint_violation_count min] endpoints"

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $base.congestion
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
puts $report "after: hold worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [sta::endpoint_violation_count min] endpoints"
puts $report "setup worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, [sta::endpoint_violation_count max] endpoints"
close $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths

save
