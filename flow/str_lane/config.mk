# Lane partition: ORFS synthesis settings
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = str_lane
export DESIGN_NICKNAME = str_lane

# sources, in the order of the design file
LANE_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/str_lane.json)
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(LANE_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/str_lane.func.sdc

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# The stock adder map (FAx1, HAxp5) misses 0.96 ns at SS on the Farrow multiplies, so
# adders go through ABC, whose area script maps for delay here.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_ARGS     = -noabc
