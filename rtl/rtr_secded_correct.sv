// SEC-DED single error correction

module rtr_secded_correct #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0]               data_in,
  input  logic [check_bits(DATA_BITS)-1:0]   check_in,
  output logic [DATA_BITS-1:0]               data_out,
  output logic                               single_error,
  output logic                               double_error
);

  function automatic int check_bits(int data_bits);
    int hamming_bits = 0;
    while ((1 << hamming_bits) < data_bits + hamming_bits + 1) hamming_bits++;
    return hamming_bits + 1;
  endfunction

  localparam int CHECK_BITS = check_bits(DATA_BITS);
  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

  function automatic int data_position(int index);
    int position = index + 3;
    for (int power = 4; power <= position; power *= 2) position++;
    return position;
  endfunction

  // The overall bit is checked through the parity of every stored bit,
  // which is one tree beside the syndrome, so the recomputed one is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_BITS-1:0]   recomputed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic                    outside;

  // Recompute the check bits
  rtr_secded_encode #(
    .DATA_BITS (DATA_BITS)
  ) u_encode (
    .data_in   (data_in),
    .check_out (recomputed)
  );

  // Form syndrome and parity
  assign syndrome = check_in[HAMMING_BITS-1:0] ^ recomputed[HAMMING_BITS-1:0];
  assign parity = ^{data_in, check_in};

  // An odd error whose syndrome points past the last used position cannot
  // be a single error, so it is reported as uncorrectable.
  assign outside = int'(syndrome) > LAST_POSITION;

  assign single_error = parity && !outside;
  assign double_error = (!parity && syndrome != '0) || (parity && outside);

  // Flip the data bit the syndrome names
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_flip
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(data_position(index));
    assign data_out[index] = data_in[index] ^ (parity && syndrome == POSITION);
  end

endmodule
