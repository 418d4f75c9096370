module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  // write replaces the word; read data is the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
