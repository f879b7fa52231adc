// Result FIFO and output register. An entry is claimed with the cell's tag when the cell enters the lanes
// and is filled with its LLRs by the merge, so the lanes never wait for room. Every register that llr_ready
// reaches takes it as the select of its last mux, with both inputs formed from registers, so the port
// stays one mux level deep.
module llr_output #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        port_reset,
    input  wire        scan_en,
    input  wire        cell_start,
    input  wire [24:0] cell_tag,
    output wire        result_room,
    input  wire        result_valid,
    input  wire [95:0] result_llr,
    output wire        llr_valid,
    input  wire        llr_ready,
    output wire [95:0] llr_data,
    output wire [24:0] llr_tag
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

    // pointer step with a wrap bit above the index
    function [INDEX_BITS:0] step;
        input [INDEX_BITS:0] pointer;
        begin
            if (pointer[INDEX_BITS-1:0] == INDEX_LAST)
                step = {~pointer[INDEX_BITS], {INDEX_BITS{1'b0}}};
            else
                step = pointer + 1'b1;
        end
    endfunction

    wire                claim_clk;
    wire                fill_clk;
    wire                read_clk;
    wire                valid_clk;
    wire                word_clk;
    reg  [INDEX_BITS:0] claim_pointer;
    reg  [INDEX_BITS:0] fill_pointer;
    reg  [INDEX_BITS:0] read_pointer;
    reg                 out_valid;
    reg  [24:0]         out_tag;
    reg  [95:0]         out_data;
    wire [25*DEPTH-1:0] tag_store;
    wire [96*DEPTH-1:0] llr_store;

    wire [INDEX_BITS-1:0] claim_index = claim_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] fill_index  = fill_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] read_index  = read_pointer[INDEX_BITS-1:0];

    assign result_room = (claim_index != read_index) | (claim_pointer[INDEX_BITS] == read_pointer[INDEX_BITS]);

    // entries
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire        tag_clk;
            wire        llr_clk;
            reg  [24:0] tag_q;
            reg  [95:0] llr_q;

            clock_gate u_gate_tag (
                .clk         (clk),
                .enable      (reset | (cell_start & (claim_index == entry))),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag_q <= cell_tag;
            end

            clock_gate u_gate_llr (
                .clk         (clk),
                .enable      (reset | (result_valid & (fill_index == entry))),
                .test_enable (scan_en),
                .gated_clk   (llr_clk)
            );

            always @(posedge llr_clk) begin
                llr_q <= result_llr;
            end

            assign tag_store[25 * entry +: 25] = tag_q;
            assign llr_store[96 * entry +: 96] = llr_q;
        end
    endgenerate

    // claim and fill pointers
    clock_gate u_gate_claim (
        .clk         (clk),
        .enable      (reset | cell_start),
        .test_enable (scan_en),
        .gated_clk   (claim_clk)
    );

    always @(posedge claim_clk) begin
        claim_pointer <= reset ? {(INDEX_BITS + 1){1'b0}} : step(claim_pointer);
    end

    clock_gate u_gate_fill (
        .clk         (clk),
        .enable      (reset | result_valid),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_pointer <= reset ? {(INDEX_BITS + 1){1'b0}} : step(fill_pointer);
    end

    // head: a filled entry, or the result arriving now when none is waiting
    wire        stored    = fill_pointer != read_pointer;
    wire        available = stored | result_valid;
    wire [24:0] head_tag  = tag_store[25 * read_index +: 25];
    wire [95:0] head_llr  = stored ? llr_store[96 * read_index +: 96] : result_llr;
    wire [95:0] head_data = head_tag[24] ? 96'd0 : head_llr;

    // next states for llr_ready high and low, reset folded in, so llr_ready only selects
    wire [INDEX_BITS:0] read_if_ready = reset ? {(INDEX_BITS + 1){1'b0}} : (available ? step(read_pointer) : read_pointer);
    wire [INDEX_BITS:0] read_if_held  = reset ? {(INDEX_BITS + 1){1'b0}} : ((available & ~out_valid) ? step(read_pointer) : read_pointer);
    // out_valid also clears at the edge at which reset rises
    wire                valid_if_ready = ~reset & ~port_reset & available;
    wire                valid_if_held  = ~reset & ~port_reset & (available | out_valid);
    wire [120:0]        word_if_ready  = reset ? 121'd0 : {head_tag, head_data};
    wire [120:0]        word_if_held   = reset ? 121'd0 : (out_valid ? {out_tag, out_data} : {head_tag, head_data});

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (reset | available),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_pointer <= llr_ready ? read_if_ready : read_if_held;
    end

    // output register
    clock_gate u_gate_valid (
        .clk         (clk),
        .enable      (reset | available | out_valid),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk) begin
        out_valid <= llr_ready ? valid_if_ready : valid_if_held;
    end

    clock_gate u_gate_word (
        .clk         (clk),
        .enable      (reset | available),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        {out_tag, out_data} <= llr_ready ? word_if_ready : word_if_held;
    end

    // ports straight from the output register
    assign llr_valid    = out_valid;
    assign llr_data     = out_data;
    assign llr_tag      = out_tag;

endmodule
