module row_refill (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         frame_begin,
  input  logic         frame_starting,
  input  logic [10:0]  config_first_row,
  input  logic [10:0]  config_last_row,

  input  logic [127:0] row_tdata,
  input  logic         row_tvalid,
  output logic         row_tready,
  input  logic         row_tlast,
  input  logic         row_tuser,
  output logic         row_credit,
  output logic         row_restart,
  output logic         event_row_framing,

  input  logic [10:0]  window_base,
  output logic [11:0]  filled_end,
  output logic         slot_clear,
  output logic [3:0]   slot_clear_index,

  output logic         write_valid,
  output logic         write_urgent,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_done
);

  localparam int QUEUE_DEPTH = 3;

  // restart of the row stream
  // ready stays low for 8 edges from the one that samples the pulse, so a
  // source that needs up to 8 cycles to react sends no old beat after it,
  // and every beat taken before it is flushed
  logic       restart;
  logic       restart_quiet;
  logic [2:0] restart_hold;

  assign restart = frame_begin || row_restart;
  assign restart_quiet = frame_begin || restart_hold != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_restart <= 1'b0;
      restart_hold <= '0;
    end else begin
      row_restart <= frame_begin;
      if (frame_begin) begin
        restart_hold <= 3'd7;
      end else if (restart_hold != 3'd0) begin
        restart_hold <= restart_hold - 3'd1;
      end
    end
  end

  // input register
  logic [127:0] input_data;
  logic         input_last;
  logic         input_user;
  logic         input_valid;

  always_ff @(posedge clk) begin
    input_data <= row_tdata;
    input_last <= row_tlast;
    input_user <= row_tuser;
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= row_tvalid && row_tready;
    end
  end

  // skid buffer
  logic [127:0] skid_data [0:1];
  logic         skid_last [0:1];
  logic         skid_user [0:1];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_gated_clk;

  logic         take;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;

  // a copy of the occupancy for the control, apart from the wide data select
  logic skid_occupied;

  assign beat_valid = skid_occupied || input_valid;
  assign beat_data = (skid_count != 2'd0) ? skid_data[skid_head] : input_data;
  assign beat_last = skid_occupied ? skid_last[skid_head] : input_last;
  assign beat_user = skid_occupied ? skid_user[skid_head] : input_user;

  assign skid_push = input_valid && !(take && !skid_occupied);
  assign skid_pop = take && skid_occupied;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_push && skid_tail == 1'(entry)) || reset),
      .test_enable (test_enable),
      .gated_clk   (skid_gated_clk[entry])
    );

    logic [127:0] data;
    logic         last;
    logic         user;

    always_ff @(posedge skid_gated_clk[entry]) begin
      data <= input_data;
      last <= input_last;
      user <= input_user;
    end

    assign skid_data[entry] = data;
    assign skid_last[entry] = last;
    assign skid_user[entry] = user;
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      skid_count <= 2'd0;
      skid_occupied <= 1'b0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_occupied <= skid_count_next != 2'd0;
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  // ready assumes a beat may arrive while it is high
  always_ff @(posedge clk) begin
    if (reset) begin
      row_tready <= 1'b0;
    end else begin
      row_tready <= !restart_quiet && (skid_count_next + 2'(row_tready)) <= 2'd1;
    end
  end

  // row and beat position
  logic        hunting;
  logic [7:0]  beat_index;
  logic [11:0] row_number;
  logic        row_keep;
  logic        tail_pending;

  // write queue
  logic [127:0] queue_low [0:QUEUE_DEPTH-1];
  logic [127:0] queue_high [0:QUEUE_DEPTH-1];
  logic [2:0]   queue_bank [0:QUEUE_DEPTH-1];
  logic [7:0]   queue_address [0:QUEUE_DEPTH-1];
  logic         queue_last [0:QUEUE_DEPTH-1];
  logic [1:0]   queue_count;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_space;

  // beat acceptance
  logic [10:0] base;
  logic [11:0] window_end;
  logic        skip;
  logic        row_start;
  logic        row_below;
  logic        row_open;
  logic        keep_beat;
  logic        accept;

  // the base comes from the far side of the line buffer, and a cycle late is still safe
  always_ff @(posedge clk) begin
    base <= window_base;
  end

  assign window_end = {1'b0, base} + 12'd16;
  assign skip = hunting && !beat_user;
  assign row_start = beat_index == 8'd0 && !skip;
  assign row_below = row_number < {1'b0, base};
  assign row_open = row_number < window_end;
  assign queue_space = beat_index[0] || queue_count != 2'(QUEUE_DEPTH);
  assign keep_beat = row_start ? !row_below : row_keep;

  always_comb begin
    if (skip) begin
      accept = 1'b1;
    end else if (row_start) begin
      accept = row_below || (row_open && queue_space);
    end else begin
      accept = !row_keep || queue_space;
    end
  end

  assign take = beat_valid && accept && !restart;
  assign queue_push = take && !skip && keep_beat && beat_index[0];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      hunting <= 1'b1;
      beat_index <= 8'd0;
      row_number <= {1'b0, config_first_row};
      row_keep <= 1'b0;
    end else if (take && !skip) begin
      hunting <= 1'b0;
      beat_index <= beat_index + 8'd1;
      if (row_start) begin
        row_keep <= !row_below;
      end
      if (beat_index == 8'd255) begin
        row_number <= row_number + 12'd1;
      end
    end
  end

  // row framing check on every counted beat
  always_ff @(posedge clk) begin
    if (reset) begin
      event_row_framing <= 1'b0;
    end else begin
      event_row_framing <= take && !skip && beat_last != (beat_index == 8'd255);
    end
  end

  // slot clear on the first beat of a kept row
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_clear <= 1'b0;
    end else begin
      slot_clear <= take && row_start && !row_below;
    end
    slot_clear_index <= row_number[3:0];
  end

  // assembly in place, low beat then high beat
  logic [QUEUE_DEPTH-1:0] low_gated_clk;
  logic [QUEUE_DEPTH-1:0] high_gated_clk;
  logic                   write_low;
  logic                   write_high;

  assign write_low = take && !skip && keep_beat && !beat_index[0];
  assign write_high = queue_push;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((write_low && queue_tail == 2'(entry)) || reset),
      .test_enable (test_enable),
      .gated_clk   (low_gated_clk[entry])
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((write_high && queue_tail == 2'(entry)) || reset),
      .test_enable (test_enable),
      .gated_clk   (high_gated_clk[entry])
    );

    logic [127:0] low;
    logic [127:0] high;
    logic [2:0]   bank;
    logic [7:0]   address;
    logic         last;

    always_ff @(posedge low_gated_clk[entry]) begin
      low <= beat_data;
      bank <= {row_number[1:0], beat_index[1]};
      address <= {row_number[3:2], beat_index[7:2]};
      last <= beat_index[7:1] == 7'd127;
    end

    always_ff @(posedge high_gated_clk[entry]) begin
      high <= beat_data;
    end

    assign queue_low[entry] = low;
    assign queue_high[entry] = high;
    assign queue_bank[entry] = bank;
    assign queue_address[entry] = address;
    assign queue_last[entry] = last;
  end

  // write register
  logic       write_load;
  logic       write_last;
  logic       write_gated_clk;
  logic [1:0] queue_count_next;
  logic       write_valid_next;

  assign write_load = (!write_valid || write_done) && queue_count != 2'd0;
  assign queue_pop = write_load;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
  assign write_valid_next = write_load || (write_valid && !write_done);

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || reset),
    .test_enable (test_enable),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_data <= {queue_high[queue_head], queue_low[queue_head]};
    write_bank <= queue_bank[queue_head];
    write_address <= queue_address[queue_head];
    write_last <= queue_last[queue_head];
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      write_valid <= 1'b0;
      write_urgent <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      write_valid <= write_valid_next;
      write_urgent <= write_valid_next && queue_count_next == 2'(QUEUE_DEPTH);
    end
  end

  // rows complete below filled_end
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      tail_pending <= 1'b0;
    end else if (queue_push && beat_index == 8'd255) begin
      tail_pending <= 1'b1;
    end else if (write_done && write_last) begin
      tail_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      filled_end <= {1'b0, config_first_row};
    end else begin
      filled_end <= tail_pending ? row_number - 12'd1 : row_number;
    end
  end

  // credits
  logic [11:0] credit_row;
  logic        frame_active;
  logic        credit_issue;

  // no credit from the frame_start edge until the frame has begun, so the
  // source can tell old credits from new ones
  assign credit_issue = frame_active && !frame_starting
                        && credit_row < window_end
                        && credit_row <= {1'b0, config_last_row};

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      row_credit <= 1'b0;
    end else begin
      frame_active <= frame_active || frame_begin;
      row_credit <= credit_issue;
    end
    if (frame_begin) begin
      credit_row <= {1'b0, config_first_row};
    end else if (credit_issue) begin
      credit_row <= credit_row + 12'd1;
    end
  end

endmodule
