`include "mimo_params.vh"

// A lane takes one upper-layer candidate a cycle and forms its metric in seven stages: upper distance and
// slope products, squares and lower centre, lower slice, upper weight, lower sum, lower weight, and the
// rounded sum. The eighth stage keeps sixteen running minima (two hypotheses of eight label bits) for the
// lane's current group. After a candidate with the last flag the minima registers hold the group's result
// for one cycle, flagged for the merge, and the next candidate starts a new group from them at once.
module candidate_lane (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [1:0]   cfg_const1,
    input  wire [1:0]   cfg_const2,
    input  wire         candidate_valid,
    input  wire         candidate_last,
    input  wire         candidate_end,
    input  wire         candidate_order,
    input  wire [7:0]   candidate_point,
    input  wire [111:0] candidate_params,
    output wire         handoff_valid,
    output wire         handoff_end,
    output wire         handoff_order,
    output wire [287:0] handoff_minima
);

    // constellation codes, copied beside this unit
    wire [1:0] const1;
    wire [1:0] const2;

    config_copy #(
        .WIDTH(4)
    ) u_config (
        .clk     (clk),
        .scan_en (scan_en),
        .value   ({cfg_const2, cfg_const1}),
        .copy    ({const2, const1})
    );


    localparam [17:0] METRIC_MAX = 18'h3FFFF;

    // magnitude of a two's complement value, clamped to 2047
    function [10:0] clamped_magnitude;
        input [18:0] value;
        reg   [18:0] magnitude;
        begin
            magnitude = value[18] ? (~value + 19'd1) : value;
            clamped_magnitude = (magnitude > 19'd2047) ? 11'd2047 : magnitude[10:0];
        end
    endfunction

    // parameter fields
    wire [13:0]        centre_upper_i = candidate_params[13:0];
    wire [13:0]        centre_upper_q = candidate_params[27:14];
    wire [15:0]        weight_upper   = candidate_params[43:28];
    wire [13:0]        centre_lower_i = candidate_params[57:44];
    wire [13:0]        centre_lower_q = candidate_params[71:58];
    wire signed [11:0] slope_i        = candidate_params[83:72];
    wire signed [11:0] slope_q        = candidate_params[95:84];
    wire [15:0]        weight_lower   = candidate_params[111:96];

    // upper point: level indices, amplitudes and label
    wire [1:0] upper_code = candidate_order ? const1 : const2;
    wire [3:0] index_mask = 4'hF >> (2'd3 - upper_code);
    wire [3:0] index_q    = candidate_point[3:0] & index_mask;
    reg  [3:0] index_i;

    always @(*) begin
        case (upper_code)
            2'd0:    index_i = {3'd0, candidate_point[1]};
            2'd1:    index_i = {2'd0, candidate_point[3:2]};
            2'd2:    index_i = {1'd0, candidate_point[5:3]};
            default: index_i = candidate_point[7:4];
        endcase
    end

    wire [4:0]        amplitude_i        = {index_i, 1'b0} - {1'b0, index_mask};
    wire [4:0]        amplitude_q        = {index_q, 1'b0} - {1'b0, index_mask};
    wire signed [4:0] amplitude_i_signed = amplitude_i;
    wire signed [4:0] amplitude_q_signed = amplitude_q;

    wire [3:0] gray_i    = index_i ^ (index_i >> 1);
    wire [3:0] gray_q    = index_q ^ (index_q >> 1);
    wire [3:0] reverse_i = {gray_i[0], gray_i[1], gray_i[2], gray_i[3]} >> (2'd3 - upper_code);
    wire [3:0] reverse_q = {gray_q[0], gray_q[1], gray_q[2], gray_q[3]} >> (2'd3 - upper_code);
    wire [7:0] label     = {4'd0, reverse_i} | ({4'd0, reverse_q} << ({1'b0, upper_code} + 3'd1));

    // stage 1: upper distance and slope products
    wire [14:0] distance_upper_i = {{2{amplitude_i[4]}}, amplitude_i, 8'd0} - {centre_upper_i[13], centre_upper_i};
    wire [14:0] distance_upper_q = {{2{amplitude_q[4]}}, amplitude_q, 8'd0} - {centre_upper_q[13], centre_upper_q};

    wire signed [15:0] product_ii = slope_i * amplitude_i_signed;
    wire signed [15:0] product_qq = slope_q * amplitude_q_signed;
    wire signed [15:0] product_iq = slope_i * amplitude_q_signed;
    wire signed [15:0] product_qi = slope_q * amplitude_i_signed;

    wire        stage1_clk;
    reg         valid1;
    reg         last1;
    reg         end1;
    reg         order1;
    reg  [7:0]  label1;
    reg  [10:0] upper_magnitude_i1;
    reg  [10:0] upper_magnitude_q1;
    reg  [15:0] product_ii1;
    reg  [15:0] product_qq1;
    reg  [15:0] product_iq1;
    reg  [15:0] product_qi1;
    reg  [13:0] centre_lower_i1;
    reg  [13:0] centre_lower_q1;
    reg  [15:0] weight_upper1;
    reg  [15:0] weight_lower1;

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (reset | candidate_valid | valid1),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        valid1             <= ~reset & candidate_valid;
        last1              <= candidate_last;
        end1               <= candidate_end;
        order1             <= candidate_order;
        label1             <= label;
        upper_magnitude_i1 <= clamped_magnitude({{4{distance_upper_i[14]}}, distance_upper_i});
        upper_magnitude_q1 <= clamped_magnitude({{4{distance_upper_q[14]}}, distance_upper_q});
        product_ii1        <= product_ii;
        product_qq1        <= product_qq;
        product_iq1        <= product_iq;
        product_qi1        <= product_qi;
        centre_lower_i1    <= centre_lower_i;
        centre_lower_q1    <= centre_lower_q;
        weight_upper1      <= weight_upper;
        weight_lower1      <= weight_lower;
    end

    // stage 2: upper squares and lower centre
    wire [21:0] upper_square_i = upper_magnitude_i1 * upper_magnitude_i1;
    wire [21:0] upper_square_q = upper_magnitude_q1 * upper_magnitude_q1;

    wire [17:0] lower_centre_i = {{4{centre_lower_i1[13]}}, centre_lower_i1}
                               - {{2{product_ii1[15]}}, product_ii1}
                               + {{2{product_qq1[15]}}, product_qq1};
    wire [17:0] lower_centre_q = {{4{centre_lower_q1[13]}}, centre_lower_q1}
                               - {{2{product_iq1[15]}}, product_iq1}
                               - {{2{product_qi1[15]}}, product_qi1};

    wire        stage2_clk;
    reg         valid2;
    reg         last2;
    reg         end2;
    reg         order2;
    reg  [7:0]  label2;
    reg  [21:0] upper_square_i2;
    reg  [21:0] upper_square_q2;
    reg  [17:0] lower_centre_i2;
    reg  [17:0] lower_centre_q2;
    reg  [15:0] weight_upper2;
    reg  [15:0] weight_lower2;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (reset | valid1 | valid2),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        valid2          <= ~reset & valid1;
        last2           <= last1;
        end2            <= end1;
        order2          <= order1;
        label2          <= label1;
        upper_square_i2 <= upper_square_i;
        upper_square_q2 <= upper_square_q;
        lower_centre_i2 <= lower_centre_i;
        lower_centre_q2 <= lower_centre_q;
        weight_upper2   <= weight_upper1;
        weight_lower2   <= weight_lower1;
    end

    // stage 3: upper sum and lower slice
    wire [22:0] upper_sum = upper_square_i2 + upper_square_q2;

    wire [1:0] lower_code  = order2 ? const2 : const1;
    wire [3:0] slice_limit = 4'hF >> (2'd3 - lower_code);

    // The slice is 2 * (v >>> 9) + 1, held within the lower constellation.
    wire [9:0] slice_raw_i  = {lower_centre_i2[17:9], 1'b1};
    wire [9:0] slice_raw_q  = {lower_centre_q2[17:9], 1'b1};
    wire       slice_over_i  = ~slice_raw_i[9] & (slice_raw_i[8:0] > {5'd0, slice_limit});
    wire       slice_over_q  = ~slice_raw_q[9] & (slice_raw_q[8:0] > {5'd0, slice_limit});
    wire [8:0] slice_floor   = 9'd0 - {5'd0, slice_limit};
    wire       slice_under_i = slice_raw_i[9] & (slice_raw_i[8:0] < slice_floor);
    wire       slice_under_q = slice_raw_q[9] & (slice_raw_q[8:0] < slice_floor);
    wire [9:0] slice_high   = {6'd0, slice_limit};
    wire [9:0] slice_low    = ~slice_high + 10'd1;

    wire [9:0] slice_i = slice_over_i ? slice_high : (slice_under_i ? slice_low : slice_raw_i);
    wire [9:0] slice_q = slice_over_q ? slice_high : (slice_under_q ? slice_low : slice_raw_q);

    wire [17:0] distance_lower_i = {slice_i, 8'd0} - lower_centre_i2;
    wire [17:0] distance_lower_q = {slice_q, 8'd0} - lower_centre_q2;

    wire        stage3_clk;
    reg         valid3;
    reg         last3;
    reg         end3;
    reg         order3;
    reg  [7:0]  label3;
    reg  [22:0] upper_sum3;
    reg  [10:0] lower_magnitude_i3;
    reg  [10:0] lower_magnitude_q3;
    reg  [15:0] weight_upper3;
    reg  [15:0] weight_lower3;

    clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (reset | valid2 | valid3),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        valid3             <= ~reset & valid2;
        last3              <= last2;
        end3               <= end2;
        order3             <= order2;
        label3             <= label2;
        upper_sum3         <= upper_sum;
        lower_magnitude_i3 <= clamped_magnitude({distance_lower_i[17], distance_lower_i});
        lower_magnitude_q3 <= clamped_magnitude({distance_lower_q[17], distance_lower_q});
        weight_upper3      <= weight_upper2;
        weight_lower3      <= weight_lower2;
    end

    // stage 4: upper weight and lower squares
    wire [38:0] upper_product  = weight_upper3 * upper_sum3;
    wire [21:0] lower_square_i = lower_magnitude_i3 * lower_magnitude_i3;
    wire [21:0] lower_square_q = lower_magnitude_q3 * lower_magnitude_q3;

    wire        stage4_clk;
    reg         valid4;
    reg         last4;
    reg         end4;
    reg         order4;
    reg  [7:0]  label4;
    reg  [29:0] upper_product4;
    reg  [21:0] lower_square_i4;
    reg  [21:0] lower_square_q4;
    reg  [15:0] weight_lower4;

    clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (reset | valid3 | valid4),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    // The nine low product bits only decide the rounding, which (x >> 9) + 1 >> 1 reproduces.
    always @(posedge stage4_clk) begin
        valid4          <= ~reset & valid3;
        last4           <= last3;
        end4            <= end3;
        order4          <= order3;
        label4          <= label3;
        upper_product4  <= upper_product[38:9];
        lower_square_i4 <= lower_square_i;
        lower_square_q4 <= lower_square_q;
        weight_lower4   <= weight_lower3;
    end

    // stage 5: lower sum
    wire [22:0] lower_sum = lower_square_i4 + lower_square_q4;

    wire        stage5_clk;
    reg         valid5;
    reg         last5;
    reg         end5;
    reg         order5;
    reg  [7:0]  label5;
    reg  [29:0] upper_product5;
    reg  [22:0] lower_sum5;
    reg  [15:0] weight_lower5;

    clock_gate u_gate_stage5 (
        .clk         (clk),
        .enable      (reset | valid4 | valid5),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    always @(posedge stage5_clk) begin
        valid5         <= ~reset & valid4;
        last5          <= last4;
        end5           <= end4;
        order5         <= order4;
        label5         <= label4;
        upper_product5 <= upper_product4;
        lower_sum5     <= lower_sum;
        weight_lower5  <= weight_lower4;
    end

    // stage 6: lower weight
    wire [38:0] lower_product = weight_lower5 * lower_sum5;

    wire        stage6_clk;
    reg         valid6;
    reg         last6;
    reg         end6;
    reg         order6;
    reg  [7:0]  label6;
    reg  [29:0] upper_product6;
    reg  [29:0] lower_product6;

    clock_gate u_gate_stage6 (
        .clk         (clk),
        .enable      (reset | valid5 | valid6),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    always @(posedge stage6_clk) begin
        valid6         <= ~reset & valid5;
        last6          <= last5;
        end6           <= end5;
        order6         <= order5;
        label6         <= label5;
        upper_product6 <= upper_product5;
        lower_product6 <= lower_product[38:9];
    end

    // stage 7: rounded sum, saturated to 18 bits
    wire [30:0] upper_rounded = ({1'b0, upper_product6} + 31'd1) >> 1;
    wire [30:0] lower_rounded = ({1'b0, lower_product6} + 31'd1) >> 1;
    wire [30:0] metric_sum    = upper_rounded + lower_rounded;
    wire [17:0] metric        = (metric_sum[30:18] != 13'd0) ? METRIC_MAX : metric_sum[17:0];

    wire        stage7_clk;
    reg         valid7;
    reg         last7;
    reg         end7;
    reg         order7;
    reg  [7:0]  label7;
    reg  [17:0] metric7;

    clock_gate u_gate_stage7 (
        .clk         (clk),
        .enable      (reset | valid6 | valid7),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    always @(posedge stage7_clk) begin
        valid7    <= ~reset & valid6;
        last7     <= last6;
        end7      <= end6;
        order7    <= order6;
        label7    <= label6;
        metric7   <= metric;
    end

    // stage 8: running minima
    wire [1:0] minimum_code = order7 ? const1 : const2;
    wire [7:0] label_used   = 8'hFF >> (3'd6 - {minimum_code, 1'b0});

    wire         minimum_clk;
    wire         flag_clk;
    reg  [287:0] minima;
    wire [287:0] minima_next;
    reg          fresh;
    reg          handoff_valid_q;
    reg          handoff_end_q;
    reg          handoff_order_q;

    // Minima m = 2j + b track label bit j at value b. A fresh group starts from all ones.
    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : g_minimum
            wire        bit_set = label7[m / 2];
            wire        hit     = label_used[m / 2] & ((m % 2 == 1) ? bit_set : ~bit_set);
            wire [17:0] current = minima[18 * m +: 18];
            wire        below   = metric7 < current;
            wire        take    = hit & (fresh | below);

            assign minima_next[18 * m +: 18] = take ? metric7 : (current | {18{fresh}});
        end
    endgenerate

    clock_gate u_gate_minimum (
        .clk         (clk),
        .enable      (reset | valid7),
        .test_enable (scan_en),
        .gated_clk   (minimum_clk)
    );

    always @(posedge minimum_clk) begin
        minima <= minima_next;
    end

    clock_gate u_gate_flag (
        .clk         (clk),
        .enable      (reset | valid7 | handoff_valid_q),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    always @(posedge flag_clk) begin
        fresh              <= reset | (valid7 ? last7 : fresh);
        handoff_valid_q    <= ~reset & valid7 & last7;
        handoff_end_q      <= end7;
        handoff_order_q    <= order7;
    end

    assign handoff_valid    = handoff_valid_q;
    assign handoff_end      = handoff_end_q;
    assign handoff_order    = handoff_order_q;
    assign handoff_minima   = minima;

endmodule
