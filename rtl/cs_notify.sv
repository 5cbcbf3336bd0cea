// ============================================================================
// cs_notify.sv : monitors, emitters and configuration ring
// ============================================================================

module cs_notify #(
  parameter int MONITORS = 32
) (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          rst_core_n,
  input  logic          scan_en,
  input  logic          scan_mode,

  // update lanes
  input  logic [7:0]    lane_valid,
  input  logic [95:0]   lane_index,
  input  logic [127:0]  lane_value,
`ifdef CACIQUE_FINAL

  // re-reads after a re-arm
  output logic          reread_valid,
  output logic [11:0]   reread_index,
  input  logic          reread_grant,
  input  logic [15:0]   reread_value,
`endif

  // payload channels
  output logic [1:0]    pay_valid,
  input  logic [1:0]    pay_ready,
  output logic [127:0]  pay_data,

  // configuration ring
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  // crossing
  logic                  request;
  logic [15:0]           address;
  logic                  write;
  logic [63:0]           write_data;
  logic                  acknowledge;
  logic [63:0]           read_data;
  logic [2:0]            status;

  // register access
  logic [MONITORS-1:0]   monitor_select;
  logic [1:0]            register_select;
  logic                  config_write;
  logic                  control_write;
  logic [63:0]           monitor_data;
  logic                  config_writable;
`ifdef CACIQUE_FINAL
  logic                  field_hold;
`endif
  logic [1:0]            pay_enable;
  logic [1:0][63:0]      pay_read_data;

  // monitors to emitters
  logic [MONITORS-1:0]   owed_nonzero;
  logic [MONITORS-1:0]   emitter;
  logic [MONITORS*8-1:0] list_base;
  logic [MONITORS*4-1:0] list_length;
  logic [1:0][MONITORS-1:0] take;
  logic [1:0][MONITORS-1:0] reading;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  cs_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .address        (address),
    .write          (write),
    .write_data     (write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .status         (status)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  cs_ring_target #(
    .MONITORS (MONITORS)
  ) u_ring_target (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .address         (address),
    .write           (write),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .status          (status),
    .monitor_select  (monitor_select),
    .register_select (register_select),
    .config_write    (config_write),
    .control_write   (control_write),
    .monitor_data    (monitor_data),
    .config_writable (config_writable),
`ifdef CACIQUE_FINAL
    .field_hold      (field_hold),
`endif
    .pay_enable      (pay_enable),
    .pay_read_data0  (pay_read_data[0]),
    .pay_read_data1  (pay_read_data[1])
  );

  cs_monitor_array #(
    .MONITORS (MONITORS),
    .LANES    (8)
  ) u_monitor_array (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_index      (lane_index),
    .lane_value      (lane_value),
    .monitor_select  (monitor_select),
    .register_select (register_select),
    .config_write    (config_write),
    .control_write   (control_write),
    .write_data      (write_data),
    .read_data       (monitor_data),
    .config_writable (config_writable),
`ifdef CACIQUE_FINAL
    .field_hold      (field_hold),
    .reread_valid    (reread_valid),
    .reread_index    (reread_index),
    .reread_grant    (reread_grant),
    .reread_value    (reread_value),
`endif
    .take            (take[0] | take[1]),
    .reading         (reading[0] | reading[1]),
    .owed_nonzero    (owed_nonzero),
    .emitter         (emitter),
    .list_base       (list_base),
    .list_length     (list_length)
  );

  for (genvar e = 0; e < 2; e++) begin : g_emitter
    cs_emitter #(
      .MONITORS (MONITORS),
      .EMITTER  (e)
    ) u_emitter (
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .owed_nonzero    (owed_nonzero),
      .emitter         (emitter),
      .list_base       (list_base),
      .list_length     (list_length),
      .take            (take[e]),
      .reading         (reading[e]),
      .ring_enable     (pay_enable[e]),
      .ring_write      (write),
      .ring_address    (address[7:0]),
      .ring_write_data (write_data),
      .read_data       (pay_read_data[e]),
      .pay_valid       (pay_valid[e]),
      .pay_ready       (pay_ready[e]),
      .pay_data        (pay_data[e*64 +: 64])
    );
  end

endmodule
