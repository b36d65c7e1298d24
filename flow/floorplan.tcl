# Outline and rows

source [file join [file dirname [info script]] open.tcl]

# SLVT masters for timing repair
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set site [$master getSite]
  }
}

# Outline
# The outline was fixed at RTL freeze. It came from the synthesized area at
# 53% utilization over the core and a 1.5:1 die, with a margin of four rows
# around the core so that the outer rails stay inside the die.
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {4 * $row_height}]
set width $die_width
set height $die_height
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Report
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open [file rootname $::env(OUT)].rpt w]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "aspect_ratio %.4f" [expr {$width / $height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization_pct]
puts $report "cells [llength [$block getInsts]]"
close $report

save
