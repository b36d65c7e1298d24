# The corner session with the sign-off load of 10 fF and output budgets on
# a reference pin, timed just before the model is written, as reading the
# sign-off SDC leaves it. The clock-to-output arcs then count the load
# twice, and the session's model check must reject the model.
# Usage: CORNER=TT DB=<routed odb> OUT=<folder> openroad -no_init -threads 1 -exit tests/views/model_load.tcl

rename write_timing_model views_write_timing_model
proc write_timing_model {args} {
  set reference [lindex [all_registers -clock_pins] 0]
  set_load 10 [all_outputs]
  set_output_delay 0 -clock clk -reference_pin $reference [all_outputs]
  sta::worst_slack_cmd max
  views_write_timing_model {*}$args
}

source [file join [file dirname [info script]] .. .. scripts views_corner.tcl]
