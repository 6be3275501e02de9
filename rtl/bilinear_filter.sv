module bilinear_filter (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         frame_begin,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [127:0] quad_texels,
  input  logic [7:0]   quad_fx,
  input  logic [7:0]   quad_fy,
  input  logic         quad_sof,

  output logic         filtered_valid,
  input  logic         filtered_ready,
  output logic [31:0]  filtered_pixel,
  output logic         filtered_sof
);

  // a + (((b - a) * f + 128) >>> 8), given a and the difference b - a
  function automatic logic [7:0] lerp(input logic [7:0] start, input logic signed [8:0] difference,
                                      input logic [7:0] weight);
    logic signed [17:0] product;
    logic signed [17:0] total;
    product = difference * $signed({1'b0, weight});
    total = $signed({2'b00, start, 8'h80}) + product;
    return total[15:8];
  endfunction

  logic [3:0] valid;
  logic [3:0] advance;

  // stall control
  always_comb begin
    advance[3] = !valid[3] || filtered_ready;
    advance[2] = !valid[2] || advance[3];
    advance[1] = !valid[1] || advance[2];
    advance[0] = !valid[0] || advance[1];
  end

  assign quad_ready = advance[0];

  always_ff @(posedge clk) begin
    if (reset || frame_begin) begin
      valid <= '0;
    end else begin
      if (advance[0]) begin
        valid[0] <= quad_valid;
      end
      for (int stage = 1; stage < 4; stage++) begin
        if (advance[stage]) begin
          valid[stage] <= valid[stage-1];
        end
      end
    end
  end

  logic [3:0] stage_clk;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      ((advance[0] && quad_valid) || reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[0])
  );

  for (genvar stage = 1; stage < 4; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance[stage] && valid[stage-1]) || reset),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // horizontal differences
  logic [7:0]        top_left [4];
  logic [7:0]        bottom_left [4];
  logic signed [8:0] top_difference [4];
  logic signed [8:0] bottom_difference [4];
  logic [7:0]        fx_first;
  logic [7:0]        fy_first;
  logic              sof_first;

  always_ff @(posedge stage_clk[0]) begin
    for (int channel = 0; channel < 4; channel++) begin
      top_left[channel] <= quad_texels[8*channel +: 8];
      bottom_left[channel] <= quad_texels[64 + 8*channel +: 8];
      top_difference[channel] <= $signed({1'b0, quad_texels[32 + 8*channel +: 8]})
                                 - $signed({1'b0, quad_texels[8*channel +: 8]});
      bottom_difference[channel] <= $signed({1'b0, quad_texels[96 + 8*channel +: 8]})
                                    - $signed({1'b0, quad_texels[64 + 8*channel +: 8]});
    end
    fx_first <= quad_fx;
    fy_first <= quad_fy;
    sof_first <= quad_sof;
  end

  // horizontal lerps
  logic [7:0] top [4];
  logic [7:0] bottom [4];
  logic [7:0] fy_second;
  logic       sof_second;

  always_ff @(posedge stage_clk[1]) begin
    for (int channel = 0; channel < 4; channel++) begin
      top[channel] <= lerp(top_left[channel], top_difference[channel], fx_first);
      bottom[channel] <= lerp(bottom_left[channel], bottom_difference[channel], fx_first);
    end
    fy_second <= fy_first;
    sof_second <= sof_first;
  end

  // vertical difference
  logic [7:0]        upper [4];
  logic signed [8:0] vertical_difference [4];
  logic [7:0]        fy_third;
  logic              sof_third;

  always_ff @(posedge stage_clk[2]) begin
    for (int channel = 0; channel < 4; channel++) begin
      upper[channel] <= top[channel];
      vertical_difference[channel] <= $signed({1'b0, bottom[channel]}) - $signed({1'b0, top[channel]});
    end
    fy_third <= fy_second;
    sof_third <= sof_second;
  end

  // vertical lerp
  logic [31:0] pixel;
  logic        sof_fourth;

  always_ff @(posedge stage_clk[3]) begin
    for (int channel = 0; channel < 4; channel++) begin
      pixel[8*channel +: 8] <= lerp(upper[channel], vertical_difference[channel], fy_third);
    end
    sof_fourth <= sof_third;
  end

  assign filtered_valid = valid[3];
  assign filtered_pixel = pixel;
  assign filtered_sof = sof_fourth;

endmodule
