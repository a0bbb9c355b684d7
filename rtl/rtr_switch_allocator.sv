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
  input  logic [NUM_LINKS-1:0]                stage_full_next,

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
  localparam int REACH_BITS = MAX_PACKET + 1;
  localparam int BOUND_BITS = 2 * MAX_PACKET + 1;

  typedef logic [NUM_SOURCES-1:0] source_set_t;
  typedef logic [NUM_LINKS-1:0][VC_COUNT-1:0][REACH_BITS-1:0] link_reach_t;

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

  // Output of the queue a round-robin choice would pick, as one flat sum of products
  function automatic logic [NUM_OUTPUTS-1:0] route(
    input logic [QUEUE_COUNT-1:0]                  request,
    input logic [QUEUE_COUNT-1:0]                  first,
    input logic [QUEUE_COUNT-1:0][NUM_OUTPUTS-1:0] port
  );
    logic [NUM_OUTPUTS-1:0] result;
    logic term;
    result = '0;
    for (int i = 0; i < QUEUE_COUNT; i++) begin
      for (int k = 0; k < QUEUE_COUNT; k++) begin
        term = request[i] & first[k];
        for (int j = 0; j < QUEUE_COUNT; j++) begin
          term = term & ~(request[j] & (((j - k + QUEUE_COUNT) % QUEUE_COUNT) < ((i - k + QUEUE_COUNT) % QUEUE_COUNT)));
        end
        result = result | (port[i] & {NUM_OUTPUTS{term}});
      end
    end
    return result;
  endfunction

  // Look up a packet in the reach flags, bit 1 with one credit to spare
  function automatic logic [1:0] reach(
    input logic [NUM_OUTPUTS-1:0] port,
    input logic [1:0]             vc,
    input logic [MAX_PACKET-1:0]  length,
    input link_reach_t            link,
    input logic [REACH_BITS-1:0]  eject
  );
    logic [1:0] result;
    logic [VC_COUNT-1:0][REACH_BITS-1:0] output_flags;
    logic [REACH_BITS-1:0] flags;
    result = '0;
    for (int o = 0; o < NUM_LINKS; o++) begin
      output_flags = link[o];
      flags = output_flags[vc];
      for (int n = 0; n < MAX_PACKET; n++) begin
        result[0] = result[0] | (port[o] & length[n] & flags[n]);
        result[1] = result[1] | (port[o] & length[n] & flags[n + 1]);
      end
    end
    for (int n = 0; n < MAX_PACKET; n++) begin
      result[0] = result[0] | (port[VAULT] & length[n] & eject[n]);
      result[1] = result[1] | (port[VAULT] & length[n] & eject[n + 1]);
    end
    return result;
  endfunction

  // Readiness of a head in the next cycle, given this cycle's winners
  function automatic logic next_ready(
    input logic                                    valid,
    input logic [NUM_OUTPUTS-1:0]                  port,
    input logic [1:0]                              vc,
    input logic [1:0]                              reach_flags,
    input logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] winner,
    input logic [NUM_OUTPUTS-1:0][REST_BITS-1:0]   rest,
    input logic [NUM_SOURCES-1:0][MAX_PACKET-1:0]  length,
    input logic [NUM_SOURCES-1:0][1:0]             out_vc
  );
    logic held;
    logic taken_one;
    logic [NUM_SOURCES-1:0] output_winner;
    logic [REST_BITS-1:0] output_rest;
    logic [MAX_PACKET-1:0] source_length;
    held = 1'b0;
    taken_one = 1'b0;
    for (int o = 0; o < NUM_OUTPUTS; o++) begin
      output_winner = winner[o];
      output_rest = rest[o];
      held = held | (port[o] & output_rest[1]);
      for (int s = 0; s < NUM_SOURCES; s++) begin
        source_length = length[s];
        held = held | (output_winner[s] & port[o] & ~source_length[0]);
        taken_one = taken_one | (output_winner[s] & port[o] & source_length[0] & (o == VAULT || out_vc[s] == vc));
      end
    end
    return valid & ~held & (reach_flags[1] | (reach_flags[0] & ~taken_one));
  endfunction

  // Reservation of a packet's output VC for another head in the next cycle
  // Owner marks the outputs whose next reservation the packet's queue holds,
  // which exempt it unless the queue was popped at this edge.
  function automatic logic reserved_next(
    input logic [NUM_OUTPUTS-1:0]      port,
    input logic [1:0]                  vc,
    input logic [NUM_OUTPUTS-1:0]      owner,
    input logic                        popped,
    input logic [NUM_OUTPUTS-1:0]      valid,
    input logic [NUM_LINKS-1:0][1:0]   reserve_vc
  );
    logic result;
    result = port[VAULT] & valid[VAULT] & ~(owner[VAULT] & ~popped);
    for (int o = 0; o < NUM_LINKS; o++) begin
      result = result | (port[o] & valid[o] & (reserve_vc[o] == vc) & ~(owner[o] & ~popped));
    end
    return result;
  endfunction

  // Local reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Allocation state
  logic [NUM_LINKS-1:0][VC_COUNT-1:0][REACH_BITS-1:0]        link_ready;
  link_reach_t                                               link_reach;
  logic [REACH_BITS-1:0]                                     eject_ready;
  logic [REACH_BITS-1:0]                                     eject_reach;
  logic [NUM_OUTPUTS-1:0][REST_BITS-1:0]                     output_rest;
  logic [NUM_SOURCES-1:0][REST_BITS-1:0]                     source_rest;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   queue_first;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]                   source_first;

  logic [NUM_OUTPUTS-1:0]                                    output_free;
  logic [NUM_SOURCES-1:0]                                    source_free;

  // Credit reservation per output, held for one queue head short of credit
  logic [NUM_OUTPUTS-1:0]                                    reserve_valid;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  reserve_owner;
  logic [NUM_LINKS-1:0][1:0]                                 reserve_vc;
  logic [NUM_OUTPUTS-1:0]                                    reserve_valid_next;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  reserve_owner_next;
  logic [NUM_LINKS-1:0][1:0]                                 reserve_vc_next;

  // Open one gap at a port's next packet boundary after its staging queue fills
  // A full queue drains one entry per empty cycle, so holding grants for as
  // long as stage_full stays high would lose the three cycles of the grant
  // pipeline as well.
  logic [NUM_LINKS-1:0]                                      stage_full_copy;
  logic [NUM_LINKS-1:0]                                      gap_wanted;
  logic [NUM_LINKS-1:0]                                      gap_hold;
  logic [NUM_SOURCES-1:0][NUM_LINKS-1:0]                     gap_copy;

  for (genvar o = 0; o < NUM_LINKS; o++) begin : g_free
    logic gap_next;

    // Register the wanted gap a cycle ahead from the port's next stage_full
    // The gap is still pending after a busy cycle, or is new on a rising
    // stage_full, as the registered copy of stage_full sees it.
    assign gap_next = (reset_n & gap_wanted[o] & output_rest[o][0]) | (stage_full_next[o] & ~(reset_n & stage_full_copy[o]));
    assign gap_hold[o] = gap_wanted[o] & ~output_rest[o][0];
    assign output_free[o] = ~output_rest[o][0] & ~gap_hold[o];

    always_ff @(posedge clk) begin
      stage_full_copy[o] <= stage_full_next[o];
      gap_wanted[o] <= gap_next;
    end

    // Check the copy against the port's own register
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (stage_full_copy[o] == stage_full[o]);
      end
    end

    // Copy the gap for each source
    // A queue head reads only its own source's copy, and only for its port,
    // because its registered ready flag already says that the port is free.
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        gap_copy[s][o] <= gap_next;
      end
    end
  end

  assign output_free[VAULT] = ~output_rest[VAULT][0];

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source_free
    assign source_free[s] = ~source_rest[s][0];
  end

  // Grant results used by the queue updates
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]                   request;
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0]                   win;
  logic [NUM_SOURCES-1:0]                                    granted;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0]                   offer;
  logic [NUM_SOURCES-1:0][1:0]                               pick_vc;
  logic [NUM_SOURCES-1:0][MAX_PACKET-1:0]                    pick_len;

  // Descriptor register, loop copy
  // Receive ports send the descriptor from their write register and it is
  // registered here, decoded and with its bypass checked a cycle ahead, so
  // the wire from the west side ends at a register. The vault's descriptor
  // comes from its own register and is checked in the cycle of use.
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  desc_queue;
  logic [NUM_SOURCES-1:0][NUM_OUTPUTS-1:0]  desc_port;
  logic [NUM_SOURCES-1:0][MAX_PACKET-1:0]   desc_length;
  logic [NUM_SOURCES-1:0][1:0]              desc_out_vc;
  logic [NUM_SOURCES-1:0][1:0]              desc_reach;
  logic [NUM_SOURCES-1:0]                   desc_ready;
  logic [NUM_SOURCES-1:0]                   desc_fit_now;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_decode
    logic [NUM_OUTPUTS-1:0] arrival_port;
    logic [MAX_PACKET-1:0]  arrival_length;
    logic [1:0]             arrival_vc;
    logic [1:0]             out_vc;

    for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_port
      assign arrival_port[o] = desc_out_port[s] == o;
    end

    for (genvar n = 0; n < MAX_PACKET; n++) begin : g_length
      assign arrival_length[n] = desc_len[s] == n + 1;
    end

    assign arrival_vc = {desc_vc[s][1], desc_out_dl[s]};
    assign out_vc = desc_out_vc[s];

    // Vault descriptors carry their class in bit 1, as a VC value does
    if (s == VAULT) begin : g_vault
      logic [VC_COUNT-1:0][REACH_BITS-1:0] output_credit;
      logic [REACH_BITS-1:0]               credit;
      logic [NUM_OUTPUTS-1:0]              open;

      // Keep a bypassed descriptor off a held output and a reserved output VC
      for (genvar o = 0; o < NUM_LINKS; o++) begin : g_open
        assign open[o] = ~gap_hold[o] & ~(reserve_valid[o] & (reserve_vc[o] == out_vc));
      end

      assign open[VAULT] = ~reserve_valid[VAULT];

      assign desc_queue[s] = {2'b00, desc_valid[s] & desc_vc[s][1], desc_valid[s] & ~desc_vc[s][1]};
      assign desc_port[s] = arrival_port;
      assign desc_length[s] = arrival_length;
      assign desc_out_vc[s] = arrival_vc;

      // Check the bypassed descriptor against this cycle's credit and outputs
      always_comb begin
        desc_fit_now[s] = desc_port[s][VAULT] & open[VAULT] & output_free[VAULT] & |(desc_length[s] & eject_ready[MAX_PACKET-1:0]);
        for (int o = 0; o < NUM_LINKS; o++) begin
          output_credit = link_ready[o];
          credit = output_credit[out_vc];
          desc_fit_now[s] = desc_fit_now[s] | (desc_port[s][o] & open[o] & output_free[o] & |(desc_length[s] & credit[MAX_PACKET-1:0]));
        end
      end
    end else begin : g_link
      logic [QUEUE_COUNT-1:0] arrival_queue;
      logic [1:0]             arrival_reach;
      logic                   arrival_shut;
      logic [QUEUE_COUNT-1:0] queue;
      logic [NUM_OUTPUTS-1:0] port;
      logic [MAX_PACKET-1:0]  length;
      logic [1:0]             vc;
      logic                   fit;
      logic                   shut;

      for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
        assign arrival_queue[q] = desc_valid[s] & (desc_vc[s] == q);
      end

      // Check the arriving descriptor as a queue head is checked for the next cycle
      assign arrival_reach = reach(arrival_port, arrival_vc, arrival_length, link_reach, eject_reach);
      assign arrival_shut = reserved_next(arrival_port, arrival_vc, '0, 1'b0, reserve_valid_next, reserve_vc_next);

      (* keep *)
      always_ff @(posedge clk) begin
        queue <= arrival_queue;
        port <= arrival_port;
        length <= arrival_length;
        vc <= arrival_vc;
        fit <= next_ready(1'b1, arrival_port, arrival_vc, arrival_reach, win, output_rest, pick_len, pick_vc);
        shut <= arrival_shut;
      end

      assign desc_queue[s] = queue;
      assign desc_port[s] = port;
      assign desc_length[s] = length;
      assign desc_out_vc[s] = vc;

      // Read only registered flags in the cycle of use
      // The fit flag says that the port is free, so its gap copy alone holds it.
      assign desc_fit_now[s] = fit & ~shut & ~|(port[NUM_LINKS-1:0] & gap_copy[s]);
    end

    assign desc_reach[s] = reach(desc_port[s], out_vc, desc_length[s], link_reach, eject_reach);
    assign desc_ready[s] = next_ready(1'b1, desc_port[s], out_vc, desc_reach[s], win, output_rest, pick_len, pick_vc);
  end

  // Descriptor queues
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   head_valid;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   head_eligible;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   queue_ready;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][NUM_OUTPUTS-1:0]  candidate_port;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][1:0]              candidate_vc;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][MAX_PACKET-1:0]   candidate_len;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0][4:0]              read_pointer;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   pop;
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]                   popped;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
      localparam int DEPTH = (s == VAULT) ? INJECT_DEPTH : VC_DEPTH;
      localparam int INDEX_BITS = $clog2(DEPTH);
      localparam logic CLASS = (s == VAULT) ? q[0] : q[1];

      if (s != VAULT || q < CLASS_COUNT) begin : g_active
        logic [6:0]             body [DEPTH];
        logic [INDEX_BITS-1:0]  body_write;
        logic [INDEX_BITS-1:0]  body_read;
        logic [INDEX_BITS:0]    body_count;
        logic [INDEX_BITS-1:0]  write_base;
        logic [INDEX_BITS:0]    count_base;
        logic                   pushed;
        logic                   pulled;
        logic                   body_empty;
        logic                   store;
        logic [6:0]             body_entry;
        logic [INDEX_BITS-1:0]  body_next_read;
        logic                   write_current;
        logic                   write_next;
        logic [6:0]             body_stay;
        logic [6:0]             body_step;
        logic [6:0]             body_head;
        logic [NUM_OUTPUTS-1:0] body_port;
        logic [MAX_PACKET-1:0]  body_len;
        logic [1:0]             body_reach;
        logic                   body_ready;

        logic                   valid;
        logic [NUM_OUTPUTS-1:0] port;
        logic                   dl;
        logic [MAX_PACKET-1:0]  length;
        logic                   ready;
        logic [1:0]             head_reach;
        logic                   head_ready;
        logic [2:0]             advance;
        logic [4:0]             pointer;
        logic [4:0]             pointer_base;
        logic [2:0]             advanced;
        logic [NUM_OUTPUTS-1:0] owner_next;
        logic                   blocked;
        logic                   stay_blocked;
        logic                   body_blocked;
        logic                   incoming_blocked;
        logic                   incoming_popped_blocked;
        logic                   incoming_hit;
        logic [6:0]             incoming_entry;
        logic [NUM_OUTPUTS-1:0] incoming_port;
        logic [MAX_PACKET-1:0]  incoming_length;

        // Decide from registered flags only
        // The ready flag says that the port is free, so its gap copy alone holds it.
        assign popped[s][q] = |advanced;
        assign head_eligible[s][q] = ready & ~blocked & ~|(port[NUM_LINKS-1:0] & gap_copy[s]);
        assign queue_ready[s][q] = ready;

        assign head_valid[s][q] = valid;
        assign candidate_port[s][q] = valid ? port : desc_port[s];
        assign candidate_vc[s][q] = valid ? {CLASS, dl} : {CLASS, desc_out_vc[s][0]};
        assign candidate_len[s][q] = valid ? length : desc_length[s];

        // Apply the last cycle's pop here, so the pop itself only loads small registers
        assign body_write = write_base + INDEX_BITS'(pushed);
        assign body_count = count_base + (INDEX_BITS + 1)'(pushed) - (INDEX_BITS + 1)'(pulled);
        assign pointer = (pointer_base + 5'(advanced)) & 5'(DEPTH - 1);

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            body_read <= '0;
            write_base <= '0;
            count_base <= '0;
            pointer_base <= '0;
            pulled <= 1'b0;
            pushed <= 1'b0;
            advanced <= '0;
          end else begin
            body_read <= body_read + INDEX_BITS'(pop[s][q] && !body_empty);
            write_base <= body_write;
            count_base <= body_count;
            pointer_base <= pointer;
            pulled <= pop[s][q] & ~body_empty;
            pushed <= store & ~(pop[s][q] & body_empty);
            advanced <= advance & {3{pop[s][q]}};
          end
        end

        // Descriptor register, copy for this queue
        // A receive port's descriptor is registered once more for each of its
        // queues, so that no register drives every body entry of a source.
        // The copies hold equal bits, and keep stops synthesis from merging them.
        if (s == VAULT) begin : g_vault
          assign incoming_hit = desc_queue[s][q];
          assign incoming_entry = {desc_out_port[s], desc_out_dl[s], desc_len[s]};
        end else begin : g_link
          (* keep *)
          always_ff @(posedge clk) begin
            incoming_hit <= desc_valid[s] & (desc_vc[s] == q);
            incoming_entry <= {desc_out_port[s], desc_out_dl[s], desc_len[s]};
          end
        end

        for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_incoming_port
          assign incoming_port[o] = incoming_entry[6:4] == o;
        end

        for (genvar n = 0; n < MAX_PACKET; n++) begin : g_incoming_length
          assign incoming_length[n] = incoming_entry[2:0] == n + 1;
        end

        // Queue body behind the head
        assign body_empty = body_count == 0;
        assign store = valid & incoming_hit;
        assign body_entry = incoming_entry;

        always_ff @(posedge clk) begin
          if (store) begin
            body[body_write] <= body_entry;
          end
        end

        // Register the entries at and after the read pointer
        // The last cycle's pop picks one of them, so the pop loads no wide
        // register and the array select runs a cycle ahead. A descriptor stored
        // in this cycle can be either entry (into an empty body, or behind a pop
        // that empties it), and the write address already counts last cycle's
        // push, so both compare against that address and take the descriptor.
        assign body_next_read = body_read + INDEX_BITS'(1);
        assign write_current = store && body_write == body_read;
        assign write_next = store && body_write == body_next_read;
        assign body_head = pulled ? body_step : body_stay;

        always_ff @(posedge clk) begin
          body_stay <= write_current ? body_entry : body_head;
          body_step <= write_next ? body_entry : body[body_next_read];
        end

        // Check the registered entry against the array
        always_ff @(posedge clk) begin
          if (reset_n && !body_empty) begin
            assert (body_head == body[body_read]);
          end
        end

        for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_body_port
          assign body_port[o] = body_head[6:4] == o;
        end

        for (genvar n = 0; n < MAX_PACKET; n++) begin : g_body_length
          assign body_len[n] = body_head[2:0] == n + 1;
        end

        // Recompute credit reach for every possible next head
        assign head_reach = reach(port, {CLASS, dl}, length, link_reach, eject_reach);
        assign body_reach = reach(body_port, {CLASS, body_head[3]}, body_len, link_reach, eject_reach);

        assign head_ready = next_ready(valid, port, {CLASS, dl}, head_reach, win, output_rest, pick_len, pick_vc);
        assign body_ready = next_ready(1'b1, body_port, {CLASS, body_head[3]}, body_reach, win, output_rest, pick_len, pick_vc);

        // Check every possible next head against the next reservation state
        // A pop loses the owner's right at the next edge, as popped shows then.
        for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_owner
          assign owner_next[o] = reserve_owner_next[o][s][q];
        end

        assign stay_blocked = reserved_next(port, {CLASS, dl}, owner_next, 1'b0, reserve_valid_next, reserve_vc_next);
        assign body_blocked = reserved_next(body_port, {CLASS, body_head[3]}, owner_next, |advance, reserve_valid_next, reserve_vc_next);
        assign incoming_blocked = reserved_next(incoming_port, {CLASS, incoming_entry[3]}, owner_next, 1'b0, reserve_valid_next, reserve_vc_next);
        assign incoming_popped_blocked = reserved_next(incoming_port, {CLASS, incoming_entry[3]}, owner_next, |advance, reserve_valid_next, reserve_vc_next);

        // Refill the head register
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            valid <= 1'b0;
            ready <= 1'b0;
          end else if (pop[s][q] && !body_empty) begin
            valid <= 1'b1;
            ready <= body_ready;
          end else if (pop[s][q] || !valid) begin
            valid <= incoming_hit & ~pop[s][q] | store;
            ready <= desc_ready[s] & (incoming_hit & ~pop[s][q] | store);
          end else begin
            ready <= head_ready;
          end
        end

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            blocked <= 1'b0;
          end else if (pop[s][q] && !body_empty) begin
            blocked <= body_blocked;
          end else if (pop[s][q]) begin
            blocked <= incoming_popped_blocked;
          end else if (!valid) begin
            blocked <= incoming_blocked;
          end else begin
            blocked <= stay_blocked;
          end
        end

        always_ff @(posedge clk) begin
          if (pop[s][q] && !body_empty) begin
            port <= body_port;
            dl <= body_head[3];
            length <= body_len;
          end else if (pop[s][q] || !valid) begin
            port <= incoming_port;
            dl <= incoming_entry[3];
            length <= incoming_length;
          end
        end

        // Advance the read pointer past the packet
        always_comb begin
          advance = '0;
          for (int n = 0; n < MAX_PACKET; n++) begin
            advance = advance | (candidate_len[s][q][n] ? 3'(n + 1) : 3'd0);
          end
        end

        assign read_pointer[s][q] = pointer;
      end else begin : g_unused
        assign head_valid[s][q] = 1'b0;
        assign head_eligible[s][q] = 1'b0;
        assign queue_ready[s][q] = 1'b0;
        assign popped[s][q] = 1'b0;
        assign candidate_port[s][q] = '0;
        assign candidate_vc[s][q] = '0;
        assign candidate_len[s][q] = '0;
        assign read_pointer[s][q] = '0;
      end
    end
  end

  // Source choice
  logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  pick;
  logic [NUM_SOURCES-1:0][VC_COUNT-1:0]     pick_vc_onehot;
  logic [NUM_SOURCES-1:0][REST_BITS-1:0]    pick_rest;
  logic [NUM_SOURCES-1:0][4:0]              pick_pointer;

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_pick
    logic [QUEUE_COUNT-1:0] bypass;
    logic [QUEUE_COUNT-1:0] eligible;

    // Add the bypassed descriptor to the eligible heads
    assign bypass = desc_queue[s] & ~head_valid[s] & {QUEUE_COUNT{desc_fit_now[s]}};
    assign eligible = head_eligible[s] | bypass;
    assign pick[s] = QUEUE_COUNT'(round_robin(NUM_SOURCES'(eligible), NUM_SOURCES'(queue_first[s])));

    // Withdraw the offer of a busy source
    assign offer[s] = route(eligible, queue_first[s], candidate_port[s]) & {NUM_OUTPUTS{source_free[s]}};

    always_comb begin
      pick_vc[s] = '0;
      pick_len[s] = '0;
      pick_pointer[s] = '0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        pick_vc[s] = pick_vc[s] | (candidate_vc[s][q] & {2{pick[s][q]}});
        pick_len[s] = pick_len[s] | (candidate_len[s][q] & {MAX_PACKET{pick[s][q]}});
        pick_pointer[s] = pick_pointer[s] | (read_pointer[s][q] & {5{pick[s][q]}});
      end
    end

    for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
      assign pick_vc_onehot[s][v] = pick_vc[s] == v;
    end

    for (genvar i = 0; i < REST_BITS; i++) begin : g_rest
      assign pick_rest[s][i] = |pick_len[s][MAX_PACKET-1:i+1];
    end
  end

  // Output choice
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_request
      assign request[o][s] = offer[s][o];
    end

    assign win[o] = round_robin(request[o], source_first[o]);
  end

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_granted
    logic [NUM_OUTPUTS-1:0] source_win;

    for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_win
      assign source_win[o] = win[o][s];
    end

    assign granted[s] = |source_win;

    // Pop the picked queue from the output wins directly
    for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_pop
      assign pop[s][q] = pick[s][q] & |(source_win & candidate_port[s][q]);
    end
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
        if (|request[o]) begin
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
      logic [BOUND_BITS-1:0]  bound;
      logic [CREDIT_BITS-1:0] next_count;
      logic [REACH_BITS-1:0]  next_flags;
      logic [NUM_SOURCES-1:0][CREDIT_BITS-1:0] left_count;
      logic [NUM_SOURCES-1:0][REACH_BITS-1:0]  left_ready;

      assign base = count + CREDIT_BITS'(credit_return[o][v]);

      for (genvar m = 0; m < BOUND_BITS; m++) begin : g_bound
        assign bound[m] = base >= CREDIT_BITS'(m + 1);
      end

      // Add this cycle's returned credit to the registered flags
      assign link_reach[o][v] = link_ready[o][v] | ({link_ready[o][v][REACH_BITS-2:0], 1'b1} & {REACH_BITS{credit_return[o][v]}});

      // Credit left if each source wins this output
      for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_left
        always_comb begin
          left_count[s] = base & {CREDIT_BITS{~pick_vc_onehot[s][v]}};
          left_ready[s] = bound[REACH_BITS-1:0] & {REACH_BITS{~pick_vc_onehot[s][v]}};
          for (int d = 0; d < MAX_PACKET; d++) begin
            left_count[s] = left_count[s] | ((base - CREDIT_BITS'(d + 1)) & {CREDIT_BITS{pick_vc_onehot[s][v] & pick_len[s][d]}});
            left_ready[s] = left_ready[s] | (bound[d + 1 +: REACH_BITS] & {REACH_BITS{pick_vc_onehot[s][v] & pick_len[s][d]}});
          end
        end
      end

      // Select the winner's result
      always_comb begin
        next_count = base & {CREDIT_BITS{~|request[o]}};
        next_flags = bound[REACH_BITS-1:0] & {REACH_BITS{~|request[o]}};
        for (int s = 0; s < NUM_SOURCES; s++) begin
          next_count = next_count | (left_count[s] & {CREDIT_BITS{win[o][s]}});
          next_flags = next_flags | (left_ready[s] & {REACH_BITS{win[o][s]}});
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count <= '0;
          link_ready[o][v] <= '0;
        end else begin
          count <= next_count;
          link_ready[o][v] <= next_flags;
        end
      end
    end
  end

  // Ejection queue space
  logic [EJECT_BITS-1:0]  eject_space;
  logic [EJECT_BITS-1:0]  eject_base;
  logic [BOUND_BITS-1:0]  eject_bound;
  logic [EJECT_BITS-1:0]  eject_next;
  logic [REACH_BITS-1:0]  eject_next_ready;
  logic [NUM_SOURCES-1:0][EJECT_BITS-1:0] eject_left;
  logic [NUM_SOURCES-1:0][REACH_BITS-1:0] eject_left_ready;

  assign eject_base = eject_space + EJECT_BITS'(eject_pop);

  for (genvar m = 0; m < BOUND_BITS; m++) begin : g_eject_bound
    assign eject_bound[m] = eject_base >= EJECT_BITS'(m + 1);
  end

  assign eject_reach = eject_ready | ({eject_ready[REACH_BITS-2:0], 1'b1} & {REACH_BITS{eject_pop}});

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_eject_left
    always_comb begin
      eject_left[s] = '0;
      eject_left_ready[s] = '0;
      for (int d = 0; d < MAX_PACKET; d++) begin
        eject_left[s] = eject_left[s] | ((eject_base - EJECT_BITS'(d + 1)) & {EJECT_BITS{pick_len[s][d]}});
        eject_left_ready[s] = eject_left_ready[s] | (eject_bound[d + 1 +: REACH_BITS] & {REACH_BITS{pick_len[s][d]}});
      end
    end
  end

  always_comb begin
    eject_next = eject_base & {EJECT_BITS{~|request[VAULT]}};
    eject_next_ready = eject_bound[REACH_BITS-1:0] & {REACH_BITS{~|request[VAULT]}};
    for (int s = 0; s < NUM_SOURCES; s++) begin
      eject_next = eject_next | (eject_left[s] & {EJECT_BITS{win[VAULT][s]}});
      eject_next_ready = eject_next_ready | (eject_left_ready[s] & {REACH_BITS{win[VAULT][s]}});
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

  // Reserve an output VC for its first head when that head lacks credit
  // This search runs from registers to registers beside the allocation loop,
  // which sees only the registered mask on its requests.
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_reserve
    logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  waiting;
    logic [NUM_SOURCES-1:0]                   waiting_source;
    logic [NUM_SOURCES-1:0]                   claim_source;
    logic [NUM_SOURCES-1:0][QUEUE_COUNT-1:0]  claim;
    logic [1:0]                               claim_vc;
    logic                                     claim_short;
    logic                                     owner_granted;
    logic                                     update;
    logic [QUEUE_COUNT-1:0]                   source_claim;
    logic [QUEUE_COUNT-1:0][1:0]              source_vc;

    // Pick the first waiting head in round-robin order, whatever its credit
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_claim
      for (genvar q = 0; q < QUEUE_COUNT; q++) begin : g_queue
        assign waiting[s][q] = head_valid[s][q] & candidate_port[s][q][o];
      end

      assign waiting_source[s] = |waiting[s];
      assign claim[s] = QUEUE_COUNT'(round_robin(NUM_SOURCES'(waiting[s]), NUM_SOURCES'(queue_first[s]))) & {QUEUE_COUNT{claim_source[s]}};
    end

    assign claim_source = round_robin(waiting_source, source_first[o]);

    always_comb begin
      claim_vc = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        source_claim = claim[s];
        source_vc = candidate_vc[s];
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          claim_vc = claim_vc | (source_vc[q] & {2{source_claim[q]}});
        end
      end
    end

    // Judge the claim only at a packet boundary of the output
    // Mid-packet the credit is short at full rate too, and a reservation taken
    // then would hold off the shorter packets that keep the output busy. At a
    // boundary a head's registered ready flag is exactly its credit check,
    // because the flag also holds the output's busy count, which is then zero.
    assign claim_short = |claim_source & ~|(claim & queue_ready) & ~output_rest[o][0];

    // Release once the owner is popped, and take the next claim at the same edge
    assign owner_granted = |(reserve_owner[o] & popped);
    assign update = ~reserve_valid[o] | owner_granted;

    assign reserve_valid_next[o] = reset_n & (update ? claim_short : reserve_valid[o]);
    assign reserve_owner_next[o] = update ? claim : reserve_owner[o];

    if (o != VAULT) begin : g_link
      assign reserve_vc_next[o] = update ? claim_vc : reserve_vc[o];

      always_ff @(posedge clk) begin
        reserve_vc[o] <= reserve_vc_next[o];
      end
    end

    always_ff @(posedge clk) begin
      reserve_valid[o] <= reserve_valid_next[o];
      reserve_owner[o] <= reserve_owner_next[o];
    end
  end

  // Read requests
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_read
    localparam logic [4:0] POINTER_MASK = (s == VAULT) ? 5'(INJECT_DEPTH - 1) : 5'(VC_DEPTH - 1);

    logic [1:0] queue_code;
    logic [2:0] port_code;

    always_comb begin
      port_code = '0;
      for (int o = 0; o < NUM_OUTPUTS; o++) begin
        port_code = port_code | (offer[s][o] ? 3'(o) : 3'd0);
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
        rd_out_vc[s] <= pick_vc[s];
      end else if (source_rest[s][0]) begin
        rd_ptr[s] <= (rd_ptr[s] + 5'd1) & POINTER_MASK;
      end
    end
  end

endmodule
