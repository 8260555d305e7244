  // shift a random sequence through every chain and find it again at the scan output
  logic [8:0] history_in [0:4095];
  logic [8:0] history_out [0:4095];

  task automatic check_chains(input integer chains, input integer cycles);
    integer failures;
    integer chain;
    integer cycle;
    integer upright;
    integer inverted;
    integer chain_length;
    failures = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = $random;
      history_in[cycle] = scan_in;
      @(posedge clk);
      #1;
      history_out[cycle] = scan_out;
    end
    for (chain = 0; chain < chains; chain = chain + 1) begin
      chain_length = expected[chain];
      upright = 0;
      inverted = 0;
      for (cycle = chain_length; cycle < cycles; cycle = cycle + 1) begin
        if (history_out[cycle - 1][chain] === history_in[cycle - chain_length][chain])
          upright = upright + 1;
        else if (history_out[cycle - 1][chain] === ~history_in[cycle - chain_length][chain])
          inverted = inverted + 1;
      end
      if (chain_length > 0 && chain_length < cycles && (upright == cycles - chain_length || inverted == cycles - chain_length))
        $display("chain %0d: %0d flops, %0d bits shifted through, %s", chain, chain_length, cycles - chain_length,
                 upright > 0 ? "upright" : "inverted");
      else begin
        failures = failures + 1;
        $display("chain %0d: %0d flops expected, %0d of %0d bits came out upright and %0d inverted",
                 chain, chain_length, upright, cycles - chain_length, inverted);
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains", chains);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, chains);
  endtask
