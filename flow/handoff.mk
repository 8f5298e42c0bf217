# Every view is built from the final database of FLOW_VARIANT. The flow's own targets stay out of the prerequisites
# below, so that building a view never starts a run of the flow.
HANDOFF = build/handoff/$(FLOW_VARIANT)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_JOBS ?= 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PYTHON = openroad -python -exit

# a tool run with its own log, shown when it fails
handoff_log = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# corners
# Sign-off extracts once with the kit's nominal rules and scales the capacitance for max and min RC.
CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODEL_CORNERS = slow_1p08V_125C fast_1p32V_m40C
libs_slow_1p08V_125C = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)_slow_1p08V_125C.lib
libs_typ_1p20V_25C = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)_typ_1p20V_25C.lib
libs_fast_1p32V_m40C = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)_fast_1p32V_m55C.lib
cap_scale_slow_1p08V_125C = 1.12
cap_scale_typ_1p20V_25C = 1.0
cap_scale_fast_1p32V_m40C = 0.88

# a mode and a corner in one name, such as func_slow_1p08V_125C
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(patsubst $(call mode_of,$(1))_%,%,$(1))

# arcs compared between each mode's model and the routed block, as clock and port, and the level of test_mode and
# scan_en in that mode
compare_inputs_func = clk_core smp_data[0] clk_core idx_data[0] reg_clk cfg_wdata[0] clk_core bus_in_data[0]
compare_outputs_func = clk_core smp_ready clk_core pix_data[0] clk_core pix_valid reg_clk cfg_ack \
	clk_core bus_out_data[0]
compare_controls_func = 0
compare_inputs_shift = clk_core scan_in[0] clk_core scan_in[4] reg_clk scan_in[8]
compare_outputs_shift = clk_core scan_out[0] clk_core scan_out[4] reg_clk scan_out[8]
compare_controls_shift = 1

HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
	$(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach library,. _early.,\
		$(HANDOFF)/$(DESIGN)_$(mode)_$(corner)$(library)lib))) \
	$(HANDOFF)/grade.tcl
HANDOFF_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(MODEL_CORNERS),\
		$(HANDOFF)/compare_$(mode)_$(corner).txt)) \
	$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/views_$(mode)_$(corner).txt))

.PHONY: handoff handoff-views check-lef check-lef-selftest
# The delays are large and are dropped after the build. The rest stays for inspection.
.NOTINTERMEDIATE: $(HANDOFF_WORK)/%_resolved.sdc $(HANDOFF_WORK)/%_slews.tcl $(HANDOFF_WORK)/%_model.sdc \
	$(HANDOFF_WORK)/%_late.lib $(HANDOFF_WORK)/%_early.lib $(HANDOFF_WORK)/compare_%_block.tsv \
	$(HANDOFF_WORK)/compare_%_model.tsv

handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

$(HANDOFF_WORK) $(HANDOFF_LOGS):
	mkdir -p $@

# The GDS is merged after the database is written, so an older one belongs to an earlier run.
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_ODB) | $(HANDOFF_LOGS)
	test $(RESULTS)/6_final.gds -nt $(HANDOFF_ODB)
	cp $(RESULTS)/6_final.gds $@

$(HANDOFF)/grade.tcl: constraints/grade.tcl | $(HANDOFF_LOGS)
	cp constraints/grade.tcl $@

# netlists and abstract, with the abstract held to the database
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(HANDOFF_ODB) \
		scripts/handoff/abstract.tcl scripts/check_lef.py | $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
		HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/$(DESIGN)_pg.v HANDOFF_OBS_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
		$(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl $(call handoff_log,abstract)
	$(HANDOFF_PYTHON) scripts/check_lef.py --lef $(HANDOFF)/$(DESIGN).lef --odb $(HANDOFF_ODB) \
		$(call handoff_log,check_lef)

check-lef:
	$(HANDOFF_PYTHON) scripts/check_lef.py --lef $(HANDOFF)/$(DESIGN).lef --odb $(HANDOFF_ODB)

# The check must fail on copies of the abstract with one pin moved to the other side, one moved to another layer, one
# left out, and TopMetal2 obstructed, and pass on the abstract itself.
check-lef-selftest: $(HANDOFF)/$(DESIGN).lef | $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/check_lef.py --lef $< --odb $(HANDOFF_ODB) --selftest $(HANDOFF_WORK)/lef_selftest

# parasitics, one corner a session
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_ODB) scripts/handoff/extract.tcl | $(HANDOFF_LOGS)
	test -n "$(cap_scale_$*)"
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$@ HANDOFF_CAP_SCALE=$(cap_scale_$*) \
		TECH_LEF=$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
		RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
		$(HANDOFF_OPENROAD) scripts/handoff/extract.tcl $(call handoff_log,extract_$*)

# each mode's constraints as sign-off reads them, and the slews of their driving cells
$(HANDOFF_WORK)/%_resolved.sdc $(HANDOFF_WORK)/%_slews.tcl &: \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
		$(foreach mode,$(MODES),constraints/$(mode).sdc) constraints/grade.tcl scripts/handoff/flat.tcl \
		| $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_LIBS="$(libs_$(call corner_of,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef HANDOFF_SDC=constraints/$(call mode_of,$*).sdc \
		HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$*_resolved.sdc HANDOFF_SLEWS=$(HANDOFF_WORK)/$*_slews.tcl \
		$(HANDOFF_OPENROAD) scripts/handoff/flat.tcl $(call handoff_log,flat_$*)

# Integration takes the constraints of the slow corner. The fast corner's differ at most in the reference pins of
# the port budgets.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/%_slow_1p08V_125C_resolved.sdc
	echo "# generated by make handoff from constraints/$*.sdc, as read on the routed block at the slow corner" > $@
	cat $< >> $@

# timing models
$(HANDOFF_WORK)/%_model.sdc $(HANDOFF_WORK)/%_raw.sdf &: $(HANDOFF_WORK)/%_slews.tcl scripts/handoff/model.tcl
	HANDOFF_STEP=delays HANDOFF_LIBS="$(libs_$(call corner_of,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef HANDOFF_SDC=constraints/$(call mode_of,$*).sdc \
		HANDOFF_SLEWS=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$*_model.sdc HANDOFF_SDF=$(HANDOFF_WORK)/$*_raw.sdf \
		$(HANDOFF_OPENROAD) scripts/handoff/model.tcl $(call handoff_log,delays_$*)

# The model's delay arcs hold one value, the late one, so an early library is written as well from early delays.
$(HANDOFF_WORK)/%_late.sdf: $(HANDOFF_WORK)/%_raw.sdf $(HANDOFF_WORK)/%_resolved.sdc scripts/handoff/derate_sdf.py
	$(HANDOFF_PYTHON) scripts/handoff/derate_sdf.py --sdf $< --sdc $(HANDOFF_WORK)/$*_resolved.sdc \
		--odb $(HANDOFF_ODB) --out $@ $(call handoff_log,derate_$*_late)

$(HANDOFF_WORK)/%_early.sdf: $(HANDOFF_WORK)/%_raw.sdf $(HANDOFF_WORK)/%_resolved.sdc scripts/handoff/derate_sdf.py
	$(HANDOFF_PYTHON) scripts/handoff/derate_sdf.py --sdf $< --sdc $(HANDOFF_WORK)/$*_resolved.sdc \
		--odb $(HANDOFF_ODB) --out $@ --early $(call handoff_log,derate_$*_early)

model_run = HANDOFF_STEP=model HANDOFF_LIBS="$(libs_$(call corner_of,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$*_model.sdc \
	HANDOFF_SDF=$< HANDOFF_LIBRARY=$(DESIGN)_$*$(1) HANDOFF_MODEL=$@ \
	$(HANDOFF_OPENROAD) scripts/handoff/model.tcl $(call handoff_log,model_$*$(1))

$(HANDOFF_WORK)/%_late.lib: $(HANDOFF_WORK)/%_late.sdf $(HANDOFF_WORK)/%_model.sdc
	$(call model_run,)

$(HANDOFF_WORK)/%_early.lib: $(HANDOFF_WORK)/%_early.sdf $(HANDOFF_WORK)/%_model.sdc
	$(call model_run,_early)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/%_late.lib $(HANDOFF_WORK)/%_resolved.sdc scripts/handoff/finish_liberty.py
	$(HANDOFF_PYTHON) scripts/handoff/finish_liberty.py --lib $< --sdc $(HANDOFF_WORK)/$*_resolved.sdc \
		--odb $(HANDOFF_ODB) --out $@ $(call handoff_log,liberty_$*)

$(HANDOFF)/$(DESIGN)_%_early.lib: $(HANDOFF_WORK)/%_late.lib $(HANDOFF_WORK)/%_early.lib \
		$(HANDOFF_WORK)/%_resolved.sdc scripts/handoff/finish_liberty.py
	$(HANDOFF_PYTHON) scripts/handoff/finish_liberty.py --lib $< --early $(HANDOFF_WORK)/$*_early.lib \
		--sdc $(HANDOFF_WORK)/$*_resolved.sdc --odb $(HANDOFF_ODB) --out $@ $(call handoff_log,liberty_$*_early)

# a few arcs of each model against the routed block in the same mode and at the same corner
compare_run = HANDOFF_INPUTS="$(compare_inputs_$(call mode_of,$*))" \
	HANDOFF_OUTPUTS="$(compare_outputs_$(call mode_of,$*))" HANDOFF_TEST_CONTROLS=$(compare_controls_$(call mode_of,$*)) \
	HANDOFF_ARCS=$@

$(HANDOFF_WORK)/compare_%_block.tsv: $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
		scripts/handoff/compare.tcl constraints/grade.tcl | $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_SIDE=flat HANDOFF_LIBS="$(libs_$(call corner_of,$*))" HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef $(compare_run) \
		$(HANDOFF_OPENROAD) scripts/handoff/compare.tcl $(call handoff_log,compare_$*_block)

$(HANDOFF_WORK)/compare_%_model.tsv: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%_early.lib \
		$(HANDOFF)/$(DESIGN).v scripts/handoff/compare.tcl constraints/grade.tcl | $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_SIDE=model HANDOFF_LIBS="$(firstword $(libs_$(call corner_of,$*)))" HANDOFF_MODEL=$< \
		HANDOFF_EARLY_MODEL=$(HANDOFF)/$(DESIGN)_$*_early.lib HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
		HANDOFF_TOP=$(HANDOFF_WORK)/compare_$*_top.v $(compare_run) \
		sta -no_init -no_splash -exit scripts/handoff/compare.tcl $(call handoff_log,compare_$*_model)

$(HANDOFF)/compare_%.txt: $(HANDOFF_WORK)/compare_%_block.tsv $(HANDOFF_WORK)/compare_%_model.tsv \
		scripts/handoff/compare.py
	python3 scripts/handoff/compare.py --block $< --model $(HANDOFF_WORK)/compare_$*_model.tsv \
		--title "$(call mode_of,$*), $(call corner_of,$*)" --out $@

# timing of the netlist, parasitics and constraints as integration reads them, without the database
$(HANDOFF)/views_%.txt: $(HANDOFF)/$(DESIGN).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
		$(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) scripts/handoff/reread.tcl
	HANDOFF_LIBS="$(libs_$(call corner_of,$*))" HANDOFF_NETLIST=$< HANDOFF_DESIGN=$(DESIGN) \
		HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(call corner_of,$*).spef \
		HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_$(call mode_of,$*).sdc HANDOFF_REPORT=$@ \
		sta -no_init -no_splash -exit scripts/handoff/reread.tcl $(call handoff_log,views_$*)
