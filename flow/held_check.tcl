# The router's checker over a box of a database, in a session of its own
# Usage: IN=<odb> BOX="x1 y1 x2 y2" (database units) OUT=<report> \
#          openroad -no_init -threads N -exit flow/held_check.tcl
# The held routing round (flow/reroute_held.tcl) checks its new wires with
# it. A checker that has already read the design keeps its view of it, so
# a session that had routed or checked before would miss what changed
# since (run eco-held-1); this session reads the database afresh.

foreach name {IN BOX OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(BOX)] != 4 || ![string is list $::env(BOX)]} {
  error "BOX must hold four coordinates, not '$::env(BOX)'"
}
read_db $::env(IN)
set block [ord::get_db_block]
file delete $::env(OUT)
drt::check_drc -box $::env(BOX) -output_file $::env(OUT) -marker_name held_check
if {![file exists $::env(OUT)]} {
  error "the checker wrote no $::env(OUT)"
}
puts "held check: [[$block findMarkerCategory held_check] getMarkerCount] markers in the box"
