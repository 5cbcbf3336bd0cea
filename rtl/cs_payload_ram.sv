// ============================================================================
// cs_payload_ram.sv : gated wrapper for the 256x64 payload SRAM
// ============================================================================

module cs_payload_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  cs_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Enables are held off in scan mode, so shift never writes the macro.
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable & ~scan_mode),
    .we_in   (write_enable & ~scan_mode),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
