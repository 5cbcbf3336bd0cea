// ============================================================================
// cacique_sync.sv : synchronization object and monitor manager
// ============================================================================

module cacique_sync #(
  parameter int MONITORS = 24
) (
  input  logic           clk_core,
  input  logic           clk_ring,
  input  logic           rst_core_n,
  input  logic           rst_ring_n,
  input  logic [3:0]     eng_req_valid,
  output logic [3:0]     eng_req_ready,
  input  logic [143:0]   eng_req_data,
  output logic [3:0]     eng_rsp_valid,
  input  logic [3:0]     eng_rsp_ready,
  output logic [87:0]    eng_rsp_data,
  input  logic [3:0]     lnk_req_valid,
  output logic [3:0]     lnk_req_ready,
  input  logic [143:0]   lnk_req_data,
  output logic [3:0]     lnk_rsp_valid,
  input  logic [3:0]     lnk_rsp_ready,
  output logic [87:0]    lnk_rsp_data,
  output logic [1:0]     pay_valid,
  input  logic [1:0]     pay_ready,
  output logic [127:0]   pay_data,
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // ==========================================================================
  // Resets and bank sweep
  // ==========================================================================

  logic       core_rst_n;
  logic       ring_rst_n;
  logic       sweep_active;
  logic [5:0] sweep_word;

  cs_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  cs_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_rst_n)
  );

  cs_sweep u_sweep (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sweep_active (sweep_active),
    .sweep_word   (sweep_word)
  );

  // ==========================================================================
  // Request ports
  // ==========================================================================

  // engine ports 0 to 3, link ports 4 to 7
  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [287:0] req_data;
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_ready;
  logic [175:0] rsp_data;
  logic [7:0]   head_valid;
  logic [287:0] head_data;
  logic [7:0]   head_grant;
  logic [7:0]   result_valid;
  logic [47:0]  result_tag;
  logic [95:0]  result_index;
  logic [127:0] result_prior;
  logic [127:0] result_value;
  logic [7:0]   lane_valid;
  logic [95:0]  lane_index;
  logic [127:0] lane_value;

  assign req_valid     = {lnk_req_valid, eng_req_valid};
  assign req_data      = {lnk_req_data, eng_req_data};
  assign rsp_ready     = {lnk_rsp_ready, eng_rsp_ready};
  assign eng_req_ready = req_ready[3:0];
  assign lnk_req_ready = req_ready[7:4];
  assign eng_rsp_valid = rsp_valid[3:0];
  assign lnk_rsp_valid = rsp_valid[7:4];
  assign eng_rsp_data  = rsp_data[87:0];
  assign lnk_rsp_data  = rsp_data[175:88];

  for (genvar p = 0; p < 8; p++) begin : g_port
    cs_port u_port (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .sweep_active (sweep_active),
      .req_valid    (req_valid[p]),
      .req_ready    (req_ready[p]),
      .req_data     (req_data[p*36 +: 36]),
      .rsp_valid    (rsp_valid[p]),
      .rsp_ready    (rsp_ready[p]),
      .rsp_data     (rsp_data[p*22 +: 22]),
      .head_valid   (head_valid[p]),
      .head_data    (head_data[p*36 +: 36]),
      .head_grant   (head_grant[p]),
      .result_valid (result_valid[p]),
      .result_tag   (result_tag[p*6 +: 6]),
      .result_index (result_index[p*12 +: 12]),
      .result_prior (result_prior[p*16 +: 16]),
      .result_value (result_value[p*16 +: 16]),
      .lane_valid   (lane_valid[p]),
      .lane_index   (lane_index[p*12 +: 12]),
      .lane_value   (lane_value[p*16 +: 16])
    );
  end

  // ==========================================================================
  // Request crossbar and banks
  // ==========================================================================

  logic [15:0]  request_valid;
  logic [47:0]  request_port;
  logic [511:0] request_data;
  logic [15:0]  bank_valid;
  logic [47:0]  bank_port;
  logic [95:0]  bank_tag;
  logic [127:0] bank_index;
  logic [255:0] bank_prior;
  logic [255:0] bank_value;

`ifdef CACIQUE_FINAL
  logic         reread_valid;
  logic [11:0]  reread_index;
  logic         reread_grant;
  logic [15:0]  request_reread;
  logic [255:0] bank_reread_value;
  logic [15:0]  reread_value;
`endif

  cs_request_xbar u_request_xbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_grant   (head_grant),
`ifdef CACIQUE_FINAL
    .reread_valid (reread_valid),
    .reread_index (reread_index),
    .reread_grant (reread_grant),
    .bank_reread  (request_reread),
`endif
    .bank_valid   (request_valid),
    .bank_port    (request_port),
    .bank_request (request_data)
  );

  for (genvar b = 0; b < 16; b++) begin : g_bank
    cs_bank u_bank (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .scan_mode      (scan_mode),
      .sweep_active   (sweep_active),
      .sweep_word     (sweep_word),
      .request_valid  (request_valid[b]),
      .request_port   (request_port[b*3 +: 3]),
      .request_data   (request_data[b*32 +: 32]),
`ifdef CACIQUE_FINAL
      .request_reread (request_reread[b]),
      .reread_value   (bank_reread_value[b*16 +: 16]),
`endif
      .result_valid   (bank_valid[b]),
      .result_port    (bank_port[b*3 +: 3]),
      .result_tag     (bank_tag[b*6 +: 6]),
      .result_index   (bank_index[b*8 +: 8]),
      .result_prior   (bank_prior[b*16 +: 16]),
      .result_value   (bank_value[b*16 +: 16])
    );
  end

`ifdef CACIQUE_FINAL

  // Re-read value bus. One bank at most flags a re-read result in a cycle,
  // so an OR of the gated results replaces a select of 256 result bits at
  // the re-read unit.
  always_comb begin
    reread_value = 16'b0;
    for (int b = 0; b < 16; b++) begin
      reread_value = reread_value | bank_reread_value[b*16 +: 16];
    end
  end

  a_reread_onehot : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    (request_reread & (request_reread - 1'b1)) == '0);

`endif

  cs_response_xbar u_response_xbar (
    .bank_valid   (bank_valid),
    .bank_port    (bank_port),
    .bank_tag     (bank_tag),
    .bank_index   (bank_index),
    .bank_prior   (bank_prior),
    .bank_value   (bank_value),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_index (result_index),
    .result_prior (result_prior),
    .result_value (result_value)
  );

  // ==========================================================================
  // Monitors, emitters and configuration ring
  // ==========================================================================

  cs_notify #(
    .MONITORS (MONITORS)
  ) u_notify (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .lane_valid        (lane_valid),
    .lane_index        (lane_index),
    .lane_value        (lane_value),
`ifdef CACIQUE_FINAL
    .reread_valid      (reread_valid),
    .reread_index      (reread_index),
    .reread_grant      (reread_grant),
    .reread_value      (reread_value),
`endif
    .pay_valid         (pay_valid),
    .pay_ready         (pay_ready),
    .pay_data          (pay_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // Scan insertion connects the chains, so the RTL drives the outputs low.
  assign scan_out = 16'b0;

endmodule
