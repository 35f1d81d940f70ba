# ORFS synthesis settings for the top level
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = suppressor
export DESIGN_NICKNAME = suppressor
export PLATFORM = ihp-sg13g2

# Sources
include $(PROJECT_DIR)/flow/suppressor/sources.mk
export VERILOG_FILES = $(SUPPRESSOR_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/flow/suppressor/constraints_func.sdc

# The lane and the frontend are black boxes, known by their abstracts and
# slow-corner timing views; every cell of a Liberty file given here is
# black-boxed.
FRONTEND_VIEWS ?= $(PROJECT_DIR)/views/frontend
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane
export ADDITIONAL_LEFS = $(LANE_VIEWS)/lane.lef $(FRONTEND_VIEWS)/frontend.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/lane_slow_1p08V_125C.lib $(FRONTEND_VIEWS)/frontend_slow_1p08V_125C.lib

# Map at the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# The area script maps for delay here, as in the lane
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export SYNTH_HIERARCHICAL = 0

# Clock gates ahead of flip-flop mapping, as in the lane
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export REMOVE_ABC_BUFFERS = 1
