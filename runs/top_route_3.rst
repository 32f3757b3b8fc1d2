Top run 3: 54 um strip, stopped in detailed placement
=====================================================

The floorplan that run top_route_2 called for, on commit 1467114 with the lane views of run
lane_route_3: the strip is sized for the top's cells without the channels between the lanes
(54.0 um, die 386.6 x 197.4 um), and soft placement blockages cover those channels.

Global placement kept the logic in the strip. Counted on the databases, logic cells in the
side channels (taps, end caps and fill aside):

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
