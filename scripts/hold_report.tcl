# Hold closure of both levels and of the flat top, written as an rst page by hold_report.py
# Run in sta with LANE_DB, LANE_NETLIST, LANE_SPEF, LANE_VIEWS, LANE_RUN and OUT, and TOP_DB,
# TOP_NETLIST, TOP_SPEF and TOP_RUN for the top. Without STEP the script runs itself: once in
# openroad on each database for the hold buffers (STEP=buffers), and once in sta for each
# level, mode and corner (STEP=timing), one corner a session.
source [file join [file dirname [info script]] report_sessions.tcl]

if {![info exists ::env(STEP)]} {
  require_environment {LANE_DB LANE_NETLIST LANE_SPEF LANE_VIEWS LANE_RUN OUT}
  set top [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
  set files [list $::env(LANE_DB) $::env(LANE_NETLIST) $::env(LANE_SPEF)]
  if {$top} {
    require_environment {TOP_DB TOP_SPEF TOP_RUN}
    lappend files $::env(TOP_DB) $::env(TOP_NETLIST) $::env(TOP_SPEF)
    foreach corner {SS TT FF} {
      lappend files [file join $::env(LANE_VIEWS) str_lane_$corner.lib]
    }
  }
  require_files $files
  set top_netlist [expr {$top ? $::env(TOP_NETLIST) : ""}]
  set script [info script]
  file mkdir $::env(OUT)

  set figures {}

  # hold buffers, one session a database
  set databases [list lane $::env(LANE_DB)]
  if {$top} {
    lappend databases top $::env(TOP_DB)
  }
  foreach {level database} $databases {
    set ::env(STEP) buffers
    set ::env(LEVEL) $level
    set ::env(DB) $database
    set log [file join $::env(OUT) hold_report_${level}_buffers.log]
    if {[catch {run_session "$level buffers" $log [list openroad -exit -no_init -threads 1 $script]} lines]} {
      fail "$level buffer session failed: $lines"
    }
    lappend figures {*}$lines
  }

  # timing
  foreach level [expr {$top ? {lane top flat} : {lane}}] {
    foreach mode {func scan} {
      foreach corner {SS TT FF} {
        set ::env(STEP) timing
        set ::env(LEVEL) $level
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        set ::env(TOP_NETLIST) [expr {$level eq "lane" ? "" : $top_netlist}]
        set log [file join $::env(OUT) [file rootname [file tail $script]]_${level}_${mode}_$corner.log]
        if {[catch {run_session "$level $mode $corner" $log [sta_command $script]} lines]} {
          fail "$level $mode $corner session failed: $lines"
        }
        # flat_timing.tcl's own figures are tagged with the session
        foreach line $lines {
          if {![regexp {^FIGURE \w+:\w+:\w+:} $line]} {
            set line [regsub {^FIGURE } $line "FIGURE $level:$mode:$corner:flat_timing_"]
          }
          lappend figures $line
        }
      }
    }
  }
  set ::env(TOP_NETLIST) $top_netlist
  unset ::env(STEP) ::env(CORNER) ::env(MODE) ::env(LEVEL)

  write_page $figures [file join $::env(OUT) hold_report.figures] [file join [file dirname $script] hold_report.py]
  exit 0
}

set level $::env(LEVEL)

# hold buffers by class
# A hold buffer is an HB delay cell or a buffer that repair_timing -hold named hold<N>, as in
# hold_buffer_share.tcl. Its class follows the run of buffers it sits in: converter inputs
# when the run starts at a converter data port, scan shift when it ends on a scan input (SI,
# a reset synchronizer's scan mux, a lockup latch, a lane's scan_in or scan_out), macro pins
# when it starts at or ends on an SRAM or lane pin, and other for the rest.
if {$::env(STEP) eq "buffers"} {
  if {[catch {read_db $::env(DB)} message]} {
    fail "read_db: $message"
  }
  set block [ord::get_db_block]

  proc is_hold {inst} {
    return [expr {[string match HB* [[$inst getMaster] getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]}]
  }

  proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
  }

  # the pin or port at the head of a buffer run
  proc run_start {inst} {
    for {set step 0} {$step < 1000} {incr step} {
      set net [[$inst findITerm A] getNet]
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list none ""]
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} {
        return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inst]
      }
    }
    error "buffer run before [$inst getName] loops"
  }

  # the pins and ports at the tail of a buffer run
  proc run_ends {inst} {
    set ends {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      set net [[$current findITerm Y] getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName] ""]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend queue $load
        } else {
          lappend ends [list pin [[$iterm getMTerm] getName] $load]
        }
      }
    }
    return $ends
  }

  proc macro_class {master} {
    return [expr {[$master getName] eq "str_lane" ? "lane_pins" : "sram_pins"}]
  }

  proc class_of {inst} {
    lassign [run_start $inst] kind name start
    if {$kind eq "port" && [regexp {^adc[0-9]*_data} $name]} {
      return converter
    }
    set class other
    if {$kind eq "pin" && [[$start getMaster] isBlock]} {
      set class [macro_class [$start getMaster]]
    }
    foreach end [run_ends $inst] {
      lassign $end kind pin load
      if {$kind eq "port"} {
        if {[string match scan_out* $pin]} {
          return shift
        }
        continue
      }
      set master [$load getMaster]
      set master_name [$master getName]
      if {($pin eq "SI" && [string match SDFH* $master_name])
          || ($pin eq "B1" && [string match *_scan_mux [$load getName]])
          || ($pin eq "D" && [string match DLL* $master_name])
          || ([$master isBlock] && [string match scan_in* $pin])} {
        return shift
      }
      if {[$master isBlock]} {
        set class [macro_class $master]
      }
    }
    return $class
  }

  set cell_area 0.0
  set classes {converter shift sram_pins lane_pins other}
  foreach class $classes {
    set hold_area($class) 0.0
    set hold_cells($class) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold $inst]} {
      set class [class_of $inst]
      set hold_area($class) [expr {$hold_area($class) + $area}]
      incr hold_cells($class)
    }
  }
  if {$cell_area == 0.0} {
    fail "no standard cells in [$block getName]"
  }
  puts "FIGURE $level:buffers:cell_area_um2 [format %.2f $cell_area]"
  foreach class $classes {
    puts "FIGURE $level:buffers:$class:cells $hold_cells($class)"
    puts "FIGURE $level:buffers:$class:area_um2 [format %.2f $hold_area($class)]"
  }
  puts DONE
  exit 0
}

# timing of one level, mode and corner
# The lane and the flat top are read as flat_timing.tcl reads them, which also prints its
# setup and hold figures; the top alone is read over the lane's timing view.
set mode $::env(MODE)
set corner $::env(CORNER)
if {$level eq "top"} {
  set platform /opt/orfs/flow/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs have only a typical view, read at every corner.
  foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty [file join $::env(LANE_VIEWS) str_lane_$corner.lib]
  read_verilog $::env(TOP_NETLIST)
  link_design amethyst_str
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/amethyst_str.$mode.sdc
} else {
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# worst hold slack and violating endpoints, with the SDC's derates and uncertainty
# The count is taken first. Taken after find_timing_paths, it left those path ends dangling
# and sta crashed on them.
set violations [sta::endpoint_violation_count min]
set worst [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
  error "no hold path timed in $level $mode at $corner"
}
figure sdc:hold_slack_ps [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]]
figure sdc:hold_violations $violations
set rank 0
foreach path_end [lrange $worst 0 4] {
  incr rank
  # the first pin after the clock network
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      set start [get_full_name $pin]
      break
    }
  }
  set slack [format %.1f [expr {[$path_end slack] * 1e12}]]
  figure sdc:worst_$rank "$slack,[get_full_name [$path_end pin]],$start"
}

# rising edges in shift, under the SDC as read above
if {$mode eq "scan"} {
  lassign [registers_without_rising_edge] registers unclocked
  figure registers $registers
  figure registers_without_rising_edge [llength $unclocked]
}
puts DONE
