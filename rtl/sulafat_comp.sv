module sulafat_comp #(
  parameter int PIXEL_FIFO_DEPTH = 48
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         frame_start,

  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic         chain_in_sof,
  input  logic         chain_in_eol,

  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic         chain_out_sof,
  output logic         chain_out_eol,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [127:0] row_tdata,
  input  logic         row_tvalid,
  output logic         row_tready,
  input  logic         row_tlast,
  input  logic         row_tuser,
  output logic         row_credit,
  output logic         row_restart,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan is stitched after placement
  assign scan_out = '0;

  logic test_enable;
  assign test_enable = scan_en | test_mode;

  // resets
  logic core_reset;
  logic ring_reset;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // ring side
  logic         shadow_enable;
  logic [3:0]   shadow_guard;
  logic [10:0]  shadow_first_row;
  logic [10:0]  shadow_last_row;
  logic [10:0]  shadow_lines;
  logic [215:0] shadow_pose;
  logic         ring_commit_request;
  logic         ring_commit_pending;
  logic         ring_commit_dropped;
  logic [127:0] ring_mesh_word;
  logic [8:0]   ring_mesh_address;
  logic         ring_mesh_request;
  logic         ring_mesh_busy;
  logic         ring_core_in_reset;
  logic [3:0]   ring_core_status;
  logic [3:0]   ring_status_clear;
  logic         ring_status_clear_request;

  ring_interface u_ring_interface (
    .clk                  (ring_clk),
    .reset                (ring_reset),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .shadow_enable        (shadow_enable),
    .shadow_guard         (shadow_guard),
    .shadow_first_row     (shadow_first_row),
    .shadow_last_row      (shadow_last_row),
    .shadow_lines         (shadow_lines),
    .shadow_pose          (shadow_pose),
    .commit_request       (ring_commit_request),
    .commit_pending       (ring_commit_pending),
    .commit_dropped       (ring_commit_dropped),
    .mesh_word            (ring_mesh_word),
    .mesh_address         (ring_mesh_address),
    .mesh_request         (ring_mesh_request),
    .mesh_busy            (ring_mesh_busy),
    .core_in_reset        (ring_core_in_reset),
    .core_status          (ring_core_status),
    .status_clear         (ring_status_clear),
    .status_clear_request (ring_status_clear_request)
  );

  // crossing
  logic         core_commit_request;
  logic         core_commit_acknowledge;
  logic         mesh_write_request;
  logic [8:0]   mesh_write_address;
  logic [127:0] mesh_write_data;
  logic         mesh_write_done;
  logic         event_texel_miss;
  logic         event_outside;
  logic         event_marker_slip;
  logic         event_row_framing;

  register_crossing u_register_crossing (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .clk                       (clk),
    .core_reset                (core_reset),
    .ring_commit_request       (ring_commit_request),
    .ring_commit_pending       (ring_commit_pending),
    .ring_commit_dropped       (ring_commit_dropped),
    .ring_mesh_word            (ring_mesh_word),
    .ring_mesh_address         (ring_mesh_address),
    .ring_mesh_request         (ring_mesh_request),
    .ring_mesh_busy            (ring_mesh_busy),
    .ring_core_in_reset        (ring_core_in_reset),
    .ring_core_status          (ring_core_status),
    .ring_status_clear         (ring_status_clear),
    .ring_status_clear_request (ring_status_clear_request),
    .core_commit_request       (core_commit_request),
    .core_commit_acknowledge   (core_commit_acknowledge),
    .mesh_write_request        (mesh_write_request),
    .mesh_write_address        (mesh_write_address),
    .mesh_write_data           (mesh_write_data),
    .mesh_write_done           (mesh_write_done),
    .event_texel_miss          (event_texel_miss),
    .event_outside             (event_outside),
    .event_marker_slip         (event_marker_slip),
    .event_row_framing         (event_row_framing)
  );

  // active configuration
  logic         config_enable;
  logic [3:0]   config_guard;
  logic [10:0]  config_first_row;
  logic [10:0]  config_last_row;
  logic [10:0]  config_lines;
  logic [215:0] config_pose;
  logic         frame_starting;
  logic         frame_begin;

  layer_context u_context (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (test_enable),
    .frame_start        (frame_start),
    .commit_request     (core_commit_request),
    .commit_acknowledge (core_commit_acknowledge),
    .shadow_enable      (shadow_enable),
    .shadow_guard       (shadow_guard),
    .shadow_first_row   (shadow_first_row),
    .shadow_last_row    (shadow_last_row),
    .shadow_lines       (shadow_lines),
    .shadow_pose        (shadow_pose),
    .config_enable      (config_enable),
    .config_guard       (config_guard),
    .config_first_row   (config_first_row),
    .config_last_row    (config_last_row),
    .config_lines       (config_lines),
    .config_pose        (config_pose),
    .frame_starting     (frame_starting),
    .frame_begin        (frame_begin)
  );

  // mesh
  logic         mesh_read_enable;
  logic [7:0]   mesh_read_address_even;
  logic [7:0]   mesh_read_address_odd;
  logic [127:0] mesh_read_data_even;
  logic [127:0] mesh_read_data_odd;

  mesh_store u_mesh_store (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (test_enable),
    .write_request          (mesh_write_request),
    .write_address          (mesh_write_address),
    .write_data             (mesh_write_data),
    .write_done             (mesh_write_done),
    .read_enable            (mesh_read_enable),
    .read_address_even      (mesh_read_address_even),
    .read_address_odd       (mesh_read_address_odd),
    .read_data_even         (mesh_read_data_even),
    .read_data_odd          (mesh_read_data_odd)
  );

  // span setup
  logic        span_valid;
  logic        span_ready;
  logic [31:0] span_u_start;
  logic [31:0] span_v_start;
  logic [31:0] span_q_start;
  logic [31:0] span_u_end;
  logic [31:0] span_v_end;
  logic [31:0] span_q_end;
  logic        span_sof;
  logic        span_eol;

  span_setup u_span_setup (
    .clk                    (clk),
    .reset                  (core_reset),
    .test_enable            (test_enable),
    .frame_begin            (frame_begin),
    .config_enable          (config_enable),
    .config_lines           (config_lines),
    .config_pose            (config_pose),
    .mesh_read_enable       (mesh_read_enable),
    .mesh_read_address_even (mesh_read_address_even),
    .mesh_read_address_odd  (mesh_read_address_odd),
    .mesh_read_data_even    (mesh_read_data_even),
    .mesh_read_data_odd     (mesh_read_data_odd),
    .span_valid             (span_valid),
    .span_ready             (span_ready),
    .span_u_start           (span_u_start),
    .span_v_start           (span_v_start),
    .span_q_start           (span_q_start),
    .span_u_end             (span_u_end),
    .span_v_end             (span_v_end),
    .span_q_end             (span_q_end),
    .span_sof               (span_sof),
    .span_eol               (span_eol)
  );

  // perspective
  logic        coord_valid;
  logic        coord_ready;
  logic [15:0] coord_x;
  logic [15:0] coord_y;
  logic [7:0]  coord_fx;
  logic [7:0]  coord_fy;
  logic        coord_inside;
  logic        coord_sof;
  logic        coord_eol;

  perspective u_perspective (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (test_enable),
    .frame_begin  (frame_begin),
    .span_valid   (span_valid),
    .span_ready   (span_ready),
    .span_u_start (span_u_start),
    .span_v_start (span_v_start),
    .span_q_start (span_q_start),
    .span_u_end   (span_u_end),
    .span_v_end   (span_v_end),
    .span_q_end   (span_q_end),
    .span_sof     (span_sof),
    .span_eol     (span_eol),
    .coord_valid  (coord_valid),
    .coord_ready  (coord_ready),
    .coord_x      (coord_x),
    .coord_y      (coord_y),
    .coord_fx     (coord_fx),
    .coord_fy     (coord_fy),
    .coord_inside (coord_inside),
    .coord_sof    (coord_sof),
    .coord_eol    (coord_eol)
  );

  // line buffer, refill and fetch
  logic [10:0]  window_base;
  logic [11:0]  filled_end;
  logic         slot_clear;
  logic [3:0]   slot_clear_index;
  logic [7:0]   bank_read_enable;
  logic [63:0]  bank_read_address;
  logic [2047:0] bank_read_data;
  logic         bank_write_valid;
  logic         bank_write_urgent;
  logic [2:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic         bank_write_done;

  logic         quad_valid;
  logic         quad_ready;
  logic [127:0] quad_texels;
  logic [7:0]   quad_fx;
  logic [7:0]   quad_fy;
  logic         quad_sof;

  texel_fetch u_texel_fetch (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .frame_begin       (frame_begin),
    .config_first_row  (config_first_row),
    .config_last_row   (config_last_row),
    .config_guard      (config_guard),
    .coord_valid       (coord_valid),
    .coord_ready       (coord_ready),
    .coord_x           (coord_x),
    .coord_y           (coord_y),
    .coord_fx          (coord_fx),
    .coord_fy          (coord_fy),
    .coord_inside      (coord_inside),
    .coord_sof         (coord_sof),
    .coord_eol         (coord_eol),
    .window_base       (window_base),
    .filled_end        (filled_end),
    .slot_clear        (slot_clear),
    .slot_clear_index  (slot_clear_index),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .bank_write_urgent (bank_write_urgent),
    .bank_write_bank   (bank_write_bank),
    .quad_valid        (quad_valid),
    .quad_ready        (quad_ready),
    .quad_texels       (quad_texels),
    .quad_fx           (quad_fx),
    .quad_fy           (quad_fy),
    .quad_sof          (quad_sof),
    .event_texel_miss  (event_texel_miss),
    .event_outside     (event_outside)
  );

  line_buffer u_line_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (test_enable),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_valid   (bank_write_valid),
    .write_bank    (bank_write_bank),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_done    (bank_write_done)
  );

  row_refill u_row_refill (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .frame_begin       (frame_begin),
    .frame_starting    (frame_starting),
    .config_first_row  (config_first_row),
    .config_last_row   (config_last_row),
    .row_tdata         (row_tdata),
    .row_tvalid        (row_tvalid),
    .row_tready        (row_tready),
    .row_tlast         (row_tlast),
    .row_tuser         (row_tuser),
    .row_credit        (row_credit),
    .row_restart       (row_restart),
    .event_row_framing (event_row_framing),
    .window_base       (window_base),
    .filled_end        (filled_end),
    .slot_clear        (slot_clear),
    .slot_clear_index  (slot_clear_index),
    .write_valid       (bank_write_valid),
    .write_urgent      (bank_write_urgent),
    .write_bank        (bank_write_bank),
    .write_address     (bank_write_address),
    .write_data        (bank_write_data),
    .write_done        (bank_write_done)
  );

  // filter, fifo and blend
  logic        filtered_valid;
  logic        filtered_ready;
  logic [31:0] filtered_pixel;
  logic        filtered_sof;

  bilinear_filter u_bilinear_filter (
    .clk            (clk),
    .reset          (core_reset),
    .test_enable    (test_enable),
    .frame_begin    (frame_begin),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_texels    (quad_texels),
    .quad_fx        (quad_fx),
    .quad_fy        (quad_fy),
    .quad_sof       (quad_sof),
    .filtered_valid (filtered_valid),
    .filtered_ready (filtered_ready),
    .filtered_pixel (filtered_pixel),
    .filtered_sof   (filtered_sof)
  );

  logic        own_valid;
  logic        own_ready;
  logic [31:0] own_pixel;
  logic        own_sof;

  pixel_fifo #(
    .DEPTH (PIXEL_FIFO_DEPTH)
  ) u_pixel_fifo (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .frame_begin (frame_begin),
    .in_valid    (filtered_valid),
    .in_ready    (filtered_ready),
    .in_pixel    (filtered_pixel),
    .in_sof      (filtered_sof),
    .out_valid   (own_valid),
    .out_ready   (own_ready),
    .out_pixel   (own_pixel),
    .out_sof     (own_sof)
  );

  blend u_blend (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (test_enable),
    .config_enable     (config_enable),
    .frame_begin       (frame_begin),
    .own_valid         (own_valid),
    .own_ready         (own_ready),
    .own_pixel         (own_pixel),
    .own_sof           (own_sof),
    .chain_in_data     (chain_in_data),
    .chain_in_valid    (chain_in_valid),
    .chain_in_ready    (chain_in_ready),
    .chain_in_sof      (chain_in_sof),
    .chain_in_eol      (chain_in_eol),
    .chain_out_data    (chain_out_data),
    .chain_out_valid   (chain_out_valid),
    .chain_out_ready   (chain_out_ready),
    .chain_out_sof     (chain_out_sof),
    .chain_out_eol     (chain_out_eol),
    .event_marker_slip (event_marker_slip)
  );

endmodule
