# Floorplan and scan targets, checked on the floorplan and the placed database
# Usage: FLOORPLAN=<floorplan odb> PLACED=<placed odb> openroad -exit scripts/check_floorplan.tcl

source flow/settings.tcl

set failures 0
proc check {ok item message} {
  if {$ok} {
    puts "pass  $item"
  } else {
    puts "FAIL  $item: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# Utilization at the floorplan, before taps, scan and buffers
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $area / $core_area}]
check [expr {abs($percent - 100 * $utilization) <= 2.0}] utilization \
  [format "%.2f%% at the floorplan, target %.0f%% +/- 2" $percent [expr {100 * $utilization}]]

# Placed database
read_db $::env(PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core [$block getCoreArea]

# Outline
set ratio [expr {$width / $height}]
check [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] outline \
  [format "%.3f x %.3f um is %.4f:1" $width $height $ratio]

# Keep-out
set x1 [expr {round(($width * 2.0 / 3.0 - $keepout_size / 2.0) * $dbu)}]
set y1 [expr {round(($height / 2.0 - $keepout_size / 2.0) * $dbu)}]
set x2 [expr {$x1 + round($keepout_size * $dbu)}]
set y2 [expr {$y1 + round($keepout_size * $dbu)}]
set slack [expr {round(0.01 * $dbu)}]
proc covers {box} {
  global x1 y1 x2 y2 slack
  expr {[$box xMin] <= $x1 + $slack && [$box yMin] <= $y1 + $slack &&
        [$box xMax] >= $x2 - $slack && [$box yMax] >= $y2 - $slack}
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set blocked 1
  }
}
check $blocked keepout_blockage "no hard placement blockage covers the keep-out"

foreach name $keepout_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $name && [covers $box]} {
      set found 1
    }
  }
  check $found keepout_$name "no routing blockage on $name covers the keep-out"
}

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend inside [$inst getName]
  }
}
check [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] cells inside, first [lindex $inside 0]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
    incr rows
  }
}
check [expr {$rows == 0}] keepout_rows "$rows rows cross the keep-out"

set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $keepout_layers && [overlaps $shape $x1 $y1 $x2 $y2]} {
        incr supply_shapes
      }
    }
  }
}
check [expr {$supply_shapes == 0}] keepout_grid "$supply_shapes power grid shapes below M5 inside the keep-out"

# Pins, by edge and in order
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_south_top 0
set macro_north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$die yCenter]} {
    set macro_south_top [expr {max($macro_south_top, [$box yMax])}]
  } else {
    set macro_north_bottom [expr {min($macro_north_bottom, [$box yMin])}]
  }
}

proc check_side {side names} {
  global die macro_south_top macro_north_bottom south_row_start dbu
  set previous -1
  set problems {}
  foreach name $names {
    set centre [pin_centre $name]
    if {$centre eq {}} {
      lappend problems "$name missing"
      continue
    }
    lassign $centre x y
    switch $side {
      west {
        set on_edge [expr {$x < [$die xMin] + $dbu && $y > $macro_south_top && $y < $macro_north_bottom}]
        set position $y
      }
      east {
        set on_edge [expr {$x > [$die xMax] - $dbu && $y >= [$die yCenter]}]
        set position $y
      }
      south {
        set on_edge [expr {$y < [$die yMin] + $dbu && $x < [$die xMin] + $south_row_start * $dbu}]
        set position $x
      }
    }
    if {!$on_edge} {
      lappend problems "$name off its span of the $side edge"
    } elseif {$position <= $previous} {
      lappend problems "$name out of order"
    }
    set previous $position
  }
  check [expr {[llength $problems] == 0}] pins_$side "[llength $problems] problems, first: [lindex $problems 0]"
}
check_side west $west_pins
check_side east $east_pins
check_side south $south_pins

set listed [concat $west_pins $east_pins $south_pins]
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
check [expr {[llength $unlisted] == 0}] pins_listed "ports without a planned edge: $unlisted"

# Macros, by row and orientation
set lanes {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $table_macro} {
    regexp {lane\D*(\d+)} [$inst getName] -> lane
    dict lappend lanes $lane $inst
  } elseif {$master eq $counts_macro} {
    lappend counts $inst
  }
}
set problems {}
set previous_east -1
foreach lane $north_lanes {
  if {![dict exists $lanes $lane]} {
    lappend problems "lane $lane has no macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
    [dict get $lanes $lane]] west east
  foreach inst [list $west $east] orient {MY R0} {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[[$inst getBBox] yMax] != [$core yMax] && [[$inst getBBox] yMax] < [$core yMax] - $dbu} {
      lappend problems "[$inst getName] is not in the north row"
    }
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $lane_channel) > 1.0} {
    lappend problems "lane $lane channel is [format %.2f $channel] um"
  }
  if {[[$west getBBox] xMin] <= $previous_east} {
    lappend problems "lane $lane is out of order"
  }
  set previous_east [[$east getBBox] xMax]
}
if {$previous_east > [$die xMax] - round(($north_corner_free - 2.0) * $dbu)} {
  lappend problems "the north row reaches into the north-east corner"
}
set previous_east [expr {[llength $counts] ? [[[lindex $counts 0] getBBox] xMax] : -1}]
if {[llength $counts] != 1 || [[lindex $counts 0] getOrient] ne "R0" || [[[lindex $counts 0] getBBox] yMin] > [$core yMin] + $dbu} {
  lappend problems "the counts macro is not at the west end of the south row in R0"
}
foreach lane $south_lanes {
  if {![dict exists $lanes $lane]} {
    lappend problems "lane $lane has no macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
    [dict get $lanes $lane]] west east
  foreach inst [list $west $east] orient {MY R0} {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[[$inst getBBox] yMin] > [$core yMin] + $dbu} {
      lappend problems "[$inst getName] is not in the south row"
    }
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $lane_channel) > 1.0} {
    lappend problems "lane $lane channel is [format %.2f $channel] um"
  }
  if {[[$west getBBox] xMin] <= $previous_east} {
    lappend problems "lane $lane is out of order"
  }
  set previous_east [[$east getBBox] xMax]
}
if {$previous_east < [$core xMax] - $dbu} {
  lappend problems "the south row does not end at the east edge"
}
check [expr {[llength $problems] == 0}] macros "[llength $problems] problems, first: [lindex $problems 0]"

# Scan chains
# A chain is followed from its scan_in port through SI and QN, and through
# the buffers that repair adds, to a scan_out port.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

set chains 0
set stitched 0
set problems {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL"} {
    lappend problems "no scan_in\[$i\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end {}
  while {1} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } else {
      set end $ports
      break
    }
  }
  if {[llength $end] == 1 && [lindex $end 0 1] eq "scan_out\[$i\]" && $length > 0} {
    incr chains
    incr stitched $length
  } else {
    lappend problems "chain $i breaks after $length flops"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$chains == $scan_chains && [llength $problems] == 0}] scan_chains \
  "$chains complete chains of $scan_chains, [lindex $problems 0]"
check [expr {$stitched == $scan_flops}] scan_flops "$stitched of $scan_flops scan flops are on a chain"

# Routing layers
set layer_problems {}
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
  lappend layer_problems "the flow routes on $min_routing_layer to $max_routing_layer"
}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level || ([$bterm getSigType] ni {POWER GROUND} && $level < $bottom_level)} {
        lappend layer_problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_problems "[$net getName] has a shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}
check [expr {[llength $layer_problems] == 0}] routing_layers [lindex $layer_problems 0]

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
