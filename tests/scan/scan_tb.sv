`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 8;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [31:0]  chain_in_data;
  logic         chain_in_ready;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_sof;
  logic         chain_out_eol;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         row_tready;
  logic         row_credit;
  logic         row_restart;

  // shift mode: functional inputs held quiet, resets released
  sulafat_comp dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .frame_start     (1'b0),
    .chain_in_data   (32'd0),
    .chain_in_valid  (1'b0),
    .chain_in_ready  (chain_in_ready),
    .chain_in_sof    (1'b0),
    .chain_in_eol    (1'b0),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_ready (1'b0),
    .chain_out_sof   (chain_out_sof),
    .chain_out_eol   (chain_out_eol),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .row_tdata       (128'd0),
    .row_tvalid      (1'b0),
    .row_tready      (row_tready),
    .row_tlast       (1'b0),
    .row_tuser       (1'b0),
    .row_credit      (row_credit),
    .row_restart     (row_restart),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain description: order and inversion of every stage
  scan_stages stages ();
  int length [CHAINS];
  bit inverting [CHAINS];

  // Each chain gets its own stream: an alternating flush of twice its length, a walking one
  // followed by zeros, and a pseudo-random pattern of twice its length. The bit shifted in at
  // cycle n is expected at scan_out at cycle n + length, inverted as the description's last stage
  // says. The first length cycles show the unknown start state.
  // Once the random pattern fills a chain, the input of every later stage is read for 16 cycles:
  // after e edges stage k holds bit e - k, which reaches the next stage with stage k's inversion.
  localparam int PROBES = 16;
  bit stream [CHAINS][$];
  int walk_start [CHAINS];
  int random_start [CHAINS];

  initial begin
    int cycles;
    int errors [CHAINS];
    int unknown [CHAINS];
    int ones [CHAINS];
    int stage_errors [CHAINS];
    int stage_reads [CHAINS];
    int total_errors;
    string key;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = stages.length(chain);
      if (length[chain] < 1) $fatal(1, "chain %0d: not in the description", chain);
      inverting[chain] = stages.inverted(chain, length[chain] - 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] lfsr = 32'hace1_0000 + chain;
      for (int bit_index = 0; bit_index < 2 * length[chain]; bit_index++) stream[chain].push_back(bit_index % 2);
      walk_start[chain] = stream[chain].size();
      stream[chain].push_back(1'b1);
      for (int bit_index = 0; bit_index < length[chain] + 16; bit_index++) stream[chain].push_back(1'b0);
      random_start[chain] = stream[chain].size();
      for (int bit_index = 0; bit_index < 2 * length[chain]; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[chain].push_back(lfsr[0]);
      end
      cycles = (stream[chain].size() + length[chain] > cycles) ? stream[chain].size() + length[chain] : cycles;
      $display("chain %0d: %0d flops, scan_out %0s, %0d bits", chain, length[chain],
               inverting[chain] ? "inverted" : "upright", stream[chain].size());
    end

    // shift, 10 ns clocks in phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent = cycle - length[chain];
        if (sent >= 0) begin
          bit expected;
          expected = (sent < stream[chain].size()) ? stream[chain][sent] : 1'b0;
          expected ^= inverting[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= 3) $display("chain %0d: x at scan_out, cycle %0d", chain, cycle);
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) $display("chain %0d: scan_out %b, expected %b, cycle %0d (bit %0d)",
                                             chain, scan_out[chain], expected, cycle, sent);
          end
          if (sent >= walk_start[chain] && sent < random_start[chain] && scan_out[chain] === !inverting[chain])
            ones[chain]++;
        end
        if (cycle >= random_start[chain] + length[chain] && cycle < random_start[chain] + length[chain] + PROBES) begin
          for (int stage = 1; stage <= length[chain]; stage++) begin
            logic seen;
            bit expected;
            seen = stages.value(chain, stage - 1);
            stage_reads[chain]++;
            expected = stream[chain][cycle - stage] ^ stages.inverted(chain, stage - 1);
            if (seen !== expected) begin
              stage_errors[chain]++;
              if (stage_errors[chain] <= 3) $display("chain %0d: stage %0d passes on %b, expected %b, cycle %0d",
                                                     chain, stage, seen, expected, cycle);
            end
          end
        end
        scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
      end
      #2.5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit read_all = stage_reads[chain] == PROBES * length[chain];
      total_errors += errors[chain] + unknown[chain] + (ones[chain] != 1) + stage_errors[chain] + !read_all;
      $display("chain %0d: %0s, %0d mismatches, %0d unknown, walking one seen %0d times, %0d of %0d stage reads wrong",
               chain, (errors[chain] + unknown[chain] + stage_errors[chain] == 0 && ones[chain] == 1 && read_all) ?
               "pass" : "FAIL", errors[chain], unknown[chain], ones[chain], stage_errors[chain], stage_reads[chain]);
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
