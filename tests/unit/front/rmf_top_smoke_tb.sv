// Top-level smoke test of the front end: register port, gain table and one map

`timescale 1ns/1ps

module rmf_top_smoke_tb;

  localparam int LINES = 6;
  localparam int CELLS = 256 * LINES;
  localparam int LATENCY = 1046;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        lr_tvalid = 1'b0;
  logic [15:0] lr_tdata = '0;
  logic        lr_tlast = 1'b0;
  logic        lr_tuser = 1'b0;
  logic [3:0]  lr_tid = '0;
  logic        sr_tready;
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        out_tuser;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  always #6.25 clk_core = ~clk_core;
  always #25.013 clk_reg = ~clk_reg;

  rmf dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .lr_tvalid  (lr_tvalid),
    .lr_tdata   (lr_tdata),
    .lr_tlast   (lr_tlast),
    .lr_tuser   (lr_tuser),
    .lr_tid     (lr_tid),
    .sr_tvalid  (1'b0),
    .sr_tready  (sr_tready),
    .sr_tdata   (32'd0),
    .sr_tlast   (1'b0),
    .sr_tuser   (1'b0),
    .sr_tid     (4'd0),
    .out_tvalid (out_tvalid),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (!reg_ack) begin
      $display("MISMATCH no acknowledge for %h", address);
      errors++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge clk_reg);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    access(1'b0, address, 'x, read_data);
    if (read_data !== value) begin
      $display("MISMATCH read %h gives %h, expected %h", address, read_data, value);
      errors++;
    end
  endtask

  // Sent cells and their sampling edges
  logic [15:0] sent_power [CELLS];
  longint      sent_edge [CELLS];
  longint      edge_count = 0;
  int          received = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk_core) begin
    if (out_tvalid && rst_core_n) begin
      if (received < CELLS) begin
        if (edge_count - sent_edge[received] != LATENCY) begin
          if (errors < 10) $display("MISMATCH cell %0d latency %0d", received, edge_count - sent_edge[received]);
          errors++;
        end
        if (out_tdata[15:0] !== sent_power[received]) begin
          if (errors < 10) $display("MISMATCH cell %0d fused %0d, expected %0d", received, out_tdata[15:0],
                                    sent_power[received]);
          errors++;
        end
        if (out_tlast !== (received % 256 == 255) || out_tuser !== (received == CELLS - 1)) begin
          if (errors < 10) $display("MISMATCH cell %0d markers %b%b", received, out_tlast, out_tuser);
          errors++;
        end
      end
      received++;
    end
  end

  logic [31:0] read_data;

  initial begin
    repeat (3) @(negedge clk_reg);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);

    expect_read(16'h0000, 32'h524D4601);
    // the block's DOPPLER_REFS of 3 gives N = 12 and a rank of 9
    expect_read(16'h0008, 32'd3);
    expect_read(16'h0024, 32'd9);

    // Line r has g_lr = r + 1, with GAIN_SHIFT 2
    for (int r = 0; r < LINES; r++) begin
      access(1'b1, 16'h1000 + 16'(4 * r), {16'(r + 7), 16'(r + 1)}, read_data);
    end
    for (int r = 0; r < LINES; r++) begin
      expect_read(16'h1000 + 16'(4 * r), {16'(r + 7), 16'(r + 1)});
    end
    access(1'b1, 16'h002C, 32'd2, read_data);

    // A core reset drops long-range cells through the next lr_tuser, so
    // one dummy end-of-map cell is sent first
    @(negedge clk_core);
    lr_tvalid = 1'b1;
    lr_tdata = 16'd0;
    lr_tlast = 1'b1;
    lr_tuser = 1'b1;
    @(negedge clk_core);
    lr_tvalid = 1'b0;
    lr_tlast = 1'b0;
    lr_tuser = 1'b0;
    repeat (20) @(negedge clk_core);

    for (int c = 0; c < CELLS; c++) begin
      lr_tvalid = 1'b1;
      lr_tdata = 16'($urandom);
      lr_tlast = (c % 256 == 255);
      lr_tuser = (c == CELLS - 1);
      lr_tid = 4'd1;
      sent_power[c] = ((longint'(lr_tdata) * (c / 256 + 1) + 2) >> 2) > 65535 ? 16'hffff
                      : 16'((longint'(lr_tdata) * (c / 256 + 1) + 2) >> 2);
      @(posedge clk_core);
      sent_edge[c] = edge_count;
      @(negedge clk_core);
    end
    lr_tvalid = 1'b0;
    lr_tlast = 1'b0;
    lr_tuser = 1'b0;

    repeat (LATENCY + 300) @(negedge clk_core);
    if (received != CELLS) begin
      $display("MISMATCH %0d words received, %0d cells sent", received, CELLS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top smoke: %0d words at latency %0d, irq %b", received, LATENCY, reg_irq);
    end else begin
      $display("FAIL top smoke: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
