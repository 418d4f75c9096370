module lpl_gamma_lane #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic [9:0]            code,
  input  logic [ENTRIES*32-1:0] entries,
  output logic [11:0]           lin
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [9:0] knot [ENTRIES];
  logic [11:0] base [ENTRIES];
  logic [9:0] slope [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_field
    assign knot[e] = entries[32*e +: 10];
    assign base[e] = entries[32*e + 10 +: 12];
    assign slope[e] = entries[32*e + 22 +: 10];
  end

  // knot compare
  logic [ENTRIES-1:0] match;

  always_comb begin
    match[0] = 1'b1;
    for (int e = 1; e < ENTRIES; e++)
      match[e] = knot[e] <= code;
  end

  // matches above each entry, as a log-depth or tree
  logic [ENTRIES-1:0] above [LEVELS+1];

  always_comb begin
    above[0] = match >> 1;
    for (int level = 0; level < LEVELS; level++)
      for (int e = 0; e < ENTRIES; e++)
        if (e + (1 << level) < ENTRIES)
          above[level+1][e] = above[level][e] | above[level][e + (1 << level)];
        else
          above[level+1][e] = above[level][e];
  end

  logic [ENTRIES-1:0] select;
  logic [9:0] code_2;

  always_ff @(posedge clk) begin
    select <= match & ~above[LEVELS];
    code_2 <= code;
  end

  // entry select
  logic [9:0] knot_selected;
  logic [11:0] base_selected;
  logic [9:0] slope_selected;

  always_comb begin
    knot_selected = '0;
    base_selected = '0;
    slope_selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      knot_selected |= knot[e] & {10{select[e]}};
      base_selected |= base[e] & {12{select[e]}};
      slope_selected |= slope[e] & {10{select[e]}};
    end
  end

  logic [9:0] offset_3;
  logic [11:0] base_3;
  logic [9:0] slope_3;

  always_ff @(posedge clk) begin
    offset_3 <= code_2 - knot_selected;
    base_3 <= base_selected;
    slope_3 <= slope_selected;
  end

  // offset times slope, as two partial products added in the next stage
  logic [14:0] product_low_4;
  logic [14:0] product_high_4;
  logic [11:0] base_4;

  always_ff @(posedge clk) begin
    product_low_4 <= offset_3 * slope_3[4:0];
    product_high_4 <= offset_3 * slope_3[9:5];
    base_4 <= base_3;
  end

  // add and saturate
  logic [20:0] sum;

  assign sum = {3'd0, base_4, 6'd0} + 21'(product_low_4) + {1'b0, product_high_4, 5'd0};

  always_ff @(posedge clk) begin
    lin <= sum[20:6] > 15'd4095 ? 12'd4095 : sum[17:6];
  end

endmodule
