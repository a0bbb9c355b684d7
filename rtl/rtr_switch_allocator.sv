// Switch allocator

module rtr_switch_allocator
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [NUM_SOURCES-1:0]              desc_valid,
  input  logic [NUM_SOURCES-1:0][1:0]         desc_vc,
  input  logic [NUM_SOURCES-1:0][2:0]         desc_out_port,
  input  logic [NUM_SOURCES-1:0]              desc_out_dl,
  input  logic [NUM_SOURCES-1:0][2:0]         desc_len,

  input  logic [NUM_LINKS-1:0][VC_COUNT-1:0]  credit_return,
  input  logic                                eject_pop,
  input  logic [NUM_LINKS-1:0]                stage_full,

  output logic [NUM_SOURCES-1:0]              rd_valid,
  output logic [NUM_SOURCES-1:0][1:0]         rd_vc,
  output logic [NUM_SOURCES-1:0][4:0]         rd_ptr,
  output logic [NUM_SOURCES-1:0]              rd_head,
  output logic [NUM_SOURCES-1:0]              rd_tail,
  output logic [NUM_SOURCES-1:0][2:0]         rd_out_port,
  output logic [NUM_SOURCES-1:0][1:0]         rd_out_vc
);

  localparam int QUEUE_COUNT = VC_COUNT;
  localparam int CLASS_COUNT = 2;
  localparam int CREDIT_BITS = $clog2(CREDITS_PER_VC + 1);
  localparam int EJECT_BITS = $clog2(EJECT_DEPTH + 1);
  localparam int REST_BITS = MAX_PACKET - 1;

  typedef logic [NUM_SOURCES-1:0] source_set_t;

  // Parallel round-robin arbiter, first marks the highest priority
  function automatic source_set_t round_robin(input source_set_t request, input source_set_t first);
    source_set_t grant;
    logic term;
    grant = '0;
    for (int i = 0; i < NUM_SOURCES; i++) begin
      for (int k = 0; k < NUM_SOURCES; k++) begin
        term = request[i] & first[k];
        for (int j = 0; j < NUM_SOURCES; j++) begin
          term = term & ~(request[j] & (((j - k + NUM_SOURCES) % NUM_SOURCES) < ((i - k + NUM_SOURCES) % NUM_SOURCES)));
        end
        grant[i] = grant[i] | term;
      end
    end
    return grant;
  endfunction

  // Local reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Descriptor decode
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  desc_queue;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0]  desc_port_onehot;
  logic [NUM_SOURCES-1:0][MAX_PACKET-1:0]   desc_len_onehot;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_decode
    for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_port
      assign desc_port_onehot[s][o] = desc_out_port[s] == o;
    end

    for (genvar n = 0; n < MAX_PACKET; n++) begin : g_length
      assign desc_len_onehot[s][n] = desc_len[s] == n + 1;
    end

    // Vault descriptors carry their class in bit 1, as a VC value does
    if (s == VAULT) begin : g_vault
      assign desc_queue[s] = {2'b00, desc_valid[s] & desc_vc[s][1], desc_valid[s] & ~desc_vc[s][1]};
    end else begin : g_link
      for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
        assign desc_queue[s][q] = desc_valid[s] & (desc_vc[s] == q);
      end
    end
  end

  // Allocation state
  logic [NUM_LINKS-1:0][VC_COUNT-1:0][MAX_PACKET-1:0]        credit_ready;
  logic [MAX_PACKET-1:0]                                     eject_ready;
  logic [NUM_OUTPUTS-1:0][REST_BITS-1:0]                     output_rest;
  logic [NUM_SOURCES-1:0][REST_BITS-1:0]                     source_rest;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   queue_first;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]                   source_first;

  // Queue candidates
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   eligible;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][NUM_OUTPUTS-1:0]  candidate_port;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][VC_COUNT-1:0]     candidate_vc;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][MAX_PACKET-1:0]   candidate_len;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][4:0]              read_pointer;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   pop;

  // Mask busy and staged outputs
  logic [NUM_OUTPUTS-1:0]                                    output_free;
  logic [NUM_LINKS-1:0][VC_COUNT-1:0][MAX_PACKET-1:0]        link_fit;
  logic [MAX_PACKET-1:0]                                     eject_fit;

  for (genvar o = 0; o < NUM_LINKS; o++) begin : g_free
    assign output_free[o] = ~output_rest[o][0] & ~stage_full[o];

    for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
      assign link_fit[o][v] = credit_ready[o][v] & {MAX_PACKET{output_free[o]}};
    end
  end

  assign output_free[VAULT] = ~output_rest[VAULT][0];
  assign eject_fit = eject_ready & {MAX_PACKET{output_free[VAULT]}};

  // Descriptor queues
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
      localparam int DEPTH = (s == VAULT) ? INJECT_DEPTH : VC_DEPTH;
      localparam int INDEX_BITS = $clog2(DEPTH);
      localparam int CLASS = (s == VAULT) ? q : q / 2;

      if (s != VAULT || q < CLASS_COUNT) begin : g_active
        logic [6:0]             body [DEPTH];
        logic [INDEX_BITS-1:0]  body_write;
        logic [INDEX_BITS-1:0]  body_read;
        logic [INDEX_BITS:0]    body_count;
        logic                   body_empty;
        logic                   body_push;
        logic                   body_pull;
        logic [6:0]             body_out;
        logic [NUM_OUTPUTS-1:0] body_port;
        logic [MAX_PACKET-1:0]  body_len;
        logic                   store;

        logic                   head_valid;
        logic [NUM_OUTPUTS-1:0] head_port;
        logic                   head_dl;
        logic [MAX_PACKET-1:0]  head_len;

        logic                   valid;
        logic                   dl;
        logic [NUM_OUTPUTS-1:0] fit;
        logic [2:0]             length;
        logic [4:0]             pointer;

        // Select the head or the bypassed descriptor
        assign valid = head_valid | desc_queue[s][q];
        assign dl = head_valid ? head_dl : desc_out_dl[s];
        assign candidate_port[s][q] = head_valid ? head_port : desc_port_onehot[s];
        assign candidate_len[s][q] = head_valid ? head_len : desc_len_onehot[s];
        assign candidate_vc[s][q] = {dl & (CLASS == 1), ~dl & (CLASS == 1), dl & (CLASS == 0), ~dl & (CLASS == 0)};

        // Check credit and output for the whole packet
        for (genvar o = 0; o < NUM_LINKS; o++) begin : g_link
          assign fit[o] = dl ? |(candidate_len[s][q] & link_fit[o][2 * CLASS + 1]) : |(candidate_len[s][q] & link_fit[o][2 * CLASS]);
        end

        assign fit[VAULT] = |(candidate_len[s][q] & eject_fit);
        assign eligible[s][q] = valid & |(candidate_port[s][q] & fit) & ~source_rest[s][0];

        // Queue body behind the head
        assign body_empty = body_count == 0;
        assign store = head_valid & desc_queue[s][q];
        assign body_push = store & ~(pop[s][q] & body_empty);
        assign body_pull = pop[s][q] & ~body_empty;
        assign body_out = body[body_read];

        for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_body_port
          assign body_port[o] = body_out[6:4] == o;
        end

        for (genvar n = 0; n < MAX_PACKET; n++) begin : g_body_length
          assign body_len[n] = body_out[2:0] == n + 1;
        end

        always_ff @(posedge clk) begin
          if (body_push) begin
            body[body_write] <= {desc_out_port[s], desc_out_dl[s], desc_len[s]};
          end
        end

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            body_write <= '0;
            body_read <= '0;
            body_count <= '0;
          end else begin
            body_write <= body_write + INDEX_BITS'(body_push);
            body_read <= body_read + INDEX_BITS'(body_pull);
            body_count <= body_count + (INDEX_BITS + 1)'(body_push) - (INDEX_BITS + 1)'(body_pull);
          end
        end

        // Refill the head register
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            head_valid <= 1'b0;
          end else if (pop[s][q]) begin
            head_valid <= ~body_empty | store;
          end else begin
            head_valid <= valid;
          end
        end

        always_ff @(posedge clk) begin
          if (pop[s][q] && !body_empty) begin
            head_port <= body_port;
            head_dl <= body_out[3];
            head_len <= body_len;
          end else if (pop[s][q] || !head_valid) begin
            head_port <= desc_port_onehot[s];
            head_dl <= desc_out_dl[s];
            head_len <= desc_len_onehot[s];
          end
        end

        // Advance the read pointer past the packet
        always_comb begin
          length = '0;
          for (int n = 0; n < MAX_PACKET; n++) begin
            length = length | (candidate_len[s][q][n] ? 3'(n + 1) : 3'd0);
          end
        end

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            pointer <= '0;
          end else if (pop[s][q]) begin
            pointer <= (pointer + 5'(length)) & 5'(DEPTH - 1);
          end
        end

        assign read_pointer[s][q] = pointer;
      end else begin : g_unused
        assign eligible[s][q] = 1'b0;
        assign candidate_port[s][q] = '0;
        assign candidate_vc[s][q] = '0;
        assign candidate_len[s][q] = '0;
        assign read_pointer[s][q] = '0;
      end
    end
  end

  // Source choice
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  pick;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0]  offer;
  logic [NUM_SOURCES-1:0][VC_COUNT-1:0]     pick_vc;
  logic [NUM_SOURCES-1:0][MAX_PACKET-1:0]   pick_len;
  logic [NUM_SOURCES-1:0][REST_BITS-1:0]    pick_rest;
  logic [NUM_SOURCES-1:0][4:0]              pick_pointer;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_pick
    assign pick[s] = QUEUE_COUNT'(round_robin(NUM_SOURCES'(eligible[s]), NUM_SOURCES'(queue_first[s])));

    always_comb begin
      offer[s] = '0;
      pick_vc[s] = '0;
      pick_len[s] = '0;
      pick_pointer[s] = '0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        offer[s] = offer[s] | (candidate_port[s][q] & {NUM_OUTPUTS{pick[s][q]}});
        pick_vc[s] = pick_vc[s] | (candidate_vc[s][q] & {VC_COUNT{pick[s][q]}});
        pick_len[s] = pick_len[s] | (candidate_len[s][q] & {MAX_PACKET{pick[s][q]}});
        pick_pointer[s] = pick_pointer[s] | (read_pointer[s][q] & {5{pick[s][q]}});
      end
    end

    for (genvar i = 0; i < REST_BITS; i++) begin : g_rest
      assign pick_rest[s][i] = |pick_len[s][MAX_PACKET-1:i+1];
    end
  end

  // Output choice
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]  request;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]  win;
  logic [NUM_SOURCES-1:0]                   granted;

  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_request
      assign request[o][s] = offer[s][o];
    end

    assign win[o] = round_robin(request[o], source_first[o]);
  end

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_granted
    always_comb begin
      granted[s] = 1'b0;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        granted[s] = granted[s] | win[o][s];
      end
    end

    assign pop[s] = pick[s] & {QUEUE_COUNT{granted[s]}};
  end

  // Hold outputs and sources for the packet
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output_rest
    logic [REST_BITS-1:0] load;

    always_comb begin
      load = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        load = load | (pick_rest[s] & {REST_BITS{win[o][s]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        output_rest[o] <= '0;
        source_first[o] <= NUM_SOURCES'(1);
      end else begin
        output_rest[o] <= (output_rest[o] >> 1) | load;
        if (|win[o]) begin
          source_first[o] <= {win[o][NUM_SOURCES-2:0], win[o][NUM_SOURCES-1]};
        end
      end
    end
  end

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source_rest
    logic [QUEUE_COUNT-1:0] next_first;

    if (s == VAULT) begin : g_vault
      assign next_first = {2'b00, pick[s][0], pick[s][1]};
    end else begin : g_link
      assign next_first = {pick[s][QUEUE_COUNT-2:0], pick[s][QUEUE_COUNT-1]};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        source_rest[s] <= '0;
        queue_first[s] <= QUEUE_COUNT'(1);
      end else begin
        source_rest[s] <= (source_rest[s] >> 1) | (pick_rest[s] & {REST_BITS{granted[s]}});
        if (granted[s]) begin
          queue_first[s] <= next_first;
        end
      end
    end
  end

  // Transmit credits
  for (genvar o = 0; o < NUM_LINKS; o++) begin : g_credit
    for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
      logic [CREDIT_BITS-1:0] count;
      logic [CREDIT_BITS-1:0] base;
      logic [CREDIT_BITS-1:0] next_count;
      logic [MAX_PACKET-1:0]  next_ready;
      logic [MAX_PACKET-1:0]  take;
      logic                   keep;

      assign base = count + CREDIT_BITS'(credit_return[o][v]);

      // Find the length granted on this VC
      always_comb begin
        take = '0;
        keep = 1'b1;
        for (int s = 0; s < NUM_SOURCES; s++) begin
          take = take | (pick_len[s] & {MAX_PACKET{win[o][s] & pick_vc[s][v]}});
          keep = keep & ~(win[o][s] & pick_vc[s][v]);
        end
      end

      // Subtract it from every precomputed difference
      always_comb begin
        next_count = base & {CREDIT_BITS{keep}};
        for (int d = 0; d < MAX_PACKET; d++) begin
          next_count = next_count | ((base - CREDIT_BITS'(d + 1)) & {CREDIT_BITS{take[d]}});
        end

        for (int n = 0; n < MAX_PACKET; n++) begin
          next_ready[n] = keep & (base >= CREDIT_BITS'(n + 1));
          for (int d = 0; d < MAX_PACKET; d++) begin
            next_ready[n] = next_ready[n] | (take[d] & (base >= CREDIT_BITS'(n + d + 2)));
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count <= '0;
          credit_ready[o][v] <= '0;
        end else begin
          count <= next_count;
          credit_ready[o][v] <= next_ready;
        end
      end
    end
  end

  // Ejection queue space
  logic [EJECT_BITS-1:0]  eject_space;
  logic [EJECT_BITS-1:0]  eject_base;
  logic [EJECT_BITS-1:0]  eject_next;
  logic [MAX_PACKET-1:0]  eject_next_ready;
  logic [MAX_PACKET-1:0]  eject_take;
  logic                   eject_keep;

  assign eject_base = eject_space + EJECT_BITS'(eject_pop);

  always_comb begin
    eject_take = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      eject_take = eject_take | (pick_len[s] & {MAX_PACKET{win[VAULT][s]}});
    end
  end

  assign eject_keep = ~|win[VAULT];

  always_comb begin
    eject_next = eject_base & {EJECT_BITS{eject_keep}};
    for (int d = 0; d < MAX_PACKET; d++) begin
      eject_next = eject_next | ((eject_base - EJECT_BITS'(d + 1)) & {EJECT_BITS{eject_take[d]}});
    end

    for (int n = 0; n < MAX_PACKET; n++) begin
      eject_next_ready[n] = eject_keep & (eject_base >= EJECT_BITS'(n + 1));
      for (int d = 0; d < MAX_PACKET; d++) begin
        eject_next_ready[n] = eject_next_ready[n] | (eject_take[d] & (eject_base >= EJECT_BITS'(n + d + 2)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eject_space <= EJECT_BITS'(EJECT_DEPTH);
      eject_ready <= '1;
    end else begin
      eject_space <= eject_next;
      eject_ready <= eject_next_ready;
    end
  end

  // Read requests
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_read
    localparam logic [4:0] POINTER_MASK = (s == VAULT) ? 5'(INJECT_DEPTH - 1) : 5'(VC_DEPTH - 1);

    logic [1:0] queue_code;
    logic [2:0] port_code;
    logic [1:0] vc_code;

    always_comb begin
      port_code = '0;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        port_code = port_code | (offer[s][o] ? 3'(o) : 3'd0);
      end

      vc_code = '0;
      for (int v = 0; v < VC_COUNT; v++) begin
        vc_code = vc_code | (pick_vc[s][v] ? 2'(v) : 2'd0);
      end
    end

    if (s == VAULT) begin : g_vault
      assign queue_code = {pick[s][1], 1'b0};
    end else begin : g_link
      assign queue_code = {pick[s][3] | pick[s][2], pick[s][3] | pick[s][1]};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rd_valid[s] <= 1'b0;
        rd_head[s] <= 1'b0;
        rd_tail[s] <= 1'b0;
      end else begin
        rd_valid[s] <= granted[s] | source_rest[s][0];
        rd_head[s] <= granted[s];
        rd_tail[s] <= (granted[s] & pick_len[s][0]) | (source_rest[s][0] & ~source_rest[s][1]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rd_vc[s] <= '0;
        rd_ptr[s] <= '0;
        rd_out_port[s] <= '0;
        rd_out_vc[s] <= '0;
      end else if (granted[s]) begin
        rd_vc[s] <= queue_code;
        rd_ptr[s] <= pick_pointer[s];
        rd_out_port[s] <= port_code;
        rd_out_vc[s] <= vc_code;
      end else if (source_rest[s][0]) begin
        rd_ptr[s] <= (rd_ptr[s] + 5'd1) & POINTER_MASK;
      end
    end
  end

endmodule
