`timescale 1ns/1ps

module upstream_source
  import sulafat_tb_pkg::*;
(
  input  logic        clk,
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

  entry_t pending [$];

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

  function automatic int remaining();
    return pending.size();
  endfunction

  always @(posedge clk) begin
    if (chain_in_valid && chain_in_ready) accepted = 1;
  end

  // inputs change only at the falling edge; a pixel once offered stays
  // until it is taken, unless the queue is dropped
  always @(negedge clk) begin
    if (accepted) begin
      void'(pending.pop_front());
      chain_in_valid = 1'b0;
      accepted = 0;
    end
    if (drop_request) begin
      pending.delete();
      chain_in_valid = 1'b0;
      drop_request = 0;
    end
    if (!chain_in_valid && pending.size() > 0 && !hold
        && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
      offered = pending[0];
      chain_in_data = pending[0].data;
      chain_in_sof = pending[0].sof;
      chain_in_eol = pending[0].eol;
      chain_in_valid = 1'b1;
    end
  end

endmodule
