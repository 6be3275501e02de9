module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] storage [0:255];

  always_ff @(posedge clk) begin
    if (!ce_in) begin
      // no access leaves the output undefined, so a late capture reads x
      rd_out <= 'x;
    end else begin
      rd_out <= storage[addr_in];
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
    end
  end

endmodule
