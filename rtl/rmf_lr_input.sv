// Long-range input register, cell and line counters, map boundaries
//
// The lr_* ports are captured every cycle. The block keeps its own Doppler and
// line count, ends a map on the line whose 256th cell carries lr_tuser, and
// then keeps the pipeline advancing for the four flush lines and the stages
// behind the line delay. The advance flag is a register computed from the
// ports one cycle early, so that every clock gate and macro select in the
// pipeline starts from a flop.

module rmf_lr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lr_tvalid,
  input  logic [15:0] lr_tdata,
  input  logic        lr_tlast,
  input  logic        lr_tuser,
  input  logic [3:0]  lr_tid,
  output logic        advance,
  output logic        cell_valid,
  output logic [15:0] cell_power,
  output logic [7:0]  cell_doppler,
  output logic [9:0]  cell_line,
  output logic        cell_line_first,
  output logic        cell_map_first,
  output logic        cell_map_last,
  output logic [3:0]  cell_map_number,
  output logic        pause_event,
  output logic        lr_format_event
);

  // Four flush lines, then the 19 advances that carry the last flush slot
  // through the line delay read side, the CFAR and the output register.
  localparam logic [10:0] FLUSH_CYCLES = 11'd1043;

  // input register
  logic        input_valid;
  logic [15:0] input_data;
  logic        input_last;
  logic        input_user;
  logic [3:0]  input_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lr_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lr_tdata;
    input_last <= lr_tlast;
    input_user <= lr_tuser;
    input_id <= lr_tid;
  end

  // map state
  logic        dropping;
  logic        in_map;
  logic [7:0]  next_doppler;
  logic [9:0]  next_line;
  logic [3:0]  map_number;
  logic [10:0] flush_left;

  logic       taken;
  logic [7:0] doppler;
  logic [9:0] line;
  logic       line_end;
  logic       map_end;

  assign taken = input_valid & ~dropping;
  assign doppler = in_map ? next_doppler : 8'd0;
  assign line = in_map ? next_line : 10'd0;
  assign line_end = doppler == 8'hFF;
  assign map_end = taken & line_end & input_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      in_map <= 1'b0;
      next_doppler <= 8'd0;
      next_line <= 10'd0;
      map_number <= 4'd0;
    end else begin
      if (input_valid & dropping & input_user) begin
        dropping <= 1'b0;
      end
      if (taken) begin
        in_map <= ~map_end;
        next_doppler <= doppler + 8'd1;
        next_line <= line + {9'd0, line_end};
        if (!in_map) begin
          map_number <= input_id;
        end
      end
    end
  end

  // flush and drain count
  logic [10:0] flush_next;
  logic        dropping_next;

  assign flush_next = map_end ? FLUSH_CYCLES : flush_left - {10'd0, flush_left != 11'd0};
  assign dropping_next = dropping & ~(input_valid & input_user);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left <= 11'd0;
      advance <= 1'b0;
    end else begin
      flush_left <= flush_next;
      advance <= (lr_tvalid & ~dropping_next) | (flush_next != 11'd0);
    end
  end

  // slot fields
  assign cell_valid = taken;
  assign cell_power = input_data;
  assign cell_doppler = doppler;
  assign cell_line = line;
  assign cell_line_first = taken & (doppler == 8'd0);
  assign cell_map_first = taken & ~in_map;
  assign cell_map_last = map_end;
  assign cell_map_number = in_map ? map_number : input_id;

  // protocol checks
  logic marker_error;
  logic length_error;

  assign marker_error = taken & ((input_last != line_end) | (input_user & ~line_end));
  assign length_error = (map_end & (line < 10'd4)) | (taken & (doppler == 8'd0) & (line == 10'd512));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_event <= 1'b0;
      lr_format_event <= 1'b0;
    end else begin
      pause_event <= in_map & ~input_valid;
      lr_format_event <= marker_error | length_error;
    end
  end

  always @(posedge clk) begin
    assert (advance == (taken | (flush_left != 11'd0)));
  end

endmodule
