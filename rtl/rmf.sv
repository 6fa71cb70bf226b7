// Range-Doppler map fuser top level

module rmf #(
  parameter int DOPPLER_REFS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        lr_tvalid,
  input  logic [15:0] lr_tdata,
  input  logic        lr_tlast,
  input  logic        lr_tuser,
  input  logic [3:0]  lr_tid,

  input  logic        sr_tvalid,
  output logic        sr_tready,
  input  logic [31:0] sr_tdata,
  input  logic        sr_tlast,
  input  logic        sr_tuser,
  input  logic [3:0]  sr_tid,

  output logic        out_tvalid,
  output logic [31:0] out_tdata,
  output logic        out_tlast,
  output logic        out_tuser,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WINDOW_BITS = 16 * (2 * DOPPLER_REFS + 3);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic reg_rst_n;

  rmf_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n)
  );

  rmf_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_port_n (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_n      (reg_rst_n)
  );

  // Register port and register file
  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        late_status;

  logic [15:0]   range_start;
  logic [5:0]    range_step;
  logic [10:0]   doppler_start;
  logic [4:0]    doppler_step;
  logic [10:0]   sr_lines;
  logic [4:0]    cfar_rank;
  logic [11:0]   cfar_scale;
  logic [4:0]    gain_shift;
  logic [1023:0] coef;

  logic        host_req;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;

  logic late_event;
  logic pause_event;
  logic lr_format_event;
  logic sr_format_event;

  rmf_reg_if u_reg_if (
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_irq   (late_status)
  );

  rmf_regs #(
    .DOPPLER_REFS (DOPPLER_REFS)
  ) u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .late_event      (late_event),
    .pause_event     (pause_event),
    .lr_format_event (lr_format_event),
    .sr_format_event (sr_format_event),
    .range_start     (range_start),
    .range_step      (range_step),
    .doppler_start   (doppler_start),
    .doppler_step    (doppler_step),
    .sr_lines        (sr_lines),
    .cfar_rank       (cfar_rank),
    .cfar_scale      (cfar_scale),
    .gain_shift      (gain_shift),
    .coef            (coef),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .irq             (late_status)
  );

  // Long-range input
  logic        advance;
  logic        cell_valid;
  logic [15:0] cell_power;
  logic [7:0]  cell_doppler;
  logic [9:0]  cell_line;
  logic        cell_line_first;
  logic        cell_map_first;
  logic        cell_map_last;
  logic [3:0]  cell_map_number;

  rmf_lr_input u_lr_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .lr_tvalid       (lr_tvalid),
    .lr_tdata        (lr_tdata),
    .lr_tlast        (lr_tlast),
    .lr_tuser        (lr_tuser),
    .lr_tid          (lr_tid),
    .advance         (advance),
    .cell_valid      (cell_valid),
    .cell_power      (cell_power),
    .cell_doppler    (cell_doppler),
    .cell_line       (cell_line),
    .cell_line_first (cell_line_first),
    .cell_map_first  (cell_map_first),
    .cell_map_last   (cell_map_last),
    .cell_map_number (cell_map_number),
    .pause_event     (pause_event),
    .lr_format_event (lr_format_event)
  );

  // Gather and tile
  logic         gather_valid;
  logic [15:0]  gather_power;
  logic [9:0]   gather_line;
  logic         gather_line_first;
  logic         gather_map_first;
  logic [127:0] gather_samples;
  logic [3:0]   gather_phase;
  logic [3:0]   gather_weight;
  logic         gather_use_short;

  rmf_gather u_gather (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .cell_valid        (cell_valid),
    .cell_power        (cell_power),
    .cell_doppler      (cell_doppler),
    .cell_line         (cell_line),
    .cell_line_first   (cell_line_first),
    .cell_map_first    (cell_map_first),
    .cell_map_last     (cell_map_last),
    .cell_map_number   (cell_map_number),
    .range_start       (range_start),
    .range_step        (range_step),
    .doppler_start     (doppler_start),
    .doppler_step      (doppler_step),
    .sr_lines          (sr_lines),
    .sr_tvalid         (sr_tvalid),
    .sr_tready         (sr_tready),
    .sr_tdata          (sr_tdata),
    .sr_tlast          (sr_tlast),
    .sr_tuser          (sr_tuser),
    .sr_tid            (sr_tid),
    .gather_valid      (gather_valid),
    .gather_power      (gather_power),
    .gather_line       (gather_line),
    .gather_line_first (gather_line_first),
    .gather_map_first  (gather_map_first),
    .gather_samples    (gather_samples),
    .gather_phase      (gather_phase),
    .gather_weight     (gather_weight),
    .gather_use_short  (gather_use_short),
    .late_event        (late_event),
    .sr_format_event   (sr_format_event)
  );

  // Resampler and combiner
  logic        resample_valid;
  logic [15:0] resample_power;
  logic        resample_map_first;
  logic [15:0] resample_short;
  logic        resample_use_short;

  rmf_resampler u_resampler (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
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

  logic        fused_valid;
  logic [15:0] fused_power;

  rmf_combiner u_combiner (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .cell_map_first      (cell_map_first),
    .gather_valid        (gather_valid),
    .gather_line_first   (gather_line_first),
    .gather_line         (gather_line[8:0]),
    .resample_valid      (resample_valid),
    .resample_power      (resample_power),
    .resample_map_first  (resample_map_first),
    .resample_short      (resample_short),
    .resample_use_short  (resample_use_short),
    .gain_shift          (gain_shift),
    .host_req            (host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .fused_valid         (fused_valid),
    .fused_power         (fused_power)
  );

  // Line delay, CFAR and output register
  logic                   cut_valid;
  logic                   cut_line_last;
  logic                   cut_map_first;
  logic                   cut_map_last;
  logic [23:0]            range_select;
  logic [127:0]           range_words;
  logic [WINDOW_BITS-1:0] window;
  logic [15:0]            live_power;

  rmf_line_delay #(
    .DOPPLER_REFS (DOPPLER_REFS)
  ) u_line_delay (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .cell_valid     (cell_valid),
    .cell_map_first (cell_map_first),
    .cell_map_last  (cell_map_last),
    .fused_valid    (fused_valid),
    .fused_power    (fused_power),
    .cut_valid      (cut_valid),
    .cut_line_last  (cut_line_last),
    .cut_map_first  (cut_map_first),
    .cut_map_last   (cut_map_last),
    .range_select   (range_select),
    .range_words    (range_words),
    .window         (window),
    .live_power     (live_power)
  );

  logic        result_valid;
  logic        result_line_last;
  logic        result_map_last;
  logic [31:0] result_word;

  rmf_cfar #(
    .DOPPLER_REFS (DOPPLER_REFS)
  ) u_cfar (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .cell_map_first   (cell_map_first),
    .cfar_rank        (cfar_rank),
    .cfar_scale       (cfar_scale),
    .cut_valid        (cut_valid),
    .cut_line_last    (cut_line_last),
    .cut_map_first    (cut_map_first),
    .cut_map_last     (cut_map_last),
    .range_select     (range_select),
    .range_words      (range_words),
    .window           (window),
    .live_power       (live_power),
    .result_valid     (result_valid),
    .result_line_last (result_line_last),
    .result_map_last  (result_map_last),
    .result_word      (result_word)
  );

  rmf_output u_output (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .result_valid     (result_valid),
    .result_line_last (result_line_last),
    .result_map_last  (result_map_last),
    .result_word      (result_word),
    .out_tvalid       (out_tvalid),
    .out_tdata        (out_tdata),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser)
  );

endmodule
