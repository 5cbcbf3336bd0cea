// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 1.25;
  localparam real RING_PERIOD   = 10.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  WINDOW_CYCLES = 400;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic           clk_core = 1'b0;
  logic           clk_ring = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_ring_n = 1'b0;
  logic [3:0]     eng_req_valid = '0;
  logic [143:0]   eng_req_data = '0;
  logic [3:0]     eng_rsp_ready = '1;
  logic [3:0]     lnk_req_valid = '0;
  logic [143:0]   lnk_req_data = '0;
  logic [3:0]     lnk_rsp_ready = '1;
  logic [1:0]     pay_ready = '1;
  logic           ring_in_valid = 1'b0;
  logic [7:0]     ring_in_data = '0;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [15:0]    scan_in = '0;

  wire  [3:0]     eng_req_ready;
  wire  [3:0]     eng_rsp_valid;
  wire  [87:0]    eng_rsp_data;
  wire  [3:0]     lnk_req_ready;
  wire  [3:0]     lnk_rsp_valid;
  wire  [87:0]    lnk_rsp_data;
  wire  [1:0]     pay_valid;
  wire  [127:0]   pay_data;
  wire            ring_out_valid;
  wire  [7:0]     ring_out_data;
  wire  [15:0]    scan_out;

  cacique_sync dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .eng_req_valid  (eng_req_valid),
    .eng_req_ready  (eng_req_ready),
    .eng_req_data   (eng_req_data),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_ready  (eng_rsp_ready),
    .eng_rsp_data   (eng_rsp_data),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_ready  (lnk_req_ready),
    .lnk_req_data   (lnk_req_data),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_ready  (lnk_rsp_ready),
    .lnk_rsp_data   (lnk_rsp_data),
    .pay_valid      (pay_valid),
    .pay_ready      (pay_ready),
    .pay_data       (pay_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 19;

  wire [CONTROLS-1:0] control = {ring_out_valid, pay_valid, lnk_rsp_valid, lnk_req_ready,
                                 eng_rsp_valid, eng_req_ready};

  function automatic string control_name(int bit_index);
    if (bit_index < 4)  return $sformatf("eng_req_ready[%0d]", bit_index);
    if (bit_index < 8)  return $sformatf("eng_rsp_valid[%0d]", bit_index - 4);
    if (bit_index < 12) return $sformatf("lnk_req_ready[%0d]", bit_index - 8);
    if (bit_index < 16) return $sformatf("lnk_rsp_valid[%0d]", bit_index - 12);
    if (bit_index < 18) return $sformatf("pay_valid[%0d]", bit_index - 16);
    return "ring_out_valid";
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int  unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];
  bit  seen_high [CONTROLS];
  int  samples;

  initial begin
    foreach (unknown_samples[i]) begin
      unknown_samples[i] = 0;
      first_unknown[i] = 0.0;
      seen_high[i] = 1'b0;
    end
    samples = 0;

    // The resets are released between clock edges of both domains.
    #(RESET_CYCLES * RING_PERIOD + 0.3);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("four-state: resets released at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge clk_ring);

    // sample at the falling core edge, clear of both clocks' rising edges
    $display("four-state: window of %0d core cycles from %0.3f ns", WINDOW_CYCLES, $realtime);
    repeat (WINDOW_CYCLES) begin
      @(negedge clk_core);
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] === 1'bx || control[i] === 1'bz) begin
          if (unknown_samples[i] == 0) first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end else if (control[i] === 1'b1) begin
          seen_high[i] = 1'b1;
        end
      end
    end

    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int    failed;
    string names;
    string high;

    failed = 0;
    names = "";
    high = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("four-state: %-16s unknown in %0d of %0d samples, first at %0.3f ns (value %b)",
                 control_name(i), unknown_samples[i], samples, first_unknown[i], control[i]);
        names = {names, " ", control_name(i)};
        failed++;
      end else if (seen_high[i]) begin
        high = {high, " ", control_name(i)};
      end
    end
    if (high == "") high = " none";
    $display("four-state: high in the window:%s", high);

    if (failed == 0) begin
      $display("four-state: PASS (%0d control outputs known over %0d core cycles)", CONTROLS, samples);
      $finish;
    end else begin
      $display("four-state: FAIL (%0d of %0d control outputs unknown:%s)", failed, CONTROLS, names);
      $fatal(1);
    end
  endtask

endmodule
