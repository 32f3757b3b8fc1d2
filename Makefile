SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ORFS := /opt/orfs/flow
THREADS := 6
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line. DFFHQx4 has no
# scan twin, and the rest is the platform's own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH := $(MAKE) -C $(ORFS) --no-print-directory NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

LANE := build/flow_str_lane
TOP := build/flow_amethyst_str
LANE_NETLIST := $(LANE)/results/asap7/str_lane/base/1_2_yosys.v
TOP_NETLIST := $(TOP)/results/asap7/amethyst_str/base/1_2_yosys.v
LANE_VIEWS := $(LANE)/views/str_lane.lef $(LANE)/views/str_lane_SS.lib $(LANE)/views/str_lane_TT.lib $(LANE)/views/str_lane_FF.lib

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/str_lane.json)
TOP_RTL := $(call design_files,design.json)
COMMON_TCL := flow/libraries.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# DESIGN, script, log
run_stage = DESIGN=$(1) $(OPENROAD) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

.PHONY: synth-lane place-lane lane-views synth-top place-top ci-flow early floorplan-check floorplan-check-top ci

synth-lane: $(LANE_NETLIST)
place-lane: $(LANE)/4_place.odb
lane-views: $(LANE_VIEWS)
synth-top: $(TOP_NETLIST)
place-top: $(TOP)/4_place.odb
ci-flow: $(LANE)/4_1_global.odb

# synthesis
# Results of an earlier run are removed first, so ORFS always resynthesizes.
$(LANE_NETLIST): $(LANE_RTL) designs/str_lane.json flow/str_lane/config.mk constraints/str_lane.func.sdc
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects
	mkdir -p $(LANE)
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/str_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) $(CURDIR)/$@ > $(LANE)/synth.log 2>&1 || { tail -30 $(LANE)/synth.log; exit 1; }

$(TOP_NETLIST): $(TOP_RTL) design.json flow/amethyst_str/config.mk constraints/amethyst_str.func.sdc
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects
	mkdir -p $(TOP)
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/amethyst_str/config.mk WORK_HOME=$(CURDIR)/$(TOP) $(CURDIR)/$@ > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }

# lane
$(LANE)/2_floorplan.odb: $(LANE_NETLIST) flow/str_lane/floorplan.tcl $(COMMON_TCL) constraints/str_lane.func.sdc
	$(call run_stage,str_lane,flow/str_lane/floorplan.tcl,$(LANE)/2_floorplan.log)

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb flow/str_lane/pdn.tcl
	$(call run_stage,str_lane,flow/str_lane/pdn.tcl,$(LANE)/3_pdn.log)

$(LANE)/4_1_global.odb: $(LANE)/3_pdn.odb flow/global_place.tcl $(COMMON_TCL) constraints/str_lane.func.sdc
	$(call run_stage,str_lane,flow/global_place.tcl,$(LANE)/4_1_global.log)

$(LANE)/4_place.odb: $(LANE)/4_1_global.odb flow/detail_place.tcl
	$(call run_stage,str_lane,flow/detail_place.tcl,$(LANE)/4_place.log)

# One session a corner: with several loaded, every view gets the slow clock-to-output.
$(LANE_VIEWS) &: $(LANE)/4_place.odb flow/str_lane/views.tcl constraints/str_lane.func.sdc
	for corner in SS TT FF; do \
	  CORNER=$$corner DESIGN=str_lane $(OPENROAD) flow/str_lane/views.tcl > $(LANE)/views_$$corner.log 2>&1 || { tail -30 $(LANE)/views_$$corner.log; exit 1; }; \
	done

# top
$(TOP)/2_floorplan.odb: $(TOP_NETLIST) $(LANE_VIEWS) flow/amethyst_str/floorplan.tcl $(COMMON_TCL) constraints/amethyst_str.func.sdc
	$(call run_stage,amethyst_str,flow/amethyst_str/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/amethyst_str/pdn.tcl
	$(call run_stage,amethyst_str,flow/amethyst_str/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP)/4_1_global.odb: $(TOP)/3_pdn.odb flow/global_place.tcl $(COMMON_TCL) constraints/amethyst_str.func.sdc
	$(call run_stage,amethyst_str,flow/global_place.tcl,$(TOP)/4_1_global.log)

$(TOP)/4_place.odb: $(TOP)/4_1_global.odb flow/detail_place.tcl
	$(call run_stage,amethyst_str,flow/detail_place.tcl,$(TOP)/4_place.log)

# checks
early: $(LANE)/4_1_global.odb $(TOP_NETLIST)
	signoff run signoff/str_lane.toml --early $(LANE)/4_1_global.odb
	signoff run signoff/amethyst_str.toml --early $(TOP_NETLIST)

floorplan-check: $(LANE)/4_1_global.odb
	DESIGN=str_lane CHECK_DB=$(LANE)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl

# The top is checked legalized, since global placement leaves cells in the macros' halos.
floorplan-check-top: $(TOP)/4_place.odb
	DESIGN=amethyst_str CHECK_DB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Every step runs, and the target fails at the end if any failed.
ci:
	status=0; \
	signoff run signoff/str_lane.toml --only lock,design,bench,mutants --out build/signoff_lane_ci || status=1; \
	signoff run signoff/amethyst_str.toml --only lock,design,bench,mutants --out build/signoff_top_ci || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) floorplan-check || status=1; \
	exit $$status

include flow/backend.mk
include scripts/targets.mk
