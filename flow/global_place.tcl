# Global placement, timing-driven, then the scan chains
source flow/libraries.tcl
set design $::env(DESIGN)
set build build/flow_$design
read_db $build/3_pdn.odb

# Every warning while the SDC is read (a name that matches nothing, above all) stops the flow.
tee -file $build/4_1_sdc.log -quiet [list read_sdc constraints/$design.func.sdc]
set sdc_log [open $build/4_1_sdc.log]
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} [read $sdc_log]]
close $sdc_log
if {[llength $sdc_warnings]} {
  error "constraints: [join $sdc_warnings \n]"
}

# parasitics estimate
# Clock wires are estimated on M5, which the tree will use, instead of the platform's
# 51 ohm/um average.
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [expr {$design eq "str_lane" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# macros
# Each macro must be fixed, inside the core and clear of every other macro.
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# placement
global_placement -timing_driven -density 0.65

source flow/scan_stitch.tcl

# supplies
# New buffers and lockup latches take the supply rules saved with the grid.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supply: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}

# endpoints
# Taken after stitching, when every scan input is driven. A lane's reset pins have only the
# bound of a set_max_delay from an unclocked port, which OpenSTA lists as unconstrained, so
# pins of hardened blocks are left out here.
tee -file $build/4_1_check_setup.log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set setup_log [open $build/4_1_check_setup.log]
set unconstrained {}
foreach line [split [read $setup_log] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  lappend unconstrained $name
}
close $setup_log
if {[llength $unconstrained]} {
  error "timing setup: [llength $unconstrained] unconstrained endpoints or other faults, first [lrange $unconstrained 0 9]"
}

write_db $build/4_1_global.odb
