# ORFS synthesis settings for the lane partition
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export PLATFORM = ihp-sg13g2

# Sources
include $(PROJECT_DIR)/flow/lane/sources.mk
export VERILOG_FILES = $(LANE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/flow/lane/constraints_func.sdc

# Memories
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# The area script maps for delay here, and met the clock where the speed
# script missed it by more than a nanosecond.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export SYNTH_HIERARCHICAL = 0

# Clock gates ahead of flip-flop mapping
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# ABC's buffers are not counted in the size, and the floorplan stage
# removes them before placement.
export REMOVE_ABC_BUFFERS = 1
