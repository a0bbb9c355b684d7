// Event counters

module rtr_counters
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_LINKS-1:0] ev_rx_flit,
  input  logic [NUM_LINKS-1:0] ev_rx_drop,
  input  logic [NUM_LINKS-1:0] ev_tx_flit,
  input  logic [NUM_LINKS-1:0] ev_tx_corrected,
  input  logic [NUM_LINKS-1:0] ev_tx_uncorrectable,
  input  logic                 ev_vault_in,
  input  logic                 ev_vault_out,

  input  logic [4:0]           cnt_index,
  output logic [31:0]          cnt_data
);

  logic                                rst_n_q;
  logic [COUNTER_COUNT-1:0]            event_hit;
  logic [COUNTER_COUNT-1:0][31:0]      count;

  // Register the core reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Gather events by counter index
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    assign event_hit[CNT_RX_FLITS + k] = ev_rx_flit[k];
    assign event_hit[CNT_TX_FLITS + k] = ev_tx_flit[k];
    assign event_hit[CNT_TX_CORRECTED + k] = ev_tx_corrected[k];
    assign event_hit[CNT_TX_UNCORRECTABLE + k] = ev_tx_uncorrectable[k];
    assign event_hit[CNT_RX_DROPPED + k] = ev_rx_drop[k];
  end

  assign event_hit[CNT_VAULT_IN] = ev_vault_in;
  assign event_hit[CNT_VAULT_OUT] = ev_vault_out;

  // Count events
  // An event in the first cycle after reset is still counted, because the
  // local reset register releases the counters one cycle after the pin.
  for (genvar n = 0; n < COUNTER_COUNT; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        count[n] <= {31'd0, event_hit[n]};
      end else begin
        count[n] <= count[n] + {31'd0, event_hit[n]};
      end
    end
  end

  // Select the counter to read
  always_comb begin
    cnt_data = '0;
    for (int n = 0; n < COUNTER_COUNT; n++) begin
      if (cnt_index == n[4:0]) begin
        cnt_data = count[n];
      end
    end
  end

endmodule
