// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 17;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;
  localparam int MAX_REPORTS = 5;

  // Clocks of the shift mode
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always begin
    #(SHIFT_PERIOD_NS / 2) clk_core = 1'b1;
    clk_reg = 1'b1;
    #(SHIFT_PERIOD_NS / 2) clk_core = 1'b0;
    clk_reg = 1'b0;
  end

  // Scan ports
  // The functional inputs stay open, so that a shift that depends on them
  // sees an unknown value and fails.
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = 'x;
  logic [MAX_CHAINS-1:0] scan_out;

  humenne_l1d dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Expected chains, as traced from the netlist
  int chains = MAX_CHAINS;
  int expected_length [MAX_CHAINS];
  int expected_invert [MAX_CHAINS];
  int longest = 0;

  // Patterns in and samples out
  bit   sent [MAX_CHAINS][$];
  logic seen [MAX_CHAINS][$];

  initial begin
    int failures;
    int cycles;
    int total;
    int length;
    int invert;
    int mismatches;
    logic [31:0] state [MAX_CHAINS];

    // Read the expected chains
    void'($value$plusargs("chains=%d", chains));
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), expected_invert[chain])) begin
        $error("scan_shift: no expected length or polarity for chain %0d", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
      state[chain] = 32'h1 + 32'h9e37_79b9 * chain;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan_shift: %0d chains, the longest of %0d flops, %0d shift cycles", chains, longest, cycles);

    // Shift a different pseudo-random pattern into each chain
    // Each falling edge samples scan_out for the last rising edge and then
    // drives the bit that the next rising edge takes.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    // Compare each chain's output with its delayed input
    failures = 0;
    total = 0;
    for (int chain = 0; chain < chains; chain++) begin
      length = -1;
      mismatches = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          length = cycle;
          break;
        end
      end
      if (length < 0) begin
        failures++;
        $display("scan_shift: chain %0d: scan_out stays unknown for %0d cycles", chain, cycles);
        continue;
      end
      invert = seen[chain][length] ^ sent[chain][0];
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ invert)) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS) begin
            $display("scan_shift: chain %0d: cycle %0d gives %b for bit %0d sent as %b", chain, cycle,
                     seen[chain][cycle], cycle - length, sent[chain][cycle - length]);
          end
        end
      end
      if (mismatches > 0) begin
        failures++;
        $display("scan_shift: chain %0d: %0d of %0d bits differ from the input delayed by %0d", chain,
                 mismatches, cycles - length, length);
      end else if (length != expected_length[chain] || invert != expected_invert[chain]) begin
        failures++;
        $display("scan_shift: chain %0d: delay %0d and inversion %0d, but the netlist has %0d flops and inversion %0d",
                 chain, length, invert, expected_length[chain], expected_invert[chain]);
      end else begin
        total += length;
        $display("scan_shift: chain %0d: %0d flops, %sinverting, %0d bits compared", chain, length,
                 invert ? "" : "not ", cycles - length);
      end
    end

    $display("scan_shift: %0d flops shifted through %0d chains", total, chains);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains failed", failures, chains);
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
