# Amethyst-STR

Amethyst-STR is the burst-mode symbol timing recovery of one upstream port of a 50G coherent PON OLT. Four converter lanes (XI, XQ, YI, YQ of a DP-QPSK signal) each deliver 24 six-bit samples per clock at 2 samples per symbol. The block finds the start of every ONU burst with a sign-bit correlator, replays the burst through a 64-clock delay line, tracks its timing with a two-state Kalman loop, and hands the MIMO equalizer up to 13 eight-bit symbols per lane per clock with a valid mask. It is built in ASAP7 at 1.042 GHz (0.96 ns) as one top, `amethyst_str`, with four copies of one hardened lane partition, `str_lane`.

![Routed top](doc/img/amethyst_str_routed.png)

The routed top: four lanes in the south row, the nine regfiles and the ONU table in the north strip, the ring and scan pins on the west edge (run top_route_1, tree of commit 87eee7c, made by `make pictures`). The routed lane is in `doc/img/str_lane_routed.png` (run lane_route_3).

**Status: the lane is signed off, the top is not.** `str_lane` gives SIGNOFF PASS (run lane_route_3 on the tree of commit 43e917f, recorded in `runs/signoff.csv`), and a clean clone at commit f556654 rebuilt it to the same final database, netlist, LEF and Liberty byte for byte (the GDS differs in its time stamps only). `amethyst_str` was last routed and signed off in run top_route_1 (SIGNOFF FAIL), and every open item stands in `signoff/pending` with its figure. The flow has since been changed for the top's misses (runs top_route_2 and top_route_3, neither routed); see below.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and the run records beside it.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench, 12 runs | BENCH PASS | 12 of 12 pass at both levels | signoff bench, ffcf4dd | met |
| valid symbols per lane per 1000 clocks | 11,990 to 12,010 | 12,000 | signoff bench, ffcf4dd | met |
| mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff mutants, ffcf4dd | met |
| mutants, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | lane_route_3 sign-off, 43e917f | met |
| coverage, top, lines and branches | 90% | 96.4%, 95.5% | signoff coverage, ffcf4dd | met |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | lane_route_3 sign-off, 43e917f | met |
| lane setup slack, SS / TT / FF | 0 | +25.3, +140.4, +191.6 ps | lane_route_3 sign-off, 43e917f | met |
| lane hold slack, func, SS / TT / FF | 0 | +25.2, +21.7, +10.4 ps | lane_route_3 sign-off, 43e917f | met |
| lane hold slack, scan, SS / TT / FF | 0 | +28.3, +13.4, +3.5 ps | lane_route_3 sign-off, 43e917f | met |
| lane static IR drop | 1% | 0.78% (5.5 mV) | lane_route_3 sign-off, 43e917f | met |
| lane DRC, LVS, routing | no error beyond a stock block's | 0 violations, LVS pass | lane_route_3 sign-off, 43e917f | met |
| lane utilization | 58% | 61.3% routed (57.2% at global placement) | lane_route_3 sign-off | over plan |
| lane forwarded clock skew, insertion (SS) | 80 ps, 350 ps | 20.0 ps, 198.5 ps | clock_tree.tcl on lane_route_3 | met |
| lane core_clk skew, insertion (SS) | 100 ps, 600 ps | 25.5 ps, 257.0 ps | clock_tree.tcl on lane_route_3 | met |
| hold buffers, share of cell area | 8% per level | lane 0.73%, top 1.13% | hold_buffer_share.tcl on lane_route_3, top_route_1 | met |
| SLVT share of cells | 28% | lane 0.57%, top 16.27% | slvt_share.tcl on lane_route_3, top_route_1 | met |
| idle over full-load power | 20% | lane 17.1% (4.13 of 24.2 mW, TT), top 38.0% (46.5 of 122.5 mW, TT) | power_ratio.tcl on lane_route_3, top_route_1 | lane met, top missed |
| scan chains flush | every chain | lane 4 chains, top 20 chains, no wrong bit | scan_flush.py on lane_route_3, top_route_1 | met |
| lane cells | plan 48,000 to 50,000, limit 1.5 x 48,000 | 49,058 logic cells | lane_route_3 sign-off | met |
| lane die area | goal 11,600 um2 | 11,557 um2 | lane_route_3 sign-off | met |
| top cells of its own | plan 72,000, limit 1.5 x 72,000 | 71,629 after synthesis (74,597 in top_route_1) | synthesis at 1467114 | met |
| top placed setup slack at SS | -48 ps | +0.2 ps, ideal clocks | top_place_2, 678acb8 | met |
| top whole sign-off | SIGNOFF PASS | FAIL: 9 checks pass; slack, size, electrical, clocks, macros, lvs, ir and rtl fail on their own; the rest failed only on pending rows written before the top was routed, since rewritten | top_route_1 sign-off, 87eee7c | open |
| top setup slack, SS / TT / FF | 0 | -23.1, +164.4, +216.0 ps | top_route_1 sign-off, 87eee7c | missed |
| top hold slack, func / scan, worst corner | 0 | -0.9 ps, -1.4 ps (FF) | top_route_1 sign-off, 87eee7c | missed |
| top static IR drop | 2% | 2.67% VDD, 2.57% VSS | top_route_1 sign-off, 87eee7c | missed |
| top DRC, routing | no error beyond a stock block's | 0 DRC violations, 0 router violations | top_route_1 sign-off, 87eee7c | met |
| top LVS | pass | one short into u_lane1, against a lane LEF newer than the routing | top_route_1 sign-off, 87eee7c | missed |
| core_clk flat, from the top pin (SS) | skew 100 ps, insertion 600 ps | skew 190.2 ps (116.8 ps at FF), insertion 521.6 ps | clock_tree.tcl on lane_route_3 and top_route_1 | skew missed |
| SRAM clocks ahead of their input registers (R14) | 60 ps at FF | -23.1 ps at FF (-28.2 ps at SS, regfile 2) | clock_tree.tcl on top_route_1 | missed |
| flat timing across the hierarchy | 0 | setup -133.0 ps (SS), hold -78.8 ps func and -226.2 ps scan | flat_timing.tcl on lane_route_3 and top_route_1 | missed |
| top RTL comparison | proved or 64 random runs | 1,107 registers differ (top_route_1); pass on the placed netlist of 1467114 | signoff --only rtl, top_route_3 global placement | routed top open |

The lane figures were taken on the tree of commit 43e917f (lane sign-off recorded in `runs/signoff.csv` at e58460b), the top's on the tree of 87eee7c, and the top's power and scan flush on the same databases after commit 38a7c17 (`runs/top_route_1.rst`). Run records: `runs/top_place_2.rst`, `runs/lane_route_3.rst`, `runs/top_route_1.rst`, `runs/top_route_2.rst`, `runs/top_route_3.rst`. The SRAMs have only a typical view, so top figures that depend on them are estimates.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`, R1 to R17 and S1 to S6, each with its test), the bit-exact reference model (`model/`), the whole RTL at full size (`rtl/`, frozen at 678acb8 as `doc/plan.rst` states), the self-checking testbench with 12 runs (`tb/`), the four-state reset run, constraints for both modes at both levels (`constraints/`), the flow from synthesis to GDS at both levels (`flow/`), the lane's sign-off (SIGNOFF PASS), the placed top's setup bar, coverage in CI, and the `make signoff` and `make handoff` targets.

Open, each in `signoff/pending` with its figure from run top_route_1: the top's setup (-23.1 ps) and hold (-1.4 ps); port buffers on the converter data and 15 slow pins; clock port skew and slew, and the SRAMs' early clock (R14); the lane LEF and the short it brings; the top's IR drop; the RTL comparison; flat timing across the hierarchy; and the top's idle power, 38.0% of full load against 20%, since the correlator searches on converter noise whenever a search window is open (20.3 mW), which only a change of the correlator can meet.

Changed in the flow since run top_route_1, not yet in a routed top: top arrays are mapped to registers before synthesis, so that the RTL comparison pairs the right bits (it passes on the placed netlist); the converter data are buffered in three rows under the lanes; the SRAMs get M5 straps at 1.08 um; lanes and SRAMs are clocked from BUFx12 repeater chains of their own at the `core_clk` pin and padded to their targets (SRAMs within 8 ps of 130 ps before their input registers at SS after the tree), and gate groups are padded to the registers' mean; core scan chains start and end on free-tree flops; the ECO retries its detailed route after DRT-1231; and the strip is 54 um with soft blockages in the side channels, since at 47 um the tracker spilled down those channels and missed setup by 287 ps at global route (run top_route_2).

Run top_route_3 stopped in detailed placement, where `repair_design` buffered almost every net. The cause was its global placement, which had diverged (GPL-1010 after 5,000 iterations, overflow 0.36, 7,700 cells on top of the macros); with the port rows under the lanes soft-blocked like the side channels, the next run's repair inserted 699 buffers on 54 nets (`runs/top_route_3.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs:

- `signoff run --only lock,design,bench,mutants` on both levels, and `--only coverage` on the top;
- the lane's flow through global placement (synthesis, floorplan, power grid, placement), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed lane and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl`, which holds the placed lane and the flow's settings to the floorplan and scan targets.

A clean clone took 11 minutes 45 seconds at commit e735a59 (14 minutes 12 seconds at 1f17890 while a top run shared the machine). `make` redoes a stage only when the content of one of its inputs changes (md5 stamps under `build/stamps`). `make signoff` builds both levels to GDS, runs the whole sign-off of each and the target scripts (`make -k targets`), and `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff`.

Tools the project needs, all on the `chip` machine: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with numpy for the model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, run list (`tb/README.rst`) and the macros' simulation models |
| `model/` | reference model and the case generator |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own target checks (`scripts/README.rst`) |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
