# SRAM clock arrivals for clock_tree.tcl and clock_table.tcl

# The latest rising arrival at an SRAM's clock pin, and the earliest rising arrival at the clock
# pin of each register that starts its input cone. get_fanin also returns a regfile itself among
# the startpoints of its input cone (seen on run top_route_7). It is no register that feeds the
# regfile, so it is left out; up to that run it was not, and the lead then read only the spread
# between the early and late arrival at the regfile's own clock pins (-7.4 ps at FF).
proc sram_clock_arrivals {sram} {
  set clock_arrival ""
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set clock_arrival [get_property $pin arrival_max_rise]
    } else {
      lappend inputs $pin
    }
  }
  set register_arrivals {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells] {
    if {[get_full_name $register] eq [get_full_name $sram]} continue
    foreach clock_pin [get_pins -of_objects $register -filter "is_clock == 1"] {
      set arrival [get_property $clock_pin arrival_min_rise]
      if {$arrival ne ""} {
        lappend register_arrivals $arrival
      }
    }
  }
  if {$clock_arrival eq "" || [llength $register_arrivals] == 0} {
    error "no clock or input registers found for [get_full_name $sram]"
  }
  return [list $clock_arrival $register_arrivals]
}
