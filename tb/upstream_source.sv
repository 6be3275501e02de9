`timescale 1ns/1ps

module upstream_source
  import sulafat_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        frame_start,
  output logic [31:0] chain_in_data,
  output logic        chain_in_valid,
  input  logic        chain_in_ready,
  output logic        chain_in_sof,
  output logic        chain_in_eol,
  output entry_t      offered
);

  int stall_percent = 0;
  bit hold = 0;
  bit drop_request = 0;
  bit accepted = 0;

  // keep sof on the held pixels up to the second edge after a frame start,
  // the latest that the blocks allow, instead of clearing it at once
  bit late_sof_clear = 0;

  // offer a pixel only while chain_in_ready is high, so that a blocked
  // chain never sees one offered
  bit wait_for_ready = 0;

  entry_t pending [$];

  // pixels held at the last frame start, and the first edge at which a
  // pixel pushed after it may be offered
  int     held = 0;
  longint new_frame_edge = 0;
  longint sof_clear_edge = -1;
  bit     frame_start_previous = 0;
  bit     sof_cleared = 0;

  initial begin
    chain_in_data = '0;
    chain_in_valid = 1'b0;
    chain_in_sof = 1'b0;
    chain_in_eol = 1'b0;
    offered = '0;
  end

  function automatic void push(entry_t entry);
    pending.push_back(entry);
  endfunction

  // drops every pixel that waits behind the one offered
  function automatic void drop_waiting();
    while (pending.size() > (chain_in_valid ? 1 : 0)) void'(pending.pop_back());
    if (held > pending.size()) held = pending.size();
  endfunction

  function automatic int remaining();
    return pending.size();
  endfunction

  // a frame start clears sof on every pixel held here, the one offered
  // included, and the new frame's first pixel comes at the third edge after
  // it at the earliest
  always @(posedge clk) begin
    if (chain_in_valid && chain_in_ready) accepted = 1;
    if (frame_start && !frame_start_previous) begin
      held = pending.size();
      new_frame_edge = cycle + 3;
      sof_clear_edge = late_sof_clear ? cycle + 2 : cycle;
    end
    if (cycle == sof_clear_edge) begin
      for (int i = 0; i < held && i < pending.size(); i++) pending[i].sof = 0;
      sof_cleared = 1;
    end
    frame_start_previous = frame_start;
  end

  // inputs change only at the falling edge; a pixel once offered stays
  // until it is taken, unless the queue is dropped
  always @(negedge clk) begin
    if (accepted) begin
      void'(pending.pop_front());
      if (held > 0) held--;
      chain_in_valid = 1'b0;
      accepted = 0;
    end
    if (sof_cleared) begin
      sof_cleared = 0;
      if (chain_in_valid && held > 0) begin
        offered.sof = 0;
        chain_in_sof = 1'b0;
      end
    end
    if (drop_request) begin
      pending.delete();
      held = 0;
      chain_in_valid = 1'b0;
      drop_request = 0;
    end
    if (!chain_in_valid && pending.size() > 0 && !hold && (held > 0 || cycle + 1 >= new_frame_edge)
        && (!wait_for_ready || chain_in_ready) && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
      offered = pending[0];
      chain_in_data = pending[0].data;
      chain_in_sof = pending[0].sof;
      chain_in_eol = pending[0].eol;
      chain_in_valid = 1'b1;
    end
  end

endmodule
