.. ===========================================================================
.. models.rst : Rumur models of the link, failover and map protocols
.. ===========================================================================

=========================
Marne-RPL protocol models
=========================

1. Models
=========

The link and failover protocol of the Marne-RPL specification (sections 5
and 6) and the receive map pipeline (specification section 6.5, interface
section 4) are checked with two Rumur models in ``model/``. Each model is
built at the smallest size at which requests meet on one resource.
``make model`` generates the verifier of each model with Rumur, compiles it
with ``cc -O2 -mcx16 -pthread`` and runs it with two threads and a limit of
300 s. The target fails when a model finds an error, misses a cover point or
reaches the limit. The models are listed below.

=============  ======================================================  ==========================================
Model          Contents                                                Size
=============  ======================================================  ==========================================
message.m      link states, go-back-N, xoff, walk, return rules,       2 sublinks, window of 2 flits, 3 flits,
               receive map and origin rule, message by message         2 faults or failures
map_queue.m    receive map SRAM, write queues, miss record, round      3 partitions, 3 map indexes, 4 PSNs
               robin, lookup pipeline, cycle by cycle
=============  ======================================================  ==========================================

Each model has constants at its top that select the rules of section 6
below. Set to 0 they give the documents as first written, and the run then
fails with the counterexample of that section.

2. Message model
================

2.1 Contents
------------

The model holds both ends of two sublinks. The sending port has the windows,
the PSN grant and in-flight tags, the survivor choice and the walk. The
receiving port has ``expect``, the NAK state, a receive buffer, the receive
map and the origin rule, in which a moved flit that waits is reported only
by a DOWN sublink. Data flows from the sending port to the receiving
port, and the headers of the receiving port carry ACK, NAK and xoff back.
The elements and their sizes are listed below.

=======================  ====================================================================
Element                  Model
=======================  ====================================================================
switch streams           stream 0 offers two flits, stream 1 one, either may stay idle
window                   2 flits, ssn modulo 4 (expect - 2 and expect - 1 are duplicates)
PSN                      count modulo 4, two tags and two map entries for each stream
receive buffer           one slot for each sublink, xoff while it is full
switch receive ready     free, so any backpressure is covered
channel                  one flit in flight each way on each sublink
faults                   2 events in a run, from the four kinds below
sending port failure     the sending end of an UP sublink goes DOWN
receiving port failure   the receiving end of an UP sublink goes DOWN
corrupted flit           a flit toward the receiving port arrives with a bad CRC
lost header              a header toward the sending port is lost (same as a bad CRC there)
=======================  ====================================================================

Times are modeled as orderings. A sublink is drained when no DATA flit of it
is in flight, because the drain time exceeds the one-way flight. A sublink
leaves DOWN only when nothing is in flight on it either way, because 512
core cycles exceed a round trip. The ACK timeout fires only when nothing of
the sublink is in flight. Both sublinks start UP, since bring-up is the
same INIT exchange as a return.

Both ends send control flits and headers without pause. With one flit in
flight the peer can only go DOWN before the flit arrives, so the model sends
a DOWN, INIT or IDLE flit only when the peer in its present state would act
on it. A header is sent when its content may have changed, and again when
it was lost. With one flit in flight, the flits left out are repeats that
add no behavior.

2.2 Left out
------------

The following are not in the message model.

* Port restart (specification section 6.7). The rule that a restart is
  answered once relies on every INIT with restart set arriving before the
  first INIT with restart clear, also across sublinks. This has not been
  checked.
* Data from the receiving port toward the sending port. The two directions
  are the same protocol.
* The count of four replays and the ACK_TIMEOUT count. A sending port
  failure may happen at any time instead.
* A failure during INIT, and more than two events in a run. A corrupted
  flit while the model recovers from two failures is therefore not covered.
* A sublink that stays disabled. Every failure ends, because the liveness
  property needs every stream to finish.
* Eight sublinks. With two, the survivor is always the other sublink.
* The request for the SRAM port when the survivor's window is full of moved
  flits (specification section 6.4) appears only where a staged flit holds
  the survivor's second slot. With three flits, a window of two and two
  sublinks a window full of moved flits cannot occur.
* Flits that are missing words when the sublink leaves UP, which release
  their PSN. The model stages whole flits only.
* Three or more sublinks for the origin rule. A survivor that goes DOWN and
  comes back UP before its moved flit has left stops reporting that flit,
  so the moved flit of a later survivor might pass it. This has not been
  checked.
* A tx_clk reset as one event. It is two sending port failures in a row,
  which the model covers.
* Lanes, markers, deskew and the CRC, which appear only as a bad flit.

The first version had a channel of two flits each way, two failures and two
faults counted apart, and sent every control flit freely. It passed 37
million states in 15 minutes without finishing, so it was cut to the size
above. A second failure multiplies the state count by more than ten. The
rules for sending control flits rely on the channel of one flit.

2.3 Properties
--------------

The properties are listed below. Each cover point must be reached, so that
the run shows the case it names was exercised.

=================================  ==========  ===============================================================
Property                           Form        Fails when
=================================  ==========  ===============================================================
delivered once and in order        assertion   a delivered flit is not the oldest undelivered flit of its
                                               stream (duplicate, reordered, or an older flit lost)
nothing lost at rest               invariant   the sources are done, no tag is set and the buffers are empty,
                                               but a flit was never delivered
one owner per flit                 invariant   a set tag is not held by exactly one live window entry in its
                                               owner's window (or by its staged flit), or a live entry has
                                               no tag
moved flits wait in one place      invariant   two sublinks that are not DOWN hold moved flits of one origin
                                               stream, which could then leave in either order
every flit delivered               liveness    some state cannot reach the end of the run
deadlock                           stuck       a state has no enabled rule before the end of the run
unexpected message                 assertion   DATA at the sending port, ACK outside the window other than
                                               base - 1, NAK beyond next_write, a duplicate before the first
                                               accepted flit, an unmarked copy of an accepted flit, a moved
                                               flit sent from a stale slot, an INIT that takes a sublink
                                               DOWN while the peer is UP
cover points                       cover       parked flit, NAK, drop for lack of a slot, map hit, ACK
                                               timeout, clean return, return in place, walk waiting for a
                                               slot, walk yielding to a resend, INIT not taken as seen,
                                               moved flit waiting for its origin stream
=================================  ==========  ===============================================================

3. Map queue model
==================

3.1 Contents
------------

The model steps the receive map one core cycle at a time, as ``rpl_rx_map``
does. It holds the SRAM entries of three map indexes, a write queue of two
entries for each of three partitions, the round-robin pointer, a record of
two missed lookups, one pending lookup for each partition and the two
stages of the lookup pipeline. In each cycle the following happen in order.

1. Stage B ends. The result is the compare of stage A or the SRAM data.
2. Stage A compares its PSN with every queued write, the record and the
   lookup in stage B, then moves to stage B.
3. The SRAM port serves, in this order, the pending lookup of the lowest
   partition, the oldest missed lookup, or the head of the next non-empty
   queue in round-robin order. While a queue is full only full queues are
   served. A lookup starts only when the record has room for the misses of
   every lookup in the pipeline.
4. A miss from stage B enters the record.
5. New requests enter. A write is queued, a lookup waits as pending.

A partition takes a flit at most every eight cycles and eight full queues
drain in eight cycles. Partitions 0 and 1 receive moved and unmoved flits,
partition 2 only unmoved ones. Each partition writes at most once every
three cycles, which keeps that margin. Partitions 0 and 1 may look up again
as soon as their last lookup is done, because each stands for the lookups
of several partitions. PSN 0 to 2 are the older PSNs of indexes 0 to 2 and
PSN 3 is the newer PSN of index 0 (32 counts higher in the design).

The inputs follow the rules of the whole design. A PSN is written at most
once, and before any lookup of it, because moved copies leave only after the
drain time. Requests of a newer PSN start after every request of the older
PSN of its index has been served, because the newer one is granted a round
trip after the older one was released. A partition has at most one lookup
outstanding.

3.2 Left out
------------

Clearing of the map after a reset, eight partitions and the lookup of a PSN
that is older than the one in its entry are not modeled. With four PSNs the
record never fills and no queue fills without the full-queue rule, so the
run does not show that either rule is needed. It shows that they keep every
other property.

3.3 Properties
--------------

The properties are listed below.

=================================  ==========  ===============================================================
Property                           Form        Fails when
=================================  ==========  ===============================================================
accepted PSN hits                  assertion   a lookup of a PSN written or recorded before the lookup was
                                               made misses
first lookup misses                assertion   a lookup hits a PSN that was never written or recorded
one miss for each PSN              assertion   a PSN misses twice, so its flit is delivered twice
no queued write lost               assertion,  a push finds its queue full, or at rest an accepted PSN of the
                                   invariant   current generation is not in the SRAM
no queued write reordered          assertion   a write replaces a newer PSN of its index with an older one
queues drain                       liveness    some state cannot reach empty queues and no lookup
cover points                       cover       lookup finds a queued write, lookup finds the lookup ahead,
                                               two lookups wait, two lookups in the pipeline, full queue
                                               ahead of a lookup
=================================  ==========  ===============================================================

4. Results
==========

The results of the final runs of ``make model`` are listed below. Both runs
found no error and reached every cover point.

=============  ===========  ============  ===========
Model          States       Rules fired   Run time
=============  ===========  ============  ===========
message.m      6,049,688    27,193,511    276 s
map_queue.m    3,653,476    4,555,407     66 s
=============  ===========  ============  ===========

The message model takes more than half of its time in the liveness proof.
Before parking it reached 7,953,894 states in 236 s to 253 s. The run above,
with parking, was made while two testbench runs loaded the machine, and is
within 10% of the limit. Compiling its verifier takes about 30 s more. If it
passes the limit, the fault budget is the first thing to cut.
On the present machine, beside the partition's detailed route, ``make
model`` found the same states in 123 s and 33 s.

5. Decisions
============

Where the documents were open, the models take the decisions below. The RTL
and the testbench must follow them or the documents must be changed.

=================================  ==================================================================
Question                           Decision in the models
=================================  ==================================================================
walk and the survivor's SRAM port  The walk holds it for the whole walk. The survivor sends from its
                                   window only to resend after a NAK or timeout (mig_port_busy) and
                                   after the walk has ended.
mig_ready "no resend pending"      No NAK or timeout resend is running.
"outstanding" (ACK timeout)        Sent and not acknowledged.
flit that completes INIT           An IDLE or DATA flit is then handled as in UP, so DATA with ssn 0
                                   is accepted.
DATA or IDLE in INIT before seen   Ignored, as leftovers of the last UP period.
stamp_xoff                         Set while the receive buffer has no free slot, not only after a
                                   drop.
pending NAK at an accepted flit    Dropped, because the header then carries the ACK.
moved flit at a full buffer        Dropped with a NAK like any flit, even if its lookup would hit.
buffer of a sublink that is DOWN   Kept and delivered.
both return cases allowed          Clean return.
granted PSN on DOWN                A whole staged flit keeps its count and is parked in the window,
                                   where the walk finds it (``PARK_STAGED``). A flit is staged only
                                   with a grant and a free slot.
ssn after a return in place        Slots are kept and slot base + k gets ssn k, so the window keeps
                                   an ssn offset from its slot pointer.
recording a lookup miss            In a record of its own, written ahead of queued writes (as in
                                   rpl_rx_map). The first model pushed it into the partition's queue.
lookups of one partition           At most one outstanding. The next waits for map_lookup_done.
lookup timing                      Two stages after the SRAM port is granted, as in rpl_rx_map.
=================================  ==================================================================

The models also rely on three times of the specification. The drain time must
exceed the one-way flight, the 512-cycle DOWN time must exceed a round trip
and ACK_TIMEOUT must exceed a round trip.

6. Counterexamples
==================

6.1 INIT tail
-------------

An INIT received while UP takes a sublink DOWN (specification section 5.1).
An end sends INIT until it goes UP, so the INIT flits with ack_kind 1 that
the peer sent between seeing our INIT and receiving our answer are still in
flight when we go UP. The first one takes the sublink DOWN again. With about
19 flits in flight each way this happens on every INIT exchange. The trace is
below.

1. Both ends of sublink 0 fail and return. Each sends INIT with ack_kind 0
   and sees the other's.
2. Both send INIT with ack_kind 1. The sending port goes UP on the first one.
3. The receiving port sends one more INIT with ack_kind 1, then goes UP on
   the sending port's INIT.
4. The sending port, UP, receives that INIT and goes DOWN.

Proposed change to section 5.1: only an INIT with ack_kind 0 received while
UP takes the sublink DOWN, and an INIT with ack_kind 1 is ignored. A peer
that restarts the link sends ack_kind 0 first. The specification now has this
rule, and constant ``INIT_TAIL`` selects it. Test case
``tests/cases/model_init_tail.txt``.

6.2 Return in place against a waiting walk
------------------------------------------

After a return in place the window holds renumbered flits that were not yet
sent. If another DOWN sublink still owns flits, the returned sublink is the
only UP sublink and becomes the survivor. As a migration target it resends
only after a NAK or timeout, but nothing is outstanding, so neither can
happen. With its window full the walk waits for a slot forever, and the
liveness property fails. The trace is below.

1. Stream 0 stages PSN 0.0 and 0.1, stream 1 stages 1.0.
2. Sublink 0 sends 0.0, which fills the receive buffer, and 0.1, which is
   dropped with a NAK. A timeout resends both. 0.0 is a duplicate and 0.1
   is dropped again.
3. The sending end of sublink 0 fails. The walk moves 0.0 to sublink 1,
   whose window then holds 1.0 and 0.0. Sublink 0 is stale.
4. The receiving end of sublink 1 fails and the sending end follows on its
   DOWN flit. No sublink is UP, so sublink 1 returns in place and comes UP.
5. The walk restarts with survivor 1 to move 0.1 and waits for a free slot.
   Sublink 1 sends only IDLE flits from then on.

Proposed change to section 6.6: after a return in place the sublink asks for
its SRAM port (mig_port_busy) until it has sent every flit of its window
once, as after a NAK. The specification now has this rule, and constant
``PLACE_RESEND`` selects it. Test case ``tests/cases/model_place_resend.txt``.

6.3 Receive map queue full
--------------------------

The documents as first written had lookups always ahead of writes and said
neither how a miss is recorded nor what a full queue does. The first model
pushed a miss into the partition's own queue, and then a write could find
that queue full and be lost. A moved copy of that PSN later misses and is
delivered twice. At full rate with most flits moved, as after a tx_clk reset
when every sublink resends in place, the map needs up to 1.66 accesses per
cycle. The trace is below (``MISS_RECORD = 0``, ``FULL_FIRST = 0``).

1. Cycle 1: partition 1 looks up PSN 1, which is not recorded.
2. Cycle 3: partition 0 writes PSN 0 and partition 1 writes PSN 2.
3. Cycle 4: the port writes PSN 0. The lookup of partition 1 has missed,
   and PSN 1 joins PSN 2 in the queue of partition 1, which is then full.
   Partition 0 looks up PSN 1.
4. Cycle 5: the port serves that lookup. Partition 1 looks up PSN 1.
5. Cycle 6: the port serves the lookup of partition 1. Partition 1 writes
   PSN 3 into its full queue and the write is lost.

The interface now serves a full queue ahead of lookups (section 4), and
``rpl_rx_map`` keeps misses in a record of eight entries that a lookup may
start only with room for. The model passes with both. Proposed change to
section 6.5: describe the record, its room rule and its place between
lookups and queued writes. Test case ``tests/cases/model_map_full.txt``.

6.4 Two lookups of one PSN
--------------------------

A lookup that misses records its PSN only at the end of its last stage. A
second lookup of the same PSN one cycle behind it is compared with the
queues and the record before that, so it misses as well, and the flit is
delivered twice. In the whole design two copies of one PSN are a drain time
apart, so this should not occur, but neither document says so. The trace is
below (``LOOKUP_BYPASS = 0``).

1. Cycle 1: partition 1 looks up PSN 0, which is not recorded.
2. Cycle 2: the lookup of partition 1 is granted. Partition 0 looks up PSN 0.
3. Cycle 3: the lookup of partition 0 is granted.
4. Cycle 4: the lookup of partition 1 ends with a miss. PSN 0 enters the
   record at the end of the cycle, after the lookup of partition 0 has been
   compared with the queues and the record.
5. Cycle 5: the lookup of partition 0 ends with a miss as well.

``rpl_rx_map`` compares stage A with the lookup in stage B, which closes the
case. Proposed change to section 6.5: the lookup is also compared with the
lookup one stage ahead. Test case ``tests/cases/model_lookup_pair.txt``.

6.5 DOWN time shorter than a round trip
---------------------------------------

An early message model let a sublink leave DOWN as soon as the flits in flight
at the moment it went DOWN had arrived. INIT flits that the peer sent after
that moment then completed a new INIT exchange, and the ends came UP with
different sequence state. The specification is not affected, because its
512-cycle DOWN time exceeds a round trip, but a change of either time must
keep that order. Test case ``tests/cases/model_down_time.txt``.

6.6 Wording
-----------

Specification sections 2.3 and 6.6 say that after a tx_clk reset every
sublink returns in place. A sublink that is stale at the reset may not, and
one that holds no flit returns clean. Proposed text: after a tx_clk reset
every sublink that holds flits and is not stale returns in place, and the
others return clean.

6.7 Parked flit and a peer still in INIT
----------------------------------------

With parking (``PARK_STAGED = 1``) the model found a reordering that needs
only two failures. A flit that is parked was never sent on its sublink, so
the peer may not have left INIT. The trace is below (``UP_ORIGIN = 0``).

1. The sending end of sublink 0 fails and returns clean. The receiving end
   has seen its INIT and waits for a flit of its UP, and the sending end
   goes UP.
2. Stream 0 stages and is granted PSN 0.0.
3. The sending end of sublink 0 fails again before it sends a flit. The
   receiving end ignores the DOWN flit and stays in INIT. PSN 0.0 is parked.
4. The walk moves 0.0 to sublink 1. The receiving end of sublink 1 accepts
   it and keeps it in its buffer, and its ACK clears the tag.
5. Sublink 0 returns clean and comes UP. It sends PSN 0.1, on which the
   receiving end of sublink 0 goes UP, and 0.1 is delivered ahead of 0.0.

The same order of events without parking needs a corrupted flit as a third
event, beyond the model's fault budget. Proposed change to section 5.1: a
sublink goes UP only while no other partition holds a flit of its stream,
the rule that already applies to taking the peer's INIT as seen. The
specification now has this rule, and constant ``UP_ORIGIN`` selects it.
Test case ``tests/cases/model_park_init.txt``.

7. Checks of the models
=======================

Every property was seen to fail on a deliberately broken copy of its model
before a pass was trusted. The broken copies are listed below. With two
threads the search order varies, so the state count at which an error is
found differs from run to run and is not listed.

=========================================================  ===============================
Change to the model                                        Property that failed
=========================================================  ===============================
walk leaves the tag with the DOWN owner                    one owner per flit
moved flits always hit the map, delivery assertion off     nothing lost at rest
moved flits are not looked up                              delivered once and in order
origin rule removed                                        delivered once and in order
every accepted flit is marked moved at the receiver        moved flits wait in one place
ACK timeout removed                                        deadlock
INIT_TAIL = 0                                              unexpected message (6.1)
clean return ignores flits of its stream held elsewhere    delivered once and in order
return in place allowed for a stale sublink                unexpected message (stale slot)
INIT gate of section 5.1 removed                           delivered once and in order
header carries ACK of expect, not expect - 1               unexpected message (ACK)
an ACK releases one slot too few                           every flit delivered
PLACE_RESEND = 0                                           every flit delivered (6.2)
UP_ORIGIN = 0 with PARK_STAGED = 1                         delivered once and in order (6.7)
MISS_RECORD = 0 and FULL_FIRST = 0                         no queued write lost (6.3)
LOOKUP_BYPASS = 0                                          one miss for each PSN (6.4)
lookups not compared with the queues and the record        accepted PSN hits
SRAM compared by index only                                first lookup misses
newer PSN written while the older one is queued            no queued write reordered
queued write popped without the SRAM write                 no queued write lost
missed lookup popped without the SRAM write                no queued write lost
round robin stuck on one partition                         no queued write lost
missed lookups never written                               queues drain
=========================================================  ===============================
