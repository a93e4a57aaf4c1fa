Revision b: saturation flag checks in both benches (slice run flag, top run sat, the flag checked in every run)

--- a/tb/msr_slice_tb.sv
+++ b/tb/msr_slice_tb.sv
@@ -23,6 +23,8 @@
   // tile descriptor flags
   localparam int FLAG_RESET = 0;
   localparam int FLAG_AFTER_RESET = 1;
+  localparam int FLAG_CLEAR_HELD = 8;
+  localparam int FLAG_CLEAR_RANDOM = 9;
   localparam int FLAG_RATE = 2;
 
   // DUT ports
@@ -80,10 +82,12 @@
   logic [63:0] schedule_memory [0:MAX_SCHEDULES*128-1];
   logic [255:0] beat_memory [0:MAX_BEATS-1];
   logic [63:0] pixel_memory [0:MAX_PIXELS-1];
+  logic [15:0] sat_memory [0:MAX_PIXELS];
 
   // expected pixel beats
   logic [127:0] expect_data [0:MAX_OUT-1];
   logic [1:0] expect_keep [0:MAX_OUT-1];
+  bit expect_sat [0:MAX_OUT-1];
   int expect_tile [0:MAX_OUT-1];
   int expect_count = 0;
   int tile_first_beat [0:MAX_TILES];
@@ -154,6 +158,43 @@
     end
   endtask
 
+  // Saturation bits of the run's pixels, from the model. A run without them (one of a later revision)
+  // may hold no channel of the largest finite magnitude, the only code of a saturation, and the flag
+  // must then stay clear.
+  bit sat_known = 1'b0;
+
+  task automatic read_saturation();
+    int handle;
+    string path;
+    path = {`MSR_CASES, "/slice_", test_name, "_sat.hex"};
+    handle = $fopen(path, "r");
+    sat_known = handle != 0;
+    if (sat_known) begin
+      $fclose(handle);
+      $readmemh(path, sat_memory);
+    end
+  endtask
+
+  function automatic bit largest_magnitude(logic [63:0] pixel);
+    for (int channel = 0; channel < 4; channel++) begin
+      if (pixel[16*channel +: 15] == 15'h7BFF) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit pixel_saturates(int index);
+    return sat_known && sat_memory[index+1][0];
+  endfunction
+
+  function automatic int pixel_count();
+    int count;
+    count = 0;
+    for (int t = 0; t < tile_count; t++) begin
+      count += tile_pixels(t);
+    end
+    return count;
+  endfunction
+
   // Pixel beats of band order: a group's pixels in lane order, (pos 0, pos 1) or (pos 2, pos 3)
   // paired when both sit in the group, else alone
   task automatic build_expected();
@@ -176,14 +217,17 @@
           if ((pos == 0 || pos == 2) && lane + 1 < LANES && p + 1 < pixels) begin
             expect_data[expect_count] = {pixel_memory[pixel_base+p+1], pixel_memory[pixel_base+p]};
             expect_keep[expect_count] = 2'b11;
+            expect_sat[expect_count] = pixel_saturates(pixel_base + p) || pixel_saturates(pixel_base + p + 1);
             lane += 2;
           end else if (pos == 0 || pos == 2) begin
             expect_data[expect_count] = {64'd0, pixel_memory[pixel_base+p]};
             expect_keep[expect_count] = 2'b01;
+            expect_sat[expect_count] = pixel_saturates(pixel_base + p);
             lane += 1;
           end else begin
             expect_data[expect_count] = {pixel_memory[pixel_base+p], 64'd0};
             expect_keep[expect_count] = 2'b10;
+            expect_sat[expect_count] = pixel_saturates(pixel_base + p);
             lane += 1;
           end
           expect_count++;
@@ -360,6 +404,63 @@
     resume = target + 1;
   endtask
 
+  // cfg_sat_clr: high through tiles flagged for it, random in the saturation run and in tiles flagged
+  // for it, low otherwise and once every beat has been seen
+  always @(negedge clk) begin
+    int t;
+    t = (expect_index < expect_count) ? expect_tile[expect_index] : -1;
+    if (t >= 0 && tile_flag(t, FLAG_CLEAR_HELD)) begin
+      cfg_sat_clr = 1'b1;
+    end else if (t >= 0 && (test_name == "saturation" || tile_flag(t, FLAG_CLEAR_RANDOM))) begin
+      cfg_sat_clr = ($urandom_range(0, 99) < 20);
+    end else begin
+      cfg_sat_clr = 1'b0;
+    end
+  end
+
+  // Saturation flag reference. The slice registers rst and cfg_sat_clr, so each acts on the flag at
+  // the edge after the one that takes it; a beat that saturates sets the flag as it is first shown,
+  // over a clear of the same cycle; a beat shown again after it was not taken sets nothing.
+  bit rst_taken = 1'b1;
+  bit clear_taken = 1'b0;
+  bit rst_acting = 1'b1;
+  bit clear_acting = 1'b0;
+  bit sat_reference = 1'b0;
+  bit sat_repeat = 1'b0;
+  int sat_beats [2] = '{0, 0};
+  int sat_meets = 0;
+  int sat_clears = 0;
+  int sat_resets = 0;
+
+  always @(posedge clk) begin
+    rst_taken <= rst;
+    clear_taken <= cfg_sat_clr;
+  end
+
+  task automatic check_saturation();
+    bit saturating;
+    bit expected;
+    saturating = px_valid === 1'b1 && !sat_repeat && expect_index < expect_count && expect_sat[expect_index];
+    if (rst_acting) begin
+      if (sat_reference) sat_resets++;
+      expected = 1'b0;
+    end else begin
+      if (saturating) sat_beats[tile_mode(expect_tile[expect_index])]++;
+      if (saturating && clear_acting) sat_meets++;
+      if (!saturating && clear_acting && sat_reference) sat_clears++;
+      expected = saturating || (sat_reference && !clear_acting);
+    end
+    if (reset_acted && sts_sat !== expected) begin
+      fail($sformatf("sts_sat %b, expected %b (beat %0d, clear %b, reset %b)", sts_sat, expected, expect_index,
+                     clear_acting, rst_acting));
+    end
+    sat_reference = expected;
+    if (px_valid === 1'b1) sat_repeat = !px_ready;
+    if (rst_acting) sat_repeat = 1'b0;
+    rst_acting = rst_taken;
+    clear_acting = clear_taken;
+  endtask
+
   // Checker: every pixel beat against band order; beats of the interrupted tile may still
   // complete at the two edges before the registered reset takes effect. From power-up the
   // outputs are judged only once the first reset has acted, since the slice registers rst
@@ -384,6 +485,7 @@
       expect_index = reset_jump;
       reset_pending = 1'b0;
     end
+    check_saturation();
     if (px_valid && px_ready && reset_acted) begin
       last_beat_cycle = cycle;
       progress_cycle = cycle;
@@ -532,6 +634,7 @@
     $readmemh({`MSR_CASES, "/slice_", test_name, "_sched.hex"}, schedule_memory);
     $readmemh({`MSR_CASES, "/slice_", test_name, "_lb.hex"}, beat_memory);
     $readmemh({`MSR_CASES, "/slice_", test_name, "_px.hex"}, pixel_memory);
+    read_saturation();
     read_replay();
     tile_count = int'(tile_memory[0]);
     if (tile_count <= 0 || tile_count > MAX_TILES) begin
@@ -540,6 +643,18 @@
       @(negedge clk);
     end
     build_expected();
+    if (sat_known && sat_memory[0] !== 16'(pixel_count())) begin
+      $display("BENCH FAIL saturation bits for %0d pixels, the tiles hold %0d", sat_memory[0], pixel_count());
+      $finish;
+      @(negedge clk);
+    end
+    for (int i = 0; i < pixel_count() && !sat_known; i++) begin
+      if (largest_magnitude(pixel_memory[i])) begin
+        $display("BENCH FAIL no saturation bits for test %s, whose pixel %0d has a channel of 65504", test_name, i);
+        $finish;
+        @(negedge clk);
+      end
+    end
     random_ready = (test_name == "backpressure" || test_name == "reset" || test_name == "replay_backpressure" ||
                     test_name == "replay_reset");
     random_beats = (test_name == "backpressure" || test_name == "replay_backpressure");
@@ -578,8 +693,23 @@
     if (!sts_drained) begin
       fail("sts_drained low at the end");
     end
-    if (sts_sat !== 1'b0) begin
-      fail("sts_sat not 0");
+
+    // the slice's reset alone, with the flag set
+    if (sat_reference) begin
+      rst = 1'b1;
+      @(negedge clk);
+      rst = 1'b0;
+      repeat (4) @(negedge clk);
+    end
+    $display("INFO saturating beats %0d at 4x, %0d at 8x; %0d with a clear in the same cycle, %0d clears of the flag, %0d resets of the flag",
+             sat_beats[0], sat_beats[1], sat_meets, sat_clears, sat_resets);
+    if (test_name == "saturation" || test_name == "flag") begin
+      if (sat_beats[0] == 0 || sat_beats[1] == 0 || sat_meets == 0 || sat_clears == 0) begin
+        fail("the run misses a saturating beat of a mode, a saturation meeting a clear, or a clear of the flag");
+      end
+    end
+    if (test_name == "flag" && sat_resets == 0) begin
+      fail("no reset met the flag set");
     end
     // scan_out is tied low in the RTL but carries the chains' last flops once scan is inserted
     if (scan_out !== '0) begin
--- a/tb/msr_top_tb.sv
+++ b/tb/msr_top_tb.sv
@@ -17,6 +17,7 @@
   // APB addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
+  localparam logic [11:0] ADDR_SAT = 12'h008;
   localparam logic [11:0] ADDR_PATD = 12'h010;
   localparam logic [11:0] ADDR_PATW = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h4D535201;
@@ -94,6 +95,7 @@
   logic [255:0] sample_memory [0:MAX_SAMPLES-1];
   logic [127:0] write_memory [0:MAX_WRITES-1];
   logic [191:0] script_memory [0:MAX_STEPS];
+  logic [63:0] action_memory [0:MAX_COMMANDS];
 
   string test_name = "workload";
   int unsigned seed = 1;
@@ -947,6 +949,126 @@
     if (reset_kind == 1) $display("INFO the staging registers keep their values through a core reset");
   endtask
 
+  // sat run: one command entry at a time; after each, SAT is read and may be cleared, the other
+  // registers are accessed, and a reset of one kind is applied, with the model's values. A clear that
+  // is not read back stays the last access while the next tile saturates.
+  task automatic drive_entry_samples(input int i);
+    int index;
+    index = 0;
+    while (index < entry_count(i)) begin
+      smp_valid = 1'b1;
+      smp_data = sample_memory[entry_start(i)+index];
+      if (smp_ready) begin
+        index++;
+        progress_cycle = cycle;
+      end
+      @(negedge clk);
+    end
+    smp_valid = 1'b0;
+  endtask
+
+  // writes to the other registers and errors leave SAT alone, and reads of them show no SAT bit
+  task automatic check_other_registers(input logic [3:0] sat, input logic [7:0] status);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    apb_write(ADDR_ID, 32'hFFFFFFFF, error);
+    if (error) fail("ID write: PSLVERR");
+    apb_write(12'h00C, 32'hFFFFFFFF, error);
+    if (!error) fail("write to 00C: no PSLVERR");
+    apb_write(ADDR_STATUS, 32'hFFFFFFF9, error);
+    if (error) fail("STATUS write: PSLVERR");
+    apb_write(ADDR_PATD, 32'hFFFFFFFF, error);
+    if (error) fail("PATD0 write: PSLVERR");
+    apb_expect(ADDR_PATD, 32'hFFFFFFFF);
+    apb_expect(ADDR_ID, ID_VALUE);
+    apb_expect(ADDR_PATW, 32'h0);
+    apb_expect(ADDR_STATUS, {24'd0, status});
+    apb_read(12'h808, data, error);
+    if (!error || data !== 32'h0) fail($sformatf("read of 808: %08h PSLVERR %0d, expected 0 with PSLVERR", data, error));
+
+    // a read with ones on the write data clears nothing
+    apb_access(1'b0, ADDR_SAT, 32'hFFFFFFFF, data, error, aborted);
+    if (aborted || error || data !== {28'd0, sat}) begin
+      fail($sformatf("SAT read with write data of ones: %08h PSLVERR %0d, expected %08h", data, error, {28'd0, sat}));
+    end
+    apb_expect(ADDR_SAT, {28'd0, sat});
+  endtask
+
+  task automatic run_saturation();
+    int resets;
+    resets = 0;
+    if (action_memory[0] !== 64'(command_count)) begin
+      fail($sformatf("%0d SAT actions for %0d command entries", action_memory[0], command_count));
+      return;
+    end
+    for (int i = 0; i < command_count; i++) begin
+      logic [63:0] action;
+      logic [31:0] data;
+      bit error;
+      bit aborted;
+      action = action_memory[i+1];
+      @(negedge clk);
+      fork
+        send_command(entry_word(i), aborted);
+        drive_entry_samples(i);
+      join
+      commands_sent = i + 1;
+      while (write_index < entry_write_start[i+1]) begin
+        @(negedge clk);
+      end
+
+      @(negedge pclk);
+      apb_expect(ADDR_SAT, {28'd0, action[3:0]});
+      if (action[20]) check_other_registers(action[3:0], action[31:24]);
+      if (action[7:4] != 4'd0) begin
+        apb_write(ADDR_SAT, {28'hFFFFFFF, action[7:4]}, error);
+        if (error) fail("SAT write: PSLVERR");
+        // unless the next entry reads it first
+        if (!action[21]) apb_expect(ADDR_SAT, {28'd0, action[11:8]});
+      end
+
+      case (action[13:12])
+        2'd1: begin
+          // accesses while the core is in reset end with PSLVERR and change nothing
+          rst_n = 1'b0;
+          repeat (4) @(negedge pclk);
+          apb_write(ADDR_SAT, 32'hFFFFFFFF, error);
+          if (!error) fail("SAT write during a core reset: no PSLVERR");
+          apb_read(ADDR_SAT, data, error);
+          if (!error || data !== 32'h0) fail($sformatf("SAT read during a core reset: %08h PSLVERR %0d", data, error));
+          #((30.0 + 6.0 * period_ns) * 1ns);
+          rst_n = 1'b1;
+          resets++;
+        end
+        2'd2: begin
+          presetn = 1'b0;
+          #60ns;
+          presetn = 1'b1;
+          resets++;
+        end
+        2'd3: begin
+          rst_n = 1'b0;
+          presetn = 1'b0;
+          #60ns;
+          rst_n = 1'b1;
+          presetn = 1'b1;
+          resets++;
+        end
+        default: begin
+        end
+      endcase
+      if (action[13:12] != 2'd0) begin
+        @(negedge pclk);
+        apb_read_retry(ADDR_SAT, data);
+        if (data !== {28'd0, action[19:16]}) begin
+          fail($sformatf("SAT after reset kind %0d: %08h, expected %08h", action[13:12], data, {28'd0, action[19:16]}));
+        end
+      end
+    end
+    $display("INFO %0d entries with SAT checks, %0d resets", command_count, resets);
+  endtask
+
   // Watchdog: a cycle limit, and no transfer on any port for too long
   initial begin
     wait (cycle >= CYCLE_LIMIT || cycle - progress_cycle > STALL_LIMIT);
@@ -976,6 +1098,9 @@
       $readmemh({"tests/cases/top_", test_name, "_cmd.hex"}, command_memory);
       $readmemh({"tests/cases/top_", test_name, "_smp.hex"}, sample_memory);
       $readmemh({"tests/cases/top_", test_name, "_wr.hex"}, write_memory);
+      if (test_name == "sat") begin
+        $readmemh("tests/cases/top_sat_actions.hex", action_memory);
+      end
       command_count = int'(command_memory[0][31:0]);
       if (command_count <= 0 || command_count > MAX_COMMANDS) begin
         $display("BENCH FAIL no commands for test %s", test_name);
@@ -1023,6 +1148,8 @@
           end
           apb_reset_events(6);
         join
+      end else if (test_name == "sat") begin
+        run_saturation();
       end else begin
         run_traffic();
       end
