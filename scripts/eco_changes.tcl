# Standard cells that an ECO adds, removes, resizes or moves, against a limit
# Usage: BASE=<odb> ECO=<odb> openroad -no_init -exit scripts/eco_changes.tcl

set limit_pct 4.0

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {BASE ECO} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable database"
  }
}

# Taps, fill and ties
# A cell is left out by its LEF class (well tap, spacer, tie high or low,
# end cap, or no core cell at all) or, where a LEF gives a plain CORE class,
# by the kit's names TAPCELL, FILLER, DECAP, TIEHI and TIELO. Macros are
# left out too.
proc kind {master} {
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $name]} {
    return tie
  }
  if {![string match CORE* $type]} {
    return other
  }
  return cell
}

# Name, master, origin and orientation of each standard cell
proc cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no design"
  }
  set found {}
  set left_out {}
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind ne "cell"} {
      dict incr left_out $kind
      continue
    }
    dict set found [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  puts "$path: [dict size $found] standard cells, left out: $left_out"
  return $found
}

set base [cells $::env(BASE)]
set eco [cells $::env(ECO)]
if {[dict size $base] == 0} {
  fail "the base database has no standard cells"
}

# Comparison by instance name
# A renamed cell counts as removed and added.
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
  }
}
dict for {name cell} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
    continue
  }
  lassign $cell master location orient
  lassign [dict get $eco $name] eco_master eco_location eco_orient
  if {$master ne $eco_master} {
    lappend resized $name
  }
  if {$location ne $eco_location || $orient ne $eco_orient} {
    lappend moved $name
  }
}

# A cell both resized and moved counts once.
set changed [llength [lsort -unique [concat $added $removed $resized $moved]]]
set share [expr {100.0 * $changed / [dict size $base]}]

foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  set first [lrange [lsort $names] 0 2]
  puts [format "%-8s %6d%s" $label [llength $names] [expr {[llength $first] ? ", first [join $first {, }]" : ""}]]
}
set message [format "%d of %d standard cells changed, %.2f%%, limit %.1f%%" \
  $changed [dict size $base] $share $limit_pct]
if {$share > $limit_pct} {
  fail $message
}
puts "pass  $message"
