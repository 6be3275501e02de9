`timescale 1ns/1ps

module chain_checker
  import sulafat_tb_pkg::*;
(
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
  input  logic        chain_out_eol
);

  typedef struct {
    entry_t entry;
    longint accepted;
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

    if (!chain_out_ready) last_ready_low = cycle;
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
        if (latency < 5) fail($sformatf("pass-through of %0d cycles, below the 5 of an unstalled pixel", latency));
        if (item.entry.strict_latency && last_ready_low < item.accepted) begin
          strict_count++;
          if (latency > strict_latency_max) strict_latency_max = latency;
          if (latency > 6) fail($sformatf("pass-through of %0d cycles without a stall, limit 6", latency));
        end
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
  end

  always @(posedge clk) frame_start_previous <= frame_start;

  function automatic int pending();
    return in_flight.size();
  endfunction

endmodule
