// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int ResetCycles = 4;
  localparam int SettleCycles = 3;
  localparam int MarginCycles = 64;
  localparam int MatchSamples = 64;
  localparam int MaxLength = 8192;
  localparam int MaxCycles = 2 * MaxLength + MarginCycles;
  localparam real PeriodNs = 10.0;

  // scan_en window after a rising edge of clk, and its shortest stable time
  localparam real ScanEnEarliestNs = 1.0;
  localparam real ScanEnLatestNs = 4.0;
  localparam real ScanEnSettleNs = PeriodNs - ScanEnLatestNs;
  localparam real ScanEnStableNs = PeriodNs;
  localparam real ScanEnBrokenNs = 7.0;

  // scan_in alternates between the two ends of the 0 to 4 ns input budget
  localparam real ScanInEarlyNs = 0.1;
  localparam real ScanInLateNs = 4.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire fft_ready;
  wire llr_valid;
  wire [95:0] llr_data;
  wire [24:0] llr_tag;

  mimo_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .fft_valid(1'b0),
    .fft_ready(fft_ready),
    .fft_data(48'd0),
    .fft_tag(27'd0),
    .llr_valid(llr_valid),
    .llr_ready(1'b0),
    .llr_data(llr_data),
    .llr_tag(llr_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PeriodNs / 2.0) clk = ~clk;

  initial begin : watchdog
    #((MaxCycles + 4 * MarginCycles) * PeriodNs);
    $fatal(1, "scan shift: FAIL, time-out");
  end

  int expected_length [Chains];
  int expected_polarity [Chains];
  bit polarity_given [Chains];
  int flops = 0;
  int longest = 0;
  int cycles = 0;
  int errors = 0;
  logic sent [Chains][MaxCycles];
  logic seen [Chains][MaxCycles];

  // scan_en timing rule, checked on the bench's own stimulus
  bit break_scan_en_rule = 1'b0;
  bit clock_started = 1'b0;
  bit scan_en_waiting = 1'b0;
  int scan_en_changes = 0;
  int scan_en_errors = 0;
  realtime last_rise = 0.0;
  realtime last_change = 0.0;
  realtime earliest_offset = PeriodNs;
  realtime latest_offset = 0.0;
  realtime shortest_settle = PeriodNs;
  realtime shortest_stable = MaxCycles * PeriodNs;

  always @(posedge clk) begin
    if (scan_en_waiting) begin
      automatic realtime settle = $realtime - last_change;
      assert (settle >= ScanEnSettleNs)
      else begin
        scan_en_errors++;
        $error("scan shift: scan_en changed %0.2f ns before the next rising edge of clk, %0.1f ns needed", settle,
               ScanEnSettleNs);
      end
      if (settle < shortest_settle)
        shortest_settle = settle;
      scan_en_waiting = 1'b0;
    end
    last_rise = $realtime;
    clock_started = 1'b1;
  end

  // A change in the time step of a clock edge fails whichever process runs first: either clk is not
  // yet high, or last_rise still holds the previous edge.
  always @(scan_en) begin
    automatic realtime offset = $realtime - last_rise;
    automatic realtime stable = $realtime - last_change;
    scan_en_changes++;
    assert (clock_started && clk === 1'b1 && offset >= ScanEnEarliestNs && offset <= ScanEnLatestNs)
    else begin
      scan_en_errors++;
      $error("scan shift: scan_en changed %0.2f ns after the rising edge of clk with clk at %b, outside %0.1f to %0.1f ns",
             offset, clk, ScanEnEarliestNs, ScanEnLatestNs);
    end
    assert (stable >= ScanEnStableNs)
    else begin
      scan_en_errors++;
      $error("scan shift: scan_en held for %0.2f ns before a change, %0.1f ns needed", stable, ScanEnStableNs);
    end
    if (offset < earliest_offset)
      earliest_offset = offset;
    if (offset > latest_offset)
      latest_offset = offset;
    if (stable < shortest_stable)
      shortest_stable = stable;
    last_change = $realtime;
    scan_en_waiting = 1'b1;
  end

  // With +break_scan_en_rule the first change comes 7 ns after the edge, with clk low and 3 ns before
  // the next edge, which breaks every limit of the rule but the hold time.
  task automatic drive_scan_en(logic value, realtime offset);
    @(posedge clk);
    if (break_scan_en_rule) begin
      #(ScanEnBrokenNs);
      break_scan_en_rule = 1'b0;
    end else begin
      #(offset);
    end
    scan_en = value;
  endtask

  // Polarity (0 or 1) at which chain k's output follows its input delayed by length cycles over
  // the rest of the run, or -1
  function automatic int polarity_at(int k, int length);
    logic first;
    if (cycles - length < MatchSamples)
      return -1;
    first = seen[k][length] ^ sent[k][0];
    if ($isunknown(first))
      return -1;
    for (int t = length; t < cycles; t++)
      if ((seen[k][t] ^ sent[k][t - length]) !== first)
        return -1;
    return int'(first);
  endfunction

  initial begin : run
    automatic int measured_total = 0;
    automatic bit [31:0] state = 32'h2545_f491;

    // Expected chain lengths and the scan flop count
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected_length[k]))
        $fatal(1, "scan shift: FAIL, no +length%0d", k);
      if (expected_length[k] < 1 || expected_length[k] > MaxLength)
        $fatal(1, "scan shift: FAIL, chain %0d length %0d out of range", k, expected_length[k]);
      if (expected_length[k] > longest)
        longest = expected_length[k];
    end
    if (!$value$plusargs("flops=%d", flops) || flops < 1)
      $fatal(1, "scan shift: FAIL, no +flops");

    // Chain polarities as the stitch reported them, by default the parity of the length
    for (int k = 0; k < Chains; k++) begin
      polarity_given[k] = $value$plusargs($sformatf("polarity%0d=%%d", k), expected_polarity[k]);
      if (!polarity_given[k])
        expected_polarity[k] = expected_length[k] % 2;
      else if (expected_polarity[k] != 0 && expected_polarity[k] != 1)
        $fatal(1, "scan shift: FAIL, chain %0d polarity %0d is neither 0 nor 1", k, expected_polarity[k]);
      if ($test$plusargs("require_polarity") && !polarity_given[k])
        $fatal(1, "scan shift: FAIL, no +polarity%0d", k);
    end
    cycles = 2 * longest + MarginCycles;
    break_scan_en_rule = $test$plusargs("break_scan_en_rule");

    // Reset in functional mode, then rst_n stays high
    repeat (ResetCycles + 1) @(negedge clk);
    rst_n = 1'b1;
    repeat (SettleCycles) @(negedge clk);
    drive_scan_en(1'b1, ScanEnLatestNs);

    // One random pattern, long enough to fill the longest chain and flush it out again. scan_out is
    // read where scan_in changes, after the edge that shifted it.
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #(t % 2 ? ScanInEarlyNs : ScanInLateNs);
      for (int k = 0; k < Chains; k++)
        seen[k][t] = scan_out[k];
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[7:0];
      for (int k = 0; k < Chains; k++)
        sent[k][t] = scan_in[k];
    end
    $display("scan shift: %0d cycles at %0.1f ns, scan_in changed %0.1f and %0.1f ns after the rising edge", cycles,
             PeriodNs, ScanInLateNs, ScanInEarlyNs);

    // Back to functional mode, held long enough for the stable time to be met
    drive_scan_en(1'b0, ScanEnEarliestNs);
    #(ScanEnStableNs);
    @(posedge clk);
    $display("scan shift: scan_en changed %0d times, %0.2f to %0.2f ns after a rising edge, %0.2f ns or more before the next, held %0.2f ns or more",
             scan_en_changes, earliest_offset, latest_offset, shortest_settle, shortest_stable);

    // Each chain must delay by its length and invert once per flop, since the scan flop has only QN.
    // Where it doesn't, the delay that it does show is searched for.
    for (int k = 0; k < Chains; k++) begin
      automatic int length = expected_length[k];
      automatic int polarity = polarity_at(k, length);
      if (polarity == expected_polarity[k]) begin
        $display("scan shift: chain %0d, %0d flops, polarity %0d (%0s)%0s", k, length, polarity,
                 polarity ? "inverting" : "not inverting", polarity_given[k] ? ", as stitched" : "");
        measured_total += length;
        continue;
      end
      errors++;
      if (polarity >= 0) begin
        $error("scan shift: chain %0d, %0d flops, polarity %0d where %0d was expected", k, length, polarity,
               expected_polarity[k]);
        continue;
      end
      length = 0;
      for (int delay = 1; delay + MatchSamples <= cycles && length == 0; delay++) begin
        polarity = polarity_at(k, delay);
        if (polarity >= 0)
          length = delay;
      end
      if (length == 0)
        $error("scan shift: chain %0d is broken, its output follows its input at no delay up to %0d cycles", k,
               cycles - MatchSamples);
      else
        $error("scan shift: chain %0d shifts through %0d stages, %0s, where %0d flops were stitched", k, length,
               polarity ? "inverting" : "not inverting", expected_length[k]);
    end

    if (errors != 0)
      $fatal(1, "scan shift: FAIL, %0d of %0d chains", errors, Chains);
    if (measured_total != flops)
      $fatal(1, "scan shift: FAIL, the chains hold %0d of the netlist's %0d flops", measured_total, flops);
    if (scan_en_errors != 0)
      $fatal(1, "scan shift: FAIL, %0d breaches of the scan_en timing rule", scan_en_errors);
    $display("scan shift: PASS, %0d chains, %0d flops", Chains, flops);
    $finish;
  end

endmodule
