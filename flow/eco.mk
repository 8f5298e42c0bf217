# Timing ECO on the routed database of the base variant. The result is the fill stage of a variant of its own, which
# the stock final report and GDS steps then finish. Their do- forms are used because the stage files ahead of it
# exist only in the variant that the input came from.
ECO_INPUT ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/base/5_route.odb
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ECO_SELFTEST = build/eco_selftest

.PHONY: eco eco-check eco-selftest

eco:
	test -s $(ECO_INPUT)
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
		ECO_STEP=extract ECO_ODB=$(ECO_INPUT)
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_STEP=repair ECO_ODB=$(ECO_INPUT)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# the ECO's checks alone, on its result or on any routed database with its router report
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_1_fill.odb
ECO_CHECK_DRC ?= $(ECO_REPORTS)/eco_drc.rpt

eco-check:
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check \
		ECO_STEP=check ECO_ODB=$(ECO_CHECK_ODB) ECO_DRC_REPORT=$(ECO_CHECK_DRC)

# The checks must fail on a copy of the input with one net's wires removed and one cell moved onto another, on a
# router report with one violation, and on constraints whose clock uncertainty no path can meet.
eco-selftest:
	mkdir -p $(ECO_SELFTEST)
	printf '%s\n' "read_db $(ECO_INPUT)" "set block [ord::get_db_block]" \
		"foreach net [\$$block getNets] { if {[\$$net getSigType] eq {SIGNAL} && [\$$net getWire] ne {NULL}} { odb::dbWire_destroy [\$$net getWire]; break } }" \
		"set placed [lmap inst [\$$block getInsts] { if {[\$$inst getPlacementStatus] ne {PLACED}} continue; set inst }]" \
		"[lindex \$$placed 1] setLocation {*}[[lindex \$$placed 0] getLocation]" \
		"write_db $(ECO_SELFTEST)/broken.odb" > $(ECO_SELFTEST)/broken.tcl
	openroad -no_init -exit $(ECO_SELFTEST)/broken.tcl
	printf '%s\n' "violation type: Short" "	srcs: net:a net:b" "	bbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2" \
		> $(ECO_SELFTEST)/short_drc.rpt
	cp constraints/flow.sdc $(ECO_SELFTEST)/tight.sdc
	echo 'set_clock_uncertainty -setup 3.0 [get_clocks clk_core]' >> $(ECO_SELFTEST)/tight.sdc
	echo 'set_clock_uncertainty -hold 2.0 [get_clocks clk_core]' >> $(ECO_SELFTEST)/tight.sdc
	! $(ECO_ORFS) FLOW_VARIANT=eco_selftest run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check \
		ECO_STEP=check ECO_ODB=$(ECO_SELFTEST)/broken.odb ECO_DRC_REPORT=$(ECO_SELFTEST)/short_drc.rpt \
		FLOW_SDC=$(CURDIR)/$(ECO_SELFTEST)/tight.sdc > $(ECO_SELFTEST)/check.log 2>&1
	grep -q "FAIL broken.odb has unrouted nets" $(ECO_SELFTEST)/check.log
	grep -q "FAIL the router report counts 1 violations" $(ECO_SELFTEST)/check.log
	grep -q "FAIL placement is not legal" $(ECO_SELFTEST)/check.log
	grep -q "FAIL setup slack .* at the slow corner" $(ECO_SELFTEST)/check.log
	grep -q "FAIL hold slack .* at the fast corner" $(ECO_SELFTEST)/check.log
	rm -f $(ECO_SELFTEST)/broken.odb
