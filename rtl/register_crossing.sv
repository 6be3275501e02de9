module register_crossing (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         clk,
  input  logic         core_reset,

  input  logic         ring_commit_request,
  output logic         ring_commit_pending,
  output logic         ring_commit_dropped,
  input  logic [127:0] ring_mesh_word,
  input  logic [8:0]   ring_mesh_address,
  input  logic         ring_mesh_request,
  output logic         ring_mesh_busy,
  output logic         ring_core_in_reset,
  output logic [3:0]   ring_core_status,
  input  logic [3:0]   ring_status_clear,
  input  logic         ring_status_clear_request,

  output logic         core_commit_request,
  input  logic         core_commit_acknowledge,
  output logic         mesh_write_request,
  output logic [8:0]   mesh_write_address,
  output logic [127:0] mesh_write_data,
  input  logic         mesh_write_done,
  input  logic         event_texel_miss,
  input  logic         event_outside,
  input  logic         event_marker_slip,
  input  logic         event_row_framing
);

  // ring side handshake levels
  logic       ring_commit_active;
  logic       ring_mesh_active;
  logic       ring_clear_active;
  logic [3:0] ring_clear_mask;

  // core side handshake levels
  logic       core_commit_done;
  logic       core_mesh_done;
  logic       core_mesh_pending;
  logic       core_clear_done;
  logic       core_reset_level;
  logic [3:0] core_status;

  // into the core
  logic commit_request_synchronized;
  logic mesh_request_synchronized;
  logic clear_request_synchronized;

  synchronizer u_commit_request_sync (
    .clk      (clk),
    .data_in  (ring_commit_active),
    .data_out (commit_request_synchronized)
  );

  synchronizer u_mesh_request_sync (
    .clk      (clk),
    .data_in  (ring_mesh_active),
    .data_out (mesh_request_synchronized)
  );

  synchronizer u_clear_request_sync (
    .clk      (clk),
    .data_in  (ring_clear_active),
    .data_out (clear_request_synchronized)
  );

  // into the ring
  logic commit_done_synchronized;
  logic mesh_done_synchronized;
  logic clear_done_synchronized;

  synchronizer u_commit_done_sync (
    .clk      (ring_clk),
    .data_in  (core_commit_done),
    .data_out (commit_done_synchronized)
  );

  synchronizer u_mesh_done_sync (
    .clk      (ring_clk),
    .data_in  (core_mesh_done),
    .data_out (mesh_done_synchronized)
  );

  synchronizer u_clear_done_sync (
    .clk      (ring_clk),
    .data_in  (core_clear_done),
    .data_out (clear_done_synchronized)
  );

  synchronizer u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_level),
    .data_out (ring_core_in_reset)
  );

  // the ring's answer to the core reset level
  logic core_reset_seen;
  logic reset_answer_synchronized;

  synchronizer u_reset_answer_sync (
    .clk      (clk),
    .data_in  (core_reset_seen),
    .data_out (reset_answer_synchronized)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
    synchronizer u_status_sync (
      .clk      (ring_clk),
      .data_in  (core_status[bit_index]),
      .data_out (ring_core_status[bit_index])
    );
  end

  // ring side
  logic clear_busy;

  assign ring_commit_pending = ring_commit_active || commit_done_synchronized;
  assign ring_mesh_busy = ring_mesh_active || mesh_done_synchronized;
  assign clear_busy = ring_clear_active || clear_done_synchronized;

  // a commit pending when the ring first sees a core reset is cancelled
  logic core_reset_start;
  logic commit_accept;

  assign core_reset_start = ring_core_in_reset && !core_reset_seen;
  assign commit_accept = ring_commit_request && !ring_commit_pending && !ring_core_in_reset;
  assign ring_commit_dropped = (ring_commit_request && ring_core_in_reset)
                            || (core_reset_start && ring_commit_active);

  always_ff @(posedge ring_clk) begin
    core_reset_seen <= ring_core_in_reset;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_reset_start) begin
      ring_commit_active <= 1'b0;
    end else if (commit_accept) begin
      ring_commit_active <= 1'b1;
    end else if (commit_done_synchronized) begin
      ring_commit_active <= 1'b0;
    end
  end

  // the mesh word stays put until the core drops its done level
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_mesh_active <= 1'b0;
    end else if (ring_mesh_request) begin
      ring_mesh_active <= 1'b1;
    end else if (mesh_done_synchronized) begin
      ring_mesh_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_clear_active <= 1'b0;
    end else if (ring_status_clear_request && !clear_busy) begin
      ring_clear_active <= 1'b1;
    end else if (clear_done_synchronized) begin
      ring_clear_active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_status_clear_request && !clear_busy) begin
      ring_clear_mask <= ring_status_clear;
    end
  end

  // core reset level, held until the ring has answered it
  // a pulse shorter than a ring_clk cycle would otherwise pass unseen, and
  // the core end stays in reset until the answer is withdrawn, so no request
  // from before the reset is taken
  logic crossing_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_reset_level <= 1'b1;
    end else if (reset_answer_synchronized) begin
      core_reset_level <= 1'b0;
    end
  end

  assign crossing_reset = core_reset || core_reset_level || reset_answer_synchronized;

  // core side commit
  assign core_commit_request = commit_request_synchronized && !core_commit_done && !crossing_reset;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      core_commit_done <= 1'b0;
    end else if (core_commit_acknowledge) begin
      core_commit_done <= 1'b1;
    end else if (!commit_request_synchronized) begin
      core_commit_done <= 1'b0;
    end
  end

  // core side mesh write
  // done is raised only once the word is written, so a core reset before
  // that finds the request still up and writes the word again
  logic mesh_start;

  assign mesh_start = mesh_request_synchronized && !core_mesh_done && !core_mesh_pending && !crossing_reset;
  assign mesh_write_request = mesh_start;
  assign mesh_write_address = ring_mesh_address;
  assign mesh_write_data = ring_mesh_word;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      core_mesh_done <= 1'b0;
      core_mesh_pending <= 1'b0;
    end else begin
      if (mesh_write_done) begin
        core_mesh_done <= 1'b1;
      end else if (!mesh_request_synchronized) begin
        core_mesh_done <= 1'b0;
      end
      if (mesh_start) begin
        core_mesh_pending <= 1'b1;
      end else if (mesh_write_done) begin
        core_mesh_pending <= 1'b0;
      end
    end
  end

  // core status bits
  logic       clear_apply;
  logic [3:0] status_events;

  assign clear_apply = clear_request_synchronized && !core_clear_done && !crossing_reset;
  assign status_events = {event_row_framing, event_marker_slip, event_outside, event_texel_miss};

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      core_clear_done <= 1'b0;
    end else begin
      core_clear_done <= clear_request_synchronized;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_status <= '0;
    end else begin
      if (clear_apply) begin
        core_status <= (core_status & ~ring_clear_mask) | status_events;
      end else begin
        core_status <= core_status | status_events;
      end
    end
  end

endmodule
