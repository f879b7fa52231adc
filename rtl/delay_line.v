// Register chain with a load enable per stage
module delay_line #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire [DEPTH-1:0]       load,
    input  wire [WIDTH-1:0]       data_in,
    output wire [WIDTH-1:0]       data_out
);

    wire [WIDTH*DEPTH-1:0] stages;

    genvar stage;
    generate
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
            wire             stage_clk;
            wire [WIDTH-1:0] stage_in;
            reg  [WIDTH-1:0] stage_q;

            if (stage == 0) begin : g_first
                assign stage_in = data_in;
            end else begin : g_next
                assign stage_in = stages[WIDTH * (stage - 1) +: WIDTH];
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | load[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                stage_q <= stage_in;
            end

            assign stages[WIDTH * stage +: WIDTH] = stage_q;
        end
    endgenerate

    assign data_out = stages[WIDTH * (DEPTH - 1) +: WIDTH];

endmodule
