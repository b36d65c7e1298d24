# Routing round on a routed database, after the caller's changes
# The caller has removed the fillers, made its changes, legalized the new
# cells and collected the nets to route again in touched (name to dbNet).
#
# Every signal wire is routed again from a fresh global route, on the
# placement that the caller leaves, while every clock net keeps its wires
# and guides: the tree is frozen, so its wires stay as the base's detailed
# route left them, and the clock figures of the round's database equal the
# input's within the coupling to the new signal wires.
#
# On this block, a detailed route over kept signal wires does not converge:
# with the guides of every net still in the database the router routes
# every net again over its own old wires, and its first pass ended with
# 1,470,794 violations and 511 nets whose kept wires no longer met their
# pins (run eco-trial-1, and run route-2 showed the same jump). Later
# trials (run route-5) kept the wires of the unchanged nets with and
# without their guides: 1,270 violations stayed through the second pass.
# Routing only the changed nets stopped on pins without access points on
# untouched nets (DRT-1231) or left shorts (run reroute-1). So only the
# clock wires are kept.
#
# The tree's nets with a non-default rule (double spacing; 10 nets of the
# trunk's top in run route-13) keep their rules through the round. With
# the rules taken off, as run reroute-1 had tried against the router's
# spacing markers at their pins, the new signal wires ran at the default
# spacing beside the trunk: the root net's load rose from 19.7 to 27.3 fF,
# and every register's clock came 10 to 13 ps later at SS, TT and FF on
# the extracted wires (run route-13, first round). A kept wire whose pin
# pieces the router marks is routed again by the router's later passes;
# the round reports every clock net whose wires or guides moved.

set reroute_report [file rootname $::env(OUT)]
set attempts 0
set violations 0
set clock_nets {}
set clock_wires_moved 0

# Nothing changed, so the routed wires stand as they are.
if {[dict size $touched] == 0} {
  puts "nets routed again: 0"
  return
}

# Clock nets, and none of them to route again
source [file join [file dirname [info script]] clock_nets.tcl]
set clock_nets [round_clock_nets $block $touched]

# Wire shapes of a net as the decoder reads them: layers, points and vias.
# Rule and taper marks are left out: the shapes are what the timing sees.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      lappend shapes "path [[$decoder getLayer] getName]"
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lappend shapes [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend shapes [$decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend shapes "via [[$decoder getTechVia] getName]"
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend shapes "via [[$decoder getVia] getName]"
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend shapes rect
    } elseif {$opcode == $::odb::dbWireDecoder_ITERM} {
      lappend shapes "pin [[$decoder getITerm] getName]"
    } elseif {$opcode == $::odb::dbWireDecoder_BTERM} {
      lappend shapes "port [[$decoder getBTerm] getName]"
    }
  }
  return $shapes
}

proc guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

set clock_shapes {}
set clock_guides {}
set unrouted_clocks {}
dict for {name net} $clock_nets {
  dict set clock_shapes $name [wire_shapes $net]
  dict set clock_guides $name [guide_boxes $net]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_clocks $name
  }
}
if {[llength $unrouted_clocks]} {
  error "[llength $unrouted_clocks] clock nets have no wires to keep: [lrange $unrouted_clocks 0 9]"
}

# Clock nets whose wires or guides differ from those the round started with
proc moved_clocks {} {
  set moved {}
  dict for {name net} $::clock_nets {
    if {[wire_shapes $net] ne [dict get $::clock_shapes $name] ||
        [guide_boxes $net] ne [dict get $::clock_guides $name]} {
      lappend moved $name
    }
  }
  return $moved
}

# Clock nets with a non-default rule, which they keep
set clock_rules 0
dict for {name net} $clock_nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr clock_rules
  }
}

# Every signal wire and guide removed, the clock nets' kept
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $clock_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
puts "nets changed: [dict size $touched], signal wires removed: $destroyed,\
  clock nets kept: [dict size $clock_nets], of them with a non-default rule: $clock_rules"

source [file join [file dirname [info script]] routing.tcl]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reroute_report.congestion -verbose

# Slew and capacitance on the new global route
# The new global route takes other paths than the stage's first one, and
# nothing after it repaired slew: in run route-6 the net into _61561_/B went
# from 230 ps of slew at FF on the first route to 333 ps on the second,
# over the 320 ps limit. So the round repairs slew and capacitance on its
# own global route before the detailed route, with margins of 20%, twice
# those of flow/route_global.tcl: after routing rounds that this repair had
# passed at 10%, pins read up to 324.6 ps at FF on the extracted wires,
# 13% over the 288 ps that a 10% margin aims at (runs route-13 and
# route-14), and the next round's check then finds them over the limit. The cells placed before stay where they are: only the
# added and resized cells are legalized, and the clock tree's nets and
# buffers are kept out of the repair. The clock gates are not held: the
# copies of the new tree sit on the scan_en and enable nets, and a held
# gate stops the resizer from buffering those nets (RSZ-3006, runs route-9
# and route-12). Every ICG is a dont-use cell of the session, so no gate
# is resized, and no cell that the repair leaves alone moves.
estimate_parasitics -global_routing
set before_slew {}
foreach inst [$block getInsts] {
  dict set before_slew [$inst getName] [[$inst getMaster] getName]
}
set kept_slew {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend objects [$iterm getInst]
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend kept_slew $object
    }
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
foreach object $kept_slew {
  $object setDoNotTouch 0
}
set frozen_slew {}
set changed_slew 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $before_slew $name] &&
                  [dict get $before_slew $name] eq [[$inst getMaster] getName]}]
  if {!$same} {
    incr changed_slew
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen_slew $inst
  }
}
puts "slew repair on the new global route: $changed_slew cells added or resized"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reroute_report.congestion
foreach inst $frozen_slew {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1

incr attempts
detailed_route -output_drc $reroute_report.drc -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
set moved_clock_nets [moved_clocks]
set clock_wires_moved [llength $moved_clock_nets]
puts "detailed route: $violations violations; clock nets kept [dict size $clock_nets],\
  whose wires or guides moved $clock_wires_moved: [lrange $moved_clock_nets 0 9]"
if {$violations != 0} {
  error "detailed route left $violations violations, see $reroute_report.drc"
}
