Top placement run 2: setup met at placement
===========================================

Run 1 (the first placement of the top, commit 5dd43f7) ended at -106.9 ps worst setup slack
and -11.9 ns total at SS, with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of
uncertainty. Every failing endpoint was in the tracker. Run 2 rebuilt the top from synthesis
with three changes and ends at +0.2 ps, so the placed top is now within the 48 ps bar.

What run 1 showed
-----------------

Failing endpoints below -20 ps, grouped by register (``4_place.odb`` of run 1, placement
parasitics, SS)::

   u_tracker/u_riccati/partial_low   32 endpoints  -106.9 ps  from u_tracker/u_riccati/step
   u_tracker/u_riccati/partial_mid   30 endpoints   -71.3 ps  from u_tracker/u_riccati/step
   u_tracker/k1_low, k1_high         28 endpoints   -84.5 ps  from u_tracker/innovation
   u_tracker/k1_ted_low, _high       31 endpoints   -75.9 ps  from innovation and gain_k1_ted
   u_tracker/k2_ted_low, _high       25 endpoints   -58.6 ps  from u_tracker/innovation
   u_tracker/u_riccati/innov_var     31 endpoints   -48.6 ps  from u_tracker/u_riccati/meas_2
   u_tracker/u_riccati/cov_a, b, c   73 endpoints   -43.4 ps  from u_tracker/u_riccati/partial_low

The worst path spent 290 ps decoding the 4-bit step counter into the multiplier's operand
select, before the 32 x 8 partial product. The tracker's gain multiplies lost about 150 ps on
one innovation register that fanned out to all 54 multiplier rows, through five placement
buffers and a long wire (one BUFx12f stage read 153 ps). Several paths started at an SDFHx1
driving 12 fF, with 157 ps from clock to QN, since the flow barred every scan flop but SDFHx1.

The fixes
---------

* ``str_riccati``: a one-hot copy of the step counter, shifted with it, selects the operands
  by AND-OR. The schedule and every value are unchanged.
* ``str_tracker``: each multiplier pair has its own copy of the innovation register. The copies
  are clocked through different gates of the same enable, since synthesis merges equal
  registers on one clock.
* The flow's stages allow SDFHx2 to SDFHx4, so that repair can size a scan flop for drive
  (72 of 6,990 flops were sized).

The bench passes its 12 runs unchanged, so the model and the cases stand.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - top cells after synthesis
     - setup WNS, TNS at SS
     - hold WNS
     - design area, utilization
   * - 1 (5dd43f7)
     - 76,394
     - -106.9 ps, -11,920 ps
     - +48.1 ps
     - 59,033 um2, 81%
   * - 2
     - 74,611
     - +0.2 ps, 0
     - +24.7 ps
     - 58,723 um2, 81%
