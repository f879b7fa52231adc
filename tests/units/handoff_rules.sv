// Rules of a candidate stream for three lanes, asserted on the sequencer's outputs and assumed where the
// lanes' last stage takes a free stream. Each candidate carries a group number modulo 4 that the RTL does
// not have, and its ordering is the number's low bit.
module handoff_rules #(
    parameter ASSUME = 0
) (
    input wire       clk,
    input wire       reset,
    input wire [2:0] valid,
    input wire [2:0] last,
    input wire [2:0] group_end,
    input wire [2:0] order,
    input wire [5:0] group
);

    // oldest group not yet ended, and each lane's group while its last flag is owed
    reg [1:0] head = 2'd0;
    reg [2:0] owed = 3'd0;
    reg [5:0] owed_group = 6'd0;

    wire [1:0] head_next_group = head + 2'd1;
    wire [2:0] in_head;
    wire [2:0] in_next;
    wire [2:0] owed_after;
    wire [5:0] owed_group_after;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            wire [1:0] tag = group[2 * lane +: 2];

            assign in_head[lane]                  = valid[lane] && tag == head;
            assign in_next[lane]                  = valid[lane] && tag == head_next_group;
            assign owed_after[lane]               = valid[lane] ? !last[lane] : owed[lane];
            assign owed_group_after[2 * lane +: 2] = valid[lane] ? tag : owed_group[2 * lane +: 2];
        end
    endgenerate

    wire [2:0] ends      = valid & group_end;
    wire       head_ends = |ends;

    // rules of one cycle
    reg [2:0] rule_order;
    reg [2:0] rule_window;
    reg [2:0] rule_end;
    reg [2:0] rule_owed;
    reg [2:0] rule_closed_owed;
    reg       rule_one_end;
    reg       rule_next_after_end;
    integer   k;

    always @* begin
        for (k = 0; k < 3; k = k + 1) begin
            rule_order[k]       = !valid[k] || order[k] == group[2 * k];
            rule_window[k]      = !valid[k] || in_head[k] || in_next[k];
            rule_end[k]         = !(valid[k] && group_end[k]) || (in_head[k] && last[k]);
            rule_owed[k]        = !(valid[k] && owed[k]) || group[2 * k +: 2] == owed_group[2 * k +: 2];
            rule_closed_owed[k] = !head_ends || !owed_after[k] || owed_group_after[2 * k +: 2] != head;
        end
        rule_one_end        = !(ends[0] && ends[1]) && !(ends[0] && ends[2]) && !(ends[1] && ends[2]);
        rule_next_after_end = !(|in_next) || head_ends;
    end

    wire rules_hold = reset || (&rule_order && &rule_window && &rule_end && &rule_owed && &rule_closed_owed
                                && rule_one_end && rule_next_after_end);

    generate
        if (ASSUME) begin : g_assume
            always @* assume (rules_hold);
        end else begin : g_assert
            always @* assert (rules_hold);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            head  <= 2'd0;
            owed  <= 3'd0;
        end else begin
            head       <= head + {1'b0, head_ends};
            owed       <= owed_after;
            owed_group <= owed_group_after;
        end
    end

endmodule
