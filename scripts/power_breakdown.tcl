# Standard-cell power of the flat top by unit and clock network, full load and idle
# Run in sta from the project's root with LANE_NETLIST, LANE_SPEF, TOP_NETLIST and TOP_SPEF, with
# ACTIVITY, the OUT folder of a power_ratio.tcl run on the same netlists, RUN, the name of the run
# that built them, which the report carries, and OUT for the tool's own reports.
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

foreach name {LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF ACTIVITY RUN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set activity $::env(ACTIVITY)
set out $::env(OUT)
file mkdir $out

# activity runs of power_ratio.tcl
set scopes {full power_full_tb/bench/dut idle power_idle_tb/dut}
foreach run {full idle} {
  foreach file [list $activity/$run.saif $activity/${run}_sim.log] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  set log [exec cat $activity/${run}_sim.log]
  if {$run eq "full" && ![string match "*BENCH PASS*" $log]} {
    fail "the workload run in $activity/full_sim.log did not pass"
  }
  if {![regexp {tracing from (\d+) ps} $log -> start]} {
    fail "no trace start in $activity/${run}_sim.log"
  }
  dict set trace_start $run $start
}

set ::env(CORNER) TT
if {[catch {source [file join [file dirname [info script]] read_flat.tcl]} message]} {
  fail $message
}
set ::clock_tree_built 1
read_sdc constraints/$top_design.func.sdc

# activity onto the netlist, as power_ratio.tcl puts it
source [file join [file dirname [info script]] saif_annotate.tcl]

# cell classes
# A clock cell is a clock gate or a buffer, inverter or load that the tree inserted. It belongs
# to the unit whose gated clock it drives, found from its own name or its input net, and
# otherwise to the trunk of core_clk or ring_clk.
set top_units {u_correlator u_tracker u_delay_line u_burst_ctl u_desc_queue u_top_regs u_ring_node}
set clock_name {^(clkbuf|clkload|delaybuf|macro_clock_buffer|ring_delay_buffer)}

proc top_unit {name} {
  foreach unit $::top_units {
    if {[string first $unit $name] >= 0} {
      return $unit
    }
  }
  if {[regexp {g_raw|raw_valid_q|adc_in_reset_q} $name]} {
    return raw_input
  }
  if {[regexp {reset_sync} $name]} {
    return reset_sync
  }
  return ""
}

proc lane_part {name} {
  foreach part {u_fifo u_interp_bank u_ring_node u_regs} {
    if {[string first $part $name] >= 0} {
      return $part
    }
  }
  if {[string first adc_clk $name] >= 0} {
    return u_fifo
  }
  return other
}

# Correlator registers by pipeline group, since its logic cells carry no group name.
proc correlator_group {name} {
  if {[regexp {g_lane\[\d\]\.(sign_history|mask_history)} $name]} {
    return history
  }
  if {[regexp {g_lane\[\d\]\.(half_count|span_mask)} $name]} {
    return popcount
  }
  if {[regexp {g_lane\[\d\]\.} $name]} {
    return lane_peak
  }
  if {[regexp {/(total|total_quad|total_half|peak_value|peak_sample)\[} $name]} {
    return total_peak
  }
  if {[regexp {/(part|word_sum|pair_recent|pair_middle|room|quiet)} $name]} {
    return squelch
  }
  return other
}

# The data path that runs while a search window is open, by stage, summed over the four lanes:
# the FIFO's parts, the raw input registers, the delay line's sides, and the top's cells outside
# every unit by kind. A clock cell is placed by its own name or, failing that, its input net.
proc stage_group {name net master kind} {
  set text "$name $net"
  if {[regexp {^u_lane\d/} $name]} {
    if {[string first u_fifo/capture $text] >= 0} {
      return "fifo capture register"
    }
    if {[string first u_fifo/g_word $text] >= 0} {
      return "fifo word registers and gates"
    }
    if {[string first u_fifo/raw_data $text] >= 0} {
      return "fifo output register"
    }
    if {[string first u_fifo $text] >= 0} {
      return [expr {$kind eq "clock" ? "fifo clock buffers" : "fifo read mux, pointers, buffers"}]
    }
    if {[string first adc_clk $text] >= 0} {
      return "converter clock tree"
    }
    return ""
  }
  if {[regexp {g_raw} $text]} {
    return [expr {$kind eq "clock" ? "raw input clock" : "raw input registers"}]
  }
  if {[string first u_delay_line $text] >= 0} {
    if {$kind eq "clock"} {
      return "delay line clock"
    }
    if {[regexp {write_(data|address|enable)} $name]} {
      return "delay line write registers"
    }
    if {[regexp {read_(address|enable)|output_data} $name]} {
      return "delay line read registers"
    }
    return "delay line buffers, other"
  }
  if {[regexp {^u_|reset_sync} $name]} {
    return ""
  }
  if {$kind eq "clock"} {
    return ""
  }
  if {[regexp {^BUF} $master]} {
    return "top other: buffers"
  }
  if {[regexp {^(INV|HB)} $master]} {
    return "top other: inverters, delay cells"
  }
  return "top other: logic"
}

proc input_net {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      return [get_full_name $net]
    }
  }
  return ""
}

# The class of each cell is found once: its row in the report, and its correlator group. Leaf
# cells are taken, so that a netlist with hierarchy is read as well as a flat one.
set rows {}
set groups {}
set stages {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^(fakeregfile|fakeram)} $master]} {
    continue
  }
  set local $name
  regexp {^u_lane\d/(.*)$} $name -> local
  set kind [expr {[string match ICG* $master] || [regexp $clock_name $local] ? "clock" : "logic"}]
  set stage [stage_group $name [expr {$kind eq "clock" ? [input_net $cell] : ""}] $master $kind]
  if {$stage ne ""} {
    dict set stages $cell $stage
  }
  if {[regexp {^(u_lane\d)/} $name -> lane]} {
    set part [lane_part $local]
    if {$kind eq "clock" && $part eq "other"} {
      set part [lane_part [input_net $cell]]
    }
    lappend rows $cell [list $lane $part $kind]
    continue
  }
  set unit [top_unit $name]
  if {$kind eq "clock" && $unit eq ""} {
    set net [input_net $cell]
    set unit [top_unit $net]
    if {$unit eq ""} {
      set unit [expr {[string first ring_clk $net$name] >= 0 ? "ring_clk trunk" : "core_clk trunk"}]
    }
  }
  if {$unit eq ""} {
    set unit "top, other"
  }
  lappend rows $cell [list $unit {} $kind]
  if {$unit eq "u_correlator" && $kind eq "logic"} {
    set sequential [regexp {^(DFF|SDF)} $master]
    dict set groups $cell [expr {$sequential ? [correlator_group $name] : "logic cells"}]
  }
}
if {[llength $rows] == 0} {
  fail "no standard cells in $::env(TOP_NETLIST)"
}

# power by class
set scene [sta::cmd_scene]
foreach run {full idle} {
  annotate $activity/$run.saif [dict get $scopes $run] [dict get $trace_start $run]
  report_power -format json -digits 6 > $out/$run.json
  set report [exec cat $out/$run.json]
  foreach group {Total Macro Pad Clock} {
    if {![regexp "\"$group\": *\{\[^\}\]*\"total\": *(\[-0-9.eE+\]+)" $report -> value($group)]} {
      fail "no $group power in $out/$run.json"
    }
  }
  set reported($run) [expr {1e3 * ($value(Total) - $value(Macro) - $value(Pad))}]
  set reported_clock($run) [expr {1e3 * $value(Clock)}]

  set summed($run) 0.0
  foreach {cell class} $rows {
    set power [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
    set summed($run) [expr {$summed($run) + $power}]
    set key [join [concat $run $class] |]
    if {![info exists class_power($key)]} {
      set class_power($key) 0.0
    }
    set class_power($key) [expr {$class_power($key) + $power}]
    if {[dict exists $stages $cell]} {
      set key $run|[dict get $stages $cell]
      if {![info exists stage_power($key)]} {
        set stage_power($key) 0.0
      }
      set stage_power($key) [expr {$stage_power($key) + $power}]
    }
    if {[dict exists $groups $cell]} {
      set key $run,[dict get $groups $cell]
      if {![info exists group_power($key)]} {
        set group_power($key) 0.0
      }
      set group_power($key) [expr {$group_power($key) + $power}]
    }
  }
}

# report
# Each row gives idle and full-load power, and the part of each in clock cells.
proc total {run unit {part *} {kind *}} {
  set sum 0.0
  foreach key [array names ::class_power $run|*] {
    lassign [split $key |] -> key_unit key_part key_kind
    if {[string match $unit $key_unit] && [string match $part $key_part] && [string match $kind $key_kind]} {
      set sum [expr {$sum + $::class_power($key)}]
    }
  }
  return $sum
}

proc row {label unit {part *}} {
  set values {}
  foreach run {idle full} {
    lappend values [total $run $unit $part] [total $run $unit $part clock]
  }
  puts [format "%-24s %9.3f %9.3f %9.3f %9.3f" $label {*}$values]
}

puts "Standard-cell power at TT in mW, run $::env(RUN)"
puts "netlists $::env(TOP_NETLIST) and $::env(LANE_NETLIST), activity $activity"
puts [format "%-24s %9s %9s %9s %9s" unit idle "idle clk" full "full clk"]
foreach unit [concat $top_units raw_input reset_sync {{top, other}} {{core_clk trunk}} {{ring_clk trunk}}] {
  row $unit $unit
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  row $lane $lane
  foreach part {u_fifo u_interp_bank u_ring_node u_regs other} {
    row "  $part" $lane $part
  }
}
set values {}
foreach run {idle full} {
  lappend values [expr {$summed($run) - [total $run u_lane*]}] [expr {[total $run * * clock] - [total $run u_lane* * clock]}]
}
puts [format "%-24s %9.3f %9.3f %9.3f %9.3f" "top without lanes" {*}$values]
row "all standard cells" *

puts ""
puts "u_correlator logic by register group"
foreach group {history popcount lane_peak total_peak squelch other {logic cells}} {
  set values {}
  foreach run {idle full} {
    lappend values [expr {[info exists group_power($run,$group)] ? $group_power($run,$group) : 0.0}]
  }
  puts [format "  %-22s %9.3f %9s %9.3f" $group [lindex $values 0] "" [lindex $values 1]]
}

puts ""
puts "data path by stage (lanes summed)"
set stage_names {
  {converter clock tree} {fifo capture register} {fifo word registers and gates} {fifo clock buffers}
  {fifo read mux, pointers, buffers} {fifo output register} {raw input registers} {raw input clock}
  {delay line write registers} {delay line read registers} {delay line clock} {delay line buffers, other}
  {top other: buffers} {top other: inverters, delay cells} {top other: logic}
}
foreach stage $stage_names {
  set values {}
  foreach run {idle full} {
    lappend values [expr {[info exists stage_power($run|$stage)] ? $stage_power($run|$stage) : 0.0}]
  }
  puts [format "  %-34s %9.3f %9.3f" $stage {*}$values]
}
foreach key [array names stage_power] {
  set stage [string range $key [expr {[string first | $key] + 1}] end]
  if {[lsearch -exact $stage_names $stage] < 0} {
    fail "stage $stage has no row"
  }
}

# The classes must add up to the tool's own total of the standard cells.
puts ""
foreach run {idle full} {
  puts [format "%s: %.3f mW by cell against %.3f mW reported (clock group %.3f mW)" \
    $run $summed($run) $reported($run) $reported_clock($run)]
  if {abs($summed($run) - $reported($run)) > 0.001 * $reported($run) + 0.01} {
    fail [format "%s: the cells add up to %.3f mW, not the reported %.3f mW" $run $summed($run) $reported($run)]
  }
}
puts [format "FIGURE idle_power_mw %.3f" $summed(idle)]
puts [format "FIGURE full_power_mw %.3f" $summed(full)]
puts [format "FIGURE idle_full_power_ratio_pct %.1f" [expr {100.0 * $summed(idle) / $summed(full)}]]
