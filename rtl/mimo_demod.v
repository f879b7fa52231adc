// Chrysolite-MIMO 2x2 MIMO demodulator
`include "mimo_params.vh"

module mimo_demod (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        fft_valid,
  output wire        fft_ready,
  input  wire [47:0] fft_data,
  input  wire [26:0] fft_tag,

  output wire        llr_valid,
  input  wire        llr_ready,
  output wire [95:0] llr_data,
  output wire [24:0] llr_tag,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam LANES = `MIMO_LANES;

  wire reset;
  wire port_reset;

  // configuration bus
  wire [1:0]   cfg_dx_code;
  wire         cfg_dy4;
  wire [10:0]  cfg_last_column;
  wire [3:0]   cfg_sign_pattern;
  wire [11:0]  cfg_pilot_gain;
  wire [1:0]   cfg_const1;
  wire [1:0]   cfg_const2;
  wire [15:0]  cfg_scale1;
  wire [15:0]  cfg_scale2;
  wire [11:0]  cfg_combine00;
  wire [11:0]  cfg_combine01;
  wire [11:0]  cfg_combine10;
  wire [11:0]  cfg_combine11;
  wire [3:0]   cfg_hop_length;
  wire [159:0] cfg_hop_cos;
  wire [159:0] cfg_hop_sin;
  wire         cfg_pilot_restart;

  // pilot path
  wire         pilot_valid;
  wire         pilot_ready;
  wire [11:0]  pilot_rx0_i;
  wire [11:0]  pilot_rx0_q;
  wire [11:0]  pilot_rx1_i;
  wire [11:0]  pilot_rx1_q;
  wire         pilot_ref;
  wire [7:0]   pilot_symbol;
  wire [14:0]  pilot_carrier;
  wire         pilot_path_idle;
  wire         separator_idle;
  wire         writer_idle;
  wire         drain_request;

  wire         entry_valid;
  wire         entry_ready;
  wire [10:0]  entry_column;
  wire         entry_bank;
  wire [7:0]   entry_h00_i;
  wire [7:0]   entry_h00_q;
  wire [7:0]   entry_h01_i;
  wire [7:0]   entry_h01_q;
  wire [7:0]   entry_h10_i;
  wire [7:0]   entry_h10_q;
  wire [7:0]   entry_h11_i;
  wire [7:0]   entry_h11_q;

  // channel memory ports
  wire         writer_request;
  wire         writer_write;
  wire         writer_bank;
  wire [7:0]   writer_address;
  wire [127:0] writer_data_h00;
  wire [127:0] writer_data_h01;
  wire [127:0] writer_data_h10;
  wire [127:0] writer_data_h11;
  wire         writer_read_valid;
  wire         reader_request;
  wire [7:0]   reader_address;
  wire         reader_grant;
  wire         reader_read_valid;
  wire         writer_access;
  wire [127:0] read_data_h00_b0;
  wire [127:0] read_data_h00_b1;
  wire [127:0] read_data_h01_b0;
  wire [127:0] read_data_h01_b1;
  wire [127:0] read_data_h10_b0;
  wire [127:0] read_data_h10_b1;
  wire [127:0] read_data_h11_b0;
  wire [127:0] read_data_h11_b1;

  // data path to the interpolator
  wire         data_valid;
  wire         data_ready;
  wire [47:0]  data_y;
  wire         data_erased;
  wire         data_first;
  wire [7:0]   data_symbol;
  wire [14:0]  data_carrier;
  wire [3:0]   data_hop_index;
  wire         read_idle;

  // interpolated cells
  wire         cell_valid;
  wire         cell_ready;
  wire [11:0]  cell_y0_i;
  wire [11:0]  cell_y0_q;
  wire [11:0]  cell_y1_i;
  wire [11:0]  cell_y1_q;
  wire [9:0]   cell_h00_i;
  wire [9:0]   cell_h00_q;
  wire [9:0]   cell_h01_i;
  wire [9:0]   cell_h01_q;
  wire [9:0]   cell_h10_i;
  wire [9:0]   cell_h10_q;
  wire [9:0]   cell_h11_i;
  wire [9:0]   cell_h11_q;
  wire [24:0]  cell_tag;
  wire [3:0]   cell_hop_index;

  // lane parameters
  wire         param_valid;
  wire         param_ready;
  wire [24:0]  param_tag;
  wire [13:0]  param_a_cu_i;
  wire [13:0]  param_a_cu_q;
  wire [15:0]  param_a_wu;
  wire [13:0]  param_a_cl_i;
  wire [13:0]  param_a_cl_q;
  wire [11:0]  param_a_k_i;
  wire [11:0]  param_a_k_q;
  wire [15:0]  param_a_wl;
  wire [13:0]  param_b_cu_i;
  wire [13:0]  param_b_cu_q;
  wire [15:0]  param_b_wu;
  wire [13:0]  param_b_cl_i;
  wire [13:0]  param_b_cl_q;
  wire [11:0]  param_b_k_i;
  wire [11:0]  param_b_k_q;
  wire [15:0]  param_b_wl;

  // detection
  wire                   queue_valid;
  wire                   queue_pop;
  wire [24:0]            queue_tag;
  wire [111:0]           queue_params_a;
  wire [111:0]           queue_params_b;
  wire                   result_room;
  wire [LANES-1:0]       lane_valid;
  wire [LANES-1:0]       lane_last;
  wire [LANES-1:0]       lane_end;
  wire [LANES-1:0]       lane_order;
  wire [8*LANES-1:0]     lane_point;
  wire [112*LANES-1:0]   lane_params;
  wire [LANES-1:0]       handoff_valid;
  wire [LANES-1:0]       handoff_end;
  wire [LANES-1:0]       handoff_order;
  wire [288*LANES-1:0]   handoff_minima;
  wire                   result_valid;
  wire [95:0]            result_llr;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  assign pilot_path_idle = separator_idle & writer_idle;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reset(reset),
    .port_reset(port_reset)
  );

  cell_input u_input (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_tag(fft_tag),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_rx0_i(pilot_rx0_i),
    .pilot_rx0_q(pilot_rx0_q),
    .pilot_rx1_i(pilot_rx1_i),
    .pilot_rx1_q(pilot_rx1_q),
    .pilot_ref(pilot_ref),
    .pilot_symbol(pilot_symbol),
    .pilot_carrier(pilot_carrier),
    .pilot_path_idle(pilot_path_idle),
    .drain_request(drain_request),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data_y(data_y),
    .data_erased(data_erased),
    .data_first(data_first),
    .data_symbol(data_symbol),
    .data_carrier(data_carrier),
    .data_hop_index(data_hop_index),
    .read_idle(read_idle),
    .output_valid(llr_valid),
    .output_ready(llr_ready),
    .cfg_dx_code(cfg_dx_code),
    .cfg_dy4(cfg_dy4),
    .cfg_last_column(cfg_last_column),
    .cfg_sign_pattern(cfg_sign_pattern),
    .cfg_pilot_gain(cfg_pilot_gain),
    .cfg_const1(cfg_const1),
    .cfg_const2(cfg_const2),
    .cfg_scale1(cfg_scale1),
    .cfg_scale2(cfg_scale2),
    .cfg_combine00(cfg_combine00),
    .cfg_combine01(cfg_combine01),
    .cfg_combine10(cfg_combine10),
    .cfg_combine11(cfg_combine11),
    .cfg_hop_length(cfg_hop_length),
    .cfg_hop_cos(cfg_hop_cos),
    .cfg_hop_sin(cfg_hop_sin),
    .cfg_pilot_restart(cfg_pilot_restart)
  );

  pilot_separator u_separator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_dx_code(cfg_dx_code),
    .cfg_dy4(cfg_dy4),
    .cfg_last_column(cfg_last_column),
    .cfg_sign_pattern(cfg_sign_pattern),
    .cfg_pilot_gain(cfg_pilot_gain),
    .cfg_pilot_restart(cfg_pilot_restart),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_rx0_i(pilot_rx0_i),
    .pilot_rx0_q(pilot_rx0_q),
    .pilot_rx1_i(pilot_rx1_i),
    .pilot_rx1_q(pilot_rx1_q),
    .pilot_ref(pilot_ref),
    .pilot_symbol(pilot_symbol),
    .pilot_carrier(pilot_carrier),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_column(entry_column),
    .entry_bank(entry_bank),
    .entry_h00_i(entry_h00_i),
    .entry_h00_q(entry_h00_q),
    .entry_h01_i(entry_h01_i),
    .entry_h01_q(entry_h01_q),
    .entry_h10_i(entry_h10_i),
    .entry_h10_q(entry_h10_q),
    .entry_h11_i(entry_h11_i),
    .entry_h11_q(entry_h11_q),
    .separator_idle(separator_idle)
  );

  pilot_writer u_writer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_dy4(cfg_dy4),
    .cfg_last_column(cfg_last_column),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_column(entry_column),
    .entry_bank(entry_bank),
    .entry_h00_i(entry_h00_i),
    .entry_h00_q(entry_h00_q),
    .entry_h01_i(entry_h01_i),
    .entry_h01_q(entry_h01_q),
    .entry_h10_i(entry_h10_i),
    .entry_h10_q(entry_h10_q),
    .entry_h11_i(entry_h11_i),
    .entry_h11_q(entry_h11_q),
    .drain_request(drain_request),
    .separator_idle(separator_idle),
    .writer_idle(writer_idle),
    .writer_request(writer_request),
    .writer_write(writer_write),
    .writer_bank(writer_bank),
    .writer_address(writer_address),
    .writer_data_h00(writer_data_h00),
    .writer_data_h01(writer_data_h01),
    .writer_data_h10(writer_data_h10),
    .writer_data_h11(writer_data_h11),
    .writer_read_valid(writer_read_valid),
    .read_data_h00_b0(read_data_h00_b0),
    .read_data_h00_b1(read_data_h00_b1),
    .read_data_h01_b0(read_data_h01_b0),
    .read_data_h01_b1(read_data_h01_b1),
    .read_data_h10_b0(read_data_h10_b0),
    .read_data_h10_b1(read_data_h10_b1),
    .read_data_h11_b0(read_data_h11_b0),
    .read_data_h11_b1(read_data_h11_b1)
  );

  channel_memory u_memory (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .writer_request(writer_request),
    .writer_write(writer_write),
    .writer_bank(writer_bank),
    .writer_address(writer_address),
    .writer_data_h00(writer_data_h00),
    .writer_data_h01(writer_data_h01),
    .writer_data_h10(writer_data_h10),
    .writer_data_h11(writer_data_h11),
    .writer_read_valid(writer_read_valid),
    .reader_request(reader_request),
    .reader_address(reader_address),
    .reader_grant(reader_grant),
    .reader_read_valid(reader_read_valid),
    .writer_access(writer_access),
    .read_data_h00_b0(read_data_h00_b0),
    .read_data_h00_b1(read_data_h00_b1),
    .read_data_h01_b0(read_data_h01_b0),
    .read_data_h01_b1(read_data_h01_b1),
    .read_data_h10_b0(read_data_h10_b0),
    .read_data_h10_b1(read_data_h10_b1),
    .read_data_h11_b0(read_data_h11_b0),
    .read_data_h11_b1(read_data_h11_b1)
  );

  channel_interpolator u_interpolator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_dx_code(cfg_dx_code),
    .cfg_dy4(cfg_dy4),
    .cfg_last_column(cfg_last_column),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data_y(data_y),
    .data_erased(data_erased),
    .data_first(data_first),
    .data_symbol(data_symbol),
    .data_carrier(data_carrier),
    .data_hop_index(data_hop_index),
    .read_idle(read_idle),
    .reader_request(reader_request),
    .reader_address(reader_address),
    .reader_grant(reader_grant),
    .reader_read_valid(reader_read_valid),
    .writer_access(writer_access),
    .read_data_h00_b0(read_data_h00_b0),
    .read_data_h00_b1(read_data_h00_b1),
    .read_data_h01_b0(read_data_h01_b0),
    .read_data_h01_b1(read_data_h01_b1),
    .read_data_h10_b0(read_data_h10_b0),
    .read_data_h10_b1(read_data_h10_b1),
    .read_data_h11_b0(read_data_h11_b0),
    .read_data_h11_b1(read_data_h11_b1),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_y0_i(cell_y0_i),
    .cell_y0_q(cell_y0_q),
    .cell_y1_i(cell_y1_i),
    .cell_y1_q(cell_y1_q),
    .cell_h00_i(cell_h00_i),
    .cell_h00_q(cell_h00_q),
    .cell_h01_i(cell_h01_i),
    .cell_h01_q(cell_h01_q),
    .cell_h10_i(cell_h10_i),
    .cell_h10_q(cell_h10_q),
    .cell_h11_i(cell_h11_i),
    .cell_h11_q(cell_h11_q),
    .cell_tag(cell_tag),
    .cell_hop_index(cell_hop_index)
  );

  preprocessor u_preprocessor (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_hop_cos(cfg_hop_cos),
    .cfg_hop_sin(cfg_hop_sin),
    .cfg_combine00(cfg_combine00),
    .cfg_combine01(cfg_combine01),
    .cfg_combine10(cfg_combine10),
    .cfg_combine11(cfg_combine11),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_y0_i(cell_y0_i),
    .cell_y0_q(cell_y0_q),
    .cell_y1_i(cell_y1_i),
    .cell_y1_q(cell_y1_q),
    .cell_h00_i(cell_h00_i),
    .cell_h00_q(cell_h00_q),
    .cell_h01_i(cell_h01_i),
    .cell_h01_q(cell_h01_q),
    .cell_h10_i(cell_h10_i),
    .cell_h10_q(cell_h10_q),
    .cell_h11_i(cell_h11_i),
    .cell_h11_q(cell_h11_q),
    .cell_tag(cell_tag),
    .cell_hop_index(cell_hop_index),
    .param_valid(param_valid),
    .param_ready(param_ready),
    .param_tag(param_tag),
    .param_a_cu_i(param_a_cu_i),
    .param_a_cu_q(param_a_cu_q),
    .param_a_wu(param_a_wu),
    .param_a_cl_i(param_a_cl_i),
    .param_a_cl_q(param_a_cl_q),
    .param_a_k_i(param_a_k_i),
    .param_a_k_q(param_a_k_q),
    .param_a_wl(param_a_wl),
    .param_b_cu_i(param_b_cu_i),
    .param_b_cu_q(param_b_cu_q),
    .param_b_wu(param_b_wu),
    .param_b_cl_i(param_b_cl_i),
    .param_b_cl_q(param_b_cl_q),
    .param_b_k_i(param_b_k_i),
    .param_b_k_q(param_b_k_q),
    .param_b_wl(param_b_wl)
  );

  cell_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .param_valid(param_valid),
    .param_ready(param_ready),
    .param_tag(param_tag),
    .param_a_cu_i(param_a_cu_i),
    .param_a_cu_q(param_a_cu_q),
    .param_a_wu(param_a_wu),
    .param_a_cl_i(param_a_cl_i),
    .param_a_cl_q(param_a_cl_q),
    .param_a_k_i(param_a_k_i),
    .param_a_k_q(param_a_k_q),
    .param_a_wl(param_a_wl),
    .param_b_cu_i(param_b_cu_i),
    .param_b_cu_q(param_b_cu_q),
    .param_b_wu(param_b_wu),
    .param_b_cl_i(param_b_cl_i),
    .param_b_cl_q(param_b_cl_q),
    .param_b_k_i(param_b_k_i),
    .param_b_k_q(param_b_k_q),
    .param_b_wl(param_b_wl),
    .queue_valid(queue_valid),
    .queue_pop(queue_pop),
    .queue_tag(queue_tag),
    .queue_params_a(queue_params_a),
    .queue_params_b(queue_params_b)
  );

  candidate_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_const1(cfg_const1),
    .cfg_const2(cfg_const2),
    .queue_valid(queue_valid),
    .queue_pop(queue_pop),
    .queue_params_a(queue_params_a),
    .queue_params_b(queue_params_b),
    .result_room(result_room),
    .lane_valid(lane_valid),
    .lane_last(lane_last),
    .lane_end(lane_end),
    .lane_order(lane_order),
    .lane_point(lane_point),
    .lane_params(lane_params)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      candidate_lane u_lane (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .cfg_const1(cfg_const1),
        .cfg_const2(cfg_const2),
        .candidate_valid(lane_valid[lane]),
        .candidate_last(lane_last[lane]),
        .candidate_end(lane_end[lane]),
        .candidate_order(lane_order[lane]),
        .candidate_point(lane_point[8*lane +: 8]),
        .candidate_params(lane_params[112*lane +: 112]),
        .handoff_valid(handoff_valid[lane]),
        .handoff_end(handoff_end[lane]),
        .handoff_order(handoff_order[lane]),
        .handoff_minima(handoff_minima[288*lane +: 288])
      );
    end
  endgenerate

  llr_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg_const1(cfg_const1),
    .cfg_const2(cfg_const2),
    .cfg_scale1(cfg_scale1),
    .cfg_scale2(cfg_scale2),
    .handoff_valid(handoff_valid),
    .handoff_end(handoff_end),
    .handoff_order(handoff_order),
    .handoff_minima(handoff_minima),
    .result_valid(result_valid),
    .result_llr(result_llr)
  );

  llr_output u_output (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .cell_start(queue_pop),
    .cell_tag(queue_tag),
    .result_room(result_room),
    .result_valid(result_valid),
    .result_llr(result_llr),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_tag(llr_tag)
  );

endmodule
