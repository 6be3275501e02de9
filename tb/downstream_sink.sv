`timescale 1ns/1ps

module downstream_sink (
  input  logic clk,
  output logic chain_out_ready
);

  int stall_percent = 0;
  bit hold = 0;

  initial chain_out_ready = 1'b0;

  always @(negedge clk) begin
    chain_out_ready = !hold && !(stall_percent > 0 && ($urandom % 100) < stall_percent);
  end

endmodule
