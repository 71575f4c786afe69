SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/pipe.mk
include flow/top.mk
include flow/handoff.mk

.PHONY: bump-sources help model cases bench bench-standalone mutants coverage early ci signoff signoff-pipe signoff-top \
  feeds reset-sim scan-sim flat-sta layout-report

help:
	@echo "make ci          what CI runs (bench, early sign-off, the partition flow through global placement)"
	@echo "make bench       signoff --only lock,design,bench at both levels"
	@echo "make model       the two Murphi protocol models (outside CI)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make pipe-place  tmu_pipe through placement; make top-place for tmu"
	@echo "make signoff     every level to GDS, then signoff and the project's own checks at each"
	@echo "make handoff     views of both levels for chip integration, from their final databases"

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/murphi/run_models.sh build/model

# TEST CASES FROM THE REFERENCE MODEL
cases:
	python3 model/tmu_ref.py --selftest
	python3 model/gen_cases.py

# BENCH THROUGH SIGNOFF
bench:
	signoff run signoff/tmu.toml --only lock,design,bench --out build/signoff/tmu.bench
	signoff run signoff/tmu_pipe.toml --only lock,design,bench --out build/signoff/tmu_pipe.bench

# The same bench built by hand, for debugging a run
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench-standalone:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tmu_tb \
	  -Mdir build/bench -o tmu_tb sim/*.sv $(BENCH_FILES)
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	  while read -r args; do echo "== $$args"; build/bench/tmu_tb $$args +period_ns=0.9434 | tail -3; done

mutants:
	signoff run signoff/tmu.toml --only lock,design,bench,mutants --out build/signoff/tmu.mutants

early:
	signoff run signoff/tmu_pipe.toml --early $(PIPE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/tmu.toml --early $(TOP_RESULTS)/3_place.odb

ci:
	bash .ci/run

# FEED POINTS OF THE PARTITION'S IR ANALYSIS
# Taken from the top's floorplan, where its M6 straps land on the partition's M5 straps. The file is
# committed, and this target writes it again.
feeds: top-floorplan
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb FEEDS_TOML=signoff/tmu_pipe_feeds.toml \
	  openroad -exit -no_splash -threads 1 scripts/feed_points.tcl

# SUPPLY BUMPS OF THE TOP'S IR ANALYSIS
# Feed points on the M9 straps under each bump pad, from the floorplan's grid. The block in
# signoff/tmu.toml is committed, and this target writes it again.
bump-sources: top-floorplan
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_TOML=signoff/tmu.toml \
	  openroad -exit -no_splash -threads 1 scripts/bump_sources.tcl

# THE PROJECT'S OWN CHECKS
# The RTL, the final partition alone and the final top with four partitions, each from an unknown
# power-up state and from random ones.
reset-sim:
	python3 scripts/reset_sim.py all --pipe-netlist $(PIPE_ECO_RESULTS)/6_final.v \
	  --top-netlist $(TOP_FINAL_RESULTS)/6_final.v

# The top's final database is the threshold-voltage ECO's on the first ECO round (TOP_VARIANT = eco_vt),
# the first round's (eco), the second round's (eco_r2) or, with TOP_VARIANT = base, the routed database
# itself. The sign-off run, the flat timing and the reports below read the same one.
TOP_FINAL_RESULTS = $(TOP_BUILD)/results/asap7/tmu/$(TOP_VARIANT)

scan-sim:
	python3 scripts/scan_shift_sim.py all --top-netlist $(TOP_FINAL_RESULTS)/6_final.v

flat-sta:
	FLAT_TOP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v sta -no_init -no_splash -exit scripts/flat_sta.tcl

layout-report:
	LAYOUT_LEVEL=tmu_pipe LAYOUT_DB=$(PIPE_ECO_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/layout_report.tcl
	LAYOUT_LEVEL=tmu LAYOUT_DB=$(TOP_FINAL_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/layout_report.tcl

# SIGN-OFF OF BOTH LEVELS
# The partition's views and the top's floorplan come first, since both levels need them. The partition's
# sign-off (7 jobs) then runs beside the top's build (8 threads up to global routing); its run stays in
# build/signoff/tmu_pipe, where the top's run finds its power and verdict, and its output is shown once
# the top's build ends. Each level's own checks follow its sign-off whatever the verdict, and make fails
# at the end if any did.
TOP_FINAL_TARGET = $(if $(filter base,$(TOP_VARIANT)),top-route,top-$(subst _,-,$(TOP_VARIANT)))

signoff-pipe: pipe-views pipe-picture feeds
	signoff run signoff/tmu_pipe.toml -j 7

signoff-top: $(TOP_FINAL_TARGET) top-route-picture
	signoff run signoff/tmu.toml -D variant=$(TOP_VARIANT) -j 8

signoff:
	status=0; \
	$(MAKE) pipe-views pipe-picture feeds || status=1; \
	mkdir -p build/signoff; rm -f build/signoff/tmu_pipe.rc; \
	{ $(MAKE) signoff-pipe > build/signoff/tmu_pipe.log 2>&1; echo $$? > build/signoff/tmu_pipe.rc; } & \
	$(MAKE) $(TOP_FINAL_TARGET) top-route-picture || status=1; \
	wait; cat build/signoff/tmu_pipe.log; \
	test "$$(cat build/signoff/tmu_pipe.rc 2>/dev/null)" = 0 || { echo "signoff: the partition's sign-off failed"; status=1; }; \
	$(MAKE) signoff-top || status=1; \
	for check in reset-sim scan-sim flat-sta layout-report; do $(MAKE) $$check || status=1; done; \
	exit $$status
