# amethyst_str floorplan: lane row, north strip of SRAMs, pins over their lane pins, taps
source flow/libraries.tcl
read_verilog build/flow_amethyst_str/results/asap7/amethyst_str/base/1_2_yosys.v
link_design amethyst_str
read_sdc constraints/amethyst_str.func.sdc

source flow/scan_swap.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# outline
# Lanes stand about 2 um from the south, west and east edges with 10 um channels and a 10 um
# channel above them, on a 0.432 um grid that both the sites and the M5 tracks divide, so
# that the top's pins stand on the lanes' pin tracks. The north strip is at least 47 um tall
# (the 42 um table with 2 um halos), or as tall as the top's own cells need at 50% over the
# strip and the channel above the lanes, with 15% for scan, trees and repair. The channels
# between the lanes are left out: at 47 um the tracker spilled into them, 50 to 90 um south of
# the strip, and its nets ran detours that cost 287 ps of setup at global route.
set lane_master [$db findMaster str_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set edge 2.16
set lane_pitch [expr {0.432 * round(($lane_width + 10.0) / 0.432)}]
set channel [expr {$lane_pitch - $lane_width}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ne "str_lane"} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {0.432 * ceil((2 * $edge + 3 * $lane_pitch + $lane_width) / 0.432)}]
set channel_area [expr {$die_width * $channel}]
set strip_height [expr {max(47.0, (1.15 * $cell_area / 0.5 + 1.5 * $macro_area - $channel_area) / $die_width)}]
set die_height [expr {0.27 * ceil(($edge + $lane_height + $channel + $strip_height) / 0.27)}]
set strip_bottom [expr {$edge + $lane_height + $channel}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, strip %.1f um" $cell_area $die_width $die_height $strip_height]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source /opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl

# lanes, 0 to 3 from west to east, unflipped
for {set lane 0} {$lane < 4} {incr lane} {
  set x [expr {$edge + $lane * $lane_pitch}]
  place_macro -macro_name u_lane$lane -location [list $x $edge] -orientation R0
}

# channels between the lanes
# Soft blockages keep global placement out, while buffers and legalization may still use them.
for {set lane 0} {$lane < 3} {incr lane} {
  set west [[$block findInst u_lane$lane] getBBox]
  set east [[$block findInst u_lane[expr {$lane + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [[$block getCoreArea] yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# x of a lane pin that a net reaches
proc lane_pin_x {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::lane_master} {
      set box [$iterm getBBox]
      return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

# delay-line macros
# Regfile m stores bits 64m to 64m+63 of lanes 3..0 concatenated, so it goes over the mean
# of those bits' raw and delayed-sample pins. Pairs face each other across one 6 um pin
# channel (the left one mirrored, since the pins are on the west edge), and the ONU table
# takes the centre of the strip. A sweep from west to east, then back, keeps 4 um between
# neighbours for the halos.
set regfiles {}
set table ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_64x64"} {
    regexp {g_macro\D*([0-9]+)} [$inst getName] -> index
    dict set regfiles $index $inst
  } elseif {$master_name eq "fakeram7_256x32"} {
    set table $inst
  }
}
set macro_width [ord::dbu_to_microns [[[dict get $regfiles 0] getMaster] getWidth]]
set pin_channel 6.0
set gap 4.0

set items {}
for {set pair 0} {$pair < 5} {incr pair} {
  set members [expr {$pair < 4 ? [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] : {8}}]
  set sum 0.0
  set count 0
  foreach index $members {
    for {set k 0} {$k < 64} {incr k} {
      set bit [expr {64 * $index + $k}]
      set lane [expr {$bit / 144}]
      foreach bus {raw_data dly_data} {
        set iterm [[$block findInst u_lane$lane] findITerm "$bus\[[expr {$bit % 144}]\]"]
        set box [$iterm getBBox]
        set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        incr count
      }
    }
  }
  set width [expr {[llength $members] == 2 ? 2 * $macro_width + $pin_channel : $macro_width}]
  lappend items [list [expr {$sum / $count - $width / 2}] $width $members]
}
set table_width [ord::dbu_to_microns [[$table getMaster] getWidth]]
set table_x [expr {$die_width / 2 - $table_width / 2}]
lappend items [list $table_x $table_width table]
set items [lsort -real -index 0 $items]

set west [expr {$margin + $gap}]
set placed {}
foreach item $items {
  lassign $item x width members
  if {$members ne "table"} {
    set x [expr {max($x, $west)}]
  }
  lappend placed [list $x $width $members]
  set west [expr {$x + $width + $gap}]
}
set east [expr {$die_width - $margin - $gap}]
set items {}
foreach item [lreverse $placed] {
  lassign $item x width members
  set x [expr {min($x, $east - $width)}]
  lappend items [list $x $width $members]
  set east [expr {$x - $gap}]
}

set regfile_y [expr {$strip_bottom + 2.0}]
set table_y [expr {$strip_bottom + ($strip_height - [ord::dbu_to_microns [[$table getMaster] getHeight]]) / 2}]
foreach item $items {
  lassign $item x width members
  if {$members eq "table"} {
    place_macro -macro_name [$table getName] -location [list $x $table_y] -orientation R0
  } elseif {[llength $members] == 2} {
    place_macro -macro_name [[dict get $regfiles [lindex $members 0]] getName] -location [list $x $regfile_y] -orientation MY
    set right [expr {$x + $macro_width + $pin_channel}]
    place_macro -macro_name [[dict get $regfiles [lindex $members 1]] getName] -location [list $right $regfile_y] -orientation R0
  } else {
    place_macro -macro_name [[dict get $regfiles $members] getName] -location [list $x $regfile_y] -orientation R0
  }
}

# pins
# Each pin is 0.192 um long, inside the die, with its centre given here.
proc place_port {name layer x y} {
  if {$layer eq "M5"} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
  } else {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024}
  }
}

# converter pins south, straight under their lane pins, and symbols north, straight over them
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^adc[0-3]_} $name]} {
    place_port $name M5 [lane_pin_x [$bterm getNet]] 0.096
  } elseif {[regexp {^sym[0-3]_} $name]} {
    place_port $name M5 [lane_pin_x [$bterm getNet]] [expr {$die_height - 0.096}]
  }
}

# core clock, reset and descriptors at the north centre, in the channel between lanes 1 and 2
set north_centre {core_clk core_rst_n desc_valid desc_ready}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_centre "desc_data\[$bit\]"
}
set x [expr {0.048 * round(($die_width / 2 - 0.192 * [llength $north_centre] / 2) / 0.048) + 0.012}]
foreach name $north_centre {
  place_port $name M5 $x [expr {$die_height - 0.096}]
  set x [expr {$x + 0.192}]
}

# ring and scan west, over the strip and the channel above the lanes
set west_ports {ring_clk ring_rst_n ring_in_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_ports "ring_in_data\[$bit\]"
}
lappend west_ports ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_ports "ring_out_data\[$bit\]"
}
lappend west_ports scan_en
for {set bit 0} {$bit < 20} {incr bit} {
  lappend west_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set pitch [expr {($die_height - $edge - $lane_height - 2 * $margin) / [llength $west_ports]}]
set y [expr {$edge + $lane_height + $margin}]
foreach name $west_ports {
  place_port $name M4 0.096 [expr {0.048 * round($y / 0.048) + 0.012}]
  set y [expr {$y + $pitch}]
}

# taps, with rows cut 2 um around every macro for the halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# port-buffer rows under the lanes
# The converter-data port buffers sit straight under their lane pins, in the three rows between
# the core edge and the lanes, a row's height clear of the lanes' bottom rails. The halos above
# cut these rows at every lane. They are joined again across the core, so that their rails reach
# the straps in the channels, and get taps every 20 um under the lanes.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set port_rows_top [expr {[$core yMin] + 3 * $row_height}]
set row_orient {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $port_rows_top} {
    dict set row_orient $y [$row getOrient]
    odb::dbRow_destroy $row
  }
}
set sites [expr {([$core xMax] - [$core xMin]) / $site_width}]
dict for {y orient} $row_orient {
  odb::dbRow_create $block PORT_ROW_[expr {($y - [$core yMin]) / $row_height}] $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
}

# The port rows are kept for the port buffers of repair. Open to global placement, the thin
# band under the lanes stopped it converging (overflow stuck near 0.13 and the placement
# diverged in run top_route_3), so a soft blockage keeps other cells out of it.
set port_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $port_rows_top]
$port_blockage setSoft

set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_step [expr {int(20.0 * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
for {set lane 0} {$lane < 4} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  set first [expr {[$core xMin] + $site_width * (([$box xMin] - [$core xMin] + $site_width - 1) / $site_width)}]
  set last [expr {[$core xMin] + $site_width * (([$box xMax] - [$tap_master getWidth] - [$core xMin]) / $site_width)}]
  set taps [list $first $last]
  for {set x [expr {$first + $tap_step}]} {$x < $last - $tap_step / 2} {incr x $tap_step} {
    lappend taps $x
  }
  dict for {y orient} $row_orient {
    foreach x $taps {
      set tap [odb::dbInst_create $block $tap_master PORT_ROW_TAP_${lane}_${y}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
  }
}

write_db build/flow_amethyst_str/2_floorplan.odb
