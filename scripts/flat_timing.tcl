# Flat setup and hold across both levels, in both modes at SS, TT and FF
# Run in sta with LANE_NETLIST and LANE_SPEF, and TOP_NETLIST and TOP_SPEF for the flat top.
# Without MODE and CORNER the script runs itself once for each pair and judges the figures.
# first error line of a failed session
proc session_error {output} {
  if {[regexp -line {^Error.*$} $output line]} {
    return $line
  }
  return [lindex [split [string trim $output] \n] end]
}

if {![info exists ::env(CORNER)]} {
  set failures {}
  foreach mode {func scan} {
    foreach corner {SS TT FF} {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set status [catch {exec sta -no_init -no_splash -threads 1 -exit [info script] 2>@1} output]
      set figures [regexp -all -inline -line {^FIGURE .*$} $output]
      puts [join [lsearch -all -inline -not -regexp [split $output \n] {^(Warning|FIGURE)}] \n]
      if {$status || [llength $figures] != 2} {
        lappend failures "$mode $corner session failed: [session_error $output]"
        continue
      }
      foreach line $figures {
        puts $line
        lassign $line -> name value
        if {![string is double -strict $value]} {
          lappend failures "unparsed line: $line"
        } elseif {$value < 0} {
          lappend failures "$name $value ps"
        }
      }
    }
  }
  if {[llength $failures]} {
    puts "FAIL: [join $failures {; }]"
    exit 1
  }
  puts PASS
  exit 0
}

source [file join [file dirname [info script]] read_flat.tcl]
set mode $::env(MODE)
set ::clock_tree_built 1

# port budgets
# The top's SDC times its ports from the register that at_mean_arrival picks nearest the mean
# core_clk (ring_clk, adc_clk) arrival. In the top's own sign-off the lanes and SRAMs are macros,
# which that mean leaves out, so the ports are closed against the top's registers. Read flat,
# the same call would also average the lanes' registers and the SRAMs' clock pins, and move the
# reference (by 33.9 ps at SS on core_clk in run top_route_7), which changes the port budget
# rather than checks it. Flat timing checks the paths across the hierarchy against the budgets
# that the top is signed off with, so here the reference is chosen over the same registers:
# neither in a lane nor an SRAM. The flat mean of every register is printed beside it.
proc top_mean_arrival {clock} {
  set all [::clock_arrival::latencies {fakeregfile_64x64 fakeram7_256x32}]
  if {![dict exists $all $clock]} {
    error "top_mean_arrival: $clock reaches no register"
  }
  set pins {}
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    if {[string match u_lane* [sta::get_full_name $pin]]} continue
    dict set pins $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $pins]} {
    # Only the lanes' registers take this clock, and at_mean_arrival in the top's session,
    # where the lanes are macros, gives the clock without a reference pin.
    puts "port reference $clock: no top register, the clock's edge without a reference pin"
    return [list -clock $clock]
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_mean_arrival: $clock reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  lassign [::clock_arrival::measure $clock] -> -> flat_means
  dict for {corner mean} $means {
    puts [format "port reference %s at %s: %s, top registers' mean %.1f ps, every register's mean %.1f ps" \
            $clock $corner $label [expr {$mean * 1e12}] [expr {[dict get $flat_means $corner] * 1e12}]]
  }
  return [list -clock $clock -reference_pin $pin]
}

if {$top_design eq "amethyst_str"} {
  set sdc_file [open constraints/$top_design.$mode.sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  set calls [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
  if {$calls == 0} {
    error "no at_mean_arrival call in constraints/$top_design.$mode.sdc"
  }
  set flat_sdc [file join [file dirname $::env(TOP_SPEF)] flat_$mode.sdc]
  set sdc_file [open $flat_sdc w]
  puts -nonewline $sdc_file $sdc_text
  close $sdc_file
  read_sdc $flat_sdc
} else {
  read_sdc constraints/$top_design.$mode.sdc
}

# lane exceptions
# The top's SDC holds only its own exceptions, so the crossings inside each lane are taken
# from the lane's SDC and applied under the instance, with adc_clk renamed to the lane's clock.
set lane_sdc [open constraints/str_lane.$mode.sdc]
set commands {}
set command ""
foreach line [split [read $lane_sdc] \n] {
  append command $line \n
  if {[info complete $command]} {
    set command [string trim $command]
    if {$command ne "" && ![string match #* $command]} {
      lappend commands $command
    }
    set command ""
  }
}
close $lane_sdc
foreach lane $lanes {
  regexp {([0-9]+)$} [get_full_name $lane] -> index
  current_instance [get_full_name $lane]
  foreach command $commands {
    regexp {^\S+} $command verb
    set exception [expr {$verb in {set_max_delay set_min_delay set_false_path set_multicycle_path}}]
    set variable [expr {$verb eq "set" && [regexp {get_(pins|cells)} $command]}]
    if {!($exception || $variable) || [regexp {get_ports} $command]} continue
    set defined 1
    foreach {-> name} [regexp -all -inline {\$(\w+)} $command] {
      if {![info exists $name]} {
        set defined 0
      }
    }
    if {$defined} {
      eval [regsub -all {\madc_clk\M} $command adc${index}_clk]
    }
  }
  current_instance
}

# shift paths
# Held at 1 on scan_en, the case reaches the clock gates' SE, and OpenSTA then passes only their
# falling arc, so no register behind a gate gets a rising edge and no shift path into one is
# timed. The case goes on the scan flops' SE pins instead, and the gates' SE is left free.
# Shift captures only SI of a scan flop. The SDFH Liberty keeps an unconditional setup and hold
# arc on D beside those conditioned on !SE, but its next state is (SI * SE) + (D * !SE), so
# with SE at 1 nothing on D is captured, and D has no other load in the cell. The figures are
# therefore taken at the shift endpoints: SI of every scan flop, D of the lockup latches, the
# reset synchronizers' flops (behind their scan muxes), the lanes' scan_in pins and the
# scan_out ports. scan_en is held through shift, so paths from it are not timed.
set corner $::env(CORNER)
set endpoints {}
if {$mode eq "scan"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} {
    error "no scan flops found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
  set other_elements [get_cells -hierarchical -filter "ref_name =~ DLL* || ref_name =~ DFFASRHQN*" *]
  set endpoints [concat [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] \
                   [get_pins -quiet -of_objects $other_elements -filter "lib_pin_name == D"] \
                   [get_ports scan_out*] [get_pins -quiet u_lane*/scan_in*]]
  set unclocked 0
  foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
    if {[get_property $pin arrival_max_rise] < -1e20} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "$unclocked scan flops have no rising clock edge in shift"
  }
}

# worst slack
foreach {side name} {max setup min hold} {
  if {[llength $endpoints]} {
    set slack 1e30
    foreach path_end [find_timing_paths -path_delay $side -to $endpoints -sort_by_slack \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  } else {
    set slack [sta::worst_slack_cmd $side]
  }
  if {abs($slack) > 1e-3} {
    error "no $name path timed in $mode at $corner"
  }
  puts [format "FIGURE %s_%s_%s_slack_ps %.1f" $name $mode $corner [expr {$slack * 1e12}]]
}
if {[llength $endpoints]} {
  report_checks -path_delay max -to $endpoints -group_path_count 3 -format end
  report_checks -path_delay min -to $endpoints -group_path_count 3 -format end
} else {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
