module span_setup (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         frame_begin,
  input  logic         config_enable,
  input  logic [10:0]  config_lines,
  input  logic [215:0] config_pose,

  output logic         mesh_read_enable,
  output logic [7:0]   mesh_read_address_even,
  output logic [7:0]   mesh_read_address_odd,
  input  logic [127:0] mesh_read_data_even,
  input  logic [127:0] mesh_read_data_odd,

  output logic         span_valid,
  input  logic         span_ready,
  output logic [31:0]  span_u_start,
  output logic [31:0]  span_v_start,
  output logic [31:0]  span_q_start,
  output logic [31:0]  span_u_end,
  output logic [31:0]  span_v_end,
  output logic [31:0]  span_q_end,
  output logic         span_sof,
  output logic         span_eol
);

  localparam int TREE_ROWS = 17;
  localparam int TREE_WIDTH = 46;
  localparam logic [5:0] LAST_COLUMN = 6'd32;

  typedef logic [TREE_WIDTH-1:0] tree_row_t;
  typedef tree_row_t [TREE_ROWS-1:0] tree_rows_t;

  // sequencing, one end point every 14 cycles
  logic        running;
  logic [10:0] line;
  logic [5:0]  column;
  logic [3:0]  step;
  logic [9:0]  vertex_even;
  logic [9:0]  vertex_odd;
  logic        span_free;
  logic        deliver;
  logic        last_line;
  logic        top_advances;

  assign span_free    = ~span_valid | span_ready;
  assign deliver      = running & step == 4'd13 & span_free & ~frame_begin;
  assign last_line    = line == config_lines - 11'd1;
  assign top_advances = line[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    if (reset | frame_begin) begin
      running     <= ~reset & config_enable & config_lines != '0;
      line        <= '0;
      column      <= '0;
      step        <= '0;
      vertex_even <= '0;
      vertex_odd  <= '0;
    end else if (deliver) begin
      step <= '0;
      if (column == LAST_COLUMN) begin
        running <= ~last_line;
        line    <= line + 11'd1;
        column  <= '0;
        // the row that was on top is left behind: its memory moves to the row after next
        if (top_advances & ~line[5]) begin
          vertex_even <= vertex_even + 10'd1;
        end else begin
          vertex_even <= vertex_even - 10'd32;
        end
        if (top_advances & line[5]) begin
          vertex_odd <= vertex_odd + 10'd1;
        end else begin
          vertex_odd <= vertex_odd - 10'd32;
        end
      end else begin
        column      <= column + 6'd1;
        vertex_even <= vertex_even + 10'd1;
        vertex_odd  <= vertex_odd + 10'd1;
      end
    end else if (running & step != 4'd13) begin
      step <= step + 4'd1;
    end
  end

  assign mesh_read_enable       = running & step == 4'd0;
  assign mesh_read_address_even = vertex_even[9:2];
  assign mesh_read_address_odd  = vertex_odd[9:2];

  // vertex capture, two cycles after the read
  logic [31:0]        lane_even;
  logic [31:0]        lane_odd;
  logic [31:0]        vertex_top;
  logic [31:0]        vertex_bottom;
  logic signed [15:0] top_x;
  logic signed [15:0] top_y;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic               capture_clock;

  assign lane_even     = mesh_read_data_even[32*vertex_even[1:0] +: 32];
  assign lane_odd      = mesh_read_data_odd[32*vertex_odd[1:0] +: 32];
  assign vertex_top    = line[5] ? lane_odd : lane_even;
  assign vertex_bottom = line[5] ? lane_even : lane_odd;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (step == 4'd2 | reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    top_x   <= vertex_top[15:0];
    top_y   <= vertex_top[31:16];
    delta_x <= {vertex_bottom[15], vertex_bottom[15:0]} - {vertex_top[15], vertex_top[15:0]};
    delta_y <= {vertex_bottom[31], vertex_bottom[31:16]} - {vertex_top[31], vertex_top[31:16]};
  end

  // line interpolation, x0 * (32 - f) + x1 * f
  logic signed [20:0] line_x;
  logic signed [20:0] line_y;
  logic signed [5:0]  weight;
  logic               interpolate_clock;

  assign weight = {1'b0, line[4:0]};

  clock_gate u_interpolate_gate (
    .clk         (clk),
    .enable      (step == 4'd3 | reset),
    .test_enable (test_enable),
    .gated_clk   (interpolate_clock)
  );

  always_ff @(posedge interpolate_clock) begin
    line_x <= (top_x <<< 5) + delta_x * weight;
    line_y <= (top_y <<< 5) + delta_y * weight;
  end

  // pose operands, m[i][0] * xl then m[i][1] * yl for each row i
  logic [2:0]         operation;
  logic [1:0]         operation_row;
  logic signed [23:0] operand_pose;
  logic signed [20:0] operand_line;
  logic [1:0]         operand_row;
  logic               operand_first;
  logic               operand_clock;

  assign operation     = 3'(step - 4'd4);
  assign operation_row = operation[2:1];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((step >= 4'd4 & step <= 4'd9) | reset),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_pose  <= config_pose[24*(3*operation_row+operation[0]) +: 24];
    operand_line  <= operation[0] ? line_y : line_x;
    operand_row   <= operation_row;
    operand_first <= ~operation[0];
  end

  // product tree, radix-4 booth on the line coordinate, accumulated in carry-save
  logic [22:0]                booth_digits;
  logic signed [23:0]         bias;
  tree_rows_t                 pose_rows;
  logic [1:0][TREE_WIDTH-1:0] pose_product;
  logic [TREE_WIDTH-1:0]      accumulator_sum;
  logic [TREE_WIDTH-1:0]      accumulator_carry;
  logic                       accumulator_clock;

  assign booth_digits = {operand_line[20], operand_line, 1'b0};
  assign bias         = config_pose[24*(3*operand_row+2) +: 24];

  always_comb begin
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        negative;
    logic [24:0] magnitude;
    logic [24:0] selected;
    tree_row_t   correction;
    correction = '0;
    for (int digit = 0; digit < 11; digit++) begin
      triple    = booth_digits[2*digit +: 3];
      one       = triple[1] ^ triple[0];
      two       = triple == 3'b011 || triple == 3'b100;
      negative  = triple[2] & ~(triple[1] & triple[0]);
      magnitude = one ? {operand_pose[23], operand_pose} : two ? {operand_pose, 1'b0} : '0;
      selected  = magnitude ^ {25{negative}};
      pose_rows[digit] = TREE_WIDTH'({~selected[24], selected[23:0]}) << (2 * digit);
      correction = correction - (TREE_WIDTH'(1) << (24 + 2 * digit));
      correction[2*digit] = negative;
    end
    pose_rows[11] = correction;
    if (operand_first) begin
      pose_rows[12] = TREE_WIDTH'(bias) << 9;
      pose_rows[13] = '0;
    end else begin
      pose_rows[12] = accumulator_sum;
      pose_rows[13] = accumulator_carry;
    end
    for (int row = 14; row < TREE_ROWS; row++) begin
      pose_rows[row] = '0;
    end
  end

  carry_save_tree #(
    .WIDTH (TREE_WIDTH)
  ) u_pose_tree (
    .rows  (pose_rows),
    .sum   (pose_product[0]),
    .carry (pose_product[1])
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((step >= 4'd5 & step <= 4'd10) | reset),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator_sum   <= pose_product[0];
    accumulator_carry <= pose_product[1];
  end

  // sum >>> 13, bits 36:13 and the carry out of bits 12:0
  logic        adder_low_carry;
  logic [23:0] adder_middle;
  logic        adder_middle_carry;
  logic [8:0]  adder_high_sum;
  logic [8:0]  adder_high_carry;
  logic        adder_clock;

  clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (step == 4'd7 | step == 4'd9 | step == 4'd11 | reset),
    .test_enable (test_enable),
    .gated_clk   (adder_clock)
  );

  always_ff @(posedge adder_clock) begin
    adder_low_carry <= accumulator_sum[12:0] > ~accumulator_carry[12:0];
    {adder_middle_carry, adder_middle} <= {1'b0, accumulator_sum[36:13]} + {1'b0, accumulator_carry[36:13]};
    adder_high_sum   <= accumulator_sum[45:37];
    adder_high_carry <= accumulator_carry[45:37];
  end

  // sat32 into the end point
  logic [23:0]      point_middle;
  logic             point_high_in;
  logic [8:0]       point_high;
  logic [31:0]      point_value;
  logic [2:0][31:0] point;
  logic [2:0]       point_clock;

  always_comb begin
    point_middle  = adder_middle + 24'(adder_low_carry);
    point_high_in = adder_middle_carry | (adder_low_carry & (&adder_middle));
    point_high    = adder_high_sum + adder_high_carry + 9'(point_high_in);
    if (point_high[8] == point_high[7]) begin
      point_value = {point_high[7:0], point_middle};
    end else begin
      point_value = {point_high[8], {31{~point_high[8]}}};
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_point
    clock_gate u_point_gate (
      .clk         (clk),
      .enable      (step == 4'(8 + 2 * channel) | reset),
      .test_enable (test_enable),
      .gated_clk   (point_clock[channel])
    );

    logic [31:0] value;

    always_ff @(posedge point_clock[channel]) begin
      value <= point_value;
    end

    assign point[channel] = value;
  end

  // span record, start taken from the previous end
  logic [2:0][31:0] span_start;
  logic [2:0][31:0] span_end;
  logic             span_clock;

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (deliver | reset),
    .test_enable (test_enable),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span_start <= span_end;
    span_end   <= point;
    span_sof   <= line == '0 & column == 6'd1;
    span_eol   <= column == LAST_COLUMN;
  end

  always_ff @(posedge clk) begin
    if (reset | frame_begin) begin
      span_valid <= 1'b0;
    end else if (deliver & column != '0) begin
      span_valid <= 1'b1;
    end else if (span_ready) begin
      span_valid <= 1'b0;
    end
  end

  assign {span_q_start, span_v_start, span_u_start} = span_start;
  assign {span_q_end, span_v_end, span_u_end}       = span_end;

endmodule
