module lpl_parity_log #(
  parameter int READS = 7
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [READS-1:0]       fail,
  input  logic [READS-1:0][15:0] record,
  input  logic [1:0]             clear,
  output logic [1:0]             status,
  output logic [25:0]            log_word
);

  // Records hold {slot, word, bank, class} and come in the order of class and then bank, so the
  // lowest failing read is the one that a first error logs.
  logic [1:0]  kind;
  logic [3:0]  reads;
  logic [15:0] lowest;

  always_comb begin
    kind = '0;
    reads = '0;
    lowest = '0;
    for (int i = READS - 1; i >= 0; i--) begin
      if (fail[i]) begin
        if (record[i][2:0] <= 3'd2)
          kind[0] = 1'b1;
        else
          kind[1] = 1'b1;
        reads = reads + 4'd1;
        lowest = record[i];
      end
    end
  end

  // sticky bits, the event wins over the clear
  // A failing read is first when neither bit would stay set without this cycle's events.
  logic [1:0]  kept;
  logic        first;
  logic [15:0] held;
  logic [7:0]  count;
  logic [8:0]  count_sum;

  assign kept = status & ~clear;
  assign first = kept == '0;
  assign count_sum = {1'b0, count} + 9'(reads);

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
      held <= '0;
      count <= '0;
    end else begin
      status <= kept | kind;
      if (|fail) begin
        if (first) begin
          held <= lowest;
          count <= 8'(reads);
        end else begin
          count <= count_sum[8] ? 8'd255 : count_sum[7:0];
        end
      end
    end
  end

  assign log_word = {held[15:14], held[13:6], 1'b0, held[5:3], 1'b0, held[2:0], count};

endmodule
