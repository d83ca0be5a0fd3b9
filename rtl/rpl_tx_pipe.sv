// ============================================================================
// rpl_tx_pipe.sv : window, source select, replay control, stamp
// ============================================================================

module rpl_tx_pipe
  import rpl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_restart,

  // Link monitor
  input  logic [1:0]   link_state,
  input  logic         link_up_start,
  input  logic         peer_init_seen,
  input  logic         window_return,
  input  logic         window_clean,
  input  logic         link_force_down,
  output logic         replay_fail,

  // Staging ring
  input  logic         flit_ready,
  input  logic         flit_begun,
  input  logic [15:0]  flit_psn,
  input  logic [255:0] head_word,
  output logic         take,
  input  logic         drop_valid,
  input  logic [15:0]  drop_psn,
  input  logic         link_stream_held,
  output logic         window_full,

  // Receive side
  input  logic         rx_good,
  input  logic [2:0]   rx_type,
  input  logic [1:0]   rx_ack_kind,
  input  logic [7:0]   rx_ack_ssn,
  input  logic         rx_xoff,
  input  logic [1:0]   stamp_kind,
  input  logic [7:0]   stamp_ssn,
  input  logic         stamp_xoff,
  output logic         stamp_taken,

  // Replay SRAM port
  output logic         ram_req,
  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic         ram_rvalid,
  input  logic [255:0] ram_rdata,

  // Migration
  input  logic         mig_in_valid,
  input  logic         mig_target,
  input  logic         mig_hold,
  output logic         mig_ready,
  output logic         mig_port_busy,

  // Port sequence reports
  output logic         psn_enter,
  output logic [15:0]  psn_enter_psn,
  output logic [4:0]   psn_enter_slot,
  output logic [7:0]   psn_enter_ssn,
  output logic         psn_release,
  output logic [15:0]  psn_release_psn,

  // Events
  output logic         evt_replay,
  output logic [2:0]   evt_replay_cycles,

  // Stamped words
  input  logic         advance,
  output logic         word_valid,
  output logic [2:0]   word_index,
  output logic [255:0] word_data
);

  localparam logic [1:0] SOURCE_CONTROL = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY  = 2'd1;
  localparam logic [1:0] SOURCE_NEW     = 2'd2;
  localparam logic [2:0] QUEUE_WORDS    = 3'd6;
  localparam logic [2:0] QUEUE_LAST     = QUEUE_WORDS - 3'd1;
  localparam logic [2:0] LAST_WORD      = 3'(FLIT_WORDS - 1);
  localparam logic [2:0] REPLAY_FAIL    = 3'(REPLAY_LIMIT);
  localparam logic [9:0] TIMEOUT_LAST   = 10'(ACK_TIMEOUT - 1);

  logic up;
  logic init;

  assign up   = (link_state == LINK_UP);
  assign init = (link_state == LINK_INIT);

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  // Pointers count flits modulo 64, and the slot is the low five bits.
  // Releases chase base one per cycle, so a slot is free again only when its
  // release has been reported.
  logic [5:0] base;
  logic [5:0] next_send;
  logic [5:0] next_write;
  logic [5:0] sent_end;
  logic [5:0] release_pointer;
  logic [7:0] ssn_base;
  logic [7:0] send_ssn;
  logic [7:0] write_ssn;
  logic [5:0] occupied;
  logic       window_claimed;
  logic       send_pending;
  logic       flush_pending;
  logic       resend;
  logic       peer_xoff;
  logic       replay_want;

  assign occupied    = next_write - release_pointer;

  // Both flags lag the pointers by a cycle to keep the compares off the
  // source select. A flit that enters or starts holds the select for its
  // next seven words, so the select never acts on the stale cycle. A whole
  // flit in the staging ring has a slot set aside, which window_claimed
  // counts for moved flits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_full    <= 1'b0;
      window_claimed <= 1'b0;
      send_pending   <= 1'b0;
    end else begin
      window_full    <= occupied[5];
      window_claimed <= occupied[5] | ((occupied[4:0] == 5'd31) & flit_ready);
      send_pending   <= (next_send != next_write);
    end
  end

  // --------------------------------------------------------------------------
  // Slot metadata
  // --------------------------------------------------------------------------

  logic [15:0] slot_psn [WINDOW_FLITS];
  logic [31:0] slot_migrated;
  logic        mig_first;
  logic        start_new;
  logic        park_start;
  logic        park_take;
  logic        enter;
  logic [15:0] enter_psn;

  assign enter     = start_new | mig_first | park_start;
  assign enter_psn = (start_new | park_start) ? flit_psn : ram_rdata[HDR_PSN_LSB +: 16];

  for (genvar slot = 0; slot < WINDOW_FLITS; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_value;

    rpl_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (enter & (next_write[4:0] == 5'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= enter_psn;
    end

    assign slot_psn[slot] = slot_value;
  end

  // A return in place resends every held flit marked migrated.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_migrated <= '0;
    end else if (window_return && !window_clean) begin
      slot_migrated <= '1;
    end else if (enter) begin
      slot_migrated[next_write[4:0]] <= mig_first;
    end
  end

  // --------------------------------------------------------------------------
  // Return queue
  // --------------------------------------------------------------------------

  // Reads are issued only while the queue has room for every word in flight,
  // because the SRAM read cannot stall. reserved counts both.
  logic [2:0]   queue_count;
  logic [2:0]   reserved;
  logic [2:0]   outstanding;
  logic [2:0]   discard;
  logic [2:0]   queue_read_pointer;
  logic [2:0]   queue_write_pointer;
  logic [255:0] queue [QUEUE_WORDS];
  logic [255:0] queue_head;
  logic         queue_ready;
  logic         keep;
  logic         drop;
  logic         flush_now;
  logic         pop;
  logic         read_now;
  logic         queue_push;

  assign keep        = ram_rvalid & (discard == 3'd0);
  assign drop        = ram_rvalid & (discard != 3'd0);
  assign queue_push  = keep & !flush_now;
  assign queue_head  = queue[queue_read_pointer];
  assign queue_ready = (queue_count != 3'd0) & (reserved == QUEUE_WORDS);

  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue
    logic         entry_clk;
    logic [255:0] entry_word;

    rpl_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_write_pointer == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= ram_rdata;
    end

    assign queue[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count         <= '0;
      reserved            <= '0;
      outstanding         <= '0;
      discard             <= '0;
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
    end else if (flush_now) begin
      queue_count         <= '0;
      reserved            <= '0;
      outstanding         <= '0;
      discard             <= discard - {2'd0, drop} + outstanding - {2'd0, keep};
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, pop};
      reserved    <= reserved + {2'd0, read_now} - {2'd0, pop};
      outstanding <= outstanding + {2'd0, read_now} - {2'd0, keep};
      discard     <= discard - {2'd0, drop};
      if (pop) begin
        queue_read_pointer <= (queue_read_pointer == QUEUE_LAST) ? 3'd0 : queue_read_pointer + 3'd1;
      end
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == QUEUE_LAST) ? 3'd0 : queue_write_pointer + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  // A replay flit starts only when six of its words are queued or in flight,
  // and IDLE flits are sent meanwhile. Its later words then arrive one per
  // cycle, so a started replay never starves and the FIFOs see no gap.
  logic        flit_active;
  logic [2:0]  flit_word;
  logic [1:0]  flit_source;
  logic [4:0]  flit_slot;
  logic        boundary;
  logic        start;
  logic        pick_replay;
  logic        pick_new;
  logic        start_replay;
  logic        mid_issue;
  logic        issue;
  logic [2:0]  issue_word;
  logic [1:0]  issue_source;
  logic        new_allowed;
  logic        hold_for_new;
  logic        waited;
  logic        mig_ready_last;
  logic        mig_ready_prior;

  // At full rate the last word of the next flit arrives a cycle after the
  // boundary, so the select waits one cycle for a flit that has begun and
  // holds its PSN rather than send an IDLE flit at once. One cycle per flit
  // still leaves the select faster than the lanes, so the FIFOs never drain.
  assign boundary     = !flit_active;
  assign flush_now    = boundary & flush_pending;
  assign new_allowed  = up & !peer_xoff & !replay_want & !mig_target & !link_stream_held & !window_full;
  assign hold_for_new = new_allowed & !flit_ready & flit_begun & !waited;
  assign start        = boundary & !flush_pending & advance & !hold_for_new;

  assign pick_replay = up & !peer_xoff & replay_want & !mig_hold & !mig_ready_prior & queue_ready;
  assign pick_new    = new_allowed & flit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !boundary) begin
      waited <= 1'b0;
    end else if (advance && hold_for_new) begin
      waited <= 1'b1;
    end
  end

  assign start_replay = start & pick_replay;
  assign start_new    = start & pick_new;

  assign mid_issue    = flit_active & advance & ((flit_source != SOURCE_REPLAY) | (queue_count != 3'd0));
  assign issue        = start | mid_issue;
  assign issue_word   = flit_active ? flit_word : 3'd0;
  assign issue_source = flit_active  ? flit_source :
                        pick_replay  ? SOURCE_REPLAY :
                        pick_new     ? SOURCE_NEW :
                                       SOURCE_CONTROL;

  assign pop        = issue & (issue_source == SOURCE_REPLAY);
  assign take       = (issue & (issue_source == SOURCE_NEW)) | park_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_active <= 1'b0;
      flit_word   <= '0;
      flit_source <= SOURCE_CONTROL;
      flit_slot   <= '0;
    end else if (issue) begin
      flit_active <= (issue_word != LAST_WORD);
      flit_word   <= issue_word + 3'd1;
      if (start) begin
        flit_source <= issue_source;
        flit_slot   <= next_write[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  // Receiver fields are added one stage later, as close to the send as
  // possible. INIT carries its own ack_kind and the restart bit.
  logic [2:0]  header_type;
  logic [15:0] header_psn;
  logic        header_migrated;
  logic [7:0]  header_ssn;
  logic [1:0]  header_ack_kind;
  logic        header_restart;
  logic [63:0] header;

  always_comb begin
    if (pick_replay || pick_new) begin
      header_type = TYPE_DATA;
    end else if (up) begin
      header_type = TYPE_IDLE;
    end else if (init) begin
      header_type = TYPE_INIT;
    end else begin
      header_type = TYPE_DOWN;
    end
  end

  // The slot at next_send is looked up a cycle ahead. next_send and its slot
  // never change in the cycle before a replay starts, because a replay needs
  // six words fetched from that slot first.
  logic [15:0] send_psn;
  logic        send_migrated;

  always_ff @(posedge clk) begin
    send_psn      <= slot_psn[next_send[4:0]];
    send_migrated <= slot_migrated[next_send[4:0]];
  end

  assign header_psn      = pick_replay ? send_psn : pick_new ? flit_psn : 16'd0;
  assign header_migrated = pick_replay & send_migrated;
  assign header_ssn      = (pick_replay | pick_new) ? send_ssn : 8'd0;
  assign header_ack_kind = (init & peer_init_seen) ? ACK_ACK : ACK_NONE;
  assign header_restart  = init & cfg_restart;
  assign header          = {21'd0, header_restart, header_ack_kind, 8'd0, header_psn, header_ssn, 1'b0, header_psn[15:13], header_migrated, header_type};

  // --------------------------------------------------------------------------
  // Select register
  // --------------------------------------------------------------------------

  logic [255:0] source_word;
  logic [255:0] issue_data;
  logic         select_clk;
  logic         select_valid;
  logic         select_stamp;
  logic [2:0]   select_index;
  logic [255:0] select_data;

  always_comb begin
    case (issue_source)
      SOURCE_REPLAY: source_word = queue_head;
      SOURCE_NEW:    source_word = head_word;
      default:       source_word = '0;
    endcase
    issue_data = source_word;
    if (issue_word == 3'd0) begin
      issue_data[HDR_BITS-1:0] = header;
    end
    if (issue_word == LAST_WORD) begin
      issue_data[255:CRC_LSB] = '0;
    end
  end

  rpl_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_index <= issue_word;
    select_data  <= issue_data;
    select_stamp <= start & up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Header stamp
  // --------------------------------------------------------------------------

  logic stamp_clk;

  assign stamp_taken = advance & select_valid & select_stamp;

  rpl_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    word_index <= select_index;
    if (select_stamp) begin
      word_data <= {select_data[255:HDR_RESTART], stamp_kind, stamp_ssn, select_data[HDR_ACK_SSN_LSB-1:HDR_XOFF+1], stamp_xoff, select_data[HDR_XOFF-1:0]};
    end else begin
      word_data <= select_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= select_valid;
    end
  end

  // --------------------------------------------------------------------------
  // ACK and NAK
  // --------------------------------------------------------------------------

  // One header arrives per flit, so the check is spread over three stages.
  // Offsets are taken from base, and a value outside the sent part of the
  // window is ignored.
  logic       ack_valid;
  logic       ack_nak;
  logic       ack_xoff;
  logic [7:0] ack_ssn;
  logic       offset_valid;
  logic       offset_nak;
  logic       offset_xoff;
  logic [7:0] offset_ssn;
  logic [7:0] offset;
  logic [5:0] offset_sent;
  logic [5:0] offset_send;
  logic       apply_valid;
  logic [5:0] apply_base;
  logic [7:0] apply_ssn;
  logic       apply_advanced;
  logic       apply_rewind;
  logic       apply_move;
  logic       apply_counted;
  logic       ack_busy;
  logic       offset_small;
  logic [5:0] offset_low;
  logic       in_window;
  logic [5:0] release_count;
  logic       rewind;
  logic       move;
  logic       apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid    <= 1'b0;
      offset_valid <= 1'b0;
      apply_valid  <= 1'b0;
    end else begin
      ack_valid    <= rx_good & up & !link_up_start & ((rx_type == TYPE_IDLE) | (rx_type == TYPE_DATA)) & ((rx_ack_kind == ACK_ACK) | (rx_ack_kind == ACK_NAK));
      offset_valid <= ack_valid & up;
      apply_valid  <= offset_valid & up & in_window;
    end
  end

  always_ff @(posedge clk) begin
    ack_nak     <= (rx_ack_kind == ACK_NAK);
    ack_xoff    <= rx_xoff;
    ack_ssn     <= rx_ack_ssn;
    offset_nak  <= ack_nak;
    offset_xoff <= ack_xoff;
    offset_ssn  <= ack_ssn;
    offset      <= ack_ssn - ssn_base;
    offset_sent <= sent_end - base;
    offset_send <= next_send - base;
  end

  assign offset_small  = (offset[7:6] == 2'd0);
  assign offset_low    = offset[5:0];
  assign in_window     = offset_small & (offset_nak ? (offset_low <= offset_sent) : (offset_low < offset_sent));
  assign release_count = offset_nak ? offset_low : offset_low + 6'd1;
  assign rewind        = offset_nak & (offset_low < offset_send);
  assign move          = offset_nak ? (offset_low > offset_send) : (offset_low >= offset_send);

  always_ff @(posedge clk) begin
    apply_base     <= base + release_count;
    apply_ssn      <= offset_ssn + {7'd0, !offset_nak};
    apply_advanced <= (release_count != 6'd0);
    apply_rewind   <= rewind;
    apply_move     <= move;
    apply_counted  <= rewind & !offset_xoff;
  end

  assign apply    = apply_valid & up;
  assign ack_busy = ack_valid | offset_valid | apply_valid;

  // --------------------------------------------------------------------------
  // Timeout and replay limit
  // --------------------------------------------------------------------------

  logic [9:0] timer;
  logic       base_advanced;
  logic       timeout_fire;
  logic       rewind_event;
  logic       counted;
  logic [2:0] replay_count;
  logic [2:0] replay_count_next;

  assign base_advanced = apply & apply_advanced;
  assign timeout_fire  = up & !peer_xoff & (next_send != base) & (timer == TIMEOUT_LAST) & !ack_busy;
  assign rewind_event  = (apply & apply_rewind) | timeout_fire;
  assign counted       = (apply & apply_counted) | timeout_fire;

  always_comb begin
    if (base_advanced) begin
      replay_count_next = {2'd0, counted};
    end else if (counted) begin
      replay_count_next = replay_count + 3'd1;
    end else begin
      replay_count_next = replay_count;
    end
  end

  // The timer pauses while the peer's xoff is set and restarts whenever
  // base moves or nothing is outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n || !up || link_up_start || base_advanced || timeout_fire || next_send == base) begin
      timer <= '0;
    end else if (!peer_xoff && timer != TIMEOUT_LAST) begin
      timer <= timer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !up || link_up_start) begin
      replay_count <= '0;
      replay_fail  <= 1'b0;
      evt_replay   <= 1'b0;
    end else begin
      replay_count <= replay_count_next;
      replay_fail  <= counted & (replay_count_next == REPLAY_FAIL);
      evt_replay   <= rewind_event;
    end
  end

  // Only a good IDLE or DATA header in UP sets or clears the peer's xoff.
  always_ff @(posedge clk) begin
    if (!rst_n || !up || link_up_start) begin
      peer_xoff <= 1'b0;
    end else if (rx_good && (rx_type == TYPE_IDLE || rx_type == TYPE_DATA)) begin
      peer_xoff <= rx_xoff;
    end
  end

  // --------------------------------------------------------------------------
  // Window pointers
  // --------------------------------------------------------------------------

  logic empty_window;
  logic keep_window;
  logic resend_from_base;

  assign empty_window     = link_force_down | (window_return & window_clean);
  assign keep_window      = window_return & !window_clean;
  assign resend_from_base = (apply & (apply_rewind | apply_move)) | timeout_fire;

  always_ff @(posedge clk) begin
    if (!rst_n || empty_window) begin
      base       <= '0;
      next_send  <= '0;
      next_write <= '0;
      sent_end   <= '0;
      ssn_base   <= '0;
      send_ssn   <= '0;
      write_ssn  <= '0;
    end else if (keep_window) begin
      next_send <= base;
      sent_end  <= base;
      ssn_base  <= '0;
      send_ssn  <= '0;
      write_ssn <= {2'd0, next_write - base};
    end else begin
      if (apply) begin
        base     <= apply_base;
        ssn_base <= apply_ssn;
      end

      if (apply && (apply_rewind || apply_move)) begin
        next_send <= apply_base;
        send_ssn  <= apply_ssn;
      end else if (timeout_fire) begin
        next_send <= base;
        send_ssn  <= ssn_base;
      end else if (start_replay || start_new) begin
        next_send <= next_send + 6'd1;
        send_ssn  <= send_ssn + 8'd1;
      end

      if ((start_replay || start_new) && next_send == sent_end) begin
        sent_end <= sent_end + 6'd1;
      end

      if (enter) begin
        next_write <= next_write + 6'd1;
        write_ssn  <= write_ssn + 8'd1;
      end
    end
  end

  // A changed next_send is taken up at the next flit boundary, where the
  // return queue and the read pointer are cleared.
  //
  // A survivor whose window is full of moved flits, or that has returned in
  // place, asks for its SRAM port and sends what it holds. Otherwise the walk
  // waits for a free slot that only sending can free. The guard keeps the
  // request until send_pending, which lags the pointers, has caught up.
  //
  // A forced DOWN is held for hundreds of cycles while the top clears its
  // maps, so only its first cycle asks for a flush. A flush asked for in
  // every cycle would stop the select from starting the DOWN flits, and the
  // transmit FIFOs would run dry.
  logic [1:0] resend_guard;
  logic       force_down_last;
  logic       flush_request;

  assign flush_request = (link_force_down & !force_down_last) | window_return | resend_from_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_down_last <= 1'b0;
    end else begin
      force_down_last <= link_force_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      resend        <= 1'b0;
      resend_guard  <= 2'd0;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
      end else if (flush_now) begin
        flush_pending <= 1'b0;
      end

      if (empty_window) begin
        resend       <= 1'b0;
        resend_guard <= 2'd0;
      end else if (rewind_event || keep_window || (mig_target && window_claimed && send_pending)) begin
        resend       <= 1'b1;
        resend_guard <= 2'd2;
      end else if (resend_guard != 2'd0) begin
        resend_guard <= resend_guard - 2'd1;
      end else if (!send_pending) begin
        resend <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay reads
  // --------------------------------------------------------------------------

  // A read is never issued while mig_ready is offered or in the two cycles
  // after, because the walk samples mig_ready through a register, raises
  // mig_hold the cycle after it starts a copy, and mig_hold then passes the
  // partition's edge register. A new flit never starts while a fetch
  // runs, so its own writes are kept apart by the registered source alone.
  logic [5:0] fetch_pointer;
  logic [2:0] fetch_word;
  logic       fetch_more;
  logic       fetch_begin;
  logic       room;
  logic       write_now;
  logic       new_active;

  assign fetch_more  = (fetch_word != 3'd0);

  // A sublink that becomes a migration target still sends the flit whose
  // read has begun. Its words hold the return queue, so the read could not
  // finish otherwise, and mig_ready waits for it.
  assign replay_want = send_pending & (!mig_target | resend | fetch_more);

  assign new_active  = flit_active & (flit_source == SOURCE_NEW);
  assign fetch_begin = up & !peer_xoff & replay_want & !flush_pending & (fetch_pointer != next_write);
  assign room        = (reserved != QUEUE_WORDS) | pop;
  assign write_now   = take | mig_in_valid;
  assign read_now    = (fetch_more | fetch_begin) & room & !new_active & !park_take & !mig_in_valid & !mig_hold & !mig_ready & !mig_ready_last & !mig_ready_prior & !flush_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      fetch_word    <= '0;
    end else if (flush_now) begin
      fetch_pointer <= next_send;
      fetch_word    <= '0;
    end else if (read_now) begin
      fetch_word <= fetch_word + 3'd1;
      if (fetch_word == LAST_WORD) begin
        fetch_pointer <= fetch_pointer + 6'd1;
      end
    end else if (start_new) begin
      fetch_pointer <= fetch_pointer + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Moved flits
  // --------------------------------------------------------------------------

  logic [2:0] mig_word;
  logic [4:0] mig_slot;
  logic [4:0] mig_slot_now;

  assign mig_first    = mig_in_valid & (mig_word == 3'd0);
  assign mig_slot_now = (mig_word == 3'd0) ? next_write[4:0] : mig_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || link_force_down) begin
      mig_word <= '0;
      mig_slot <= '0;
    end else if (mig_in_valid) begin
      mig_word <= mig_word + 3'd1;
      mig_slot <= mig_slot_now;
    end
  end

  // --------------------------------------------------------------------------
  // Parked flit
  // --------------------------------------------------------------------------

  // A whole flit left in the staging ring when the sublink goes DOWN is
  // written into the next window slot without being sent, so the walk moves
  // it with the others. It waits 16 cycles in DOWN first, because a moved
  // flit whose copy began before the walk saw this sublink DOWN is still
  // arriving until then.
  logic [4:0] down_count;
  logic       down_settled;
  logic       parking;
  logic [2:0] park_word;
  logic [4:0] park_slot;
  logic [4:0] park_slot_now;

  assign down_settled  = down_count[4];
  assign park_start    = down_settled & flit_ready & !parking & !new_active & !link_force_down;
  assign park_take     = park_start | parking;
  assign park_slot_now = parking ? park_slot : next_write[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n || link_state != LINK_DOWN) begin
      down_count <= '0;
    end else if (!down_settled) begin
      down_count <= down_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parking   <= 1'b0;
      park_word <= '0;
      park_slot <= '0;
    end else if (park_take) begin
      parking   <= (park_word != LAST_WORD);
      park_word <= park_word + 3'd1;
      park_slot <= park_slot_now;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  logic [4:0] write_slot;
  logic [2:0] write_word;
  logic       wdata_clk;

  assign write_slot = park_take ? park_slot_now : flit_active ? flit_slot : next_write[4:0];
  assign write_word = park_take ? park_word : issue_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_req   <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_req   <= write_now | read_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ram_addr <= {write_slot, write_word};
    end else if (mig_in_valid) begin
      ram_addr <= {mig_slot_now, mig_word};
    end else begin
      ram_addr <= {fetch_pointer[4:0], fetch_word};
    end
  end

  rpl_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  // A new word is written as it is sent, with the new flit's own header, so
  // the write data does not wait for the source select.
  logic [255:0] new_word;

  always_comb begin
    new_word = head_word;
    if (write_word == 3'd0) begin
      new_word[HDR_BITS-1:0] = {32'd0, flit_psn, send_ssn, 1'b0, flit_psn[15:13], 1'b0, TYPE_DATA};
    end
    if (write_word == LAST_WORD) begin
      new_word[255:CRC_LSB] = '0;
    end
  end

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= mig_in_valid ? ram_rdata : new_word;
  end

  // --------------------------------------------------------------------------
  // Replay read time
  // --------------------------------------------------------------------------

  // Each read keeps the cycle in which ram_req shows it. The time runs to
  // the edge that registers ram_rdata, one cycle after ram_rvalid.
  logic [2:0] cycle;
  logic [2:0] issued_at [8];
  logic [2:0] issued_write;
  logic [2:0] issued_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle             <= '0;
      issued_write      <= '0;
      issued_read       <= '0;
      evt_replay_cycles <= '0;
    end else begin
      cycle             <= cycle + 3'd1;
      evt_replay_cycles <= '0;
      if (read_now) begin
        issued_write <= issued_write + 3'd1;
      end
      if (ram_rvalid) begin
        issued_read       <= issued_read + 3'd1;
        evt_replay_cycles <= cycle - issued_at[issued_read] + 3'd1;
      end
    end
  end

  logic issued_clk;

  rpl_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (read_now),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_at[issued_write] <= cycle + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Migration handshake
  // --------------------------------------------------------------------------

  logic new_busy;
  logic mig_room;

  assign new_busy = new_active | start_new;
  assign mig_room = (occupied + {5'd0, mig_first} + {5'd0, flit_ready}) < 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_ready       <= 1'b0;
      mig_ready_last  <= 1'b0;
      mig_ready_prior <= 1'b0;
      mig_port_busy   <= 1'b0;
    end else begin
      mig_ready_last  <= mig_ready;
      mig_ready_prior <= mig_ready_last;
      mig_ready       <= mig_target & up & !resend & !rewind_event & !flush_pending & mig_room & !new_busy & !fetch_more & !read_now & (outstanding == 3'd0) & (discard == 3'd0);
      mig_port_busy   <= up & (resend | rewind_event);
    end
  end

  // --------------------------------------------------------------------------
  // Port sequence reports
  // --------------------------------------------------------------------------

  logic enter_clk;
  logic chase;

  rpl_clock_gate u_enter_gate (
    .clk       (clk),
    .enable    (enter),
    .scan_en   (scan_en),
    .gated_clk (enter_clk)
  );

  always_ff @(posedge enter_clk) begin
    psn_enter_psn  <= enter_psn;
    psn_enter_slot <= next_write[4:0];
    psn_enter_ssn  <= write_ssn;
  end

  // A grant dropped by the staging ring goes first, and the chase waits. A
  // one-hot copy of the release pointer picks the slot.
  logic [WINDOW_FLITS-1:0] release_select;
  logic [15:0]             chase_psn;

  assign chase = !drop_valid & (release_pointer != base);

  always_comb begin
    chase_psn = '0;
    for (int slot = 0; slot < WINDOW_FLITS; slot++) begin
      chase_psn = chase_psn | (slot_psn[slot] & {16{release_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    psn_release_psn <= drop_valid ? drop_psn : chase_psn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || empty_window) begin
      release_pointer <= '0;
      release_select  <= WINDOW_FLITS'(1);
    end else if (chase) begin
      release_pointer <= release_pointer + 6'd1;
      release_select  <= {release_select[WINDOW_FLITS-2:0], release_select[WINDOW_FLITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psn_enter   <= 1'b0;
      psn_release <= 1'b0;
    end else begin
      psn_enter   <= enter;
      psn_release <= drop_valid | (chase & !empty_window);
    end
  end

endmodule
