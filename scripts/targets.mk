# Project target scripts on the routed databases of both levels
# Run with make -k targets, so that every check runs even when an earlier one fails.
TARGETS_LANE_BUILD ?= build/flow_str_lane
TARGETS_TOP_BUILD ?= build/flow_amethyst_str
TARGETS_LANE_DB ?= $(TARGETS_LANE_BUILD)/6_final.odb
TARGETS_TOP_DB ?= $(TARGETS_TOP_BUILD)/6_final.odb
TARGETS_BUILD ?= build/targets
TARGETS_OPENROAD := openroad -exit -no_init -threads 2
TARGETS_STA := sta -no_init -no_splash -threads 2 -exit

# one folder of netlist and parasitics for each database, named after its stage
TARGETS_LANE_VIEW := $(TARGETS_BUILD)/str_lane_$(basename $(notdir $(TARGETS_LANE_DB)))
TARGETS_TOP_VIEW := $(TARGETS_BUILD)/amethyst_str_$(basename $(notdir $(TARGETS_TOP_DB)))
TARGETS_LANE_FILES := LANE_NETLIST=$(TARGETS_LANE_VIEW)/str_lane.v LANE_SPEF=$(TARGETS_LANE_VIEW)/str_lane.spef
TARGETS_TOP_FILES := $(TARGETS_LANE_FILES) TOP_NETLIST=$(TARGETS_TOP_VIEW)/amethyst_str.v TOP_SPEF=$(TARGETS_TOP_VIEW)/amethyst_str.spef

# check name, command
run_target = mkdir -p $(TARGETS_BUILD) && $(2) 2>&1 | tee $(TARGETS_BUILD)/$(1).log

.PHONY: targets targets-lane targets-top
.PHONY: hold-share-lane slvt-share-lane clock-tree-lane flat-timing-lane scan-flush-lane power-ratio-lane
.PHONY: hold-share-top slvt-share-top clock-tree-top flat-timing-top scan-flush-top power-ratio-top power-breakdown-top

targets: targets-lane targets-top
targets-lane: hold-share-lane slvt-share-lane clock-tree-lane flat-timing-lane scan-flush-lane power-ratio-lane
targets-top: hold-share-top slvt-share-top clock-tree-top flat-timing-top scan-flush-top power-ratio-top power-breakdown-top

# netlists and parasitics
$(TARGETS_LANE_VIEW)/str_lane.v $(TARGETS_LANE_VIEW)/str_lane.spef &: $(call stamp,$(TARGETS_LANE_DB) scripts/extract.tcl flow/libraries.tcl constraints/str_lane.func.sdc)
	mkdir -p $(TARGETS_BUILD)
	DESIGN=str_lane DB=$(TARGETS_LANE_DB) OUT=$(TARGETS_LANE_VIEW) $(TARGETS_OPENROAD) scripts/extract.tcl > $(TARGETS_LANE_VIEW).log 2>&1 || { tail -5 $(TARGETS_LANE_VIEW).log; exit 1; }

$(TARGETS_TOP_VIEW)/amethyst_str.v $(TARGETS_TOP_VIEW)/amethyst_str.spef &: $(call stamp,$(TARGETS_TOP_DB) $(LANE_VIEWS) scripts/extract.tcl flow/libraries.tcl constraints/amethyst_str.func.sdc)
	mkdir -p $(TARGETS_BUILD)
	DESIGN=amethyst_str DB=$(TARGETS_TOP_DB) OUT=$(TARGETS_TOP_VIEW) $(TARGETS_OPENROAD) scripts/extract.tcl > $(TARGETS_TOP_VIEW).log 2>&1 || { tail -5 $(TARGETS_TOP_VIEW).log; exit 1; }

# lane
hold-share-lane: $(TARGETS_LANE_DB)
	$(call run_target,$@,DB=$(TARGETS_LANE_DB) $(TARGETS_OPENROAD) scripts/hold_buffer_share.tcl)

slvt-share-lane: $(TARGETS_LANE_DB)
	$(call run_target,$@,DB=$(TARGETS_LANE_DB) $(TARGETS_OPENROAD) scripts/slvt_share.tcl)

clock-tree-lane: $(TARGETS_LANE_VIEW)/str_lane.v
	$(call run_target,$@,$(TARGETS_LANE_FILES) $(TARGETS_STA) scripts/clock_tree.tcl)

flat-timing-lane: $(TARGETS_LANE_VIEW)/str_lane.v
	$(call run_target,$@,$(TARGETS_LANE_FILES) $(TARGETS_STA) scripts/flat_timing.tcl)

scan-flush-lane: $(TARGETS_LANE_VIEW)/str_lane.v
	$(call run_target,$@,LANE_NETLIST=$(TARGETS_LANE_VIEW)/str_lane.v OUT=$(TARGETS_BUILD)/scan_str_lane python3 scripts/scan_flush.py)

power-ratio-lane: $(TARGETS_LANE_VIEW)/str_lane.v
	$(call run_target,$@,$(TARGETS_LANE_FILES) OUT=$(TARGETS_BUILD)/power_str_lane $(TARGETS_STA) scripts/power_ratio.tcl)

# top, flat with the lane's netlist in each instance
hold-share-top: $(TARGETS_TOP_DB)
	$(call run_target,$@,DB=$(TARGETS_TOP_DB) $(TARGETS_OPENROAD) scripts/hold_buffer_share.tcl)

slvt-share-top: $(TARGETS_TOP_DB)
	$(call run_target,$@,DB=$(TARGETS_TOP_DB) $(TARGETS_OPENROAD) scripts/slvt_share.tcl)

clock-tree-top: $(TARGETS_LANE_VIEW)/str_lane.v $(TARGETS_TOP_VIEW)/amethyst_str.v
	$(call run_target,$@,$(TARGETS_TOP_FILES) $(TARGETS_STA) scripts/clock_tree.tcl)

flat-timing-top: $(TARGETS_LANE_VIEW)/str_lane.v $(TARGETS_TOP_VIEW)/amethyst_str.v
	$(call run_target,$@,$(TARGETS_TOP_FILES) $(TARGETS_STA) scripts/flat_timing.tcl)

scan-flush-top: $(TARGETS_LANE_VIEW)/str_lane.v $(TARGETS_TOP_VIEW)/amethyst_str.v
	$(call run_target,$@,LANE_NETLIST=$(TARGETS_LANE_VIEW)/str_lane.v TOP_NETLIST=$(TARGETS_TOP_VIEW)/amethyst_str.v OUT=$(TARGETS_BUILD)/scan_amethyst_str python3 scripts/scan_flush.py)

power-ratio-top: $(TARGETS_LANE_VIEW)/str_lane.v $(TARGETS_TOP_VIEW)/amethyst_str.v
	$(call run_target,$@,$(TARGETS_TOP_FILES) OUT=$(TARGETS_BUILD)/power_amethyst_str $(TARGETS_STA) scripts/power_ratio.tcl)

# The breakdown reads the activity runs that power-ratio-top leaves.
power-breakdown-top: power-ratio-top
	$(call run_target,$@,$(TARGETS_TOP_FILES) ACTIVITY=$(TARGETS_BUILD)/power_amethyst_str RUN=$(PICTURE_TOP_RUN) OUT=$(TARGETS_BUILD)/power_breakdown $(TARGETS_STA) scripts/power_breakdown.tcl)

# README pictures
# Cells by unit on the final database and global-route congestion on the global-route database
# of each level. PICTURE_TOP_RUN and PICTURE_LANE_RUN name the runs in the captions.
PICTURE_TOP_RUN ?= this build
PICTURE_LANE_RUN ?= this build
PICTURE_OPENROAD := QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_init -threads 2
picture = PICTURE_DB=$(1) PICTURE_KIND=$(2) PICTURE_PNG=$(3) PICTURE_CAPTION="$(4) (run $(5))" $(PICTURE_OPENROAD) scripts/layout_picture.tcl > build/picture_$(notdir $(3:.png=.log)) 2>&1 || { tail -5 build/picture_$(notdir $(3:.png=.log)); exit 1; }

.PHONY: pictures
pictures:
	$(call picture,$(TOP)/6_final.odb,units,doc/img/amethyst_str_routed.png,amethyst_str routed: cells by unit,$(PICTURE_TOP_RUN))
	$(call picture,$(TOP)/6_1_groute.odb,congestion,doc/img/amethyst_str_congestion.png,amethyst_str global route: congestion,$(PICTURE_TOP_RUN))
	$(call picture,$(LANE)/6_final.odb,units,doc/img/str_lane_routed.png,str_lane routed: cells by unit,$(PICTURE_LANE_RUN))
	$(call picture,$(LANE)/6_1_groute.odb,congestion,doc/img/str_lane_congestion.png,str_lane global route: congestion,$(PICTURE_LANE_RUN))
