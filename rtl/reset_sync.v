// Reset synchronizer for rst_n: an active-high synchronous reset for every register, and the same
// reset half a cycle earlier for the port handshake flops
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output reg  reset,
  output wire port_reset
);

  wire sync_clk;
  reg  sample;
  reg  early;

  // Enabled in both modes (ENA is ~scan_en, the test enable scan_en), so the registers sample at every
  // edge, and one gate deep like every other register. The enable is no constant, which a timer would
  // take for a stopped clock.
  clock_gate u_gate (
    .clk(clk),
    .enable(~scan_en),
    .test_enable(scan_en),
    .gated_clk(sync_clk)
  );

  // The first stage samples rst_n at a rising edge, and the second stage takes it at the next falling
  // edge, half a cycle later. reset follows the second stage at the next rising edge, so assertion and
  // release both take two rising edges.
  always @(posedge sync_clk) begin
    sample <= rst_n;
  end

  always @(negedge sync_clk) begin
    early <= ~sample;
  end

  always @(posedge sync_clk) begin
    reset <= early;
  end

  // The port handshake flops clear from the second stage, at the edge at which reset rises, so that no
  // transfer completes at an edge that clears the logic behind the port.
  assign port_reset = early;

endmodule
