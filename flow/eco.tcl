# Routed-database repair of the misses that extraction shows: clock pin
# slew, and hold at FF in both modes

set corners {FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Parasitics from the routed wires
set base [file rootname $::env(OUT)]
define_process_corner -ext_model_index 0 FF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef

# Placement before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers

# Clock pins with a slow edge
# Some flops sit far from their leaf buffer, or straight on a trunk net, and
# the long wire gives their clock pin a slew of up to 77 ps at TT against a
# limit of 60. The wire sets that slew, so it is nearly the same at FF. The
# flops of each net above 50 ps get a buffer of their own at their centre.
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] > 50.0} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}

set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {name flops} $slow_pins {
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set buffer [odb::dbInst_create $block $clock_buffer slew_clock_buffer_$index]
  set leaf [odb::dbNet_create $block slew_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  puts "$name: [llength $flops] flops behind slew_clock_buffer_$index"
  incr index
}
global_connect

# AXI4-Lite inputs in shift mode
# In shift mode the AXI4-Lite ports are timed against the mean arrival of
# clk, which comes about 75 ps ahead of the AXI4-Lite registers. This session
# reads the function mode only, so the hold requirement on those inputs is
# raised by that difference here, in the flow alone.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set lag [expr {[mean_arrival axil_clk] - [mean_arrival clk]}]
puts [format "AXI4-Lite registers lag the main registers by %.1f ps" $lag]
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
  s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}[at_mean_arrival axil_clk] -min [expr {-$lag}] $axil_inputs

# Hold
repair_timing -hold -hold_margin 12

# Legal placement of the new cells only
set moved {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

# The routed database keeps no global routes, so every net gets its guides
# again. Untouched nets keep their wires.
global_route -congestion_report_file $base.congestion
detailed_route -output_drc $base.drc -droute_end_iter 64 -verbose 1

# Fill and views
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_def $base.def
write_verilog $base.v

save
