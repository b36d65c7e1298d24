# Hold repair on placement parasitics, one corner and mode a session
# With two corners loaded, the timer gives the generated axil_clk its
# slow-corner latency at the fast corner too, which shows hold misses of
# some 250 ps that do not exist.

# Session (flow/timing_session.tcl): the clock gates' run-time libraries,
# and the SDC read once the parasitics are estimated, then estimated again
# for the loads that it sets.
source [file join [file dirname [info script]] timing_session.tcl]
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement

set base [file rootname $::env(OUT)]
set report [open $base.rpt w]
puts $report "before: hold worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [sta::endpoint_violation_count min] endpoints"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
puts $report "after: hold worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [sta::endpoint_violation_count min] endpoints"
puts $report "setup worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, [sta::endpoint_violation_count max] endpoints"
close $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths

save
