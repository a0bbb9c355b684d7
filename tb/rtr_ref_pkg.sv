// Router reference model

package rtr_ref_pkg;

  localparam int LINKS = 4;
  localparam int SOURCES = 5;
  localparam int OUTPUTS = 5;
  localparam int VAULT = 4;
  localparam int VCS = 4;
  localparam int VC_CREDITS = 32;
  localparam int MAX_LENGTH = 5;
  localparam int EJECT_DEPTH = 12;
  localparam int COUNTERS = 22;

  // Counter indices, as (address - 0x100) / 4
  localparam int RX_FLITS = 0;
  localparam int TX_FLITS = 4;
  localparam int TX_CORRECTED = 8;
  localparam int TX_UNCORRECTABLE = 12;
  localparam int RX_DROPPED = 16;
  localparam int VAULT_IN_FLITS = 20;
  localparam int VAULT_OUT_FLITS = 21;

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
  } word_result_t;

  typedef struct packed {
    logic [25:0] data;
    logic corrected;
    logic uncorrectable;
  } sideband_result_t;

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // Hamming position of each data bit
  function automatic int data_position(int index, int positions);
    int seen = 0;
    for (int position = 1; position <= positions; position++) begin
      if (is_power_of_two(position)) continue;
      if (seen == index) return position;
      seen++;
    end
    return 0;
  endfunction

  function automatic int data_index(int position);
    int index = 0;
    for (int scan = 1; scan < position; scan++) begin
      if (!is_power_of_two(scan)) index++;
    end
    return index;
  endfunction

  // Word code (72,64)
  function automatic logic [7:0] word_check(logic [63:0] data);
    logic [6:0] syndrome = '0;
    for (int index = 0; index < 64; index++) begin
      if (data[index]) syndrome ^= 7'(data_position(index, 71));
    end
    return {^data ^ ^syndrome, syndrome};
  endfunction

  function automatic word_result_t word_decode(logic [63:0] data, logic [7:0] check);
    word_result_t result;
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic parity;
    int flipped;
    recomputed = word_check(data);
    syndrome = check[6:0] ^ recomputed[6:0];
    parity = ^data ^ ^check;
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;

    // Single error: overall bit, check bit or data bit
    if (parity) begin
      if (syndrome == 0 || is_power_of_two(int'(syndrome))) begin
        result.corrected = 1'b1;
      end else if (int'(syndrome) > 71) begin
        result.uncorrectable = 1'b1;
      end else begin
        flipped = data_index(int'(syndrome));
        result.data[flipped] ^= 1'b1;
        result.corrected = 1'b1;
      end
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // Sideband code (32,26)
  function automatic logic [5:0] sideband_check(logic [25:0] data);
    logic [4:0] syndrome = '0;
    for (int index = 0; index < 26; index++) begin
      if (data[index]) syndrome ^= 5'(data_position(index, 31));
    end
    return {^data ^ ^syndrome, syndrome};
  endfunction

  function automatic sideband_result_t sideband_decode(logic [25:0] data, logic [5:0] check);
    sideband_result_t result;
    logic [5:0] recomputed;
    logic [4:0] syndrome;
    logic parity;
    int flipped;
    recomputed = sideband_check(data);
    syndrome = check[4:0] ^ recomputed[4:0];
    parity = ^data ^ ^check;
    result.data = data;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity) begin
      if (syndrome != 0 && !is_power_of_two(int'(syndrome))) begin
        flipped = data_index(int'(syndrome));
        result.data[flipped] ^= 1'b1;
      end
      result.corrected = 1'b1;
    end else if (syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // Check bytes of a link flit
  function automatic logic [31:0] flit_check(logic [255:0] data);
    logic [31:0] check;
    for (int word = 0; word < 4; word++) begin
      check[8*word +: 8] = word_check(data[64*word +: 64]);
    end
    return check;
  endfunction

  // Routing and VC change
  function automatic int route_port(logic [2:0] dest, logic [2:0] cube_id, logic [15:0] route);
    if (dest == cube_id) return VAULT;
    return int'(route[2*dest +: 2]);
  endfunction

  function automatic logic [1:0] output_vc(logic packet_class, logic in_dateline, int out_port,
                                           logic [3:0] dateline);
    if (out_port == VAULT) return {packet_class, 1'b0};
    return {packet_class, in_dateline | dateline[out_port]};
  endfunction

  // One packet and what each port must show of it
  class rtr_packet;
    int id;
    int source;
    int input_queue;
    int out_port;
    logic [1:0] out_vc;
    int length;
    logic [255:0] data [MAX_LENGTH];
    logic [31:0] check [MAX_LENGTH];
    logic [255:0] expect_data [MAX_LENGTH];
    logic [287:0] expect_eject [MAX_LENGTH];
    bit expect_corrected [MAX_LENGTH];
    bit expect_uncorrectable [MAX_LENGTH];
    longint sent_cycle [MAX_LENGTH];
    longint head_out_cycle;

    function new(int id, int source, int input_queue, logic [2:0] dest, int length);
      this.id = id;
      this.source = source;
      this.input_queue = input_queue;
      this.length = length;
      for (int flit = 0; flit < MAX_LENGTH; flit++) begin
        for (int word = 0; word < 8; word++) begin
          data[flit][32*word +: 32] = $urandom();
        end
        sent_cycle[flit] = -1;
      end
      head_out_cycle = -1;

      // Head fields and a readable tag in word 0
      data[0][2:0] = dest;
      data[0][3] = 1'b0;
      data[0][6:4] = 3'(length);
      data[0][7] = 1'b0;
      data[0][31:16] = 16'(id);
      for (int flit = 0; flit < MAX_LENGTH; flit++) begin
        check[flit] = flit_check(data[flit]);
        expect_data[flit] = data[flit];
        expect_eject[flit] = {check[flit], data[flit]};
        expect_corrected[flit] = 1'b0;
        expect_uncorrectable[flit] = 1'b0;
      end
    endfunction

    // Output and VC from the configuration at the head's lookup
    // A vault head arrives protected, so its fields are read after correction of word 0
    function void route(logic [2:0] cube_id, logic [15:0] route_table, logic [3:0] dateline);
      logic packet_class;
      logic in_dateline;
      logic [63:0] head_word;
      word_result_t head;
      packet_class = source == VAULT ? 1'(input_queue) : 1'(input_queue >> 1);
      in_dateline = source == VAULT ? 1'b0 : 1'(input_queue & 1);
      head_word = data[0][63:0];
      if (source == VAULT) begin
        head = word_decode(data[0][63:0], check[0][7:0]);
        if (!head.uncorrectable) head_word = head.data;
      end
      out_port = route_port(head_word[2:0], cube_id, route_table);
      out_vc = output_vc(packet_class, in_dateline, out_port, dateline);
    endfunction

    // Data and check bits as they reach the transmit port's correction
    function void store_flit(int flit, logic [255:0] stored_data, logic [31:0] stored_check,
                             logic sideband_corrected, logic sideband_uncorrectable);
      word_result_t result;
      bit any_corrected = sideband_corrected;
      bit any_uncorrectable = sideband_uncorrectable;
      expect_eject[flit] = {stored_check, stored_data};
      for (int word = 0; word < 4; word++) begin
        result = word_decode(stored_data[64*word +: 64], stored_check[8*word +: 8]);
        expect_data[flit][64*word +: 64] = result.uncorrectable ? stored_data[64*word +: 64]
                                                                : result.data;
        any_corrected |= result.corrected;
        any_uncorrectable |= result.uncorrectable;
      end
      expect_uncorrectable[flit] = any_uncorrectable;
      expect_corrected[flit] = any_corrected && !any_uncorrectable;
    endfunction

    // Flip bits of stored 64-bit slices, one bit of macros per macro (macro 4 holds check bytes and sideband)
    function void inject_stored(int flit, int macros, logic [63:0] flip);
      logic [255:0] stored_data = data[flit];
      logic [31:0] stored_check = check[flit];
      sideband_result_t sideband;
      sideband.corrected = 1'b0;
      sideband.uncorrectable = 1'b0;
      for (int macro = 0; macro < 4; macro++) begin
        if (macros[macro]) stored_data[64*macro +: 64] ^= flip;
      end
      if (macros[4]) begin
        stored_check ^= flip[31:0];
        sideband = sideband_decode(flip[57:32], flip[63:58]);
      end
      store_flit(flit, stored_data, stored_check, sideband.corrected, sideband.uncorrectable);
    endfunction

    // Give two data words of a flit the same value
    function void copy_word(int flit, int from, int to);
      data[flit][64*to +: 64] = data[flit][64*from +: 64];
      check[flit] = flit_check(data[flit]);
      expect_data[flit] = data[flit];
      expect_eject[flit] = {check[flit], data[flit]};
    endfunction

    // Flip bits of a flit as the vault drives it
    function void inject_wire(int flit, logic [255:0] data_flip, logic [31:0] check_flip);
      data[flit] ^= data_flip;
      check[flit] ^= check_flip;
      store_flit(flit, data[flit], check[flit], 1'b0, 1'b0);
    endfunction

    function string describe();
      return $sformatf("packet %0d (source %0d input_queue %0d, port %0d vc %0d, length %0d)",
                       id, source, input_queue, out_port, out_vc, length);
    endfunction
  endclass

  // Sender's view of one receive link
  class rtr_link_credits;
    int credits [VCS];
    int returned [VCS];

    function void clear();
      for (int vc = 0; vc < VCS; vc++) begin
        credits[vc] = 0;
        returned[vc] = 0;
      end
    endfunction

    // Return false when the router gives back more than it holds
    function bit give(int vc);
      credits[vc]++;
      returned[vc]++;
      return credits[vc] <= VC_CREDITS;
    endfunction

    function void take(int vc, int count);
      credits[vc] -= count;
    endfunction

    function bit can_send(int vc, int count);
      return credits[vc] >= count;
    endfunction
  endclass

  // Far end's view of one transmit link
  class rtr_far_end;
    int delay;
    int rate = 100;
    int owed [VCS];
    bit hold [VCS];
    int allowance [VCS];
    // Associative, because Verilator 5.046 loses entries of a fixed array of queues in a class
    longint due [int][$];
    longint given [int][$];
    int usable [VCS];
    int used [VCS];
    int received [VCS];

    function void clear();
      for (int vc = 0; vc < VCS; vc++) begin
        owed[vc] = 0;
        allowance[vc] = 0;
        due[vc] = {};
        given[vc] = {};
        usable[vc] = 0;
        used[vc] = 0;
        received[vc] = 0;
      end
    endfunction

    // Credits become usable for a grant two cycles after the pins, six cycles before the flit
    function void age(longint cycle);
      for (int vc = 0; vc < VCS; vc++) begin
        while (given[vc].size() != 0 && given[vc][0] <= cycle - 8) begin
          void'(given[vc].pop_front());
          usable[vc]++;
        end
      end
    endfunction

    function bit head_allowed(int vc, int length);
      used[vc] += length;
      return used[vc] <= usable[vc];
    endfunction

    function void flit_seen(int vc, longint cycle);
      received[vc]++;
      due[vc].push_back(cycle + delay);
    endfunction

    // Pick the credit bits for one cycle
    // A held VC still returns its allowance, so a test can leave an exact
    // count in the router's counter.
    function logic [3:0] next_bits(longint cycle);
      logic [3:0] bits = '0;
      for (int vc = 0; vc < VCS; vc++) begin
        while (due[vc].size() != 0 && due[vc][0] <= cycle) begin
          void'(due[vc].pop_front());
          owed[vc]++;
        end
        if (owed[vc] > 0 && (!hold[vc] || allowance[vc] > 0) && (rate >= 100 || $urandom_range(99) < rate)) begin
          owed[vc]--;
          if (hold[vc]) allowance[vc]--;
          bits[vc] = 1'b1;
        end
      end
      return bits;
    endfunction

    function void record(logic [3:0] bits, longint cycle);
      for (int vc = 0; vc < VCS; vc++) begin
        if (bits[vc]) given[vc].push_back(cycle);
      end
    endfunction
  endclass

  // Expected packets per output, source and source input_queue
  class rtr_scoreboard;
    rtr_packet expected [int][$];
    int pending;

    function new();
      flush();
    endfunction

    function int slot(int out_port, int source, int input_queue);
      return (out_port * SOURCES + source) * VCS + input_queue;
    endfunction

    function void push(rtr_packet packet);
      expected[slot(packet.out_port, packet.source, packet.input_queue)].push_back(packet);
      pending++;
    endfunction

    // Find the queue whose front packet starts with this head
    function int find_head(int out_port, logic [255:0] data, logic [1:0] vc);
      int found = -1;
      int index;
      for (int source = 0; source < SOURCES; source++) begin
        for (int input_queue = 0; input_queue < VCS; input_queue++) begin
          index = slot(out_port, source, input_queue);
          if (found < 0 && expected[index].size() != 0 && expected[index][0].expect_data[0] == data &&
              expected[index][0].out_vc == vc) begin
            found = index;
          end
        end
      end
      return found;
    endfunction

    function int find_eject(logic [287:0] flit, logic packet_class);
      int found = -1;
      int index;
      for (int source = 0; source < SOURCES; source++) begin
        for (int input_queue = 0; input_queue < VCS; input_queue++) begin
          index = slot(VAULT, source, input_queue);
          if (found < 0 && expected[index].size() != 0 && expected[index][0].expect_eject[0] == flit &&
              expected[index][0].out_vc[1] == packet_class) begin
            found = index;
          end
        end
      end
      return found;
    endfunction

    function void pop(int index);
      expected[index].delete(0);
      pending--;
    endfunction

    function string fronts(int out_port);
      string text = "";
      int index;
      for (int source = 0; source < SOURCES; source++) begin
        for (int input_queue = 0; input_queue < VCS; input_queue++) begin
          index = slot(out_port, source, input_queue);
          if (expected[index].size() != 0) begin
            text = {text, "\n    expected next: ", expected[index][0].describe()};
          end
        end
      end
      return text;
    endfunction

    function int count(int out_port);
      int total = 0;
      for (int index = out_port * SOURCES * VCS; index < (out_port + 1) * SOURCES * VCS; index++) begin
        total += expected[index].size();
      end
      return total;
    endfunction

    function void flush();
      for (int index = 0; index < OUTPUTS * SOURCES * VCS; index++) begin
        expected[index] = {};
      end
      pending = 0;
    endfunction
  endclass

endpackage
