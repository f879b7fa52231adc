// One lane's control stages against a seven-cycle delay of its candidate flags, which reset empties
module lane_stage_check (
    input wire         clk,
    input wire         reset,
    input wire [1:0]   cfg_const1,
    input wire [1:0]   cfg_const2,
    input wire         valid,
    input wire         last,
    input wire         group_end,
    input wire         order,
    input wire [7:0]   point,
    input wire [111:0] params
);

    initial assume (reset);

    candidate_lane u_lane (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .cfg_const1       (cfg_const1),
        .cfg_const2       (cfg_const2),
        .candidate_valid  (valid),
        .candidate_last   (last),
        .candidate_end    (group_end),
        .candidate_order  (order),
        .candidate_point  (point),
        .candidate_params (params),
        .handoff_valid    (),
        .handoff_end      (),
        .handoff_order    (),
        .handoff_minima   ()
    );

    // stage 7, connected by the job script
    (* keep *) wire valid7;
    (* keep *) wire last7;
    (* keep *) wire end7;
    (* keep *) wire order7;

    reg       delayed_valid [1:7];
    reg [2:0] delayed_flags [1:7];
    integer   stage;

    always @(posedge clk) begin
        delayed_valid[1] <= !reset && valid;
        delayed_flags[1] <= {last, group_end, order};
        for (stage = 2; stage <= 7; stage = stage + 1) begin
            delayed_valid[stage] <= !reset && delayed_valid[stage - 1];
            delayed_flags[stage] <= delayed_flags[stage - 1];
        end
    end

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= started | reset;
    end

    wire [2:0] expected_flags = delayed_flags[7];
    wire       valid_match    = valid7 == delayed_valid[7];
    wire       flags_match    = !valid7 || {last7, end7, order7} == expected_flags;

    always @* begin
        if (started) begin
            assert (valid_match);
            assert (flags_match);
        end
    end

endmodule
