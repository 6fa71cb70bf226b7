// Weighted sum of the long-range cell and the resampled short-range term. The
// gain word of a line is read on port 1 as the line's first cell leaves the
// gather, so it waits in the capture register before that cell arrives here.
// The host reaches the gain table on port 0 in any cycle without a line read.

module rmf_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        cell_map_first,
  input  logic        gather_valid,
  input  logic        gather_line_first,
  input  logic [8:0]  gather_line,

  input  logic        resample_valid,
  input  logic [15:0] resample_power,
  input  logic        resample_map_first,
  input  logic [15:0] resample_short,
  input  logic        resample_use_short,

  input  logic [4:0]  gain_shift,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  output logic        fused_valid,
  output logic [15:0] fused_power
);

  logic pipeline_clk;

  rmf_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Gain table ports
  logic        line_issue;
  logic        line_read;
  logic        line_capture;
  logic [8:0]  line_address;
  logic [31:0] line_rdata;
  logic [31:0] gain_capture;

  logic        host_issue;
  logic        host_select;
  logic        host_access;
  logic        host_write;
  logic [8:0]  host_address;
  logic [31:0] host_write_data;
  logic [31:0] host_read_data;

  rmf_sram_512x32 gain_table (
    .clk          (clk),
    .test_disable (scan_en),
    .p0_cs        (host_select),
    .p0_we        (host_write),
    .p0_mask      (4'hf),
    .p0_addr      (host_address),
    .p0_wdata     (host_write_data),
    .p0_rdata     (host_read_data),
    .p1_cs        (line_read),
    .p1_addr      (line_address),
    .p1_rdata     (line_rdata)
  );

  // Line read, one per line
  assign line_issue = advance & gather_valid & gather_line_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read <= 1'b0;
      line_capture <= 1'b0;
    end else begin
      line_read <= line_issue;
      line_capture <= line_read;
    end
  end

  always_ff @(posedge clk) begin
    if (line_issue) begin
      line_address <= gather_line;
    end
    if (line_capture) begin
      gain_capture <= line_rdata;
    end
  end

  // Host access, kept off the cycles of a line read
  assign host_issue = host_req & ~host_select & ~host_access & ~host_done & ~line_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_select <= 1'b0;
      host_access <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_select <= host_issue;
      host_access <= host_select;
      host_done <= host_access;
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue) begin
      host_write <= host_we;
      host_address <= host_addr;
      host_write_data <= host_wdata;
    end
    if (host_access & ~host_write) begin
      host_rdata <= host_read_data;
    end
  end

  // Gain shift of the map, taken at its first cell
  logic [4:0] shift_next;
  logic [4:0] shift_sum;
  logic [4:0] shift_out;

  always_ff @(posedge pipeline_clk) begin
    if (cell_map_first) begin
      shift_next <= gain_shift;
    end
  end

  // Gain of the cell's line
  // The line's first cell is followed down the resampler, so the new gain is
  // loaded at the advance that brings that cell here. The multiply then
  // starts from a register next to it, not from the capture register at the
  // gain table's pins.
  logic [3:0]  line_first_ahead;
  logic [31:0] gain;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_first_ahead <= 4'd0;
    end else begin
      line_first_ahead <= {line_first_ahead[2:0], gather_valid & gather_line_first};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (line_first_ahead[3]) begin
      gain <= gain_capture;
    end
  end

  // Stage 1: partial products
  logic [15:0] short_select;
  logic [23:0] long_low;
  logic [23:0] long_high;
  logic [23:0] short_low;
  logic [23:0] short_high;
  logic        valid_product;

  assign short_select = resample_use_short ? resample_short : 16'd0;

  always_ff @(posedge pipeline_clk) begin
    long_low <= resample_power * gain[7:0];
    long_high <= resample_power * gain[15:8];
    short_low <= short_select * gain[23:16];
    short_high <= short_select * gain[31:24];
    if (resample_map_first) begin
      shift_sum <= shift_next;
    end
  end

  // Stage 2: sum and rounding
  logic [33:0] rounded;
  logic [33:0] round_bit;
  logic        valid_sum;

  assign round_bit = (shift_sum == 5'd0) ? 34'd0 : (34'd1 << (shift_sum - 5'd1));

  always_ff @(posedge pipeline_clk) begin
    rounded <= 34'(long_low)
             + (34'(long_high) << 8)
             + 34'(short_low)
             + (34'(short_high) << 8)
             + round_bit;
    shift_out <= shift_sum;
  end

  // Stage 3: shift and saturate
  logic [33:0] shifted;

  assign shifted = rounded >> shift_out;

  always_ff @(posedge pipeline_clk) begin
    fused_power <= (|shifted[33:16]) ? 16'hffff : shifted[15:0];
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      fused_valid <= 1'b0;
    end else begin
      valid_product <= resample_valid;
      valid_sum <= valid_product;
      fused_valid <= valid_sum;
    end
  end

endmodule
