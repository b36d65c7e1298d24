# Hold repair at FF on the routed database, against extracted parasitics
# This session loads the fast corner alone. With two corners loaded, the
# generated axil_clk gets the slow corner's latency at FF as well.

set corners {FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] routing.tcl]

set base [file rootname $::env(OUT)]

proc hold_summary {label} {
  format "%s: hold worst %.1f ps, %d endpoints below zero" $label \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]
}

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 FF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
set report [open $base.rpt w]
puts $report [hold_summary "before"]

# Placement before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Clock tree frozen
# The tree's nets carry the CLOCK signal type. They and the cells that drive
# them are kept out of repair, and the stage stops if any of those cells
# changes all the same. The flags are set in the database, since the
# timer's names for escaped instances do not match, and cleared again
# after repair.
proc clock_drivers {} {
  set drivers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set drivers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
    }
  }
  return $drivers
}
set tree [clock_drivers]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend objects [$iterm getInst]
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend kept $object
    }
  }
}

# Hold
# The timer reads the same extraction as sign-off here. The margin covers
# the neighbours of the rerouted nets, whose coupling changes after repair.
# The nets that repair splits are timed as wires of zero length, which
# errs on the safe side for hold. A repair of more than 2% of the cells
# stops the stage, since misses of that size belong to the stages before
# routing. Any repair costs a route of every signal net (see reroute.tcl),
# and the margin guards against the coupling that such a route changes, so
# the stage repairs only when an endpoint misses. Route-4 had none, and its
# worst hold at FF of +2.5 ps would otherwise have cost 90 minutes of
# routing for one buffer.
if {[sta::endpoint_violation_count min] > 0} {
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2
}
foreach object $kept {
  $object setDoNotTouch 0
}

# Legal placement of the new and resized cells only
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

if {[clock_drivers] ne $tree} {
  error "repair changed the clock tree"
}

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
      if {[$net getSigType] eq "CLOCK"} {
        error "[$inst getName] changed on clock net [$net getName]"
      }
      dict set touched [$net getName] $net
    }
  }
}
puts $report "cells added $added, resized $resized, moved $moved"
puts $report "nets routed again [dict size $touched]"

# Nothing to repair
# The input's database and views are the stage's. They are copied, not
# written again, because the extraction above reorders the wires in memory
# and write_def then dropped 13 M2 patches that the GDS needs (run route-4).
if {[dict size $touched] == 0} {
  close $report
  set input [file rootname $::env(IN)]
  file copy -force $input.def $base.def
  file copy -force $input.v $base.v
  file copy -force $::env(IN) $::env(OUT)
  exit
}
flush $report

source [file join [file dirname [info script]] reroute.tcl]
puts $report "detailed route: $attempts attempts, [dict size $touched] nets routed again, $violations violations"

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Views, written before the extraction reorders the wires
write_def $base.def
write_verilog $base.v
save

# Reports from the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
puts $report [hold_summary "after"]
puts $report [format "setup worst at FF %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $base.paths
