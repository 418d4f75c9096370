package lpl_model_pkg;

  // blank sequence schedule, core cycles from t_e
  localparam int T_P0    = 32;
  localparam int T_SWEEP = 35;
  localparam int T_SCALE = 2110;
  localparam int T_PASS  = 2125;
  localparam int T_END   = 18506;

  localparam int LATENCY = 7;

  // READY rises between these bounds after core_rst_n rises: a sweep of
  // 256 words at one word a cycle cannot end sooner, and the upper bound
  // leaves room for the synchronizers.
  localparam int READY_MIN = 256;
  localparam int READY_MAX = 512;

  // register words
  localparam int W_CTRL         = 0;
  localparam int W_STATUS       = 1;
  localparam int W_ZONE_SIZE    = 2;
  localparam int W_INTERP_STEP  = 3;
  localparam int W_SHIFTS       = 4;
  localparam int W_GLOBAL_LIMIT = 5;
  localparam int W_STEP         = 6;
  localparam int W_EXTENT       = 7;
  localparam int W_RAIL_LIMIT   = 8;
  localparam int W_RAIL_MAP     = 16;
  localparam int W_CURVE        = 32;
  localparam int W_R2G          = 64;
  localparam int W_GAMMA        = 256;

  localparam longint SEG_MAX  = (64'd1 << 24) - 1;
  localparam longint LOAD_MAX = (64'd1 << 22) - 1;

  typedef struct packed {
    bit [63:0]  cycle;
    bit         sof;
    bit         eol;
    bit         eof;
    bit [119:0] data;
    bit [119:0] source;
    bit [47:0]  gains;
    bit [15:0]  x;
    bit [15:0]  y;
  } out_group_t;

  function automatic bit [31:0] reg_reset(int w);
    if (w == W_ZONE_SIZE)    return (32'd135 << 16) | (32'd15 << 3);
    if (w == W_INTERP_STEP)  return (32'd30 << 16) | 32'd34;
    if (w == W_SHIFTS)       return (32'd12 << 8) | 32'd6;
    if (w == W_GLOBAL_LIMIT) return 32'hFFFF_FFFF;
    if (w == W_STEP)         return 32'h0FF;
    if (w >= W_RAIL_LIMIT && w < W_RAIL_LIMIT + 8) return 32'hFFFF_FFFF;
    if (w >= W_RAIL_MAP && w < W_RAIL_MAP + 8)     return 32'h1111_1111 * (w - W_RAIL_MAP);
    if (w >= W_CURVE && w < W_CURVE + 32)          return 32'h800;
    if (w >= W_R2G && w < W_R2G + 33)              return (w - W_R2G) == 32 ? 32'd4095 : 32'd128 * (w - W_R2G);
    return 32'h0;
  endfunction

  function automatic int imin(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return a > b ? a : b;
  endfunction

  // a + ((b - a) * w + 2048) >> 12, shift toward minus infinity
  function automatic int interp(int a, int b, int w);
    return a + (((b - a) * w + 2048) >>> 12);
  endfunction

  class lpl_model #(int GAMMA_ENTRIES = 32);

    // register map
    static function bit [31:0] reg_mask(int w);
      if (w == W_ZONE_SIZE)                          return 32'h03FF_07F8;
      if (w == W_INTERP_STEP)                        return 32'h0FFF_0FFF;
      if (w == W_SHIFTS)                             return 32'h0000_0F0F;
      if (w == W_GLOBAL_LIMIT)                       return 32'hFFFF_FFFF;
      if (w == W_STEP)                               return 32'h0000_0FFF;
      if (w >= W_RAIL_LIMIT && w < W_RAIL_LIMIT + 8) return 32'hFFFF_FFFF;
      if (w >= W_RAIL_MAP && w < W_RAIL_MAP + 8)     return 32'h7777_7777;
      if (w >= W_CURVE && w < W_CURVE + 32)          return 32'h0007_0FFF;
      if (w >= W_R2G && w < W_R2G + 33)              return 32'h0000_0FFF;
      for (int ch = 0; ch < 3; ch++)
        if (w >= W_GAMMA + 64 * ch && w < W_GAMMA + 64 * ch + GAMMA_ENTRIES)
          return 32'hFFFF_FFFF;
      return 32'h0;
    endfunction

    static function bit reg_mapped(int w);
      return w == W_CTRL || w == W_STATUS || w == W_EXTENT || reg_mask(w) != 0;
    endfunction

    // settings
    bit [31:0] pend [1024];
    bit [31:0] act  [1024];
    bit        update;

    // status and extent
    bit        overrun;
    bit        long_line;
    bit        extra_lines;
    int        last_col;
    int        last_row;

    // decoded active settings
    bit        enable;
    int        zone_w;
    int        zone_h;
    int        hstep;
    int        vstep;
    int        load_shift;
    int        avg_shift;
    int        step;
    longint    global_limit;
    longint    rail_limit [8];
    int        rail_of [64];
    int        boost [32];
    int        klass [32];
    int        r2g [33];
    int        lin [3][1024];

    // core state
    bit        in_reset;
    longint    release_cycle;
    bit        accepting;
    int        x;
    int        y;
    int        frame_col;
    bit        seg_open;
    int        seg_col;
    longint    seg_sum;
    int        seg_peak;
    bit [31:0] zone [2048];
    bit [15:0] slot [2048];
    bit        mark;
    int        fallback;
    bit        blank_open;
    longint    t_e;

    // gains of the frame in progress
    int        zone_gain [2048];
    int        vcol [64];
    int        vline;

    out_group_t expect_q [$];
    int         applied [$];

    // results of the last blank, for tests and messages
    longint    last_sum;
    longint    last_scale;
    longint    rail_demand [8];
    longint    rail_granted [8];
    int        last_ratio [2048];
    longint    zload [2048];
    longint    zreq [2048];
    int        zboost [2048];
    int        zclass [2048];

    // read value at the address phase, for a read that an event overtakes
    bit [31:0] snap_value;
    bit [31:0] snap_either;

    function new();
      in_reset = 1;
      release_cycle = 0;
      reset_core();
      for (int z = 0; z < 2048; z++) zone[z] = 0;
    endfunction

    function lpl_model #(GAMMA_ENTRIES) clone();
      lpl_model #(GAMMA_ENTRIES) m = new();
      m.pend = pend;
      m.act = act;
      m.update = update;
      m.overrun = overrun;
      m.long_line = long_line;
      m.extra_lines = extra_lines;
      m.last_col = last_col;
      m.last_row = last_row;
      m.decode();
      m.in_reset = in_reset;
      m.release_cycle = release_cycle;
      m.accepting = accepting;
      m.x = x;
      m.y = y;
      m.frame_col = frame_col;
      m.seg_open = seg_open;
      m.seg_col = seg_col;
      m.seg_sum = seg_sum;
      m.seg_peak = seg_peak;
      m.zone = zone;
      m.slot = slot;
      m.mark = mark;
      m.fallback = fallback;
      m.blank_open = blank_open;
      m.t_e = t_e;
      m.zone_gain = zone_gain;
      m.vcol = vcol;
      m.vline = vline;
      m.expect_q = expect_q;
      m.applied = applied;
      m.last_sum = last_sum;
      m.last_scale = last_scale;
      m.rail_demand = rail_demand;
      m.rail_granted = rail_granted;
      m.last_ratio = last_ratio;
      m.zload = zload;
      m.zreq = zreq;
      m.zboost = zboost;
      m.zclass = zclass;
      m.snap_value = snap_value;
      m.snap_either = snap_either;
      return m;
    endfunction

    function bit same_state(lpl_model #(GAMMA_ENTRIES) m);
      if (m.update != update || m.overrun != overrun || m.long_line != long_line ||
          m.extra_lines != extra_lines || m.last_col != last_col || m.last_row != last_row ||
          m.in_reset != in_reset || m.accepting != accepting || m.x != x || m.y != y ||
          m.frame_col != frame_col || m.seg_open != seg_open || m.seg_col != seg_col ||
          m.seg_sum != seg_sum || m.seg_peak != seg_peak || m.mark != mark ||
          m.fallback != fallback || m.blank_open != blank_open || m.t_e != t_e ||
          m.expect_q.size() != expect_q.size() || m.applied.size() != applied.size())
        return 0;
      for (int w = 0; w < 1024; w++)
        if (m.pend[w] != pend[w] || m.act[w] != act[w]) return 0;
      for (int z = 0; z < 2048; z++)
        if (m.zone[z] != zone[z] || m.slot[z] != slot[z]) return 0;
      foreach (expect_q[i])
        if (m.expect_q[i] != expect_q[i]) return 0;
      foreach (applied[i])
        if (m.applied[i] != applied[i]) return 0;
      return 1;
    endfunction

    // settings

    function void decode();
      enable       = act[W_CTRL][0];
      zone_w       = act[W_ZONE_SIZE][10:3] * 8;
      zone_h       = act[W_ZONE_SIZE][25:16];
      hstep        = act[W_INTERP_STEP][11:0];
      vstep        = act[W_INTERP_STEP][27:16];
      load_shift   = act[W_SHIFTS][3:0];
      avg_shift    = act[W_SHIFTS][11:8];
      global_limit = act[W_GLOBAL_LIMIT];
      step         = act[W_STEP][11:0];
      for (int i = 0; i < 8; i++) rail_limit[i] = act[W_RAIL_LIMIT + i];
      for (int c = 0; c < 64; c++) rail_of[c] = (act[W_RAIL_MAP + c / 8] >> (4 * (c % 8))) & 7;
      for (int i = 0; i < 32; i++) begin
        boost[i] = act[W_CURVE + i][11:0];
        klass[i] = act[W_CURVE + i][18:16];
      end
      for (int i = 0; i < 33; i++) r2g[i] = act[W_R2G + i][11:0];
      for (int ch = 0; ch < 3; ch++)
        for (int c = 0; c < 1024; c++) lin[ch][c] = gamma_lin(ch, c);
    endfunction

    function int gamma_lin(int ch, int c);
      int e = 0;
      int knot;
      int v;
      for (int i = 1; i < GAMMA_ENTRIES; i++)
        if (act[W_GAMMA + 64 * ch + i][9:0] <= c) e = i;
      knot = e == 0 ? 0 : act[W_GAMMA + 64 * ch + e][9:0];
      v = act[W_GAMMA + 64 * ch + e][21:10] + (((c - knot) * act[W_GAMMA + 64 * ch + e][31:22]) >>> 6);
      return imin(4095, v);
    endfunction

    function void commit();
      act = pend;
      update = 0;
      decode();
      if (zone_w < 16 || zone_h < 2)
        $fatal(1, "model: zone size %0d x %0d committed, below the legal minimum", zone_w, zone_h);
    endfunction

    // resets

    function void reset_core();
      for (int w = 0; w < 1024; w++) pend[w] = reg_reset(w);
      act = pend;
      decode();
      update = 0;
      overrun = 0;
      long_line = 0;
      extra_lines = 0;
      last_col = 0;
      last_row = 0;
      accepting = 0;
      x = 0;
      y = 0;
      frame_col = 0;
      seg_open = 0;
      seg_col = 0;
      seg_sum = 0;
      seg_peak = 0;
      for (int z = 0; z < 2048; z++) slot[z] = 16'h0800;
      mark = 1;
      fallback = 12'h800;
      blank_open = 0;
      t_e = 0;
      vline = -1;
      last_sum = 0;
      last_scale = 65536;
    endfunction

    // first core_clk edge with core_rst_n low; outputs from that cycle on are dropped
    function void core_reset(longint cycle);
      in_reset = 1;
      reset_core();
      while (expect_q.size() > 0 && expect_q[$].cycle >= cycle) void'(expect_q.pop_back());
    endfunction

    function void core_release(longint cycle);
      in_reset = 0;
      release_cycle = cycle;
    endfunction

    // 0 not ready, 1 ready, 2 either
    function int ready_state(longint cycle);
      if (in_reset || cycle < release_cycle + READY_MIN) return 0;
      if (cycle >= release_cycle + READY_MAX) return 1;
      return 2;
    endfunction

    // register access, pending view

    function bit [31:0] read(int addr, longint cycle, output bit [31:0] either);
      int w = addr >> 2;
      int r = ready_state(cycle);
      either = 0;
      if (w == W_CTRL) return {30'b0, update, pend[W_CTRL][0]};
      if (w == W_STATUS) begin
        either[3] = r == 2;
        return {28'b0, r == 1, extra_lines, long_line, overrun};
      end
      if (w == W_EXTENT) return {19'b0, last_row[4:0], 2'b0, last_col[5:0]};
      return pend[w] & reg_mask(w);
    endfunction

    function void write(int addr, bit [31:0] data);
      int w = addr >> 2;
      if (w == W_CTRL) begin
        pend[W_CTRL] = {31'b0, data[0]};
        if (data[1]) update = 1;
      end else if (w == W_STATUS) begin
        if (data[0]) overrun = 0;
        if (data[1]) long_line = 0;
        if (data[2]) extra_lines = 0;
      end else begin
        pend[w] = data & reg_mask(w);
      end
    endfunction

    // video input, one accepted or ignored group in the input port register

    function void group(longint cycle, bit sof, bit eol, bit eof, bit [119:0] data);
      int col;
      int row;
      int current;
      int peak;
      out_group_t o;

      if (in_reset) return;
      if (sof) begin
        int r = ready_state(cycle);
        if (r == 2)
          $fatal(1, "model: start of frame in cycle %0d falls where READY may be either", cycle);
        if (r == 1) start_frame(cycle);
        else accepting = 0;
      end
      if (!accepting) return;

      col = imin(63, x / zone_w);
      row = imin(31, y / zone_h);
      if (x >= 64 * zone_w) long_line = 1;
      if (y >= 32 * zone_h) extra_lines = 1;

      current = 0;
      peak = 0;
      for (int p = 0; p < 4; p++)
        for (int ch = 0; ch < 3; ch++) begin
          int code = data[30 * p + 20 - 10 * ch +: 10];
          current += lin[ch][code];
          peak = imax(peak, code);
        end

      if (seg_open && col != seg_col) close_segment();
      if (!seg_open) begin
        seg_open = 1;
        seg_col = col;
        seg_sum = 0;
        seg_peak = 0;
      end
      seg_sum = seg_sum + current > SEG_MAX ? SEG_MAX : seg_sum + current;
      seg_peak = imax(seg_peak, peak);
      frame_col = imax(frame_col, col);

      o.cycle = cycle + LATENCY;
      o.sof = sof;
      o.eol = eol;
      o.eof = eof;
      o.data = output_data(data, o.gains);
      o.source = data;
      o.x = 16'(x);
      o.y = 16'(y);
      expect_q.push_back(o);

      if (eol) close_segment();
      if (eof) begin
        last_col = frame_col;
        last_row = row;
        blank_open = 1;
        t_e = cycle;
      end
      if (eol) begin
        x = 0;
        y++;
      end else begin
        x += 4;
      end
    endfunction

    function void close_segment();
      int row = imin(31, y / zone_h);
      int z = row * 64 + seg_col;
      bit first = y == row * zone_h;
      longint load = first ? 0 : zone[z][21:0];
      int peak = first ? 0 : zone[z][31:22];
      load += seg_sum >> load_shift;
      if (load > LOAD_MAX) load = LOAD_MAX;
      peak = imax(peak, seg_peak);
      zone[z] = {peak[9:0], load[21:0]};
      seg_open = 0;
    endfunction

    function void start_frame(longint cycle);
      if (blank_open) finish_blank(cycle - t_e);
      if (update) commit();
      accepting = 1;
      x = 0;
      y = 0;
      frame_col = 0;
      seg_open = 0;
      for (int z = 0; z < 2048; z++) zone_gain[z] = shown_gain(z);
      vline = -1;
    endfunction

    // a slot is written when its mark is the current one
    function int shown_gain(int z);
      return slot[z][12] == mark ? int'(slot[z][11:0]) : fallback;
    endfunction

    // pixel path

    function void column_gains();
      int hh = zone_h / 2;
      int rt = 0;
      int rb = 0;
      int wv = 0;
      if (y >= hh) begin
        rt = imin(31, (y - hh) / zone_h);
        rb = imin(rt + 1, 31);
        wv = imin(4095, ((y - hh) - rt * zone_h) * vstep);
      end
      for (int c = 0; c < 64; c++)
        vcol[c] = interp(zone_gain[rt * 64 + c], zone_gain[rb * 64 + c], wv);
      vline = y;
    endfunction

    function int pixel_gain(int px);
      int hw = zone_w / 2;
      int cl = 0;
      int cr = 0;
      int wh = 0;
      if (px >= hw) begin
        cl = imin(63, (px - hw) / zone_w);
        cr = imin(cl + 1, 63);
        wh = imin(4095, ((px - hw) - cl * zone_w) * hstep);
      end
      return interp(vcol[cl], vcol[cr], wh);
    endfunction

    function bit [119:0] output_data(bit [119:0] data, output bit [47:0] gains);
      bit [119:0] result;
      if (vline != y) column_gains();
      for (int p = 0; p < 4; p++) begin
        int gain = enable ? pixel_gain(x + p) : 12'h800;
        gains[12 * p +: 12] = gain[11:0];
        for (int ch = 0; ch < 3; ch++) begin
          longint code = data[30 * p + 20 - 10 * ch +: 10];
          longint v = (code * gain + 1024) >> 11;
          result[30 * p + 20 - 10 * ch +: 10] = v > 1023 ? 10'd1023 : v[9:0];
        end
      end
      return result;
    endfunction

    // blank sequence of the frame that ended at t_e, stopped at t_e + cut

    function int ratio_to_gain(int v);
      int i = v >> 7;
      int f = v & 127;
      return r2g[i] + (((r2g[i + 1] - r2g[i]) * f + 64) >>> 7);
    endfunction

    // pass 0: request and class of every zone, returns the global sum
    function longint zone_requests();
      longint sum = 0;
      for (int z = 0; z < 2048; z++) begin
        int r = z / 64;
        int c = z % 64;
        int peak;
        int avg;
        int index;
        if (c > last_col || r > last_row) begin
          zload[z] = 0;
          peak = 0;
        end else begin
          zload[z] = zone[z][21:0];
          peak = zone[z][31:22];
        end
        avg = (zload[z] >> avg_shift) > 1023 ? 1023 : int'(zload[z] >> avg_shift);
        if (avg == 0) index = peak == 0 ? 0 : 31;
        else index = imin(31, (4 * peak) / avg);
        zboost[z] = boost[index];
        zclass[z] = klass[index];
        zreq[z] = (zload[z] * zboost[z]) >> 11;
        sum += zreq[z];
      end
      return sum;
    endfunction

    function longint global_scale(longint sum);
      return sum <= global_limit ? 65536 : (global_limit * 65536) / sum;
    endfunction

    // sum and scaled demand per rail that the pending blank will see
    function void preview();
      longint scale;
      last_sum = zone_requests();
      scale = global_scale(last_sum);
      for (int i = 0; i < 8; i++) rail_demand[i] = 0;
      for (int z = 0; z < 2048; z++)
        rail_demand[rail_of[z % 64]] += (zreq[z] * scale) >> 16;
    endfunction

    function void finish_blank(int cut);
      longint sum;
      longint scale;
      longint headroom [8];
      int     new_fallback;

      blank_open = 0;
      if (cut < T_END) overrun = 1;

      // sweep, every slot to the gain that it showed, with the current mark
      for (int a = 0; a < 256; a++)
        if (T_SWEEP + 2 * a < cut)
          for (int b = 0; b < 2; b++)
            for (int s = 0; s < 4; s++) begin
              int z = (2 * (a / 16) + b) * 64 + 4 * (a % 16) + s;
              int g = shown_gain(z);
              slot[z] = {3'b0, mark, g[11:0]};
            end

      // a blank cut before the scale changes no displayed gain
      if (cut <= T_SCALE) return;

      sum = zone_requests();
      scale = global_scale(sum);
      new_fallback = ratio_to_gain(int'(scale >> 5));
      last_sum = sum;
      last_scale = scale;
      mark = !mark;

      // class passes with the rail loop
      for (int i = 0; i < 8; i++) begin
        headroom[i] = rail_limit[i];
        rail_demand[i] = 0;
        rail_granted[i] = 0;
      end
      for (int k = 0; k < 8; k++)
        for (int z = 0; z < 2048; z++)
          if (zclass[z] == k) begin
            int rail = rail_of[z % 64];
            longint sreq = (zreq[z] * scale) >> 16;
            longint grant = sreq < headroom[rail] ? sreq : headroom[rail];
            longint ratio;
            int target;
            int g;
            headroom[rail] -= grant;
            rail_demand[rail] += sreq;
            rail_granted[rail] += grant;
            if (zload[z] == 0) ratio = scale >> 5;
            else if (grant == sreq) ratio = (zboost[z] * scale) >> 16;
            else ratio = (grant * 2048) / zload[z];
            if (ratio > 4095) ratio = 4095;
            target = ratio_to_gain(int'(ratio));
            last_ratio[z] = int'(ratio);
            if (T_PASS + k * 2048 + 4 * (z >> 2) < cut) begin
              g = slot[z][11:0];
              g += imax(-step, imin(step, target - g));
              slot[z] = {3'b0, mark, g[11:0]};
            end
          end

      fallback = new_fallback;
    endfunction

    // output check for one core cycle; returns 0 and a message on a mismatch
    function bit check(longint cycle, bit valid, bit sof, bit eol, bit eof, bit [119:0] data,
                       output string msg);
      out_group_t o;
      msg = "";
      if (expect_q.size() > 0 && expect_q[0].cycle < cycle) begin
        o = expect_q.pop_front();
        msg = $sformatf("cycle %0d: output group due in cycle %0d was not seen", cycle, o.cycle);
        return 0;
      end
      if (expect_q.size() == 0 || expect_q[0].cycle != cycle) begin
        if (valid !== 1'b0 || sof !== 1'b0 || eol !== 1'b0 || eof !== 1'b0 || data !== 120'b0) begin
          msg = $sformatf("cycle %0d: no group expected, got valid %b sof %b eol %b eof %b data %h",
                          cycle, valid, sof, eol, eof, data);
          return 0;
        end
        return 1;
      end
      o = expect_q.pop_front();
      if (valid !== 1'b1 || sof !== o.sof || eol !== o.eol || eof !== o.eof || data !== o.data) begin
        msg = $sformatf("cycle %0d, group x %0d y %0d: expected valid 1 sof %b eol %b eof %b data %h, got valid %b sof %b eol %b eof %b data %h; input %h, expected gains %h %h %h %h (pixel 0 first)",
                        cycle, o.x, o.y, o.sof, o.eol, o.eof, o.data, valid, sof, eol, eof, data, o.source,
                        o.gains[11:0], o.gains[23:12], o.gains[35:24], o.gains[47:36]);
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
