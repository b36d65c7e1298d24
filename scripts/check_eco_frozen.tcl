# Macros, supply wires and block pins of the I/O ECO against its base
# Usage: BASE=<odb> ECO=<odb> openroad -no_init -exit scripts/check_eco_frozen.tcl

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

set failures 0
proc check {message differences} {
  if {[llength $differences] == 0} {
    puts "pass  $message"
    return
  }
  puts "FAIL  $message"
  foreach line [lrange $differences 0 4] {
    puts "      $line"
  }
  if {[llength $differences] > 5} {
    puts "      and [expr {[llength $differences] - 5}] more"
  }
  incr ::failures
}

foreach name {BASE ECO} {
  if {![info exists ::env($name)]} {
    fail "$name does not name a database"
  }
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) is not readable"
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set block [$chip getBlock]
  set ::database($block) $path
  return $block
}

set base [open_block $::env(BASE)]
set eco [open_block $::env(ECO)]

# Coordinates in microns, so that the two databases need not share their units
proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc rectangle {block box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $block $value}
}

# A pin or special wire shape: its layer or via, and its rectangle
proc shape {block box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {$via eq "NULL"} {
      fail "a via shape in $::database($block) names no via"
    }
    return [list [$via getName] {*}[rectangle $block $box]]
  }
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    fail "a shape in $::database($block) has neither layer nor via"
  }
  return [list [$layer getName] {*}[rectangle $block $box]]
}

# Entries whose values differ between two dicts, or that one of them lacks
proc differing {before after} {
  set lines {}
  foreach name [lsort -dictionary -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "none"}]
    if {$old ne $new} {
      lappend lines "$name: base {$old}, ECO {$new}"
    }
  }
  return $lines
}

# Entries of a list that another lacks, each duplicate counted
proc missing {entries others} {
  set counts {}
  foreach entry $others {
    dict incr counts $entry
  }
  set lacking {}
  foreach entry $entries {
    if {[dict exists $counts $entry] && [dict get $counts $entry] > 0} {
      dict incr counts $entry -1
    } else {
      lappend lacking $entry
    }
  }
  return $lacking
}

# Macros
proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set location [lmap value [$inst getLocation] {um $block $value}]
    dict set found [$inst getName] [list [$master getName] $location [$inst getOrient] [$inst getPlacementStatus]]
  }
  if {[dict size $found] == 0} {
    fail "macros: none in $::database($block)"
  }
  return $found
}

set base_macros [macros $base]
set eco_macros [macros $eco]
set differences [differing $base_macros $eco_macros]
set compared [dict size [dict merge $base_macros $eco_macros]]
check "macros: $compared compared, [llength $differences] differ" $differences

# Supply wires
# A via shape's rectangle stands for its place; only a wire has a direction.
proc supply_shapes {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "supply: no net $name in $::database($block)"
  }
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set entry [shape $block $box]
      lappend entry [$box getWireShapeType]
      if {![$box isVia]} {
        set direction [lindex {undefined horizontal vertical octilinear} [$box getDirection]]
        if {$direction eq ""} {
          fail "supply: a $name wire in $::database($block) has direction [$box getDirection]"
        }
        lappend entry $direction
      }
      lappend shapes $entry
    }
  }
  if {[llength $shapes] == 0} {
    fail "supply: $name has no special wire in $::database($block)"
  }
  return [lsort $shapes]
}

set counts {}
set differences {}
foreach name {VDD VSS} {
  set base_shapes [supply_shapes $base $name]
  set eco_shapes [supply_shapes $eco $name]
  if {[llength $eco_shapes] == [llength $base_shapes]} {
    lappend counts "$name [llength $base_shapes] boxes"
  } else {
    lappend counts "$name [llength $base_shapes] boxes in the base and [llength $eco_shapes] in the ECO"
  }
  if {$base_shapes ne $eco_shapes} {
    foreach entry [missing $base_shapes $eco_shapes] {
      lappend differences "$name only in the base: $entry"
    }
    foreach entry [missing $eco_shapes $base_shapes] {
      lappend differences "$name only in the ECO: $entry"
    }
  }
}
check "supply: [join $counts {, }], [llength $differences] differ" $differences

# Pin shapes of each block terminal, sorted
proc pins {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [shape $block $box]
      }
    }
    dict set found [$bterm getName] [lsort $shapes]
  }
  return $found
}

set base_pins [pins $base]
set eco_pins [pins $eco]

# Output stream
set stream {}
foreach {bus width} {m_axis_tdata 128 m_axis_tkeep 16 m_axis_tdest 8} {
  for {set i 0} {$i < $width} {incr i} {
    lappend stream "$bus\[$i\]"
  }
}
lappend stream m_axis_tlast m_axis_tvalid m_axis_tready

foreach block [list $base $eco] found [list $base_pins $eco_pins] {
  set names [lsort [dict keys [dict filter $found key m_axis_*]]]
  if {$names ne [lsort $stream]} {
    fail "stream pins: [llength $names] m_axis terminals in $::database($block), expected the 155 of\
      m_axis_tdata\[127:0\], m_axis_tkeep\[15:0\], m_axis_tdest\[7:0\], m_axis_tlast, m_axis_tvalid and m_axis_tready"
  }
}

# Stream terminals whose every shape touches the east or the north edge of
# the die, each with its place along the edge: the lowest y or x
proc on_edge {block found edge} {
  lassign [rectangle $block [$block getDieArea]] die_west die_south die_east die_north
  set placed {}
  foreach name $::stream {
    set shapes [dict get $found $name]
    set places {}
    foreach entry $shapes {
      lassign $entry layer x1 y1 x2 y2
      if {$edge eq "east" && $x2 == $die_east} {
        lappend places $y1
      } elseif {$edge eq "north" && $y2 == $die_north} {
        lappend places $x1
      }
    }
    if {[llength $shapes] && [llength $places] == [llength $shapes]} {
      lappend placed [list $name [tcl::mathfunc::min {*}$places]]
    }
  }
  return [lsort -real -index 1 $placed]
}

# The base's order from south to north and the ECO's from west to east
set east [on_edge $base $base_pins east]
set east_names [lmap entry $east {lindex $entry 0}]
if {[llength $east] != [llength $stream]} {
  set away [lmap name $stream {expr {$name in $east_names ? [continue] : $name}}]
  fail "stream pins: [llength $away] not on the east edge in the base, first [join [lrange $away 0 2] {, }]"
}
set north [on_edge $eco $eco_pins north]
set north_names [lmap entry $north {lindex $entry 0}]
set differences {}
foreach name $stream {
  if {$name ni $north_names} {
    lappend differences "$name not on the north edge: [dict get $eco_pins $name]"
  }
}
foreach order [list $east $north] edge {east north} {
  set places [lmap entry $order {lindex $entry 1}]
  if {[llength [lsort -unique -real $places]] != [llength $places]} {
    fail "stream pins: two pins share a place on the $edge edge"
  }
}

# The base's order is compared over the pins that reached the north edge.
set expected [lmap name $east_names {expr {$name in $north_names ? $name : [continue]}}]
set out_of_order 0
foreach entry $north name $expected {
  if {[lindex $entry 0] ne $name} {
    incr out_of_order
    lappend differences "[lindex $entry 0] at x [lindex $entry 1] on the north edge, where the base's order puts $name"
  }
}
check "stream pins: [llength $north] of [llength $stream] on the north edge, $out_of_order out of the base's order" \
  $differences

# Every other terminal
set differences [differing [dict remove $base_pins {*}$stream] [dict remove $eco_pins {*}$stream]]
set compared [dict size [dict remove [dict merge $base_pins $eco_pins] {*}$stream]]
check "other pins: $compared compared, [llength $differences] differ" $differences

if {$failures} {
  exit 1
}
