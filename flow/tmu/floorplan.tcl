# The floorplan's own repair resizes cells without reading DONT_USE_CELLS.
source $::env(TMU_FLOW)/../common/dont_use.tcl
source $::env(TMU_FLOW)/scan.tcl

# DIE AND CORE
# The partitions sit 2x2 with a plain channel between the columns and the spine between the rows.
# The spine must hold the staging SRAMs with their halos and a row of cells above and below. The die
# is then as small as the aspect ratio allows: when two partitions and the channel are wider than
# the aspect ratio needs, the spine grows; when they are narrower, the columns move in from the west
# and east edges by equal margins.

if {$::env(CHANNEL_UM) > 12.0} {
  utl::error FLW 912 "channel of $::env(CHANNEL_UM) um is over 12 um"
}

set block [ord::get_db_block]
set pipe_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_pipe"} {
    set pipe_master [$inst getMaster]
  }
}
if {$pipe_master eq ""} {
  utl::error FLW 910 "no tmu_pipe instance in the netlist"
}
set pipe_width [ord::dbu_to_microns [$pipe_master getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe_master getHeight]]
set stage_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
set spine_least [expr {$stage_height + 2 * ($::env(MACRO_ROWS_HALO_Y) + 0.54)}]

# place_macro moves each partition by up to one M5 pitch (48 nm) to put its pins on the top's
# tracks, which the die width allows for.
set columns [expr {2 * $pipe_width + $::env(CHANNEL_UM) + 0.048}]
set die_height [expr {ceil(max($columns / $::env(DIE_ASPECT), 2 * $pipe_height + $spine_least) / 0.27) * 0.27}]
set die_width [expr {round($die_height * $::env(DIE_ASPECT) / 0.054) * 0.054}]
if {$die_width < $columns} {
  set die_width [expr {ceil($columns / 0.054) * 0.054}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 913 [format "die %.3f x %.3f um, spine %.3f um, side margins %.3f um" $die_width $die_height \
  [expr {$die_height - 2 * $pipe_height}] [expr {($die_width - $columns) / 2}]]
