# Stepping C0: the table read and status snapshot fix, a functional ECO on B0's final layout
C0_BUILD ?= build/rfi_c0
override C0_BUILD := $(abspath $(C0_BUILD))
C0_SOURCES = $(C0_BUILD)/src
C0_PATCHES = eco/c0/apb_regs.patch eco/c0/rfi_tb.patch

.PHONY: c0-sources

# Copies of the frozen RTL and bench with C0's patches applied. The design
# file eco/c0/design.json names them.
$(C0_SOURCES)/patched.sha: FORCE $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(C0_PATCHES)
	$(call stamp,)

$(C0_SOURCES)/rtl/apb_regs.sv: $(C0_SOURCES)/patched.sha
	rm -rf $(C0_SOURCES)/rtl $(C0_SOURCES)/tb
	cp -r rtl tb $(C0_SOURCES)/
	for patch in $(C0_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(C0_SOURCES) < $$patch || exit 1; \
	done

c0-sources: $(C0_SOURCES)/rtl/apb_regs.sv

.PHONY: c0-bench
c0-bench: c0-sources
	$(SIGNOFF) run signoff/rfi_c0.toml --only lock,design,bench --out build/signoff/rfi_c0_bench

# Synthesis of the patched RTL, in a build folder of its own. Its netlist
# is what sign-off's equivalence check compares C0 with, and what names the
# registers that the edit changes.
C0_SYNTH = $(C0_BUILD)/synth
C0_DESIGN_JSON = eco/c0/design.json

.PHONY: c0-synth c0 c0-handoff c0-signoff c0-own-checks c0-compare

c0-synth: c0-sources
	$(MAKE) --no-print-directory BUILD=$(C0_SYNTH) DESIGN_JSON=$(C0_DESIGN_JSON) synth

# B0's final database and parasitics, copied whenever their content changes,
# and read, never made, here: make b0 builds them
C0_START_FILES = $(B0_BUILD)/final.odb $(B0_BUILD)/final.v $(B0_BUILD)/final.spef $(B0_BUILD)/final_slow.spef \
  $(B0_BUILD)/final_fast.spef

$(C0_BUILD)/start.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(C0_START_FILES); do \
	  test -f $$file || { echo "c0: no $$file, which make b0 builds"; exit 1; }; \
	done
	@sha256sum $(C0_START_FILES) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_BUILD)/0_b0.odb: $(C0_BUILD)/start.sha
	cp $(B0_BUILD)/final.odb $@
	cp $(B0_BUILD)/final.v $(C0_BUILD)/0_b0.v
	cp $(B0_BUILD)/final.spef $(C0_BUILD)/0_b0.spef
	cp $(B0_BUILD)/final_slow.spef $(C0_BUILD)/0_b0_slow.spef
	cp $(B0_BUILD)/final_fast.spef $(C0_BUILD)/0_b0_fast.spef

$(C0_BUILD)/0_b0.v $(C0_BUILD)/0_b0.spef $(C0_BUILD)/0_b0_slow.spef $(C0_BUILD)/0_b0_fast.spef: $(C0_BUILD)/0_b0.odb

# The registers that the patched synthesis ties high and B0 still resets:
# 32 of table_read_core and 33 + 23 x SLOTS of status_core at four slots
C0_REGISTERS = 157

$(C0_BUILD)/registers.txt: c0-synth $(C0_BUILD)/0_b0.v scripts/c0_registers.py
	python3 scripts/c0_registers.py --synth $(C0_SYNTH)/synth.v --b0 $(C0_BUILD)/0_b0.v --expect $(C0_REGISTERS) \
	  --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The edit, placed and routed with every clock wire held, as B0's edits are.
# The router's result depends on its thread count, so C0 runs at a fixed
# count of its own, whatever the rest of the flow uses.
C0_THREADS = 4
C0_OPENROAD = BUILD=$(C0_BUILD) B0_SDC_FUNC=$(B0_SDC_FUNC) B0_SDC_SHIFT=$(B0_SDC_SHIFT) B0_CLOCK_NETS=none \
  B0_HOLD_DATA_NETS=0 $(OPENROAD) -exit -no_init -threads $(C0_THREADS)

$(C0_BUILD)/edit.sha: FORCE $(C0_BUILD)/0_b0.odb $(C0_BUILD)/0_b0.spef $(C0_BUILD)/0_b0_slow.spef \
  $(C0_BUILD)/0_b0_fast.spef $(C0_BUILD)/registers.txt eco/c0_edit.tcl $(B0_STEP_INPUTS)
	$(call stamp,$(DONT_USE_CELLS))

$(C0_BUILD)/1_edit.odb: $(C0_BUILD)/edit.sha
	@mkdir -p $(C0_BUILD)/logs $(C0_BUILD)/reports
	$(C0_OPENROAD) eco/c0_edit.tcl 2>&1 | tee $(C0_BUILD)/logs/1_edit.log

# The router's check of the edit, in a session of its own
$(C0_BUILD)/reports/edit_check.rpt: $(C0_BUILD)/1_edit.odb scripts/router_check.tcl eco/wire_type.tcl \
  eco/wire_form.tcl eco/reroute.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_REPORT=$@.new CHECK_LIST=1 $(C0_OPENROAD) scripts/router_check.tcl 2>&1 | \
	  tee $(C0_BUILD)/logs/3_check.log
	mv $@.new $@

# Fill, final database, DEF, netlist and the extraction of each corner
$(C0_BUILD)/finish.sha: FORCE $(C0_BUILD)/1_edit.odb $(C0_BUILD)/reports/edit_check.rpt eco/finish.tcl \
  eco/wire_type.tcl eco/wire_form.tcl eco/reroute.tcl flow/parasitics.tcl
	$(call stamp,)

$(C0_BUILD)/final.odb: $(C0_BUILD)/finish.sha
	ECO_FINISH_START=1_edit.odb FINISH_CHECK=$(C0_BUILD)/reports/edit_check.rpt $(C0_OPENROAD) eco/finish.tcl 2>&1 | \
	  tee $(C0_BUILD)/logs/3_finish.log

$(C0_BUILD)/final.def $(C0_BUILD)/final.v $(C0_BUILD)/final.spef $(C0_BUILD)/final_slow.spef \
  $(C0_BUILD)/final_fast.spef: $(C0_BUILD)/final.odb

# C0's figures in each mode, as sign-off reads them, against B0
$(C0_BUILD)/final.txt: $(C0_BUILD)/final.odb eco/report.tcl eco/load.tcl eco/rfi_b0_shift.sdc flow/rfi_shift.sdc
	for mode in func shift; do \
	  ECO_START="0_b0.odb B0 C0" B0_MODE=$$mode $(C0_OPENROAD) eco/report.tcl 2>&1 | \
	    tee $(C0_BUILD)/logs/4_report_$$mode.log || exit 1; \
	done
	cd $(C0_BUILD)/logs && grep -hE '^(b0|c0|extract|route|hold|clock): ' 1_edit.log 3_finish.log 4_report_func.log \
	  4_report_shift.log > $@

$(C0_BUILD)/final.gds: $(C0_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(C0_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(C0_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(C0_BUILD)/final.def \
	  -rd in_files="$(FINAL_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(C0_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(C0_BUILD)/logs/5_gds.log

c0: $(C0_BUILD)/final.gds $(C0_BUILD)/final.txt

# Hand-off views, each corner's timing model in a session of its own
$(C0_BUILD)/handoff/rfi_top.lef: $(C0_BUILD)/final.gds flow/handoff.tcl eco/handoff_sdc.tcl eco/rfi_b0_func.sdc eco/rfi_b0_shift.sdc
	@mkdir -p $(C0_BUILD)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner SDC_FILE=$(B0_SDC_FUNC) $(C0_OPENROAD) flow/handoff.tcl 2>&1 | \
	    tee $(C0_BUILD)/logs/6_handoff_$$corner.log || exit 1; \
	done
	$(C0_OPENROAD) eco/handoff_sdc.tcl 2>&1 | tee $(C0_BUILD)/logs/6_handoff_sdc.log
	cp $(C0_BUILD)/final.gds $(C0_BUILD)/final.v $(C0_BUILD)/final.spef $(C0_BUILD)/final_slow.spef \
	  $(C0_BUILD)/final_fast.spef $(C0_BUILD)/handoff/

c0-handoff: $(C0_BUILD)/handoff/rfi_top.lef

handoff: c0-handoff

# Sign-off of C0, then its own checks and its hand-off views, every one of
# them even when one before it failed
C0_SIGNOFF_OUT ?= build/signoff/rfi_c0
C0_SIGNOFF_SPEF = $(C0_SIGNOFF_OUT)/parasitics
C0_OWN_CHECKS = $(C0_BUILD)/own
C0_SIGNOFF_CORES ?= 9

# The figures of c0 are not read by sign-off, so make signoff builds them
# beside it (c0-after-b0)
c0-signoff: $(C0_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/rfi_c0.toml --record -j $(C0_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory c0-own-checks || status=1; \
	$(MAKE) --no-print-directory c0-handoff || status=1; \
	exit $$status

c0-own-checks:
	@mkdir -p $(C0_OWN_CHECKS)
	status=0; \
	$(SIGNOFF) run signoff/rfi_c0.toml --only rtl --out $(C0_OWN_CHECKS)/rtl || status=1; \
	python3 scripts/scan_shift.py $(C0_BUILD)/final.v $(C0_OWN_CHECKS)/scan_shift || status=1; \
	python3 scripts/four_state.py $(C0_BUILD)/final.v $(C0_OWN_CHECKS)/four_state || status=1; \
	CHECK_ODB=$(C0_BUILD)/final.odb CHECK_SPEF_SLOW=$(C0_SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  CHECK_SPEF_TYPICAL=$(C0_SIGNOFF_SPEF)/typ_1p20V_25C.spef CHECK_SPEF_FAST=$(C0_SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  CHECK_SDC_FUNC=eco/rfi_b0_func.sdc CHECK_SDC_SHIFT=eco/rfi_b0_shift.sdc CHECK_REPORTS=$(C0_OWN_CHECKS)/clocks \
	  $(RUN_OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_ODB=$(C0_BUILD)/final.odb CHECK_FLOORPLAN_ODB=$(A0_FLOORPLAN) \
	  $(RUN_OPENROAD) scripts/check_layout.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_topmetal.py $(C0_BUILD)/final.gds || status=1; \
	$(MAKE) --no-print-directory router-check CHECK_ODB=$(C0_BUILD)/final.odb || status=1; \
	exit $$status

# C0's ECO and sign-off as soon as B0's final database exists, beside A0's
# and then B0's sign-off in make signoff, and C0's report after its
# sign-off, so that its eight threads do not come on top of two sign-offs
.PHONY: c0-after-b0
c0-after-b0: $(B0_BUILD)/final.odb
	status=0; \
	$(MAKE) --no-print-directory c0-signoff || status=1; \
	$(MAKE) --no-print-directory $(C0_BUILD)/final.txt || status=1; \
	exit $$status

# C0 against B0: only the tie cells and the removed reset buffers, B0's
# registers and connections elsewhere, every clock net with B0's pins and
# wires, and each clock's insertion delay and skew within 10 ps of B0's
c0-compare:
	python3 scripts/check_c0.py --b0-def $(B0_BUILD)/final.def --c0-def $(C0_BUILD)/final.def \
	  --b0-clocks $(B0_OWN_CHECKS)/clocks --c0-clocks $(C0_OWN_CHECKS)/clocks --registers $(C0_BUILD)/registers.txt \
	  --c0-log $(C0_BUILD)/final.txt --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
