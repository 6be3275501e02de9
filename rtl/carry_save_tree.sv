module carry_save_tree #(
  parameter int WIDTH = 56
) (
  input  logic [16:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  typedef logic [WIDTH-1:0] tree_row_t;

  function automatic tree_row_t majority(tree_row_t a, tree_row_t b, tree_row_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // 17 rows to two in six levels
  tree_row_t level1 [12];
  tree_row_t level2 [8];
  tree_row_t level3 [6];
  tree_row_t level4 [4];
  tree_row_t level5 [3];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      level1[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = majority(rows[3*group], rows[3*group+1], rows[3*group+2]) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++) begin
      level2[2*group]   = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]) << 1;
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group]   = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = majority(level2[3*group], level2[3*group+1], level2[3*group+2]) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      level4[2*group]   = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
      level4[2*group+1] = majority(level3[3*group], level3[3*group+1], level3[3*group+2]) << 1;
    end
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
    level5[2] = level4[3];
  end

  assign sum   = level5[0] ^ level5[1] ^ level5[2];
  assign carry = majority(level5[0], level5[1], level5[2]) << 1;

endmodule
