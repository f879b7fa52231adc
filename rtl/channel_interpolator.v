// Channel interpolation.
// A data cell at carrier k of symbol n needs pilot columns c0 = k / Dx and c0 + 1, each
// from both banks.  A two-column window per SRAM keeps those columns, so a new read is
// needed only when the cell moves past the window or a pilot write invalidates it.  The
// cell's matrix is then linear in time per column (weight tw in quarters) and linear in
// frequency between the columns (weight fw in sixteenths).  Every term whose weight is
// zero is selected away, never multiplied, because its slot may hold a newer pilot or
// no value at all.
module channel_interpolator (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [1:0]   cfg_dx_code,
  input  wire         cfg_dy4,
  input  wire [10:0]  cfg_last_column,

  input  wire         data_valid,
  output wire         data_ready,
  input  wire [47:0]  data_y,
  input  wire         data_erased,
  input  wire         data_first,
  input  wire [7:0]   data_symbol,
  input  wire [14:0]  data_carrier,
  input  wire [3:0]   data_hop_index,
  output wire         read_idle,

  output reg          reader_request,
  output reg  [7:0]   reader_address,
  input  wire         reader_grant,
  input  wire         reader_read_valid,
  input  wire         writer_access,
  input  wire [127:0] read_data_h00_b0,
  input  wire [127:0] read_data_h00_b1,
  input  wire [127:0] read_data_h01_b0,
  input  wire [127:0] read_data_h01_b1,
  input  wire [127:0] read_data_h10_b0,
  input  wire [127:0] read_data_h10_b1,
  input  wire [127:0] read_data_h11_b0,
  input  wire [127:0] read_data_h11_b1,

  output reg          cell_valid,
  input  wire         cell_ready,
  output wire [11:0]  cell_y0_i,
  output wire [11:0]  cell_y0_q,
  output wire [11:0]  cell_y1_i,
  output wire [11:0]  cell_y1_q,
  output wire [9:0]   cell_h00_i,
  output wire [9:0]   cell_h00_q,
  output wire [9:0]   cell_h01_i,
  output wire [9:0]   cell_h01_q,
  output wire [9:0]   cell_h10_i,
  output wire [9:0]   cell_h10_q,
  output wire [9:0]   cell_h11_i,
  output wire [9:0]   cell_h11_q,
  output wire [24:0]  cell_tag,
  output wire [3:0]   cell_hop_index
);

  // Index q = 2e + b names the SRAM of entry e and bank b, and v = 2e + iq an output value.

  genvar q;
  genvar v;

  // Column and weights of the incoming cell

  reg  [12:0] data_column;
  reg  [3:0]  data_fraction;

  always @(*) begin
    case (cfg_dx_code)
      2'd0: begin
        data_column = data_carrier[14:2];
        data_fraction = {data_carrier[1:0], 2'b00};
      end
      2'd1: begin
        data_column = {1'b0, data_carrier[14:3]};
        data_fraction = {data_carrier[2:0], 1'b0};
      end
      default: begin
        data_column = {2'b00, data_carrier[14:4]};
        data_fraction = data_carrier[3:0];
      end
    endcase
  end

  // m is the age of the newest pilot of a column, p = n - m its symbol.
  wire [1:0]  age0_dy4 = data_symbol[1:0] - data_column[1:0];
  wire [1:0]  age0 = cfg_dy4 ? age0_dy4 : {1'b0, data_symbol[0] ^ data_column[0]};
  wire [1:0]  age1 = cfg_dy4 ? (age0 - 2'd1) : {1'b0, ~age0[0]};
  wire [2:0]  pilot0 = data_symbol[2:0] - {1'b0, age0};
  wire [2:0]  pilot1 = data_symbol[2:0] - {1'b0, age1};
  wire [1:0]  data_weight0 = cfg_dy4 ? age0 : {age0[0], 1'b0};
  wire [1:0]  data_weight1 = cfg_dy4 ? age1 : {age1[0], 1'b0};
  wire        data_bank0 = cfg_dy4 ? pilot0[2] : pilot0[1];
  wire        data_bank1 = cfg_dy4 ? pilot1[2] : pilot1[1];
  wire        data_interpolate = (data_fraction != 4'd0) & (data_column < {2'b00, cfg_last_column});

  // Input stage

  reg         in_valid;
  reg  [12:0] in_column;
  reg  [3:0]  in_fraction;
  reg         in_interpolate;
  reg  [1:0]  in_weight0;
  reg  [1:0]  in_weight1;
  reg         in_bank0;
  reg         in_bank1;
  reg  [76:0] in_cell;

  reg         fetch_valid;
  wire        fetch_leave;
  wire        in_move = in_valid & (~fetch_valid | fetch_leave);
  wire        data_go = data_valid & data_ready;

  assign data_ready = ~in_valid | ~fetch_valid;
  assign read_idle = ~(in_valid | fetch_valid);

  wire        in_control_clk;
  wire        in_data_clk;

  clock_gate u_gate_in_control (
    .clk(clk),
    .enable(data_go | in_move | reset),
    .test_enable(scan_en),
    .gated_clk(in_control_clk)
  );

  clock_gate u_gate_in_data (
    .clk(clk),
    .enable(data_go | reset),
    .test_enable(scan_en),
    .gated_clk(in_data_clk)
  );

  always @(posedge in_control_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= data_go | (in_valid & ~in_move);
    end
  end

  // in_cell is {hop index, erased, first, symbol, carrier, y}
  always @(posedge in_data_clk) begin
    in_column <= data_column;
    in_fraction <= data_fraction;
    in_interpolate <= data_interpolate;
    in_weight0 <= data_weight0;
    in_weight1 <= data_weight1;
    in_bank0 <= data_bank0;
    in_bank1 <= data_bank1;
    in_cell <= {data_hop_index, data_erased, data_first, data_symbol, data_carrier, data_y};
  end

  // Fetch stage

  reg  [10:0] fetch_column;
  reg  [3:0]  fetch_fraction;
  reg         fetch_interpolate;
  reg  [1:0]  fetch_weight0;
  reg  [1:0]  fetch_weight1;
  reg         fetch_bank0;
  reg         fetch_bank1;
  reg  [76:0] fetch_cell;

  reg         window_valid0;
  reg         window_valid1;
  reg  [12:0] window_column;
  reg         read_busy;
  reg         read_stale;
  reg         read_first;

  reg         blend_valid;
  reg         step_valid;

  wire        advance = ~cell_valid | cell_ready;
  wire        fetch_erased = fetch_cell[72];
  wire        miss0 = ~fetch_erased & ~window_valid0;
  wire        miss1 = ~fetch_erased & fetch_interpolate & ~window_valid1;
  wire        fetch_ready = ~miss0 & ~miss1 & ~read_busy;

  assign fetch_leave = fetch_valid & fetch_ready & advance;

  wire        fetch_control_clk;
  wire        fetch_data_clk;

  clock_gate u_gate_fetch_control (
    .clk(clk),
    .enable(in_move | fetch_leave | reset),
    .test_enable(scan_en),
    .gated_clk(fetch_control_clk)
  );

  clock_gate u_gate_fetch_data (
    .clk(clk),
    .enable(in_move | reset),
    .test_enable(scan_en),
    .gated_clk(fetch_data_clk)
  );

  always @(posedge fetch_control_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= in_move | (fetch_valid & ~fetch_leave);
    end
  end

  always @(posedge fetch_data_clk) begin
    fetch_column <= in_column[10:0];
    fetch_fraction <= in_fraction;
    fetch_interpolate <= in_interpolate;
    fetch_weight0 <= in_weight0;
    fetch_weight1 <= in_weight1;
    fetch_bank0 <= in_bank0;
    fetch_bank1 <= in_bank1;
    fetch_cell <= in_cell;
  end

  // Window alignment and reads
  // The window follows the cell that enters the fetch stage: kept on the same column,
  // shifted by one when the cell moved one column on, cleared otherwise.  A missing
  // column is taken from the capture registers when they still hold its word, else read.
  // Any writer access clears the window and the capture tag, and a read that was already
  // sent when it came is dropped.

  reg         capture_valid;
  reg  [7:0]  capture_word;

  wire        in_erased = in_cell[72];
  wire        align = in_move & ~in_erased;
  wire        align_keep = (in_column == window_column);
  wire        align_shift = (in_column == (window_column + 13'd1));
  wire        shift = align & ~align_keep & align_shift;
  wire [10:0] fetch_next_column = fetch_column + 11'd1;
  wire        fetch_miss = fetch_valid & (miss0 | miss1) & ~read_busy;
  wire [7:0]  wanted_word = miss0 ? fetch_column[10:3] : fetch_next_column[10:3];
  wire        capture_hit = capture_valid & (capture_word == wanted_word);
  wire        read_issue = fetch_miss & ~capture_hit;
  wire        read_return = read_busy & reader_read_valid;
  wire        fill_read = read_return & ~read_stale & ~writer_access;
  wire        fill = fill_read | (fetch_miss & capture_hit & ~writer_access);
  wire        fill_first = read_busy ? read_first : miss0;
  wire        fill0 = fill & fill_first;
  wire        fill1 = fill & (~fill_first | (fetch_column[2:0] != 3'd7));

  wire        window_control_clk;
  wire        read_clk;
  wire        capture_tag_clk;

  clock_gate u_gate_window_control (
    .clk(clk),
    .enable(align | fill | writer_access | reset),
    .test_enable(scan_en),
    .gated_clk(window_control_clk)
  );

  clock_gate u_gate_read (
    .clk(clk),
    .enable(read_issue | read_return | reader_request | writer_access | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_gate_capture_tag (
    .clk(clk),
    .enable(fill_read | writer_access | reset),
    .test_enable(scan_en),
    .gated_clk(capture_tag_clk)
  );

  always @(posedge window_control_clk) begin
    if (reset) begin
      window_valid0 <= 1'b0;
      window_valid1 <= 1'b0;
      window_column <= 13'd0;
    end else if (writer_access) begin
      window_valid0 <= 1'b0;
      window_valid1 <= 1'b0;
    end else if (fill) begin
      window_valid0 <= window_valid0 | fill0;
      window_valid1 <= window_valid1 | fill1;
    end else begin
      window_valid0 <= align_keep ? window_valid0 : (align_shift & window_valid1);
      window_valid1 <= align_keep & window_valid1;
      window_column <= in_column;
    end
  end

  always @(posedge read_clk) begin
    if (reset) begin
      reader_request <= 1'b0;
      reader_address <= 8'd0;
      read_busy <= 1'b0;
      read_stale <= 1'b0;
      read_first <= 1'b0;
    end else if (read_issue) begin
      reader_request <= 1'b1;
      reader_address <= wanted_word;
      read_busy <= 1'b1;
      read_stale <= 1'b0;
      read_first <= miss0;
    end else begin
      reader_request <= reader_request & ~reader_grant;
      read_busy <= read_busy & ~read_return;
      read_stale <= read_busy & ~read_return & (read_stale | (writer_access & ~reader_request));
    end
  end

  always @(posedge capture_tag_clk) begin
    if (reset | writer_access) begin
      capture_valid <= 1'b0;
      capture_word <= 8'd0;
    end else begin
      capture_valid <= 1'b1;
      capture_word <= reader_address;
    end
  end

  // Window data

  wire [1023:0] capture = {read_data_h11_b1, read_data_h11_b0, read_data_h10_b1, read_data_h10_b0, read_data_h01_b1, read_data_h01_b0, read_data_h00_b1, read_data_h00_b0};
  wire [127:0]  slot_this;
  wire [127:0]  slot_next;

  generate
    for (q = 0; q < 8; q = q + 1) begin : g_slot
      wire [127:0] word = capture[128*q+127:128*q];
      assign slot_this[16*q+15:16*q] = word[16*fetch_column[2:0] +: 16];
      assign slot_next[16*q+15:16*q] = word[16*fetch_next_column[2:0] +: 16];
    end
  endgenerate

  reg  [127:0] window0;
  reg  [127:0] window1;

  wire         window0_clk;
  wire         window1_clk;

  clock_gate u_gate_window0 (
    .clk(clk),
    .enable(fill0 | shift | reset),
    .test_enable(scan_en),
    .gated_clk(window0_clk)
  );

  clock_gate u_gate_window1 (
    .clk(clk),
    .enable(fill1 | reset),
    .test_enable(scan_en),
    .gated_clk(window1_clk)
  );

  always @(posedge window0_clk) begin
    window0 <= shift ? window1 : slot_this;
  end

  always @(posedge window1_clk) begin
    window1 <= slot_next;
  end

  // Time interpolation, T = 4 hp when tw is 0, else (4 - tw) hp + tw hq as three terms

  function [9:0] time_blend;
    input [1:0] weight;
    input [7:0] newest;
    input [7:0] next;
    reg   [9:0] newest1;
    reg   [9:0] newest2;
    reg   [9:0] next1;
    reg   [9:0] next2;
    reg   [9:0] term_x;
    reg   [9:0] term_y;
    reg   [9:0] term_z;
    begin
      newest1 = {{2{newest[7]}}, newest};
      newest2 = {newest[7], newest, 1'b0};
      next1 = {{2{next[7]}}, next};
      next2 = {next[7], next, 1'b0};
      term_x = (weight == 2'd2) ? newest2 : newest1;
      term_y = (weight == 2'd1) ? newest2 : next2;
      term_z = (weight == 2'd2) ? 10'd0 : next1;
      time_blend = (weight == 2'd0) ? {newest, 2'b00} : (term_x + term_y + term_z);
    end
  endfunction

  wire [159:0] blend_next;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_time
      localparam integer E = v / 2;
      localparam integer IQ = v % 2;
      localparam integer B0 = 32*E+8*IQ;
      localparam integer B1 = 32*E+16+8*IQ;
      wire [7:0]  hp0 = fetch_bank0 ? window0[B1+7:B1] : window0[B0+7:B0];
      wire [7:0]  hq0 = fetch_bank0 ? window0[B0+7:B0] : window0[B1+7:B1];
      wire [7:0]  hp1 = fetch_bank1 ? window1[B1+7:B1] : window1[B0+7:B0];
      wire [7:0]  hq1 = fetch_bank1 ? window1[B0+7:B0] : window1[B1+7:B1];
      assign blend_next[20*v+9:20*v] = time_blend(fetch_weight0, hp0, hq0);
      assign blend_next[20*v+19:20*v+10] = time_blend(fetch_weight1, hp1, hq1);
    end
  endgenerate

  reg  [159:0] blend_value;
  reg  [3:0]   blend_fraction;
  reg          blend_interpolate;
  reg  [76:0]  blend_cell;

  reg  [79:0]  step_base;
  reg  [87:0]  step_difference;
  reg  [3:0]   step_fraction;
  reg          step_interpolate;
  reg  [76:0]  step_cell;

  reg  [79:0]  out_value;
  reg  [76:0]  out_cell;

  wire         valid_clk;
  wire         blend_clk;
  wire         step_clk;
  wire         out_clk;

  clock_gate u_gate_valid (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  clock_gate u_gate_blend (
    .clk(clk),
    .enable(fetch_leave | reset),
    .test_enable(scan_en),
    .gated_clk(blend_clk)
  );

  clock_gate u_gate_step (
    .clk(clk),
    .enable((advance & blend_valid) | reset),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  clock_gate u_gate_out (
    .clk(clk),
    .enable((advance & step_valid) | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge valid_clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
      step_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      blend_valid <= fetch_leave;
      step_valid <= blend_valid;
      cell_valid <= step_valid;
    end
  end

  always @(posedge blend_clk) begin
    blend_value <= blend_next;
    blend_fraction <= fetch_fraction;
    blend_interpolate <= fetch_interpolate;
    blend_cell <= fetch_cell;
  end

  // Frequency interpolation, H = T0 + rhu(fw (T1 - T0), 4)

  wire [87:0]  difference_next;
  wire [79:0]  base_next;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_difference
      wire signed [10:0] t0 = {blend_value[20*v+9], blend_value[20*v+9:20*v]};
      wire signed [10:0] t1 = {blend_value[20*v+19], blend_value[20*v+19:20*v+10]};
      assign difference_next[11*v+10:11*v] = t1 - t0;
      assign base_next[10*v+9:10*v] = blend_value[20*v+9:20*v];
    end
  endgenerate

  always @(posedge step_clk) begin
    step_base <= base_next;
    step_difference <= difference_next;
    step_fraction <= blend_fraction;
    step_interpolate <= blend_interpolate;
    step_cell <= blend_cell;
  end

  wire [79:0]  out_next;
  wire         step_erased = step_cell[72];

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_frequency
      wire signed [9:0]  t0 = step_base[10*v+9:10*v];
      wire signed [10:0] difference = step_difference[11*v+10:11*v];
      wire signed [4:0]  fraction = {1'b0, step_fraction};
      wire signed [15:0] scaled = {{2{t0[9]}}, t0, 4'd0};
      wire signed [15:0] total = scaled + (fraction * difference) + 16'sd8;
      wire [9:0]         blended = step_interpolate ? total[13:4] : t0;
      assign out_next[10*v+9:10*v] = step_erased ? 10'd0 : blended;
    end
  endgenerate

  always @(posedge out_clk) begin
    out_value <= out_next;
    out_cell <= step_cell;
  end

  // Outputs

  assign cell_y0_i = out_cell[11:0];
  assign cell_y0_q = out_cell[23:12];
  assign cell_y1_i = out_cell[35:24];
  assign cell_y1_q = out_cell[47:36];
  assign cell_tag = out_cell[72:48];
  assign cell_hop_index = out_cell[76:73];
  assign cell_h00_i = out_value[9:0];
  assign cell_h00_q = out_value[19:10];
  assign cell_h01_i = out_value[29:20];
  assign cell_h01_q = out_value[39:30];
  assign cell_h10_i = out_value[49:40];
  assign cell_h10_q = out_value[59:50];
  assign cell_h11_i = out_value[69:60];
  assign cell_h11_q = out_value[79:70];

endmodule
