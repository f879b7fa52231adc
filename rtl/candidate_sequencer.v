`include "mimo_params.vh"

// The sequencer issues LANES candidates a cycle as one stream over the groups (cell 0 A, cell 0 B,
// cell 1 A, ...), candidate g going to lane g mod LANES, with no gap between groups or cells. Its state is
// the current group, the next point in it and the points left. A cycle's window can reach two groups past
// the current one when groups are small, so each lane decodes which of the three it falls in and takes
// that group's parameters from the current cell or from the queue head. A cell is taken from the queue,
// and so enters the lanes, only in a cycle that issues its first candidates with room for its result.
module candidate_sequencer #(
    parameter LANES = `MIMO_LANES
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire [1:0]             cfg_const1,
    input  wire [1:0]             cfg_const2,
    input  wire                   queue_valid,
    output wire                   queue_pop,
    input  wire [111:0]           queue_params_a,
    input  wire [111:0]           queue_params_b,
    input  wire                   result_room,
    output wire [LANES-1:0]       lane_valid,
    output wire [LANES-1:0]       lane_last,
    output wire [LANES-1:0]       lane_end,
    output wire [LANES-1:0]       lane_order,
    output wire [8*LANES-1:0]     lane_point,
    output wire [112*LANES-1:0]   lane_params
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


    localparam [2:0] LANE_COUNT = LANES;

    // group sizes: ordering A enumerates stream 2, ordering B stream 1
    wire [8:0] size_a = 9'd4 << {const2, 1'b0};
    wire [8:0] size_b = 9'd4 << {const1, 1'b0};

    wire         state_clk;
    wire         slot_clk;
    reg          group_order;
    reg  [7:0]   position;
    reg  [8:0]   remaining;
    reg  [2:0]   start_lane;
    reg  [111:0] slot_params_a;
    reg  [111:0] slot_params_b;

    // The group after the current one has the other ordering, the one after that the same again.
    wire       order_b        = group_order;
    wire [8:0] size_current   = order_b ? size_b : size_a;
    wire [8:0] size_next      = order_b ? size_a : size_b;
    wire       next_small     = (LANES > 4) & (size_next == 9'd4);
    wire       cell_available = queue_valid & result_room;
    wire       next_available = ~order_b | cell_available;
    wire [9:0] reach_next     = {1'b0, remaining} + {1'b0, size_next};

    // candidates issued this cycle
    reg [2:0] count;

    always @(*) begin
        if (~next_available)
            count = (remaining < {6'd0, LANE_COUNT}) ? remaining[2:0] : LANE_COUNT;
        else if (~cell_available)
            count = (reach_next < {7'd0, LANE_COUNT}) ? reach_next[2:0] : LANE_COUNT;
        else
            count = LANE_COUNT;
    end

    wire       advance     = count != 3'd0;
    wire       stay        = {6'd0, count} <= remaining;
    wire [2:0] over        = count - remaining[2:0];
    wire       into_next   = ~stay & (~next_small | (over <= 3'd4));
    wire [2:0] over_next   = over - 3'd4;
    wire       take_cell   = order_b ? ~stay : ({7'd0, count} > reach_next);
    wire [3:0] start_sum   = {1'b0, start_lane} + {1'b0, count};
    wire [2:0] start_next  = (start_sum >= {1'b0, LANE_COUNT}) ? start_sum[2:0] - LANE_COUNT : start_sum[2:0];

    assign queue_pop = cell_available & take_cell;

    reg       group_order_next;
    reg [7:0] position_next;
    reg [8:0] remaining_next;

    always @(*) begin
        if (stay) begin
            group_order_next    = group_order;
            position_next       = position + {5'd0, count};
            remaining_next      = remaining - {6'd0, count};
        end else if (into_next) begin
            group_order_next    = ~group_order;
            position_next       = {5'd0, over};
            remaining_next      = size_next - {6'd0, over};
        end else begin
            group_order_next    = group_order;
            position_next       = {5'd0, over_next};
            remaining_next      = size_current - {6'd0, over_next};
        end
    end

    // group state
    clock_gate u_gate_state (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    // After reset the stream stands at the end of a group B, so the first group is an A.
    always @(posedge state_clk) begin
        group_order    <= reset | group_order_next;
        position       <= reset ? 8'd0 : position_next;
        remaining      <= reset ? 9'd0 : remaining_next;
        start_lane     <= reset ? 3'd0 : start_next;
    end

    // current cell
    clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (reset | queue_pop),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        slot_params_a <= queue_params_a;
        slot_params_b <= queue_params_b;
    end

    // lane decode and output registers
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [2:0] LANE_INDEX = lane;

            wire [2:0] offset     = (LANE_INDEX >= start_lane) ? (LANE_INDEX - start_lane)
                                                               : (LANE_INDEX + LANE_COUNT - start_lane);
            wire       in_current = {6'd0, offset} < remaining;
            wire [2:0] beyond     = offset - remaining[2:0];
            wire       in_next    = ~in_current & (~next_small | ~beyond[2]);
            wire       in_after   = ~in_current & ~in_next;

            wire [7:0] point = in_current ? (position + {5'd0, offset})
                                          : (in_next ? {5'd0, beyond} : {6'd0, beyond[1:0]});
            wire [8:0] size  = in_next ? size_next : size_current;

            wire       valid_next    = in_current | (in_next & next_available) | (in_after & cell_available);
            wire       last_next     = ({1'b0, point} + {6'd0, LANE_COUNT}) >= size;
            wire       end_next      = {1'b0, point} == (size - 9'd1);
            wire       order_lane    = group_order ^ in_next;

            // parameter source: current cell or queue head, ordering A or B
            wire use_slot_a = in_current & ~order_b;
            wire use_slot_b = (in_current & order_b) | (in_next & ~order_b);
            wire use_head_a = (in_next & order_b) | (in_after & ~order_b);
            wire use_head_b = in_after & order_b;

            wire [111:0] params_next = ({112{use_slot_a}} & slot_params_a)
                                     | ({112{use_slot_b}} & slot_params_b)
                                     | ({112{use_head_a}} & queue_params_a)
                                     | ({112{use_head_b}} & queue_params_b);

            wire         output_clk;
            reg          valid_q;
            reg          last_q;
            reg          end_q;
            reg          order_q;
            reg  [7:0]   point_q;
            reg  [111:0] params_q;

            clock_gate u_gate_output (
                .clk         (clk),
                .enable      (reset | valid_next | valid_q),
                .test_enable (scan_en),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk) begin
                valid_q    <= ~reset & valid_next;
                last_q     <= last_next;
                end_q      <= end_next;
                order_q    <= order_lane;
                point_q    <= point;
                params_q   <= params_next;
            end

            assign lane_valid[lane]               = valid_q;
            assign lane_last[lane]                = last_q;
            assign lane_end[lane]                 = end_q;
            assign lane_order[lane]               = order_q;
            assign lane_point[8 * lane +: 8]      = point_q;
            assign lane_params[112 * lane +: 112] = params_q;
        end
    endgenerate

endmodule
