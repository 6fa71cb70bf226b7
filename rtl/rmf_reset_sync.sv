// Reset synchronizer: asynchronous assertion, release on the second edge.
// In scan_mode the port reset bypasses the flops, so shifting a zero
// through them never resets the domain.

module rmf_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = scan_mode ? rst_port_n : second_stage;

endmodule
