# amethyst_str, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 960 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name adc${lane}_clk -period 960 [get_ports adc${lane}_clk]
}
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

# converter interfaces, against each forwarded clock at the pin
foreach lane {0 1 2 3} {
  set_input_delay -clock adc${lane}_clk -max 430 [get_ports adc${lane}_data*]
  set_input_delay -clock adc${lane}_clk -min 60 [get_ports adc${lane}_data*]
}

# symbols
set core_timing [at_mean_arrival core_clk]
set symbols [get_ports {sym*_data* sym*_mask*}]
set_output_delay {*}$core_timing -max 385 $symbols
set_output_delay {*}$core_timing -min 0 $symbols

# descriptors
set_input_delay {*}$core_timing -max 480 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_timing -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_timing -max 480 [get_ports desc_ready]
set_output_delay {*}$core_timing -min 0 [get_ports desc_ready]

# register ring
set ring_timing [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_timing -max 5000 $ring_inputs
set_input_delay {*}$ring_timing -min 0 $ring_inputs
set_output_delay {*}$ring_timing -max 5000 $ring_outputs
set_output_delay {*}$ring_timing -min 0 $ring_outputs

# scan ports
# Each scan_in is timed against the clock of its chain's first flop: a lane's chain 0 starts
# on its converter flops, chains 1 and 2 and the top's first three on core flops, and the last
# chain of every level holds its ring_clk flops. The core and converter chains get a quarter
# period outside, since their wires cross the die from the west edge to lane 3. scan_out is
# read by the tester only in shift, and the ring chains end on ring_clk flops, so the outputs
# keep a bound and no hold check.
foreach lane {0 1 2 3} {
  set first_chain [get_ports "scan_in\[[expr {4 * $lane}]\]"]
  set adc_timing [at_mean_arrival adc${lane}_clk]
  set_input_delay {*}$adc_timing -max 240 $first_chain
  set_input_delay {*}$adc_timing -min 0 $first_chain
}
set core_chains [get_ports {scan_in[1] scan_in[2] scan_in[5] scan_in[6] scan_in[9] scan_in[10] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set ring_chains [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19]}]
set_input_delay {*}$core_timing -max 240 $core_chains
set_input_delay {*}$core_timing -min 0 $core_chains
set_input_delay {*}$ring_timing -max 5000 $ring_chains
set_input_delay {*}$ring_timing -min 0 $ring_chains
set_max_delay 960 -ignore_clock_latency -to [get_ports scan_out*]
# and no hold check, for the same reason
set_false_path -hold -to [get_ports scan_out*]

# asynchronous resets
# Resets assert asynchronously and are released through the three-stage synchronizers of
# each level, so only a bound on the assertion path is kept.
set reset_ports [get_ports {core_rst_n adc*_rst_n ring_rst_n}]
set_max_delay 960 -ignore_clock_latency -from $reset_ports
# and no hold check, for the same reason
set_false_path -hold -from $reset_ports

# Each lane synchronizes its own resets, so its reset pins take the same bound as the ports.
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/adc_rst_n u_lane*/ring_rst_n}]
set_max_delay 960 -ignore_clock_latency -to $lane_resets
# and no hold check, for the same reason
set_false_path -hold -to $lane_resets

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
