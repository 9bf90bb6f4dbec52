# OpenROAD-flow-scripts configuration for jalori_rtb

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export JALORI_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = jalori_rtb
export DESIGN_NICKNAME = jalori_rtb
export PLATFORM = ihp-sg13g2

# Tools and work area
export WORK_HOME ?= $(JALORI_ROOT)/build/flow
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
export NUM_CORES = 8
export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)
export PYTHON_EXE ?= $(shell command -v python3)

# Sources
DESIGN_JSON ?= $(JALORI_ROOT)/design.json
export VERILOG_FILES := $(shell $(PYTHON_EXE) -c 'import json, os, sys; root = os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(root, f) for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
ifdef DISTANCE_UNITS
export VERILOG_TOP_PARAMS = DISTANCE_UNITS $(DISTANCE_UNITS)
endif

# The flow's SDC leaves scan_en and test_mode free, so that the shift paths get
# hold repair too. Hooks that run after synthesis read it under this name.
export SDC_FILE = $(JALORI_ROOT)/constraints/jalori_rtb_flow.sdc
export JALORI_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Libraries: SRAM views at both corners, slow cells for mapping
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export JALORI_SRAM = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
# The layout's timing sessions read run-time copies of the cell Liberty in
# which the clock gates' GCLK has a function (flow/liberty_copy.py, made by
# flow/flow.mk), so that the spare flops behind gates tied closed are timed
# in shift. Synthesis maps on the kit's own files.
FLOW_LIBERTY = $(WORK_HOME)/liberty
export SLOW_LIB_FILES = $(FLOW_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FLOW_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan and later stages
include $(FLOW_DIR)/layout.mk
