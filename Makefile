# RFI excision stage, rfi_top in IHP SG13G2
BUILD ?= build/rfi
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
SIGNOFF ?= signoff

include flow/config.mk

override BUILD := $(abspath $(BUILD))
export BUILD
export PLATFORM_DIR
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish handoff signoff a0-signoff own-checks cell-count check-floorplan early ci-flow picture clean FORCE bench mutants model formal ci

all: place

RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  WORK_HOME=$(BUILD)/orfs RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects NUM_CORES=$(NUM_CORES)

# Stage stamps
# A stamp holds a hash of the stage's input files and settings, and is
# rewritten only when that changes, so a stage reruns when the content of
# its inputs changes and not merely their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis, through ORFS
SYNTH_INPUTS = $(VERILOG_FILES) flow/synth.tcl flow/synth_post.tcl flow/rfi_func.sdc
SYNTH_SETTINGS = $(DESIGN_NAME) $(VERILOG_FILES) $(LIB_FILES) $(ADDITIONAL_LEFS) $(DONT_USE_CELLS) $(SYNTH_HIERARCHICAL) \
  $(SYNTH_MINIMUM_KEEP_SIZE) $(ABC_AREA) $(CLOCK_GATE_MIN_BITS) $(SYNTH_MEMORY_MAX_BITS)

$(BUILD)/synth.sha: FORCE $(SYNTH_INPUTS)
	$(call stamp,$(SYNTH_SETTINGS))

$(BUILD)/1_synth.odb: $(BUILD)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD)/synth.v: $(BUILD)/1_synth.odb

$(BUILD)/reports/cell_count.txt: $(BUILD)/1_synth.odb scripts/cell_count.tcl
	$(RUN_OPENROAD) scripts/cell_count.tcl | tee $@

synth: $(BUILD)/synth.v $(BUILD)/reports/cell_count.txt

cell-count: $(BUILD)/reports/cell_count.txt

# Floorplan
FLOORPLAN_INPUTS = $(BUILD)/1_synth.odb flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/rfi_func.sdc
FLOORPLAN_SETTINGS = $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(REMOVE_ABC_BUFFERS) \
  $(DIE_AREA_UM) $(CORE_AREA_UM) $(CORE_UTILIZATION_TARGET) $(CORE_ASPECT) $(FFT_CHANNEL_UM) $(EXCISION_CHANNEL_UM) \
  $(CORNER_KEEPOUT_UM) $(MACRO_SPACING_UM) $(MACRO_HALO_UM)

$(BUILD)/floorplan.sha: FORCE $(FLOORPLAN_INPUTS)
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha
	@mkdir -p $(BUILD)/logs
	$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

floorplan: $(BUILD)/2_floorplan.odb

# Placement
GLOBAL_PLACE_INPUTS = $(BUILD)/2_floorplan.odb flow/load.tcl flow/global_place.tcl flow/pins.tcl flow/rfi_func.sdc
GLOBAL_PLACE_SETTINGS = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(CORNER_KEEPOUT_UM) $(MACRO_HALO_UM)

$(BUILD)/global_place.sha: FORCE $(GLOBAL_PLACE_INPUTS)
	$(call stamp,$(GLOBAL_PLACE_SETTINGS))

$(BUILD)/3_1_place_gp.odb: $(BUILD)/global_place.sha
	@mkdir -p $(BUILD)/logs
	$(RUN_OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_place_gp.log

$(BUILD)/place.sha: FORCE $(BUILD)/3_1_place_gp.odb flow/load.tcl flow/place.tcl flow/scan.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/3_place.odb: $(BUILD)/place.sha
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

place: $(BUILD)/3_place.odb

# Key lines of a stage's log, kept beside its database
STAGE_LINES = grep -E '^(timing|clock|hold|route|b0|scan): |^(Metal[1-5]|Total) +[0-9]+ +[0-9]+'

# Clock tree and repair
CTS_INPUTS = $(BUILD)/3_place.odb flow/load.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_report.tcl flow/clock_balance.tcl flow/rfi_func.sdc

$(BUILD)/cts.sha: FORCE $(CTS_INPUTS)
	$(call stamp,)

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	@mkdir -p $(BUILD)/logs
	$(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log
	$(STAGE_LINES) $(BUILD)/logs/4_cts.log > $(BUILD)/4_cts.txt

cts: $(BUILD)/4_cts.odb

# Routing. Detailed routing starts only from a global route without
# overflow, which global_route itself refuses, and whose repaired setup at
# the slow corner is within 0.1 ns of closure.
$(BUILD)/global_route.sha: FORCE $(BUILD)/4_cts.odb flow/load.tcl flow/global_route.tcl flow/clock_report.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(RUN_OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log
	$(STAGE_LINES) $(BUILD)/logs/5_1_grt.log > $(BUILD)/5_1_grt.txt

$(BUILD)/detail_route.sha: FORCE $(BUILD)/5_1_grt.odb flow/load.tcl flow/detail_route.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/5_2_route.odb: $(BUILD)/detail_route.sha
	awk '$$1 == "timing:" && $$2 == "slow" { wns = $$3 } END { exit !(wns >= -0.1) }' $(BUILD)/5_1_grt.txt || \
	  { echo "route: setup at global route is more than 0.1 ns short, so detailed routing does not start"; exit 1; }
	$(RUN_OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log
	$(STAGE_LINES) $(BUILD)/logs/5_2_route.log > $(BUILD)/5_2_route.txt

# Repair on the routed wires, as an ECO stage: extraction in a session of
# its own, then the edits and the routing of the nets that they changed
$(BUILD)/extract.sha: FORCE $(BUILD)/5_2_route.odb flow/load.tcl flow/extract.tcl flow/parasitics.tcl
	$(call stamp,)

$(BUILD)/5_2_route.spef: $(BUILD)/extract.sha
	EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=$@ $(RUN_OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/5_2_extract.log

$(BUILD)/route_repair.sha: FORCE $(BUILD)/5_2_route.spef flow/load.tcl flow/route_repair.tcl flow/clock_report.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/5_3_repair.odb: $(BUILD)/route_repair.sha
	$(RUN_OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/5_3_repair.log
	$(STAGE_LINES) $(BUILD)/logs/5_3_repair.log > $(BUILD)/5_3_repair.txt

# Hold on the extraction of the repaired routes, round by round, with each
# extraction in a session of its own
$(BUILD)/route_hold.sha: FORCE $(BUILD)/5_3_repair.odb flow/load.tcl flow/route_hold.tcl flow/extract.tcl flow/parasitics.tcl \
  flow/clock_report.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/5_4_hold.odb: $(BUILD)/route_hold.sha
	EXTRACT_COMMAND='$(RUN_OPENROAD) flow/extract.tcl' $(RUN_OPENROAD) flow/route_hold.tcl 2>&1 | tee $(BUILD)/logs/5_4_hold.log
	$(STAGE_LINES) $(BUILD)/logs/5_4_hold.log > $(BUILD)/5_4_hold.txt

route: $(BUILD)/5_4_hold.odb

# Fill, final database and GDS. The technology file finds its LEFs from the
# DEF's folder, so it is written beside the DEF. Streamed from elsewhere,
# the GDS would lose its vias with only a warning.
$(BUILD)/finish.sha: FORCE $(BUILD)/5_4_hold.odb flow/load.tcl flow/finish.tcl flow/parasitics.tcl flow/clock_report.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/final.odb: $(BUILD)/finish.sha
	$(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log
	$(STAGE_LINES) $(BUILD)/logs/6_finish.log > $(BUILD)/final.txt

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# The SRAM views hold empty placeholder cells, as the platform notes
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
FINAL_GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The GDS depends on the database itself: the DEF has no recipe of its own,
# so make does not see it change, and run a1 first shipped run a0's GDS.
$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(FINAL_GDS_INPUTS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log

finish: $(BUILD)/final.gds

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC
HANDOFF_CORNERS = slow fast typ

$(BUILD)/handoff/rfi_top.lef: $(BUILD)/final.gds flow/handoff.tcl flow/rfi_func.sdc flow/rfi_shift.sdc
	@mkdir -p $(BUILD)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_SDC=flow/rfi_func.sdc \
	    $(RUN_OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/7_handoff_$$corner.log || exit 1; \
	done
	HANDOFF_CORNER=slow HANDOFF_MODE=shift HANDOFF_SDC=flow/rfi_shift.sdc \
	  $(RUN_OPENROAD) flow/handoff.tcl 2>&1 | tee $(BUILD)/logs/7_handoff_shift.log
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef $(BUILD)/handoff/

handoff: $(BUILD)/handoff/rfi_top.lef

# Sign-off of the three steppings. A0 is built to its GDS while C0's
# patched RTL is synthesized beside it. A0's views and sign-off then run
# beside the B0 ECO. C0's ECO starts as soon as B0's final database exists,
# beside A0's sign-off, and B0's sign-off starts when A0's has ended, beside
# C0's. Each level's own checks follow its sign-off run, which extracts the
# parasitics that they read, and the comparisons of B0 with A0 and of C0
# with B0 come at the end. Every part runs even when one before it failed,
# and the target fails if any did: a0-signoff-ended notes A0's failure in a
# file instead of failing, so that B0's sign-off, which waits for it, still
# runs.
#
# The cores are shared out so that no more than the machine's 15 are asked
# for at once, apart from B0's eight-thread views of a few minutes: an ECO
# takes its own fixed thread count (8 for B0, 4 for C0), and each sign-off
# the rest, so A0's 7 beside B0's ECO and then beside C0's, and B0's 6
# beside C0's 9. C0's report comes after its sign-off. In run r4 B0's
# sign-off started beside A0's, while C0's ECO and both ECOs' eight-thread
# reports ran too, about 25 threads on 15 cores. Its rtl check then ended
# only 3,701 s into the run and failed, while the same check alone on the
# same files passed in 202 s (Releases, section Run r4).
# Memory sets no tighter bound. C0's sign-off used at most 19.7 GB at 13
# cores (run c1) and an ECO session about 7 GB, so two sign-offs and an ECO
# stay well inside the machine's 47 GB. A sign-off runs as many checks at
# once as it has cores, and its DRC, which takes over an hour, starts only
# when a worker is free: at 5 cores C0's DRC started 42 minutes into the
# run, at 13 within minutes.
SIGNOFF_OUT = build/signoff/rfi
OWN_CHECKS = $(BUILD)/own
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
A0_SIGNOFF_CORES ?= 7

signoff:
	rm -f $(A0_SIGNOFF_FAILED); \
	status=0; \
	$(MAKE) --no-print-directory -k -j2 $(BUILD)/final.gds c0-synth || status=1; \
	$(MAKE) --no-print-directory -k -j3 B0_SIGNOFF_AFTER=a0-signoff-ended \
	  a0-signoff-ended b0-signoff c0-after-b0 || status=1; \
	if [ -e $(A0_SIGNOFF_FAILED) ]; then cat $(A0_SIGNOFF_FAILED); status=1; fi; \
	$(MAKE) --no-print-directory b0-compare || status=1; \
	$(MAKE) --no-print-directory c0-compare || status=1; \
	$(MAKE) --no-print-directory handoff-notes || status=1; \
	exit $$status

# A0's sign-off for make signoff: a failure is written to a file, which
# make signoff reads at its end, so that what waits for it still runs
A0_SIGNOFF_FAILED = $(BUILD)/a0_signoff.failed
.PHONY: a0-signoff-ended
a0-signoff-ended:
	$(MAKE) --no-print-directory a0-signoff || echo "make signoff: A0's sign-off or own checks failed" > $(A0_SIGNOFF_FAILED)

a0-signoff: $(BUILD)/handoff/rfi_top.lef
	status=0; \
	$(SIGNOFF) run signoff/rfi.toml --record -j $(A0_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Own checks. Sign-off's rtl check runs first, on its own, because in whole
# sign-off runs it has failed on layouts whose files it passes alone
# (signoff/pending). The same goes for B0 and C0.
own-checks:
	@mkdir -p $(OWN_CHECKS)
	status=0; \
	$(SIGNOFF) run signoff/rfi.toml --only rtl --out $(OWN_CHECKS)/rtl || status=1; \
	python3 scripts/scan_shift.py $(BUILD)/final.v $(OWN_CHECKS)/scan_shift || status=1; \
	python3 scripts/four_state.py $(BUILD)/final.v $(OWN_CHECKS)/four_state || status=1; \
	CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	  CHECK_SPEF_TYPICAL=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef CHECK_SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  CHECK_SDC_FUNC=flow/rfi_func.sdc CHECK_SDC_SHIFT=flow/rfi_shift.sdc CHECK_REPORTS=$(OWN_CHECKS)/clocks \
	  $(RUN_OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_ODB=$(BUILD)/final.odb CHECK_FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb \
	  $(RUN_OPENROAD) scripts/check_layout.tcl || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_topmetal.py $(BUILD)/final.gds || status=1; \
	exit $$status

# The finishing step's router check alone, on a routed database
# (make router-check CHECK_ODB=...)
CHECK_ODB ?= $(B0_BUILD)/final.odb
.PHONY: router-check
router-check:
	CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_REPORT=$(abspath $(CHECK_ODB:.odb=))_router_check.rpt \
	  $(RUN_OPENROAD) scripts/router_check.tcl

# Checks of the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(RUN_OPENROAD) scripts/check_floorplan.tcl

# B0 and C0 place nothing of their own, so their constraints are held to
# their limits on A0's placed database
early: $(BUILD)/3_place.odb c0-sources
	$(SIGNOFF) run signoff/rfi.toml --early $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rfi_b0.toml --early $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rfi_c0.toml --early $(BUILD)/3_place.odb

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

# Function: bench and mutants on the RTL
bench:
	$(SIGNOFF) run signoff/rfi.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/rfi.toml --only mutants

# Reference model and the directed cases (generated, committed)
model:
	python3 model/check_model.py
	python3 model/gen_cases.py
	python3 model/rfi_model.py tests/cases/*

# Equivalence proofs of the surviving mutants (runs/mutants.rst)
formal:
	sh formal/run.sh $(dir $(BUILD))formal

# Landing checks, as CI runs them. C0's bench runs on its patched copies of
# the RTL and bench, so that the patches keep applying and passing.
ci:
	$(SIGNOFF) run signoff/rfi.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory c0-bench
	$(MAKE) --no-print-directory ci-flow

# Layout picture for the README
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

runs/place.png: $(BUILD)/3_place.odb scripts/layout_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

runs/layout.png: $(BUILD)/final.def scripts/layout_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

picture: runs/place.png runs/layout.png

# Layout tables of the integration notes and the hand-off pictures, from
# the three steppings' final layouts, own checks and sign-off outputs. The target
# has no prerequisites, so that it never rebuilds a layout that it reads:
# it can run on a kept copy of a delivered build.
HANDOFF_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),-dirty)
HANDOFF_RUN ?=
HANDOFF_TABLES = python3 scripts/layout_tables.py --commit '$(HANDOFF_COMMIT)' --run '$(HANDOFF_RUN)'

.PHONY: handoff-notes
handoff-notes:
	status=0; \
	$(HANDOFF_TABLES) --stepping A0 --build $(BUILD) --signoff $(SIGNOFF_OUT) --output doc/layout_a0.rst || status=1; \
	$(HANDOFF_TABLES) --stepping B0 --build $(B0_BUILD) --signoff $(B0_SIGNOFF_OUT) \
	  --reference-def $(BUILD)/final.def --output doc/layout_b0.rst || status=1; \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=runs/clock_a0.png \
	  klayout -zz -r scripts/clock_picture.py || status=1; \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(B0_BUILD)/final.def PICTURE_REFERENCE_DEF=$(BUILD)/final.def \
	  PICTURE_PNG=runs/edits_b0.png klayout -zz -r scripts/edits_picture.py || status=1; \
	$(HANDOFF_TABLES) --stepping C0 --build $(C0_BUILD) --signoff $(C0_SIGNOFF_OUT) \
	  --reference-def $(B0_BUILD)/final.def --output doc/layout_c0.rst || status=1; \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(C0_BUILD)/final.def PICTURE_REFERENCE_DEF=$(B0_BUILD)/final.def \
	  PICTURE_STEPPING=C0 PICTURE_PNG=runs/edits_c0.png klayout -zz -r scripts/edits_picture.py || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
include eco/eco.mk
include eco/c0.mk
