// ============================================================================
// marne_rpl_tb.sv : self-checking top-level testbench of Marne-RPL
// ============================================================================

module marne_rpl_tb;

  import rpl_peer_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real LANE_PERIOD   = 1.2047;
  localparam int  CHANNEL_WORDS = 75;
  localparam int  PEER_RX_WORDS = 6;
  localparam int  GROUPS        = 5;
  localparam real LANE_RATE     = 1000.0 / LANE_PERIOD * 1024.0 / 1025.0;

  // Flits that the staging ring of a cut stream may keep while its sublink
  // stays DOWN. A whole staged flit is parked, so none may be kept, and
  // +staged_flits_allowed=N excuses up to N for a look at an older design.
  localparam int  STAGED_FLITS_ALLOWED = 0;

  // Last core_clk edge, counted from the first edge after the assertion, at
  // which sw_txS may still take a word after a lane reset or tx_rst_n
  // (interface, section 2, figures for RTL simulation)
  localparam int  LANE_RESET_LAST_TAKE = 7;
  localparam int  TX_RESET_LAST_TAKE   = 6;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_DRAIN      = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_REPLAY_LAT = 12'h018;

  localparam int CNT_FLITS_TX   = 0;
  localparam int CNT_FLITS_RX   = 1;
  localparam int CNT_REPLAYS    = 2;
  localparam int CNT_CRC_ERRORS = 3;
  localparam int CNT_DOWNS      = 4;
  localparam int CNT_FRAMES     = 5;

  // ==========================================================================
  // DUT ports
  // ==========================================================================

  logic         core_clk;
  logic         tx_clk;
  logic         apb_clk;
  logic         scan_clk;
  logic [15:0]  lane_clk;
  logic         core_rst_n;
  logic         tx_rst_n;
  logic         apb_rst_n;
  logic [15:0]  lane_rst_n;

  logic [127:0] phy_rx_data  [LANES];
  logic [15:0]  phy_rx_valid;
  logic [127:0] phy_tx_data  [LANES];

  logic [255:0] sw_tx_data   [SUBLINKS];
  logic [7:0]   sw_tx_valid;
  logic [7:0]   sw_tx_last;
  logic [7:0]   sw_tx_ready;
  logic [255:0] sw_rx_data   [SUBLINKS];
  logic [7:0]   sw_rx_valid;
  logic [7:0]   sw_rx_last;
  logic [7:0]   sw_rx_ready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         test_mode;
  logic         scan_en;
  logic [287:0] scan_in;
  logic [287:0] scan_out;

  marne_rpl dut (
    .core_clk       (core_clk),
    .lane0_rx_clk   (lane_clk[0]),
    .lane1_rx_clk   (lane_clk[1]),
    .lane2_rx_clk   (lane_clk[2]),
    .lane3_rx_clk   (lane_clk[3]),
    .lane4_rx_clk   (lane_clk[4]),
    .lane5_rx_clk   (lane_clk[5]),
    .lane6_rx_clk   (lane_clk[6]),
    .lane7_rx_clk   (lane_clk[7]),
    .lane8_rx_clk   (lane_clk[8]),
    .lane9_rx_clk   (lane_clk[9]),
    .lane10_rx_clk  (lane_clk[10]),
    .lane11_rx_clk  (lane_clk[11]),
    .lane12_rx_clk  (lane_clk[12]),
    .lane13_rx_clk  (lane_clk[13]),
    .lane14_rx_clk  (lane_clk[14]),
    .lane15_rx_clk  (lane_clk[15]),
    .tx_clk         (tx_clk),
    .apb_clk        (apb_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .lane0_rx_rst_n (lane_rst_n[0]),
    .lane1_rx_rst_n (lane_rst_n[1]),
    .lane2_rx_rst_n (lane_rst_n[2]),
    .lane3_rx_rst_n (lane_rst_n[3]),
    .lane4_rx_rst_n (lane_rst_n[4]),
    .lane5_rx_rst_n (lane_rst_n[5]),
    .lane6_rx_rst_n (lane_rst_n[6]),
    .lane7_rx_rst_n (lane_rst_n[7]),
    .lane8_rx_rst_n (lane_rst_n[8]),
    .lane9_rx_rst_n (lane_rst_n[9]),
    .lane10_rx_rst_n(lane_rst_n[10]),
    .lane11_rx_rst_n(lane_rst_n[11]),
    .lane12_rx_rst_n(lane_rst_n[12]),
    .lane13_rx_rst_n(lane_rst_n[13]),
    .lane14_rx_rst_n(lane_rst_n[14]),
    .lane15_rx_rst_n(lane_rst_n[15]),
    .tx_rst_n       (tx_rst_n),
    .apb_rst_n      (apb_rst_n),
    .phy_rx0_data   (phy_rx_data[0]),
    .phy_rx0_valid  (phy_rx_valid[0]),
    .phy_rx1_data   (phy_rx_data[1]),
    .phy_rx1_valid  (phy_rx_valid[1]),
    .phy_rx2_data   (phy_rx_data[2]),
    .phy_rx2_valid  (phy_rx_valid[2]),
    .phy_rx3_data   (phy_rx_data[3]),
    .phy_rx3_valid  (phy_rx_valid[3]),
    .phy_rx4_data   (phy_rx_data[4]),
    .phy_rx4_valid  (phy_rx_valid[4]),
    .phy_rx5_data   (phy_rx_data[5]),
    .phy_rx5_valid  (phy_rx_valid[5]),
    .phy_rx6_data   (phy_rx_data[6]),
    .phy_rx6_valid  (phy_rx_valid[6]),
    .phy_rx7_data   (phy_rx_data[7]),
    .phy_rx7_valid  (phy_rx_valid[7]),
    .phy_rx8_data   (phy_rx_data[8]),
    .phy_rx8_valid  (phy_rx_valid[8]),
    .phy_rx9_data   (phy_rx_data[9]),
    .phy_rx9_valid  (phy_rx_valid[9]),
    .phy_rx10_data  (phy_rx_data[10]),
    .phy_rx10_valid (phy_rx_valid[10]),
    .phy_rx11_data  (phy_rx_data[11]),
    .phy_rx11_valid (phy_rx_valid[11]),
    .phy_rx12_data  (phy_rx_data[12]),
    .phy_rx12_valid (phy_rx_valid[12]),
    .phy_rx13_data  (phy_rx_data[13]),
    .phy_rx13_valid (phy_rx_valid[13]),
    .phy_rx14_data  (phy_rx_data[14]),
    .phy_rx14_valid (phy_rx_valid[14]),
    .phy_rx15_data  (phy_rx_data[15]),
    .phy_rx15_valid (phy_rx_valid[15]),
    .phy_tx0_data   (phy_tx_data[0]),
    .phy_tx1_data   (phy_tx_data[1]),
    .phy_tx2_data   (phy_tx_data[2]),
    .phy_tx3_data   (phy_tx_data[3]),
    .phy_tx4_data   (phy_tx_data[4]),
    .phy_tx5_data   (phy_tx_data[5]),
    .phy_tx6_data   (phy_tx_data[6]),
    .phy_tx7_data   (phy_tx_data[7]),
    .phy_tx8_data   (phy_tx_data[8]),
    .phy_tx9_data   (phy_tx_data[9]),
    .phy_tx10_data  (phy_tx_data[10]),
    .phy_tx11_data  (phy_tx_data[11]),
    .phy_tx12_data  (phy_tx_data[12]),
    .phy_tx13_data  (phy_tx_data[13]),
    .phy_tx14_data  (phy_tx_data[14]),
    .phy_tx15_data  (phy_tx_data[15]),
    .sw_tx0_data    (sw_tx_data[0]),
    .sw_tx0_valid   (sw_tx_valid[0]),
    .sw_tx0_last    (sw_tx_last[0]),
    .sw_tx0_ready   (sw_tx_ready[0]),
    .sw_tx1_data    (sw_tx_data[1]),
    .sw_tx1_valid   (sw_tx_valid[1]),
    .sw_tx1_last    (sw_tx_last[1]),
    .sw_tx1_ready   (sw_tx_ready[1]),
    .sw_tx2_data    (sw_tx_data[2]),
    .sw_tx2_valid   (sw_tx_valid[2]),
    .sw_tx2_last    (sw_tx_last[2]),
    .sw_tx2_ready   (sw_tx_ready[2]),
    .sw_tx3_data    (sw_tx_data[3]),
    .sw_tx3_valid   (sw_tx_valid[3]),
    .sw_tx3_last    (sw_tx_last[3]),
    .sw_tx3_ready   (sw_tx_ready[3]),
    .sw_tx4_data    (sw_tx_data[4]),
    .sw_tx4_valid   (sw_tx_valid[4]),
    .sw_tx4_last    (sw_tx_last[4]),
    .sw_tx4_ready   (sw_tx_ready[4]),
    .sw_tx5_data    (sw_tx_data[5]),
    .sw_tx5_valid   (sw_tx_valid[5]),
    .sw_tx5_last    (sw_tx_last[5]),
    .sw_tx5_ready   (sw_tx_ready[5]),
    .sw_tx6_data    (sw_tx_data[6]),
    .sw_tx6_valid   (sw_tx_valid[6]),
    .sw_tx6_last    (sw_tx_last[6]),
    .sw_tx6_ready   (sw_tx_ready[6]),
    .sw_tx7_data    (sw_tx_data[7]),
    .sw_tx7_valid   (sw_tx_valid[7]),
    .sw_tx7_last    (sw_tx_last[7]),
    .sw_tx7_ready   (sw_tx_ready[7]),
    .sw_rx0_data    (sw_rx_data[0]),
    .sw_rx0_valid   (sw_rx_valid[0]),
    .sw_rx0_last    (sw_rx_last[0]),
    .sw_rx0_ready   (sw_rx_ready[0]),
    .sw_rx1_data    (sw_rx_data[1]),
    .sw_rx1_valid   (sw_rx_valid[1]),
    .sw_rx1_last    (sw_rx_last[1]),
    .sw_rx1_ready   (sw_rx_ready[1]),
    .sw_rx2_data    (sw_rx_data[2]),
    .sw_rx2_valid   (sw_rx_valid[2]),
    .sw_rx2_last    (sw_rx_last[2]),
    .sw_rx2_ready   (sw_rx_ready[2]),
    .sw_rx3_data    (sw_rx_data[3]),
    .sw_rx3_valid   (sw_rx_valid[3]),
    .sw_rx3_last    (sw_rx_last[3]),
    .sw_rx3_ready   (sw_rx_ready[3]),
    .sw_rx4_data    (sw_rx_data[4]),
    .sw_rx4_valid   (sw_rx_valid[4]),
    .sw_rx4_last    (sw_rx_last[4]),
    .sw_rx4_ready   (sw_rx_ready[4]),
    .sw_rx5_data    (sw_rx_data[5]),
    .sw_rx5_valid   (sw_rx_valid[5]),
    .sw_rx5_last    (sw_rx_last[5]),
    .sw_rx5_ready   (sw_rx_ready[5]),
    .sw_rx6_data    (sw_rx_data[6]),
    .sw_rx6_valid   (sw_rx_valid[6]),
    .sw_rx6_last    (sw_rx_last[6]),
    .sw_rx6_ready   (sw_rx_ready[6]),
    .sw_rx7_data    (sw_rx_data[7]),
    .sw_rx7_valid   (sw_rx_valid[7]),
    .sw_rx7_last    (sw_rx_last[7]),
    .sw_rx7_ready   (sw_rx_ready[7]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rpl_scoreboard board;
  rpl_channel    channel;
  rpl_peer       peer;
  rpl_rate_meter tx_meter [SUBLINKS];
  rpl_rate_meter rx_meter [SUBLINKS];

  string test_name;
  real   core_period;
  bit    lane_stopped [LANES];
  real   watchdog_ns;
  bit    bench_ready;

  bit    source_on     [SUBLINKS];
  int    bad_last_seq  [SUBLINKS];
  int    sink_mode     [SUBLINKS];
  int    tail_allowed  [SUBLINKS];
  int    staged_allowed;
  int    staged_excused;
  int    marker_flits_in;
  int    delivered_on  [SUBLINKS];
  int    taken_words   [SUBLINKS];
  int    source_flits  [SUBLINKS];
  int    gap_after     [SUBLINKS];
  int    gap_cycles    [SUBLINKS];
  int    gaps_made     [SUBLINKS];
  real   rx_latency;
  logic  apb_busy;
  real   up_poll_ns;
  int    counter_clears;
  int    counter_last        [SUBLINKS][6];
  int    counter_last_clears [SUBLINKS][6];
  bit    marker_watch;
  int    tx_words            [SUBLINKS];
  bit    tx_data_flit        [SUBLINKS];
  int    tx_data_flits       [SUBLINKS];
  int    tx_marker_misses    [SUBLINKS];
  real   first_marker_at     [LANES];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock comes from this one process on a picosecond grid. Rising
  // edges keep their periods exactly. Each falling edge is moved onto a
  // rising edge of another clock where one lies between 10% and 90% of the
  // period, because each distinct time step costs the simulator about as
  // much as a core cycle of the whole port. Lanes run in groups with their
  // own phase and offset: group 0 shares its edges with tx_clk and takes the
  // even lanes, group 1 the odd lanes, and groups 2 to 4 carry offsets.
  longint core_period_ps;
  longint core_next_rise;
  longint core_next_fall;
  longint core_cycles;
  real    group_period_ps [GROUPS];
  longint group_phase_ps  [GROUPS];
  longint group_cycles    [GROUPS];
  longint group_next_rise [GROUPS];
  longint group_next_fall [GROUPS];
  bit     group_high      [GROUPS];
  bit     group_used      [GROUPS];
  int     lane_group      [LANES];
  bit     clocks_started;
  longint clock_last_ps;
  longint clock_next_ps;

  function automatic longint group_rise_at(int group, longint cycle);
    return group_phase_ps[group] + longint'(real'(cycle) * group_period_ps[group]);
  endfunction

  // First rising edge of a lane group at or after a time
  function automatic longint group_rise_after(int group, longint at);
    longint cycle;
    cycle = longint'($rtoi(real'(at - group_phase_ps[group]) / group_period_ps[group]));
    if (cycle < 0) begin
      cycle = 0;
    end
    while (group_rise_at(group, cycle) < at) begin
      cycle++;
    end
    return group_rise_at(group, cycle);
  endfunction

  function automatic longint core_fall_after(longint rise);
    longint best;
    longint candidate;
    best = -1;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_used[group]) begin
        candidate = group_rise_after(group, rise + core_period_ps / 10);
        if (candidate <= rise + core_period_ps * 9 / 10 && (best < 0 || candidate < best)) begin
          best = candidate;
        end
      end
    end
    return (best < 0) ? rise + core_period_ps / 2 : best;
  endfunction

  function automatic longint group_fall_after(int group, longint rise);
    longint low;
    longint high;
    longint candidate;
    low       = rise + longint'(group_period_ps[group] * 0.1);
    high      = rise + longint'(group_period_ps[group] * 0.9);
    candidate = core_next_rise;
    while (candidate < low) begin
      candidate += core_period_ps;
    end
    return (candidate <= high) ? candidate : rise + longint'(group_period_ps[group] * 0.5);
  endfunction

  // Moves to the next picosecond at which no clock changes. A reset driven
  // in the time step of a clock edge is seen at that edge or at the next one,
  // depending on process order, both by the flip-flops of that clock and by
  // the stream checks on core_clk. A nonblocking drive does not help, since
  // the simulator may apply it before the flip-flops of the same step. The
  // time passes through a real variable, because Verilator 5.046 cuts
  // $realtime to whole nanoseconds inside the cast.
  task automatic step_off_edges();
    real    now;
    longint now_ps;
    forever begin
      now    = $realtime;
      now_ps = longint'(now * 1000.0);
      if (now_ps != clock_last_ps && now_ps != clock_next_ps) begin
        return;
      end
      #0.001;
    end
  endtask

  function automatic logic [15:0] group_lanes(int group);
    logic [15:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = lane_group[lane] == group && !lane_stopped[lane];
    end
    return lanes;
  endfunction

  initial begin
    longint now_ps;
    longint next_ps;
    core_clk = 1'b0;
    tx_clk   = 1'b0;
    apb_clk  = 1'b0;
    lane_clk = '0;
    #0.05;
    now_ps         = 50;
    core_period_ps = longint'(core_period * 1000.0);
    core_next_rise = 1000;
    core_next_fall = -1;
    core_cycles    = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_phase_ps[group]  = 1310 + 97 * group;
      group_cycles[group]    = 0;
      group_next_rise[group] = group_rise_at(group, 0);
      group_high[group]      = 1'b0;
      group_used[group]      = (group == 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      group_used[lane_group[lane]] = 1'b1;
    end
    clocks_started = 1'b1;
    forever begin
      next_ps = core_clk ? core_next_fall : core_next_rise;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_used[group]) begin
          if (group_high[group] && group_next_fall[group] < next_ps) begin
            next_ps = group_next_fall[group];
          end
          if (!group_high[group] && group_next_rise[group] < next_ps) begin
            next_ps = group_next_rise[group];
          end
        end
      end
      clock_next_ps = next_ps;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps        = next_ps;
      clock_last_ps = next_ps;

      if (!core_clk && next_ps == core_next_rise) begin
        core_clk       = 1'b1;
        core_next_fall = core_fall_after(core_next_rise);
        if (core_cycles % 10 == 0) begin
          apb_clk = 1'b1;
        end else if (core_cycles % 10 == 5) begin
          apb_clk = 1'b0;
        end
        core_cycles++;
        core_next_rise += core_period_ps;
      end else if (core_clk && next_ps == core_next_fall) begin
        core_clk = 1'b0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (!group_used[group]) begin
          continue;
        end
        if (!group_high[group] && next_ps == group_next_rise[group]) begin
          group_high[group] = 1'b1;
          lane_clk          = lane_clk | group_lanes(group);
          if (group == 0) begin
            tx_clk = 1'b1;
          end
          group_next_fall[group] = group_fall_after(group, next_ps);
          group_cycles[group]++;
          group_next_rise[group] = group_rise_at(group, group_cycles[group]);
        end else if (group_high[group] && next_ps == group_next_fall[group]) begin
          group_high[group] = 1'b0;
          lane_clk          = lane_clk & ~group_lanes(group);
          if (group == 0) begin
            tx_clk = 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // PHY and channel
  // ==========================================================================

  // The peer transmits sublink S on the clock of lane 2S, and each lane
  // takes its words from the channel on its own clock.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      if (bench_ready) begin
        channel.lane_edge(peer, lane, $realtime);
        phy_rx_data[lane]  <= channel.lane_out[lane];
        phy_rx_valid[lane] <= channel.lane_out_valid[lane];
      end
    end
  end

  // The PHY transmitter is held by tx_rst_n, so the peer receives no
  // signal while the DUT's transmit domain is in reset.
  always @(posedge tx_clk) begin
    if (bench_ready) begin
      for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
        channel.tx_edge(peer, sublink, {phy_tx_data[2*sublink + 1], phy_tx_data[2*sublink]}, tx_rst_n,
                        $realtime);
      end
    end
  end

  always @(posedge core_clk) begin
    if (bench_ready) begin
      peer.tick($realtime);
    end
  end

  // Flit words sent on each sublink's lanes since its last marker, -1 while
  // no marker has been seen since the transmit reset or a missed marker
  always @(negedge tx_clk) begin
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      // A DATA flit counts when its word 7 is at the pins. The word is taken
      // before a reset clears the marker count, because the lane registers
      // still load at the first tx_clk edge after tx_rst_n falls.
      if (tx_words[sublink] >= 0 && tx_words[sublink] < MARKER_WORDS) begin
        if (tx_words[sublink] % FLIT_WORDS == 0) begin
          tx_data_flit[sublink] = phy_tx_data[2*sublink][2:0] == KIND_DATA;
        end else if (tx_words[sublink] % FLIT_WORDS == FLIT_WORDS - 1 && tx_data_flit[sublink]) begin
          tx_data_flits[sublink]++;
        end
      end

      if (!tx_rst_n) begin
        tx_words[sublink] = -1;
      end else if (tx_words[sublink] < 0 || tx_words[sublink] == MARKER_WORDS) begin
        if (phy_tx_data[2*sublink] == MARKER_EVEN && phy_tx_data[2*sublink + 1] == MARKER_ODD) begin
          tx_words[sublink] = 0;
        end else if (tx_words[sublink] == MARKER_WORDS) begin
          tx_words[sublink] = -1;
          tx_marker_misses[sublink]++;
        end
      end else begin
        tx_words[sublink]++;
      end
    end
  end

  // The peer decodes the DUT's first flits after each transmit reset
  always @(negedge tx_rst_n) begin
    if (bench_ready) begin
      peer.arm_reset_watch();
    end
  end

  // First marker on each lane of the DUT since the watch was armed. The
  // lane registers change on the rising edge only.
  always @(negedge tx_clk) begin
    if (marker_watch) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_marker_at[lane] < 0.0 && phy_tx_data[lane] == lane_marker(lane)) begin
          first_marker_at[lane] = $realtime;
        end
      end
    end
  end

  // ==========================================================================
  // Switch streams of the DUT
  // ==========================================================================

  // Header and CRC bits of a switch word carry noise, which the DUT must
  // ignore.
  function automatic word_t source_word(int stream, int seq, int index);
    word_t word;
    word = payload_word(stream, seq, index);
    if (index == 0) begin
      word[63:0] = mix64({32'(seq), 32'(stream)} ^ 64'h3C6E_F372_FE94_F82B);
    end
    if (index == FLIT_WORDS - 1) begin
      word[255:224] = 32'(mix64({32'(stream), 32'(seq)}));
    end
    return word;
  endfunction

  for (genvar stream = 0; stream < SUBLINKS; stream++) begin : g_stream
    int    offer_seq;
    int    offer_word;
    bit    core_reset_seen;
    flit_t sink_flit;
    int    sink_words;
    real   sink_first;
    real   sink_valid_at;
    bit    held;
    word_t held_data;
    logic  held_last;
    bit    core_reset_held;
    int    lane_reset_edges;
    int    tx_reset_edges;
    int    gap_left;

    initial begin
      gap_left            = 0;
      offer_seq           = 0;
      offer_word          = 0;
      sink_words          = 0;
      sink_valid_at       = -1.0;
      held                = 1'b0;
      core_reset_held     = 1'b0;
      lane_reset_edges    = 0;
      tx_reset_edges      = 0;
      core_reset_seen     = 1'b0;
      sw_tx_valid[stream] = 1'b0;
      sw_tx_last[stream]  = 1'b0;
      sw_tx_data[stream]  = '0;
      sw_rx_ready[stream] = 1'b0;
    end

    // Source: one flit after another, the word held until it is taken
    always @(posedge core_clk) begin
      bit taken;
      taken = sw_tx_valid[stream] && sw_tx_ready[stream];
      if (taken && core_reset_held) begin
        report_error($sformatf("sw_tx%0d took a word while the core reset was asserted", stream));
      end
      if (taken && lane_reset_edges >= LANE_RESET_LAST_TAKE) begin
        report_error($sformatf("sw_tx%0d took a word at core_clk edge %0d after a reset of its lanes", stream,
                               lane_reset_edges + 1));
      end
      if (taken && tx_reset_edges >= TX_RESET_LAST_TAKE) begin
        report_error($sformatf("sw_tx%0d took a word at core_clk edge %0d after tx_rst_n", stream,
                               tx_reset_edges + 1));
      end
      if (taken) begin
        taken_words[stream]++;
        tx_meter[stream].add($realtime, 1);
        if (offer_word == FLIT_WORDS - 1) begin
          if (source_flits[stream] > 0) begin
            source_flits[stream]--;
          end
          board.note_sent(0, stream, offer_seq, $realtime);
          offer_seq++;
          offer_word = 0;
        end else begin
          offer_word++;

          // Valid low inside the flit, after word gap_after (7 moves the gap
          // along the flit from one flit to the next)
          if (gap_after[stream] >= 0 &&
              offer_word - 1 == ((gap_after[stream] == 7) ? offer_seq % 7 : gap_after[stream])) begin
            gap_left = gap_cycles[stream] + offer_seq % 7;
            gaps_made[stream]++;
          end
        end
      end

      // A core reset discards a partly taken flit, so the source starts it again
      if (!core_rst_n) begin
        offer_word = 0;
        gap_left   = 0;
      end

      if (sw_tx_valid[stream] && !taken && core_rst_n) begin
        // held until taken
      end else if (gap_left > 0) begin
        gap_left--;
        sw_tx_valid[stream] <= 1'b0;
        sw_tx_last[stream]  <= 1'b0;
      end else if (offer_word != 0 || (source_on[stream] && source_flits[stream] != 0)) begin
        sw_tx_valid[stream] <= 1'b1;
        sw_tx_data[stream]  <= source_word(stream, offer_seq, offer_word);
        sw_tx_last[stream]  <= (offer_seq == bad_last_seq[stream]) ? (offer_word == FLIT_WORDS - 2)
                                                                   : (offer_word == FLIT_WORDS - 1);
      end else begin
        sw_tx_valid[stream] <= 1'b0;
        sw_tx_last[stream]  <= 1'b0;
      end

      // The core reset reaches the stream registers at the next edge. A lane
      // or tx_clk reset takes the sublink DOWN through its synchronizers
      // first.
      core_reset_held  = !core_rst_n;
      lane_reset_edges = (!lane_rst_n[2*stream] || !lane_rst_n[2*stream + 1]) ? lane_reset_edges + 1 : 0;
      tx_reset_edges   = !tx_rst_n ? tx_reset_edges + 1 : 0;
    end

    // Sink: checks the stream rules, assembles flits and hands them over
    always @(posedge core_clk) begin
      bit    moved;
      int    origin;
      int    seq;
      real   arrived;
      if (held && core_rst_n &&
          (!sw_rx_valid[stream] || sw_rx_data[stream] != held_data || sw_rx_last[stream] != held_last)) begin
        report_error($sformatf("sw_rx%0d changed its word while valid and not ready", stream));
      end
      if (!core_rst_n && sw_rx_valid[stream] && core_reset_seen) begin
        report_error($sformatf("sw_rx%0d valid while the core reset is asserted", stream));
      end
      core_reset_seen = !core_rst_n;
      if (sw_rx_valid[stream] && sink_words == 0 && sink_valid_at < 0.0) begin
        sink_valid_at = $realtime;
      end
      moved = sw_rx_valid[stream] && sw_rx_ready[stream] && core_rst_n;
      if (moved) begin
        rx_meter[stream].add($realtime, 1);
        if (sink_words == 0) begin
          sink_first = $realtime;
        end
        sink_flit[sink_words*256 +: 256] = sw_rx_data[stream];
        if (sw_rx_last[stream] != (sink_words == FLIT_WORDS - 1)) begin
          report_error($sformatf("sw_rx%0d last on word %0d", stream, sink_words));
        end
        sink_words++;
        if (sink_words == FLIT_WORDS) begin
          sink_words = 0;
          if (!payload_good(sink_flit)) begin
            report_error($sformatf("sw_rx%0d delivered a flit with a corrupt payload", stream));
          end else begin
            origin  = payload_stream(sink_flit);
            seq     = payload_seq(sink_flit);
            arrived = peer.arrival_of(origin, seq);
            if (arrived > 0.0 && sink_valid_at - arrived < rx_latency) begin
              rx_latency = sink_valid_at - arrived;
            end
            delivered_on[stream]++;
            if (marker_flit(seq)) begin
              marker_flits_in++;
            end
            board.note_delivered(1, origin, seq, stream, sink_first, $realtime);
          end
          sink_valid_at = -1.0;
        end
      end
      if (!core_rst_n) begin
        sink_words    = 0;
        sink_valid_at = -1.0;
      end
      held      = sw_rx_valid[stream] && !sw_rx_ready[stream];
      held_data = sw_rx_data[stream];
      held_last = sw_rx_last[stream];
      case (sink_mode[stream])
        0:       sw_rx_ready[stream] <= 1'b1;
        1:       sw_rx_ready[stream] <= 1'b0;
        default: sw_rx_ready[stream] <= ($urandom % 4) != 0;
      endcase
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Inputs change on the falling edge, and pready is sampled on the rising
  // edge of the access phase.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input bit at_once = 1'b0);
    int waited;
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
    if (!at_once) begin
      @(negedge apb_clk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    @(posedge apb_clk);
    while (!apb_pready && waited < 100) begin
      @(posedge apb_clk);
      waited++;
    end
    if (!apb_pready) begin
      report_error($sformatf("APB access to %h never completed", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error) begin
      report_error($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, value, ignored, error);
    if (error) begin
      report_error($sformatf("APB write of %h ended with pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
    end
  endtask

  task automatic expect_slave_error(input bit write, input logic [11:0] address, input string name,
                                    input bit zero_data = 1'b1);
    logic [31:0] value;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error);
    if (!error) begin
      report_error($sformatf("%s of %h completed without pslverr", name, address));
    end
    if (!write && zero_data && value != '0) begin
      report_error($sformatf("%s of %h returned %h, expected zero", name, address, value));
    end
  endtask

  function automatic logic [11:0] counter_address(int sublink, int counter);
    return 12'h100 + 12'(32 * sublink) + 12'(4 * counter);
  endfunction

  function automatic int link_of(logic [31:0] status, int sublink);
    return int'(status[2*sublink +: 2]);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    int to_peer;
    int to_dut;
    to_peer = board.total_delivered(0);
    to_dut  = board.total_delivered(1);
    $display("INFO flits delivered: %0d to the peer, %0d to the DUT, %0d moved by the peer, %0d dropped by its map",
             to_peer, to_dut, peer.moved_flits, peer.map_drops);
    if (to_peer == 0 || to_dut == 0) begin
      report_error("no traffic was delivered");
    end
    $display("INFO R11: %0d flits with lane markers in their payload delivered by the DUT, %0d by the peer",
             marker_flits_in, board.marker_flits[0]);
    $display("INFO R11: of those, sent again by the DUT %0d (moved %0d), by the peer %0d (moved %0d)",
             peer.marker_again_from_dut, peer.marker_moved_from_dut,
             peer.marker_resent_to_dut + peer.marker_moved_to_dut, peer.marker_moved_to_dut);
    $display("INFO R11: lane words equal to their lane's marker at positions not due, %0d into the DUT, %0d out",
             channel.payload_markers, peer.payload_markers_from_dut);
    if (marker_flits_in == 0 || board.marker_flits[0] == 0 || channel.payload_markers == 0 ||
        peer.payload_markers_from_dut == 0) begin
      report_error("no flit with lane markers in its payload was carried in one of the directions");
    end
    if (peer.dwell_checks > 0) begin
      $display("INFO DOWN time of the DUT measured %0d times, shortest %0.1f ns", peer.dwell_checks,
               peer.dwell_shortest);
    end
    report_repeats();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    wait (bench_ready);
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Ports of a domain in reset take nothing. The check starts one edge after
  // the reset is asserted, because the reset reaches the registers there.
  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_psel && apb_penable && apb_pready) begin
      report_error("APB completed an access while apb_rst_n was asserted");
    end
  end

  task automatic start_bench();
    board   = new();
    channel = new(CHANNEL_WORDS, CHANNEL_WORDS + PEER_RX_WORDS);
    peer    = new(board);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      tx_meter[sublink]     = new();
      rx_meter[sublink]     = new();
      source_on[sublink]    = 1'b1;
      bad_last_seq[sublink] = -1;
      sink_mode[sublink]    = 0;
      tail_allowed[sublink] = 0;
      delivered_on[sublink] = 0;
      taken_words[sublink]  = 0;
      source_flits[sublink] = -1;
      gap_after[sublink]    = -1;
      gap_cycles[sublink]   = 0;
      gaps_made[sublink]    = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_group[lane]   = lane % 2;
      lane_stopped[lane] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_period_ps[group] = LANE_PERIOD * 1000.0;
    end
    rx_latency  = 1.0e9;
    up_poll_ns  = 20.0;

    // Every 29th flit of each stream carries lane markers as payload
    marker_flit_period = 29;
    marker_flits_in    = 0;
    apb_busy    = 1'b0;
    core_rst_n  = 1'b1;
    tx_rst_n    = 1'b1;
    apb_rst_n   = 1'b1;
    lane_rst_n  = '1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_clk    = 1'b0;
    scan_in     = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      phy_rx_data[lane] = '0;
    end
    phy_rx_valid = '0;

    // The resets fall at 0.2 ns, before any clock edge, so that a reset
    // synchronizer that starts in a random state clears at once and not at
    // its first clock edge. The fall is forked so that the tests start at
    // time 0 and the lane groups are set before the clocks start.
    fork
      begin
        #0.2;
        core_rst_n = 1'b0;
        tx_rst_n   = 1'b0;
        apb_rst_n  = 1'b0;
        lane_rst_n = '0;
      end
    join_none
  endtask

  // The resets are released before the peer's first marker reaches the DUT
  task automatic release_resets();
    bench_ready = 1'b1;
    #40;
    @(negedge core_clk);
    step_off_edges();
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    lane_rst_n = '1;
  endtask

  // Sublink S is set to skew its lanes by the given words and to run its lane
  // clocks at the given offset.
  task automatic set_skew(int sublink, int words);
    if (words > 0) begin
      channel.delay_lane(2*sublink + 1, words);
    end else if (words < 0) begin
      channel.delay_lane(2*sublink, -words);
    end
  endtask

  // The lanes of a sublink move to the two groups of its offset, which keep
  // their own phases
  task automatic set_offset(int sublink, real ppm);
    int group;
    if (clocks_started) begin
      report_error($sformatf("offset of sublink %0d set at %0.3f ns, after the lane clocks started", sublink,
                             $realtime));
    end
    group                     = (ppm > 0.0) ? 1 : 3;
    lane_group[2*sublink]     = group;
    lane_group[2*sublink + 1] = group + 1;
    group_period_ps[group]     = LANE_PERIOD * 1000.0 * (1.0 + ppm * 1.0e-6);
    group_period_ps[group + 1] = LANE_PERIOD * 1000.0 * (1.0 + ppm * 1.0e-6);
  endtask

  // Waits until every listed sublink is UP at both ends, as the DUT's
  // STATUS and the peer show it.
  task automatic wait_up(logic [7:0] sublinks, real timeout, input string what);
    real         limit;
    logic [31:0] status;
    bit          done;
    limit = $realtime + timeout;
    done  = 1'b0;
    while (!done && $realtime < limit) begin
      #(up_poll_ns);
      done = 1'b1;
      for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
        if (sublinks[sublink] && peer.link[sublink] != LINK_UP) begin
          done = 1'b0;
        end
      end
      if (done) begin
        read_register(REG_STATUS, status);
        for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
          if (sublinks[sublink] && link_of(status, sublink) != LINK_UP) begin
            done = 1'b0;
          end
        end
      end
    end
    if (!done) begin
      report_error($sformatf("%s: sublinks %b not UP within %0.0f ns", what, sublinks, timeout));
      finish_run();
    end else begin
      $display("INFO %0.1f ns: %s, sublinks %b UP", $realtime, what, sublinks);
    end
  endtask

  task automatic stop_traffic();
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      source_on[stream]      = 1'b0;
      peer.source_on[stream] = 1'b0;
    end
  endtask

  // Flits not yet delivered, less those that the staging ring of a DOWN
  // sublink may still hold
  function automatic int still_waiting();
    int count;
    int held;
    count = board.outstanding(0) + board.outstanding(1);
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      held   = board.sent[0][stream] - board.next_seq[0][stream];
      count -= (held < tail_allowed[stream]) ? held : tail_allowed[stream];
    end
    return count;
  endfunction

  task automatic wait_delivered(real timeout);
    real         limit;
    int          waiting;
    logic [31:0] status;
    limit   = $realtime + timeout;
    waiting = still_waiting();
    while (waiting > 0 && $realtime < limit) begin
      #20;
      waiting = still_waiting();
    end
    if (waiting > 0) begin
      read_register(REG_STATUS, status);
      $display("INFO %0.1f ns: %0d flits still outstanding, STATUS %h", $realtime, waiting, status);
      peer.show_state();
    end
  endtask

  // Waits until every flit sent is delivered, apart from flits that a DOWN
  // sublink still holds in its staging ring.
  task automatic drain_and_check(real timeout);
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      sink_mode[stream]       = 0;
      peer.sink_ready[stream] = 1'b1;
    end
    wait_delivered(timeout);
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      for (int count = 0; count < tail_allowed[stream]; count++) begin
        if (board.next_seq[0][stream] < board.sent[0][stream]) begin
          $display("INFO R26: stream %0d flit %0d stays in the staging ring of its DOWN sublink, excused",
                   stream, board.sent[0][stream] - 1);
          board.sent[0][stream]--;
          staged_excused++;
        end
      end
    end
    $display("INFO R26: %0d staged flits excused, %0d allowed per cut stream", staged_excused, staged_allowed);
    board.final_check();
  endtask

  task automatic set_window(real from, real to);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      tx_meter[sublink].window(from, to);
      rx_meter[sublink].window(from, to);
    end
    peer.steady_from = from;
    peer.steady_to   = to;
  endtask

  // Either reset clears the counters
  always @(negedge core_rst_n or negedge apb_rst_n) begin
    counter_clears++;
  end

  // A counter never reads lower than before unless a reset came between.
  // A read that overlaps a reset is neither compared nor kept.
  task automatic read_counter(input int sublink, input int counter, output int value);
    logic [31:0] data;
    int          clears;
    clears = counter_clears;
    read_register(counter_address(sublink, counter), data);
    value = int'(data);
    if (clears != counter_clears) begin
      counter_last_clears[sublink][counter] = -1;
    end else begin
      if (counter_last_clears[sublink][counter] == clears && data < 32'(counter_last[sublink][counter])) begin
        report_error($sformatf("counter %0d of sublink %0d reads %0d after %0d", counter, sublink, data,
                               counter_last[sublink][counter]));
      end
      counter_last[sublink][counter]        = value;
      counter_last_clears[sublink][counter] = clears;
    end
  endtask

  task automatic expect_counter(input int sublink, input int counter, input int expected, input string name);
    int value;
    read_counter(sublink, counter, value);
    if (value != expected) begin
      report_error($sformatf("%s of sublink %0d reads %0d, expected %0d", name, sublink, value, expected));
    end
  endtask

  // Only the given sublinks went DOWN, once each, since a clean bring-up
  task automatic expect_downs(logic [7:0] dropped);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      expect_counter(sublink, CNT_DOWNS, int'(dropped[sublink]), "DOWNS");
    end
  endtask

  task automatic expect_status(logic [7:0] up, input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (up[sublink] && link_of(status, sublink) != LINK_UP) begin
        report_error($sformatf("%s: STATUS shows sublink %0d in state %0d, expected UP", what, sublink,
                               link_of(status, sublink)));
      end
      if (!up[sublink] && link_of(status, sublink) != LINK_DOWN) begin
        report_error($sformatf("%s: STATUS shows sublink %0d in state %0d, expected DOWN", what, sublink,
                               link_of(status, sublink)));
      end
    end
  endtask

  // Cuts both directions of a sublink: the DUT's lanes see phy_rx valid low
  // and the peer receives nothing.
  task automatic kill_sublink(int sublink);
    channel.cut[sublink]  = 1'b1;
    peer.clean[sublink]   = 1'b0;
    peer.stay_up[sublink] = 1'b0;
    tail_allowed[sublink] = staged_allowed;
    $display("INFO %0.1f ns: sublink %0d cut in both directions", $realtime, sublink);
  endtask

  // Polls STATUS until the walk bit is set, and gives the survivor field
  task automatic wait_walk(real timeout, output int chosen);
    real         limit;
    logic [31:0] status;
    limit  = $realtime + timeout;
    chosen = -1;
    while ($realtime < limit) begin
      read_register(REG_STATUS, status);
      if (status[16]) begin
        chosen = int'(status[20:18]);
        $display("INFO %0.1f ns: walk running, survivor %0d", $realtime, chosen);
        return;
      end
    end
    report_error($sformatf("no failover walk seen within %0.0f ns", timeout));
  endtask

  task automatic wait_walk_end(real timeout);
    real         limit;
    logic [31:0] status;
    limit = $realtime + timeout;
    while ($realtime < limit) begin
      read_register(REG_STATUS, status);
      if (!status[16]) begin
        return;
      end
    end
    report_error($sformatf("the failover walk still runs after %0.0f ns", timeout));
  endtask

  // Sublinks taken DOWN by CTRL while their staging rings fill. The listed
  // streams pause until their windows are acknowledged, and each sublink is
  // then disabled once its stream has had a given number of words taken
  // since it started again, so that the DOWN meets a flit at another word.
  // The first stream meets the peer's xoff first, so a whole flit waits in
  // its ring with a PSN and a slot and must be parked and moved.
  task automatic disable_sweep(int parked, int swept [3], int after [3]);
    int          words;
    int          flits;
    int          fill;
    int          unsent;
    logic [7:0]  enables;
    logic [7:0]  chosen;
    real         limit;
    bit          peer_on [SUBLINKS];
    chosen            = 8'(1 << parked);
    source_on[parked] = 1'b0;
    foreach (swept[index]) begin
      source_on[swept[index]] = 1'b0;
      chosen[swept[index]]    = 1'b1;
    end

    // The peer's streams of these sublinks pause as well, so that the
    // peer has no window to move and the returns come soon
    foreach (peer_on[stream]) begin
      peer_on[stream] = peer.source_on[stream];
      if (chosen[stream]) begin
        peer.source_on[stream] = 1'b0;
      end
    end
    #400;

    // The peer's buffer fills and its xoff stops the DATA flits of the
    // parked sublink. The fill count puts the parked flit in a window slot
    // with bit 3 clear, so that a slot bit held at 1 would show.
    peer.sink_ready[parked] = 1'b0;
    fill                    = 2;
    while ((peer.dut_ssn_next[parked] + fill) % 16 >= 8) begin
      fill++;
    end
    source_flits[parked] = fill;
    source_on[parked]    = 1'b1;
    #700;
    unsent               = peer.unsent_of[parked];
    flits                = board.sent[0][parked];
    source_flits[parked] = 1;
    limit                = $realtime + 200.0;
    while (board.sent[0][parked] == flits && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (board.sent[0][parked] == flits) begin
      report_error($sformatf("sw_tx%0d took no whole flit while the peer's xoff was set", parked));
    end
    enables         = 8'hFF;
    enables[parked] = 1'b0;
    write_register(REG_CTRL, {24'h0, enables});
    $display("INFO %0.1f ns: sublink %0d disabled with a whole flit staged behind the peer's xoff, ssn %0d next",
             $realtime, parked, peer.dut_ssn_next[parked]);
    source_flits[parked] = -1;

    // Disables at other words of a flit
    foreach (swept[index]) begin
      words                   = taken_words[swept[index]];
      source_on[swept[index]] = 1'b1;
      limit                   = $realtime + 300.0;
      while (taken_words[swept[index]] < words + after[index] && $realtime < limit) begin
        @(posedge core_clk);
      end
      enables[swept[index]] = 1'b0;
      write_register(REG_CTRL, {24'h0, enables});
      #12;
      $display("INFO %0.1f ns: sublink %0d disabled, %0d words of stream %0d taken since its restart",
               $realtime, swept[index], taken_words[swept[index]] - words, swept[index]);
    end
    #900;
    peer.sink_ready[parked] = 1'b1;
    write_register(REG_CTRL, 32'h0000_00FF);
    wait_up(chosen, 6000.0, "return after the CTRL disables");
    foreach (peer_on[stream]) begin
      peer.source_on[stream] = peer_on[stream];
    end
    if (peer.unsent_of[parked] == unsent) begin
      report_error($sformatf("no flit of stream %0d was parked and moved after its sublink was disabled",
                             parked));
    end
    $display("INFO %0.1f ns: %0d flits of stream %0d parked and moved", $realtime,
             peer.unsent_of[parked] - unsent, parked);
  endtask

  // One verdict line for a phase whose result must be seen on its own
  task automatic phase_verdict(input string name, input int errors_before);
    if (error_count == errors_before) begin
      $display("PHASE %s PASS", name);
    end else begin
      $display("PHASE %s FAIL: %0d errors", name, error_count - errors_before);
    end
  endtask

  // A lane of sublink S is reset while many flits of stream S are in flight
  // and the peer's switch holds stream S + 1, so survivor S + 1 gets no
  // ACKs, its window stays nearly full behind the peer's xoff and the walk
  // stops after a few flits. The last flits sent on sublink S are lost on
  // the way, so only the walk can deliver them. Sublink S may start INIT
  // only after every flit of its stream has been moved and acknowledged
  // (clean return), and the peer's switch is released only after the lane
  // has surely locked again. The reset lasts until the peer's last DATA
  // flit has passed, because a payload word equal to the marker would cost
  // the search one more interval, so lock then takes at most two intervals
  // and the channel.
  task automatic return_after_walk(int failed);
    int          held;
    int          taken;
    int          in_flight;
    int          drops;
    int          moves;
    real         released_at;
    real         lock_bound;
    logic [31:0] status;
    held       = (failed + 1) % SUBLINKS;
    lock_bound = real'(2 * (MARKER_WORDS + 1) + CHANNEL_WORDS) * LANE_PERIOD;
    peer.sink_ready[held] = 1'b0;
    #300;
    if (peer.xoff_since[held] > $realtime) begin
      report_error($sformatf("the peer did not set xoff on sublink %0d while its stream was held", held));
    end
    drops = peer.map_drops;
    peer.drop_from_dut[failed] = 12;
    @(negedge core_clk);
    step_off_edges();
    lane_rst_n[2*failed] = 1'b0;
    #20;
    taken     = board.sent[0][failed];
    in_flight = taken - 1 - peer.accepted_seq[failed];
    peer.watched_moves[failed]  = 0;
    peer.init_watch_seq[failed] = taken;
    peer.init_watch[failed]     = 1'b1;
    $display("INFO %0.1f ns: lane %0d reset with %0d flits of stream %0d not yet accepted by the peer",
             $realtime, 2*failed, in_flight, failed);
    #230;
    @(negedge core_clk);
    step_off_edges();
    lane_rst_n[2*failed] = 1'b1;
    released_at = $realtime;

    // The lane is locked again, and the walk is held
    #(lock_bound + 200.0 - ($realtime - released_at));
    peer.drop_from_dut[failed] = 0;
    read_register(REG_STATUS, status);
    moves = peer.watched_moves[failed];
    if (link_of(status, failed) != LINK_DOWN) begin
      report_error($sformatf("sublink %0d left DOWN (state %0d) while survivor %0d was held", failed,
                             link_of(status, failed), held));
    end
    if (!status[16] || int'(status[20:18]) != held) begin
      report_error($sformatf("the walk of sublink %0d is not running with survivor %0d (STATUS %h)", failed, held,
                             status));
    end
    $display("INFO %0.1f ns: sw_rx%0d of the peer released, %0d moved flits of stream %0d received so far",
             $realtime, held, moves, failed);
    peer.sink_ready[held] = 1'b1;
    released_at = $realtime;
    wait_up(8'(1 << failed), 6000.0, $sformatf("sublink %0d after its flits were moved", failed));
    if (peer.init_watch[failed]) begin
      report_error($sformatf("the peer saw no INIT from sublink %0d", failed));
    end else begin
      $display("INFO sublink %0d started INIT %0.1f ns after the survivor's stream was released, %0d flits moved, %0d of them dropped by the peer's map",
               failed, peer.init_watch_at[failed] - released_at, peer.watched_moves[failed], peer.map_drops - drops);
    end
    if (peer.watched_moves[failed] < 20 || peer.watched_moves[failed] - moves < 10) begin
      report_error($sformatf("%0d flits of stream %0d moved, %0d of them after the survivor was released; the case needs about 26 and most of them held",
                             peer.watched_moves[failed], failed, peer.watched_moves[failed] - moves));
    end
    peer.init_watch_seq[failed] = 0;
  endtask

  // Mirror of the case above at the DUT's receive side. The peer's sublink
  // S fails with a flit of its stream lost on the way, moves it to survivor
  // S + 1 and, once the DUT has accepted it, returns clean while sw_rx(S + 1)
  // still holds it behind a flit of stream S + 1. The DUT may answer the
  // peer's INIT (ack_kind 1) only after the moved flit has left its receive
  // buffer, although the word that sw_rx(S + 1) shows is of another stream.
  task automatic answer_after_delivery(int failed, logic [7:0] expected_up);
    int          held;
    int          granted;
    int          moved;
    real         limit;
    logic [63:0] shown;
    logic [31:0] status;
    held = (failed + 1) % SUBLINKS;
    peer.source_on[failed] = 1'b0;
    peer.source_on[held]   = 1'b0;
    #300;
    sink_mode[held]          = 1;
    peer.source_budget[held] = 1;
    peer.source_on[held]     = 1'b1;
    #200;
    granted                    = board.sent[1][failed];
    moved                      = board.port_count[1][failed][held];
    peer.drop_to_dut[failed]   = 1;
    peer.source_budget[failed] = 1;
    peer.source_on[failed]     = 1'b1;
    limit                      = $realtime + 200.0;
    while (board.sent[1][failed] == granted && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (board.sent[1][failed] == granted) begin
      report_error($sformatf("the peer sent no flit on sublink %0d", failed));
    end
    peer.enabled[failed]          = 1'b0;
    peer.answer_watch_seq[failed] = board.sent[1][failed];
    peer.answer_watch[failed]     = 1'b1;
    $display("INFO %0.1f ns: peer sublink %0d disabled with a flit of its stream lost on the way", $realtime,
             failed);
    #100;
    peer.enabled[failed] = 1'b1;

    // Both ends are in INIT while sw_rx of the survivor holds the moved flit
    limit  = $realtime + 3000.0;
    status = '0;
    while ((peer.link[failed] == LINK_DOWN || link_of(status, failed) == LINK_DOWN) && $realtime < limit) begin
      read_register(REG_STATUS, status);
    end
    #300;
    read_register(REG_STATUS, status);
    if (peer.link[failed] != LINK_INIT || link_of(status, failed) != LINK_INIT) begin
      report_error($sformatf("sublink %0d is in state %0d at the peer and %0d at the DUT, not INIT at both ends",
                             failed, peer.link[failed], link_of(status, failed)));
    end
    if (board.next_seq[1][failed] >= board.sent[1][failed]) begin
      report_error($sformatf("the moved flit of stream %0d left sw_rx%0d while it was held", failed, held));
    end
    shown = unmix64(sw_rx_data[held][127:64]);
    if (!sw_rx_valid[held] || int'(shown[47:40]) != held) begin
      report_error($sformatf("sw_rx%0d does not show a flit of stream %0d ahead of the moved flit", held, held));
    end
    sink_mode[held] = 0;
    wait_up(expected_up, 3000.0, $sformatf("sublink %0d after sw_rx%0d was released", failed, held));
    if (board.port_count[1][failed][held] != moved + 1) begin
      report_error($sformatf("%0d moved flits of stream %0d delivered on sw_rx%0d, expected 1",
                             board.port_count[1][failed][held] - moved, failed, held));
    end
    if (peer.answer_watch[failed]) begin
      report_error($sformatf("the DUT never answered the peer's INIT on sublink %0d", failed));
    end
    peer.source_budget[failed] = -1;
    peer.source_budget[held]   = -1;
  endtask

  // Every window full, then the peer's transmitter stops: every sublink
  // goes DOWN with 32 flits held, and no sublink is UP to take them, so
  // each must return in place. Alignment returns with the next pair of
  // markers, within one interval and the channel, and the INIT exchange
  // takes up to two ACK loops of 250 ns.
  task automatic return_with_full_windows();
    int  words [SUBLINKS];
    real bound;
    real resumed_at;
    bound = real'(MARKER_WORDS + 1 + CHANNEL_WORDS) * LANE_PERIOD + 500.0;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.stay_up[sublink]   = 1'b0;
      peer.hold_span[sublink] = 0;
      peer.ack_hold[sublink]  = 1'b1;
    end
    #450;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (peer.hold_span[sublink] < WINDOW) begin
        report_error($sformatf("sublink %0d had only %0d flits outstanding before the peer's transmitter stopped",
                               sublink, peer.hold_span[sublink]));
      end
    end
    peer.hold_transmit(1'b1, $realtime);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.ack_hold[sublink] = 1'b0;
    end
    #200;
    expect_status(8'h00, "peer's transmitter stopped with full windows");
    peer.hold_transmit(1'b0, $realtime);
    resumed_at = $realtime;
    wait_up(8'hFF, bound, "return in place after the peer's transmitter resumed");
    $display("INFO every sublink UP %0.1f ns after the peer's transmitter resumed, bound %0.1f ns",
             $realtime - resumed_at, bound);
    foreach (words[stream]) begin
      words[stream] = taken_words[stream];
    end
    #300;
    foreach (words[stream]) begin
      if (taken_words[stream] == words[stream]) begin
        report_error($sformatf("sw_tx%0d took nothing after the return in place", stream));
      end
    end
  endtask

  // The peer's engine restarts. Flits that the DUT took before it saw the
  // peer DOWN may be lost, since the DUT's answer discards its windows, and
  // none of them may come back marked migrated.
  task automatic restart_peer(logic [7:0] enables);
    logic [31:0] status;
    real         limit;
    bit          any_up;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      board.note_lossy(0, stream, board.next_seq[0][stream], board.sent[0][stream] - 1);
      peer.old_seq[stream] = board.sent[0][stream] - 1;
    end
    $display("INFO %0.1f ns: stream 0 of the DUT: %0d flits taken, %0d delivered to the peer", $realtime,
             board.sent[0][0], board.next_seq[0][0]);
    peer.core_reset(enables, $realtime);
    limit  = $realtime + 1000.0;
    any_up = 1'b1;
    while (any_up && $realtime < limit) begin
      read_register(REG_STATUS, status);
      any_up = 1'b0;
      for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
        if (link_of(status, sublink) == LINK_UP) begin
          any_up = 1'b1;
        end
      end
    end
    if (any_up) begin
      report_error("a sublink of the DUT stayed UP after the peer's core reset");
    end
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      board.note_lossy(0, stream, board.next_seq[0][stream], board.sent[0][stream] - 1);
      peer.old_seq[stream] = board.sent[0][stream] - 1;
    end
  endtask

  // After the peer's core reset its PSN counts restart at 0, while the
  // DUT's receive map still held counts 0 to 7 of the stream unless the
  // DUT cleared it when it answered the restart. The stream's first new
  // flit (count 0) is lost with its sublink, moved to the survivor and
  // looked up in that map.
  task automatic restart_and_move(int stream);
    int  survivor;
    int  moved;
    int  granted;
    real bound;
    real limit;
    survivor = (stream + 1) % SUBLINKS;
    bound    = real'(MARKER_WORDS + 1 + CHANNEL_WORDS) * LANE_PERIOD + 1500.0;
    peer.source_budget[stream] = 8;
    peer.source_on[stream]     = 1'b1;
    #300;
    restart_peer(8'hFF);
    wait_up(8'hFF, bound, "return after the peer's core reset");

    moved                      = board.port_count[1][stream][survivor];
    granted                    = board.sent[1][stream];
    peer.drop_to_dut[stream]   = 1;
    peer.source_budget[stream] = 1;
    limit                      = $realtime + 200.0;
    while (board.sent[1][stream] == granted && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (peer.next_count[stream] != 1) begin
      report_error($sformatf("the peer's first flit of stream %0d after its restart took count %0d, not 0", stream,
                             peer.next_count[stream] - 1));
    end
    peer.enabled[stream] = 1'b0;
    $display("INFO %0.1f ns: peer sublink %0d disabled with PSN %0d:0 lost on the way", $realtime, stream, stream);
    limit = $realtime + 1500.0;
    while (board.port_count[1][stream][survivor] == moved && $realtime < limit) begin
      #20;
    end
    peer.enabled[stream] = 1'b1;
    if (board.port_count[1][stream][survivor] != moved + 1) begin
      report_error($sformatf("the moved flit of stream %0d with count 0 after the peer's restart was not delivered on sw_rx%0d",
                             stream, survivor));
    end
    wait_up(8'hFF, 3000.0, $sformatf("sublink %0d after the move", stream));
  endtask

  // A second core reset of the peer before any of its sublinks has passed
  // through INIT again: only sublink 0 returns from the first, so every INIT
  // that the DUT receives in between carries restart. The DUT must answer
  // the second restart as well (Marne-RPL design review, R30).
  task automatic restart_twice();
    restart_peer(8'h01);
    wait_up(8'h01, real'(MARKER_WORDS + 1 + CHANNEL_WORDS) * LANE_PERIOD + 1500.0, "sublink 0 after the first restart");
    #250;
    if (peer.restart_clear_inits != 0) begin
      report_error($sformatf("the peer sent %0d INIT flits with restart clear between its restarts",
                             peer.restart_clear_inits));
    end
    restart_peer(8'hFF);
    wait_up(8'hFF, 6000.0, "return after the second restart");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained full rate on all sixteen streams. The ACK loop of a DATA flit
  // runs from its last word taken on sw_tx (the slot is allocated after
  // that) to the last word at phy_rx of the first peer flit that
  // acknowledges it, plus the DUT's receive latency, which is taken as the
  // shortest time from a flit's last word at phy_rx to its first word valid
  // on sw_rx.
  task automatic run_workload();
    real from;
    real least;
    real rate_in;
    real rate_out;
    watchdog_ns = 40000.0;

    // The meters' window follows the bring-up as polled every 200 ns, which
    // words_per_kcycle has always been measured over
    up_poll_ns  = 200.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.stay_up[sublink] = 1'b1;
    end
    from = $realtime + 1000.0;
    set_window(from, from + 2500.0);

    // Gaps of two invalid words on lane 1 and then on lane 0, before the
    // window, must cost no flit. One spoiled marker on lane 0, and later one
    // on lane 1, must not lose lock, because two misses in a row lose it.
    #100;
    channel.delay_lane(1, 2);
    #400;
    channel.delay_lane(0, 2);
    channel.spoil_markers[0] = 1;
    #1300;
    channel.spoil_markers[1] = 1;
    #1800;
    if (channel.spoil_markers[0] != 0 || channel.spoil_markers[1] != 0) begin
      report_error("the spoiled markers of sublink 0 were never sent");
    end
    least = 1.0e9;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      rate_in  = tx_meter[sublink].per_kcycle(core_period);
      rate_out = rx_meter[sublink].per_kcycle(core_period);
      $display("INFO sublink %0d: %0.2f words per kcycle taken from sw_tx, %0.2f delivered on sw_rx",
               sublink, rate_in, rate_out);
      least = (rate_in < least) ? rate_in : least;
      least = (rate_out < least) ? rate_out : least;
    end
    if (least < 0.99 * LANE_RATE) begin
      report_error($sformatf("a sublink moved %0.2f words per kcycle, below its lanes' rate of %0.2f", least,
                             LANE_RATE));
    end
    $display("FIGURE steady_start_ns %0.0f", from);
    $display("FIGURE steady_end_ns %0.0f", from + 2500.0);
    $display("FIGURE words_per_kcycle %0.1f", least);
    if (peer.loop_count == 0 || rx_latency > 1.0e6) begin
      report_error("the ACK loop was not measured");
    end else begin
      $display("INFO ACK loop over %0d flits: longest %0.1f ns at the ports, receive latency %0.1f ns",
               peer.loop_count, peer.loop_longest, rx_latency);
    end
    stop_traffic();
    expect_downs(8'h00);
    drain_and_check(3000.0);
    finish_run();
  endtask

  // Every DATA flit from sublink 0 is spoiled at the peer, so the DUT gets
  // one NAK and then ACK timeouts with base held, and its fourth replay takes
  // the sublink DOWN. Once the damage stops, the sublink must return clean
  // and carry its stream again. The NAK returns within an ACK loop, three
  // timeouts follow, and a second loop covers the STATUS poll. The return
  // waits for the drain time, the walk of a full window into survivor 1 once
  // it has freed its own slots, the survivor's replay of the moved flits and
  // their ACK, and the INIT exchange of two ACK loops.
  //
  // The peer's stream 0 pauses meanwhile, so that the peer's own window on
  // sublink 0 is empty at the DOWN. Otherwise the peer moves flits that the
  // DUT has already taken, and under full load the DUT takes them back only
  // a few per NAK, which the return bound does not cover.
  task automatic replay_limit_return();
    real         ack_loop;
    real         down_least;
    real         down_bound;
    real         walk_time;
    real         resend_time;
    real         up_bound;
    real         started;
    real         down_at;
    real         limit;
    real         rate_in;
    real         rate_out;
    int          replays_before;
    int          downs_before;
    int          moved_before;
    int          replays;
    int          downs;
    int          moved;
    logic [31:0] status;
    ack_loop    = 250.0;
    down_least  = real'(3 * ACK_TIMEOUT) * core_period;
    down_bound  = 2.0 * ack_loop + down_least;
    walk_time   = real'(WINDOW * (FLIT_WORDS + 2)) * core_period;
    resend_time = real'(WINDOW * FLIT_WORDS) / LANE_RATE * 1000.0;
    up_bound    = 300.0 * core_period + walk_time + resend_time + 4.0 * ack_loop;

    // Damage on
    peer.stay_up[0]   = 1'b0;
    peer.source_on[0] = 1'b0;
    read_counter(0, CNT_REPLAYS, replays_before);
    read_counter(0, CNT_DOWNS, downs_before);
    moved_before         = board.delivered[0][0] - board.port_count[0][0][0];
    peer.damage_until[0] = 1.0e12;
    started              = $realtime;

    // DOWN by the replay limit. Each poll waits before its read, because
    // back-to-back reads would starve the APB accesses of the stream 4 pause.
    limit  = started + down_bound;
    status = '1;
    while (link_of(status, 0) != LINK_DOWN && $realtime < limit) begin
      #(up_poll_ns);
      read_register(REG_STATUS, status);
    end
    down_at              = $realtime;
    peer.damage_until[0] = -1.0;
    peer.source_on[0]    = 1'b1;
    if (link_of(status, 0) != LINK_DOWN) begin
      report_error($sformatf("sublink 0 still in state %0d %0.0f ns after the peer began to spoil its DATA flits, not DOWN by the replay limit",
                             link_of(status, 0), down_bound));
      return;
    end
    if (down_at - started < down_least) begin
      report_error($sformatf("sublink 0 went DOWN %0.1f ns after the peer began to spoil its DATA flits, before three ACK timeouts",
                             down_at - started));
    end
    read_counter(0, CNT_REPLAYS, replays);
    if (replays - replays_before != REPLAY_LIMIT) begin
      report_error($sformatf("REPLAYS of sublink 0 rose by %0d up to the replay limit, expected %0d",
                             replays - replays_before, REPLAY_LIMIT));
    end
    $display("INFO %0.1f ns: sublink 0 DOWN %0.1f ns after the damage began, after %0d replays", down_at,
             down_at - started, replays - replays_before);

    // Return
    limit = down_at + up_bound;
    while (!up_at_both_ends(8'h01, status) && $realtime < limit) begin
      #(up_poll_ns);
      read_register(REG_STATUS, status);
    end
    read_counter(0, CNT_DOWNS, downs);
    if (!up_at_both_ends(8'h01, status)) begin
      report_error($sformatf("sublink 0 not UP %0.0f ns after the replay limit took it DOWN (state %0d at the DUT, %0d at the peer, DOWNS up by %0d)",
                             up_bound, link_of(status, 0), peer.link[0], downs - downs_before));
      return;
    end
    $display("INFO %0.1f ns: sublink 0 UP %0.1f ns after its DOWN by the replay limit, bound %0.1f ns", $realtime,
             $realtime - down_at, up_bound);
    if (downs - downs_before != 1) begin
      report_error($sformatf("DOWNS of sublink 0 rose by %0d over the replay limit and the return, expected 1",
                             downs - downs_before));
    end
    moved = board.delivered[0][0] - board.port_count[0][0][0] - moved_before;
    if (moved < WINDOW) begin
      report_error($sformatf("%0d flits of stream 0 reached the peer through a survivor after the replay limit, expected the full window of %0d",
                             moved, WINDOW));
    end
    peer.stay_up[0] = 1'b1;

    // Traffic after the return
    tx_meter[0].window($realtime + 200.0, $realtime + 500.0);
    rx_meter[0].window($realtime + 200.0, $realtime + 500.0);
    #500;
    rate_in  = tx_meter[0].per_kcycle(core_period);
    rate_out = rx_meter[0].per_kcycle(core_period);
    if (rate_in < 0.99 * LANE_RATE || rate_out < 0.99 * LANE_RATE) begin
      report_error($sformatf("sublink 0 after its return from the replay limit: %0.2f words per kcycle taken from sw_tx0, %0.2f delivered on sw_rx0",
                             rate_in, rate_out));
    end
    $display("INFO sublink 0 back from the replay limit: %0d flits moved, %0.2f and %0.2f words per kcycle", moved,
             rate_in, rate_out);
  endtask

  // Corrupted and lost flits both ways, and an ACK timeout. On sublink 0
  // further NAKs reach the DUT while it is still resending, and the replay
  // limit later takes it DOWN.
  task automatic run_replay();
    logic [31:0] latency;
    int          replays [SUBLINKS];
    int          errors  [SUBLINKS];
    int          naks;
    int          taken;
    real         from;
    watchdog_ns = 30000.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.stay_up[sublink] = 1'b1;
    end

    // One bad CRC each way on sublink 7. Its replays must not slow the
    // other seven sublinks in either direction.
    from = $realtime + 100.0;
    set_window(from, from + 1500.0);
    naks = peer.naks_from_dut[7];
    #400;
    peer.corrupt_from_dut[7] = 1;
    peer.corrupt_to_dut[7]   = 1;
    #1200;
    read_counter(7, CNT_REPLAYS, replays[7]);
    if (replays[7] < 1 || peer.naks_from_dut[7] == naks) begin
      report_error($sformatf("sublink 7: REPLAYS %0d and %0d NAKs from the DUT after one bad CRC each way",
                             replays[7], peer.naks_from_dut[7] - naks));
    end
    expect_full_rate(7, 7, "one replay each way on sublink 7");
    #300;
    peer.corrupt_from_dut[0]  = 1;
    peer.corrupt_from_time[0] = $realtime + 250.0;
    peer.drop_from_dut[1]     = 1;
    peer.corrupt_to_dut[2]    = 1;
    peer.drop_to_dut[3]       = 1;
    peer.corrupt_from_dut[4]  = 1;
    peer.corrupt_to_dut[5]    = 1;
    #400;
    peer.corrupt_from_time[0] = $realtime + 60.0;
    peer.corrupt_from_dut[4]  = 1;
    peer.corrupt_from_dut[5]  = 1;
    peer.corrupt_to_dut[5]    = 1;

    // ACKs held back for longer than ACK_TIMEOUT
    peer.ack_hold[2] = 1'b1;
    peer.ack_hold[3] = 1'b1;
    peer.ack_hold[6] = 1'b1;
    #1200;
    peer.ack_hold[2] = 1'b0;
    peer.ack_hold[3] = 1'b0;
    peer.ack_hold[6] = 1'b0;
    #600;

    read_register(REG_REPLAY_LAT, latency);
    $display("FIGURE replay_read_cycles %0d", latency[2:0]);
    if (latency[2:0] != 4) begin
      report_error($sformatf("REPLAY_LAT reads %0d after replays, the replay read takes 4 core cycles",
                             latency[2:0]));
    end
    for (int sublink = 0; sublink < 7; sublink++) begin
      read_counter(sublink, CNT_REPLAYS, replays[sublink]);
      read_counter(sublink, CNT_CRC_ERRORS, errors[sublink]);
      $display("INFO sublink %0d: REPLAYS %0d, CRC_ERRORS %0d, NAKs from the DUT %0d", sublink,
               replays[sublink], errors[sublink], peer.naks_from_dut[sublink]);
    end
    for (int sublink = 0; sublink < 7; sublink++) begin
      if (replays[sublink] < ((sublink == 4) ? 2 : 1)) begin
        report_error($sformatf("REPLAYS of sublink %0d reads %0d after its NAKs or ACK timeout", sublink,
                               replays[sublink]));
      end
    end
    if (errors[0] != 0 || errors[1] != 0 || errors[2] != 1 || errors[3] != 0 || errors[4] != 0 ||
        errors[5] != 2 || errors[6] != 0) begin
      report_error("CRC_ERRORS did not count exactly the flits corrupted toward the DUT");
    end
    if (peer.naks_from_dut[2] < 1 || peer.naks_from_dut[3] < 1 || peer.naks_from_dut[5] < 2) begin
      report_error("the DUT did not NAK the flits lost on sublinks 2, 3 and 5");
    end

    // A lone flit with a bad CRC toward sublink 0, with no DATA flit after
    // it, must be NAKed at once and not left to the peer's ACK timeout
    peer.source_on[0] = 1'b0;
    #300;
    naks                     = peer.naks_from_dut[0];
    peer.corrupt_to_dut[0]   = 1;
    peer.source_budget[0]    = 1;
    peer.source_on[0]        = 1'b1;
    #400;
    if (peer.naks_from_dut[0] == naks || peer.corrupt_to_dut[0] != 0) begin
      report_error("the DUT did not NAK a lone flit with a bad CRC on sublink 0");
    end
    expect_counter(0, CNT_CRC_ERRORS, 1, "CRC_ERRORS after the lone bad flit");
    peer.source_budget[0] = -1;

    // Sublink 0 meets the replay limit while stream 4 pauses, so the two
    // share the time
    fork
      replay_limit_return();
      begin
        // Stream 4 paused for longer than ACK_TIMEOUT after the replays
        // above. The peer acknowledges every flit, so no timeout may start a
        // replay, and an ACK of the flit that sublink 4 is yet to send lies
        // outside its window and must be ignored.
        source_on[4] = 1'b0;
        read_counter(4, CNT_REPLAYS, replays[4]);
        #400;
        peer.ack_ahead[4] = 1;
        #900;
        if (peer.ack_ahead[4] != 0) begin
          report_error("the peer sent no ACK ahead of the window of sublink 4");
        end
        taken        = board.sent[0][4];
        source_on[4] = 1'b1;
        #400;
        if (board.sent[0][4] - taken < 16) begin
          report_error($sformatf("sw_tx4 took %0d flits in 400 ns after an ACK ahead of the window of sublink 4",
                                 board.sent[0][4] - taken));
        end
        expect_counter(4, CNT_REPLAYS, replays[4], "REPLAYS after a pause and an ACK ahead of the window");
      end
    join
    if (peer.marker_again_from_dut == 0 || peer.marker_resent_to_dut == 0) begin
      report_error("no flit with lane markers in its payload was resent in one of the directions");
    end
    stop_traffic();
    drain_and_check(3000.0);
    finish_run();
  endtask

  // Lanes skewed by three words, lane clocks offset, one sublink cut
  task automatic run_acceptance();
    watchdog_ns = 35000.0;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      set_skew(sublink, (sublink % 2 == 0) ? 3 : -3);
      set_offset(sublink, (sublink % 2 == 0) ? 200.0 : -200.0);
    end
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    #600;
    kill_sublink(3);
    #1000;
    stop_traffic();
    drain_and_check(4000.0);
    expect_status(8'hF7, "after the cut and the drain");
    expect_downs(8'h08);
    finish_run();
  endtask

  function automatic bit up_at_both_ends(logic [7:0] sublinks, logic [31:0] status);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (sublinks[sublink] && (peer.link[sublink] != LINK_UP || link_of(status, sublink) != LINK_UP)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Sublink d fails with spare d + 1 disabled and empty, so the walk takes
  // survivor d + 2. The survivor holds flits whose ACKs the peer keeps back,
  // the walk fills the rest of its window and waits, and the spare is
  // enabled again. DRAIN is then written while the walk runs, and stream d
  // must stay in order.
  task automatic drain_change_in_walk(int failed, logic [7:0] alive);
    int          spare;
    int          survivor;
    int          chosen;
    int          taken;
    int          faults;
    real         limit;
    logic [7:0]  enables;
    logic [31:0] status;
    bit          done;
    spare    = (failed + 1) % SUBLINKS;
    survivor = (failed + 2) % SUBLINKS;
    faults   = board.order_faults[0][failed];
    source_on[spare]      = 1'b0;
    peer.source_on[spare] = 1'b0;
    source_on[survivor]   = 1'b0;
    #300;
    enables        = 8'hFF;
    enables[spare] = 1'b0;
    write_register(REG_CTRL, {24'h0, enables});

    // Sixteen flits of the survivor stay unacknowledged, and two more fill
    // the peer's receive buffer exactly. The xoff then stops the survivor
    // with no flit dropped, so no NAK makes it resend.
    peer.ack_hold[survivor] = 1'b1;
    source_flits[survivor]  = 16;
    source_on[survivor]     = 1'b1;
    #360;
    peer.sink_ready[survivor] = 1'b0;
    source_flits[survivor]    = RX_SLOTS;
    #300;
    if (peer.xoff_since[survivor] > $realtime) begin
      report_error($sformatf("the peer did not set xoff on sublink %0d", survivor));
    end

    // Failure and the spare's return
    peer.go_down(failed, "sent DOWN flits by the bench", $realtime);
    taken = board.sent[0][failed];
    wait_walk(2000.0, chosen);
    if (chosen != survivor) begin
      report_error($sformatf("survivor %0d chosen for sublink %0d with sublink %0d disabled, expected %0d", chosen,
                             failed, spare, survivor));
    end
    write_register(REG_CTRL, 32'h0000_00FF);
    wait_up(8'(1 << spare), 3000.0, $sformatf("sublink %0d enabled during the walk", spare));
    read_register(REG_STATUS, status);
    if (!status[16] || int'(status[20:18]) != survivor) begin
      report_error($sformatf("the walk of sublink %0d no longer ran with survivor %0d before DRAIN was written (STATUS %h)",
                             failed, survivor, status));
    end

    // DRAIN write, with the survivor held a while longer
    write_register(REG_DRAIN, 32'd400);
    $display("INFO %0.1f ns: DRAIN written with 400 during the walk of sublink %0d to survivor %0d", $realtime, failed,
             survivor);
    limit = $realtime + 500.0;
    while ($realtime < limit) begin
      read_register(REG_STATUS, status);
      if (status[16] && int'(status[20:18]) != survivor) begin
        report_error($sformatf("DRAIN written during the walk of sublink %0d changed its survivor from %0d to %0d (STATUS %h)",
                               failed, survivor, status[20:18], status));
        break;
      end
    end
    peer.sink_ready[survivor] = 1'b1;
    peer.ack_hold[survivor]   = 1'b0;
    source_flits[survivor]    = -1;
    source_on[spare]          = 1'b1;
    peer.source_on[spare]     = 1'b1;

    // Return and order
    limit = $realtime + 4000.0;
    done  = 1'b0;
    while (!done && $realtime < limit) begin
      read_register(REG_STATUS, status);
      done = up_at_both_ends(alive, status) && board.next_seq[0][failed] >= taken;
    end
    if (!done) begin
      report_error($sformatf("sublink %0d not UP, or stream %0d flit %0d not delivered, 4 us after the survivor was released (STATUS %h)",
                             failed, failed, board.next_seq[0][failed], status));
    end
    if (board.order_faults[0][failed] != faults) begin
      report_error($sformatf("stream %0d delivered out of PSN order after DRAIN was written during its walk: %0d flits lost, repeated or reordered",
                             failed, board.order_faults[0][failed] - faults));
    end
    write_register(REG_DRAIN, 32'h0000_012C);
  endtask

  // Sublink 7 fails, and tx_rst_n cuts its walk to survivor 0 short. The
  // peer keeps its own sublink 0 disabled until the others are UP, so
  // survivor 0 returns in place with the oldest moved flits of stream 7
  // after another sublink could have taken the rest.
  task automatic walk_cut_by_tx_reset(logic [7:0] alive);
    int          chosen;
    int          faults;
    int          taken;
    logic [7:0]  others;
    real         limit;
    real         down_at;
    bit          was_clean [SUBLINKS];
    faults = board.order_faults[0][7];
    peer.go_down(7, "sent DOWN flits by the bench", $realtime);
    down_at = $realtime;
    taken   = board.sent[0][7];
    wait_walk(2000.0, chosen);
    if (chosen != 0) begin
      report_error($sformatf("survivor %0d chosen for sublink 7, expected 0", chosen));
    end

    // The walk starts about 430 ns after the DOWN flits leave the peer and
    // copies its first flit some 240 ns later, so about ten flits have
    // moved at 740 ns. The reset then falls five words into a flit on the
    // lanes, where a DATA flit chosen before it is still in the transmit
    // pipeline (four to six words did this).
    #(down_at + 740.0 - $realtime);
    while (tx_words[1] < 0 || tx_words[1] % FLIT_WORDS != 5) begin
      @(negedge tx_clk);
    end
    foreach (was_clean[sublink]) begin
      was_clean[sublink]  = peer.clean[sublink];
      peer.clean[sublink] = 1'b0;
    end
    @(negedge tx_clk);
    step_off_edges();
    tx_rst_n        = 1'b0;
    peer.enabled[0] = 1'b0;
    $display("INFO %0.1f ns: tx_rst_n asserted during the walk of sublink 7", $realtime);
    #150;
    @(negedge tx_clk);
    step_off_edges();
    tx_rst_n = 1'b1;

    // Returns, survivor 0 last
    others = alive & 8'h7E;
    wait_up(others, 8000.0, "return after tx_rst_n with the peer's sublink 0 held");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (alive[sublink] && peer.reset_watch_flits[sublink] == 0) begin
        report_error($sformatf("the peer decoded no flit of sublink %0d behind its first marker after tx_rst_n",
                               sublink));
      end
    end
    peer.enabled[0] = 1'b1;
    wait_up(alive, 6000.0, "sublinks 0 and 7 after the peer enabled its sublink 0");
    foreach (was_clean[sublink]) begin
      peer.clean[sublink] = was_clean[sublink];
    end

    // Delivery and order of stream 7
    limit = $realtime + 2000.0;
    while (board.next_seq[0][7] < taken && $realtime < limit) begin
      #20;
    end
    if (board.next_seq[0][7] < taken) begin
      report_error($sformatf("stream 7 flit %0d not delivered 2 us after sublink 7 returned", board.next_seq[0][7]));
    end
    if (board.order_faults[0][7] != faults) begin
      report_error($sformatf("stream 7 delivered out of PSN order after tx_rst_n cut the walk of sublink 7 to survivor 0: %0d flits lost, repeated or reordered",
                             board.order_faults[0][7] - faults));
    end
  endtask

  // The peer takes sublink A DOWN, and sublink B once the walk of A has
  // ended, while survivor S still sends the moved flits of A. The walk of B
  // starts with S again, because A is still DOWN, and must move the flits
  // of B and end. Both sublinks then return clean.
  task automatic walk_during_send(int first, int second, int survivor, output bit hung);
    int          taken_first;
    int          taken_second;
    int          waiting;
    real         start;
    real         limit;
    logic [31:0] status;
    logic [31:0] shown;
    bit          done;
    hung = 1'b0;

    // A holds 30 flits that the peer never accepts, all moved in one walk.
    // Fewer than a window, so the survivor's window never fills and the
    // moved flits go out as a plain replay. DRAIN is 106 cycles, just over
    // the one-way flight of 98 ns, which starts the walk of B while S
    // fetches the replay part way through a flit.
    write_register(REG_DRAIN, 32'd106);
    taken_second        = 0;
    source_on[first]    = 1'b0;
    source_on[survivor] = 1'b0;
    #300;
    peer.damage_until[first] = $realtime + 1000.0;
    source_flits[first]      = 30;
    source_on[first]         = 1'b1;
    #400;
    start = $realtime;
    peer.go_down(first, "sent DOWN flits by the bench", $realtime);
    peer.damage_until[first] = -1.0;
    taken_first              = board.sent[0][first];
    fork
      begin
        #520;
        taken_second = board.sent[0][second];
        peer.go_down(second, "sent DOWN flits by the bench", $realtime);
      end
    join_none

    // Walks as STATUS shows them, until both sublinks are UP at both ends
    // and every flit taken from their streams before is delivered
    shown = '1;
    done  = 1'b0;
    limit = start + 3520.0;
    while (!done && $realtime < limit) begin
      read_register(REG_STATUS, status);
      if (status[20:16] != shown[20:16]) begin
        $display("INFO %0.1f ns: STATUS %h, walk %0d, survivor %0d", $realtime, status, status[16], status[20:18]);
      end
      shown = status;
      done  = $realtime > start + 520.0 && !status[16] && up_at_both_ends(8'((1 << first) | (1 << second)), status) &&
              board.next_seq[0][first] >= taken_first && board.next_seq[0][second] >= taken_second;
    end
    if (!done) begin
      waiting = board.sent[0][first] - board.next_seq[0][first] + board.sent[0][second] - board.next_seq[0][second];
      if (status[16]) begin
        report_error($sformatf("walk to survivor %0d never ended (STATUS %h 3 us after sublink %0d went DOWN): %0d flits of streams %0d and %0d not delivered, sublinks %0d and %0d not back",
                               int'(status[20:18]), status, second, waiting, first, second, first, second));
      end else begin
        report_error($sformatf("sublinks %0d and %0d not UP, or %0d flits of their streams not delivered, 3 us after sublink %0d went DOWN (STATUS %h)",
                               first, second, waiting, second, status));
      end
      peer.show_state();
      hung = 1'b1;
      return;
    end
    $display("INFO %0.1f ns: sublinks %0d and %0d back after the walks to survivor %0d", $realtime, first, second,
             survivor);
    source_on[survivor] = 1'b1;
    source_flits[first] = -1;
    write_register(REG_DRAIN, 32'h0000_012C);
  endtask

  // The survivor is cut while the walk runs. Later walks then meet a DRAIN
  // write, a tx_rst_n and the moved flits of the walk before.
  task automatic run_second_failure();
    int chosen;
    int errors;
    int watched;
    bit hung;
    watchdog_ns = 35000.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    #500;
    kill_sublink(2);
    wait_walk(3000.0, chosen);
    if (chosen != 3) begin
      report_error($sformatf("survivor %0d chosen for sublink 2, expected 3", chosen));
    end
    kill_sublink(3);
    #200;
    wait_walk(3000.0, chosen);
    if (chosen != 4) begin
      report_error($sformatf("survivor %0d after the second cut, expected 4", chosen));
    end
    wait_walk_end(3000.0);
    #500;
    expect_status(8'hF3, "after both cuts");
    expect_downs(8'h0C);

    // DRAIN written during a walk
    errors = error_count;
    drain_change_in_walk(5, 8'hF3);
    phase_verdict("drain_change_in_walk", errors);

    // tx_rst_n cuts a walk short. The same reset shows the first flits
    // after its release, which get their own verdict.
    errors  = error_count;
    watched = peer.reset_watch_faults;
    walk_cut_by_tx_reset(8'hF3);
    phase_verdict("tx_reset_first_flits", error_count - (peer.reset_watch_faults - watched));
    phase_verdict("walk_cut_by_tx_reset", errors + (peer.reset_watch_faults - watched));

    // A walk starts while its survivor sends the moved flits of the last.
    // A hang ends the run.
    errors = error_count;
    walk_during_send(5, 4, 6, hung);
    phase_verdict("walk_during_send", errors);
    if (hung) begin
      finish_run();
    end
    stop_traffic();
    drain_and_check(4000.0);
    finish_run();
  endtask

  // Every stream but the excluded one moved its lanes' rate each way over
  // the meters' window, without a gap of more than 24 ns.
  task automatic expect_full_rate(int tx_excluded, int rx_excluded, input string what);
    real least;
    real longest;
    real rate;
    least   = 1.0e9;
    longest = 0.0;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      if (stream != tx_excluded) begin
        rate    = tx_meter[stream].per_kcycle(core_period);
        least   = (rate < least) ? rate : least;
        longest = (tx_meter[stream].longest_gap > longest) ? tx_meter[stream].longest_gap : longest;
        if (rate < 0.99 * LANE_RATE || tx_meter[stream].longest_gap > 24.0) begin
          report_error($sformatf("%s: sw_tx%0d took %0.2f words per kcycle, longest gap %0.1f ns", what, stream,
                                 rate, tx_meter[stream].longest_gap));
        end
      end
      if (stream != rx_excluded) begin
        rate    = rx_meter[stream].per_kcycle(core_period);
        least   = (rate < least) ? rate : least;
        longest = (rx_meter[stream].longest_gap > longest) ? rx_meter[stream].longest_gap : longest;
        if (rate < 0.99 * LANE_RATE || rx_meter[stream].longest_gap > 24.0) begin
          report_error($sformatf("%s: sw_rx%0d delivered %0.2f words per kcycle, longest gap %0.1f ns", what,
                                 stream, rate, rx_meter[stream].longest_gap));
        end
      end
    end
    $display("INFO R15: %s, the other streams at %0.2f words per kcycle or more, longest gap %0.1f ns", what,
             least, longest);
  endtask

  // Receive backpressure on one stream, then on all eight, then at the peer.
  // The peer holds sublink 0 longer than ACK_TIMEOUT with its ACKs frozen,
  // and no timeout may run while its xoff is set. Sublink 5 meanwhile takes
  // a NAK with xoff and then three timeouts at the same ssn, and must stay UP.
  //
  // In the first phase both switches hold stream 3, so the DUT's window of
  // sublink 3 stops behind the peer's xoff while the seven other streams
  // take far more than 256 flits at their lanes' rate.
  task automatic run_backpressure();
    int replays_before;
    int replays_during;
    int stuck_replays_before;
    int stuck_replays;
    int stuck_drops_before;
    int others;
    int held_words;
    int held_flits;
    real from;
    real limit;
    int errors;
    watchdog_ns = 35000.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.stay_up[sublink] = 1'b1;
    end
    #300;
    sink_mode[3]       = 1;
    peer.sink_ready[3] = 1'b0;
    from               = $realtime + 300.0;
    set_window(from, from + 1000.0);
    #300;
    others     = 0;
    held_words = taken_words[3];
    held_flits = board.delivered[0][3];
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      others -= (stream == 3) ? 0 : board.sent[0][stream];
    end
    #1000;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      others += (stream == 3) ? 0 : board.sent[0][stream];
    end
    $display("INFO R15: stream 3 held at both switches, %0d flits of the other streams and %0d words of stream 3 taken",
             others, taken_words[3] - held_words);
    if (others < 2 * TAGS) begin
      report_error($sformatf("only %0d flits of the other streams were taken while stream 3 was held", others));
    end
    if (taken_words[3] - held_words > 2 * WINDOW * FLIT_WORDS) begin
      report_error("sw_tx3 kept taking words while the peer held stream 3");
    end
    expect_full_rate(3, 3, "stream 3 held at both switches");
    peer.sink_ready[3] = 1'b1;
    limit              = $realtime + 400.0;
    while (board.delivered[0][3] == held_flits && $realtime < limit) begin
      #20;
    end
    if (board.delivered[0][3] == held_flits) begin
      report_error("stream 3 did not resume after the peer's switch released it");
    end
    // All eight held for longer than ACK_TIMEOUT and one ACK loop
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      sink_mode[stream] = 1;
    end
    #1300;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      sink_mode[stream] = 0;
    end
    #600;
    read_counter(0, CNT_REPLAYS, replays_before);
    read_counter(5, CNT_REPLAYS, stuck_replays_before);
    stuck_drops_before = peer.slot_drops[5];
    peer.ack_hold[0]   = 1'b1;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      peer.sink_ready[stream] = 1'b0;
    end

    // Sublink 5 loses its flits once the peer has dropped one for lack of a slot
    #300;
    peer.drop_from_dut[5] = 1 << 20;
    #200;
    for (int stream = 1; stream < SUBLINKS; stream++) begin
      peer.sink_ready[stream] = 1'b1;
    end
    #900;
    read_counter(0, CNT_REPLAYS, replays_during);
    if (replays_during != replays_before) begin
      report_error($sformatf("sublink 0 started %0d replays while the peer's xoff was set",
                             replays_during - replays_before));
    end
    peer.ack_hold[0]   = 1'b0;
    peer.sink_ready[0] = 1'b1;
    #600;

    // The drops end once the counter shows the NAK of the slot drop and two
    // timeouts, so the replay of the third timeout gets through. That NAK
    // carried xoff and must not count, or the third timeout is the fourth
    // replay without progress and takes sublink 5 DOWN.
    limit         = $realtime + 3000.0;
    stuck_replays = stuck_replays_before;
    while (stuck_replays < stuck_replays_before + 3 && $realtime < limit) begin
      read_counter(5, CNT_REPLAYS, stuck_replays);
    end
    peer.drop_from_dut[5] = 0;
    #1500;
    read_counter(5, CNT_REPLAYS, stuck_replays);
    $display("INFO sublink 5: %0d replays, %0d flits dropped for lack of a slot at the peer",
             stuck_replays - stuck_replays_before, peer.slot_drops[5] - stuck_drops_before);
    if (peer.slot_drops[5] == stuck_drops_before) begin
      report_error("the peer dropped no flit of sublink 5 for lack of a slot while its switch held stream 5");
    end
    if (stuck_replays - stuck_replays_before != 4) begin
      report_error($sformatf("sublink 5 made %0d replays after the NAK with xoff and the lost flits, expected 4",
                             stuck_replays - stuck_replays_before));
    end
    if (peer.xoff_from_dut[3] == 0) begin
      report_error("the DUT never set xoff while sw_rx3 was held");
    end
    expect_status(8'hFF, "after the backpressure");
    expect_downs(8'h00);

    // Full windows and the peer's transmitter stopped
    errors = error_count;
    return_with_full_windows();
    phase_verdict("full_windows", errors);
    stop_traffic();
    drain_and_check(3000.0);
    finish_run();
  endtask

  // Gaps of valid inside flits on six streams into the DUT: after word 3,
  // after words 0 and 6, and at a word that moves from flit to flit. A flit
  // starts on the link only when all its words are staged, so framing holds,
  // the peer sees no bad CRC and no sublink goes DOWN.
  task automatic valid_gaps();
    int gapped  [6] = '{0, 1, 2, 3, 5, 7};
    int after   [6] = '{3, 3, 0, 6, 7, 7};
    int cycles  [6] = '{20, 40, 20, 24, 20, 31};
    int made    [SUBLINKS];
    int flits   [SUBLINKS];
    int errors  [SUBLINKS];
    int downs   [SUBLINKS];
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      made[sublink]         = gaps_made[sublink];
      flits[sublink]        = board.delivered[0][sublink];
      errors[sublink]       = peer.crc_errors_from_dut[sublink];
      downs[sublink]        = peer.downs[sublink];
      peer.stay_up[sublink] = 1'b1;
    end
    foreach (gapped[index]) begin
      gap_after[gapped[index]]  = after[index];
      gap_cycles[gapped[index]] = cycles[index];
    end
    #700;
    foreach (gapped[index]) begin
      gap_after[gapped[index]] = -1;
    end
    #300;
    foreach (gapped[index]) begin
      $display("INFO R14: stream %0d, %0d gaps of valid inside a flit, %0d flits delivered meanwhile",
               gapped[index], gaps_made[gapped[index]] - made[gapped[index]],
               board.delivered[0][gapped[index]] - flits[gapped[index]]);
      if (gaps_made[gapped[index]] - made[gapped[index]] < 10) begin
        report_error($sformatf("sw_tx%0d made only %0d gaps inside a flit", gapped[index],
                               gaps_made[gapped[index]] - made[gapped[index]]));
      end
      if (board.delivered[0][gapped[index]] - flits[gapped[index]] < 10) begin
        report_error($sformatf("stream %0d delivered only %0d flits with gaps of valid inside them",
                               gapped[index], board.delivered[0][gapped[index]] - flits[gapped[index]]));
      end
    end
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (peer.crc_errors_from_dut[sublink] != errors[sublink] || peer.downs[sublink] != downs[sublink]) begin
        report_error($sformatf("sublink %0d: %0d bad CRCs and %0d DOWNs at the peer during the gaps of valid",
                               sublink, peer.crc_errors_from_dut[sublink] - errors[sublink],
                               peer.downs[sublink] - downs[sublink]));
      end
      expect_counter(sublink, CNT_FRAMES, 0, "FRAMES after the gaps of valid");
      peer.stay_up[sublink] = 1'b0;
    end
    expect_downs(8'h00);
  endtask

  // Streams 1, 4 and 6 idle into the DUT and 2, 5 and 7 out of it
  task automatic run_idle_streams();
    real from;
    real rate;
    int  errors;
    bit  second_restart;
    real limit;
    watchdog_ns = 30000.0;
    source_on[1]      = 1'b0;
    source_on[4]      = 1'b0;
    source_on[6]      = 1'b0;
    peer.source_on[2] = 1'b0;
    peer.source_on[5] = 1'b0;
    peer.source_on[7] = 1'b0;
    second_restart    = 1'b1;
    void'($value$plusargs("second_restart=%d", second_restart));
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    from = $realtime + 800.0;
    set_window(from, from + 1000.0);
    #1900;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      if (source_on[stream]) begin
        rate = tx_meter[stream].per_kcycle(core_period);
        $display("INFO stream %0d into the DUT: %0.2f words per kcycle, longest gap %0.1f ns", stream, rate,
                 tx_meter[stream].longest_gap);
        if (rate < 0.99 * LANE_RATE || tx_meter[stream].longest_gap > 24.0) begin
          report_error($sformatf("stream %0d stalled while other streams were idle", stream));
        end
      end
      if (peer.source_on[stream]) begin
        rate = rx_meter[stream].per_kcycle(core_period);
        $display("INFO stream %0d out of the DUT: %0.2f words per kcycle, longest gap %0.1f ns", stream, rate,
                 rx_meter[stream].longest_gap);
        if (rate < 0.99 * LANE_RATE || rx_meter[stream].longest_gap > 24.0) begin
          report_error($sformatf("stream %0d stalled while other streams were idle", stream));
        end
      end
    end

    // An idle stream starts
    source_on[1]      = 1'b1;
    peer.source_on[2] = 1'b1;
    limit             = $realtime + 600.0;
    while ((board.delivered[0][1] == 0 || board.delivered[1][2] == 0) && $realtime < limit) begin
      #20;
    end
    if (board.delivered[0][1] == 0 || board.delivered[1][2] == 0) begin
      report_error("a stream that started after idling was not delivered");
    end
    valid_gaps();
    disable_sweep(0, '{3, 5, 7}, '{5, 12, 19});

    // The peer's core reset, then a moved flit of stream 5 with count 0
    errors = error_count;
    restart_and_move(5);
    phase_verdict("restart_map", errors);

    // A second core reset before any sublink passes through INIT again.
    // +second_restart=0 leaves it out.
    errors = error_count;
    if (second_restart) begin
      restart_twice();
    end
    stop_traffic();
    drain_and_check(3000.0);
    if (second_restart) begin
      phase_verdict("second_restart", errors);
    end
    finish_run();
  endtask

  // Called just after core_rst_n falls, before the next core_clk edge. Every
  // sw_rx stream must drop valid with the reset itself.
  task automatic expect_rx_idle_in_reset(logic [7:0] delivering, longint cycles);
    if (core_cycles != cycles) begin
      report_error("sw_rx valid was checked after a core_clk edge, not between the core reset and that edge");
    end
    if (delivering == '0) begin
      report_error("no sw_rx stream was valid when core_rst_n was asserted");
    end
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      if (sw_rx_valid[stream] !== 1'b0) begin
        report_error($sformatf("sw_rx%0d valid is %b after core_rst_n was asserted, before the next core_clk edge (valid must be 0 while the core reset is asserted)",
                               stream, sw_rx_valid[stream]));
      end
    end
    $display("INFO %0.3f ns: core_rst_n asserted while sw_rx streams %b were valid", $realtime, delivering);
  endtask

  // FLITS_TX of every sublink and the DATA flits counted at its pins, read
  // while no DATA flit is sent. A flit on the lanes during the reads would
  // leave the two counts a flit apart, so the reads are checked to be quiet.
  task automatic read_flits_tx(output int counted [SUBLINKS], output int sent [SUBLINKS]);
    int earlier [SUBLINKS];
    earlier = tx_data_flits;
    #100;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      read_counter(sublink, CNT_FLITS_TX, counted[sublink]);
    end
    sent = tx_data_flits;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (sent[sublink] != earlier[sublink]) begin
        report_error($sformatf("sublink %0d sent %0d DATA flits while FLITS_TX was read", sublink,
                               sent[sublink] - earlier[sublink]));
      end
    end
  endtask

  // tx_rst_n in full traffic, a few times, each held for a different time
  // and released when every sublink is UP again. Flits chosen before a reset
  // and dropped before the lanes must not count, and the resent windows
  // must. FLITS_TX must then move by exactly the DATA flits whose word 7
  // reached the DUT's pins between two quiet reads.
  task automatic flits_tx_over_tx_resets();
    real        held [3] = '{400.0, 650.0, 900.0};
    int         counted_before [SUBLINKS];
    int         counted_after  [SUBLINKS];
    int         sent_before    [SUBLINKS];
    int         sent_after     [SUBLINKS];
    int         sent_at_reset  [SUBLINKS];
    int         misses         [SUBLINKS];
    int         errors;
    errors = error_count;

    // Quiet start
    stop_traffic();
    wait_delivered(3000.0);
    read_flits_tx(counted_before, sent_before);
    misses = tx_marker_misses;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      source_on[stream]      = 1'b1;
      peer.source_on[stream] = 1'b1;
    end
    #300;

    // Resets
    foreach (held[index]) begin
      for (int stream = 0; stream < SUBLINKS; stream++) begin
        peer.clean[stream] = 1'b0;
      end
      sent_at_reset = tx_data_flits;
      #100;
      repeat (3 * index) begin
        @(negedge tx_clk);
      end
      for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
        if (tx_data_flits[sublink] == sent_at_reset[sublink]) begin
          report_error($sformatf("sublink %0d sent no DATA flit in the last 100 ns before tx_rst_n", sublink));
        end
      end
      @(negedge tx_clk);
      step_off_edges();
      tx_rst_n = 1'b0;
      #(held[index]);
      @(negedge tx_clk);
      step_off_edges();
      tx_rst_n = 1'b1;
      wait_up(8'hFF, 15000.0, $sformatf("return after tx_rst_n held %0.0f ns", held[index]));
      for (int stream = 0; stream < SUBLINKS; stream++) begin
        peer.clean[stream] = 1'b1;
      end
      #300;
    end

    // Quiet end
    stop_traffic();
    wait_delivered(8000.0);
    read_flits_tx(counted_after, sent_after);
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      if (tx_marker_misses[sublink] != misses[sublink]) begin
        report_error($sformatf("the lanes of sublink %0d missed %0d markers, so their DATA flits were not all counted",
                               sublink, tx_marker_misses[sublink] - misses[sublink]));
      end
      if (counted_after[sublink] - counted_before[sublink] != sent_after[sublink] - sent_before[sublink]) begin
        report_error($sformatf("FLITS_TX of sublink %0d moved by %0d over %0d tx_rst_n pulses, %0d DATA flits left its lanes",
                               sublink, counted_after[sublink] - counted_before[sublink], $size(held),
                               sent_after[sublink] - sent_before[sublink]));
      end
    end
    $display("INFO %0.1f ns: FLITS_TX over %0d tx_rst_n pulses, sublink 0 counted %0d and sent %0d DATA flits",
             $realtime, $size(held), counted_after[0] - counted_before[0], sent_after[0] - sent_before[0]);
    phase_verdict("flits_tx_over_tx_resets", errors);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after
  // its release
  task automatic run_resets();
    logic [31:0] value;
    logic        error;
    int          answered;
    int          chosen;
    real         reset_at;
    real         walk_at;
    int          lane_seen [LANES];
    int          locks_seen [LANES];
    int          filled [6] = '{0, 1, 3, 4, 5, 6};
    int          errors;
    logic [7:0]  delivering;
    longint      cycles;
    watchdog_ns = 50000.0;

    // The peer starts with a restart of its own, which the DUT must answer.
    // Sublink 7 joins after the others are UP, so its INIT flits carry
    // restart clear, and the peer will answer the DUT's next restart.
    peer.restart_pending = 1'b1;
    release_resets();
    write_register(REG_CTRL, 32'h0000_007F);
    wait_up(8'h7F, 25000.0, "bring-up");
    write_register(REG_CTRL, 32'h0000_00FF);
    wait_up(8'hFF, 6000.0, "sublink 7 after the others");
    #300;

    // core_rst_n: flits in flight may be lost, and the engine restarts. CTRL
    // and DRAIN written before it must still hold in the core domain after
    // it, so sublink 7 stays DOWN. IRQ_ENABLE is written twice, because an
    // odd number of writes here lets the values cross again after the reset
    // as if just written, and only an even number tests the reload.
    write_register(REG_DRAIN, 32'h0000_01F4);
    write_register(REG_IRQ_ENABLE, 32'h0000_000F);
    write_register(REG_IRQ_ENABLE, 32'h0000_00FF);
    write_register(REG_CTRL, 32'h0000_007F);
    #300;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      board.note_lossy(0, stream, board.next_seq[0][stream], board.sent[0][stream] - 1);
      peer.clean[stream] = 1'b0;
    end
    answered = peer.restarts_answered;
    for (int lane = 0; lane < LANES; lane++) begin
      locks_seen[lane] = peer.lane_locks[lane];
    end
    @(negedge core_clk);
    step_off_edges();
    errors     = error_count;
    while (sw_rx_valid == '0) begin
      @(negedge core_clk);
      step_off_edges();
    end
    delivering = sw_rx_valid;
    cycles     = core_cycles;
    core_rst_n = 1'b0;
    #0.01;
    expect_rx_idle_in_reset(delivering, cycles);
    phase_verdict("rx_valid_in_reset", errors);
    expect_slave_error(1'b0, REG_STATUS, "STATUS read in core reset", 1'b0);
    #20;
    @(negedge core_clk);
    step_off_edges();
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      first_marker_at[lane] = -1.0;
    end
    marker_watch = 1'b1;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      board.note_lossy(0, stream, board.next_seq[0][stream], board.sent[0][stream] - 1);
    end
    apb_access(1'b0, REG_DRAIN, '0, value, error, 1'b1);
    if (error || value != 32'h0000_01F4) begin
      report_error($sformatf("DRAIN read in the first cycle after core_rst_n gave %h, pslverr %b", value, error));
    end
    wait_up(8'h7F, 15000.0, "return after core_rst_n");

    // Every partition leaves the core reset at the same edge with its
    // transmit FIFOs flushed, so all sixteen lanes restart with their first
    // marker on one tx_clk edge
    marker_watch = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_marker_at[lane] < 0.0 || first_marker_at[lane] != first_marker_at[0]) begin
        report_error($sformatf("lane %0d sent its first marker after core_rst_n at %0.3f ns, lane 0 at %0.3f ns",
                               lane, first_marker_at[lane], first_marker_at[0]));
      end
    end

    // The transmit FIFOs were flushed, so the DUT's lanes restarted with a
    // new marker phase. The peer's checks of the DUT's words resume only
    // once every lane has locked again or matched a marker in that phase.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_seen[lane] = peer.lane_matches[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while ((peer.lane_matches[lane] == lane_seen[lane] && peer.lane_locks[lane] == locks_seen[lane]) ||
             peer.lane_state[lane] != 2) begin
        #20;
      end
    end
    wait_up(8'h7F, 15000.0, "lanes locked to the new marker phase");
    if (peer.restarts_answered == answered) begin
      report_error("the DUT did not set restart in its INIT flits after core_rst_n");
    end
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      peer.clean[stream] = 1'b1;
    end

    // lane4_rx_rst_n: sublink 2 goes DOWN, and the walk that moves its flits
    // may start only after the 500 cycles that DRAIN still holds. The peer
    // holds its ACKs from here on, so the windows are full at tx_rst_n.
    #300;
    for (int sublink = 0; sublink < 7; sublink++) begin
      peer.hold_span[sublink] = 0;
      peer.ack_hold[sublink]  = 1'b1;
    end
    @(negedge core_clk);
    step_off_edges();
    reset_at      = $realtime;
    lane_rst_n[4] = 1'b0;
    #60;
    @(negedge apb_clk);
    step_off_edges();
    lane_rst_n[4] = 1'b1;
    apb_access(1'b0, REG_STATUS, '0, value, error, 1'b1);
    if (error) begin
      report_error("STATUS read in the first cycle after lane4_rx_rst_n ended with pslverr");
    end
    wait_walk(2000.0, chosen);
    walk_at = $realtime;
    if (walk_at < reset_at + 500.0) begin
      report_error($sformatf("the walk ran %0.1f ns after lane4_rx_rst_n, before the drain time in DRAIN",
                             walk_at - reset_at));
    end
    expect_status(8'h7B, "after lane4_rx_rst_n");

    // tx_rst_n while the walk of sublink 2 runs: every sublink goes DOWN, the
    // others return in place, and the survivor must resend its renumbered
    // window before the walk can finish (tests/cases/model_place_resend.txt).
    // The reset is held past the peer's lane loss time, so that its lanes
    // search again at once rather than after two missed markers.
    foreach (filled[index]) begin
      if (peer.hold_span[filled[index]] < WINDOW) begin
        report_error($sformatf("sublink %0d had only %0d flits outstanding at tx_rst_n", filled[index],
                               peer.hold_span[filled[index]]));
      end
    end
    read_register(REG_STATUS, value);
    if (!value[16]) begin
      report_error("the walk of sublink 2 no longer ran at tx_rst_n");
    end
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      peer.clean[stream] = 1'b0;
    end
    @(negedge tx_clk);
    step_off_edges();
    tx_rst_n = 1'b0;
    for (int sublink = 0; sublink < 7; sublink++) begin
      peer.ack_hold[sublink] = 1'b0;
    end
    #100;
    @(negedge tx_clk);
    step_off_edges();
    tx_rst_n = 1'b1;
    apb_access(1'b0, REG_STATUS, '0, value, error, 1'b1);
    if (error) begin
      report_error("STATUS read in the first cycle after tx_rst_n ended with pslverr");
    end
    wait_up(8'h7F, 25000.0, "return after tx_rst_n");
    wait_walk_end(3000.0);
    expect_status(8'h7F, "sublink 7 still disabled");
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      peer.clean[stream] = 1'b1;
    end

    // apb_rst_n: the registers return to their defaults, which enables
    // sublink 7 again
    for (int sublink = 0; sublink < 7; sublink++) begin
      peer.stay_up[sublink] = 1'b1;
    end
    #100;
    @(negedge apb_clk);
    step_off_edges();
    apb_rst_n = 1'b0;
    #60;
    @(negedge apb_clk);
    step_off_edges();
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, '0, value, error, 1'b1);
    if (error || value != 32'h4D52_0001) begin
      report_error($sformatf("ID read in the first cycle after apb_rst_n gave %h, pslverr %b", value, error));
    end
    expect_register(REG_DRAIN, 32'h0000_012C, 32'hFFFF_FFFF, "DRAIN after apb_rst_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after apb_rst_n");
    expect_register(REG_CTRL, 32'h0000_00FF, 32'hFFFF_FFFF, "CTRL after apb_rst_n");
    expect_counter(2, CNT_DOWNS, 0, "DOWNS after apb_rst_n");
    wait_up(8'hFF, 6000.0, "sublink 7 enabled by apb_rst_n");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      peer.stay_up[sublink] = 1'b0;
    end

    // Every sublink of the peer DOWN at once, as after its own transmit
    // reset. Both ends return in place and resend their windows marked
    // migrated, so the DUT's receive map takes a lookup in most cycles
    // (tests/cases/model_map_full.txt, top-level sequence seen from the DUT).
    #300;
    peer.all_down($realtime);
    wait_up(8'hFF, 15000.0, "return after the peer took every sublink DOWN");
    if (peer.marker_moved_from_dut == 0 || peer.marker_moved_to_dut == 0) begin
      report_error("no flit with lane markers in its payload was moved in one of the directions");
    end
    flits_tx_over_tx_resets();
    stop_traffic();
    drain_and_check(8000.0);
    finish_run();
  endtask

  // A survivor with no NAK, no timeout and room in its window sends IDLE
  // flits until the walk has ended. A moved flit that reaches the peer less
  // than one channel flight after a STATUS read began was sent before that
  // read, so the read must not show the walk running.
  task automatic walk_before_send(int failed, int survivor);
    int          chosen;
    real         read_at;
    real         seen_from;
    real         flight;
    real         limit;
    logic [31:0] status;
    flight              = real'(CHANNEL_WORDS) * LANE_PERIOD;
    source_on[survivor] = 1'b0;
    source_on[failed]   = 1'b0;
    #400;
    source_flits[failed] = 20;
    source_on[failed]    = 1'b1;
    #100;
    peer.moved_from_dut_at[survivor] = -1.0;
    kill_sublink(failed);
    wait_walk(2000.0, chosen);
    if (chosen != survivor) begin
      report_error($sformatf("survivor %0d chosen for sublink %0d, expected %0d", chosen, failed, survivor));
    end

    limit     = $realtime + 3000.0;
    seen_from = $realtime;
    do begin
      read_at = $realtime;
      read_register(REG_STATUS, status);
      if (status[16] && peer.moved_from_dut_at[survivor] >= 0.0 &&
          peer.moved_from_dut_at[survivor] < read_at + flight) begin
        report_error($sformatf("survivor %0d sent a moved flit, seen at %0.1f ns, before the walk seen from %0.1f ns had ended",
                               survivor, peer.moved_from_dut_at[survivor], read_at));
        break;
      end
      if (status[16]) begin
        seen_from = read_at;
      end
    end while (status[16] && $realtime < limit);

    limit = $realtime + 1000.0;
    while (peer.moved_from_dut_at[survivor] < 0.0 && $realtime < limit) begin
      #20;
    end
    if (peer.moved_from_dut_at[survivor] < 0.0) begin
      report_error($sformatf("survivor %0d sent no moved flit after the walk", survivor));
    end else begin
      $display("INFO first moved flit of survivor %0d at the peer at %0.1f ns, walk last seen by a read from %0.1f ns",
               survivor, peer.moved_from_dut_at[survivor], seen_from);
    end
    source_on[survivor] = 1'b1;
  endtask

  // A NAK on the survivor during the copy, a survivor whose window is full
  // when the copy starts, and a survivor that resends just before its copy
  task automatic run_survivor();
    int  chosen;
    int  errors;
    real limit;
    real seen_at;
    logic [31:0] status;
    watchdog_ns = 35000.0;

    // The cuts are timed from the bring-up as polled every 200 ns. The third
    // one must fall within a few ns of a given phase of the copy and the NAK
    // (see there), so the poll is kept.
    up_poll_ns  = 200.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    #500;

    // The corrupted flit left sublink 2 shortly before the walk starts, so
    // its NAK reaches the DUT after the walk is seen and while it runs
    kill_sublink(1);
    peer.corrupt_from_time[2] = $realtime + 420.0;
    wait_walk(2000.0, chosen);
    seen_at = $realtime;
    if (chosen != 2) begin
      report_error($sformatf("survivor %0d chosen for sublink 1, expected 2", chosen));
    end
    limit = $realtime + 1500.0;
    while (peer.nak_at_dut[2] < 0.0 && $realtime < limit) begin
      #10;
    end
    read_register(REG_STATUS, status);
    if (peer.nak_at_dut[2] < seen_at || !status[16]) begin
      report_error($sformatf("the NAK reached survivor 2 at %0.1f ns, not within the walk seen from %0.1f ns",
                             peer.nak_at_dut[2], seen_at));
    end else begin
      $display("INFO %0.1f ns: NAK reached survivor 2 while the walk ran", peer.nak_at_dut[2]);
    end
    wait_walk_end(3000.0);
    #300;

    // ACKs of sublink 0 held until its window is full, and sublink 7 cut,
    // so the walk wraps around to survivor 0
    peer.ack_hold[0] = 1'b1;
    #200;
    kill_sublink(7);
    wait_walk(1000.0, chosen);
    if (chosen != 0) begin
      report_error($sformatf("survivor %0d chosen for sublink 7, expected 0", chosen));
    end
    if (peer.hold_span[0] < WINDOW) begin
      report_error($sformatf("survivor 0 had only %0d flits outstanding during the copy", peer.hold_span[0]));
    end
    peer.ack_hold[0] = 1'b0;
    #611;

    // A NAK reaches survivor 5 just before the walk of sublink 4 starts, so
    // the survivor resends its window first. The walk then refills the
    // window while the ACKs of the resent flits free its slots, and the
    // survivor's replay reads and the moved words, which share its relay
    // register, must never meet.
    kill_sublink(4);
    peer.corrupt_from_time[5] = $realtime + 267.0;
    wait_walk(2000.0, chosen);
    if (chosen != 5) begin
      report_error($sformatf("survivor %0d chosen for sublink 4, expected 5", chosen));
    end
    wait_walk_end(3000.0);
    if (peer.nak_at_dut[5] < 0.0) begin
      report_error("no NAK reached survivor 5 before the walk of sublink 4 ended");
    end else begin
      $display("INFO %0.1f ns: NAK reached survivor 5", peer.nak_at_dut[5]);
    end
    #300;
    expect_status(8'h6D, "after three cuts");
    expect_downs(8'h92);

    // Lane 10 reset while survivor 6 is held by the peer's xoff
    errors = error_count;
    return_after_walk(5);
    phase_verdict("return_after_walk", errors);

    // The peer's sublink 2 returns while sw_rx3 holds its moved flit
    errors = error_count;
    answer_after_delivery(2, 8'h6D);
    phase_verdict("answer_after_delivery", errors);
    expect_status(8'h6D, "after the returns of sublinks 5 and 2");

    // Sublink 0 fails with well under a window in flight, and survivor 2
    // holds no flit of its own
    errors = error_count;
    walk_before_send(0, 2);
    phase_verdict("walk_before_send", errors);
    stop_traffic();
    drain_and_check(4000.0);
    finish_run();
  endtask

  // sw_rx4 held while a moved flit of stream 3 waits behind it, then sw_rx4
  // held when sublink 4 is cut: the moved flits of stream 4 must wait
  task automatic run_origin_backpressure();
    real limit;
    int  errors;
    int  moved;
    watchdog_ns = 30000.0;
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");

    // The peer's sublink 3 returns while sw_rx4 holds its moved flit
    errors = error_count;
    answer_after_delivery(3, 8'hFF);
    phase_verdict("answer_after_delivery", errors);

    // Stream 4 cut while sw_rx4 is held
    moved = peer.moved_flits;
    #500;
    sink_mode[4] = 1;
    #300;
    kill_sublink(4);
    #1000;
    if (peer.moved_flits == moved) begin
      report_error("the peer moved no flit of stream 4");
    end
    if (board.port_count[1][4][5] != 0) begin
      report_error("moved flits of stream 4 were delivered before sw_rx4 drained");
    end
    sink_mode[4] = 0;
    limit        = $realtime + 1000.0;
    while (board.port_count[1][4][5] == 0 && $realtime < limit) begin
      #20;
    end
    if (board.port_count[1][4][5] == 0) begin
      report_error("no moved flit of stream 4 was delivered on sw_rx5");
    end
    stop_traffic();
    expect_downs(8'h18);
    drain_and_check(4000.0);
    finish_run();
  endtask

  // Waits until the DUT has taken a given count of true markers on a lane,
  // and gives the time of the last one
  task automatic wait_markers(int lane, int count, output real taken_at);
    real limit;
    limit = $realtime + 4000.0;
    while (channel.markers_taken[lane] < count && $realtime < limit) begin
      #20;
    end
    if (channel.markers_taken[lane] < count) begin
      report_error($sformatf("lane %0d took no marker for 4 us", lane));
    end
    taken_at = channel.marker_at[lane][$];
  endtask

  // Both lanes of a sublink are reset, and marker-valued words reach them
  // at positions that are not due: the first pair before the next true
  // marker, while the lanes search, and the second just after the second
  // true marker. The search takes the first pair, finds no marker an
  // interval later and passes over the first true marker meanwhile. It then
  // takes the second true marker, passes over the second pair and locks on
  // the third. The DUT must send no INIT before the third true marker, be UP
  // soon after it and count no bad CRC, since it receives no flit before.
  task automatic false_marker_search(int sublink);
    int  lane;
    int  errors;
    int  downs;
    int  markers;
    int  false_before;
    real first;
    real second;
    real third;
    lane = 2 * sublink;
    read_counter(sublink, CNT_CRC_ERRORS, errors);
    read_counter(sublink, CNT_DOWNS, downs);
    markers = channel.markers_sent[lane];
    while (channel.markers_sent[lane] == markers) begin
      #10;
    end
    #200;
    step_off_edges();
    lane_rst_n[lane]     = 1'b0;
    lane_rst_n[lane + 1] = 1'b0;
    #60;
    step_off_edges();
    lane_rst_n[lane]     = 1'b1;
    lane_rst_n[lane + 1] = 1'b1;
    peer.first_init_at[sublink]    = -1.0;
    false_before                   = channel.false_taken[lane];
    markers                        = channel.markers_taken[lane];
    channel.false_markers[sublink] = 1;
    $display("INFO %0.1f ns: lanes %0d and %0d reset, a false marker pair follows", $realtime, lane, lane + 1);
    wait_markers(lane, markers + 1, first);
    if (channel.false_taken[lane] != false_before + 1 || channel.false_at[lane] > first) begin
      report_error("the first false marker pair did not reach the DUT before the next true marker");
    end
    wait_markers(lane, markers + 2, second);
    channel.false_markers[sublink] = 1;
    wait_markers(lane, markers + 3, third);
    if (channel.false_taken[lane] != false_before + 2 || channel.false_taken[lane + 1] != false_before + 2 ||
        channel.false_at[lane] < second) begin
      report_error("the second false marker pair did not reach the DUT between two true markers");
    end
    wait_up(8'(1 << sublink), 3000.0, "return after the false markers");
    $display("INFO R11: true markers at %0.1f, %0.1f and %0.1f ns, first INIT of sublink %0d at the peer %0.1f ns",
             first, second, third, sublink, peer.first_init_at[sublink]);
    if (peer.first_init_at[sublink] < third) begin
      report_error($sformatf("sublink %0d sent INIT at %0.1f ns, before its third true marker at %0.1f ns",
                             sublink, peer.first_init_at[sublink], third));
    end
    if (peer.first_init_at[sublink] > third + 600.0) begin
      report_error($sformatf("sublink %0d sent INIT first at %0.1f ns, long after its third true marker at %0.1f ns",
                             sublink, peer.first_init_at[sublink], third));
    end
    expect_counter(sublink, CNT_CRC_ERRORS, errors, "CRC_ERRORS after the false markers");
    expect_counter(sublink, CNT_DOWNS, downs + 1, "DOWNS after the false markers");
  endtask

  // Skew of EB_DEPTH / 2 words is accepted, and 6 words hold the sublink DOWN
  // until the lanes are brought back in line. Meanwhile two spoiled markers
  // in a row on lane 1, with a pause of both lanes between them, lose lock
  // on sublink 0, which goes DOWN and returns, and the lanes of sublink 6
  // search through false markers.
  task automatic run_deskew();
    int  downs;
    real limit;
    real quiet_limit;
    watchdog_ns = 40000.0;
    set_skew(2, 4);
    set_skew(5, 6);
    release_resets();

    // The DUT locks lane 1 on the first two markers, and the next two are
    // spoiled, so lock is lost soon after bring-up
    while (channel.markers_sent[1] < 2) begin
      #10;
    end
    channel.spoil_markers[1] = 2;

    // Both lanes of sublink 0 pause for a word just after the first spoiled
    // marker. Lock counts valid words only, so the pause must not clear the
    // first miss. The pause is forked so that the bring-up checks keep
    // their times.
    fork
      begin
        while (channel.spoil_markers[1] == 2) begin
          #10;
        end
        channel.delay_lane(0, 1);
        channel.delay_lane(1, 1);
      end
    join_none
    wait_up(8'hDF, 25000.0, "bring-up with skew");
    downs = peer.downs[0];
    #1000;
    expect_status(8'hDF, "sublink 5 skewed by 6 words");
    if (peer.link[5] == LINK_UP) begin
      report_error("sublink 5 came UP at the peer with 6 words of skew");
    end

    // Repair and lock loss on one side, false markers on sublink 6 on the
    // other. Both wait for markers, so they share the time. Stream 6 pauses
    // both ways first, so that sublink 6 holds no flit when its lanes are
    // reset. Its flits would otherwise be moved to survivor 1 together with
    // those of sublink 0, and that slow double failover is not the subject.
    fork
      begin
        channel.delay_lane(10, 6);
        $display("INFO %0.1f ns: lane 10 delayed by 6 words", $realtime);
        limit = $realtime + 4000.0;
        while (peer.downs[0] == downs && $realtime < limit) begin
          #20;
        end
        wait_up(8'hBF, 9000.0, "sublink 5 after the repair and sublink 0 after its lock loss");
        if (channel.spoil_markers[1] != 0 || peer.downs[0] == downs) begin
          report_error("two spoiled markers in a row on lane 1 did not take sublink 0 DOWN");
        end
      end
      begin
        source_on[6]      = 1'b0;
        peer.source_on[6] = 1'b0;
        quiet_limit       = $realtime + 1000.0;
        while ((board.next_seq[0][6] < board.sent[0][6] || board.next_seq[1][6] < board.sent[1][6]) &&
               $realtime < quiet_limit) begin
          #20;
        end
        #300;
        false_marker_search(6);
        source_on[6]      = 1'b1;
        peer.source_on[6] = 1'b1;
      end
    join
    expect_downs(8'h41);
    #500;
    stop_traffic();
    drain_and_check(3000.0);
    finish_run();
  endtask

  // Lane 1 loses its clock for good, while every sw_rx stream is ready in
  // three cycles of four at random
  task automatic run_lane_stop();
    watchdog_ns = 30000.0;
    for (int stream = 0; stream < SUBLINKS; stream++) begin
      sink_mode[stream] = 2;
    end
    release_resets();
    wait_up(8'hFF, 25000.0, "bring-up");
    #300;
    lane_stopped[1] = 1'b1;
    tail_allowed[0] = staged_allowed;
    $display("INFO %0.1f ns: lane 1 clock stopped", $realtime);
    #1000;
    stop_traffic();
    drain_and_check(4000.0);
    expect_status(8'hFE, "after the lane stop and the drain");
    expect_downs(8'h01);
    finish_run();
  endtask

  // Every register of the map, its reset value, errors, W1C and irq
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unlisted [7] = '{12'h01C, 12'h020, 12'h0FC, 12'h118, 12'h13C, 12'h200, 12'hFFC};
    int          checked  [3] = '{0, 1, 6};
    int          downs;
    int          tails;
    int          value_downs;
    real         limit;
    watchdog_ns = 30000.0;
    release_resets();
    #200;

    // Reset values, with every sublink held DOWN so that no counter moves
    expect_register(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CTRL, 32'h0000_00FF, 32'hFFFF_FFFF, "CTRL");
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_DRAIN, 32'h0000_012C, 32'hFFFF_FFFF, "DRAIN");
    expect_register(REG_STATUS, 32'h0002_0000, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_register(REG_REPLAY_LAT, 32'h0, 32'hFFFF_FFFF, "REPLAY_LAT");
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      for (int counter = 0; counter < 6; counter++) begin
        expect_register(counter_address(sublink, counter), 32'h0, 32'hFFFF_FFFF,
                        $sformatf("counter %0d of sublink %0d", counter, sublink));
      end
    end

    // Errors on registers that must not move yet
    expect_slave_error(1'b1, REG_STATUS, "write of STATUS");
    for (int counter = 0; counter < 6; counter++) begin
      expect_slave_error(1'b1, counter_address(counter + 2, counter), "write of a counter");
    end
    expect_register(counter_address(2, CNT_FLITS_TX), 32'h0, 32'hFFFF_FFFF, "FLITS_TX after a write");
    expect_register(REG_STATUS, 32'h0002_0000, 32'h0003_FFFF, "STATUS with every sublink disabled");
    write_register(REG_CTRL, 32'h0000_00FF);

    // Other errors, while the sublinks come UP
    foreach (unlisted[index]) begin
      expect_slave_error(1'b0, unlisted[index], "read of an unlisted address");
      expect_slave_error(1'b1, unlisted[index], "write of an unlisted address");
    end
    expect_slave_error(1'b1, REG_ID, "write of ID");
    expect_slave_error(1'b1, REG_REPLAY_LAT, "write of REPLAY_LAT");
    expect_register(REG_ID, 32'h4D52_0001, 32'hFFFF_FFFF, "ID after a write");

    // Read and write
    write_register(REG_DRAIN, 32'h0000_BEEF);
    expect_register(REG_DRAIN, 32'h0000_BEEF, 32'h0000_FFFF, "DRAIN");
    write_register(REG_DRAIN, 32'h0000_012C);
    write_register(REG_IRQ_ENABLE, 32'h0000_A55A);
    expect_register(REG_IRQ_ENABLE, 32'h0000_A55A, 32'h0000_FFFF, "IRQ_ENABLE");
    write_register(REG_IRQ_ENABLE, 32'h0000_FF00);

    // UP events, W1C and irq
    wait_up(8'hFF, 25000.0, "bring-up");
    #100;
    if (irq !== 1'b1) begin
      report_error("irq low with UP events enabled and pending");
    end
    expect_register(REG_IRQ_STATUS, 32'h0000_FF00, 32'h0000_FF00, "IRQ_STATUS after bring-up");
    write_register(REG_IRQ_STATUS, 32'h0000_0100);
    expect_register(REG_IRQ_STATUS, 32'h0000_FE00, 32'h0000_FF00, "IRQ_STATUS after clearing bit 8");
    write_register(REG_IRQ_STATUS, 32'h0000_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h0000_FFFF, "IRQ_STATUS after clearing all");
    #100;
    if (irq !== 1'b0) begin
      report_error("irq high with no event pending");
    end

    // Counters against the bench's own counts
    bad_last_seq[0]          = board.sent[0][0] + 4;
    peer.corrupt_to_dut[6]   = 2;
    peer.corrupt_from_dut[1] = 1;
    #600;
    stop_traffic();
    wait_delivered(3000.0);
    #300;
    for (int sublink = 0; sublink < SUBLINKS; sublink++) begin
      expect_counter(sublink, CNT_FLITS_TX, peer.data_from_dut[sublink], "FLITS_TX");
      expect_counter(sublink, CNT_FLITS_RX, delivered_on[sublink], "FLITS_RX");
    end
    foreach (checked[index]) begin
      expect_counter(checked[index], CNT_REPLAYS, (checked[index] == 1) ? 1 : 0, "REPLAYS");
      expect_counter(checked[index], CNT_CRC_ERRORS, (checked[index] == 6) ? 2 : 0, "CRC_ERRORS");
      expect_counter(checked[index], CNT_DOWNS, 0, "DOWNS");
      expect_counter(checked[index], CNT_FRAMES, (checked[index] == 0) ? 1 : 0, "FRAMES");
    end
    expect_register(REG_REPLAY_LAT, 32'h0000_0004, 32'hFFFF_FFFF, "REPLAY_LAT after a replay");

    // CTRL takes sublinks 0 and 1 DOWN, and an enabled DOWN event raises
    // irq. Stream 0 runs again both ways for the returns.
    write_register(REG_IRQ_ENABLE, 32'h0000_0002);
    downs                = peer.downs[1];
    tails                = peer.init_tail_seen[1];
    source_on[0]         = 1'b1;
    peer.source_on[0]    = 1'b1;
    peer.clean[0]        = 1'b0;
    peer.reset_at_ack[0] = 1'b1;
    write_register(REG_CTRL, 32'h0000_00FC);
    limit = $realtime + 600.0;
    value = '1;
    while ((link_of(value, 0) != LINK_DOWN || link_of(value, 1) != LINK_DOWN) && $realtime < limit) begin
      read_register(REG_STATUS, value);
    end
    expect_status(8'hFC, "sublinks 0 and 1 disabled");
    expect_register(REG_IRQ_STATUS, 32'h0000_0003, 32'h0000_0003, "IRQ_STATUS after the disable");
    #100;
    if (irq !== 1'b1) begin
      report_error("irq low with a DOWN event enabled and pending");
    end
    expect_counter(1, CNT_DOWNS, 1, "DOWNS");

    // INIT tail: sublink 1 must go UP exactly once at each end, although
    // INIT flits of the handshake reach both ends after they are UP
    // (tests/cases/model_init_tail.txt).
    //
    // DOWN time: the peer's lane 0 is reset as its first INIT with ack_kind 1
    // leaves, so the DUT's sublink 0 may go UP on that INIT and DOWN on the
    // DOWN flits that follow. Both ends must then come UP through a whole INIT
    // exchange, and the peer checks every DOWN time of the DUT against
    // DOWN_DWELL (tests/cases/model_down_time.txt).
    write_register(REG_IRQ_STATUS, 32'h0000_FFFF);
    write_register(REG_CTRL, 32'h0000_00FF);
    wait_up(8'hFE, 6000.0, "sublink 1 enabled again");
    #1000;
    expect_register(REG_IRQ_STATUS, 32'h0000_0200, 32'h0000_0202, "IRQ_STATUS after the return of sublink 1");
    expect_counter(1, CNT_DOWNS, 1, "DOWNS after the return");
    if (peer.downs[1] != downs + 1) begin
      report_error($sformatf("the peer's sublink 1 went DOWN %0d times, expected once", peer.downs[1] - downs));
    end
    if (peer.init_tail_seen[1] == tails) begin
      report_error("no INIT flit of the handshake reached the peer after sublink 1 was UP");
    end
    $display("INFO %0.1f ns: %0d INIT flits with ack_kind 1 reached the peer's sublink 1 while UP", $realtime,
             peer.init_tail_seen[1] - tails);
    wait_up(8'hFF, 9000.0, "sublink 0 after the peer's lane reset");
    read_counter(0, CNT_DOWNS, value_downs);
    if (peer.reset_at_ack[0] || value_downs < 1 || value_downs > 2) begin
      report_error($sformatf("peer lane reset in INIT: reset done %b, DOWNS of sublink 0 %0d, expected 1 or 2",
                             !peer.reset_at_ack[0], value_downs));
    end
    peer.clean[0] = 1'b1;
    stop_traffic();
    drain_and_check(3000.0);
    finish_run();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    bench_ready    = 1'b0;
    clocks_started = 1'b0;
    marker_watch   = 1'b0;
    core_period    = 1.0;
    watchdog_ns    = 60000.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", core_period));
    staged_allowed = STAGED_FLITS_ALLOWED;
    staged_excused = 0;
    void'($value$plusargs("staged_flits_allowed=%d", staged_allowed));
    start_bench();
    $display("INFO test %s, core_clk period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload":            run_workload();
      "replay":              run_replay();
      "acceptance":          run_acceptance();
      "second_failure":      run_second_failure();
      "backpressure":        run_backpressure();
      "idle_streams":        run_idle_streams();
      "resets":              run_resets();
      "survivor":            run_survivor();
      "origin_backpressure": run_origin_backpressure();
      "deskew":              run_deskew();
      "lane_stop":           run_lane_stop();
      "registers":           run_registers();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
