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
  input  logic         row_credit
);

  // rows of the frame that the next frame start opens
  int        next_first_row = 0;
  int        next_last_row = 2047;
  bit [31:0] next_seed = 0;

  int stall_percent = 0;
  int errors = 0;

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
  longint    frame_edge = -10;
  longint    frames = 0;
  bit        frame_start_previous = 0;
  bit        accepted = 0;
  bit        restart = 0;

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

  // a frame start drops the unused credits and any partial row; a credit
  // seen at the next edge was issued before the block saw the frame start
  always @(posedge clk) begin
    if (frame_start && !frame_start_previous) begin
      restart = 1;
      frame_edge = cycle;
      frames++;
      first_row = next_first_row;
      last_row = next_last_row;
      seed = next_seed;
      credits = 0;
      stray_pending = stray_credits;
      stray_credits = 0;
      credited_rows = 0;
      rows_sent = 0;
      accepted = 0;
    end else begin
      if (row_tvalid && row_tready && core_armed) begin
        if (core_quiet) fail("row beat accepted while the core is in reset");
        accepted = 1;
      end
      if (row_credit && core_armed) begin
        if (core_quiet) fail("row_credit while the core is in reset");
        if (cycle > frame_edge) begin
          credits += 1 + stray_pending;
          stray_pending = 0;
        end
        if (cycle > frame_edge + 1) begin
          credited_rows++;
          if (credited_rows > last_row + 1 - first_row)
            fail($sformatf("credit for row %0d, past the last row %0d", first_row + credited_rows - 1, last_row));
        end
      end
      if (core_armed && core_quiet && row_tready) fail("row_tready high while the core is in reset");
    end
    frame_start_previous = frame_start;
  end

  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (verbose && frame_start && !frame_start_previous) $display("rows: edge %0d frame start", cycle);
    if (verbose && row_credit) $display("rows: edge %0d credit, %0d credited, row %0d beat %0d", cycle, credited_rows, row, beat);
    if (verbose && row_tvalid && row_tready && (beat == 0 || beat == 255))
      $display("rows: edge %0d row %0d beat %0d user %b", cycle, row, beat, row_tuser);
  end

  always @(negedge clk) begin
    if (restart) begin
      restart = 0;
      row_tvalid = 1'b0;
      row = first_row;
      beat = 0;
      first_beat_of_frame = 1;
    end
    if (accepted) begin
      accepted = 0;
      row_tvalid = 1'b0;
      beats_sent++;
      first_beat_of_frame = 0;
      beat++;
      if (beat == 256) begin
        beat = 0;
        row++;
        rows_sent++;
        credits--;
      end
    end
    if (!row_tvalid && credits > 0 && row <= last_row
        && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
      for (int i = 0; i < 4; i++) row_tdata[32 * i +: 32] = texel(4 * beat + i, row, seed);
      row_tlast = (beat == 255);
      row_tuser = first_beat_of_frame;
      row_tvalid = 1'b1;
    end
  end

endmodule
