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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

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

# macro clock pins off the tree
# The tree builder puts the lanes, the SRAMs and the clock gates on one macro tree balanced
# against the registers, which clocked the gates 270 ps before their registers. The lanes' and
# SRAMs' core clock pins are taken off here, and each is hung on the register tree once it is
# built, at the arrival it needs: a lane its own insertion early (from its SS view) and 20 ps
# for its buffer, so that lane and top registers arrive together, and an SRAM at least 60 ps
# at FF ahead of the registers that feed it (130 ps at SS).
set lane_insertion 0.0
if {$design eq "amethyst_str"} {
  set lane_view [open build/flow_str_lane/views/str_lane_SS.lib]
  regexp {pin\("core_clk"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} [read $lane_view] -> lane_insertion
  close $lane_view
}
set hung_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_64x64 fakeram7_256x32}} {
    set lead 130.0
  } elseif {$master eq "str_lane"} {
    set lead [expr {$lane_insertion + 20.0}]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk core_clk}} {
      lappend hung_clocks $inst $iterm $lead
      $iterm disconnect
    }
  }
}

# trees
# LVT buffers keep the lane's core_clk insertion near the 250 ps that the top's trunk allows for.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# constraints on the built trees
# Port budgets count from the mean arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# mean arrival at SS of the scan flops of one clock
proc register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# macro clocks on the register tree
# Each pin takes the latest tree net within 60 um that is early enough, or the nearest early
# enough net, through a buffer of its own.
if {[llength $hung_clocks] > 0} {
  estimate_parasitics -placement
  set register_mean [register_arrival core_clk]
  puts [format "cts: core registers at %.1f ps mean (SS), lane insertion %.1f ps" $register_mean $lane_insertion]

  # nets of the free core tree, from the port through buffers only
  set tree_nets [list [[$block findBTerm core_clk] getNet]]
  set frontier $tree_nets
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend tree_nets $output
        lappend frontier $output
      }
    }
  }

  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
      lappend candidates [list $net 0.0 [$box xMin] [$box yMin]]
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }

  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set index 0
  foreach {inst iterm lead} $hung_clocks {
    set name [$inst getName]
    if {![info exists macro_clock($name)]} {
      set target [expr {$register_mean - $lead}]
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set best ""
      set best_arrival -1
      set nearest ""
      set nearest_distance 1e12
      foreach candidate $candidates {
        lassign $candidate tree_net arrival x y
        if {$arrival > $target} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= $reach && $arrival > $best_arrival} {
          set best $tree_net
          set best_arrival $arrival
        }
        if {$distance < $nearest_distance} {
          set nearest $tree_net
          set nearest_distance $distance
        }
      }
      if {$best eq ""} {
        set best $nearest
      }
      set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
      set buffer_net [odb::dbNet_create $block macro_clock_$index]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      set macro_clock($name) $buffer_net
      puts [format "cts: %s clocked from %s, target %.1f ps" $name [$best getName] $target]
      incr index
    }
    $iterm connect $macro_clock($name)
  }
  global_connect
}

# ring tree delay
# In scan mode one clock drives every tree, and the short ring tree then launches into core
# registers over 100 ps early, which fails hold on their D pins in shift. Buffers at the ring
# root bring its registers to within 15 ps of the core registers' mean arrival.
estimate_parasitics -placement
set ring_net [[$block findBTerm ring_clk] getNet]
lassign [[[lindex [$ring_net getITerms] 0] getInst] getLocation] ring_x ring_y
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ring_gap [expr {[register_arrival core_clk] - [register_arrival ring_clk]}]
set count 0
while {$ring_gap > 15 && $count < 16} {
  set buffer [odb::dbInst_create $block $delay_master ring_delay_buffer_$count]
  set delayed [odb::dbNet_create $block ring_delay_$count]
  $delayed setSigType CLOCK
  foreach iterm [$ring_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $ring_net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $ring_x $ring_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set ring_gap [expr {[register_arrival core_clk] - [register_arrival ring_clk]}]
  incr count
}
global_connect
puts [format "cts: %d delay buffers at the ring root, ring registers %.1f ps before the core's" $count $ring_gap]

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
