# Port reference register of the top, for flat_timing.tcl and clock_table.tcl
# The ::clock_arrival procs come from /opt/signoff/sdc.tcl, which the top's SDC sources.

# The top's SDC times its ports from the register that at_mean_arrival picks nearest the mean
# clock arrival. In the top's own sign-off the lanes and SRAMs are macros, which that mean leaves
# out. Read flat, the same call would also average the lanes' registers and the SRAMs' clock
# pins and move the reference (by 33.9 ps at SS on core_clk in run top_route_7), so here the
# register is picked as at_mean_arrival picks it, over registers in neither a lane nor an SRAM.
# The dict returned holds pin and name (empty when no top register takes the clock), and the
# pin's arrival, the top registers' mean and every register's mean, each as {corner seconds}.
proc port_reference {clock} {
  set all [::clock_arrival::latencies {fakeregfile_64x64 fakeram7_256x32}]
  if {![dict exists $all $clock]} {
    error "port_reference: $clock reaches no register"
  }
  lassign [::clock_arrival::measure $clock] -> -> flat_means
  set reference [dict create pin "" name "" arrival {} top_mean {} flat_mean $flat_means]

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
    return $reference
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  dict set reference top_mean $means

  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin [dict get $rising $clock]]
  }
  if {![llength $ranked]} {
    error "port_reference: $clock reaches every top register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin arrival
  dict set reference pin $pin
  dict set reference name $name
  dict set reference arrival $arrival
  return $reference
}

# stands in for at_mean_arrival in the top's SDC read flat
proc top_mean_arrival {clock} {
  set reference [port_reference $clock]
  if {[dict get $reference pin] eq ""} {
    # Only the lanes' registers take this clock, and at_mean_arrival in the top's session,
    # where the lanes are macros, gives the clock without a reference pin.
    puts "port reference $clock: no top register, the clock's edge without a reference pin"
    return [list -clock $clock]
  }
  set flat_means [dict get $reference flat_mean]
  dict for {corner mean} [dict get $reference top_mean] {
    puts [format "port reference %s at %s: %s, top registers' mean %.1f ps, every register's mean %.1f ps" \
            $clock $corner [dict get $reference name] [expr {$mean * 1e12}] \
            [expr {[dict get $flat_means $corner] * 1e12}]]
  }
  return [list -clock $clock -reference_pin [dict get $reference pin]]
}
