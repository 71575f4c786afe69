# GLOBAL ROUTE
# Repair on global-route parasitics took over 25 minutes here, most of it on hold buffers whose every
# insertion reroutes nets incrementally, and it stalled once. The tree stage repairs with a 20 ps setup
# margin instead, and the routed database gets a repair of its own where sign-off asks for one.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(TMU_FLOW)/grt_layers.tcl

# FINAL REPORT AND GDS
# The partitions come in as the partition's own GDS. The staging SRAMs have none.
export PRE_FINAL_REPORT_TCL = $(TMU_FLOW)/layer_rc.tcl
export ADDITIONAL_GDS       = $(PIPE_VIEWS)/6_final.gds
