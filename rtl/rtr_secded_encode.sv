// SEC-DED check bit encoder

module rtr_secded_encode #(
  parameter int DATA_BITS = 64
) (
  input  logic [DATA_BITS-1:0]               data_in,
  output logic [check_bits(DATA_BITS)-1:0]   check_out
);

  function automatic int check_bits(int data_bits);
    int hamming_bits = 0;
    while ((1 << hamming_bits) < data_bits + hamming_bits + 1) hamming_bits++;
    return hamming_bits + 1;
  endfunction

  localparam int CHECK_BITS = check_bits(DATA_BITS);
  localparam int HAMMING_BITS = CHECK_BITS - 1;

  function automatic int data_position(int index);
    int position = index + 3;
    for (int power = 4; power <= position; power *= 2) position++;
    return position;
  endfunction

  // The overall parity takes each data bit whose position has an even
  // number of ones, so it is one XOR tree and does not wait for c0 to cN.
  function automatic logic [DATA_BITS-1:0] cover_mask(int check);
    logic [DATA_BITS-1:0] mask = '0;
    for (int index = 0; index < DATA_BITS; index++) begin
      int position = data_position(index);
      if (check < HAMMING_BITS) mask[index] = position[check];
      else mask[index] = ~^position;
    end
    return mask;
  endfunction

  // Form each check bit
  for (genvar check = 0; check < CHECK_BITS; check++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = cover_mask(check);
    assign check_out[check] = ^(data_in & MASK);
  end

endmodule
