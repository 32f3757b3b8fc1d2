# ECO round on the routed database, on extracted parasitics at SS and FF, in one mode a session
# MODE=func repairs setup and hold from 6_2_route.odb, MODE=scan then hold of the shift paths
# on its result. Extraction drops the router's patches from the database, so STEP=extract only
# writes the parasitics, and STEP=repair reads them beside the database as routed.
# With ECO_CLOCK=1 (the top), a round MODE=clock comes first: it takes delay cells out in front
# of SRAMs short of their clock lead, repeats nets into the lanes' pins and repairs signal slew,
# so that the functional round then repairs timing on the parasitics of the new wires as routed.
set design $::env(DESIGN)
set mode $::env(MODE)
set step $::env(STEP)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
set clock_round [expr {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK) eq "1"}]
set start [dict get [list clock $build/6_2_route.odb \
                          func [expr {$clock_round ? "$build/6_3_clock.odb" : "$build/6_2_route.odb"}] \
                          scan $build/6_3_eco.odb] $mode]
set result [expr {$mode eq "clock" ? "$build/6_3_clock.odb" : "$build/6_3_eco.odb"}]
read_db $start
set block [ord::get_db_block]

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/$design.[expr {$mode eq "scan" ? "scan" : "func"}].sdc

source $platform/setRC.tcl
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

set spef $build/6_3_eco_$mode.spef

# parasitics of the routed wires
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

foreach corner {SS FF} {
  puts "corner $corner, $mode before the ECO"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Clock leaves: every register and gate clock pin whose slew at SS exceeds 60 ps is reported.
# The requirements' limit is 60 ps at TT, and on the routed top a clock pin's slew at TT was at
# most 0.97 of its slew at SS (run top_route_5). The round no longer cuts such leaves: the
# copies of their buffers that it placed left shorts and spacing faults beside them that no
# route of the round mended, even with the whole level routed again (run top_route_14), while
# the same round without the cuts routed clean in its first try (runs/top_route_13.rst). The
# leaves are to be cut in the tree stage.
set slow_leaves {}
if {$mode eq "clock"} {
  set clock_slew_limit 60.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
      dict set slow_leaves [$net getName] $slew
    }
  }
  dict for {name slew} $slow_leaves {
    puts [format "eco: clock leaf %s, %.1f ps at SS" $name $slew]
  }
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: $slew_misses pins over their slew limit"
}

# Lane inputs: the lane's timing views give each input a scalar setup and hold constraint made
# at an ideal edge, and no transition limit, so neither the top's timing nor the slew count
# above sees a slow edge at a lane pin. On run top_route_12 one BUFx3 drove each broadcast
# net from the tracker to lanes 2, 1 and 0 over 240 um: 63 lane pins saw more than 320 ps at SS
# (up to 627 ps), and flat timing missed setup by 62.1 ps through the first cell behind one of
# them. The lane was closed with a BUFx2 at each input, whose edge at the pin is under 50 ps.
# The top's tree stage repeats every net over 80 ps at SS on placement parasitics; here every
# signal net whose edge at a lane pin is still over 150 ps at SS on the extracted wires is
# repeated below.
set lane_nets {}
if {$mode eq "clock"} {
  source flow/lane_repeaters.tcl
  set lane_slew_limit 150.0
  set lane_nets [lane_nets_over $lane_slew_limit]
  puts [format "eco: %d nets into lane pins over %.0f ps at SS" [dict size $lane_nets] $lane_slew_limit]
}

# SRAM clock lead
# Each SRAM's clock is to arrive at least 60 ps at FF before the earliest register in its input
# cone (the plan's clock table, design review R14). The tree puts it 130 ps ahead at SS with
# placement parasitics, but on the routed top five regfiles kept only 38.7 to 57.2 ps at FF
# (clock_tree.tcl on run top_route_7), since the registers' leaves come out faster once routed
# and split. Here the lead is read at FF with the extracted wires and the SDC's derates (the
# SRAM's latest clock arrival against the registers' earliest), and where it is under 65 ps
# the BUFx2 delay cells that the tree put in front of that SRAM are taken out, one at a time,
# until their delays at FF cover the shortfall. An earlier SRAM clock costs its write paths
# setup (they keep over 600 ps) and gains its read paths; the SRAM's clock-to-output (218 ps
# in its typical view) covers hold at its output registers.
proc eco_rising_arrival {pin corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock ne "core_clk"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}
set sram_removals {}
if {$mode eq "clock"} {
  set sram_lead_target 65.0
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set sram_name [get_full_name $sram]
    set clock_arrival ""
    set inputs {}
    set clock_iterms {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_iterms [sta::sta_to_db_pin $pin]
        set arrival [eco_rising_arrival $pin FF max]
        if {$arrival ne "" && ($clock_arrival eq "" || $arrival > $clock_arrival)} {
          set clock_arrival $arrival
        }
      } else {
        lappend inputs $pin
      }
    }
    set earliest ""
    foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[get_full_name $register] eq $sram_name} continue
      foreach clock_pin [get_pins -of_objects $register -filter "is_clock == 1"] {
        set arrival [eco_rising_arrival $clock_pin FF min]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
    }
    if {$clock_arrival eq "" || $earliest eq ""} {
      error "eco: no clock or input register arrival at FF for $sram_name"
    }
    # The SDC's derates (0.95 early, 1.05 late, on every cell and wire of the tree) are taken
    # off, so that the lead is the nominal one that clock_tree.tcl reads.
    set lead [expr {$earliest / 0.95 - $clock_arrival / 1.05}]
    puts [format "eco: %s clock %.1f ps at FF, %.1f ps ahead of its earliest input register" \
            $sram_name [expr {$clock_arrival / 1.05}] $lead]
    if {$lead >= $sram_lead_target} continue
    # the chain: delay cells, then the BUFx8 at the SRAM's pins
    set driver ""
    foreach iterm $clock_iterms {
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach candidate [[$iterm getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
      }
    }
    if {$driver eq ""} {
      error "eco: no clock driver found for $sram_name"
    }
    set delays {}
    set cell $driver
    while {$cell ne "" && $cell ne "NULL"} {
      set input [[$cell findITerm A] getNet]
      set cell NULL
      foreach candidate [$input getITerms] {
        if {[$candidate isOutputSignal]} {
          set cell [$candidate getInst]
        }
      }
      if {$cell eq "NULL" || ![string match macro_clock_delay_* [$cell getName]]
          || [[$cell getMaster] getName] ne "BUFx2_ASAP7_75t_L"} break
      set output_pin [sta::find_pin [$cell getName]/Y]
      set input_pin [sta::find_pin [$cell getName]/A]
      if {$output_pin eq "NULL" || $input_pin eq "NULL"} {
        error "eco: pins of [$cell getName] not found"
      }
      set delay [expr {([eco_rising_arrival $output_pin FF max] - [eco_rising_arrival $input_pin FF max]) / 1.05}]
      lappend delays [list $cell $delay]
    }
    set removed {}
    set gained 0.0
    foreach pair $delays {
      if {$gained >= $sram_lead_target - $lead} break
      lappend removed [lindex $pair 0]
      set gained [expr {$gained + [lindex $pair 1]}]
    }
    puts [format "eco: %s short by %.1f ps; %d of its %d delay cells taken out (%.1f ps at FF)" \
            $sram_name [expr {$sram_lead_target - $lead}] [llength $removed] [llength $delays] $gained]
    lappend sram_removals {*}$removed
  }
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$mode eq "clock" ? ($slew_misses == 0 && [llength $sram_removals] == 0
                         && [dict size $lane_nets] == 0)
                      : (($mode eq "scan" || $setup_slack >= 0) && $hold_slack >= 0)} {
  puts "eco: nothing to repair in $mode"
  if {$mode ne "scan"} {
    # file copy keeps the start's date, which would leave the result older than the start's
    # stamp, so that make ran the stage again
    file copy -force $start $result
    file mtime $result [clock seconds]
  }
  exit
}

# placement before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
global_route -start_incremental
set clock_nets {}
if {$mode eq "clock"} {
  # SRAM delay cells out: the cell's loads go to its input net, which is routed again
  foreach cell $sram_removals {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $cell} continue
      $iterm disconnect
      $iterm connect $input
    }
    set name [$cell getName]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    dict set clock_nets [$input getName] $input
    puts "eco: $name taken out"
  }
  # Lane inputs over the limit get repeaters at each lane (flow/lane_repeaters.tcl).
  set repeaters [repeat_lane_nets $block $lane_nets [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco_ eco]
  puts "eco: $repeaters lane input repeaters"
  # signal slew, capacitance and fanout
  repair_design -slew_margin 5 -cap_margin 5
  # repair_design sees no wire here (EST-0027: the extracted parasitics are not its estimate),
  # and on the routed top it changed nothing while two nets into the lanes stayed over 320 ps
  # at SS (run top_route_6). The driver of every pin that the extracted wires still put over its
  # slew limit is sized up, to the smallest flavour-mate with at least three times its drive.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $slew_report] {
    set sta_pin [sta::find_pin $pin]
    set iterm [expr {$sta_pin eq "NULL" || $sta_pin eq "" ? "NULL" : [sta::sta_to_db_pin $sta_pin]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set driver NULL
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
    }
    if {$driver eq "NULL"} {
      puts "eco: slew on $pin, no cell drives it, left as it is"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*?)x(\d+)(?:p(\d+))?(f?)(_ASAP7_75t_\S+)$} $master -> base whole fraction fast suffix]} {
      puts "eco: slew on $pin, driver $master not sized"
      continue
    }
    set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
    set choice ""
    set choice_drive 0
    set names {}
    foreach cell [get_lib_cells */${base}x*$suffix] {
      lappend names [get_name $cell]
    }
    foreach name [lsort -unique $names] {
      if {![regexp {^(.*?)x(\d+)(?:p(\d+))?(f?)(_ASAP7_75t_\S+)$} $name -> cbase cwhole cfraction cfast csuffix]} continue
      if {$cbase ne $base || $csuffix ne $suffix} continue
      set cdrive [expr {$cwhole + ($cfraction eq "" ? 0 : "0.$cfraction")}]
      if {$cdrive >= 3 * $drive && ($choice eq "" || $cdrive < $choice_drive)} {
        set choice $name
        set choice_drive $cdrive
      }
    }
    if {$choice eq ""} {
      puts "eco: slew on $pin, no larger flavour-mate of $master"
      continue
    }
    replace_cell [$driver getName] $choice
    puts "eco: slew on $pin, [$driver getName] $master to $choice"
  }
}
if {$mode eq "func"} {
  # Rebuffering stops with RSZ-0074 where a net's global route does not reach all its pins, as
  # on the routed top. Setup is then repaired by sizing and VT swaps alone.
  if {[catch {repair_timing -setup -setup_margin 5 -skip_buffer_removal} message]} {
    puts "eco: $message, setup repaired by sizing"
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -sequence "vt_swap,sizeup,swap"
  }
}
if {$mode ne "clock"} {
  repair_timing -hold -hold_margin 10
}

# Cells that repair left alone are locked while the new and resized ones are legalized, so
# that no other wire moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed or moved
# A new cell can take the access points of its neighbours' pins, and the router then stops
# with DRT-1231 on a net that no edit touched. The nets of every cell within two rows of a
# changed cell are routed again with them.
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $inst
}
set margin [expr {2 * 270 * [$block getDbUnitsPerMicron] / 1000}]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# Macros are left out: a cell beside a lane or an SRAM does not take the access of its pins,
# which lie on M4 and M5, and a macro within two rows of a changed cell would have every net on
# its pins routed again. (On run top_route_14 no macro stood that close: the lane repeaters sit
# 1 um outside the lanes' edges.)
set neighbours $changed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend neighbours $inst
      break
    }
  }
}
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells changed, [llength $neighbours] with their neighbours"
set touched [dict merge $touched $clock_nets]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
# The clock tree's nets carry a non-default rule (double spacing). Read back from the database,
# their wires are checked under it at the cell pins too, which the router cannot mend: on the
# top, every such net kept 403 spacing faults against the rails to the end of a round (run
# top_route_5). With ECO_CLOCK=1 the rule is taken off the nets whose wires stay as routed; a
# net routed again keeps it.
set released {}
if {$clock_round} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
      lappend released [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule taken off [llength $released] nets whose wires stay"
}
global_route -end_incremental -congestion_report_file $build/6_3_congestion_$mode.rpt
# The route runs twice at most. The first try routes the nets whose wires were destroyed above
# among the wires that stay. Where it stops (DRT-1231, a pin without access point, on a net that
# no edit touched) or ends with violations, the second try destroys every signal and clock wire
# and routes the whole level again from its guides, as the routed stage did. On the top the
# first try never converged: run top_route_12's clock round ended with 82 faults between
# tracker nets, unchanged over its last 60 iterations, and run top_route_13's, with the nets
# within 1 to 3 um of the faults destroyed after each try, ended with 107 and 241 faults and
# stopped twice with DRT-1231; run top_route_14's second try, from the guides, still ended with
# 107 faults beside the round's new cells. A round whose second try still stops, or ends with
# violations, is dropped: the database stays as it was routed, and its misses go to sign-off.
set routed 0
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  set route_log $build/6_3_eco_route_${mode}_$attempt.log
  set drc_report $build/6_3_eco_drc_${mode}_$attempt.rpt
  file delete $drc_report
  if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    puts "eco: detailed route stopped ($message) in try $attempt"
  } elseif {![file exists $drc_report]} {
    # The router also ends without an error once its iterations run out, with violations left.
    puts "eco: detailed route wrote no violation report in try $attempt"
  } else {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$violations == 0} {
      set routed 1
      break
    }
    puts "eco: detailed route ended with $violations violations in try $attempt"
  }
  if {$attempt == 2} break
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed signal and clock nets destroyed for the second try"
  # every wire is new now, so the clock nets get their rule back
  foreach pair $released {
    [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
  }
}
if {!$routed} {
  puts "eco: the $mode round is not applied"
  if {$mode ne "scan"} {
    file copy -force $start $result
    file mtime $result [clock seconds]
  }
  exit
}
report_design_area

write_db $result
