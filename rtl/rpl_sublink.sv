// ============================================================================
// rpl_sublink.sv : sublink partition top
// ============================================================================

module rpl_sublink
  import rpl_pkg::*;
(
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         lane0_rx_clk,
  input  logic         lane1_rx_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         lane0_rx_rst_n,
  input  logic         lane1_rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // PHY lanes
  input  logic [127:0] phy_rx0_data,
  input  logic         phy_rx0_valid,
  input  logic [127:0] phy_rx1_data,
  input  logic         phy_rx1_valid,
  output logic [127:0] phy_tx0_data,
  output logic [127:0] phy_tx1_data,

  // Switch streams
  output logic [255:0] sw_rx_data,
  output logic         sw_rx_valid,
  output logic         sw_rx_last,
  input  logic         sw_rx_ready,
  input  logic [255:0] sw_tx_data,
  input  logic         sw_tx_valid,
  input  logic         sw_tx_last,
  output logic         sw_tx_ready,

  // Configuration
  input  logic [2:0]   cfg_sublink_id,
  input  logic         cfg_enable,
  input  logic         cfg_restart,

  // Replay SRAM and migration
  output logic         ram_req,
  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic         ram_rvalid,
  input  logic         mig_in_valid,
  input  logic [255:0] ram_rdata,
  output logic         mig_ready,
  output logic         mig_port_busy,
  input  logic         mig_target,
  input  logic         mig_hold,

  // Port sequence numbers
  output logic         psn_req,
  input  logic         psn_gnt,
  input  logic [12:0]  psn_gnt_count,
  output logic         psn_enter,
  output logic [15:0]  psn_enter_psn,
  output logic [4:0]   psn_enter_slot,
  output logic [7:0]   psn_enter_ssn,
  output logic         psn_release,
  output logic [15:0]  psn_release_psn,

  // Receive map
  output logic         map_write,
  output logic         map_lookup,
  output logic [15:0]  map_psn,
  input  logic         map_lookup_done,
  input  logic         map_lookup_hit,

  // Link
  output logic [1:0]   link_state,
  output logic [7:0]   link_rx_streams,
  input  logic [7:0]   link_origin_busy,
  input  logic         link_return_ok,
  input  logic         link_return_clean,
  input  logic         link_stream_held,
  input  logic         link_force_down,
  output logic         link_restart_seen,
  output logic         link_restart_clear,

  // Events
  output logic         evt_flit_tx,
  output logic         evt_flit_rx,
  output logic         evt_replay,
  output logic         evt_crc_error,
  output logic         evt_down,
  output logic         evt_frame_error,
  output logic [2:0]   evt_replay_cycles
);

  // Scan insertion connects the chains.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clock;
  logic tx_clock;
  logic lane0_clock;
  logic lane1_clock;

  rpl_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  rpl_clock_mux u_tx_clock_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  rpl_clock_mux u_lane0_clock_mux (
    .func_clk  (lane0_rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane0_clock)
  );

  rpl_clock_mux u_lane1_clock_mux (
    .func_clk  (lane1_rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane1_clock)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic tx_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;

  rpl_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rpl_reset_sync u_tx_reset_sync (
    .clk       (tx_clock),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset_n)
  );

  rpl_reset_sync u_lane0_reset_sync (
    .clk       (lane0_clock),
    .rst_n_in  (lane0_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane0_reset_n)
  );

  rpl_reset_sync u_lane1_reset_sync (
    .clk       (lane1_clock),
    .rst_n_in  (lane1_rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane1_reset_n)
  );

  // --------------------------------------------------------------------------
  // Lane receivers
  // --------------------------------------------------------------------------

  logic         lane0_eb_write;
  logic [128:0] lane0_eb_data;
  logic         lane0_locked;
  logic         lane1_eb_write;
  logic [128:0] lane1_eb_data;
  logic         lane1_locked;

  rpl_lane_rx #(
    .MARKER (MARKER_LANE0)
  ) u_lane0_rx (
    .clk       (lane0_clock),
    .rst_n     (lane0_reset_n),
    .phy_data  (phy_rx0_data),
    .phy_valid (phy_rx0_valid),
    .eb_write  (lane0_eb_write),
    .eb_data   (lane0_eb_data),
    .locked    (lane0_locked)
  );

  rpl_lane_rx #(
    .MARKER (MARKER_LANE1)
  ) u_lane1_rx (
    .clk       (lane1_clock),
    .rst_n     (lane1_reset_n),
    .phy_data  (phy_rx1_data),
    .phy_valid (phy_rx1_valid),
    .eb_write  (lane1_eb_write),
    .eb_data   (lane1_eb_data),
    .locked    (lane1_locked)
  );

  // --------------------------------------------------------------------------
  // Elastic buffers
  // --------------------------------------------------------------------------

  logic         lane0_valid;
  logic [128:0] lane0_data;
  logic         lane0_write_seen;
  logic         lane0_take;
  logic         lane1_valid;
  logic [128:0] lane1_data;
  logic         lane1_write_seen;
  logic         lane1_take;

  rpl_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane0_buffer (
    .write_clk   (lane0_clock),
    .write_rst_n (lane0_reset_n),
    .write_valid (lane0_eb_write),
    .write_data  (lane0_eb_data),
    .read_clk    (core_clock),
    .read_rst_n  (core_reset_n),
    .read_take   (lane0_take),
    .read_valid  (lane0_valid),
    .read_data   (lane0_data),
    .write_seen  (lane0_write_seen),
    .scan_en     (scan_en)
  );

  rpl_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane1_buffer (
    .write_clk   (lane1_clock),
    .write_rst_n (lane1_reset_n),
    .write_valid (lane1_eb_write),
    .write_data  (lane1_eb_data),
    .read_clk    (core_clock),
    .read_rst_n  (core_reset_n),
    .read_take   (lane1_take),
    .read_valid  (lane1_valid),
    .read_data   (lane1_data),
    .write_seen  (lane1_write_seen),
    .scan_en     (scan_en)
  );

  // --------------------------------------------------------------------------
  // Deskew
  // --------------------------------------------------------------------------

  logic         rx_word_valid;
  logic [255:0] rx_word_data;
  logic [2:0]   rx_word_index;
  logic         rx_aligned;
  logic         rx_fault;

  rpl_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lane0_locked     (lane0_locked),
    .lane1_locked     (lane1_locked),
    .lane0_valid      (lane0_valid),
    .lane0_data       (lane0_data),
    .lane0_write_seen (lane0_write_seen),
    .lane0_take       (lane0_take),
    .lane1_valid      (lane1_valid),
    .lane1_data       (lane1_data),
    .lane1_write_seen (lane1_write_seen),
    .lane1_take       (lane1_take),
    .rx_word_valid    (rx_word_valid),
    .rx_word_data     (rx_word_data),
    .rx_word_index    (rx_word_index),
    .rx_aligned       (rx_aligned),
    .rx_fault         (rx_fault)
  );

  // --------------------------------------------------------------------------
  // Receive check and buffer
  // --------------------------------------------------------------------------

  logic       rx_good;
  logic [2:0] rx_type;
  logic [1:0] rx_ack_kind;
  logic [7:0] rx_ack_ssn;
  logic       rx_xoff;
  logic       rx_restart;
  logic [1:0] stamp_kind;
  logic [7:0] stamp_ssn;
  logic       stamp_xoff;
  logic       stamp_taken;
  logic       slot_claimed;
  logic       check_done;
  logic       check_accept;
  logic       check_no_slot;
  logic       link_up_start;

  rpl_rx_check u_rx_check (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rx_word_valid (rx_word_valid),
    .rx_word_data  (rx_word_data),
    .rx_word_index (rx_word_index),
    .link_state    (link_state),
    .link_up_start (link_up_start),
    .rx_good       (rx_good),
    .rx_type       (rx_type),
    .rx_ack_kind   (rx_ack_kind),
    .rx_ack_ssn    (rx_ack_ssn),
    .rx_xoff       (rx_xoff),
    .rx_restart    (rx_restart),
    .rx_bad        (),
    .stamp_kind    (stamp_kind),
    .stamp_ssn     (stamp_ssn),
    .stamp_taken   (stamp_taken),
    .slot_claimed  (slot_claimed),
    .check_done    (check_done),
    .check_accept  (check_accept),
    .check_no_slot (check_no_slot),
    .evt_crc_error (evt_crc_error),
    .evt_flit_rx   (evt_flit_rx)
  );

  // --------------------------------------------------------------------------
  // Control inputs from the top
  // --------------------------------------------------------------------------

  // These levels and lookup results cross up to 700 ps of top-level wire, so
  // each enters a register at the partition's edge. They change at most once
  // a flit, so the extra cycle costs nothing. mig_hold is late by that
  // cycle as well, and the transmit pipeline covers it from its own record
  // of mig_ready. psn_gnt stays direct, because the grant handshake counts
  // on its timing.
  logic       mig_target_q;
  logic       mig_hold_q;
  logic       map_lookup_done_q;
  logic       map_lookup_hit_q;
  logic [7:0] link_origin_busy_q;
  logic       link_return_ok_q;
  logic       link_return_clean_q;
  logic       link_stream_held_q;
  logic       link_force_down_q;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      mig_target_q        <= 1'b0;
      mig_hold_q          <= 1'b0;
      map_lookup_done_q   <= 1'b0;
      map_lookup_hit_q    <= 1'b0;
      link_origin_busy_q  <= '0;
      link_return_ok_q    <= 1'b0;
      link_return_clean_q <= 1'b0;
      link_stream_held_q  <= 1'b0;
      link_force_down_q   <= 1'b0;
    end else begin
      mig_target_q        <= mig_target;
      mig_hold_q          <= mig_hold;
      map_lookup_done_q   <= map_lookup_done;
      map_lookup_hit_q    <= map_lookup_hit;
      link_origin_busy_q  <= link_origin_busy;
      link_return_ok_q    <= link_return_ok;
      link_return_clean_q <= link_return_clean;
      link_stream_held_q  <= link_stream_held;
      link_force_down_q   <= link_force_down;
    end
  end

  rpl_rx_buffer u_rx_buffer (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .rx_word_valid    (rx_word_valid),
    .rx_word_data     (rx_word_data),
    .rx_word_index    (rx_word_index),
    .slot_claimed     (slot_claimed),
    .check_done       (check_done),
    .check_accept     (check_accept),
    .check_no_slot    (check_no_slot),
    .sw_rx_data       (sw_rx_data),
    .sw_rx_valid      (sw_rx_valid),
    .sw_rx_last       (sw_rx_last),
    .sw_rx_ready      (sw_rx_ready),
    .stamp_xoff       (stamp_xoff),
    .map_write        (map_write),
    .map_lookup       (map_lookup),
    .map_psn          (map_psn),
    .map_lookup_done  (map_lookup_done_q),
    .map_lookup_hit   (map_lookup_hit_q),
    .link_state       (link_state),
    .link_rx_streams  (link_rx_streams),
    .link_origin_busy (link_origin_busy_q)
  );

  // --------------------------------------------------------------------------
  // Link monitor
  // --------------------------------------------------------------------------

  logic tx_running;
  logic replay_fail;
  logic peer_init_seen;
  logic window_return;
  logic window_clean;

  rpl_link_monitor u_link_monitor (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .cfg_sublink_id     (cfg_sublink_id),
    .cfg_enable         (cfg_enable),
    .rx_aligned         (rx_aligned),
    .rx_fault           (rx_fault),
    .rx_good            (rx_good),
    .rx_type            (rx_type),
    .rx_ack_kind        (rx_ack_kind),
    .rx_restart         (rx_restart),
    .tx_running         (tx_running),
    .replay_fail        (replay_fail),
    .peer_init_seen     (peer_init_seen),
    .window_return      (window_return),
    .window_clean       (window_clean),
    .link_return_ok     (link_return_ok_q),
    .link_return_clean  (link_return_clean_q),
    .link_force_down    (link_force_down_q),
    .link_origin_busy   (link_origin_busy_q),
    .link_state         (link_state),
    .link_up_start      (link_up_start),
    .link_restart_seen  (link_restart_seen),
    .link_restart_clear (link_restart_clear),
    .evt_down           (evt_down)
  );

  // --------------------------------------------------------------------------
  // Staging ring
  // --------------------------------------------------------------------------

  logic         flit_ready;
  logic         flit_begun;
  logic [15:0]  flit_psn;
  logic [255:0] head_word;
  logic         take;
  logic         drop_valid;
  logic [15:0]  drop_psn;
  logic         window_full;

  rpl_tx_stage u_tx_stage (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cfg_sublink_id   (cfg_sublink_id),
    .sw_tx_data       (sw_tx_data),
    .sw_tx_valid      (sw_tx_valid),
    .sw_tx_last       (sw_tx_last),
    .sw_tx_ready      (sw_tx_ready),
    .link_state       (link_state),
    .mig_target       (mig_target_q),
    .link_stream_held (link_stream_held_q),
    .link_force_down  (link_force_down_q),
    .window_full      (window_full),
    .psn_req          (psn_req),
    .psn_gnt          (psn_gnt),
    .psn_gnt_count    (psn_gnt_count),
    .flit_ready       (flit_ready),
    .flit_begun       (flit_begun),
    .flit_psn         (flit_psn),
    .head_word        (head_word),
    .take             (take),
    .drop_valid       (drop_valid),
    .drop_psn         (drop_psn),
    .evt_frame_error  (evt_frame_error)
  );

  // --------------------------------------------------------------------------
  // Transmit pipeline
  // --------------------------------------------------------------------------

  logic         advance;
  logic         word_valid;
  logic [2:0]   word_index;
  logic [255:0] word_data;

  rpl_tx_pipe u_tx_pipe (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .cfg_restart       (cfg_restart),
    .link_state        (link_state),
    .link_up_start     (link_up_start),
    .peer_init_seen    (peer_init_seen),
    .window_return     (window_return),
    .window_clean      (window_clean),
    .link_force_down   (link_force_down_q),
    .replay_fail       (replay_fail),
    .flit_ready        (flit_ready),
    .flit_begun        (flit_begun),
    .flit_psn          (flit_psn),
    .head_word         (head_word),
    .take              (take),
    .drop_valid        (drop_valid),
    .drop_psn          (drop_psn),
    .link_stream_held  (link_stream_held_q),
    .window_full       (window_full),
    .rx_good           (rx_good),
    .rx_type           (rx_type),
    .rx_ack_kind       (rx_ack_kind),
    .rx_ack_ssn        (rx_ack_ssn),
    .rx_xoff           (rx_xoff),
    .stamp_kind        (stamp_kind),
    .stamp_ssn         (stamp_ssn),
    .stamp_xoff        (stamp_xoff),
    .stamp_taken       (stamp_taken),
    .ram_req           (ram_req),
    .ram_write         (ram_write),
    .ram_addr          (ram_addr),
    .ram_wdata         (ram_wdata),
    .ram_rvalid        (ram_rvalid),
    .ram_rdata         (ram_rdata),
    .mig_in_valid      (mig_in_valid),
    .mig_target        (mig_target_q),
    .mig_hold          (mig_hold_q),
    .mig_ready         (mig_ready),
    .mig_port_busy     (mig_port_busy),
    .psn_enter         (psn_enter),
    .psn_enter_psn     (psn_enter_psn),
    .psn_enter_slot    (psn_enter_slot),
    .psn_enter_ssn     (psn_enter_ssn),
    .psn_release       (psn_release),
    .psn_release_psn   (psn_release_psn),
    .evt_replay        (evt_replay),
    .evt_replay_cycles (evt_replay_cycles),
    .advance           (advance),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_data         (word_data)
  );

  // --------------------------------------------------------------------------
  // CRC
  // --------------------------------------------------------------------------

  logic         crc_valid;
  logic         crc_start;
  logic [255:0] crc_data;

  rpl_tx_crc u_tx_crc (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (word_valid),
    .in_index  (word_index),
    .in_data   (word_data),
    .out_valid (crc_valid),
    .out_start (crc_start),
    .out_data  (crc_data)
  );

  // --------------------------------------------------------------------------
  // Transmit FIFOs
  // --------------------------------------------------------------------------

  // Both FIFOs are written only when neither is full, so they stay in step.
  logic         lane0_full;
  logic         lane1_full;
  logic         fifo_core_resetting;
  logic         fifo_core_reset_seen;
  logic         flit_toggle;
  logic         fifo_write;
  logic         fifo_take;
  logic [128:0] lane0_word;
  logic [128:0] lane1_word;
  logic         lane0_ready;
  logic         lane1_ready;
  logic [3:0]   lane0_level;
  logic [3:0]   lane1_level;

  assign advance    = !lane0_full & !lane1_full;
  assign fifo_write = crc_valid & advance;

  rpl_tx_fifo u_lane0_fifo (
    .write_clk   (core_clock),
    .write_rst_n (core_reset_n),
    .write_valid (fifo_write),
    .write_data  ({crc_start, crc_data[127:0]}),
    .write_full  (lane0_full),
    .write_resetting (fifo_core_resetting),
    .read_clk    (tx_clock),
    .read_rst_n  (tx_reset_n),
    .read_take   (fifo_take),
    .read_data   (lane0_word),
    .read_ready  (lane0_ready),
    .read_level  (lane0_level),
    .read_write_reset (fifo_core_reset_seen),
    .scan_en     (scan_en)
  );

  rpl_tx_fifo u_lane1_fifo (
    .write_clk   (core_clock),
    .write_rst_n (core_reset_n),
    .write_valid (fifo_write),
    .write_data  ({crc_start, crc_data[255:128]}),
    .write_full  (lane1_full),
    .write_resetting (),
    .read_clk    (tx_clock),
    .read_rst_n  (tx_reset_n),
    .read_take   (fifo_take),
    .read_data   (lane1_word),
    .read_ready  (lane1_ready),
    .read_level  (lane1_level),
    .read_write_reset (),
    .scan_en     (scan_en)
  );

  // --------------------------------------------------------------------------
  // Lane transmitter
  // --------------------------------------------------------------------------

  rpl_lane_tx u_lane_tx (
    .clk          (tx_clock),
    .rst_n        (tx_reset_n),
    .lane0_word   (lane0_word),
    .lane0_ready  (lane0_ready),
    .lane0_level  (lane0_level),
    .lane1_word   (lane1_word),
    .lane1_ready  (lane1_ready),
    .lane1_level  (lane1_level),
    .fifo_take    (fifo_take),
    .core_reset_seen (fifo_core_reset_seen),
    .phy_tx0_data (phy_tx0_data),
    .phy_tx1_data (phy_tx1_data),
    .running      (tx_running),
    .flit_toggle  (flit_toggle)
  );

  // --------------------------------------------------------------------------
  // DATA flits sent, for FLITS_TX
  // --------------------------------------------------------------------------

  // The lane transmitter toggles flit_toggle when word 7 of a DATA flit goes
  // to the PHY registers, at most once in eight tx_clk cycles. The edge is
  // passed over while the FIFO's reset handshake of a core reset runs, which
  // covers the toggle being cleared on the transmit side.
  logic flit_toggle_seen;
  logic flit_toggle_last;

  rpl_sync u_flit_toggle_sync (
    .clk      (core_clock),
    .data_in  (flit_toggle),
    .data_out (flit_toggle_seen)
  );

  always_ff @(posedge core_clock) begin
    flit_toggle_last <= flit_toggle_seen;
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n || fifo_core_resetting) begin
      evt_flit_tx <= 1'b0;
    end else begin
      evt_flit_tx <= flit_toggle_seen ^ flit_toggle_last;
    end
  end

endmodule
