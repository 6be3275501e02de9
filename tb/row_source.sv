`timescale 1ns/1ps

module row_source
  import sulafat_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         core_quiet,
  input  logic         core_armed,
  input  logic         frame_start,
  output logic [127:0] row_tdata,
  output logic         row_tvalid,
  input  logic         row_tready,
  output logic         row_tlast,
  output logic         row_tuser,
  input  logic         row_credit,
  input  logic         row_restart
);

  // rows of the frame that the next row_restart opens
  int        next_first_row = 0;
  int        next_last_row = 2047;
  bit [31:0] next_seed = 0;

  int stall_percent = 0;
  bit hold = 0;
  int errors = 0;

  // cycles from a pulse at the pin to the first edge at which the outputs
  // follow it: 1 for a registered source, 8 at most
  int latency = 1;
  initial void'($value$plusargs("row_latency=%d", latency));

  // a row of another length than 256 beats, with row_tlast on its own last
  // beat, for the row framing checks; and a stop after a given beat
  int odd_row = -1;
  int odd_beats = 256;
  int stop_row = -1;
  int stop_beat = -1;

  // one beat offered apart from the rows, held until it is taken
  bit     single_request = 0;
  bit     single_user = 0;
  bit     single_last = 0;
  bit     single_active = 0;
  longint single_edge = -1;

  // stray credits, added to the first credit of the next frame
  int stray_credits = 0;
  int stray_pending = 0;

  int        first_row = 0;
  int        last_row = -1;
  bit [31:0] seed = 0;
  int        row = 0;
  int        beat = 0;
  bit        first_beat_of_frame = 0;
  int        credits = 0;
  int        credited_rows = 0;
  int        rows_sent = 0;
  longint    beats_sent = 0;
  longint    frames = 0;
  bit        accepted = 0;
  bit        restart = 0;

  // edge at which the source acted on the last row_restart, and the edge at
  // which that pulse was at the pin
  longint restart_edge = -10;
  longint restart_pin_edge = -10;

  // what the last restart dropped
  int old_frame_credits = 0;
  int dropped_credits = 0;
  int dropped_row = 0;
  int dropped_beat = 0;

  initial begin
    row_tdata = '0;
    row_tvalid = 1'b0;
    row_tlast = 1'b0;
    row_tuser = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR rows: edge %0d: %s", cycle, text);
  endfunction

  // pins through the source's own pipeline, in order
  bit     delayed_credit [$];
  bit     delayed_restart [$];
  longint delayed_edge [$];

  always @(posedge clk) begin
    bit     credit_seen;
    bit     restart_seen;
    longint pin_edge;

    if (row_tvalid && row_tready && core_armed) begin
      if (core_quiet) fail("row beat accepted while the core is in reset");
      if (single_active) single_edge = cycle;
      accepted = 1;
    end
    if (row_credit && core_armed && core_quiet) fail("row_credit while the core is in reset");
    if (core_armed && core_quiet && row_tready) fail("row_tready high while the core is in reset");

    delayed_credit.push_back(row_credit && core_armed);
    delayed_restart.push_back(row_restart && core_armed);
    delayed_edge.push_back(cycle);
    while (delayed_credit.size() >= latency) begin
      credit_seen = delayed_credit.pop_front();
      restart_seen = delayed_restart.pop_front();
      pin_edge = delayed_edge.pop_front();

      // the partial row and the unused credits are dropped
      if (restart_seen) begin
        restart = 1;
        accepted = 0;
        restart_edge = cycle;
        restart_pin_edge = pin_edge;
        old_frame_credits = credited_rows;
        dropped_credits = credits;
        dropped_row = row;
        dropped_beat = beat;
        frames++;
        first_row = next_first_row;
        last_row = next_last_row;
        seed = next_seed;
        credits = 0;
        stray_pending = stray_credits;
        stray_credits = 0;
        credited_rows = 0;
        rows_sent = 0;
      end
      if (credit_seen) begin
        credits += 1 + stray_pending;
        stray_pending = 0;
        credited_rows++;
        if (credited_rows > last_row + 1 - first_row)
          fail($sformatf("credit for row %0d, past the last row %0d", first_row + credited_rows - 1, last_row));
      end
    end
  end

  // the block's side of a restart: row_restart at the third edge after each
  // frame start and never otherwise, with row_credit low at that edge and
  // row_tready low there and at the 7 edges after it; the strobe is watched
  // only to time these checks
  bit     frame_start_previous = 0;
  longint expected_restarts [$];
  longint quiet_edge = -100;
  longint ready_low_until = -100;

  // a bench that copies the core reset pin in here has row_restart judged
  // at every edge: the core logic is in reset at an edge if the pin was low
  // two edges before, and may be from the edge that first sees it low; a
  // frame start needs the strobe low at the edge before and its own edge
  // out of reset, and its row_restart is lost if the reset acts at either
  // of the next two edges; without the pin, edges within 8 of a core reset
  // are excused
  bit     reset_pin_known = 0;
  bit     reset_pin_low = 0;
  bit     pin_low [3] = '{0, 0, 0};
  bit     reset_edge [4] = '{0, 0, 0, 0};
  bit     unknown_edge [4] = '{1, 1, 1, 1};
  bit     start_edge [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    bit expected;
    bit unsure;

    for (int i = 3; i > 0; i--) begin
      reset_edge[i] = reset_edge[i - 1];
      unknown_edge[i] = unknown_edge[i - 1];
      start_edge[i] = start_edge[i - 1];
    end
    pin_low[2] = pin_low[1];
    pin_low[1] = pin_low[0];
    pin_low[0] = reset_pin_low;
    reset_edge[0] = pin_low[2];
    unknown_edge[0] = !pin_low[2] && (pin_low[0] || pin_low[1]);
    start_edge[0] = frame_start && !frame_start_previous && !reset_edge[0] && !unknown_edge[0];

    if (core_armed && reset_pin_known) begin
      expected = start_edge[3] && !reset_edge[2] && !reset_edge[1] && !unknown_edge[2] && !unknown_edge[1];
      unsure = start_edge[3] && !reset_edge[2] && !reset_edge[1] && !expected;
      if (row_restart && !expected && !unsure) fail("row_restart without a frame start three edges before");
      if (!row_restart && expected) fail($sformatf("no row_restart at edge %0d, the third after the frame start", cycle));
    end

    if (core_armed) begin
      if (core_quiet) quiet_edge = cycle;
      while (!reset_pin_known && expected_restarts.size() > 0 && expected_restarts[0] < cycle) begin
        if (expected_restarts[0] - quiet_edge > 8)
          fail($sformatf("no row_restart at edge %0d, the third after the frame start", expected_restarts[0]));
        void'(expected_restarts.pop_front());
      end
      if (row_restart) begin
        if (core_quiet) begin
          fail("row_restart while the core is in reset");
        end else if (reset_pin_known) begin
        end else if (expected_restarts.size() > 0 && expected_restarts[0] == cycle) begin
          void'(expected_restarts.pop_front());
        end else if (cycle - quiet_edge > 8) begin
          fail("row_restart without a frame start three edges before");
        end
        if (row_credit) fail("row_credit high at the edge of row_restart");
        ready_low_until = cycle + 7;
      end
      if (row_tready && cycle <= ready_low_until)
        fail($sformatf("row_tready high %0d edges after row_restart", cycle - ready_low_until + 7));
      if (frame_start && !frame_start_previous && !reset_pin_known) expected_restarts.push_back(cycle + 3);
    end
    frame_start_previous = frame_start;
  end

  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (verbose && row_restart) $display("rows: edge %0d restart", cycle);
    if (verbose && row_credit) $display("rows: edge %0d credit, %0d credited, row %0d beat %0d", cycle, credited_rows, row, beat);
    if (verbose && row_tvalid && row_tready && (beat == 0 || beat == 255))
      $display("rows: edge %0d row %0d beat %0d user %b", cycle, row, beat, row_tuser);
  end

  always @(negedge clk) begin
    if (restart) begin
      restart = 0;
      single_active = 0;
      row_tvalid = 1'b0;
      row = first_row;
      beat = 0;
      first_beat_of_frame = 1;
    end
    if (accepted && single_active) begin
      accepted = 0;
      single_active = 0;
      row_tvalid = 1'b0;
    end else if (accepted) begin
      accepted = 0;
      row_tvalid = 1'b0;
      beats_sent++;
      first_beat_of_frame = 0;
      if (row == stop_row && beat == stop_beat) hold = 1;
      beat++;
      if (beat == (row == odd_row ? odd_beats : 256)) begin
        beat = 0;
        row++;
        rows_sent++;
        credits--;
      end
    end
    if (!row_tvalid && single_request) begin
      single_request = 0;
      single_active = 1;
      single_edge = -1;
      row_tdata = {4{32'h5a5a_0000}};
      row_tlast = single_last;
      row_tuser = single_user;
      row_tvalid = 1'b1;
    end
    if (!row_tvalid && credits > 0 && row <= last_row && !hold
        && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
      for (int i = 0; i < 4; i++) row_tdata[32 * i +: 32] = texel(4 * (beat % 256) + i, row, seed);
      row_tlast = (beat == (row == odd_row ? odd_beats : 256) - 1);
      row_tuser = first_beat_of_frame;
      row_tvalid = 1'b1;
    end
  end

endmodule
