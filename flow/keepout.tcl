# Keep-out for the process and thermal monitor

source [file join [file dirname [info script]] open.tcl]

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Centred on the horizontal centre line, a third of the width in from the east edge
set x_centre [expr {$width * 2.0 / 3.0}]
set y_centre [expr {$height / 2.0}]
set half [expr {$keepout_size / 2.0}]
set x1 [um [expr {$x_centre - $half}]]
set y1 [um [expr {$y_centre - $half}]]
set x2 [expr {$x1 + [um $keepout_size]}]
set y2 [expr {$y1 + [um $keepout_size]}]

# No cells
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# No rows, so neither cells nor followpin rails
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set west_sites [expr {($x1 - [$box xMin]) / $site_width}]
  set east_start [expr {[$box xMin] + (($x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

# No wires on the lower layers
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $name] $x1 $y1 $x2 $y2
}

set report [open [file rootname $::env(OUT)].rpt w]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
puts $report "layers $keepout_layers"
close $report

save
