# Scan chains stitched by placement

source [file join [file dirname [info script]] open.tcl]

# Clock branch of each scan flop
# A flop whose clock comes through the gate that drives axil_clk is on the
# AXI4-Lite branch. Gates and repeaters are followed up to the clk port.
set axil_gate [sta::sta_to_db_inst [[lindex [get_property [get_clocks axil_clk] sources] 0] instance]]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc branch {net} {
  global axil_gate
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return main
    }
    set inst [$iterm getInst]
    if {$inst eq $axil_gate} {
      return axil
    }
    set net [input_of $inst]
  }
  error "clock net without a source"
}

# First stages of the reset pipelines
# Their D comes from a reset port through repeaters only.
proc reset_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {aresetn s_axil_aresetn}} {
        return 1
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return 0
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [input_of $inst]
  }
  return 0
}

set flops {main {} axil {}}
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $branches $net]} {
    dict set branches $net [branch $net]
  }
  dict lappend flops [dict get $branches $net] $inst
}
set flop_count [expr {[llength [dict get $flops main]] + [llength [dict get $flops axil]]}]

# Chains per branch, in proportion to their flops
set axil_chains [expr {max(1, round($scan_chains * [llength [dict get $flops axil]] / double($flop_count)))}]
set chain_counts [list axil $axil_chains main [expr {$scan_chains - $axil_chains}]]

# Each branch is cut into strips of equal count from west to east. A chain
# runs north through the west half of its strip and back south through the
# east half, so both of its ends lie near the south edge with the scan pins.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

set chains {}
dict for {name count} $chain_counts {
  set sorted [lsort -command by_x [dict get $flops $name]]
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set south [lreverse [lsort -command by_y [lrange $strip $half end]]]
    lappend chains [concat $north $south]
  }
}

# No chain may end on a reset pipeline's first stage, since scan_out would
# then carry a reset port's value straight out.
set index 0
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [reset_first_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end == 0} {
    error "chain $index holds only reset pipeline stages"
  }
  set last [lindex $chain $end]
  set chain [concat [lreplace $chain $end $end] [list $last]]
  lset chains $index $chain
  incr index
}

# Stitching
# SDFH has only QN, so every flop inverts the shifted data once.
set report [open [file rootname $::env(OUT)].rpt w]
set chain_file [open [file rootname $::env(OUT)].chains w]
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $chain_file "$index [$inst getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
  puts $report "chain $index [lindex [dict keys $chain_counts] [expr {$index >= $axil_chains}]] [llength $chain] flops"
  incr index
}
puts $report "chains $index"
close $chain_file
close $report

save
