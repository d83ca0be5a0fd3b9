# Marne-RPL

Marne-RPL is the link-layer replay and sublink failover engine of one
1.6 Tb/s scale-up port, in ASAP7 at 1.0 GHz. It runs eight sublinks of two
106.25 Gb/s lanes, each with its own sequence numbers and a replay window of
32 flits, and moves the unacknowledged flits of a failed sublink to a
survivor with nothing lost, duplicated or reordered. It is built as two
levels: the hardened partition `rpl_sublink`, placed eight times, and the top
`marne_rpl` with eight 256x256 replay SRAMs, two 256x34 map SRAMs and the
port-wide logic.

![Routed rpl_sublink partition, run P11](runs/rpl_sublink_routed.png)

![Routed marne_rpl top, run T33](runs/marne_rpl_T33_routed.png)

**Status: not signed off.** Both levels were laid out once more on the RTL
of commit e8190d8, with the flow's mends of the misses of P10, T31 and T32:
the partition as run P11 and the top as run T33 on P11's routed views
(runs/rpl_sublink_full.rst section 29, runs/marne_rpl_trial.rst sections 32
and 33). P11 routes with no violation, is lvs clean, and its elastic buffer
data buses spread 57.0 and 92.8 ps at slow against 120 ps, held by the flow
at the tree and at the finish stage; its `signoff` run ends SIGNOFF OPEN
with 26 groups passing, faults among them, and two listed misses (one slew
pin, and shift-mode hold -1.2 ps at TT at one endpoint). T33 meets the
top's placement target (-22.5 ps against -50 ps), and against T29 its func
setup (-341.0 ps at SS), func hold, slew pins (1,118), lvs shorts (652),
route markers (8,731), drc and shift-mode setup at flat timing (now met)
are better, while its static drop on VSS (4.22%), clock slew at the
registers (603.1 ps), core_clk spread across levels (303.3 ps), tx_clk
spread (100.7 ps against 100 ps), pulse width (-192.3 ps) and one
capacitance pin are worse. Its `signoff` run was stopped at the end of the
session in its faults group, after 29 groups had reported, 20 of them
passing. Both levels were built again from a clean checkout as P12 and
T34, which repeat the route passes and figures of P11 and T33. The
project's own check of the M1 to M3 spacing rules over the whole layout
(`scripts/metal_spacing.sh`, also an own deck of both sign-off
configurations) passes on P12 and fails on T34 with 1,971 markers in six
rules, each beside a violation that T34's two detailed-route passes left.
The command's drc had shown none of them, because it checks a sample of the
top's windows and the flow's deck drops every spacing marker at an edge of
36 nm or less. Every miss is listed in `signoff/pending`. The ACK loop of two
ports (256.8 ns) misses its 250 ns, and the scan ports of sublinks 1 to 7
are not on the west edge; both are listed.
RTL freeze is declared at commit b7616b5.

## Targets and results

The figures below come from the runs named in the last column, which
`runs/runs.csv` lists with their commits. Figures that rest on the
typical-only fakeram7 views or on the partition's views from its placed
database are estimates.

| Target                                   | Limit                     | Measured                                   | Run                                            |
|------------------------------------------|---------------------------|--------------------------------------------|------------------------------------------------|
| Throughput, least sublink and direction  | at least 829 words / 1,000 cycles | 829.2                              | bench `workload`, commit 28e726d               |
| Replay read, request to data             | at most 6 core cycles     | 4                                          | bench `replay` (REPLAY_LAT), commit 28e726d    |
| ACK loop with 180 ns of channel          | 250 ns                    | 256.8 ns, missed: two ports of the design joined through a pure delay hold the full rate up to 232.0 ns of channel and not at 233.0 ns, so both ends' logic is 75.8 to 76.8 ns | `scripts/ack_loop.sh` (`make reports`), RTL of e8190d8 |
| Testbench runs on the RTL                | 12 of 12, under 40 s      | 12 of 12 pass at both levels; 51 s (top) and 43 s (partition) of simulation time on the processor in CI of d77f8e5, and 44.4 s and 47.3 s in CI of 4861708 beside the top's finish stage, over 40 s (c208627: 38.3 s and 37.1 s); why the top's total rose by more than the replay run's 0.8 s was not traced. The replay run starts from a random power-up state and takes sublink 0 to the replay limit and back, 0.8 s more (runs/rpl_sublink_full.rst, sections 27, 28 and 30) | CI from fresh clones of 4861708 and d77f8e5 |
| Mutants caught, partition                | 85% all, 70% control      | 86.7% (26 of 30), control 95% (19 of 20); survivors 3, 6, 10, 23 and 108 left, judged equivalent by reading or argument | CI from a fresh clone of 4861708 |
| Mutants caught, top                      | 85% all, 70% control      | 93.3% (28 of 30), control 90% (18 of 20); survivors 6, 18, 90 and 91 left | CI from a fresh clone of 4861708 |
| Line and branch coverage, top bench      | 90%                       | 99.59% lines, 99.11% branches | `--only coverage` in CI, fresh clone of 4861708 |
| Line and branch coverage, partition      | 90%                       | 99.78% lines, 99.47% branches | `--only coverage` in CI, fresh clone of 4861708 |
| Partition size at synthesis              | 1.5 times the planned cells | 42,688 cells, passes | P10 `signoff` run |
| Control outputs known after reset        | none unknown              | none unknown                               | `scripts/reset_x.sh` in CI, commit 18fc937     |
| Partition core_clk WNS at placement | -50 ps at this stage | +48.3 ps (P10: +10.1 ps) | P11, commit 88491b9 |
| Partition lane and tx WNS at placement   | -60 ps at this stage      | +533.3 and +546.3 ps, +501.4 ps            | P8, commit 5bd1788                             |
| Partition core_clk WNS after the tree | met at sign-off | met at every corner in func mode (setup, hold, output setup and hold); shift-mode hold -1.2 ps at TT at one endpoint (`scan_in[2]` into a lane 1 read register's SI) (P10: -9.1 ps setup at 5 endpoints, func hold -3.2 ps at FF, shift output hold -8.9 ps at FF at 36) | P11 `signoff` run |
| Partition global route | no overflow | 0 overflow, +2.65 ps (P10: +0.19 ps) | P11 |
| Partition detailed route | no violations | no violation after ten passes (21,157, 2,748, 1,827, 86, 14, 12, 12, 1, 1, 0); sign-off's routing and lvs groups find nothing (P10: 4 markers, one a short) | P11 |
| Partition cells                          | 56,000 planned, synthesis at most 1.5 times | 42,688 synthesized | P10 |
| Partition outline, utilization | 58% at start | 76.464 x 200.88 um, 58% floorplan, 72% routed (10,631 um2) | R11, P11 |
| SLVT share                               | at most 32% of cells      | 1.3% (714 of 56,769, routed partition); 0.0% at the top (81,033 cells); 1.1% over the port | P11 and T33, `scripts/slvt_share.tcl` (`make reports`) |
| Scan chains                              | at most 600 flip-flops    | 32 chains of 332 to 540 (partition); 288 over the port with the top's own 32, longest 540 | P11, T33, `scripts/scan_shift.sh` |
| Scan shift through every chain           | every chain               | 32 of 32 on the routed P11 netlist and 288 of 288 on the routed T33 netlists, each scan_in reaching only its chain's first SI | P11, T33, `scripts/scan_shift.sh` (`make reports`) |
| Gray pointer and buffer data buses | 700 ps, 120 ps spread | the elastic buffers' data buses spread 57.0 ps (lane 0) and 92.8 ps (lane 1) at slow, 26.0 and 52.7 ps at fast, with delays up to 294.5 ps; the Gray pointers pass (332.2 ps worst delay, 40.5 ps worst spread), extracted. The finish stage swapped 6 pad cells of lane 1 to SLVT, which read 134.8 ps before (P10: 363.2 ps; P8: 85.0 ps) | P11, `scripts/gray_bus.tcl` (`make reports`) |
| Skew in a partition domain               | 80 ps                     | core_clk 53.4 ps slow, 45.3 ps fast (insertion 352.4 to 405.8 ps at slow); lanes 12.8 and 23.5 ps, tx 8.4 ps, extracted (P10: core_clk 63.9 ps) | P11, `scripts/clock_tree.tcl` (`make reports`) |
| Top core_clk WNS at placement | -50 ps at this stage | -22.5 ps at 13 endpoints (worst `u_psn_alloc/reset_n` into `psn_gnt_count[70]`), on P11's routed views; T31 read -109.4 ps (602 endpoints) and T29 -11.3 ps (22) the same way | T32 (`make top_report TOP_STAGE=3_place`), T31, T29 |
| Top cells                                | 34,000 bar                | 50,576 synthesized (50,594 with the eight partitions and ten SRAMs), 81,033 after the tree and the slew repairs at global route (T31: 79,874) | T31 `signoff` run (size), T33 `scripts/slvt_share.tcl` |
| Top global route | no overflow | 2,153 overflows, counted before the slew repairs (T32 2,296, T29 3,094) | T33 |
| Insertion and skew across levels | 600 ps, 100 ps | core_clk 1,092.3 to 1,395.6 ps at the registers of both levels at slow, 303.3 ps across levels, 274.1 ps among the top's own registers (T32: 371.8 ps; T29: 296.8 ps); tx_clk 480.7 to 581.5 ps, 100.7 ps across partitions (T32: 100.9 ps); the lane clocks pass; extracted | T33 with P11, `scripts/clock_tree.tcl` |
| Constraints of the top                   | `signoff --early` passes  | lock, placement, sdc, exceptions pass; constrained fails in shift mode only (the partitions' views have no shift clock) | `--early` on the scratch global placement with scan, commit 0eaa0b5 |
| Partition `signoff` run | SIGNOFF PASS | not signed off: SIGNOFF OPEN with 26 groups passing (drc, lvs, routing, clocks, crossings, equiv, gatesim, mutants and faults among them, the planted slow Gray bit failing the Gray bus report as it must); open: slack (shift-mode hold -1.2 ps at TT at one endpoint) and electrical (one slew pin at 0.336 ns), both listed | P11, `signoff run -j 4 --record` (81 min), runs/rpl_sublink_full.rst section 29 |
| Top detailed route, GDS | no violations | 9,076 violations after two passes on 12 threads (39,182 after the first; T32 37,728 after its one), GDS merged with P11; markers in the shared box north of the replay row | T33, runs/marne_rpl_trial.rst section 33 |
| Top drc                                  | no violations             | 727 violations in 12 rules (most M4.S.2 254, M4.AUX.3 141, V4.S.1-2-3 133 and M4.S.1 110, in the shared box; 6 V6 spacing markers near x = 194 um, not traced) on the 616 of 3,080 windows that the command draws, beside 263,259 markers in 20 rules that stock blocks break too (T31: 1,734 in 12 rules; T29: 1,811 in 20) | T33, whole `signoff` run; T34's drc run with `--seed 1` reads 702 in 12 rules on its 616 windows |
| M1 to M3 spacing over the whole layout   | no marker of a class that a stock block does not break | partition: none (P12); top: 1,971 markers in six rules (M1.gap 38, M2.S.4 893, M2.S.6 2, M2.gap 211, M3.S.4 283, M3.gap 544), each within 1 um of a violation that detailed route left; classes that the flow's gcd example also breaks are counted and not judged (doc/reports.rst, section 7) | P12, T34, `scripts/metal_spacing.sh` (`make reports`), runs/marne_rpl_trial.rst section 34 |
| Top `signoff` run, flat timing | as specified | func core_clk setup -341.0 ps (slow, 16,201 endpoints), hold -220.2 ps (slow) and -176.1 ps (fast); shift-mode setup met (+1,634.7 ps at slow), shift-mode hold -886.5 ps (slow) and -562.0 ps (fast); apb_clk hold +24.0 ps (slow) and +10.3 ps (fast), the lane clocks, tx_clk and the maximum delays meet (T32: func setup -324.8 ps; T31: shift setup -941.6 ps) | T33, `scripts/flat_timing.tcl`, one session a mode and corner |
| Top `signoff` run in one piece | SIGNOFF PASS | not signed off; the whole run on -j 10 was stopped at the end of the session in its faults group: 29 groups reported and 20 pass (lock, size, structure, placement, design, equiv, crossings, bench, grid, coverage, parasitics, corners, rtl, macros, gatesim, power, mutants, exceptions, sdc, goals); open: slack (setup -341.0 ps and pulse width -192.3 ps at SS), electrical (1,118 slew pins and one capacitance pin at SS), lvs (652 shorts), ir (4.22%, 3.38%), drc (727 in 12 rules), clocks (603.1 ps of clock slew at TT), constrained (shift mode), routing (8,731 markers) and levels; faults had not reported, and its row keeps T31's figure | T33, `signoff run -j 10 --record`, runs/marne_rpl_trial.rst section 33 |

## Open items

- P11 leaves two small misses in its sign-off run: one slew pin at SS (`scan_chain29_output/Y`, 0.336 ns against 0.32 ns), on the run from a chain's last flip-flop to its scan_out pin, and shift-mode hold -1.2 ps at TT at one endpoint (`scan_in[2]` into a lane 1 read register's SI). The scripted ECO (`make sublink_eco`) is not used by this layout; it runs at commit e7ddaf5 on P8 and has never finished (runs/rpl_sublink_full.rst, sections 26 and 29).
- The elastic buffers' data spread is held twice by the partition's flow: on placement parasitics at the tree (`shift_hold.tcl`) and on extracted parasitics at the finish stage (`bus_balance.tcl`, which swaps pad cells to SLVT). The finish stage holds only what a swap can take off the latest bits; a routed bus whose latest bit has no pad cell left is reported and not mended.
- The top's placement target is met (-22.5 ps at 13 endpoints, T32's placement, which T33 keeps) since the counter read select is buffered as fan-out trees (`flow/marne_rpl/select_tree.tcl`). The partition's switch ports meet their 550 ps budgets with +138.9 ps (`sw_rx_data`) and +73.4 ps (`sw_rx_ready`) at P8's global route, where the top's port runs need about 138 ps on each side (runs/rpl_sublink_full.rst, section 24).
- The top's clock tree misses the plan: core_clk sinks end 1,200.6 to 1,273.4 ps after the pin at T33's tree stage against 600 ps of insertion, after the balance of `flow/marne_rpl/clock_balance.tcl` (3,702 delay cells), and extracted they span 303.3 ps across levels at slow, 274.1 ps among the top's own registers. The clock gates of more than 8 registers are ICGx4 since T33 (`pre_cts.tcl`), which took about 180 ps off the tree stage's latest sinks; the gated branches of the replay ports now take balance cells, and their register clock pins carry 539 of the slew pins and the pulse-width miss (-192.3 ps at SS, T29: -128.8 ps).
- The top's worst setup paths in T28 were clock gate enables: the failover bus into the replay ports' relay gates (`u_failover/bus_deliver`, -778.6 ps at SS) and `psn_req` into the allocator's owner and count gates (-562.8 ps). Commit f65f539 feeds those enables from registers of their own units, which took setup at global route from -748.0 to -344.3 ps in T29 (runs/marne_rpl_trial.rst, section 29); T33's sign-off reads -341.0 ps at SS at 3,606 endpoints, worst from a failover register into the enable of a drain clock gate, and flat timing reads -341.0 ps at slow.
- The top's routing is congested: 2,153 global-route overflows and 9,076 violations after two detailed-route passes in T33 (39,182 after the first), most in the shared box north of the replay row and along the replay SRAMs' pin edges (runs/marne_rpl_trial.rst, sections 26, 29, 31 to 33).
- The top's static drop at its bumps is 4.22% (VSS) and 3.38% (VDD) in T33's sign-off run (T29: 4.00% and 3.79%), against 1.5%. The worst node lies in the shared box where 22 of the tree's BUFx24 and 36 of the clock balance's cells stand within 10 um, all toggling with core_clk.
- In shift mode scan_clk reaches the APB registers through the APB clock multiplexer ahead of the core registers through the core_clk tree, so the APB request registers into the core-side copies miss hold by up to 886.5 ps at SS in T33's sign-off run (T29: 1,228.9 ps).
- The top's configuration crossings from the APB registers (`ctrl`, `drain`, `irq_enable`) are reloaded in the first core cycle after a core reset with no synchronized qualifier, so an APB write in those cycles can be captured as it changes; the next toggle, two to three core cycles later, corrects it. The crossings check passes this group on the toggle synchronizer in the clock gate's enable, and no bench run provokes the case.
- In shift mode the top cannot time the partitions, because their views carry only the functional clocks.
- Partition survivors 3, 6, 10 and 23 are judged equivalent by reading or by argument, none by proof. Survivor 106 (the receive buffer's FILL term in `available`) is judged equivalent by argument, not by proof: a slot can be in FILL at a new flit's first word only after a break in alignment, which takes the link DOWN, and the INIT flit that must come before UP frees the slot.
- Top survivors 6 (`~clear_busy` in the map's `lookup_go`), 18 (the link monitor's `window_return` in LINK_DOWN) and 91 (the transmit pipe's `fetch_begin`) are judged to change nothing at the ports, by argument, not by proof. Survivor 90 (the test_mode term of a reset synchronizer) is caught by a test-mode phase of the bench that runs scan_clk, which the bench check refuses while `designs/marne_rpl.json` gives scan_clk no period, so the phase is not in the bench. Survivors 11, 20, 98 and 109 are caught by checks added to the resets, replay and survivor runs.
- The ACK loop with 180 ns of channel is 256.8 ns against 250 ns (`scripts/ack_loop.sh`, two ports of the design joined through a pure delay): the logic of both ends is 75.8 to 76.8 ns, where the budget leaves 70 ns. The throughput target is still met with 180 ns of channel, since the window binds only beyond 232 ns. No change to shorten the ends' logic has been made.
- The scan ports of sublinks 1 to 7 (448 of 576) are not on the west edge as the floorplan requires: `flow/marne_rpl/pins.tcl` places those of sublinks 1 to 5 on the south edge between the lane pins, those of sublink 6 on the notch's west edge and those of sublink 7 on the notch's upper edge, beside their partitions. Moving them needs 448 more nets across the top, whose routing is already congested, and was not tried. `scripts/check_top_pins.tcl` holds them where they are as a listed departure, and every other die pin to its floorplan side.
- A walk now passes over the newer flits of a stream while an older one waits with a sublink in INIT to return in place, so that sublink's return depends on the peer. Worked out on paper and not simulated: two Marne-RPL ports with crosswise, part-finished walks (ours from sublink X to 0, the peer's from 0 to X) that then lose every sublink can wait on each other, our sublink 0 in INIT for the peer's, the peer's stale sublink 0 for its walk, that walk for its sublink X in INIT, and our stale X for our walk. The RTL before the repair reordered the stream in this case instead; no escape from INIT is specified.
- The bench phase `walk_during_send` provokes its hang only when the second walk starts while the survivor's replay read is part way through a flit, which DRAIN 106 reaches in the present timing; a later change of timing elsewhere can leave it passing without provoking the case. An APB reset during a walk and the lane-loss form of the cut walk have no phase of their own.
- Findings R23, R27, R28 and R31 of doc/design_review.rst are open, and R30 is fixed only in part. R25 has no directed test.
- The command's drc checks 616 of the top's 3,080 windows of 10 um (36 of the partition's 168) and runs the flow's deck, which keeps a spacing marker only where no edge of 36 nm or less touches it. It showed no M1 to M3 spacing marker on T33. The project's own deck (`scripts/metal_spacing.drc`) stands in for those rules over the whole layout, in `make reports` and as an own deck of both sign-off configurations, and CI shows it failing on planted cases. Its stock classes come from one small stock block (the flow's gcd example), so a class that only a larger stock block breaks would be judged.
- A reset that a register lacks shows in the bench only from a random power-up state, because Verilator starts every register at 0. Only the replay run starts from one (seed 1); the four-state reset check cannot show such a register where `if (X)` hides it.
- CI from a fresh clone of d77f8e5 with an empty HOME passed all 10 steps in 24 min 47 s, over the 20-minute aim (4861708, beside the top's finish stage and drc: 22 min 30 s). CI runs none of the top's tree, global-route or detailed-route stages.
- A whole `signoff` run of the top was once stopped for memory on this machine's 47 GB without swap (T25). T33's run (-j 10) ran beside flat timing and the clock tree report with 24 GB of swap on.

## RTL freeze

RTL freeze is declared at commit b7616b5, whose RTL both levels of P6 and
T24 were built from and run through `signoff`. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in runs/. Four such changes have been made since. Commit 5bd1788 copies the
receive buffer's read select for each 4 bits of `sw_rx_data`, for the top's
placement miss on those outputs in T26 (runs/rpl_sublink_full.rst,
section 24). Commit f65f539 gives each replay port its own registers for
`bus_deliver` and its relay gate enable, and opens the PSN allocator's count
and owner gates on its own registers only, for T28's worst setup paths into
those gate enables (-778.6 ps and -562.8 ps at SS); the bench's logs are
unchanged by it apart from run times (runs/marne_rpl_trial.rst, section 29).
The third mends five faults reported against P8 and T29 in the RTL
(commits 9161d17, fa253d3 and b94a9f8 in the failover walk and the
transmit pipe, 1dd895b, 0c7a6af and d0ddc67 at the reset edges), each with
a bench phase that fails without its mend and passes with it
(runs/rpl_sublink_full.rst, section 27). The fourth, commit e8190d8, counts
FLITS_TX where word 7 of a DATA flit leaves on the lanes instead of at the
source select, since flits that a tx_clk reset dropped were counted; the
resets run's phase `flits_tx_over_tx_resets` fails on the RTL before it
(runs/rpl_sublink_full.rst, section 28).

## Use

| Command                | What it does                                                     |
|------------------------|------------------------------------------------------------------|
| `make test`            | the checks of CI, which `.ci/run` calls                          |
| `make model`           | the Rumur protocol models (outside CI)                           |
| `make sublink_place`   | the partition from synthesis through detailed placement          |
| `make sublink_final`   | the partition through its clock tree, routing and GDS            |
| `make sublink_views`   | the partition's LEF and Liberty views, one corner a session      |
| `make sublink_picture` | the layout picture of the routed partition                       |
| `make sublink_eco`     | setup, hold and slew repair on the routed partition, from sign-off's parasitics, then hold in shift mode; not used by the present layout, it runs at commit e7ddaf5 on P8 (last run E15, which did not finish) |
| `make sublink_eco_route` | the last detailed route's marker nets routed again, without repair; not used by the present layout, it runs at commit e7ddaf5 on P8 (run E11 was stopped for memory) |
| `make top_place`       | the top level from synthesis through placement                   |
| `make top_gds`         | the top level through its clock tree, routing and GDS            |
| `make top_bumps`       | the bump feed points of sign-off's grid and ir, from the top's floorplan (`top_bumps_check` compares them) |
| `make top_pins_check`  | every die pin of the top against its side, on the top's floorplan (CI builds its own with `top_floorplan_ci`) |
| `make reports`         | the project's own reports on both levels' final databases        |
| `make signoff`         | every level from a clean checkout to GDS, `signoff` and the reports |

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Rumur
and the installed `signoff` command. `signoff` is the project's sign-off. It
is a tool that the project needs and does not contain.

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
| `runs/signoff.csv`       | figures written by `signoff run --record`, from P11 and T31 |
