# Extraction of the routed wires, with the via resistances of the platform
#
# The technology LEF gives the cut layers no resistance, so an extraction
# without more counts every via as a short. Sign-off's extraction sets the
# cut resistances, and so does this one, with the platform's values from
# setRC.tcl (given there in kilohm). They are put back afterwards, so the
# database keeps the kit's technology as it is.
#
# An extraction changes the order of the wires in memory, and a database
# written after one carried wires that the detailed router read as some
# 570,000 violations (trials on run route-4), so no routing stage writes a
# database after an extraction. flow/extract_session.tcl runs it alone.

proc extract_routed {spef} {
  global platform
  set tech [ord::get_db_tech]
  set saved {}
  set input [open $platform/setRC.tcl]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohm]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "cut layer $name of setRC.tcl is not in the technology"
      }
      dict set saved $name [$layer getResistance]
      $layer setResistance [expr {$kilohm * 1000.0}]
    }
  }
  close $input
  if {[dict size $saved] == 0} {
    error "no via resistance found in $platform/setRC.tcl"
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  write_spef $spef
}
