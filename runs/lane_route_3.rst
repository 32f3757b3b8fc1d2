Lane run 3: scan-shift hold closed at the tree, VT recovery on the routed lane
=============================================================================

Run 2's sign-off failed only on scan-shift hold, and its scripted ECO round stopped with
DRT-1231. Run 3 rebuilt the lane from synthesis with the flow of commits 8e49335 and 43e917f
and passes every check of its sign-off but the record of run 2's figures.

What run 2 showed
-----------------

The five hold misses in scan mode at FF were all from ``ring_clk`` flops into ``core_clk``
flops (``u_ring_node/reg_addr`` to ``u_ring_node/response_data``) and from the ring chain's
last flop to ``scan_out[3]``::

   fail hold/scan/FF: -0.0253 ns, u_ring_node/ring_out_valid$_SDFF_PN0_ to scan_out[3]
   u_ring_node/reg_addr[2]$_DFFE_PP_ to u_ring_node/response_data[1]$_SDFFE_PN0P_   -14.4 ps

In shift, one scan clock drives every tree. The ring tree reached its registers at 35 ps
and the core tree at 155 ps (FF), so a ring flop launched 120 ps before the core flop that
captured it. In function these paths cross domains and have no hold check. Hold buffers from
the ECO could not be routed, because a new buffer took the access points of the SI pin of its
neighbour ``u_fifo/g_word[1].word[112]`` (DRT-1231 on a net that no edit touched).

The fixes
---------

* The tree stage puts buffers at the ring root until the ring registers arrive within 15 ps of
  the core registers' mean (8 buffers at SS). The cause goes away, and the ECO had nothing to
  repair in scan mode.
* The ECO reroutes the nets of every cell within two rows of a changed cell, so that a pin
  whose access a new cell changes is routed again.
* Output ports get buffers (``scan_out[3]`` met a flop output with none).
* A VT-recovery stage on the routed database swaps signal cells with slack to spare to higher
  thresholds, keeping 25 ps of setup at SS in func, hold at FF in both modes, and 20 ps under
  the transition limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - notes
   * - repair (placement parasitics)
     - +18.2 ps
     - +10.3 ps func, +10.5 ps scan
     - 53,938 cells, 6,801 um2
   * - global route, after repair
     - +10.8 ps
     - +11.6 ps
     - no overflow
   * - detailed route
     -
     -
     - 19 minutes on 8 threads, 0 violations at the end
   * - ECO (extracted)
     - -4.9 ps before, repaired
     - +10.4 ps func, +7.5 ps scan
     - one cell changed, 68 nets rerouted, scan had nothing to repair
   * - VT recovery
     - +35.4 ps to +25.3 ps
     - +10.4 ps func, +7.5 ps scan
     - 25,758 cells swapped, SLVT 41.9% to 0.6%
   * - sign-off
     - +25.3 ps
     - +3.5 ps
     - every check passes but the record of run 2 (slack and power moved)
