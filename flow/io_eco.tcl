# I/O ECO on the routed base database: output stream pins to the north edge

set corners {SS}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# Placement before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Clock tree frozen
# Tree nets carry the CLOCK signal type from the tree builder. A register
# clock pin on any other net would let repair buffer it, so that stops here.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "[get_full_name $pin] is not on a clock tree net"
  }
}
set_dont_touch $clock_nets
set_dont_touch $clock_cells
puts "clock tree held: [llength $clock_nets] nets, [llength $clock_cells] cells"

# Output stream pins, found on the east edge
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set east_stream {}
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box xMax] != [$die xMax]} {
    error "[$bterm getName] is not on the east edge"
  }
  lappend east_stream [list [$bterm getName] [$box yMin]]
}
set east_stream [lsort -integer -index 1 $east_stream]
if {[llength $east_stream] != 155} {
  error "expected 155 output stream pins, found [llength $east_stream]"
}

# North-east stretch beside the north macro row
set north_row_end 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [um [expr {$height / 2}]]} {
    set north_row_end [expr {max($north_row_end, double([$box xMax]) / $dbu)}]
  }
}
set low [expr {$north_row_end + $macro_halo}]
set high [expr {$width - 1.0}]
set step [expr {($high - $low) / [llength $east_stream]}]
puts [format "north pins from %.3f to %.3f um, %.3f um apart" $low $high $step]

# Pins on M5, the south edge's layer. Its 24 nm wires match the pin shape
# of the other edges, and M3 is the crowded cell access layer.
set pin_layer M5
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]]
set origin [lindex [$grid getGridX] 0]
set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]

# The east edge's order from south to north becomes the north edge's order
# from west to east. The wires from the port registers along the east edge
# then nest around the corner without crossing.
set moved_pins 0
set port_buffers {}
set position [expr {$low + $step / 2}]
foreach entry $east_stream {
  set name [lindex $entry 0]
  set x [expr {double($origin + round(($position * $dbu - $origin) / double($pitch)) * $pitch) / $dbu}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $height] -pin_size {0.024 0.4} \
    -force_to_die_boundary -placed_status
  incr moved_pins
  set position [expr {$position + $step}]

  # Port buffer beside its new pin, in the top row
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$name has [llength $iterms] cells on its port net, expected its buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  set buffer_width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[um $x] - $buffer_width / 2}] \
    [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  dict set port_buffers [$buffer getName] $buffer
}
puts "pins moved to the north edge: $moved_pins"

# Repair scope
# Only the cells between the stream ports and their registers may change:
# backwards from the outputs, forwards from the inputs, up to any cell with
# a pin on the clock tree. Everything else is held for the repair.
proc clocked {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc walk {net forward} {
  global scope_cells scope_nets
  if {[dict exists $scope_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} return
  dict set scope_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$forward != [$iterm isInputSignal] || [dict exists $scope_cells [$inst getName]] || [clocked $inst]} continue
    dict set scope_cells [$inst getName] $inst
    foreach next [$inst getITerms] {
      if {$forward == [$next isOutputSignal] && [$next getNet] ne "NULL"} {
        walk [$next getNet] $forward
      }
    }
  }
}

set scope_cells {}
set scope_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match m_axis_* $name] || [regexp {^s_axis_(tdata|tvalid|tlast)} $name]} {
    walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]
  }
}
puts "repair scope: [dict size $scope_cells] cells, [dict size $scope_nets] nets"

# The clock gates are held neither with the tree nor with the cells out of
# scope: the new tree's gate copies sit on enable nets that the repair may
# buffer, and a held gate stops it (RSZ-3006 on packer.slice_gate.enable
# in the release 1.1 build, as in runs route-9 and route-12). Every ICG is
# a dont-use cell, so no gate is resized, and the legalization below moves
# no cell that the repair left as it was; the sign-off's frozen check
# compares the tree with the base's.
set held_cells {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {![dict exists $scope_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $scope_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Repair at SS
# The new port wires are estimated from placement and routed later, so
# slew and load get a wider margin than at global route. Hold buffers sit
# on the input stream's paths, so setup repair must not remove buffers.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 20 -skip_buffer_removal

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
unset_dont_touch $clock_nets
unset_dont_touch $clock_cells
global_connect

# Legal placement of the new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && ![dict exists $port_buffers $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $east_stream {
  set net [[$block findBTerm [lindex $entry 0]] getNet]
  dict set touched [$net getName] $net
}
puts "cells added $added, resized $resized, moved $moved; nets to route again: [dict size $touched]"

# Reports at placement parasitics
set base [file rootname $::env(OUT)]
estimate_parasitics -placement
set report [open $base.rpt w]
puts $report "pins moved $moved_pins"
puts $report "cells added $added resized $resized moved $moved"
close $report
report_worst_slack -max >> $base.rpt
report_tns >> $base.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $base.rpt
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
report_checks -path_delay max -to $stream_outputs -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $base.paths
report_checks -path_delay max -from $stream_inputs -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $base.paths

# Routing round: with ROUTE_ROUND=held (the Makefile's default) only the
# changed nets, with every other wire held (flow/reroute_held.tcl, run
# eco-held-1); with ROUTE_ROUND=full every signal wire routed again around
# the kept clock wires (flow/reroute.tcl), as release 1.1 did
set round_mode [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : "full"}]
if {$round_mode ni {full held}} {
  error "ROUTE_ROUND must be full or held, not '$round_mode'"
}
if {$round_mode eq "held"} {
  source [file join [file dirname [info script]] reroute_held.tcl]
} else {
  source [file join [file dirname [info script]] reroute.tcl]
}
set report [open $base.rpt a]
puts $report "routing round: [dict size $touched] nets changed, $attempts detailed routes, $violations violations,\
  [dict size $clock_nets] clock nets kept, $clock_wires_moved of them moved"
close $report

# Fill and views
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_def $base.def
write_verilog $base.v

save
