// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int FIRST_CHECKED_CYCLE = 0;
  localparam int LAST_CHECKED_CYCLE = 63;

  `include "gaillac_rtr_signals.svh"

  gaillac_rtr dut (.*);

  localparam int OUTPUT_COUNT = 33;

  int cycle = -RESET_CYCLES;
  int output_index;
  int checked_samples = 0;
  int unknown_samples = 0;
  string output_name [OUTPUT_COUNT];
  int unknown_cycles [OUTPUT_COUNT];
  int first_unknown [OUTPUT_COUNT];
  int last_unknown [OUTPUT_COUNT];

  // Core clock at 1 GHz
  always #0.5 clk = ~clk;

  // Record one control output
  task automatic check(input string name, input logic [15:0] value);
    output_name[output_index] = name;
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_cycles[output_index] == 0) begin
        first_unknown[output_index] = cycle;
        $display("xprop: %s is %b in cycle %0d", name, value, cycle);
      end
      unknown_cycles[output_index]++;
      last_unknown[output_index] = cycle;
    end
    output_index++;
  endtask

  // Check every control output in mid-cycle
  always @(negedge clk) begin
    if (cycle >= FIRST_CHECKED_CYCLE && cycle <= LAST_CHECKED_CYCLE) begin
      output_index = 0;
      check("scan_out", scan_out);
      check("rx0_credit", 16'(rx0_credit));
      check("rx1_credit", 16'(rx1_credit));
      check("rx2_credit", 16'(rx2_credit));
      check("rx3_credit", 16'(rx3_credit));
      check("tx0_head", 16'(tx0_head));
      check("tx0_tail", 16'(tx0_tail));
      check("tx0_vc", 16'(tx0_vc));
      check("tx0_valid", 16'(tx0_valid));
      check("tx1_head", 16'(tx1_head));
      check("tx1_tail", 16'(tx1_tail));
      check("tx1_vc", 16'(tx1_vc));
      check("tx1_valid", 16'(tx1_valid));
      check("tx2_head", 16'(tx2_head));
      check("tx2_tail", 16'(tx2_tail));
      check("tx2_vc", 16'(tx2_vc));
      check("tx2_valid", 16'(tx2_valid));
      check("tx3_head", 16'(tx3_head));
      check("tx3_tail", 16'(tx3_tail));
      check("tx3_vc", 16'(tx3_vc));
      check("tx3_valid", 16'(tx3_valid));
      check("vault_in_ready", 16'(vault_in_ready));
      check("vault_out_head", 16'(vault_out_head));
      check("vault_out_tail", 16'(vault_out_tail));
      check("vault_out_class", 16'(vault_out_class));
      check("vault_out_valid", 16'(vault_out_valid));
      check("axi_awready", 16'(axi_awready));
      check("axi_wready", 16'(axi_wready));
      check("axi_bresp", 16'(axi_bresp));
      check("axi_bvalid", 16'(axi_bvalid));
      check("axi_arready", 16'(axi_arready));
      check("axi_rresp", 16'(axi_rresp));
      check("axi_rvalid", 16'(axi_rvalid));
    end
  end

  // Drive the inputs between clock edges
  always @(negedge clk) begin
    clk_div_en <= ~clk_div_en;
    if (cycle == 0) begin
      rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    // Hold both resets with every input known
    clk_div_en = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
    $display("xprop: both resets low for %0d cycles, clk_div_en 1,0,1,0", RESET_CYCLES);

    // Release the resets and run the check window
    wait (cycle == 0);
    $display("xprop: resets rise in cycle 0, checking cycles %0d to %0d", FIRST_CHECKED_CYCLE, LAST_CHECKED_CYCLE);
    wait (cycle == LAST_CHECKED_CYCLE + 1);
    @(negedge clk);

    // Report each output that was unknown
    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("xprop: FAIL %s unknown in %0d of %0d cycles, first in cycle %0d, last in cycle %0d",
                 output_name[i], unknown_cycles[i], LAST_CHECKED_CYCLE - FIRST_CHECKED_CYCLE + 1,
                 first_unknown[i], last_unknown[i]);
      end
    end
    $display("xprop: %0d control outputs, %0d samples, %0d unknown", OUTPUT_COUNT, checked_samples, unknown_samples);
    if (checked_samples == OUTPUT_COUNT * (LAST_CHECKED_CYCLE - FIRST_CHECKED_CYCLE + 1) && unknown_samples == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
