// Shift a random pattern through every chain, held in shift mode from the start

  // {clock, inversion, length} of each chain, traced from the netlist (+chains=FILE)
  logic [23:0] expected [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  // The reset pins change at random between edges while the chains shift. The shift mode's SDC gives them no hold
  // check, which rests on this: with scan_en high no flop in a chain takes them, and test_mode keeps the
  // synchronizers that do take them away from every reset load.
  always @(negedge clk) rst_n <= $urandom_range(1);
  always @(negedge ring_clk) ring_rst_n <= $urandom_range(1);

  // Bit p goes in before rising edge p and, after rising edge p, the last flop holds bit p - length + 1. Before
  // that the flops still hold their X from the start, so an early known bit means the chain is too short.
  task automatic shift(input bit ring);
    int longest;
    int length;
    logic want;
    bit value;
    bit pattern [CHAINS][$];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain][20] == ring && int'(expected[chain][15:0]) > longest)
        longest = expected[chain][15:0];
    end

    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[chain][20] == ring) begin
          value = $urandom_range(1);
          pattern[chain].push_back(value);
          scan_in[chain] = value;
        end
      end

      if (ring) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[chain][20] != ring)
          continue;
        length = expected[chain][15:0];
        if (cycle < length - 1) begin
          if (!$isunknown(scan_out[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("FAIL chain %0d: known bit %b after %0d edges, before its length of %0d", chain,
                       scan_out[chain], cycle + 1, length);
          end
        end else begin
          want = pattern[chain][cycle - length + 1] ^ expected[chain][16];
          if (scan_out[chain] !== want) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("FAIL chain %0d: %b after %0d edges, expected %b", chain, scan_out[chain], cycle + 1, want);
          end
        end
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE given");
      $fatal(1);
    end
    $readmemh(path, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      if ($isunknown(expected[chain]) || expected[chain][15:0] == 0) begin
        $display("FAIL %s gives no length for chain %0d", path, chain);
        $fatal(1);
      end
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s%s, %0d mismatches", chain, expected[chain][15:0],
               expected[chain][20] ? "ring_clk" : "clk", expected[chain][16] ? ", inverting" : "", mismatches[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0)
      $display("PASS scan shift: %0d chains", CHAINS);
    else
      $error("FAIL scan shift: %0d mismatches", errors);
    $finish;
  end
