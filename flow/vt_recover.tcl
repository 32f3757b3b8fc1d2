# Threshold-voltage recovery on the routed database
set design $::env(DESIGN)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
set input [expr {[info exists ::env(VT_IN)] ? $::env(VT_IN) : "$build/6_3_eco.odb"}]
set output [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "$build/6_4_vt.odb"}]
set spef [file rootname $output].spef
set swap_file [file rootname $output]_swaps.txt
set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "swap"}]
set margin 25.0
suppress_message STA 1212
suppress_message STA 1111

proc fail {reason} {
  puts "vt_recover: FAIL: $reason"
  exit 1
}

# Worst setup at SS, worst hold at FF and the hold violations of the session's mode, in ps
proc timing_figures {} {
  return [list \
    setup [sta::time_sta_ui [sta::worst_slack_scene SS max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene FF min]] \
    hold_violations [sta::endpoint_violation_count min]]
}

# Setup below the bound, hold below the starting worst or new hold violations
proc timing_failures {figures start setup_bound} {
  set failures {}
  if {[dict get $figures setup] < $setup_bound} {
    lappend failures max SS $setup_bound
  }
  if {[dict get $figures hold] < [dict get $start hold]} {
    lappend failures min FF [dict get $start hold]
  }
  if {[dict get $figures hold_violations] > [dict get $start hold_violations]} {
    lappend failures min {SS FF} 0.0
  }
  return $failures
}

# Names of the cells with a pin on a net of a failing path, the side loads included
proc failing_path_cells {failures} {
  set names {}
  foreach {path_delay scenes limit} $failures {
    set path_ends [find_timing_paths -path_delay $path_delay -scenes $scenes -slack_max $limit \
                     -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net] {
          if {![$load is_top_level_port]} {
            dict set names [[sta::sta_to_db_inst [$load instance]] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $names]
}

proc swap {inst flavour} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$flavour name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc cell_slack {inst} {
  set worst 1e30
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set slack [sta::pin_property [$pins next] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

# Standard cells by flavour, without taps, fill and decap
proc flavour_count {} {
  set count {R 0 L 0 SL 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    } else {
      dict incr count other
    }
  }
  return $count
}

proc report_flavours {label count} {
  set cells [tcl::mathop::+ {*}[dict values $count]]
  puts [format "vt_recover: %-6s %6s %6s %6s %7s" $label RVT LVT SLVT cells]
  puts [format "vt_recover: %-6s %6d %6d %6d %7d" count \
          [dict get $count R] [dict get $count L] [dict get $count SL] $cells]
  puts [format "vt_recover: %-6s %5.1f%% %5.1f%% %5.1f%%" share \
          [expr {100.0 * [dict get $count R] / $cells}] [expr {100.0 * [dict get $count L] / $cells}] \
          [expr {100.0 * [dict get $count SL] / $cells}]]
}

proc report_timing_figures {label figures} {
  puts [format "vt_recover: %-13s setup SS %9.2f ps, hold FF %8.2f ps, %d hold violations" $label \
          [dict get $figures setup] [dict get $figures hold] [dict get $figures hold_violations]]
}

# Runs this script in a session of its own and returns what it printed
proc run_step {step} {
  set ::env(VT_STEP) $step
  set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] 2>@ stderr} text]
  unset ::env(VT_STEP)
  puts $text
  if {$failed} {
    fail "the $step session stopped"
  }
  return $text
}

# input
if {![file readable $input]} {
  fail "cannot read $input"
}
if {[catch {read_db $input} message]} {
  fail "read_db $input: $message"
}
set block [ord::get_db_block]

# parasitics
# Extraction rewrites the routed wires in memory, so it runs in a session of its own that
# writes only the SPEF. The swaps move no wire, so one extraction serves every session.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
if {$step eq "swap"} {
  file delete -force $spef
  run_step extract
  if {![file readable $spef]} {
    fail "no parasitics extracted from $input"
  }
}

source flow/corners.tcl

# mode
# OpenSTA crashes on two modes in one session once an input delay has a reference pin, so
# the swaps are chosen in func and the scan mode is checked in a session of its own.
set mode [expr {$step eq "scan" ? "scan" : "func"}]
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set start [timing_figures]
set setup_bound [expr {min([dict get $start setup], $margin)}]

# scan session
# The session applies the swaps to the input, and names the swapped cells on the paths
# that fail, for the swap session to put back.
if {$step eq "scan"} {
  set swapped {}
  set file [open $swap_file]
  foreach line [split [read -nonewline $file] \n] {
    lassign [split $line " "] name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    dict set swapped $name 1
  }
  close $file
  set finish [timing_figures]
  report_timing_figures "scan before" $start
  report_timing_figures "scan after" $finish
  set failures [timing_failures $finish $start $setup_bound]
  if {[llength $failures]} {
    puts "vt_recover: scan check failed"
  }
  foreach name [failing_path_cells $failures] {
    if {[dict exists $swapped $name]} {
      puts "vt_recover: revert $name"
    }
  }
  exit
}

set count_before [flavour_count]
report_flavours before $count_before
report_timing_figures "func before" $start

# setup by faster flavours
# A swap moves no wire, so the last setup misses of the routed database, which an ECO round
# can only repair with a new detailed route, are taken here: the signal cells of every path
# under 5 ps at SS go one flavour faster (RVT to LVT, LVT to SLVT), three rounds at most.
# Clock cells, clock gates and flops keep theirs, as below. The swaps are written to the swap
# file with the recovery's, so that the scan session checks them too, and the recovery then
# starts from the repaired figures.
proc faster_flavour_cells {} {
  set names {}
  set path_ends [find_timing_paths -path_delay max -scenes SS -slack_max $::speedup_target \
                   -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {$db_inst eq "NULL"} continue
      set master [[$db_inst getMaster] getName]
      if {[[$db_inst getMaster] getType] ne "CORE" || [string match ICG* $master]
          || [regexp {^(SDF|DFF|DLL)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} continue
      set clock 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        dict set names [$db_inst getName] $db_inst
      }
    }
  }
  return $names
}
set speedup_target 5.0
set speedups {}
for {set round 1} {$round <= 3 && [dict get $start setup] < $speedup_target} {incr round} {
  set cells [faster_flavour_cells]
  dict for {name db_inst} $cells {
    set master [[$db_inst getMaster] getName]
    regsub {_(R|L)$} $master [expr {[string match *_R $master] ? "_L" : "_SL"}] faster
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} {
      dict unset cells $name
      continue
    }
    $db_inst swapMaster $faster_master
    dict set speedups $name $db_inst
  }
  set repaired [timing_figures]
  puts [format "vt_recover: setup round %d: %d cells one flavour faster, setup SS %.2f ps, hold FF %.2f ps" \
          $round [dict size $cells] [dict get $repaired setup] [dict get $repaired hold]]
  if {[dict get $repaired hold] < [dict get $start hold] && [dict get $repaired hold] < 0.0} {
    fail "faster flavours broke hold at FF"
  }
  set start $repaired
  if {[dict size $cells] == 0} break
}
# The recovery keeps the margin where the start has it. Under the margin it may spend up to
# 5 ps of the worst path but not go under 0 ps, since swaps off the path still move it a
# little through their input pins (0.67 ps on a trial of the routed top, which a bound at the
# start's own figure failed); a start under 0 ps may not get worse.
set start_setup [dict get $start setup]
if {$start_setup >= $margin} {
  set setup_bound $margin
} elseif {$start_setup >= 0.0} {
  set setup_bound [expr {max(0.0, $start_setup - 5.0)}]
} else {
  set setup_bound $start_setup
}

# candidates
# Clock buffers and inverters, clock gates, flops and every cell with a pin on a clock net
# keep their flavour, since a slower clock cell changes skew and can break hold.
set candidates {}
foreach inst [get_cells -hierarchical *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {[[$db_inst getMaster] getType] ne "CORE" || [$db_inst isDoNotTouch]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [string match ICG* $master]} continue
  set clock 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      set clock 1
    }
  }
  $pins finish
  if {!$clock} {
    dict set candidates [$db_inst getName] [list $inst $db_inst $master]
  }
}

# swaps, SLVT to LVT first, then LVT to RVT
# A cell is swapped when its slack, less its expected slow-down times an assumed path depth,
# stays over the margin. The depth falls from 16 cells to 1 over the rounds, so that the
# cells of one path do not all spend the same slack at once. The slow-down is the cell's
# delay at SS times 0.3 for SLVT to LVT and 0.4 for LVT to RVT, a little over the kit's ratios.
foreach {from to factor} {SL L 0.3 L R 0.4} {
  set delays {}
  dict for {name cell} $candidates {
    lassign $cell inst db_inst
    if {![string match *_$from [[$db_inst getMaster] getName]]} continue
    set latest_in -1e30
    set latest_out -1e30
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      foreach edge {rise fall} {
        set arrival [sta::pin_property $pin arrival_max_$edge]
        if {![string is double -strict $arrival]} continue
        if {[$pin is_driver]} {
          set latest_out [expr {max($latest_out, $arrival)}]
        } else {
          set latest_in [expr {max($latest_in, $arrival)}]
        }
      }
    }
    $pins finish
    dict set delays $name [expr {$latest_out > $latest_in ? $latest_out - $latest_in : 0.0}]
  }

  foreach depth {16 8 4 2 1} {
    # Slacks are all read before the first swap of the round, since every read after a
    # swap would update the timing again.
    set round {}
    dict for {name delay} $delays {
      if {[cell_slack [lindex [dict get $candidates $name] 0]] - $margin >= $depth * $factor * $delay} {
        dict set round $name 1
      }
    }
    foreach name [dict keys $round] {
      swap [lindex [dict get $candidates $name] 1] $to
    }

    # cells under the margin
    # They go back and stay candidates for the next round. Putting a cell back only speeds
    # up the paths through it, so one pass over the round is enough.
    set back {}
    foreach name [dict keys $round] {
      if {[cell_slack [lindex [dict get $candidates $name] 0]] < $margin} {
        dict set back $name 1
      }
    }
    foreach name [dict keys $back] {
      swap [lindex [dict get $candidates $name] 1] $from
    }

    # side loads of failing paths
    # A cell of higher threshold loads its driver less, which can speed up a hold path
    # beside it.
    foreach name [failing_path_cells [timing_failures [timing_figures] $start $setup_bound]] {
      if {[dict exists $round $name] && ![dict exists $back $name]} {
        dict set back $name 1
        swap [lindex [dict get $candidates $name] 1] $from
      }
    }

    foreach name [dict keys $round] {
      if {![dict exists $back $name]} {
        dict unset delays $name
      }
    }
    puts [format "vt_recover: %-2s to %s, depth %2d: %5d swapped, %4d put back" \
            $from $to $depth [expr {[dict size $round] - [dict size $back]}] [dict size $back]]
  }
}

# slews
# A higher threshold drives its load more slowly. Swapped cells whose output nets would come
# within 20 ps of the kit's 320 ps transition limit go back to their first flavour.
set slew_back 0
dict for {name cell} $candidates {
  lassign $cell inst db_inst master
  if {[[$db_inst getMaster] getName] eq $master} continue
  set slow 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > 300.0} {
        set slow 1
      }
    }
  }
  if {$slow} {
    $db_inst swapMaster [[ord::get_db] findMaster $master]
    incr slew_back
  }
}
puts "vt_recover: $slew_back cells put back for their slew"

# port registers near their mean
# The sign-off holds every register on a port path within 5% of the period (48 ps) of the
# registers' mean clock arrival, at every corner. At the top, where the tree stage cuts and pads
# clock leaves, one such register came 48.0 ps after the mean at SS (run top_route_16:
# u_burst_ctl/g_lane[3].start, whose scan input is a port). Where a register on a port path
# arrives more than 44 ps after their mean at SS, the buffer that drives its clock pin goes one
# flavour faster, which moves no wire; the scan session below checks it with the other swaps.
if {$design eq "amethyst_str"} {
  set port_registers [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set clock_pins {}
  foreach register $port_registers {
    if {![string match *_ASAP7_75t_* [get_property $register ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        dict set clock_pins [get_full_name $pin] $arrival
      }
    }
  }
  if {[dict size $clock_pins] == 0} {
    fail "no register on a port path found"
  }
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $clock_pins]] / [dict size $clock_pins]}]
  set port_speedups 0
  dict for {name arrival} $clock_pins {
    if {$arrival - $port_mean <= 44.0} continue
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set db_inst [$driver getInst]
    set master [[$db_inst getMaster] getName]
    if {![regexp {^(BUF\w+_ASAP7_75t_)(R|L)$} $master -> base flavour]} continue
    set faster [[ord::get_db] findMaster $base[expr {$flavour eq "R" ? "L" : "SL"}]]
    $db_inst swapMaster $faster
    dict set speedups [$db_inst getName] $db_inst
    incr port_speedups
    puts [format "vt_recover: %s %.1f ps after the port registers' mean (%.1f ps, %d registers), its clock driver %s to %s" \
            $name [expr {$arrival - $port_mean}] $port_mean [dict size $clock_pins] [$db_inst getName] [$faster getName]]
  }
  puts "vt_recover: $port_speedups clock drivers of port registers made faster"
}

# scan check
# Cells that the scan session names go back to their first flavour, and the check runs
# again on the rest.
for {set attempt 1} {1} {incr attempt} {
  set file [open $swap_file w]
  dict for {name db_inst} $speedups {
    puts $file "$name [[$db_inst getMaster] getName]"
  }
  dict for {name cell} $candidates {
    lassign $cell inst db_inst master
    if {[[$db_inst getMaster] getName] ne $master} {
      puts $file "$name [[$db_inst getMaster] getName]"
    }
  }
  close $file
  set scan_text [run_step scan]
  if {![regexp {vt_recover: scan check failed} $scan_text]} break
  set names [regexp -all -inline -line {^vt_recover: revert (\S+)$} $scan_text]
  if {![llength $names] || $attempt == 3} {
    fail "scan timing fails after the swaps"
  }
  foreach {line name} $names {
    lassign [dict get $candidates $name] inst db_inst master
    $db_inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# results
set finish [timing_figures]
set changes {}
dict for {name cell} $candidates {
  lassign $cell inst db_inst master
  set now [[$db_inst getMaster] getName]
  if {$now ne $master} {
    regexp {_ASAP7_75t_(L|SL)$} $master -> from
    regexp {_ASAP7_75t_(R|L)$} $now -> to
    dict incr changes "$from to $to"
  }
}
report_flavours after [flavour_count]
report_timing_figures "func after" $finish
dict for {change cells} $changes {
  puts "vt_recover: $change: $cells cells"
}
puts "vt_recover: [tcl::mathop::+ 0 {*}[dict values $changes]] cells swapped, [dict size $speedups] made faster for setup"

if {[llength [timing_failures $finish $start $setup_bound]]} {
  fail [format "func timing after the swaps: setup %.2f ps against %.2f ps, hold %.2f ps against %.2f ps" \
          [dict get $finish setup] $setup_bound [dict get $finish hold] [dict get $start hold]]
}
write_db $output
puts "vt_recover: wrote $output"
