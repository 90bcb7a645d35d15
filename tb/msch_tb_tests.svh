  // HELPERS
  function automatic int live_to_row(int p, int rank, int bank, int row);
    int n;
    n = 0;
    foreach (u_model.live_of_port[p][i]) begin
      int k;
      k = u_model.live_of_port[p][i];
      if (u_model.req[k].rank == rank[0] && u_model.req[k].bank == bank && u_model.req[k].row == row &&
          u_model.req[k].done < u_model.req[k].bursts)
        n++;
    end
    return n;
  endfunction

  function automatic bit all_rows_open();
    for (int p = 0; p < 8; p++) begin
      int bank;
      bank = 4 * (p % 4) + p / 4;
      if (!u_model.bk_open[0][bank]) return 0;
    end
    return 1;
  endfunction

  // One port sends row hits to one bank as fast as it is allowed.
  task automatic hit_stream(int p, int rank, int bank, int row, int len);
    @(negedge clk);
    gen_defaults(p);
    g_rank[p] = rank;
    g_banks[p] = 1 << bank;
    g_hit[p] = 100;
    g_rowbase[p] = row;
    g_rows[p] = 1;
    cur_row[rank][bank] = row;
    g_len[p] = len;
    g_colseq[p] = 1;
    g_write[p] = 0;
    g_pre[p] = 0;
    g_budget[p] = 65535;
    g_on[p] = 1;
  endtask

  // Moderate random traffic: short requests with idle gaps of up to gap cycles.
  task automatic random_traffic(int p, int gap);
    @(negedge clk);
    gen_defaults(p);
    g_gap[p] = gap;
    g_lenmax[p] = 3;
    g_on[p] = 1;
  endtask

  task automatic finish_idle_figure();
    foreach (u_model.req[i]) begin
      if (u_model.req[i].idle_ok && u_model.req[i].act_t < 0)
        bench_fail($sformatf("idle-channel request port %0d ID 0x%h got no ACT", u_model.req[i].port, u_model.req[i].id));
    end
  endtask

  // WORKLOAD
  // Peak activity for power: every port saturated with one-burst requests, and one- or two-burst ones on the odd
  // ports, over full-range rows with a random row-hit and row-miss mix, refresh at its default interval. Short
  // requests keep the ingress FIFOs, the port arbiter and the queue writes at the rate the command bus drains them.
  task automatic test_workload();
    logic [31:0] status;
    int fewest;
    longint start_ns;
    longint start_cyc;
    longint requests;
    longint bursts;
    watchdog_cycles = 40000;
    power_on(1, 1);
    @(negedge clk);
    // Each port owns one bank of every bank group in one rank, so that a reused row meets its predecessor in the
    // queue and the mix has real row hits.
    for (int p = 0; p < 8; p++) begin
      gen_defaults(p);
      g_rank[p] = p % 2;
      g_banks[p] = 16'h1111 << (p / 2);
      g_hit[p] = 80;
      g_rowbase[p] = rnd(131072 - 16);
      g_rows[p] = 16;
      g_lenmax[p] = p % 2;
      g_on[p] = 1;
    end
    cycles(1000);
    start_ns = longint'($realtime);
    start_cyc = u_model.cyc;
    requests = u_model.n_accepted;
    bursts = u_model.n_issued_bursts;
    fewest = 48;
    for (int k = 0; k < 30; k++) begin
      cycles(500);
      reg_read(A_STATUS, status);
      if (status[14:8] < fewest) fewest = status[14:8];
    end
    $display("FIGURE peak_from_ns %0d", start_ns);
    $display("FIGURE peak_to_ns %0d", longint'($realtime));
    $display("saturated phase: %0d requests and %0d bursts per 1000 cycles, queue occupancy at least %0d",
             (u_model.n_accepted - requests) * 1000 / (u_model.cyc - start_cyc),
             (u_model.n_issued_bursts - bursts) * 1000 / (u_model.cyc - start_cyc), fewest);
    if (fewest < 46) bench_fail($sformatf("queue holds only %0d entries with every port saturated", fewest));
    drain(30000);
    cycles(100);
    check_counters();
  endtask

  // ROWHIT
  // Row-hit reads over all four bank groups of rank 0, refresh off.
  task automatic test_rowhit();
    longint n;
    longint window;
    watchdog_cycles = 20000;
    window = 4000;
    power_on(0, 1);
    // One priority group for all ports, so that every stream opens its row early.
    reg_write(A_PORT_CLASS, 32'h0000_5555);
    // The hits last about 2,000 cycles beyond the window. With too few, the figure drops and the run fails.
    for (int p = 0; p < 8; p++) begin
      hit_stream(p, 0, 4 * (p % 4) + p / 4, 200 + p, 15);
      g_count[p] = 24;
    end
    cycles(300);
    while (!all_rows_open()) @(negedge clk);
    cycles(200);
    @(negedge clk);
    window_start = tb_cyc;
    window_len = window;
    repeat (window + 2) begin
      @(negedge clk);
      bank_group_check();
    end
    n = (window_cols * 1000) / window;
    $display("FIGURE hit_columns_per_kcycle %0d", n);
    if (n < 500) bench_fail($sformatf("row-hit throughput %0d columns per kcycle, below 500", n));
    if (bg_low_cycles > 0) bench_fail($sformatf("%0d cycles with hits pending in fewer than two bank groups", bg_low_cycles));
    drain(20000);
  endtask

  // A read leaves its row open until idle precharge closes it. A second read of that row is accepted a little
  // earlier each pass, so that the PRE would fall while it is in its port, in the arbiter register or in the
  // queue. A PRE granted up to the accepting edge comes before the acceptance could be seen, and is not judged.
  // The last eight passes repeat the lead of 4 cycles from every port, since each port's handshake must hold
  // idle precharge off by itself. Refresh is off for the case: a REFpb of the case's pair, whose tRFCpb at the
  // 7500 grade's reset values (263 cycles) outlasts the case's 200-cycle wait for its first read, would put a
  // pass out of step.
  task automatic idle_intake_case();
    int idx;
    int hit_idx;
    int judged;
    int bank;
    int row;
    longint t0;
    longint pre_after;
    longint natural;
    longint accepted;
    longint closed;
    longint earlier_pre;
    longint first_cmd;
    int lead;
    int port;
    bank = 6;
    row = 'h2A5;
    reg_write(A_CTRL, 32'h0000_0005);

    // WHEN THE ROW CLOSES BY ITSELF
    wait_idle(3000);
    send_wait(P_CPU, next_req(P_CPU, 0, bank, 0, row, 0, 0, 2, 65535, 0), idx);
    wait_done(idx, 3000);
    t0 = u_model.cyc;
    while (u_model.bk_open[0][bank] && u_model.cyc - t0 < 200) @(negedge clk);
    if (u_model.bk_open[0][bank]) bench_fail("idle precharge did not close the row of the intake case");
    pre_after = u_model.bk_pre_t[0][bank] - u_model.req[idx].first_t;

    // SWEEP OF THE ACCEPTANCE
    judged = 0;
    for (int pass = 0; pass < 22; pass++) begin
      lead = (pass < 14) ? pass : 4;
      port = (pass < 14) ? P_CPU : pass - 14;
      wait_idle(3000);
      send_wait(port, next_req(port, 0, bank, 0, row, 0, 0, 2, 65535, 0), idx);
      t0 = u_model.cyc;
      while (u_model.req[idx].first_t < 0 && u_model.cyc - t0 < 200) @(negedge clk);
      natural = u_model.req[idx].first_t + pre_after;
      earlier_pre = u_model.bk_pre_t[0][bank];
      while (u_model.cyc < natural - lead - 2) @(negedge clk);
      send_wait(port, next_req(port, 0, bank, 0, row, 0, 0, 2, 65535, 0), hit_idx);
      accepted = u_model.req[hit_idx].accept_t;
      t0 = u_model.cyc;
      while (u_model.req[hit_idx].first_t < 0 && u_model.cyc - t0 < 400) @(negedge clk);
      closed = u_model.bk_pre_t[0][bank];
      first_cmd = u_model.req[hit_idx].first_t;
      if (u_model.req[hit_idx].act_t > accepted) first_cmd = u_model.req[hit_idx].act_t;
      wait_done(hit_idx, 3000);
      if (closed == earlier_pre) begin
        $display("idle intake: port %0d accepted %0d cycles before the idle PRE was due, no PRE, first command at +%0d",
                 port, natural - accepted, first_cmd - accepted);
      end else begin
        $display("idle intake: port %0d accepted %0d cycles before the idle PRE was due, PRE at +%0d, first command at +%0d",
                 port, natural - accepted, closed - accepted, first_cmd - accepted);
        if (closed <= accepted + 3) continue;
      end
      judged++;
      if (closed != earlier_pre && closed < u_model.req[hit_idx].first_t)
        bench_fail($sformatf("PRE r0 b%0d %0d cycles after the acceptance of port %0d ID 0x%h closes the row it hits",
                             bank, closed - accepted, port, u_model.req[hit_idx].id));
      if (first_cmd - accepted > 10)
        bench_fail($sformatf("row hit port %0d ID 0x%h accepted at %0d has its first command after %0d cycles",
                             port, u_model.req[hit_idx].id, accepted, first_cmd - accepted));
    end
    if (judged < 16) bench_fail($sformatf("intake case judged on %0d passes only", judged));
    reg_write(A_CTRL, 32'h0000_0007);
  endtask

  // IDLE
  // Requests on an idle channel, with row changes in one bank after idle precharge.
  task automatic test_idle();
    int idx;
    int bank;
    int rank;
    int row;
    int p;
    longint t0;
    watchdog_cycles = 30000;
    power_on(1, 1);
    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd600});
    bank = 3;
    rank = 0;
    row = 100;
    for (int i = 0; i < 40; i++) begin
      wait_idle(3000);
      if (!u_model.idle_global) bench_fail("the channel did not return to idle (idle precharge)");
      p = i % 8;
      if (i % 3 != 1) begin
        bank = rnd(16);
        rank = rnd(2);
      end
      row = 1000 + rnd(5000);
      send_wait(p, next_req(p, rnd(64), bank, rank, row, rnd(2), rnd(4), g_cls[p], 65535, i % 5 == 0), idx);
      wait_done(idx, 3000);
      // Open rows are closed once the channel has nothing to do.
      t0 = u_model.cyc;
      while (u_model.cyc - t0 < 200) begin
        @(negedge clk);
        if (u_model.n_live == 0 && !u_model.bk_open[0].or() && !u_model.bk_open[1].or()) break;
      end
      if (u_model.bk_open[0].or() || u_model.bk_open[1].or())
        bench_fail("a bank is still open 200 cycles after the last request completed");
    end
    idle_intake_case();
    finish_idle_figure();
    $display("idle-channel requests measured %0d", u_model.idle_measured);
    $display("FIGURE act_latency_cycles %0d", u_model.worst_idle_latency);
    if (u_model.idle_measured < 20) bench_fail($sformatf("only %0d requests met the idle definition", u_model.idle_measured));
    if (u_model.worst_idle_latency > 10) bench_fail("idle-channel ACT latency above 10 cycles");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int idx;
    longint n0;
    logic [31:0] status;
    watchdog_cycles = 40000;
    power_on(1, 1);
    reg_write(A_TIMING0, {8'd52, 8'd36, 8'd16, 8'd16});

    // ACT pair in flight: the reset lands a few cycles after an idle-channel acceptance. Refresh is off, so the
    // ACT comes at a known time and the channel is idle again soon after recovery.
    reg_write(A_CTRL, 32'h0000_0005);
    for (int offset = 3; offset <= 10; offset++) begin
      wait_idle(3000);
      send_wait(P_CPU, next_req(P_CPU, 0, rnd(16), rnd(2), 300 + offset, 0, 3, 2, 65535, 0), idx);
      cycles(offset);
      core_reset(10, P_CPU);
      cycles(400);
    end
    $display("ACT-2 sent during core reset %0d times", u_model.n_act2_in_reset);
    if (u_model.n_act2_in_reset == 0) bench_fail("no core reset landed between ACT-1 and ACT-2");
    reg_write(A_CTRL, 32'h0000_0007);

    // In traffic: during a refresh, after a write, and at random points.
    for (int p = 2; p < 8; p++) random_traffic(p, 100);
    cycles(1500);
    n0 = u_model.n_ref;
    while (u_model.n_ref == n0) @(negedge clk);
    core_reset(12, P_GPU);
    cycles(1200);
    n0 = u_model.n_wr;
    while (u_model.n_wr == n0) @(negedge clk);
    core_reset(8, P_DSP);
    cycles(1200);

    // Right after a WR16 with auto-precharge, so recovery meets a bank that is still precharging.
    for (int p = 2; p < 8; p++) g_pre[p] = 60;
    n0 = u_model.n_wr_ap;
    while (u_model.n_wr_ap == n0) @(negedge clk);
    core_reset(8, P_NPU);
    for (int p = 2; p < 8; p++) g_pre[p] = 10;
    cycles(1200);
    for (int k = 0; k < 3; k++) begin
      cycles(300 + rnd(700));
      core_reset(6 + rnd(20), k);
    end
    cycles(1000);
    drain(6000);

    // Recovery waits for CTRL.enable.
    reg_write(A_CTRL, 32'h0000_0006);
    cycles(20);
    core_reset(10, -1);
    cycles(60);
    reg_read(A_STATUS, status);
    if (!status[1]) bench_fail("STATUS[1] low while recovery waits for CTRL.enable");
    send_wait(P_VID, next_req(P_VID, 8, 5, 1, 77, 0, 1, 2, 65535, 0), idx);
    cycles(100);
    if (u_model.req[idx].done != 0) bench_fail("request served with CTRL.enable low");
    reg_write(A_CTRL, 32'h0000_0007);
    wait_done(idx, 1000);
    cycles(20);
    reg_read(A_STATUS, status);
    if (status[1]) bench_fail("STATUS[1] still high after recovery");
    check_registers();
    drain(4000);
    check_counters();
  endtask

  // CONFIGURATION RESET
  task automatic test_cfg_reset();
    watchdog_cycles = 30000;
    power_on(1, 1);
    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd80});
    reg_write(A_AGING, 32'h0810_2040);
    reg_write(A_URGENT_PORTS, 32'h0000_0013);
    reg_write(A_GROUP_HOLD, 32'd6);
    reg_write(A_TIMING1, {8'd4, 8'd2, 8'd20, 8'd4});
    for (int p = 0; p < 8; p++) random_traffic(p, 100);
    cycles(3000);

    // A read in flight when the reset falls.
    @(negedge clk);
    axil_araddr = A_TIMING2;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    cfg_sample();
    while (!axil_arready) begin
      @(negedge clk);
      cfg_sample();
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    cfg_reset(10);
    check_registers();
    cycles(2500);
    check_counters();
    cfg_reset(7);
    cycles(2500);
    drain(6000);
    cycles(50);
    check_counters();
    check_registers();

    // Video urgency survives the configuration resets. Refresh is off for the case: its GPU stream keeps the
    // rank's refresh rotation waiting at the case's bank pair until the debt reaches its limit, and that
    // REFpb's tRFCpb alone is close to the case's 250 cycles of slack.
    reg_write(A_CTRL, 32'h0000_0005);
    urgent_port_case(P_VID, 40, 0);
  endtask

  // INIT AND PHY UPDATE
  task automatic test_init_phyupd();
    int idx [6];
    longint t0;
    watchdog_cycles = 30000;
    init_auto = 0;
    @(negedge clk);
    cfg_rst_n = 1'b0;
    core_reset_req = 1;
    cycles(12);
    cfg_rst_n = 1'b1;
    core_reset_req = 0;
    cycles(4);
    reg_expect(A_CTRL, 32'h0000_0002);
    reg_expect(A_TIMING4, 32'h2006_00E0);
    for (int p = 0; p < 6; p++) send_wait(p, next_req(p, 4 * p, p, p % 2, 10 + p, p % 2, 1, g_cls[p], 65535, 0), idx[p]);
    cycles(100);
    reg_write(A_CTRL, 32'h0000_0003);
    cycles(100);
    if (dfi_init_start) bench_fail("dfi_init_start high with CTRL.init_start low");
    reg_write(A_CTRL, 32'h0000_0007);
    t0 = u_model.cyc;
    while (!dfi_init_start && u_model.cyc - t0 < 16) @(negedge clk);
    if (!dfi_init_start) bench_fail("dfi_init_start does not follow CTRL.init_start");
    cycles(80);
    for (int p = 0; p < 6; p++) if (u_model.req[idx[p]].done != 0) bench_fail("request served before dfi_init_complete");
    @(negedge clk);
    init_delay = 0;
    init_auto = 1;
    for (int p = 0; p < 6; p++) wait_done(idx[p], 1000);
    reg_write(A_CTRL, 32'h0000_0003);
    t0 = u_model.cyc;
    while (dfi_init_start && u_model.cyc - t0 < 16) @(negedge clk);
    if (dfi_init_start) bench_fail("dfi_init_start stays high after CTRL.init_start is cleared");

    // PHY updates in traffic, of several lengths, then one on an idle channel.
    for (int p = 0; p < 8; p++) random_traffic(p, 100);
    for (int k = 0; k < 6; k++) begin
      int length [6] = '{20, 60, 100, 5, 150, 40};
      cycles(300 + rnd(300));
      @(negedge clk);
      dfi_phyupd_type = 2'(k);
      phy_req_want = 1;
      cycles(length[k]);
      phy_req_want = 0;
    end
    cycles(500);
    drain(6000);
    cycles(200);
    phy_req_want = 1;
    cycles(30);
    phy_req_want = 0;
    cycles(100);
    check_counters();
  endtask

  // URGENCY AND AGING
  task automatic urgent_over_hits(int budget, int bound);
    int idx;
    int waiting;
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(600);
    send_wait(P_DISP, next_req(P_DISP, 0, 5, 0, 'h200 + budget % 256, 0, 0, 3, budget, 0), idx);
    wait_done(idx, 3000);
    waiting = live_to_row(P_GPU, 0, 5, 'h100);
    $display("display request with budget %0d done %0d cycles after acceptance, %0d GPU hits still waiting",
             budget, u_model.req[idx].cpl_t - u_model.req[idx].accept_t, waiting);
    if (u_model.req[idx].cpl_t - u_model.req[idx].accept_t > bound)
      bench_fail($sformatf("urgent display request took %0d cycles, more than %0d", u_model.req[idx].cpl_t - u_model.req[idx].accept_t, bound));
    if (waiting == 0) bench_fail("urgency case not exercised: no GPU hit was waiting");
    all_ports_off();
    drain(6000);
  endtask

  // Two columns in a row to one of two tied banks, with no traffic command between them, while the other bank
  // had a row hit ready. A bank counts as ready when it is open and streaming and none of its requests ended in
  // the last few cycles, since the queue then still looks for its next row hit.
  task automatic tied_banks_watch(int bank_a, int bank_b, longint length, output int repeats, output int cas_seen,
                                  output int wrong);
    int last;
    bit traffic_since;
    longint last_col [2];
    longint last_end [2];
    repeats = 0;
    cas_seen = 0;
    wrong = 0;
    last = -1;
    traffic_since = 1;
    last_col = '{-1000, -1000};
    last_end = '{-1000, -1000};
    repeat (length) begin
      @(negedge clk);
      #(2 * SAMPLE_DELAY);
      if (dfi_cs == 2'b00) continue;
      if (dfi_address[2:0] == 3'b001) begin
        cas_seen++;
      end else if (dfi_cs == 2'b01 && dp_issue_valid && (dp_issue_bank == bank_a || dp_issue_bank == bank_b)) begin
        int x;
        int y;
        int other_bank;
        x = (dp_issue_bank == bank_a) ? 0 : 1;
        y = 1 - x;
        other_bank = (y == 0) ? bank_a : bank_b;
        if (x == last && !traffic_since) begin
          repeats++;
          if (u_model.bk_open[0][other_bank] && u_model.cyc - last_end[y] > 12 && u_model.cyc - last_col[y] < 16 &&
              u_model.cyc - u_model.bk_act_t[0][other_bank] > 24) begin
            wrong++;
            bench_fail($sformatf("bank %0d took two column slots in a row while tied bank %0d was ready", dp_issue_bank, other_bank));
          end
        end
        last = x;
        traffic_since = 0;
        last_col[x] = u_model.cyc;
        if (dp_issue_last) last_end[x] = u_model.cyc;
      end else if (dfi_address[2:0] != 3'b011 && !(dfi_address[2:0] == 3'b000 && dfi_address[6:3] != 4'b0001)) begin
        traffic_since = 1;
      end
    end
  endtask

  task automatic tied_banks_case();
    int repeats;
    int cas_seen;
    int wrong;
    hit_stream(P_GPU, 0, 1, 'h31, 7);
    hit_stream(P_NPU, 0, 2, 'h32, 7);
    cycles(300);
    fork
      tied_banks_watch(1, 2, 3000, repeats, cas_seen, wrong);
      for (int k = 0; k < 29; k++) begin
        send(P_CPU, next_req(P_CPU, 0, k % 16, 1, 'h40 + k, 0, 0, 2, 65535, 0));
        cycles(100);
      end
    join
    $display("tied banks: %0d CAS, %0d repeated turns, %0d of them taken from a ready bank", cas_seen, repeats, wrong);
    if (cas_seen < 20) bench_fail("tied-bank case not exercised: too few CAS");
    all_ports_off();
    drain(8000);
  endtask

  // Watches the ACT slots of the request's rank from its deadline until its own ACT. An ACT for another request
  // later than the urgent-entry bound, while the request's bank could take its ACT, fails the run.
  task automatic urgent_act_watch(int idx, longint limit);
    int rank;
    int bank;
    longint due;
    longint t0;
    rank = u_model.req[idx].rank;
    bank = u_model.req[idx].bank;
    due = u_model.deadline_of(idx);
    t0 = u_model.cyc;
    while (u_model.req[idx].act_t < 0 && u_model.cyc - t0 < limit) begin
      @(negedge clk);
      #(2 * SAMPLE_DELAY);
      if (dfi_cs[rank] && dfi_address[2:0] == 3'b111 && int'(dfi_address[10:7]) != bank &&
          u_model.act_bank_ready(rank, bank) &&
          u_model.cyc > due + u_model.URGENT_BOUND + u_model.promotions_between(idx, due - 40)) begin
        bench_fail($sformatf("urgent port %0d ID 0x%h passed over by ACT r%0d b%0d %0d cycles after its deadline",
                             u_model.req[idx].port, u_model.req[idx].id, rank, dfi_address[10:7], u_model.cyc - due));
        break;
      end
    end
  endtask

  // A display request of class 0 enters the empty queue while CTRL.enable is low, and class-3 misses to the other
  // banks of rank 0 queue behind it. With tRRD 8 and tFAW 32 they take every ACT slot of the rank, so only the
  // display request's urgent bit lets it in. Shortly before its deadline five ports stream one-burst row hits to
  // rank 1, whose grants, links and dropped scans keep the rescan engine busy in most cycles. Its sweep then
  // reaches the display request's bank late, and the bound holds only through the promotion of the urgent bit.
  // An idle gap of a different length before each pass moves the sweep's place at the deadline. The first pass
  // has no deadline and shows how long the class order alone holds the request.
  task automatic urgent_closed_bank_case();
    int miss_port [2] = '{P_GPU, P_NPU};
    int stream_port [5] = '{P_CAM, P_CPU, P_VID, P_DSP, P_SYS};
    int stream_bank [5] = '{14, 2, 6, 10, 3};
    int idx;
    int budget;
    longint waited;
    longint first_wait;
    longint worst;
    reg_write(A_TIMING1, 32'h0402_2008);
    worst = 0;
    for (int pass = 0; pass < 13; pass++) begin
      budget = (pass == 0) ? 65535 : 120;
      wait_idle(4000);
      cycles(5 * pass % 32);
      reg_write(A_CTRL, 32'h0000_0004);
      cycles(16);
      send_wait(P_DISP, next_req(P_DISP, 0, 9, 0, 'h777 + pass, 0, 0, 0, budget, 0), idx);
      foreach (miss_port[i]) begin
        int p;
        p = miss_port[i];
        gen_defaults(p);
        g_rank[p] = 0;
        g_banks[p] = 16'hFDFF;
        g_hit[p] = 0;
        g_rows[p] = 4096;
        g_len[p] = 0;
        g_cls[p] = 3;
        g_budget[p] = 65535;
        g_pre[p] = 100;
        g_write[p] = 0;
        g_count[p] = 16;
        g_on[p] = 1;
      end
      cycles(24);
      reg_write(A_CTRL, 32'h0000_0005);

      // Row-hit streams on rank 1
      if (pass > 0) begin
        while (u_model.cyc < u_model.req[idx].accept_t + budget - 50 - rnd(20)) @(negedge clk);
        foreach (stream_port[i]) begin
          hit_stream(stream_port[i], 1, stream_bank[i], 'h440 + i, 0);
          g_count[stream_port[i]] = 16;
        end
        urgent_act_watch(idx, 2000);
      end

      wait_done(idx, 4000);
      waited = u_model.req[idx].act_t - u_model.req[idx].accept_t;
      if (pass == 0) first_wait = waited;
      else if (waited > worst) worst = waited;
      all_ports_off();
      drain(6000);
    end
    reg_write(A_TIMING1, 32'h0402_1004);
    $display("class-0 display ACT against class-3 misses: %0d cycles without a deadline, at most %0d with a budget of 120",
             first_wait, worst);
    if (first_wait <= 120 + 8 + u_model.URGENT_BOUND)
      bench_fail("urgent closed-bank case not exercised: the class order alone let the request through");
  endtask

  task automatic test_urgency();
    int idx;
    int idx2;
    int most;
    watchdog_cycles = 50000;
    power_on(1, 1);
    // Refresh off, so that only urgency or aging can close a row that still has queued hits.
    reg_write(A_CTRL, 32'h0000_0005);
    reg_write(A_AGING, 32'hFFFF_FFFF);

    // Deadline passes in the queue.
    urgent_over_hits(40, 40 + 250);
    urgent_over_hits(3, 250);

    // Budgets at the top of the range are not urgent: the miss waits for the queued hits.
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(600);
    send_wait(P_DISP, next_req(P_DISP, 0, 5, 0, 'h300, 0, 0, 3, 65535, 0), idx);
    send_wait(P_DISP, next_req(P_DISP, 8, 5, 0, 'h301, 0, 0, 3, 65532, 0), idx2);
    most = 0;
    fork
      begin
        cycles(1500);
        g_on[P_GPU] = 0;
      end
      begin
        while (u_model.req[idx].first_t < 0 || u_model.req[idx2].first_t < 0) begin
          @(negedge clk);
          if (u_model.req[idx].first_t == u_model.cyc || u_model.req[idx2].first_t == u_model.cyc) begin
            int n;
            n = live_to_row(P_GPU, 0, 5, 'h100);
            if (n > most) most = n;
          end
        end
      end
    join
    $display("non-urgent display misses issued with up to %0d GPU hits outstanding", most);
    if (most > 70) bench_fail("a display miss with budget near 65535 passed queued row hits");
    drain(8000);

    // Aging lets a system-port miss through. The system port first shows that it gets into the queue.
    reg_write(A_AGING, 32'hFFFF_FF04);
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(600);
    send_wait(P_SYS, next_req(P_SYS, 0, 6, 0, 'h500, 0, 0, 0, 65535, 0), idx);
    wait_done(idx, 4000);
    if (u_model.req[idx].cpl_t >= 0)
      $display("system request to an idle bank done %0d cycles after acceptance", u_model.req[idx].cpl_t - u_model.req[idx].accept_t);
    send_wait(P_SYS, next_req(P_SYS, 0, 5, 0, 'h500, 0, 0, 0, 65535, 0), idx);
    wait_done(idx, 4000);
    if (u_model.req[idx].cpl_t >= 0)
      $display("aged system request done %0d cycles after acceptance", u_model.req[idx].cpl_t - u_model.req[idx].accept_t);
    if (u_model.req[idx].cpl_t - u_model.req[idx].accept_t > 800) bench_fail("aged request not promoted over row hits");
    if (live_to_row(P_GPU, 0, 5, 'h100) == 0) bench_fail("aging case not exercised: no GPU hit was waiting");
    all_ports_off();
    drain(8000);
    reg_write(A_AGING, 32'hFFFF_FFFF);

    // An urgent request behind a non-urgent one to the same row promotes the head of its chain.
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(600);
    send_wait(P_NPU, next_req(P_NPU, 0, 5, 0, 'h700, 0, 0, 1, 65535, 0), idx2);
    cycles(30);
    send_wait(P_CAM, next_req(P_CAM, 8, 5, 0, 'h700, 0, 0, 3, 40, 0), idx);
    wait_done(idx, 3000);
    if (u_model.req[idx].cpl_t >= 0) begin
      $display("urgent request behind its chain head done %0d cycles after acceptance", u_model.req[idx].cpl_t - u_model.req[idx].accept_t);
      if (u_model.req[idx].cpl_t - u_model.req[idx].accept_t > 40 + 300) bench_fail("urgent request did not promote the head of its chain");
    end
    if (live_to_row(P_GPU, 0, 5, 'h100) == 0) bench_fail("chain promotion case not exercised: no GPU hit was waiting");
    all_ports_off();
    drain(8000);

    // Deadline passes while the request waits in its FIFO behind a full queue.
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(600);
    for (int k = 0; k < 10; k++) send(P_DISP, next_req(P_DISP, 0, 9, 1, 'h40, 0, 15, 3, 65535, 0));
    send_wait(P_DISP, next_req(P_DISP, 0, 5, 0, 'h600, 0, 0, 3, 8, 0), idx);
    wait_done(idx, 4000);
    $display("display request late in its FIFO done %0d cycles after acceptance", u_model.req[idx].cpl_t - u_model.req[idx].accept_t);
    if (u_model.req[idx].cpl_t - u_model.req[idx].accept_t > 900) bench_fail("request whose deadline passed in its FIFO not served as urgent");
    if (live_to_row(P_GPU, 0, 5, 'h100) == 0) bench_fail("FIFO deadline case not exercised: no GPU hit was waiting");
    all_ports_off();
    drain(8000);

    // Class 3 alone, keys differing only in row hit and direction: display reads to one open row of bank 1,
    // and one-burst camera writes that all miss. Whenever the reads may follow the writes again, the read hit
    // must win over the write misses that wait for their ACT.
    reg_write(A_AGING, 32'hFFFF_FFFF);
    hit_stream(P_DISP, 0, 1, 'h77, 3);
    g_gap[P_DISP] = 40;
    @(negedge clk);
    gen_defaults(P_CAM);
    g_banks[P_CAM] = 16'hFFFD;
    g_hit[P_CAM] = 0;
    g_rows[P_CAM] = 4096;
    g_len[P_CAM] = 0;
    g_write[P_CAM] = 100;
    g_budget[P_CAM] = 65535;
    g_gap[P_CAM] = 2;
    g_on[P_CAM] = 1;
    cycles(1500);
    all_ports_off();
    drain(6000);

    // Two tied banks of one bank group share the column slots in turn. The CAS before each read to rank 1 is
    // the only command between them that is not traffic, and leaves the turn where it was.
    tied_banks_case();

    urgent_closed_bank_case();

    // Across a core reset the time base restarts and budgets keep their meaning.
    hit_stream(P_GPU, 0, 5, 'h100, 3);
    cycles(800);
    core_reset(10, -1);
    urgent_over_hits(40, 40 + 250);
    urgent_over_hits(0, 250);
  endtask

  // ORDERING
  task automatic test_ordering();
    int row_queue_count;
    int e1;
    int e2;
    int e3;
    watchdog_cycles = 60000;
    row_queue_count = 100;
    void'($value$plusargs("row_queue=%d", row_queue_count));
    power_on(1, 1);

    // Reads of class 1 from two ports and a write of class 2 from a third, to one row and column.
    for (int round = 0; round < 2; round++) begin
      hit_stream(P_DSP, 0, 6, 'h10, 15);
      g_count[P_DSP] = 20;
      cycles(40);
      if (round == 0) begin
        send_wait(P_GPU, next_req(P_GPU, 5, 6, 0, 'h20, 0, 0, 1, 65535, 0), e1);
        cycles(30);
        send_wait(P_NPU, next_req(P_NPU, 5, 6, 0, 'h20, 0, 0, 1, 65535, 0), e2);
        cycles(30);
        send_wait(P_CPU, next_req(P_CPU, 5, 6, 0, 'h20, 1, 0, 2, 65535, 0), e3);
      end else begin
        send_wait(P_CPU, next_req(P_CPU, 9, 6, 0, 'h21, 1, 1, 2, 65535, 0), e1);
        cycles(30);
        send_wait(P_GPU, next_req(P_GPU, 9, 6, 0, 'h21, 0, 1, 1, 65535, 0), e2);
        cycles(30);
        send_wait(P_NPU, next_req(P_NPU, 10, 6, 0, 'h21, 0, 0, 1, 65535, 0), e3);
      end
      wait_done(e3, 6000);
      wait_done(e2, 100);
      wait_done(e1, 100);
      $display("same-row round %0d issued at %0d %0d %0d", round, u_model.req[e1].first_t, u_model.req[e2].first_t, u_model.req[e3].first_t);
      if (!(u_model.req[e1].last_t < u_model.req[e2].first_t && u_model.req[e2].last_t < u_model.req[e3].first_t))
        bench_fail("same-row requests not issued in queue order");
      drain(4000);
    end

    // A full queue of one row from two ports, reads and writes mixed.
    for (int p = P_GPU; p <= P_CPU; p++) begin
      @(negedge clk);
      gen_defaults(p);
      g_rank[p] = 1;
      g_banks[p] = 1 << 10;
      g_hit[p] = 100;
      g_rowbase[p] = 'h77;
      g_rows[p] = 1;
      g_len[p] = 3;
      g_write[p] = 50;
      g_pre[p] = 20;
      g_budget[p] = 65535;
      g_count[p] = row_queue_count;
      g_on[p] = 1;
    end
    drain(12000);

    // A write and a read of one row from two ports, the read accepted 0 to 10 cycles after the write on an idle
    // channel, so that it enters the queue around the write's ACT and last grant. Both enter the queue in
    // acceptance order, so the read must see the write.
    for (int offset = 0; offset <= 10; offset++) begin
      int a;
      int b;
      cycles(60);
      @(negedge clk);
      txq[P_CPU].push_back(next_req(P_CPU, 7, offset % 16, offset % 2, 'h400 + offset, 1, 0, 2, 65535, 0));
      if (offset > 0) cycles(offset);
      txq[P_GPU].push_back(next_req(P_GPU, 7, offset % 16, offset % 2, 'h400 + offset, 0, 0, 1, 65535, 0));
      drain(1000);
      a = u_model.req.size() - 2;
      b = u_model.req.size() - 1;
      if (offset > 0 && !(u_model.req[a].last_t < u_model.req[b].first_t))
        bench_fail($sformatf("read accepted %0d cycles after a write to its row issued first", offset));
    end

    // A full queue of one-burst requests: every issue-bus transfer must carry its own request's fields.
    for (int p = 0; p < 8; p++) begin
      @(negedge clk);
      gen_defaults(p);
      g_len[p] = 0;
      g_count[p] = 150;
      g_on[p] = 1;
    end
    drain(12000);

    // One port reuses an ID: the row hit may pass the miss, and each tag returns once.
    @(negedge clk);
    txq[P_SYS].push_back(next_req(P_SYS, 0, 13, 0, 3, 0, 3, 0, 65535, 0));
    txq[P_SYS].push_back(make_req(0, 12, 0, 9, 0, 'h5, 15, 0, 65535, 0));
    txq[P_SYS].push_back(make_req(16, 13, 0, 3, 0, 'h5, 0, 0, 65535, 0));
    drain(2000);

    // Same-row requests arriving at every spacing, so some enter as the last burst before them is granted. The
    // load stays below what one bank can serve, because the key lets hits of one row starve a row miss.
    for (int p = P_VID; p <= P_NPU; p++) begin
      @(negedge clk);
      gen_defaults(p);
      g_rank[p] = 0;
      g_banks[p] = 1 << 3;
      g_hit[p] = 90;
      g_rowbase[p] = 'h55;
      g_rows[p] = 2;
      g_len[p] = -1;
      g_lenmax[p] = 3;
      g_write[p] = 40;
      g_pre[p] = 30;
      g_gap[p] = 48;
      g_count[p] = 150;
      g_on[p] = 1;
    end
    drain(20000);
    for (int p = P_VID; p <= P_NPU; p++) begin
      @(negedge clk);
      g_len[p] = 0;
      g_count[p] = 150;
      g_gap[p] = 20;
      g_on[p] = 1;
    end
    drain(20000);
  endtask

  // PROTOCOL
  task automatic test_protocol();
    int idx;
    longint n0;
    watchdog_cycles = 40000;
    power_on(1, 1);
    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd390});
    reg_write(A_TIMING0, {8'd48, 8'd16, 8'd15, 8'd15});

    // Column then PRE at the minimum tRTP and tWR: a row miss right behind a column. Refresh is off in this sweep
    // and in the tRAS sweep, since on an idle channel it pulls in a REFpb that each wait for idle would sit out.
    reg_write(A_CTRL, 32'h0000_0005);
    for (int k = 0; k < 8; k++) begin
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 0, 1 + k, k % 2, 'h100, k >= 4, 0, 2, 65535, 0));
      send(P_CPU, next_req(P_CPU, 0, 1 + k, k % 2, 'h101, 0, 0, 2, 65535, 0));
      drain(2000);
    end
    $display("RD16 to PRE %0d cycles (tRTP %0d), WR16 to PRE %0d cycles (tWR %0d)",
             u_model.min_rd_pre, u_model.lo[12], u_model.min_wr_pre, u_model.lo[11]);
    if (u_model.min_rd_pre != u_model.lo[12]) bench_fail("no PRE at the minimum tRTP after RD16");
    if (u_model.min_wr_pre != u_model.lo[11]) bench_fail("no PRE at the minimum tWR after WR16");
    reg_write(A_CTRL, 32'h0000_0007);

    // Write with auto-precharge, then a read of the same row at several spacings.
    for (int gap = 0; gap < 48; gap += 6) begin
      send(P_CPU, next_req(P_CPU, 4, 2, 0, 'h40, 1, 1, 2, 65535, 1));
      cycles(gap);
      send(P_GPU, next_req(P_GPU, 4, 2, 0, 'h40, 0, 1, 1, 65535, gap % 12 == 0));
      drain(2000);
    end

    // A request with its precharge bit to an open row, and another to that row entering the queue around its
    // last grant: either outcome of auto-precharge is legal, and both must complete.
    for (int offset = 0; offset <= 10; offset++) begin
      cycles(60);
      send(P_VID, next_req(P_VID, 0, 6, 0, 'h90, 0, 3, 2, 65535, 0));
      cycles(20);
      send(P_CPU, next_req(P_CPU, 8, 6, 0, 'h90, 1, 0, 2, 65535, 1));
      if (offset > 0) cycles(offset);
      send(P_GPU, next_req(P_GPU, 9, 6, 0, 'h90, 0, 0, 1, 65535, 0));
      drain(2000);
    end

    // WCK stops after tWCKIDLE and restarts with a CAS.
    n0 = u_model.n_cas;
    for (int k = 0; k < 6; k++) begin
      send_wait(P_VID, next_req(P_VID, 2 * k, 4, 1, 'h33, 0, 0, 2, 65535, 0), idx);
      wait_done(idx, 500);
      cycles(60);
    end
    $display("CAS for six reads 60 cycles apart: %0d", u_model.n_cas - n0);
    if (u_model.n_cas - n0 < 6) bench_fail("WCK did not stop between reads spaced beyond tWCKIDLE");
    n0 = u_model.n_cas;
    for (int k = 0; k < 6; k++) begin
      send_wait(P_VID, next_req(P_VID, 2 * k, 4, 1, 'h33, 0, 0, 2, 65535, 0), idx);
      wait_done(idx, 500);
      cycles(12);
    end
    $display("CAS for six reads 12 cycles apart: %0d", u_model.n_cas - n0);

    // With tRAS longer than the column's own wait, the PRE for a row miss behind a write or a read comes exactly
    // tRAS after the ACT, in every bank.
    reg_write(A_TIMING0, {8'd80, 8'd60, 8'd15, 8'd15});
    reg_write(A_TIMING2, {8'd20, 8'd12, 8'd21, 8'd16});
    reg_write(A_CTRL, 32'h0000_0005);
    wait_idle(3000);
    u_model.max_act_pre = 0;
    for (int k = 0; k < 64; k++) begin
      int rank;
      int bank;
      rank = (k / 16) % 2;
      bank = k % 16;
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 2 * k % 64, bank, rank, 'h200 + k, k < 32, 0, 2, 65535, 0));
      send(P_CPU, next_req(P_CPU, 0, bank, rank, 'h280 + k, 0, 0, 2, 65535, 0));
      drain(2000);
    end
    wait_idle(3000);
    $display("longest ACT to PRE with tRAS 60: %0d cycles", u_model.max_act_pre);
    if (u_model.max_act_pre != 60) bench_fail($sformatf("PRE %0d cycles after ACT where tRAS 60 was the only wait", u_model.max_act_pre));
    reg_write(A_CTRL, 32'h0000_0007);
    reg_write(A_TIMING0, {8'd48, 8'd16, 8'd15, 8'd15});
    reg_write(A_TIMING2, 32'h270C_1510);

    // Turnarounds, ranks and the four-activate window under mixed traffic.
    reg_write(A_TIMING1, {8'd4, 8'd2, 8'd32, 8'd4});
    for (int p = 0; p < 8; p++) begin
      random_traffic(p, 40);
      g_hit[p] = 20;
      g_len[p] = 1;
      g_write[p] = 50;
    end
    cycles(4000);
    drain(6000);
  endtask

  // REFRESH
  task automatic test_refresh();
    longint rank_base [2];
    watchdog_cycles = 40000;
    power_on(1, 1);

    // Pull-in on an idle channel, then requests arriving one by one.
    cycles(1500);
    for (int p = 0; p < 8; p++) random_traffic(p, 300);
    cycles(3000);
    drain(4000);
    $display("refresh after pull-in: spread %0.2f", u_model.ref_worst_range);

    // Saturated row hits with a short refresh interval.
    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd80});
    for (int p = 0; p < 8; p++) begin
      hit_stream(p, 0, 4 * (p % 4) + p / 4, 300 + p, 15);
      g_count[p] = 40;
    end
    drain(20000);

    // Row hits to bank 2 and misses to bank 10, one bank pair, while its refresh reaches the postponement limit.
    hit_stream(P_DISP, 0, 2, 'h21, 15);
    g_count[P_DISP] = 40;
    @(negedge clk);
    gen_defaults(P_CPU);
    g_rank[P_CPU] = 0;
    g_banks[P_CPU] = 1 << 10;
    g_hit[P_CPU] = 0;
    g_rows[P_CPU] = 64;
    g_gap[P_CPU] = 40;
    g_count[P_CPU] = 40;
    g_on[P_CPU] = 1;
    drain(20000);
    $display("longest time between refreshes of one pair %0.2f tREFIpb", u_model.max_pair_gap);

    // After a core reset the debt starts at the postponement limit, and an idle channel pulls refresh in to
    // minus the pull-in limit: 8 + 8 REFpb per rank beyond the interval's own.
    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd600});
    cycles(200);
    core_reset(10, -1);
    while (u_model.need_preab1) @(negedge clk);
    for (int r = 0; r < 2; r++) rank_base[r] = u_model.n_ref_rank[r];
    cycles(3000);
    for (int r = 0; r < 2; r++) begin
      longint n;
      n = u_model.n_ref_rank[r] - rank_base[r];
      $display("rank %0d: %0d REFpb in 3000 idle cycles after recovery, 21 expected", r, n);
      if (n < 8 + 8 + 3000 / 600 - 1 || n > 8 + 8 + 3000 / 600 + 2)
        bench_fail($sformatf("rank %0d issued %0d REFpb after recovery, expected about 21", r, n));
    end
    check_counters();
  endtask

  // CONFIGURATION
  // Random register contents that keep the channel legal: timings at or above their defaults, regulators off.
  function automatic logic [31:0] safe_value(int idx);
    logic [31:0] v;
    v = rand32();
    case (idx)
      4, 5, 6, 7: begin
        for (int b = 0; b < 4; b++) v[8*b +: 8] = u_model.reg_default(idx) >> (8 * b);
        for (int b = 0; b < 4; b++) v[8*b +: 8] = v[8*b +: 8] + 8'(rnd(40));
      end
      8:       v = {8'(32 + rnd(64)), 8'(6 + rnd(40)), 7'd0, 9'(224 + rnd(280))};
      9:       v = 32'(4 + rnd(40));
      10:      v = {8'h00, 4'(rnd(9)), 4'(1 + rnd(8)), 16'(120 + rnd(4000))};
      16, 17, 18, 19, 20, 21, 22, 23: v[31] = 1'b0;
      default: ;
    endcase
    return v;
  endfunction

  task automatic test_config();
    int regulator_window;
    int rates [8] = '{8, 12, 16, 20, 6, 10, 14, 4};
    int sweep [19] = '{4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 25};
    longint port_base [8];
    logic [31:0] data;
    logic [1:0] resp;
    longint ta;
    longint tr;
    longint n0;
    longint n1;
    longint total;
    watchdog_cycles = 60000;
    regulator_window = 4000;
    void'($value$plusargs("regulator_window=%d", regulator_window));
    power_on(1, 1);

    // Register access rules.
    axi_write(12'h0FC, 32'h1234_5678, 4'hF, resp);
    if (resp !== 2'b11) bench_fail($sformatf("write to an unmapped address answered %b", resp));
    axi_read(12'h0FC, data, resp, ta, tr);
    if (resp !== 2'b11 || data !== 32'd0) bench_fail($sformatf("read of an unmapped address answered %b with 0x%h", resp, data));
    axi_write(A_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== 2'b00) bench_fail("write to STATUS not answered OKAY");
    axi_write(A_GROUP_WT, 32'hAABB_CCDD, 4'b0100, resp);
    reg_expect(A_GROUP_WT, 32'h08BB_0800);
    reg_write(A_GROUP_WT, 32'h0808_0800);

    // Timing writes in traffic.
    for (int p = 0; p < 8; p++) random_traffic(p, 60);
    for (int k = 0; k < 12; k++) begin
      cycles(400);
      case (rnd(7))
        0: reg_write(A_TIMING0, {8'(48 + rnd(8)), 8'(34 + rnd(8)), 8'(15 + rnd(6)), 8'(15 + rnd(6))});
        1: reg_write(A_TIMING1, {8'(4 + rnd(3)), 8'(2 + rnd(3)), 8'(16 + rnd(12)), 8'(4 + rnd(3))});
        2: reg_write(A_TIMING2, {8'(39 + rnd(6)), 8'(12 + rnd(6)), 8'(21 + rnd(6)), 8'(16 + rnd(6))});
        3: reg_write(A_TIMING3, {8'(17 + rnd(6)), 8'(72 + rnd(10)), 8'(6 + rnd(6)), 8'(8 + rnd(6))});
        4: reg_write(A_TIMING4, {8'(32 + rnd(10)), 8'(6 + rnd(4)), 7'd0, 9'(224 + rnd(20))});
        5: reg_write(A_TIMING5, 32'(4 + rnd(5)));
        default: reg_write(A_REFRESH, {8'h00, 4'(4 + rnd(5)), 4'(4 + rnd(5)), 16'(90 + rnd(30))});
      endcase
    end
    check_registers();
    drain(8000);

    // Bandwidth regulator: 16/256 bursts per cycle, depth 4, default timing. Refresh is off meanwhile, because a
    // refresh stalls the bank for longer than the bucket can hold tokens.
    reg_write(A_CTRL, 32'h0000_0005);
    reg_write(A_TIMING0, 32'h3022_0F0F);
    reg_write(A_TIMING1, 32'h0402_1004);
    reg_write(A_TIMING2, 32'h270C_1510);
    reg_write(A_TIMING3, 32'h1148_0608);
    reg_write(A_TIMING4, 32'h2006_00E0);
    reg_write(A_TIMING5, 32'h0000_0004);
    reg_write(A_REGULATOR + 12'd8, 32'h8004_0010);
    hit_stream(P_GPU, 0, 7, 'h5, 0);
    cycles(800);
    n0 = u_model.n_port_bursts[P_GPU];
    cycles(regulator_window);
    n1 = u_model.n_port_bursts[P_GPU] - n0;
    $display("regulated GPU port: %0d bursts in %0d cycles, %0d expected", n1, regulator_window, regulator_window / 16);
    if (n1 < regulator_window / 16 - 8 || n1 > regulator_window / 16 + 4 + 8)
      bench_fail($sformatf("regulator passes %0d bursts in %0d cycles, expected %0d", n1, regulator_window, regulator_window / 16));
    reg_write(A_REGULATOR + 12'd8, 32'h0000_0000);
    cycles(200);
    n0 = u_model.n_port_bursts[P_GPU];
    cycles(1000);
    n0 = u_model.n_port_bursts[P_GPU] - n0;
    $display("unregulated GPU port: %0d bursts in 1000 cycles", n0);
    if (n0 * regulator_window < n1 * 1000 * 3 / 2) bench_fail("port still limited after its regulator was disabled");
    drain(8000);
    reg_write(A_CTRL, 32'h0000_0007);

    // Regulators on every port at once, each port saturated with one-burst hits to a bank of its own.
    reg_write(A_CTRL, 32'h0000_0005);
    for (int p = 0; p < 8; p++) reg_write(A_REGULATOR + 12'(4 * p), {1'b1, 3'd0, 12'd4, 4'd0, 12'(rates[p])});
    for (int p = 0; p < 8; p++) hit_stream(p, 1, 4 * (p % 4) + p / 4, 'h60 + p, 0);
    cycles(800);
    for (int p = 0; p < 8; p++) port_base[p] = u_model.n_port_bursts[p];
    cycles(4000);
    for (int p = 0; p < 8; p++) begin
      longint n;
      longint expected;
      n = u_model.n_port_bursts[p] - port_base[p];
      expected = (longint'(rates[p]) * 4000) / 256;
      $display("port %0d regulated at %0d/256: %0d bursts in 4000 cycles, %0d expected", p, rates[p], n, expected);
      if (n < expected - 8 || n > expected + 4 + 8) bench_fail($sformatf("port %0d regulator passes %0d bursts, expected %0d", p, n, expected));
    end
    // The regulators go off before the drain, so that the backlog in the port FIFOs leaves at full rate.
    all_ports_off();
    for (int p = 0; p < 8; p++) reg_write(A_REGULATOR + 12'(4 * p), 32'd0);
    drain(8000);
    reg_write(A_CTRL, 32'h0000_0007);

    // Every read-write register takes random values through full and partial byte strobes, on an idle channel.
    for (int pass = 0; pass < 3; pass++) begin
      foreach (sweep[i]) begin
        logic [31:0] value;
        logic [1:0] resp;
        value = safe_value(sweep[i]);
        axi_write(12'(4 * sweep[i]), value, pass == 0 ? 4'hF : 4'(1 + rnd(15)), resp);
        if (resp !== 2'b00) bench_fail($sformatf("write to 0x%h answered %b", 12'(4 * sweep[i]), resp));
      end
      cycles(20);
      check_registers();
    end
    foreach (sweep[i]) reg_write(12'(4 * sweep[i]), u_model.reg_default(sweep[i]));
    check_registers();

    // Group weights: with weight 0 the display group never yields, with weight 2 it yields for GROUP_HOLD cycles.
    reg_write(A_GROUP_WT, 32'h0008_0800);
    hit_stream(P_DISP, 0, 8, 'h3, 0);
    cycles(600);
    hit_stream(P_SYS, 0, 12, 'h4, 0);
    cycles(400);
    n0 = u_model.n_port_bursts[P_SYS];
    cycles(2000);
    n1 = u_model.n_port_bursts[P_SYS] - n0;
    $display("system port bursts with display weight 0: %0d", n1);
    if (n1 != 0) bench_fail("a group of weight 0 yielded to a lower group");
    reg_write(A_GROUP_HOLD, 32'd16);
    reg_write(A_GROUP_WT, 32'h0208_0800);
    cycles(200);
    n0 = u_model.n_port_bursts[P_SYS];
    total = u_model.n_port_bursts[P_DISP] + n0;
    cycles(2000);
    n1 = u_model.n_port_bursts[P_SYS] - n0;
    total = u_model.n_port_bursts[P_DISP] + u_model.n_port_bursts[P_SYS] - total;
    $display("system port bursts with display weight 2 and hold 16: %0d of %0d", n1, total);
    if (n1 * 5 < total) bench_fail("the lower group got less than a fifth of the grants while the display group was held");
    drain(12000);
    reg_write(A_GROUP_WT, 32'h0808_0800);
    reg_write(A_GROUP_HOLD, 32'd4);
    check_counters();
  endtask

  // URGENT PORTS
  // A GPU stream of row hits holds bank 5 of rank 0 open, and port p sends a miss to that bank with a short budget.
  // The miss may close the row ahead of the queued hits only once it is urgent. Early ACTs are judged only with
  // refresh off, because a refresh at its limit may also close the row.
  task automatic urgent_port_case(int p, int budget, bit judge_early);
    int idx;
    int waiting;
    longint t0;
    longint act;
    hit_stream(P_GPU, 0, 5, 'h100, 0);
    cycles(200);
    send_wait(p, next_req(p, 0, 5, 0, 'h4200 + budget % 256, 0, 0, g_cls[p], budget, 0), idx);
    t0 = u_model.req[idx].accept_t;
    while (u_model.req[idx].cpl_t < 0 && u_model.cyc - t0 < budget + 250) @(negedge clk);
    waiting = live_to_row(P_GPU, 0, 5, 'h100);
    act = u_model.req[idx].act_t - t0;
    if (u_model.req[idx].cpl_t < 0) begin
      bench_fail($sformatf("urgent port %0d ID 0x%h not done %0d cycles after acceptance, %0d GPU hits waiting",
                           p, u_model.req[idx].id, budget + 250, waiting));
    end else begin
      $display("port %0d request with budget %0d: ACT after %0d cycles, done after %0d, %0d GPU hits still waiting",
               p, budget, act, u_model.req[idx].cpl_t - t0, waiting);
      if (judge_early && act < budget - 8)
        bench_fail($sformatf("port %0d miss passed queued row hits %0d cycles after acceptance, before its deadline", p, act));
      if (waiting == 0) bench_fail($sformatf("urgent port %0d case not exercised: no GPU hit was waiting", p));
    end
    all_ports_off();
    drain(6000);
  endtask

  // As above, for a port whose URGENT_PORTS bit is clear. The stream stops well after the miss's deadline, and the
  // miss must wait until the hits that were queued ahead of it are served.
  task automatic not_urgent_port_case(int p, int budget);
    int idx;
    int waiting;
    hit_stream(P_GPU, 0, 5, 'h100, 0);
    cycles(200);
    send_wait(p, next_req(p, 0, 5, 0, 'h4300 + budget % 256, 0, 0, g_cls[p], budget, 0), idx);
    waiting = -1;
    fork
      begin
        cycles(budget + 150);
        g_on[P_GPU] = 0;
      end
      begin
        longint t0;
        t0 = u_model.cyc;
        while (u_model.req[idx].act_t < 0 && u_model.cyc - t0 < 3000) @(negedge clk);
        waiting = live_to_row(P_GPU, 0, 5, 'h100);
      end
    join
    $display("port %0d miss with its URGENT_PORTS bit clear: ACT after %0d cycles with %0d GPU hits outstanding",
             p, u_model.req[idx].act_t - u_model.req[idx].accept_t, waiting);
    if (u_model.req[idx].act_t < 0)
      bench_fail($sformatf("port %0d miss got no ACT", p));
    else if (waiting > 8)
      bench_fail($sformatf("port %0d miss with its URGENT_PORTS bit clear passed %0d queued row hits", p, waiting));
    all_ports_off();
    drain(6000);
  endtask

  task automatic test_urgent_ports();
    logic [31:0] settings [4] = '{32'h13, 32'h03, 32'h12, 32'h11};
    logic [1:0] resp;
    longint judged;
    longint unsettled;
    watchdog_cycles = 40000;
    power_on(1, 1);
    reg_write(A_CTRL, 32'h0000_0005);
    reg_write(A_AGING, 32'hFFFF_FFFF);

    // Reset value, read-back, unused bits and byte strobes.
    reg_expect(A_URGENT_PORTS, 32'h0000_0003);
    reg_write(A_URGENT_PORTS, 32'hFFFF_FF5A);
    reg_expect(A_URGENT_PORTS, 32'h0000_005A);
    axi_write(A_URGENT_PORTS, 32'h0000_00A5, 4'b1110, resp);
    if (resp !== 2'b00) bench_fail($sformatf("write to URGENT_PORTS answered %b", resp));
    reg_expect(A_URGENT_PORTS, 32'h0000_005A);
    axi_write(A_URGENT_PORTS, 32'hFFFF_FFC3, 4'b0001, resp);
    reg_expect(A_URGENT_PORTS, 32'h0000_00C3);
    reg_write(A_URGENT_PORTS, 32'h0000_0003);
    check_registers();

    // Video at the reset value, then set, then display cleared.
    not_urgent_port_case(P_VID, 40);
    reg_write(A_URGENT_PORTS, 32'h0000_0013);
    urgent_port_case(P_VID, 40, 1);
    reg_write(A_URGENT_PORTS, 32'h0000_0012);
    not_urgent_port_case(P_DISP, 40);
    urgent_port_case(P_CAM, 40, 1);

    // URGENT_PORTS is rewritten while every port is saturated, video and display with short budgets, and then in
    // lighter traffic, in which the model judges ACT slots. It judges only requests whose bit is settled.
    reg_write(A_CTRL, 32'h0000_0007);
    judged = u_model.urgent_watched;
    unsettled = u_model.n_port_unsettled;
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 8; p++) begin
        gen_defaults(p);
        g_lenmax[p] = 1;
        g_gap[p] = (phase == 0) ? 0 : 60;
        g_count[p] = (phase == 0) ? 30 : -1;
        g_on[p] = 1;
      end
      g_budget[P_VID] = 120;
      g_budget[P_DISP] = 160;
      for (int k = 0; k < 10; k++) begin
        cycles(80 + rnd(60));
        reg_write(A_URGENT_PORTS, settings[k % 4]);
      end
      drain(8000);
    end
    $display("URGENT_PORTS rewritten in traffic: %0d requests left with their bit unsettled, urgent ACT slots judged %0d times",
             u_model.n_port_unsettled - unsettled, u_model.urgent_watched - judged);
    reg_write(A_URGENT_PORTS, 32'h0000_0003);
    check_registers();
    check_counters();
  endtask
