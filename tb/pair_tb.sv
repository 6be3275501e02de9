`timescale 1ns/1ps

module pair_tb;

  import sulafat_tb_pkg::*;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  longint       cycle;
  logic         frame_start = 1'b0;

  // upstream into the west instance, downstream out of the east one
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

  // the abutted link
  logic [31:0]  link_data;
  logic         link_valid;
  logic         link_ready;
  logic         link_sof;
  logic         link_eol;
  logic [7:0]   link_ring_data;
  logic         link_ring_valid;

  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  logic [127:0] west_tdata;
  logic         west_tvalid;
  logic         west_tready;
  logic         west_tlast;
  logic         west_tuser;
  logic         west_credit;
  logic         west_restart;
  logic [127:0] east_tdata;
  logic         east_tvalid;
  logic         east_tready;
  logic         east_tlast;
  logic         east_tuser;
  logic         east_credit;
  logic         east_restart;
  logic [7:0]   west_scan_out;
  logic [7:0]   east_scan_out;

  // a ring reset of the west instance alone
  logic         west_ring_cut = 1'b0;

  clock_reset u_clock (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .cycle      (cycle)
  );

  sulafat_comp u_west (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n && !west_ring_cut),
    .frame_start     (frame_start),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_ready  (chain_in_ready),
    .chain_in_sof    (chain_in_sof),
    .chain_in_eol    (chain_in_eol),
    .chain_out_data  (link_data),
    .chain_out_valid (link_valid),
    .chain_out_ready (link_ready),
    .chain_out_sof   (link_sof),
    .chain_out_eol   (link_eol),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (link_ring_data),
    .ring_out_valid  (link_ring_valid),
    .row_tdata       (west_tdata),
    .row_tvalid      (west_tvalid),
    .row_tready      (west_tready),
    .row_tlast       (west_tlast),
    .row_tuser       (west_tuser),
    .row_credit      (west_credit),
    .row_restart     (west_restart),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (west_scan_out)
  );

  sulafat_comp u_east (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .frame_start     (frame_start),
    .chain_in_data   (link_data),
    .chain_in_valid  (link_valid),
    .chain_in_ready  (link_ready),
    .chain_in_sof    (link_sof),
    .chain_in_eol    (link_eol),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (chain_out_ready),
    .chain_out_sof   (chain_out_sof),
    .chain_out_eol   (chain_out_eol),
    .ring_in_data    (link_ring_data),
    .ring_in_valid   (link_ring_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .row_tdata       (east_tdata),
    .row_tvalid      (east_tvalid),
    .row_tready      (east_tready),
    .row_tlast       (east_tlast),
    .row_tuser       (east_tuser),
    .row_credit      (east_credit),
    .row_restart     (east_restart),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (east_scan_out)
  );

  ring_agent #(.INSTANCES(2)) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  int   core_low_edges = 0;
  int   core_high_edges = 0;
  int   core_low_run = 0;
  logic core_quiet;

  // nothing is judged before the power-up reset has acted
  logic core_armed = 1'b0;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
    if (!rst_n) core_low_run <= core_low_edges + 1;
    if (!rst_n && core_low_edges >= 3) core_armed <= 1'b1;
  end

  assign core_quiet = (!rst_n && core_low_edges >= 3)
                      || (rst_n && core_high_edges < 2 && core_high_edges + core_low_run >= 3);

  row_source u_west_rows (
    .clk         (clk),
    .cycle       (cycle),
    .core_quiet  (core_quiet),
    .core_armed  (core_armed),
    .frame_start (frame_start),
    .row_tdata   (west_tdata),
    .row_tvalid  (west_tvalid),
    .row_tready  (west_tready),
    .row_tlast   (west_tlast),
    .row_tuser   (west_tuser),
    .row_credit  (west_credit),
    .row_restart (west_restart)
  );

  row_source u_east_rows (
    .clk         (clk),
    .cycle       (cycle),
    .core_quiet  (core_quiet),
    .core_armed  (core_armed),
    .frame_start (frame_start),
    .row_tdata   (east_tdata),
    .row_tvalid  (east_tvalid),
    .row_tready  (east_tready),
    .row_tlast   (east_tlast),
    .row_tuser   (east_tuser),
    .row_credit  (east_credit),
    .row_restart (east_restart)
  );

  // the row sources judge row_restart at every edge from the reset pin
  initial begin
    u_west_rows.reset_pin_known = 1;
    u_west_rows.reset_pin_low = 1;
    u_east_rows.reset_pin_known = 1;
    u_east_rows.reset_pin_low = 1;
  end

  always @(rst_n) begin
    u_west_rows.reset_pin_low = !rst_n;
    u_east_rows.reset_pin_low = !rst_n;
  end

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

  chain_checker #(.INSTANCES(2)) u_checker (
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
    .row_tvalid      (west_tvalid),
    .row_tready      (west_tready),
    .row_tlast       (west_tlast),
    .row_tuser       (west_tuser),
    .row_credit      (west_credit),
    .row_restart     (west_restart)
  );

  // the link between the instances keeps the same hold rule, but for the
  // sof that a frame start clears at its second edge
  bit          link_stalled = 0;
  bit   [33:0] link_held;
  int          errors = 0;
  longint      link_transfers = 0;
  bit          frame_start_last = 0;
  longint      frame_start_edge = -10;

  always @(posedge clk) begin
    bit sof_may_drop;
    sof_may_drop = cycle == frame_start_edge + 3 && link_held[33] && !link_sof;
    if (frame_start && !frame_start_last) frame_start_edge = cycle;
    frame_start_last = frame_start;
    if (link_stalled && core_armed && !core_quiet) begin
      if (!link_valid || {link_sof || sof_may_drop, link_eol, link_data} !== link_held) begin
        errors++;
        $display("BENCH ERROR link: edge %0d: west output changed before a transfer", cycle);
      end
    end
    link_stalled = link_valid && !link_ready && !core_quiet;
    link_held = {link_sof, link_eol, link_data};
    if (link_valid && link_ready) link_transfers++;
  end

  // sof marks taken at the chain input
  longint sof_taken [$];

  always @(posedge clk) if (chain_in_valid && chain_in_ready && chain_in_sof) sof_taken.push_back(cycle);

  int seed = 1;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR pair: edge %0d: %s", cycle, text);
  endfunction

  bit [31:0]  file_words [0:MAX_LINES * COLUMNS - 1];
  bit [127:0] file_mesh [0:MESH_WORDS - 1];

  function automatic vector_case load_case(string name);
    vector_case c = new();
    string folder = {"tests/cases/", name, "/"};
    c.name = name;
    for (int i = 0; i < 16; i++) file_words[i] = 32'hdeadbeef;
    $readmemh({folder, "config.hex"}, file_words, 0, 15);
    for (int i = 0; i < 16; i++) c.config_word[i] = file_words[i];
    if (c.config_word[2] == 32'hdeadbeef || c.lines() == 0 || c.lines() > MAX_LINES) begin
      fail({"unreadable vectors in ", folder});
      return c;
    end
    $readmemh({folder, "mesh_even.hex"}, file_mesh);
    for (int i = 0; i < MESH_WORDS; i++) c.mesh_even[i] = file_mesh[i];
    $readmemh({folder, "mesh_odd.hex"}, file_mesh);
    for (int i = 0; i < MESH_WORDS; i++) c.mesh_odd[i] = file_mesh[i];
    $readmemh({folder, "expected.hex"}, file_words, 0, c.lines() * COLUMNS - 1);
    c.expected = new[c.lines() * COLUMNS];
    foreach (c.expected[i]) c.expected[i] = file_words[i];
    return c;
  endfunction

  int mesh_gap = 8;
  initial void'($value$plusargs("mesh_gap=%d", mesh_gap));

  task automatic configure(vector_case c, byte unsigned hop, bit enable, bit commit = 1);
    bit [31:0] value;
    if (enable) begin
      for (int i = 0; i < c.even_words(); i++) begin
        u_ring.mesh_write(1'b0, 8'(i), c.mesh_even[i], hop);
        u_ring.idle(mesh_gap);
      end
      for (int i = 0; i < c.odd_words(); i++) begin
        u_ring.mesh_write(1'b1, 8'(i), c.mesh_odd[i], hop);
        u_ring.idle(mesh_gap);
      end
    end
    u_ring.write_register(CONTROL, (c.config_word[0] & ~32'h1) | 32'(enable), hop);
    u_ring.write_register(ROWS, c.config_word[1], hop);
    u_ring.write_register(LINES, c.config_word[2], hop);
    for (int i = 0; i < 9; i++) u_ring.write_register(8'(POSE + i), c.config_word[3 + i], hop);
    u_ring.read_register(LINES, value, hop);
    if (value !== c.config_word[2]) fail($sformatf("LINES of hop %0d reads 0x%08h", hop, value));
    u_ring.read_register(CONTROL, value, hop);
    if (value[0] !== enable) fail($sformatf("CONTROL of hop %0d reads 0x%08h", hop, value));
    if (commit) u_ring.commit(hop);
  endtask

  // ring bytes during a cut
  bit          capturing = 0;
  int          west_forwarded = 0;
  byte unsigned east_forwarded [$];

  always @(posedge ring_clk) begin
    if (capturing && link_ring_valid) west_forwarded++;
    if (capturing && ring_out_valid) east_forwarded.push_back(ring_out_data);
  end

  // a ring reset of the west instance alone, asserted once it has forwarded
  // three bytes of a mesh write for the east one and released inside the
  // packet; the east instance forwards the short run and discards it, and
  // the commits that the payload holds for either instance never take
  // effect
  task automatic run_ring_cut(vector_case c);
    byte unsigned traps [2] = '{8'h00, 8'h01};
    byte unsigned packet [$];
    bit [31:0] value;

    foreach (traps[t]) begin
      for (int hold = 4; hold <= 5; hold++) begin
        bit sent = 0;
        packet = '{8'd1, 8'h03};
        for (int i = 0; i < 9; i++) begin
          packet.push_back(traps[t]);
          packet.push_back(8'h04);
        end
        u_ring.idle(4);
        u_ring.paused = 1;
        west_forwarded = 0;
        east_forwarded.delete();
        capturing = 1;
        fork
          begin
            u_ring.send_packet(packet);
            sent = 1;
          end
        join_none
        @(posedge ring_clk iff ring_in_valid);
        @(negedge ring_clk);
        west_ring_cut = 1'b1;
        repeat (hold) @(posedge ring_clk);
        @(negedge ring_clk);
        west_ring_cut = 1'b0;
        wait (sent);
        u_ring.idle(6);
        capturing = 0;
        u_ring.paused = 0;
        $display("cut %0d: west forwarded %0d bytes, east forwarded %p", 2 * t + hold - 4, west_forwarded,
                 east_forwarded);
        if (west_forwarded != 3) fail($sformatf("west forwarded %0d bytes of the cut packet, expected 3",
                                                west_forwarded));
        if (east_forwarded.size() != 3 || east_forwarded[0] != 8'hff || east_forwarded[1] != 8'h03
            || east_forwarded[2] != traps[t])
          fail($sformatf("east forwarded %p for the cut packet, expected the short run 'hff 'h03 'h%02h",
                         east_forwarded, traps[t]));

        // the next packets reach both instances
        for (int hop = 0; hop < 2; hop++) begin
          u_ring.read_register(STATUS, value, 8'(hop));
          if (value[5:0] != 0 || value[COMMIT_PENDING])
            fail($sformatf("STATUS of hop %0d is 0x%03h after a cut packet", hop, value));
          u_ring.write_register(LINES, 32'(20 + 2 * hold + hop), 8'(hop));
        end
        for (int hop = 0; hop < 2; hop++) begin
          u_ring.read_register(LINES, value, 8'(hop));
          if (value != 32'(20 + 2 * hold + hop))
            fail($sformatf("LINES of hop %0d reads 0x%08h after a cut packet", hop, value));
          u_ring.write_register(LINES, c.config_word[2], 8'(hop));
        end
      end
    end
  endtask

  function automatic void push_frame(vector_case c);
    entry_t entry;
    for (int n = 0; n < c.lines() * COLUMNS; n++) begin
      entry.data = upstream_pixel(n, c.upstream_seed());
      entry.sof = (n == 0);
      entry.eol = (n % COLUMNS == COLUMNS - 1);
      entry.expected = c.expected[n];
      entry.alternative = 0;
      entry.check_data = 1;
      entry.has_alternative = 0;
      entry.strict_latency = 0;
      u_upstream.push(entry);
    end
  endfunction

  // upstream pixels that no own pixel is left for
  function automatic entry_t old_pixel(int number, bit sof);
    entry_t entry;
    entry.data = upstream_pixel(number, 32'h01d0_f5a3);
    entry.sof = sof;
    entry.eol = 1'b0;
    entry.expected = entry.data;
    entry.alternative = 0;
    entry.check_data = 1;
    entry.has_alternative = 0;
    entry.strict_latency = 0;
    return entry;
  endfunction

  task automatic wait_drained(string what);
    longint start = cycle;
    while ((u_upstream.remaining() > 0 || chain_in_valid || u_checker.pending() > 0) && cycle - start < 200000)
      @(posedge clk);
    if (cycle - start >= 200000) fail({"pixels stuck in the pair ", what});
  endtask

  function automatic void set_rows(vector_case c);
    u_west_rows.next_first_row = c.first_row();
    u_west_rows.next_last_row = c.last_row();
    u_west_rows.next_seed = c.texel_seed();
    u_east_rows.next_first_row = c.first_row();
    u_east_rows.next_last_row = c.last_row();
    u_east_rows.next_seed = c.texel_seed();
  endfunction

  // one instance blends the case, the other passes it on
  task automatic run_pair_frame(vector_case c, bit east_blends, bit cut = 0);
    configure(c, 8'(east_blends), 1, !cut);
    configure(c, 8'(!east_blends), 0, !cut);
    if (cut) begin
      run_ring_cut(c);
      u_ring.commit(0);
      u_ring.commit(1);
    end
    u_ring.idle(6);
    set_rows(c);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    push_frame(c);
    wait_drained("");
  endtask

  // The first source holds an sof pixel across a frame start and clears
  // its marker at the second edge, the latest allowed. It waits either
  // offered to a chain stopped by old pixels, for which no own pixel is
  // left, or queued until it is taken at the second edge itself, with the
  // new frame's sof pixel at the third. Old pixels leave unblended without
  // sof, and only the enabled instance sets MARKER_SLIP.
  task automatic run_held_sof(vector_case c, bit east_blends, bit blocked);
    longint frame_edge;
    longint start;
    longint quiet;
    bit [31:0] value;
    longint old_inputs;
    int fillers;
    string taken;
    string side = east_blends ? "east" : "west";

    configure(c, 8'(east_blends), 1);
    configure(c, 8'(!east_blends), 0);
    for (int hop = 0; hop < 2; hop++) u_ring.write_register(STATUS, 32'h1 << MARKER_SLIP, 8'(hop));
    u_ring.idle(6);
    set_rows(c);
    u_upstream.stall_percent = 0;
    u_upstream.late_sof_clear = 1;

    old_inputs = u_checker.inputs;
    if (blocked) begin
      u_upstream.wait_for_ready = 1;
      for (int n = 0; n < 64; n++) u_upstream.push(old_pixel(n, 0));
      start = cycle;
      quiet = 0;
      while (quiet < 50 && cycle - start < 5000) begin
        @(posedge clk);
        quiet = chain_in_ready ? 0 : quiet + 1;
      end
      @(negedge clk);
      fillers = int'(u_checker.inputs - old_inputs);
      if (quiet < 50 || chain_in_valid || fillers == 0 || fillers == 64)
        fail($sformatf("the chain did not stop on old pixels (%0d taken)", fillers));
      u_upstream.drop_waiting();
      u_upstream.wait_for_ready = 0;
      u_upstream.push(old_pixel(64, 1));
    end else begin
      u_upstream.hold = 1;
      u_upstream.push(old_pixel(64, 1));
    end

    sof_taken.delete();
    repeat (3) @(negedge clk);
    frame_start = 1'b1;
    @(posedge clk);
    frame_edge = cycle;
    if (blocked && !(chain_in_valid && chain_in_sof && !chain_in_ready))
      fail("no sof pixel waits offered at the stopped chain at the frame start");
    @(negedge clk);
    frame_start = 1'b0;
    if (!blocked) begin
      @(posedge clk);
      u_upstream.hold = 0;
    end
    push_frame(c);
    wait_drained("after a held sof");
    u_upstream.late_sof_clear = 0;

    if (blocked) begin
      if (sof_taken.size() != 1 || sof_taken[0] <= frame_edge + 3)
        fail($sformatf("%0d sof taken at the chain input, expected the new frame's alone after edge %0d",
                       sof_taken.size(), frame_edge + 3));
    end else if (sof_taken.size() != 2 || sof_taken[0] != frame_edge + 2 || sof_taken[1] != frame_edge + 3) begin
      fail($sformatf("%0d sof taken at the chain input, expected the held one at edge %0d and the new one at %0d",
                     sof_taken.size(), frame_edge + 2, frame_edge + 3));
    end
    taken = "";
    foreach (sof_taken[i]) taken = {taken, $sformatf(" %0d", sof_taken[i])};
    if (blocked)
      $display("held sof offered behind %0d old pixels, %s blending: frame start at edge %0d, sof taken at%s",
               fillers, side, frame_edge, taken);
    else $display("held sof queued, %s blending: frame start at edge %0d, sof taken at%s", side, frame_edge, taken);

    u_ring.idle(10);
    for (int hop = 0; hop < 2; hop++) begin
      u_ring.read_register(STATUS, value, 8'(hop));
      if (value[MARKER_SLIP] !== (hop == int'(east_blends)))
        fail($sformatf("STATUS of hop %0d is 0x%03h after a held sof, MARKER_SLIP expected %0d", hop, value,
                       hop == int'(east_blends)));
    end
  endtask

  initial begin
    vector_case identity;
    vector_case first_row_20;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_clock.power_up();
    identity = load_case("identity");
    first_row_20 = load_case("first_row_20");

    u_upstream.stall_percent = 30;
    u_sink.stall_percent = 30;
    u_west_rows.stall_percent = 20;
    u_east_rows.stall_percent = 20;
    run_pair_frame(identity, 0);
    u_sink.stall_percent = 60;
    u_upstream.stall_percent = 5;
    run_pair_frame(first_row_20, 1);
    u_sink.stall_percent = 10;
    u_upstream.stall_percent = 50;
    run_pair_frame(identity, 1, 1);
    u_sink.stall_percent = 30;
    run_held_sof(identity, 0, 1);
    run_held_sof(identity, 1, 0);

    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    $display("pair: %0d pixels out, %0d checked, %0d link transfers, pass-through %0d to %0d cycles",
             u_checker.outputs, u_checker.checked, link_transfers, u_checker.latency_min, u_checker.latency_max);
    if (errors + u_checker.errors + u_ring.errors + u_west_rows.errors + u_east_rows.errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH ERROR watchdog: the pair bench ran out of time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
