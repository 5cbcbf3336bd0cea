// ============================================================================
// cs_bank.sv : bank pipeline with same-object forwarding
// ============================================================================

module cs_bank
  import cs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        sweep_active,
  input  logic [5:0]  sweep_word,
  input  logic        request_valid,
  input  logic [2:0]  request_port,
  input  logic [31:0] request_data,
`ifdef CACIQUE_FINAL
  input  logic        request_reread,
  output logic [15:0] reread_value,
`endif
  output logic        result_valid,
  output logic [2:0]  result_port,
  output logic [5:0]  result_tag,
  output logic [7:0]  result_index,
  output logic [15:0] result_prior,
  output logic [15:0] result_value
);

  // ==========================================================================
  // Edge 1: request register
  // ==========================================================================

  logic        request_valid_1;
  logic [2:0]  port_1;
  logic [5:0]  tag_1;
  logic [15:0] operand_1;
  logic [1:0]  op_1;
  logic [5:0]  word_1;
  logic [1:0]  lane_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_1 <= 1'b0;
    end else begin
      request_valid_1 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_1                                   <= request_port;
    {tag_1, operand_1, op_1, word_1, lane_1} <= request_data;
  end

`ifdef CACIQUE_FINAL

  // re-read flag, no port
  logic reread_1;
  logic reread_2;

  always_ff @(posedge clk) begin
    reread_1 <= request_reread;
    reread_2 <= reread_1;
  end

`endif

  // ==========================================================================
  // Edge 2: SRAM read and forward select
  // ==========================================================================

  logic        valid_2;
  logic        sweep_2;
  logic [2:0]  port_2;
  logic [5:0]  tag_2;
  logic [15:0] operand_2;
  logic [1:0]  op_2;
  logic [5:0]  word_2;
  logic [1:0]  lane_2;
  logic [4:0]  prior_select_2;
  logic        forward;
  logic [3:0]  lane_decoded;

  // An operation right behind another on the same object reads the word
  // before that write lands, so it takes the result register instead.
  assign forward      = request_valid_1 & valid_2 & ({word_1, lane_1} == {word_2, lane_2});
  assign lane_decoded = 4'b1 << lane_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      sweep_2 <= 1'b0;
    end else begin
      valid_2 <= request_valid_1;
      sweep_2 <= sweep_active;
    end
  end

  // The sweep writes a set of zero to all four lanes of a word. With no
  // grant the request crossbar delivers all zeros, so the operand is already
  // zero and only the operation needs forcing.
  always_ff @(posedge clk) begin
    port_2         <= port_1;
    tag_2          <= tag_1;
    operand_2      <= operand_1;
    op_2           <= {op_1[1], op_1[0] | sweep_active};
    word_2         <= sweep_active ? sweep_word : word_1;
    lane_2         <= lane_1;
    prior_select_2 <= {forward, lane_decoded & {4{~forward}}};
  end

  // ==========================================================================
  // Edge 3: execute and write back
  // ==========================================================================

  logic [63:0] read_data;
  logic [63:0] write_mask;
  logic [15:0] prior;
  logic [15:0] sum;
  logic        carry;
  logic        out_of_range;
  logic        keep_prior;
  logic [15:0] new_value;
  logic        valid_3;
  logic [2:0]  port_3;
  logic [5:0]  tag_3;
  logic [7:0]  index_3;
  logic [15:0] prior_3;
  logic [15:0] value_3;

  // forward or SRAM lane
  assign prior = ({16{prior_select_2[4]}} & value_3)
               | ({16{prior_select_2[0]}} & read_data[15:0])
               | ({16{prior_select_2[1]}} & read_data[31:16])
               | ({16{prior_select_2[2]}} & read_data[47:32])
               | ({16{prior_select_2[3]}} & read_data[63:48]);

  // A bounded add leaves the range 0 to 65535 exactly when the carry out of
  // the unsigned add differs from the operand's sign bit.
  assign {carry, sum}  = {1'b0, prior} + {1'b0, operand_2};
  assign out_of_range  = carry ^ operand_2[15];
  assign keep_prior    = (op_2 == OP_READ) | ((op_2 == OP_BOUNDED_ADD) & out_of_range);
  assign new_value     = (op_2 == OP_SET) ? operand_2 : (keep_prior ? prior : sum);

  // one lane, or all four in the sweep
  for (genvar l = 0; l < 4; l++) begin : g_mask
    assign write_mask[l*16 +: 16] = {16{sweep_2 | (lane_2 == 2'(l))}};
  end

  cs_bank_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .read_enable   (request_valid_1),
    .read_address  (word_1),
    .read_data     (read_data),
    .write_enable  (valid_2 | sweep_2),
    .write_address (word_2),
    .write_data    ({4{new_value}}),
    .write_mask    (write_mask)
  );

  // result register
`ifdef CACIQUE_FINAL

  // A re-read result is taken by the re-read unit, never by a port.
  logic reread_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2 & ~reread_2;
    end
  end

  always_ff @(posedge clk) begin
    reread_3 <= reread_2;
  end

  // The banks' gated results are ORed onto one bus, so only the bank that
  // served the unit's read may drive it. The flags have no reset. They run
  // empty within four edges of a core reset, long before the first re-read
  // can be granted.
  assign reread_value = value_3 & {16{reread_3}};

`else

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

`endif

  always_ff @(posedge clk) begin
    port_3  <= port_2;
    tag_3   <= tag_2;
    index_3 <= {word_2, lane_2};
    prior_3 <= prior;
    value_3 <= new_value;
  end

  assign result_valid = valid_3;
  assign result_port  = port_3;
  assign result_tag   = tag_3;
  assign result_index = index_3;
  assign result_prior = prior_3;
  assign result_value = value_3;

endmodule
