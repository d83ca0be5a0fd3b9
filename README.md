# Marne-RPL

Marne-RPL is the link-layer replay and sublink failover engine of one
1.6 Tb/s scale-up port, in ASAP7 at 1.0 GHz. It runs eight sublinks of two
106.25 Gb/s lanes, each with its own sequence numbers and a replay window of
32 flits, and moves the unacknowledged flits of a failed sublink to a
survivor with nothing lost, duplicated or reordered. It is built as two
levels: the hardened partition `rpl_sublink`, placed eight times, and the top
`marne_rpl` with eight 256x256 replay SRAMs, two 256x34 map SRAMs and the
port-wide logic.

![Placed rpl_sublink partition](runs/rpl_sublink_placement.png)

**Status: not signed off.** The partition has been through its clock tree
and global route at full size, with every clock met at placement and within
12 ps after the tree. Its detailed route does not converge in a session
(22,998, 3,241 and 2,136 violations after three passes of about an hour
each, mostly on M2 and M3, and a fourth pass at the same pace), so it was
stopped twice (D2, D4). The top level has been placed, trial-routed and
given a clock tree, and is far from its targets. Its RTL now captures the
APB request in the core domain, gives each partition its own survivor
select bit and answers a port restart for each sublink, and synthesizes to
51,185 cells against a bar of 34,000. No `signoff` run of a whole level has
been made, RTL freeze has not been declared, and the open items are listed
below and in `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column, which
`runs/runs.csv` lists with their commits. Figures that rest on the
typical-only fakeram7 views or on the partition's views from its placed
database are estimates.

| Target                                   | Limit                     | Measured                                   | Run                                            |
|------------------------------------------|---------------------------|--------------------------------------------|------------------------------------------------|
| Throughput, least sublink and direction  | at least 829 words / 1,000 cycles | 829.2                              | bench `workload`, commit 28e726d               |
| Replay read, request to data             | at most 6 core cycles     | 4                                          | bench `replay` (REPLAY_LAT), commit 28e726d    |
| ACK loop with 180 ns of channel          | 250 ns                    | 249.4 ns                                   | bench `workload`, commit 97192bf               |
| Testbench runs on the RTL                | 12 of 12, under 40 s      | 12 of 12 pass at both levels; 42.8 s of CPU time before the last trim, 137,390 simulated core cycles after it (-8.9%) | `signoff run --only bench`, commits 55195bf and 7fae2f5 |
| Mutants caught, partition                | 85% all, 70% control      | 83.3% (25 of 30), 90% (18 of 20)           | `--only mutants` in CI, commit 45da075         |
| Mutants caught, top                      | 85% all, 70% control      | 76.7% (23 of 30), 75% (15 of 20)           | `--only mutants` in CI, commit 45da075         |
| Line and branch coverage, top bench      | 90%                       | 99.01% lines, 98.31% branches              | `--only coverage` in CI, commit 45da075        |
| Line and branch coverage, partition      | 90%                       | 99.77% lines, 99.44% branches              | `--only coverage` in CI, commit 45da075        |
| Partition size at synthesis              | 1.5 times the planned cells | 41,657 cells, passes                     | `--only size`, commit be46c31                  |
| Control outputs known after reset        | none unknown              | none unknown                               | `scripts/reset_x.sh`, commit 9e42739           |
| Partition core_clk WNS at placement      | -50 ps at this stage      | +20.6 ps                                   | R11                                            |
| Partition lane and tx WNS at placement   | -60 ps at this stage      | +531 ps, +477 ps                           | R11                                            |
| Partition core_clk WNS after the tree    | met at sign-off           | -7.1 ps (placement parasitics)             | C2                                             |
| Partition global route                   | no overflow               | 0 overflow, M3 at 62%                      | G2                                             |
| Partition detailed route                 | no violations             | 2,136 after three passes, stopped (twice)  | D2, D4                                         |
| Partition cells                          | 56,000 bar                | 42,718 placed, 47,647 after the tree       | R11, C2                                        |
| Partition outline, utilization           | 58% at start              | 76.464 x 200.88 um, 58% floorplan, 65% after the tree | R11, C2                             |
| SLVT share                               | at most 32% of cells      | 1.3% (partition after the tree)            | C2, `scripts/slvt_share.tcl`                   |
| Scan chains                              | at most 600 flip-flops    | 32 chains, 327 to 527 (partition); 32 of up to 307 (top, global placement) | R11; top scratch run |
| Scan shift through every chain           | every chain               | 32 of 32 (partition, R10 placement and C1 tree); 288 of 288 (top global placement with R11's partition) | `scripts/scan_shift.sh` |
| Gray pointer and buffer data buses       | 700 ps, 120 ps spread     | 211.1 ps worst delay, 77.8 ps worst spread (estimate, after the tree) | C2, `scripts/gray_bus.tcl` |
| Skew in a partition domain               | 80 ps                     | core_clk 91.0 ps (fails), lanes 27 ps, tx 10 ps (estimate) | C2, `scripts/clock_tree.tcl`   |
| Top core_clk WNS at placement            | -50 ps at this stage      | -197.9 ps (crossings -13.7 ps)             | T10, runs/marne_rpl_trial.rst section 11       |
| Top cells                                | 34,000 bar                | 51,185 synthesized, 76,628 placed         | TS2, commit 999b4db; T10                       |
| Top trial global route                   | no overflow               | 5,046 overflows (M4 2,895, M2 1,584)       | T3                                             |
| Insertion and skew across levels         | 600 ps, 100 ps            | core_clk 663 to 1,635 ps at top registers  | T7 (tree without repair)                       |
| Constraints of the top                   | `signoff --early` passes  | lock, placement, sdc, exceptions pass; constrained fails in shift mode only (the partitions' views have no shift clock) | `--early` on the scratch global placement with scan, commit 0eaa0b5 |
| Routing, DRC, LVS, IR drop, timing at sign-off, flat timing | as specified | not run                          |                                                |

## Open items

- The partition's detailed route needs a less crowded M2 and M3 before its GDS, routed views, `signoff` run and the own reports on the routed database (runs/rpl_sublink_full.rst, section 6).
- The partition's core_clk tree takes 391 to 482 ps of the 600 ps insertion budget, so the top's trunk has at most 118 ps.
- The top level misses its placement goal and its cell bar, overflows in the trial route, and its clock tree is far from balanced (runs/marne_rpl_trial.rst). With the RTL fixes of the survivor fan-out and the APB read crossing and the shared units held in boxes (T10), core_clk is at -197.9 ps at placement, worst on a 256-way fan-out of the failover's scan pointer into a clock-gate enable, which needs pipelining; T10 has no trial route yet. T10 places the allocator and failover controller in the band west of the map SRAMs rather than above the ledge as doc/floorplan.rst plans, so the floorplan document and finding R4 must follow, or the placement must. rpl_psn_alloc (about 20,800 cells) is the largest unit, and cutting it needs a change of architecture.
- In shift mode the top cannot time the partitions, because their views carry only the functional clocks.
- Mutant scores are below the 85% bar at both levels (signoff/pending).
- core_clk skew in the partition is 91 ps against 80 ps.
- Findings R23, R27, R28 and R31 of doc/design_review.rst are open, and R30 is fixed only in part: a second restart before any sublink has been UP for 512 cycles or taken a DATA flit is still not answered, because the partition does not report received IDLE flits. R25 has no directed test.
- The partition's ECO stage (`make sublink_eco`) is written but has not been run.
- CI takes about 38 minutes with mutants and coverage at both levels (a run from a fresh clone of 45da075 with an empty HOME passed all 8 steps in 37 min 52 s), over its 20-minute aim. In that run the partition-level bench noted 42 s for its twelve runs, under the load of the other steps, and the top-level bench gave no such note.

## Use

| Command                | What it does                                                     |
|------------------------|------------------------------------------------------------------|
| `make test`            | the checks of CI, which `.ci/run` calls                          |
| `make model`           | the Rumur protocol models (outside CI)                           |
| `make sublink_place`   | the partition from synthesis through detailed placement          |
| `make sublink_final`   | the partition through its clock tree, routing and GDS            |
| `make sublink_views`   | the partition's LEF and Liberty views, one corner a session      |
| `make sublink_eco`     | setup and hold repair on the routed partition, from sign-off's parasitics (not yet run) |
| `make top_place`       | the top level from synthesis through placement                   |
| `make top_gds`         | the top level through its clock tree, routing and GDS            |
| `make reports`         | the project's own reports on both levels' final databases        |
| `make signoff`         | every level from a clean checkout to GDS, `signoff` and the reports |

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, Rumur and the installed `signoff`
command. `signoff` is the project's sign-off. It is a tool that the project
needs and does not contain.

## Documents

| File                     | Contents                                           |
|--------------------------|----------------------------------------------------|
| `doc/spec.rst`           | specification with its sizes and margins           |
| `doc/interface.rst`      | ports, partition links, shared resources, registers |
| `doc/floorplan.rst`      | floorplan, power grid and clocking                 |
| `doc/models.rst`         | the protocol models and what they found            |
| `doc/design_review.rst`  | review findings and the run that covers each       |
| `doc/reports.rst`        | the project's own reports and their targets        |
| `runs/`                  | run table and the record of each run that decided something |
