First synthesis: cell counts and the Farrow order
=================================================

Both levels were synthesized with ORFS at the slow corner, hierarchy kept, multipliers mapped for
delay (empty adder map, ABC's delay script), RVT first with LVT and SLVT allowed. Counts are from
the flow's ``synth_stat.txt`` of commit 5dd43f7 and include buffers.

.. list-table:: Lane ``str_lane``
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - interpolator bank (13 Farrow interpolators, index and mu, window, error detector, output)
     - 45,820
     - 17,500
   * - one Farrow interpolator
     - about 3,290
     - about 1,150
   * - Mueller-Muller error detector
     - 2,002
     -
   * - capture, FIFO and raw output
     - 3,886
     - 3,500
   * - ring node and lane registers
     - 423
     - part of 3,000
   * - whole lane
     - 50,166 (49,058 logic cells at sign-off)
     - 24,000

.. list-table:: Top ``amethyst_str``, own logic (lanes as blocks)
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - correlator and squelch
     - 30,612
     - 8,500
   * - tracker (Riccati 15,084, ONU table control 2,740)
     - 35,525
     - 5,000
   * - delay-line registers and control
     - 3,968
     - 3,000
   * - burst control, descriptor queue, registers, ring node
     - about 4,400
     - 1,500
   * - whole top
     - 76,394
     - 18,000

The plan sets the Farrow order to 2 or 3, whichever comes nearer 24,000 cells per lane. Order 2
already gives about 50,000, and order 3 adds a Horner stage with one more multiply to each of
the 13 interpolators, so order 2 is kept. Order 3 was not synthesized.

Why the counts are far above the plan: the Farrow arithmetic is exact (an 18 x 8 multiply per
interpolator is most of it), the delay mapping that 0.96 ns at SS needs roughly doubles the cell
count of an area mapping (the bank alone gave 24,908 cells with a plain ``abc -D 960``), the
correlator sums 3,072 match bits every clock in 24 popcount trees, and the Riccati datapath holds
a 32 x 19 multiplier and three normalizing shifters. Nothing was padded or cut to reach a
count. The top's own logic is over the specification's size limit (1.5 x 36,000), which stands
in ``signoff/pending``.
