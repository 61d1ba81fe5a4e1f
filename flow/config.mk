# RFI excision stage, IHP SG13G2: flow settings for ORFS synthesis and the block's own stages

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = rfi_top
export PLATFORM = ihp-sg13g2
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
# The design's files are named from the project's root, as sign-off reads them
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE = $(FLOW_DIR)/rfi_func.sdc

# Memories, with their views at both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners. Synthesis maps against the slow corner, where setup binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# The clock gate cell is taken off the platform's list, because synthesis maps enables to it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_post.tcl
export CLOCK_GATE_MIN_BITS = 8
# The constant tables (window, twiddles, kernel) are inferred as ROMs and
# mapped to logic. The largest holds 7,680 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# The outline was fixed at RTL freeze, 54% starting utilization in a 1.3:1
# rectangle, and is kept by number: the die, and the core of 4,515 sites by
# 440 rows. The bottom margin is three rows so that the rows stand on the
# core's lower edge. Starting utilization is standard cells (after scan
# replacement) and macros over the core, which the stage reports and the
# floorplan checks hold to the target.
export DIE_AREA_UM = 0 0 2187.36 1687.14
export CORE_AREA_UM = 10.08 11.34 2177.28 1674.54
export CORE_WIDTH_UM = 2167.2
export CORE_HEIGHT_UM = 1663.2
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT = 1.3
export FFT_CHANNEL_UM = 200
export EXCISION_CHANNEL_UM = 280
export CORNER_KEEPOUT_UM = 200
export MACRO_SPACING_UM = 20
export MACRO_HALO_UM = 10
export REMOVE_ABC_BUFFERS = 1

# Placement
# The target density keeps every bin, and the strip in front of the macro
# pins, below 70%, which leaves room there for the hold buffers of the
# macro inputs.
export PLACE_DENSITY = 0.62
export MACRO_INPUT_DENSITY_MAX = 0.70
export MACRO_INPUT_DEPTH_UM = 40
export GPL_TIMING_DRIVEN = 1
# The routability mode saw 14% of its tiles overflowed and quadrupled the
# placer's iterations, while a global route of the same placement showed no
# overflow on any layer. The placement stage reports that global route.
export GPL_ROUTABILITY_DRIVEN = 0
