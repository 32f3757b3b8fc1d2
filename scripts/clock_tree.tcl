# Clock skew and insertion delay at SS, TT and FF
# Run in sta with LANE_NETLIST and LANE_SPEF, and TOP_NETLIST and TOP_SPEF for the flat top.
# Without CORNER the script runs itself once for each corner and judges the figures.
set targets {core {100 600} forwarded {80 350}}
# SRAMs are clocked at least this far ahead of the registers that feed them, at FF
set sram_lead_ps 60

# first error line of a failed session
proc session_error {output} {
  if {[regexp -line {^Error.*$} $output line]} {
    return $line
  }
  return [lindex [split [string trim $output] \n] end]
}

if {![info exists ::env(CORNER)]} {
  set failures {}
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    set status [catch {exec sta -no_init -no_splash -threads 1 -exit [info script] 2>@1} output]
    set figures [regexp -all -inline -line {^FIGURE .*$} $output]
    puts [join [lsearch -all -inline -not -regexp [split $output \n] {^(Warning|FIGURE)}] \n]
    if {$status || [llength $figures] == 0} {
      lappend failures "$corner session failed: [session_error $output]"
      continue
    }
    foreach line $figures {
      puts $line
      lassign $line -> name value
      if {[regexp {^sram_lead_(SS|TT|FF)_ps$} $name -> lead_corner]} {
        if {![string is double -strict $value] || ($lead_corner eq "FF" && $value < $sram_lead_ps)} {
          lappend failures "SRAM clock lead $value ps at $lead_corner, under $sram_lead_ps"
        }
        continue
      }
      if {![regexp {^(\S+)_(SS|TT|FF)_(skew|insertion)_ps$} $name -> clock -> kind]} {
        lappend failures "unparsed line: $line"
        continue
      }
      set class [expr {$clock eq "core_clk" ? "core" : "forwarded"}]
      set limit [lindex [dict get $targets $class] [expr {$kind eq "skew" ? 0 : 1}]]
      if {![string is double -strict $value] || $value > $limit} {
        lappend failures "$clock $kind $value ps at $corner, over $limit"
      }
    }
    set patterns [list "core_clk_${corner}_*" "adc*_clk_${corner}_*"]
    if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
      lappend patterns "sram_lead_${corner}_ps"
    }
    foreach pattern $patterns {
      if {[lsearch -glob [lmap line $figures {lindex $line 1}] $pattern] < 0} {
        lappend failures "no figure $pattern"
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
source [file join [file dirname [info script]] sram_clock.tcl]
set ::clock_tree_built 1
read_sdc constraints/$top_design.func.sdc
# Tree figures are nominal, so the OCV derates are taken off.
unset_timing_derate

# insertion and skew of one clock, from its reference pin to the flops and latches
# The pin itself reads 0 ps, so the SDC's driver counts into the first load.
proc measure {clock reference} {
  global corner
  set origin [get_property $reference arrival_max_rise]
  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    if {[string match *_ASAP7_75t_* $cell]} {
      lappend arrivals [expr {$arrival - $origin}]
    } else {
      lappend macro_arrivals [expr {$arrival - $origin}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "$clock reaches no register"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s at %s: %d registers from %s, %.1f to %.1f ps" $clock $corner [llength $arrivals] [get_full_name $reference] $earliest $latest]
  if {[llength $macro_arrivals]} {
    puts [format "%s at %s: %d macro clock pins, %.1f to %.1f ps" $clock $corner [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  puts [format "FIGURE %s_%s_insertion_ps %.1f" $clock $corner $latest]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner [expr {$latest - $earliest}]]
}

# core clock, flat from the block pin
measure core_clk [sta::find_pin core_clk]

# forwarded clocks
# At the top each forwarded clock is measured from its top port, which lies under the lane's pin.
foreach clock [get_clocks adc*_clk] {
  set name [get_name $clock]
  measure $name [sta::find_pin $name]
}

# SRAM clocks against the registers that feed them
# The lead is the earliest arrival at a register in an SRAM's input cone less the arrival at its
# clock pin, over all SRAMs.
if {$top_design eq "amethyst_str"} {
  set leads {}
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    lassign [sram_clock_arrivals $sram] clock_arrival register_arrivals
    set lead [expr {[tcl::mathfunc::min {*}$register_arrivals] - $clock_arrival}]
    puts [format "%s at %s: clock %.1f ps, %.1f ps ahead of its earliest input register" [get_full_name $sram] $corner $clock_arrival $lead]
    lappend leads $lead
  }
  puts [format "FIGURE sram_lead_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$leads]]
}
