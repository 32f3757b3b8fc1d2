# Fill, final database, netlist, DEF and GDS
set design $::env(DESIGN)
set build build/flow_$design
set platform /opt/orfs/flow/platforms/asap7
read_db $build/6_4_vt.odb

# net names apart from instance names
# A net named like an instance makes the Verilog netlist unreadable (yosys: "Failed to detect
# width for identifier"). The top's tree stage of commit b6f49a0 named the nets of its scan-input
# hold cells like the cells, so any such net takes the suffix _net here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# fill
# Fillers only: decap cells placed after routing can break spacing to the wires. The placer
# fills the gap beside each cell with fillers of that cell's flavour, so all three are listed.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF's folder, so the file is
# written next to the DEF. The fake SRAMs have no layout and stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {$design eq "amethyst_str"} {
  lappend lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_256x32.lef build/flow_str_lane/views/str_lane.lef
  lappend gds_files build/flow_str_lane/6_final.gds
}
exec python3 /opt/orfs/flow/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd tech_file=$build/6_final.lyt -rd out_file=$build/6_final.gds \
  -r /opt/orfs/flow/util/def2stream.py >@ stdout 2>@ stderr
