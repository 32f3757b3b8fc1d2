Integration notes
=================

Amethyst-STR (``amethyst_str``) is one hard block with four copies of the hardened lane partition
``str_lane`` inside, built in ASAP7 with signal metal on M1 to M7. It takes four converter lanes
on their own forwarded clocks at its south edge, hands the MIMO equalizer 13 symbol slots per lane
and core clock at its north edge, and is configured over an 8-bit register ring at its west edge.
These notes give what the chip needs to place, supply, time and bring up the block. Port functions
and registers are specified in the interface document, and the measured clock and hold figures are
in the clock table and the hold closure pages.

Outline and pins
----------------

The lanes stand in a south row, 0 to 3 from west to east, and the SRAMs and the top's own logic in
a strip above them. In run top_route_7 (placed and routed as run top_route_5) the die is 386.64 x 197.91 um, with a 54.5 um strip, and
the LEF of the routed run is the reference for the outline.

Every signal pin is a 0.024 x 0.192 um shape just inside the die edge, on the routing tracks. The
converter and symbol pins stand straight under and over the lane pins they connect to, so their
positions follow the lane row.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 8 10 70

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 584
     - ``adc0_*`` to ``adc3_*`` (144 data, clock and reset each), under lanes 0 to 3. A lane's
       clock and reset sit between its samples 11 and 12.
   * - north
     - M5
     - 488
     - ``sym0_*`` to ``sym3_*`` (104 data and 13 mask bits each) over lanes 0 to 3, and at the
       centre, between lanes 1 and 2, ``core_clk``, ``core_rst_n``, ``desc_valid``,
       ``desc_ready`` and ``desc_data[15:0]`` at a 0.192 um pitch
   * - west
     - M4
     - 61
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en`` and the 20
       ``scan_in`` and ``scan_out`` pairs, spread evenly from the top of the lane row to the
       north edge

The lane (88.074 x 131.22 um in run lane_route_4) has its 146 converter pins on the south edge and
its other 499 pins on the north edge, all on M5. It is placed by the top's own flow, so the chip
sees only the top's pins.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the M7 straps, 0.544 um
wide and 10.8 um apart for each net, running north to south over the die, and the chip's grid must
land on them from above. Below M7 the top has the kit's straps on M5 and M6 (5.4 um pitch) and rails on
M1 and M2. The lanes take their supply from the M7 straps on their own M6 pins, and the SRAMs on
their M4 pins, which M5 straps at 1.08 um over each SRAM reach.

The static drop budget is 1% in the lane and 2% in the top at 0.7 V. Both count from the block's
M7 pins, so the chip's own grid drop comes on top.

I/O timing
----------

The block was closed at SS, TT and FF with 5% OCV on cells and nets, 30 ps setup and 10 ps hold
uncertainty, a ``BUFx4`` driving each clock pin, a ``BUFx2`` driving every other input and 10 fF on
every output. An input delay is the time spent outside the block before the pin, an output delay
the time the outside needs after it. Budgets marked "reference" count from the clock's arrival
at the port reference register, not from the clock pin, so the chip's registers must see the
same clock within the given figures of that arrival. The reference of each clock is the top
register, outside the lanes and SRAMs, whose arrival lies nearest the mean over the top's own
registers. The sign-off picks it that way (``at_mean_arrival`` of the hand-off SDC, read in the
top's own session, where the lanes and SRAMs are macros), and flat timing picks the same
register. The converter clocks reach no top register, so their budgets count from the edge at
the pin.

.. list-table:: Port references in the sign-off of run top_route_16 (commits b6f49a0 to f1a29b2)
   :header-rows: 1
   :widths: 14 8 56 22

   * - clock
     - corner
     - reference register (clock pin)
     - arrival (ps)
   * - ``core_clk``
     - SS
     - ``u_correlator/g_lane[0].lane_sum[10][3]$_SDFF_PN0_/CLK``
     - 470.2
   * - ``core_clk``
     - TT
     - ``u_correlator/g_lane[1].lane_sum[2][2]$_SDFF_PN0_/CLK``
     - 350.2
   * - ``core_clk``
     - FF
     - ``u_correlator/g_lane[1].half_best[0][6]$_SDFF_PN0_/CLK``
     - 283.2
   * - ``ring_clk``
     - SS
     - ``u_ring_reset_sync/stage[2]$_DFF_PN0_/CLK``
     - 440.2
   * - ``ring_clk``
     - TT
     - ``u_ring_reset_sync/stage[2]$_DFF_PN0_/CLK``
     - 326.9
   * - ``ring_clk``
     - FF
     - ``u_ring_node/reg_wdata[2]$_DFFE_PP_/CLK``
     - 263.8
   * - ``scan_clk``
     - SS
     - ``u_delay_line/g_macro[8].read_address[1]$_DFF_P_/CLK``
     - 470.0
   * - ``scan_clk``
     - TT
     - ``u_correlator/g_lane[1].half_best[1][2]$_SDFF_PN0_/CLK``
     - 350.1
   * - ``scan_clk``
     - FF
     - ``u_tracker/u_riccati/pred_a[24]$_SDFFE_PN0P_/CLK``
     - 283.1

The sign-off times each corner in a session of its own and picks the reference there, so the
register differs by corner. An arrival is the midpoint of the earliest and latest arrival at
that pin with the 5% derates, as the sign-off measures it. The clock table gives, for each
corner, the mean over the top's own registers and over every register of the block. No release
has been cut from this run yet.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 28 22 10 10 30

   * - ports
     - clock and reference
     - max (ps)
     - min (ps)
     - note
   * - ``adcN_data``
     - ``adcN_clk`` at the pin
     - 430
     - 60
     - input
   * - ``symN_data``, ``symN_mask``
     - ``core_clk``, reference
     - 385
     - 0
     - output, no register at the top between lane and pin
   * - ``desc_valid``, ``desc_data``
     - ``core_clk``, reference
     - 480
     - 0
     - input
   * - ``desc_ready``
     - ``core_clk``, reference
     - 480
     - 0
     - output
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``, reference
     - 5,000
     - 0
     - input
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``, reference
     - 5,000
     - 0
     - output, from a top register
   * - ``scan_in[4l]``
     - ``adcl_clk`` at the pin
     - 240
     - 0
     - the lane chains that start on converter flops
   * - ``scan_in[4l+1]``, ``scan_in[4l+2]``, ``scan_in[16]`` to ``scan_in[18]``
     - ``core_clk``, reference
     - 240
     - 0
     - core chains
   * - ``scan_in[4l+3]``, ``scan_in[19]``
     - ``ring_clk``, reference
     - 5,000
     - 0
     - ring chains
   * - ``scan_out``
     - none
     - 960
     -
     - bound only, read by the tester in shift
   * - ``core_rst_n``, ``adcN_rst_n``, ``ring_rst_n``
     - none
     - 960
     -
     - assertion bound only, released through the block's synchronizers

``core_clk`` and each ``adcN_clk`` run at 960 ps and ``ring_clk`` at 10 ns. The converter clocks
are mesochronous to the core clock and timed as asynchronous to it, and ``ring_clk`` is
asynchronous. ``scan_en`` is held at 0 in the functional mode.

In scan shift the tester drives every clock pin from one 10 ns ``scan_clk`` with ``scan_en`` at 1,
and every input, the resets included, is timed at 3,000 ps maximum and 0 minimum against the scan
clock's arrival at its reference register (picked in the same way), as is every output.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released through three
stages in its own domain in every level, so a release takes effect 3 clocks of that domain after
the pin rises. No order between the domains is required, and each reset may come alone. A
transfer that arrives before its domain's release is not taken: a descriptor offered then must be
offered again, and a ring frame is dropped.

.. list-table:: Resets by domain
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum length
     - after the release
   * - ``ring_rst_n``
     - 4 ring clocks
     - The nodes take the first frame that begins after an idle ring clock. Registers keep their
       values through a ring reset.
   * - ``adcN_rst_n``
     - 16 clocks of ``adcN_clk``, with the clock running
     - The core side sees the release 8 to 10 core clocks later, and the top restarts the lane
       32 clocks after that. The next burst measures the lane's skew and is not forwarded.
   * - ``core_rst_n``
     - 16 core clocks
     - ``desc_ready`` rises one core clock after the release. Every register is back at its reset value, so the
       configuration must be written again, and the lanes are restarted as after a converter
       reset.

A ring access that reaches a node while its core reset is asserted waits there and is carried out
after the release. At power-up we therefore release the resets together once every clock runs,
and start the register writes after the ring release.

First burst after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset every lane starts unaligned, and after a converter reset the restarted lane
does. A burst detected while any lane is unaligned is an alignment burst: it measures the lanes'
word skew and its symbols are not forwarded (``ALIGN_COUNT`` counts it). The MAC must therefore
expect the first burst after either reset to be lost and should schedule one it can spare. The
other lanes of a burst in progress when one lane's converter is reset finish that burst normally.

Register ring
-------------

The ring carries every configuration and status access, 8 data bits and a valid bit on
``ring_clk``, in three-byte frames (header with node and read or write, address, data). It runs
from ``ring_in`` through the top's node (node 0) and lanes 0 to 3 (nodes 1 to 4) and back to
``ring_out``. Writes are answered like reads, with the value read back after the write.

Only one access may be outstanding on the whole ring. The master sends its next request only after
the response to the previous one has come back on ``ring_out``, or after its own timeout. A request
to a busy node, or a frame that meets a response on its way out, is dropped whole without a
response, so a master that breaks the rule loses frames but never corrupts a register. A request
for node 5, 6 or 7 comes back unchanged, which tells the master that no node answered. The frame
format and response times are in the interface document (section Register ring).

SRAMs
-----

The block holds nine ``fakeregfile_64x64`` (the 64-clock delay line) and one ``fakeram7_256x32``
(the ONU table) from the kit. They have only a typical timing view, which is read at every corner,
so the SDCs derate them by 10% early and late, and every figure that depends on them is an
estimate. Each SRAM is clocked ahead of its input registers so that their flat 50 ps hold needs no
buffers, which the plan requires to be at least 60 ps at FF. The kit's SRAMs have no layout, so
they stay empty cells in the GDS and must be replaced by real macros of the same size and pins,
whose hold and clock-to-output then need to be checked against these margins. The ONU table keeps
its contents through a core reset, but its entries cannot be read until they are written again.

Idle power
----------

Between bursts only capture, the delay line's write side and the correlator should toggle, and the
idle power must stay within 20% of full load. The correlator and the raw path are clocked from
16 clocks before a descriptor's search window until the burst is found or the window has passed.
While they run, only the correlator's sign history and the squelch work until a word's magnitude
sum reaches the squelch level of one word (8 ``SQ_THR``); the popcounts and peak stages start on
the second word before that one and stop again ten clocks after the correlator does. Converter
noise under that level therefore keeps the correlator's wide stages still, and ``SQ_THR`` set
for the link's noise floor is what keeps idle power low. The worst case, with the windows open
back to back and no burst, is the one measured (row ``power_ratio_top`` of the pending list while
it stands).

Open items
----------

The sign-off's pending list is the reference for what is open, with each item's figure from its
run. Release 1.0 (run release_1.0, the clean-clone build of commit 368e8c9) gives SIGNOFF PASS at
both levels. Each level gives SIGNOFF PASS on the present RTL and SDCs (runs lane_route_7 and
top_route_16; the lane from commit 8d4baa0, the top's tree stage from b6f49a0, its VT stage from
d01c531 and its finish from f1a29b2), with every register clocked in shift. The design is not
signed off: the idle power misses its 20% target (24.1%), and the top of run top_route_16 was not
built by one ``make signoff`` from a clean checkout. Flat timing across the hierarchy is met in
both modes at every corner with no pin over its transition limit, and the core clock's skew from
the top pin is 85.8 ps at SS (insertion 530.6 ps; the SRAMs' lead of design review R14 69.3 ps at
FF).

What the views do not model
---------------------------

The hand-off holds, for each level, GDS, LEF, netlist, SPEF and both SDCs, and for the lane a
Liberty view at SS, TT and FF.

* The top has no timing view of its own. It is timed from its netlist and SPEF, flat with the
  lane's netlist and SPEF in each instance or over the lane's Liberty views.
* The lane's Liberty views come from the functional SDC. They carry the lane's own clock insertion
  and no scan-mode arcs, no power and no port drivers.
* The lane's Liberty views give each input a scalar setup and hold constraint, made at an ideal
  edge, and no transition limit. A chip-level timing run over the views therefore neither flags
  a slow edge at a lane pin nor charges its cost inside the lane (on run top_route_12 an edge of
  548.6 ps at a lane pin cost 62.1 ps of setup that the views did not show). Keep the edge at
  every lane input within the kit's 320 ps at SS, and time the lanes from their netlist and SPEF
  where it is slower.
* The views also under-state the hold need at the lanes' scan inputs, by at least 10.8 ps at FF
  on run top_route_15, so time scan paths into the lanes from the lane's netlist and SPEF.
* The lane's Liberty views of release 1.0 carry no wire parasitics: the script that wrote them
  extracted the lane in the same session, and that extraction was not applied to timing. At SS
  their core_clk insertion is 187.7 ps where the lane's SPEF gives 234.1 ps, and their
  clock-to-output arcs are 46 to 188 ps short at the largest load of each table (median 108 ps;
  at FF 22 to 104 ps), by ``scripts/view_compare.py`` between the views that release 1.0's script
  and the mended script write from one lane database (run lane_route_5, the lane of the
  clean-clone rebuild of commit eb979db, whose views are the mended script's).
  Integrate release 1.0 from the lane's netlist and SPEF (as the flat timing does, which met
  setup and hold on that release) or from views written again by the mended script, which reads
  the extraction back from SPEF.
* One SPEF serves every corner, since ASAP7 has one set of extraction rules. Coupling noise,
  electromigration and dynamic drop are not analysed.
* The netlists leave out taps and fill, which have no logic, so LVS must use the GDS.
* The LEFs block every routing layer of their level over the whole outline (M1 to M7 for the top),
  so the chip cannot route over the block.
* The SRAMs are typical-only and empty in the GDS, as described above.
* The scan SDCs hold shift on the scan flops' SE pins and on the reset synchronizers' scan muxes,
  not on ``scan_en``, so that every register is clocked in shift, and the clock gates' SE and
  enable pins keep their checks. A ``scan_en`` case at the chip's level would reach the gates'
  SE, and OpenSTA then passes only their falling arc. The scan flops' D inputs are false paths in
  shift, since with SE at 1 the flop captures SI only (``make scan-d-proof`` shows it from the
  kit's Liberty).
