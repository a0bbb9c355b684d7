// Scan chain shift check

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_CYCLES = 128;
  localparam int PROGRESS_CYCLES = 250;

  `include "gaillac_rtr_signals.svh"

  gaillac_rtr dut (.*);

  int scan_flops;
  int shifts = 0;
  int length [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  logic polarity [CHAINS];
  logic resolved [CHAINS];

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Pattern bit: blocks of 32 alternating bits, then 32 with one walking one
  function automatic logic pattern(input int chain, input int position);
    int index;
    index = position + 5 * chain;
    if ((index / 32) % 2 == 0) begin
      return index[0];
    end
    return (index % 32) == (index / 64) % 32;
  endfunction

  always @(posedge clk) begin
    shifts <= shifts + 1;
  end

  // Compare each chain output in mid-cycle with its input delayed by the chain length
  // Every flop starts at X, so a chain's output turns known after exactly as
  // many shifts as the chain has flops.
  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0 && !$isunknown(scan_out[k])) begin
        length[k] = shifts;
        polarity[k] = scan_out[k] ^ pattern(k, 0);
      end
      if (length[k] >= 0 && !resolved[k]) begin
        if (scan_out[k] === (pattern(k, shifts - length[k]) ^ polarity[k])) begin
          matched[k]++;
        end else begin
          if (mismatched[k] < 3) begin
            $display("scan_shift: chain %0d after shift %0d out %b, expected %b", k, shifts, scan_out[k],
                     pattern(k, shifts - length[k]) ^ polarity[k]);
          end
          mismatched[k]++;
        end
        resolved[k] = matched[k] + mismatched[k] == CHECKED_CYCLES;
      end
      scan_in[k] <= pattern(k, shifts);
    end
  end

  initial begin
    int limit;
    int wait_limit;
    int total;
    int failures;

    // Shift with every functional input held and the AXI clock enable low
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan_shift: FAIL no +scan_flops given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      matched[k] = 0;
      mismatched[k] = 0;
      resolved[k] = 1'b0;
    end
    clk_div_en = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern(k, 0);
    end
    idle_inputs();
    limit = scan_flops + CHECKED_CYCLES + 1;
    $display("scan_shift: %0d scan flops, shifting at most %0d cycles with scan_en high", scan_flops, limit);

    // Shift until every chain is flushed and checked
    // A chain still unknown after twice the longest flushed chain counts as
    // broken, which keeps a failing run short.
    total = 0;
    wait_limit = 0;
    while (shifts < limit && total < CHAINS) begin
      @(posedge clk);
      total = 0;
      for (int k = 0; k < CHAINS; k++) begin
        total += resolved[k];
        if (resolved[k] && 2 * length[k] + CHECKED_CYCLES > wait_limit) begin
          wait_limit = 2 * length[k] + CHECKED_CYCLES;
        end
      end
      if (total > 0 && wait_limit < limit) begin
        limit = wait_limit;
      end
      if (shifts % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %0d shifts, %0d of %0d chains checked", shifts, total, CHAINS);
      end
    end

    // Report each chain
    total = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $display("scan_shift: FAIL chain %0d scan_out is still unknown after %0d shifts", k, shifts);
        failures++;
      end else if (!resolved[k] || mismatched[k] > 0) begin
        $display("scan_shift: FAIL chain %0d length %0d, %0d of %0d shifted bits wrong", k, length[k],
                 mismatched[k], matched[k] + mismatched[k]);
        failures++;
      end else if (polarity[k] != length[k] % 2) begin
        $display("scan_shift: FAIL chain %0d length %0d has polarity %0d, but its flops give %0d", k, length[k],
                 polarity[k], length[k] % 2);
        failures++;
      end else if (polarity[k]) begin
        $display("scan_shift: chain %0d scan_in[%0d] to scan_out[%0d] length %0d, inverting, %0d bits checked",
                 k, k, k, length[k], matched[k]);
      end else begin
        $display("scan_shift: chain %0d scan_in[%0d] to scan_out[%0d] length %0d, non-inverting, %0d bits checked",
                 k, k, k, length[k], matched[k]);
      end
      total += length[k] > 0 ? length[k] : 0;
    end
    if (total != scan_flops) begin
      $display("scan_shift: FAIL the chains hold %0d flops of %0d in the netlist", total, scan_flops);
      failures++;
    end
    $display("scan_shift: %0d chains, %0d flops on chains, %0d failures", CHAINS, total, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
