SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-print-directory

ORFS := /opt/orfs/flow

# Thread counts are fixed, since placement and routing change with them.
override THREADS := 6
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

# content stamps
# Stages depend on stamps of their inputs, which hold each file's md5 and are rewritten only when
# it changes. A new checkout, or a stage that writes the same result again, then redoes nothing
# after it. A new stamp takes the date of its file, so a build folder without stamps is judged by
# dates once.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

# The stamp line runs under make -n and -q as well (+), so that dry runs judge contents too. They
# cannot tell whether a stage would write a new result, so they list the stages after it only
# where that result does not exist yet.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

.PHONY: FORCE
FORCE:

$(STAMPS)/%.md5: % FORCE
	+@$(if $(dry_run),[ -e $< ] || exit 0;) sum=$$(md5sum < $< | cut -c 1-32); [ -e $@ ] || { mkdir -p $(@D); echo $$sum > $@; touch -r $< $@; }; [ "$$(< $@)" = $$sum ] || echo $$sum > $@

.PHONY: synth-lane place-lane lane-views synth-top place-top ci-flow early floorplan-check floorplan-check-top
.PHONY: scan-d-proof
.PHONY: ci ci-signoff-lane ci-signoff-top ci-coverage signoff signoff-lane signoff-top handoff

synth-lane: $(LANE_NETLIST)
place-lane: $(LANE)/4_place.odb
lane-views: $(LANE_VIEWS)
synth-top: $(TOP_NETLIST)
place-top: $(TOP)/4_place.odb
ci-flow: $(LANE)/4_1_global.odb

# synthesis
# Results of an earlier run are removed first, so ORFS always resynthesizes.
$(LANE_NETLIST): $(call stamp,$(LANE_RTL) designs/str_lane.json flow/str_lane/config.mk constraints/str_lane.func.sdc)
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects
	mkdir -p $(LANE)
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/str_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) $(CURDIR)/$@ > $(LANE)/synth.log 2>&1 || { tail -30 $(LANE)/synth.log; exit 1; }

$(TOP_NETLIST): $(call stamp,$(TOP_RTL) design.json flow/amethyst_str/config.mk flow/amethyst_str/canonicalize.tcl constraints/amethyst_str.func.sdc)
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects
	mkdir -p $(TOP)
	$(SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/amethyst_str/config.mk WORK_HOME=$(CURDIR)/$(TOP) $(CURDIR)/$@ > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }

# lane
$(LANE)/2_floorplan.odb: $(call stamp,$(LANE_NETLIST) flow/str_lane/floorplan.tcl $(COMMON_TCL) constraints/str_lane.func.sdc)
	$(call run_stage,str_lane,flow/str_lane/floorplan.tcl,$(LANE)/2_floorplan.log)

$(LANE)/3_pdn.odb: $(call stamp,$(LANE)/2_floorplan.odb flow/str_lane/pdn.tcl flow/libraries.tcl)
	$(call run_stage,str_lane,flow/str_lane/pdn.tcl,$(LANE)/3_pdn.log)

$(LANE)/4_1_global.odb: $(call stamp,$(LANE)/3_pdn.odb flow/global_place.tcl $(COMMON_TCL) constraints/str_lane.func.sdc)
	$(call run_stage,str_lane,flow/global_place.tcl,$(LANE)/4_1_global.log)

$(LANE)/4_place.odb: $(call stamp,$(LANE)/4_1_global.odb flow/detail_place.tcl flow/libraries.tcl constraints/str_lane.func.sdc)
	$(call run_stage,str_lane,flow/detail_place.tcl,$(LANE)/4_place.log)

# One session a corner: with several loaded, every view gets the slow clock-to-output.
$(LANE_VIEWS) &: $(call stamp,$(LANE)/6_final.odb flow/str_lane/views.tcl flow/libraries.tcl constraints/str_lane.func.sdc)
	for corner in SS TT FF; do \
	  CORNER=$$corner DESIGN=str_lane $(OPENROAD) flow/str_lane/views.tcl > $(LANE)/views_$$corner.log 2>&1 || { tail -30 $(LANE)/views_$$corner.log; exit 1; }; \
	done

# top
# Every stage of the top reads the lane's abstract and timing views.
$(TOP)/2_floorplan.odb: $(call stamp,$(TOP_NETLIST) $(LANE_VIEWS) flow/amethyst_str/floorplan.tcl $(COMMON_TCL) constraints/amethyst_str.func.sdc)
	$(call run_stage,amethyst_str,flow/amethyst_str/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_pdn.odb: $(call stamp,$(TOP)/2_floorplan.odb $(LANE_VIEWS) flow/amethyst_str/pdn.tcl flow/libraries.tcl)
	$(call run_stage,amethyst_str,flow/amethyst_str/pdn.tcl,$(TOP)/3_pdn.log)

$(TOP)/4_1_global.odb: $(call stamp,$(TOP)/3_pdn.odb $(LANE_VIEWS) flow/global_place.tcl $(COMMON_TCL) constraints/amethyst_str.func.sdc)
	$(call run_stage,amethyst_str,flow/global_place.tcl,$(TOP)/4_1_global.log)

$(TOP)/4_place.odb: $(call stamp,$(TOP)/4_1_global.odb $(LANE_VIEWS) flow/detail_place.tcl flow/libraries.tcl constraints/amethyst_str.func.sdc)
	$(call run_stage,amethyst_str,flow/detail_place.tcl,$(TOP)/4_place.log)

include flow/backend.mk
include scripts/targets.mk
include scripts/handoff.mk

# checks
early: $(LANE)/4_1_global.odb $(TOP_NETLIST)
	signoff run signoff/str_lane.toml --early $(LANE)/4_1_global.odb
	signoff run signoff/amethyst_str.toml --early $(TOP_NETLIST)

floorplan-check: $(LANE)/4_1_global.odb
	DESIGN=str_lane CHECK_DB=$(LANE)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl

# The top is checked legalized, since global placement leaves cells in the macros' halos.
floorplan-check-top: $(TOP)/4_place.odb
	DESIGN=amethyst_str CHECK_DB=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The scan SDCs false-path D of every SDFH flop in shift. The SEQ files that flow/libraries.tcl
# reads, in every Vt at SS, TT and FF, must show that D is never captured with SE at 1, and the
# bad case must fail with the output recorded beside it.
SCAN_D_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(ORFS)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SCAN_D_CASE := tests/cases/scan_d_proof

scan-d-proof:
	python3 scripts/scan_d_proof.py $(SCAN_D_LIBS)
	mkdir -p build
	if python3 scripts/scan_d_proof.py $(SCAN_D_CASE)/bad.lib $(SCAN_D_CASE)/no_scan.lib > build/scan_d_proof_bad.txt; then \
	  echo "scan-d-proof: the bad case passed"; exit 1; \
	fi
	grep -v '^#' $(SCAN_D_CASE)/expected.txt | diff - build/scan_d_proof_bad.txt

# CI
# Every part runs, and the target fails at the end if any failed. Each part is a make of its own,
# since make -n runs a line that calls make, and would otherwise start the sign-off runs.
ci:
	status=0; \
	$(MAKE) ci-signoff-lane || status=1; \
	$(MAKE) ci-signoff-top || status=1; \
	$(MAKE) ci-coverage || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) scan-d-proof || status=1; \
	exit $$status

ci-signoff-lane:
	signoff run signoff/str_lane.toml --only lock,design,bench,mutants --out build/signoff_lane_ci

ci-signoff-top:
	signoff run signoff/amethyst_str.toml --only lock,design,bench,mutants --out build/signoff_top_ci

ci-coverage:
	signoff run signoff/amethyst_str.toml --only coverage --out build/signoff_top_coverage

# sign-off
# Both levels to GDS, the whole sign-off of each and the target scripts, failing at the end if
# any part failed. The lane's sign-off and targets run beside the top's flow (8 + 4 + 2 threads),
# and the top's targets beside its sign-off, into logs under build/. The targets keep the final
# databases as they are, so that a stage that failed above is not run a second time. The power
# breakdown reads the activity that power-ratio-top leaves, and is made even when that ratio
# misses its limit.
SIGNOFF_CORES ?= 8
signoff:
	status=0; mkdir -p build; \
	$(MAKE) final-lane lane-views || status=1; \
	{ s=0; $(MAKE) signoff-lane SIGNOFF_CORES=4 || s=1; \
	  $(MAKE) -k targets-lane -o $(TARGETS_LANE_DB) || s=1; exit $$s; } > build/signoff_lane.log 2>&1 & lane=$$!; \
	$(MAKE) final-top || status=1; \
	{ s=0; $(MAKE) -k -j2 targets-top -o $(TARGETS_LANE_DB) -o $(TARGETS_TOP_DB) || s=1; \
	  $(MAKE) power-breakdown-top -o power-ratio-top -o $(TARGETS_LANE_DB) -o $(TARGETS_TOP_DB) || s=1; \
	  exit $$s; } > build/targets_top.log 2>&1 & top=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$lane || { status=1; echo "signoff: the lane's sign-off or targets failed (build/signoff_lane.log)"; }; \
	wait $$top || { status=1; echo "signoff: a target of the top failed (build/targets_top.log)"; }; \
	grep -h "SIGNOFF\|^FAIL\|^PASS" build/signoff_lane.log build/targets_top.log || true; \
	exit $$status

signoff-lane:
	signoff run signoff/str_lane.toml -j $(SIGNOFF_CORES) --out build/signoff/str_lane

signoff-top:
	signoff run signoff/amethyst_str.toml -j $(SIGNOFF_CORES) --out build/signoff/amethyst_str

# hand-off
$(TOP)/views/amethyst_str.lef: $(call stamp,$(TOP)/6_final.odb)
	mkdir -p $(@D)
	DESIGN=amethyst_str $(BACKEND_OPENROAD) <(echo "read_db $(TOP)/6_final.odb; write_abstract_lef -bloat_occupied_layers $@") > $(TOP)/views/amethyst_str_lef.log 2>&1 || { tail -30 $(TOP)/views/amethyst_str_lef.log; exit 1; }

HANDOFF := build/handoff
HANDOFF_LANE := $(LANE)/6_final.gds $(LANE_VIEWS) $(LANE)/6_final.v $(TARGETS_LANE_VIEW)/str_lane.spef constraints/str_lane.func.sdc constraints/str_lane.scan.sdc
HANDOFF_TOP := $(TOP)/6_final.gds $(TOP)/views/amethyst_str.lef $(TOP)/6_final.v $(TARGETS_TOP_VIEW)/amethyst_str.spef constraints/amethyst_str.func.sdc constraints/amethyst_str.scan.sdc

handoff: $(LANE)/6_final.odb $(TOP)/6_final.odb $(HANDOFF_LANE) $(HANDOFF_TOP)
	for file in $(HANDOFF_LANE) $(HANDOFF_TOP); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/str_lane $(HANDOFF)/amethyst_str
	cp $(HANDOFF_LANE) $(HANDOFF)/str_lane
	cp $(HANDOFF_TOP) $(HANDOFF)/amethyst_str
