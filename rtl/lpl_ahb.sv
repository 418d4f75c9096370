module lpl_ahb (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        rst,
  input  logic        core_reset_seen_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        req_toggle,
  output logic [42:0] req_word,
  input  logic        ack_toggle,
  input  logic [31:0] resp_word
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    FLIGHT,
    ERROR1,
    ERROR2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [11:2] held_addr;
  logic        held_write;
  logic        held_bad;
  logic [31:0] req_wdata;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        core_down;
  logic        ack_seen;
  logic        capture;
  logic        bad;
  logic        launch;
  logic        complete;

  // core reset view
  // The view asserts asynchronously. It is registered once so that every
  // decision of the slave takes the same value in the cycle it arrives.
  always_ff @(posedge clk) begin
    core_down <= !core_reset_seen_n;
  end

  lpl_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // address phase
  assign capture = hsel & htrans[1] & hready;
  assign bad = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // data phase sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR2: begin
        if (!capture)
          state_next = IDLE;
        else if (!rst && (bad || core_down))
          state_next = ERROR1;
        else
          state_next = HOLD;
      end
      HOLD: begin
        if (rst)
          state_next = HOLD;
        else if (held_bad || core_down)
          state_next = ERROR1;
        else
          state_next = FLIGHT;
      end
      FLIGHT: begin
        if (core_down)
          state_next = ERROR1;
        else if (ack_seen == req_toggle)
          state_next = IDLE;
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign launch = (state == HOLD) && (state_next == FLIGHT);
  assign complete = (state == FLIGHT) && (state_next == IDLE);

  // capture flops, reset from the port
  // A transfer in the first cycle after hresetn rises is taken here while the
  // synchronized reset still holds the handshake, and waits in HOLD.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout_q <= (state_next == IDLE) || (state_next == ERROR2);
      hresp_q <= (state_next == ERROR1) || (state_next == ERROR2);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE || state == ERROR2) && capture) begin
      held_addr <= haddr[11:2];
      held_write <= hwrite;
      held_bad <= bad;
    end
  end

  // request handshake
  // The toggle is held at 0 while either side is in reset, matching the
  // acknowledge toggle that the core clears under the same conditions.
  always_ff @(posedge clk) begin
    if (rst || core_down)
      req_toggle <= 1'b0;
    else if (launch)
      req_toggle <= !req_toggle;
  end

  always_ff @(posedge clk) begin
    if (launch)
      req_wdata <= hwdata;
  end

  assign req_word = {held_addr, held_write, req_wdata};

  // read data
  always_ff @(posedge clk) begin
    if (complete)
      hrdata_q <= resp_word;
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

endmodule
