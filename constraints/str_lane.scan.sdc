# str_lane, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# clock
# The tester drives every clock pin from one source during shift.
create_clock -name scan_clk -period 10000 [get_ports {core_clk adc_clk ring_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift selects every scan mux and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Timing views are written without drivers, which write_timing_model would count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk adc_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ports
# Resets are timed too: the tester holds them inactive through shift.
set scan_timing [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_timing -max 3000 $inputs
set_input_delay {*}$scan_timing -min 0 $inputs
set_output_delay {*}$scan_timing -max 3000 [all_outputs]
set_output_delay {*}$scan_timing -min 0 [all_outputs]
