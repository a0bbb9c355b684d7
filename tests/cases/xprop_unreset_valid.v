// Router netlist with an unreset valid flop

module gaillac_rtr(clk, clk_div_en, rst_n, axi_rst_n, scan_en, scan_in, scan_out,
  rx0_flit, rx0_head, rx0_tail, rx0_vc, rx0_valid, rx0_credit, rx0_far_ready,
  rx1_flit, rx1_head, rx1_tail, rx1_vc, rx1_valid, rx1_credit, rx1_far_ready,
  rx2_flit, rx2_head, rx2_tail, rx2_vc, rx2_valid, rx2_credit, rx2_far_ready,
  rx3_flit, rx3_head, rx3_tail, rx3_vc, rx3_valid, rx3_credit, rx3_far_ready,
  tx0_flit, tx0_head, tx0_tail, tx0_vc, tx0_valid, tx0_credit,
  tx1_flit, tx1_head, tx1_tail, tx1_vc, tx1_valid, tx1_credit,
  tx2_flit, tx2_head, tx2_tail, tx2_vc, tx2_valid, tx2_credit,
  tx3_flit, tx3_head, tx3_tail, tx3_vc, tx3_valid, tx3_credit,
  vault_in_flit, vault_in_head, vault_in_tail, vault_in_class, vault_in_valid, vault_in_ready,
  vault_out_flit, vault_out_head, vault_out_tail, vault_out_class, vault_out_valid, vault_out_ready,
  axi_awaddr, axi_awvalid, axi_awready, axi_wdata, axi_wstrb, axi_wvalid, axi_wready,
  axi_bresp, axi_bvalid, axi_bready, axi_araddr, axi_arvalid, axi_arready,
  axi_rdata, axi_rresp, axi_rvalid, axi_rready);
  input clk, clk_div_en, rst_n, axi_rst_n, scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [255:0] rx0_flit, rx1_flit, rx2_flit, rx3_flit;
  input rx0_head, rx1_head, rx2_head, rx3_head;
  input rx0_tail, rx1_tail, rx2_tail, rx3_tail;
  input [1:0] rx0_vc, rx1_vc, rx2_vc, rx3_vc;
  input rx0_valid, rx1_valid, rx2_valid, rx3_valid;
  output [3:0] rx0_credit, rx1_credit, rx2_credit, rx3_credit;
  input rx0_far_ready, rx1_far_ready, rx2_far_ready, rx3_far_ready;
  output [255:0] tx0_flit, tx1_flit, tx2_flit, tx3_flit;
  output tx0_head, tx1_head, tx2_head, tx3_head;
  output tx0_tail, tx1_tail, tx2_tail, tx3_tail;
  output [1:0] tx0_vc, tx1_vc, tx2_vc, tx3_vc;
  output tx0_valid, tx1_valid, tx2_valid, tx3_valid;
  input [3:0] tx0_credit, tx1_credit, tx2_credit, tx3_credit;
  input [287:0] vault_in_flit;
  input vault_in_head, vault_in_tail, vault_in_class, vault_in_valid;
  output [1:0] vault_in_ready;
  output [287:0] vault_out_flit;
  output vault_out_head, vault_out_tail, vault_out_class, vault_out_valid;
  input vault_out_ready;
  input [11:0] axi_awaddr, axi_araddr;
  input axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  output axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  output [1:0] axi_bresp, axi_rresp;
  output [31:0] axi_rdata;
  wire zero;
  wire toggle;

  TIELOx1_ASAP7_75t_R tie (.L(zero));

  // tx2_valid toggles from a flop that no reset reaches
  DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(tx2_valid), .QN(toggle));
  BUFx2_ASAP7_75t_R valid_buffer (.A(toggle), .Y(tx2_valid));

  assign scan_out = {16{zero}};
  assign {rx0_credit, rx1_credit, rx2_credit, rx3_credit} = {16{zero}};
  assign {tx0_flit, tx1_flit, tx2_flit, tx3_flit} = {1024{zero}};
  assign {tx0_head, tx1_head, tx2_head, tx3_head} = {4{zero}};
  assign {tx0_tail, tx1_tail, tx2_tail, tx3_tail} = {4{zero}};
  assign {tx0_vc, tx1_vc, tx2_vc, tx3_vc} = {8{zero}};
  assign {tx0_valid, tx1_valid, tx3_valid} = {3{zero}};
  assign vault_in_ready = {2{zero}};
  assign vault_out_flit = {288{zero}};
  assign {vault_out_head, vault_out_tail, vault_out_class, vault_out_valid} = {4{zero}};
  assign {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} = {5{zero}};
  assign {axi_bresp, axi_rresp} = {4{zero}};
  assign axi_rdata = {32{zero}};
endmodule
