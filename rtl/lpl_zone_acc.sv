module lpl_zone_acc #(
  parameter bit PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        est_valid,
  input  logic        est_sof,
  input  logic        est_eol,
  input  logic        est_eof,
  input  logic [15:0] est_current,
  input  logic [9:0]  est_peak,

  input  logic [10:0] cfg_zone_w,
  input  logic [9:0]  cfg_zone_h,
  input  logic [3:0]  cfg_load_shift,

  input  logic        alloc_rd_en,
  input  logic [2:0]  alloc_rd_bank,
  input  logic [7:0]  alloc_rd_addr,
  output logic [31:0] alloc_rd_data,
  output logic        alloc_rd_fail,

  output logic [5:0]  last_col,
  output logic [4:0]  last_row,
  output logic        ev_long_line,
  output logic        ev_extra_lines,

  input  logic        parity_invert,
  output logic        parity_fail,
  output logic [15:0] parity_record
);

  // zone size in groups and lines, less one
  logic [8:0] zone_groups;
  logic [9:0] zone_lines;

  assign zone_groups = cfg_zone_w[10:2] - 9'd1;
  assign zone_lines = cfg_zone_h - 10'd1;

  // position of the next group
  logic [5:0] col_q;
  logic [8:0] col_left_q;
  logic       long_q;
  logic [4:0] row_q;
  logic [9:0] row_left_q;
  logic       first_q;
  logic       extra_q;

  // position of this group
  logic [5:0] col;
  logic [8:0] col_left;
  logic       long_line;
  logic [4:0] row;
  logic [9:0] row_left;
  logic       first;
  logic       extra;
  logic       segment_end;

  always_comb begin
    if (est_sof) begin
      col = '0;
      col_left = zone_groups;
      long_line = 1'b0;
      row = '0;
      row_left = zone_lines;
      first = 1'b1;
      extra = 1'b0;
    end else begin
      col = col_q;
      col_left = col_left_q;
      long_line = long_q;
      row = row_q;
      row_left = row_left_q;
      first = first_q;
      extra = extra_q;
    end
  end

  assign segment_end = est_valid && (est_eol || (col_left == '0 && col != 6'd63));

  always_ff @(posedge clk) begin
    if (rst) begin
      col_q <= '0;
      col_left_q <= '0;
      long_q <= 1'b0;
      row_q <= '0;
      row_left_q <= '0;
      first_q <= 1'b1;
      extra_q <= 1'b0;
    end else if (est_valid) begin
      row_q <= row;
      row_left_q <= row_left;
      first_q <= first;
      extra_q <= extra;

      if (est_eol) begin
        col_q <= '0;
        col_left_q <= zone_groups;
        long_q <= 1'b0;

        // row 31 takes every line past the grid
        if (row_left == '0 && row != 5'd31) begin
          row_q <= row + 5'd1;
          row_left_q <= zone_lines;
          first_q <= 1'b1;
        end else begin
          row_left_q <= row_left - 10'd1;
          first_q <= 1'b0;
          extra_q <= extra || row_left == '0;
        end
      end else if (col_left != '0) begin
        col_q <= col;
        col_left_q <= col_left - 9'd1;
        long_q <= long_line;
      end else if (col != 6'd63) begin
        col_q <= col + 6'd1;
        col_left_q <= zone_groups;
        long_q <= 1'b0;
      end else begin
        col_q <= col;
        col_left_q <= col_left;
        long_q <= 1'b1;
      end
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_long_line <= 1'b0;
      ev_extra_lines <= 1'b0;
    end else begin
      ev_long_line <= est_valid && long_line;
      ev_extra_lines <= est_valid && est_eol && extra;
    end
  end

  // frame extent
  logic [5:0] frame_col_q;
  logic [4:0] frame_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_col_q <= '0;
      frame_row_q <= '0;
    end else if (est_valid) begin
      frame_col_q <= (est_sof || col > frame_col_q) ? col : frame_col_q;
      frame_row_q <= row;
    end
  end

  // segment sum and peak
  logic        fresh_q;
  logic [23:0] segment_sum_q;
  logic [9:0]  segment_peak_q;
  logic [23:0] sum_base;
  logic [9:0]  peak_base;
  logic [24:0] sum_full;
  logic [23:0] segment_sum;
  logic [9:0]  segment_peak;

  assign sum_base = (fresh_q || est_sof) ? '0 : segment_sum_q;
  assign peak_base = (fresh_q || est_sof) ? '0 : segment_peak_q;
  assign sum_full = sum_base + 24'(est_current);
  assign segment_sum = sum_full[24] ? '1 : sum_full[23:0];
  assign segment_peak = est_peak > peak_base ? est_peak : peak_base;

  always_ff @(posedge clk) begin
    if (rst)
      fresh_q <= 1'b1;
    else if (est_valid)
      fresh_q <= segment_end;
  end

  always_ff @(posedge clk) begin
    if (est_valid) begin
      segment_sum_q <= segment_sum;
      segment_peak_q <= segment_peak;
    end
  end

  // segment record, read of the old word
  logic        record_valid;
  logic        record_last;
  logic        record_first;
  logic [2:0]  record_bank;
  logic [7:0]  record_addr;
  logic [23:0] record_sum;
  logic [9:0]  record_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_last <= 1'b0;
    end else begin
      record_valid <= segment_end;
      record_last <= est_eof;
    end
  end

  always_ff @(posedge clk) begin
    record_first <= first;
    record_bank <= col[2:0];
    record_addr <= {row, col[5:3]};
    record_sum <= segment_sum;
    record_peak <= segment_peak;
  end

  logic [23:0] shifted;
  logic [21:0] load_add;

  assign shifted = record_sum >> cfg_load_shift;
  assign load_add = shifted[23:22] != '0 ? '1 : shifted[21:0];

  // old word returns
  logic        fetch_valid;
  logic        fetch_last;
  logic        fetch_first;
  logic [2:0]  fetch_bank;
  logic [7:0]  fetch_addr;
  logic [21:0] fetch_load_add;
  logic [9:0]  fetch_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= record_valid;
      fetch_last <= record_valid && record_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_first <= record_first;
    fetch_bank <= record_bank;
    fetch_addr <= record_addr;
    fetch_load_add <= load_add;
    fetch_peak <= record_peak;
  end

  logic [31:0] bank_rdata [8];
  logic [2:0]  read_bank_q;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_bank_q <= alloc_rd_en ? alloc_rd_bank : record_bank;
  end

  assign read_word = bank_rdata[read_bank_q];
  assign alloc_rd_data = read_word;

  // update
  logic        update_valid;
  logic        update_last;
  logic [2:0]  update_bank;
  logic [7:0]  update_addr;
  logic [31:0] old_word;
  logic [21:0] update_load_add;
  logic [9:0]  update_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_last <= 1'b0;
    end else begin
      update_valid <= fetch_valid;
      update_last <= fetch_valid && fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= fetch_bank;
    update_addr <= fetch_addr;
    old_word <= fetch_first ? '0 : read_word;
    update_load_add <= fetch_load_add;
    update_peak <= fetch_peak;
  end

  logic [22:0] load_full;
  logic [21:0] new_load;
  logic [9:0]  new_peak;

  assign load_full = old_word[21:0] + update_load_add;
  assign new_load = load_full[22] ? '1 : load_full[21:0];
  assign new_peak = update_peak > old_word[31:22] ? update_peak : old_word[31:22];

  // parity of the segment reads
  // The banks are not cleared, so a later line checks only the columns that the zone row's
  // first line wrote in this frame, and uses a read beyond them as read. A failing word is
  // flagged as it returns and replaced by a full-white zone a stage later, off the macro's path.
  logic [1:0]  bank_parity [8];
  logic        update_fail;

  if (PARITY) begin : g_parity
    logic [5:0] reach;
    logic       record_checked;
    logic       fetch_checked;
    logic [1:0] read_parity;
    logic       read_fail;

    always_ff @(posedge clk) begin
      if (est_valid && first)
        reach <= col;
      record_checked <= !first && col <= reach;
      fetch_checked <= record_checked;
    end

    assign read_parity = bank_parity[read_bank_q];
    assign read_fail = (^{read_parity[1], read_word[31:22]}) | (^{read_parity[0], read_word[21:0]});
    assign alloc_rd_fail = read_fail;

    always_ff @(posedge clk) begin
      if (rst)
        update_fail <= 1'b0;
      else
        update_fail <= fetch_valid && fetch_checked && read_fail;
    end

    assign parity_fail = update_fail;
    assign parity_record = {2'd0, update_addr, update_bank, 3'd0};
  end else begin : g_no_parity
    assign alloc_rd_fail = 1'b0;
    assign update_fail = 1'b0;
    assign parity_fail = 1'b0;
    assign parity_record = '0;
  end

  // write, with the word registered since it fans out to all eight banks
  logic        write_valid;
  logic        write_last;
  logic [2:0]  write_bank;
  logic [7:0]  write_addr;
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_last <= update_valid && update_last;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= update_bank;
    write_addr <= update_addr;
    write_word <= {new_peak, new_load} | {32{update_fail}};
  end

  // parity of the write word, generated beside the sum so that the write keeps its cycle; a
  // write one cycle later would meet the read of the next line's column 0 in zone bank 0
  logic [1:0] write_parity;

  if (PARITY) begin : g_write_parity
    always_ff @(posedge clk) begin
      write_parity <= update_fail ? 2'b00 : {^new_peak, ^new_load};
    end
  end else begin : g_no_write_parity
    assign write_parity = '0;
  end

  // extent of the finished frame
  always_ff @(posedge clk) begin
    if (rst) begin
      last_col <= '0;
      last_row <= '0;
    end else if (write_last) begin
      last_col <= frame_col_q;
      last_row <= frame_row_q;
    end
  end

  // zone banks, chip enables held low in scan shift
  for (genvar bank = 0; bank < (PARITY ? 0 : 8); bank++) begin : g_bank
    logic read_here;
    logic write_here;
    logic alloc_here;
    logic ce;
    logic [7:0] addr;

    assign read_here = record_valid && !record_first && record_bank == 3'(bank);
    assign write_here = write_valid && write_bank == 3'(bank);
    assign alloc_here = alloc_rd_en && alloc_rd_bank == 3'(bank);
    assign ce = (read_here || write_here || alloc_here) && !scan_en;
    assign addr = write_here ? write_addr : alloc_rd_en ? alloc_rd_addr : record_addr;

    lpl_sram_256x32 u_bank (
      .clk         (clk),
      .ce          (ce),
      .test_enable (scan_en),
      .we          (write_here),
      .addr        (addr),
      .wdata       (write_word),
      .rdata       (bank_rdata[bank])
    );
  end

  // zone banks of 34 bits, each field with its parity bit
  for (genvar bank = 0; bank < (PARITY ? 8 : 0); bank++) begin : g_parity_bank
    logic read_here;
    logic write_here;
    logic alloc_here;
    logic ce;
    logic [7:0] addr;

    assign read_here = record_valid && !record_first && record_bank == 3'(bank);
    assign write_here = write_valid && write_bank == 3'(bank);
    assign alloc_here = alloc_rd_en && alloc_rd_bank == 3'(bank);
    assign ce = (read_here || write_here || alloc_here) && !scan_en;
    assign addr = write_here ? write_addr : alloc_rd_en ? alloc_rd_addr : record_addr;

    lpl_sram_256x34 u_bank (
      .clk         (clk),
      .ce          (ce),
      .test_enable (scan_en),
      .we          (write_here),
      .addr        (addr),
      .wdata       ({write_parity ^ {2{parity_invert}}, write_word}),
      .rdata       ({bank_parity[bank], bank_rdata[bank]})
    );
  end

endmodule
