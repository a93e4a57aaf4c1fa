--- a/tb/msr_slice_tb.sv
+++ b/tb/msr_slice_tb.sv
@@ -2,6 +2,12 @@
 
 // clock periods and reset lengths come from plusargs, so delays are not constants
 /* verilator lint_off ZERODLY */
+
+// folder of the reference vectors; a revision's design sets its own
+`ifndef MSR_CASES
+`define MSR_CASES "tests/cases"
+`endif
+
 module msr_slice_tb;
   import msr_pkg::*;
 
@@ -70,6 +76,7 @@
 
   // reference vectors
   logic [63:0] tile_memory [0:MAX_TILES];
+  logic [63:0] replay_memory [0:MAX_TILES];
   logic [63:0] schedule_memory [0:MAX_SCHEDULES*128-1];
   logic [255:0] beat_memory [0:MAX_BEATS-1];
   logic [63:0] pixel_memory [0:MAX_PIXELS-1];
@@ -446,6 +453,60 @@
     end
   endtask
 
+  // Band cycles of each tile with conflict replay, from the model (runs with rate tiles)
+  task automatic read_replay();
+    int handle;
+    string path;
+    path = {`MSR_CASES, "/slice_", test_name, "_replay.hex"};
+    replay_memory[0] = '0;
+    handle = $fopen(path, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      $readmemh(path, replay_memory);
+    end
+  endtask
+
+  // Rate over the flagged tiles of one mode and height (first beats of the second and the last, as measure_rate):
+  // conflict replay must beat revision a's model and meet the replay model's cycle count
+  task automatic check_replay_rate(input string name, input bit mode, input int height, input bit print);
+    int tiles [$];
+    int pixels;
+    int conflict_cycles;
+    int replay_cycles;
+    real rate;
+    for (int t = 0; t < tile_count; t++) begin
+      if (tile_mode(t) == mode && tile_height(t) == height && tile_flag(t, FLAG_RATE)) begin
+        tiles.push_back(t);
+      end
+    end
+    if (tiles.size() < 5 || int'(replay_memory[0]) != tile_count) begin
+      fail($sformatf("%s: %0d rate tiles, replay cycles of %0d tiles for %0d", name, tiles.size(),
+                     int'(replay_memory[0]), tile_count));
+      return;
+    end
+    pixels = 0;
+    conflict_cycles = 0;
+    replay_cycles = 0;
+    for (int i = 1; i < tiles.size() - 1; i++) begin
+      pixels += tile_pixels(tiles[i]);
+      conflict_cycles += tile_model_cycles(tiles[i]);
+      replay_cycles += int'(replay_memory[tiles[i]+1]);
+    end
+    rate = real'(tile_first_cycle[tiles[tiles.size()-1]] - tile_first_cycle[tiles[1]]) / real'(pixels);
+    if (print) begin
+      $display("FIGURE %s %0.3f", name, rate);
+    end
+    $display("INFO %s %0.3f: revision a's model %0.3f, replay model %0.3f", name, rate,
+             real'(conflict_cycles) / real'(pixels), real'(replay_cycles) / real'(pixels));
+    if (rate > real'(conflict_cycles) / real'(pixels) - 0.0005) begin
+      fail($sformatf("%s %0.3f, not faster than revision a's model %0.3f", name, rate,
+                     real'(conflict_cycles) / real'(pixels)));
+    end
+    if (rate > real'(replay_cycles) / real'(pixels) + 0.0005 || rate < real'(replay_cycles) / real'(pixels) - 0.0005) begin
+      fail($sformatf("%s %0.3f, the replay model gives %0.3f", name, rate, real'(replay_cycles) / real'(pixels)));
+    end
+  endtask
+
   // Watchdog
   initial begin
     wait (cycle >= CYCLE_LIMIT || cycle - progress_cycle > STALL_LIMIT);
@@ -467,10 +528,11 @@
       run_clock();
     join_none
 
-    $readmemh({"tests/cases/slice_", test_name, "_tile.hex"}, tile_memory);
-    $readmemh({"tests/cases/slice_", test_name, "_sched.hex"}, schedule_memory);
-    $readmemh({"tests/cases/slice_", test_name, "_lb.hex"}, beat_memory);
-    $readmemh({"tests/cases/slice_", test_name, "_px.hex"}, pixel_memory);
+    $readmemh({`MSR_CASES, "/slice_", test_name, "_tile.hex"}, tile_memory);
+    $readmemh({`MSR_CASES, "/slice_", test_name, "_sched.hex"}, schedule_memory);
+    $readmemh({`MSR_CASES, "/slice_", test_name, "_lb.hex"}, beat_memory);
+    $readmemh({`MSR_CASES, "/slice_", test_name, "_px.hex"}, pixel_memory);
+    read_replay();
     tile_count = int'(tile_memory[0]);
     if (tile_count <= 0 || tile_count > MAX_TILES) begin
       $display("BENCH FAIL no tiles for test %s", test_name);
@@ -478,8 +540,9 @@
       @(negedge clk);
     end
     build_expected();
-    random_ready = (test_name == "backpressure" || test_name == "reset");
-    random_beats = (test_name == "backpressure");
+    random_ready = (test_name == "backpressure" || test_name == "reset" || test_name == "replay_backpressure" ||
+                    test_name == "replay_reset");
+    random_beats = (test_name == "backpressure" || test_name == "replay_backpressure");
     $display("INFO test %s: %0d tiles, %0d px beats, LANES %0d, period %0.3f ns, seed %0d",
              test_name, tile_count, expect_count, LANES, period_ns, seed);
 
@@ -546,6 +609,14 @@
       end
     end
 
+    // conflict replay: the rate under conflicts, against revision a's model and the replay model
+    if (test_name == "conflicts") begin
+      check_replay_rate("cycles_per_px_conflicts", 1'b0, 6, 1'b0);
+    end
+    if (test_name == "replay") begin
+      check_replay_rate("cycles_per_px_replay", 1'b0, 6, 1'b1);
+    end
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
