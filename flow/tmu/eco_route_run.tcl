# DETAILED ROUTE OF THE ROUTED ECO, IN A SESSION OF ITS OWN
# Reads the database that the ECO's repair wrote (6_0_eco_route_in.odb, a copy of 6_0_eco_placed.odb
# or the one that an earlier attempt wrote) and the list of nets whose wires are destroyed, and routes
# them step by step (eco_route.tcl). A stop on DRT-1231 destroys the wires of the named pins' nets,
# writes the database and the list again and ends with FLW-0968, on which the round's make recipe
# starts a fresh session; a pin named a second time, or any other error, ends the round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_route_in.odb 6_0_routed.sdc
source $::env(TMU_FLOW)/eco_route.tcl

set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/6_0_eco_nets.txt
set channel [open $list_file]
set nets [split [string trim [read $channel]] \n]
close $channel
set named_file $::env(RESULTS_DIR)/6_0_eco_named_pins.txt
set named {}
if {[file exists $named_file]} {
  set channel [open $named_file]
  set named [split [string trim [read $channel]] \n]
  close $channel
}
utl::info FLW 969 "ECO route: [llength $nets] nets to route, [llength $named] pins named by earlier attempts"

set route [eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt $nets]
set pins [dict get $route pins]
if {[llength $pins]} {
  foreach pin $pins {
    if {[lsearch -exact $named $pin] >= 0} {
      utl::error FLW 958 "ECO route: pin $pin lost its access point again after its net was routed again"
    }
    lappend named $pin
    set net [eco_pin_net $block $pin]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend nets [$net getName]
    utl::warn FLW 984 "ECO route: $pin has no access point; the wires of [$net getName] are destroyed"
  }
  set channel [open $list_file w]
  puts $channel [join [lsort -unique $nets] \n]
  close $channel
  set channel [open $named_file w]
  puts $channel [join $named \n]
  close $channel
  write_db $::env(RESULTS_DIR)/6_0_eco_route_in.odb
  utl::error FLW 968 "ECO route: stopped on DRT-1231 at $pins after [dict get $route seconds] s; routing again in a fresh session"
}
if {[dict get $route violations] != 0} {
  utl::warn FLW 985 "ECO route: [dict get $route violations] router violations left after [dict get $route steps] steps"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 959 "ECO route: [llength $named] pins named by DRT-1231 in all: $named"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
