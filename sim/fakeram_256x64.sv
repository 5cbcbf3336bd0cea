// ============================================================================
// fakeram_256x64.sv : single-port payload SRAM model
// ============================================================================

`include "sim/sram_scan.svh"

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // read returns the old word, also on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // The macro has no scan pin, so the testbench copies the block's
  // scan_mode into a package that both models share. A model compiled on
  // its own finds the flag low.
  always @(posedge clk) begin
    if (cs_sram_scan::scan_mode) begin
      a_off_in_scan : assert (!ce_in && !we_in)
        else $error("%m: enable high while scan_mode is high (ce_in %b, we_in %b)", ce_in, we_in);
    end
  end

endmodule
