TMU_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TMU_ROOT := $(abspath $(TMU_FLOW)/../..)
export TMU_FLOW

export PLATFORM        = asap7
export DESIGN_NAME     = tmu
export DESIGN_NICKNAME = tmu

# PARTITION VIEWS
# The partition flow writes the placed tmu_pipe's LEF and one Liberty file per corner here.
PIPE_VIEWS ?= $(TMU_ROOT)/build/tmu_pipe/results/asap7/tmu_pipe/base
export PIPE_VIEWS
PIPE_LEF    = $(PIPE_VIEWS)/tmu_pipe.lef
STAGE_LEF   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STAGE_LIB   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Before the partition has views, CI synthesises the top with tmu_pipe as a black box taken from its
# RTL ports (TOP_BLACKBOX = 1), which is enough for early sign-off of the constraints. The front end
# still wants every module that the partition's RTL names, so its SRAMs come in as Liberty cells.
ifeq ($(TOP_BLACKBOX),1)
export SYNTH_BLACKBOXES = tmu_pipe
export SYNTH_CANONICALIZE_TCL = $(TMU_FLOW)/blackbox.tcl
export ADDITIONAL_LEFS  = $(STAGE_LEF)
export ADDITIONAL_LIBS  = $(STAGE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
else
export ADDITIONAL_LEFS = $(PIPE_LEF) $(STAGE_LEF)
export ADDITIONAL_LIBS = $(PIPE_VIEWS)/tmu_pipe_slow.lib $(STAGE_LIB)
endif

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGE_LIB) $(PIPE_VIEWS)/tmu_pipe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGE_LIB) $(PIPE_VIEWS)/tmu_pipe_fast.lib

# SYNTHESIS
# flow/top.mk passes the top's own RTL as TOP_VERILOG.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(TOP_VERILOG)
export SDC_FILE           = $(TMU_ROOT)/constraints/tmu_flow.sdc
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# FLOORPLAN
# Die and core follow from the partition outline, the channel and the aspect ratio (floorplan.tcl).
export PRE_FLOORPLAN_TCL  = $(TMU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TMU_FLOW)/rows.tcl
export CHANNEL_UM         = 8.0
export DIE_ASPECT         = 1.2
export MACRO_PLACEMENT_TCL = $(TMU_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(TMU_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TMU_FLOW)/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY      = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TMU_ROOT)/flow/common/dont_use.tcl
# Every repair_design works to the SDC's slew and capacitance limits less these margins, which cover
# the step from estimated to routed parasitics.
export SLEW_MARGIN        = 15
export CAP_MARGIN         = 15
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# SCAN CHAINS
export TOP_SCAN        ?= 1
export SCAN_CHAINS      = 4
export SCAN_FIRST_PORT  = 16
export SCAN_EXCLUDE     = u_reset_sync.*

# LATER STAGES
# Each has its own file, so that a change there reruns that stage and the ones after it only.
include $(TMU_FLOW)/cts.mk
include $(TMU_FLOW)/route.mk
