// ============================================================================
// cs_monitor.sv : one monitor, lane match and fire
// ============================================================================

module cs_monitor #(
  parameter int LANES = 8
) (
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // update lanes, object decoded once per lane
  input  logic [LANES-1:0][7:0]  lane_object,
  input  logic [LANES-1:0][8:0]  lane_group,
  input  logic [LANES-1:0][15:0] lane_value,

  // register access
  input  logic                   select,
  input  logic                   config_write,
  input  logic                   control_write,
  input  logic [8:0]             write_group,
  input  logic [7:0]             write_mask,
  input  logic [1:0]             write_condition,
  input  logic                   write_emitter,
  input  logic [7:0]             write_list_base,
  input  logic [3:0]             write_list_length,
  input  logic [15:0]            write_target,
  input  logic [15:0]            write_stride,
  input  logic                   write_armed,
  input  logic                   write_rearm,
  input  logic                   write_clear_overrun,

  // emitters
  input  logic                   take,
  input  logic                   reading,
`ifdef CACIQUE_FINAL

  // re-read unit
  output logic                   reread_start,
  output logic                   disarm,
  input  logic                   reread_strobe,
  input  logic [7:0]             reread_object,
  input  logic                   reread_pass,
`endif

  // state
  output logic [8:0]             group,
  output logic [7:0]             mask,
  output logic [1:0]             condition,
  output logic                   emitter,
  output logic [7:0]             list_base,
  output logic [3:0]             list_length,
  output logic [15:0]            target,
  output logic [15:0]            stride,
  output logic                   armed,
  output logic                   rearm,
  output logic [7:0]             pass,
  output logic [3:0]             owed,
  output logic                   overrun,
  output logic                   owed_nonzero,
  output logic                   busy,
  output logic                   config_writable
);

  logic             config_accept;
  logic             control_accept;
  logic             arm_write;
  logic             config_load;
  logic             config_clk;

  logic [LANES-1:0] group_equal;
  logic [LANES-1:0] value_equal;
  logic [LANES-1:0] low_below;
`ifndef CACIQUE_FINAL
  logic [LANES-1:0] below;
`endif
  logic [LANES-1:0] meets;

  logic [7:0][LANES-1:0] hit;
  logic [7:0]       updated;
  logic [7:0]       passed;
  logic [7:0]       next_pass;

  logic             mask_nonzero;
  logic             covered;
  logic             fire;
  logic             rearm_fire;
  logic             owed_full;

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign owed_nonzero    = |owed;
  assign busy            = owed_nonzero | reading;
  assign config_writable = ~armed & ~busy;
  assign config_accept   = select & config_write & config_writable;
  assign control_accept  = select & control_write;
  assign arm_write       = control_accept & write_armed;

  // The synchronous clear must reach the gated registers, so reset opens
  // the gate as well as an accepted write.
  assign config_load = config_accept | ~core_rst_n;

  cs_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // configuration, write data is zero in reset
  always_ff @(posedge config_clk) begin
    group       <= write_group;
    mask        <= write_mask;
    condition   <= write_condition;
    emitter     <= write_emitter;
    list_base   <= write_list_base;
    list_length <= write_list_length;
  end

`ifdef CACIQUE_FINAL

  logic target_clk;
  logic rearm_allowed;
  logic rearm_active;

  always_ff @(posedge config_clk) begin
    stride <= write_stride;
  end

  // target advances at a re-arming fire
  cs_clock_gate u_target_gate (
    .clk         (clk_core),
    .enable      (config_load | rearm_fire),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (config_load) begin
      target <= write_target;
    end else begin
      target <= target + stride;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rearm <= 1'b0;
    end else if (control_accept) begin
      rearm <= write_rearm;
    end
  end

  // Re-arm takes effect only where the stride moves the target towards
  // values that the condition has yet to meet. Otherwise the re-read of an
  // unchanged object would fire the monitor again and again.
  always_comb begin
    case (condition)
      2'd0    : rearm_allowed = |stride;
      2'd2    : rearm_allowed = ~stride[15] & (|stride[14:0]);
      2'd3    : rearm_allowed = stride[15] & (|stride[14:0]);
      default : rearm_allowed = 1'b0;
    endcase
  end

  assign rearm_active = rearm & rearm_allowed;
  assign reread_start = rearm_fire;
  assign disarm       = control_accept & ~write_armed;

`else

  always_ff @(posedge config_clk) begin
    target <= write_target;
  end

  assign stride = 16'd0;
  assign rearm  = 1'b0;

`endif

  // ==========================================================================
  // Lane match
  // ==========================================================================

`ifdef CACIQUE_FINAL

  // An unequal value meets the condition by its bit 15 and its low-bit
  // order alone. The table holds that outcome for each pair, formed once
  // from the condition, the re-arm bit and target bit 15, so the signed and
  // the unsigned order cost each lane the same logic.
  logic [3:0] judge;

  for (genvar i = 0; i < 4; i++) begin : g_judge
    localparam logic HIGH  = 1'(i >> 1);
    localparam logic LOWER = 1'(i & 1);

    logic below_unequal;

    assign below_unequal = rearm ? (HIGH ^ target[15] ^ LOWER) : ((HIGH ^ target[15]) ? target[15] : LOWER);
    assign judge[i]      = condition[1] ? (below_unequal ^ ~condition[0]) : condition[0];
  end

`endif

  // The low 15 bits are compared once. Bit 15 then gives both the unsigned
  // order and the sign of value - target used by a re-arming monitor.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign group_equal[l] = lane_group[l] == group;
    assign value_equal[l] = lane_value[l] == target;
    assign low_below[l]   = lane_value[l][14:0] < target[14:0];

`ifdef CACIQUE_FINAL
    // an equal value meets equal and at least under either order
    assign meets[l] = value_equal[l] ? ~condition[0] : judge[{lane_value[l][15], low_below[l]}];
`else
    assign below[l] = (lane_value[l][15] ^ target[15]) ? target[15] : low_below[l];

    // equal, not equal, at least, below
    assign meets[l] = condition[1] ? (below[l] ^ ~condition[0]) : (value_equal[l] ^ condition[0]);
`endif

    for (genvar k = 0; k < 8; k++) begin : g_object
      assign hit[k][l] = group_equal[l] & lane_object[l][k];
    end
  end

  // next pass bits
`ifdef CACIQUE_FINAL

  // The re-read unit judged its value already, and it never hits an
  // object that a lane hits at the same edge.
  logic [7:0] reread_hit;

  assign reread_hit = reread_object & {8{reread_strobe}};

  for (genvar k = 0; k < 8; k++) begin : g_pass
    assign updated[k]   = (|hit[k]) | reread_hit[k];
    assign passed[k]    = (|(hit[k] & meets)) | (reread_hit[k] & reread_pass);
    assign next_pass[k] = updated[k] ? passed[k] : pass[k];
  end

`else

  for (genvar k = 0; k < 8; k++) begin : g_pass
    assign updated[k]   = |hit[k];
    assign passed[k]    = |(hit[k] & meets);
    assign next_pass[k] = updated[k] ? passed[k] : pass[k];
  end

`endif

  // ==========================================================================
  // Fire
  // ==========================================================================

  assign mask_nonzero = |mask;
  assign covered      = &(next_pass | ~mask);
  assign fire         = armed & mask_nonzero & covered & ~arm_write;
`ifdef CACIQUE_FINAL
  assign rearm_fire   = fire & rearm_active;
`else
  assign rearm_fire   = fire & rearm;
`endif
  assign owed_full    = &owed;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pass <= 8'd0;
    end else if (arm_write | rearm_fire) begin
      pass <= 8'd0;
    end else begin
      pass <= next_pass;
    end
  end

`ifdef CACIQUE_FINAL

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (control_accept) begin
      armed <= write_armed;
    end else if (fire & ~rearm_active) begin
      armed <= 1'b0;
    end
  end

`else

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (control_accept) begin
      armed <= write_armed;
    end else if (fire & ~rearm) begin
      armed <= 1'b0;
    end
  end

`endif

  // owed count, a fire and a take at one edge cancel
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      owed <= 4'd0;
    end else if (fire & ~take & ~owed_full) begin
      owed <= owed + 4'd1;
    end else if (take & ~fire) begin
      owed <= owed - 4'd1;
    end
  end

  // a lost fire outranks a clear at the same edge
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      overrun <= 1'b0;
    end else if (fire & ~take & owed_full) begin
      overrun <= 1'b1;
    end else if (control_accept & write_clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one lane at most for each object, since an object lies in one bank
  for (genvar k = 0; k < 8; k++) begin : g_check
    a_one_lane : assert property (@(posedge clk_core) disable iff (!core_rst_n) (hit[k] & (hit[k] - 1'b1)) == '0);
  end

  a_take_owed : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(take & ~owed_nonzero));

`ifdef CACIQUE_FINAL
  for (genvar k = 0; k < 8; k++) begin : g_reread_check
    a_reread_alone : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(reread_hit[k] & (|hit[k])));
  end
`endif

endmodule
