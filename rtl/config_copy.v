// Local copy of configuration bits, one cycle behind the register file
module config_copy #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] value,
  output reg  [WIDTH-1:0] copy
);

  wire copy_clk;

  // Configuration changes only while the block is empty, so a copy placed beside its readers can
  // trail the register file by a cycle. It needs no reset: it follows the register file every cycle.
  clock_gate u_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always @(posedge copy_clk) begin
    copy <= value;
  end

endmodule
