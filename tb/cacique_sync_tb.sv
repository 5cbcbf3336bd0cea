// ============================================================================
// cacique_sync_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

`include "sim/sram_scan.svh"

module cacique_sync_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int PORTS   = 8;
  localparam int BANKS   = 16;
  localparam int OBJECTS = 4096;
  localparam int MON_MAX = 64;
  localparam int ENTRIES = 256;

  localparam int OP_ADD  = 0;
  localparam int OP_SET  = 1;
  localparam int OP_BADD = 2;
  localparam int OP_READ = 3;

  localparam int CND_EQ = 0;
  localparam int CND_NE = 1;
  localparam int CND_GE = 2;
  localparam int CND_LT = 3;

  localparam int ST_TIMEOUT     = -1;
  localparam int ST_OK          = 1;
  localparam int ST_CORE_RESET  = 2;
  localparam int ST_REFUSED     = 3;
  localparam int ST_NO_REGISTER = 4;

  localparam logic [31:0] BLOCK_MAGIC = 32'h43534E43;

  // MON_CFG fields
  localparam int CFG_GROUP   = 0;
  localparam int CFG_MASK    = 9;
  localparam int CFG_COND    = 17;
  localparam int CFG_EMITTER = 19;
  localparam int CFG_BASE    = 20;
  localparam int CFG_LENGTH  = 28;
  localparam int CFG_TARGET  = 32;
  localparam int CFG_STRIDE  = 48;

`ifdef CACIQUE_FINAL
  localparam bit FINAL = 1'b1;
`else
  localparam bit FINAL = 1'b0;
`endif

  localparam int REQUESTERS = FINAL ? PORTS + 1 : PORTS;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name   = "workload";
  int    seed        = 1;
  bit    trace       = 1'b0;
  bit    debug       = 1'b0;
  int    max_fails   = 1;
  real   core_period = 1.25;
  real   ring_period = 10.0;
  real   ring_offset = 3.3;
  real   watchdog_us = 400.0;

  // ==========================================================================
  // Block pins
  // ==========================================================================
  logic         clk_core   = 1'b0;
  logic         clk_ring   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;

  logic [3:0]   eng_req_valid;
  logic [3:0]   eng_req_ready;
  logic [143:0] eng_req_data;
  logic [3:0]   eng_rsp_valid;
  logic [3:0]   eng_rsp_ready;
  logic [87:0]  eng_rsp_data;
  logic [3:0]   lnk_req_valid;
  logic [3:0]   lnk_req_ready;
  logic [143:0] lnk_req_data;
  logic [3:0]   lnk_rsp_valid;
  logic [3:0]   lnk_rsp_ready;
  logic [87:0]  lnk_rsp_data;
  logic [1:0]   pay_valid;
  logic [1:0]   pay_ready;
  logic [127:0] pay_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  // bench side of the port pins, port p as in the specification
  logic [7:0]   pin_req_valid     = 8'h00;
  logic [35:0]  pin_req_data [PORTS];
  logic [7:0]   pin_rsp_ready     = 8'h00;
  logic [1:0]   pin_pay_ready     = 2'b00;
  logic         pin_rst_core_n    = 1'b0;
  logic         pin_rst_ring_n    = 1'b0;
  logic         pin_ring_in_valid = 1'b0;
  logic [7:0]   pin_ring_in_data  = 8'h00;
  logic         pin_scan_en       = 1'b0;
  logic         pin_scan_mode     = 1'b0;
  logic [15:0]  pin_scan_in       = 16'h0000;

  assign eng_req_valid = pin_req_valid[3:0];
  assign lnk_req_valid = pin_req_valid[7:4];
  assign eng_rsp_ready = pin_rsp_ready[3:0];
  assign lnk_rsp_ready = pin_rsp_ready[7:4];
  assign pay_ready     = pin_pay_ready;

  for (genvar i = 0; i < 4; i++) begin : g_pins
    assign eng_req_data[36*i +: 36] = pin_req_data[i];
    assign lnk_req_data[36*i +: 36] = pin_req_data[i+4];
  end

  // Tests set the reset, ring and scan pins through their pin_ copies, which
  // waiting processes in this module pass on. Verilator 5.046 does not
  // re-evaluate continuous logic whose inputs are written only from class
  // tasks (seen in the gate simulation), and it turns an always @ copy into
  // such logic.
  initial forever begin
    rst_core_n = pin_rst_core_n;
    @(pin_rst_core_n);
  end

  initial forever begin
    rst_ring_n = pin_rst_ring_n;
    @(pin_rst_ring_n);
  end

  initial forever begin
    ring_in_valid = pin_ring_in_valid;
    ring_in_data  = pin_ring_in_data;
    @(pin_ring_in_valid or pin_ring_in_data);
  end

  initial forever begin
    scan_en   = pin_scan_en;
    scan_mode = pin_scan_mode;
    scan_in   = pin_scan_in;
    cs_sram_scan::scan_mode = pin_scan_mode;
    @(pin_scan_en or pin_scan_mode or pin_scan_in);
  end

  wire [7:0] obs_req_ready = {lnk_req_ready, eng_req_ready};
  wire [7:0] obs_rsp_valid = {lnk_rsp_valid, eng_rsp_valid};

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

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct {
    bit [35:0] word;
    longint    not_before;
  } stim_t;

  typedef struct {
    int        index;
    int        op;
    int        operand;
    int        tag;
    longint    accepted;
  } queued_t;

  typedef struct {
    int        tag;
    int        prior;
    int        index;
    longint    granted;
    bit        unjudged;
  } answer_t;

  typedef struct {
    longint    at;
    int        index;
    int        value;
  } update_t;

  typedef struct {
    longint    at;
    int        monitor;
    int        index;
    int        value;
  } reread_t;

  typedef struct {
    bit [63:0] data;
    int        monitor;
    int        entry;
    bit        last;
  } entry_t;

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================
  int  fails      = 0;
  bit  bench_live = 1'b0;
  longint cyc     = 0;
  int  rcyc       = 0;

  function automatic void fail(string why);
    fails++;
    $display("BENCH FAIL %s (test %s, clk_core edge %0d, time %0t)", why, test_name, cyc, $time);
    if (fails >= max_fails)
      $finish;
  endfunction

  // ==========================================================================
  // Reference state: objects, ports and banks
  // ==========================================================================
  bit [15:0] obj [OBJECTS];
  int        arb_last [BANKS];
  stim_t     stim [PORTS][$];
  queued_t   inbuf [PORTS][$];
  answer_t   answers [PORTS][$];
  int        outstanding [PORTS];
  longint    port_granted [PORTS];
  update_t   lanes [$];
  int        tag_next [PORTS];

  // re-read unit of the final revision
  bit        rr_pending [MON_MAX];
  int        rr_mon        = -1;
  int        rr_group      = 0;
  bit [7:0]  rr_left       = 8'h00;
  int        rr_index      = 0;
  longint    rr_presented  = 0;
  longint    rr_last_grant = 0;
  longint    rr_taken_at   = -1;
  longint    rr_free_at    = 0;
  int        rr_last       = 0;
  int        rr_runs       = 0;
  int        rr_dropped    = 0;
  reread_t   rr_values [$];
  int        rr_applied_mon  = -1;
  bit [7:0]  rr_applied_bits = 8'h00;
  longint    rr_applied_cyc  = -1;
  int        rr_zero_mon     = -1;
  longint    rr_zero_at      = -1;

  // observation history
  bit [7:0]  prev_ready    = 8'h00;
  bit [7:0]  prev_req_hs   = 8'h00;
  int        prev_epoch    = -1;
  int        reset_epoch   = 0;
  bit [7:0]  rsp_hold      = 8'h00;
  bit [21:0] rsp_held_word [PORTS];
  int        rready_streak [PORTS];
  bit [1:0]  pay_hold      = 2'b00;
  bit [63:0] pay_held_word [2];

  // statistics
  longint    last_req_cyc [PORTS];
  longint    last_rsp_cyc [PORTS];
  longint    first_pay_cyc [2];
  longint    count_req   = 0;
  longint    count_rsp   = 0;
  longint    count_pay   = 0;
  bit        measuring   = 1'b0;
  longint    meas_cycles = 0;
  longint    meas_rsp    = 0;
  longint    meas_pay    = 0;
  int        max_head_wait = 0;

  // Set in phases whose re-read edges the documents leave free. Response
  // edges and the input-buffer depth are then not checked, but values still are.
  bit        timing_loose = 1'b0;

  // reset release watch
  bit        sweep_watch = 1'b0;
  int        sweep_edges = 0;
  int        sweep_seen  = 0;
  longint    ready_cyc   = -1;
  longint    first_acc [PORTS];
  bit        reader_stop = 1'b0;

  // ==========================================================================
  // Reference state: monitors and emitters
  // ==========================================================================
  int        monitors = 0;
  int        mon_group    [MON_MAX];
  bit [7:0]  mon_mask     [MON_MAX];
  int        mon_cond     [MON_MAX];
  bit [15:0] mon_target   [MON_MAX];
  bit [15:0] mon_stride   [MON_MAX];
  int        mon_emitter  [MON_MAX];
  int        mon_base     [MON_MAX];
  int        mon_lenf     [MON_MAX];
  bit        mon_armed    [MON_MAX];
  bit        mon_rearm    [MON_MAX];
  bit [7:0]  mon_pass     [MON_MAX];
  bit [7:0]  mon_known    [MON_MAX];
  int        mon_owed     [MON_MAX];
  bit        mon_overrun  [MON_MAX];
  int        mon_fires    [MON_MAX];
  int        mon_lists    [MON_MAX];
  int        mon_lost     [MON_MAX];
  int        mon_dropped  [MON_MAX];
  longint    mon_fire_cyc [MON_MAX];

  bit        em_active  [2];
  int        em_mon     [2];
  int        em_idx     [2];
  int        em_len     [2];
  int        em_base    [2];
  int        em_last    [2];
  entry_t    em_buf     [2][$];
  bit        em_fly_v   [2];
  entry_t    em_fly     [2];
  bit        em_slack   [2];
  int        em_take_order [2][$];

  bit [63:0] pay_mem        [2][ENTRIES];
  bit        pay_known      [2][ENTRIES];
  bit [63:0] pay_prev       [2][ENTRIES];
  bit        pay_prev_valid [2][ENTRIES];

  // ring register values that an interrupted access may or may not have set
  bit [63:0] alt_val [int];

  // ==========================================================================
  // Stimulus modes
  // ==========================================================================
  int        rsp_mode = 0;          // 0 high, 1 random, 2 low
  int        rsp_pct  = 100;
  int        pay_mode [2] = '{0, 0};
  int        pay_pct  = 100;

  bit        gen_on       = 1'b0;
  bit [15:0] gen_bank_mask = 16'h0000;
  int        gen_idle_pct = 10;
  int        gen_hot_pct  = 50;
  int        gen_lo       = 0;
  int        gen_hi       = 2047;
  int        gen_small    = 70;
  int        gen_groups [$];

  // ==========================================================================
  // Field helpers
  // ==========================================================================
  function automatic int bank_of(int index);
    return index & 15;
  endfunction

  function automatic bit [35:0] req_word(int index, int op, int operand, int tag);
    return {tag[5:0], operand[15:0], op[1:0], index[11:0]};
  endfunction

  function automatic int exec_op(int prior, int op, int operand);
    int sum;
    case (op)
      OP_ADD:  return (prior + operand) & 16'hFFFF;
      OP_SET:  return operand & 16'hFFFF;
      OP_BADD: begin
        sum = prior + int'($signed(operand[15:0]));
        return (sum >= 0 && sum <= 65535) ? sum : prior;
      end
      default: return prior;
    endcase
  endfunction

  // re-arm takes effect only where a repeated barrier can make progress
  function automatic bit rearm_on(int m);
    if (!FINAL || !mon_rearm[m])
      return 1'b0;
    case (mon_cond[m])
      CND_EQ:  return mon_stride[m] != 16'h0000;
      CND_GE:  return mon_stride[m] >= 16'h0001 && mon_stride[m] <= 16'h7FFF;
      CND_LT:  return mon_stride[m] >= 16'h8001;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit cond_met(int m, int value);
    bit [15:0] diff;
    diff = value[15:0] - mon_target[m];
    case (mon_cond[m])
      CND_EQ:  return value[15:0] == mon_target[m];
      CND_NE:  return value[15:0] != mon_target[m];
      CND_GE:  return rearm_on(m) ? !diff[15] : (value[15:0] >= mon_target[m]);
      default: return rearm_on(m) ?  diff[15] : (value[15:0] <  mon_target[m]);
    endcase
  endfunction

  function automatic bit reread_busy(int m);
    return rr_pending[m] || (rr_mon == m && rr_left != 8'h00);
  endfunction

  function automatic bit rereads_idle();
    if (rr_mon >= 0 || rr_values.size() != 0)
      return 1'b0;
    for (int m = 0; m < MON_MAX; m++)
      if (rr_pending[m])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [63:0] cfg_word(int group, int mask, int cond, int target, int emitter,
                                         int base, int lenf, int stride);
    bit [63:0] w;
    w = 64'd0;
    w = w | (64'(group[8:0])   << CFG_GROUP);
    w = w | (64'(mask[7:0])    << CFG_MASK);
    w = w | (64'(cond[1:0])    << CFG_COND);
    w = w | (64'(emitter[0])   << CFG_EMITTER);
    w = w | (64'(base[7:0])    << CFG_BASE);
    w = w | (64'(lenf[3:0])    << CFG_LENGTH);
    w = w | (64'(target[15:0]) << CFG_TARGET);
    w = w | (64'(stride[15:0]) << CFG_STRIDE);
    return w;
  endfunction

  function automatic int a_cfg(int m);
    return 'h100 + 4*m;
  endfunction

  function automatic int a_ctrl(int m);
    return 'h101 + 4*m;
  endfunction

  function automatic int a_status(int m);
    return 'h102 + 4*m;
  endfunction

  function automatic int a_pay(int e, int i);
    return 'h1000 + 'h100*e + i;
  endfunction

  function automatic bit mon_busy(int m);
    int e;
    e = mon_emitter[m];
    return mon_owed[m] != 0 || (em_active[e] && em_mon[e] == m);
  endfunction

  function automatic bit emitter_idle(int e);
    if (em_active[e] || em_fly_v[e] || em_buf[e].size() != 0)
      return 1'b0;
    for (int m = 0; m < monitors; m++)
      if (mon_emitter[m] == e && mon_owed[m] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (stim[p].size() != 0 || inbuf[p].size() != 0 || answers[p].size() != 0 || pin_req_valid[p])
        return 1'b0;
    return lanes.size() == 0 && rereads_idle();
  endfunction

  // ==========================================================================
  // Reference state at core reset
  // ==========================================================================
  function automatic void model_core_reset();
    for (int i = 0; i < OBJECTS; i++)
      obj[i] = 16'd0;
    for (int b = 0; b < BANKS; b++)
      arb_last[b] = REQUESTERS - 1;
    for (int p = 0; p < PORTS; p++) begin
      inbuf[p].delete();
      answers[p].delete();
      outstanding[p]   = 0;
      rready_streak[p] = 0;
      port_granted[p]  = 0;
    end
    lanes.delete();
    for (int m = 0; m < MON_MAX; m++)
      rr_pending[m] = 1'b0;
    rr_mon     = -1;
    rr_left    = 8'h00;
    rr_free_at = 0;
    rr_values.delete();
    rr_last    = (monitors > 0) ? monitors - 1 : 0;
    // fires whose lists the reset drops
    for (int m = 0; m < MON_MAX; m++)
      mon_dropped[m] = mon_fires[m] - mon_lost[m] - mon_lists[m];
    for (int m = 0; m < MON_MAX; m++) begin
      mon_group[m]   = 0;
      mon_mask[m]    = 8'h00;
      mon_cond[m]    = 0;
      mon_target[m]  = 16'h0000;
      mon_stride[m]  = 16'h0000;
      mon_emitter[m] = 0;
      mon_base[m]    = 0;
      mon_lenf[m]    = 0;
      mon_armed[m]   = 1'b0;
      mon_rearm[m]   = 1'b0;
      mon_pass[m]    = 8'h00;
      mon_known[m]   = 8'hFF;
      mon_owed[m]    = 0;
      mon_overrun[m] = 1'b0;
    end
    for (int e = 0; e < 2; e++) begin
      em_active[e] = 1'b0;
      em_mon[e]    = 0;
      em_idx[e]    = 0;
      em_len[e]    = 0;
      em_base[e]   = 0;
      em_last[e]   = (monitors > 0) ? monitors - 1 : 0;
      em_buf[e].delete();
      em_fly_v[e]  = 1'b0;
      em_slack[e]  = 1'b0;
      for (int i = 0; i < ENTRIES; i++)
        pay_prev_valid[e][i] = 1'b0;
    end
    prev_ready  = 8'h00;
    prev_req_hs = 8'h00;
    rsp_hold    = 8'h00;
    pay_hold    = 2'b00;
    reset_epoch++;
  endfunction

  // ==========================================================================
  // Ring register model
  // ==========================================================================
  function automatic void reg_probe(input int addr, input bit wr,
                                    output int status, output bit [63:0] value, output bit [63:0] mask);
    int m;
    int sub;
    int e;
    status = ST_OK;
    value  = 64'd0;
    mask   = '1;
    if (addr == 0) begin
      value = {BLOCK_MAGIC, 23'd0, FINAL, 8'(monitors)};
      if (wr)
        status = ST_REFUSED;
    end
    else if (addr >= 'h100 && addr < 'h200) begin
      m   = (addr - 'h100) >> 2;
      sub = addr & 3;
      if (m >= monitors || sub == 3) begin
        status = ST_NO_REGISTER;
      end
      else if (sub == 0) begin
        value = cfg_word(mon_group[m], mon_mask[m], mon_cond[m], mon_target[m], mon_emitter[m], mon_base[m],
                         mon_lenf[m], FINAL ? mon_stride[m] : 0);
        if (wr && (mon_armed[m] || mon_busy(m)))
          status = ST_REFUSED;
      end
      else if (sub == 1) begin
        value = {61'd0, 1'b0, FINAL & mon_rearm[m], mon_armed[m]};
      end
      else begin
        value = {48'd0, FINAL & reread_busy(m), mon_armed[m], mon_busy(m), mon_overrun[m], 4'(mon_owed[m]),
                 mon_pass[m]};
        mask  = {56'hFFFFFFFFFFFFFF, mon_known[m]};
        if (wr)
          status = ST_REFUSED;
      end
    end
    else if (addr >= 'h1000 && addr < 'h1200) begin
      e     = (addr >> 8) & 1;
      value = pay_mem[e][addr & 255];
      if (!pay_known[e][addr & 255])
        mask = 64'd0;
    end
    else begin
      status = ST_NO_REGISTER;
    end
  endfunction

  function automatic void reg_apply(int addr, bit [63:0] d);
    int m;
    int sub;
    int e;
    int i;
    if (debug)
      $display("DEBUG %0d ring write %04h %016h applied", cyc, addr, d);
    if (addr >= 'h100 && addr < 'h200) begin
      m   = (addr - 'h100) >> 2;
      sub = addr & 3;
      if (sub == 0) begin
        mon_group[m]   = 9'(d >> CFG_GROUP);
        mon_mask[m]    = 8'(d >> CFG_MASK);
        mon_cond[m]    = 2'(d >> CFG_COND);
        mon_emitter[m] = 1'(d >> CFG_EMITTER);
        mon_base[m]    = 8'(d >> CFG_BASE);
        mon_lenf[m]    = 4'(d >> CFG_LENGTH);
        mon_target[m]  = 16'(d >> CFG_TARGET);
        mon_stride[m]  = FINAL ? 16'(d >> CFG_STRIDE) : 16'h0000;
      end
      else if (sub == 1) begin
        mon_armed[m] = d[0];
        if (d[0]) begin
          mon_pass[m]  = 8'h00;
          mon_known[m] = 8'hFF;
        end
        else begin
          rr_pending[m] = 1'b0;
        end
        mon_rearm[m] = FINAL & d[1];
        if (d[2])
          mon_overrun[m] = 1'b0;

        // a re-read value applied at the write's edge may be kept or not
        if (FINAL && rr_mon == m) begin
          reread_drop();
          if (rr_applied_cyc == cyc && rr_applied_mon == m)
            mon_known[m] &= ~rr_applied_bits;
        end
      end
    end
    else if (addr >= 'h1000 && addr < 'h1200) begin
      e = (addr >> 8) & 1;
      i = addr & 255;
      if (!emitter_idle(e) || em_slack[e]) begin
        pay_prev[e][i]       = pay_mem[e][i];
        pay_prev_valid[e][i] = pay_known[e][i];
      end
      pay_mem[e][i]   = d;
      pay_known[e][i] = 1'b1;
    end
  endfunction

  // ring master request, posted by the tests
  localparam int RM_RAW     = 0;
  localparam int RM_CHECKED = 1;

  bit        rm_go     = 1'b0;
  bit        rm_busy   = 1'b0;
  bit        rm_wr     = 1'b0;
  int        rm_addr   = 0;
  bit [63:0] rm_wdata  = 64'd0;
  int        rm_mode   = RM_RAW;
  int        rm_status = 0;
  bit [63:0] rm_rdata  = 64'd0;
  bit        rm_early  = 1'b0;
  longint    rm_apply_at    = -1;
  int        rm_apply_state = 0;

  // access window: the block performs a ring access at one clk_core edge
  // between the last byte in and the first byte out
  bit        win_open       = 1'b0;
  longint    win_closed_cyc = 0;
  int        win_pending    = 0;
  int        win_addr       = 0;
  bit        win_wr         = 1'b0;
  longint    win_opened     = 0;
  int        cand_hit       = -1;
  int        cand_status [$];
  bit [63:0] cand_val    [$];
  bit [63:0] cand_mask   [$];

  function automatic void record_candidate();
    int        st;
    bit [63:0] v;
    bit [63:0] mk;
    reg_probe(win_addr, win_wr, st, v, mk);
    cand_status.push_back(st);
    cand_val.push_back(v);
    cand_mask.push_back(mk);
  endfunction

  // a read returns the value before the access edge, so the value after the
  // last edge of the window is no candidate
  function automatic void window_close();
    win_open       = 1'b0;
    win_closed_cyc = cyc;
    win_pending    = 0;
    for (int m = 0; m < MON_MAX; m++)
      if (rr_pending[m])
        win_pending++;
    if (cand_status.size() > 1) begin
      void'(cand_status.pop_back());
      void'(cand_val.pop_back());
      void'(cand_mask.pop_back());
    end
  endfunction

  function automatic void window_open(int addr, bit wr);
    win_addr = addr;
    win_wr   = wr;
    cand_status.delete();
    cand_val.delete();
    cand_mask.delete();
    win_open   = 1'b1;
    win_opened = cyc;
    record_candidate();
  endfunction

  // ==========================================================================
  // Reference steps at a clk_core edge
  // ==========================================================================
  function automatic void emitter_step(int e, int buffered, ref int take [MON_MAX]);
    int     m;
    entry_t fresh;
    bit     fresh_v;
    fresh_v = 1'b0;
    if (!em_active[e] && buffered + int'(em_fly_v[e]) < 3) begin
      for (int i = 1; i <= monitors; i++) begin
        m = (em_last[e] + i) % monitors;
        if (mon_emitter[m] == e && mon_owed[m] > 0) begin
          take[m]      = 1;
          em_last[e]   = m;
          em_active[e] = 1'b1;
          em_mon[e]    = m;
          em_idx[e]    = 0;
          em_len[e]    = mon_lenf[m] + 1;
          em_base[e]   = mon_base[m];
          em_take_order[e].push_back(m);
          if (debug)
            $display("DEBUG %0d emitter %0d takes monitor %0d base %0d length %0d", cyc, e, m, em_base[e], em_len[e]);
          break;
        end
      end
    end
    if (em_active[e] && buffered + int'(em_fly_v[e]) < 3) begin
      fresh.entry   = (em_base[e] + em_idx[e]) % ENTRIES;
      fresh.monitor = em_mon[e];
      fresh.data    = pay_mem[e][fresh.entry];
      fresh.last    = (em_idx[e] + 1 == em_len[e]);
      if (!pay_known[e][fresh.entry])
        fail($sformatf("bench: emitter %0d list entry %0d was never written", e, fresh.entry));
      fresh_v = 1'b1;
      if (debug)
        $display("DEBUG %0d emitter %0d reads entry %0d for monitor %0d (buffered %0d, in flight %0d)", cyc, e,
                 fresh.entry, em_mon[e], buffered, em_fly_v[e]);
      em_idx[e]++;
      if (em_idx[e] == em_len[e])
        em_active[e] = 1'b0;
    end
    if (em_fly_v[e])
      em_buf[e].push_back(em_fly[e]);
    em_fly[e]   = fresh;
    em_fly_v[e] = fresh_v;
  endfunction

  function automatic void monitor_step(int buffered [2]);
    bit [7:0] next_pass  [MON_MAX];
    bit [7:0] next_known [MON_MAX];
    int       take       [MON_MAX];
    bit       fire;
    int       owed;
    int       g;
    update_t  u;
    reread_t  rv;

    for (int m = 0; m < MON_MAX; m++) begin
      next_pass[m]  = mon_pass[m];
      next_known[m] = mon_known[m];
      take[m]       = 0;
    end

    // lanes matched at this edge
    while (lanes.size() != 0 && lanes[0].at <= cyc) begin
      u = lanes.pop_front();
      if (u.at != cyc)
        fail("bench: update lane missed its edge");
      g = u.index >> 3;
      for (int m = 0; m < monitors; m++) begin
        if (mon_group[m] == g) begin
          next_pass[m][u.index & 7]  = cond_met(m, u.value);
          next_known[m][u.index & 7] = 1'b1;
        end
      end
    end

    // re-read values, for the run's monitor alone
    while (rr_values.size() != 0 && rr_values[0].at <= cyc) begin
      rv = rr_values.pop_front();
      if (rv.at != cyc)
        fail("bench: re-read value missed its edge");
      next_pass[rv.monitor][rv.index & 7]  = cond_met(rv.monitor, rv.value);
      next_known[rv.monitor][rv.index & 7] = 1'b1;
      rr_applied_mon = rv.monitor;
      rr_applied_bits = 8'h01 << (rv.index & 7);
      rr_applied_cyc = cyc;
    end

    // emitters take fires owed before this edge
    for (int e = 0; e < 2; e++)
      emitter_step(e, buffered[e], take);

    // the re-read unit takes a monitor pending before this edge
    if (FINAL)
      reread_take();

    // fire rule
    for (int m = 0; m < monitors; m++) begin
      fire = mon_armed[m] && mon_mask[m] != 8'h00 && ((next_pass[m] & mon_mask[m]) == mon_mask[m]);
      if (fire && ((next_known[m] & mon_mask[m]) != mon_mask[m]))
        fail($sformatf("bench: monitor %0d armed with unknown pass bits", m));
      mon_pass[m]  = next_pass[m];
      mon_known[m] = next_known[m];
      owed = mon_owed[m] - take[m];
      if (fire) begin
        mon_fires[m]++;
        mon_fire_cyc[m] = cyc;
        if (owed == 15) begin
          mon_overrun[m] = 1'b1;
          mon_lost[m]++;
        end
        else begin
          owed++;
        end
        if (debug)
          $display("DEBUG %0d fire monitor %0d owed %0d", cyc, m, owed);
        if (rearm_on(m)) begin
          mon_target[m] = mon_target[m] + mon_stride[m];
          mon_pass[m]   = 8'h00;
          mon_known[m]  = 8'hFF;
          rr_pending[m] = 1'b1;
          if (rr_mon == m)
            reread_drop();
        end
        else begin
          mon_armed[m] = 1'b0;
        end
      end
      mon_owed[m] = owed;
    end
  endfunction

  function automatic int first_object(bit [7:0] mask);
    for (int k = 0; k < 8; k++)
      if (mask[k])
        return k;
    return -1;
  endfunction

  // One run at a time, pending monitors in round-robin order from the last
  // one served. The first object is presented at the take edge and competes
  // at the next edge, so its value is applied six edges after the fire. A run
  // holds the unit until its last value has been applied.
  function automatic void reread_take();
    int m;
    if (rr_mon >= 0) begin
      if (rr_left != 8'h00 || cyc < rr_free_at)
        return;
      rr_mon = -1;
    end
    if (cyc < rr_free_at)
      return;
    for (int i = 1; i <= monitors; i++) begin
      m = (rr_last + i) % monitors;
      if (rr_pending[m]) begin
        rr_pending[m] = 1'b0;
        rr_last       = m;
        rr_runs++;
        if (debug)
          $display("DEBUG %0d re-read unit takes monitor %0d group %0d mask %02h", cyc, m, mon_group[m], mon_mask[m]);
        if (mon_mask[m] == 8'h00) begin
          rr_free_at  = cyc + 1;
          rr_zero_mon = m;
          rr_zero_at  = cyc;
          return;
        end
        rr_mon        = m;
        rr_group      = mon_group[m];
        rr_left       = mon_mask[m];
        rr_index      = 8*rr_group + first_object(rr_left);
        rr_presented  = cyc;
        rr_last_grant = cyc - 4;
        rr_free_at    = cyc + 1;
        rr_taken_at   = cyc;
        return;
      end
    end
  endfunction

  // next object presented at the grant edge
  function automatic void reread_granted();
    rr_left[rr_index & 7] = 1'b0;
    rr_last_grant = cyc;
    rr_free_at    = cyc + 4;
    if (rr_left != 8'h00) begin
      rr_index     = 8*rr_group + first_object(rr_left);
      rr_presented = cyc;
    end
  endfunction

  // A re-arming fire or a MON_CTRL write ends the run of its monitor. Values
  // not yet applied were judged for the old target and are dropped. A grant
  // at this edge still belongs to the run. A run taken at this edge reads
  // with the new fields and goes on.
  function automatic void reread_drop();
    if (rr_taken_at == cyc)
      return;
    rr_dropped += $countones(rr_left);
    rr_left = 8'h00;
    if (rr_free_at < cyc + 1)
      rr_free_at = cyc + 1;
    while (rr_values.size() != 0 && rr_values[rr_values.size() - 1].at > cyc) begin
      void'(rr_values.pop_back());
      rr_dropped++;
    end
    if (debug)
      $display("DEBUG %0d re-read run of monitor %0d ends, unit free at %0d", cyc, rr_mon, rr_free_at);
  endfunction

  function automatic void arbitrate();
    int      p;
    int      winner;
    int      prior;
    int      value;
    int      head_bank [PORTS];
    longint  head_since;
    queued_t q;
    answer_t a;
    update_t u;
    reread_t r;

    // only the heads present before this edge compete, one grant a port
    for (p = 0; p < PORTS; p++)
      head_bank[p] = (inbuf[p].size() != 0) ? bank_of(inbuf[p][0].index) : -1;

    for (int b = 0; b < BANKS; b++) begin
      // the re-read unit is a ninth requester after port 7
      winner = -1;
      for (int i = 1; i <= REQUESTERS; i++) begin
        p = (arb_last[b] + i) % REQUESTERS;
        if (p < PORTS ? head_bank[p] == b
                      : (rr_mon >= 0 && rr_left != 8'h00 && bank_of(rr_index) == b && rr_presented < cyc)) begin
          winner = p;
          break;
        end
      end
      if (winner == PORTS) begin
        r.monitor = rr_mon;
        r.index   = rr_index;
        r.value   = obj[rr_index];
        r.at      = cyc + 4;
        rr_values.push_back(r);
        arb_last[b] = winner;
        winner      = -1;
        if (debug)
          $display("DEBUG %0d re-read of object %0d granted for monitor %0d, value %0d", cyc, r.index, r.monitor, r.value);
        reread_granted();
      end
      if (winner >= 0) begin
        q     = inbuf[winner].pop_front();
        prior = obj[q.index];
        value = exec_op(prior, q.op, q.operand);
        obj[q.index] = value[15:0];
        a.tag      = q.tag;
        a.prior    = prior;
        a.index    = q.index;
        a.granted  = cyc;

        // A bank read in scan_mode finds the SRAM enables off, so its value
        // is not specified and only the tag is judged.
        a.unjudged = scan_mode;
        answers[winner].push_back(a);
        u.at    = cyc + 4;
        u.index = q.index;
        u.value = value;
        lanes.push_back(u);
        arb_last[b] = winner;
        head_since  = (q.accepted > port_granted[winner]) ? q.accepted : port_granted[winner];
        if (int'(cyc - head_since - 1) > max_head_wait)
          max_head_wait = int'(cyc - head_since - 1);
        port_granted[winner] = cyc;
      end
    end
  endfunction

  // ==========================================================================
  // Observation and checks at each clk_core edge
  // ==========================================================================
  function automatic void core_edge();
    bit [7:0]  ready;
    bit [7:0]  rvalid;
    bit [7:0]  rready;
    bit [7:0]  reqv;
    bit [7:0]  req_hs;
    bit [1:0]  pvalid;
    bit [1:0]  pready;
    bit [21:0] rword;
    bit [63:0] pword;
    bit [35:0] qword;
    int        buffered [2];
    answer_t   a;
    entry_t    ent;
    queued_t   q;
    bit        ok;

    cyc++;
    ready  = obs_req_ready;
    rvalid = obs_rsp_valid;
    rready = pin_rsp_ready;
    reqv   = pin_req_valid;
    pvalid = pay_valid;
    pready = pin_pay_ready;
    if (!bench_live)
      return;

    if (!rst_core_n) begin
      if (ready != 8'h00 || rvalid != 8'h00 || pvalid != 2'b00)
        fail("handshake output high at a clk_core edge while rst_core_n is low (specification 9)");
      if (win_open)
        record_candidate();
      return;
    end

    if (sweep_watch) begin
      sweep_edges++;
      if (ready != 8'h00) begin
        sweep_watch = 1'b0;
        sweep_seen  = sweep_edges;
        ready_cyc   = cyc;
        if (sweep_edges < 65 || sweep_edges > 73)
          fail($sformatf("req_ready first high %0d clk_core edges after rst_core_n rose, expected 65 to 73 (specification 9.1)",
                         sweep_edges));
        if (ready != 8'hFF)
          fail($sformatf("req_ready %02h after the reset sweep, expected every port (specification 9.1)", ready));
      end
    end

    // request ready is never taken back
    for (int p = 0; p < PORTS; p++)
      if (prev_epoch == reset_epoch && prev_ready[p] && !prev_req_hs[p] && !ready[p])
        fail($sformatf("port %0d took back req_ready without a handshake (specification 5.1)", p));

    // responses
    for (int p = 0; p < PORTS; p++) begin
      rword = (p < 4) ? eng_rsp_data[22*p +: 22] : lnk_rsp_data[22*(p-4) +: 22];
      if (rsp_hold[p] && !rvalid[p])
        fail($sformatf("port %0d withdrew a response before its handshake (specification 5.3)", p));
      else if (rsp_hold[p] && rword != rsp_held_word[p])
        fail($sformatf("port %0d changed a held response (specification 5.3)", p));
      if (rvalid[p]) begin
        if (answers[p].size() == 0) begin
          fail($sformatf("port %0d response valid with no request outstanding", p));
        end
        else begin
          a = answers[p][0];
          if (cyc < a.granted + 4 && !timing_loose)
            fail($sformatf("port %0d response at edge %0d, before its execution allows (granted %0d)",
                           p, cyc, a.granted));
          if (rword[21:16] != a.tag[5:0] || (!a.unjudged && rword[15:0] != a.prior[15:0]))
            fail($sformatf("port %0d response tag %0d prior %0d, expected tag %0d prior %0d (object %0d)",
                           p, rword[21:16], rword[15:0], a.tag, a.prior, a.index));
          if (rready[p]) begin
            void'(answers[p].pop_front());
            outstanding[p]--;
            last_rsp_cyc[p] = cyc;
            count_rsp++;
            if (measuring)
              meas_rsp++;
            if (trace)
              $display("TRACE RSP cycle=%0d port=%0d tag=%0d prior=%0d", cyc, p, rword[21:16], rword[15:0]);
          end
        end
      end
      else if (rready_streak[p] >= 12 && answers[p].size() != 0 && answers[p][0].granted + 4 <= cyc && !timing_loose) begin
        fail($sformatf("port %0d response late: granted at edge %0d, not valid at edge %0d with rsp_ready high (specification 5.4)",
                       p, answers[p][0].granted, cyc));
      end
      rsp_hold[p]      = rvalid[p] && !rready[p];
      rsp_held_word[p] = rword;
      rready_streak[p] = rready[p] ? rready_streak[p] + 1 : 0;
    end

    // payload writes
    for (int e = 0; e < 2; e++) begin
      pword = pay_data[64*e +: 64];
      buffered[e] = em_buf[e].size();
      if (pay_hold[e] && !pvalid[e])
        fail($sformatf("emitter %0d withdrew a payload write before its handshake", e));
      else if (pay_hold[e] && pword != pay_held_word[e])
        fail($sformatf("emitter %0d changed a held payload write", e));
      if (!em_slack[e] && pvalid[e] != (em_buf[e].size() != 0))
        fail($sformatf("emitter %0d pay_valid %0d, expected %0d at this edge%s (specification 5.4, 7.2)", e, pvalid[e],
                       em_buf[e].size() != 0, (em_buf[e].size() != 0) ? $sformatf(" for monitor %0d entry %0d",
                       em_buf[e][0].monitor, em_buf[e][0].entry) : ""));
      if (pvalid[e] && em_buf[e].size() != 0) begin
        ent = em_buf[e][0];
        ok  = (pword == ent.data) || (pword == pay_mem[e][ent.entry])
              || (pay_prev_valid[e][ent.entry] && pword == pay_prev[e][ent.entry]);
        if (!ok)
          fail($sformatf("emitter %0d payload %016h, expected %016h (monitor %0d, entry %0d)",
                         e, pword, ent.data, ent.monitor, ent.entry));
        if (pready[e]) begin
          void'(em_buf[e].pop_front());
          if (ent.last)
            mon_lists[ent.monitor]++;
          if (first_pay_cyc[e] < 0)
            first_pay_cyc[e] = cyc;
          count_pay++;
          if (measuring)
            meas_pay++;
          if (trace)
            $display("TRACE PAY cycle=%0d emitter=%0d address=%0d data=%0d", cyc, e, pword[63:32], pword[31:0]);
        end
      end
      else if (pvalid[e]) begin
        fail($sformatf("emitter %0d payload write %016h with none expected", e, pword));
      end
      pay_hold[e]      = pvalid[e] && !pready[e];
      pay_held_word[e] = pword;
    end

    // bank arbitration of the heads accepted before this edge
    arbitrate();

    // request handshakes
    req_hs = reqv & ready;
    for (int p = 0; p < PORTS; p++) begin
      if (req_hs[p]) begin
        qword      = pin_req_data[p];
        q.index    = qword[11:0];
        q.op       = qword[13:12];
        q.operand  = qword[29:14];
        q.tag      = qword[35:30];
        q.accepted = cyc;
        if (outstanding[p] >= 8)
          fail($sformatf("port %0d accepted a ninth outstanding request (specification 5.1)", p));
        if (inbuf[p].size() >= 2 && !timing_loose)
          fail($sformatf("port %0d accepted a request with its two-entry input buffer full (specification 5.1)", p));
        inbuf[p].push_back(q);
        outstanding[p]++;
        last_req_cyc[p] = cyc;
        if (first_acc[p] < 0)
          first_acc[p] = cyc;
        count_req++;
        if (stim[p].size() != 0)
          void'(stim[p].pop_front());
        if (trace)
          $display("TRACE REQ cycle=%0d port=%0d index=%0d op=%0d operand=%0d tag=%0d",
                   cyc, p, q.index, q.op, q.operand, q.tag);
      end
    end
    prev_ready  = ready;
    prev_req_hs = req_hs;
    prev_epoch  = reset_epoch;

    // monitors and emitters
    monitor_step(buffered);

    // a ring access to a payload SRAM may move the emitter's reads
    for (int e = 0; e < 2; e++) begin
      if (win_open && win_addr >= 'h1000 + 'h100*e && win_addr < 'h1100 + 'h100*e && !emitter_idle(e))
        em_slack[e] = 1'b1;
      if (em_slack[e] && emitter_idle(e) && !pvalid[e] && !win_open) begin
        em_slack[e] = 1'b0;
        for (int i = 0; i < ENTRIES; i++)
          pay_prev_valid[e][i] = 1'b0;
      end
    end

    if (measuring)
      meas_cycles++;

    // a write the test placed at a known edge of its access window
    if (rm_apply_at == cyc && rm_wr) begin
      rm_apply_state = (rr_mon >= 0 && rr_mon == ((rm_addr - 'h100) >> 2)) ? $countones(rr_left) + rr_values.size() : -1;
      reg_apply(rm_addr, rm_wdata);
    end

    if (win_open)
      record_candidate();
  endfunction

  always @(posedge clk_core)
    core_edge();

  // ==========================================================================
  // Stimulus, applied at the falling clk_core edge
  // ==========================================================================
  function automatic int pick_operand(int op);
    int r;
    r = $urandom_range(99);
    case (op)
      OP_ADD:  return (r < gen_small) ? $urandom_range(2) : ($urandom & 16'hFFFF);
      OP_SET:  return (r < gen_small) ? $urandom_range(7) : ($urandom & 16'hFFFF);
      OP_BADD: begin
        case ($urandom_range(7))
          0, 1:    return 16'h0001;
          2, 3:    return 16'hFFFF;
          4:       return 16'h7FFF;
          5:       return 16'h8000;
          6:       return (r < 50) ? 16'h0002 : 16'hFFFE;
          default: return $urandom & 16'hFFFF;
        endcase
      end
      default: return $urandom & 16'hFFFF;
    endcase
  endfunction

  function automatic void gen_fill(int p);
    int    index;
    int    op;
    int    gap;
    int    gap_bank;
    stim_t s;
    if (!gen_on || stim[p].size() != 0)
      return;
    gap = ($urandom_range(99) < gen_idle_pct) ? $urandom_range(1, 4) : 0;
    if (gen_groups.size() != 0 && $urandom_range(99) < gen_hot_pct)
      index = 8*gen_groups[$urandom_range(gen_groups.size() - 1)] + $urandom_range(7);
    else
      index = $urandom_range(gen_lo, gen_hi);
    if (gen_bank_mask != 16'h0000) begin
      do
        gap_bank = $urandom_range(BANKS - 1);
      while (!gen_bank_mask[gap_bank]);
      index = (index & ~15) | gap_bank;
    end
    op = $urandom_range(3);
    s.word       = req_word(index, op, pick_operand(op), tag_next[p]);
    s.not_before = cyc + 1 + gap;
    tag_next[p]  = (tag_next[p] + 1) % 64;
    stim[p].push_back(s);
  endfunction

  function automatic void drive();
    for (int p = 0; p < PORTS; p++) begin
      gen_fill(p);
      if (stim[p].size() != 0 && stim[p][0].not_before <= cyc + 1) begin
        pin_req_valid[p] = 1'b1;
        pin_req_data[p]  = stim[p][0].word;
      end
      else begin
        pin_req_valid[p] = 1'b0;
        pin_req_data[p]  = 36'($urandom) ^ {$urandom, 4'h0};
      end
      case (rsp_mode)
        0:       pin_rsp_ready[p] = 1'b1;
        1:       pin_rsp_ready[p] = $urandom_range(99) < rsp_pct;
        default: pin_rsp_ready[p] = 1'b0;
      endcase
    end
    for (int e = 0; e < 2; e++) begin
      case (pay_mode[e])
        0:       pin_pay_ready[e] = 1'b1;
        1:       pin_pay_ready[e] = $urandom_range(99) < pay_pct;
        default: pin_pay_ready[e] = 1'b0;
      endcase
    end
  endfunction

  always @(negedge clk_core)
    if (bench_live)
      drive();

  // ==========================================================================
  // Ring observation at each clk_ring edge
  // ==========================================================================
  bit [7:0] run_bytes [$];
  int       run_len   [$];
  int       run_start [$];
  bit [7:0] cur_run   [$];
  int       cur_start = 0;
  bit       out_open  = 1'b0;
  int       in_rcyc   [$];
  bit [7:0] in_byte   [$];
  int       out_rcyc  [$];

  always @(posedge clk_ring) begin
    rcyc++;
    if (bench_live) begin
      if (!rst_ring_n && ring_out_valid)
        fail("ring_out_valid high at a clk_ring edge while rst_ring_n is low (specification 9)");
      if (ring_in_valid) begin
        in_rcyc.push_back(rcyc);
        in_byte.push_back(ring_in_data);
      end
      if (ring_out_valid) begin
        if (!out_open) begin
          out_open  = 1'b1;
          cur_start = rcyc;
          cur_run.delete();
          if (win_open)
            window_close();
        end
        cur_run.push_back(ring_out_data);
        out_rcyc.push_back(rcyc);
      end
      else if (out_open) begin
        out_open = 1'b0;
        foreach (cur_run[i])
          run_bytes.push_back(cur_run[i]);
        run_len.push_back(cur_run.size());
        run_start.push_back(cur_start);
      end
    end
  end

  function automatic void ring_clear();
    run_bytes.delete();
    run_len.delete();
    run_start.delete();
    in_rcyc.delete();
    in_byte.delete();
    out_rcyc.delete();
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================
  bit [7:0] tx [$];

  // sends tx as one run; returns the clk_ring edge that sampled its last byte
  task automatic ring_send(output int last_edge);
    foreach (tx[i]) begin
      @(negedge clk_ring);
      pin_ring_in_valid = 1'b1;
      pin_ring_in_data  = tx[i];
    end
    @(posedge clk_ring);
    #0.01;
    last_edge = rcyc;
  endtask

  task automatic ring_idle(int n);
    @(negedge clk_ring);
    pin_ring_in_valid = 1'b0;
    pin_ring_in_data  = 8'h00;
    repeat (n - 1) @(negedge clk_ring);
  endtask

  function automatic void frame_bytes(bit wr, int addr, bit [63:0] data, int hop);
    tx.delete();
    tx.push_back(8'h80 | 8'(hop & 63));
    tx.push_back({7'd0, wr});
    tx.push_back(addr[15:8]);
    tx.push_back(addr[7:0]);
    for (int i = 0; i < 8; i++)
      tx.push_back(data[63-8*i -: 8]);
    tx.push_back(8'h00);
  endfunction

  // Every frame addressed to the block is sent by this one process. Verilator
  // inlines a task at each call, so callers only post a request here.

  function automatic string ring_when(longint opened);
    if (rm_apply_at >= 0 && rm_wr)
      return $sformatf("opened=%0d applied=%0d", opened, rm_apply_at);
    return (rm_early && rm_wr) ? $sformatf("opened=%0d early=1", opened) : $sformatf("opened=%0d", opened);
  endfunction

  // the frame; rm_status is ST_TIMEOUT when nothing returns
  task automatic ring_frame_body();
    int        last_edge;
    int        len;
    int        start;
    bit [7:0]  b [13];
    bit [63:0] sent;
    longint    opened;
    sent = rm_wr ? rm_wdata : {$urandom, $urandom};
    frame_bytes(rm_wr, rm_addr, sent, 0);
    ring_clear();
    foreach (tx[i]) begin
      @(negedge clk_ring);
      pin_ring_in_valid = 1'b1;
      pin_ring_in_data  = tx[i];
    end
    @(posedge clk_ring);
    #0.01;
    last_edge = rcyc;
    opened    = cyc;
    if (rm_mode == RM_CHECKED)
      window_open(rm_addr, rm_wr);
    if (rm_early && rm_wr)
      reg_apply(rm_addr, rm_wdata);
    @(negedge clk_ring);
    pin_ring_in_valid = 1'b0;
    pin_ring_in_data  = 8'h00;
    rm_status = ST_TIMEOUT;
    rm_rdata  = 64'd0;
    while (run_len.size() == 0) begin
      if (!out_open && rcyc - last_edge > 64) begin
        win_open = 1'b0;
        if (trace)
          $display("TRACE RING cycle=%0d write=%0d addr=%0d data=%0d status=-1 %s", cyc, rm_wr, rm_addr, sent,
                   ring_when(opened));
        return;
      end
      @(posedge clk_ring);
      #0.01;
    end
    len   = run_len.pop_front();
    start = run_start.pop_front();
    if (start - last_edge > 64)
      fail($sformatf("ring answer began %0d clk_ring cycles after the last byte, beyond the master's 64 (specification 8.1)",
                     start - last_edge));
    if (len != 13) begin
      fail($sformatf("ring answer of %0d bytes, expected 13 (specification 8.1)", len));
      rm_status = 0;
      return;
    end
    for (int i = 0; i < 13; i++)
      b[i] = run_bytes.pop_front();
    if (b[0] != 8'hC0)
      fail($sformatf("ring answer header %02h, expected C0 (start and done, hop count 0)", b[0]));
    if (b[1] != tx[1] || b[2] != tx[2] || b[3] != tx[3])
      fail($sformatf("ring answer command or address %02h %02h%02h, sent %02h %02h%02h", b[1], b[2], b[3], tx[1], tx[2], tx[3]));
    for (int i = 0; i < 8; i++)
      rm_rdata[63-8*i -: 8] = b[4+i];
    rm_status = b[12];
    if (rm_wr && rm_status != ST_CORE_RESET && rm_rdata != rm_wdata)
      fail($sformatf("ring write answer carries data %016h, written %016h (specification 8.1)", rm_rdata, rm_wdata));
    if (trace)
      $display("TRACE RING cycle=%0d write=%0d addr=%0d data=%0d status=%0d %s", cyc, rm_wr, rm_addr, rm_rdata,
               rm_status, ring_when(opened));
    ring_idle(2);
  endtask

  function automatic string st_name(int st);
    case (st)
      ST_TIMEOUT:     return "no answer";
      ST_OK:          return "OK";
      ST_CORE_RESET:  return "CORE_RESET";
      ST_REFUSED:     return "REFUSED";
      ST_NO_REGISTER: return "NO_REGISTER";
      default:        return $sformatf("code %0d", st);
    endcase
  endfunction

  // the answer against the register model over the access window
  function automatic void ring_check_answer();
    bit ok;
    if (rm_status == ST_TIMEOUT) begin
      fail($sformatf("ring %s of %04h got no answer", rm_wr ? "write" : "read", rm_addr));
      return;
    end
    ok       = 1'b0;
    cand_hit = -1;
    foreach (cand_status[i])
      if (cand_status[i] == rm_status && (rm_wr || ((rm_rdata ^ cand_val[i]) & cand_mask[i]) == 64'd0)) begin
        if (!ok)
          cand_hit = i;
        ok = 1'b1;
      end
    if (alt_val.exists(rm_addr)) begin
      if (!ok && !rm_wr && rm_status == ST_OK && rm_rdata == alt_val[rm_addr]) begin
        reg_apply(rm_addr, rm_rdata);
        ok = 1'b1;
      end
      alt_val.delete(rm_addr);
    end
    if (!ok && rm_wr)
      fail($sformatf("ring write of %04h: status %s, expected %s", rm_addr, st_name(rm_status), st_name(cand_status[0])));
    else if (!ok)
      fail($sformatf("ring read of %04h: %s %016h, expected %s %016h (mask %016h)", rm_addr, st_name(rm_status),
                     rm_rdata, st_name(cand_status[0]), cand_val[0], cand_mask[0]));
    else if (rm_wr && rm_status == ST_OK && rm_apply_at < 0 && !rm_early)
      reg_apply(rm_addr, rm_wdata);
  endfunction

  initial begin : ring_master
    forever begin
      wait (rm_go);
      rm_go = 1'b0;
      ring_frame_body();
      if (rm_mode == RM_CHECKED)
        ring_check_answer();
      rm_busy = 1'b0;
    end
  end

`include "cacique_sync_tb_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  Sequencer sequencer;

  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_fails=%d", max_fails)) ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_us = value;
    trace = $test$plusargs("trace");
    debug = $test$plusargs("debug");
    void'($urandom(seed));

    // the ring edges keep at least 150 ps from every clk_core edge at 1.25 ns
    if (test_name == "core_reset" || test_name == "ring_reset")
      ring_offset = 1.0 + 0.625 * $urandom_range(7) + 0.001 * $urandom_range(150, 475);
    for (int p = 0; p < PORTS; p++) begin
      tag_next[p]     = 0;
      last_req_cyc[p] = -1;
      last_rsp_cyc[p] = -1;
      first_acc[p]    = -1;
      pin_req_data[p] = 36'd0;
    end
    first_pay_cyc[0] = -1;
    first_pay_cyc[1] = -1;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < ENTRIES; i++)
        pay_known[e][i] = 1'b0;
    for (int m = 0; m < MON_MAX; m++) begin
      mon_fires[m]    = 0;
      mon_lists[m]    = 0;
      mon_lost[m]     = 0;
      mon_dropped[m]  = 0;
      mon_fire_cyc[m] = -1;
    end
    $display("NOTE test %s seed %0d clk_core %0.3f ns clk_ring %0.3f ns offset %0.3f ns",
             test_name, seed, core_period, ring_period, ring_offset);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(ring_offset);
        forever begin
          clk_ring = ~clk_ring;
          #(ring_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.1f us", watchdog_us));
        $finish;
      end
    join_none

    sequencer = new;
    case (test_name)
      "workload":   sequencer.test_workload();
      "latency":    sequencer.test_latency();
      "conflicts":  sequencer.test_conflicts();
      "forwarding": sequencer.test_forwarding();
      "monitors":   sequencer.test_monitors();
      "emitters":   sequencer.test_emitters();
      "ring":       sequencer.test_ring();
      "core_reset": sequencer.test_core_reset();
      "ring_reset": sequencer.test_ring_reset();
      "random":     sequencer.test_random();
      "rearm":      sequencer.test_rearm();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    sequencer.finish_run();
  end

endmodule
