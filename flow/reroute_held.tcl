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
proc encode_routes {file session_nets} {
  global block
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
      box {}
      net {
        set name [lindex $rest 0]
        if {![dict exists $session_nets $name]} {
          error "the scratch session routed $name, which is not one of its nets"
        }
        set net [dict get $session_nets $name]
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
# encoded here, the router's checker runs around them in a session of
# its own (flow/held_check.tcl) on this database, where the held nets are
# regular wires. When the route leaves violations, or the check finds
# markers between this session's wires and others, the next session routes
# only the nets that the markers name, on both sides, with every other wire
# held, the earlier sessions' new wires included; a session that routed
# everything again would meet the router's blind spot anew each time (44
# and then 29 markers in the third verification build). Up to ten
# sessions: release 1.2's ECO needed more than six, with 16, 11, 7 and 1
# markers in its third to sixth. A clock net stays held; the marker's place beside it is kept
# free of new wires in the next sessions instead: in the second
# verification build, 5 of the 44 markers were corner-spacing markers on M3
# between new wires and the wires of clock gate outputs.
set scratch $reroute_report.held
set python [file join [file dirname [info script]] held_route.py]
set checker [file join [file dirname [info script]] held_check.tcl]
set released {}
set keepouts {}
set to_route $touched
while 1 {
  foreach name [lsort [dict keys $to_route]] {
    set net [dict get $to_route $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  write_db $scratch.odb
  set channel [open $scratch.nets w]
  puts $channel [join [lsort [dict keys $to_route]] "\n"]
  close $channel
  set channel [open $scratch.keepouts w]
  foreach keepout $keepouts {
    puts $channel $keepout
  }
  close $channel

  incr attempts
  file delete $scratch.routes $scratch.drc $scratch.check
  puts "held routing, session $attempts: [dict size $to_route] nets, log in $scratch.$attempts.log"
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
  set boxes {}
  while {[gets $channel box_line] >= 0 && [regexp {^box (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+)$} $box_line -> x1 y1 x2 y2]} {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  close $channel
  if {![regexp {^violations ([0-9]+)$} $line -> violations]} {
    error "$scratch.routes starts with '$line', not a violation count"
  }
  if {[llength $boxes] == 0} {
    error "$scratch.routes gives no box to check"
  }

  # Markers of the router's violations, or else of the check of the encoded
  # wires: those that name a net of this session and a net outside it
  if {$violations == 0} {
    encode_routes $scratch.routes $to_route
    write_db $scratch.odb
    set status [catch {exec env IN=$scratch.odb BOXES=$boxes OUT=$scratch.check \
                         openroad -no_init -threads [thread_count] -exit $checker \
                         >$scratch.$attempts.check.log 2>@1} message]
    file delete $scratch.odb
    if {$status} {
      error "the check session failed, see $scratch.$attempts.check.log: $message"
    }
    set source $scratch.check
    set markers [lmap marker [read_markers $scratch.check] {
      set new [llength [lmap name [lindex $marker 1] {expr {[dict exists $to_route $name] ? $name : [continue]}}]]
      expr {$new && $new < [llength [lindex $marker 1]] ? $marker : [continue]}
    }]
    puts "session $attempts: check of [dict size $to_route] new wires in [llength $boxes] strips:\
      [llength $markers] markers between new and held wires"
    if {[llength $markers] == 0} break
    set next {}
  } else {
    set source $scratch.drc
    set markers [read_markers $scratch.drc]
    set next $to_route
  }

  # The next session routes every net that a marker names, the held ones
  # among them, except clock nets: a clock net stays held, and the marker's
  # box, 10 nm wider on every side, is kept free of new wires from then on.
  # After a route with violations it routes this session's nets again too.
  set held_named {}
  set new_keepouts 0
  foreach marker $markers {
    lassign $marker kind nets box
    set clocks 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "a marker in $source names $name, which is not in the database"
      }
      if {[dict exists $clock_nets $name]} {
        incr clocks
        continue
      }
      dict set next $name $net
      if {![dict exists $touched $name]} {
        dict set held_named $name $net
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
  puts "session $attempts: $violations violations, [llength $markers] markers; next session:\
    [dict size $next] nets, of them held until now: [lsort [dict keys $held_named]];\
    keep-outs beside clock wires added: $new_keepouts"
  if {[dict size $next] == 0 || $attempts >= 10} {
    error "$violations violations and [llength $markers] markers left after $attempts sessions, see $source"
  }
  dict for {name net} $held_named {
    dict set touched $name $net
    dict unset held_wires $name
    lappend released $name
  }
  set to_route $next
}
puts "held nets routed again: [llength $released] [lsort $released]"

# Every touched net with two pins or more has its wire, and every other wire
# is as it was.
set unrouted {}
set routed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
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
