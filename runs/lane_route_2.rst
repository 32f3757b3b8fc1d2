Lane run 2: routed lane from the current netlist
================================================

Run 1 went from placement to sign-off, but its placed database had been built from an older
synthesis than the committed RTL, so sign-off's ``equiv`` and ``rtl`` compared two different
designs. Run 2 starts from the rebuilt placement (new netlist, capture and FIFO fenced into
the southern third) and carries every fix that run 1's sign-off asked for.

What run 1's sign-off showed
----------------------------

::

   fail slew/func/SS: 4920 pins over; worst u_interp_bank/g_symbol[5].u_index_mu/position[10]$_DFF_P_/SE 193.9 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: lane_id[0], lane_id[1], ring_in_data[0], ...
   fail hold/scan/FF: -0.028707 ns (at least 0), u_ring_node/reg_addr[0]$_DFFE_PP_/QN to u_ring_node/response_data[5]$_SDFFE_PN0P_/D; 148 of 9727 endpoints miss
   fail rule/V1.M2.EN.2: 13895 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rules/Corner_Spacing/M3: 1812 in routing/violations.txt

The causes, and the fixes in run 2:

* ``scan_en`` reached its 4,883 loads on one net. ``repair_design`` and ``buffer_ports`` pass
  over a port held by case analysis, and both modes hold it. The func repair now lifts the
  case while ``repair_design`` builds its tree (495 buffers), then sets it again.
* Inputs that meet logic before a flop (ring, ``lane_id``) had no port buffer. The func
  repair now runs ``buffer_ports -inputs`` (348 buffers).
* Scan-shift hold was repaired only before routing. Setup repair at global route, which runs
  in ``func`` and cannot see shift paths, removed buffers, and routed parasitics moved the rest.
  Setup repair after the tree now keeps every buffer (``-skip_buffer_removal``), and the ECO
  round repairs ``scan`` hold as well as ``func`` on extracted parasitics.
* The ECO script extracted parasitics and then wrote the database, and extraction drops the
  router's patches. The DRC and router markers (enclosure and corner spacing on M2 and M3)
  come from the missing patches, since the router itself ended with 0 violations. Extraction
  now runs in a session of its own that writes only the SPEF, and the repair session reads it
  beside the database as routed.

Run 2 figures
-------------

Clock trees (SS, placement parasitics, mean of early and late)::

   Clock adc_clk    179.2 min   222.4 max   43.2 skew     mean 201 ps
   Clock core_clk   219.4 min   287.6 max   68.2 skew     mean 253 ps

Every gate group of ``core_clk`` lies within -16 and +14 ps of the mean, and every group of
``adc_clk`` within -10 and +15 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - clock trees
     - +41.1
     - 0
     - -143.4
     -
     -
     - 6,593
   * - repair (func, then scan)
     - +19.2
     - 0
     - +8.6 (func), +9.4 (scan)
     -
     -
     - 6,775
   * - global route, before its repair
     - -98.7
     -
     - -5.1
     - 0
     -
     -
   * - global route
     - +4.5
     - 0
     - +11.0
     - 0
     -
     - 6,793
   * - detailed route
     -
     -
     -
     -
     - 0
     - 6,793
   * - extracted, func
     - +1.6
     - 0
     - +7.7
     -
     -
     - 6,793
   * - extracted, scan
     -
     -
     - -14.4
     -
     -
     - 6,793
   * - sign-off
     - +3.8
     - 0
     - -25.3
     -
     - 0 (drc, routing)
     - 6,744 (cells)

Global route had no overflow on any layer (M3 carries most at 41%), and the router ended with
0 violations after 17 minutes. Of the SLVT share, 20,534 cells remain in SLVT, about 38%.

The scan ECO round found 10 hold endpoints (worst ``u_ring_node/response_data[1]``,
-14.4 ps at FF) and mended them with four ``HB`` cells on estimates, but its detailed route
stopped in the third pass::

   [ERROR DRT-1231] Pin u_fifo/g_word\[1\].word\[112\]$_DFF_P_/SI does not have access point

A second attempt that kept one site clear beside every new cell stopped on the same pin, so
the padding was taken out again. The final database is therefore the routed one without the
scan round, and ``make`` of ``6_3_eco.odb`` fails at that round until it is fixed.

Sign-off
--------

``signoff run signoff/str_lane.toml`` on this database::

   FAIL  slack        34 of 39 items passed
         fail output_hold/scan/SS: -0.009874 ns, u_ring_node/ring_out_valid$_SDFF_PN0_/QN to scan_out[3]; 1 of 293 endpoints miss
         fail output_hold/scan/TT: -0.019722 ns, ... to scan_out[3]; 1 of 293 endpoints miss
         fail hold/scan/TT: -0.00489 ns, u_ring_node/reg_addr[2]$_DFFE_PP_/QN to u_ring_node/response_data[1]$_SDFFE_PN0P_/D; 2 of 9767 endpoints miss
         fail output_hold/scan/FF: -0.025324 ns, ... to scan_out[3]; 3 of 293 endpoints miss
         fail hold/scan/FF: -0.014399 ns, u_ring_node/reg_addr[2]$_DFFE_PP_/QN to u_ring_node/response_data[1]$_SDFFE_PN0P_/D; 5 of 9767 endpoints miss
   FAIL  exceptions   8 of 20 exceptions have no reason (a comment of three words or more right above or after it)
   ERROR record       runs/signoff.csv has no row for str_lane
   SIGNOFF FAIL str_lane (not signed off): 24 passed; failed: slack, exceptions, record

Every layout check passed (placement, grid, routing, drc, lvs, ir), and so did equiv, rtl,
gatesim, electrical and clocks. Power was 24.7 mW on the workload. The remaining misses are
shift-mode hold on the ring node's crossings and on ``scan_out[3]``, which ends on a
``ring_clk`` flop. The next step is a scan ECO round that routes without DRT-1231, either by
destroying the wires of the nets around the reported pin as well, or by rerouting every net
from the kept guides.
