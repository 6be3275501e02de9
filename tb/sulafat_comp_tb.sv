`timescale 1ns/1ps

module sulafat_comp_tb;

  import sulafat_tb_pkg::*;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  longint       cycle;
  logic         frame_start = 1'b0;
  logic         test_mode = 1'b0;

  logic [31:0]  chain_in_data;
  logic         chain_in_valid;
  logic         chain_in_ready;
  logic         chain_in_sof;
  logic         chain_in_eol;
  entry_t       offered;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_ready;
  logic         chain_out_sof;
  logic         chain_out_eol;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [127:0] row_tdata;
  logic         row_tvalid;
  logic         row_tready;
  logic         row_tlast;
  logic         row_tuser;
  logic         row_credit;
  logic         row_restart;
  logic [7:0]   scan_out;

  clock_reset u_clock (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .cycle      (cycle)
  );

  sulafat_comp dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .frame_start     (frame_start),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_in_sof    (chain_in_sof),
    .chain_in_eol    (chain_in_eol),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .chain_out_sof   (chain_out_sof),
    .chain_out_eol   (chain_out_eol),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .row_tdata       (row_tdata),
    .row_tvalid      (row_tvalid),
    .row_tready      (row_tready),
    .row_tlast       (row_tlast),
    .row_tuser       (row_tuser),
    .row_credit      (row_credit),
    .row_restart     (row_restart),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // the core counts as in reset from the fourth edge with rst_n low to the
  // second edge after it rises, which allows for its two-flop synchronizer
  // and the registered ports; after a pulse of fewer than three edges only
  // the edges from the fourth on count
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_low_run = 0;
  logic core_quiet;

  // nothing is judged before the power-up reset has acted
  logic core_armed = 1'b0;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    if (!rst_n) core_low_run <= core_low_edges + 1;
    if (!rst_n && core_low_edges >= 3) core_armed <= 1'b1;
  end

  int reset_slack = 3;
  initial void'($value$plusargs("reset_slack=%d", reset_slack));

  assign core_quiet = (!rst_n && core_low_edges >= reset_slack)
                      || (rst_n && core_high_edges < 2 && core_high_edges + core_low_run >= 3);

  row_source u_rows (
    .clk         (clk),
    .cycle       (cycle),
    .core_quiet  (core_quiet),
    .core_armed  (core_armed),
    .frame_start (frame_start),
    .row_tdata   (row_tdata),
    .row_tvalid  (row_tvalid),
    .row_tready  (row_tready),
    .row_tlast   (row_tlast),
    .row_tuser   (row_tuser),
    .row_credit  (row_credit),
    .row_restart (row_restart)
  );

  // the row source judges row_restart at every edge from the reset pin
  initial begin
    u_rows.reset_pin_known = 1;
    u_rows.reset_pin_low = 1;
  end

  always @(rst_n) u_rows.reset_pin_low = !rst_n;

  upstream_source u_upstream (
    .clk            (clk),
    .cycle          (cycle),
    .frame_start    (frame_start),
    .chain_in_data  (chain_in_data),
    .chain_in_valid (chain_in_valid),
    .chain_in_ready (chain_in_ready),
    .chain_in_sof   (chain_in_sof),
    .chain_in_eol   (chain_in_eol),
    .offered        (offered)
  );

  downstream_sink u_sink (
    .clk             (clk),
    .chain_out_ready (chain_out_ready)
  );

  chain_checker u_checker (
    .clk             (clk),
    .cycle           (cycle),
    .core_quiet      (core_quiet),
    .core_armed      (core_armed),
    .frame_start     (frame_start),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_in_sof    (chain_in_sof),
    .chain_in_eol    (chain_in_eol),
    .offered         (offered),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .chain_out_sof   (chain_out_sof),
    .chain_out_eol   (chain_out_eol),
    .row_tvalid      (row_tvalid),
    .row_tready      (row_tready),
    .row_tlast       (row_tlast),
    .row_tuser       (row_tuser),
    .row_credit      (row_credit),
    .row_restart     (row_restart)
  );

  // row stream and chain input at the pins; credits sampled after the edge
  // of row_restart belong to the new frame
  int     frame_credits = 0;
  longint frame_beats = 0;
  int     restarts_seen = 0;
  longint restart_pin_edge = -100;
  longint restart_log [$];
  longint chain_accept_edge = -1;

  always @(posedge clk) if (core_armed) begin
    if (row_restart) begin
      frame_credits = 0;
      frame_beats = 0;
      restarts_seen++;
      restart_pin_edge = cycle;
      restart_log.push_back(cycle);
    end else if (row_credit) begin
      frame_credits++;
    end
    if (row_tvalid && row_tready) frame_beats++;
    if (chain_in_valid && chain_in_ready) chain_accept_edge = cycle;
  end

  string test = "workload";
  int    seed = 1;
  int    errors = 0;
  longint frame_edge = 0;

  function automatic int total_errors();
    return errors + u_ring.errors + u_rows.errors + u_checker.errors;
  endfunction

  // vectors
  bit [31:0]  file_words [0:MAX_LINES * COLUMNS - 1];
  bit [127:0] file_mesh [0:MESH_WORDS - 1];
  bit [11:0]  file_bases [0:MAX_LINES];

  // the controller leaves 8 idle ring cycles after each mesh packet, the
  // first of them the idle cycle that ends every packet
  int mesh_gap = 8;
  initial void'($value$plusargs("mesh_gap=%d", mesh_gap));

  // credits between a frame start and its row_restart
  int  late_credits = 0;
  bit  counting_late = 0;
  bit  frame_start_last = 0;

  always @(posedge clk) begin
    if (row_credit && counting_late) late_credits++;
    if (row_restart) counting_late = 0;
    if (frame_start && !frame_start_last) begin
      late_credits = 0;
      counting_late = 1;
    end
    frame_start_last = frame_start;
  end

  // watchdog: pixels in flight with neither an output nor a row beat
  longint limit_cycles = 600000;

  initial begin
    longint last_outputs = 0;
    longint last_beats = 0;
    longint quiet_since = 0;
    void'($value$plusargs("limit=%d", limit_cycles));
    forever begin
      @(posedge clk);
      if (u_checker.outputs != last_outputs || u_rows.beats_sent != last_beats || u_checker.pending() == 0
          || !chain_out_ready) begin
        last_outputs = u_checker.outputs;
        last_beats = u_rows.beats_sent;
        quiet_since = cycle;
      end
      if (cycle - quiet_since > 20000) begin
        $display("BENCH ERROR watchdog: no progress for 20000 cycles with %0d pixels in flight at edge %0d",
                 u_checker.pending(), cycle);
        finish(1);
      end
      if (cycle > limit_cycles) begin
        $display("BENCH ERROR watchdog: run exceeds %0d cycles", limit_cycles);
        finish(1);
      end
    end
  end

  function automatic void finish(bit aborted = 0);
    int total = total_errors();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d pixels out, %0d checked, pass-through %0d to %0d cycles, %0d errors", test,
             u_checker.outputs, u_checker.checked, u_checker.latency_min, u_checker.latency_max, total);
    if (aborted || total != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endfunction

  // a run may chain tests with colons, each after a fresh power-up, to
  // keep the sign-off's count of runs
  string parts [$];

  function automatic void split_tests();
    int begin_at = 0;
    for (int index = 0; index <= test.len(); index++) begin
      if (index == test.len() || test[index] == ":") begin
        parts.push_back(test.substr(begin_at, index - 1));
        begin_at = index + 1;
      end
    end
  endfunction

  // the runs and their steps are methods of a class, because Verilator
  // inlines a module task at every call, and the nested calls made one C++
  // function of many megabytes that took most of an hour to compile
  class bench_sequences;

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("BENCH ERROR %s: edge %0d: %s", test, cycle, text);
    endfunction

    // a line past the frame's lines holds the base after the last line
    function int read_final_base(string file, int lines);
      int handle = $fopen(file, "r");
      string text;
      int count = 0;
      int value = -1;
      if (handle == 0) return -1;
      while ($fgets(text, handle) > 0) begin
        if (count == lines) void'($sscanf(text, "%h", value));
        if (text.len() > 1) count++;
      end
      $fclose(handle);
      return count > lines ? value : -1;
    endfunction

    function vector_case load_case(string name);
      vector_case c = new();
      string folder = {"tests/cases/", name, "/"};
      int handle;
      c.name = name;
      handle = $fopen({folder, "expected.hex"}, "r");
      if (handle == 0) begin
        fail({"missing vectors in ", folder});
        return c;
      end
      $fclose(handle);
      for (int i = 0; i < 16; i++) file_words[i] = 32'hdeadbeef;
      $readmemh({folder, "config.hex"}, file_words, 0, 15);
      for (int i = 0; i < 16; i++) c.config_word[i] = file_words[i];
      $readmemh({folder, "mesh_even.hex"}, file_mesh);
      for (int i = 0; i < MESH_WORDS; i++) c.mesh_even[i] = file_mesh[i];
      $readmemh({folder, "mesh_odd.hex"}, file_mesh);
      for (int i = 0; i < MESH_WORDS; i++) c.mesh_odd[i] = file_mesh[i];
      if (c.config_word[2] == 32'hdeadbeef || c.lines() == 0 || c.lines() > MAX_LINES) begin
        fail({"unreadable configuration in ", folder});
        return c;
      end
      file_words[c.lines() * COLUMNS - 1] = 32'hdeadbeef;
      $readmemh({folder, "expected.hex"}, file_words, 0, c.lines() * COLUMNS - 1);
      if (file_words[c.lines() * COLUMNS - 1] == 32'hdeadbeef) fail({"short expected.hex in ", folder});
      c.expected = new[c.lines() * COLUMNS];
      foreach (c.expected[i]) c.expected[i] = file_words[i];
      $readmemh({folder, "bases.hex"}, file_bases, 0, c.lines() - 1);
      c.bases = new[c.lines()];
      foreach (c.bases[i]) c.bases[i] = int'(file_bases[i]);
      c.final_base = read_final_base({folder, "bases.hex"}, c.lines());
      return c;
    endfunction

    // register access
    function bit [31:0] register_mask(byte unsigned address);
      case (address)
        CONTROL: return 32'h0000_0f01;
        ROWS: return 32'h07ff_07ff;
        LINES: return 32'h0000_07ff;
        8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10: return 32'h00ff_ffff;
        default: return 32'h0;
      endcase
    endfunction

    task check_register(byte unsigned address, bit [31:0] expected);
      bit [31:0] value;
      u_ring.read_register(address, value);
      if (value !== (expected & register_mask(address)))
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value,
                       expected & register_mask(address)));
    endtask

    task read_status(output bit [31:0] value);
      u_ring.read_register(STATUS, value);
      if (value[31:10] != 0 || value[7] != 0) fail($sformatf("STATUS 0x%08h has bits that are not listed", value));
    endtask

    task expect_status(int position, bit expected, string where);
      bit [31:0] value;
      read_status(value);
      if (value[position] !== expected)
        fail($sformatf("STATUS bit %0d is %b %s, expected %b (STATUS 0x%03h)", position, value[position], where,
                       expected, value));
    endtask

    // a core bit shows in a read issued at least 8 ring cycles after the event
    task settle_status();
      u_ring.idle(10);
    endtask

    task clear_status(bit [31:0] bits);
      u_ring.write_register(STATUS, bits);
      settle_status();
    endtask

    task write_registers(vector_case c, bit check = 1);
      u_ring.write_register(CONTROL, c.config_word[0]);
      u_ring.write_register(ROWS, c.config_word[1]);
      u_ring.write_register(LINES, c.config_word[2]);
      for (int i = 0; i < 9; i++) u_ring.write_register(8'(POSE + i), c.config_word[3 + i]);
      if (check) check_registers(c);
    endtask

    task check_registers(vector_case c);
      check_register(CONTROL, c.config_word[0]);
      check_register(ROWS, c.config_word[1]);
      check_register(LINES, c.config_word[2]);
      for (int i = 0; i < 9; i++) check_register(8'(POSE + i), c.config_word[3 + i]);
    endtask

    task load_mesh(vector_case c);
      for (int i = 0; i < c.even_words(); i++) begin
        u_ring.mesh_write(1'b0, 8'(i), c.mesh_even[i]);
        u_ring.idle(mesh_gap - 1);
      end
      for (int i = 0; i < c.odd_words(); i++) begin
        u_ring.mesh_write(1'b1, 8'(i), c.mesh_odd[i]);
        u_ring.idle(mesh_gap - 1);
      end
    endtask

    // the words written are the ones loaded, so the frame's pixels stay as the
    // model gives them while span setup reads the mesh
    task rewrite_mesh_during_frame(vector_case c);
      start_frame(c);
      push_frame(c);
      for (int i = 0; i < c.even_words() || i < c.odd_words(); i++) begin
        if (i < c.even_words()) begin
          u_ring.mesh_write(1'b0, 8'(i), c.mesh_even[i]);
          u_ring.idle(mesh_gap - 1);
        end
        if (i < c.odd_words()) begin
          u_ring.mesh_write(1'b1, 8'(i), c.mesh_odd[i]);
          u_ring.idle(mesh_gap - 1);
        end
      end
      if (u_checker.frame_first_edge > frame_edge && u_checker.frame_pixels >= (c.lines() - 2) * COLUMNS)
        fail("the frame was nearly over before the last mesh write");
      expect_status(MESH_DROPPED, 0, {"after mesh writes during a frame of ", c.name});
      wait_drained();
    endtask

    task configure(vector_case c);
      load_mesh(c);
      expect_status(MESH_DROPPED, 0, {"after loading the mesh of ", c.name});
      write_registers(c);
    endtask

    // frames
    task pulse_frame_start();
      @(negedge clk);
      frame_start = 1'b1;
      @(posedge clk);
      frame_edge = cycle;
      @(negedge clk);
      frame_start = 1'b0;
    endtask

    task start_frame(vector_case c);
      u_rows.next_first_row = c.first_row();
      u_rows.next_last_row = c.last_row();
      u_rows.next_seed = c.texel_seed();
      pulse_frame_start();
    endtask

    // the commit must pass its synchronizer before the frame start takes it
    task commit_and_start(vector_case c);
      u_ring.commit();
      u_ring.idle(4);
      expect_status(COMMIT_PENDING, 1, "after a commit");
      start_frame(c);
    endtask

    task expect_commit_taken();
      u_ring.idle(8);
      expect_status(COMMIT_PENDING, 0, "after the frame start that takes the commit");
    endtask

    function entry_t frame_entry(vector_case c, int number);
      entry_t entry;
      entry.data = upstream_pixel(number, c.upstream_seed());
      entry.sof = (number == 0);
      entry.eol = (number % COLUMNS == COLUMNS - 1);
      entry.expected = c.expected[number];
      entry.alternative = 32'h0;
      entry.check_data = 1;
      entry.has_alternative = 0;
      entry.strict_latency = 0;
      return entry;
    endfunction

    // upstream pixels of a frame, with the model's output as expected
    function void push_frame(vector_case c, int first = 0, int count = -1);
      if (count < 0) count = c.lines() * COLUMNS - first;
      for (int n = first; n < first + count; n++) u_upstream.push(frame_entry(c, n));
    endfunction

    // upstream pixels that leave the block unblended
    function void push_unblended(int count, bit [31:0] pixel_seed, bit sof_first = 0, bit strict = 0);
      entry_t entry;
      for (int n = 0; n < count; n++) begin
        entry.data = upstream_pixel(n, pixel_seed);
        entry.sof = sof_first && n == 0;
        entry.eol = (n % COLUMNS == COLUMNS - 1);
        entry.expected = entry.data;
        entry.alternative = 32'h0;
        entry.check_data = 1;
        entry.has_alternative = 0;
        entry.strict_latency = strict;
        u_upstream.push(entry);
      end
    endfunction

    task wait_drained(int limit = 400000);
      longint start = cycle;
      while ((u_upstream.remaining() > 0 || chain_in_valid || u_checker.pending() > 0) && cycle - start < limit)
        @(posedge clk);
      if (cycle - start >= limit)
        fail($sformatf("pixels stuck: %0d to send, %0d in flight", u_upstream.remaining(), u_checker.pending()));
      @(negedge clk);
    endtask

    task wait_output_pixels(longint count, int limit = 400000);
      longint start = cycle;
      while (u_checker.frame_pixels < count && cycle - start < limit) @(posedge clk);
      if (cycle - start >= limit) fail($sformatf("frame output stuck at pixel %0d", u_checker.frame_pixels));
    endtask

    function int credit_bound(vector_case c, int base);
      int bound = base + 16;
      if (bound > c.last_row() + 1) bound = c.last_row() + 1;
      return bound - c.first_row();
    endfunction

    // credits at the pins: at the first output pixel of line L the fetch has
    // retired lines 0 to L - 1 and not line L, since it runs less than a line
    // ahead, so base is bases[L] and no credit past its bound has been issued;
    // at line 0 every initial credit has been issued; after the last line the
    // count settles at the bound of the base that the last line leaves
    task watch_credits(vector_case c);
      int     restarts;
      int     bound;
      int     line = 0;
      longint done_edge = -1;

      while (restart_pin_edge < frame_edge + 3 && cycle - frame_edge < 20) @(negedge clk);
      if (restart_pin_edge < frame_edge + 3) begin
        fail("no row_restart after the frame start");
        return;
      end
      restarts = restarts_seen;
      forever begin
        @(negedge clk);
        if (restarts_seen != restarts || core_quiet) return;
        if (u_checker.frame_first_edge < frame_edge) continue;
        if (line < c.lines() && u_checker.frame_pixels > longint'(line) * COLUMNS) begin
          bound = credit_bound(c, c.bases[line]);
          if (frame_credits > bound)
            fail($sformatf("%0d rows credited at the first pixel of line %0d, the rule allows %0d", frame_credits,
                           line, bound));
          bound = credit_bound(c, c.first_row());
          if (line == 0 && frame_credits < bound)
            fail($sformatf("%0d rows credited at the first output pixel, expected %0d", frame_credits, bound));
          line++;
        end
        if (line == c.lines() && u_checker.frame_pixels >= longint'(c.lines()) * COLUMNS) begin
          if (done_edge < 0) done_edge = cycle;
          if (cycle - done_edge >= 64) begin
            bound = credit_bound(c, c.bases[c.lines() - 1]);
            if (c.final_base >= 0 && frame_credits != credit_bound(c, c.final_base))
              fail($sformatf("%0d rows credited after the last line, expected %0d", frame_credits,
                             credit_bound(c, c.final_base)));
            else if (frame_credits < bound)
              fail($sformatf("%0d rows credited after the last line, at least %0d expected", frame_credits, bound));
            return;
          end
        end
      end
    endtask

    // one whole frame of a case after a commit
    task run_frame(vector_case c, bit commit = 1);
      if (commit) commit_and_start(c);
      else start_frame(c);
      push_frame(c);
      fork
        watch_credits(c);
      join_none
      wait_drained();
      if (commit) expect_commit_taken();
    endtask

    task check_miss_bits(vector_case c);
      bit texel_miss = (c.name == "misses" || c.name == "bottom_edge" || c.name == "row_jump" || c.name == "base_jump");
      bit outside = (c.name == "misses");
      settle_status();
      expect_status(TEXEL_MISS, texel_miss, {"after case ", c.name});
      expect_status(OUTSIDE, outside, {"after case ", c.name});
      expect_status(MARKER_SLIP, 0, {"after case ", c.name});
      expect_status(ROW_FRAMING, 0, {"after case ", c.name});
    endtask

    // runs

    task run_workload();
      vector_case c = load_case("workload");
      longint fill;
      longint span;
      real pixels_per_cycle;
      configure(c);
      run_frame(c);
      check_miss_bits(c);
      fill = u_checker.line_edges[0] - frame_edge;
      span = u_checker.line_edges[40] - u_checker.line_edges[8];
      pixels_per_cycle = 32.0 * COLUMNS / real'(span);
      $display("FIGURE pixels_per_cycle %.6f", pixels_per_cycle);
      $display("FIGURE fill_cycles %0d", fill);
      $display("FIGURE steady_start_ns %.3f", (real'(u_checker.line_edges[8]) - 0.5) * u_clock.period_ns);
      $display("FIGURE steady_end_ns %.3f", (real'(u_checker.line_edges[40]) - 0.5) * u_clock.period_ns);
      if (pixels_per_cycle < 0.95)
        $display("note: %.6f pixels per cycle is below the 0.95 of the specification", pixels_per_cycle);
    endtask

    task run_stalls();
      vector_case identity = load_case("identity");
      vector_case first_row_20 = load_case("first_row_20");
      u_sink.stall_percent = 30;
      u_upstream.stall_percent = 30;
      u_rows.stall_percent = 30;
      configure(identity);
      run_frame(identity);
      check_miss_bits(identity);

      // long stalls downstream, short ones upstream
      u_rows.latency = (u_rows.latency + 2) % 8 + 1;
      u_sink.stall_percent = 70;
      u_upstream.stall_percent = 10;
      u_rows.stall_percent = 50;
      configure(first_row_20);
      run_frame(first_row_20);
      check_miss_bits(first_row_20);
    endtask

    task run_ring();
      vector_case c = load_case("identity");
      byte unsigned listed [12] = '{CONTROL, ROWS, LINES, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10};
      byte unsigned unlisted [10] = '{8'h03, 8'h04, 8'h07, 8'h11, 8'h1f, 8'h21, 8'h22, 8'h40, 8'h80, 8'hff};
      byte unsigned commands [6] = '{8'h00, 8'h05, 8'h06, 8'h7f, 8'h80, 8'hff};
      bit [31:0] shadow [12];
      bit [31:0] value;

      // power-up status
      read_status(value);
      if (value[5:0] != 0 || value[COMMIT_PENDING] || value[CORE_RESET])
        fail($sformatf("STATUS 0x%03h after power-up", value));

      // listed bits read back, the others read 0
      foreach (listed[i]) begin
        u_ring.write_register(listed[i], 32'hffff_ffff);
        check_register(listed[i], 32'hffff_ffff);
        u_ring.write_register(listed[i], 32'h0);
        check_register(listed[i], 32'h0);
      end
      foreach (listed[i]) begin
        shadow[i] = $urandom;
        u_ring.write_register(listed[i], shadow[i]);
      end
      foreach (listed[i]) check_register(listed[i], shadow[i]);

      // unlisted addresses
      foreach (unlisted[i]) begin
        u_ring.write_register(unlisted[i], 32'hffff_ffff);
        check_register(unlisted[i], 32'h0);
      end

      // packets for other instances pass with the hop count less one
      u_ring.write_register(CONTROL, ~shadow[0], 1);
      u_ring.write_register(ROWS, ~shadow[1], 2);
      u_ring.write_register(LINES, ~shadow[2], 255);
      u_ring.read_register(CONTROL, value, 1);
      u_ring.read_register(STATUS, value, 7);

      // unknown commands are forwarded and change nothing
      foreach (commands[i]) u_ring.send_packet('{8'h00, commands[i], 8'hff});
      foreach (listed[i]) check_register(listed[i], shadow[i]);

      // a status write sets nothing
      u_ring.write_register(STATUS, 32'hffff_ffff);
      settle_status();
      read_status(value);
      if (value[5:0] != 0) fail($sformatf("STATUS 0x%03h after writing ones", value));

      // a packet cut short by an idle cycle writes nothing
      u_ring.send_truncated('{8'h00, 8'h01, LINES, 8'h07, 8'h00, 8'h00, 8'h00}, 5);
      u_ring.send_truncated('{8'h00, 8'h01, CONTROL, 8'h00, 8'h00, 8'h00, 8'h00}, 6);
      check_register(LINES, shadow[2]);
      check_register(CONTROL, shadow[0]);

      // mesh and registers with random idle cycles between the packets, then a frame
      u_ring.gap_percent = 40;
      void'($value$plusargs("ring_gaps=%d", u_ring.gap_percent));
      configure(c);
      u_ring.mesh_write(1'b0, 8'd0, ~c.mesh_even[0], 1);
      u_ring.mesh_write(1'b1, 8'd1, ~c.mesh_odd[1], 3);
      u_ring.gap_percent = 0;
      run_frame(c);
      check_miss_bits(c);

      // writes between a commit and its acknowledge are dropped
      u_ring.commit();
      u_ring.idle(4);
      u_ring.write_register(LINES, 32'd5);
      u_ring.write_register(8'h0a, 32'h00ab_cdef);
      check_register(LINES, c.config_word[2]);
      check_register(8'h0a, c.config_word[5]);
      expect_status(WRITE_DROPPED, 1, "after a write during a pending commit");
      expect_status(COMMIT_PENDING, 1, "before the frame start");
      u_ring.commit();
      start_frame(c);
      push_frame(c);
      wait_drained();
      expect_commit_taken();

      // sticky bits clear only where a one is written
      u_ring.write_register(STATUS, 32'h0);
      expect_status(WRITE_DROPPED, 1, "after writing zero to it");
      u_ring.write_register(STATUS, 32'h1 << WRITE_DROPPED);
      expect_status(WRITE_DROPPED, 0, "after clearing it");

      // a write after the acknowledge is taken again
      u_ring.write_register(LINES, 32'd2);
      check_register(LINES, 32'd2);
    endtask

    task run_commit();
      vector_case identity = load_case("identity");
      vector_case first_row_20 = load_case("first_row_20");

      configure(identity);
      run_frame(identity);

      // a new configuration with a new first row, taken at the frame start
      configure(first_row_20);
      u_ring.commit();
      u_ring.idle(4);
      expect_status(COMMIT_PENDING, 1, "after a commit");
      u_ring.write_register(LINES, 32'd3);
      check_register(LINES, first_row_20.config_word[2]);
      expect_status(WRITE_DROPPED, 1, "after a write during a pending commit");
      u_ring.commit();
      start_frame(first_row_20);
      push_frame(first_row_20);
      fork
        watch_credits(first_row_20);
      join_none
      wait_drained();
      expect_commit_taken();
      clear_status(32'h1 << WRITE_DROPPED);
      expect_status(WRITE_DROPPED, 0, "after clearing it");
      check_miss_bits(first_row_20);

      // without a commit the frame keeps the active values; mesh writes
      // during it are taken at the controller's spacing
      write_registers(identity);
      rewrite_mesh_during_frame(first_row_20);

      load_mesh(identity);
      run_frame(identity);
      check_miss_bits(identity);
    endtask

    task run_core_reset();
      vector_case c = load_case("identity");
      longint start;
      int kept;

      // a few upstream pixels ahead of the sof set MARKER_SLIP, which the
      // core reset clears
      configure(c);
      commit_and_start(c);
      push_unblended(5, 32'h5eed, 0);
      push_frame(c);
      fork
        watch_credits(c);
      join_none
      while (u_checker.outputs < 5) @(posedge clk);
      settle_status();
      expect_status(MARKER_SLIP, 1, "after upstream pixels ahead of the sof");

      // a commit with no frame start after it is still pending at the reset
      u_ring.commit();
      u_ring.idle(4);
      expect_status(COMMIT_PENDING, 1, "after a commit");

      // full downstream stall with a row in progress
      u_sink.hold = 1;
      start = cycle;
      while (!(cycle - frame_edge > 1200 && chain_out_valid && row_tvalid && u_rows.beat > 16 && u_rows.beat < 200)
             && cycle - start < 20000)
        @(posedge clk);
      if (cycle - start >= 20000) fail("no stalled output with a row in progress");
      $display("core reset at edge %0d, row %0d beat %0d, %0d pixels in flight", cycle, u_rows.row, u_rows.beat,
               u_checker.pending());
      u_clock.core_reset_assert();

      // the ring runs on; the pending commit is abandoned and mesh writes are
      // dropped
      settle_status();
      expect_status(CORE_RESET, 1, "during the core reset");
      expect_status(COMMIT_PENDING, 0, "during the core reset");
      expect_status(RESET_DROPPED, 1, "after a commit pending at the core reset");
      clear_status(32'h1 << RESET_DROPPED);
      expect_status(RESET_DROPPED, 0, "after clearing it during the core reset");
      u_ring.mesh_write(1'b0, 8'd0, ~c.mesh_even[0]);
      u_ring.mesh_write(1'b1, 8'd0, ~c.mesh_odd[0]);
      expect_status(RESET_DROPPED, 1, "after a mesh write during the core reset");

      // after the reset the layer is disabled, so the rest of the upstream
      // pixels pass unblended from the first cycle on
      @(negedge clk);
      kept = u_upstream.pending.size() > 3000 ? 3000 : u_upstream.pending.size();
      while (u_upstream.pending.size() > kept) void'(u_upstream.pending.pop_back());
      foreach (u_upstream.pending[i]) begin
        u_upstream.pending[i].expected = u_upstream.pending[i].data;
        u_upstream.pending[i].strict_latency = 1;
      end
      u_upstream.offered.expected = u_upstream.offered.data;
      u_upstream.offered.strict_latency = 1;
      u_checker.flush();
      rst_n_release_with_sink();
      wait_drained();
      if (u_checker.strict_latency_max != 5)
        fail($sformatf("unblended pass-through of up to %0d cycles, expected 5", u_checker.strict_latency_max));
      settle_status();
      expect_status(CORE_RESET, 0, "after the core reset");
      expect_status(COMMIT_PENDING, 0, "after the core reset");
      expect_status(MARKER_SLIP, 0, "after the core reset");
      clear_status(32'h1 << RESET_DROPPED);
      expect_status(RESET_DROPPED, 0, "after clearing it");

      // the shadows and the mesh are kept
      check_registers(c);
      run_frame(c);
      check_miss_bits(c);
    endtask

    task rst_n_release_with_sink();
      u_clock.rst_n = 1'b1;
      u_sink.hold = 0;
    endtask

    // the ring reset pin is asynchronous, so it may fall at a core edge
    function void ring_rst_n_force(bit value);
      u_clock.ring_rst_n = value;
    endfunction

    // in test mode each reset follows its pin, so the ring stops forwarding
    // from the first ring edge with ring_rst_n low; the core is held in reset
    // meanwhile, because test mode opens its clock gates
    task check_test_mode_ring_reset();
      bit sent = 0;
      u_clock.core_reset_assert();
      repeat (4) @(negedge clk);
      test_mode = 1'b1;
      u_ring.direct_reset = 1;
      u_ring.idle(2);
      fork
        begin
          u_ring.write_register(LINES, 32'd9, 1);
          sent = 1;
        end
      join_none
      repeat (3) @(posedge ring_clk);
      u_clock.ring_reset_assert();
      for (int edge_count = 1; edge_count <= 6; edge_count++) begin
        @(negedge ring_clk);
        if (ring_out_valid) fail($sformatf("ring_out_valid %0d ring edges into a ring reset in test mode", edge_count));
      end
      wait (sent);
      u_clock.ring_reset_release();
      repeat (u_ring.release_hold + 1) @(posedge ring_clk);
      @(negedge clk);
      test_mode = 1'b0;
      u_ring.direct_reset = 0;
      u_clock.core_reset_release();
      u_ring.write_register(LINES, 32'd7);
      check_register(LINES, 32'd7);
    endtask

    // a commit pending at a ring reset, and a frame start at a given core edge
    // from the reset's third ring edge (1 is the first core edge after it);
    // the pin falls at a falling ring edge, and the reset may act from the
    // ring edge after it; a frame start before that edge takes the commit
    // (kind 0), one from the third core edge after the third ring edge keeps
    // the old configuration (kind 2), and one between may take either (kind 1)
    // the first core edge after a time; rising edge n is at (n - 0.5) periods
    function longint edge_after(real time_ns);
      return longint'($floor(time_ns / u_clock.period_ns + 0.5)) + 1;
    endfunction

    task ring_reset_frame(vector_case c, vector_case short_frame, int offset, output int kind);
      real    fall_time;
      real    first_ring_edge;
      real    third_ring_edge;
      longint target;
      longint seen;
      entry_t entry;

      u_ring.write_register(CONTROL, c.config_word[0]);
      u_ring.commit();
      u_ring.idle(4);
      expect_status(COMMIT_PENDING, 1, "before the ring reset");
      u_rows.next_first_row = short_frame.first_row();
      u_rows.next_last_row = short_frame.last_row();
      u_rows.next_seed = short_frame.texel_seed();
      @(posedge ring_clk);
      fall_time = $realtime + 2.5 * u_clock.ring_period_ns;
      first_ring_edge = fall_time + 0.5 * u_clock.ring_period_ns;
      third_ring_edge = first_ring_edge + 2.0 * u_clock.ring_period_ns;
      target = edge_after(third_ring_edge) + offset - 1;
      seen = edge_after(third_ring_edge) + 2;
      if ((real'(target) - 0.5) * u_clock.period_ns < first_ring_edge) kind = 0;
      else if (target >= seen) kind = 2;
      else kind = 1;
      fork
        begin
          #(fall_time - $realtime);
          ring_rst_n_force(1'b0);
        end
        begin
          while (cycle < target - 1) @(posedge clk);
          if (cycle != target - 1) fail("bench fault: frame start edge already passed");
          pulse_frame_start();
        end
      join
      for (int n = 0; n < 2 * COLUMNS; n++) begin
        entry = frame_entry(short_frame, n);
        if (kind == 2) begin
          entry.expected = entry.data;
        end else if (kind == 1) begin
          entry.alternative = entry.data;
          entry.has_alternative = 1;
        end
        u_upstream.push(entry);
      end
      $display("ring reset: frame start at core edge %0d from the reset's third ring edge, kind %0d", offset, kind);
      u_ring.idle(6);
      u_clock.ring_reset_release();
      repeat (u_ring.release_hold) @(posedge ring_clk);
      check_register(CONTROL, c.config_word[0]);
      check_register(LINES, 32'd2);
      for (int i = 0; i < 9; i++) check_register(8'(POSE + i), c.config_word[3 + i]);
      wait_drained();
      settle_status();
      expect_status(COMMIT_PENDING, 0, "after the ring reset");
    endtask

    task run_ring_reset();
      int offsets [10] = '{-13, -9, -4, 0, 1, 2, 3, 4, 6, 20};
      int kinds [3] = '{0, 0, 0};
      int kind;
      vector_case c = load_case("identity");
      vector_case short_frame = load_case("identity");

      check_test_mode_ring_reset();
      configure(c);
      commit_and_start(c);
      push_frame(c);
      fork
        watch_credits(c);
      join_none

      // ring reset in mid-frame; a write sent during it is lost
      wait_output_pixels(2 * COLUMNS + 100);
      u_clock.ring_reset_assert();
      u_ring.idle(1);
      u_ring.write_register(LINES, 32'd5);
      u_ring.idle(3);
      u_clock.ring_reset_release();
      repeat (u_ring.release_hold) @(posedge ring_clk);
      check_register(LINES, c.config_word[2]);
      wait_drained();
      check_registers(c);
      expect_status(COMMIT_PENDING, 0, "after the ring reset");

      // ring reset in the middle of a mesh packet: the fragment after the
      // release is neither forwarded nor decoded, and the next packet is
      begin
        bit sent = 0;
        fork
          begin
            u_ring.mesh_write(1'b0, 8'd200, {4{32'h0801_0000}});
            sent = 1;
          end
        join_none
        repeat (4) @(posedge ring_clk);
        u_clock.ring_reset_assert();
        repeat (6) @(posedge ring_clk);
        u_clock.ring_reset_release();
        wait (sent);
      end
      u_ring.idle(8);
      u_ring.write_register(LINES, 32'd6);
      check_register(LINES, 32'd6);
      u_ring.write_register(LINES, c.config_word[2]);
      expect_status(MESH_DROPPED, 0, "after a mesh packet cut by a ring reset");

      // ring reset with a commit pending and a frame start swept from before
      // the reset can reach the ring logic to after the core has seen the
      // commit withdrawn
      short_frame.config_word[2] = 32'd2;
      short_frame.expected = new[2 * COLUMNS] (c.expected);
      u_ring.write_register(LINES, 32'd2);
      u_ring.write_register(CONTROL, c.config_word[0] & ~32'h1);
      commit_and_start(short_frame);
      push_unblended(2 * COLUMNS, 32'h1000, 1);
      wait_drained();
      expect_commit_taken();
      foreach (offsets[k]) begin
        ring_reset_frame(c, short_frame, offsets[k], kind);
        kinds[kind]++;
        if (kind != 2) begin
          u_ring.write_register(CONTROL, c.config_word[0] & ~32'h1);
          commit_and_start(short_frame);
          push_unblended(2 * COLUMNS, 32'h1100 + k, 1);
          wait_drained();
          expect_commit_taken();
        end
      end
      u_checker.close_alternative();
      $display("frames after a ring reset: %0d new, %0d either (%0d with the new configuration), %0d old", kinds[0],
               kinds[1], u_checker.primary_frames, kinds[2]);
      if (kinds[0] == 0 || kinds[2] < 4) fail("the sweep missed a side of the ring reset");
      if (u_checker.primary_frames + u_checker.alternative_frames != kinds[1])
        fail("a frame after a ring reset followed neither configuration");

      // the next commit works
      u_ring.write_register(CONTROL, c.config_word[0]);
      commit_and_start(short_frame);
      push_frame(short_frame);
      wait_drained();
      expect_commit_taken();
    endtask

    task run_misses();
      string names [2] = '{"misses", "bottom_edge"};
      foreach (names[i]) begin
        vector_case c = load_case(names[i]);
        configure(c);
        run_frame(c);
        check_miss_bits(c);
        u_ring.write_register(STATUS, 32'h0);
        settle_status();
        expect_status(TEXEL_MISS, 1, "after writing zero to it");
        clear_status(32'h3);
        expect_status(TEXEL_MISS, 0, "after clearing it");
        expect_status(OUTSIDE, 0, "after clearing it");
      end
    endtask

    task run_row_jump();
      vector_case c = load_case("row_jump");
      vector_case edges = load_case("layer_edges");
      configure(c);
      run_frame(c);
      check_miss_bits(c);

      // coordinates of exactly zero under a varying Q
      clear_status(32'h3);
      configure(edges);
      run_frame(edges);
      check_miss_bits(edges);
    endtask

    task run_disabled();
      vector_case identity = load_case("identity");
      vector_case disabled = load_case("disabled");
      entry_t entry;

      // an enabled frame whose upstream starts once the own pixels wait
      configure(identity);
      commit_and_start(identity);
      u_upstream.hold = 1;
      for (int n = 0; n < identity.lines() * COLUMNS; n++) begin
        entry = frame_entry(identity, n);
        entry.strict_latency = (n < 24);
        u_upstream.push(entry);
      end
      fork
        watch_credits(identity);
      join_none
      repeat (6000) @(posedge clk);
      u_upstream.hold = 0;
      wait_drained();
      expect_commit_taken();
      if (u_checker.strict_count < 24) fail("too few pixels met no stall");
      $display("blended pass-through without a stall: %0d cycles at most", u_checker.strict_latency_max);

      // disabled: every upstream pixel passes in 5 cycles
      u_checker.strict_latency_max = 0;
      u_checker.strict_count = 0;
      write_registers(disabled);
      commit_and_start(disabled);
      for (int n = 0; n < disabled.lines() * COLUMNS; n++) begin
        entry = frame_entry(disabled, n);
        entry.strict_latency = 1;
        u_upstream.push(entry);
      end
      wait_drained();
      expect_commit_taken();
      if (u_checker.strict_latency_max != 5)
        fail($sformatf("disabled pass-through of up to %0d cycles, expected 5", u_checker.strict_latency_max));

      // markers out of step pass unblended with no slip
      u_sink.stall_percent = 30;
      u_upstream.stall_percent = 30;
      push_unblended(700, 32'h7777, 0);
      push_unblended(500, 32'h8888, 1);
      push_frame(disabled);
      wait_drained();
      settle_status();
      expect_status(MARKER_SLIP, 0, "with the layer disabled");
      expect_status(TEXEL_MISS, 0, "with the layer disabled");
    endtask

    task run_slips();
      vector_case c = load_case("identity");

      // upstream late: pixels ahead of its sof pass unblended
      configure(c);
      commit_and_start(c);
      push_unblended(37, 32'h51ed, 0);
      push_frame(c);
      wait_drained();
      expect_commit_taken();
      settle_status();
      expect_status(MARKER_SLIP, 1, "after upstream pixels ahead of the sof");
      clear_status(32'h1 << MARKER_SLIP);
      expect_status(MARKER_SLIP, 0, "after clearing it");

      // upstream early: own pixels ahead of the next sof are discarded; the
      // next frame start clears the waiting sof, so that line passes unblended
      start_frame(c);
      push_frame(c, 0, 2 * COLUMNS + 100);
      push_unblended(COLUMNS, 32'h51ee, 1);
      wait_output_pixels(2 * COLUMNS + 100);
      repeat (3000) @(posedge clk);
      settle_status();
      expect_status(MARKER_SLIP, 1, "after own pixels ahead of the upstream sof");
      start_frame(c);
      wait_drained();
      clear_status(32'h1 << MARKER_SLIP);
      expect_status(MARKER_SLIP, 0, "after clearing it");

      // a clean frame sets no slip; two stray credits with the first one of
      // the frame make the source send rows 16 and 17 while the held upstream
      // keeps rows 0 and 1 in use, so they must wait
      u_rows.stray_credits = 2;
      u_upstream.hold = 1;
      start_frame(c);
      push_frame(c);
      repeat (6000) @(posedge clk);
      if (u_rows.rows_sent > 16) fail("a row was taken into a slot that is still in use");
      u_upstream.hold = 0;
      wait_drained();
      check_miss_bits(c);
      if (u_rows.rows_sent < 18) fail($sformatf("only %0d rows sent with two stray credits", u_rows.rows_sent));
    endtask

    task restart_frame(vector_case c);
      @(posedge clk);
      u_upstream.drop_request = 1;
      start_frame(c);
      u_checker.relax();
      push_frame(c);
      fork
        watch_credits(c);
      join_none
    endtask

    task run_early_frame();
      vector_case c = load_case("identity");
      longint start;

      configure(c);
      commit_and_start(c);
      push_frame(c);
      fork
        watch_credits(c);
      join_none

      // mid-frame, mid-row, with credits outstanding
      start = cycle;
      while (!(u_checker.frame_pixels > 1000 && u_rows.credits >= 2 && row_tvalid && u_rows.beat > 32 && u_rows.beat < 224)
             && cycle - start < 30000)
        @(posedge clk);
      if (cycle - start >= 30000) fail("no row in progress with credits outstanding");
      $display("frame start at edge %0d, row %0d beat %0d, %0d credits unused, output pixel %0d", cycle, u_rows.row,
               u_rows.beat, u_rows.credits - 1, u_checker.frame_pixels);
      restart_frame(c);
      wait_drained();
      expect_commit_taken();

      // again during the fill of the window, before any upstream pixel, with
      // another source latency; an upstream sof already taken would pair with
      // the new own sof
      u_rows.latency = (u_rows.latency + 2) % 8 + 1;
      start_frame(c);
      repeat (300) @(posedge clk);
      $display("frame start at edge %0d, row %0d beat %0d, %0d credits unused", cycle, u_rows.row, u_rows.beat,
               u_rows.credits - 1);
      restart_frame(c);
      wait_drained();
      settle_status();
      expect_status(TEXEL_MISS, 0, "after the restarted frames");
      expect_status(OUTSIDE, 0, "after the restarted frames");
    endtask

    task cut_frame(vector_case c, int spacing);
      longint cut_edge;
      start_frame(c);
      cut_edge = frame_edge;
      repeat (spacing - 2) @(negedge clk);
      start_frame(c);
      while (u_rows.restart_pin_edge < frame_edge + 3 && cycle - frame_edge < 20) @(posedge clk);
      $display("latency %0d: frame start %0d edges after the last, %0d credits from it to row_restart, %0d %s",
               u_rows.latency, frame_edge - cut_edge, late_credits, u_rows.old_frame_credits, "of the cut frame seen");
    endtask

    // frame starts that cut the credits of the frame before, with the source
    // seeing row_credit and row_restart 1 to 8 cycles late; each frame after
    // a cut must still get its own 16 credits and its rows from the first one
    task run_row_restart();
      vector_case c = load_case("identity");
      int latencies [3] = '{1, 8, 5};
      int spacings [9] = '{2, 3, 4, 6, 9, 12, 15, 18, 24};
      longint start;
      int late = 0;

      configure(c);
      commit_and_start(c);
      push_frame(c);
      wait_drained();
      expect_commit_taken();

      foreach (latencies[l]) begin
        u_rows.latency = latencies[l];
        u_rows.stall_percent = 10 * l;

        // cuts inside the first credits of a frame
        foreach (spacings[k]) begin
          cut_frame(c, spacings[k]);
          if (late_credits > 0) late++;
          push_frame(c);
          fork
            watch_credits(c);
          join_none
          wait_drained();
        end

        // a cut one to three edges after a credit for a move of base, which
        // the slower sources see only after the frame start
        for (int k = 1; k <= 3; k++) begin
          longint credit_edge;
          start_frame(c);
          push_frame(c);
          start = cycle;
          while (!(u_checker.frame_first_edge > frame_edge && u_checker.frame_pixels > longint'(k) * COLUMNS
                   && row_credit) && cycle - start < 40000)
            @(posedge clk);
          if (cycle - start >= 40000) fail("no credit for a move of base");
          credit_edge = cycle;
          u_upstream.drop_request = 1;
          repeat (k - 1) @(posedge clk);
          start_frame(c);
          u_checker.relax();
          push_frame(c);
          fork
            watch_credits(c);
          join_none
          while (u_rows.restart_pin_edge < frame_edge + 3 && cycle - frame_edge < 20) @(posedge clk);
          $display("latency %0d: frame start %0d edges after a credit, row %0d beat %0d dropped, %0d credits unused",
                   u_rows.latency, frame_edge - credit_edge, u_rows.dropped_row, u_rows.dropped_beat,
                   u_rows.dropped_credits);
          if (late_credits > 0) late++;
          wait_drained();
        end
      end
      if (late == 0) fail("no credit of a cut frame arrived after its frame start");
      $display("%0d cuts with credits of the frame before after the frame start", late);
      settle_status();
      expect_status(TEXEL_MISS, 0, "after the cut frames");
      expect_status(OUTSIDE, 0, "after the cut frames");
    endtask

    // frame starts while an upstream sof waits at the blend for the first own
    // pixel of its frame; the rows are held, so that no own pixel exists
    task held_sof_frame(vector_case c, int older, int count, int lead, bit drop = 1);
      u_rows.hold = 1;
      start_frame(c);
      repeat (100) @(posedge clk);
      push_unblended(older, 32'h6100 + older, 0);
      push_unblended(count, 32'h6200 + count, 1);
      repeat (lead) @(negedge clk);
      start_frame(c);
      if (drop) u_upstream.drop_waiting();
      $display("frame start at edge %0d: %0d upstream pixels held by the block, %0d by the source", frame_edge,
               u_checker.pending(), u_upstream.remaining());
      push_frame(c);
      u_rows.hold = 0;
      wait_drained();
      settle_status();
      expect_status(MARKER_SLIP, 1, "after held upstream pixels passed unblended");
      clear_status(32'h1 << MARKER_SLIP);

      // the frame after it is whole
      run_frame(c, 0);
      check_miss_bits(c);
    endtask

    task run_early_sof();
      vector_case c = load_case("identity");
      longint start;

      configure(c);
      commit_and_start(c);
      push_frame(c);
      wait_drained();
      expect_commit_taken();

      // the sof taken at the frame start edge, and the next frame's first
      // pixel offered at the third edge after it
      held_sof_frame(c, 0, 1, 0);

      // the sof taken one edge before, three pixels held, and the block full
      // with the rest waiting at the source
      held_sof_frame(c, 0, 1, 1);
      held_sof_frame(c, 0, 3, 40);
      held_sof_frame(c, 0, 12, 40);

      // the block full with pixels of an older frame, so the sof waits at the
      // source, which clears it and sends it on
      held_sof_frame(c, 5, 3, 40, 0);

      // a blended sof held at chain_out by the sink
      u_sink.hold = 1;
      start_frame(c);
      push_frame(c);
      start = cycle;
      while (!(chain_out_valid && chain_out_sof) && cycle - start < 20000) @(posedge clk);
      if (cycle - start >= 20000) fail("no sof at chain_out");
      repeat (20) @(posedge clk);
      start_frame(c);
      u_upstream.drop_waiting();
      for (int i = 1; i < u_checker.in_flight.size(); i++) u_checker.in_flight[i].entry.check_data = 0;
      foreach (u_upstream.pending[i]) u_upstream.pending[i].check_data = 0;
      u_upstream.offered.check_data = 0;
      push_frame(c);
      repeat (10) @(posedge clk);
      if (chain_out_sof) fail("sof still at chain_out 10 edges after a frame start");
      u_sink.hold = 0;
      wait_drained();
      clear_status(32'h1 << MARKER_SLIP);
      run_frame(c, 0);
      check_miss_bits(c);
    endtask

    // ring resets that end inside a packet: the rest of the packet is
    // neither forwarded nor decoded, so the writes and commits that its
    // payload holds at most byte offsets never take effect
    task run_ring_cut();
      vector_case c = load_case("identity");
      byte unsigned traps [2][20] = '{
        '{8'h00, 8'h03, 8'h01, 8'h02, 8'h09, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00,
          8'h01, 8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h01, 8'h09, 8'h09, 8'h09},
        '{8'h00, 8'h03, 8'h00, 8'h04, 8'h00, 8'h04, 8'h00, 8'h04, 8'h00, 8'h04,
          8'h00, 8'h04, 8'h00, 8'h04, 8'h00, 8'h04, 8'h00, 8'h04, 8'h00, 8'h04}};
      byte unsigned packet [$];
      bit [31:0] value;
      int released;
      int first_byte;

      configure(c);
      foreach (traps[t]) begin
        for (int hold = 2; hold <= 9; hold++) begin
          bit sent = 0;
          packet = {};
          foreach (traps[t][i]) packet.push_back(traps[t][i]);
          first_byte = u_ring.bytes_sent;
          fork
            begin
              u_ring.send_packet(packet);
              sent = 1;
            end
          join_none
          @(posedge ring_clk iff ring_in_valid);
          repeat (2) @(posedge ring_clk);
          u_clock.ring_reset_assert();
          repeat (hold) @(posedge ring_clk);
          u_clock.ring_reset_release();
          released = u_ring.bytes_sent - first_byte;
          wait (sent);
          u_ring.idle(4);
          $display("ring reset released after byte %0d of a packet with trap %0d", released - 1, t);
          check_registers(c);
          read_status(value);
          if (value[5:0] != 0 || value[COMMIT_PENDING])
            fail($sformatf("STATUS 0x%03h after a packet cut by a ring reset (hold %0d)", value, hold));

          // the next packet is decoded
          u_ring.write_register(LINES, 32'd3 + hold);
          check_register(LINES, 32'd3 + hold);
          u_ring.write_register(LINES, c.config_word[2]);
        end
      end

      // and the layer still follows its commit
      run_frame(c);
      check_miss_bits(c);
    endtask

    // a row in progress when base jumps past it, at several row rates; every
    // frame must end with exactly the credits of its last base
    task run_base_jump();
      vector_case c = load_case("base_jump");
      int rates [5] = '{0, 20, 45, 60, 80};
      int in_progress = 0;
      int expected;

      configure(c);
      expected = c.bases[c.lines() - 1] + 16;
      if (expected > c.last_row() + 1) expected = c.last_row() + 1;
      expected -= c.first_row();
      foreach (rates[k]) begin
        u_rows.stall_percent = rates[k];
        if (k == 0) commit_and_start(c);
        else start_frame(c);
        push_frame(c);
        fork
          watch_credits(c);
          begin
            longint start = cycle;
            while (restart_pin_edge < frame_edge + 3 && cycle - start < 20) @(negedge clk);
            while (frame_credits <= 16 && cycle - start < 100000) @(negedge clk);
            $display("rate %0d%%: base moved at edge %0d, %0d rows taken, row %0d at beat %0d, line %0d out",
                     100 - rates[k], cycle, frame_beats / 256, c.first_row() + frame_beats / 256, frame_beats % 256,
                     u_checker.frame_pixels / COLUMNS);
            if (frame_beats % 256 != 0 && frame_beats / 256 < 16) in_progress++;
          end
        join_none
        wait_drained();
        if (k == 0) expect_commit_taken();
        repeat (500) @(posedge clk);
        if (frame_credits != expected || frame_beats != 256 * expected)
          fail($sformatf("%0d rows credited and %0d beats taken in the frame, expected %0d rows", frame_credits,
                         frame_beats, expected));
      end
      if (in_progress < 3) fail($sformatf("a row was in progress at only %0d of the jumps", in_progress));
      check_miss_bits(c);
    endtask

    // core resets shorter than a ring_clk cycle with a commit pending, at
    // phases spread over a ring cycle: the commit must be abandoned, so the
    // next frame start leaves the layer disabled
    task run_short_reset();
      vector_case c = load_case("identity");
      vector_case short_frame = load_case("identity");
      bit [31:0] value;

      short_frame.config_word[2] = 32'd2;
      short_frame.expected = new[2 * COLUMNS] (c.expected);
      configure(short_frame);
      for (int k = 0; k < 20; k++) begin
        int width = k < 16 ? 3 : 1;
        real offset = (k < 16 ? k : 4 * (k - 16) + 1.5) * 5.0 / 16.0;
        u_ring.commit();
        u_ring.idle(4);
        expect_status(COMMIT_PENDING, 1, "before the short core reset");
        @(posedge ring_clk);
        #(offset);
        u_clock.rst_n = 1'b0;
        #(width * u_clock.period_ns);
        u_clock.rst_n = 1'b1;
        u_ring.idle(12);
        settle_status();
        read_status(value);
        $display("core reset of %0d clk cycles %.3f ns after a ring edge: STATUS 0x%03h", width, offset, value);
        if (value[COMMIT_PENDING] || !value[RESET_DROPPED] || value[CORE_RESET])
          fail($sformatf("STATUS 0x%03h after a core reset of %0d cycles with a commit pending", value, width));

        // the layer stays disabled
        start_frame(short_frame);
        push_unblended(2 * COLUMNS, 32'h5000 + k, 1);
        wait_drained();
        u_ring.idle(8);
        expect_status(COMMIT_PENDING, 0, "after the frame start that follows the core reset");
        clear_status(32'h1 << RESET_DROPPED);
      end

      // a commit without a reset is taken
      commit_and_start(short_frame);
      push_frame(short_frame);
      wait_drained();
      expect_commit_taken();
    endtask

    // packets whose first byte meets the first or the second ring edge out of
    // a ring reset of 1 to 6 edges: the first is neither forwarded nor
    // decoded, the second, after an idle first edge, is taken as usual; the
    // ring agent checks what is forwarded
    task ring_release_packet(int hold, int late, byte unsigned packet [$]);
      u_ring.idle(2);
      u_clock.ring_reset_assert();
      repeat (hold) @(posedge ring_clk);
      u_clock.ring_reset_release();
      repeat (2 + late) @(posedge ring_clk);
      u_ring.send_packet(packet);
    endtask

    task run_ring_first();
      int holds [4] = '{1, 2, 3, 6};
      bit [31:0] value;
      bit [31:0] lines_value = 32'd1;
      int results;
      int count = 0;

      u_ring.write_register(CONTROL, 32'h0);
      u_ring.write_register(LINES, lines_value);
      foreach (holds[h]) begin
        for (int late = 0; late < 2; late++) begin
          // register write
          count++;
          ring_release_packet(holds[h], late, '{8'h00, 8'h01, LINES, 8'(count + 100), 8'h00, 8'h00, 8'h00});
          if (late) lines_value = count + 100;
          check_register(LINES, lines_value);

          // register write for the next instance
          ring_release_packet(holds[h], late, '{8'h01, 8'h01, LINES, 8'h55, 8'h00, 8'h00, 8'h00});
          check_register(LINES, lines_value);

          // register read
          results = u_ring.read_results.size();
          ring_release_packet(holds[h], late, '{8'h00, 8'h02, LINES, 8'hc3, 8'h3c, 8'ha5, 8'h5a});
          u_ring.idle(4);
          if (u_ring.read_results.size() != results + late) begin
            fail($sformatf("read at ring edge %0d out of a reset of %0d edges: %0d results, expected %0d", late + 1,
                           holds[h], u_ring.read_results.size() - results, late));
          end else if (late) begin
            value = u_ring.read_results.pop_back();
            if (value !== lines_value)
              fail($sformatf("read at the second ring edge out of reset returned 0x%08h, expected 0x%08h", value,
                             lines_value));
          end

          // commit
          ring_release_packet(holds[h], late, '{8'h00, 8'h04, 8'h00});
          u_ring.idle(4);
          expect_status(COMMIT_PENDING, late, $sformatf("after a commit at ring edge %0d out of reset", late + 1));
          if (late) begin
            pulse_frame_start();
            expect_commit_taken();
          end
        end
      end
      check_register(LINES, lines_value);
      read_status(value);
      if (value[5:0] != 0) fail($sformatf("STATUS 0x%03h after packets at the release of ring resets", value));
    endtask

    // one beat apart from the rows, offered at the next falling edge
    function void offer_beat(bit user, bit last);
      u_rows.single_edge = -1;
      u_rows.single_user = user;
      u_rows.single_last = last;
      u_rows.single_request = 1;
    endfunction

    // a core reset whose pin is low for the given edges; returns the first
    // edge with the pin high, so the reset ends at that edge plus 2
    task core_pulse(int low_edges, output longint high_edge);
      u_clock.core_reset_assert();
      repeat (low_edges) @(posedge clk);
      u_clock.core_reset_release();
      high_edge = cycle + 1;
    endtask

    task wait_edge(longint edge_number);
      while (cycle < edge_number) @(posedge clk);
    endtask

    // accesses at the first core edge out of reset: a row beat without
    // row_tuser is discarded unchecked, a one-beat row with row_tuser and
    // row_tlast sets ROW_FRAMING, and an upstream pixel with sof passes
    // unblended in 5 cycles, since the reset disables the layer
    task run_core_first();
      longint high;
      longint start;

      u_rows.hold = 1;
      core_pulse(8, high);
      while (row_tvalid && cycle - high < 2000) @(posedge clk);

      // a beat offered through the release without row_tuser
      u_clock.core_reset_assert();
      repeat (6) @(posedge clk);
      offer_beat(0, 1);
      u_clock.core_reset_release();
      high = cycle + 1;
      start = cycle;
      while (u_rows.single_edge < 0 && cycle - start < 100) @(posedge clk);
      $display("core release: beat without row_tuser taken at edge %0d, the reset ending at %0d", u_rows.single_edge,
               high + 2);
      if (u_rows.single_edge < high + 2) fail("no beat taken after the core reset");
      settle_status();
      expect_status(ROW_FRAMING, 0, "after a beat discarded while hunting for row_tuser");

      // a beat with row_tuser and row_tlast offered at the first edge
      core_pulse(8, high);
      wait_edge(high + 1);
      offer_beat(1, 1);
      start = cycle;
      while (u_rows.single_edge < 0 && cycle - start < 100) @(posedge clk);
      $display("core release: one-beat row offered at edge %0d, taken at edge %0d", high + 2, u_rows.single_edge);
      if (u_rows.single_edge < high + 2) fail("no one-beat row taken after the core reset");
      settle_status();
      expect_status(ROW_FRAMING, 1, "after a one-beat row at the first edge out of a core reset");
      clear_status(32'h1 << ROW_FRAMING);
      expect_status(ROW_FRAMING, 0, "after clearing it");

      // an upstream pixel offered at the first edge
      u_upstream.hold = 1;
      push_unblended(1, 32'h2b00, 1, 1);
      core_pulse(8, high);
      wait_edge(high + 1);
      u_checker.strict_latency_max = 0;
      u_upstream.hold = 0;
      wait_drained();
      $display("core release: pixel offered at edge %0d, taken at edge %0d", high + 2, chain_accept_edge);
      if (chain_accept_edge < high + 2) fail("no pixel taken after the core reset");
      if (u_checker.strict_latency_max != 5)
        fail($sformatf("pixel after a core reset passed in %0d cycles, expected 5", u_checker.strict_latency_max));
      u_rows.hold = 0;
    endtask

    // a frame strobe that rises in a core reset and is held across its end
    // starts no frame; one that rises at the first edge out of reset or later
    // does, with row_restart three edges on and exactly one credit, since the
    // reset leaves rows 0 to 0 active; the next rise of a held strobe starts
    // a frame too
    task expect_strobe_frame(longint rise, bit starts, string where);
      int credits;
      wait_edge(rise + 400);
      @(negedge clk);
      credits = frame_credits;
      if (starts && (restart_log.size() != 1 || restart_log[0] != rise + 3))
        fail($sformatf("%0d row_restart pulses for a frame strobe %s, expected one at edge %0d", restart_log.size(),
                       where, rise + 3));
      if (!starts && restart_log.size() != 0)
        fail($sformatf("row_restart at edge %0d for a frame strobe %s, expected none", restart_log[0], where));
      if (starts && (credits != 1 || frame_beats != 256))
        fail($sformatf("%0d credits and %0d beats after a frame strobe %s, expected 1 and 256", credits, frame_beats,
                       where));
    endtask

    task run_held_frame();
      int rises [6] = '{-4, 0, 1, 2, 3, 6};
      longint high;
      longint rise;

      u_rows.next_first_row = 0;
      u_rows.next_last_row = 0;
      u_rows.next_seed = 32'h77;
      foreach (rises[k]) begin
        u_clock.core_reset_assert();
        high = cycle + 11;
        rise = high + rises[k];
        fork
          begin
            repeat (10) @(posedge clk);
            u_clock.core_reset_release();
          end
          begin
            wait_edge(rise - 1);
            @(negedge clk);
            frame_start = 1'b1;
          end
        join
        restart_log.delete();
        expect_strobe_frame(rise, rises[k] >= 2, $sformatf("rising %0d edges from the first with rst_n high", rises[k]));

        // the next rise
        @(negedge clk);
        frame_start = 1'b0;
        repeat (2) @(negedge clk);
        restart_log.delete();
        frame_start = 1'b1;
        rise = cycle + 1;
        expect_strobe_frame(rise, 1, "rising after a held one");
        @(negedge clk);
        frame_start = 1'b0;
      end
    endtask

    // a STATUS write while a commit is pending is taken: it clears the sticky
    // bits written as 1, ring and core alike, sets no WRITE_DROPPED and leaves
    // the commit pending; two STATUS writes one idle cycle apart both act
    task own_sof_waiting(vector_case c);
      configure(c);
      commit_and_start(c);
      repeat (3000) @(posedge clk);
      push_unblended(3, 32'h3a00, 0);
      wait_drained();
      expect_commit_taken();
      settle_status();
      expect_status(MARKER_SLIP, 1, "after upstream pixels ahead of the sof");
    endtask

    task run_status_commit();
      vector_case c = load_case("identity");
      bit [31:0] value;

      own_sof_waiting(c);
      u_ring.commit();
      u_ring.idle(4);
      u_ring.write_register(LINES, 32'd3);
      expect_status(WRITE_DROPPED, 1, "after a write during a pending commit");
      clear_status((32'h1 << WRITE_DROPPED) | (32'h1 << MARKER_SLIP));
      read_status(value);
      if (value[WRITE_DROPPED] || value[MARKER_SLIP] || !value[COMMIT_PENDING])
        fail($sformatf("STATUS 0x%03h after a STATUS write during a pending commit", value));

      // two writes in a row
      push_unblended(2, 32'h3b00, 0);
      wait_drained();
      u_ring.write_register(LINES, 32'd3);
      settle_status();
      expect_status(MARKER_SLIP, 1, "after more upstream pixels ahead of the sof");
      u_ring.write_register(STATUS, (32'h1 << TEXEL_MISS) | (32'h1 << ROW_FRAMING));
      u_ring.write_register(STATUS, (32'h1 << WRITE_DROPPED) | (32'h1 << MARKER_SLIP));
      settle_status();
      read_status(value);
      if (value[WRITE_DROPPED] || value[MARKER_SLIP] || !value[COMMIT_PENDING])
        fail($sformatf("STATUS 0x%03h after two STATUS writes one idle cycle apart", value));

      // the commit is still taken, without the dropped writes
      start_frame(c);
      expect_commit_taken();
      check_register(LINES, c.config_word[2]);
    endtask

    // an upstream pixel passed unblended ahead of the own sof sets MARKER_SLIP;
    // with such a pixel taken at core edges swept across a STATUS write that
    // clears the bit, one that has left before the write's last byte must
    // leave it clear, one taken 8 ring cycles or more after it must set it, and the
    // outcome changes once along the sweep; which edge a clear takes is not
    // seen at the ports, so the rule for an event in the clear's own cycle
    // shows only as that single change
    task run_clear_event();
      vector_case c = load_case("identity");
      bit [31:0] value;
      real    last_byte;
      longint target;
      int     step = 1000;
      int     late;
      string  outcomes = "";

      own_sof_waiting(c);
      late = $rtoi(8.0 * u_clock.ring_period_ns / u_clock.period_ns) + 1;
      u_upstream.hold = 1;
      for (int offset = -10; offset <= late + 6; offset++) begin
        push_unblended(1, 32'h3c00 + offset, 0);
        u_upstream.hold = 0;
        wait_drained();
        u_upstream.hold = 1;
        settle_status();
        push_unblended(1, 32'h3d00 + offset, 0);

        @(posedge ring_clk);
        last_byte = $realtime + 7.0 * u_clock.ring_period_ns;
        target = edge_after(last_byte) + offset;
        fork
          u_ring.write_register(STATUS, 32'h1 << MARKER_SLIP);
          begin
            wait_edge(target - 1);
            if (cycle != target - 1) fail("bench fault: pixel edge already passed");
            u_upstream.hold = 0;
            @(posedge clk);
            u_upstream.hold = 1;
            @(negedge clk);
            if (chain_accept_edge != target)
              fail($sformatf("pixel taken at edge %0d, offered at %0d", chain_accept_edge, target));
          end
        join
        wait_drained();
        settle_status();
        read_status(value);
        if (offset <= -6 && value[MARKER_SLIP])
          fail($sformatf("MARKER_SLIP set by a pixel that left %0d core edges before the clear's last byte", -offset - 5));
        if (offset >= late && !value[MARKER_SLIP])
          fail($sformatf("MARKER_SLIP clear after a pixel taken %0d core edges after the clear's last byte", offset));
        outcomes = {outcomes, value[MARKER_SLIP] ? "1" : "0"};
        if (value[MARKER_SLIP] && step == 1000) step = offset;
        if (!value[MARKER_SLIP] && step != 1000)
          fail($sformatf("MARKER_SLIP clear at offset %0d after it was set at offset %0d", offset, step));
      end
      u_upstream.hold = 0;
      $display("clear and event: MARKER_SLIP after pixels taken -10 to %0d core edges from the clear's last byte: %s",
               late + 6, outcomes);
      $display("clear and event: pixels taken from %0d core edges after the clear's last byte set MARKER_SLIP", step);
    endtask

    // credits while the layer is disabled: base stays at the first row, so
    // each frame start gets min(first + 16, last + 1) - first credits and the
    // rows they ask for are taken
    task run_disabled_credits();
      vector_case c = load_case("disabled");
      bit [31:0] rows [3] = '{32'h07ff_0000, 32'h07ff_07f8, 32'h0009_0005};
      int expected [3] = '{16, 8, 5};

      write_registers(c);
      foreach (rows[k]) begin
        c.config_word[1] = rows[k];
        u_ring.write_register(ROWS, rows[k]);
        for (int again = 0; again < 2; again++) begin
          if (again == 0) commit_and_start(c);
          else start_frame(c);
          repeat (256 * expected[k] + 600) @(posedge clk);
          @(negedge clk);
          if (again == 0) expect_commit_taken();
          if (frame_credits != expected[k] || frame_beats != 256 * expected[k])
            fail($sformatf("%0d credits and %0d beats with the layer disabled on rows %0d to %0d, expected %0d rows",
                           frame_credits, frame_beats, rows[k][10:0], rows[k][26:16], expected[k]));
        end
      end
    endtask

    // row framing: a short row sets ROW_FRAMING at its last beat and a long
    // row at its beat 255 and again at its row_tlast; later rows of the frame
    // are shifted, the bit clears on a STATUS write with bit 6, and the next
    // row_restart realigns the stream
    task stop_rows_at(int row, int beat);
      longint start = cycle;
      u_rows.stop_row = row;
      u_rows.stop_beat = beat;
      u_rows.hold = 0;
      while (!u_rows.hold && cycle - start < 20000) @(posedge clk);
      if (!u_rows.hold) fail($sformatf("row %0d beat %0d never sent", row, beat));
      u_rows.stop_row = -1;
      repeat (4) @(posedge clk);
    endtask

    task wait_rows_idle();
      longint beats = -1;
      longint since = cycle;
      while (cycle - since < 300) begin
        @(posedge clk);
        if (frame_beats != beats) begin
          beats = frame_beats;
          since = cycle;
        end
      end
    endtask

    task odd_row_frame(vector_case c, int beats, int stops [], bit flags []);
      int checked_lines = beats < 256 ? 2 : 3;
      entry_t entry;
      u_rows.odd_row = 3;
      u_rows.odd_beats = beats;
      u_rows.hold = 1;
      start_frame(c);
      for (int n = 0; n < c.lines() * COLUMNS; n++) begin
        entry = frame_entry(c, n);
        entry.check_data = n < checked_lines * COLUMNS;
        u_upstream.push(entry);
      end
      foreach (stops[i]) begin
        stop_rows_at(3, stops[i]);
        settle_status();
        expect_status(ROW_FRAMING, flags[i], $sformatf("with a row of %0d beats sent up to beat %0d", beats, stops[i]));
        if (flags[i]) clear_status(32'h1 << ROW_FRAMING);
      end
      u_rows.hold = 0;
      wait_drained();
      wait_rows_idle();
      settle_status();
      expect_status(ROW_FRAMING, 1, $sformatf("after the rows shifted by a row of %0d beats", beats));
      clear_status(32'h1 << ROW_FRAMING);
      expect_status(ROW_FRAMING, 0, "after clearing it");
      u_rows.odd_row = -1;
    endtask

    task run_row_framing();
      vector_case c = load_case("identity");
      longint start;

      configure(c);
      run_frame(c);
      check_miss_bits(c);

      odd_row_frame(c, 100, '{98, 99}, '{0, 1});
      run_frame(c, 0);
      check_miss_bits(c);

      odd_row_frame(c, 296, '{254, 255, 294, 295}, '{0, 1, 0, 1});

      // a beat with row_tlast ahead of row_tuser after row_restart is not
      // checked
      u_rows.hold = 1;
      start_frame(c);
      push_frame(c);
      wait_edge(frame_edge + 12);
      offer_beat(0, 1);
      start = cycle;
      while (u_rows.single_edge < 0 && cycle - start < 100) @(posedge clk);
      if (u_rows.single_edge < 0) fail("no beat taken ahead of row_tuser");
      u_rows.hold = 0;
      fork
        watch_credits(c);
      join_none
      wait_drained();
      check_miss_bits(c);
    endtask

    // a core reset while the fetch holds words in its capture registers, then
    // a frame of another case, whose rows of other texels take the same
    // slots; its pixels must come from the new rows
    task run_capture_reset();
      vector_case c = load_case("identity");
      vector_case next = load_case("layer_edges");
      longint high;

      configure(c);
      commit_and_start(c);
      push_frame(c, 0, 3 * COLUMNS + 300);
      wait_drained();
      repeat (20) @(posedge clk);
      core_pulse(6, high);
      u_ring.idle(12);
      clear_status(32'h1 << RESET_DROPPED);
      configure(next);
      run_frame(next);
      check_miss_bits(next);
    endtask

    task run(string name);
      case (name)
        "workload": run_workload();
        "stalls": run_stalls();
        "ring": run_ring();
        "commit": run_commit();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "misses": run_misses();
        "row_jump": run_row_jump();
        "disabled": run_disabled();
        "slips": run_slips();
        "early_frame": run_early_frame();
        "row_restart": run_row_restart();
        "early_sof": run_early_sof();
        "ring_cut": run_ring_cut();
        "base_jump": run_base_jump();
        "short_reset": run_short_reset();
        "ring_first": run_ring_first();
        "core_first": run_core_first();
        "held_frame": run_held_frame();
        "status_commit": run_status_commit();
        "clear_event": run_clear_event();
        "disabled_credits": run_disabled_credits();
        "row_framing": run_row_framing();
        "capture_reset": run_capture_reset();
        default: fail({"unknown test ", name});
      endcase
    endtask

  endclass

  initial begin
    bench_sequences sequences = new();
    void'($value$plusargs("test=%s", test));
    split_tests();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_sink.stall_percent = 0;
    u_clock.power_up();
    foreach (parts[index]) begin
      if (index > 0) u_clock.power_up();
      sequences.run(parts[index]);
    end
    repeat (20) @(posedge clk);
    finish();
  end

endmodule
