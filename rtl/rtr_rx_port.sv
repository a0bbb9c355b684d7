// Link receive port

module rtr_rx_port
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FLIT_BITS-1:0]   rx_flit,
  input  logic                   rx_head,
  input  logic                   rx_tail,
  input  logic [1:0]             rx_vc,
  input  logic                   rx_valid,
  output logic [VC_COUNT-1:0]    rx_credit,
  input  logic                   rx_far_ready,

  input  logic [2:0]             cfg_cube_id,
  input  logic [15:0]            cfg_route,
  input  logic [NUM_LINKS-1:0]   cfg_dateline,

  output logic                   desc_valid,
  output logic [1:0]             desc_vc,
  output logic [2:0]             desc_out_port,
  output logic                   desc_out_dl,
  output logic [2:0]             desc_len,

  input  logic                   rd_valid,
  input  logic [1:0]             rd_vc,
  input  logic [4:0]             rd_ptr,
  input  logic                   rd_head,
  input  logic                   rd_tail,
  input  logic [2:0]             rd_out_port,
  input  logic [1:0]             rd_out_vc,

  output logic                   xb_valid,
  output logic [2:0]             xb_out_port,
  output logic                   xb_head,
  output logic                   xb_tail,
  output logic [1:0]             xb_vc,
  output logic [BUFFER_BITS-1:0] xb_word,

  output logic                   ev_flit,
  output logic                   ev_drop
);

  localparam int POINTER_BITS = 5;
  localparam int ADDRESS_BITS = 7;
  localparam int CREDIT_BITS = 6;

  logic                          in_reset;

  logic [FLIT_BITS-1:0]          in_flit;
  logic                          in_head;
  logic                          in_tail;
  logic [1:0]                    in_vc;
  logic                          in_valid;
  logic                          in_far_ready;

  logic                          waiting_head;
  logic [2:0]                    remaining;
  logic                          at_boundary;
  logic                          accept;
  logic                          drop;

  logic [2:0]                    destination;
  logic [2:0]                    length;
  logic [2:0]                    lookup_port;
  logic                          lookup_dateline;

  logic [1:0]                    packet_vc;
  logic [2:0]                    packet_port;
  logic                          packet_dateline;
  logic [2:0]                    packet_length;

  logic [1:0]                    flit_vc;
  logic [2:0]                    flit_port;
  logic                          flit_dateline;
  logic [2:0]                    flit_length;

  logic [POINTER_BITS-1:0]       write_pointer [VC_COUNT];
  logic [SIDEBAND_BITS-1:0]      sideband;
  logic [SIDEBAND_CHECK_BITS-1:0] sideband_check;
  logic [WORD_COUNT*CHECK_BITS-1:0] word_check;

  logic                          write_enable;
  logic [ADDRESS_BITS-1:0]       write_address;
  logic [BUFFER_BITS-1:0]        write_word;
  logic                          written_head;
  logic [1:0]                    written_vc;
  logic [2:0]                    written_port;
  logic                          written_dateline;
  logic [2:0]                    written_length;

  logic [ADDRESS_BITS-1:0]       read_address;
  logic [BUFFER_BITS-1:0]        read_word;
  logic                          read_valid;
  logic                          read_head;
  logic                          read_tail;
  logic [1:0]                    read_vc;
  logic [2:0]                    read_out_port;
  logic [1:0]                    read_out_vc;

  logic [VC_COUNT-1:0]           accepted;
  logic [VC_COUNT-1:0]           freed;
  logic [VC_COUNT-1:0]           paying;
  logic [CREDIT_BITS-1:0]        free_entries [VC_COUNT];
  logic [CREDIT_BITS-1:0]        free_next [VC_COUNT];
  logic [CREDIT_BITS-1:0]        credit_owed [VC_COUNT];

  // Register the reset locally
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // Input register (RX0)
  // It has no reset because RX1 qualifies it with the reset of the cycle in
  // which the flit was on the pins, so a flit in the first cycle after reset
  // is taken.
  always_ff @(posedge clk) begin
    in_flit <= rx_flit;
    in_head <= rx_head;
    in_tail <= rx_tail;
    in_vc <= rx_vc;
    in_valid <= rx_valid;
    in_far_ready <= rx_far_ready;
  end

  // Frame packets by their length (RX1)
  assign at_boundary = remaining == '0;
  assign accept = in_valid && !in_reset && (in_head || !waiting_head);
  assign drop = in_valid && !in_reset && waiting_head && !in_head;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      waiting_head <= 1'b1;
      remaining <= '0;
    end else if (accept) begin
      waiting_head <= 1'b0;
      remaining <= at_boundary ? length - 3'd1 : remaining - 3'd1;
    end
  end

  // Decode the header and look up the route
  assign destination = in_flit[2:0];
  assign length = in_flit[6:4];
  assign lookup_port = destination == cfg_cube_id ? 3'(VAULT) : {1'b0, cfg_route[2*destination +: 2]};
  assign lookup_dateline = !lookup_port[2] && (in_vc[0] || cfg_dateline[lookup_port[1:0]]);

  // Hold the head's fields for the body
  always_ff @(posedge clk) begin
    if (accept && at_boundary) begin
      packet_vc <= in_vc;
      packet_port <= lookup_port;
      packet_dateline <= lookup_dateline;
      packet_length <= length;
    end
  end

  assign flit_vc = at_boundary ? in_vc : packet_vc;
  assign flit_port = at_boundary ? lookup_port : packet_port;
  assign flit_dateline = at_boundary ? lookup_dateline : packet_dateline;
  assign flit_length = at_boundary ? length : packet_length;

  // Advance the write pointers
  always_ff @(posedge clk) begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (in_reset) begin
        write_pointer[vc] <= '0;
      end else if (accept && flit_vc == 2'(vc)) begin
        write_pointer[vc] <= write_pointer[vc] + 1'b1;
      end
    end
  end

  // Build the sideband
  always_comb begin
    sideband = '0;
    sideband[SB_HEAD] = in_head;
    sideband[SB_TAIL] = in_tail;
    sideband[SB_IN_VC +: 2] = flit_vc;
    sideband[SB_OUT_VC +: 2] = {flit_vc[1], flit_dateline};
    sideband[SB_OUT_PORT +: 3] = flit_port;
    sideband[SB_LENGTH +: 3] = flit_length;
  end

  // Encode the data words and the sideband
  for (genvar word = 0; word < WORD_COUNT; word++) begin : g_word_encode
    rtr_secded_encode #(
      .DATA_BITS (MACRO_BITS)
    ) u_encode (
      .data_in   (in_flit[MACRO_BITS*word +: MACRO_BITS]),
      .check_out (word_check[CHECK_BITS*word +: CHECK_BITS])
    );
  end

  rtr_secded_encode #(
    .DATA_BITS (SIDEBAND_BITS)
  ) u_sideband_encode (
    .data_in   (sideband),
    .check_out (sideband_check)
  );

  // Write register
  always_ff @(posedge clk) begin
    write_enable <= accept;
    written_head <= accept && at_boundary;
    write_address <= {flit_vc, write_pointer[flit_vc]};
    write_word <= {sideband_check, sideband, word_check, in_flit};
    written_vc <= in_vc;
    written_port <= lookup_port;
    written_dateline <= lookup_dateline;
    written_length <= length;
  end

  // Send the descriptor from the write register
  // The allocator registers it at the end of BW beside its loop, so the wire
  // to the centre of the die takes a whole cycle from register to register.
  assign desc_valid = !in_reset && written_head;
  assign desc_vc = written_vc;
  assign desc_out_port = written_port;
  assign desc_out_dl = written_dateline;
  assign desc_len = written_length;

  // Count accepted and dropped flits
  assign ev_flit = write_enable;

  always_ff @(posedge clk) begin
    ev_drop <= drop;
  end

  // Buffer macros
  assign read_address = {rd_vc, rd_ptr};

  rtr_sram_128x64_2p u_sram_0 (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_word[0 +: MACRO_BITS]),
    .ren   (rd_valid),
    .raddr (read_address),
    .rdata (read_word[0 +: MACRO_BITS])
  );

  rtr_sram_128x64_2p u_sram_1 (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_word[MACRO_BITS +: MACRO_BITS]),
    .ren   (rd_valid),
    .raddr (read_address),
    .rdata (read_word[MACRO_BITS +: MACRO_BITS])
  );

  rtr_sram_128x64_2p u_sram_2 (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_word[2*MACRO_BITS +: MACRO_BITS]),
    .ren   (rd_valid),
    .raddr (read_address),
    .rdata (read_word[2*MACRO_BITS +: MACRO_BITS])
  );

  rtr_sram_128x64_2p u_sram_3 (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_word[3*MACRO_BITS +: MACRO_BITS]),
    .ren   (rd_valid),
    .raddr (read_address),
    .rdata (read_word[3*MACRO_BITS +: MACRO_BITS])
  );

  rtr_sram_128x64_2p u_sram_4 (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_word[4*MACRO_BITS +: MACRO_BITS]),
    .ren   (rd_valid),
    .raddr (read_address),
    .rdata (read_word[4*MACRO_BITS +: MACRO_BITS])
  );

  // Carry the framing beside the read
  always_ff @(posedge clk) begin
    read_valid <= !in_reset && rd_valid;
    read_head <= rd_head;
    read_tail <= rd_tail;
    read_vc <= rd_vc;
    read_out_port <= rd_out_port;
    read_out_vc <= rd_out_vc;
  end

  // Read register (BR)
  always_ff @(posedge clk) begin
    xb_valid <= !in_reset && read_valid;
    xb_head <= read_head;
    xb_tail <= read_tail;
    xb_vc <= read_out_vc;
    xb_out_port <= read_out_port;
    xb_word <= read_word;
  end

  // Count free entries per VC
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      accepted[vc] = accept && flit_vc == 2'(vc);
      freed[vc] = read_valid && read_vc == 2'(vc);
      free_next[vc] = free_entries[vc] + CREDIT_BITS'(freed[vc]) - CREDIT_BITS'(accepted[vc]);
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (in_reset) begin
        free_entries[vc] <= CREDIT_BITS'(VC_DEPTH);
      end else begin
        free_entries[vc] <= free_next[vc];
      end
    end
  end

  // Return credits
  // Each VC owes its 32 start-up credits plus one per slot read, and pays one
  // per cycle while the far end is ready. A far end that is not ready has
  // cleared its counters, so meanwhile the debt follows the free entries.
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      paying[vc] = in_far_ready && (freed[vc] || credit_owed[vc] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (in_reset) begin
        credit_owed[vc] <= CREDIT_BITS'(CREDITS_PER_VC);
      end else if (!in_far_ready) begin
        credit_owed[vc] <= free_next[vc];
      end else begin
        credit_owed[vc] <= credit_owed[vc] + CREDIT_BITS'(freed[vc]) - CREDIT_BITS'(paying[vc]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_credit <= in_reset ? '0 : paying;
  end

endmodule
