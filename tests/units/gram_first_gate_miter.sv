// The Gram unit beside its mutant without the reset term in u_gate_first's enable, on the same inputs.
// The preprocessor gives a receive path 1 half only at the advancing edge right after the path 0 half
// of the same cell, which is assumed here unless UNPAIRED is defined. The outputs must then agree once
// the first cell after a reset has loaded them.
module gram_first_gate_miter (
    input wire               reset,
    input wire               advance,
    input wire               valid_in,
    input wire               half_in,
    input wire signed [11:0] stream1_i,
    input wire signed [11:0] stream1_q,
    input wire signed [11:0] stream2_i,
    input wire signed [11:0] stream2_q,
    input wire signed [11:0] received_i,
    input wire signed [11:0] received_q
);

    // clock and input timing
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // Inputs change only with the falling clock, so every edge sees settled values.
    always @($global_clock) begin
        if (!$fell(clk)) begin
            assume ($stable({reset, advance, valid_in, half_in, stream1_i, stream1_q, stream2_i, stream2_q,
                             received_i, received_q}));
        end
    end

    initial assume (reset);

    // order of the halves
    reg path0_before = 1'b0;
    reg seen_valid = 1'b0;
    reg seen_half = 1'b0;
    reg loaded = 1'b0;

    always @(posedge clk) begin
        if (reset | advance) begin
            seen_valid <= !reset && valid_in;
            seen_half  <= half_in;
        end
        if (reset) begin
            path0_before <= 1'b0;
        end else if (advance) begin
            path0_before <= valid_in && !half_in;
        end
        if (reset) begin
            loaded <= 1'b0;
        end else if (advance && seen_valid && seen_half) begin
            loaded <= 1'b1;
        end
    end

    // The inputs are checked while the clock is low, before path0_before moves on at the edge.
`ifndef UNPAIRED
    always @* begin
        if (!clk && advance && valid_in && half_in) begin
            assume (path0_before);
        end
    end
`endif

    // both units
    wire        [24:0] g00_original;
    wire        [24:0] g11_original;
    wire signed [25:0] g01_i_original;
    wire signed [25:0] g01_q_original;
    wire signed [25:0] z0_i_original;
    wire signed [25:0] z0_q_original;
    wire signed [25:0] z1_i_original;
    wire signed [25:0] z1_q_original;

    wire        [24:0] g00_mutant;
    wire        [24:0] g11_mutant;
    wire signed [25:0] g01_i_mutant;
    wire signed [25:0] g01_q_mutant;
    wire signed [25:0] z0_i_mutant;
    wire signed [25:0] z0_q_mutant;
    wire signed [25:0] z1_i_mutant;
    wire signed [25:0] z1_q_mutant;

    gram_matrix u_original (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (1'b0),
        .advance    (advance),
        .valid_in   (valid_in),
        .half_in    (half_in),
        .stream1_i  (stream1_i),
        .stream1_q  (stream1_q),
        .stream2_i  (stream2_i),
        .stream2_q  (stream2_q),
        .received_i (received_i),
        .received_q (received_q),
        .g00        (g00_original),
        .g11        (g11_original),
        .g01_i      (g01_i_original),
        .g01_q      (g01_q_original),
        .z0_i       (z0_i_original),
        .z0_q       (z0_q_original),
        .z1_i       (z1_i_original),
        .z1_q       (z1_q_original)
    );

    gram_matrix_mutant u_mutant (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (1'b0),
        .advance    (advance),
        .valid_in   (valid_in),
        .half_in    (half_in),
        .stream1_i  (stream1_i),
        .stream1_q  (stream1_q),
        .stream2_i  (stream2_i),
        .stream2_q  (stream2_q),
        .received_i (received_i),
        .received_q (received_q),
        .g00        (g00_mutant),
        .g11        (g11_mutant),
        .g01_i      (g01_i_mutant),
        .g01_q      (g01_q_mutant),
        .z0_i       (z0_i_mutant),
        .z0_q       (z0_q_mutant),
        .z1_i       (z1_i_mutant),
        .z1_q       (z1_q_mutant)
    );

    // outputs
    always @* begin
        if (loaded) begin
            assert ({g00_original, g11_original, g01_i_original, g01_q_original,
                     z0_i_original, z0_q_original, z1_i_original, z1_q_original}
                    == {g00_mutant, g11_mutant, g01_i_mutant, g01_q_mutant,
                        z0_i_mutant, z0_q_mutant, z1_i_mutant, z1_q_mutant});
        end
        cover (loaded && !reset);
    end

endmodule
