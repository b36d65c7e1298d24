# A copy of IN, written to OUT, with one fault that check_eco_frozen.tcl must find
# Usage: FAULT=<name> IN=<odb> OUT=<odb> openroad -no_init -exit tests/eco_frozen/build.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Pin shapes
proc pin_shape {bterm} {
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes, expected one"
  }
  set box [lindex $boxes 0]
  list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc move_pin {bterm shape} {
  set bpin [lindex [$bterm getBPins] 0]
  odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
  odb::dbBox_create $bpin {*}$shape
}

# North stream pins, west first
set north {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]] && [[$bterm getBBox] yMax] == [$die yMax]} {
    lappend north [list [[$bterm getBBox] xMin] $bterm]
  }
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
if {[llength $north] == 0} {
  error "no output stream pin on the north edge of $::env(IN)"
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
switch -- $::env(FAULT) {
  macro_site -
  macro_orient {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
      }
    }
    set macro [lindex [lsort -index 0 $macros] 0 1]
    lassign [$macro getLocation] x y
    set status [$macro getPlacementStatus]

    # A FIRM macro refuses to move. setOrient turns the macro about its odb
    # origin, which moves its lower left corner, so the corner is put back.
    $macro setPlacementStatus PLACED
    if {$::env(FAULT) eq "macro_site"} {
      $macro setLocation [expr {$x + $site}] $y
    } else {
      $macro setOrient MX
      $macro setLocation $x $y
    }
    $macro setPlacementStatus $status
  }

  vdd_removed -
  vdd_shifted {
    # First VDD stripe on M5
    set stripe ""
    foreach wire [[$block findNet VDD] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
          set stripe $box
          break
        }
      }
      if {$stripe ne ""} break
    }
    if {$stripe eq ""} {
      error "no VDD stripe on M5 in $::env(IN)"
    }
    lassign [list [$stripe getTechLayer] [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax] \
      [$stripe getWireShapeType] [$stripe getDirection]] layer x1 y1 x2 y2 type direction
    odb::dbSBox_destroy $stripe
    if {$::env(FAULT) eq "vdd_shifted"} {
      odb::dbSBox_create $wire $layer [expr {$x1 + $site}] $y1 [expr {$x2 + $site}] $y2 $type $direction
    }
  }

  swap {
    set west [lindex $north [expr {[llength $north] / 2}]]
    set east [lindex $north [expr {[llength $north] / 2 + 1}]]
    set west_shape [pin_shape $west]
    move_pin $west [pin_shape $east]
    move_pin $east $west_shape
  }

  east {
    # Middle of the east edge
    set bterm [lindex $north end]
    lassign [lrange [pin_shape $bterm] 1 end] x1 y1 x2 y2
    set layer [[[ord::get_db] getTech] findLayer M4]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach track [[$block findTrackGrid $layer] getGridY] {
      if {$track >= $middle} break
    }
    set half_width [expr {($x2 - $x1) / 2}]
    move_pin $bterm [list $layer [expr {[$die xMax] - ($y2 - $y1)}] [expr {$track - $half_width}] \
      [$die xMax] [expr {$track + $half_width}]]
  }

  other_pin {
    set lite {}
    foreach bterm [$block getBTerms] {
      if {[string match s_axil_* [$bterm getName]] && [[$bterm getBBox] yMin] == [$die yMin]} {
        lappend lite [list [$bterm getName] $bterm]
      }
    }
    if {[llength $lite] == 0} {
      error "no AXI4-Lite pin on the south edge of $::env(IN)"
    }
    set bterm [lindex [lsort -index 0 $lite] 0 1]

    # One track east
    lassign [pin_shape $bterm] layer x1 y1 x2 y2
    set tracks [[$block findTrackGrid $layer] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    move_pin $bterm [list $layer [expr {$x1 + $pitch}] $y1 [expr {$x2 + $pitch}] $y2]
  }

  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT)
