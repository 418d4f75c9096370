module lpl_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        test_enable,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  // The macro draws its clock energy on every edge, enabled or not, and is
  // idle in most cycles, so its clock runs only in a cycle that accesses it.
  logic macro_clk;

  lpl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x34 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
