# Stepping B0: the hold and transition ECO on A0's final layout
B0_BUILD ?= build/rfi_b0
override B0_BUILD := $(abspath $(B0_BUILD))
B0_SDC_FUNC = $(CURDIR)/eco/rfi_b0_func.sdc
B0_SDC_SHIFT = $(CURDIR)/eco/rfi_b0_shift.sdc
# Which double-width clock nets the ECO's routing may route afresh, and
# whether it holds the unchanged data nets near the edits (eco/reroute.tcl)
B0_CLOCK_NETS ?= none
B0_HOLD_DATA_NETS ?= 0
B0_ROUTING = $(B0_CLOCK_NETS) $(B0_HOLD_DATA_NETS)
B0_OPENROAD = BUILD=$(B0_BUILD) B0_SDC_FUNC=$(B0_SDC_FUNC) B0_SDC_SHIFT=$(B0_SDC_SHIFT) B0_CLOCK_NETS=$(B0_CLOCK_NETS) \
  B0_HOLD_DATA_NETS=$(B0_HOLD_DATA_NETS) $(RUN_OPENROAD)
B0_STEP_INPUTS = eco/load.tcl eco/reroute.tcl eco/edits.tcl eco/wire_type.tcl eco/wire_form.tcl eco/rfi_b0_func.sdc flow/rfi_func.sdc
B0_LINES = grep -hE '^(b0|extract|route|hold|clock): '
.PHONY: b0 b0-handoff b0-signoff b0-own-checks b0-compare

# A0's final database and parasitics, copied whenever their content changes.
# They are read and never made here, so that B0 can start from a kept copy
# of an A0 run without writing into it: make finish builds them.
B0_START_FILES = $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef

$(B0_BUILD)/start.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(B0_START_FILES); do \
	  test -f $$file || { echo "b0: no $$file, which make finish builds"; exit 1; }; \
	done
	@sha256sum $(B0_START_FILES) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_BUILD)/0_a0.odb: $(B0_BUILD)/start.sha
	cp $(BUILD)/final.odb $@
	cp $(BUILD)/final.spef $(B0_BUILD)/0_a0.spef
	cp $(BUILD)/final_slow.spef $(B0_BUILD)/0_a0_slow.spef
	cp $(BUILD)/final_fast.spef $(B0_BUILD)/0_a0_fast.spef

$(B0_BUILD)/0_a0.spef $(B0_BUILD)/0_a0_slow.spef $(B0_BUILD)/0_a0_fast.spef: $(B0_BUILD)/0_a0.odb

# Step 1: data transitions, then hold, and the routing of both
$(B0_BUILD)/repair.sha: FORCE $(B0_BUILD)/0_a0.odb $(B0_BUILD)/0_a0.spef $(B0_BUILD)/0_a0_slow.spef \
  $(B0_BUILD)/0_a0_fast.spef eco/repair.tcl $(B0_STEP_INPUTS)
	$(call stamp,$(DONT_USE_CELLS) $(B0_ROUTING))

$(B0_BUILD)/1_repair.odb: $(B0_BUILD)/repair.sha
	@mkdir -p $(B0_BUILD)/logs $(B0_BUILD)/reports
	$(B0_OPENROAD) eco/repair.tcl 2>&1 | tee $(B0_BUILD)/logs/1_repair.log

# Parasitics of step 1, in a session of their own as in A0's repair stage
$(B0_BUILD)/extract.sha: FORCE $(B0_BUILD)/1_repair.odb flow/load.tcl flow/extract.tcl flow/parasitics.tcl
	$(call stamp,)

$(B0_BUILD)/1_repair.spef: $(B0_BUILD)/extract.sha
	BUILD=$(B0_BUILD) EXTRACT_ODB=1_repair.odb EXTRACT_SPEF=$@ $(RUN_OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(B0_BUILD)/logs/1_extract.log

# Step 2: what step 1 left, on that extraction, routed only if it edits
$(B0_BUILD)/1_repair_slow.spef $(B0_BUILD)/1_repair_fast.spef: $(B0_BUILD)/1_repair.spef

$(B0_BUILD)/touch_up.sha: FORCE $(B0_BUILD)/1_repair.odb $(B0_BUILD)/1_repair.spef $(B0_BUILD)/1_repair_slow.spef \
  $(B0_BUILD)/1_repair_fast.spef eco/touch_up.tcl $(B0_STEP_INPUTS)
	$(call stamp,$(DONT_USE_CELLS) $(B0_ROUTING))

$(B0_BUILD)/2_touch_up.odb: $(B0_BUILD)/touch_up.sha
	$(B0_OPENROAD) eco/touch_up.tcl 2>&1 | tee $(B0_BUILD)/logs/2_touch_up.log

# The router's check of step 2, in a session of its own: the router keeps
# the design that it first reads for the rest of a session
$(B0_BUILD)/reports/touch_up_check.rpt: $(B0_BUILD)/2_touch_up.odb scripts/router_check.tcl eco/wire_type.tcl \
  eco/wire_form.tcl eco/reroute.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_REPORT=$@.new CHECK_LIST=1 $(B0_OPENROAD) scripts/router_check.tcl 2>&1 | \
	  tee $(B0_BUILD)/logs/3_check.log
	mv $@.new $@

# Fill, final database, DEF, netlist and the extraction of each corner
$(B0_BUILD)/finish.sha: FORCE $(B0_BUILD)/2_touch_up.odb $(B0_BUILD)/reports/touch_up_check.rpt eco/finish.tcl \
  eco/wire_type.tcl eco/wire_form.tcl eco/reroute.tcl flow/parasitics.tcl
	$(call stamp,)

$(B0_BUILD)/final.odb: $(B0_BUILD)/finish.sha
	FINISH_CHECK=$(B0_BUILD)/reports/touch_up_check.rpt $(B0_OPENROAD) eco/finish.tcl 2>&1 | \
	  tee $(B0_BUILD)/logs/3_finish.log

$(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/final.spef $(B0_BUILD)/final_slow.spef \
  $(B0_BUILD)/final_fast.spef: $(B0_BUILD)/final.odb

# B0's figures in each mode as sign-off reads it, and the key lines of every step
$(B0_BUILD)/final.txt: $(B0_BUILD)/final.odb eco/report.tcl eco/load.tcl eco/rfi_b0_shift.sdc flow/rfi_shift.sdc
	for mode in func shift; do \
	  B0_MODE=$$mode $(B0_OPENROAD) eco/report.tcl 2>&1 | tee $(B0_BUILD)/logs/4_report_$$mode.log || exit 1; \
	done
	cd $(B0_BUILD)/logs && $(B0_LINES) 1_repair.log 1_extract.log 2_touch_up.log 3_finish.log 4_report_func.log \
	  4_report_shift.log > $@

$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(B0_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(B0_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(B0_BUILD)/final.def \
	  -rd in_files="$(FINAL_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(B0_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B0_BUILD)/logs/5_gds.log

b0: $(B0_BUILD)/final.gds $(B0_BUILD)/final.txt

# Hand-off views, each corner's timing model in a session of its own
$(B0_BUILD)/handoff/rfi_top.lef: $(B0_BUILD)/final.gds flow/handoff.tcl eco/handoff_sdc.tcl eco/rfi_b0_func.sdc eco/rfi_b0_shift.sdc
	@mkdir -p $(B0_BUILD)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner SDC_FILE=$(B0_SDC_FUNC) $(B0_OPENROAD) flow/handoff.tcl 2>&1 | \
	    tee $(B0_BUILD)/logs/6_handoff_$$corner.log || exit 1; \
	done
	$(B0_OPENROAD) eco/handoff_sdc.tcl 2>&1 | tee $(B0_BUILD)/logs/6_handoff_sdc.log
	cp $(B0_BUILD)/final.gds $(B0_BUILD)/final.v $(B0_BUILD)/final.spef $(B0_BUILD)/final_slow.spef \
	  $(B0_BUILD)/final_fast.spef $(B0_BUILD)/handoff/

b0-handoff: $(B0_BUILD)/handoff/rfi_top.lef

handoff: b0-handoff

# Sign-off of B0, then its own checks and its hand-off views, every one of
# them even when one before it failed. Sign-off reads the final database
# and GDS, so the views come last.
B0_SIGNOFF_OUT ?= build/signoff/rfi_b0
B0_SIGNOFF_SPEF = $(B0_SIGNOFF_OUT)/parasitics
B0_OWN_CHECKS = $(B0_BUILD)/own
B0_SIGNOFF_CORES ?= 6
A0_FLOORPLAN ?= $(BUILD)/2_floorplan.odb

# make signoff sets B0_SIGNOFF_AFTER, so that B0's sign-off waits for A0's
B0_SIGNOFF_AFTER ?=
b0-signoff: b0 $(B0_SIGNOFF_AFTER)
	status=0; \
	$(SIGNOFF) run signoff/rfi_b0.toml --record -j $(B0_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory b0-own-checks || status=1; \
	$(MAKE) --no-print-directory b0-handoff || status=1; \
	exit $$status

b0-own-checks:
	@mkdir -p $(B0_OWN_CHECKS)
	status=0; \
	$(SIGNOFF) run signoff/rfi_b0.toml --only rtl --out $(B0_OWN_CHECKS)/rtl || status=1; \
	python3 scripts/scan_shift.py $(B0_BUILD)/final.v $(B0_OWN_CHECKS)/scan_shift || status=1; \
	python3 scripts/four_state.py $(B0_BUILD)/final.v $(B0_OWN_CHECKS)/four_state || status=1; \
	CHECK_ODB=$(B0_BUILD)/final.odb CHECK_SPEF_SLOW=$(B0_SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  CHECK_SPEF_TYPICAL=$(B0_SIGNOFF_SPEF)/typ_1p20V_25C.spef CHECK_SPEF_FAST=$(B0_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  CHECK_SDC_FUNC=eco/rfi_b0_func.sdc CHECK_SDC_SHIFT=eco/rfi_b0_shift.sdc CHECK_REPORTS=$(B0_OWN_CHECKS)/clocks \
	  $(RUN_OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_ODB=$(B0_BUILD)/final.odb CHECK_FLOORPLAN_ODB=$(A0_FLOORPLAN) \
	  $(RUN_OPENROAD) scripts/check_layout.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_topmetal.py $(B0_BUILD)/final.gds || status=1; \
	$(MAKE) --no-print-directory router-check CHECK_ODB=$(B0_BUILD)/final.odb || status=1; \
	exit $$status

# B0 against A0: edits, registers, and the clock figures of both own checks
b0-compare:
	python3 scripts/check_b0.py --a0-def $(BUILD)/final.def --b0-def $(B0_BUILD)/final.def \
	  --a0-clocks $(OWN_CHECKS)/clocks --b0-clocks $(B0_OWN_CHECKS)/clocks --b0-log $(B0_BUILD)/final.txt \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
