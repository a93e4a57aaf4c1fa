--- a/tb/msr_top_tb.sv
+++ b/tb/msr_top_tb.sv
@@ -710,6 +710,210 @@
     if (mid_traffic == 0) fail("no APB reset met the tile traffic");
   endtask
 
+  // Port registers in a reset (every run). No port offers a transfer from the second clk edge after rst_n falls,
+  // the edge at which the core enters reset: cmd_ready, smp_ready and wr_valid are low from there until the core
+  // leaves reset (the core reset checker above covers the edges after rst_n rises). Likewise apb_pready from the
+  // second pclk edge after presetn falls. The first reset is left out: its synchronizer starts unknown.
+  int port_core_edges = 0;
+  int port_apb_edges = 0;
+
+  always @(posedge clk) begin
+    port_core_edges = rst_n ? 0 : port_core_edges + 1;
+  end
+
+  always @(posedge pclk) begin
+    port_apb_edges = presetn ? 0 : port_apb_edges + 1;
+  end
+
+  always @(negedge clk) begin
+    if (core_started && !rst_n && port_core_edges >= 2 &&
+        (cmd_ready !== 1'b0 || smp_ready !== 1'b0 || wr_valid !== 1'b0)) begin
+      fail($sformatf("core reset: cmd_ready %b smp_ready %b wr_valid %b ahead of clk edge %0d after rst_n fell",
+                     cmd_ready, smp_ready, wr_valid, port_core_edges + 1));
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (apb_started && !presetn && port_apb_edges >= 2 && apb_pready !== 1'b0) begin
+      fail($sformatf("APB reset: apb_pready %b ahead of pclk edge %0d after presetn fell", apb_pready,
+                     port_apb_edges + 1));
+    end
+  end
+
+  // reset_ports run: twelve core resets at random phases, four each with the command, the sample or the write
+  // port busy, which the checker above judges. A port is busy at a reset when it offers a transfer at the
+  // first clk edge after rst_n falls: a command or a sample beat that valid and ready take there, or a write
+  // beat held on the port with wr_ready low, which is raised from the third edge on. The run fails unless each
+  // port is busy at all four of its resets.
+  localparam logic [63:0] PORT_UNKNOWN_WORD = {4'h7, 60'd0};
+
+  // whether port kind (0 command, 1 sample, 2 write) offers a transfer with the present valid and ready
+  function automatic bit port_offer(input int kind);
+    case (kind)
+      0: return cmd_valid && cmd_ready;
+      1: return smp_valid && smp_ready;
+      default: return wr_valid;
+    endcase
+  endfunction
+
+  // The caller has just seen the port offer a transfer, after a rising clk edge. rst_n falls at a random point
+  // of the cycle before the next edge (edge 1); the port's valid and ready for edge 1 hold from that rising
+  // edge (ready and wr_valid are register outputs, and the drivers keep valid high). Returns after edge 2;
+  // for the write port wr_ready rises then, so a beat still on the port would transfer at edge 3.
+  task automatic port_fall(input int kind, output bit busy);
+    #($urandom_range(1, 998) / 1000.0 * period_ns * 1ns);
+    busy = port_offer(kind);
+    rst_n = 1'b0;
+    @(posedge clk);
+    @(posedge clk);
+    if (kind == 2) begin
+      #(period_ns * 250ps);
+      wr_ready = 1'b1;
+      ready_run = 1000000;
+    end
+  endtask
+
+  // rst_n rises at the core reset's minimum length after its fall; the next traffic starts at once
+  task automatic port_release(input realtime fall_time);
+    realtime core_length;
+    core_length = (30.0 + 6.0 * period_ns) * 1ns;
+    if ($realtime < fall_time + core_length) #(fall_time + core_length - $realtime);
+    rst_n = 1'b1;
+  endtask
+
+  // Command port: the distributor is idle and takes an unknown opcode in every cycle, held through the reset
+  task automatic port_reset_idle(output bit busy);
+    realtime fall_time;
+    @(negedge clk);
+    cmd_data = PORT_UNKNOWN_WORD;
+    cmd_valid = 1'b1;
+    repeat ($urandom_range(4, 12)) @(negedge clk);
+    do begin
+      @(posedge clk);
+      #1ps;
+    end while (!port_offer(0));
+    $display("INFO core reset with the command port busy at cycle %0d", cycle);
+    fall_time = $realtime;
+    port_fall(0, busy);
+    repeat (3) @(negedge clk);
+    cmd_valid = 1'b0;
+    cmd_data = '0;
+    port_release(fall_time);
+    fork
+      check_after_reset(1'b0, 0, '0, '0);
+    join_none
+  endtask
+
+  // Sample or write port: during the flagged tile of the segment that starts at first, while its samples
+  // stream in (kind 1) or its rows are written (kind 2); the drivers go on through the reset until the core
+  // has been in reset for three edges, then stop
+  task automatic port_reset_during(input int first, input int kind, output int resume, output bit busy);
+    int target;
+    realtime fall_time;
+    target = -1;
+    resume = command_count;
+    busy = 1'b0;
+    for (int i = first; i < command_count; i++) begin
+      if (segment_ends(i, first)) break;
+      if (target < 0 && entry_flag(i, FLAG_RESET)) target = i;
+    end
+    if (target < 0) begin
+      fail($sformatf("reset_ports: no flagged tile in the segment from command %0d", first));
+      return;
+    end
+    resume = target + 1;
+    while (resume < command_count && !entry_flag(resume, FLAG_SEGMENT)) resume++;
+
+    if (kind == 1) begin
+      while (commands_sent <= target) @(negedge clk);
+      repeat ($urandom_range(2, 24)) @(negedge clk);
+    end else begin
+      while (write_index < entry_write_start[target] + int'($urandom_range(1, 32 * entry_height(target) - 2))) begin
+        @(negedge clk);
+      end
+      // wr_ready low from the next edge, so that the next beat waits on the port (the checker holds the value
+      // while ready_run counts down)
+      @(posedge clk);
+      #(period_ns * 250ps);
+      random_ready = 1'b1;
+      wr_ready = 1'b0;
+      ready_run = 1000000;
+    end
+    do begin
+      @(posedge clk);
+      #1ps;
+    end while (!port_offer(kind));
+    $display("INFO core reset with the %s port busy during command %0d at cycle %0d, %0d write beats checked",
+             kind == 1 ? "sample" : "write", target, cycle, write_index);
+    fall_time = $realtime;
+    port_fall(kind, busy);
+    repeat (3) @(negedge clk);
+    engine_abort = 1'b1;
+    port_release(fall_time);
+    random_ready = 1'b0;
+    write_index = entry_write_start[resume];
+    engine_abort = 1'b0;
+    traffic_done = 1'b0;
+    fork
+      check_after_reset(1'b0, 0, '0, '0);
+    join_none
+  endtask
+
+  task automatic run_port_resets();
+    int first;
+    int resume;
+    int kind;
+    bit busy;
+    int busy_count [3];
+    busy_count = '{0, 0, 0};
+    first = 0;
+    for (int event_index = 0; event_index < 12; event_index++) begin
+      kind = event_index % 3;
+      if (kind == 0) begin
+        port_reset_idle(busy);
+      end else begin
+        if (first >= command_count) begin
+          fail("reset_ports: fewer segments than resets");
+          return;
+        end
+        commands_sent = first;
+        traffic_done = 1'b0;
+        fork
+          drive_commands(first);
+          drive_samples(first);
+          port_reset_during(first, kind, resume, busy);
+        join
+        first = resume;
+      end
+      if (busy) busy_count[kind]++;
+    end
+    $display("INFO resets with the port busy: command %0d of 4, sample %0d of 4, write %0d of 4", busy_count[0],
+             busy_count[1], busy_count[2]);
+    for (int k = 0; k < 3; k++) begin
+      if (busy_count[k] != 4) fail($sformatf("reset_ports: port %0d busy at %0d of its 4 resets", k, busy_count[k]));
+    end
+
+    // the segments left run without a reset
+    while (first < command_count) begin
+      commands_sent = first;
+      traffic_done = 1'b0;
+      resume = first + 1;
+      while (resume < command_count && !entry_flag(resume, FLAG_SEGMENT)) resume++;
+      fork
+        drive_commands(first);
+        drive_samples(first);
+      join
+      first = resume;
+    end
+    while (write_index < write_count && cycle - last_beat_cycle < STALL_LIMIT) begin
+      @(negedge clk);
+    end
+    if (write_index < write_count) begin
+      fail($sformatf("stalled: %0d of %0d write beats, %0d cycles without a beat", write_index, write_count, STALL_LIMIT));
+    end
+    repeat (300) @(negedge clk);
+  endtask
+
   // Tiles of the command list, in segments separated by core resets
   task automatic run_traffic();
     int first;
@@ -1012,6 +1216,10 @@
       run_script();
     end else if (test_name == "reset_xfer") begin
       run_transfer_resets();
+    end else if (test_name == "reset_ports") begin
+      load_patterns(0);
+      $display("INFO patterns loaded at cycle %0d, APB write %0.1f ns", cycle, access_ns);
+      run_port_resets();
     end else begin
       load_patterns(0);
       $display("INFO patterns loaded at cycle %0d, APB write %0.1f ns", cycle, access_ns);
