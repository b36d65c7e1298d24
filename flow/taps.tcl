# Rows cut around the macros, then taps and end caps

source [file join [file dirname [info script]] open.tcl]

set tap_master TAPCELL_ASAP7_75t_L

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open [file rootname $::env(OUT)].rpt w]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts $report "rows [llength [$block getRows]]"
puts $report "taps $taps"
close $report

save
