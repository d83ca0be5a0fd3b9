.. ===========================================================================
.. reports.rst : design reports beyond sign-off
.. ===========================================================================

===========================
Marne-RPL design reports
===========================

1. Reports
==========

The sign-off command judges timing, layout and the bench, but five targets of
the specification lie outside it: the delay and spread of every Gray pointer
bus and elastic buffer data bus, the share of SLVT cells, the skew and
insertion delay of each clock, timing with both levels flattened, and the
ACK loop of two ports. The M1 to M3 spacing rules are measured again over the
whole layout, because the command's deck misses some of them (section 7).
Each is measured by a script of the project, which prints a table with one row for
each item and ends with a line ``NAME: PASS`` or ``NAME: FAIL``. The exit
status is 0 on a pass and 1 otherwise. A missing database, an object that the
script expects but cannot find, or a crash ends in a failure, never in a pass.

The reports and their targets are listed below.

=============================  ========================  ===============================
Script                         Target                    Tool
=============================  ========================  ===============================
``scripts/gray_bus.tcl``       700 ps delay, 120 ps      openroad, partition database
                               spread per bus
``scripts/slvt_share.tcl``     SLVT at most 32% of       openroad, both databases
                               cells per level
``scripts/clock_tree.tcl``     skew and insertion per    openroad (partition), sta (flat)
                               clock (section 4)
``scripts/flat_timing.tcl``    setup and hold slack at   sta, both netlists
                               least 0 in both modes
``scripts/ack_loop.sh``        ACK loop at most 250 ns   verilator, RTL of two ports
                               with 180 ns of channel
``scripts/metal_spacing.sh``   no M1 to M3 spacing       klayout, GDS of each level
                               marker (section 7)
=============================  ========================  ===============================

The timing reports read the kit's Liberty (SS for the slow corner and FF for
the fast one, in LVT, RVT and SLVT), the committed SDC of the level and the
extracted parasitics where they are given. Before routing, wires are
estimated from placement, and the header of the report says so.

2. Gray pointer and elastic buffer buses
========================================

2.1 Buses
---------

The buses are found in the database, not listed. A Gray pointer bus is a row
of ``rpl_sync`` instances in one generate loop of an ``rpl_elastic_buffer``
or ``rpl_tx_fifo`` (``g_pointer_sync``, ``g_read_sync``, ``g_write_sync``).
Its bits are captured by the register of each synchronizer that no other
register of the same synchronizer feeds. Single synchronizers (resets and
handshakes) are counted and left out. The data bus of an elastic buffer runs
from its memory registers, which are the registers clocked through the
buffer's clock gates, to every register of another clock that they reach,
which is the read register (129 bits). The same search in a transmit FIFO
finds every ``tx_clk`` register that its words reach, which are the PHY
registers and also the FIFO's read pointer and the sent count and start
registers of ``rpl_lane_tx`` (235 bits on the placed partition). These rows
are printed as ``info`` and are not judged, because the target names only the
elastic buffers.

With EB_DEPTH 8 the partition has six Gray pointer buses of 4 bits (one write
pointer in each elastic buffer, a read and a write pointer in each transmit
FIFO) and two data buses of 129 bits.

2.2 Measures
------------

Each bit is timed by its worst path at the slow and at the fast corner. The
delay of a bit is the data path from the launching register's clock pin to
the capturing register's data pin, as the crossing's
``set_max_delay -ignore_clock_latency`` sees it, and the delay of the bus is
that of its slowest bit. The slack of the timer's own check, which also
subtracts the capturing register's setup time, is printed beside it and must
not be negative.

The spread is the difference between the latest and the earliest bit. For
the spread, each bit's arrival counts the latency of its launching clock and
subtracts the latency of its capturing clock, so that every bit is measured
against the edge that samples it. Two bits with equal data paths whose
capturing registers are clocked 50 ps apart are 50 ps apart in the spread,
which is what decides whether one edge can take a new value on one bit and
the old value on another. Before the clock tree is built, clocks are ideal
and the spread holds data paths only. Late (setup) arrivals are used for
every bit.

The report's columns are listed below.

==========  ==================================================================
Column      Content
==========  ==================================================================
bus         wrapper path with the loop index as ``[*]``, or ``OWNER/words``
kind        ``gray``, ``data`` or ``fifo data`` (not judged)
bits        bits found
delay ps    slowest bit's data path, limit 700 ps
slack ps    worst slack of the set_max_delay check, limit 0
spread ps   latest less earliest bit arrival, limit 120 ps
==========  ==================================================================

2.3 Inputs
----------

``REPORT_ODB`` names the partition database, by default the final one. With
``REPORT_SPEF`` (both corners) or ``REPORT_SPEF_SLOW`` and
``REPORT_SPEF_FAST``, the extracted parasitics are read, and by default the
final SPEF beside the final database is read where it exists. The clock tree
is taken as built for databases named ``4_*`` to ``6_*``, and
``REPORT_CLOCK_TREE`` overrides that.

3. SLVT share
=============

The share is the number of SLVT cells over all cells of a level. Taps,
fillers and decaps are physical only and are not counted, and macros are
counted apart. The levels are the partition, the top's own cells, and the
whole port, which adds the partition's counts once for each copy that the top
places. Each row must be at most 32%. ``SLVT_PARTITION_ODB`` and
``SLVT_TOP_ODB`` name the databases (both final ones by default). An empty
``SLVT_TOP_ODB`` judges the partition alone, and the verdict line then says
that the top and the port were not judged.

4. Clock tree and utilization
=============================

4.1 Skew and insertion delay
----------------------------

The latency of a sink is its late rising clock arrival at one corner, counted
from the clock's port. Sinks are the clock pins of edge-triggered registers,
so clock gates count as part of the tree. Insertion delay is the largest
latency of a clock, and skew is the largest less the smallest. Each corner is
timed in a session of its own, because OpenSTA's pin arrivals are the worst
over all corners loaded.

The limits are listed below.

==============  ==============  ====================  ====================
Clock           Insertion (ps)  Skew, partition (ps)  Skew, hierarchy (ps)
==============  ==============  ====================  ====================
lane clocks     350             80                    80
core_clk        600             80                    100
tx_clk          600             80                    100
apb_clk         not judged      not judged            not judged
==============  ==============  ====================  ====================

For the partition alone (``CLOCK_ODB``, its CTS or final database) every
clock has one row, judged against the partition limits. Across the
hierarchy, sta links the top's netlist (``CLOCK_TOP_NETLIST``) with the
partition's (``CLOCK_PARTITION_NETLIST``), reads the partition's SPEF into
each copy with ``read_spef -path`` and the top's SPEF where they are given.
Every clock then has a row for each partition copy that it reaches, judged
against the partition skew, and core_clk and tx_clk have a row over all
sinks, judged against the hierarchy skew. The top's own registers are judged
only in that row.

4.2 Utilization
---------------

A further session measures the outline of each level from its database. Die
and core areas are those of the outline polygons, so the top's area excludes
the notch (268,739 um2 of die for the 76.464 x 200.88 um partition, where the
bounding box gives 298,598 um2). Cell area counts standard cells with taps
and without fill or decap cells. The table gives cell area over the core less
macros (``cells/free``) and cells and macros over the core (``all/core``).
These figures are reported and not judged.

5. Flat timing
==============

Flat timing runs in sta on the final netlists of both levels, with the
partition netlist linked into each of the eight ``rpl_sublink`` copies of the
top, the partition's SPEF read into each copy with ``read_spef -path`` and
the top's own SPEF, where each exists. Each mode (``func``, ``shift``) is
timed at each corner in a session of its own with the top's SDC of that mode,
so four sessions run in turn. Clocks are propagated, and the SDC's port
budgets then count from the mean clock arrival at the registers.
``FLAT_CLOCK_TREE=0`` times netlists from before the tree with ideal clocks.

The top's SDC leaves out the crossings inside the partitions, because
sign-off times a partition at the top from its Liberty view. In the flat
netlist those paths are real, so the script reads the partition SDC of the
same mode and applies each of its clock-to-clock ``set_max_delay`` and
``set_false_path -hold`` lines again, with each partition clock replaced by
the top clock that reaches that copy's clock port. The header gives the
number of bounds added.

The table has a row for each path group and check (setup, hold), with the
worst slack, the total negative slack and the number of failing endpoints.
Each clock is the path group of the registers it captures, and the crossings
and resets bounded by ``set_max_delay`` form the ``path delay`` group. A row
with a negative worst slack fails.

6. ACK loop
===========

6.1 Testbench
-------------

The loop is measured on two ports of the RTL joined lane for lane
(``tb/marne_rpl_pair_tb.sv``). Each lane word of one port reaches the same
lane of the other port after half the channel delay, with no skew between
lanes. Port A's tx_clk runs 200 ppm fast and port B's 200 ppm slow. The lanes
into a port are clocked by the far port's tx_clk, delayed with the words, and
take each word 665 ps after it arrives, which is one lane period less the
PHY's 540 ps input delay. Both core clocks run at 1.0 GHz. The registers of
both ports are set up through APB (ID read, CTRL, DRAIN and IRQ_ENABLE
written), and traffic is measured once STATUS shows every sublink UP at both
ends and the UP events have been seen in IRQ_STATUS and cleared.

Every switch stream of both ports offers flits back to back, and every sink
is always ready. A scoreboard checks the order and count of the flits of each
stream and the stream they arrive on. The rate of each sublink and direction
is measured at the source and at the far sink over 25 us, from 500 ns after
bring-up. The window is longer than one turn of the flit phase between the
ports (9.64 ns at 400 ppm, 24.1 us), so the longest wait of either end for a
flit boundary falls inside it. A run fails on a lost, repeated or misplaced
flit, on a resent DATA flit or a NAK seen at the lanes, on a sublink that
leaves UP, and when no traffic or no ACK is seen.

6.2 Knee and loop
-----------------

A window of 32 flits (256 words) sent at the rate R binds once the loop from
slot allocation to release exceeds 256 / R, about 308.7 ns. The logic of both
ends is therefore 256 / R less the largest channel (both ways together) at
which the rate still holds. The rate holds when every sublink in both
directions moves at least 99.9% of its lanes' rate and neither port sends an
IDLE flit in the window. With every stream full, an IDLE flit means that the
window was full.

The script runs 180 ns and 261 ns of channel, two runs at a time, and then
splits the bracket in three at each step until it is 1 ns wide. The logic and
the loop are taken at the largest channel that holds, so they are upper
bounds within 1 ns. The report lists each channel tried with its lowest rate
and IDLE flits in each direction, followed by the knee, the logic of both
ends, the loop with 180 ns of channel and the longest ACK time seen at the
ports.

The time at the ports runs from the last lane word of a DATA flit leaving a
port to the header word of the first ACK that covers it arriving at the same
port, less the channel. It leaves out the sender's own time from slot
allocation to its lanes and from the ACK's arrival to the release, which the
knee includes, so it is smaller than the logic of both ends.

The target is a loop of at most 250 ns with 180 ns of channel (specification,
section 10.2). The report fails when the loop exceeds it, when a run fails its
checks, when the rate already falls with 180 ns or still holds with 261 ns,
when it holds again above a channel at which it fell, and when a figure is
missing. ``--budget NS`` judges against another budget. The report takes
about 5.5 minutes on two threads, of which 3.3 minutes build the testbench,
and about 2.5 minutes when the build is current.

7. Metal spacing
================

The sign-off command runs the flow's KLayout deck for ASAP7, which keeps a
spacing marker only where no edge of 36 nm or less touches it. A gap at a
line end is therefore never reported, and neither is a gap between two long
lines that end flush, because the marker's corners touch their ends. On a
die of more than 36 windows of 10 um the command also checks only a sample
of the windows. ``scripts/metal_spacing.drc`` classes every pair of facing
M1, M2 and M3 edges by length instead, as the ASAP7 PDK Design Rule Manual
does in section 3.12 (M1-M3 Design Rules), and runs on the whole layout.

The rules are listed below. An edge is a side when it is longer than 36 nm
and a tip otherwise. Pairs of edges are measured where they overlap in
projection, and corners where they do not.

========  ====================================================  ============
Rule      Pair                                                  Spacing (nm)
========  ====================================================  ============
S.1       side to side                                          18
S.2       tip to side                                           25
S.3       tip to tip, both 24 to 36 nm                          27
S.4       tip to tip, both under 24 nm                          31
S.5       tip to tip, 24 to 36 nm against under 24 nm           31
S.6       corner to corner, no overlap in projection            20
gap       any two facing edges                                  18
========  ====================================================  ============

The gap rule is the least spacing of the table, so a gap under it breaks one
of the rules above whatever the edges' lengths. The flow's own gcd example,
routed by the stock flow on the installed flow scripts, breaks M1.S.2, M1.S.4,
M1.S.5, M1.S.6 and M3.S.2 (157 markers in all). Since sign-off allows every class of error that a stock block breaks, those five
are reported with their counts and not judged. The stock block has no marker
of any other rule, and none of the gap rule.

``scripts/metal_spacing.sh rpl_sublink|marne_rpl [GDS [TOP_CELL]]`` runs the
deck on the level's final GDS, with the partitions' cells of the top merged
in, and prints the markers and distinct places of each rule with the first
places in the top cell's frame. It fails on any marker of a judged rule, and
when KLayout stops, when the report is missing, lists other rules or holds
an item that it cannot read. The sign-off configurations of both levels name
the same deck under ``[decks] own``, which writes only the judged rules, so
the command lists its markers as ``own/metal_spacing/RULE`` items of drc.

CI draws one case of each of M1.S.1, M1.S.2, M2.S.6, M3.S.1, M3.S.4 and the
M1 gap rule, each in a cell of its own, with the gap under its rule in one
layout and at its rule in the other (``tests/cases/metal_spacing.py``). The
check must fail the first layout with a marker of every planted rule and pass
the second with none.

8. Running the reports
======================

The command lines are listed below, from the project's root, for the
partition's placed database before the tree and for the final views.

.. code-block:: sh

   REPORT_ODB=build/rpl_sublink/results/asap7/rpl_sublink/base/3_place.odb \
     openroad -exit -no_init -threads 2 scripts/gray_bus.tcl
   openroad -exit -no_init -threads 2 scripts/gray_bus.tcl
   openroad -exit -no_init -threads 2 scripts/slvt_share.tcl
   CLOCK_ODB=build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.odb \
   CLOCK_SPEF=build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.spef \
     openroad -exit -no_init -threads 2 scripts/clock_tree.tcl
   sta -no_splash -exit scripts/flat_timing.tcl
   scripts/ack_loop.sh
   scripts/metal_spacing.sh rpl_sublink
   scripts/metal_spacing.sh marne_rpl

Across the hierarchy, the clock report takes the variables of section 4
instead of ``CLOCK_ODB``. Each report was seen to fail on an input with a
planted fault (``tests/faults``): a delay chain ahead of one Gray pointer
bit, every logic cell swapped to SLVT, a delay chain ahead of one lane
register's clock pin, and a delay chain behind the partition's
``ram_rdata[0]`` port.
