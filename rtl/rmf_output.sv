// Output register on the east stream

module rmf_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        result_valid,
  input  logic        result_line_last,
  input  logic        result_map_last,
  input  logic [31:0] result_word,
  output logic        out_tvalid,
  output logic [31:0] out_tdata,
  output logic        out_tlast,
  output logic        out_tuser
);

  logic advance_late;
  logic clk_late;

  // A word is valid for one cycle only, because the register holds during a pause.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_late <= 1'b0;
      out_tvalid <= 1'b0;
    end else begin
      advance_late <= advance;
      out_tvalid <= advance_late & result_valid;
    end
  end

  rmf_clock_gate late_gate (
    .clk         (clk),
    .enable      (advance_late),
    .test_enable (scan_en),
    .gated_clk   (clk_late)
  );

  always_ff @(posedge clk_late or negedge rst_n) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
      out_tuser <= 1'b0;
    end else begin
      out_tlast <= result_line_last;
      out_tuser <= result_map_last;
    end
  end

  always_ff @(posedge clk_late) begin
    out_tdata <= result_word;
  end

endmodule
