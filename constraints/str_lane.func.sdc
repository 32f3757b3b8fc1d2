# str_lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 960 [get_ports core_clk]
create_clock -name adc_clk -period 960 [get_ports adc_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan shift is off in this mode, so every scan mux and clock-gate test pin is held.
set_case_analysis 0 [get_ports scan_en]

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

# converter interface, against adc_clk at the pin
set_input_delay -clock adc_clk -max 430 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 60 [get_ports adc_data*]

# core interfaces to the top
# The lane keeps 40% of the period (384 ps) inside, from the pin to the flop or back.
set core_timing [at_mean_arrival core_clk]
set core_inputs [get_ports {dly_data* dly_valid trk_phase* trk_step* trk_count* trk_ctl* fifo_start lane_skew*}]
set core_outputs [get_ports {raw_data* raw_valid ted_err* ted_valid sym_data* sym_mask* adc_in_reset}]
set_input_delay {*}$core_timing -max 576 $core_inputs
set_input_delay {*}$core_timing -min 0 $core_inputs
set_output_delay {*}$core_timing -max 576 $core_outputs
set_output_delay {*}$core_timing -min 0 $core_outputs

# lane number
# lane_id is tied at the top and never toggles, so only a bound is kept on it.
set_max_delay 960 -ignore_clock_latency -from [get_ports lane_id*]
# and no hold check, for the same reason
set_false_path -hold -from [get_ports lane_id*]

# register ring
set ring_timing [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_timing -max 6000 $ring_inputs
set_input_delay {*}$ring_timing -min 0 $ring_inputs
set_output_delay {*}$ring_timing -max 6000 $ring_outputs
set_output_delay {*}$ring_timing -min 0 $ring_outputs

# scan ports
# Chain 0 starts on the converter flops, chains 1 and 2 on core flops and chain 3 holds the
# ring_clk flops, so each scan_in is timed against the clock of its chain's first flop.
# scan_out is read by the tester only in shift, and chain 3 ends on a ring_clk flop, so the
# outputs keep a bound and no hold check.
set adc_timing [at_mean_arrival adc_clk]
set_input_delay {*}$adc_timing -max 576 [get_ports {scan_in[0]}]
set_input_delay {*}$adc_timing -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_timing -max 576 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$core_timing -min 0 [get_ports {scan_in[1] scan_in[2]}]
set_input_delay {*}$ring_timing -max 6000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_timing -min 0 [get_ports {scan_in[3]}]
set_max_delay 960 -ignore_clock_latency -to [get_ports scan_out*]
# and no hold check, for the same reason
set_false_path -hold -to [get_ports scan_out*]

# asynchronous resets
# Resets assert asynchronously and are released through the three-stage synchronizers,
# so only a bound on the assertion path is kept.
set reset_ports [get_ports {core_rst_n adc_rst_n ring_rst_n}]
set_max_delay 960 -ignore_clock_latency -from $reset_ports
# and no hold check, for the same reason
set_false_path -hold -from $reset_ports

# adc_clk to core_clk, FIFO write pointer
# The write pointer crosses in Gray code, one bit changing per word, into a three-stage synchronizer.
set pointer_sync [get_pins u_fifo/u_pointer_sync/*/D]
set_max_delay 960 -ignore_clock_latency -from [get_clocks adc_clk] -to $pointer_sync
# and no hold check, for the same reason
set_false_path -hold -from [get_clocks adc_clk] -to $pointer_sync

# adc_clk to core_clk, FIFO words
# A word is read only after the synchronized pointer has passed it, at least three core clocks
# after it was written, and it holds still until the writer comes round eight words later.
set raw_register [get_pins u_fifo/raw_data*/D]
set_max_delay 960 -ignore_clock_latency -from [get_clocks adc_clk] -to $raw_register
# and no hold check, for the same reason
set_false_path -hold -from [get_clocks adc_clk] -to $raw_register

# ring_clk to core_clk, ring request
# The request level crosses through a three-stage synchronizer.
set request_sync [get_pins u_ring_node/u_request_sync/*/D]
set_max_delay 960 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# and no hold check, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# ring_clk to core_clk, request fields
# Write flag, address and data are held from before the request rises until the acknowledge
# falls, so the core side reads them only while they are stable.
set request_fields [get_cells {u_ring_node/reg_write* u_ring_node/reg_addr* u_ring_node/reg_wdata*}]
set_max_delay 960 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
# and no hold check, for the same reason
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# core_clk to ring_clk, acknowledge
# The acknowledge level crosses through a three-stage synchronizer.
set acknowledge_sync [get_pins u_ring_node/u_acknowledge_sync/*/D]
set_max_delay 960 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
# and no hold check, for the same reason
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# core_clk to ring_clk, response data
# The response is loaded before the acknowledge rises and read by the ring side only after
# the synchronized acknowledge, and it holds until the next request.
set response_data [get_cells u_ring_node/response_data*]
set_max_delay 960 -ignore_clock_latency -from $response_data -to [get_clocks ring_clk]
# and no hold check, for the same reason
set_false_path -hold -from $response_data -to [get_clocks ring_clk]
