# Clock nets of a routing round (flow/reroute.tcl, flow/reroute_held.tcl)

# The nets that carry the CLOCK signal type, which the tree builder and the
# tree stage give every net of the tree, or that reach a clock pin, as a
# dict of name to dbNet. A net in touched (name to dbNet), the nets that the
# round routes again, must not be one of them.
proc round_clock_nets {block touched} {
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dict set clock_nets [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[dict exists $clock_nets $name]} {
      error "net $name to route again is a clock net"
    }
  }
  return $clock_nets
}
