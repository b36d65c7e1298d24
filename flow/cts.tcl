# Clock tree, with the macros' clock pins on branches above the leaf level

set corners {SS}
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform estimates clock wires at the M2 value. Trunks run on M5, so
# the tree is sized for that layer's resistance.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would put the 13 macros on the tree of the clock gates
# and clock them well before the registers. We take their clock pins off
# clk here and hang them on the finished tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# Tree
# LVT buffers, like the flops. Buffers every 60 um keep the slew of the long
# H-tree branches of the ungated registers in check.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 -repair_clock_nets

# Delay chain ahead of the AXI4-Lite gate
# The tree builder's latency balancer puts a chain of about 17 delay buffers
# in front of the AXI4-Lite clock gate, which clocks that domain some 500 ps
# after the rest. We take the chain out, which leaves the branch as deep as
# the other gated ones.
set axil_gate {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^[^./]*axil[^./]*[./]gate$} [$inst getName]]} {
    lappend axil_gate $inst
  }
}
if {[llength $axil_gate] != 1} {
  error "expected one AXI4-Lite clock gate, found [llength $axil_gate]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set delay_chain {}
set net [[$axil_gate findITerm CLK] getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq {} || ![string match delaybuf_* [$driver getName]]} break
  lappend delay_chain [$driver getName]
  set net [[$driver findITerm A] getNet]
}
puts "delay buffers ahead of the AXI4-Lite gate: [llength $delay_chain]"
if {[llength $delay_chain] > 0} {
  remove_buffers {*}$delay_chain
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register arrivals
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Macro clock pins on the tree
# Each macro gets a buffer of its own beside its clock pin. The buffer's
# input goes onto a tree net that only buffers separate from the clk port,
# so that no macro sits behind a clock gate or shares a flop's leaf. Of the
# nets whose driver arrives 70 to 170 ps ahead of the mean register arrival,
# the four nearest are tried in turn and the one that gives the macro a lead
# closest to 60 ps is kept. That lead is the hold budget at the macro inputs.
set macro_clock_lead 60.0

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && ![drives_flops $net] && [ungated $net]} {
    lappend tree_nets $net
  }
}
puts "candidate tree nets: [llength $tree_nets]"

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set mean [register_mean]
set index 0
foreach pin $macro_clock_pins {
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  set nearby {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival < $mean - 170 || $arrival > $mean - 70} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set best {}
  set best_error {}
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 3] {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set lead [expr {$mean - [get_property [get_pins $macro/clk] arrival_max_rise]}]
    if {$best_error eq {} || abs($lead - $macro_clock_lead) < $best_error} {
      set best $net
      set best_error [expr {abs($lead - $macro_clock_lead)}]
    }
    $input disconnect
  }
  if {$best eq {}} {
    error "no tree net for $macro"
  }
  $input connect $best
  estimate_parasitics -placement
  set mean [register_mean]
  puts [format "%s from %s, lead %.1f ps" $macro [$best getName] \
    [expr {$mean - [get_property [get_pins $macro/clk] arrival_max_rise]}]]
  incr index
}
global_connect

# Constraints with the tree built
# The port budgets count from the mean register arrival, which the SDC reads
# as a reference pin once the tree exists.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Reports
set base [file rootname $::env(OUT)]
set report [open $base.rpt w]
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "registers %d arrival min %.1f mean %.1f max %.1f ps (SS, placement parasitics)" \
  [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
foreach pin $macro_clock_pins {
  set name [[$pin getInst] getName]/clk
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts $report [format "%s arrival %.1f ps, lead %.1f ps" $name $arrival [expr {$mean - $arrival}]]
}
close $report
report_clock_skew >> $base.rpt
report_worst_slack -max >> $base.rpt
report_worst_slack -min >> $base.rpt
report_tns >> $base.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths

save
