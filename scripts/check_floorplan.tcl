# Placed design against the floorplan and scan targets
# Run with DESIGN (str_lane or amethyst_str) and CHECK_DB (a placed database) set.
source flow/libraries.tcl
set design $::env(DESIGN)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures {}
set passed 0
proc expect {condition message} {
  global failures passed
  if {[uplevel 1 [list expr $condition]]} {
    incr passed
  } else {
    lappend failures $message
    puts "FAIL: $message"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# routing layers
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
expect {[$block getMaxRoutingLayer] == $top_level} "top routing layer is level [$block getMaxRoutingLayer], not $top_layer"
expect {[$block getMinRoutingLayer] >= 1} "bottom routing layer is level [$block getMinRoutingLayer]"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        expect {[[$box getTechLayer] getRoutingLevel] <= $top_level} "supply wire of [$net getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers $layer 1
      } else {
        expect {[[$box getTechLayer] getRoutingLevel] <= $top_level} "pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}
expect {[dict keys $supply_pin_layers] eq $top_layer} "supply pins on [dict keys $supply_pin_layers], not $top_layer"

# pin sides
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    return outside
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$design eq "str_lane"} {
    set wanted [expr {[regexp {^adc_(clk|rst_n|data)} $name] ? "south" : "north"}]
  } elseif {[regexp {^adc[0-3]_} $name]} {
    set wanted south
  } elseif {[regexp {^(sym[0-3]_|desc_|core_)} $name]} {
    set wanted north
  } else {
    set wanted west
  }
  expect {[side $bterm] eq $wanted} "pin $name on the [side $bterm] edge, not $wanted"
}

# macros and keep-outs
# Rows must stop 2 um short of every macro, and no cell may sit in that halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [ord::microns_to_dbu 2.0]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  expect {[$macro getPlacementStatus] in {FIRM LOCKED}} "macro [$macro getName] is not fixed"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "macro [$macro getName] outside the core"
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set clear [expr {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1}]
    expect $clear "row [$row getName] within the halo of [$macro getName]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    set inside [expr {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo}]
    if {$inside} {
      expect 0 "cell [$inst getName] within the halo of [$macro getName]"
    }
  }
}

# outline and utilization
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$design eq "str_lane"} {
  set utilization [expr {$cell_area / ($core_width * $core_height)}]
  puts [format "lane: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
  expect {abs($core_height / $core_width - 1.5) < 0.01} [format "core height over width %.3f, not 1.5" [expr {$core_height / $core_width}]]
  expect {$utilization >= 0.56 && $utilization <= 0.62} [format "utilization %.1f%%, not 58%% and repair" [expr {100 * $utilization}]]
} else {
  # lane row
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lanes [$block findInst u_lane$lane]
  }
  set east_of_previous ""
  set lane_top 0
  foreach lane $lanes {
    set box [$lane getBBox]
    expect {[$lane getOrient] eq "R0"} "[$lane getName] is [$lane getOrient], not unflipped"
    expect {abs([um [$box yMin]] - 2.0) <= 0.5} "[$lane getName] stands [um [$box yMin]] um from the south edge"
    if {$east_of_previous ne ""} {
      set gap [expr {[um [$box xMin]] - $east_of_previous}]
      expect {abs($gap - 10.0) <= 0.5} [format "channel west of %s is %.2f um" [$lane getName] $gap]
    }
    set east_of_previous [um [$box xMax]]
    set lane_top [um [$box yMax]]
  }
  puts [format "top: die %.2f x %.2f um, north strip %.2f um" $die_width $die_height [expr {$die_height - $lane_top - 10.0}]]
  expect {$die_height - $lane_top - 10.0 >= 47.0} "north strip under 47 um"

  # north strip
  set table ""
  set regfiles {}
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    if {$name eq "str_lane"} continue
    expect {[um [[$macro getBBox] yMin]] >= $lane_top + 10.0} "[$macro getName] below the north strip"
    if {$name eq "fakeram7_256x32"} {
      set table $macro
    } else {
      regexp {g_macro\D*([0-9]+)} [$macro getName] -> index
      dict set regfiles $index $macro
    }
  }
  set table_box [$table getBBox]
  set table_centre [um [expr {([$table_box xMin] + [$table_box xMax]) / 2}]]
  expect {abs($table_centre - $die_width / 2) <= 10.0} "ONU table centre at x = $table_centre um"
  expect {[dict size $regfiles] == 9} "[dict size $regfiles] regfiles in the strip"
  set row_y ""
  for {set index 0} {$index < 9} {incr index} {
    set regfile [dict get $regfiles $index]
    set y [[$regfile getBBox] yMin]
    if {$row_y eq ""} {
      set row_y $y
    }
    expect {$y == $row_y} "regfile $index out of the row"
    set wanted [expr {$index < 8 && $index % 2 == 0 ? "MY" : "R0"}]
    expect {[$regfile getOrient] eq $wanted} "regfile $index is [$regfile getOrient], not $wanted"
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [[dict get $regfiles [expr {2 * $pair}]] getBBox]
    set right [[dict get $regfiles [expr {2 * $pair + 1}]] getBBox]
    expect {[$left xMax] < [$right xMin]} "regfile pair $pair does not face across its pin channel"
  }
}

# scan chains
# Each chain runs from scan_in to scan_out through SI (or a reset synchronizer's scan mux)
# and QN, takes a lockup latch at each change of clock domain, and ends on an ordinary flop.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set input [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver_inst findITerm $input] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# chains of this level, and at the top each lane's four chains straight from and to the pins
set chain_ports {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set lane_pin ""
  set nets [expr {[$port getNet] eq "NULL" ? {} : [list [$port getNet]]}]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "str_lane"} {
        set lane_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$lane_pin eq ""} {
    lappend chain_ports $index
  } else {
    set wanted "u_lane[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"
    expect {$lane_pin eq $wanted} "scan_in\[$index\] reaches $lane_pin, not $wanted"
  }
  incr index
}

# The SDCs time each scan_in against the clock of its chain's first flop.
if {$design eq "str_lane"} {
  set first_domains {0 adc_clk 1 core_clk 2 core_clk 3 ring_clk}
} else {
  set first_domains {16 core_clk 17 core_clk 18 core_clk 19 ring_clk}
}

set chained 0
foreach chain $chain_ports {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set previous_domain ""
  set lockup_seen 0
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended && $length <= $scan_flops} {
    # next scan input, through any buffers that repair put on the chain
    set next ""
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $next eq ""} {incr i} {
      set current [lindex $nets $i]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "B1" && [string match *_scan_mux [$inst getName]]) || ($pin eq "D" && [string match DLL* $master])} {
          set next $inst
          break
        } elseif {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    if {[string match DLL* [[$next getMaster] getName]]} {
      set lockup_seen 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {[string match *_scan_mux [$next getName]]} {
      set next [$block findInst [string range [$next getName] 0 end-9]]
    }
    set domain [clock_port $next]
    if {$previous_domain eq "" && [dict exists $first_domains $chain]} {
      set wanted [dict get $first_domains $chain]
      expect {$domain eq $wanted} "chain $chain starts on $domain, not $wanted"
    }
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      expect $lockup_seen "chain $chain changes from $previous_domain to $domain at [$next getName] without a lockup latch"
    }
    set lockup_seen 0
    set previous $next
    set previous_domain $domain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  expect $ended "chain $chain does not reach scan_out\[$chain\] after $length flops"
  if {$previous ne ""} {
    expect {![string match *_sync/* [$previous getName]]} "chain $chain ends on synchronizer flop [$previous getName]"
  }
  puts "chain $chain: $length flops"
  incr chained $length
}
expect {[llength $chain_ports] == 4} "[llength $chain_ports] scan chains of this level, not 4"
expect {$chained == $scan_flops} "$chained of $scan_flops flops on the chains"

puts "floorplan check: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
