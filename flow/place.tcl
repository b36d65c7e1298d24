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

proc port_registers {ports} {
  set found {}
  foreach name $ports {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[registers_behind $net]
    } else {
      lappend found {*}[register_before $net]
    }
  }
  return [lsort -unique $found]
}

# Inclusive regions keep their registers inside and let other cells in.
proc guide {name registers x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "$name: [llength $registers] registers"
  return [llength $registers]
}

# Input registers along the west edge between the macro rows
set south_row_top 0
set north_row_bottom $core_north
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$core yCenter]} {
    set south_row_top [expr {max($south_row_top, [$box yMax])}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
  }
}
set input_count [guide input_registers [port_registers $west_pins] \
  $core_west [expr {$south_row_top + [um $macro_halo]}] \
  [expr {$core_west + [um $input_region_width]}] [expr {$north_row_bottom - [um $macro_halo]}]]

# Output registers in the north-east corner
lassign $output_region_size region_width region_height
set output_count [guide output_registers [port_registers $east_pins] \
  [expr {$core_east - [um $region_width]}] [expr {$core_north - [um $region_height]}] $core_east $core_north]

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

global_connect

# The regions only guide the global placer. The legalizer would keep every
# other cell out of them, so they go once the registers are in place.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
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
