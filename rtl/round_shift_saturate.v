// Arithmetic right shift with round half up, saturated to a signed field
module round_shift_saturate #(
    parameter IN_WIDTH    = 32,
    parameter SHIFT_WIDTH = 6,
    parameter OUT_WIDTH   = 16
) (
    input  wire signed [IN_WIDTH-1:0]    value,
    input  wire        [SHIFT_WIDTH-1:0] shift,
    output wire signed [OUT_WIDTH-1:0]   result
);

    localparam signed [IN_WIDTH:0]    OVER_LIMIT  = (2 ** OUT_WIDTH) - 1;
    localparam signed [IN_WIDTH:0]    UNDER_LIMIT = -(2 ** OUT_WIDTH) - 2;
    localparam signed [OUT_WIDTH-1:0] HIGHEST     = (2 ** (OUT_WIDTH - 1)) - 1;
    localparam signed [OUT_WIDTH-1:0] LOWEST      = -(2 ** (OUT_WIDTH - 1));

    // We keep one bit below the result, so that adding one and dropping it rounds half up.
    wire signed [IN_WIDTH:0]  shifted     = $signed({value, 1'b0}) >>> shift;
    wire                      over        = shifted >= OVER_LIMIT;
    wire                      under       = shifted <= UNDER_LIMIT;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [OUT_WIDTH:0] incremented = shifted[OUT_WIDTH:0] + 1'b1;
    /* verilator lint_on UNUSEDSIGNAL */

    assign result = over ? HIGHEST : (under ? LOWEST : $signed(incremented[OUT_WIDTH:1]));

endmodule
