Revision b: saturation flag of the slice (msr_pack, msr_slice) and the SAT register of the top (msr_apb, msr_top)

--- a/rtl/msr_pack.sv
+++ b/rtl/msr_pack.sv
@@ -22,7 +22,9 @@
   output logic px_valid,
   input  logic px_ready,
   output logic [1:0] px_keep,
-  output logic [127:0] px_data
+  output logic [127:0] px_data,
+  input  logic sat_clear,
+  output logic sat_flag
 );
 
   // Index of the highest set bit, 0 when none is set
@@ -208,6 +210,7 @@
   logic out_enable;
   logic out_clk;
   logic [63:0] pixel_code [2];
+  logic [3:0] channel_saturated [2];
 
   assign out_enable = out_load | rst;
 
@@ -230,6 +233,22 @@
     px_data[127:64] <= stage_keep[0] ? pixel_code[1] : pixel_code[0];
   end
 
+  // Saturation flag
+  // Set as a beat moves to the output registers, by its first converter and, in a beat of two pixels,
+  // by its second; a saturation in the cycle of a clear sets the flag. The clock is not gated, so
+  // that the flag takes both.
+  logic sat_event;
+
+  assign sat_event = out_load & ((|channel_saturated[0]) | (&stage_keep) & (|channel_saturated[1]));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_flag <= 1'b0;
+    end else begin
+      sat_flag <= sat_event | sat_flag & !sat_clear;
+    end
+  end
+
   // Converters: slot 0 takes the beat's first lane, slot 1 the lane after it.
   // With four lanes, lane l holds quad position l, so a beat starts at lane 0
   // or 2 and the masks below leave two-input selects.
@@ -336,6 +355,15 @@
 
       assign pixel_code[s][16*h +: 16] = code;
 
+      // Saturation, from the stage registers alone: an overflow or a total of 2^16 or more (the select
+      // of 7BFF among the forced codes), or a total of 65520 to 2^16 in magnitude, which rounds past
+      // 65504. Magnitude bits [40:29] are total bits [50:39]; a negative total holds its one's
+      // complement there, so exactly -65520 (a tie that rounds up) shows as FFE with no lower bit set.
+      logic round_past;
+
+      assign round_past = (&stage_magnitude[40:30]) & (stage_magnitude[29] | stage_negative & (&stage_trail) & !stage_low);
+      assign channel_saturated[s][h] = stage_force ? (&stage_select) : round_past;
+
     end
 
   end
--- a/rtl/msr_slice.sv
+++ b/rtl/msr_slice.sv
@@ -29,16 +29,17 @@
   input  logic cfg_sat_clr
 );
 
-  // scan chains are stitched after synthesis; the saturation flag is reserved for a later revision
+  // scan chains are stitched after synthesis
   assign scan_out = '0;
-  assign sts_sat = 1'b0;
 
   // Port registers (msr_lbw and msr_sched register their own ports)
   logic rst_q;
   logic px_ready_q;
+  logic sat_clear;
 
   always_ff @(posedge clk) begin
     rst_q <= rst;
+    sat_clear <= cfg_sat_clr;
   end
 
   always_ff @(posedge clk) begin
@@ -280,7 +281,9 @@
     .px_valid   (px_valid),
     .px_ready   (px_ready_q),
     .px_keep    (px_keep),
-    .px_data    (px_data)
+    .px_data    (px_data),
+    .sat_clear  (sat_clear),
+    .sat_flag   (sts_sat)
   );
 
   // Pixel latency check (plan, Pixel latency)
--- a/rtl/msr_apb.sv
+++ b/rtl/msr_apb.sv
@@ -24,7 +24,9 @@
   input  logic rejected,
   input  logic badcmd,
   input  logic [3:0] cur_pattern,
-  input  logic cur_mode
+  input  logic cur_mode,
+  input  logic [3:0] sat,
+  output logic [3:0] sat_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D535201;
@@ -259,6 +261,17 @@
     end
   end
 
+  // SAT clears, one cycle for each slice written with a 1; no reset, since exec is low from the first
+  // cycle of a reset. The decodes are exclusive, so an access that selects no other register and is no
+  // error is the SAT access; it needs no select register of its own.
+  logic sel_sat;
+
+  assign sel_sat = !(sel_none | sel_id | sel_status | sel_patw | (|sel_patd));
+
+  always_ff @(posedge clk) begin
+    sat_clear <= {4{exec & access_write & sel_sat}} & hold_wdata[3:0];
+  end
+
   // PATD staging, one gated word each
   for (genvar word = 0; word < 8; word++) begin : g_patd
     logic patd_clk;
@@ -298,6 +311,7 @@
   always_comb begin
     read_data = {32{sel_id}} & ID_VALUE;
     read_data |= {32{sel_status}} & status_word;
+    read_data |= {28'd0, {4{sel_sat}} & sat};
     for (int word = 0; word < 8; word++) begin
       read_data |= {32{sel_patd[word]}} & pw_data[32 * word +: 32];
     end
--- a/rtl/msr_top.sv
+++ b/rtl/msr_top.sv
@@ -173,6 +173,9 @@
   );
 
   // APB registers
+  logic [3:0] sts_sat;
+  logic [3:0] sat_clear;
+
   msr_apb u_apb (
     .pclk        (pclk),
     .prst        (prst),
@@ -195,12 +198,12 @@
     .rejected    (rejected),
     .badcmd      (badcmd),
     .cur_pattern (cur_pattern),
-    .cur_mode    (cur_mode)
+    .cur_mode    (cur_mode),
+    .sat         (sts_sat),
+    .sat_clear   (sat_clear)
   );
 
   // Slices
-  logic [3:0] sts_sat;
-
   msr_slice u_slice0 (
     .clk         (clk),
     .rst         (rst),
@@ -223,7 +226,7 @@
     .px_data     (px_data[0 * 128 +: 128]),
     .sts_drained (sl_drained[0]),
     .sts_sat     (sts_sat[0]),
-    .cfg_sat_clr (1'b0)
+    .cfg_sat_clr (sat_clear[0])
   );
 
   msr_slice u_slice1 (
@@ -248,7 +251,7 @@
     .px_data     (px_data[1 * 128 +: 128]),
     .sts_drained (sl_drained[1]),
     .sts_sat     (sts_sat[1]),
-    .cfg_sat_clr (1'b0)
+    .cfg_sat_clr (sat_clear[1])
   );
 
   msr_slice u_slice2 (
@@ -273,7 +276,7 @@
     .px_data     (px_data[2 * 128 +: 128]),
     .sts_drained (sl_drained[2]),
     .sts_sat     (sts_sat[2]),
-    .cfg_sat_clr (1'b0)
+    .cfg_sat_clr (sat_clear[2])
   );
 
   msr_slice u_slice3 (
@@ -298,7 +301,7 @@
     .px_data     (px_data[3 * 128 +: 128]),
     .sts_drained (sl_drained[3]),
     .sts_sat     (sts_sat[3]),
-    .cfg_sat_clr (1'b0)
+    .cfg_sat_clr (sat_clear[3])
   );
 
   // Top scan chains, connected at scan insertion
