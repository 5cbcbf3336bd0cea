// ============================================================================
// fakeregfile_64x64.sv : two-port masked register file model
// ============================================================================

`include "sim/sram_scan.svh"

// A read of the word written at the same edge returns the old word. This is
// an assumption on the macro, whose kit model has other pins.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // masked write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro has no scan pin, so the testbench copies the block's
  // scan_mode into a package that both models share. A model compiled on
  // its own finds the flag low.
  always @(posedge rclk) begin
    if (cs_sram_scan::scan_mode) begin
      a_read_off_in_scan : assert (!ren_in)
        else $error("%m: enable high while scan_mode is high (ren_in %b)", ren_in);
    end
  end

  always @(posedge wclk) begin
    if (cs_sram_scan::scan_mode) begin
      a_write_off_in_scan : assert (!wen_in)
        else $error("%m: enable high while scan_mode is high (wen_in %b)", wen_in);
    end
  end

endmodule
