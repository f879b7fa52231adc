// Preprocessing of a data cell: effective channel, Gram matrix, determinant, reciprocals and the
// lane parameters of both layer orderings.  A cell enters at most every second cycle, and its two
// halves (the receive paths, then g00 and g11, then orderings A and B) follow each other one cycle
// apart through the same multipliers.  Values of the whole cell are held for two cycles, and a
// stalled output freezes the whole pipeline.
module preprocessor (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [159:0] cfg_hop_cos,
    input  wire [159:0] cfg_hop_sin,
    input  wire [11:0]  cfg_combine00,
    input  wire [11:0]  cfg_combine01,
    input  wire [11:0]  cfg_combine10,
    input  wire [11:0]  cfg_combine11,

    input  wire         cell_valid,
    output wire         cell_ready,
    input  wire [11:0]  cell_y0_i,
    input  wire [11:0]  cell_y0_q,
    input  wire [11:0]  cell_y1_i,
    input  wire [11:0]  cell_y1_q,
    input  wire [9:0]   cell_h00_i,
    input  wire [9:0]   cell_h00_q,
    input  wire [9:0]   cell_h01_i,
    input  wire [9:0]   cell_h01_q,
    input  wire [9:0]   cell_h10_i,
    input  wire [9:0]   cell_h10_q,
    input  wire [9:0]   cell_h11_i,
    input  wire [9:0]   cell_h11_q,
    input  wire [24:0]  cell_tag,
    input  wire [3:0]   cell_hop_index,

    output wire         param_valid,
    input  wire         param_ready,
    output wire [24:0]  param_tag,
    output wire [13:0]  param_a_cu_i,
    output wire [13:0]  param_a_cu_q,
    output wire [15:0]  param_a_wu,
    output wire [13:0]  param_a_cl_i,
    output wire [13:0]  param_a_cl_q,
    output wire [11:0]  param_a_k_i,
    output wire [11:0]  param_a_k_q,
    output wire [15:0]  param_a_wl,
    output wire [13:0]  param_b_cu_i,
    output wire [13:0]  param_b_cu_q,
    output wire [15:0]  param_b_wu,
    output wire [13:0]  param_b_cl_i,
    output wire [13:0]  param_b_cl_q,
    output wire [11:0]  param_b_k_i,
    output wire [11:0]  param_b_k_q,
    output wire [15:0]  param_b_wl
);

    // Stages count the cycles from a cell's start to its first half.  The first half meets
    // phase 0 at even stages and phase 1 at odd ones.
    localparam GRAM_STAGE           = 4;
    localparam DETERMINANT_STAGE    = 7;
    localparam DET_RECIPROCAL_STAGE = 10;
    localparam LANE_STAGE           = 22;
    localparam LAST_STAGE           = 30;

    // control
    wire        input_clk;
    wire        pipeline_clk;
    reg         held_valid;
    reg         ready_q;
    reg         phase;
    reg         second_half;
    reg  [LAST_STAGE:1] stage_valid_q;
    reg         param_valid_q;

    wire advance   = ~param_valid_q | param_ready;
    wire capture   = cell_valid & ready_q;
    wire start     = held_valid & ~phase & advance;
    wire held_next = capture | (held_valid & ~start);
    wire load_b    = advance & stage_valid_q[LAST_STAGE] & phase;

    wire [LAST_STAGE:0] stage_valid = {stage_valid_q, start | second_half};

    assign cell_ready  = ready_q;
    assign param_valid = param_valid_q;

    clock_gate u_gate_input (
        .clk         (clk),
        .enable      (reset | advance | capture),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        held_valid <= ~reset & held_next;
        ready_q    <= ~reset & ~held_next;
    end

    clock_gate u_gate_pipeline (
        .clk         (clk),
        .enable      (reset | advance),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always @(posedge pipeline_clk) begin
        phase         <= ~reset & ~phase;
        second_half   <= ~reset & start;
        stage_valid_q <= reset ? {LAST_STAGE{1'b0}} : stage_valid[LAST_STAGE-1:0];
        param_valid_q <= ~reset & (load_b | (param_valid_q & ~param_ready));
    end

    // held cell, with the hopping angle looked up on capture
    wire        held_clk;
    wire        second_clk;
    reg  [11:0] held_y0_i;
    reg  [11:0] held_y0_q;
    reg  [11:0] held_y1_i;
    reg  [11:0] held_y1_q;
    reg  [9:0]  held_h00_i;
    reg  [9:0]  held_h00_q;
    reg  [9:0]  held_h01_i;
    reg  [9:0]  held_h01_q;
    reg  [9:0]  held_h10_i;
    reg  [9:0]  held_h10_q;
    reg  [9:0]  held_h11_i;
    reg  [9:0]  held_h11_q;
    reg  [24:0] held_tag;
    reg  [9:0]  held_cosine;
    reg  [9:0]  held_sine;
    reg  [11:0] held_combine00;
    reg  [11:0] held_combine01;
    reg  [11:0] held_combine10;
    reg  [11:0] held_combine11;

    clock_gate u_gate_held (
        .clk         (clk),
        .enable      (reset | capture),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_y0_i   <= cell_y0_i;
        held_y0_q   <= cell_y0_q;
        held_y1_i   <= cell_y1_i;
        held_y1_q   <= cell_y1_q;
        held_h00_i  <= cell_h00_i;
        held_h00_q  <= cell_h00_q;
        held_h01_i  <= cell_h01_i;
        held_h01_q  <= cell_h01_q;
        held_h10_i  <= cell_h10_i;
        held_h10_q  <= cell_h10_q;
        held_h11_i  <= cell_h11_i;
        held_h11_q  <= cell_h11_q;
        held_tag    <= cell_tag;
        held_cosine <= cfg_hop_cos[10 * cell_hop_index +: 10];
        held_sine   <= cfg_hop_sin[10 * cell_hop_index +: 10];
    end

    // The combining matrix is copied with every cell, which keeps the configuration wires off the
    // multipliers.  Every cell in the pipeline sees one configuration, so the copy is always current.
    always @(posedge held_clk) begin
        held_combine00 <= cfg_combine00;
        held_combine01 <= cfg_combine01;
        held_combine10 <= cfg_combine10;
        held_combine11 <= cfg_combine11;
    end

    // Receive path 1 is copied at the start, so the next cell can be captured while it goes in.
    reg [11:0] second_y_i;
    reg [11:0] second_y_q;
    reg [9:0]  second_first_i;
    reg [9:0]  second_first_q;
    reg [9:0]  second_entry_i;
    reg [9:0]  second_entry_q;
    reg [9:0]  second_cosine;
    reg [9:0]  second_sine;

    clock_gate u_gate_second (
        .clk         (clk),
        .enable      (reset | start),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        second_y_i     <= held_y1_i;
        second_y_q     <= held_y1_q;
        second_first_i <= held_h10_i;
        second_first_q <= held_h10_q;
        second_entry_i <= held_h11_i;
        second_entry_q <= held_h11_q;
        second_cosine  <= held_cosine;
        second_sine    <= held_sine;
    end

    // one receive path per cycle
    wire [11:0] path_y_i     = phase ? second_y_i : held_y0_i;
    wire [11:0] path_y_q     = phase ? second_y_q : held_y0_q;
    wire [9:0]  path_first_i = phase ? second_first_i : held_h00_i;
    wire [9:0]  path_first_q = phase ? second_first_q : held_h00_q;
    wire [9:0]  path_entry_i = phase ? second_entry_i : held_h01_i;
    wire [9:0]  path_entry_q = phase ? second_entry_q : held_h01_q;
    wire [9:0]  path_cosine  = phase ? second_cosine : held_cosine;
    wire [9:0]  path_sine    = phase ? second_sine : held_sine;

    // effective channel
    wire signed [10:0] rotated_i;
    wire signed [10:0] rotated_q;
    wire        [19:0] first_delayed;
    wire        [23:0] received_delayed;
    wire signed [11:0] stream1_i;
    wire signed [11:0] stream1_q;
    wire signed [11:0] stream2_i;
    wire signed [11:0] stream2_q;

    phase_rotator u_rotator (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .advance   (advance),
        .valid_in  (stage_valid[0]),
        .entry_i   (path_entry_i),
        .entry_q   (path_entry_q),
        .cosine    (path_cosine),
        .sine      (path_sine),
        .rotated_i (rotated_i),
        .rotated_q (rotated_q)
    );

    delay_line #(
        .WIDTH (20),
        .DEPTH (2)
    ) u_first_delay (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     ({2{advance}} & stage_valid[1:0]),
        .data_in  ({path_first_q, path_first_i}),
        .data_out (first_delayed)
    );

    stream_combiner u_combiner (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .advance   (advance),
        .valid_in  (stage_valid[2]),
        .first_i   (first_delayed[9:0]),
        .first_q   (first_delayed[19:10]),
        .rotated_i (rotated_i),
        .rotated_q (rotated_q),
        .combine00 (held_combine00),
        .combine01 (held_combine01),
        .combine10 (held_combine10),
        .combine11 (held_combine11),
        .stream1_i (stream1_i),
        .stream1_q (stream1_q),
        .stream2_i (stream2_i),
        .stream2_q (stream2_q)
    );

    delay_line #(
        .WIDTH (24),
        .DEPTH (GRAM_STAGE)
    ) u_received_delay (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     ({GRAM_STAGE{advance}} & stage_valid[GRAM_STAGE-1:0]),
        .data_in  ({path_y_q, path_y_i}),
        .data_out (received_delayed)
    );

    // Gram matrix, whole cell from stage 7
    wire        [24:0] g00;
    wire        [24:0] g11;
    wire signed [25:0] g01_i;
    wire signed [25:0] g01_q;
    wire signed [25:0] z0_i;
    wire signed [25:0] z0_q;
    wire signed [25:0] z1_i;
    wire signed [25:0] z1_q;

    gram_matrix u_gram (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .valid_in   (stage_valid[GRAM_STAGE]),
        .half_in    (phase),
        .stream1_i  (stream1_i),
        .stream1_q  (stream1_q),
        .stream2_i  (stream2_i),
        .stream2_q  (stream2_q),
        .received_i (received_delayed[11:0]),
        .received_q (received_delayed[23:12]),
        .g00        (g00),
        .g11        (g11),
        .g01_i      (g01_i),
        .g01_q      (g01_q),
        .z0_i       (z0_i),
        .z0_q       (z0_q),
        .z1_i       (z1_i),
        .z1_q       (z1_q)
    );

    // determinant from stage 10 and its reciprocal from stage 26, each taken once per cell
    wire [47:0] det;
    wire [15:0] det_inverse;
    wire [15:0] det_mantissa;
    wire [4:0]  det_power;

    determinant u_determinant (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .advance  (advance),
        .valid_in (stage_valid[DETERMINANT_STAGE]),
        .half_in  (~phase),
        .g00      (g00),
        .g11      (g11),
        .g01_i    (g01_i),
        .g01_q    (g01_q),
        .det      (det)
    );

    reciprocal_sqrt #(
        .WIDTH       (48),
        .POWER_WIDTH (5),
        .SHARED      (1)
    ) u_det_reciprocal (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .advance   (advance),
        .valid_in  (stage_valid[DET_RECIPROCAL_STAGE] & ~phase),
        .value     (det),
        .inverse   (det_inverse),
        .mantissa  (det_mantissa),
        .power     (det_power)
    );

    // reciprocals of g00 (ordering A) and g11 (ordering B), out from stage 22
    wire [15:0] pivot_inverse;
    wire [15:0] pivot_mantissa;
    wire [3:0]  pivot_power;

    reciprocal_sqrt #(
        .WIDTH       (25),
        .POWER_WIDTH (4),
        .SHARED      (0)
    ) u_pivot_reciprocal (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .advance   (advance),
        .valid_in  (stage_valid[DETERMINANT_STAGE]),
        .value     (phase ? g00 : g11),
        .inverse   (pivot_inverse),
        .mantissa  (pivot_mantissa),
        .power     (pivot_power)
    );

    // lower weights usat(rhu(g, 6), 16)
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] weight_a_sum = {1'b0, g00} + 26'd32;
    wire [25:0] weight_b_sum = {1'b0, g11} + 26'd32;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] weight_a     = (weight_a_sum[25:22] != 4'd0) ? 16'hffff : weight_a_sum[21:6];
    wire [15:0] weight_b     = (weight_b_sum[25:22] != 4'd0) ? 16'hffff : weight_b_sum[21:6];

    // Gram values wait for the reciprocals in a chain, two cycles in each register
    localparam GRAM_WIDTH = 6 * 26 + 2 * 16;
    localparam GRAM_DEPTH = (LANE_STAGE - DETERMINANT_STAGE - 1) / 2;

    wire [GRAM_WIDTH-1:0] gram_a;
    wire [GRAM_DEPTH-1:0] gram_load;

    genvar link;
    generate
        for (link = 0; link < GRAM_DEPTH; link = link + 1) begin : g_gram_load
            assign gram_load[link] = advance & stage_valid[DETERMINANT_STAGE + 1 + 2 * link] & ~phase;
        end
    endgenerate

    delay_line #(
        .WIDTH (GRAM_WIDTH),
        .DEPTH (GRAM_DEPTH)
    ) u_gram_delay (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     (gram_load),
        .data_in  ({weight_b, weight_a, z1_q, z1_i, z0_q, z0_i, g01_q, g01_i}),
        .data_out (gram_a)
    );

    wire signed [25:0]    a_g01_i  = gram_a[25:0];
    wire signed [25:0]    a_g01_q  = gram_a[51:26];
    wire signed [25:0]    a_z0_i   = gram_a[77:52];
    wire signed [25:0]    a_z0_q   = gram_a[103:78];
    wire signed [25:0]    a_z1_i   = gram_a[129:104];
    wire signed [25:0]    a_z1_q   = gram_a[155:130];
    wire        [15:0]    a_weight = gram_a[171:156];
    wire        [15:0]    b_weight = gram_a[187:172];

    // The chain holds a cell from odd stages on, but the lanes start at an even stage.  So
    // ordering A reads the chain's last register and B a register one step further, into which
    // its cross term conj(g01) is formed.
    wire [171:0] gram_b_stage;

    delay_line #(
        .WIDTH (172),
        .DEPTH (1)
    ) u_gram_delay_b (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     (advance & stage_valid[LANE_STAGE] & ~phase),
        .data_in  ({b_weight, a_z1_q, a_z1_i, a_z0_q, a_z0_i, -a_g01_q, a_g01_i}),
        .data_out (gram_b_stage)
    );

    wire signed [25:0] b_cross_i = gram_b_stage[25:0];
    wire signed [25:0] b_cross_q = gram_b_stage[51:26];
    wire signed [25:0] b_z0_i    = gram_b_stage[77:52];
    wire signed [25:0] b_z0_q    = gram_b_stage[103:78];
    wire signed [25:0] b_z1_i    = gram_b_stage[129:104];
    wire signed [25:0] b_z1_q    = gram_b_stage[155:130];
    wire        [15:0] b_weight_held = gram_b_stage[171:156];

    // lane parameters, ordering A then B
    lane_parameters u_lane (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .advance        (advance),
        .valid_in       (stage_valid[LANE_STAGE]),
        .half_in        (phase),
        .pivot_inverse  (pivot_inverse),
        .pivot_mantissa (pivot_mantissa),
        .pivot_power    (pivot_power),
        .lower_i        (phase ? b_z1_i : a_z0_i),
        .lower_q        (phase ? b_z1_q : a_z0_q),
        .cross_i        (phase ? b_cross_i : a_g01_i),
        .cross_q        (phase ? b_cross_q : a_g01_q),
        .upper_i        (phase ? b_z0_i : a_z1_i),
        .upper_q        (phase ? b_z0_q : a_z1_q),
        .lower_weight   (phase ? b_weight_held : a_weight),
        .det_inverse    (det_inverse),
        .det_mantissa   (det_mantissa),
        .det_power      (det_power),
        .a_cu_i         (param_a_cu_i),
        .a_cu_q         (param_a_cu_q),
        .a_wu           (param_a_wu),
        .a_cl_i         (param_a_cl_i),
        .a_cl_q         (param_a_cl_q),
        .a_k_i          (param_a_k_i),
        .a_k_q          (param_a_k_q),
        .a_wl           (param_a_wl),
        .b_cu_i         (param_b_cu_i),
        .b_cu_q         (param_b_cu_q),
        .b_wu           (param_b_wu),
        .b_cl_i         (param_b_cl_i),
        .b_cl_q         (param_b_cl_q),
        .b_k_i          (param_b_k_i),
        .b_k_q          (param_b_k_q),
        .b_wl           (param_b_wl)
    );

    // tag, moved along with the cell; the last register is the output
    localparam TAG_DEPTH = (LAST_STAGE + 2) / 2;

    wire [TAG_DEPTH-1:0] tag_load;

    generate
        for (link = 0; link < TAG_DEPTH; link = link + 1) begin : g_tag_load
            assign tag_load[link] = advance & stage_valid[2 * link] & ~phase;
        end
    endgenerate

    delay_line #(
        .WIDTH (25),
        .DEPTH (TAG_DEPTH)
    ) u_tag_delay (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     (tag_load),
        .data_in  (held_tag),
        .data_out (param_tag)
    );

endmodule
