// Self-checking top-level testbench of mimo_demod, run on the reference model's case files
`include "mimo_params.vh"

module mimo_demod_tb;

  localparam int Lanes = `MIMO_LANES;
  localparam int InputDepth = 65536;
  localparam int ExpectDepth = 16384;
  localparam int SegmentDepth = 64;
  localparam int ResetCycles = 4;
  localparam int ResetQuietEdge = 3;
  localparam int ReleaseQuietCycles = 3;
  localparam int LatencyBase = 96;
  localparam int SteadySkip = 2;
  localparam int SteadyIntervals = 64;
  localparam int DrainCycles = 300;
  localparam int ErrorLimit = 10;

  localparam logic [3:0] CtlCell = 4'd0;
  localparam logic [3:0] CtlReset = 4'd1;
  localparam logic [3:0] CtlIdle = 4'd2;
  localparam logic [3:0] CtlEnd = 4'd15;

  localparam logic [1:0] KindData = 2'd0;
  localparam logic [1:0] KindConfig = 2'd2;
  localparam logic [7:0] AddressConstellation = 8'h04;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fft_valid = 1'b0;
  wire fft_ready;
  logic [47:0] fft_data = '0;
  logic [26:0] fft_tag = '0;
  wire llr_valid;
  logic llr_ready = 1'b0;
  wire [95:0] llr_data;
  wire [24:0] llr_tag;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  mimo_demod dut (
    .clk(clk),
    .rst_n(rst_n),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_tag(fft_tag),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_tag(llr_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_folder = "tests/cases";
  real period_ns = 1.0;
  int seed = 1;
  int gap_percent = 0;
  int stall_percent = 0;
  int watchdog_cycles = 5000;
  longint max_cycles = 2000000;
  bit measure_figures = 1'b0;
  bit configured = 1'b0;

  // case files
  logic [79:0] input_cells [InputDepth];
  logic [127:0] expected_cells [ExpectDepth];
  int segment_base [SegmentDepth];
  int segment_length [SegmentDepth];
  int segment_count = 0;

  // per expected cell, filled at its input transfer
  longint input_cycle [ExpectDepth];
  int cell_points [ExpectDepth];
  bit cell_timed [ExpectDepth];
  bit cell_chained [ExpectDepth];

  // scoreboard
  int segment = 0;
  int segment_inputs = 0;
  int output_index = 0;
  int outputs_checked = 0;
  int outputs_cut = 0;
  int inputs_sent = 0;
  int points1 = 256;
  int points2 = 256;
  bit break_pending = 1'b1;

  // reset tracking
  int low_run = 0;
  int high_run = 0;
  bit armed = 1'b0;
  bit quiet = 1'b0;
  bit segment_reset_pending = 1'b0;
  bit previous_rst_n = 1'b0;
  bit release_pending = 1'b0;
  int release_worst = 0;

  // handshakes seen at the last edge
  longint cycle = 0;
  int idle_cycles = 0;
  bit input_taken = 1'b0;
  logic [3:0] present_ctl = CtlCell;
  bit hold_pending = 1'b0;
  logic [95:0] hold_data = '0;
  logic [24:0] hold_tag = '0;

  // latency of cells sent into an empty block
  bit timed_pending = 1'b0;
  int timed_index = 0;
  int timed_bound = 0;
  longint timed_deadline = 0;
  int latency_worst = 0;
  bit force_ready = 1'b0;
  bit draining = 1'b0;

  // steady-state throughput
  int run_length = 0;
  longint run_start = 0;
  int best_intervals = 0;
  longint best_cycles = 0;

  // llr_ready patterns
  bit [1:0] valid_history = '0;
  bit [1:0] ready_history = '0;
  int single_highs = 0;
  int single_lows = 0;
  int back_to_back = 0;
  int ready_hold = 0;

  // errors
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  // random streams, one per process so that the order of processes within a cycle does not matter
  int unsigned gap_random = 1;
  int unsigned ready_random = 2;
  int unsigned reset_random = 3;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned clamp_percent(int value);
    if (value < 0)
      return 0;
    if (value > 95)
      return 95;
    return value;
  endfunction

  function automatic int points_of(logic [1:0] code);
    return 4 << (2 * code);
  endfunction

  function automatic int latency_bound(int points);
    return LatencyBase + (points + Lanes - 1) / Lanes;
  endfunction

  function automatic int outstanding();
    return segment_inputs - (output_index - segment_base[segment]);
  endfunction

  // verdict
  task automatic finish_run();
    real cell_cycles;
    if (finished)
      return;
    finished = 1'b1;
    $display("bench: test %s, %0d cells in, %0d outputs checked, %0d cut by resets, worst timed latency %0d",
             test_name, inputs_sent, outputs_checked, outputs_cut, latency_worst);
    $display("bench: first input transfer at most %0d cycles after the reset release", release_worst);
    if (stall_percent > 0)
      $display("bench: llr_ready %0d one-cycle highs, %0d one-cycle lows, %0d back-to-back transfers",
               single_highs, single_lows, back_to_back);
    if (error_count == 0 && stall_percent > 0 && (single_highs == 0 || single_lows == 0 || back_to_back == 0))
      record_failure($sformatf("llr_ready patterns not reached: %0d one-cycle highs, %0d one-cycle lows, %0d back-to-back",
                               single_highs, single_lows, back_to_back));
    if (error_count == 0 && measure_figures) begin
      if (best_intervals < SteadyIntervals)
        record_failure($sformatf("no steady run of %0d 256QAM cells (longest %0d)", SteadyIntervals, best_intervals));
      else begin
        cell_cycles = real'(best_cycles) / real'(best_intervals);
        $display("FIGURE cell_cycles %.3f", cell_cycles);
        $display("FIGURE lanes %0d", Lanes);
      end
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s), first: %s", error_count, first_error);
    $finish;
  endtask

  // a failure that ends the run without an assertion message
  task automatic record_failure(string what);
    error_count++;
    if (error_count == 1)
      first_error = what;
  endtask

  task automatic abort_run(string what);
    record_failure(what);
    finish_run();
  endtask

  // The first error is printed as BENCH FAIL before $error because Verilator ends the run at its first $error.
  task automatic check_error(string what);
    record_failure(what);
    if (error_count == 1)
      $display("BENCH FAIL: %s", what);
    $error("%s", what);
    if (error_count >= ErrorLimit)
      finish_run();
  endtask

  // case files
  task automatic load_cases();
    int handle;
    string input_path;
    string expected_path;
    int input_data [SegmentDepth];
    int input_segments;
    logic [3:0] ctl;
    int index;

    input_path = {case_folder, "/", test_name, ".in.hex"};
    expected_path = {case_folder, "/", test_name, ".exp.hex"};
    handle = $fopen(input_path, "r");
    if (handle == 0) begin
      abort_run({"cannot read ", input_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      abort_run({"cannot read ", expected_path});
      return;
    end
    $fclose(handle);

    // Words past the end of a file keep a pad bit set, so a missing end marker is seen.
    for (int i = 0; i < InputDepth; i++)
      input_cells[i] = {1'b1, 79'd0};
    for (int i = 0; i < ExpectDepth; i++)
      expected_cells[i] = {4'd0, 1'b1, 123'd0};
    $readmemh(input_path, input_cells);
    $readmemh(expected_path, expected_cells);

    // data cells per segment of the input list
    input_segments = 1;
    input_data[0] = 0;
    index = 0;
    forever begin
      if (index >= InputDepth || input_cells[index][79] !== 1'b0) begin
        abort_run({input_path, ": no end marker"});
        return;
      end
      ctl = input_cells[index][78:75];
      if (ctl == CtlEnd)
        break;
      if (ctl == CtlReset) begin
        if (input_segments >= SegmentDepth) begin
          abort_run({input_path, ": too many resets"});
          return;
        end
        input_data[input_segments] = 0;
        input_segments++;
      end else if (ctl != CtlCell && ctl != CtlIdle) begin
        abort_run($sformatf("%s: word %0d has control %0d", input_path, index, ctl));
        return;
      end
      if (input_cells[index][74:73] == KindData)
        input_data[input_segments - 1]++;
      index++;
    end

    // expected outputs per segment
    segment_count = 1;
    segment_base[0] = 0;
    segment_length[0] = 0;
    index = 0;
    forever begin
      if (index >= ExpectDepth || expected_cells[index][123] !== 1'b0) begin
        abort_run({expected_path, ": no end marker"});
        return;
      end
      ctl = expected_cells[index][127:124];
      if (ctl == CtlEnd)
        break;
      if (ctl == CtlReset) begin
        if (segment_count >= SegmentDepth) begin
          abort_run({expected_path, ": too many segments"});
          return;
        end
        segment_base[segment_count] = index + 1;
        segment_length[segment_count] = 0;
        segment_count++;
      end else if (ctl == CtlCell)
        segment_length[segment_count - 1]++;
      else begin
        abort_run($sformatf("%s: word %0d has control %0d", expected_path, index, ctl));
        return;
      end
      index++;
    end

    if (segment_count != input_segments) begin
      abort_run($sformatf("case files disagree: %0d input segments, %0d expected", input_segments, segment_count));
      return;
    end
    for (int s = 0; s < segment_count; s++)
      if (segment_length[s] != input_data[s]) begin
        abort_run($sformatf("case files disagree: segment %0d has %0d data cells and %0d expected outputs",
                            s, input_data[s], segment_length[s]));
        return;
      end
  endtask

  // settings
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("gaps=%d", gap_percent))
      gap_percent = clamp_percent(gap_percent);
    if ($value$plusargs("stall=%d", stall_percent))
      stall_percent = clamp_percent(stall_percent);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    measure_figures = $test$plusargs("figures");
    if (measure_figures && (gap_percent != 0 || stall_percent != 0)) begin
      abort_run("+figures needs +gaps=0 and +stall=0");
      return;
    end
    if (period_ns <= 0.0) begin
      abort_run("+period_ns must be positive");
      return;
    end

    gap_random = xorshift(32'h9e3779b9 ^ seed);
    ready_random = xorshift(32'h7f4a7c15 ^ (seed * 3 + 1));
    reset_random = xorshift(32'h6a09e667 ^ (seed * 7 + 2));
    if (gap_random == 0)
      gap_random = 1;
    if (ready_random == 0)
      ready_random = 2;
    if (reset_random == 0)
      reset_random = 3;
  endtask

  initial begin : setup
    read_settings();
    if (!finished)
      load_cases();
    configured = !finished;
  end

  // clock
  initial begin : clock
    wait (configured);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Reset is asserted at a falling edge and held for exactly the minimum length.
  task automatic start_reset(bit new_segment);
    rst_n = 1'b0;
    segment_reset_pending = new_segment;
    fork
      begin
        repeat (ResetCycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    // fft_ready may still be high while the synchronizer passes the reset on, so nothing is offered yet
    repeat (ResetCycles - 1) @(negedge clk);
  endtask

  task automatic send(logic [79:0] entry);
    present_ctl = entry[78:75];
    fft_tag = entry[74:48];
    fft_data = entry[47:0];
    fft_valid = 1'b1;
    do
      @(negedge clk);
    while (!input_taken);
    fft_valid = 1'b0;
    present_ctl = CtlCell;
  endtask

  task automatic insert_gaps();
    if (gap_percent == 0)
      return;
    gap_random = xorshift(gap_random);
    if (gap_random % 1000 < 10) begin
      gap_random = xorshift(gap_random);
      repeat (50 + gap_random % 250) @(negedge clk);
    end
    forever begin
      gap_random = xorshift(gap_random);
      if (gap_random % 100 >= gap_percent)
        break;
      @(negedge clk);
    end
  endtask

  // input driver
  initial begin : driver
    logic [79:0] entry;
    logic [3:0] ctl;
    wait (configured);
    start_reset(1'b0);

    for (int index = 0; index < InputDepth; index++) begin
      entry = input_cells[index];
      ctl = entry[78:75];
      if (ctl == CtlEnd)
        break;
      if (ctl == CtlReset) begin
        reset_random = xorshift(reset_random);
        repeat (reset_random % 32) @(negedge clk);
        start_reset(1'b1);
      end else if (ctl == CtlIdle) begin
        while (outstanding() != 0)
          @(negedge clk);
        force_ready = entry[74:73] == KindData;
      end else
        insert_gaps();
      send(entry);
    end

    // end of the list: every expected output, then nothing more
    while (outstanding() != 0)
      @(negedge clk);
    draining = 1'b1;
    repeat (DrainCycles) @(negedge clk);
    finish_run();
  end

  // llr_ready: random lows, with long holds that fill the result FIFO
  always @(negedge clk) begin
    if (force_ready || draining || stall_percent == 0)
      llr_ready = 1'b1;
    else if (ready_hold > 0) begin
      llr_ready = 1'b0;
      ready_hold--;
    end else begin
      ready_random = xorshift(ready_random);
      if (ready_random % 1000 < 20) begin
        ready_random = xorshift(ready_random);
        ready_hold = 8 + ready_random % 300;
        llr_ready = 1'b0;
      end else begin
        ready_random = xorshift(ready_random);
        llr_ready = ready_random % 100 >= stall_percent;
      end
    end
  end

  // input transfer
  task automatic take_input();
    int index;
    int points;
    inputs_sent++;
    if (fft_tag[26:25] == KindConfig && fft_data[39:32] == AddressConstellation) begin
      points1 = points_of(fft_data[1:0]);
      points2 = points_of(fft_data[3:2]);
    end
    if (fft_tag[26:25] != KindData) begin
      if (fft_tag[26:25] == KindConfig)
        break_pending = 1'b1;
      return;
    end
    if (segment_inputs >= segment_length[segment]) begin
      check_error("more data cells sent than the expected list holds");
      return;
    end
    index = segment_base[segment] + segment_inputs;
    points = points1 + points2;
    input_cycle[index] = cycle;
    cell_points[index] = points;
    cell_timed[index] = present_ctl == CtlIdle;
    cell_chained[index] = !break_pending && present_ctl == CtlCell;
    break_pending = 1'b0;
    segment_inputs++;
    if (present_ctl == CtlIdle) begin
      timed_pending = 1'b1;
      timed_index = index;
      timed_bound = latency_bound(points);
      timed_deadline = cycle + timed_bound;
    end
  endtask

  // output transfer
  task automatic take_output();
    logic [120:0] expected;
    int latency;
    bit eligible;
    if (output_index >= segment_base[segment] + segment_inputs) begin
      check_error($sformatf("output cell with tag %h and no data cell left to answer for", llr_tag));
      return;
    end
    expected = expected_cells[output_index][120:0];
    if ({llr_tag, llr_data} !== expected)
      check_error($sformatf("output %0d: tag %h data %h, expected tag %h data %h",
                            output_index, llr_tag, llr_data, expected[120:96], expected[95:0]));

    if (cell_timed[output_index]) begin
      latency = int'(cycle - input_cycle[output_index]);
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > latency_bound(cell_points[output_index]))
        check_error($sformatf("output %0d: latency %0d over the bound %0d", output_index, latency,
                              latency_bound(cell_points[output_index])));
      if (timed_pending && timed_index == output_index)
        timed_pending = 1'b0;
      force_ready = 1'b0;
    end

    // back-to-back 256QAM cells that carry LLRs, with no configuration cell or wait between them
    eligible = cell_points[output_index] == 512 && !expected[120];
    if (!eligible)
      run_length = 0;
    else if (run_length > 0 && cell_chained[output_index])
      run_length++;
    else
      run_length = 1;
    if (run_length == SteadySkip + 1)
      run_start = cycle;
    if (run_length > SteadySkip + 1 && run_length - SteadySkip - 1 > best_intervals) begin
      best_intervals = run_length - SteadySkip - 1;
      best_cycles = cycle - run_start;
    end

    output_index++;
    outputs_checked++;
  endtask

  // A reset that starts a new segment drops the outputs that the block had not yet sent.
  task automatic switch_segment();
    outputs_cut += segment_base[segment] + segment_length[segment] - output_index;
    segment++;
    output_index = segment_base[segment];
    segment_inputs = 0;
    points1 = 256;
    points2 = 256;
    break_pending = 1'b1;
    run_length = 0;
    timed_pending = 1'b0;
    force_ready = 1'b0;
  endtask

  // monitor and checks
  always @(posedge clk) begin
    cycle++;
    idle_cycles++;
    input_taken = 1'b0;

    // reset phase
    if (rst_n === 1'b0) begin
      if (previous_rst_n)
        low_run = 0;
      low_run++;
      high_run = 0;
      if (low_run == ResetCycles) begin
        armed = 1'b1;
        release_pending = 1'b1;
        if (segment_reset_pending) begin
          segment_reset_pending = 1'b0;
          switch_segment();
        end
      end
    end else
      high_run++;
    // rst_n falls at a falling edge, so the first rising edge samples it low
    quiet = rst_n === 1'b0 ? low_run >= ResetQuietEdge : armed && high_run <= ReleaseQuietCycles;

    if (armed) begin
      if ($isunknown(fft_ready) || $isunknown(llr_valid))
        check_error($sformatf("unknown value on fft_ready (%b) or llr_valid (%b) after reset", fft_ready, llr_valid));
      if (quiet && (fft_ready !== 1'b0 || llr_valid !== 1'b0))
        check_error($sformatf("fft_ready %b, llr_valid %b inside reset (%0d cycles low, %0d after release)",
                              fft_ready, llr_valid, low_run, high_run));

      // output held while stalled, unless a reset reached the register at the last edge
      if (hold_pending && previous_rst_n && (llr_valid !== 1'b1 || llr_data !== hold_data || llr_tag !== hold_tag))
        check_error($sformatf("llr output changed while llr_ready was low: valid %b tag %h data %h, held tag %h data %h",
                              llr_valid, llr_tag, llr_data, hold_tag, hold_data));
      hold_pending = llr_valid === 1'b1 && !llr_ready;
      hold_data = llr_data;
      hold_tag = llr_tag;

      if (fft_valid && fft_ready === 1'b1) begin
        input_taken = 1'b1;
        idle_cycles = 0;
        if (release_pending && high_run > release_worst)
          release_worst = high_run;
        release_pending = 1'b0;
        take_input();
      end
      if (llr_valid === 1'b1 && llr_ready) begin
        idle_cycles = 0;
        take_output();
      end

      // llr_ready patterns over the last three cycles
      if (valid_history == 2'b11 && llr_valid === 1'b1) begin
        if ({ready_history, llr_ready} == 3'b010)
          single_highs++;
        if ({ready_history, llr_ready} == 3'b101)
          single_lows++;
      end
      if (valid_history[0] && ready_history[0] && llr_valid === 1'b1 && llr_ready)
        back_to_back++;
      valid_history = {valid_history[0], llr_valid === 1'b1};
      ready_history = {ready_history[0], llr_ready};

      if (timed_pending && cycle > timed_deadline) begin
        timed_pending = 1'b0;
        check_error($sformatf("output %0d: no output within the latency bound %0d", timed_index, timed_bound));
      end
    end
    previous_rst_n = rst_n === 1'b1;

    // watchdog
    if (idle_cycles > watchdog_cycles)
      abort_run($sformatf("watchdog: no transfer for %0d cycles, %0d outputs outstanding", idle_cycles, outstanding()));
    if (cycle > max_cycles)
      abort_run($sformatf("watchdog: run longer than %0d cycles", max_cycles));
  end

endmodule
