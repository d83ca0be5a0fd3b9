// ============================================================================
// marne_rpl.sv : port top with sublinks, replay SRAMs and maps
// ============================================================================

module marne_rpl (
  // Clocks
  input  logic         core_clk,
  input  logic         lane0_rx_clk,
  input  logic         lane1_rx_clk,
  input  logic         lane2_rx_clk,
  input  logic         lane3_rx_clk,
  input  logic         lane4_rx_clk,
  input  logic         lane5_rx_clk,
  input  logic         lane6_rx_clk,
  input  logic         lane7_rx_clk,
  input  logic         lane8_rx_clk,
  input  logic         lane9_rx_clk,
  input  logic         lane10_rx_clk,
  input  logic         lane11_rx_clk,
  input  logic         lane12_rx_clk,
  input  logic         lane13_rx_clk,
  input  logic         lane14_rx_clk,
  input  logic         lane15_rx_clk,
  input  logic         tx_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,

  // Resets
  input  logic         core_rst_n,
  input  logic         lane0_rx_rst_n,
  input  logic         lane1_rx_rst_n,
  input  logic         lane2_rx_rst_n,
  input  logic         lane3_rx_rst_n,
  input  logic         lane4_rx_rst_n,
  input  logic         lane5_rx_rst_n,
  input  logic         lane6_rx_rst_n,
  input  logic         lane7_rx_rst_n,
  input  logic         lane8_rx_rst_n,
  input  logic         lane9_rx_rst_n,
  input  logic         lane10_rx_rst_n,
  input  logic         lane11_rx_rst_n,
  input  logic         lane12_rx_rst_n,
  input  logic         lane13_rx_rst_n,
  input  logic         lane14_rx_rst_n,
  input  logic         lane15_rx_rst_n,
  input  logic         tx_rst_n,
  input  logic         apb_rst_n,

  // PHY lanes
  input  logic [127:0] phy_rx0_data,
  input  logic         phy_rx0_valid,
  input  logic [127:0] phy_rx1_data,
  input  logic         phy_rx1_valid,
  input  logic [127:0] phy_rx2_data,
  input  logic         phy_rx2_valid,
  input  logic [127:0] phy_rx3_data,
  input  logic         phy_rx3_valid,
  input  logic [127:0] phy_rx4_data,
  input  logic         phy_rx4_valid,
  input  logic [127:0] phy_rx5_data,
  input  logic         phy_rx5_valid,
  input  logic [127:0] phy_rx6_data,
  input  logic         phy_rx6_valid,
  input  logic [127:0] phy_rx7_data,
  input  logic         phy_rx7_valid,
  input  logic [127:0] phy_rx8_data,
  input  logic         phy_rx8_valid,
  input  logic [127:0] phy_rx9_data,
  input  logic         phy_rx9_valid,
  input  logic [127:0] phy_rx10_data,
  input  logic         phy_rx10_valid,
  input  logic [127:0] phy_rx11_data,
  input  logic         phy_rx11_valid,
  input  logic [127:0] phy_rx12_data,
  input  logic         phy_rx12_valid,
  input  logic [127:0] phy_rx13_data,
  input  logic         phy_rx13_valid,
  input  logic [127:0] phy_rx14_data,
  input  logic         phy_rx14_valid,
  input  logic [127:0] phy_rx15_data,
  input  logic         phy_rx15_valid,
  output logic [127:0] phy_tx0_data,
  output logic [127:0] phy_tx1_data,
  output logic [127:0] phy_tx2_data,
  output logic [127:0] phy_tx3_data,
  output logic [127:0] phy_tx4_data,
  output logic [127:0] phy_tx5_data,
  output logic [127:0] phy_tx6_data,
  output logic [127:0] phy_tx7_data,
  output logic [127:0] phy_tx8_data,
  output logic [127:0] phy_tx9_data,
  output logic [127:0] phy_tx10_data,
  output logic [127:0] phy_tx11_data,
  output logic [127:0] phy_tx12_data,
  output logic [127:0] phy_tx13_data,
  output logic [127:0] phy_tx14_data,
  output logic [127:0] phy_tx15_data,

  // Switch streams
  input  logic [255:0] sw_tx0_data,
  input  logic         sw_tx0_valid,
  input  logic         sw_tx0_last,
  output logic         sw_tx0_ready,
  input  logic [255:0] sw_tx1_data,
  input  logic         sw_tx1_valid,
  input  logic         sw_tx1_last,
  output logic         sw_tx1_ready,
  input  logic [255:0] sw_tx2_data,
  input  logic         sw_tx2_valid,
  input  logic         sw_tx2_last,
  output logic         sw_tx2_ready,
  input  logic [255:0] sw_tx3_data,
  input  logic         sw_tx3_valid,
  input  logic         sw_tx3_last,
  output logic         sw_tx3_ready,
  input  logic [255:0] sw_tx4_data,
  input  logic         sw_tx4_valid,
  input  logic         sw_tx4_last,
  output logic         sw_tx4_ready,
  input  logic [255:0] sw_tx5_data,
  input  logic         sw_tx5_valid,
  input  logic         sw_tx5_last,
  output logic         sw_tx5_ready,
  input  logic [255:0] sw_tx6_data,
  input  logic         sw_tx6_valid,
  input  logic         sw_tx6_last,
  output logic         sw_tx6_ready,
  input  logic [255:0] sw_tx7_data,
  input  logic         sw_tx7_valid,
  input  logic         sw_tx7_last,
  output logic         sw_tx7_ready,
  output logic [255:0] sw_rx0_data,
  output logic         sw_rx0_valid,
  output logic         sw_rx0_last,
  input  logic         sw_rx0_ready,
  output logic [255:0] sw_rx1_data,
  output logic         sw_rx1_valid,
  output logic         sw_rx1_last,
  input  logic         sw_rx1_ready,
  output logic [255:0] sw_rx2_data,
  output logic         sw_rx2_valid,
  output logic         sw_rx2_last,
  input  logic         sw_rx2_ready,
  output logic [255:0] sw_rx3_data,
  output logic         sw_rx3_valid,
  output logic         sw_rx3_last,
  input  logic         sw_rx3_ready,
  output logic [255:0] sw_rx4_data,
  output logic         sw_rx4_valid,
  output logic         sw_rx4_last,
  input  logic         sw_rx4_ready,
  output logic [255:0] sw_rx5_data,
  output logic         sw_rx5_valid,
  output logic         sw_rx5_last,
  input  logic         sw_rx5_ready,
  output logic [255:0] sw_rx6_data,
  output logic         sw_rx6_valid,
  output logic         sw_rx6_last,
  input  logic         sw_rx6_ready,
  output logic [255:0] sw_rx7_data,
  output logic         sw_rx7_valid,
  output logic         sw_rx7_last,
  input  logic         sw_rx7_ready,

  // Registers
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [287:0] scan_in,
  output logic [287:0] scan_out
);

  logic                    core_clock;
  logic                    apb_clock;
  logic                    core_reset_n;
  logic                    apb_reset_n;

  // Partition links
  logic                    cfg_restart;
  logic [7:0]              cfg_enable;
  logic [7:0]              ram_req;
  logic [7:0]              ram_write;
  logic [7:0][7:0]         ram_addr;
  logic [7:0][255:0]       ram_wdata;
  logic [7:0]              ram_rvalid;
  logic [7:0]              mig_in_valid;
  logic [7:0][255:0]       ram_rdata;
  logic [7:0]              mig_ready;
  logic [7:0]              mig_port_busy;
  logic [7:0]              mig_target;
  logic [7:0]              mig_hold;
  logic [7:0]              psn_req;
  logic [7:0]              psn_gnt;
  logic [7:0][12:0]        psn_gnt_count;
  logic [7:0]              psn_enter;
  logic [7:0][15:0]        psn_enter_psn;
  logic [7:0][4:0]         psn_enter_slot;
  logic [7:0][7:0]         psn_enter_ssn;
  logic [7:0]              psn_release;
  logic [7:0][15:0]        psn_release_psn;
  logic [7:0]              map_write;
  logic [7:0]              map_lookup;
  logic [7:0][15:0]        map_psn;
  logic [7:0]              map_lookup_done;
  logic [7:0]              map_lookup_hit;
  logic [7:0][1:0]         link_state;
  logic [7:0][7:0]         link_rx_streams;
  logic [7:0][7:0]         link_origin_busy;
  logic [7:0]              link_return_ok;
  logic [7:0]              link_return_clean;
  logic [7:0]              link_stream_held;
  logic [7:0]              link_force_down;
  logic [7:0]              link_restart_seen;
  logic [7:0]              link_restart_clear;
  logic [7:0]              evt_flit_tx;
  logic [7:0]              evt_flit_rx;
  logic [7:0]              evt_replay;
  logic [7:0]              evt_crc_error;
  logic [7:0]              evt_down;
  logic [7:0]              evt_frame_error;
  logic [7:0][2:0]         evt_replay_cycles;

  // Replay SRAMs and migration
  logic [7:0]              replay_enable;
  logic [7:0]              replay_write;
  logic [7:0][7:0]         replay_addr;
  logic [7:0][255:0]       replay_rdata;
  logic [7:0][255:0]       read_data;
  logic [7:0]              copy_read;
  logic [7:0]              copy_addr;
  logic [7:0]              bus_deliver_next;
  logic [255:0]            bus_data;

  // Tags and maps
  logic [255:0]            tag_valid;
  logic [255:0][2:0]       tag_owner;
  logic [7:0][4:0]         stream_oldest;
  logic [7:0]              stream_busy;
  logic [7:0]              owner_busy;
  logic [7:0]              entered;
  logic [7:0][15:0]        entered_psn;
  logic                    tag_clear;
  logic                    walk_read;
  logic [7:0]              walk_index;
  logic                    walk_read_taken;
  logic                    walk_data_valid;
  logic [33:0]             walk_data;
  logic                    map_tx_enable;
  logic                    map_tx_write;
  logic [7:0]              map_tx_addr;
  logic [33:0]             map_tx_wdata;
  logic [33:0]             map_tx_rdata;
  logic                    map_rx_enable;
  logic                    map_rx_write;
  logic [7:0]              map_rx_addr;
  logic [33:0]             map_rx_wdata;
  logic [33:0]             map_rx_rdata;
  logic                    map_clear_start;
  logic                    map_clear_busy;

  // Failover and register views
  logic [7:0][1:0]         link_state_seen;
  logic                    walk_running;
  logic [2:0]              survivor;
  logic [15:0]             drain_time;

  // ---------------------------------------------------------------------------
  // Clocks and resets of the top
  // ---------------------------------------------------------------------------

  rpl_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  rpl_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  rpl_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rpl_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Chains of the top's own flip-flops are connected by scan insertion
  assign scan_out[287:256] = '0;

  // ---------------------------------------------------------------------------
  // Sublinks
  // ---------------------------------------------------------------------------

  rpl_sublink u_sublink0 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane0_rx_clk),
    .lane1_rx_clk           (lane1_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane0_rx_rst_n),
    .lane1_rx_rst_n         (lane1_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:0]),
    .scan_out               (scan_out[31:0]),

    .phy_rx0_data           (phy_rx0_data),
    .phy_rx0_valid          (phy_rx0_valid),
    .phy_rx1_data           (phy_rx1_data),
    .phy_rx1_valid          (phy_rx1_valid),
    .phy_tx0_data           (phy_tx0_data),
    .phy_tx1_data           (phy_tx1_data),

    .sw_tx_data             (sw_tx0_data),
    .sw_tx_valid            (sw_tx0_valid),
    .sw_tx_last             (sw_tx0_last),
    .sw_tx_ready            (sw_tx0_ready),
    .sw_rx_data             (sw_rx0_data),
    .sw_rx_valid            (sw_rx0_valid),
    .sw_rx_last             (sw_rx0_last),
    .sw_rx_ready            (sw_rx0_ready),

    .cfg_sublink_id         (3'd0),
    .cfg_enable             (cfg_enable[0]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[0]),
    .ram_write              (ram_write[0]),
    .ram_addr               (ram_addr[0]),
    .ram_wdata              (ram_wdata[0]),
    .ram_rvalid             (ram_rvalid[0]),
    .mig_in_valid           (mig_in_valid[0]),
    .ram_rdata              (ram_rdata[0]),

    .mig_ready              (mig_ready[0]),
    .mig_port_busy          (mig_port_busy[0]),
    .mig_target             (mig_target[0]),
    .mig_hold               (mig_hold[0]),

    .psn_req                (psn_req[0]),
    .psn_gnt                (psn_gnt[0]),
    .psn_gnt_count          (psn_gnt_count[0]),
    .psn_enter              (psn_enter[0]),
    .psn_enter_psn          (psn_enter_psn[0]),
    .psn_enter_slot         (psn_enter_slot[0]),
    .psn_enter_ssn          (psn_enter_ssn[0]),
    .psn_release            (psn_release[0]),
    .psn_release_psn        (psn_release_psn[0]),

    .map_write              (map_write[0]),
    .map_lookup             (map_lookup[0]),
    .map_psn                (map_psn[0]),
    .map_lookup_done        (map_lookup_done[0]),
    .map_lookup_hit         (map_lookup_hit[0]),

    .link_state             (link_state[0]),
    .link_rx_streams        (link_rx_streams[0]),
    .link_origin_busy       (link_origin_busy[0]),
    .link_return_ok         (link_return_ok[0]),
    .link_return_clean      (link_return_clean[0]),
    .link_stream_held       (link_stream_held[0]),
    .link_force_down        (link_force_down[0]),
    .link_restart_seen      (link_restart_seen[0]),
    .link_restart_clear     (link_restart_clear[0]),

    .evt_flit_tx            (evt_flit_tx[0]),
    .evt_flit_rx            (evt_flit_rx[0]),
    .evt_replay             (evt_replay[0]),
    .evt_crc_error          (evt_crc_error[0]),
    .evt_down               (evt_down[0]),
    .evt_frame_error        (evt_frame_error[0]),
    .evt_replay_cycles      (evt_replay_cycles[0])
  );

  rpl_sublink u_sublink1 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane2_rx_clk),
    .lane1_rx_clk           (lane3_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane2_rx_rst_n),
    .lane1_rx_rst_n         (lane3_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[63:32]),
    .scan_out               (scan_out[63:32]),

    .phy_rx0_data           (phy_rx2_data),
    .phy_rx0_valid          (phy_rx2_valid),
    .phy_rx1_data           (phy_rx3_data),
    .phy_rx1_valid          (phy_rx3_valid),
    .phy_tx0_data           (phy_tx2_data),
    .phy_tx1_data           (phy_tx3_data),

    .sw_tx_data             (sw_tx1_data),
    .sw_tx_valid            (sw_tx1_valid),
    .sw_tx_last             (sw_tx1_last),
    .sw_tx_ready            (sw_tx1_ready),
    .sw_rx_data             (sw_rx1_data),
    .sw_rx_valid            (sw_rx1_valid),
    .sw_rx_last             (sw_rx1_last),
    .sw_rx_ready            (sw_rx1_ready),

    .cfg_sublink_id         (3'd1),
    .cfg_enable             (cfg_enable[1]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[1]),
    .ram_write              (ram_write[1]),
    .ram_addr               (ram_addr[1]),
    .ram_wdata              (ram_wdata[1]),
    .ram_rvalid             (ram_rvalid[1]),
    .mig_in_valid           (mig_in_valid[1]),
    .ram_rdata              (ram_rdata[1]),

    .mig_ready              (mig_ready[1]),
    .mig_port_busy          (mig_port_busy[1]),
    .mig_target             (mig_target[1]),
    .mig_hold               (mig_hold[1]),

    .psn_req                (psn_req[1]),
    .psn_gnt                (psn_gnt[1]),
    .psn_gnt_count          (psn_gnt_count[1]),
    .psn_enter              (psn_enter[1]),
    .psn_enter_psn          (psn_enter_psn[1]),
    .psn_enter_slot         (psn_enter_slot[1]),
    .psn_enter_ssn          (psn_enter_ssn[1]),
    .psn_release            (psn_release[1]),
    .psn_release_psn        (psn_release_psn[1]),

    .map_write              (map_write[1]),
    .map_lookup             (map_lookup[1]),
    .map_psn                (map_psn[1]),
    .map_lookup_done        (map_lookup_done[1]),
    .map_lookup_hit         (map_lookup_hit[1]),

    .link_state             (link_state[1]),
    .link_rx_streams        (link_rx_streams[1]),
    .link_origin_busy       (link_origin_busy[1]),
    .link_return_ok         (link_return_ok[1]),
    .link_return_clean      (link_return_clean[1]),
    .link_stream_held       (link_stream_held[1]),
    .link_force_down        (link_force_down[1]),
    .link_restart_seen      (link_restart_seen[1]),
    .link_restart_clear     (link_restart_clear[1]),

    .evt_flit_tx            (evt_flit_tx[1]),
    .evt_flit_rx            (evt_flit_rx[1]),
    .evt_replay             (evt_replay[1]),
    .evt_crc_error          (evt_crc_error[1]),
    .evt_down               (evt_down[1]),
    .evt_frame_error        (evt_frame_error[1]),
    .evt_replay_cycles      (evt_replay_cycles[1])
  );

  rpl_sublink u_sublink2 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane4_rx_clk),
    .lane1_rx_clk           (lane5_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane4_rx_rst_n),
    .lane1_rx_rst_n         (lane5_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[95:64]),
    .scan_out               (scan_out[95:64]),

    .phy_rx0_data           (phy_rx4_data),
    .phy_rx0_valid          (phy_rx4_valid),
    .phy_rx1_data           (phy_rx5_data),
    .phy_rx1_valid          (phy_rx5_valid),
    .phy_tx0_data           (phy_tx4_data),
    .phy_tx1_data           (phy_tx5_data),

    .sw_tx_data             (sw_tx2_data),
    .sw_tx_valid            (sw_tx2_valid),
    .sw_tx_last             (sw_tx2_last),
    .sw_tx_ready            (sw_tx2_ready),
    .sw_rx_data             (sw_rx2_data),
    .sw_rx_valid            (sw_rx2_valid),
    .sw_rx_last             (sw_rx2_last),
    .sw_rx_ready            (sw_rx2_ready),

    .cfg_sublink_id         (3'd2),
    .cfg_enable             (cfg_enable[2]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[2]),
    .ram_write              (ram_write[2]),
    .ram_addr               (ram_addr[2]),
    .ram_wdata              (ram_wdata[2]),
    .ram_rvalid             (ram_rvalid[2]),
    .mig_in_valid           (mig_in_valid[2]),
    .ram_rdata              (ram_rdata[2]),

    .mig_ready              (mig_ready[2]),
    .mig_port_busy          (mig_port_busy[2]),
    .mig_target             (mig_target[2]),
    .mig_hold               (mig_hold[2]),

    .psn_req                (psn_req[2]),
    .psn_gnt                (psn_gnt[2]),
    .psn_gnt_count          (psn_gnt_count[2]),
    .psn_enter              (psn_enter[2]),
    .psn_enter_psn          (psn_enter_psn[2]),
    .psn_enter_slot         (psn_enter_slot[2]),
    .psn_enter_ssn          (psn_enter_ssn[2]),
    .psn_release            (psn_release[2]),
    .psn_release_psn        (psn_release_psn[2]),

    .map_write              (map_write[2]),
    .map_lookup             (map_lookup[2]),
    .map_psn                (map_psn[2]),
    .map_lookup_done        (map_lookup_done[2]),
    .map_lookup_hit         (map_lookup_hit[2]),

    .link_state             (link_state[2]),
    .link_rx_streams        (link_rx_streams[2]),
    .link_origin_busy       (link_origin_busy[2]),
    .link_return_ok         (link_return_ok[2]),
    .link_return_clean      (link_return_clean[2]),
    .link_stream_held       (link_stream_held[2]),
    .link_force_down        (link_force_down[2]),
    .link_restart_seen      (link_restart_seen[2]),
    .link_restart_clear     (link_restart_clear[2]),

    .evt_flit_tx            (evt_flit_tx[2]),
    .evt_flit_rx            (evt_flit_rx[2]),
    .evt_replay             (evt_replay[2]),
    .evt_crc_error          (evt_crc_error[2]),
    .evt_down               (evt_down[2]),
    .evt_frame_error        (evt_frame_error[2]),
    .evt_replay_cycles      (evt_replay_cycles[2])
  );

  rpl_sublink u_sublink3 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane6_rx_clk),
    .lane1_rx_clk           (lane7_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane6_rx_rst_n),
    .lane1_rx_rst_n         (lane7_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[127:96]),
    .scan_out               (scan_out[127:96]),

    .phy_rx0_data           (phy_rx6_data),
    .phy_rx0_valid          (phy_rx6_valid),
    .phy_rx1_data           (phy_rx7_data),
    .phy_rx1_valid          (phy_rx7_valid),
    .phy_tx0_data           (phy_tx6_data),
    .phy_tx1_data           (phy_tx7_data),

    .sw_tx_data             (sw_tx3_data),
    .sw_tx_valid            (sw_tx3_valid),
    .sw_tx_last             (sw_tx3_last),
    .sw_tx_ready            (sw_tx3_ready),
    .sw_rx_data             (sw_rx3_data),
    .sw_rx_valid            (sw_rx3_valid),
    .sw_rx_last             (sw_rx3_last),
    .sw_rx_ready            (sw_rx3_ready),

    .cfg_sublink_id         (3'd3),
    .cfg_enable             (cfg_enable[3]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[3]),
    .ram_write              (ram_write[3]),
    .ram_addr               (ram_addr[3]),
    .ram_wdata              (ram_wdata[3]),
    .ram_rvalid             (ram_rvalid[3]),
    .mig_in_valid           (mig_in_valid[3]),
    .ram_rdata              (ram_rdata[3]),

    .mig_ready              (mig_ready[3]),
    .mig_port_busy          (mig_port_busy[3]),
    .mig_target             (mig_target[3]),
    .mig_hold               (mig_hold[3]),

    .psn_req                (psn_req[3]),
    .psn_gnt                (psn_gnt[3]),
    .psn_gnt_count          (psn_gnt_count[3]),
    .psn_enter              (psn_enter[3]),
    .psn_enter_psn          (psn_enter_psn[3]),
    .psn_enter_slot         (psn_enter_slot[3]),
    .psn_enter_ssn          (psn_enter_ssn[3]),
    .psn_release            (psn_release[3]),
    .psn_release_psn        (psn_release_psn[3]),

    .map_write              (map_write[3]),
    .map_lookup             (map_lookup[3]),
    .map_psn                (map_psn[3]),
    .map_lookup_done        (map_lookup_done[3]),
    .map_lookup_hit         (map_lookup_hit[3]),

    .link_state             (link_state[3]),
    .link_rx_streams        (link_rx_streams[3]),
    .link_origin_busy       (link_origin_busy[3]),
    .link_return_ok         (link_return_ok[3]),
    .link_return_clean      (link_return_clean[3]),
    .link_stream_held       (link_stream_held[3]),
    .link_force_down        (link_force_down[3]),
    .link_restart_seen      (link_restart_seen[3]),
    .link_restart_clear     (link_restart_clear[3]),

    .evt_flit_tx            (evt_flit_tx[3]),
    .evt_flit_rx            (evt_flit_rx[3]),
    .evt_replay             (evt_replay[3]),
    .evt_crc_error          (evt_crc_error[3]),
    .evt_down               (evt_down[3]),
    .evt_frame_error        (evt_frame_error[3]),
    .evt_replay_cycles      (evt_replay_cycles[3])
  );

  rpl_sublink u_sublink4 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane8_rx_clk),
    .lane1_rx_clk           (lane9_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane8_rx_rst_n),
    .lane1_rx_rst_n         (lane9_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[159:128]),
    .scan_out               (scan_out[159:128]),

    .phy_rx0_data           (phy_rx8_data),
    .phy_rx0_valid          (phy_rx8_valid),
    .phy_rx1_data           (phy_rx9_data),
    .phy_rx1_valid          (phy_rx9_valid),
    .phy_tx0_data           (phy_tx8_data),
    .phy_tx1_data           (phy_tx9_data),

    .sw_tx_data             (sw_tx4_data),
    .sw_tx_valid            (sw_tx4_valid),
    .sw_tx_last             (sw_tx4_last),
    .sw_tx_ready            (sw_tx4_ready),
    .sw_rx_data             (sw_rx4_data),
    .sw_rx_valid            (sw_rx4_valid),
    .sw_rx_last             (sw_rx4_last),
    .sw_rx_ready            (sw_rx4_ready),

    .cfg_sublink_id         (3'd4),
    .cfg_enable             (cfg_enable[4]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[4]),
    .ram_write              (ram_write[4]),
    .ram_addr               (ram_addr[4]),
    .ram_wdata              (ram_wdata[4]),
    .ram_rvalid             (ram_rvalid[4]),
    .mig_in_valid           (mig_in_valid[4]),
    .ram_rdata              (ram_rdata[4]),

    .mig_ready              (mig_ready[4]),
    .mig_port_busy          (mig_port_busy[4]),
    .mig_target             (mig_target[4]),
    .mig_hold               (mig_hold[4]),

    .psn_req                (psn_req[4]),
    .psn_gnt                (psn_gnt[4]),
    .psn_gnt_count          (psn_gnt_count[4]),
    .psn_enter              (psn_enter[4]),
    .psn_enter_psn          (psn_enter_psn[4]),
    .psn_enter_slot         (psn_enter_slot[4]),
    .psn_enter_ssn          (psn_enter_ssn[4]),
    .psn_release            (psn_release[4]),
    .psn_release_psn        (psn_release_psn[4]),

    .map_write              (map_write[4]),
    .map_lookup             (map_lookup[4]),
    .map_psn                (map_psn[4]),
    .map_lookup_done        (map_lookup_done[4]),
    .map_lookup_hit         (map_lookup_hit[4]),

    .link_state             (link_state[4]),
    .link_rx_streams        (link_rx_streams[4]),
    .link_origin_busy       (link_origin_busy[4]),
    .link_return_ok         (link_return_ok[4]),
    .link_return_clean      (link_return_clean[4]),
    .link_stream_held       (link_stream_held[4]),
    .link_force_down        (link_force_down[4]),
    .link_restart_seen      (link_restart_seen[4]),
    .link_restart_clear     (link_restart_clear[4]),

    .evt_flit_tx            (evt_flit_tx[4]),
    .evt_flit_rx            (evt_flit_rx[4]),
    .evt_replay             (evt_replay[4]),
    .evt_crc_error          (evt_crc_error[4]),
    .evt_down               (evt_down[4]),
    .evt_frame_error        (evt_frame_error[4]),
    .evt_replay_cycles      (evt_replay_cycles[4])
  );

  rpl_sublink u_sublink5 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane10_rx_clk),
    .lane1_rx_clk           (lane11_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane10_rx_rst_n),
    .lane1_rx_rst_n         (lane11_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[191:160]),
    .scan_out               (scan_out[191:160]),

    .phy_rx0_data           (phy_rx10_data),
    .phy_rx0_valid          (phy_rx10_valid),
    .phy_rx1_data           (phy_rx11_data),
    .phy_rx1_valid          (phy_rx11_valid),
    .phy_tx0_data           (phy_tx10_data),
    .phy_tx1_data           (phy_tx11_data),

    .sw_tx_data             (sw_tx5_data),
    .sw_tx_valid            (sw_tx5_valid),
    .sw_tx_last             (sw_tx5_last),
    .sw_tx_ready            (sw_tx5_ready),
    .sw_rx_data             (sw_rx5_data),
    .sw_rx_valid            (sw_rx5_valid),
    .sw_rx_last             (sw_rx5_last),
    .sw_rx_ready            (sw_rx5_ready),

    .cfg_sublink_id         (3'd5),
    .cfg_enable             (cfg_enable[5]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[5]),
    .ram_write              (ram_write[5]),
    .ram_addr               (ram_addr[5]),
    .ram_wdata              (ram_wdata[5]),
    .ram_rvalid             (ram_rvalid[5]),
    .mig_in_valid           (mig_in_valid[5]),
    .ram_rdata              (ram_rdata[5]),

    .mig_ready              (mig_ready[5]),
    .mig_port_busy          (mig_port_busy[5]),
    .mig_target             (mig_target[5]),
    .mig_hold               (mig_hold[5]),

    .psn_req                (psn_req[5]),
    .psn_gnt                (psn_gnt[5]),
    .psn_gnt_count          (psn_gnt_count[5]),
    .psn_enter              (psn_enter[5]),
    .psn_enter_psn          (psn_enter_psn[5]),
    .psn_enter_slot         (psn_enter_slot[5]),
    .psn_enter_ssn          (psn_enter_ssn[5]),
    .psn_release            (psn_release[5]),
    .psn_release_psn        (psn_release_psn[5]),

    .map_write              (map_write[5]),
    .map_lookup             (map_lookup[5]),
    .map_psn                (map_psn[5]),
    .map_lookup_done        (map_lookup_done[5]),
    .map_lookup_hit         (map_lookup_hit[5]),

    .link_state             (link_state[5]),
    .link_rx_streams        (link_rx_streams[5]),
    .link_origin_busy       (link_origin_busy[5]),
    .link_return_ok         (link_return_ok[5]),
    .link_return_clean      (link_return_clean[5]),
    .link_stream_held       (link_stream_held[5]),
    .link_force_down        (link_force_down[5]),
    .link_restart_seen      (link_restart_seen[5]),
    .link_restart_clear     (link_restart_clear[5]),

    .evt_flit_tx            (evt_flit_tx[5]),
    .evt_flit_rx            (evt_flit_rx[5]),
    .evt_replay             (evt_replay[5]),
    .evt_crc_error          (evt_crc_error[5]),
    .evt_down               (evt_down[5]),
    .evt_frame_error        (evt_frame_error[5]),
    .evt_replay_cycles      (evt_replay_cycles[5])
  );

  rpl_sublink u_sublink6 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane12_rx_clk),
    .lane1_rx_clk           (lane13_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane12_rx_rst_n),
    .lane1_rx_rst_n         (lane13_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[223:192]),
    .scan_out               (scan_out[223:192]),

    .phy_rx0_data           (phy_rx12_data),
    .phy_rx0_valid          (phy_rx12_valid),
    .phy_rx1_data           (phy_rx13_data),
    .phy_rx1_valid          (phy_rx13_valid),
    .phy_tx0_data           (phy_tx12_data),
    .phy_tx1_data           (phy_tx13_data),

    .sw_tx_data             (sw_tx6_data),
    .sw_tx_valid            (sw_tx6_valid),
    .sw_tx_last             (sw_tx6_last),
    .sw_tx_ready            (sw_tx6_ready),
    .sw_rx_data             (sw_rx6_data),
    .sw_rx_valid            (sw_rx6_valid),
    .sw_rx_last             (sw_rx6_last),
    .sw_rx_ready            (sw_rx6_ready),

    .cfg_sublink_id         (3'd6),
    .cfg_enable             (cfg_enable[6]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[6]),
    .ram_write              (ram_write[6]),
    .ram_addr               (ram_addr[6]),
    .ram_wdata              (ram_wdata[6]),
    .ram_rvalid             (ram_rvalid[6]),
    .mig_in_valid           (mig_in_valid[6]),
    .ram_rdata              (ram_rdata[6]),

    .mig_ready              (mig_ready[6]),
    .mig_port_busy          (mig_port_busy[6]),
    .mig_target             (mig_target[6]),
    .mig_hold               (mig_hold[6]),

    .psn_req                (psn_req[6]),
    .psn_gnt                (psn_gnt[6]),
    .psn_gnt_count          (psn_gnt_count[6]),
    .psn_enter              (psn_enter[6]),
    .psn_enter_psn          (psn_enter_psn[6]),
    .psn_enter_slot         (psn_enter_slot[6]),
    .psn_enter_ssn          (psn_enter_ssn[6]),
    .psn_release            (psn_release[6]),
    .psn_release_psn        (psn_release_psn[6]),

    .map_write              (map_write[6]),
    .map_lookup             (map_lookup[6]),
    .map_psn                (map_psn[6]),
    .map_lookup_done        (map_lookup_done[6]),
    .map_lookup_hit         (map_lookup_hit[6]),

    .link_state             (link_state[6]),
    .link_rx_streams        (link_rx_streams[6]),
    .link_origin_busy       (link_origin_busy[6]),
    .link_return_ok         (link_return_ok[6]),
    .link_return_clean      (link_return_clean[6]),
    .link_stream_held       (link_stream_held[6]),
    .link_force_down        (link_force_down[6]),
    .link_restart_seen      (link_restart_seen[6]),
    .link_restart_clear     (link_restart_clear[6]),

    .evt_flit_tx            (evt_flit_tx[6]),
    .evt_flit_rx            (evt_flit_rx[6]),
    .evt_replay             (evt_replay[6]),
    .evt_crc_error          (evt_crc_error[6]),
    .evt_down               (evt_down[6]),
    .evt_frame_error        (evt_frame_error[6]),
    .evt_replay_cycles      (evt_replay_cycles[6])
  );

  rpl_sublink u_sublink7 (
    .core_clk               (core_clk),
    .tx_clk                 (tx_clk),
    .scan_clk               (scan_clk),
    .lane0_rx_clk           (lane14_rx_clk),
    .lane1_rx_clk           (lane15_rx_clk),
    .core_rst_n             (core_rst_n),
    .tx_rst_n               (tx_rst_n),
    .lane0_rx_rst_n         (lane14_rx_rst_n),
    .lane1_rx_rst_n         (lane15_rx_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[255:224]),
    .scan_out               (scan_out[255:224]),

    .phy_rx0_data           (phy_rx14_data),
    .phy_rx0_valid          (phy_rx14_valid),
    .phy_rx1_data           (phy_rx15_data),
    .phy_rx1_valid          (phy_rx15_valid),
    .phy_tx0_data           (phy_tx14_data),
    .phy_tx1_data           (phy_tx15_data),

    .sw_tx_data             (sw_tx7_data),
    .sw_tx_valid            (sw_tx7_valid),
    .sw_tx_last             (sw_tx7_last),
    .sw_tx_ready            (sw_tx7_ready),
    .sw_rx_data             (sw_rx7_data),
    .sw_rx_valid            (sw_rx7_valid),
    .sw_rx_last             (sw_rx7_last),
    .sw_rx_ready            (sw_rx7_ready),

    .cfg_sublink_id         (3'd7),
    .cfg_enable             (cfg_enable[7]),
    .cfg_restart            (cfg_restart),

    .ram_req                (ram_req[7]),
    .ram_write              (ram_write[7]),
    .ram_addr               (ram_addr[7]),
    .ram_wdata              (ram_wdata[7]),
    .ram_rvalid             (ram_rvalid[7]),
    .mig_in_valid           (mig_in_valid[7]),
    .ram_rdata              (ram_rdata[7]),

    .mig_ready              (mig_ready[7]),
    .mig_port_busy          (mig_port_busy[7]),
    .mig_target             (mig_target[7]),
    .mig_hold               (mig_hold[7]),

    .psn_req                (psn_req[7]),
    .psn_gnt                (psn_gnt[7]),
    .psn_gnt_count          (psn_gnt_count[7]),
    .psn_enter              (psn_enter[7]),
    .psn_enter_psn          (psn_enter_psn[7]),
    .psn_enter_slot         (psn_enter_slot[7]),
    .psn_enter_ssn          (psn_enter_ssn[7]),
    .psn_release            (psn_release[7]),
    .psn_release_psn        (psn_release_psn[7]),

    .map_write              (map_write[7]),
    .map_lookup             (map_lookup[7]),
    .map_psn                (map_psn[7]),
    .map_lookup_done        (map_lookup_done[7]),
    .map_lookup_hit         (map_lookup_hit[7]),

    .link_state             (link_state[7]),
    .link_rx_streams        (link_rx_streams[7]),
    .link_origin_busy       (link_origin_busy[7]),
    .link_return_ok         (link_return_ok[7]),
    .link_return_clean      (link_return_clean[7]),
    .link_stream_held       (link_stream_held[7]),
    .link_force_down        (link_force_down[7]),
    .link_restart_seen      (link_restart_seen[7]),
    .link_restart_clear     (link_restart_clear[7]),

    .evt_flit_tx            (evt_flit_tx[7]),
    .evt_flit_rx            (evt_flit_rx[7]),
    .evt_replay             (evt_replay[7]),
    .evt_crc_error          (evt_crc_error[7]),
    .evt_down               (evt_down[7]),
    .evt_frame_error        (evt_frame_error[7]),
    .evt_replay_cycles      (evt_replay_cycles[7])
  );

  // ---------------------------------------------------------------------------
  // Replay ports and SRAMs
  // ---------------------------------------------------------------------------

  rpl_replay_port u_replay_port0 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[0]),
    .ram_write    (ram_write[0]),
    .ram_addr     (ram_addr[0]),
    .copy_read    (copy_read[0]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[0]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[0]),
    .sram_write   (replay_write[0]),
    .sram_addr    (replay_addr[0]),
    .sram_rdata   (replay_rdata[0]),
    .read_data    (read_data[0]),
    .ram_rvalid   (ram_rvalid[0]),
    .mig_in_valid (mig_in_valid[0]),
    .ram_rdata    (ram_rdata[0])
  );

  rpl_replay_ram u_replay_ram0 (
    .clk    (core_clock),
    .enable (replay_enable[0]),
    .write  (replay_write[0]),
    .addr   (replay_addr[0]),
    .wdata  (ram_wdata[0]),
    .rdata  (replay_rdata[0])
  );

  rpl_replay_port u_replay_port1 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[1]),
    .ram_write    (ram_write[1]),
    .ram_addr     (ram_addr[1]),
    .copy_read    (copy_read[1]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[1]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[1]),
    .sram_write   (replay_write[1]),
    .sram_addr    (replay_addr[1]),
    .sram_rdata   (replay_rdata[1]),
    .read_data    (read_data[1]),
    .ram_rvalid   (ram_rvalid[1]),
    .mig_in_valid (mig_in_valid[1]),
    .ram_rdata    (ram_rdata[1])
  );

  rpl_replay_ram u_replay_ram1 (
    .clk    (core_clock),
    .enable (replay_enable[1]),
    .write  (replay_write[1]),
    .addr   (replay_addr[1]),
    .wdata  (ram_wdata[1]),
    .rdata  (replay_rdata[1])
  );

  rpl_replay_port u_replay_port2 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[2]),
    .ram_write    (ram_write[2]),
    .ram_addr     (ram_addr[2]),
    .copy_read    (copy_read[2]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[2]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[2]),
    .sram_write   (replay_write[2]),
    .sram_addr    (replay_addr[2]),
    .sram_rdata   (replay_rdata[2]),
    .read_data    (read_data[2]),
    .ram_rvalid   (ram_rvalid[2]),
    .mig_in_valid (mig_in_valid[2]),
    .ram_rdata    (ram_rdata[2])
  );

  rpl_replay_ram u_replay_ram2 (
    .clk    (core_clock),
    .enable (replay_enable[2]),
    .write  (replay_write[2]),
    .addr   (replay_addr[2]),
    .wdata  (ram_wdata[2]),
    .rdata  (replay_rdata[2])
  );

  rpl_replay_port u_replay_port3 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[3]),
    .ram_write    (ram_write[3]),
    .ram_addr     (ram_addr[3]),
    .copy_read    (copy_read[3]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[3]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[3]),
    .sram_write   (replay_write[3]),
    .sram_addr    (replay_addr[3]),
    .sram_rdata   (replay_rdata[3]),
    .read_data    (read_data[3]),
    .ram_rvalid   (ram_rvalid[3]),
    .mig_in_valid (mig_in_valid[3]),
    .ram_rdata    (ram_rdata[3])
  );

  rpl_replay_ram u_replay_ram3 (
    .clk    (core_clock),
    .enable (replay_enable[3]),
    .write  (replay_write[3]),
    .addr   (replay_addr[3]),
    .wdata  (ram_wdata[3]),
    .rdata  (replay_rdata[3])
  );

  rpl_replay_port u_replay_port4 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[4]),
    .ram_write    (ram_write[4]),
    .ram_addr     (ram_addr[4]),
    .copy_read    (copy_read[4]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[4]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[4]),
    .sram_write   (replay_write[4]),
    .sram_addr    (replay_addr[4]),
    .sram_rdata   (replay_rdata[4]),
    .read_data    (read_data[4]),
    .ram_rvalid   (ram_rvalid[4]),
    .mig_in_valid (mig_in_valid[4]),
    .ram_rdata    (ram_rdata[4])
  );

  rpl_replay_ram u_replay_ram4 (
    .clk    (core_clock),
    .enable (replay_enable[4]),
    .write  (replay_write[4]),
    .addr   (replay_addr[4]),
    .wdata  (ram_wdata[4]),
    .rdata  (replay_rdata[4])
  );

  rpl_replay_port u_replay_port5 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[5]),
    .ram_write    (ram_write[5]),
    .ram_addr     (ram_addr[5]),
    .copy_read    (copy_read[5]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[5]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[5]),
    .sram_write   (replay_write[5]),
    .sram_addr    (replay_addr[5]),
    .sram_rdata   (replay_rdata[5]),
    .read_data    (read_data[5]),
    .ram_rvalid   (ram_rvalid[5]),
    .mig_in_valid (mig_in_valid[5]),
    .ram_rdata    (ram_rdata[5])
  );

  rpl_replay_ram u_replay_ram5 (
    .clk    (core_clock),
    .enable (replay_enable[5]),
    .write  (replay_write[5]),
    .addr   (replay_addr[5]),
    .wdata  (ram_wdata[5]),
    .rdata  (replay_rdata[5])
  );

  rpl_replay_port u_replay_port6 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[6]),
    .ram_write    (ram_write[6]),
    .ram_addr     (ram_addr[6]),
    .copy_read    (copy_read[6]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[6]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[6]),
    .sram_write   (replay_write[6]),
    .sram_addr    (replay_addr[6]),
    .sram_rdata   (replay_rdata[6]),
    .read_data    (read_data[6]),
    .ram_rvalid   (ram_rvalid[6]),
    .mig_in_valid (mig_in_valid[6]),
    .ram_rdata    (ram_rdata[6])
  );

  rpl_replay_ram u_replay_ram6 (
    .clk    (core_clock),
    .enable (replay_enable[6]),
    .write  (replay_write[6]),
    .addr   (replay_addr[6]),
    .wdata  (ram_wdata[6]),
    .rdata  (replay_rdata[6])
  );

  rpl_replay_port u_replay_port7 (
    .clk          (core_clock),
    .reset_n_in   (core_reset_n),
    .scan_en      (scan_en),
    .ram_req      (ram_req[7]),
    .ram_write    (ram_write[7]),
    .ram_addr     (ram_addr[7]),
    .copy_read    (copy_read[7]),
    .copy_addr    (copy_addr),
    .bus_deliver_next (bus_deliver_next[7]),
    .bus_data     (bus_data),
    .sram_enable  (replay_enable[7]),
    .sram_write   (replay_write[7]),
    .sram_addr    (replay_addr[7]),
    .sram_rdata   (replay_rdata[7]),
    .read_data    (read_data[7]),
    .ram_rvalid   (ram_rvalid[7]),
    .mig_in_valid (mig_in_valid[7]),
    .ram_rdata    (ram_rdata[7])
  );

  rpl_replay_ram u_replay_ram7 (
    .clk    (core_clock),
    .enable (replay_enable[7]),
    .write  (replay_write[7]),
    .addr   (replay_addr[7]),
    .wdata  (ram_wdata[7]),
    .rdata  (replay_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Port sequence numbers and transmit map
  // ---------------------------------------------------------------------------

  rpl_psn_alloc u_psn_alloc (
    .clk             (core_clock),
    .reset_n_in      (core_reset_n),
    .scan_en         (scan_en),
    .link_state      (link_state_seen),
    .tag_clear       (tag_clear),
    .psn_req         (psn_req),
    .psn_gnt         (psn_gnt),
    .psn_gnt_count   (psn_gnt_count),
    .psn_enter       (psn_enter),
    .psn_enter_psn   (psn_enter_psn),
    .psn_enter_slot  (psn_enter_slot),
    .psn_enter_ssn   (psn_enter_ssn),
    .psn_release     (psn_release),
    .psn_release_psn (psn_release_psn),
    .tag_valid       (tag_valid),
    .tag_owner       (tag_owner),
    .stream_oldest   (stream_oldest),
    .stream_busy     (stream_busy),
    .stream_held     (link_stream_held),
    .owner_busy      (owner_busy),
    .entered         (entered),
    .entered_psn     (entered_psn),
    .walk_read       (walk_read),
    .walk_index      (walk_index),
    .walk_read_taken (walk_read_taken),
    .walk_data_valid (walk_data_valid),
    .walk_data       (walk_data),
    .sram_enable     (map_tx_enable),
    .sram_write      (map_tx_write),
    .sram_addr       (map_tx_addr),
    .sram_wdata      (map_tx_wdata),
    .sram_rdata      (map_tx_rdata)
  );

  rpl_map_ram u_map_tx (
    .clk    (core_clock),
    .enable (map_tx_enable),
    .write  (map_tx_write),
    .addr   (map_tx_addr),
    .wdata  (map_tx_wdata),
    .rdata  (map_tx_rdata)
  );

  // ---------------------------------------------------------------------------
  // Receive map
  // ---------------------------------------------------------------------------

  rpl_rx_map u_rx_map (
    .clk             (core_clock),
    .reset_n_in      (core_reset_n),
    .scan_en         (scan_en),
    .clear_start     (map_clear_start),
    .clear_busy      (map_clear_busy),
    .map_write       (map_write),
    .map_lookup      (map_lookup),
    .map_psn         (map_psn),
    .map_lookup_done (map_lookup_done),
    .map_lookup_hit  (map_lookup_hit),
    .sram_enable     (map_rx_enable),
    .sram_write      (map_rx_write),
    .sram_addr       (map_rx_addr),
    .sram_wdata      (map_rx_wdata),
    .sram_rdata      (map_rx_rdata)
  );

  rpl_map_ram u_map_rx (
    .clk    (core_clock),
    .enable (map_rx_enable),
    .write  (map_rx_write),
    .addr   (map_rx_addr),
    .wdata  (map_rx_wdata),
    .rdata  (map_rx_rdata)
  );

  // ---------------------------------------------------------------------------
  // Failover
  // ---------------------------------------------------------------------------

  rpl_failover u_failover (
    .clk                (core_clock),
    .reset_n_in         (core_reset_n),
    .scan_en            (scan_en),
    .link_state         (link_state),
    .mig_ready          (mig_ready),
    .mig_port_busy      (mig_port_busy),
    .link_rx_streams    (link_rx_streams),
    .link_restart_seen  (link_restart_seen),
    .link_restart_clear (link_restart_clear),
    .evt_flit_rx        (evt_flit_rx),
    .drain_time         (drain_time),
    .tag_valid          (tag_valid),
    .tag_owner          (tag_owner),
    .stream_oldest      (stream_oldest),
    .stream_busy        (stream_busy),
    .owns               (owner_busy),
    .entered            (entered),
    .entered_psn        (entered_psn),
    .tag_clear          (tag_clear),
    .walk_read          (walk_read),
    .walk_index         (walk_index),
    .walk_read_taken    (walk_read_taken),
    .walk_data_valid    (walk_data_valid),
    .walk_data          (walk_data),
    .map_clear_start    (map_clear_start),
    .map_clear_busy     (map_clear_busy),
    .copy_read          (copy_read),
    .copy_addr          (copy_addr),
    .read_data          (read_data),
    .bus_deliver_next   (bus_deliver_next),
    .bus_data           (bus_data),
    .mig_target         (mig_target),
    .mig_hold           (mig_hold),
    .link_origin_busy   (link_origin_busy),
    .link_return_ok     (link_return_ok),
    .link_return_clean  (link_return_clean),
    .link_force_down    (link_force_down),
    .cfg_restart        (cfg_restart),
    .link_state_seen    (link_state_seen),
    .walk_running       (walk_running),
    .survivor           (survivor)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  rpl_apb_regs u_apb_regs (
    .apb_clk           (apb_clock),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .core_clk          (core_clock),
    .core_reset_n_in   (core_reset_n),
    .scan_en           (scan_en),
    .evt_flit_tx       (evt_flit_tx),
    .evt_flit_rx       (evt_flit_rx),
    .evt_replay        (evt_replay),
    .evt_crc_error     (evt_crc_error),
    .evt_down          (evt_down),
    .evt_frame_error   (evt_frame_error),
    .evt_replay_cycles (evt_replay_cycles),
    .link_state        (link_state_seen),
    .walk_running      (walk_running),
    .restart_pending   (cfg_restart),
    .survivor          (survivor),
    .cfg_enable        (cfg_enable),
    .drain_time        (drain_time)
  );

endmodule
