// ============================================================================
// cs_request_xbar.sv : port heads to bank request registers
// ============================================================================

module cs_request_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    head_valid,
  input  logic [287:0]  head_data,
  output logic [7:0]    head_grant,
  output logic [15:0]   bank_valid,
  output logic [47:0]   bank_port,
  output logic [511:0]  bank_request
);

  logic [7:0] grant [16];

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [7:0]  request;
    logic [31:0] selected;

    // heads addressing this bank
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        request[p] = head_valid[p] & (head_data[p*36 +: 4] == 4'(b));
      end
    end

    cs_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[b])
    );

    // One-hot AND-OR select. With no grant every field is zero, and the
    // bank sweep relies on that for its zero operand.
    always_comb begin
      selected = 32'b0;
      for (int p = 0; p < 8; p++) begin
        selected = selected | ({32{grant[b][p]}} & head_data[p*36+4 +: 32]);
      end
    end

    assign bank_valid[b]            = |request;
    assign bank_request[b*32 +: 32] = selected;
    assign bank_port[b*3]           = grant[b][1] | grant[b][3] | grant[b][5] | grant[b][7];
    assign bank_port[b*3+1]         = grant[b][2] | grant[b][3] | grant[b][6] | grant[b][7];
    assign bank_port[b*3+2]         = grant[b][4] | grant[b][5] | grant[b][6] | grant[b][7];
  end

  // a head is granted by its own bank only
  always_comb begin
    head_grant = 8'b0;
    for (int b = 0; b < 16; b++) begin
      head_grant = head_grant | grant[b];
    end
  end

endmodule
