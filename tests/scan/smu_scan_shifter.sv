// Scan shift driver and checker
`timescale 1ns / 1ps

module smu_scan_shifter #(
  parameter int CHAINS = 2,
  parameter real PERIOD = 100.0
) (
  output logic              shift_clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors;

  // Each chain gets zeros to flush it, a walking one, alternating bits and zeros that push them out.
  int flush_end;
  int walk_end;
  int alternate_end;
  int total;

  function automatic logic pattern(int cycle);
    if (cycle < flush_end) begin
      return 1'b0;
    end
    if (cycle < walk_end) begin
      return cycle == flush_end;
    end
    if (cycle < alternate_end) begin
      return (cycle - walk_end) % 2 == 0;
    end
    return 1'b0;
  endfunction

  initial begin
    shift_clk = 1'b0;
    forever #(PERIOD / 2) shift_clk = ~shift_clk;
  end

  initial begin
    int first_one [CHAINS];
    int ones [CHAINS];
    int chain_errors [CHAINS];
    logic observed;
    logic expected;

    // lengths from the placed layout
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      int value;
      name = $sformatf("scan_length_%0d=%%d", c);
      if (!$value$plusargs(name, length[c]) || length[c] <= 0) begin
        $fatal(1, "scan: no length for chain %0d", c);
      end
      name = $sformatf("scan_invert_%0d=%%d", c);
      invert[c] = $value$plusargs(name, value) ? value != 0 : 1'b0;
      longest = length[c] > longest ? length[c] : longest;
      first_one[c] = -1;
      ones[c] = 0;
      chain_errors[c] = 0;
    end
    flush_end = longest + 8;
    walk_end = 2 * flush_end;
    alternate_end = 3 * flush_end;
    total = 4 * flush_end;
    errors = 0;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total);

    // enter shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (4) @(negedge shift_clk);

    // Sample each scan_out before the rising edge that shifts in the next bit,
    // so the bit applied at cycle k is seen at cycle k + length.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c];
        if (cycle >= length[c]) begin
          expected = pattern(cycle - length[c]) ^ invert[c];
          if (observed !== expected) begin
            if (chain_errors[c] < 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, observed, expected);
            end
            chain_errors[c]++;
          end
        end
        if (cycle >= flush_end && cycle < walk_end && observed === ~invert[c]) begin
          ones[c]++;
          if (first_one[c] < 0) begin
            first_one[c] = cycle - flush_end;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(cycle);
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, total);
      end
    end

    // verdict of each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (first_one[c] < 0) begin
        $display("scan: chain %0d FAIL: the walking one never reached scan_out[%0d] (expected after %0d shifts)",
                 c, c, length[c]);
        chain_errors[c]++;
      end else if (first_one[c] != length[c] || ones[c] != 1) begin
        $display("scan: chain %0d FAIL: the walking one reached scan_out[%0d] after %0d shifts, %0d times, expected once after %0d",
                 c, c, first_one[c], ones[c], length[c]);
        chain_errors[c]++;
      end
      if (chain_errors[c] == 0) begin
        $display("scan: chain %0d pass, %0d flops", c, length[c]);
      end else begin
        $display("scan: chain %0d FAIL, %0d flops expected, %0d mismatches", c, length[c], chain_errors[c]);
      end
      errors += chain_errors[c];
    end

    if (errors == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
