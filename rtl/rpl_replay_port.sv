// ============================================================================
// rpl_replay_port.sv : replay SRAM port, read and relay registers
// ============================================================================

module rpl_replay_port (
  input  logic         clk,
  input  logic         reset_n_in,
  input  logic         scan_en,

  // Partition request
  input  logic         ram_req,
  input  logic         ram_write,
  input  logic [7:0]   ram_addr,

  // Walk copy read
  input  logic         copy_read,
  input  logic [7:0]   copy_addr,

  // Migration bus word for this partition, one cycle ahead: the D input of
  // the failover unit's bus_deliver bit
  input  logic         bus_deliver_next,
  input  logic [255:0] bus_data,

  // SRAM pins
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_addr,
  input  logic [255:0] sram_rdata,

  // Read register
  output logic [255:0] read_data,

  // Relay register
  output logic         ram_rvalid,
  output logic         mig_in_valid,
  output logic [255:0] ram_rdata
);

  logic reset_n;
  logic own_read_issued;
  logic copy_read_issued;
  logic own_read_ready;
  logic read_clk;
  logic bus_deliver;
  logic relay_load;
  logic relay_clk;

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
  // SRAM access
  // ---------------------------------------------------------------------------

  // A copy read only ever targets a DOWN partition, so it is given the port
  // outright should a stray partition request arrive in the same cycle.
  assign sram_enable = ram_req | copy_read;
  assign sram_write  = ram_req & ram_write & ~copy_read;
  assign sram_addr   = copy_read ? copy_addr : ram_addr;

  // bus_deliver is this port's copy of the failover unit's register of the
  // same name: both load bus_deliver_next and reset with the same core reset,
  // one cycle after the synchronizer. relay_load is registered as well, from
  // the inputs of own_read_ready and bus_deliver, so that the relay clock
  // gate's enable comes straight from a register beside it. Its clock runs
  // ahead of the registers behind it, and the enable once came through the
  // select's buffer tree from the failover unit (run T28: -778.6 ps at SS).
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_read_issued  <= 1'b0;
      copy_read_issued <= 1'b0;
      own_read_ready   <= 1'b0;
      bus_deliver      <= 1'b0;
      relay_load       <= 1'b0;
      ram_rvalid       <= 1'b0;
      mig_in_valid     <= 1'b0;
    end else begin
      own_read_issued  <= ram_req & ~ram_write & ~copy_read;
      copy_read_issued <= copy_read;
      own_read_ready   <= own_read_issued;
      bus_deliver      <= bus_deliver_next;
      relay_load       <= own_read_issued | bus_deliver_next;
      ram_rvalid       <= own_read_ready & ~bus_deliver;
      mig_in_valid     <= bus_deliver;
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  rpl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (own_read_issued | copy_read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Relay register
  // ---------------------------------------------------------------------------

  // relay_load equals own_read_ready | bus_deliver in every cycle
  rpl_clock_gate u_relay_gate (
    .clk       (clk),
    .enable    (relay_load),
    .scan_en   (scan_en),
    .gated_clk (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    if (bus_deliver) begin
      ram_rdata <= bus_data;
    end else begin
      ram_rdata <= read_data;
    end
  end

endmodule
