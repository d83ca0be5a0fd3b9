.. ===========================================================================
.. spec.rst : Marne-RPL specification, floorplan and clocking
.. ===========================================================================

=======================
Marne-RPL specification
=======================

1. Design
=========

Marne-RPL is the link-layer replay and sublink failover engine of one
1.6 Tb/s scale-up port. The port runs eight sublinks, each of two 106.25 Gb/s
lanes. Every sublink keeps its own sequence numbers and a replay window of 32
flits. When a sublink fails, its unacknowledged flits are moved to a
surviving sublink and sent again, and the receiving end delivers every flit
exactly once and in order for each switch stream.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels.
The hardened partition ``rpl_sublink`` is placed eight times
(``u_sublink0`` to ``u_sublink7``). The top ``marne_rpl`` holds the
partitions, eight replay SRAMs (``u_replay_ram0`` to ``u_replay_ram7``,
fakeram7_256x256), the transmit and receive maps (``u_map_tx`` and
``u_map_rx``, fakeram7_256x34) and the port-wide logic.

The units and their clocks are listed below.

===========  ======================  ==============================================  ============
Level        Unit                    Function                                        Clock
===========  ======================  ==============================================  ============
rpl_sublink  rpl_lane_rx (2)         PHY word register, marker lock, EB write side   laneN_rx_clk
rpl_sublink  rpl_elastic_buffer (2)  EB_DEPTH x 129 store, Gray pointers, read side  lane / core
rpl_sublink  rpl_deskew              lane alignment, marker strip, 256-bit merge     core_clk
rpl_sublink  rpl_rx_check            CRC-32 check, header parse, sequence, ACK/NAK   core_clk
rpl_sublink  rpl_rx_buffer           two-flit buffer, switch receive stream          core_clk
rpl_sublink  rpl_tx_stage            eight-word staging ring of the switch stream    core_clk
rpl_sublink  rpl_tx_pipe             window, source select, replay control, stamp    core_clk
rpl_sublink  rpl_tx_crc              CRC-32 generation and insertion                 core_clk
rpl_sublink  rpl_tx_fifo (2)         8 x 129 asynchronous FIFO                       core / tx
rpl_sublink  rpl_lane_tx             lockstep FIFO read, markers, PHY registers      tx_clk
rpl_sublink  rpl_link_monitor        link state, INIT handshake, failure detection   core_clk
marne_rpl    rpl_replay_port (8)     SRAM port mux, read register, relay register    core_clk
marne_rpl    rpl_psn_alloc           PSN counters, in-flight tags, transmit map      core_clk
marne_rpl    rpl_rx_map              receive map writes, lookups and clearing        core_clk
marne_rpl    rpl_failover            survivor choice, migration walk, return rules   core_clk
marne_rpl    rpl_apb_regs            APB3 registers, counters, crossings             apb / core
===========  ======================  ==============================================  ============

Kit cells are used only behind wrappers: ``rpl_sync`` (two-stage
synchronizer), ``rpl_reset_sync``, ``rpl_clock_gate`` (ICGx1), ``rpl_clock_mux``
(test clock select), ``rpl_replay_ram`` and ``rpl_map_ram``.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Every clock enters through ``rpl_clock_mux``, which selects ``scan_clk`` when
``test_mode`` is 1. All functional clocks are asynchronous to one another.
The clocks are listed below.

==============================  =========  ===========  =========  ==================================
Clock                           Period     Uncertainty  Insertion  Entry
==============================  =========  ===========  =========  ==================================
core_clk                        1.000 ns   30 / 10 ps   600 ps     north edge, centre
lane0_rx_clk to lane15_rx_clk   1.2047 ns  35 / 10 ps   350 ps     with the lane's pins
tx_clk                          1.2047 ns  35 / 10 ps   600 ps     notch, west edge
apb_clk                         10 ns      30 / 10 ps              west edge
scan_clk                        10 ns      30 / 10 ps              west edge (shift only)
==============================  =========  ===========  =========  ==================================

Lane clocks are recovered by the PHY and may be offset by up to 200 ppm.
The two lanes of one sublink come from one transmit PLL at the peer, so they
have the same mean frequency and independent phase. Skew is at most 80 ps in
a partition domain and 100 ps for core_clk and tx_clk across both levels.

2.2 Crossings
-------------

Each crossing is a two-stage synchronizer, a Gray-coded pointer or a word
that a synchronized pointer or toggle qualifies. Every crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of 0.7 ns with
``set_false_path -hold``. No clock groups are used. Every Gray pointer bus and
every elastic buffer data bus must arrive within 0.7 ns with at most 120 ps
between its fastest and slowest bit.

2.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through ``rpl_reset_sync``. These are ``core_rst_n``, ``tx_rst_n``,
``apb_rst_n`` and ``lane0_rx_rst_n`` to ``lane15_rx_rst_n``. Only the reset
synchronizers have asynchronous flip-flops, and ``test_mode`` holds their
outputs inactive. All other registers reset synchronously or not at all.

In the top, the output of the core_clk reset synchronizer is registered once
more in each unit that it resets (every ``rpl_replay_port``,
``rpl_psn_alloc``, ``rpl_rx_map``, ``rpl_failover`` and the core side of
``rpl_apb_regs``), so that each unit's reset net is local. These copies have
no reset and are scanned like other flip-flops. The top's units therefore
enter and leave a core reset together, one core_clk cycle after the
partitions. Counting from the first core_clk edge at which ``core_rst_n`` is
seen high, a partition's registers take their first step at edge 3 and the
top's units at edge 4, and the core domain that APB accesses see (section 5
of the interface document) follows the copy in ``rpl_apb_regs``. These are
the edges of simulation. In silicon the partitions' synchronizers and the
top's are separate, so either can release one edge later.

Either side's reset flushes both sides of an elastic buffer or transmit FIFO.
The reset of each side is carried to the other side by a synchronizer, and the
running side holds its pointers at zero until both sides are out of reset.
No stream or APB port accepts a transfer while the logic behind it is in
reset. A lane or tx_clk reset reaches ``sw_txS_ready`` only through the link
state, so a few words can still be taken after it is asserted. Their number
and what becomes of them are given in the interface document, section 2.

The effect of a reset of one domain alone is listed below.

===============  =================================================================================
Reset            Effect
===============  =================================================================================
laneN_rx_rst_n   The lane's sublink goes DOWN and its flits are moved to a survivor. It returns
                 through INIT when the return rule of section 6.6 allows.
tx_rst_n         Every sublink goes DOWN. After release, each sublink that holds flits and is
                 not stale returns through INIT and resends them in place, and the others
                 return clean (section 6.6), so no flit is lost.
core_rst_n       The whole engine restarts. Flits in flight are discarded, the receive map is
                 cleared, and every sublink returns through INIT with the restart bit set.
                 STATUS, IRQ_STATUS, REPLAY_LAT and the counters return to their reset
                 values. CTRL, DRAIN and IRQ_ENABLE keep theirs.
apb_rst_n        Registers return to their defaults (every sublink enabled), counters clear,
                 and traffic continues.
===============  =================================================================================

2.4 Modes
---------

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1, scan_clk only). Scan uses SDFHx1 flip-flops in chains of at most
600 flip-flops, each within one clock domain, and no chain ends on the first
stage of a synchronizer.

3. Lanes, markers and deskew
============================

3.1 Lane words and markers
--------------------------

A lane carries one 128-bit word per cycle of its clock. On receive, the PHY
marks each word with ``phy_rxL_valid``. On transmit, a word is sent on every
tx_clk cycle, because the PHY transmit port has no valid.

The transmitter inserts an alignment marker into both lanes of a sublink in
the same tx_clk cycle, directly before word 0 of a flit, exactly once every
1,025 lane words. Between two markers lie exactly 1,024 flit words (128
flits), so markers take 0.1% of the lane rate and a sublink carries 829.27
flit words per microsecond (section 10.2). The first marker goes out with the
first word after the lane transmitter starts (section 7.4). The marker
patterns of sublink S are listed below.

==============  ==========================================
Lane            Marker (hex, bit 127 first)
==============  ==========================================
2S (lane 0)     C5A17E3B_92D40F68_1B7DE249_A63C5F80
2S+1 (lane 1)   3A5E81C4_6D2BF097_E4821DB6_59C3A07F
==============  ==========================================

3.2 Marker lock
---------------

Each ``rpl_lane_rx`` searches its valid words for the lane's marker. When it
finds one, it counts 1,024 more valid words and declares lock only if the next
valid word is the marker again. A marker-valued word inside that count is
passed over and does not restart it, so a false marker during the search
delays lock by one interval. A lane that sees valid words therefore locks
within two marker intervals, or three after a false marker. Once locked, a marker is recognized only at its
due position, 1,025 valid words after the last one, so payload that equals
the marker is carried like any other data. The word at a due position is
taken as a marker and stripped, whether or not it matches. Two mismatches in a
row at due positions lose lock, and the search starts again.

The lane writes every valid word into its elastic buffer from the verifying
marker on, while it is locked. Bit 128 of the buffer word marks a marker.

3.3 Elastic buffer
------------------

The elastic buffer holds EB_DEPTH words of 129 bits in flip-flops. EB_DEPTH
is 8 (the sizing parameter, legal values 7 to 10, see section 10.1). The write
side never stalls. Pointers count modulo 2 x EB_DEPTH and cross as Gray code.
For an EB_DEPTH that is not a power of two, the pointer value ``i`` is sent
as the reflected Gray code of ``i + (2^n - 2 x EB_DEPTH) / 2``, which changes
one bit at every step including the wrap. The read side takes a word when the
synchronized write pointer differs from its read pointer, so every word read
was written at least two core cycles earlier.

3.4 Deskew and merge
--------------------

``rpl_deskew`` reads both buffers on core_clk. While aligning, it discards
words from a lane until its head is a marker. When one lane shows a marker,
that lane is held until the other lane shows its marker, and both markers are
then taken in one cycle. The sublink is then aligned. The wait is counted in
core cycles, and a wait of more than DESKEW_LIMIT cycles is a deskew fault.
DESKEW_LIMIT is ceil(EB_DEPTH / 2 x 1.2047) + 1, which is 6 for EB_DEPTH 8.
A skew of up to EB_DEPTH / 2 words is therefore always accepted, and a skew
of EB_DEPTH / 2 + 2 words or more is always a fault. The one-word band
between them depends on synchronizer phase.

When aligned, a merged word is taken whenever both buffers hold a word. Lane 0
gives bits 127:0 and lane 1 bits 255:128. Both markers are stripped. A marker
on one lane alone is a deskew fault. The word after a marker is word 0 of a
flit, and flit words are counted modulo 8 from there.

A lane loss is declared when a lane has not written its buffer for 64 core
cycles. A lane that loses lock, a lane loss and a deskew fault all take the
sublink DOWN and restart alignment.

4. Flits
========

4.1 Format
----------

A flit is eight 256-bit words, 256 bytes. Word 0 bits 63:0 hold the link
header, and word 7 bits 255:224 hold the CRC. The switch core leaves these
bits zero on transmit and ignores them on receive. IDLE, INIT and DOWN flits
carry zero outside the header and the CRC. A lane that searches for lock
therefore sees payload for less than one marker interval before its sublink
stops sending DATA, so marker-valued payload cannot form a false pair. The
header fields are listed below.

=========  =======  ===================================================================
Field      Bits     Meaning
=========  =======  ===================================================================
type       2:0      0 IDLE, 1 DATA, 2 INIT, 3 DOWN; other codes are a bad flit
migrated   3        the flit was moved from another sublink or resent after a return
origin     6:4      switch stream that the flit came from (equal to psn[15:13])
xoff       7        the sender's receive buffer is full
ssn        15:8     sublink sequence number
psn        31:16    port sequence number, fixed for the flit's life
ack_ssn    39:32    acknowledged or requested sequence number
ack_kind   41:40    0 none, 1 ACK, 2 NAK; in INIT, 1 means the peer's INIT was seen
restart    42       the sender's engine restarted (INIT only)
reserved   63:43    zero
=========  =======  ===================================================================

4.2 CRC
-------

The CRC is CRC-32 with the IEEE 802.3 polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no bit reflection and a final inversion. It covers the whole flit
with word 7 bits 255:224 taken as zero. Words are taken in order 0 to 7, and
each word from bit 255 down to bit 0. The result is stored with its most
significant bit in bit 255.

5. Link protocol
================

5.1 Link states
---------------

Each sublink is DOWN, INIT or UP. After reset it is DOWN.

In DOWN, the transmitter sends DOWN flits with markers, takes nothing from
its switch transmit stream, parks a whole flit left in its staging ring
(section 7.1), and ignores received flits other than INIT. It
leaves DOWN for INIT when all of the following hold: both lanes are locked
and aligned, the sublink is enabled, both its lanes and tx_clk are out of
reset, it has been DOWN for at least 512 core cycles, and the return rule of
section 6.6 allows it.

In INIT, the transmitter sends INIT flits with ssn 0, and sets ack_kind to 1
once it has seen the peer's INIT. An INIT received while the switch streams
of other sublinks still hold flits of this sublink's stream (section 6.5) is
not taken as seen until they have left. The sublink goes UP when it has seen
the peer's INIT and then receives either an INIT with ack_kind 1, or an IDLE
or DATA flit, at a time when those streams hold no such flit. The second
check is needed because a peer that went UP and DOWN again before this end
received a flit of its UP may have parked a flit (section 7.1), which then
reaches this end through a survivor. DOWN flits received in INIT are
ignored.

In UP, data flows as in section 5.2. A sublink goes from INIT or UP to DOWN on
any of the following events.

* lane loss, loss of marker lock or a deskew fault (section 3)
* a DOWN flit received while UP, or an INIT with ack_kind 0 received while UP
  (INIT flits with ack_kind 1 of the handshake itself are still in flight
  when a sublink goes UP, so they are ignored)
* four replays of one ssn without progress (section 5.3)
* a reset of one of its lanes, of tx_clk, or a transmit FIFO underrun
* a software disable (register CTRL)
* a port restart requested by the peer (section 6.7)

Only flits with a good CRC are acted on, apart from counting the bad ones.

5.2 Sequence numbers, ACK and NAK
---------------------------------

Each UP sublink runs go-back-N with a window of 32 flits. The transmitter
numbers DATA flits with ssn from 0 after INIT, modulo 256. The window pointers
are ``base`` (oldest unacknowledged), ``next_send`` and ``next_write``, with
base <= next_send <= next_write <= base + 32. Slot ``k`` of the window is
replay SRAM words 8k to 8k+7.

The receiver keeps ``expect``, the next ssn it can accept, from 0 after INIT.
For a DATA flit with a good CRC, in UP, the outcomes are listed below.

================================  ===========================================================
Case                              Outcome
================================  ===========================================================
ssn = expect, buffer slot free    accepted, expect + 1, ACK of ssn
ssn = expect, no free slot        dropped, NAK of expect, xoff set until a slot frees
expect - 32 <= ssn < expect       duplicate, dropped, ACK of expect - 1 again
any other ssn                     dropped, NAK of expect
bad CRC                           dropped, NAK of expect, counted
================================  ===========================================================

A NAK is sent at most once for each value of ``expect``, except that a
drop for lack of a slot always sends one. Every outgoing header carries the
receiver's state: a pending NAK (sent once) or else ACK of expect - 1, or
ack_kind 0 before the first accepted flit. An ACK of ``a`` releases every
slot up to and including ``a``. A NAK of ``n`` releases every slot before
``n`` and sets next_send to ``n``. ACK and NAK values outside the window are
ignored.

5.3 Replay, timeout and backpressure
------------------------------------

A replay is a NAK of a value below next_send, which moves next_send back, or
an ACK timeout of ACK_TIMEOUT (1,024) core cycles in
which base did not advance while flits were outstanding and the peer's xoff
was clear. Four replays in a row without base advancing take the sublink
DOWN. A NAK received in a header with xoff set does not count toward this
limit, and the timeout does not run while the peer's xoff is set.

A transmitter that sees xoff in the peer's last good header starts no DATA
flit, new or replayed, until a good header shows xoff clear. It still sends
IDLE flits, which carry ACKs. Flits chosen before xoff was seen still leave,
so the first lane word of the last DATA flit can follow the last lane word of
the first good header with xoff set by up to 25 core cycles, counted at this
end's lane pins.

5.4 Transmit order
------------------

At each flit boundary the transmitter chooses, in priority order:

1. the control flit of its state, in DOWN or INIT
2. an IDLE flit while the peer's xoff is set
3. the flit at next_send, read from the replay SRAM, while next_send differs
   from next_write and the migration walk does not hold the SRAM port
4. an IDLE flit while the sublink is a migration target (section 6.4)
5. a new flit from the staging ring, when all eight words are present, a PSN
   is granted, the window has a free slot and no older flit of the stream is
   held by another sublink
6. an IDLE flit

A new flit is written into its window slot while it is sent, so the replay
SRAM sees one access per word. The header of every flit, sent or resent, is
stamped after the source select with its type, ssn, psn, origin, migrated
bit, the receiver's ACK or NAK and xoff. The CRC is generated after the stamp.

6. Port sequence numbers, maps and failover
===========================================

6.1 Port sequence numbers
-------------------------

A port sequence number is 16 bits: the switch stream (bits 15:13) and a
13-bit count of that stream (bits 12:0). ``rpl_psn_alloc`` grants the next
count of a stream when word 0 of a flit is staged in that stream's partition,
and only when the in-flight tag of count - 32 of the same stream is clear.
The grant is requested at word 0 rather than word 7 because a request at word
7 leaves two dead cycles per flit, which is 0.80 words per cycle and below the
lane rate. The flit still starts only when all eight words are staged.
A grant therefore waits only for its own stream, and an idle or DOWN stream
holds no PSN. The tags and both maps are indexed by {stream, count[4:0]}.
A whole flit keeps its PSN when the sublink leaves UP, and is parked in its
window (section 7.1). A granted flit that is still missing words when the
sublink leaves UP releases its PSN at once, and so does every granted flit
when a port restart forces the sublink DOWN. Such a count is not used again,
so the counts of a stream may skip.

6.2 In-flight tags
------------------

Each of the 256 tags holds a valid bit and the owning sublink, in flip-flops.
A grant sets the tag valid with its own sublink as owner. When a flit enters
a window, new, parked or moved, its partition reports {psn, slot, ssn}. The owner
becomes that partition and the transmit map entry is written. When an ACK
releases a slot, the partition reports its psn, and the tag is cleared if
that partition is still its owner.

6.3 Transmit map
----------------

``u_map_tx`` records {sublink, slot, ssn, psn} of each flit that enters a
window, one write per entry, about 0.83 writes per cycle at full load. The
migration walk reads it once per moved flit. Each partition has a write
queue of two entries. The queues are served round robin, one access per
cycle, and a walk read goes first. A partition enters at most one flit every
eight cycles, and an enter must never find its queue full. An enter lost
this way is seen by the testbench only at the ports, as a flit delivered
twice or out of order. Unlike the receive map queues (section 6.5), the
rule is not proved, because walk reads may delay the queues.

6.4 Failover walk
-----------------

A DOWN sublink is drained when it has been DOWN for the drain time (register
DRAIN, default 300 core cycles, longer than the one-way flight), and for at
least 64 core cycles whatever DRAIN holds. By then a flit parked at the DOWN
has entered the window and its map write is queued, and a flit that was
missing words has released its PSN. A drained sublink stays drained until it
leaves DOWN, so a later write of DRAIN, or its reset by ``apb_rst_n``, acts
only on sublinks that have not drained yet. The walk moves every flit whose
owner is a drained DOWN sublink to one survivor, parked flits included.

The survivor is chosen when the walk starts, as the first UP sublink after the
lowest DOWN sublink that owns flits, in ascending order with wrap. It is kept
until it goes DOWN itself or nothing is left to move, that is until no
drained DOWN sublink owns a flit.

The walk visits the tags stream by stream, 0 to 7, and within a stream from
the oldest count to the newest. A flit is moved only when every older flit of
its stream is held by the survivor or by a drained DOWN sublink, which keeps
each stream in PSN order on the survivor. At the first tag of a stream held by
an UP sublink other than the survivor, or by one in INIT, the walk passes over
the rest of that stream. It keeps running and scans again, and the stream is
moved once that flit has been acknowledged or its holder has drained. While a
DOWN sublink that owns flits has not yet drained, the walk moves nothing. For
each tag that it moves, the walk waits until the survivor has a free slot and
does not need its SRAM port, reads the transmit map for the slot, and copies
the eight words from the owner's replay SRAM at one word per cycle over the
migration bus. The survivor writes them into slot next_write of its window,
marks the flit migrated and reports it as entering (section 6.2). A flit that
has been moved leaves a stale slot behind, and the owner is marked stale until
it returns.

While it is a migration target, the survivor takes nothing from its switch
stream and sends IDLE flits. A replay flit whose read had begun when the
walk started is still sent first, because its words hold the return queue
(section 7.3) and the walk waits for that read to finish. When a NAK or
timeout makes it resend, when its window is full of moved flits, or after it
has returned in place, it asks for its SRAM port, and the walk yields at the
next flit boundary until the survivor has sent everything up to next_write.
A full window can only be freed by sending, so without this the walk would
wait for a free slot forever. When the walk has nothing left to move, the
survivor sends the moved flits as a replay, ahead of new traffic.

6.5 Receive side of a moved flit
--------------------------------

Each partition reports the origin streams of the flits in its receive buffer
that may be delivered. A moved flit that still waits for its lookup or its
origin is reported only by a DOWN sublink. The flits that a DOWN sublink holds
are older than any that a survivor receives, so two partitions never wait on
each other. A DATA flit marked migrated is accepted by ssn like any other. It is then looked up
in the receive map. If the map holds its psn, the flit was delivered before,
so it is dropped and stays acknowledged. Otherwise its psn is written to the
map, and it is delivered only when no other partition holds a flit of its
origin stream in its receive buffer. Every accepted flit that is not marked
migrated is written to the map and delivered in order.

The receive map has a write queue of two entries for each partition, served
round robin at one access per cycle. A lookup goes ahead of writes unless a
queue is full, and checks every queued write, the lookup one stage ahead of
it, and the SRAM. A lookup that misses records its PSN through a miss record
of eight entries, which is written ahead of queued writes, and a lookup starts
only when the record has room. After core reset and after a peer restart, the
map is cleared by writing all 256 entries, and no sublink leaves DOWN until
the clearing has finished.

A write is never lost to a full queue, and the partition is never stalled.
A partition writes the map at most once per received flit, so its writes
are at least eight cycles apart. While any queue is full, lookups and the
miss record wait, and the full queues are served one per cycle in
round-robin order. A queue that has just become full is therefore served
within eight cycles, no later than the partition's next write. The map
queue model proves this (FULL_STALL), and a lost write is seen by the
testbench at the ports as a flit that is never delivered.

6.6 Return rule
---------------

A DOWN sublink ``d`` may start INIT in two cases.

* Clean return: ``d`` owns no in-flight flit, and no in-flight flit of
  stream ``d`` is held anywhere. Its window is emptied.
* Return in place: no sublink is UP, and ``d`` is not stale. Its window is
  kept, its flits are renumbered from ssn 0 in slot order and resent marked
  migrated, so the receive map drops any that were delivered before. Until
  they are acknowledged, the walk moves no newer flit of their streams
  (section 6.4), even when other sublinks come UP first.

When all sublinks are DOWN, the last survivor is never stale, so some sublink
can always return. Once both ends are aligned, the 512-cycle dwell has passed
and the peer has let its end of the sublink leave DOWN, a sublink that
returns in place is UP within two ACK loops (500 ns). A peer may keep its
end DOWN for longer, and the sublink then waits in INIT. After a tx_clk reset
every sublink that holds flits and is not stale returns in place.

6.7 Port restart
----------------

After a core reset the engine sets ``restart`` in its INIT flits until its
first sublink is UP. A peer that answers a restart takes every sublink DOWN,
discards its own flits in flight (windows and tags), clears its receive map
and only then lets its sublinks return.

The peer keeps an answered state for each sublink. An answer sets it on every
sublink, because the restarted engine sends INIT flits with restart set on
all of them. The state of a sublink is cleared when that sublink receives an
INIT with restart clear or accepts a DATA flit, or when it has been UP for
at least DOWN_DWELL (512) core cycles. A lane keeps the order of its flits,
and DOWN_DWELL is longer than a round trip, so no INIT sent before the
restarted engine went UP on that sublink can follow. An INIT with restart
set is answered when it arrives on a sublink whose state is clear and that
is not UP. On an UP sublink it is the tail of a handshake, because a new
restart reaches an UP sublink only after DOWN flits that take it DOWN.

The 512 cycles of UP stand in for the first IDLE flit, which the partition
does not report to the top. A second core reset of the engine that comes
before any sublink of the peer has been UP for 512 cycles or accepted a DATA
flit is therefore not answered. A sublink whose peer stays in
INIT for more than 512 cycles after this end went UP, with no other sublink
of the peer UP, can also see an INIT of the same restart after its state is
cleared and answer it a second time (Marne-RPL design review, R25 and R30).

6.8 Timing relations
--------------------

The protocol relies on the relations below, which the sizes of section 10
keep and the protocol models assume.

* The drain time is longer than the one-way flight.
* DOWN_DWELL (512 core cycles) and ACK_TIMEOUT are longer than a round trip.
* Two copies of one PSN reach the receiver at least a drain time apart.
* A partition writes the receive map at most once per flit, so a full write
  queue is served before the partition's next write (section 6.5).

7. Switch streams and transmit path
===================================

7.1 Staging ring
----------------

``rpl_tx_stage`` takes words from the switch transmit stream into an
eight-word ring. A flit is complete when its eighth word is in. The next
flit's word k is written as soon as the current flit's word k has been sent,
so the ring sustains one word per cycle. ``sw_tx_last`` must come with word 7.
A flit whose last does not match is still framed at word 7, and the mismatch
is counted. ``sw_tx_ready`` is low in reset, in DOWN and INIT, while the
sublink is a migration target, and while an older flit of its stream is held
by another sublink.

The ring word at the write index takes ``sw_tx_data`` in every cycle in
which ``sw_tx_ready`` is high, whether or not the word is valid, and the
write index moves on only with an accepted word. That slot is free whenever
ready is offered, and a flit is read only after its last word was accepted,
so a word that was written but not accepted is never read. The ring's clock
gates are thus enabled from registers alone, and ``sw_tx_valid`` reaches
flip-flop inputs only. A clock gate takes its clock ahead of the registers
behind it, so an input at a gate enable would leave the top too little of
the cycle.

Word 7 of a flit is taken only when the flit holds its PSN and the window has
a free slot, so a whole flit always has a slot. At full rate the grant
arrives before word 7 is due. While a whole flit waits in the ring, a moved
flit may not take its slot (``mig_ready``), and a survivor whose remaining
slot is held this way resends as if its window were full (section 6.4).

A whole flit that is still in the ring when the sublink leaves UP keeps its
PSN. Once the sublink has been DOWN for 16 core cycles, the flit is parked:
its eight words are written into slot next_write, one per cycle, without
being sent, and it is reported as entering the window. The wait covers a
moved flit whose copy began before the walk saw this sublink DOWN, and whose
last word arrives within 12 cycles. A parked flit is then moved by the walk,
or resent by a return in place. A flit that is still missing words when the
sublink leaves UP releases its PSN and stays in the ring, and its remaining
words are taken once the sublink is UP again. A port restart releases the
PSN of a whole flit as well, and the flit is sent with a new PSN once the
sublink is UP.

7.2 Switch receive stream
-------------------------

``rpl_rx_buffer`` delivers the words of the flit at its head through a
two-entry output queue. A word moves into the queue when the queue had a
free entry at the last edge, and ``sw_rx_ready`` only advances the queue's
read side. One word can enter and one leave in each cycle, so a switch that
is always ready receives a word in every cycle, and ``sw_rx_ready`` reaches
flip-flop inputs only, never a clock gate. A flit's slot is freed when its
last word enters the queue. ``link_rx_streams`` counts the flits in the
queue as well as those in the slots.

7.3 Pipeline and pacing
-----------------------

Source select, header stamp, CRC and the FIFO write form a pipeline that
stalls on the synchronized full flag of the transmit FIFOs. Replay reads are
issued only while the replay return queue (six words) has room for every
outstanding read, because the SRAM read cannot stall. The FIFOs therefore run
nearly full, and lane_tx reads them without a gap. The replay read takes four
core cycles from the request register in the partition to data at the
partition input: SRAM access, read register and relay register at the top.

7.4 Lane transmit
-----------------

``rpl_lane_tx`` reads both FIFOs in lockstep on tx_clk. It starts after reset
when both FIFOs show at least four words and word 0 of a DOWN flit at their
heads, which bit 128 of the FIFO word marks, and drops the words ahead of it.
These can be the rest of a flit that a flush cut, or flits chosen before a
tx_clk reset and held in the stalled pipeline (section 7.3). The first flit
sent after a reset is therefore a DOWN flit. Until it starts, the lane sends
zero words. The markers are inserted as in section 3.1. An empty FIFO at a
read is an underrun. The lane then sends zeros, the sublink goes DOWN, and
the lane starts again as after reset.

FLITS_TX counts a DATA flit when its word 7 goes to the PHY registers, so a
flit that a reset or an underrun cuts is not counted, and a resent flit is
counted again. The lane transmitter toggles a flag for each such flit, and
the core domain takes the toggle through a two-stage synchronizer, about
four core cycles later. The flag is cleared only while the transmit side
sees a core reset, so a tx_clk reset cannot fake an edge.

8. Top level
============

8.1 Replay port
---------------

Each ``rpl_replay_port`` drives its SRAM from its partition's request, or from
the walk while its partition is DOWN and being copied. The read register
follows the SRAM. The relay register is placed near the partition and takes
either the read register or the migration bus, whichever is addressed to it.
The migration bus is registered once at the centre of the SRAM band.

8.2 Registers
-------------

The registers are APB3 at ``apb_clk``. They are given in the interface
document.

Each of the 48 event counters counts its low six bits in its own
incrementer and sets a carry when they wrap. One shared incrementer adds
the carries into the upper 26 bits, visiting the counters in turn, one per
core cycle, and skips a turn in the cycle of a core register access. The
sum is registered and written into the counter in the next cycle, which
also clears the carry. A core register access takes about eight apb_clk
cycles, so a turn is skipped at most once while a carry waits. A carry is
therefore added within 50 cycles, before the 64 events that the next one
needs at one event per cycle. A read adds a carry that is still waiting,
including one whose sum is about to be written.

9. Partition internal signals
=============================

The receive units and the link monitor and transmit units of a partition
meet on the signals below, all on core_clk. "Pulse" means one cycle for each
event.

=====================  ====  ==========================  ==================================================
Signal                 Bits  From, to                    Meaning
=====================  ====  ==========================  ==================================================
rx_aligned             1     deskew, link monitor        both lanes locked and aligned
rx_fault               1     deskew, link monitor        pulse, lane loss, lock loss or deskew fault
rx_good                1     rx_check, link monitor      pulse, a flit with a good CRC was received
rx_type                3     rx_check, link monitor      its type
rx_ack_kind            2     rx_check, link monitor, tx  its ack_kind
rx_ack_ssn             8     rx_check, tx                its ack_ssn
rx_xoff                1     rx_check, tx                its xoff
rx_restart             1     rx_check, link monitor      its restart bit
rx_bad                 1     rx_check, link monitor      pulse, a flit with a bad CRC was received
stamp_kind             2     rx_check, tx                ack_kind for the next header
stamp_ssn              8     rx_check, tx                ack_ssn for the next header
stamp_xoff             1     rx_buffer, tx               no free receive slot
stamp_taken            1     tx, rx_check                pulse, a header with the stamp above was sent
link_state             2     link monitor, all           0 DOWN, 1 INIT, 2 UP
link_up_start          1     link monitor, all           pulse, first cycle of UP: sequence state restarts
=====================  ====  ==========================  ==================================================

The fields of a received flit are valid with ``rx_good``, which comes once
for each flit after its CRC check.

10. Sizes and margins
=====================

10.1 Elastic buffer depth
-------------------------

At lock, the leading lane holds its marker until the other lane's marker is
seen. Its buffer then holds the skew ``s`` plus the marker plus the words
written while the other lane's write pointer crosses its synchronizer, about
2.5 lane words. With the deskew tolerance at EB_DEPTH / 2, EB_DEPTH / 2 + 3.5
must not exceed EB_DEPTH, so EB_DEPTH is at least 7. EB_DEPTH is set to 8
for the trial and is confirmed against the cell count in the run records.

10.2 Marker interval, window and ACK loop
-----------------------------------------

The lanes run at 830.08 MHz, so a sublink moves 830.08 words per 1,000 core
cycles, less its markers. The marker interval must keep that at 829 or more
at the lane clock's -200 ppm, so it must be at least 912 flit words. It is set
to 1,024, which gives 829.27 at the nominal rate and 829.10 at -200 ppm. A
shorter interval also shortens marker lock to about 1.2 us after the first
marker, which is what the bring-up of every testbench run costs.

A window of 32 flits is 256 words, which at 0.8293 words per core cycle lasts
309 ns. The whole loop from a flit's slot allocation to its release must stay
below that for full throughput. The loop budget is 250 ns, of which the
channel and PHYs take 180 ns. The logic of both ends is measured by the
testbench with the channel set to 180 ns.

10.3 Replay read latency
------------------------

The replay read takes 4 core cycles for every sublink, against a limit of 6.
The ledge partitions are farthest from their SRAMs, so their relay registers
are placed at the band's east end.

10.4 Drop budget
----------------

The static IR-drop limit of 2% is shared out as 1.5% for the top and 0.5%
for a partition, because the drops of the two levels add.
