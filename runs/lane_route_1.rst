Lane run 1: clock trees and repair
==================================

The lane was taken from its placed database (``4_place.odb``, 50,129 cells, 6,432 um2 at
58%, scan chains stitched) through ``flow/cts.tcl`` and ``flow/repair.tcl`` with 8 threads.
Timing is at SS unless stated, on placement parasitics with clock wires estimated on M5.

Clock trees
-----------

The placer had left each clock gate next to its enable logic, up to 40 um from the flops it
clocks (``g_symbol[10]``: gate at 51, 64 um, group centroid at 69, 39 um). Each gate was moved
to its group's centroid before the tree, so the shared trunk ends at the gate. The tree uses
LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``).

::

   Clock adc_clk    188.5 min   237.7 max   49.3 skew
   Clock core_clk   246.7 min   325.2 max   78.5 skew
   Clock ring_clk    68.3 min    80.0 max   11.7 skew

Against the mean arrival (average of early and late, SS), every gate group of ``core_clk``
(mean 287 ps) lies within -21 and +19 ps, and every group of ``adc_clk`` (mean 215 ps),
the capture flops included, within -13 and +9 ps. The port registers are therefore well
inside the 48 ps window, and the capture flops sit on no early branch.

The tree has 656 buffers and 495 dummy loads (``clkload*``) that the tree builder adds to
even out cluster loads. The dummy loads toggle with the clock and cost idle power. They
were not removed in this run.

After the tree::

   worst slack max -24.71
   worst slack min -154.29
   tns max -79.39

The setup misses are eight ``u_mm_detector/group_early`` endpoints (error adder tree, 23
levels from a Farrow symbol register). The hold misses are the port paths: converter inputs
(``adc_data[72]`` to ``u_fifo/capture[72]``, -154 ps, 60 ps minimum input delay against a
216 ps tree) and the core inputs (``dly_data[40]`` to ``u_interp_bank/word_in[40]``, -66 ps),
which are timed from the mean arrival with 5% OCV on both trees.

Repair
------

Repair runs in two sessions, since OpenSTA crashed with both modes in one session
(``ORD-2018`` in ``enqueueRefPinInputDelays``). The first repairs setup and hold of
``func`` at SS and FF, the second hold of ``scan`` on its result. Setup margin is 15 ps,
hold margin 10 ps, and the RVT HB delay cells are freed.

The first repair met timing but left 22,343 SLVT cells of 53,545, since synthesis maps
43% of the placed cells to SLVT against the limit of 28%. The second added
``repair_timing -recover_power 100``, which moved 2,140 cells to higher thresholds or
smaller drives::

   [INFO RSZ-0141] Resized 2140 instances.
   [INFO RSZ-0032] Inserted 566 hold buffers.          (func)
   [INFO RSZ-0032] Inserted 79 hold buffers.           (scan, 37 endpoints)
   worst slack max 15.62
   worst slack min 9.11

The scan session's hold buffers include five ``HB4xp67`` on the ring request path
``u_ring_node/reg_addr`` to ``response_data``, which is one clock in shift. In ``func`` that
path keeps 42 ps of its 960 ps bound at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um2)
     - SLVT cells
   * - placed
     - +25.2 (ideal clocks)
     - 0
     - -7.5 (ideal clocks)
     - 6,432
     - 22,176
   * - clock trees
     - -24.7
     - -79.4
     - -154.3
     - 6,623
     - 22,176
   * - repair without power recovery
     - +15.6
     - 0
     - +9.1 (func), +10.4 (scan)
     - 6,681
     - 22,343
   * - repair with power recovery
     - +15.6
     - 0
     - +9.1 (func), +10.4 (scan)
     - 6,683
     - 20,838

HB delay cells take 73.6 um2, 1.1% of the cell area. The SLVT share stays at 39% of the
cells, so the limit of 28% is still missed. The fix lies in synthesis (the order and set of
flavours that ABC maps to), not in repair. TT hold was not checked in this run.

The run went on through global route (no overflow, WNS +4.0 ps, hold +9.7 ps), detailed route
(0 violations) and sign-off. Its sign-off and the fixes that followed are in the record of run 2.
