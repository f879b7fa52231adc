// Pilot separation.
// Each pilot has its reference sign removed and is held until the next pilot of its
// symbol arrives, so that every column is filtered with its two neighbours (3-tap).  The
// sum of the taps gives the first transmitter's entry and the difference, signed by the
// column's pattern, the second's; both are scaled by the pilot gain, rounded half up and
// saturated to 8 bits.  The last pilot of a symbol yields two entries, so it takes one
// extra cycle.
module pilot_separator (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [1:0]  cfg_dx_code,
  input  wire        cfg_dy4,
  input  wire [10:0] cfg_last_column,
  input  wire [3:0]  cfg_sign_pattern,
  input  wire [11:0] cfg_pilot_gain,
  input  wire        cfg_pilot_restart,

  input  wire        pilot_valid,
  output wire        pilot_ready,
  input  wire [11:0] pilot_rx0_i,
  input  wire [11:0] pilot_rx0_q,
  input  wire [11:0] pilot_rx1_i,
  input  wire [11:0] pilot_rx1_q,
  input  wire        pilot_ref,
  input  wire [7:0]  pilot_symbol,
  input  wire [14:0] pilot_carrier,

  output reg         entry_valid,
  input  wire        entry_ready,
  output reg  [10:0] entry_column,
  output reg         entry_bank,
  output reg  [7:0]  entry_h00_i,
  output reg  [7:0]  entry_h00_q,
  output reg  [7:0]  entry_h01_i,
  output reg  [7:0]  entry_h01_q,
  output reg  [7:0]  entry_h10_i,
  output reg  [7:0]  entry_h10_q,
  output reg  [7:0]  entry_h11_i,
  output reg  [7:0]  entry_h11_q,

  output wire        separator_idle
);

  // Components are packed as rx0 I, rx0 Q, rx1 I, rx1 Q.

  genvar k;

  // Pipeline control

  reg         in_valid;
  reg         pending_last;
  reg         operand_valid;
  reg         sum_valid;
  reg         product_valid;

  wire        advance = ~entry_valid | entry_ready;
  wire        in_process = in_valid & advance & ~pending_last;
  wire        pending_emit = pending_last & advance;
  wire        pilot_go = pilot_valid & pilot_ready;

  assign pilot_ready = ~in_valid | in_process;
  assign separator_idle = ~(in_valid | pending_last | operand_valid | sum_valid | product_valid | entry_valid);

  // Input stage

  wire [47:0] pilot_raw = {pilot_rx1_q, pilot_rx1_i, pilot_rx0_q, pilot_rx0_i};
  wire [51:0] pilot_signed;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_reference
      wire signed [12:0] raw = {pilot_raw[12*k+11], pilot_raw[12*k+11:12*k]};
      assign pilot_signed[13*k+12:13*k] = pilot_ref ? -raw : raw;
    end
  endgenerate

  reg  [12:0] pilot_column;

  always @(*) begin
    case (cfg_dx_code)
      2'd0: pilot_column = pilot_carrier[14:2];
      2'd1: pilot_column = {1'b0, pilot_carrier[14:3]};
      default: pilot_column = {2'b00, pilot_carrier[14:4]};
    endcase
  end

  reg  [51:0] in_pilot;
  reg  [12:0] in_column;
  reg  [7:0]  in_symbol;

  wire        in_control_clk;
  wire        in_data_clk;

  clock_gate u_gate_in_control (
    .clk(clk),
    .enable(pilot_go | in_process | reset),
    .test_enable(scan_en),
    .gated_clk(in_control_clk)
  );

  clock_gate u_gate_in_data (
    .clk(clk),
    .enable(pilot_go | reset),
    .test_enable(scan_en),
    .gated_clk(in_data_clk)
  );

  always @(posedge in_control_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pilot_go | (in_valid & ~in_process);
    end
  end

  always @(posedge in_data_clk) begin
    in_pilot <= pilot_signed;
    in_column <= pilot_column;
    in_symbol <= pilot_symbol;
  end

  // Neighbour hold

  reg         held_valid;
  reg         held_has_a;
  reg  [51:0] held_a;
  reg  [51:0] held_b;
  reg  [10:0] held_column;
  reg  [7:0]  held_symbol;

  wire [3:0]  pilot_period = cfg_dy4 ? 4'd4 : 4'd2;
  wire        in_last = ({1'b0, in_column} + {10'd0, pilot_period}) > {3'd0, cfg_last_column};
  wire        in_same = held_valid & (in_symbol == held_symbol);
  wire        held_load = in_process & (in_same | ~in_last);
  wire        emit = pending_emit | (in_process & (in_same | in_last));

  wire        held_control_clk;
  wire        held_data_clk;

  clock_gate u_gate_held_control (
    .clk(clk),
    .enable(in_process | pending_emit | cfg_pilot_restart | reset),
    .test_enable(scan_en),
    .gated_clk(held_control_clk)
  );

  clock_gate u_gate_held_data (
    .clk(clk),
    .enable(held_load | reset),
    .test_enable(scan_en),
    .gated_clk(held_data_clk)
  );

  // A pilot of another symbol drops whatever is held, and so does a pilot-path write.
  always @(posedge held_control_clk) begin
    if (reset | cfg_pilot_restart | pending_emit) begin
      held_valid <= 1'b0;
      held_has_a <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      held_valid <= in_same | ~in_last;
      held_has_a <= in_same;
      pending_last <= in_same & in_last;
    end
  end

  always @(posedge held_data_clk) begin
    held_a <= held_b;
    held_b <= in_pilot;
    held_column <= in_column[10:0];
    held_symbol <= in_symbol;
  end

  // Tap selection
  // A pilot at a band edge stands in for its missing neighbour (the lone pilot for both),
  // which turns the edge forms into the interior form with the same shift.

  wire        select_held_b = pending_last | in_same;
  wire        select_held_a = pending_last | (in_same & held_has_a);
  wire [51:0] tap_a = select_held_a ? held_a : in_pilot;
  wire [51:0] tap_b = select_held_b ? held_b : in_pilot;
  wire [51:0] tap_d = pending_last ? held_a : in_pilot;
  wire [10:0] tap_column = select_held_b ? held_column : in_column[10:0];
  wire [2:0]  tap_symbol = select_held_b ? held_symbol[2:0] : in_symbol[2:0];
  wire        tap_bank = cfg_dy4 ? tap_symbol[2] : tap_symbol[1];
  wire        tap_pair = cfg_dy4 ? tap_column[2] : tap_column[1];
  wire        tap_negate = tap_pair ^ cfg_sign_pattern[tap_symbol[1:0]];

  reg  [51:0] operand_a;
  reg  [51:0] operand_b;
  reg  [51:0] operand_d;
  reg  [10:0] operand_column;
  reg         operand_bank;
  reg         operand_negate;

  wire        valid_clk;
  wire        operand_clk;

  clock_gate u_gate_valid (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  clock_gate u_gate_operand (
    .clk(clk),
    .enable((advance & emit) | reset),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always @(posedge valid_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      operand_valid <= emit;
      sum_valid <= operand_valid;
      product_valid <= sum_valid;
      entry_valid <= product_valid;
    end
  end

  always @(posedge operand_clk) begin
    operand_a <= tap_a;
    operand_b <= tap_b;
    operand_d <= tap_d;
    operand_column <= tap_column;
    operand_bank <= tap_bank;
    operand_negate <= tap_negate;
  end

  // Sum and difference

  wire [59:0] sum_first;
  wire [59:0] sum_second;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sum
      wire signed [14:0] a = {{2{operand_a[13*k+12]}}, operand_a[13*k+12:13*k]};
      wire signed [14:0] b2 = {operand_b[13*k+12], operand_b[13*k+12:13*k], 1'b0};
      wire signed [14:0] d = {{2{operand_d[13*k+12]}}, operand_d[13*k+12:13*k]};
      assign sum_first[15*k+14:15*k] = a + b2 + d;
      assign sum_second[15*k+14:15*k] = operand_negate ? (a + d - b2) : (b2 - a - d);
    end
  endgenerate

  reg  [119:0] sum_value;
  reg  [10:0]  sum_column;
  reg          sum_bank;

  wire         sum_clk;

  clock_gate u_gate_sum (
    .clk(clk),
    .enable((advance & operand_valid) | reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_value <= {sum_second, sum_first};
    sum_column <= operand_column;
    sum_bank <= operand_bank;
  end

  // Gain, split in two 6-bit halves to keep each product stage short
  // Each product keeps its own copy of the gain, loaded with the restart pulse that follows
  // every pilot-path write, so that the register bits do not fan out to all eight.

  wire [175:0] product_low_next;
  wire [175:0] product_high_next;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_product
      reg  [11:0] gain;
      wire        gain_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(cfg_pilot_restart | reset),
        .test_enable(scan_en),
        .gated_clk(gain_clk)
      );

      always @(posedge gain_clk) begin
        if (reset) begin
          gain <= 12'd256;
        end else begin
          gain <= cfg_pilot_gain;
        end
      end

      wire signed [14:0] x = sum_value[15*k+14:15*k];
      wire signed [6:0]  gain_low = {1'b0, gain[5:0]};
      wire signed [6:0]  gain_high = {1'b0, gain[11:6]};
      wire signed [21:0] low = x * gain_low;
      wire signed [21:0] high = x * gain_high;
      assign product_low_next[22*k+21:22*k] = low;
      assign product_high_next[22*k+21:22*k] = high;
    end
  endgenerate

  reg  [175:0] product_low;
  reg  [175:0] product_high;
  reg  [10:0]  product_column;
  reg          product_bank;

  wire         product_clk;

  clock_gate u_gate_product (
    .clk(clk),
    .enable((advance & sum_valid) | reset),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always @(posedge product_clk) begin
    product_low <= product_low_next;
    product_high <= product_high_next;
    product_column <= sum_column;
    product_bank <= sum_bank;
  end

  // Round half up at 2^-14 and saturate

  wire [63:0] entry_next;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_round
      wire signed [27:0] low = {{6{product_low[22*k+21]}}, product_low[22*k+21:22*k]};
      wire signed [27:0] high = {product_high[22*k+21:22*k], 6'd0};
      wire signed [27:0] total = low + high + 28'sd8192;
      wire               in_range = (total[27:21] == {7{total[21]}});
      assign entry_next[8*k+7:8*k] = in_range ? total[21:14] : {total[27], {7{~total[27]}}};
    end
  endgenerate

  wire        entry_clk;

  clock_gate u_gate_entry (
    .clk(clk),
    .enable((advance & product_valid) | reset),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // Values 0 to 3 give h_r0, values 4 to 7 give h_r1.
  always @(posedge entry_clk) begin
    entry_column <= product_column;
    entry_bank <= product_bank;
    entry_h00_i <= entry_next[7:0];
    entry_h00_q <= entry_next[15:8];
    entry_h10_i <= entry_next[23:16];
    entry_h10_q <= entry_next[31:24];
    entry_h01_i <= entry_next[39:32];
    entry_h01_q <= entry_next[47:40];
    entry_h11_i <= entry_next[55:48];
    entry_h11_q <= entry_next[63:56];
  end

endmodule
