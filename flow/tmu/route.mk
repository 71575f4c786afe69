# GLOBAL ROUTE
# Slew, capacitance, setup and hold are repaired again on global-route parasitics, and the touched nets
# are routed again incrementally, so that the detailed route starts from a repaired database.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL   = $(TMU_FLOW)/grt_layers.tcl

# DETAILED ROUTE
# A marker report after every pass, to see where the router spends its passes.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# FINAL REPORT AND GDS
# The partitions come in as the partition's own GDS. The staging SRAMs have none.
export PRE_FINAL_REPORT_TCL = $(TMU_FLOW)/layer_rc.tcl
export ADDITIONAL_GDS       = $(PIPE_VIEWS)/6_final.gds
