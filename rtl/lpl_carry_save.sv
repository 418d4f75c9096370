module lpl_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count / 3 * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // one row of 3:2 compressors per level, modulo 2^WIDTH
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [rows_at(l)-1:0][WIDTH-1:0] row;

    if (l == 0) begin : inputs
      assign row = rows;
    end else begin : compress
      localparam int ABOVE  = rows_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = level[LEVELS].row[0];
  assign carry = level[LEVELS].row[1];

endmodule
