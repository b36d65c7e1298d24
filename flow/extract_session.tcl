# Extraction of a routed database in a session of its own, which writes
# the SPEF and no database (see flow/extract.tcl)
# Environment: IN, SPEF

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(IN)
extract_routed $::env(SPEF)
