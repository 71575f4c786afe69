set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_LEVEL_OUT)

read_db $database/6_final.odb

# VIA RESISTANCE
# The flow's databases already hold the kit's cut resistances (setRC.tcl, in kohm). They are set again
# so that a database saved by another session extracts alike. M8 and M9 carry only supply nets.
set tech [ord::get_db_tech]
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    puts [format "cut %s: %.1f ohm" $via [expr {1000.0 * $kilohms}]]
  }
}
close $channel

# EXTRACTION
# ASAP7 has one set of extraction rules, so one extraction serves every corner under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/${level}_slow.spef
foreach corner {typ fast} {
  file copy -force $out/${level}_slow.spef $out/${level}_$corner.spef
}
