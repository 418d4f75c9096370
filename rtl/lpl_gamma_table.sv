module lpl_gamma_table #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  write_en,
  input  logic [5:0]            write_index,
  input  logic [31:0]           write_data,
  input  logic                  commit,
  input  logic [5:0]            read_index,
  output logic [31:0]           read_data,
  output logic [ENTRIES*32-1:0] active
);

  logic [ENTRIES-1:0][31:0] pending;

  // the gates open during reset so that the synchronous reset reaches every entry
  logic active_enable;

  assign active_enable = rst | commit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic pending_enable;
    logic pending_clk;
    logic active_clk;

    assign pending_enable = rst | (write_en && write_index == 6'(e));

    lpl_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_enable),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    logic [31:0] pending_entry;

    always_ff @(posedge pending_clk) begin
      if (rst)
        pending_entry <= '0;
      else
        pending_entry <= write_data;
    end

    assign pending[e] = pending_entry;

    lpl_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    // the active copy has no reset of its own: it loads the cleared pending entry
    // in the second cycle of reset, which lasts far longer
    if (e == 0) begin : g_first
      logic [31:10] entry;

      always_ff @(posedge active_clk) begin
        entry <= pending[e][31:10];
      end

      assign active[31:0] = {entry, 10'd0};
    end else begin : g_other
      logic [31:0] entry;

      always_ff @(posedge active_clk) begin
        entry <= pending[e];
      end

      assign active[32*e +: 32] = entry;
    end
  end

  // register read-back
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (read_index == 6'(e))
        read_data = pending[e];
  end

endmodule
