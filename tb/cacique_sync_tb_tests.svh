// ============================================================================
// cacique_sync_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

class Sequencer;

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task ring_call(input bit wr, input int addr, input bit [63:0] wdata, input int mode,
                 output int status, output bit [63:0] rdata);
    rm_wr    = wr;
    rm_addr  = addr;
    rm_wdata = wdata;
    rm_mode  = mode;
    rm_busy  = 1'b1;
    rm_go    = 1'b1;
    wait (!rm_busy);
    status = rm_status;
    rdata  = rm_rdata;
  endtask

  task ring_frame(input bit wr, input int addr, input bit [63:0] wdata, output int status,
                  output bit [63:0] rdata);
    ring_call(wr, addr, wdata, RM_RAW, status, rdata);
  endtask

  task ring_read(input int addr, output bit [63:0] data);
    int st;
    ring_call(1'b0, addr, 64'd0, RM_CHECKED, st, data);
  endtask

  task ring_write(input int addr, input bit [63:0] data, output int st);
    bit [63:0] echo;
    ring_call(1'b1, addr, data, RM_CHECKED, st, echo);
  endtask

  task ring_write_expect(input int addr, input bit [63:0] data, input int expect_st);
    int        st;
    bit [63:0] echo;
    ring_call(1'b1, addr, data, RM_CHECKED, st, echo);
    if (st != expect_st)
      fail($sformatf("ring write of %04h: status %s, the test expects %s", addr, st_name(st), st_name(expect_st)));
  endtask

  task ring_read_expect(input int addr, input bit [63:0] expect_data);
    int        st;
    bit [63:0] d;
    ring_call(1'b0, addr, 64'd0, RM_CHECKED, st, d);
    if (d != expect_data)
      fail($sformatf("ring read of %04h: %016h, the test expects %016h", addr, d, expect_data));
  endtask

  task tick(int n = 1);
    repeat (n) @(posedge clk_core);
    #0.01;
  endtask

  function void push_req(int p, int index, int op, int operand, longint not_before = 0);
    stim_t s;
    s.word       = req_word(index, op, operand, tag_next[p]);
    s.not_before = not_before;
    tag_next[p]  = (tag_next[p] + 1) % 64;
    stim[p].push_back(s);
  endfunction

  task wait_ports_idle(int limit = 20000);
    int n;
    n = 0;
    while (!ports_idle()) begin
      tick();
      n++;
      if (n > limit) begin
        fail("ports did not go idle");
        return;
      end
    end
  endtask

  task wait_all_idle(int limit = 40000);
    int n;
    n = 0;
    while (!ports_idle() || !emitter_idle(0) || !emitter_idle(1) || pay_valid != 2'b00) begin
      tick();
      n++;
      if (n > limit) begin
        fail("block did not go idle (requests, responses or payload writes outstanding)");
        return;
      end
    end
  endtask

  task core_op(int p, int index, int op, int operand);
    push_req(p, index, op, operand, 0);
    wait_ports_idle();
  endtask

  // a time at a random phase, clear of every clock edge
  function bit clear_of_ring_edges(real t);
    real half;
    real phase;
    half  = ring_period / 2.0;
    phase = (t - ring_offset) - half * $floor((t - ring_offset) / half);
    return phase > 0.03 && phase < half - 0.03;
  endfunction

  task random_phase();
    real d;
    @(posedge clk_core);
    for (int tries = 0; tries < 100; tries++) begin
      d = 0.04 + 0.001 * $urandom_range(int'(core_period * 1000.0) - 80);
      if (clear_of_ring_edges($realtime + d) && (d < core_period / 2.0 - 0.02 || d > core_period / 2.0 + 0.02))
        break;
    end
    #(d);
  endtask

  task core_reset_assert();
    pin_rst_core_n = 1'b0;
    #0.005;
    if (obs_req_ready != 8'h00 || obs_rsp_valid != 8'h00 || pay_valid != 2'b00)
      fail("handshake output still high after rst_core_n fell (specification 9)");
    model_core_reset();
    if (trace)
      $display("TRACE RESET domain=core");
  endtask

  task core_reset_release();
    pin_rst_core_n = 1'b1;
    sweep_watch    = 1'b1;
    sweep_edges    = 0;
    sweep_seen     = 0;
  endtask

  task ring_reset_assert();
    pin_rst_ring_n = 1'b0;
    #0.005;
    if (ring_out_valid)
      fail("ring_out_valid still high after rst_ring_n fell (specification 9)");
    if (trace)
      $display("TRACE RESET domain=ring");
  endtask

  task wait_ready(int limit = 200);
    int n;
    n = 0;
    while (sweep_watch || obs_req_ready == 8'h00) begin
      tick();
      n++;
      if (n > limit) begin
        fail("req_ready never rose after the core reset (specification 9.1)");
        return;
      end
    end
  endtask

  task read_block_id();
    bit [63:0] d;
    int        st;
    ring_frame(1'b0, 0, 64'd0, st, d);
    if (st != ST_OK) begin
      fail($sformatf("BLOCK_ID read: status %s", st_name(st)));
      return;
    end
    if (d[63:32] != BLOCK_MAGIC || d[31:9] != 23'd0 || d[8] != FINAL)
      fail($sformatf("BLOCK_ID %016h, expected %08h in [63:32], revision %0d in [8] (specification 8.2)",
                     d, BLOCK_MAGIC, FINAL));
    monitors = d[7:0];
    if (monitors < 1 || monitors > MON_MAX) begin
      fail($sformatf("BLOCK_ID reports %0d monitors; the bench handles 1 to %0d", monitors, MON_MAX));
      monitors = 1;
    end
    em_last[0] = monitors - 1;
    em_last[1] = monitors - 1;
    rr_last    = monitors - 1;
    $display("NOTE block has %0d monitors, revision %0d", monitors, d[8]);
  endtask

  // both resets from time zero, released at random phases
  task start_block();
    pin_rst_core_n = 1'b0;
    pin_rst_ring_n = 1'b0;
    model_core_reset();
    bench_live = 1'b1;
    if (trace) begin
      $display("TRACE RESET domain=core");
      $display("TRACE RESET domain=ring");
    end
    tick(10);
    random_phase();
    pin_rst_ring_n = 1'b1;
    tick(3);
    random_phase();
    core_reset_release();
    wait_ready();
    ring_idle(4);
    read_block_id();
  endtask

  task pay_write(int e, int i, bit [63:0] value);
    ring_write_expect(a_pay(e, i), value, ST_OK);
  endtask

  function bit [63:0] pay_value(int e, int i);
    return {4'h8, 4'(e), 8'(i), 16'($urandom), $urandom};
  endfunction

  task pay_fill(int e, int first, int count);
    for (int i = 0; i < count; i++)
      pay_write(e, (first + i) % ENTRIES, pay_value(e, (first + i) % ENTRIES));
  endtask

  task mon_config(int m, int group, int mask, int cond, int target, int emitter, int base, int lenf,
                  int stride = 0);
    ring_write_expect(a_cfg(m), cfg_word(group, mask, cond, target, emitter, base, lenf, stride), ST_OK);
  endtask

  task mon_arm(int m, bit rearm = 1'b0);
    ring_write_expect(a_ctrl(m), {62'd0, rearm, 1'b1}, ST_OK);
  endtask

  task mon_disarm(int m);
    ring_write_expect(a_ctrl(m), 64'd0, ST_OK);
  endtask

  // The model takes the write at the first edge of the access window, so a
  // re-read pending across the whole window is cleared in step with the block.
  task mon_disarm_early(int m);
    int        st;
    bit [63:0] echo;
    rm_early = 1'b1;
    ring_call(1'b1, a_ctrl(m), 64'd0, RM_CHECKED, st, echo);
    rm_early = 1'b0;
    if (st != ST_OK)
      fail($sformatf("ring write of %04h: status %s, the test expects OK", a_ctrl(m), st_name(st)));
  endtask

  task mon_status(int m);
    bit [63:0] d;
    ring_read(a_status(m), d);
  endtask

  function void expect_fires(int m, int n, string what);
    if (mon_fires[m] != n)
      fail($sformatf("bench: %s: reference shows %0d fires of monitor %0d, the test expects %0d", what, mon_fires[m], m, n));
  endfunction

  function void check_lists();
    for (int m = 0; m < monitors; m++)
      if (mon_lists[m] != mon_fires[m] - mon_lost[m] - mon_dropped[m])
        fail($sformatf("monitor %0d: %0d fires, %0d lost to overrun, %0d dropped by a core reset, but %0d lists emitted",
                       m, mon_fires[m], mon_lost[m], mon_dropped[m], mon_lists[m]));
  endfunction

  // ==========================================================================
  // Shared pieces
  // ==========================================================================
  function bit unsigned_met(int cond, int value, int target);
    case (cond)
      CND_EQ:  return value == target;
      CND_NE:  return value != target;
      CND_GE:  return value >= target;
      default: return value <  target;
    endcase
  endfunction

  function int random_index(int bank);
    return ($urandom_range(31) << 6) | ($urandom_range(3) << 4) | bank;
  endfunction

  task wait_first_payloads(int limit = 2000);
    int n;
    n = 0;
    while (first_pay_cyc[0] < 0 || first_pay_cyc[1] < 0) begin
      tick();
      n++;
      if (n > limit) begin
        fail("emitters did not start");
        return;
      end
    end
  endtask

  function void flush_stimulus();
    for (int p = 0; p < PORTS; p++)
      stim[p].delete();
  endfunction

  // ==========================================================================
  // workload: eight atomics and two payload writes every cycle
  // ==========================================================================
  task test_workload();
    int bank;
    int m;
    int index;
    int op;
    int slots;
    start_block();
    for (int e = 0; e < 2; e++)
      pay_fill(e, 0, 32);

    // pairs of monitors, one per emitter, each completed by two traffic slots
    for (m = 0; m < monitors; m++) begin
      mon_config(m, 256 + m, 8'hFF, CND_GE, 1, m % 2, (m / 2) % 16, 15);
      mon_arm(m);
    end

    slots = 200;
    tick();
    for (int s = 0; s < slots; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank = (2*p + s) % BANKS;
        m    = 2*(s / 4) + ((bank >= 8) ? 1 : 0);
        if (s % 4 < 2 && m < monitors) begin
          push_req(p, 8*(256 + m) + bank % 8, OP_ADD, 1);
        end
        else begin
          op = $urandom_range(3);
          push_req(p, random_index(bank), op, pick_operand(op));
        end
      end
    end

    // steady window, inside the traffic and the emitters' backlog
    wait_first_payloads();
    tick(8);
    meas_cycles = 0;
    meas_rsp    = 0;
    meas_pay    = 0;
    measuring   = 1'b1;
    tick(128);
    measuring   = 1'b0;
    $display("FIGURE atomics_per_cycle %0.3f", real'(meas_rsp) / real'(meas_cycles));
    $display("FIGURE payload_writes_per_cycle %0.3f", real'(meas_pay) / real'(meas_cycles));

    wait_all_idle();
    for (m = 0; m < monitors; m++) begin
      expect_fires(m, 1, "workload");
      if (mon_lists[m] != 1)
        fail($sformatf("monitor %0d emitted %0d lists, expected 1", m, mon_lists[m]));
    end
    mon_status(0);
    mon_status(monitors - 1);
  endtask

  // ==========================================================================
  // latency: uncontended request to response and to first payload write
  // ==========================================================================
  task test_latency();
    int     rsp_max;
    int     pay_max;
    int     lat;
    int     m;
    int     g;
    int     e;
    start_block();
    pay_fill(0, 0, 4);
    pay_fill(1, 0, 4);

    rsp_max = 0;
    for (int p = 0; p < PORTS; p++) begin
      tick();
      push_req(p, 16*p + 3, OP_READ, 0);
      wait_ports_idle();
      lat = int'(last_rsp_cyc[p] - last_req_cyc[p]);
      $display("NOTE port %0d response latency %0d edges", p, lat);
      if (lat != 5)
        fail($sformatf("port %0d response latency %0d edges, specified 5 (specification 5.4)", p, lat));
      if (lat > rsp_max)
        rsp_max = lat;
    end

    pay_max = 0;
    for (int p = 0; p < PORTS; p++) begin
      m = p % monitors;
      g = 300 + p;
      e = p % 2;
      mon_config(m, g, 8'h01, CND_EQ, 16'h1234 + p, e, 0, 3);
      mon_arm(m);
      first_pay_cyc[e] = -1;
      tick();
      push_req(p, 8*g, OP_SET, 16'h1234 + p);
      wait_all_idle();
      lat = int'(first_pay_cyc[e] - last_req_cyc[p]);
      $display("NOTE port %0d payload latency %0d edges", p, lat);
      if (lat != 8)
        fail($sformatf("port %0d payload latency %0d edges, specified 8 (specification 5.4)", p, lat));
      if (lat > pay_max)
        pay_max = lat;
    end

    // a request that waits one cycle in arbitration
    m = 0;
    mon_config(m, 320, 8'h01, CND_EQ, 16'h0BAD, 0, 0, 3);
    mon_arm(m);
    first_pay_cyc[0] = -1;
    tick();
    for (int p = 0; p < PORTS; p++)
      push_req(p, (p == 1) ? 8*320 : (p << 6) | bank_of(8*320), (p == 1) ? OP_SET : OP_READ, 16'h0BAD);
    wait_all_idle();
    $display("NOTE contended: port 1 response after %0d edges, payload after %0d edges",
             last_rsp_cyc[1] - last_req_cyc[1], first_pay_cyc[0] - last_req_cyc[1]);

    $display("FIGURE response_latency_cycles %0d", rsp_max);
    $display("FIGURE payload_latency_cycles %0d", pay_max);
  endtask

  // ==========================================================================
  // conflicts: bank conflicts and round-robin order
  // ==========================================================================
  function void check_grant_order(int first, string what);
    longint t;
    int     pos;
    t = last_req_cyc[0];
    for (int p = 0; p < PORTS; p++) begin
      pos = (p - first + PORTS) % PORTS;
      if (last_req_cyc[p] != t)
        fail($sformatf("bench: %s: ports not accepted together", what));
      else if (last_rsp_cyc[p] != t + 5 + pos)
        fail($sformatf("%s: port %0d answered %0d edges after the request, expected %0d (round-robin from port %0d, specification 5.2)",
                       what, p, last_rsp_cyc[p] - t, 5 + pos, first));
    end
  endfunction

  task test_conflicts();
    int op;
    start_block();

    // after reset every bank starts at port 0
    tick();
    for (int p = 0; p < PORTS; p++)
      push_req(p, (p << 6) | 5, OP_SET, 100 + p);
    wait_ports_idle();
    check_grant_order(0, "eight ports on bank 5 after reset");

    // eight ports on one object in one cycle
    tick();
    for (int p = 0; p < PORTS; p++)
      push_req(p, 777, OP_ADD, p + 1);
    wait_ports_idle();
    check_grant_order(0, "eight ports on object 777");

    // bank 2 last granted port 3
    tick();
    for (int p = 0; p < 4; p++)
      push_req(p, (p << 6) | 2, OP_READ, 0);
    wait_ports_idle();
    tick();
    for (int p = 0; p < PORTS; p++)
      push_req(p, (p << 6) | (1 << 4) | 2, OP_BADD, 16'hFFFF);
    wait_ports_idle();
    check_grant_order(4, "eight ports on bank 2 after port 3");

    // a waiting head holds back the port's second request
    tick();
    push_req(0, 4, OP_SET, 11);
    push_req(1, 64 + 4, OP_SET, 12);
    push_req(1, 6, OP_SET, 13);
    push_req(1, 64 + 6, OP_READ, 0);
    push_req(2, 6, OP_ADD, 1);
    push_req(2, 128 + 4, OP_READ, 0);
    wait_ports_idle();

    // saturation of one bank from every port
    tick();
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < PORTS; p++) begin
        op = $urandom_range(3);
        push_req(p, random_index(3), op, pick_operand(op));
      end
    wait_ports_idle();
    if (max_head_wait > 7)
      fail($sformatf("bench: a head waited %0d edges", max_head_wait));

    // random traffic over three banks and a few objects
    gen_lo       = 0;
    gen_hi       = 4095;
    gen_bank_mask = 16'h1012;
    gen_groups.delete();
    gen_groups.push_back(3);
    gen_groups.push_back(130);
    gen_hot_pct  = 40;
    gen_idle_pct = 5;
    gen_on       = 1'b1;
    tick(800);
    rsp_mode = 1;
    rsp_pct  = 60;
    tick(600);
    gen_on   = 1'b0;
    rsp_mode = 0;
    wait_ports_idle();
    gen_bank_mask = 16'h0000;
    $display("NOTE longest head wait %0d edges", max_head_wait);
  endtask

  // ==========================================================================
  // forwarding: back-to-back operations on one object and one word
  // ==========================================================================
  task test_forwarding();
    int     x;
    int     word_base;
    int     op;
    int     lane;
    longint t;
    int     edge_ops [] = '{OP_SET, OP_BADD, OP_BADD, OP_ADD, OP_BADD, OP_BADD, OP_ADD, OP_SET,
                            OP_BADD, OP_BADD, OP_SET, OP_BADD, OP_READ, OP_SET, OP_ADD, OP_BADD,
                            OP_BADD, OP_SET, OP_BADD, OP_ADD, OP_BADD, OP_READ};
    int     edge_arg [] = '{0, 16'hFFFF, 16'h8000, 16'hFFFF, 1, 16'h7FFF, 1, 65530,
                            5, 16'hFFFB, 5, 16'hFFFB, 0, 65535, 65535, 16'h8001,
                            2, 32768, 16'h7FFF, 32768, 16'h8000, 0};
    start_block();

    // every operation at 0 and 65535 on one object, one port, every cycle
    x = 1234;
    tick();
    foreach (edge_ops[i])
      push_req(3, x, edge_ops[i], edge_arg[i]);
    wait_ports_idle();
    if (obj[x] != 16'd32767)
      fail($sformatf("bench: boundary sequence ends at %0d", obj[x]));

    // same sequence from every port in turn
    tick();
    t = cyc + 2;
    for (int r = 0; r < 4; r++)
      foreach (edge_ops[i])
        push_req((r * 3 + i) % PORTS, x, edge_ops[i], edge_arg[i], t + r*edge_ops.size() + i);
    wait_ports_idle();

    // one object, random operations, one a cycle from changing ports
    x = 2222;
    tick();
    t = cyc + 2;
    for (int i = 0; i < 160; i++) begin
      op = $urandom_range(3);
      push_req($urandom_range(7), x, op, pick_operand(op), t + i);
    end
    wait_ports_idle();

    // the four objects of one word in consecutive cycles
    word_base = (37 << 6) | 9;
    tick();
    t = cyc + 2;
    for (int i = 0; i < 240; i++) begin
      lane = (i < 64) ? i % 4 : $urandom_range(3);
      op   = $urandom_range(3);
      push_req($urandom_range(7), word_base | (lane << 4), op, pick_operand(op), t + i);
    end
    wait_ports_idle();

    // two lanes of one word, alternating, with a gap of one cycle
    tick();
    t = cyc + 2;
    for (int i = 0; i < 64; i++)
      push_req(i % 2, word_base | ((i % 2) << 4), OP_ADD, 16'h0101, t + 2*i + (i % 2));
    wait_ports_idle();

    // every port on a few words of every bank
    gen_lo       = 0;
    gen_hi       = 127;
    gen_groups.delete();
    gen_hot_pct  = 0;
    gen_idle_pct = 5;
    gen_on       = 1'b1;
    tick(600);
    rsp_mode = 1;
    rsp_pct  = 50;
    tick(400);
    gen_on   = 1'b0;
    rsp_mode = 0;
    wait_ports_idle();

    // read back what was touched
    tick();
    for (int i = 0; i < 128; i++)
      push_req(i % PORTS, i, OP_READ, 0);
    for (int l = 0; l < 4; l++)
      push_req(l, word_base | (l << 4), OP_READ, 0);
    push_req(4, 1234, OP_READ, 0);
    push_req(5, 2222, OP_READ, 0);
    wait_ports_idle();
  endtask

  // ==========================================================================
  // monitors: conditions, masks, groups, arming, owed fires
  // ==========================================================================
  task test_monitors();
    int        values [5] = '{999, 1000, 1001, 0, 65535};
    int        corner_cond [5] = '{CND_GE, CND_LT, CND_EQ, CND_NE, CND_LT};
    int        corner_tgt  [5] = '{0, 0, 65535, 65535, 65535};
    int        corner_val  [5] = '{0, 0, 65535, 65535, 65534};
    int        fires;
    int        m;
    int        g;
    int        x;
    int        group_m [6] = '{6, 8, 10, 12, 7, 9};
    int        base_m  [6] = '{0, 4, 8, 9, 0, 10};
    int        lenf_m  [6] = '{3, 1, 0, 5, 2, 4};
    longint    fired_at;
    bit [63:0] d;
    start_block();
    if (monitors < 16) begin
      fail("bench: the monitor test needs 16 monitors");
      return;
    end
    pay_fill(0, 0, 16);
    pay_fill(1, 0, 32);

    // each condition, unsigned, judged after a read that follows arming
    m = 0;
    g = 260;
    x = 8*g;
    for (int c = 0; c < 4; c++) begin
      mon_config(m, g, 8'h01, c, 1000, 0, 0, 0);
      for (int i = 0; i < 5; i++) begin
        fires = mon_fires[m];
        core_op(i % PORTS, x, OP_SET, values[i]);
        if (i == 0)
          mon_status(m);
        mon_arm(m);
        if (i == 0)
          ring_read_expect(a_status(m), 64'h4000);
        core_op((i + 3) % PORTS, x, OP_READ, 0);
        expect_fires(m, fires + int'(unsigned_met(c, values[i], 1000)), $sformatf("condition %0d value %0d", c, values[i]));
        mon_status(m);
        if (mon_armed[m])
          mon_disarm(m);
        wait_all_idle();
      end
    end
    for (int i = 0; i < 5; i++) begin
      mon_config(m, g, 8'h01, corner_cond[i], corner_tgt[i], 0, 0, 0);
      fires = mon_fires[m];
      mon_arm(m);
      core_op(i % PORTS, x, OP_SET, corner_val[i]);
      expect_fires(m, fires + int'(unsigned_met(corner_cond[i], corner_val[i], corner_tgt[i])), "corner");
      if (mon_armed[m])
        mon_disarm(m);
      wait_all_idle();
    end

    // mask: only masked objects count, the others still move their pass bits
    mon_config(1, 20, 8'hA6, CND_EQ, 7, 1, 0, 1);
    mon_arm(1);
    core_op(0, 161, OP_SET, 7);
    core_op(1, 162, OP_SET, 7);
    core_op(2, 165, OP_SET, 7);
    core_op(3, 163, OP_SET, 7);
    core_op(4, 162, OP_SET, 8);
    core_op(5, 167, OP_SET, 7);
    core_op(6, 160, OP_SET, 3);
    expect_fires(1, 0, "mask incomplete");
    ring_read_expect(a_status(1), 64'h40AA);
    core_op(7, 162, OP_SET, 7);
    expect_fires(1, 1, "mask complete");
    wait_all_idle();

    // groups
    mon_config(2, 21, 8'h02, CND_EQ, 5, 0, 1, 0);
    mon_config(3, 22, 8'h02, CND_EQ, 5, 1, 2, 0);
    mon_arm(2);
    mon_arm(3);
    core_op(0, 8*21 + 1, OP_SET, 5);
    expect_fires(2, 1, "group 21");
    expect_fires(3, 0, "group 22 untouched");
    core_op(1, 8*23 + 1, OP_SET, 5);
    expect_fires(3, 0, "group 23 is not group 22");
    core_op(2, 8*22 + 1, OP_SET, 5);
    expect_fires(3, 1, "group 22");
    wait_all_idle();

    // a zero mask never fires
    mon_config(4, 23, 8'h00, CND_NE, 0, 0, 0, 0);
    mon_arm(4);
    for (int k = 0; k < 8; k++)
      push_req(k, 8*23 + k, OP_SET, k + 1);
    wait_ports_idle();
    tick(20);
    expect_fires(4, 0, "zero mask");
    ring_read_expect(a_status(4), 64'h40FF);
    mon_disarm(4);

    // arming clears the pass bits; a read after arming fires the monitor
    mon_config(5, 264, 8'h0F, CND_GE, 3, 0, 2, 2);
    for (int k = 0; k < 4; k++)
      push_req(k, 8*264 + k, OP_SET, 5);
    wait_ports_idle();
    mon_status(5);
    mon_arm(5);
    ring_read_expect(a_status(5), 64'h4000);
    tick(100);
    expect_fires(5, 0, "objects already passing at arming");
    for (int k = 0; k < 3; k++)
      core_op(k, 8*264 + k, OP_READ, 0);
    expect_fires(5, 0, "three of four read");
    core_op(3, 8*264 + 3, OP_READ, 0);
    expect_fires(5, 1, "read after arming");
    wait_all_idle();

    // several monitors fire at one edge, four on emitter 0 and two on emitter 1
    for (int i = 0; i < 6; i++) begin
      mon_config(group_m[i], 270, 8'h01, CND_EQ, 42, (i < 4) ? 0 : 1, base_m[i], lenf_m[i]);
      mon_arm(group_m[i]);
    end
    core_op(2, 8*270, OP_SET, 42);
    fired_at = mon_fire_cyc[group_m[0]];
    for (int i = 0; i < 6; i++) begin
      expect_fires(group_m[i], 1, "same-edge fire");
      if (mon_fire_cyc[group_m[i]] != fired_at)
        fail("bench: monitors of one update fired at different edges");
    end
    wait_all_idle();

    // a new list takes effect for the next fire
    mon_config(15, 276, 8'h01, CND_EQ, 1, 1, 9, 1);
    mon_arm(15);
    core_op(3, 8*276, OP_SET, 1);
    wait_all_idle();
    mon_config(15, 276, 8'h01, CND_EQ, 2, 1, 12, 9);
    ring_read(a_cfg(15), d);
    mon_arm(15);
    core_op(4, 8*276, OP_SET, 2);
    wait_all_idle();
    expect_fires(15, 2, "list change");

    // owed count saturates at 15, then overrun; busy refuses MON_CFG
    mon_config(13, 272, 8'h01, CND_EQ, 9, 1, 16, 15);
    pay_mode[1] = 2;
    for (int k = 0; k < 17; k++) begin
      mon_arm(13);
      core_op(k % PORTS, 8*272, OP_SET, 9);
    end
    expect_fires(13, 17, "owed loop");
    if (mon_owed[13] != 15 || !mon_overrun[13])
      fail($sformatf("bench: owed %0d overrun %0d after 17 fires", mon_owed[13], mon_overrun[13]));
    ring_read_expect(a_status(13), 64'h3F01);
    ring_write_expect(a_cfg(13), cfg_word(272, 8'h01, CND_EQ, 10, 1, 16, 15, 0), ST_REFUSED);
    mon_arm(13);
    ring_write_expect(a_cfg(13), cfg_word(272, 8'h01, CND_EQ, 10, 1, 16, 15, 0), ST_REFUSED);
    mon_disarm(13);
    ring_write_expect(a_ctrl(13), 64'h4, ST_OK);
    ring_read_expect(a_status(13), 64'h2F00);
    ring_read(a_cfg(13), d);
    tick(200);
    pay_mode[1] = 0;
    wait_all_idle();
    if (mon_lists[13] != 16)
      fail($sformatf("monitor 13 emitted %0d lists after 17 fires with owed saturated, expected 16", mon_lists[13]));
    ring_read_expect(a_status(13), 64'h0000);
    ring_write_expect(a_cfg(13), cfg_word(272, 8'h01, CND_EQ, 10, 1, 16, 15, 0), ST_OK);

    // armed but idle also refuses MON_CFG; disarming keeps owed fires
    mon_config(14, 274, 8'h01, CND_EQ, 3, 0, 4, 3);
    mon_arm(14);
    ring_write_expect(a_cfg(14), cfg_word(275, 8'h01, CND_EQ, 3, 0, 4, 3, 0), ST_REFUSED);
    ring_read(a_cfg(14), d);
    pay_mode[0] = 2;
    core_op(0, 8*274, OP_SET, 3);
    mon_arm(14);
    core_op(1, 8*274, OP_SET, 3);
    mon_disarm(14);
    ring_read_expect(a_status(14), 64'h2101);
    pay_mode[0] = 0;
    wait_all_idle();
    expect_fires(14, 2, "disarm keeps owed");
    if (mon_lists[14] != 2)
      fail($sformatf("monitor 14 emitted %0d lists, expected 2", mon_lists[14]));
    ring_write_expect(a_cfg(14), cfg_word(275, 8'h01, CND_EQ, 3, 0, 4, 3, 0), ST_OK);

    pass_bits_hold();
    comparators_every_lane();
    overrun_every_monitor();
  endtask

  // Every monitor watches group 280 with a full mask. In round k object k
  // fails (round 0: never updated since arming) at the edge where the other
  // seven pass, each object on port (object + k) mod 8, and nothing is
  // updated after it. A pass bit that does not hold, or a lane that counts
  // for an object it does not carry, fires a monitor.
  task pass_bits_hold();
    int g;
    int fires [MON_MAX];
    g = 280;
    for (int m = 0; m < monitors; m++)
      if (mon_armed[m])
        mon_disarm(m);
    wait_all_idle();
    for (int m = 0; m < monitors; m++) begin
      mon_config(m, g, 8'hFF, CND_EQ, 5, m % 2, m % 16, 0);
      mon_arm(m);
      fires[m] = mon_fires[m];
    end

    for (int k = 0; k < 8; k++) begin
      tick();
      for (int j = 0; j < 8; j++)
        if (j != k)
          push_req((j + k) % PORTS, 8*g + j, OP_SET, 5, cyc + 2);
        else if (k != 0)
          push_req((j + k) % PORTS, 8*g + j, OP_SET, 6, cyc + 2);
      wait_ports_idle();
      tick(6);
      for (int m = 0; m < monitors; m++)
        expect_fires(m, fires[m], $sformatf("object %0d of group %0d failing", k, g));
    end
    for (int m = 0; m < monitors; m++)
      ring_read_expect(a_status(m), 64'h407F);

    // the last object passes and every monitor fires at one edge
    core_op(0, 8*g + 7, OP_SET, 5);
    wait_all_idle();
    for (int m = 0; m < monitors; m++)
      expect_fires(m, fires[m] + 1, "group 280 complete");
  endtask

  // Values that must not fire, sent on every lane to every monitor: equal to
  // the target under not equal (all zeros, all ones), the target itself
  // under below, and the target with one bit cleared under at least. A
  // stuck or inverted bit of a comparator fires its monitor.
  task comparators_every_lane();
    int g;
    int cond   [4] = '{CND_NE, CND_NE, CND_LT, CND_GE};
    int target [4] = '{16'h0000, 16'hFFFF, 16'h7FFF, 16'h7FFF};
    int fires  [MON_MAX];
    int value;
    g = 281;
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < monitors; m++)
        if (mon_armed[m])
          mon_disarm(m);
      wait_all_idle();
      for (int m = 0; m < monitors; m++) begin
        mon_config(m, g, 8'h01, cond[c], target[c], m % 2, m % 16, 0);
        mon_arm(m);
        fires[m] = mon_fires[m];
      end
      tick();
      for (int b = 0; b < ((cond[c] == CND_GE) ? 15 : 1); b++)
        for (int p = 0; p < PORTS; p++) begin
          value = (cond[c] == CND_GE) ? target[c] ^ (1 << b) : target[c];
          push_req(p, 8*g, OP_SET, value);
        end
      wait_ports_idle();
      tick(6);
      for (int m = 0; m < monitors; m++)
        expect_fires(m, fires[m], $sformatf("condition %0d, target %04h", cond[c], target[c]));
    end
  endtask

  function bit overrun_pending(int m, int top);
    return (m == top) ? mon_owed[m] < 15 : !mon_overrun[m];
  endfunction

  function bit overrun_others_pending(int top);
    for (int m = 0; m < monitors; m++)
      if (m != top && overrun_pending(m, top))
        return 1'b1;
    return 1'b0;
  endfunction

  // Every monitor but the last (top) watches object 0 of group 282 and top
  // watches object 1, all with their emitters held. Top stops at 15 owed
  // fires, takes a clear-overrun write while it has no overrun, and then
  // overruns too. Each monitor is then read before and after its own
  // clear-overrun write, so every monitor has seen a clear written to
  // another one while its overrun was set.
  task overrun_every_monitor();
    int        g;
    int        top;
    int        rounds;
    bit [63:0] d;
    g   = 282;
    top = monitors - 1;
    for (int m = 0; m < monitors; m++)
      if (mon_armed[m])
        mon_disarm(m);
    wait_all_idle();
    core_op(0, 8*g, OP_SET, 0);
    core_op(1, 8*g + 1, OP_SET, 0);
    for (int m = 0; m < monitors; m++)
      mon_config(m, g, (m == top) ? 8'h02 : 8'h01, CND_GE, 1, m % 2, m % 16, 0, 1);
    pay_mode[0] = 2;
    pay_mode[1] = 2;

`ifdef CACIQUE_FINAL
    // re-arm with stride 1, so each add fires again without a ring write
    for (int m = 0; m < monitors; m++)
      mon_arm(m, 1'b1);
`endif
    rounds = 0;
    while (overrun_others_pending(top) || overrun_pending(top, top)) begin
`ifndef CACIQUE_FINAL
      for (int m = 0; m < monitors; m++)
        if (overrun_pending(m, top))
          mon_arm(m);
`endif
      if (overrun_others_pending(top))
        core_op(rounds % PORTS, 8*g, OP_ADD, 1);
      if (overrun_pending(top, top))
        core_op((rounds + 1) % PORTS, 8*g + 1, OP_ADD, 1);
      rounds++;
      if (rounds > 40) begin
        fail("bench: monitors not driven to overrun in 40 rounds");
        return;
      end
    end
    if (mon_overrun[top])
      fail("bench: the last monitor overran before its clear-overrun write");

    // clear overrun with none set, then the last monitor's own overrun
    ring_write_expect(a_ctrl(top), FINAL ? 64'h7 : 64'h5, ST_OK);
    core_op(rounds % PORTS, 8*g + 1, OP_ADD, 1);
    for (int m = 0; m < monitors; m++)
      if (!mon_overrun[m])
        fail($sformatf("bench: monitor %0d not in overrun after %0d rounds", m, rounds));

    // one clear-overrun write for each monitor, in monitor order
    for (int m = 0; m < monitors; m++) begin
      ring_read(a_status(m), d);
      if (!d[12])
        fail($sformatf("monitor %0d overrun clear before its own MON_CTRL write, after clears of other monitors (specification 6.3, 8.2)", m));
      ring_write_expect(a_ctrl(m), 64'h4, ST_OK);
      ring_read(a_status(m), d);
      if (d[12])
        fail($sformatf("monitor %0d overrun still set after its clear-overrun write (specification 8.2)", m));
    end
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    check_lists();
  endtask

  // ==========================================================================
  // emitters: list wrap, lengths, back-pressure and round-robin order
  // ==========================================================================
  task test_emitters();
    int mons [8]  = '{0, 1, 2, 3, 4, 5, 6, 7};
    int em   [8]  = '{0, 1, 0, 1, 0, 1, 0, 1};
    int base [8]  = '{248, 250, 100, 50, 0, 128, 255, 52};
    int lenf [8]  = '{15, 15, 7, 7, 0, 0, 15, 3};
    int order0 [4] = '{0, 2, 4, 6};
    int order1 [4] = '{1, 3, 5, 7};
    int x;
    int value;
    bit [63:0] d;
    start_block();
    if (monitors < 8) begin
      fail("bench: the emitter test needs 8 monitors");
      return;
    end
    pay_fill(0, 240, 32);
    pay_fill(0, 100, 8);
    pay_fill(1, 250, 16);
    pay_fill(1, 50, 8);
    pay_fill(1, 128, 1);

    x     = 8*290;
    value = 77;
    for (int i = 0; i < 8; i++)
      mon_config(mons[i], 290, 8'h01, CND_EQ, value, em[i], base[i], lenf[i]);

    // every monitor at one edge, ready high
    for (int i = 0; i < 8; i++)
      mon_arm(mons[i]);
    core_op(0, x, OP_SET, value);
    wait_all_idle();
    for (int i = 0; i < 4; i++) begin
      if (em_take_order[0][i] != order0[i] || em_take_order[1][i] != order1[i])
        fail("bench: first round-robin round after reset differs from monitor order");
    end

    // fires pile up while pay_ready is low for a long time
    pay_mode[0] = 2;
    pay_mode[1] = 2;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++)
        if (((r * 5 + i * 3) % 4) != 0)
          mon_arm(mons[i]);
      core_op(r, x, OP_SET, value);
    end
    tick(400);
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    check_lists();

    // fires arrive while lists are being sent, pay_ready random
    pay_mode[0] = 1;
    pay_mode[1] = 1;
    pay_pct     = 50;
    for (int i = 0; i < 8; i++)
      mon_arm(mons[i]);
    core_op(1, x, OP_SET, value);
    for (int r = 0; r < 2; r++) begin
      mon_arm(mons[r]);
      mon_arm(mons[6 - r]);
      mon_arm(mons[7 - r]);
      core_op(2 + r, x, OP_SET, value);
    end
    wait_all_idle();
    check_lists();

    // ring access to a payload SRAM during emission
    pay_pct = 30;
    mon_arm(0);
    mon_arm(6);
    mon_arm(1);
    core_op(4, x, OP_SET, value);
    ring_read(a_pay(0, 100), d);
    mon_status(0);
    pay_write(0, 5, pay_value(0, 5));
    ring_read(a_pay(1, 0), d);
    pay_write(0, 250, pay_value(0, 250));
    wait_all_idle();
    pay_mode[0] = 0;
    pay_mode[1] = 0;

    // a list ends with the output buffer full: the next fire is taken only
    // with a free slot, so a later fire ahead in round-robin order goes first
    mon_config(2, 292, 8'h01, CND_EQ, 5, 0, 100, 2);
    mon_config(6, 293, 8'h01, CND_EQ, 5, 0, 0, 3);
    mon_config(4, 291, 8'h01, CND_EQ, 5, 0, 8, 1);
    mon_arm(2);
    mon_arm(6);
    mon_arm(4);
    pay_mode[0] = 2;
    tick();
    push_req(0, 8*292, OP_SET, 5, cyc + 2);
    push_req(1, 8*293, OP_SET, 5, cyc + 3);
    tick(30);
    push_req(2, 8*291, OP_SET, 5);
    tick(30);
    pay_mode[0] = 0;
    wait_all_idle();
    if (em_take_order[0].size() < 3 || em_take_order[0][$-2] != 2 || em_take_order[0][$-1] != 4 ||
        em_take_order[0][$] != 6)
      fail("bench: take order after a full buffer is not monitors 2, 4, 6");

    for (int i = 0; i < 8; i++)
      if (mon_lists[mons[i]] != mon_fires[mons[i]])
        fail($sformatf("monitor %0d: %0d fires, %0d lists emitted", mons[i], mon_fires[mons[i]], mon_lists[mons[i]]));
    $display("NOTE emitter 0 took %0d lists, emitter 1 took %0d lists", em_take_order[0].size(), em_take_order[1].size());

    // every pair of neighbouring monitors on each emitter
    pay_fill(1, 10, 22);
    for (int m = 0; m < monitors; m++)
      if (mon_armed[m])
        mon_disarm(m);
    wait_all_idle();
    round_robin_pairs(1);
    round_robin_pairs(0);
  endtask

  // ==========================================================================
  // emitters: round-robin pairs
  // ==========================================================================
  int rr_port = 0;

  task rr_round(int first, int second);
    mon_arm(first);
    if (second >= 0)
      mon_arm(second);
    core_op(rr_port, 8*290, OP_SET, 77);
    rr_port = (rr_port + 1) % PORTS;
    wait_all_idle();
  endtask

  // All monitors sit on one emitter with one-entry lists of their own, so a
  // wrong take shows in the payload. Pairs {x-1, x} at or below the monitor
  // taken last take the wrap-around path of the round robin, and pairs above
  // it the direct path; together they reach every bit of both prefixes.
  task round_robin_pairs(int e);
    for (int m = 0; m < monitors; m++)
      mon_config(m, 290, 8'h01, CND_EQ, 77, e, e ? (250 + m) % ENTRIES : (240 + m) % ENTRIES, 0);

    // wrap-around: descending pairs, each below the last taken
    rr_round(monitors - 1, -1);
    for (int x = monitors - 1; x >= 1; x--)
      rr_round(x - 1, x);

    // direct: ascending pairs above the last taken, odd then even
    for (int x = 3; x < monitors; x += 2)
      rr_round(x - 1, x);
    rr_round(0, -1);
    for (int x = 2; x < monitors; x += 2)
      rr_round(x - 1, x);
    $display("NOTE emitter %0d round-robin pairs done, %0d lists taken", e, em_take_order[e].size());
  endtask

  // ==========================================================================
  // ring: registers, forwarding, malformed runs
  // ==========================================================================
  task ring_quiet(int n, string what);
    repeat (n) @(posedge clk_ring);
    #0.01;
    if (out_rcyc.size() != 0)
      fail($sformatf("ring: %s: %0d bytes came out, expected none (specification 8.1)", what, out_rcyc.size()));
  endtask

  task ring_forward_check(int hop, bit done);
    int edge_last;
    frame_bytes($urandom_range(1), $urandom_range(16'hFFFF), {$urandom, $urandom}, hop);
    tx[0] = {1'b1, done, 6'(hop)};
    tx[12] = 8'($urandom);
    ring_clear();
    ring_send(edge_last);
    ring_idle(20);
    if (out_rcyc.size() != 13) begin
      fail($sformatf("ring: frame with hop %0d done %0d: %0d bytes forwarded, expected 13", hop, done, out_rcyc.size()));
      return;
    end
    for (int i = 0; i < 13; i++) begin
      if (out_rcyc[i] != in_rcyc[i] + 1)
        fail($sformatf("ring: byte %0d forwarded %0d cycles after it arrived, expected 1 (specification 8.1)",
                       i, out_rcyc[i] - in_rcyc[i]));
      if (run_bytes[i] != ((i == 0 && !done) ? tx[0] - 1 : tx[i]))
        fail($sformatf("ring: forwarded byte %0d is %02h, expected %02h (hop %0d, done %0d)", i, run_bytes[i],
                       (i == 0 && !done) ? tx[0] - 1 : tx[i], hop, done));
    end
  endtask

  // Runs of 1 to 16 bytes, one idle cycle apart, for other nodes: a run
  // without the start flag is dropped whole, and a frame is forwarded up to
  // its thirteenth byte. The specification sets no rule for a shorter run
  // with the start flag, so its bytes are not judged.
  task ring_run_lengths();
    int       judge [$];
    bit [7:0] want  [$];
    bit [7:0] out_at [int];
    bit       sent_at [int];
    bit [7:0] b;
    int       r;
    ring_clear();
    for (int len = 1; len <= 16; len++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < len; i++) begin
          b = 8'($urandom);
          if (i == 0) begin
            case (kind)
              0:       b = {2'b10, 6'($urandom_range(1, 63))};
              1:       b = {2'b11, 6'($urandom_range(63))};
              default: b[7] = 1'b0;
            endcase
          end
          @(negedge clk_ring);
          pin_ring_in_valid = 1'b1;
          pin_ring_in_data  = b;
          if (kind == 2 || i >= 13)
            judge.push_back(0);
          else
            judge.push_back((len >= 13) ? 1 : 2);
          want.push_back((i == 0 && kind == 0) ? b - 8'd1 : b);
        end
        @(negedge clk_ring);
        pin_ring_in_valid = 1'b0;
        pin_ring_in_data  = 8'h00;
      end
    end
    ring_idle(4);

    if (in_rcyc.size() != judge.size()) begin
      fail($sformatf("bench: %0d ring bytes seen, %0d sent", in_rcyc.size(), judge.size()));
      return;
    end
    foreach (out_rcyc[i])
      out_at[out_rcyc[i]] = run_bytes[i];
    foreach (in_rcyc[j]) begin
      r = in_rcyc[j] + 1;
      sent_at[r] = 1'b1;
      if (judge[j] == 1 && !out_at.exists(r))
        fail($sformatf("ring: byte %0d of a run (%02h) was not forwarded one cycle later (specification 8.1)",
                       j, want[j]));
      else if (judge[j] == 1 && out_at[r] != want[j])
        fail($sformatf("ring: forwarded byte %02h, expected %02h (specification 8.1)", out_at[r], want[j]));
      else if (judge[j] == 0 && out_at.exists(r))
        fail($sformatf("ring: byte %02h came out one cycle after a byte that must be dropped (specification 8.1)",
                       out_at[r]));
    end
    foreach (out_rcyc[i])
      if (!sent_at.exists(out_rcyc[i]))
        fail($sformatf("ring: byte %02h came out at ring edge %0d with no byte in before it", run_bytes[i], out_rcyc[i]));
  endtask

  // addressed runs of 1 to 12 bytes, one idle cycle apart, then a whole frame
  task ring_short_runs_then_frame();
    bit [63:0] id;
    bit [63:0] d;
    frame_bytes(1'b1, a_ctrl(3), 64'h1, 0);
    ring_clear();
    for (int len = 1; len <= 12; len++) begin
      for (int i = 0; i < len; i++) begin
        @(negedge clk_ring);
        pin_ring_in_valid = 1'b1;
        pin_ring_in_data  = tx[i];
      end
      @(negedge clk_ring);
      pin_ring_in_valid = 1'b0;
      pin_ring_in_data  = 8'h00;
    end
    frame_bytes(1'b0, 0, 64'd0, 0);
    foreach (tx[i]) begin
      @(negedge clk_ring);
      pin_ring_in_valid = 1'b1;
      pin_ring_in_data  = tx[i];
    end
    ring_idle(100);

    id = {BLOCK_MAGIC, 23'd0, FINAL, 8'(monitors)};
    if (run_len.size() != 1 || run_len[0] != 13) begin
      fail($sformatf("ring: short runs and a frame gave %0d answers (first of %0d bytes), expected one of 13",
                     run_len.size(), run_len.size() ? run_len[0] : 0));
      return;
    end
    for (int i = 0; i < 8; i++)
      d[63-8*i -: 8] = run_bytes[4+i];
    if (run_bytes[0] != 8'hC0 || run_bytes[1] != 8'h00 || run_bytes[2] != 8'h00 || run_bytes[3] != 8'h00)
      fail($sformatf("ring: answer after short runs begins %02h %02h %02h %02h, expected C0 00 00 00",
                     run_bytes[0], run_bytes[1], run_bytes[2], run_bytes[3]));
    if (run_bytes[12] != ST_OK || d != id)
      fail($sformatf("ring: BLOCK_ID after short runs: status %0d data %016h, expected OK %016h",
                     run_bytes[12], d, id));
    if (trace)
      $display("TRACE RING write=0 addr=0 data=%0d status=%0d", d, run_bytes[12]);
  endtask

  task test_ring();
    bit [63:0] d;
    bit [63:0] w;
    int        edge_last;
    int        second_last;
    int        bad [$];
    int        entries [4] = '{0, 1, 128, 255};
    int        shorts  [3] = '{1, 4, 12};
    int        hops    [5] = '{1, 5, 63, 0, 7};
    bit        dones   [5] = '{0, 0, 0, 1, 1};
    start_block();

    // BLOCK_ID
    ring_read(0, d);
    ring_write_expect(0, 64'hFFFF_FFFF_FFFF_FFFF, ST_REFUSED);
    ring_read(0, d);

    // MON_CFG of every monitor, with every bit set once
    for (int m = 0; m < monitors; m++) begin
      w = {$urandom, $urandom};
      if (m == 0)
        w = '1;
      ring_write_expect(a_cfg(m), w, ST_OK);
    end
    for (int m = 0; m < monitors; m++)
      ring_read(a_cfg(m), d);
    ring_read(a_cfg(0), d);
    if (d != cfg_word(511, 255, 3, 65535, 1, 255, 15, FINAL ? 65535 : 0))
      fail($sformatf("MON_CFG written with all ones reads %016h, expected %016h (specification 8.2)", d,
                     cfg_word(511, 255, 3, 65535, 1, 255, 15, FINAL ? 65535 : 0)));

    // MON_CTRL and MON_STATUS
    for (int m = 0; m < monitors; m += 5) begin
      ring_write_expect(a_ctrl(m), {$urandom, $urandom} | 64'h4, ST_OK);
      ring_read(a_ctrl(m), d);
      if (d[63:2] != 62'd0 || (!FINAL && d[1]))
        fail($sformatf("MON_CTRL reads %016h (specification 8.2)", d));
      ring_read(a_status(m), d);
      ring_write_expect(a_status(m), '1, ST_REFUSED);
      ring_read(a_status(m), d);
      ring_write_expect(a_ctrl(m), 64'h0, ST_OK);
      ring_read(a_ctrl(m), d);
    end
    ring_write_expect(a_cfg(1), cfg_word(3, 8'h10, CND_GE, 16'hBEEF, 1, 7, 2, 16'h1234), ST_OK);
    ring_read(a_cfg(1), d);

    // payload entries
    for (int e = 0; e < 2; e++)
      foreach (entries[i]) begin
        pay_write(e, entries[i], {$urandom, $urandom});
        ring_read(a_pay(e, entries[i]), d);
      end
    ring_read(a_pay(0, 0), d);

    // addresses without a register
    bad = '{16'h0001, 16'h00FF, 16'h0103, 16'h0200, 16'h0FFF, 16'h1200, 16'h2000, 16'h8000, 16'hFFFF};
    bad.push_back(16'h0103 + 4*(monitors - 1));
    if (monitors < 64) begin
      bad.push_back(16'h0100 + 4*monitors);
      bad.push_back(16'h0101 + 4*monitors);
      bad.push_back(16'h0102 + 4*monitors);
      bad.push_back(16'h01FC);
    end
    foreach (bad[i]) begin
      ring_read(bad[i], d);
      ring_write_expect(bad[i], {$urandom, $urandom}, ST_NO_REGISTER);
    end

    // frames for other nodes, done frames
    foreach (hops[i])
      ring_forward_check(hops[i], dones[i]);

    // runs without the start flag
    frame_bytes(1'b1, a_ctrl(2), 64'h1, 0);
    tx[0] = 8'h00;
    ring_clear();
    ring_send(edge_last);
    ring_idle(1);
    ring_quiet(80, "run without start flag, hop 0");
    frame_bytes(1'b0, 0, 64'h0, 3);
    tx[0] = 8'h43;
    ring_clear();
    ring_send(edge_last);
    ring_idle(1);
    ring_quiet(80, "done run without start flag");
    ring_read(a_ctrl(2), d);

    // short runs addressed to the block
    foreach (shorts[k]) begin
      frame_bytes(1'b1, a_ctrl(3), 64'h1, 0);
      while (tx.size() > shorts[k])
        void'(tx.pop_back());
      ring_clear();
      ring_send(edge_last);
      ring_idle(1);
      ring_quiet(80, $sformatf("run of %0d bytes", shorts[k]));
    end
    ring_read(a_ctrl(3), d);

    // runs of every length, one idle cycle apart
    ring_run_lengths();
    ring_short_runs_then_frame();
    ring_read(a_ctrl(3), d);

    // long runs: bytes after the thirteenth are dropped
    for (int extra = 1; extra <= 2; extra++) begin
      w = cfg_word(9 + extra, 8'h22, CND_LT, 16'h0042, 0, 30, 1, 0);
      frame_bytes(1'b1, a_cfg(4), w, 0);
      tx.push_back(8'h80);
      if (extra == 2)
        tx.push_back(8'h01);
      ring_clear();
      ring_send(edge_last);
      ring_idle(100);
      if (run_len.size() != 1 || run_len[0] != 13)
        fail($sformatf("ring: a run of %0d bytes gave %0d answers (first of %0d bytes), expected one of 13",
                       13 + extra, run_len.size(), run_len.size() ? run_len[0] : 0));
      else begin
        if (run_bytes[12] != ST_OK)
          fail($sformatf("ring: long run answered with status %0d", run_bytes[12]));
        reg_apply(a_cfg(4), w);
        if (trace)
          $display("TRACE RING write=1 addr=%0d data=%0d status=%0d", a_cfg(4), w, run_bytes[12]);
      end
      ring_read(a_cfg(4), d);
    end

    // a frame that arrives while the block holds one is dropped
    frame_bytes(1'b0, 0, 64'h0, 0);
    ring_clear();
    ring_send(edge_last);
    @(negedge clk_ring);
    pin_ring_in_valid = 1'b0;
    frame_bytes(1'b1, a_ctrl(5), 64'h1, 0);
    ring_send(second_last);
    ring_idle(100);
    if (run_len.size() != 1 || run_len[0] != 13)
      fail($sformatf("ring: two frames back to back gave %0d answers, expected one", run_len.size()));
    else if (run_start[0] + 12 < second_last) begin
      $display("NOTE second frame outlived the hold; its effect is not judged");
      alt_val[a_ctrl(5)] = 64'h1;
    end
    ring_read(a_ctrl(5), d);
    ring_read(0, d);
  endtask

  // ==========================================================================
  // core_reset: core reset alone in mid-traffic
  // ==========================================================================
  function bit requests_granted();
    for (int p = 0; p < PORTS; p++)
      if (stim[p].size() != 0 || inbuf[p].size() != 0 || pin_req_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // Entered and left with rst_core_n low and the ring reset released, where
  // the synchronizers and the pins agree, so scan_mode switches without a
  // glitch. scan_en stays low, so the clock gates work as in operation.
  task scan_mode_resets();
    int        st;
    bit [63:0] d;
    int        edge_last;
    int        reset_edge;
    int        n;
    pin_scan_mode = 1'b1;

    // core reset pin low: every frame answered CORE_RESET
    ring_idle(4);
    ring_frame(1'b0, 0, 64'd0, st, d);
    if (st != ST_CORE_RESET)
      fail($sformatf("BLOCK_ID read in scan mode with rst_core_n low: status %s, expected CORE_RESET (specification 9.1, 9.3)",
                     st_name(st)));
    ring_frame(1'b1, a_pay(1, 101), ~pay_mem[1][101], st, d);
    if (st != ST_CORE_RESET)
      fail($sformatf("payload write in scan mode with rst_core_n low: status %s, expected CORE_RESET (specification 9.1, 9.3)",
                     st_name(st)));

    // ring reset pin low: a held frame is dropped without status
    frame_bytes(1'b0, 0, 64'd0, 0);
    ring_clear();
    ring_send(edge_last);
    pin_ring_in_valid = 1'b0;
    pin_ring_in_data  = 8'h00;
    #(0.3 + 0.001 * $urandom_range(int'(ring_period * 600.0)));
    ring_reset_assert();
    reset_edge = rcyc;
    repeat ($urandom_range(2, 4)) @(posedge clk_ring);
    #(0.3 + 0.001 * $urandom_range(int'(ring_period * 400.0)));
    pin_rst_ring_n = 1'b1;
    ring_idle(40);
    if (trace)
      $display("TRACE RING write=0 addr=0 data=0 status=-1");
    foreach (out_rcyc[i])
      if (out_rcyc[i] > reset_edge) begin
        fail($sformatf("ring: %0d bytes came out after rst_ring_n fell in scan mode with a frame held (specification 9.2, 9.3)",
                       out_rcyc.size()));
        break;
      end
    ring_frame(1'b0, 0, 64'd0, st, d);
    if (st != ST_CORE_RESET)
      fail($sformatf("BLOCK_ID read in scan mode after the ring reset: status %s, expected CORE_RESET", st_name(st)));

    // core reset pin high: the core runs and the ring access is performed
    random_phase();
    pin_rst_core_n = 1'b1;
    n = 0;
    while (obs_req_ready != 8'hFF && n <= 73) begin
      tick();
      n++;
    end
    if (n > 73)
      fail("req_ready not high 73 clk_core edges after rst_core_n rose in scan mode (specification 9.1)");
    ring_idle(4);
    ring_frame(1'b0, 0, 64'd0, st, d);
    if (st != ST_OK || d != {BLOCK_MAGIC, 23'd0, FINAL, 8'(monitors)})
      fail($sformatf("BLOCK_ID read in scan mode with rst_core_n high: status %s data %016h (specification 9.3)",
                     st_name(st), d));

    // Bank reads and payload writes meet SRAM enables held off, which the
    // macro models assert. Each write carries the entry's own value, so the
    // entry is the same whether or not the macro takes it, and the read
    // responses stay held until the reset below drops them.
    for (int e = 0; e < 2; e++)
      if (pay_known[e][5])
        ring_write_expect(a_pay(e, 5), pay_mem[e][5], ST_OK);
    rsp_mode = 2;
    for (int p = 0; p < PORTS; p++)
      push_req(p, 16*(150 + p) + p, OP_READ, 0);
    n = 0;
    while (n < 40 && !requests_granted()) begin
      tick();
      n++;
    end
    if (n >= 40)
      fail("bank reads in scan mode not taken within 40 clk_core edges (specification 9.3)");
    tick(8);

    // the handshake outputs fall with the pin
    random_phase();
    core_reset_assert();
    tick(4);
    pin_scan_mode = 1'b0;
    ring_idle(4);
  endtask

  task core_reset_cycle(int hold, bit ring_checks);
    int        st;
    bit [63:0] d;
    bit [63:0] fresh;
    int        frame_st;

    // a payload write that may be in flight at the reset
    fresh = pay_value(0, 100);
    fork
      begin
        ring_frame(1'b1, a_pay(0, 100), fresh, frame_st, d);
      end
      begin
        tick($urandom_range(60, 300));
        random_phase();
        core_reset_assert();
        gen_on = 1'b0;
        flush_stimulus();
      end
    join
    $display("NOTE payload write across the core reset answered %s", st_name(frame_st));
    if (frame_st == ST_OK)
      reg_apply(a_pay(0, 100), fresh);
    else if (frame_st == ST_CORE_RESET)
      alt_val[a_pay(0, 100)] = fresh;
    else
      fail($sformatf("payload write across the core reset: status %s, expected OK or CORE_RESET (specification 9.1)",
                     st_name(frame_st)));

    // the ring node answers CORE_RESET and performs nothing
    if (ring_checks) begin
      ring_idle(6);
      ring_frame(1'b0, 0, 64'd0, st, d);
      if (st != ST_CORE_RESET)
        fail($sformatf("BLOCK_ID read during core reset: status %s, expected CORE_RESET (specification 9.1)", st_name(st)));
      ring_frame(1'b1, a_pay(1, 101), ~pay_mem[1][101], st, d);
      if (st != ST_CORE_RESET)
        fail($sformatf("payload write during core reset: status %s, expected CORE_RESET (specification 9.1)", st_name(st)));
      ring_frame(1'b1, a_cfg(0), cfg_word(256, 8'h01, CND_EQ, 1, 0, 0, 0, 0), st, d);
      if (st != ST_CORE_RESET)
        fail($sformatf("MON_CFG write during core reset: status %s, expected CORE_RESET (specification 9.1)", st_name(st)));
      scan_mode_resets();
    end
    else begin
      tick(hold);
    end

    // release; every port presents a request from the first edge
    for (int s = 0; s < OBJECTS / PORTS; s++)
      for (int p = 0; p < PORTS; p++)
        push_req(p, PORTS*s + p, OP_READ, 0);
    rsp_mode = 0;
    random_phase();
    for (int p = 0; p < PORTS; p++)
      first_acc[p] = -1;
    core_reset_release();
    wait_ready();
    tick(2);
    for (int p = 0; p < PORTS; p++)
      if (first_acc[p] != ready_cyc)
        fail($sformatf("port %0d first request after the core reset taken at edge %0d, req_ready first high at edge %0d (specification 9.1)",
                       p, first_acc[p], ready_cyc));
    $display("NOTE core reset released: req_ready high at edge %0d after rst_core_n rose", sweep_seen);
    wait_ports_idle();
  endtask

  task test_core_reset();
    bit [63:0] d;
    int        nm;
    start_block();
    pay_fill(0, 0, 16);
    pay_fill(1, 0, 16);
    pay_write(0, 100, pay_value(0, 100));
    pay_write(1, 101, pay_value(1, 101));
    nm = (monitors < 8) ? monitors : 8;
    for (int m = 0; m < nm; m++) begin
      mon_config(m, 256 + m, 8'h01, CND_NE, 0, m % 2, m, 7);
      mon_arm(m);
    end

    // every object non-zero
    tick();
    for (int s = 0; s < OBJECTS / PORTS; s++)
      for (int p = 0; p < PORTS; p++)
        push_req(p, PORTS*s + p, OP_SET, ((PORTS*s + p) * 7 + 1) & 16'hFFFF);
    wait_ports_idle();
    for (int m = 0; m < nm; m++)
      mon_arm(m);

    // traffic with back-pressure and busy emitters
    gen_lo       = 0;
    gen_hi       = 4095;
    gen_groups.delete();
    for (int m = 0; m < nm; m++)
      gen_groups.push_back(256 + m);
    gen_hot_pct  = 30;
    gen_idle_pct = 5;
    rsp_mode     = 1;
    rsp_pct      = 70;
    pay_mode[0]  = 1;
    pay_mode[1]  = 1;
    pay_pct      = 60;
    gen_on       = 1'b1;
    tick(200);
    core_reset_cycle(0, 1'b1);
    pay_mode[0] = 0;
    pay_mode[1] = 0;

    // configuration cleared, payload SRAMs kept
    for (int m = 0; m < nm; m++) begin
      ring_read(a_cfg(m), d);
      ring_read(a_ctrl(m), d);
      ring_read(a_status(m), d);
    end
    ring_read(a_cfg(monitors - 1), d);
    ring_read(a_pay(0, 100), d);
    ring_read(a_pay(1, 101), d);
    for (int i = 0; i < 16; i += 5) begin
      ring_read(a_pay(0, i), d);
      ring_read(a_pay(1, i), d);
    end

    // a second, short reset in mid-traffic with firing monitors
    for (int m = 0; m < nm; m++) begin
      mon_config(m, 256 + m, 8'h01, CND_NE, 0, m % 2, m, 7);
      mon_arm(m);
    end
    rsp_mode    = 1;
    pay_mode[0] = 1;
    pay_mode[1] = 1;
    gen_on      = 1'b1;
    tick(150);
    core_reset_cycle(20 + $urandom_range(30), 1'b0);
    ring_read(a_status(0), d);
    ring_read(a_pay(0, 100), d);

    core_reset_pulses();
  endtask

  function bit clear_of_clock_edges(real t);
    real half;
    real phase;
    half  = core_period / 2.0;
    phase = t - half * $floor(t / half);
    return clear_of_ring_edges(t) && phase > 0.03 && phase < half - 0.03;
  endfunction

  // a core reset pulse with both of its edges clear of every clock edge
  task core_reset_pulse(real width);
    real d;
    real w;
    for (int tries = 0; tries < 1000; tries++) begin
      d = 0.05 + 0.001 * $urandom_range(int'(ring_period * 1000.0) - 100);
      w = width + 0.001 * $urandom_range(300);
      if (clear_of_clock_edges($realtime + d) && clear_of_clock_edges($realtime + d + w))
        break;
    end
    #(d);
    core_reset_assert();
    #(w - 0.005);
    core_reset_release();
  endtask

  // A payload write with a core reset pulse placed from three ring cycles
  // before its last byte to six after, which covers the capture, the
  // handshake with the core, the acknowledge crossing and the answer. Most
  // pulses are shorter than one clk_ring cycle. The answer must be OK or
  // CORE_RESET, never missing, and the read-back frame that follows OK.
  task core_reset_pulses();
    bit [63:0] fresh;
    bit [63:0] d;
    int        st;
    int        offset;
    real       width;
    int        answered [int];
    for (int i = 0; i < 20; i++) begin
      offset = i / 2 - 3;
      if (i % 5 == 4)
        width = 10.5 + 0.001 * $urandom_range(20000);
      else
        width = 0.1 + 0.001 * $urandom_range(int'(ring_period * 1000.0) - 500);
      fresh = pay_value(0, 100);
      @(posedge clk_ring);
      #0.01;
      fork
        ring_frame(1'b1, a_pay(0, 100), fresh, st, d);
        begin
          repeat (13 + offset) @(posedge clk_ring);
          core_reset_pulse(width);
          wait_ready();
        end
      join
      if (st == ST_OK)
        reg_apply(a_pay(0, 100), fresh);
      else if (st == ST_CORE_RESET)
        alt_val[a_pay(0, 100)] = fresh;
      else
        fail($sformatf("payload write with a core reset pulse %0d ring cycles from its last byte: status %s, expected OK or CORE_RESET (specification 9.1)",
                       offset, st_name(st)));
      answered[st] = answered.exists(st) ? answered[st] + 1 : 1;
      ring_read(a_pay(0, 100), d);
      if (debug)
        $display("DEBUG pulse %0d: offset %0d width %0.3f ns, answer %s, write %s", i, offset, width, st_name(st),
                 (d == fresh) ? "performed" : "not performed");
    end
    $display("NOTE core reset pulses: %0d answered OK, %0d CORE_RESET", answered.exists(ST_OK) ? answered[ST_OK] : 0,
             answered.exists(ST_CORE_RESET) ? answered[ST_CORE_RESET] : 0);
  endtask

  // ==========================================================================
  // ring_reset: ring reset alone, with a frame held and one passing through
  // ==========================================================================
  task ring_release_random();
    real d;
    @(posedge clk_ring);
    d = 0.3 + 0.001 * $urandom_range(int'(ring_period * 400.0));
    #(d);
    pin_rst_ring_n = 1'b1;
  endtask

  task ring_reset_at_random_phase();
    real d;
    @(posedge clk_ring);
    d = 0.3 + 0.001 * $urandom_range(int'(ring_period * 900.0));
    #(d);
    ring_reset_assert();
  endtask

  task test_ring_reset();
    bit [63:0] d;
    bit [63:0] w;
    int        edge_last;
    int        reset_edge;
    int        cut;
    start_block();
    pay_fill(0, 0, 8);
    pay_fill(1, 0, 8);
    for (int m = 0; m < 4; m++)
      mon_config(m, 256 + m, 8'h01, CND_EQ, 5, m % 2, m, 3);
    mon_config(4, 260, 8'h01, CND_EQ, 5, 0, 0, 7);
    mon_arm(4);

    // core traffic runs through every ring reset
    gen_lo       = 0;
    gen_hi       = 2047;
    gen_groups.delete();
    gen_hot_pct  = 0;
    gen_idle_pct = 20;
    rsp_mode     = 1;
    rsp_pct      = 70;
    gen_on       = 1'b1;

    for (int it = 0; it < 3; it++) begin
      // a write held in the block is dropped without status
      w = cfg_word(256 + it, 8'h01, CND_EQ, 100 + it, it % 2, 8 + it, 3, 0);
      alt_val[a_cfg(it)] = w;
      frame_bytes(1'b1, a_cfg(it), w, 0);
      ring_clear();
      ring_send(edge_last);
      pin_ring_in_valid = 1'b0;
      pin_ring_in_data  = 8'h00;
      #(0.3 + 0.001 * $urandom_range(int'(ring_period * 700.0)));
      ring_reset_assert();
      reset_edge = rcyc;
      repeat ($urandom_range(2, 5)) @(posedge clk_ring);
      ring_release_random();
      ring_idle(80);
      if (trace)
        $display("TRACE RING write=1 addr=%0d data=%0d status=-1", a_cfg(it), w);
      foreach (out_rcyc[i])
        if (out_rcyc[i] > reset_edge)
          fail($sformatf("ring: %0d bytes came out after the ring reset dropped a held frame (specification 9.2)",
                         out_rcyc.size()));
      ring_read(a_cfg(it), d);
      ring_write_expect(a_cfg(it), w, ST_OK);
      ring_read(a_cfg(it), d);

      // a frame passing through, cut by the reset, its tail arriving after release
      frame_bytes(1'b1, a_cfg(it), {$urandom, $urandom}, 4);
      cut = $urandom_range(3, 8);
      ring_clear();
      for (int i = 0; i < 13; i++) begin
        @(negedge clk_ring);
        pin_ring_in_valid = 1'b1;
        pin_ring_in_data  = tx[i];
        if (i == cut) begin
          #(0.05 + 0.001 * $urandom_range(int'(ring_period * 900.0)));
          ring_reset_assert();
          reset_edge = rcyc;
        end
        if (i == cut + 2) begin
          #(0.05 + 0.001 * $urandom_range(int'(ring_period * 400.0)));
          pin_rst_ring_n = 1'b1;
        end
      end
      ring_idle(80);
      foreach (out_rcyc[i])
        if (out_rcyc[i] > reset_edge)
          fail($sformatf("ring: a forwarded frame continued after the ring reset (byte at ring edge %0d, reset at %0d, specification 9.2)",
                         out_rcyc[i], reset_edge));
      ring_read(a_ctrl(it), d);

      // a frame started in the first ring cycle after release is dropped whole
      ring_reset_at_random_phase();
      repeat (3) @(posedge clk_ring);
      #(0.2 + 0.001 * $urandom_range(int'(ring_period * 250.0)));
      pin_rst_ring_n = 1'b1;
      w = cfg_word(300, 8'h01, CND_NE, 1, 1, 1, 1, 0);
      frame_bytes(1'b1, a_cfg(it), w, 0);
      ring_clear();
      ring_send(edge_last);
      ring_idle(1);
      ring_quiet(80, "frame started in the first ring cycle after the ring reset");
      if (trace)
        $display("TRACE RING write=1 addr=%0d data=%0d status=-1", a_cfg(it), w);
      ring_read(a_cfg(it), d);
    end

    // core state and configuration kept: monitor 4 still armed
    gen_on = 1'b0;
    wait_ports_idle();
    rsp_mode = 0;
    ring_read(a_cfg(4), d);
    ring_read(a_status(4), d);
    core_op(0, 8*260, OP_SET, 5);
    expect_fires(4, 1, "monitor armed before the ring resets");
    for (int i = 0; i < 8; i++)
      ring_read(a_pay(i % 2, i), d);
  endtask

  // ==========================================================================
  // random: constrained-random mix with back-pressure
  // ==========================================================================
  function bit [63:0] random_cfg();
    int g;
    int mask;
    g    = gen_groups[$urandom_range(gen_groups.size() - 1)];
    mask = $urandom_range(255);
    if ($urandom_range(9) == 0)
      mask = 0;
    else if ($urandom_range(1))
      mask = 1 << $urandom_range(7);
    return cfg_word(g, mask, $urandom_range(3), $urandom_range(7), $urandom_range(1), $urandom_range(16),
                    $urandom_range(15), $urandom_range(16'hFFFF));
  endfunction

  task random_reader();
    bit [63:0] d;
    int        m;
    while (!reader_stop) begin
      m = $urandom_range(monitors - 1);
      case ($urandom_range(5))
        0, 1, 2: ring_read(a_status(m), d);
        3:       ring_read(a_cfg(m), d);
        4:       ring_read(a_pay($urandom_range(1), $urandom_range(31)), d);
        default: ring_read(a_ctrl(m), d);
      endcase
    end
  endtask

  task test_random();
    int        st;
    bit [63:0] d;
    int hot [6] = '{256, 257, 258, 259, 40, 41};
    start_block();
    pay_fill(0, 0, 32);
    pay_fill(1, 0, 32);
    gen_groups.delete();
    foreach (hot[i])
      gen_groups.push_back(hot[i]);
    for (int m = 0; m < monitors; m++)
      ring_write_expect(a_cfg(m), random_cfg(), ST_OK);

    gen_lo = 0;
    gen_hi = 4095;
    for (int phase = 0; phase < 4; phase++) begin
      // configuration with the traffic stopped
      for (int m = 0; m < monitors; m++) begin
        if (!mon_armed[m] && $urandom_range(3) == 0) begin
          ring_write(a_cfg(m), random_cfg(), st);
          if ($urandom_range(1))
            ring_read(a_cfg(m), d);
        end
        if ($urandom_range(1))
          ring_write_expect(a_ctrl(m), {61'd0, ($urandom_range(3) == 0), 1'b0, 1'b1}, ST_OK);
      end

      // traffic with back-pressure, ring reads alongside
      gen_hot_pct  = 40 + 10*phase;
      gen_idle_pct = $urandom_range(5, 30);
      rsp_mode     = 1;
      rsp_pct      = $urandom_range(40, 100);
      pay_mode[0]  = (phase == 2) ? 2 : 1;
      pay_mode[1]  = 1;
      pay_pct      = $urandom_range(30, 100);
      gen_on       = 1'b1;
      reader_stop  = 1'b0;
      fork
        random_reader();
        begin
          tick(1000);
          reader_stop = 1'b1;
        end
      join
      gen_on = 1'b0;
      wait_ports_idle();
      pay_mode[0] = 1;
    end
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    for (int m = 0; m < monitors; m++)
      mon_status(m);
  endtask

  // ==========================================================================
  // rearm: re-arm fields, and in the final revision re-arm itself
  // ==========================================================================
  task test_rearm();
    bit [63:0] d;
    start_block();
    pay_fill(0, 0, 16);
    pay_fill(1, 0, 16);

    // stride and re-arm fields
    ring_write_expect(a_cfg(0), cfg_word(256, 8'h01, CND_EQ, 1, 0, 0, 3, 16'h1234), ST_OK);
    ring_read(a_cfg(0), d);
    if (16'(d >> CFG_STRIDE) != (FINAL ? 16'h1234 : 16'h0000))
      fail($sformatf("MON_CFG stride reads %04h (specification 8.2)", 16'(d >> CFG_STRIDE)));
    ring_write_expect(a_ctrl(0), 64'h3, ST_OK);
    ring_read(a_ctrl(0), d);
    if (d[1] != FINAL)
      fail($sformatf("MON_CTRL re-arm bit reads %0d (specification 8.2)", d[1]));
    ring_write_expect(a_ctrl(0), 64'h0, ST_OK);

`ifndef CACIQUE_FINAL
    // base: the re-arm bit changes nothing, a fire disarms
    mon_config(0, 256, 8'h01, CND_GE, 10, 0, 0, 3, 16'h0004);
    ring_write_expect(a_ctrl(0), 64'h3, ST_OK);
    core_op(0, 2048, OP_SET, 10);
    core_op(1, 2048, OP_ADD, 4);
    core_op(2, 2048, OP_ADD, 4);
    expect_fires(0, 1, "base revision ignores re-arm");
    wait_all_idle();
    ring_read_expect(a_status(0), 64'h0001);
    ring_read_expect(a_cfg(0), cfg_word(256, 8'h01, CND_GE, 10, 0, 0, 3, 0));
`else
    // Stride 1 and 4 on counters that climb every cycle. Each port fire ends
    // the run in progress, and the next take may come up to three edges
    // later, so port grants are loose and pay_ready stays low until the
    // counters stop.
    mon_config(0, 256, 8'h01, CND_EQ, 1, 0, 0, 3, 1);
    mon_config(1, 257, 8'h01, CND_EQ, 4, 1, 0, 3, 4);
    ring_write_expect(a_ctrl(0), 64'h3, ST_OK);
    ring_write_expect(a_ctrl(1), 64'h3, ST_OK);
    set_loose(1'b1);
    pay_mode[0] = 2;
    pay_mode[1] = 2;
    tick();
    for (int i = 0; i < 40; i++) begin
      push_req(0, 8*256, OP_ADD, 1);
      push_req(1, 8*257, OP_ADD, 1);
    end
    wait_rereads();
    tick(20);
    set_loose(1'b0);
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    expect_fires(0, 40, "stride 1");
    expect_fires(1, 10, "stride 4");
    $display("NOTE stride 1: %0d lists, stride 4: %0d lists", mon_lists[0], mon_lists[1]);
    mon_status(0);
    mon_status(1);
    ring_read(a_cfg(0), d);
    ring_read(a_cfg(1), d);

    // an at-least barrier with stride 8 across 65535 to 0
    ring_write_expect(a_ctrl(2), 64'h0, ST_OK);
    mon_config(2, 258, 8'h01, CND_GE, 65528, 0, 4, 1, 8);
    core_op(0, 8*258, OP_SET, 65520);
    ring_write_expect(a_ctrl(2), 64'h3, ST_OK);
    tick();
    for (int i = 0; i < 24; i++)
      push_req(i % PORTS, 8*258, OP_ADD, 1, cyc + 2 + 2*i);
    wait_all_idle();
    expect_fires(2, 3, "barrier across the wrap");
    ring_read(a_cfg(2), d);
    mon_status(2);

    disarm_all();
    rearm_strides_ahead();
    rearm_barrier_ahead();
    rearm_condition_rule();
    rearm_arbitration();
    reread_not_seen_by_others();
    reread_pending_bit();
    reread_fairness();
    rearm_rule_every_monitor();
    reread_every_bank();
    reread_next_run();
    reread_drop_on_fire();
    reread_control_write();
    reread_meets_ring_accesses();
    zero_mask_take();
`endif
  endtask

  // ==========================================================================
  // rearm: re-reads of the final revision
  // ==========================================================================
  task disarm_all();
    for (int m = 0; m < monitors; m++)
      if (mon_armed[m] || mon_rearm[m])
        mon_disarm(m);
    wait_all_idle();
  endtask

  // ports and re-reads settled; the emitters may be held
  task wait_rereads(int limit = 20000);
    int n;
    n = 0;
    while (!ports_idle()) begin
      tick();
      n++;
      if (n > limit) begin
        fail("requests or re-reads did not finish");
        return;
      end
    end
  endtask

  task set_loose(bit on);
    timing_loose = on;
    if (trace)
      $display("TRACE TIMING cycle=%0d loose=%0d", cyc, on);
  endtask

  function void expect_lists(int m, int n, string what);
    if (mon_lists[m] != n)
      fail($sformatf("%s: monitor %0d emitted %0d lists, expected %0d (specification 6.6)", what, m, mon_lists[m], n));
  endfunction

  task expect_reread_bit(int m, bit value, string what);
    bit [63:0] d;
    ring_read(a_status(m), d);
    if (d[15] != value)
      fail($sformatf("%s: MON_STATUS %016h of monitor %0d, re-read bit 15 expected %0d (specification 6.6, 8.2)",
                     what, d, m, value));
  endtask

  // A counter already k strides past the target: the port update fires, then
  // one fire after each re-read. Uncontended, each re-read value is applied
  // six edges after the fire, which the payload edges check.
  task rearm_strides_ahead();
    int x;
    int fires;
    int lists;
    x = 8*300;

    // k = 1: the counter jumps two strides, the second fire comes from the re-read
    mon_config(3, 300, 8'h01, CND_GE, 4, 0, 0, 0, 4);
    mon_arm(3, 1'b1);
    core_op(0, x, OP_ADD, 8);
    wait_all_idle();
    expect_fires(3, 2, "counter one stride past the new target");
    expect_lists(3, 2, "counter one stride past the new target");
    ring_read_expect(a_cfg(3), cfg_word(300, 8'h01, CND_GE, 12, 0, 0, 0, 4));
    expect_reread_bit(3, 1'b0, "re-reads done");

    // k = 5
    mon_disarm(3);
    mon_config(3, 300, 8'h01, CND_GE, 10, 0, 0, 0, 3);
    mon_arm(3, 1'b1);
    core_op(1, x, OP_SET, 10 + 5*3);
    wait_all_idle();
    expect_fires(3, 2 + 6, "counter five strides past");
    expect_lists(3, 2 + 6, "counter five strides past");
    ring_read_expect(a_cfg(3), cfg_word(300, 8'h01, CND_GE, 28, 0, 0, 0, 3));

    // k = 20 with the emitter held: owed saturates and three fires are lost
    mon_disarm(3);
    mon_config(3, 300, 8'h01, CND_GE, 100, 1, 0, 0, 1);
    mon_arm(3, 1'b1);
    fires = mon_fires[3];
    lists = mon_lists[3];
    pay_mode[1] = 2;
    core_op(2, x, OP_SET, 120);
    wait_rereads();
    tick(50);
    expect_fires(3, fires + 21, "counter twenty strides past");
    ring_read_expect(a_status(3), 64'h7F00);
    pay_mode[1] = 0;
    wait_all_idle();
    expect_lists(3, lists + 18, "counter twenty strides past, owed saturated");
    ring_write_expect(a_ctrl(3), 64'h4, ST_OK);
    ring_read_expect(a_status(3), 64'h0000);
    ring_read_expect(a_cfg(3), cfg_word(300, 8'h01, CND_GE, 121, 1, 0, 0, 1));
  endtask

  // The barrier of two objects whose engine runs one step ahead. Ahead first
  // in object order, the re-read of the first object completes it six edges
  // after the fire. Ahead last, the fire edge depends on the spacing of the
  // re-reads, so emitter 1 is held with a list in its buffer.
  task rearm_barrier_ahead();
    int ahead;
    int other;
    int fires;
    int lists;
    ahead = 8*301;
    other = 8*301 + 5;
    mon_config(4, 301, 8'h21, CND_GE, 1, 0, 4, 1, 1);
    mon_arm(4, 1'b1);
    core_op(0, ahead, OP_ADD, 1);
    core_op(0, ahead, OP_ADD, 1);
    push_req(1, other, OP_ADD, 1);
    push_req(1, other, OP_ADD, 1);
    wait_all_idle();
    expect_fires(4, 2, "engine one step ahead, first object");
    expect_lists(4, 2, "engine one step ahead, first object");
    ring_read_expect(a_cfg(4), cfg_word(301, 8'h21, CND_GE, 3, 0, 4, 1, 1));

    mon_disarm(4);
    ahead = 8*301 + 7;
    other = 8*301;
    core_op(2, ahead, OP_SET, 0);
    core_op(3, other, OP_SET, 0);
    mon_config(4, 301, 8'h81, CND_GE, 1, 1, 8, 3, 1);
    mon_arm(4, 1'b1);
    fires = mon_fires[4];
    lists = mon_lists[4];
    pay_mode[1] = 2;
    core_op(4, ahead, OP_ADD, 1);
    core_op(4, ahead, OP_ADD, 1);
    push_req(5, other, OP_ADD, 1);
    push_req(5, other, OP_ADD, 1);
    wait_rereads();
    tick(100);
    pay_mode[1] = 0;
    wait_all_idle();
    expect_fires(4, fires + 2, "engine one step ahead, last object");
    expect_lists(4, lists + 2, "engine one step ahead, last object");
    ring_read_expect(a_cfg(4), cfg_word(301, 8'h81, CND_GE, 3, 1, 8, 3, 1));
    mon_disarm(4);
  endtask

  // Re-arm takes effect only where a repeated barrier can make progress. The
  // values agree under the signed and the unsigned compare, which the
  // documents leave open for a re-arm bit that does not take effect.
  task rearm_condition_rule();
    int        cond   [11] = '{CND_NE, CND_EQ, CND_GE, CND_GE, CND_GE, CND_LT, CND_LT, CND_LT,
                               CND_GE, CND_LT, CND_EQ};
    int        stride [11] = '{3, 0, 0, 16'h8000, 16'hC000, 0, 5, 16'h8000,
                               16'h7FFF, 16'h8001, 16'hFFFF};
    int        value  [11] = '{7, 100, 200, 200, 200, 50, 50, 50, 200, 50, 100};
    bit        takes  [11] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
    int        x;
    int        fires;
    int        lists;
    bit [63:0] d;
    string     what;
    x = 8*302 + 1;
    for (int i = 0; i < 11; i++) begin
      what = $sformatf("condition %0d stride %04h", cond[i], stride[i]);
      mon_config(5, 302, 8'h02, cond[i], 100, 0, 8, 0, stride[i]);
      mon_arm(5, 1'b1);
      fires = mon_fires[5];
      lists = mon_lists[5];
      core_op(i % PORTS, x, OP_SET, value[i]);
      wait_all_idle();
      expect_fires(5, fires + 1, what);
      expect_lists(5, lists + 1, what);
      ring_read(a_ctrl(5), d);
      if (d[0] != takes[i])
        fail($sformatf("%s: MON_CTRL armed bit reads %0d after the fire, expected %0d (specification 6.6)",
                       what, d[0], takes[i]));
      ring_read_expect(a_cfg(5), cfg_word(302, 8'h02, cond[i], takes[i] ? 100 + stride[i] : 100, 0, 8, 0, stride[i]));
      expect_reread_bit(5, 1'b0, what);
      if (!takes[i]) begin
        core_op((i + 1) % PORTS, x, OP_SET, value[i]);
        wait_all_idle();
        expect_fires(5, fires + 1, {what, ", disarmed by the fire"});
      end
      mon_disarm(5);
    end
  endtask

  // a port head and the re-read meet in bank 8 with eight heads
  function void check_grant_reread(int first, int reread_pos, string what);
    longint t;
    int     pos;
    t = last_req_cyc[0];
    for (int p = 0; p < PORTS; p++) begin
      pos = (p - first + PORTS) % PORTS;
      if (pos >= reread_pos)
        pos++;
      if (last_req_cyc[p] != t)
        fail($sformatf("bench: %s: ports not accepted together", what));
      else if (last_rsp_cyc[p] != t + 5 + pos)
        fail($sformatf("%s: port %0d answered %0d edges after the request, expected %0d (re-read in slot %0d of the round robin, specification 5.2)",
                       what, p, last_rsp_cyc[p] - t, 5 + pos, reread_pos));
    end
  endfunction

  // The fire of monitor 6 from a set by port `trigger` queues a re-read
  // that competes at the same edge as eight adds to the same object.
  task reread_meets_ports(int trigger, int gap);
    int     x;
    longint t;
    x = 8*303;
    core_op(trigger, x, OP_SET, 0);
    mon_config(6, 303, 8'h01, CND_EQ, 10, 1, 9, 0, 4);
    mon_arm(6, 1'b1);
    tick();
    t = cyc + 2;
    push_req(trigger, x, OP_SET, 10, t);
    for (int p = 0; p < PORTS; p++)
      push_req(p, x, OP_ADD, 1, t + gap);
    wait_all_idle();
    mon_disarm(6);
  endtask

  task rearm_arbitration();
    int fires;
    fires = mon_fires[6];

    // last grant port 3: ports 4 to 7, the re-read, ports 0 to 3
    reread_meets_ports(3, 6);
    check_grant_reread(4, 4, "re-read after port 3");
    expect_fires(6, fires + 3, "re-read after port 3");
    ring_read_expect(a_cfg(6), cfg_word(303, 8'h01, CND_EQ, 22, 1, 9, 0, 4));

    // last grant port 7: the re-read first
    reread_meets_ports(7, 6);
    check_grant_reread(0, 0, "re-read after port 7");
    expect_fires(6, fires + 6, "re-read after port 7");

    // last grant the re-read: port 0 first
    reread_meets_ports(5, 10);
    check_grant_order(0, "eight ports after a re-read");
    expect_fires(6, fires + 9, "eight ports after a re-read");
  endtask

  // Monitor 9 (equal 5, no re-arm) is armed after object 1 of group 304 was
  // last written. The re-read of monitor 8 sets its own pass bit and must not
  // judge monitor 9, which only a port's read of the object completes.
  task reread_not_seen_by_others();
    int fires;
    mon_config(8, 304, 8'h42, CND_GE, 1, 0, 0, 0, 1);
    mon_config(9, 304, 8'h02, CND_EQ, 5, 1, 1, 0, 0);
    mon_arm(8, 1'b1);
    core_op(0, 8*304 + 1, OP_SET, 5);
    mon_arm(9);
    fires = mon_fires[9];
    core_op(1, 8*304 + 6, OP_SET, 1);
    wait_all_idle();
    expect_fires(8, 1, "re-arming monitor on group 304");
    expect_fires(9, fires, "plain monitor on the group of a re-read (specification 6.2, 6.6)");
    ring_read_expect(a_status(8), 64'h4002);
    ring_read_expect(a_status(9), 64'h4000);

    core_op(2, 8*304 + 1, OP_READ, 0);
    wait_all_idle();
    expect_fires(9, fires + 1, "plain monitor after a port's read (specification 6.3)");
    disarm_all();
  endtask

  // Monitors 0 to MONITORS-3 re-arm on group 306 with all eight objects four
  // strides ahead, so their runs keep the re-read unit busy for about
  // MONITORS-2 runs of eight objects while the last monitor waits on group
  // 305. The emitters are held, because those fires come at edges the
  // documents leave open.
  task reread_queue_start(int value, int trigger_value);
    longint t;
    for (int k = 0; k < 7; k++)
      core_op(k, 8*306 + k, OP_SET, value);
    pay_mode[0] = 2;
    pay_mode[1] = 2;
    tick();
    t = cyc + 2;
    push_req(0, 8*306 + 7, OP_SET, value, t);
    push_req(1, 8*305 + 6, OP_SET, trigger_value, t);
    tick(8);
  endtask

  task reread_queue_finish();
    wait_rereads();
    tick(1000);
  endtask

  task reread_pending_bit();
    int top;
    int plain;
    int        fires [MON_MAX];
    longint    started;
    bit [63:0] d;
    if (monitors < 8) begin
      fail("bench: the re-read queue case needs 8 monitors");
      return;
    end
    top   = monitors - 1;
    plain = monitors - 2;

    // own run first, so the last monitor is served last
    mon_config(top, 305, 8'h42, CND_GE, 1, 0, 0, 0, 1);
    mon_arm(top, 1'b1);
    core_op(0, 8*305 + 1, OP_SET, 5);
    core_op(1, 8*305 + 6, OP_SET, 1);
    wait_all_idle();

    mon_config(plain, 305, 8'h02, CND_EQ, 5, 1, 1, 0, 0);
    mon_arm(plain);
    for (int m = 0; m < plain; m++) begin
      mon_config(m, 306, 8'hFF, CND_GE, 1, m % 2, m % 16, 0, 1);
      mon_arm(m, 1'b1);
    end
    for (int m = 0; m < monitors; m++)
      fires[m] = mon_fires[m];

    // pending while the queue runs, clear when done; the plain monitor
    // is not judged by the last monitor's re-read
    reread_queue_start(5, 2);
    expect_reread_bit(top, 1'b1, "re-arming fire queued behind other runs");
    reread_queue_finish();
    expect_reread_bit(top, 1'b0, "queue drained");
    for (int m = 0; m < plain; m++)
      expect_fires(m, fires[m] + 5, "queue of runs on group 306");
    expect_fires(top, fires[top] + 1, "last monitor");
    expect_fires(plain, fires[plain], "plain monitor on the last monitor's group (specification 6.6)");
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    check_lists();

    // a disarming write clears the pending re-read
    mon_arm(plain);
    for (int m = 0; m < monitors; m++)
      fires[m] = mon_fires[m];
    reread_queue_start(10, 3);
    started = cyc;
    mon_disarm_early(top);
    if (win_pending < 3)
      fail($sformatf("bench: %0d runs queued when the disarming write's window closed, too few to keep the last monitor pending",
                     win_pending));
    $display("NOTE disarming write window closed %0d edges after the trigger, %0d runs still queued",
             win_closed_cyc - started, win_pending);
    ring_read(a_status(top), d);
    if (d[15] || d[14])
      fail($sformatf("MON_STATUS %016h after the disarming write, armed and re-read bits expected clear (specification 6.6)", d));
    reread_queue_finish();
    expect_fires(top, fires[top] + 1, "disarmed with a re-read pending");
    expect_fires(plain, fires[plain], "plain monitor after the pending re-read was cleared");
    ring_read_expect(a_status(plain), 64'h4000);
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    check_lists();
    disarm_all();
  endtask

  // Monitors 0 and 1 re-arm on every add of two streaming counters, so one
  // of them is pending whenever a run ends. Monitor 2 is two strides past its
  // target and needs two re-reads, which round-robin service must give it
  // within 1 + (MONITORS - 1) x 76 cycles each (interface, section 6.6). The
  // re-reads move port grants by edges the documents leave open, so response
  // edges are not checked until the banks are quiet.
  task reread_fairness();
    int        a;
    int        b;
    int        c;
    int        count;
    int        bound;
    int        fires [3];
    longint    t;
    longint    fired;
    a = 8*307;
    b = 8*308;
    c = 8*309 + 3;
    core_op(0, a, OP_SET, 0);
    core_op(1, b, OP_SET, 0);
    core_op(2, c, OP_SET, 3);
    mon_config(0, 307, 8'h01, CND_EQ, 1, 0, 12, 0, 1);
    mon_config(1, 308, 8'h01, CND_EQ, 1, 0, 12, 0, 1);
    mon_config(2, 309, 8'h08, CND_GE, 1, 1, 12, 0, 1);
    for (int m = 0; m < 3; m++)
      mon_arm(m, 1'b1);

    for (int m = 0; m < 3; m++)
      fires[m] = mon_fires[m];
    bound = 2 * (1 + (monitors - 1) * (1 + 8*9 + 3) + 13);
    count = (405 + bound + 400) / 2;
    set_loose(1'b1);
    pay_mode[0] = 2;
    pay_mode[1] = 2;
    tick();
    t = cyc + 2;
    for (int i = 0; i < count; i++) begin
      push_req(0, a, OP_ADD, 1, t + 2*i);
      push_req(1, b, OP_ADD, 1, t + 2*i);
    end
    push_req(2, c, OP_READ, 0, t + 400);
    while (mon_fires[2] == fires[2])
      tick();
    fired = cyc;

    // read the target before the bound runs out, with the streams still on
    while (cyc < fired + bound - 450)
      tick();
    ring_read_expect(a_cfg(2), cfg_word(309, 8'h08, CND_GE, 4, 1, 12, 0, 1));
    if (win_closed_cyc > fired + bound)
      fail($sformatf("bench: target read closed at edge %0d, after the bound at edge %0d", win_closed_cyc, fired + bound));
    if (cyc > t + 2*count)
      fail("bench: the streams ended before the target read returned");
    $display("NOTE fairness: monitor 2 first fire at edge %0d, bound %0d edges, %0d re-read runs so far", fired, bound, rr_runs);

    wait_rereads();
    tick(200);
    core_op(3, a, OP_READ, 0);
    core_op(3, b, OP_READ, 0);
    core_op(3, c, OP_READ, 0);
    set_loose(1'b0);
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    wait_all_idle();
    expect_fires(0, fires[0] + count, "streaming counter 0");
    expect_fires(1, fires[1] + count, "streaming counter 1");
    expect_fires(2, fires[2] + 3, "monitor two strides past, among streaming re-arms");
    disarm_all();
  endtask

  // The re-arm condition rule on every monitor. In round r monitor m takes
  // case (m + r) mod 6 on group 320 + m, which no other monitor watches. The
  // first set meets the target and the second meets the advanced one, so a
  // monitor whose re-arm takes effect fires twice and any other once. Where
  // re-arm does not take effect, the values agree under the signed and the
  // unsigned compare. Strides 0 and 0x8000 stay on monitor 5 alone (the
  // rule case above), which keeps the run short.
  task rearm_rule_every_monitor();
    int    cond   [6] = '{CND_EQ, CND_NE, CND_GE, CND_GE, CND_LT, CND_LT};
    int    stride [6] = '{16'hFFFF, 16'h8001, 16'h7FFF, 16'h8001, 16'h8001, 5};
    int    first  [6] = '{100, 7, 200, 200, 50, 50};
    int    second [6] = '{99, 50, 16'h8063, 100, 16'h8064, 50};
    bit    takes  [6] = '{1, 0, 1, 0, 1, 0};
    int    fires  [MON_MAX];
    int    c;
    string what;
    disarm_all();
    for (int r = 0; r < 6; r++) begin
      for (int m = 0; m < monitors; m++) begin
        c = (m + r) % 6;
        mon_config(m, 320 + m, 1 << (m % 8), cond[c], 100, m % 2, m % 16, 0, stride[c]);
        mon_arm(m, 1'b1);
        fires[m] = mon_fires[m];
      end

      tick();
      for (int m = 0; m < monitors; m++)
        push_req(m % PORTS, 8*(320 + m) + m % 8, OP_SET, first[(m + r) % 6]);
      wait_all_idle();
      for (int m = 0; m < monitors; m++)
        push_req(m % PORTS, 8*(320 + m) + m % 8, OP_SET, second[(m + r) % 6]);
      wait_all_idle();

      for (int m = 0; m < monitors; m++) begin
        c    = (m + r) % 6;
        what = $sformatf("monitor %0d, condition %0d stride %04h", m, cond[c], stride[c]);
        expect_fires(m, fires[m] + (takes[c] ? 2 : 1), what);
        if (mon_armed[m])
          mon_disarm(m);
      end
      wait_all_idle();
    end
  endtask

  // Monitors 0 to 3 re-arm on groups 0, 1, 510 and 511 with every object
  // already at the advanced target, so the second fire needs the re-read of
  // each object. The groups give every bank each index bit of a re-read set
  // and clear.
  task reread_every_bank();
    int groups [4] = '{0, 1, 510, 511};
    int fires  [4];
    disarm_all();
    for (int i = 0; i < 4; i++) begin
      mon_config(i, groups[i], 8'hFF, CND_GE, 5, i % 2, 4*i, 0, 5);
      mon_arm(i, 1'b1);
      fires[i] = mon_fires[i];
    end
    tick();
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 8; k++)
        push_req((i + k) % PORTS, 8*groups[i] + k, OP_SET, 10);
    wait_all_idle();
    for (int i = 0; i < 4; i++) begin
      expect_fires(i, fires[i] + 2, $sformatf("re-reads of group %0d", groups[i]));
      ring_read_expect(a_cfg(i), cfg_word(groups[i], 8'hFF, CND_GE, 15, i % 2, 4*i, 0, 5));
    end
    disarm_all();
  endtask

  // Monitors a and b fire at one edge and are served in that order. Object 0
  // is one stride past the new target of a and equals the new target of b,
  // and object 9 meets b from the edge after the fire. The run of a must end
  // before b is taken, so its value reaches a alone (specification 2.3).
  task reread_next_run();
    int     a;
    int     b;
    int     fires_a;
    int     fires_b;
    longint t;
    disarm_all();
    a = (rr_last + 1) % monitors;
    b = (rr_last + 2) % monitors;
    core_op(0, 0, OP_SET, 0);
    core_op(1, 8, OP_SET, 0);
    core_op(2, 9, OP_SET, 0);
    mon_config(a, 0, 8'h01, CND_GE, 20, 0, 0, 0, 1);
    mon_config(b, 1, 8'h03, CND_EQ, 7, 1, 4, 0, 14);
    mon_arm(a, 1'b1);
    mon_arm(b, 1'b1);
    fires_a = mon_fires[a];
    fires_b = mon_fires[b];

    tick();
    t = cyc + 2;
    push_req(0, 0, OP_SET, 21, t);
    push_req(1, 8, OP_SET, 7, t);
    push_req(2, 9, OP_SET, 7, t);
    push_req(2, 9, OP_SET, 21, t + 1);
    wait_all_idle();
    expect_fires(a, fires_a + 2, "monitor a, one stride past");
    expect_fires(b, fires_b + 1, "monitor b after the run of a (specification 6.6)");
    ring_read_expect(a_cfg(a), cfg_word(0, 8'h01, CND_GE, 22, 0, 0, 0, 1));
    ring_read_expect(a_cfg(b), cfg_word(1, 8'h03, CND_EQ, 21, 1, 4, 0, 14));
    ring_read_expect(a_status(a), 64'h4000);
    ring_read_expect(a_status(b), 64'h4002);
    disarm_all();
  endtask

  // A re-arming fire in the middle of a run drops the values still on their
  // way. Object 1 of group 310 is re-read at 11, which met the old target of
  // 11 and misses the new one of 12, so it must not count after the fire.
  // Then a counter four strides past, whose other seven objects are
  // refreshed by ports every cycle, fires at each first value of a run and
  // drops the rest, so it still gives exactly four fires after the port fire.
  task reread_drop_on_fire();
    int     m;
    int     x;
    int     fires;
    int     lists;
    int     dropped;
    longint t;
    disarm_all();
    m = 14;
    x = 8*310;
    core_op(0, x, OP_SET, 0);
    core_op(1, x + 1, OP_SET, 0);
    mon_config(m, 310, 8'h03, CND_GE, 10, 0, 2, 0, 1);
    mon_arm(m, 1'b1);
    fires   = mon_fires[m];
    dropped = rr_dropped;

    tick();
    t = cyc + 2;
    push_req(1, x + 1, OP_SET, 10, t);
    push_req(0, x, OP_SET, 13, t + 1);
    push_req(1, x + 1, OP_SET, 11, t + 2);
    wait_all_idle();
    expect_fires(m, fires + 2, "value judged for the old target dropped (specification 6.6)");
    if (rr_dropped == dropped)
      fail("bench: no re-read value was dropped by the fire");
    ring_read_expect(a_cfg(m), cfg_word(310, 8'h03, CND_GE, 12, 0, 2, 0, 1));
    ring_read_expect(a_status(m), 64'h4001);
    core_op(2, x + 1, OP_SET, 12);
    wait_all_idle();
    expect_fires(m, fires + 3, "object 1 updated to the target");
    mon_disarm(m);

    x = 8*311;
    core_op(0, x, OP_SET, 0);
    mon_config(m, 311, 8'hFF, CND_GE, 10, 1, 6, 0, 1);
    mon_arm(m, 1'b1);
    fires   = mon_fires[m];
    lists   = mon_lists[m];
    dropped = rr_dropped;
    set_loose(1'b1);
    pay_mode[1] = 2;
    tick();
    t = cyc + 2;
    for (int i = 0; i < 90; i++)
      for (int k = 1; k < 8; k++)
        push_req(k, x + k, OP_SET, 1000, t + i);
    push_req(0, x, OP_SET, 14, t + 4);
    wait_rereads();
    tick(20);
    set_loose(1'b0);
    pay_mode[1] = 0;
    wait_all_idle();
    expect_fires(m, fires + 5, "counter four strides past, runs cut by fires (specification 6.6)");
    expect_lists(m, lists + 5, "counter four strides past, runs cut by fires");
    if (rr_dropped == dropped)
      fail("bench: no run was cut by a fire");
    ring_read_expect(a_cfg(m), cfg_word(311, 8'hFF, CND_GE, 15, 1, 6, 0, 1));
    $display("NOTE runs cut by fires: %0d re-read objects dropped", rr_dropped - dropped);
    disarm_all();
  endtask

  // Edges from a clk_ring edge where the master starts a frame to the edge
  // at which the block performs the access. The pass bits of a disarmed
  // monitor on group 350 count in binary, one step an edge, so the MON_STATUS
  // value that a read returns gives its access edge.
  task access_offset(output int offset);
    int        m;
    int        x;
    longint    t0;
    longint    e0;
    longint    at;
    bit [63:0] d;
    m = 15;
    x = 8*350;
    offset = -1;
    mon_config(m, 350, 8'hFF, CND_EQ, 1, 0, 0, 0, 0);
    for (int k = 0; k < 8; k++)
      push_req(k, x + k, OP_SET, 0, 0);
    wait_ports_idle();

    @(posedge clk_ring);
    #0.01;
    t0 = cyc;
    e0 = t0 + 90;
    for (int k = 0; k < 8; k++)
      for (int e = 0; e < 256; e += 1 << k)
        push_req(k, x + k, OP_SET, (e >> k) & 1, e0 + e - 5);
    ring_read(a_status(m), d);
    at = win_opened + 1 + cand_hit;
    if (cand_hit < 0 || at < e0 || at > e0 + 255)
      fail($sformatf("bench: MON_STATUS read gave no access edge (candidate %0d, opened at edge %0d)", cand_hit, win_opened));
    else
      offset = int'(at - t0);
    wait_ports_idle();
    $display("NOTE ring access %0d clk_core edges after the frame's start, %0d after its last byte",
             offset, at - win_opened);
  endtask

  // A MON_CTRL write that arms a re-arming monitor again lands in the middle
  // of its run of eight objects, at the access edge measured above. The arm
  // clears the values before it and those after it are dropped, so no pass
  // bit is left, and the monitor fires only when every object is written
  // again. The write is put in the middle of the run, so the outcome holds
  // for an access up to five edges either side.
  task reread_control_write();
    int        m;
    int        x;
    int        offset;
    int        fires;
    longint    t0;
    longint    w;
    bit [63:0] d;
    disarm_all();
    access_offset(offset);
    if (offset < 20)
      return;
    m = 16;
    x = 8*312;
    mon_config(m, 312, 8'hFF, CND_GE, 10, 0, 3, 0, 1);
    mon_arm(m, 1'b1);
    fires = mon_fires[m];

    @(posedge clk_ring);
    #0.01;
    t0 = cyc;
    w  = t0 + offset;
    for (int k = 0; k < 8; k++)
      push_req(k, x + k, OP_SET, 11, w - 12);
    rm_apply_at = w;
    ring_write_expect(a_ctrl(m), 64'h3, ST_OK);
    rm_apply_at = -1;
    if (rm_apply_state <= 0 || w <= win_opened)
      fail($sformatf("bench: MON_CTRL write at edge %0d found %0d objects of the run left (last byte at edge %0d)",
                     w, rm_apply_state, win_opened));
    wait_all_idle();
    expect_fires(m, fires + 1, "MON_CTRL write in the run (specification 6.6)");
    ring_read(a_status(m), d);
    if ((d[7:0] & mon_known[m]) != 8'h00 || d[15])
      fail($sformatf("MON_STATUS %016h after a MON_CTRL write in the run, pass bits and bit 15 expected clear (specification 6.6)", d));

    for (int k = 0; k < 7; k++)
      push_req(k, x + k, OP_SET, 11, 0);
    wait_all_idle();
    expect_fires(m, fires + 1, "seven objects written again");
    core_op(7, x + 7, OP_SET, 11);
    wait_all_idle();
    expect_fires(m, fires + 2, "every object written again");
    ring_read_expect(a_cfg(m), cfg_word(312, 8'hFF, CND_GE, 12, 0, 3, 0, 1));
    disarm_all();
  endtask

  // ==========================================================================
  // rearm: ring accesses while re-read runs fill the core cycles
  // ==========================================================================
  int        run_mon   [4];
  int        run_group [4];
  int        run_port  [4];
  int        run_cond  [4];
  bit        run_chain [4];
  bit [15:0] run_count [4];
  int        run_adds  [4];
  bit        accesses_on;
  bit        accesses_done;
  int        busy_edges;
  int        stretch_edges;

  // fires still owed to the counter on object 0, counting adds not yet executed
  function int fires_ahead(int i);
    bit [15:0] diff;
    int        m;
    m = run_mon[i];
    if (run_cond[i] == CND_GE)
      diff = run_count[i] - mon_target[m] + 16'd1;
    else
      diff = mon_target[m] - run_count[i];
    return diff[15] ? 0 : int'(diff);
  endfunction

  // A chain monitor is kept two fires ahead, so it is pending again at the
  // end of each of its runs. A port monitor gets its next add only once the
  // run after its last fire has set pass bits 1 to 7, so that add fires it
  // through the update lane and never during its own run.
  task feed_runs();
    int m;
    bit push;
    while (!accesses_done) begin
      for (int i = 0; i < 4; i++) begin
        m = run_mon[i];
        if (stim[run_port[i]].size() != 0)
          continue;
        if (run_chain[i])
          push = fires_ahead(i) < 2;
        else
          push = fires_ahead(i) == 0 && !rr_pending[m] && (mon_pass[m] | 8'h01) == 8'hFF;
        if (push) begin
          run_count[i] = (run_cond[i] == CND_GE) ? run_count[i] + 16'd1 : run_count[i] - 16'd1;
          run_adds[i]++;
          push_req(run_port[i], 8*run_group[i], OP_ADD, (run_cond[i] == CND_GE) ? 16'h0001 : 16'hFFFF, 0);
        end
      end
      tick();
    end
  endtask

  // edges where the re-read unit takes a run or judges a returned value
  task count_busy_edges();
    busy_edges    = 0;
    stretch_edges = 0;
    while (!accesses_done) begin
      tick();
      if (!accesses_on)
        continue;
      stretch_edges++;
      if (rr_taken_at == cyc || (rr_values.size() != 0 && rr_values[0].at == cyc + 1))
        busy_edges++;
    end
  endtask

  function bit [63:0] quiet_cfg();
    return cfg_word(400 + $urandom_range(63), $urandom_range(255), $urandom_range(3), $urandom_range(16'hFFFF),
                    $urandom_range(1), $urandom_range(255), $urandom_range(15), $urandom_range(16'hFFFF));
  endfunction

  // Four monitors re-arm on groups 360 to 363 with every object masked.
  // Objects 1 to 7 stay past every target, and object 0 is a counter that
  // the ports step towards each target, so a monitor fires only at the port
  // add or at the last value of its own run and no run is ever cut. Runs
  // then follow each other without a gap while the ring master sends, back
  // to back, accesses to monitors 9 and 10 on quiet groups and to addresses
  // without a register. Every answer is judged by the register model, and
  // each run monitor must end with one fire for each add.
  task reread_meets_ring_accesses();
    int        mons   [4] = '{5, 3, 14, 12};
    int        conds  [4] = '{CND_GE, CND_GE, CND_LT, CND_GE};
    bit        chains [4] = '{1, 0, 1, 0};
    int        fires  [4];
    int        start  [4];
    int        base   [4];
    int        lenf   [4];
    int        kinds  [$];
    int        unmapped [$];
    int        stray  [$];
    int        runs;
    int        m;
    int        next_unmapped;
    int        next_stray;
    bit        armed_plain;
    bit [15:0] target;
    bit [63:0] cfg_plain;
    bit [63:0] cfg_idle;
    bit [63:0] d;
    longint    began;
    if (monitors < 15) begin
      fail("bench: the ring access case during re-reads needs 15 monitors");
      return;
    end
    disarm_all();

    // run monitors, overrun cleared at the arm, and their objects
    for (int i = 0; i < 4; i++) begin
      run_mon[i]   = mons[i];
      run_group[i] = 360 + i;
      run_port[i]  = i;
      run_cond[i]  = conds[i];
      run_chain[i] = chains[i];
      run_adds[i]  = 0;
      start[i]     = (conds[i] == CND_GE) ? 100 + 10*i : 16'h8000 + 10*i;
      run_count[i] = (conds[i] == CND_GE) ? start[i] - 1 : start[i];
      base[i]      = $urandom_range(14);
      lenf[i]      = $urandom_range(1);
      mon_config(mons[i], run_group[i], 8'hFF, conds[i], start[i], i % 2, base[i], lenf[i],
                 (conds[i] == CND_GE) ? 16'h0001 : 16'hFFFF);
      ring_write_expect(a_ctrl(mons[i]), 64'h7, ST_OK);
      fires[i] = mon_fires[mons[i]];
    end
    for (int i = 0; i < 4; i++) begin
      push_req(i, 8*run_group[i], OP_SET, run_count[i], 0);
      for (int k = 1; k < 8; k++)
        push_req(4 + k % 4, 8*run_group[i] + k, OP_SET, 16'h4000, 0);
    end
    wait_ports_idle();

    // plain and idle monitors on quiet groups
    cfg_plain = cfg_word(470, 8'h3C, CND_EQ, 16'h1234, 1, 200, 5, 16'h0000);
    cfg_idle  = quiet_cfg();
    ring_write_expect(a_cfg(9), cfg_plain, ST_OK);
    ring_write_expect(a_cfg(10), cfg_idle, ST_OK);
    mon_arm(9);
    armed_plain = 1'b1;

    // addresses without a register, those beside the run monitors included
    unmapped = '{16'h0001, 16'h0200, 16'h00FF, 16'h01FF, 16'h1200, 16'hFFFF};
    if (monitors < 64) begin
      unmapped.push_back(a_cfg(monitors));
      unmapped.push_back(a_ctrl(monitors));
      unmapped.push_back(a_status(monitors));
    end
    for (int i = 0; i < 4; i++)
      unmapped.push_back(16'h0103 + 4*mons[i]);
    unmapped.push_back(16'h0103 + 4*9);
    stray = '{16'h0200, 16'h0001, 16'h0103 + 4*mons[0], 16'h0103 + 4*mons[2]};
    if (monitors < 64)
      stray.push_back(a_cfg(monitors));
    next_unmapped = 0;
    next_stray    = 0;

    // runs under way
    accesses_on   = 1'b0;
    accesses_done = 1'b0;
    runs = rr_runs;
    fork
      feed_runs();
      count_busy_edges();
      begin
        while (rr_runs < runs + 8)
          tick();
        began       = cyc;
        runs        = rr_runs;
        accesses_on = 1'b1;
        for (int round = 0; round < 8; round++) begin
          kinds = '{0, 1, 2, 3, 4, 5, 6, 6, 7, 8};
          kinds.shuffle();
          foreach (kinds[j]) begin
            m = $urandom_range(1) ? 9 : 10;
            case (kinds[j])
              0: begin
                armed_plain = !armed_plain;
                ring_write_expect(a_ctrl(9), {$urandom, 29'($urandom), $urandom_range(1) == 1, 1'b0, armed_plain},
                                  ST_OK);
              end
              1: begin
                cfg_idle = quiet_cfg();
                ring_write_expect(a_cfg(10), cfg_idle, ST_OK);
              end
              2: ring_read(a_status(m), d);
              3: ring_read(a_cfg(m), d);
              4: ring_read(a_ctrl(m), d);
              5: ring_read($urandom_range(1) ? a_cfg(mons[round % 4]) : a_ctrl(mons[round % 4]), d);
              6: begin
                ring_read(unmapped[next_unmapped], d);
                next_unmapped = (next_unmapped + 1) % unmapped.size();
              end
              7: begin
                ring_write_expect(stray[next_stray], {$urandom, $urandom}, ST_NO_REGISTER);
                next_stray = (next_stray + 1) % stray.size();
              end
              default: ring_read(a_status(m == 9 ? 10 : 9), d);
            endcase
          end
        end
        accesses_done = 1'b1;
      end
    join
    $display("NOTE ring accesses during re-reads: %0d edges from edge %0d, %0d re-read runs, take or judged value at %0d edges (%0d%%)",
             stretch_edges, began, rr_runs - runs, busy_edges, 100 * busy_edges / (stretch_edges > 0 ? stretch_edges : 1));
    if (100 * busy_edges < 60 * stretch_edges)
      fail($sformatf("bench: re-read runs took or judged at %0d of %0d edges of the ring accesses, expected 60%% or more",
                     busy_edges, stretch_edges));

    // the run monitors are untouched
    wait_rereads();
    wait_all_idle();
    for (int i = 0; i < 4; i++) begin
      m      = mons[i];
      target = (conds[i] == CND_GE) ? start[i] + run_adds[i] : start[i] - run_adds[i];
      if (run_adds[i] < 20)
        fail($sformatf("bench: monitor %0d got %0d adds during the ring accesses, too few", m, run_adds[i]));
      expect_fires(m, fires[i] + run_adds[i], $sformatf("monitor %0d re-arming during ring accesses", m));
      ring_read_expect(a_cfg(m), cfg_word(run_group[i], 8'hFF, conds[i], target, i % 2, base[i], lenf[i],
                                          (conds[i] == CND_GE) ? 16'h0001 : 16'hFFFF));
      ring_read_expect(a_ctrl(m), 64'h3);
      ring_read_expect(a_status(m), 64'h40FE);
      $display("NOTE monitor %0d: %0d adds to its counter, %0d fires, target %04h", m, run_adds[i],
               mon_fires[m] - fires[i], target);
    end
    ring_read_expect(a_cfg(9), cfg_plain);
    ring_read_expect(a_ctrl(9), {63'd0, armed_plain});
    ring_read_expect(a_status(9), armed_plain ? 64'h4000 : 64'h0000);
    ring_read_expect(a_cfg(10), cfg_idle);
    ring_read_expect(a_ctrl(10), 64'h0);
    check_lists();
    disarm_all();
  endtask

`ifdef CACIQUE_FINAL
  // ==========================================================================
  // rearm: a pending re-read whose mask is written to zero
  // ==========================================================================
  bit     zero_feed_on;
  int     zero_status_wait;
  int     zero_monitor;
  longint zero_write_edge;
  bit     zero_pending_at_write;
  longint zero_feed_until;
  longint zero_transfers;

  // Ports 0 to 5 read quiet objects in the bank of the object three ahead
  // of the one the run requests, so each re-read meets port heads and the
  // queue of 22 runs outlasts one ring frame. The reads stop 40 edges
  // before the MON_CFG write, because the trace replay takes a write at a
  // given edge only when no transfer follows it before the answer.
  task feed_run_banks();
    bit [7:0] rest;
    int       bank;
    while (zero_feed_on) begin
      if (rr_mon >= 0 && rr_left != 8'h00 && rr_group == 336 && cyc < zero_feed_until) begin
        rest = rr_left;
        for (int j = 0; j < 3; j++)
          if ((rest & (rest - 8'h01)) != 8'h00)
            rest = rest & (rest - 8'h01);
        bank = bank_of(8*rr_group + first_object(rest));
        for (int p = 0; p < 6; p++)
          if (stim[p].size() == 0)
            push_req(p, 16*(210 + $urandom_range(29)) + bank, OP_READ, 0);
      end
      tick();
      if (cyc == zero_write_edge) begin
        zero_pending_at_write = rr_pending[zero_monitor];
        zero_transfers        = count_req + count_rsp + count_pay;
      end
    end
  endtask

  // MON_CFG and MON_CTRL reads may wait 8 + MONITORS edges longer than a
  // MON_STATUS read, which never waits
  task field_read_expect(int addr, bit [63:0] expect_data);
    int wait_edges;
    ring_read_expect(addr, expect_data);
    wait_edges = int'(win_closed_cyc - win_opened);
    if (wait_edges > zero_status_wait + 8 + monitors)
      fail($sformatf("ring read of %04h answered %0d edges after its last byte, a MON_STATUS read %0d, bound %0d more (specification 8.2)",
                     addr, wait_edges, zero_status_wait, 8 + monitors));
  endtask

  // One pass of the sequence. Monitor `top` re-arms and its re-read queues
  // behind 22 others, a MON_CTRL write keeps it armed with re-arm clear, a
  // plain fire disarms it, and the MON_CFG write that clears the mask lands
  // `shift` edges after the edge where the emitter reads the list entry.
  // Up to that edge the monitor is armed or busy, so the write is refused.
  // Monitor `second` re-arms at the same time and is served after it.
  task zero_mask_pass(int shift, int offset, int queue_target, int target, int second_target);
    int        top;
    int        second;
    int        fires [MON_MAX];
    int        lists [MON_MAX];
    int        expect_st;
    longint    t0;
    longint    w1;
    longint    w2;
    longint    first_fire;
    longint    fired;
    bit [7:0]  mask;
    bit [63:0] d;
    top    = monitors - 2;
    second = monitors - 1;
    mask   = (shift >= 1) ? 8'h00 : 8'h01;

    // queue monitors one object short, the zero-mask monitor armed again
    for (int k = 0; k < 7; k++)
      push_req(k, 8*336 + k, OP_SET, queue_target);
    wait_ports_idle();
    mon_disarm(top);
    mon_config(top, 331, 8'h01, CND_GE, target, 1, 12, 0, 1);
    mon_arm(top, 1'b1);
    for (int m = 0; m < monitors; m++) begin
      fires[m] = mon_fires[m];
      lists[m] = mon_lists[m];
    end

    // queue fire, then the two re-arming fires, ahead of the MON_CTRL write
    zero_monitor          = top;
    zero_write_edge       = -1;
    zero_feed_until       = cyc + 100000;
    zero_pending_at_write = 1'b0;
    zero_feed_on          = 1'b1;
    fork
      feed_run_banks();
      begin
        @(posedge clk_ring);
        #0.01;
        t0 = cyc;
        w1 = t0 + offset;
        push_req(6, 8*336 + 7, OP_SET, queue_target, w1 - 9);
        push_req(7, 8*331, OP_SET, target, w1 - 7);
        push_req(7, 8*333, OP_SET, second_target + 1, w1 - 6);
        ring_write_expect(a_ctrl(top), 64'h1, ST_OK);
        first_fire = mon_fire_cyc[top];
        if (mon_fires[top] != fires[top] + 1 || first_fire >= w1)
          fail($sformatf("bench: re-arming fire of monitor %0d not ahead of the MON_CTRL write at edge %0d", top, w1));

        // plain fire and the MON_CFG write, placed against the list read
        @(posedge clk_ring);
        #0.01;
        t0 = cyc;
        w2 = t0 + offset;
        zero_write_edge = w2;
        zero_feed_until = w2 - 40;
        pay_mode[0]     = 2;
        pay_mode[1]     = 2;
        push_req(7, 8*331, OP_SET, target + 1, w2 - 6 - shift);
        expect_st = (shift >= 1) ? ST_OK : ST_REFUSED;
        rm_apply_at = (shift >= 1) ? w2 : -1;
        ring_write_expect(a_cfg(top), cfg_word(331, 8'h00, CND_GE, target + 1, 1, 12, 0, 1), expect_st);
        rm_apply_at = -1;
        if (shift >= 1 && zero_transfers != count_req + count_rsp + count_pay)
          fail($sformatf("bench: transfers between the MON_CFG write at edge %0d and its answer", w2));
        pay_mode[0] = 0;
        pay_mode[1] = 0;
        fired = mon_fire_cyc[top];
        if (fired + 1 + shift != w2)
          fail($sformatf("bench: plain fire at edge %0d, %0d edges before the MON_CFG write at edge %0d, expected %0d",
                         fired, w2 - fired, w2, 1 + shift));
        if (!zero_pending_at_write)
          fail($sformatf("bench: re-read of monitor %0d no longer pending at the MON_CFG write at edge %0d", top, w2));

        // disarmed and idle; bit 15 as the reference has it
        ring_read(a_status(top), d);
        zero_status_wait = int'(win_closed_cyc - win_opened);
        if (d[14:0] != 15'h0001)
          fail($sformatf("MON_STATUS %016h of monitor %0d after the plain fire, expected disarmed, idle, pass 01 (specification 6.3, 6.5)",
                         d, top));

        wait_rereads();
        zero_feed_on = 1'b0;
      end
    join
    $display("NOTE zero mask pass, MON_CFG write %0d edges after the list read: %s", shift, st_name(expect_st));

    // the run starts within the bound of its fire
    while (cyc < first_fire + 1 + (monitors - 1) * 76 + 1)
      tick();
    ring_read_expect(a_status(top), 64'h0001);
    wait_all_idle();
    expect_fires(top, fires[top] + 2, "re-arming and plain fire of the zero-mask monitor");
    expect_lists(top, lists[top] + 2, "re-arming and plain fire of the zero-mask monitor");
    expect_fires(second, fires[second] + 2, "re-read served after the zero-mask monitor");
    expect_lists(second, lists[second] + 2, "re-read served after the zero-mask monitor");
    for (int m = 0; m < top; m++)
      expect_fires(m, fires[m] + 1, "queue monitor on group 336");
    field_read_expect(a_cfg(top), cfg_word(331, mask, CND_GE, target + 1, 1, 12, 0, 1));
    field_read_expect(a_ctrl(top), 64'h0);

    // a zero mask armed with re-arm neither fires nor queues a re-read
    if (shift >= 1) begin
      mon_arm(top, 1'b1);
      core_op(7, 8*331, OP_SET, target + 1);
      wait_all_idle();
      expect_fires(top, fires[top] + 2, "zero mask armed and updated (specification 6.3)");
      ring_read_expect(a_status(top), 64'h4001);
    end

    // the other monitor alone, one stride past: its re-read fires six edges after the port fire
    push_req(7, 8*333, OP_SET, second_target + 3);
    while (mon_fires[second] < fires[second] + 3)
      tick();
    fired = cyc;
    while (mon_fires[second] < fires[second] + 4 && cyc < fired + 40)
      tick();
    if (cyc - fired != 6)
      fail($sformatf("monitor %0d fired from its re-read %0d edges after the port fire, expected 6 (specification 6.6)",
                     second, cyc - fired));
    wait_all_idle();
    expect_fires(second, fires[second] + 4, "re-arm and re-read after the zero-mask take");
    expect_lists(second, lists[second] + 4, "re-arm and re-read after the zero-mask take");
    ring_read_expect(a_cfg(second), cfg_word(333, 8'h01, CND_GE, second_target + 4, 0, 13, 0, 1));
    expect_reread_bit(second, 1'b0, "re-read after the zero-mask take");
  endtask

  // The 22 queue monitors re-arm on group 336 with the target equal to the
  // values, so each gives one fire and one run. Both other monitors run
  // once first, so the round robin serves them last, in number order.
  task zero_mask_take();
    int offset;
    int top;
    int second;
    int shifts [6] = '{-2, -1, 0, 1, 2, 9};
    if (monitors < 24) begin
      fail("bench: the zero-mask case needs 24 monitors");
      return;
    end
    top    = monitors - 2;
    second = monitors - 1;
    disarm_all();
    access_offset(offset);
    if (offset < 20)
      return;

    for (int m = 0; m < top; m++) begin
      mon_config(m, 336, 8'hFF, CND_GE, 40, 0, m % 16, 0, 1);
      mon_arm(m, 1'b1);
    end
    mon_config(top, 331, 8'h01, CND_GE, 90, 1, 12, 0, 1);
    mon_arm(top, 1'b1);
    mon_config(second, 333, 8'h01, CND_GE, 200, 0, 13, 0, 1);
    mon_arm(second, 1'b1);
    core_op(7, 8*331, OP_SET, 90);
    wait_all_idle();
    core_op(7, 8*333, OP_SET, 200);
    wait_all_idle();

    foreach (shifts[i])
      zero_mask_pass(shifts[i], offset, 40 + i, 100 + 10*i, 201 + 4*i);
    check_lists();
    disarm_all();
    zero_mask_read_wait(offset);
  endtask

  // ==========================================================================
  // rearm: a ring read held at the zero-mask take
  // ==========================================================================
  bit     block_on;
  int     block_depth;
  longint block_due;

  // Edge at which the re-read unit takes monitor m if no port competes from
  // now on. Port heads only delay a take, so this is a lower bound.
  function automatic longint take_edge(int m);
    longint at;
    int     n;
    if (!rr_pending[m])
      return -1;
    if (rr_mon >= 0 && rr_left != 8'h00)
      at = cyc + $countones(rr_left) + 4;
    else
      at = (rr_free_at > cyc + 1) ? rr_free_at : cyc + 1;
    for (int i = 1; i <= monitors; i++) begin
      n = (rr_last + i) % monitors;
      if (n == m)
        return at;
      if (rr_pending[n])
        at += (mon_mask[n] == 8'h00) ? 1 : $countones(mon_mask[n]) + 4;
    end
    return -1;
  endfunction

  function automatic bit ports_free();
    for (int p = 0; p < PORTS; p++)
      if (stim[p].size() != 0 || inbuf[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // A read sent now meets the re-read two edges later. The object then
  // competing is the present one if a head already beats it at the next
  // edge, else the next one. The read goes to the port after the bank's
  // last winner, so it wins and holds the object back one edge. Each object
  // after the first of a run is held block_depth times. With block_due set,
  // one read at a time is sent until the take of monitor `top` comes no
  // earlier than that edge.
  task block_runs(int top);
    int       bank;
    int       held_by;
    int       object;
    int       last;
    int       port;
    int       seen;
    int       count;
    bit [7:0] rest;
    seen  = -1;
    count = 0;
    while (block_on) begin
      if (rr_mon >= 0 && rr_mon < top && rr_group == 336 && rr_left != 8'h00) begin
        bank    = bank_of(rr_index);
        held_by = -1;
        for (int i = 1; i <= REQUESTERS; i++) begin
          port = (arb_last[bank] + i) % REQUESTERS;
          if (port == PORTS)
            break;
          if (inbuf[port].size() != 0 && bank_of(inbuf[port][0].index) == bank) begin
            held_by = port;
            break;
          end
        end
        if (held_by >= 0) begin
          object = rr_index;
          last   = held_by;
        end
        else begin
          rest   = rr_left & ~(8'h01 << (rr_index & 7));
          object = (rest != 8'h00) ? 8*rr_group + first_object(rest) : -1;
          last   = (object >= 0) ? arb_last[bank_of(object)] : PORTS;
        end
        if (object != seen) begin
          seen  = object;
          count = 0;
        end
        port = (last == PORTS) ? 0 : last + 1;
        if (object >= 0 && port < PORTS && stim[port].size() == 0 && inbuf[port].size() == 0
            && (block_due >= 0 ? (ports_free() && take_edge(top) < block_due) : count < block_depth)) begin
          push_req(port, 16*(210 + $urandom_range(29)) + bank_of(object), OP_READ, 0);
          count++;
        end
      end
      tick();
    end
  endtask

  // The zero-mask sequence again, with its three frames: the MON_CTRL write
  // that clears re-arm, the MON_CFG write that clears the mask, and a read
  // of another monitor's MON_CFG word whose access edge is the zero-mask
  // take. The queue of 22 runs is stretched by port reads to outlast the
  // first two frames, then runs alone, so the take edge is known when the
  // read is sent. Single port reads then move the take onto the read's
  // access edge. The read must wait and return its own word, not the taken
  // monitor's.
  task zero_mask_read_wait(int offset);
    int        top;
    int        second;
    int        fires [MON_MAX];
    int        lists [MON_MAX];
    int        n;
    int        read_wait;
    int        status_wait;
    longint    w1;
    longint    due;
    longint    lower;
    bit [63:0] second_cfg;
    bit [63:0] d;
    top        = monitors - 2;
    second     = monitors - 1;
    second_cfg = cfg_word(333, 8'h01, CND_GE, 200, 0, 13, 0, 1);

    // queue monitors one object short, the zero-mask monitor below its target
    for (int m = 0; m < top; m++) begin
      mon_config(m, 336, 8'hFF, CND_GE, 60, 0, m % 16, 0, 1);
      mon_arm(m, 1'b1);
    end
    mon_config(top, 331, 8'h01, CND_GE, 90, 1, 12, 0, 1);
    mon_config(second, 333, 8'h01, CND_GE, 200, 0, 13, 0, 1);
    core_op(7, 8*331, OP_SET, 89);
    mon_arm(top, 1'b1);
    for (int k = 0; k < 7; k++)
      push_req(k, 8*336 + k, OP_SET, 60);
    wait_ports_idle();
    if (rr_last != second)
      fail($sformatf("bench: re-read round robin last served monitor %0d, the read case needs %0d", rr_last, second));
    for (int m = 0; m < monitors; m++) begin
      fires[m] = mon_fires[m];
      lists[m] = mon_lists[m];
    end

    // queue and re-arming fires, MON_CTRL write, plain fire, MON_CFG write
    block_on    = 1'b1;
    block_depth = 3;
    block_due   = -1;
    fork
      block_runs(top);
      begin
        @(posedge clk_ring);
        #0.01;
        w1 = cyc + offset;
        push_req(6, 8*336 + 7, OP_SET, 60, w1 - 9);
        push_req(7, 8*331, OP_SET, 90, w1 - 7);
        ring_write_expect(a_ctrl(top), 64'h1, ST_OK);
        if (mon_fires[top] != fires[top] + 1 || mon_fire_cyc[top] >= w1)
          fail($sformatf("bench: re-arming fire of monitor %0d not ahead of the MON_CTRL write at edge %0d", top, w1));

        push_req(7, 8*331, OP_SET, 91);
        n = 0;
        while ((mon_fires[top] < fires[top] + 2 || mon_busy(top)) && n < 400) begin
          tick();
          n++;
        end
        if (n >= 400)
          fail($sformatf("bench: plain fire of monitor %0d or its list read missing", top));
        if (!rr_pending[top])
          fail($sformatf("bench: re-read of monitor %0d no longer pending at the MON_CFG write", top));
        ring_write_expect(a_cfg(top), cfg_word(331, 8'h00, CND_GE, 91, 1, 12, 0, 1), ST_OK);
        if (!rr_pending[top])
          fail($sformatf("bench: re-read of monitor %0d taken before the MON_CFG write was answered", top));
        block_on = 1'b0;
      end
    join

    // runs alone; the read is sent at the first ring edge whose access edge
    // is not before the take
    n = 0;
    while (!requests_granted() && n < 40) begin
      tick();
      n++;
    end
    do begin
      @(posedge clk_ring);
      #0.01;
      lower = take_edge(top);
      due   = cyc + offset;
    end while (lower > due);
    if (lower < 0 || due - lower > 24) begin
      fail($sformatf("bench: queue runs ended too early, take of monitor %0d due at edge %0d, read at %0d",
                     top, lower, due));
      return;
    end

    block_on  = 1'b1;
    block_due = due;
    fork
      block_runs(top);
      begin
        ring_read_expect(a_cfg(second), second_cfg);
        read_wait = int'(win_closed_cyc - win_opened);
        block_on  = 1'b0;
      end
    join
    block_due = -1;
    if (rr_zero_mon != top || rr_zero_at < due || rr_zero_at > due + 1)
      fail($sformatf("bench: zero-mask take of monitor %0d at edge %0d, the read's access edge %0d", rr_zero_mon,
                     rr_zero_at, due));
    $display("NOTE zero-mask take at edge %0d, read of MON_CFG %0d due at edge %0d (moved %0d edges by port reads)",
             rr_zero_at, second, due, due - lower);

    // outcome of the sequence, and the read's wait against a MON_STATUS read
    wait_rereads();
    wait_all_idle();
    expect_fires(top, fires[top] + 2, "re-arming and plain fire of the zero-mask monitor");
    expect_lists(top, lists[top] + 2, "re-arming and plain fire of the zero-mask monitor");
    for (int m = 0; m < top; m++)
      expect_fires(m, fires[m] + 1, "queue monitor on group 336");
    ring_read_expect(a_cfg(top), cfg_word(331, 8'h00, CND_GE, 91, 1, 12, 0, 1));
    ring_read_expect(a_status(top), 64'h0001);
    ring_read(a_status(second), d);
    status_wait = int'(win_closed_cyc - win_opened);
    if (read_wait > status_wait + 8 + monitors)
      fail($sformatf("ring read of MON_CFG %0d at the zero-mask take answered %0d edges after its last byte, a MON_STATUS read %0d, bound %0d more (specification 8.2)",
                     second, read_wait, status_wait, 8 + monitors));
    check_lists();
    disarm_all();
  endtask
`endif

  task finish_run();
    int fires;
    int lists;
    int lost;
    pay_mode[0] = 0;
    pay_mode[1] = 0;
    rsp_mode    = 0;
    gen_on      = 1'b0;
    wait_all_idle();
    tick(20);
    if (!ports_idle() || !emitter_idle(0) || !emitter_idle(1))
      fail("work outstanding at the end of the run");
    check_lists();
    $display("NOTE %0d requests, %0d responses, %0d payload writes, longest head wait %0d edges",
             count_req, count_rsp, count_pay, max_head_wait);
    fires = 0;
    lists = 0;
    lost  = 0;
    for (int m = 0; m < monitors; m++) begin
      fires += mon_fires[m];
      lists += mon_lists[m];
      lost  += mon_lost[m];
    end
    $display("NOTE %0d fires, %0d lists emitted, %0d fires lost to overrun", fires, lists, lost);
    if (trace)
      $display("TRACE END");
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fails);
    $finish;
  endtask

endclass
