`timescale 1ns/1ps

module ring_agent #(
  parameter int INSTANCES = 1
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  import sulafat_tb_pkg::*;

  int errors = 0;
  int gap_percent = 0;
  int bytes_sent = 0;
  int bytes_forwarded = 0;
  int packets_seen = 0;

  bit [31:0] read_results [$];

  initial begin
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  end

  function automatic int packet_length(byte unsigned command);
    case (command)
      8'h01, 8'h02: return 7;
      8'h03: return 20;
      default: return 3;
    endcase
  endfunction

  // driver: the bytes of a packet leave on consecutive cycles, and each
  // packet is followed by at least one idle cycle; gap_percent adds random
  // idle cycles between packets
  byte unsigned outgoing [$];

  always @(negedge ring_clk) begin
    if (outgoing.size() > 0) begin
      ring_in_data = outgoing.pop_front();
      ring_in_valid = 1'b1;
      bytes_sent++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  task automatic send_packet(byte unsigned packet [$]);
    foreach (packet[i]) outgoing.push_back(packet[i]);
    while (outgoing.size() > 0) @(posedge ring_clk);
    @(posedge ring_clk);
    while (gap_percent > 0 && ($urandom % 100) < gap_percent) @(posedge ring_clk);
  endtask

  // a packet cut short by an idle cycle, which its target must discard
  task automatic send_truncated(byte unsigned packet [$], int keep);
    for (int i = 0; i < keep; i++) outgoing.push_back(packet[i]);
    while (outgoing.size() > 0) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic write_register(byte unsigned address, bit [31:0] data, byte unsigned hop = 0);
    send_packet('{hop, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24]});
  endtask

  // the filler bytes must be overwritten by the target, so they are random
  task automatic read_register(byte unsigned address, output bit [31:0] data, input byte unsigned hop = 0);
    int earlier;
    earlier = read_results.size();
    send_packet('{hop, 8'h02, address, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)});
    repeat (2 + INSTANCES) @(posedge ring_clk);
    if (hop >= INSTANCES) begin
      data = '0;
    end else if (read_results.size() != earlier + 1) begin
      $display("BENCH ERROR ring: read of 0x%02h returned no data", address);
      errors++;
      data = '0;
    end else begin
      data = read_results.pop_back();
    end
  endtask

  task automatic mesh_write(bit sram, byte unsigned address, bit [127:0] word, byte unsigned hop = 0);
    byte unsigned packet [$];
    packet = '{hop, 8'h03, address, 8'(sram)};
    for (int i = 0; i < 16; i++) packet.push_back(word[8 * i +: 8]);
    send_packet(packet);
  endtask

  task automatic commit(byte unsigned hop = 0);
    send_packet('{hop, 8'h04, 8'($urandom)});
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // drops what has not been sent, for a ring reset
  function automatic void drop();
    outgoing.delete();
  endfunction

  // monitor: every byte comes out one cycle after it went in, with the hop
  // count less one and, for a read that targets this instance, the data
  // replaced
  bit        previous_valid = 0;
  bit [7:0]  previous_data;
  bit        delay_valid [INSTANCES];
  bit [7:0]  delay_data [INSTANCES];
  int        position = 0;
  int        length = 0;
  bit [7:0]  hop;
  bit [7:0]  command;
  bit [31:0] read_value;

  // a ring reset ends at the third edge after the pin rises, which is the
  // first edge that the ring logic samples out of reset; it takes effect
  // at the third edge after the pin falls at the latest, so the two edges
  // before that are unknown
  int        release_hold = 3;
  int        release_edges = 3;
  bit        low_now = 0;
  bit        low_before = 0;
  bit        low_earlier = 0;
  bit        reset_before = 0;
  bit        unknown_before = 1;

  // in test mode the ring logic follows the pin
  bit        direct_reset = 0;

  // after a reset nothing is forwarded or decoded up to an idle cycle
  // sampled out of reset
  bit        armed = 0;

  // checks paused while a run judges the ring bytes itself; it resumes
  // only after idle cycles, so no byte is in flight
  bit        paused = 0;

  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  always @(posedge ring_clk) begin
    if (verbose && (ring_in_valid || ring_out_valid))
      $display("ring: %0t in %b %02h out %b %02h", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
  end

  always @(posedge ring_clk) begin
    bit [7:0] expected;
    bit       replaced;
    bit       reset_now;
    bit       unknown_now;
    bit       forward;

    low_earlier = low_before;
    low_before = low_now;
    low_now = !ring_rst_n;
    if (direct_reset) begin
      reset_now = low_now;
      unknown_now = 0;
    end else begin
      reset_now = low_earlier;
      unknown_now = !low_earlier && (low_now || low_before);
    end
    release_edges = low_now ? 0 : release_edges + 1;

    // the output register as loaded at the edge before
    if (paused) position = 0;
    if (!paused && reset_before && ring_out_valid) begin
      $display("BENCH ERROR ring: at %0t ring_out_valid after an edge in ring reset", $time);
      errors++;
    end else if (!paused && !reset_before && !unknown_before) begin
      if (ring_out_valid !== previous_valid) begin
        $display("BENCH ERROR ring: at %0t ring_out_valid %b, expected %b", $time, ring_out_valid, previous_valid);
        errors++;
      end else if (previous_valid) begin
        bytes_forwarded++;
        replaced = 0;
        expected = previous_data;
        if (position == 0) begin
          hop = previous_data;
          expected = previous_data - 8'(INSTANCES);
        end else if (position == 1) begin
          command = previous_data;
          length = packet_length(previous_data);
        end else if (command == 8'h02 && hop < INSTANCES && position >= 3) begin
          replaced = 1;
          read_value[8 * (position - 3) +: 8] = ring_out_data;
        end
        if (!replaced && ring_out_data !== expected) begin
          $display("BENCH ERROR ring: at %0t byte %0d of a packet is 0x%02h, expected 0x%02h", $time, position, ring_out_data, expected);
          errors++;
        end
        position++;
        if (position > 1 && position == length) begin
          if (command == 8'h02 && hop < INSTANCES) read_results.push_back(read_value);
          packets_seen++;
          position = 0;
        end
      end else begin
        // an idle cycle ends any packet
        position = 0;
      end
    end

    // this edge
    if (reset_now || unknown_now) begin
      armed = 0;
      position = 0;
      previous_valid = 0;
      foreach (delay_valid[i]) delay_valid[i] = 0;
    end else begin
      forward = ring_in_valid && armed && !paused;
      if (!ring_in_valid) armed = 1;
      delay_valid[INSTANCES - 1] = forward;
      delay_data[INSTANCES - 1] = ring_in_data;
      previous_valid = delay_valid[0];
      previous_data = delay_data[0];
      for (int i = 0; i < INSTANCES - 1; i++) begin
        delay_valid[i] = delay_valid[i + 1];
        delay_data[i] = delay_data[i + 1];
      end
    end
    reset_before = reset_now;
    unknown_before = unknown_now;
  end

  function automatic bit in_reset();
    return !ring_rst_n || release_edges < release_hold;
  endfunction

endmodule
