# Fill, supplies and the final views

source [file join [file dirname [info script]] open.tcl]

# Fill
# Plain filler cells only, since decap cells carry M1 that can break spacing
# to wires routed before them. Each threshold voltage's implant needs its
# own filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Views
set base [file rootname $::env(OUT)]
write_def $base.def
write_verilog $base.v
report_design_area > $base.rpt

save
