// Reset synchronizer for rst_n: an active-high synchronous reset, and the same signal as the
// asynchronous clear of the port handshake flops
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output reg  reset,
  output wire port_clear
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

  // The port handshake flops take reset at their asynchronous clear, so they fall within the cycle
  // that starts at the edge at which reset rises, and no transfer completes at an edge that clears
  // the logic behind the port. Scan shift holds the clear off, since reset shifts like any register.
  assign port_clear = reset & ~scan_en;

endmodule
