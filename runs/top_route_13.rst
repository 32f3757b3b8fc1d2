Runs top_route_13 and top_route_14: the ECO clock round with lane-input repeaters
=================================================================================

Both runs restart the top from its ECO stage on the build of run top_route_12 (a clean clone of
8d4baa0 rebuilt from an empty build folder), with the lane of run lane_route_7 unchanged: the
lane's ECO stage ran again, since ``flow/eco.tcl`` is shared, found nothing to repair in either
mode and copied the routed database, so the lane's final database and views kept their content
and no stage of the top before the ECO ran again. Run top_route_13 ran the ECO stage of commit
9ee3bb7, run top_route_14 that of commit 6a6da0d. Neither got past the ECO stage's clock round,
so neither has a sign-off: the top's last sign-off is run top_route_12's.

Why the flat setup of run top_route_12 missed
---------------------------------------------

Flat timing of run top_route_12 missed setup at SS by 62.1 ps into
``u_lane0/u_interp_bank/phase_in[11]``. The path (``report_checks`` in a flat session of our own
on that run's netlists and SPEF, with the setup of ``scripts/flat_timing.tcl``) starts at the
tracker's ``broadcast_phase[1][11]`` and runs through two placement buffers: ``place7964``, a
BUFx3 at (239.0, 136.3) um, drives lanes 2, 1 and 0 on one net (54.1 fF), whose pin on lane 0
lies 237 um away. The wire from it to lane 0's first cell (``hold2340``, an HB4xp67) takes
175.5 ps, and the edge there is 548.6 ps; the HB4xp67 then takes 277.2 ps. The lane's timing
views give each input a scalar setup and hold constraint, made without a driver (an ideal edge),
and no transition limit, so the top's sign-off over the views sees neither the slow edge nor its
cost (it gave +1.4 ps on the same run). Over all 1,408 lane input pins of that run, an OpenROAD
session of our own on the sign-off's SPEF found 63 pins over 320 ps at SS (up to 626.5 ps, most on
tracker broadcasts into lanes 0 and 1, and one scan input of lane 3), 145 over 150 ps on 70 nets.
The top's sign-off passes them because the views carry no limit; flat, the lane's first cell
carries the kit's 320 ps.

Two changes follow:

* ``scripts/flat_timing.tcl`` (4e7751b) counts the pins over their transition limit in each mode
  and corner and fails on any. On run top_route_12's databases it fails with 74 pins at SS in
  func (worst ``u_lane0/hold2272/A``, 627.6 ps); on run lane_route_7 it finds none in any mode
  or corner.
* ``flow/eco.tcl`` (9ee3bb7): the clock round gives every signal net whose edge at a lane pin is
  over 150 ps at SS a repeater (BUFx4f) a lane, placed just outside the lane's edge beside its
  pins and chained from the lane nearest the driver, with one more at the middle of a stretch
  longer than 120 um. The lane was closed with a BUFx2 at each input, whose edge at the pin is
  under 50 ps. On this run's routed database the round found 61 such nets and placed 137
  repeaters.

Run top_route_13: the ECO route
-------------------------------

The clock round of run top_route_13, as of run top_route_12, found 16 clock leaves over 60 ps at SS, 11
pins over the slew limit, one SRAM 3.3 ps short of its lead, and now the 61 lane nets. It changed
188 cells (legalization moved only those, at most 12.9 um), and the nets of those cells and of
every cell within two rows of them, 1,618 cells, 2,566 nets, were routed again.

Commit 9ee3bb7 retried the route at any fault count, destroying the nets within
1, 2 and 3 um of the faults after tries 1 to 3. It did not converge: try 1 stopped with DRT-1231
(``u_delay_line/g_macro[7].write_data[24]$_SDFF_PN0_/D`` without an access point, as in run
top_route_12), try 2 ended with 107 violations, try 3 (8,394 nets destroyed) stopped with
DRT-1231 on another delay-line register, and try 4 ended with 241 violations (83 cut spacing,
43 shorts, 43 metal spacing, 36 end-of-line keep-out; 74 of them in the channel between the lanes
and the north strip, most on the new repeater nets at V4 and V5, the rest among tracker and
delay-line nets). The round was dropped and the stage stopped by hand before its functional
round.

Run top_route_14: the whole level routed again
----------------------------------------------

Commit 6a6da0d replaces the retries: where the first try stops or ends with violations, the
second destroys every signal and clock wire and routes the whole level again from its guides,
as the routed stage did, with the clock nets' non-default rule restored. Every net of the
routed database has a guide (an OpenROAD session of our own counted 80,251 of 80,251).

Run top_route_14's clock round changed the same 188 cells (``eco: 188 cells changed, 1618 with
their neighbours``; no macro stood within two rows of a changed cell, so leaving macros out of
the neighbours changed nothing here). Its first try stopped with DRT-1231 on the same delay-line
pin after 15 minutes; the second destroyed the wires of all 77,872 signal and clock nets and
routed the level again from the guides in 30 min 11 s (peak 24.4 GB), and ended with 107
violations, unchanged over its last iterations: 43 cut spacing, 21 shorts, 16 metal spacing,
12 recheck, 11 end-of-line keep-out and 4 end-of-line spacing, 36 of them on M2 and 36 at V5.
The routed stage, on the same placement without the round's 188 new cells, had ended with 0.
So the faults come from the round's placement, not from the wires kept around it. Placed
against that placement (the round's legalized database, written by a session of our own that
stops before the route), the faults sit where the round put cells: the 36 at V5 lie along the
channel between the lanes and the north strip (y 134.6 to 135.7 um, about every 8 um in x, on
the repeaters' chain nets), and the shorts, spacing and recheck faults in the tracker,
correlator and ring node lie 0.6 to 8 um from the 50 leaf-buffer copies (BUFx8 and BUFx12),
among the same nets as in run top_route_12's round (``u_tracker/_03666_`` against ``net9233``
at (322.1, 147.6) um in both). The clock round was dropped again and the stage stopped by hand
in its functional round.

Diagnostic: the clock round without the leaf cuts
-------------------------------------------------

To tell the two kinds of new cells apart, a session of our own ran the clock round of commit
6a6da0d on the same routed database and parasitics, in a scratch folder, with the list of
clock leaves to cut emptied after it was reported. It placed the 137 lane repeaters, took out
the SRAM delay cell and inserted one buffer in repair (138 cells changed, 615 with their
neighbours, 816 nets routed again), and its first try routed clean (0 violations after three
iterations) in 19 minutes, with no DRT-1231. So the leaf-buffer copies are what the router could
not place wires around, and the repeaters in the lanes' edge channel route. Commit a0bcefc takes
the leaf cuts out of the ECO: the clock leaves over 60 ps at SS are only reported, and are to be
cut in the tree stage, which needs a top rebuild.

Run top_route_15: the ECO stage of commit a0bcefc
-------------------------------------------------

``make final-top`` on the same build redid the top's ECO, VT and final stages on commit a0bcefc
(the lane's ECO stage ran again and copied its routed database, as above). The clock round
changed the same 138 cells as the diagnostic session and routed clean in its first try. The
functional round started from setup -51.0 ps at SS on ``u_lane0/trk_ctl[2]`` (the broadcast
with six repeaters, two of them at the middle of stretches over 120 um) and -21.5 ps on the
tracker's ``k1_low`` registers, resized 9 cells for setup (+5.6 ps in its own estimate) and
inserted 35 hold buffers (+10.0 ps); 42 cells changed, 1,465 nets routed again, and the route
ended clean in its second iteration. The shift round had nothing to repair. VT recovery swapped
20,207 cells and made 15 faster for setup.

``signoff run signoff/amethyst_str.toml -j 8 --record`` on that build and ``make -k -j2
targets-top`` beside it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/SS: nothing fails under the pending row amethyst_str:electrical:slew/*/SS: remove the row
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 143.9 ps (at most 60), u_correlator/room[12]$_SDFF_PN0_/CLK; 41 of 7101 pins over
   SIGNOFF FAIL amethyst_str (not signed off): 26 passed; failed: electrical; open: clocks

So the transition limit at SS now passes (the drivers that missed it in run top_route_12 drive
a repeater each), and the check fails only because the pending row written for it found nothing
to hold; the row is gone since. Clock-pin slew at TT is still open, as expected with the leaf
cuts out of the ECO. Setup is met at every corner in both modes (+1.0 ps at SS), hold too
(+9.6 ps at FF func, +10.0 ps at FF scan); IR drop 1.53%, power 200.7 mW, 78,283 placed cells;
0 of 7,119 register clock pins without a rising edge in shift at SS, TT and FF (the sign-off's
``timing/scan/CORNER/sta.tsv``). The top's figures of this failing run are not recorded in
``runs/signoff.csv``, which keeps release 1.0's.

Target scripts: hold buffers 1.04% and SLVT 13.14% pass; the flat clock tree fails on core_clk
skew as before (149.4 ps at SS, 117.8 ps at TT, 99.5 ps at FF; insertion 524.4 ps at SS), and the
SRAMs lead their input registers by 71.3 ps at FF (R14 met). Flat timing: no pin over its
transition limit in any mode or corner (74 at SS in run top_route_12), setup at SS -5.6 ps into
``u_lane0/u_interp_bank/step_in[14]`` (-62.1 ps in run top_route_12; the broadcast now passes
three repeaters to lane 0, and the functional round judges it only through the lane view's
scalar constraint), and hold in scan at FF -1.2 ps at ``u_lane0/u_ring_reset_sync/stage[0]/D``
(+8.8 ps in run top_route_12; not traced); every other figure is met. The scan flush and the
power ratio were still running at the stop, so they have no figure from this run.

What is next: cut the slow clock leaves in the top's tree stage, so that the ECO needs no leaf
copies, and rebuild the top; trace the two flat misses into lane 0.
