Lane infrastructure
===================

Each lane takes its converter's words on the converter's forwarded clock, moves them into
``core_clk`` through a flop FIFO and carries one node of the register ring. This section
describes the capture and FIFO, the lane's resets, the ring node that the top uses as well, and
the lane registers.

Capture and FIFO
----------------

The 144 converter pins feed a capture register on ``adc_clk``. Every ``adc_clk`` edge writes the
captured word into one of eight word registers of 144 bits. Each word register has its own clock
gate, which is open only in the clock in which the write pointer selects it, so a word register
sees one edge in eight. The write pointer is kept in binary and, in a register of its own, in
Gray code. The Gray pointer crosses into ``core_clk`` through a three-stage synchronizer.

The read side has no empty or full test. A start sets the read pointer once, and from then on one
word is read in every core clock. Both clocks have the same frequency, so the distance between
writes and reads stays where the start put it. The read address is the read pointer plus the
sign-extended ``lane_skew``. The word read goes through a core-domain output register to
``raw_data``, and ``raw_valid`` comes from the same register stage.

FIFO start and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

``fifo_start`` is a one-clock pulse that is taken into the lane's input register. In the next
clock the read pointer loads the synchronized write pointer minus 1. The first word and
``raw_valid`` follow one clock later, at the second core edge after the edge that samples
``fifo_start``.

To see where this leaves the FIFO, we count core edges from the edge m that samples
``fifo_start``. The pointer used at edge m+1 is the write count that the synchronizer's first
stage sampled at edge m-2. A count S means that words 0 to S-1 have been written, the newest
within the core period before edge m-2. The first read, at edge m+2, takes word S-1. If the adc
edges lag the core edges by a fraction f of a period (0 <= f < 1), that word was written 5 - f
core periods before it is read, and words S to S+3 were written in the meantime. Just after each
read the FIFO therefore holds 4 words that are written and not yet read, and the adc edge in the
same core period brings this to 5. The phase only sets how long each of the two states lasts.
When an adc edge falls on a core edge the synchronizer may resolve either way, and the word read
is then 4 or 5 periods old.

The pointer is moved back by a single word because it is already four core clocks old at the
first read. Moving it back by 4 words would read a word 8 - f periods old, from the slot that the
write side is about to overwrite.

A lane skew of s words moves every read by s words. The word read is then 5 - f - s periods old,
and the occupancy lies between 4 - s and 5 - s words, or between 3 and 6 over all skews.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``lane_skew``
     - age of the word at its read
     - unread words just after a read, and before the next one
   * - 2'b11 (-1)
     - 5 to 6 core periods
     - 5 and 6
   * - 2'b00 (0)
     - 4 to 5 core periods
     - 4 and 5
   * - 2'b01 (+1)
     - 3 to 4 core periods
     - 3 and 4

The value 2'b10 is not used. At every skew the word read was written at least 3 core periods
before the read edge and is overwritten no earlier than 2 periods after it, so the paths from the
word registers to the ``raw_data`` register are constrained to one core period and still leave a
full period of margin. For the same reason, a drift of the converter clock's phase by up to one
core period after a start does not cost a word.

Lane skew
~~~~~~~~~

``lane_skew`` is registered at the lane input and added to the read pointer in every clock.
Changing it from 0 to +1 skips one word, and changing it from 0 to -1 repeats one word. The top
changes it only between bursts, after the correlator has found the lane's preamble one word early
or late. The skew in use can be read in ``STATUS``.

Converter reset seen by the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_in_reset`` is the lane's converter reset as the core domain sees it. ``adc_rst_n`` passes
through a reset synchronizer on ``core_clk``, which asserts at once and releases on the third
edge. ``adc_in_reset`` rises at the first core edge after ``adc_rst_n`` falls, and ``raw_valid``
falls at the same edge.

After the release, ``adc_in_reset`` stays high until a word written after the reset is visible
through the pointer synchronizer. A start taken earlier would load a pointer that the reset had
held at zero, and the reads would then run right behind the writes. ``adc_in_reset`` therefore
falls at the 8th to 10th core edge after ``adc_rst_n`` rises. It is also high during a core reset
and falls at the 5th or 6th core edge after ``core_rst_n`` rises.

While ``adc_in_reset`` is high, ``raw_valid`` is low and ``fifo_start`` is ignored. The lane
never starts by itself. After every converter reset and every core reset the top must send
``fifo_start`` once ``adc_in_reset`` has fallen, and set the lane's skew again from the next burst.

A converter reset clears every word register, so no word written before it reaches ``raw_data``
afterwards. A start that follows the fall of ``adc_in_reset`` closely may read up to two cleared
words (all zeros) before the first converter word.

Resets
------

The lane synchronizes each of its three resets in its own domain with ``str_reset_sync``
(asynchronous assertion, release on the third edge). A fourth synchronizer brings ``adc_rst_n``
into ``core_clk`` for ``adc_in_reset``. Every other flop has a synchronous reset from its domain's
synchronized reset, and every clock gate is held open while its domain is in reset, so gated
groups are reset like the rest. The pointer and handshake synchronizers have no reset, because
their sources are reset and they flush within three clocks. The ring node's request registers
have no reset either, so that a ring reset can never change them while the core side uses them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - clears
     - keeps running
     - afterwards
   * - ``adc_rst_n``
     - capture register, word registers and write pointers. Raises ``adc_in_reset``, drops
       ``raw_valid`` and stops the read side.
     - core-domain logic, ring node, lane registers
     - the top sends ``fifo_start`` after ``adc_in_reset`` falls
   * - ``core_rst_n``
     - read side and ``raw_data`` register, lane input registers, interpolator bank, lane
       registers, core side of the ring handshake
     - write side, ring forwarding
     - ``adc_in_reset`` falls 5 or 6 clocks after the release, and the top then starts the lane
   * - ``ring_rst_n``
     - ring side of the node (frame position, request and response state, output register)
     - registers (they keep their values), FIFO, interpolator bank
     - the node takes the first frame that begins after an idle ring clock

Each synchronized reset is released 3 clocks of its domain after the pin rises. A transfer that
arrives before then is not accepted. A start is ignored, and a ring frame is dropped.

The minimum lengths below are those of the specification. The right-hand column gives what the
lane itself needs, which is well inside them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - minimum length
     - needed by the lane
   * - ``adc_rst_n``
     - 16 adc clocks, with ``adc_clk`` running
     - one adc edge to clear the write side, and three core clocks for the cleared pointer to pass
       the synchronizer before the core-side release
   * - ``core_rst_n``
     - 16 core clocks
     - one core edge, which clears every core flop of the lane, gated groups included
   * - ``ring_rst_n``
     - 4 ring clocks (more than 16 core clocks)
     - one ring edge, since the ring side waits for the acknowledge to fall before it raises a new
       request

Register ring
-------------

The register ring is a byte-wide chain with a valid bit on ``ring_clk``. It runs from ``ring_in``
through the top's node, then lanes 0 to 3, and through the top's output register to ``ring_out``.
Every node is an ``str_ring_node``. Its ring side runs on ``ring_clk``, and its register side runs
on ``core_clk`` beside the registers of the block that owns it.

Frames
~~~~~~

A frame is three bytes in three consecutive ring clocks with ``ring_*_valid`` high. Frames may
follow each other without a gap. A node finds frame boundaries by counting bytes from the first
valid clock after an idle one.

====  =====  ===========================================================================
byte  bits   content
====  =====  ===========================================================================
0     7      1 in a response, 0 in a request
0     6      1 for a write, 0 for a read (a response repeats the request's value)
0     5:3    zero
0     2:0    node (0 for the top, lane_id + 1 for a lane)
1     7:0    register address
2     7:0    write data in a request (ignored in a read), register value in a response
====  =====  ===========================================================================

A node forwards every frame that is not a request for itself, responses included whatever their
node field, to its output register one ring clock later and unchanged. A request for the node is
taken off the ring. A request for node 5, 6 or 7 passes every node and leaves on ``ring_out``
unchanged, which tells the master that no node answered.

Access handshake
~~~~~~~~~~~~~~~~

A request that has been taken off the ring is carried into ``core_clk`` by a four-phase handshake.
The ring side raises its request flag when it takes the last byte, holds the write bit, address
and data in registers, and keeps the flag high until the acknowledge comes back. The register side
then drops the acknowledge once it sees the request flag low. The node counts as busy until the
acknowledge has fallen again on its ring side, 3 ring clocks after the request flag falls, which is
the clock in which the response's last byte leaves. A new request therefore never meets the
acknowledge of an old one, even after a ring reset, and a master that waits for the response
cannot reach a busy node.

For an idle ring, with the last request byte taken at ring edge r, the measured timing is as
follows.

===========================================================  ===========================================
event                                                        time
===========================================================  ===========================================
last request byte taken, request flag raised                 ring edge r
``reg_strobe`` high for one core clock                        3 to 4 core clocks after the request flag
``reg_rdata`` sampled, acknowledge raised                    2 core edges after the strobe rises
acknowledge through the 3-stage synchronizer                 ring edge r+3
response pending                                             ring edge r+4
response header on the node's output                         ring edge r+5 (r+6 if the acknowledge
                                                             misses edge r+1)
===========================================================  ===========================================

A lane node thus sends its response header 7 ring clocks after the request's header entered it,
and the remaining two bytes follow directly.

The register side offers the owning block the interface below.

==============  ===  =========================================================================
signal          dir  meaning
==============  ===  =========================================================================
``reg_strobe``  out  one core clock per access
``reg_write``   out  the access is a write
``reg_addr``    out  register address
``reg_wdata``   out  write data
``reg_rdata``   in   value of the register at ``reg_addr``, read by the node after the strobe
``reg_ready``   in   the owner's access is complete and ``reg_rdata`` may be sampled (tied high
                     in a lane)
==============  ===  =========================================================================

``reg_write``, ``reg_addr`` and ``reg_wdata`` come straight from the ring-side registers. They are
stable from at least three core clocks before ``reg_strobe`` until the response has left, so the
owner may use them in the strobe clock and later. The node samples ``reg_rdata`` in the first core
clock after the strobe in which ``reg_ready`` is high. A write therefore returns the value read
back after the write. An owner that needs more time holds ``reg_ready`` low from the clock after
the strobe. The paths from the request registers into the owner, and from the node's response
register to its ring output register, carry held data across clocks and are constrained to one
core period.

Response slot
~~~~~~~~~~~~~

The node sends its response in the first ring clock after the acknowledge in which it has no frame
byte to forward, and the three bytes leave in consecutive clocks. While a response is leaving, a
frame whose header reaches the node is dropped whole. Under the rule below this cannot happen,
because no other frame is on the ring while an access is open.

One outstanding access
~~~~~~~~~~~~~~~~~~~~~~

Only one access may be open on the whole ring. The master sends its next request only after the
response to the previous one has come back on ``ring_out``, or after its own timeout. If a master
breaks this rule, frames are lost but never cut or merged:

* a request for a node that is still busy, from taking the previous request until that access's
  acknowledge has fallen after its response, is taken off the ring and dropped without a response,
* a frame whose header reaches a node while that node sends a response is dropped whole.

A register never sees a partial access, and the master finds the loss by its timeout.

Resets and the ring
~~~~~~~~~~~~~~~~~~~

A ring reset cuts any frame that a node is forwarding or sending at that moment, and the master
discards frames shorter than three bytes. An access whose request flag was already raised may still
be carried out by the register side, but its response is lost, so the register holds either its old
or its new value and never a mixture. After the release the node takes the first frame that begins
after an idle ring clock. A header in the first ring clock after the synchronized release is taken
when the input was idle before it, and the bytes of a frame that the release cut are dropped.

During a core reset an access waits at the node and is carried out after the release. If the reset
falls between the strobe and the acknowledge, the access is carried out again after the release.
The lane registers have no read side effects, so only the response time changes. A response that is
already leaving when a core reset starts may carry zero as its data byte.

Lane registers
--------------

The lane's node has the number ``lane_id`` + 1. Its registers live in the core domain and are reset
by the core reset only.

=======  ===============  ==========  =========================================================================
address  name             access      content
=======  ===============  ==========  =========================================================================
0x00     ``LANE_ID``      read only   [1:0] ``lane_id``
0x01     ``STATUS``       read only   [0] running (the read side has started), [2:1] lane skew in use
                                      (two's complement), [3] ``adc_in_reset``
0x02     ``START_COUNT``  read only   starts taken since the last core reset, modulo 256
0x03     ``SCRATCH``      read/write  free for software, reset to zero
=======  ===============  ==========  =========================================================================

Bits not listed read as zero. Other addresses read as zero and ignore writes. A write to a
read-only register changes nothing and is answered with the register's current value.
