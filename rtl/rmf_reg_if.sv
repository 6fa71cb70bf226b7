// Register port handshake between clk_reg and clk_core. The clk_reg side
// copies address, write enable and data when it raises its request towards
// the core, copies the read word when the synchronized acknowledge rises, and
// drops the request at that moment. reg_ack then stays high until reg_req
// falls, and a new request waits until the acknowledge has dropped again.

module rmf_reg_if (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  // clk_reg side
  logic request;
  logic ack_synced;
  logic start;

  rmf_sync ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  assign start = reg_req & ~request & ~reg_ack & ~ack_synced;

  // interrupt into clk_reg
  rmf_sync irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_irq),
    .q     (reg_irq)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request & ack_synced) begin
        request <= 1'b0;
      end

      if (request & ack_synced) begin
        reg_ack <= 1'b1;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The access fields have no reset, so a register reset in mid-access
  // leaves the core a stable copy for as long as it may still use it.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      core_we <= reg_we;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else if (request & ack_synced) begin
      reg_rdata <= core_rdata;
    end
  end

  // clk_core side
  logic request_synced;
  logic [3:0] settle_count;
  logic settled;

  rmf_sync request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_synced)
  );

  // After a core reset the request is held off for 15 cycles. An acknowledge
  // that was already in the clk_reg synchronizer when the reset struck is
  // still taken there, and this keeps a repeated access from changing the
  // read word while clk_reg copies it.
  assign settled = &settle_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign core_req = request_synced & settled;

endmodule
