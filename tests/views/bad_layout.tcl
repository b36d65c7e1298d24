# A copy of IN, written to OUT, that the view sessions must reject: the pin
# of irq moved inside the outline, and the wires of the net of
# m_axis_tdata[0] removed
# Usage: IN=<routed odb> OUT=<odb> openroad -no_init -exit tests/views/bad_layout.tcl

read_db $::env(IN)
set block [ord::get_db_block]

# irq off the die edge
set bterm [$block findBTerm irq]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[$box xMin] + 20000}]
set y 40000
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y [expr {$x + 24}] [expr {$y + 400}]
$bpin setPlacementStatus PLACED

# An unrouted output net
set net [[$block findBTerm {m_axis_tdata[0]}] getNet]
odb::dbWire_destroy [$net getWire]

write_db $::env(OUT)
