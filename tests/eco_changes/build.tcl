# A copy of IN, written to OUT, that eco_changes.tcl must reject against IN:
# every twentieth standard cell one site to the east, two resized, one new
# and one removed
# Usage: IN=<odb> OUT=<odb> openroad -no_init -exit tests/eco_changes/build.tcl

read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}

# Moved
set index 0
foreach inst $cells {
  if {[incr index] % 20 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
  }
}

# Resized, new and removed
set resized 0
foreach inst $cells {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
    if {[incr resized] == 2} break
  }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] bad_buffer]
$buffer setLocation {*}[[lindex $cells 1] getLocation]
$buffer setPlacementStatus PLACED
odb::dbInst_destroy [lindex $cells 0]

write_db $::env(OUT)
