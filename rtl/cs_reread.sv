// ============================================================================
// cs_reread.sv : re-reads of a monitor group after a re-arm
// ============================================================================

// final revision only, so the base build reads an empty file
`ifdef CACIQUE_FINAL

module cs_reread #(
  parameter int MONITORS = 32
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,

  // monitors
  input  logic [MONITORS-1:0]    rearm_fire,
  input  logic [MONITORS-1:0]    disarm,
  input  logic [MONITORS-1:0]    control,
  output logic [MONITORS-1:0]    waiting,

  // one monitor's fields through the array's register read select
  output logic                   field_hold,
  output logic [MONITORS-1:0]    field_select,
  input  logic [8:0]             field_group,
  input  logic [7:0]             field_mask,
  input  logic [15:0]            field_target,
  input  logic [1:0]             field_condition,
  input  logic                   field_rearm,

  // ninth requester of every bank
  output logic                   request_valid,
  output logic [11:0]            request_index,
  input  logic                   request_grant,
  input  logic [15:0]            bank_value,

  // judged value for the run's monitor
  output logic [MONITORS-1:0]    result_strobe,
  output logic [2:0]             result_object,
  output logic                   result_pass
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
  logic                          run_open;
  logic                          take;
  logic                          cancel;
  logic                          dropping;

  logic [8:0]                    run_group;
  logic [2:0]                    object;
  logic [7:0]                    later;
  logic                          load;
  logic [7:0]                    source;
  logic [2:0]                    first;
  logic [7:0]                    source_rest;

  logic [2:0]                    granted;
  logic [2:0][2:0]               granted_object;
  logic                          value_equal;
  logic                          low_below;
  logic                          below;
  logic                          meets;
  logic                          result_valid;

  // ==========================================================================
  // Pending monitors
  // ==========================================================================

  // A fire during a pending or running re-read asks for one more run only.
  // A fire at the edge of the take keeps the bit, and a disarm at the edge
  // of a fire still clears it.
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

  // A run stays open until its last granted value has reached the result
  // register, so every value is judged and applied for the monitor that
  // asked for it.
  assign run_open = request_valid | (|granted);
  assign take     = ~run_open & pending_any;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      higher <= '0;
    end else if (take) begin
      higher <= higher_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      run_group <= field_group;
    end
  end

  // monitor served last, which is the run's monitor until the next take
  assign last[MONITORS-1] = ~higher[MONITORS-1];

  for (genvar m = 0; m < MONITORS - 1; m++) begin : g_last
    assign last[m] = ~higher[m] & higher[m+1];
  end

  assign waiting = pending | (last & {MONITORS{request_valid}});

  // ==========================================================================
  // Cancel
  // ==========================================================================

  // A re-arming fire or a MON_CTRL write of the run's monitor makes every
  // value still to be applied stale. The requests stop at that edge, and
  // the values in flight drain unapplied before the next take. A fire or a
  // write at the take edge finds the run closed, so the new run is kept and
  // reads with the new fields.
  assign cancel = run_open & (|(last & (rearm_fire | control)));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dropping <= 1'b0;
    end else if (take) begin
      dropping <= 1'b0;
    end else if (cancel) begin
      dropping <= 1'b1;
    end
  end

  // ==========================================================================
  // Object requests
  // ==========================================================================

  // The next object comes from the copied mask at a take and from the
  // objects left at a grant. Both are registers, so the bank grant only
  // enables the load.
  assign source = take ? field_mask : later;
  assign load   = take | request_grant;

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
    end else if (cancel) begin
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
  // Granted objects
  // ==========================================================================

  // in step with the bank request, read and result registers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      granted <= '0;
    end else begin
      granted <= {granted[1:0], request_grant};
    end
  end

  always_ff @(posedge clk_core) begin
    granted_object <= {granted_object[1:0], object};
  end

  // ==========================================================================
  // Field select
  // ==========================================================================

  // The array's register read select shows the chosen monitor at a take
  // and the run's monitor while a granted value is judged. A take needs a
  // closed run, so the two never meet. The ring target holds back reads of
  // MON_CFG and MON_CTRL in those cycles.
  assign field_hold   = take | granted[2];
  assign field_select = run_open ? last : chosen;

  // ==========================================================================
  // Judge
  // ==========================================================================

  // While granted[2] is set, only the bank that served the read drives the
  // value bus. The fields of the run's monitor are read live. Its target
  // changes mid-run only at a re-arming fire and its re-arm bit only at a
  // MON_CTRL write, and both cancel the run.
  assign value_equal = bank_value == field_target;
  assign low_below   = bank_value[14:0] < field_target[14:0];
  assign below       = (bank_value[15] ^ field_target[15]) ? (field_rearm ? ~low_below : field_target[15]) : low_below;
  assign meets       = field_condition[1] ? (below ^ ~field_condition[0]) : (value_equal ^ field_condition[0]);

  // result register, applied at the next edge
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= granted[2];
    end
  end

  always_ff @(posedge clk_core) begin
    result_object <= granted_object[2];
    result_pass   <= meets;
  end

  assign result_strobe = last & {MONITORS{result_valid & ~dropping}};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_grant_requested : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(request_grant & ~request_valid));

  a_chosen_onehot : assert property (@(posedge clk_core) disable iff (!core_rst_n) (chosen & (chosen - 1'b1)) == '0);

  a_fields_once : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(take & granted[2]));

endmodule
`endif
