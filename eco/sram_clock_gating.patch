--- a/rtl/channel_memory.v
+++ b/rtl/channel_memory.v
@@ -63,6 +63,8 @@
 
   sram_256x128 u_sram_h00_b0 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b0),
     .write_enable(write_b0),
     .address(address_b0),
@@ -72,6 +74,8 @@
 
   sram_256x128 u_sram_h00_b1 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b1),
     .write_enable(write_b1),
     .address(address_b1),
@@ -81,6 +85,8 @@
 
   sram_256x128 u_sram_h01_b0 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b0),
     .write_enable(write_b0),
     .address(address_b0),
@@ -90,6 +96,8 @@
 
   sram_256x128 u_sram_h01_b1 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b1),
     .write_enable(write_b1),
     .address(address_b1),
@@ -99,6 +107,8 @@
 
   sram_256x128 u_sram_h10_b0 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b0),
     .write_enable(write_b0),
     .address(address_b0),
@@ -108,6 +118,8 @@
 
   sram_256x128 u_sram_h10_b1 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b1),
     .write_enable(write_b1),
     .address(address_b1),
@@ -117,6 +129,8 @@
 
   sram_256x128 u_sram_h11_b0 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b0),
     .write_enable(write_b0),
     .address(address_b0),
@@ -126,6 +140,8 @@
 
   sram_256x128 u_sram_h11_b1 (
     .clk(clk),
+    .reset(reset),
+    .scan_en(scan_en),
     .chip_enable(enable_b1),
     .write_enable(write_b1),
     .address(address_b1),
--- a/rtl/llr_output.v
+++ b/rtl/llr_output.v
@@ -16,8 +16,7 @@
     output wire        llr_valid,
     input  wire        llr_ready,
     output wire [95:0] llr_data,
-    output wire [24:0] llr_tag,
-    output wire        llr_transfer
+    output wire [24:0] llr_tag
 );
 
     function integer index_bits;
@@ -50,14 +49,12 @@
     wire                read_clk;
     wire                valid_clk;
     wire                word_clk;
-    wire                transfer_clk;
     reg  [INDEX_BITS:0] claim_pointer;
     reg  [INDEX_BITS:0] fill_pointer;
     reg  [INDEX_BITS:0] read_pointer;
     reg                 out_valid;
     reg  [24:0]         out_tag;
     reg  [95:0]         out_data;
-    reg                 transfer_q;
     wire [25*DEPTH-1:0] tag_store;
     wire [96*DEPTH-1:0] llr_store;
 
@@ -140,7 +137,6 @@
     wire                valid_if_held  = ~reset & (available | out_valid);
     wire [120:0]        word_if_ready  = reset ? 121'd0 : {head_tag, head_data};
     wire [120:0]        word_if_held   = reset ? 121'd0 : (out_valid ? {out_tag, out_data} : {head_tag, head_data});
-    wire                transfer_if_ready = ~reset & out_valid;
 
     clock_gate u_gate_read (
         .clk         (clk),
@@ -176,22 +172,9 @@
         {out_tag, out_data} <= llr_ready ? word_if_ready : word_if_held;
     end
 
-    // transfer strobe for the input unit's count of cells in the block, one cycle after the transfer
-    clock_gate u_gate_transfer (
-        .clk         (clk),
-        .enable      (reset | out_valid | transfer_q),
-        .test_enable (scan_en),
-        .gated_clk   (transfer_clk)
-    );
-
-    always @(posedge transfer_clk) begin
-        transfer_q <= llr_ready ? transfer_if_ready : 1'b0;
-    end
-
-    // The valid flop falls at the first clock edge in reset, so we mask it for that first cycle.
+    // ports straight from the output register
     assign llr_valid    = out_valid;
     assign llr_data     = out_data;
     assign llr_tag      = out_tag;
-    assign llr_transfer = transfer_q;
 
 endmodule
--- a/rtl/mimo_demod.v
+++ b/rtl/mimo_demod.v
@@ -164,7 +164,6 @@
   wire [288*LANES-1:0]   handoff_minima;
   wire                   result_valid;
   wire [95:0]            result_llr;
-  wire                   llr_transfer;
 
   // chains are stitched in the layout
   assign scan_out = 8'd0;
@@ -527,8 +526,7 @@
     .llr_valid(llr_valid),
     .llr_ready(llr_ready),
     .llr_data(llr_data),
-    .llr_tag(llr_tag),
-    .llr_transfer(llr_transfer)
+    .llr_tag(llr_tag)
   );
 
 endmodule
--- a/rtl/sram_256x128.v
+++ b/rtl/sram_256x128.v
@@ -1,6 +1,8 @@
-// 256 x 128 single-port SRAM, read data one cycle after the access
+// 256 x 128 single-port SRAM behind its own clock gate, read data one cycle after the access
 module sram_256x128 (
   input  wire         clk,
+  input  wire         reset,
+  input  wire         scan_en,
   input  wire         chip_enable,
   input  wire         write_enable,
   input  wire [7:0]   address,
@@ -8,8 +10,19 @@
   output wire [127:0] read_data
 );
 
-  fakeram_256x128 u_macro (
+  wire gated_clk;
+
+  // The macro's read data hold while its clock is stopped, exactly as with ce_in low, so the clock
+  // runs only for an access. It also runs through reset and in shift, where the other gates are open.
+  clock_gate u_gate (
     .clk(clk),
+    .enable(chip_enable | reset),
+    .test_enable(scan_en),
+    .gated_clk(gated_clk)
+  );
+
+  fakeram_256x128 u_macro (
+    .clk(gated_clk),
     .ce_in(chip_enable),
     .we_in(write_enable),
     .addr_in(address),
