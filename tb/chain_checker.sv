`timescale 1ns/1ps

module chain_checker
  import sulafat_tb_pkg::*;
#(
  parameter int INSTANCES = 1
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        core_quiet,
  input  logic        core_armed,
  input  logic        frame_start,
  input  logic [31:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic        chain_in_ready,
  input  logic        chain_in_sof,
  input  logic        chain_in_eol,
  input  entry_t      offered,
  input  logic [31:0] chain_out_data,
  input  logic        chain_out_valid,
  input  logic        chain_out_ready,
  input  logic        chain_out_sof,
  input  logic        chain_out_eol,
  input  logic        row_tvalid,
  input  logic        row_tready,
  input  logic        row_tlast,
  input  logic        row_tuser,
  input  logic        row_credit,
  input  logic        row_restart
);

  typedef struct {
    entry_t entry;
    longint accepted;
    longint frame;
    bit     own_waiting;
    bit     output_clear;
    bit     output_stalled;
  } flight_t;

  flight_t in_flight [$];

  int     errors = 0;
  int     shown = 20;
  initial void'($value$plusargs("shown=%d", shown));
  bit     verbose = 0;
  initial verbose = $test$plusargs("verbose");
  longint inputs = 0;
  longint outputs = 0;
  longint checked = 0;
  longint last_output = 0;
  longint last_ready_low = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     strict_latency_max = 0;
  longint strict_count = 0;

  // A pixel is held to the limit of 6 cycles when its own pixel must have
  // been waiting and nothing stalled it. The own pixel counts as waiting
  // from the fourth pixel of a line of a frame whose sof followed the frame
  // start, once every credited row has been in for row_settle edges. The
  // output counts as free when chain_out_ready is high from entry to the
  // fifth edge after, and either at the ten edges before or the pixel ahead
  // left in time.
  int     row_settle = 64;
  initial void'($value$plusargs("row_settle=%d", row_settle));
  longint unstalled_count = 0;
  int     unstalled_latency_max = 0;
  longint frame_unstalled = 0;
  int     frame_unstalled_max = 0;
  longint frame_inputs = 0;
  bit     summary_due = 0;
  longint quiet_edges = 0;
  int     ready_run = 0;

  // the frame as seen at chain_in
  longint frame_number = 0;
  longint frame_start_edge = -10;
  bit     frame_aligned = 0;
  bit     frame_sof_seen = 0;
  int     line_column = 0;

  // rows credited and beats received since the last row_restart, counted
  // as the block counts them, from the beat with row_tuser on; the window is
  // complete once every credited row is in
  longint rows_credited = 0;
  longint beats_received = 0;
  bit     rows_hunting = 1;
  bit     rows_credit_seen = 0;
  longint rows_busy_edge = 0;

  // the window is judged from the row stream, so a frame start must show
  // its row_restart three edges on
  longint restart_due [$];
  longint last_quiet_edge = -10;

  // the pixel that left before
  longint previous_output = -10;
  bit     previous_unstalled = 0;

  // figures of the last frame seen at the output
  longint frame_pixels = 0;
  longint frame_first_edge = 0;
  longint line_edges [0:2047];

  // a frame that may follow either of two configurations
  bit     primary_ok;
  bit     alternative_ok;
  int     primary_frames = 0;
  int     alternative_frames = 0;
  bit     alternative_open = 0;

  // sof is cleared on every held pixel at the second edge after a frame
  // start, the only marker change allowed before a transfer
  bit     frame_start_previous = 0;
  longint sof_clear_edges [$];
  longint sof_cleared_edge = -10;

  // previous edge, for the hold rule of the output
  bit          stalled = 0;
  bit   [31:0] stalled_data;
  bit          stalled_sof;
  bit          stalled_eol;

  function automatic void fail(string text);
    errors++;
    if (errors <= shown) $display("BENCH ERROR chain: edge %0d: %s", cycle, text);
  endfunction

  // pixels in the pipeline when the core was reset are lost
  function automatic void flush();
    in_flight.delete();
    stalled = 0;
    previous_unstalled = 0;
  endfunction

  function automatic void summarize();
    if (summary_due && INSTANCES == 1 && frame_inputs >= COLUMNS)
      $display("chain: %0d pixels in, %0d unstalled, these in at most %0d cycles", frame_inputs, frame_unstalled,
               frame_unstalled_max);
    summary_due = 0;
    frame_inputs = 0;
    frame_unstalled = 0;
    frame_unstalled_max = 0;
  endfunction

  // the data of pixels in flight at a frame start during a frame is not
  // fixed by the rules
  function automatic void relax();
    foreach (in_flight[i]) in_flight[i].entry.check_data = 0;
  endfunction

  function automatic void close_alternative();
    if (alternative_open) begin
      if (primary_ok) primary_frames++;
      else if (alternative_ok) alternative_frames++;
      alternative_open = 0;
    end
  endfunction

  always @(posedge clk) if (core_armed) begin
    flight_t item;
    int latency;
    bit sof_may_drop;

    ready_run = chain_out_ready ? ready_run + 1 : 0;
    if (!chain_out_ready) begin
      last_ready_low = cycle;
      foreach (in_flight[i]) if (cycle <= in_flight[i].accepted + 5) in_flight[i].output_stalled = 1;
    end

    if (core_quiet) last_quiet_edge = cycle;
    if (restart_due.size() > 0 && restart_due[0] == cycle) begin
      if (!row_restart && last_quiet_edge < cycle - 3)
        fail($sformatf("no row_restart at the third edge after the frame start at edge %0d", cycle - 3));
      void'(restart_due.pop_front());
    end
    if (frame_start && !frame_start_previous && !core_quiet) restart_due.push_back(cycle + 3);

    // rows of the window
    if (core_quiet || row_restart || (frame_start && !frame_start_previous)) begin
      rows_credited = 0;
      beats_received = 0;
      rows_hunting = 1;
      rows_credit_seen = 0;
    end else begin
      if (row_credit) begin
        rows_credited++;
        rows_credit_seen = 1;
      end
      if (row_tvalid && row_tready && (row_tuser || !rows_hunting)) begin
        rows_hunting = 0;
        beats_received++;
      end
    end
    if (core_quiet || !rows_credit_seen || beats_received < 256 * rows_credited) rows_busy_edge = cycle;

    // frames at chain_in
    if (core_quiet || (frame_start && !frame_start_previous)) begin
      if (frame_start && !frame_start_previous) frame_start_edge = cycle;
      frame_number++;
      frame_aligned = 0;
      frame_sof_seen = 0;
      summarize();
    end
    if (core_quiet && chain_out_valid) fail("chain_out_valid high while the core is in reset");
    if (core_quiet && chain_in_ready) fail("chain_in_ready high while the core is in reset");

    // hold rule
    sof_may_drop = cycle == sof_cleared_edge + 1 && stalled_sof && !chain_out_sof;
    if (stalled && !core_quiet) begin
      if (!chain_out_valid) fail("chain_out_valid withdrawn before a transfer");
      else if (chain_out_data !== stalled_data || (chain_out_sof !== stalled_sof && !sof_may_drop)
               || chain_out_eol !== stalled_eol)
        fail($sformatf("chain_out changed before a transfer: 0x%08h sof %b -> 0x%08h sof %b", stalled_data,
                       stalled_sof, chain_out_data, chain_out_sof));
    end
    stalled = chain_out_valid && !chain_out_ready && !core_quiet;
    stalled_data = chain_out_data;
    stalled_sof = chain_out_sof;
    stalled_eol = chain_out_eol;

    // input transfer
    if (chain_in_valid && chain_in_ready) begin
      if (core_quiet) fail("chain_in transfer while the core is in reset");
      inputs++;
      item.entry = offered;
      item.accepted = cycle;
      if (offered.data !== chain_in_data || offered.sof !== chain_in_sof || offered.eol !== chain_in_eol)
        fail("bench fault: offered pixel differs from the port");
      if (chain_in_sof && cycle > frame_start_edge + 2) begin
        frame_aligned = !frame_sof_seen && frame_start_edge > 0;
        frame_sof_seen = 1;
        line_column = 0;
      end
      item.frame = frame_number;
      item.own_waiting = frame_aligned && line_column >= 3 && rows_busy_edge < cycle - row_settle;
      item.output_clear = ready_run > 10;
      item.output_stalled = !chain_out_ready;
      line_column = chain_in_eol ? 0 : line_column + 1;
      frame_inputs++;
      summary_due = 1;
      in_flight.push_back(item);
    end

    // output transfer
    if (chain_out_valid && chain_out_ready) begin
      if (core_quiet) fail("chain_out transfer while the core is in reset");
      outputs++;
      last_output = cycle;
      if (in_flight.size() == 0) begin
        fail($sformatf("output pixel 0x%08h without an upstream pixel", chain_out_data));
      end else begin
        item = in_flight.pop_front();
        latency = int'(cycle - item.accepted);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency < 5 * INSTANCES)
          fail($sformatf("pass-through of %0d cycles, below the %0d of an unstalled pixel", latency, 5 * INSTANCES));
        if (INSTANCES == 1 && item.entry.strict_latency && last_ready_low < item.accepted) begin
          strict_count++;
          if (latency > strict_latency_max) strict_latency_max = latency;
          if (latency != 5) fail($sformatf("pass-through of %0d cycles without a stall, expected 5", latency));
        end
        if (INSTANCES == 1 && item.own_waiting && !item.output_stalled && item.frame == frame_number
            && (item.output_clear || previous_output <= item.accepted + 4 || previous_unstalled)) begin
          previous_unstalled = 1;
          unstalled_count++;
          frame_unstalled++;
          if (latency > unstalled_latency_max) unstalled_latency_max = latency;
          if (latency > frame_unstalled_max) frame_unstalled_max = latency;
          if (latency > 6)
            fail($sformatf("pass-through of %0d cycles unstalled, limit 6 (taken at edge %0d)", latency,
                           item.accepted));
        end else begin
          previous_unstalled = 0;
        end
        previous_output = cycle;
        if (chain_out_sof !== item.entry.sof || chain_out_eol !== item.entry.eol)
          fail($sformatf("markers sof %b eol %b, expected %b %b (output %0d)", chain_out_sof, chain_out_eol,
                         item.entry.sof, item.entry.eol, outputs));

        if (verbose && (chain_out_sof || item.entry.sof))
          $display("chain: edge %0d sof out %b, expected %b, after %0d pixels", cycle, chain_out_sof, item.entry.sof,
                   frame_pixels);
        if (item.entry.sof) begin
          close_alternative();
          frame_pixels = 0;
          frame_first_edge = cycle;
          if (item.entry.has_alternative) begin
            alternative_open = 1;
            primary_ok = 1;
            alternative_ok = 1;
          end
        end
        if (frame_pixels % COLUMNS == 0 && frame_pixels / COLUMNS < 2048)
          line_edges[frame_pixels / COLUMNS] = cycle;
        frame_pixels++;

        if (item.entry.check_data) begin
          checked++;
          if (item.entry.has_alternative && alternative_open) begin
            if (chain_out_data !== item.entry.expected) primary_ok = 0;
            if (chain_out_data !== item.entry.alternative) alternative_ok = 0;
            if (!primary_ok && !alternative_ok)
              fail($sformatf("pixel %0d of the frame is 0x%08h, neither 0x%08h nor 0x%08h", frame_pixels - 1,
                             chain_out_data, item.entry.expected, item.entry.alternative));
          end else if (chain_out_data !== item.entry.expected) begin
            fail($sformatf("pixel %0d of the frame (line %0d column %0d) is 0x%08h, expected 0x%08h",
                           frame_pixels - 1, (frame_pixels - 1) / COLUMNS, (frame_pixels - 1) % COLUMNS,
                           chain_out_data, item.entry.expected));
          end
        end
      end
    end

    if (sof_clear_edges.size() > 0 && sof_clear_edges[0] == cycle) begin
      void'(sof_clear_edges.pop_front());
      if (!core_quiet) begin
        foreach (in_flight[i]) in_flight[i].entry.sof = 0;
        sof_cleared_edge = cycle;
      end
    end
    if (frame_start && !frame_start_previous) sof_clear_edges.push_back(cycle + 2);

    // a summary once the chain has been empty for a while
    quiet_edges = (in_flight.size() == 0 && !chain_in_valid) ? quiet_edges + 1 : 0;
    if (quiet_edges == 100) summarize();
  end

  always @(posedge clk) frame_start_previous <= frame_start;

  function automatic int pending();
    return in_flight.size();
  endfunction

endmodule
