// Reciprocal of a Gram entry or of the determinant, from its reciprocal square root.  The value
// is normalized to a mantissa m in [2^14, 2^16) and the power code k = p + 7 of 4^p, a table gives
// the seed, two Newton steps refine it, and its square is the result (about 2^30 / m).  With
// SHARED = 0 the two halves of a cell (g00, g11) follow each other through two step units.  With
// SHARED = 1 a value comes once per cell, and its first step's result goes through the same unit
// again one cycle later, in the slot that the next cell leaves free.
module reciprocal_sqrt #(
    parameter WIDTH       = 25,
    parameter POWER_WIDTH = 4,
    parameter SHARED      = 0
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,
    input  wire                   advance,
    input  wire                   valid_in,
    input  wire [WIDTH-1:0]       value,
    output reg  [15:0]            inverse,
    output reg  [15:0]            mantissa,
    output reg  [POWER_WIDTH-1:0] power
);

    localparam PAIRS = (WIDTH + 1) / 2;

    // power code: the index of the highest nonzero bit pair
    wire [2*PAIRS-1:0] padded = {{(2 * PAIRS - WIDTH){1'b0}}, value};
    reg  [POWER_WIDTH-1:0] pair;
    integer                index;

    always @(*) begin
        pair = {POWER_WIDTH{1'b0}};
        for (index = 0; index < PAIRS; index = index + 1) begin
            if (padded[2*index +: 2] != 2'b00) begin
                pair = index[POWER_WIDTH-1:0];
            end
        end
    end

    // The mantissa keeps one extra bit below it and then rounds half up.  A carry out gives 2^14
    // with the next power.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*PAIRS+14:0]    aligned      = {padded, 15'b0} >> {pair, 1'b0};
    wire [17:0]            rounded      = {1'b0, aligned[16:0]} + 18'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                   carry        = rounded[17];
    wire [15:0]            new_mantissa = carry ? 16'h4000 : rounded[16:1];
    wire [POWER_WIDTH-1:0] new_power    = carry ? pair + 1'b1 : pair;
    wire [15:0]            seed;

    // A zero value gives mantissa 0 and seed 0, and every step keeps the estimate at 0.  Its power
    // code is of no account, because every product that it scales is then 0.
    rsqrt_seed u_seed (
        .index (new_mantissa[15:10]),
        .seed  (seed)
    );

    wire control_clk;
    wire start_clk;
    wire square_clk;
    wire result_clk;
    reg  start_valid;
    reg  square_valid;
    wire square_load;

    reg [15:0]            start_estimate;
    reg [15:0]            start_mantissa;
    reg [POWER_WIDTH-1:0] start_power;

    reg [15:0]            square_low;
    reg [15:0]            square_cross;
    reg [15:0]            square_high;
    reg [15:0]            square_mantissa;
    reg [POWER_WIDTH-1:0] square_power;

    wire [15:0]            last_estimate;
    wire [15:0]            last_mantissa;
    wire [POWER_WIDTH-1:0] last_power;
    wire                   last_valid;
    wire                   restart;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        start_valid  <= ~reset & (valid_in | restart);
        square_valid <= ~reset & square_load;
    end

    // normalized value and seed, or a first step's result coming round again
    clock_gate u_gate_start (
        .clk         (clk),
        .enable      (reset | (advance & (valid_in | restart))),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    generate
        if (SHARED != 0) begin : g_shared
            wire [15:0]            step_estimate;
            wire [15:0]            step_mantissa;
            wire [POWER_WIDTH-1:0] step_power;
            wire                   step_second;
            wire                   step_valid;
            reg                    start_second;

            always @(posedge start_clk) begin
                start_estimate <= restart ? step_estimate : seed;
                start_mantissa <= restart ? step_mantissa : new_mantissa;
                start_power    <= restart ? step_power : new_power;
                start_second   <= restart;
            end

            newton_step #(
                .SIDE_WIDTH (POWER_WIDTH + 1)
            ) u_step (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .advance      (advance),
                .valid_in     (start_valid),
                .estimate_in  (start_estimate),
                .mantissa_in  (start_mantissa),
                .side_in      ({start_second, start_power}),
                .valid_out    (step_valid),
                .estimate_out (step_estimate),
                .mantissa_out (step_mantissa),
                .side_out     ({step_second, step_power})
            );

            assign restart       = step_valid & ~step_second;
            assign last_valid    = step_valid & step_second;
            assign last_estimate = step_estimate;
            assign last_mantissa = step_mantissa;
            assign last_power    = step_power;
        end else begin : g_unrolled
            wire [15:0]            middle_estimate;
            wire [15:0]            middle_mantissa;
            wire [POWER_WIDTH-1:0] middle_power;
            wire                   middle_valid;

            always @(posedge start_clk) begin
                start_estimate <= seed;
                start_mantissa <= new_mantissa;
                start_power    <= new_power;
            end

            newton_step #(
                .SIDE_WIDTH (POWER_WIDTH)
            ) u_first (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .advance      (advance),
                .valid_in     (start_valid),
                .estimate_in  (start_estimate),
                .mantissa_in  (start_mantissa),
                .side_in      (start_power),
                .valid_out    (middle_valid),
                .estimate_out (middle_estimate),
                .mantissa_out (middle_mantissa),
                .side_out     (middle_power)
            );

            newton_step #(
                .SIDE_WIDTH (POWER_WIDTH)
            ) u_second (
                .clk          (clk),
                .reset        (reset),
                .scan_en      (scan_en),
                .advance      (advance),
                .valid_in     (middle_valid),
                .estimate_in  (middle_estimate),
                .mantissa_in  (middle_mantissa),
                .side_in      (middle_power),
                .valid_out    (last_valid),
                .estimate_out (last_estimate),
                .mantissa_out (last_mantissa),
                .side_out     (last_power)
            );

            assign restart = 1'b0;
        end
    endgenerate

    assign square_load = last_valid;

    // inverse = rhu(e * e, 16), partial products as in the step
    clock_gate u_gate_square (
        .clk         (clk),
        .enable      (reset | (advance & square_load)),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always @(posedge square_clk) begin
        square_low      <= last_estimate[7:0] * last_estimate[7:0];
        square_cross    <= last_estimate[15:8] * last_estimate[7:0];
        square_high     <= last_estimate[15:8] * last_estimate[15:8];
        square_mantissa <= last_mantissa;
        square_power    <= last_power;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] square_sum = {1'b0, square_high, 16'b0} + {8'b0, square_cross, 9'b0} + {17'b0, square_low} + 33'd32768;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (reset | (advance & square_valid)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        inverse  <= square_sum[31:16];
        mantissa <= square_mantissa;
        power    <= square_power;
    end

endmodule
