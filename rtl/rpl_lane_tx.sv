// ============================================================================
// rpl_lane_tx.sv : lockstep FIFO read, markers, PHY registers
// ============================================================================

module rpl_lane_tx
  import rpl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Transmit FIFOs
  input  logic [128:0] lane0_word,
  input  logic         lane0_ready,
  input  logic [3:0]   lane0_level,
  input  logic [128:0] lane1_word,
  input  logic         lane1_ready,
  input  logic [3:0]   lane1_level,
  output logic         fifo_take,
  input  logic         core_reset_seen,

  // PHY transmit
  output logic [127:0] phy_tx0_data,
  output logic [127:0] phy_tx1_data,

  // Link monitor, transmit clock
  output logic         running,

  // FLITS_TX, toggled by each DATA flit whose last word is sent
  output logic         flit_toggle
);

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  localparam int COUNT_BITS = $clog2(MARKER_INTERVAL) + 1;

  // The count holds the flit words sent since the last marker. The interval
  // is a power of two, so the count's top bit alone marks the marker slot.
  logic [COUNT_BITS-1:0] sent_count;
  logic                  marker_due;
  logic                  both_ready;
  logic                  both_started;
  logic                  heads_start;
  logic                  start;
  logic                  discard;
  logic                  send;
  logic                  underrun;

  assign marker_due  = sent_count[COUNT_BITS-1];
  assign both_ready  = lane0_ready & lane1_ready;
  assign heads_start = lane0_word[128] & lane1_word[128];

  // Bit 128 marks word 0 of a DOWN flit. A restart drops every word ahead of
  // one, because those can be the rest of a flit cut by a flush or whole
  // flits chosen before a tx_clk reset, and none of them may be sent.
  assign start    = !running & both_started & both_ready & heads_start;
  assign discard  = !running & both_started & both_ready & !heads_start;
  assign send     = running & !marker_due & both_ready;
  assign underrun = running & !marker_due & !both_ready;

  assign fifo_take = discard | send;

  // Four words in both FIFOs, counted after this cycle's read and registered
  // to keep the level arithmetic off the PHY register path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      both_started <= 1'b0;
    end else begin
      both_started <= ((lane0_level - {3'd0, fifo_take}) >= 4'd4) & ((lane1_level - {3'd0, fifo_take}) >= 4'd4);
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      sent_count <= '0;
    end else if (start || (running && marker_due)) begin
      running    <= 1'b1;
      sent_count <= '0;
    end else if (underrun) begin
      running    <= 1'b0;
    end else if (send) begin
      sent_count <= sent_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // PHY registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start || (running && marker_due)) begin
      phy_tx0_data <= MARKER_LANE0;
      phy_tx1_data <= MARKER_LANE1;
    end else if (send) begin
      phy_tx0_data <= lane0_word[127:0];
      phy_tx1_data <= lane1_word[127:0];
    end else begin
      phy_tx0_data <= '0;
      phy_tx1_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // DATA flits sent
  // --------------------------------------------------------------------------

  // The lane starts at word 0 of a flit and sends whole flits between
  // markers, so the words sent since the start give the word of the flit.
  // Word 0 on lane 0 holds the header, whose type field is bits 2:0.
  logic [2:0] word_index;
  logic       data_flit;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_index <= '0;
    end else if (send) begin
      word_index <= word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send && word_index == 3'd0) begin
      data_flit <= (lane0_word[2:0] == TYPE_DATA);
    end
  end

  // A flit counts once its word 7 is in the PHY registers. The toggle is
  // cleared only while the core reset is seen on this clock, so a tx_clk
  // reset never changes it and no flit is counted that did not leave.
  always_ff @(posedge clk) begin
    if (core_reset_seen) begin
      flit_toggle <= 1'b0;
    end else if (send && word_index == 3'd7 && data_flit) begin
      flit_toggle <= !flit_toggle;
    end
  end

endmodule
