module scan_tb #(
  parameter int CHAINS = 24
);

  localparam int MAX_CYCLES = 4096;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  sent [MAX_CYCLES][CHAINS];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  longest;
  int  cycles;
  bit  [31:0] random [CHAINS];

  scan_harness #(.CHAINS(CHAINS)) u_harness (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // walking one, walking zero, then a different pseudo-random stream for each chain
  function automatic bit pattern(int chain, int cycle);
    if (cycle < longest) begin
      return cycle == 3 + chain % 5;
    end
    if (cycle < 2 * longest) begin
      return cycle != longest + 3 + chain % 5;
    end
    random[chain] ^= random[chain] << 13;
    random[chain] ^= random[chain] >> 17;
    random[chain] ^= random[chain] << 5;
    return random[chain][0];
  endfunction

  initial begin
    string table_file;
    int    handle;
    int    port;
    int    flops;
    int    traced;
    int    inversions;
    int    failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", table_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d %d", port, flops, traced, inversions) != 4 || port != chain || flops < 1) begin
        $fatal(1, "%s: no usable line for chain %0d", table_file, chain);
      end
      length[chain] = flops;
      invert[chain] = inversions[0];
      random[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    $fclose(handle);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 4 * longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the bench", longest);
    end

    // shift: inputs change after the falling edge, outputs are read before the next rising edge
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern(chain, cycle);
        scan_in[chain] = sent[cycle][chain];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain] && scan_out[chain] !== (sent[cycle + 1 - length[chain]][chain] ^ invert[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
      end
    end

    // one line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0s, %0d of %0d bits wrong, first after shift %0d", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", errors[chain], cycles + 1 - length[chain],
                 first_error[chain] + 1);
      end else begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", cycles + 1 - length[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "%0d chains failed", failed);
    end
    $finish;
  end

endmodule
