export DESIGN_NAME = seacoast_cfw
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
PLAN_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# sources
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export GRADE_TCL = $(PROJECT_DIR)/constraints/grade.tcl

# kit views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# estimates: the platform's layer values with the fitted ones over them
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# run
export NUM_CORES ?= 8
export OR_SEED = 17
export SKIP_REPORT_METRICS ?= 1

# synthesis
include $(FLOW_DIR)/synth.mk

# floorplan
-include $(PLAN_DIR)/plan.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/keepout.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PLAN_TCL = $(PLAN_DIR)/plan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
# Spare cells for metal-only changes (flow/spares.tcl). With SPARES = 1 every row site lies within SPARE_REACH
# (Manhattan) of a cluster holding every kind, planned SPARE_MARGIN nearer for legalization and the cluster's own
# extent. They are off by default, because the placement with them has not legalized yet (run spares-1).
export SPARES ?= 0
export SPARE_REACH = 150
export SPARE_MARGIN = 15
export SPARE_CLOCK = clk_core
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# buffering moves leave chains, which flow/place_repair.tcl removes again
export PLACE_REPAIR_SEQUENCE ?= unbuffer,sizeup,swap,buffer,clone
export TNS_END_PERCENT = 100
# improve_placement moves cells out of the bank fences
export ENABLE_DPO = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
# The designed tree of flow/clock_tree.tcl is the default, built in a tree step of its own (Makefile). CLOCK_TREE =
# builder keeps the stock step, with the tree builder's tree and the balance steps of release 3.0.
export CLOCK_TREE ?= designed
export CTS_BUF_DISTANCE = 100
# The flow repairs hold to this margin on its estimates. With the fitted layer values, extraction read the hold slack
# of the worst endpoints at most 0.06 ns below the global-route estimate, and 99% of them within 0.02 ns (run
# gap-1, on the routed database of release-1); 0.02 ns more covers the step from global to detailed routes. With the
# platform's values a margin of 0.05 ns had left 0.128 ns of hold misses, and 0.12 ns was used until then.
export HOLD_SLACK_MARGIN = 0.08
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
# Clock trunk nets are routed first and alone after global routing (TRUNK_PASS = 1; flow/trunk_route.tcl, a step of
# the Makefile's own), with Metal2 and Metal3 kept to zones of TRUNK_PIN_ZONE around their pins and Metal2 kept
# TRUNK_PIN_GUARD off other nets' pins there; the trunks' antennas are mended there, a pass again after each repair,
# and the trunks are held while detailed routing routes the rest (run trunk-5). Routed with the rest (TRUNK_PASS = 0),
# 148 of 1,186 trunk nets kept Metal2 or Metal3 wires away from their pins (run release-2). Routed first on every layer
# and held, their lower wires took the pin access of neighbouring cells and 170 shorts on Metal2 never cleared (run
# trunk-2); routed first and not held, 112 of them came out open (run route-8). Antenna repair lets go of held nets
# for its own run.
export TRUNK_PASS ?= 1
export TRUNK_PIN_ZONE = 1.2
export TRUNK_PIN_GUARD = 0.1
ifeq ($(TRUNK_PASS),1)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/trunk_hold.tcl
else
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antenna_hold.tcl
endif
# Decap cells break the kit's Metal1 rules beside some cells, so filling uses plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
