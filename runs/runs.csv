run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
lane_route_1,str_lane,cts,-24.7,-79.4,-154.3,,,6623,200a76f,SS placement parasitics; gates moved to their group centroids; LVT tree
lane_route_1,str_lane,repair,15.6,0,9.1,,,6683,200a76f,SS and FF; scan hold 10.4; power recovery; SLVT 20838 of 53545 cells
lane_route_1,str_lane,groute,4.0,0,9.7,0,,6706,200a76f,global-route parasitics after repair; -406.9 ps before repair
lane_route_1,str_lane,route,,,,0,0,6706,200a76f,detailed route 29 min; router violations 7079 after the first pass and 0 at the end
lane_route_1,str_lane,eco,20.8,0,3.1,,,6706,200a76f,extracted parasitics SS and FF func; nothing repaired
lane_route_1,str_lane,signoff,20.0,0,-28.7,,,6657,200a76f,SIGNOFF FAIL; built from a netlist older than the committed RTL; scan hold at FF; router patches lost by extraction
lane_route_2,str_lane,cts,41.1,0,-143.4,,,6593,38d5bec,rebuilt placement from the current netlist; core_clk mean 253 ps
lane_route_2,str_lane,repair,19.2,0,8.6,,,6775,38d5bec,input port buffers and a scan_en tree; scan hold 9.4; SLVT 20534 cells
lane_route_2,str_lane,groute,4.5,0,11.0,0,,6793,38d5bec,setup repair keeps buffers; -98.7 ps before repair
lane_route_2,str_lane,route,,,,0,0,6793,38d5bec,detailed route 17 min; 6964 router violations after the first pass
lane_route_2,str_lane,eco,1.6,0,7.7,,,6793,38d5bec,func clean; scan hold -14.4 on 10 endpoints; the scan round stopped with DRT-1231 and was not applied
lane_route_2,str_lane,signoff,3.8,0,-25.3,,0,6744,38d5bec,SIGNOFF FAIL on slack (scan hold; 5 endpoints and 3 outputs at FF); exceptions and record are outside the back end
lane_route_2,str_lane,eco,,,-14.4,,,6793,38d5bec,second scan round with one site of padding; DRT-1231 on u_fifo/g_word[1].word[112]/SI again; not applied
lane_route_2,str_lane,signoff,3.8,0,-25.3,,0,6744,c93fa75,SIGNOFF FAIL on slack alone (scan hold); 25 of 26 checks pass; IR 0.68%; recorded in runs/signoff.csv
top_place_1,amethyst_str,place,-106.9,-11920,48.1,,,59033,5dd43f7,ideal clocks; Riccati operand select and tracker gain multiplies fail
top_place_2,amethyst_str,place,0.2,0,24.7,,,58723,678acb8,one-hot Riccati operand select; innovation copies; SDFH sizing; 74611 cells after synthesis
lane_route_3,str_lane,repair,18.2,0,10.3,,,6801,43e917f,ring root delayed 8 buffers to the core registers' mean; output port buffers; no power recovery before routing
lane_route_3,str_lane,groute,10.8,0,11.6,0,,6802,43e917f,global-route parasitics after repair
lane_route_3,str_lane,route,,,,0,0,6802,43e917f,detailed route 19 min on 8 threads
lane_route_3,str_lane,eco,-4.9,,7.5,,,6802,43e917f,extracted SS and FF; func one cell changed and 68 nets rerouted; scan nothing to repair
lane_route_3,str_lane,vt,25.3,0,7.5,,,6802,43e917f,25758 cells swapped; SLVT 41.9% to 0.6%
lane_route_3,str_lane,signoff,25.3,0,3.5,,0,6802,43e917f,every check passes but record (run 2's figures); pending row for slack removed
top_route_1,amethyst_str,cts,-162.4,,-125.7,,,59036,43e917f,lanes and SRAMs hung on the register tree; registers at 409 ps mean (SS)
top_route_1,amethyst_str,repair,14.8,0,-30.4,,,59181,43e917f,func hold misses on three SRAM write-data flops; scan hold +10.3
top_route_1,amethyst_str,groute,-33.5,-424,0.1,0,,59264,43e917f,no overflow once the converter feeds have no port buffers
top_route_1,amethyst_str,route,,,,0,0,59264,43e917f,detailed route 47 min on 8 threads
top_route_1,amethyst_str,eco,-23.6,-218,-10.4,,,59264,43e917f,both rounds stopped with DRT-1231 and were not applied
top_route_1,amethyst_str,vt,-23.1,,0.8,,,59264,43e917f,18346 cells swapped; SLVT 30.6% to 16.3%
top_route_2,amethyst_str,place,-13.4,-58.7,24.7,,,58427,e6b6124,47 um strip; 71629 cells after synthesis with array registers named by word; ideal clocks
top_route_2,amethyst_str,cts,-151.8,-10602,-125.7,,,58635,22c4225,macro repeater chains from the port; 40 gate delay buffers; before repair
top_route_2,amethyst_str,repair,-28.2,-308.4,4.4,,,58848,22c4225,896 hold buffers; 615 input port buffers in the rows under the lanes; scan hold 10.1
top_route_2,amethyst_str,groute,-287.4,-9140,7.3,0,,58975,22c4225,-346.4 before repair; tracker cells 60 um down the side channels; stopped
top_route_3,amethyst_str,place,,,,,,,1467114,54 um strip with soft blockages in the side channels; global placement diverged (GPL-1010 at 5000 iterations; overflow 0.36); repair_design in detailed placement then buffered almost every net (174129 buffers) and the run was stopped
top_route_4,amethyst_str,place,-19.1,,,,,58451,892ddd8,gpl reverted to its snapshot at overflow 0.164; repair_design 699 buffers on 54 nets; ideal clocks
top_route_4,amethyst_str,cts,-152.5,,-124.4,,,,892ddd8,before repair; macro chains late: u_lane0 252.1 against 183.3 ps target; regfile 0 267.2 against 224.3
top_route_4,amethyst_str,repair,12.2,,6.1,,,,892ddd8,617 input and 498 output port buffers; 698 hold buffers; scan 7 hold buffers
top_route_4,amethyst_str,groute,-9.9,-97.6,-8.0,0,,58921,74b4126,-146.8 before repair; gated launch 92 ps after free capture; the build folder was lost during detailed route
lane_route_4,str_lane,route,,,,0,0,6802,a7e9ea6,rebuilt from an empty build folder; detailed route 18 min 47 s on 8 threads; every stage as run lane_route_3
lane_route_4,str_lane,signoff,25.3,0,3.5,,0,6754,90354fd,SIGNOFF PASS; 27 checks pass; figures recorded in runs/signoff.csv
top_route_5,amethyst_str,place,2.0,0,17.0,,,58416,90354fd,rebuilt from an empty build folder; held correlator; gpl converged at overflow 0.0995; repair_design 693 buffers on 44 nets; ideal clocks
top_route_5,amethyst_str,cts,-128.6,-9803,-124.3,,,58629,90354fd,before repair; register tree root 52.8 ps later for u_lane0's chain (47.2 ps late); every macro within 10 ps of its target
top_route_5,amethyst_str,repair,14.8,0,10.0,,,58755,90354fd,617 input and 498 output port buffers; 305 hold buffers; scan 13 hold buffers
top_route_5,amethyst_str,groute,-16.9,-72.3,9.6,0,,58825,90354fd,-85.2 before repair; gated launch 80.8 ps after free capture on the tracker's gain path
top_route_5,amethyst_str,route,,,,0,0,58825,90354fd,detailed route 37 min 53 s on 8 threads
top_route_5,amethyst_str,eco,-2.1,,-1.5,,,,32dcdad,functional round's route ended with 403 violations and was dropped (by hand, as the changed script does); scan nothing to repair
top_route_5,amethyst_str,vt,11.8,,-1.5,,,,95b210a,18 cells one flavour faster for setup; 20787 cells swapped; SLVT 33.2% to 11.4%
top_route_5,amethyst_str,signoff,6.2,0,-1.5,,0,9935,95b210a,SIGNOFF FAIL; 22 checks pass; slack (hold FF one SI pin), clocks (slew TT) and electrical (2 pins) open; macros, ir, lvs, rtl pass
top_route_6,amethyst_str,eco,5.8,,10.0,,0,58837,3713876,on top_route_5's routed database; clock round: 11 leaves cut into 45 parts (34 buffer copies) and routed clean; functional round from setup -39.4 and hold -6.3: 55 cells sized and 34 hold buffers; clock-tree rules off the wires that stay; routed clean; scan nothing to repair
top_route_6,amethyst_str,vt,5.2,,10.1,,,,3713876,26 cells one flavour faster for setup; 20264 cells swapped; SLVT 12.1%
top_route_6,amethyst_str,signoff,5.2,0,7.2,,0,9947,3713876,SIGNOFF FAIL; 26 checks pass; slack and clocks pass on the design and fail only on their pending rows; electrical open (2 pins 328.1 and 324.3 ps at SS)
top_route_7,amethyst_str,eco,6.4,,10.2,,0,58837,cef33c7,on top_route_5's routed database; clock round: 11 leaves cut into 45 parts (34 copies) and 2 drivers sized for slew (INVx1 to INVx3; BUFx2 to BUFx6f); routed clean; functional round from setup -39.0 and hold -6.2: 89 cells sized and 35 hold buffers; routed clean; scan nothing to repair
top_route_7,amethyst_str,vt,6.5,,10.1,,,,cef33c7,10 cells one flavour faster for setup; 20256 cells swapped; SLVT 12.2%
top_route_7,amethyst_str,signoff,6.5,0,6.5,,0,9947,cef33c7,SIGNOFF PASS; 29 checks pass; slew at TT 47.3 ps worst; transition at SS 315.6 ps worst; core_clk port skew 25.4 ps; IR 1.47%
top_route_7,amethyst_str,signoff,6.5,0,6.5,,0,9947,9dc9576,release run (--release): SIGNOFF PASS; 30 checks pass
top_route_8,amethyst_str,eco,4.3,,9.8,,0,,14227bc,on top_route_5's routed database; clock round as top_route_7's plus 11 delay cells taken out in front of six regfiles (SRAM lead under 65 ps at FF); routed clean; functional round from setup -39.0 and hold -17.2: 95 cells resized and 44 hold buffers; routed clean; scan nothing to repair
top_route_8,amethyst_str,vt,4.3,,9.8,,,,14227bc,20215 cells swapped; SLVT 12.2%; SRAM lead 67.5 ps at FF; core skew 130.8 ps at SS; flat timing PASS (setup +3.8 ps at SS)
top_route_9,amethyst_str,eco,10.8,,9.8,,0,,661e978,as top_route_8 plus a skew step: 2 balancing buffers out and 50 delay cells in front of early leaves; functional round from setup -21.3 and hold -17.0: 9 resized and 13 hold buffers; core skew 100.0 ps at SS but SRAM lead 59.4 ps at FF and flat setup -4.2 ps; not adopted
release_1.0,str_lane,signoff,25.3,0,3.5,,0,,368e8c9,clean-clone make signoff; SIGNOFF PASS 27 checks; every lane target PASS; figures equal to lane_route_4
release_1.0,amethyst_str,signoff,6.5,0,6.5,,0,,368e8c9,clean-clone make signoff (4 h 44 min); SIGNOFF PASS 29 checks; flat timing PASS (+2.6 ps at SS); clock tree FAIL (skew 130.9 ps SS; SRAM lead 38.7 ps FF); power ratio 24.3% FAIL; figures equal to top_route_7
release_1.0,str_lane,signoff,25.3,0,3.5,,0,,368e8c9,release run (--release) on the release build: SIGNOFF PASS; 27 checks pass; lock not applicable (no lock folder beside that clone)
release_1.0,amethyst_str,signoff,6.5,0,6.5,,0,,368e8c9,release run (--release) on the release build: SIGNOFF PASS; 29 checks pass; lock not applicable (no lock folder beside that clone)
lane_place_1,str_lane,place,97.4,0,-7.6,,,6508,df964d0,baseline of the FIFO read-select attempt; lane power at placement 3.920 mW idle and 21.700 mW full (18.1%)
lane_place_2,str_lane,place,20.5,0,-7.5,,,6475,e825ad6,FIFO one-hot read select with AND-OR (branch idle-power-next); 3.240 mW idle and 20.900 mW full (15.5%); not routed
top_place_3,amethyst_str,place,0.9,0,25.8,,,58212,9bc0052,raw input register merged into the delay line's input register (branch idle-power-next) with lane_place_2 lanes; idle 30.15 of 110.65 mW (27.3%) against 32.55 of 113.45 mW (28.7%) for release_1.0's placed top with lane_place_1 lanes; not routed
lane_route_5,str_lane,signoff,25.3,0,3.5,,0,6754,eb979db,clean-clone make signoff with the lane views written from read-back SPEF; SIGNOFF PASS 27 checks; every lane target PASS; figures equal to lane_route_4
top_route_10,amethyst_str,cts,-216.7,,,,,,eb979db,lane views with parasitics (lane insertion 234.1 ps at SS against 187.7); 2 delay buffers at the register tree root (core registers 77.3 ps later; 467.5 ps mean); repair start on 775 endpoints; repair ended +6.8 ps setup and +10.0 ps hold
top_route_10,amethyst_str,groute,0.44,0,9.06,0,,58821,eb979db,no overflow; setup and hold after the global-route repair
top_route_10,amethyst_str,route,,,,0,0,,eb979db,detailed route 75 min 52 s on 8 threads and 0 violations; ECO clock round started and cut at the session's end; no sign-off on this build
top_route_10,amethyst_str,route-clock,,,,,,,eb979db,clock_tree.tcl on the routed database before the ECO: core_clk skew 144.6 ps SS / 115.9 TT / 102.5 FF; insertion 559.4 ps SS; SRAM lead 61.5 ps at FF; forwarded 20.0 ps and 199.2 ps
lane_route_6,str_lane,signoff,17.4,0,9.5,,0,6753,d99a8f9,clean-clone make signoff with the scan SDC that clocks every register in shift; shift repair 10 hold endpoints and 7 buffers; SIGNOFF FAIL on electrical (scan_en has no port buffer) and record (the D false path moves the endpoint counts); the lane ECO ran twice (copied database kept its old date); superseded by lane_route_7
top_route_11,amethyst_str,groute,,,,0,,,d99a8f9,preview on lane_route_6's views at low priority; stopped in its ECO stage so that it never routed beside top_route_12; no figure is used
lane_route_7,str_lane,signoff,15.4,0,9.7,,0,6753,8d4baa0,clean-clone make signoff; scan_en port buffer; SIGNOFF PASS 26 checks with --record (the first sign-off failed only record); 0 of 4878 registers without a rising edge in shift (sign-off sta.tsv); every lane target PASS
top_route_12,amethyst_str,cts,-150.2,,,,,,8d4baa0,lane insertion 233.8 ps at SS; core registers 365.5 ps mean, 2 delay buffers at the register tree root (76.3 ps later; 441.8 ps mean); latest lane chain 126.1 ps after its target, u_lane0 tapped at 238.7 ps against 208.0 ps; repair from -150.2 ps on 496 endpoints to +15.2 ps setup and +10.0 ps hold; shift repair 7 hold endpoints
top_route_12,amethyst_str,groute,-28.63,-66.63,9.58,0,,58872,8d4baa0,no overflow (20.07% of resources); setup after the global-route repair on the tracker's k1 registers
top_route_12,amethyst_str,route,,,,0,0,,8d4baa0,detailed route 44 min 26 s on 8 threads (peak 23.0 GB) and 0 violations
top_route_12,amethyst_str,eco,5.0,0,10.1,,0,,8d4baa0,clock round dropped (62 cells and 1100 with neighbours; route stopped with DRT-1231 in try 1 and ended with 82 faults in try 2; retries only below 50); functional round from setup -22.1 and hold +6.2: 41 cells changed and routed clean; scan nothing to repair
top_route_12,amethyst_str,signoff,1.4,0,10.0,,0,,8d4baa0,signoff --record in place of make's own: SIGNOFF FAIL 26 checks pass; clocks (clock-pin slew at TT 138.6 ps on 41 pins) and electrical (11 pins up to 371.9 ps at SS) fail from the dropped ECO clock round; 0 of 7119 registers without a rising edge in shift; flat timing setup -62.1 ps at SS; flat core skew 148.5 ps at SS; SRAM lead 62.6 ps at FF
top_route_13,amethyst_str,eco,,,,,241,,9ee3bb7,ECO stage on top_route_12's routed database: clock round with 61 lane nets repeated (137 repeaters) and 50 leaf copies (188 cells changed); route tries with the nets near the faults destroyed ended with 107 and 241 faults and stopped twice with DRT-1231; round dropped; stage stopped by hand; no sign-off
top_route_14,amethyst_str,eco,,,,,107,,6a6da0d,same clock round; first try stopped with DRT-1231; second routed all 77872 signal and clock nets again from the guides in 30 min 11 s (peak 24.4 GB) and ended with 107 faults beside the new cells (0 in the routed stage without them); round dropped; stage stopped by hand; no sign-off
top_route_15,amethyst_str,eco,5.6,0,10.0,,0,,a0bcefc,ECO without leaf cuts: clock round 138 cells (137 lane repeaters) routed clean in try 1; functional round from setup -51.0 (u_lane0/trk_ctl[2]) resized 9 and inserted 35 hold buffers and routed clean; scan nothing to repair
top_route_15,amethyst_str,signoff,1.0,0,9.6,,0,,a0bcefc,signoff --record: SIGNOFF FAIL 26 checks pass; electrical fails only on its stale pending row (transition at SS now met); clocks open (clock-pin slew at TT 143.9 ps on 41 pins); 0 of 7119 registers without a rising edge in shift; flat setup -5.6 ps at SS and scan hold -1.2 ps at FF into lane 0 with no pin over its transition limit; flat core skew 149.4 ps at SS; SRAM lead 71.3 ps at FF
top_route_16,amethyst_str,cts,-135.7,-9642.5,,,,58703,b6f49a0,tree stage on top_route_12's placed top: 31 slow clock nets cut (64 buffer copies) and 9 trunk drivers made BUFx16f; 10 gates and leaf buffers fed higher; 40 register groups padded (45 BUFx4); 4 root delay buffers (core registers' mean 484.4 ps at SS); top registers 453.8 to 541.8 ps from the pin at SS (placement parasitics); slowest register clock pin 52.8 ps; 212 lane nets repeated (283 BUFx4f); 8 scan-input hold cells
top_route_16,amethyst_str,repair,15.0,0,10.0,,,58829,b6f49a0,SS and FF placement parasitics; scan hold 10.0
top_route_16,amethyst_str,groute,-10.43,-12.21,9.43,0,,58907,b6f49a0,no overflow (20.13% of resources); setup and hold after the global-route repair
top_route_16,amethyst_str,route,,,,0,0,,b6f49a0,detailed route 39 min 32 s on 8 threads (peak 22.9 GB) and 0 violations
top_route_16,amethyst_str,eco,4.9,0,9.8,,0,,b6f49a0,clock round: no pin over its slew limit, no lane net over 150 ps, no clock leaf over 60 ps at SS; 3 SRAM delay cells out; functional round from setup -3.6 and hold -1.8 (99 cells, 2199 nets routed again, clean); scan nothing to repair; VT 19879 cells swapped
top_route_16,amethyst_str,vt,4.9,0,9.8,,,,d01c531,VT stage again with the port-register step: two clock leaf buffers (clkbuf_split_8 for u_burst_ctl/g_lane[3].start at 52.6 ps and clkbuf_leaf_13_core_clk_regs at 45.0 ps after the port registers' mean at SS) LVT to SLVT; finish renamed 8 nets
top_route_16,amethyst_str,signoff,4.9,0,5.1,,0,,f1a29b2,signoff --record: SIGNOFF PASS 28 checks; clock-pin slew at TT 55.8 ps; port skew 40.7 ps at SS; IR 1.53%; 201.0 mW; 0 of 7119 registers without a rising edge in shift; flat timing met (setup +4.9 ps at SS; hold +5.1 ps func FF and +5.8 ps scan FF; no pin over its transition limit); flat core skew 85.8 ps at SS (insertion 530.6 ps); SRAM lead 69.3 ps at FF; idle power 24.1% (the same on the first final database); scan flush 20 chains on the first final database
