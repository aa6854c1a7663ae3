# Lepidolite-EC top flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = lepidolite_ec
include $(PROJECT_ROOT)/flow/lib/asap7.mk
export FLOW_LIB_DIR = $(PROJECT_ROOT)/flow/lib

# Partition views from its own flow
EC_LINE_LEF ?= $(PROJECT_ROOT)/build/ec_line/views/ec_line.lef
EC_LINE_SLOW_LIB ?= $(PROJECT_ROOT)/build/ec_line/views/ec_line_SS.lib
EC_LINE_FAST_LIB ?= $(PROJECT_ROOT)/build/ec_line/views/ec_line_FF.lib
# The partition's GDS comes from its ECO variant where that exists, as its views do
EC_LINE_VARIANT ?= $(if $(wildcard $(PROJECT_ROOT)/build/ec_line/results/asap7/ec_line/eco/6_final.gds),eco,base)
EC_LINE_GDS ?= $(PROJECT_ROOT)/build/ec_line/results/asap7/ec_line/$(EC_LINE_VARIANT)/6_final.gds

# Hard macros
RAM_NAMES = fakeram7_2048x39 fakeram_256x64
export ADDITIONAL_LEFS = $(EC_LINE_LEF) $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(EC_LINE_SLOW_LIB) $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES += $(ADDITIONAL_LIBS)
export FAST_LIB_FILES += $(EC_LINE_FAST_LIB) $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
# The typical corner, for the ECO's measurement of clock pin slew, which sign-off holds at TT
EC_LINE_TYPICAL_LIB ?= $(PROJECT_ROOT)/build/ec_line/views/ec_line_TT.lib
export TOP_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(EC_LINE_TYPICAL_LIB) $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis
# The partition is a hard macro here: its Liberty view stands in for its RTL.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = ec_line
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB_DIR)/keep_registers.tcl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lepidolite_ec/flow.sdc

# Floorplan
export CHANNEL_UM = 12
export PORT_STRIP_UM = 6
export CORE_MARGIN_UM = 0.54
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export KEEP_OUT_UM = 2
export MACRO_ROWS_HALO_X = $(KEEP_OUT_UM)
export MACRO_ROWS_HALO_Y = $(KEEP_OUT_UM)
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
# The window engine fills the west part of its region beside the twiddle SRAM. At 0.65 its densest 25 um column
# reached 62 to 66% of cell area, and after eleven passes of the detailed route 319 violations were left, nearly
# all in u_window's cells there (run lepidolite_ec-route-6, stopped); the same column at 56 to 61% routed clean
# (run lepidolite_ec-route-5). Nowhere else does a 25 um square hold more than 50%.
export PLACE_DENSITY = 0.60
# Repair slew and capacitance 20% inside the limits, since routing lengthens nets beyond the placement estimate:
# the routed top of run lepidolite_ec-route-4 left 42 pins over 320 ps at SS after repair to 290 ps
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/test_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/adopt.tcl

# Clock tree
# The trunks to the partitions are built by script, the register trees below the top's taps by the tree builder,
# and timing is repaired in the hook once the constraints have been read again against the built tree.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
# Trunk repeater spacing of least delay per micron, from the stage delays of the routed trunk (specification, Clock
# tree, Trunk)
export TRUNK_STAGE_UM = 140
# Distance between the CLK_HI and CLK_LO twins, one pitch of the M6 straps (flow/lepidolite_ec/pdn.tcl)
export TRUNK_TWIN_UM = 5.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export TOP_FLOW_SDC = $(PROJECT_ROOT)/constraints/lepidolite_ec/flow.sdc
# Mean lane flop latency inside a partition from its clock pin at SS: 214.3 ps at the partition's tree step, less the 5%
# by which the first routed partition came out below its tree step's figure (282.4 to 269.2 ps, run ec_line-eco-2)
export PARTITION_LATENCY_PS ?= 205
# Lane flops' mean at SS in the tree step's estimate that the trunks are padded to. With the twins apart and their
# spacing rule in force, the routed mean came 40.9 ps below the estimate (569.6 ps estimated with two buffers on
# each root, 528.7 ps routed and extracted, run lepidolite_ec-route-8), against 24.8 ps below and 0.7 ps above on
# earlier runs without the rule. Each root buffer adds about 20 ps to the estimate, and the padding stops within
# 8 ps of the target, so 588 ps takes a third buffer and aims at a routed mean near 550 ps: at least 540 ps for
# the PHY's 590 ps, with the latest lane flop about 26 ps and the latest top register about 26 ps after the mean.
export LANE_MEAN_PS ?= 588
# The top's registers and SRAMs came about 30 ps later routed than estimated, 20 ps more than the lane flops
export TOP_SINK_OFFSET_PS ?= 20
export HOLD_SLACK_MARGIN = 6

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_pre.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# GDS
# The SRAMs are abstracts without layout, so the merge leaves their cells empty
export ADDITIONAL_GDS = $(EC_LINE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
