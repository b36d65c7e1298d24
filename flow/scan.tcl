# Scan flip-flops in place of the plain ones, before placement

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both have only
# QN, so D, CLK and QN keep their nets. SE joins scan_en here and SI is
# stitched after placement. The masters differ in their pins, so each flop is
# made anew under its old name.
set replaced 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    lappend other "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
if {[llength $other]} {
  error "flip-flops without a scan version: [join $other {, }]"
}

global_connect

set report [open [file rootname $::env(OUT)].rpt w]
puts $report "scan_flops $replaced"
close $report

save
