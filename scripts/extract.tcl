# Netlist and parasitics of one level for the flat scripts
# Run with DESIGN, DB and OUT set. A routed database is extracted, a placed one estimated.
proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

foreach name {DESIGN DB OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}
source flow/libraries.tcl
read_db $::env(DB)
set design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# routed or placed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# netlist without taps and fillers, which have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $::env(OUT)
write_verilog -remove_cells $physical $::env(OUT)/$design.v
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT)/$design.spef
} else {
  # Clock wires are estimated on M5, as in the flow.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(OUT)/$design.spef
}
set stage [expr {$routed ? "extracted" : "estimated from placement"}]
puts "extract: $design from $::env(DB), parasitics $stage"
