  // A pseudo-random pattern per chain, or on long chains a 32-bit marker
  // followed by zeros, which keeps the simulation quiet while the marker
  // travels. What leaves chain c in cycle n entered it in cycle n - length[c].
  bit pattern [CHAINS][(FLUSH ? LONGEST + CHECK_CYCLES : SHIFT_CYCLES)];
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic shift_all();
    logic [31:0] lfsr [CHAINS];
    logic expected;
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_2468 ^ (32'h0101_0101 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < (FLUSH ? LONGEST + CHECK_CYCLES : SHIFT_CYCLES); cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + CHECK_CYCLES) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("chain %0d: scan_out %b in shift cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = MARKER_PATTERN && cycle >= 32 ? 1'b0 : lfsr[chain][0];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    if (!FLUSH) begin
      $display("shift: %0d cycles, chains not compared", SHIFT_CYCLES);
      return;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: not shifted, no traced length", chain);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
                 mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != CHECK_CYCLES)
          failed++;
      end
    end
    if (failed == 0)
      $display("SCAN PASS: shift");
    else
      $display("SCAN FAIL: shift, %0d chains wrong or not shifted", failed);
  endtask
