// Router top-level testbench

module gaillac_rtr_tb;
  import rtr_ref_pkg::*;

  localparam longint CYCLE_LIMIT = 40000;
  localparam int RESET_SETTLE = 2;
  localparam int PIN_LATENCY = 9;
  localparam int LATENCY_BOUND = 10;
  localparam int CREDIT_DELAY_LIMIT = 20;
  localparam int NEIGHBOUR_LAG = 200;
  localparam int STARVE_BOUND = 64;
  localparam int BURST_LATEST = 4;
  localparam int FAR_READY_DELAY = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    logic [255:0] data;
    logic head;
    logic tail;
    logic [1:0] vc;
  } raw_flit_t;

  typedef struct {
    bit enabled;
    int port_mask;
    int queue_mask;
    int length_mask;
    int eject_mask;
    int depth;
  } stream_t;

  typedef enum int {EXPECT_NONE, EXPECT_MODEL, EXPECT_VALUE} expect_mode_t;

  typedef struct {
    int tag;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    expect_mode_t mode;
    logic [31:0] expect_data;
    int ready_delay;
    int aw_delay;
    int w_delay;
  } axi_request_t;

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  logic clk = 1'b0;
  longint cycle = 0;
  longint watchdog_allowance = 0;
  int failures = 0;
  bit verbose = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design pins
  logic clk_div_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  // Leave scan_out unchecked, because the RTL ties it low and the final
  // netlist drives it from the last flop of each chain.
  logic [15:0] scan_out;

  logic [255:0] rx_flit [LINKS];
  logic rx_head [LINKS];
  logic rx_tail [LINKS];
  logic [1:0] rx_vc [LINKS];
  logic rx_valid [LINKS];
  logic [3:0] rx_credit [LINKS];
  logic rx_far_ready [LINKS];

  logic [255:0] tx_flit [LINKS];
  logic tx_head [LINKS];
  logic tx_tail [LINKS];
  logic [1:0] tx_vc [LINKS];
  logic tx_valid [LINKS];
  logic [3:0] tx_credit [LINKS];

  logic [287:0] vault_in_flit = '0;
  logic vault_in_head = 1'b0;
  logic vault_in_tail = 1'b0;
  logic vault_in_class = 1'b0;
  logic vault_in_valid = 1'b0;
  logic [1:0] vault_in_ready;
  logic [287:0] vault_out_flit;
  logic vault_out_head;
  logic vault_out_tail;
  logic vault_out_class;
  logic vault_out_valid;
  logic vault_out_ready = 1'b0;

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;

  initial begin
    for (int port = 0; port < LINKS; port++) begin
      rx_flit[port] = '0;
      rx_head[port] = 1'b0;
      rx_tail[port] = 1'b0;
      rx_vc[port] = '0;
      rx_valid[port] = 1'b0;
      rx_far_ready[port] = 1'b0;
      tx_credit[port] = '0;
    end
  end

  gaillac_rtr dut (
    .clk(clk),
    .clk_div_en(clk_div_en),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_flit(rx_flit[0]),
    .rx0_head(rx_head[0]),
    .rx0_tail(rx_tail[0]),
    .rx0_vc(rx_vc[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_credit(rx_credit[0]),
    .rx0_far_ready(rx_far_ready[0]),
    .rx1_flit(rx_flit[1]),
    .rx1_head(rx_head[1]),
    .rx1_tail(rx_tail[1]),
    .rx1_vc(rx_vc[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_credit(rx_credit[1]),
    .rx1_far_ready(rx_far_ready[1]),
    .rx2_flit(rx_flit[2]),
    .rx2_head(rx_head[2]),
    .rx2_tail(rx_tail[2]),
    .rx2_vc(rx_vc[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_credit(rx_credit[2]),
    .rx2_far_ready(rx_far_ready[2]),
    .rx3_flit(rx_flit[3]),
    .rx3_head(rx_head[3]),
    .rx3_tail(rx_tail[3]),
    .rx3_vc(rx_vc[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_credit(rx_credit[3]),
    .rx3_far_ready(rx_far_ready[3]),
    .tx0_flit(tx_flit[0]),
    .tx0_head(tx_head[0]),
    .tx0_tail(tx_tail[0]),
    .tx0_vc(tx_vc[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_credit(tx_credit[0]),
    .tx1_flit(tx_flit[1]),
    .tx1_head(tx_head[1]),
    .tx1_tail(tx_tail[1]),
    .tx1_vc(tx_vc[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_credit(tx_credit[1]),
    .tx2_flit(tx_flit[2]),
    .tx2_head(tx_head[2]),
    .tx2_tail(tx_tail[2]),
    .tx2_vc(tx_vc[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_credit(tx_credit[2]),
    .tx3_flit(tx_flit[3]),
    .tx3_head(tx_head[3]),
    .tx3_tail(tx_tail[3]),
    .tx3_vc(tx_vc[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_credit(tx_credit[3]),
    .vault_in_flit(vault_in_flit),
    .vault_in_head(vault_in_head),
    .vault_in_tail(vault_in_tail),
    .vault_in_class(vault_in_class),
    .vault_in_valid(vault_in_valid),
    .vault_in_ready(vault_in_ready),
    .vault_out_flit(vault_out_flit),
    .vault_out_head(vault_out_head),
    .vault_out_tail(vault_out_tail),
    .vault_out_class(vault_out_class),
    .vault_out_valid(vault_out_valid),
    .vault_out_ready(vault_out_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Reference state
  rtr_scoreboard scoreboard = new();
  rtr_link_credits sender [LINKS];
  rtr_far_end far_end [LINKS];
  longint expect_count [COUNTERS];
  logic [31:0] reg_value [4];
  int next_id = 1;

  // Receive link senders
  rtr_packet rx_pending [LINKS][VCS][$];
  rtr_packet rx_current [LINKS];
  int rx_index [LINKS];
  int rx_vc_pointer [LINKS];
  int rx_rate [LINKS];
  raw_flit_t rx_raw [LINKS][$];
  bit rx_free_head [LINKS];
  bit rx_waiting [LINKS];
  bit scramble_framing = 1'b0;
  int rx_remaining [LINKS];
  int blocked_cycles [SOURCES];
  stream_t rx_stream [LINKS];

  // Vault sender and receiver
  rtr_packet vault_pending [2][$];
  int vault_index [2];
  int vault_class_pointer = 0;
  int vault_rate = 100;
  int vault_out_rate = 100;
  int vault_out_allowance = 0;
  bit vault_first_cycle = 1'b0;
  bit vault_reset_offer = 1'b0;
  bit vault_offer_again = 1'b0;
  bit vault_real_offer = 1'b0;
  bit vault_refused [2];
  logic [1:0] ready_at_fall = 2'b00;
  int offers_in_reset = 0;
  stream_t vault_stream;
  rtr_packet eject_current;
  int eject_index;
  bit eject_waiting = 1'b0;
  logic [292:0] eject_offer;

  // Transmit link monitors
  rtr_packet tx_current [LINKS];
  int tx_index [LINKS];
  longint window_start = -1;
  longint window_end = -1;
  longint busy_cycles [LINKS];
  longint eject_cycles = 0;
  int run_length [LINKS];
  int run_max [LINKS];
  int run_min [LINKS];
  int idle_cycles [LINKS];
  int max_latency = 0;
  int min_latency = 1000;
  int max_vault_latency = 0;
  int max_eject_latency = 0;
  bit exact_latency = 1'b0;
  longint credit_due [LINKS][VCS][$];
  bit exact_credit_timing = 1'b0;
  longint accepted_cycle [LINKS][VCS][$];
  int credits_back [LINKS][VCS];
  int last_source [LINKS];
  int last_length [LINKS];
  bit transition_seen [LINKS][2][6][6];
  int same_source_pairs [LINKS];
  longint first_flit [LINKS];
  longint last_flit [LINKS];
  longint vc_flits [LINKS][VCS];
  longint vault_flits [LINKS];
  int grants_between [LINKS][SOURCES];
  int most_between [LINKS][SOURCES];
  bit pin_logging = 1'b0;
  longint pin_log_start;
  logic [1:0] pin_log [LINKS][$];

  // Reset tracking
  int core_reset_left = 0;
  int axi_reset_left = 0;
  int low_cycles = 0;
  longint release_cycle = -1;
  int burst_count [LINKS];
  longint burst_start [LINKS];
  bit far_end_hold_burst [LINKS];
  longint axi_release_edge = -1;
  int axi_low_edges = 0;
  int neighbour_lag = 0;
  bit neighbour_down [LINKS];
  bit neighbour_whole [LINKS];
  int neighbour_left [LINKS];
  int neighbour_request [LINKS];
  longint ready_since [LINKS] = '{default: -1};
  longint not_ready_since [LINKS] = '{default: -1};
  int lost_credits [LINKS][VCS];
  int held_at_reset [LINKS][VCS];
  int returned_since_ready [LINKS][VCS];
  int latest_after_fall = -1;
  int earliest_after_rise = 1 << 30;
  int latest_after_rise = -1;
  bit first_after_rise [LINKS];
  logic [FAR_READY_DELAY-1:0] far_ready_past [LINKS];
  rtr_packet watch_packet;
  longint watch_cycle = -1;
  int starve_cases = 0;
  longint flits_at_watch [VCS];
  int source_heads [LINKS][SOURCES];
  longint source_head_cycle [LINKS][SOURCES];
  longint flits_at_head [LINKS][SOURCES][VCS];

  // AXI master
  // Each channel offers its own queue's front, so a write's address and data
  // can go apart and a second request can be offered while one is held.
  axi_request_t axi_write_q [$];
  axi_request_t axi_data_q [$];
  axi_request_t axi_read_q [$];
  axi_request_t write_order [$];
  axi_request_t write_request;
  axi_request_t read_request;
  int aw_wait = -1;
  int w_wait = -1;
  int ar_wait = -1;
  int b_wait = 0;
  int r_wait = 0;
  int bready_force = -1;
  int rready_force = -1;
  localparam int AXI_TAGS = 1024;
  bit axi_done [AXI_TAGS];
  bit axi_dropped [AXI_TAGS];
  longint axi_accept_cycle [AXI_TAGS];
  longint axi_aw_cycle [AXI_TAGS];
  longint axi_w_cycle [AXI_TAGS];
  longint axi_done_cycle [AXI_TAGS];
  int next_tag = 1;
  bit axi_poke = 1'b0;
  bit axi_glitch = 1'b0;
  int glitch_checks = 0;

  // AXI slave as the interface describes it
  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  logic [11:0] held_addr;
  logic [31:0] held_data;
  logic [3:0] held_strb;
  logic [1:0] expect_bresp;
  logic [1:0] expect_rresp;
  logic [31:0] expect_rdata;
  bit check_rdata;
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  bit read_held = 1'b0;
  bit core_up_at_edge = 1'b0;
  bit core_up_before = 1'b0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] last_bresp;
  logic [33:0] last_r;

  // Report a failed check
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (failures >= 8) begin
      $display("BENCH FAIL %s stopped after %0d failed checks", test_name, failures);
      $finish;
    end
  endfunction

  // Configuration views
  function automatic logic [2:0] cube_id();
    return reg_value[0][2:0];
  endfunction

  function automatic logic [15:0] route_table();
    return reg_value[1][15:0];
  endfunction

  function automatic logic [3:0] dateline();
    return reg_value[2][3:0];
  endfunction

  function automatic logic [2:0] dest_for(int port);
    logic [2:0] options [$];
    if (port == VAULT) return cube_id();
    for (int dest = 0; dest < 8; dest++) begin
      if (route_port(3'(dest), cube_id(), route_table()) == port) options.push_back(3'(dest));
    end
    if (options.size() == 0) begin
      fail($sformatf("no destination routes to port %0d", port));
      return 3'd0;
    end
    return options[$urandom_range(options.size() - 1)];
  endfunction

  // Build a packet with the current configuration
  function automatic rtr_packet make_packet(int source, int queue, int port, int length);
    rtr_packet packet;
    logic [2:0] dest;
    dest = dest_for(port);
    packet = new(next_id, source, queue, dest, length);
    next_id++;
    return packet;
  endfunction

  function automatic void queue_packet(rtr_packet packet);
    if (packet.source == VAULT) vault_pending[packet.input_queue].push_back(packet);
    else rx_pending[packet.source][packet.input_queue].push_back(packet);
  endfunction

  function automatic void send(int source, int queue, int port, int length);
    queue_packet(make_packet(source, queue, port, length));
  endfunction

  function automatic int pick(int mask, int limit);
    int options [$];
    for (int index = 0; index < limit; index++) begin
      if (mask[index]) options.push_back(index);
    end
    return options[$urandom_range(options.size() - 1)];
  endfunction

  // Keep the streams topped up
  function automatic void feed_streams();
    int out_port;
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        while (rx_stream[port].enabled && rx_stream[port].queue_mask[vc] &&
               rx_pending[port][vc].size() < rx_stream[port].depth) begin
          out_port = rx_stream[port].eject_mask[vc] ? VAULT : pick(rx_stream[port].port_mask, OUTPUTS);
          send(port, vc, out_port, pick(rx_stream[port].length_mask, 6));
        end
      end
    end
    for (int packet_class = 0; packet_class < 2; packet_class++) begin
      while (vault_stream.enabled && vault_stream.queue_mask[packet_class] &&
             vault_pending[packet_class].size() < vault_stream.depth) begin
        send(VAULT, packet_class, pick(vault_stream.port_mask, OUTPUTS), pick(vault_stream.length_mask, 6));
      end
    end
  endfunction

  function automatic stream_t stream(int port_mask, int queue_mask, int length_mask, int depth);
    stream_t result;
    result.enabled = 1'b1;
    result.port_mask = port_mask;
    result.queue_mask = queue_mask;
    result.length_mask = length_mask;
    result.eject_mask = 0;
    result.depth = depth;
    return result;
  endfunction

  function automatic void stop_streams();
    for (int port = 0; port < LINKS; port++) rx_stream[port].enabled = 1'b0;
    vault_stream.enabled = 1'b0;
  endfunction

  // Reset one neighbour's transmitter alone, between two packets
  // Its receive side for tx<k> stays up, because the router has no input that
  // would clear its own transmit credit counters.
  function automatic void enter_reset(int port);
    neighbour_down[port] = 1'b1;
    neighbour_whole[port] = 1'b0;
    neighbour_left[port] = neighbour_request[port] - 1;
    neighbour_request[port] = 0;
    for (int vc = 0; vc < VCS; vc++) held_at_reset[port][vc] = sender[port].credits[vc];
    sender[port].clear();
    if (verbose) $display("cycle %0d: rx%0d neighbour enters reset", cycle, port);
  endfunction

  // The neighbour leaves reset and its receive side announces its free slots
  function automatic void leave_reset(int port);
    neighbour_down[port] = 1'b0;
    if (neighbour_whole[port]) begin
      for (int vc = 0; vc < VCS; vc++) far_end[port].owed[vc] = VC_CREDITS;
    end
    if (verbose) $display("cycle %0d: rx%0d neighbour leaves reset", cycle, port);
  endfunction

  // Apply the requested resets
  function automatic void drive_resets();
    logic was_low = !rst_n;
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Reset the neighbours with the links
    if (!rst_n && !was_low) begin
      for (int port = 0; port < LINKS; port++) begin
        sender[port].clear();
        rx_current[port] = null;
        far_end[port].clear();
      end
      // A vault that offers on through the reset decides at its end instead
      if (!vault_reset_offer) begin
        for (int packet_class = 0; packet_class < 2; packet_class++) begin
          if (vault_index[packet_class] != 0) void'(vault_pending[packet_class].pop_front());
          vault_index[packet_class] = 0;
        end
      end
    end

    // Give up or restart each vault packet that the reset cut or refused
    if (rst_n && was_low && vault_reset_offer) begin
      for (int packet_class = 0; packet_class < 2; packet_class++) begin
        if (vault_pending[packet_class].size() != 0 && !vault_offer_again &&
            (vault_index[packet_class] != 0 || vault_refused[packet_class])) begin
          void'(vault_pending[packet_class].pop_front());
        end
        vault_index[packet_class] = 0;
        vault_refused[packet_class] = 1'b0;
      end
    end

    // Hold each neighbour in reset with the router and for its lag after it
    for (int port = 0; port < LINKS; port++) begin
      if (!rst_n) begin
        neighbour_down[port] = 1'b1;
        neighbour_whole[port] = 1'b1;
        neighbour_left[port] = neighbour_lag;
        neighbour_request[port] = 0;
      end else if (neighbour_down[port]) begin
        if (neighbour_left[port] > 0) neighbour_left[port]--;
        else leave_reset(port);
      end else if (neighbour_request[port] > 0 && rx_current[port] == null && rx_raw[port].size() == 0) begin
        enter_reset(port);
      end
      rx_far_ready[port] = !neighbour_down[port];
    end
    if (rst_n && !was_low) neighbour_lag = 0;

    if (!clk_div_en) begin
      if (axi_reset_left > 0) begin
        if (axi_rst_n) drop_transfers();
        axi_rst_n = 1'b0;
        axi_reset_left--;
      end else begin
        axi_rst_n = 1'b1;
      end
    end
  endfunction

  function automatic bit in_window();
    return window_start >= 0 && cycle >= window_start && cycle < window_end;
  endfunction

  // Drive the receive links
  function automatic void drive_receive();
    for (int port = 0; port < LINKS; port++) begin
      rtr_packet packet;
      rx_valid[port] = 1'b0;
      rx_head[port] = 1'b0;
      rx_tail[port] = 1'b0;
      rx_flit[port] = {8{$urandom()}};

      // Raw flits go first, between packets
      if (rx_current[port] == null && rx_raw[port].size() != 0) begin
        raw_flit_t raw = rx_raw[port].pop_front();
        rx_valid[port] = 1'b1;
        rx_flit[port] = raw.data;
        rx_head[port] = raw.head;
        rx_tail[port] = raw.tail;
        rx_vc[port] = raw.vc;
        continue;
      end
      if (!rst_n || neighbour_down[port]) continue;

      // Start a packet on a VC with credit for all of it
      if (rx_current[port] == null && $urandom_range(99) < rx_rate[port]) begin
        bit waiting = 1'b0;
        for (int offset = 0; offset < VCS; offset++) begin
          int vc = (rx_vc_pointer[port] + offset) % VCS;
          if (rx_pending[port][vc].size() == 0) continue;
          packet = rx_pending[port][vc][0];
          waiting = 1'b1;
          if (!rx_free_head[port] && !sender[port].can_send(vc, packet.length)) continue;
          void'(rx_pending[port][vc].pop_front());
          rx_free_head[port] = 1'b0;
          sender[port].take(vc, packet.length);
          rx_vc_pointer[port] = (vc + 1) % VCS;
          rx_current[port] = packet;
          rx_index[port] = 0;
          packet.route(cube_id(), route_table(), dateline());
          scoreboard.push(packet);
          if (verbose) $display("cycle %0d: rx%0d sends %s", cycle, port, packet.describe());
          break;
        end
        if (rx_current[port] == null && waiting && in_window()) blocked_cycles[port]++;
      end

      if (rx_current[port] != null) begin
        packet = rx_current[port];
        rx_valid[port] = 1'b1;
        rx_flit[port] = packet.data[rx_index[port]];
        rx_head[port] = rx_index[port] == 0;
        rx_tail[port] = rx_index[port] == packet.length - 1;
        if (scramble_framing && !rx_waiting[port]) begin
          rx_head[port] = 1'($urandom());
          rx_tail[port] = 1'($urandom());
        end
        rx_vc[port] = 2'(packet.input_queue);
        packet.sent_cycle[rx_index[port]] = cycle;
        rx_index[port]++;
        if (rx_index[port] == packet.length) rx_current[port] = null;
      end
    end
  endfunction

  // Offer vault flits, a class only while its ready is high
  // In reset the vault offers garbage, or its next flits when the test asks.
  function automatic void drive_vault_in();
    vault_in_valid = 1'b0;
    vault_in_head = 1'b0;
    vault_in_tail = 1'b0;
    vault_in_flit = {9{$urandom()}};
    vault_real_offer = 1'b0;
    if (!rst_n) begin
      vault_in_valid = 1'b1;
      if (!vault_reset_offer) return;
    end else if ($urandom_range(99) >= vault_rate) begin
      return;
    end
    for (int offset = 0; offset < 2; offset++) begin
      int packet_class = (vault_class_pointer + offset) % 2;
      rtr_packet packet;
      if (vault_pending[packet_class].size() == 0) continue;
      if (rst_n && !vault_in_ready[packet_class] && !vault_first_cycle) begin
        if (in_window()) blocked_cycles[VAULT]++;
        continue;
      end
      packet = vault_pending[packet_class][0];
      vault_in_valid = 1'b1;
      vault_real_offer = 1'b1;
      if (!rst_n) vault_refused[packet_class] = 1'b1;
      vault_in_class = 1'(packet_class);
      vault_in_head = vault_index[packet_class] == 0;
      vault_in_tail = vault_index[packet_class] == packet.length - 1;
      vault_in_flit = {packet.check[vault_index[packet_class]], packet.data[vault_index[packet_class]]};
      vault_class_pointer = (packet_class + 1) % 2;
      break;
    end
    vault_first_cycle = 1'b0;
  endfunction

  function automatic void drive_far_ends();
    for (int port = 0; port < LINKS; port++) begin
      if (!rst_n) tx_credit[port] = 4'b1111;
      else tx_credit[port] = far_end[port].next_bits(cycle);
    end
  endfunction

  // Give up every transfer that the AXI reset cuts
  // Requests with nothing transferred yet stay queued and are offered again
  // after the reset.
  function automatic void drop_transfers();
    axi_request_t kept [$];
    if (write_pending) begin
      axi_done[write_request.tag] = 1'b1;
      axi_dropped[write_request.tag] = 1'b1;
    end
    if (read_pending) begin
      axi_done[read_request.tag] = 1'b1;
      axi_dropped[read_request.tag] = 1'b1;
    end
    foreach (write_order[index]) begin
      int tag = write_order[index].tag;
      if (axi_aw_cycle[tag] < 0 && axi_w_cycle[tag] < 0) begin
        kept.push_back(write_order[index]);
      end else begin
        axi_done[tag] = 1'b1;
        axi_dropped[tag] = 1'b1;
      end
    end
    write_order = kept;
    axi_write_q = axi_write_q.find(request) with (axi_w_cycle[request.tag] < 0);
    axi_data_q = axi_data_q.find(request) with (axi_aw_cycle[request.tag] < 0);
    aw_wait = -1;
    w_wait = -1;
    ar_wait = -1;
  endfunction

  // Count down a channel's delay, then offer its front
  function automatic bit channel_offer(int size, int delay, inout int wait_left);
    if (size == 0) return 1'b0;
    if (wait_left < 0) wait_left = delay;
    if (wait_left > 0) begin
      wait_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Drive the AXI master at the start of each AXI cycle
  function automatic void drive_axi();
    // Offer a TX_IDLE write in reset, which must not take effect
    if (!axi_rst_n) begin
      axi_awvalid = axi_poke;
      axi_wvalid = axi_poke;
      axi_awaddr = 12'h00C;
      axi_wdata = 32'h0000_5A5A;
      axi_wstrb = 4'hF;
      axi_arvalid = axi_poke;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      return;
    end

    // Write address and data
    axi_awvalid = channel_offer(axi_write_q.size(), axi_write_q.size() != 0 ? axi_write_q[0].aw_delay : 0, aw_wait);
    axi_awaddr = axi_awvalid ? axi_write_q[0].addr : 12'($urandom());
    axi_wvalid = channel_offer(axi_data_q.size(), axi_data_q.size() != 0 ? axi_data_q[0].w_delay : 0, w_wait);
    axi_wdata = axi_wvalid ? axi_data_q[0].data : $urandom();
    axi_wstrb = axi_wvalid ? axi_data_q[0].strb : 4'($urandom());

    // Write response
    if (bready_force >= 0) axi_bready = bready_force != 0;
    else axi_bready = write_pending && b_wait == 0;
    if (write_pending && b_wait > 0) b_wait--;

    // Read address and response
    axi_arvalid = channel_offer(axi_read_q.size(), axi_read_q.size() != 0 ? axi_read_q[0].aw_delay : 0, ar_wait);
    axi_araddr = axi_arvalid ? axi_read_q[0].addr : 12'($urandom());
    if (rready_force >= 0) axi_rready = rready_force != 0;
    else axi_rready = read_pending && r_wait == 0;
    if (read_pending && r_wait > 0) r_wait--;
  endfunction

  // Drive every input for the coming cycle
  function automatic void drive_cycle();
    clk_div_en = 1'(cycle & 1);
    drive_resets();
    feed_streams();
    drive_receive();
    drive_vault_in();
    vault_out_ready = $urandom_range(99) < vault_out_rate || vault_out_allowance > 0;
    drive_far_ends();
    if (!clk_div_en) drive_axi();
  endfunction

  // Drive inputs half a cycle before the edge that samples them
  event driven;

  always @(negedge clk) begin
    drive_cycle();
    -> driven;
  end

  // Let the test sequence change settings only after the cycle's drive
  task automatic step();
    @(driven);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // AXI outputs hold from one AXI edge to the next
  // With axi_glitch set, every master input is inverted for an eighth of a
  // core cycle before the AXI edge and put back, so an output that follows
  // an input within the cycle shows.
  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid};
  endfunction

  function automatic void check_axi_hold(logic [40:0] expected, string moment);
    if (axi_outputs() !== expected) begin
      fail($sformatf("AXI outputs moved between AXI edges %s: aw %b w %b b %b/%b ar %b r %b/%b, were %b %b %b/%b %b %b/%b",
                     moment, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                     expected[40], expected[39], expected[36], expected[38:37], expected[35], expected[0],
                     expected[2:1]));
    end
  endfunction

  initial begin
    logic [40:0] start;
    bit started = 1'b0;
    logic [11:0] awaddr;
    logic [31:0] wdata;
    logic [11:0] araddr;
    forever begin
      @(driven);
      #(period_ns / 8.0);
      if (!clk_div_en) begin
        start = axi_outputs();
        started = 1'b1;
      end else if (started) begin
        check_axi_hold(start, "at the core edge inside the AXI cycle");
        if (axi_glitch && axi_rst_n) begin
          awaddr = axi_awaddr;
          wdata = axi_wdata;
          araddr = axi_araddr;
          {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = ~{axi_awvalid, axi_wvalid, axi_arvalid,
                                                                            axi_bready, axi_rready};
          axi_awaddr = ~awaddr;
          axi_wdata = ~wdata;
          axi_araddr = ~araddr;
          #(period_ns / 8.0);
          check_axi_hold(start, "while the master's valids were inverted");
          {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = ~{axi_awvalid, axi_wvalid, axi_arvalid,
                                                                            axi_bready, axi_rready};
          axi_awaddr = awaddr;
          axi_wdata = wdata;
          axi_araddr = araddr;
          #(period_ns / 8.0);
          check_axi_hold(start, "after the master's valids were put back");
          glitch_checks++;
        end
      end
    end
  end

  // Register map helpers
  function automatic int register_kind(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    if (word <= 12'h00C) return 0;
    if (word >= 12'h100 && word <= 12'h154) return 1;
    return 2;
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'h0000_0007;
      1: return 32'h0000_FFFF;
      2: return 32'h0000_000F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    case (register_kind(addr))
      0: return reg_value[addr[3:2]];
      1: return 32'(expect_count[(addr - 12'h100) >> 2]);
      default: return 32'h0;
    endcase
  endfunction

  // Write a register of the model, as a performed write does
  function automatic logic [1:0] model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int index = int'(addr[3:2]);
    if (register_kind(addr) != 0) return SLVERR;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) reg_value[index][8*lane +: 8] = data[8*lane +: 8];
    end
    reg_value[index] &= register_mask(index);
    return OKAY;
  endfunction

  // Check the AXI port at each AXI edge
  function automatic void monitor_axi();
    bit address_taken;
    bit data_taken;
    bit response_free;
    core_up_before = core_up_at_edge;
    core_up_at_edge = rst_n;
    if (!axi_rst_n) begin
      axi_low_edges++;
      if (axi_bvalid || axi_rvalid) begin
        fail($sformatf("AXI response valid while axi_rst_n is low (b %b r %b)", axi_bvalid, axi_rvalid));
      end
      if (axi_low_edges > 1 && (axi_arready !== 1'b1 || axi_awready !== 1'b1 || axi_wready !== 1'b1 ||
                                axi_bresp !== 2'b00 || axi_rresp !== 2'b00)) begin
        fail($sformatf("AXI reset: readies or responses wrong from its second AXI cycle (aw %b w %b ar %b bresp %b rresp %b)",
                       axi_awready, axi_wready, axi_arready, axi_bresp, axi_rresp));
      end
      aw_held = 1'b0;
      w_held = 1'b0;
      write_pending = 1'b0;
      read_pending = 1'b0;
      read_held = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      if (!rst_n) begin
        for (int index = 0; index < 4; index++) reg_value[index] = '0;
      end
      return;
    end
    if (axi_low_edges != 0) axi_release_edge = cycle;
    axi_low_edges = 0;

    // Write handshake rules
    if (axi_awready !== !aw_held) fail($sformatf("awready %b while a write address held is %b", axi_awready, aw_held));
    if (axi_wready !== !w_held) fail($sformatf("wready %b while write data held is %b", axi_wready, w_held));
    if (axi_bvalid !== write_pending) fail($sformatf("bvalid %b while a write response pending is %b", axi_bvalid, write_pending));
    if (b_stalled && axi_bvalid && axi_bresp !== last_bresp) fail("bresp changed while bvalid waited for bready");

    // Read handshake rules
    if (axi_arready !== !read_pending) fail($sformatf("arready %b while a read response pending is %b", axi_arready, read_pending));
    if (read_held && !rst_n && axi_rvalid) fail("counter read answered while rst_n is low");
    if (read_held && rst_n && release_cycle >= 0 && cycle > release_cycle + 6 && !axi_rvalid) begin
      fail("held counter read not answered within three AXI cycles of the core reset's end");
    end
    if (!read_held && axi_rvalid !== read_pending) fail($sformatf("rvalid %b while a read response pending is %b", axi_rvalid, read_pending));
    if (r_stalled && axi_rvalid && {axi_rresp, axi_rdata} !== last_r) fail("read response changed while rvalid waited for rready");

    // Responses
    response_free = !write_pending || axi_bready;
    b_stalled = axi_bvalid && !axi_bready;
    last_bresp = axi_bresp;
    if (axi_bvalid && axi_bready && write_pending) begin
      if (axi_bresp !== expect_bresp) begin
        fail($sformatf("write to 0x%03h: bresp %b, expected %b", write_request.addr, axi_bresp, expect_bresp));
      end
      write_pending = 1'b0;
      axi_done[write_request.tag] = 1'b1;
      axi_done_cycle[write_request.tag] = cycle;
    end
    r_stalled = axi_rvalid && !axi_rready;
    last_r = {axi_rresp, axi_rdata};
    if (axi_rvalid && axi_rready && read_pending) begin
      if (axi_rresp !== expect_rresp) begin
        fail($sformatf("read of 0x%03h: rresp %b, expected %b", read_request.addr, axi_rresp, expect_rresp));
      end
      if (check_rdata && axi_rdata !== expect_rdata) begin
        fail($sformatf("read of 0x%03h: rdata 0x%08h, expected 0x%08h", read_request.addr, axi_rdata, expect_rdata));
      end
      read_pending = 1'b0;
      read_held = 1'b0;
      axi_done[read_request.tag] = 1'b1;
      axi_done_cycle[read_request.tag] = cycle;
    end

    // Read accepted: the value is taken before a write performed at the same edge
    if (axi_arvalid && axi_arready) begin
      if (axi_read_q.size() == 0) begin
        fail("read address taken while the master offered none");
      end else begin
        read_request = axi_read_q.pop_front();
        ar_wait = -1;
        read_pending = 1'b1;
        r_wait = read_request.ready_delay;
        axi_accept_cycle[read_request.tag] = cycle;
        expect_rresp = register_kind(read_request.addr) == 2 ? SLVERR : OKAY;
        check_rdata = read_request.mode != EXPECT_NONE;
        expect_rdata = read_request.mode == EXPECT_VALUE ? read_request.expect_data : model_read(read_request.addr);
        // A counter read is held while rst_n is low and at the first AXI edge after it rises
        read_held = register_kind(read_request.addr) == 1 && !(rst_n && core_up_before);
      end
    end

    // Write address and data beats, each taken on its own handshake
    address_taken = axi_awvalid && axi_awready;
    data_taken = axi_wvalid && axi_wready;
    if (address_taken) begin
      if (axi_write_q.size() == 0) begin
        fail("write address taken while the master offered none");
      end else begin
        axi_aw_cycle[axi_write_q.pop_front().tag] = cycle;
        aw_wait = -1;
      end
      if (aw_held) fail("write address taken while another is held");
      held_addr = axi_awaddr;
    end
    if (data_taken) begin
      if (axi_data_q.size() == 0) begin
        fail("write data taken while the master offered none");
      end else begin
        axi_w_cycle[axi_data_q.pop_front().tag] = cycle;
        w_wait = -1;
      end
      if (w_held) fail("write data taken while other data is held");
      held_data = axi_wdata;
      held_strb = axi_wstrb;
    end
    aw_held = aw_held || address_taken;
    w_held = w_held || data_taken;

    // Write performed once address and data are in and no response waits
    if (aw_held && w_held && response_free) begin
      if (write_order.size() == 0) begin
        fail("write performed with no write outstanding");
      end else begin
        write_request = write_order.pop_front();
        if (held_addr !== write_request.addr || held_data !== write_request.data || held_strb !== write_request.strb) begin
          fail($sformatf("bench paired address 0x%03h with data 0x%08h, expected 0x%03h and 0x%08h", held_addr,
                         held_data, write_request.addr, write_request.data));
        end
        axi_accept_cycle[write_request.tag] = cycle;
        b_wait = write_request.ready_delay;
      end
      expect_bresp = model_write(held_addr, held_data, held_strb);
      write_pending = 1'b1;
      aw_held = 1'b0;
      w_held = 1'b0;
    end
  endfunction

  // Check the receive links and their credits
  function automatic void monitor_receive();
    for (int port = 0; port < LINKS; port++) begin

      // Track far_ready as the router samples it
      if (rx_far_ready[port]) begin
        if (ready_since[port] < 0) begin
          ready_since[port] = cycle;
          first_after_rise[port] = 1'b1;
          for (int vc = 0; vc < VCS; vc++) returned_since_ready[port][vc] = 0;
        end
        not_ready_since[port] = -1;
      end else begin
        if (not_ready_since[port] < 0) not_ready_since[port] = cycle;
        ready_since[port] = -1;
      end

      // A credit needs far_ready high two cycles before
      if (rst_n && rx_credit[port] != 0 && !far_ready_past[port][FAR_READY_DELAY-1]) begin
        fail($sformatf("rx%0d_credit %b while rx%0d_far_ready was low %0d cycles before", port, rx_credit[port], port,
                       FAR_READY_DELAY));
      end
      far_ready_past[port] = {far_ready_past[port][FAR_READY_DELAY-2:0], rx_far_ready[port]};

      // The credits of a neighbour's new session start again at its free slots
      if (rst_n && not_ready_since[port] == cycle) begin
        for (int vc = 0; vc < VCS; vc++) begin
          accepted_cycle[port][vc].delete();
          credit_due[port][vc].delete();
          credits_back[port][vc] = 0;
        end
      end

      if (!rst_n) begin
        if (low_cycles > RESET_SETTLE && rx_credit[port] != 0) begin
          fail($sformatf("rx%0d_credit %b while rst_n is low", port, rx_credit[port]));
        end
        rx_waiting[port] = 1'b1;
        rx_remaining[port] = 0;
        burst_count[port] = 0;
        burst_start[port] = -1;
        for (int vc = 0; vc < VCS; vc++) begin
          accepted_cycle[port][vc].delete();
          credits_back[port][vc] = 0;
        end
        continue;
      end

      // Flits accepted or dropped
      if (rx_valid[port]) begin
        if (rx_waiting[port] && !rx_head[port]) begin
          expect_count[RX_DROPPED + port]++;
        end else begin
          expect_count[RX_FLITS + port]++;
          accepted_cycle[port][rx_vc[port]].push_back(cycle);
          if (rx_remaining[port] <= 0) rx_remaining[port] = int'(rx_flit[port][6:4]);
          rx_remaining[port]--;
          rx_waiting[port] = 1'b0;
        end
      end

      // Credit burst once the router and its neighbour are both out of reset
      if (burst_count[port] < VC_CREDITS && rx_far_ready[port]) begin
        if (rx_credit[port] == 4'b1111) begin
          if (burst_start[port] < 0) begin
            burst_start[port] = cycle;
            if (cycle > ready_since[port] + BURST_LATEST) begin
              fail($sformatf("rx%0d credit burst starts %0d cycles after reset and far_ready", port, cycle - ready_since[port]));
            end
          end
          burst_count[port]++;
        end else if (burst_start[port] >= 0) begin
          fail($sformatf("rx%0d credit burst broken after %0d cycles (%b)", port, burst_count[port], rx_credit[port]));
          burst_count[port] = VC_CREDITS;
        end else if (rx_credit[port] != 0) begin
          fail($sformatf("rx%0d_credit %b before the reset burst", port, rx_credit[port]));
        end else if (cycle >= ready_since[port] + BURST_LATEST) begin
          fail($sformatf("rx%0d credit burst missing %0d cycles after reset and far_ready", port, BURST_LATEST));
          burst_count[port] = VC_CREDITS;
        end
      end

      // Credits returned to the sender
      for (int vc = 0; vc < VCS; vc++) begin
        if (!rx_credit[port][vc]) continue;

        // A neighbour in reset ignores the credit
        if (!rx_far_ready[port]) begin
          int low_for = int'(cycle - not_ready_since[port]);
          if (low_for > latest_after_fall) latest_after_fall = low_for;
          lost_credits[port][vc]++;
          continue;
        end
        if (first_after_rise[port]) begin
          int high_for = int'(cycle - ready_since[port]);
          if (high_for < earliest_after_rise) earliest_after_rise = high_for;
          if (high_for > latest_after_rise) latest_after_rise = high_for;
          first_after_rise[port] = 1'b0;
        end
        returned_since_ready[port][vc]++;
        if (!sender[port].give(vc)) fail($sformatf("rx%0d returns a credit of VC %0d beyond its 32 slots", port, vc));

        // Past the start-up credits, each credit needs a flit taken at least 6 cycles before
        credits_back[port][vc]++;
        if (credits_back[port][vc] > VC_CREDITS) begin
          if (accepted_cycle[port][vc].size() == 0 || accepted_cycle[port][vc][0] > cycle - 6) begin
            fail($sformatf("rx%0d returns a credit of VC %0d less than 6 cycles after a flit", port, vc));
          end else begin
            void'(accepted_cycle[port][vc].pop_front());
          end
        end
        if (exact_credit_timing) begin
          if (credit_due[port][vc].size() == 0) fail($sformatf("rx%0d credit of VC %0d with no flit waiting", port, vc));
          else begin
            longint due = credit_due[port][vc].pop_front();
            if (due != cycle) fail($sformatf("rx%0d credit of VC %0d in cycle %0d, expected %0d", port, vc, cycle, due));
          end
        end
      end
      if (exact_credit_timing && rx_valid[port]) credit_due[port][rx_vc[port]].push_back(cycle + 6);
    end
  endfunction

  // Check one transmit link against the scoreboard
  function automatic void monitor_transmit(int port);
    rtr_packet packet;
    int latency;
    int found;
    if (!rst_n) begin
      if (low_cycles > RESET_SETTLE && tx_valid[port]) fail($sformatf("tx%0d_valid while rst_n is low", port));
      return;
    end
    far_end[port].record(tx_credit[port], cycle);
    if (pin_logging) pin_log[port].push_back({tx_valid[port], tx_head[port]});
    far_end[port].age(cycle);

    // Idle runs and load
    if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
      if (tx_valid[port]) begin
        busy_cycles[port]++;
        run_length[port]++;
      end else begin
        if (verbose) $display("cycle %0d: tx%0d idle after a run of %0d", cycle, port, run_length[port]);
        if (run_length[port] > 0 && cycle > window_start + run_length[port]) begin
          if (run_length[port] < run_min[port]) run_min[port] = run_length[port];
        end
        if (run_length[port] > run_max[port]) run_max[port] = run_length[port];
        run_length[port] = 0;
        idle_cycles[port]++;
      end
    end

    if (!tx_valid[port]) begin
      if (tx_current[port] != null) begin
        fail($sformatf("tx%0d gap inside %s after flit %0d", port, tx_current[port].describe(), tx_index[port]));
        tx_current[port] = null;
      end
      return;
    end

    // Head: find the packet at the front of one of its source queues
    if (tx_current[port] == null) begin
      if (!tx_head[port]) begin
        fail($sformatf("tx%0d flit without a head (vc %0d, word 0 0x%016h)", port, tx_vc[port], tx_flit[port][63:0]));
        return;
      end
      found = scoreboard.find_head(port, tx_flit[port], tx_vc[port]);
      if (found < 0) begin
        fail($sformatf("tx%0d head matches no expected packet (vc %0d, word 0 0x%016h)%s", port, tx_vc[port],
                       tx_flit[port][63:0], scoreboard.fronts(port)));
        return;
      end
      packet = scoreboard.expected[found][0];
      scoreboard.pop(found);
      packet.head_out_cycle = cycle;
      if (packet == watch_packet) begin
        watch_cycle = cycle;
        for (int vc = 0; vc < VCS; vc++) flits_at_watch[vc] = vc_flits[port][vc];
      end
      source_heads[port][packet.source]++;
      source_head_cycle[port][packet.source] = cycle;
      for (int vc = 0; vc < VCS; vc++) flits_at_head[port][packet.source][vc] = vc_flits[port][vc];
      if (!far_end[port].head_allowed(tx_vc[port], packet.length)) begin
        fail($sformatf("tx%0d sends %s without credit on the pins 8 cycles before (used %0d, usable %0d)", port,
                       packet.describe(), far_end[port].used[tx_vc[port]], far_end[port].usable[tx_vc[port]]));
      end
      if (last_length[port] != 0) begin
        if ((packet.source == VAULT) != (last_source[port] == VAULT)) begin
          transition_seen[port][packet.source == VAULT][last_length[port]][packet.length] = 1'b1;
        end else begin
          same_source_pairs[port]++;
        end
      end
      if (verbose) $display("cycle %0d: tx%0d starts %s", cycle, port, packet.describe());
      for (int source = 0; source < SOURCES; source++) begin
        if (source != packet.source) grants_between[port][source]++;
      end
      if (grants_between[port][packet.source] >= 0 && grants_between[port][packet.source] > most_between[port][packet.source]) begin
        most_between[port][packet.source] = grants_between[port][packet.source];
      end
      grants_between[port][packet.source] = 0;
      last_source[port] = packet.source;
      last_length[port] = packet.length;
      tx_current[port] = packet;
      tx_index[port] = 0;
    end else if (tx_head[port]) begin
      fail($sformatf("tx%0d head inside %s at flit %0d", port, tx_current[port].describe(), tx_index[port]));
    end

    // Body of the packet
    packet = tx_current[port];
    if (tx_flit[port] !== packet.expect_data[tx_index[port]]) begin
      fail($sformatf("tx%0d data of %s flit %0d: 0x%064h, expected 0x%064h", port, packet.describe(), tx_index[port],
                     tx_flit[port], packet.expect_data[tx_index[port]]));
    end
    if (tx_vc[port] !== packet.out_vc) fail($sformatf("tx%0d vc %0d inside %s", port, tx_vc[port], packet.describe()));
    if (tx_tail[port] !== (tx_index[port] == packet.length - 1)) begin
      fail($sformatf("tx%0d tail %b on flit %0d of %s", port, tx_tail[port], tx_index[port], packet.describe()));
    end
    expect_count[TX_FLITS + port]++;
    vc_flits[port][tx_vc[port]]++;
    if (in_window() && packet.source == VAULT) vault_flits[port]++;
    if (first_flit[port] < 0) first_flit[port] = cycle;
    last_flit[port] = cycle;
    if (packet.expect_corrected[tx_index[port]]) expect_count[TX_CORRECTED + port]++;
    if (packet.expect_uncorrectable[tx_index[port]]) expect_count[TX_UNCORRECTABLE + port]++;
    far_end[port].flit_seen(tx_vc[port], cycle);

    // Latency from the pins
    latency = int'(cycle - packet.sent_cycle[tx_index[port]]);
    if (packet.source == VAULT) begin
      if (latency > max_vault_latency) max_vault_latency = latency;
    end else begin
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      if (exact_latency && latency != PIN_LATENCY) begin
        fail($sformatf("tx%0d flit %0d of %s after %0d cycles without contention, expected %0d", port, tx_index[port],
                       packet.describe(), latency, PIN_LATENCY));
      end
    end

    tx_index[port]++;
    if (tx_index[port] == packet.length) tx_current[port] = null;
  endfunction

  // Check the vault handshakes
  function automatic void monitor_vault();
    rtr_packet packet;
    int latency;
    int found;
    logic [292:0] offer = {vault_out_head, vault_out_tail, vault_out_class, vault_out_valid, vault_out_flit};

    // Injection ready, low in every reset cycle and one cycle after it
    if (!rst_n && low_cycles == 1) ready_at_fall = vault_in_ready;
    if (!rst_n && vault_real_offer) offers_in_reset++;
    if (!rst_n && vault_in_ready != 2'b00) begin
      fail($sformatf("vault_in_ready %b in cycle %0d of rst_n low", vault_in_ready, low_cycles));
    end
    if (rst_n && cycle == release_cycle && vault_in_ready != 2'b00) begin
      fail($sformatf("vault_in_ready %b in the first cycle after reset", vault_in_ready));
    end
    if (rst_n && cycle == release_cycle + 1 && vault_in_ready != 2'b11) begin
      fail($sformatf("vault_in_ready %b in the second cycle after reset", vault_in_ready));
    end

    // A flit transfers when valid and the ready of its class are high together
    // The vault has then handed it over, and in reset the router loses it.
    if (vault_in_valid && vault_in_ready[vault_in_class]) begin
      int packet_class = int'(vault_in_class);
      if (!rst_n) begin
        fail($sformatf("vault flit of class %0d transferred in cycle %0d of rst_n low", packet_class, low_cycles));
      end
      if (!vault_real_offer || vault_pending[packet_class].size() == 0) begin
        if (rst_n) fail("vault flit taken that was never offered");
      end else begin
        packet = vault_pending[packet_class][0];
        if (rst_n) begin
          packet.sent_cycle[vault_index[packet_class]] = cycle;
          if (vault_index[packet_class] == 0) begin
            packet.route(cube_id(), route_table(), dateline());
            scoreboard.push(packet);
          end
          expect_count[VAULT_IN_FLITS]++;
        end
        vault_index[packet_class]++;
        if (vault_index[packet_class] == packet.length) begin
          void'(vault_pending[packet_class].pop_front());
          vault_index[packet_class] = 0;
        end
      end
    end

    // Ejection
    if (!rst_n) begin
      eject_waiting = 1'b0;
      if (low_cycles > RESET_SETTLE && vault_out_valid) fail("vault_out_valid while rst_n is low");
      return;
    end
    if (eject_waiting && offer !== eject_offer) fail("vault_out flit changed before the vault took it");
    eject_waiting = vault_out_valid && !vault_out_ready;
    eject_offer = offer;
    if (window_start >= 0 && cycle >= window_start && cycle < window_end && vault_out_valid && vault_out_ready) eject_cycles++;
    if (!(vault_out_valid && vault_out_ready)) return;
    if (vault_out_allowance > 0) vault_out_allowance--;

    if (eject_current == null) begin
      if (!vault_out_head) begin
        fail("vault_out flit without a head");
        return;
      end
      found = scoreboard.find_eject(vault_out_flit, vault_out_class);
      if (found < 0) begin
        fail($sformatf("vault_out head matches no expected packet (class %0d, word 0 0x%016h)%s", vault_out_class,
                       vault_out_flit[63:0], scoreboard.fronts(VAULT)));
        return;
      end
      packet = scoreboard.expected[found][0];
      scoreboard.pop(found);
      packet.head_out_cycle = cycle;
      if (verbose) $display("cycle %0d: vault_out starts %s", cycle, packet.describe());
      eject_current = packet;
      eject_index = 0;
    end else if (vault_out_head) begin
      fail($sformatf("vault_out head inside %s", eject_current.describe()));
    end

    packet = eject_current;
    if (vault_out_flit !== packet.expect_eject[eject_index]) begin
      fail($sformatf("vault_out flit %0d of %s: 0x%072h, expected 0x%072h", eject_index, packet.describe(),
                     vault_out_flit, packet.expect_eject[eject_index]));
    end
    if (vault_out_class !== packet.out_vc[1]) fail($sformatf("vault_out class %0d for %s", vault_out_class, packet.describe()));
    if (vault_out_tail !== (eject_index == packet.length - 1)) begin
      fail($sformatf("vault_out tail %b on flit %0d of %s", vault_out_tail, eject_index, packet.describe()));
    end
    expect_count[VAULT_OUT_FLITS]++;
    latency = int'(cycle - packet.sent_cycle[eject_index]);
    if (packet.source != VAULT && latency > max_eject_latency) max_eject_latency = latency;
    eject_index++;
    if (eject_index == packet.length) eject_current = null;
  endfunction

  // Sample every output at the end of each cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles++;
      for (int index = 0; index < COUNTERS; index++) expect_count[index] = 0;
      if (low_cycles == 1) begin
        scoreboard.flush();
        eject_current = null;
        for (int port = 0; port < LINKS; port++) begin
          tx_current[port] = null;
          credit_due[port][0].delete();
          credit_due[port][1].delete();
          credit_due[port][2].delete();
          credit_due[port][3].delete();
        end
      end
    end else begin
      if (low_cycles != 0) release_cycle = cycle;
      low_cycles = 0;
    end

    monitor_receive();
    for (int port = 0; port < LINKS; port++) monitor_transmit(port);
    monitor_vault();
    if (clk_div_en) monitor_axi();

    monitor_idle();
    cycle++;
    if (cycle > CYCLE_LIMIT + watchdog_allowance) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // AXI requests from the test sequence
  // Delays count AXI cycles from the moment the request reaches the front of
  // its channel's queue.
  function automatic int axi_queue_split(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay,
                                         int w_delay, int ready_delay);
    axi_request_t request;
    request.tag = next_tag++ % AXI_TAGS;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.mode = EXPECT_NONE;
    request.expect_data = '0;
    request.ready_delay = ready_delay;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    axi_done[request.tag] = 1'b0;
    axi_dropped[request.tag] = 1'b0;
    axi_accept_cycle[request.tag] = -1;
    axi_aw_cycle[request.tag] = -1;
    axi_w_cycle[request.tag] = -1;
    axi_done_cycle[request.tag] = -1;
    axi_write_q.push_back(request);
    axi_data_q.push_back(request);
    write_order.push_back(request);
    return request.tag;
  endfunction

  function automatic int axi_queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int ready_delay,
                                         int w_delay);
    return axi_queue_split(addr, data, strb, 0, w_delay, ready_delay);
  endfunction

  function automatic int axi_queue_read_after(logic [11:0] addr, expect_mode_t mode, logic [31:0] expect_data,
                                              int ar_delay, int ready_delay);
    axi_request_t request;
    request.tag = next_tag++ % AXI_TAGS;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.mode = mode;
    request.expect_data = expect_data;
    request.ready_delay = ready_delay;
    request.aw_delay = ar_delay;
    request.w_delay = 0;
    axi_done[request.tag] = 1'b0;
    axi_dropped[request.tag] = 1'b0;
    axi_accept_cycle[request.tag] = -1;
    axi_aw_cycle[request.tag] = -1;
    axi_w_cycle[request.tag] = -1;
    axi_done_cycle[request.tag] = -1;
    axi_read_q.push_back(request);
    return request.tag;
  endfunction

  function automatic int axi_queue_read(logic [11:0] addr, expect_mode_t mode, logic [31:0] expect_data, int ready_delay);
    return axi_queue_read_after(addr, mode, expect_data, 0, ready_delay);
  endfunction

  task automatic axi_wait(int tag);
    int limit = 200;
    while (!axi_done[tag] && limit > 0) begin
      step();
      limit--;
    end
    if (!axi_done[tag]) fail($sformatf("AXI request %0d never completed", tag));
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_wait(axi_queue_write(addr, data, strb, 0, 0));
  endtask

  task automatic axi_check(logic [11:0] addr);
    axi_wait(axi_queue_read(addr, EXPECT_MODEL, '0, 0));
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] value);
    axi_wait(axi_queue_read(addr, EXPECT_VALUE, value, 0));
  endtask

  task automatic configure(logic [2:0] cube, logic [15:0] route, logic [3:0] crossing, logic [15:0] idle);
    axi_write(12'h000, 32'(cube));
    axi_write(12'h004, 32'(route));
    axi_write(12'h008, 32'(crossing));
    axi_write(12'h00C, 32'(idle));
    wait_cycles(4);
  endtask

  function automatic bit traffic_idle();
    if (scoreboard.pending != 0 || eject_current != null) return 1'b0;
    for (int port = 0; port < LINKS; port++) begin
      if (rx_current[port] != null || rx_raw[port].size() != 0 || tx_current[port] != null) return 1'b0;
      for (int vc = 0; vc < VCS; vc++) begin
        if (rx_pending[port][vc].size() != 0) return 1'b0;
      end
    end
    return vault_pending[0].size() == 0 && vault_pending[1].size() == 0;
  endfunction

  // Wait until every packet is delivered
  task automatic drain(int limit = 3000);
    stop_streams();
    while (!traffic_idle() && limit > 0) begin
      step();
      limit--;
    end
    if (!traffic_idle()) begin
      fail($sformatf("traffic not drained: %0d packets still expected (tx %0d %0d %0d %0d, vault %0d)",
                     scoreboard.pending, scoreboard.count(0), scoreboard.count(1), scoreboard.count(2),
                     scoreboard.count(3), scoreboard.count(VAULT)));
    end
  endtask

  // Every credit back and every counter exact
  task automatic check_quiet();
    wait_cycles(40);
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (sender[port].credits[vc] != VC_CREDITS) begin
          fail($sformatf("rx%0d holds %0d credits of VC %0d after draining, expected 32", port,
                         sender[port].credits[vc], vc));
        end
      end
    end
    if (vault_in_ready != 2'b11) fail($sformatf("vault_in_ready %b with empty injection queues", vault_in_ready));
    for (int index = 0; index < 4; index++) begin
      axi_check(12'(4 * index));
    end
    for (int index = 0; index < COUNTERS; index++) begin
      axi_check(12'h100 + 12'(4 * index));
    end
    $display("counters: rx %0d %0d %0d %0d, tx %0d %0d %0d %0d, vault in %0d out %0d", expect_count[0],
             expect_count[1], expect_count[2], expect_count[3], expect_count[4], expect_count[5], expect_count[6],
             expect_count[7], expect_count[VAULT_IN_FLITS], expect_count[VAULT_OUT_FLITS]);
  endtask

  // Reset both domains and bring up the links
  task automatic start_up();
    for (int port = 0; port < LINKS; port++) begin
      sender[port] = new();
      sender[port].clear();
      far_end[port] = new();
      far_end[port].clear();
      far_end[port].delay = 4;
      rx_rate[port] = 100;
      rx_vc_pointer[port] = 0;
      rx_free_head[port] = 1'b0;
      rx_remaining[port] = 0;
      last_source[port] = 0;
      tx_index[port] = 0;
      for (int vc = 0; vc < VCS; vc++) credit_due[port][vc] = {};
      rx_waiting[port] = 1'b1;
      run_min[port] = 1 << 30;
      neighbour_request[port] = 0;
      for (int vc = 0; vc < VCS; vc++) lost_credits[port][vc] = 0;
    end
    for (int index = 0; index < 4; index++) reg_value[index] = '0;
    vault_index[0] = 0;
    vault_index[1] = 0;
    eject_index = 0;
    for (int index = 0; index < COUNTERS; index++) expect_count[index] = 0;
    open_window(0);
    core_reset_left = 10;
    axi_reset_left = 6;
    wait_cycles(14);
    wait_cycles(VC_CREDITS + 8);
  endtask

  task automatic open_window(longint length);
    window_start = cycle;
    window_end = cycle + length;
    for (int port = 0; port < LINKS; port++) begin
      busy_cycles[port] = 0;
      run_length[port] = 0;
      run_max[port] = 0;
      run_min[port] = 1 << 30;
      idle_cycles[port] = 0;
      first_flit[port] = -1;
      last_flit[port] = -1;
      vault_flits[port] = 0;
      last_length[port] = 0;
      same_source_pairs[port] = 0;
      for (int earlier = 0; earlier < 6; earlier++) begin
        for (int later = 0; later < 6; later++) begin
          transition_seen[port][0][earlier][later] = 1'b0;
          transition_seen[port][1][earlier][later] = 1'b0;
        end
      end
      for (int vc = 0; vc < VCS; vc++) vc_flits[port][vc] = 0;
      // Count from the window's start, so a source kept waiting from its start counts too
      for (int source = 0; source < SOURCES; source++) begin
        grants_between[port][source] = 0;
        most_between[port][source] = -1;
      end
    end
    eject_cycles = 0;
    for (int source = 0; source < SOURCES; source++) blocked_cycles[source] = 0;
  endtask

  function automatic real window_load(int port);
    return 100.0 * real'(busy_cycles[port]) / real'(window_end - window_start);
  endfunction

  // Standard routing: cube 5, destination d to port d mod 4
  localparam logic [2:0] CUBE = 3'd5;
  localparam logic [15:0] ROUTE = 16'hE4E4;

  // Check the model against the encoder values of the interface description
  function automatic void check_model();
    logic [63:0] word;
    word_result_t result;
    if (word_check(64'h1) != 8'h83 || word_check(64'h8000_0000_0000_0000) != 8'hC7 ||
        word_check(64'h0123_4567_89AB_CDEF) != 8'h9C || word_check('1) != 8'hFF ||
        sideband_check(26'h1) != 6'h23 || sideband_check('1) != 6'h3F) begin
      fail("reference encoder disagrees with the published check values");
    end
    word = {$urandom(), $urandom()};
    for (int position = 0; position < 72; position++) begin
      logic [71:0] code = {word_check(word), word};
      code[position] ^= 1'b1;
      result = word_decode(code[63:0], code[71:64]);
      if (result.data != word || !result.corrected || result.uncorrectable) begin
        fail($sformatf("reference decoder misses a single error at bit %0d", position));
      end
      code[(position + 29) % 72] ^= 1'b1;
      result = word_decode(code[63:0], code[71:64]);
      if (!result.uncorrectable) fail($sformatf("reference decoder misses a double error at bit %0d", position));
    end
  endfunction

  // Sustained workload on every transmit port
  task automatic test_workload();
    real lowest = 100.0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int port = 0; port < LINKS; port++) rx_stream[port] = stream(1 << port, 4'b1111, 6'b111110, 2);
    vault_stream = stream(5'b11111, 2'b11, 6'b111110, 2);
    $display("workload: each receive port and the vault saturate the four transmit ports, the vault also sends to itself");
    wait_cycles(300);
    open_window(2400);
    wait_cycles(2400);
    drain();
    for (int port = 0; port < LINKS; port++) begin
      $display("workload: tx%0d load %0.2f%%, %0d flits from the vault, receive sender waiting for credit in %0d cycles",
               port, window_load(port), vault_flits[port], blocked_cycles[port]);
      if (window_load(port) < lowest) lowest = window_load(port);
      if (vault_flits[port] == 0 || vault_flits[port] == busy_cycles[port]) fail($sformatf("tx%0d was fed by one source only", port));
    end
    $display("workload: vault waiting for ready in %0d cycles, vault_out busy in %0d cycles", blocked_cycles[VAULT],
             eject_cycles);
    for (int port = 0; port < LINKS; port++) begin
      if (blocked_cycles[port] == 0) fail($sformatf("tx%0d was not offered more than it carries", port));
    end
    $display("FIGURE saturated_tx_load_pct %0.2f", lowest);
    if (lowest < 99.0) fail($sformatf("least busy saturated transmit port carries %0.2f%% of cycles", lowest));
    check_quiet();
  endtask

  // Pass-through latency without contention
  task automatic test_latency();
    // Clear figures from earlier tests of the same run
    max_latency = 0;
    min_latency = 1000;
    configure(CUBE, ROUTE, 4'b0110, 16'd0);
    exact_latency = 1'b1;
    exact_credit_timing = 1'b1;
    for (int round = 0; round < 24; round++) begin
      int shift = round % 4;
      int vc = (round / 4) % 4;
      int length = round % 5 + 1;
      for (int port = 0; port < LINKS; port++) send(port, vc, (port + shift) % LINKS, length);
      drain();
      wait_cycles(3);
    end
    for (int port = 0; port < LINKS; port++) begin
      send(port, port, VAULT, port + 2);
      drain();
      wait_cycles(3);
    end
    wait_cycles(10);
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (credit_due[port][vc].size() != 0) fail($sformatf("rx%0d VC %0d credit never returned", port, vc));
      end
    end
    exact_latency = 1'b0;
    exact_credit_timing = 1'b0;
    $display("latency: receive to transmit pins %0d to %0d cycles, receive to vault_out at most %0d, vault_in to transmit pins at most %0d",
             min_latency, max_latency, max_eject_latency, max_vault_latency);
    $display("FIGURE pass_through_latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_BOUND) fail($sformatf("pass-through latency %0d cycles exceeds %0d", max_latency, LATENCY_BOUND));
    check_quiet();
  endtask

  // Alternating vault and forwarded packets of every length on tx2
  task automatic test_lengths();
    int flits = 0;
    int missing = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);

    // Use up the credit of tx2 VC0 and VC1, then withhold its return
    for (int vc = 0; vc < VCS; vc++) far_end[2].hold[vc] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      send(0, 0, 2, 4);
      send(0, 1, 2, 4);
    end
    drain();
    // Every length pair appears whichever source goes first
    for (int index = 0; index < 26; index++) begin
      int length = index < 25 ? (index % 5 + index / 5) % 5 + 1 : 1;
      send(VAULT, 0, 2, length);
      flits += length;
    end
    for (int index = 0; index < 26; index++) begin
      send(1, 1, 2, index % 5 + 1);
      flits += index % 5 + 1;
    end
    $display("lengths: 26 vault and 26 forwarded packets, %0d flits, queued behind withheld credit", flits);
    wait_cycles(60);
    open_window(3000);
    for (int vc = 0; vc < VCS; vc++) far_end[2].hold[vc] = 1'b0;
    drain();
    if (last_flit[2] - first_flit[2] + 1 != flits || busy_cycles[2] != flits) begin
      fail($sformatf("tx2 carried %0d flits in %0d cycles, expected no idle cycle", busy_cycles[2],
                     last_flit[2] - first_flit[2] + 1));
    end
    if (same_source_pairs[2] != 0) fail($sformatf("tx2 granted one source twice in a row %0d times", same_source_pairs[2]));
    for (int to_vault = 0; to_vault < 2; to_vault++) begin
      for (int earlier = 1; earlier <= MAX_LENGTH; earlier++) begin
        for (int later = 1; later <= MAX_LENGTH; later++) begin
          if (!transition_seen[2][to_vault][earlier][later]) missing++;
        end
      end
    end
    if (missing != 0) fail($sformatf("%0d of 50 length pairs between the sources not seen", missing));
    $display("lengths: %0d flits in %0d cycles on tx2, all 50 length pairs seen", busy_cycles[2],
             last_flit[2] - first_flit[2] + 1);

    // Five sources on each transmit port: round-robin leaves at most four grants between two of one source
    for (int out_port = 0; out_port < LINKS; out_port++) begin
      $display("lengths: four receive ports and the vault all send to tx%0d", out_port);
      for (int port = 0; port < LINKS; port++) rx_stream[port] = stream(1 << out_port, 4'b1111, 6'b111110, 2);
      vault_stream = stream(1 << out_port, 2'b11, 6'b111110, 2);
      wait_cycles(60);
      open_window(300);
      wait_cycles(300);
      drain();
      for (int source = 0; source < SOURCES; source++) begin
        $display("lengths: source %0d waited at most %0d grants to others on tx%0d", source,
                 most_between[out_port][source], out_port);
        if (most_between[out_port][source] < 0) fail($sformatf("source %0d never granted tx%0d", source, out_port));
        if (source != VAULT && most_between[out_port][source] > 4) begin
          fail($sformatf("source %0d waited %0d grants to others on tx%0d", source, most_between[out_port][source],
                         out_port));
        end
      end
      if (busy_cycles[out_port] != 300) begin
        fail($sformatf("tx%0d carried %0d flits in 300 cycles from five sources", out_port, busy_cycles[out_port]));
      end
    end

    // Two receive ports start packets for one output in the same cycle, twice, so each wins once
    $display("lengths: pairs of receive ports start packets for one output in the same cycle");
    for (int pairing = 1; pairing < LINKS; pairing++) begin
      for (int shift = 0; shift < OUTPUTS; shift++) begin
        for (int round = 0; round < 2; round++) begin
          rtr_packet packets [LINKS];
          int partner [LINKS];
          partner[0] = pairing;
          partner[pairing] = 0;
          partner[pairing == 1 ? 2 : 1] = pairing == 3 ? 2 : 3;
          partner[pairing == 3 ? 2 : 3] = pairing == 1 ? 2 : 1;
          for (int port = 0; port < LINKS; port++) begin
            int out_port = port == 0 || partner[port] == 0 ? shift : (shift + 2) % OUTPUTS;
            packets[port] = make_packet(port, $urandom_range(3), out_port, 1 + $urandom_range(4));
            queue_packet(packets[port]);
          end
          drain();
          for (int port = 0; port < LINKS; port++) begin
            if (packets[port].sent_cycle[0] != packets[partner[port]].sent_cycle[0]) begin
              fail($sformatf("rx%0d and rx%0d did not start in the same cycle", port, partner[port]));
            end
          end
        end
      end
    end
    check_quiet();
  endtask

  // Output VC change at the dateline
  task automatic test_dateline();
    logic [3:0] settings [2] = '{4'b0101, 4'b1010};
    scramble_framing = 1'b1;
    $display("dateline: head and tail bits at random after each link's first head, framing by length");
    for (int phase = 0; phase < 2; phase++) begin
      configure(CUBE, ROUTE, settings[phase], phase == 0 ? 16'd0 : 16'd7);
      $display("dateline: DATELINE = %b, TX_IDLE = %0d", settings[phase], phase == 0 ? 0 : 7);
      for (int port = 0; port < LINKS; port++) begin
        rx_stream[port] = stream(5'b11111, 4'b1111, 6'b111110, 1);
        rx_rate[port] = 60;
      end
      vault_stream = stream(5'b11111, 2'b11, 6'b111110, 1);
      vault_rate = 70;
      vault_out_rate = 80;
      open_window(700);

      // Withhold request VC1 credit on a crossing port for a while
      far_end[phase].hold[1] = 1'b1;
      wait_cycles(250);
      far_end[phase].hold[1] = 1'b0;
      wait_cycles(450);
      drain();
      for (int port = 0; port < LINKS; port++) begin
        $display("dateline: tx%0d flits per VC %0d %0d %0d %0d", port, vc_flits[port][0], vc_flits[port][1],
                 vc_flits[port][2], vc_flits[port][3]);
        for (int vc = 0; vc < VCS; vc++) begin
          bit crossing = settings[phase][port];
          if (crossing && vc[0] == 1'b0 && vc_flits[port][vc] != 0) fail($sformatf("tx%0d crosses the dateline but sends on VC %0d", port, vc));
          if ((!crossing || vc[0]) && vc_flits[port][vc] == 0) fail($sformatf("tx%0d sent nothing on VC %0d", port, vc));
        end
      end
    end
    for (int port = 0; port < LINKS; port++) rx_rate[port] = 100;
    vault_rate = 100;
    vault_out_rate = 100;
    scramble_framing = 1'b0;
    check_quiet();
  endtask

  // Arm the buffer fault model for stored slices of equal value
  task automatic inject_and_send(rtr_packet packet, int flit, int macros, logic [63:0] flip);
    if (macros[4]) begin
      rtr_fault_pkg::inject_match = {32'h0, packet.check[flit]};
      rtr_fault_pkg::inject_care = 64'h0000_0000_FFFF_FFFF;
    end else begin
      for (int macro = 3; macro >= 0; macro--) begin
        if (macros[macro]) rtr_fault_pkg::inject_match = packet.data[flit][64*macro +: 64];
      end
      rtr_fault_pkg::inject_care = '1;
    end
    rtr_fault_pkg::inject_flip = flip;
    rtr_fault_pkg::inject_count = $countones(macros);
    packet.inject_stored(flit, macros, flip);
    queue_packet(packet);
    drain();
    if (rtr_fault_pkg::inject_count != 0) begin
      fail($sformatf("stored fault for %s never matched a macro write", packet.describe()));
      rtr_fault_pkg::inject_count = 0;
    end
  endtask

  function automatic logic [63:0] two_bits(int low, int span);
    int first = low + $urandom_range(span - 1);
    int second = low + (first - low + 1 + $urandom_range(span - 2)) % span;
    return (64'h1 << first) | (64'h1 << second);
  endfunction

  // Single and double errors in data and sideband
  task automatic test_ecc();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);

    // Errors on the vault's check bytes and data
    $display("ecc: errors on vault_in, ten cases on every transmit port");
    for (int error_case = 0; error_case < 10; error_case++) begin
      for (int port = 0; port < LINKS; port++) begin
        rtr_packet packet = make_packet(VAULT, $urandom_range(1), port, 3);
        int flit = $urandom_range(2);
        int word = flit == 0 ? 1 + $urandom_range(2) : $urandom_range(3);
        int other = (word + 1) % 4 == 0 && flit == 0 ? 1 : (word + 1) % 4;
        logic [255:0] data_flip = '0;
        logic [31:0] check_flip = '0;
        case (error_case)
          1: data_flip[64*word + $urandom_range(63)] = 1'b1;
          2: check_flip[8*word + $urandom_range(6)] = 1'b1;
          3: check_flip[8*word + 7] = 1'b1;
          4: data_flip[64*word +: 64] = two_bits(0, 64);
          5: begin
            data_flip[64*word + $urandom_range(63)] = 1'b1;
            check_flip[8*word + $urandom_range(7)] = 1'b1;
          end
          6: begin
            data_flip[64*word + $urandom_range(63)] = 1'b1;
            data_flip[64*other + $urandom_range(63)] = 1'b1;
          end
          7: begin
            data_flip[64*word + $urandom_range(63)] = 1'b1;
            check_flip[8*other +: 8] = 8'(two_bits(0, 8));
          end
          8: begin
            data_flip[64*word + 63] = 1'b1;
            data_flip[64*word + 33] = 1'b1;
            data_flip[64*word + 18] = 1'b1;
          end
          9: begin
            for (int lane = flit == 0 ? 1 : 0; lane < 4; lane++) data_flip[64*lane + $urandom_range(63)] = 1'b1;
          end
          default: ;
        endcase
        packet.inject_wire(flit, data_flip, check_flip);
        queue_packet(packet);
      end
      drain();
    end

    // Errors in the buffer macros of every receive port
    $display("ecc: stored errors in data words, check bytes and sideband");
    for (int error_case = 0; error_case < 9; error_case++) begin
      for (int port = 0; port < LINKS; port++) begin
        int out_port = error_case < 5 && port == 3 ? VAULT : (port + 1 + error_case) % LINKS;
        rtr_packet packet = make_packet(port, $urandom_range(3), out_port, 2 + $urandom_range(3));
        int flit = $urandom_range(packet.length - 1);
        int macro = $urandom_range(3);
        logic [63:0] flip;
        case (error_case)
          0: flip = 64'h1 << $urandom_range(63);
          1: flip = two_bits(0, 64);
          2: begin
            macro = 4;
            flip = 64'h1 << $urandom_range(31);
          end
          3: begin
            macro = 4;
            flip = 64'h1 << (32 + $urandom_range(25));
          end
          4: begin
            macro = 4;
            flip = 64'h1 << (58 + $urandom_range(5));
          end
          5: begin
            macro = 4;
            flip = 64'h3 << 32;
          end
          6: begin
            macro = 4;
            flip = 64'h3 << 36;
          end
          7: begin
            macro = 4;
            flip = two_bits(38, 3);
          end
          default: begin
            macro = 4;
            flip = two_bits(8 * $urandom_range(3), 8);
          end
        endcase
        if (flit == 0 && macro == 0) macro = 1;
        inject_and_send(packet, flit, 1 << macro, flip);
      end
    end

    // Two stored faults in one flit, in two macros that hold equal words
    $display("ecc: the same stored fault in two data words of one flit");
    for (int error_case = 0; error_case < 2; error_case++) begin
      for (int port = 0; port < LINKS; port++) begin
        rtr_packet packet = make_packet(port, $urandom_range(3), (port + 2) % LINKS, 3);
        int flit = 1 + $urandom_range(1);
        logic [63:0] flip = error_case == 0 ? 64'h1 << $urandom_range(63) : two_bits(0, 64);
        packet.copy_word(flit, 1, 3);
        inject_and_send(packet, flit, 5'b01010, flip);
      end
    end

    // Sweep single errors over every bit: check bits in heads, data bits in the rest
    $display("ecc: a single error at every data and check bit of every word, on every transmit port");
    for (int index = 0; index < 16; index++) begin
      for (int port = 0; port < LINKS; port++) begin
        rtr_packet packet = make_packet(VAULT, index % 2, port, MAX_LENGTH);
        for (int flit = 0; flit < MAX_LENGTH; flit++) begin
          logic [255:0] data_flip = '0;
          logic [31:0] check_flip = '0;
          for (int word = 0; word < 4; word++) begin
            if (flit == 0) check_flip[8*word + index % 8] = 1'b1;
            else data_flip[64*word + 4*index + flit - 1] = 1'b1;
          end
          packet.inject_wire(flit, data_flip, check_flip);
        end
        queue_packet(packet);
      end
    end
    drain();

    // Triple errors that decode as a clean overall bit, a check bit, a wrong data bit, or outside the code
    $display("ecc: triple errors decoded as single errors and as uncorrectable");
    for (int error_case = 0; error_case < 4; error_case++) begin
      int triples [4][3] = '{'{3, 5, 6}, '{3, 5, 7}, '{3, 5, 9}, '{71, 40, 24}};
      for (int port = 0; port < LINKS; port++) begin
        rtr_packet packet = make_packet(VAULT, $urandom_range(1), port, 2);
        int word = $urandom_range(3);
        logic [255:0] data_flip = '0;
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          data_flip[64*word + data_index(triples[error_case][bit_index])] = 1'b1;
        end
        packet.inject_wire(1, data_flip, '0);
        queue_packet(packet);
      end
      drain();
    end
    for (int port = 0; port < LINKS; port++) begin
      $display("ecc: tx%0d corrected %0d, uncorrectable %0d", port, expect_count[TX_CORRECTED + port],
               expect_count[TX_UNCORRECTABLE + port]);
    end
    check_quiet();
  endtask

  // Registers, responses and handshakes
  task automatic test_axi();
    logic [11:0] unlisted [10] = '{12'h010, 12'h014, 12'h0FC, 12'h158, 12'h15C, 12'h1FC, 12'h200, 12'h800,
                                   12'hFFC, 12'h0F0};
    logic [3:0] strobes [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000, 4'b1111};
    int write_tag;
    int read_tag;
    int ports_seen [LINKS];

    // Reset values
    $display("axi: reset values, masks, strobes and error responses");
    for (int index = 0; index < 4; index++) axi_expect(12'(4 * index), 32'h0);
    for (int index = 0; index < COUNTERS; index++) axi_expect(12'h100 + 12'(4 * index), 32'h0);

    // Unlisted bits and byte strobes
    for (int index = 0; index < 4; index++) begin
      axi_write(12'(4 * index), 32'hFFFF_FFFF);
      axi_check(12'(4 * index));
      for (int choice = 0; choice < 8; choice++) begin
        axi_write(12'(4 * index), $urandom(), strobes[choice]);
        axi_check(12'(4 * index));
      end
    end

    // Low address bits ignored
    axi_write(12'h005, 32'h0000_1B1B);
    axi_check(12'h004);
    axi_check(12'h007);
    axi_write(12'h00E, 32'h0000_0003);
    axi_check(12'h00D);

    // Read-only and unlisted addresses
    for (int index = 0; index < COUNTERS; index++) begin
      axi_write(12'h100 + 12'(4 * index), 32'hFFFF_FFFF);
      axi_check(12'h100 + 12'(4 * index));
    end
    for (int index = 0; index < 10; index++) begin
      axi_write(unlisted[index], 32'hFFFF_FFFF);
      axi_expect(unlisted[index], 32'h0);
    end
    for (int index = 0; index < 4; index++) axi_check(12'(4 * index));

    // Held responses, with the next request waiting
    $display("axi: held responses and a write address without its data");
    write_tag = axi_queue_write(12'h008, 32'h5, 4'hF, 5, 0);
    void'(axi_queue_write(12'h008, 32'hA, 4'hF, 0, 3));
    read_tag = axi_queue_read(12'h008, EXPECT_MODEL, '0, 4);
    void'(axi_queue_read(12'h000, EXPECT_MODEL, '0, 0));
    axi_wait(write_tag);
    axi_wait(read_tag);
    wait_cycles(30);
    axi_check(12'h008);

    // Read and write of one register at one edge
    write_tag = axi_queue_write(12'h004, 32'h0000_9C9C, 4'hF, 0, 0);
    read_tag = axi_queue_read(12'h004, EXPECT_MODEL, '0, 0);
    axi_wait(write_tag);
    axi_wait(read_tag);
    if (axi_accept_cycle[write_tag] != axi_accept_cycle[read_tag]) fail("read and write were not accepted at one edge");
    axi_check(12'h004);

    // Route change under a stream of single-flit packets
    $display("axi: route change between two heads");
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int index = 0; index < 16; index++) send(0, 0, 1, 1);
    for (int index = 0; index < 16; index++) send(VAULT, 1, 1, 1);
    open_window(400);
    wait_cycles(5);
    write_tag = axi_queue_write(12'h004, 32'(ROUTE ^ 16'h000C), 4'hF, 0, 0);
    axi_wait(write_tag);
    drain();
    for (int port = 0; port < LINKS; port++) ports_seen[port] = int'(vc_flits[port][0] + vc_flits[port][2]);
    $display("axi: write accepted in cycle %0d, flits on tx1 %0d and tx2 %0d", axi_accept_cycle[write_tag],
             ports_seen[1], ports_seen[2]);
    if (ports_seen[1] == 0 || ports_seen[2] == 0) fail("route change did not fall inside the packet stream");

    // Dateline change between two heads
    $display("axi: dateline change between two heads");
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int index = 0; index < 16; index++) send(0, 0, 1, 1);
    for (int index = 0; index < 16; index++) send(VAULT, 1, 1, 1);
    open_window(400);
    wait_cycles(5);
    write_tag = axi_queue_write(12'h008, 32'h0000_0002, 4'hF, 0, 0);
    axi_wait(write_tag);
    drain();
    $display("axi: write accepted in cycle %0d, tx1 flits per VC %0d %0d %0d %0d", axi_accept_cycle[write_tag],
             vc_flits[1][0], vc_flits[1][1], vc_flits[1][2], vc_flits[1][3]);
    for (int vc = 0; vc < VCS; vc++) begin
      if (vc_flits[1][vc] == 0) fail("dateline change did not fall inside the packet stream");
    end

    // Cube ID change between two heads
    $display("axi: cube ID change between two heads");
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int index = 0; index < 16; index++) send(0, 0, VAULT, 1);
    for (int index = 0; index < 16; index++) send(VAULT, 1, VAULT, 1);
    open_window(400);
    wait_cycles(5);
    write_tag = axi_queue_write(12'h000, 32'h0000_0001, 4'hF, 0, 0);
    axi_wait(write_tag);
    drain();
    $display("axi: write accepted in cycle %0d, %0d flits to the vault and %0d on tx1", axi_accept_cycle[write_tag],
             eject_cycles, busy_cycles[1]);
    if (eject_cycles == 0 || busy_cycles[1] == 0) fail("cube ID change did not fall inside the packet stream");

    // Counters after traffic to every output
    configure(CUBE, ROUTE, 4'b0011, 16'd0);
    for (int port = 0; port < LINKS; port++) begin
      for (int out_port = 0; out_port < OUTPUTS; out_port++) send(port, out_port % VCS, out_port, 1 + port);
    end
    for (int out_port = 0; out_port < LINKS; out_port++) send(VAULT, out_port % 2, out_port, 5);
    drain();
    check_quiet();
  endtask

  // Keep every source busy towards every output
  task automatic start_traffic();
    for (int port = 0; port < LINKS; port++) rx_stream[port] = stream(5'b11111, 4'b1111, 6'b111110, 2);
    vault_stream = stream(5'b11111, 2'b11, 6'b111110, 2);
  endtask

  function automatic void clear_pending();
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) rx_pending[port][vc].delete();
    end
    vault_pending[0].delete();
    vault_pending[1].delete();
  endfunction

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int read_tag;
    longint first_cycle;
    rtr_packet vault_packet;
    configure(CUBE, ROUTE, 4'b0011, 16'd0);
    start_traffic();
    wait_cycles(300);

    // Place the reset so the held read below is answered after rx3's first head is counted
    // The read asks for RX_FLITS 1, which stays 0, so a read of a neighbouring counter shows.
    if (cycle % 2 == 0) step();
    $display("core_reset: rst_n low for 16 cycles in mid-traffic (cycle %0d)", cycle);
    stop_streams();
    core_reset_left = 16;
    step();
    clear_pending();
    for (int port = 0; port < LINKS; port++) begin
      for (int index = 0; index < 4; index++) begin
        raw_flit_t raw;
        raw.data = {8{$urandom()}};
        raw.data[6:4] = 3'd1;
        raw.head = index == 0;
        raw.tail = 1'b1;
        raw.vc = 2'(index);
        rx_raw[port].push_back(raw);
      end
    end

    // Configuration works and a counter read waits
    void'(axi_queue_write(12'h008, 32'h0000_000C, 4'hF, 0, 0));
    void'(axi_queue_read(12'h008, EXPECT_MODEL, '0, 0));
    read_tag = axi_queue_read(12'h104, EXPECT_VALUE, 32'h0, 0);
    while (core_reset_left > 0) step();

    // First cycle after reset: heads on three links, body flits on rx1, a vault flit
    for (int port = 0; port < LINKS; port++) begin
      if (port == 1) continue;
      send(port, port, (port + 2) % LINKS, 1);
      rx_free_head[port] = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      raw_flit_t raw;
      raw.data = {8{$urandom()}};
      raw.head = 1'b0;
      raw.tail = index == 1;
      raw.vc = 2'd0;
      rx_raw[1].push_back(raw);
    end
    vault_packet = make_packet(VAULT, 1, 3, 2);
    queue_packet(vault_packet);
    vault_first_cycle = 1'b1;
    step();
    first_cycle = cycle;
    $display("core_reset: rst_n high from cycle %0d", first_cycle);
    axi_wait(read_tag);
    if (vault_packet.sent_cycle[0] != first_cycle + 1) begin
      fail($sformatf("vault flit offered in cycle %0d taken in cycle %0d", first_cycle, vault_packet.sent_cycle[0]));
    end
    if (expect_count[RX_DROPPED + 1] != 2) fail($sformatf("bench expected 2 dropped flits on rx1, has %0d", expect_count[RX_DROPPED + 1]));
    wait_cycles(40);

    start_traffic();
    wait_cycles(300);
    drain();
    check_quiet();
  endtask

  // AXI reset alone in mid-traffic
  task automatic test_axi_reset();
    int write_tag;
    int read_tag;
    int first_write;
    int first_read;
    configure(CUBE, ROUTE, 4'b1001, 16'd0);
    start_traffic();
    wait_cycles(200);

    // Responses pending when the reset comes
    write_tag = axi_queue_write(12'h00C, 32'd300, 4'hF, 40, 0);
    read_tag = axi_queue_read(12'h004, EXPECT_MODEL, '0, 40);
    while (axi_accept_cycle[write_tag] < 0 || axi_accept_cycle[read_tag] < 0) step();
    wait_cycles(4);
    $display("axi_reset: axi_rst_n low for 4 AXI cycles in mid-traffic (cycle %0d)", cycle);
    axi_reset_left = 4;
    axi_poke = 1'b1;
    axi_done[write_tag] = 1'b1;
    axi_done[read_tag] = 1'b1;
    first_write = axi_queue_write(12'h000, 32'(CUBE), 4'hF, 0, 0);
    first_read = axi_queue_read(12'h00C, EXPECT_MODEL, '0, 0);
    while (axi_reset_left > 0) step();
    axi_poke = 1'b0;
    axi_wait(first_write);
    axi_wait(first_read);
    if (axi_accept_cycle[first_write] != axi_release_edge || axi_accept_cycle[first_read] != axi_release_edge) begin
      fail($sformatf("accesses after the AXI reset accepted in cycles %0d and %0d, first AXI edge %0d",
                     axi_accept_cycle[first_write], axi_accept_cycle[first_read], axi_release_edge));
    end
    wait_cycles(200);
    drain();
    check_quiet();

    // Both resets together clear the configuration
    $display("axi_reset: both resets low");
    core_reset_left = 12;
    axi_reset_left = 3;
    wait_cycles(12);
    wait_cycles(VC_CREDITS + 8);
    for (int index = 0; index < 4; index++) axi_expect(12'(4 * index), 32'h0);
  endtask

  // Wait for a write's address or data beat to be taken
  task automatic wait_beat(int tag, bit data);
    int limit = 100;
    while ((data ? axi_w_cycle[tag] : axi_aw_cycle[tag]) < 0 && limit > 0) begin
      step();
      limit--;
    end
    if ((data ? axi_w_cycle[tag] : axi_aw_cycle[tag]) < 0) begin
      fail($sformatf("write %0d: %s offered alone never taken", tag, data ? "data" : "address"));
    end
  endtask

  // Compare an edge that the interface fixes with the one seen
  function automatic void expect_edge(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s at the AXI edge ending cycle %0d, expected %0d", what, seen, expected));
  endfunction

  // First AXI edge at or after a cycle
  function automatic longint axi_edge_from(longint from);
    return from | 1;
  endfunction

  // Write address and data taken apart, back-to-back accesses, and readies
  // that hold between AXI edges
  task automatic test_axi_channels();
    logic [3:0] strobes [6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1111};
    logic [11:0] read_only [3] = '{12'h100, 12'h12C, 12'h154};
    logic [11:0] unlisted [5] = '{12'h010, 12'h0FC, 12'h158, 12'h800, 12'hFFC};
    int tags [$];
    int first;
    int second;
    int third;
    int read_tags [$];
    axi_glitch = 1'b1;

    // Address ahead of data, data ahead of address, both at one edge
    $display("axi_channels: address and data 0 to 4 AXI cycles apart, in both orders");
    for (int gap = 0; gap <= 4; gap++) begin
      for (int order = 0; order < 2; order++) begin
        logic [11:0] addr = 12'(4 * ((gap + order) % 4));
        if (gap == 0 && order == 1) continue;
        first = axi_queue_split(addr, $urandom(), 4'hF, order ? gap : 0, order ? 0 : gap, 0);
        axi_wait(first);
        if (order == 0) begin
          expect_edge($sformatf("data %0d AXI cycles after its address taken", gap), axi_w_cycle[first],
                      axi_aw_cycle[first] + 2 * gap);
          expect_edge("write with its address held performed", axi_accept_cycle[first], axi_w_cycle[first]);
        end else begin
          expect_edge($sformatf("address %0d AXI cycles after its data taken", gap), axi_aw_cycle[first],
                      axi_w_cycle[first] + 2 * gap);
          expect_edge("write with its data held performed", axi_accept_cycle[first], axi_aw_cycle[first]);
        end
        expect_edge("write response taken", axi_done_cycle[first], axi_accept_cycle[first] + 2);
        axi_check(addr);
      end
    end

    // One write per AXI cycle while bready stays high
    $display("axi_channels: eight writes back to back with axi_bready high");
    bready_force = 1;
    tags = {};
    for (int index = 0; index < 8; index++) tags.push_back(axi_queue_split(12'(4 * (index % 4)), $urandom(), 4'hF, 0, 0, 0));
    axi_wait(tags[7]);
    for (int index = 1; index < 8; index++) begin
      expect_edge($sformatf("back-to-back write %0d performed", index), axi_accept_cycle[tags[index]],
                  axi_accept_cycle[tags[index - 1]] + 2);
    end
    bready_force = -1;
    for (int index = 0; index < 4; index++) axi_check(12'(4 * index));

    // bready low: the second write is taken and held, the third waits
    $display("axi_channels: axi_bready low for 6 AXI cycles under three writes");
    bready_force = 0;
    first = axi_queue_split(12'h000, 32'h0000_0002, 4'hF, 0, 0, 0);
    second = axi_queue_split(12'h004, 32'h0000_3A3A, 4'hF, 0, 0, 0);
    third = axi_queue_split(12'h008, 32'h0000_0009, 4'hF, 0, 0, 0);
    while (axi_accept_cycle[first] < 0 && cycle < CYCLE_LIMIT) step();
    wait_cycles(12);
    expect_edge("second address taken under a pending response", axi_aw_cycle[second], axi_accept_cycle[first] + 2);
    expect_edge("second data taken under a pending response", axi_w_cycle[second], axi_accept_cycle[first] + 2);
    if (axi_accept_cycle[second] >= 0) fail("second write performed while the first response waited for bready");
    if (axi_aw_cycle[third] >= 0 || axi_w_cycle[third] >= 0) fail("third write taken while the second was held");
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0) begin
      fail($sformatf("awready %b wready %b with a write held behind a pending response", axi_awready, axi_wready));
    end
    bready_force = 1;
    axi_wait(third);
    expect_edge("held write performed", axi_accept_cycle[second], axi_done_cycle[first]);
    expect_edge("third address taken", axi_aw_cycle[third], axi_accept_cycle[second] + 2);
    expect_edge("third write performed", axi_accept_cycle[third], axi_aw_cycle[third]);
    bready_force = -1;
    for (int index = 0; index < 3; index++) axi_check(12'(4 * index));

    // A second address or data beat waits while one is held
    $display("axi_channels: a second address offered while one is held, then the same for data");
    first = axi_queue_split(12'h004, 32'h0000_4B4B, 4'hF, 0, 5, 0);
    second = axi_queue_split(12'h008, 32'h0000_0005, 4'hF, 0, 0, 0);
    axi_wait(second);
    expect_edge("first write performed", axi_accept_cycle[first], axi_w_cycle[first]);
    expect_edge("second address taken", axi_aw_cycle[second], axi_accept_cycle[first] + 2);
    first = axi_queue_split(12'h00C, 32'h0000_0077, 4'hF, 5, 0, 0);
    second = axi_queue_split(12'h000, 32'h0000_0003, 4'hF, 0, 0, 0);
    axi_wait(second);
    expect_edge("first write performed", axi_accept_cycle[first], axi_aw_cycle[first]);
    expect_edge("second data taken", axi_w_cycle[second], axi_accept_cycle[first] + 2);
    for (int index = 0; index < 4; index++) axi_check(12'(4 * index));

    // Strobes and error responses with address and data apart
    $display("axi_channels: strobes, read-only and unlisted addresses with address and data apart");
    for (int index = 0; index < 4; index++) begin
      for (int choice = 0; choice < 6; choice++) begin
        int order = (index + choice) % 2;
        axi_wait(axi_queue_split(12'(4 * index), $urandom(), strobes[choice], order ? 2 : 0, order ? 0 : 2, 0));
        axi_check(12'(4 * index));
      end
    end
    for (int index = 0; index < 3; index++) begin
      for (int order = 0; order < 2; order++) begin
        axi_wait(axi_queue_split(read_only[index], 32'hFFFF_FFFF, 4'hF, order ? 3 : 0, order ? 0 : 3, 0));
        axi_check(read_only[index]);
      end
    end
    for (int index = 0; index < 5; index++) begin
      for (int order = 0; order < 2; order++) begin
        axi_wait(axi_queue_split(unlisted[index], 32'hFFFF_FFFF, 4'hF, order ? 3 : 0, order ? 0 : 3, 0));
        axi_expect(unlisted[index], 32'h0);
      end
    end
    for (int index = 0; index < 4; index++) axi_check(12'(4 * index));

    // Reads back to back: each one waits out the response of the one before
    $display("axi_channels: six reads back to back");
    read_tags = {};
    for (int index = 0; index < 6; index++) begin
      read_tags.push_back(axi_queue_read(index % 2 ? 12'h100 + 12'(4 * index) : 12'(4 * (index % 4)), EXPECT_MODEL, '0, 0));
    end
    axi_wait(read_tags[5]);
    for (int index = 1; index < 6; index++) begin
      expect_edge($sformatf("back-to-back read %0d accepted", index), axi_accept_cycle[read_tags[index]],
                  axi_accept_cycle[read_tags[index - 1]] + 4);
    end

    // Reads of one register while its write address waits for data
    $display("axi_channels: reads of DATELINE while its write is held, one at the performing edge");
    first = axi_queue_split(12'h008, 32'(reg_value[2] ^ 32'h0000_000F), 4'hF, 0, 4, 0);
    read_tags = {};
    for (int index = 0; index < 4; index++) read_tags.push_back(axi_queue_read(12'h008, EXPECT_MODEL, '0, 0));
    axi_wait(read_tags[3]);
    axi_wait(first);
    expect_edge("read at the write's performing edge accepted", axi_accept_cycle[read_tags[2]], axi_accept_cycle[first]);
    if (axi_accept_cycle[read_tags[0]] >= axi_accept_cycle[first]) fail("no read accepted while the write address was held");
    if (axi_accept_cycle[read_tags[3]] <= axi_accept_cycle[first]) fail("no read accepted after the write was performed");

    // Write and read in flight, the write with its response held
    first = axi_queue_split(12'h00C, 32'h0000_1234, 4'h3, 2, 0, 3);
    second = axi_queue_read_after(12'h00C, EXPECT_MODEL, '0, 1, 2);
    third = axi_queue_read_after(12'h110, EXPECT_MODEL, '0, 0, 0);
    axi_wait(first);
    axi_wait(third);
    axi_check(12'h00C);

    axi_glitch = 1'b0;
    $display("axi_channels: outputs held while the master's inputs were inverted in %0d AXI cycles", glitch_checks);
    if (glitch_checks == 0) fail("master inputs never inverted inside an AXI cycle");
    check_quiet();
  endtask

  // Each reset in the middle of an AXI transfer, and an access in the first
  // AXI cycle after it
  task automatic test_transfer_reset();
    int held;
    int first;
    int second;
    int read_tag;
    longint first_edge;
    configure(CUBE, ROUTE, 4'b0101, 16'd0);
    axi_glitch = 1'b1;

    // AXI reset with an address held and no data
    $display("transfer_reset: axi_rst_n low for 3 AXI cycles with a write address held");
    held = axi_queue_split(12'h00C, 32'h0000_0123, 4'hF, 0, 40, 0);
    wait_beat(held, 1'b0);
    wait_cycles(4);
    axi_reset_left = 3;
    first = axi_queue_split(12'h000, 32'h0000_0006, 4'hF, 3, 0, 0);
    axi_wait(first);
    if (!axi_dropped[held]) fail("TX_IDLE write not held by its address alone when axi_rst_n fell");
    expect_edge("data alone in the first AXI cycle after axi_rst_n taken", axi_w_cycle[first], axi_release_edge);
    expect_edge("its address, 3 AXI cycles later, taken", axi_aw_cycle[first], axi_release_edge + 6);
    expect_edge("write performed", axi_accept_cycle[first], axi_aw_cycle[first]);
    axi_check(12'h00C);
    axi_check(12'h000);

    // AXI reset with data held and no address
    $display("transfer_reset: axi_rst_n low for 3 AXI cycles with write data held");
    held = axi_queue_split(12'h00C, 32'h0000_0456, 4'hF, 40, 0, 0);
    wait_beat(held, 1'b1);
    wait_cycles(4);
    axi_reset_left = 3;
    first = axi_queue_split(12'h004, 32'h0000_1B1B, 4'hF, 0, 3, 0);
    axi_wait(first);
    expect_edge("address alone in the first AXI cycle after axi_rst_n taken", axi_aw_cycle[first], axi_release_edge);
    expect_edge("its data, 3 AXI cycles later, taken", axi_w_cycle[first], axi_release_edge + 6);
    expect_edge("write performed", axi_accept_cycle[first], axi_w_cycle[first]);
    axi_check(12'h00C);
    axi_check(12'h004);

    // Core reset while a write waits for its data and a counter read is held
    // Start the reset after an AXI edge, so it ends at the start of an AXI cycle.
    $display("transfer_reset: rst_n low for 16 cycles with a write address held and a counter read");
    if (!clk_div_en) step();
    first = axi_queue_split(12'h008, 32'h0000_000A, 4'hF, 0, 4, 0);
    read_tag = axi_queue_read_after(12'h108, EXPECT_MODEL, '0, 2, 0);
    second = axi_queue_split(12'h00C, 32'h0000_0321, 4'hF, 4, 3, 0);
    core_reset_left = 16;
    axi_wait(first);
    if (rst_n) fail("write with its address held not performed while rst_n was low");
    axi_check(12'h008);
    axi_wait(second);
    axi_wait(read_tag);
    first_edge = axi_edge_from(release_cycle);
    expect_edge("data alone in the first AXI cycle after rst_n taken", axi_w_cycle[second], first_edge);
    expect_edge("write with its address held through rst_n performed", axi_accept_cycle[second], first_edge);
    if (axi_accept_cycle[read_tag] >= release_cycle) fail("counter read not accepted while rst_n was low");
    axi_check(12'h00C);

    // Core reset with data held, and a counter read in the first AXI cycle after it
    $display("transfer_reset: rst_n low for 16 cycles with write data held, a counter read right after");
    wait_cycles(VC_CREDITS + 8);
    if (!clk_div_en) step();
    read_tag = axi_queue_read_after(12'h100, EXPECT_MODEL, '0, 8, 0);
    first = axi_queue_split(12'h000, 32'h0000_0004, 4'hF, 8, 2, 0);
    core_reset_left = 16;
    axi_wait(first);
    axi_wait(read_tag);
    first_edge = axi_edge_from(release_cycle);
    expect_edge("counter read in the first AXI cycle after rst_n accepted", axi_accept_cycle[read_tag], first_edge);
    if (axi_done_cycle[read_tag] > release_cycle + 6) fail("counter read in the first AXI cycle after rst_n not answered within three AXI cycles");
    expect_edge("address alone in the first AXI cycle after rst_n taken", axi_aw_cycle[first], first_edge);
    expect_edge("write with its data held through rst_n performed", axi_accept_cycle[first], first_edge);
    axi_check(12'h000);
    wait_cycles(VC_CREDITS + 8);

    // Both resets with an address held
    $display("transfer_reset: both resets low for 8 AXI cycles with a write address held");
    held = axi_queue_split(12'h008, 32'h0000_000F, 4'hF, 0, 40, 0);
    wait_beat(held, 1'b0);
    if (!clk_div_en) step();
    core_reset_left = 16;
    axi_reset_left = 8;
    first = axi_queue_split(12'h004, 32'h0000_00E4, 4'hF, 0, 2, 0);
    axi_wait(first);
    expect_edge("address alone in the first AXI cycle after both resets taken", axi_aw_cycle[first], axi_release_edge);
    expect_edge("write performed", axi_accept_cycle[first], axi_release_edge + 4);
    for (int index = 0; index < 4; index++) axi_check(12'(4 * index));
    wait_cycles(VC_CREDITS + 8);

    axi_glitch = 1'b0;
    check_quiet();
  endtask

  // Vault stalls, then takes a flit in every cycle
  task automatic test_vault_stall();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int port = 0; port < LINKS; port++) begin
      rx_stream[port] = stream(1 << port, 4'b0101, 6'b111110, 2);
      rx_stream[port].eject_mask = 4'b0100;
    end
    vault_out_rate = 0;
    $display("vault_stall: vault_out_ready low for 400 cycles");
    wait_cycles(100);
    open_window(300);
    wait_cycles(300);
    for (int port = 0; port < LINKS; port++) begin
      $display("vault_stall: tx%0d load %0.2f%% while the vault stalls", port, window_load(port));
      if (window_load(port) < 99.0) fail($sformatf("tx%0d slowed to %0.2f%% by the stalled vault", port, window_load(port)));
    end
    // Two links feed only the vault, so the ejection path is the limit
    for (int port = 0; port < LINKS; port++) begin
      rx_stream[port] = port < 2 ? stream(1 << VAULT, 4'b0100, 6'b111110, 2) : stream(1 << port, 4'b0001, 6'b111110, 2);
      rx_stream[port].eject_mask = 4'b0100;
    end
    vault_out_rate = 100;
    wait_cycles(100);
    open_window(400);
    wait_cycles(400);
    $display("vault_stall: vault_out took a flit in %0d of 400 cycles with ready high", eject_cycles);
    if (eject_cycles != 400) fail($sformatf("vault-bound traffic at %0d of 400 cycles with ready high", eject_cycles));
    vault_out_rate = 50;
    wait_cycles(300);
    vault_out_rate = 100;
    drain();
    check_quiet();
  endtask

  function automatic int responses_waiting(int port);
    int total = vault_pending[1].size() + rx_pending[2][2].size();
    for (int source = 0; source < SOURCES; source++) begin
      total += scoreboard.expected[scoreboard.slot(port, source, source == VAULT ? 1 : 2)].size();
    end
    return total;
  endfunction

  function automatic int requests_waiting(int port);
    int total = vault_pending[0].size() + rx_pending[2][0].size();
    for (int source = 0; source < SOURCES; source++) begin
      total += scoreboard.expected[scoreboard.slot(port, source, 0)].size();
    end
    return total;
  endfunction

  // Request credit withheld while responses flow
  task automatic test_class_block();
    int limit = 1500;
    int split_cycles = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    far_end[1].hold[0] = 1'b1;
    far_end[1].hold[1] = 1'b1;
    for (int index = 0; index < 30; index++) begin
      send(VAULT, 0, 1, 3);
      send(VAULT, 1, 1, 1 + index % 5);
    end
    for (int index = 0; index < 20; index++) begin
      send(2, 0, 1, 2);
      send(2, 2, 1, 1 + index % 5);
    end
    $display("class_block: request credit on tx1 withheld, responses queued behind requests");
    while (responses_waiting(1) != 0 && limit > 0) begin
      step();
      if (vault_in_ready == 2'b10) split_cycles++;
      limit--;
    end
    if (responses_waiting(1) != 0) fail($sformatf("%0d response packets still waiting behind blocked requests", responses_waiting(1)));
    $display("class_block: responses through by cycle %0d, %0d request packets waiting, request queue full for %0d cycles",
             cycle, requests_waiting(1), split_cycles);
    if (requests_waiting(1) == 0) fail("request credit never ran out, so nothing was blocked");
    if (split_cycles == 0) fail("the request injection queue never filled while responses went in");
    far_end[1].hold[0] = 1'b0;
    far_end[1].hold[1] = 1'b0;
    drain();
    check_quiet();
  endtask

  // Full rate with credits returned at the largest allowed delay
  task automatic test_credit_limit();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int port = 0; port < LINKS; port++) far_end[port].delay = CREDIT_DELAY_LIMIT;
    for (int phase = 0; phase < 2; phase++) begin
      int lengths = phase == 0 ? 6'b100000 : 6'b111110;
      for (int port = 0; port < LINKS; port++) rx_stream[port] = stream(1 << port, 4'b0001, lengths, 3);
      $display("credit_limit: credits back %0d cycles after each flit, %s", CREDIT_DELAY_LIMIT,
               phase == 0 ? "5-flit packets" : "mixed lengths");
      wait_cycles(150);
      open_window(600);
      wait_cycles(600);
      for (int port = 0; port < LINKS; port++) begin
        $display("credit_limit: tx%0d load %0.2f%%", port, window_load(port));
        if (busy_cycles[port] != 600) fail($sformatf("tx%0d carried %0d flits in 600 cycles at the largest credit delay", port, busy_cycles[port]));
      end
      drain();
    end

    // Fill one receive VC to its last slot
    $display("credit_limit: tx3 credit withheld until rx3 VC0 is full");
    far_end[3].hold[0] = 1'b1;
    for (int index = 0; index < 20; index++) send(3, 0, 3, 4);
    wait_cycles(200);
    if (sender[3].credits[0] != 0) fail($sformatf("rx3 VC0 still grants %0d credits with its output blocked", sender[3].credits[0]));
    far_end[3].hold[0] = 1'b0;
    drain();
    for (int port = 0; port < LINKS; port++) far_end[port].delay = 4;
    wait_cycles(40);

    // Offer packets longer than the credit left
    $display("credit_limit: every source offers packets of each length with one credit too few, on every output");
    for (int shift = 0; shift < LINKS; shift++) begin
      for (int length = 2; length <= MAX_LENGTH; length++) begin
        credit_edge(length, shift, 1'b0);
        credit_edge(length, shift, 1'b1);
      end
    end

    // A one-flit grant takes a credit in the cycle a longer packet is offered
    $display("credit_limit: two sources offer one output in one cycle with credit for the longer packet alone");
    credit_meets();

    // Credits short on every output VC
    $display("credit_limit: far ends return credits in a quarter of the cycles, every source sends to every output");
    for (int port = 0; port < LINKS; port++) begin
      far_end[port].rate = 25;
      rx_stream[port] = stream(5'b11111, 4'b1111, 6'b111110, 1);
      rx_rate[port] = 50;
    end
    vault_stream = stream(5'b11111, 2'b11, 6'b111110, 1);
    vault_rate = 50;
    vault_out_rate = 40;
    wait_cycles(1000);
    drain();
    for (int port = 0; port < LINKS; port++) begin
      far_end[port].rate = 100;
      rx_rate[port] = 100;
    end
    vault_rate = 100;
    vault_out_rate = 100;
    check_quiet();
  endtask

  // Leave one credit too few on one output VC per queue, then offer packets
  // Receive queue v of port s uses output (s + v + shift) mod 4, so every counter serves one queue.
  task automatic credit_edge(int length, int shift, bit from_vault);
    int source [$];
    int queue [$];
    int out_port [$];
    int out_vc [$];
    int waiting;
    bit settled;
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (from_vault && (port != 0 || vc[0])) continue;
        source.push_back(from_vault ? VAULT : port);
        queue.push_back(from_vault ? vc >> 1 : vc);
        out_port.push_back(from_vault ? (shift + vc / 2) % LINKS : (port + vc + shift) % LINKS);
        out_vc.push_back(vc);
      end
    end

    // Use up all but length - 1 credits while the far ends hold their returns
    for (int index = 0; index < source.size(); index++) begin
      far_end[out_port[index]].hold[out_vc[index]] = 1'b1;
      for (int left = VC_CREDITS - length + 1; left > 0; left -= MAX_LENGTH) begin
        send(source[index], queue[index], out_port[index], left < MAX_LENGTH ? left : MAX_LENGTH);
      end
    end
    drain();

    // A packet that finds its queue empty must wait
    for (int index = 0; index < source.size(); index++) send(source[index], queue[index], out_port[index], length);
    wait_cycles(20 + 2 * length);
    if (scoreboard.pending != source.size()) begin
      fail($sformatf("%0d packets of %0d flits left their empty queues with %0d credits",
                     source.size() - scoreboard.pending, length, length - 1));
    end

    // Send them with one more credit, which empties the counters
    for (int index = 0; index < source.size(); index++) far_end[out_port[index]].allowance[out_vc[index]] = 1;
    wait_cycles(20 + 2 * length);

    // Queue a short packet and a long one behind it, one VC at a time, so each pop leaves the long one alone
    // The short packet of a receive queue takes the credit returned to the next queue's output, and the
    // vault's short packet waits for the stalled vault.
    waiting = 0;
    for (int vc = 0; vc < VCS; vc++) begin
      int members [$];
      for (int index = 0; index < source.size(); index++) begin
        if (out_vc[index] == vc) members.push_back(index);
      end
      if (members.size() == 0) continue;
      if (from_vault) begin
        vault_out_rate = 0;
        for (int count = 0; count < EJECT_DEPTH; count += 4) send(0, 0, VAULT, 4);
        wait_cycles(25);
      end
      for (int member = 0; member < members.size(); member++) begin
        int index = members[member];
        int next = members[(member + 1) % members.size()];
        send(source[index], queue[index], from_vault ? VAULT : out_port[next], 1);
        send(source[index], queue[index], out_port[index], length);
      end
      wait_cycles(20 + 2 * length);
      if (from_vault) begin
        vault_out_rate = 25;
        for (int limit = 200; limit > 0 && scoreboard.count(VAULT) != 0; limit--) step();
        vault_out_rate = 100;
      end else begin
        for (int member = 0; member < members.size(); member++) begin
          far_end[out_port[members[member]]].allowance[vc] = 1;
        end
      end
      wait_cycles(25);
      waiting += members.size();
      if (scoreboard.pending != waiting) begin
        fail($sformatf("%0d packets of %0d flits on VC %0d left their queues with no credit behind a short packet",
                       waiting - scoreboard.pending, length, vc));
      end
    end

    // Return the held credits and wait for all of them
    for (int index = 0; index < source.size(); index++) far_end[out_port[index]].hold[out_vc[index]] = 1'b0;
    drain();
    settled = 1'b0;
    while (!settled) begin
      step();
      settled = 1'b1;
      for (int port = 0; port < LINKS; port++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          if (far_end[port].owed[vc] != 0 || far_end[port].due[vc].size() != 0) settled = 1'b0;
        end
      end
    end
    wait_cycles(4);
  endtask

  // Give a held output VC an exact number of credits and wait until they are usable
  task automatic allow_credits(int port, int vc, int count);
    far_end[port].allowance[vc] = count;
    while (far_end[port].allowance[vc] != 0) step();
    wait_cycles(3);
  endtask

  // Cycle in which a packet's descriptor reaches allocation
  function automatic longint offered_cycle(rtr_packet packet);
    return packet.source == VAULT ? packet.sent_cycle[packet.length - 1] + 2 : packet.sent_cycle[0] + 3;
  endfunction

  // Two sources offer one output in the same cycle with credit for the longer packet alone
  // The loser is granted a packet alone first, so round-robin favours the winner's one-flit packet.
  task automatic credit_meet(int loser, int winner, int out_port, int vc, int length);
    rtr_packet lose_packet;
    rtr_packet win_packet;
    int lead [2];

    // Leave the loser's one-flit packet and then exactly length credits
    if (out_port == VAULT) begin
      for (int left = EJECT_DEPTH - length - 1; left > 0; left -= MAX_LENGTH) begin
        send(loser, loser == VAULT ? vc >> 1 : vc, VAULT, left < MAX_LENGTH ? left : MAX_LENGTH);
      end
      send(loser, loser == VAULT ? vc >> 1 : vc, VAULT, 1);
      wait_cycles(30);
    end else begin
      send(loser, loser == VAULT ? vc >> 1 : vc, out_port, 1);
      far_end[out_port].allowance[vc] = 1;
      drain();
      allow_credits(out_port, vc, length);
    end

    // Start the two packets so that their descriptors meet
    lose_packet = make_packet(loser, loser == VAULT ? vc >> 1 : vc, out_port, length);
    win_packet = make_packet(winner, winner == VAULT ? vc >> 1 : vc, out_port, 1);
    lead[0] = loser == VAULT ? length + 1 : 3;
    lead[1] = winner == VAULT ? 2 : 3;
    for (int offset = lead[0] > lead[1] ? lead[0] : lead[1]; offset > 0; offset--) begin
      if (lead[0] == offset) queue_packet(lose_packet);
      if (lead[1] == offset) queue_packet(win_packet);
      step();
    end
    wait_cycles(25);
    if (offered_cycle(lose_packet) != offered_cycle(win_packet)) begin
      fail($sformatf("sources %0d and %0d offered in cycles %0d and %0d", loser, winner, offered_cycle(lose_packet),
                     offered_cycle(win_packet)));
    end
    // The vault holds every flit while its ready is low, so an overrun there shows as lost or changed flits
    if (out_port != VAULT && scoreboard.count(out_port) != 1) begin
      fail($sformatf("source %0d sent %0d flits to output %0d after a one-flit packet took one of its %0d credits",
                     loser, length, out_port, length));
    end

    // Let the longer packet go
    if (out_port == VAULT) vault_out_rate = 100;
    else far_end[out_port].allowance[vc] = 1;
    drain();
    if (out_port == VAULT) begin
      vault_out_rate = 0;
      wait_cycles(4);
    end
  endtask

  // Every ordered pair of sources meets on every output
  task automatic credit_meets();
    for (int out_port = 0; out_port < OUTPUTS; out_port++) begin
      int vc = 2 * (out_port % 2);
      $display("credit_limit: every pair of sources meets on output %0d", out_port);
      if (out_port == VAULT) begin
        vault_out_rate = 0;
      end else begin
        far_end[out_port].hold[vc] = 1'b1;
        for (int index = 0; index < VC_CREDITS / 4; index++) send(out_port, vc, out_port, 4);
        drain();
      end
      for (int loser = 0; loser < SOURCES; loser++) begin
        for (int winner = 0; winner < SOURCES; winner++) begin
          if (winner != loser) credit_meet(loser, winner, out_port, vc, 2 + (loser + winner) % 4);
        end
      end
      if (out_port == VAULT) vault_out_rate = 100;
      else far_end[out_port].hold[vc] = 1'b0;
      wait_cycles(VC_CREDITS + 8);
    end
  endtask

  // Idle insertion through the staging queue
  task automatic test_idle();
    int intervals [3] = '{20, 5, 1};
    for (int choice = 0; choice < 3; choice++) begin
      int interval = intervals[choice];
      real expected = 100.0 * real'(interval) / real'(interval + 1);
      configure(CUBE, ROUTE, 4'b0000, 16'(interval));
      for (int port = 0; port < LINKS; port++) rx_stream[port] = stream(1 << port, 4'b1111, 6'b111110, 2);
      vault_stream = stream(5'b01111, 2'b11, 6'b111110, 2);
      wait_cycles(150);
      open_window(800);
      wait_cycles(800);
      for (int port = 0; port < LINKS; port++) begin
        $display("idle: TX_IDLE %0d, tx%0d load %0.2f%% (at least %0.2f%%), %0d idles, runs %0d to %0d", interval,
                 port, window_load(port), expected, idle_cycles[port], run_min[port], run_max[port]);
        if (idle_cycles[port] == 0) fail($sformatf("tx%0d inserted no idle", port));
        if (run_min[port] < interval) fail($sformatf("tx%0d idle after a run of %0d flits with TX_IDLE %0d", port, run_min[port], interval));
        if (interval >= 16 && run_max[port] > interval + 4) fail($sformatf("tx%0d run of %0d flits with TX_IDLE %0d", port, run_max[port], interval));
        if (window_load(port) + 0.5 < expected) fail($sformatf("tx%0d load %0.2f%% with TX_IDLE %0d", port, window_load(port), interval));
      end
      drain();
    end

    // The queue adds no latency when no idle is due
    $display("idle: single packets with TX_IDLE 20");
    configure(CUBE, ROUTE, 4'b0000, 16'd20);
    exact_latency = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < LINKS; port++) send(port, round % 4, (port + round) % LINKS, 1 + round % 5);
      drain();
      wait_cycles(3);
    end
    exact_latency = 1'b0;
    check_quiet();
  endtask

  // Neighbours leave reset after the router
  task automatic test_late_neighbour();
    int waiting;
    int dead_links = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    $display("late_neighbour: rst_n low for 10 cycles, the neighbours leave reset %0d cycles after the router",
             NEIGHBOUR_LAG);
    neighbour_lag = NEIGHBOUR_LAG;
    core_reset_left = 10;
    step();
    while (core_reset_left > 0 || !rst_n || neighbours_down()) step();
    $display("late_neighbour: neighbours out of reset and far_ready high in cycle %0d", cycle);
    wait_cycles(VC_CREDITS + 8);

    // Every neighbour holds its full credit before it sends
    for (int port = 0; port < LINKS; port++) begin
      $display("late_neighbour: rx%0d returned %0d %0d %0d %0d credits while far_ready was low, neighbour holds %0d %0d %0d %0d",
               port, lost_credits[port][0], lost_credits[port][1], lost_credits[port][2], lost_credits[port][3],
               sender[port].credits[0], sender[port].credits[1], sender[port].credits[2], sender[port].credits[3]);
      for (int vc = 0; vc < VCS; vc++) begin
        if (sender[port].credits[vc] != VC_CREDITS) begin
          fail($sformatf("rx%0d neighbour holds %0d credits of VC %0d after leaving reset, expected 32", port,
                         sender[port].credits[vc], vc));
        end
      end
    end

    // Traffic both ways on every link
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) send(port, vc, (port + vc + 1) % LINKS, 1 + (port + vc) % MAX_LENGTH);
      send(VAULT, port % 2, port, 3);
    end
    for (int limit = 400; limit > 0 && !traffic_idle(); limit--) step();
    for (int port = 0; port < LINKS; port++) begin
      waiting = 0;
      for (int vc = 0; vc < VCS; vc++) waiting += rx_pending[port][vc].size();
      if (waiting != 0) dead_links++;
    end
    $display("late_neighbour: %0d of 4 receive links with packets waiting, %0d packets not delivered after 400 cycles",
             dead_links, scoreboard.pending);
    if (dead_links != 0) begin
      fail($sformatf("%0d of 4 receive links carry nothing after a neighbour left reset %0d cycles late",
                     dead_links, NEIGHBOUR_LAG));
    end
    if (scoreboard.count(0) + scoreboard.count(1) + scoreboard.count(2) + scoreboard.count(3) != 0) begin
      fail("vault packets stuck on a transmit link whose neighbour left reset late");
    end

    // Reset the router and its neighbours together to finish the run
    $display("late_neighbour: router and neighbours reset together");
    core_reset_left = 10;
    step();
    while (core_reset_left > 0) step();
    wait_cycles(VC_CREDITS + 8);
    drain();
    check_quiet();
    report_far_ready();
  endtask

  function automatic bit neighbours_down();
    for (int port = 0; port < LINKS; port++) begin
      if (neighbour_down[port]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report_far_ready();
    $display("far_ready: first credit %0d to %0d cycles after a rise, last credit %s", earliest_after_rise,
             latest_after_rise, latest_after_fall < 0 ? "before any fall" : $sformatf("%0d cycles after a fall", latest_after_fall));
  endfunction

  // One neighbour's transmitter reset alone in mid-traffic, between two packets
  task automatic test_neighbour_reset();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    start_traffic();

    // Back up rx2's VC0 and VC1 behind tx1, so the reset finds them full
    rx_stream[2] = stream(1 << 1, 4'b1111, 6'b111110, 2);
    far_end[1].hold[0] = 1'b1;
    far_end[1].hold[1] = 1'b1;
    wait_cycles(300);
    neighbour_cycle(2, 40, 10);

    // rx0 with its traffic flowing
    wait_cycles(100);
    neighbour_cycle(0, 20, -1);
    wait_cycles(300);
    drain();
    check_quiet();
    report_far_ready();
  endtask

  // Reset one neighbour's transmitter for length cycles, release tx1's credit after release_after of them
  task automatic neighbour_cycle(int port, int length, int release_after);
    int sent_before;
    int sent_after;
    longint down_cycle;
    longint up_cycle;
    neighbour_request[port] = length;
    while (!neighbour_down[port]) step();
    down_cycle = cycle;
    $display("neighbour_reset: rx%0d neighbour reset alone for %0d cycles after a tail, holding %0d %0d %0d %0d credits",
             port, length, held_at_reset[port][0], held_at_reset[port][1], held_at_reset[port][2],
             held_at_reset[port][3]);
    sent_before = int'(expect_count[RX_FLITS + port]);
    for (int index = 0; index < length && neighbour_down[port]; index++) begin
      if (index == release_after) begin
        far_end[1].hold[0] = 1'b0;
        far_end[1].hold[1] = 1'b0;
      end
      step();
    end
    while (neighbour_down[port]) step();
    up_cycle = cycle;
    wait_cycles(200);
    sent_after = int'(expect_count[RX_FLITS + port]) - sent_before;
    $display("neighbour_reset: rx%0d far_ready low in cycles %0d to %0d, %0d %0d %0d %0d credits returned after the fall, %0d %0d %0d %0d since the rise, %0d flits sent since",
             port, down_cycle, up_cycle - 1, lost_credits[port][0], lost_credits[port][1], lost_credits[port][2],
             lost_credits[port][3], returned_since_ready[port][0], returned_since_ready[port][1],
             returned_since_ready[port][2], returned_since_ready[port][3], sent_after);
    if (sent_after == 0) fail($sformatf("rx%0d carries nothing after its neighbour's reset", port));
    for (int vc = 0; vc < VCS; vc++) lost_credits[port][vc] = 0;
  endtask

  // A long packet behind a stream of one-flit packets, with credit returned one at a time
  task automatic test_credit_starve();
    int returned = 0;
    int usable = 0;
    longint credit_cycles [$];
    int shorts_start;
    int shorts;
    longint from_cycle;
    longint from_flits;
    longint other_flits;
    real other_load;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);

    // Use up tx0's credit for output VC0 while its far end holds the returns
    far_end[0].hold[0] = 1'b1;
    for (int index = 0; index < VC_CREDITS / 4; index++) send(2, 0, 0, 4);
    drain();

    // rx0 heads with a 5-flit packet, rx1 streams one-flit packets to the same output VC
    // rx2 keeps output VC1 of tx0 busy with 5-flit packets, which a reservation of VC0 must not stop.
    watch_packet = make_packet(0, 0, 0, 5);
    watch_cycle = -1;
    queue_packet(watch_packet);
    rx_stream[1] = stream(1 << 0, 4'b0001, 6'b000010, 2);
    rx_stream[2] = stream(1 << 0, 4'b0010, 6'b100000, 2);
    wait_cycles(30);
    shorts_start = source_heads[0][1];
    from_cycle = cycle;
    from_flits = vc_flits[0][1];
    $display("credit_starve: tx0 VC0 at zero credit, credits returned one at a time, bound %0d credits", STARVE_BOUND);
    while (watch_cycle < 0 && returned < STARVE_BOUND) begin
      far_end[0].allowance[0] = 1;
      while (far_end[0].allowance[0] != 0) step();
      credit_cycles.push_back(cycle);
      wait_cycles(9);
      returned++;
    end

    // Count the credits on the pins that the grant could use, 8 cycles before the head
    for (int index = 0; index < credit_cycles.size(); index++) begin
      if (watch_cycle >= 0 && credit_cycles[index] <= watch_cycle - 8) usable = index + 1;
    end
    shorts = source_heads[0][1] - shorts_start;
    $display("credit_starve: %0d credits returned, %0d one-flit packets from rx1 granted, rx0's 5-flit packet %s",
             returned, shorts, watch_cycle < 0 ? "still waiting" :
             $sformatf("granted with the %0d credits returned by then, head out in cycle %0d", usable, watch_cycle));
    if (watch_cycle < 0) begin
      fail($sformatf("rx0's 5-flit packet not granted after %0d credits returned one at a time to tx0 VC0; rx1 took %0d of them",
                     STARVE_BOUND, shorts));
    end else begin

      // Output VC1 keeps moving from rx1's last grant to rx0's
      if (source_head_cycle[0][1] > from_cycle && source_head_cycle[0][1] < watch_cycle) begin
        from_cycle = source_head_cycle[0][1];
        from_flits = flits_at_head[0][1][1];
      end
      other_flits = flits_at_watch[1] - from_flits;
      other_load = 100.0 * real'(other_flits) / real'(watch_cycle - from_cycle);
      $display("credit_starve: tx0 VC1 carries %0d flits in the %0d cycles before rx0's head (%0.2f%%)", other_flits,
               watch_cycle - from_cycle, other_load);
      if (other_load < 50.0) begin
        fail($sformatf("tx0 VC1 carries %0.2f%% of cycles while VC0 waits for rx0's packet", other_load));
      end
    end

    stop_streams();
    far_end[0].hold[0] = 1'b0;
    watch_packet = null;
    drain();

    // Every source and queue against a long packet, on every transmit port
    $display("credit_starve: each source and queue streams one-flit packets against a 2- to 5-flit packet, on every transmit port");
    for (int port = 0; port < LINKS; port++) begin
      int most_credits = 0;
      real least_load = 100.0;
      for (int source = 0; source < SOURCES; source++) begin
        for (int queue = 0; queue < (source == VAULT ? 2 : VCS); queue++) begin
          starve_case(port, source, queue, 2 + starve_cases % 4, most_credits, least_load);
          starve_cases++;
        end
      end
      $display("credit_starve: tx%0d, long packet granted with at most %0d returned credits, other VC at least %0.2f%% busy",
               port, most_credits, least_load);
    end
    check_quiet();
  endtask

  function automatic int queue_for(int source, int vc);
    return source == VAULT ? vc >> 1 : vc;
  endfunction

  function automatic void start_stream(int source, int port, int queue, int length_mask);
    if (source == VAULT) vault_stream = stream(1 << port, 1 << queue, length_mask, 2);
    else rx_stream[source] = stream(1 << port, 1 << queue, length_mask, 2);
  endfunction

  // Leave output VC vc of tx<port> at zero credit, with its far end holding the returns
  task automatic empty_credit(int port, int vc, int filler);
    int left;
    far_end[port].hold[vc] = 1'b1;
    wait_cycles(12);
    left = far_end[port].usable[vc] - far_end[port].used[vc];
    while (left > 0) begin
      int length = left < MAX_LENGTH ? left : MAX_LENGTH;
      send(filler, vc, port, length);
      left -= length;
    end
    drain();
  endtask

  // One long packet against one-flit packets on its output VC, with two sources busy on another VC
  // The busy sources follow each other in round-robin order, so the output's first waiting head moves
  // to the other VC while the long packet holds its reservation.
  task automatic starve_case(int port, int short_source, int short_queue, int length, inout int most_credits,
                             inout real least_load);
    int vc = short_source == VAULT ? 2 * short_queue : short_queue;
    int other_vc = (vc & 2) ^ 2;
    int long_source = short_source >= LINKS - 1 ? 0 : short_source + 1;
    int busy = 0;
    int returned = 0;
    int usable = 0;
    int shorts_start = source_heads[port][short_source];
    longint credit_cycles [$];
    longint from_cycle;
    longint from_flits;
    real load;
    while (busy == long_source || busy == short_source || (busy + 1) % SOURCES == long_source ||
           (busy + 1) % SOURCES == short_source) begin
      busy++;
    end

    empty_credit(port, vc, long_source);
    watch_packet = make_packet(long_source, vc, port, length);
    watch_cycle = -1;
    queue_packet(watch_packet);
    start_stream(short_source, port, short_queue, 6'b000010);
    start_stream(busy, port, queue_for(busy, other_vc), 6'b100000);
    start_stream((busy + 1) % SOURCES, port, queue_for((busy + 1) % SOURCES, other_vc), 6'b100000);
    wait_cycles(12);
    from_cycle = cycle;
    from_flits = vc_flits[port][other_vc];
    while (watch_cycle < 0 && returned < 2 * MAX_LENGTH) begin
      far_end[port].allowance[vc] = 1;
      while (far_end[port].allowance[vc] != 0) step();
      credit_cycles.push_back(cycle);
      wait_cycles(9);
      returned++;
    end

    if (watch_cycle < 0) begin
      fail($sformatf("tx%0d: %0d-flit packet from source %0d not granted after %0d credits of VC %0d; source %0d queue %0d got %0d one-flit packets",
                     port, length, long_source, returned, vc, short_source, short_queue,
                     source_heads[port][short_source] - shorts_start));
    end else begin
      foreach (credit_cycles[index]) begin
        if (credit_cycles[index] <= watch_cycle - 8) usable = index + 1;
      end
      load = 100.0 * real'(flits_at_watch[other_vc] - from_flits) / real'(watch_cycle - from_cycle);
      if (load < least_load) least_load = load;
      if (usable > most_credits) most_credits = usable;
      if (load < 50.0) begin
        fail($sformatf("tx%0d VC%0d carries %0.2f%% of cycles while VC%0d waits for source %0d's packet", port,
                       other_vc, load, vc, long_source));
      end
    end
    stop_streams();
    far_end[port].hold[vc] = 1'b0;
    watch_packet = null;
    drain();
  endtask

  // One flipped bit in the protected head word of a vault packet
  task automatic test_vault_head_ecc();
    rtr_packet packet;
    logic [255:0] flip;
    int earlier_failures;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);

    // Length bit 2 flipped, so the raw field reads 5 for a one-flit packet
    // Four one-flit packets follow, which a misframed head would take as its body. They are then dropped
    // from the expected queues, so the packets after them are checked on their own.
    $display("vault_head_ecc: a one-flit vault packet for tx2 with its length read as 5 on vault_in");
    earlier_failures = failures;
    packet = make_packet(VAULT, 0, 2, 1);
    flip = '0;
    flip[6] = 1'b1;
    packet.inject_wire(0, flip, '0);
    queue_packet(packet);
    for (int index = 0; index < 4; index++) send(VAULT, 0, index, 1);
    for (int limit = 100; limit > 0 && !traffic_idle(); limit--) step();
    $display("vault_head_ecc: length case, %0d failed checks, %0d of the 4 following packets not delivered",
             failures - earlier_failures, scoreboard.pending);
    if (!traffic_idle()) begin
      fail($sformatf("%0d packets lost after a vault head with a corrected length bit", scoreboard.pending));
      scoreboard.flush();
      clear_pending();
    end
    for (int index = 0; index < 8; index++) send(VAULT, index % 2, index % LINKS, 1 + index % MAX_LENGTH);
    drain(300);

    // Destination bit 1 flipped, so the raw field routes to tx3 instead of tx1
    // Later packets of the same class avoid tx1, where they would queue behind the lost one.
    $display("vault_head_ecc: a one-flit vault packet for tx1 with destination bit 1 flipped on vault_in");
    earlier_failures = failures;
    packet = make_packet(VAULT, 1, 1, 1);
    flip = '0;
    flip[1] = 1'b1;
    packet.inject_wire(0, flip, '0);
    queue_packet(packet);
    for (int index = 0; index < 8; index++) send(VAULT, index % 2, index % 2 == 0 ? 0 : 2 + index % 4 / 2, 1 + index % MAX_LENGTH);
    for (int limit = 300; limit > 0 && !traffic_idle(); limit--) step();
    $display("vault_head_ecc: destination case, %0d failed checks, %0d of 9 packets not delivered",
             failures - earlier_failures, scoreboard.pending);
    if (!traffic_idle()) begin
      fail($sformatf("%0d packets lost after a vault head with a corrected destination bit", scoreboard.pending));
    end
    if (failures == 0) check_quiet();
  endtask

  // Full rate on one VC with credit back at the largest allowed delay
  task automatic test_credit_delay();
    int delays [2] = '{CREDIT_DELAY_LIMIT, CREDIT_DELAY_LIMIT + 3};
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    for (int choice = 0; choice < 2; choice++) begin
      real load;
      far_end[0].delay = delays[choice];
      rx_stream[0] = stream(1 << 0, 4'b0001, 6'b100000, 3);
      wait_cycles(150);
      open_window(1000);
      wait_cycles(1000);
      load = window_load(0);
      $display("credit_delay: 5-flit packets on rx0 VC0 to tx0, credit back %0d cycles after each flit, %0d flits in 1000 cycles (%0.2f%%)",
               delays[choice], busy_cycles[0], load);
      if (delays[choice] <= CREDIT_DELAY_LIMIT && load < 99.0) begin
        fail($sformatf("tx0 carries %0.2f%% of cycles with credit back after %0d cycles", load, delays[choice]));
      end
      drain();
    end
    far_end[0].delay = 4;
    check_quiet();
  endtask

  // Grant cycles where a new descriptor meets another grant
  // Every transmit VC is held at zero credit and each case gives it exactly
  // what the case needs, so the allocation rule fixes the cycle of each grant.
  // A source reaches the crossbar 3 cycles after its grant and the transmit
  // port adds 3 more, so the pins show the grant 6 cycles later.
  localparam int GRANT_TO_PINS = 6;

  function automatic int vc_queue(int source, int vc);
    return source == VAULT ? vc >> 1 : vc;
  endfunction

  function automatic longint granted_cycle(rtr_packet packet);
    return packet.head_out_cycle < 0 ? -1 : packet.head_out_cycle - GRANT_TO_PINS;
  endfunction

  // Queue packets so that each reaches allocation at its offset from the first
  task automatic place(rtr_packet packets [$], int offsets [$]);
    int start [$];
    int first = 0;
    int last = -1000;
    // Find the range by hand, because Verilator 5.046 gets min() and max() of this queue wrong
    foreach (packets[index]) begin
      start.push_back(offsets[index] - (packets[index].source == VAULT ? packets[index].length + 1 : 3));
      if (start[index] < first) first = start[index];
      if (start[index] > last) last = start[index];
    end
    for (int moment = first; moment <= last; moment++) begin
      foreach (packets[index]) begin
        if (start[index] == moment) queue_packet(packets[index]);
      end
      step();
    end
  endtask

  // Return exactly count held credits on each of two VCs of one port
  task automatic exact_credits(int port, int vc, int count, int other_vc, int other_count);
    far_end[port].allowance[vc] += count;
    far_end[port].allowance[other_vc] += other_count;
    while (far_end[port].allowance[vc] != 0 || far_end[port].allowance[other_vc] != 0) step();
    wait_cycles(3);
  endtask

  // Return one held credit and give the cycle in which it is on the pins
  task automatic one_credit(int port, int vc, output longint pin_cycle);
    far_end[port].allowance[vc] = 1;
    while (far_end[port].allowance[vc] != 0) step();
    pin_cycle = cycle;
  endtask

  // Two sources offer one transmit port, the second gap cycles after the first
  // spare is the credit left to the second beyond its length once the first
  // has taken its own.
  task automatic grant_meet(int first_source, int first_vc, int first_length, int second_source, int second_vc,
                            int second_length, int out_port, int gap, int spare);
    rtr_packet first;
    rtr_packet second;
    longint offer;
    longint expected;
    longint credit_cycle;
    first = make_packet(first_source, vc_queue(first_source, first_vc), out_port, first_length);
    second = make_packet(second_source, vc_queue(second_source, second_vc), out_port, second_length);
    exact_credits(out_port, first_vc, first_length, second_vc, second_length + spare);
    place('{first, second}, '{0, gap});
    wait_cycles(16 + first_length + second_length);
    offer = offered_cycle(first);
    if (offered_cycle(second) - offer != gap) begin
      fail($sformatf("sources %0d and %0d offered in cycles %0d and %0d, %0d apart", first_source, second_source,
                     offer, offered_cycle(second), gap));
    end
    if (granted_cycle(first) != offer) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, offered alone in cycle %0d", out_port, first.describe(),
                     granted_cycle(first), offer));
    end

    // The second goes once its output is free and its whole packet has credit
    if (spare >= 0) begin
      expected = offer + (gap > first_length ? gap : first_length);
    end else begin
      if (second.head_out_cycle >= 0) begin
        fail($sformatf("tx%0d granted %s on %0d credits, %0d cycles after a %0d-flit grant on VC %0d", out_port,
                       second.describe(), second_length + spare, gap, first_length, first_vc));
      end
      one_credit(out_port, second_vc, credit_cycle);
      expected = credit_cycle + 2;
    end
    drain();
    if (granted_cycle(second) != expected) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, expected %0d (source %0d, %0d flits on VC %0d, offered %0d cycles before)",
                     out_port, second.describe(), granted_cycle(second), expected, first_source, first_length, first_vc,
                     gap));
    end
  endtask

  // A one-flit packet waits for credit with a longer one behind it in its queue
  // The longer one, for another port with exactly its credit, must follow the
  // one-flit grant in the next cycle.
  task automatic refill_meet(int source, int vc, int length);
    int first_port = (source + vc) % LINKS;
    int second_port = (first_port + 1) % LINKS;
    rtr_packet first;
    rtr_packet second;
    longint credit_cycle;
    first = make_packet(source, vc_queue(source, vc), first_port, 1);
    second = make_packet(source, vc_queue(source, vc), second_port, length);
    exact_credits(second_port, vc, length, vc, 0);
    queue_packet(first);
    queue_packet(second);
    wait_cycles(16 + length);
    if (first.head_out_cycle >= 0) fail($sformatf("tx%0d granted %s with no credit", first_port, first.describe()));
    one_credit(first_port, vc, credit_cycle);
    drain();
    if (granted_cycle(first) != credit_cycle + 2) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, its credit was on the pins in cycle %0d", first_port,
                     first.describe(), granted_cycle(first), credit_cycle));
    end
    if (granted_cycle(second) != granted_cycle(first) + 1) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, expected %0d, the cycle after the one-flit packet ahead of it",
                     second_port, second.describe(), granted_cycle(second), granted_cycle(first) + 1));
    end
  endtask

  // Use up every transmit credit while the far ends hold their returns
  task automatic use_up_credits();
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) far_end[port].hold[vc] = 1'b1;
    end
    wait_cycles(12);
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        for (int left = far_end[port].usable[vc] - far_end[port].used[vc]; left > 0; left -= 4) begin
          send((port + vc) % LINKS, vc, port, left < 4 ? left : 4);
        end
      end
    end
    drain();
  endtask

  // Let the far ends return the held credits
  task automatic return_held_credits();
    for (int port = 0; port < LINKS; port++) begin
      for (int vc = 0; vc < VCS; vc++) far_end[port].hold[vc] = 1'b0;
    end
  endtask

  task automatic test_meets();
    int cases = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    use_up_credits();

    // Next packet of one queue after a one-flit grant
    $display("meets: a queue's next packet follows a one-flit grant on its exact credit, every source and VC");
    for (int source = 0; source < SOURCES; source++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (source == VAULT && vc[0]) continue;
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          refill_meet(source, vc, length);
          cases++;
        end
      end
    end

    // A new descriptor in the cycle after another source's grant on its output
    $display("meets: a packet is offered in the cycle after another source's grant on its output");
    for (int out_port = 0; out_port < LINKS; out_port++) begin
      for (int first = 0; first < SOURCES; first++) begin
        for (int second = 0; second < SOURCES; second++) begin
          int even = 2 * ((first + second + out_port) % 2);
          int same = first != VAULT && second != VAULT ? even | (out_port & 1) : even;
          int length = 1 + (first + 2 * second + out_port) % MAX_LENGTH;
          if (first == second) continue;
          grant_meet(first, even, 2 + (first + second + out_port) % 4, second, even, length, out_port, 1, 0);
          grant_meet(first, same, 1, second, same, length, out_port, 1, 0);
          grant_meet(first, same, 1, second, same, length, out_port, 1, -1);
          if (first != VAULT) grant_meet(first, even | 1, 1, second, even, length, out_port, 1, 0);
          else grant_meet(first, even, 1, second, even | 1, length, out_port, 1, 0);
          cases += 4;
        end
      end
    end

    // A new descriptor in the last cycle of another packet on its output
    $display("meets: a packet is offered in the last cycle of another source's packet, every length");
    for (int out_port = 0; out_port < LINKS; out_port++) begin
      for (int second = 0; second < SOURCES; second++) begin
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          int first = (second + 1 + length % 4) % SOURCES;
          int first_length = 2 + (length + out_port) % 4;
          int vc = 2 * ((second + length) % 2);
          grant_meet(first, vc, first_length, second, vc, length, out_port, first_length - 1, 0);
          cases++;
        end
      end
    end
    $display("meets: %0d cases", cases);

    return_held_credits();
    check_quiet();
  endtask

  // Reservations met by new descriptors
  // Every transmit VC starts at zero credit, as in meets, and each case
  // returns exactly what it needs. A head offered alone and short of credit
  // reserves its output VC at the end of the cycle after its offer, and the
  // reservation holds until the end of the cycle after its owner's grant.
  longint credit_pins [$];

  // Return held credits one per cycle and note the cycle of each on the pins
  task automatic give_credits(int port, int vc, int count);
    int left = count;
    credit_pins = {};
    far_end[port].allowance[vc] = count;
    while (left != 0) begin
      step();
      if (far_end[port].allowance[vc] != left) begin
        left = far_end[port].allowance[vc];
        credit_pins.push_back(cycle);
      end
    end
  endtask

  // First grant that can use the count-th credit just returned
  function automatic longint usable_from(int count);
    return credit_pins[count - 1] + 2;
  endfunction

  function automatic void expect_grant(rtr_packet packet, longint expected, string rule);
    if (granted_cycle(packet) != expected) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, expected %0d: %s", packet.out_port, packet.describe(),
                     granted_cycle(packet), expected, rule));
    end
  endfunction

  function automatic void expect_offset(rtr_packet first, rtr_packet second, int offset);
    if (offered_cycle(second) - offered_cycle(first) != offset) begin
      fail($sformatf("%s offered %0d cycles after %s, expected %0d", second.describe(),
                     offered_cycle(second) - offered_cycle(first), first.describe(), offset));
    end
  endfunction

  function automatic void expect_waiting(rtr_packet packet, string reason);
    if (packet.head_out_cycle >= 0) begin
      fail($sformatf("tx%0d granted %s in cycle %0d %s", packet.out_port, packet.describe(), granted_cycle(packet),
                     reason));
    end
  endfunction

  // Nearest source before another in round-robin order that has a queue for the VC
  function automatic int source_before(int source, int vc, int avoid);
    int found = (source + SOURCES - 1) % SOURCES;
    while (found == avoid || (found == VAULT && vc[0])) found = (found + SOURCES - 1) % SOURCES;
    return found;
  endfunction

  function automatic int source_after(int source, int vc, int avoid);
    int found = (source + 1) % SOURCES;
    while (found == avoid || (found == VAULT && vc[0])) found = (found + 1) % SOURCES;
    return found;
  endfunction

  // Another source's head reserves the VC, then a packet with its own credit is offered
  // Offered in the owner's cycle or the next, it goes at once. From 2 cycles
  // after the owner's offer it waits for the owner's grant and tail.
  task automatic reserved_meet(int source, int vc, int out_port, int owner, int owner_length, int length, int offset);
    rtr_packet first;
    rtr_packet second;
    longint start;
    first = make_packet(owner, vc_queue(owner, vc), out_port, owner_length);
    second = make_packet(source, vc_queue(source, vc), out_port, length);
    give_credits(out_port, vc, length);
    wait_cycles(3);
    place('{first, second}, '{0, offset});
    wait_cycles(20);
    start = offered_cycle(first);
    expect_offset(first, second, offset);
    expect_waiting(first, "short of credit");
    if (offset < 2) begin
      expect_grant(second, start + offset, "offered before the reservation holds");
      give_credits(out_port, vc, owner_length);
      drain();
      expect_grant(first, usable_from(owner_length), "the reserving head once its credit is back");
    end else begin
      expect_waiting(second, "while another head holds the reservation of its VC");
      give_credits(out_port, vc, owner_length);
      drain();
      expect_grant(first, usable_from(owner_length - length), "the reserving head once its credit is back");
      expect_grant(second, granted_cycle(first) + owner_length, "after the reserving packet's tail");
    end
  endtask

  // Two heads wait for one VC of a busy output, the first in round-robin order short of credit
  // No reservation holds at the boundary, so the second goes there, and the
  // first reserves the VC at the same edge.
  task automatic boundary_meet(int source, int vc, int out_port, int length);
    int other_vc = (vc & 2) ^ 2;
    int blocker = source_before(source, vc, source);
    int holder = source_before(blocker, other_vc, source);
    rtr_packet busy;
    rtr_packet first;
    rtr_packet second;
    longint start;
    busy = make_packet(holder, vc_queue(holder, other_vc), out_port, MAX_LENGTH);
    first = make_packet(blocker, vc_queue(blocker, vc), out_port, length + 1);
    second = make_packet(source, vc_queue(source, vc), out_port, length);
    give_credits(out_port, other_vc, MAX_LENGTH);
    give_credits(out_port, vc, length);
    wait_cycles(3);
    place('{busy, first, second}, '{0, 1, 1});
    wait_cycles(20);
    start = offered_cycle(busy);
    expect_offset(busy, first, 1);
    expect_offset(busy, second, 1);
    expect_grant(busy, start, "offered alone with credit");
    expect_grant(second, start + MAX_LENGTH, "at the boundary, where no reservation holds yet");
    expect_waiting(first, "short of credit");
    give_credits(out_port, vc, length + 1);
    drain();
    expect_grant(first, usable_from(length + 1), "the head that reserved at the boundary, once its credit is back");
  endtask

  // The owner's next packet waits in the cycle after the owner's one-flit grant
  // It is either behind the owner in its queue or offered in the grant's cycle.
  task automatic owner_meet(int source, int vc, int out_port, bit behind);
    rtr_packet first;
    rtr_packet second;
    first = make_packet(source, vc_queue(source, vc), out_port, 1);
    second = make_packet(source, vc_queue(source, vc), out_port, 1);
    if (behind) begin
      place('{first, second}, '{0, 1});
      wait_cycles(12);
      expect_waiting(second, "with no credit");
    end else begin
      place('{first}, '{0});
      wait_cycles(12);
      queue_packet(second);
      if (source != VAULT) step();
    end
    expect_waiting(first, "with no credit");
    give_credits(out_port, vc, 2);
    drain();
    expect_grant(first, usable_from(1), "the reserving head once its credit is back");
    if (!behind && offered_cycle(second) != granted_cycle(first)) begin
      fail($sformatf("%s offered in cycle %0d, expected in the owner's grant cycle %0d", second.describe(),
                     offered_cycle(second), granted_cycle(first)));
    end
    expect_grant(second, granted_cycle(first) + 2, "the owner's next packet, in the cycle after the reservation ends");
  endtask

  // A packet offered to its empty queue while another source's head holds the reservation
  // Both one-flit packets wait for credit. The reservation ends in the cycle
  // after the owner's grant, and the packet goes in the cycle after that.
  task automatic release_meet(int source, int vc, int out_port, int owner);
    rtr_packet first;
    rtr_packet second;
    first = make_packet(owner, vc_queue(owner, vc), out_port, 1);
    second = make_packet(source, vc_queue(source, vc), out_port, 1);
    place('{first, second}, '{0, 3});
    wait_cycles(12);
    expect_offset(first, second, 3);
    expect_waiting(first, "with no credit");
    expect_waiting(second, "with no credit");
    give_credits(out_port, vc, 2);
    drain();
    expect_grant(first, usable_from(1), "the reserving head once its credit is back");
    expect_grant(second, granted_cycle(first) + 2, "in the cycle after the reservation ends");
  endtask

  // Let the stalled vault take flits one at a time, each freeing one entry of ejection room
  task automatic give_room(int count);
    repeat (count) begin
      vault_out_allowance = 1;
      while (vault_out_allowance != 0) step();
      wait_cycles(2);
    end
  endtask

  // Another source's head reserves the ejection output, then a shorter packet is offered
  // The vault stalls with the ejection queue full and then takes one flit at
  // a time, so the shorter packet has room first. It must wait until the
  // reserving packet has room and is granted, and leave after its tail. The
  // reserving packet is granted while the vault still stalls, so it follows
  // the filler packets on vault_out with no idle cycle once the vault runs.
  // The ejection output's reservation holds no VC, so it also keeps a packet
  // of the other class off the output.
  localparam int EJECT_STALLED = 0;
  localparam int EJECT_OTHER_CLASS = 1;
  localparam int EJECT_BEHIND = 2;

  task automatic eject_meet(int source, int vc, int form);
    int owner_vc = form == EJECT_OTHER_CLASS ? vc ^ 2 : vc;
    int owner = source_after((source + vc) % SOURCES, owner_vc, source);
    int owner_length = 2 + (source + vc) % 4;
    int length = 1 + source % (owner_length - 1);
    int offset = 2 + (source + vc) % 2;
    int lead_port = (source + vc) % LINKS;
    int filler = 0;
    longint credit_cycle;
    rtr_packet fill [$];
    rtr_packet first;
    rtr_packet lead;
    rtr_packet second;
    rtr_packet last;
    while (filler == source || filler == owner) filler++;

    // Fill the ejection queue exactly while the vault stalls
    vault_out_rate = 0;
    for (int left = EJECT_DEPTH; left > 0; left -= 4) begin
      fill.push_back(make_packet(filler, 0, VAULT, left < 4 ? left : 4));
      queue_packet(fill[$]);
    end
    wait_cycles(30);
    first = make_packet(owner, vc_queue(owner, owner_vc), VAULT, owner_length);
    second = make_packet(source, vc_queue(source, vc), VAULT, length);

    case (form)
      // Offer the reserving packet alone, then the shorter one, and free room for the shorter one
      EJECT_STALLED: begin
        place('{first, second}, '{0, offset});
        wait_cycles(12);
        expect_offset(first, second, offset);
        give_room(owner_length - 1);
      end

      // Offer the shorter packet of the other class once its room is back
      EJECT_OTHER_CLASS: begin
        place('{first}, '{0});
        wait_cycles(12);
        give_room(owner_length - 1);
        queue_packet(second);
      end

      // Queue the shorter packet behind a one-flit packet that waits for transmit credit
      // Its room is back when that packet's credit returns, so it becomes the
      // queue's head while the reservation holds.
      EJECT_BEHIND: begin
        lead = make_packet(source, vc_queue(source, vc), lead_port, 1);
        place('{first, lead}, '{0, offset});
        queue_packet(second);
        wait_cycles(12);
        expect_offset(first, lead, offset);
        expect_waiting(lead, "with no credit");
        give_room(owner_length - 1);
        one_credit(lead_port, vc, credit_cycle);
      end
    endcase

    // Free room for the reserving packet, then let the vault run
    wait_cycles(12);
    give_room(1);
    wait_cycles(12);
    vault_out_rate = 100;
    drain();

    // Check the order on vault_out
    if (form == EJECT_BEHIND && granted_cycle(lead) != credit_cycle + 2) begin
      fail($sformatf("tx%0d granted %s in cycle %0d, its credit was on the pins in cycle %0d", lead_port,
                     lead.describe(), granted_cycle(lead), credit_cycle));
    end
    last = fill[$];
    if (first.head_out_cycle < 0 || first.head_out_cycle != last.head_out_cycle + last.length) begin
      fail($sformatf("vault_out started %s in cycle %0d, expected %0d after the filler's tail: the reserving head must be granted once its room is back",
                     first.describe(), first.head_out_cycle, last.head_out_cycle + last.length));
    end
    if (second.head_out_cycle < 0 || second.head_out_cycle < first.head_out_cycle + owner_length) begin
      fail($sformatf("vault_out started %s in cycle %0d, before the tail of %s (head in cycle %0d), which held the ejection reservation",
                     second.describe(), second.head_out_cycle, first.describe(), first.head_out_cycle));
    end
  endtask

  task automatic test_reserve();
    int cases = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    use_up_credits();

    // Every queue against a reservation of its output VC, on every transmit port
    $display("reserve: every queue meets a reservation of its output VC on every transmit port");
    for (int source = 0; source < SOURCES; source++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (source == VAULT && vc[0]) continue;
        for (int out_port = 0; out_port < LINKS; out_port++) begin
          int owner = source_after((source + out_port) % SOURCES, vc, source);
          int owner_length = 2 + (source + vc + out_port) % 4;
          int length = 1 + (source + out_port) % (owner_length - 1);
          reserved_meet(source, vc, out_port, owner, owner_length, length, (source + vc + out_port) % 2);
          reserved_meet(source, vc, out_port, owner, owner_length, length, 2 + (source + vc + out_port) % 2);
          boundary_meet(source, vc, out_port, 1 + (vc + out_port) % 4);
          owner_meet(source, vc, out_port, 1'b0);
          owner_meet(source, vc, out_port, 1'b1);
          release_meet(source, vc, out_port, owner);
          cases += 6;
        end
      end
    end

    // Every queue against a reservation of the ejection output, while transmit credit is still held
    $display("reserve: every queue meets a reservation of the ejection output");
    for (int form = EJECT_STALLED; form <= EJECT_BEHIND; form++) begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          if (source == VAULT && vc[0]) continue;
          eject_meet(source, vc, form);
          cases++;
        end
      end
    end
    $display("reserve: %0d cases", cases);

    return_held_credits();
    check_quiet();
  endtask

  // Staging gaps met by new descriptors
  // A feeder sends 5-flit packets back to back from an empty port, so with
  // TX_IDLE at 20 the head of its fifth packet meets the first idle and fills
  // the staging queue. The router leaves its next boundary empty, 30 cycles
  // after the first grant, and the packet offered there goes in the next cycle.
  localparam int GAP_INTERVAL = 20;
  localparam int GAP_FEED = 10;

  // Check the logged pins of one port against the idle rule
  // Between the first and the last flit, a cycle without a flit comes only
  // after 20 flits, and a head never follows 20 flits without one.
  function automatic void check_idle_rule(int port, string what);
    int since = 0;
    int first = -1;
    int last = -1;
    foreach (pin_log[port][index]) begin
      if (pin_log[port][index][1]) begin
        if (first < 0) first = index;
        last = index;
      end
    end
    for (int index = first; index >= 0 && index <= last; index++) begin
      longint moment = pin_log_start + index;
      if (!pin_log[port][index][1]) begin
        if (since < GAP_INTERVAL) fail($sformatf("tx%0d idle in cycle %0d after %0d flits (%s)", port, moment, since, what));
        since = 0;
      end else begin
        if (pin_log[port][index][0] && since >= GAP_INTERVAL) begin
          fail($sformatf("tx%0d head in cycle %0d after %0d flits with an idle due (%s)", port, moment, since, what));
        end
        since++;
      end
    end
  endfunction

  task automatic gap_meet(int out_port, int source, int offset);
    int feeder = (out_port + 1) % LINKS;
    rtr_packet packets [$];
    int offsets [$];
    rtr_packet packet;
    longint start;
    string what;
    for (int index = 0; index < GAP_FEED; index++) begin
      packets.push_back(make_packet(feeder, 0, out_port, MAX_LENGTH));
      offsets.push_back(MAX_LENGTH * index);
    end
    packet = make_packet(source, vc_queue(source, 2), out_port, 1 + (source + offset) % MAX_LENGTH);
    packets.push_back(packet);
    offsets.push_back(offset);
    for (int port = 0; port < LINKS; port++) pin_log[port] = {};
    pin_log_start = cycle;
    pin_logging = 1'b1;
    place(packets, offsets);
    drain();
    wait_cycles(4);
    pin_logging = 1'b0;

    what = $sformatf("%s offered %0d cycles after the feeder's first", packet.describe(), offset);
    start = offered_cycle(packets[0]);
    expect_offset(packets[0], packet, offset);
    expect_grant(packets[0], start, "the feeder's first packet, offered alone");
    if (pin_log[out_port][start + 26 - pin_log_start][1]) begin
      fail($sformatf("tx%0d sends a flit in cycle %0d, where the idle is due (%s)", out_port, start + 26, what));
    end
    expect_grant(packet, start + 31, "in the cycle after the boundary that the staging queue leaves empty");
    check_idle_rule(out_port, what);
  endtask

  task automatic test_gaps();
    int cases = 0;
    configure(CUBE, ROUTE, 4'b0000, 16'(GAP_INTERVAL));
    $display("gaps: a packet offered at the boundary that a full staging queue leaves empty, every source and port");
    for (int out_port = 0; out_port < LINKS; out_port++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (source == (out_port + 1) % LINKS) continue;
        gap_meet(out_port, source, 29);
        gap_meet(out_port, source, 30);
        cases += 2;
      end
    end
    $display("gaps: %0d cases", cases);
    check_quiet();
  endtask

  // Idle due on the transmit pins
  // A head must not follow N or more flits without a cycle without a flit, N
  // being the TX_IDLE in use in the cycle before the pins. Only a full staging
  // queue sends such a head, and it fills only at an idle taken while a flit is
  // due. The router then leaves its next packet boundary empty, so the heads
  // granted up to that idle pass through the queue one cycle late, within
  // GRANT_TO_PINS cycles of the idle on the pins, and are not judged. This
  // holds for the one-entry queue of the default TX_STAGE_ENTRIES.
  typedef struct {
    longint from;
    logic [15:0] interval;
  } idle_change_t;

  idle_change_t idle_changes [$];
  logic [15:0] idle_written = '0;
  logic [15:0] idle_in_use = '0;
  longint idle_run [LINKS];
  longint idle_gap [LINKS];
  bit idle_taken [LINKS];
  bit idle_missed [LINKS];
  int idle_heads = 0;
  int idle_excused = 0;

  function automatic void monitor_idle();
    // Use a new TX_IDLE from the second cycle after the AXI edge that writes it
    while (idle_changes.size() != 0 && idle_changes[0].from <= cycle - 1) idle_in_use = idle_changes.pop_front().interval;

    for (int port = 0; port < LINKS; port++) begin
      bit due = idle_in_use != 0 && idle_run[port] >= longint'(idle_in_use);
      if (!rst_n || !tx_valid[port]) begin
        idle_taken[port] = rst_n && due;
        idle_missed[port] = 1'b0;
        idle_run[port] = 0;
        idle_gap[port] = cycle;
        continue;
      end
      if (tx_head[port] && idle_in_use != 0) begin
        idle_heads++;
        if (due && idle_taken[port] && cycle <= idle_gap[port] + GRANT_TO_PINS) begin
          idle_excused++;
        end else if (due && !idle_missed[port]) begin
          // Report each missed idle once, at its first head
          fail($sformatf("tx%0d head in cycle %0d after %0d flits without an idle, TX_IDLE %0d in use: the idle was due",
                         port, cycle, idle_run[port], idle_in_use));
          idle_missed[port] = 1'b1;
        end
      end
      idle_run[port]++;
    end

    // Note a TX_IDLE written at this cycle's AXI edge
    if (reg_value[3][15:0] != idle_written) begin
      idle_written = reg_value[3][15:0];
      idle_changes.push_back('{cycle + 2, idle_written});
    end
  endfunction

  // Vault offers while rst_n is low
  // The vault offers a real flit in the first reset cycle and on through the
  // reset. None may transfer, so it still holds the flit when the reset ends,
  // and then gives the packet up or offers it again from its head.
  task automatic wait_vault_empty();
    for (int limit = 400; limit > 0 && (!traffic_idle() || vault_in_ready != 2'b11); limit--) step();
    if (!traffic_idle() || vault_in_ready != 2'b11) fail($sformatf("vault_in_ready %b with the bench's traffic %s", vault_in_ready,
                                                                  traffic_idle() ? "drained" : "not drained"));
  endtask

  task automatic reset_offer(int packet_class, int length, int at_flit, int low_for, bit again);
    rtr_packet packet;
    longint fall;
    longint rise;
    int out_port = (packet_class + 2 * length + at_flit) % OUTPUTS;
    string what;
    wait_vault_empty();
    packet = make_packet(VAULT, packet_class, out_port, length);
    what = $sformatf("flit %0d of a %0d-flit class %0d packet", at_flit, length, packet_class);
    queue_packet(packet);
    vault_reset_offer = 1'b1;
    vault_offer_again = again;
    wait_cycles(at_flit);

    // Fall in the cycle in which the vault offers the flit
    if (vault_in_ready != 2'b11) fail($sformatf("vault_in_ready %b in the cycle before the reset", vault_in_ready));
    core_reset_left = low_for;
    step();
    fall = cycle;
    if (!vault_in_valid || vault_in_class !== 1'(packet_class) || vault_in_head !== (at_flit == 0) ||
        vault_in_flit !== {packet.check[at_flit], packet.data[at_flit]}) begin
      fail($sformatf("bench did not offer %s in the first reset cycle", what));
    end
    while (core_reset_left > 0) step();
    if (vault_pending[packet_class].size() == 0 || vault_pending[packet_class][0] != packet ||
        vault_index[packet_class] != at_flit) begin
      fail($sformatf("vault lost %s offered in reset cycle %0d, so a transfer was seen", what, fall));
    end

    // Offer it again from the first cycle after the reset, or give it up
    vault_first_cycle = again;
    step();
    rise = cycle;
    vault_reset_offer = 1'b0;
    if (again) begin
      drain();
      if (packet.sent_cycle[0] != rise + 1) begin
        fail($sformatf("%s offered again from cycle %0d took its head in cycle %0d, expected %0d", packet.describe(),
                       rise, packet.sent_cycle[0], rise + 1));
      end
      $display("vault_reset: %s offered from reset cycle %0d on (ready %b there), rst_n low for %0d cycles, offered again and delivered",
               what, fall, ready_at_fall, rise - fall);
    end else begin
      wait_cycles(40);
      if (!traffic_idle()) fail($sformatf("bench still holds traffic after giving up %s", what));
      axi_expect(12'h150, 32'h0);
      $display("vault_reset: %s offered from reset cycle %0d on (ready %b there), rst_n low for %0d cycles, given up, nothing delivered",
               what, fall, ready_at_fall, rise - fall);
    end
    wait_cycles(VC_CREDITS + 8);
  endtask

  // Both classes in flight when rst_n falls
  task automatic reset_offer_both(int offset, int low_for, bit again);
    rtr_packet packets [2];
    longint rise;
    wait_vault_empty();
    for (int packet_class = 0; packet_class < 2; packet_class++) begin
      packets[packet_class] = make_packet(VAULT, packet_class, (packet_class + offset) % OUTPUTS, MAX_LENGTH);
      queue_packet(packets[packet_class]);
    end
    vault_reset_offer = 1'b1;
    vault_offer_again = again;
    wait_cycles(offset);
    core_reset_left = low_for;
    step();
    while (core_reset_left > 0) step();
    step();
    rise = cycle;
    vault_reset_offer = 1'b0;
    if (again) begin
      drain();
      for (int packet_class = 0; packet_class < 2; packet_class++) begin
        if (packets[packet_class].sent_cycle[0] <= rise) fail($sformatf("%s took its head before the reset ended", packets[packet_class].describe()));
      end
    end else begin
      wait_cycles(40);
      if (!traffic_idle()) fail("bench still holds traffic after giving up both vault packets");
      axi_expect(12'h150, 32'h0);
    end
    $display("vault_reset: two 5-flit packets of both classes, reset after %0d cycles of offers, %s", offset,
             again ? "offered again and delivered" : "given up, nothing delivered");
    wait_cycles(VC_CREDITS + 8);
  endtask

  task automatic test_vault_reset();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    offers_in_reset = 0;

    // Head of a one-flit packet in the first reset cycle, with empty injection queues before it
    $display("vault_reset: the head of a one-flit packet offered in the first cycle of rst_n low, then given up");
    reset_offer(0, 1, 0, 8, 1'b0);
    reset_offer(1, 1, 0, 8, 1'b0);

    // Each flit of a packet in the first reset cycle
    $display("vault_reset: rst_n falls at each flit of a vault packet, which is given up or offered again");
    for (int at_flit = 0; at_flit < MAX_LENGTH; at_flit++) begin
      reset_offer(at_flit % 2, MAX_LENGTH, at_flit, 8 + at_flit, 1'b1);
      reset_offer((at_flit + 1) % 2, MAX_LENGTH, at_flit, 8, 1'b0);
    end
    reset_offer(1, 3, 0, 12, 1'b1);

    // Both classes at once
    $display("vault_reset: both classes offered when rst_n falls");
    for (int offset = 0; offset < 6; offset += 2) begin
      reset_offer_both(offset, 9, offset != 2);
    end

    // Resets in full traffic, the vault offering on through each
    $display("vault_reset: four resets in full traffic, the vault offering through each and again after it");
    start_traffic();
    vault_reset_offer = 1'b1;
    vault_offer_again = 1'b1;
    for (int index = 0; index < 4; index++) begin
      wait_cycles(80 + 37 * index);
      core_reset_left = 8 + index;
      step();
      while (core_reset_left > 0) step();
      step();
    end
    vault_reset_offer = 1'b0;
    wait_cycles(200);
    drain();
    $display("vault_reset: %0d real vault flits offered in reset cycles, none taken", offers_in_reset);
    if (offers_in_reset == 0) fail("the vault offered no real flit while rst_n was low");
    check_quiet();
  endtask

  // Idle count across TX_IDLE writes under traffic
  localparam int LONG_RUN = 65537;

  // Raise TX_IDLE from 16 to 20 under back-to-back 5-flit packets on tx0
  // The idle due since the 16th flit waits for the fifth head. The write puts
  // 20 in use from the cycle in which flit `flit` is due, so at the fifth head
  // 20 flits have gone and the idle comes there.
  task automatic idle_raise(int flit);
    rtr_packet packets [$];
    longint first;
    longint write_edge;
    int base;
    int tag;
    axi_write(12'h00C, 32'd16);
    wait_cycles(20);

    // Start in a cycle that puts the write on an AXI edge
    if ((cycle + flit) % 2 == 0) step();
    for (int port = 0; port < LINKS; port++) pin_log[port] = {};
    pin_log_start = cycle;
    pin_logging = 1'b1;
    for (int index = 0; index < 8; index++) begin
      packets.push_back(make_packet(1, 0, 0, MAX_LENGTH));
      queue_packet(packets[index]);
    end
    for (int limit = 40; limit > 0 && packets[0].head_out_cycle < 0; limit--) step();
    first = packets[0].head_out_cycle;
    write_edge = first + flit - 4;
    if (first < 0 || write_edge % 2 == 0 || cycle > write_edge - 2) begin
      fail($sformatf("bench cannot place the TX_IDLE write: first head on tx0 in cycle %0d", first));
      drain();
      pin_logging = 1'b0;
      return;
    end
    while (cycle < write_edge - 2) step();
    tag = axi_queue_write(12'h00C, 32'd20, 4'hF, 0, 0);
    axi_wait(tag);
    if (axi_accept_cycle[tag] != write_edge) begin
      fail($sformatf("TX_IDLE write performed at the AXI edge ending cycle %0d, expected %0d", axi_accept_cycle[tag], write_edge));
    end
    drain();
    pin_logging = 1'b0;

    // Twenty flits, the idle, then the fifth head
    base = int'(first - pin_log_start);
    for (int index = 0; index < 20; index++) begin
      if (!pin_log[0][base + index][1]) fail($sformatf("tx0 idle in cycle %0d after %0d flits", first + index, index));
    end
    if (pin_log[0][base + 20][1]) begin
      fail($sformatf("tx0 sends a flit in cycle %0d after 20 flits, TX_IDLE 20 in use from flit %0d: the idle is due there",
                     first + 20, flit));
    end
    if (pin_log[0][base + 21] != 2'b11) fail($sformatf("tx0 sends no head in cycle %0d, after its idle", first + 21));
    $display("idle_raise: TX_IDLE 20 in use from cycle %0d, when flit %0d is due; first flit in cycle %0d, tx0 valid %b in cycle %0d",
             write_edge + 2, flit, first, pin_log[0][base + 20][1], first + 20);
  endtask

  // Write TX_IDLE 2 and 8 in turn while rx1 and rx2 keep tx0 busy
  task automatic idle_toggle();
    int spacing [8] = '{3, 7, 12, 5, 9, 16, 4, 11};
    int heads = idle_heads;
    int excused = idle_excused;
    rx_stream[1] = stream(1 << 0, 4'b0001, 6'b100000, 2);
    rx_stream[2] = stream(1 << 0, 4'b0100, 6'b111110, 2);
    wait_cycles(30);
    for (int index = 0; index < 40; index++) begin
      axi_write(12'h00C, index % 2 == 0 ? 32'd2 : 32'd8);
      wait_cycles(2 * spacing[index % 8]);
    end
    drain();
    $display("idle_toggle: 40 writes of TX_IDLE 2 and 8, %0d heads on tx0 judged, %0d of them behind a full staging queue",
             idle_heads - heads, idle_excused - excused);
  endtask

  // Raise TX_IDLE from 0 to 16 after a run longer than the count's 16 bits
  // The count is above 16, so the idle comes at the first head due from the
  // cycle in which 16 is in use.
  task automatic idle_long_run();
    longint start;
    longint write_edge;
    longint idle_at = -1;
    int tag;
    axi_write(12'h00C, 32'd0);
    wait_cycles(20);
    watchdog_allowance += LONG_RUN + 4000;

    // Start in a cycle that lets the write meet the end of the run on an AXI edge
    if (cycle % 2 == 0) step();
    rx_stream[1] = stream(1 << 0, 4'b0001, 6'b111110, 2);
    rx_stream[2] = stream(1 << 0, 4'b0100, 6'b111110, 2);
    wait_cycles(100);

    // Count from the last cycle without a flit, which must stay the last
    start = idle_gap[0];
    while (idle_gap[0] == start && cycle < start + LONG_RUN - 40) step();
    if (idle_gap[0] != start) begin
      fail($sformatf("tx0 idle in cycle %0d at TX_IDLE 0, %0d flits into the run", idle_gap[0], idle_gap[0] - start - 1));
      drain();
      return;
    end

    // Put 16 in use once the port has sent LONG_RUN flits, or one more to meet an AXI edge
    write_edge = start + LONG_RUN - 2;
    if (write_edge % 2 == 0) write_edge++;
    while (cycle < write_edge - 2) step();
    for (int port = 0; port < LINKS; port++) pin_log[port] = {};
    pin_log_start = cycle;
    pin_logging = 1'b1;
    tag = axi_queue_write(12'h00C, 32'd16, 4'hF, 0, 0);
    axi_wait(tag);
    if (axi_accept_cycle[tag] != write_edge) begin
      fail($sformatf("TX_IDLE write performed at the AXI edge ending cycle %0d, expected %0d", axi_accept_cycle[tag], write_edge));
    end
    for (int limit = 40; limit > 0 && idle_gap[0] == start; limit--) step();
    if (idle_gap[0] != start) idle_at = idle_gap[0];
    drain();
    pin_logging = 1'b0;

    // Only body flits between the write and the idle, then a head
    if (idle_at < 0) begin
      fail($sformatf("tx0 sends no idle within 40 cycles of TX_IDLE 16 in use from cycle %0d", write_edge + 2));
    end else begin
      longint early_head = -1;
      if (idle_at < write_edge + 3) fail($sformatf("tx0 idle in cycle %0d, before TX_IDLE 16 is in use", idle_at));
      for (longint moment = write_edge + 3; moment < idle_at && early_head < 0; moment++) begin
        if (pin_log[0][moment - pin_log_start] == 2'b11) early_head = moment;
      end
      if (early_head >= 0 || idle_at > write_edge + 2 + MAX_LENGTH) begin
        fail($sformatf("tx0 idle in cycle %0d, TX_IDLE 16 in use from cycle %0d, first head after it in cycle %0d: the idle is due at the first head",
                       idle_at, write_edge + 2, early_head));
      end
      if (pin_log[0][idle_at + 1 - pin_log_start] != 2'b11) fail($sformatf("tx0 sends no head in cycle %0d, after its idle", idle_at + 1));
    end
    $display("idle_long: %0d flits on tx0 without an idle at TX_IDLE 0, TX_IDLE 16 written at the AXI edge ending cycle %0d, idle in cycle %0d",
             write_edge + 2 - start, write_edge, idle_at);
  endtask

  task automatic test_idle_raise();
    int heads = idle_heads;
    configure(CUBE, ROUTE, 4'b0000, 16'd16);
    $display("idle_raise: 5-flit packets back to back on tx0 at TX_IDLE 16, raised to 20 while the first idle waits for a head");
    for (int flit = 17; flit <= 21; flit++) idle_raise(flit);
    $display("idle_raise: %0d heads judged against the idle due", idle_heads - heads);
    check_quiet();
  endtask

  task automatic test_idle_toggle();
    configure(CUBE, ROUTE, 4'b0000, 16'd8);
    $display("idle_toggle: TX_IDLE written 2 and 8 in turn under traffic to tx0");
    idle_toggle();
    check_quiet();
  endtask

  task automatic test_idle_long();
    configure(CUBE, ROUTE, 4'b0000, 16'd0);
    $display("idle_long: rx1 and rx2 keep tx0 busy for %0d flits at TX_IDLE 0, then TX_IDLE 16 is written", LONG_RUN);
    idle_long_run();
    check_quiet();
  endtask

  // Add a test and the cases that follow it in the same run
  // The idle cases follow idle and the vault reset cases follow
  // transfer_reset, so the design's twelve runs hold them unchanged.
  function automatic void add_test(ref string names [$], input string name);
    names.push_back(name);
    case (name)
      "idle": begin
        names.push_back("idle_raise");
        names.push_back("idle_toggle");
        names.push_back("idle_long");
      end
      "transfer_reset": names.push_back("vault_reset");
      default: ;
    endcase
  endfunction

  // Run the selected tests, separated by '+', each from a fresh start
  initial begin
    string names [$];
    int start = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == "+") begin
        add_test(names, test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    check_model();
    foreach (names[index]) begin
      stop_streams();
      start_up();
      case (names[index])
        "workload": test_workload();
        "latency": test_latency();
        "lengths": test_lengths();
        "dateline": test_dateline();
        "ecc": test_ecc();
        "axi": test_axi();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "axi_channels": test_axi_channels();
        "transfer_reset": test_transfer_reset();
        "vault_stall": test_vault_stall();
        "class_block": test_class_block();
        "credit_limit": test_credit_limit();
        "idle": test_idle();
        "late_neighbour": test_late_neighbour();
        "neighbour_reset": test_neighbour_reset();
        "credit_starve": test_credit_starve();
        "vault_head_ecc": test_vault_head_ecc();
        "credit_delay": test_credit_delay();
        "meets": test_meets();
        "reserve": test_reserve();
        "gaps": test_gaps();
        "vault_reset": test_vault_reset();
        "idle_raise": test_idle_raise();
        "idle_toggle": test_idle_toggle();
        "idle_long": test_idle_long();
        default: fail($sformatf("unknown test %s", names[index]));
      endcase
      $display("%s finished in cycle %0d", names[index], cycle);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
  end

endmodule
