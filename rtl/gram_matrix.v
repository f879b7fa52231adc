// Gram matrix and matched filter outputs of the effective channel.
// The two receive paths arrive in consecutive cycles (path 0 first).  Each takes its eight
// dot products through one pipeline cut, path 0's sums are held, and path 1's are added to
// them into registers that hold the whole cell for two cycles.
module gram_matrix (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               advance,
    input  wire               valid_in,
    input  wire               half_in,
    input  wire signed [11:0] stream1_i,
    input  wire signed [11:0] stream1_q,
    input  wire signed [11:0] stream2_i,
    input  wire signed [11:0] stream2_q,
    input  wire signed [11:0] received_i,
    input  wire signed [11:0] received_q,
    output reg         [24:0] g00,
    output reg         [24:0] g11,
    output reg  signed [25:0] g01_i,
    output reg  signed [25:0] g01_q,
    output reg  signed [25:0] z0_i,
    output reg  signed [25:0] z0_q,
    output reg  signed [25:0] z1_i,
    output reg  signed [25:0] z1_q
);

    wire control_clk;
    wire partial_clk;
    wire first_clk;
    wire total_clk;
    reg  partial_valid;
    reg  partial_half;

    // second factors split into a signed upper and an unsigned lower part
    wire signed [6:0] a_i_low  = $signed({1'b0, stream1_i[5:0]});
    wire signed [5:0] a_i_high = stream1_i[11:6];
    wire signed [6:0] a_q_low  = $signed({1'b0, stream1_q[5:0]});
    wire signed [5:0] a_q_high = stream1_q[11:6];
    wire signed [6:0] b_i_low  = $signed({1'b0, stream2_i[5:0]});
    wire signed [5:0] b_i_high = stream2_i[11:6];
    wire signed [6:0] b_q_low  = $signed({1'b0, stream2_q[5:0]});
    wire signed [5:0] b_q_high = stream2_q[11:6];
    wire signed [6:0] y_i_low  = $signed({1'b0, received_i[5:0]});
    wire signed [5:0] y_i_high = received_i[11:6];
    wire signed [6:0] y_q_low  = $signed({1'b0, received_q[5:0]});
    wire signed [5:0] y_q_high = received_q[11:6];

    reg        [13:0] g00_low;
    reg signed [13:0] g00_cross;
    reg signed [12:0] g00_high;
    reg        [13:0] g11_low;
    reg signed [13:0] g11_cross;
    reg signed [12:0] g11_high;
    reg signed [18:0] g01_i_low;
    reg signed [18:0] g01_i_high;
    reg signed [18:0] g01_q_low;
    reg signed [18:0] g01_q_high;
    reg signed [18:0] z0_i_low;
    reg signed [18:0] z0_i_high;
    reg signed [18:0] z0_q_low;
    reg signed [18:0] z0_q_high;
    reg signed [18:0] z1_i_low;
    reg signed [18:0] z1_i_high;
    reg signed [18:0] z1_q_low;
    reg signed [18:0] z1_q_high;

    reg signed [24:0] first_g00;
    reg signed [24:0] first_g11;
    reg signed [24:0] first_g01_i;
    reg signed [24:0] first_g01_q;
    reg signed [24:0] first_z0_i;
    reg signed [24:0] first_z0_q;
    reg signed [24:0] first_z1_i;
    reg signed [24:0] first_z1_q;

    clock_gate u_gate_control (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        partial_valid <= ~reset & valid_in;
        partial_half  <= half_in;
    end

    // partial products: conj(a) * b with a and b from stream 1, stream 2 and the received cell,
    // and the squares as x^2 = h^2 2^12 + 2 h l 2^6 + l^2
    clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (reset | (advance & valid_in)),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        g00_low    <= stream1_i[5:0] * stream1_i[5:0] + stream1_q[5:0] * stream1_q[5:0];
        g00_cross  <= a_i_high * a_i_low + a_q_high * a_q_low;
        g00_high   <= a_i_high * a_i_high + a_q_high * a_q_high;
        g11_low    <= stream2_i[5:0] * stream2_i[5:0] + stream2_q[5:0] * stream2_q[5:0];
        g11_cross  <= b_i_high * b_i_low + b_q_high * b_q_low;
        g11_high   <= b_i_high * b_i_high + b_q_high * b_q_high;
        g01_i_low  <= stream1_i * b_i_low + stream1_q * b_q_low;
        g01_i_high <= stream1_i * b_i_high + stream1_q * b_q_high;
        g01_q_low  <= stream1_i * b_q_low - stream1_q * b_i_low;
        g01_q_high <= stream1_i * b_q_high - stream1_q * b_i_high;
        z0_i_low   <= stream1_i * y_i_low + stream1_q * y_q_low;
        z0_i_high  <= stream1_i * y_i_high + stream1_q * y_q_high;
        z0_q_low   <= stream1_i * y_q_low - stream1_q * y_i_low;
        z0_q_high  <= stream1_i * y_q_high - stream1_q * y_i_high;
        z1_i_low   <= stream2_i * y_i_low + stream2_q * y_q_low;
        z1_i_high  <= stream2_i * y_i_high + stream2_q * y_q_high;
        z1_q_low   <= stream2_i * y_q_low - stream2_q * y_i_low;
        z1_q_high  <= stream2_i * y_q_high - stream2_q * y_i_high;
    end

    // dot products of one receive path
    wire signed [24:0] g00_path   = $signed({g00_high, 12'b0}) + $signed({{4{g00_cross[13]}}, g00_cross, 7'b0})
                                  + $signed({11'b0, g00_low});
    wire signed [24:0] g11_path   = $signed({g11_high, 12'b0}) + $signed({{4{g11_cross[13]}}, g11_cross, 7'b0})
                                  + $signed({11'b0, g11_low});
    wire signed [24:0] g01_i_path = $signed({g01_i_high, 6'b0}) + $signed({{6{g01_i_low[18]}}, g01_i_low});
    wire signed [24:0] g01_q_path = $signed({g01_q_high, 6'b0}) + $signed({{6{g01_q_low[18]}}, g01_q_low});
    wire signed [24:0] z0_i_path  = $signed({z0_i_high, 6'b0}) + $signed({{6{z0_i_low[18]}}, z0_i_low});
    wire signed [24:0] z0_q_path  = $signed({z0_q_high, 6'b0}) + $signed({{6{z0_q_low[18]}}, z0_q_low});
    wire signed [24:0] z1_i_path  = $signed({z1_i_high, 6'b0}) + $signed({{6{z1_i_low[18]}}, z1_i_low});
    wire signed [24:0] z1_q_path  = $signed({z1_q_high, 6'b0}) + $signed({{6{z1_q_low[18]}}, z1_q_low});

    // path 0 held
    clock_gate u_gate_first (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid & ~partial_half)),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        first_g00   <= g00_path;
        first_g11   <= g11_path;
        first_g01_i <= g01_i_path;
        first_g01_q <= g01_q_path;
        first_z0_i  <= z0_i_path;
        first_z0_q  <= z0_q_path;
        first_z1_i  <= z1_i_path;
        first_z1_q  <= z1_q_path;
    end

    // both paths
    wire [24:0] g00_total = first_g00 + g00_path;
    wire [24:0] g11_total = first_g11 + g11_path;

    clock_gate u_gate_total (
        .clk         (clk),
        .enable      (reset | (advance & partial_valid & partial_half)),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        g00   <= g00_total;
        g11   <= g11_total;
        g01_i <= $signed({first_g01_i[24], first_g01_i}) + $signed({g01_i_path[24], g01_i_path});
        g01_q <= $signed({first_g01_q[24], first_g01_q}) + $signed({g01_q_path[24], g01_q_path});
        z0_i  <= $signed({first_z0_i[24], first_z0_i}) + $signed({z0_i_path[24], z0_i_path});
        z0_q  <= $signed({first_z0_q[24], first_z0_q}) + $signed({z0_q_path[24], z0_q_path});
        z1_i  <= $signed({first_z1_i[24], first_z1_i}) + $signed({z1_i_path[24], z1_i_path});
        z1_q  <= $signed({first_z1_q[24], first_z1_q}) + $signed({z1_q_path[24], z1_q_path});
    end

endmodule
