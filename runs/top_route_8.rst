Top runs 8 and 9: two measurements mended, the SRAM clock lead and the core clock skew by ECO
==========================================================================================

Runs top_route_8 and top_route_9 start, like runs top_route_6 and top_route_7, from the routed
database of run top_route_5 (``6_2_route.odb``, with the lane views of run lane_route_4) and
run the ECO stage, VT recovery and the final stage in the order of ``flow/backend.mk``, each in
a build folder of its own, on 8 threads. They take on the three project targets that run
top_route_7 left in ``signoff/pending`` beside the idle power: flat setup across the
hierarchy, the SRAMs' clock lead (design review R14), and the core clock's skew from the top
pin. Figures come from the project's scripts on each run's final database, as named below.

Two measurements mended first
-----------------------------

**Flat timing, port budgets.** The flat setup miss of run top_route_7 (-25.2 ps at SS, from
``desc_valid`` into ``u_desc_queue/entry[2][0]``) has +8.7 ps in the top's sign-off with the
same required time; flat, the data arrived 33.9 ps later. The top's SDC times its ports from
the register that ``at_mean_arrival`` picks nearest the mean clock arrival. In the top's own
sign-off the lanes and SRAMs are macros, which that mean leaves out; flat, it also averaged the
lanes' registers, and the mean moved from 422.1 to 453.5 ps at SS. ``scripts/flat_timing.tcl``
now picks the reference over the same registers as the top's session (neither in a lane nor
an SRAM) and prints both means. It picks ``u_delay_line/g_macro[8].write_data[43]`` for
core_clk and ``u_ring_node/u_acknowledge_sync/stage[2]`` for ring_clk, the registers that the
top's sign-off names in its SDC audit (``timing/func/SS/audit.sdc``). On run top_route_7 the
flat setup at SS in func is then +2.6 ps.

**SRAM lead.** ``scripts/sram_clock.tcl`` took the earliest clock arrival over the startpoints
of an SRAM's input cone, and ``get_fanin`` returns each regfile itself among them. The figure
was then the spread between the early and late arrival at the regfile's own clock pins (-7.4
ps at FF in run top_route_7), not its lead over its registers. With the regfile left out, run
top_route_7 reads 38.7 ps at FF (macro 1; macros 0, 2, 3 and 8 also under 60 ps), against the
60 ps of R14.

Run top_route_8: SRAM clock lead in the ECO clock round
-------------------------------------------------------

The tree stage puts each SRAM 130 ps at SS ahead of its earliest input register with placement
parasitics, and every macro met its target there (run top_route_5). Once routed, and with the
clock round's leaf cuts, the registers' leaves come out faster, so the lead at FF fell to 38.7
to 57.2 ps on five regfiles. The clock round of ``flow/eco.tcl`` now reads each SRAM's lead at
FF on the extracted wires, the SDC's derates taken off (the SRAM's latest clock arrival against
its registers' earliest, as ``clock_tree.tcl`` reads it), and where it is under 65 ps takes out
the BUFx2 delay cells that the tree put in front of that SRAM, one at a time, until their
delays at FF cover the shortfall. The SRAM's clock-to-output (218 ps in its typical view)
covers hold at its output registers; its write paths keep over 600 ps of setup.

The round's own lines::

    eco: u_delay_line/g_macro[0].u_regfile/u_macro short by 25.4 ps; 3 of its 4 delay cells taken out (30.5 ps at FF)
    eco: u_delay_line/g_macro[1].u_regfile/u_macro short by 28.0 ps; 3 of its 4 delay cells taken out (30.4 ps at FF)
    eco: u_delay_line/g_macro[2].u_regfile/u_macro short by 12.8 ps; 2 of its 7 delay cells taken out (23.1 ps at FF)
    eco: u_delay_line/g_macro[3].u_regfile/u_macro short by 9.0 ps; 1 of its 7 delay cells taken out (11.5 ps at FF)
    eco: u_delay_line/g_macro[7].u_regfile/u_macro short by 3.4 ps; 1 of its 4 delay cells taken out (10.7 ps at FF)
    eco: u_delay_line/g_macro[8].u_regfile/u_macro short by 10.7 ps; 1 of its 3 delay cells taken out (10.7 ps at FF)

Eleven delay cells went, with the 34 leaf copies and two driver sizes of run top_route_7's
round; the round routed clean in its first try. The functional round started from setup -39.0
ps and hold -17.2 ps, resized 95 cells (setup repaired by sizing after RSZ-0074) and inserted
44 hold buffers, and routed clean; the scan round had nothing to repair. VT recovery ended at
setup +4.3 ps at SS and hold +9.8 ps at FF (func), SLVT 12.2% of 77,684 cells.

Targets on run top_route_8 (lane views and netlist of run lane_route_4):

* ``clock_tree.tcl``: SRAM lead 67.5 ps at FF (macro 8 the least; 78.2 ... 127.1 ps at SS),
  R14 met; core_clk skew 130.8 ps at SS, 98.5 at TT, 81.8 at FF, insertion 526.8 ps at SS;
  forwarded clocks unchanged (20.0 ps, 199.2 ps at SS). FAIL on the skew at SS only.
* ``flat_timing.tcl``: PASS. Setup +3.8, +147.4, +219.1 ps at SS, TT and FF in func; hold func
  +21.3, +16.4, +9.8 ps, scan +25.0, +16.4, +10.0 ps.
* ``hold_buffer_share.tcl``: 904 hold buffers, 0.93% of the cell area. PASS.

Its whole sign-off was run once in its build folder and ended SIGNOFF FAIL on two checks that
the folder, not the design, failed: ``levels`` (no run of the lane's own had judged the lane's
GDS there) and ``record`` (the top's power read 107.2 mW against 200.6 mW recorded, the lanes'
power missing with their report); its other 27 checks passed, slack among them (setup +4.3 ps
at SS, hold +5.7 ps at FF). A second run with the lane's report in place was stopped unfinished
at the end of the session, so run top_route_8 has no sign-off verdict.

Run top_route_9: core clock skew in the ECO clock round (not adopted)
--------------------------------------------------------------------

Flat, the core clock reached the top's own registers between 396.2 and 527.1 ps at SS in run
top_route_7, and the lanes' registers between 457.3 and 502.9 ps (each lane spreads 25 ps
inside). The latest were the correlator's lane-3 history registers, under two balancing
buffers of the tree builder (``delaybuf_21`` and ``delaybuf_22`` on the trunk, and
``u_correlator/delaybuf_12`` in front of the history gate) and then two levels of gated tree;
the earliest were the tracker's product registers, whose gate hangs straight on a trunk leaf.
Run top_route_9 adds, before the SRAM step, a skew step to the same clock round: while the
latest top register lies more than 97 ps (SS, derates off) after the earliest, the lowest
balancing buffer (``delaybuf_*`` or ``gate_delay_buffer_*``) on its clock path whose subtree
holds only registers, stays at or after the earliest, and keeps its delay plus 10 ps of setup
slack at every data pin below it is taken out; then each leaf whose registers all lie more
than 97 ps before the latest gets a BUFx2 in front of it (about 15 ps at SS), where the paths
launched from them keep its delay plus 10 ps of setup slack.

The round took out ``u_correlator/delaybuf_12_core_clk`` (38.7 ps, 341 registers) and
``delaybuf_7_core_clk`` (22.3 ps, 284 registers), found no further buffer on the latest path
(the trunk buffers also feed the earliest registers), and put delay cells in front of 50 early
leaves (five leaves kept for their setup slack); it expected 98.6 ps among the top's registers
before the leaf cuts. It routed clean; the functional round (setup -21.3, hold -17.0 ps)
resized 9 cells and inserted 13 hold buffers; VT recovery ended at setup +10.8 ps at SS and
hold +9.8 ps at FF.

Targets on run top_route_9:

* ``clock_tree.tcl``: core_clk 403.0 to 503.0 ps at SS, skew 100.0 ps (met, with no margin),
  84.3 ps at TT, 75.1 ps at FF; the latest registers are now lane 3's, so the lanes bound the
  window. But the SRAM lead fell to 59.4 ps at FF: the buffers taken out also fed regfile
  input registers, whose new arrival the SRAM step (which read the arrivals before the skew
  step's edits) did not see. FAIL on R14.
* ``flat_timing.tcl``: setup -4.2 ps at SS in func, on ``u_lane0/u_interp_bank/phase_in[5]``
  (a top-to-lane path whose top register got a leaf delay; the setup slack that the step read
  at the top counts the lane's Liberty view, not the lane's gates and wires, and the guard of
  10 ps was not enough there). FAIL.

Run top_route_9 meets the skew at SS with no margin and misses two targets that run top_route_8
meets, so its skew step is not kept in ``flow/eco.tcl``; the step's code stands in the history
of that file. What limits the skew is named in ``signoff/pending``: the lanes' registers arrive
about 55 ps after the top's mean (flat means 471.6 to 491.7 ps against 422.1 ps at SS), because
the top taps each lane pin for the insertion of the lane's SS view (187.7 ps), while the lane's
own clock_tree.tcl reads its registers 231.5 to 257.0 ps after its pin (run lane_route_4); and the top's
own spread comes from gated branches balanced by buffers on shared trunk paths, which the ECO
can take out only where a whole subtree is late.

Attempts on the core clock's skew so far: the tree stage's gate groups with delay buffers behind
the gates (190.2 ps at SS in run top_route_1, 150.4 ps in run top_route_5), the ECO's clock-leaf cuts
(run top_route_7, 130.9 ps), and this balancing step (run top_route_9, 100.0 ps, not adopted).

Release run release_1.0
-----------------------

``make signoff`` from a clean clone of commit 368e8c9 with an empty build folder, on this
machine, in 4 h 44 min (the lane's sign-off and targets beside the top's flow, as the target now
runs them). It ended with status 2: SIGNOFF PASS on both levels (``str_lane`` 27 checks,
``amethyst_str`` 29), every lane target PASS, and at the top ``clock_tree.tcl`` (skew 130.9 ps at
SS, SRAM lead 38.7 ps at FF) and ``power_ratio.tcl`` (24.3%) FAIL, the rest PASS (flat timing
+2.6 ps at SS; hold buffers 0.86%; SLVT 12.17%; 20 chains flush). Every figure compared equals
that of runs lane_route_4 and top_route_7 (top setup +6.5 ps, hold +6.5 ps, 200.6 mW; lane
setup +25.3 ps, hold +3.5 ps), so the stages repeat exactly at their fixed thread counts.
