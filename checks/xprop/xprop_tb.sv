// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int FIRST_CHECKED_CYCLE = 0;
  localparam int LAST_CHECKED_CYCLE = 63;

  logic          clk = 1'b0;
  logic          clk_div_en;
  logic          rst_n;
  logic          axi_rst_n;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic [255:0]  rx0_flit, rx1_flit, rx2_flit, rx3_flit;
  logic          rx0_head, rx1_head, rx2_head, rx3_head;
  logic          rx0_tail, rx1_tail, rx2_tail, rx3_tail;
  logic [1:0]    rx0_vc, rx1_vc, rx2_vc, rx3_vc;
  logic          rx0_valid, rx1_valid, rx2_valid, rx3_valid;
  logic [3:0]    rx0_credit, rx1_credit, rx2_credit, rx3_credit;

  logic [255:0]  tx0_flit, tx1_flit, tx2_flit, tx3_flit;
  logic          tx0_head, tx1_head, tx2_head, tx3_head;
  logic          tx0_tail, tx1_tail, tx2_tail, tx3_tail;
  logic [1:0]    tx0_vc, tx1_vc, tx2_vc, tx3_vc;
  logic          tx0_valid, tx1_valid, tx2_valid, tx3_valid;
  logic [3:0]    tx0_credit, tx1_credit, tx2_credit, tx3_credit;

  logic [287:0]  vault_in_flit;
  logic          vault_in_head;
  logic          vault_in_tail;
  logic          vault_in_class;
  logic          vault_in_valid;
  logic [1:0]    vault_in_ready;

  logic [287:0]  vault_out_flit;
  logic          vault_out_head;
  logic          vault_out_tail;
  logic          vault_out_class;
  logic          vault_out_valid;
  logic          vault_out_ready;

  logic [11:0]   axi_awaddr;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [11:0]   axi_araddr;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready;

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
    {rx0_flit, rx1_flit, rx2_flit, rx3_flit} = '0;
    {rx0_head, rx1_head, rx2_head, rx3_head} = '0;
    {rx0_tail, rx1_tail, rx2_tail, rx3_tail} = '0;
    {rx0_vc, rx1_vc, rx2_vc, rx3_vc} = '0;
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {tx0_credit, tx1_credit, tx2_credit, tx3_credit} = '0;
    vault_in_flit = '0;
    vault_in_head = 1'b0;
    vault_in_tail = 1'b0;
    vault_in_class = 1'b0;
    vault_in_valid = 1'b0;
    vault_out_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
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
