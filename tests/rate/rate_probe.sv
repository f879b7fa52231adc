// Output spacing of a rate stream, bound into the bench
module rate_probe (
  input logic clk,
  input logic llr_valid,
  input logic llr_ready
);

  // the first 50 cells fill the pipeline and the result FIFO
  localparam int Skipped = 50;

  int     transfers = 0;
  longint cycle = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (llr_valid && llr_ready) begin
      if (transfers == Skipped)
        first_cycle = cycle;
      transfers = transfers + 1;
      last_cycle = cycle;
    end
  end

  final begin
    if (transfers > Skipped + 10)
      $display("RATE %.3f cycles per cell over %0d cells", real'(last_cycle - first_cycle) / real'(transfers - 1 - Skipped),
               transfers - 1 - Skipped);
    else
      $display("RATE none: %0d cells", transfers);
  end

endmodule

bind mimo_demod_tb rate_probe u_rate_probe (
  .clk(clk),
  .llr_valid(llr_valid),
  .llr_ready(llr_ready)
);
