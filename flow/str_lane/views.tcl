# str_lane abstract and timing view from the routed lane, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
set ::env(TIMING_VIEW) 1
source flow/libraries.tcl
read_db build/flow_str_lane/6_final.odb

# The trees are built, so the views carry the lane's own clock insertion.
set ::clock_tree_built 1
read_sdc constraints/str_lane.func.sdc

# The extraction is written out and read back: parasitics extracted in the session are not
# applied to timing, so a view written straight after extract_parasitics carries no wire
# parasitics (SS insertion 187.7 ps against 234.1 ps with them, scripts/view_compare.py).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir build/flow_str_lane/views
write_spef build/flow_str_lane/views/str_lane_$corner.spef
read_spef build/flow_str_lane/views/str_lane_$corner.spef

write_timing_model -library_name str_lane_$corner build/flow_str_lane/views/str_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/flow_str_lane/views/str_lane.lef
}
