module lpl_gain (
  input  logic         clk,
  input  logic         rst,
  input  logic         s4_valid,
  input  logic         s4_sof,
  input  logic         s4_eol,
  input  logic         s4_eof,
  input  logic [119:0] s4_data,
  input  logic [47:0]  s4_gain,
  output logic         vo_valid,
  output logic         vo_sof,
  output logic         vo_eol,
  output logic         vo_eof,
  output logic [119:0] vo_data
);

  logic [21:0]  lane_sum [12];
  logic [21:0]  lane_carry [12];

  logic         s5_valid;
  logic         s5_sof;
  logic         s5_eol;
  logic         s5_eof;
  logic [21:0]  s5_sum [12];
  logic [21:0]  s5_carry [12];
  logic [21:0]  s5_total [12];

  logic         s6_valid;
  logic         s6_sof;
  logic         s6_eol;
  logic         s6_eof;
  logic [119:0] s6_data;

  // stage 5: code times gain in carry-save form
  for (genvar l = 0; l < 12; l++) begin : lane
    logic [9:0]             code;
    logic [11:0]            gain;
    logic [10:0][21:0]      rows;

    assign code = s4_data[10*l +: 10];
    assign gain = s4_gain[12*(l/3) +: 12];

    for (genvar j = 0; j < 10; j++) begin : product
      assign rows[j] = code[j] ? 22'(gain) << j : 22'd0;
    end

    // half an lsb of the result
    assign rows[10] = 22'd1024;

    lpl_carry_save #(
      .ROWS  (11),
      .WIDTH (22)
    ) u_reduce (
      .rows  (rows),
      .sum   (lane_sum[l]),
      .carry (lane_carry[l])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_sof <= s4_sof;
    s5_eol <= s4_eol;
    s5_eof <= s4_eof;
    s5_sum <= lane_sum;
    s5_carry <= lane_carry;
  end

  // stage 6: carry-propagate add, shift and clamp
  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_sof <= s5_sof;
    s6_eol <= s5_eol;
    s6_eof <= s5_eof;
  end

  for (genvar l = 0; l < 12; l++) begin : clamp
    assign s5_total[l] = s5_sum[l] + s5_carry[l];

    always_ff @(posedge clk) begin
      s6_data[10*l +: 10] <= s5_total[l][21] ? 10'd1023 : s5_total[l][20:11];
    end
  end

  // stage 7: output port register
  always_ff @(posedge clk) begin
    if (rst || !s6_valid) begin
      vo_valid <= 1'b0;
      vo_sof <= 1'b0;
      vo_eol <= 1'b0;
      vo_eof <= 1'b0;
      vo_data <= 120'd0;
    end else begin
      vo_valid <= 1'b1;
      vo_sof <= s6_sof;
      vo_eol <= s6_eol;
      vo_eof <= s6_eof;
      vo_data <= s6_data;
    end
  end

endmodule
