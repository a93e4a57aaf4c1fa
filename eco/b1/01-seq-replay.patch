--- a/rtl/msr_seq.sv
+++ b/rtl/msr_seq.sv
@@ -1,9 +1,10 @@
 // Sequencer
 // Sets up groups of LANES consecutive band-order pixels, reads the tap schedule ahead into a two-entry queue per
 // lane, and issues one step a cycle: bank and address per lane, conflicts over every lane pair, the bank ports
-// shared with the staged writes, and the read-stage registers beside the banks' outputs. A step with a conflict is
-// served over several cycles, each bank taking its lowest unserved lane (revision a). A group starts once its rows
-// are present, its last step only while msr_pack is empty, and a row slot is released after the last read of its row.
+// shared with the staged writes, and the read-stage registers beside the banks' outputs. A lane that loses its bank
+// replays the step in the next cycle while the others go on, so it lags one step (revision b1); when a lagging lane
+// loses again, the others wait a cycle while it reads. A group starts once its rows are present, its last step only
+// while msr_pack is empty, and a row slot is released after the last read of its row.
 module msr_seq #(
   parameter int LANES = msr_pkg::LANES
 ) (
@@ -422,6 +423,12 @@
   logic [LANES-1:0][1:0] read_pos_q;
   logic [3:0] read_flags_q;
   logic [LANES-1:0] lane_room;
+  logic read_hold;
+  logic read_push;
+  logic [LANES-1:0] lane_full;
+  logic [LANES-1:0] lane_pop;
+  logic [LANES-1:0] pending;
+  logic [LANES-1:0] lane_lose;
 
   assign read_group_valid = read_next ? next_valid : group_valid;
   assign read_mode = read_next ? next_group.mode : group.mode;
@@ -434,7 +441,11 @@
   assign read_flags[2] = read_step == (read_mode ? 7'd23 : 7'd11);
   assign read_flags[3] = read_step == (read_mode ? 7'd47 : 7'd23);
 
-  assign sched_req = read_group_valid & (&lane_room);
+  // The read follows the room of the lanes that keep pace; a lagging lane holds one entry more. If a full lane
+  // cannot pop when a read arrives, the read is held: no new read is made, so the SRAM keeps its output.
+  assign read_hold = read_inflight & (|(lane_full & ~lane_pop));
+  assign read_push = read_inflight & ~read_hold;
+  assign sched_req = read_group_valid & ~read_hold & (&(lane_room | pending | lane_lose));
   assign sched_addr = read_step;
 
   always_ff @(posedge clk) begin
@@ -443,7 +454,7 @@
       read_step <= '0;
       read_inflight <= 1'b0;
     end else begin
-      read_inflight <= sched_grant;
+      read_inflight <= sched_grant | read_hold;
       if (sched_grant) begin
         read_step <= read_end ? 7'd0 : read_step + 7'd1;
       end
@@ -456,8 +467,10 @@
   end
 
   always_ff @(posedge clk) begin
-    read_pos_q <= read_pos;
-    read_flags_q <= read_flags;
+    if (~read_hold) begin
+      read_pos_q <= read_pos;
+      read_flags_q <= read_flags;
+    end
   end
 
   // Neighbour offset (nx + 1, ny + 1) of the step; entries above 8 do not occur in a schedule
@@ -478,32 +491,34 @@
     endcase
   end
 
-  // Release points of the step, queued beside the lanes' queues
+  // Release points of the step, queued beside the lanes' queues; the queue follows the lanes that lag
   logic [1:0] step_count;
   logic [1:0] step_head;
   logic [1:0] step_second;
+  logic step_pop;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       step_count <= '0;
     end else begin
-      step_count <= step_count + {1'b0, read_inflight} - {1'b0, load};
+      step_count <= step_count + {1'b0, read_push} - {1'b0, step_pop};
     end
   end
 
   always_ff @(posedge clk) begin
-    if (load & (step_count == 2'd2)) begin
+    if (step_pop & (step_count == 2'd2)) begin
       step_head <= step_second;
-    end else if (read_inflight & ((step_count == 2'd0) | (load & (step_count == 2'd1)))) begin
+    end else if (read_push & ((step_count == 2'd0) | (step_pop & (step_count == 2'd1)))) begin
       step_head <= read_flags_q[3:2];
     end
-    if (read_inflight & (((step_count == 2'd1) & ~load) | ((step_count == 2'd2) & load))) begin
+    if (read_push & (((step_count == 2'd1) & ~step_pop) | ((step_count == 2'd2) & step_pop))) begin
       step_second <= read_flags_q[3:2];
     end
   end
 
   // Lane queues and stage B: bank and address
   logic [LANES-1:0] head_valid;
+  logic [LANES-1:0][1:0] lane_count;
   logic [LANES-1:0][2:0] stage_bank;
   logic [LANES-1:0][7:0] stage_onehot;
   logic [LANES-1:0][6:0] stage_addr;
@@ -530,8 +545,8 @@
     logic [6:0] row_base;
     logic [4:0] offset;
 
-    assign push = read_inflight;
-    assign pop = load;
+    assign push = read_push;
+    assign pop = lane_pop[l];
     assign count_next = count + {1'b0, push} - {1'b0, pop};
     assign lane_room[l] = ({1'b0, count} + {2'b0, read_inflight}) <= {2'b0, pop} + 3'd1;
 
@@ -579,6 +594,8 @@
     end
 
     assign head_valid[l] = count != 2'd0;
+    assign lane_full[l] = count[1];
+    assign lane_count[l] = count;
 
     // local column and window row of the read
     assign column = {1'b0, group.column[l]} + {3'd0, head_entry.dx};
@@ -601,14 +618,15 @@
     end
   end
 
-  // Conflicts over every lane pair
-  // Lanes of one step read different pixels, so two lanes on one bank always ask for different addresses.
+  // Conflicts over every lane pair that can meet
+  // Lanes of one step read different pixels, so two lanes on one bank ask for different addresses. A lagging lane
+  // reads the step before, which may meet a lane at the same address; a pair on one bank counts as a conflict.
+  // Lanes 0 and 1 never meet (see Replay).
   logic [LANES-1:0][LANES-1:0] stage_same;
-  logic stage_final;
 
   for (genvar l = 0; l < LANES; l++) begin : g_same
     for (genvar m = 0; m < LANES; m++) begin : g_pair
-      if (m < l) begin : g_lower
+      if (m < l && l >= 2) begin : g_lower
         assign stage_same[m][l] = group.active[m] & group.active[l] & (stage_bank[m] == stage_bank[l]);
       end else begin : g_other
         assign stage_same[m][l] = 1'b0;
@@ -616,7 +634,62 @@
     end
   end
 
-  assign stage_final = stage_same == '0;
+  // Replay
+  // A lagging lane (pending) is one step behind the others. Each bank goes to the lowest lane that asks for it. A
+  // lane that loses keeps its head entry and reads it at the next load, one step behind. A lagging lane that loses
+  // again stalls all lanes: the lanes that keep pace wait one cycle while the lagging lanes read, and the lanes are
+  // level again. They also wait while a lagging lane is at the group's last step, so a group ends once its last
+  // lane has read. Lanes l and l + 1 read different column parities in a step, so lane 1 never meets lane 0 and
+  // only lanes from 2 on lag; two lagging lanes never share a bank.
+  localparam logic [LANES-1:0] LAG_LANES = ~LANES'(3);
+
+  logic behind_last;
+  logic [LANES-1:0] lane_ready;
+  logic [LANES-1:0] lane_take;
+  logic [LANES-1:0] lane_step;
+  logic catch_up;
+  logic front_advance;
+  logic step_advance;
+  logic group_end;
+  logic [LANES-1:0] pending_next;
+
+  assign behind_last = |(pending & stage_last);
+  assign lane_ready = pending | {LANES{~behind_last}};
+
+  for (genvar l = 0; l < LANES; l++) begin : g_lose
+    logic [LANES-1:0] beaten;
+
+    for (genvar m = 0; m < LANES; m++) begin : g_pair
+      if (m < l) begin : g_lower
+        assign beaten[m] = stage_same[m][l] & lane_ready[m] & lane_ready[l];
+      end else begin : g_other
+        assign beaten[m] = 1'b0;
+      end
+    end
+
+    assign lane_lose[l] = |beaten;
+  end
+
+  assign catch_up = |(lane_lose & pending);
+  assign lane_take = pending | {LANES{~(behind_last | catch_up)}};
+  assign lane_step = lane_take & ~(lane_lose & {LANES{~catch_up}});
+  assign lane_pop = {LANES{load}} & lane_step;
+
+  // after the load, the lanes that lag are those behind a lane that keeps pace and reads
+  assign front_advance = |(~pending & lane_step);
+  assign group_end = behind_last | (~(|pending) & stage_last[0] & ~(|lane_lose));
+
+  always_comb begin
+    if (group_end | catch_up | ~front_advance) begin
+      pending_next = '0;
+    end else begin
+      pending_next = (pending | lane_lose) & LAG_LANES;
+    end
+  end
+
+  // the release points follow the lanes that lag
+  assign step_advance = (|pending) | ~(|lane_lose);
+  assign step_pop = load & step_advance;
 
   // Address stage
   logic issue_gclk;
@@ -629,26 +702,21 @@
   logic [LANES-1:0] issue_active;
   logic [LANES-1:0] issue_first;
   logic [LANES-1:0] issue_last;
-  logic [LANES-1:0][LANES-1:0] issue_same;
   logic [7:0] issue_release;
   logic [LANES-1:0] unserved;
   logic [LANES-1:0] remaining;
-  logic step_final;
-  logic remaining_final;
-  logic started;
   logic go;
   logic [LANES-1:0] served;
   logic step_done;
-  logic group_last;
 
   logic [7:0] stage_release;
 
-  assign group_last = stage_last[0];
-  assign stage_release = (step_head[0] ? group.release_top : 8'd0) | (step_head[1] ? group.release_middle : 8'd0) |
-                         (group_last ? group.release_bottom : 8'd0);
-  assign load = (~issue_valid | step_done) & (&head_valid) & (step_count != 2'd0) & group_valid &
-                (~stage_first[0] | group_rows_ok);
-  assign group_switch = load & group_last;
+  assign stage_release = ((step_head[0] & step_advance) ? group.release_top : 8'd0) |
+                         ((step_head[1] & step_advance) ? group.release_middle : 8'd0) |
+                         (group_end ? group.release_bottom : 8'd0);
+  assign load = (~issue_valid | step_done) & (&(head_valid | ~lane_take)) & (step_count != 2'd0) & group_valid &
+                (~(stage_first[0] & lane_take[0]) | group_rows_ok);
+  assign group_switch = load & group_end;
 
   msr_icg u_issue_icg (
     .clk     (clk),
@@ -663,57 +731,42 @@
     issue_addr <= stage_addr;
     issue_pos <= group.pos;
     issue_active <= group.active;
-    issue_same <= stage_same;
     issue_release <= stage_release;
     issue_weight <= stage_weight;
     issue_first <= stage_first;
-    issue_last <= stage_last;
+    issue_last <= stage_last & lane_take;
   end
 
-  // Serving
-  // Each bank takes its lowest unserved lane; a group's last step begins only while msr_pack is empty.
-  assign go = issue_valid & (~issue_last[0] | started | pack_empty);
-
-  logic [LANES-1:0] remaining_pairs;
-
-  // issue_same[m][l] is set only for m < l
-  for (genvar l = 0; l < LANES; l++) begin : g_serve
-    logic [LANES-1:0] blocking;
-    logic [LANES-1:0] pairs;
-
-    for (genvar m = 0; m < LANES; m++) begin : g_pair
-      assign blocking[m] = unserved[m] & issue_same[m][l];
-      assign pairs[m] = remaining[m] & remaining[l] & issue_same[m][l];
+  // on the issue stage's clock gate, whose enable is the load
+  always_ff @(posedge issue_gclk) begin
+    if (rst) begin
+      pending <= '0;
+    end else begin
+      pending <= pending_next;
     end
-
-    assign served[l] = go & unserved[l] & ~(|blocking);
-    assign remaining_pairs[l] = |pairs;
   end
 
+  // Serving
+  // Lanes that lose at the load are not served and read the step at the next load, so every served lane has a bank
+  // of its own and a step takes one cycle. A group's last step begins only while msr_pack is empty.
+  assign go = issue_valid & (~(|issue_last) | pack_empty);
+  assign served = {LANES{go}} & unserved;
   assign remaining = unserved & ~served;
-  assign remaining_final = ~(|remaining_pairs);
-
-  assign step_done = go & step_final;
+  assign step_done = go;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       issue_valid <= 1'b0;
       unserved <= '0;
-      step_final <= 1'b0;
-      started <= 1'b0;
     end else begin
       if (load) begin
         issue_valid <= 1'b1;
-        unserved <= group.active;
-        step_final <= stage_final;
-        started <= 1'b0;
+        unserved <= group.active & lane_step;
       end else begin
         if (step_done) begin
           issue_valid <= 1'b0;
         end
         unserved <= remaining;
-        step_final <= remaining_final;
-        started <= started | go;
       end
     end
   end
@@ -751,7 +804,7 @@
   // Read-stage registers, loaded at E0
   logic [LANES-1:0] idle_now;
 
-  assign idle_now = {LANES{go & ~started}} & issue_last & ~issue_active;
+  assign idle_now = {LANES{go}} & issue_last & ~issue_active;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -788,4 +841,36 @@
     end
   end
 
+  // Replay checks
+  // Every lane takes every read, so a lagging lane holds exactly one entry more than a lane that keeps pace: the
+  // lag never exceeds one step, and no queue holds more than two entries or pops when empty. The checks start
+  // with the first reset, since a gate-level run of the top begins from random register states; the flag has
+  // no load in the logic, so synthesis removes it.
+  logic checks_on;
+
+  initial checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      checks_on <= 1'b1;
+    end
+  end
+
+  for (genvar l = 0; l < LANES; l++) begin : g_check
+    assert property (@(posedge clk) disable iff (rst || !checks_on)
+      ({1'b0, lane_count[l]} + {2'b0, pending[0]}) == ({1'b0, lane_count[0]} + {2'b0, pending[l]}));
+    assert property (@(posedge clk) disable iff (rst || !checks_on)
+      (lane_count[l] != 2'd3) && !(lane_pop[l] && (lane_count[l] == 2'd0)));
+
+    // two lanes never read one bank in the same cycle
+    for (genvar m = 0; m < l; m++) begin : g_pair
+      assert property (@(posedge clk) disable iff (rst || !checks_on)
+        !(served[m] && served[l] && (issue_bank[m] == issue_bank[l])));
+    end
+  end
+
+  // a held read keeps the schedule SRAM's output until it is pushed
+  assert property (@(posedge clk) disable iff (rst || !checks_on)
+    !$past(read_hold) || $past(rst) || (sched_data == $past(sched_data)));
+
 endmodule
