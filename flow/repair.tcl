# Setup and hold repair at SS and FF, in one mode a session
# MODE=func repairs setup and hold from 5_1_cts.odb. MODE=scan then repairs hold of the shift
# paths on that result, since func holds scan_en at 0 and leaves them untimed. OpenSTA
# crashes on two modes in one session once an input delay has a reference pin.
set design $::env(DESIGN)
set mode $::env(MODE)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
read_db [expr {$mode eq "func" ? "$build/5_1_cts.odb" : "$build/5_2_repair.odb"}]

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# cell set
# The platform's *xp* pattern bars the HB delay cells too. We free the RVT ones for hold, which
# give the most delay for their area.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

estimate_parasitics -placement

if {$mode eq "func"} {
  # port buffers
  # The converter data buffers land in the port rows under the lanes, straight between each pin
  # and its lane pin. The converter clocks go to the lanes unbuffered, since each lane's own tree
  # starts at its pin and the top has no register on them.
  set lane_feeds [get_nets -quiet {adc*_clk}]
  if {$design eq "amethyst_str"} {
    set_dont_touch $lane_feeds
  }
  # scan_en switches between the modes and gets a port buffer like every other input, but
  # buffer_ports passes over an input held by case analysis, so the case is lifted around it.
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs
  set_case_analysis 0 [get_ports scan_en]
  if {$design eq "amethyst_str"} {
    unset_dont_touch $lane_feeds
  }
  buffer_ports -outputs

  # electrical repair
  # repair_design passes over scan_en, which this mode holds constant, so its 4,900 loads would
  # keep one unbuffered net. The case is lifted while its tree is built.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]

  # setup
  # The margin covers the step from placement estimates to routed parasitics.
  repair_timing -setup -setup_margin 15 -repair_tns 100

  detailed_placement
  estimate_parasitics -placement
}

# hold
# The margin covers TT, which is not repaired here, and the lane's hold inside the top's flat timing.
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

if {$mode eq "func"} {
  repair_timing -setup -setup_margin 15 -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# report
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

# cell classes
set hold_area 0.0
set flavour_count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
  if {[string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "cells by flavour: %s, HB delay cells %.1f um2" $flavour_count $hold_area]

write_db $build/5_2_repair.odb
