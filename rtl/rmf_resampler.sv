// Polyphase range filter and linear Doppler interpolation of the gathered
// short-range samples. The coefficients of the line's phase are picked when
// the line's first cell enters and held for the rest of the line. Each range
// product is built from two 16x8 partial products, and the Doppler weight is
// applied as 16 * a(j) + w * (a(j + 1) - a(j)), which equals the weighted sum.

module rmf_resampler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          gather_valid,
  input  logic [15:0]   gather_power,
  input  logic          gather_line_first,
  input  logic          gather_map_first,
  input  logic [127:0]  gather_samples,
  input  logic [3:0]    gather_phase,
  input  logic [3:0]    gather_weight,
  input  logic          gather_use_short,

  input  logic [1023:0] coef,

  output logic          resample_valid,
  output logic [15:0]   resample_power,
  output logic          resample_map_first,
  output logic [15:0]   resample_short,
  output logic          resample_use_short
);

  localparam int STAGES = 5;

  logic pipeline_clk;

  rmf_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Cell fields carried alongside the arithmetic
  logic        valid      [1:STAGES];
  logic [15:0] power      [1:STAGES];
  logic        map_first  [1:STAGES];
  logic        use_short  [1:STAGES];
  logic [3:0]  weight     [1:STAGES-1];

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= gather_valid;
      for (int s = 2; s <= STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    power[1] <= gather_power;
    map_first[1] <= gather_map_first;
    use_short[1] <= gather_use_short;
    weight[1] <= gather_weight;
    for (int s = 2; s <= STAGES; s++) begin
      power[s] <= power[s-1];
      map_first[s] <= map_first[s-1];
      use_short[s] <= use_short[s-1];
    end
    for (int s = 2; s <= STAGES - 1; s++) begin
      weight[s] <= weight[s-1];
    end
  end

  // Stage 1: samples, and the line's coefficients by phase
  logic [15:0]        sample      [8];
  logic signed [15:0] coef_line   [4];
  logic signed [15:0] coef_select [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coef_select[k] = coef[16 * (4 * gather_phase + k) +: 16];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 8; i++) begin
      sample[i] <= gather_samples[16 * i +: 16];
    end
    if (gather_line_first) begin
      for (int k = 0; k < 4; k++) begin
        coef_line[k] <= coef_select[k];
      end
    end
  end

  // Stage 2: partial products on the low and high coefficient bytes
  logic [23:0]        partial_low  [8];
  logic signed [24:0] partial_high [8];

  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 8; i++) begin
      partial_low[i] <= sample[i] * coef_line[i % 4][7:0];
      partial_high[i] <= $signed({1'b0, sample[i]}) * $signed(coef_line[i % 4][15:8]);
    end
  end

  // Stage 3: products summed in pairs
  logic signed [32:0] pair [4];

  always_ff @(posedge pipeline_clk) begin
    for (int m = 0; m < 4; m++) begin
      pair[m] <= (33'(partial_high[2 * m]) <<< 8)
               + $signed({9'd0, partial_low[2 * m]})
               + (33'(partial_high[2 * m + 1]) <<< 8)
               + $signed({9'd0, partial_low[2 * m + 1]});
    end
  end

  // Stage 4: tap sum a(j) and the difference a(j + 1) - a(j)
  logic signed [33:0] tap_base;
  logic signed [34:0] tap_slope;

  always_ff @(posedge pipeline_clk) begin
    tap_base <= 34'(pair[0]) + 34'(pair[1]);
    tap_slope <= 35'(pair[2]) + 35'(pair[3]) - 35'(pair[0]) - 35'(pair[1]);
  end

  // Stage 5: Doppler weight, round, clamp
  logic signed [39:0] weighted;
  logic signed [21:0] scaled;
  logic [15:0]        short_value;

  assign weighted = (40'(tap_base) <<< 4)
                  + 40'(tap_slope) * $signed({36'd0, weight[STAGES-1]})
                  + 40'sd131072;
  assign scaled = 22'(weighted >>> 18);

  always_comb begin
    if (scaled < 0) begin
      short_value = 16'd0;
    end else if (scaled > 22'sd65535) begin
      short_value = 16'hffff;
    end else begin
      short_value = scaled[15:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    resample_short <= short_value;
  end

  assign resample_valid = valid[STAGES];
  assign resample_power = power[STAGES];
  assign resample_map_first = map_first[STAGES];
  assign resample_use_short = use_short[STAGES];

endmodule
