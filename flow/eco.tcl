# ECO round on the routed database, on extracted parasitics at SS and FF, in one mode a session
# MODE=func repairs setup and hold from 6_2_route.odb, MODE=scan then hold of the shift paths
# on its result. Extraction drops the router's patches from the database, so STEP=extract only
# writes the parasitics, and STEP=repair reads them beside the database as routed.
set design $::env(DESIGN)
set mode $::env(MODE)
set step $::env(STEP)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
suppress_message STA 1111
set start [expr {$mode eq "func" ? "$build/6_2_route.odb" : "$build/6_3_eco.odb"}]
read_db $start
set block [ord::get_db_block]

source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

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

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {($mode eq "scan" || $setup_slack >= 0) && $hold_slack >= 0} {
  puts "eco: nothing to repair in $mode"
  if {$mode eq "func"} {
    file copy -force $start $build/6_3_eco.odb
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
if {$mode eq "func"} {
  # Rebuffering stops with RSZ-0074 where a net's global route does not reach all its pins, as
  # on the routed top. Setup is then repaired by sizing and VT swaps alone.
  if {[catch {repair_timing -setup -setup_margin 5 -skip_buffer_removal} message]} {
    puts "eco: $message, setup repaired by sizing"
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -sequence "vt_swap,sizeup,swap"
  }
}
repair_timing -hold -hold_margin 10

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
set neighbours $changed
foreach inst [$block getInsts] {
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/6_3_congestion_$mode.rpt
# The router can stop with DRT-1231 where a changed cell takes a neighbour's only pin access,
# as on the routed top, on a net that no edit touched. The wires of every net on the named
# cell are then destroyed too and the route runs again, twice at most. A round that still
# stops, or ends with violations, is dropped: the database stays as it was routed, and its
# misses go to sign-off.
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set route_log $build/6_3_eco_route_${mode}_$attempt.log
  set drc_report $build/6_3_eco_drc_$mode.rpt
  file delete $drc_report
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
    # The router also ends without an error once its iterations run out, with violations left:
    # on the top, 403 spacing faults of gated clock roots against the rails after 64 iterations.
    # Such a round is dropped like one that stopped.
    if {![file exists $drc_report]} {
      puts "eco: detailed route wrote no violation report in try $attempt"
    } else {
      set report [open $drc_report]
      set violations [regexp -all -line {^violation type:} [read $report]]
      close $report
      if {$violations == 0} {
        set routed 1
      } else {
        puts "eco: detailed route ended with $violations violations in try $attempt"
      }
    }
    break
  }
  set log [open $route_log]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $log]]
  close $log
  puts "eco: detailed route stopped ($message) in try $attempt"
  if {[llength $pins] == 0} break
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] destroyed for [$inst getName]"
      }
    }
  }
}
if {!$routed} {
  puts "eco: the $mode round is not applied"
  if {$mode eq "func"} {
    file copy -force $start $build/6_3_eco.odb
  }
  exit
}
report_design_area

write_db $build/6_3_eco.odb
