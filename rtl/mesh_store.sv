module mesh_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         write_request,
  input  logic [8:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_done,

  input  logic         read_enable,
  input  logic [7:0]   read_address_even,
  input  logic [7:0]   read_address_odd,
  output logic [127:0] read_data_even,
  output logic [127:0] read_data_odd
);

  // write waits for a cycle without reads
  logic write_pending;
  logic write_now;
  logic write_even;
  logic write_odd;

  assign write_now = write_pending && !read_enable;
  assign write_even = write_now && !write_address[8];
  assign write_odd = write_now && write_address[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_done <= 1'b0;
    end else begin
      if (write_request) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
      write_done <= write_now;
    end
  end

  // macros
  logic [7:0]   address_even;
  logic [7:0]   address_odd;
  logic [127:0] macro_data_even;
  logic [127:0] macro_data_odd;

  assign address_even = read_enable ? read_address_even : write_address[7:0];
  assign address_odd = read_enable ? read_address_odd : write_address[7:0];

  sram_256x128 u_mesh_even (
    .clk          (clk),
    .chip_enable  (read_enable || write_even),
    .write_enable (write_even),
    .address      (address_even),
    .write_data   (write_data),
    .read_data    (macro_data_even)
  );

  sram_256x128 u_mesh_odd (
    .clk          (clk),
    .chip_enable  (read_enable || write_odd),
    .write_enable (write_odd),
    .address      (address_odd),
    .write_data   (write_data),
    .read_data    (macro_data_odd)
  );

  // read capture, one cycle after the read
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued || reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      read_data_even <= '0;
      read_data_odd <= '0;
    end else begin
      read_data_even <= macro_data_even;
      read_data_odd <= macro_data_odd;
    end
  end

endmodule
