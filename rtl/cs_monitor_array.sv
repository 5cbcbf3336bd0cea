// ============================================================================
// cs_monitor_array.sv : monitors, lane decode and register fields
// ============================================================================

module cs_monitor_array #(
  parameter int MONITORS = 32,
  parameter int LANES    = 8
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // update lanes
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES*12-1:0]   lane_index,
  input  logic [LANES*16-1:0]   lane_value,

  // register access
  input  logic [MONITORS-1:0]   monitor_select,
  input  logic [1:0]            register_select,
  input  logic                  config_write,
  input  logic                  control_write,
  input  logic [63:0]           write_data,
  output logic [63:0]           read_data,
  output logic                  config_writable,
`ifdef CACIQUE_FINAL
  output logic                  field_hold,

  // ninth bank requester
  output logic                  reread_valid,
  output logic [11:0]           reread_index,
  input  logic                  reread_grant,
  input  logic [15:0]           reread_value,
`endif

  // emitters
  input  logic [MONITORS-1:0]   take,
  input  logic [MONITORS-1:0]   reading,
  output logic [MONITORS-1:0]   owed_nonzero,
  output logic [MONITORS-1:0]   emitter,
  output logic [MONITORS*8-1:0] list_base,
  output logic [MONITORS*4-1:0] list_length
);

  // ==========================================================================
  // Register layout
  // ==========================================================================

  // MON_CFG
  localparam int GROUP_LSB     = 0;
  localparam int MASK_LSB      = 9;
  localparam int CONDITION_LSB = 17;
  localparam int EMITTER_BIT   = 19;
  localparam int BASE_LSB      = 20;
  localparam int LENGTH_LSB    = 28;
  localparam int TARGET_LSB    = 32;
  localparam int STRIDE_LSB    = 48;

  // MON_CTRL
  localparam int ARMED_BIT     = 0;
  localparam int REARM_BIT     = 1;
  localparam int CLEAR_BIT     = 2;

  // register_select codes
  localparam logic [1:0] REGISTER_CONFIG  = 2'd0;
  localparam logic [1:0] REGISTER_CONTROL = 2'd1;
  localparam logic [1:0] REGISTER_STATUS  = 2'd2;

  logic [63:0]                 config_data;

  logic [LANES-1:0][7:0]       lane_object;
  logic [LANES-1:0][8:0]       lane_group;
  logic [LANES-1:0][15:0]      lane_values;

  logic [MONITORS-1:0][63:0]   config_word;
  logic [MONITORS-1:0][1:0]    control_word;
`ifdef CACIQUE_FINAL
  logic [MONITORS-1:0][15:0]   status_word;
`else
  logic [MONITORS-1:0][14:0]   status_word;
`endif
  logic [MONITORS-1:0]         writable;

  logic [63:0]                 selected_config;
  logic [1:0]                  selected_control;
`ifdef CACIQUE_FINAL
  logic [15:0]                 selected_status;
`else
  logic [14:0]                 selected_status;
`endif

`ifdef CACIQUE_FINAL
  logic [MONITORS-1:0]         reread_start;
  logic [MONITORS-1:0]         disarm;
  logic [MONITORS-1:0]         field_select;
  logic [MONITORS-1:0]         word_select;
  logic [MONITORS-1:0]         reread_waiting;
  logic [MONITORS-1:0]         reread_strobe;
  logic [2:0]                  reread_object;
  logic [7:0]                  reread_decoded;
  logic                        reread_pass;
`endif

  // gated configuration registers load zero in reset
  assign config_data = write_data & {64{core_rst_n}};

  // ==========================================================================
  // Lane decode
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_group[l]  = lane_index[l*12+3 +: 9];
    assign lane_values[l] = lane_value[l*16 +: 16];

    for (genvar k = 0; k < 8; k++) begin : g_object
      assign lane_object[l][k] = lane_valid[l] & (lane_index[l*12 +: 3] == 3'(k));
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  for (genvar m = 0; m < MONITORS; m++) begin : g_monitor
    logic [8:0]  group;
    logic [7:0]  mask;
    logic [1:0]  condition;
    logic [15:0] target;
    logic [15:0] stride;
    logic        armed;
    logic        rearm;
    logic [7:0]  pass;
    logic [3:0]  owed;
    logic        overrun;
    logic        busy;

    cs_monitor #(
      .LANES (LANES)
    ) u_monitor (
      .clk_core            (clk_core),
      .core_rst_n          (core_rst_n),
      .scan_en             (scan_en),
      .lane_object         (lane_object),
      .lane_group          (lane_group),
      .lane_value          (lane_values),
      .select              (monitor_select[m]),
      .config_write        (config_write),
      .control_write       (control_write),
      .write_group         (config_data[GROUP_LSB +: 9]),
      .write_mask          (config_data[MASK_LSB +: 8]),
      .write_condition     (config_data[CONDITION_LSB +: 2]),
      .write_emitter       (config_data[EMITTER_BIT]),
      .write_list_base     (config_data[BASE_LSB +: 8]),
      .write_list_length   (config_data[LENGTH_LSB +: 4]),
      .write_target        (config_data[TARGET_LSB +: 16]),
      .write_stride        (config_data[STRIDE_LSB +: 16]),
      .write_armed         (write_data[ARMED_BIT]),
      .write_rearm         (write_data[REARM_BIT]),
      .write_clear_overrun (write_data[CLEAR_BIT]),
      .take                (take[m]),
      .reading             (reading[m]),
`ifdef CACIQUE_FINAL
      .reread_start        (reread_start[m]),
      .disarm              (disarm[m]),
      .reread_strobe       (reread_strobe[m]),
      .reread_object       (reread_decoded),
      .reread_pass         (reread_pass),
`endif
      .group               (group),
      .mask                (mask),
      .condition           (condition),
      .emitter             (emitter[m]),
      .list_base           (list_base[m*8 +: 8]),
      .list_length         (list_length[m*4 +: 4]),
      .target              (target),
      .stride              (stride),
      .armed               (armed),
      .rearm               (rearm),
      .pass                (pass),
      .owed                (owed),
      .overrun             (overrun),
      .owed_nonzero        (owed_nonzero[m]),
      .busy                (busy),
      .config_writable     (writable[m])
    );

    // register images
    assign config_word[m]  = {stride, target, list_length[m*4 +: 4], list_base[m*8 +: 8], emitter[m], condition, mask, group};
    assign control_word[m] = {rearm, armed};
`ifdef CACIQUE_FINAL
    assign status_word[m]  = {reread_waiting[m], armed, busy, overrun, owed, pass};
`else
    assign status_word[m]  = {armed, busy, overrun, owed, pass};
`endif
  end

`ifdef CACIQUE_FINAL

  // ==========================================================================
  // Re-reads after a re-arm
  // ==========================================================================

  cs_reread #(
    .MONITORS (MONITORS)
  ) u_reread (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .rearm_fire      (reread_start),
    .disarm          (disarm),
    .control         (monitor_select & {MONITORS{control_write}}),
    .waiting         (reread_waiting),
    .field_hold      (field_hold),
    .field_select    (field_select),
    .field_group     (selected_config[GROUP_LSB +: 9]),
    .field_mask      (selected_config[MASK_LSB +: 8]),
    .field_target    (selected_config[TARGET_LSB +: 16]),
    .field_condition (selected_config[CONDITION_LSB +: 2]),
    .field_rearm     (selected_control[REARM_BIT]),
    .request_valid   (reread_valid),
    .request_index   (reread_index),
    .request_grant   (reread_grant),
    .bank_value      (reread_value),
    .result_strobe   (reread_strobe),
    .result_object   (reread_object),
    .result_pass     (reread_pass)
  );

  // object decoded once for every monitor
  for (genvar k = 0; k < 8; k++) begin : g_reread_object
    assign reread_decoded[k] = reread_object == 3'(k);
  end

`endif

  // ==========================================================================
  // Register read
  // ==========================================================================

`ifdef CACIQUE_FINAL

  // The re-read unit takes the configuration and control select while it
  // reads a monitor's fields, and the ring target holds back reads of those
  // two registers meanwhile. Status and the write check keep the ring's
  // select.
  assign word_select = field_hold ? field_select : monitor_select;

`endif

  always_comb begin
    selected_config  = '0;
    selected_control = '0;
    selected_status  = '0;
    config_writable  = 1'b0;
    for (int m = 0; m < MONITORS; m++) begin
`ifdef CACIQUE_FINAL
      selected_config  = selected_config | (config_word[m] & {64{word_select[m]}});
      selected_control = selected_control | (control_word[m] & {2{word_select[m]}});
      selected_status  = selected_status | (status_word[m] & {16{monitor_select[m]}});
`else
      selected_config  = selected_config | (config_word[m] & {64{monitor_select[m]}});
      selected_control = selected_control | (control_word[m] & {2{monitor_select[m]}});
      selected_status  = selected_status | (status_word[m] & {15{monitor_select[m]}});
`endif
      config_writable  = config_writable | (writable[m] & monitor_select[m]);
    end
  end

  always_comb begin
    case (register_select)
      REGISTER_CONFIG  : read_data = selected_config;
      REGISTER_CONTROL : read_data = {62'd0, selected_control};
`ifdef CACIQUE_FINAL
      REGISTER_STATUS  : read_data = {48'd0, selected_status};
`else
      REGISTER_STATUS  : read_data = {49'd0, selected_status};
`endif
      default          : read_data = '0;
    endcase
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // two lanes never carry one object in a cycle
  for (genvar a = 0; a < LANES; a++) begin : g_check
    for (genvar b = a + 1; b < LANES; b++) begin : g_pair
      a_distinct_lanes : assert property (@(posedge clk_core) disable iff (!core_rst_n)
        !(lane_valid[a] & lane_valid[b] & (lane_index[a*12 +: 12] == lane_index[b*12 +: 12])));
    end
  end

  a_select_onehot : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    (monitor_select & (monitor_select - 1'b1)) == '0);

endmodule
