// Gaillac-RTR router top

module gaillac_rtr
  import rtr_pkg::*;
#(
  parameter int TX_STAGE_ENTRIES = 1
) (
  input  logic          clk,
  input  logic          clk_div_en,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  input  logic [255:0]  rx0_flit,
  input  logic          rx0_head,
  input  logic          rx0_tail,
  input  logic [1:0]    rx0_vc,
  input  logic          rx0_valid,
  output logic [3:0]    rx0_credit,
  input  logic          rx0_far_ready,

  input  logic [255:0]  rx1_flit,
  input  logic          rx1_head,
  input  logic          rx1_tail,
  input  logic [1:0]    rx1_vc,
  input  logic          rx1_valid,
  output logic [3:0]    rx1_credit,
  input  logic          rx1_far_ready,

  input  logic [255:0]  rx2_flit,
  input  logic          rx2_head,
  input  logic          rx2_tail,
  input  logic [1:0]    rx2_vc,
  input  logic          rx2_valid,
  output logic [3:0]    rx2_credit,
  input  logic          rx2_far_ready,

  input  logic [255:0]  rx3_flit,
  input  logic          rx3_head,
  input  logic          rx3_tail,
  input  logic [1:0]    rx3_vc,
  input  logic          rx3_valid,
  output logic [3:0]    rx3_credit,
  input  logic          rx3_far_ready,

  output logic [255:0]  tx0_flit,
  output logic          tx0_head,
  output logic          tx0_tail,
  output logic [1:0]    tx0_vc,
  output logic          tx0_valid,
  input  logic [3:0]    tx0_credit,

  output logic [255:0]  tx1_flit,
  output logic          tx1_head,
  output logic          tx1_tail,
  output logic [1:0]    tx1_vc,
  output logic          tx1_valid,
  input  logic [3:0]    tx1_credit,

  output logic [255:0]  tx2_flit,
  output logic          tx2_head,
  output logic          tx2_tail,
  output logic [1:0]    tx2_vc,
  output logic          tx2_valid,
  input  logic [3:0]    tx2_credit,

  output logic [255:0]  tx3_flit,
  output logic          tx3_head,
  output logic          tx3_tail,
  output logic [1:0]    tx3_vc,
  output logic          tx3_valid,
  input  logic [3:0]    tx3_credit,

  input  logic [287:0]  vault_in_flit,
  input  logic          vault_in_head,
  input  logic          vault_in_tail,
  input  logic          vault_in_class,
  input  logic          vault_in_valid,
  output logic [1:0]    vault_in_ready,

  output logic [287:0]  vault_out_flit,
  output logic          vault_out_head,
  output logic          vault_out_tail,
  output logic          vault_out_class,
  output logic          vault_out_valid,
  input  logic          vault_out_ready,

  input  logic [11:0]   axi_awaddr,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [11:0]   axi_araddr,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rvalid,
  input  logic          axi_rready
);

  logic                                  axi_clk;

  logic [NUM_LINKS-1:0][FLIT_BITS-1:0]   rx_flit;
  logic [NUM_LINKS-1:0]                  rx_head;
  logic [NUM_LINKS-1:0]                  rx_tail;
  logic [NUM_LINKS-1:0]                  rx_valid;
  logic [NUM_LINKS-1:0][1:0]             rx_vc;
  logic [NUM_LINKS-1:0][VC_COUNT-1:0]    rx_credit;
  logic [NUM_LINKS-1:0]                  rx_far_ready;

  logic [NUM_LINKS-1:0][FLIT_BITS-1:0]   tx_flit;
  logic [NUM_LINKS-1:0]                  tx_head;
  logic [NUM_LINKS-1:0]                  tx_tail;
  logic [NUM_LINKS-1:0]                  tx_valid;
  logic [NUM_LINKS-1:0][1:0]             tx_vc;
  logic [NUM_LINKS-1:0][VC_COUNT-1:0]    tx_credit;

  logic [NUM_SOURCES-1:0]                desc_valid;
  logic [NUM_SOURCES-1:0][1:0]           desc_vc;
  logic [NUM_SOURCES-1:0][2:0]           desc_out_port;
  logic [NUM_SOURCES-1:0]                desc_out_dl;
  logic [NUM_SOURCES-1:0][2:0]           desc_len;

  logic [NUM_SOURCES-1:0]                rd_valid;
  logic [NUM_SOURCES-1:0][1:0]           rd_vc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SOURCES-1:0][4:0]           rd_ptr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_SOURCES-1:0]                rd_head;
  logic [NUM_SOURCES-1:0]                rd_tail;
  logic [NUM_SOURCES-1:0][2:0]           rd_out_port;
  logic [NUM_SOURCES-1:0][1:0]           rd_out_vc;

  logic [NUM_LINKS-1:0][VC_COUNT-1:0]    credit_return;
  logic [NUM_LINKS-1:0]                  stage_full;
  logic [NUM_LINKS-1:0]                  stage_full_next;
  logic                                  eject_pop;

  logic [NUM_SOURCES-1:0]                src_valid;
  logic [NUM_SOURCES-1:0][2:0]           src_out_port;
  logic [NUM_SOURCES-1:0]                src_head;
  logic [NUM_SOURCES-1:0]                src_tail;
  logic [NUM_SOURCES-1:0][1:0]           src_vc;
  logic [NUM_SOURCES-1:0][BUFFER_BITS-1:0] src_word;

  logic [NUM_OUTPUTS-1:0]                out_valid;
  logic [NUM_OUTPUTS-1:0]                out_head;
  logic [NUM_OUTPUTS-1:0]                out_tail;
  logic [NUM_OUTPUTS-1:0][1:0]           out_vc;
  logic [NUM_OUTPUTS-1:0][BUFFER_BITS-1:0] out_word;

  logic [2:0]                            cfg_cube_id;
  logic [15:0]                           cfg_route;
  logic [NUM_LINKS-1:0]                  cfg_dateline;
  logic [15:0]                           cfg_idle_interval;

  logic [NUM_LINKS-1:0]                  ev_rx_flit;
  logic [NUM_LINKS-1:0]                  ev_rx_drop;
  logic [NUM_LINKS-1:0]                  ev_tx_flit;
  logic [NUM_LINKS-1:0]                  ev_tx_corrected;
  logic [NUM_LINKS-1:0]                  ev_tx_uncorrectable;
  logic                                  ev_vault_in;
  logic                                  ev_vault_out;

  logic [4:0]                            cnt_index;
  logic [31:0]                           cnt_data;

  // Tie off scan
  assign scan_out = '0;

  // Gate the AXI clock
  rtr_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_div_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Gather link pins
  assign rx_flit[0] = rx0_flit;
  assign rx_head[0] = rx0_head;
  assign rx_tail[0] = rx0_tail;
  assign rx_valid[0] = rx0_valid;
  assign rx_vc[0] = rx0_vc;
  assign rx0_credit = rx_credit[0];
  assign rx_far_ready[0] = rx0_far_ready;

  assign rx_flit[1] = rx1_flit;
  assign rx_head[1] = rx1_head;
  assign rx_tail[1] = rx1_tail;
  assign rx_valid[1] = rx1_valid;
  assign rx_vc[1] = rx1_vc;
  assign rx1_credit = rx_credit[1];
  assign rx_far_ready[1] = rx1_far_ready;

  assign rx_flit[2] = rx2_flit;
  assign rx_head[2] = rx2_head;
  assign rx_tail[2] = rx2_tail;
  assign rx_valid[2] = rx2_valid;
  assign rx_vc[2] = rx2_vc;
  assign rx2_credit = rx_credit[2];
  assign rx_far_ready[2] = rx2_far_ready;

  assign rx_flit[3] = rx3_flit;
  assign rx_head[3] = rx3_head;
  assign rx_tail[3] = rx3_tail;
  assign rx_valid[3] = rx3_valid;
  assign rx_vc[3] = rx3_vc;
  assign rx3_credit = rx_credit[3];
  assign rx_far_ready[3] = rx3_far_ready;

  assign tx0_flit = tx_flit[0];
  assign tx0_head = tx_head[0];
  assign tx0_tail = tx_tail[0];
  assign tx0_valid = tx_valid[0];
  assign tx0_vc = tx_vc[0];
  assign tx_credit[0] = tx0_credit;

  assign tx1_flit = tx_flit[1];
  assign tx1_head = tx_head[1];
  assign tx1_tail = tx_tail[1];
  assign tx1_valid = tx_valid[1];
  assign tx1_vc = tx_vc[1];
  assign tx_credit[1] = tx1_credit;

  assign tx2_flit = tx_flit[2];
  assign tx2_head = tx_head[2];
  assign tx2_tail = tx_tail[2];
  assign tx2_valid = tx_valid[2];
  assign tx2_vc = tx_vc[2];
  assign tx_credit[2] = tx2_credit;

  assign tx3_flit = tx_flit[3];
  assign tx3_head = tx_head[3];
  assign tx3_tail = tx_tail[3];
  assign tx3_valid = tx_valid[3];
  assign tx3_vc = tx_vc[3];
  assign tx_credit[3] = tx3_credit;

  // Link ports
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    rtr_rx_port u_rx_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .rx_flit       (rx_flit[k]),
      .rx_head       (rx_head[k]),
      .rx_tail       (rx_tail[k]),
      .rx_vc         (rx_vc[k]),
      .rx_valid      (rx_valid[k]),
      .rx_credit     (rx_credit[k]),
      .rx_far_ready  (rx_far_ready[k]),
      .cfg_cube_id   (cfg_cube_id),
      .cfg_route     (cfg_route),
      .cfg_dateline  (cfg_dateline),
      .desc_valid    (desc_valid[k]),
      .desc_vc       (desc_vc[k]),
      .desc_out_port (desc_out_port[k]),
      .desc_out_dl   (desc_out_dl[k]),
      .desc_len      (desc_len[k]),
      .rd_valid      (rd_valid[k]),
      .rd_vc         (rd_vc[k]),
      .rd_ptr        (rd_ptr[k]),
      .rd_head       (rd_head[k]),
      .rd_tail       (rd_tail[k]),
      .rd_out_port   (rd_out_port[k]),
      .rd_out_vc     (rd_out_vc[k]),
      .xb_valid      (src_valid[k]),
      .xb_out_port   (src_out_port[k]),
      .xb_head       (src_head[k]),
      .xb_tail       (src_tail[k]),
      .xb_vc         (src_vc[k]),
      .xb_word       (src_word[k]),
      .ev_flit       (ev_rx_flit[k]),
      .ev_drop       (ev_rx_drop[k])
    );

    rtr_tx_port #(
      .STAGE_ENTRIES (TX_STAGE_ENTRIES)
    ) u_tx_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .xb_valid          (out_valid[k]),
      .xb_head           (out_head[k]),
      .xb_tail           (out_tail[k]),
      .xb_vc             (out_vc[k]),
      .xb_word           (out_word[k]),
      .tx_flit           (tx_flit[k]),
      .tx_head           (tx_head[k]),
      .tx_tail           (tx_tail[k]),
      .tx_vc             (tx_vc[k]),
      .tx_valid          (tx_valid[k]),
      .tx_credit         (tx_credit[k]),
      .credit_return     (credit_return[k]),
      .cfg_idle_interval (cfg_idle_interval),
      .stage_full        (stage_full[k]),
      .stage_full_next   (stage_full_next[k]),
      .ev_flit           (ev_tx_flit[k]),
      .ev_corrected      (ev_tx_corrected[k]),
      .ev_uncorrectable  (ev_tx_uncorrectable[k])
    );
  end

  // Vault port
  rtr_vault_port u_vault_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .vault_in_flit   (vault_in_flit),
    .vault_in_head   (vault_in_head),
    .vault_in_tail   (vault_in_tail),
    .vault_in_class  (vault_in_class),
    .vault_in_valid  (vault_in_valid),
    .vault_in_ready  (vault_in_ready),
    .vault_out_flit  (vault_out_flit),
    .vault_out_head  (vault_out_head),
    .vault_out_tail  (vault_out_tail),
    .vault_out_class (vault_out_class),
    .vault_out_valid (vault_out_valid),
    .vault_out_ready (vault_out_ready),
    .cfg_cube_id     (cfg_cube_id),
    .cfg_route       (cfg_route),
    .cfg_dateline    (cfg_dateline),
    .desc_valid      (desc_valid[VAULT]),
    .desc_vc         (desc_vc[VAULT]),
    .desc_out_port   (desc_out_port[VAULT]),
    .desc_out_dl     (desc_out_dl[VAULT]),
    .desc_len        (desc_len[VAULT]),
    .rd_valid        (rd_valid[VAULT]),
    .rd_vc           (rd_vc[VAULT]),
    .rd_head         (rd_head[VAULT]),
    .rd_tail         (rd_tail[VAULT]),
    .rd_out_port     (rd_out_port[VAULT]),
    .rd_out_vc       (rd_out_vc[VAULT]),
    .xb_valid        (src_valid[VAULT]),
    .xb_out_port     (src_out_port[VAULT]),
    .xb_head         (src_head[VAULT]),
    .xb_tail         (src_tail[VAULT]),
    .xb_vc           (src_vc[VAULT]),
    .xb_word         (src_word[VAULT]),
    .ej_valid        (out_valid[VAULT]),
    .ej_head         (out_head[VAULT]),
    .ej_tail         (out_tail[VAULT]),
    .ej_vc           (out_vc[VAULT]),
    .ej_word         (out_word[VAULT]),
    .eject_pop       (eject_pop),
    .ev_in           (ev_vault_in),
    .ev_out          (ev_vault_out)
  );

  // Switch allocator
  rtr_switch_allocator u_switch_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_vc         (desc_vc),
    .desc_out_port   (desc_out_port),
    .desc_out_dl     (desc_out_dl),
    .desc_len        (desc_len),
    .credit_return   (credit_return),
    .eject_pop       (eject_pop),
    .stage_full      (stage_full),
    .stage_full_next (stage_full_next),
    .rd_valid        (rd_valid),
    .rd_vc           (rd_vc),
    .rd_ptr          (rd_ptr),
    .rd_head         (rd_head),
    .rd_tail         (rd_tail),
    .rd_out_port     (rd_out_port),
    .rd_out_vc       (rd_out_vc)
  );

  // Crossbar
  rtr_crossbar u_crossbar (
    .src_valid    (src_valid),
    .src_out_port (src_out_port),
    .src_head     (src_head),
    .src_tail     (src_tail),
    .src_vc       (src_vc),
    .src_word     (src_word),
    .out_valid    (out_valid),
    .out_head     (out_head),
    .out_tail     (out_tail),
    .out_vc       (out_vc),
    .out_word     (out_word)
  );

  // Counters and registers
  rtr_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ev_rx_flit          (ev_rx_flit),
    .ev_rx_drop          (ev_rx_drop),
    .ev_tx_flit          (ev_tx_flit),
    .ev_tx_corrected     (ev_tx_corrected),
    .ev_tx_uncorrectable (ev_tx_uncorrectable),
    .ev_vault_in         (ev_vault_in),
    .ev_vault_out        (ev_vault_out),
    .cnt_index           (cnt_index),
    .cnt_data            (cnt_data)
  );

  rtr_axi_regs u_axi_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .rst_n             (rst_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .cfg_cube_id       (cfg_cube_id),
    .cfg_route         (cfg_route),
    .cfg_dateline      (cfg_dateline),
    .cfg_idle_interval (cfg_idle_interval),
    .cnt_index         (cnt_index),
    .cnt_data          (cnt_data)
  );

endmodule
