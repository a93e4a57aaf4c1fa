Revision c1: the saturation flag of the slice also set by an infinity or NaN code (msr_pack)

--- a/rtl/msr_pack.sv
+++ b/rtl/msr_pack.sv
@@ -211,6 +211,7 @@
   logic out_clk;
   logic [63:0] pixel_code [2];
   logic [3:0] channel_saturated [2];
+  logic [3:0] channel_nonfinite [2];
 
   assign out_enable = out_load | rst;
 
@@ -235,11 +236,13 @@
 
   // Saturation flag
   // Set as a beat moves to the output registers, by its first converter and, in a beat of two pixels,
-  // by its second; a saturation in the cycle of a clear sets the flag. The clock is not gated, so
+  // by its second, when a channel takes a code other than its rounded value: a saturation or an
+  // infinity or NaN code; a set in the cycle of a clear sets the flag. The clock is not gated, so
   // that the flag takes both.
   logic sat_event;
 
-  assign sat_event = out_load & ((|channel_saturated[0]) | (&stage_keep) & (|channel_saturated[1]));
+  assign sat_event = out_load & ((|channel_saturated[0]) | (|channel_nonfinite[0]) |
+                                 (&stage_keep) & ((|channel_saturated[1]) | (|channel_nonfinite[1])));
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -364,6 +367,10 @@
       assign round_past = (&stage_magnitude[40:30]) & (stage_magnitude[29] | stage_negative & (&stage_trail) & !stage_low);
       assign channel_saturated[s][h] = stage_force ? (&stage_select) : round_past;
 
+      // Infinity or NaN code: the forced codes other than 7BFF (selects 0 to 2). The term stays apart
+      // from the one above, so that stage_select keeps its readers and its binary encoding.
+      assign channel_nonfinite[s][h] = stage_force & !(&stage_select);
+
     end
 
   end
