// FIFO of per-cell lane parameters between preprocessing and the sequencer, with ready from a register.
module cell_queue #(
    parameter DEPTH = 2
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         param_valid,
    output wire         param_ready,
    input  wire [24:0]  param_tag,
    input  wire [13:0]  param_a_cu_i,
    input  wire [13:0]  param_a_cu_q,
    input  wire [15:0]  param_a_wu,
    input  wire [13:0]  param_a_cl_i,
    input  wire [13:0]  param_a_cl_q,
    input  wire [11:0]  param_a_k_i,
    input  wire [11:0]  param_a_k_q,
    input  wire [15:0]  param_a_wl,
    input  wire [13:0]  param_b_cu_i,
    input  wire [13:0]  param_b_cu_q,
    input  wire [15:0]  param_b_wu,
    input  wire [13:0]  param_b_cl_i,
    input  wire [13:0]  param_b_cl_q,
    input  wire [11:0]  param_b_k_i,
    input  wire [11:0]  param_b_k_q,
    input  wire [15:0]  param_b_wl,
    output wire         queue_valid,
    input  wire         queue_pop,
    output wire [24:0]  queue_tag,
    output wire [111:0] queue_params_a,
    output wire [111:0] queue_params_b
);

    function integer index_bits;
        input integer depth;
        integer       width;
        begin
            width = 1;
            while ((1 << width) < depth)
                width = width + 1;
            index_bits = width;
        end
    endfunction

    localparam                  INDEX_BITS = index_bits(DEPTH);
    localparam [INDEX_BITS-1:0] INDEX_LAST = DEPTH[INDEX_BITS-1:0] - 1'b1;
    localparam                  WORD_BITS  = 25 + 2 * 112;

    function [INDEX_BITS:0] step;
        input [INDEX_BITS:0] pointer;
        begin
            if (pointer[INDEX_BITS-1:0] == INDEX_LAST)
                step = {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
            else
                step = pointer + 1'b1;
        end
    endfunction

    // The lane parameter word of one ordering, lowest field first: cu_i, cu_q, wu, cl_i, cl_q, k_i, k_q, wl.
    wire [111:0] params_a = {param_a_wl, param_a_k_q, param_a_k_i, param_a_cl_q, param_a_cl_i, param_a_wu,
                             param_a_cu_q, param_a_cu_i};
    wire [111:0] params_b = {param_b_wl, param_b_k_q, param_b_k_i, param_b_cl_q, param_b_cl_i, param_b_wu,
                             param_b_cu_q, param_b_cu_i};
    wire [WORD_BITS-1:0] word_in = {params_b, params_a, param_tag};

    wire                       pointer_clk;
    reg  [INDEX_BITS:0]        write_pointer;
    reg  [INDEX_BITS:0]        read_pointer;
    wire [WORD_BITS*DEPTH-1:0] store;

    wire [INDEX_BITS-1:0] write_index = write_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] read_index  = read_pointer[INDEX_BITS-1:0];

    wire full  = (write_index == read_index) & (write_pointer[INDEX_BITS] != read_pointer[INDEX_BITS]);
    wire empty = write_pointer == read_pointer;
    wire push  = param_valid & ~full;

    // entries
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire                 entry_clk;
            reg  [WORD_BITS-1:0] word_q;

            clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (reset | (push & (write_index == entry))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word_q <= word_in;
            end

            assign store[WORD_BITS * entry +: WORD_BITS] = word_q;
        end
    endgenerate

    // pointers
    clock_gate u_gate_pointer (
        .clk         (clk),
        .enable      (reset | push | queue_pop),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        write_pointer <= reset ? {(INDEX_BITS + 1){1'b0}} : (push ? step(write_pointer) : write_pointer);
        read_pointer  <= reset ? {(INDEX_BITS + 1){1'b0}} : (queue_pop ? step(read_pointer) : read_pointer);
    end

    wire [WORD_BITS-1:0] head = store[WORD_BITS * read_index +: WORD_BITS];

    assign param_ready    = ~full;
    assign queue_valid    = ~empty;
    assign queue_tag      = head[24:0];
    assign queue_params_a = head[136:25];
    assign queue_params_b = head[248:137];

endmodule
