# Routing round of the I/O ECO: only the changed nets are routed, every other
# wire is held
# Sourced by a session that has removed the fillers, made its changes,
# legalized the new cells and collected the nets to route again in touched
# (name to dbNet). Sets attempts, violations, clock_nets and
# clock_wires_moved, as flow/reroute.tcl does.
#
# The change order freezes the clock tree, and the ECO changes a few hundred
# nets. Routing every signal wire again (flow/reroute.tcl) moved the
# coupling of the kept clock wires all over the die: the latest register's
# clock moved by 2.5 ps at SS and 4.9 ps at FF in the release 1.1 run, and
# the router also moved 8 clock nets that it had been given as kept. The
# detailed router moves the wires of any regular net near the ones it
# routes, whatever their wire type or dont_touch, and leaves only special
# nets alone. So the routing runs in a scratch session
# (flow/held_route.py) on a copy of this database in which every routed
# net outside touched is special, and this session takes back only the new
# wires of the touched nets, opcode by opcode, each checked against the
# scratch session's own. Every other wire, the clock tree's included,
# stays exactly as it was.

set reroute_report [file rootname $::env(OUT)]
set attempts 0
set violations 0
set clock_nets {}
set clock_wires_moved 0

if {[dict size $touched] == 0} {
  puts "nets routed again: 0"
  return
}

# Clock nets, and none of them to route again
source [file join [file dirname [info script]] clock_nets.tcl]
set clock_nets [round_clock_nets $block $touched]

# A wire's opcodes and operands, with a block via's operand as its name
proc raw_wire {wire} {
  set raw {}
  if {$wire eq "NULL"} {
    return $raw
  }
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    set operand [$wire getData $i]
    if {($opcode & 0x1F) == 7} {
      set operand [[odb::dbVia_getVia [$wire getBlock] $operand] getName]
    }
    lappend raw "$opcode:$operand"
  }
  return $raw
}

# Every wire outside touched, to compare after the round
set held_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $touched [$net getName]]} continue
  dict set held_wires [$net getName] [raw_wire [$net getWire]]
}

# New wires of a scratch session, encoded into this database and read back
proc encode_routes {file} {
  global touched block
  set tech [$block getTech]
  set encoder [odb::dbWireEncoder]
  set routed 0
  set net NULL
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    set rest [lrange $fields 1 end]
    switch -- [lindex $fields 0] {
      violations -
      extent {}
      net {
        set name [lindex $rest 0]
        if {![dict exists $touched $name]} {
          error "the scratch session routed $name, which is not a touched net"
        }
        set net [dict get $touched $name]
        if {[$net getWire] ne "NULL"} {
          error "$name is routed twice in $file"
        }
        $encoder begin [odb::dbWire_create $net]
      }
      path {
        lassign $rest layer type
        set layer_object [$tech findLayer $layer]
        if {$layer_object eq "NULL" || $type ne "ROUTED"} {
          error "$name: path on '$layer' of type '$type' in $file"
        }
        $encoder newPath $layer_object ROUTED
      }
      point {
        # Three integers reach addPoint(x, y, ext): the Tcl binding matches
        # no integer to the property argument's uint32_t, so the forms with
        # a property fail. The read-back below shows the extension landed.
        $encoder addPoint {*}$rest
      }
      techvia {
        set via [$tech findVia [lindex $rest 0]]
        if {$via eq "NULL"} {
          error "$name: technology via [lindex $rest 0] is not in the database"
        }
        $encoder addTechVia $via
      }
      via {
        set via [$block findVia [lindex $rest 0]]
        if {$via eq "NULL"} {
          error "$name: via [lindex $rest 0] is not in the database"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$rest
      }
      raw {
        $encoder end
        if {[raw_wire [$net getWire]] ne $rest} {
          error "$name: the wire read back differs from the scratch session's"
        }
        incr routed
      }
      end {
        set net NULL
      }
      default {
        error "unknown line in $file: $line"
      }
    }
  }
  close $channel
  return $routed
}

# Markers of the router's report or its checker's: {kind nets box}, where
# box is {layer x1 y1 x2 y2} in database units
proc read_markers {file} {
  global dbu
  set markers {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      lappend markers [list $kind {} {}]
    } elseif {[regexp {^\s*srcs:} $line] && [llength $markers]} {
      # Names as the database holds them, bus-bit brackets escaped
      lset markers end 1 [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 bx1 by1 bx2 by2 layer] && [llength $markers]} {
      lset markers end 2 [list $layer {*}[lmap v [list $bx1 $by1 $bx2 $by2] {expr {round($v * $dbu)}}]]
    }
  }
  close $channel
  return $markers
}

# Scratch sessions
# The touched nets lose their wires and guides, and the scratch session
# gets the database and their names. A held wire can stand where a moved or
# new cell's pin must be reached: in the trials on the release 1.1 base, one
# M2 short between a port buffer's new net and a held signal wire stayed
# through every pass. And the router does not hold its new wires to the
# corner spacing of the held nets' special wires: the first verification
# build's sign-off found 43 corner-to-corner markers on M2 and M3 between
# new and held wires, where the router had reported none, and the router's
# checker in the scratch session, which keeps its view of the special
# wires, found none either (run eco-held-1). So once a session's wires are
# encoded here, the router's checker runs over their extent in a session of
# its own (flow/held_check.tcl) on this database, where the held nets are
# regular wires. After a session that leaves
# violations, or whose wires the check finds too close to held ones, every
# held signal net named joins the touched nets, and the round runs again,
# up to four sessions. A clock net stays held; the marker's place beside it
# is kept free of new wires in the next sessions instead: in the second
# verification build, 5 of the 44 markers were corner-spacing markers on M3
# between new wires and the wires of clock gate outputs.
set scratch $reroute_report.held
set python [file join [file dirname [info script]] held_route.py]
set checker [file join [file dirname [info script]] held_check.tcl]
set released {}
set keepouts {}
while 1 {
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  write_db $scratch.odb
  set channel [open $scratch.nets w]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
  set channel [open $scratch.keepouts w]
  foreach keepout $keepouts {
    puts $channel $keepout
  }
  close $channel

  incr attempts
  file delete $scratch.routes $scratch.drc $scratch.check
  puts "held routing, session $attempts: [dict size $touched] nets, log in $scratch.$attempts.log"
  set status [catch {exec env IN=$scratch.odb TOUCHED=$scratch.nets KEEPOUTS=$scratch.keepouts OUT=$scratch.routes \
                       FLOW=[file dirname [info script]] THREADS=[thread_count] \
                       openroad -python -exit $python >$scratch.$attempts.log 2>@1} message]
  file delete $scratch.odb
  if {$status} {
    if {[file exists $scratch.$attempts.log]} {
      puts [exec tail -n 20 $scratch.$attempts.log]
    }
    error "the scratch routing session failed, see $scratch.$attempts.log: $message"
  }
  puts [exec grep {^held route: } $scratch.$attempts.log]
  set channel [open $scratch.routes]
  gets $channel line
  gets $channel extent_line
  close $channel
  if {![regexp {^violations ([0-9]+)$} $line -> violations]} {
    error "$scratch.routes starts with '$line', not a violation count"
  }
  if {![regexp {^extent (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+)$} $extent_line -> x1 y1 x2 y2]} {
    error "$scratch.routes gives no extent but '$extent_line'"
  }

  # Nets named by the router's violations, or else by the check of the
  # encoded wires: every net of each marker that names a touched net
  set markers {}
  if {$violations == 0} {
    set routed [encode_routes $scratch.routes]
    write_db $scratch.odb
    set status [catch {exec env IN=$scratch.odb BOX=[list $x1 $y1 $x2 $y2] OUT=$scratch.check \
                         openroad -no_init -threads [thread_count] -exit $checker \
                         >$scratch.$attempts.check.log 2>@1} message]
    file delete $scratch.odb
    if {$status} {
      error "the check session failed, see $scratch.$attempts.check.log: $message"
    }
    set source $scratch.check
    set all [read_markers $scratch.check]
    set markers [lmap marker $all {
      set new [llength [lmap name [lindex $marker 1] {expr {[dict exists $touched $name] ? $name : [continue]}}]]
      expr {$new && $new < [llength [lindex $marker 1]] ? $marker : [continue]}
    }]
    puts "session $attempts: check of $routed new wires over ($x1 $y1) ($x2 $y2):\
      [llength $markers] markers between new and held wires"
    if {[llength $markers] == 0} break
  } else {
    set source $scratch.drc
    set markers [read_markers $scratch.drc]
  }

  # A held signal net that a marker names is routed again. A clock net
  # stays held: the marker's box, 10 nm wider on every side, is kept free
  # of new wires in the next sessions.
  set named {}
  set new_keepouts 0
  foreach marker $markers {
    lassign $marker kind nets box
    set clocks 0
    foreach name $nets {
      if {[dict exists $clock_nets $name]} {
        incr clocks
      } elseif {![dict exists $touched $name]} {
        dict set named $name 1
      }
    }
    if {$clocks} {
      if {[llength $box] != 5} {
        error "a marker in $source names a clock net but has no box: $marker"
      }
      lassign $box layer bx1 by1 bx2 by2
      set wider [expr {round(0.010 * $dbu)}]
      lappend keepouts [list $layer [expr {$bx1 - $wider}] [expr {$by1 - $wider}] [expr {$bx2 + $wider}] [expr {$by2 + $wider}]]
      incr new_keepouts
    }
  }
  puts "session $attempts: $violations violations, [llength $markers] markers, held nets named:\
    [lsort [dict keys $named]], keep-outs beside clock wires added: $new_keepouts"
  if {[dict size $named] + $new_keepouts == 0 || $attempts >= 4} {
    error "$violations violations and [llength $markers] markers left after $attempts sessions, see $source"
  }
  foreach name [dict keys $named] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "a marker in $source names $name, which is not in the database"
    }
    dict set touched $name $net
    dict unset held_wires $name
    lappend released $name
  }
}
puts "held nets routed again: [llength $released] [lsort $released]"

# Every touched net with two pins or more has its wire, and every other wire
# is as it was.
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
set moved {}
set moved_clocks {}
dict for {name raw} $held_wires {
  if {[raw_wire [[$block findNet $name] getWire]] ne $raw} {
    lappend moved $name
    if {[dict exists $clock_nets $name]} {
      lappend moved_clocks $name
    }
  }
}
set clock_wires_moved [llength $moved_clocks]
puts "held routing: $routed nets routed, $violations violations;\
  [dict size $held_wires] other nets held, of them [dict size $clock_nets] clock nets,\
  [llength $moved] moved, $clock_wires_moved clock nets moved"
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}
if {[llength $moved]} {
  error "[llength $moved] held wires changed: [lrange $moved 0 9]"
}
