# The router's checker over boxes of a database, in a session of its own
# Usage: IN=<odb> BOXES="{x1 y1 x2 y2} ..." (database units) OUT=<report> \
#          openroad -no_init -threads N -exit flow/held_check.tcl
# The held routing round (flow/reroute_held.tcl) checks its new wires with
# it. A checker that has already read the design keeps its view of it, so
# a session that had routed or checked before would miss what changed
# since (run eco-held-1); this session reads the database afresh. OUT gets
# the markers of every box, one box after the other.

foreach name {IN BOXES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![string is list $::env(BOXES)]} {
  error "BOXES is not a list of boxes: '$::env(BOXES)'"
}
foreach box $::env(BOXES) {
  if {[llength $box] != 4 || [llength [lmap v $box {expr {[string is integer -strict $v] ? $v : [continue]}}]] != 4} {
    error "a box must hold four integer coordinates, not '$box'"
  }
}
read_db $::env(IN)
set block [ord::get_db_block]
set report [open $::env(OUT) w]
set total 0
set index 0
foreach box $::env(BOXES) {
  incr index
  set part $::env(OUT).$index
  file delete $part
  drt::check_drc -box $box -output_file $part -marker_name held_check_$index
  if {![file exists $part]} {
    error "the checker wrote no $part"
  }
  set channel [open $part]
  puts -nonewline $report [read $channel]
  close $channel
  file delete $part
  incr total [[$block findMarkerCategory held_check_$index] getMarkerCount]
}
close $report
puts "held check: $total markers in [llength $::env(BOXES)] boxes"
