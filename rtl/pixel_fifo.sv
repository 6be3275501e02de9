module pixel_fifo #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        frame_begin,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_pixel,
  input  logic        in_sof,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_pixel,
  output logic        out_sof
);

  // the output register holds one of the DEPTH entries
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(STORE - 1);
  localparam logic [COUNT_BITS-1:0] FULL_STORE = COUNT_BITS'(STORE);

  logic [32:0]             entry [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_next;
  logic [32:0]             head;

  logic push;
  logic head_free;
  logic bypass;
  logic store_write;
  logic store_read;
  logic head_load;

  // handshakes
  always_comb begin
    push = in_valid && in_ready && !frame_begin;
    head_free = !out_valid || out_ready;
    bypass = push && head_free && stored == '0;
    store_write = push && !bypass;
    store_read = head_free && stored != '0;
    head_load = store_read || bypass;
    stored_next = stored + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
  end

  // storage
  for (genvar slot = 0; slot < STORE; slot++) begin : g_slot
    logic        slot_clk;
    logic [32:0] data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((store_write && write_pointer == POINTER_BITS'(slot)) || reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= {in_sof, in_pixel};
    end

    assign entry[slot] = data;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset || frame_begin) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_ready <= 1'b1;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
      // a nonempty store implies a valid output register
      in_ready <= stored_next != FULL_STORE;
    end
  end

  // output register
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= bypass ? {in_sof, in_pixel} : entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset || frame_begin) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= head_load;
    end
  end

  assign out_pixel = head[31:0];
  assign out_sof = head[32];

endmodule
