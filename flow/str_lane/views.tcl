# str_lane abstract and timing view, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
set ::env(TIMING_VIEW) 1
source flow/libraries.tcl
read_db build/flow_str_lane/4_place.odb
read_sdc constraints/str_lane.func.sdc

source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir build/flow_str_lane/views
write_timing_model -library_name str_lane_$corner build/flow_str_lane/views/str_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/flow_str_lane/views/str_lane.lef
}
