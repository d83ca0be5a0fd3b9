// ============================================================================
// rpl_psn_alloc.sv : port sequence grants, in-flight tags, transmit map
// ============================================================================

module rpl_psn_alloc
  import rpl_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n_in,
  input  logic              scan_en,

  // Link view
  input  logic [7:0][1:0]   link_state,
  input  logic              tag_clear,

  // Grants
  input  logic [7:0]        psn_req,
  output logic [7:0]        psn_gnt,
  output logic [7:0][12:0]  psn_gnt_count,

  // Enter and release
  input  logic [7:0]        psn_enter,
  input  logic [7:0][15:0]  psn_enter_psn,
  input  logic [7:0][4:0]   psn_enter_slot,
  input  logic [7:0][7:0]   psn_enter_ssn,
  input  logic [7:0]        psn_release,
  input  logic [7:0][15:0]  psn_release_psn,

  // Tag view
  output logic [255:0]      tag_valid,
  output logic [255:0][2:0] tag_owner,
  output logic [7:0][4:0]   stream_oldest,
  output logic [7:0]        stream_busy,
  output logic [7:0]        stream_held,
  output logic [7:0]        owner_busy,
  output logic [7:0]        entered,
  output logic [7:0][15:0]  entered_psn,

  // Walk read of the map
  input  logic              walk_read,
  input  logic [7:0]        walk_index,
  output logic              walk_read_taken,
  output logic              walk_data_valid,
  output logic [33:0]       walk_data,

  // Transmit map SRAM
  output logic              sram_enable,
  output logic              sram_write,
  output logic [7:0]        sram_addr,
  output logic [33:0]       sram_wdata,
  input  logic [33:0]       sram_rdata
);

  // Map entry fields below the two spare bits
  localparam int ENTRY_BITS = 29;

  logic                            reset_n;
  logic [7:0]                      link_up;
  logic [7:0]                      grant;
  logic [7:0]                      grant_open;
  logic [7:0]                      slot_free;
  logic [7:0][12:0]                count;
  logic [7:0]                      count_clk;

  logic [7:0]                      enter_valid;
  logic [7:0][15:0]                enter_psn;
  logic [7:0][7:0]                 enter_index;
  logic [7:0][2:0]                 enter_stream;
  logic [7:0][4:0]                 enter_slot;
  logic [7:0][7:0]                 enter_ssn;
  logic [7:0]                      release_valid;
  logic [7:0][15:0]                release_psn;
  logic [7:0][7:0]                 release_index;

  logic [255:0]                    tag_granted;
  logic [255:0]                    tag_entering;
  logic [255:0]                    tag_releasing;
  logic [255:0][2:0]               tag_enter_owner;
  logic [255:0][7:0]               tag_owner_is;
  logic [7:0]                      owner_any;
  logic [7:0]                      owner_update;
  logic [7:0]                      owner_clk;

  logic [7:0][1:0]                 queue_count;
  logic [7:0]                      queue_read_ptr;
  logic [7:0]                      queue_write_ptr;
  logic [7:0][1:0][ENTRY_BITS-1:0] queue_entry;
  logic [7:0][1:0]                 queue_entry_clk;
  logic [7:0][1:0]                 queue_entry_valid;
  logic [7:0]                      queue_nonempty;
  logic [7:0]                      queue_pop;
  logic [7:0][ENTRY_BITS-1:0]      queue_head;

  logic [23:0]                     queue_conflict;
  logic                            walk_conflict;
  logic [ENTRY_BITS-1:0]           write_head;
  logic                            walk_go;
  logic                            write_go;
  logic                            write_hold;
  logic [7:0]                      write_ready;
  logic [7:0]                      write_upper;
  logic [7:0]                      write_pool;
  logic [7:0]                      write_next;
  logic [7:0]                      write_grant;
  logic [7:0]                      write_after;
  logic                            write_below;
  logic [2:0]                      write_choice;
  logic [7:0]                      round_robin;
  logic                            read_stage;

  function automatic logic [7:0] tag_index(input logic [15:0] psn);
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
  // Grants
  // ---------------------------------------------------------------------------

  // A request is ignored in the cycle after its grant, because the
  // partition's registered psn_req has not dropped yet.
  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      link_up[stream] = link_state[stream] == LINK_UP;
      grant[stream]   = psn_req[stream] & ~psn_gnt[stream] & slot_free[stream] & link_up[stream] & ~tag_clear;
    end
  end

  // The count and owner clock gates open on this unit's own registers only.
  // psn_req and link_state come from the partitions over long wires, too late
  // for a gate enable, whose clock runs ahead of the registers behind it (run
  // T28: sublink 6's psn_req into the owner gate, -562.8 ps at SS). The
  // registers behind these gates still load only on a grant or an enter.
  assign grant_open = ~psn_gnt & slot_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      psn_gnt <= '0;
    end else begin
      psn_gnt <= grant;
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : gen_count

    localparam logic [2:0] STREAM = 3'(stream);

    // The slot check is one cycle old. It can only be stale towards busy,
    // since a clear tag of count - 32 becomes valid only by this grant.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_free[stream] <= 1'b0;
      end else begin
        slot_free[stream] <= ~tag_valid[{STREAM, count[stream][4:0]}];
      end
    end

    rpl_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (grant_open[stream] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk[stream])
    );

    always_ff @(posedge count_clk[stream]) begin
      if (!reset_n) begin
        count[stream] <= '0;
      end else if (grant[stream]) begin
        count[stream]         <= count[stream] + 13'd1;
        psn_gnt_count[stream] <= count[stream];
      end
    end

    assign stream_oldest[stream] = count[stream][4:0];

  end

  // ---------------------------------------------------------------------------
  // Enter and release inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enter_valid   <= '0;
      release_valid <= '0;
    end else begin
      enter_valid   <= psn_enter;
      release_valid <= psn_release;
    end
  end

  always_ff @(posedge clk) begin
    enter_psn   <= psn_enter_psn;
    enter_slot  <= psn_enter_slot;
    enter_ssn   <= psn_enter_ssn;
    release_psn <= psn_release_psn;
  end

  assign entered     = enter_valid;
  assign entered_psn = enter_psn;

  for (genvar part = 0; part < 8; part++) begin : gen_index
    assign enter_index[part]   = tag_index(enter_psn[part]);
    assign enter_stream[part]  = enter_psn[part][15:13];
    assign release_index[part] = tag_index(release_psn[part]);
  end

  // ---------------------------------------------------------------------------
  // In-flight tags
  // ---------------------------------------------------------------------------

  for (genvar tag = 0; tag < 256; tag++) begin : gen_tag

    localparam int         STREAM = tag / 32;
    localparam logic [4:0] LOW    = 5'(tag % 32);
    localparam logic [7:0] INDEX  = 8'(tag);

    logic [7:0] release_hit;

    assign tag_granted[tag] = grant[STREAM] & (count[STREAM][4:0] == LOW);

    // A flit enters one window at a time, so at most one partition reports
    // a tag in a cycle and the owner can be OR-encoded.
    always_comb begin
      tag_entering[tag]    = 1'b0;
      tag_enter_owner[tag] = '0;
      for (int part = 0; part < 8; part++) begin
        if (enter_valid[part] && enter_index[part] == INDEX) begin
          tag_entering[tag]    = tag_valid[tag];
          tag_enter_owner[tag] = tag_enter_owner[tag] | part[2:0];
        end
      end
    end

    // Only the owner's release counts
    always_comb begin
      for (int part = 0; part < 8; part++) begin
        tag_owner_is[tag][part] = tag_owner[tag] == part[2:0];
        release_hit[part]       = release_valid[part] & (release_index[part] == INDEX);
      end
    end

    assign tag_releasing[tag] = release_hit[tag_owner[tag]];

  end

  // Enter wins over a release of the same tag
  always_ff @(posedge clk) begin
    if (!reset_n || tag_clear) begin
      tag_valid <= '0;
    end else begin
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_granted[tag]) begin
          tag_valid[tag] <= 1'b1;
        end else if (tag_releasing[tag] && !tag_entering[tag]) begin
          tag_valid[tag] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      owner_update[stream] = grant_open[stream];
      for (int part = 0; part < 8; part++) begin
        if (enter_valid[part] && enter_stream[part] == stream[2:0]) begin
          owner_update[stream] = 1'b1;
        end
      end
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : gen_owner

    localparam logic [2:0] STREAM = 3'(stream);

    rpl_clock_gate u_owner_gate (
      .clk       (clk),
      .enable    (owner_update[stream]),
      .scan_en   (scan_en),
      .gated_clk (owner_clk[stream])
    );

    always_ff @(posedge owner_clk[stream]) begin
      for (int low = 0; low < 32; low++) begin
        if (tag_granted[stream * 32 + low]) begin
          tag_owner[stream * 32 + low] <= STREAM;
        end else if (tag_entering[stream * 32 + low]) begin
          tag_owner[stream * 32 + low] <= tag_enter_owner[stream * 32 + low];
        end
      end
    end

  end

  // Stream and owner summaries
  always_comb begin
    owner_any = '0;
    for (int tag = 0; tag < 256; tag++) begin
      owner_any = owner_any | ({8{tag_valid[tag]}} & tag_owner_is[tag]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_busy <= '0;
      stream_held <= '0;
      owner_busy  <= '0;
    end else begin
      owner_busy <= owner_any;
      for (int stream = 0; stream < 8; stream++) begin
        stream_busy[stream] <= 1'b0;
        stream_held[stream] <= 1'b0;
        for (int low = 0; low < 32; low++) begin
          if (tag_valid[stream * 32 + low]) begin
            stream_busy[stream] <= 1'b1;
          end
          if (tag_valid[stream * 32 + low] && !tag_owner_is[stream * 32 + low][stream]) begin
            stream_held[stream] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit map write queues
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < 8; part++) begin : gen_queue

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[part]     <= '0;
        queue_read_ptr[part]  <= 1'b0;
        queue_write_ptr[part] <= 1'b0;
      end else begin
        queue_count[part] <= queue_count[part] + {1'b0, enter_valid[part]} - {1'b0, queue_pop[part]};
        if (enter_valid[part]) begin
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
        .enable    (enter_valid[part] & (queue_write_ptr[part] == ENTRY)),
        .scan_en   (scan_en),
        .gated_clk (queue_entry_clk[part][entry])
      );

      always_ff @(posedge queue_entry_clk[part][entry]) begin
        queue_entry[part][entry] <= {enter_slot[part], enter_ssn[part], enter_psn[part]};
      end

      assign queue_entry_valid[part][entry]   = queue_count[part][1] | (queue_count[part][0] & (queue_read_ptr[part] == ENTRY));
      assign queue_conflict[part * 3 + entry] = queue_entry_valid[part][entry] & (tag_index(queue_entry[part][entry][15:0]) == walk_index);

    end

    assign queue_nonempty[part]         = queue_count[part] != 2'd0;
    assign queue_head[part]             = queue_entry[part][queue_read_ptr[part]];
    assign queue_pop[part]              = write_go & write_grant[part];
    assign queue_conflict[part * 3 + 2] = enter_valid[part] & (enter_index[part] == walk_index);

  end

  // ---------------------------------------------------------------------------
  // Map access
  // ---------------------------------------------------------------------------

  // A walk read waits while a write to its entry is still queued or about to
  // be, so that it never returns an entry older than the tag it came from.
  assign walk_conflict = |queue_conflict;

  assign walk_go         = walk_read & ~walk_conflict;
  assign walk_read_taken = walk_go;

  // The queue to write is chosen one cycle ahead and held in write_grant, so
  // that the head mux and the SRAM write data start from a register. A queue
  // is ready if it will still hold an entry after this cycle's pop. A walk
  // read keeps the choice, which is then written in the next free cycle.
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      write_ready[part] = enter_valid[part] | queue_count[part][1] | (queue_count[part][0] & ~write_grant[part]);
    end
  end

  // Round robin from the queue after the last one chosen. round_robin marks
  // the queues above it, and the choice is the lowest marked queue that is
  // ready, or else the lowest ready queue.
  always_comb begin
    write_upper = write_ready & round_robin;
    write_pool  = (write_upper != 8'd0) ? write_upper : write_ready;
    write_below = 1'b0;
    for (int part = 0; part < 8; part++) begin
      write_next[part]  = write_pool[part] & ~write_below;
      write_after[part] = write_below;
      write_below       = write_below | write_pool[part];
    end
  end

  assign write_go   = (|write_grant) & ~walk_go;
  assign write_hold = (|write_grant) & walk_go;

  always_comb begin
    write_choice = '0;
    for (int part = 0; part < 8; part++) begin
      write_choice = write_choice | ({3{write_grant[part]}} & part[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      read_stage      <= 1'b0;
      walk_data_valid <= 1'b0;
      write_grant     <= '0;
      round_robin     <= '0;
    end else begin
      sram_enable     <= walk_go | write_go;
      sram_write      <= write_go;
      read_stage      <= walk_go;
      walk_data_valid <= read_stage;
      if (!write_hold) begin
        write_grant <= write_next;
        if (write_ready != 8'd0) begin
          round_robin <= write_after;
        end
      end
    end
  end

  always_comb begin
    write_head = '0;
    for (int part = 0; part < 8; part++) begin
      write_head = write_head | ({ENTRY_BITS{write_grant[part]}} & queue_head[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_go) begin
      sram_addr <= walk_index;
    end else begin
      sram_addr <= tag_index(write_head[15:0]);
    end
    sram_wdata <= {2'b00, write_choice, write_head};
  end

  assign walk_data = sram_rdata;

endmodule
