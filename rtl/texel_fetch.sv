module texel_fetch (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          frame_begin,
  input  logic [10:0]   config_first_row,
  input  logic [10:0]   config_last_row,
  input  logic [3:0]    config_guard,

  input  logic          coord_valid,
  output logic          coord_ready,
  input  logic [15:0]   coord_x,
  input  logic [15:0]   coord_y,
  input  logic [7:0]    coord_fx,
  input  logic [7:0]    coord_fy,
  input  logic          coord_inside,
  input  logic          coord_sof,
  input  logic          coord_eol,

  output logic [10:0]   window_base,
  input  logic [11:0]   filled_end,
  input  logic          slot_clear,
  input  logic [3:0]    slot_clear_index,

  output logic [7:0]    bank_read_enable,
  output logic [63:0]   bank_read_address,
  input  logic [2047:0] bank_read_data,
  input  logic          bank_write_urgent,
  input  logic [2:0]    bank_write_bank,

  output logic          quad_valid,
  input  logic          quad_ready,
  output logic [127:0]  quad_texels,
  output logic [7:0]    quad_fx,
  output logic [7:0]    quad_fy,
  output logic          quad_sof,

  output logic          event_texel_miss,
  output logic          event_outside
);

  // pixels in flight from the decision to the output queue
  localparam int CAPACITY = 6;

  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic        visible;
    logic        sof;
    logic        eol;
    logic        column_ok;
    logic        column_next_ok;
    logic        row_ok;
    logic        row_next_ok;
  } coordinate_t;

  typedef struct packed {
    logic [127:0] texels;
    logic [7:0]   fx;
    logic [7:0]   fy;
    logic         sof;
  } quad_t;

  logic flush;

  assign flush = reset || frame_begin;

  // range checks on the way in
  logic signed [16:0] x_wide;
  logic signed [16:0] y_wide;
  logic signed [16:0] x_next;
  logic signed [16:0] y_next;
  logic signed [16:0] first_row;
  logic signed [16:0] last_row;
  coordinate_t        arriving;

  assign x_wide = 17'(signed'(coord_x));
  assign y_wide = 17'(signed'(coord_y));
  assign x_next = x_wide + 17'sd1;
  assign y_next = y_wide + 17'sd1;
  assign first_row = signed'({6'd0, config_first_row});
  assign last_row = signed'({6'd0, config_last_row});

  assign arriving.x = coord_x;
  assign arriving.y = coord_y;
  assign arriving.fx = coord_fx;
  assign arriving.fy = coord_fy;
  assign arriving.visible = coord_inside;
  assign arriving.sof = coord_sof;
  assign arriving.eol = coord_eol;
  assign arriving.column_ok = x_wide[16:10] == 7'd0;
  assign arriving.column_next_ok = x_next[16:10] == 7'd0;
  assign arriving.row_ok = y_wide >= first_row && y_wide <= last_row;
  assign arriving.row_next_ok = y_next >= first_row && y_next <= last_row;

  // input queue
  coordinate_t input_entry [0:1];
  coordinate_t coordinate;
  logic [1:0]  input_count;
  logic [1:0]  input_count_next;
  logic        input_head;
  logic        input_tail;
  logic        input_push;
  logic        input_pop;

  assign input_push = coord_valid && coord_ready && !frame_begin;
  assign input_count_next = input_count + 2'(input_push) - 2'(input_pop);

  for (genvar entry = 0; entry < 2; entry++) begin : gen_input
    logic        gated_clk;
    coordinate_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_push && input_tail == 1'(entry)) || reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= arriving;
    end

    assign input_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      input_count <= 2'd0;
      input_head <= 1'b0;
      input_tail <= 1'b0;
      coord_ready <= !reset;
    end else begin
      input_count <= input_count_next;
      input_head <= input_head ^ input_pop;
      input_tail <= input_tail ^ input_push;
      coord_ready <= input_count_next != 2'd2;
    end
  end

  assign coordinate = input_entry[input_head];

  // static decode
  logic [3:0]         texel_static;
  logic [6:0]         word;
  logic [6:0]         word_next;
  logic [1:0]         row_class;
  logic [1:0]         row_next_class;
  logic [7:0]         bank_need;
  logic [7:0]         bank_row_next;
  logic [7:0]         bank_address [0:7];
  logic [9:0]         column_next;
  logic [3:0]         row_next;

  // texel order t00, t10, t01, t11
  assign texel_static[0] = coordinate.visible && coordinate.column_ok && coordinate.row_ok;
  assign texel_static[1] = coordinate.visible && coordinate.column_next_ok && coordinate.row_ok;
  assign texel_static[2] = coordinate.visible && coordinate.column_ok && coordinate.row_next_ok;
  assign texel_static[3] = coordinate.visible && coordinate.column_next_ok && coordinate.row_next_ok;

  assign column_next = coordinate.x[9:0] + 10'd1;
  assign row_next = coordinate.y[3:0] + 4'd1;
  assign word = coordinate.x[9:3];
  assign word_next = column_next[9:3];
  assign row_class = coordinate.y[1:0];
  assign row_next_class = row_next[1:0];

  // a bank serves one of the two rows and one word of it
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic parity;
      logic from_row;
      logic from_row_next;
      logic [5:0] bank_word;
      logic [1:0] slot_group;

      parity = bank[0];
      from_row = row_class == 2'(bank >> 1);
      from_row_next = row_next_class == 2'(bank >> 1);
      bank_need[bank] = (from_row && ((texel_static[0] && word[0] == parity)
                                      || (texel_static[1] && word_next[0] == parity)))
                        || (from_row_next && ((texel_static[2] && word[0] == parity)
                                              || (texel_static[3] && word_next[0] == parity)));
      bank_row_next[bank] = from_row_next;
      bank_word = (word[0] == parity) ? word[6:1] : word_next[6:1];
      slot_group = from_row_next ? row_next[3:2] : coordinate.y[3:2];
      bank_address[bank] = {slot_group, bank_word};
    end
  end

  // decision register
  logic               decision_valid;
  logic               decision_load;
  logic               decision_clk;
  logic signed [16:0] decision_y;
  logic [3:0]         decision_static;
  logic [7:0]         decision_need;
  logic [7:0]         decision_row_next;
  logic [7:0]         decision_address [0:7];
  logic [2:0]         decision_lane;
  logic [1:0]         decision_class;
  logic               decision_parity;
  logic               decision_parity_next;
  logic               decision_counts;
  logic               decision_inside;
  logic               decision_sof;
  logic               decision_eol;
  logic [7:0]         decision_fx;
  logic [7:0]         decision_fy;
  logic               fire;

  assign decision_load = input_count != 2'd0 && (!decision_valid || fire);
  assign input_pop = decision_load;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load || reset),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_y <= 17'(signed'(coordinate.y));
    decision_static <= texel_static;
    decision_need <= bank_need;
    decision_row_next <= bank_row_next;
    decision_address <= bank_address;
    decision_lane <= coordinate.x[2:0];
    decision_class <= row_class;
    decision_parity <= word[0];
    decision_parity_next <= word_next[0];
    decision_counts <= coordinate.visible && coordinate.column_ok;
    decision_inside <= coordinate.visible;
    decision_sof <= coordinate.sof;
    decision_eol <= coordinate.eol;
    decision_fx <= coordinate.fx;
    decision_fy <= coordinate.fy;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decision_load || (decision_valid && !fire);
    end
  end

  // window and fill checks
  logic signed [16:0] base_offset;
  logic signed [16:0] fill_offset;
  logic               in_window;
  logic               in_window_next;
  logic               complete;
  logic               complete_next;
  logic [3:0]         texel_ok;
  logic               row_wait;

  assign base_offset = decision_y - signed'({6'd0, window_base});
  assign fill_offset = decision_y - signed'({5'd0, filled_end});
  assign in_window = base_offset[16:4] == 13'd0;
  assign in_window_next = base_offset == -17'sd1 || (base_offset[16:4] == 13'd0 && base_offset[3:0] != 4'hf);
  assign complete = fill_offset[16];
  assign complete_next = fill_offset[16] && fill_offset != -17'sd1;

  assign texel_ok[0] = decision_static[0] && in_window;
  assign texel_ok[1] = decision_static[1] && in_window;
  assign texel_ok[2] = decision_static[2] && in_window_next;
  assign texel_ok[3] = decision_static[3] && in_window_next;

  assign row_wait = ((texel_ok[0] || texel_ok[1]) && !complete)
                    || ((texel_ok[2] || texel_ok[3]) && !complete_next);

  // held words
  logic [7:0] tag_address [0:7];
  logic [7:0] tag_valid;
  logic [7:0] bank_used;
  logic [7:0] bank_read;
  logic [7:0] write_protect;
  logic       credit_available;
  logic       retire_pending;
  logic       stall;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic hit;

      hit = tag_valid[bank] && tag_address[bank] == decision_address[bank];
      bank_used[bank] = decision_need[bank] && (decision_row_next[bank] ? in_window_next : in_window);
      bank_read[bank] = bank_used[bank] && !hit;
      // an urgent write waiting behind this cycle's read goes next cycle
      write_protect[bank] = bank_write_urgent && bank_write_bank == 3'(bank) && bank_read_enable[bank];
    end
  end

  assign stall = retire_pending || row_wait || |(bank_read & write_protect) || !credit_available;
  assign fire = decision_valid && !stall && !frame_begin;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read_enable <= '0;
    end else begin
      bank_read_enable <= fire ? bank_read : 8'd0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_read_address[8 * bank +: 8] <= decision_address[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (flush) begin
        tag_valid[bank] <= 1'b0;
      end else if (fire && bank_read[bank]) begin
        tag_valid[bank] <= 1'b1;
        tag_address[bank] <= decision_address[bank];
      end else if (slot_clear && slot_clear_index[1:0] == 2'(bank >> 1)
                   && tag_address[bank][7:6] == slot_clear_index[3:2]) begin
        tag_valid[bank] <= 1'b0;
      end
    end
  end

  // line retirement
  logic signed [16:0] lowest;
  logic               lowest_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_base <= '0;
    end else if (frame_begin) begin
      window_base <= config_first_row;
    end else if (retire_pending && lowest_seen && candidate > signed'({6'd0, window_base})) begin
      window_base <= candidate[10:0];
    end
  end

  // a held pixel is taken into the minimum again on every cycle, which does no harm
  logic               lowest_update;
  logic signed [16:0] guarded;
  logic signed [16:0] candidate;

  assign lowest_update = decision_valid && decision_counts;
  assign guarded = lowest - signed'({13'd0, config_guard});
  assign candidate = (guarded > 17'sd2047) ? 17'sd2047 : guarded;

  always_ff @(posedge clk) begin
    if (flush) begin
      lowest_seen <= 1'b0;
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= fire && decision_eol;
      if (retire_pending) begin
        lowest_seen <= lowest_update;
      end else if (lowest_update) begin
        lowest_seen <= 1'b1;
      end
    end
    if (lowest_update && (retire_pending || !lowest_seen || decision_y < lowest)) begin
      lowest <= decision_y;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_outside <= 1'b0;
      event_texel_miss <= 1'b0;
    end else begin
      event_outside <= fire && !decision_inside;
      event_texel_miss <= fire && decision_inside && texel_ok != 4'hf;
    end
  end

  // fixed path: request, macro, capture, extraction, merge
  typedef struct packed {
    logic       valid;
    logic [3:0] texel_ok;
    logic [7:0] bank_used;
    logic [2:0] lane;
    logic [1:0] row_class;
    logic       parity;
    logic       parity_next;
    logic [7:0] fx;
    logic [7:0] fy;
    logic       sof;
  } stage_t;

  stage_t stage [1:4];

  always_ff @(posedge clk) begin
    stage[1] <= '{valid: fire, texel_ok: texel_ok, bank_used: bank_used, lane: decision_lane,
                  row_class: decision_class, parity: decision_parity,
                  parity_next: decision_parity_next, fx: decision_fx, fy: decision_fy,
                  sof: decision_sof};
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    stage[4] <= stage[3];
    if (flush) begin
      stage[1].valid <= 1'b0;
      stage[2].valid <= 1'b0;
      stage[3].valid <= 1'b0;
      stage[4].valid <= 1'b0;
    end
  end

  // two texels from each captured word
  logic [63:0] extracted [0:7];

  for (genvar bank = 0; bank < 8; bank++) begin : gen_extract
    logic        gated_clk;
    logic [31:0] lanes [0:7];
    logic [63:0] pair;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage[3].valid && stage[3].bank_used[bank]) || reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      assign lanes[lane] = bank_read_data[256 * bank + 32 * lane +: 32];
    end

    always_ff @(posedge gated_clk) begin
      pair <= {lanes[stage[3].lane + 3'd1], lanes[stage[3].lane]};
    end

    assign extracted[bank] = pair;
  end

  // merge
  quad_t merged;
  logic [2:0] bank_00;
  logic [2:0] bank_10;
  logic [2:0] bank_01;
  logic [2:0] bank_11;

  assign bank_00 = {stage[4].row_class, stage[4].parity};
  assign bank_10 = {stage[4].row_class, stage[4].parity_next};
  assign bank_01 = {stage[4].row_class + 2'd1, stage[4].parity};
  assign bank_11 = {stage[4].row_class + 2'd1, stage[4].parity_next};

  assign merged.texels[31:0] = stage[4].texel_ok[0] ? extracted[bank_00][31:0] : 32'd0;
  assign merged.texels[63:32] = stage[4].texel_ok[1] ? extracted[bank_10][63:32] : 32'd0;
  assign merged.texels[95:64] = stage[4].texel_ok[2] ? extracted[bank_01][31:0] : 32'd0;
  assign merged.texels[127:96] = stage[4].texel_ok[3] ? extracted[bank_11][63:32] : 32'd0;
  assign merged.fx = stage[4].fx;
  assign merged.fy = stage[4].fy;
  assign merged.sof = stage[4].sof;

  // output queue, head always in entry 0
  quad_t               queue_entry [0:CAPACITY-1];
  logic [CAPACITY:0]   queue_valid;
  logic [CAPACITY-1:0] queue_shift;
  logic [CAPACITY-1:0] queue_target;
  logic                queue_pop;
  logic                queue_push;

  assign queue_valid[CAPACITY] = 1'b0;
  assign queue_pop = queue_valid[0] && quad_ready;
  assign queue_push = stage[4].valid;

  always_comb begin
    for (int entry = 0; entry < CAPACITY; entry++) begin
      logic previous_valid;

      previous_valid = (entry == 0) || queue_valid[entry == 0 ? 0 : entry - 1];
      queue_shift[entry] = queue_pop && queue_valid[entry + 1];
      queue_target[entry] = queue_push && (queue_pop ? queue_valid[entry] && !queue_valid[entry + 1]
                                                     : !queue_valid[entry] && previous_valid);
    end
  end

  for (genvar entry = 0; entry < CAPACITY; entry++) begin : gen_queue
    logic  gated_clk;
    quad_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_shift[entry] || queue_target[entry] || reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    if (entry == CAPACITY - 1) begin : gen_last
      always_ff @(posedge gated_clk) begin
        value <= merged;
      end
    end else begin : gen_inner
      always_ff @(posedge gated_clk) begin
        value <= queue_shift[entry] ? queue_entry[entry + 1] : merged;
      end
    end

    assign queue_entry[entry] = value;

    always_ff @(posedge clk) begin
      if (flush) begin
        queue_valid[entry] <= 1'b0;
      end else if (queue_pop) begin
        queue_valid[entry] <= queue_valid[entry + 1] || queue_target[entry];
      end else begin
        queue_valid[entry] <= queue_valid[entry] || queue_target[entry];
      end
    end
  end

  assign quad_valid = queue_valid[0];
  assign quad_texels = queue_entry[0].texels;
  assign quad_fx = queue_entry[0].fx;
  assign quad_fy = queue_entry[0].fy;
  assign quad_sof = queue_entry[0].sof;

  // credits for the fixed path
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign outstanding_next = outstanding + 3'(fire) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (flush) begin
      outstanding <= 3'd0;
      credit_available <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      credit_available <= outstanding_next < 3'(CAPACITY);
    end
  end

endmodule
