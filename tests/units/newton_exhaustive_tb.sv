// Pivot reciprocal over the value 0 and every mantissa, against the model, with the second step's sums
`timescale 1ns/1ps

module newton_exhaustive_tb;

  localparam int Values = 1 + 49152;
  localparam int FirstMantissa = 1 << 14;
  localparam int PowerCode = 7;
  localparam logic [16:0] CarryResidue = '1;
  localparam int ErrorLimit = 10;
  localparam int MaxCycles = Values + 100;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic valid_in = 1'b0;
  logic [24:0] value = '0;
  wire [15:0] inverse;
  wire [15:0] mantissa;
  wire [3:0] power;

  reciprocal_sqrt #(
    .WIDTH(25),
    .POWER_WIDTH(4),
    .SHARED(0)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .advance(1'b1),
    .valid_in(valid_in),
    .value(value),
    .inverse(inverse),
    .mantissa(mantissa),
    .power(power)
  );

  always #0.5 clk = ~clk;

  // model values: first step, second step, inverse and mantissa, 16 bits each
  logic [63:0] expected [Values];

  int errors = 0;
  int first_checked = 0;
  int second_checked = 0;
  int results_checked = 0;
  int sums_checked = 0;
  int carry_sums = 0;
  int largest_residue = 0;
  bit result_loaded = 1'b0;

  task automatic fail(string what);
    errors++;
    $error("newton exhaustive: %s", what);
    if (errors >= ErrorLimit)
      $fatal(1, "newton exhaustive: FAIL, %0d errors", errors);
  endtask

  function automatic int value_of(int index);
    return index == 0 ? 0 : FirstMantissa + index - 1;
  endfunction

  // The result registers load at an edge where the square stage holds a valid value.
  always @(posedge clk)
    result_loaded <= !reset && dut.square_valid;

  // Registers are read at the falling edge, between the loads.
  always @(negedge clk) begin
    logic [16:0] residue;

    if (dut.g_unrolled.middle_valid) begin
      if (first_checked >= Values)
        fail("more first-step results than values");
      else if (dut.g_unrolled.middle_estimate !== expected[first_checked][63:48])
        fail($sformatf("value %0d: first step %0d, model %0d", value_of(first_checked),
                       dut.g_unrolled.middle_estimate, expected[first_checked][63:48]));
      first_checked++;
    end

    // The mutant of the second step sets bit 0 of tripled, which reaches the result only through a
    // carry out of the 17 bits that the rounding drops.
    if (dut.g_unrolled.u_second.stage_valid[4]) begin
      residue = dut.g_unrolled.u_second.total[16:0];
      if ($isunknown(residue))
        fail($sformatf("value %0d: second-step sum is %b", value_of(sums_checked), residue));
      else if (residue == CarryResidue) begin
        carry_sums++;
        fail($sformatf("value %0d: second-step sum is 2^17 - 1 modulo 2^17", value_of(sums_checked)));
      end
      else if (int'(residue) > largest_residue)
        largest_residue = residue;
      sums_checked++;
    end

    if (dut.last_valid) begin
      if (second_checked >= Values)
        fail("more second-step results than values");
      else if (dut.last_estimate !== expected[second_checked][47:32])
        fail($sformatf("value %0d: second step %0d, model %0d", value_of(second_checked),
                       dut.last_estimate, expected[second_checked][47:32]));
      second_checked++;
    end

    if (result_loaded) begin
      if (results_checked >= Values)
        fail("more results than values");
      else begin
        if (inverse !== expected[results_checked][31:16] || mantissa !== expected[results_checked][15:0])
          fail($sformatf("value %0d: inverse %0d mantissa %0d, model %0d and %0d", value_of(results_checked),
                         inverse, mantissa, expected[results_checked][31:16], expected[results_checked][15:0]));
        if (results_checked > 0 && power !== PowerCode)
          fail($sformatf("value %0d: power code %0d", value_of(results_checked), power));
      end
      results_checked++;
    end
  end

  initial begin : run
    string path;
    int cycles;

    if (!$value$plusargs("expected=%s", path))
      $fatal(1, "newton exhaustive: FAIL, no +expected file");
    $readmemh(path, expected);
    foreach (expected[index])
      if ($isunknown(expected[index]))
        $fatal(1, "newton exhaustive: FAIL, %s has no entry %0d", path, index);

    repeat (2) @(negedge clk);
    reset = 1'b0;

    // one value a cycle
    for (int index = 0; index < Values; index++) begin
      valid_in = 1'b1;
      value = value_of(index);
      @(negedge clk);
    end
    valid_in = 1'b0;
    value = '0;

    cycles = 0;
    while (results_checked < Values && cycles < MaxCycles) begin
      @(negedge clk);
      cycles++;
    end

    $display("newton exhaustive: %0d values, %0d second-step sums checked, %0d at 2^17 - 1, largest other residue %0d",
             Values, sums_checked, carry_sums, largest_residue);
    if (first_checked != Values || second_checked != Values || sums_checked != Values || results_checked != Values)
      fail($sformatf("checked %0d first steps, %0d sums, %0d second steps and %0d results of %0d values",
                     first_checked, sums_checked, second_checked, results_checked, Values));
    if (errors > 0)
      $fatal(1, "newton exhaustive: FAIL, %0d errors", errors);
    $display("newton exhaustive: PASS");
    $finish;
  end

endmodule
