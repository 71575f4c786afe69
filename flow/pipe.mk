PIPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PIPE_CONFIG := $(PIPE_ROOT)/flow/tmu_pipe/config.mk
PIPE_WORK := $(PIPE_ROOT)/build/tmu_pipe
PIPE_RESULTS := $(PIPE_WORK)/results/asap7/tmu_pipe/base
PIPE_LOGS := $(PIPE_WORK)/logs/asap7/tmu_pipe/base
PIPE_CELLS := $(PIPE_WORK)/cells
PIPE_STAMPS := $(PIPE_WORK)/stamps
PIPE_VT := LVT RVT SLVT
PIPE_CORES := 6

FLOW_HOME ?= /opt/orfs/flow
PIPE_PYTHON ?= $(or $(PYTHON_EXE),python3)

PIPE_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(PIPE_CONFIG) WORK_HOME=$(PIPE_WORK) NUM_CORES=$(PIPE_CORES) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(PIPE_CELLS)/dont_use_cells.txt)"
PIPE_OPENROAD = openroad -exit -no_splash -no_init -threads $(PIPE_CORES)
PIPE_PRINT = $(MAKE) -s -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(PIPE_CONFIG) WORK_HOME=$(PIPE_WORK)
pipe_libs = $$($(PIPE_PRINT) print-$(1)_LIB_FILES | sed 's/^[^:]*: *//')

# INPUTS OF EACH STAGE
PIPE_RTL = $(PIPE_ROOT)/rtl/tmu_pkg.sv $(sort $(wildcard $(PIPE_ROOT)/rtl/tmu_pipe*.sv)) \
  $(PIPE_ROOT)/rtl/tmu_sram_data.sv $(PIPE_ROOT)/rtl/tmu_sram_tag.sv $(PIPE_ROOT)/rtl/tmu_clock_gate.sv
PIPE_SDC = $(wildcard $(PIPE_ROOT)/constraints/tmu_pipe*.sdc)
PIPE_SYNTH_INPUTS = $(PIPE_RTL) $(PIPE_SDC) $(PIPE_CONFIG) $(PIPE_ROOT)/flow/pipe.mk \
  $(PIPE_ROOT)/scripts/cell_list.tcl $(PIPE_ROOT)/scripts/cell_audit.tcl $(PIPE_ROOT)/flow/common/scan_swap.tcl
PIPE_FLOORPLAN_INPUTS = $(PIPE_RESULTS)/1_synth.odb $(PIPE_RESULTS)/1_synth.sdc $(PIPE_CONFIG) \
  $(PIPE_ROOT)/flow/common/dont_use.tcl $(PIPE_ROOT)/flow/common/taps.tcl \
  $(PIPE_ROOT)/flow/tmu_pipe/pins.tcl $(PIPE_ROOT)/flow/tmu_pipe/macros.tcl $(PIPE_ROOT)/flow/tmu_pipe/pdn.tcl
PIPE_GLOBAL_INPUTS = $(PIPE_RESULTS)/2_floorplan.odb $(PIPE_RESULTS)/2_floorplan.sdc $(PIPE_CONFIG)
PIPE_PLACE_INPUTS = $(PIPE_RESULTS)/3_3_place_gp.odb $(PIPE_CONFIG) $(PIPE_ROOT)/flow/common/dont_use.tcl \
  $(PIPE_ROOT)/flow/tmu_pipe/report_place.tcl
PIPE_VIEWS_INPUTS = $(PIPE_RESULTS)/3_place.odb $(PIPE_SDC) $(PIPE_ROOT)/flow/tmu_pipe/views.tcl

# A stage reruns when the content of its inputs or the tool versions change,
# whatever the file dates say. The hash is taken before the stage runs and
# kept once it has passed. $(1) is the stage, $(2) its inputs, $(3) the
# database it leaves behind.
pipe_hash = { openroad -version; yosys -V; cat $(1); } 2>/dev/null | sha256sum | cut -c1-64
pipe_begin = hash=$$($(call pipe_hash,$(2))); \
  if test -f $(3) && test "$$hash" = "$$(cat $(PIPE_STAMPS)/$(1) 2>/dev/null)"; then \
    echo "pipe-$(1): inputs unchanged"; \
  else \
    set -e; mkdir -p $(PIPE_STAMPS) $(PIPE_LOGS); rm -f $(PIPE_STAMPS)/$(1);
pipe_end = echo $$hash > $(PIPE_STAMPS)/$(1); fi

PIPE_TARGETS = pipe-synth pipe-floorplan pipe-global-place pipe-place pipe-views pipe-gate pipe-check \
  pipe-picture pipe-clean
.PHONY: $(PIPE_TARGETS)
$(PIPE_TARGETS): SHELL := /bin/bash
$(PIPE_TARGETS): .SHELLFLAGS := -o pipefail -c

# SYNTHESIS, SCAN SWAP AND CELL AUDIT
pipe-synth:
	@$(call pipe_begin,synth,$(PIPE_SYNTH_INPUTS),$(PIPE_RESULTS)/1_synth.odb) \
	  tclsh $(PIPE_ROOT)/scripts/cell_list.tcl $(PIPE_CELLS) $(PIPE_VT); \
	  $(PIPE_ORFS) do-yosys-canonicalize do-yosys do-1_synth; \
	  tclsh $(PIPE_ROOT)/scripts/cell_audit.tcl $(PIPE_CELLS) $(PIPE_RESULTS)/1_2_yosys.v | tee $(PIPE_LOGS)/1_4_cell_audit.log; \
	  $(call pipe_end,synth)

# FLOORPLAN, MACROS, PINS, TAPS AND GRID
pipe-floorplan: pipe-synth
	@$(call pipe_begin,floorplan,$(PIPE_FLOORPLAN_INPUTS),$(PIPE_RESULTS)/2_floorplan.odb) \
	  $(PIPE_ORFS) do-floorplan; \
	  $(call pipe_end,floorplan)

# GLOBAL PLACEMENT
pipe-global-place: pipe-floorplan
	@$(call pipe_begin,global_place,$(PIPE_GLOBAL_INPUTS),$(PIPE_RESULTS)/3_3_place_gp.odb) \
	  $(PIPE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	  $(call pipe_end,global_place)

# The CI gate: the flow through global placement, then its checks
pipe-gate: pipe-global-place
	cd $(PIPE_ROOT) && PIPE_RESULTS=$(PIPE_RESULTS) PIPE_LIBS="$(call pipe_libs,SLOW)" \
	  $(PIPE_OPENROAD) $(PIPE_ROOT)/scripts/pipe_gate.tcl 2>&1 | tee $(PIPE_LOGS)/3_9_gate.log

# RESIZING, DETAILED PLACEMENT AND TIMING REPAIR
# The repaired database replaces 3_place.odb, so that the clock tree starts
# from it.
pipe-place: pipe-global-place
	@$(call pipe_begin,place,$(PIPE_PLACE_INPUTS),$(PIPE_RESULTS)/3_place.odb) \
	  $(PIPE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing; \
	  cp $(PIPE_RESULTS)/3_6_place_repair_timing.odb $(PIPE_RESULTS)/3_place.odb; \
	  cd $(PIPE_ROOT) && PIPE_RESULTS=$(PIPE_RESULTS) PIPE_LIBS="$(call pipe_libs,SLOW)" PIPE_FAST_LIBS="$(call pipe_libs,FAST)" \
	    FLOW_HOME=$(FLOW_HOME) \
	    $(PIPE_OPENROAD) $(PIPE_ROOT)/flow/tmu_pipe/report_place.tcl | tee $(PIPE_LOGS)/3_7_report_place.log; \
	  tclsh $(PIPE_ROOT)/scripts/cell_audit.tcl $(PIPE_CELLS) $(PIPE_RESULTS)/3_place.odb | tee $(PIPE_LOGS)/3_8_cell_audit.log; \
	  $(call pipe_end,place)

# TIMING VIEWS AND ABSTRACT FOR THE TOP
# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow clock-to-output.
pipe-views: pipe-place
	@$(call pipe_begin,views,$(PIPE_VIEWS_INPUTS),$(PIPE_RESULTS)/tmu_pipe.lef) \
	  cd $(PIPE_ROOT); \
	  PIPE_RESULTS=$(PIPE_RESULTS) PIPE_CORNER=slow PIPE_LIBS="$(call pipe_libs,SLOW)" FLOW_HOME=$(FLOW_HOME) \
	    $(PIPE_OPENROAD) flow/tmu_pipe/views.tcl | tee $(PIPE_LOGS)/7_views_slow.log; \
	  PIPE_RESULTS=$(PIPE_RESULTS) PIPE_CORNER=fast PIPE_LIBS="$(call pipe_libs,FAST)" FLOW_HOME=$(FLOW_HOME) \
	    $(PIPE_OPENROAD) flow/tmu_pipe/views.tcl | tee $(PIPE_LOGS)/7_views_fast.log; \
	  PIPE_RESULTS=$(PIPE_RESULTS) PIPE_CORNER=typ PIPE_LIBS="$(call pipe_libs,TYP)" FLOW_HOME=$(FLOW_HOME) \
	    $(PIPE_OPENROAD) flow/tmu_pipe/views.tcl | tee $(PIPE_LOGS)/7_views_typ.log; \
	  $(call pipe_end,views)

# FLOORPLAN AND SCAN CHECK OF THE PLACED DATABASE
pipe-check: pipe-place
	cd $(PIPE_ROOT) && $(PIPE_PYTHON) scripts/check_floorplan.py --placed $(PIPE_RESULTS)/3_place.odb \
	  --synth $(PIPE_RESULTS)/1_synth.odb --config $(PIPE_CONFIG)

# PICTURE OF THE PLACEMENT
PIPE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
pipe-picture: pipe-place
	echo 'read_db $(PIPE_RESULTS)/3_place.odb; write_def $(PIPE_WORK)/3_place.def' > $(PIPE_WORK)/write_def.tcl
	$(PIPE_OPENROAD) $(PIPE_WORK)/write_def.tcl
	$(PIPE_PYTHON) $(PIPE_ROOT)/scripts/layout_picture.py $(PIPE_WORK)/3_place.def $(PIPE_ROOT)/runs/tmu_pipe_place.png 1000 $(PIPE_LEFS)

pipe-clean:
	rm -rf $(PIPE_WORK)
