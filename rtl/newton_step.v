// One Newton step of the reciprocal square root, e' = e (3 - m e^2 / 2^46) / 2, in six stages.
// Each of the three products has one pipeline cut.  The mantissa and a side word travel along.
module newton_step #(
    parameter SIDE_WIDTH = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  advance,
    input  wire                  valid_in,
    input  wire [15:0]           estimate_in,
    input  wire [15:0]           mantissa_in,
    input  wire [SIDE_WIDTH-1:0] side_in,
    output wire                  valid_out,
    output reg  [15:0]           estimate_out,
    output reg  [15:0]           mantissa_out,
    output reg  [SIDE_WIDTH-1:0] side_out
);

    wire       control_clk;
    wire [5:0] stage_clk;
    reg  [5:0] stage_valid;

    wire [5:0] stage_load = {stage_valid[4:0], valid_in};

    reg [15:0] square_low;
    reg [15:0] square_cross;
    reg [15:0] square_high;
    reg [15:0] square;
    reg [23:0] scaled_low;
    reg [23:0] scaled_high;
    reg [17:0] product;
    reg [24:0] term_low;
    reg [24:0] term_high;

    reg [15:0]           estimate_1;
    reg [15:0]           estimate_2;
    reg [15:0]           estimate_3;
    reg [15:0]           estimate_4;
    reg [15:0]           estimate_5;
    reg [15:0]           mantissa_1;
    reg [15:0]           mantissa_2;
    reg [15:0]           mantissa_3;
    reg [15:0]           mantissa_4;
    reg [15:0]           mantissa_5;
    reg [SIDE_WIDTH-1:0] side_1;
    reg [SIDE_WIDTH-1:0] side_2;
    reg [SIDE_WIDTH-1:0] side_3;
    reg [SIDE_WIDTH-1:0] side_4;
    reg [SIDE_WIDTH-1:0] side_5;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        stage_valid <= reset ? 6'b0 : stage_load;
    end

    assign valid_out = stage_valid[5];

    genvar stage;
    generate
        for (stage = 0; stage < 6; stage = stage + 1) begin : g_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | (advance & stage_load[stage])),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // e * e = h^2 2^16 + 2 h l 2^8 + l^2, partial products
    always @(posedge stage_clk[0]) begin
        square_low   <= estimate_in[7:0] * estimate_in[7:0];
        square_cross <= estimate_in[15:8] * estimate_in[7:0];
        square_high  <= estimate_in[15:8] * estimate_in[15:8];
        estimate_1  <= estimate_in;
        mantissa_1  <= mantissa_in;
        side_1      <= side_in;
    end

    // square = rhu(e * e, 16), at most 65534
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] square_sum = {1'b0, square_high, 16'b0} + {8'b0, square_cross, 9'b0} + {17'b0, square_low} + 33'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge stage_clk[1]) begin
        square     <= square_sum[31:16];
        estimate_2 <= estimate_1;
        mantissa_2 <= mantissa_1;
        side_2     <= side_1;
    end

    // m * square, partial products
    always @(posedge stage_clk[2]) begin
        scaled_low  <= mantissa_2 * square[7:0];
        scaled_high <= mantissa_2 * square[15:8];
        estimate_3  <= estimate_2;
        mantissa_3  <= mantissa_2;
        side_3      <= side_2;
    end

    // product = rhu(m * square, 14)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] scaled_sum = ({9'b0, scaled_high} << 8) + {9'b0, scaled_low} + 33'd8192;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge stage_clk[3]) begin
        product    <= scaled_sum[31:14];
        estimate_4 <= estimate_3;
        mantissa_4 <= mantissa_3;
        side_4     <= side_3;
    end

    // e * product, partial products; e * (3 * 2^16 - product) is formed from it below
    always @(posedge stage_clk[4]) begin
        term_low   <= estimate_4 * product[8:0];
        term_high  <= estimate_4 * product[17:9];
        estimate_5 <= estimate_4;
        mantissa_5 <= mantissa_4;
        side_5     <= side_4;
    end

    // e' = usat(rhu(e * (3 * 2^16 - product), 17), 16)
    wire signed [35:0] tripled  = $signed({3'b0, estimate_5, 17'b0}) + $signed({4'b0, estimate_5, 16'b0});
    wire signed [35:0] term     = $signed({2'b0, term_high, 9'b0}) + $signed({11'b0, term_low});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] total    = tripled - term + 36'sd65536;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [18:0] next     = total[35:17];

    always @(posedge stage_clk[5]) begin
        estimate_out <= next[18] ? 16'd0 : ((next[17:16] != 2'b00) ? 16'hffff : next[15:0]);
        mantissa_out <= mantissa_5;
        side_out     <= side_5;
    end

endmodule
