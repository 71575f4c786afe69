# CHIP INTEGRATION HAND-OFF
# The hand-off reads each level's final database and writes nothing there. It does not bring the
# databases up to date, so run it after the flow or make signoff.
TOP_VARIANT     ?= eco_vt
HANDOFF_PIPE_DB ?= $(CURDIR)/build/tmu_pipe/results/asap7/tmu_pipe/eco
HANDOFF_TOP_DB  ?= $(CURDIR)/build/tmu/results/asap7/tmu/$(TOP_VARIANT)
HANDOFF_OUT     ?= $(CURDIR)/build/handoff
HANDOFF_THREADS := 2
HANDOFF_VT      := LVT RVT SLVT
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

HANDOFF_OPENROAD = openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
handoff_kit_corner = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))

# A session's output goes to its log, whose end is shown when it fails. $(1) log
handoff_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: handoff handoff-pipe handoff-top handoff-check handoff-pins
handoff handoff-pipe handoff-top handoff-check handoff-pins: SHELL := /bin/bash
handoff handoff-pipe handoff-top handoff-check handoff-pins: .SHELLFLAGS := -e -o pipefail -c

# DATABASE, NETLIST, GDS AND PARASITICS
# $(1) level, $(2) database folder
define handoff_copy
	test -f $(2)/6_final.odb && test -f $(2)/6_final.gds && test -f $(2)/6_final.v \
	  || { echo "handoff: $(2) holds no final database of $(1)"; exit 1; }
	rm -rf $(HANDOFF_OUT)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1)/logs $(HANDOFF_OUT)/$(1)/constraints $(HANDOFF_OUT)/$(1)/cells
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(2)/6_final.odb $(HANDOFF_OUT)/$(1)/$(1).odb
	cp $(2)/6_final.v $(HANDOFF_OUT)/$(1)/$(1).v
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_LEVEL_OUT=$(HANDOFF_OUT)/$(1) \
	  $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl $(call handoff_log,$(HANDOFF_OUT)/$(1)/logs/extract.log)
endef

# CONSTRAINTS BY MODE, CELL LIST AND MANIFEST
# $(1) level, $(2) database folder, $(3) and $(4) Liberty at the slow and fast corners, $(5) the files
# that the modes' SDC source
define handoff_finish
	$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_LEVEL_OUT=$(HANDOFF_OUT)/$(1) HANDOFF_MODE=$(mode) \
	    HANDOFF_SLOW_LIBS="$(3)" HANDOFF_FAST_LIBS="$(4)" \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(call handoff_log,$(HANDOFF_OUT)/$(1)/logs/sdc_$(mode).log);)
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(5) $(HANDOFF_OUT)/$(1)/constraints/
	cp scripts/cell_list.tcl $(HANDOFF_OUT)/$(1)/cells/
	tclsh scripts/cell_list.tcl $(HANDOFF_OUT)/$(1)/cells $(HANDOFF_VT) | tee $(HANDOFF_OUT)/$(1)/logs/cell_list.log
	tclsh scripts/cell_audit.tcl $(HANDOFF_OUT)/$(1)/cells $(HANDOFF_OUT)/$(1)/$(1).v \
	  | tee $(HANDOFF_OUT)/$(1)/logs/cell_audit.log
	python3 scripts/handoff_manifest.py $(1) $(2) $(HANDOFF_OUT)/$(1)
endef

# PARTITION
# Its LEF and Liberty are the ones that make pipe-views wrote from the same database and that the top
# was built and signed off with, so they are taken as they are.
HANDOFF_PIPE_VIEWS = tmu_pipe.lef $(foreach corner,$(HANDOFF_CORNERS),tmu_pipe_$(corner).lib)
handoff-pipe:
	$(call handoff_copy,tmu_pipe,$(HANDOFF_PIPE_DB))
	for view in $(HANDOFF_PIPE_VIEWS); do \
	  test $(HANDOFF_PIPE_DB)/$$view -nt $(HANDOFF_PIPE_DB)/6_final.odb \
	    || { echo "handoff: $$view is missing or older than the database (make pipe-views)"; exit 1; }; \
	  cp $(HANDOFF_PIPE_DB)/$$view $(HANDOFF_OUT)/tmu_pipe/; \
	done
	$(call handoff_finish,tmu_pipe,$(HANDOFF_PIPE_DB),$(call pipe_libs,SLOW),$(call pipe_libs,FAST),constraints/tmu_pipe.sdc)

# TOP
# Abstract and timing model from the flow SDC, with scan_en free so that the model holds the scan
# paths too. Each corner is written in a session with that corner alone, because with several loaded
# every view takes the slow clock-to-output.
handoff_top_libs = $(call pipe_setting,$(call handoff_kit_corner,$(1))_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB) \
  $(HANDOFF_OUT)/tmu_pipe/tmu_pipe_$(1).lib
handoff-top: handoff-pipe
	$(call handoff_copy,tmu,$(HANDOFF_TOP_DB))
	$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_LEVEL=tmu HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_LEVEL_OUT=$(HANDOFF_OUT)/tmu HANDOFF_CORNER=$(corner) \
	    HANDOFF_VIEWS_SDC=constraints/tmu_flow.sdc HANDOFF_LIBS="$(call handoff_top_libs,$(corner))" \
	    $(HANDOFF_OPENROAD) scripts/handoff_views.tcl $(call handoff_log,$(HANDOFF_OUT)/tmu/logs/views_$(corner).log);)
	$(call handoff_finish,tmu,$(HANDOFF_TOP_DB),$(call handoff_top_libs,slow),$(call handoff_top_libs,fast),constraints/tmu_budgets.sdc)

handoff: handoff-top

# TOP VIEWS AGAINST SIGN-OFF
# The top's netlist, SPEF and func SDC from the hand-off, with the partition's Liberty views, against
# the last full sign-off of the same database.
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/tmu
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_OUT)/tmu_pipe
handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_CHECK_VIEWS=$(HANDOFF_CHECK_VIEWS) \
	  HANDOFF_SS_LIBS="$(call pipe_setting,WC_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB)" \
	  HANDOFF_FF_LIBS="$(call pipe_setting,BC_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB)" \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	  2>&1 | tee $(HANDOFF_OUT)/handoff_check.log

# PIN TABLE OF THE INTEGRATION NOTE
handoff-pins:
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_DOC=doc/integration.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff_pins.tcl
