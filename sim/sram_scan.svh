// ============================================================================
// sram_scan.svh : scan_mode flag shared by the SRAM models
// ============================================================================

`ifndef CS_SRAM_SCAN
`define CS_SRAM_SCAN
package cs_sram_scan;
  bit scan_mode = 1'b0;
endpackage
`endif
