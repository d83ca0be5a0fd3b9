// ============================================================================
// rpl_tx_stage.sv : staging ring of the switch transmit stream
// ============================================================================

module rpl_tx_stage
  import rpl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   cfg_sublink_id,

  // Switch transmit stream
  input  logic [255:0] sw_tx_data,
  input  logic         sw_tx_valid,
  input  logic         sw_tx_last,
  output logic         sw_tx_ready,

  // Link and failover state
  input  logic [1:0]   link_state,
  input  logic         mig_target,
  input  logic         link_stream_held,
  input  logic         link_force_down,
  input  logic         window_full,

  // Port sequence numbers
  output logic         psn_req,
  input  logic         psn_gnt,
  input  logic [12:0]  psn_gnt_count,

  // Transmit pipeline
  output logic         flit_ready,
  output logic         flit_begun,
  output logic [15:0]  flit_psn,
  output logic [255:0] head_word,
  input  logic         take,
  output logic         drop_valid,
  output logic [15:0]  drop_psn,

  // Events
  output logic         evt_frame_error
);

  localparam logic [2:0] LAST_WORD = 3'(FLIT_WORDS - 1);

  logic                  up;
  logic                  ready_q;
  logic                  accept;
  logic                  take_first;
  logic [2:0]            write_index;
  logic [2:0]            write_index_next;
  logic [FLIT_WORDS-1:0] read_select;

  assign up          = (link_state == LINK_UP);
  assign accept      = sw_tx_valid & ready_q;
  assign take_first  = take & read_select[0];

  assign write_index_next = write_index + {2'd0, accept};

  // No word is taken while the core domain is in reset.
  assign sw_tx_ready = ready_q & rst_n;

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  logic [255:0] ring [FLIT_WORDS];

  // The word at the write index takes sw_tx_data in every cycle in which
  // ready is offered, whether or not the word is valid. That slot is free
  // whenever ready is offered, write_index moves only on an accepted word,
  // and a word is read no sooner than the cycle after the flit's last word
  // was accepted, so a word written but not accepted is never read and is
  // overwritten by the next one. The gate enables thus come from registers
  // alone: sw_tx_valid reaches flip-flop inputs only, never a clock gate,
  // whose clock runs ahead of the registers' (design review R33).
  for (genvar word = 0; word < FLIT_WORDS; word++) begin : g_ring
    logic         word_clk;
    logic [255:0] word_data;

    rpl_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (ready_q & (write_index == 3'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= sw_tx_data;
    end

    assign ring[word] = word_data;
  end

  // The head word is picked by a one-hot read pointer, because its select
  // fans out to every bit of the source select.
  always_comb begin
    head_word = '0;
    for (int word = 0; word < FLIT_WORDS; word++) begin
      head_word = head_word | (ring[word] & {256{read_select[word]}});
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy and ready
  // --------------------------------------------------------------------------

  // Ready counts the word taken in this cycle, so the slot it frees is
  // offered at once and the next flit is complete one cycle after the
  // current flit's last word has been sent.
  //
  // Word 7 is taken only once the flit holds its PSN and the window has a
  // free slot, so a whole flit can always enter the window, even after the
  // sublink has gone DOWN. At full rate the grant arrives before word 7 is
  // due, so this costs nothing then.
  logic [3:0] staged;
  logic [3:0] staged_next;
  logic       unstarted;
  logic       granted;
  logic       last_allowed;

  assign staged_next  = staged + {3'd0, accept} - {3'd0, take};
  assign last_allowed = (write_index_next != LAST_WORD) | (granted & !window_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= FLIT_WORDS'(1);
      staged      <= '0;
      unstarted   <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      staged      <= staged_next;
      ready_q     <= up & !mig_target & !link_stream_held & (staged_next < 4'd8) & last_allowed;
      write_index <= write_index_next;
      if (take) begin
        read_select <= {read_select[FLIT_WORDS-2:0], read_select[FLIT_WORDS-1]};
      end
      if (accept && write_index == 3'd0) begin
        unstarted <= 1'b1;
      end else if (take_first) begin
        unstarted <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port sequence number
  // --------------------------------------------------------------------------

  // The request is raised once word 0 of the flit is in, not at word 7,
  // because a grant after the last word would leave the pipeline idle for at
  // least two cycles of every flit.
  //
  // When the sublink leaves UP, a whole flit keeps its PSN and the pipeline
  // parks it in the window. A flit still missing words, or any flit under a
  // port restart, gives its PSN back and waits in the ring.
  logic        whole;
  logic        drop_now;
  logic [12:0] granted_count;

  assign whole    = (unstarted & (write_index == 3'd0)) | (accept & (write_index == LAST_WORD));
  assign drop_now = granted & !up & (link_force_down | !whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted    <= 1'b0;
      psn_req    <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      psn_req    <= up & unstarted & !granted & !psn_gnt;
      drop_valid <= drop_now;
      if (psn_gnt) begin
        granted <= 1'b1;
      end else if (take_first || drop_now) begin
        granted <= 1'b0;
      end
    end
  end

  logic count_clk;

  rpl_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (psn_gnt),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    granted_count <= psn_gnt_count;
  end

  assign flit_psn   = {cfg_sublink_id, granted_count};
  assign drop_psn   = flit_psn;
  assign flit_ready = granted & (staged == 4'd8) & read_select[0];
  assign flit_begun = granted & unstarted;

  // --------------------------------------------------------------------------
  // Framing check
  // --------------------------------------------------------------------------

  logic mismatch;
  logic frame_bad;

  assign mismatch = accept & (sw_tx_last != (write_index == LAST_WORD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bad       <= 1'b0;
      evt_frame_error <= 1'b0;
    end else begin
      evt_frame_error <= 1'b0;
      if (accept && write_index == LAST_WORD) begin
        evt_frame_error <= frame_bad | mismatch;
        frame_bad       <= 1'b0;
      end else if (mismatch) begin
        frame_bad <= 1'b1;
      end
    end
  end

endmodule
