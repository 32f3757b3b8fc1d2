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
# SRAMs' core clock pins are taken off here and clocked from nets of their own once the
# register tree is built, each at the arrival it needs: a lane its own insertion (from its SS
# view) early, and an SRAM 130 ps at SS (60 ps at FF) ahead of the earliest register in its
# input cone.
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
    set lead $lane_insertion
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
# At the top, leaves span 30 um at most: in the last top run a few far registers on the
# tracker's history leaves gave 92 um leaf nets and 135 ps of clock slew at TT.
set leaf_diameter [expr {$design eq "amethyst_str" ? {-sink_clustering_max_diameter 30} : {}}]
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  {*}$leaf_diameter \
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

# gated groups to the registers' mean
# The tree builder balances a clock gate's subtree coarsely against the free tree, and at the
# top the tracker's gain registers behind their gates arrived 98 ps before the innovation
# registers that feed them, which cost 327 ps of setup at global route. Each gate whose
# registers arrive more than 15 ps before the mean of all core registers takes BUFx4 delay
# buffers at its output, sized from one buffer's delay, then corrected once.
proc gate_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[regexp {^(SDFH|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc sink_mean {sinks} {
  set arrivals {}
  foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {$design eq "amethyst_str"} {
  estimate_parasitics -placement
  set gate_mean [register_arrival core_clk]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [gate_sinks $output]
    set mean [sink_mean $sinks]
    if {$mean eq "" || $gate_mean - $mean <= 15.0} continue
    dict set gates [$inst getName] [dict create inst $inst sinks $sinks gap [expr {$gate_mean - $mean}] count 0]
  }
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step 20.0
  set padding 0
  for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name gate} $gates {
      set count [expr {int(round([dict get $gate gap] / $step))}]
      set inst [dict get $gate inst]
      for {set k 0} {$k < $count} {incr k} {
        set output [[$inst findITerm GCLK] getNet]
        set buffer [odb::dbInst_create $block $delay_master gate_delay_buffer_$padding]
        set delayed [odb::dbNet_create $block gate_delay_$padding]
        $delayed setSigType CLOCK
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm disconnect
          $iterm connect $delayed
        }
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr padding
      }
      dict set gates $name count [expr {[dict get $gate count] + $count}]
    }
    estimate_parasitics -placement
    set gate_mean [register_arrival core_clk]
    set moved 0.0
    set buffers 0
    dict for {name gate} $gates {
      set mean [sink_mean [dict get $gate sinks]]
      if {[dict get $gate count] > 0} {
        set moved [expr {$moved + ($gate_mean - $mean - [dict get $gate gap]) * -1.0}]
        incr buffers [dict get $gate count]
      }
      dict set gates $name gap [expr {$gate_mean - $mean}]
      puts [format "cts: %s registers %.1f ps before the mean (%.1f ps), %d delay buffers" $name [expr {$gate_mean - $mean}] $gate_mean [dict get $gate count]]
    }
    if {$pass == 0 && $buffers > 0} {
      set step [expr {max(8.0, $moved / $buffers)}]
      dict for {name gate} $gates {
        dict set gates $name count 0
        if {[dict get $gate gap] <= 15.0} {
          dict set gates $name gap 0.0
        }
      }
    }
  }
  puts [format "cts: %d delay buffers behind %d clock gates" $padding [dict size $gates]]
}

# Each macro's target arrival at SS: a lane its own insertion before the core registers' mean,
# an SRAM its lead before the earliest register in its input cone.
proc macro_targets {hung_clocks register_mean} {
  set macros {}
  foreach {inst iterm lead} $hung_clocks {
    set name [$inst getName]
    if {[dict exists $macros $name]} {
      dict with macros $name {lappend pins $iterm}
      continue
    }
    if {[[$inst getMaster] getName] eq "str_lane"} {
      set target [expr {$register_mean - $lead}]
    } else {
      set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set cone {}
      foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_property $register ref_name] in {str_lane fakeregfile_64x64 fakeram7_256x32}} continue
        foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"] {
          set arrival [get_property $clock_pin arrival_max_rise]
          if {$arrival ne ""} {
            lappend cone $arrival
          }
        }
      }
      if {[llength $cone] == 0} {
        error "cts: no input registers found for $name"
      }
      set target [expr {[tcl::mathfunc::min {*}$cone] - $lead}]
    }
    dict set macros $name [dict create inst $inst pins [list $iterm] target $target]
  }
  return $macros
}

# macro clock nets
# Every macro pin first arrives well before the registers. Each then takes delay buffers in
# front of it, one at a time with the arrival measured at SS, until it reaches its target.
if {[llength $hung_clocks] > 0} {
  estimate_parasitics -placement
  set register_mean [register_arrival core_clk]
  puts [format "cts: core registers at %.1f ps mean (SS), lane insertion %.1f ps" $register_mean $lane_insertion]

  set macros [macro_targets $hung_clocks $register_mean]

  # one net a macro from the port
  # Each macro gets a chain of BUFx12 repeaters of its own from a root buffer at the port,
  # 50 um apart along an L (across under the north edge, then down to the pin). A shared net
  # buffered along its Steiner tree reached the far regfiles up to 77 ps late, and single nets
  # buffered every 151 um by the repair of long clock wires up to 47 ps late.
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set root_x [$port_box xMin]
  set root_y [expr {[$port_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step [expr {50 * [$block getDbUnitsPerMicron]}]
  set index 0
  dict for {name macro} $macros {
    set pin_box [[lindex [dict get $macro pins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set across [expr {abs($pin_x - $root_x)}]
    set length [expr {$across + abs($root_y - $pin_y)}]
    set net [[$block findBTerm core_clk] getNet]
    for {set distance 0} {$distance < $length} {incr distance $step} {
      if {$distance <= $across} {
        set x [expr {$root_x + ($pin_x > $root_x ? $distance : -$distance)}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($distance - $across)}]
      }
      set repeater [odb::dbInst_create $block $repeater_master macro_clock_repeater_${index}_$distance]
      set output [odb::dbNet_create $block macro_clock_${index}_$distance]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set net $output
    }
    foreach iterm [dict get $macro pins] {
      $iterm connect $net
    }
    incr index
  }

  # level additions
  # A level's own file may change the trees here, before each macro is padded to its target.
  set extra flow/$design/cts_extra.tcl
  if {[file exists $extra]} {
    source $extra
  }

  # delay in front of each macro
  # A regfile's two clock pins load 50 fF, so the last stage before a macro is a BUFx8 at its
  # pins, and BUFx2 delay cells go ahead of it, one at a time, about 15 ps each at SS.
  set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set index 0
  dict for {name macro} $macros {
    set pins [dict get $macro pins]
    set target [dict get $macro target]
    set pin_name "$name/[[[lindex $pins 0] getMTerm] getName]"
    set pin_box [[lindex $pins 0] getBBox]
    estimate_parasitics -placement
    set measured [get_property [get_pins $pin_name] arrival_max_rise]
    set count 0
    set driver ""
    while {$measured < $target - 8.0 && $count < 16} {
      set master [expr {$driver eq "" ? $driver_master : $delay_master}]
      set buffer [odb::dbInst_create $block $master macro_clock_delay_$index]
      set delayed [odb::dbNet_create $block macro_clock_delayed_$index]
      $delayed setSigType CLOCK
      if {$driver eq ""} {
        set feed [[lindex $pins 0] getNet]
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $delayed
        }
        set driver $buffer
      } else {
        set feed [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $delayed
      }
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set measured [get_property [get_pins $pin_name] arrival_max_rise]
      incr index
      incr count
    }
    puts [format "cts: %s at %.1f ps after %d delay buffers, target %.1f ps" $name $measured $count $target]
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
