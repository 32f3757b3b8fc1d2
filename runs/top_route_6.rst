Top runs 6 and 7: clock leaves cut and slew sized by ECO on run top_route_5's routed database
=============================================================================================

Runs top_route_6 and top_route_7 start from the routed database of run top_route_5
(``6_2_route.odb``; every stage up to detailed routing is that run's, and its inputs are
unchanged) and run the changed ECO stage, VT recovery and the final stage with ``make
final-top``. They answer the three checks that run top_route_5 left open:

* hold -1.52 ps at FF on the SI pin of ``u_tracker/u_onu_table/valid[1]``, which the functional
  ECO round had buffered, but whose route ended with 403 spacing faults and was dropped;
* clock slew at TT on 22 register clock pins, up to 129.1 ps against 60 ps;
* transition at SS on two pins, 328.0 and 321.6 ps against 320 ps.

Cause of the 403 route faults
-----------------------------

388 of the 403 faults of the dropped round name a net that carries the clock tree's non-default
rule (110 of the 119 such nets: the tree roots behind the clock gates and the delay chains),
almost all of them metal spacing on M1 and M2 against the rails or a neighbour. None of these
nets was touched by the round, which destroys only signal wires. The same
nets had routed clean from scratch in the stage's own detailed route. Read back from the
database, their wires are checked under the rule's double spacing right up to the cell pins,
which the router cannot move, so the count stayed at 403 from iteration 50 to 64.

``flow/eco.tcl`` now, with ``ECO_CLOCK=1`` (the top), takes the rule off every net whose wires
stay as routed before the route; a net that the round routes again keeps it. The lane's rounds
are unchanged (its ``6_3_eco.odb`` came out byte for byte the same when made again).

Clock round
-----------

Each of the 22 clock pins over 60 ps at TT sits on a clock leaf net whose sinks spread over 48
to 123 um (half perimeter). On the extracted parasitics of run top_route_5, a clock pin's slew
at TT was at most 0.97 of its slew at SS (``u_tracker/u_riccati/gain_k1[5]``: 105.9 ps at TT,
109.6 at SS), so a round that reads SS can hold TT under 60 ps by holding SS under 60 ps. The
new clock round, ahead of the functional one on the top, lists every register and gate clock pin
over 60 ps at SS (12 leaf nets, 117 pins) and cuts each leaf along the longer side of its sinks'
box until each part spans at most 30 um or holds two sinks; the part nearest the leaf buffer
keeps it, every other part gets a copy of the buffer at its centre, driven by the same net.
``clknet_leaf_6_core_clk`` (two sinks 90 um apart, one of them a clock gate's input) is left.

The first try (saved logs; not a run of its own) also moved each leaf buffer to its part's
centre. Its route ended with 8 faults after 64 iterations, all M1 shorts or spacing between a
rerouted clock net and a moved buffer or a flop beside it, and the round was dropped. The stage
keeps the leaf buffer where it stands now (run top_route_6): 11 leaves cut into 45 parts, 34
buffer copies, 1,304 nets routed again, and the route was clean after three iterations (2,320,
78, 47, then 0 faults; 15 minutes 42 seconds).

The round also runs ``repair_design`` for signal slew. On the routed top it found 7 nets and
changed none: with the extracted parasitics read from SPEF it has no wire estimate of its own
(EST-0027) and judged the nets by pin loads alone. The two pins over 320 ps at SS stayed, and
run top_route_7 adds a step for them (below).

Functional and scan rounds (run top_route_6)
--------------------------------------------

On the parasitics of the clock round, setup at SS was -39.4 ps (``u_tracker/k1_low[25]``, the
gated/free path of run top_route_5, now with its capture leaf cut) and hold at FF -6.3 ps (func,
``u_tracker/u_riccati/gain_k1_ted[6]/SI``; the SI pin of ``valid[1]`` among 51 endpoints).
Rebuffering stopped with RSZ-0074 as before, so setup was repaired by sizing: 55 cells (16 up,
39 VT), +5.8 ps estimated; hold by 34 buffers to +10.0 ps. 96 cells changed, 2,287 nets
routed again, the non-default rule taken off the one clock net that the clock round had routed
again, and the route was clean after five iterations (16 minutes 33 seconds). The scan round
found nothing to repair (hold +7.2 ps).

VT recovery started at setup +0.47 ps at SS, took 26 cells one flavour faster (+6.77 ps) and
swapped 20,264 cells to higher thresholds, ending at setup +5.18 ps and hold +10.05 ps; SLVT
share 12.1%.

Sign-off of run top_route_6
---------------------------

``signoff run signoff/amethyst_str.toml -j 8 --record`` on the final database, with the
pending list of run top_route_5: slack and clocks pass on the design and fail only on their
pending rows, which no longer cover a miss (hold at FF and clock slew at TT now pass); the two
slow pins of the electrical check stayed (328.1 and 324.3 ps at SS). The other checks as in run
top_route_5. The pending rows of slack, clocks and electrical were removed before run
top_route_7's sign-off.

Target scripts on run top_route_6 (``make -k -j3 targets-top``): hold buffers 0.86% of the cell
area, SLVT 12.10%, 20 scan chains flush with no wrong bit; core_clk skew from the top pin 131.0
ps at SS, 99.0 at TT and 82.1 at FF (run top_route_5: 150.4, 119.4, 103.3), insertion 527.1 ps
at SS; forwarded clocks 20.0 ps and 199.2 ps; SRAM lead -7.4 ps at FF (unchanged); flat timing
setup -24.9 ps at SS in func (the ``desc_valid`` input path), every hold figure met (func +25.0,
+16.4, +10.1 ps and scan +25.0, +16.4, +3.6 ps at SS, TT, FF); idle over full-load power 24.3%
(29.0 of 119.5 mW).

Run top_route_7: drivers sized for slew
---------------------------------------

After ``repair_design``, the clock round now reads the pins that the extracted wires still put
over their slew limit (``report_check_types -max_slew -violators``) and sizes each one's
driver up to the smallest cell of the same kind and flavour with at least three times its drive:
``u_ring_node/_244_`` INVx1 to INVx3 and ``place7782`` BUFx2 to BUFx6f (R and L flavours kept).
Both drive a wire into a lane pin.

The clock round then cut the same 11 leaves into 45 parts (34 copies), 36 cells changed, 1,360
nets routed again, clean after four iterations (2,441, 87, 45, 0 faults; 18 minutes 16 seconds).
The functional round started at setup -39.0 ps and hold -6.2 ps, sized 89 cells (16 up, 73 VT)
to +6.4 ps estimated and inserted 35 hold buffers (+10.2 ps); 131 cells changed, 2,537 nets
routed again, clean after six iterations (17 minutes 47 seconds). The scan round found nothing
to repair (hold +6.5 ps). VT recovery started at +4.52 ps, took 10 cells one flavour faster
(+6.83 ps), swapped 20,256 cells and ended at setup +6.50 ps and hold +10.09 ps at FF; SLVT
12.2%.

A first start of this run was killed by the kernel for memory 10 minutes in, in the clock
round's detailed route (21 GB), while the sign-off and the target scripts of run top_route_6
ran beside it; it was started again alone, from the stage's start.

Sign-off of run top_route_7
---------------------------

``signoff run signoff/amethyst_str.toml -j 8 --record`` on the final database, with the pending
rows of slack, clocks and electrical removed: SIGNOFF PASS, 29 checks. Setup +6.5 ps at SS
(``g_raw[1].raw_register[140]`` into the correlator), +145.2 at TT and +217.5 at FF; hold at
SS, TT and FF +25.3, +16.4 and +10.1 ps in func and +25.3, +15.2 and +6.5 ps in scan; clock
slew at TT 47.3 ps at worst on 7,101 register clock pins; transition at SS 315.6 ps at worst;
core_clk port skew 25.4 ps; IR drop 1.47% (VDD) and 1.11% (VSS); DRC, LVS, routing, the lane
views, the RTL comparison (478 outputs and 6,151 of 7,287 register next states proved, no
difference in 64 random runs), mutants (26 of 30, 14 of 20) and the bench pass.

``signoff run signoff/amethyst_str.toml --release`` on the same database, with the pending list
as committed at 9dc9576: SIGNOFF PASS, 30 checks (record among them).

Target scripts on run top_route_7 (``make -k -j2 targets-top``): hold buffers 0.86% of the cell
area, SLVT 12.17%, 20 scan chains flush with no wrong bit; core_clk skew from the top pin 130.9
ps at SS, 98.8 at TT and 81.9 at FF, insertion 527.1 ps at SS; forwarded clocks 20.0 ps and
199.2 ps at SS; SRAM lead -7.4 ps at FF (-17.9 at SS); flat timing setup -25.2 ps at SS in func
on ``u_desc_queue/entry[2][0]`` from ``desc_valid`` (the same path has +8.7 ps in the top's
sign-off: the required time is the same, and the data arrive 33.9 ps later flat), every hold
figure met; idle over full-load power 24.3% (29.0 of 119.5 mW at TT). The power breakdown was not
run again on this run. ``make clock-table`` regenerated the clock table from runs lane_route_4
and top_route_7. ``make hold-report`` failed its own cross-check on the lane in scan mode at TT
(19.2 ps against flat_timing.tcl's 23.8 ps): it timed every endpoint where flat_timing.tcl times
the shift endpoints only (the worst, 19.2 ps, is the D pin of ``u_fifo/raw_data[141]``, which
shift does not capture); it now times the same shift endpoints and counts the D pins apart.
