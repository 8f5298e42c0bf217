# Timing ECO on the routed database of the base variant. The result is the fill stage of a variant of its own, which
# the stock final report and GDS steps then finish. Their do- forms are used because the stage files ahead of it
# exist only in the variant that the input came from.
ECO_INPUT ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/base/5_route.odb
ECO_VARIANT ?= eco
# The trunk repair (ECO_REPAIRS += trunks) routes the trunk nets with lower wires again, alone, with Metal2 and
# Metal3 kept to zones around their own pins and every other net held. It is meant for the few that the trunk pass
# of TRUNK_PASS = 1 leaves (8 in run trunk-4, all routed clean); on the stock routing, on Metal4 and Metal5 alone and
# without those zones, its via stacks had pushed 341 held nets out and the rounds did not converge (run trunk-3).
# With TRUNK_PASS = 1 it is on by default.
ifeq ($(TRUNK_PASS),1)
ECO_REPAIRS ?= limits sizing hold trunks
else
ECO_REPAIRS ?= limits sizing hold
endif
# Margins on the extracted block. Its port paths read up to 0.08 ns better in the ECO's session than at sign-off,
# which loads one corner at a time (the port budgets count from a mean clock arrival), so sizing aims 0.1 ns over
# zero and hold repair keeps that much setup slack on the paths that it delays (runs eco-3a, eco-4). Hold repair needs only
# a small margin here, since the ECO's extraction is sign-off's. Slew is repaired 5% under the grade's limit.
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= 0.03
ECO_MAX_TRANSITION ?= 0.6
# The SRAM's capacitance limit on its outputs (pF), which its Liberty gives on the bus, where the timer does not read
# it (flow/eco.tcl, macro_limit_pins).
export ECO_MACRO_OUTPUT_LIMITS ?= RM_IHPSG13_1P_256x48_c2_bm_bist 0.064
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ECO_SELFTEST ?= build/eco_selftest
ECO_SELFTEST_VARIANT ?= eco_selftest

.PHONY: eco eco-route eco-round eco-reroute eco-check eco-selftest rc-compare

# extraction, repair, routing of the edited nets and the ECO's checks
# LAYER_RC names a file of layer values for the estimates, loaded after the platform's.
# A routing session that has to let go of held nets, that adds antenna diodes, or whose shortened first round left
# violations, leaves eco_pending and its new state behind, and the nets are routed again in a fresh session, after
# pin access for any new cells.
ECO_RUN = $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=$(ECO_INPUT) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) \
	$(if $(LAYER_RC),LAYER_RC=$(abspath $(LAYER_RC)))
# With TRUNK_PASS = 1 antenna repair after routing is the ECO's; the diodes' nets take a routing session of their
# own and may let go of another held net (run trunk-4: released nets, antennas, one more released net), so up to
# five sessions route a round. Without it the loop ends at the first session that leaves nothing pending.
ECO_ROUTE_ROUNDS ?= 5
ECO_FIRST_ITERATIONS ?= 10

# A round that leaves setup, hold or limit misses in its own extraction (eco_open) is followed by another on its
# result, up to ECO_ROUNDS: routing the edited nets again moves some loads (run eco-5: one pin ended 0.001 ns over
# the slew limit).
ECO_ROUNDS ?= 2

eco-route:
	rm -f $(ECO_RESULTS)/eco_open
	$(MAKE) --no-print-directory eco-round
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
		test -s $(ECO_RESULTS)/eco_open || break; \
		echo "ECO round $$round for: $$(paste -sd';' $(ECO_RESULTS)/eco_open)"; \
		cp $(ECO_REPORTS)/eco_timing.txt $(ECO_REPORTS)/eco_timing_round$$((round - 1)).txt; \
		cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_round_input.odb; \
		$(MAKE) --no-print-directory eco-round ECO_INPUT=$(ECO_RESULTS)/eco_round_input.odb ECO_ROUND_TAG=_round$$round || exit 1; \
	done

eco-round:
	test -s $(ECO_INPUT)
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_extract$(ECO_ROUND_TAG) ECO_STEP=extract ECO_ODB=$(ECO_INPUT)
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco$(ECO_ROUND_TAG) ECO_STEP=repair ECO_ODB=$(ECO_INPUT) ECO_REPAIRS="$(ECO_REPAIRS)"
	$(MAKE) --no-print-directory eco-reroute

# the routing rounds alone, on the repair's result
eco-reroute:
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_trunk$(ECO_ROUND_TAG) ECO_STEP=route ECO_TRUNK_PASS=1 ECO_ODB=$(ECO_RESULTS)/eco_edited.odb \
		ECO_ROUTE_ITERATIONS=$(ECO_FIRST_ITERATIONS)
	$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_route$(ECO_ROUND_TAG) ECO_STEP=route ECO_ODB=$(ECO_RESULTS)/eco_edited.odb \
		ECO_ROUTE_ITERATIONS=$(ECO_FIRST_ITERATIONS)
	for round in $$(seq 2 $(ECO_ROUTE_ROUNDS)); do \
		test -e $(ECO_RESULTS)/eco_pending || break; \
		$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_access$(ECO_ROUND_TAG)_$$round ECO_STEP=access ECO_ODB=$(ECO_RESULTS)/eco_edited.odb && \
		$(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_route$(ECO_ROUND_TAG)_$$round ECO_STEP=route ECO_ODB=$(ECO_RESULTS)/eco_edited.odb || exit 1; \
	done
	test ! -e $(ECO_RESULTS)/eco_pending

eco: eco-route
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# the ECO's checks alone, on its result or on any routed database with its router report and list of edited nets
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_1_fill.odb
ECO_CHECK_DRC ?= $(ECO_REPORTS)/eco_drc.rpt
ECO_CHECK_NETS ?= $(ECO_RESULTS)/eco_nets.txt

eco-check:
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check \
		ECO_STEP=check ECO_ODB=$(ECO_CHECK_ODB) ECO_DRC_REPORT=$(ECO_CHECK_DRC) ECO_NETS=$(ECO_CHECK_NETS) \
		ECO_INPUT=$(ECO_INPUT)

# The checks must fail on a copy of the input with one net's wires removed, a second net's wires altered and one
# cell moved onto another, with only the first net listed as edited, on a router report with one violation, and on
# constraints whose clock uncertainty no path can meet, and with a macro output limit of 1 fF.
eco-selftest:
	mkdir -p $(ECO_SELFTEST)
	printf '%s\n' "read_db $(ECO_INPUT)" "set block [ord::get_db_block]" \
		"set routed [lmap net [\$$block getNets] { if {[\$$net getSigType] ne {SIGNAL} || [\$$net getWire] eq {NULL}} continue; set net }]" \
		"set file [open $(ECO_SELFTEST)/nets.txt w]; puts \$$file [list [[lindex \$$routed 0] getName] selftest]; close \$$file" \
		"odb::dbWire_destroy [[lindex \$$routed 0] getWire]" \
		"[[lindex \$$routed 1] getWire] append [[lindex \$$routed 2] getWire]" \
		"set placed [lmap inst [\$$block getInsts] { if {[\$$inst getPlacementStatus] ne {PLACED}} continue; set inst }]" \
		"[lindex \$$placed 1] setLocation {*}[[lindex \$$placed 0] getLocation]" \
		"write_db $(ECO_SELFTEST)/broken.odb" > $(ECO_SELFTEST)/broken.tcl
	openroad -no_init -exit $(ECO_SELFTEST)/broken.tcl
	printf '%s\n' "violation type: Short" "	srcs: net:a net:b" "	bbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2" \
		> $(ECO_SELFTEST)/short_drc.rpt
	cp constraints/flow.sdc $(ECO_SELFTEST)/tight.sdc
	echo 'set_clock_uncertainty -setup 3.0 [get_clocks clk_core]' >> $(ECO_SELFTEST)/tight.sdc
	echo 'set_clock_uncertainty -hold 2.0 [get_clocks clk_core]' >> $(ECO_SELFTEST)/tight.sdc
	! $(ECO_ORFS) FLOW_VARIANT=$(ECO_SELFTEST_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check \
		ECO_STEP=check ECO_ODB=$(ECO_SELFTEST)/broken.odb ECO_DRC_REPORT=$(ECO_SELFTEST)/short_drc.rpt \
		ECO_NETS=$(ECO_SELFTEST)/nets.txt ECO_INPUT=$(ECO_INPUT) \
		FLOW_SDC=$(CURDIR)/$(ECO_SELFTEST)/tight.sdc ECO_MACRO_OUTPUT_LIMITS="RM_IHPSG13_1P_256x48_c2_bm_bist 0.001" \
		> $(ECO_SELFTEST)/check.log 2>&1
	grep -q "FAIL broken.odb has unrouted nets" $(ECO_SELFTEST)/check.log
	grep -q "FAIL the router report counts 1 violations" $(ECO_SELFTEST)/check.log
	grep -q "FAIL placement is not legal" $(ECO_SELFTEST)/check.log
	grep -q "FAIL 1 nets that the ECO did not edit have changed wires" $(ECO_SELFTEST)/check.log
	grep -q "FAIL setup slack .* at the slow corner" $(ECO_SELFTEST)/check.log
	grep -q "FAIL hold slack .* at the fast corner" $(ECO_SELFTEST)/check.log
	grep -q "FAIL [0-9]* macro outputs over their capacitance limit" $(ECO_SELFTEST)/check.log
	rm -f $(ECO_SELFTEST)/broken.odb

# The flow's estimates of long and medium nets against the sign-off extraction at the slow corner, with a fit of
# the layer values that would match them, with or without LAYER_RC loaded.
RC_INPUT ?= $(ECO_INPUT)
RC_VARIANT ?= rc

rc-compare:
	test -s $(RC_INPUT)
	$(ECO_ORFS) FLOW_VARIANT=$(RC_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=rc_compare \
		ECO_STEP=rc ECO_ODB=$(RC_INPUT) $(if $(LAYER_RC),LAYER_RC=$(abspath $(LAYER_RC)))
	cat $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(RC_VARIANT)/rc_compare.txt
