// ============================================================================
// rpl_tx_fifo.sv : core to transmit clock FIFO
// ============================================================================

module rpl_tx_fifo (
  // Write side, core clock
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [128:0] write_data,
  output logic         write_full,
  output logic         write_resetting,

  // Read side, transmit clock
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         read_take,
  output logic [128:0] read_data,
  output logic         read_ready,
  output logic [3:0]   read_level,
  output logic         read_write_reset,

  // Test
  input  logic         scan_en
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  // A reset on either side raises that side's request, which stays up until
  // the other side has seen it, so even a reset shorter than a cycle of the
  // other clock flushes both sides. Each side runs again only when neither
  // request is up and its own has been seen to fall.
  logic write_request;
  logic read_request;
  logic write_request_seen;
  logic read_request_seen;
  logic write_acknowledge;
  logic read_acknowledge;
  logic write_running;
  logic read_running;

  rpl_sync u_write_request_sync (
    .clk      (read_clk),
    .data_in  (write_request),
    .data_out (write_request_seen)
  );

  rpl_sync u_read_request_sync (
    .clk      (write_clk),
    .data_in  (read_request),
    .data_out (read_request_seen)
  );

  rpl_sync u_write_acknowledge_sync (
    .clk      (write_clk),
    .data_in  (write_request_seen),
    .data_out (write_acknowledge)
  );

  rpl_sync u_read_acknowledge_sync (
    .clk      (read_clk),
    .data_in  (read_request_seen),
    .data_out (read_acknowledge)
  );

  // The write side's reset as each side sees it: up from the first write_clk
  // edge in reset until the read side has seen the request fall.
  assign write_resetting  = write_request | write_acknowledge;
  assign read_write_reset = write_request_seen;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_request <= 1'b1;
      write_running <= 1'b0;
    end else begin
      if (write_acknowledge) begin
        write_request <= 1'b0;
      end
      write_running <= !write_request & !write_acknowledge & !read_request_seen;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_running <= 1'b0;
    end else begin
      if (read_acknowledge) begin
        read_request <= 1'b0;
      end
      read_running <= !read_request & !read_acknowledge & !write_request_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer crossing
  // --------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_count_seen;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    rpl_sync u_read_pointer_sync (
      .clk      (write_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  assign read_count_seen[3] = read_gray_synced[3];
  assign read_count_seen[2] = read_count_seen[3] ^ read_gray_synced[2];
  assign read_count_seen[1] = read_count_seen[2] ^ read_gray_synced[1];
  assign read_count_seen[0] = read_count_seen[1] ^ read_gray_synced[0];

  // --------------------------------------------------------------------------
  // Write pointer and full flag
  // --------------------------------------------------------------------------

  // Full is registered from the pointer after this cycle's write and the
  // read pointer as last seen, so it can only be pessimistic.
  logic       push;
  logic [3:0] write_count;
  logic [3:0] write_count_after;
  logic [3:0] write_gray;

  assign push              = write_valid & !write_full;
  assign write_count_after = write_count + {3'd0, push};

  always_ff @(posedge write_clk) begin
    if (!write_running) begin
      write_count <= '0;
      write_gray  <= '0;
      write_full  <= 1'b1;
    end else begin
      write_count <= write_count_after;
      write_gray  <= write_count_after ^ (write_count_after >> 1);
      write_full  <= (write_count_after[3] != read_count_seen[3]) & (write_count_after[2:0] == read_count_seen[2:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [128:0] stored [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [128:0] entry_word;

    rpl_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (write_running & push & (write_count[2:0] == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign stored[entry] = entry_word;
  end

  // --------------------------------------------------------------------------
  // Write pointer crossing
  // --------------------------------------------------------------------------

  logic [3:0] write_gray_synced;
  logic [3:0] write_count_seen;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    rpl_sync u_write_pointer_sync (
      .clk      (read_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  assign write_count_seen[3] = write_gray_synced[3];
  assign write_count_seen[2] = write_count_seen[3] ^ write_gray_synced[2];
  assign write_count_seen[1] = write_count_seen[2] ^ write_gray_synced[1];
  assign write_count_seen[0] = write_count_seen[1] ^ write_gray_synced[0];

  // --------------------------------------------------------------------------
  // Read pointer and level
  // --------------------------------------------------------------------------

  // A one-hot copy of the read pointer selects the entry, which keeps the
  // storage to PHY register crossing short.
  logic [3:0]       read_count;
  logic [3:0]       read_count_next;
  logic [DEPTH-1:0] read_select;

  // The Gray codes are compared directly for a word to read, because that
  // flag steers every PHY register bit.
  assign read_count_next = read_count + 4'd1;
  assign read_level      = read_running ? (write_count_seen - read_count) : 4'd0;
  assign read_ready      = read_running & (write_gray_synced != read_gray);

  always_ff @(posedge read_clk) begin
    if (!read_running) begin
      read_count  <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_take) begin
      read_count  <= read_count_next;
      read_gray   <= read_count_next ^ (read_count_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (stored[entry] & {129{read_select[entry]}});
    end
  end

endmodule
