TOP_BUILD   ?= $(CURDIR)/build/tmu
# The final database is the threshold-voltage ECO on the first round (eco_vt), the routed ECO's first
# round (eco), its second round (eco_r2) or the routed database before it (base). The default is eco_vt:
# the second round stops in its repair on toproute11 eco (RSZ-0074, runs/tmu_route.rst, "Routed ECO of
# toproute11"), and the first round's last misses lie on a wire that only swaps which keep it can mend.
TOP_VARIANT ?= eco_vt
# Threads, pinned so that runs repeat: 8 for the stages up to global routing, 14 for the detailed
# routes of the route and ECO stages, which take most of the top's time and run alone.
TOP_CORES   := 8
TOP_ROUTE_CORES := 14
TOP_VT      := LVT RVT SLVT
PIPE_BASE   := $(CURDIR)/build/tmu_pipe/results/asap7/tmu_pipe/eco
PIPE_VIEWS  ?= $(PIPE_BASE)
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/tmu/base
TOP_REPORTS  = $(TOP_BUILD)/reports/asap7/tmu/base
TOP_LOGS     = $(TOP_BUILD)/logs/asap7/tmu/base
TOP_STAMPS   = $(TOP_BUILD)/stamps
TOP_CELLS    = $(TOP_BUILD)/cells

# The partitions' RTL and their SRAM wrappers stay out, because tmu_pipe is a black box here.
TOP_PIPE_RTL = $(wildcard rtl/tmu_pipe*.sv) rtl/tmu_sram_data.sv rtl/tmu_sram_tag.sv
TOP_VERILOG ?= $(abspath $(filter-out $(TOP_PIPE_RTL),$(wildcard rtl/*.sv)))
TOP_SDC      = constraints/tmu_flow.sdc constraints/tmu_budgets.sdc
TOP_VIEWS    = $(PIPE_VIEWS)/tmu_pipe.lef $(PIPE_VIEWS)/tmu_pipe_slow.lib $(PIPE_VIEWS)/tmu_pipe_fast.lib

# ORFS runs in the repository root, because the SDC files source each other by relative path. The
# platform sets its own DONT_USE_CELLS, so the approved list must come in on the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tmu/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  PIPE_VIEWS=$(PIPE_VIEWS) TOP_VERILOG="$(TOP_VERILOG)" \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(TOP_CELLS)/dont_use_cells.txt)"

# A stage reruns only when the content of its inputs changes, whatever their dates or folders: its
# stamp holds the hash of the inputs' content and the tool versions, and is rewritten only when that
# hash moves. The hash goes first to a file of the shell's own, so that two makes that check the same
# stamp at once (make signoff runs the partition's sign-off beside the top's build) do not race.
# $(1) stage, $(2) input files, $(3) settings that count as inputs
define top_stamp
$(TOP_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$BASHPID; { openroad -version; yosys -V; echo '$(3)'; sha256sum $(2) | cut -d' ' -f1; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "top: $(1) inputs changed"; fi
endef

.PHONY: FORCE top-synth top-synth-blackbox top-floorplan top-place top-scan top-cts top-grt top-route top-eco-route top-eco top-eco-r2 top-eco-vt \
  top-picture top-route-picture
FORCE:

# SYNTHESIS AND CELL AUDIT
$(eval $(call top_stamp,synth,$(TOP_VERILOG) $(TOP_SDC) $(TOP_VIEWS) flow/tmu/config.mk scripts/cell_list.tcl scripts/cell_audit.tcl,$(TOP_VT)))

# With the partition flow in the same make, its views are brought up to date first.
ifeq ($(PIPE_VIEWS),$(PIPE_BASE))
$(TOP_STAMPS)/synth.sha: pipe-views
$(TOP_VIEWS): pipe-views ;
endif

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	tclsh scripts/cell_list.tcl $(TOP_CELLS) $(TOP_VT)
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	tclsh scripts/cell_audit.tcl $(TOP_CELLS) $(TOP_RESULTS)/1_2_yosys.v | tee $(TOP_LOGS)/1_4_cell_audit.log

$(TOP_RESULTS)/1_synth.sdc: $(TOP_RESULTS)/1_synth.odb

top-synth: $(TOP_RESULTS)/1_synth.odb

# SYNTHESIS WITH THE PARTITIONS AS BLACK BOXES
# For early sign-off in CI, where the partition runs only through global placement and has no views.
TOP_BLACKBOX_BUILD = $(TOP_BUILD)/blackbox
TOP_BLACKBOX_NETLIST = $(TOP_BLACKBOX_BUILD)/results/asap7/tmu/base/1_2_yosys.v
TOP_BLACKBOX_VERILOG ?= $(abspath $(wildcard rtl/*.sv))
$(eval $(call top_stamp,blackbox,$(TOP_BLACKBOX_VERILOG) $(TOP_SDC) flow/tmu/config.mk flow/tmu/blackbox.tcl scripts/cell_list.tcl,$(TOP_VT)))

$(TOP_BLACKBOX_NETLIST): $(TOP_STAMPS)/blackbox.sha
	tclsh scripts/cell_list.tcl $(TOP_CELLS) $(TOP_VT)
	rm -f $(TOP_BLACKBOX_BUILD)/results/asap7/tmu/base/1_*
	$(TOP_ORFS) WORK_HOME=$(TOP_BLACKBOX_BUILD) TOP_BLACKBOX=1 TOP_VERILOG="$(TOP_BLACKBOX_VERILOG)" \
	  do-yosys-canonicalize do-yosys

top-synth-blackbox: $(TOP_BLACKBOX_NETLIST)

# FLOORPLAN, SCAN FLOPS, MACROS, TAPS, GRID AND PINS
TOP_FLOORPLAN_TCL = $(addprefix flow/tmu/,floorplan.tcl scan.tcl rows.tcl macros.tcl pdn.tcl post_pdn.tcl pins.tcl mesh.tcl) flow/common/dont_use.tcl
$(eval $(call top_stamp,floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_FLOORPLAN_TCL) flow/tmu/config.mk))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/2_floorplan.sdc: $(TOP_RESULTS)/2_floorplan.odb

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# PLACEMENT
# Global placement with port buffers, repair_design, detailed placement, then setup repair.
$(eval $(call top_stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc flow/tmu/config.mk flow/common/dont_use.tcl))

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-place do-3_6_place_repair_timing

$(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_6_place_repair_timing.odb

# The report is the slow corner's, with scan flops, derates and uncertainty in.
$(eval $(call top_stamp,report,$(TOP_RESULTS)/3_6_place_repair_timing.odb flow/tmu/report_place.tcl scripts/cell_audit.tcl))

$(TOP_REPORTS)/3_place_timing.rpt: $(TOP_STAMPS)/report.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tmu/report_place.tcl RUN_LOG_NAME_STEM=3_8_place_report
	tclsh scripts/cell_audit.tcl $(TOP_CELLS) $(TOP_RESULTS)/3_6_place_repair_timing.odb | tee $(TOP_LOGS)/3_9_cell_audit.log

top-place: $(TOP_REPORTS)/3_place_timing.rpt

# SCAN CHAINS
# 3_place.odb, where the tree starts, is the placed database with the top's chains stitched.
# TOP_SCAN=0 leaves them open, for trials only.
TOP_SCAN ?= 1
$(eval $(call top_stamp,scan,$(TOP_RESULTS)/3_6_place_repair_timing.odb flow/tmu/scan_chains.tcl flow/common/scan_stitch.tcl flow/tmu/config.mk,$(TOP_SCAN)))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/scan.sha
	$(TOP_ORFS) TOP_SCAN=$(TOP_SCAN) run RUN_SCRIPT=$(CURDIR)/flow/tmu/scan_chains.tcl RUN_LOG_NAME_STEM=3_7_scan
	cp $(TOP_RESULTS)/3_7_scan.odb $@

top-scan: $(TOP_RESULTS)/3_place.odb

# CLOCK TREE
# The tree, then the SDC again on the built tree, the staging SRAMs' clocks, timing repair and
# legalisation (cts_post.tcl), and the clock balance report.
TOP_CTS_TCL = $(addprefix flow/tmu/,cts_pre.tcl cts_post.tcl clock_report.tcl)
$(eval $(call top_stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CTS_TCL) $(TOP_SDC) $(TOP_VIEWS) flow/tmu/config.mk flow/tmu/cts.mk))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RESULTS)/4_cts.sdc: $(TOP_RESULTS)/4_cts.odb

top-cts: $(TOP_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Global route with the stage's repair of slew, capacitance, setup and hold. A further slew repair after it
# was tried and withdrawn: its incremental route detoured around the staging SRAMs (runs/tmu_route.rst).
$(eval $(call top_stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/tmu/config.mk flow/tmu/route.mk flow/tmu/grt_layers.tcl))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_1_grt.sdc: $(TOP_RESULTS)/5_1_grt.odb

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILL
$(eval $(call top_stamp,droute,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc flow/tmu/config.mk flow/tmu/route.mk))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/droute.sha
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.sdc: $(TOP_RESULTS)/5_route.odb

# FINAL DATABASE, SPEF AND GDS
# The final report extracts once, writes the SPEF under each corner's name and reads each with
# read_spef -corner (report_final.tcl). The GDS is merged with the partition's.
TOP_FINAL_TCL = $(addprefix flow/tmu/,layer_rc.tcl report_final.tcl clock_report.tcl)
$(eval $(call top_stamp,final,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FINAL_TCL) flow/tmu/config.mk flow/tmu/route.mk $(wildcard $(PIPE_VIEWS)/6_final.gds)))

# The GDS is the recipe's last product and its target, so that a recipe cut short (a killed
# session leaves 6_final.odb behind) runs again whole.
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha
	rm -f $@
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tmu/report_final.tcl RUN_LOG_NAME_STEM=6_2_report_corners
	tclsh scripts/cell_audit.tcl $(TOP_CELLS) $(TOP_RESULTS)/6_final.v | tee $(TOP_LOGS)/6_3_cell_audit.log
	$(TOP_ORFS) do-gds

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.gds ;

top-route: $(TOP_RESULTS)/6_final.gds

# ECO ON THE ROUTED DATABASE
# Slew, capacitance, hold and setup repair on the routed database's own parasitics at both corners,
# then an incremental route of the nets that the repair touched (eco.tcl), and the final stages as in
# the base variant. A round takes the final database of the variant before it and the SPEF that its
# final report extracted (report_final.tcl), so each round repairs on the parasitics of real wires.
# $(1) variant, $(2) the variant's results folder, $(3) the results folder of the variant before it.
# TOP_ORFS is written $$(TOP_ORFS) here, so that it expands when the recipe runs: expanded by the call,
# its $$(tr ...) became a make function and the approved cell list reached the ECO empty, which left the
# platform's own list in force (toproute10 eco2 r2 and the first tries of toproute11 eco).
define top_eco_round
$(eval $(call top_stamp,$(1),$(3)/6_final.odb flow/tmu/eco.tcl flow/tmu/eco_route.tcl flow/tmu/eco_route_run.tcl flow/tmu/layer_rc.tcl flow/tmu/grt_layers.tcl flow/tmu/config.mk flow/tmu/route.mk))

$(2)/6_1_fill.odb: $(TOP_STAMPS)/$(1).sha
	rm -f $$@
	mkdir -p $(2) $(TOP_BUILD)/logs/asap7/tmu/$(1)
	cp $(3)/6_final.odb $(2)/6_0_routed.odb
	cp $(3)/6_final.sdc $(2)/6_0_routed.sdc
	cp $(3)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(3)/5_route.sdc $(2)/5_route.sdc
	for corner in slow fast; do cp $(3)/6_final_$$$$corner.spef $(2)/6_0_routed_$$$$corner.spef; done
	$$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/tmu/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(2)/6_0_eco_placed.odb $(2)/6_0_eco_route_in.odb
	for attempt in 1 2 3 4; do \
	  if $$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/tmu/eco_route_run.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$$$attempt; then break; fi; \
	  grep -q "FLW-0968" $(TOP_BUILD)/logs/asap7/tmu/$(1)/6_0_eco_route_$$$$attempt.log && test $$$$attempt -lt 4 || exit 1; \
	done
	test -f $$@

$(call top_final_stage,$(1),$(2))
endef

# The final report, the corners' extraction and the GDS of a variant whose 6_1_fill.odb is written.
# $(1) variant, $(2) its results
define top_final_stage
$(eval $(call top_stamp,$(1)_final,$(2)/6_1_fill.odb $(TOP_FINAL_TCL) flow/tmu/config.mk flow/tmu/route.mk))

$(2)/6_final.gds: $(TOP_STAMPS)/$(1)_final.sha
	rm -f $$@
	$$(TOP_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report
	$$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/tmu/report_final.tcl RUN_LOG_NAME_STEM=6_2_report_corners
	tclsh scripts/cell_audit.tcl $(TOP_CELLS) $(2)/6_final.v | tee $(TOP_BUILD)/logs/asap7/tmu/$(1)/6_3_cell_audit.log
	$$(TOP_ORFS) FLOW_VARIANT=$(1) do-gds

$(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.v $(2)/5_route.sdc: $(2)/6_final.gds ;
endef

# A threshold-voltage ECO (eco_vt.tcl) on the routed database and extraction of the variant before it:
# cells swap to their SLVT flavour only, so that no pin or wire moves and nothing is routed again.
# $(1) variant, $(2) its results, $(3) the results of the variant before it
define top_vt_round
$(eval $(call top_stamp,$(1),$(3)/6_final.odb $(3)/6_final_slow.spef $(3)/6_final_fast.spef flow/tmu/eco_vt.tcl flow/tmu/layer_rc.tcl flow/tmu/config.mk flow/tmu/route.mk))

$(2)/6_1_fill.odb: $(TOP_STAMPS)/$(1).sha
	rm -f $$@
	mkdir -p $(2) $(TOP_BUILD)/logs/asap7/tmu/$(1)
	cp $(3)/6_final.odb $(2)/6_0_routed.odb
	cp $(3)/6_final.sdc $(2)/6_0_routed.sdc
	cp $(3)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(3)/5_route.sdc $(2)/5_route.sdc
	for corner in slow fast; do cp $(3)/6_final_$$$$corner.spef $(2)/6_0_routed_$$$$corner.spef; done
	$$(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/tmu/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	test -f $$@

$(call top_final_stage,$(1),$(2))
endef

# First round, on the base route
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/tmu/eco
$(eval $(call top_eco_round,eco,$(TOP_ECO_RESULTS),$(TOP_RESULTS)))
top-eco-route: $(TOP_ECO_RESULTS)/6_1_fill.odb
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# Second round, on the first round's final database. The first round repairs on the base route's
# parasitics, where a net that it buffers again gets its new wires' parasitics from the global route:
# on toproute10 (the first round's second run) four partition inputs came out over their 60 ps
# because the detailed route took those nets around a staging SRAM (u_pipe3/fill_data[180] at 153.0 ps
# behind the new BUFx2 wire18902). The second round sees those wires.
TOP_ECO_R2_RESULTS = $(TOP_BUILD)/results/asap7/tmu/eco_r2
$(eval $(call top_eco_round,eco_r2,$(TOP_ECO_R2_RESULTS),$(TOP_ECO_RESULTS)))
top-eco-r2: $(TOP_ECO_R2_RESULTS)/6_final.gds

# Threshold-voltage ECO on the first round's routed database and extraction (eco_vt.tcl).
TOP_ECO_VT_RESULTS = $(TOP_BUILD)/results/asap7/tmu/eco_vt
$(eval $(call top_vt_round,eco_vt,$(TOP_ECO_VT_RESULTS),$(TOP_ECO_RESULTS)))
top-eco-vt: $(TOP_ECO_VT_RESULTS)/6_final.gds

# PICTURES
# The GUI draws offscreen, and a palette of 32 colours keeps the pictures small.
top-picture: $(TOP_RESULTS)/3_place.odb
	TOP_PICTURE_DB=$< TOP_PICTURE=$(TOP_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/tmu/picture.tcl
	convert $(TOP_REPORTS)/3_place.png -colors 32 runs/tmu_place.png

top-route-picture: $(TOP_BUILD)/results/asap7/tmu/$(TOP_VARIANT)/6_final.odb
	TOP_PICTURE_DB=$< TOP_PICTURE=$(TOP_BUILD)/reports/asap7/tmu/$(TOP_VARIANT)/6_final.png TOP_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/tmu/picture.tcl
	convert $(TOP_BUILD)/reports/asap7/tmu/$(TOP_VARIANT)/6_final.png -resize 700x -colors 32 runs/tmu_route.png
