Runs lane_route_7 and top_route_12: burst-control fixes and the scan SDC that clocks every register
=====================================================================================================

Both runs are one ``make signoff`` of commit 8d4baa0 from a clean clone with an empty build
folder, on a new machine (nothing of the earlier builds was left). Against run top_route_10 the
flow reads four changes:

* ``rtl/str_burst_ctl.sv`` (74ab78c): a descriptor's offset is 16A less the take's ``tstamp`` as
  a 12-bit signed difference, with the correlator latency applied after it in 13 bits, so a
  descriptor 2042 to 2048 clocks ahead of its burst is searched; and a burst ends once its word
  count is at or past the length limit, so ``MAX_LEN`` lowered below the running count ends it.
  No other comparison of a running count with a register value has the same form (the others
  already use ``>=`` or compare with constants).
* both scan SDCs (74ab78c, d99a8f9): the shift case sits on the scan flops' SE pins and the
  reset synchronizers' scan muxes instead of the ``scan_en`` port, so the clock gates pass both
  edges, and the scan flops' D pins are false paths in shift (``make scan-d-proof`` proves from
  the kit's Liberty that D is never captured with SE at 1, and fails on the bad cells in
  ``tests/cases/scan_d_proof``).
* ``flow/repair.tcl`` (8d4baa0): ``scan_en`` gets a port buffer. ``buffer_ports`` passes over an
  input held by case analysis, and once the scan SDC no longer held ``scan_en``, the sign-off
  saw it switch and failed ``electrical/port_buffers`` on it.
* ``flow/eco.tcl`` (8d4baa0): an ECO round with nothing to repair dates the database it copies.

Run lane_route_6: the first try
-------------------------------

A clean-clone ``make signoff`` of d99a8f9 (the SDC changes without the port buffer) built the
lane in 50 minutes. Its shift repair found 10 hold endpoints and inserted 7 buffers. Its
sign-off gave SIGNOFF FAIL on two checks: ``electrical`` (``port_buffers: 1 ports meet logic
with no buffer or pad between: scan_en``) and ``record`` (timed endpoints 15,299 against
20,140 recorded, excepted endpoints 5,307 against 442, 23 exceptions against 20, all from the
D false path). Every other check passed. The lane's ECO stage also ran a second time when make
went on to the top: its functional round had nothing to repair, and ``file copy`` kept the
routed database's date on the copy, so the copy was older than its input's stamp. Both causes
are mended at 8d4baa0. The top of that build (run top_route_11) was left running at low
priority on the old lane as a preview and was stopped in its ECO stage, before the real run's
detailed route, so that two top routes never ran together.

Run lane_route_7
----------------

``signoff run signoff/str_lane.toml --record`` on the build of 8d4baa0 gave SIGNOFF PASS with 26
checks (lock, frozen, macros, antenna, rebuilt, levels, faults and record not applicable). The
sign-off that ``make signoff`` started first failed only ``record``, on the three figures above,
which the D false path moves, so the figures were recorded.

=================================  ===========================  ===========================
figure                             lane_route_5 (eb979db)       lane_route_7 (8d4baa0)
=================================  ===========================  ===========================
setup, func, SS / TT / FF          +25.3 / +140.4 / +191.6 ps   +15.4 / +134.0 / +192.0 ps
hold at FF, func / scan            +10.4 / +3.5 ps              +9.7 / +9.7 ps
registers without a rising edge    not counted by the sign-off  0 of 4,878 (scan, every
in shift                                                        corner)
timed endpoints                    20,140                       15,299
cell area, power                   6,753.5 um2, 23.35 mW        6,753.3 um2, 23.35 mW
IR drop                            0.78%                        0.79%
=================================  ===========================  ===========================

The count of registers without a rising edge is taken from the sign-off's own timing reports
(``build/signoff/str_lane/timing/scan/CORNER/sta.tsv``, rows ``register`` with 0 in the
clocked column). Under the old scan SDC the clock table counted 4,479 of the lane's 4,878
registers without one.

``make -k targets-lane``: all six pass. Core clock skew 24.5 ps and insertion 257.4 ps at SS,
converter clock 22.0 and 199.5 ps; flat timing func setup +15.4 ps and hold +9.7 ps (FF), scan
hold +9.7 ps (FF); hold buffers 0.72%, SLVT 0.51%; 4 chains flush with no wrong bit; idle over
full-load power 17.1%.

Run top_route_12
----------------

Tree stage: lane insertion 233.8 ps at SS from the lane's views, core registers at 365.5 ps
mean. The latest lane chain came 126.1 ps after its target, so 2 delay buffers at the register
tree's root moved the core registers 76.3 ps later (441.8 ps mean); u_lane0 and u_lane3 were
then tapped with no delay buffer at 238.7 and 209.5 ps against a 208.0 ps target, u_lane1 and
u_lane2 within 7 ps of it. Repair after the tree started from setup -150.2 ps on 496 endpoints
and ended at +15.2 ps, hold +10.0 ps; the shift round repaired 7 hold endpoints (now with
every gated register clocked). Global route: no overflow (20.07% of the resources), then setup
-28.6 ps at SS on the tracker's ``k1_low`` registers and hold +9.6 ps after its repair, which
the ECO's functional round repairs on extracted parasitics.

Detailed route took 44 min 26 s on 8 threads (peak 23.0 GB) and ended with 0 violations.

ECO stage. The clock round found 16 clock leaves whose sinks see more than 60 ps at SS (up to
141.8 ps on a leaf of the correlator's squelch clock), 11 pins over their slew limit and one
SRAM 3.3 ps short of its lead; it changed 62 cells (legalization moved only those, at most
6.2 um), and the nets of those cells and of every cell within two rows of them, 1,100 cells,
1,943 nets, most of them in the tracker, were routed again. Its route stopped with
DRT-1231 in the first try and ended with 82 violations in the second (shorts and spacing on M2
and M3 between tracker signal nets), and since the script retries a route only below 50
violations, the round was dropped and the database stayed as routed. The functional round then
repaired setup from -22.1 ps (4 endpoints) and hold from +6.2 ps (26 endpoints): 41 cells
changed, 779 with their neighbours, 1,352 nets rerouted, and its route ended clean in its first
try. Under the scan SDC the routed database has 0 of its 7,119 register clock pins without a
rising edge in shift (an OpenROAD session of our own on ``6_2_route.odb``).

VT recovery and the final stage followed. ``make signoff`` then started the top's sign-off
without ``--record``; it was stopped at its start and ``signoff run signoff/amethyst_str.toml
-j 8 --record`` was run in its place on the same build and output folder, since the D false
path moves the recorded endpoint counts, as on the lane.

Sign-off: SIGNOFF FAIL, 26 checks pass, ``clocks`` and ``electrical`` fail (lock, frozen,
antenna, rebuilt, faults and record not applicable):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst place7979/Y 0.3719 ns (at most 0.32), place7968/Y 0.3556 ns (at most 0.32)
   FAIL  clocks       11 of 13 items passed
           fail slew/func/TT: 138.64 ps (at most 60), u_correlator/room[12]$_SDFF_PN0_/CLK; 41 of 7101 pins over

(and the same two items in scan). Both are what the dropped clock round repairs. The top's
figures of this failing run are not recorded in ``runs/signoff.csv``, which keeps release 1.0's.

=================================  ==============================  ==============================
figure                             release 1.0 (top_route_7)       top_route_12
=================================  ==============================  ==============================
setup, func, SS / TT / FF          +6.5 / +145.2 / +217.5 ps       +1.4 / +172.5 / +232.4 ps
hold, func / scan, worst           +6.5 ps                         +10.0 / +10.0 ps (FF)
registers without a rising edge    not counted by the sign-off     0 of 7,119 (every mode and
in shift                                                           corner)
clock-pin slew at TT               47.3 ps                         138.6 ps (41 pins over 60)
transition at SS                   315.6 ps                        371.9 ps (11 pins over 320)
IR drop                            1.47%                           1.53%
power                              200.6 mW                        200.7 mW
cells after synthesis              72,094                          72,243
=================================  ==============================  ==============================

The count of registers without a rising edge comes from the sign-off's own reports
(``build/signoff/amethyst_str/timing/MODE/CORNER/sta.tsv``, rows ``register`` with 0 in the
clocked column). The same reports name the port reference register of each clock and corner with
its arrival, which the integration notes give.

Target scripts (``make -k targets-top``): hold buffers 1.03% and SLVT 13.25% pass; the flat clock
tree fails (core_clk skew 148.5 ps at SS and 117.1 ps at TT against 100 ps, insertion 522.9 ps;
SRAM lead 62.6 ps at FF, so R14 is met; converter clocks 22.1 ps and 200.2 ps); flat timing
fails setup at SS by 62.1 ps (into ``u_lane0/u_interp_bank/phase_in[11]``), while hold is met
flat at every corner in both modes (+9.7 ps func and +8.8 ps scan at FF, every register
clocked). The scan flush, which finished after these records were first written, passes (20
chains, no wrong bit); the power ratio did not finish before the session ended, so it has no
figure from this run.

``make clock-table`` and ``make hold-report`` on this build wrote ``doc/clock_table.rst`` and
``doc/hold_closure.rst``: 0 of the lane's 4,878 and of the flat top's 26,623 register and SRAM
clock pins lack a rising edge in shift.

What is next: the ECO clock round's route must converge where the tracker is dense. Its second
try ended with 82 faults and the script does not retry above 50, so a first step is to destroy
the nets at the faults and retry at any count. The flat setup miss into lane 0 is traced in
``runs/top_route_13.rst``.
