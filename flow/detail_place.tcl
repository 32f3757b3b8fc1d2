# Repair and detailed placement, with the timing report at SS
source flow/libraries.tcl
set design $::env(DESIGN)
set build build/flow_$design
read_db $build/4_1_global.odb
read_sdc constraints/$design.func.sdc

source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Regions guide global placement only. The legalizer treats them as fences, which would
# strand the repair buffers that global placement put inside.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Repair keeps to the synthesis cell set: no sub-unit drives and no other gate cells. Scan flops
# stay SDFH, which may be sized up for drive.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# electrical repair
# Case analysis hides scan_en from repair_design, so its thousands of SE loads would stay on
# one unbuffered net. The case is lifted while the net is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H

# setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the repair cells
global_connect

# report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_design_area

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
