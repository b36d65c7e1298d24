# Scan chains ordered by clock leaf once the tree exists

set corners {SS}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Chains of the placement stage
# Each chain keeps its flops, so lengths and domains stay as stitched, and
# keeps its last flop, which the stitch stage chose so that no chain ends
# on a reset pipeline's first stage. Stitched by location alone, the chains
# hopped between leaves and gated branches at almost every flop, and those
# hops carried most of the hold buffers of run route-1.
set stitched [file rootname $::env(STITCHED)]
set chains {}
set input [open $stitched.chains]
while {[gets $input line] >= 0} {
  # Names keep their escapes, so the line is split by hand, not as a list.
  set space [string first " " $line]
  set index [string range $line 0 [expr {$space - 1}]]
  set name [string range $line [expr {$space + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flop $name of chain $index is not in the database"
  }
  dict lappend chains $index $inst
}
close $input

set kinds {}
set input [open $stitched.rpt]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) (\d+) flops$} $line -> index kind length]} {
    dict set kinds $index $kind
  }
}
close $input

# New order within a chain
# Flops are grouped by the clock net at their pin. Groups follow the chain's
# old path, north through the west half of its strip and back south through
# the east half, in bands of 20 um. Inside a band the groups go from the
# latest clock arrival to the earliest, since a hop to an earlier leaf
# needs no hold buffer. Inside a group each flop is followed by its nearest
# remaining neighbour.
proc location {inst} {
  return [[$inst findITerm CLK] getAvgXY]
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $flops {
      lassign [location $inst] found flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [location $inst] found x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

set die_top [[$block getDieArea] yMax]
set hops_before 0
set hops_after 0
set hops_later 0
set ordered {}
dict for {index flops} $chains {
  set last [lindex $flops end]
  set rest [lrange $flops 0 end-1]

  set previous {}
  set x_sum 0
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne {} && $net ne $previous} {
      incr hops_before
    }
    set previous $net
    incr x_sum [lindex [location $inst] 1]
  }
  set middle [expr {$x_sum / [llength $flops]}]

  set groups {}
  foreach inst $rest {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [location $inst] found flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set position [expr {$x < $middle ? $y : 2 * $die_top - $y}]
    set band [expr {$position / [um 20]}]
    set pin [get_pins [[lindex $members 0] getName]/CLK]
    lappend keyed [list $band [get_property $pin arrival_max_rise] $members]
  }

  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
  set order {}
  foreach group [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {
    set members [nearest_first [lindex $group 2] $x $y]
    lappend order {*}$members
    lassign [location [lindex $members end]] found x y
  }
  lappend order $last

  set previous {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$previous ne {} && $net ne $previous} {
      incr hops_after
      if {$arrival > $previous_arrival + 10.0} {
        incr hops_later
      }
    }
    set previous $net
    set previous_arrival $arrival
  }
  dict set ordered $index $order
}
puts "clock net changes along the chains: $hops_before stitched, $hops_after ordered"
puts "ordered changes to a leaf over 10 ps later: $hops_later"

# Stitching
# SDFH has only QN, so every flop inverts the shifted data once.
set old_scan_nets {}
dict for {index order} $ordered {
  foreach inst $order {
    set old [[$inst findITerm SI] getNet]
    if {$old ne "NULL"} {
      dict set old_scan_nets [$old getName] $old
    }
  }
}

# A chain starts on the net at its old first flop's scan input, which is
# the scan_in port's buffer, and ends on its old last flop, so the port
# buffers stay as they are.
set first_nets {}
dict for {index flops} $chains {
  dict set first_nets $index [[[lindex $flops 0] findITerm SI] getNet]
}

set report [open [file rootname $::env(OUT)].rpt w]
set chain_file [open [file rootname $::env(OUT)].chains w]
dict for {index order} $ordered {
  set net [dict get $first_nets $index]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "$index [$inst getName]"
  }
  puts $report "chain $index [dict get $kinds $index] [llength $order] flops"
}
puts $report "chains [dict size $ordered]"
close $chain_file
close $report

# Repeaters that placement repair put on the old scan connections, and that
# now drive nothing, are taken out.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed 0
set nets [dict values $old_scan_nets]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[loads $net] > 0} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}
puts "repeaters without a load removed: $removed"

estimate_parasitics -placement
report_worst_slack -min
save
