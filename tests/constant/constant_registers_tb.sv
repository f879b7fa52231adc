// The main bench with a watch on every flop output, for the count of registers that never move
`timescale 1ns/1ps

module constant_registers_tb;

  localparam int Count = `CONSTANT_PROBE_COUNT;
  localparam int SettleCycles = 20;

  mimo_demod_tb bench ();

  wire [Count-1:0] outputs;

  constant_probe probe (
    .outputs(outputs)
  );

  string result_path = "";
  longint judged_cycles = 0;
  int high_cycles = 0;
  bit started = 1'b0;
  bit [Count-1:0] known;
  bit [Count-1:0] level;
  bit [Count-1:0] first_known = '0;
  bit [Count-1:0] first_level = '0;
  bit [Count-1:0] changed = '0;

  initial begin
    if (!$value$plusargs("constant_result=%s", result_path))
      $fatal(1, "constant registers: no +constant_result=FILE given");
  end

  // Flops take their values at the rising edge, so they are read at the falling one, and only once the
  // block's own reset has been released for SettleCycles. The bench drops rst_n at a falling edge too,
  // and the synchronizer passes that on two edges later, so the edge on which rst_n falls still
  // shows the state in operation.
  always @(negedge bench.clk) begin
    if (bench.rst_n !== 1'b1)
      high_cycles = 0;
    else if (high_cycles < SettleCycles)
      high_cycles++;
    else begin
      // The two-state copies take an unknown bit as known 0 and level 0, so 0, 1 and x stay apart.
      known = ~(outputs ^ outputs);
      level = outputs;
      if (!started) begin
        first_known = known;
        first_level = level;
        started = 1'b1;
      end else
        changed |= (known ^ first_known) | (level ^ first_level);
      judged_cycles++;
    end
  end

  // The bench ends every run with $finish, which runs this block.
  final begin
    int handle;
    string test_name;
    handle = $fopen(result_path, "w");
    if (handle == 0)
      $display("constant registers: cannot write %s", result_path);
    else begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "-";
      $fdisplay(handle, "test %s", test_name);
      $fdisplay(handle, "registers %0d", Count);
      $fdisplay(handle, "cycles %0d", judged_cycles);
      for (int index = 0; index < Count; index++)
        $fdisplay(handle, "%0d %s %0d", index, first_known[index] ? (first_level[index] ? "1" : "0") : "x",
                  changed[index]);
      $fdisplay(handle, "end");
      $fclose(handle);
    end
  end

endmodule
