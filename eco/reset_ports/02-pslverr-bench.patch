--- a/tb/msr_top_tb.sv
+++ b/tb/msr_top_tb.sv
@@ -914,6 +914,152 @@
     repeat (300) @(negedge clk);
   endtask
 
+  // apb_pslverr only together with apb_pready (every run): at every falling pclk edge, on the values loaded at
+  // the rising edge before it, in an APB reset too
+  always @(negedge pclk) begin
+    if (apb_started && apb_pready !== 1'b1 && apb_pslverr !== 1'b0) begin
+      fail($sformatf("apb_pslverr %b with apb_pready %b", apb_pslverr, apb_pready));
+    end
+  end
+
+  // reset_apb run, at its end: presetn falls so that its second rising pclk edge is the completion edge of an access that
+  // ends with PSLVERR, the edge at which the second reset flop asserts; the checker above judges apb_pslverr
+  // there. The accesses are reads and writes of an unmapped address and accesses during a core reset. For each,
+  // an access without a reset first gives the completion edge, and a control access after the reset has presetn
+  // fall one pclk cycle later, so that the access completes at the edge at which the first reset flop asserts:
+  // there apb_pready and apb_pslverr must both be seen high, which shows that the completion edge is the one
+  // measured. With presetn falling one cycle earlier than the control's, the access must not complete.
+  localparam logic [11:0] ADDR_UNMAPPED = 12'h00C;
+
+  // One access; rising pclk edges are counted from the first one in the task (edge 0), the master sets apb_psel
+  // after edge 1, so the setup phase ends at edge 2. presetn falls at a random point after edge fall_after (none
+  // if negative) and stays low for eight pclk cycles; the master holds the access until apb_pready is seen high,
+  // or, in a reset, until the falling edge after edge fall_after + 2. done_edge: the rising edge whose loaded
+  // apb_pready was seen high, 0 if none; error: apb_pslverr seen with it.
+  task automatic pslverr_access(input bit write, input logic [11:0] address, input int fall_after,
+                                output int done_edge, output bit error);
+    bit open_access;
+    realtime fall_time;
+    done_edge = 0;
+    error = 1'b0;
+    open_access = 1'b0;
+    fall_time = 0;
+    @(posedge pclk);
+    for (int k = 0; k < 14; k++) begin
+      if (k == fall_after) begin
+        fall_time = $realtime + $urandom_range(500, 9500) * 1ps;
+        fork
+          begin
+            #(fall_time - $realtime);
+            presetn = 1'b0;
+          end
+        join_none
+      end
+      @(negedge pclk);
+      if (open_access && apb_pready === 1'b1) begin
+        done_edge = k;
+        error = apb_pslverr;
+        @(negedge pclk);
+        open_access = 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        break;
+      end
+      if (open_access && fall_after >= 0 && k >= fall_after + 2) begin
+        open_access = 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        break;
+      end
+      if (k == 1) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = $urandom;
+        open_access = 1'b1;
+      end else if (k == 2) begin
+        apb_penable = 1'b1;
+      end
+      @(posedge pclk);
+    end
+    if (open_access) begin
+      fail($sformatf("pslverr case: access to %03h still open after 14 pclk edges", address));
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end
+    if (fall_after >= 0) begin
+      if (presetn) wait (!presetn);
+      if ($realtime < fall_time + 80ns) #(fall_time + 80ns - $realtime);
+      presetn = 1'b1;
+      repeat (8) @(negedge pclk);
+    end
+  endtask
+
+  // kind 0: an unmapped address; kind 1: an access during a core reset
+  task automatic pslverr_case(input int kind, input bit write, inout int targets);
+    int reference_edge;
+    int target_edge;
+    int control_edge;
+    bit reference_error;
+    bit target_error;
+    bit control_error;
+    logic [11:0] address;
+    string name;
+    address = kind == 0 ? ADDR_UNMAPPED : ADDR_ID;
+    if (write) name = "write";
+    else name = "read";
+    if (kind == 0) name = {name, " of an unmapped address"};
+    else name = {name, " during a core reset"};
+    pslverr_access(write, address, -1, reference_edge, reference_error);
+    if (reference_edge < 2 || !reference_error) begin
+      fail($sformatf("pslverr case: %s without a reset: completion at edge %0d, PSLVERR %0d", name, reference_edge,
+                     reference_error));
+      return;
+    end
+    pslverr_access(write, address, reference_edge - 2, target_edge, target_error);
+    pslverr_access(write, address, reference_edge - 1, control_edge, control_error);
+    if (control_edge != reference_edge || !control_error) begin
+      fail($sformatf("pslverr case: %s, control: completion at edge %0d, PSLVERR %0d, expected edge %0d with PSLVERR",
+                     name, control_edge, control_error, reference_edge));
+    end else if (target_edge != 0) begin
+      fail($sformatf("pslverr case: %s completed at edge %0d with presetn falling after edge %0d", name, target_edge,
+                     reference_edge - 2));
+    end else begin
+      targets++;
+    end
+    $display("INFO pslverr case: %s completes at pclk edge %0d; presetn fell after edge %0d and after edge %0d",
+             name, reference_edge, reference_edge - 2, reference_edge - 1);
+  endtask
+
+  task automatic run_pslverr_resets();
+    int targets;
+    targets = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int write = 0; write < 2; write++) begin
+        pslverr_case(0, write[0], targets);
+      end
+    end
+    rst_n = 1'b0;
+    #((30.0 + 6.0 * period_ns) * 1ns);
+    repeat (4) @(negedge pclk);
+    for (int round = 0; round < 2; round++) begin
+      for (int write = 0; write < 2; write++) begin
+        pslverr_case(1, write[0], targets);
+      end
+    end
+    rst_n = 1'b1;
+    repeat (20) @(negedge pclk);
+    begin
+      logic [31:0] data;
+      apb_read_retry(ADDR_ID, data);
+      if (data !== ID_VALUE) fail($sformatf("pslverr case: ID %08h after the resets", data));
+    end
+    apb_expect(ADDR_ID, ID_VALUE);
+    $display("INFO pslverr case: %0d of 8 accesses met the reset at their completion edge", targets);
+    if (targets != 8) fail($sformatf("pslverr case: %0d of 8 accesses met the reset at their completion edge", targets));
+  endtask
+
   // Tiles of the command list, in segments separated by core resets
   task automatic run_traffic();
     int first;
@@ -1245,6 +1391,8 @@
       repeat (300) @(negedge clk);
       @(negedge pclk);
       apb_expect(ADDR_STATUS, {24'd0, command_memory[0][39:32]});
+      // the reset_apb run ends with the accesses that meet presetn at their completion edge
+      if (test_name == "reset_apb") run_pslverr_resets();
       if (status_checks > 0) $display("INFO %0d STATUS checks after selects", status_checks);
       $display("INFO %0d cycles with a sample beat waiting for smp_ready", smp_waits);
     end
