module lpl_estimator #(
  parameter int GAMMA_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s0_valid,
  input  logic         s0_sof,
  input  logic         s0_eol,
  input  logic         s0_eof,
  input  logic [119:0] s0_data,
  input  logic         commit,

  input  logic         gamma_wr_en,
  input  logic [1:0]   gamma_wr_color,
  input  logic [5:0]   gamma_wr_index,
  input  logic [31:0]  gamma_wr_data,
  input  logic [1:0]   gamma_rd_color,
  input  logic [5:0]   gamma_rd_index,
  output logic [31:0]  gamma_rd_data,

  output logic         est_valid,
  output logic         est_sof,
  output logic         est_eol,
  output logic         est_eof,
  output logic [15:0]  est_current,
  output logic [9:0]   est_peak
);

  localparam int EST_LATENCY = 6;

  // gamma tables, one per color
  logic [GAMMA_ENTRIES*32-1:0] active [3];
  logic [31:0] read_data [3];

  for (genvar color = 0; color < 3; color++) begin : g_table
    lpl_gamma_table #(
      .ENTRIES (GAMMA_ENTRIES)
    ) u_table (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write_en    (gamma_wr_en && gamma_wr_color == 2'(color)),
      .write_index (gamma_wr_index),
      .write_data  (gamma_wr_data),
      .commit      (commit),
      .read_index  (gamma_rd_index),
      .read_data   (read_data[color]),
      .active      (active[color])
    );
  end

  always_comb begin
    case (gamma_rd_color)
      2'd0:    gamma_rd_data = read_data[0];
      2'd1:    gamma_rd_data = read_data[1];
      2'd2:    gamma_rd_data = read_data[2];
      default: gamma_rd_data = '0;
    endcase
  end

  // lane codes, lane 3p+k holds color k of pixel p
  logic [9:0] code_1 [12];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        code_1[3*p + k] <= s0_data[30*p + 20 - 10*k +: 10];
  end

  logic [11:0] lin_5 [12];

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    lpl_gamma_lane #(
      .ENTRIES (GAMMA_ENTRIES)
    ) u_lane (
      .clk     (clk),
      .code    (code_1[lane]),
      .entries (active[lane % 3]),
      .lin     (lin_5[lane])
    );
  end

  // group current
  logic [15:0] current_sum;

  always_comb begin
    current_sum = '0;
    for (int lane = 0; lane < 12; lane++)
      current_sum += 16'(lin_5[lane]);
  end

  always_ff @(posedge clk) begin
    est_current <= current_sum;
  end

  // group peak, two compare levels a stage
  logic [9:0] peak_2 [3];
  logic [9:0] peak_3;
  logic [9:0] peak_4;
  logic [9:0] peak_5;

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return a > b ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 3; quad++)
      peak_2[quad] <= larger(larger(code_1[4*quad], code_1[4*quad + 1]),
                             larger(code_1[4*quad + 2], code_1[4*quad + 3]));
    peak_3 <= larger(larger(peak_2[0], peak_2[1]), peak_2[2]);
    peak_4 <= peak_3;
    peak_5 <= peak_4;
    est_peak <= peak_5;
  end

  // valid and markers
  logic [3:0] marks [EST_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < EST_LATENCY; stage++)
        marks[stage] <= '0;
    end else begin
      marks[0] <= {s0_valid, s0_sof, s0_eol, s0_eof};
      for (int stage = 1; stage < EST_LATENCY; stage++)
        marks[stage] <= marks[stage-1];
    end
  end

  assign {est_valid, est_sof, est_eol, est_eof} = marks[EST_LATENCY-1];

endmodule
