Revision c1: the slice bench checks the saturation flag against revision c1's rule (infinity and NaN codes set it) and holds px_ready, clears and resets at chosen beats in the nonfinite run

--- a/tb/msr_slice_tb.sv
+++ b/tb/msr_slice_tb.sv
@@ -26,6 +26,10 @@
   localparam int FLAG_CLEAR_HELD = 8;
   localparam int FLAG_CLEAR_RANDOM = 9;
   localparam int FLAG_RATE = 2;
+  // nonfinite run (revision c1): px_ready held at single beats, and resets at a chosen edge
+  localparam int FLAG_HOLD = 10;
+  localparam int FLAG_RESET_EDGE = 11;
+  localparam int FLAG_RESET_LATE = 12;
 
   // DUT ports
   logic clk = 1'b0;
@@ -88,6 +92,9 @@
   logic [127:0] expect_data [0:MAX_OUT-1];
   logic [1:0] expect_keep [0:MAX_OUT-1];
   bit expect_sat [0:MAX_OUT-1];
+  bit expect_hidden [0:MAX_OUT-1];
+  bit expect_nonfinite [0:MAX_OUT-1];
+  int expect_group [0:MAX_OUT-1];
   int expect_tile [0:MAX_OUT-1];
   int expect_count = 0;
   int tile_first_beat [0:MAX_TILES];
@@ -138,6 +145,12 @@
     return tile_memory[t+1][40+flag];
   endfunction
 
+  // Flags 8 and up share their bits with the model's band cycles of a rate tile, so the flags of the
+  // nonfinite run count only in tiles without FLAG_RATE
+  function automatic bit tile_control(int t, int flag);
+    return tile_flag(t, flag) && !tile_flag(t, FLAG_RATE);
+  endfunction
+
   // band cycles of a rate measurement's tile with revision a's conflict handling, from the model
   function automatic int tile_model_cycles(int t);
     return int'(tile_memory[t+1][63:48]);
@@ -186,6 +199,16 @@
     return sat_known && sat_memory[index+1][0];
   endfunction
 
+  // An infinity or NaN code, which sets the flag from revision c1 on
+  function automatic bit nonfinite_code(logic [63:0] pixel);
+    for (int channel = 0; channel < 4; channel++) begin
+      if (pixel[16*channel +: 16] == 16'h7C00 || pixel[16*channel +: 16] == 16'hFC00 || pixel[16*channel +: 16] == 16'h7E00) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   function automatic int pixel_count();
     int count;
     count = 0;
@@ -196,10 +219,13 @@
   endfunction
 
   // Pixel beats of band order: a group's pixels in lane order, (pos 0, pos 1) or (pos 2, pos 3)
-  // paired when both sit in the group, else alone
+  // paired when both sit in the group, else alone. A beat of one pixel leaves the next lane's pixel of
+  // the group, if any, in the pack's second converter, where it must not set the flag (hidden).
   task automatic build_expected();
     int pixel_base;
+    int groups;
     pixel_base = 0;
+    groups = 0;
     for (int t = 0; t < tile_count; t++) begin
       int pixels;
       pixels = tile_pixels(t);
@@ -214,25 +240,34 @@
           p = group * LANES + lane;
           pos = p % 4;
           expect_tile[expect_count] = t;
+          expect_group[expect_count] = groups + group;
+          expect_hidden[expect_count] = 1'b0;
           if ((pos == 0 || pos == 2) && lane + 1 < LANES && p + 1 < pixels) begin
             expect_data[expect_count] = {pixel_memory[pixel_base+p+1], pixel_memory[pixel_base+p]};
             expect_keep[expect_count] = 2'b11;
             expect_sat[expect_count] = pixel_saturates(pixel_base + p) || pixel_saturates(pixel_base + p + 1);
+            expect_nonfinite[expect_count] = nonfinite_code(pixel_memory[pixel_base+p]) ||
+                                             nonfinite_code(pixel_memory[pixel_base+p+1]);
             lane += 2;
           end else if (pos == 0 || pos == 2) begin
             expect_data[expect_count] = {64'd0, pixel_memory[pixel_base+p]};
             expect_keep[expect_count] = 2'b01;
             expect_sat[expect_count] = pixel_saturates(pixel_base + p);
+            expect_nonfinite[expect_count] = nonfinite_code(pixel_memory[pixel_base+p]);
             lane += 1;
           end else begin
             expect_data[expect_count] = {pixel_memory[pixel_base+p], 64'd0};
             expect_keep[expect_count] = 2'b10;
             expect_sat[expect_count] = pixel_saturates(pixel_base + p);
+            expect_nonfinite[expect_count] = nonfinite_code(pixel_memory[pixel_base+p]);
+            expect_hidden[expect_count] = lane + 1 < LANES && p + 1 < pixels && !pixel_saturates(pixel_base + p) &&
+                                          pixel_saturates(pixel_base + p + 1);
             lane += 1;
           end
           expect_count++;
         end
       end
+      groups += (pixels + LANES - 1) / LANES;
       pixel_base += pixels;
     end
     tile_first_beat[tile_count] = expect_count;
@@ -368,26 +403,71 @@
     end
   endtask
 
+  // Reset at a chosen edge (tiles flagged FLAG_RESET_EDGE): px_ready is held low at the tile's first
+  // beat that leaves the flag clear and is followed in its group by a beat that sets it, so that the
+  // second beat waits in the conversion stage. When the first is shown again after EDGE_HOLD cycles, it
+  // is taken and rst rises, so that the second moves to the output registers at the edge where the
+  // registered reset acts, and the flag stays clear. With FLAG_RESET_LATE rst rises a cycle later: the
+  // second beat sets the flag at the first edge with rst high, and the reset clears it at the next.
+  localparam int EDGE_HOLD = 8;
+  localparam int EDGE_IDLE = 0;
+  localparam int EDGE_ARMED = 1;
+  localparam int EDGE_RELEASED = 2;
+  localparam int EDGE_FIRED = 3;
+  int edge_state = EDGE_IDLE;
+  int edge_beat = -1;
+  bit edge_late = 1'b0;
+  int edge_resets = 0;
+
   // Reset in the middle of a flagged tile: rst high for one rising edge, traffic again from the
   // first cycle after it
   task automatic reset_during(input int first, output int resume);
     int target;
     int delay;
+    bit at_edge;
     target = -1;
     resume = tile_count;
     for (int t = first; t < tile_count; t++) begin
-      if (target < 0 && tile_flag(t, FLAG_RESET)) begin
+      if (target < 0 && (tile_flag(t, FLAG_RESET) || tile_control(t, FLAG_RESET_EDGE))) begin
         target = t;
       end
     end
     if (target < 0) return;
 
-    // while the tile's pixels come out and the next tile streams in
-    delay = $urandom_range(1, tile_first_beat[target+1] - tile_first_beat[target] - 1);
-    while (expect_index < tile_first_beat[target] + delay) begin
-      @(negedge clk);
+    at_edge = 1'b0;
+    if (tile_control(target, FLAG_RESET_EDGE)) begin
+      edge_beat = -1;
+      for (int i = tile_first_beat[target]; i + 1 < tile_first_beat[target+1] && edge_beat < 0; i++) begin
+        if (!expect_sat[i] && expect_sat[i+1] && expect_group[i] == expect_group[i+1]) edge_beat = i;
+      end
+      if (edge_beat < 0) begin
+        fail($sformatf("tile %0d has no beat for the reset at a chosen edge", target));
+      end else begin
+        at_edge = 1'b1;
+      end
+    end
+
+    if (at_edge) begin
+      // rst rises in the checker, at the negative edge that decides the beat's ready
+      edge_late = tile_control(target, FLAG_RESET_LATE);
+      edge_state = EDGE_ARMED;
+      wait (edge_state == EDGE_FIRED);
+      edge_resets++;
+      if (edge_late) begin
+        $display("INFO reset during tile %0d at cycle %0d, acting one edge after beat %0d moves to the output registers",
+                 target, cycle, edge_beat + 1);
+      end else begin
+        $display("INFO reset during tile %0d at cycle %0d, acting at the edge where beat %0d moves to the output registers",
+                 target, cycle, edge_beat + 1);
+      end
+    end else begin
+      // while the tile's pixels come out and the next tile streams in
+      delay = $urandom_range(1, tile_first_beat[target+1] - tile_first_beat[target] - 1);
+      while (expect_index < tile_first_beat[target] + delay) begin
+        @(negedge clk);
+      end
+      $display("INFO reset during tile %0d at cycle %0d (%0d beats of tiles checked)", target, cycle, expect_index);
     end
-    $display("INFO reset during tile %0d at cycle %0d (%0d beats of tiles checked)", target, cycle, expect_index);
 
     abort = 1'b1;
     rst = 1'b1;
@@ -400,23 +480,78 @@
     @(negedge clk);
     rst = 1'b0;
     @(negedge clk);
+    // at the edge where the reset acted, the output registers took the beat that waited in the stage
+    if (at_edge && !edge_late) begin
+      logic [127:0] mask;
+      mask = {{64{expect_keep[edge_beat+1][1]}}, {64{expect_keep[edge_beat+1][0]}}};
+      if ((px_data & mask) !== (expect_data[edge_beat+1] & mask) || px_valid !== 1'b0) begin
+        fail($sformatf("at the edge where the reset acted: px_valid %b data %h, expected 0 and beat %0d %h", px_valid,
+                       px_data & mask, edge_beat + 1, expect_data[edge_beat+1] & mask));
+      end
+    end
+    edge_state = EDGE_IDLE;
     abort = 1'b0;
     resume = target + 1;
   endtask
 
   // cfg_sat_clr: high through tiles flagged for it, random in the saturation run and in tiles flagged
-  // for it, low otherwise and once every beat has been seen
-  always @(negedge clk) begin
+  // for it; in hold tiles high while the beat to be taken or the one after it is a hidden beat, so that
+  // the flag is clear when the hidden beat moves to the output registers and in the gap that px_ready
+  // holds after it; low otherwise and once every beat has been seen. The checker calls this after it has
+  // counted the beat taken in the cycle.
+  task automatic drive_clear();
     int t;
     t = (expect_index < expect_count) ? expect_tile[expect_index] : -1;
     if (t >= 0 && tile_flag(t, FLAG_CLEAR_HELD)) begin
       cfg_sat_clr = 1'b1;
     end else if (t >= 0 && (test_name == "saturation" || tile_flag(t, FLAG_CLEAR_RANDOM))) begin
       cfg_sat_clr = ($urandom_range(0, 99) < 20);
+    end else if (t >= 0 && tile_control(t, FLAG_HOLD)) begin
+      cfg_sat_clr = expect_hidden[expect_index] || (expect_index + 1 < expect_count && expect_hidden[expect_index+1]);
     end else begin
       cfg_sat_clr = 1'b0;
     end
-  end
+  endtask
+
+  // px_ready held low: in hold tiles for HOLD_CYCLES cycles from the first show of each hidden beat, so
+  // that the next beat waits in the stage behind it; at the target beat of a reset at a chosen edge
+  // until it is shown again after EDGE_HOLD cycles, when the reset starts
+  localparam int HOLD_CYCLES = 6;
+  int held_index = -1;
+  int held_cycles = 0;
+  int hidden_held = 0;
+
+  task automatic hold_ready();
+    int t;
+    if (edge_state == EDGE_RELEASED) begin
+      rst = 1'b1;
+      edge_state = EDGE_FIRED;
+      return;
+    end
+    if (expect_index >= expect_count || !reset_acted) return;
+    t = expect_tile[expect_index];
+    if (held_index != expect_index) begin
+      held_index = expect_index;
+      held_cycles = 0;
+    end
+    if (px_valid === 1'b1 || held_cycles > 0) held_cycles++;
+    if (edge_state == EDGE_ARMED && expect_index == edge_beat) begin
+      if (held_cycles > EDGE_HOLD && px_valid === 1'b1) begin
+        px_ready = 1'b1;
+        if (edge_late) begin
+          edge_state = EDGE_RELEASED;
+        end else begin
+          rst = 1'b1;
+          edge_state = EDGE_FIRED;
+        end
+      end else begin
+        px_ready = 1'b0;
+      end
+    end else if (tile_control(t, FLAG_HOLD) && expect_hidden[expect_index] && held_cycles <= HOLD_CYCLES) begin
+      px_ready = 1'b0;
+      if (held_cycles == 1) hidden_held++;
+    end
+  endtask
 
   // Saturation flag reference. The slice registers rst and cfg_sat_clr, so each acts on the flag at
   // the edge after the one that takes it; a beat that saturates sets the flag as it is first shown,
@@ -431,6 +566,9 @@
   int sat_meets = 0;
   int sat_clears = 0;
   int sat_resets = 0;
+  int nonfinite_beats [2] = '{0, 0};
+  int nonfinite_meets = 0;
+  int hidden_checked = 0;
 
   always @(posedge clk) begin
     rst_taken <= rst;
@@ -449,6 +587,14 @@
       if (saturating && clear_acting) sat_meets++;
       if (!saturating && clear_acting && sat_reference) sat_clears++;
       expected = saturating || (sat_reference && !clear_acting);
+      if (saturating && expect_nonfinite[expect_index]) begin
+        nonfinite_beats[tile_mode(expect_tile[expect_index])]++;
+        if (clear_acting) nonfinite_meets++;
+      end
+      // a first show of a hidden beat that leaves the flag clear: the second converter's pixel must not set it
+      if (px_valid === 1'b1 && !sat_repeat && expect_index < expect_count && expect_hidden[expect_index] && !expected) begin
+        hidden_checked++;
+      end
     end
     if (reset_acted && sts_sat !== expected) begin
       fail($sformatf("sts_sat %b, expected %b (beat %0d, clear %b, reset %b)", sts_sat, expected, expect_index,
@@ -481,6 +627,7 @@
       ready_run = px_ready ? $urandom_range(0, 20) : $urandom_range(0, 12);
       if (!px_ready && $urandom_range(0, 99) < 3) ready_run = $urandom_range(200, 1500);
     end
+    hold_ready();
     if (reset_pending && cycle >= reset_cycle + 2) begin
       expect_index = reset_jump;
       reset_pending = 1'b0;
@@ -507,6 +654,7 @@
         expect_index++;
       end
     end
+    drive_clear();
   end
 
   // Plan's rate for conflict-free schedules: 9 S taps a pixel, one tap a lane and cycle, and a partial
@@ -649,8 +797,17 @@
       @(negedge clk);
     end
     for (int i = 0; i < pixel_count() && !sat_known; i++) begin
-      if (largest_magnitude(pixel_memory[i])) begin
-        $display("BENCH FAIL no saturation bits for test %s, whose pixel %0d has a channel of 65504", test_name, i);
+      if (largest_magnitude(pixel_memory[i]) || nonfinite_code(pixel_memory[i])) begin
+        $display("BENCH FAIL no saturation bits for test %s, whose pixel %0d has a channel of 65504, an infinity or a NaN",
+                 test_name, i);
+        $finish;
+        @(negedge clk);
+      end
+    end
+    // revision c1's rule: an infinity or NaN code sets the flag, which the bits of an earlier revision miss
+    for (int i = 0; i < pixel_count() && sat_known; i++) begin
+      if (nonfinite_code(pixel_memory[i]) && !pixel_saturates(i)) begin
+        $display("BENCH FAIL flag bits of test %s leave pixel %0d clear, which has an infinity or NaN code", test_name, i);
         $finish;
         @(negedge clk);
       end
@@ -711,6 +868,31 @@
     if (test_name == "flag" && sat_resets == 0) begin
       fail("no reset met the flag set");
     end
+    $display("INFO beats with an infinity or NaN code %0d at 4x, %0d at 8x, %0d with a clear in the same cycle; %0d hidden beats shown with the flag clear, %0d held; %0d resets at a chosen edge",
+             nonfinite_beats[0], nonfinite_beats[1], nonfinite_meets, hidden_checked, hidden_held, edge_resets);
+    if (test_name == "nonfinite") begin
+      int edge_tiles;
+      int hidden_beats;
+      edge_tiles = 0;
+      for (int t = 0; t < tile_count; t++) begin
+        if (tile_control(t, FLAG_RESET_EDGE)) edge_tiles++;
+      end
+      hidden_beats = 0;
+      for (int i = 0; i < expect_count; i++) begin
+        if (expect_hidden[i]) hidden_beats++;
+      end
+      if (nonfinite_beats[0] == 0 || nonfinite_beats[1] == 0 || nonfinite_meets == 0 || sat_clears == 0 || sat_resets == 0) begin
+        fail("the run misses a beat with an infinity or NaN code in a mode, one meeting a clear, a clear or a reset of the flag");
+      end
+      if (edge_tiles == 0 || edge_resets != edge_tiles) begin
+        fail($sformatf("%0d resets at a chosen edge for %0d tiles", edge_resets, edge_tiles));
+      end
+      // with three lanes a group holds single beats at odd quad positions; with four every beat is a pair
+      if ((LANES == 3) != (hidden_beats > 0) || (hidden_beats > 0 && (hidden_checked == 0 || hidden_held == 0))) begin
+        fail($sformatf("LANES %0d: %0d hidden beats, %0d shown with the flag clear, %0d held", LANES, hidden_beats,
+                       hidden_checked, hidden_held));
+      end
+    end
     // scan_out is tied low in the RTL but carries the chains' last flops once scan is inserted
     if (scan_out !== '0) begin
       $display("INFO scan_out %h with scan_en low", scan_out);
