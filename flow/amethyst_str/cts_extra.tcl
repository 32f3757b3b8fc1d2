# Top additions to the clock trees, sourced by flow/cts.tcl once the macro chains are built
#
# Clock leaves split
# The tree builder leaves some leaf buffers far from their sinks or with sinks spread over up to
# 116 um, although the clustering asks for 30 um (run top_route_15: 16 leaves over 60 ps at SS
# once routed, up to 141.8 ps on a squelch clock leaf, and 41 clock pins over the 60 ps slew
# limit at TT). Cutting them in the routed ECO left shorts beside the copies that no route
# mended, so they are cut here, before anything is routed. Every clock net driven by a buffer
# or inverter whose slowest sink sees more than 50 ps at SS (placement parasitics) is taken:
# - a leaf (no sink drives the tree further; the builder's dummy loads drive nothing) has its
#   sinks halved along the longer side of their box until each part spans 30 um at most. The
#   part nearest the leaf buffer keeps it, and the buffer moves to that part's centroid when it
#   lies more than 20 um away; each other part gets a copy of the buffer at its centroid, fed
#   from the leaf buffer's input net. The parts come out earlier than the leaf was; the padding
#   below brings them back to the mean.
# - a trunk keeps its sinks and takes a BUFx16f driver: cut like a leaf, a trunk's wire moved
#   to the net above it and every register came later (a trial on run top_route_15's tree).
# A second pass takes any net still over the limit.
proc leaf_parts {sinks limit} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach sink $sinks {
    lassign $sink -> x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $sinks] < 2 || max($x1 - $x0, $y1 - $y0) <= $limit} {
    return [list $sinks]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [leaf_parts [lrange $sorted $half end] $limit]]
}

proc part_centre {part} {
  set sx 0
  set sy 0
  foreach point $part {
    lassign $point -> x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
set split_copies 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
    if {[string match macro_clock_* [[$driver getInst] getName]]} continue
    set sinks {}
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        # a buffer that drives the tree further (the builder's dummy loads drive nothing)
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          set output [$load findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set trunk 1
          }
        }
      }
    }
    if {[llength $sinks] < 2} continue
    set worst 0.0
    foreach iterm $sinks {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= 50.0} continue
    if {$trunk} {
      # a slow trunk keeps its sinks and takes a stronger driver
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] in {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}} {
        $inst swapMaster $trunk_master
        incr upsized
        puts [format "cts: trunk %s, %.1f ps at SS, driver to %s" [$net getName] $worst [$trunk_master getName]]
      }
      continue
    }
    lappend leaves [list $net $driver $sinks $worst]
  }
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] -> x y
      lappend points [list $iterm $x $y]
    }
    set parts [leaf_parts $points [expr {30 * $units}]]
    set inst [$driver getInst]
    lassign [$driver getAvgXY] -> dx dy
    set kept 0
    set nearest 1e18
    for {set i 0} {$i < [llength $parts]} {incr i} {
      lassign [part_centre [lindex $parts $i]] cx cy
      if {abs($cx - $dx) + abs($cy - $dy) < $nearest} {
        set nearest [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set kept $i
      }
    }
    set feed [[$inst findITerm A] getNet]
    set rule [$net getNonDefaultRule]
    set master [$inst getMaster]
    for {set i 0} {$i < [llength $parts]} {incr i} {
      if {$i == $kept} {
        lassign [part_centre [lindex $parts $i]] cx cy
        if {$nearest > 20 * $units} {
          $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        }
        continue
      }
      set part [lindex $parts $i]
      lassign [part_centre $part] cx cy
      set copy [odb::dbInst_create $block $master clkbuf_split_$split_copies]
      set output [odb::dbNet_create $block clknet_split_$split_copies]
      $output setSigType CLOCK
      if {$rule ne "NULL"} {
        $output setNonDefaultRule $rule
      }
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $output
      $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr split_copies
    }
    puts [format "cts: leaf %s, %.1f ps at SS, %d sinks in %d parts" [$net getName] $worst [llength $sinks] [llength $parts]]
  }
}
puts "cts: $split_copies leaf buffer copies, $upsized trunk drivers upsized"

# Late groups tapped higher
# The tree builder balances the clock gates, the register tree and the gated subtrees with
# delay buffers of its own, and on run top_route_15 the registers under some of them came 30 to
# 60 ps after the mean of the core registers (the tracker's history and the scratch registers,
# a regfile's read group, leaves of the register tree), while the tree's bulk lay within 20 ps
# of it: the flat skew at SS was 149.4 ps. Each clock gate or leaf buffer (one that drives
# register clock pins) whose registers arrive more than 20 ps after the mean is fed from a net
# higher up its own branch, passing only non-inverting buffers and never a gate, and as high as
# keeps its registers no more than 10 ps before the mean; only a net with fewer than four loads
# is tapped (the builder's delay chains and the upper tree), so that no trunk is slowed by the
# added loads, or one with fewer than twelve for a head of four registers at most. Three
# passes, each after the last.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [$inst findITerm $name]
}

# the register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $pin in {A CLK}} {
        set output [clock_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      } elseif {$pin eq "CLK" && [regexp {^(SDFH|DFF|DLL)} $master]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc pins_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc direct_registers {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc iterm_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# the net at the top of a clock net's branch, through buffers, inverters and gates
proc branch_root {net} {
  for {set k 0} {$k < 64} {incr k} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [$net getName]
}

set retaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set mean [register_arrival core_clk]
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG|BUF)} $master]} continue
    set input [clock_input $inst]
    set output [clock_output $inst]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$input getNet] getSigType] ne "CLOCK" || [branch_root [$input getNet]] ne "core_clk"} continue
    if {[string match BUF* $master] && [llength [direct_registers [$output getNet]]] == 0} continue
    set registers [registers_below [$output getNet]]
    if {[llength $registers] == 0} continue
    set late [expr {[pins_mean $registers] - $mean}]
    if {$late <= 20.0} continue
    # the nets up the branch, through non-inverting buffers to the core_clk pin's net
    set here [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] arrival_max_rise]
    set net [$input getNet]
    set best NULL
    set gain 0.0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      if {![string match BUF* [[$up getMaster] getName]] || [string match macro_clock_* [$up getName]]} break
      set upper [[$up findITerm A] getNet]
      if {[net_driver $upper] eq "NULL"} break
      set step [expr {$here - [get_property [get_pins "[$up getName]/A"] arrival_max_rise]}]
      if {$step > $late + 10.0} break
      # only a net of few loads, such as the tree builder's delay chains, takes one more
      set loads 0
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads < ([llength $registers] <= 4 ? 12 : 4)} {
        set best $upper
        set gain $step
      }
      set net $upper
    }
    if {$best eq "NULL"} continue
    $input disconnect
    $input connect $best
    incr retaps
    incr changed
    puts [format "cts: %s registers %.1f ps after the mean, fed from %s, %.1f ps earlier" [$inst getName] $late [$best getName] $gain]
  }
  if {$changed == 0} break
}
puts "cts: $retaps clock gates and leaf buffers fed higher up"

# Early registers padded
# Registers that hang on a net more than 20 ps before the mean (the parts of split leaves, and
# on run top_route_15 a few correlator registers on the first level of their gated subtree, up
# to 59 ps early) take BUFx4 delay buffers between the net and their clock pins, sized from one
# buffer's delay at SS, so that they land within about 10 ps of the mean.
estimate_parasitics -placement
set mean [register_arrival core_clk]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pads 0
set padded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set iterms [direct_registers $net]
  if {[llength $iterms] == 0 || [branch_root $net] ne "core_clk"} continue
  set early [expr {$mean - [pins_mean [iterm_names $iterms]]}]
  if {$early > 20.0} {
    lappend padded [list $net $iterms $early]
  }
}
foreach entry $padded {
  lassign $entry net iterms early
  set count [expr {max(1, int(round(($early - 5.0) / 18.0)))}]
  set driver [net_driver $net]
  set inst [$driver getInst]
  set input [clock_input $inst]
  if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # On a net of registers alone the delay goes in front of the leaf buffer, which keeps
  # driving them; on a net that also feeds the tree below, up to four registers take a
  # chain of their own from the net.
  set alone [expr {$loads == [llength $iterms]}]
  if {!$alone && [llength $iterms] > 4} continue
  lassign [$inst getLocation] cx cy
  if {$alone} {
    set feed [$input getNet]
  } else {
    lassign [[lindex $iterms 0] getAvgXY] -> cx cy
    set feed $net
  }
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $pad_master clock_pad_buffer_$pads]
    set delayed [odb::dbNet_create $block clock_pad_$pads]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set feed $delayed
    incr pads
  }
  if {$alone} {
    $input disconnect
    $input connect $feed
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  puts [format "cts: %d registers on %s %.1f ps before the mean, %d delay buffers" [llength $iterms] [$net getName] $early $count]
}
global_connect
estimate_parasitics -placement
set balanced_mean [register_arrival core_clk]
# Every macro target moves with the mean, as for the root delay below.
dict for {name macro} $macros {
  dict set macros $name target [expr {[dict get $macro target] + $balanced_mean - $register_mean}]
}
puts [format "cts: %d pad buffers, core registers' mean %.1f to %.1f ps (SS)" $pads $register_mean $balanced_mean]
set register_mean $balanced_mean

# Register tree later where a macro's chain arrives late
# The chains from the core_clk pin reached lanes 0 and 3 and regfiles 0, 1 and 8 up to 69 ps
# after their targets (run top_route_4), and padding in front of a macro can only add delay.
# BUFx12 delay buffers therefore go between the pin and the register tree's root until the core
# registers' mean has moved by the worst lateness less 8 ps. The gate groups and every register
# move with the root, so their balance is kept, and every target moves by the mean's shift (a
# lane's is the mean less its insertion, an SRAM's follows its input registers, which all hang
# on the root). Taking the SRAM targets again from their input cones after the edit crashed
# OpenSTA (signal 11 in getProperty). The added delay is capped at 80 ps so that the flat
# insertion stays under its 600 ps target.
proc chain_lateness {macros} {
  set late 0.0
  set worst ""
  dict for {name macro} $macros {
    set iterm [lindex [dict get $macro pins] 0]
    set arrival [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival - [dict get $macro target] > $late} {
      set late [expr {$arrival - [dict get $macro target]}]
      set worst $name
    }
  }
  return [list $late $worst]
}

estimate_parasitics -placement
lassign [chain_lateness $macros] late worst
set start_mean $register_mean
puts [format "cts: latest chain %.1f ps after its target (%s)" $late $worst]

# the register tree's root: every load of the pin's net but the chains' first repeaters
set port_net [[$block findBTerm core_clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match macro_clock_repeater_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
if {[llength $root_loads] == 0} {
  error "cts: no register tree root on the core_clk net"
}
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
set root_names {}
foreach iterm $root_loads {
  lappend root_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "cts: register tree root loads on the core_clk net: [join $root_names {, }]"

set root_delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed $port_net
set count 0
while {$register_mean - $start_mean < min($late, 80.0) - 8.0 && $count < 8} {
  set buffer [odb::dbInst_create $block $root_delay_master root_delay_buffer_$count]
  set delayed [odb::dbNet_create $block root_delay_$count]
  $delayed setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set feed $delayed
  estimate_parasitics -placement
  set register_mean [register_arrival core_clk]
  incr count
}
puts [format "cts: %d delay buffers at the register tree's root, core registers %.1f ps later (%.1f ps mean)" \
  $count [expr {$register_mean - $start_mean}] $register_mean]

set shift [expr {$register_mean - $start_mean}]
dict for {name macro} $macros {
  dict set macros $name target [expr {[dict get $macro target] + $shift}]
}
puts [format "cts: macro targets moved %.1f ps later" $shift]

# Lane input repeaters
# The lane's timing views give each input a scalar setup and hold constraint made at an ideal
# edge, and no transition limit, so the repair stage that follows sees neither a slow edge at a
# lane pin nor what it costs inside the lane. On run top_route_12 one BUFx3 drove each
# broadcast net from the tracker to lanes 2, 1 and 0 over 240 um (lane pins up to 627.6 ps at
# SS, flat setup -62.1 ps), and on run top_route_15 the ECO's repeaters on the routed top left
# flat setup 5.6 ps short behind them. So the repeaters go in here, before any repair or route:
# every signal net driven by a cell whose edge at a lane pin is over 80 ps at SS (placement
# parasitics) gets BUFx4f repeaters at each lane (flow/lane_repeaters.tcl). The repair stage
# then sizes them against the lane views, and every lane pin hangs on a short wire, as the
# views assume.
source flow/lane_repeaters.tcl

estimate_parasitics -placement
set lane_nets [lane_nets_over 80.0]
set repeaters [repeat_lane_nets $block $lane_nets [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] {} cts]
global_connect
puts "cts: [dict size $lane_nets] nets into lane pins over 80 ps at SS, $repeaters lane input repeaters"

# Scan inputs into the lanes
# In shift a scan input port drives a lane's first scan element over a short wire (on run
# top_route_15, scan_in[3] reached lane 0's reset synchronizer through the port buffer alone),
# and flat timing missed hold there by 1.2 ps at FF where the top's sign-off over the lane's
# views kept at least 9.6 ps: the views under-state the hold need at these pins. Shift has
# 10 ns of setup, so each scan input port that drives a lane pin directly (the far lanes' scan
# inputs already pass the placer's wire buffers) takes a hold delay cell beside the lane pin.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set hold_cells 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "str_lane"} continue
    lassign [$iterm getAvgXY] -> x y
    set cell [odb::dbInst_create $block $hold_master scan_in_hold_$hold_cells]
    set delayed [odb::dbNet_create $block scan_in_hold_${hold_cells}_net]
    $delayed setSigType SIGNAL
    $iterm disconnect
    $iterm connect $delayed
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $cell setLocation [expr {$x - [$hold_master getWidth] / 2}] [expr {$y - [$hold_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
}
global_connect
puts "cts: $hold_cells hold delay cells on scan inputs into the lanes"
