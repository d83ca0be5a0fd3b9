.. ===========================================================================
.. interface.rst : ports, partition links and registers of Marne-RPL
.. ===========================================================================

==========================
Marne-RPL interface
==========================

1. Top-level ports
==================

The ports of ``marne_rpl`` are listed below. L runs from 0 to 15 and S from 0
to 7. Lanes 2S and 2S+1 belong to sublink S. Budgets count from the mean clock
arrival at the port registers, with a BUFx2_ASAP7_75t_R driver and a 4 fF
load.

=========================  =====  ======  ============  =========================================
Port                       Dir    Width   Clock         Function and budget
=========================  =====  ======  ============  =========================================
core_clk                   in     1       .             core clock, 1.0 GHz
laneL_rx_clk               in     1       .             recovered clock of lane L, 830.08 MHz
tx_clk                     in     1       .             PHY transmit clock, 830.08 MHz
apb_clk                    in     1       .             register clock, 100 MHz
scan_clk                   in     1       .             scan shift clock, 100 MHz
core_rst_n                 in     1       async         core domain reset, active low
laneL_rx_rst_n             in     1       async         lane L reset, active low
tx_rst_n                   in     1       async         transmit domain reset, active low
apb_rst_n                  in     1       async         register domain reset, active low
phy_rxL_data               in     128     laneL_rx_clk  lane word, input 540 ps
phy_rxL_valid              in     1       laneL_rx_clk  lane word valid, input 540 ps
phy_txL_data               out    128     tx_clk        lane word, every cycle, output 480 ps
sw_txS_data                in     256     core_clk      switch transmit stream word, 550 ps
sw_txS_valid               in     1       core_clk      word valid, 550 ps
sw_txS_last                in     1       core_clk      word 7 of a flit, 550 ps
sw_txS_ready               out    1       core_clk      word taken when valid and ready, 550 ps
sw_rxS_data                out    256     core_clk      switch receive stream word, 550 ps
sw_rxS_valid               out    1       core_clk      word valid, 550 ps
sw_rxS_last                out    1       core_clk      word 7 of a flit, 550 ps
sw_rxS_ready               in     1       core_clk      switch takes the word, 550 ps
apb_psel                   in     1       apb_clk       APB3 select, 4 ns
apb_penable                in     1       apb_clk       APB3 enable, 4 ns
apb_pwrite                 in     1       apb_clk       APB3 write, 4 ns
apb_paddr                  in     12      apb_clk       APB3 byte address, 4 ns
apb_pwdata                 in     32      apb_clk       APB3 write data, 4 ns
apb_prdata                 out    32      apb_clk       APB3 read data, 4 ns
apb_pready                 out    1       apb_clk       APB3 ready, 4 ns
apb_pslverr                out    1       apb_clk       APB3 error, 4 ns
irq                        out    1       apb_clk       interrupt, active high, 4 ns
test_mode                  in     1       static        selects scan_clk on every clock
scan_en                    in     1       scan_clk      scan shift enable
scan_in                    in     288     scan_clk      chain inputs
scan_out                   out    288     scan_clk      chain outputs
=========================  =====  ======  ============  =========================================

Chains 32S to 32S+31 run through partition S, and chains 256 to 287 through
the top's own flip-flops. In the RTL the scan outputs are tied low, and scan
insertion connects them.

2. Switch streams
=================

Each stream is a valid/ready stream of 256-bit words. A flit is eight words,
and ``last`` is set on word 7. A word moves in a cycle in which valid and
ready are both 1. Valid, data and last must stay unchanged while valid is 1
and ready is 0. On ``sw_txS``, word 0 bits 63:0 and word 7 bits 255:224 are
ignored. On ``sw_rxS``, the same bits carry the link header and CRC and must
be ignored by the switch.

A flit taken from ``sw_txS`` is delivered once, in order with the other flits
of stream S, at the peer. It is delivered on ``sw_rxS`` of the peer, or, after
a failover, on the receive stream of the survivor. Delivery on the
survivor's stream comes after every earlier flit of stream S has left the
peer's receive streams. ``sw_txS_ready`` is 0 while the sublink is not UP,
while the core reset is asserted, while the sublink is a migration target and
while an older flit of stream S is held by another sublink.

Word 7 of a flit is also held (ready 0) until the flit has its port sequence
number and a slot in the replay window. A flit counts as taken when its
word 7 is taken. A taken flit is delivered even if its sublink goes DOWN
before sending it and never returns, because it is parked in the replay
window and moved by the failover walk. A port restart requested by the peer
still discards the flits in the window, parked ones included. If the
sublink leaves UP with only some words of a flit taken, the switch must keep
offering the next word, which is taken once the sublink is UP again.
``sw_rxS_valid`` is 0 while the core reset is asserted.

A reset of one of the sublink's lanes or of tx_clk reaches ``sw_txS_ready``
only through the link state, so words can still be taken for a few core
cycles after it is asserted. The lane path runs through ``locked`` of
``rpl_lane_rx``, its synchronizer and ``rx_aligned`` in ``rpl_deskew``. The
tx_clk path runs through ``running`` of ``rpl_lane_tx`` and its synchronizer
in ``rpl_link_monitor``. Both then pass ``link_state`` and the ready register
of ``rpl_tx_stage``. The steps are listed below with the core_clk edge by
which each has happened, edge 1 being the first core_clk edge after the
assertion. The worst case has the assertion just before edge 1 and the next
lane or tx_clk edge one period (1.2047 ns) later, just after edge 2.

================================================  ==========  ========
Step                                              Lane reset  tx_rst_n
================================================  ==========  ========
reset synchronizer output falls (asynchronous)    before 1    before 1
``locked`` or ``running`` falls                   before 3    before 3
first synchronizer stage on core_clk              3           3
second synchronizer stage                         4           4
``rx_aligned`` falls and ``rx_fault`` rises       5           .
``link_state`` is DOWN                            6           5
ready register falls, the last word is taken      7           6
================================================  ==========  ========

A word can therefore be taken at up to seven core_clk edges after a lane reset
is asserted, edge 1 included, and at up to six after ``tx_rst_n``. These are
the figures of RTL and gate-level simulation, which have no wire delay and no
metastability. In silicon the reset path and the crossing may each take up to
0.7 ns, so ``locked`` or ``running`` can reach the first stage as late as
2.7 ns after edge 1. The first stage then holds it by edge 4 even if it went
metastable at edge 3, every later step moves one edge, and the bounds become
eight and seven edges. The bounds hold only while the clock of the domain in
reset keeps running (Marne-RPL design review, R31).

Words taken in this window enter the staging ring and are kept like any
other taken word. A flit completed in it enters the replay window, either
sent or parked once the sublink has been DOWN for 16 cycles. A flit left with
only some words taken releases its PSN and waits in the ring for the rest. No
word that the switch saw taken is lost.

3. Partition ports
==================

3.1 Outside ports
-----------------

``rpl_sublink`` uses the names of the top with local numbers:
``lane0_rx_clk``, ``lane1_rx_clk``, ``lane0_rx_rst_n``, ``lane1_rx_rst_n``,
``phy_rx0_data``, ``phy_rx0_valid``, ``phy_rx1_data``, ``phy_rx1_valid``,
``phy_tx0_data``, ``phy_tx1_data``, and one stream each way (``sw_rx_data``,
``sw_rx_valid``, ``sw_rx_last``, ``sw_rx_ready``, ``sw_tx_data``,
``sw_tx_valid``, ``sw_tx_last``, ``sw_tx_ready``). It also has ``core_clk``,
``tx_clk``, ``scan_clk``, ``core_rst_n``, ``tx_rst_n``, ``test_mode``,
``scan_en``, ``scan_in[31:0]`` and ``scan_out[31:0]``.

3.2 Links to the top
--------------------

A replay read is requested by loading ``ram_req`` with the address. The top
presents the SRAM output through its read register and the relay register,
and the partition registers ``ram_rdata`` in the fourth cycle after loading the
request, which is the replay read time of four core cycles. A moved flit
arrives as eight words on eight cycles. ``mig_hold`` is 1 from the walk's first
copy read of a flit until its last word has reached the partition, and word 0
bits 31:16 of a moved flit carry its PSN, taken from the transmit map. From the
cycle after a moved flit's ``psn_enter``, ``mig_ready`` counts that flit's slot
as taken, so the walk can copy one word per cycle.

The partition's links to the top are listed below. All are on core_clk, and
every output of the partition comes from a register. "Pulse" means one cycle
for each event.

=======================  ====  =====  ==================================================================
Port                     Dir   Width  Function
=======================  ====  =====  ==================================================================
cfg_sublink_id           in    3      the partition's index S, tied at the top
cfg_enable               in    1      the sublink is enabled (register CTRL)
cfg_restart              in    1      set restart in INIT flits
ram_req                  out   1      SRAM access in the next cycle
ram_write                out   1      the access is a write
ram_addr                 out   8      {slot, word}
ram_wdata                out   256    write data
ram_rvalid               in    1      ram_rdata is the partition's own read, three cycles after ram_req
mig_in_valid             in    1      ram_rdata is a word of a moved flit, words 0 to 7 on eight cycles
ram_rdata                in    256    relay register
mig_ready                out   1      UP, a free window slot not held by a whole staged flit, no resend pending
mig_port_busy            out   1      the partition needs its SRAM port to resend
mig_target               in    1      the partition is the survivor of a running walk
mig_hold                 in    1      a moved flit is being copied into this partition
psn_req                  out   1      word 0 of a flit is staged and no PSN is granted to it
psn_gnt                  in    1      pulse, grant of psn_gnt_count
psn_gnt_count            in    13     count part of the granted PSN
psn_enter                out   1      pulse, a flit entered a window slot
psn_enter_psn            out   16     its PSN
psn_enter_slot           out   5      its slot
psn_enter_ssn            out   8      its ssn
psn_release              out   1      pulse, a slot was released by an ACK
psn_release_psn          out   16     the released PSN
map_write                out   1      pulse, record map_psn as accepted
map_lookup               out   1      pulse, look up map_psn and record it if absent
map_psn                  out   16     PSN of map_write or map_lookup
map_lookup_done          in    1      pulse, the lookup has finished
map_lookup_hit           in    1      with map_lookup_done, the PSN was already recorded
link_state               out   2      0 DOWN, 1 INIT, 2 UP
link_rx_streams          out   8      streams with an accepted flit in the receive buffer
link_origin_busy         in    8      OR of link_rx_streams of the other partitions
link_return_ok           in    1      the return rule allows INIT
link_return_clean        in    1      the return is clean: empty the window
link_stream_held         in    1      an older flit of this stream is held by another sublink
link_force_down          in    1      take the sublink DOWN and empty the window
link_restart_seen        out   1      pulse, an INIT with restart set was received
link_restart_clear       out   1      pulse, an INIT with restart clear was received
evt_flit_tx              out   1      pulse, a DATA flit left on the lanes
evt_flit_rx              out   1      pulse, a DATA flit was accepted
evt_replay               out   1      pulse, a replay started
evt_crc_error            out   1      pulse, a flit failed its CRC
evt_down                 out   1      pulse, the sublink went DOWN
evt_frame_error          out   1      pulse, sw_tx_last did not match word 7
evt_replay_cycles        out   3      cycles from loading ram_req to registering the data, with each read
=======================  ====  =====  ==================================================================

4. Shared resources
===================

Requests that can meet on one resource, and the outcome, are listed below.

=========================================  ==========================================================================
Requests                                   Outcome
=========================================  ==========================================================================
grants to eight streams in one cycle       independent: each stream has its own count and tags, all granted
grant and release of one tag               cannot meet: a grant needs the tag clear
enter and release of one tag               enter wins; a release from a partition that is not the owner is ignored
walk read and queued writes of u_map_tx    the walk read goes first, the queues wait
rx map lookup and queued writes            the lookup goes first unless a queue is full, and sees every queued write
map_write and a full rx map queue          cannot meet: a full queue is served within eight cycles, before the partition's next write
parked flit and a moved flit, one window   cannot meet: parking starts 16 cycles after DOWN, after the last moved word has arrived
parked flit and a walk copy read           cannot meet: the walk reads a partition only after 64 cycles in DOWN, when parking has ended
two lookups in one cycle                   served in ascending partition order, one per cycle
partition SRAM request and walk copy read  cannot meet: the walk reads only a DOWN partition's SRAM
replay read data and moved flit words      cannot meet: the partition does not read while mig_hold is 1
APB read and counter increment             the read returns the value before the increment of that cycle
APB write and hardware status update       IRQ_STATUS: a new event wins over a write-one-to-clear of the same bit
=========================================  ==========================================================================

5. Registers
============

The registers are 32 bits wide on APB3 at apb_clk. An access to an address
that is not listed, or a write to a read-only register, completes with
``apb_pslverr`` set and read data zero. Bits outside the fields read as zero
and ignore writes. ID, CTRL, DRAIN and IRQ_ENABLE are in the APB domain and
answer without wait states, also during a core reset. STATUS, IRQ_STATUS,
REPLAY_LAT and the counters are in the core domain. They are read through a
request and acknowledge handshake, so ``apb_pready`` is low for about eight
apb_clk cycles. An access to them while the core domain is in reset completes
with ``apb_pslverr`` set. The APB side sees the core domain leave reset
through a two-stage synchronizer, so an access whose setup phase starts
before the second apb_clk edge after the core domain leaves reset (core_clk
edge 3 of the Marne-RPL specification, section 2.3, at which the copy of the
core reset in ``rpl_apb_regs`` is released) also completes with
``apb_pslverr`` set. Writes take effect in the core domain within ten core
cycles of ``apb_pready``. While ``apb_rst_n`` is asserted, ``apb_pready`` is 0. An
access that the reset cuts is taken again from its access phase once the
reset has ended, and completes then.

===========  ==========  ====  ==========  ==========================================================================================================================
Address      Name        Type  Reset       Fields
===========  ==========  ====  ==========  ==========================================================================================================================
0x000        ID          RO    0x4D520001  identification
0x004        CTRL        RW    0x000000FF  [7:0] sublink enable; clearing a bit takes that sublink DOWN
0x008        DRAIN       RW    0x0000012C  [15:0] drain time in core cycles; values below 64 act as 64
0x00C        STATUS      RO    0x00020000  [15:0] two bits per sublink (0 DOWN, 1 INIT, 2 UP), [16] a walk is running, [17] restart pending, [20:18] current survivor
0x010        IRQ_STATUS  W1C   0x00000000  [7:0] sublink went DOWN, [15:8] sublink went UP
0x014        IRQ_ENABLE  RW    0x00000000  [15:0] enables of IRQ_STATUS; irq is the OR of the enabled bits
0x018        REPLAY_LAT  RO    0x00000000  [2:0] longest replay read time seen, in core cycles
0x100 + 32S  FLITS_TX    RO    0x00000000  DATA flits whose word 7 sublink S sent on its lanes, new or resent; a flit that a reset or underrun cuts is not counted
0x104 + 32S  FLITS_RX    RO    0x00000000  DATA flits accepted by sublink S
0x108 + 32S  REPLAYS     RO    0x00000000  replays started by sublink S
0x10C + 32S  CRC_ERRORS  RO    0x00000000  flits with a bad CRC on sublink S
0x110 + 32S  DOWNS       RO    0x00000000  times sublink S went DOWN
0x114 + 32S  FRAMES      RO    0x00000000  switch transmit flits whose last did not match word 7
===========  ==========  ====  ==========  ==========================================================================================================================

Counters wrap at 2^32 and clear on ``apb_rst_n`` and ``core_rst_n``. The
core domain sees the APB domain leave reset through a two-stage synchronizer
and holds the counters clear until then, so they count again from the third
core_clk edge after the APB domain leaves reset (the second apb_clk edge at
which ``apb_rst_n`` is seen high).
