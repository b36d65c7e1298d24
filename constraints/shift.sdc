# Scan shift mode of ansd_top, in ps and fF

# Shift clock
# Every clock gate is open while scan_en is 1, so all flops shift on clk.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
# The macros have a typical view only, so their delays get 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Every chain shifts while scan_en is held high
set_case_analysis 1 [get_ports scan_en]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# Scan ports
# The SoC's test controller drives and samples the chains on the shift clock
# next to the block, so each side gets 30% of the shift period.
set_input_delay {*}$shift -max 3000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 3000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
# Their registers shift with the chains, so they get the same 30% of the
# shift period as the scan ports. The neighbours that drive them, the
# AXI4-Lite fabric included, shift on the same clock, so an input can
# change right after the clock edge and holds for no time (minimum delay 0
# from the mean register arrival). Flops behind a clock gate arrive later
# than that mean, and the flow repairs their input paths in a shift-mode
# hold session.
set inputs [get_ports -filter "direction == input" {aresetn s_axis_* m_axis_tready s_axil_* scan_en}]
set outputs [get_ports -filter "direction == output" {s_axis_tready m_axis_* s_axil_* irq}]
set_input_delay {*}$shift -max 3000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 3000 $outputs
set_output_delay {*}$shift -min 0 $outputs
