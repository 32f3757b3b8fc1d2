Lane placement runs 1 and 2, top placement run 3: two attempts on idle power
===========================================================================

Why
---

The idle power of the top is 24.1% of its full-load power in run release_1.0 against the 20%
target. ``scripts/power_breakdown.tcl`` on that run's databases (now with a table of the data
path by stage) puts 22 of the 28.9 idle mW in the data path that runs while a search window is
open, and the largest stage is the lanes' FIFO read side (idle, mW at TT, four lanes summed)::

    converter clock tree                   1.245
    fifo capture register                  1.338
    fifo word registers and gates          3.359
    fifo read mux, pointers, buffers       5.368
    fifo output register                   1.249
    raw input registers                    1.214
    raw input clock                        0.901
    delay line write registers             1.387
    delay line clock                       1.012
    delay line buffers, other              1.011

The FIFO reads one word of 144 bits every core clock through 8:1 multiplexers. The read
address's low bit changes every clock, so every first-level multiplexer of every bit switches
every clock, and the address bits drive 144 select inputs each through buffer trees (364
buffers in lane 0's FIFO).

What changed
------------

In run lane_place_2 the read address is replaced by a registered one-hot select, loaded with
``1 << address`` where the address register was, and the word is taken by an AND-OR over the
eight words. Each select line changes twice in eight clocks, and only the selected word's AND
gates pass data. The read order and every output are unchanged, since the select is the
address decoded one clock earlier. Run lane_place_1 is the same tree without the change.

Both runs start from a clean build folder on the tree of commit df964d0 (run lane_place_2 with
the change of branch ``lane-fifo-select``, commit e825ad6), run ``make
build/flow_str_lane/4_place.odb`` and then ``make power-ratio-lane
TARGETS_LANE_DB=build/flow_str_lane/4_place.odb``, which takes parasitics estimated from
placement (``scripts/extract.tcl``) and the bench's workload and idle activity.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - cell area (um2)
     - worst setup at placement (ps)
     - lane idle (mW)
     - lane full load (mW)
     - lane ratio
   * - lane_place_1
     - 6508
     - +97.4
     - 3.920
     - 21.700
     - 18.1%
   * - lane_place_2
     - 6475
     - +20.5 (output ``raw_data[81]`` against its port budget)
     - 3.240
     - 20.900
     - 15.5%

The change takes 0.68 mW (17%) from a lane's idle power and 0.80 mW from its full-load power.
At the top, four lanes would take the ratio of run release_1.0 from 24.1% to about 22.5%
(26.2 of 116.7 mW), which does not meet 20% alone. The worst setup path at placement moved to
an output port's budget (the output register placed farther from its pin), which the later
stages repair.

Top placement run 3: the raw input register merged into the delay line's
-------------------------------------------------------------------------

The top registers the lanes' 576 raw bits twice in a row while a search window is open: the raw
input register (``g_raw``, four clock gates) and the delay line's write register, one clock
later, whose only load is the register files. In run top_place_3 the delay line's input
register is the raw input register: it loads ``raw_data`` on the clock gate of ``raw_run``,
feeds the correlator as ``raw_word``, and the register files write it in the next edge with
``raw_run`` as the write enable and the word's tag as the address. Each word is then stored at
the same address with the same enable as before, one edge earlier, and spends 61 clocks in the
array, so ``dly_data`` is unchanged; the bench passes (20 of 20 items), and fails when the read
lead is one word off, which shows that it sees a shift of the delay line. Branch
``idle-power-next``, commit 9bc0052.

Run top_place_3 builds the top of that tree to placement (``make
build/flow_amethyst_str/4_place.odb``, with the routed lane and its views of run release_1.0),
and ``scripts/power_ratio.tcl`` and ``scripts/power_breakdown.tcl`` are run on it, with
parasitics from placement (``scripts/extract.tcl``) and the lane of run lane_place_2 in each
instance. The baseline is run release_1.0's own placed top (``4_place.odb``) with the lane of
run lane_place_1, through the same scripts. At placement no clock tree is built, so the figures
are for comparing the two only (mW at TT)::

                                       baseline   top_place_3
    idle, search window open            32.554      30.150
    full load                          113.446     110.648
    idle with no descriptor pending     25.2        24.6
    ratio (search window open)          28.7%       27.3%
    raw input registers and clock        1.409       0.000
    fifo read mux, pointers, buffers     7.092       4.635
    delay line (unit)                    3.076       2.690
    burst control (unit)                 1.118       1.986
    register bank (unit)                 1.206       1.620

Together the two changes take 2.4 mW from the idle power and 2.8 mW from the full-load power.
Part of the raw register's saving comes back in burst control, whose ``raw_run`` and tag now
drive the nine register files' write pins through buffers. Taken off run release_1.0's routed
figures (28.9 of 119.9 mW), the same changes would give about 22.7%, which misses 20%.

What limits the ratio
---------------------

While a search window is open the specification runs capture at the pins, the FIFO, the raw
input register, the delay line's write side, the correlator's sign history and the squelch on
every word (the plan's table of clocked groups by state), and all of them move converter noise
at the full word rate: 22 of the 28.9 idle mW in run release_1.0's breakdown. With no
descriptor pending the top gates its part, and the idle power is 19.5 mW, 16.3% of full load
(``scripts/power_ratio.tcl`` on run release_1.0's databases). Meeting 20% with a window open
needs the data path itself to stop on noise (for example, the delay line written and the FIFO
read only once the squelch sees energy, with the words before it kept), which changes what the
specification stores for replay and needs its review, the model and new directed runs.

What was not run: the routing and sign-off of either change, the crossing check (which needs
the routed lane), and the top's clock tree on them. The sign-off run of the bench, coverage and
mutants on the changed lane passed (bench 17 of 17 items, coverage 3 of 3, mutants 2 of 2), and
the top's bench on the merged register (20 of 20). Both changes are on branch
``idle-power-next`` and not on main, whose figures are those of the routed release build; they
join main with the next full rebuild of both levels.
