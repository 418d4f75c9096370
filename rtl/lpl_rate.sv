module lpl_rate #(
  parameter bit PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [11:0] cfg_step,
  input  logic        seq_running,
  input  logic        sweep_start,
  input  logic [11:0] sweep_fallback,
  input  logic        written_mark,
  input  logic        target_fetch,
  input  logic        target_valid,
  input  logic        target_update,
  input  logic [11:0] target_gain,
  input  logic        up_rd_en0,
  input  logic [7:0]  up_rd_addr0,
  input  logic        up_rd_en1,
  input  logic [7:0]  up_rd_addr1,
  output logic [63:0] up_rd_data0,
  output logic [63:0] up_rd_data1,
  output logic        ready,
  input  logic        parity_invert,
  output logic [2:0]  parity_fail,
  output logic [47:0] parity_record
);

  localparam logic [63:0] UNITY_WORD = 64'h0800_0800_0800_0800;

  logic        access_allowed;

  logic        init_active;
  logic [7:0]  init_addr;

  logic        sweep_active;
  logic [9:0]  sweep_count;
  logic        sweep_read;
  logic        sweep_capture;
  logic        sweep_write;
  logic [7:0]  sweep_addr;
  logic [63:0] sweep_word0;
  logic [63:0] sweep_word1;

  logic [10:0] fetch_zone;
  logic        fetch_read;
  logic        fetch_pending;
  logic        fetch_bank;

  logic [10:0] merge_zone;
  logic        write_pending;
  logic        write_bank;
  logic [7:0]  write_addr;

  logic [63:0] bank_word;
  logic [63:0] merge_word;
  logic [11:0] gain_old;
  logic        limit_valid;
  logic        limit_update;
  logic [11:0] limit_target;
  logic [15:0] limit_slot;
  logic [12:0] limit_up;
  logic [13:0] limit_down;
  logic [11:0] gain_new;
  logic [15:0] slot_new;

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];
  logic [63:0] checked_rdata [2];
  logic [63:0] bank_stored [2];
  logic [1:0]  up_en;
  logic [7:0]  up_addr [2];

  // no sequence access in the cycle of a start of frame
  assign access_allowed = seq_running & ~frame_start;

  // unity sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_addr <= '0;
      ready <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // blank sweep, read word a at count 2a and write it back at count 2a + 3
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (!seq_running || sweep_count == 10'd513) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_count <= '0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 10'd1;
    end
  end

  assign sweep_read = sweep_active & ~sweep_count[0] & ~sweep_count[9];
  assign sweep_capture = sweep_active & sweep_count[0] & ~sweep_count[9];
  assign sweep_write = sweep_active & sweep_count[0] & (sweep_count >= 10'd3);
  assign sweep_addr = sweep_count[0] ? 8'(sweep_count[9:1] - 9'd1) : sweep_count[8:1];

  // every slot takes the gain it displayed, marked as written
  function automatic logic [63:0] swept(input logic [63:0] word, input logic [11:0] fallback,
                                        input logic mark);
    for (int s = 0; s < 4; s++) begin
      if (word[16 * s + 12] == mark) begin
        swept[16 * s +: 16] = {3'b000, mark, word[16 * s +: 12]};
      end else begin
        swept[16 * s +: 16] = {3'b000, mark, fallback};
      end
    end
  endfunction

  assign sweep_word0 = swept(bank_word, sweep_fallback, written_mark);
  assign sweep_word1 = swept(merge_word, sweep_fallback, written_mark);

  // pass word fetch, two cycles ahead of the first zone of the word
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      fetch_zone <= '0;
    end else if (target_fetch) begin
      fetch_zone <= fetch_zone + 11'd1;
    end
  end

  assign fetch_read = target_fetch & (fetch_zone[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_read & access_allowed;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= fetch_zone[6];
  end

  // rate limit toward the target, bounds first
  assign gain_old = bank_word[11:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= target_valid;
    end
  end

  always_ff @(posedge clk) begin
    limit_update <= target_update;
    limit_target <= target_gain;
    limit_slot <= bank_word[15:0];
    limit_up <= {1'b0, gain_old} + {1'b0, cfg_step};
    limit_down <= {2'b00, gain_old} - {2'b00, cfg_step};
  end

  always_comb begin
    if ({1'b0, limit_target} > limit_up) begin
      gain_new = limit_up[11:0];
    end else if ($signed({2'b00, limit_target}) < $signed(limit_down)) begin
      gain_new = limit_down[11:0];
    end else begin
      gain_new = limit_target;
    end
  end

  assign slot_new = limit_update ? {3'b000, written_mark, gain_new} : limit_slot;

  // parity of the gain slots
  // A slot is checked as its word comes from the bank. A failing slot enters the holding
  // registers as the fallback that the last frame displayed, not written, so the limiter steps
  // from it and the failed bits are never written back.
  function automatic logic [15:0] fresh_slot(input logic [12:0] value, input logic invert);
    return {2'b00, ^value ^ invert, value};
  endfunction

  function automatic logic [63:0] fresh_word(input logic [63:0] word, input logic invert);
    for (int s = 0; s < 4; s++) begin
      fresh_word[16 * s +: 16] = fresh_slot(word[16 * s +: 13], invert);
    end
  endfunction

  if (PARITY) begin : g_parity
    logic [3:0]  slot_fail [2];
    logic [1:0]  word_fail;
    logic [1:0]  lowest [2];
    logic [15:0] substitute;
    logic [1:0]  fail_slot [3];
    logic [7:0]  sweep_word;
    logic [7:0]  fetch_word;
    logic        fetch_bank_q;

    assign substitute = fresh_slot({~written_mark, sweep_fallback}, 1'b0);

    for (genvar b = 0; b < 2; b++) begin : g_check
      for (genvar s = 0; s < 4; s++) begin : g_slot
        assign slot_fail[b][s] = ^bank_rdata[b][16 * s +: 14];
        assign checked_rdata[b][16 * s +: 16] = slot_fail[b][s] ? substitute : bank_rdata[b][16 * s +: 16];
      end

      assign word_fail[b] = |slot_fail[b];
      assign lowest[b] = slot_fail[b][0] ? 2'd0 : slot_fail[b][1] ? 2'd1 : slot_fail[b][2] ? 2'd2 : 2'd3;
    end

    // events of the sweep's words of both banks, then of the limiter's fetch
    always_ff @(posedge clk) begin
      if (rst) begin
        parity_fail <= '0;
      end else begin
        parity_fail[0] <= sweep_capture & access_allowed & word_fail[0];
        parity_fail[1] <= sweep_capture & access_allowed & word_fail[1];
        parity_fail[2] <= fetch_pending & word_fail[fetch_bank];
      end
      fail_slot[0] <= lowest[0];
      fail_slot[1] <= lowest[1];
      fail_slot[2] <= lowest[fetch_bank];
      sweep_word <= sweep_count[8:1];
      fetch_word <= {fetch_zone[10:7], fetch_zone[5:2]};
      fetch_bank_q <= fetch_bank;
    end

    assign parity_record[15:0] = {fail_slot[0], sweep_word, 3'd0, 3'd4};
    assign parity_record[31:16] = {fail_slot[1], sweep_word, 3'd1, 3'd4};
    assign parity_record[47:32] = {fail_slot[2], fetch_word, 2'd0, fetch_bank_q, 3'd5};

    // fresh parity on every write: reset sweep, blank sweep and limiter
    for (genvar b = 0; b < 2; b++) begin : g_store
      assign bank_stored[b] = fresh_word(bank_wdata[b], parity_invert);
    end
  end else begin : g_no_parity
    assign checked_rdata = bank_rdata;
    assign bank_stored = bank_wdata;
    assign parity_fail = '0;
    assign parity_record = '0;
  end

  // bank_word holds the fetched word with the current slot at the bottom
  always_ff @(posedge clk) begin
    if (sweep_capture) begin
      bank_word <= checked_rdata[0];
    end else if (fetch_pending) begin
      bank_word <= checked_rdata[fetch_bank];
    end else if (target_valid) begin
      bank_word <= {16'd0, bank_word[63:16]};
    end
  end

  // merge_word gathers the four slots; during the sweep it holds the word of bank 1
  always_ff @(posedge clk) begin
    if (sweep_capture) begin
      merge_word <= checked_rdata[1];
    end else if (limit_valid) begin
      merge_word <= {slot_new, merge_word[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      merge_zone <= '0;
    end else if (limit_valid) begin
      merge_zone <= merge_zone + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= limit_valid & (merge_zone[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= merge_zone[6];
    write_addr <= {merge_zone[10:7], merge_zone[5:2]};
  end

  // gain bank ports
  assign up_en = {up_rd_en1, up_rd_en0};
  assign up_addr[0] = up_rd_addr0;
  assign up_addr[1] = up_rd_addr1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = access_allowed & (sweep_read | (fetch_read & fetch_zone[6] == b));
    assign bank_write[b] = access_allowed & (sweep_write | (write_pending & write_bank == b));
    assign bank_ce[b] = init_active | bank_read[b] | bank_write[b] | up_en[b];
    assign bank_we[b] = init_active | bank_write[b];

    // the upsampler reads only while no sequence is running
    always_comb begin
      if (init_active) begin
        bank_addr[b] = init_addr;
      end else if (up_en[b]) begin
        bank_addr[b] = up_addr[b];
      end else if (sweep_active) begin
        bank_addr[b] = sweep_addr;
      end else if (fetch_read) begin
        bank_addr[b] = {fetch_zone[10:7], fetch_zone[5:2]};
      end else begin
        bank_addr[b] = write_addr;
      end
    end

    always_comb begin
      if (init_active) begin
        bank_wdata[b] = UNITY_WORD;
      end else if (sweep_active) begin
        bank_wdata[b] = b == 0 ? sweep_word0 : sweep_word1;
      end else begin
        bank_wdata[b] = merge_word;
      end
    end

    lpl_sram_256x64 u_bank (
      .clk         (clk),
      .ce          (bank_ce[b]),
      .test_enable (scan_en),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_stored[b]),
      .rdata       (bank_rdata[b])
    );
  end

  assign up_rd_data0 = bank_rdata[0];
  assign up_rd_data1 = bank_rdata[1];

endmodule
