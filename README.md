# Amethyst-STR

Amethyst-STR is the burst-mode symbol timing recovery of one upstream port of a 50G coherent PON OLT. Four converter lanes (XI, XQ, YI, YQ of a DP-QPSK signal) each deliver 24 six-bit samples per clock at 2 samples per symbol. The block finds the start of every ONU burst with a sign-bit correlator, replays the burst through a 64-clock delay line, tracks its timing with a two-state Kalman loop, and hands the MIMO equalizer up to 13 eight-bit symbols per lane per clock with a valid mask. It is built in ASAP7 at 1.042 GHz (0.96 ns) as one top, `amethyst_str`, with four copies of one hardened lane partition, `str_lane`.

![Placed top](doc/img/amethyst_str_placed.png)

The placed top: four lanes in the south row, the nine regfiles and the ONU table in the north strip, the ring and scan pins on the west edge (top placement of commit 5dd43f7 with the flow's later edits, made by `make pictures`). The routed lane is in `doc/img/str_lane_routed.png` (run lane_route_2).

**Status: not signed off.** No level has given SIGNOFF PASS yet. The RTL, testbench, model and constraints are complete at full size, both levels are placed, and the lane is routed to GDS. Every open item stands in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv`; the run and commit are given for each. The lane's sign-off figures were taken on the tree of commit c93fa75, whose `runs/signoff.csv` records them.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| bench, 12 runs | BENCH PASS | 12 of 12 pass, 2.5 s | signoff bench, e27ce49 | met |
| valid symbols per lane per 1000 clocks | 11,990 to 12,010 | 12,000 | signoff bench, e27ce49 | met |
| mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff mutants, e27ce49 | met |
| mutants, lane (all, control) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, e27ce49 | met |
| coverage, lines and branches | 90% | 96.5%, 95.6% | signoff coverage, e27ce49 | met |
| lane whole sign-off | SIGNOFF PASS | FAIL: 25 of 26 checks pass, slack fails | lane_route_2 signoff, c93fa75 | open |
| lane setup slack, SS / TT / FF | 0 | +3.8, +132.8, +196.7 ps | lane_route_2 signoff, c93fa75 | met |
| lane hold slack, func, SS / TT / FF | 0 | +15.6, +15.3, +9.8 ps | lane_route_2 signoff, c93fa75 | met |
| lane hold slack, scan, SS / TT / FF | 0 | -9.9, -19.7, -25.3 ps | lane_route_2 signoff, c93fa75 | missed |
| lane static IR drop | 1% | 0.68% (4.7 mV) | lane_route_2 signoff, c93fa75 | met |
| lane DRC, LVS, routing | no error beyond a stock block's | 0 violations, LVS pass | lane_route_2 signoff, c93fa75 | met |
| lane forwarded clock skew, insertion (SS) | 80 ps, 350 ps | 24 ps, 217 ps | clock_tree.tcl on lane_route_1 | met |
| lane core_clk insertion (SS) | about 250 ps (plan) | 285 ps, skew 43 ps | clock_tree.tcl on lane_route_1 | met |
| core_clk flat skew, insertion | 100 ps, 600 ps | not measured (top has no tree) | | open |
| hold buffers, share of cell area | 8% per level | lane 1.0%, top not repaired | hold_buffer_share.tcl on lane_route_1 | lane met |
| SLVT share of cells | 28% | lane 39.4%, top 33.8% (placed) | slvt_share.tcl on lane_route_1, top placement | missed |
| idle over full-load power | 20% | 17.9% (lane, placed parasitics, TT) | power_ratio.tcl on lane_route_1 repair | estimate |
| lane utilization | 58% | 57.2% at global placement | check_floorplan.tcl in CI, 2b5c1d4 | met |
| lane cells | plan 24,000 | 49,058 logic cells | lane_route_1 signoff (size passes) | over plan |
| top cells of its own | plan 18,000, limit 54,000 | 76,394 after synthesis | top synthesis, 5dd43f7 | missed |
| top placed setup slack at SS | -48 ps (5% of the period) | -107 ps, ideal clocks | top placement, 5dd43f7 | missed |
| scan chains flush | every chain | lane 4 chains, top 20 chains, no wrong bit | scan_flush.py on lane_route_1 and top placement | met |
| top static IR drop | 2% | not measured | | open |
| top DRC, LVS | no error beyond a stock block's | not run, top not routed | | open |

Run lane_route_1 rested on a placement built from an older synthesis than the committed RTL; run lane_route_2 rebuilt it from the current netlist and is recorded in `runs/lane_route_2.rst`. The target-script figures marked lane_route_1 were taken on that earlier database. The SRAMs have only a typical view, so top figures that depend on them are estimates.

## What is closed and open

Closed at this commit: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`, findings R1 to R17 and the second review's S1 to S6), the bit-exact reference model (`model/`), the whole RTL at full size (`rtl/`), the self-checking testbench with 12 runs (`tb/`), the four-state reset run, constraints for both modes at both levels (`constraints/`), synthesis and the flow's own stages through placement at both levels, and the lane through clock tree, repair, routing and GDS.

Open: routing, views and GDS of the top; a whole sign-off run of the top; the top's placed setup slack and size; the lane's scan-shift hold (the scripted ECO round stops with DRT-1231); the SLVT share at both levels; flat timing and the core clock tree across the hierarchy; static IR drop; the `make signoff` target; RTL freeze. Each stands in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs:

- `signoff run --only lock,design,bench,mutants` on both levels;
- the lane's flow through global placement (synthesis, floorplan, power grid, placement), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed lane and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl`, which holds the placed lane and the flow's settings to the floorplan and scan targets.

On this machine a clean clone took 14 to 19 minutes with 15 cores (856 s at commit f3c6fbe). The flow and target scripts are run by `make place-lane`, `make place-top`, `make lane-views`, the back-end targets of `flow/backend.mk` and `make -k targets` (`scripts/targets.mk`).

Tools the project needs, all on the `chip` machine: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with numpy for the model.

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
