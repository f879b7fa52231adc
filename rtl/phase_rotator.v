// Phase hopping: the second transmitter's entry of one receive path times (cos + j sin) / 256
module phase_rotator (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               advance,
    input  wire               valid_in,
    input  wire signed [9:0]  entry_i,
    input  wire signed [9:0]  entry_q,
    input  wire signed [9:0]  cosine,
    input  wire signed [9:0]  sine,
    output reg  signed [10:0] rotated_i,
    output reg  signed [10:0] rotated_q
);

    wire control_clk;
    wire partial_clk;
    wire result_clk;
    reg  partial_valid;

    // angle split into a signed upper and an unsigned lower part
    wire signed [5:0] cosine_low  = $signed({1'b0, cosine[4:0]});
    wire signed [4:0] cosine_high = cosine[9:5];
    wire signed [5:0] sine_low    = $signed({1'b0, sine[4:0]});
    wire signed [4:0] sine_high   = sine[9:5];

    reg signed [15:0] real_low;
    reg signed [15:0] real_high;
    reg signed [15:0] imag_low;
    reg signed [15:0] imag_high;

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
        real_low  <= entry_i * cosine_low - entry_q * sine_low;
        real_high <= entry_i * cosine_high - entry_q * sine_high;
        imag_low  <= entry_i * sine_low + entry_q * cosine_low;
        imag_high <= entry_i * sine_high + entry_q * cosine_high;
    end

    // sum, round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] real_sum     = $signed({real_high[15], real_high, 5'b0})
                                    + $signed({{6{real_low[15]}}, real_low}) + 22'sd128;
    wire signed [21:0] imag_sum     = $signed({imag_high[15], imag_high, 5'b0})
                                    + $signed({{6{imag_low[15]}}, imag_low}) + 22'sd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [13:0] real_rounded = real_sum[21:8];
    wire signed [13:0] imag_rounded = imag_sum[21:8];
    wire               real_over    = real_rounded > 14'sd1023;
    wire               real_under   = real_rounded < -14'sd1024;
    wire               imag_over    = imag_rounded > 14'sd1023;
    wire               imag_under   = imag_rounded < -14'sd1024;

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        rotated_i <= real_over ? 11'sd1023 : (real_under ? -11'sd1024 : real_rounded[10:0]);
        rotated_q <= imag_over ? 11'sd1023 : (imag_under ? -11'sd1024 : imag_rounded[10:0]);
    end

endmodule
