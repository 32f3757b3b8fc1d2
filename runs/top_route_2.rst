Top run 2: new clock and port structure, stopped at global route
================================================================

A trial of the top on the floorplan of run top_route_1 (47 um strip), with the fixes that run
called for, from synthesis to global route on the lane views of run lane_route_3. It was
stopped at global route at -287 ps of setup, and its cause gave the floorplan of run
top_route_3.

Changes
-------

* Synthesis maps the top's unpacked arrays to registers before ORFS runs (``flow/amethyst_str/
  canonicalize.tcl``), so that their names follow the RTL's words. ORFS had widened arrays
  written in one cycle into one word, so ``history[9][15]`` of the RTL became
  ``history[0][159]``, and the RTL comparison paired registers that hold different bits. The
  top now has 71,629 cells after synthesis instead of 74,597.
* Three rows under the lanes, joined across the core, take the converter data's port buffers.
* The SRAMs get M5 straps at 1.08 um pitch over them.
* Lanes and SRAMs are clocked from repeater chains of their own at the ``core_clk`` pin and
  padded to their targets; gate groups are padded towards the registers' mean.
* Core scan chains start and end on flops of the free clock tree.

Clock tree
----------

Macro pins against their targets at SS, after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - macro clock structure
     - SRAMs against target
     - lanes against target
   * - hung on the register tree (run top_route_1)
     - regfiles 137 to 158 ps late, table 12 ps early (routed, ``clock_tree.tcl``)
     - not measured
   * - one net from the port, Steiner tree buffered by ``repair_clock_nets``
     - up to 77 ps late
     - up to 63 ps late
   * - one net a macro, buffered every 151 um
     - up to 47 ps late
     - -5 to +8 ps
   * - BUFx12 repeaters every 50 um along an L, then delay cells
     - -8 to +5 ps
     - lane 0 +16 ps, others +3 to +10 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - notes
   * - placement
     - -13.4 ps
     - +24.7 ps
     - ideal clocks, 58,427 um2 with the macros
   * - tree
     - -151.8 ps
     - -125.7 ps
     - before repair; ICG enables in the Riccati unit
   * - repair
     - -28.2 ps
     - +4.4 ps func, +10.1 ps scan
     - 896 hold buffers; 615 input port buffers
   * - global route, before repair
     - -346.4 ps
     - -133.9 ps
     - no overflow
   * - global route, after repair
     - -287.4 ps
     - +7.3 ps
     - ``u_tracker/g_innovation[0].value[7]`` to ``u_tracker/k1_high[26]``

Cause
-----

The failing path runs through two stages of 183 ps and 231 ps::

   183.1  816.1 v u_tracker/place10153/Y (BUFx12f_ASAP7_75t_SL)   at (190.9, 81.8)
   231.4 1461.4 ^ u_tracker/_19444_/Y (AOI21x1_ASAP7_75t_SL)       at (290.1, 72.1)

Both cells stand in the 10 um channels between the lanes, 60 um below the strip, and their
nets cross lane 2 on M7. The strip at 47 um was too small where the tracker is densest, and
global placement spilled 4,424 logic cells more than 20 um down the three side channels. Clock
skew added 85 ps (launch 493 ps, capture 408 ps at SS).

Run top_route_3 sizes the strip for the top's cells without counting the side channels (54 um)
and puts soft placement blockages over them, which leaves 117 logic cells that deep.
