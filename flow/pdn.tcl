# Power grid: rails, core straps, block pins on M7 and a grid over each macro

source [file join [file dirname [info script]] open.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the block's supply pins. V6 cuts need 45 nm of spacing,
# which pdngen's default arrays break, so the M6 to M7 vias get a cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids
# The macros' supply pins are M4 bars across the whole macro. M5 straps over
# each macro join them to the core's M6 straps.
define_pdn_grid -name macros -macro -cells [list $table_macro $counts_macro] \
  -orient {R0 MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Report
set report [open [file rootname $::env(OUT)].rpt w]
foreach net {VDD VSS} {
  puts $report "$net wires [llength [[$block findNet $net] getSWires]]"
}
close $report

save
