// Self-checking bench of msr_slice on the reference vectors of tests/cases

// clock periods and reset lengths come from plusargs, so delays are not constants
/* verilator lint_off ZERODLY */
module msr_slice_tb;
  import msr_pkg::*;

  localparam int MAX_TILES = 64;
  localparam int MAX_SCHEDULES = 16;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_OUT = 8192;
  localparam int MAX_ERRORS = 10;
  localparam longint CYCLE_LIMIT = 400000;
  localparam longint STALL_LIMIT = 20000;

  // tile descriptor flags
  localparam int FLAG_RESET = 0;
  localparam int FLAG_AFTER_RESET = 1;
  localparam int FLAG_RATE = 2;

  // DUT ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [4:0] cmd_rows = '0;
  logic cmd_mode = 1'b0;
  logic lb_valid = 1'b0;
  logic lb_ready;
  logic [255:0] lb_data = '0;
  logic ts_we = 1'b0;
  logic [6:0] ts_addr = '0;
  logic [63:0] ts_data = '0;
  logic px_valid;
  logic px_ready = 1'b0;
  logic [1:0] px_keep;
  logic [127:0] px_data;
  logic sts_drained;
  logic sts_sat;
  logic cfg_sat_clr = 1'b0;

  msr_slice dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_rows    (cmd_rows),
    .cmd_mode    (cmd_mode),
    .lb_valid    (lb_valid),
    .lb_ready    (lb_ready),
    .lb_data     (lb_data),
    .ts_we       (ts_we),
    .ts_addr     (ts_addr),
    .ts_data     (ts_data),
    .px_valid    (px_valid),
    .px_ready    (px_ready),
    .px_keep     (px_keep),
    .px_data     (px_data),
    .sts_drained (sts_drained),
    .sts_sat     (sts_sat),
    .cfg_sat_clr (cfg_sat_clr)
  );

  // reference vectors
  logic [63:0] tile_memory [0:MAX_TILES];
  logic [63:0] schedule_memory [0:MAX_SCHEDULES*128-1];
  logic [255:0] beat_memory [0:MAX_BEATS-1];
  logic [63:0] pixel_memory [0:MAX_PIXELS-1];

  // expected pixel beats
  logic [127:0] expect_data [0:MAX_OUT-1];
  logic [1:0] expect_keep [0:MAX_OUT-1];
  int expect_tile [0:MAX_OUT-1];
  int expect_count = 0;
  int tile_first_beat [0:MAX_TILES];
  int tile_first_cycle [0:MAX_TILES];

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.893;
  int tile_count = 0;
  int errors = 0;
  longint cycle = 0;
  bit random_ready = 1'b0;
  bit random_beats = 1'b0;

  // progress shared by the drivers and the checker
  int commands_sent = 0;
  int tiles_streamed = 0;
  int expect_index = 0;
  longint last_beat_cycle = 0;
  bit abort = 1'b0;
  bit reset_pending = 1'b0;
  longint reset_cycle = 0;
  int reset_jump = 0;
  longint progress_cycle = 0;

  // tile descriptor fields
  function automatic int tile_rows(int t);
    return int'(tile_memory[t+1][4:0]);
  endfunction

  function automatic int tile_height(int t);
    return 2 * tile_rows(t) + 2;
  endfunction

  function automatic bit tile_mode(int t);
    return tile_memory[t+1][5];
  endfunction

  function automatic int tile_schedule(int t);
    return int'(tile_memory[t+1][15:8]);
  endfunction

  function automatic int tile_beat_start(int t);
    return int'(tile_memory[t+1][39:16]);
  endfunction

  function automatic bit tile_flag(int t, int flag);
    return tile_memory[t+1][40+flag];
  endfunction

  // band cycles of a rate measurement's tile with revision a's conflict handling, from the model
  function automatic int tile_model_cycles(int t);
    return int'(tile_memory[t+1][63:48]);
  endfunction

  function automatic int tile_beat_count(int t);
    return 18 * (tile_height(t) + 2) * (tile_mode(t) ? 2 : 1);
  endfunction

  function automatic int tile_pixels(int t);
    return 16 * tile_height(t);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s (cycle %0d, %0t)", message, cycle, $time);
    end
  endtask

  // Pixel beats of band order: a group's pixels in lane order, (pos 0, pos 1) or (pos 2, pos 3)
  // paired when both sit in the group, else alone
  task automatic build_expected();
    int pixel_base;
    pixel_base = 0;
    for (int t = 0; t < tile_count; t++) begin
      int pixels;
      pixels = tile_pixels(t);
      tile_first_beat[t] = expect_count;
      tile_first_cycle[t] = -1;
      for (int group = 0; group * LANES < pixels; group++) begin
        int lane;
        lane = 0;
        while (lane < LANES && group * LANES + lane < pixels) begin
          int p;
          int pos;
          p = group * LANES + lane;
          pos = p % 4;
          expect_tile[expect_count] = t;
          if ((pos == 0 || pos == 2) && lane + 1 < LANES && p + 1 < pixels) begin
            expect_data[expect_count] = {pixel_memory[pixel_base+p+1], pixel_memory[pixel_base+p]};
            expect_keep[expect_count] = 2'b11;
            lane += 2;
          end else if (pos == 0 || pos == 2) begin
            expect_data[expect_count] = {64'd0, pixel_memory[pixel_base+p]};
            expect_keep[expect_count] = 2'b01;
            lane += 1;
          end else begin
            expect_data[expect_count] = {pixel_memory[pixel_base+p], 64'd0};
            expect_keep[expect_count] = 2'b10;
            lane += 1;
          end
          expect_count++;
        end
      end
      pixel_base += pixels;
    end
    tile_first_beat[tile_count] = expect_count;
  endtask

  // Clock and cycle count
  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Schedule writes: only while the slice reports drained
  task automatic write_schedule(input int block, input bit mode);
    int steps;
    steps = mode ? 72 : 36;
    for (int k = 0; k < steps; k++) begin
      ts_we = 1'b1;
      ts_addr = 7'(k);
      ts_data = schedule_memory[(block-1)*128+k];
      progress_cycle = cycle;
      @(negedge clk);
      if (abort) begin
        ts_we = 1'b0;
        return;
      end
    end
    ts_we = 1'b0;
  endtask

  // Commands in order; a schedule change waits for every earlier beat and then for sts_drained
  task automatic drive_commands(input int first);
    for (int t = first; t < tile_count; t++) begin
      bit taken;
      if (tile_schedule(t) != 0) begin
        bit at_reset;
        at_reset = (t == first) && tile_flag(t, FLAG_AFTER_RESET);
        while (tiles_streamed < t) begin
          @(negedge clk);
          if (abort) return;
        end
        if (!at_reset) begin
          repeat (4) begin
            @(negedge clk);
            if (abort) return;
          end
        end else if (!sts_drained) begin
          fail("sts_drained low in the first cycle after reset");
        end
        while (!sts_drained) begin
          @(negedge clk);
          if (abort) return;
        end
        write_schedule(tile_schedule(t), tile_mode(t));
        if (abort) return;
      end

      // random gaps between commands in the backpressure run
      if (random_beats) begin
        repeat ($urandom_range(0, 3)) begin
          @(negedge clk);
          if (abort) return;
        end
      end

      cmd_valid = 1'b1;
      cmd_rows = 5'(tile_rows(t));
      cmd_mode = tile_mode(t);
      do begin
        taken = cmd_ready;
        @(negedge clk);
        if (abort) begin
          cmd_valid = 1'b0;
          return;
        end
      end while (!taken);
      cmd_valid = 1'b0;
      commands_sent = t + 1;
      progress_cycle = cycle;
    end
  endtask

  // Band beats of each tile once its command has been taken
  task automatic drive_beats(input int first);
    int burst;
    burst = 0;
    for (int t = first; t < tile_count; t++) begin
      int index;
      while (commands_sent <= t) begin
        @(negedge clk);
        if (abort) return;
      end
      index = 0;
      while (index < tile_beat_count(t)) begin
        if (random_beats && burst == 0) begin
          int gap;
          lb_valid = 1'b0;

          // now and then a long gap, so that the sequencer waits for rows
          gap = ($urandom_range(0, 99) < 3) ? $urandom_range(100, 400) : $urandom_range(0, 6);
          repeat (gap) begin
            @(negedge clk);
            if (abort) return;
          end
          burst = $urandom_range(1, 24);
        end
        lb_valid = 1'b1;
        lb_data = beat_memory[tile_beat_start(t)+index];
        if (lb_ready) begin
          index++;
          progress_cycle = cycle;
          burst = (burst > 0) ? burst - 1 : 0;
        end
        @(negedge clk);
        if (abort) begin
          lb_valid = 1'b0;
          return;
        end
      end
      lb_valid = 1'b0;
      tiles_streamed = t + 1;
    end
  endtask

  // Reset in the middle of a flagged tile: rst high for one rising edge, traffic again from the
  // first cycle after it
  task automatic reset_during(input int first, output int resume);
    int target;
    int delay;
    target = -1;
    resume = tile_count;
    for (int t = first; t < tile_count; t++) begin
      if (target < 0 && tile_flag(t, FLAG_RESET)) begin
        target = t;
      end
    end
    if (target < 0) return;

    // while the tile's pixels come out and the next tile streams in
    delay = $urandom_range(1, tile_first_beat[target+1] - tile_first_beat[target] - 1);
    while (expect_index < tile_first_beat[target] + delay) begin
      @(negedge clk);
    end
    $display("INFO reset during tile %0d at cycle %0d (%0d beats of tiles checked)", target, cycle, expect_index);

    abort = 1'b1;
    rst = 1'b1;
    cmd_valid = 1'b0;
    lb_valid = 1'b0;
    ts_we = 1'b0;
    reset_cycle = cycle;
    reset_jump = tile_first_beat[target+1];
    reset_pending = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    abort = 1'b0;
    resume = target + 1;
  endtask

  // Checker: every pixel beat against band order; beats of the interrupted tile may still
  // complete at the two edges before the registered reset takes effect. From power-up the
  // outputs are judged only once the first reset has acted, since the slice registers rst
  // before using it.
  bit reset_acted = 1'b0;
  int ready_run = 0;
  int beat_waits = 0;

  always @(negedge clk) begin
    if (lb_valid && !lb_ready) beat_waits++;
    if (!random_ready) begin
      px_ready = 1'b1;
    end else if (ready_run > 0) begin
      ready_run--;
    end else begin
      // now and then a long stall, so that the line buffer fills and lb_ready falls
      px_ready = ($urandom_range(0, 99) < 55);
      ready_run = px_ready ? $urandom_range(0, 20) : $urandom_range(0, 12);
      if (!px_ready && $urandom_range(0, 99) < 3) ready_run = $urandom_range(200, 1500);
    end
    if (reset_pending && cycle >= reset_cycle + 2) begin
      expect_index = reset_jump;
      reset_pending = 1'b0;
    end
    if (px_valid && px_ready && reset_acted) begin
      last_beat_cycle = cycle;
      progress_cycle = cycle;
      if (expect_index >= expect_count) begin
        fail($sformatf("unexpected px beat keep %b data %h", px_keep, px_data));
      end else begin
        int t;
        logic [127:0] mask;
        t = expect_tile[expect_index];
        mask = {{64{expect_keep[expect_index][1]}}, {64{expect_keep[expect_index][0]}}};
        if (tile_first_cycle[t] < 0) begin
          tile_first_cycle[t] = int'(cycle);
        end
        if (px_keep !== expect_keep[expect_index] || (px_data & mask) !== (expect_data[expect_index] & mask)) begin
          fail($sformatf("px beat %0d (tile %0d, beat %0d of the tile): expected keep %b data %h, seen keep %b data %h",
                         expect_index, t, expect_index - tile_first_beat[t], expect_keep[expect_index],
                         expect_data[expect_index] & mask, px_keep, px_data));
        end
        expect_index++;
      end
    end
  end

  // Plan's rate for conflict-free schedules: 9 S taps a pixel, one tap a lane and cycle, and a partial
  // last group of a band takes a full group time
  function automatic real plan_rate(input bit mode, input int height);
    int groups;
    groups = (16 * height + LANES - 1) / LANES;
    return real'(groups * (mode ? 72 : 36)) / real'(16 * height);
  endfunction

  // Steady-state rate over the tiles of one mode and height (only those flagged for it, if asked):
  // first beats of the second and the last of them, which run back to back
  task automatic measure_rate(input string name, input bit mode, input int height, input bit flagged,
                              output real rate, output real model_rate);
    int tiles [$];
    int pixels;
    int model_cycles;
    rate = 0.0;
    model_rate = 0.0;
    for (int t = 0; t < tile_count; t++) begin
      if (tile_mode(t) == mode && tile_height(t) == height && (!flagged || tile_flag(t, FLAG_RATE))) begin
        tiles.push_back(t);
      end
    end
    if (tiles.size() < 5) begin
      fail($sformatf("%s: %0d tiles of mode %0d and height %0d, needs 5", name, tiles.size(), mode, height));
      return;
    end
    pixels = 0;
    model_cycles = 0;
    for (int i = 1; i < tiles.size() - 1; i++) begin
      pixels += tile_pixels(tiles[i]);
      model_cycles += tile_model_cycles(tiles[i]);
    end
    rate = real'(tile_first_cycle[tiles[tiles.size()-1]] - tile_first_cycle[tiles[1]]) / real'(pixels);
    model_rate = real'(model_cycles) / real'(pixels);
    $display("FIGURE %s %0.3f", name, rate);
  endtask

  task automatic report_rate(input string name, input bit mode, input int height);
    real rate;
    real model_rate;
    measure_rate(name, mode, height, 1'b0, rate, model_rate);
    if (rate > plan_rate(mode, height) + 0.0005) begin
      fail($sformatf("%s %0.3f, slower than %0.3f", name, rate, plan_rate(mode, height)));
    end
  endtask

  // Watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT || cycle - progress_cycle > STALL_LIMIT);
    $display("BENCH FAIL watchdog: %0d cycles (last transfer at %0d), %0d of %0d px beats, %0d commands, %0d tiles streamed",
             cycle, progress_cycle, expect_index, expect_count, commands_sent, tiles_streamed);
    $finish;
    @(negedge clk);
  end

  initial begin
    int resume;
    int first;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fork
      run_clock();
    join_none

    $readmemh({"tests/cases/slice_", test_name, "_tile.hex"}, tile_memory);
    $readmemh({"tests/cases/slice_", test_name, "_sched.hex"}, schedule_memory);
    $readmemh({"tests/cases/slice_", test_name, "_lb.hex"}, beat_memory);
    $readmemh({"tests/cases/slice_", test_name, "_px.hex"}, pixel_memory);
    tile_count = int'(tile_memory[0]);
    if (tile_count <= 0 || tile_count > MAX_TILES) begin
      $display("BENCH FAIL no tiles for test %s", test_name);
      $finish;
      @(negedge clk);
    end
    build_expected();
    random_ready = (test_name == "backpressure" || test_name == "reset");
    random_beats = (test_name == "backpressure");
    $display("INFO test %s: %0d tiles, %0d px beats, LANES %0d, period %0.3f ns, seed %0d",
             test_name, tile_count, expect_count, LANES, period_ns, seed);

    // reset at start
    reset_acted = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    reset_acted = 1'b1;
    @(negedge clk);

    // tiles, restarted after each reset
    first = 0;
    while (first < tile_count) begin
      commands_sent = first;
      tiles_streamed = first;
      fork
        drive_commands(first);
        drive_beats(first);
        reset_during(first, resume);
      join
      first = resume;
    end

    // every beat, then a quiet period for extra beats
    while (expect_index < expect_count && cycle - last_beat_cycle < STALL_LIMIT) begin
      @(negedge clk);
    end
    if (expect_index < expect_count) begin
      fail($sformatf("stalled: %0d of %0d px beats after %0d cycles without a beat", expect_index, expect_count, STALL_LIMIT));
    end
    repeat (200) @(negedge clk);
    if (!sts_drained) begin
      fail("sts_drained low at the end");
    end
    if (sts_sat !== 1'b0) begin
      fail("sts_sat not 0");
    end
    // scan_out is tied low in the RTL but carries the chains' last flops once scan is inserted
    if (scan_out !== '0) begin
      $display("INFO scan_out %h with scan_en low", scan_out);
    end

    $display("INFO %0d cycles with a band beat waiting for lb_ready", beat_waits);
    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", LANES);
      report_rate("cycles_per_px_4x", 1'b0, 6);
      report_rate("cycles_per_px_8x", 1'b1, 6);
      report_rate("cycles_per_px_4x_h4", 1'b0, 4);
      report_rate("cycles_per_px_4x_h8", 1'b0, 8);
      report_rate("cycles_per_px_8x_h4", 1'b1, 4);
      report_rate("cycles_per_px_8x_h8", 1'b1, 8);
    end
    // conflict replay (revision b1) may only make this faster than revision a
    if (test_name == "conflicts") begin
      real rate;
      real model_rate;
      measure_rate("cycles_per_px_conflicts", 1'b0, 6, 1'b1, rate, model_rate);
      if (rate < plan_rate(1'b0, 6) - 0.0005) begin
        fail($sformatf("cycles_per_px_conflicts %0.3f, faster than the lanes take taps", rate));
      end
      if (rate > model_rate + 0.0005) begin
        fail($sformatf("cycles_per_px_conflicts %0.3f, slower than the model's %0.3f for revision a", rate, model_rate));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
