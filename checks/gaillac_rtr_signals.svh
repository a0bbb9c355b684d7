// Router top signals

  logic          clk = 1'b0;
  logic          clk_div_en;
  logic          rst_n;
  logic          axi_rst_n;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire [15:0]    scan_out;

  logic [255:0]  rx0_flit, rx1_flit, rx2_flit, rx3_flit;
  logic          rx0_head, rx1_head, rx2_head, rx3_head;
  logic          rx0_tail, rx1_tail, rx2_tail, rx3_tail;
  logic [1:0]    rx0_vc, rx1_vc, rx2_vc, rx3_vc;
  logic          rx0_valid, rx1_valid, rx2_valid, rx3_valid;
  wire [3:0]     rx0_credit, rx1_credit, rx2_credit, rx3_credit;
  logic          rx0_far_ready, rx1_far_ready, rx2_far_ready, rx3_far_ready;

  wire [255:0]   tx0_flit, tx1_flit, tx2_flit, tx3_flit;
  wire           tx0_head, tx1_head, tx2_head, tx3_head;
  wire           tx0_tail, tx1_tail, tx2_tail, tx3_tail;
  wire [1:0]     tx0_vc, tx1_vc, tx2_vc, tx3_vc;
  wire           tx0_valid, tx1_valid, tx2_valid, tx3_valid;
  logic [3:0]    tx0_credit, tx1_credit, tx2_credit, tx3_credit;

  logic [287:0]  vault_in_flit;
  logic          vault_in_head;
  logic          vault_in_tail;
  logic          vault_in_class;
  logic          vault_in_valid;
  wire [1:0]     vault_in_ready;

  wire [287:0]   vault_out_flit;
  wire           vault_out_head;
  wire           vault_out_tail;
  wire           vault_out_class;
  wire           vault_out_valid;
  logic          vault_out_ready;

  logic [11:0]   axi_awaddr;
  logic          axi_awvalid;
  wire           axi_awready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_wvalid;
  wire           axi_wready;
  wire [1:0]     axi_bresp;
  wire           axi_bvalid;
  logic          axi_bready;
  logic [11:0]   axi_araddr;
  logic          axi_arvalid;
  wire           axi_arready;
  wire [31:0]    axi_rdata;
  wire [1:0]     axi_rresp;
  wire           axi_rvalid;
  logic          axi_rready;

  // Hold the link, vault and AXI inputs idle
  task automatic idle_inputs();
    {rx0_flit, rx1_flit, rx2_flit, rx3_flit} = '0;
    {rx0_head, rx1_head, rx2_head, rx3_head} = '0;
    {rx0_tail, rx1_tail, rx2_tail, rx3_tail} = '0;
    {rx0_vc, rx1_vc, rx2_vc, rx3_vc} = '0;
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx0_far_ready, rx1_far_ready, rx2_far_ready, rx3_far_ready} = '1;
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
  endtask
