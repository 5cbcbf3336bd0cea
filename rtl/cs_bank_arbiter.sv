// ============================================================================
// cs_bank_arbiter.sv : round-robin grant of eight port heads
// ============================================================================

module cs_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  // Bit p is set when port p comes after the last granted port. The mask is
  // kept in flops instead of the port number, which takes a decoder out of
  // the arbitration path. A zero mask stands for last = 7.
  logic [7:1] after_last;
  logic [7:0] masked;
  logic [7:0] masked_below;
  logic [7:0] request_below;
  logic [7:1] after_grant;

  assign masked = request & {after_last, 1'b0};

  // lowest set bit, masked and plain
  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;
  for (genvar p = 1; p < 8; p++) begin : g_below
    assign masked_below[p]  = |masked[p-1:0];
    assign request_below[p] = |request[p-1:0];
  end

  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

  // ports after the winner
  for (genvar p = 1; p < 8; p++) begin : g_after
    assign after_grant[p] = |grant[p-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 7'b0;
    end else if (|request) begin
      after_last <= after_grant;
    end
  end

endmodule
