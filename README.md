# Marne-RPL

Marne-RPL is the link-layer replay and sublink failover engine of one
1.6 Tb/s scale-up port, in ASAP7 at 1.0 GHz. It runs eight sublinks of two
106.25 Gb/s lanes, each with its own sequence numbers and a replay window of
32 flits, and moves the unacknowledged flits of a failed sublink to a
survivor with nothing lost, duplicated or reordered. It is built as two
levels: the hardened partition `rpl_sublink`, placed eight times, and the top
`marne_rpl` with eight 256x256 replay SRAMs, two 256x34 map SRAMs and the
port-wide logic.

![Routed rpl_sublink partition](runs/rpl_sublink_routed.png)

**Status: not signed off.** The partition's second pass (P2) is routed to
GDS with four detailed-route markers left, and its full `signoff` run is
listed below with each miss in `signoff/pending`. The top has been placed,
given a clock tree and routed to GDS on P2's routed views (T19): global
route keeps 11,241 overflows, and one detailed-route pass, all that this
first pass allowed, leaves 54,203 violations. Routing found two floorplan faults,
partition and SRAM origins off the top's tracks, now mended. The top's
clock tree reaches its registers 1.0 to 1.4 ns after the pin, 367 ps apart
from the partitions' registers, against the plan's 600 ps and 100 ps. The
top's `signoff` run had not finished when T19 was recorded, and its finished
groups and flat timing (func mode, slow corner) fail.
The partition's scripted ECO was run for the first time and stops in its
detailed route. RTL freeze has not been declared.
Both levels were rebuilt from synthesis on a clean checkout of commit
1363dbc. The partition's run P4 meets setup in the flow's final report
(+9.0 ps at SS), with hold at -5.9 ps and two detailed-route markers. The
top's run T20 on P4's global-route views repeats T19 (11,227 overflows,
53,802 violations). Neither run has been through `signoff` yet, so the
sign-off figures below are still those of P2 and T19.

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
| Testbench runs on the RTL                | 12 of 12, under 40 s      | 12 of 12 pass at both levels; 40 to 44 s of simulation under load, over the aim | `signoff run --only bench`, commits 9120d4a to 93f2405 |
| Mutants caught, partition                | 85% all, 70% control      | 83.3% (25 of 30), control 90%, fails the first bar | P5 `signoff` run, commit eb0d70a |
| Mutants caught, top                      | 85% all, 70% control      | 86.7% (26 of 30), control 80% (16 of 20), passes | CI from a fresh clone, commit 268b7d6          |
| Line and branch coverage, top bench      | 90%                       | 99.04% lines, 98.32% branches              | `--only coverage` in CI, commit d7ce934        |
| Line and branch coverage, partition      | 90%                       | 99.77% lines, 99.45% branches | P5 `signoff` run, commit eb0d70a |
| Partition size at synthesis              | 1.5 times the planned cells | 41,657 cells, passes                     | `--only size`, commit be46c31                  |
| Control outputs known after reset        | none unknown              | none unknown                               | `scripts/reset_x.sh`, commit 9e42739           |
| Partition core_clk WNS at placement      | -50 ps at this stage      | +20.6 ps                                   | R11                                            |
| Partition lane and tx WNS at placement   | -60 ps at this stage      | +531 ps, +477 ps                           | R11                                            |
| Partition core_clk WNS after the tree    | met at sign-off           | +8.0 ps setup at SS; func hold met at every corner (+0.4 ps at FF); shift-mode hold -76.6 ps on a synchronizer hop (24 endpoints) | P5 `signoff` run |
| Partition global route                   | no overflow               | 0 overflow, -3.03 ps | P5 (as P4) |
| Partition detailed route                 | no violations             | 2 after six passes (18,668, 2,193, 1,302, 32, 2, 2), M3 spacing to a VSS rail; the ECO that reroutes them is open (E8 to E10) | P5 |
| Partition cells                          | 56,000 bar                | 42,390 synthesized, 50,982 routed | P5 |
| Partition outline, utilization           | 58% at start              | 76.464 x 200.88 um, 58% floorplan, 66.3% routed | R11, P5 (`scripts/clock_tree.tcl`) |
| SLVT share                               | at most 32% of cells      | 1.4% (690 of 48,772, routed partition); 1.2% over the port | P5, `scripts/slvt_share.tcl` |
| Scan chains                              | at most 600 flip-flops    | 32 chains, up to 538 (partition); 32 of up to 307 (top, global placement) | P2; top scratch run |
| Scan shift through every chain           | every chain               | 32 of 32 on the routed partition's netlist, each scan_in reaching only its chain's first SI; 288 of 288 (top global placement with R11's partition) | P2, `scripts/scan_shift.sh` |
| Gray pointer and buffer data buses       | 700 ps, 120 ps spread     | 216.6 ps worst delay, 82.7 ps worst spread, extracted (transmit FIFO words, 507.1 ps and 305.4 ps, are listed for information) | P5, `scripts/gray_bus.tcl` |
| Skew in a partition domain               | 80 ps                     | core_clk 72.9 ps slow, 42.1 ps fast (insertion 354.9 to 427.8 ps); lanes 14.3 and 12.3 ps, tx 8.4 ps, extracted | P5, `scripts/clock_tree.tcl` |
| Top core_clk WNS at placement            | -50 ps at this stage      | -106.6 ps on P2's routed views (T18): switch outputs 1,682 endpoints to -110.2 ps, top-internal 40 to -59.4 ps, SRAM relay 53 to -59.3 ps, psn_req 40 to -53.4 ps (by kind, LVT/RVT views, own script); -81.7 ps on P2's clock tree views (T16x) | T16x, T18, runs/marne_rpl_trial.rst sections 13 and 14 |
| Top cells                                | 34,000 bar                | 50,387 synthesized, 71,812 placed          | T15, T17                                       |
| Top global route                         | no overflow               | 11,241 overflows kept after five rounds (M2 4,319, M4 2,375, M5 1,845); T18 15,013, over the band east of x = 300 um and across sublink 6 | T19, T18 |
| Insertion and skew across levels         | 600 ps, 100 ps            | core_clk insertion 1,381.6 ps, 367.4 ps across levels; tx_clk 727.9 ps, 300.2 ps across partitions (placement parasitics, tree without repair) | T18, `stage_report.tcl` |
| Constraints of the top                   | `signoff --early` passes  | lock, placement, sdc, exceptions pass; constrained fails in shift mode only (the partitions' views have no shift clock) | `--early` on the scratch global placement with scan, commit 0eaa0b5 |
| Partition `signoff` run                  | SIGNOFF PASS              | SIGNOFF FAIL: routing (2 markers), slack (shift-mode hold, output hold -2.6 ps at FF), electrical (11 slew pins at scan port buffers and u_rx_buffer) and mutants open; record failed on the hold figure recorded from P2, and runs/signoff.csv now holds P5's; 24 groups pass, among them lvs, drc, gatesim, equiv, rtl, clocks and crossings | P5, commit eb0d70a, runs/rpl_sublink_full.rst section 15 |
| Top detailed route, GDS                  | no violations             | 54,203 violations after one pass (16,012 shorts, 17,891 end-of-line keep-outs), GDS written; T18 stopped in its first pass at u_replay_ram1's off-track M4 pins | T19, T18 |
| Top `signoff` run, flat timing           | as specified              | run on T19, unfinished at this landing: lock, size, design, placement, equiv, rtl, bench, coverage, mutants, power, parasitics, corners and macros pass; structure failed on apb_pwdata[31:16] (now listed, passes alone); crossings, gatesim, grid, ir, electrical, slack (setup -705.9 ps, hold -326.9 ps at SS) and lvs (2,265 shorts) fail; flat timing func/slow: setup -601.4 ps, hold -317.1 ps | T19, `signoff run`, `scripts/flat_timing.tcl` |

## Open items

- The partition (P2) leaves four detailed-route markers on M3 beside a VSS rail, one func-mode setup miss of 7.3 ps, hold misses at the fast corner (8.3 ps) and in shift mode (117.9 ps on a synchronizer hop, 15.2 ps at phy_tx1_data outputs) and 16 slew misses on the test_mode net at the lane 1 clock multiplexer and reset synchronizer. `signoff/pending` lists each. The scripted ECO (`make sublink_eco`) legalizes its 87 new and resized cells and stops in its detailed route at a flip-flop pin without an access point (runs E6, E7, runs/rpl_sublink_full.rst section 13), so P2 stands as routed. Three configuration inputs keep a hold miss that no buffer can mend without breaking setup; a register at each port would.
- The top misses its placement goal (-50 ps): -106.6 ps in T18, where the switch outputs fail because P2's receive output queue puts a 256-bit select between its registers and `sw_rx_data` (design review R33) and the partition's switch budget leaves out the top's wire (R34). The output register tried in P3 (branch, not landed) moved the same 256-way choice behind `sw_rx_ready` and missed by 54.5 ps inside the partition, so the next try gives the queue's read select a register for each group of bits.
- The top's clock tree misses the plan (600 ps insertion, 100 ps across levels): 1.38 ns and 367 ps in T18. The partitions take `core_clk` from the die pin and the top's registers take it through the top's clock multiplexer, so two trees are balanced with delay buffers. Feeding the partitions from the multiplexer's output, one tree for both levels, is the proposed change to the top's RTL. The lane outputs carry the whole `tx_clk` tree (up to 728 ps), against the 725 ps that their budget leaves, and miss by up to 286.8 ps. Repair after the tree did not converge and is left out.
- The top's global route keeps 15,013 overflows (T18), east of x = 300 um in the band and across sublink 6. The top misses its cell bar (50,387 synthesized against 34,000); rpl_psn_alloc is the largest unit, and cutting it needs a change of architecture.
- The top's GDS (T19) comes from one detailed-route pass with 54,203 violations. Its `signoff` run and flat timing (`scripts/flat_timing.tcl`) were started on it and had not finished at this landing. The groups finished so far fail crossings (457 unlisted), gatesim (`sw_rx1` and `sw_rx3` valid while the core reset is asserted, from two random starts), grid and ir (no supply pins or sources named), electrical (unbuffered scan outputs at the top), slack and lvs (2,265 shorts from the one-pass route); each is in `signoff/pending`. Flat timing ran for func mode at the slow corner only. The flow's final report reads a static drop of 7.03% (VDD) and 7.16% (VSS) against the plan's 1.5%, with its default power and bumps; the project's own drop analysis (`make top_ir`) was not run on T19.
- In shift mode the top cannot time the partitions, because their views carry only the functional clocks.
- Partition mutants are below the 85% bar (25 of 30; signoff/pending). Four survivors are judged equivalent by reading and one by argument, none by proof.
- The bench's twelve runs take 40 to 44 s under load, over the 40 s aim.
- Findings R23, R27, R28 and R31 of doc/design_review.rst are open, and R30 is fixed only in part. R25 has no directed test.
- CI from a fresh clone of 268b7d6 with an empty HOME passed all 8 steps in 17 min 54 s, run beside the top's global route and the partition's ECO.

## Use

| Command                | What it does                                                     |
|------------------------|------------------------------------------------------------------|
| `make test`            | the checks of CI, which `.ci/run` calls                          |
| `make model`           | the Rumur protocol models (outside CI)                           |
| `make sublink_place`   | the partition from synthesis through detailed placement          |
| `make sublink_final`   | the partition through its clock tree, routing and GDS            |
| `make sublink_views`   | the partition's LEF and Liberty views, one corner a session      |
| `make sublink_picture` | the layout picture of the routed partition                       |
| `make sublink_eco`     | setup, hold and slew repair on the routed partition, from sign-off's parasitics, then hold in shift mode (stops in its detailed route, runs E6 and E7) |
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
| `runs/signoff.csv`       | figures written by `signoff run --record`, from the partition's run P2 |
