// Input unit of the demodulator.
// Cells from the FFT land in a two-entry skid buffer right at the port, and fft_ready
// comes from a flop.  The head cell is decoded by kind and passed to the pilot path or
// to interpolation only when the ordering rules allow it, and configuration cells
// write the register file once every earlier cell has been handled.  The priming
// counter, the phase-hopping index and the count of data cells inside the block live
// here too.
module cell_input (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         scan_en,

  input  wire         fft_valid,
  output reg          fft_ready,
  input  wire [47:0]  fft_data,
  input  wire [26:0]  fft_tag,

  output wire         pilot_valid,
  input  wire         pilot_ready,
  output wire [11:0]  pilot_rx0_i,
  output wire [11:0]  pilot_rx0_q,
  output wire [11:0]  pilot_rx1_i,
  output wire [11:0]  pilot_rx1_q,
  output wire         pilot_ref,
  output wire [7:0]   pilot_symbol,
  output wire [14:0]  pilot_carrier,
  input  wire         pilot_path_idle,
  output wire         drain_request,

  output wire         data_valid,
  input  wire         data_ready,
  output wire [47:0]  data_y,
  output wire         data_erased,
  output wire         data_first,
  output wire [7:0]   data_symbol,
  output wire [14:0]  data_carrier,
  output wire [3:0]   data_hop_index,
  input  wire         read_idle,

  input  wire         output_valid,
  input  wire         output_ready,

  output reg  [1:0]   cfg_dx_code,
  output reg          cfg_dy4,
  output reg  [10:0]  cfg_last_column,
  output reg  [3:0]   cfg_sign_pattern,
  output reg  [11:0]  cfg_pilot_gain,
  output reg  [1:0]   cfg_const1,
  output reg  [1:0]   cfg_const2,
  output reg  [15:0]  cfg_scale1,
  output reg  [15:0]  cfg_scale2,
  output reg  [11:0]  cfg_combine00,
  output reg  [11:0]  cfg_combine01,
  output reg  [11:0]  cfg_combine10,
  output reg  [11:0]  cfg_combine11,
  output reg  [3:0]   cfg_hop_length,
  output wire [159:0] cfg_hop_cos,
  output wire [159:0] cfg_hop_sin,
  output reg          cfg_pilot_restart
);

  localparam [1:0] KIND_DATA = 2'd0;
  localparam [1:0] KIND_PILOT = 2'd1;
  localparam [1:0] KIND_CONFIG = 2'd2;
  localparam [1:0] KIND_IGNORED = 2'd3;

  // Skid buffer

  reg  [47:0] slot0_data;
  reg  [26:0] slot0_tag;
  reg  [47:0] slot1_data;
  reg  [26:0] slot1_tag;
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  fill;

  wire        push = fft_valid & fft_ready;
  wire        pop;

  wire        slot0_clk;
  wire        slot1_clk;
  wire        buffer_clk;

  clock_gate u_gate_slot0 (
    .clk(clk),
    .enable((push & ~write_pointer) | reset),
    .test_enable(scan_en),
    .gated_clk(slot0_clk)
  );

  clock_gate u_gate_slot1 (
    .clk(clk),
    .enable((push & write_pointer) | reset),
    .test_enable(scan_en),
    .gated_clk(slot1_clk)
  );

  // Kept open while fft_ready is low, so that it rises in the cycle after reset, and while
  // port_reset is high, so that it falls at the edge at which reset rises.
  clock_gate u_gate_buffer (
    .clk(clk),
    .enable(push | pop | ~fft_ready | reset | port_reset),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always @(posedge slot0_clk) begin
    slot0_data <= fft_data;
    slot0_tag <= fft_tag;
  end

  always @(posedge slot1_clk) begin
    slot1_data <= fft_data;
    slot1_tag <= fft_tag;
  end

  wire [1:0] fill_next = fill + {1'b0, push} - {1'b0, pop};

  always @(posedge buffer_clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      fft_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      fill <= fill_next;
      fft_ready <= ~fill_next[1] & ~port_reset;
    end
  end

  // Head cell

  wire        head_valid = (fill != 2'd0);
  wire [47:0] head_data = read_pointer ? slot1_data : slot0_data;
  wire [26:0] head_tag = read_pointer ? slot1_tag : slot0_tag;
  wire [1:0]  head_kind = head_tag[26:25];
  wire        head_first = head_tag[24];
  wire        head_ref = head_tag[23];
  wire [7:0]  head_symbol = head_tag[22:15];
  wire [14:0] head_carrier = head_tag[14:0];

  wire        head_data_cell = head_valid & (head_kind == KIND_DATA);
  wire        head_pilot = head_valid & (head_kind == KIND_PILOT);
  wire        head_config = head_valid & (head_kind == KIND_CONFIG);
  wire        head_ignored = head_valid & (head_kind == KIND_IGNORED);

  // Ordering rules

  reg  [7:0]  cells_in_block;
  reg         prime_record_valid;

  wire        block_empty = (cells_in_block == 8'd0);

  assign data_valid = head_data_cell & pilot_path_idle & ~prime_record_valid;
  assign pilot_valid = head_pilot & read_idle;
  assign drain_request = head_data_cell | head_config;

  wire        data_go = data_valid & data_ready;
  wire        pilot_go = pilot_valid & pilot_ready;
  wire        config_go = head_config & pilot_path_idle & block_empty & ~prime_record_valid;

  assign pop = data_go | pilot_go | config_go | head_ignored;

  assign pilot_rx0_i = head_data[11:0];
  assign pilot_rx0_q = head_data[23:12];
  assign pilot_rx1_i = head_data[35:24];
  assign pilot_rx1_q = head_data[47:36];
  assign pilot_ref = head_ref;
  assign pilot_symbol = head_symbol;
  assign pilot_carrier = head_carrier;

  assign data_y = head_data;
  assign data_first = head_first;
  assign data_symbol = head_symbol;
  assign data_carrier = head_carrier;

  // Data cells inside the block
  // The output transfer is registered before it is counted, so that output_ready lands
  // on a flop through one gate.  Counting it a cycle late only delays a configuration
  // cell by a cycle.

  reg         transfer_seen;

  wire        transfer_clk;
  wire        count_clk;

  clock_gate u_gate_transfer (
    .clk(clk),
    .enable(output_valid | transfer_seen | reset),
    .test_enable(scan_en),
    .gated_clk(transfer_clk)
  );

  clock_gate u_gate_count (
    .clk(clk),
    .enable(data_go | transfer_seen | reset),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always @(posedge transfer_clk) begin
    if (reset) begin
      transfer_seen <= 1'b0;
    end else begin
      transfer_seen <= output_valid & output_ready;
    end
  end

  always @(posedge count_clk) begin
    if (reset) begin
      cells_in_block <= 8'd0;
    end else begin
      cells_in_block <= cells_in_block + {7'd0, data_go} - {7'd0, transfer_seen};
    end
  end

  // Phase-hopping index

  reg  [3:0]  hop_next;

  wire        hop_clk;

  assign data_hop_index = head_first ? 4'd0 : hop_next;

  clock_gate u_gate_hop (
    .clk(clk),
    .enable(data_go | reset),
    .test_enable(scan_en),
    .gated_clk(hop_clk)
  );

  // An index beyond a shortened table is used once and then wraps to 0.
  always @(posedge hop_clk) begin
    if (reset) begin
      hop_next <= 4'd0;
    end else if (data_hop_index >= cfg_hop_length) begin
      hop_next <= 4'd0;
    end else begin
      hop_next <= data_hop_index + 4'd1;
    end
  end

  // Configuration write

  wire [7:0]  config_address = head_data[39:32];
  wire [25:0] config_value = head_data[25:0];
  wire        pilot_path_write = config_go & (config_address[7:2] == 6'd0);

  wire        write_pilot_cfg = config_go & (config_address == 8'h00);
  wire        write_last_column = config_go & (config_address == 8'h01);
  wire        write_sign_pattern = config_go & (config_address == 8'h02);
  wire        write_pilot_gain = config_go & (config_address == 8'h03);
  wire        write_constellation = config_go & (config_address == 8'h04);
  wire        write_scale1 = config_go & (config_address == 8'h05);
  wire        write_scale2 = config_go & (config_address == 8'h06);
  wire        write_combine00 = config_go & (config_address == 8'h08);
  wire        write_combine01 = config_go & (config_address == 8'h09);
  wire        write_combine10 = config_go & (config_address == 8'h0A);
  wire        write_combine11 = config_go & (config_address == 8'h0B);
  wire        write_hop_length = config_go & (config_address == 8'h0C);

  wire        pilot_cfg_clk;
  wire        last_column_clk;
  wire        sign_pattern_clk;
  wire        pilot_gain_clk;
  wire        constellation_clk;
  wire        scale1_clk;
  wire        scale2_clk;
  wire        combine00_clk;
  wire        combine01_clk;
  wire        combine10_clk;
  wire        combine11_clk;
  wire        hop_length_clk;
  wire        restart_clk;

  clock_gate u_gate_pilot_cfg (
    .clk(clk),
    .enable(write_pilot_cfg | reset),
    .test_enable(scan_en),
    .gated_clk(pilot_cfg_clk)
  );

  clock_gate u_gate_last_column (
    .clk(clk),
    .enable(write_last_column | reset),
    .test_enable(scan_en),
    .gated_clk(last_column_clk)
  );

  clock_gate u_gate_sign_pattern (
    .clk(clk),
    .enable(write_sign_pattern | reset),
    .test_enable(scan_en),
    .gated_clk(sign_pattern_clk)
  );

  clock_gate u_gate_pilot_gain (
    .clk(clk),
    .enable(write_pilot_gain | reset),
    .test_enable(scan_en),
    .gated_clk(pilot_gain_clk)
  );

  clock_gate u_gate_constellation (
    .clk(clk),
    .enable(write_constellation | reset),
    .test_enable(scan_en),
    .gated_clk(constellation_clk)
  );

  clock_gate u_gate_scale1 (
    .clk(clk),
    .enable(write_scale1 | reset),
    .test_enable(scan_en),
    .gated_clk(scale1_clk)
  );

  clock_gate u_gate_scale2 (
    .clk(clk),
    .enable(write_scale2 | reset),
    .test_enable(scan_en),
    .gated_clk(scale2_clk)
  );

  clock_gate u_gate_combine00 (
    .clk(clk),
    .enable(write_combine00 | reset),
    .test_enable(scan_en),
    .gated_clk(combine00_clk)
  );

  clock_gate u_gate_combine01 (
    .clk(clk),
    .enable(write_combine01 | reset),
    .test_enable(scan_en),
    .gated_clk(combine01_clk)
  );

  clock_gate u_gate_combine10 (
    .clk(clk),
    .enable(write_combine10 | reset),
    .test_enable(scan_en),
    .gated_clk(combine10_clk)
  );

  clock_gate u_gate_combine11 (
    .clk(clk),
    .enable(write_combine11 | reset),
    .test_enable(scan_en),
    .gated_clk(combine11_clk)
  );

  clock_gate u_gate_hop_length (
    .clk(clk),
    .enable(write_hop_length | reset),
    .test_enable(scan_en),
    .gated_clk(hop_length_clk)
  );

  clock_gate u_gate_restart (
    .clk(clk),
    .enable(pilot_path_write | cfg_pilot_restart | reset),
    .test_enable(scan_en),
    .gated_clk(restart_clk)
  );

  always @(posedge pilot_cfg_clk) begin
    if (reset) begin
      cfg_dx_code <= 2'd0;
      cfg_dy4 <= 1'b0;
    end else begin
      cfg_dx_code <= config_value[1:0];
      cfg_dy4 <= config_value[2];
    end
  end

  always @(posedge last_column_clk) begin
    if (reset) begin
      cfg_last_column <= 11'd1727;
    end else begin
      cfg_last_column <= config_value[10:0];
    end
  end

  always @(posedge sign_pattern_clk) begin
    if (reset) begin
      cfg_sign_pattern <= 4'd0;
    end else begin
      cfg_sign_pattern <= config_value[3:0];
    end
  end

  always @(posedge pilot_gain_clk) begin
    if (reset) begin
      cfg_pilot_gain <= 12'd256;
    end else begin
      cfg_pilot_gain <= config_value[11:0];
    end
  end

  always @(posedge constellation_clk) begin
    if (reset) begin
      cfg_const1 <= 2'd3;
      cfg_const2 <= 2'd3;
    end else begin
      cfg_const1 <= config_value[1:0];
      cfg_const2 <= config_value[3:2];
    end
  end

  always @(posedge scale1_clk) begin
    if (reset) begin
      cfg_scale1 <= 16'd4096;
    end else begin
      cfg_scale1 <= config_value[15:0];
    end
  end

  always @(posedge scale2_clk) begin
    if (reset) begin
      cfg_scale2 <= 16'd4096;
    end else begin
      cfg_scale2 <= config_value[15:0];
    end
  end

  always @(posedge combine00_clk) begin
    if (reset) begin
      cfg_combine00 <= 12'd256;
    end else begin
      cfg_combine00 <= config_value[11:0];
    end
  end

  always @(posedge combine01_clk) begin
    if (reset) begin
      cfg_combine01 <= 12'd0;
    end else begin
      cfg_combine01 <= config_value[11:0];
    end
  end

  always @(posedge combine10_clk) begin
    if (reset) begin
      cfg_combine10 <= 12'd0;
    end else begin
      cfg_combine10 <= config_value[11:0];
    end
  end

  always @(posedge combine11_clk) begin
    if (reset) begin
      cfg_combine11 <= 12'd256;
    end else begin
      cfg_combine11 <= config_value[11:0];
    end
  end

  always @(posedge hop_length_clk) begin
    if (reset) begin
      cfg_hop_length <= 4'd0;
    end else begin
      cfg_hop_length <= config_value[3:0];
    end
  end

  always @(posedge restart_clk) begin
    if (reset) begin
      cfg_pilot_restart <= 1'b0;
    end else begin
      cfg_pilot_restart <= pilot_path_write;
    end
  end

  // Hopping table

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_hop
      reg  [9:0] hop_cos;
      reg  [9:0] hop_sin;
      wire       hop_entry_clk;
      wire       write_hop = config_go & (config_address == (8'h10 + entry));

      clock_gate u_gate (
        .clk(clk),
        .enable(write_hop | reset),
        .test_enable(scan_en),
        .gated_clk(hop_entry_clk)
      );

      always @(posedge hop_entry_clk) begin
        if (reset) begin
          hop_cos <= 10'd256;
          hop_sin <= 10'd0;
        end else begin
          hop_cos <= config_value[9:0];
          hop_sin <= config_value[25:16];
        end
      end

      assign cfg_hop_cos[10*entry+9:10*entry] = hop_cos;
      assign cfg_hop_sin[10*entry+9:10*entry] = hop_sin;
    end
  endgenerate

  // Priming
  // A dispatched pilot is recorded first and counted one cycle later.  Data and
  // configuration cells wait for the record to clear, so they always see the count
  // that includes every earlier pilot.

  reg  [7:0]  prime_record_symbol;
  reg  [12:0] prime_record_column;
  reg         track_valid;
  reg         track_clean;
  reg  [7:0]  track_symbol;
  reg  [3:0]  prime_count;

  wire        record_clk;
  wire        record_data_clk;
  wire        prime_clk;

  clock_gate u_gate_record (
    .clk(clk),
    .enable(pilot_go | prime_record_valid | reset),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  clock_gate u_gate_record_data (
    .clk(clk),
    .enable(pilot_go | reset),
    .test_enable(scan_en),
    .gated_clk(record_data_clk)
  );

  clock_gate u_gate_prime (
    .clk(clk),
    .enable(prime_record_valid | pilot_path_write | reset),
    .test_enable(scan_en),
    .gated_clk(prime_clk)
  );

  always @(posedge record_clk) begin
    if (reset) begin
      prime_record_valid <= 1'b0;
    end else begin
      prime_record_valid <= pilot_go;
    end
  end

  reg  [12:0] head_column;

  always @(*) begin
    case (cfg_dx_code)
      2'd0: head_column = head_carrier[14:2];
      2'd1: head_column = {1'b0, head_carrier[14:3]};
      default: head_column = {2'b00, head_carrier[14:4]};
    endcase
  end

  always @(posedge record_data_clk) begin
    prime_record_symbol <= head_symbol;
    prime_record_column <= head_column;
  end

  wire [3:0]  pilot_period = cfg_dy4 ? 4'd4 : 4'd2;
  wire [3:0]  prime_target = cfg_dy4 ? 4'd8 : 4'd4;

  // A symbol counts when its first pilot after a change of symbol is in a column below Dy
  // and its last column arrives with no other symbol in between.
  wire        record_first = (prime_record_column < {9'd0, pilot_period});
  wire        record_last = ({1'b0, prime_record_column} + {10'd0, pilot_period}) > {3'd0, cfg_last_column};
  wire        record_change = ~track_valid | (prime_record_symbol != track_symbol);
  wire        record_clean = record_change ? record_first : track_clean;
  wire        primed = (prime_count >= prime_target);

  assign data_erased = ~primed;

  always @(posedge prime_clk) begin
    if (reset | pilot_path_write) begin
      track_valid <= 1'b0;
      track_clean <= 1'b0;
      track_symbol <= 8'd0;
      prime_count <= 4'd0;
    end else begin
      track_valid <= ~record_last;
      track_clean <= record_clean & ~record_last;
      track_symbol <= prime_record_symbol;
      if (record_last & record_clean & ~primed) begin
        prime_count <= prime_count + 4'd1;
      end
    end
  end

endmodule
