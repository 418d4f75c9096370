`timescale 1ns / 1ps

module lpl_tb #(
  parameter int GAMMA_ENTRIES = 32
);

  import lpl_model_pkg::*;

  typedef lpl_model #(GAMMA_ENTRIES) model_t;

  localparam realtime HCLK_NS = 5.0;
  localparam int FULL_BLANK = T_END + 64;

  localparam bit [11:0] A_CTRL         = 12'h000;
  localparam bit [11:0] A_STATUS       = 12'h004;
  localparam bit [11:0] A_ZONE_SIZE    = 12'h008;
  localparam bit [11:0] A_INTERP_STEP  = 12'h00C;
  localparam bit [11:0] A_SHIFTS       = 12'h010;
  localparam bit [11:0] A_GLOBAL_LIMIT = 12'h014;
  localparam bit [11:0] A_STEP         = 12'h018;
  localparam bit [11:0] A_EXTENT       = 12'h01C;
  localparam bit [11:0] A_RAIL_LIMIT   = 12'h020;
  localparam bit [11:0] A_RAIL_MAP     = 12'h040;
  localparam bit [11:0] A_CURVE        = 12'h080;
  localparam bit [11:0] A_R2G          = 12'h100;
  localparam bit [11:0] A_GAMMA        = 12'h400;

  real     period_ns = 0.7407;
  string   test = "workload";
  int      seed = 1;
  realtime deadline = 0.5e6;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;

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
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         hready_hold = 1'b0;
  logic [15:0]  scan_out;

  assign hready = hready_hold ? 1'b0 : hreadyout;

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
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // A request stretches one low phase of hclk so that its next rising edge
  // comes HCLK_ALIGN_NS after a core_clk rising edge. That sets the phase of
  // the two clocks, so that a transfer reaches the core in a known cycle.
  localparam realtime HCLK_ALIGN_NS = 0.1;

  bit hclk_align = 0;
  int hclk_aligned = 0;

  initial forever begin
    #(HCLK_NS / 2.0);
    if (!hclk && hclk_align) begin
      @(posedge core_clk);
      #(HCLK_ALIGN_NS);
      hclk_align = 0;
      hclk_aligned++;
    end
    hclk = ~hclk;
  end

  longint cyc = 0;
  always @(posedge core_clk) cyc <= cyc + 1;

  // candidate models; more than one only while an order-free outcome is open

  model_t cands [$];

  function automatic void fail(string msg);
    $display("BENCH FAIL: %s (test %s, seed %0d, cycle %0d, time %0t)", msg, test, seed, cyc, $realtime);
    $fatal(1, "%s", msg);
  endfunction

  function automatic void dedupe();
    model_t keep [$];
    foreach (cands[i]) begin
      bit dup = 0;
      foreach (keep[j])
        if (keep[j].same_state(cands[i])) dup = 1;
      if (!dup) keep.push_back(cands[i]);
    end
    cands = keep;
  endfunction

  function automatic model_t m0();
    return cands[0];
  endfunction

  // resets

  bit      core_in_reset = 1'b1;
  bit      monitor_on = 1'b0;
  realtime core_fall [$];
  realtime core_rise [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (!core_in_reset || !monitor_on)
        foreach (cands[i]) cands[i].core_reset(cyc + 1);
      core_in_reset = 1'b1;
      monitor_on = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      foreach (cands[i]) cands[i].core_release(cyc + 1);
    end
  end

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall.push_back($realtime);
    core_rise.push_back(-1.0);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise[core_rise.size() - 1] = $realtime;
  endtask

  // 0 no core reset near the transfer, 1 held in reset throughout, 2 either
  function automatic int core_reset_overlap(realtime from, realtime upto);
    realtime lo = from - 30.0;
    int result = 0;
    foreach (core_fall[i]) begin
      realtime rise = core_rise[i] < 0 ? upto + 1.0 : core_rise[i];
      if (core_fall[i] <= upto && rise >= lo) begin
        if (core_fall[i] <= lo && rise > upto) return 1;
        result = 2;
      end
    end
    return result;
  endfunction

  // hresetn is asserted at once and released 100 ps after an hclk edge
  task automatic fabric_reset(realtime length);
    realtime start = $realtime;
    hresetn = 1'b0;
    while ($realtime < start + length) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // AHB-Lite master

  class ahb_txn;
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        sel;
    bit        done;
    bit        error;
    bit        abandoned;
    bit [31:0] rdata;
    realtime   t_addr;
    int        id;
    int        other_waits;

    function new(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                 bit [1:0] trans = 2'b10, bit sel = 1'b1);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      this.size = size;
      this.trans = trans;
      this.sel = sel;
    endfunction

    function bit proper();
      return size == 3'd2 && addr[1:0] == 2'b00;
    endfunction
  endclass

  function automatic ahb_txn txn(bit write, bit [11:0] addr, bit [31:0] wdata = 0,
                                 bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_txn t = new(write, addr, wdata, size, trans, sel);
    return t;
  endfunction

  // a transfer to another slave, whose data phase has the given wait states
  function automatic ahb_txn other_txn(int waits);
    bit [11:0] targets [4] = '{A_CTRL, A_STEP, A_GLOBAL_LIMIT, A_CURVE + 12};
    ahb_txn t = new(1'($urandom), targets[$urandom_range(3)], $urandom, 3'($urandom),
                    $urandom_range(1) ? 2'b10 : 2'b11, 1'b0);
    t.other_waits = waits;
    return t;
  endfunction

  bit     check_reads = 1;
  ahb_txn inflight;
  bit     inflight_valid = 0;
  int     txn_count = 0;
  int     bus_errors = 0;

  // bus inputs change 100 ps after the hclk edge, never in its time step
  task automatic drive_address(bit valid, ahb_txn t);
    #0.1;
    if (!valid) begin
      hsel   = 1'($urandom);
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr  = 12'($urandom);
      hsize  = 3'd2;
    end else begin
      hsel   = t.sel;
      htrans = t.trans;
      hwrite = t.write;
      haddr  = t.addr;
      hsize  = t.size;
    end
  endtask

  function automatic void remove_applied(model_t m, int id);
    foreach (m.applied[j])
      if (m.applied[j] == id) begin
        m.applied.delete(j);
        return;
      end
  endfunction

  function automatic bit was_applied(model_t m, int id);
    foreach (m.applied[j])
      if (m.applied[j] == id) return 1;
    return 0;
  endfunction

  // the write may or may not have reached the core
  function automatic void fork_either(ahb_txn t);
    model_t more [$];
    foreach (cands[i]) begin
      model_t c;
      remove_applied(cands[i], t.id);
      c = cands[i].clone();
      c.write(t.addr, t.wdata);
      more.push_back(c);
    end
    foreach (more[i]) cands.push_back(more[i]);
    dedupe();
    if (cands.size() > 16) fail("too many open outcomes");
  endfunction

  // the write in flight may land before the commit of this start of frame
  int sof_races = 0;

  function automatic void fork_before_sof(ahb_txn t);
    model_t more [$];
    sof_races++;
    foreach (cands[i])
      if (!was_applied(cands[i], t.id)) begin
        model_t c = cands[i].clone();
        c.write(t.addr, t.wdata);
        c.applied.push_back(t.id);
        more.push_back(c);
      end
    foreach (more[i]) cands.push_back(more[i]);
    if (cands.size() > 16) fail("too many open outcomes");
  endfunction

  function automatic void ahb_capture(ahb_txn t);
    t.t_addr = $realtime;
    t.id = ++txn_count;
    if (t.write) begin
      if (t.proper()) begin
        inflight = t;
        inflight_valid = 1;
      end
    end else begin
      foreach (cands[i]) cands[i].snap_value = cands[i].read(t.addr, cyc, cands[i].snap_either);
    end
  endfunction

  function automatic void check_read(ahb_txn t);
    model_t keep [$];
    string    msg = "";
    foreach (cands[i]) begin
      bit [31:0] either;
      bit [31:0] value = cands[i].read(t.addr, cyc, either);
      bit [31:0] now_diff = (t.rdata ^ value) & ~either;
      bit [31:0] then_diff = (t.rdata ^ cands[i].snap_value) & ~cands[i].snap_either;
      bit ok = now_diff == 0 || then_diff == 0;
      if (t.addr[11:2] == W_STATUS) ok = (now_diff & then_diff) == 0;
      if (ok) keep.push_back(cands[i]);
      else if (msg == "")
        msg = $sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", t.addr, t.rdata, value);
    end
    if (keep.size() == 0) fail(msg);
    cands = keep;
  endfunction

  function automatic void ahb_complete(ahb_txn t, bit error, bit [31:0] rdata);
    int overlap = core_reset_overlap(t.t_addr, $realtime);
    if (inflight_valid && inflight.id == t.id) inflight_valid = 0;
    t.done = 1;
    t.error = error;
    t.rdata = rdata;
    if (error) bus_errors++;
    if (!t.proper()) begin
      if (!error) fail($sformatf("transfer at 0x%03h with hsize %0d got OKAY, expected ERROR", t.addr, t.size));
      return;
    end
    if (overlap == 1) begin
      if (!error) fail($sformatf("transfer at 0x%03h got OKAY with the core in reset", t.addr));
      return;
    end
    if (overlap == 2) begin
      if (t.write) fork_either(t);
      return;
    end
    if (error) fail($sformatf("transfer at 0x%03h got ERROR, expected OKAY", t.addr));
    if (!t.write && !check_reads) return;
    if (t.write) begin
      foreach (cands[i])
        if (was_applied(cands[i], t.id)) remove_applied(cands[i], t.id);
        else cands[i].write(t.addr, t.wdata);
      if (cands.size() > 1) dedupe();
    end else begin
      check_read(t);
    end
  endfunction

  function automatic void ahb_abandon(ahb_txn t);
    if (inflight_valid && inflight.id == t.id) inflight_valid = 0;
    t.abandoned = 1;
    if (t.write && t.proper()) fork_either(t);
  endfunction

  // transfers back to back; aligned: called at an hclk edge, the first
  // address phase is driven in this edge's time step
  task automatic bus_execute(ahb_txn q [$], bit aligned);
    ahb_txn ap;
    ahb_txn dp;
    bit     have_ap;
    bit     have_dp;
    bit     dp_idle;
    bit     error_first;
    int     next;
    int     waits;
    int     other_left;

    have_ap = 0;
    have_dp = 0;
    dp_idle = 0;
    error_first = 0;
    next = 0;
    waits = 0;
    other_left = 0;
    if (!aligned) begin
      @(posedge hclk);
      while (!hresetn) @(posedge hclk);
    end
    if (q.size() > 0) begin
      ap = q[0];
      have_ap = 1;
      next = 1;
    end
    drive_address(have_ap, ap);
    while (have_ap || have_dp || dp_idle || other_left > 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        if (have_dp) ahb_abandon(dp);
        for (int i = next - 1; i < q.size(); i++)
          if (i >= 0 && !q[i].done) q[i].abandoned = 1;
        drive_address(0, ap);
        return;
      end
      if (hready === 1'b1) begin
        if (have_dp) begin
          if (error_first && hresp !== 1'b1)
            fail($sformatf("ERROR response at 0x%03h: HRESP fell in its second cycle", dp.addr));
          if (!error_first && hresp !== 1'b0)
            fail($sformatf("transfer at 0x%03h: HRESP high without a first ERROR cycle", dp.addr));
          ahb_complete(dp, error_first, hrdata);
        end else if (dp_idle && hresp !== 1'b0) begin
          fail("IDLE or BUSY transfer did not get OKAY");
        end
        have_dp = 0;
        dp_idle = 0;
        error_first = 0;
        waits = 0;
        if (have_ap && ap.sel) begin
          if (ap.trans[1]) begin
            dp = ap;
            have_dp = 1;
            ahb_capture(dp);
          end else begin
            dp_idle = 1;
          end
        end else if (have_ap && ap.trans[1]) begin
          other_left = ap.other_waits;
        end
        have_ap = 0;
        if (next < q.size()) begin
          ap = q[next];
          have_ap = 1;
          next++;
        end
        drive_address(have_ap, ap);
        hwdata = have_dp ? dp.wdata : $urandom;
        if (other_left > 0) hready_hold = 1'b1;
      end else if (hready_hold) begin
        if (have_dp || dp_idle) fail("bench: HREADY held low during a data phase");
        if (other_left > 0) begin
          other_left--;
          if (other_left == 0) begin
            #0.1;
            hready_hold = 1'b0;
          end
        end
      end else begin
        waits++;
        if (dp_idle) fail("IDLE or BUSY transfer got a wait state");
        if (!have_dp) fail("HREADYOUT low with no transfer in its data phase");
        if (hresp === 1'b1) begin
          if (error_first) fail($sformatf("ERROR response at 0x%03h longer than two cycles", dp.addr));
          error_first = 1;
        end else if (hresp !== 1'b0) begin
          fail("HRESP unknown");
        end else if (error_first) begin
          fail($sformatf("ERROR response at 0x%03h: HRESP fell in its second cycle", dp.addr));
        end
        if (waits > 400) fail($sformatf("transfer at 0x%03h: HREADYOUT low for 400 cycles", dp.addr));
      end
    end
    drive_address(0, ap);
  endtask

  // one process drives the bus and one the video, so that their code is
  // built once rather than at every call
  class bus_job;
    ahb_txn q [$];
    bit     aligned;
  endclass

  bus_job bus_jobs [$];
  int     bus_posted = 0;
  int     bus_finished = 0;

  initial forever begin
    bus_job job;
    wait (bus_posted > bus_finished);
    job = bus_jobs.pop_front();
    bus_execute(job.q, job.aligned);
    bus_finished++;
  end

  task automatic ahb_run(ahb_txn q [$], bit aligned = 0);
    bus_job job = new();
    int ticket;
    job.q = q;
    job.aligned = aligned;
    bus_jobs.push_back(job);
    ticket = ++bus_posted;
    wait (bus_finished >= ticket);
  endtask

  task automatic wr(bit [11:0] addr, bit [31:0] data);
    ahb_txn q [$];
    q.push_back(txn(1, addr, data));
    ahb_run(q);
  endtask

  task automatic rd(bit [11:0] addr, output bit [31:0] data);
    ahb_txn q [$];
    q.push_back(txn(0, addr));
    ahb_run(q);
    data = q[0].rdata;
  endtask

  task automatic rd_check(bit [11:0] addr);
    bit [31:0] data;
    rd(addr, data);
  endtask

  // a list of writes, back to back
  bit [11:0] burst_addr [$];
  bit [31:0] burst_data [$];

  task automatic burst_write();
    ahb_txn q [$];
    foreach (burst_addr[i]) q.push_back(txn(1, burst_addr[i], burst_data[i]));
    burst_addr.delete();
    burst_data.delete();
    ahb_run(q);
  endtask

  task automatic queue_write(bit [11:0] addr, bit [31:0] data);
    burst_addr.push_back(addr);
    burst_data.push_back(data);
  endtask

  // video source

  int     scene_mode = 0;
  int     block_w = 32;
  int     block_h = 2;
  int     level [64][128];
  int     jitter = 24;
  int     peak_pct = 0;
  int     gap_pct = 0;
  int     hblank_max = 0;
  longint eof_cycle = -1;
  longint sof_target = -1;
  longint sof_cycles [$];
  int     frames_sent = 0;

  function automatic bit [9:0] scene_code(int px, int line);
    int bx;
    int by;
    int base;
    int v;
    if (scene_mode == 0) return 10'($urandom);
    bx = px / block_w;
    by = line / block_h;
    base = level[by > 63 ? 63 : by][bx > 127 ? 127 : bx];
    if (base == 0) return 0;
    if (peak_pct > 0 && $urandom_range(99) < peak_pct) return 10'd1023;
    v = base + $urandom_range(2 * jitter) - jitter;
    return v < 1 ? 10'd1 : v > 1023 ? 10'd1023 : 10'(v);
  endfunction

  // a planned frame, one word per group in raster order
  bit [119:0] planned [$];
  int         planned_groups = 1;

  function automatic bit [119:0] scene_group(int x, int line);
    bit [119:0] d;
    if (scene_mode == 2) return planned[line * planned_groups + x / 4];
    for (int p = 0; p < 4; p++)
      for (int ch = 0; ch < 3; ch++) d[30 * p + 10 * ch +: 10] = scene_code(x + p, line);
    return d;
  endfunction

  function automatic void scene_blocks(int w, int h, int lo, int hi, int zero_pct);
    block_w = w;
    block_h = h;
    scene_mode = 1;
    foreach (level[i, j]) level[i][j] = $urandom_range(99) < zero_pct ? 0 : $urandom_range(hi, lo);
  endfunction

  function automatic void drive_idle();
    vi_valid = 1'b0;
    vi_sof = 1'($urandom);
    vi_eol = 1'($urandom);
    vi_eof = 1'($urandom);
    vi_data = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void model_group(longint c, bit sof, bit eol, bit eof, bit [119:0] d);
    if (sof && inflight_valid && !m0().in_reset) fork_before_sof(inflight);
    foreach (cands[i]) begin
      bit [2:0] prior = {cands[i].extra_lines, cands[i].long_line, cands[i].overrun};
      cands[i].group(c, sof, eol, eof, d);
      if (inflight_valid && inflight.addr[11:2] == W_STATUS && !sof &&
          ({cands[i].extra_lines, cands[i].long_line, cands[i].overrun} & ~prior) != 0)
        fail("bench: a STATUS clear is in flight while a status event happens");
    end
    if (sof && cands.size() > 1) dedupe();
  endfunction

  // start of frame in the input port register at eof_cycle + blank (0: at
  // once), later while the core cannot take it; early: during the sweep
  bit late_ok = 0;
  int frames_started = 0;

  int video_width;
  int video_lines;
  int video_blank;
  bit video_early;
  int video_posted = 0;
  int video_finished = 0;
  longint sof_at = -1;

  initial forever begin
    wait (video_posted > video_finished);
    video_execute(video_width, video_lines, video_blank, video_early);
    video_finished++;
  end

  task automatic send_frame(int width, int lines, int blank, bit early = 0);
    if (video_posted != video_finished) fail("bench: two frames at once");
    video_width = width;
    video_lines = lines;
    video_blank = blank;
    video_early = early;
    video_posted++;
    wait (video_finished == video_posted);
  endtask

  task automatic video_execute(int width, int lines, int blank, bit early);
    longint target;
    @(negedge core_clk);
    target = blank == 0 || eof_cycle < 0 ? cyc + 2 : eof_cycle + blank;
    if (blank == 0 && eof_cycle >= 0 && target < eof_cycle + 32) target = eof_cycle + 32;
    if (sof_at >= 0) begin
      if (sof_at < cyc + 1 || (eof_cycle >= 0 && sof_at < eof_cycle + 32))
        fail($sformatf("bench: aimed start of frame in cycle %0d cannot be met", sof_at));
      target = sof_at;
      sof_at = -1;
    end
    if (target < cyc + 1) begin
      if (!late_ok && core_rst_n && !m0().in_reset)
        fail($sformatf("bench: start of frame due in cycle %0d, now %0d", target, cyc));
      target = cyc + 1;
    end
    while (!core_rst_n || m0().in_reset) begin
      drive_idle();
      @(negedge core_clk);
      if (target < cyc + 1) target = cyc + 1;
    end
    if (early) begin
      if (m0().ready_state(target) != 0) fail("bench: early frame after the sweep");
    end else if (m0().ready_state(target) != 1) begin
      target = m0().release_cycle + READY_MAX;
    end
    sof_target = target;
    frames_started++;
    while (cyc + 1 < target) begin
      drive_idle();
      @(negedge core_clk);
    end
    for (int line = 0; line < lines; line++) begin
      for (int gx = 0; gx < width / 4; gx++) begin
        bit sof = line == 0 && gx == 0;
        bit eol = gx == width / 4 - 1;
        bit eof = eol && line == lines - 1;
        while (!sof && gap_pct > 0 && $urandom_range(99) < gap_pct) begin
          drive_idle();
          @(negedge core_clk);
        end
        vi_valid = 1'b1;
        vi_sof = sof;
        vi_eol = eol;
        vi_eof = eof;
        vi_data = scene_group(4 * gx, line);
        model_group(cyc + 1, sof, eol, eof, vi_data);
        if (sof && m0().accepting) sof_cycles.push_back(cyc + 1);
        if (eof) eof_cycle = cyc + 1;
        @(negedge core_clk);
      end
      if (line < lines - 1)
        repeat ($urandom_range(hblank_max)) begin
          drive_idle();
          @(negedge core_clk);
        end
    end
    drive_idle();
    frames_sent++;
  endtask

  // hclk is aligned and the transfers start at the aligned edge, and the next
  // start of frame is in the input port register offset cycles after the
  // core cycle of that edge (the anchor)
  task automatic aimed_frame(ahb_txn q [$], int width, int lines, int offset, output longint anchor);
    int aligned_before = hclk_aligned;
    if (video_posted != video_finished || bus_posted != bus_finished) fail("bench: aimed frame on a busy bus or source");
    hclk_align = 1;
    wait (hclk_aligned != aligned_before);
    anchor = cyc;
    sof_at = anchor + offset;
    fork
      ahb_run(q, 1);
      send_frame(width, lines, 0);
    join
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint c);
    while (cyc < c) @(posedge core_clk);
  endtask

  // output monitor

  longint out_first [$];
  longint out_last [$];
  longint out_groups [$];
  longint out_latency [$];
  longint out_count = 0;
  longint sof_seen = 0;

  // displayed codes of a flat scene, frame to frame
  // Every code is compared with the one at its place in the frame before: it
  // must not move by more than the STEP of the blank between allows, nor rise
  // above the highest gain that the last finished allocation grants, and a
  // blank cut before T_SCALE must leave it as it was. The settings and the
  // frame size must stay while the watch is on.
  int     watch_code = -1;
  int     watch_last [$];
  int     watch_now [$];
  int     watch_frame_step;
  int     watch_step;
  int     watch_ceiling;
  bit     watch_held;

  function automatic int flat_output(int gain);
    int v = (watch_code * gain + 1024) >> 11;
    return v > 1023 ? 1023 : v;
  endfunction

  // at an output start of frame, for the blank ahead of it
  function automatic void watch_frame();
    watch_last = watch_now;
    watch_now.delete();
    watch_step = watch_frame_step;
    watch_frame_step = m0().step;
    watch_held = out_last.size() > 0 && cyc - out_last[out_last.size() - 1] <= T_SCALE;
    watch_ceiling = 0;
    for (int z = 0; z < 2048; z++)
      watch_ceiling = imax(watch_ceiling, m0().ratio_to_gain(m0().last_ratio[z]));
  endfunction

  function automatic void watch_group();
    for (int p = 0; p < 4; p++)
      for (int ch = 0; ch < 3; ch++) begin
        int code = vo_data[30 * p + 10 * ch +: 10];
        int index = watch_now.size();
        watch_now.push_back(code);
        if (index < watch_last.size()) begin
          int was = watch_last[index];
          int reach = ((watch_step + 2) * watch_code + 2047) / 2048 + 1;
          string where = $sformatf("output group %0d pixel %0d", index / 12, p);
          if (watch_held && code != was)
            fail($sformatf("%s shows code %0d as %0d after %0d in the frame before, across a blank cut before T_SCALE",
                           where, watch_code, code, was));
          if (code > was + reach || code < was - reach)
            fail($sformatf("%s shows code %0d as %0d after %0d in the frame before, a gain step beyond STEP 0x%03h",
                           where, watch_code, code, was, watch_step));
          if (code > was && code > flat_output(watch_ceiling))
            fail($sformatf("%s shows code %0d as %0d after %0d, above the %0d of gain 0x%03h that the last finished allocation grants",
                           where, watch_code, code, was, flat_output(watch_ceiling), watch_ceiling));
        end
      end
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      model_t keep [$];
      string    msg;
      string    m;
      bit       all_ok;
      if (watch_code >= 0 && vo_valid === 1'b1) begin
        if (vo_sof === 1'b1) watch_frame();
        watch_group();
      end
      all_ok = 1;
      keep.delete();
      msg = "";
      foreach (cands[i]) begin
        if (cands[i].check(cyc, vo_valid, vo_sof, vo_eol, vo_eof, vo_data, m)) keep.push_back(cands[i]);
        else begin
          all_ok = 0;
          if (msg == "") msg = m;
        end
      end
      if (keep.size() == 0) begin
        string row;
        row = "";
        for (int c = 0; c < 16; c++) row = {row, $sformatf(" %03h", cands[0].zone_gain[c])};
        $display("zone gains of the frame, row 0:%s", row);
        fail({"output mismatch, ", msg});
      end
      if (!all_ok) cands = keep;
      if (scan_out !== 16'h0) fail($sformatf("scan_out %h in functional mode", scan_out));
      if (vo_valid === 1'b1) begin
        out_count++;
        if (vo_sof) begin
          out_first.push_back(cyc);
          out_groups.push_back(0);
          out_latency.push_back(sof_seen < sof_cycles.size() ? cyc - sof_cycles[sof_seen] : -1);
          sof_seen++;
        end
        if (out_groups.size() > 0) out_groups[out_groups.size() - 1]++;
        if (vo_eof) out_last.push_back(cyc);
      end
    end
  end

  always @(posedge core_clk)
    if (!core_rst_n) sof_seen = sof_cycles.size();

  // bus monitor
  // Outside its own data phases the slave must give HREADYOUT high and OKAY
  // in every cycle, whatever hsel, htrans and hready are.
  bit slave_phase = 0;
  int unselected_cycles = 0;
  int other_wait_cycles = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      slave_phase = 0;
    end else begin
      if (!slave_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("HREADYOUT %b and HRESP %b outside a data phase of the slave (hsel %b, htrans %b, hready %b)",
                       hreadyout, hresp, hsel, htrans, hready));
      if (!slave_phase && hsel !== 1'b1) unselected_cycles++;
      if (!slave_phase && hready !== 1'b1) other_wait_cycles++;
      if (hready === 1'b1) slave_phase = hsel === 1'b1 && htrans[1] === 1'b1;
    end
  end

  // watchdog

  initial begin
    #1000;
    forever begin
      #1000;
      if ($realtime > deadline) fail("watchdog: the test did not finish in time");
    end
  end

  // settings

  function automatic bit [31:0] gamma_word(int knot, int base, int slope);
    return {10'(slope), 12'(base), 10'(knot)};
  endfunction

  // evenly spaced knots, current ~ code^2.2, full scale per color
  task automatic program_gamma_std();
    program_gamma_law('{4095, 3300, 2600});
  endtask

  task automatic program_gamma_law(int full [3]);
    for (int ch = 0; ch < 3; ch++)
      for (int e = 0; e < GAMMA_ENTRIES; e++) begin
        int knot = e * (1024 / GAMMA_ENTRIES);
        int next = e == GAMMA_ENTRIES - 1 ? 1023 : knot + 1024 / GAMMA_ENTRIES;
        int base = $rtoi(full[ch] * ((knot / 1023.0) ** 2.2) + 0.5);
        int top = $rtoi(full[ch] * ((next / 1023.0) ** 2.2) + 0.5);
        int slope = (next > knot) ? ((top - base) * 64) / (next - knot) : 0;
        queue_write(A_GAMMA + 12'(256 * ch + 4 * e), gamma_word(knot, base, slope > 1023 ? 1023 : slope));
      end
    burst_write();
  endtask

  // entry 0 a line of the given slope up to code 1022
  task automatic program_gamma_linear(int slope);
    for (int ch = 0; ch < 3; ch++) begin
      queue_write(A_GAMMA + 12'(256 * ch), gamma_word(0, 0, slope));
      for (int e = 1; e < GAMMA_ENTRIES; e++) queue_write(A_GAMMA + 12'(256 * ch + 4 * e), gamma_word(1023, 4095, 0));
    end
    burst_write();
  endtask

  task automatic program_gamma_random();
    for (int ch = 0; ch < 3; ch++)
      for (int e = 0; e < GAMMA_ENTRIES; e++)
        queue_write(A_GAMMA + 12'(256 * ch + 4 * e), $urandom);
    burst_write();
  endtask

  task automatic program_r2g_gamma();
    for (int i = 0; i <= 32; i++) begin
      int v = $rtoi(2048.0 * ((i / 16.0) ** (1.0 / 2.2)) + 0.5);
      queue_write(A_R2G + 12'(4 * i), v > 4095 ? 4095 : v);
    end
    burst_write();
  endtask

  // boost rises with the peak-to-average index; class = index / per_class
  task automatic program_curve(int base, int rise, int per_class);
    for (int i = 0; i < 32; i++) begin
      int b = base + rise * i;
      queue_write(A_CURVE + 12'(4 * i), {13'b0, 3'(per_class == 0 ? 0 : (i / per_class) % 8), 4'b0,
                                         12'(b > 4095 ? 4095 : b < 0 ? 0 : b)});
    end
    burst_write();
  endtask

  task automatic program_zones(int zw, int zh);
    int hstep = 4096 / zw;
    int vstep = 4096 / zh;
    queue_write(A_ZONE_SIZE, {6'b0, 10'(zh), 5'b0, 8'(zw / 8), 3'b0});
    queue_write(A_INTERP_STEP, {4'b0, 12'(vstep > 4095 ? 4095 : vstep), 4'b0, 12'(hstep)});
    burst_write();
  endtask

  task automatic program_shifts(int load_shift, int avg_shift);
    wr(A_SHIFTS, {20'b0, 4'(avg_shift), 4'b0, 4'(load_shift)});
  endtask

  task automatic commit(bit enable);
    wr(A_CTRL, {30'b0, 1'b1, enable});
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    while (!core_rst_n || m0().in_reset) @(posedge core_clk);
    wait_until_cycle(m0().release_cycle + READY_MAX);
    rd(A_STATUS, status);
    if (!status[3]) fail("STATUS.READY still 0");
  endtask

  // both resets fall after time 0, so that an edge-triggered reset sees them
  task automatic start();
    #0.1;
    core_reset_assert();
    hresetn = 1'b0;
    #40;
    core_reset_release();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  function automatic longint fraction(longint v, int percent);
    return v * percent / 100;
  endfunction

  // blank that ends right after pass k has written the gain words of rows 0 to rows - 1
  function automatic int blank_after_pass(int k, int rows);
    return T_PASS + (k - 1) * 2048 + 4 * 16 * rows + 8;
  endfunction

  function automatic void figures(int index);
    real pixels;
    if (index >= out_first.size() || index >= out_last.size())
      fail("no complete output frame for the figures");
    pixels = 4.0 * out_groups[index];
    $display("FIGURE pixels_per_cycle %0.4f", pixels / (out_last[index] - out_first[index] + 1));
    $display("FIGURE latency_cycles %0d", out_latency[index]);
    $display("FIGURE cycles %0d", cyc);

    // the frame's active video, where power is judged
    $display("FIGURE active_start_ns %0.1f", out_first[index] * period_ns);
    $display("FIGURE active_end_ns %0.1f", (out_last[index] + 1) * period_ns);
  endfunction

  // tests

  task automatic burst_read();
    ahb_txn q [$];
    foreach (burst_addr[i]) q.push_back(txn(0, burst_addr[i]));
    burst_addr.delete();
    burst_data.delete();
    ahb_run(q);
  endtask

  task automatic xfer(bit write, bit [11:0] addr, bit [31:0] data = 0, bit [2:0] size = 3'd2,
                      bit [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_txn q [$];
    q.push_back(txn(write, addr, data, size, trans, sel));
    ahb_run(q);
  endtask

  task automatic setup_standard(int zw, int zh, int load_shift, int avg_shift);
    program_zones(zw, zh);
    program_shifts(load_shift, avg_shift);
    program_gamma_std();
    program_r2g_gamma();
    program_curve(1792, 48, 0);
    wr(A_STEP, 32'hFFF);
    commit(1);
  endtask

  task automatic set_global_limit(int percent);
    m0().preview();
    wr(A_GLOBAL_LIMIT, 32'(fraction(m0().last_sum, percent)));
  endtask

  task automatic check_status_and_clear();
    rd_check(A_STATUS);
    rd_check(A_EXTENT);
    wr(A_STATUS, 32'h7);
  endtask

  task automatic test_workload();
    setup_standard(32, 2, 0, 10);
    scene_blocks(32, 2, 60, 950, 5);
    peak_pct = 1;
    send_frame(512, 32, 0);
    set_global_limit(60);
    wr(A_STEP, 32'h100);
    commit(1);
    for (int f = 0; f < 2; f++) send_frame(512, 32, FULL_BLANK);
    wait_cycles(LATENCY + 2);
    rd_check(A_STATUS);
    figures(2);
  endtask

  task automatic test_ahb();
    ahb_txn q [$];
    bit [11:0] unmapped [$] = '{12'h060, 12'h07C, 12'h184, 12'h200, 12'h3FC, A_GAMMA + 12'(4 * GAMMA_ENTRIES),
                                12'h4FC, A_GAMMA + 12'(256 + 4 * GAMMA_ENTRIES),
                                A_GAMMA + 12'(512 + 4 * GAMMA_ENTRIES), 12'h700, 12'hFFC};
    wait_ready();

    // reset values
    for (int w = 0; w < 1024; w++)
      if (model_t::reg_mapped(w) || w % 5 == 0) burst_addr.push_back(12'(4 * w));
    burst_read();

    // every register word with random data
    for (int w = 0; w < 1024; w++)
      if (model_t::reg_mapped(w)) queue_write(12'(4 * w), $urandom);
    burst_write();
    for (int w = 0; w < 1024; w++)
      if (model_t::reg_mapped(w)) burst_addr.push_back(12'(4 * w));
    burst_read();

    // ERROR for other sizes and unaligned addresses, without effect
    for (int s = 0; s < 8; s++)
      if (s != 2) begin
        xfer(1, A_STEP, $urandom, 3'(s));
        xfer(0, A_STEP, 0, 3'(s));
      end
    for (int a = 1; a < 4; a++) begin
      xfer(1, A_GLOBAL_LIMIT + 12'(a), $urandom);
      xfer(0, A_RAIL_LIMIT + 12'(a));
    end
    rd_check(A_STEP);
    rd_check(A_GLOBAL_LIMIT);

    // unmapped words read 0 and ignore writes
    foreach (unmapped[i]) wr(unmapped[i], $urandom);
    foreach (unmapped[i]) rd_check(unmapped[i]);

    // read-only fields
    wr(A_EXTENT, 32'hFFFF_FFFF);
    wr(A_STATUS, 32'hFFFF_FFF8);
    rd_check(A_EXTENT);
    rd_check(A_STATUS);

    // IDLE and BUSY with hsel, and transfers with hsel low
    q.push_back(txn(1, A_STEP, 32'h5, 3'd2, 2'b00));
    q.push_back(txn(1, A_STEP, 32'h6, 3'd2, 2'b01));
    q.push_back(txn(1, A_STEP, 32'h7, 3'd2, 2'b10, 1'b0));
    q.push_back(txn(0, A_STEP, 0, 3'd2, 2'b10, 1'b0));
    q.push_back(txn(0, A_STEP));
    ahb_run(q);
    q.delete();

    // back to back, the read after a write to the same word sees it
    q.push_back(txn(1, A_STEP, 32'h321));
    q.push_back(txn(0, A_STEP, 0, 3'd2, 2'b11));
    q.push_back(txn(1, A_GLOBAL_LIMIT, 32'h1234_5678));
    q.push_back(txn(1, A_GLOBAL_LIMIT, 32'h8765_4321, 3'd2, 2'b11));
    q.push_back(txn(0, A_GLOBAL_LIMIT));
    q.push_back(txn(1, A_STEP, 32'h322, 3'd1));
    q.push_back(txn(0, A_STEP));
    q.push_back(txn(1, A_CURVE, 32'hFFFF_FFFF));
    q.push_back(txn(0, A_CURVE));
    ahb_run(q);
    q.delete();

    // HREADY low from another slave while the address phase waits
    q.push_back(txn(1, A_STEP, 32'hABC));
    q.push_back(txn(0, A_STEP));
    fork
      ahb_run(q);
      begin
        @(posedge hclk);
        #0.1;
        hready_hold = 1'b1;
        repeat (3) @(posedge hclk);
        #0.1;
        hready_hold = 1'b0;
      end
    join
    q.delete();

    // UPDATE reads 1 until a start of frame commits it
    program_zones(16, 2);
    wr(A_CTRL, 32'h2);
    rd_check(A_CTRL);
    wr(A_CTRL, 32'h1);
    rd_check(A_CTRL);
    send_frame(128, 4, 0);
    rd_check(A_CTRL);

    // status events, EXTENT and write 1 to clear; a line of 64 zones is
    // not long, one more group is
    send_frame(1024, 2, 0);
    rd_check(A_STATUS);
    rd_check(A_EXTENT);
    send_frame(1028, 2, 0);
    rd_check(A_STATUS);
    rd_check(A_EXTENT);
    wr(A_STATUS, 32'h1);
    rd_check(A_STATUS);
    wr(A_STATUS, 32'h2);
    rd_check(A_STATUS);
    send_frame(128, 64, 0);
    rd_check(A_STATUS);
    rd_check(A_EXTENT);
    send_frame(128, 65, 0);
    rd_check(A_STATUS);
    rd_check(A_EXTENT);
    wr(A_STATUS, 32'h4);
    rd_check(A_STATUS);
    wr(A_STATUS, 32'h7);
    rd_check(A_STATUS);

    // transfers to other slaves, some with wait states of their own, before,
    // between and right after transfers to this slave; the bus monitor checks
    // HREADYOUT in every cycle, and none of them may take effect
    q.push_back(other_txn(0));
    q.push_back(other_txn(3));
    q.push_back(txn(1, A_STEP, 32'h5A5));
    q.push_back(other_txn(2));
    q.push_back(txn(0, A_STEP));
    q.push_back(other_txn(1));
    q.push_back(other_txn(0));
    q.push_back(txn(1, A_CURVE + 12, 32'h0003_0777));
    q.push_back(other_txn(4));
    q.push_back(txn(1, A_GLOBAL_LIMIT, 32'h0BAD_F00D));
    q.push_back(other_txn(0));
    q.push_back(txn(0, A_GLOBAL_LIMIT, 0, 3'd2, 2'b11));
    q.push_back(other_txn(2));
    ahb_run(q);
    q.delete();
    for (int i = 0; i < 12; i++) q.push_back(other_txn(i % 3));
    ahb_run(q);
    q.delete();
    rd_check(A_CTRL);
    rd_check(A_STEP);
    rd_check(A_GLOBAL_LIMIT);
    rd_check(A_CURVE + 12);
    $display("bus monitor: %0d cycles with hsel low and %0d in wait states of another slave, outside the slave's data phases",
             unselected_cycles, other_wait_cycles);
    if (bus_errors != 21) fail($sformatf("%0d ERROR responses, expected 21", bus_errors));
  endtask

  // a write lands around the commit of the next start of frame
  task automatic commit_race(int f);
    int lead = 70 - 7 * (f % 12);
    bit [11:0] addr;
    bit [31:0] data;
    ahb_txn q [$];
    wait (frames_sent == f + 1 && sof_target > cyc);
    if (f < 14) commit(f % 3 != 0);
    case (f % 4)
      0: begin
        addr = A_INTERP_STEP;
        data = {4'b0, 12'($urandom_range(4095, 256)), 4'b0, 12'($urandom_range(600, 64))};
      end
      1: begin
        addr = A_CTRL;
        data = {30'b0, f >= 14, 1'($urandom)};
      end
      2: begin
        addr = A_ZONE_SIZE;
        data = {6'b0, 10'($urandom_range(4, 2)), 5'b0, 8'($urandom_range(4, 2)), 3'b0};
      end
      default: begin
        addr = A_CURVE + 12'(4 * $urandom_range(31));
        data = {13'b0, 3'b0, 4'b0, 12'($urandom_range(3000, 500))};
      end
    endcase
    if (f >= 14 && addr != A_CTRL) queue_write(A_CTRL, 32'h3);
    queue_write(addr, data);
    wait_until_cycle(sof_target - lead);
    burst_write();
    rd_check(addr);
    rd_check(A_CTRL);
  endtask

  task automatic test_commit();
    setup_standard(16, 2, 0, 8);
    program_curve(1024, 80, 0);
    commit(1);
    scene_blocks(16, 2, 40, 1000, 10);
    peak_pct = 2;
    send_frame(128, 8, 0);
    for (int f = 0; f < 20; f++)
      fork
        send_frame(128, 8, blank_after_pass(1, 4) + 40);
        commit_race(f);
      join

    // writes without UPDATE in mid-frame wait for the next commit, ENABLE too
    commit(1);
    send_frame(128, 8, blank_after_pass(1, 4) + 40);
    fork
      send_frame(128, 8, blank_after_pass(1, 4) + 40);
      begin
        wait_until_cycle(sof_target + 40);
        wr(A_CTRL, 32'h0);
        wr(A_INTERP_STEP, 32'h0100_0100);
      end
    join
    send_frame(128, 8, blank_after_pass(1, 4) + 40);
    commit(1);
    send_frame(128, 8, blank_after_pass(1, 4) + 40);
    commit_cycle_tests();
  endtask

  // writes that the core applies in the cycle of a commit

  // a write of UPDATE started at the aligned edge either reaches the start of
  // frame offset cycles after the anchor or waits for the next one
  task automatic probe_update(int offset, output bit committed);
    ahb_txn q [$];
    bit [31:0] ctrl;
    longint anchor;
    wait_until_cycle(eof_cycle + 40);
    q.push_back(txn(1, A_CTRL, 32'h3));
    aimed_frame(q, 128, 4, offset, anchor);
    rd(A_CTRL, ctrl);
    committed = !ctrl[1];
    if (!committed) send_frame(128, 4, 0);
  endtask

  // The commit takes UPDATE from its register, so a write of UPDATE in the
  // cycle of a commit is the last one that the commit misses. The offset of
  // that start of frame is the cycle in which the core applies a write started
  // at the aligned edge, since every register write takes the same path.
  task automatic find_apply_offset(output int offset);
    int lo = 2;
    int hi = 48;
    bit committed;
    probe_update(lo, committed);
    if (committed) fail($sformatf("bench: a write of UPDATE reached a start of frame %0d cycles after the aligned edge", lo));
    probe_update(hi, committed);
    if (!committed) fail($sformatf("bench: a write of UPDATE missed a start of frame %0d cycles after the aligned edge", hi));
    while (hi - lo > 1) begin
      int mid = (lo + hi) / 2;
      probe_update(mid, committed);
      if (committed) hi = mid;
      else lo = mid;
    end
    offset = lo;
    $display("commit cycle: a write at the aligned edge is applied in the cycle of a start of frame %0d cycles later", offset);
  endtask

  // the register holds old_data, UPDATE is set, and new_data is written so that
  // the core applies it delta cycles after the start of frame's commit; the next
  // frame shows the fallback gain of the blank, which depends on the committed value
  task automatic commit_collision(bit [11:0] addr, bit [31:0] old_data, bit [31:0] new_data, int offset, int delta);
    ahb_txn q [$];
    longint anchor;
    longint sof_cycle;
    int w = addr >> 2;
    bit [31:0] expected = delta < 0 ? new_data : old_data;
    wr(addr, old_data);
    commit(1);
    send_frame(128, 4, 0);
    commit(1);
    wait_until_cycle(eof_cycle + 40);
    q.push_back(txn(1, addr, new_data));
    aimed_frame(q, 128, 4, offset - delta, anchor);
    sof_cycle = anchor + offset - delta;
    send_frame(128, 4, T_SCALE + 40);
    wait_cycles(LATENCY + 2);
    rd_check(addr);
    if (cands.size() != 1)
      fail($sformatf("bench: the frames after the commit in cycle %0d do not tell the old value of 0x%03h from the new",
                     sof_cycle, addr));
    if (m0().act[w] != expected)
      fail($sformatf("write of 0x%03h applied %s the commit in cycle %0d: the commit took 0x%08h, expected 0x%08h",
                     addr, delta < 0 ? "one cycle before" : "in the cycle of", sof_cycle, m0().act[w], expected));
  endtask

  task automatic commit_cycle_tests();
    int offset;
    int entry = GAMMA_ENTRIES / 2;
    bit [31:0] gamma_old;
    longint anchor;
    ahb_txn q [$];
    longint sum;
    find_apply_offset(offset);

    // every green code in the segment of one gamma entry, so that the entry
    // sets the loads
    gamma_old = m0().pend[W_GAMMA + 64 + entry];
    scene_blocks(16, 2, gamma_old[9:0] + 1, gamma_old[9:0] + 1024 / GAMMA_ENTRIES - 2, 0);
    jitter = 0;
    peak_pct = 0;
    send_frame(128, 4, 0);
    m0().preview();
    sum = m0().last_sum;

    // a global limit and a gamma entry written in the commit cycle wait, and
    // one cycle earlier they are in the commit
    commit_collision(A_GLOBAL_LIMIT, 32'(fraction(sum, 50)), 32'(fraction(sum, 25)), offset, 0);
    commit_collision(A_GLOBAL_LIMIT, 32'(fraction(sum, 50)), 32'(fraction(sum, 25)), offset, -1);
    wr(A_GLOBAL_LIMIT, 32'(fraction(sum, 40)));
    commit_collision(A_GAMMA + 12'(256 + 4 * entry), gamma_old, gamma_word(gamma_old[9:0], 4095, 0), offset, 0);
    commit_collision(A_GAMMA + 12'(256 + 4 * entry), gamma_old, gamma_word(gamma_old[9:0], 4095, 0), offset, -1);

    // UPDATE written in the commit cycle: the commit happens and UPDATE is set again
    commit(1);
    wait_until_cycle(eof_cycle + 40);
    q.push_back(txn(1, A_CTRL, 32'h3));
    aimed_frame(q, 128, 4, offset, anchor);
    rd_check(A_CTRL);
    if (cands.size() != 1 || !m0().update)
      fail($sformatf("UPDATE written in the cycle of the commit in cycle %0d is not set again", anchor + offset));
    send_frame(128, 4, 0);
    rd_check(A_CTRL);
  endtask

  task automatic frame_with_status(int width, int lines, int blank);
    int n = frames_started;
    fork
      send_frame(width, lines, blank);
      begin
        wait (frames_started == n + 1);
        wait_until_cycle(sof_target + 20);
        check_status_and_clear();
      end
    join
  endtask

  // bit i set: some zone that the last frame covered is of class i
  function automatic int classes_in_use();
    int mask = 0;
    m0().preview();
    for (int z = 0; z < 2048; z++)
      if (z % 64 <= m0().last_col && z / 64 <= m0().last_row) mask |= 1 << m0().zclass[z];
    return mask;
  endfunction

  task automatic test_overrun();
    int cuts [$];
    int word3_zones [8] = '{12, 13, 14, 15, 76, 77, 78, 79};
    bit kept;
    int full = blank_after_pass(3, 8);
    setup_standard(32, 2, 0, 10);
    program_curve(1536, 64, 11);
    commit(1);
    scene_blocks(32, 2, 100, 900, 10);
    peak_pct = 3;
    send_frame(256, 16, 0);
    if (classes_in_use() != 7) fail("bench: the scene does not reach classes 0 to 2");
    set_global_limit(70);
    commit(1);
    cuts = '{full, T_SWEEP + 74, full, T_SCALE, T_SCALE + 1, full, T_PASS + 4 * 50, T_PASS + 4 * 50 + 1,
             T_PASS + 2048 + 4 * 37 + 1, T_PASS + 2 * 2048 + 4 * 100, T_END - 1, T_END, 500, 1000, full};
    foreach (cuts[i]) frame_with_status(256, 16, cuts[i]);

    // rate limit across short blanks
    wr(A_STEP, 32'h40);
    commit(1);
    cuts = '{full, full, 600, full, T_PASS + 4 * 60, full};
    foreach (cuts[i]) frame_with_status(256, 16, cuts[i]);

    // a cut after pass 0 leaves the zones of gain word 3 unwritten, so they
    // show the fallback and not the gains that the sweep kept
    program_zones(16, 2);
    program_curve(1536, 64, 0);
    commit(1);
    cuts = '{0, blank_after_pass(1, 2), T_SCALE + 1};
    foreach (cuts[i]) frame_with_status(256, 16, cuts[i]);
    kept = 0;
    foreach (word3_zones[i])
      if (m0().slot[word3_zones[i]][11:0] != m0().fallback) kept = 1;
    if (!kept) fail("bench: the gains of gain word 3 equal the fallback");
    status_race_tests();
    cut_before_scale();
  endtask

  // zone gains of the frame in progress against the frame before
  int shown_before [2048];
  int step_before;

  function automatic void keep_shown();
    shown_before = m0().zone_gain;
    step_before = m0().step;
  endfunction

  // every zone in view moves by at most STEP and rises to no more than its
  // target, and after a blank cut before T_SCALE it does not move
  function automatic void check_shown(bit held);
    for (int z = 0; z < 2048; z++)
      if (z % 64 <= m0().last_col + 1 && z / 64 <= m0().last_row + 1) begin
        int gain = m0().zone_gain[z];
        int was = shown_before[z];
        int target = m0().ratio_to_gain(m0().last_ratio[z]);
        if (held && gain != was)
          fail($sformatf("zone %0d shows gain 0x%03h after 0x%03h, across a blank cut before T_SCALE", z, gain, was));
        if (gain > was + step_before || gain < was - step_before)
          fail($sformatf("zone %0d shows gain 0x%03h after 0x%03h, a step beyond STEP 0x%03h", z, gain, was, step_before));
        if (gain > was && gain > target)
          fail($sformatf("zone %0d rose to gain 0x%03h, above its target 0x%03h", z, gain, target));
      end
    keep_shown();
  endfunction

  // Flat frames at the global limit settle at one gain well below unity,
  // with a large STEP first. A start of frame 200 cycles ahead of T_SCALE
  // must then leave every zone where it was, and the full blank after it
  // must step from there.
  task automatic cut_before_scale();
    int settle_blank = blank_after_pass(1, 6);
    reset_pulse(0);
    wait_ready();
    program_zones(16, 2);
    program_shifts(6, 6);
    program_gamma_law('{4095, 4095, 4095});
    queue_write(A_GLOBAL_LIMIT, 150000);
    queue_write(A_STEP, 12'hFFF);
    burst_write();
    commit(1);
    scene_blocks(16, 2, 1000, 1000, 0);
    jitter = 0;
    peak_pct = 0;
    send_frame(256, 8, 0);

    // Cut the first blank after the reset just after T_SCALE, where every zone
    // must show the new fallback. The reset slots hold unity with mark 0, so a
    // slot that the sweep did not rewrite would count as written once the mark
    // inverts.
    send_frame(256, 8, T_SCALE + 10);
    if (12'h800 - m0().fallback <= 12'h100) fail("bench: the fallback after the reset is near unity");
    $display("cut after T_SCALE on the reset slots: fallback 0x%03h", m0().fallback);

    wr(A_STEP, 32);
    commit(1);
    wait_cycles(LATENCY + 2);
    watch_code = 1000;
    watch_now.delete();
    send_frame(256, 8, settle_blank);
    for (int z = 0; z < 2048; z++)
      if (z % 64 <= 16 && z / 64 <= 4 && m0().zone_gain[z] != m0().ratio_to_gain(m0().last_ratio[z]))
        fail($sformatf("bench: zone %0d has not settled at its target", z));
    if (12'h800 - m0().zone_gain[0] <= 32) fail("bench: the settled gain is within STEP of unity");
    $display("cut before T_SCALE: code 1000 settled at %0d, gain 0x%03h", flat_output(m0().zone_gain[0]),
             m0().zone_gain[0]);
    keep_shown();
    send_frame(256, 8, settle_blank);
    check_shown(0);
    send_frame(256, 8, T_SCALE - 200);
    check_shown(1);
    send_frame(256, 8, T_END + 10);
    check_shown(0);
    wait_cycles(LATENCY + 2);
    watch_code = -1;
    check_status_and_clear();
  endtask

  // STATUS access started at the aligned edge, with an overrun start of frame
  // offset cycles after the anchor
  task automatic probe_status(bit write, int offset, output bit overrun, output longint sof_cycle);
    ahb_txn q [$];
    bit [31:0] status;
    longint anchor;
    wr(A_STATUS, 32'h7);
    wait_until_cycle(eof_cycle + 40);
    q.push_back(txn(write, A_STATUS, 32'h1));
    aimed_frame(q, 128, 4, offset, anchor);
    sof_cycle = anchor + offset;
    if (write) rd(A_STATUS, status);
    else status = q[0].rdata;
    overrun = status[0];
  endtask

  // A read and a write started at the same edge take the same core cycle. The
  // last start of frame whose overrun such a read still sees raises the event
  // one cycle before that one, so the next start of frame raises it in the
  // cycle in which a clear lands.
  task automatic status_race_tests();
    int lo = 2;
    int hi = 48;
    int last_seen;
    bit overrun;
    longint sof_cycle;
    bit expected [3] = '{0, 1, 1};
    string names [3] = '{"after", "in", "before"};
    probe_status(0, lo, overrun, sof_cycle);
    if (!overrun) fail($sformatf("bench: a STATUS read missed an overrun %0d cycles after the aligned edge", lo));
    probe_status(0, hi, overrun, sof_cycle);
    if (overrun) fail($sformatf("bench: a STATUS read saw an overrun %0d cycles after the aligned edge", hi));
    while (hi - lo > 1) begin
      int mid = (lo + hi) / 2;
      probe_status(0, mid, overrun, sof_cycle);
      if (overrun) lo = mid;
      else hi = mid;
    end
    last_seen = lo;
    $display("status race: a STATUS read at the aligned edge sees the overrun of a start of frame up to %0d cycles later",
             last_seen);

    // the clear lands in the cycle after the event, in its cycle, and before it
    for (int i = 0; i < 3; i++) begin
      probe_status(1, last_seen + i, overrun, sof_cycle);
      if (cands.size() != 1) fail("bench: the STATUS read left the outcome open");
      if (overrun != expected[i])
        fail($sformatf("STATUS clear applied %s the cycle of the overrun event of the start of frame in cycle %0d: OVERRUN %0d, expected %0d",
                       names[i], sof_cycle, overrun, expected[i]));
    end
    wr(A_STATUS, 32'h7);
  endtask

  // a global limit far below the sum makes the scale follow every load
  task automatic test_extent();
    int swept_fallback;
    int from_fallback;
    setup_standard(16, 2, 4, 8);
    wr(A_GLOBAL_LIMIT, 32'h0010_0000);
    commit(1);
    scene_blocks(16, 2, 950, 1010, 0);
    send_frame(3072, 8, 0);
    if (m0().zone[63][21:0] != 2 * (SEG_MAX >> 4)) fail("bench: the segment sums of column 63 did not saturate");
    check_status_and_clear();
    send_frame(3072, 8, blank_after_pass(1, 4));
    program_shifts(0, 8);
    commit(1);
    send_frame(256, 100, blank_after_pass(1, 4));
    if (m0().zone[31 * 64][21:0] != 22'h3FFFFF) fail("bench: the load of row 31 did not saturate");
    check_status_and_clear();

    // larger zones leave the zones of the last two frames uncovered
    program_zones(32, 4);
    commit(1);
    scene_blocks(32, 4, 20, 700, 10);
    send_frame(512, 32, blank_after_pass(1, 32));
    check_status_and_clear();
    set_global_limit(50);
    commit(1);
    send_frame(512, 32, blank_after_pass(1, 8));
    check_status_and_clear();
    send_frame(512, 32, blank_after_pass(1, 8));
    check_status_and_clear();
    if (m0().last_scale >= 65536) fail("bench: the global scale should be below 1");

    // the sweep keeps the gains of the last gain word between two blanks
    // whose fallbacks differ by more than STEP, and a frame over the whole
    // grid shows them
    setup_standard(16, 2, 0, 8);
    wr(A_GLOBAL_LIMIT, 32'hFFFF_FFFF);
    wr(A_STEP, 32'h40);
    commit(1);
    scene_blocks(16, 2, 200, 900, 0);
    send_frame(128, 4, 0);
    set_global_limit(30);
    commit(1);
    send_frame(128, 4, blank_after_pass(1, 32));
    set_global_limit(60);
    commit(1);
    send_frame(128, 4, blank_after_pass(1, 32));
    swept_fallback = m0().fallback;
    send_frame(1024, 64, blank_after_pass(1, 32));
    check_status_and_clear();
    from_fallback = swept_fallback + (m0().fallback > swept_fallback + 64 ? 64 :
                                      m0().fallback < swept_fallback - 64 ? -64 : m0().fallback - swept_fallback);
    if (m0().slot[2047][12] != m0().mark || m0().slot[2047][11:0] == from_fallback)
      fail("bench: the gain of zone 2047 does not depend on the sweep keeping it");
  endtask

  int dim_zones [3] = '{4 * 64 + 6, 9 * 64 + 3, 12 * 64 + 12};

  task automatic test_dim();
    program_zones(32, 2);
    program_shifts(9, 3);
    program_gamma_linear(256);
    for (int ch = 0; ch < 3; ch++) queue_write(A_GAMMA + 12'(256 * ch), gamma_word(700, 0, 256));
    burst_write();
    program_r2g_gamma();
    program_curve(2048, 16, 0);
    wr(A_STEP, 32'hFFF);
    commit(1);
    scene_blocks(32, 2, 700, 900, 0);
    jitter = 0;
    for (int by = 0; by < 16; by++)
      for (int bx = 0; bx < 16; bx++)
        if ((bx + by) % 5 == 0) level[by][bx] = 0;
    level[4][6] = 2;
    level[9][3] = 5;
    level[12][12] = 2;
    level[1][1] = 1;
    send_frame(512, 32, 0);
    set_global_limit(30);
    commit(1);
    send_frame(512, 32, FULL_BLANK);
    send_frame(512, 32, blank_after_pass(1, 16));
    if (m0().last_scale >= 65536) fail("bench: the global scale should be below 1");
    foreach (dim_zones[i]) begin
      int z = dim_zones[i];
      longint sreq = (m0().zreq[z] * m0().last_scale) >> 16;
      if (m0().zload[z] == 0 || m0().last_ratio[z] == (sreq * 2048) / m0().zload[z])
        fail($sformatf("bench: zone %0d does not tell the ratio paths apart", z));
    end
    foreach (level[i, j])
      if (i < 16 && j < 16 && level[i][j] >= 700) level[i][j] = 300;
    send_frame(512, 32, blank_after_pass(1, 16));
  endtask

  task automatic program_rails(int percents [8]);
    m0().preview();
    for (int i = 0; i < 8; i++)
      queue_write(A_RAIL_LIMIT + 12'(4 * i), 32'(fraction(m0().rail_demand[i], percents[i])));
    burst_write();
  endtask

  task automatic test_rails();
    int limits [8] = '{30, 50, 70, 90, 40, 60, 120, 10};
    setup_standard(32, 2, 0, 10);
    program_curve(1536, 64, 4);
    queue_write(A_RAIL_MAP, 32'h3210_3210);
    queue_write(A_RAIL_MAP + 4, 32'h7654_7654);
    burst_write();
    commit(1);
    scene_blocks(32, 2, 50, 1000, 5);
    peak_pct = 4;
    send_frame(512, 16, 0);
    if ((classes_in_use() & 8'hF0) == 0) fail("bench: the scene does not reach classes above 3");
    set_global_limit(85);
    program_rails(limits);
    commit(1);
    for (int f = 0; f < 2; f++) begin
      send_frame(512, 16, f == 0 ? FULL_BLANK : blank_after_pass(8, 8));
      limits = '{20 + 10 * f, 90, 45, 60 - 10 * f, 75, 30, 100, 50};
      program_rails(limits);
      commit(1);
    end
    send_frame(512, 16, blank_after_pass(8, 8));
    for (int i = 0; i < 8; i++)
      if (m0().rail_granted[i] >= m0().rail_demand[i] && limits[i] < 100)
        fail($sformatf("bench: rail %0d did not bind", i));
    gamma_against_rails();
  endtask

  // gamma tables against the rail-limited ratio

  // each rail runs out of headroom inside its last zone, which is kept dim, so
  // that one unit of load anywhere on the rail moves that zone's ratio, and the
  // sawtooth ratio-to-gain table makes every ratio step a gain step of 16; the
  // crossing columns alternate, so that the next frame shows their gains lit

  // loop bounds are variables, so that the loops are not unrolled
  int         plan_columns = 16;
  int         plan_lines = 16;
  int         entries = GAMMA_ENTRIES;

  int         patterns = 0;
  int         pattern_order [$];
  int         knot_bound [3][GAMMA_ENTRIES + 1];
  int         ascending_base [3][GAMMA_ENTRIES];
  int         ascending_slope [3][GAMMA_ENTRIES];
  bit [31:0]  next_table [3][GAMMA_ENTRIES];

  // order in which entries 1 and up enter the match set as the code rises
  function automatic void comb_order(int span, int phase, output int order [$]);
    int previous = 0;
    order.delete();
    for (int top = 1; top < entries; top++)
      if ((top + phase) % span == span - 1 || top == entries - 1) begin
        order.push_back(top);
        for (int e = previous + 1; e < top; e++) order.push_back(e);
        previous = top;
      end
  endfunction

  // patterns 0 and 1 ascend, with complementary fields; the others match the
  // top entry of each block before the entries below it, so that every entry
  // is matched with a single higher one at every distance
  function automatic void make_patterns();
    int order [$];
    pattern_order.delete();
    comb_order(1, 0, order);
    foreach (order[i]) pattern_order.push_back(order[i]);
    foreach (order[i]) pattern_order.push_back(order[i]);
    patterns = 2;
    for (int span = 2; span < 2 * entries; span *= 2)
      for (int phase = 0; phase < span; phase += span / 2) begin
        bit repeated = 0;
        comb_order(span, phase, order);
        for (int other = 2; other < patterns; other++) begin
          bit same = 1;
          foreach (order[i])
            if (pattern_order[other * (entries - 1) + i] != order[i]) same = 0;
          if (same) repeated = 1;
        end
        if (!repeated) begin
          foreach (order[i]) pattern_order.push_back(order[i]);
          patterns++;
        end
      end
    for (int ch = 0; ch < 3; ch++)
      for (int e = 0; e < entries; e++) begin
        ascending_base[ch][e] = e == 0 ? $urandom_range(7) : $urandom_range(4095);
        ascending_slope[ch][e] = e == 0 ? $urandom_range(127, 32) : $urandom_range(1023);
      end
  endfunction

  // knots spread over 32 to 1023, so that codes below 32 use entry 0, which
  // keeps a base below 8
  function automatic void make_table(int ch, int pattern);
    bit used [1024];
    int knots [$];
    while (knots.size() < entries - 1) begin
      int knot = $urandom_range(1023, 32);
      if (!used[knot]) begin
        used[knot] = 1;
        knots.push_back(knot);
      end
    end
    knots.sort();
    knot_bound[ch][0] = 0;
    for (int i = 0; i < entries - 1; i++) knot_bound[ch][i + 1] = knots[i];
    knot_bound[ch][entries] = 1024;
    next_table[ch][0] = gamma_word($urandom_range(1023), 0, 0);
    for (int i = 0; i < entries - 1; i++)
      next_table[ch][pattern_order[pattern * (entries - 1) + i]] = gamma_word(knots[i], 0, 0);
    for (int e = 0; e < entries; e++) begin
      int base;
      int slope;
      case (pattern)
        0: begin
          base = ascending_base[ch][e];
          slope = ascending_slope[ch][e];
        end
        1: begin
          base = (e == 0 ? 7 : 4095) - ascending_base[ch][e];
          slope = (e == 0 ? 159 : 1023) - ascending_slope[ch][e];
        end
        default: begin
          base = e == 0 ? $urandom_range(7) : $urandom_range(4095);
          slope = e == 0 ? $urandom_range(127, 32) : $urandom_range(1023);
        end
      endcase
      next_table[ch][e] = gamma_word(next_table[ch][e][9:0], base, slope);
    end
  endfunction

  // a code from one of the intervals between knots, often at its ends
  function automatic bit [9:0] interval_code(int ch);
    int interval = $urandom_range(entries - 1);
    int low = knot_bound[ch][interval];
    int high = knot_bound[ch][interval + 1] - 1;
    case ($urandom_range(3))
      0: return 10'(low);
      1: return 10'(high);
      default: return 10'($urandom_range(high, low));
    endcase
  endfunction

  function automatic int crossing_column(int rail, bit odd);
    if (!odd) return 2 * rail + 1;
    return rail == 0 ? plan_columns - 1 : 2 * rail;
  endfunction

  function automatic int crossing_zone(int rail, bit odd);
    return (plan_lines / 2 - 1) * 64 + crossing_column(rail, odd);
  endfunction

  function automatic int rail_of_column(int column, bit odd);
    return odd ? ((column + 1) / 2) % 8 : (column / 2) % 8;
  endfunction

  // the last zone row is dim in the crossing columns: a few codes below 32,
  // the rest 0
  function automatic void plan_crossing_frame(bit odd);
    bit crossing [64];
    int lit [64];
    for (int i = 0; i < 8; i++) begin
      crossing[crossing_column(i, odd)] = 1;
      lit[crossing_column(i, odd)] = $urandom_range(4) == 0 ? 96 : 1 << $urandom_range(5);
    end
    planned.delete();
    planned_groups = plan_columns * 4;
    for (int line = 0; line < plan_lines; line++)
      for (int gx = 0; gx < planned_groups; gx++) begin
        bit [119:0] d;
        int column = gx / 4;
        bit dim = crossing[column] && line >= plan_lines - 2;
        for (int p = 0; p < 4; p++)
          for (int ch = 0; ch < 3; ch++) begin
            bit [9:0] code;
            if (!dim) code = interval_code(ch);
            else if (line == plan_lines - 2 && gx % 4 == 0 && p == 0 && ch == 0) code = 10'($urandom_range(31, 8));
            else code = $urandom_range(95) < lit[column] ? 10'($urandom_range(31, 1)) : 10'd0;
            d[30 * p + 20 - 10 * ch +: 10] = code;
          end
        planned.push_back(d);
      end
    scene_mode = 2;
  endfunction

  // zone requests of the planned frame under the pending settings
  function automatic model_t dry_run(int lines);
    model_t m = m0().clone();
    m.commit();
    m.accepting = 1;
    m.blank_open = 0;
    m.x = 0;
    m.y = 0;
    m.frame_col = 0;
    m.seg_open = 0;
    for (int line = 0; line < lines; line++)
      for (int gx = 0; gx < planned_groups; gx++) begin
        bit eol = gx == planned_groups - 1;
        m.group(0, 0, eol, eol && line == lines - 1, planned[line * planned_groups + gx]);
      end
    void'(m.zone_requests());
    return m;
  endfunction

  // half the grants at random, half with the ratio just below an integer
  function automatic longint pick_grant(longint load);
    longint edges [$];
    if (load < 2) return 0;
    if ($urandom_range(1)) return longint'($urandom_range(int'(load) - 1, 1));
    for (longint grant = 1; grant < load; grant++)
      if ((grant * 2048) % load >= load - 8) edges.push_back(grant);
    if (edges.size() == 0) return longint'($urandom_range(int'(load) - 1, 1));
    return edges[$urandom_range(edges.size() - 1)];
  endfunction

  task automatic program_crossings(bit odd);
    model_t m;
    longint spent [8];
    for (int i = 0; i < 8; i++) begin
      bit [31:0] map = 0;
      for (int j = 0; j < 8; j++) map[4 * j +: 3] = 3'(rail_of_column(8 * i + j, odd));
      queue_write(A_RAIL_MAP + 12'(4 * i), map);
    end
    burst_write();
    m = dry_run(plan_lines);
    for (int i = 0; i < 8; i++) spent[i] = 0;
    for (int z = 0; z < 2048; z++)
      if (z < crossing_zone(m.rail_of[z % 64], odd)) spent[m.rail_of[z % 64]] += m.zreq[z];
    for (int i = 0; i < 8; i++)
      queue_write(A_RAIL_LIMIT + 12'(4 * i), 32'(spent[i] + pick_grant(m.zreq[crossing_zone(i, odd)])));
    burst_write();
  endtask

  // the next frame's tables go to the pending copies during the frame, from
  // a different entry each frame, and must not reach its statistics
  task automatic write_tables(int first);
    for (int i = 0; i < entries; i++)
      for (int ch = 0; ch < 3; ch++) begin
        int e = (first + i) % entries;
        queue_write(A_GAMMA + 12'(256 * ch + 4 * e), next_table[ch][e]);
      end
    burst_write();
  endtask

  task automatic check_crossings(bit odd);
    for (int i = 0; i < 8; i++) begin
      int z = crossing_zone(i, odd);
      if (m0().zload[z] == 0 || m0().last_ratio[z] >= 2048)
        fail($sformatf("bench: rail %0d did not run out in zone %0d", i, z));
    end
  endtask

  task automatic gamma_against_rails();
    program_zones(16, 2);
    program_shifts(0, 8);
    program_curve(2048, 0, 0);
    for (int i = 0; i <= 32; i++) queue_write(A_R2G + 12'(4 * i), i % 2 ? 0 : 2048);
    queue_write(A_GLOBAL_LIMIT, 32'hFFFF_FFFF);
    queue_write(A_STEP, 32'hFFF);
    burst_write();
    late_ok = 1;
    gap_pct = 0;
    hblank_max = 0;
    make_patterns();
    for (int ch = 0; ch < 3; ch++) make_table(ch, ch % patterns);
    write_tables(0);
    plan_crossing_frame(0);
    program_crossings(0);
    commit(1);
    for (int f = 0; f <= patterns; f++) begin
      int n = frames_started;
      fork
        send_frame(plan_columns * 16, plan_lines, f == 0 ? 0 : blank_after_pass(1, plan_lines / 2));
        begin
          for (int ch = 0; ch < 3; ch++) make_table(ch, (f + 1 + ch) % patterns);
          wait (frames_started == n + 1);
          wait_until_cycle(sof_target + 2);
          write_tables((11 * (f + 1)) % entries);
        end
      join
      if (f > 0) check_crossings((f - 1) % 2);
      plan_crossing_frame((f + 1) % 2);
      program_crossings((f + 1) % 2);
      commit(1);
    end
    send_frame(plan_columns * 16, plan_lines, blank_after_pass(1, plan_lines / 2));
    check_crossings(patterns % 2);
    check_status_and_clear();
  endtask

  bit first_done = 0;

  task automatic test_reset_mid();
    ahb_txn q [$];
    setup_standard(32, 2, 0, 10);
    scene_blocks(32, 2, 60, 950, 5);
    send_frame(256, 16, 0);
    set_global_limit(60);
    wr(A_STEP, 32'h80);
    commit(1);
    send_frame(256, 16, blank_after_pass(1, 8));

    // core reset in mid-frame, with a write in flight, then a transfer in the
    // first hclk cycle after it ends
    fork
      send_frame(256, 16, blank_after_pass(1, 8));
      begin
        wait_until_cycle(sof_target + 500);
        first_done = 0;
        fork
          begin
            wr(A_STEP, 32'h123);
            first_done = 1;
          end
          begin
            #17;
            core_reset_assert();
            #30;
            core_reset_release();
            @(posedge hclk);
            while (!first_done) @(posedge hclk);
            q.push_back(txn(1, A_CURVE + 4, 32'h0005_0456));
            ahb_run(q, 1);
          end
        join
      end
    join
    $display("first transfer after the core reset: %s", q[0].error ? "ERROR" : "OKAY");
    q.delete();
    rd_check(A_STEP);
    rd_check(A_CURVE + 4);
    wait_ready();
    send_frame(256, 16, 0);
    rd_check(A_STATUS);

    // core reset in the blank, then a frame during the sweep that is ignored
    fork
      begin
        wait_until_cycle(eof_cycle + 100);
        core_reset_assert();
        #25;
        core_reset_release();
      end
    join
    wait_cycles(20);
    send_frame(128, 4, 0, 1);
    wait_ready();
    setup_standard(32, 2, 0, 10);
    wr(A_STEP, 32'h80);
    commit(1);
    send_frame(256, 16, 0);
    set_global_limit(60);
    commit(1);
    send_frame(256, 16, blank_after_pass(1, 8));

    // fabric reset in mid-frame with a write in flight; the transfer in the
    // first hclk cycle after hresetn rises completes and takes effect
    fork
      send_frame(256, 16, blank_after_pass(1, 8));
      begin
        wait_until_cycle(sof_target + 400);
        fork
          wr(A_CURVE + 8, 32'h0001_0999);
          begin
            #12;
            fabric_reset(30.0);
            q.push_back(txn(1, A_GLOBAL_LIMIT, 32'(fraction(m0().last_sum, 40))));
            q.push_back(txn(0, A_GLOBAL_LIMIT));
            ahb_run(q, 1);
          end
        join
      end
    join
    q.delete();
    rd_check(A_CURVE + 8);
    commit(1);
    send_frame(256, 16, blank_after_pass(1, 8));
    send_frame(256, 16, blank_after_pass(1, 8));
  endtask

  task automatic reset_pulse(int kind);
    if (kind != 1) core_reset_assert();
    if (kind != 0) hresetn = 1'b0;
    #20;
    if (kind != 1) core_reset_release();
    if (kind != 0) begin
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
    end
  endtask

  task automatic test_reset_sweep();
    ahb_txn q [$];
    late_ok = 1;
    wait_ready();
    setup_standard(16, 2, 0, 8);
    scene_blocks(16, 2, 40, 1000, 10);
    send_frame(128, 8, 0);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 14; k++) begin
        q.delete();
        q.push_back(txn(1, A_GLOBAL_LIMIT, {8'(kind), 8'(k), 16'($urandom)}));
        q.push_back(txn(0, A_STEP));
        fork
          ahb_run(q);
          begin
            @(posedge hclk);
            #(k * HCLK_NS + 0.4 + 0.37 * (k % 7));
            reset_pulse(kind);
          end
          if (kind == 1 && k % 6 == 0) send_frame(128, 8, blank_after_pass(1, 4));
        join
        if (kind != 1) wait_ready();
        @(posedge hclk);
        rd_check(A_GLOBAL_LIMIT);
        rd_check(A_STEP);
        rd_check(A_CTRL);
        if (cands.size() != 1) fail("bench: the read-back left the outcome open");
      end
    setup_standard(16, 2, 0, 8);
    send_frame(128, 8, 0);
    set_global_limit(50);
    commit(1);
    send_frame(128, 8, blank_after_pass(1, 4));
    send_frame(128, 8, blank_after_pass(1, 4));
  endtask

  // random settings, frames, gaps and blanks
  task automatic random_settings();
    int zw = 8 * $urandom_range(8, 2);
    int zh = $urandom_range(6, 2);
    queue_write(A_ZONE_SIZE, {6'b0, 10'(zh), 5'b0, 8'(zw / 8), 3'b0});
    queue_write(A_INTERP_STEP, $urandom_range(2) == 0 ? $urandom : {4'b0, 12'(4096 / zh), 4'b0, 12'(4096 / zw)});
    queue_write(A_SHIFTS, {20'b0, 4'($urandom_range(12)), 4'b0, 4'($urandom_range(6))});
    queue_write(A_STEP, $urandom);
    queue_write(A_GLOBAL_LIMIT, $urandom_range(2) == 0 ? 32'hFFFF_FFFF : $urandom_range(400000));
    if ($urandom_range(1))
      for (int i = 0; i < 8; i++) begin
        queue_write(A_RAIL_MAP + 12'(4 * i), $urandom);
        queue_write(A_RAIL_LIMIT + 12'(4 * i), $urandom_range(3) == 0 ? 32'hFFFF_FFFF : $urandom_range(60000));
      end
    if ($urandom_range(1))
      for (int i = 0; i < 32; i++) queue_write(A_CURVE + 12'(4 * i), $urandom);
    if ($urandom_range(2) == 0)
      for (int i = 0; i <= 32; i++) queue_write(A_R2G + 12'(4 * i), $urandom);
    burst_write();
    case ($urandom_range(4))
      0: program_gamma_random();
      1: program_gamma_std();
      default: ;
    endcase
  endtask

  task automatic test_random();
    late_ok = 1;
    wait_ready();
    random_settings();
    program_gamma_random();
    commit(1);
    for (int f = 0; f < 6; f++) begin
      int zw = m0().update ? m0().pend[W_ZONE_SIZE][10:3] * 8 : m0().zone_w;
      int zh = m0().update ? m0().pend[W_ZONE_SIZE][25:16] : m0().zone_h;
      int width = 4 * $urandom_range((zw * 64 + 96) / 4 < 256 ? (zw * 64 + 96) / 4 : 256, 32);
      int lines = $urandom_range(f == 3 ? zh * 32 + 3 : 24, 2);
      int blank;
      int n = frames_started;
      gap_pct = $urandom_range(2) == 0 ? 0 : $urandom_range(40);
      hblank_max = $urandom_range(2) == 0 ? 0 : $urandom_range(30);
      case ($urandom_range(5))
        0: blank = FULL_BLANK;
        1, 2: blank = $urandom_range(T_PASS + 3 * 2048, 32);
        default: blank = blank_after_pass($urandom_range(2, 1), 32);
      endcase
      if ($urandom_range(1)) scene_mode = 0;
      else scene_blocks(zw, zh, $urandom_range(300), $urandom_range(1023, 300), $urandom_range(30));
      fork
        send_frame(width, lines, f == 0 ? 0 : blank);
        begin
          wait (frames_started == n + 1);
          wait_until_cycle(sof_target + 10);
          repeat ($urandom_range(4)) begin
            case ($urandom_range(3))
              0: rd_check(A_STATUS);
              1: rd_check(A_EXTENT);
              2: rd_check(A_CTRL);
              default: wr(A_STEP, $urandom);
            endcase
          end
          random_settings();
          if ($urandom_range(4) != 0) commit($urandom_range(3) != 0);
        end
      join
      rd_check(A_STATUS);
      rd_check(A_EXTENT);
      wr(A_STATUS, 32'h7);
    end
    send_frame(128, 4, blank_after_pass(1, 2));
  endtask

  // the schedule constants of the model, checked at their edges from the ports;
  // a constant that misses is searched for and reported

  bit         measuring = 0;
  bit [119:0] first_out [$];

  always @(negedge core_clk)
    if (measuring && vo_valid === 1'b1 && vo_sof === 1'b1) first_out.push_back(vo_data);

  task automatic probe(int cut, output bit overrun, output int code);
    bit [31:0] status;
    wr(A_STATUS, 32'h7);
    send_frame(128, 2, cut);
    rd(A_STATUS, status);
    wait_cycles(LATENCY + 2);
    overrun = status[0];
    code = first_out[first_out.size() - 1][29:20];
  endtask

  // Kind 0: pass 0 finished, seen as zone 0 falling back from the target
  // that the frame before showed. Kind 1: word 0 of pass 1 written, seen as
  // zone 0 showing its target after a frame at the fallback. Kind 2: no
  // overrun. A probe shows what its frame shows, so the frame before is
  // brought to the gain that the kind needs where the last probe left another.
  int target_code;
  int fallback_code;
  int shown_code = -1;

  task automatic probe_event(int kind, int cut, output bit seen);
    bit overrun;
    int code;
    if (kind == 0 && shown_code != target_code) probe(T_PASS + 72, overrun, shown_code);
    if (kind == 1 && shown_code != fallback_code) probe((T_SCALE + T_PASS) / 2 + 1, overrun, shown_code);
    probe(cut, overrun, code);
    shown_code = code;
    case (kind)
      0: seen = code != target_code;
      1: seen = code != fallback_code;
      default: seen = !overrun;
    endcase
  endtask

  task automatic search_event(int kind, int lo, int hi, output int first);
    bit seen;
    while (hi - lo > 1) begin
      int mid = (lo + hi) / 2;
      probe_event(kind, mid, seen);
      if (seen) hi = mid;
      else lo = mid;
    end
    first = hi;
  endtask

  task automatic test_schedule();
    int  first;
    bit  overrun;
    bit  early_seen;
    bit  late_seen;
    int  edges [3] = '{T_SCALE + 1, T_PASS + 1, T_END};
    int  search_end [3] = '{T_PASS, 19300, 19300};
    string names [3] = '{"T_SCALE", "T_PASS", "T_END"};
    bit  missed = 0;
    late_ok = 1;
    program_zones(16, 2);
    program_shifts(0, 8);
    program_gamma_std();
    program_curve(3072, 0, 0);
    wr(A_STEP, 32'hFFF);
    commit(1);
    scene_blocks(16, 2, 512, 512, 0);
    jitter = 0;
    send_frame(128, 2, 0);
    set_global_limit(40);
    commit(1);
    send_frame(128, 2, 0);
    monitor_on = 0;
    check_reads = 0;
    measuring = 1;
    probe((T_SCALE + T_PASS) / 2 + 1, overrun, fallback_code);
    probe(T_PASS + 72, overrun, target_code);
    shown_code = target_code;
    if (fallback_code == target_code)
      fail("the fallback gain after pass 0 equals the target of zone 0, the schedule cannot be probed");
    for (int kind = 0; kind < 3; kind++) begin
      probe_event(kind, edges[kind] - 1, early_seen);
      probe_event(kind, edges[kind], late_seen);
      if (early_seen || !late_seen) begin
        deadline = $realtime + 2.0e6;
        search_event(kind, kind == 2 ? T_PASS : 32, search_end[kind], first);
        $display("schedule: %s measured %0d, model %0d", names[kind], kind == 2 ? first : first - 1,
                 edges[kind] - (kind == 2 ? 0 : 1));
        missed = 1;
      end
    end
    foreach (cands[i]) cands[i].expect_q.delete();
    if (missed) fail("the schedule constants of the model differ from the implementation");
  endtask

  task automatic run_test();
    case (test)
      "workload":    test_workload();
      "ahb":         test_ahb();
      "commit":      test_commit();
      "overrun":     test_overrun();
      "extent":      test_extent();
      "dim":         test_dim();
      "rails":       test_rails();
      "reset_mid":   test_reset_mid();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      "schedule":    test_schedule();
      default:       fail({"unknown test ", test});
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (GAMMA_ENTRIES < 8 || GAMMA_ENTRIES > 40)
      fail($sformatf("GAMMA_ENTRIES %0d is outside the accepted 8 to 40", GAMMA_ENTRIES));
    void'($urandom(seed));
    begin
      model_t first;
      first = new();
      cands.push_back(first);
    end
    foreach (level[i, j]) level[i][j] = 0;
    start();
    run_test();
    wait_cycles(LATENCY + 4);
    foreach (cands[i])
      if (cands[i].expect_q.size() != 0) fail("output groups still expected at the end");
    $display("frames %0d, output groups %0d, bus errors %0d, writes in flight at a start of frame %0d, cycles %0d",
             frames_sent, out_count, bus_errors, sof_races, cyc);
    $display("BENCH PASS");
    $finish;
  end

endmodule
