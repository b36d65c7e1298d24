# Written views read back into the tools: constraints, abstract and Liberty
# Usage: CORNER=TT DB=<odb> OUT=<views folder> openroad -no_init -threads 1 -exit scripts/views_readback.tcl

source [file join [file dirname [info script]] views_open.tcl]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Constraints of the function mode on the typical parasitics
read_spef $out/ansd_top.TT.spef
read_sdc $out/ansd_top.func.sdc
foreach clock {clk axil_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "ansd_top.func.sdc defines no $clock"
  }
}
puts [format "views: read back TT function mode, worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Abstract
read_lef $out/ansd_top.lef
set master [[ord::get_db] findMaster ansd_top]
if {$master eq "NULL"} {
  stop "ansd_top.lef holds no macro ansd_top"
}
set pins [llength [$master getMTerms]]
if {$pins != [llength [$block getBTerms]]} {
  stop "ansd_top.lef has $pins pins for [llength [$block getBTerms]] ports"
}

# Liberty, every signal port in each corner's model
foreach model {SS TT FF} {
  read_liberty $out/ansd_top.$model.lib
  set missing {}
  foreach port $ports {
    if {[get_lib_pins -quiet ansd_top_$model/ansd_top/$port] eq ""} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    stop "ansd_top.$model.lib lacks [llength $missing] ports, first [lrange $missing 0 2]"
  }
}
puts "views: read back the constraints, the abstract of $pins pins and three models of [llength $ports] ports"
