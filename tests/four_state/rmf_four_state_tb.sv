// Four-state check: no control output is unknown once both resets have acted

`timescale 1ns/1ps

module rmf_four_state_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic lr_tvalid = 1'b0;
  logic [15:0] lr_tdata = 16'h0;
  logic lr_tlast = 1'b0;
  logic lr_tuser = 1'b0;
  logic [3:0] lr_tid = 4'h0;
  logic sr_tvalid = 1'b0;
  logic sr_tready;
  logic [31:0] sr_tdata = 32'h0;
  logic sr_tlast = 1'b0;
  logic sr_tuser = 1'b0;
  logic [3:0] sr_tid = 4'h0;
  logic out_tvalid;
  logic [31:0] out_tdata;
  logic out_tlast;
  logic out_tuser;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  integer errors = 0;
  integer cycle;
  integer words = 0;

  rmf dut (.*);

  always #6.25 clk_core = ~clk_core;

  always @(posedge clk_core)
    if (out_tvalid === 1'b1)
      words = words + 1;

  initial begin
    #7.3;
    forever #25 clk_reg = ~clk_reg;
  end

  // control outputs sampled every core cycle after reset
  task automatic check_controls(input string when);
    // A reduction XOR is unknown when any bit is (Icarus 13's $isunknown misreads concatenations)
    if ((^{sr_tready, out_tvalid, out_tlast, out_tuser, reg_ack, reg_irq}) === 1'bx) begin
      $display("FOUR-STATE FAIL %s at %0t: sr_tready=%b out_tvalid=%b out_tlast=%b out_tuser=%b reg_ack=%b reg_irq=%b",
               when, $time, sr_tready, out_tvalid, out_tlast, out_tuser, reg_ack, reg_irq);
      errors = errors + 1;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // idle after reset
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk_core);
      check_controls("idle");
    end

    // one register read
    @(negedge clk_reg);
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    for (cycle = 0; cycle < 400 && reg_ack !== 1'b1; cycle = cycle + 1) begin
      @(negedge clk_core);
      check_controls("register read");
    end
    if (reg_ack !== 1'b1) begin
      $display("FOUR-STATE FAIL no acknowledge");
      errors = errors + 1;
    end
    if ((^reg_rdata) === 1'bx) begin
      $display("FOUR-STATE FAIL read data unknown: %h", reg_rdata);
      errors = errors + 1;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;

    // two maps of five lines: the first is dropped after reset, the second is fused
    for (cycle = 0; cycle < 2 * 5 * 256; cycle = cycle + 1) begin
      @(negedge clk_core);
      lr_tvalid = 1'b1;
      lr_tdata = cycle[15:0];
      lr_tid = (cycle < 5 * 256) ? 4'd0 : 4'd1;
      lr_tlast = (cycle % 256) == 255;
      lr_tuser = (cycle % (5 * 256)) == 5 * 256 - 1;
      check_controls("traffic");
    end
    @(negedge clk_core);
    lr_tvalid = 1'b0;
    lr_tlast = 1'b0;
    lr_tuser = 1'b0;
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(negedge clk_core);
      check_controls("flush");
    end
    if (words != 5 * 256) begin
      $display("FOUR-STATE FAIL %0d output words, expected %0d", words, 5 * 256);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
