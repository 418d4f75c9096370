module lpl #(
  parameter int GAMMA_ENTRIES = 32,
`ifdef LPL_PARITY
  parameter bit PARITY = 1'b1
`else
  parameter bit PARITY = 1'b0
`endif
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         vi_valid,
  input  logic         vi_sof,
  input  logic         vi_eol,
  input  logic         vi_eof,
  input  logic [119:0] vi_data,
  output logic         vo_valid,
  output logic         vo_sof,
  output logic         vo_eol,
  output logic         vo_eof,
  output logic [119:0] vo_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_seen_n;
  logic fabric_reset_seen_n;
  logic rst;
  logic fabric_rst;

  lpl_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  lpl_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_reset_n)
  );

  lpl_reset_sync u_core_reset_seen (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_seen_n)
  );

  lpl_reset_sync u_fabric_reset_seen (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_reset_seen_n)
  );

  assign rst = !core_reset_n;
  assign fabric_rst = !fabric_reset_n;

  // input port register
  logic         in_valid;
  logic         in_sof;
  logic         in_eol;
  logic         in_eof;
  logic [119:0] in_data;

  always_ff @(posedge core_clk) begin
    in_valid <= vi_valid;
    in_sof <= vi_sof;
    in_eol <= vi_eol;
    in_eof <= vi_eof;
    in_data <= vi_data;
  end

  // accept rule
  // Groups are dropped after a core reset until a start of frame arrives
  // with the gain sweep finished.
  logic         ready;
  logic         accepting;
  logic         s0_valid;
  logic         s0_sof;
  logic         s0_eol;
  logic         s0_eof;
  logic [119:0] s0_data;
  logic         frame_start;
  logic         frame_end;
  logic         commit;
  logic         update_pending;

  assign s0_valid = in_valid && (accepting || (in_sof && ready));
  assign s0_sof = s0_valid && in_sof;
  assign s0_eol = s0_valid && in_eol;
  assign s0_eof = s0_valid && in_eof;
  assign s0_data = in_data;

  always_ff @(posedge core_clk) begin
    if (rst)
      accepting <= 1'b0;
    else if (s0_sof)
      accepting <= 1'b1;
  end

  assign frame_start = s0_sof;
  assign frame_end = s0_eof;
  assign commit = frame_start && update_pending;

  // configuration slave
  logic        req_toggle;
  logic [42:0] req_word;
  logic        ack_toggle;
  logic [31:0] resp_word;

  lpl_ahb u_ahb (
    .clk               (hclk),
    .hresetn           (hresetn),
    .rst               (fabric_rst),
    .core_reset_seen_n (core_reset_seen_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .req_toggle        (req_toggle),
    .req_word          (req_word),
    .ack_toggle        (ack_toggle),
    .resp_word         (resp_word)
  );

  // parity events of the memory reads, in the order of class and then bank
  logic [6:0]       parity_fail;
  logic [6:0][15:0] parity_record;
  logic [1:0]       parity_test;

  // registers
  logic         ev_overrun;
  logic         ev_long_line;
  logic         ev_extra_lines;
  logic [5:0]   last_col;
  logic [4:0]   last_row;
  logic         gamma_wr_en;
  logic [1:0]   gamma_wr_color;
  logic [5:0]   gamma_wr_index;
  logic [31:0]  gamma_wr_data;
  logic [1:0]   gamma_rd_color;
  logic [5:0]   gamma_rd_index;
  logic [31:0]  gamma_rd_data;
  logic         cfg_enable;
  logic [10:0]  cfg_zone_w;
  logic [9:0]   cfg_zone_h;
  logic [11:0]  cfg_hstep;
  logic [11:0]  cfg_vstep;
  logic [3:0]   cfg_load_shift;
  logic [3:0]   cfg_avg_shift;
  logic [31:0]  cfg_global_limit;
  logic [11:0]  cfg_step;
  logic [255:0] cfg_rail_limit;
  logic [191:0] cfg_rail_map;
  logic [479:0] cfg_curve;
  logic [395:0] cfg_r2g;

  lpl_regs #(
    .GAMMA_ENTRIES (GAMMA_ENTRIES),
    .PARITY        (PARITY)
  ) u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .fabric_reset_seen_n (fabric_reset_seen_n),
    .req_toggle          (req_toggle),
    .req_word            (req_word),
    .ack_toggle          (ack_toggle),
    .resp_word           (resp_word),
    .commit              (commit),
    .update_pending      (update_pending),
    .ready               (ready),
    .ev_overrun          (ev_overrun),
    .ev_long_line        (ev_long_line),
    .ev_extra_lines      (ev_extra_lines),
    .last_col            (last_col),
    .last_row            (last_row),
    .gamma_wr_en         (gamma_wr_en),
    .gamma_wr_color      (gamma_wr_color),
    .gamma_wr_index      (gamma_wr_index),
    .gamma_wr_data       (gamma_wr_data),
    .gamma_rd_color      (gamma_rd_color),
    .gamma_rd_index      (gamma_rd_index),
    .gamma_rd_data       (gamma_rd_data),
    .cfg_enable          (cfg_enable),
    .cfg_zone_w          (cfg_zone_w),
    .cfg_zone_h          (cfg_zone_h),
    .cfg_hstep           (cfg_hstep),
    .cfg_vstep           (cfg_vstep),
    .cfg_load_shift      (cfg_load_shift),
    .cfg_avg_shift       (cfg_avg_shift),
    .cfg_global_limit    (cfg_global_limit),
    .cfg_step            (cfg_step),
    .cfg_rail_limit      (cfg_rail_limit),
    .cfg_rail_map        (cfg_rail_map),
    .cfg_curve           (cfg_curve),
    .cfg_r2g             (cfg_r2g),
    .parity_fail         (parity_fail),
    .parity_record       (parity_record),
    .parity_test         (parity_test)
  );

  // statistics path
  logic        est_valid;
  logic        est_sof;
  logic        est_eol;
  logic        est_eof;
  logic [15:0] est_current;
  logic [9:0]  est_peak;
  logic        alloc_rd_en;
  logic [2:0]  alloc_rd_bank;
  logic [7:0]  alloc_rd_addr;
  logic [31:0] alloc_rd_data;
  logic        alloc_rd_fail;

  lpl_estimator #(
    .GAMMA_ENTRIES (GAMMA_ENTRIES)
  ) u_estimator (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_sof         (s0_sof),
    .s0_eol         (s0_eol),
    .s0_eof         (s0_eof),
    .s0_data        (s0_data),
    .commit         (commit),
    .gamma_wr_en    (gamma_wr_en),
    .gamma_wr_color (gamma_wr_color),
    .gamma_wr_index (gamma_wr_index),
    .gamma_wr_data  (gamma_wr_data),
    .gamma_rd_color (gamma_rd_color),
    .gamma_rd_index (gamma_rd_index),
    .gamma_rd_data  (gamma_rd_data),
    .est_valid      (est_valid),
    .est_sof        (est_sof),
    .est_eol        (est_eol),
    .est_eof        (est_eof),
    .est_current    (est_current),
    .est_peak       (est_peak)
  );

  lpl_zone_acc #(
    .PARITY (PARITY)
  ) u_zone_acc (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .est_valid      (est_valid),
    .est_sof        (est_sof),
    .est_eol        (est_eol),
    .est_eof        (est_eof),
    .est_current    (est_current),
    .est_peak       (est_peak),
    .cfg_zone_w     (cfg_zone_w),
    .cfg_zone_h     (cfg_zone_h),
    .cfg_load_shift (cfg_load_shift),
    .alloc_rd_en    (alloc_rd_en),
    .alloc_rd_bank  (alloc_rd_bank),
    .alloc_rd_addr  (alloc_rd_addr),
    .alloc_rd_data  (alloc_rd_data),
    .alloc_rd_fail  (alloc_rd_fail),
    .last_col       (last_col),
    .last_row       (last_row),
    .ev_long_line   (ev_long_line),
    .ev_extra_lines (ev_extra_lines),
    .parity_invert  (parity_test[0]),
    .parity_fail    (parity_fail[0]),
    .parity_record  (parity_record[0])
  );

  // blank sequence
  logic [11:0] fallback_gain;
  logic        written_mark;
  logic        up_rd_en0;
  logic [7:0]  up_rd_addr0;
  logic        up_rd_en1;
  logic [7:0]  up_rd_addr1;
  logic [63:0] up_rd_data0;
  logic [63:0] up_rd_data1;

  logic        seq_running;
  logic        sweep_start;
  logic [11:0] sweep_fallback;
  logic        target_fetch;
  logic        target_valid;
  logic        target_update;
  logic [11:0] target_gain;

  lpl_alloc #(
    .PARITY (PARITY)
  ) u_alloc (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .last_col         (last_col),
    .last_row         (last_row),
    .cfg_avg_shift    (cfg_avg_shift),
    .cfg_global_limit (cfg_global_limit),
    .cfg_rail_limit   (cfg_rail_limit),
    .cfg_rail_map     (cfg_rail_map),
    .cfg_curve        (cfg_curve),
    .cfg_r2g          (cfg_r2g),
    .alloc_rd_en      (alloc_rd_en),
    .alloc_rd_bank    (alloc_rd_bank),
    .alloc_rd_addr    (alloc_rd_addr),
    .alloc_rd_data    (alloc_rd_data),
    .alloc_rd_fail    (alloc_rd_fail),
    .ev_overrun       (ev_overrun),
    .fallback_gain    (fallback_gain),
    .written_mark     (written_mark),
    .seq_running      (seq_running),
    .sweep_start      (sweep_start),
    .sweep_fallback   (sweep_fallback),
    .target_fetch     (target_fetch),
    .target_valid     (target_valid),
    .target_update    (target_update),
    .target_gain      (target_gain),
    .parity_fail      (parity_fail[1]),
    .parity_record    (parity_record[1])
  );

  lpl_rate #(
    .PARITY (PARITY)
  ) u_rate (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .cfg_step       (cfg_step),
    .seq_running    (seq_running),
    .sweep_start    (sweep_start),
    .sweep_fallback (sweep_fallback),
    .written_mark   (written_mark),
    .target_fetch   (target_fetch),
    .target_valid   (target_valid),
    .target_update  (target_update),
    .target_gain    (target_gain),
    .up_rd_en0      (up_rd_en0),
    .up_rd_addr0    (up_rd_addr0),
    .up_rd_en1      (up_rd_en1),
    .up_rd_addr1    (up_rd_addr1),
    .up_rd_data0    (up_rd_data0),
    .up_rd_data1    (up_rd_data1),
    .ready          (ready),
    .parity_invert  (parity_test[1]),
    .parity_fail    (parity_fail[6:4]),
    .parity_record  (parity_record[6:4])
  );

  // pixel output path
  logic         s4_valid;
  logic         s4_sof;
  logic         s4_eol;
  logic         s4_eof;
  logic [119:0] s4_data;
  logic [47:0]  s4_gain;

  lpl_upsample #(
    .PARITY (PARITY)
  ) u_upsample (
    .clk           (core_clk),
    .rst           (rst),
    .s0_valid      (s0_valid),
    .s0_sof        (s0_sof),
    .s0_eol        (s0_eol),
    .s0_eof        (s0_eof),
    .s0_data       (s0_data),
    .cfg_enable    (cfg_enable),
    .cfg_zone_w    (cfg_zone_w),
    .cfg_zone_h    (cfg_zone_h),
    .cfg_hstep     (cfg_hstep),
    .cfg_vstep     (cfg_vstep),
    .fallback_gain (fallback_gain),
    .written_mark  (written_mark),
    .up_rd_en0     (up_rd_en0),
    .up_rd_addr0   (up_rd_addr0),
    .up_rd_en1     (up_rd_en1),
    .up_rd_addr1   (up_rd_addr1),
    .up_rd_data0   (up_rd_data0),
    .up_rd_data1   (up_rd_data1),
    .s4_valid      (s4_valid),
    .s4_sof        (s4_sof),
    .s4_eol        (s4_eol),
    .s4_eof        (s4_eof),
    .s4_data       (s4_data),
    .s4_gain       (s4_gain),
    .parity_fail   (parity_fail[3:2]),
    .parity_record (parity_record[3:2])
  );

  lpl_gain u_gain (
    .clk      (core_clk),
    .rst      (rst),
    .s4_valid (s4_valid),
    .s4_sof   (s4_sof),
    .s4_eol   (s4_eol),
    .s4_eof   (s4_eof),
    .s4_data  (s4_data),
    .s4_gain  (s4_gain),
    .vo_valid (vo_valid),
    .vo_sof   (vo_sof),
    .vo_eol   (vo_eol),
    .vo_eof   (vo_eof),
    .vo_data  (vo_data)
  );

endmodule
