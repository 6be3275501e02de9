module line_buffer (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic [7:0]    read_enable,
  input  logic [63:0]   read_address,
  output logic [2047:0] read_data,

  input  logic          write_valid,
  input  logic [2:0]    write_bank,
  input  logic [7:0]    write_address,
  input  logic [255:0]  write_data,
  output logic          write_done
);

  // the fetch never reads the bank of a write it has been told is urgent
  logic [7:0]   write_select;
  logic [7:0]   chip_enable;
  logic [7:0]   macro_address [0:7];
  logic [255:0] macro_read_data [0:7];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_select[bank] = write_valid && write_bank == 3'(bank) && !read_enable[bank];
      chip_enable[bank] = read_enable[bank] || write_select[bank];
      macro_address[bank] = read_enable[bank] ? read_address[8 * bank +: 8] : write_address;
    end
  end

  assign write_done = |write_select;

  sram_256x256 u_bank_0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_select[0]),
    .address      (macro_address[0]),
    .write_data   (write_data),
    .read_data    (macro_read_data[0])
  );

  sram_256x256 u_bank_1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_select[1]),
    .address      (macro_address[1]),
    .write_data   (write_data),
    .read_data    (macro_read_data[1])
  );

  sram_256x256 u_bank_2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_select[2]),
    .address      (macro_address[2]),
    .write_data   (write_data),
    .read_data    (macro_read_data[2])
  );

  sram_256x256 u_bank_3 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_select[3]),
    .address      (macro_address[3]),
    .write_data   (write_data),
    .read_data    (macro_read_data[3])
  );

  sram_256x256 u_bank_4 (
    .clk          (clk),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_select[4]),
    .address      (macro_address[4]),
    .write_data   (write_data),
    .read_data    (macro_read_data[4])
  );

  sram_256x256 u_bank_5 (
    .clk          (clk),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_select[5]),
    .address      (macro_address[5]),
    .write_data   (write_data),
    .read_data    (macro_read_data[5])
  );

  sram_256x256 u_bank_6 (
    .clk          (clk),
    .chip_enable  (chip_enable[6]),
    .write_enable (write_select[6]),
    .address      (macro_address[6]),
    .write_data   (write_data),
    .read_data    (macro_read_data[6])
  );

  sram_256x256 u_bank_7 (
    .clk          (clk),
    .chip_enable  (chip_enable[7]),
    .write_enable (write_select[7]),
    .address      (macro_address[7]),
    .write_data   (write_data),
    .read_data    (macro_read_data[7])
  );

  // read capture
  logic [7:0] read_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_enable;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_capture
    logic         capture_clk;
    logic [255:0] capture;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued[bank] || reset),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= macro_read_data[bank];
    end

    assign read_data[256 * bank +: 256] = capture;
  end

endmodule
