# rmf build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL := /bin/bash

.PHONY: all
all: place

# ------------------------------------------------------------------------------
# Flow: synthesis, floorplan and placement in ORFS, with the project's hooks

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(PROJECT_DIR)/build/flow
VARIANT ?= base
THREADS := 8
# Detailed routing is most of the run, so it gets more threads, pinned so that it repeats
ROUTE_THREADS := 12
# The clip guard revision (VARIANT=eco) is built from the patched copy that make eco-sources writes
ECO_SOURCES := $(PROJECT_DIR)/build/eco/src
ifeq ($(VARIANT),eco)
RTL_FILES ?= $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
else
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif

KIT_DIR := $(FLOW_DIR)/kit
RESULTS := $(FLOW_DIR)/results/sky130hd/rmf/$(VARIANT)
LOGS := $(FLOW_DIR)/logs/sky130hd/rmf/$(VARIANT)
REPORTS := $(FLOW_DIR)/reports/sky130hd/rmf/$(VARIANT)
ECO_RESULTS := $(FLOW_DIR)/results/sky130hd/rmf/eco
BASE_RESULTS := $(FLOW_DIR)/results/sky130hd/rmf/base
SUMS := $(FLOW_DIR)/sums/$(VARIANT)

# One flow step at a time in a build folder, since the steps share its results
ORFS := mkdir -p $(FLOW_DIR) && flock $(FLOW_DIR)/$(VARIANT).lock $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) KIT_DIR=$(KIT_DIR) \
  WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL_FILES))"

# A stage reruns when the checksum of its inputs changes. The sum file is rewritten only
# then, so make sees a new date exactly when some input's content is new.
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_VIEWS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS := $(foreach view,$(SRAM_VIEWS),$(KIT_DIR)/$(view)_TT_1p8V_25C.lib)
HASH := \#
SECTIONS := Kit and design|Synthesis|Floorplan|Placement|Clock tree|Global routing|Detailed routing|Final report
config_section = awk '/^$(HASH) ($(SECTIONS))$$/{on = ($$0 == "$(HASH) Kit and design" || $$0 == "$(HASH) $(1)")} on' \
  $(PROJECT_DIR)/flow/config.mk

define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; $(call config_section,$(3)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Run-time SRAM views without the 0.04 ns pin slew limit
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time SRAM abstracts with a gate area on every input pin. The kit's LEF has no antenna
# values, so the router's antenna repair would leave the nets into the macros unguarded.
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_LEFS := $(foreach view,$(SRAM_VIEWS),$(KIT_DIR)/$(view).lef)

$(KIT_DIR)/%.lef: $(SRAM_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(addprefix $(PROJECT_DIR)/constraints/,rmf_func.sdc rmf_flow.sdc) $(SRAM_LIBS) $(SRAM_LEFS) \
  $(PROJECT_DIR)/flow/synth_names.tcl

$(SUMS)/synth.sum: $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call checksum,$(SYNTH_INPUTS),$(RTL_FILES),Synthesis)

$(RESULTS)/1_synth.odb: $(SUMS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -A3 "Chip area for module" $(FLOW_DIR)/reports/sky130hd/rmf/$(VARIANT)/synth_stat.txt | head -4 || true

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

# Floorplan: outline, pins, scan flops, macro rows, rows and taps, grid
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,setup.tcl pins.tcl scan_replace.tcl floorplan.tcl tapcell.tcl pdn.tcl pdn_stubs.tcl pdn_check.tcl)

$(SUMS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),,Floorplan)

$(RESULTS)/2_floorplan.odb: $(SUMS)/floorplan.sum
	$(ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global, then repair, detailed placement and setup repair
GLOBAL_PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,setup.tcl place.tcl eco_site.tcl eco_members.tcl \
  global_place_done.tcl macro_registers.tcl scan_stitch.tcl scan_enable.tcl place_report.tcl)

$(SUMS)/global_place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call checksum,$(GLOBAL_PLACE_INPUTS),,Placement)

$(RESULTS)/3_3_place_gp.odb: $(SUMS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: global_place
global_place: $(RESULTS)/3_3_place_gp.odb

$(SUMS)/detail_place.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call checksum,$(RESULTS)/3_3_place_gp.odb $(addprefix $(PROJECT_DIR)/flow/,detail_place.tcl eco_members.tcl \
	  place_report.tcl),,Placement)

$(RESULTS)/3_6_place_repair_timing.odb: $(SUMS)/detail_place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

.PHONY: place
place: $(RESULTS)/3_6_place_repair_timing.odb

# Clock tree, from the placement after its setup repair
# The flow's tree step reads 3_place.odb, which it writes before that repair, so the
# repaired database takes its place first.
CTS_INPUTS := $(RESULTS)/3_6_place_repair_timing.odb $(PROJECT_DIR)/constraints/rmf_flow.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,clock_prepare.tcl clock_plan.tcl clock.tcl clock_leaves.tcl scan_ends.tcl detail_place.tcl eco_members.tcl place_report.tcl)

$(SUMS)/cts.sum: $(RESULTS)/3_6_place_repair_timing.odb FORCE
	$(call checksum,$(CTS_INPUTS),,Clock tree)

$(RESULTS)/4_cts.odb: $(SUMS)/cts.sum
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# Global routing, with repair, antenna repair and the channel report
GROUTE_INPUTS := $(RESULTS)/4_cts.odb \
  $(addprefix $(PROJECT_DIR)/flow/,setup.tcl global_route.tcl route_settings.tcl global_route_done.tcl channel_report.tcl detail_place.tcl eco_members.tcl)

$(SUMS)/groute.sum: $(RESULTS)/4_cts.odb FORCE
	$(call checksum,$(GROUTE_INPUTS),,Global routing)

$(RESULTS)/5_1_grt.odb: $(SUMS)/groute.sum
	$(ORFS) do-5_1_grt
	@cat $(REPORTS)/channels.rpt

.PHONY: groute
groute: $(RESULTS)/5_1_grt.odb

# Detailed routing, kept as 5_2_route_drt.odb
$(SUMS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call checksum,$(RESULTS)/5_1_grt.odb,,Detailed routing)

$(RESULTS)/5_2_route_drt.odb: $(SUMS)/route.sum
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

.PHONY: droute
droute: $(RESULTS)/5_2_route_drt.odb

# Post-route repair of timing, slew and antennas (route_eco.tcl), kept as 5_2_route_rep.odb
ROUTE_ECO_INPUTS := $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_1_grt.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,route_eco.tcl route_lib.tcl route_eco_rcx.tcl size_drivers.tcl route_midpoints.py setup.tcl route_settings.tcl detail_place.tcl \
  eco_members.tcl fill_prepare.tcl)

$(SUMS)/route_eco.sum: $(RESULTS)/5_2_route_drt.odb FORCE
	$(call checksum,$(ROUTE_ECO_INPUTS),ROUTE_ECO=$(ROUTE_ECO) $(RCX_RULES_slow) $(RCX_RULES_fast),Detailed routing)

# ROUTE_ECO=0 skips the repair stage and keeps the router's database
ROUTE_ECO ?= 1
# The kit's extraction rules for the repair stage's two corners (route_eco_rcx.tcl)
export RCX_RULES_slow := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_fast := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Parasitics of a routed database at each corner with the kit's rules (route_eco_rcx.tcl)
define extract_routed
	for corner in slow fast; do \
	  rules=$$(if [ $$corner = slow ]; then echo $(RCX_RULES_slow); else echo $(RCX_RULES_fast); fi); \
	  ODB=$(RESULTS)/$(1).odb SPEF=$(RESULTS)/$(1)_$$corner.spef RCX_RULES=$$rules \
	    openroad -no_init -exit -threads $(THREADS) $(PROJECT_DIR)/flow/route_eco_rcx.tcl > $(LOGS)/$(1)_rcx_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/$(1)_rcx_$$corner.log; exit 1; }; \
	done
endef

$(RESULTS)/5_2_route_rep.odb: $(SUMS)/route_eco.sum
ifeq ($(ROUTE_ECO),1)
	$(call extract_routed,5_2_route_drt)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(PROJECT_DIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run
	@cat $(REPORTS)/route_eco.rpt
	mv $(RESULTS)/5_2_route.odb $@
else
	cp $(RESULTS)/5_2_route_drt.odb $@
endif

# Last fixes on the routed database (route_fix.tcl): the SRAM read nets routed first, and
# repeaters where a stronger driver is not enough; then filler cells
ROUTE_FIX_INPUTS := $(RESULTS)/5_2_route_rep.odb $(RESULTS)/5_1_grt.sdc \
  $(addprefix $(PROJECT_DIR)/flow/,route_fix.tcl route_lib.tcl route_eco_rcx.tcl size_drivers.tcl route_midpoints.py \
  setup.tcl route_settings.tcl detail_place.tcl eco_members.tcl fill_prepare.tcl)

$(SUMS)/route_fix.sum: $(RESULTS)/5_2_route_rep.odb FORCE
	$(call checksum,$(ROUTE_FIX_INPUTS),ROUTE_FIX=$(ROUTE_FIX) $(RCX_RULES_slow) $(RCX_RULES_fast),Detailed routing)

# ROUTE_FIX=0 skips the last fixes
ROUTE_FIX ?= 1

$(RESULTS)/5_route.odb: $(SUMS)/route_fix.sum
ifeq ($(ROUTE_FIX),1)
	$(call extract_routed,5_2_route_rep)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(PROJECT_DIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix run
	@cat $(REPORTS)/route_fix.rpt
else
	cp $(RESULTS)/5_2_route_rep.odb $(RESULTS)/5_2_route.odb
endif
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(RESULTS)/5_route.odb

# Metal fill, final report, netlist and GDS: 6_final.odb and 6_final.gds in $(RESULTS)
# The clip guard revision's fill comes from flow/eco.tcl on the base's final database
ifeq ($(VARIANT),eco)
$(RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
else
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endif

.PHONY: gds
gds: $(RESULTS)/6_final.gds

# Layout picture of the placed design, drawn off screen
PICTURE := $(FLOW_DIR)/rmf_$(VARIANT)_placed.png

$(PICTURE): $(RESULTS)/3_6_place_repair_timing.odb $(PROJECT_DIR)/flow/picture.tcl
	ODB=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -5 $(LOGS)/picture.log; exit 1; }

.PHONY: picture
picture: $(PICTURE)

# The same picture of the routed database
FINAL_PICTURE := $(FLOW_DIR)/rmf_$(VARIANT)_final.png

# It is scaled to 800 pixels and 32 colours, the size kept in runs/
$(FINAL_PICTURE): $(RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	ODB=$(RESULTS)/6_final.odb PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 \
	  || { tail -5 $(LOGS)/picture_final.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

.PHONY: picture-final
picture-final: $(FINAL_PICTURE)

# ------------------------------------------------------------------------------
# CI: the flow through placement, with its own checks

# Constraints, macros and supplies on the globally placed database, in both modes
.PHONY: ci-flow
ci-flow: $(RESULTS)/3_3_place_gp.odb
	@for mode in func shift; do \
	  ODB=$< MODE=$$mode PROJECT_DIR=$(PROJECT_DIR) KIT_DIR=$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(THREADS) -log $(LOGS)/ci_flow_$$mode.log \
	    $(PROJECT_DIR)/flow/ci_checks.tcl > /dev/null \
	    && grep -q "^ci-flow $$mode: all checks passed" $(LOGS)/ci_flow_$$mode.log \
	    || { grep "^FAIL" $(LOGS)/ci_flow_$$mode.log; echo "ci-flow: $$mode failed, see $(LOGS)/ci_flow_$$mode.log"; exit 1; }; \
	  echo "ci-flow: $$mode passed"; \
	done
	$(MAKE) --no-print-directory check-floorplan

# Floorplan and scan targets on the placed (or, in make signoff, the final) database
FLOORPLAN_DATABASE ?= $(RESULTS)/3_6_place_repair_timing.odb

.PHONY: check-floorplan
check-floorplan: $(FLOORPLAN_DATABASE)
	@ODB=$< CHAINS=$(REPORTS)/scan_chains.rpt ECO_SITE=$(REPORTS)/eco_site.rpt PROJECT_DIR=$(PROJECT_DIR) \
	  ECO_SITE_RELEASED=$(if $(filter eco,$(VARIANT)),1,0) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(LOGS)/check_floorplan.log; \
	  grep -q "^check_floorplan: all items passed" $(LOGS)/check_floorplan.log && [ $$status -eq 0 ]

# Early sign-off: constraints and taps on the placed database
.PHONY: early
early: $(RESULTS)/3_6_place_repair_timing.odb
	cd $(PROJECT_DIR) && signoff run signoff/rmf.toml -j $(THREADS) --early $< --out build/signoff-early

# ------------------------------------------------------------------------------
# Verification: reference model and cases, testbench under sign-off, four-state netlist check

SIGNOFF_CONFIG := signoff/rmf.toml

# Model self-tests, and the committed cases against a fresh generation
.PHONY: model
model:
	cd $(PROJECT_DIR) && python3 model/test_rmf_model.py
	cd $(PROJECT_DIR) && python3 model/gen_cases.py --check

# Lock, design description, every bench run, the mutants and coverage
.PHONY: bench
bench:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# The clip guard revision's sources: the frozen RTL and bench with the patches in eco/
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	cd $(PROJECT_DIR) && bash eco/apply.sh $(ECO_SOURCES)

# The same checks on the clip guard revision
.PHONY: bench-eco
bench-eco: eco-sources
	cd $(PROJECT_DIR) && signoff run signoff/rmf_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-bench-eco

# Clip guard ECO: the patched RTL synthesized with the base's settings, then flow/eco.tcl on
# the base's final database
ECO_INPUTS := $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/1_synth.odb \
  $(addprefix $(PROJECT_DIR)/flow/,eco.tcl eco_cones.tcl eco_hookup.tcl route_settings.tcl detail_place.tcl eco_members.tcl setup.tcl \
  size_drivers.tcl route_midpoints.py route_eco_rcx.tcl guides.tcl)

.PHONY: eco
eco: eco-sources
	$(MAKE) --no-print-directory gds VARIANT=base
	$(MAKE) --no-print-directory eco-layout VARIANT=eco

# A run whose router stops on a pin without access (DRT-1231) lists that pin's cell in
# ECO_FLIP_FILE and fails; the ECO then runs again in a new session with those cells
# mirrored (flow/eco.tcl), three runs at most. The ECO's routes end at the tenth
# iteration: on run 19's base the first route held at 66 violations from the seventh
# iteration on, through 12-minute stubborn-tile iterations, where a route ending at the
# tenth left one violation, which flow/eco.tcl then routes again.
ECO_ROUTE_END_ITERATION := 10
# Sizing rounds on the kit's extraction after the ECO's route (flow/eco.tcl, review row E10).
# In a trial on run 20's base (4 threads) the first round sized 115 drivers and 4 cells on
# setup paths, and its route of their nets then ran for over an hour, with 40 violations on
# 14 nets left after each route again. With the rerouted nets' guides kept near their pins
# (flow/guides.tcl, review row E11) run 23's ECO routed to zero, and its own check on the
# kit's extraction read -0.896 ns on the STATUS read path, where new gates (a nand2_1 among
# them) drive 0.11 to 0.16 pF at up to 2 ns of slew. In a trial on run 23's base with the
# difference patches, one round left 22 slew pins at ss on 9 nets that its own resizing and
# reroute had changed, and -0.129 ns on the read path; a second round takes those. In run
# 28 the second round's repeater on a scan enable net was itself over the slew limit, and
# no round judged it: the routes after the last round are now judged too, and a third
# round may repair what the second left.
ECO_REPAIR_ROUNDS := 3
ECO_FLIP_FILE := $(FLOW_DIR)/objects/sky130hd/rmf/eco/flip.txt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_INPUTS)
	mkdir -p $(dir $(ECO_FLIP_FILE)) && rm -f $(ECO_FLIP_FILE)
	for attempt in 1 2 3; do \
	  $(ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_FLIP_FILE=$(ECO_FLIP_FILE) \
	    DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) run && break; \
	  grep -q "FLW-1026" $(FLOW_DIR)/logs/sky130hd/rmf/eco/6_eco.log && [ $$attempt -lt 3 ] || exit 1; \
	  echo "eco: run $$attempt stopped on pins without access, again with mirrored cells: $$(cat $(ECO_FLIP_FILE))"; \
	done
	@cat $(FLOW_DIR)/reports/sky130hd/rmf/eco/eco.rpt

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

# Line and branch coverage of the bench
.PHONY: coverage
coverage:
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only design,coverage --out build/signoff-coverage

# No control output unknown after reset, on the synthesized netlist in Icarus
.PHONY: four-state
four-state: $(RESULTS)/1_synth.odb
	cd $(PROJECT_DIR) && tests/four_state/run.sh $(RESULTS)/1_2_yosys.v

# Unit benches of the RTL units
.PHONY: unit
unit:
	cd $(PROJECT_DIR) && for bench in tests/unit/*/run.sh; do $$bench || exit 1; done

# The same benches on the clip guard revision's sources, with their work files under $(ECO_SOURCES)/build
.PHONY: unit-eco
unit-eco: eco-sources
	cd $(ECO_SOURCES) && for bench in tests/unit/*/run.sh; do $$bench || exit 1; done

# The test command of CI
.PHONY: ci
ci: model bench bench-eco ci-flow early four-state

# Scan shift through every chain of the placed (later the routed) database
SCAN_DATABASE ?= $(RESULTS)/3_6_place_repair_timing.odb

.PHONY: scan-shift
scan-shift: $(SCAN_DATABASE)
	cd $(PROJECT_DIR) && tests/scan/run.sh $(SCAN_DATABASE) $(REPORTS)/scan_chains.rpt

# Top-level bench at DOPPLER_REFS 3, 6 and 8, on cases from the model at each value
.PHONY: doppler-refs
doppler-refs:
	cd $(PROJECT_DIR) && tests/doppler_refs/run.sh 3 6 8

# Clock latency of clk_core by segment at each sign-off corner, on the sign-off parasitics,
# or on placement estimates with LATENCY_SPEF=none. The slow corner holds the targets: a mean of at most
# 4.0 ns at the register clock pins and a window of 1.0 ns over them and the SRAM pins.
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SIGNOFF_OUT ?= build/signoff
LATENCY_DATABASE ?= $(RESULTS)/6_final.odb
LATENCY_SPEF ?= $(PROJECT_DIR)/$(SIGNOFF_OUT)/parasitics
LATENCY_NAME ?= clock_latency

.PHONY: clock-latency
clock-latency: $(SRAM_LIBS)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  spef=$$(if [ "$(LATENCY_SPEF)" = none ]; then echo ""; else echo $(LATENCY_SPEF)/$$corner.spef; fi); \
	  limits=$$(if [ $$corner = ss_100C_1v60 ]; then echo "MEAN_LIMIT=4.0 WINDOW_LIMIT=1.0"; fi); \
	  env $$limits CORNER=$$corner LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" ODB=$(LATENCY_DATABASE) \
	    SPEF=$$spef SDC=$(PROJECT_DIR)/constraints/rmf_func.sdc \
	    OUTPUT=$(REPORTS)/$(LATENCY_NAME)_$$corner.rpt PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit $(PROJECT_DIR)/flow/clock_latency.tcl > $(LOGS)/$(LATENCY_NAME)_$$corner.log 2>&1 \
	    || { cat $(REPORTS)/$(LATENCY_NAME)_$$corner.rpt 2>/dev/null; tail -5 $(LOGS)/$(LATENCY_NAME)_$$corner.log; exit 1; }; \
	  cat $(REPORTS)/$(LATENCY_NAME)_$$corner.rpt; \
	done

# Cells and cell area by origin, read against the earlier stage databases of the same run
CELL_GROUPS_DATABASE ?= $(RESULTS)/6_final.odb
CELL_GROUPS := cell_groups_$(basename $(notdir $(CELL_GROUPS_DATABASE)))

.PHONY: cell-groups
cell-groups:
	@ODB=$(CELL_GROUPS_DATABASE) RESULTS=$(RESULTS) OUTPUT=$(REPORTS)/$(CELL_GROUPS).rpt \
	  openroad -no_init -exit -threads 2 $(PROJECT_DIR)/flow/cell_groups.tcl > $(LOGS)/$(CELL_GROUPS).log 2>&1 \
	  || { tail -5 $(LOGS)/$(CELL_GROUPS).log; exit 1; }
	@cat $(REPORTS)/$(CELL_GROUPS).rpt

# Hand-off views of a routed revision (flow/views.mk)
include $(PROJECT_DIR)/flow/views.mk

# ------------------------------------------------------------------------------
# Sign-off: every result rebuilt to GDS, the command, then the project's own scripts

# Feed points for IR drop at the chip's met5 crossings (generated, committed)
POWER_SOURCES := signoff/rmf_power.toml

.PHONY: power-sources
power-sources: $(RESULTS)/6_final.gds
	cd $(PROJECT_DIR) && ODB=$(RESULTS)/6_final.odb OUTPUT=$(POWER_SOURCES) \
	  openroad -no_init -exit flow/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 \
	  || { tail -5 $(LOGS)/power_sources.log; exit 1; }
	@cd $(PROJECT_DIR) && git diff --quiet -- $(POWER_SOURCES) \
	  || echo "power-sources: $(POWER_SOURCES) changed, commit it"

# Every item runs even after one fails, and the target fails if any did. The views come
# first, since the command compares the committed ones with them.
.PHONY: signoff
signoff: power-sources
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff --record || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DATABASE=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory doppler-refs || status=1; \
	$(MAKE) --no-print-directory clock-latency || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Macros and power grid of the clip guard revision against the base, which sign-off's
# [frozen] table can't hold alone (flow/eco_frozen.tcl)
.PHONY: eco-frozen
eco-frozen:
	@START=$(BASE_RESULTS)/6_final.odb FINAL=$(ECO_RESULTS)/6_final.odb \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/eco_frozen.tcl > $(FLOW_DIR)/logs/eco_frozen.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|eco_frozen)" $(FLOW_DIR)/logs/eco_frozen.log; \
	  grep -q "^eco_frozen: all items passed" $(FLOW_DIR)/logs/eco_frozen.log && [ $$status -eq 0 ]

# The clip guard revision: the ECO on the base's final database, the command with the ECO's
# own configuration, and the project's scripts on the ECO database
.PHONY: signoff-eco
signoff-eco: eco
	@status=0; \
	$(MAKE) --no-print-directory views VARIANT=eco || status=1; \
	cd $(PROJECT_DIR) && signoff run signoff/rmf_eco.toml -j $(THREADS) --out build/signoff-eco --record || status=1; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	$(MAKE) --no-print-directory scan-shift VARIANT=eco SCAN_DATABASE=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan VARIANT=eco FLOORPLAN_DATABASE=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory four-state VARIANT=eco || status=1; \
	exit $$status
