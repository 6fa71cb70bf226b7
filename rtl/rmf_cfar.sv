// Ordered-statistic CFAR on the line delay's window
//
// The range references are picked from the captured words by the select
// codes of the line delay, which already apply the range-edge rule. The
// N = 6 + 2D references are ranked by pairwise comparators, with the lower
// index winning a tie, so the ranks are a permutation and exactly one cell
// has rank k - 1. Its value times the scale gives the threshold. CFAR_RANK
// and CFAR_SCALE are sampled at a map's first cell and taken over at the
// stage where each is used when that map's first CUT passes it.

module rmf_cfar #(
  parameter int DOPPLER_REFS = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               advance,
  input  logic                               cell_map_first,
  input  logic [4:0]                         cfar_rank,
  input  logic [11:0]                        cfar_scale,
  input  logic                               cut_valid,
  input  logic                               cut_line_last,
  input  logic                               cut_map_first,
  input  logic                               cut_map_last,
  input  logic [23:0]                        range_select,
  input  logic [127:0]                       range_words,
  input  logic [16*(2*DOPPLER_REFS+3)-1:0]   window,
  input  logic [15:0]                        live_power,
  output logic                               result_valid,
  output logic                               result_line_last,
  output logic                               result_map_last,
  output logic [31:0]                        result_word
);

  localparam int REFS = 6 + 2 * DOPPLER_REFS;
  localparam int PAIRS = REFS * (REFS - 1) / 2;
  localparam int CENTRE = DOPPLER_REFS + 1;

  // clocks
  logic advance_late;
  logic clk_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_late <= 1'b0;
    end else begin
      advance_late <= advance;
    end
  end

  rmf_clock_gate late_gate (
    .clk         (clk),
    .enable      (advance_late),
    .test_enable (scan_en),
    .gated_clk   (clk_late)
  );

  // per-map rank and scale
  logic [4:0]  rank_map;
  logic [11:0] scale_map;
  logic [4:0]  rank_work;
  logic [11:0] scale_work;
  logic [4:0]  rank_clamped;

  always_comb begin
    if (cfar_rank == 5'd0) begin
      rank_clamped = 5'd0;
    end else if (int'(cfar_rank) > REFS) begin
      rank_clamped = 5'(REFS - 1);
    end else begin
      rank_clamped = cfar_rank - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & cell_map_first) begin
      rank_map <= rank_clamped;
      scale_map <= cfar_scale;
    end
  end

  // pipeline flags
  logic [8:1] stage_valid;
  logic [8:1] stage_line_last;
  logic [8:1] stage_map_last;
  logic [3:1] stage_map_first;
  logic [15:0] stage_cut [8:1];

  always_ff @(posedge clk_late or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_line_last <= '0;
      stage_map_last <= '0;
      stage_map_first <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], cut_valid};
      stage_line_last <= {stage_line_last[7:1], cut_line_last};
      stage_map_last <= {stage_map_last[7:1], cut_map_last};
      stage_map_first <= {stage_map_first[2:1], cut_map_first};
    end
  end

  always_ff @(posedge clk_late) begin
    stage_cut[1] <= window[16*CENTRE +: 16];
    for (int s = 2; s <= 8; s++) begin
      stage_cut[s] <= stage_cut[s-1];
    end
    if (stage_valid[2] & stage_map_first[2]) begin
      rank_work <= rank_map;
    end
    if (stage_valid[3] & stage_map_first[3]) begin
      scale_work <= scale_map;
    end
  end

  // stage 1: reference cells
  logic [15:0] range_refs [6];
  logic [15:0] refs_1 [REFS];

  always_comb begin
    for (int o = 0; o < 6; o++) begin
      case (range_select[4*o +: 4])
        4'd0: range_refs[o] = range_words[0 +: 16];
        4'd1: range_refs[o] = range_words[16 +: 16];
        4'd2: range_refs[o] = range_words[32 +: 16];
        4'd3: range_refs[o] = range_words[48 +: 16];
        4'd4: range_refs[o] = range_words[64 +: 16];
        4'd5: range_refs[o] = range_words[80 +: 16];
        4'd6: range_refs[o] = range_words[96 +: 16];
        4'd7: range_refs[o] = range_words[112 +: 16];
        4'd8: range_refs[o] = live_power;
        default: range_refs[o] = window[16*CENTRE +: 16];
      endcase
    end
  end

  always_ff @(posedge clk_late) begin
    for (int o = 0; o < 6; o++) begin
      refs_1[o] <= range_refs[o];
    end
    for (int m = 0; m < DOPPLER_REFS; m++) begin
      refs_1[6 + m] <= window[16*(CENTRE - 2 - m) +: 16];
      refs_1[6 + DOPPLER_REFS + m] <= window[16*(CENTRE + 2 + m) +: 16];
    end
  end

  // stage 2: pairwise comparators, bit p set when the later cell of pair p is smaller
  logic [PAIRS-1:0] smaller_2;
  logic [15:0]      refs_2 [REFS];

  always_ff @(posedge clk_late) begin
    int p;
    p = 0;
    for (int i = 0; i < REFS; i++) begin
      for (int j = i + 1; j < REFS; j++) begin
        smaller_2[p] <= refs_1[j] < refs_1[i];
        p++;
      end
    end
    refs_2 <= refs_1;
  end

  // stage 3: ranks
  logic [4:0]  rank_3 [REFS];
  logic [15:0] refs_3 [REFS];
  logic [REFS-2:0] below [REFS];

  always_comb begin
    int p;
    p = 0;
    for (int i = 0; i < REFS; i++) begin
      below[i] = '0;
    end
    for (int i = 0; i < REFS; i++) begin
      for (int j = i + 1; j < REFS; j++) begin
        below[i][j-1] = smaller_2[p];
        below[j][i] = ~smaller_2[p];
        p++;
      end
    end
  end

  function automatic logic [4:0] count_ones(input logic [REFS-2:0] bits);
    logic [2:0] group [3];
    int width;
    for (int g = 0; g < 3; g++) begin
      group[g] = '0;
      width = (g < 2) ? (REFS - 1) / 3 : (REFS - 1) - 2 * ((REFS - 1) / 3);
      for (int b = 0; b < width; b++) begin
        group[g] = group[g] + 3'(bits[g * ((REFS - 1) / 3) + b]);
      end
    end
    count_ones = 5'(group[0]) + 5'(group[1]) + 5'(group[2]);
  endfunction

  always_ff @(posedge clk_late) begin
    for (int i = 0; i < REFS; i++) begin
      rank_3[i] <= count_ones(below[i]);
    end
    refs_3 <= refs_2;
  end

  // stage 4: k-th smallest
  logic [15:0] kth_4;
  logic [15:0] kth;

  always_comb begin
    kth = '0;
    for (int i = 0; i < REFS; i++) begin
      kth = kth | (refs_3[i] & {16{rank_3[i] == rank_work}});
    end
  end

  always_ff @(posedge clk_late) begin
    kth_4 <= kth;
  end

  // stages 5 and 6: threshold
  logic [21:0] product_low_5;
  logic [21:0] product_high_5;
  logic [19:0] threshold_6;

  always_ff @(posedge clk_late) begin
    product_low_5 <= kth_4 * scale_work[5:0];
    product_high_5 <= kth_4 * scale_work[11:6];
    threshold_6 <= 20'(({6'd0, product_low_5} + {product_high_5, 6'd0} + 28'd128) >> 8);
  end

  // stages 7 and 8: margin and detect
  logic signed [20:0] difference_7;
  logic [14:0]        margin_8;
  logic               detect_8;

  always_ff @(posedge clk_late) begin
    difference_7 <= $signed({5'd0, stage_cut[6]}) - $signed({1'b0, threshold_6});
    if (difference_7 > 21'sd16383) begin
      margin_8 <= 15'h3FFF;
    end else if (difference_7 < -21'sd16384) begin
      margin_8 <= 15'h4000;
    end else begin
      margin_8 <= difference_7[14:0];
    end
    detect_8 <= difference_7 > 21'sd0;
  end

  assign result_valid = stage_valid[8];
  assign result_line_last = stage_line_last[8];
  assign result_map_last = stage_map_last[8];
  assign result_word = {detect_8, margin_8, stage_cut[8]};

endmodule
