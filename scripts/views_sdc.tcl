# Sign-off constraints of one mode, resolved against the routed layout
# Usage: MODE=<name> SDC=<sdc> SPEF=<TT spef> DB=<odb> OUT=<folder> CORNER=TT openroad -no_init -threads 1 -exit scripts/views_sdc.tcl

source [file join [file dirname [info script]] views_open.tcl]

foreach name {MODE SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {SDC SPEF} {
  if {![file readable $::env($name)]} {
    stop "$::env($name) is missing"
  }
}

# The budgets refer to the register nearest the mean clock arrival, which
# the SDC picks from the extracted wires, so the SPEF comes first.
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# The written file names ports and leaf pins only, so the SoC team can read
# it without the project's helper procedures.
set sdc $out/ansd_top.$::env(MODE).sdc
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set text [read $channel]
close $channel

# The timer writes ps and fF without saying so.
set text [string map {"current_design ansd_top\n" "current_design ansd_top\nset_units -time ps -capacitance fF\n"} $text]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

foreach command {set_units create_clock set_input_delay set_output_delay set_driving_cell set_load} {
  if {![regexp "(^|\n)$command " $text]} {
    stop "$sdc has no $command"
  }
}
puts "views: constraints of mode $::env(MODE) written"
