# ASAP7 flow settings

FLOW_LIB := $(dir $(lastword $(MAKEFILE_LIST)))

export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# The first flavour named gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 884.567

# Map arithmetic for speed: no full-adder cells, and only the flow's own ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_LIB)repair_timing.tcl
