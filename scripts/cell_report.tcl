# Placed standard cells by origin
# Usage: DB=<odb> openroad -no_init -threads 4 -exit scripts/cell_report.tcl
# Instance names tell the origin: the flow's tools name what they add by a
# fixed prefix, and synthesis and the RTL name the rest.

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  puts "cell_report: FAIL: DB does not name a readable database"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

set classes {
  tap        {^(TAP_|PHY_)}
  hold       {^hold[0-9]}
  tree       {^(clkbuf_|clkload[0-9]|delaybuf_|leaf_split_[0-9]|clock_delay_[0-9]+$|clock_gate_copy_[0-9]+$|macro_clock_[0-9]+_buffer$|axil_gate_clock_buffer$)}
  ports      {^(input|output)[0-9]}
  repair     {^(slew_split_|wire|load_slew|max_cap|max_length|rebuffer|split|clone|place|gate_clone|fanout)[0-9]}
  logic      {.}
}

set counts {}
set fill 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    incr fill
    continue
  }
  set name [$inst getName]
  foreach {class pattern} $classes {
    if {[regexp $pattern $name]} {
      dict incr counts $class
      break
    }
  }
}

set placed 0
foreach {class pattern} $classes {
  if {![dict exists $counts $class]} {
    dict set counts $class 0
  }
  if {$class ne "tap"} {
    incr placed [dict get $counts $class]
  }
}
set added [expr {[dict get $counts hold] + [dict get $counts tree] + [dict get $counts repair]}]

puts "cells of $::env(DB)"
foreach {class pattern} $classes {
  puts [format "  %-8s %7d" $class [dict get $counts $class]]
}
puts [format "  %-8s %7d" fill $fill]
puts [format "  %-8s %7d" macros $macros]
puts [format "placed standard cells, taps and fill left out: %d" $placed]
puts [format "without hold buffers: %d" [expr {$placed - [dict get $counts hold]}]]
puts [format "without hold buffers, tree and repair cells: %d" [expr {$placed - $added}]]
