# Hand-off documents and manifest
# The databases and runs can be set on the command line, for example
#   make clock-table HANDOFF_TOP_DB=/var/cache/amethyst/top_route_1/6_final.odb HANDOFF_TOP_RUN=top_route_1
HANDOFF_LANE_DB ?= build/flow_str_lane/6_final.odb
HANDOFF_TOP_DB ?= build/flow_amethyst_str/6_final.odb
HANDOFF_LANE_VIEWS ?= build/flow_str_lane/views
HANDOFF_DOCS ?= build/handoff_docs
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit

# Runs default to the last routed run of each level in the run table, so a newer database
# needs its run given here until its route row is recorded.
HANDOFF_LANE_RUN ?= $(shell awk -F, '$$2 == "str_lane" && $$3 == "route" {run = $$1} END {print run}' runs/runs.csv)
HANDOFF_TOP_RUN ?= $(shell awk -F, '$$2 == "amethyst_str" && $$3 == "route" {run = $$1} END {print run}' runs/runs.csv)

# netlists and parasitics, extracted by the target rules into build/targets
HANDOFF_LANE_VIEW = $(TARGETS_BUILD)/str_lane_$(basename $(notdir $(HANDOFF_LANE_DB)))
HANDOFF_TOP_VIEW = $(TARGETS_BUILD)/amethyst_str_$(basename $(notdir $(HANDOFF_TOP_DB)))
HANDOFF_FILES = LANE_NETLIST=$(HANDOFF_LANE_VIEW)/str_lane.v LANE_SPEF=$(HANDOFF_LANE_VIEW)/str_lane.spef \
  TOP_NETLIST=$(HANDOFF_TOP_VIEW)/amethyst_str.v TOP_SPEF=$(HANDOFF_TOP_VIEW)/amethyst_str.spef \
  LANE_DB=$(HANDOFF_LANE_DB) TOP_DB=$(HANDOFF_TOP_DB) LANE_RUN=$(HANDOFF_LANE_RUN) TOP_RUN=$(HANDOFF_TOP_RUN) \
  OUT=$(HANDOFF_DOCS) STA_THREADS=2

.PHONY: handoff-views clock-table hold-report manifest

# The target rules name their views after TARGETS_*_DB, so they are made in a make of their own
# with those set to the hand-off databases.
handoff-views:
	$(MAKE) TARGETS_LANE_DB=$(HANDOFF_LANE_DB) TARGETS_TOP_DB=$(HANDOFF_TOP_DB) \
	  $(HANDOFF_LANE_VIEW)/str_lane.v $(HANDOFF_TOP_VIEW)/amethyst_str.v

clock-table: handoff-views
	mkdir -p $(HANDOFF_DOCS)
	$(HANDOFF_FILES) $(HANDOFF_STA) scripts/clock_table.tcl 2>&1 | tee $(HANDOFF_DOCS)/clock_table.log

hold-report: handoff-views
	mkdir -p $(HANDOFF_DOCS)
	$(HANDOFF_FILES) LANE_VIEWS=$(HANDOFF_LANE_VIEWS) $(HANDOFF_STA) scripts/hold_report.tcl 2>&1 | tee $(HANDOFF_DOCS)/hold_report.log

# Run after make handoff; the manifest checks the collected files and builds nothing.
manifest:
	python3 scripts/manifest.py --out $(HANDOFF)/MANIFEST.rst \
	  --run str_lane=$(HANDOFF_LANE_RUN) --run amethyst_str=$(HANDOFF_TOP_RUN) \
	  $(addprefix $(HANDOFF)/str_lane/,$(notdir $(HANDOFF_LANE))) \
	  $(addprefix $(HANDOFF)/amethyst_str/,$(notdir $(HANDOFF_TOP)))
