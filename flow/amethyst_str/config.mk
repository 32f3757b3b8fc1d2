# Top level: ORFS synthesis settings, with the lane as a black box
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = amethyst_str
export DESIGN_NICKNAME = amethyst_str

# sources, in the order of the design file
TOP_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(TOP_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/amethyst_str.func.sdc

# macros
# The lane is hardened once and placed four times, so synthesis keeps it a black box.
export SYNTH_BLACKBOXES = str_lane
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY  = fake.*

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
# Arrays are mapped to registers before synthesis, so that their names follow the RTL's words.
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/amethyst_str/canonicalize.tcl

# The stock adder map (FAx1, HAxp5) misses 0.96 ns at SS on the tracker's multiplies, so
# adders go through ABC, whose area script maps for delay here.
export ADDER_MAP_FILE =
export ABC_AREA       = 1
export SYNTH_ARGS     = -noabc
