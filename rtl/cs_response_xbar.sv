// ============================================================================
// cs_response_xbar.sv : bank results to port response queues
// ============================================================================

// A port has at most one request granted a cycle and every bank takes the
// same number of cycles, so at most one bank addresses a port in a cycle.
module cs_response_xbar (
  input  logic [15:0]  bank_valid,
  input  logic [47:0]  bank_port,
  input  logic [95:0]  bank_tag,
  input  logic [127:0] bank_index,
  input  logic [255:0] bank_prior,
  input  logic [255:0] bank_value,
  output logic [7:0]   result_valid,
  output logic [47:0]  result_tag,
  output logic [95:0]  result_index,
  output logic [127:0] result_prior,
  output logic [127:0] result_value
);

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [15:0] hit;
    logic [5:0]  tag;
    logic [11:0] index;
    logic [15:0] prior;
    logic [15:0] value;

    always_comb begin
      tag   = 6'b0;
      index = 12'b0;
      prior = 16'b0;
      value = 16'b0;
      for (int b = 0; b < 16; b++) begin
        hit[b] = bank_valid[b] & (bank_port[b*3 +: 3] == 3'(p));
        tag    = tag   | ({6{hit[b]}}  & bank_tag[b*6 +: 6]);
        index  = index | ({12{hit[b]}} & {bank_index[b*8 +: 8], 4'(b)});
        prior  = prior | ({16{hit[b]}} & bank_prior[b*16 +: 16]);
        value  = value | ({16{hit[b]}} & bank_value[b*16 +: 16]);
      end
    end

    assign result_valid[p]            = |hit;
    assign result_tag[p*6 +: 6]       = tag;
    assign result_index[p*12 +: 12]   = index;
    assign result_prior[p*16 +: 16]   = prior;
    assign result_value[p*16 +: 16]   = value;
  end

endmodule
