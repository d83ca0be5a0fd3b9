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

**Status: not signed off.** Both levels were built from synthesis on
the RTL of RTL freeze and routed to GDS: the partition as run P6 (built
again, figure for figure, on the present machine) and the top as runs
T24, T25 and T26 on P6's views. P6's `signoff` run meets func setup
(+2.4 ps) and hold at every corner and passes mutants and faults, but
fails on 29 detailed-route markers at one spot, the two lvs shorts there,
22 slew pins and one shift-mode hold endpoint (-9.5 ps). T26, the top
with the partition's routed abstract and the cells that repair leaves in
a channel kept at the channel's ends, has 4 router markers left over
sublink 6 (T25: three bands), and its macros group failed only on its
stale pending row, now removed; its `signoff` run, the first on
the top with swap, passes 18 groups and is open on slack, electrical,
lvs, drop, clocks, constrained and routing, each listed with its figure
in `signoff/pending`; it was still running its drc, faults, levels and
goals groups at this landing. RTL freeze
is declared at commit b7616b5.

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
| Testbench runs on the RTL                | 12 of 12, under 40 s      | 12 of 12 pass at both levels; the command noted no run time over the 40 s aim | CI from a fresh clone of 18fc937 |
| Mutants caught, partition                | 85% all, 70% control      | 86.7% (26 of 30), control 19 of 20 with one equivalent; survivors 3, 6, 10, 23 and 106 left, judged equivalent by reading or argument | CI from a fresh clone of 18fc937; P8 `signoff` run |
| Mutants caught, top                      | 85% all, 70% control      | 93.3% (28 of 30), control 90% (18 of 20); survivors 6, 18, 90 and 91 left | CI from a fresh clone of 18fc937 |
| Line and branch coverage, top bench      | 90%                       | 99.04% lines, 98.32% branches              | `--only coverage` in CI, commit d7ce934        |
| Line and branch coverage, partition      | 90%                       | passes (3 of 3 items) | P6 `signoff` run, commit 5a18bf6 |
| Partition size at synthesis              | 1.5 times the planned cells | 41,657 cells, passes                     | `--only size`, commit be46c31                  |
| Control outputs known after reset        | none unknown              | none unknown                               | `scripts/reset_x.sh`, commit 5a18bf6           |
| Partition core_clk WNS at placement      | -50 ps at this stage      | +5.9 ps (R11: +20.6 ps)                    | P8, commit 5bd1788                             |
| Partition lane and tx WNS at placement   | -60 ps at this stage      | +533.3 and +546.3 ps, +501.4 ps            | P8, commit 5bd1788                             |
| Partition core_clk WNS after the tree    | met at sign-off           | -17.7 ps setup at SS at one endpoint (u_rx_buffer/head into a row gate's enable); func hold met at every corner; shift-mode hold -1.3 ps at FF at two endpoints (P6: +2.4 ps, shift hold -9.5 ps) | P8 `signoff` run |
| Partition global route                   | no overflow               | 0 overflow, -2.38 ps (P6: -2.80 ps) | P8 |
| Partition detailed route                 | no violations             | 4 after six passes (19,733, 2,421, 1,395, 48, 4, 4); sign-off counts 3 spacing markers on M3 at VSS; the ECO that reroutes them has not been run on P8 (P6: 29) | P8 |
| Partition cells                          | 56,000 planned, synthesis at most 1.5 times | 42,361 synthesized, 58,241 routed | P8 |
| Partition outline, utilization           | 58% at start              | 76.464 x 200.88 um, 58% floorplan, 71.5% routed | R11, P6 (`scripts/clock_tree.tcl`) |
| SLVT share                               | at most 32% of cells      | 1.3% (733 of 56,284, routed partition); 1.1% over the port | P6 and T24, `scripts/slvt_share.tcl` |
| Scan chains                              | at most 600 flip-flops    | 32 chains, up to 538 (partition); 32 of up to 307 (top, global placement) | P2; top scratch run |
| Scan shift through every chain           | every chain               | 32 of 32 on the routed P6 netlist and 288 of 288 on the routed T24 netlists, each scan_in reaching only its chain's first SI | P6, T24, `scripts/scan_shift.sh` |
| Gray pointer and buffer data buses       | 700 ps, 120 ps spread     | 335.7 ps worst delay, 90.2 ps worst spread, extracted (transmit FIFO words, 500.0 ps and 301.9 ps, are listed for information) | P6, `scripts/gray_bus.tcl` |
| Skew in a partition domain               | 80 ps                     | core_clk 63.2 ps slow, 55.1 ps fast (insertion 377.7 to 440.9 ps); lanes 36.8 and 24.4 ps, tx 7.5 ps, extracted | P6, `scripts/clock_tree.tcl` |
| Top core_clk WNS at placement            | -50 ps at this stage      | -13.8 ps (20 endpoints, worst sw_tx5_valid into sublink 5) on P8's routed views; -14.2 ps on its global-route views (T27); lane clocks +273.4 ps or more, tx_clk +349.5 ps. Before the read select per 4 bits: -79.3 ps (T26), -86.4 ps (T24) | T28, T27; runs/marne_rpl_trial.rst sections 27 and 28 |
| Top cells                                | 34,000 bar                | 50,328 synthesized, 72,619 placed with the tree | T21 |
| Top global route                         | no overflow               | 3,287 overflows kept after five rounds (T26 3,402, T24 4,138) | T28 |
| Insertion and skew across levels         | 600 ps, 100 ps            | core_clk insertion 1,533.4 ps and 225.3 ps across levels after the tree's balance, global-route parasitics (T24 215.9 ps, T22 374.3 ps); tx_clk 633.4 ps, 35.7 ps across partitions | T25, `stage_report.tcl` |
| Constraints of the top                   | `signoff --early` passes  | lock, placement, sdc, exceptions pass; constrained fails in shift mode only (the partitions' views have no shift clock) | `--early` on the scratch global placement with scan, commit 0eaa0b5 |
| Partition `signoff` run                  | SIGNOFF PASS              | not signed off, FAIL: 23 groups pass, among them drc, equiv, gatesim, mutants and faults (6 of 6); lvs passes in a run of its own once P6's stale row was removed; clocks (one pin at 73.6 ps), routing (3 markers), slack (-17.7 ps setup at one endpoint, -1.3 ps shift hold) and electrical (one slew pin) open | P8, whole run in 66 min; `--only lvs,clocks`; runs/rpl_sublink_full.rst section 25 |
| Top detailed route, GDS                  | no violations             | 35,659 violations after one pass on 8 threads, GDS merged with P8 (T26 36,006); markers in the shared box north of the replay row and along the replay SRAMs' pin edges | T28, runs/marne_rpl_trial.rst section 28 |
| Top drc                                  | no violations             | 2,109 violations in 18 rules (most on M4 to M6 and their vias, in the shared box) on the 616 of 3,080 windows that the command draws, beside 257,820 markers in 20 rules that stock blocks break too; gds/wires and gds/cells pass | T24, `--only drc`, runs/marne_rpl_trial.rst section 23 |
| Top `signoff` run, flat timing           | as specified              | drc left out, run in three parts after two stops for memory; lock, size, structure, placement, design, equiv, crossings, bench, coverage, grid, power, rtl, parasitics, corners, gatesim (24 runs), sdc and exceptions pass; slack (setup -683.5 ps, output setup -269.1 ps, hold -245.7 ps at SS), electrical (4,966 slew pins), lvs (2,317 shorts), routing (30,065 markers), ir (3.55%, 4.02%), clocks (tree slew 596.3 ps), constrained (shift-mode view items) and levels open; macros fails on the global-route abstract; goals not judged in the part that ran it; flat timing: func setup -683.5 ps, hold -168.6 ps (slow), shift hold -1,066.0 ps | T24, `signoff run`, `scripts/flat_timing.tcl`, runs/marne_rpl_trial.rst section 21 |
| Top `signoff` run in one piece            | SIGNOFF PASS              | still running at this landing, in drc (313 of 616 windows after 3 h 45 min), faults, levels and goals; 18 groups pass (lock, size, structure, design, placement, equiv, grid, bench, coverage, parasitics, corners, rtl, gatesim, crossings, power, exceptions, sdc, mutants); open: slack (setup -674.5 ps, output setup -210.6 ps at SS, hold -180.6 ps at FF, shift hold -1,027.3 ps), electrical (4,823 slew pins at SS), lvs (2,273 shorts), ir (4.31%, 3.58%), clocks (clock slew 532.3 ps, shift port skew 0.994 ns), constrained (shift-mode view items), routing (27,939 markers); macros failed only on its stale pending row, since removed | T26, `signoff run -j 4 --record` from 16:25, runs/marne_rpl_trial.rst section 26 |

## Open items

- The partition (P6) leaves 29 detailed-route markers at one spot in u_tx_pipe, with two lvs shorts there, 22 slew pins over 0.32 ns and one shift-mode hold endpoint (scan_in[16], -9.5 ps at SS). Its utilization rose from 66.3% to 71.5% with the shift-mode hold session and the larger margins. The scripted ECO reroutes far more nets than it changes (14,164 for 357 cells in E12) and did not finish within a session. Its wires-only mode (E13) passed the DRT-1231 stop by its retry, but was stopped at 40% of its first pass to leave the memory to the top's sign-off run (runs/rpl_sublink_full.rst, sections 17 to 19 and 22).
- The top met its placement target (-14.2 ps in T27) only on P8's global-route views. With the read select copied for each 4 bits, the partition's switch ports have +138.9 ps (`sw_rx_data`) and +73.4 ps (`sw_rx_ready`) against their 550 ps budgets at P8's global route, where the top's port runs need about 138 ps on each side, so the input side is the tighter one at sign-off (runs/rpl_sublink_full.rst, section 24).
- The top's clock tree misses the plan: 1,567.7 ps of insertion against 600 ps, and 215.9 ps across levels against 100 ps, after the balance of `flow/marne_rpl/clock_balance.tcl`, which delays every branch to the replay ports on the ledge, the last that the tree reaches.
- The top's worst setup paths are partition outputs into top clock gate enables (`psn_req` into the allocator's owner and count gates, -555 ps at the tree stage) and the failover bus into the replay ports' relay gates. They need a register ahead of the gate or a gate clocked later, an RTL change of the top.
- The top's routing is congested: 3,402 global-route overflows and 36,006 violations after one detailed-route pass in T26, most in the shared box north of the replay row (15,194 of the router's 28,765 markers) and along the replay SRAMs' pin edges. The test-port buffers (T25) and the channel moves (T26) cleared the marker bands across the partitions: T26 leaves 4 markers over sublink 6 (runs/marne_rpl_trial.rst, sections 22, 25 and 26).
- The top's static drop at its bumps is 4.31% (VSS) and 3.58% (VDD) in T26's sign-off run, against 1.5%, worst in the shared box among the tree's leaf buffers and the balance's delay chains.
- In shift mode scan_clk reaches the APB registers through the APB clock multiplexer about 1.1 ns before it reaches the core registers through the core_clk tree, so the APB request registers into the core-side copies miss hold by up to 1,027.3 ps at SS in T26's sign-off run.
- The top's configuration crossings from the APB registers (`ctrl`, `drain`, `irq_enable`) are reloaded in the first core cycle after a core reset with no synchronized qualifier, so an APB write in those cycles can be captured as it changes; the next toggle, two to three core cycles later, corrects it. The crossings check passes this group on the toggle synchronizer in the clock gate's enable, and no bench run provokes the case.
- In shift mode the top cannot time the partitions, because their views carry only the functional clocks.
- Partition survivors 3, 6, 10 and 23 are judged equivalent by reading or by argument, none by proof. Of the control draw, survivor 107 (`ack_xoff` stuck at 0 in the transmit pipe) is now caught by the backpressure run, where sublink 5 takes a NAK with xoff and then three timeouts at one ssn and must stay UP. Survivor 106 (the receive buffer's FILL term in `available`) is judged equivalent by argument, not by proof: a slot can be in FILL at a new flit's first word only after a break in alignment, which takes the link DOWN, and the INIT flit that must come before UP frees the slot.
- Findings R23, R27, R28 and R31 of doc/design_review.rst are open, and R30 is fixed only in part. R25 has no directed test.
- The top's drc group ran on T24 alone (107 minutes): 2,109 violations in 18 rules on the windows that it draws (runs/marne_rpl_trial.rst, section 23).
- CI from a fresh clone of 3e828cf with an empty HOME passed all 8 steps in 20 min 0 s on the present machine, run beside the top's sign-off run (7727468: 14 min 52 s on the earlier machine).
- The top's mutants group passes, but leaves survivors that no test catches and no argument has been written for: 6 (`~clear_busy` in the map's `lookup_go`), 11 (a transmit FIFO's `write_count[3]`), 18 (the link monitor's `window_return` in LINK_DOWN) and 20 (a core reset synchronizer's first stage never reset) in the full draw, and 90, 91, 98 and 109 (the clock multiplexer's test_mode term, the transmit pipe's `fetch_begin`, `sent_end` and `window_claimed`) in the control draw (T26's sign-off run).
- A whole `signoff` run of the top needs more than the machine's 47 GB (it reached 41 GB of resident memory in T25 before the kernel stopped it); it needs swap and must run alone. T26's run, with 24 GB of swap and -j 4, stayed near 16 GB; it had run 3 h 45 min at this landing, and its drc group, at 313 of 616 windows, needs about 3 h more on this machine.

## RTL freeze

RTL freeze is declared at commit b7616b5, whose RTL both levels of P6 and
T24 were built from and run through `signoff`. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in runs/. One such change has been made since: commit 5bd1788 copies the
receive buffer's read select for each 4 bits of `sw_rx_data`, for the top's
placement miss on those outputs in T26 (runs/rpl_sublink_full.rst,
section 24).

## Use

| Command                | What it does                                                     |
|------------------------|------------------------------------------------------------------|
| `make test`            | the checks of CI, which `.ci/run` calls                          |
| `make model`           | the Rumur protocol models (outside CI)                           |
| `make sublink_place`   | the partition from synthesis through detailed placement          |
| `make sublink_final`   | the partition through its clock tree, routing and GDS            |
| `make sublink_views`   | the partition's LEF and Liberty views, one corner a session      |
| `make sublink_picture` | the layout picture of the routed partition                       |
| `make sublink_eco`     | setup, hold and slew repair on the routed partition, from sign-off's parasitics, then hold in shift mode (no run has finished, runs E8 to E12) |
| `make sublink_eco_route` | the last detailed route's marker nets routed again, without repair (run E11 was stopped for memory) |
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
| `runs/signoff.csv`       | figures written by `signoff run --record`, from P6 and T24 (T26's run had not ended) |
