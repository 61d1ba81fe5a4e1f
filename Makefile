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
.PHONY: all synth floorplan place cell-count check-floorplan early ci-flow picture clean FORCE bench mutants model ci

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
  $(CORE_UTILIZATION_TARGET) $(CORE_ASPECT) $(CORE_MARGIN_UM) $(FFT_CHANNEL_UM) $(EXCISION_CHANNEL_UM) \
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

$(BUILD)/place.sha: FORCE $(BUILD)/3_1_place_gp.odb flow/load.tcl flow/place.tcl flow/rfi_func.sdc
	$(call stamp,)

$(BUILD)/3_place.odb: $(BUILD)/place.sha
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

place: $(BUILD)/3_place.odb

# Checks of the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(RUN_OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rfi.toml --early $(BUILD)/3_place.odb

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

# Landing checks, as CI runs them
ci:
	$(SIGNOFF) run signoff/rfi.toml --only lock,design,bench,mutants
	$(MAKE) --no-print-directory ci-flow

# Layout picture for the README
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

runs/place.png: $(BUILD)/3_place.odb scripts/layout_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

picture: runs/place.png

clean:
	rm -rf $(BUILD)
