// Scan shift through every chain of the placed rmf netlist

`timescale 1ns/1ps

module rmf_scan_tb;

  localparam int CHAINS = 8;
  localparam int SEGMENTS = 4;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Shift mode, every functional input low and both resets released at the ports
  rmf dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .lr_tvalid  (1'b0),
    .lr_tdata   (16'd0),
    .lr_tlast   (1'b0),
    .lr_tuser   (1'b0),
    .lr_tid     (4'd0),
    .sr_tvalid  (1'b0),
    .sr_tready  (),
    .sr_tdata   (32'd0),
    .sr_tlast   (1'b0),
    .sr_tuser   (1'b0),
    .sr_tid     (4'd0),
    .out_tvalid (),
    .out_tdata  (),
    .out_tlast  (),
    .out_tuser  (),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .reg_irq    (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length[CHAINS];
  int segment = 0;
  int tail = 128;
  string segment_name[SEGMENTS] = '{"pseudo-random", "alternating", "all ones", "all zeros"};

  function automatic int segment_kind(int position);
    return position / segment < SEGMENTS - 1 ? position / segment : SEGMENTS - 1;
  endfunction

  // Stimulus: a pseudo-random segment, then alternating bits, ones and zeros. Zeros after
  // ones pass every reset synchronizer while the rest of the chain still holds ones.
  function automatic logic pattern_bit(int chain, int position);
    int unsigned state;
    int kind;
    kind = segment_kind(position);
    if (kind == 0) begin
      state = 32'h9E37_79B9 * (chain + 1) + 32'h7F4A_7C15 * position;
      state ^= state >> 16;
      state *= 32'h85EB_CA6B;
      state ^= state >> 13;
      state *= 32'hC2B2_AE35;
      state ^= state >> 16;
      return state[0];
    end
    if (kind == 1)
      return position[0] ^ chain[0];
    if (kind == 2)
      return 1'b1;
    return 1'b0;
  endfunction

  localparam int MAX_CYCLES = 16384;
  logic [CHAINS-1:0] sent[MAX_CYCLES];
  logic [CHAINS-1:0] seen[MAX_CYCLES];

  // Delay between input and output that fits the random segment, or -1
  function automatic int fitting_delay(int chain, int cycles);
    int agreeing;
    for (int delay = 1; delay < cycles - segment / 2; delay++) begin
      agreeing = 0;
      for (int n = delay; n < delay + segment / 2; n++)
        if (seen[n][chain] === sent[n - delay][chain])
          agreeing++;
      if (agreeing == segment / 2)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int bits;
    int cycles;
    int failed_chains;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    segment = longest + 64;
    void'($value$plusargs("segment=%d", segment));
    if (segment <= longest) begin
      $display("SCAN FAIL: segment of %0d bits is not longer than the longest chain (%0d)", segment, longest);
      $finish;
    end

    bits = (SEGMENTS - 1) * segment + tail;
    cycles = bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles are more than the bench holds", cycles);
      $finish;
    end
    for (int n = 0; n < cycles; n++)
      for (int chain = 0; chain < CHAINS; chain++)
        sent[n][chain] = n < bits ? pattern_bit(chain, n) : 1'b0;

    // Drive each bit half a period ahead of its rising edge, and read the output just before it
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      scan_in = sent[n];
      #(PERIOD / 2 - 1.0);
      seen[n] = scan_out;
    end

    // Output n must be input n - length, over every bit of every segment
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors[SEGMENTS];
      int first;
      int total;
      first = -1;
      total = 0;
      foreach (errors[kind])
        errors[kind] = 0;
      for (int n = 0; n < bits; n++)
        if (seen[n + length[chain]][chain] !== sent[n][chain]) begin
          errors[segment_kind(n)]++;
          total++;
          if (first < 0)
            first = n;
        end
      if (total == 0) begin
        $display("SCAN chain %0d length %0d: PASS, %0d bits", chain, length[chain], bits);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d length %0d: FAIL, %0d of %0d bits wrong, first at bit %0d (%s)",
                 chain, length[chain], total, bits, first, segment_name[segment_kind(first)]);
        foreach (errors[kind])
          if (errors[kind] != 0)
            $display("  %s: %0d bits wrong", segment_name[kind], errors[kind]);
        $display("  random segment seen at scan_out with a delay of %0d cycles (-1: none)",
                 fitting_delay(chain, cycles));
      end
    end

    if (failed_chains == 0)
      $display("SCAN PASS: %0d chains, %0d cycles at %0.0f ns", CHAINS, cycles, PERIOD);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
