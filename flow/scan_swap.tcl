# Scan flops in place of the mapped ones
# ASAP7's scan_replace fails, so each DFFHQN becomes its SDFH twin here by odb edits, keeping
# its name and nets. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue

  set name [$flop getName]
  $flop rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  incr swapped
}

# scan mux of the reset synchronizers
# No ASAP7 scan flop has an asynchronous reset, so each DFFASRHQN gets an AO22 in front of D:
# D while scan_en is low, the chain's input (pin B1, named FLOP_scan_mux) while it is high.
set scan_enable_low_net [odb::dbNet_create $block scan_en_low]
set scan_enable_inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_en_inverter]
[$scan_enable_inverter findITerm A] connect $scan_enable
[$scan_enable_inverter findITerm Y] connect $scan_enable_low_net

set muxed 0
foreach flop [$block getInsts] {
  if {![string match DFFASRHQNx1_ASAP7_75t_* [[$flop getMaster] getName]]} continue

  set data_pin [$flop findITerm D]
  set data_net [$data_pin getNet]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "[$flop getName]_scan_mux"]
  set muxed_net [odb::dbNet_create $block "[$flop getName]_scan_data"]
  $data_pin disconnect
  $data_pin connect $muxed_net
  [$mux findITerm A1] connect $data_net
  [$mux findITerm A2] connect $scan_enable_low_net
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_net
  incr muxed
}

if {$muxed == 0} {
  odb::dbInst_destroy $scan_enable_inverter
  odb::dbNet_destroy $scan_enable_low_net
}
puts "scan: $swapped flops swapped to SDFH, $muxed reset synchronizer stages muxed"
