// Link transmit port

module rtr_tx_port
  import rtr_pkg::*;
#(
  parameter int STAGE_ENTRIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   xb_valid,
  input  logic                   xb_head,
  input  logic                   xb_tail,
  input  logic [1:0]             xb_vc,
  input  logic [BUFFER_BITS-1:0] xb_word,

  output logic [FLIT_BITS-1:0]   tx_flit,
  output logic                   tx_head,
  output logic                   tx_tail,
  output logic [1:0]             tx_vc,
  output logic                   tx_valid,
  input  logic [VC_COUNT-1:0]    tx_credit,

  output logic [VC_COUNT-1:0]    credit_return,
  input  logic [15:0]            cfg_idle_interval,
  output logic                   stage_full,
  output logic                   stage_full_next,

  output logic                   ev_flit,
  output logic                   ev_corrected,
  output logic                   ev_uncorrectable
);

  localparam int CODE_COUNT = WORD_COUNT + 1;
  localparam int SIDEBAND_BASE = FLIT_BITS + WORD_COUNT*CHECK_BITS;

  typedef struct packed {
    logic                 head;
    logic                 tail;
    logic [1:0]           vc;
    logic                 corrected;
    logic                 uncorrectable;
    logic [FLIT_BITS-1:0] flit;
  } staged_flit_t;

  logic                          in_reset;

  logic                          switch_valid;
  logic                          switch_head;
  logic                          switch_tail;
  logic [1:0]                    switch_vc;
  logic [BUFFER_BITS-1:0]        switch_word;

  logic [FLIT_BITS-1:0]          corrected_flit;
  logic [CODE_COUNT-1:0]         single_error;
  logic [CODE_COUNT-1:0]         double_error;

  logic                          corrected_valid;
  logic                          corrected_head;
  logic                          corrected_tail;
  logic [1:0]                    corrected_vc;
  logic [FLIT_BITS-1:0]          corrected_data;
  logic [CODE_COUNT-1:0]         corrected_single;
  logic [CODE_COUNT-1:0]         corrected_double;
  staged_flit_t                  corrected_entry;

  staged_flit_t                  stage [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0]      occupied;
  logic [STAGE_ENTRIES-1:0]      occupied_next;
  logic [STAGE_ENTRIES-1:0]      load_new;
  logic [STAGE_ENTRIES-1:0]      above;
  logic [STAGE_ENTRIES-1:0]      below;

  staged_flit_t                  due;
  logic                          due_valid;
  logic                          queued;
  logic                          boundary;
  logic                          idle_due;
  logic                          take_idle;
  logic                          send;
  logic                          pop;
  logic                          push;
  logic [15:0]                   busy_cycles;

  // Register the reset locally
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // Register the returned credits
  // They have no reset because the allocator ignores them while its own
  // reset register is set, which keeps a credit in the first cycle after
  // reset.
  always_ff @(posedge clk) begin
    credit_return <= tx_credit;
  end

  // Switch register (ST)
  always_ff @(posedge clk) begin
    switch_valid <= !in_reset && xb_valid;
    switch_head <= xb_head;
    switch_tail <= xb_tail;
    switch_vc <= xb_vc;
    switch_word <= xb_word;
  end

  // Correct the data words (TX1)
  for (genvar word = 0; word < WORD_COUNT; word++) begin : g_word_correct
    rtr_secded_correct #(
      .DATA_BITS (MACRO_BITS)
    ) u_correct (
      .data_in      (switch_word[MACRO_BITS*word +: MACRO_BITS]),
      .check_in     (switch_word[FLIT_BITS + CHECK_BITS*word +: CHECK_BITS]),
      .data_out     (corrected_flit[MACRO_BITS*word +: MACRO_BITS]),
      .single_error (single_error[word]),
      .double_error (double_error[word])
    );
  end

  // Check the sideband
  // Its corrected bits are left open because framing comes from the grant.
  rtr_secded_correct #(
    .DATA_BITS (SIDEBAND_BITS)
  ) u_sideband_correct (
    .data_in      (switch_word[SIDEBAND_BASE +: SIDEBAND_BITS]),
    .check_in     (switch_word[SIDEBAND_BASE + SIDEBAND_BITS +: SIDEBAND_CHECK_BITS]),
    .data_out     (),
    .single_error (single_error[WORD_COUNT]),
    .double_error (double_error[WORD_COUNT])
  );

  // Correction register
  always_ff @(posedge clk) begin
    corrected_valid <= !in_reset && switch_valid;
    corrected_head <= switch_head;
    corrected_tail <= switch_tail;
    corrected_vc <= switch_vc;
    corrected_data <= corrected_flit;
    corrected_single <= single_error;
    corrected_double <= double_error;
  end

  // Merge the error flags
  // The flags of the five codes are merged after the register to keep
  // the correction stage short.
  assign corrected_entry.head = corrected_head;
  assign corrected_entry.tail = corrected_tail;
  assign corrected_entry.vc = corrected_vc;
  assign corrected_entry.corrected = corrected_single != '0 && corrected_double == '0;
  assign corrected_entry.uncorrectable = corrected_double != '0;
  assign corrected_entry.flit = corrected_data;

  // Choose the flit due (TX2)
  assign queued = occupied[0];
  assign due = queued ? stage[0] : corrected_entry;
  assign due_valid = queued || corrected_valid;
  assign boundary = !due_valid || due.head;

  // Take an idle at a packet boundary
  assign idle_due = cfg_idle_interval != '0 && busy_cycles >= cfg_idle_interval;
  assign take_idle = idle_due && boundary && !occupied[STAGE_ENTRIES-1];
  assign send = due_valid && !take_idle;

  // Fill and drain the staging queue
  assign pop = send && queued;
  assign push = corrected_valid && (queued || take_idle);

  assign above = STAGE_ENTRIES'({1'b0, occupied} >> 1);
  assign below = STAGE_ENTRIES'({occupied, 1'b1});
  assign load_new = {STAGE_ENTRIES{push}} & (pop ? occupied & ~above : ~occupied & below);
  assign occupied_next = load_new | (pop ? above : occupied);

  // Load every entry that holds no kept flit
  // Loading free entries as well keeps the late idle decision off the data
  // enables, and a single-entry queue needs no enable at all.
  for (genvar entry = 0; entry < STAGE_ENTRIES; entry++) begin : g_stage
    if (entry + 1 < STAGE_ENTRIES) begin : g_shift
      always_ff @(posedge clk) begin
        if (pop) begin
          stage[entry] <= above[entry] ? stage[entry + 1] : corrected_entry;
        end else if (!occupied[entry]) begin
          stage[entry] <= corrected_entry;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (pop || !occupied[entry]) begin
          stage[entry] <= corrected_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    occupied <= in_reset ? '0 : occupied_next;
  end

  // Hold allocation while the queue is full
  // The allocator keeps its own copy of stage_full, loaded from the value
  // for the next cycle, so the wire from this port ends at a register.
  assign stage_full = occupied[STAGE_ENTRIES-1];
  assign stage_full_next = !in_reset && occupied_next[STAGE_ENTRIES-1];

  // Count cycles since the last idle
  // The count stops at its largest value, the largest interval, so a raised
  // interval or one set after a long run at 0 sees every flit sent.
  always_ff @(posedge clk) begin
    if (in_reset || !send) begin
      busy_cycles <= '0;
    end else if (busy_cycles != '1) begin
      busy_cycles <= busy_cycles + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    tx_valid <= !in_reset && send;
    tx_head <= !in_reset && send && due.head;
    tx_tail <= !in_reset && send && due.tail;
    tx_vc <= due.vc;
    tx_flit <= due.flit;
    ev_corrected <= !in_reset && send && due.corrected;
    ev_uncorrectable <= !in_reset && send && due.uncorrectable;
  end

  assign ev_flit = tx_valid;

endmodule
