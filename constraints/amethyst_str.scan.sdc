# amethyst_str, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# clock
# The tester drives every clock pin from one source during shift.
create_clock -name scan_clk -period 10000 [get_ports {core_clk adc*_clk ring_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Shift selects every scan mux and holds every clock gate open by its SE pin. The case is set on
# the scan flops' SE pins and on the reset synchronizers' scan muxes, not on the scan_en port:
# held at 1 there, it reaches the clock gates' SE, and OpenSTA then passes only the gates'
# falling arc, so no register behind a gate gets a rising edge and no shift path into one is
# timed. The gates' SE and enable pins stay free, so both edges pass and they keep their checks.
# The synthesized netlist has no scan flop or mux yet, and then nothing is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
set scan_muxes [get_cells -quiet -hierarchical *_scan_mux]

if {[llength $scan_flops]} {
  # shift selected at every scan flop
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  # Shift captures SI only. The SDFH's next state is SE ? SI : D with SE held at 1 above, and D
  # has no other load in the cell, but its Liberty keeps an unconditional setup and hold arc on
  # D beside those conditioned on !SE, which would time functional paths that shift never
  # captures. SI, the lockup latches, the synchronizers and the scan ports stay timed.
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

if {[llength $scan_muxes]} {
  # A synchronizer stage's AO22 scan mux takes D on A1 with A2 at scan_en's inverse, and the
  # chain on B1 with B2 at scan_en.
  set_case_analysis 1 [get_pins -of_objects $scan_muxes -filter "lib_pin_name == B2"]
  set_case_analysis 0 [get_pins -of_objects $scan_muxes -filter "lib_pin_name == A2"]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk adc*_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which is read at every corner, so they get 10%.
set typical_macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# ports
# Resets are timed too: the tester holds them inactive through shift.
set scan_timing [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_timing -max 3000 $inputs
set_input_delay {*}$scan_timing -min 0 $inputs
set_output_delay {*}$scan_timing -max 3000 [all_outputs]
set_output_delay {*}$scan_timing -min 0 [all_outputs]
