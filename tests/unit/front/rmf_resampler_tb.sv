// Resampler unit testbench against the specification's resampling formulas

`timescale 1ns/1ps

module rmf_resampler_tb;

  localparam int STAGES = 5;
  localparam int LINE_CELLS = 7;
  localparam int RANDOM_CELLS = 4000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          advance = 1'b0;
  logic          gather_valid = 1'b0;
  logic [15:0]   gather_power = '0;
  logic          gather_line_first = 1'b0;
  logic          gather_map_first = 1'b0;
  logic [127:0]  gather_samples = '0;
  logic [3:0]    gather_phase = '0;
  logic [3:0]    gather_weight = '0;
  logic          gather_use_short = 1'b0;
  logic [1023:0] coef = '0;

  logic          resample_valid;
  logic [15:0]   resample_power;
  logic          resample_map_first;
  logic [15:0]   resample_short;
  logic          resample_use_short;

  rmf_resampler dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance             (advance),
    .gather_valid        (gather_valid),
    .gather_power        (gather_power),
    .gather_line_first   (gather_line_first),
    .gather_map_first    (gather_map_first),
    .gather_samples      (gather_samples),
    .gather_phase        (gather_phase),
    .gather_weight       (gather_weight),
    .gather_use_short    (gather_use_short),
    .coef                (coef),
    .resample_valid      (resample_valid),
    .resample_power      (resample_power),
    .resample_map_first  (resample_map_first),
    .resample_short      (resample_short),
    .resample_use_short  (resample_use_short)
  );

  always #6.25 clk = ~clk;

  // Reference arithmetic of the specification
  function automatic logic [15:0] reference_short(input logic [127:0] samples,
                                                  input logic [63:0] taps,
                                                  input logic [3:0] weight);
    longint tap_sum [2];
    longint mixed;
    longint scaled;
    for (int c = 0; c < 2; c++) begin
      tap_sum[c] = 0;
      for (int k = 0; k < 4; k++) begin
        tap_sum[c] += longint'($signed(taps[16 * k +: 16])) * longint'(samples[16 * (4 * c + k) +: 16]);
      end
    end
    mixed = tap_sum[0] * (16 - longint'(weight)) + tap_sum[1] * longint'(weight);
    scaled = (mixed + 131072) >>> 18;
    if (scaled < 0) return 16'd0;
    if (scaled > 65535) return 16'hffff;
    return scaled[15:0];
  endfunction

  // Expected output of each cell, in order
  logic [15:0] expected_short [$];
  logic [15:0] expected_power [$];
  logic [2:0]  expected_flags [$];
  logic [63:0] line_taps;
  int          errors = 0;
  int          checked = 0;
  int          sent = 0;

  task automatic send(input logic [127:0] samples, input logic [3:0] phase, input logic [3:0] weight,
                      input logic line_first, input logic map_first, input logic use_short,
                      input logic change_coef = 1'b0);
    @(negedge clk);
    if (change_coef) begin
      for (int i = 0; i < 64; i++) begin
        case ($urandom % 4)
          0: coef[16 * i +: 16] = 16'($signed(16'($urandom)) >>> 4);
          1: coef[16 * i +: 16] = 16'h8000;
          default: coef[16 * i +: 16] = 16'($urandom);
        endcase
      end
    end
    gather_valid = 1'b1;
    gather_power = 16'($urandom);
    gather_samples = samples;
    gather_phase = phase;
    gather_weight = weight;
    gather_line_first = line_first;
    gather_map_first = map_first;
    gather_use_short = use_short;
    advance = 1'b1;
    if (line_first) begin
      line_taps = coef[64 * phase +: 64];
    end
    expected_short.push_back(reference_short(samples, line_taps, weight));
    expected_power.push_back(gather_power);
    expected_flags.push_back({1'b1, map_first, use_short});
    sent++;
  endtask

  task automatic stall(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      advance = 1'b0;
      gather_samples = {4{32'($urandom)}};
      gather_line_first = 1'($urandom);
    end
  endtask

  // Compare the output register with the cell sent STAGES advances earlier
  int advances = 0;

  always @(posedge clk) begin
    int index;
    if (advance && rst_n) begin
      index = advances - (STAGES - 1);
      advances = advances + 1;
      if (index >= 0) begin
        #1;
        check_output(index);
      end
    end
  end

  task automatic check_output(input int index);
    logic [2:0] flags;
    flags = {resample_valid, resample_map_first, resample_use_short};
    if (index >= expected_short.size()) begin
      return;
    end
    checked++;
    if (resample_short !== expected_short[index] || resample_power !== expected_power[index]
        || flags !== expected_flags[index]) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH cell %0d: short %0d expected %0d, power %h/%h, flags %b/%b",
                 index, resample_short, expected_short[index], resample_power, expected_power[index],
                 flags, expected_flags[index]);
      end
    end
  endtask

  function automatic logic [127:0] line1_samples(input logic [15:0] even, input logic [15:0] odd);
    logic [127:0] value;
    value = '0;
    value[16 * 1 +: 16] = even;
    value[16 * 5 +: 16] = odd;
    return value;
  endfunction

  function automatic logic [127:0] random_samples();
    logic [127:0] value;
    for (int i = 0; i < 8; i++) begin
      case ($urandom % 4)
        0: value[16 * i +: 16] = 16'hffff;
        1: value[16 * i +: 16] = 16'($urandom % 16);
        default: value[16 * i +: 16] = 16'($urandom);
      endcase
    end
    return value;
  endfunction

  logic [15:0] directed [5];
  int          first_directed;
  logic [3:0]  phase;

  initial begin
    // Reset-value coefficients: h(f, 1) = (16 - f) * 1024, h(f, 2) = f * 1024
    for (int f = 0; f < 16; f++) begin
      coef[16 * (4 * f + 1) +: 16] = 16'((16 - f) * 1024);
      coef[16 * (4 * f + 2) +: 16] = 16'(f * 1024);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Directed cases at phase 0, worked by hand:
    // (1000 * 8 + 2000 * 8) * 16384 = 393216000, + 131072, >> 18 = 1500
    // (3 * 1 + 4 * 15) * 16384 = 1032192, + 131072, >> 18 = 4
    first_directed = sent;
    send(line1_samples(16'd1000, 16'd2000), 4'd0, 4'd8, 1'b1, 1'b1, 1'b1);
    // (1 * 8 + 0 * 8) * 16384 = 131072 is exactly one half, rounded up to 1
    send(line1_samples(16'd3, 16'd4), 4'd0, 4'd15, 1'b0, 1'b0, 1'b1);
    send(line1_samples(16'd1, 16'd0), 4'd0, 4'd8, 1'b0, 1'b0, 1'b1);
    directed[0] = 16'd1500;
    directed[1] = 16'd4;
    directed[2] = 16'd1;

    // Clamps: h(0, 0) = -32768 on full-scale samples gives 0, four taps of
    // 32767 on full scale give 4 * 32767 * 65535 * 16 >> 18, far above 65535
    @(negedge clk);
    advance = 1'b0;
    coef[16 * 0 +: 16] = 16'h8000;
    send({8{16'hffff}}, 4'd0, 4'd0, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    advance = 1'b0;
    for (int k = 0; k < 4; k++) begin
      coef[16 * (4 * 3 + k) +: 16] = 16'h7fff;
    end
    send({8{16'hffff}}, 4'd3, 4'd0, 1'b1, 1'b0, 1'b1);
    directed[3] = 16'd0;
    directed[4] = 16'hffff;
    stall(2);

    // Random cells in lines of LINE_CELLS, coefficients changed mid-line,
    // stalls of random length
    for (int n = 0; n < RANDOM_CELLS; n++) begin
      if (n % LINE_CELLS == 0) begin
        phase = 4'($urandom);
      end
      send(random_samples(), phase, 4'($urandom), n % LINE_CELLS == 0, n % 50 == 0, 1'($urandom),
           $urandom % 5 == 0);
      if ($urandom % 6 == 0) begin
        stall($urandom % 4);
      end
    end

    // Flush the pipeline with extra advances
    for (int n = 0; n < STAGES; n++) begin
      send('0, 4'd0, 4'd0, 1'b0, 1'b0, 1'b0);
    end
    @(negedge clk);
    advance = 1'b0;
    repeat (3) @(negedge clk);

    for (int i = 0; i < 5; i++) begin
      if (expected_short[first_directed + i] !== directed[i]) begin
        $display("MISMATCH reference arithmetic, directed case %0d: %0d, hand value %0d",
                 i, expected_short[first_directed + i], directed[i]);
        errors++;
      end
    end

    if (checked < sent - STAGES) begin
      $display("FAIL only %0d of %0d cells checked", checked, sent);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rmf_resampler: %0d cells checked", checked);
    end else begin
      $display("FAIL rmf_resampler: %0d mismatches in %0d cells", errors, checked);
    end
    $finish;
  end

endmodule
