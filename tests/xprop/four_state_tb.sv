// Four-state start: every register and SRAM word unknown, reset at its minimum length, then one cell
`timescale 1ns/1ps
`include "mimo_params.vh"

module four_state_tb;

  localparam int Lanes = `MIMO_LANES;
  localparam int ResetCycles = 4;
  localparam int ReadyEdge = 3;
  localparam int LowFromEdge = 3;
  localparam int ResetFirstEdge = 2;
  localparam int ResetLastEdge = ResetCycles + 1;
  localparam int LeadCycles = 2;
  localparam int IdleCycles = 40;
  localparam int TailCycles = 40;
  localparam int LatencyBound = 96 + (256 + 256) / Lanes;
  localparam int ErrorLimit = 10;
  localparam int MaxCycles = 2000;

  // a data cell of symbol 5 at carrier 1000, erased because nothing is primed after reset
  localparam logic [26:0] CellTag = {2'd0, 1'b1, 1'b0, 8'd5, 15'd1000};
  localparam logic [47:0] CellData = 48'h123_456_789_ABC;
  localparam logic [24:0] ExpectedTag = {1'b1, 1'b1, 8'd5, 15'd1000};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fft_valid = 1'b0;
  wire fft_ready;
  logic [47:0] fft_data = '0;
  logic [26:0] fft_tag = '0;
  wire llr_valid;
  logic llr_ready = 1'b1;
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

  always #0.5 clk = ~clk;

  initial begin : watchdog
    #(MaxCycles);
    $fatal(1, "four-state: FAIL, time-out");
  end

  int errors = 0;
  int edges_since_fall = -1;
  int edges_since_rise = -1;
  int gates = 0;
  int sram_gates = 0;
  bit reset_held = 1'b0;
  bit settled = 1'b0;
  int inputs_taken = 0;
  int outputs_taken = 0;
  longint cycle = 0;

  task automatic fail(string what);
    errors++;
    $error("four-state: cycle %0d: %s", cycle, what);
    if (errors >= ErrorLimit)
      $fatal(1, "four-state: FAIL, %0d errors", errors);
  endtask

  // The synchronized reset is high after the second edge of the low rst_n and until the second edge
  // after it rises.
  always @(posedge clk) begin
    cycle++;
    if (edges_since_fall >= 0)
      edges_since_fall++;
    if (edges_since_rise >= 0)
      edges_since_rise++;
    reset_held <= edges_since_fall >= ResetFirstEdge && edges_since_fall <= ResetLastEdge;
    settled <= edges_since_fall >= LowFromEdge;
  end

  // Outputs are read at the falling edge, where they hold what the next rising edge sees.
  always @(negedge clk) begin
    if (settled) begin
      if ($isunknown(fft_ready))
        fail($sformatf("fft_ready is %b", fft_ready));
      if ($isunknown(llr_valid))
        fail($sformatf("llr_valid is %b", llr_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (edges_since_rise < ReadyEdge && fft_ready !== 1'b0)
        fail("fft_ready is high in reset");
      if (edges_since_rise < ReadyEdge && llr_valid !== 1'b0)
        fail("llr_valid is high in reset");
    end
    if (fft_valid === 1'b1 && fft_ready === 1'b1)
      inputs_taken++;
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      outputs_taken++;
      if (llr_tag !== ExpectedTag || llr_data !== '0)
        fail($sformatf("output tag %h data %h, expected tag %h and zero LLRs", llr_tag, llr_data, ExpectedTag));
    end
  end

  initial begin : run
    longint sent_at;
    int expected_gates;
    int expected_sram_gates;

    // Clock runs on the unknown state before reset
    repeat (LeadCycles) @(negedge clk);

    if (gates == 0)
      fail("no clock gate found to watch");
    if ($value$plusargs("clock_gates=%d", expected_gates) && gates != expected_gates)
      fail($sformatf("%0d clock gates watched of the %0d in the netlist", gates, expected_gates));
    if ($value$plusargs("sram_gates=%d", expected_sram_gates)) begin
      if (sram_gates == 0)
        fail("no clock gate found in front of an SRAM");
      else if (sram_gates != expected_sram_gates)
        fail($sformatf("%0d clock gates watched in front of SRAMs of the %0d expected", sram_gates,
                       expected_sram_gates));
    end
    $display("four-state: watching %0d clock gates, %0d of them in front of SRAMs", gates, sram_gates);
    rst_n = 1'b0;
    edges_since_fall = 0;
    wait (edges_since_fall == ResetCycles);
    @(negedge clk);
    rst_n = 1'b1;
    edges_since_rise = 0;

    // Idle, then one cell offered
    repeat (IdleCycles) @(negedge clk);
    if (fft_ready !== 1'b1)
      fail("fft_ready is not high after reset and idle");
    fft_tag = CellTag;
    fft_data = CellData;
    fft_valid = 1'b1;
    @(negedge clk);
    if (inputs_taken != 1)
      fail("first cell not taken while fft_ready was high");
    fft_valid = 1'b0;
    fft_tag = '0;
    fft_data = '0;
    sent_at = cycle;

    // Its erased result, within the latency bound
    while (outputs_taken == 0 && cycle - sent_at <= LatencyBound)
      @(negedge clk);
    if (outputs_taken == 0)
      fail($sformatf("no output within %0d cycles of the first transfer", LatencyBound));
    else
      $display("four-state: first output %0d cycles after the first transfer", cycle - sent_at);

    repeat (TailCycles) @(negedge clk);
    if (outputs_taken > 1)
      fail($sformatf("%0d outputs for one cell", outputs_taken));
    if (errors != 0)
      $fatal(1, "four-state: FAIL, %0d errors", errors);
    $display("four-state: PASS, no unknown control or scan output in %0d cycles from the reset", cycle - LeadCycles);
    $finish;
  end

endmodule

// Every clock gate must be open while the synchronized reset is high, or the registers behind it keep
// their unknown state. The plain output checks alone would miss that, because an unknown enable gives
// an unknown clock, whose edges the simulator takes as real ones.
module clock_gate_probe (
  input wire clk,
  input wire enable,
  input wire test_enable
);

  // A gate in front of an SRAM sits in its wrapper, u_sram_*, whose name the netlist keeps inside the
  // flattened instance name. The simulator prints that name without its escape.
  function automatic bit in_sram_wrapper(string path);
    string wrapper = "u_sram_";
    for (int i = 0; i + wrapper.len() <= path.len(); i++)
      if (path.substr(i, i + wrapper.len() - 1) == wrapper)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    four_state_tb.gates++;
    if (in_sram_wrapper($sformatf("%m")))
      four_state_tb.sram_gates++;
  end

  always @(negedge clk) begin
    if (four_state_tb.reset_held && (enable | test_enable) !== 1'b1)
      four_state_tb.fail($sformatf("%m: clock gate enable is %b in reset", enable));
    else if (four_state_tb.settled && $isunknown(enable | test_enable))
      four_state_tb.fail($sformatf("%m: clock gate enable is %b after reset", enable));
  end

endmodule

`ifdef GATE_LEVEL
bind ICGx1_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx2_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx2p67DC_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx3_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx4_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx4DC_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx5_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx5p33DC_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx6p67DC_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind ICGx8DC_ASAP7_75t_R clock_gate_probe probe (.clk(CLK), .enable(ENA), .test_enable(SE));
`else
bind clock_gate clock_gate_probe probe (.clk(clk), .enable(enable), .test_enable(test_enable));
`endif
