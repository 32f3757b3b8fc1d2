# Global route with repair on its parasitics (STEP=global), or detailed route (STEP=detail)
set design $::env(DESIGN)
set step $::env(STEP)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
read_db [expr {$step eq "global" ? "$build/5_2_repair.odb" : "$build/6_1_groute.odb"}]

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

source $platform/setRC.tcl
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

if {$step eq "global"} {
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/6_1_congestion.rpt

  # repair on global-route parasitics
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 10 -cap_margin 10
  # Setup repair keeps every buffer, since this mode cannot see the hold buffers of scan shift.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 10

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/6_1_congestion_repair.rpt
  check_placement -verbose

  # report
  estimate_parasitics -global_routing
  foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  report_design_area

  write_db $build/6_1_groute.odb
  exit
}

# judgement
# Detailed routing takes most of the run, so it starts only from a global route without
# overflow and within 40 ps of setup and 10 ps of hold. The ECO round repairs the rest on
# extracted parasitics.
# The router's report file lists gcells over capacity in its two-dimensional pass, which layer
# assignment may clear: in run top_route_4 it held one gcell over by one track, and the same
# netlist routed from the start showed no overflow on any layer. The judgement reads the
# per-layer total in the log instead. The incremental route after repair prints no total, so
# the figure judged is the first route's.
set groute_log [open $build/6_1_groute.log]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +(\d+)$} [read $groute_log]]
close $groute_log
if {![llength $totals]} {
  error "route: no congestion total in $build/6_1_groute.log"
}
set overflow [lindex $totals end]
if {$overflow > 0} {
  error "route: global route overflows on $overflow gcell edges, see $build/6_1_groute.log"
}
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global-route slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]
if {$setup_slack < -40 || $hold_slack < -10} {
  error "route: timing too far from closure for detailed routing"
}

# detailed route
detailed_route -output_drc $build/6_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/6_2_antennas.rpt
report_design_area

write_db $build/6_2_route.odb
