# Clock table of the routed levels, written as an rst page by clock_table.py
# Run in sta with LANE_NETLIST, LANE_SPEF, LANE_RUN and OUT, and TOP_NETLIST, TOP_SPEF and
# TOP_RUN for the flat top. Without CORNER the script runs itself once for each level, mode
# and corner, one corner a session, since generated-clock latencies mix with several loaded.
source [file join [file dirname [info script]] report_sessions.tcl]

if {![info exists ::env(CORNER)]} {
  require_environment {LANE_NETLIST LANE_SPEF LANE_RUN OUT}
  set top [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
  set files [list $::env(LANE_NETLIST) $::env(LANE_SPEF)]
  if {$top} {
    require_environment {TOP_SPEF TOP_RUN}
    lappend files $::env(TOP_NETLIST) $::env(TOP_SPEF)
  }
  require_files $files
  set top_netlist [expr {$top ? $::env(TOP_NETLIST) : ""}]
  set script [info script]
  file mkdir $::env(OUT)

  set figures {}
  foreach level [expr {$top ? {lane flat} : {lane}}] {
    foreach mode {func scan} {
      foreach corner {SS TT FF} {
        set ::env(LEVEL) $level
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        set ::env(TOP_NETLIST) [expr {$level eq "flat" ? $top_netlist : ""}]
        set log [file join $::env(OUT) [file rootname [file tail $script]]_${level}_${mode}_$corner.log]
        if {[catch {run_session "$level $mode $corner" $log [sta_command $script]} lines]} {
          fail "$level $mode $corner session failed: $lines"
        }
        lappend figures {*}$lines
      }
    }
  }
  set ::env(TOP_NETLIST) $top_netlist
  unset ::env(CORNER)

  write_page $figures [file join $::env(OUT) clock_table.figures] [file join [file dirname $script] clock_table.py]
  exit 0
}

source [file join [file dirname [info script]] read_flat.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
set level $::env(LEVEL)
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$top_design.$mode.sdc

# port reference registers, picked as the top's sign-off picks them, with the derates on
if {$top_design eq "amethyst_str" && $mode eq "func"} {
  source [file join [file dirname [info script]] port_reference.tcl]
  set reference_pins {}
  foreach clock {core_clk ring_clk} {
    dict set reference_pins $clock [dict get [port_reference $clock] pin]
  }
}

# Tree figures are nominal, as in clock_tree.tcl, so the OCV derates are taken off.
unset_timing_derate
set corner $::env(CORNER)

# rising edges in shift
# The scan figures are taken under the scan SDC as it is. Every register must have a rising
# edge there, or its arrivals below would be missing.
if {$mode eq "scan"} {
  lassign [registers_without_rising_edge] registers unclocked
  figure shift:registers $registers
  figure shift:registers_without_rising_edge [llength $unclocked]
  if {[llength $unclocked]} {
    error "[llength $unclocked] of $registers registers have no rising clock edge in shift, first [lindex $unclocked 0]"
  }
}

# clock path of a pin, back to its port
# Each pin is traced once and remembered as {port gates crossing}: the clock port it hangs
# from, the clock gates between, and for a pin inside a lane the top-side driver of the lane
# pin its clock enters by.
proc trace_back {pin} {
  global traced tree_cells
  set name [get_full_name $pin]
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  if {[$pin is_top_level_port]} {
    set traced($name) [list $name 0 ""]
    return $traced($name)
  }
  set from ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set source [$edge from_pin]
    if {[$edge role] in {wire combinational} && [get_full_name $source] ne $name && [sta::is_clock $source]} {
      set from $source
      break
    }
  }
  $edges finish
  if {$from eq ""} {
    error "clock path of $name ends at no port"
  }
  lassign [trace_back $from] port gates crossing
  set cell [$pin instance]
  if {[$pin is_driver]} {
    set master [get_property $cell ref_name]
    dict set tree_cells [get_full_name $cell] $master
    if {[string match ICG* $master]} {
      incr gates
    }
  }
  # the wire into a lane, seen from its first pin inside
  set lane [lane_of $name]
  if {$lane ne "" && [lane_of [get_full_name $from]] ne $lane} {
    set crossing [get_full_name $from]
  }
  set traced($name) [list $port $gates $crossing]
  return $traced($name)
}

proc lane_of {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return ""
}

proc arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc spread {name values} {
  set count [llength $values]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  figure $name:registers $count
  figure $name:insertion_min_ps [format %.1f $earliest]
  figure $name:insertion_mean_ps [format %.1f $mean]
  figure $name:insertion_max_ps [format %.1f $latest]
  figure $name:skew_ps [format %.1f [expr {$latest - $earliest}]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set tree_cells {}
  figure $clock_name:period_ps [format %.1f [get_property $clock period]]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  figure $clock_name:sources [join [lsort $sources] ,]

  # sinks
  # Insertion counts from the clock's port with the SDC's driver and without derates, as in
  # clock_tree.tcl, and clock gates are no sinks.
  set from_port {}
  set from_lane_pin {}
  set depths {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    lassign [trace_back $pin] port gates crossing
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value < -1e20} {
      error "no arrival at $name"
    }
    if {![string match *_ASAP7_75t_* $master]} {
      lappend macro_arrivals [expr {$value - [arrival $port]}]
      continue
    }
    dict lappend from_port $port [expr {$value - [arrival $port]}]
    dict incr depths $gates
    if {$crossing ne ""} {
      dict lappend from_lane_pin "[lane_of $name] $crossing" [expr {$value - [arrival $crossing]}]
    }
  }
  if {[dict size $from_port] == 0} {
    error "$clock_name reaches no register"
  }

  # from the top pin, over every register and for each port of a clock with several
  spread $clock_name:port [concat {*}[dict values $from_port]]
  if {[dict size $from_port] > 1} {
    dict for {port values} $from_port {
      spread $clock_name:port:$port $values
    }
  }

  # from each lane pin, taken at the top-side cell that drives it
  dict for {key values} $from_lane_pin {
    lassign $key lane driver
    spread $clock_name:lane:$lane:$driver $values
  }

  if {[llength $macro_arrivals]} {
    figure $clock_name:macro_pins [llength $macro_arrivals]
    figure $clock_name:macro_min_ps [format %.1f [tcl::mathfunc::min {*}$macro_arrivals]]
    figure $clock_name:macro_max_ps [format %.1f [tcl::mathfunc::max {*}$macro_arrivals]]
  }

  # tree cells and gating
  set buffers 0
  set gates 0
  set lane_buffers 0
  set lane_gates 0
  dict for {cell master} $tree_cells {
    set gate [string match ICG* $master]
    if {[lane_of $cell] eq ""} {
      incr [expr {$gate ? "gates" : "buffers"}]
    } else {
      incr [expr {$gate ? "lane_gates" : "lane_buffers"}]
    }
  }
  figure $clock_name:tree_buffers $buffers
  figure $clock_name:clock_gates $gates
  figure $clock_name:lane_tree_buffers $lane_buffers
  figure $clock_name:lane_clock_gates $lane_gates
  foreach depth [lsort -integer [dict keys $depths]] {
    figure $clock_name:gating_depth_$depth [dict get $depths $depth]
  }
}

# SRAM clocks against the registers that feed them, as in clock_tree.tcl
if {$top_design eq "amethyst_str" && $mode eq "func"} {
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    lassign [sram_clock_arrivals $sram] clock_arrival register_arrivals
    set name [get_full_name $sram]
    figure sram:$name:clock_ps [format %.1f [expr {$clock_arrival - [arrival core_clk]}]]
    figure sram:$name:lead_ps [format %.1f [expr {[tcl::mathfunc::min {*}$register_arrivals] - $clock_arrival}]]
  }
}

# port references
# Arrivals and means are taken as at_mean_arrival takes them, midway between early and late, but
# nominal. The register stays the one picked with the derates on, since the nearest few lie within
# fractions of a ps of the mean and a nominal pick can name another (seen on the lane).
if {$top_design eq "amethyst_str" && $mode eq "func"} {
  dict for {clock pin} $reference_pins {
    if {$pin eq ""} {
      error "$clock reaches no top register to take the port reference from"
    }
    set reference [port_reference $clock]
    dict set reference arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    figure port_reference:$clock:pin [get_full_name $pin]
    foreach key {arrival top_mean flat_mean} {
      set values [dict values [dict get $reference $key]]
      if {[llength $values] != 1} {
        error "$clock $key: [llength $values] corners, not 1"
      }
      figure port_reference:$clock:${key}_ps [format %.1f [expr {[lindex $values 0] * 1e12}]]
    }
  }
}
puts DONE
