# Clock tree insertion delay, skew and macro clock lead at one corner
# Usage: CORNER=SS|TT|FF DB=<odb> openroad -no_init -threads 4 -exit scripts/check_clock.tcl

set here [file dirname [info script]]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc stop {} {
  puts "check_clock: corner $::corner stopped after $::failures failures"
  exit 1
}

# Corner and database
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
  stop
}
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  fail "DB does not name a readable database"
  stop
}

# Libraries
# The macros have a typical view only, so every corner reads the same two.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(DB)
set block [ord::get_db_block]

# Constraints, with the clocks propagated
set clock_tree_built 1
read_sdc [file join $here .. constraints func.sdc]

# The figures below are printed in ps and the limits are in ps.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the session's time unit is not 1 ps"
  stop
}

# Parasitics
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets} {
  # Extraction leaves unrouted nets without parasitics, which would show as
  # early arrivals, so a partly routed database fails.
  if {$routed_nets < $signal_nets} {
    fail "[expr {$signal_nets - $routed_nets}] of $signal_nets signal nets have no wires"
  }
  set rules $platform/rcx_patterns.rules
  if {![file readable $rules]} {
    fail "extraction rules $rules are missing"
    stop
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef_channel [file tempfile spef check_clock.spef]
  close $spef_channel
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "parasitics corner $corner extracted routed_nets $routed_nets signal_nets $signal_nets"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics corner $corner placement routed_nets 0 signal_nets $signal_nets"
}

# Tree
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    incr clock_buffers
  }
}
puts "tree corner $corner clock_buffers $clock_buffers"
if {!$clock_buffers} {
  fail "no clock tree: $::env(DB) has no clkbuf_* buffers"
}

# Macro masters, left out of the register figures
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# A clock pin counts as reached by the tree when every clock on it is
# propagated and its arrival is a positive number.
proc arrival {pin} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return ""
  }
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      return ""
    }
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || !($time > 0.0 && $time < 1e6)} {
    return ""
  }
  return $time
}

# Register clock pins
# Every edge-triggered register is checked here, whether or not a clock
# reaches it, so a flop cut off the tree shows up as well.
set registers 0
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
  incr registers
  if {[arrival $pin] eq ""} {
    lappend unreached [get_full_name $pin]
  }
}
if {!$registers} {
  fail "no edge-triggered registers found"
}
if {[llength $unreached]} {
  foreach name [lrange $unreached 0 9] {
    puts "no propagated arrival at $name"
  }
  fail "[llength $unreached] of $registers register clock pins have no propagated arrival"
}

# Insertion delay and skew per clock
# Arrivals are the late rising ones, with the SDC's derates, which is what
# the tree stage placed the macros by.
foreach clock {clk axil_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set time [arrival $pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    fail "$clock: no register arrival, so no insertion delay or skew"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock %s corner %s registers %d insertion_min %.1f mean %.1f max %.1f skew %.1f" \
    $clock $corner [llength $arrivals] $low $mean($clock) $high [expr {$high - $low}]]
}

# Macro clock lead
# The hold budget at the macro inputs is about 60 ps, so at the slow corner
# each macro should be clocked 30 to 90 ps ahead of the clk register mean.
# At no corner may a macro be clocked after it.
set lead_min 30.0
set lead_max 90.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    fail "$name has no propagated arrival"
    continue
  }
  if {![info exists mean(clk)]} {
    fail "$name: no clk register mean to compare with"
    continue
  }
  set lead [expr {$mean(clk) - $time}]
  puts [format "macro %s corner %s net %s arrival %.1f lead %.1f" \
    $name $corner [[$iterm getNet] getName] $time $lead]
  if {$lead < 0.0} {
    fail [format "%s arrives %.1f ps after the clk register mean" $name [expr {-$lead}]]
  } elseif {$corner eq "SS" && ($lead < $lead_min || $lead > $lead_max)} {
    fail [format "%s leads the clk register mean by %.1f ps, outside %.0f to %.0f ps" \
      $name $lead $lead_min $lead_max]
  }
}
if {$macros != 13} {
  fail "found $macros macros instead of 13"
}

if {$failures} {
  puts "check_clock: corner $corner $failures failures"
  exit 1
}
puts "check_clock: corner $corner pass"
