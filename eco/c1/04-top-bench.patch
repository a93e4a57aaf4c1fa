Revision c1: the top bench checks ID 0x4D535202, apb_prdata 0 on every completed write, and SAT set by infinities and NaNs in the sat run

--- a/tb/msr_top_tb.sv
+++ b/tb/msr_top_tb.sv
@@ -20,7 +20,8 @@
   localparam logic [11:0] ADDR_SAT = 12'h008;
   localparam logic [11:0] ADDR_PATD = 12'h010;
   localparam logic [11:0] ADDR_PATW = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4D535201;
+  // ID of revision c1 (0x4D535201 in revisions a to c, which the apb run's reference vectors hold)
+  localparam logic [31:0] ID_VALUE = 32'h4D535202;
 
   // command entry flags
   localparam int FLAG_SEGMENT = 0;
@@ -28,6 +29,18 @@
   localparam int FLAG_CHECK_STATUS = 2;
   localparam int FLAG_REWRITE = 3;
 
+  // Non-finite samples of the sat run (revision c1): one channel of one sample of a tile that saturates no
+  // slice is replaced by an infinity or a NaN. x and y are the sample's tile column and row (-1 for the
+  // apron before the first, 64 or H after the last). Entries 2 and 4 are 4x tiles, 15 and 16 8x tiles;
+  // column 16 is read by pixels of slices 0 and 1, columns -1 and 64 only by the tile's edge pixels.
+  localparam int SPECIALS = 5;
+  localparam int SPECIAL_ENTRY [SPECIALS] = '{2, 4, 15, 16, 16};
+  localparam int SPECIAL_X [SPECIALS] = '{55, 16, 40, -1, 64};
+  localparam int SPECIAL_Y [SPECIALS] = '{0, 1, 1, -1, 0};
+  localparam int SPECIAL_SAMPLE [SPECIALS] = '{2, 1, 5, 7, 4};
+  localparam int SPECIAL_CHANNEL [SPECIALS] = '{0, 3, 2, 1, 0};
+  localparam logic [15:0] SPECIAL_CODE [SPECIALS] = '{16'h7C00, 16'h7E00, 16'hFC00, 16'hFE00, 16'h7C01};
+
   // script steps of the apb run
   localparam int STEP_WRITE = 1;
   localparam int STEP_READ = 2;
@@ -97,6 +110,13 @@
   logic [191:0] script_memory [0:MAX_STEPS];
   logic [63:0] action_memory [0:MAX_COMMANDS];
 
+  // channels of a write beat (bit f for bits [16f+15:16f]) that read a non-finite sample: 0x7C00, 0xFC00
+  // or 0x7E00 for an infinity (the code follows the signs of the weights that meet it), 0x7E00 for a NaN
+  logic [7:0] write_special [0:MAX_WRITES-1];
+  logic [7:0] write_nan [0:MAX_WRITES-1];
+  int special_fields = 0;
+  int special_seen = 0;
+
   string test_name = "workload";
   int unsigned seed = 1;
   real period_ns = 0.893;
@@ -236,6 +256,10 @@
     read_data = apb_prdata;
     error = apb_pslverr;
     progress_cycle = cycle;
+    // a write reads 0 whatever the register holds, ID included (interface, Register map)
+    if (write && read_data !== 32'd0) begin
+      fail($sformatf("APB write %03h = %08h completed with apb_prdata %08h, expected 0", address, data, read_data));
+    end
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -466,6 +490,22 @@
 
   int smp_waits = 0;
 
+  // a write beat against the model, with the non-finite channels of the sat run
+  function automatic bit write_matches(input int index);
+    for (int field = 0; field < 8; field++) begin
+      logic [15:0] seen;
+      seen = wr_data[16*field +: 16];
+      if (write_nan[index][field]) begin
+        if (seen !== 16'h7E00) return 1'b0;
+      end else if (write_special[index][field]) begin
+        if (seen !== 16'h7C00 && seen !== 16'hFC00 && seen !== 16'h7E00) return 1'b0;
+      end else if (seen !== write_memory[index][16*field +: 16]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
   always @(negedge clk) begin
     if (smp_valid && !smp_ready && rst_n) smp_waits++;
     if (((!rst_n && core_started && core_high_edges == 0 && core_low_edges >= 3) || (rst_n && core_high_edges <= 4)) &&
@@ -510,11 +550,12 @@
           entry_first_cycle[i] = cycle;
         end
         entry_last_cycle[i] = cycle;
-        if (wr_data !== write_memory[write_index] || wr_last !== write_last[write_index]) begin
-          fail($sformatf("write beat %0d (command %0d, row %0d, beat %0d of the row): expected %h last %b, seen %h last %b",
+        if (!write_matches(write_index) || wr_last !== write_last[write_index]) begin
+          fail($sformatf("write beat %0d (command %0d, row %0d, beat %0d of the row): expected %h last %b (non-finite channels %b), seen %h last %b",
                          write_index, i, (write_index - entry_write_start[i]) / 32, (write_index - entry_write_start[i]) % 32,
-                         write_memory[write_index], write_last[write_index], wr_data, wr_last));
+                         write_memory[write_index], write_last[write_index], write_special[write_index], wr_data, wr_last));
         end
+        special_seen += $countones(write_special[write_index]);
         write_index++;
       end
     end
@@ -806,6 +847,8 @@
       expected = script_memory[s][79:48];
       mask = script_memory[s][111:80];
       expected_error = script_memory[s][112];
+      // the vectors hold the ID of revisions a to c
+      if (address == ADDR_ID && !expected_error) expected = ID_VALUE & mask;
       case (kind)
         4'(STEP_WRITE): begin
           apb_write(address, data, error);
@@ -949,6 +992,82 @@
     if (reset_kind == 1) $display("INFO the staging registers keep their values through a core reset");
   endtask
 
+  // Sample beat and bit of a non-finite sample: beat (66 (y + 1) + x + 1) S / 4 + sample / 4 of the tile, bits
+  // [64 (sample mod 4) + 16 channel + 15 : 64 (sample mod 4) + 16 channel] (plan, Sample stream)
+  function automatic int special_beat(input int k);
+    int samples;
+    samples = entry_mode(SPECIAL_ENTRY[k]) ? 8 : 4;
+    return (66 * (SPECIAL_Y[k] + 1) + SPECIAL_X[k] + 1) * samples / 4 + SPECIAL_SAMPLE[k] / 4;
+  endfunction
+
+  function automatic int special_bit(input int k);
+    return 64 * (SPECIAL_SAMPLE[k] % 4) + 16 * SPECIAL_CHANNEL[k];
+  endfunction
+
+  function automatic bit special_is_nan(input int k);
+    return SPECIAL_CODE[k][14:10] == 5'h1F && SPECIAL_CODE[k][9:0] != 10'd0;
+  endfunction
+
+  // Slices whose pixels read entry i's non-finite samples: pixel columns x - 1 to x + 1 of the tile
+  function automatic logic [3:0] special_slices(input int i);
+    logic [3:0] slices;
+    slices = 4'd0;
+    for (int k = 0; k < SPECIALS; k++) begin
+      if (SPECIAL_ENTRY[k] != i) continue;
+      for (int x = SPECIAL_X[k] - 1; x <= SPECIAL_X[k] + 1; x++) begin
+        if (x >= 0 && x < 64) slices[x/16] = 1'b1;
+      end
+    end
+    return slices;
+  endfunction
+
+  // Marks the channels of the write beats that read a non-finite sample: pixels (x - 1 .. x + 1,
+  // y - 1 .. y + 1) of the tile. The tile must be one that the model finds free of saturation, with no code
+  // of 65504 or more in magnitude, so that the model's SAT values stand for it.
+  task automatic mark_specials();
+    for (int index = 0; index < write_count; index++) begin
+      write_special[index] = 8'd0;
+      write_nan[index] = 8'd0;
+    end
+    for (int k = 0; k < SPECIALS; k++) begin
+      int i;
+      int samples;
+      int height;
+      i = SPECIAL_ENTRY[k];
+      if (i >= command_count || !entry_is_tile(i)) begin
+        fail($sformatf("non-finite sample %0d: command entry %0d is no tile", k, i));
+        continue;
+      end
+      samples = entry_mode(i) ? 8 : 4;
+      height = entry_height(i);
+      if (SPECIAL_X[k] < -1 || SPECIAL_X[k] > 64 || SPECIAL_Y[k] < -1 || SPECIAL_Y[k] > height ||
+          SPECIAL_SAMPLE[k] >= samples || entry_count(i) != 66 * (height + 2) * samples / 4) begin
+        fail($sformatf("non-finite sample %0d lies outside the stream of entry %0d", k, i));
+        continue;
+      end
+      for (int index = entry_write_start[i]; index < entry_write_start[i+1]; index++) begin
+        for (int field = 0; field < 8; field++) begin
+          if (write_memory[index][16*field +: 15] >= 15'h7BFF) begin
+            fail($sformatf("non-finite sample %0d: entry %0d holds the code %04h, so it may saturate", k, i,
+                           write_memory[index][16*field +: 16]));
+          end
+        end
+      end
+      for (int y = SPECIAL_Y[k] - 1; y <= SPECIAL_Y[k] + 1; y++) begin
+        for (int x = SPECIAL_X[k] - 1; x <= SPECIAL_X[k] + 1; x++) begin
+          int index;
+          int field;
+          if (x < 0 || x >= 64 || y < 0 || y >= height) continue;
+          index = entry_write_start[i] + 32 * y + x / 2;
+          field = 4 * (x % 2) + SPECIAL_CHANNEL[k];
+          if (!write_special[index][field]) special_fields++;
+          write_special[index][field] = 1'b1;
+          if (special_is_nan(k)) write_nan[index][field] = 1'b1;
+        end
+      end
+    end
+  endtask
+
   // sat run: one command entry at a time; after each, SAT is read and may be cleared, the other
   // registers are accessed, and a reset of one kind is applied, with the model's values. A clear that
   // is not read back stays the last access while the next tile saturates.
@@ -958,6 +1077,9 @@
     while (index < entry_count(i)) begin
       smp_valid = 1'b1;
       smp_data = sample_memory[entry_start(i)+index];
+      for (int k = 0; k < SPECIALS; k++) begin
+        if (SPECIAL_ENTRY[k] == i && special_beat(k) == index) smp_data[special_bit(k) +: 16] = SPECIAL_CODE[k];
+      end
       if (smp_ready) begin
         index++;
         progress_cycle = cycle;
@@ -995,9 +1117,13 @@
     apb_expect(ADDR_SAT, {28'd0, sat});
   endtask
 
+  // sat_extra: the slices whose flags the non-finite samples set and no SAT write or core reset has cleared
+  // since; the model's SAT values cover saturations alone.
   task automatic run_saturation();
     int resets;
+    logic [3:0] sat_extra;
     resets = 0;
+    sat_extra = 4'd0;
     if (action_memory[0] !== 64'(command_count)) begin
       fail($sformatf("%0d SAT actions for %0d command entries", action_memory[0], command_count));
       return;
@@ -1018,14 +1144,17 @@
         @(negedge clk);
       end
 
+      sat_extra |= special_slices(i);
+
       @(negedge pclk);
-      apb_expect(ADDR_SAT, {28'd0, action[3:0]});
-      if (action[20]) check_other_registers(action[3:0], action[31:24]);
+      apb_expect(ADDR_SAT, {28'd0, action[3:0] | sat_extra});
+      if (action[20]) check_other_registers(action[3:0] | sat_extra, action[31:24]);
       if (action[7:4] != 4'd0) begin
         apb_write(ADDR_SAT, {28'hFFFFFFF, action[7:4]}, error);
         if (error) fail("SAT write: PSLVERR");
+        sat_extra &= ~action[7:4];
         // unless the next entry reads it first
-        if (!action[21]) apb_expect(ADDR_SAT, {28'd0, action[11:8]});
+        if (!action[21]) apb_expect(ADDR_SAT, {28'd0, action[11:8] | sat_extra});
       end
 
       case (action[13:12])
@@ -1058,15 +1187,21 @@
         default: begin
         end
       endcase
+      // a core reset clears the flags that the non-finite samples set; an APB reset alone leaves them
+      if (action[13:12] == 2'd1 || action[13:12] == 2'd3) sat_extra = 4'd0;
       if (action[13:12] != 2'd0) begin
         @(negedge pclk);
         apb_read_retry(ADDR_SAT, data);
-        if (data !== {28'd0, action[19:16]}) begin
-          fail($sformatf("SAT after reset kind %0d: %08h, expected %08h", action[13:12], data, {28'd0, action[19:16]}));
+        if (data !== {28'd0, action[19:16] | sat_extra}) begin
+          fail($sformatf("SAT after reset kind %0d: %08h, expected %08h", action[13:12], data,
+                         {28'd0, action[19:16] | sat_extra}));
         end
       end
     end
     $display("INFO %0d entries with SAT checks, %0d resets", command_count, resets);
+    $display("INFO %0d non-finite samples, %0d of %0d pixel channels that read them written", SPECIALS, special_seen,
+             special_fields);
+    if (special_seen != special_fields) fail("a pixel channel that reads a non-finite sample was not written");
   endtask
 
   // Watchdog: a cycle limit, and no transfer on any port for too long
@@ -1120,6 +1255,14 @@
         end
       end
       entry_write_start[command_count] = write_count;
+      if (test_name == "sat") begin
+        mark_specials();
+      end else begin
+        for (int index = 0; index < write_count; index++) begin
+          write_special[index] = 8'd0;
+          write_nan[index] = 8'd0;
+        end
+      end
     end
     random_ready = (test_name == "backpressure" || test_name == "reset_core" || test_name == "reset_both");
     random_beats = (test_name == "backpressure");
