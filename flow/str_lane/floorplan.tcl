# str_lane floorplan: outline from the scan netlist, pins by interface, taps
source flow/libraries.tcl
read_verilog build/flow_str_lane/results/asap7/str_lane/base/1_2_yosys.v
link_design str_lane
read_sdc constraints/str_lane.func.sdc

source flow/scan_swap.tcl

# outline
# The core is the scan netlist's cell area over 0.58, at width to height 1 : 1.5, on whole
# sites and rows. A margin of four rows leaves room for the edge pins outside the grid.
set utilization 0.58
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * ceil(sqrt($cell_area / $utilization / 1.5) / $site_width)}]
set core_height [expr {$row_height * ceil(1.5 * $core_width / $row_height)}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source /opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl

# pins
# Pins stand on M5, 0.192 um long and inside the die. Each interface is spread evenly over
# its share of the edge, in proportion to its pin count, with bits ascending west to east.
proc place_edge {y patterns x_start x_end} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  set pitch [expr {($x_end - $x_start) / [llength $ports]}]
  set x [expr {$x_start + $pitch / 2}]
  foreach port $ports {
    set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $port -layer M5 -location [list $track $y] -pin_size {0.024 0.192}
    set x [expr {$x + $pitch}]
  }
}

set core_west $margin
set core_east [expr {$margin + $core_width}]

# converter pins, south
# Samples run west to east, with the clock and reset between sample 11 and sample 12.
set lower_samples {}
set upper_samples {}
for {set bit 0} {$bit < 144} {incr bit} {
  lappend [expr {$bit < 72 ? "lower_samples" : "upper_samples"}] "adc_data\[$bit\]"
}
place_edge 0.096 [concat $lower_samples {adc_clk adc_rst_n} $upper_samples] $core_west $core_east

# other pins, north
# West to east in the order of their ends at the top: the ring from the west neighbour and
# the scan chains from the west edge, raw samples up to the delay line, the tracker's
# broadcast and error with the core clock at the centre, delayed samples back from the delay
# line, symbols straight north, and the ring on to the east neighbour.
set north_groups {
  {ring_in_valid ring_in_data* ring_clk ring_rst_n}
  {scan_en scan_in* scan_out*}
  {raw_valid raw_data*}
  {lane_id* fifo_start lane_skew* adc_in_reset trk_ctl* trk_count* core_clk core_rst_n trk_phase* trk_step* ted_valid ted_err*}
  {dly_valid dly_data*}
  {sym_mask* sym_data*}
  {ring_out_valid ring_out_data*}
}
place_edge [expr {$die_height - 0.096}] [concat {*}$north_groups] $core_west $core_east

# capture and FIFO region
# The converter words land on the south edge and the FIFO crosses them into core_clk, so the
# capture registers, the eight words and the read mux are held to the southern third, where
# the adc_clk tree stays short. The output registers stay free to sit at the north pins.
set region [odb::dbRegion_create [ord::get_db_block] capture_fifo]
$region setRegionType INCLUSIVE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbBox_create $region [expr {round($core_west * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($core_east * $dbu)}] [expr {round(($margin + $core_height / 3) * $dbu)}]
set group [odb::dbGroup_create $region capture_fifo]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_fifo/* $name] && ![regexp {^u_fifo/(raw_|adc_in_reset)} $name]} {
    $group addInst $inst
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db build/flow_str_lane/2_floorplan.odb
