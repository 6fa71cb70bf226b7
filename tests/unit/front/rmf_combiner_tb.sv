// Combiner unit testbench against the specification's combiner formulas

`timescale 1ns/1ps

module rmf_combiner_tb;

  localparam int STAGES = 3;
  localparam int GATHER_AHEAD = 5;
  localparam int INPUT_AHEAD = 9;
  localparam int LINE_CELLS = 24;
  localparam int MAP_LINES = 5;
  localparam int LINES = 60;
  localparam int CELLS = LINE_CELLS * LINES;
  localparam int FIRST = INPUT_AHEAD;
  localparam int SLOTS = FIRST + CELLS + INPUT_AHEAD + STAGES + 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        cell_map_first = 1'b0;
  logic        gather_valid = 1'b0;
  logic        gather_line_first = 1'b0;
  logic [8:0]  gather_line = '0;
  logic        resample_valid = 1'b0;
  logic [15:0] resample_power = '0;
  logic        resample_map_first = 1'b0;
  logic [15:0] resample_short = '0;
  logic        resample_use_short = 1'b0;
  logic [4:0]  gain_shift = 5'd16;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [8:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        fused_valid;
  logic [15:0] fused_power;

  rmf_combiner dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance             (advance),
    .cell_map_first      (cell_map_first),
    .gather_valid        (gather_valid),
    .gather_line_first   (gather_line_first),
    .gather_line         (gather_line),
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

  always #6.25 clk = ~clk;

  // Reference arithmetic of the specification
  function automatic logic [15:0] reference_fused(input logic [15:0] power, input logic [15:0] short_value,
                                                  input logic use_short, input logic [31:0] gain,
                                                  input logic [4:0] shift);
    longint sum;
    longint rounding;
    sum = longint'(power) * longint'(gain[15:0]);
    if (use_short) begin
      sum += longint'(short_value) * longint'(gain[31:16]);
    end
    rounding = (shift == 0) ? 0 : (longint'(1) << (shift - 1));
    sum = (sum + rounding) >> shift;
    return (sum > 65535) ? 16'hffff : sum[15:0];
  endfunction

  logic [31:0] table_model [512];
  int          errors = 0;
  int          checked = 0;
  int          host_accesses = 0;

  // Host port, driven as the register file drives it
  task automatic host_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end while (!host_done && wait_cycles < 20);
    if (!host_done) begin
      $display("MISMATCH host access to %0d never done", address);
      errors++;
    end
    read_data = host_rdata;
    @(negedge clk);
    host_req = 1'b0;
    host_we = 1'bx;
    host_addr = 'x;
    host_wdata = 'x;
    if (write) begin
      table_model[address] = data;
    end else if (read_data !== table_model[address]) begin
      $display("MISMATCH host read of %0d: %h expected %h", address, read_data, table_model[address]);
      errors++;
    end
    host_accesses++;
  endtask

  // The port rule: no line read and host access in one cycle
  always @(posedge clk) begin
    if (dut.line_read && dut.host_select) begin
      $display("MISMATCH host access and line read in one cycle at %t", $time);
      errors++;
    end
  end

  // Cell stream by slot; slot s is at the combiner input in advance s
  logic [15:0] slot_power [SLOTS];
  logic [15:0] slot_short [SLOTS];
  logic        slot_use_short [SLOTS];
  logic [8:0]  slot_line [SLOTS];
  logic        slot_line_first [SLOTS];
  logic        slot_map_first [SLOTS];
  logic        slot_valid [SLOTS];
  logic [4:0]  slot_shift [SLOTS];
  int          map_start [SLOTS];

  task automatic present(input int s);
    resample_valid = slot_valid[s];
    resample_power = slot_power[s];
    resample_short = slot_use_short[s] ? slot_short[s] : 'x;
    resample_use_short = slot_use_short[s];
    resample_map_first = slot_map_first[s];
    gather_valid = slot_valid[s + GATHER_AHEAD];
    gather_line_first = slot_line_first[s + GATHER_AHEAD];
    gather_line = slot_line[s + GATHER_AHEAD];
    cell_map_first = slot_map_first[s + INPUT_AHEAD];
  endtask

  int advances = 0;

  always @(posedge clk) begin
    int index;
    if (advance && rst_n) begin
      index = advances - (STAGES - 1);
      advances = advances + 1;
      if (index >= 0 && slot_valid[index]) begin
        logic [15:0] expected;
        expected = reference_fused(slot_power[index], slot_short[index], slot_use_short[index],
                                   table_model[slot_line[index]], slot_shift[map_start[index]]);
        #1;
        checked++;
        if (index == FIRST && expected !== 16'd250) begin
          $display("MISMATCH hand case gives %0d", expected);
          errors++;
        end
        if (fused_valid !== 1'b1 || fused_power !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH cell %0d line %0d: fused %0d valid %b, expected %0d", index - FIRST,
                     slot_line[index], fused_power, fused_valid, expected);
          end
        end
      end else if (index >= 0) begin
        #1;
        if (fused_valid !== 1'b0) begin
          $display("MISMATCH fill slot %0d leaves valid", index);
          errors++;
        end
      end
    end
  end

  logic [31:0] read_data;
  int          line_number;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 1'b0;
      slot_line_first[s] = 1'b0;
      slot_map_first[s] = 1'b0;
      slot_line[s] = '0;
      slot_power[s] = '0;
      slot_short[s] = '0;
      slot_use_short[s] = 1'b0;
    end
    line_number = 505;
    for (int n = 0; n < CELLS; n++) begin
      int c;
      c = FIRST + n;
      slot_valid[c] = 1'b1;
      slot_line_first[c] = (n % LINE_CELLS == 0);
      slot_map_first[c] = (n % (LINE_CELLS * MAP_LINES) == 0);
      map_start[c] = c - n % (LINE_CELLS * MAP_LINES);
      if (n > 0 && slot_line_first[c]) begin
        line_number = slot_map_first[c] ? $urandom % 512 : line_number + 1;
      end
      slot_line[c] = 9'(line_number);
      case ($urandom % 5)
        0: slot_power[c] = 16'hffff;
        1: slot_power[c] = 16'($urandom % 64);
        default: slot_power[c] = 16'($urandom);
      endcase
      slot_short[c] = ($urandom % 4 == 0) ? 16'hffff : 16'($urandom);
      slot_use_short[c] = ($urandom % 3 != 0);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Table contents: random words, some at full scale, and the hand case
    // at word 7: g_lr = 3, g_sr = 5, x = 1000, s = 200, shift 4 gives
    // (3000 + 1000 + 8) >> 4 = 250
    for (int i = 0; i < 512; i++) begin
      host_access(1'b1, 9'(i), ($urandom % 8 == 0) ? 32'hffff_ffff : $urandom, read_data);
    end
    host_access(1'b1, 9'd7, {16'd5, 16'd3}, read_data);
    if (reference_fused(16'd1000, 16'd200, 1'b1, {16'd5, 16'd3}, 5'd4) !== 16'd250) begin
      $display("MISMATCH reference arithmetic on the hand case");
      errors++;
    end
    for (int i = 0; i < 512; i += 37) begin
      host_access(1'b0, 9'(i), 'x, read_data);
    end
    for (int c = FIRST; c < FIRST + LINE_CELLS; c++) begin
      slot_line[c] = 9'd7;
      slot_power[c] = 16'd1000;
      slot_short[c] = 16'd200;
      slot_use_short[c] = 1'b1;
    end

    // Stream with stalls; the gain shift changes at random times, and the
    // map takes the value seen at its first input cell
    fork
      begin
        for (int a = 0; a < FIRST + CELLS + STAGES; a++) begin
          @(negedge clk);
          if (a == 0) begin
            gain_shift = 5'd4;
          end else if ($urandom % 40 == 0) begin
            gain_shift = ($urandom % 3 == 0) ? 5'(($urandom % 2) * 31) : 5'($urandom);
          end
          if (slot_map_first[a + INPUT_AHEAD] || a == 0) begin
            slot_shift[a + INPUT_AHEAD] = gain_shift;
          end
          present(a);
          advance = 1'b1;
          if ($urandom % 8 == 0) begin
            repeat ($urandom % 3 + 1) begin
              @(negedge clk);
              advance = 1'b0;
              gather_line_first = 1'($urandom);
              cell_map_first = 1'($urandom);
            end
          end
        end
        @(negedge clk);
        advance = 1'b0;
      end
      begin
        // Host accesses beside the stream, to words the stream does not use
        repeat (300) begin
          repeat ($urandom % 6) @(negedge clk);
          if ($urandom % 2) begin
            host_access(1'b0, 9'($urandom % 512), 'x, read_data);
          end
        end
      end
    join

    repeat (4) @(negedge clk);
    if (checked != CELLS) begin
      $display("FAIL only %0d of %0d cells checked", checked, CELLS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rmf_combiner: %0d cells, %0d host accesses", checked, host_accesses);
    end else begin
      $display("FAIL rmf_combiner: %0d mismatches in %0d cells", errors, checked);
    end
    $finish;
  end

endmodule
