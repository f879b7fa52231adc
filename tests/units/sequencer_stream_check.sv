// The sequencer at three lanes beside its mutant, which holds lane 1's last flag at 1 (or, with WRONG, a
// copy that holds it at 0). Both output streams must keep the hand-off rules. Group numbers follow the
// sequencer's state, which the job script connects here.
module sequencer_stream_check (
    input wire       clk,
    input wire       reset,
    input wire [1:0] cfg_const1,
    input wire [1:0] cfg_const2,
    input wire       queue_valid,
    input wire       result_room
);

    localparam LANES = 3;

    initial assume (reset);

    // The constellations change only while the block is empty, and every empty state is reached again
    // with the new codes, so one pair a run covers the changes too.
    always @(posedge clk) begin
        assume ($stable({cfg_const1, cfg_const2}));
    end

    // sequencers
    wire [LANES-1:0]     valid_original;
    wire [LANES-1:0]     last_original;
    wire [LANES-1:0]     end_original;
    wire [LANES-1:0]     order_original;
    wire [8*LANES-1:0]   point_original;
    wire [112*LANES-1:0] params_original;
    wire                 pop_original;

    wire [LANES-1:0]     valid_mutant;
    wire [LANES-1:0]     last_mutant;
    wire [LANES-1:0]     end_mutant;
    wire [LANES-1:0]     order_mutant;
    wire [8*LANES-1:0]   point_mutant;
    wire [112*LANES-1:0] params_mutant;
    wire                 pop_mutant;

    candidate_sequencer #(
        .LANES (LANES)
    ) u_sequencer_original (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .cfg_const1     (cfg_const1),
        .cfg_const2     (cfg_const2),
        .queue_valid    (queue_valid),
        .queue_pop      (pop_original),
        .queue_params_a (112'd0),
        .queue_params_b (112'd0),
        .result_room    (result_room),
        .lane_valid     (valid_original),
        .lane_last      (last_original),
        .lane_end       (end_original),
        .lane_order     (order_original),
        .lane_point     (point_original),
        .lane_params    (params_original)
    );

`ifdef WRONG
    candidate_sequencer_wrong #(
`else
    candidate_sequencer_mutant #(
`endif
        .LANES (LANES)
    ) u_sequencer_mutant (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .cfg_const1     (cfg_const1),
        .cfg_const2     (cfg_const2),
        .queue_valid    (queue_valid),
        .queue_pop      (pop_mutant),
        .queue_params_a (112'd0),
        .queue_params_b (112'd0),
        .result_room    (result_room),
        .lane_valid     (valid_mutant),
        .lane_last      (last_mutant),
        .lane_end       (end_mutant),
        .lane_order     (order_mutant),
        .lane_point     (point_mutant),
        .lane_params    (params_mutant)
    );

    // sequencer state, connected by the job script
    (* keep *) wire             advance;
    (* keep *) wire             stay;
    (* keep *) wire             into_next;
    (* keep *) wire [LANES-1:0] in_current;
    (* keep *) wire [LANES-1:0] in_next;

    // Group numbers: after reset the sequencer stands at the end of a group B, numbered 3, so that the
    // first group A is 0.
    reg [1:0] current_group = 2'd3;

    always @(posedge clk) begin
        if (reset)
            current_group <= 2'd3;
        else if (advance && !stay)
            current_group <= current_group + (into_next ? 2'd1 : 2'd2);
    end

    // each candidate's group, registered beside the sequencer's outputs
    reg [5:0] output_group;
    integer   k;

    always @(posedge clk) begin
        for (k = 0; k < LANES; k = k + 1)
            output_group[2 * k +: 2] <= current_group + (in_current[k] ? 2'd0 : (in_next[k] ? 2'd1 : 2'd2));
    end

    handoff_rules #(
        .ASSUME (0)
    ) u_rules_original (
        .clk       (clk),
        .reset     (reset),
        .valid     (valid_original),
        .last      (last_original),
        .group_end (end_original),
        .order     (order_original),
        .group     (output_group)
    );

    handoff_rules #(
        .ASSUME (0)
    ) u_rules_mutant (
        .clk       (clk),
        .reset     (reset),
        .valid     (valid_mutant),
        .last      (last_mutant),
        .group_end (end_mutant),
        .order     (order_mutant),
        .group     (output_group)
    );

    // Apart from lane 1's last flag the two sequencers give the same candidates.
    wire [8*LANES-1:0] point_mask = {{8{valid_original[2]}}, {8{valid_original[1]}}, {8{valid_original[0]}}};
    wire [LANES-1:0]   flag_mask  = valid_original & 3'b101;

    always @* begin
        if (!reset) begin
            assert (valid_original == valid_mutant);
            assert ((end_original & valid_original) == (end_mutant & valid_original));
            assert ((order_original & valid_original) == (order_mutant & valid_original));
            assert ((point_original & point_mask) == (point_mutant & point_mask));
            assert ((last_original & flag_mask) == (last_mutant & flag_mask));
        end
    end

endmodule
