// Pilot writer.
// The SRAMs have no write mask, so entries are merged into one buffered word per
// entry SRAM (one bank, one address) by read-modify-write.  A word is read when its
// first entry arrives, and written back as soon as its last refreshed column is
// merged, when an entry of another word arrives, or when a data or configuration cell
// waits at the input and pilot separation has no more entries to give.
module pilot_writer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         cfg_dy4,
  input  wire [10:0]  cfg_last_column,

  input  wire         entry_valid,
  output wire         entry_ready,
  input  wire [10:0]  entry_column,
  input  wire         entry_bank,
  input  wire [7:0]   entry_h00_i,
  input  wire [7:0]   entry_h00_q,
  input  wire [7:0]   entry_h01_i,
  input  wire [7:0]   entry_h01_q,
  input  wire [7:0]   entry_h10_i,
  input  wire [7:0]   entry_h10_q,
  input  wire [7:0]   entry_h11_i,
  input  wire [7:0]   entry_h11_q,

  input  wire         drain_request,
  input  wire         separator_idle,
  output wire         writer_idle,

  output reg          writer_request,
  output reg          writer_write,
  output reg          writer_bank,
  output reg  [7:0]   writer_address,
  output wire [127:0] writer_data_h00,
  output wire [127:0] writer_data_h01,
  output wire [127:0] writer_data_h10,
  output wire [127:0] writer_data_h11,
  input  wire         writer_read_valid,
  input  wire [127:0] read_data_h00_b0,
  input  wire [127:0] read_data_h00_b1,
  input  wire [127:0] read_data_h01_b0,
  input  wire [127:0] read_data_h01_b1,
  input  wire [127:0] read_data_h10_b0,
  input  wire [127:0] read_data_h10_b1,
  input  wire [127:0] read_data_h11_b0,
  input  wire [127:0] read_data_h11_b1
);

  genvar e;
  genvar s;

  // Entry register

  reg         in_valid;
  reg  [10:0] in_column;
  reg         in_bank;
  reg         in_last;
  reg  [63:0] in_value;

  wire [3:0]  pilot_period = cfg_dy4 ? 4'd4 : 4'd2;
  wire        entry_go = entry_valid & entry_ready;
  wire        word_end = ({1'b0, entry_column[2:0]} + pilot_period) > 4'd7;
  wire        column_end = ({1'b0, entry_column} + {8'd0, pilot_period}) > {1'b0, cfg_last_column};


  // Buffered word

  reg         buffer_valid;
  reg         buffer_flush;
  reg  [7:0]  buffer_word;
  reg         buffer_bank;
  reg  [511:0] buffer_data;
  reg         read_wait;

  wire        in_match = (in_column[10:3] == buffer_word) & (in_bank == buffer_bank);
  wire        hit = in_valid & buffer_valid & in_match;
  wire        fill = in_valid & read_wait & writer_read_valid;
  wire        merge = hit | fill;
  wire        conflict = in_valid & buffer_valid & ~in_match;
  wire        drain = drain_request & separator_idle;
  wire        write_issue = buffer_valid & (buffer_flush | conflict | (drain & ~in_valid));
  wire        read_issue = in_valid & ~buffer_valid & ~read_wait;
  wire        buffer_valid_next = fill | (buffer_valid & ~write_issue);

  assign writer_idle = ~(in_valid | buffer_valid | writer_request | read_wait);
  assign entry_ready = ~in_valid | merge;

  wire        in_control_clk;
  wire        in_data_clk;

  clock_gate u_gate_in_control (
    .clk(clk),
    .enable(entry_go | merge | reset),
    .test_enable(scan_en),
    .gated_clk(in_control_clk)
  );

  clock_gate u_gate_in_data (
    .clk(clk),
    .enable(entry_go | reset),
    .test_enable(scan_en),
    .gated_clk(in_data_clk)
  );

  always @(posedge in_control_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= entry_go;
    end
  end

  always @(posedge in_data_clk) begin
    in_column <= entry_column;
    in_bank <= entry_bank;
    in_last <= word_end | column_end;
    in_value <= {entry_h11_q, entry_h11_i, entry_h10_q, entry_h10_i, entry_h01_q, entry_h01_i, entry_h00_q, entry_h00_i};
  end

  // Merge

  wire [511:0] read_word = in_bank ? {read_data_h11_b1, read_data_h10_b1, read_data_h01_b1, read_data_h00_b1} : {read_data_h11_b0, read_data_h10_b0, read_data_h01_b0, read_data_h00_b0};
  wire [511:0] base_word = hit ? buffer_data : read_word;
  wire [511:0] merged_word;

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      for (s = 0; s < 8; s = s + 1) begin : g_slot
        wire selected = (in_column[2:0] == s);
        assign merged_word[128*e+16*s+15:128*e+16*s] = selected ? in_value[16*e+15:16*e] : base_word[128*e+16*s+15:128*e+16*s];
      end
    end
  endgenerate

  wire        buffer_control_clk;
  wire        buffer_data_clk;

  clock_gate u_gate_buffer_control (
    .clk(clk),
    .enable(merge | write_issue | read_issue | reset),
    .test_enable(scan_en),
    .gated_clk(buffer_control_clk)
  );

  clock_gate u_gate_buffer_data (
    .clk(clk),
    .enable(merge | reset),
    .test_enable(scan_en),
    .gated_clk(buffer_data_clk)
  );

  always @(posedge buffer_control_clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      buffer_flush <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer_flush <= buffer_valid_next & ((merge & (in_last | drain)) | (buffer_flush & ~write_issue));
      read_wait <= read_issue | (read_wait & ~fill);
    end
  end

  always @(posedge buffer_data_clk) begin
    buffer_data <= merged_word;
    buffer_word <= in_column[10:3];
    buffer_bank <= in_bank;
  end

  assign writer_data_h00 = buffer_data[127:0];
  assign writer_data_h01 = buffer_data[255:128];
  assign writer_data_h10 = buffer_data[383:256];
  assign writer_data_h11 = buffer_data[511:384];

  // Memory request
  // A request is presented for exactly one cycle; the memory always serves the writer
  // first.  A write-back leaves the buffer unchanged until the SRAM has taken it.

  wire        request_clk;

  clock_gate u_gate_request (
    .clk(clk),
    .enable(write_issue | read_issue | writer_request | reset),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    if (reset) begin
      writer_request <= 1'b0;
      writer_write <= 1'b0;
      writer_bank <= 1'b0;
      writer_address <= 8'd0;
    end else begin
      writer_request <= write_issue | read_issue;
      writer_write <= write_issue;
      writer_bank <= write_issue ? buffer_bank : in_bank;
      writer_address <= write_issue ? buffer_word : in_column[10:3];
    end
  end

endmodule
