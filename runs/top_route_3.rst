Top run 3: 54 um strip, stopped in detailed placement
=====================================================

The floorplan that run top_route_2 called for, on commit 1467114 with the lane views of run
lane_route_3: the strip is sized for the top's cells without the channels between the lanes
(54.0 um, die 386.6 x 197.4 um), and soft placement blockages cover those channels.

Counted on the databases, logic cells in the side channels (taps, end caps and fill aside):

.. list-table::
   :header-rows: 1

   * - database
     - in the port rows
     - more than 20 um below the lanes' top
     - in the top 20 um
   * - run top_route_2, global route (47 um strip)
     - 1
     - 4,424
     - 1,703
   * - run top_route_3, global placement
     - 49
     - 117
     - 162

Detailed placement did not finish. Its first ``repair_design`` ran for 50 minutes (under 10
minutes on the 47 um strip) and the run was stopped there. The same call run again with
``-verbose`` on the same global placement, blockages removed, shows why: it was buffering
almost every net. After 68,000 of 75,552 drivers it had inserted 174,129 buffers on 49,856 nets
and grown the cell area by 61%, where the 47 um placement needed a few hundred. The global
placement's wirelength (411 m HPWL against 442 m on the 47 um strip) does not explain it, so the
cause, most likely in how this floorplan's rows, port rows or soft blockages reach the
parasitics estimate, is open, and no later stage of this run exists.

The RTL comparison was run on the netlist of this global placement with its scan chains
(``signoff run --only rtl`` with the configuration's database pointed at it)::

   PASS  rtl          7 of 7 items passed, 512 s
         note: not a full proof: 1112 of 24629 compare points rest on 20000 random cycles

so the array registers mapped before synthesis remove the 1,107 differences of run top_route_1.

Cause, found afterwards
-----------------------

The global placement of this run had not converged. Its log ends::

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.

Overflow fell to 0.19 by iteration 395, and after the second timing-driven step it rose again
and stayed near 0.36 while the wirelength grew fortyfold (1.6e7 um). The database that detailed
placement read held 7,700 cells on top of the lanes and SRAMs, and 42,500 nets with a
half-perimeter over 200 um (run top_route_1's had 655). ``report_net`` on a few of the nets that
repair_design buffered shows the same: an AND2 at (6, 18) um drove one flop D pin at
(214, 196) um. The repair was right to buffer those nets, and the count above under "in the
side channels" was taken on this diverged placement, so it tells nothing about the strip.

Global placement was then run alone on the same power grid in five forms (each to its end,
four threads):

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - as run (channel and port-row space open, channels soft-blocked), timing-driven
     - diverged at overflow 0.14, reverted to the snapshot at 0.24
   * - as run, without the timing-driven step
     - diverged at overflow 0.12, reverted to 0.24
   * - no blockages, timing-driven
     - diverged at 0.18, reverted to 0.19
   * - no port rows, no blockages
     - diverged at 0.20, reverted to 0.24
   * - no port rows, channels soft-blocked
     - converged, overflow 0.099, HPWL 4.10e5 um

The port rows under the lanes are a band 0.81 um tall and 380 um wide that global placement may
fill, and with them open it never converged. The next run (top_route_4) keeps the rows for the
port buffers of repair and covers them with a soft blockage like the side channels.
