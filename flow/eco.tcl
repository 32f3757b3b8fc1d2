# ECO round on the routed database, on extracted parasitics at SS and FF, in one mode a session
# MODE=func repairs setup and hold from 6_2_route.odb, MODE=scan then hold of the shift paths
# on its result. Extraction drops the router's patches from the database, so STEP=extract only
# writes the parasitics, and STEP=repair reads them beside the database as routed.
set design $::env(DESIGN)
set mode $::env(MODE)
set step $::env(STEP)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
set start [expr {$mode eq "func" ? "$build/6_2_route.odb" : "$build/6_3_eco.odb"}]
read_db $start
set block [ord::get_db_block]

# corners
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$design eq "amethyst_str"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner build/flow_str_lane/views/str_lane_$corner.lib
  }
}

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

source $platform/setRC.tcl
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

set spef $build/6_3_eco_$mode.spef

# parasitics of the routed wires
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

foreach corner {SS FF} {
  puts "corner $corner, $mode before the ECO"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {($mode eq "scan" || $setup_slack >= 0) && $hold_slack >= 0} {
  puts "eco: nothing to repair in $mode"
  if {$mode eq "func"} {
    file copy -force $start $build/6_3_eco.odb
  }
  exit
}

# placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
}
repair_timing -hold -hold_margin 5

# Cells that repair left alone are locked while the new and resized ones are legalized, so
# that no other wire moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/6_3_congestion_$mode.rpt
detailed_route -output_drc $build/6_3_eco_drc_$mode.rpt -verbose 1
report_design_area

write_db $build/6_3_eco.odb
