Runs lane_route_5 and top_route_10: lane views with the lane's wire parasitics
==========================================================================

Both runs are one ``make signoff`` of commit eb979db from a clean clone with an empty build
folder, on a new machine (the build folders of the release run were gone). The only change
against release 1.0 that the flow reads is ``flow/str_lane/views.tcl``, which writes the lane's
Liberty and LEF views for the top.

Why: the lanes arrive late in the flat core clock
-------------------------------------------------

The open core-clock skew of release 1.0 (130.9 ps at SS against 100 ps, ``signoff/pending``)
comes mostly from the lanes: the top's tree taps each lane pin for the insertion that the lane's
SS Liberty view gives (187.7 ps), while flat timing puts the lane's registers 211.3 to 236.8 ps
after the lane's first clock buffer, so the lanes' registers reach their clock about 45 to 55 ps
after the top registers' mean. The view script extracted the lane and wrote the timing model in
the same OpenROAD session. Timing in that session, read back on the same database, gave the
same insertion with the extraction as with no parasitics at all (176.6 to 187.7 ps at SS), and
the same database with the extraction written to SPEF and read back gave 208.6 to 234.1 ps, as
the lane's own sign-off SPEF does. So the extraction in the session was never applied to
timing, and every arc of the release 1.0 views lacks the lane's wires.

What changed
------------

``flow/str_lane/views.tcl`` writes the extraction to ``views/str_lane_CORNER.spef`` and reads
it back before ``write_timing_model``, one corner a session as before.
``scripts/view_compare.py`` compares two views arc by arc (seen to fail on a file with no
arc). On the lane database of run lane_route_5, the release 1.0 script and the mended one
give (new minus old, ps, the largest value of each arc's first table):

=====================  =====  =====================  =====================
timing type            arcs   SS least/median/most   FF least/median/most
=====================  =====  =====================  =====================
max_clock_tree_path    3      9.2 / 25.6 / 46.4      6.3 / 17.7 / 30.5
min_clock_tree_path    3      8.0 / 18.4 / 31.1      4.9 / 12.5 / 19.5
rising_edge (clock     293    45.9 / 107.6 / 188.4   21.8 / 58.4 / 104.1
to output)
setup_rising           350    -29.6 / -0.8 / 145.6   -23.9 / -7.5 / 74.5
hold_rising            342    -60.3 / -0.0 / 30.6    -26.9 / 8.2 / 25.6
=====================  =====  =====================  =====================

core_clk's max_clock_tree_path at SS is 234.1 ps in the mended view against 187.7 ps.

Run lane_route_5
----------------

The lane repeats run lane_route_4 in every figure that the sign-off and the target scripts
give: SIGNOFF PASS with 27 checks (lock, frozen, macros, antenna, rebuilt, levels and faults
not applicable; no lock folder lies beside the clone); setup +25.3 ps at SS (+140.4 at TT,
+191.6 at FF, func), hold +3.5 ps (scan, FF), IR drop 0.78%, die 11,557 um2, 0 router
violations; core_clk skew 25.5 ps and insertion 257.0 ps at SS, adc_clk 20.0 and 198.5 ps;
hold buffers 0.73%, SLVT 0.57%, 4 chains flush, idle over full-load power 17.1%. The lane
flow took about two hours on this machine (8 threads; detailed route alone about 50 minutes).

Run top_route_10
----------------

Tree stage (``5_1_cts.log``): core registers at 390.1 ps mean at SS before the root step, lane
insertion 234.1 ps (187.7 in release 1.0). The lanes' own chains then arrive late (u_lane0
100.2 ps after its target), so the stage put 2 delay buffers at the register tree's root and
moved the core registers and the macro targets 77.3 ps later (467.5 ps mean). The lanes' pins
were then tapped at 232.6 to 243.8 ps against their target of 233.4 ps (467.5 less 234.1), and
the regfiles within 7.2 ps of theirs (the earliest, macro 5, 7.2 ps ahead).

Repair after the tree started from setup -216.7 ps on 775 endpoints (the lanes' pins now see
the later, real clock-to-output) and ended at +6.8 ps, hold +10.0 ps; the scan round repaired
10 hold endpoints. Global route: no overflow (19.9% of the routing resources used), setup
+0.44 ps and hold +9.06 ps after its repair.

Detailed routing took 75 min 52 s on 8 threads (peak 22.7 GB) and ended with 0 violations and
no antenna violation. The ECO stage had started its clock round when the session had to end,
so VT recovery, the final stage, the top's sign-off and its target scripts (flat clock tree,
flat timing, hold and SLVT shares, scan flush, power) were not run on this build: the run gives
no signed-off figure, and the mended views have no signed-off top yet. The next rebuild of main
repeats this run up to here: every stage above came out with the same figures as a first,
partial try of this run in an earlier session, made on the release build's lane database
(repair start -216.7 ps on 775 endpoints, global route +0.44 and +9.06 ps, detailed route 0
violations).

One target script ran on the routed database before the ECO (``6_2_route.odb``, extracted by
``scripts/extract.tcl``, with lane_route_5's netlist and SPEF in each lane):
``scripts/clock_tree.tcl`` gives core_clk skew 144.6 ps at SS (registers 414.8 to 559.4 ps),
115.9 ps at TT and 102.5 ps at FF, insertion 559.4 ps at SS (within 600), forwarded clocks 20.0
ps and 199.2 ps at SS, and every SRAM at least 61.5 ps ahead of its earliest input register at
FF (R14 met before the ECO). The same script on release 1.0's final database, after its ECO's
leaf cuts, gave 130.9 ps; run top_route_5's routed top before leaf cuts gave 150.4 ps. So with
the lanes on time, what is left of the skew is the spread of the top's own registers under its
gated branches, which the ECO clock round works on; whether it reaches 100 ps is for the
routed run to show.

What to watch on the routed top: the 77.3 ps root delay puts the core registers' mean at 467.5
ps at SS, so the flat insertion (527.1 ps in release 1.0 with the root 0 ps later) may come
near the 600 ps limit; and the ECO's clock round, whose leaf cuts and SRAM step were tuned on
release 1.0's tree, runs on a tree with the lanes on time.
