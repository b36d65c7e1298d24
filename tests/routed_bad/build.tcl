# A copy of IN, written to OUT, that fails the SLVT, keep-out and routing
# layer targets of check_routed.tcl: 30% SLVT cells, shapes and a filler in
# the keep-out, its M4 obstruction gone, and wiring below M2 and above M7
# Usage: IN=<odb> OUT=<odb> openroad -no_init -exit tests/routed_bad/build.tcl

read_db $::env(IN)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Three cells in ten to their SLVT twins
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  if {[incr cells] % 10 < 3} {
    $inst swapMaster [$db findMaster $twin]
  }
}

# Keep-out corner, and no M4 obstruction
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set x [expr {[$box xMin] + 5000}]
set y [expr {[$box yMin] + 5000}]

# Wiring of a new net
# M3 to M4 and M1 to M2, all inside the keep-out, then M7 to M8 outside it
set net [odb::dbNet_create $block bad_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 4000}]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [expr {$x + 3000}] [expr {$y + 4000}]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint [expr {$x + 6000}] $y
$encoder addPoint [expr {$x + 8000}] $y
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [expr {$x + 8000}] [expr {$y + 3000}]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint 30000 30000
$encoder end

# Supply stripes on M3 across the keep-out and on M8
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M3] [expr {$x + 9000}] [$box yMin] [expr {$x + 9100}] [$box yMax] STRIPE
odb::dbSBox_create $swire [$tech findLayer M8] 10000 10000 40000 10500 STRIPE

# Pin on M4 and a filler inside the keep-out
set bpin [odb::dbBPin_create [odb::dbBTerm_create $net bad_pin]]
odb::dbBox_create $bpin [$tech findLayer M4] [expr {$x + 2000}] [expr {$y + 8000}] [expr {$x + 2500}] [expr {$y + 8500}]
$bpin setPlacementStatus PLACED
set filler [odb::dbInst_create $block [$db findMaster FILLER_ASAP7_75t_R] bad_filler]
$filler setLocation [expr {$x + 1000}] [expr {$y + 12000}]
$filler setPlacementStatus PLACED

write_db $::env(OUT)
