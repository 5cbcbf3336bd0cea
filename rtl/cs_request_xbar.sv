// ============================================================================
// cs_request_xbar.sv : port heads to bank request registers
// ============================================================================

module cs_request_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    head_valid,
  input  logic [287:0]  head_data,
  output logic [7:0]    head_grant,
`ifdef CACIQUE_FINAL
  input  logic          reread_valid,
  input  logic [11:0]   reread_index,
  output logic          reread_grant,
  output logic [15:0]   bank_reread,
`endif
  output logic [15:0]   bank_valid,
  output logic [47:0]   bank_port,
  output logic [511:0]  bank_request
);

  // The final revision's re-read unit takes slot 8, after port 7.
`ifdef CACIQUE_FINAL
  localparam int SLOTS = 9;
`else
  localparam int SLOTS = 8;
`endif

  logic [SLOTS-1:0] grant [16];

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [SLOTS-1:0] request;
    logic [31:0]      selected;

    // heads addressing this bank
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        request[p] = head_valid[p] & (head_data[p*36 +: 4] == 4'(b));
      end
`ifdef CACIQUE_FINAL
      request[8] = reread_valid & (reread_index[3:0] == 4'(b));
`endif
    end

    cs_bank_arbiter #(
      .SLOTS (SLOTS)
    ) u_arbiter (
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
`ifdef CACIQUE_FINAL
      // re-read: tag and operand zero
      selected = selected | ({32{grant[b][8]}} & {22'd0, cs_pkg::OP_READ, reread_index[11:4]});
`endif
    end

    assign bank_valid[b]            = |request;
    assign bank_request[b*32 +: 32] = selected;
    assign bank_port[b*3]           = grant[b][1] | grant[b][3] | grant[b][5] | grant[b][7];
    assign bank_port[b*3+1]         = grant[b][2] | grant[b][3] | grant[b][6] | grant[b][7];
    assign bank_port[b*3+2]         = grant[b][4] | grant[b][5] | grant[b][6] | grant[b][7];
`ifdef CACIQUE_FINAL
    assign bank_reread[b]           = grant[b][8];
`endif
  end

  // a head is granted by its own bank only
  always_comb begin
    head_grant = 8'b0;
    for (int b = 0; b < 16; b++) begin
      head_grant = head_grant | grant[b][7:0];
    end
  end

`ifdef CACIQUE_FINAL
  assign reread_grant = |bank_reread;
`endif

endmodule
