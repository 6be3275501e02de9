module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  // no asynchronous clear, since the scan flops have none
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_in};
  end

  // scan takes the reset straight from the pin
  assign reset = test_mode ? !reset_n_in : !stage[1];

endmodule
