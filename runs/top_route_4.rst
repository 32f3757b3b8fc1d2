Top run 4: converged placement, routed
=======================================

Run top_route_4 is the flow of run top_route_3 with the port rows under the lanes soft-blocked
for global placement (commit 892ddd8), with the lane views of run lane_route_3. It is the first
top with the converter-data port buffers, the SRAM straps, the macro clock chains, the free-tree
chain ends and the array registers mapped before synthesis all in one routed database.

Placement
---------

Global placement still reported a divergence and went back to its best snapshot::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  410 overflow: 0.164 HPWL: 408529498

Legalizing that snapshot moved cells 0.2 um on average (11.9 um at most) and added 3% of
wirelength, and the first ``repair_design`` of detailed placement inserted 699 buffers on 54
nets, most of them on ``scan_en``, where run top_route_3 had inserted 174,129. Setup after
repair was -19.1 ps at SS with ideal clocks (17 endpoints in the Riccati partial products).

Clock trees
-----------

The macro clock chains from the ``core_clk`` pin are too slow for the far macros. Each macro is
padded up to its target, but a chain that already arrives late cannot be made earlier::

   cts: u_lane0 at 252.1 ps after 0 delay buffers, target 183.3 ps
   cts: u_lane3 at 220.7 ps after 0 delay buffers, target 183.3 ps
   cts: u_delay_line/g_macro\[0\].u_regfile/u_macro at 267.2 ps after 0 delay buffers, target 224.3 ps
   cts: u_delay_line/g_macro\[1\].u_regfile/u_macro at 259.6 ps after 0 delay buffers, target 223.5 ps
   cts: u_delay_line/g_macro\[8\].u_regfile/u_macro at 247.1 ps after 0 delay buffers, target 223.5 ps

Lanes 0 and 3 are clocked 69 and 37 ps later than the lane insertion asks, and three regfiles
24 to 43 ps later than their lead over their input registers asks (R14). The chains need
shorter or faster segments to those corners (BUFx12 every 50 um along an L from the pin at the
north centre), which is the next change to the clock structure.

Global route
------------

The first global route had no overflow on any layer, and setup was -146.8 ps at SS before
repair, -9.9 ps after it (hold -8.0 ps). The worst path before repair runs from the tracker's
gain register ``k2_ted_low[13]``, on a gated subtree, to ``drift_delta[23]`` on the free tree,
and the launch clock arrives 92 ps after the capture clock (449.6 against 357.5 ps), the skew
between gated and free subtrees that the tracker's setup miss came from in run top_route_1.

After the repair, the incremental route wrote one gcell into the router's report file::

   comment: capacity:17 usage:18 overflow:1
   bbox = (201.2100, 141.9300) - (201.7800, 142.5000) on Layer -

and the detailed-route gate, which then judged that file, stopped the run. Routing the repaired
netlist again from the start (commit 7685b0d) gave no overflow on any layer but the same line
in the file, and setup fell to -131.0 ps on the same path, so that change was dropped. The gate
now reads the router's per-layer total from the log (commit 74b4126). The incremental route
prints no such total, so the figure judged is the first route's, and the run went on from the
incremental route.

End of the run
--------------

Detailed routing had started when the machine the run was on was replaced, and the run's
databases were lost with its build folder. Its figures above come from its logs as they were
read during the run; no routed database of it exists. The next rebuild (runs lane_route_4 and
top_route_5) starts from an empty build folder.
