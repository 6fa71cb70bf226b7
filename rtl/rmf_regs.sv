// Register file in clk_core. An access starts when the synchronized request is
// high and the acknowledge low, and the acknowledge stays high until the
// request drops, so a request is performed once. Gain table words go through
// the combiner's host port, and every configuration register has its own
// clock gate, opened by its write.

module rmf_regs #(
  parameter int DOPPLER_REFS = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          core_req,
  input  logic          core_we,
  input  logic [15:0]   core_addr,
  input  logic [31:0]   core_wdata,
  output logic          core_ack,
  output logic [31:0]   core_rdata,

  input  logic          late_event,
  input  logic          pause_event,
  input  logic          lr_format_event,
  input  logic          sr_format_event,

  output logic [15:0]   range_start,
  output logic [5:0]    range_step,
  output logic [10:0]   doppler_start,
  output logic [4:0]    doppler_step,
  output logic [10:0]   sr_lines,
  output logic [4:0]    cfar_rank,
  output logic [11:0]   cfar_scale,
  output logic [4:0]    gain_shift,
  output logic [1023:0] coef,

  output logic          host_req,
  output logic          host_we,
  output logic [8:0]    host_addr,
  output logic [31:0]   host_wdata,
  input  logic          host_done,
  input  logic [31:0]   host_rdata,

  output logic          irq
);

  localparam int          REFERENCE_CELLS = 6 + 2 * DOPPLER_REFS;
  localparam logic [4:0]  RANK_RESET = 5'((3 * REFERENCE_CELLS) / 4);
  localparam logic [31:0] IDENTITY = 32'h524D_4601;

  // Register addresses (word index, byte address bits 15:2)
  localparam logic [13:0] ID_WORD            = 14'h0000;
  localparam logic [13:0] STATUS_WORD        = 14'h0001;
  localparam logic [13:0] PARAMS_WORD        = 14'h0002;
  localparam logic [13:0] RANGE_START_WORD   = 14'h0004;
  localparam logic [13:0] RANGE_STEP_WORD    = 14'h0005;
  localparam logic [13:0] DOPPLER_START_WORD = 14'h0006;
  localparam logic [13:0] DOPPLER_STEP_WORD  = 14'h0007;
  localparam logic [13:0] SR_LINES_WORD      = 14'h0008;
  localparam logic [13:0] CFAR_RANK_WORD     = 14'h0009;
  localparam logic [13:0] CFAR_SCALE_WORD    = 14'h000A;
  localparam logic [13:0] GAIN_SHIFT_WORD    = 14'h000B;

  logic [13:0] word;
  logic        coef_window;
  logic        gain_window;

  assign word = core_addr[15:2];
  assign coef_window = (core_addr[15:7] == 9'h002);
  assign gain_window = (core_addr[15:11] == 5'h02);

  // Access control
  logic start;
  logic register_write;

  assign start = core_req & ~core_ack & ~host_req;
  assign register_write = start & core_we & ~gain_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      host_req <= 1'b0;
    end else begin
      if (start & gain_window) begin
        host_req <= 1'b1;
      end else if (host_done) begin
        host_req <= 1'b0;
      end

      if ((start & ~gain_window) | (host_req & host_done)) begin
        core_ack <= 1'b1;
      end else if (~core_req) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start & gain_window) begin
      host_we <= core_we;
      host_addr <= core_addr[10:2];
      host_wdata <= core_wdata;
    end
  end

  // Status, write one to clear, an event in the same cycle wins
  logic [3:0] status;
  logic [3:0] status_event;
  logic [3:0] status_clear;

  assign status_event = {sr_format_event, lr_format_event, pause_event, late_event};
  assign status_clear = (register_write && word == STATUS_WORD) ? core_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  assign irq = status[0];

  // Configuration registers. Their gates also open during reset: a simulator
  // that starts with the reset already low sees no reset edge, and the
  // clocked reset then still loads the reset values.
  logic in_reset;
  logic range_start_clk;
  logic range_step_clk;
  logic doppler_start_clk;
  logic doppler_step_clk;
  logic sr_lines_clk;
  logic cfar_rank_clk;
  logic cfar_scale_clk;
  logic gain_shift_clk;

  assign in_reset = ~rst_n;

  rmf_clock_gate range_start_gate (
    .clk         (clk),
    .enable      ((register_write && word == RANGE_START_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (range_start_clk)
  );

  rmf_clock_gate range_step_gate (
    .clk         (clk),
    .enable      ((register_write && word == RANGE_STEP_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (range_step_clk)
  );

  rmf_clock_gate doppler_start_gate (
    .clk         (clk),
    .enable      ((register_write && word == DOPPLER_START_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (doppler_start_clk)
  );

  rmf_clock_gate doppler_step_gate (
    .clk         (clk),
    .enable      ((register_write && word == DOPPLER_STEP_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (doppler_step_clk)
  );

  rmf_clock_gate sr_lines_gate (
    .clk         (clk),
    .enable      ((register_write && word == SR_LINES_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (sr_lines_clk)
  );

  rmf_clock_gate cfar_rank_gate (
    .clk         (clk),
    .enable      ((register_write && word == CFAR_RANK_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (cfar_rank_clk)
  );

  rmf_clock_gate cfar_scale_gate (
    .clk         (clk),
    .enable      ((register_write && word == CFAR_SCALE_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (cfar_scale_clk)
  );

  rmf_clock_gate gain_shift_gate (
    .clk         (clk),
    .enable      ((register_write && word == GAIN_SHIFT_WORD) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (gain_shift_clk)
  );

  always_ff @(posedge range_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_start <= 16'h0010;
    end else begin
      range_start <= core_wdata[15:0];
    end
  end

  always_ff @(posedge range_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_step <= 6'h10;
    end else begin
      range_step <= core_wdata[5:0];
    end
  end

  always_ff @(posedge doppler_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_start <= 11'h000;
    end else begin
      doppler_start <= core_wdata[10:0];
    end
  end

  always_ff @(posedge doppler_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_step <= 5'h08;
    end else begin
      doppler_step <= core_wdata[4:0];
    end
  end

  always_ff @(posedge sr_lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_lines <= 11'd512;
    end else begin
      sr_lines <= core_wdata[10:0];
    end
  end

  always_ff @(posedge cfar_rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfar_rank <= RANK_RESET;
    end else begin
      cfar_rank <= core_wdata[4:0];
    end
  end

  always_ff @(posedge cfar_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfar_scale <= 12'h300;
    end else begin
      cfar_scale <= core_wdata[11:0];
    end
  end

  always_ff @(posedge gain_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_shift <= 5'd16;
    end else begin
      gain_shift <= core_wdata[4:0];
    end
  end

  // Coefficients, two a word; the reset values interpolate linearly
  // between taps 1 and 2
  for (genvar i = 0; i < 32; i++) begin : coef_word
    localparam int PHASE = i / 2;
    localparam logic [31:0] RESET_VALUE = (i % 2 == 0)
                                        ? {16'((16 - PHASE) * 1024), 16'd0}
                                        : {16'd0, 16'(PHASE * 1024)};
    logic        word_clk;
    logic [31:0] value;

    rmf_clock_gate gate (
      .clk         (clk),
      .enable      ((register_write && coef_window && core_addr[6:2] == 5'(i)) | in_reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= core_wdata;
      end
    end

    assign coef[32 * i +: 32] = value;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (coef_window) begin
      read_value = coef[32 * core_addr[6:2] +: 32];
    end else begin
      case (word)
        ID_WORD:            read_value = IDENTITY;
        STATUS_WORD:        read_value = {28'd0, status};
        PARAMS_WORD:        read_value = 32'(DOPPLER_REFS);
        RANGE_START_WORD:   read_value = {16'd0, range_start};
        RANGE_STEP_WORD:    read_value = {26'd0, range_step};
        DOPPLER_START_WORD: read_value = {21'd0, doppler_start};
        DOPPLER_STEP_WORD:  read_value = {27'd0, doppler_step};
        SR_LINES_WORD:      read_value = {21'd0, sr_lines};
        CFAR_RANK_WORD:     read_value = {27'd0, cfar_rank};
        CFAR_SCALE_WORD:    read_value = {20'd0, cfar_scale};
        GAIN_SHIFT_WORD:    read_value = {27'd0, gain_shift};
        default:            read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start & ~core_we & ~gain_window) begin
      core_rdata <= read_value;
    end else if (host_req & host_done & ~host_we) begin
      core_rdata <= host_rdata;
    end
  end

endmodule
