# Hand-off views of a routed revision, in build/flow/views/$(VARIANT)

VIEW_DIR := $(FLOW_DIR)/views/$(VARIANT)
VIEW_SCRIPTS := $(PROJECT_DIR)/flow/views
VIEW_ODB := $(RESULTS)/6_final.odb
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Extraction at each corner with the kit's own rules, since the platform's rules hold a
# single corner. Cut resistances come from the kit's nominal technology LEF.
VIEW_RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RCX_ss_100C_1v60 := $(VIEW_RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RCX_tt_025C_1v80 := $(VIEW_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 := $(VIEW_RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_CUT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

VIEW_FILES := rmf.gds rmf.lef rmf.v rmf_pg.v \
  $(foreach corner,$(VIEW_CORNERS),rmf_$(corner).spef rmf_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),rmf_$(mode).sdc) \
  rmf_pins.csv rmf_scan_chains.csv rmf_scan_order.csv

# One OpenROAD session with its log; on a failure its outputs are removed
view_session = openroad -no_init -exit -threads $(THREADS) $(VIEW_SCRIPTS)/$(1) > $(LOGS)/views_$(2).log 2>&1 \
  || { rm -f $(3); tail -5 $(LOGS)/views_$(2).log; exit 1; }

.PHONY: views
views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	@cd $(VIEW_DIR) && ls -l $(VIEW_FILES)

# Layout
$(VIEW_DIR)/rmf.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Abstract with every port and obstructions on met1 to met4, and the netlists
$(VIEW_DIR)/rmf.lef $(VIEW_DIR)/rmf.v $(VIEW_DIR)/rmf_pg.v &: $(RESULTS)/6_final.gds \
  $(VIEW_SCRIPTS)/layout.tcl
	@mkdir -p $(VIEW_DIR) $(LOGS)
	ODB=$(VIEW_ODB) LEF=$(VIEW_DIR)/rmf.lef NETLIST=$(VIEW_DIR)/rmf.v SUPPLY_NETLIST=$(VIEW_DIR)/rmf_pg.v \
	  OBS_LAYERS="met1 met2 met3 met4" \
	  $(call view_session,layout.tcl,layout,$(VIEW_DIR)/rmf.lef $(VIEW_DIR)/rmf.v $(VIEW_DIR)/rmf_pg.v)

# Parasitics, one session a corner
$(VIEW_DIR)/rmf_%.spef: $(RESULTS)/6_final.gds $(VIEW_SCRIPTS)/parasitics.tcl
	@mkdir -p $(VIEW_DIR) $(LOGS)
	ODB=$(VIEW_ODB) CORNER=$* RCX_RULES=$(VIEW_RCX_$*) CUT_LEF=$(VIEW_CUT_LEF) SPEF=$@ \
	  $(call view_session,parasitics.tcl,parasitics_$*,$@)

# Standalone constraints of each mode, with the budgets placed on the built tree at every corner
$(VIEW_DIR)/rmf_%.sdc: $(PROJECT_DIR)/constraints/rmf_%.sdc $(VIEW_SCRIPTS)/write_sdc.tcl $(SRAM_LIBS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rmf_$(corner).spef)
	@mkdir -p $(VIEW_DIR) $(LOGS)
	ODB=$(VIEW_ODB) MODE=$* SDC=$< CORNERS="$(VIEW_CORNERS)" CELL_LIB_DIR=$(VIEW_CELL_LIB_DIR) \
	  SRAM_LIBS="$(SRAM_LIBS)" SPEF_DIR=$(VIEW_DIR) OUTPUT=$@ PROJECT_DIR=$(PROJECT_DIR) \
	  $(call view_session,write_sdc.tcl,sdc_$*,$@)

# Timing models, one session a corner, from the functional constraints
$(VIEW_DIR)/rmf_%.lib: $(VIEW_DIR)/rmf_%.spef $(VIEW_DIR)/rmf_func.sdc $(VIEW_SCRIPTS)/timing_model.tcl $(SRAM_LIBS)
	@mkdir -p $(VIEW_DIR) $(LOGS)
	ODB=$(VIEW_ODB) CORNER=$* CELL_LIB=$(VIEW_CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib SRAM_LIBS="$(SRAM_LIBS)" \
	  SPEF=$< SDC=$(VIEW_DIR)/rmf_func.sdc LIB=$@ \
	  $(call view_session,timing_model.tcl,timing_model_$*,$@)

# Pin and scan tables
$(VIEW_DIR)/rmf_pins.csv $(VIEW_DIR)/rmf_scan_chains.csv $(VIEW_DIR)/rmf_scan_order.csv &: \
  $(VIEW_DIR)/rmf_func.sdc $(REPORTS)/scan_chains.rpt $(VIEW_SCRIPTS)/tables.tcl
	@mkdir -p $(VIEW_DIR) $(LOGS)
	ODB=$(VIEW_ODB) SDC=$(VIEW_DIR)/rmf_func.sdc CHAINS=$(REPORTS)/scan_chains.rpt PINS=$(VIEW_DIR)/rmf_pins.csv \
	  SCAN_CHAINS=$(VIEW_DIR)/rmf_scan_chains.csv SCAN_ORDER=$(VIEW_DIR)/rmf_scan_order.csv \
	  $(call view_session,tables.tcl,tables,$(VIEW_DIR)/rmf_pins.csv $(VIEW_DIR)/rmf_scan_chains.csv $(VIEW_DIR)/rmf_scan_order.csv)
