`timescale 1ns/1ps

module clock_reset (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output longint cycle
);

  real period_ns = 0.941;
  real ring_period_ns = 5.0;

  // the count is raised just before each rising edge, so a check at an
  // edge reads that edge's number; edges are placed on the grid of the
  // period, because half a period as a delay would be rounded to the time
  // precision at every edge (0.4705 ns runs as 0.471 ns)
  initial begin
    longint half = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cycle = 0;
    forever begin
      half++;
      #(real'(half) * period_ns / 2.0 - $realtime);
      if (!clk) cycle++;
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_period_ns / 3.0);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

endmodule
