# Back end of both levels: clock trees, repair, routing, ECO, VT recovery and the final views
# Every run takes 8 threads, so that a stage run again gives the same result.
override BACKEND_THREADS := 8
BACKEND_OPENROAD := openroad -exit -no_init -threads $(BACKEND_THREADS)

# build folder, design, script, log, environment
backend_stage = $(5) DESIGN=$(2) $(BACKEND_OPENROAD) $(3) > $(1)/$(4) 2>&1 || { tail -30 $(1)/$(4); exit 1; }

.PHONY: cts-lane route-lane final-lane cts-top route-top final-top

cts-lane: $(LANE)/5_1_cts.odb
route-lane: $(LANE)/6_2_route.odb
final-lane: $(LANE)/6_final.gds
cts-top: $(TOP)/5_1_cts.odb
route-top: $(TOP)/6_2_route.odb
final-top: $(TOP)/6_final.gds

# build folder, design, views of the level's macros
define backend_rules
$(1)/5_1_cts.odb: $(call stamp,$(1)/4_place.odb $(3) flow/cts.tcl $(wildcard flow/$(2)/cts_extra.tcl) $(if $(4),flow/lane_repeaters.tcl) flow/libraries.tcl constraints/$(2).func.sdc)
	$$(call backend_stage,$(1),$(2),flow/cts.tcl,5_1_cts.log)

# Functional repair first, then hold of the shift paths on its result.
$(1)/5_2_repair.odb: $(call stamp,$(1)/5_1_cts.odb $(3) flow/repair.tcl flow/corners.tcl constraints/$(2).func.sdc constraints/$(2).scan.sdc)
	$$(call backend_stage,$(1),$(2),flow/repair.tcl,5_2_repair_func.log,MODE=func)
	$$(call backend_stage,$(1),$(2),flow/repair.tcl,5_2_repair_scan.log,MODE=scan)

$(1)/6_1_groute.odb: $(call stamp,$(1)/5_2_repair.odb $(3) flow/route.tcl flow/corners.tcl constraints/$(2).func.sdc)
	$$(call backend_stage,$(1),$(2),flow/route.tcl,6_1_groute.log,STEP=global)

$(1)/6_2_route.odb: $(call stamp,$(1)/6_1_groute.odb $(3) flow/route.tcl flow/corners.tcl constraints/$(2).func.sdc)
	$$(call backend_stage,$(1),$(2),flow/route.tcl,6_2_route.log,STEP=detail)

# Functional round first, then hold of the shift paths on its result. Each round extracts in a
# session of its own, since extraction drops the router's patches from the database. Where the
# fourth argument is 1 (the top), a clock round comes first (see flow/eco.tcl).
$(1)/6_3_eco.odb: $(call stamp,$(1)/6_2_route.odb $(3) flow/eco.tcl $(if $(4),flow/lane_repeaters.tcl) flow/corners.tcl constraints/$(2).func.sdc constraints/$(2).scan.sdc)
	$(if $(4),$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_clock_extract.log,ECO_CLOCK=1 MODE=clock STEP=extract))
	$(if $(4),$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_clock.log,ECO_CLOCK=1 MODE=clock STEP=repair))
	$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_func_extract.log,ECO_CLOCK=$(4) MODE=func STEP=extract)
	$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_func.log,ECO_CLOCK=$(4) MODE=func STEP=repair)
	$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_scan_extract.log,ECO_CLOCK=$(4) MODE=scan STEP=extract)
	$$(call backend_stage,$(1),$(2),flow/eco.tcl,6_3_eco_scan.log,ECO_CLOCK=$(4) MODE=scan STEP=repair)

$(1)/6_4_vt.odb: $(call stamp,$(1)/6_3_eco.odb $(3) flow/vt_recover.tcl flow/corners.tcl constraints/$(2).func.sdc constraints/$(2).scan.sdc)
	$$(call backend_stage,$(1),$(2),flow/vt_recover.tcl,6_4_vt.log)

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.gds &: $(call stamp,$(1)/6_4_vt.odb $(3) flow/finish.tcl)
	$$(call backend_stage,$(1),$(2),flow/finish.tcl,6_final.log)
endef

$(eval $(call backend_rules,$(LANE),str_lane))
$(eval $(call backend_rules,$(TOP),amethyst_str,$(LANE_VIEWS),1))

# The top's GDS holds the lane's.
$(TOP)/6_final.gds: $(call stamp,$(LANE)/6_final.gds)
