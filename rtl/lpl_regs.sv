module lpl_regs #(
  parameter int GAMMA_ENTRIES = 32,
  parameter bit PARITY = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fabric_reset_seen_n,

  input  logic         req_toggle,
  input  logic [42:0]  req_word,
  output logic         ack_toggle,
  output logic [31:0]  resp_word,

  input  logic         commit,
  output logic         update_pending,

  input  logic         ready,
  input  logic         ev_overrun,
  input  logic         ev_long_line,
  input  logic         ev_extra_lines,
  input  logic [5:0]   last_col,
  input  logic [4:0]   last_row,

  output logic         gamma_wr_en,
  output logic [1:0]   gamma_wr_color,
  output logic [5:0]   gamma_wr_index,
  output logic [31:0]  gamma_wr_data,
  output logic [1:0]   gamma_rd_color,
  output logic [5:0]   gamma_rd_index,
  input  logic [31:0]  gamma_rd_data,

  output logic         cfg_enable,
  output logic [10:0]  cfg_zone_w,
  output logic [9:0]   cfg_zone_h,
  output logic [11:0]  cfg_hstep,
  output logic [11:0]  cfg_vstep,
  output logic [3:0]   cfg_load_shift,
  output logic [3:0]   cfg_avg_shift,
  output logic [31:0]  cfg_global_limit,
  output logic [11:0]  cfg_step,
  output logic [255:0] cfg_rail_limit,
  output logic [191:0] cfg_rail_map,
  output logic [479:0] cfg_curve,
  output logic [395:0] cfg_r2g,

  input  logic [6:0]       parity_fail,
  input  logic [6:0][15:0] parity_record,
  output logic [1:0]       parity_test
);

  logic        fabric_down;
  logic        req_seen;
  logic        start;
  logic        decode_valid;
  logic        access_valid;
  logic        read_valid;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  // fabric reset view
  // The view asserts asynchronously. It is registered once so that the
  // acknowledge toggle and the access sequence see the same value.
  always_ff @(posedge clk) begin
    fabric_down <= !fabric_reset_seen_n;
  end

  lpl_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  // request capture, then decode, access and read cycles
  assign start = (req_seen != ack_toggle) && !decode_valid && !access_valid && !read_valid;

  always_ff @(posedge clk) begin
    if (rst || fabric_down) begin
      decode_valid <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      decode_valid <= start;
      access_valid <= decode_valid;
      read_valid <= access_valid;
    end
  end

  // The registers below change only on a bus access or a commit, so each group
  // is clocked through a gate of its own. The gates open during reset, so that
  // the synchronous reset reaches every register.
  logic request_clk;

  lpl_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_addr <= req_word[42:33];
    access_write <= req_word[32];
    access_wdata <= req_word[31:0];
  end

  // address decode, one cycle ahead of the access
  // Word 0x000 to 0x0FC and word 0x100 to 0x180 share one select of
  // addr[7:2], so that each register is picked by a single flop.
  logic [63:0] word_select;
  logic        low_hit;
  logic        r2g_hit;
  logic        gamma_hit;
  logic        gamma_address;

  assign gamma_address = (access_addr[11:10] == 2'b01) && (access_addr[9:8] != 2'b11)
                         && (32'(access_addr[7:2]) < GAMMA_ENTRIES);

  logic decode_clk;

  lpl_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    word_select <= 64'd1 << access_addr[7:2];
    low_hit <= access_addr[11:8] == 4'h0;
    r2g_hit <= (access_addr[11:8] == 4'h1) && (access_addr[7:2] <= 6'd32);
    gamma_hit <= gamma_address;
  end

  // write enables, high in the access cycle only
  logic [6:0]  scalar_write;
  logic [7:0]  rail_limit_write;
  logic [7:0]  rail_map_write;
  logic [31:0] curve_write;
  logic [32:0] r2g_write;
  logic        gamma_write;

  always_ff @(posedge clk) begin
    scalar_write <= '0;
    rail_limit_write <= '0;
    rail_map_write <= '0;
    curve_write <= '0;
    r2g_write <= '0;
    gamma_write <= 1'b0;
    if (decode_valid && access_write) begin
      if (access_addr[11:5] == 7'h00)
        scalar_write <= 7'(8'd1 << access_addr[4:2]);
      if (access_addr[11:5] == 7'h01)
        rail_limit_write <= 8'd1 << access_addr[4:2];
      if (access_addr[11:5] == 7'h02)
        rail_map_write <= 8'd1 << access_addr[4:2];
      if (access_addr[11:7] == 5'h01)
        curve_write <= 32'd1 << access_addr[6:2];
      if (access_addr[11:8] == 4'h1)
        r2g_write <= 33'(64'd1 << access_addr[7:2]);
      gamma_write <= gamma_address;
    end
  end

  // pending settings
  logic         enable;
  logic [7:0]   zone_w;
  logic [9:0]   zone_h;
  logic [11:0]  hstep;
  logic [11:0]  vstep;
  logic [3:0]   load_shift;
  logic [3:0]   avg_shift;
  logic [31:0]  global_limit;
  logic [11:0]  step;
  // Packed, since each word is written by a process of its own, which an
  // unpacked array would turn into a memory with a write port per word.
  logic [7:0][31:0]  rail_limit;
  logic [7:0][23:0]  rail_map;
  logic [31:0][14:0] curve;
  logic [32:0][11:0] r2g;

  always_ff @(posedge clk) begin
    if (rst)
      enable <= 1'b0;
    else if (scalar_write[0])
      enable <= access_wdata[0];
  end

  logic [6:2] scalar_clk;

  for (genvar k = 2; k <= 6; k++) begin : g_scalar_gate
    lpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | scalar_write[k]),
      .test_enable (scan_en),
      .gated_clk   (scalar_clk[k])
    );
  end

  always_ff @(posedge scalar_clk[2]) begin
    if (rst) begin
      zone_w <= 8'd15;
      zone_h <= 10'd135;
    end else begin
      zone_w <= access_wdata[10:3];
      zone_h <= access_wdata[25:16];
    end
  end

  always_ff @(posedge scalar_clk[3]) begin
    if (rst) begin
      hstep <= 12'd34;
      vstep <= 12'd30;
    end else begin
      hstep <= access_wdata[11:0];
      vstep <= access_wdata[27:16];
    end
  end

  always_ff @(posedge scalar_clk[4]) begin
    if (rst) begin
      load_shift <= 4'd6;
      avg_shift <= 4'd12;
    end else begin
      load_shift <= access_wdata[3:0];
      avg_shift <= access_wdata[11:8];
    end
  end

  always_ff @(posedge scalar_clk[5]) begin
    if (rst)
      global_limit <= 32'hFFFF_FFFF;
    else
      global_limit <= access_wdata;
  end

  always_ff @(posedge scalar_clk[6]) begin
    if (rst)
      step <= 12'h0FF;
    else
      step <= access_wdata[11:0];
  end

  for (genvar i = 0; i < 8; i++) begin : g_rail
    logic limit_clk;
    logic map_clk;

    lpl_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (rst | rail_limit_write[i]),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (rst)
        rail_limit[i] <= 32'hFFFF_FFFF;
      else
        rail_limit[i] <= access_wdata;
    end

    lpl_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (rst | rail_map_write[i]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (rst)
          rail_map[i][3*j +: 3] <= 3'(i);
        else
          rail_map[i][3*j +: 3] <= access_wdata[4*j +: 3];
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_curve
    logic curve_clk;

    lpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | curve_write[i]),
      .test_enable (scan_en),
      .gated_clk   (curve_clk)
    );

    always_ff @(posedge curve_clk) begin
      if (rst)
        curve[i] <= {3'd0, 12'h800};
      else
        curve[i] <= {access_wdata[18:16], access_wdata[11:0]};
    end
  end

  for (genvar i = 0; i < 33; i++) begin : g_r2g
    logic r2g_clk;

    lpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | r2g_write[i]),
      .test_enable (scan_en),
      .gated_clk   (r2g_clk)
    );

    always_ff @(posedge r2g_clk) begin
      if (rst)
        r2g[i] <= (i == 32) ? 12'hFFF : 12'(128 * i);
      else
        r2g[i] <= access_wdata[11:0];
    end
  end

  // update request
  // A write of UPDATE in the commit cycle sets it again for the next frame.
  always_ff @(posedge clk) begin
    if (rst)
      update_pending <= 1'b0;
    else if (scalar_write[0] && access_wdata[1])
      update_pending <= 1'b1;
    else if (commit)
      update_pending <= 1'b0;
  end

  // sticky status, the event wins over the clear
  logic [2:0] status;
  logic [2:0] status_clear;
  logic [2:0] status_event;

  assign status_event = {ev_extra_lines, ev_long_line, ev_overrun};
  assign status_clear = scalar_write[1] ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      status <= 3'd0;
    else
      status <= (status & ~status_clear) | status_event;
  end

  // parity status, log and test control at 0x200 and 0x204
  // PARITY_TEST is not a setting: it is not committed and acts from the cycle after its write.
  logic [1:0]  parity_status;
  logic [31:0] parity_read;

  if (PARITY) begin : g_parity
    logic        hit;
    logic        test_write;
    logic [25:0] log_word;

    always_ff @(posedge decode_clk) begin
      hit <= access_addr[11:3] == 9'h040;
    end

    always_ff @(posedge clk) begin
      test_write <= decode_valid && access_write && access_addr == 10'h081;
    end

    always_ff @(posedge clk) begin
      if (rst)
        parity_test <= '0;
      else if (test_write)
        parity_test <= access_wdata[1:0];
    end

    lpl_parity_log u_log (
      .clk      (clk),
      .rst      (rst),
      .fail     (parity_fail),
      .record   (parity_record),
      .clear    (scalar_write[1] ? access_wdata[5:4] : 2'd0),
      .status   (parity_status),
      .log_word (log_word)
    );

    assign parity_read = {32{hit}} & (word_select[0] ? {6'd0, log_word} : {30'd0, parity_test});
  end else begin : g_no_parity
    assign parity_test = '0;
    assign parity_status = '0;
    assign parity_read = '0;
  end

  // active settings
  // The active copies have no reset of their own. They load the pending
  // copies throughout a core reset, which holds the pending copies at their
  // reset values from its first cycle, and so halves the reset fan-out.
  logic active_enable;
  logic [4:0] active_clk;

  assign active_enable = rst | commit;

  for (genvar g = 0; g < 5; g++) begin : g_active_gate
    lpl_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (active_clk[g])
    );
  end

  always_ff @(posedge active_clk[0]) begin
    cfg_enable <= enable;
    cfg_zone_w <= {zone_w, 3'd0};
    cfg_zone_h <= zone_h;
    cfg_hstep <= hstep;
    cfg_vstep <= vstep;
    cfg_load_shift <= load_shift;
    cfg_avg_shift <= avg_shift;
    cfg_global_limit <= global_limit;
    cfg_step <= step;
  end

  always_ff @(posedge active_clk[1]) begin
    for (int i = 0; i < 8; i++)
      cfg_rail_limit[32*i +: 32] <= rail_limit[i];
  end

  always_ff @(posedge active_clk[2]) begin
    for (int i = 0; i < 8; i++)
      cfg_rail_map[24*i +: 24] <= rail_map[i];
  end

  always_ff @(posedge active_clk[3]) begin
    for (int i = 0; i < 32; i++)
      cfg_curve[15*i +: 15] <= curve[i];
  end

  always_ff @(posedge active_clk[4]) begin
    for (int i = 0; i < 33; i++)
      cfg_r2g[12*i +: 12] <= r2g[i];
  end

  // gamma tables in the estimator
  assign gamma_wr_en = gamma_write;
  assign gamma_wr_color = access_addr[9:8];
  assign gamma_wr_index = access_addr[7:2];
  assign gamma_wr_data = access_wdata;
  assign gamma_rd_color = access_addr[9:8];
  assign gamma_rd_index = access_addr[7:2];

  // read data
  logic [31:0] low_word [64];
  logic [31:0] low_read;
  logic [11:0] r2g_read;
  logic [31:0] settings_read;
  logic [31:0] gamma_read;
  logic [31:0] read_data;

  always_comb begin
    for (int i = 0; i < 64; i++)
      low_word[i] = '0;
    low_word[0] = {30'd0, update_pending, enable};
    low_word[1] = {28'd0, ready, status};
    low_word[2] = {6'd0, zone_h, 5'd0, zone_w, 3'd0};
    low_word[3] = {4'd0, vstep, 4'd0, hstep};
    low_word[4] = {20'd0, avg_shift, 4'd0, load_shift};
    low_word[5] = global_limit;
    low_word[6] = {20'd0, step};
    low_word[7] = {19'd0, last_row, 2'd0, last_col};
    for (int i = 0; i < 8; i++) begin
      low_word[8 + i] = rail_limit[i];
      for (int j = 0; j < 8; j++)
        low_word[16 + i][4*j +: 3] = rail_map[i][3*j +: 3];
    end
    for (int i = 0; i < 32; i++)
      low_word[32 + i] = {13'd0, curve[i][14:12], 4'd0, curve[i][11:0]};
    low_word[1][5:4] = parity_status;
  end

  always_comb begin
    low_read = '0;
    for (int i = 0; i < 64; i++)
      low_read = low_read | (low_word[i] & {32{word_select[i]}});
    r2g_read = '0;
    for (int i = 0; i < 33; i++)
      r2g_read = r2g_read | (r2g[i] & {12{word_select[i]}});
  end

  // the gamma read is taken as it leaves the estimator
  logic read_clk;

  lpl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    settings_read <= ({32{low_hit}} & low_read) | ({32{r2g_hit}} & {20'd0, r2g_read}) | parity_read;
    gamma_read <= gamma_rd_data;
  end

  assign read_data = settings_read | ({32{gamma_hit}} & gamma_read);

  // response handshake
  // The toggle is held at 0 while either side is in reset, matching the
  // request toggle that the slave clears under the same conditions.
  always_ff @(posedge clk) begin
    if (rst || fabric_down)
      ack_toggle <= 1'b0;
    else if (read_valid)
      ack_toggle <= !ack_toggle;
  end

  logic response_clk;

  lpl_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk)
    resp_word <= read_data;

endmodule
