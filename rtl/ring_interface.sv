module ring_interface (
  input  logic         clk,
  input  logic         reset,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic         shadow_enable,
  output logic [3:0]   shadow_guard,
  output logic [10:0]  shadow_first_row,
  output logic [10:0]  shadow_last_row,
  output logic [10:0]  shadow_lines,
  output logic [215:0] shadow_pose,

  output logic         commit_request,
  input  logic         commit_pending,
  input  logic         commit_dropped,

  output logic [127:0] mesh_word,
  output logic [8:0]   mesh_address,
  output logic         mesh_request,
  input  logic         mesh_busy,

  input  logic         core_in_reset,
  input  logic [3:0]   core_status,
  output logic [3:0]   status_clear,
  output logic         status_clear_request
);

  localparam logic [7:0] COMMAND_WRITE  = 8'h01;
  localparam logic [7:0] COMMAND_READ   = 8'h02;
  localparam logic [7:0] COMMAND_MESH   = 8'h03;
  localparam logic [7:0] COMMAND_COMMIT = 8'h04;

  localparam logic [7:0] ADDRESS_CONTROL    = 8'h00;
  localparam logic [7:0] ADDRESS_ROWS       = 8'h01;
  localparam logic [7:0] ADDRESS_LINES      = 8'h02;
  localparam logic [7:0] ADDRESS_POSE_FIRST = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h20;

  localparam int POSE_ENTRIES = 9;

  // packet state
  logic        armed;
  logic [4:0]  byte_index;
  logic        target;
  logic        command_write;
  logic        command_read;
  logic        command_mesh;
  logic        command_commit;
  logic [7:0]  register_address;
  logic [23:0] write_data;

  logic        write_dropped;
  logic        reset_dropped;
  logic        mesh_dropped;

  // byte position
  logic        byte_valid;
  logic [4:0]  last_index;
  logic        hop_byte;
  logic        command_byte;
  logic        last_byte;
  logic        mesh_last_byte;

  always_comb begin
    if (command_mesh) begin
      last_index = 5'd19;
    end else if (command_write || command_read) begin
      last_index = 5'd6;
    end else begin
      last_index = 5'd2;
    end
  end

  assign byte_valid = ring_in_valid && armed;
  assign hop_byte = byte_valid && byte_index == 5'd0;
  assign command_byte = byte_valid && byte_index == 5'd1;
  assign last_byte = byte_valid && byte_index == last_index;
  assign mesh_last_byte = last_byte && target && command_mesh;

  // an idle cycle ends every packet, so a cut one never reaches its last byte
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      byte_index <= '0;
      target <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_mesh <= 1'b0;
      command_commit <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        armed <= 1'b1;
        byte_index <= '0;
      end else if (armed) begin
        byte_index <= last_byte ? 5'd0 : byte_index + 5'd1;
      end
      if (hop_byte) begin
        target <= ring_in_data == 8'd0;
      end
      if (command_byte) begin
        command_write <= ring_in_data == COMMAND_WRITE;
        command_read <= ring_in_data == COMMAND_READ;
        command_mesh <= ring_in_data == COMMAND_MESH;
        command_commit <= ring_in_data == COMMAND_COMMIT;
      end
    end
  end

  // address and write data
  always_ff @(posedge clk) begin
    if (byte_valid && target && byte_index == 5'd2) begin
      register_address <= ring_in_data;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (byte_valid && target && command_write && byte_index == 5'(lane + 3)) begin
        write_data[8*lane +: 8] <= ring_in_data;
      end
    end
  end

  // register write
  logic [26:0] write_word;
  logic        register_write;
  logic        shadow_address;
  logic        shadow_write;
  logic        status_write;

  assign write_word = {ring_in_data[2:0], write_data};
  assign register_write = last_byte && target && command_write;
  assign shadow_address = register_address == ADDRESS_CONTROL
                       || register_address == ADDRESS_ROWS
                       || register_address == ADDRESS_LINES
                       || (register_address >= ADDRESS_POSE_FIRST && register_address < ADDRESS_POSE_FIRST + 8'(POSE_ENTRIES));
  assign shadow_write = register_write && shadow_address && !commit_pending;
  assign status_write = register_write && register_address == ADDRESS_STATUS;

  // shadow registers, no reset
  always_ff @(posedge clk) begin
    if (shadow_write && register_address == ADDRESS_CONTROL) begin
      shadow_enable <= write_word[0];
      shadow_guard <= write_word[11:8];
    end
    if (shadow_write && register_address == ADDRESS_ROWS) begin
      shadow_first_row <= write_word[10:0];
      shadow_last_row <= write_word[26:16];
    end
    if (shadow_write && register_address == ADDRESS_LINES) begin
      shadow_lines <= write_word[10:0];
    end
    for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
      if (shadow_write && register_address == ADDRESS_POSE_FIRST + 8'(entry)) begin
        shadow_pose[24*entry +: 24] <= write_word[23:0];
      end
    end
  end

  // mesh packet staging
  logic         mesh_select;
  logic [119:0] mesh_staging;
  logic         mesh_blocked;
  logic         mesh_refused;
  logic         mesh_accept;

  // refused whole if the previous write is pending at the command byte
  always_ff @(posedge clk) begin
    if (command_byte) begin
      mesh_blocked <= mesh_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && target && command_mesh && byte_index == 5'd3) begin
      mesh_select <= ring_in_data[0];
    end
    for (int lane = 0; lane < 15; lane++) begin
      if (byte_valid && target && command_mesh && byte_index == 5'(lane + 4)) begin
        mesh_staging[8*lane +: 8] <= ring_in_data;
      end
    end
  end

  // handed over whole, so the word stays put while the crossing is busy
  assign mesh_refused = mesh_blocked || mesh_busy;
  assign mesh_accept = mesh_last_byte && !mesh_refused && !core_in_reset;

  always_ff @(posedge clk) begin
    if (mesh_accept) begin
      mesh_address <= {mesh_select, register_address};
      mesh_word <= {ring_in_data, mesh_staging};
    end
  end

  // requests to the crossing
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
      mesh_request <= 1'b0;
      status_clear_request <= 1'b0;
    end else begin
      commit_request <= last_byte && target && command_commit;
      mesh_request <= mesh_accept;
      status_clear_request <= status_write && status_clear != 4'b0000;
    end
  end

  assign status_clear = {write_data[6], write_data[2:0]};

  // ring status bits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_dropped <= 1'b0;
      reset_dropped <= 1'b0;
      mesh_dropped <= 1'b0;
    end else begin
      if (register_write && shadow_address && commit_pending) begin
        write_dropped <= 1'b1;
      end else if (status_write && write_data[3]) begin
        write_dropped <= 1'b0;
      end
      if (commit_dropped || (mesh_last_byte && core_in_reset)) begin
        reset_dropped <= 1'b1;
      end else if (status_write && write_data[4]) begin
        reset_dropped <= 1'b0;
      end
      if (mesh_last_byte && !core_in_reset && mesh_refused) begin
        mesh_dropped <= 1'b1;
      end else if (status_write && write_data[5]) begin
        mesh_dropped <= 1'b0;
      end
    end
  end

  // read value
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (register_address == ADDRESS_CONTROL) begin
      read_word[0] = shadow_enable;
      read_word[11:8] = shadow_guard;
    end
    if (register_address == ADDRESS_ROWS) begin
      read_word[10:0] = shadow_first_row;
      read_word[26:16] = shadow_last_row;
    end
    if (register_address == ADDRESS_LINES) begin
      read_word[10:0] = shadow_lines;
    end
    for (int entry = 0; entry < POSE_ENTRIES; entry++) begin
      if (register_address == ADDRESS_POSE_FIRST + 8'(entry)) begin
        read_word[23:0] = shadow_pose[24*entry +: 24];
      end
    end
    if (register_address == ADDRESS_STATUS) begin
      read_word[2:0] = core_status[2:0];
      read_word[3] = write_dropped;
      read_word[4] = reset_dropped;
      read_word[5] = mesh_dropped;
      read_word[6] = core_status[3];
      read_word[8] = commit_pending;
      read_word[9] = core_in_reset;
    end
  end

  // ring stage
  logic       read_replace;
  logic [1:0] read_lane;
  logic [7:0] forward_data;

  assign read_replace = target && command_read && byte_index >= 5'd3 && byte_index <= 5'd6;
  assign read_lane = 2'(byte_index - 5'd3);

  always_comb begin
    if (byte_index == 5'd0) begin
      forward_data = ring_in_data - 8'd1;
    end else if (read_replace) begin
      forward_data = read_word[8*read_lane +: 8];
    end else begin
      forward_data = ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= byte_valid;
      if (byte_valid) begin
        ring_out_data <= forward_data;
      end
    end
  end

endmodule
