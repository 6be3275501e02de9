module perspective (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        frame_begin,

  input  logic        span_valid,
  output logic        span_ready,
  input  logic [31:0] span_u_start,
  input  logic [31:0] span_v_start,
  input  logic [31:0] span_q_start,
  input  logic [31:0] span_u_end,
  input  logic [31:0] span_v_end,
  input  logic [31:0] span_q_end,
  input  logic        span_sof,
  input  logic        span_eol,

  output logic        coord_valid,
  input  logic        coord_ready,
  output logic [15:0] coord_x,
  output logic [15:0] coord_y,
  output logic [7:0]  coord_fx,
  output logic [7:0]  coord_fy,
  output logic        coord_inside,
  output logic        coord_sof,
  output logic        coord_eol
);

  localparam int STAGES = 11;
  localparam int TREE_ROWS = 17;
  localparam int TREE_WIDTH = 56;

  typedef logic [TREE_WIDTH-1:0] tree_row_t;
  typedef tree_row_t [TREE_ROWS-1:0] tree_rows_t;

  // seed table, every entry has bit 15 set
  function automatic logic [4095:0] seed_table();
    logic [4095:0] entries;
    for (int index = 0; index < 256; index++) begin
      entries[16*index +: 16] = 16'((1 << 25) / (513 + 2 * index));
    end
    return entries;
  endfunction

  localparam logic [4095:0] SEED = seed_table();

  // stall control
  logic                advance;
  logic [STAGES:1]     stage_valid;
  logic                stage_enable;
  logic [STAGES:1]     stage_clock;

  assign stage_enable = advance | reset;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // span buffer
  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_LOADED,
    BUFFER_LOW,
    BUFFER_READY
  } buffer_state_t;

  buffer_state_t    buffer_state;
  logic [2:0][31:0] buffer_start;
  logic [2:0][18:0] buffer_end_low;
  logic [2:0][13:0] buffer_end_high;
  logic [2:0]       buffer_borrow;
  logic             buffer_sof;
  logic             buffer_eol;
  logic             span_accept;
  logic             buffer_convert;
  logic             buffer_start_clock;
  logic             buffer_end_clock;
  logic [2:0][31:0] span_start;
  logic [2:0][31:0] span_end;
  logic [2:0][18:0] difference_low;
  logic [2:0]       difference_borrow;
  logic [2:0][13:0] difference_high;

  assign span_ready     = buffer_state == BUFFER_EMPTY;
  assign span_accept    = span_valid & span_ready & ~frame_begin;
  assign buffer_convert = buffer_state == BUFFER_LOADED || buffer_state == BUFFER_LOW;
  assign span_start     = {span_q_start, span_v_start, span_u_start};
  assign span_end       = {span_q_end, span_v_end, span_u_end};

  clock_gate u_buffer_start_gate (
    .clk         (clk),
    .enable      (span_accept | reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_start_clock)
  );

  clock_gate u_buffer_end_gate (
    .clk         (clk),
    .enable      (span_accept | buffer_convert | reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_end_clock)
  );

  // step in two halves of the 33-bit difference
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      {difference_borrow[channel], difference_low[channel]} =
        {1'b0, buffer_end_low[channel]} - {1'b0, buffer_start[channel][18:0]};
      difference_high[channel] = buffer_end_high[channel]
                               - {buffer_start[channel][31], buffer_start[channel][31:19]}
                               - 14'(buffer_borrow[channel]);
    end
  end

  always_ff @(posedge buffer_start_clock) begin
    if (span_accept) begin
      buffer_start <= span_start;
      buffer_sof   <= span_sof;
      buffer_eol   <= span_eol;
    end
  end

  always_ff @(posedge buffer_end_clock) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (span_accept) begin
        buffer_end_low[channel]  <= span_end[channel][18:0];
        buffer_end_high[channel] <= {span_end[channel][31], span_end[channel][31:19]};
      end else if (buffer_state == BUFFER_LOADED) begin
        buffer_end_low[channel] <= difference_low[channel];
        buffer_borrow[channel]  <= difference_borrow[channel];
      end else begin
        buffer_end_high[channel] <= difference_high[channel];
      end
    end
  end

  // stepper
  logic             stepper_active;
  logic [4:0]       stepper_count;
  logic             stepper_eol;
  logic [2:0][18:0] step_low;
  logic [2:0][13:0] step_high;
  logic             issue_first;
  logic             issue;
  logic             step_clock;

  assign issue_first = advance & ~stepper_active & buffer_state == BUFFER_READY;
  assign issue       = issue_first | (advance & stepper_active);

  always_ff @(posedge clk) begin
    if (reset | frame_begin) begin
      buffer_state <= BUFFER_EMPTY;
    end else begin
      case (buffer_state)
        BUFFER_EMPTY:  if (span_accept) buffer_state <= BUFFER_LOADED;
        BUFFER_LOADED: buffer_state <= BUFFER_LOW;
        BUFFER_LOW:    buffer_state <= BUFFER_READY;
        BUFFER_READY:  if (issue_first) buffer_state <= BUFFER_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | frame_begin) begin
      stepper_active <= 1'b0;
      stepper_count  <= '0;
    end else if (issue) begin
      stepper_active <= ~(stepper_active & stepper_count == 5'd31);
      stepper_count  <= stepper_count + 5'd1;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (issue_first | reset),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_low    <= buffer_end_low;
    step_high   <= buffer_end_high;
    stepper_eol <= buffer_eol;
  end

  // stage 1: low 19 bits of 32 * start + i * difference
  logic [2:0][18:0] stage1_low;
  logic [2:0]       stage1_carry;
  logic [2:0][17:0] stage1_high;
  logic             stage1_first;
  logic             stage1_sof;
  logic             stage1_eol;

  always_ff @(posedge stage_clock[1]) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (stepper_active) begin
        {stage1_carry[channel], stage1_low[channel]} <= {1'b0, stage1_low[channel]} + {1'b0, step_low[channel]};
        stage1_high[channel] <= {{4{step_high[channel][13]}}, step_high[channel]};
      end else begin
        stage1_low[channel]   <= {buffer_start[channel][13:0], 5'b0};
        stage1_carry[channel] <= 1'b0;
        stage1_high[channel]  <= buffer_start[channel][31:14];
      end
    end
    stage1_first <= ~stepper_active;
    stage1_sof   <= ~stepper_active & buffer_sof;
    stage1_eol   <= stepper_active & stepper_eol & stepper_count == 5'd31;
  end

  // stage 2: high 18 bits, giving U, V and Q
  // the high half also moves on bubbles; a bubble is always followed by the first pixel of a span, which reloads it
  logic [2:0][31:0] stage2_value;
  logic             stage2_sof;
  logic             stage2_eol;

  always_ff @(posedge stage_clock[2]) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (stage1_first) begin
        stage2_value[channel][31:14] <= stage1_high[channel];
      end else begin
        stage2_value[channel][31:14] <= stage2_value[channel][31:14] + stage1_high[channel]
                                      + 18'(stage1_carry[channel]);
      end
      stage2_value[channel][13:0] <= stage1_low[channel][18:5];
    end
    stage2_sof <= stage1_sof;
    stage2_eol <= stage1_eol;
  end

  // stage 3: outside test and normalization of Q
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;
  logic [31:0] stage3_u;
  logic [31:0] stage3_v;
  logic [22:0] stage3_mantissa;
  logic [4:0]  stage3_position;
  logic        stage3_inside;
  logic        stage3_sof;
  logic        stage3_eol;

  always_comb begin
    normalized    = stage2_value[2];
    leading_zeros = '0;
    for (int level = 4; level >= 0; level--) begin
      if ((normalized >> (32 - (1 << level))) == '0) begin
        normalized           = normalized << (1 << level);
        leading_zeros[level] = 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    stage3_u        <= stage2_value[0];
    stage3_v        <= stage2_value[1];
    stage3_mantissa <= normalized[30:8];
    stage3_position <= ~leading_zeros;
    stage3_inside   <= ~stage2_value[2][31] & stage2_value[2] != '0;
    stage3_sof      <= stage2_sof;
    stage3_eol      <= stage2_eol;
  end

  // stage 4: seed
  logic [31:0] stage4_u;
  logic [31:0] stage4_v;
  logic [22:0] stage4_mantissa;
  logic [14:0] stage4_seed;
  logic [4:0]  stage4_position;
  logic        stage4_inside;
  logic        stage4_sof;
  logic        stage4_eol;

  always_ff @(posedge stage_clock[4]) begin
    stage4_u        <= stage3_u;
    stage4_v        <= stage3_v;
    stage4_mantissa <= stage3_mantissa;
    stage4_seed     <= SEED[16*stage3_mantissa[22:15] +: 15];
    stage4_position <= stage3_position;
    stage4_inside   <= stage3_inside;
    stage4_sof      <= stage3_sof;
    stage4_eol      <= stage3_eol;
  end

  // stage 5: mantissa times seed, carry-save
  tree_rows_t  seed_rows;
  logic [1:0][TREE_WIDTH-1:0] seed_product;
  logic [39:0] stage5_sum;
  logic [39:0] stage5_carry;
  logic [31:0] stage5_u;
  logic [31:0] stage5_v;
  logic [14:0] stage5_seed;
  logic [4:0]  stage5_position;
  logic        stage5_inside;
  logic        stage5_sof;
  logic        stage5_eol;

  always_comb begin
    logic [15:0] seed;
    seed = {1'b1, stage4_seed};
    for (int row = 0; row < TREE_ROWS; row++) begin
      seed_rows[row] = '0;
    end
    for (int row = 0; row < 16; row++) begin
      seed_rows[row] = seed[row] ? TREE_WIDTH'({1'b1, stage4_mantissa}) << row : '0;
    end
  end

  carry_save_tree #(
    .WIDTH (TREE_WIDTH)
  ) u_seed_tree (
    .rows  (seed_rows),
    .sum   (seed_product[0]),
    .carry (seed_product[1])
  );

  always_ff @(posedge stage_clock[5]) begin
    stage5_sum      <= seed_product[0][39:0];
    stage5_carry    <= seed_product[1][39:0];
    stage5_u        <= stage4_u;
    stage5_v        <= stage4_v;
    stage5_seed     <= stage4_seed;
    stage5_position <= stage4_position;
    stage5_inside   <= stage4_inside;
    stage5_sof      <= stage4_sof;
    stage5_eol      <= stage4_eol;
  end

  // stage 6: error term e = (2^40 - t) >> 16, kept as sum + correction
  logic [15:0] error_low;
  logic        error_low_carry;
  logic [23:0] stage6_error;
  logic [1:0]  stage6_correction;
  logic [31:0] stage6_u;
  logic [31:0] stage6_v;
  logic [14:0] stage6_seed;
  logic [4:0]  stage6_position;
  logic        stage6_inside;
  logic        stage6_sof;
  logic        stage6_eol;

  assign {error_low_carry, error_low} = {1'b0, stage5_sum[15:0]} + {1'b0, stage5_carry[15:0]};

  // e = ~sum + ~carry + 2 - carry out of the low half - (low half != 0)
  always_ff @(posedge stage_clock[6]) begin
    stage6_error      <= ~stage5_sum[39:16] + ~stage5_carry[39:16];
    stage6_correction <= 2'd2 - 2'(error_low_carry) - 2'(error_low != '0);
    stage6_u          <= stage5_u;
    stage6_v          <= stage5_v;
    stage6_seed       <= stage5_seed;
    stage6_position   <= stage5_position;
    stage6_inside     <= stage5_inside;
    stage6_sof        <= stage5_sof;
    stage6_eol        <= stage5_eol;
  end

  // stage 7: seed times e, carry-save, with the correction as one more row
  tree_rows_t  newton_rows;
  logic [1:0][TREE_WIDTH-1:0] newton_product;
  logic [38:0] stage7_sum;
  logic [38:0] stage7_carry;
  logic [31:0] stage7_u;
  logic [31:0] stage7_v;
  logic [4:0]  stage7_position;
  logic        stage7_inside;
  logic        stage7_sof;
  logic        stage7_eol;

  always_comb begin
    logic [15:0] seed;
    seed = {1'b1, stage6_seed};
    for (int row = 0; row < 16; row++) begin
      newton_rows[row] = seed[row] ? TREE_WIDTH'(stage6_error) << row : '0;
    end
    newton_rows[16] = TREE_WIDTH'(seed) << stage6_correction[1];
    if (stage6_correction == 2'd0) begin
      newton_rows[16] = '0;
    end
  end

  carry_save_tree #(
    .WIDTH (TREE_WIDTH)
  ) u_newton_tree (
    .rows  (newton_rows),
    .sum   (newton_product[0]),
    .carry (newton_product[1])
  );

  always_ff @(posedge stage_clock[7]) begin
    stage7_sum      <= newton_product[0][38:0];
    stage7_carry    <= newton_product[1][38:0];
    stage7_u        <= stage6_u;
    stage7_v        <= stage6_v;
    stage7_position <= stage6_position;
    stage7_inside   <= stage6_inside;
    stage7_sof      <= stage6_sof;
    stage7_eol      <= stage6_eol;
  end

  // stage 8: r1 = (r0 * e) >> 15, as reciprocal + low carry
  logic        reciprocal_low_carry;
  logic [23:0] stage8_reciprocal;
  logic        stage8_carry;
  logic [31:0] stage8_u;
  logic [31:0] stage8_v;
  logic [4:0]  stage8_position;
  logic        stage8_inside;
  logic        stage8_sof;
  logic        stage8_eol;

  // carry out of the low half
  assign reciprocal_low_carry = stage7_sum[14:0] > ~stage7_carry[14:0];

  always_ff @(posedge stage_clock[8]) begin
    stage8_reciprocal <= stage7_sum[38:15] + stage7_carry[38:15];
    stage8_carry      <= reciprocal_low_carry;
    stage8_u          <= stage7_u;
    stage8_v          <= stage7_v;
    stage8_position   <= stage7_position;
    stage8_inside     <= stage7_inside;
    stage8_sof        <= stage7_sof;
    stage8_eol        <= stage7_eol;
  end

  // stage 9: U and V times r1, radix-4 booth on r1, carry-save
  logic [26:0] booth_digits;
  tree_rows_t  coordinate_rows [2];
  logic [1:0][TREE_WIDTH-1:0] coordinate_product [2];
  logic [1:0][31:0] multiplicand;
  logic [1:0][TREE_WIDTH-1:0] stage9_sum;
  logic [1:0][TREE_WIDTH-1:0] stage9_carry;
  logic [4:0]  stage9_position;
  logic        stage9_inside;
  logic        stage9_sof;
  logic        stage9_eol;

  // the low carry of r1 enters as bit -1 of the recoding, which adds it exactly
  assign booth_digits = {2'b00, stage8_reciprocal, stage8_carry};
  assign multiplicand = {stage8_v, stage8_u};

  always_comb begin
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        negative;
    logic [32:0] magnitude;
    logic [32:0] selected;
    tree_row_t   correction;
    for (int channel = 0; channel < 2; channel++) begin
      correction = '0;
      for (int digit = 0; digit < 13; digit++) begin
        triple    = booth_digits[2*digit +: 3];
        one       = triple[1] ^ triple[0];
        two       = triple == 3'b011 || triple == 3'b100;
        negative  = triple[2] & ~(triple[1] & triple[0]);
        magnitude = one ? {multiplicand[channel][31], multiplicand[channel]}
                  : two ? {multiplicand[channel], 1'b0} : '0;
        selected  = magnitude ^ {33{negative}};
        coordinate_rows[channel][digit] = TREE_WIDTH'({~selected[32], selected[31:0]}) << (2 * digit);
        correction = correction - (TREE_WIDTH'(1) << (32 + 2 * digit));
        correction[2*digit] = negative;
      end
      coordinate_rows[channel][13] = correction;
      for (int row = 14; row < TREE_ROWS; row++) begin
        coordinate_rows[channel][row] = '0;
      end
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_coordinate_tree
    carry_save_tree #(
      .WIDTH (TREE_WIDTH)
    ) u_tree (
      .rows  (coordinate_rows[channel]),
      .sum   (coordinate_product[channel][0]),
      .carry (coordinate_product[channel][1])
    );
  end

  always_ff @(posedge stage_clock[9]) begin
    for (int channel = 0; channel < 2; channel++) begin
      stage9_sum[channel]   <= coordinate_product[channel][0];
      stage9_carry[channel] <= coordinate_product[channel][1];
    end
    stage9_position <= stage8_position;
    stage9_inside   <= stage8_inside;
    stage9_sof      <= stage8_sof;
    stage9_eol      <= stage8_eol;
  end

  // stage 10: product bits 39:16 and the carry out of bits 15:0
  logic [1:0]       product_low_carry;
  logic [1:0][23:0] stage10_middle;
  logic [1:0]       stage10_middle_carry;
  logic [1:0]       stage10_low_carry;
  logic [1:0][15:0] stage10_high_sum;
  logic [1:0][15:0] stage10_high_carry;
  logic [4:0]       stage10_position;
  logic             stage10_inside;
  logic             stage10_sof;
  logic             stage10_eol;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      product_low_carry[channel] = stage9_sum[channel][15:0] > ~stage9_carry[channel][15:0];
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    for (int channel = 0; channel < 2; channel++) begin
      {stage10_middle_carry[channel], stage10_middle[channel]} <=
        {1'b0, stage9_sum[channel][39:16]} + {1'b0, stage9_carry[channel][39:16]};
      stage10_low_carry[channel]  <= product_low_carry[channel];
      stage10_high_sum[channel]   <= stage9_sum[channel][55:40];
      stage10_high_carry[channel] <= stage9_carry[channel][55:40];
    end
    stage10_position <= stage9_position;
    stage10_inside   <= stage9_inside;
    stage10_sof      <= stage9_sof;
    stage10_eol      <= stage9_eol;
  end

  // stage 11: product >>> 16 complete, shift by position & 24
  logic [1:0][39:0] shifted_product;
  logic [1:0][39:0] stage11_coarse;
  logic [2:0]       stage11_position;
  logic             stage11_inside;
  logic             stage11_sof;
  logic             stage11_eol;

  always_comb begin
    logic [23:0] middle;
    logic [15:0] high;
    logic        high_carry;
    for (int channel = 0; channel < 2; channel++) begin
      middle     = stage10_middle[channel] + 24'(stage10_low_carry[channel]);
      high_carry = stage10_middle_carry[channel] | (stage10_low_carry[channel] & (&stage10_middle[channel]));
      high       = stage10_high_sum[channel] + stage10_high_carry[channel] + 16'(high_carry);
      shifted_product[channel] = 40'($signed({high, middle}) >>> {stage10_position[4:3], 3'b000});
    end
  end

  always_ff @(posedge stage_clock[11]) begin
    stage11_coarse   <= shifted_product;
    stage11_position <= stage10_position[2:0];
    stage11_inside   <= stage10_inside;
    stage11_sof      <= stage10_sof;
    stage11_eol      <= stage10_eol;
  end

  // fine shift and sat24
  logic [1:0][23:0] texel;

  always_comb begin
    logic [39:0] fine;
    for (int channel = 0; channel < 2; channel++) begin
      fine = 40'($signed(stage11_coarse[channel]) >>> stage11_position);
      if (fine[39:23] == '0 || fine[39:23] == '1) begin
        texel[channel] = fine[23:0];
      end else begin
        texel[channel] = {fine[39], {23{~fine[39]}}};
      end
    end
  end

  // output register and skid entry
  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic        visible;
    logic        sof;
    logic        eol;
  } coordinate_t;

  coordinate_t incoming;
  coordinate_t head;
  coordinate_t skid;
  logic        head_valid;
  logic        skid_valid;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        head_clock;
  logic        skid_clock;

  assign incoming = '{
    x:      texel[0][23:8],
    y:      texel[1][23:8],
    fx:     texel[0][7:0],
    fy:     texel[1][7:0],
    visible: stage11_inside,
    sof:    stage11_sof,
    eol:    stage11_eol
  };

  assign push            = advance & stage_valid[STAGES];
  assign pop             = head_valid & coord_ready;
  assign head_load       = (skid_valid & pop) | (push & (~head_valid | pop));
  assign skid_load       = push & head_valid & (skid_valid | ~pop);
  assign skid_valid_next = (skid_valid & ~pop) | skid_load;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid <= incoming;
  end

  // the pipeline moves only while the skid entry will be free, so the stall is a register
  always_ff @(posedge clk) begin
    if (reset | frame_begin) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      advance     <= 1'b1;
      stage_valid <= '0;
    end else begin
      head_valid <= skid_valid | push | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
      advance    <= ~skid_valid_next;
      if (advance) begin
        stage_valid <= {stage_valid[STAGES-1:1], issue};
      end
    end
  end

  assign coord_valid  = head_valid;
  assign coord_x      = head.x;
  assign coord_y      = head.y;
  assign coord_fx     = head.fx;
  assign coord_fy     = head.fy;
  assign coord_inside = head.visible;
  assign coord_sof    = head.sof;
  assign coord_eol    = head.eol;

endmodule
