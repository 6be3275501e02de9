`timescale 1ns/1ps

package reset_check_pkg;
  bit gates_checked;
  int gate_errors;
endpackage

// every clock gate's enable must be known at the rising edge once both domains were reset
module reset_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  import reset_check_pkg::*;

  always @(posedge clk) begin
    if (gates_checked && $isunknown(enable | test_enable)) begin
      gate_errors++;
      if (gate_errors <= 10) $error("clock gate %m: enable unknown");
    end
  end
endmodule

module reset_tb;
  import reset_check_pkg::*;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         frame_start = 1'b0;
  logic [31:0]  chain_in_data = 'x;
  logic         chain_in_valid = 1'b0;
  logic         chain_in_ready;
  logic         chain_in_sof = 1'b0;
  logic         chain_in_eol = 1'b0;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_ready = 1'b0;
  logic         chain_out_sof;
  logic         chain_out_eol;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [127:0] row_tdata = 'x;
  logic         row_tvalid = 1'b0;
  logic         row_tready;
  logic         row_tlast = 1'b0;
  logic         row_tuser = 1'b0;
  logic         row_credit;
  logic         row_restart;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  sulafat_comp dut (.*);

  always #0.5 clk = !clk;
  initial begin
    #0.37;
    forever #2.5 ring_clk = !ring_clk;
  end

  // port checks
  // A domain's outputs are judged from the first release of its reset after at least four edges
  // low. Before that the domain may hold x, and inside the reset only the outputs that the
  // interface holds low are judged.
  bit core_checked;
  bit ring_checked;
  int core_low_edges;
  int ring_low_edges;
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $error("%s at %0t", text, $time);
  endtask

  always @(posedge clk) begin
    if (rst_n && core_low_edges >= 4) core_checked = 1'b1;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_low_edges >= 4) ring_checked = 1'b1;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(chain_in_ready)) fail("chain_in_ready unknown");
      if ($isunknown(chain_out_valid)) fail("chain_out_valid unknown");
      if ($isunknown(chain_out_sof)) fail("chain_out_sof unknown");
      if ($isunknown(chain_out_eol)) fail("chain_out_eol unknown");
      if ($isunknown(row_tready)) fail("row_tready unknown");
      if ($isunknown(row_credit)) fail("row_credit unknown");
      if ($isunknown(row_restart)) fail("row_restart unknown");
      if (chain_out_valid === 1'b1 && $isunknown(chain_out_data)) fail("chain_out_data unknown while valid");
    end
    if (core_low_edges >= 4 && (chain_in_ready !== 1'b0 || row_tready !== 1'b0 || row_credit !== 1'b0
                                || row_restart !== 1'b0 || chain_out_valid !== 1'b0)) begin
      fail("core outputs not low in reset");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (ring_low_edges >= 4 && ring_out_valid !== 1'b0) fail("ring_out_valid not low in reset");
  end

  // activity seen, so that a quiet block cannot pass
  int pixels_out;
  int credits;
  int restarts;
  int ring_bytes;

  always @(posedge clk) begin
    if (chain_out_valid === 1'b1 && chain_out_ready === 1'b1) pixels_out++;
    if (row_credit === 1'b1) credits++;
    if (row_restart === 1'b1) restarts++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_bytes++;
  end

  // resets
  task automatic core_reset_pulse();
    @(negedge clk) rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // ring packets
  task automatic ring_packet(input byte unsigned bytes[]);
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (9) @(negedge ring_clk);
  endtask

  task automatic register_write(input byte unsigned address, input logic [31:0] value);
    ring_packet('{8'd0, 8'h01, address, value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  // a disabled layer, rows 0 to 15, one line and an identity pose, then a commit
  task automatic ring_traffic();
    byte unsigned mesh[];
    register_write(8'h00, 32'h0000_0200);
    register_write(8'h01, 32'h000f_0000);
    register_write(8'h02, 32'h0000_0001);
    for (int entry = 0; entry < 9; entry++) begin
      register_write(8'h08 + entry, (entry % 4 == 0) ? 32'h0010_0000 : 32'h0);
    end
    mesh = new[20];
    foreach (mesh[i]) mesh[i] = 8'(i);
    mesh[0] = 8'd0;
    mesh[1] = 8'h03;
    mesh[2] = 8'd0;
    mesh[3] = 8'd0;
    ring_packet(mesh);
    ring_packet('{8'd0, 8'h02, 8'h20, 8'd0, 8'd0, 8'd0, 8'd0});
    ring_packet('{8'd0, 8'h04, 8'd0});
    ring_packet('{8'd1, 8'h09, 8'd0});
  endtask

  // core traffic: a frame start, one texel row and upstream pixels into a stalling sink
  task automatic core_traffic();
    repeat (4) @(negedge clk);
    frame_start = 1'b1;
    repeat (2) @(negedge clk);
    frame_start = 1'b0;
    fork
      begin
        int beat = 0;
        @(negedge clk);
        row_tvalid = 1'b1;
        row_tuser = 1'b1;
        row_tdata = {4{32'h8040_2010}};
        while (beat < 256) begin
          @(posedge clk);
          if (row_tready === 1'b1) beat++;
          @(negedge clk);
          row_tuser = 1'b0;
          row_tlast = beat == 255;
          row_tdata = {4{32'(beat)}};
        end
        row_tvalid = 1'b0;
        row_tlast = 1'b0;
        row_tdata = 'x;
      end
      begin
        int pixel = 0;
        @(negedge clk);
        chain_in_valid = 1'b1;
        chain_in_sof = 1'b1;
        chain_in_data = 32'hff00_00ff;
        while (pixel < 96) begin
          @(posedge clk);
          if (chain_in_ready === 1'b1) pixel++;
          @(negedge clk);
          chain_in_sof = 1'b0;
          chain_in_eol = pixel == 95;
          chain_in_data = 32'(pixel * 32'h0101_0101);
        end
        chain_in_valid = 1'b0;
        chain_in_eol = 1'b0;
        chain_in_data = 'x;
      end
      begin
        repeat (600) begin
          @(negedge clk);
          chain_out_ready = $urandom_range(0, 3) != 0;
        end
      end
    join
    chain_out_ready = 1'b1;
    repeat (50) @(negedge clk);
  endtask

  task automatic traffic();
    ring_traffic();
    repeat (20) @(negedge clk);
    core_traffic();
  endtask

  // orders
  string order;
  initial begin
    if (!$value$plusargs("order=%s", order)) order = "both";
    $display("reset order %s", order);
    case (order)
      "both": begin
        both_reset_pulse();
        gates_checked = 1'b1;
        repeat (200) @(negedge clk);
        traffic();
        core_reset_pulse();
        repeat (200) @(negedge clk);
        traffic();
        ring_reset_pulse();
        repeat (200) @(negedge clk);
        traffic();
      end
      "core_first": begin
        core_reset_pulse();
        repeat (400) @(negedge clk);
        ring_reset_pulse();
        gates_checked = 1'b1;
        repeat (200) @(negedge clk);
        traffic();
      end
      "ring_first": begin
        ring_reset_pulse();
        repeat (100) @(negedge clk);
        ring_packet('{8'd3, 8'h01, 8'h00, 8'd0, 8'd0, 8'd0, 8'd0});
        repeat (100) @(negedge clk);
        core_reset_pulse();
        gates_checked = 1'b1;
        repeat (200) @(negedge clk);
        traffic();
      end
      default: $fatal(1, "unknown order %s", order);
    endcase

    if (!core_checked || !ring_checked) fail("a domain was never checked");
    $display("pixels out %0d, credits %0d, restarts %0d, ring bytes out %0d", pixels_out, credits, restarts,
             ring_bytes);
    if (pixels_out == 0 || credits == 0 || restarts == 0 || ring_bytes == 0) fail("no traffic through a port");
    if (errors + gate_errors == 0) begin
      $display("RESET X PASS %s", order);
    end else begin
      $display("RESET X FAIL %s: %0d port errors, %0d gate errors", order, errors, gate_errors);
      $fatal(1, "reset check failed");
    end
    $display("ended at %0t", $time);
    $finish;
  end

endmodule
