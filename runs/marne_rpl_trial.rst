.. ===========================================================================
.. marne_rpl_trial.rst : port top level, trial runs to the clock tree
.. ===========================================================================

==========================================
marne_rpl trial runs
==========================================

1. Runs
=======

The top was taken from synthesis towards the clock tree on 4 threads, with
the partition as a macro read from its abstract and timing views, and timed
at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, with the functional constraints, 5% derates and clock uncertainty.
The partition views were written from the partition's placed database, so
the partition's registers have an ideal clock and every figure that rests
on them is an estimate. The netlist was synthesized once from the RTL of
9d2d9b2, and later runs reused it. The runs that decided something are
listed below, and runs/runs.csv holds their figures.

====  =============================================================================
Run   Decision
====  =============================================================================
P1    timing-driven global placement stops inside the tool, so placement is
      driven by wire length (GPL_TIMING_DRIVEN = 0)
T1    a view from a database without a tree takes 842 ps off every capture at
      a partition, so the flow reads run-time copies without clock tree paths
T2    partition pins get the kit's slew limit, the map SRAMs' VDD is found
      unconnected, setup repair at placement stalls near -0.9 ns
T3    map SRAMs under M7 strap pairs, rows and end caps taken out of the
      channel keep-outs, placed and trial-routed
T4    clock tree with insertion delays gives the clock gates a tree of their
      own, ahead of their enable registers
T5    tree without insertion delays, repair after the budgets are read again
      stalls and is stopped
T7    tree without repair, read for latency and skew
T8    netlist TS2 placed with T3's scripts, the shared units spread over the
      band's north strip and the replay ports drawn into it
T9    the placer's own fences give every region a negative target density
      and do not converge, stopped
T10   shared units and replay ports moved into boxes after global placement,
      placed, trial route stopped
====  =============================================================================

P1 ran on provisional views, written in a scratch folder from the
partition's floorplan database, to try the top's scripts before the
partition's placed views existed. Only the supply fault of section 3 was
found on them, on a floorplan whose outline and grid equal T1's.

2. Clock tree path of a view without a tree
===========================================

T1 started its setup repair at placement 1.9 ns short, with 7,021 failing
endpoints. Every path into a partition lost the same 842 ps:

.. code-block:: text

                      970.0 ^ u_sublink3/core_clk (rpl_sublink)
              -841.8  128.2   macro clock tree delay
               -87.1   41.1   library setup time
                              -824.3   slack (VIOLATED)

The views were written from the placed partition, whose clock is ideal, so
their data arcs assume no latency inside the partition. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs were measured on the
unbuffered clock net of 13,000 flip-flops, 842 and 2,276 ps for core_clk.
OpenSTA takes the tree path off a capture at a macro whose clock is ideal at
the top, and the tree builder would also have delayed the top's registers by
it. The flow now reads the views from run-time copies (``flow_view.tcl``,
made by ``flow/top.mk``), which leave out clock tree paths longer than the
600 ps insertion. A view from the routed partition is copied as it is.

The same T1 paths showed a failover output reaching sublink 7 at 5.2 ns of
slew through 1.7 ns of unbuffered wire. The partition view has no slew limit
on its pins, so repair had nothing to fix. The functional SDC now sets the
kit's 320 ps as the design's limit, which holds it at the partition pins.

3. Map SRAM supply
==================

The drop analysis (``make top_ir TOP_STAGE=2_floorplan``) of P1's floorplan
stopped on the map SRAMs:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_map_tx/u_ram/VDD at location (391.895um, 396.738um).
   [WARNING PSM-0039] Unconnected instance u_map_rx/u_ram/VDD at location (400.825um, 396.738um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

An SRAM's own M6 straps run only between its outer M5 straps, 1.0 to 6.5 um
across an 8.93 um map SRAM, and no M7 VDD strap crossed that span on
u_map_tx. u_map_rx, back to back with it, lost its first M5 straps inside
u_map_tx's halo and had no M6 VDD strap at all. ``macros.tcl`` now places
each map SRAM with an M7 strap pair 3.2 um in from its west edge, one strap
pitch apart. A grid built so had eight M6 to M7 cuts on each rail of each map
SRAM. The ``maps`` grid tried first (M5 at 2.7 um, halo 6 um) joined neither
map and was dropped.

T3's placed top, fed from its bump sites (``make top_ir TOP_STAGE=3_place``,
typical corner, flat activity 0.2, 37.6 mW for each partition, the
specification's SRAM power), has every VDD shape connected and drew
82.3 mW in its own cells:

.. code-block:: text

   VDD  Average IR drop  : 1.78e-03 V
        Worstcase IR drop: 5.99e-02 V
        Percentage drop  : 8.56 %
   VSS  Average IR drop  : 1.68e-03 V
        Worstcase IR drop: 6.15e-02 V
        Percentage drop  : 8.78 %

The worst node is ``u_core_clock_mux``, which before the tree drives all
1,500 core_clock registers itself, and the port buffers on the same row in
the relay strip (y = 228.7 um). 82 of 86,107 VDD nodes lie beyond 1.5%, most
of them in the SRAM port zone between u_replay_ram4 and u_replay_ram5, where
short row pieces between SRAM halos meet few M5 straps. The mean drop is
0.25%, and the top's 1.5% is missed only at those nodes. The figure is an
estimate from a database without a tree.

4. Legal placement
==================

T3's detailed placement failed twice:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 98 instances:
   [WARNING DPL-0004] Placed in rows check failed (13367).

The 98 cells were port buffers of sublink 0's scan inputs, in the west
margin, and repair buffers of the scan nets that run down the channels, all
inside the channel keep-outs. The 13,367 were the end caps of the 6,671 row
pieces that the tap step leaves in each channel, since it cuts rows only
around macros. ``channel_rows.tcl`` (after the tap step) removes rows that lie
wholly inside a hard keep-out with their cells, and the legalizer may move a
cell 110 um, so that channel buffers reach the band or the lane channel. T3's
resized database took the row removal by script, and was then legalized by
the flow.

5. Timing at placement
======================

Timing-driven placement (P1) stopped in its buffering pass:

.. code-block:: text

   [WARNING RSZ-2007] buffering pin u_replay_port7/_1107_/Y: wire step options empty at round 0, falling back to last valid options
   [*** LOG ERROR #0001 ***] [logger] argument not found

The top is therefore placed by wire length, then buffered and repaired
(``place_repair.tcl``). The repair in T2 took 640 passes from -1,562 to
-925 ps and stalled. T3 capped it at 400 passes, which did not bind, since
the count in the repair's table is of iterations, and its repair ran 3,800
of them in 11 minutes. The cap was then taken out. The figures at T3's detailed placement are listed below.

=======================  ============  =============  ==========
Figure                   core_clk      crossings      Failing
=======================  ============  =============  ==========
Setup WNS (ps)           -265.4        -330.1         1,621
Setup TNS (ps)           -84,036 (all groups)         .
Hold WNS, fast (ps)      -17.3         .              .
Goal at placement (ps)   -50           0              0
=======================  ============  =============  ==========

The failing endpoints by unit, before repair, were mostly the switch inputs
into the partitions, the relay registers into the partitions and the
allocator's own paths. The paths that repair could not mend have causes in
the RTL and the floorplan:

* ``u_failover/survivor`` fans out to the migration multiplexers of every
  partition, spread over 500 um of the band. Repair built it as a chain of
  ten BUFx16f (870 ps) before the first gate, and the path to
  ``mig_hold`` then crosses the band twice (2.56 ns in T1).
* ``u_apb_regs/request_word`` (apb_clk) reaches ``core_rdata`` (core_clk)
  through a 20-stage buffer tree and the counter read multiplexer, 1.80 ns
  against the 700 ps crossing bound. The request word should be captured in
  the core domain before it selects a counter.
* ``u_psn_alloc`` and ``u_failover`` are placed where their partitions pull
  them, across the whole band, and not above the ledge as planned.

6. Trial global route
=====================

T3's trial global route ran ten rounds of rip-up in 34 minutes and ended
with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3292591       1056241           32.08%             1 /  0 / 1584
   M4             3164486        749138           23.67%             5 /  0 / 2895
   M6             2434443        516858           21.23%             3 /  0 / 341
   Total         18671418       5580720           29.89%             9 /  4 / 5046
   [INFO FLW-0931] Routing usage, ledge    23621 gcells, mean  57.3%, worst  97.1%, 0 over 100%.
   [INFO FLW-0931] Routing usage, band    339444 gcells, mean  70.6%, worst 103.0%, 1 over 100%.
   [INFO FLW-0931] Routing usage, channel  16164 gcells, mean  43.0%, worst 100.0%, 0 over 100%.

The 45 um region above the ledge carries the ledge partitions' SRAM and
control nets west without a gcell over capacity, which is what the design
review's finding R4 asked of the floorplan. The overflow is on M4 and M2 in
the band, whose heat map is hottest over the allocator, the failover block
and the APB registers in its north-west half, and along the relay strip
between the partitions and the SRAM row. With
global-route parasitics core_clk fell to -478.9 ps and the crossings to
-387.9 ps.

T3's layout was drawn with ``u_psn_alloc`` green,
``u_failover`` yellow, ``u_rx_map`` cyan, ``u_apb_regs`` magenta, the replay
ports red and the map SRAMs dark green and purple. The replay ports stand in
the zones west of their SRAMs, and the allocator, failover and APB logic
spread over the band's north half. The region above the ledge holds almost
no logic, since the six south partitions pull the shared logic west.

7. Clock tree
=============

Each SRAM clock pin was taken off before the tree and joined to the leaf
net of its nearest register after it:

.. code-block:: text

   [INFO FLW-0944] u_map_rx/u_ram   clk on clknet_leaf_92_core_clock, beside u_rx_map/sram_addr\[4\]$_DFF_P_ (7.8 um).
   [INFO FLW-0944] u_replay_ram5/u_ram clk on clknet_leaf_112_core_clock, beside u_psn_alloc/sram_wdata\[24\]$_DFF_P_ (8.1 um).

In T4 the tree builder took the 143 clock gates as macros, built them a tree
of their own and balanced it against the registers. Timing with the tree
started at -732.6 ps, worst at gate enables
(``u_psn_alloc/gen_count[7].u_count_gate``), which the gate tree clocked
ahead of their enable registers. T5 built one tree for gates and registers
(``-no_insertion_delay``) and started at -799.8 ps, worst at the switch
inputs of the partitions. Neither repair converged (WNS flat at -432.6 and
-709.6 ps), and both were stopped. A cap on the repair (``-max_passes``,
then ``-max_iterations``) did not bind in either stage.

T6 stopped in the hook, which read a placement setting
(DETAIL_PLACEMENT_ARGS) that the tree stage does not pass on, and the hook
now sets the legalizer's reach itself. T7 built the tree without repair. Its
clock is listed below, at the slow
corner with placement parasitics, as the mean of early and late arrival
(``stage_report.tcl``).

.. code-block:: text

   [INFO FLW-0953] core_clk slow: top registers  662.7 to 1634.8 ps (9498), partition registers  285.7 to  499.3 ps (view 0.0 ps), insertion 1634.8 ps, skew across levels 1349.1 ps
   [INFO FLW-0953] tx_clk   slow: top registers   none           ps (0), partition registers  308.0 to  596.3 ps (view 0.0 ps), insertion  596.3 ps, skew across levels  288.3 ps
   [INFO FLW-0954] u_replay_ram0/u_ram                      clk at  862.7 ps (slow)

The core_clk tree reaches the partition pins at 286 to 499 ps and the top's
ungated registers from 663 ps, through nine levels of BUFx24 over the
band and the clock multiplexer, whose AO21x2 drives its output at 189 ps of
slew. Gated registers come up to 1.0 ns later still, because each clock gate
stands far from its registers and its gated net is buffered as a long wire
(``u_psn_alloc/gen_queue[4].gen_entry[1].u_entry_gate`` to ``queue_entry``,
630 ps). The switch inputs count from the top's registers, so every switch
input into a partition lost about 0.5 ns (-847.9 ps at
``u_sublink5/sw_rx_ready``). tx_clk reaches the partition pins at 308 to 596 ps
(sublink 7 latest), against 350 ps for the top's part of the 600 ps
insertion, and the trunk north from the notch to the ledge is the long leg,
as the design review's finding R10 expected. The SRAM clocks arrive at 729 to
863 ps, with their read registers.

8. Figures
==========

The figures of the runs are listed below, with placement parasitics except
where marked.

====  ======================  =========  ============  =========  ==========  =========
Run   Stage                   WNS (ps)   TNS (ps)      Hold (ps)  Failing     Overflow
====  ======================  =========  ============  =========  ==========  =========
T1    placement, repair in    -1,918.1   -2,948,509    .          7,021       .
T2    placement, repair in    -1,562.0   -760,136      .          3,496       .
T2    after 640 passes        -925.1     -716,992      .          3,496       .
T3    placement, repair in    -1,149.6   -294,402      .          2,338       .
T3    detailed placement      -330.1     -84,036       -17.3      1,621       .
T3    trial global route      -478.9     -174,688      -16.0      .           5,046
T4    tree, repair in         -732.6     -743,032      .          4,122       .
T5    tree, repair in         -799.8     -1,442,994    .          4,802       .
T7    tree, no repair         -847.9     -1,792,603    -738.0     4,960       .
====  ======================  =========  ============  =========  ==========  =========

T3's placed top has 72,429 cells (10,159 um2, no SLVT), and T7's 74,408
(10,840 um2). Hold before the tree is with ideal clocks. T7's failing
count is of core_clk endpoints, 4,960 for setup and 10,234 for hold.

9. Size and scan
================

The top was synthesized again (TS1) from the RTL of c5170b2, with the scan
swap and stitch, in a scratch folder. Its synthesized netlist holds 56,740
cells, more than three times the planned 17,000 and over the bar of 34,000.
The units that hold them are listed below.

==================  =======
Unit                Cells
==================  =======
rpl_psn_alloc       18,221
rpl_apb_regs        10,249
rpl_failover         9,613
rpl_replay_port x8  15,088
rpl_rx_map           3,330
==================  =======

The floorplan of that run swapped 9,608 flip-flops, and global placement
stitched 31 core_clk chains of 306 or 307 and one apb_clk chain of 112 on
scan ports 256 to 287. The partitions' chains reach ports 0 to 255 directly.

The scan shift simulation ran on that global placement's netlist with R11's
placed partition in its eight places. It traced 288 chains and shifted
every one of them in 2,091 s.

.. code-block:: text

   marne_rpl: 60213 cells, 288 chains, 138736 scan flip-flops on them
   chain   0  core_clk        527 flops  inverting      1619/1619 bits  PASS
   chain 256  core_clk        306 flops  non-inverting  1840/1840 bits  PASS
   chain 287  apb_clk         112 flops  non-inverting  2034/2034 bits  PASS
   scan shift marne_rpl: 288 passed, 0 failed

10. Not done
============

Global routing after the tree, detailed routing, the final report, the GDS
and the final picture were not reached, so ``final_report.tcl``, the
``top_global_route``, ``top_route``, ``top_final`` and ``top_gds`` targets and
the drop of a routed database are untried. No timing here includes a
partition tree, since the views came from the placed partition, and the netlist is that of 9d2d9b2, older than
the RTL fixes that landed during the runs. Scan was inserted only in the
scratch run of section 9.
T3's resized database took the row removal by script rather than from a new
floorplan. ``stage_report.tcl`` first crashed (signal 11) on T7's database,
because it read a path's slack after the next path search had freed it, and
was mended before T7's figures were taken.

11. Placement of the reduced top (T8 to T10)
============================================

The top was synthesized again (TS2) from the RTL of 714cfd2, which
registers the APB request in the core domain, gives each partition its own
survivor select bit and shrinks the counters. The netlist holds 51,185
cells, against TS1's 56,740. It was placed three times on the partition
views of the placed database, on 4 threads, and the trial route of the
last placement was stopped before it ended. The units are listed below with their synthesized cells.

==================  =======  =========
Unit                TS1      TS2
==================  =======  =========
rpl_psn_alloc       18,221   20,761
rpl_apb_regs        10,249    7,133
rpl_failover         9,613    6,788
rpl_replay_port x8  15,088   13,056
rpl_rx_map           3,330    3,395
==================  =======  =========

11.1 Spread of the shared units (T8)
------------------------------------

T8 placed the new netlist with T3's scripts. The APB crossing is gone from
the worst paths (the request word now reaches ``core_rdata`` with 116 ps to
spare), but repair stalled at -722.9 ps with 4,496 failing endpoints. The
30 worst endpoints all lie inside the shared units:

.. code-block:: text

   u_failover/u_found_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  902.58 1625.88 -723.30 (VIOLATED)
   u_psn_alloc/sram_wdata[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.52 1642.48 -695.96 (VIOLATED)
   u_rx_map/sram_addr[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  898.92 1538.38 -639.46 (VIOLATED)
   u_psn_alloc/tag_valid[27]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  932.11 1569.44 -637.33 (VIOLATED)

The worst path leaves ``u_failover/scan_low[0]`` through a chain of 45
BUFx12f (about 970 ps) that slew repair built along a net spread over the
whole strip. Global placement had put the units as listed below (cell
centres from the 10th to the 90th percentile). The allocator, the failover
controller and the APB counters lie over one another in the band's north
strip, and the replay ports follow the migration bus up into that strip,
100 um and more from their SRAM pins and their partitions. The 40 um tiles
of that strip held 26 to 43% cell area, against under 10% elsewhere in the
band.

================  ====================  ====================
Unit              x (um)                y (um)
================  ====================  ====================
u_psn_alloc       122.9 to 399.5        340.9 to 390.0
u_failover         56.6 to 376.5        320.4 to 416.5
u_apb_regs          3.0 to 145.1        353.2 to 403.5
u_rx_map          358.2 to 573.9        229.9 to 405.1
u_replay_port0     21.1 to 134.4        324.9 to 414.3
u_replay_port6    403.5 to 625.5        376.2 to 419.4
================  ====================  ====================

11.2 Fences in the placer (T9)
------------------------------

T9 put each unit in an exclusive region (``dbRegion``, ``dbGroup``): the
replay ports in the zones west of their SRAMs, the allocator and the
failover controller above the replay row west of the transmit map, the
receive map east of its SRAM and above the ledge, and the APB registers in
the band's north-west corner, with the target density lowered to 0.45.
The placer counted the whole core's fixed area against each region and gave
every region a negative target density:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   -38.888 %
   [INFO GPL-0023] Placement target density:      -0.3800
          30 |   7.7319 |  2.532067e+06 |   +0.02% |  7.08e-09 |  (ports)
          30 |   1.4029 |  2.532067e+06 |   +0.02% |  2.24e-10 |  (shared)

The overflow of every region stayed where it started, and the run was
stopped after 30 iterations. The region above the ledge alone cannot hold
the allocator and the failover controller in any case, since their 3,200
um2 of cells would fill 45% of its 7,100 um2 of rows, through which the
ledge partitions' SRAM nets run west.

11.3 Units in boxes (T10)
-------------------------

T10 keeps the placer's run as it is and moves each unit into its box
afterwards (``unit_boxes.tcl``, before the scan stitch). Every cell keeps
its rank among its unit's cells along x and along y, the ranks are spread
evenly over the box, and the legalizer then places them with the rest. A
box is four times its cells' synthesized area, so that it is a quarter full
before repair. The target density stays at 0.60, so T8 and T10 share the
same global placement.

.. code-block:: text

   [INFO FLW-0962] replay5    1575 cells,  262.4 um2, from 347.8..431.6 x 227.9..422.6 into 358.0..370.0 x 234.9..318.9 um (26% full).
   [INFO FLW-0962] shared    24888 cells, 3198.5 um2, from 102.6..390.6 x 339.7..395.7 into 245.5..377.9 x 320.9..417.5 um (25% full).
   [INFO FLW-0962] map        3172 cells,  538.3 um2, from 353.1..574.2 x 229.1..404.9 into 401.6..423.9 x 320.9..417.5 um (25% full).
   [INFO FLW-0962] apb        6536 cells, 1189.1 um2, from   3.0..145.1 x 353.2..403.5 into   1.1.. 81.3 x 358.2..417.5 um (25% full).

Slew repair then added 20,059 buffers on 9,507 nets, against T8's 26,982 on
11,580, and setup repair started from -1,009.5 ps and 3,688 failing
endpoints, against -1,746.5 ps and 4,746.
After repair the worst path still starts at ``u_failover/scan_low[0]``,
but through 15 buffers (465 ps) instead of 45, and then 11 levels of logic
to the clock gate's enable (-197.9 ps). The next are the switch inputs
``sw_rx_ready`` of sublinks 5 and 1 (-185.6 and -174.4 ps), which cross the
band from the north edge and which the boxes do not touch.

11.4 Trial global route (T10)
-----------------------------

The trial route of T10 was started with T3's ten rounds of rip-up. Each
round took 4 to 6 minutes, against about 3 in T3, and the route was
stopped in its ninth round at the end of the session, before it wrote its
summary, heat map or pictures. T10 therefore has no routing figures, and
its congestion is not known.

T10's placed layout, drawn by ``flow/marne_rpl/picture.tcl`` in the
colours of section 6, was runs/marne_rpl_placement.png until T12's
replaced it (section 12). The allocator
and failover controller fill one block west of the map SRAMs, the APB
registers the band's north-west corner, the receive map a column east of
the map SRAMs, and each replay port a strip west of its SRAM.

11.5 Figures
------------

The figures at detailed placement, with placement parasitics, are listed
below with T3's trial route. T3's netlist is that of 9d2d9b2, and T8 and
T10 place TS2. Utilization is the cell area over the 92,183 um2 of rows
that global placement finds free.

===========================  ==========  ============  ============
Figure                       T3          T8            T10
===========================  ==========  ============  ============
core_clk setup WNS (ps)      -265.4      -723.3        -197.9
Crossing WNS (ps)            -330.1      -13.5         -13.7
Setup TNS (ps)               -84,036     -1,051,804    -248,277
Failing endpoints            1,621       4,500         3,055
Hold WNS, fast (ps)          -17.3       11.2          -4.9
Cells                        72,429      83,606        76,628
Cell area (um2)              10,159      13,465        12,482
Utilization                  11.0%       14.6%         13.5%
Trial route WNS (ps)         -478.9      .             stopped
Overflow M2                  1,584       .             stopped
Overflow M4                  2,895       .             stopped
Overflow M6                  341         .             stopped
Overflow, total              5,046       .             stopped
Band, worst gcell            103.0%      .             stopped
Ledge region, worst gcell    97.1%       .             stopped
===========================  ==========  ============  ============

T10's failing count is that of the repair's last pass before legalization,
and its hold figure is from the trial route's placement report, both with
ideal clocks. T8's figures are from ``stage_report.tcl``.

T8 starts from a worse placement than T3 on a smaller netlist: its repair
began at -1,746.5 ps with 4,746 failing endpoints, against T3's -1,149.6 ps
and 2,338, and stalled after about 1,500 passes. The cause was not
isolated. The allocator grew from 18,221 to 20,761 cells, and every one of
T8's 30 worst endpoints lies in the allocator, the failover controller or
the receive map.

11.6 Not done
-------------

Neither T8 nor T10 was trial-routed to the end, so no routing figure of
the present netlist exists, and whether the boxes relieve the band's M2 and
M4 overflow is still open. ``make top_report TOP_STAGE=3_place`` was not
run on T10. T10's netlist and global placement equal T8's, so the difference
at placement comes from the boxes alone. No tree was built. The boxes
are applied after global placement and the placer does not see them, so
the nets between the units and the partitions were not placed again around
the new positions. The clock tree stage's repair adds buffers that no box
holds. The worst path is a 256-way fan-out of ``scan_low`` into a deep
reduction that ends on a clock gate's enable in the same cycle, which
placement alone will not mend. The region above the ledge holds none of
the shared logic, which departs from the floorplan's plan for it and from
the design review's finding R4, whose routing purpose it still serves.

12. Main-build placement and RTL for the worst paths (T11, T12)
===============================================================

T11 placed the top in the main build from commit 1ae6915, on 3 threads,
with the scripts of T10. It repeated T10 to the cell: 76,628 cells,
core_clk -197.9 ps and crossings -13.7 ps at placement. Its trial global
route then ran to the end, in 75 minutes and ten rounds of rip-up, and left
far more overflow than T3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3292511       1232605           37.44%             6 /  1 / 4176
   M3             4175554       2171990           52.02%             1 /  7 / 10261
   M5             3337014       1477108           44.26%             0 /  6 / 6629
   Total         18709278       7444018           39.79%            17 / 22 / 30914
   [INFO FLW-0931] Routing usage, ledge    23621 gcells, mean  57.8%, worst  94.3%, 0 over 100%.
   [INFO FLW-0931] Routing usage, band    339444 gcells, mean  77.7%, worst 132.4%, 11216 over 100%.

The ledge region still carries its nets without a gcell over capacity, but
the band is over capacity in 11,216 gcells, hottest in its north half,
where the boxes of T10 gather the allocator, the failover controller and
the APB registers, and around the replay SRAMs, whose zones the replay
ports and the switch nets share. With global-route parasitics core_clk
read -829.9 ps and the reset crossing into sublink 0 -148.4 ps.

T12 placed the RTL of c61a8bd, which removes the three worst path families
of T10 by design. The failover controller selects a tag by one-hot copies of
the scan index and judges it from a lookup register one cycle later, the
receive map and the allocator choose their writes by one-hot round robin,
and the event counters register the carry's sum before it is written to
the high part. Synthesis (TS3) gave 49,693 cells, against TS2's 51,185.
The figures at placement are listed below, both with ideal clocks.

=========================  ============  ============
Figure                     T11           T12
=========================  ============  ============
core_clk WNS               -197.9 ps     -72.2 ps
core_clk TNS               -248,263 ps   -26,133 ps
core_clk failing           3,061         1,042
Crossings WNS              -13.7 ps      -6.2 ps
Cells                      76,628        69,902
Slew buffers               20,059        15,180
=========================  ============  ============

Repair began at -438.5 ps on ``u_apb_regs/write_value``, the new first
stage of the carry service, and ended at -72.4 ps. The worst endpoints
after it are the partitions' switch inputs, which the top alone cannot
mend (design review R33):

.. code-block:: text

   u_sublink5/sw_rx_ready (rpl_sublink)  626.63  698.81  -72.18 (VIOLATED)
   u_sublink2/sw_tx_valid (rpl_sublink)  758.37  828.29  -69.92 (VIOLATED)
   u_failover/scan_low_select[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  946.90  998.33  -51.43 (VIOLATED)

The partition's view asks for 343 ps of setup at ``sw_rx_ready`` and 212 ps
at ``sw_tx_valid``, and the wire from the north edge takes most of the
rest. The worst top-internal paths start at the top's synchronized core
reset, which reaches every top register through one chain of about twelve
buffers after a NAND2 with a 502 ps output slew. The same net makes the
reset crossing into ``u_apb_regs/u_core_alive_sync`` miss its 700 ps by
6.2 ps.

T13 placed the RTL of b5326c3, in which each top unit registers the
synchronized core reset once, so that every unit's reset net is local
(TS4, 50,301 cells). The crossings now pass (+3.3 ps) and the failing
endpoints fell from 1,042 to 219 (TNS -26,133 to -3,417 ps), but the worst
slack moved to -139.4 ps at ``u_sublink2/sw_rx_ready``. That input is a
wire from the die's north edge to the partition pin, and its delay changed
by up to 68 ps between T12 and T13 with the buffers placed along it, so it
stays the top's limit until R33 is fixed in the partition. The worst
top-internal endpoints of T13 are ``u_psn_alloc/sram_wdata`` (-73.8 ps) and
``u_apb_regs/core_rdata`` (-40.7 ps), which repair began at -768.8 ps.

=========================  ============  ============
Figure                     T12           T13
=========================  ============  ============
core_clk WNS               -72.2 ps      -139.4 ps
core_clk TNS               -26,133 ps    -3,417 ps
core_clk failing           1,042         219
Crossings WNS              -6.2 ps       +3.3 ps
Worst top-internal         -51.4 ps      -73.8 ps
Cells                      69,902        71,710
=========================  ============  ============

The core_clk target at placement (-50 ps) is therefore met by neither run
and stays open.

The trial route of T12 ran to the end in 49 minutes. The new RTL, with
6,700 fewer placed cells and without the binary mux trees of the scan and
the map choices, cut the overflow to a quarter of T11's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3292077       1015389           30.84%             2 /  1 / 3087
   M4             3172094        912794           28.78%             3 /  1 / 1795
   M6             2436033        646308           26.53%             4 /  0 / 1354
   Total         18708844       6118081           32.70%            12 / 10 / 7321
   [INFO FLW-0931] Routing usage, ledge    23621 gcells, mean  58.0%, worst  97.1%, 0 over 100%.
   [INFO FLW-0931] Routing usage, band    339444 gcells, mean  72.6%, worst 114.3%, 1740 over 100%.

The band still holds 1,740 gcells over capacity, so the top does not yet
route. Its heat map (``runs/marne_rpl_congestion.png``) and layout
(``runs/marne_rpl_placement.png``), both drawn by
``flow/marne_rpl/trial_route.tcl`` on T12, show the hot area over the
replay SRAM row and the shared logic north of it. With global-route
parasitics core_clk read -424.2 ps and the crossings -113.3 ps. T13 was
not trial-routed.

T14 placed the same netlist on the routed partition's views of P1, to see
whether the switch inputs were an artefact of the placed views, which had
ideal clocks. They are not. The routed view asks for only 29.5 ps of setup
at ``sw_tx_valid``, but OpenSTA, with the top's clocks still ideal, takes
the partition's own 280 ps of tree off the capture, as a top whose tree is
balanced to the partition's registers will:

.. code-block:: text

                      550.0  550.0 ^ input external delay
     1   33.3  259.9  178.6  728.6 ^ sw_tx0_valid (in)
                72.3   18.9  806.3 ^ u_sublink0/sw_tx_valid (rpl_sublink)
                             970.0 ^ u_sublink0/core_clk (rpl_sublink)
                     -280.2  689.8   macro clock tree delay
                      -29.5  660.4   library setup time
                            -145.9   slack (VIOLATED)

core_clk read -145.9 ps (TNS -13,509 ps, 667 failing) and fast hold
-71.4 ps at the partitions' pins. The worst top-internal endpoint is again
``u_psn_alloc/sram_wdata`` (-66.9 ps). Design review R33 holds: the
partition's switch inputs reach clock gates whose clock runs 200 ps ahead
of its registers, and the fix is in the partition's RTL.

13. Top-internal paths and the partition's switch inputs (T15, T16)
==================================================================

T15 placed the RTL of ce4c63a on P1's routed views. The transmit map's
write grant is now a register, chosen a cycle ahead from the queues that
will still hold an entry, so the head mux into ``sram_wdata`` starts from
flip-flops. The counter read selects from a register loaded in the capture
cycle, so ``ack`` and its fan-out leave the 48-way counter mux. Synthesis
gave 50,387 cells. The two families moved as listed below (slow corner,
ideal clocks).

=========================  ============  ============
Figure                     T14           T15
=========================  ============  ============
core_clk WNS               -145.9 ps     -140.6 ps
core_clk TNS               -13,509 ps    -5,814 ps
core_clk failing           667           406
u_psn_alloc/sram_wdata     -66.9 ps      +290.6 ps
u_apb_regs/core_rdata      -40.6 ps      -2.9 ps
Worst top-internal         -66.9 ps      -5.0 ps
Cells                      70,763        69,929
=========================  ============  ============

Every endpoint below -5.0 ps in T15 is a partition switch input of P1's
RTL (design review R33).

The partition's RTL for R33 (71124c2) lets ``sw_tx_valid`` and
``sw_rx_ready`` reach flip-flop inputs only. T16 placed the top on views
of that partition written from its clock tree stage (run P2, 4_cts), to
see the ports before P2 is routed. ``sw_rx_ready`` now reads -19.8 ps,
but the switch ports as a whole are no better, and the run shows why:

.. code-block:: text

                      550.0  550.0 ^ input external delay
     1   31.0  243.0  163.0  713.0 ^ sw_tx0_data[217] (in)
     1   19.0  159.9  136.3  849.3 ^ input2591/Y (BUFx2_ASAP7_75t_R)
               177.4   29.1  878.3 ^ u_sublink0/sw_tx_data[217] (rpl_sublink)
                             970.0 ^ u_sublink0/core_clk (rpl_sublink)
                     -195.6  774.4   macro clock tree delay
                      -11.6  762.7   library setup time
                            -115.6   slack (VIOLATED)

The die pin's net carries 31 fF at 243 ps of slew into one BUFx2 placed
near the partition, so the top's wire takes 328 ps where about 150 ps is
needed. Inside the partition, the path from the pin to the ring's
registers takes about 200 ps. Of the 1,000 ps cycle, 550 ps lie outside
the die and 30 ps are uncertainty, so the top's wire and the partition's
internal path share 420 ps. The partition's own SDC gives the switch ports
the die's 550 ps budget, which leaves the top's wire out of the account.

The failing endpoints of T16 are listed below by kind.

==============================  ==========  =========
Kind                            Endpoints   Worst
==============================  ==========  =========
from partition sw_rx_data       1,550       -122.7 ps
into partition sw_tx_data       810         -115.6 ps
into partition sw_tx_valid      6           -118.9 ps
from partition sw_rx_valid      6           -121.9 ps
from partition psn_req          84          -72.4 ps
top-internal                    36          -82.1 ps
top SRAM relay                  62          -70.4 ps
into partition sw_rx_ready      6           -19.8 ps
==============================  ==========  =========

The outputs read worse than they are. With ideal clocks the timer takes
the view's clock tree path off the capture at a partition input, but the
view's clock-to-output (340 ps at ``sw_rx_data``) still holds the
partition's tree at the launch. A tree balanced to the partition's
registers clocks the partition's pin about 200 to 300 ps early, and the
outputs then gain that much. The top-internal paths of T16
(``u_psn_alloc/entered_psn`` into ``tag_owner`` -82.1 ps, the migration
bus into ``u_replay_port7/ram_rdata`` -70.4 ps) met in T15 on the same RTL.
Repair spent its passes on 2,400 port endpoints first, so these are left
for the run on P2's routed views.

T16x restarted T16 from its global placement with a hook that places the
switch port buffers before repair (``flow/marne_rpl/switch_wires.tcl``).
Every switch net gets BUFx12f cells: an input's port buffer at its die pin
and one repeater above the replay row, an output's repeater under the row
and its port buffer above it. A run from synthesis (T16y) repeated T16x to
the cell. The figures are listed below.

==================================  ==============  ==============
Figure                              T16             T16x
==================================  ==============  ==============
Input wire, worst / median          354 / 248 ps    180 / 143 ps
Output wire, worst / median         248 / 168 ps    140 / 129 ps
Switch inputs failing               828             0
Switch outputs failing (worst)      1,568 (-122.7)  1,548 (-81.7)
core_clk WNS                        -122.7 ps       -81.7 ps
core_clk TNS                        -179,074 ps     -82,236 ps
Worst top-internal                  -82.1 ps        -36.7 ps
Cells (area)                        71,070 (11,376  71,465 (12,338
                                    um2)            um2)
==================================  ==============  ==============

The switch outputs are the partition's limit now. The view of P2's clock
tree stage gives 559 ps from the partition's clock pin to ``sw_rx_data``
with a clock tree path of 196 to 271 ps, against 537 ps with 280 to 412 ps
in P1's routed view. From the registers to the pin, the receive output
therefore takes about 160 ps more than in P1, because the two-entry output
queue of R33 puts a 256-bit select behind its read pointer. The output
register should be the queue's head again, with ``sw_rx_ready`` choosing
its next value in the flip-flops' data path, and the partition's switch
budget should count the top's wire (design review R34). Both need a full
pass of the partition. The top's placement target (-50 ps) is still
missed.

14. Clock tree and route on P2's routed views (T17, T18)
=========================================================

T17 placed the RTL of 0fd09a1 on P2's routed views. test_mode and scan_en
are now repaired for slew after placement with their case analysis lifted,
since the timer gives a constant net no slew, and 237 nets were buffered in
T18. Placement ended at -106.9 ps, every failing endpoint a switch output
(``sw_rx_data``, design review R33), as in T16x.

The partitions take ``core_clk`` straight from the die pin, and the top's
registers take it through the top's clock multiplexer, so the tree stage
builds two trees: ``core_clk`` to the eight partitions and the
multiplexer, and ``core_clock`` from the multiplexer to 9,761 registers,
196 clock gates and the SRAMs. Three trees were built without repair and
read at the slow corner with placement parasitics (``stage_report.tcl``).

==============================  ==============  ==============  ==============
Figure                          T17a            T17b            T17c
==============================  ==============  ==============  ==============
Insertion delays counted        no              no              yes
Clock gates                     as placed       at the median   at the median
                                                of their        of their
                                                registers       registers
Top registers                   642 to 1,441    649 to 1,455    1,049 to 1,361
                                ps              ps              ps
Partition registers             613 to 878 ps   613 to 878 ps   1,018 to 1,387
                                                                ps
Skew across levels              827.4 ps        841.4 ps        368.3 ps
core_clk setup WNS              -383.6 ps       -500.6 ps       -617.2 ps
core_clk hold WNS               -358.0 ps       -377.1 ps       -317.7 ps
tx_clk setup WNS                -279.9 ps       -279.9 ps       -279.9 ps
==============================  ==============  ==============  ==============

Without insertion delays the builder balanced the multiplexer's input
against the partition pins as if it were a register, and the top's
registers came a whole subtree later. A path of T17b shows the multiplexer
at 335 ps behind four buffers on the pin's net, a leaf net of 325 ps into a
clock gate, and the gated register at 1,177 ps. Counting insertion delays
(T17c) brought the two levels within 368 ps, with 194 delay buffers and an
insertion of 1.39 ns against the 600 ps of the plan, and the clock gates
are then clocked ahead of their enable registers (-617.2 ps at
``u_replay_port4/u_relay_gate``). Moving the gates beside their registers
did not change the arrivals in T17b.

Repair after the tree did not converge on either tree. Its worst slack
stayed at -264.4 ps (T17) and at -385.4 ps (T17d, on T17c's tree) through
1,000 and 1,600 iterations, because the misses come from skew between
subtrees, and both runs were stopped. The flow now builds T17c's tree and
leaves repair out after the tree and after global route (``flow/top.mk``).

The top has no ``tx_clk`` register, so its lane outputs count from the
ideal clock and carry the whole tree. The tree reaches the partitions'
transmit registers at 427 to 723 ps, sublink 7 latest, against the 725 ps
that the 480 ps output budget leaves in the 1,204.7 ps period, and
``phy_tx14_data`` and ``phy_tx15_data`` miss by up to 279.9 ps.

The core_clk tree needs one root for both levels: if the partitions took
``core_clock`` from the top's multiplexer, the builder would balance the
partition pins and the top's registers in one tree, against the
partitions' 321 ps clock tree path, and no delay buffers would have to
match a second tree. That is a change of the top's RTL and is not made
here. The transmit tree needs a shorter trunk to the ledge, or a budget
that counts from the partitions' registers.

T17c's global route stopped at pin access. The partitions stood on the
0.054 um site grid only, so their M5 pins fell off the top's 0.048 um M5
tracks, and no access point was found for ``cfg_enable`` on seven
partitions and for ``scan_clk`` on ``u_sublink6``. The partition origins
now lie on multiples of 0.432 um across and 2.16 um up, and the die grew to
691.2 x 432.0 um (``doc/floorplan.rst``, section 1).

T18 repeated T17 on that outline. Placement ended at -106.6 ps (1,829
failing; by kind, switch outputs 1,682 to -110.2 ps, top-internal 40 to
-59.4 ps, SRAM relay 53 to -59.3 ps and psn_req 40 to -53.4 ps). The tree
of T17c gave the figures below. They were read on T18's first tree, whose
clock nets still had the wider rule; the tree that was routed differs from
it in that rule.

.. code-block:: text

   [INFO FLW-0952] core_clk       setup WNS   -444.8 ps  TNS  -634643.5 ps   4493 failing | hold WNS -220.0 ps  6771 failing
   [INFO FLW-0952] tx_clk         setup WNS   -286.8 ps  TNS  -143404.3 ps   1026 failing | hold WNS    0.0 ps     0 failing
   [INFO FLW-0953] core_clk slow: top registers 1014.3 to 1381.6 ps (9761), partition registers 1047.3 to 1370.2 ps (view 321.1 ps), insertion 1381.6 ps, skew across levels  367.4 ps
   [INFO FLW-0953] tx_clk   slow: top registers   none           ps (0), partition registers  427.7 to  727.9 ps (view 117.0 ps), insertion  727.9 ps, skew across levels  300.2 ps

Global route of T18 listed 16,804 overflows in its report of the fifth
round of rip-up, each round taking about three minutes, nearly all over
the band east of
x = 300 um and across sublink 6, where the ledge partitions' SRAM and
control nets, the map SRAMs and the receive map logic meet.

The first global route of T18 built the tree with the builder's default
half-width rule on every clock net. When rip-up could not clear an edge,
global route gave the rule up on one clock net (GRT-0273) and began its
rounds again, about three minutes a round, so the run was stopped. The
tree is now built without the wider rule (``-apply_ndr none``), and global
route keeps its overflow after five rounds
(``flow/marne_rpl/global_route.tcl``), since the flow's own stage stopped
on the overflow in an incremental route that follows power recovery. The
final congestion of T18 is listed below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3441870        903326           26.25%             2 /  0 / 4305
   M3             4353230       1874810           43.07%             0 /  5 / 1209
   M4             3312043        918389           27.73%             5 /  0 / 2730
   M5             3470345       1403873           40.45%             0 /  4 / 2873
   M6             2534323        738402           29.14%             4 /  0 / 2477
   M7             2386137        591185           24.78%             0 /  3 / 1419
   Total         19497948       6429985           32.98%            11 / 12 / 15013

With global route parasitics core_clk read -912.9 ps for setup and
-310.7 ps for hold. Detailed route was then started with one pass
(``TOP_DRT_END_ITER=0``), so that the top reaches GDS and sign-off in this
session with its markers counted.

T18's detailed route stopped about ten minutes into its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net replay_rdata\[282\] in worker of routeBox ( 127680 239400 ) ( 131670 243390 ).
   [ERROR DRT-0255] Maze Route cannot find path of net ram_wdata\[507\] in worker of routeBox ( 127680 311220 ) ( 131670 315210 ).

All twelve such nets lay in 4 um boxes along the west edge of
``u_replay_ram1`` (x = 130.464 um), over the SRAM's height. The SRAM's pins
are M4 rectangles 0.144 um apart, and its origin (y = 235.71 um) put them
off the top's M4 tracks (0.048 um from 0.012 um), the fault that stopped
the partitions' pin access in T17c. The SRAM origins now lie on the same
0.432 by 2.16 um grid as the partitions', and the map SRAMs' rows on the
2.16 um grid (``flow/marne_rpl/macros.tcl``). T19 repeats T18 from the
floorplan with them.

T19's placed layout is drawn below (``runs/marne_rpl_T19_placement.png``,
``flow/marne_rpl/picture.tcl`` on T19's 3_place.odb): the replay ports red
beside their SRAMs, the PSN allocator green, the failover controller
yellow, the receive map cyan, the APB registers magenta and the map SRAMs
dark green and purple. Most of T18's overflow, in 50 um bins of its
congestion report, lay in two areas: over the replay SRAM row east of
x = 300 um, south of the allocator (about x = 260 to 390 um, y = 330 to
425 um), and over x = 500 to 600 um between y = 200 and 350 um, across
sublink 6 and the channel west of it, where the top has only M7 over the
partition. Placement ended at -107.0 ps, 1,727 endpoints failing, worst
``sw_rx0_data[234]``.

.. image:: marne_rpl_T19_placement.png
