// Determinant of the Gram matrix, g00 * g11 - |g01|^2.  The inputs hold for two cycles.  The
// product g00 * g11 is formed once, while one squaring multiplier takes the real part of g01 in the
// first cycle and the imaginary part in the second.  The last stage subtracts both squares as the
// imaginary part comes through.
module determinant (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               advance,
    input  wire               valid_in,
    input  wire               half_in,
    input  wire        [24:0] g00,
    input  wire        [24:0] g11,
    input  wire signed [25:0] g01_i,
    input  wire signed [25:0] g01_q,
    output reg         [47:0] det
);

    wire control_clk;
    wire product_clk;
    wire square_clk;
    wire sum_clk;
    wire det_clk;
    reg  partial_valid;
    reg  partial_half;

    reg        [37:0] product_low;
    reg        [36:0] product_high;
    reg        [25:0] square_low;
    reg signed [26:0] square_cross;
    reg signed [25:0] square_high;
    reg        [48:0] product;
    reg signed [51:0] real_square;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        partial_valid <= ~reset & valid_in;
        partial_half  <= half_in;
    end

    // partial products of g00 * g11, once per cell
    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (reset | (advance & valid_in & ~half_in)),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_low  <= g00 * g11[12:0];
        product_high <= g00 * g11[24:13];
    end

    // partial products of the square, real part first: x^2 = h^2 2^26 + 2 h l 2^13 + l^2
    wire signed [25:0] part      = half_in ? g01_q : g01_i;
    wire        [12:0] part_low  = part[12:0];
    wire signed [12:0] part_high = part[25:13];

    clock_gate u_gate_square (
        .clk         (clk),
        .enable      (reset | (advance & valid_in)),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always @(posedge square_clk) begin
        square_low   <= part_low * part_low;
        square_cross <= part_high * $signed({1'b0, part_low});
        square_high  <= part_high * part_high;
    end

    // g00 * g11 and the square of the real part
    wire signed [51:0] square_sum = $signed({square_high, 26'b0})
                                  + $signed({{11{square_cross[26]}}, square_cross, 14'b0})
                                  + $signed({26'b0, square_low});

    clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid & ~partial_half)),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        product     <= ({12'b0, product_high} << 13) + {11'b0, product_low};
        real_square <= square_sum;
    end

    // The difference is never negative (Cauchy-Schwarz) and stays below 2^48.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [51:0] difference = $signed({3'b0, product}) - real_square - square_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_gate_det (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid & partial_half)),
        .test_enable (scan_en),
        .gated_clk   (det_clk)
    );

    always @(posedge det_clk) begin
        det <= difference[47:0];
    end

endmodule
