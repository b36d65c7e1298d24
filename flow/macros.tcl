# Table and counts macros in the north and south rows

source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Table macros by lane and half
# A table macro's lane is the number after "lane" in its name, and its half
# is the last number before the macro's own name.
set tables {}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $table_macro} {
    if {![regexp {lane\D*(\d+)} $name -> lane] || ![regexp {(\d+)\D*\.[^.]*$} $name -> half]} {
      error "cannot tell the lane and half of $name"
    }
    dict set tables $lane $half $inst
  } elseif {$master eq $counts_macro} {
    lappend counts $inst
  }
}
if {[dict size $tables] != 6 || [llength $counts] != 1} {
  error "expected 6 lanes of table macros and one counts macro"
}

set master [[dict get $tables 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set lane_width [expr {2 * $macro_width + $lane_channel}]

# Macros go on the site grid in x, and in y on the M4 track pitch, which puts
# their M4 pins on tracks. Positions round inwards to stay in the core.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set pin_pitch 0.048

proc place_at {inst x y orientation} {
  global site_width pin_pitch core_south
  set y [snap $y $pin_pitch]
  if {$y < $core_south} {
    set y [expr {$y + $pin_pitch}]
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap $x $site_width] $y]
}

# Both pin edges of a lane face its channel, so the west macro is mirrored.
proc place_lane {lane x y} {
  global tables macro_width lane_channel
  set halves [lsort -integer [dict keys [dict get $tables $lane]]]
  place_at [dict get $tables $lane [lindex $halves 0]] $x $y MY
  place_at [dict get $tables $lane [lindex $halves 1]] [expr {$x + $macro_width + $lane_channel}] $y R0
}

# North row, from the west edge
set y [expr {$core_north - $macro_height}]
set x $north_row_start
foreach lane $north_lanes {
  place_lane $lane $x $y
  set x [expr {$x + $lane_width + $lane_gap}]
}
if {$x - $lane_gap > $die_east - $north_corner_free} {
  error "the north row reaches into the north-east corner"
}

# South row, ending at the east edge
set x [expr {$core_east - [llength $south_lanes] * $lane_width - ([llength $south_lanes] - 1) * $lane_gap}]
set south_lanes_start $x
foreach lane $south_lanes {
  place_lane $lane $x $core_south
  set x [expr {$x + $lane_width + $lane_gap}]
}

# Counts macro at the west end of the south row
set counts_width [expr {double([[[lindex $counts 0] getMaster] getWidth]) / $dbu}]
if {$south_row_start + $counts_width + 2 * $macro_halo > $south_lanes_start} {
  error "the counts macro does not fit west of lane [lindex $south_lanes 0]"
}
place_at [lindex $counts 0] $south_row_start $core_south R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Report
set report [open [file rootname $::env(OUT)].rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

save
