// ============================================================================
// cs_reread.sv : re-reads of a monitor group after a re-arm
// ============================================================================

// final revision only, so the base build reads an empty file
`ifdef CACIQUE_FINAL

module cs_reread #(
  parameter int MONITORS = 32
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,

  // monitors
  input  logic [MONITORS-1:0]   rearm_fire,
  input  logic [MONITORS-1:0]   disarm,
  input  logic [MONITORS*9-1:0] group,
  input  logic [MONITORS*8-1:0] mask,
  output logic [MONITORS-1:0]   waiting,

  // ninth requester of every bank
  output logic                  request_valid,
  output logic [11:0]           request_index,
  input  logic                  request_grant
);

  // prefix depth, enough for 64 monitors
  localparam int STAGES = 6;

  logic [MONITORS-1:0]           pending;
  logic [MONITORS-1:0]           masked;
  logic [STAGES:0][MONITORS-1:0] below_masked;
  logic [STAGES:0][MONITORS-1:0] below_pending;
  logic                          masked_any;
  logic                          pending_any;
  logic [MONITORS-1:0]           chosen;
  logic [MONITORS-1:0]           higher;
  logic [MONITORS-1:0]           higher_next;
  logic [MONITORS-1:0]           last;
  logic [8:0]                    selected_group;
  logic [7:0]                    selected_mask;
  logic                          take;

  logic [8:0]                    run_group;
  logic [2:0]                    object;
  logic [7:0]                    later;
  logic                          load;
  logic [7:0]                    source;
  logic [2:0]                    first;
  logic [7:0]                    source_rest;

  // ==========================================================================
  // Pending monitors
  // ==========================================================================

  // A fire during a pending or running re-read asks for one more run only.
  // A disarm at the edge of a fire still clears the bit.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= ((pending & ~(chosen & {MONITORS{take}})) | rearm_fire) & ~disarm;
    end
  end

  // ==========================================================================
  // Round-robin take
  // ==========================================================================

  // higher marks the monitors after the one served last
  assign masked = pending & higher;

  assign below_masked[0]  = {masked[MONITORS-2:0], 1'b0};
  assign below_pending[0] = {pending[MONITORS-2:0], 1'b0};

  for (genvar s = 0; s < STAGES; s++) begin : g_prefix
    for (genvar m = 0; m < MONITORS; m++) begin : g_bit
      if (m >= (2 ** s)) begin : g_or
        assign below_masked[s+1][m]  = below_masked[s][m] | below_masked[s][m-(2**s)];
        assign below_pending[s+1][m] = below_pending[s][m] | below_pending[s][m-(2**s)];
      end else begin : g_copy
        assign below_masked[s+1][m]  = below_masked[s][m];
        assign below_pending[s+1][m] = below_pending[s][m];
      end
    end
  end

  assign masked_any  = below_masked[STAGES][MONITORS-1] | masked[MONITORS-1];
  assign pending_any = below_pending[STAGES][MONITORS-1] | pending[MONITORS-1];
  assign chosen      = masked_any ? (masked & ~below_masked[STAGES]) : (pending & ~below_pending[STAGES]);
  assign higher_next = masked_any ? below_masked[STAGES] : below_pending[STAGES];

  // group and mask of the chosen monitor
  always_comb begin
    selected_group = '0;
    selected_mask  = '0;
    for (int m = 0; m < MONITORS; m++) begin
      selected_group = selected_group | (group[m*9 +: 9] & {9{chosen[m]}});
      selected_mask  = selected_mask | (mask[m*8 +: 8] & {8{chosen[m]}});
    end
  end

  // a monitor is taken only while no object is requested
  assign take = ~request_valid & pending_any;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      higher <= '0;
    end else if (take) begin
      higher <= higher_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      run_group <= selected_group;
    end
  end

  // monitor served last, decoded from higher
  assign last[MONITORS-1] = ~higher[MONITORS-1];

  for (genvar m = 0; m < MONITORS - 1; m++) begin : g_last
    assign last[m] = ~higher[m] & higher[m+1];
  end

  assign waiting = pending | (last & {MONITORS{request_valid}});

  // ==========================================================================
  // Object requests
  // ==========================================================================

  // The next object comes from the copied mask at a take and from the
  // objects left otherwise. Both are registers, so the bank grant only
  // enables the load.
  assign source = request_valid ? later : selected_mask;
  assign load   = ~request_valid | request_grant;

  // lowest object first
  always_comb begin
    first = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (source[k]) begin
        first = 3'(k);
      end
    end
  end

  assign source_rest = source & (source - 8'd1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= |source;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      object <= first;
      later  <= source_rest;
    end
  end

  assign request_index = {run_group, object};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_grant_requested : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(request_grant & ~request_valid));

  a_chosen_onehot : assert property (@(posedge clk_core) disable iff (!core_rst_n) (chosen & (chosen - 1'b1)) == '0);

endmodule
`endif
