Lane run 4: the lane rebuilt from an empty build folder
=======================================================

Run lane_route_4 rebuilt the lane from synthesis on a new machine with an empty build folder, on
the tree of commit a7e9ea6 (whose lane inputs are those of run lane_route_3 but for the
back-end changes since: the detailed-route gate, the ECO's retry after DRT-1231 and the clock
stage's hook for a level's own additions, which the lane does not have). It was made by
``make final-lane lane-views`` with the thread counts of the Makefile (6 for synthesis and
placement, 8 for the back end).

What it gave
------------

Every stage gave the figures of run lane_route_3: the ECO's functional round resized one cell
from -4.89 ps and rerouted 68 nets, and scan had nothing to repair. Detailed routing took
18 minutes 47 seconds on 8 threads and ended with 0 violations. When the clock stage was run a
second time after the hook was added to it, its database came out byte for byte the same, so
make went on from detailed routing without redoing repair and global routing.

``signoff run signoff/str_lane.toml --record`` on it gave SIGNOFF PASS (27 checks pass; frozen,
macros, antenna, rebuilt, levels, faults and record not applicable): setup +25.3 ps at SS, hold
+3.5 ps (scan, FF), 6,753.5 um2 of cells on 11,557 um2 of die, 23.35 mW. Its figures are
recorded in ``runs/signoff.csv``.

``make -k targets-lane`` on it: all six target scripts pass. Core clock skew 25.5 ps and
insertion 257.0 ps at SS, converter clock 20.0 ps and 198.5 ps; scan flush of the 4 chains
(1,612, 1,612, 1,612 and 41 flops) with no wrong bit; idle over full-load power 17.1%.
