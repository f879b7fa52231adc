`include "mimo_params.vh"

// The merge has one path for ordering A (stream 2) and one for ordering B (stream 1). Each takes the
// minimum over the lanes' hand-offs of its current group, in two halves of the lanes and then against a
// carry register, so a group that spans two cycles closes when its end candidate arrives, at most one
// group a cycle. The LLRs are formed two at a time over max(q1, q2) cycles, the same for both paths, so
// ordering A of a cell is always done no later than ordering B, and the cell's 96 bits are offered at once.
module llr_merge #(
    parameter LANES = `MIMO_LANES
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire [1:0]           cfg_const1,
    input  wire [1:0]           cfg_const2,
    input  wire [15:0]          cfg_scale1,
    input  wire [15:0]          cfg_scale2,
    input  wire [LANES-1:0]     handoff_valid,
    input  wire [LANES-1:0]     handoff_end,
    input  wire [LANES-1:0]     handoff_order,
    input  wire [288*LANES-1:0] handoff_minima,
    output wire                 result_valid,
    output wire [95:0]          result_llr
);

    localparam HALF = (LANES + 1) / 2;

    // configuration, copied beside the merge
    wire [1:0]  const1;
    wire [1:0]  const2;
    wire [15:0] scale1;
    wire [15:0] scale2;

    config_copy #(
        .WIDTH(36)
    ) u_config (
        .clk     (clk),
        .scan_en (scan_en),
        .value   ({cfg_scale2, cfg_scale1, cfg_const2, cfg_const1}),
        .copy    ({scale2, scale1, const2, const1})
    );

    // Both paths form LLR pairs for max(q1, q2) cycles.
    wire [1:0] last_pair = (const1 > const2) ? const1 : const2;

    // Three-way minimum of the inputs that are valid, with all comparisons side by side. Validity enters
    // the select terms only, so no input word needs forcing to all ones. With none valid the result is 0.
    function [17:0] minimum_of_three;
        input [17:0] first;
        input        first_valid;
        input [17:0] second;
        input        second_valid;
        input [17:0] third;
        input        third_valid;
        reg          second_below_first;
        reg          third_below_first;
        reg          third_below_second;
        reg          pick_first;
        reg          pick_second;
        reg          pick_third;
        begin
            second_below_first = second < first;
            third_below_first  = third < first;
            third_below_second = third < second;
            pick_first         = first_valid & (~second_valid | ~second_below_first) & (~third_valid | ~third_below_first);
            pick_second        = second_valid & (~first_valid | second_below_first) & (~third_valid | ~third_below_second);
            pick_third         = third_valid & (~first_valid | third_below_first) & (~second_valid | third_below_second);
            minimum_of_three   = ({18{pick_first}} & first)
                               | ({18{pick_second}} & second)
                               | ({18{pick_third}} & third);
        end
    endfunction

    // sixteen minima at once
    function [287:0] minima_of_three;
        input [287:0] first;
        input         first_valid;
        input [287:0] second;
        input         second_valid;
        input [287:0] third;
        input         third_valid;
        integer       m;
        begin
            for (m = 0; m < 16; m = m + 1)
                minima_of_three[18 * m +: 18] = minimum_of_three(first[18 * m +: 18], first_valid,
                                                                 second[18 * m +: 18], second_valid,
                                                                 third[18 * m +: 18], third_valid);
        end
    endfunction

    // Product bits from 2^15 up, rounded half up to 2^16 and saturated to 6 bits. Adding the lowest bit to
    // the halved value is (x + 1) >> 1 without the overflow of x + 1.
    function [5:0] llr_round;
        input [19:0] product_high;
        reg   [18:0] rounded;
        reg          over;
        reg          under;
        begin
            rounded   = product_high[19:1] + {18'd0, product_high[0]};
            over      = ~rounded[18] & (rounded[17:5] != 13'h0000);
            under     = rounded[18] & (rounded[17:5] != 13'h1FFF);
            llr_round = over ? 6'd31 : (under ? 6'd32 : rounded[5:0]);
        end
    endfunction

    // LLRs clamped to [-31, +31]. Rounding still gives -32, which has no positive twin, and each LLR
    // register loads -31 in its place. The clamp sits at the registers because release 3.1 makes it as a
    // metal-only patch there: the synthesized merge keeps no rounded value of its own for one of the
    // four rounding instances.
    function [47:0] symmetric;
        input [47:0] llrs;
        integer field;
        begin
            symmetric = llrs;
            for (field = 0; field < 8; field = field + 1)
                if (llrs[6 * field +: 6] == 6'b100000)
                    symmetric[6 * field] = 1'b1;
        end
    endfunction

    wire [95:0] path_llr;
    wire [1:0]  path_done;

    genvar path;
    genvar lane;
    generate
        for (path = 0; path < 2; path = path + 1) begin : g_path
            wire [1:0]  code  = (path == 1) ? const1 : const2;
            wire [15:0] scale = (path == 1) ? scale1 : scale2;

            // Every hand-off of this path in a cycle belongs to one group. A window never reaches from the
            // end of one group of a path into the next group of that path: a whole group of the other
            // ordering (four candidates or more) lies between them, and a window of six lanes starts at an
            // even point of a cell while groups end at odd ones.
            wire [LANES-1:0] current = handoff_valid & (path == 1 ? handoff_order : ~handoff_order);
            wire [287:0]     minima [0:LANES-1];

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                assign minima[lane] = handoff_minima[288 * lane +: 288];
            end

            wire any_current = |current;
            wire close       = |(current & handoff_end);

            // halves of the lanes: 2 + 1, 2 + 2, 3 + 2 or 3 + 3
            wire [287:0] half_low;
            wire [287:0] half_high;
            wire         half_low_valid  = |current[HALF-1:0];
            wire         half_high_valid = |current[LANES-1:HALF];

            if (HALF == 3) begin : g_low3
                assign half_low = minima_of_three(minima[0], current[0], minima[1], current[1], minima[2], current[2]);
            end else begin : g_low2
                assign half_low = minima_of_three(minima[0], current[0], minima[1], current[1], {288{1'b0}}, 1'b0);
            end

            if (LANES - HALF == 3) begin : g_high3
                assign half_high = minima_of_three(minima[HALF], current[HALF], minima[HALF + 1], current[HALF + 1],
                                                   minima[HALF + 2], current[HALF + 2]);
            end else if (LANES - HALF == 2) begin : g_high2
                assign half_high = minima_of_three(minima[HALF], current[HALF], minima[HALF + 1], current[HALF + 1],
                                                   {288{1'b0}}, 1'b0);
            end else begin : g_high1
                assign half_high = minima[HALF];
            end

            // first merge stage
            wire         part_clk;
            wire         part_flag_clk;
            reg  [287:0] part_low;
            reg  [287:0] part_high;
            reg          part_low_valid;
            reg          part_high_valid;
            reg          part_close;
            wire         part_valid = part_low_valid | part_high_valid;

            clock_gate u_gate_part (
                .clk         (clk),
                .enable      (reset | any_current),
                .test_enable (scan_en),
                .gated_clk   (part_clk)
            );

            always @(posedge part_clk) begin
                part_low  <= half_low;
                part_high <= half_high;
            end

            clock_gate u_gate_part_flag (
                .clk         (clk),
                .enable      (reset | any_current | part_valid),
                .test_enable (scan_en),
                .gated_clk   (part_flag_clk)
            );

            always @(posedge part_flag_clk) begin
                part_low_valid  <= ~reset & half_low_valid;
                part_high_valid <= ~reset & half_high_valid;
                part_close      <= ~reset & close;
            end

            // carry stage: one three-way minimum in the loop
            wire         carry_clk;
            wire         carry_flag_clk;
            reg  [287:0] carry;
            reg          carry_valid;
            reg          closed;

            wire [287:0] carry_next = minima_of_three(carry, carry_valid, part_low, part_low_valid,
                                                      part_high, part_high_valid);

            clock_gate u_gate_carry (
                .clk         (clk),
                .enable      (reset | part_valid),
                .test_enable (scan_en),
                .gated_clk   (carry_clk)
            );

            always @(posedge carry_clk) begin
                carry <= carry_next;
            end

            // After a close the carry holds the group's minima for one cycle, while the next group starts.
            clock_gate u_gate_carry_flag (
                .clk         (clk),
                .enable      (reset | part_valid | closed),
                .test_enable (scan_en),
                .gated_clk   (carry_flag_clk)
            );

            always @(posedge carry_flag_clk) begin
                carry_valid <= ~reset & ~part_close & (carry_valid | part_valid);
                closed      <= ~reset & part_close;
            end

            // hypothesis differences
            wire         difference_clk;
            reg  [151:0] difference;
            integer      bit_index;
            reg  [151:0] difference_next;

            always @(*) begin
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    difference_next[19 * bit_index +: 19] = {1'b0, carry[36 * bit_index + 18 +: 18]} - {1'b0, carry[36 * bit_index +: 18]};
            end

            clock_gate u_gate_difference (
                .clk         (clk),
                .enable      (reset | closed),
                .test_enable (scan_en),
                .gated_clk   (difference_clk)
            );

            always @(posedge difference_clk) begin
                difference <= difference_next;
            end

            // scale products, one LLR pair a cycle; the pair is picked into an operand register first,
            // so that the multiplier has a cycle of its own
            wire         pair_clk;
            wire         operand_clk;
            wire         product_clk;
            reg          pair_active;
            reg  [1:0]   pair;
            reg          operand_valid;
            reg  [1:0]   operand_pair;
            reg          operand_zero;
            reg  [18:0]  operand_even;
            reg  [18:0]  operand_odd;
            reg  [19:0]  product_even;
            reg  [19:0]  product_odd;
            reg          round_valid;
            reg  [1:0]   round_pair;
            reg          round_zero;

            wire [37:0]        pair_difference = difference[38 * pair +: 38];
            wire signed [18:0] factor_even     = operand_even;
            wire signed [18:0] factor_odd      = operand_odd;
            wire signed [16:0] factor_scale    = {1'b0, scale};
            wire signed [34:0] scaled_even     = factor_even * factor_scale;
            wire signed [34:0] scaled_odd      = factor_odd * factor_scale;

            clock_gate u_gate_pair (
                .clk         (clk),
                .enable      (reset | closed | pair_active | operand_valid | round_valid),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                pair_active   <= ~reset & (closed | (pair_active & (pair != last_pair)));
                pair          <= closed ? 2'd0 : pair + 2'd1;
                operand_valid <= ~reset & pair_active;
                operand_pair  <= pair;
                operand_zero  <= pair > code;
                round_valid   <= ~reset & operand_valid;
                round_pair    <= operand_pair;
                round_zero    <= operand_zero;
            end

            clock_gate u_gate_operand (
                .clk         (clk),
                .enable      (reset | pair_active),
                .test_enable (scan_en),
                .gated_clk   (operand_clk)
            );

            always @(posedge operand_clk) begin
                operand_even <= pair_difference[18:0];
                operand_odd  <= pair_difference[37:19];
            end

            clock_gate u_gate_product (
                .clk         (clk),
                .enable      (reset | operand_valid),
                .test_enable (scan_en),
                .gated_clk   (product_clk)
            );

            always @(posedge product_clk) begin
                product_even <= scaled_even[34:15];
                product_odd  <= scaled_odd[34:15];
            end

            // LLR pairs; pair 0 clears the rest, which stay zero beyond 2q
            wire        llr_clk;
            wire        done_clk;
            reg  [47:0] llr;
            reg         done;
            wire [11:0] llr_pair = round_zero ? 12'd0 : {llr_round(product_odd), llr_round(product_even)};
            reg  [47:0] llr_next;
            integer     slot;

            always @(*) begin
                for (slot = 0; slot < 4; slot = slot + 1)
                    llr_next[12 * slot +: 12] = (round_pair == slot[1:0]) ? llr_pair : ((round_pair == 2'd0) ? 12'd0 : llr[12 * slot +: 12]);
            end

            clock_gate u_gate_llr (
                .clk         (clk),
                .enable      (reset | round_valid),
                .test_enable (scan_en),
                .gated_clk   (llr_clk)
            );

            always @(posedge llr_clk) begin
                llr <= symmetric(llr_next);
            end

            clock_gate u_gate_done (
                .clk         (clk),
                .enable      (reset | round_valid | done),
                .test_enable (scan_en),
                .gated_clk   (done_clk)
            );

            always @(posedge done_clk) begin
                done <= ~reset & round_valid & (round_pair == last_pair);
            end

            assign path_llr[48 * path +: 48] = llr;
            assign path_done[path] = done;
        end
    endgenerate

    // Ordering A of a cell finishes with or before its ordering B, and ordering A of the next cell finishes
    // with or after it, so one held A word is enough.
    wire        hold_clk;
    reg  [47:0] held_a;
    reg         held_valid;
    wire        direct_a = path_done[1] & ~held_valid;
    wire        hold_a   = path_done[0] & ~direct_a;

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (reset | path_done[0] | path_done[1]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_a     <= path_llr[47:0];
        held_valid <= ~reset & (hold_a | (held_valid & ~path_done[1]));
    end

    assign result_valid = path_done[1];
    assign result_llr   = {(held_valid ? held_a : path_llr[47:0]), path_llr[95:48]};

endmodule
