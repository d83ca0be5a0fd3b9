.. ===========================================================================
.. rpl_sublink_full.rst : sublink partition, first pass to GDS
.. ===========================================================================

=====================================
rpl_sublink first pass to GDS
=====================================

1. Runs
=======

The partition was taken from synthesis to GDS on 8 threads, with the
functional constraints, scan flip-flops, clock gates, 5% derates and clock
uncertainty, at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold. The runs that decided something are listed below, and
runs/runs.csv holds their figures.

====  =======  ============  ===================================================
Run   Commit   Stage         Decision
====  =======  ============  ===================================================
R10   114523e  placement     mig_hold registered at the edge, every clock met
C0    114523e  clock tree    stock tree and hold repair, stopped
C1    114523e  clock tree    hold cells freed, scan hops found to need them
R11   5e7b382  placement     RTL with R22, R26 and R29, chains by clock net
C2    5e7b382  clock tree    hold repair cut to 1.2% of area
G2    5e7b382  global route  no overflow, two enable paths short by 12 ps
D2    5e7b382  detail route  stopped after three passes, 2,136 violations
D4    cdd76f5  detail route  the same route again, passes stay as slow, stopped
P1    e8effea  GDS           layer adjustments and padding, four passes, 119 left
P2    828f986  GDS           switch inputs to flip-flops, six passes, 4 left
P3    branch   global route  receive output register, 730 ps budgets, stopped
====  =======  ============  ===================================================

2. mig_hold at the partition's edge (R10)
=========================================

Every failing endpoint of R9 started at ``mig_hold``, the last control input
that still reached the replay read logic directly. It now enters a register
at the edge, and the transmit pipeline holds its reads for one more cycle
after offering ``mig_ready``, which covers the late copy of ``mig_hold``. The
top bench passed unchanged (34 of 34 items, 829.2 words per 1,000 cycles).

The placed slack of each clock before and after is listed below.

============  =========  ==========
Clock         R9 (ps)    R10 (ps)
============  =========  ==========
core_clk      -61.3      +10.5
lane0_rx_clk  +521       +536
lane1_rx_clk  +540       +542
tx_clk        +450       +474
============  =========  ==========

3. First clock trees (C0, C1)
=============================

The stock tree builder left 17,301 endpoints short of hold at both corners
(-57.7 ps worst, hold repaired to a 15 ps margin). Repair with BUFx2 made
slow progress and was stopped after 14,610 steps at +10.3% area and
-38.6 ps. C1 freed the kit's hold cells (HB1xp67 to HB4xp67), which the
platform bars with every weak cell, and repaired to 8 ps. It finished, but
with 11,597 HB4 cells, 10,779 of them on the net into a scan flip-flop's SI.

A path read after the tree shows the cause. The builder delays the free
register tree of core_clk by five buffers to meet its estimate of the gated
branches, and the gated flip-flops then clock 70 ps before the free ones.

.. code-block:: text

   Startpoint: u_deskew/rx_word_data[73]$_DFF_P_   (gated branch)
   Endpoint:   u_lane1_buffer/write_seen$_SDFF_PN0_ (free register tree)
    25.54  118.74 ^ clkbuf_leaf_20_core_clock/Y
    12.16  130.89 ^ u_deskew/u_merge_gate/u_icg/GCLK
    21.42  185.30 ^ clkbuf_leaf_22_u_deskew/clk_merge/Y
    28.78  214.27 v u_deskew/rx_word_data[73]$_DFF_P_/QN
     0.08  214.34 v u_lane1_buffer/write_seen$_SDFF_PN0_/SI
    18.01   76.45 ^ delaybuf_17_core_clk/Y
     ...           (five delay buffers)
    46.35  253.76 ^ clkbuf_leaf_42_core_clock_regs/Y
   -51.95   slack (VIOLATED)

Three settings of the builder were tried on the placed database, each
judged by the tree's latency spread and the hold endpoints it left.

================================  ==================  =================================
Setting                           core_clk latency    Result
================================  ==================  =================================
stock                             331 to 444 ps       7,142 hold endpoints, -20.6 ps
-no_insertion_delay               233 to 455 ps       10,922 endpoints, -97.3 ps
delay buffers removed by script   261 to 447 ps       8,939 endpoints, -77.1 ps
-balance_levels                                       obsolete in this version
-delay_buffer_derate 0 to 0.5                         no change
================================  ==================  =================================

The gated branches themselves spread over 110 ps, since a gate with 16
flip-flops has one level below it and one with 256 has three, and the
builder does not balance them. The stock tree was kept. The chains, which
had been stitched along rows of the placement, crossed between branches at
almost every hop, and most hold cells went there.

4. Chains by clock net (R11, C2)
================================

The stitch now takes the flip-flops of each clock net (a gate's output or
the free tree) in turn, each group along rows, before it moves on. A chain
then crosses between branches about once per group. The run also carried
the RTL fixes of R22, R26 and R29.

The tree stage before and after is listed below.

==========================  =============  =============
Figure                      C1             C2
==========================  =============  =============
Hold endpoints at start     14,084         3,659
Hold cells (HB4)            11,597         1,118
Area added by hold repair   +12.5%         +1.2%
Cells after the tree        58,101         47,647
Cell area                   10,621 um2     9,548 um2
Utilization of the core     72%            65%
core_clk setup slack        -9.2 ps        -7.1 ps
==========================  =============  =============

R11's placement is shown in runs/rpl_sublink_placement.png, in the same unit
colours as the trial record, from ``make sublink_global_route``. Its trial
global route averaged 65.2% in the middle band and 48.5% in the south band
of the partition.

The clock report on C2 reads core_clk from 391 to 482 ps at the slow
corner, 91.0 ps of skew against the 80 ps limit in a partition domain, and
the lane and transmit clocks within 27 ps.

5. Global route (G2)
====================

Global route had no overflow on any layer. M3 carries the most, at 62% of
its capacity.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        319951   150143     46.93%           0
   M3        531171   330899     62.30%           0
   M4        405151    89016     21.97%           0
   M5        391824   140078     35.75%           0
   M6        248283     3173      1.28%           0

Repair on the routed estimate left two setup endpoints, both the enable of
a row's clock gate in the receive buffer (-11.9 ps), and hold within 5.3 ps
of its 8 ps margin.

6. Detailed route (D2)
======================

Detailed routing started from G2 on 8 threads and was slow. Its first pass
took 61 minutes (6.5 CPU hours), much of it while other jobs loaded the
machine, and left 22,998 violations, nearly all on M2 and M3, where the pins
and most of the wire lie.

.. code-block:: text

   Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl         0      0      0      0    334      0    297      0
   EOL               0    693      0    311      0    125      0     12
   Metal Spacing   522    512      0   1629      0    213      0    247
   Recheck          31   4031      0   3224      0    808      0    118
   Short             0   2198    135   1133     44    170     44    190
   eolKeepOut        0   4044      0   1102      0    692      0     93
   Total wire length on LAYER M3 = 196516 um.
   Total wire length on LAYER M6 = 1994 um.

The next two passes left 3,241 and 2,136 violations, and each took about an
hour on 8 threads, as long as the first. At that rate the route could not finish within the
session, so it was stopped after the third pass. The third pass's
violations are listed below.

.. code-block:: text

   Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl         0      0      0      0     58      0     45      0
   EOL               0     77      0     36      0     20      0      7
   Metal Spacing   168     29      0    406      0     35      0     26
   Recheck           6    272      0    204      0     20      0      0
   Short             0     65      6     79      0      8      0      4
   eolKeepOut        0    354      0    125      0     62      0     24

Since the route did not finish, the GDS, the routed views, the parasitics
and the `signoff` run of the partition are not in this pass. M6 carries almost no signal wire (1.3% of
its capacity in global route, against 62% on M3), and the global router's
stock 0.25 layer adjustment applies to every layer alike. M2 and M3 then
carry the pin access and most of the wire at 65% utilization, which is the
likely cause of the first pass's violations, though it was not shown. The
next pass should weigh layer adjustments that push wire up to M4 to M6,
and the utilization after the tree, at global route before it routes again.

One such trial (E2) global-routed C2 again, without repair, with less
capacity on M2 and M3. The demand moved up as listed below, with no
overflow. It was not carried into the flow or routed in detail, so whether
it eases the detailed route is not known.

=====  ===============  ===============
Layer  G2 demand        E2 demand
=====  ===============  ===============
M2     150,143          117,341
M3     330,899          271,928
M4      89,016          126,211
M5     140,078          200,190
M6       3,173            5,297
=====  ===============  ===============

E2's adjustments were 0.50 on M2, 0.40 on M3 and 0.15 on M4 to M6, against
the platform's 0.25 on every layer.

A first detailed pass on E2 (E3, 12 threads on an otherwise idle machine)
took 35 minutes and left 19,989 violations, 13% fewer than D2's first pass.
Shorts on M2 fell from 2,198 to 1,384 and spacing on M3 from 1,629 to
1,143, while rechecks on M2 rose from 4,031 to 4,384. The layer
adjustments alone therefore do not make the route converge, and the
crowding at the pins (65% utilization, 16,141 scan flip-flops) is the next
lead. E3 was stopped after its first pass.

7. Detailed route again (D4)
============================

D4 ran the flow from the clock tree on, because a comment in
``post_cts.tcl`` had changed since C2 and the stages follow content. The
tree and global route came out as C2 and G2 (9,498 um2, 64% utilization
after the tree, no overflow, core_clk -11.9 ps at two clock-gate enables of
the receive buffer, hold repaired to its 8 ps margin). Detailed routing
then ran on 8 threads on a machine shared with bench runs, to learn whether
the passes after the third become cheaper once few violations are left.

=======  ==============  ==========
Pass     Violations      Time (min)
=======  ==============  ==========
0        22,998          43
1        3,241           77
2        2,136           70
3        stopped at 20%  (5.4 at 20%)
=======  ==============  ==========

The figures equal D2's pass for pass, since the route repeats exactly at a
fixed thread count. The fourth pass reached 20% of its work in 5.4 minutes,
the pace of the first three, so the later passes are not cheaper here and
at about an hour each the route could not finish in the session. D4 was
stopped in that pass.

A diagnostic route of the same database (``-droute_end_iter 1
-drc_report_iter_step 1``) was meant to write the first pass's markers for
a map of where they lie. The router ran a second pass before writing any
report, and the run was stopped in it, so the markers were not mapped.

The causes therefore remain as in section 6: pin access on M2 and M3 at
64% utilization after the tree, with 16,141 scan flip-flops. The next runs
should map the markers of one pass (the report of the first pass, or
``check_drc`` on a stopped route's database), then weigh the layer
adjustments of E2 together with cell padding in the detailed placement and
a placement density close to the utilization, judged by the first
detailed pass.

8. Route to GDS with layer adjustments and padding (P1)
=======================================================

P1 ran the flow from detail placement on, on 12 threads, with three changes
that now stand in ``flow/rpl_sublink/routability.mk`` and, for the pass
cap, ``flow/rpl_sublink/route.mk``. Global route reads
the layer adjustments of E2 (0.50 on M2, 0.40 on M3, 0.15 on M4 to M6), set
in ``pre_global_route.tcl`` so that the placer does not inflate cells by
them. Detail placement, the tree's legalisation and global route's repair
pad every cell by one site on each side, against the pin-access markers of
D2 and D4 on M1 and M2. Detailed route stops after its fourth pass, so
that a route which converges slowly still ends in a GDS.

The padding moved cells by 0.2 um on average and 1.0 um at most, and
global route had no overflow. Its demand by layer is listed below against
G2's.

=====  ===========  ===========
Layer  G2 demand    P1 demand
=====  ===========  ===========
M2     150,143      120,772
M3     330,899      276,267
M4     89,016       129,957
M5     140,078      203,985
M6     3,173        9,830
=====  ===========  ===========

The passes of the detailed route are listed below with D4's. P1's machine
also ran the top's placements and the benches, so its times are not a
clean comparison.

=======  ============  ==========  ============  ==========
Pass     D4            D4 (min)    P1            P1 (min)
=======  ============  ==========  ============  ==========
0        22,998        43          20,010        40.5
1        3,241         77          2,486         49.6
2        2,136         70          1,678         40.9
3        stopped       .           119           32.3
=======  ============  ==========  ============  ==========

The first pass left about as many markers as E3 (19,989) did with the
layer adjustments alone, so the padding did little there. The passes after
it fell faster than D4's, and the fourth cut the markers from 1,678 to
119, which is where the cap ended the route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 119.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        2      8     24      0      7      0      4      0      1
   eolKeepOut           0      3     12      0     18      0      0      0      3
   Short                0      4      6      0      1      0      0      0      0

At the rate of the last pass, one or two more passes would probably have
cleared the route, so the next run should lift the cap to six passes. The
final report of the flow, on its own extraction, read core_clk at
-6.54 ps (TNS -12.87 ps), and its static drop estimate 0.52% against the
partition's 0.5%:

.. code-block:: text

   core_clk period_min = 1006.54 fmax = 993.50
   Worstcase IR drop: 3.25e-03 V
   Percentage drop  : 0.52 %

The layout of P1 is ``runs/rpl_sublink_routed.png``, drawn by
``flow/rpl_sublink/picture.tcl`` (``make sublink_picture``) in the unit
colours of the placement picture.

9. Sign-off of P1
=================

``signoff run signoff/rpl_sublink.toml -j 6`` ran on P1's GDS, database and
netlists in 68 minutes, beside the top's placements and a CI run, and ended
in SIGNOFF FAIL. The views
for the top were then written one corner a session (``make
sublink_views``), and the project's own reports ran on the routed
database. The groups that failed are listed below with their worst item;
``signoff/pending`` gives each with its cause.

============  ==========  ===================================================
Group         Items       Worst item
============  ==========  ===================================================
routing       4 of 22     119 markers, around u_tx_pipe's slot clock roots
lvs           6 of 7      6 shorts at the same unfinished routes
crossings     2 of 4      6,910 crossings had no entry; passes with the
                          entries written since (``--only crossings``)
electrical    5 of 13     slew 0.370 ns against 0.32 at the lane 1 reset input
slack         26 of 36    -410.6 ps setup from scan_in in func mode, -74.9 ps
                          hold in shift mode, -32.0 ps hold at FF
clocks        14 of 19    core_clk port skew 86.0 ps against 50 ps
gatesim       0 of 24     assertion rpl_rx_map.sv:182 at the first edge from
                          a random start
mutants       1 of 2      25 of 30 caught (83.3%)
faults        4 of 5      late_clock_leaf: clock_tree already fails clean
record        0 of 1      run without ``--record``, no row in runs/signoff.csv
============  ==========  ===================================================

Design, bench, coverage, size, structure, placement, grid, parasitics,
corners, equiv, rtl, constrained, sdc, exceptions, power, IR drop, DRC and
goals passed. DRC ran on 36 of the die's 168 windows, and its note counts
17,751 markers in 13 rules that stock blocks break too, which it does not
judge. The static drop passed with ideal supplies on the 37 M6 pin shapes
of each rail.

The routing markers and the six shorts lie mostly within a few microns of
(64, 177) um, where the root nets of the transmit pipeline's slot clock
gates meet (slots 6 to 31 among the markers' nets). The setup misses in
func mode start at ``scan_in``, because the scan ports carry input budgets
in every mode; the functional misses are within 11 ps, sw_rx_ready into a
slot-row gate enable (-11.0 ps, design review R33) and the lane 0 FIFO's
read select into ``phy_tx0_data`` (-7.5 ps). Gate-level simulation fails in
every run from two of three random starts and from all ones: the top's
RTL assertions in ``rpl_rx_map``, ``rpl_psn_alloc`` and ``rpl_apb_regs``
judge their queues at the first edge, before the reset has acted. Arming
them with a register behind a synthesis switch was tried and refused by the
design check, so they must move into the testbench.

The project's own reports on P1 are listed below.

==================================  ================  =============================
Report                              Limit             P1
==================================  ================  =============================
Gray pointers, delay and spread     700 ps, 120 ps    123.4 ps, 33.3 ps
Buffer data words, delay, spread    700 ps, 120 ps    213.2 ps, 74.2 ps
core_clk skew, slow and fast        80 ps             122.9 ps, 104.0 ps (fail)
core_clk insertion                  600 ps            376.6 to 499.5 ps
Lane and tx clock skew              80 ps             23.6 ps, 6.3 ps
SLVT share                          32%               1.5% (704 of 48,169)
Scan shift, every chain             every chain       32 of 32
Utilization from the outline        58% at start      65.4% routed
==================================  ================  =============================

10. Switch inputs to flip-flops (P2)
====================================

P2 ran the partition from synthesis with the RTL of 828f986, which takes
the switch inputs off the clock gates (design review R33), on 11 threads.
The staging ring writes the word at its write index whenever ready is
offered, and the receive stream leaves through a two-entry output queue.
Detailed route could take six passes. Synthesis gave 42,390 cells.

Global route had no overflow, with M3 at 67.6% and M2 at 57.1%, and read
-2.6 ps. Detailed route took 3 h 14 min. Its passes are listed below
against P1.

=====  ===========  ===========
Pass   P1           P2
=====  ===========  ===========
0      20,010       18,649
1      2,486        2,083
2      1,678        1,248
3      119          26
4      (capped)     4
5                   4
=====  ===========  ===========

The last two passes left four markers on M3, a spacing and an end-of-line
keep-out at each of two nets beside a VSS rail, near (33.8, 8.6) um
(net6931) and (71.5, 64.2) um (net7156). None is left near P1's cluster of slot clock gates at
(64, 177) um.

The flow's final report reads core_clk -6.06 ps (TNS -6.06 ps, one
endpoint) and fast-corner hold -11.29 ps from ``cfg_sublink_id`` into the
link monitor. The routed partition has 50,737 cells, 9,761.2 um2 at 66.1%
of the core. The figures are listed below with P1's.

=========================  ============  ============
Figure                     P1            P2
=========================  ============  ============
core_clk WNS (flow)        -6.5 ps       -6.06 ps
core_clk TNS (flow)        -12.9 ps      -6.06 ps
Detailed route markers     119           4
Cells                      48,169        50,737
Cell area                  9,659.6 um2   9,761.2 um2
Utilization                65.4%         66.1%
=========================  ============  ============

The partition's views were then written one corner a session (make
sublink_views). Views of P2's clock tree stage, written earlier for the
top, showed the cost of the output queue: its 256-bit select behind the
read pointer puts about 160 ps more between the registers and
``sw_rx_data`` than in P1 (runs/marne_rpl_trial.rst section 13).

11. Sign-off of P2
==================

The full ``signoff`` run of P2 (``--record``, 12 jobs, 51 minutes) was made
on the committed constraints of 93f2405, whose functional SDC bounds
``scan_in`` like an asynchronous input. Its groups compare with P1's as
listed below.

===========  ===================================  ===================================
Group        P1                                   P2
===========  ===================================  ===================================
routing      4 of 22, 119 markers                 5 of 7, 4 markers on M3
lvs          6 of 7, six shorts                   passes (row of P1 left over)
crossings    fails, no entries yet                7 of 9, one scan_out entry stale
electrical   5 of 13, 14 slew pins, 1 load        11 of 13, 16 slew pins, no load
slack        26 of 36, func setup -410.6 ps       28 of 36, func setup -7.3 ps
clocks       14 of 19, port skew 86 ps            passes (row of P1 left over)
gatesim      0 of 24                              24 of 24
mutants      25 of 30                             25 of 30, same survivors
===========  ===================================  ===================================

Every other group passed, or was not applicable, in both runs: design,
bench, coverage, size, structure, placement, grid, parasitics, corners,
equiv, rtl, constrained, sdc, exceptions, power, ir, drc and goals. The
slack misses left are small and hold-side. In func mode one endpoint
misses setup by 7.3 ps (``mig_in_valid`` into a clock-gate enable of the
transmit pipeline), and seven miss hold at the fast corner by up to
8.3 ps from ``cfg_sublink_id``. In shift mode, hold misses by up to
117.9 ps on a synchronizer's request to acknowledge hop, and the
``phy_tx1_data`` outputs miss output hold by up to 15.2 ps. The slew
misses are the lane 1 reset and clock inputs (0.420 ns against 0.32).

The project's own reports on P2 are listed below.

===========================  ===============  ===================================
Report                       Limit            P2
===========================  ===============  ===================================
core_clk skew, slow / fast   80 ps            78.9 / 57.4 ps (P1 122.9 / 104.0)
core_clk insertion, slow     600 ps           373.1 to 452.0 ps
Lane and tx skew, slow       80 ps            16.7, 13.5 and 9.1 ps
Gray pointer buses           700 / 120 ps     124.8 ps worst, 34.0 ps spread
Buffer data buses            700 / 120 ps     205.2 ps worst, 61.4 ps spread
SLVT share                   32%              1.5% (715 of 48,527)
Scan shift                   every chain      32 of 32, longest 538 flip-flops
Utilization, real outline    report           66.1%
===========================  ===============  ===================================

12. Receive output register (P3, stopped at global route)
=========================================================

P3 tried the fix that section 13 of the top's trial record proposed, on a
branch that was not landed: the receive stream leaves from an output
register with a skid register behind it (design review R33), and the
switch ports are budgeted at 730 ps, the 550 ps outside the die and 180 ps
of top wire (R34). Its floorplan held 8,885 um2 of cells and taps, 60.2% of
the 76.464 um outline, so the outline was widened to 78.624 um (58.5%).
Placement met with ideal clocks (+1.6 ps). After the tree the output
register's data inputs failed, 351 endpoints down to -54.5 ps, and global
route's repair swung between -52.5 and -63.0 ps and was stopped. The path
at placement is listed below.

.. code-block:: text

                      730.0  730.0 v input external delay
     1    0.9   12.2    3.2  733.2 v sw_rx_ready (in)
     2    4.2   21.8   25.4  758.6 v input601/Y (BUFx2_ASAP7_75t_SL)
     5    6.8   19.9   31.9  790.4 v u_rx_buffer/_16638_/Y (OR2x6_ASAP7_75t_SL)
    10   12.2   22.4   25.6  816.1 v u_rx_buffer/place6571/Y (BUFx6f_ASAP7_75t_SL)
     2    3.8   70.4   31.2  847.3 ^ u_rx_buffer/_16651_/Y (NAND2x2_ASAP7_75t_R)
     7    8.3   21.4   28.0  875.3 ^ u_rx_buffer/place6045/Y (BUFx6f_ASAP7_75t_SL)
    16   12.2   30.0   30.7  906.0 ^ u_rx_buffer/place6042/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   15.7   29.0  935.0 ^ u_rx_buffer/_16936_/Y (OA21x2_ASAP7_75t_L)
                15.7    0.0  935.0 ^ u_rx_buffer/sw_rx_data[177]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                               6.4   slack (MET)

Under the 730 ps budget ``sw_rx_ready`` has 270 ps inside the partition,
and in this design it chooses between holding and loading for all 260
output flip-flops, so its fan-out tree takes the whole of it. P2's
two-entry queue put the same 256-way choice on the other side of the
register, in the clock-to-output. Neither places the choice where a port
budget can pay for it. The next try keeps P2's queue and gives its read
select one register for each group of about 16 bits, kept apart through
synthesis, so that no 256-way fan-out lies on either side of the port.
That needs no wider outline, and P3's outline was not kept.

13. Scripted ECO on P2 (E1 to E7)
=================================

``make sublink_eco`` (``flow/rpl_sublink/eco.tcl``) was run for the first
time, on P2's routed database with sign-off's parasitics, in a functional
session followed by a shift-mode session for the scan hold misses. The
runs that decided something are listed below.

====  ==========================================================================
Run   Result
====  ==========================================================================
E1    slew repair buffered ``test_mode``, one setup endpoint mended by a
      threshold swap, 78 hold buffers; legalization placed none of the 83
      new cells
E3    hold buffers also at the input ports whose setup allows (three of
      ``link_origin_busy``); legalization again placed none
E5    without padding, still none: the fill had been locked before
      ``remove_fillers``, which leaves locked cells in place
E6    fill removed first and the new cells padded: 87 cells legalized, 88
      nets and the two marker nets unrouted; detailed route stopped at 40%
      of its first pass, with no access point for the SE pin of
      ``u_lane0_buffer/g_entry[7].entry_word[103]``
E7    the same with two sites of padding, stopped at the same pin
====  ==========================================================================

Three input ports keep their hold misses at the fast corner, because their
setup slack at the slow corner (5.9 to 18.8 ps) is smaller than what a hold
buffer would add there: ``cfg_sublink_id[1]`` (-9.3 ps against 12.7 ps),
``cfg_sublink_id[2]`` (-5.9 ps against 5.9 ps) and ``cfg_enable`` (-7.0 ps
against 18.8 ps). These ports hold their value while the sublink runs, and
the miss is the spread between the registers' clock arrivals behind them:
``u_link_monitor/link_state[1]`` is clocked 63 ps after the port's reference
register. A register at each port, placed at the mean arrival, would take
the spread off these paths.

The repair itself uses the resizer's wire-load estimate on the nets it
changes (EST-0027), not the parasitics read from sign-off, so its figures
are to be read again by sign-off. No ECO result is kept, and P2 stands as
routed.

14. Rebuild from a clean checkout (P4)
======================================

P4 rebuilt the partition from synthesis on a new machine, from commit
1363dbc, with the placement-stage slew repair of test_mode that came
after P2. Global route ended with no overflow and a setup WNS of -3.03 ps.
Detailed route ran its six passes on 11 threads, and the markers fell as
the table shows.

====  ==========
Pass  Violations
====  ==========
0     18,668
1     2,193
2     1,302
3     32
4     2
5     2
====  ==========

The flow's final report of P4 (6_report.json) reads as follows.

.. code-block:: text

   finish__timing__setup__ws                  9.02078
   finish__timing__setup__tns                 0
   finish__timing__hold__ws                   -5.86159
   finish__design__instance__count__stdcell   50982
   finish__design__instance__area__stdcell    9789.7

The table sets these beside P2's.

=============================  ==========  ==========
Figure                         P2          P4
=============================  ==========  ==========
Setup WNS at SS (ps)           -6.06       +9.02
Hold WNS (ps)                  -11.29      -5.86
Detailed-route markers         4           2
Standard cells                 50,737      50,982
Standard-cell area (um2)       9,761.2     9,789.7
=============================  ==========  ==========

The sign-off command was not run on P4 before this landing, so the P2
rows of signoff/pending still stand for the partition. The views that
the top run T20 read were written from P4's global route stage
(5_1_grt), one corner a session, and not from its routed database.

15. Rebuild and sign-off (P5)
=============================

P5 rebuilt the partition from synthesis on a new machine, from commit
eb0d70a, whose partition RTL and flow equal P4's. Every figure of P4
came out again: global route with no overflow, six detailed-route passes
on 11 threads in 71 minutes (18,668, 2,193, 1,302, 32, 2 and 2 markers),
and a final report of +9.02 ps setup, -5.86 ps hold, 50,982 cells and
9,789.7 um2. The only change is in the views that the top reads, which
keep the arcs of ``scan_out`` (``flow/rpl_sublink/write_views.tcl``), so
that the top's resizer sees their drivers. The layout picture at the top
of the README is now P5's.

The full ``signoff`` run of P5 (6 jobs, 36 minutes, without
``--record``) gave the groups below, beside P2's.

===========  ===================================  ===================================
Group        P2                                   P5
===========  ===================================  ===================================
routing      5 of 7, 4 markers on M3              5 of 6, 2 markers on M3
electrical   11 of 13, 16 slew pins               9 of 13, 3 pins at SS, 8 at FF
slack        28 of 36, func setup -7.3 ps         32 of 36, func meets setup and hold
mutants      25 of 30                             25 of 30, same survivors
record       not run                              fails, hold figure of P2 recorded
===========  ===================================  ===================================

Every other group passed or was not applicable: lock, placement, size,
structure, design, grid, lvs, equiv, bench, crossings, parasitics,
corners, power, coverage, ir, drc, gatesim, rtl, clocks, exceptions,
constrained, sdc, faults and goals. The verdict line reads as follows.

.. code-block:: text

   SIGNOFF FAIL rpl_sublink (not signed off): 24 passed; failed: record; open: mutants, routing, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels

In func mode the partition now meets setup at SS (+8.0 ps) and hold at
every corner (+13.5 ps at SS, +0.4 ps at FF). What misses is in shift
mode and in the slew of a few pins.

.. code-block:: text

   fail hold/shift/SS: -0.07658 ns (at least 0), u_lane0_fifo/u_write_request_sync/data_out$_DFF_P_/QN to u_lane0_fifo/u_write_acknowledge_sync/first_stage$_DFF_P_/D; 24 of 49436 endpoints miss
   fail output_hold/shift/FF: -0.002591 ns (at least 0), u_lane_tx/phy_tx1_data[21]$_SDFF_PP0_/QN to phy_tx1_data[21]; 51 of 902 endpoints miss
   fail slew/func/SS: 3 pins over; worst scan_chain17_input/A 0.3628 ns (at most 0.32), scan_chain29_output/Y 0.332 ns (at most 0.32)
   fail rules/Metal_Spacing/M3: 2 in routing/violations.txt: VSS and clknet_0_u_rx_buffer/g_slot[0].g_word[1].row_clk at 60.833 124.200 um, VSS and net7025 at 39.233 175.500 um

The record check failed because runs/signoff.csv still held P2's hold
slack. Its partition rows were then copied from this run's report.json,
the figures that ``--record`` writes, so the next run is held to P5.

16. Scripted ECO on P5 (E8 to E10)
==================================

The ECO (``make sublink_eco``) was run on P5 with the sign-off run's SS
and FF parasitics. Its functional session found setup met and hold at
-2.8 ps, added a hold buffer at each of ``cfg_enable``,
``cfg_sublink_id[0]`` and ``cfg_sublink_id[1]``, and changed 131 cells.
Following the pin-access stop of E6 and E7, the signal nets of the 2,923
cells within 1.0 um of a changed cell were routed again as well, 5,794
nets in all.

====  ==========================================================================
Run   Result
====  ==========================================================================
E8    detailed route stopped with DRT-1231 at the SE pin of
      ``u_lane0_buffer/g_entry[4].entry_word[14]``; the retry looked for
      the cell's name in the error message, which holds only the code
E9    the retry read the pin from the session's log, but looked the cell
      up without the escaped brackets that the database keeps
E10   the retry unrouted the nets of the stopped cell, and detailed route ran
      on past the stop: 13,587 violations after its first pass and 7,032 at
      70% of its second, when the session (20 GB) was stopped by the
      kernel for memory beside the top's sign-off run
====  ==========================================================================

The unrouting of the stopped cell's nets carried the route past DRT-1231,
which stopped E6 to E9. The 5,794 nets that the ECO unroutes left 13,587
violations after one pass, so the ECO needs several passes. Nothing of E10 is kept,
and its shift-mode session was not reached.

17. Rebuild with R33 and shift-mode hold (P6)
==============================================

P6 rebuilt the partition from synthesis at commit 34a14ae on 8 threads
to global route and 10 threads for detailed route. Four changes came in.

* The receive output ring has a copy of its read select for each 16 bits
  of ``sw_rx_data`` (design review R33), kept apart in synthesis.
* After the tree, ``flow/rpl_sublink/shift_hold.tcl`` repairs hold with
  the shift-mode SDC in a session of its own. It found -68.7 ps (TNS
  -887.7 ps), added 555 cells and left +14.3 ps.
* The hold margin rose from 8 to 15 ps, since P5 ended at -5.86 ps in
  the flow and -2.6 ps at sign-off.
* Repair aims 20% under the slew limit (``SLEW_MARGIN``).

The table compares P6 with P5.

==========================  ===================  ===================
Figure                      P5                   P6
==========================  ===================  ===================
Cells after global route    50,982 (routed)      56,284
Cell area (um2)             9,789.7              10,554.7
Utilization                 66.3%                71.5%
Global route setup (ps)     -3.03                -2.80
Route markers by pass       18,668 to 2          19,879, 2,566,
                                                 1,670, 163, 31, 29
Final setup, flow (ps)      +9.02                +2.42
Final hold, flow (ps)       -5.86                -0.73
==========================  ===================  ===================

The shift-mode session and the larger margins cost 5.3 points of
utilization, and detailed route left 29 markers, all within 5 um at
(56.9 to 61.6, 166.8 to 167.4) um in u_tx_pipe, beside the clock nets of
slots 17 and 21.

The full ``signoff`` run of P6 (6 jobs, 36 minutes, with ``--record``)
ended as follows.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 134 s
   OPEN  electrical   7 of 13 items passed, 283 s
   OPEN  slack        33 of 36 items passed, 284 s
   FAIL  crossings    7 of 9 items passed, 352 s
   OPEN  routing      4 of 16 items passed, 1207 s
   FAIL  mutants      2 of 3 items passed, 1980 s
   SIGNOFF FAIL rpl_sublink (not signed off): 22 passed; failed: mutants, crossings, lvs; open: routing, slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, record

Mutants now reach 26 of 30, with survivor 14 caught by the deskew run's
pause between spoiled markers, and failed only on their pending row,
which is removed. Crossings failed because the chains, stitched by
location, now end on ``u_lane1_fifo.read_select[5]`` and no longer on
the write pointer synchronizer that the static ``scan_out`` entry named.
With the entry updated, ``--only crossings`` passes 9 of 9. Shift-mode
hold misses at one endpoint instead of 24:

.. code-block:: text

   fail hold/shift/SS: -0.009507 ns (at least 0), scan_in[16] to u_tx_pipe/g_queue[2].entry_word[94]$_DFF_P_/SI; 1 of 49484 endpoints miss
   fail slew/func/SS: 22 pins over; worst u_tx_pipe/_11742_/A 0.3664 ns (at most 0.32), output1219/A 0.359 ns (at most 0.32)
   fail shorts: 6 shorts: clknet_0_u_tx_pipe/g_slot[21].slot_clk to u_tx_pipe/g_slot[21].slot_clk on M2 at 61.578 166.941 um, ...

The slew margin did not hold after routing, and slew now misses at 22
pins at SS instead of 3. The two lvs shorts lie at the marker spot.

The project's own reports on P6 all pass:

================================  ==========================================
Report                            P6
================================  ==========================================
Gray and buffer buses             335.7 ps worst delay, 90.2 ps worst spread
SLVT share                        1.3% (733 of 56,284); 1.1% over the port
core_clk, slow                    377.7 to 440.9 ps, 63.2 ps skew
core_clk, fast                    207.7 to 262.8 ps, 55.1 ps skew
Lane and tx skew, slow            36.8, 24.4 and 7.5 ps
Scan shift                        32 of 32 chains, 163 s
================================  ==========================================

18. Scripted ECO on P6 (E11, E12)
=================================

E11 ran the ECO's new wires-only mode (``make sublink_eco_route``) on
P6, which routes the 16 signal nets named in the route's markers again
without repair. Detailed route stopped with DRT-1231 at
``u_rx_buffer/g_slot[1].g_word[0].row[60]$_DFF_P_/D``, and the kernel
stopped the session for memory beside both sign-off runs before its
retry.

E12 ran the full ECO (``make sublink_eco``) on P6 with the sign-off
run's parasitics. Its functional session changed 357 cells, among them
hold buffers at inputs such as ``map_lookup_done`` (-15.9 ps), and
routed 14,164 nets again. It passed the same DRT-1231 stop by its retry,
and its first detailed-route pass took about 25 minutes and left 22,837
violations (E10: 13,587 for 5,794 nets). At that rate the passes that
remained, the shift-mode session and a new sign-off run would not have
ended within the session, so E12 was stopped after its first pass and
nothing of it is kept. The ECO reroutes far more nets than it changes,
because every cell within 1.0 um of a changed cell loses its wires; a
smaller margin, or the marker nets alone, is the next try.

19. Not checked
===============

No ECO result is signed off, so P6 stands as routed, with its 29
markers, 22 slew pins and one shift-mode hold endpoint. The slew repair
at 20% under the limit was not compared with a run without it at the same
utilization.

20. Switch outputs timed against 700 ps outside (P7, not kept)
==============================================================

The top's placement missed its target on the switch outputs alone: in
T25, on P6's routed views, 664 of its 721 failing endpoints were
``sw_rx_data`` outputs, worst -79.3 ps, while the next kind, the
``sw_rx_ready`` inputs, stood at -34.2 ps. The specification gives the
switch ports 550 ps outside at both levels, so the top's own run from the
partition pin to its die pin (a repeater below the replay SRAM row, a
port buffer above it and 220 um of wire, 138 ps) has no share of the
cycle unless the partition meets its budget with that much to spare.

A static timing session on P6's routed database (slow corner, its SPEF)
showed the partition's worst output path: the clock reaches the
``out_read_group`` copy at 421.0 ps, 23.5 ps after the latest register of
the mean-arrival reference, and the data then takes 359 ps through the
copy's QN (99.1 ps), a BUFx2 at fanout 18, an inverter, a BUFx2 at
fanout 16 (115.8 ps slew), the AOI21 of the bit and the output buffer.
The input ``sw_rx_ready`` reaches the same copies through a 124.8 ps hold
buffer, an AND2 at fanout 16, an XNOR2 and an AND2, with 11.0 ps to spare
inside the partition.

Run P7 built the partition from its floorplan in a scratch worktree, with
the flow (not sign-off) timing the switch outputs against 700 ps outside,
150 ps more than the specification. Placement saw no violation, and the
repair after the tree mended the outputs to +0.04 ps with 104 resized and
13 new cells; hold repair at the tree then added 7,020 buffers, against
4,709 in P6. Global route had no overflow, but the legalizer after its
repair could not place 17 cells, port buffers and hold buffers at the
partition's edge (DPL-0036), and the stage stopped.

P7's views were written from its tree stage and the top placed on them
in a scratch folder. Against T25 on P6's routed views:

=================================  ==============  ==================
Kind at the top's placement        T25 (P6 final)  P7 tree-stage views
=================================  ==============  ==================
``sw_rx_data`` outputs             -79.3 ps (664)  -17.1 ps (94)
``sw_rx_ready`` inputs             -34.2 ps (6)    -113.7 ps (8)
``sw_tx_data`` inputs              -16.8 ps (38)   -84.6 ps (36)
core_clk WNS, failing endpoints    -79.3 ps, 721   -113.7 ps, 142
=================================  ==============  ==================

In the views, the outputs' delay after the clock tree path fell by 61 to
88 ps, and the inputs' setup before it rose by 55 to 83 ps. The tighter
output budget moved the time from one side of the ready and read path to
the other, and the grt stage no longer legalized. The change was not
kept. In P6, ``sw_rx_ready`` takes about 376 ps from its pin to the read
group copies' setup, and ``sw_rx_data`` about 383 ps from the copies'
clock to its pin, both at SS: 759 ps inside the partition, against the
840 ps that its two budgets allow and the 564 ps that the top's two budgets
leave once its two port runs (about 138 ps each) are taken. The open item
is that path's depth, not the split of its budgets. At P7's tree stage
(placement parasitics), ``sw_rx_ready`` passed two HB4xp67 hold buffers
in series (106.0 and 119.4 ps) where P6's routed path had one (124.8 ps),
and missed its setup inside the partition by 75.7 ps; the hold buffers on
that input, on a path that also binds setup, are part of the cause.

21. P6 built again on a new machine
===================================

The build folder did not survive a change of machine, so P6 was built
again from synthesis at commit 01de5a8, whose partition inputs are P6's,
with the same thread counts (``make sublink_grt RPL_SUBLINK_CORES=4``,
then ``make sublink_route RPL_SUBLINK_CORES=10``). Global route gave
56,284 cells, no overflow and -2.80 ps, and the six passes of detailed
route left 19,879, 2,566, 1,670, 163, 31 and 29 violations, each figure
equal to P6's. The passes took 45, 56, 40, 27, 16 and 17 minutes (3 h 25
min in all, beside scratch runs of the top on 4 threads and a CI run),
against 85 minutes for P6's six on the earlier machine. The rebuilt
partition's ``signoff run signoff/rpl_sublink.toml -j 4 --record``
reported every group but faults in 78 minutes: 23 groups passed (among
them drc, ir, clocks, crossings, equiv, rtl, gatesim and mutants), and
lvs, electrical, slack and routing were open, with P6's figures (29
markers, 2 shorts, 22 slew pins at SS, shift-mode hold -9.5 ps at SS on
``scan_in[16]``). The stop of the session ended the run in its faults
group. That group was run again alone in the next session
(``signoff run signoff/rpl_sublink.toml --only faults --out
build/signoff/rpl_sublink_faults -j 4``, 15 minutes) and passed 6 of 6:
each planted fault of the scan shift, Gray bus, clock tree and SLVT
scripts made its script fail, and each script passed on the clean
partition. Mutants passed with six survivors named (3, 6, 10, 23, 106 and
107).

22. The ECO's wires-only mode again (E13, stopped)
==================================================

E13 ran ``make sublink_eco_route RPL_SUBLINK_CORES=3`` on the rebuilt
partition, beside the top's detailed route and the faults run. The ECO
named the 16 signal nets of the route's markers, changed no cell and
removed the wires of those 16 nets. Detailed route stopped in its first
pass, past 10%, with DRT-1231 at ``u_rx_buffer/g_slot[1].g_word[0].row[60]``'s D
pin, as in E11; the ECO's retry removed the wires of that cell's nets and
ran the route again. After 33 minutes of the retry's first pass it stood
at 40% with 396 violations and 20 GB, and it was stopped to leave the
machine's memory to the top's sign-off run, which needs more than 41 GB.
Nothing of it is kept. On three threads of this machine the route of 16
nets had not ended its first pass after 33 minutes, since that pass
works through the whole partition's area (its progress is counted over
it), so E13 is the next try when the machine has memory to spare.

23. Control survivors 106 and 107
=================================

The rebuilt partition's mutants group passed with two survivors in its
control draw that no test caught. Mutant 107 holds the transmit pipe's
``ack_xoff`` at 0, so that a NAK in a header with xoff set counts toward
the replay limit, which the specification leaves out of the count. The
backpressure run never produced a NAK with xoff followed by further
replays at the same ssn, so the mutant only took a sublink DOWN one replay
early in no run. The run now has sublink 5 fill the peer's two slots
while the peer's switch holds its stream. The peer drops the next flit
and answers with a NAK with xoff, then loses the DUT's flits until the
REPLAYS counter shows that NAK and two timeouts, so that the third
timeout's replay gets through. The run checks exactly four replays, at
least one slot drop at the peer (a new counter of the peer model) and
that sublink 5 stays UP. On the RTL with the mutant applied by hand the
run failed as follows, and on the RTL as it stands it passes.

.. code-block:: text

   ERROR 9796.000 ns: peer sublink 5 went DOWN: DOWN flit received
   ERROR 10486.000 ns: after the backpressure: STATUS shows sublink 5 in state 0, expected UP
   ERROR 11086.000 ns: DOWNS of sublink 5 reads 1, expected 0

Mutant 106 drops the FILL term from the receive buffer's ``available``,
which feeds only the slot claim, so it differs only when a flit's first
word arrives while a slot is still in FILL. While the lanes are aligned
the markers fall every 1,025 words on both lanes together, so no flit is
cut short. A loss of lock, a lane loss or a slip, which could cut one,
raises the receive fault and takes the link DOWN, and the INIT flit that
must be received before UP frees any slot left in FILL. The first word
after a break is therefore judged while the link is not yet acting, and
nothing of the mutant reaches the ports in functional mode. This is an
argument, not a proof, and it assumes scan_en and test_mode at 0.

``signoff run signoff/rpl_sublink.toml --only bench,mutants`` on the
changed bench passed bench (19 of 19) and mutants: 26 of 30 caught in
the full draw (survivors 3, 6, 10 and 23, as before), and in the control
draw 19 caught, one equivalent by the command's proof (90) and survivor
106. The top's ``--only bench`` passed 34 of 34. The backpressure run
grew from 12 to 15 us of simulated time. Both bench runs noted 41 and
42 s for the twelve runs on a machine loaded by the top's sign-off run,
over the 40 s aim (32.1 s in the last run on an idle machine); that is a
note of the command, not a failure.
