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
# H-tree branches of the ungated registers in check. With leaf clusters of
# 40 um, flops at a cluster's far side saw 77 ps of clock slew at TT after
# extraction (run route-1), against 60, so clusters are kept to 20 um. A
# leaf of 27 flops within 20 um still gave 64 ps (run route-3), so a leaf
# takes at most 20 flops.
set leaf_flops 20
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $leaf_flops -sink_clustering_max_diameter 20 \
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

# Flops on trunk nets
# Sink clustering leaves a few flops of each tree outside every cluster, and
# the builder hangs them on the trunk net above, 60 to 110 um long, where
# their clock pin saw up to 180 ps of slew at TT on placement parasitics
# (77 ps extracted in run route-1). Each such flop goes to the nearest leaf
# net of its own tree that has room for it, which also brings its arrival
# nearer to the mean.
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# First net above a tree net that no buffer drives: the clock port's net
# or a clock gate's output
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
set leaf_load {}
set trunk_flops {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_flop [$iterm getInst]]} {
      lappend flops $iterm
    } elseif {[is_buffer [$iterm getInst]]} {
      incr buffers
    }
  }
  if {[llength $flops] == 0} continue
  set root [tree_root $net]
  if {$buffers == 0} {
    dict lappend leaves $root $net
    dict set leaf_load [$net getName] [llength $flops]
  } else {
    foreach iterm $flops {
      lappend trunk_flops [list $root $iterm]
    }
  }
}
foreach entry $trunk_flops {
  lassign $entry root iterm
  if {![dict exists $leaves $root]} {
    error "no leaf net under [$root getName] for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance {}
  foreach net [dict get $leaves $root] {
    if {[dict get $leaf_load [$net getName]] >= $leaf_flops} continue
    lassign [[[driver_of $net] findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    puts "[[$iterm getInst] getName] stays on its trunk net, every leaf below is full"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr leaf_load [$best getName]
  puts [format "%s from a trunk net to %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Long leaf nets
# A clock gate whose few flops are spread along a lane, such as a lane's
# descriptor or tail registers, gets a leaf net of over 100 um, and its far
# flops saw 80 to 106 ps of clock slew at TT on placement parasitics. Every
# leaf net whose driver and flops span more than 50 um (half perimeter) is
# split: its flops are grouped within 20 um and each group gets a buffer of
# its own at its centre. All flops of such a net gain the same buffer delay.
set split_index 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= [um 50]} continue

  set remaining [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $flops]
  set groups 0
  while {[llength $remaining] > 0} {
    lassign [[lindex $remaining 0] getAvgXY] found seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $remaining {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) <= [um 20] && abs($y - $seed_y) <= [um 20]} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    set x [expr {double($x) / [llength $group] / $dbu}]
    set y [expr {double($y) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name leaf_split_$split_index -net_name leaf_split_$split_index
    incr split_index
    incr groups
    set remaining $rest
  }
  puts [format "%s: %d flops over %.1f um, %d groups" [$net getName] [llength $flops] \
    [expr {([$box dx] + [$box dy]) / double($dbu)}] $groups]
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

# Clock sinks on the finished tree
# The macros and the AXI4-Lite gate are hung on nets of the tree that only
# buffers separate from the clk port, each through a buffer of its own.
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

# A BUFx4 of its own at a clock sink pin
set own_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc own_buffer {pin name} {
  global block own_buffer_master
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $own_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Tree nets whose driver arrives between low and high, nearest first
proc nearby_nets {pin low high count} {
  global tree_nets
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearby {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival < $low || $arrival > $high} continue
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  return [lmap candidate [lrange [lsort -integer -index 0 $nearby] 0 [expr {$count - 1}]] {lindex $candidate 1}]
}

# Connects the input to each net in turn and keeps the net with the
# smallest error, an expression measured after each try
proc keep_best {input nets error} {
  set best {}
  set best_error {}
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    set value [uplevel #0 [list expr $error]]
    if {$best eq {} || $value < $best_error} {
      set best $net
      set best_error $value
    }
    $input disconnect
  }
  if {$best eq {}} {
    error "no tree net for [[$input getInst] getName]"
  }
  $input connect $best
  estimate_parasitics -placement
  return $best
}

# AXI4-Lite branch
# Behind the AXI4-Lite gate come two buffer levels, a register group's own
# gate and two more levels, so that domain's registers were clocked some
# 90 ps after the main registers when the gate hung on a leaf net. The gate
# gets its own buffer on a tree net early enough to bring the mean arrival
# of the AXI4-Lite registers to that of the main registers. This removes
# most of the register skew and the hold cost of the AXI4-Lite inputs and
# of the crossings between the two domains.
proc axil_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock axil_clk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set axil_gate_clock [$axil_gate findITerm CLK]
set axil_gate_pin [get_pins [$axil_gate getName]/CLK]
set mean [register_mean]
set axil_depth [expr {[axil_mean] - [get_property $axil_gate_pin arrival_max_rise]}]
puts [format "AXI4-Lite registers %.1f ps behind their gate, %.1f ps after the mean" \
  $axil_depth [expr {[axil_mean] - $mean}]]
set old_net [$axil_gate_clock getNet]
$axil_gate_clock disconnect

# Buffers left without a load are taken out, up the tree.
while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
  set driver [driver_of $old_net]
  set next [[$driver findITerm A] getNet]
  puts "removed unloaded [$driver getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $next
}
set input [own_buffer $axil_gate_clock axil_gate_clock]
set target [expr {$mean - $axil_depth - 20.0}]
set nets [nearby_nets $axil_gate_clock [expr {$target - 50.0}] [expr {$target + 50.0}] 6]
set net [keep_best $input $nets {abs([axil_mean] - $mean)}]
puts [format "AXI4-Lite gate from %s, registers %.1f ps after the mean" [$net getName] [expr {[axil_mean] - $mean}]]

# Each macro gets a buffer of its own beside its clock pin. The buffer's
# input goes onto a tree net that only buffers separate from the clk port,
# so that no macro sits behind a clock gate or shares a flop's leaf. Of the
# nets whose driver arrives 70 to 170 ps ahead of the mean register arrival,
# the four nearest are tried in turn and the one that gives the macro a lead
# closest to 60 ps is kept. That lead is the hold budget at the macro inputs.
set macro_clock_lead 60.0
set index 0
foreach pin $macro_clock_pins {
  set macro [[$pin getInst] getName]
  set input [own_buffer $pin macro_clock_$index]
  set nets [nearby_nets $pin [expr {$mean - 170}] [expr {$mean - 70}] 4]
  set net [keep_best $input $nets {abs($mean - [get_property [get_pins $macro/clk] arrival_max_rise] - $macro_clock_lead)}]
  set mean [register_mean]
  puts [format "%s from %s, lead %.1f ps" $macro [$net getName] \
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
