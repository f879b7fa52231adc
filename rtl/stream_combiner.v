// Stream combining of one receive path: entry k = first * C[0][k] + rotated * C[1][k], over 1024
module stream_combiner (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               advance,
    input  wire               valid_in,
    input  wire signed [9:0]  first_i,
    input  wire signed [9:0]  first_q,
    input  wire signed [10:0] rotated_i,
    input  wire signed [10:0] rotated_q,
    input  wire signed [11:0] combine00,
    input  wire signed [11:0] combine01,
    input  wire signed [11:0] combine10,
    input  wire signed [11:0] combine11,
    output reg  signed [11:0] stream1_i,
    output reg  signed [11:0] stream1_q,
    output reg  signed [11:0] stream2_i,
    output reg  signed [11:0] stream2_q
);

    wire control_clk;
    wire partial_clk;
    wire result_clk;
    reg  partial_valid;

    // coefficients split into a signed upper and an unsigned lower part
    wire signed [6:0] c00_low  = $signed({1'b0, combine00[5:0]});
    wire signed [5:0] c00_high = combine00[11:6];
    wire signed [6:0] c01_low  = $signed({1'b0, combine01[5:0]});
    wire signed [5:0] c01_high = combine01[11:6];
    wire signed [6:0] c10_low  = $signed({1'b0, combine10[5:0]});
    wire signed [5:0] c10_high = combine10[11:6];
    wire signed [6:0] c11_low  = $signed({1'b0, combine11[5:0]});
    wire signed [5:0] c11_high = combine11[11:6];

    reg signed [18:0] s1_i_low;
    reg signed [18:0] s1_i_high;
    reg signed [18:0] s1_q_low;
    reg signed [18:0] s1_q_high;
    reg signed [18:0] s2_i_low;
    reg signed [18:0] s2_i_high;
    reg signed [18:0] s2_q_low;
    reg signed [18:0] s2_q_high;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        partial_valid <= ~reset & valid_in;
    end

    // partial products
    clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (reset | (advance & valid_in)),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        s1_i_low  <= first_i * c00_low + rotated_i * c10_low;
        s1_i_high <= first_i * c00_high + rotated_i * c10_high;
        s1_q_low  <= first_q * c00_low + rotated_q * c10_low;
        s1_q_high <= first_q * c00_high + rotated_q * c10_high;
        s2_i_low  <= first_i * c01_low + rotated_i * c11_low;
        s2_i_high <= first_i * c01_high + rotated_i * c11_high;
        s2_q_low  <= first_q * c01_low + rotated_q * c11_low;
        s2_q_high <= first_q * c01_high + rotated_q * c11_high;
    end

    // sum, round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] s1_i_sum     = $signed({s1_i_high, 6'b0}) + $signed({{7{s1_i_low[18]}}, s1_i_low})
                                    + 26'sd512;
    wire signed [25:0] s1_q_sum     = $signed({s1_q_high, 6'b0}) + $signed({{7{s1_q_low[18]}}, s1_q_low})
                                    + 26'sd512;
    wire signed [25:0] s2_i_sum     = $signed({s2_i_high, 6'b0}) + $signed({{7{s2_i_low[18]}}, s2_i_low})
                                    + 26'sd512;
    wire signed [25:0] s2_q_sum     = $signed({s2_q_high, 6'b0}) + $signed({{7{s2_q_low[18]}}, s2_q_low})
                                    + 26'sd512;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [15:0] s1_i_rounded = s1_i_sum[25:10];
    wire               s1_i_over    = s1_i_rounded > 16'sd2047;
    wire               s1_i_under   = s1_i_rounded < -16'sd2048;
    wire signed [15:0] s1_q_rounded = s1_q_sum[25:10];
    wire               s1_q_over    = s1_q_rounded > 16'sd2047;
    wire               s1_q_under   = s1_q_rounded < -16'sd2048;
    wire signed [15:0] s2_i_rounded = s2_i_sum[25:10];
    wire               s2_i_over    = s2_i_rounded > 16'sd2047;
    wire               s2_i_under   = s2_i_rounded < -16'sd2048;
    wire signed [15:0] s2_q_rounded = s2_q_sum[25:10];
    wire               s2_q_over    = s2_q_rounded > 16'sd2047;
    wire               s2_q_under   = s2_q_rounded < -16'sd2048;

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        stream1_i <= s1_i_over ? 12'sd2047 : (s1_i_under ? -12'sd2048 : s1_i_rounded[11:0]);
        stream1_q <= s1_q_over ? 12'sd2047 : (s1_q_under ? -12'sd2048 : s1_q_rounded[11:0]);
        stream2_i <= s2_i_over ? 12'sd2047 : (s2_i_under ? -12'sd2048 : s2_i_rounded[11:0]);
        stream2_q <= s2_q_over ? 12'sd2047 : (s2_q_under ? -12'sd2048 : s2_q_rounded[11:0]);
    end

endmodule
