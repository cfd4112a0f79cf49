# Icicle-DMAP build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

.PHONY: help
help:
	@echo "make libs             aged SS Liberty set in build/lib/aged"
	@echo "make synth            ORFS synthesis"
	@echo "make floorplan        ORFS floorplan, macros, taps and power grid"
	@echo "make place            ORFS placement with its repair"
	@echo "make check-floorplan  floorplan targets on PLACED_ODB (default: this variant's 3_place.odb)"
	@echo "make flow-checks      placed database against both SDCs, macro rules and supplies, then signoff --early"
	@echo "make ci-flow          the same with CI_CORES threads"
	@echo "make cts grt route final  clock tree (with scan stitching), global route, detailed route, GDS"
	@echo "make eco              ECO on the final database, in FLOW_VARIANT_eco: threshold swaps, then"
	@echo "                      with ECO_ROUTE=1 slew, setup and hold repair routed again (ECO_HOLD_MARGIN, ps)"
	@echo "make signoff          everything to GDS and the ECO, the own checks and the sign-off command"
	@echo "Databases: build/flow/results/asap7/icicle_dmap/FLOW_VARIANT (base by default)"

# ---------------------------------------------------------------------------
# Stage stamps
#
# A stage is redone when the hash of its inputs changes: the files it reads, the settings of
# flow/config.mk that ORFS's variables.yaml assigns to it, and the stage before it. File dates
# play no part, so a fresh checkout reuses a build whose inputs are unchanged.

FLOW_VARIANT ?= base
NUM_CORES ?= 8
WORK_HOME := $(BUILD)/flow
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RESULTS := $(WORK_HOME)/results/asap7/icicle_dmap/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/icicle_dmap/$(FLOW_VARIANT)
CONFIG := flow/config.mk

stage_hash = $(shell $(PYTHON) scripts/stage_hash.py --stage $(1) $(2) || echo failed)
missing = $(if $(strip $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))),FORCE)
config_hash = --config $(CONFIG) --variables $(FLOW_HOME)/scripts/variables.yaml

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Aged SS library set

AGED_VT := LVT SLVT RVT
AGED_DIR := $(BUILD)/lib/aged
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBS := $(sort $(foreach vt,$(AGED_VT),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
AGED_LIBS := $(foreach vt,$(AGED_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(AGED_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_aged.lib))

LIBS_HASH := $(call stage_hash,libs,--text "$(AGED_VT)" scripts/aged_lib.py $(KIT_SS_LIBS))
LIBS_STAMP := $(WORK_HOME)/stamps/libs.$(LIBS_HASH)

.PHONY: libs
libs: $(LIBS_STAMP)

$(LIBS_STAMP): $(call missing,$(AGED_LIBS))
	@test "$(LIBS_HASH)" != failed || { echo "libs: an input is missing"; exit 1; }
	$(PYTHON) scripts/aged_lib.py --lib-dir $(KIT_LIB_DIR) --out $(AGED_DIR) --vt $(AGED_VT)
	mkdir -p $(dir $@)
	rm -f $(dir $@)libs.*
	touch $@

# ---------------------------------------------------------------------------
# ORFS stages

# The platform assigns DONT_USE_CELLS outright, so the list goes on ORFS's command line. DFFHQx4
# has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
RTL_FILES ?= rtl/dmap_pkg.sv $(filter-out rtl/dmap_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETTINGS := --text "$(DONT_USE_CELLS)" --text "$(abspath $(RTL_FILES))"

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/$(CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) AGED_LIB_DIR=$(AGED_DIR) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place stage-synth stage-floorplan stage-place
synth floorplan place: libs
	$(MAKE) --no-print-directory stage-$@

# The stages read the aged libraries, so their hashes are taken in a second make once those exist.
ifneq ($(filter stage-%,$(MAKECMDGOALS)),)
SYNTH_HASH := $(call stage_hash,synth,$(config_hash) $(FLOW_SETTINGS) \
  $(RTL_FILES) constraints/icicle_dmap_flow.sdc constraints/icicle_dmap_func.sdc /opt/signoff/sdc.tcl \
  $(AGED_LIBS))
SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_HASH)

FLOORPLAN_HASH := $(call stage_hash,floorplan,$(config_hash) $(FLOW_SETTINGS) --text $(SYNTH_HASH) \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)

PLACE_HASH := $(call stage_hash,place,$(config_hash) $(FLOW_SETTINGS) --text $(FLOORPLAN_HASH) \
  flow/scripts/post_place.tcl)
PLACE_STAMP := $(STAMPS)/place.$(PLACE_HASH)

stage-synth: $(SYNTH_STAMP)
stage-floorplan: $(FLOORPLAN_STAMP)
stage-place: $(PLACE_STAMP)

$(SYNTH_STAMP): $(call missing,$(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v)
	@test "$(SYNTH_HASH)" != failed || { echo "synth: an input is missing"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/synth.*
	touch $@

$(FLOORPLAN_STAMP): $(call missing,$(RESULTS)/2_floorplan.odb) | $(SYNTH_STAMP)
	@test "$(FLOORPLAN_HASH)" != failed || { echo "floorplan: an input is missing"; exit 1; }
	$(ORFS) do-floorplan
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/floorplan.*
	touch $@

$(PLACE_STAMP): $(call missing,$(RESULTS)/3_place.odb) | $(FLOORPLAN_STAMP)
	@test "$(PLACE_HASH)" != failed || { echo "place: an input is missing"; exit 1; }
	$(ORFS) do-place
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/place.*
	touch $@
endif

# ---------------------------------------------------------------------------
# Checks
#
# The check scripts run in ORFS's environment, so they see the flow's settings and Liberty.

PLACED_ODB ?= $(RESULTS)/3_place.odb
FLOORPLAN_ODB ?= $(RESULTS)/2_1_floorplan.odb
orfs_run = $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: check-floorplan
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(call orfs_run,check_floorplan,check_floorplan)

# CI places with fewer threads and holds the result to the flow checks before signoff --early.
CI_CORES ?= 4

.PHONY: ci-flow flow-checks
ci-flow:
	$(MAKE) --no-print-directory flow-checks NUM_CORES=$(CI_CORES)

flow-checks: place
	$(MAKE) --no-print-directory check-floorplan
	for mode in func shift; do \
	  PLACED_ODB=$(PLACED_ODB) CHECK_SDC=$(ROOT)/constraints/icicle_dmap_$$mode.sdc \
	    $(call orfs_run,check_placed,check_placed_$$mode); \
	done
	$(PYTHON) scripts/check_flow_logs.py $(LOGS) --extra $(LOGS)/check_placed_func.log $(LOGS)/check_placed_shift.log
	signoff run signoff/icicle_dmap.toml --early $(PLACED_ODB)

# ---------------------------------------------------------------------------
# Continuous integration
#
# The test command of the README. Sign-off runs get folders of their own, because a run empties
# its folder first.

SIGNOFF_CORES ?= 6

.PHONY: ci bench mutants unit image
bench: libs
	signoff run signoff/icicle_dmap.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

mutants: libs
	signoff run signoff/icicle_dmap.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mutants

# Unit benches of the ingest and the cell store, which check each store write's slot
unit:
	BUILD_DIR=$(BUILD)/unit_cell_in bash tb/unit/run_cell_in.sh

ci: bench mutants unit
	$(MAKE) --no-print-directory ci-flow

# Layout picture of a saved database
IMAGE_ODB ?= $(PLACED_ODB)
IMAGE_PNG ?= $(BUILD)/layout.png
IMAGE_PIXELS ?= 480
IMAGE_MODE ?=
image:
	ODB=$(IMAGE_ODB) DEF=$(BUILD)/layout.def openroad -exit -no_splash scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/layout.def $(IMAGE_PNG) $(IMAGE_PIXELS) $(IMAGE_MODE)

# ---------------------------------------------------------------------------
# Clock tree, routing and final stages
#
# SDC_FILE is unset by the time POST_CTS_TCL runs, so the SDC that it reads again goes in
# CLOCK_TREE_SDC. The scan chains are stitched at the start of the clock-tree stage.

CLOCK_TREE_SDC := $(ROOT)/constraints/icicle_dmap_flow.sdc
# The clock tree and detailed routing run at their own pinned thread counts, those of run base3r.
CTS_CORES ?= 6
ROUTE_CORES ?= 12
ECO_CORES ?= 8
# 1 adds the routed ECO step (eco_route.tcl). Off by default: on the full design its detailed
# route went over the whole die again, at the pace of a first detailed route (run head2's record).
ECO_ROUTE ?= 0
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/icicle_dmap/$(ECO_VARIANT)
ECO_LOGS := $(WORK_HOME)/logs/asap7/icicle_dmap/$(ECO_VARIANT)

.PHONY: cts grt route final eco stage-cts stage-grt stage-route stage-final stage-eco
cts grt route final eco: libs
	$(MAKE) --no-print-directory stage-$@

ifneq ($(filter stage-%,$(MAKECMDGOALS)),)
CTS_HASH := $(call stage_hash,cts,$(config_hash) $(FLOW_SETTINGS) --text $(PLACE_HASH) \
  flow/scripts/pre_cts.tcl flow/scripts/scan_stitch.tcl flow/scripts/post_cts.tcl \
  $(CLOCK_TREE_SDC) constraints/icicle_dmap_func.sdc /opt/signoff/sdc.tcl --text "$(CTS_CORES)")
CTS_STAMP := $(STAMPS)/cts.$(CTS_HASH)

GRT_HASH := $(call stage_hash,grt,$(config_hash) $(FLOW_SETTINGS) --text $(CTS_HASH) \
  flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl flow/scripts/clock_nets.tcl)
GRT_STAMP := $(STAMPS)/grt.$(GRT_HASH)

ROUTE_HASH := $(call stage_hash,route,$(config_hash) $(FLOW_SETTINGS) --text $(GRT_HASH) \
  --text "$(ROUTE_CORES)" flow/scripts/trunk_rule.tcl)
ROUTE_STAMP := $(STAMPS)/route.$(ROUTE_HASH)

FINAL_HASH := $(call stage_hash,final,$(config_hash) $(FLOW_SETTINGS) --text $(ROUTE_HASH) \
  flow/scripts/final_rc.tcl)
FINAL_STAMP := $(STAMPS)/final.$(FINAL_HASH)

ECO_HASH := $(call stage_hash,eco,$(config_hash) $(FLOW_SETTINGS) --text $(FINAL_HASH) \
  --text "$(ECO_CORES) $(ECO_ROUTE)" flow/scripts/eco.tcl flow/scripts/eco_apply.tcl \
  flow/scripts/eco_edit.tcl flow/scripts/eco_edit.py flow/eco_edits.txt \
  flow/scripts/eco_route.tcl flow/eco_swaps.txt)
ECO_STAMP := $(STAMPS)/eco.$(ECO_HASH)

stage-cts: $(CTS_STAMP)
stage-grt: $(GRT_STAMP)
stage-route: $(ROUTE_STAMP)
stage-final: $(FINAL_STAMP)
stage-eco: $(ECO_STAMP)

$(CTS_STAMP): $(call missing,$(RESULTS)/4_cts.odb) | $(PLACE_STAMP)
	@test "$(CTS_HASH)" != failed || { echo "cts: an input is missing"; exit 1; }
	CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) $(ORFS) NUM_CORES=$(CTS_CORES) do-cts
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/cts.*
	touch $@

$(GRT_STAMP): $(call missing,$(RESULTS)/5_1_grt.odb) | $(CTS_STAMP)
	@test "$(GRT_HASH)" != failed || { echo "grt: an input is missing"; exit 1; }
	$(ORFS) do-5_1_grt
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/grt.*
	touch $@

$(ROUTE_STAMP): $(call missing,$(RESULTS)/5_route.odb) | $(GRT_STAMP)
	@test "$(ROUTE_HASH)" != failed || { echo "route: an input is missing"; exit 1; }
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/route.*
	touch $@

$(FINAL_STAMP): $(call missing,$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds) | $(ROUTE_STAMP)
	@test "$(FINAL_HASH)" != failed || { echo "final: an input is missing"; exit 1; }
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/final.*
	touch $@

# The ECO round works in a variant of its own, from copies of the final database, SDC and SPEF,
# and ends with that variant's final report and GDS. Threshold swaps first (eco.tcl's setup
# swaps and those listed in flow/eco_swaps.txt, made by eco_apply.tcl without routing), then the
# edits listed in flow/eco_edits.txt (eco_edit.py: new buffers and larger drivers, their nets
# routed again with every other wire held), then, with ECO_ROUTE=1, slew repair, upsizing and
# hold buffers on what still fails, whose nets are routed again (eco_route.tcl).
$(ECO_STAMP): $(call missing,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds) | $(FINAL_STAMP)
	@test "$(ECO_HASH)" != failed || { echo "eco: an input is missing"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/4_scan.chains $(RESULTS)/5_route.sdc \
	  $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) ECO_SWAPS=$(ROOT)/flow/eco_swaps.txt run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_0_eco.swaps
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) ECO_EDITS=$(ROOT)/flow/eco_edits.txt run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	test -f $(ECO_RESULTS)/6_0_eco_edit.changes
	if [ "$(ECO_ROUTE)" = 1 ]; then \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route && \
	  test -f $(ECO_RESULTS)/6_0_eco_route.changes; \
	fi
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) do-6_final.sdc do-6_report do-gds
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/eco.*
	touch $@
endif

# ---------------------------------------------------------------------------
# Scan chains and four-state start-up
#
# The flow stitches the chains at the start of the clock-tree stage and lists them in
# 4_scan.chains. `make scan` stitches a placed database on its own, for a look before the tree.
# The flush shifts a pattern through the final netlist, and four-state simulates the RTL from
# unknown registers.

SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_CHAINS ?= $(ECO_RESULTS)/4_scan.chains

.PHONY: scan scan-flush four-state
scan:
	rm -f $(RESULTS)/3_place_scan.odb $(RESULTS)/3_place_scan.v $(RESULTS)/3_place_scan.chains
	SCAN_INPUT_ODB=$(RESULTS)/3_place.odb SCAN_OUTPUT_ODB=$(RESULTS)/3_place_scan.odb \
	  SCAN_VERILOG=$(RESULTS)/3_place_scan.v SCAN_CHAINS=$(RESULTS)/3_place_scan.chains \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/scan_stitch.tcl RUN_LOG_NAME_STEM=3_scan_stitch
	test -s $(RESULTS)/3_place_scan.odb
	test -s $(RESULTS)/3_place_scan.v
	cat $(RESULTS)/3_place_scan.chains

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(BUILD)/scan_flush/$(FLOW_VARIANT)

four-state:
	bash scripts/four_state.sh $(BUILD)/four_state

# ---------------------------------------------------------------------------
# Sign-off
#
# `make signoff` builds this variant to GDS and through the ECO round, runs the project's own
# checks of the targets that the sign-off command does not measure on the ECO round's database,
# and then the command itself on the same. Every own check runs even when an earlier one fails,
# and the target fails if any did.

FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_SPEF ?= $(ECO_RESULTS)/6_final.spef
SIGNOFF_OUT ?= $(BUILD)/signoff/icicle_dmap
# --record renews runs/signoff.csv from this run's figures (never in CI)
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
own-checks: eco
	status=0; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/3_place.odb || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/check_final.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) openroad -exit -no_splash scripts/check_skew.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/check_clock_layers.tcl || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	bash scripts/check_lanes.sh || status=1; \
	exit $$status

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/icicle_dmap.toml -D variant=$(ECO_VARIANT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views
#
# GDS, LEF abstract, netlist, SPEF, both modes' SDC and a Liberty view for each corner, each corner
# written in a session of its own.

VIEWS := $(BUILD)/views/$(FLOW_VARIANT)

.PHONY: views
views: eco
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/icicle_dmap.gds
	cp $(FINAL_SPEF) $(VIEWS)/icicle_dmap.spef
	cp constraints/icicle_dmap_func.sdc constraints/icicle_dmap_shift.sdc $(VIEWS)/
	for corner in slow fast; do \
	  VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(FINAL_SPEF) VIEW_DIR=$(VIEWS) VIEW_CORNER=$$corner \
	    openroad -exit -no_splash scripts/write_views.tcl; \
	done
	test -s $(VIEWS)/icicle_dmap.lef
	test -s $(VIEWS)/icicle_dmap_slow.lib
	test -s $(VIEWS)/icicle_dmap_fast.lib
