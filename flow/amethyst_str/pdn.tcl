# amethyst_str power grid: the kit's straps between the lanes, M7 over everything
source flow/libraries.tcl
read_db build/flow_amethyst_str/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 and M6 stop at the lanes, whose own grid fills M1 to M6; the M7 straps run over them.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# lanes, fed from M7 on their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells str_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs, fed on their M4 supply pins from M5 straps of their own
# The core grid's 5.4 um pitch left one M5 strap of each supply over a regfile, and its 3 mW
# dropped 18.7 mV there. Straps at a fifth of that pitch take the current to the core grid's M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow_amethyst_str/3_pdn.odb
