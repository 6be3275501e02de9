module layer_context (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         frame_start,
  input  logic         commit_request,
  output logic         commit_acknowledge,

  input  logic         shadow_enable,
  input  logic [3:0]   shadow_guard,
  input  logic [10:0]  shadow_first_row,
  input  logic [10:0]  shadow_last_row,
  input  logic [10:0]  shadow_lines,
  input  logic [215:0] shadow_pose,

  output logic         config_enable,
  output logic [3:0]   config_guard,
  output logic [10:0]  config_first_row,
  output logic [10:0]  config_last_row,
  output logic [10:0]  config_lines,
  output logic [215:0] config_pose,
  output logic         frame_starting,
  output logic         frame_begin
);

  // frame start edge
  logic frame_start_sample;
  logic frame_start_previous;
  logic frame_edge;

  // a strobe already high at the last reset edge counts as held, not as an edge
  always_ff @(posedge clk) begin
    frame_start_sample <= frame_start;
    frame_start_previous <= frame_start_sample || reset;
  end

  assign frame_edge = frame_start_sample && !frame_start_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= frame_edge;
    end
  end

  // covers the cycle of the captured edge, which holds the credit sampled next
  assign frame_starting = (frame_edge && !reset) || frame_begin;

  // copy of the shadows
  logic load;
  logic active_clk;

  assign load = frame_edge && commit_request;
  assign commit_acknowledge = load && !reset;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      config_enable <= 1'b0;
      config_guard <= '0;
      config_first_row <= '0;
      config_last_row <= '0;
      config_lines <= '0;
      config_pose <= '0;
    end else begin
      config_enable <= shadow_enable;
      config_guard <= shadow_guard;
      config_first_row <= shadow_first_row;
      config_last_row <= shadow_last_row;
      config_lines <= shadow_lines;
      config_pose <= shadow_pose;
    end
  end

endmodule
