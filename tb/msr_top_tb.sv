// Self-checking bench of msr_top on the reference vectors of tests/cases

// clock periods and reset lengths come from plusargs, so delays are not constants
/* verilator lint_off ZERODLY */
module msr_top_tb;
  import msr_pkg::*;

  localparam int MAX_COMMANDS = 128;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_STEPS = 512;
  localparam int MAX_ERRORS = 10;
  localparam longint CYCLE_LIMIT = 600000;
  localparam longint STALL_LIMIT = 30000;
  localparam int RETRY_LIMIT = 100;

  // APB addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PATD = 12'h010;
  localparam logic [11:0] ADDR_PATW = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4D535201;

  // command entry flags
  localparam int FLAG_SEGMENT = 0;
  localparam int FLAG_RESET = 1;
  localparam int FLAG_CHECK_STATUS = 2;
  localparam int FLAG_REWRITE = 3;

  // script steps of the apb run
  localparam int STEP_WRITE = 1;
  localparam int STEP_READ = 2;
  localparam int STEP_COMMAND = 3;
  localparam int STEP_POLL = 4;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [255:0] smp_data = '0;
  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [127:0] wr_data;
  logic wr_last;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  msr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // reference vectors
  logic [255:0] pattern_memory [0:129];
  logic [191:0] command_memory [0:MAX_COMMANDS];
  logic [255:0] sample_memory [0:MAX_SAMPLES-1];
  logic [127:0] write_memory [0:MAX_WRITES-1];
  logic [191:0] script_memory [0:MAX_STEPS];

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.893;
  real pclk_phase_ns = 0.0;
  int command_count = 0;
  int write_count = 0;
  int errors = 0;
  longint cycle = 0;
  bit random_ready = 1'b0;
  bit random_beats = 1'b0;

  // per command entry: first expected write beat (TILE) and cycle of its first beat
  int entry_write_start [0:MAX_COMMANDS];
  longint entry_first_cycle [0:MAX_COMMANDS];
  longint entry_last_cycle [0:MAX_COMMANDS];
  bit write_last [0:MAX_WRITES-1];
  int write_entry [0:MAX_WRITES-1];

  // progress shared by the drivers, the checker and the reset control
  int commands_sent = 0;
  int write_index = 0;
  longint last_beat_cycle = 0;
  bit engine_abort = 1'b0;
  bit traffic_done = 1'b0;
  real access_ns = 60.0;
  int status_checks = 0;
  bit apb_lock = 1'b0;
  bit rewrite_pending = 1'b0;
  bit status_pending = 1'b0;
  real patw_longest_ns = 0.0;
  longint progress_cycle = 0;

  // command entry fields
  function automatic logic [63:0] entry_word(int i);
    return command_memory[i+1][63:0];
  endfunction

  function automatic int entry_start(int i);
    return int'(command_memory[i+1][95:64]);
  endfunction

  function automatic int entry_count(int i);
    return int'(command_memory[i+1][127:96]);
  endfunction

  function automatic int entry_gap(int i);
    return int'(command_memory[i+1][143:128]);
  endfunction

  function automatic bit entry_flag(int i, int flag);
    return command_memory[i+1][160+flag];
  endfunction

  function automatic logic [7:0] entry_status(int i);
    return command_memory[i+1][175:168];
  endfunction

  function automatic bit entry_is_tile(int i);
    return command_memory[i+1][63:60] == 4'h1;
  endfunction

  function automatic int entry_height(int i);
    return 2 * int'(command_memory[i+1][4:0]) + 2;
  endfunction

  function automatic bit entry_mode(int i);
    return command_memory[i+1][171];
  endfunction

  function automatic bit segment_ends(int i, int first);
    return i > first && entry_flag(i, FLAG_SEGMENT);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s (cycle %0d, %0t)", message, cycle, $time);
    end
  endtask

  // Clocks: clk from +period_ns, pclk 10 ns with a random phase
  task automatic run_clk();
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

  task automatic run_pclk();
    #(pclk_phase_ns * 1ns);
    forever begin
      #5ns;
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // APB master: one access from a falling pclk edge; ends early when presetn falls
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    while (apb_lock) @(negedge pclk);
    apb_lock = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      apb_lock = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        apb_lock = 1'b0;
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    progress_cycle = cycle;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted) fail($sformatf("APB write %03h aborted", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (aborted) fail($sformatf("APB read %03h aborted", address));
  endtask

  // accesses that may meet the core reset state: retried while they end with PSLVERR
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_write(address, data, error);
      tries++;
    end while (error && tries < RETRY_LIMIT);
    if (error) fail($sformatf("APB write %03h: PSLVERR after %0d tries", address, tries));
  endtask

  task automatic apb_read_retry(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data, error);
      tries++;
    end while (error && tries < RETRY_LIMIT);
    if (error) fail($sformatf("APB read %03h: PSLVERR after %0d tries", address, tries));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || data !== expected) begin
      fail($sformatf("APB read %03h: expected %08h, seen %08h (PSLVERR %0d)", address, expected, data, error));
    end
  endtask

  // Pattern words through PATD0..7 and PATW: the initial image (entries 0..63, mask 64) or the
  // words written during a SELECT (entries 65..128, mask 129)
  task automatic load_patterns(input int image);
    logic [63:0] mask;
    bit error;
    realtime start;
    mask = pattern_memory[65*image+64][63:0];
    for (int word = 0; word < 64; word++) begin
      if (mask[word]) begin
        for (int i = 0; i < 8; i++) begin
          start = $realtime;
          apb_write(ADDR_PATD + 12'(4 * i), pattern_memory[65*image+word][32*i+:32], error);
          access_ns = ($realtime - start) / 1ns;
          if (error) fail($sformatf("PATD%0d write: PSLVERR", i));
        end
        start = $realtime;
        apb_write(ADDR_PATW, 32'(word), error);
        if (($realtime - start) / 1ns > patw_longest_ns) patw_longest_ns = ($realtime - start) / 1ns;
        if (error) fail("PATW write: PSLVERR");
      end
    end
  endtask

  // Pattern writes while a flagged SELECT is busy; the weight generator makes them after it
  task automatic rewrite_during_select(input int first);
    for (int i = first; i < command_count; i++) begin
      logic [31:0] data;
      bit error;
      int tries;
      if (segment_ends(i, first)) return;
      if (!entry_flag(i, FLAG_REWRITE)) continue;
      while (commands_sent <= i) @(negedge pclk);
      tries = 0;
      do begin
        apb_read(ADDR_STATUS, data, error);
        tries++;
      end while ((error || !data[0]) && tries < RETRY_LIMIT);
      if (error || !data[0]) begin
        fail($sformatf("STATUS.busy not seen after SELECT command %0d", i));
      end
      patw_longest_ns = 0.0;
      load_patterns(1);
      rewrite_pending = 1'b0;
      $display("INFO pattern words written during SELECT command %0d, done at cycle %0d, longest PATW access %0.1f ns",
               i, cycle, patw_longest_ns);
    end
  endtask

  // Engine side: one command, held until taken
  task automatic send_command(input logic [63:0] word, output bit aborted);
    bit taken;
    aborted = 1'b0;
    cmd_valid = 1'b1;
    cmd_data = word;
    do begin
      taken = cmd_ready;
      @(negedge clk);
      if (engine_abort) begin
        cmd_valid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end while (!taken);
    cmd_valid = 1'b0;
    progress_cycle = cycle;
  endtask

  // Commands of one segment in order, each after its gap
  task automatic drive_commands(input int first);
    bit aborted;
    @(negedge clk);
    for (int i = first; i < command_count; i++) begin
      if (segment_ends(i, first)) return;
      repeat (entry_gap(i) + (random_beats ? $urandom_range(0, 2) : 0)) begin
        @(negedge clk);
        if (engine_abort) return;
      end
      if (engine_abort) return;

      // the next SELECT waits for the pattern words written during a flagged one, and for the
      // STATUS check after it
      while ((rewrite_pending || status_pending) && command_memory[i+1][63:60] == 4'h2) begin
        @(negedge clk);
        if (engine_abort) return;
      end
      if (entry_flag(i, FLAG_REWRITE)) rewrite_pending = 1'b1;
      if (entry_flag(i, FLAG_CHECK_STATUS)) status_pending = 1'b1;
      send_command(entry_word(i), aborted);
      if (aborted) return;
      commands_sent = i + 1;
    end
  endtask

  // Sample beats of the segment's tiles in order, as a stream of their own
  task automatic drive_samples(input int first);
    int burst;
    burst = 0;
    @(negedge clk);
    for (int i = first; i < command_count; i++) begin
      int index;
      if (segment_ends(i, first)) return;
      index = 0;
      while (index < entry_count(i)) begin
        if (random_beats && burst == 0) begin
          smp_valid = 1'b0;
          repeat ($urandom_range(0, 8)) begin
            @(negedge clk);
            if (engine_abort) return;
          end
          burst = $urandom_range(1, 40);
        end
        smp_valid = 1'b1;
        smp_data = sample_memory[entry_start(i)+index];
        if (smp_ready) begin
          index++;
          progress_cycle = cycle;
          burst = (burst > 0) ? burst - 1 : 0;
        end
        @(negedge clk);
        if (engine_abort) begin
          smp_valid = 1'b0;
          return;
        end
      end
      smp_valid = 1'b0;
    end
  endtask

  // Reset windows. A reset input that falls reaches the flops of its domain at the third rising edge (the
  // synchronizer clears at once, then two flops), and one that rises leaves them at the fifth. The first
  // reset is left out: its synchronizer starts from an unknown state.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_started = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_high_edges++;
      core_started = 1'b1;
    end else begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      apb_high_edges++;
      apb_started = 1'b1;
    end else begin
      if (apb_high_edges > 0) apb_low_edges = 0;
      apb_low_edges++;
      apb_high_edges = 0;
    end
  end

  // no APB transfer completes while the pclk logic is in reset
  always @(negedge pclk) begin
    if (((!presetn && apb_started && apb_high_edges == 0 && apb_low_edges >= 3) || (presetn && apb_high_edges <= 4)) &&
        apb_pready !== 1'b0) begin
      fail($sformatf("APB reset: apb_pready %b, %0d pclk edges after presetn %s", apb_pready,
                     presetn ? apb_high_edges : apb_low_edges, presetn ? "rose" : "fell"));
    end
  end

  // Checker: every write beat and wr_last against the model; no port takes a transfer while the core
  // logic is in reset; a write beat stays unchanged on the port until it is taken
  int ready_run = 0;
  bit wr_held = 1'b0;
  logic [127:0] wr_held_data;
  logic wr_held_last;
  bit wr_reset_seen = 1'b0;

  int smp_waits = 0;

  always @(negedge clk) begin
    if (smp_valid && !smp_ready && rst_n) smp_waits++;
    if (((!rst_n && core_started && core_high_edges == 0 && core_low_edges >= 3) || (rst_n && core_high_edges <= 4)) &&
        (cmd_ready !== 1'b0 || smp_ready !== 1'b0 || wr_valid !== 1'b0)) begin
      fail($sformatf("core reset: cmd_ready %b smp_ready %b wr_valid %b, %0d clk edges after rst_n %s", cmd_ready,
                     smp_ready, wr_valid, rst_n ? core_high_edges : core_low_edges, rst_n ? "rose" : "fell"));
    end

    // a core reset drops the beat
    if (wr_held && rst_n && !wr_reset_seen) begin
      if (wr_valid !== 1'b1) begin
        fail("wr_valid fell without a transfer");
      end else if (wr_data !== wr_held_data || wr_last !== wr_held_last) begin
        fail($sformatf("write beat changed while wr_ready was low: %h last %b, then %h last %b", wr_held_data,
                       wr_held_last, wr_data, wr_last));
      end
    end
    wr_reset_seen = !rst_n;
    if (!random_ready) begin
      wr_ready = 1'b1;
    end else if (ready_run > 0) begin
      ready_run--;
    end else begin
      // now and then a long stall, so that every buffer up to smp_ready fills
      wr_ready = ($urandom_range(0, 99) < 50);
      ready_run = wr_ready ? $urandom_range(0, 40) : $urandom_range(0, 30);
      if (!wr_ready && $urandom_range(0, 99) < 3) ready_run = $urandom_range(400, 3000);
    end
    // from power-up, write beats are judged once the first core reset has acted
    wr_held = wr_valid && !wr_ready && core_started;
    wr_held_data = wr_data;
    wr_held_last = wr_last;
    if (wr_valid && wr_ready && core_started) begin
      last_beat_cycle = cycle;
      progress_cycle = cycle;
      if (write_index >= write_count) begin
        fail($sformatf("unexpected write beat: data %h last %b", wr_data, wr_last));
      end else begin
        int i;
        i = write_entry[write_index];
        if (write_index == entry_write_start[i]) begin
          entry_first_cycle[i] = cycle;
        end
        entry_last_cycle[i] = cycle;
        if (wr_data !== write_memory[write_index] || wr_last !== write_last[write_index]) begin
          fail($sformatf("write beat %0d (command %0d, row %0d, beat %0d of the row): expected %h last %b, seen %h last %b",
                         write_index, i, (write_index - entry_write_start[i]) / 32, (write_index - entry_write_start[i]) % 32,
                         write_memory[write_index], write_last[write_index], wr_data, wr_last));
        end
        write_index++;
      end
    end
  end

  // STATUS after a flagged SELECT, read once the next tile has started writing
  task automatic check_status_after(input int first);
    for (int i = first; i < command_count; i++) begin
      int next;
      logic [31:0] data;
      bit error;
      if (segment_ends(i, first)) return;
      if (!entry_flag(i, FLAG_CHECK_STATUS)) continue;
      next = -1;
      for (int n = i + 1; n < command_count && next < 0; n++) begin
        if (entry_is_tile(n)) next = n;
      end
      if (next < 0) begin
        status_pending = 1'b0;
        continue;
      end
      while (write_index <= entry_write_start[next]) begin
        @(negedge pclk);
        if (engine_abort) return;
      end
      @(negedge pclk);
      apb_read(ADDR_STATUS, data, error);
      status_pending = 1'b0;
      status_checks++;
      if (engine_abort) return;
      if (error || data[7:1] !== command_memory[i+1][175:169] || data[31:8] !== '0) begin
        fail($sformatf("STATUS after command %0d: expected %02h (busy not checked), seen %08h (PSLVERR %0d)",
                       i, entry_status(i), data, error));
      end
    end
  endtask

  // Core reset of minimum length at a random point of a flagged tile; with apb_too, presetn
  // falls with it in the middle of an APB write
  task automatic reset_during(input int first, input bit apb_too, input bit apart, output int resume);
    int target;
    int k;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    real core_length_ns;
    target = -1;
    resume = command_count;
    for (int i = first; i < command_count; i++) begin
      if (segment_ends(i, first)) break;
      if (target < 0 && entry_flag(i, FLAG_RESET)) target = i;
    end
    if (target < 0) return;
    resume = target + 1;
    while (resume < command_count && !entry_flag(resume, FLAG_SEGMENT)) resume++;

    // while the tile's rows are being written and the next tile streams in
    while (write_index < entry_write_start[target] + int'($urandom_range(1, 32 * entry_height(target) - 1))) begin
      @(negedge clk);
    end
    #($urandom_range(0, 999) / 1000.0 * period_ns * 1ns);

    k = $urandom_range(0, 7);
    new_value = $urandom;
    if (apb_too) begin
      // a known value, then the write that the reset interrupts
      @(negedge pclk);
      old_value = $urandom;
      apb_write_retry(ADDR_PATD + 12'(4 * k), old_value);
      fork
        begin
          @(negedge pclk);
          apb_access(1'b1, ADDR_PATD + 12'(4 * k), new_value, data, error, aborted);
        end
      join_none
      @(negedge pclk);
      #($urandom_range(0, int'(access_ns * 1000.0)) * 1ps);
    end

    if (apb_too) begin
      $display("INFO core and APB reset during command %0d at cycle %0d, %0d write beats checked", target, cycle, write_index);
    end else begin
      $display("INFO core reset during command %0d at cycle %0d, %0d write beats checked", target, cycle, write_index);
    end
    engine_abort = 1'b1;
    rst_n = 1'b0;
    if (apb_too) begin
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    // minimum lengths: rst_n 3 pclk periods + 6 clk cycles, presetn 6 pclk cycles; released
    // together after the longer one, or each after its own
    core_length_ns = 30.0 + 6.0 * period_ns;
    if (apb_too && !apart) begin
      #((core_length_ns > 60.0 ? core_length_ns : 60.0) * 1ns);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      if (apb_too) begin
        fork
          begin
            #60ns;
            presetn = 1'b1;
          end
        join_none
      end
      #(core_length_ns * 1ns);
      rst_n = 1'b1;
    end

    // the next segment starts in the first clk cycle; its first write beat is the next expected
    write_index = entry_write_start[resume];
    engine_abort = 1'b0;
    traffic_done = 1'b0;
    fork
      check_after_reset(apb_too, k, old_value, new_value);
    join_none
  endtask

  // First access after a reset: STATUS lost its sticky bits; an interrupted write made once or not
  task automatic check_after_reset(input bit apb_too, input int k, input logic [31:0] old_value,
                                   input logic [31:0] new_value);
    logic [31:0] data;
    wait (presetn);
    @(negedge pclk);
    apb_read_retry(ADDR_STATUS, data);
    if (data[2:1] !== 2'b00) begin
      fail($sformatf("STATUS after core reset: %08h, sticky bits not cleared", data));
    end
    if (apb_too) begin
      apb_read_retry(ADDR_PATD + 12'(4 * k), data);
      if (data !== old_value && data !== new_value && data !== 32'd0) begin
        fail($sformatf("PATD%0d after reset: %08h, neither old %08h, written %08h nor 0", k, data, old_value, new_value));
      end
    end
  endtask

  // presetn alone, in the middle of an APB write, while tiles run
  task automatic apb_reset_events(input int count);
    logic [31:0] known [8];
    logic [31:0] data;
    bit error;
    bit aborted;
    int mid_traffic;
    mid_traffic = 0;
    for (int i = 0; i < 8; i++) begin
      known[i] = $urandom;
      apb_write_retry(ADDR_PATD + 12'(4 * i), known[i]);
    end
    for (int event_index = 0; event_index < count; event_index++) begin
      int k;
      logic [31:0] new_value;
      logic [31:0] last_value;
      real delay;
      repeat ($urandom_range(5, 25)) @(negedge pclk);
      k = $urandom_range(0, 7);
      new_value = $urandom;

      // presetn falls in the event_index-th pclk cycle of the access, a quarter period before its rising
      // edge, so that over the events the reset meets every stage of the access
      delay = 10.0 * event_index + 2.5;
      if (!traffic_done) mid_traffic++;
      fork
        apb_access(1'b1, ADDR_PATD + 12'(4 * k), new_value, data, error, aborted);
        begin
          #(delay * 1ns);
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #60ns;
          presetn = 1'b1;
        end
      join

      // first cycle after the reset: the write was made once or not at all
      @(negedge pclk);
      apb_read(ADDR_PATD + 12'(4 * k), data, error);
      if (error || (data !== known[k] && data !== new_value)) begin
        fail($sformatf("PATD%0d after APB reset: %08h (PSLVERR %0d), neither old %08h nor written %08h",
                       k, data, error, known[k], new_value));
      end
      last_value = $urandom;
      apb_write(ADDR_PATD + 12'(4 * k), last_value, error);
      if (error) fail("PATD write after APB reset: PSLVERR");
      known[k] = last_value;
      for (int i = 0; i < 8; i++) begin
        apb_expect(ADDR_PATD + 12'(4 * i), known[i]);
      end
      apb_expect(ADDR_ID, ID_VALUE);
    end
    $display("INFO %0d APB resets, %0d of them during tiles", count, mid_traffic);
    if (mid_traffic == 0) fail("no APB reset met the tile traffic");
  endtask

  // Tiles of the command list, in segments separated by core resets
  task automatic run_traffic();
    int first;
    int resume;
    bit apb_too;
    bit apart;
    int event_index;
    first = 0;
    event_index = 0;
    apb_too = (test_name == "reset_both");
    while (first < command_count) begin
      apart = (event_index % 2) == 1;
      commands_sent = first;
      traffic_done = 1'b0;
      status_pending = 1'b0;
      rewrite_pending = 1'b0;
      fork
        drive_commands(first);
        drive_samples(first);
        check_status_after(first);
        rewrite_during_select(first);
        if (test_name == "reset_core" || test_name == "reset_both") begin
          reset_during(first, apb_too, apart, resume);
        end else begin
          resume = command_count;
        end
      join
      first = resume;
      event_index++;
    end
  endtask

  // Plan's rate for conflict-free schedules: each slice takes 9 S taps a pixel, one tap a lane and cycle,
  // and a partial last group of a band takes a full group time
  function automatic real plan_rate(input bit mode, input int height);
    int groups;
    groups = (16 * height + LANES - 1) / LANES;
    return real'(groups * (mode ? 72 : 36)) / real'(16 * height);
  endfunction

  // Steady-state rate over the tiles of one mode and height: first beats of the second and the last
  // of them, which run back to back
  task automatic report_rate(input string name, input bit mode, input int height);
    int tiles [$];
    int pixels;
    real rate;
    for (int i = 0; i < command_count; i++) begin
      if (entry_is_tile(i) && entry_mode(i) == mode && entry_height(i) == height) tiles.push_back(i);
    end
    if (tiles.size() < 5) begin
      fail($sformatf("%s: %0d tiles of mode %0d and height %0d, needs 5", name, tiles.size(), mode, height));
      return;
    end
    pixels = 0;
    for (int t = 1; t < tiles.size() - 1; t++) begin
      pixels += 64 * entry_height(tiles[t]);
    end
    rate = real'(entry_first_cycle[tiles[tiles.size()-1]] - entry_first_cycle[tiles[1]]) / (real'(pixels) / 4.0);
    $display("FIGURE %s %0.3f", name, rate);
    if (rate > plan_rate(mode, height) + 0.0005) begin
      fail($sformatf("%s %0.3f, slower than %0.3f", name, rate, plan_rate(mode, height)));
    end
  endtask

  // Cost of a SELECT between two tiles: the write gap it leaves
  task automatic report_select_cost();
    for (int i = 1; i + 1 < command_count; i++) begin
      if (!entry_is_tile(i) && entry_is_tile(i - 1) && entry_is_tile(i + 1) && entry_gap(i + 1) == 0) begin
        $display("INFO select at command %0d: %0d cycles from the last write beat before to the first after",
                 i, entry_first_cycle[i+1] - entry_last_cycle[i-1]);
      end
    end
  endtask

  // apb run: register map, W1C, unmapped addresses, commands between accesses
  task automatic run_script();
    int steps;
    steps = int'(script_memory[0][31:0]);
    for (int s = 1; s <= steps; s++) begin
      logic [3:0] kind;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] mask;
      logic expected_error;
      logic [31:0] seen;
      bit error;
      bit aborted;
      kind = script_memory[s][3:0];
      address = script_memory[s][15:4];
      data = script_memory[s][47:16];
      expected = script_memory[s][79:48];
      mask = script_memory[s][111:80];
      expected_error = script_memory[s][112];
      case (kind)
        4'(STEP_WRITE): begin
          apb_write(address, data, error);
          if (error !== expected_error) begin
            fail($sformatf("step %0d: write %03h = %08h: PSLVERR %0d, expected %0d", s, address, data, error, expected_error));
          end
        end
        4'(STEP_READ): begin
          apb_read(address, seen, error);
          if (error !== expected_error || (seen & mask) !== expected) begin
            fail($sformatf("step %0d: read %03h: %08h PSLVERR %0d, expected %08h (mask %08h) PSLVERR %0d",
                           s, address, seen, error, expected, mask, expected_error));
          end
        end
        4'(STEP_COMMAND): begin
          @(negedge clk);
          send_command(script_memory[s][191:128], aborted);
        end
        4'(STEP_POLL): begin
          longint deadline;
          deadline = cycle + STALL_LIMIT / 2;
          do begin
            apb_read(address, seen, error);
          end while ((error || (seen & mask) !== expected) && cycle < deadline);
          if (error || (seen & mask) !== expected) begin
            fail($sformatf("step %0d: STATUS poll: %08h, expected %08h (mask %08h)", s, seen, expected, mask));
          end
        end
        default: fail($sformatf("step %0d: unknown kind %0d", s, kind));
      endcase
    end
    $display("INFO %0d script steps", steps);
  endtask

  // reset_xfer: rst_n falls in each clk cycle of an APB write, in turn
  task automatic run_transfer_resets();
    logic [31:0] base [8];
    logic [31:0] data;
    bit error;
    int reset_kind;
    int span;
    int completed;
    int slverr;
    realtime start;

    // length of an undisturbed write, in clk cycles
    @(negedge pclk);
    start = $realtime;
    apb_write(ADDR_PATD, 32'h1, error);
    span = int'(($realtime - start) / 1ns / period_ns);
    span = 2 * span + 8;
    $display("INFO sweeping %0d clk cycles of an APB write", span);

    reset_kind = -1;
    completed = 0;
    slverr = 0;
    for (int offset = 0; offset < span; offset++) begin
      int k;
      int other;
      logic [31:0] new_value;
      logic [31:0] last_value;
      bit write_error;
      bit write_aborted;
      bit reset_values;
      bit kept_values;
      logic [31:0] value_k;
      k = offset % 8;
      other = (k + 3) % 8;
      for (int i = 0; i < 8; i++) begin
        base[i] = {8'(offset), 8'(i), 16'hA5C3 ^ 16'(offset * 13 + i)};
        apb_write_retry(ADDR_PATD + 12'(4 * i), base[i]);
      end
      new_value = {8'(offset), 8'h5A, 16'hFFFF ^ 16'(offset)};
      last_value = {8'(offset), 8'hC3, 16'h1234 ^ 16'(offset)};

      @(negedge pclk);
      fork
        apb_access(1'b1, ADDR_PATD + 12'(4 * k), new_value, data, write_error, write_aborted);
        begin
          repeat (offset) @(posedge clk);
          #100ps;
          rst_n = 1'b0;
          #((30.0 + 6.0 * period_ns) * 1ns);
          rst_n = 1'b1;
        end
      join
      if (write_aborted) fail("APB write aborted without an APB reset");
      if (write_error) slverr++;
      else completed++;

      // first access after the reset, then every staging register
      @(negedge pclk);
      apb_write_retry(ADDR_PATD + 12'(4 * other), last_value);
      reset_values = 1'b1;
      kept_values = 1'b1;
      value_k = '0;
      for (int i = 0; i < 8; i++) begin
        apb_read_retry(ADDR_PATD + 12'(4 * i), data);
        if (i == other) begin
          if (data !== last_value) begin
            fail($sformatf("offset %0d: PATD%0d = %08h, expected the write after reset %08h", offset, i, data, last_value));
          end
        end else if (i == k) begin
          value_k = data;
          if (data !== 32'd0) reset_values = 1'b0;
          if (data !== base[i] && data !== new_value) kept_values = 1'b0;
        end else begin
          if (data !== 32'd0) reset_values = 1'b0;
          if (data !== base[i]) kept_values = 1'b0;
          if (data !== 32'd0 && data !== base[i]) begin
            fail($sformatf("offset %0d: PATD%0d = %08h, expected %08h or reset value 0 (write was to PATD%0d)",
                           offset, i, data, base[i], k));
          end
        end
      end

      // the staging registers either all keep their values through a core reset or all clear
      if (reset_values && kept_values) begin
      end else if (reset_values) begin
        if (reset_kind == 1) fail($sformatf("offset %0d: staging registers cleared by this reset only", offset));
        reset_kind = 0;
      end else if (kept_values) begin
        if (reset_kind == 0) fail($sformatf("offset %0d: staging registers kept by this reset only", offset));
        reset_kind = 1;
      end else begin
        fail($sformatf("offset %0d: staging registers neither kept nor cleared", offset));
      end
      if (reset_kind == 0 && value_k !== 32'd0) begin
        fail($sformatf("offset %0d: PATD%0d = %08h, written after the reset cleared it", offset, k, value_k));
      end
      if (reset_kind == 1 && !write_error && value_k !== new_value) begin
        fail($sformatf("offset %0d: PATD%0d = %08h after a write of %08h that completed", offset, k, value_k, new_value));
      end
      if (reset_kind == 1 && value_k !== new_value && value_k !== base[k]) begin
        fail($sformatf("offset %0d: PATD%0d = %08h, neither %08h nor %08h", offset, k, value_k, base[k], new_value));
      end
      apb_expect(ADDR_ID, ID_VALUE);
    end
    $display("INFO %0d writes completed, %0d ended with PSLVERR", completed, slverr);
    if (reset_kind == 0) $display("INFO a core reset clears the staging registers");
    if (reset_kind == 1) $display("INFO the staging registers keep their values through a core reset");
  endtask

  // Watchdog: a cycle limit, and no transfer on any port for too long
  initial begin
    wait (cycle >= CYCLE_LIMIT || cycle - progress_cycle > STALL_LIMIT);
    $display("BENCH FAIL watchdog: %0d cycles (last transfer at %0d), %0d of %0d write beats, %0d commands sent",
             cycle, progress_cycle, write_index, write_count, commands_sent);
    $finish;
    @(negedge clk);
  end

  initial begin
    int beats;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    pclk_phase_ns = $urandom_range(0, 9999) / 1000.0;
    fork
      run_clk();
      run_pclk();
    join_none

    // reference vectors
    if (test_name == "apb") begin
      $readmemh("tests/cases/top_apb_script.hex", script_memory);
    end else if (test_name != "reset_xfer") begin
      $readmemh({"tests/cases/top_", test_name, "_pat.hex"}, pattern_memory);
      $readmemh({"tests/cases/top_", test_name, "_cmd.hex"}, command_memory);
      $readmemh({"tests/cases/top_", test_name, "_smp.hex"}, sample_memory);
      $readmemh({"tests/cases/top_", test_name, "_wr.hex"}, write_memory);
      command_count = int'(command_memory[0][31:0]);
      if (command_count <= 0 || command_count > MAX_COMMANDS) begin
        $display("BENCH FAIL no commands for test %s", test_name);
        $finish;
        @(negedge clk);
      end
      for (int i = 0; i < command_count; i++) begin
        entry_write_start[i] = write_count;
        entry_first_cycle[i] = -1;
        if (entry_is_tile(i)) begin
          beats = 32 * entry_height(i);
          for (int b = 0; b < beats; b++) begin
            write_last[write_count+b] = (b == beats - 1);
            write_entry[write_count+b] = i;
          end
          write_count += beats;
        end
      end
      entry_write_start[command_count] = write_count;
    end
    random_ready = (test_name == "backpressure" || test_name == "reset_core" || test_name == "reset_both");
    random_beats = (test_name == "backpressure");
    $display("INFO test %s: %0d commands, %0d write beats, LANES %0d, period %0.3f ns, pclk phase %0.3f ns, seed %0d",
             test_name, command_count, write_count, LANES, period_ns, pclk_phase_ns, seed);

    // reset at start
    #100ns;
    presetn = 1'b1;
    #7300ps;
    rst_n = 1'b1;
    repeat (30) @(negedge pclk);

    if (test_name == "apb") begin
      run_script();
    end else if (test_name == "reset_xfer") begin
      run_transfer_resets();
    end else begin
      load_patterns(0);
      $display("INFO patterns loaded at cycle %0d, APB write %0.1f ns", cycle, access_ns);
      if (test_name == "reset_apb") begin
        fork
          begin
            run_traffic();
            traffic_done = 1'b1;
          end
          apb_reset_events(6);
        join
      end else begin
        run_traffic();
      end

      // every beat, then a quiet period for extra beats
      while (write_index < write_count && cycle - last_beat_cycle < STALL_LIMIT) begin
        @(negedge clk);
      end
      if (write_index < write_count) begin
        fail($sformatf("stalled: %0d of %0d write beats, %0d cycles without a beat", write_index, write_count, STALL_LIMIT));
      end
      repeat (300) @(negedge clk);
      @(negedge pclk);
      apb_expect(ADDR_STATUS, {24'd0, command_memory[0][39:32]});
      if (status_checks > 0) $display("INFO %0d STATUS checks after selects", status_checks);
      $display("INFO %0d cycles with a sample beat waiting for smp_ready", smp_waits);
    end
    if (scan_out !== '0) begin
      $display("INFO scan_out %h with scan_en low", scan_out);
    end

    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", LANES);
      report_rate("cycles_per_4px_4x", 1'b0, 6);
      report_rate("cycles_per_4px_8x", 1'b1, 6);
      report_rate("cycles_per_4px_4x_h4", 1'b0, 4);
      report_rate("cycles_per_4px_4x_h8", 1'b0, 8);
      report_rate("cycles_per_4px_8x_h4", 1'b1, 4);
      report_rate("cycles_per_4px_8x_h8", 1'b1, 8);
    end
    if (test_name == "select") begin
      report_select_cost();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
