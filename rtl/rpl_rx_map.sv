// ============================================================================
// rpl_rx_map.sv : receive map writes, lookups and clearing
// ============================================================================

module rpl_rx_map (
  input  logic             clk,
  input  logic             reset_n_in,
  input  logic             scan_en,

  // Clearing
  input  logic             clear_start,
  output logic             clear_busy,

  // Partition requests
  input  logic [7:0]       map_write,
  input  logic [7:0]       map_lookup,
  input  logic [7:0][15:0] map_psn,
  output logic [7:0]       map_lookup_done,
  output logic [7:0]       map_lookup_hit,

  // Receive map SRAM
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_addr,
  output logic [33:0]      sram_wdata,
  input  logic [33:0]      sram_rdata
);

  localparam int RECORD_DEPTH = 8;

  logic                              reset_n;
  logic [7:0]                        write_valid;
  logic [7:0]                        lookup_valid;
  logic [7:0][15:0]                  request_psn;

  logic [7:0][1:0]                   queue_count;
  logic [7:0]                        queue_read_ptr;
  logic [7:0]                        queue_write_ptr;
  logic [7:0][1:0][15:0]             queue_entry;
  logic [7:0][1:0]                   queue_entry_clk;
  logic [7:0][1:0]                   queue_entry_valid;
  logic [7:0]                        queue_nonempty;
  logic [7:0]                        queue_full;
  logic [7:0]                        queue_pop;
  logic [7:0][15:0]                  queue_head;
  logic [15:0]                       queue_match;
  logic [15:0]                       write_head;

  logic [7:0]                        pending;
  logic [7:0][15:0]                  pending_psn;
  logic [7:0]                        pending_clk;
  logic [7:0]                        pending_pick;

  logic [3:0]                        record_count;
  logic [2:0]                        record_read_ptr;
  logic [2:0]                        record_write_ptr;
  logic [RECORD_DEPTH-1:0][15:0]     record_entry;
  logic [RECORD_DEPTH-1:0]           record_entry_clk;
  logic [RECORD_DEPTH-1:0]           record_entry_valid;
  logic                              record_push;
  logic                              record_pop;
  logic                              record_room;
  logic [RECORD_DEPTH-1:0]           record_match;
  logic [15:0]                       record_head;

  logic                              stage_a_valid;
  logic [2:0]                        stage_a_part;
  logic [15:0]                       stage_a_psn;
  logic                              stage_a_queued;
  logic                              stage_b_valid;
  logic [2:0]                        stage_b_part;
  logic [15:0]                       stage_b_psn;
  logic                              stage_b_queued;
  logic                              stage_b_hit;

  logic                              any_full;
  logic [7:0]                        write_request;
  logic                              write_go;
  logic [7:0]                        write_upper;
  logic [7:0]                        write_pool;
  logic [7:0]                        write_grant;
  logic [7:0]                        write_after;
  logic                              write_below;
  logic [7:0]                        round_robin;
  logic                              lookup_go;
  logic [7:0]                        lookup_first;
  logic                              lookup_below;
  logic [2:0]                        lookup_choice;
  logic [15:0]                       lookup_psn;
  logic                              record_go;
  logic [7:0]                        clear_addr;

  function automatic logic [7:0] map_index(input logic [15:0] psn);
    return {psn[15:13], psn[4:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  // The synchronized core reset is registered once more here, so that its
  // net to the unit's flip-flops stays inside the unit. The unit therefore
  // enters and leaves reset one core_clk cycle after the synchronizer.
  always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
  end

  // ---------------------------------------------------------------------------
  // Request inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid  <= '0;
      lookup_valid <= '0;
    end else begin
      write_valid  <= map_write;
      lookup_valid <= map_lookup;
    end
  end

  always_ff @(posedge clk) begin
    request_psn <= map_psn;
  end

  // ---------------------------------------------------------------------------
  // Write queues
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < 8; part++) begin : gen_queue

    logic push;

    assign push = write_valid[part] & ~clear_busy;

    always_ff @(posedge clk) begin
      if (!reset_n || clear_busy) begin
        queue_count[part]     <= '0;
        queue_read_ptr[part]  <= 1'b0;
        queue_write_ptr[part] <= 1'b0;
      end else begin
        queue_count[part] <= queue_count[part] + {1'b0, push} - {1'b0, queue_pop[part]};
        if (push) begin
          queue_write_ptr[part] <= ~queue_write_ptr[part];
        end
        if (queue_pop[part]) begin
          queue_read_ptr[part] <= ~queue_read_ptr[part];
        end
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry

      localparam logic ENTRY = 1'(entry);

      rpl_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push & (queue_write_ptr[part] == ENTRY)),
        .scan_en   (scan_en),
        .gated_clk (queue_entry_clk[part][entry])
      );

      always_ff @(posedge queue_entry_clk[part][entry]) begin
        queue_entry[part][entry] <= request_psn[part];
      end

      assign queue_entry_valid[part][entry] = queue_count[part][1] | (queue_count[part][0] & (queue_read_ptr[part] == ENTRY));
      assign queue_match[part * 2 + entry]  = queue_entry_valid[part][entry] & (queue_entry[part][entry] == stage_a_psn);

    end

    assign queue_nonempty[part] = queue_count[part] != 2'd0;
    assign queue_full[part]     = queue_count[part][1];
    assign queue_head[part]     = queue_entry[part][queue_read_ptr[part]];
    assign queue_pop[part]      = write_go & write_grant[part];

  end

  // ---------------------------------------------------------------------------
  // Pending lookups
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < 8; part++) begin : gen_pending

    rpl_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (lookup_valid[part]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk[part])
    );

    always_ff @(posedge pending_clk[part]) begin
      pending_psn[part] <= request_psn[part];
    end

  end

  // While the map is cleared every lookup is answered as a hit, so that a
  // flit from before a restart is dropped instead of being recorded.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending         <= '0;
      map_lookup_done <= '0;
      map_lookup_hit  <= '0;
    end else begin
      for (int part = 0; part < 8; part++) begin
        map_lookup_done[part] <= 1'b0;
        map_lookup_hit[part]  <= 1'b0;
        if (clear_busy && pending[part]) begin
          map_lookup_done[part] <= 1'b1;
          map_lookup_hit[part]  <= 1'b1;
        end
        if (stage_b_valid && stage_b_part == part[2:0]) begin
          map_lookup_done[part] <= 1'b1;
          map_lookup_hit[part]  <= stage_b_hit;
        end
        if (lookup_valid[part]) begin
          pending[part] <= 1'b1;
        end else if (pending_pick[part] || clear_busy) begin
          pending[part] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Records of missed lookups
  // ---------------------------------------------------------------------------

  // A lookup is started only when its record has room, counting the two
  // lookups that may still be in flight.
  assign record_room = ({1'b0, record_count} + {4'd0, stage_a_valid} + {4'd0, stage_b_valid}) < 5'(RECORD_DEPTH);
  assign record_push = stage_b_valid & ~stage_b_hit & ~clear_busy;
  assign record_pop  = record_go;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_busy) begin
      record_count     <= '0;
      record_read_ptr  <= '0;
      record_write_ptr <= '0;
    end else begin
      record_count <= record_count + {3'd0, record_push} - {3'd0, record_pop};
      if (record_push) begin
        record_write_ptr <= record_write_ptr + 3'd1;
      end
      if (record_pop) begin
        record_read_ptr <= record_read_ptr + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : gen_record

    localparam logic [2:0] ENTRY = 3'(entry);

    rpl_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_push & (record_write_ptr == ENTRY)),
      .scan_en   (scan_en),
      .gated_clk (record_entry_clk[entry])
    );

    always_ff @(posedge record_entry_clk[entry]) begin
      record_entry[entry] <= stage_b_psn;
    end

    assign record_entry_valid[entry] = ({1'b0, ENTRY - record_read_ptr} < record_count);
    assign record_match[entry]       = record_entry_valid[entry] & (record_entry[entry] == stage_a_psn);

  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // A lookup goes ahead of queued writes, except that a full queue is served
  // first. Writes cannot be held back, so a full queue must never be passed.
  // Both choices are kept one-hot, so that they select the PSN without a
  // chain of binary muxes. round_robin marks the queues above the one served
  // last, and the write goes to the lowest marked queue that asks, or else
  // to the lowest queue that asks.
  always_comb begin
    any_full      = |queue_full;
    write_request = any_full ? queue_full : queue_nonempty;

    lookup_below  = 1'b0;
    lookup_choice = '0;
    for (int part = 0; part < 8; part++) begin
      lookup_first[part] = pending[part] & ~lookup_below;
      lookup_below       = lookup_below | pending[part];
      lookup_choice      = lookup_choice | ({3{lookup_first[part]}} & part[2:0]);
    end
    lookup_go    = |pending & record_room & ~any_full & ~clear_busy;
    pending_pick = {8{lookup_go}} & lookup_first;

    record_go = (record_count != 4'd0) & ~any_full & ~lookup_go & ~clear_busy;

    write_upper = write_request & round_robin;
    write_pool  = (write_upper != 8'd0) ? write_upper : write_request;
    write_below = 1'b0;
    for (int part = 0; part < 8; part++) begin
      write_grant[part] = write_pool[part] & ~write_below;
      write_after[part] = write_below;
      write_below       = write_below | write_pool[part];
    end
    write_go = (|write_request) & ~lookup_go & ~record_go & ~clear_busy;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= '0;
    end else if (write_go) begin
      round_robin <= write_after;
    end
  end

  always_comb begin
    lookup_psn = '0;
    write_head = '0;
    for (int part = 0; part < 8; part++) begin
      lookup_psn = lookup_psn | ({16{lookup_first[part]}} & pending_psn[part]);
      write_head = write_head | ({16{write_grant[part]}} & queue_head[part]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup pipeline
  // ---------------------------------------------------------------------------

  // Stage A checks the queues while the SRAM is read. The lookup one stage
  // ahead has not reached the records yet, so it is compared directly.
  assign stage_a_queued = (stage_b_valid & (stage_b_psn == stage_a_psn)) | (|queue_match) | (|record_match);

  assign stage_b_hit = stage_b_queued | (sram_rdata[16] & (sram_rdata[15:0] == stage_b_psn));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= lookup_go;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_part   <= lookup_choice;
    stage_a_psn    <= lookup_psn;
    stage_b_part   <= stage_a_part;
    stage_b_psn    <= stage_a_psn;
    stage_b_queued <= stage_a_queued;
  end

  // ---------------------------------------------------------------------------
  // Clearing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n || clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else begin
      if (clear_addr == 8'd255) begin
        clear_busy <= 1'b0;
      end
      if (clear_busy) begin
        clear_addr <= clear_addr + 8'd1;
      end else begin
        clear_addr <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= clear_busy | lookup_go | record_go | write_go;
      sram_write  <= clear_busy | record_go | write_go;
    end
  end

  assign record_head = record_entry[record_read_ptr];

  always_ff @(posedge clk) begin
    if (clear_busy) begin
      sram_addr  <= clear_addr;
      sram_wdata <= '0;
    end else if (lookup_go) begin
      sram_addr  <= map_index(lookup_psn);
      sram_wdata <= '0;
    end else if (record_go) begin
      sram_addr  <= map_index(record_head);
      sram_wdata <= {17'd0, 1'b1, record_head};
    end else begin
      sram_addr  <= map_index(write_head);
      sram_wdata <= {17'd0, 1'b1, write_head};
    end
  end

endmodule
