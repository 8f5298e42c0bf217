FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

PLATFORM := ihp-sg13g2
DESIGN := seacoast_cfw
WORK_HOME := build/flow
RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
MODES := func shift

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py

# flow checks on one database in every mode; a second argument of 1 adds legal placement
define flow_checks
	$(foreach mode,$(MODES),$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl \
		RUN_LOG_NAME_STEM=checks_$(basename $(1))_$(mode) CHECK_ODB=$(1) \
		CHECK_SDC=$(CURDIR)/constraints/$(mode).sdc CHECK_LEGAL=$(2)
	)
endef

# placed timing in one mode
place_report = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_$(1) \
	CHECK_SDC=$(CURDIR)/constraints/$(1).sdc

FLOORPLAN_INPUTS := $(RESULTS)/plan.mk constraints/shift.sdc \
	flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl \
	flow/keepout.tcl flow/pdn.tcl flow/checks.tcl
GLOBAL_PLACE_INPUTS := flow/spares.tcl flow/bands.tcl flow/place_setup.tcl flow/global_place_done.tcl flow/scan_stitch.tcl flow/ties.tcl \
	flow/reset_tree.tcl

.DEFAULT_GOAL := gds
.DELETE_ON_ERROR:

# the test command: bench, mutants and coverage, the model, the flow through global placement and its checks
ci:
	scripts/ci.sh

# the full sign-off run and the project's own checks on the final database, which is the timing ECO's on the
# routed database of the flow; hours from a clean build
signoff: gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=$(ECO_VARIANT)
	SIGNOFF_VARIANT=$(ECO_VARIANT) scripts/ci.sh signoff

.PHONY: ci signoff synth floorplan place-global place cts route gds picture picture-routed check-flow-selftest check-floorplan check-floorplan-selftest

# synthesis, then the cell count of each unit and the floorplan figures
synth:
	$(MAKE) --no-print-directory $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory $(RESULTS)/1_synth.sdc $(RESULTS)/plan.mk

# The stock rules follow the RTL but not the synthesis settings, so either one starts synthesis afresh.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
$(RESULTS)/1_2_yosys.v: $(RTL_FILES) design.json flow/synth.mk
	$(ORFS) clean_synth
	$(ORFS) synth

# The stock rules read the constraints only when Yosys runs, so a change to them alone rereads the netlist.
$(RESULTS)/1_synth.sdc: constraints/flow.sdc constraints/func.sdc constraints/grade.tcl
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/plan.mk: $(RESULTS)/1_synth.odb flow/plan.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/plan.tcl RUN_LOG_NAME_STEM=plan

# The stages below run the stock steps without their own dependency checks, so that a netlist rebuilt halfway
# can never meet a floorplan planned for the one before.
floorplan: synth
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan
	$(call flow_checks,2_floorplan.odb,0)

# global placement with the scan chains stitched
place-global: floorplan
	$(MAKE) --no-print-directory $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_INPUTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_checks,3_3_place_gp.odb,0)

place: place-global
	$(MAKE) --no-print-directory $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/resize_done.tcl flow/place_repair.tcl flow/buffers.tcl flow/report_place.tcl \
	flow/rc.tcl flow/layer_rc.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_checks,3_place.odb,1)
	$(call place_report,func)
	$(call place_report,shift)

# clock tree, with timing repair once the port budgets can count from the tree
cts: place
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb

# The designed tree (CLOCK_TREE = designed, flow/clock_tree.tcl) has a tree step of its own in place of the stock
# one, whose inverter cloning and tree builder would rebuild its levels. CLOCK_TREE = builder keeps the stock step
# with the balance steps of flow/clock_balance.tcl, as release 3.0 built it.
CLOCK_TREE ?= designed
export CLOCK_TREE
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts_setup.tcl flow/post_cts.tcl flow/clock_balance.tcl constraints/grade.tcl \
	flow/clock_tree.tcl flow/clock_step.tcl
ifeq ($(CLOCK_TREE),designed)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_step.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
else
	$(ORFS) do-cts
endif

# global and detailed routing, antenna repair and fill cells
route: cts
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb

# With TRUNK_PASS = 1 (flow/config.mk) the clock trunks are routed first, after global routing, in up to
# TRUNK_PASSES sessions: each one that gives a trunk antenna diodes leaves a pending file, and the next routes every
# trunk again (flow/trunk_route.tcl). The detailed routing step then holds them as special nets (flow/trunk_hold.tcl).
# Its pin access would crash writing access points back with held nets (dbITerm::setAccessPoint, run trunk-4, and
# again with the held nets' pins marked special, run trunk-5), so it uses those that the trunk pass stored, and its
# antenna repair, which would need pin access for the diodes, is left to the ECO's routing rounds. The seed is
# OR_SEED of flow/config.mk.
TRUNK_PASS ?= 1
TRUNK_PASSES ?= 4
HELD_ROUTE_ARGS := -or_seed 17 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -no_pin_access
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/fastroute.tcl flow/global_route_setup.tcl flow/antenna_hold.tcl \
	flow/trunk_route.tcl flow/trunk_hold.tcl flow/trunks.tcl flow/held_wires.tcl
ifeq ($(TRUNK_PASS),1)
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_trunk.odb
	for pass in $$(seq 1 $(TRUNK_PASSES)); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk$$pass \
			TRUNK_INPUT=$(RESULTS)/5_1_trunk.odb TRUNK_OUTPUT=$(RESULTS)/5_1_trunk.odb \
			TRUNK_PENDING=$(CURDIR)/$(RESULTS)/5_1_trunk_pending TRUNK_REROUTE=$$((pass > 1)) \
			TRUNK_LAST=$$((pass == $(TRUNK_PASSES))) || exit 1; \
		test -e $(RESULTS)/5_1_trunk_pending || break; \
	done
	mv $(RESULTS)/5_1_trunk.odb $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route DETAILED_ROUTE_ARGS="$(HELD_ROUTE_ARGS)" SKIP_ANTENNA_REPAIR_POST_DRT=1
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
else
	$(ORFS) do-route
endif

# metal fill, final reports and the merged GDS
gds: route
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) gds

# timing ECO on the routed database, as a flow variant of its own
include flow/eco.mk

# hand-off views of the routed block
include flow/handoff.mk

# layout picture of the placed database, cells coloured by unit
picture:
	PICTURE_ODB=$(CURDIR)/$(RESULTS)/3_place.odb PICTURE_PNG=$(CURDIR)/$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl
	test -s $(REPORTS)/placed.png

# the final report's picture of the routed block, scaled down
picture-routed:
	convert $(REPORTS)/final_all.webp.png -resize 900x -colors 64 $(REPORTS)/routed.png

# The flow checks must fail on constraints that name a port that does not exist, and on a database with one
# supply pin left open.
check-flow-selftest:
	mkdir -p $(WORK_HOME)/selftest
	cp constraints/func.sdc $(WORK_HOME)/selftest/bad.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(WORK_HOME)/selftest/bad.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=selftest_sdc CHECK_ODB=3_3_place_gp.odb \
		CHECK_SDC=$(CURDIR)/$(WORK_HOME)/selftest/bad.sdc CHECK_LEGAL=0 > $(WORK_HOME)/selftest/sdc.log 2>&1
	grep -q "FAIL bad.sdc: .*no_such_port" $(WORK_HOME)/selftest/sdc.log
	printf '%s\n' "read_db $(RESULTS)/3_3_place_gp.odb" \
		"[[lindex [[ord::get_db_block] getInsts] 0] findITerm VDD] disconnect" \
		"write_db $(RESULTS)/selftest_open_supply.odb" > $(WORK_HOME)/selftest/open.tcl
	openroad -no_init -exit $(WORK_HOME)/selftest/open.tcl
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=selftest_supply \
		CHECK_ODB=selftest_open_supply.odb CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_LEGAL=0 \
		> $(WORK_HOME)/selftest/supply.log 2>&1
	grep -q "FAIL supply pin .* is not on a POWER net" $(WORK_HOME)/selftest/supply.log
	rm -f $(RESULTS)/selftest_open_supply.odb

check-floorplan:
	$(CHECK_FLOORPLAN) --odb $(RESULTS)/3_3_place_gp.odb --floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk

# The check must fail on a copy of the settings that routes signals on TopMetal2, and on a copy of the placed
# database with one macro turned.
check-floorplan-selftest:
	mkdir -p $(WORK_HOME)/selftest
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' flow/config.mk \
		> $(WORK_HOME)/selftest/config.mk
	! $(CHECK_FLOORPLAN) --odb $(RESULTS)/3_3_place_gp.odb --floorplan $(RESULTS)/2_floorplan.odb \
		--config $(WORK_HOME)/selftest/config.mk > $(WORK_HOME)/selftest/settings.log
	grep -q "MAX_ROUTING_LAYER is TopMetal2" $(WORK_HOME)/selftest/settings.log
	printf '%s\n' "read_db $(RESULTS)/3_3_place_gp.odb" \
		"foreach inst [[ord::get_db_block] getInsts] { if {[[\$$inst getMaster] isBlock]} { \$$inst setPlacementStatus PLACED; \$$inst setOrient R0 } }" \
		"write_db $(WORK_HOME)/selftest/turned.odb" > $(WORK_HOME)/selftest/turn.tcl
	openroad -no_init -exit $(WORK_HOME)/selftest/turn.tcl
	! $(CHECK_FLOORPLAN) --odb $(WORK_HOME)/selftest/turned.odb --floorplan $(RESULTS)/2_floorplan.odb \
		--config flow/config.mk > $(WORK_HOME)/selftest/turned.log
	grep -q "is R0 instead of MX" $(WORK_HOME)/selftest/turned.log
