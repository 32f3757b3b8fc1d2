# Flat setup, hold and transitions across both levels, in both modes at SS, TT and FF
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
      if {$status || [llength $figures] != 3} {
        lappend failures "$mode $corner session failed: [session_error $output]"
        continue
      }
      foreach line $figures {
        puts $line
        lassign $line -> name value
        if {![string is double -strict $value]} {
          lappend failures "unparsed line: $line"
        } elseif {[string match *_slew_misses $name]} {
          if {$value > 0} {
            lappend failures "$name $value pins"
          }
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
# The top's ports are timed from the reference register of its own sign-off (port_reference.tcl).
source [file join [file dirname [info script]] port_reference.tcl]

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

# shift clocking
# Shift is timed under the scan SDC as the sign-off reads it. The SDC holds shift at the scan
# flops' SE pins and the synchronizers' scan muxes, inside the lanes too, and leaves the clock
# gates free, so every scan flop must see a rising edge.
set corner $::env(CORNER)
if {$mode eq "scan"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} {
    error "no scan flops found"
  }
  set unclocked 0
  foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival computed at [get_full_name $pin]"
    }
    if {$arrival < -1e20} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "$unclocked scan flops have no rising clock edge in shift"
  }
}

# worst slack
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-3} {
    error "no $name path timed in $mode at $corner"
  }
  puts [format "FIGURE %s_%s_%s_slack_ps %.1f" $name $mode $corner [expr {$slack * 1e12}]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# transitions across the hierarchy
# The lane's timing views carry no transition limit on their inputs, so the top's sign-off
# does not judge the edge that the top gives a lane pin. Flat, the lane's first cell behind the
# pin judges it against its own limit.
set slew_misses [sta::max_slew_violation_count]
puts [format "FIGURE %s_%s_slew_misses %d" $mode $corner $slew_misses]
if {$slew_misses} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] \n]
  puts [join [lrange $lines 0 24] \n]
}
