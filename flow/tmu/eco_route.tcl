# DETAILED ROUTE OF THE ROUTED ECO
# Reads the repaired database with the global routes of its changed nets (eco.tcl), routes it and
# fills it. On a routed database the detailed router can stop with DRT-1231, a pin without an access
# point, on a net that the repair did not touch (toproute7: the SE pin of a miss-queue flop). The
# recipe in flow/top.mk then starts this stage again with that pin in TMU_ECO_PINS, and the nets on
# the listed pins lose their wires too before the route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_routed.sdc
set block [ord::get_db_block]

set pins_file $::env(RESULTS_DIR)/6_0_eco_pins.txt
if {[file exists $pins_file]} {
  set channel [open $pins_file r]
  foreach pin_name [split [string trim [read $channel]] "\n"] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 973 "ECO route: no net on pin $pin_name"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 974 "ECO route: net [$net getName] on $pin_name rerouted after DRT-1231"
  }
  close $channel
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
