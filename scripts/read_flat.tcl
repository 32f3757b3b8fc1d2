# Both levels in one sta session, at the corner in CORNER
# The top is read only when TOP_NETLIST is set, and each lane instance then gets the lane's SPEF by -path.
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(CORNER)

foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

foreach file [list $::env(LANE_NETLIST) $::env(LANE_SPEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_verilog $::env(LANE_NETLIST)

if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
  # The SRAMs have only a typical view, read at every corner.
  foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_verilog $::env(TOP_NETLIST)
  set top_design amethyst_str
  link_design $top_design
  read_spef $::env(TOP_SPEF)
  set lanes [get_cells -filter "ref_name == str_lane" *]
  if {[llength $lanes] != 4} {
    error "[llength $lanes] lane instances in the top netlist, not 4"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
} else {
  set top_design str_lane
  set lanes {}
  link_design $top_design
  read_spef $::env(LANE_SPEF)
}
