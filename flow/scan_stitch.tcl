# Scan chains, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]

# chains of this level: the scan inputs that reach no block below
set chain_ports {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  if {[$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
    lappend chain_ports $index
  }
  incr index
}
set chains [llength $chain_ports]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# clock domain and gate group of a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found behind [[$iterm getInst] getName]"
}

# position along the serpentine
proc serpentine {x y} {
  global die_width
  set band [expr {int($y / 10.0)}]
  set along [expr {$band % 2 ? $die_width - $x : $x}]
  return [expr {$band * 1000.0 + $along}]
}

# scan elements
# The scan input of a reset synchronizer stage is B1 of its scan mux.
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set scan_pin [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
  } else {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] domain gate
  lassign [$inst getLocation] x y
  set position [serpentine [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict set elements [$inst getName] [dict create inst $inst scan_pin $scan_pin domain $domain gate $gate position $position]
}

# next stage of a synchronizer, through an inverter or a scan mux
proc next_stage {name} {
  global elements block
  set parent [file dirname $name]
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $elements [$inst getName]] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        if {[$inst getName] ne $name && [file dirname [$inst getName]] eq $parent} {
          return [$inst getName]
        }
      } elseif {[regexp {^INV} $master] || [string match *_scan_mux [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# units: synchronizers in stage order, every other flop alone
# Keeping a synchronizer's stages together and in order means every stage but the last feeds
# only the next one, also through SI.
set successor {}
set has_predecessor {}
dict for {name element} $elements {
  if {![string match *_sync/* $name]} continue
  set next [next_stage $name]
  if {$next ne ""} {
    dict set successor $name $next
    dict set has_predecessor $next 1
  }
}
set units {}
dict for {name element} $elements {
  if {[dict exists $has_predecessor $name]} continue
  set unit [list $name]
  while {[dict exists $successor [lindex $unit end]]} {
    lappend unit [dict get $successor [lindex $unit end]]
  }
  lappend units $unit
}

# order: domain, gate group by its centroid, then position along 10 um bands
set group_sum {}
set group_count {}
dict for {name element} $elements {
  set key "[dict get $element domain]/[dict get $element gate]"
  if {![dict exists $group_sum $key]} {
    dict set group_sum $key 0.0
  }
  dict incr group_count $key
  dict set group_sum $key [expr {[dict get $group_sum $key] + [dict get $element position]}]
}
set keyed {}
foreach unit $units {
  set head [dict get $elements [lindex $unit 0]]
  set domain [dict get $head domain]
  set key "$domain/[dict get $head gate]"
  set centroid [expr {[dict get $group_sum $key] / [dict get $group_count $key]}]
  lappend keyed [list [expr {$domain eq "ring_clk"}] $domain $centroid [dict get $head position] $unit]
}
set keyed [lsort -real -index 3 $keyed]
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# chains
# The ring_clk flops take the last chain alone, because in functional mode a shift hop
# between 10 ns and 0.96 ns flops leaves as little as 80 ps. Chains split between units and
# never end on a synchronizer.
set fast_units {}
set ring_units {}
foreach entry $keyed {
  lappend [expr {[lindex $entry 0] ? "ring_units" : "fast_units"}] [lindex $entry 4]
}
set fast_chains [expr {[llength $ring_units] ? $chains - 1 : $chains}]
set fast_total 0
foreach unit $fast_units {
  incr fast_total [llength $unit]
}
set chain_units {}
set current {}
set length 0
set chain 0
foreach unit $fast_units {
  lappend current $unit
  incr length [llength $unit]
  set target [expr {($chain + 1) * $fast_total / double($fast_chains)}]
  if {$chain < $fast_chains - 1 && $length >= $target && ![string match *_sync/* [lindex $unit end]]} {
    lappend chain_units $current
    set current {}
    incr chain
  }
}
lappend chain_units $current
if {[llength $ring_units]} {
  lappend chain_units $ring_units
}
if {[llength $chain_units] != $chains} {
  error "scan: [llength $chain_units] chains built for $chains scan ports"
}

# chain ends on free clocks
# A chain's first and last flops are port registers, which sign-off holds near the mean arrival
# of their clock. At the top a gated group's subtree arrives up to 70 ps early, so each core chain
# there starts and ends on a unit whose head is clocked by the free tree.
if {$design eq "amethyst_str"} {
  for {set chain 0} {$chain < $fast_chains} {incr chain} {
    set units [lindex $chain_units $chain]
    set free {}
    for {set position 0} {$position < [llength $units]} {incr position} {
      set unit [lindex $units $position]
      if {[llength $unit] == 1 && [dict get $elements [lindex $unit 0] gate] eq "" && ![string match *_sync/* [lindex $unit 0]]} {
        lappend free $position
      }
    }
    if {[llength $free] < 2} continue
    set first [lindex $units [lindex $free 0]]
    set last [lindex $units [lindex $free end]]
    set units [lreplace $units [lindex $free end] [lindex $free end]]
    set units [lreplace $units [lindex $free 0] [lindex $free 0]]
    lset chain_units $chain [concat [list $first] $units [list $last]]
  }
}

# stitching
# A DLLx1 lockup latch on the launching clock joins the converter and core domains.
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [lindex $chain_ports $chain]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous_net [$port getNet]
  set previous_domain ""
  set previous_inst ""
  set length 0
  foreach unit [lindex $chain_units $chain] {
    foreach name $unit {
      set element [dict get $elements $name]
      set inst [dict get $element inst]
      if {$previous_domain ne "" && [dict get $element domain] ne $previous_domain} {
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$lockups"]
        set lockup_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$lockup findITerm Q] connect $lockup_net
        lassign [$inst getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        set previous_net $lockup_net
        incr lockups
      }
      [dict get $element scan_pin] connect $previous_net

      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_out"]
      }
      set previous_net [$output getNet]
      set previous_domain [dict get $element domain]
      set previous_inst $inst
      incr length
    }
  }

  # chain end to scan_out, freeing the tie cell that held it in the RTL
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
  puts "scan: chain $index has $length flops"
}
puts "scan: $lockups lockup latches"
