# Netlist, abstract LEF and pin list of the routed block
# Usage: DB=<odb> OUT=<folder> openroad -no_init -threads 1 -exit scripts/views_layout.tcl

proc stop {message} {
  puts "views: FAIL: $message"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(DB)]} {
  stop "$::env(DB) is missing"
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Netlist
# Fill and tap cells carry no logic, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set logical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr logical
  }
}
set netlist $out/ansd_top.v
write_verilog -remove_cells $physical $netlist
set text [read_text $netlist]
set written [regexp -all -line {^ \w+ (?:\\\S+ |[^\s(]+) \(} $text]
if {![regexp {(^|\n)module ansd_top } $text] || ![regexp {\nendmodule} $text]} {
  stop "$netlist holds no module ansd_top"
}
if {$written != $logical} {
  stop "$netlist has $written instances, the database $logical without fill and taps"
}
puts "views: netlist of $logical instances"

# Keep-out
# A routing obstruction of the block is the monitor site, which the top
# uses on its own layers, so the abstract must leave it open there.
set holes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[dict exists $holes $layer]} {
    stop "more than one routing obstruction on $layer"
  }
  dict set holes $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Abstract LEF
# With -bloat_occupied_layers every used layer is covered, but only up to
# the bounding box of the shapes, 0.6 um short of the top edge, and over
# the keep-out too. Each routing layer's cover is therefore redrawn as the
# whole outline, less the keep-out on the layers that it blocks.
set raw $out/ansd_top.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set lef {}
set in_obs 0
set skip 0
set covered {}
foreach line [split [read_text $raw] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer in $routing}]
    if {$skip} {
      lappend lef $line
      lappend covered $layer
      if {[dict exists $holes $layer]} {
        lassign [dict get $holes $layer] x1 y1 x2 y2
        set rects [list "0 0 $width $y1" "0 $y2 $width $height" "0 $y1 $x1 $y2" "$x2 $y1 $width $y2"]
      } else {
        set rects [list "0 0 $width $height"]
      }
      foreach rect $rects {
        lappend lef "     RECT  $rect ;"
      }
      continue
    }
  } elseif {$in_obs && $skip && [regexp {^\s*RECT } $line]} {
    continue
  }
  lappend lef $line
}
set abstract $out/ansd_top.lef
write_text $abstract [join $lef "\n"]
file delete $raw
foreach layer [dict keys $holes] {
  if {$layer ni $covered} {
    stop "the abstract has no cover on $layer, where the keep-out lies"
  }
}

# Abstract against the database
# Outline, every port with its layers and direction, and the cover of each
# routing layer.
set failures {}
set text [read_text $abstract]
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> lef_width lef_height] ||
    abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  lappend failures "outline is not $width by $height"
}
set pins {}
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin [list {} {} {}]
  } elseif {$pin ne "" && [regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne ""} {
    lassign [dict get $pins $pin] layers direction rect
    if {[regexp {LAYER (\S+) ;} $line -> layer] && $layer ni $layers} {
      set layers [lsort [concat $layers $layer]]
    }
    regexp {DIRECTION (\w+) ;} $line -> direction
    if {$rect eq ""} {
      regexp {RECT\s+(\S+ \S+ \S+ \S+) ;} $line -> rect
    }
    dict set pins $pin [list $layers $direction $rect]
  }
}
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend failures "no pin $name"
    continue
  }
  lassign [dict get $pins $name] layers direction rect
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $expected] ne $layers} {
    lappend failures "$name on $layers, in the database on [lsort -unique $expected]"
  }
  if {[dict get $directions [$bterm getIoType]] ne $direction} {
    lappend failures "$name is $direction, in the database [$bterm getIoType]"
  }
  lassign $rect x1 y1 x2 y2
  if {[$bterm getSigType] in {POWER GROUND}} {
    set edge grid
  } elseif {$x1 == 0} {
    set edge W
  } elseif {$x2 == $width} {
    set edge E
  } elseif {$y1 == 0} {
    set edge S
  } elseif {$y2 == $height} {
    set edge N
  } else {
    set edge inside
    lappend failures "$name is not on the die edge"
  }
  lappend rows [format "%-20s %-6s %-6s %-4s %9.3f %9.3f" $name $direction $layers $edge \
    [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend failures "[dict size $pins] pins for [llength [$block getBTerms]] ports"
}
set obs {}
set in_obs 0
foreach line [split $text "\n"] {
  if {[regexp {^  OBS$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
  } elseif {$in_obs} {
    lappend obs $line
  }
}
set area {}
set layer ""
foreach line $obs {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
  if {$layer in $routing && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
    set before [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
    dict set area $layer [expr {$before + ($x2 - $x1) * ($y2 - $y1)}]
    if {[dict exists $holes $layer]} {
      lassign [dict get $holes $layer] hx1 hy1 hx2 hy2
      if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2} {
        lappend failures "cover on $layer reaches into the keep-out"
      }
    }
  }
}
foreach layer $covered {
  set expected [expr {$width * $height}]
  if {[dict exists $holes $layer]} {
    lassign [dict get $holes $layer] x1 y1 x2 y2
    set expected [expr {$expected - ($x2 - $x1) * ($y2 - $y1)}]
  }
  if {![dict exists $area $layer] || abs([dict get $area $layer] - $expected) > 0.01} {
    lappend failures "cover on $layer is not the outline less the keep-out"
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "views: $failure"
  }
  stop "abstract LEF: [llength $failures] faults"
}

# Pin list
set channel [open $out/ansd_top.pins w]
puts $channel [format "%-20s %-6s %-6s %-4s %9s %9s" port dir layer edge x_um y_um]
puts $channel [join $rows "\n"]
close $channel
set counts {}
foreach row $rows {
  dict incr counts "[lindex $row 3] [lindex $row 2]"
}
dict for {key count} $counts {
  puts "views: pins edge [lindex $key 0] layer [lindex $key 1] count $count"
}
puts "views: abstract of [dict size $pins] pins, covered layers $covered, keep-out open on [dict keys $holes]"
