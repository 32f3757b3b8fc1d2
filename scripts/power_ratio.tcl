# Idle over full-load standard-cell power, from two gate-level activity runs
# Run in sta from the project's root with LANE_NETLIST, LANE_SPEF and OUT, and TOP_NETLIST and
# TOP_SPEF for the top. Without the top the lanes are simulated at gate level inside the RTL top,
# and the power is that of u_lane0.
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

set out $::env(OUT)
file mkdir $out
set top_level [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
foreach name [expr {$top_level ? {LANE_NETLIST TOP_NETLIST} : {LANE_NETLIST}}] {
  if {![file readable $::env($name)]} {
    fail "cannot read $name '$::env($name)'"
  }
}

# cell models
# Functional models from the Liberty files. The clock gate has none there and takes the
# project's own model.
set platform /opt/orfs/flow/platforms/asap7
set reads {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    append reads "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz; "
  }
  append reads "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz; "
  append reads "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
}
# Cells are not traced: their pins are the netlist's nets, which are.
if {![file exists $out/cells.v]} {
  if {[catch {exec yosys -q -p "$reads write_verilog -noattr $out/cells_untraced.v" 2>@1} message]} {
    fail "cell models: $message"
  }
  set models [open $out/cells.v w]
  puts $models "/*verilator tracing_off*/"
  puts -nonewline $models [exec cat $out/cells_untraced.v]
  close $models
}

# simulation sources
# The top's RTL is replaced by its netlist when there is one, the lane's always.
set sources {}
foreach file [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}] {
  if {$file eq "rtl/str_lane.sv" || ($top_level && $file ne "rtl/str_pkg.sv")} continue
  lappend sources $file
}
lappend sources tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $platform/verilog/fakeram7_256x32.sv $out/cells.v $platform/verilog/stdcell/empty.v $::env(LANE_NETLIST)
if {$top_level} {
  lappend sources $::env(TOP_NETLIST)
}

# Without the top only u_lane0 is traced, which saves most of the build. The file is
# rewritten only when it changes, so that it does not force a new build.
set config $out/trace.vlt
set lines "`verilator_config\n"
if {!$top_level} {
  foreach lane {1 2 3} {
    append lines "tracing_off -scope \"*.dut.u_lane$lane*\"\n"
  }
}
if {![file exists $config] || [exec cat $config] ne [string trim $lines]} {
  set trace_config [open $config w]
  puts -nonewline $trace_config $lines
  close $trace_config
}
lappend sources $config

# activity runs
# full: the bench's sustained workload from its first burst word; idle: search windows open
# back to back over converter noise, with no burst, the worst case between bursts, which the
# target judges; quiet: the same noise with no descriptor pending, so no window opens, which is
# reported beside it. A gate-level build of the lanes takes ten minutes or more, so a binary
# newer than all its sources is reused, and the two idle runs share one.
set runs {
  full {power_full_tb {tb/amethyst_str_tb.sv scripts/power_full_tb.sv} {+test=workload} power_full_tb/bench/dut}
  idle {power_idle_tb {scripts/power_idle_tb.sv} {} power_idle_tb/dut}
  quiet {power_idle_tb {scripts/power_idle_tb.sv} {+quiet} power_idle_tb/dut}
}
dict for {run settings} $runs {
  lassign $settings harness files plusargs scope
  set build $out/$harness
  set binary $build/V$harness
  set stale [expr {![file exists $binary]}]
  foreach file [concat $sources $files] {
    if {!$stale && [file mtime $file] > [file mtime $binary]} {
      set stale 1
    }
  }
  if {$stale && [catch {exec verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
                 -j 4 --threads 1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_FAST=-O1 --top-module $harness -Mdir $build {*}$sources {*}$files > $out/${run}_build.log 2>@1}]} {
    fail "$run build, see $out/${run}_build.log"
  }
  if {[catch {exec $binary {*}$plusargs +trace=$out/$run.saif > $out/${run}_sim.log 2>@1}]} {
    fail "$run simulation, see $out/${run}_sim.log"
  }
  set log [exec cat $out/${run}_sim.log]
  if {$run eq "full" && ![string match "*BENCH PASS*" $log]} {
    fail "the workload run did not pass, see $out/${run}_sim.log"
  }
  puts [join [regexp -all -inline -line {^power_\w+_tb: .*$} $log] \n]

  if {![regexp {tracing from (\d+) ps} $log -> start]} {
    fail "no trace start in $out/${run}_sim.log"
  }
  dict set trace_start $run $start
}

# activity onto the netlist
source [file join [file dirname [info script]] saif_annotate.tcl]

# power at TT
set ::env(CORNER) TT
source [file join [file dirname [info script]] read_flat.tcl]
set ::clock_tree_built 1
read_sdc constraints/$top_design.func.sdc
set lane_scope [expr {$top_level ? "" : "/u_lane0"}]
set power {}
foreach run {full idle quiet} {
  annotate $out/$run.saif [lindex [dict get $runs $run] 3]$lane_scope [dict get $trace_start $run]
  report_activity_annotation
  report_power -format json > $out/$run.json
  set report [exec cat $out/$run.json]
  # standard cells: the total less macros and pads
  foreach group {Total Macro Pad} {
    if {![regexp "\"$group\": *\{\[^\}\]*\"total\": *(\[-0-9.eE+\]+)" $report -> value($group)]} {
      fail "no $group power in $out/$run.json"
    }
  }
  dict set power $run [expr {1e3 * ($value(Total) - $value(Macro) - $value(Pad))}]
  puts [format "FIGURE %s_power_mw %.3f" $run [dict get $power $run]]
}
if {[dict get $power full] <= 0} {
  fail "no full-load power"
}
set ratio [expr {100.0 * [dict get $power idle] / [dict get $power full]}]
puts [format "FIGURE quiet_full_power_ratio_pct %.1f" [expr {100.0 * [dict get $power quiet] / [dict get $power full]}]]
puts [format "FIGURE idle_full_power_ratio_pct %.1f" $ratio]
if {$ratio > 20.0} {
  fail [format "idle power is %.1f%% of full-load power, over 20%%" $ratio]
}
puts PASS
