// Channel memory.
// Eight SRAMs hold the entries h00, h01, h10 and h11 of two epoch banks.  The pilot
// writer reaches the four SRAMs of one bank and always has priority, and interpolation
// reads all eight at one address when the writer is silent.  Read data are captured
// in registers beside the macros and stay there until the next read of that bank.
module channel_memory (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         writer_request,
  input  wire         writer_write,
  input  wire         writer_bank,
  input  wire [7:0]   writer_address,
  input  wire [127:0] writer_data_h00,
  input  wire [127:0] writer_data_h01,
  input  wire [127:0] writer_data_h10,
  input  wire [127:0] writer_data_h11,
  output reg          writer_read_valid,

  input  wire         reader_request,
  input  wire [7:0]   reader_address,
  output wire         reader_grant,
  output reg          reader_read_valid,

  output wire         writer_access,

  output reg  [127:0] read_data_h00_b0,
  output reg  [127:0] read_data_h00_b1,
  output reg  [127:0] read_data_h01_b0,
  output reg  [127:0] read_data_h01_b1,
  output reg  [127:0] read_data_h10_b0,
  output reg  [127:0] read_data_h10_b1,
  output reg  [127:0] read_data_h11_b0,
  output reg  [127:0] read_data_h11_b1
);

  // Port arbitration

  wire        reader_go = reader_request & ~writer_request;
  wire        writer_b0 = writer_request & ~writer_bank;
  wire        writer_b1 = writer_request & writer_bank;
  wire        enable_b0 = writer_b0 | reader_go;
  wire        enable_b1 = writer_b1 | reader_go;
  wire        write_b0 = writer_b0 & writer_write;
  wire        write_b1 = writer_b1 & writer_write;
  wire [7:0]  address_b0 = writer_b0 ? writer_address : reader_address;
  wire [7:0]  address_b1 = writer_b1 ? writer_address : reader_address;

  assign reader_grant = ~writer_request;
  assign writer_access = writer_request;

  // Macros

  wire [127:0] sram_h00_b0;
  wire [127:0] sram_h00_b1;
  wire [127:0] sram_h01_b0;
  wire [127:0] sram_h01_b1;
  wire [127:0] sram_h10_b0;
  wire [127:0] sram_h10_b1;
  wire [127:0] sram_h11_b0;
  wire [127:0] sram_h11_b1;

  sram_256x128 u_sram_h00_b0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b0),
    .write_enable(write_b0),
    .address(address_b0),
    .write_data(writer_data_h00),
    .read_data(sram_h00_b0)
  );

  sram_256x128 u_sram_h00_b1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b1),
    .write_enable(write_b1),
    .address(address_b1),
    .write_data(writer_data_h00),
    .read_data(sram_h00_b1)
  );

  sram_256x128 u_sram_h01_b0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b0),
    .write_enable(write_b0),
    .address(address_b0),
    .write_data(writer_data_h01),
    .read_data(sram_h01_b0)
  );

  sram_256x128 u_sram_h01_b1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b1),
    .write_enable(write_b1),
    .address(address_b1),
    .write_data(writer_data_h01),
    .read_data(sram_h01_b1)
  );

  sram_256x128 u_sram_h10_b0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b0),
    .write_enable(write_b0),
    .address(address_b0),
    .write_data(writer_data_h10),
    .read_data(sram_h10_b0)
  );

  sram_256x128 u_sram_h10_b1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b1),
    .write_enable(write_b1),
    .address(address_b1),
    .write_data(writer_data_h10),
    .read_data(sram_h10_b1)
  );

  sram_256x128 u_sram_h11_b0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b0),
    .write_enable(write_b0),
    .address(address_b0),
    .write_data(writer_data_h11),
    .read_data(sram_h11_b0)
  );

  sram_256x128 u_sram_h11_b1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .chip_enable(enable_b1),
    .write_enable(write_b1),
    .address(address_b1),
    .write_data(writer_data_h11),
    .read_data(sram_h11_b1)
  );

  // Read tracking
  // Read data leave the macro in the cycle after the access, are captured at its end and
  // are announced to the requester in the cycle after that.

  reg         read_b0;
  reg         read_b1;
  reg         writer_read;
  reg         reader_read;

  wire        track_clk;

  clock_gate u_gate_track (
    .clk(clk),
    .enable(writer_request | reader_go | read_b0 | read_b1 | writer_read | reader_read | writer_read_valid | reader_read_valid | reset),
    .test_enable(scan_en),
    .gated_clk(track_clk)
  );

  always @(posedge track_clk) begin
    if (reset) begin
      read_b0 <= 1'b0;
      read_b1 <= 1'b0;
      writer_read <= 1'b0;
      reader_read <= 1'b0;
      writer_read_valid <= 1'b0;
      reader_read_valid <= 1'b0;
    end else begin
      read_b0 <= enable_b0 & ~write_b0;
      read_b1 <= enable_b1 & ~write_b1;
      writer_read <= writer_request & ~writer_write;
      reader_read <= reader_go;
      writer_read_valid <= writer_read;
      reader_read_valid <= reader_read;
    end
  end

  // Capture registers

  wire        capture_b0_clk;
  wire        capture_b1_clk;

  clock_gate u_gate_capture_b0 (
    .clk(clk),
    .enable(read_b0 | reset),
    .test_enable(scan_en),
    .gated_clk(capture_b0_clk)
  );

  clock_gate u_gate_capture_b1 (
    .clk(clk),
    .enable(read_b1 | reset),
    .test_enable(scan_en),
    .gated_clk(capture_b1_clk)
  );

  always @(posedge capture_b0_clk) begin
    read_data_h00_b0 <= sram_h00_b0;
    read_data_h01_b0 <= sram_h01_b0;
    read_data_h10_b0 <= sram_h10_b0;
    read_data_h11_b0 <= sram_h11_b0;
  end

  always @(posedge capture_b1_clk) begin
    read_data_h00_b1 <= sram_h00_b1;
    read_data_h01_b1 <= sram_h01_b1;
    read_data_h10_b1 <= sram_h10_b1;
    read_data_h11_b1 <= sram_h11_b1;
  end

endmodule
