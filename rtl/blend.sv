module blend (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        config_enable,
  input  logic        frame_begin,

  input  logic        own_valid,
  output logic        own_ready,
  input  logic [31:0] own_pixel,
  input  logic        own_sof,

  input  logic [31:0] chain_in_data,
  input  logic        chain_in_valid,
  output logic        chain_in_ready,
  input  logic        chain_in_sof,
  input  logic        chain_in_eol,

  output logic [31:0] chain_out_data,
  output logic        chain_out_valid,
  input  logic        chain_out_ready,
  output logic        chain_out_sof,
  output logic        chain_out_eol,

  output logic        event_marker_slip
);

  function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second,
                                           input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // destination * weight + 128 in carry-save form, {carry, sum}
  function automatic logic [31:0] partial_products(input logic [7:0] destination, input logic [7:0] weight);
    logic [15:0] row [9];
    logic [31:0] level_a [3];
    logic [31:0] level_b [2];
    logic [31:0] level_c;
    for (int index = 0; index < 8; index++) begin
      row[index] = 16'(destination & {8{weight[index]}}) << index;
    end
    row[8] = 16'd128;
    for (int group = 0; group < 3; group++) begin
      level_a[group] = compress(row[3*group], row[3*group+1], row[3*group+2]);
    end
    level_b[0] = compress(level_a[0][15:0], level_a[0][31:16], level_a[1][15:0]);
    level_b[1] = compress(level_a[1][31:16], level_a[2][15:0], level_a[2][31:16]);
    level_c = compress(level_b[0][15:0], level_b[0][31:16], level_b[1][15:0]);
    return compress(level_c[15:0], level_c[31:16], level_b[1][31:16]);
  endfunction

  // input register
  logic        input_valid;
  logic [32:0] input_word;
  logic        input_sof;
  logic        input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (chain_in_ready || reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= {chain_in_eol, chain_in_data};
  end

  // sof is cleared on every held upstream pixel at a frame start, so an old
  // pixel never pairs with the new frame's own sof
  logic sof_clear;

  assign sof_clear = reset || frame_begin;

  always_ff @(posedge clk) begin
    if (sof_clear) begin
      input_sof <= 1'b0;
    end else if (chain_in_ready) begin
      input_sof <= chain_in_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chain_in_valid && chain_in_ready;
    end
  end

  // skid buffer
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [32:0] skid_head;
  logic [32:0] skid_tail;
  logic        skid_head_sof;
  logic        skid_tail_sof;
  logic        head_load;
  logic        tail_load;
  logic [32:0] candidate;
  logic        candidate_sof;
  logic        candidate_valid;
  logic        take;

  always_comb begin
    candidate = skid_count != 2'd0 ? skid_head : input_word;
    candidate_sof = skid_count != 2'd0 ? skid_head_sof : input_sof;
    candidate_valid = skid_count != 2'd0 || input_valid;
    skid_count_next = skid_count + 2'(input_valid) - 2'(take);
    head_load = (skid_count == 2'd0 && input_valid && !take)
                || (skid_count == 2'd1 && input_valid && take)
                || (skid_count == 2'd2 && take);
    tail_load = (skid_count == 2'd1 && input_valid && !take)
                || (skid_count == 2'd2 && input_valid && take);
  end

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load || reset),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= skid_count == 2'd2 ? skid_tail : input_word;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= input_word;
  end

  always_ff @(posedge clk) begin
    if (sof_clear) begin
      skid_head_sof <= 1'b0;
      skid_tail_sof <= 1'b0;
    end else begin
      if (head_load) begin
        skid_head_sof <= skid_count == 2'd2 ? skid_tail_sof : input_sof;
      end
      if (tail_load) begin
        skid_tail_sof <= input_sof;
      end
    end
  end

  // a pixel is counted as arriving whenever ready was high, so chain_in_valid reaches only the input register
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      chain_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      chain_in_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !chain_in_ready);
    end
  end

  // the registered ready leaves room for every pixel in flight
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(skid_count == 2'd2 && input_valid && !take));

  // pairing by markers
  logic advance;
  logic paired;
  logic passed;
  logic discard;
  logic slip;
  logic [31:0] source;

  always_comb begin
    paired = config_enable && own_valid && candidate_sof == own_sof;
    passed = !config_enable || (own_valid && own_sof && !candidate_sof);
    discard = config_enable && candidate_valid && candidate_sof && own_valid && !own_sof;
    take = advance && candidate_valid && (paired || passed);
    own_ready = discard || (take && paired);
    slip = discard || (take && config_enable && !paired);
    // a zero source leaves the destination unchanged
    source = paired ? own_pixel : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_marker_slip <= 1'b0;
    end else begin
      event_marker_slip <= slip;
    end
  end

  // pipeline valids, moving together
  logic [2:0] stage_valid;
  logic [2:0] stage_clk;
  logic       spare_valid;

  assign advance = !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], take};
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[0])
  );

  for (genvar stage = 1; stage < 3; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance && stage_valid[stage-1]) || reset),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // partial products
  logic [31:0] reduced [4];
  logic [15:0] partial_sum [4];
  logic [9:0]  partial_carry [4];
  logic [31:0] source_first;
  logic        eol_first;
  logic        sof_first;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      reduced[channel] = partial_products(candidate[8*channel +: 8], ~source[31:24]);
    end
  end

  // the lowest five and the top carry bits are always zero, so only carry
  // bits 14:5 are kept, numbered from 0 as the equivalence reference names them
  always_ff @(posedge stage_clk[0]) begin
    for (int channel = 0; channel < 4; channel++) begin
      partial_sum[channel] <= reduced[channel][15:0];
      partial_carry[channel] <= reduced[channel][30:21];
    end
    source_first <= source;
    eol_first <= candidate[32];
  end

  // product
  logic [15:0] product [4];
  logic [31:0] source_second;
  logic        eol_second;
  logic        sof_second;

  always_ff @(posedge stage_clk[1]) begin
    for (int channel = 0; channel < 4; channel++) begin
      product[channel] <= partial_sum[channel] + {1'b0, partial_carry[channel], 5'b00000};
    end
    source_second <= source_first;
    eol_second <= eol_first;
  end

  // divide by 255 and add
  logic [16:0] total [4];
  logic [32:0] result;
  logic        sof_result;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      total[channel] = 17'(product[channel]) + 17'(product[channel][15:8])
                       + {1'b0, source_second[8*channel +: 8], 8'h00};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int channel = 0; channel < 4; channel++) begin
      result[8*channel +: 8] <= total[channel][16] ? 8'hff : total[channel][15:8];
    end
    result[32] <= eol_second;
  end

  // elastic entry in front of the output register
  // the stages behind stall on its valid alone, so chain_out_ready drives only the output register and the two valids
  logic [32:0] spare;
  logic        sof_spare;
  logic        spare_clk;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((!spare_valid && stage_valid[2]) || reset),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= result;
  end

  // output register, advanced by the ready pin
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!chain_out_valid || chain_out_ready || reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {chain_out_eol, chain_out_data} <= spare_valid ? spare : result;
  end

  // sof through the stages
  always_ff @(posedge clk) begin
    if (sof_clear) begin
      sof_first <= 1'b0;
      sof_second <= 1'b0;
      sof_result <= 1'b0;
      sof_spare <= 1'b0;
      chain_out_sof <= 1'b0;
    end else begin
      if (take) begin
        sof_first <= candidate_sof;
      end
      if (advance && stage_valid[0]) begin
        sof_second <= sof_first;
      end
      if (advance && stage_valid[1]) begin
        sof_result <= sof_second;
      end
      if (!spare_valid && stage_valid[2]) begin
        sof_spare <= sof_result;
      end
      if (!chain_out_valid || chain_out_ready) begin
        chain_out_sof <= spare_valid ? sof_spare : sof_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      spare_valid <= chain_out_valid && !chain_out_ready && (spare_valid || stage_valid[2]);
      chain_out_valid <= (chain_out_valid && !chain_out_ready) || spare_valid || stage_valid[2];
    end
  end

endmodule
