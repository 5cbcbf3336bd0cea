// ============================================================================
// cs_bank_arbiter.sv : round-robin grant of the bank requesters
// ============================================================================

module cs_bank_arbiter #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SLOTS-1:0] request,
  output logic [SLOTS-1:0] grant
);

  // Bit p is set when slot p comes after the last granted slot. The mask is
  // kept in flops instead of the slot number, which takes a decoder out of
  // the arbitration path. A zero mask stands for the last slot, so slot 0
  // has first priority after reset.
  logic [SLOTS-1:1] after_last;
  logic [SLOTS-1:0] masked;
  logic [SLOTS-1:0] masked_below;
  logic [SLOTS-1:0] request_below;
  logic [SLOTS-1:1] after_grant;

  assign masked = request & {after_last, 1'b0};

  // lowest set bit, masked and plain
  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;
  for (genvar p = 1; p < SLOTS; p++) begin : g_below
    assign masked_below[p]  = |masked[p-1:0];
    assign request_below[p] = |request[p-1:0];
  end

  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

  // slots after the winner
  for (genvar p = 1; p < SLOTS; p++) begin : g_after
    assign after_grant[p] = |grant[p-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|request) begin
      after_last <= after_grant;
    end
  end

endmodule
