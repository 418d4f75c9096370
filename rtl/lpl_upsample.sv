module lpl_upsample #(
  parameter bit PARITY = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         s0_valid,
  input  logic         s0_sof,
  input  logic         s0_eol,
  input  logic         s0_eof,
  input  logic [119:0] s0_data,
  input  logic         cfg_enable,
  input  logic [10:0]  cfg_zone_w,
  input  logic [9:0]   cfg_zone_h,
  input  logic [11:0]  cfg_hstep,
  input  logic [11:0]  cfg_vstep,
  input  logic [11:0]  fallback_gain,
  input  logic         written_mark,
  output logic         up_rd_en0,
  output logic [7:0]   up_rd_addr0,
  output logic         up_rd_en1,
  output logic [7:0]   up_rd_addr1,
  input  logic [63:0]  up_rd_data0,
  input  logic [63:0]  up_rd_data1,
  output logic         s4_valid,
  output logic         s4_sof,
  output logic         s4_eol,
  output logic         s4_eof,
  output logic [119:0] s4_data,
  output logic [47:0]  s4_gain,
  output logic [1:0]   parity_fail,
  output logic [31:0]  parity_record
);

  logic         line_done;
  logic [6:0]   pixel_region;
  logic [8:0]   pixel_phase;
  logic [12:0]  pixel_weight;
  logic [8:0]   phase_limit;
  logic [8:0]   phase_up;
  logic         phase_wrap;
  logic [14:0]  weight_sum;

  logic         s1_valid;
  logic         s1_sof;
  logic         s1_eol;
  logic         s1_eof;
  logic [119:0] s1_data;
  logic         s1_line_start;
  logic         s1_advance;

  logic [11:0]  column_base;
  logic signed [12:0] column_difference;
  logic [14:0]  pixel_sum [4];

  logic         s2_valid;
  logic         s2_sof;
  logic         s2_eol;
  logic         s2_eof;
  logic [119:0] s2_data;
  logic [11:0]  s2_weight [4];

  logic [23:0]  interp_sum [4];
  logic [23:0]  interp_carry [4];

  logic         s3_valid;
  logic         s3_sof;
  logic         s3_eol;
  logic         s3_eof;
  logic [119:0] s3_data;
  logic [23:0]  s3_sum [4];
  logic [23:0]  s3_carry [4];
  logic [23:0]  s3_total [4];

  // stage 1: position of the group
  // region k spans the centres of columns k-1 and k, region 0 the left edge and region 64
  // the rest of the line; the weight of pixel 0 stops at 4096 so that later sums saturate
  assign phase_limit = (pixel_region == 7'd0) ? {1'b0, cfg_zone_w[10:3]} : cfg_zone_w[10:2];
  assign phase_up = pixel_phase + 9'd1;
  assign phase_wrap = (phase_up == phase_limit) && (pixel_region != 7'd64);
  assign weight_sum = {2'd0, pixel_weight} + {1'b0, cfg_hstep, 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      line_done <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      if (s0_valid) begin
        line_done <= s0_eol;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_sof <= s0_sof;
    s1_eol <= s0_eol;
    s1_eof <= s0_eof;
    s1_data <= s0_data;
    if (s0_valid) begin
      // a line starts from constants: a commit lands only at the end of the sof cycle
      if (s0_sof || line_done) begin
        pixel_region <= 7'd0;
        pixel_phase <= 9'd0;
        pixel_weight <= 13'd0;
        s1_line_start <= 1'b1;
        s1_advance <= 1'b0;
      end else begin
        pixel_region <= pixel_region + 7'(phase_wrap);
        pixel_phase <= phase_wrap ? 9'd0 : phase_up;
        if (phase_wrap || pixel_region == 7'd0) begin
          pixel_weight <= 13'd0;
        end else begin
          pixel_weight <= (weight_sum[14:12] != 3'd0) ? 13'd4096 : weight_sum[12:0];
        end
        s1_line_start <= 1'b0;
        s1_advance <= phase_wrap && (pixel_region != 7'd0);
      end
    end
  end

  // column gains
  lpl_column_gain #(
    .PARITY (PARITY)
  ) u_columns (
    .clk            (clk),
    .rst            (rst),
    .read_start     (s0_valid && s0_sof),
    .frame_end      (s0_valid && s0_eof),
    .start_of_frame (s1_valid && s1_sof),
    .start_of_line  (s1_valid && s1_line_start),
    .column_advance (s1_valid && s1_advance),
    .cfg_zone_h     (cfg_zone_h),
    .cfg_vstep      (cfg_vstep),
    .fallback_gain  (fallback_gain),
    .written_mark   (written_mark),
    .up_rd_en0      (up_rd_en0),
    .up_rd_addr0    (up_rd_addr0),
    .up_rd_en1      (up_rd_en1),
    .up_rd_addr1    (up_rd_addr1),
    .up_rd_data0    (up_rd_data0),
    .up_rd_data1    (up_rd_data1),
    .column_base    (column_base),
    .column_difference    (column_difference),
    .parity_fail    (parity_fail),
    .parity_record  (parity_record)
  );

  // stage 2: transit and pixel weights
  assign pixel_sum[0] = {2'd0, pixel_weight};
  assign pixel_sum[1] = {2'd0, pixel_weight} + {3'd0, cfg_hstep};
  assign pixel_sum[2] = {2'd0, pixel_weight} + {2'd0, cfg_hstep, 1'b0};
  assign pixel_sum[3] = {2'd0, pixel_weight} + {3'd0, cfg_hstep} + {2'd0, cfg_hstep, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_sof <= s1_sof;
    s2_eol <= s1_eol;
    s2_eof <= s1_eof;
    s2_data <= s1_data;
    for (int p = 0; p < 4; p++) begin
      if (pixel_region == 7'd0) begin
        s2_weight[p] <= 12'd0;
      end else begin
        s2_weight[p] <= (pixel_sum[p][14:12] != 3'd0) ? 12'd4095 : pixel_sum[p][11:0];
      end
    end
  end

  // stage 3: horizontal interpolation in carry-save form
  for (genvar p = 0; p < 4; p++) begin : horizontal
    lpl_interpolator u_interp (
      .base   (column_base),
      .difference (column_difference),
      .weight (s2_weight[p]),
      .sum    (interp_sum[p]),
      .carry  (interp_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_sof <= s2_sof;
    s3_eol <= s2_eol;
    s3_eof <= s2_eof;
    s3_data <= s2_data;
    s3_sum <= interp_sum;
    s3_carry <= interp_carry;
  end

  // stage 4: carry-propagate add and round
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_sof <= s3_sof;
    s4_eol <= s3_eol;
    s4_eof <= s3_eof;
    s4_data <= s3_data;
  end

  for (genvar p = 0; p < 4; p++) begin : rounding
    assign s3_total[p] = s3_sum[p] + s3_carry[p];

    always_ff @(posedge clk) begin
      s4_gain[12*p +: 12] <= cfg_enable ? s3_total[p][23:12] : 12'h800;
    end
  end

endmodule
