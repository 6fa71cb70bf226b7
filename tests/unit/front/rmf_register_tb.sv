// Register path testbench, with core and register resets at every phase of an access

`timescale 1ns/1ps

module rmf_register_tb;

  localparam int DOPPLER_REFS = 6;
  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.037;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_port_n = 1'b0;
  logic        rst_reg_port_n = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        late_event = 1'b0;
  logic        pause_event = 1'b0;
  logic        lr_format_event = 1'b0;
  logic        sr_format_event = 1'b0;
  logic        clear_collides = 1'b0;

  logic        host_req;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  rmf_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_port_n (rst_core_port_n),
    .scan_mode  (1'b0),
    .rst_n      (rst_core_n)
  );

  rmf_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_port_n (rst_reg_port_n),
    .scan_mode  (1'b0),
    .rst_n      (rst_reg_n)
  );

  rmf_reg_if u_reg_if (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  rmf_regs #(
    .DOPPLER_REFS (DOPPLER_REFS)
  ) u_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (1'b0),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .late_event      (late_event | (clear_collides & u_regs.register_write)),
    .pause_event     (pause_event),
    .lr_format_event (lr_format_event),
    .sr_format_event (sr_format_event),
    .range_start     (),
    .range_step      (),
    .doppler_start   (),
    .doppler_step    (),
    .sr_lines        (),
    .cfar_rank       (),
    .cfar_scale      (),
    .gain_shift      (),
    .coef            (),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .irq             (reg_irq)
  );

  rmf_combiner u_combiner (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (1'b0),
    .advance             (1'b0),
    .cell_map_first      (1'b0),
    .gather_valid        (1'b0),
    .gather_line_first   (1'b0),
    .gather_line         (9'd0),
    .resample_valid      (1'b0),
    .resample_power      (16'd0),
    .resample_map_first  (1'b0),
    .resample_short      (16'd0),
    .resample_use_short  (1'b0),
    .gain_shift          (5'd0),
    .host_req            (host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .fused_valid         (),
    .fused_power         ()
  );

  int errors = 0;
  int accesses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH at %t: %s", $time, message);
    end
  endtask

  // Acknowledge bookkeeping: one rise per request, never during a reset
  int request_number = 0;
  int acked_request = -1;
  logic ack_before = 1'b0;

  always @(posedge clk_reg) begin
    #1;
    if (reg_ack && !ack_before) begin
      if (!reg_req) begin
        fail("reg_ack rose without a request");
      end
      if (acked_request == request_number) begin
        fail("reg_ack rose twice for one request");
      end
      acked_request = request_number;
    end
    if (reg_ack && !rst_reg_n) begin
      fail("reg_ack high in register reset");
    end
    ack_before = reg_ack;
  end

  // One access performed per request, unless a core reset came between
  int  performed = 0;
  logic core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && u_regs.start) begin
      performed++;
    end
  end

  always @(negedge rst_core_port_n) begin
    core_reset_seen = 1'b1;
  end

  // The read word must not move near the clk_reg edge that copies it
  realtime rdata_changed = 0;

  always @(core_rdata) begin
    rdata_changed = $realtime;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n && u_reg_if.request && u_reg_if.ack_synced) begin
      if ($realtime - rdata_changed < CORE_PERIOD) begin
        fail("read word changed just before the clk_reg copy");
      end
      fork
        begin
          realtime copied;
          copied = $realtime;
          #(CORE_PERIOD);
          if (rdata_changed > copied) begin
            fail("read word changed just after the clk_reg copy");
          end
        end
      join_none
    end
  end

  // Host side of the port. A register reset also resets the host, which
  // drops the request and the bus and raises the request again afterwards.
  logic reg_reset_seen = 1'b0;

  always @(negedge rst_reg_port_n) begin
    reg_reset_seen = 1'b1;
  end

  always @(negedge rst_reg_port_n) begin
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic abandoned);
    int cycles;
    abandoned = 1'b0;
    reg_reset_seen = 1'b0;
    @(negedge clk_reg);
    while (!rst_reg_port_n) @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_number++;
    performed = 0;
    core_reset_seen = 1'b0;
    cycles = 0;
    while (!reg_ack && !reg_reset_seen && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_reset_seen) begin
      abandoned = 1'b1;
      while (!rst_reg_port_n) @(negedge clk_reg);
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %h", address));
    end
    read_data = reg_rdata;
    repeat ($urandom % 3) @(negedge clk_reg);
    if (performed != 1 && !core_reset_seen) begin
      fail($sformatf("request performed %0d times", performed));
    end
    if (!reg_reset_seen && reg_ack && reg_rdata !== read_data) begin
      fail("reg_rdata moved while reg_ack was high");
    end
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    cycles = 0;
    while (reg_ack && cycles < 100) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack) begin
      fail("reg_ack stays high after reg_req fell");
    end
    accesses++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic abandoned;
    access(1'b1, address, data, read_data, abandoned);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    logic abandoned;
    access(1'b0, address, 'x, read_data, abandoned);
    if (read_data !== value) begin
      fail($sformatf("read %h gives %h, expected %h", address, read_data, value));
    end
  endtask

  // Register map of the specification
  localparam int NAMED = 8;
  logic [15:0] named_address [NAMED] = '{16'h0010, 16'h0014, 16'h0018, 16'h001C,
                                         16'h0020, 16'h0024, 16'h0028, 16'h002C};
  logic [31:0] named_reset [NAMED] = '{32'h0010, 32'h10, 32'h000, 32'h08,
                                       32'd512, 32'd13, 32'h300, 32'd16};
  logic [31:0] named_mask [NAMED] = '{32'hffff, 32'h3f, 32'h7ff, 32'h1f,
                                      32'h7ff, 32'h1f, 32'hfff, 32'h1f};

  function automatic logic [31:0] coef_reset(input int word);
    int phase;
    phase = word / 2;
    return (word % 2 == 0) ? {16'((16 - phase) * 1024), 16'd0} : {16'd0, 16'(phase * 1024)};
  endfunction

  task automatic pulse_event(input int bit_index);
    @(negedge clk_core);
    case (bit_index)
      0: late_event = 1'b1;
      1: pause_event = 1'b1;
      2: lr_format_event = 1'b1;
      default: sr_format_event = 1'b1;
    endcase
    @(negedge clk_core);
    {late_event, pause_event, lr_format_event, sr_format_event} = '0;
  endtask

  // Reset strikes during one access, at a delay after the request rises
  task automatic reset_trial(input logic core_side, input real delay, input logic write, input int length);
    logic [31:0] read_data;
    logic [31:0] value;
    logic        abandoned;
    value = write ? 32'(12'h5A0 + ($urandom % 64)) : 32'hABC;
    fork
      begin
        access(write, 16'h0028, value, read_data, abandoned);
        if (core_side && abandoned) begin
          fail("access abandoned in a core reset");
        end
        if (!write && !abandoned && read_data !== 32'hABC && !(core_side && read_data === 32'h300)) begin
          fail($sformatf("read across a reset gives %h", read_data));
        end
        if (abandoned) begin
          access(write, 16'h0028, value, read_data, abandoned);
        end
      end
      begin
        #(delay);
        if (core_side) begin
          rst_core_port_n = 1'b0;
          #(CORE_PERIOD * length);
          rst_core_port_n = 1'b1;
        end else begin
          rst_reg_port_n = 1'b0;
          #(REG_PERIOD * length);
          rst_reg_port_n = 1'b1;
        end
      end
    join
    // The written value, or the reset value of a register the reset cleared
    access(1'b0, 16'h0028, 'x, read_data, abandoned);
    if (write) begin
      if (read_data !== value && !(core_side && read_data === 32'h300)) begin
        fail($sformatf("write across a reset leaves %h, wrote %h", read_data, value));
      end
    end else if (read_data !== 32'hABC && !(core_side && read_data === 32'h300)) begin
      fail($sformatf("register reads %h after a reset", read_data));
    end
    write_register(16'h0028, 32'hABC);
    expect_register(16'h0000, 32'h524D4601);
  endtask

  logic [31:0] read_data;
  logic        abandoned;
  logic [31:0] table_words [8];

  initial begin
    #(REG_PERIOD * 5);
    rst_core_port_n = 1'b1;
    rst_reg_port_n = 1'b1;
    #(REG_PERIOD * 3);

    // Reset values and read-only words
    expect_register(16'h0000, 32'h524D4601);
    expect_register(16'h0004, 32'h0);
    expect_register(16'h0008, 32'(DOPPLER_REFS));
    for (int i = 0; i < NAMED; i++) begin
      expect_register(named_address[i], named_reset[i]);
    end
    for (int i = 0; i < 32; i++) begin
      expect_register(16'h0100 + 16'(4 * i), coef_reset(i));
    end
    if (u_regs.coef[16 * (4 * 3 + 1) +: 16] !== 16'd13312 || u_regs.coef[16 * (4 * 3 + 2) +: 16] !== 16'd3072) begin
      fail("coefficient h(3, k) at the wrong place on coef");
    end

    // Read and write, unused bits read 0, bits 1:0 ignored
    for (int i = 0; i < NAMED; i++) begin
      write_register(named_address[i] | 16'h3, 32'hffff_ffff);
      expect_register(named_address[i], named_mask[i]);
      write_register(named_address[i], 32'h5a5a_5a5a);
      expect_register(named_address[i] | 16'h2, 32'h5a5a_5a5a & named_mask[i]);
    end
    for (int i = 0; i < 32; i++) begin
      write_register(16'h0100 + 16'(4 * i), {16'(i * 77), 16'(-i * 131)});
    end
    for (int i = 0; i < 32; i++) begin
      expect_register(16'h0100 + 16'(4 * i), {16'(i * 77), 16'(-i * 131)});
    end
    if (u_regs.coef[16 * 9 +: 16] !== 16'(4 * 77)) begin
      fail("coefficient 9 is not word 4 bits 31:16");
    end

    // Unlisted addresses and read-only words ignore writes
    write_register(16'h0000, 32'h0);
    write_register(16'h0008, 32'hf);
    write_register(16'h000C, 32'hffff_ffff);
    write_register(16'h0030, 32'hffff_ffff);
    write_register(16'h0180, 32'hffff_ffff);
    write_register(16'h1800, 32'hffff_ffff);
    expect_register(16'h0000, 32'h524D4601);
    expect_register(16'h0008, 32'(DOPPLER_REFS));
    expect_register(16'h000C, 32'h0);
    expect_register(16'h0030, 32'h0);
    expect_register(16'h0180, 32'h0);
    expect_register(16'h0800, 32'h0);
    expect_register(16'h1800, 32'h0);
    expect_register(16'hFFFC, 32'h0);
    expect_register(16'h0100, {16'd0, 16'd0});

    // Status: set by events, cleared by writing 1, the event wins
    for (int b = 0; b < 4; b++) begin
      pulse_event(b);
    end
    expect_register(16'h0004, 32'hf);
    if (reg_irq !== 1'b1) fail("irq low with LATE set");
    write_register(16'h0004, 32'h6);
    expect_register(16'h0004, 32'h9);
    clear_collides = 1'b1;
    write_register(16'h0004, 32'h1);
    clear_collides = 1'b0;
    expect_register(16'h0004, 32'h9);
    if (reg_irq !== 1'b1) fail("irq low after a clear that met an event");
    write_register(16'h0004, 32'hf);
    expect_register(16'h0004, 32'h0);
    if (reg_irq !== 1'b0) fail("irq high with LATE clear");

    // Gain table window
    for (int i = 0; i < 8; i++) begin
      table_words[i] = $urandom;
      write_register(16'h1000 + 16'(i * 61 * 4), table_words[i]);
    end
    write_register(16'h17FC, 32'hfeed_beef);
    for (int i = 0; i < 8; i++) begin
      expect_register(16'h1000 + 16'(i * 61 * 4) | 16'h1, table_words[i]);
    end
    expect_register(16'h17FC, 32'hfeed_beef);

    // Resets at every phase of an access, at the minimum length and longer
    write_register(16'h0028, 32'hABC);
    for (int side = 0; side < 2; side++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 140; step++) begin
          reset_trial(side == 0, 3.7 * step, write == 1, 4);
        end
        repeat (20) begin
          reset_trial(side == 0, real'($urandom % 500), write == 1, 4 + $urandom % 12);
        end
      end
    end

    // Both resets together
    fork
      begin
        #(REG_PERIOD * 0.3);
        rst_core_port_n = 1'b0;
        rst_reg_port_n = 1'b0;
        #(REG_PERIOD * 4);
        rst_core_port_n = 1'b1;
        rst_reg_port_n = 1'b1;
      end
      access(1'b0, 16'h0000, 'x, read_data, abandoned);
    join
    expect_register(16'h0028, 32'h300);
    expect_register(16'h1000 + 16'(61 * 4), table_words[1]);

    if (errors == 0) begin
      $display("PASS register path: %0d accesses", accesses);
    end else begin
      $display("FAIL register path: %0d mismatches in %0d accesses", errors, accesses);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL register path: time-out");
    $finish;
  end

endmodule
