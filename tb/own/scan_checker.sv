// Shifts a pseudo-random pattern through every scan chain and checks each output.
module scan_checker #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 8192,
  parameter int WINDOW = 64                 // bits compared after the longest chain
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  logic inverted [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failed;

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int invert;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("FAIL: bad chain table line: %0d %0d %0d", chain, flops, invert);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = invert[0];
      count++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("FAIL: chain %0d missing from %s", index, path);
        $finish;
      end
    end
  endtask

  // Observed length and polarity, if the output matches the input at any
  // other delay.
  task automatic diagnose(input int chain);
    int found;
    found = 0;
    for (int delay = 1; delay < cycles - WINDOW && !found; delay++) begin
      for (int polarity = 0; polarity < 2 && !found; polarity++) begin
        int good;
        good = 1;
        for (int cycle = delay; cycle < cycles && good; cycle++) begin
          if (seen[cycle][chain] !== (driven[cycle - delay][chain] ^ (polarity == 1))) begin
            good = 0;
          end
        end
        if (good) begin
          $display("  chain %0d shifts as %0d flops, %0s", chain, delay,
                   polarity ? "inverted" : "not inverted");
          found = 1;
        end
      end
    end
    if (!found) begin
      $display("  chain %0d matches its input at no delay", chain);
    end
  endtask

  initial begin
    read_chains();

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // The output is sampled at the falling edge, before the next input bit
    // is applied, so it shows the input of LENGTH rising edges earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
        driven[cycle][chain] = cycle < WINDOW ? lfsr[chain][0] : 1'b0;
      end
      scan_in = driven[cycle];
    end

    // COMPARE
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int first_wrong;
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        // $isunknown of an array element's bit is wrong in Icarus 12 and 13
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          unknown++;
        end else if (seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ inverted[chain])) begin
          wrong++;
        end
        if (first_wrong < 0 && seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ inverted[chain])) begin
          first_wrong = cycle;
        end
      end
      if (unknown + wrong == 0) begin
        $display("chain %2d  %5d flops  %-12s  %0d bits  pass", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %2d  %5d flops  %-12s  %0d bits  FAIL: %0d unknown, %0d wrong, first at cycle %0d",
                 chain, length[chain], inverted[chain] ? "inverted" : "not inverted",
                 cycles - length[chain], unknown, wrong, first_wrong);
        diagnose(chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
