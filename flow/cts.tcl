# Clock trees, then the constraints again on the built trees
source flow/libraries.tcl
set design $::env(DESIGN)
set build build/flow_$design
read_db $build/4_place.odb
read_sdc constraints/$design.func.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock gates at their groups
# The placer leaves an ICG next to its enable logic, up to 40 um from the flops it clocks. Each
# gate moves to the centroid of its group, so that the shared trunk ends at the gate and only
# the short subtree below it is gated.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# trees
# LVT buffers keep the lane's core_clk insertion near the 250 ps that the top's trunk allows for.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# constraints on the built trees
# Port budgets count from the mean arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_design_area

write_db $build/5_1_cts.odb
