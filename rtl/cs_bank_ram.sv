// ============================================================================
// cs_bank_ram.sv : gated wrapper for the 64x64 bank register file
// ============================================================================

module cs_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // one gate per clock pin
  cs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Enables are held off in scan mode, so shift never writes the macro.
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable & ~scan_mode),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable & ~scan_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
