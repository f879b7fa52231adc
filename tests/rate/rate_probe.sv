// Output spacing of a rate stream, bound into the bench. With +rate_trace it also prints the cycle of
// every input and output transfer, with the cell's kind, symbol and carrier.
module rate_probe (
  input logic        clk,
  input logic        fft_valid,
  input logic        fft_ready,
  input logic [26:0] fft_tag,
  input logic        llr_valid,
  input logic        llr_ready,
  input logic [24:0] llr_tag
);

  // the first 50 cells fill the pipeline and the result FIFO
  localparam int Skipped = 50;

  int     transfers = 0;
  longint cycle = 0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  bit     trace = 1'b0;

  initial trace = $test$plusargs("rate_trace");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace && fft_valid && fft_ready)
      $display("TRACE %0d in %s symbol %0d carrier %0d", cycle,
               fft_tag[26:25] == 2'd0 ? "data" : fft_tag[26:25] == 2'd1 ? "pilot" : "other",
               fft_tag[22:15], fft_tag[14:0]);
    if (llr_valid && llr_ready) begin
      if (trace)
        $display("TRACE %0d out symbol %0d carrier %0d", cycle, llr_tag[22:15], llr_tag[14:0]);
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
  .fft_valid(fft_valid),
  .fft_ready(fft_ready),
  .fft_tag(fft_tag),
  .llr_valid(llr_valid),
  .llr_ready(llr_ready),
  .llr_tag(llr_tag)
);
