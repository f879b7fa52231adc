// Reset synchronizer for rst_n, active-high synchronous reset out
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output reg  reset,
  output wire port_reset
);

  wire sync_clk;
  reg  sample;

  // Always enabled: the two stages must sample every cycle, and the gate keeps them
  // one gate deep like every other register.
  clock_gate u_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(sync_clk)
  );

  // assertion and release both take two edges
  always @(posedge sync_clk) begin
    sample <= rst_n;
    reset <= ~sample;
  end

  // The port handshake flops clear from the first stage, at the edge at which reset rises, so
  // that no transfer completes at an edge that clears the logic behind the port.
  assign port_reset = ~sample;

endmodule
