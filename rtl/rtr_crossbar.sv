// Crossbar

module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic [NUM_SOURCES-1:0]                   src_valid,
  input  logic [NUM_SOURCES-1:0][2:0]              src_out_port,
  input  logic [NUM_SOURCES-1:0]                   src_head,
  input  logic [NUM_SOURCES-1:0]                   src_tail,
  input  logic [NUM_SOURCES-1:0][1:0]              src_vc,
  input  logic [NUM_SOURCES-1:0][BUFFER_BITS-1:0]  src_word,

  output logic [NUM_OUTPUTS-1:0]                   out_valid,
  output logic [NUM_OUTPUTS-1:0]                   out_head,
  output logic [NUM_OUTPUTS-1:0]                   out_tail,
  output logic [NUM_OUTPUTS-1:0][1:0]              out_vc,
  output logic [NUM_OUTPUTS-1:0][BUFFER_BITS-1:0]  out_word
);

  // Decode source requests
  logic [NUM_OUTPUTS-1:0][NUM_SOURCES-1:0] select;

  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_select
    for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
      assign select[o][s] = src_valid[s] & (src_out_port[s] == o);
    end
  end

  // Merge the selected source per output
  for (genvar o = 0; o < NUM_OUTPUTS; o++) begin : g_output
    always_comb begin
      out_valid[o] = |select[o];
      out_head[o] = 1'b0;
      out_tail[o] = 1'b0;
      out_vc[o] = '0;
      out_word[o] = '0;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        out_head[o] = out_head[o] | (select[o][s] & src_head[s]);
        out_tail[o] = out_tail[o] | (select[o][s] & src_tail[s]);
        out_vc[o] = out_vc[o] | (src_vc[s] & {2{select[o][s]}});
        out_word[o] = out_word[o] | (src_word[s] & {BUFFER_BITS{select[o][s]}});
      end
    end
  end

endmodule
