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

**Status: not signed off.** The partition's run P5 is routed to GDS with
two detailed-route markers, and its full `signoff` run meets setup and
hold in func mode at every corner; shift-mode hold (-76.6 ps on a
synchronizer hop), eleven slew pins, the two markers and the mutant score
are open in `signoff/pending`. The top's run T21 is routed to GDS on P5's
views with the congestion of earlier passes (11,166 global-route
overflows, 51,881 violations after one detailed-route pass), and its
`signoff` run and flat timing fail on routing, lvs, timing, slew and
drop, each listed with its figure. Gatesim, crossings and grid now pass
at the top. The top's RTL and flow at this commit differ from T21's in
two points, taken from the trial runs T22 and T23: the partitions take
`core_clk` from the die pin again (two clock roots), and the unit boxes
are sized at 15% fill. No top has been built to GDS from them yet. RTL
freeze has not been declared.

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
| Mutants caught, partition                | 85% all, 70% control      | 83.3% (25 of 30), control 90%, fails the first bar | P5 `signoff` run; CI from a fresh clone of ec649c7 |
| Mutants caught, top                      | 85% all, 70% control      | passes (2 of 2 items) in T21's sign-off and in CI | T21 `signoff` run; CI from a fresh clone of ec649c7 |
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
| Scan shift through every chain           | every chain               | 32 of 32 on the routed P5 netlist and 288 of 288 on the routed T21 netlists, each scan_in reaching only its chain's first SI | P5, T21, `scripts/scan_shift.sh` |
| Gray pointer and buffer data buses       | 700 ps, 120 ps spread     | 216.6 ps worst delay, 82.7 ps worst spread, extracted (transmit FIFO words, 507.1 ps and 305.4 ps, are listed for information) | P5, `scripts/gray_bus.tcl` |
| Skew in a partition domain               | 80 ps                     | core_clk 72.9 ps slow, 42.1 ps fast (insertion 354.9 to 427.8 ps); lanes 14.3 and 12.3 ps, tx 8.4 ps, extracted | P5, `scripts/clock_tree.tcl` |
| Top core_clk WNS at placement            | -50 ps at this stage      | -69.1 ps (2,416 endpoints, switch outputs, R33) on P5's global-route views | T21 |
| Top cells                                | 34,000 bar                | 50,328 synthesized, 72,619 placed with the tree | T21 |
| Top global route                         | no overflow               | 11,166 overflows kept after five rounds (M2 5,051, M5 1,733, M4 1,712); 9,696 with wider unit boxes | T21, T23 |
| Insertion and skew across levels         | 600 ps, 100 ps            | core_clk insertion 1,536.9 ps and 458.2 ps across levels with one root (T21), 1,502.1 ps and 374.3 ps with two (T22); tx_clk 702.4 ps, 291.9 ps across partitions (placement parasitics, tree without repair) | T21, T22, `stage_report.tcl` |
| Constraints of the top                   | `signoff --early` passes  | lock, placement, sdc, exceptions pass; constrained fails in shift mode only (the partitions' views have no shift clock) | `--early` on the scratch global placement with scan, commit 0eaa0b5 |
| Partition `signoff` run                  | SIGNOFF PASS              | SIGNOFF FAIL: routing (2 markers), slack (shift-mode hold, output hold -2.6 ps at FF), electrical (11 slew pins at scan port buffers and u_rx_buffer) and mutants open; record failed on the hold figure recorded from P2, and runs/signoff.csv now holds P5's; 24 groups pass, among them lvs, drc, gatesim, equiv, rtl, clocks and crossings | P5, commit eb0d70a, runs/rpl_sublink_full.rst section 15 |
| Top detailed route, GDS                  | no violations             | 51,881 violations after one pass, GDS merged with P5 | T21 |
| Top `signoff` run, flat timing           | as specified              | drc left out; lock, size, structure, placement, design, equiv, crossings, coverage, power, bench, grid, rtl, parasitics, corners, macros, mutants and goals pass; gatesim passes its 24 runs; electrical (6,641 slew pins), slack (setup -1,008.5 ps, hold -256.7 ps at SS), lvs (2,177 shorts), ir (2.89%), routing, levels, faults (one stale patch, since rewritten; one fault that cannot fail an already failing flat timing) and record fail; verdict SIGNOFF FAIL; of the audit groups, run apart in 120 minutes, sdc and exceptions pass and clocks (tree slew 543 ps, shift-mode port skew 1.12 ns) and constrained (shift-mode view items) miss; flat timing in every mode and corner: func setup -1,008.5 ps, hold -322.7 ps (slow), shift hold -1,183.2 ps | T21, `signoff run`, `scripts/flat_timing.tcl`, runs/marne_rpl_trial.rst section 19 |

## Open items

- The partition (P5) leaves two detailed-route markers on M3 beside a VSS rail, shift-mode hold misses (76.6 ps at SS on a synchronizer's request to acknowledge hop in u_lane0_fifo, 2.6 ps at phy_tx1_data outputs at FF) and eleven slew pins over 0.32 ns (scan port buffers at SS, u_rx_buffer at FF). The scripted ECO (`make sublink_eco`) now carries its detailed route past the pin-access stop of E6 to E9, but its one full try (E10) was stopped for memory during its second pass, so P5 stands as routed (runs/rpl_sublink_full.rst, sections 15 and 16).
- The top's switch outputs miss setup (R33): -69.1 ps at T21's placement and -440.8 ps at sign-off, because the receive output queue puts a 256-bit select between its registers and `sw_rx_data`. The next try gives the queue's read select a register for each group of bits.
- The top's clock tree misses the plan (600 ps insertion, 100 ps across levels): T21 reached its registers 1.08 to 1.44 ns after the pin and its partitions' registers up to 458 ps apart from them. The tree builder balances the ungated registers to a macro tree of 196 clock gates and 8 partitions with about 700 ps of delay buffers. Feeding the partitions from the top's multiplexer (T21) made the skew across levels worse than two roots (T22, 374 ps), so that change is reverted. Repair after the tree is left out because it did not converge on these skews.
- The top's routing is congested. In T21 half of the detailed-route markers lie in the box of the allocator and failover controller at 32% cells, and most of the global-route overflow over the ledge partitions and the channel west of them, where the partitions' abstracts leave the top only M7. Wider unit boxes (T23) cut global-route overflow from 11,166 to 9,696; the ledge needs M6 over the partitions or its replay SRAMs beside their partitions (runs/marne_rpl_trial.rst, section 18).
- The top's static drop at its bumps is 2.89% (VSS) and 2.60% (VDD) in T21's sign-off, against 1.5%.
- The top's scan outputs of every partition leave from the west edge, so a port buffer beside sublink 4 drives 360 um of wire (2.3 ns of slew). The scan ports should stand beside their partitions.
- The top's configuration crossings from the APB registers (`ctrl`, `drain`, `irq_enable`) are reloaded in the first core cycle after a core reset with no synchronized qualifier, so an APB write in those cycles can be captured as it changes; the next toggle, two to three core cycles later, corrects it. The crossings check passes this group on the toggle synchronizer in the clock gate's enable, and no bench run provokes the case.
- In shift mode the top cannot time the partitions, because their views carry only the functional clocks.
- Partition mutants are below the 85% bar (25 of 30 in the last run; signoff/pending). The deskew run now also catches survivor 14, which should give 26 of 30 when the group is run again. Three survivors are judged equivalent by reading and one by argument, none by proof.
- The bench's twelve runs take 40 to 44 s under load, over the 40 s aim.
- Findings R23, R27, R28 and R31 of doc/design_review.rst are open, and R30 is fixed only in part. R25 has no directed test.
- CI from a fresh clone of 14c3c20 with an empty HOME passed all 8 steps in 15 min 19 s, run beside the top's audit session (ec649c7, with the same code, passed in 16 min 4 s).

## Use

| Command                | What it does                                                     |
|------------------------|------------------------------------------------------------------|
| `make test`            | the checks of CI, which `.ci/run` calls                          |
| `make model`           | the Rumur protocol models (outside CI)                           |
| `make sublink_place`   | the partition from synthesis through detailed placement          |
| `make sublink_final`   | the partition through its clock tree, routing and GDS            |
| `make sublink_views`   | the partition's LEF and Liberty views, one corner a session      |
| `make sublink_picture` | the layout picture of the routed partition                       |
| `make sublink_eco`     | setup, hold and slew repair on the routed partition, from sign-off's parasitics, then hold in shift mode (no run has finished, runs E8 to E10) |
| `make top_place`       | the top level from synthesis through placement                   |
| `make top_gds`         | the top level through its clock tree, routing and GDS            |
| `make top_bumps`       | the bump feed points of sign-off's grid and ir, from the top's floorplan (`top_bumps_check` compares them) |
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
