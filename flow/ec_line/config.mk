# Line partition flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = ec_line
include $(PROJECT_ROOT)/flow/lib/asap7.mk

# Synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
	ec_pkg.sv \
	ec_sync.sv \
	ec_reset_sync.sv \
	ec_clock_gate.sv \
	ec_clock_mux.sv \
	ec_carry_save.sv \
	ec_multiply.sv \
	ec_profile_switch.sv \
	ec_sample_front.sv \
	ec_head.sv \
	ec_tone_fifo.sv \
	ec_tone.sv \
	ec_link.sv \
	ec_line.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ec_line/flow.sdc

# Floorplan
# The core holds the synthesized cells, with their flops swapped for scan flops, at 58% utilization
# and an aspect of about 3.1:1: 3110.6 um2 synthesized and 186.2 um2 of scan (2554 flops) make 5684 um2
# of core, 159 rows of 0.27 um by 2452 sites of 0.054 um. A margin of two rows keeps the pins clear of the straps.
export DIE_AREA = 0 0 133.488 44.01
export CORE_AREA = 0.54 0.54 132.948 43.47
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.66
