// Scan flush bench

`timescale 1ns / 1ps

module scan_flush_tb;
  localparam int Chains = 8;
  localparam int MaxBits = 1 << 16;

  logic        clk_core = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [15:0] m_isp_tdata;
  wire         m_isp_tuser;
  wire         m_isp_tlast;
  wire         m_isp_tvalid;
  wire         s_depth_tready;

  nampula_dru dut (
    .clk_core       (clk_core),
    .rst_n          (1'b1),
    .s_depth_tdata  (16'h0000),
    .s_depth_tuser  (2'b00),
    .s_depth_tlast  (1'b0),
    .s_depth_tvalid (1'b0),
    .s_depth_tready (s_depth_tready),
    .color_frame    (1'b0),
    .color_line     (1'b0),
    .m_isp_tdata    (m_isp_tdata),
    .m_isp_tuser    (m_isp_tuser),
    .m_isp_tlast    (m_isp_tlast),
    .m_isp_tvalid   (m_isp_tvalid),
    .m_isp_tready   (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #20 clk_core = ~clk_core;

  int expected [Chains];
  bit sent     [Chains][MaxBits];
  logic seen   [Chains][MaxBits];

  initial begin
    string chain_file;
    int    file;
    int    chain;
    int    length;
    int    longest;
    int    window;
    int    total;
    int    failures;
    int    found [Chains];

    // Read the chain lengths traced in the database
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("ERROR: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", chain_file);
      $fatal(1);
    end
    for (int k = 0; k < Chains; k++) begin
      expected[k] = 0;
    end
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= Chains || length <= 0) begin
        $display("ERROR: bad line in %s: %0d %0d", chain_file, chain, length);
        $fatal(1);
      end
      expected[chain] = length;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (expected[k] == 0) begin
        $display("ERROR: %s gives no length for chain %0d", chain_file, k);
        $fatal(1);
      end
      longest = expected[k] > longest ? expected[k] : longest;
    end

    // Build each chain's pattern: zeros, a walking one, zeros, random bits
    window = longest + 16;
    total = 4 * window;
    if (total > MaxBits) begin
      $display("ERROR: chains too long for the bench (%0d flops)", longest);
      $fatal(1);
    end
    for (int k = 0; k < Chains; k++) begin
      for (int t = 0; t < total; t++) begin
        sent[k][t] = t == window ? 1'b1 : t >= 2 * window ? 1'(($urandom >> 7) & 1) : 1'b0;
      end
    end
    $display("Shifting %0d bits into each of %0d chains of up to %0d flops", total, Chains, longest);

    // Sample scan_out and drive scan_in on the falling edge
    for (int t = 0; t < total; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < Chains; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = sent[k][t];
      end
      if (t % 1000 == 999) begin
        $display("  %0d of %0d shift cycles", t + 1, total);
      end
    end

    // Find each chain's length from the walking one, then compare every bit
    failures = 0;
    for (int k = 0; k < Chains; k++) begin
      int mismatches;
      int unknown;
      int first_bad;

      found[k] = 0;
      for (int t = window + 1; t < 2 * window; t++) begin
        if (seen[k][t] === 1'b1) begin
          found[k] = t - window;
          break;
        end
      end
      if (found[k] == 0) begin
        unknown = 0;
        for (int t = window; t < total; t++) begin
          unknown += $isunknown(seen[k][t]) ? 1 : 0;
        end
        $display("chain %0d: FAIL, the walking one never came out, %0d unknown bits after it went in",
                 k, unknown);
        failures++;
        continue;
      end

      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int t = found[k]; t < total; t++) begin
        if (seen[k][t] !== sent[k][t - found[k]]) begin
          mismatches++;
          unknown += $isunknown(seen[k][t]) ? 1 : 0;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end

      if (mismatches != 0) begin
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits differ (%0d unknown), first at shift %0d",
                 k, found[k], mismatches, total - found[k], unknown, first_bad);
        failures++;
      end else if (found[k] != expected[k]) begin
        $display("chain %0d: FAIL, length %0d, database %0d", k, found[k], expected[k]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops as in the database, %0d bits out equal the bits in",
                 k, found[k], total - found[k]);
      end
    end

    // Keep the chains balanced within one flop
    begin
      int shortest;
      int longest_found;

      shortest = found[0];
      longest_found = found[0];
      for (int k = 1; k < Chains; k++) begin
        shortest = found[k] < shortest ? found[k] : shortest;
        longest_found = found[k] > longest_found ? found[k] : longest_found;
      end
      if (longest_found - shortest > 1) begin
        $display("FAIL: chain lengths range from %0d to %0d flops", shortest, longest_found);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("scan flush bench: %0d failures", failures);
      $fatal(1);
    end
    $display("scan flush bench: all %0d chains flushed", Chains);
    $finish;
  end

endmodule
