// SRAM stand-ins for scan shift: read data low, and any selected access during shift is an error

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;

  always @(posedge clk0)
    if (csb0 !== 1'b1)
      $display("SCAN FAIL: %m port 0 selected (csb0 %b) at %0t ns", csb0, $time);

  always @(posedge clk1)
    if (csb1 !== 1'b1)
      $display("SCAN FAIL: %m port 1 selected (csb1 %b) at %0t ns", csb1, $time);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;

  always @(posedge clk0)
    if (csb0 !== 1'b1)
      $display("SCAN FAIL: %m port 0 selected (csb0 %b) at %0t ns", csb0, $time);

  always @(posedge clk1)
    if (csb1 !== 1'b1)
      $display("SCAN FAIL: %m port 1 selected (csb1 %b) at %0t ns", csb1, $time);

endmodule
