`timescale 1ns/1ps

package sulafat_tb_pkg;

  localparam int COLUMNS = 1024;
  localparam int MAX_LINES = 48;
  localparam int MESH_WORDS = 256;

  // register addresses
  localparam byte unsigned CONTROL = 8'h00;
  localparam byte unsigned ROWS = 8'h01;
  localparam byte unsigned LINES = 8'h02;
  localparam byte unsigned POSE = 8'h08;
  localparam byte unsigned STATUS = 8'h20;

  // status bits
  localparam int TEXEL_MISS = 0;
  localparam int OUTSIDE = 1;
  localparam int MARKER_SLIP = 2;
  localparam int WRITE_DROPPED = 3;
  localparam int RESET_DROPPED = 4;
  localparam int MESH_DROPPED = 5;
  localparam int ROW_FRAMING = 6;
  localparam int COMMIT_PENDING = 8;
  localparam int CORE_RESET = 9;

  typedef struct {
    bit [31:0] data;
    bit        sof;
    bit        eol;
  } pixel_t;

  // an upstream pixel with what the block must make of it
  typedef struct packed {
    bit [31:0] data;
    bit        sof;
    bit        eol;
    bit [31:0] expected;
    bit [31:0] alternative;
    bit        check_data;
    bit        has_alternative;
    bit        strict_latency;
  } entry_t;

  // one test vector set written by the reference model
  class vector_case;
    string      name;
    bit [31:0]  config_word [16];
    bit [127:0] mesh_even [MESH_WORDS];
    bit [127:0] mesh_odd [MESH_WORDS];
    bit [31:0]  expected [];
    int         bases [];
    int         final_base = -1;

    function bit enable();
      return config_word[0][0];
    endfunction

    function int first_row();
      return int'(config_word[1][10:0]);
    endfunction

    function int last_row();
      return int'(config_word[1][26:16]);
    endfunction

    function int lines();
      return int'(config_word[2][10:0]);
    endfunction

    function bit [31:0] texel_seed();
      return config_word[12];
    endfunction

    function bit [31:0] upstream_seed();
      return config_word[13];
    endfunction

    function int even_words();
      return int'(config_word[14]);
    endfunction

    function int odd_words();
      return int'(config_word[15]);
    endfunction
  endclass

  function automatic bit [31:0] hash32(bit [31:0] a);
    a ^= a >> 16;
    a *= 32'h7feb352d;
    a ^= a >> 15;
    a *= 32'h846ca68b;
    a ^= a >> 16;
    return a;
  endfunction

  function automatic bit [31:0] premul(bit [31:0] h);
    bit [7:0] alpha, red, green, blue;
    alpha = h[31:24];
    red = (h[7:0] < alpha) ? h[7:0] : alpha;
    green = (h[15:8] < alpha) ? h[15:8] : alpha;
    blue = (h[23:16] < alpha) ? h[23:16] : alpha;
    return {alpha, blue, green, red};
  endfunction

  function automatic bit [31:0] texel(int column, int row, bit [31:0] seed);
    return premul(hash32(((row << 10) | column) ^ seed));
  endfunction

  function automatic bit [31:0] upstream_pixel(int number, bit [31:0] seed);
    return premul(hash32(number ^ seed));
  endfunction

endpackage
