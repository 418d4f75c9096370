`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_NS = 0.7407;
  localparam realtime HCLK_NS = 5.0;
  localparam realtime RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 600;
  localparam int RUN_CYCLES = 4000;
  localparam int MAX_WAITS = 64;
  localparam realtime DEADLINE_NS = 20000.0;

  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_STEP = 12'h018;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         vi_valid = 1'b0;
  logic         vi_sof = 1'b0;
  logic         vi_eol = 1'b0;
  logic         vi_eof = 1'b0;
  logic [119:0] vi_data = '0;
  logic         vo_valid;
  logic         vo_sof;
  logic         vo_eol;
  logic         vo_eof;
  logic [119:0] vo_data;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  lpl dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .vi_valid   (vi_valid),
    .vi_sof     (vi_sof),
    .vi_eol     (vi_eol),
    .vi_eof     (vi_eof),
    .vi_data    (vi_data),
    .vo_valid   (vo_valid),
    .vo_sof     (vo_sof),
    .vo_eol     (vo_eol),
    .vo_eof     (vo_eof),
    .vo_data    (vo_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  // control outputs
  // They are sampled at both edges of both clocks once the resets have been held for their
  // minimum length. The signature folds in every sample, so that runs from different start
  // states can be compared.
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"vo_valid", "vo_sof", "vo_eol", "vo_eof", "hreadyout", "hresp",
                                         "scan_out"};

  int          samples = 0;
  int          unknown [CONTROLS];
  realtime     first_unknown [CONTROLS];
  bit [63:0]   signature = 64'hcbf2_9ce4_8422_2325;
  logic [21:0] controls;
  bit [21:0]   sampled;

  assign controls = {vo_valid, vo_sof, vo_eol, vo_eof, hreadyout, hresp, scan_out};

  function automatic logic [15:0] control(int index);
    case (index)
      0: return 16'(vo_valid);
      1: return 16'(vo_sof);
      2: return 16'(vo_eol);
      3: return 16'(vo_eof);
      4: return 16'(hreadyout);
      5: return 16'(hresp);
      default: return scan_out;
    endcase
  endfunction

  always @(posedge core_clk or negedge core_clk or posedge hclk or negedge hclk) begin
    if ($realtime >= RESET_NS) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(control(i))) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end
      sampled = controls;
      signature = (signature ^ 64'(sampled)) * 64'h0000_0100_0000_01b3;
    end
  end

  // stimulus
  // Bus inputs change 100 ps after an hclk edge and video inputs at the falling core_clk edge.
  // hready is held high: each transfer starts only after the last one has completed, and the
  // bus is IDLE in every data phase, so the slave never sees an address it should not take.
  task automatic wait_ready(bit [11:0] address);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < MAX_WAITS);
    if (hreadyout !== 1'b1)
      $error("transfer at 0x%03h: HREADYOUT not high within %0d cycles", address, MAX_WAITS);
  endtask

  task automatic bus_transfer(bit write, bit [11:0] address, bit [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    wait_ready(address);
  endtask

  task automatic send_frame(int groups, int lines);
    for (int line = 0; line < lines; line++) begin
      for (int group = 0; group < groups; group++) begin
        @(negedge core_clk);
        vi_valid = 1'b1;
        vi_sof = line == 0 && group == 0;
        vi_eol = group == groups - 1;
        vi_eof = vi_eol && line == lines - 1;
        vi_data = {12{10'(line * 37 + group * 11)}};
      end
      @(negedge core_clk);
      vi_valid = 1'b0;
      vi_sof = 1'b0;
      vi_eol = 1'b0;
      vi_eof = 1'b0;
      repeat (8)
        @(negedge core_clk);
    end
  endtask

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // start state
  // Before the first clock edge the registered outputs still show the start state: unknown
  // bits in four states, none when the simulator gives the design a random two-state start.
  // A run whose start is not the one asked for fails, so that neither kind passes unnoticed.
  string start = "unknown";
  int    start_unknown = 0;

  initial begin
    void'($value$plusargs("start=%s", start));
    if (start != "unknown" && start != "random")
      $fatal(1, "start state '%s' is neither unknown nor random", start);
    #(CORE_NS / 8.0);
    foreach (vo_data[i])
      start_unknown += $isunknown(vo_data[i]);
    foreach (hrdata[i])
      start_unknown += $isunknown(hrdata[i]);
    start_unknown += $isunknown(vo_valid) + $isunknown(vo_sof) + $isunknown(vo_eol) + $isunknown(vo_eof);
    start_unknown += $isunknown(hreadyout) + $isunknown(hresp);
    $display("xprop: start state %s, %0d output bits unknown before the first clock edge", start, start_unknown);
    if (start == "unknown" && start_unknown == 0)
      $error("the start state was meant to be unknown, but no output bit was");
    if (start == "random" && start_unknown != 0)
      $error("the start state was meant to be random, but %0d output bits were unknown", start_unknown);
  end

  initial begin
    #(DEADLINE_NS);
    $fatal(1, "run not finished after %0.1f ns", DEADLINE_NS);
  end

  initial begin
    int failed;

    wait (core_rst_n && hresetn);
    fork
      begin
        bus_transfer(1'b1, A_STEP, 32'h0000_0040);
        bus_transfer(1'b0, A_STATUS, 32'h0);
        bus_transfer(1'b1, A_CTRL, 32'h0000_0001);
        bus_transfer(1'b0, A_CTRL, 32'h0);
      end
      begin
        repeat (SETTLE_CYCLES)
          @(posedge core_clk);
        send_frame(16, 4);
        send_frame(16, 4);
      end
    join
    repeat (RUN_CYCLES)
      @(posedge core_clk);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d samples, first at %0.3f ns", NAMES[i], unknown[i], samples,
                 first_unknown[i]);
      end else begin
        $display("%s known in all %0d samples", NAMES[i], samples);
      end
    end
    $display("xprop: samples from %0.1f ns to %0.1f ns, signature %016h", RESET_NS, $realtime, signature);
    $display("xprop: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0)
      $error("%0d control outputs were unknown after reset", failed);
    $finish;
  end

endmodule
