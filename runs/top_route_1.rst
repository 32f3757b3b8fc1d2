Top run 1: clock tree, routing and GDS of the top
=================================================

The first back-end run of ``amethyst_str``, from the placement of run top_place_2 (commit
678acb8) with the lane views of run lane_route_3 for the ECO and VT stages. It reaches GDS with
0 router violations, misses setup by 23 ps at SS and scan hold by 10 ps at FF, since both ECO
rounds stopped with DRT-1231 and were not applied.

Clock tree
----------

The first tree put the 45 clock gates, the four lanes and the ten SRAMs on one macro tree and
balanced it against the registers with 43 delay buffers. The registers came out at 460 ps
(SS), the lanes' pins at 168 ps, and the gates' enables missed setup by up to 196 ps, all on
the path from the core reset synchronizer through the reset term of the gates' enables::

   u_tracker/u_onu_table/u_valid_gate/u_icg/ENA   -195.7 ps   from u_core_reset_sync/stage[2]

The stage now takes the lanes' and SRAMs' clock pins off the tree and hangs each on the built
register tree through a buffer of its own: a lane at the registers' mean less its own
insertion (187.7 ps from its SS view) and 20 ps, an SRAM 130 ps ahead at SS. The core
registers then average 409 ps, the enables miss by at most 162 ps before repair, and repair
closes them.

Global route
------------

The first global route overflowed along the south edge (18,113 congested cells below
y = 40 um). Every source was a converter data net: ``buffer_ports`` had put a buffer on each
top input, placed in a channel between lanes, so each short drop from a pin to the lane pin
above it became a horizontal run. The converter data and clocks now go straight to the lanes,
and the second global route had no overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - notes
   * - tree (placement parasitics, SS only)
     - -162.4 ps
     - -125.7 ps
     - before repair
   * - repair
     - +14.8 ps
     - +10.3 ps scan, -30.4 ps func (three SRAM write-data flops)
     - 87,688 cells, 59,181 um2
   * - global route, after repair
     - -33.5 ps
     - +0.1 ps
     - no overflow
   * - detailed route
     -
     -
     - 47 minutes on 8 threads, 0 violations
   * - ECO, func (extracted)
     - -23.6 ps
     - +0.8 ps
     - 36 endpoints, the Riccati gain registers into the tracker's multipliers across two
       gated subtrees; sizing changed 92 cells, the router stopped with DRT-1231 on
       ``u_tracker/u_onu_table/seed_var[0]`` SE, round not applied
   * - ECO, scan (extracted)
     -
     - -10.4 ps
     - ``u_lane1/scan_in[1]``; six hold buffers, DRT-1231 again, round not applied
   * - VT recovery
     - -23.1 ps
     - +0.8 ps
     - 18,346 cells swapped, SLVT 30.6% to 16.3%

Scan flush and power
--------------------

Both ran after the run was recorded, on the final netlist and SPEF of this run with the lane's
of run lane_route_3 inside each instance.

``scan_flush.py`` (Icarus, about 30 minutes) flushed all 20 chains with no wrong bit: each lane's
four (1,612, 1,612, 1,612 and 41 flops) and the top's four (2,316, 2,315, 2,315 and 50).

``power_ratio.tcl`` (two Verilator builds of 290,818 cells, 8.5 and 9.5 minutes, and 6 minutes
in sta) fails the 20% target::

   FIGURE full_power_mw 122.500
   FIGURE idle_power_mw 46.500
   FIGURE idle_full_power_ratio_pct 38.0
   FAIL: idle power is 38.0% of full-load power, over 20%

The full-load run ends in BENCH PASS. Summed by block, the idle power is the four lanes' 15.6 mW
(each still 17% of its own full load, mostly the converter FIFO) and the correlator's 20.3 mW,
which searches on converter noise whenever a search window is open, against 3.7 mW in the
workload, where it is gated for most of each burst. The target cannot be met at the top without
a change of the correlator, such as holding it off until the squelch sees signal energy.
