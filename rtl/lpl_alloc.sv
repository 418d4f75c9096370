module lpl_alloc #(
  parameter bit PARITY = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic [5:0]   last_col,
  input  logic [4:0]   last_row,
  input  logic [3:0]   cfg_avg_shift,
  input  logic [31:0]  cfg_global_limit,
  input  logic [255:0] cfg_rail_limit,
  input  logic [191:0] cfg_rail_map,
  input  logic [479:0] cfg_curve,
  input  logic [395:0] cfg_r2g,
  output logic         alloc_rd_en,
  output logic [2:0]   alloc_rd_bank,
  output logic [7:0]   alloc_rd_addr,
  input  logic [31:0]  alloc_rd_data,
  input  logic         alloc_rd_fail,
  output logic         ev_overrun,
  output logic [11:0]  fallback_gain,
  output logic         written_mark,
  output logic         seq_running,
  output logic         sweep_start,
  output logic [11:0]  sweep_fallback,
  output logic         target_fetch,
  output logic         target_valid,
  output logic         target_update,
  output logic [11:0]  target_gain,
  output logic         parity_fail,
  output logic [15:0]  parity_record
);

  // schedule, in cycles from the end-of-frame group
  localparam logic [14:0] T_P0    = 15'd32;     // first zone read of pass 0
  localparam logic [14:0] T_SWEEP = 15'd35;     // sweep write of gain word 0
  localparam logic [14:0] T_SCALE = 15'd2110;   // scale and fallback held, outputs switch at its end
  localparam logic [14:0] T_PASS  = 15'd2125;   // write of gain word 0 in pass 1
  localparam logic [14:0] T_END   = 15'd18506;  // one past the last gain write

  // events derived from the schedule
  localparam logic [14:0] SNAPSHOT        = 15'd8;
  localparam logic [14:0] SWEEP_START     = T_SWEEP - 15'd4;
  localparam logic [14:0] DIVIDE_LOAD     = T_SCALE - 15'd21;
  localparam logic [14:0] DIVIDE_LAST     = T_SCALE - 15'd5;
  localparam logic [14:0] FALLBACK_INJECT = T_SCALE - 15'd4;
  localparam logic [14:0] PASS1_READ      = T_PASS - 15'd28;
  localparam logic [14:0] END_LAST        = T_END - 15'd1;

  logic        running;
  logic [14:0] seq_cycle;
  logic        datapath_clk;

  logic        at_snapshot;
  logic        at_sweep_start;
  logic        at_divide_load;
  logic        dividing;
  logic        at_divide_last;
  logic        at_fallback_inject;
  logic        at_scale;
  logic        at_headroom_load;

  logic        read_active;
  logic        read_fire;
  logic [10:0] read_zone;
  logic [3:0]  read_pass;
  logic        read_mask;

  logic [9:1]  sum_valid;
  logic [23:1] pass_valid;

  logic [34:0] sum;
  logic [34:0] divide_remainder;
  logic [35:0] divide_trial;
  logic        divide_ge;
  logic        within_limit;
  logic [16:0] scale;

  logic [36:0] headroom [8];

  // sequence timer
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      seq_cycle <= '0;
    end else if (frame_end) begin
      running <= 1'b1;
      seq_cycle <= 15'd1;
    end else if (frame_start || seq_cycle == END_LAST) begin
      running <= 1'b0;
      seq_cycle <= '0;
    end else if (running) begin
      seq_cycle <= seq_cycle + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= frame_start & running;
    end
  end

  // schedule events, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (rst || frame_start || frame_end) begin
      at_snapshot <= 1'b0;
      at_sweep_start <= 1'b0;
      at_divide_load <= 1'b0;
      dividing <= 1'b0;
      at_divide_last <= 1'b0;
      at_fallback_inject <= 1'b0;
      at_scale <= 1'b0;
      at_headroom_load <= 1'b0;
    end else begin
      at_snapshot <= seq_cycle == SNAPSHOT - 15'd1;
      at_sweep_start <= seq_cycle == SWEEP_START - 15'd1;
      at_divide_load <= seq_cycle == DIVIDE_LOAD - 15'd1;
      dividing <= seq_cycle >= DIVIDE_LOAD && seq_cycle < DIVIDE_LAST;
      at_divide_last <= seq_cycle == DIVIDE_LAST - 15'd1;
      at_fallback_inject <= seq_cycle == FALLBACK_INJECT - 15'd1;
      at_scale <= seq_cycle == T_SCALE - 15'd1;
      at_headroom_load <= seq_cycle == PASS1_READ - 15'd1;
    end
  end

  assign seq_running = running;
  assign sweep_start = at_sweep_start;

  // the datapath only moves while a sequence runs
  lpl_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // fallback gain and written mark
  // Both change only where a blank finishes pass 0. The mark inverts there, so every slot that
  // the class passes do not write falls back, and a blank cut earlier leaves the display as it was.
  always_ff @(posedge clk) begin
    if (rst) begin
      fallback_gain <= 12'h800;
      written_mark <= 1'b1;
    end else if (at_scale && !frame_start) begin
      fallback_gain <= target_gain;
      written_mark <= ~written_mark;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (at_snapshot) begin
      sweep_fallback <= fallback_gain;
    end
  end

  // zone read counters
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (frame_start || frame_end) begin
      read_active <= 1'b0;
    end else if (seq_cycle == T_P0 - 15'd1 || seq_cycle == PASS1_READ - 15'd1) begin
      read_active <= 1'b1;
    end else if (read_zone == 11'd2047 && (read_pass == 4'd0 || read_pass == 4'd8)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_cycle == T_P0 - 15'd1) begin
      read_zone <= '0;
      read_pass <= '0;
    end else if (read_active) begin
      read_zone <= read_zone + 11'd1;
      if (read_zone == 11'd2047) begin
        read_pass <= read_pass + 4'd1;
      end
    end
  end

  assign read_fire = read_active & ~frame_start;
  assign alloc_rd_en = read_fire;
  assign alloc_rd_bank = read_zone[2:0];
  assign alloc_rd_addr = read_zone[10:3];
  assign read_mask = read_zone[5:0] > last_col || read_zone[10:6] > last_row;

  // zone valid flags, pass 0 and passes 1 to 8
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= '0;
      pass_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[8:1], read_fire & (read_pass == 4'd0)};
      pass_valid <= {pass_valid[22:1], read_fire & (read_pass != 4'd0)};
    end
  end

  // zone tags
  logic [2:0]  stage_class_target [1:7];
  logic [2:0]  stage_rail [1:11];
  logic        s1_mask;

  always_ff @(posedge datapath_clk) begin
    s1_mask <= read_mask;
    stage_class_target[1] <= read_pass[2:0] - 3'd1;
    stage_rail[1] <= cfg_rail_map[3 * read_zone[5:0] +: 3];
    for (int n = 2; n <= 7; n++) begin
      stage_class_target[n] <= stage_class_target[n - 1];
    end
    for (int n = 2; n <= 11; n++) begin
      stage_rail[n] <= stage_rail[n - 1];
    end
  end

  // parity of the zone word, checked inside the extent only
  // A failing word is flagged in stage 1 and replaced by a full-white zone in stage 2. Pass 0
  // sums that zone; a class pass grants it nothing, since its class may match a second pass.
  logic        s2_fail;
  logic        s7_fail;

  if (PARITY) begin : g_parity
    logic [10:0] s1_zone;
    logic        fail_stage [3:7];
    logic [10:0] fail_zone;
    logic        fail_pass;

    always_ff @(posedge datapath_clk) begin
      s1_zone <= read_zone;
      s2_fail <= alloc_rd_fail & ~s1_mask;
      fail_stage[3] <= s2_fail;
      for (int n = 4; n <= 7; n++) begin
        fail_stage[n] <= fail_stage[n - 1];
      end
    end

    assign s7_fail = fail_stage[7];

    // event of pass 0 (class 1) or of a class pass (class 2)
    always_ff @(posedge clk) begin
      if (rst)
        parity_fail <= 1'b0;
      else
        parity_fail <= (sum_valid[1] | pass_valid[1]) & alloc_rd_fail & ~s1_mask;
      fail_zone <= s1_zone;
      fail_pass <= pass_valid[1];
    end

    assign parity_record = {2'd0, fail_zone[10:3], fail_zone[2:0], fail_pass ? 3'd2 : 3'd1};
  end else begin : g_no_parity
    assign s2_fail = 1'b0;
    assign s7_fail = 1'b0;
    assign parity_fail = 1'b0;
    assign parity_record = '0;
  end

  // load of the zone, up to the last divider stage
  logic [21:0] stage_load [2:18];
  logic [21:0] s2_load;

  assign s2_load = stage_load[2] | {22{s2_fail}};

  always_ff @(posedge datapath_clk) begin
    stage_load[2] <= s1_mask ? '0 : alloc_rd_data[21:0];
    stage_load[3] <= s2_load;
    for (int n = 4; n <= 18; n++) begin
      stage_load[n] <= stage_load[n - 1];
    end
  end

  // stage 2: average shift
  logic [9:0]  s2_peak;
  logic [9:0]  s3_peak;
  logic [21:0] s3_shifted;

  always_ff @(posedge datapath_clk) begin
    s2_peak <= s1_mask ? '0 : alloc_rd_data[31:22];
    s3_peak <= s2_peak | {10{s2_fail}};
    s3_shifted <= s2_load >> cfg_avg_shift;
  end

  // radix 4 quotient digit; three times the divisor comes precomputed, so the three trial
  // subtractions run side by side
  function automatic logic [23:0] divide_digit(input logic [21:0] remainder, input logic [1:0] next_bits,
                                               input logic [21:0] divisor, input logic [23:0] divisor3);
    logic [23:0] partial;
    logic [24:0] minus1;
    logic [24:0] minus2;
    logic [24:0] minus3;
    partial = {remainder, next_bits};
    minus1 = {1'b0, partial} - {3'b000, divisor};
    minus2 = {1'b0, partial} - {2'b00, divisor, 1'b0};
    minus3 = {1'b0, partial} - {1'b0, divisor3};
    if (!minus3[24]) begin
      divide_digit = {2'd3, minus3[21:0]};
    end else if (!minus2[24]) begin
      divide_digit = {2'd2, minus2[21:0]};
    end else if (!minus1[24]) begin
      divide_digit = {2'd1, minus1[21:0]};
    end else begin
      divide_digit = {2'd0, partial[21:0]};
    end
  endfunction

  // stage 3: average, saturation and quotient bit 4
  logic [9:0]  s3_average;
  logic [9:0]  s3_partial;
  logic        s3_bit4;
  logic [9:0]  s4_average;
  logic [11:0] s4_average3;
  logic [9:0]  s4_remainder;
  logic        s4_quotient;
  logic        s4_saturated;
  logic        s4_peak_zero;
  logic [1:0]  s4_peak_low;
  logic [23:0] s4_digit;

  assign s3_average = |s3_shifted[21:10] ? 10'd1023 : s3_shifted[9:0];
  assign s3_partial = {2'b00, s3_peak[9:2]};
  assign s3_bit4 = s3_partial >= s3_average;

  // the index saturates when the peak over 8 reaches the average
  always_ff @(posedge datapath_clk) begin
    s4_average <= s3_average;
    s4_average3 <= {2'b00, s3_average} + {1'b0, s3_average, 1'b0};
    s4_quotient <= s3_bit4;
    s4_remainder <= s3_bit4 ? s3_partial - s3_average : s3_partial;
    s4_saturated <= {3'b000, s3_peak[9:3]} >= s3_average;
    s4_peak_zero <= s3_peak == '0;
    s4_peak_low <= s3_peak[1:0];
  end

  assign s4_digit = divide_digit({12'd0, s4_remainder}, s4_peak_low, {12'd0, s4_average}, {12'd0, s4_average3});

  // stage 4 and 5: quotient bits 3 to 0
  logic [9:0]  s5_average;
  logic [11:0] s5_average3;
  logic [9:0]  s5_remainder;
  logic [2:0]  s5_quotient;
  logic        s5_saturated;
  logic        s5_peak_zero;
  logic [23:0] s5_digit;
  logic [4:0]  s6_index;

  always_ff @(posedge datapath_clk) begin
    s5_average <= s4_average;
    s5_average3 <= s4_average3;
    s5_remainder <= s4_digit[9:0];
    s5_quotient <= {s4_quotient, s4_digit[23:22]};
    s5_saturated <= s4_saturated;
    s5_peak_zero <= s4_peak_zero;
  end

  assign s5_digit = divide_digit({12'd0, s5_remainder}, 2'b00, {12'd0, s5_average}, {12'd0, s5_average3});

  // an empty average with a lit peak also lands on index 31
  always_ff @(posedge datapath_clk) begin
    if (s5_peak_zero) begin
      s6_index <= 5'd0;
    end else if (s5_saturated) begin
      s6_index <= 5'd31;
    end else begin
      s6_index <= {s5_quotient, s5_digit[23:22]};
    end
  end

  // stage 6: curve lookup
  logic [11:0] stage_boost [7:11];
  logic [2:0]  s7_class;

  always_ff @(posedge datapath_clk) begin
    {s7_class, stage_boost[7]} <= cfg_curve[15 * s6_index +: 15];
    for (int n = 8; n <= 11; n++) begin
      stage_boost[n] <= stage_boost[n - 1];
    end
  end

  // stage 7 and 8: request
  logic [25:0] s8_product [3];
  logic [33:0] s8_sum;
  logic [22:0] stage_request [9:11];
  logic        stage_match [8:11];

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 3; i++) begin
      s8_product[i] <= stage_load[7] * stage_boost[7][4 * i +: 4];
    end
    stage_match[8] <= s7_class == stage_class_target[7] && !s7_fail;
    for (int n = 9; n <= 11; n++) begin
      stage_match[n] <= stage_match[n - 1];
    end
  end

  assign s8_sum = {8'd0, s8_product[0]} + {4'd0, s8_product[1], 4'd0} + {s8_product[2], 8'd0};

  always_ff @(posedge datapath_clk) begin
    stage_request[9] <= s8_sum[33:11];
    for (int n = 10; n <= 11; n++) begin
      stage_request[n] <= stage_request[n - 1];
    end
  end

  // stage 9: global sum
  always_ff @(posedge datapath_clk) begin
    if (at_snapshot) begin
      sum <= '0;
    end else if (sum_valid[9]) begin
      sum <= sum + {12'd0, stage_request[9]};
    end
  end

  // stage 9 to 11: scaled request and boost times scale
  logic [26:0] s10_request_product [4];
  logic [15:0] s10_boost_product [4];
  logic [30:0] s11_request_low;
  logic [30:0] s11_request_high;
  logic [19:0] s11_boost_low;
  logic [19:0] s11_boost_high;
  logic [38:0] s11_request_scaled;
  logic [27:0] s11_boost_scaled;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 4; i++) begin
      s10_request_product[i] <= stage_request[9] * scale[4 * i +: 4];
      s10_boost_product[i] <= stage_boost[9] * scale[4 * i +: 4];
    end
    s11_request_low <= {4'd0, s10_request_product[0]} + {s10_request_product[1], 4'd0};
    s11_request_high <= {4'd0, s10_request_product[2]} + {s10_request_product[3], 4'd0};
    s11_boost_low <= {4'd0, s10_boost_product[0]} + {s10_boost_product[1], 4'd0};
    s11_boost_high <= {4'd0, s10_boost_product[2]} + {s10_boost_product[3], 4'd0};
  end

  assign s11_request_scaled = {8'd0, s11_request_low} + {s11_request_high, 8'd0};
  assign s11_boost_scaled = {8'd0, s11_boost_low} + {s11_boost_high, 8'd0};

  // stage 11: headroom of the selected rail, bypassed when the zone ahead used the same rail
  logic        s11_active;
  logic [7:0]  s11_rail_select;
  logic        s11_bypass;
  logic [36:0] s11_headroom;
  logic [22:0] s12_scaled;
  logic [7:0]  s12_write_select;
  logic [36:0] s12_headroom;
  logic [36:0] s12_difference;

  always_ff @(posedge datapath_clk) begin
    s11_active <= pass_valid[10] & stage_match[10];
    s11_rail_select <= 8'd1 << stage_rail[10];
    s11_bypass <= s11_active && stage_rail[11] == stage_rail[10];
  end

  always_comb begin
    s11_headroom = '0;
    for (int i = 0; i < 8; i++) begin
      s11_headroom |= headroom[i] & {37{s11_rail_select[i]}};
    end
  end

  always_ff @(posedge datapath_clk) begin
    s12_scaled <= scale[16] ? stage_request[11] : s11_request_scaled[38:16];
    s12_write_select <= s11_active ? s11_rail_select : 8'd0;
    s12_headroom <= s11_bypass ? s12_difference : s11_headroom;
  end

  // stage 12: rail loop
  // Headroom is kept unclamped and read as zero when negative, which keeps the clamp out of the
  // loop. 37 bits hold the lowest value, every scaled request of the frame charged to one rail.
  assign s12_difference = s12_headroom - {14'd0, s12_scaled};

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (at_headroom_load) begin
        headroom[i] <= {5'd0, cfg_rail_limit[32 * i +: 32]};
      end else if (s12_write_select[i]) begin
        headroom[i] <= s12_difference;
      end
    end
  end

  // stage 13 to 18: ratio of a rail-limited zone, two quotient bits a stage
  logic [21:0] ratio_remainder [13:18];
  logic [23:0] ratio_load3 [13:18];
  logic [11:0] ratio_quotient [14:19];
  logic        ratio_load_zero [13:19];
  logic        ratio_limited [13:19];
  logic        s13_dividend_bit;
  logic [23:0] ratio_digit [13:18];

  always_comb begin
    ratio_digit[13] = divide_digit(ratio_remainder[13], {s13_dividend_bit, 1'b0}, stage_load[13], ratio_load3[13]);
    for (int n = 14; n <= 18; n++) begin
      ratio_digit[n] = divide_digit(ratio_remainder[n], 2'b00, stage_load[n], ratio_load3[n]);
    end
  end

  // a limited zone is granted its headroom, which is below twice its load; its ratio stays below
  // its boost, so the quotient needs no clamp
  always_ff @(posedge datapath_clk) begin
    ratio_remainder[13] <= s12_headroom[36] ? '0 : s12_headroom[22:1];
    s13_dividend_bit <= s12_headroom[0] & ~s12_headroom[36];
    ratio_load3[13] <= {2'b00, stage_load[12]} + {1'b0, stage_load[12], 1'b0};
    ratio_load_zero[13] <= stage_load[12] == '0;
    ratio_limited[13] <= s12_difference[36] & (s12_scaled != '0);
    ratio_quotient[14] <= {10'd0, ratio_digit[13][23:22]};
    for (int n = 14; n <= 18; n++) begin
      ratio_remainder[n] <= ratio_digit[n - 1][21:0];
      ratio_load3[n] <= ratio_load3[n - 1];
    end
    for (int n = 15; n <= 19; n++) begin
      ratio_quotient[n] <= {ratio_quotient[n - 1][9:0], ratio_digit[n - 1][23:22]};
    end
    for (int n = 14; n <= 19; n++) begin
      ratio_load_zero[n] <= ratio_load_zero[n - 1];
      ratio_limited[n] <= ratio_limited[n - 1];
    end
  end

  // scale is at most 1.0, so the scaled boost needs no clamp either
  logic [11:0] stage_boost_ratio [12:19];
  logic        stage_active [12:23];

  always_ff @(posedge datapath_clk) begin
    stage_boost_ratio[12] <= scale[16] ? stage_boost[11] : s11_boost_scaled[27:16];
    stage_active[12] <= s11_active;
    for (int n = 13; n <= 19; n++) begin
      stage_boost_ratio[n] <= stage_boost_ratio[n - 1];
    end
    for (int n = 13; n <= 23; n++) begin
      stage_active[n] <= stage_active[n - 1];
    end
  end

  // stage 19: ratio select; the fallback gain borrows the table between pass 0 and pass 1
  logic [11:0] s20_ratio;

  always_ff @(posedge datapath_clk) begin
    if (at_fallback_inject || ratio_load_zero[19]) begin
      s20_ratio <= scale[16:5];
    end else if (ratio_limited[19]) begin
      s20_ratio <= ratio_quotient[19];
    end else begin
      s20_ratio <= stage_boost_ratio[19];
    end
  end

  // stage 20 to 22: ratio to gain as a weighted sum of the two knots
  logic [4:0]  s20_knot;
  logic [11:0] s21_knot_low;
  logic [11:0] s21_knot_high;
  logic [6:0]  s21_fraction;
  logic [7:0]  s21_weight;
  logic [15:0] s22_product [4];
  logic [19:0] s22_sum;

  assign s20_knot = s20_ratio[11:7];

  always_ff @(posedge datapath_clk) begin
    s21_knot_low <= cfg_r2g[12 * s20_knot +: 12];
    s21_knot_high <= cfg_r2g[12 * s20_knot + 12 +: 12];
    s21_fraction <= s20_ratio[6:0];
    s21_weight <= 8'd128 - {1'b0, s20_ratio[6:0]};
    s22_product[0] <= s21_knot_low * s21_weight[3:0];
    s22_product[1] <= s21_knot_low * s21_weight[7:4];
    s22_product[2] <= s21_knot_high * s21_fraction[3:0];
    s22_product[3] <= s21_knot_high * s21_fraction[6:4];
    target_gain <= s22_sum[18:7];
  end

  assign s22_sum = {4'd0, s22_product[0]} + {s22_product[1], 4'd0} + {4'd0, s22_product[2]}
                 + {s22_product[3], 4'd0} + 20'd64;

  assign target_fetch = pass_valid[21];
  assign target_valid = pass_valid[23];
  assign target_update = stage_active[23];

  // global scale, one quotient bit a cycle
  assign divide_trial = {divide_remainder, 1'b0};
  assign divide_ge = divide_trial >= {1'b0, sum};

  always_ff @(posedge datapath_clk) begin
    if (at_divide_load) begin
      divide_remainder <= {3'd0, cfg_global_limit};
      within_limit <= sum <= {3'd0, cfg_global_limit};
    end else if (dividing) begin
      divide_remainder <= divide_ge ? 35'(divide_trial - {1'b0, sum}) : divide_trial[34:0];
    end
    if (at_divide_last && within_limit) begin
      scale <= 17'h10000;
    end else if (dividing) begin
      scale <= {1'b0, scale[14:0], divide_ge};
    end
  end

endmodule
