// Lane parameters of both layer orderings from the Gram matrix and the reciprocals.  Ordering A
// arrives first and B one cycle later, and each multiplier serves both.  The lower centre and the
// slope are scaled by the pivot's reciprocal, and the upper centre is the matched filter output
// less the lower layer's share, scaled by pivot / det.  The determinant's reciprocal comes in at
// the fifth stage and holds for both orderings.
module lane_parameters (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               advance,
    input  wire               valid_in,
    input  wire               half_in,
    input  wire        [15:0] pivot_inverse,
    input  wire        [15:0] pivot_mantissa,
    input  wire        [3:0]  pivot_power,
    input  wire signed [25:0] lower_i,
    input  wire signed [25:0] lower_q,
    input  wire signed [25:0] cross_i,
    input  wire signed [25:0] cross_q,
    input  wire signed [25:0] upper_i,
    input  wire signed [25:0] upper_q,
    input  wire        [15:0] lower_weight,
    input  wire        [15:0] det_inverse,
    input  wire        [15:0] det_mantissa,
    input  wire        [4:0]  det_power,
    output reg  signed [13:0] a_cu_i,
    output reg  signed [13:0] a_cu_q,
    output reg         [15:0] a_wu,
    output reg  signed [13:0] a_cl_i,
    output reg  signed [13:0] a_cl_q,
    output reg  signed [11:0] a_k_i,
    output reg  signed [11:0] a_k_q,
    output reg         [15:0] a_wl,
    output reg  signed [13:0] b_cu_i,
    output reg  signed [13:0] b_cu_q,
    output reg         [15:0] b_wu,
    output reg  signed [13:0] b_cl_i,
    output reg  signed [13:0] b_cl_q,
    output reg  signed [11:0] b_k_i,
    output reg  signed [11:0] b_k_q,
    output reg         [15:0] b_wl
);

    wire       control_clk;
    wire [7:0] stage_clk;
    wire       a_clk;
    wire       b_clk;
    reg  [7:0] stage_valid;
    reg  [7:0] stage_half;

    wire [7:0] stage_load = {stage_valid[6:0], valid_in};

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        stage_valid <= reset ? 8'b0 : stage_load;
        stage_half  <= {stage_half[6:0], half_in};
    end

    genvar stage;
    generate
        for (stage = 0; stage < 8; stage = stage + 1) begin : g_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | (advance & stage_load[stage])),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // stage 1: lower centre and slope, partial products of z * q
    wire signed [8:0] q_low  = $signed({1'b0, pivot_inverse[7:0]});
    wire signed [8:0] q_high = $signed({1'b0, pivot_inverse[15:8]});

    reg signed [34:0] lower_i_low;
    reg signed [34:0] lower_i_high;
    reg signed [34:0] lower_q_low;
    reg signed [34:0] lower_q_high;
    reg signed [34:0] cross_i_low;
    reg signed [34:0] cross_i_high;
    reg signed [34:0] cross_q_low;
    reg signed [34:0] cross_q_high;

    reg signed [25:0] cross_i_1;
    reg signed [25:0] cross_q_1;
    reg signed [25:0] upper_i_1;
    reg signed [25:0] upper_q_1;
    reg        [15:0] inverse_1;
    reg        [15:0] mantissa_1;
    reg        [3:0]  power_1;
    reg        [15:0] weight_1;

    always @(posedge stage_clk[0]) begin
        lower_i_low  <= lower_i * q_low;
        lower_i_high <= lower_i * q_high;
        lower_q_low  <= lower_q * q_low;
        lower_q_high <= lower_q * q_high;
        cross_i_low  <= cross_i * q_low;
        cross_i_high <= cross_i * q_high;
        cross_q_low  <= cross_q * q_low;
        cross_q_high <= cross_q * q_high;
        cross_i_1    <= cross_i;
        cross_q_1    <= cross_q;
        upper_i_1    <= upper_i;
        upper_q_1    <= upper_q;
        inverse_1    <= pivot_inverse;
        mantissa_1   <= pivot_mantissa;
        power_1      <= pivot_power;
        weight_1     <= lower_weight;
    end

    // stage 2: z * q
    reg signed [42:0] scaled_lower_i;
    reg signed [42:0] scaled_lower_q;
    reg signed [42:0] scaled_cross_i;
    reg signed [42:0] scaled_cross_q;

    reg signed [25:0] cross_i_2;
    reg signed [25:0] cross_q_2;
    reg signed [25:0] upper_i_2;
    reg signed [25:0] upper_q_2;
    reg        [15:0] inverse_2;
    reg        [15:0] mantissa_2;
    reg        [3:0]  power_2;
    reg        [15:0] weight_2;

    always @(posedge stage_clk[1]) begin
        scaled_lower_i <= $signed({lower_i_high, 8'b0}) + $signed({{8{lower_i_low[34]}}, lower_i_low});
        scaled_lower_q <= $signed({lower_q_high, 8'b0}) + $signed({{8{lower_q_low[34]}}, lower_q_low});
        scaled_cross_i <= $signed({cross_i_high, 8'b0}) + $signed({{8{cross_i_low[34]}}, cross_i_low});
        scaled_cross_q <= $signed({cross_q_high, 8'b0}) + $signed({{8{cross_q_low[34]}}, cross_q_low});
        cross_i_2      <= cross_i_1;
        cross_q_2      <= cross_q_1;
        upper_i_2      <= upper_i_1;
        upper_q_2      <= upper_q_1;
        inverse_2      <= inverse_1;
        mantissa_2     <= mantissa_1;
        power_2        <= power_1;
        weight_2       <= weight_1;
    end

    // stage 3: rhu(z * q, 8 + 2 * power), saturated
    wire        [5:0]  pivot_shift = {1'b0, power_2, 1'b0} + 6'd8;
    wire signed [13:0] centre_i;
    wire signed [13:0] centre_q;
    wire signed [11:0] slope_i;
    wire signed [11:0] slope_q;

    round_shift_saturate #(
        .IN_WIDTH    (43),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (14)
    ) u_centre_i (
        .value  (scaled_lower_i),
        .shift  (pivot_shift),
        .result (centre_i)
    );

    round_shift_saturate #(
        .IN_WIDTH    (43),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (14)
    ) u_centre_q (
        .value  (scaled_lower_q),
        .shift  (pivot_shift),
        .result (centre_q)
    );

    round_shift_saturate #(
        .IN_WIDTH    (43),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (12)
    ) u_slope_i (
        .value  (scaled_cross_i),
        .shift  (pivot_shift),
        .result (slope_i)
    );

    round_shift_saturate #(
        .IN_WIDTH    (43),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (12)
    ) u_slope_q (
        .value  (scaled_cross_q),
        .shift  (pivot_shift),
        .result (slope_q)
    );

    reg signed [13:0] cl_i_3;
    reg signed [13:0] cl_q_3;
    reg signed [11:0] k_i_3;
    reg signed [11:0] k_q_3;
    reg signed [25:0] cross_i_3;
    reg signed [25:0] cross_q_3;
    reg signed [25:0] upper_i_3;
    reg signed [25:0] upper_q_3;
    reg        [15:0] inverse_3;
    reg        [15:0] mantissa_3;
    reg        [3:0]  power_3;
    reg        [15:0] weight_3;

    always @(posedge stage_clk[2]) begin
        cl_i_3     <= centre_i;
        cl_q_3     <= centre_q;
        k_i_3      <= slope_i;
        k_q_3      <= slope_q;
        cross_i_3  <= cross_i_2;
        cross_q_3  <= cross_q_2;
        upper_i_3  <= upper_i_2;
        upper_q_3  <= upper_q_2;
        inverse_3  <= inverse_2;
        mantissa_3 <= mantissa_2;
        power_3    <= power_2;
        weight_3   <= weight_2;
    end

    // stage 4: conj(cross) * lower centre, partial products
    wire signed [7:0] cl_i_low  = $signed({1'b0, cl_i_3[6:0]});
    wire signed [6:0] cl_i_high = cl_i_3[13:7];
    wire signed [7:0] cl_q_low  = $signed({1'b0, cl_q_3[6:0]});
    wire signed [6:0] cl_q_high = cl_q_3[13:7];

    reg signed [34:0] correction_i_low;
    reg signed [34:0] correction_i_high;
    reg signed [34:0] correction_q_low;
    reg signed [34:0] correction_q_high;

    reg signed [13:0] cl_i_4;
    reg signed [13:0] cl_q_4;
    reg signed [11:0] k_i_4;
    reg signed [11:0] k_q_4;
    reg signed [25:0] upper_i_4;
    reg signed [25:0] upper_q_4;
    reg        [15:0] inverse_4;
    reg        [15:0] mantissa_4;
    reg        [3:0]  power_4;
    reg        [15:0] weight_4;

    always @(posedge stage_clk[3]) begin
        correction_i_low  <= cross_i_3 * cl_i_low + cross_q_3 * cl_q_low;
        correction_i_high <= cross_i_3 * cl_i_high + cross_q_3 * cl_q_high;
        correction_q_low  <= cross_i_3 * cl_q_low - cross_q_3 * cl_i_low;
        correction_q_high <= cross_i_3 * cl_q_high - cross_q_3 * cl_i_high;
        cl_i_4            <= cl_i_3;
        cl_q_4            <= cl_q_3;
        k_i_4             <= k_i_3;
        k_q_4             <= k_q_3;
        upper_i_4         <= upper_i_3;
        upper_q_4         <= upper_q_3;
        inverse_4         <= inverse_3;
        mantissa_4        <= mantissa_3;
        power_4           <= power_3;
        weight_4          <= weight_3;
    end

    // stage 5: correction sums, partial products of m_det * q and m * q_det, shift codes
    wire signed [6:0] weight_shift = 7'sd12 + $signed({3'b0, power_4}) - $signed({2'b0, det_power});
    wire signed [6:0] upper_shift  = 7'sd4 + $signed({2'b0, det_power}) - $signed({3'b0, power_4});

    reg signed [41:0] correction_i;
    reg signed [41:0] correction_q;
    reg        [23:0] weight_low;
    reg        [23:0] weight_high;
    reg        [23:0] ratio_low;
    reg        [23:0] ratio_high;
    reg        [3:0]  weight_code;
    reg        [4:0]  upper_code;

    reg signed [13:0] cl_i_5;
    reg signed [13:0] cl_q_5;
    reg signed [11:0] k_i_5;
    reg signed [11:0] k_q_5;
    reg signed [25:0] upper_i_5;
    reg signed [25:0] upper_q_5;
    reg        [15:0] weight_5;

    // Products other than 0 are at least 2^28, because both factors are 0 or at least 2^14.  So
    // every shift of 12 or less saturates as 12 does, and from 34 on every result is 0.
    always @(posedge stage_clk[4]) begin
        correction_i <= $signed({correction_i_high, 7'b0}) + $signed({{7{correction_i_low[34]}}, correction_i_low});
        correction_q <= $signed({correction_q_high, 7'b0}) + $signed({{7{correction_q_low[34]}}, correction_q_low});
        weight_low   <= det_mantissa * inverse_4[7:0];
        weight_high  <= det_mantissa * inverse_4[15:8];
        ratio_low    <= mantissa_4 * det_inverse[7:0];
        ratio_high   <= mantissa_4 * det_inverse[15:8];
        weight_code  <= (weight_shift < 7'sd0) ? 4'd0 : ((weight_shift > 7'sd11) ? 4'd11 : weight_shift[3:0]);
        upper_code   <= (upper_shift < 7'sd0) ? 5'd0 : ((upper_shift > 7'sd25) ? 5'd25 : upper_shift[4:0]);
        cl_i_5       <= cl_i_4;
        cl_q_5       <= cl_q_4;
        k_i_5        <= k_i_4;
        k_q_5        <= k_q_4;
        upper_i_5    <= upper_i_4;
        upper_q_5    <= upper_q_4;
        weight_5     <= weight_4;
    end

    // stage 6: numerator z_upper - rhu(correction, 8), m_det * q, ratio rhu(m * q_det, 16)
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] correction_i_biased = correction_i + 42'sd128;
    wire signed [41:0] correction_q_biased = correction_q + 42'sd128;
    wire        [32:0] ratio_sum           = ({9'b0, ratio_high} << 8) + {9'b0, ratio_low} + 33'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [31:0] numerator_i;
    reg signed [31:0] numerator_q;
    reg        [31:0] weight_product;
    reg        [15:0] ratio;
    reg        [3:0]  weight_code_6;
    reg        [4:0]  upper_code_6;

    reg signed [13:0] cl_i_6;
    reg signed [13:0] cl_q_6;
    reg signed [11:0] k_i_6;
    reg signed [11:0] k_q_6;
    reg        [15:0] weight_6;

    always @(posedge stage_clk[5]) begin
        numerator_i    <= $signed({{6{upper_i_5[25]}}, upper_i_5}) - $signed(correction_i_biased[39:8]);
        numerator_q    <= $signed({{6{upper_q_5[25]}}, upper_q_5}) - $signed(correction_q_biased[39:8]);
        weight_product <= ({8'b0, weight_high} << 8) + {8'b0, weight_low};
        ratio          <= ratio_sum[31:16];
        weight_code_6  <= weight_code;
        upper_code_6   <= upper_code;
        cl_i_6         <= cl_i_5;
        cl_q_6         <= cl_q_5;
        k_i_6          <= k_i_5;
        k_q_6          <= k_q_5;
        weight_6       <= weight_5;
    end

    // stage 7: numerator * ratio, partial products; upper weight
    wire signed [8:0]  ratio_low_part  = $signed({1'b0, ratio[7:0]});
    wire signed [8:0]  ratio_high_part = $signed({1'b0, ratio[15:8]});
    wire        [5:0]  weight_shift_amount = {1'b0, weight_code_6, 1'b0} + 6'd12;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] upper_weight;
    /* verilator lint_on UNUSEDSIGNAL */

    round_shift_saturate #(
        .IN_WIDTH    (33),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (17)
    ) u_upper_weight (
        .value  ($signed({1'b0, weight_product})),
        .shift  (weight_shift_amount),
        .result (upper_weight)
    );

    reg signed [40:0] upper_i_low;
    reg signed [40:0] upper_i_high;
    reg signed [40:0] upper_q_low;
    reg signed [40:0] upper_q_high;
    reg        [15:0] wu_7;
    reg        [4:0]  upper_code_7;

    reg signed [13:0] cl_i_7;
    reg signed [13:0] cl_q_7;
    reg signed [11:0] k_i_7;
    reg signed [11:0] k_q_7;
    reg        [15:0] weight_7;

    always @(posedge stage_clk[6]) begin
        upper_i_low  <= numerator_i * ratio_low_part;
        upper_i_high <= numerator_i * ratio_high_part;
        upper_q_low  <= numerator_q * ratio_low_part;
        upper_q_high <= numerator_q * ratio_high_part;
        wu_7         <= upper_weight[15:0];
        upper_code_7 <= upper_code_6;
        cl_i_7       <= cl_i_6;
        cl_q_7       <= cl_q_6;
        k_i_7        <= k_i_6;
        k_q_7        <= k_q_6;
        weight_7     <= weight_6;
    end

    // stage 8: numerator * ratio
    reg signed [48:0] scaled_upper_i;
    reg signed [48:0] scaled_upper_q;
    reg        [15:0] wu_8;
    reg        [4:0]  upper_code_8;

    reg signed [13:0] cl_i_8;
    reg signed [13:0] cl_q_8;
    reg signed [11:0] k_i_8;
    reg signed [11:0] k_q_8;
    reg        [15:0] weight_8;

    always @(posedge stage_clk[7]) begin
        scaled_upper_i <= $signed({upper_i_high, 8'b0}) + $signed({{8{upper_i_low[40]}}, upper_i_low});
        scaled_upper_q <= $signed({upper_q_high, 8'b0}) + $signed({{8{upper_q_low[40]}}, upper_q_low});
        wu_8           <= wu_7;
        upper_code_8   <= upper_code_7;
        cl_i_8         <= cl_i_7;
        cl_q_8         <= cl_q_7;
        k_i_8          <= k_i_7;
        k_q_8          <= k_q_7;
        weight_8       <= weight_7;
    end

    // stage 9: upper centre rhu(x, 6 + 2 p_det - 2 p_pivot), taken as rhu(4x, 2 * code).  Products
    // other than 0 are at least 2^12 in size, so every left shift past 2 saturates alike, and from
    // a right shift of 48 on every result is 0.
    wire        [5:0]  upper_shift_amount = {upper_code_8, 1'b0};
    wire signed [13:0] upper_centre_i;
    wire signed [13:0] upper_centre_q;

    round_shift_saturate #(
        .IN_WIDTH    (51),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (14)
    ) u_upper_centre_i (
        .value  ({scaled_upper_i, 2'b00}),
        .shift  (upper_shift_amount),
        .result (upper_centre_i)
    );

    round_shift_saturate #(
        .IN_WIDTH    (51),
        .SHIFT_WIDTH (6),
        .OUT_WIDTH   (14)
    ) u_upper_centre_q (
        .value  ({scaled_upper_q, 2'b00}),
        .shift  (upper_shift_amount),
        .result (upper_centre_q)
    );

    // ordering A, then B
    clock_gate u_gate_a (
        .clk         (clk),
        .enable      (reset | (advance & stage_valid[7] & ~stage_half[7])),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        a_cu_i <= upper_centre_i;
        a_cu_q <= upper_centre_q;
        a_wu   <= wu_8;
        a_cl_i <= cl_i_8;
        a_cl_q <= cl_q_8;
        a_k_i  <= k_i_8;
        a_k_q  <= k_q_8;
        a_wl   <= weight_8;
    end

    clock_gate u_gate_b (
        .clk         (clk),
        .enable      (reset | (advance & stage_valid[7] & stage_half[7])),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    always @(posedge b_clk) begin
        b_cu_i <= upper_centre_i;
        b_cu_q <= upper_centre_q;
        b_wu   <= wu_8;
        b_cl_i <= cl_i_8;
        b_cl_q <= cl_q_8;
        b_k_i  <= k_i_8;
        b_k_q  <= k_q_8;
        b_wl   <= weight_8;
    end

endmodule
