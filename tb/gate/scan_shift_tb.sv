// ============================================================================
// scan_shift_tb.sv : shift a random pattern through every scan chain
// ============================================================================

`include "sim/sram_scan.svh"

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAINS       = 16;
  localparam int  MAX_CYCLES   = 16384;
  localparam int  MARGIN       = 128;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic           clk = 1'b0;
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

  // Both domains shift on one clock. Resets stay inactive, and scan_mode
  // keeps the SRAM enables off.
  cacique_sync dut (
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .eng_req_valid  (4'b0),
    .eng_req_ready  (eng_req_ready),
    .eng_req_data   (144'b0),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_ready  (4'b0),
    .eng_rsp_data   (eng_rsp_data),
    .lnk_req_valid  (4'b0),
    .lnk_req_ready  (lnk_req_ready),
    .lnk_req_data   (144'b0),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_ready  (4'b0),
    .lnk_rsp_data   (lnk_rsp_data),
    .pay_valid      (pay_valid),
    .pay_ready      (2'b0),
    .pay_data       (pay_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // the SRAM models check their enables while this is high
  initial begin : sram_scan_flag
    import cs_sram_scan::*;
    scan_mode = 1'b1;
  end

  // ==========================================================================
  // Chain table from the structural trace
  // ==========================================================================

  // one line per chain: index, length, 1 if the output is inverted
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];

  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    length;
    int    invert;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan-shift: FAIL, no chain table given (+chains=FILE)");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-shift: FAIL, cannot open the chain table %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, invert) == 3) begin
      if (index != count || length < 1 || invert > 1) begin
        $display("scan-shift: FAIL, bad line %0d in the chain table %s", count + 1, path);
        $fatal(1);
      end
      chain_length[index] = length;
      chain_invert[index] = invert[0];
      count++;
    end
    if (count != CHAINS || !$feof(file)) begin
      $display("scan-shift: FAIL, the chain table %s holds %0d readable chains, not %0d", path, count, CHAINS);
      $fatal(1);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Pattern and observation
  // ==========================================================================

  bit   applied  [CHAINS * MAX_CYCLES];
  logic observed [CHAINS * MAX_CYCLES];
  int   cycles;
  int   passed;
  int   failed;

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Longest delay at which the observed stream matches the pattern over 32
  // bits or more, times two plus one if inverted, or -1.
  function automatic int matching_delay(int chain);
    int found;
    int delay;
    int invert;
    int cycle;

    found = -1;
    delay = cycles - 32;
    while (found < 0 && delay >= 0) begin
      invert = 0;
      while (found < 0 && invert < 2) begin
        cycle = delay;
        while (cycle < cycles &&
               observed[chain * MAX_CYCLES + cycle] === (applied[chain * MAX_CYCLES + cycle - delay] ^ invert[0])) begin
          cycle++;
        end
        if (cycle == cycles) found = 2 * delay + invert;
        invert++;
      end
      delay--;
    end
    return found;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit [31:0] state [CHAINS];
  int        flip_chain;
  int        flip_cycle;
  int        seed;

  initial begin
    int longest;

    read_table();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] > longest) longest = chain_length[c];
    end

    // The pattern outruns the longest chain by MARGIN compared bits.
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 * (c + 1) + seed;
    end

    // For the self-test, one applied bit can be flipped while the expected
    // stream keeps it.
    if (!$value$plusargs("flip_chain=%d", flip_chain)) flip_chain = -1;
    if (!$value$plusargs("flip_cycle=%d", flip_cycle)) flip_cycle = 0;

    // Inputs change and outputs are sampled at the falling edge, so the
    // output seen before rising edge t carries the bit applied at t - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c * MAX_CYCLES + cycle] = scan_out[c];
        state[c] = next_state(state[c]);
        applied[c * MAX_CYCLES + cycle] = state[c][31];
        scan_in[c] = state[c][31] ^ (c == flip_chain && cycle == flip_cycle);
      end
    end

    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int  errors;
      int  first_error;
      int  delay;
      string kind;

      errors = 0;
      first_error = -1;
      for (int cycle = chain_length[c]; cycle < cycles; cycle++) begin
        if (observed[c * MAX_CYCLES + cycle] !== (applied[c * MAX_CYCLES + cycle - chain_length[c]] ^ chain_invert[c])) begin
          if (first_error < 0) first_error = cycle;
          errors++;
        end
      end

      if (chain_invert[c]) kind = "inverted";
      else kind = "true";
      if (errors == 0) begin
        $display("scan-shift: chain %2d  %4d flops  %-8s  pass (%0d bits compared)",
                 c, chain_length[c], kind, cycles - chain_length[c]);
        passed++;
      end else begin
        $display("scan-shift: chain %2d  %4d flops  %-8s  FAIL, %0d of %0d bits wrong, first at cycle %0d",
                 c, chain_length[c], kind, errors, cycles - chain_length[c], first_error);
        delay = matching_delay(c);
        if (delay < 0) begin
          $display("scan-shift: chain %2d  output matches no chain length", c);
        end else if (delay % 2) begin
          $display("scan-shift: chain %2d  output matches a chain of %0d flops, inverted", c, delay / 2);
        end else begin
          $display("scan-shift: chain %2d  output matches a chain of %0d flops, true", c, delay / 2);
        end
        failed++;
      end
    end

    $display("scan-shift: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  endtask

endmodule
