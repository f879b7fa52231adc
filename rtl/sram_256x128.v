// 256 x 128 single-port SRAM behind its own clock gate, read data one cycle after the access
module sram_256x128 (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire gated_clk;

  // The macro's read data hold while its clock is stopped, exactly as with ce_in low, so the clock
  // runs only for an access. It also runs through reset and in shift, where the other gates are open.
  clock_gate u_gate (
    .clk(clk),
    .enable(chip_enable | reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk(gated_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
