# Amethyst-STR

Amethyst-STR is the burst-mode symbol timing recovery of one upstream port of a 50G coherent PON OLT. Four converter lanes (XI, XQ, YI, YQ of a DP-QPSK signal) each deliver 24 six-bit samples per clock at 2 samples per symbol. The block finds the start of every ONU burst with a sign-bit correlator, replays the burst through a 64-clock delay line, tracks its timing with a two-state Kalman loop, and hands the MIMO equalizer up to 13 eight-bit symbols per lane per clock with a valid mask. It is built in ASAP7 at 1.042 GHz (0.96 ns) as one top, `amethyst_str`, with four copies of one hardened lane partition, `str_lane`.

![Routed top](doc/img/amethyst_str_routed.png)

The routed top of run top_route_16, cells coloured by unit: four lanes in the south row, the nine regfiles and the ONU table in the north strip with the tracker (east), correlator (west), delay line, burst control and descriptor queue around them, and the converter-data port buffers in the rows under the lanes. Global-route congestion of the top: `doc/img/amethyst_str_congestion.png` (run top_route_16); the routed lane by unit and its congestion: `doc/img/str_lane_routed.png` and `doc/img/str_lane_congestion.png` (run lane_route_4). All four are made by `make pictures` from the build's databases.

**Status.** Each level gives SIGNOFF PASS on the present RTL and SDCs (runs lane_route_7 and top_route_16). The design is not signed off: the idle power misses its 20% target (24.1%), and the top of run top_route_16 was not built by one `make signoff` from a clean checkout. Since release 1.0 (commit 368e8c9, run release_1.0) burst control searches a descriptor that comes up to 2048 clocks ahead of its burst and ends a burst once a lowered `MAX_LEN` applies (74ab78c, each with a bench case that fails on the earlier RTL), the scan SDCs of both levels hold shift on the scan flops and synchronizer muxes instead of the `scan_en` port, so that every register is clocked in shift (74ab78c, d99a8f9), `scan_en` has a port buffer (8d4baa0), and the integration notes state the register that port budgets count from, per corner. The lane (run lane_route_7, a clean-clone build of commit 8d4baa0) gives SIGNOFF PASS with 26 checks. The top (run top_route_16, rebuilt from its tree stage on that build: tree stage of commit b6f49a0, VT stage of d01c531, finish of f1a29b2) gives SIGNOFF PASS with 28 checks, with 0 of its 7,119 register clock pins without a rising edge in shift; its tree stage now cuts slow clock leaves, feeds late gated groups from higher up their branch, pads early registers and repeats lane inputs before any repair or route (`runs/top_route_16.rst`), so the flat core skew from the top pin is 85.8 ps at SS (target 100 ps, met; 130.9 ps in release 1.0), flat timing is met in both modes at every corner with no pin over its transition limit, and clock-pin slew at TT is 55.8 ps. Run records: `runs/top_route_16.rst`, and `runs/top_route_12.rst` and `runs/top_route_13.rst` for the runs between.

## Targets and measured results

Figures come from the runs named in `runs/runs.csv` and the run records beside it; sign-off figures are recorded in `runs/signoff.csv`. Run release_1.0 is the clean-clone `make signoff` of commit 368e8c9; every sign-off and target figure it gave equals that of runs lane_route_4 and top_route_7, so rows that name those runs hold for it too.

| target | limit | measured | run | status |
|---|---|---|---|---|
| bench, 12 runs | BENCH PASS | 20 of 20 items at the top and 17 of 17 at the lane with the bench and cases of commit b3b881d, 4,474 to 44,891 cycles a run, among them `reset_values`, which reads every register with a stated reset value after a core reset that follows a change of its value and resets the core in each clock of a table access (`tb/README.rst`); the sign-offs of runs top_route_16 and lane_route_7 ran the bench before that case (20 of 20 items there), release 1.0 12 of 12 runs at both levels | `--only bench,mutants` and `--only coverage` (top), `--only design,bench` and `--only mutants` (lane), each on b3b881d | met |
| valid symbols per lane per 1000 clocks | 11,990 to 12,010 | 12,000 | top_route_16 sign-off | met |
| mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 15 of 20 (75%); 14 of 20 in the top_route_16 sign-off, before `reset_values` | `--only bench,mutants` on b3b881d | met |
| mutants, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `--only mutants` on b3b881d | met |
| coverage, top, lines and branches | 90% | 96.7%, 95.5% (the same in the top_route_16 sign-off) | `--only coverage` on b3b881d | met |
| lane whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, with `--record` (the first sign-off of the run failed only `record`: the D false path of the scan SDC moves the timed and excepted endpoint counts) | lane_route_7 | met |
| lane setup slack, SS / TT / FF | 0 | +15.4, +134.0, +192.0 ps (func) | lane_route_7 sign-off | met |
| lane hold slack, func / scan, worst corner | 0 | +9.7 ps, +9.7 ps (FF) | lane_route_7 sign-off | met |
| lane static IR drop | 1% | 0.79% | lane_route_7 sign-off | met |
| lane DRC, LVS, routing | no error beyond a stock block's | 0 violations, LVS pass | lane_route_7 sign-off | met |
| lane die area | goal 11,600 um2 | 11,557 um2 | lane_route_7 sign-off | met |
| lane forwarded clock skew, insertion (SS) | 80 ps, 350 ps | 22.0 ps, 199.5 ps | clock_tree.tcl on lane_route_7 | met |
| lane core_clk skew, insertion (SS) | 100 ps, 600 ps | 24.5 ps, 257.4 ps | clock_tree.tcl on lane_route_7 | met |
| lane idle over full-load power | 20% | 17.1% | power_ratio.tcl on lane_route_7 | met |
| lane scan chains flush | every chain | 4 chains, no wrong bit | scan_flush.py on lane_route_7 | met |
| top cells of its own | plan 72,000, limit 1.5 x 72,000 | 72,243 after synthesis | top_route_16 sign-off | met |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with `--record` (release 1.0: 29 checks; `--release` 29) | top_route_16 | met |
| top setup slack, SS / TT / FF | 0 | +4.9, +182.0, +235.3 ps (func) | top_route_16 sign-off | met |
| top hold slack, SS / TT / FF | 0 | func +9.0, +16.7, +5.1 ps; scan +23.9, +16.7, +5.8 ps | top_route_16 sign-off | met |
| top static IR drop | 2% | 1.53% | top_route_16 sign-off | met |
| top DRC, LVS, routing | no error beyond a stock block's | 0 violations, LVS pass (lanes traced to their pins) | top_route_16 sign-off | met |
| top RTL comparison | proved or 64 random runs | equiv 6 of 6 items and rtl 7 of 7 pass | top_route_16 sign-off | met |
| lane views in the top | the routed lane's LEF and Liberty | 0 differences | top_route_16 sign-off (macros) | met |
| top core_clk port skew | 48 ps | 40.7 ps (SS) | top_route_16 sign-off | met |
| top clock slew at TT | 60 ps | 55.8 ps (run top_route_15: 143.9 ps on 41 of 7,101 pins) | top_route_16 sign-off | met |
| top transition at SS | 320 ps | met (electrical 13 of 13) | top_route_16 sign-off | met |
| hold buffers, share of cell area | 8% per level | lane 0.73%, top 1.00% | hold_buffer_share.tcl on lane_route_4 and top_route_16 | met |
| SLVT share of cells | 28% | lane 0.57%, top 12.99% | slvt_share.tcl on lane_route_4 and top_route_16 | met |
| core_clk flat, from the top pin | skew 100 ps, insertion 600 ps | skew 85.8 ps (SS), 73.5 ps (TT), 70.6 ps (FF), insertion 530.6 ps (SS) (release 1.0: skew 130.9 ps at SS; run top_route_15: 149.4 ps) | clock_tree.tcl on top_route_16 | met |
| forwarded clocks flat, from the top pin (SS) | skew 80 ps, insertion 350 ps | 22.1 ps, 200.2 ps | clock_tree.tcl on top_route_16 | met |
| SRAM clocks ahead of their input registers (R14) | 60 ps at FF | 69.3 ps at FF (80.4 at SS, 72.2 at TT; release 1.0: 38.7 ps) | clock_tree.tcl on top_route_16 | met |
| flat timing across the hierarchy, SS / TT / FF | 0; no pin over its transition limit | func setup +4.9, +182.0, +235.3 ps, hold func +9.0 / +16.7 / +5.1 ps, scan +23.9 / +16.7 / +5.8 ps; no pin over its limit in any mode or corner (run top_route_15: setup -5.6 ps at SS, scan hold -1.2 ps at FF; release 1.0: setup +2.6 ps, transitions not counted then); lane alone (run lane_route_7): met, no pin over | flat_timing.tcl on top_route_16 | met |
| top scan flush, top idle over full-load power | every chain; 20% | 20 chains flush with no wrong bit; 24.1% with a search window open (29.1 of 120.5 mW at TT; release 1.0: 24.3%, run top_route_1: 38.0%), 16.3% with no descriptor pending (19.6 mW) | scan_flush.py on top_route_16's first final database (before the VT stage made two clock leaf buffers SLVT; the chains are the same), power_ratio.tcl on both that and the signed-off database (the same figures) | flush met, power missed |

Run records: `runs/top_route_16.rst` (the signed-off top), `runs/lane_route_4.rst`, `runs/top_route_12.rst` and `runs/top_route_13.rst` (runs top_route_12 to top_route_15), `runs/top_route_8.rst` (the release run); earlier runs in `runs/`. The SRAMs have only a typical view, so top figures that depend on them are estimates.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model (`model/`), the RTL at full size (`rtl/`), the self-checking testbench (`tb/`, 12 runs, among them `desc_lead` and `max_len_cut` for the burst-control fixes, and `reset_values`, which reads every register of every node with a stated reset value, and two ONU table entries, after a core reset that follows a change of its value, and resets the core in each clock of a table access, so a register of the register tables that keeps its value through a core reset fails the run), constraints for both modes at both levels, the flow from synthesis to GDS at both levels (`flow/`), the whole sign-off of both levels on the present RTL and SDCs (runs lane_route_7 and top_route_16), with flat timing across the hierarchy, the core clock's flat skew and R14 met on the top, and release 1.0's sign-off of both levels. The scan SDCs clock every register in shift; the scan flops' D inputs are false paths in shift, proved from the kit's Liberty by `make scan-d-proof`, which CI runs. The integration notes give the port reference register of each clock with its arrival (`doc/integration.rst`, I/O timing).

Open, in `signoff/pending` with its figure and cause: the idle power with a search window open (`power_ratio_top`: 24.1% against 20% in run top_route_16, 24.3% in release 1.0; two further attempts are kept on branch `idle-power-next`, not laid out). Known weaknesses: the lane's timing views give each input a scalar setup and hold constraint made at an ideal edge and no transition limit, so the top's sign-off and repair see neither a slow edge at a lane pin nor its cost (flat timing does, and the top's tree stage repeats every lane input over 80 ps at SS); the views also under-state the hold need at the lanes' scan inputs (flat scan hold -1.2 ps at FF in run top_route_15 where the top's sign-off kept 9.6 ps; the tree stage now puts a hold cell on each scan input port that drives a lane directly); scan capture cycles across the converter-to-core domains are not timed by any mode; 148 of the RTL's 184 reset lines, each made an empty statement on its own, leave every bench run passing: four of them, behind `LANE_STATE`, `LANE_SKEW` and the table request, change no output, and the others, in flops that no register shows, have not been traced (`tb/README.rst`, Lost resets); the top's scan flush ran on run top_route_16's first final database, before its VT stage was run again to make two clock leaf buffers SLVT.

Hand-off: `make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, and `make manifest` lists them with their md5 (last run on runs lane_route_4 and top_route_7 at commit 7f16ac4: 15 files; not yet run on runs lane_route_7 and top_route_16). `doc/integration.rst` holds the integration notes; `doc/clock_table.rst` is generated by `make clock-table` and `doc/hold_closure.rst` by `make hold-report`, both generated from runs lane_route_7 and top_route_16, which give SIGNOFF PASS, under the present scan SDC (0 registers without a rising edge in shift at each level).

## Release notes, 1.0

Release 1.0 is commit 368e8c9, built by run release_1.0: `make signoff` from a clean clone of that commit with an empty build folder (4 h 44 min, ending with status 2 since two target scripts fail as listed below).

- Sign-off in that run: `str_lane` SIGNOFF PASS with 27 checks, `amethyst_str` SIGNOFF PASS with 29 checks. `signoff run --release` on that build: `str_lane` SIGNOFF PASS with 27 checks (the record check among them; the lock check was not applicable there, since no lock folder lies beside that clone, so the limits were not compared in that run); `amethyst_str` SIGNOFF PASS with 29 checks (lock, frozen, antenna, rebuilt and faults not applicable; the lock check for the same reason as the lane's).
- Figures: equal to those of runs lane_route_4 and top_route_7 in every figure compared (top setup +6.5 ps, hold +6.5 ps, 72,094 cells, 200.6 mW; lane setup +25.3 ps, hold +3.5 ps; the target figures above), so no figure moved.
- Closed: every check of the sign-off at both levels; the project targets for hold at every corner in both modes (each level and flat), flat setup across the hierarchy (+2.6 ps at SS), hold-buffer and SLVT shares (0.86% and 12.17% at the top), the forwarded clock trees, the scan flush of 20 chains, and the lane's idle power (17.1%).
- Open (rows of `signoff/pending`): `clock_tree_core_flat`, core clock skew from the top pin 130.9 ps at SS against 100 ps, and the SRAMs clocked 38.7 ps at FF ahead of their earliest input register against 60 ps (R14); `power_ratio_top`, idle power 24.3% of full load against 20%.
- Known fault of the 1.0 hand-off: the lane's Liberty views carry no wire parasitics (the extraction in the session that wrote them was not applied to timing). At SS their core_clk insertion is 187.7 ps where the lane's SPEF gives 234.1 ps, and their clock-to-output arcs are 46 to 188 ps short (`doc/integration.rst`, `runs/top_route_10.rst`). The top of 1.0 was placed and routed with those views and gives SIGNOFF PASS on them; its flat timing, which reads the lane's netlist and SPEF, meets setup and hold. Mended at eb979db: the view script writes the extraction to SPEF and reads it back.
- After the release, on main: the burst-control repairs, the scan SDCs that clock every register in shift and the top's new tree stage are laid out and give SIGNOFF PASS at both levels (runs lane_route_7 and top_route_16, above); no release has been cut from them yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs:

- `signoff run --only lock,design,bench,mutants` on both levels, and `--only coverage` on the top;
- the lane's flow through global placement (synthesis, floorplan, power grid, placement), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed lane and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl`, which holds the placed lane and the flow's settings to the floorplan and scan targets.
- `make scan-d-proof`, which proves from every SEQ Liberty file of the flow that an SDFH flop never captures D with SE at 1 (the reason for the scan SDCs' false path to D), and fails on the bad cells in `tests/cases/scan_d_proof`.

A clean clone passed in 17 minutes 32 seconds at commit 918dd45 with the machine otherwise idle, in 17 minutes 54 seconds at commit 8017fcb with the machine otherwise idle, in 17 minutes 48 seconds at commit 971934a with the machine otherwise idle, in 18 minutes 47 seconds at commit 989ae95 while the top's hold report and power ratio shared the machine, in 14 minutes 18 seconds at commit a0bcefc and in 19 minutes 9 seconds at commit 6a6da0d while the top's ECO (runs top_route_15 and top_route_14) shared the machine, in 17 minutes 47 seconds at commit 8d4baa0 while run top_route_12 did, and in 14 minutes 42 seconds at commit 7f16ac4 with the machine otherwise idle. `make` redoes a stage only when the content of one of its inputs changes (md5 stamps under `build/stamps`). `make signoff` builds both levels to GDS, runs the whole sign-off of each and the target scripts (`make -k targets`), and `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff`.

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
