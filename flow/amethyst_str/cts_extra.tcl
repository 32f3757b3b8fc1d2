# Top additions to the clock trees, sourced by flow/cts.tcl once the macro chains are built
#
# Register tree later where a macro's chain arrives late
# The chains from the core_clk pin reached lanes 0 and 3 and regfiles 0, 1 and 8 up to 69 ps
# after their targets (run top_route_4), and padding in front of a macro can only add delay.
# BUFx12 delay buffers therefore go between the pin and the register tree's root until the core
# registers' mean has moved by the worst lateness less 8 ps. The gate groups and every register
# move with the root, so their balance is kept, and every target moves by the mean's shift (a
# lane's is the mean less its insertion, an SRAM's follows its input registers, which all hang
# on the root). Taking the SRAM targets again from their input cones after the edit crashed
# OpenSTA (signal 11 in getProperty). The added delay is capped at 80 ps so that the flat
# insertion stays under its 600 ps target.
proc chain_lateness {macros} {
  set late 0.0
  set worst ""
  dict for {name macro} $macros {
    set iterm [lindex [dict get $macro pins] 0]
    set arrival [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival - [dict get $macro target] > $late} {
      set late [expr {$arrival - [dict get $macro target]}]
      set worst $name
    }
  }
  return [list $late $worst]
}

estimate_parasitics -placement
lassign [chain_lateness $macros] late worst
set start_mean $register_mean
puts [format "cts: latest chain %.1f ps after its target (%s)" $late $worst]

# the register tree's root: every load of the pin's net but the chains' first repeaters
set port_net [[$block findBTerm core_clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match macro_clock_repeater_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
if {[llength $root_loads] == 0} {
  error "cts: no register tree root on the core_clk net"
}
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
set root_names {}
foreach iterm $root_loads {
  lappend root_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "cts: register tree root loads on the core_clk net: [join $root_names {, }]"

set root_delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed $port_net
set count 0
while {$register_mean - $start_mean < min($late, 80.0) - 8.0 && $count < 8} {
  set buffer [odb::dbInst_create $block $root_delay_master root_delay_buffer_$count]
  set delayed [odb::dbNet_create $block root_delay_$count]
  $delayed setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set feed $delayed
  estimate_parasitics -placement
  set register_mean [register_arrival core_clk]
  incr count
}
puts [format "cts: %d delay buffers at the register tree's root, core registers %.1f ps later (%.1f ps mean)" \
  $count [expr {$register_mean - $start_mean}] $register_mean]

set shift [expr {$register_mean - $start_mean}]
dict for {name macro} $macros {
  dict set macros $name target [expr {[dict get $macro target] + $shift}]
}
puts [format "cts: macro targets moved %.1f ps later" $shift]
