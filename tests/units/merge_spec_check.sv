// The last stage of three lanes and the merge on a free candidate stream that keeps the hand-off rules,
// in place of the lanes' stage 7 registers. A last flag may also stand on a candidate that is not its
// lane's final one of the group, as mutant 109 gives lane 1. Each merge path must then close every group
// exactly three cycles after its end candidate, with the minima over all of the group's candidates.
// Minima 0 and 1 (label bit 0) are checked, and a metric is either 0 or all ones.
module merge_spec_check (
    input wire       clk,
    input wire       reset,
    input wire [1:0] cfg_const1,
    input wire [1:0] cfg_const2,
    input wire [2:0] valid,
    input wire [2:0] last,
    input wire [2:0] group_end,
    input wire [5:0] group,
    input wire [2:0] metric_top,
    input wire [7:0] label_0,
    input wire [7:0] label_1,
    input wire [7:0] label_2
);

    localparam LANES = 3;
    localparam [17:0] TOP = 18'h3FFFF;

    initial assume (reset);

    always @(posedge clk) begin
        assume ($stable({cfg_const1, cfg_const2}));
    end

    handoff_rules #(
        .ASSUME (1)
    ) u_rules (
        .clk       (clk),
        .reset     (reset),
        .valid     (valid),
        .last      (last),
        .group_end (group_end),
        .order     ({group[4], group[2], group[0]}),
        .group     (group)
    );

    // The lanes' stage 7 registers are cut points, held here to the stream.
    wire [2:0]  order = {group[4], group[2], group[0]};
    wire [17:0] metric_0 = {18{metric_top[0]}};
    wire [17:0] metric_1 = {18{metric_top[1]}};
    wire [17:0] metric_2 = {18{metric_top[2]}};

    (* keep *) wire [2:0]  stage_valid;
    (* keep *) wire [2:0]  stage_last;
    (* keep *) wire [2:0]  stage_end;
    (* keep *) wire [2:0]  stage_order;
    (* keep *) wire [7:0]  stage_label_0;
    (* keep *) wire [7:0]  stage_label_1;
    (* keep *) wire [7:0]  stage_label_2;
    (* keep *) wire [17:0] stage_metric_0;
    (* keep *) wire [17:0] stage_metric_1;
    (* keep *) wire [17:0] stage_metric_2;

    always @* begin
        assume (stage_valid == valid && stage_last == last && stage_end == group_end && stage_order == order);
        assume (stage_label_0 == label_0 && stage_label_1 == label_1 && stage_label_2 == label_2);
        assume (stage_metric_0 == metric_0 && stage_metric_1 == metric_1 && stage_metric_2 == metric_2);
    end

    wire [17:0] metric [0:2];
    wire [7:0]  label [0:2];

    assign metric[0] = metric_0;
    assign metric[1] = metric_1;
    assign metric[2] = metric_2;
    assign label[0]  = label_0;
    assign label[1]  = label_1;
    assign label[2]  = label_2;

    // lanes and merge
    wire [LANES-1:0]     handoff_valid;
    wire [LANES-1:0]     handoff_end;
    wire [LANES-1:0]     handoff_order;
    wire [288*LANES-1:0] handoff_minima;
    wire                 result_valid;
    wire [95:0]          result_llr;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            candidate_lane u_lane (
                .clk              (clk),
                .reset            (reset),
                .scan_en          (1'b0),
                .cfg_const1       (cfg_const1),
                .cfg_const2       (cfg_const2),
                .candidate_valid  (1'b0),
                .candidate_last   (1'b0),
                .candidate_end    (1'b0),
                .candidate_order  (1'b0),
                .candidate_point  (8'd0),
                .candidate_params (112'd0),
                .handoff_valid    (handoff_valid[lane]),
                .handoff_end      (handoff_end[lane]),
                .handoff_order    (handoff_order[lane]),
                .handoff_minima   (handoff_minima[288 * lane +: 288])
            );
        end
    endgenerate

    llr_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .cfg_const1     (cfg_const1),
        .cfg_const2     (cfg_const2),
        .cfg_scale1     (16'd0),
        .cfg_scale2     (16'd0),
        .handoff_valid  (handoff_valid),
        .handoff_end    (handoff_end),
        .handoff_order  (handoff_order),
        .handoff_minima (handoff_minima),
        .result_valid   (result_valid),
        .result_llr     (result_llr)
    );

    // merge state of both paths, connected by the job script
    (* keep *) wire [1:0] closed;
    (* keep *) wire [1:0] pair_active;
    wire [287:0]          carry_a;
    wire [287:0]          carry_b;
    wire [151:0]          difference_a;
    wire [151:0]          difference_b;

    // reference: the minima of every group so far, by group number modulo 4
    function [17:0] smaller;
        input [17:0] first;
        input [17:0] second;
        begin
            smaller = (second < first) ? second : first;
        end
    endfunction

    reg  [35:0] group_minima [0:3];
    reg  [1:0]  head = 2'd0;
    reg  [35:0] group_next [0:3];
    wire        head_ends = |(valid & group_end);
    integer     n;
    integer     k;

    always @* begin
        for (n = 0; n < 4; n = n + 1) begin
            group_next[n] = group_minima[n];
            for (k = 0; k < LANES; k = k + 1) begin
                if (valid[k] && group[2 * k +: 2] == n) begin
                    if (!label[k][0])
                        group_next[n][17:0] = smaller(group_next[n][17:0], metric[k]);
                    else
                        group_next[n][35:18] = smaller(group_next[n][35:18], metric[k]);
                end
            end
        end
    end

    // expected closes, three cycles after the end candidate
    reg        expect_valid [1:3];
    reg        expect_path [1:3];
    reg [35:0] expect_minima [1:3];
    reg [35:0] closed_minima [0:1];
    integer    stage;

    // The reference starts from zero like the lanes' and the merge's data registers (see the job).
    initial begin
        for (n = 0; n < 4; n = n + 1)
            group_minima[n] = 36'd0;
        for (stage = 1; stage <= 3; stage = stage + 1)
            expect_minima[stage] = 36'd0;
        closed_minima[0] = 36'd0;
        closed_minima[1] = 36'd0;
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 2'd0;
            for (n = 0; n < 4; n = n + 1)
                group_minima[n] <= {TOP, TOP};
            for (stage = 1; stage <= 3; stage = stage + 1)
                expect_valid[stage] <= 1'b0;
        end else begin
            for (n = 0; n < 4; n = n + 1)
                group_minima[n] <= (head_ends && head == n) ? {TOP, TOP} : group_next[n];
            head             <= head + {1'b0, head_ends};
            expect_valid[1]  <= head_ends;
            expect_path[1]   <= head[0];
            expect_minima[1] <= group_next[head];
            for (stage = 2; stage <= 3; stage = stage + 1) begin
                expect_valid[stage]  <= expect_valid[stage - 1];
                expect_path[stage]   <= expect_path[stage - 1];
                expect_minima[stage] <= expect_minima[stage - 1];
            end
        end
        if (expect_valid[3])
            closed_minima[expect_path[3]] <= expect_minima[3];
    end

    // checks from the first edge in reset on
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= started | reset;
    end

    wire [35:0] expected      = expect_minima[3];
    wire [1:0]  expecting     = {expect_valid[3] && expect_path[3], expect_valid[3] && !expect_path[3]};
    wire [35:0] closed_a      = closed_minima[0];
    wire [35:0] closed_b      = closed_minima[1];
    wire [18:0] expected_a    = {1'b0, closed_a[35:18]} - {1'b0, closed_a[17:0]};
    wire [18:0] expected_b    = {1'b0, closed_b[35:18]} - {1'b0, closed_b[17:0]};
    wire        closes_match  = closed == expecting;
    wire        carry_a_match = !closed[0] || carry_a[35:0] == expected;
    wire        carry_b_match = !closed[1] || carry_b[35:0] == expected;
    wire        difference_a_match = !pair_active[0] || difference_a[18:0] == expected_a;
    wire        difference_b_match = !pair_active[1] || difference_b[18:0] == expected_b;

    always @* begin
        if (started) begin
            assert (closes_match);
            assert (carry_a_match);
            assert (carry_b_match);
            assert (difference_a_match);
            assert (difference_b_match);
        end
    end

`ifdef REACH
    // a group A whose lane 1 candidates carried two last flags, closed with minimum 0 at 0
    reg [1:0] lane1_parts [0:3];
    reg [1:0] closing_parts [1:3];

    initial begin
        for (n = 0; n < 4; n = n + 1)
            lane1_parts[n] = 2'd0;
    end

    wire [1:0] head_parts = lane1_parts[head] + {1'b0, valid[1] && last[1] && group[3:2] == head};

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            if (reset || (head_ends && head == n))
                lane1_parts[n] <= 2'd0;
            else if (valid[1] && last[1] && group[3:2] == n && lane1_parts[n] != 2'd3)
                lane1_parts[n] <= lane1_parts[n] + 2'd1;
        end
        closing_parts[1] <= head_parts;
        closing_parts[2] <= closing_parts[1];
        closing_parts[3] <= closing_parts[2];
    end

    wire [1:0] parts_at_close = closing_parts[3];

    always @* begin
        cover (started && !reset && closed[0] && parts_at_close >= 2'd2 && carry_a[17:0] == 18'd0);
    end
`endif

endmodule
