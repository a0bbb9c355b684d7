// Register file macro model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import rtr_fault_pkg::*;

  logic [63:0] memory [128];

  // Write under mask, with fault injection
  // The count is decremented with a blocking assignment so that a second
  // macro written at the same edge already sees the new count.
  always @(posedge wclk) begin
    if (wen_in) begin
      if (inject_count > 0 && ((wdata_in ^ inject_match) & inject_care) == '0) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ((wdata_in ^ inject_flip) & wmask_in);
        /* verilator lint_off BLKSEQ */
        inject_count = inject_count - 1;
        /* verilator lint_on BLKSEQ */
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read the old word on a collision
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
