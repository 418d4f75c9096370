module lpl_interpolator (
  input  logic        [11:0] base,
  input  logic signed [12:0] difference,
  input  logic        [11:0] weight,
  output logic        [23:0] sum,
  output logic        [23:0] carry
);

  logic [12:0][23:0] rows;

  // difference times weight, one row per weight bit
  // sign bits enter inverted; with the extra bit of row 0 the constants this leaves add
  // up to 2^24, so the sum is exact modulo 2^24
  for (genvar j = 0; j < 12; j++) begin : product
    logic        negative;
    logic [11:0] magnitude;

    assign negative = weight[j] & difference[12];
    assign magnitude = weight[j] ? difference[11:0] : 12'd0;

    if (j == 0) begin : first
      assign rows[j] = {10'd0, ~negative, negative, magnitude};
    end else begin : other
      assign rows[j] = 24'({~negative, magnitude}) << j;
    end
  end

  // base * 4096 plus half an lsb of the result
  assign rows[12] = {base, 12'h800};

  lpl_carry_save #(
    .ROWS  (13),
    .WIDTH (24)
  ) u_reduce (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
