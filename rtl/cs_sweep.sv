// ============================================================================
// cs_sweep.sv : bank clear after core reset
// ============================================================================

module cs_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [5:0] sweep_word
);

  // one word of every bank a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word   <= 6'd0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_word != 6'd63);
      sweep_word   <= sweep_word + 6'd1;
    end
  end

endmodule
