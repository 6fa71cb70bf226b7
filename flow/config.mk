# ORFS settings for rmf, by stage. The project Makefile sets PROJECT_DIR, VERILOG_FILES and KIT_DIR.

# Kit and design
export DESIGN_NAME = rmf
export DESIGN_NICKNAME = rmf
export PLATFORM = sky130hd

SRAM_SMALL = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LARGE = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Run-time copies of the SRAM abstracts carry a gate area on each input pin for antenna repair
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM_SMALL).lef $(KIT_DIR)/$(SRAM_LARGE).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_SMALL).gds $(SRAM_DIR)/gds/$(SRAM_LARGE).gds

# The SRAMs have only a typical Liberty. The run-time copies lack its 0.04 ns pin slew
# limit, which stops repair at the slow corner, and serve every corner.
SRAM_LIBS = $(KIT_DIR)/$(SRAM_SMALL)_TT_1p8V_25C.lib $(KIT_DIR)/$(SRAM_LARGE)_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

export SDC_FILE = $(PROJECT_DIR)/constraints/rmf_flow.sdc
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --top rmf
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 4096
# Register arrays become flip-flops before synthesis can widen them, so every flip-flop
# keeps its element and bit name
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl

# Floorplan
# The outline is derived in setup.tcl from the macro sizes
OUTLINE_TCL = source $(PROJECT_DIR)/flow/setup.tcl; puts
export DIE_AREA := $(shell echo '$(OUTLINE_TCL) $$die_area' | tclsh)
export CORE_AREA := $(shell echo '$(OUTLINE_TCL) $$core_area' | tclsh)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_stubs.tcl
export MAX_ROUTING_LAYER = met4
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# The band has about as many horizontal tracks as its nets need, so a lower density costs
# global routing more than it gives: at 0.50 the first global route kept its overflow
# through the 50 extra iterations in two trials, where 0.55 cleared it after 42 (run 16)
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_report.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_report.tcl
export TNS_END_PERCENT = 100
# Slew and capacitance margins for every repair_design, so that the antenna diodes and the
# router's detours do not take the pins over their limits. At a slew margin of 50% the
# placement's repair_design (3_4_place_resized) stopped on signal 11 a third of the way
# through the nets (run 20's first start), so the margin stays at 20% and the routed repair
# stage (route_eco.tcl) takes the rest on the kit's slow-corner extraction.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# Port budgets follow the built tree, so the flow's own repair after the tree is
# replaced by clock.tcl, which reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
export RMF_SDC = $(PROJECT_DIR)/constraints/rmf_flow.sdc

# Repair after the tree and at global routing aims past zero, since extraction and the
# router's detours take some of the slack back (0.53 ns from global route to sign-off in
# run 12)
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.05

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
# The last overflows on the north row's port 0 pins clear after about 31 congestion iterations
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_done.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing
# The band has about as many horizontal tracks as its nets need (met1 and met3 only, see
# runs/), so the router needs its later iterations: with 32 um halos and the band's met1
# reserve it fell from 51,517 violations to 847 by the ninth.
export DETAILED_ROUTE_END_ITERATION = 30
# One round of antenna repair after routing, in the router's own session (run 12 left 198
# nets over the ratio although global routing had repaired them with a 20% margin)
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill_prepare.tcl

# Final report
# IR drop is analysed at sign-off, fed at the chip's met5 crossings; the flow's own
# analysis looks for the platform's supply names, which this block does not use
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
