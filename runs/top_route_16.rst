Run top_route_16: the top rebuilt from its tree stage
=====================================================

The run restarts the top from its tree stage on the build of run top_route_12 (a clean clone of
8d4baa0 rebuilt from an empty build folder; its placed top, 4_place.odb, is unchanged), with the
lane of run lane_route_7 unchanged. The tree stage is that of commit b6f49a0; repair, global and
detailed route and the ECO ran by ``make final-top`` on the same commit; the VT stage is that of
commit d01c531 and the finish stage that of f1a29b2 (both below). The lane's stages were not run
again: ``flow/eco.tcl`` and ``flow/vt_recover.tcl`` changed only in steps that run at the top,
and ``flow/finish.tcl`` only in a renaming that finds nothing in the lane, so the lane's stamps
of these files in this build were set to their new contents by hand. The same was done for the
top's tree stage after f1a29b2, whose only change there names the 8 scan-input hold nets apart
from their cells, as this run's finish stage renamed them. Run top_route_15's databases are kept
for comparison.

Why the tree stage changed
--------------------------

Flat core skew of run top_route_15 was 149.4 ps at SS. Flat arrival at every register clock pin
of that run (a session of our own with the setup of ``scripts/clock_tree.tcl``) spread from 375.1
to 524.4 ps; 95% of them lay within 400 to 450 ps. The lanes were not the extremes (lane means
416.7 to 434.6 ps); the ends were top registers. On that run's tree database with placement
parasitics (382.0 to 504.4 ps):

* late by 30 to 60 ps: registers behind the tree builder's own balancing buffers (the tracker's
  history gate came through two ``delaybuf`` cells, a regfile's read gate through three), and
  leaves of the register tree hung on two level-1 trunks of 10 and 12 loads with edges of 80
  and 91 ps;
* early by up to 59 ps: correlator registers on the first level of their gated subtrees;
* slow: leaf buffers far from their sinks or with sinks over up to 116 um (the clustering asks
  for 30 um), 112.4 ps at the slowest register clock pin; these gave run top_route_15's 41
  clock pins over 60 ps at TT.

Raising the register tree's root delay would not help (lane 0's chain arrives 30 ps after its
target, but the lanes lie in the bulk), so that cap stays at 80 ps.

The tree stage (``flow/amethyst_str/cts_extra.tcl``)
----------------------------------------------------

Trials of the new steps on run top_route_15's tree database (placement parasitics, top registers
from the top pin at SS), then the stage as run:

.. list-table::
   :header-rows: 1

   * - steps
     - spread (ps)
     - slowest register clock pin (ps)
   * - none (run top_route_15)
     - 382.0 to 504.4
     - 112.4
   * - every slow net cut, its buffer moved to its part; late groups fed from any net higher
       up; early registers padded behind their leaf buffer
     - 462.0 to 600.0
     - 89.8
   * - leaves cut; trunks over 60 ps cut, others given a BUFx16f driver; late groups fed from
       nets of few loads; early registers padded in front of their leaf buffer
     - 407.5 to 510.3
     - 52.8
   * - as above, but no trunk cut (adopted)
     - 406.1 to 494.5
     - 52.8
   * - the adopted stage as run in this build (5_1_cts.odb)
     - 453.8 to 541.8
     - 52.8

Cutting trunks moved their wires to the net above and every register later, and feeding late
groups from trunks of many loads slowed the trunks. The adopted stage, as it ran: 31 clock nets cut into parts (64 copies of
their buffers; among them the squelch clock leaf of 111.5 ps and the two ring-clock trunk ends at
the lane pins, 114.2 ps), 9 trunk drivers made BUFx16f, 10 clock gates and leaf buffers fed
from higher up their branch (25 to 35 ps earlier), 40 register groups padded with 45 BUFx4.
The core registers' mean moved from 365.5 to 401.4 ps with these, and 4 delay buffers at the
register tree's root put it at 484.4 ps (441.8 ps in run top_route_15), so the insertion grows by
about 40 ps. Every macro met its target within 12 ps.

The same stage now repeats every signal net into the lanes whose edge at a lane pin is over
80 ps at SS on placement parasitics (212 nets, 283 BUFx4f; ``flow/lane_repeaters.tcl``, which
the ECO clock round sources too), so that repair and route see the repeaters, and puts a hold
delay cell (HB4xp67) on each scan input port that drives a lane pin directly (8 ports, lanes 0
and 1), since flat timing of run top_route_15 missed scan hold there by 1.2 ps at FF
(``scan_in[3]`` to lane 0's ring reset synchronizer through the port buffer alone, where the
top's sign-off over the views kept 9.6 ps).

Repair, route, ECO and VT recovery
----------------------------------

* Repair: setup +15.0 ps at SS and hold +10.0 ps at FF on placement parasitics (scan hold +10.0).
* Global route: no overflow; after its repair setup -10.4 ps at SS and hold +9.4 ps (run
  top_route_15: -28.6 and +9.6).
* Detailed route: 0 violations in 39 min 32 s, peak 22.9 GB.
* ECO clock round: no pin over its slew limit, no lane net over 150 ps at SS, no clock leaf over
  60 ps at SS reported; three regfiles 0.6 to 6.8 ps short of their 65 ps lead at FF lost one
  delay cell each (route clean in its first try).
* ECO functional round: from setup -3.6 ps at SS and hold -1.8 ps at FF on the extracted wires
  (run top_route_15: -51.0 ps), 99 cells changed, 2,199 nets routed again, clean.
* ECO shift round: nothing to repair (hold +9.8 ps at FF).
* VT recovery: 19,879 cells swapped, 4 made faster for setup; setup +4.9 ps at SS, hold +9.8 ps
  at FF in its own estimate; SLVT 13.0% of cells.
* Finish: the sign-off could not read the first final netlist (yosys: "Failed to detect width
  for identifier \scan_in_hold_0"): b6f49a0 named the hold cells' nets like the cells. Commit
  f1a29b2 renames such nets at finish (8 here) and names them apart in the tree stage; the finish
  stage was run again on the same VT database.

Sign-off of the first final database
------------------------------------

``signoff run signoff/amethyst_str.toml -j 8 --record`` on the first final database (VT stage
of b6f49a0, finish of f1a29b2) passed every check that completed but ``clocks``:

.. code-block:: text

   FAIL  clocks       12 of 14 items passed
           fail port_skew/func/SS/core_clk: 0.048024 ns (at most 0.048), u_burst_ctl/g_lane[3].start$_SDFF_PN0_/CLK at 0.5182, mean 0.4702; 1 of 74 port registers over
           fail pending/slew/*/TT: nothing fails under the pending row amethyst_str:clocks:slew/*/TT: remove the row

Clock-pin slew at TT passed, so its pending row is gone. The port register is the register of a
split leaf of the register tree (``clkbuf_split_8``, one of the late leaves that no net of few
loads could feed earlier) whose scan input is the port ``scan_in[18]``. The run was stopped
before ``drc``; the targets below were taken on this database where marked.

The port registers at the VT stage
----------------------------------

Commit d01c531 adds a step to the VT stage: where a register on a port path (the fanout of the
inputs other than clocks and the fanin of the outputs, 124 registers at the top) arrives more
than 44 ps after their mean at SS (502.0 ps with the SDC's derates), the buffer that drives its
clock pin goes one flavour faster, which moves no wire; the shift check sees it with the other
swaps. ``flow/vt_recover.tcl`` ran again on the same ECO database (its other swaps came out the
same: 19,879 cells): ``clkbuf_split_8`` (``g_lane[3].start`` 52.6 ps after the mean) and
``clkbuf_leaf_13_core_clk_regs`` (a descriptor-queue register 45.0 ps after) became BUFx8 SLVT;
setup +4.9 ps at SS and hold +9.8 ps at FF in its own estimate. The finish stage ran again.

Sign-off
--------

``signoff run signoff/amethyst_str.toml -j 8 --record`` on that build (2,502 s; drc last):

.. code-block:: text

   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS amethyst_str: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +4.9 / +182.0 / +235.3 ps at SS / TT / FF in func; hold func +9.0 / +16.7 / +5.1 ps and
scan +23.9 / +16.7 / +5.8 ps; clock-pin slew at TT 55.8 ps; port skew 40.7 ps at SS; IR drop
1.53%; power 201.0 mW; 78,467 placed cells; 72,243 cells after synthesis; 0 router and DRC
violations; 0 of 7,119 register clock pins without a rising edge in shift at SS, TT and FF (the
sign-off's ``timing/scan/CORNER/sta.tsv``). ``--record`` wrote 15 figures to ``runs/signoff.csv``.
The port references of each corner are in the integration notes (I/O timing).

Targets
-------

``make -k targets-top`` on the final database (``TARGETS_BUILD=build/targets2``):

* ``flat_timing.tcl``: PASS. Setup func +4.9 / +182.0 / +235.3 ps, hold func +9.0 / +16.7 /
  +5.1 ps, scan +23.9 / +16.7 / +5.8 ps at SS / TT / FF; no pin over its transition limit in
  any mode or corner. Both of run top_route_15's misses are gone: the tracker broadcasts into the
  lanes now pass repeaters that repair sized before the route, and ``scan_in[3]`` into lane 0
  passes a hold cell.
* ``clock_tree.tcl``: PASS. core_clk skew from the top pin 85.8 / 73.5 / 70.6 ps at SS / TT /
  FF (149.4 ps at SS in run top_route_15, 130.9 ps in release 1.0), insertion 530.6 ps at SS;
  forwarded clocks 22.1 ps and 200.2 ps; SRAM lead 69.3 ps at FF (80.4 at SS, 72.2 at TT).
* ``hold_buffer_share.tcl`` 1.00%, ``slvt_share.tcl`` 12.99%: PASS.
* ``power_ratio.tcl``: FAIL as listed: idle 29.1 mW over full load 120.5 mW at TT, 24.1%
  (release 1.0: 24.3%); with no descriptor pending 19.6 mW, 16.3%.

On the first final database (``make -k targets-top`` in ``build/targets``, before the VT stage
ran again; the scan chains and every cell but the two leaf buffers are the same):

* ``scan_flush.py``: PASS, 20 chains with no wrong bit.
* ``power_ratio.tcl``: the same figures as on the signed-off database.

The clock table and the hold-closure page were generated from this build (``make clock-table``
and ``make hold-report`` with ``HANDOFF_TOP_RUN=top_route_16``).
