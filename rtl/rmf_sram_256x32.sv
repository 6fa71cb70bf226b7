// 256x32 dual-port SRAM wrapper (one read/write port, one read port)

module rmf_sram_256x32 (
  input  logic        clk,
  input  logic        test_disable,
  input  logic        p0_cs,
  input  logic        p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_cs,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // chip selects are held off during scan shift
  logic p0_select_n;
  logic p0_write_n;
  logic p1_select_n;

  assign p0_select_n = ~p0_cs | test_disable;
  assign p0_write_n = ~p0_we;
  assign p1_select_n = ~p1_cs | test_disable;

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (p0_write_n),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
