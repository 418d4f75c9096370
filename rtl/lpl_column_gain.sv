module lpl_column_gain #(
  parameter bit PARITY = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               read_start,
  input  logic               frame_end,
  input  logic               start_of_frame,
  input  logic               start_of_line,
  input  logic               column_advance,
  input  logic [9:0]         cfg_zone_h,
  input  logic [11:0]        cfg_vstep,
  input  logic [11:0]        fallback_gain,
  input  logic               written_mark,
  output logic               up_rd_en0,
  output logic [7:0]         up_rd_addr0,
  output logic               up_rd_en1,
  output logic [7:0]         up_rd_addr1,
  input  logic [63:0]        up_rd_data0,
  input  logic [63:0]        up_rd_data1,
  output logic [11:0]        column_base,
  output logic signed [12:0] column_difference,
  output logic [1:0]         parity_fail,
  output logic [31:0]        parity_record
);

  function automatic logic [11:0] zone_gain(input logic [15:0] slot, input logic good,
                                            input logic mark, input logic [11:0] fallback);
    return (good && slot[12] == mark) ? slot[11:0] : fallback;
  endfunction

  function automatic logic [4:0] top_row(input logic [5:0] region);
    return (region == 6'd0) ? 5'd0 : 5'(region - 6'd1);
  endfunction

  function automatic logic [4:0] bottom_row(input logic [5:0] region);
    return (region == 6'd0) ? 5'd0 : (region[5] ? 5'd31 : region[4:0]);
  endfunction

  logic        frame_active;

  logic [5:0]  line_region;
  logic [9:0]  line_phase;
  logic [11:0] line_weight;
  logic [5:0]  next_region;
  logic [9:0]  next_phase;
  logic [11:0] next_weight;
  logic        next_stale;

  logic [9:0]  row_limit;
  logic [9:0]  row_phase_up;
  logic        row_wrap;
  logic [12:0] row_weight_sum;

  logic [11:0] queue_value [2];
  logic [1:0]  queue_count;
  logic [2:0]  queue_pending;
  logic [11:0] preload_value [3];
  logic [2:0]  preload_full;
  logic [2:0]  preload_busy;
  logic [5:0]  column_next;

  logic        decide;
  logic        issue;
  logic        issue_queue;
  logic        issue_preload;
  logic [1:0]  preload_pick;
  logic        preload_open;
  logic [5:0]  issue_column;
  logic [5:0]  issue_region;
  logic [11:0] issue_weight;
  logic [4:0]  issue_top;
  logic [4:0]  issue_bottom;
  logic        issue_en0;
  logic        issue_en1;
  logic [4:0]  issue_row0;
  logic [4:0]  issue_row1;

  logic        request_valid;
  logic        request_queue;
  logic [1:0]  request_column;
  logic        request_top_bank;
  logic        request_bottom_bank;
  logic [11:0] request_weight;
  logic        request_en0;
  logic        request_en1;
  logic [7:0]  request_addr0;
  logic [7:0]  request_addr1;

  logic        read_valid;
  logic        read_queue;
  logic [1:0]  read_column;
  logic        read_top_bank;
  logic        read_bottom_bank;
  logic [11:0] read_weight;

  logic [63:0] word_top;
  logic [63:0] word_bottom;

  logic        pick_valid;
  logic        pick_queue;
  logic [1:0]  pick_column;
  logic [11:0] pick_top;
  logic [11:0] pick_bottom;
  logic [11:0] pick_weight;

  logic        delta_valid;
  logic        delta_queue;
  logic [1:0]  delta_column;
  logic [11:0] delta_base;
  logic signed [12:0] delta_difference;
  logic [11:0] delta_weight;

  logic [23:0] product_sum_next;
  logic [23:0] product_carry_next;
  logic        product_valid;
  logic        product_queue;
  logic [1:0]  product_column;
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [23:0] product_total;
  logic [11:0] product_value;
  logic        queue_write;
  logic        preload_write;

  logic [11:0] frame_gain [3];
  logic [11:0] column_upper;
  logic        difference_repair;
  logic [11:0] minuend;
  logic [11:0] subtrahend;

  // reads run from the start of frame to its end
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (read_start) begin
      frame_active <= 1'b1;
    end else if (frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // rows of the next line
  assign row_limit = (line_region == 6'd0) ? {1'b0, cfg_zone_h[9:1]} : cfg_zone_h;
  assign row_phase_up = line_phase + 10'd1;
  assign row_wrap = (row_phase_up == row_limit) && (line_region != 6'd32);
  assign row_weight_sum = {1'b0, line_weight} + {1'b0, cfg_vstep};

  always_ff @(posedge clk) begin
    next_region <= line_region + 6'(row_wrap);
    next_phase <= row_wrap ? 10'd0 : row_phase_up;
    if (row_wrap || line_region == 6'd0) begin
      next_weight <= 12'd0;
    end else begin
      next_weight <= row_weight_sum[12] ? 12'd4095 : row_weight_sum[11:0];
    end
  end

  // rows of the current line
  always_ff @(posedge clk) begin
    if (start_of_line) begin
      if (start_of_frame) begin
        line_region <= 6'd0;
        line_phase <= 10'd0;
        line_weight <= 12'd0;
      end else begin
        line_region <= next_region;
        line_phase <= next_phase;
        line_weight <= next_weight;
      end
    end
  end

  // the next-line rows settle one cycle after a line start
  always_ff @(posedge clk) begin
    if (rst) begin
      next_stale <= 1'b0;
    end else begin
      next_stale <= start_of_line;
    end
  end

  // choice of the next read
  // two columns ahead suffice: a read gives its column gain 6 cycles later and a column
  // lasts at least 4 groups; the third preloaded column covers the first 6 groups of a line
  assign decide = frame_active && !frame_end && !start_of_line;
  assign issue_queue = decide && (3'(queue_count) + queue_pending < 3'd2);
  assign preload_open = !(&(preload_full | preload_busy));
  assign issue_preload = decide && !issue_queue && preload_open && !next_stale;
  assign issue = issue_queue || issue_preload;

  always_comb begin
    preload_pick = 2'd2;
    if (!preload_full[1] && !preload_busy[1]) begin
      preload_pick = 2'd1;
    end
    if (!preload_full[0] && !preload_busy[0]) begin
      preload_pick = 2'd0;
    end
  end

  assign issue_column = issue_queue ? column_next : {4'd0, preload_pick};
  assign issue_region = issue_queue ? line_region : next_region;
  assign issue_weight = issue_queue ? line_weight : next_weight;
  assign issue_top = top_row(issue_region);
  assign issue_bottom = bottom_row(issue_region);
  assign issue_en0 = !issue_top[0] || !issue_bottom[0];
  assign issue_en1 = issue_top[0] || issue_bottom[0];
  assign issue_row0 = issue_top[0] ? issue_bottom : issue_top;
  assign issue_row1 = issue_top[0] ? issue_top : issue_bottom;

  // read request
  // an idle request holds address 0, which is the word of row 0 read at a start of frame
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_en0 <= 1'b0;
      request_en1 <= 1'b0;
      request_addr0 <= 8'd0;
      request_addr1 <= 8'd0;
    end else begin
      request_valid <= issue;
      request_en0 <= issue && issue_en0;
      request_en1 <= issue && issue_en1;
      request_addr0 <= (issue && issue_en0) ? {issue_row0[4:1], issue_column[5:2]} : 8'd0;
      request_addr1 <= (issue && issue_en1) ? {issue_row1[4:1], issue_column[5:2]} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    request_queue <= issue_queue;
    request_column <= issue_column[1:0];
    request_top_bank <= issue_top[0];
    request_bottom_bank <= issue_bottom[0];
    request_weight <= issue_weight;
  end

  assign up_rd_en0 = request_en0 || read_start;
  assign up_rd_addr0 = request_addr0;
  assign up_rd_en1 = request_en1;
  assign up_rd_addr1 = request_addr1;

  always_ff @(posedge clk) begin
    read_queue <= request_queue;
    read_column <= request_column;
    read_top_bank <= request_top_bank;
    read_bottom_bank <= request_bottom_bank;
    read_weight <= request_weight;
  end

  // slot and fallback
  assign word_top = read_top_bank ? up_rd_data1 : up_rd_data0;
  assign word_bottom = read_bottom_bank ? up_rd_data1 : up_rd_data0;

  // parity of the slots that the reads use
  // Every slot of both banks is checked straight from the macros and copies of the column and
  // row banks pick the result, so the check runs beside the slot multiplexer and off its
  // select's fan-out. A failing slot shows the fallback, as an unwritten one.
  logic [3:0] slot_fail [2];
  logic       top_fail;
  logic       bottom_fail;

  if (PARITY) begin : g_parity
    logic [1:0] check_column;
    logic       check_top_bank;
    logic       check_bottom_bank;
    logic [1:0] bank_fail;
    logic [2:0] frame_fail;
    logic [7:0] read_addr [2];
    logic [1:0] fail_slot [2];
    logic [7:0] fail_word [2];

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign slot_fail[0][s] = ^up_rd_data0[16*s +: 14];
      assign slot_fail[1][s] = ^up_rd_data1[16*s +: 14];
    end

    always_ff @(posedge clk) begin
      check_column <= request_column;
      check_top_bank <= request_top_bank;
      check_bottom_bank <= request_bottom_bank;
    end

    assign top_fail = slot_fail[check_top_bank][check_column];
    assign bottom_fail = slot_fail[check_bottom_bank][check_column];
    assign frame_fail = slot_fail[0][2:0];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_fail[b] = read_valid && ((top_fail && read_top_bank == 1'(b))
                                           || (bottom_fail && read_bottom_bank == 1'(b)));
    end

    // events of both banks; the read at a start of frame is word 0 of bank 0
    always_ff @(posedge clk) begin
      read_addr[0] <= request_addr0;
      read_addr[1] <= request_addr1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        parity_fail <= '0;
      end else begin
        parity_fail[0] <= bank_fail[0] || (start_of_frame && |frame_fail);
        parity_fail[1] <= bank_fail[1];
      end
      fail_slot[0] <= !start_of_frame ? read_column : (frame_fail[0] ? 2'd0 : frame_fail[1] ? 2'd1 : 2'd2);
      fail_slot[1] <= read_column;
      fail_word <= read_addr;
    end

    assign parity_record[15:0] = {fail_slot[0], fail_word[0], 3'd0, 3'd3};
    assign parity_record[31:16] = {fail_slot[1], fail_word[1], 3'd1, 3'd3};
  end else begin : g_no_parity
    assign slot_fail[0] = '0;
    assign slot_fail[1] = '0;
    assign top_fail = 1'b0;
    assign bottom_fail = 1'b0;
    assign parity_fail = '0;
    assign parity_record = '0;
  end

  always_ff @(posedge clk) begin
    pick_queue <= read_queue;
    pick_column <= read_column;
    pick_top <= zone_gain(word_top[16*read_column +: 16], !top_fail, written_mark, fallback_gain);
    pick_bottom <= zone_gain(word_bottom[16*read_column +: 16], !bottom_fail, written_mark, fallback_gain);
    pick_weight <= read_weight;
  end

  // vertical interpolation
  always_ff @(posedge clk) begin
    delta_queue <= pick_queue;
    delta_column <= pick_column;
    delta_base <= pick_top;
    delta_difference <= $signed({1'b0, pick_bottom}) - $signed({1'b0, pick_top});
    delta_weight <= pick_weight;
  end

  lpl_interpolator u_vertical (
    .base   (delta_base),
    .difference (delta_difference),
    .weight (delta_weight),
    .sum    (product_sum_next),
    .carry  (product_carry_next)
  );

  always_ff @(posedge clk) begin
    product_queue <= delta_queue;
    product_column <= delta_column;
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  assign product_total = product_sum + product_carry;
  assign product_value = product_total[23:12];

  // operations in flight; a line start drops them
  always_ff @(posedge clk) begin
    if (rst || start_of_line) begin
      read_valid <= 1'b0;
      pick_valid <= 1'b0;
      delta_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      pick_valid <= read_valid;
      delta_valid <= pick_valid;
      product_valid <= delta_valid;
    end
  end

  assign queue_pending = 3'(request_valid && request_queue) + 3'(read_valid && read_queue)
                       + 3'(pick_valid && pick_queue) + 3'(delta_valid && delta_queue)
                       + 3'(product_valid && product_queue);
  assign queue_write = product_valid && product_queue;
  assign preload_write = product_valid && !product_queue;

  // gains of the first columns at a start of frame
  for (genvar c = 0; c < 3; c++) begin : first_columns
    assign frame_gain[c] = zone_gain(up_rd_data0[16*c +: 16], !slot_fail[0][c], written_mark, fallback_gain);
  end

  // columns ahead of the current line
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else if (start_of_line) begin
      queue_count <= 2'd1;
    end else begin
      queue_count <= queue_count - 2'(column_advance) + 2'(queue_write);
    end
  end

  always_ff @(posedge clk) begin
    if (start_of_line) begin
      queue_value[0] <= start_of_frame ? frame_gain[2] : preload_value[2];
    end else if (column_advance) begin
      queue_value[0] <= (queue_count == 2'd1) ? product_value : queue_value[1];
      if (queue_write) begin
        queue_value[1] <= product_value;
      end
    end else if (queue_write) begin
      if (queue_count == 2'd0) begin
        queue_value[0] <= product_value;
      end else begin
        queue_value[1] <= product_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_of_line) begin
      column_next <= 6'd3;
    end else if (issue_queue && column_next != 6'd63) begin
      column_next <= column_next + 6'd1;
    end
  end

  // first columns of the next line
  always_ff @(posedge clk) begin
    if (rst || start_of_line) begin
      preload_full <= 3'd0;
      preload_busy <= 3'd0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        if (preload_write && product_column == 2'(j)) begin
          preload_full[j] <= 1'b1;
          preload_busy[j] <= 1'b0;
        end else if (issue_preload && preload_pick == 2'(j)) begin
          preload_busy[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (preload_write && product_column == 2'(j)) begin
        preload_value[j] <= product_value;
      end
    end
  end

  // column pair of the group in stage 2
  // at a start of frame the difference is formed a cycle late, off the read data path;
  // the first groups of a line lie left of the centre of column 0 and do not use it
  assign minuend = start_of_line ? preload_value[1] : (column_advance ? queue_value[0] : column_upper);
  assign subtrahend = start_of_line ? preload_value[0] : (column_advance ? column_upper : column_base);

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_repair <= 1'b0;
    end else begin
      difference_repair <= start_of_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (start_of_frame) begin
      column_base <= frame_gain[0];
      column_upper <= frame_gain[1];
    end else if (start_of_line || column_advance) begin
      column_base <= subtrahend;
      column_upper <= minuend;
    end
    if ((start_of_line && !start_of_frame) || column_advance || difference_repair) begin
      column_difference <= $signed({1'b0, minuend}) - $signed({1'b0, subtrahend});
    end
  end

endmodule
