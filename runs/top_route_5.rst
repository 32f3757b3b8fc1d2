Top run 5: rebuilt from an empty build folder, register tree behind the late macro chains
=========================================================================================

Run top_route_5 is the first top built after the machine was replaced, from synthesis on, with
the lane views of run lane_route_4 (byte for byte those of run lane_route_3 but for the
Liberty files' dates). Against run top_route_4 it changes two inputs:

* the correlator waits for a word at the squelch level (merged at commit a7e9ea6), which the
  power breakdown of run top_route_1 called for: 20.8 of the 46.2 mW idle went to the
  correlator searching on converter noise;
* the clock stage delays the register tree where a macro chain arrives late (commit 90354fd),
  since run top_route_4 clocked lane 0 69 ps and regfile 0 43 ps after their targets and the
  padding in front of a macro can only add delay.

Every stage was run by ``make final-top`` with the Makefile's thread counts (6 for synthesis and
placement, 8 for the back end).

Placement
---------

Synthesis took 3 minutes. Global placement converged this time (no divergence, GPL-1001 at
iteration 444 with overflow 0.0995), where run top_route_4 had reverted to a snapshot at 0.164.
Detailed placement's ``repair_design`` inserted 693 buffers on 44 nets. Setup at SS with ideal
clocks was +2.0 ps, hold +17.0 ps, 58,416 um2 at 78% of the core.

Clock trees
-----------

The gate groups took 23 delay buffers behind 15 gates (registers up to 15 ps before the mean).
With the core registers at 393.7 ps mean (SS) and a lane insertion of 187.7 ps, the latest chain
arrived 47.2 ps after its target (``u_lane0``)::

   cts: latest chain 47.2 ps after its target (u_lane0)
   cts: register tree root loads on the core_clk net: delaybuf_24_core_clk/A, clkbuf_0_core_clk/A
   cts: 1 delay buffers at the register tree's root, core registers 52.8 ps later (446.5 ps mean)

A first version of the step took the SRAM targets again from their input cones after the edit,
and OpenSTA stopped with signal 11 in ``getProperty``; the step now moves every target by the
mean's shift, which is what the cones give, since all input registers hang on the root.
Every macro then reached its target within 10 ps (run top_route_4: up to 69 ps late)::

   cts: u_delay_line/g_macro\[0\].u_regfile/u_macro at 336.0 ps after 5 delay buffers, target 338.1 ps
   cts: u_delay_line/g_macro\[4\].u_regfile/u_macro at 354.2 ps after 12 delay buffers, target 344.2 ps
   cts: u_lane0 at 258.2 ps after 1 delay buffers, target 258.8 ps
   cts: u_lane3 at 265.7 ps after 3 delay buffers, target 258.8 ps
   cts: u_tracker/u_onu_table/u_table/u_ram at 289.1 ps after 10 delay buffers, target 291.2 ps

The ring tree needed no delay (ring registers 10.5 ps before the core's mean). Before repair,
setup was -128.6 ps (the core reset synchronizer into the correlator's clock-gate enable) and
hold -124.3 ps.

Repair
------

Functional repair inserted 617 input and 498 output port buffers and 305 hold buffers (run
top_route_4: 698), setup +14.8 ps and hold +10.0 ps; the scan round 13 hold buffers, hold
+10.5 ps. 58,755 um2.

Global route
------------

No overflow on any layer (620,000 um of wire). Setup was -85.2 ps at SS before repair (run
top_route_4: -146.8 ps), -5.7 ps on 3 endpoints after the setup repair, and -16.9 ps (tns
-72.3 ps) after the 25 hold buffers that followed; hold +9.6 ps. The worst path is still the
gated/free skew of class 3: ``u_tracker/u_riccati/gain_k1[7]`` launches at 470.8 ps and
``u_tracker/k1_low[25]`` captures at 390.0 ps, 80.8 ps apart, of which the common path credits
40.8 ps::

    470.8  470.8   clock network delay (propagated)
    390.0 1350.0   clock network delay (propagated)
     40.8 1360.8   clock reconvergence pessimism
          -16.9   slack (VIOLATED)

Detailed route
--------------

37 minutes 53 seconds on 8 threads, 14,301 violations after the first pass and 0 at the end.

ECO
---

The extracted routed database had setup -2.14 ps at SS (``u_tracker/k1_low[25]``, the path
above) and hold -1.52 ps at FF (func, on the SI pin of ``u_tracker/u_onu_table/valid[1]``).
The functional round applied a change: rebuffering stopped with RSZ-0074, so setup was repaired
by sizing (one VT swap) and hold by 21 buffers, 23 cells changed and 687 nets rerouted. Its
first detailed route stopped with DRT-1231 on the SE pins of two delay-line flops, and the
retry destroyed their nets and routed again. That route ran out of its 64 iterations and ended
without an error but with 403 violations, 393 of them metal spacing on M1 and M2 between the
rails and the root nets of gated clock subtrees (``clknet_0_u_tracker/state_clk``,
``clknet_0_u_delay_line/g_macro[5].read_clk`` and others) near the new cells. The script
counted only a stop as a failure, so it kept that database.

``flow/eco.tcl`` now reads the router's violation report after each try, and a round whose
route ends with violations is dropped like one that stops. In this run the functional round
was stopped by hand once its route had ended, its logs were kept outside the build folder, and
its result was replaced by the routed database, which is what the changed script does with such
a round; the scan round and the later stages then ran from it as ``make`` runs them. The cause,
gated clock roots that fail spacing after an ECO next to them, is not found.

VT recovery
-----------

The stage started at setup -2.14 ps at SS and hold -1.52 ps at FF (func). The new first step took
the signal cells of every path under 5 ps one flavour faster, 18 cells, which gave +11.46 ps;
the recovery then swapped 20,787 cells to higher thresholds (SLVT share 33.2% to 11.4%) and
ended at +11.81 ps, hold unchanged::

   vt_recover: setup round 1: 18 cells one flavour faster, setup SS 11.46 ps, hold FF -1.52 ps
   vt_recover: func after    setup SS     11.81 ps, hold FF    -1.52 ps, 1 hold violations

A first version of the step, with a target of 0 ps and the recovery bound at the start's own
figure, failed the stage on a trial (recovery moved the worst path 0.67 ps); both were changed
before the stage ran in this build (commits 32dcdad and 95b210a).

Sign-off
--------

``signoff run signoff/amethyst_str.toml --record`` on the final database: SIGNOFF FAIL, 22
checks pass. Setup +6.2 ps at SS (the descriptor input ``desc_valid``), +144.5 at TT and +218.2
at FF; IR drop 1.47% on VDD and 1.11% on VSS; LVS, DRC and routing clean; the lane views are
those the top was built with; the RTL comparison proves every output and 6,151 of 7,287
register next states and finds no difference in 64 random runs; core_clk port skew 23.9 ps.
Open:

* hold -1.52 ps at FF in func and scan, from ``u_tracker/k2_ted_low[13]`` to the SI pin of
  ``u_tracker/u_onu_table/valid[1]``, a shift path into a gated group that the flow's scan-mode
  timing does not see (OpenSTA passes no edge through a clock gate held open by SE), and which
  the dropped functional ECO round had buffered;
* clock slew 129.1 ps at TT on 22 of 7,101 clock pins (``u_correlator/g_lane[3].sign_history``);
* transition 328.0 and 321.6 ps at SS on two pins (``u_ring_node/_244_/Y``, ``place7782/Y``).

The checks macros, ir, lvs and rtl failed only because their pending rows from run top_route_1
still stood; those rows are removed. ``signoff run --release`` was started on the same database
after the pending list was brought to these figures.

The picture of the routed top by unit is ``doc/img/amethyst_str_routed.png``, and its global-route
congestion ``doc/img/amethyst_str_congestion.png`` (mean usage and peak in its caption).

Target scripts
--------------

``make -k targets-top`` with the final databases taken as they are (``-o``, since the ECO
script changed after its round ran here): hold buffers 0.81% of the cell area, SLVT 11.40%;
core_clk skew from the top pin 150.4 ps at SS, 119.4 at TT and 103.3 at FF (run top_route_1:
190.2 at SS), insertion 542.3 ps at SS; forwarded clocks 20.0 ps and 199.2 ps; the SRAMs 7.4 ps
behind their earliest input register at FF (R14 asks 60 ps ahead). Flat timing: setup -30.9 ps
at SS (``u_desc_queue/entry[2][0]`` from ``desc_valid``), hold -1.5 ps (func) and -2.7 ps (scan)
at FF. The scan flush and the power ratio had not run when these figures were recorded.

Release run
-----------

``signoff run signoff/amethyst_str.toml --release`` on the same database, with the pending list
as committed at 130be2f: SIGNOFF FAIL, 27 checks pass (record among them), and slack, clocks and
electrical fail, as the release bars fail an open item. The lane's release run on lane_route_4
gave SIGNOFF PASS with 28 checks.
