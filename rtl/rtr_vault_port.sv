// Vault port

module rtr_vault_port
  import rtr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [PROTECTED_BITS-1:0] vault_in_flit,
  input  logic                      vault_in_head,
  input  logic                      vault_in_tail,
  input  logic                      vault_in_class,
  input  logic                      vault_in_valid,
  output logic [1:0]                vault_in_ready,

  output logic [PROTECTED_BITS-1:0] vault_out_flit,
  output logic                      vault_out_head,
  output logic                      vault_out_tail,
  output logic                      vault_out_class,
  output logic                      vault_out_valid,
  input  logic                      vault_out_ready,

  input  logic [2:0]                cfg_cube_id,
  input  logic [15:0]               cfg_route,
  input  logic [NUM_LINKS-1:0]      cfg_dateline,

  output logic                      desc_valid,
  output logic [1:0]                desc_vc,
  output logic [2:0]                desc_out_port,
  output logic                      desc_out_dl,
  output logic [2:0]                desc_len,

  input  logic                      rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                rd_vc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      rd_head,
  input  logic                      rd_tail,
  input  logic [2:0]                rd_out_port,
  input  logic [1:0]                rd_out_vc,

  output logic                      xb_valid,
  output logic [2:0]                xb_out_port,
  output logic                      xb_head,
  output logic                      xb_tail,
  output logic [1:0]                xb_vc,
  output logic [BUFFER_BITS-1:0]    xb_word,

  input  logic                      ej_valid,
  input  logic                      ej_head,
  input  logic                      ej_tail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                ej_vc,
  input  logic [BUFFER_BITS-1:0]    ej_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      eject_pop,

  output logic                      ev_in,
  output logic                      ev_out
);

  localparam int CLASS_COUNT = 2;
  localparam int INJECT_INDEX_BITS = 3;
  localparam int INJECT_COUNT_BITS = 4;
  localparam int EJECT_ENTRIES = EJECT_DEPTH - 1;
  localparam int EJECT_INDEX_BITS = 4;

  typedef struct packed {
    logic [2:0]                length;
    logic [2:0]                out_port;
    logic                      out_dl;
    logic                      tail;
    logic                      head;
    logic [PROTECTED_BITS-1:0] flit;
  } inject_entry_t;

  typedef struct packed {
    logic                      traffic_class;
    logic                      tail;
    logic                      head;
    logic [PROTECTED_BITS-1:0] flit;
  } eject_entry_t;

  logic                                             rst_n_q;

  logic [CLASS_COUNT-1:0]                           ready_q;
  logic [CLASS_COUNT-1:0]                           accept;
  logic [CLASS_COUNT-1:0]                           pop;
  logic [CLASS_COUNT-1:0][INJECT_COUNT_BITS-1:0]    reserved;
  logic [CLASS_COUNT-1:0][INJECT_COUNT_BITS-1:0]    reserved_next;

  logic                                             in_valid;
  logic                                             in_class;
  logic                                             in_head;
  logic                                             in_tail;
  logic [PROTECTED_BITS-1:0]                        in_flit;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_BITS-1:0]                            header_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                                       dest;
  logic [2:0]                                       length;
  logic                                             to_vault;
  logic [1:0]                                       route_port;
  logic [2:0]                                       lookup_port;
  logic                                             lookup_dl;
  logic                                             starting;
  logic                                             last;
  inject_entry_t                                    write_entry;

  logic [CLASS_COUNT-1:0]                           in_packet;
  logic [CLASS_COUNT-1:0][2:0]                      remaining;
  logic [CLASS_COUNT-1:0][2:0]                      packet_port;
  logic [CLASS_COUNT-1:0]                           packet_dl;
  logic [CLASS_COUNT-1:0][2:0]                      packet_length;

  inject_entry_t                                    inject_queue [CLASS_COUNT][INJECT_DEPTH];
  logic [CLASS_COUNT-1:0][INJECT_INDEX_BITS-1:0]    write_index;
  logic [CLASS_COUNT-1:0][INJECT_INDEX_BITS-1:0]    read_index;
  inject_entry_t [CLASS_COUNT-1:0]                  head_entry;
  logic                                             read_class;

  logic                                             stage_valid;
  logic                                             stage_head;
  logic                                             stage_tail;
  logic [2:0]                                       stage_out_port;
  logic [1:0]                                       stage_out_vc;
  logic                                             stage_class;
  inject_entry_t                                    stage_entry;
  logic [SIDEBAND_BITS-1:0]                         sideband;
  logic [SIDEBAND_CHECK_BITS-1:0]                   sideband_check;

  logic                                             st_valid;
  eject_entry_t                                     st_entry;
  eject_entry_t                                     eject_queue [EJECT_ENTRIES];
  logic [EJECT_INDEX_BITS-1:0]                      eject_write_index;
  logic [EJECT_INDEX_BITS-1:0]                      eject_read_index;
  logic [EJECT_INDEX_BITS-1:0]                      eject_count;
  logic                                             out_valid_q;
  eject_entry_t                                     out_entry;
  logic                                             take;
  logic                                             out_free;
  logic                                             queue_empty;
  logic                                             from_queue;
  logic                                             bypass;
  logic                                             push;
  logic                                             taken_q;

  // Register the core reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Count flits accepted and not yet read
  // The reset pin holds ready low in every reset cycle, the first included.
  assign vault_in_ready = ready_q & {CLASS_COUNT{rst_n}};

  for (genvar c = 0; c < CLASS_COUNT; c++) begin : g_class
    assign accept[c] = vault_in_valid && vault_in_class == c && vault_in_ready[c];
    assign pop[c] = rd_valid && rd_vc[1] == c;
    assign reserved_next[c] = (rst_n_q ? reserved[c] - INJECT_COUNT_BITS'(pop[c]) : '0) + INJECT_COUNT_BITS'(accept[c]);

    always_ff @(posedge clk) begin
      reserved[c] <= reserved_next[c];
      ready_q[c] <= rst_n && reserved_next[c] != INJECT_COUNT_BITS'(INJECT_DEPTH);
    end
  end

  // Register the injected flit
  always_ff @(posedge clk) begin
    in_valid <= |accept;
    ev_in <= |accept;
    in_class <= vault_in_class;
    in_head <= vault_in_head;
    in_tail <= vault_in_tail;
    in_flit <= vault_in_flit;
  end

  // Correct word 0 before the header is read
  // Only the decode uses the corrected word. The flit is queued as received,
  // so the transmit port or the vault still corrects and counts the error.
  rtr_secded_correct #(
    .DATA_BITS (MACRO_BITS)
  ) u_header_correct (
    .data_in      (in_flit[MACRO_BITS-1:0]),
    .check_in     (in_flit[FLIT_BITS +: CHECK_BITS]),
    .data_out     (header_word),
    .single_error (),
    .double_error ()
  );

  // Look up the route of a head
  assign dest = header_word[2:0];
  assign length = header_word[6:4];
  assign to_vault = dest == cfg_cube_id;
  assign route_port = cfg_route[2 * dest +: 2];
  assign lookup_port = to_vault ? 3'(VAULT) : {1'b0, route_port};
  assign lookup_dl = !to_vault && cfg_dateline[route_port];

  // Frame packets by their length field
  assign starting = !in_packet[in_class];
  assign last = starting ? length == 3'd1 : remaining[in_class] == 3'd1;

  assign write_entry.length = starting ? length : packet_length[in_class];
  assign write_entry.out_port = starting ? lookup_port : packet_port[in_class];
  assign write_entry.out_dl = starting ? lookup_dl : packet_dl[in_class];
  assign write_entry.tail = in_tail;
  assign write_entry.head = in_head;
  assign write_entry.flit = in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_packet <= '0;
    end else if (in_valid) begin
      in_packet[in_class] <= !last;
      if (starting) begin
        remaining[in_class] <= length - 3'd1;
        packet_port[in_class] <= lookup_port;
        packet_dl[in_class] <= lookup_dl;
        packet_length[in_class] <= length;
      end else begin
        remaining[in_class] <= remaining[in_class] - 3'd1;
      end
    end
  end

  // Write the injection queues
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_index <= '0;
    end else if (in_valid) begin
      inject_queue[in_class][write_index[in_class]] <= write_entry;
      write_index[in_class] <= write_index[in_class] + INJECT_INDEX_BITS'(1);
    end
  end

  // Send a descriptor once the packet is whole
  always_ff @(posedge clk) begin
    desc_valid <= rst_n_q && in_valid && last;
    desc_vc <= {in_class, 1'b0};
    desc_out_port <= write_entry.out_port;
    desc_out_dl <= write_entry.out_dl;
    desc_len <= write_entry.length;
  end

  // Read the granted class
  // Each class head is selected by its own pointer ahead of the grant, so only
  // the class select waits for the read request from the allocator.
  for (genvar c = 0; c < CLASS_COUNT; c++) begin : g_head
    assign head_entry[c] = inject_queue[c][read_index[c]];
  end

  assign read_class = rd_vc[1];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_index <= '0;
    end else if (rd_valid) begin
      read_index[read_class] <= read_index[read_class] + INJECT_INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    stage_valid <= rst_n_q && rd_valid;
    stage_head <= rd_head;
    stage_tail <= rd_tail;
    stage_out_port <= rd_out_port;
    stage_out_vc <= rd_out_vc;
    stage_class <= read_class;
    stage_entry <= head_entry[read_class];
  end

  // Build the sideband and its check bits
  assign sideband = {
    14'd0,
    stage_entry.length,
    stage_entry.out_port,
    stage_class,
    stage_entry.out_dl,
    stage_class,
    1'b0,
    stage_entry.tail,
    stage_entry.head
  };

  rtr_secded_encode #(
    .DATA_BITS (SIDEBAND_BITS)
  ) u_sideband_encode (
    .data_in   (sideband),
    .check_out (sideband_check)
  );

  // Register the crossbar source
  always_ff @(posedge clk) begin
    xb_valid <= rst_n_q && stage_valid;
    xb_out_port <= stage_out_port;
    xb_head <= stage_head;
    xb_tail <= stage_tail;
    xb_vc <= stage_out_vc;
    xb_word <= {sideband_check, sideband, stage_entry.flit};
  end

  // Register the ejected flit
  always_ff @(posedge clk) begin
    st_valid <= rst_n_q && ej_valid;
    st_entry.traffic_class <= ej_vc[1];
    st_entry.tail <= ej_tail;
    st_entry.head <= ej_head;
    st_entry.flit <= ej_word[PROTECTED_BITS-1:0];
  end

  // Hand flits to the vault
  // The output register is the last of the EJECT_DEPTH entries that the
  // allocator counts, so the queue behind it holds one entry less.
  assign vault_out_valid = out_valid_q;
  assign vault_out_flit = out_entry.flit;
  assign vault_out_head = out_valid_q && out_entry.head;
  assign vault_out_tail = out_valid_q && out_entry.tail;
  assign vault_out_class = out_valid_q && out_entry.traffic_class;

  assign take = vault_out_valid && vault_out_ready;
  assign out_free = !out_valid_q || take;
  assign queue_empty = eject_count == '0;
  assign from_queue = out_free && !queue_empty;
  assign bypass = out_free && queue_empty && st_valid;
  assign push = st_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= !queue_empty || st_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      out_entry <= eject_queue[eject_read_index];
    end else if (bypass) begin
      out_entry <= st_entry;
    end
  end

  // Write the free entry whenever the ST register holds a flit, bypassed or
  // not, so the wide write enable does not wait for vault_out_ready. Only the
  // write index decides whether the entry counts.
  always_ff @(posedge clk) begin
    if (st_valid) begin
      eject_queue[eject_write_index] <= st_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      eject_write_index <= '0;
      eject_read_index <= '0;
      eject_count <= '0;
    end else begin
      if (push) begin
        eject_write_index <= eject_write_index == EJECT_INDEX_BITS'(EJECT_ENTRIES - 1) ? '0 : eject_write_index + EJECT_INDEX_BITS'(1);
      end
      if (from_queue) begin
        eject_read_index <= eject_read_index == EJECT_INDEX_BITS'(EJECT_ENTRIES - 1) ? '0 : eject_read_index + EJECT_INDEX_BITS'(1);
      end
      eject_count <= eject_count + EJECT_INDEX_BITS'(push) - EJECT_INDEX_BITS'(from_queue);
    end
  end

  // Return ejection space
  always_ff @(posedge clk) begin
    taken_q <= take;
  end

  assign eject_pop = taken_q;
  assign ev_out = taken_q;

  // Check flow control
  always_ff @(posedge clk) begin
    if (rst_n_q && push && !from_queue) begin
      assert (eject_count != EJECT_INDEX_BITS'(EJECT_ENTRIES));
    end
    if (rst_n_q && rd_valid) begin
      assert (reserved[read_class] != '0);
    end
  end

endmodule
