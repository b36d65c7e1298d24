# Block pins by edge, each edge in a fixed order

source [file join [file dirname [info script]] open.tcl]

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Pins sit on the routing tracks of their layer, spread evenly over a span.
proc track {layer direction value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "x"} {
    set origin [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  } else {
    set origin [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  }
  set position [expr {$origin + round(($value * $::dbu - $origin) / double($pitch)) * $pitch}]
  return [expr {double($position) / $::dbu}]
}

proc spread {names side low high} {
  global side_layers width height block
  set layer [dict get $side_layers $side]
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    switch $side {
      west  { set location [list 0 [track $layer y $position]] ; set size {0.4 0.024} }
      east  { set location [list $width [track $layer y $position]] ; set size {0.4 0.024} }
      south { set location [list [track $layer x $position] 0] ; set size {0.024 0.4} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Macro rows
set macro_low $height
set macro_high 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [um [expr {$height / 2}]]} {
    set macro_high [expr {max($macro_high, double([$box yMax]) / $dbu)}]
  } else {
    set macro_low [expr {min($macro_low, double([$box yMin]) / $dbu)}]
  }
}

# Input stream between the rows, output stream on the upper half of the east
# edge, everything else in the south-west corner
spread $west_pins west [expr {$macro_high + $macro_halo}] [expr {$macro_low - $macro_halo}]
spread $east_pins east [expr {$height / 2}] [expr {$height - 1.0}]
spread $south_pins south $south_pins_start $south_pins_end

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Report
set report [open [file rootname $::env(OUT)].rpt w]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $report [format "%-24s %9.3f %9.3f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report

save
