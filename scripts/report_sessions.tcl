# Procs shared by clock_table.tcl and hold_report.tcl
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

# first error line of a failed session
proc session_error {output} {
  if {[regexp -line {^(Error|FAIL).*$} $output line]} {
    return $line
  }
  return [lindex [split [string trim $output] \n] end]
}

proc require_environment {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      fail "cannot read $file"
    }
  }
}

# sta command line of a session, with STA_THREADS threads (2 by default)
proc sta_command {script} {
  set threads [expr {[info exists ::env(STA_THREADS)] ? $::env(STA_THREADS) : 2}]
  return [list sta -no_init -no_splash -threads $threads -exit $script]
}

# one session of a script, with its output kept in log
# Returns the FIGURE lines. A session that exits non-zero, prints no figure or never reaches
# DONE raises an error holding its first error line.
proc run_session {label log command} {
  set start [clock seconds]
  set status [catch {exec {*}$command 2>@1} output]
  set channel [open $log w]
  puts $channel $output
  close $channel
  set lines [regexp -all -inline -line {^FIGURE .*$} $output]
  puts [format "%s: %d figures in %d s" $label [llength $lines] [expr {[clock seconds] - $start}]]
  if {$status || [llength $lines] == 0 || ![string match *DONE* $output]} {
    return -code error [session_error $output]
  }
  return $lines
}

# the figures of every session, handed to the page script in FIGURES
proc write_page {figures figure_file page_script} {
  set channel [open $figure_file w]
  puts $channel [join $figures \n]
  close $channel
  set ::env(FIGURES) $figure_file
  if {[catch {exec python3 $page_script 2>@1} output]} {
    puts $output
    fail "[file tail $page_script] failed"
  }
  puts $output
}

proc figure {name value} {
  global level mode corner
  puts "FIGURE $level:$mode:$corner:$name $value"
}

# register clock pins and those of them without a rising clock edge
# A pin with no arrival computed is an error, so that a count that can't be taken is never 0.
proc registers_without_rising_edge {} {
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival computed at [get_full_name $pin]"
    }
    if {$arrival < -1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {$registers == 0} {
    error "no register clock pins found"
  }
  return [list $registers $unclocked]
}
