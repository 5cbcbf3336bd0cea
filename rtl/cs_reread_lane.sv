// ============================================================================
// cs_reread_lane.sv : bank re-read results to the ninth update lane
// ============================================================================

// final revision only, so the base build reads an empty file
`ifdef CACIQUE_FINAL

// The re-read unit has at most one object granted a cycle and every bank
// takes the same number of cycles, so at most one bank returns a re-read in
// a cycle.
module cs_reread_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  bank_reread,
  input  logic [127:0] bank_index,
  input  logic [255:0] bank_value,
  output logic         lane_valid,
  output logic [11:0]  lane_index,
  output logic [15:0]  lane_value
);

  logic [11:0] index;
  logic [15:0] value;

  // one-hot AND-OR select
  always_comb begin
    index = 12'b0;
    value = 16'b0;
    for (int b = 0; b < 16; b++) begin
      index = index | ({12{bank_reread[b]}} & {bank_index[b*8 +: 8], 4'(b)});
      value = value | ({16{bank_reread[b]}} & bank_value[b*16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= |bank_reread;
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= index;
    lane_value <= value;
  end

  a_one_bank : assert property (@(posedge clk) disable iff (!rst_n) (bank_reread & (bank_reread - 1'b1)) == '0);

endmodule
`endif
