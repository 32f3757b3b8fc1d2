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

Detailed placement did not finish. Its first ``repair_design`` stayed in its first iteration
for 50 minutes (it took under 10 minutes on the 47 um strip), and the run was stopped there.
A stack sample showed it rebuilding Steiner trees in the parasitics update after each repaired
net. The same call on the same global placement with the blockages removed, and again with
``scan_en`` left under case analysis, made no progress in 16 minutes either, so neither the
blockages nor the 7,044 loads of ``scan_en`` explain it. The cause is open, and no later stage
of this run exists.

The RTL comparison was run on the netlist of this global placement with its scan chains
(``signoff run --only rtl`` with the configuration's database pointed at it)::

   PASS  rtl          7 of 7 items passed, 512 s
         note: not a full proof: 1112 of 24629 compare points rest on 20000 random cycles

so the array registers mapped before synthesis remove the 1,107 differences of run top_route_1.
