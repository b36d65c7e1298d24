# Timing-driven global placement with the port registers guided to their edges

source [file join [file dirname [info script]] open.tcl]

set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_north [$core yMax]

# Port registers
# A port register is a flip-flop joined to the port through buffers and
# inverters only, which finds them whatever synthesis named them.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [register_before [$input getNet]]
        }
      }
    }
  }
  return {}
}

proc port_registers {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [lsort -unique [registers_behind $net]]
  }
  return [register_before $net]
}

proc pin_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port registers are set down beside their pins and held there while the
# placer spreads the other cells, then freed for legalization.
set guided {}
proc set_down {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::guided $inst
}

# Input registers at the west edge, each at the height of its pin
set column [um 1.5]
foreach name $west_pins {
  set x [expr {$core_west + [um 1.0]}]
  foreach inst [port_registers $name] {
    set_down $inst $x [pin_y $name]
    incr x $column
  }
}
set input_count [llength $guided]

# Output registers in the north-east corner, in the order of their pins
set corner_bottom [expr {$core_north - [um $output_region_height]}]
set pins_bottom [$core yCenter]
set scale [expr {double($core_north - $corner_bottom) / ($core_north - $pins_bottom)}]
set index 0
foreach name $east_pins {
  foreach inst [port_registers $name] {
    set y [expr {$corner_bottom + round(([pin_y $name] - $pins_bottom) * $scale)}]
    set x [expr {$core_east - [um 3.0] - ($index % 3) * $column}]
    set_down $inst $x [expr {min($y, $core_north - [um 0.3])}]
    incr index
  }
}
set output_count [expr {[llength $guided] - $input_count}]
puts "port registers: $input_count input, $output_count output"

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole block, which
# would drive the unused macro inputs and the constant ports across the die.
# Each load gets its own tie cell, which the placer puts beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout $library/$cell/$port
}

# Placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density 0.60

# Supplies of the placer's buffers
global_connect

foreach inst $guided {
  $inst setPlacementStatus PLACED
}

# Legal placement, so that stitching and the checks see final positions
detailed_placement
check_placement

# Report
set report [open [file rootname $::env(OUT)].rpt w]
puts $report "input_registers $input_count"
puts $report "output_registers $output_count"
close $report

save
