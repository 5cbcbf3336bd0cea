// ============================================================================
// fakeregfile_64x64.sv : two-port masked register file model
// ============================================================================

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

  // The macro has no scan pin, so the check reads the block's scan_mode and
  // clk_core by upward name. RTL, netlists and mutants all keep the top
  // module name cacique_sync.
  always @(posedge cacique_sync.clk_core) begin
    if (cacique_sync.scan_mode) begin
      a_off_in_scan : assert (!ren_in && !wen_in)
        else $error("%m: enable high while scan_mode is high (ren_in %b, wen_in %b)", ren_in, wen_in);
    end
  end

endmodule
