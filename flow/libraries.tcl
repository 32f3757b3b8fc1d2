# Kit views for one corner, and the level's macros
set platform /opt/orfs/flow/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The kit's Liberty puts timing groups on some output pins, which OpenSTA ignores with a warning.
suppress_message STA 1212

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# macros
# The SRAMs have only a typical view, read at every corner and derated in the SDC.
if {$::env(DESIGN) eq "amethyst_str"} {
  foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_lef build/flow_str_lane/views/str_lane.lef
  read_liberty build/flow_str_lane/views/str_lane_$corner.lib
}
