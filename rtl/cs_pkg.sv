// ============================================================================
// cs_pkg.sv : operation codes
// ============================================================================

package cs_pkg;

  localparam logic [1:0] OP_ADD         = 2'd0;
  localparam logic [1:0] OP_SET         = 2'd1;
  localparam logic [1:0] OP_BOUNDED_ADD = 2'd2;
  localparam logic [1:0] OP_READ        = 2'd3;

endpackage
