# Switching activity from a SAIF trace onto the flat netlist, shared by power_ratio.tcl and
# power_breakdown.tcl, whose fail procedure it calls
# OpenSTA's SAIF reader takes no slash inside a name and annotates pins only, while the trace
# holds the nets of the flat netlist. Each traced net's toggle count therefore goes onto its
# driving pin, or its input port, with set_power_activity. The SAIF counts from time 0 and
# books the time before the trace as 0, so that time comes off the duration.
proc annotate {file scope start} {
  set saif [open $file]
  set depth [llength [split $scope /]]
  set stack {}
  set duration 0
  set annotated 0
  set missing 0
  while {[gets $saif line] >= 0} {
    if {[regexp {\(DURATION (\d+)\)} $line -> total]} {
      set duration [expr {$total - $start}]
    } elseif {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend stack ""
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
      set path [lsearch -all -inline -not [lrange $stack 0 $depth-1] ""]
      if {[join $path /] ne $scope} continue
      set relative [join [concat [lsearch -all -inline -not [lrange $stack $depth end] ""] [list [string map {\\ {}} $name]]] /]
      set activity [expr {$toggles * 960.0 / $duration}]
      set duty [expr {min(1.0, double($high) / $duration)}]
      set net [get_nets -quiet $relative]
      set drivers [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
      if {$drivers ne ""} {
        set_power_activity -pins $drivers -activity $activity -duty $duty -clock core_clk
        incr annotated
        continue
      }
      set port [get_ports -quiet $relative]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -activity $activity -duty $duty -clock core_clk
        incr annotated
      } else {
        incr missing
      }
    }
  }
  close $saif
  if {$duration <= 0 || $annotated == 0} {
    fail "no activity from $file in scope $scope"
  }
  puts "$file: $annotated nets annotated, $missing traced nets not in the netlist"
}
