`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_NS = 10.0;

  string chain_report = "";
  int    seed = 1;
  int    length [CHAINS];
  string domain [CHAINS];

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic         vo_valid;
  logic         vo_sof;
  logic         vo_eol;
  logic         vo_eof;
  logic [119:0] vo_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  lpl dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .vi_valid   (1'b0),
    .vi_sof     (1'b0),
    .vi_eol     (1'b0),
    .vi_eof     (1'b0),
    .vi_data    (120'h0),
    .vo_valid   (vo_valid),
    .vo_sof     (vo_sof),
    .vo_eol     (vo_eol),
    .vo_eof     (vo_eof),
    .vo_data    (vo_data),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both shift clocks, in phase
  always #(SHIFT_NS / 2.0) begin
    core_clk = ~core_clk;
    hclk = ~hclk;
  end

  // chain lengths from the chain report
  task automatic read_chain_report();
    int    fd;
    string line;
    int    chain;
    int    flops;
    string name;
    bit    seen [CHAINS];

    fd = $fopen(chain_report, "r");
    if (fd == 0)
      $fatal(1, "cannot open chain report '%s'", chain_report);
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "chain %d %s %d flops", chain, name, flops) != 3)
        $fatal(1, "unparsed line in chain report: %s", line);
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1)
        $fatal(1, "bad chain entry in chain report: %s", line);
      seen[chain] = 1'b1;
      length[chain] = flops;
      domain[chain] = name;
    end
    $fclose(fd);
    foreach (seen[c])
      if (!seen[c])
        $fatal(1, "chain %0d is missing from the chain report", c);
  endtask

  // The pattern goes in before each rising edge and is compared after it, at the falling edge.
  // After n edges the last flop of a chain of length L holds the bit sent before edge n - L + 1,
  // inverted once for each flop on the way. The flops start unknown, so until edge L the chain
  // output must stay unknown too; a known bit there means the chain is shorter than reported.
  int   shifts;
  int   longest;
  bit   sent [CHAINS][$];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   early [CHAINS];

  initial begin
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", chain_report))
      $fatal(1, "no chain report given (+chains=FILE)");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chain_report();

    longest = 0;
    foreach (length[c])
      if (length[c] > longest)
        longest = length[c];
    shifts = 2 * longest;

    foreach (sent[c]) begin
      sent[c].push_back(1'($urandom));
      scan_in[c] = sent[c][0];
      first_mismatch[c] = -1;
    end

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count < length[c] && !$isunknown(scan_out[c]))
          early[c]++;
        if (edge_count >= length[c]) begin
          logic expected;
          expected = sent[c][edge_count - length[c]] ^ length[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0)
              first_mismatch[c] = edge_count;
            mismatches[c]++;
          end
        end
        sent[c].push_back(1'($urandom));
        scan_in[c] = sent[c][edge_count];
      end
    end

    // results
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = (mismatches[c] == 0 && early[c] == 0 && compared[c] > 0) ? "pass" : "FAIL";
      $display("chain %2d  %s  length %4d  %s  known before arrival %4d  compared %4d  mismatches %4d%s  %s",
               c, domain[c], length[c], length[c][0] ? "inverted" : "true", early[c], compared[c], mismatches[c],
               mismatches[c] == 0 ? "" : $sformatf(" from shift %0d", first_mismatch[c]), verdict);
      if (verdict == "pass")
        passed++;
      else
        failed++;
    end
    $display("scan shift: %0d shifts of %0.1f ns, seed %0d", shifts, SHIFT_NS, seed);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("%0d of %0d chains did not shift their pattern", failed, CHAINS);
    $finish;
  end

endmodule
