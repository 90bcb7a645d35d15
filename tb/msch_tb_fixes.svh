  // SHARED STEPS
  logic [31:0] timing_base [6];      // TIMING0 to TIMING5 as read back at the start of a test

  task automatic timing_read();
    for (int k = 0; k < 6; k++) reg_read(A_TIMING0 + 12'(4 * k), timing_base[k]);
  endtask

  task automatic timing_restore();
    for (int k = 0; k < 6; k++) reg_write(A_TIMING0 + 12'(4 * k), timing_base[k]);
  endtask

  function automatic logic [31:0] set_byte(logic [31:0] word, int lsb, int value);
    word[lsb +: 8] = value[7:0];
    return word;
  endfunction

  function automatic logic [31:0] set_rfc(logic [31:0] word, int value);
    word[8:0] = value[8:0];
    return word;
  endfunction

  task automatic wait_recovery(longint limit);
    longint t0;
    t0 = u_model.cyc;
    while ((u_model.need_preab0 || u_model.need_preab1) && u_model.cyc - t0 < limit) @(negedge clk);
    if (u_model.need_preab0 || u_model.need_preab1)
      bench_fail($sformatf("no recovery PREab to both ranks within %0d cycles", limit));
  endtask

  // RESET AND DFI
  // Power-up leaves DFI holding an ACT-1 word to rank 0 with the same word in the ACT-2 slot, or a different word
  // for rank 1 there. The state is placed after the model has sampled the cycle, so that only what the block makes
  // of it is judged.
  localparam logic [13:0] STUCK_ACT1 = 14'h2497;
  localparam logic [13:0] STRAY_WORD = 14'h018E;     // WR16 with auto-precharge, bank 3

  // The bench does not reach inside the block, so the state is placed by the power-up wrapper
  // (tests/powerup/powerup_tb.sv), which waits for this event. Without the wrapper nothing is placed.
  event        dfi_state_placed;
  logic [13:0] dfi_state_address;
  logic [13:0] dfi_state_act2_word;
  logic [1:0]  dfi_state_act2_cs;

  task automatic place_dfi_state(logic [13:0] act2_word, logic [1:0] act2_cs);
    dfi_state_address = STUCK_ACT1;
    dfi_state_act2_word = act2_word;
    dfi_state_act2_cs = act2_cs;
    -> dfi_state_placed;
    #0;
  endtask

  task automatic status_expect(logic [31:0] expected, string when);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (status !== expected) bench_fail($sformatf("STATUS reads 0x%h %s, expected 0x%h", status, when, expected));
  endtask

  // Recovery PREabs, then a REFpb and traffic that completes.
  task automatic traffic_after_recovery(string when);
    longint refs;
    refs = u_model.n_ref;
    wait_recovery(2000);
    while (u_model.n_ref == refs && u_model.cyc - u_model.recovery_done_t < 1000) @(negedge clk);
    if (u_model.n_ref == refs) bench_fail($sformatf("no REFpb after the recovery %s", when));
    for (int p = 1; p < 8; p++) random_traffic(p, 60);
    cycles(1500);
    drain(6000);
  endtask

  task automatic deposited_power_up(logic [13:0] act2_word, logic [1:0] act2_cs, bit at_start);
    longint t0;
    longint preab_before;
    if (at_start) begin
      place_dfi_state(act2_word, act2_cs);
      cycles(16);
    end else begin
      @(negedge clk);
      cfg_rst_n = 1'b0;
      core_reset_req = 1;
      init_auto = 0;
      cycles(4);
      dfi_init_complete = 1'b0;
      cycles(1);
      #(2 * SAMPLE_DELAY);
      place_dfi_state(act2_word, act2_cs);
      cycles(11);
    end
    cfg_rst_n = 1'b1;
    core_reset_req = 0;
    init_auto = 1;
    cycles(6);
    preab_before = u_model.n_preab;
    status_expect(32'h0000_0006, "after power-up");
    reg_write(A_CTRL, 32'h0000_0006);
    t0 = u_model.cyc;
    while (!dfi_init_complete && u_model.cyc - t0 < 200) @(negedge clk);
    cycles(2);
    status_expect(32'h0000_0007, "with dfi_init_complete high and CTRL.enable low");
    if (u_model.n_preab != preab_before) bench_fail("PREab sent before CTRL.enable");
    reg_write(A_CTRL, 32'h0000_0007);
    traffic_after_recovery("at power-up");
    status_expect(32'h0000_0005, "after power-up and traffic");
  endtask

  task automatic test_reset_dfi();
    watchdog_cycles = u_model.cyc + 40000;

    // Stuck case from time 0
    deposited_power_up(STUCK_ACT1, 2'b01, 1);
    for (int p = 1; p < 8; p++) random_traffic(p, 60);
    cycles(400);
    core_reset(10, P_CPU);
    traffic_after_recovery("after a core reset");

    // Stray word in the ACT-2 slot
    deposited_power_up(STRAY_WORD, 2'b10, 0);
    for (int p = 1; p < 8; p++) random_traffic(p, 60);
    cycles(400);
    core_reset(8, P_GPU);
    traffic_after_recovery("after a core reset");
    $display("reset and DFI: two power-ups and two core resets, %0d PREab, %0d REFpb, %0d requests completed",
             u_model.n_preab, u_model.n_ref, u_model.n_completed);
  endtask

  // AUTO-PRECHARGE RULES
  // Each request with the precharge bit is followed by a request to another row of its bank, whose ACT shows when
  // the block takes the bank to be closed. The model holds every auto-precharge to tRAS, tWR and tRTP.
  task automatic ap_case(string name, logic [63:0] words [$], int timed);
    int idx [$];
    longint act_t;
    longint col_t;
    foreach (words[i]) begin
      int k;
      send_wait(P_CPU, words[i], k);
      idx.push_back(k);
    end
    foreach (idx[i]) wait_done(idx[i], 2000);
    act_t = u_model.req[idx[0]].act_t;
    col_t = u_model.req[idx[timed]].first_t;
    $display("auto-precharge %s: ACT to column %0d cycles, auto-precharge %0d, next ACT %0d cycles after the column",
             name, col_t - act_t, u_model.req[idx[timed]].auto_pre, u_model.req[idx[idx.size() - 1]].act_t - col_t);
  endtask

  task automatic test_ap_rules();
    logic [63:0] words [$];
    watchdog_cycles = u_model.cyc + 20000;
    power_on(0, 1);
    timing_read();
    $display("timing at reset: tRCD %0d tRAS %0d tWR %0d tRTP %0d tWTR_L %0d", timing_base[0][7:0],
             timing_base[0][23:16], timing_base[2][31:24], timing_base[3][7:0], timing_base[2][15:8]);

    // Lone read to a closed bank
    for (int rank = 0; rank < 2; rank++) begin
      wait_idle(3000);
      words = '{next_req(P_CPU, 4, 3, rank, 'h120, 0, 0, 2, 65535, 1),
                next_req(P_CPU, 0, 3, rank, 'h121, 0, 0, 2, 65535, 0)};
      ap_case($sformatf("lone read r%0d", rank), words, 0);
    end

    // Write and read with the precharge bit to an open row
    for (int rank = 0; rank < 2; rank++) begin
      wait_idle(3000);
      words = '{next_req(P_CPU, 0, 9, rank, 'h140, 0, 0, 2, 65535, 0),
                next_req(P_CPU, 1, 9, rank, 'h140, 1, 0, 2, 65535, 0),
                next_req(P_CPU, 2, 9, rank, 'h140, 0, 0, 2, 65535, 1),
                next_req(P_CPU, 0, 9, rank, 'h141, 0, 0, 2, 65535, 0)};
      ap_case($sformatf("read after write r%0d", rank), words, 2);
    end

    // Lone write with tRAS 60 and tRCD 15
    reg_write(A_TIMING0, set_byte(set_byte(timing_base[0], 16, 60), 0, 15));
    for (int rank = 0; rank < 2; rank++) begin
      wait_idle(3000);
      words = '{next_req(P_CPU, 6, 12, rank, 'h160, 1, 0, 2, 65535, 1),
                next_req(P_CPU, 0, 12, rank, 'h161, 0, 0, 2, 65535, 0)};
      ap_case($sformatf("lone write r%0d with tRAS 60", rank), words, 0);
    end
    timing_restore();
    drain(4000);
    test_ap_cost();
  endtask

  // AUTO-PRECHARGE COST
  // A lone request of 16 bursts with the precharge bit to a closed bank of an idle channel at the reset values,
  // then the same request without the bit, which finds the bank closed again by the first one's auto-precharge.
  // Only the last burst carries the auto-precharge and waits for the bank to take a PRE. It may come at most the
  // bound of the interface note's Auto-precharge section later than without the bit.
  task automatic ap_cost_case(bit write, int bank, int rank, output longint cost, output longint bound);
    int with_bit;
    int without_bit;
    longint t_with;
    longint t_without;
    int t_ccd_l;
    int t_recovery;
    int t_wck;
    int t_wait;
    t_ccd_l = int'(timing_base[1][31:24]);
    t_recovery = write ? int'(timing_base[2][31:24]) : int'(timing_base[3][7:0]);
    t_wck = int'(timing_base[4][31:24]) + 1 + int'(timing_base[4][23:16]);
    if (timing_base[4][23:16] == 8'd0) t_wck = t_wck + 1;
    t_wait = (t_recovery > 4) ? t_recovery : 4;
    if (t_wait >= int'(timing_base[4][31:24]) && t_wck > t_wait) t_wait = t_wck;
    bound = (t_wait > t_ccd_l) ? t_wait - t_ccd_l : 0;
    wait_idle(3000);
    send_wait(P_CPU, next_req(P_CPU, 0, bank, rank, 'h1a0 + bank, write, 15, 2, 65535, 1), with_bit);
    wait_done(with_bit, 3000);
    wait_idle(3000);
    send_wait(P_CPU, next_req(P_CPU, 0, bank, rank, 'h1b0 + bank, write, 15, 2, 65535, 0), without_bit);
    wait_done(without_bit, 3000);
    t_with = u_model.req[with_bit].last_t - u_model.req[with_bit].accept_t;
    t_without = u_model.req[without_bit].last_t - u_model.req[without_bit].accept_t;
    cost = t_with - t_without;
    $display("auto-precharge cost: 16 %s bursts r%0d b%0d, ACT %0d and %0d cycles after acceptance, last burst %0d cycles with the bit and %0d without, %0d later (at most %0d)",
             write ? "WR16" : "RD16", rank, bank, u_model.req[with_bit].act_t - u_model.req[with_bit].accept_t,
             u_model.req[without_bit].act_t - u_model.req[without_bit].accept_t, t_with, t_without, cost, bound);
    if (!u_model.req[with_bit].auto_pre) bench_fail("auto-precharge cost case not exercised: the last burst went without it");
    if (u_model.req[with_bit].act_t - u_model.req[with_bit].accept_t != u_model.req[without_bit].act_t - u_model.req[without_bit].accept_t)
      bench_fail("auto-precharge cost case: the two requests did not find the bank alike");
    if (cost > bound)
      bench_fail($sformatf("auto-precharge cost: last %s burst %0d cycles later with the precharge bit than without, at most %0d",
                           write ? "WR16" : "RD16", cost, bound));
  endtask

  task automatic test_ap_cost();
    longint cost;
    longint bound;
    watchdog_cycles = u_model.cyc + 20000;
    for (int rank = 0; rank < 2; rank++) begin
      ap_cost_case(1, 5, rank, cost, bound);
      ap_cost_case(0, 6, rank, cost, bound);
    end
    drain(2000);
  endtask

  // AGING BOUND
  // Ports 1 to 7 each keep three class-3 reads of 16 bursts to rank 1 waiting at the port, which keeps the queue
  // full, and the display port sends a class-0 read to another row every 4,000 cycles. An entry aged for another
  // 4,096 cycles is made urgent in turn, so every class-0 read must complete within 4,000 cycles plus its aging
  // time plus 4,096 while the load goes on. Its row may be opened and closed again before its column once at
  // most. A close that a REFpb of the bank's pair follows within 64 cycles is the work of a refresh at its
  // postponement limit, which comes first in the key, and does not count. A core reset ends the load, because
  // the full FIFOs would take some 20,000 cycles to drain.
  task automatic test_aging_bound();
    int slow [$];
    int reopened [$];
    bit was_open [$];
    longint closed_at [$];
    longint limit;
    longint load_end;
    longint longest;
    int total_reopened;
    logic [31:0] aging;
    watchdog_cycles = u_model.cyc + 60000;
    power_on(1, 1);
    reg_write(A_URGENT_PORTS, 32'h0000_0000);
    reg_read(A_AGING, aging);
    limit = 4000 + 16 * (longint'(aging[7:0]) + 256);
    load_end = u_model.cyc + 40000;

    fork
      // Class-3 load
      while (u_model.cyc < load_end) begin
        @(negedge clk);
        #(2 * SAMPLE_DELAY);
        for (int p = P_CAM; p <= P_SYS; p++) begin
          if (txq[p].size() < 3)
            txq[p].push_back(next_req(p, 16 * rnd(4), rnd(16), 1, 1000 + rnd(4), 0, 15, 3, 65535, 0));
        end
      end

      // Class-0 reads
      begin
        cycles(3000);
        for (int k = 0; k < 8; k++) begin
          int idx;
          longint sent;
          sent = u_model.cyc;
          send_wait(P_DISP, next_req(P_DISP, rnd(64), rnd(16), 1, 2000 + k, 0, 0, 0, 65535, 0), idx);
          slow.push_back(idx);
          reopened.push_back(0);
          was_open.push_back(0);
          closed_at.push_back(-1);
          if (k < 7) cycles(4000 - int'(u_model.cyc - sent));
        end
      end

      // Rows of the class-0 reads opened and closed before their column
      while (u_model.cyc < load_end) begin
        @(negedge clk);
        #(2 * SAMPLE_DELAY);
        foreach (slow[i]) begin
          int k;
          bit open_now;
          k = slow[i];
          open_now = u_model.bk_open[1][u_model.req[k].bank] && u_model.bk_row[1][u_model.req[k].bank] == u_model.req[k].row;
          if (was_open[i] && !open_now && u_model.req[k].done == 0) closed_at[i] = u_model.cyc;
          if (closed_at[i] >= 0 && u_model.cyc - closed_at[i] > 64) begin
            if (u_model.pr_ref_t[1][u_model.req[k].bank % 8] < closed_at[i]) reopened[i]++;
            closed_at[i] = -1;
          end
          was_open[i] = open_now;
        end
      end
    join

    longest = 0;
    total_reopened = 0;
    foreach (slow[i]) begin
      int k;
      longint waited;
      k = slow[i];
      waited = (u_model.req[k].cpl_t < 0) ? u_model.cyc - u_model.req[k].accept_t : u_model.req[k].cpl_t - u_model.req[k].accept_t;
      if (waited > longest) longest = waited;
      total_reopened += reopened[i];
      if (u_model.req[k].cpl_t < 0)
        bench_fail($sformatf("class-0 read ID 0x%h to r1 b%0d accepted at %0d still waits at the end of the load",
                             u_model.req[k].id, u_model.req[k].bank, u_model.req[k].accept_t));
      else if (waited > limit)
        bench_fail($sformatf("class-0 read ID 0x%h took %0d cycles, more than %0d", u_model.req[k].id, waited, limit));
      if (reopened[i] > 1)
        bench_fail($sformatf("row of class-0 read ID 0x%h opened and closed before its column %0d times", u_model.req[k].id,
                             reopened[i]));
    end
    $display("aging bound: longest class-0 read %0d cycles against %0d, rows closed before their column %0d times",
             longest, limit, total_reopened);
    core_reset(8, -1);
    wait_recovery(2000);
    cycles(100);
  endtask

  // QUEUE DEPTH
  // With CTRL.enable low, 47 one-burst requests of the system port to one row and an urgent display request to
  // the other rank fill the queue.
  task automatic test_queue_depth();
    int display;
    int first_system;
    logic [31:0] status;
    longint t0;
    watchdog_cycles = u_model.cyc + 20000;
    power_on(0, 1);
    wait_recovery(2000);
    reg_write(A_CTRL, 32'h0000_0004);
    cycles(16);
    @(negedge clk);
    first_system = u_model.req.size();
    for (int k = 0; k < 47; k++) txq[P_SYS].push_back(next_req(P_SYS, k, 5, 0, 'h321, 0, 0, 0, 65535, 0));
    t0 = u_model.cyc;
    while (txq[P_SYS].size() != 0 && u_model.cyc - t0 < 500) @(negedge clk);
    send_wait(P_DISP, next_req(P_DISP, 0, 9, 1, 'h654, 0, 0, 3, 0, 0), display);
    cycles(100);
    reg_read(A_STATUS, status);
    $display("queue depth: STATUS 0x%h, occupancy %0d with 48 requests accepted", status, status[14:8]);
    if (status[14:8] != 7'd48) bench_fail($sformatf("queue occupancy %0d with 48 requests waiting, expected 48", status[14:8]));

    reg_write(A_CTRL, 32'h0000_0005);
    wait_done(display, 2000);
    drain(4000);
    $display("queue depth: display ACT at %0d, first system ACT at %0d", u_model.req[display].act_t,
             u_model.req[first_system].act_t);
    if (u_model.req[display].act_t < 0 || u_model.req[first_system].act_t < u_model.req[display].act_t)
      bench_fail("the urgent display request's ACT did not come first after the enable");
  endtask

  // PAUSES AND THE KEY
  // Four one-burst row hits of classes 0 to 3 wait in banks 2, 6, 10 and 13 of rank 0 while the grants pause. The
  // first RD16 after the pause must go to the class-3 hit. Long tRAS and tWCKIDLE keep the rows open and WCK
  // running through the pause.
  task automatic test_pause_key();
    int banks [4] = '{2, 6, 10, 13};
    int classes [4];
    int idx [4];
    int wrong;
    watchdog_cycles = u_model.cyc + 40000;
    power_on(0, 1);
    timing_read();
    reg_write(A_TIMING0, set_byte(timing_base[0], 16, 255));
    reg_write(A_TIMING4, set_byte(timing_base[4], 24, 255));
    reg_write(A_AGING, 32'hFFFF_FFFF);
    reg_write(A_URGENT_PORTS, 32'h0000_0000);
    wrong = 0;
    for (int pause = 0; pause < 16; pause++) begin
      int row;
      int first;
      longint t0;
      bit by_phy;
      row = 'h500 + 4 * pause;
      by_phy = (pause % 2 == 1);

      // Open the rows
      wait_idle(3000);
      foreach (banks[i]) send(P_GPU, next_req(P_GPU, 0, banks[i], 0, row + i, 0, 0, 1, 65535, 0));
      drain(2000);

      // Pause and queue the hits
      if (by_phy) begin
        @(negedge clk);
        phy_req_want = 1;
        t0 = u_model.cyc;
        while (!dfi_phyupd_ack && u_model.cyc - t0 < 50) @(negedge clk);
      end else begin
        reg_write(A_CTRL, 32'h0000_0004);
        cycles(10);
      end
      classes = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int c;
        j = rnd(i + 1);
        c = classes[i];
        classes[i] = classes[j];
        classes[j] = c;
      end
      foreach (banks[i]) send_wait(P_CPU, next_req(P_CPU, 8, banks[i], 0, row + i, 0, 0, classes[i], 65535, 0), idx[i]);
      cycles(80 + rnd(121));
      if (by_phy) begin
        @(negedge clk);
        phy_req_want = 0;
      end else begin
        reg_write(A_CTRL, 32'h0000_0005);
      end
      foreach (idx[i]) wait_done(idx[i], 1000);

      first = 0;
      foreach (idx[i]) if (u_model.req[idx[i]].first_t < u_model.req[idx[first]].first_t) first = i;
      if (classes[first] != 3) begin
        wrong++;
        bench_fail($sformatf("first RD16 after pause %0d (%s) went to the class-%0d hit in bank %0d", pause,
                             by_phy ? "PHY update" : "CTRL.enable", classes[first], banks[first]));
      end
    end
    $display("pauses and the key: first RD16 after 16 pauses to a lower class %0d times", wrong);
    timing_restore();
    drain(2000);
  endtask

  // WCK RULES
  // A read to a closed bank with tWCKIDLE equal to tWCKSYNC or one below it, then row hits to both ranks with
  // tWCKSYNC 2 and tWCKIDLE 3.
  task automatic wck_case(int sync, int idle, int rank, output bit done);
    int idx;
    wait_idle(3000);
    reg_write(A_TIMING4, set_byte(set_byte(timing_base[4], 16, sync), 24, idle));
    cycles(10);
    send_wait(P_VID, next_req(P_VID, 2 * sync, sync % 16, rank, 'h300 + sync, 0, 0, 2, 65535, 0), idx);
    wait_done(idx, 2000);
    done = (u_model.req[idx].cpl_t >= 0);
    if (!done) $display("WCK case tWCKSYNC %0d tWCKIDLE %0d: read not issued", sync, idle);
  endtask

  task automatic test_wck_rules();
    int syncs [6] = '{2, 3, 6, 9, 13, 16};
    longint cas_before;
    longint col_before;
    watchdog_cycles = u_model.cyc + 60000;
    power_on(0, 1);
    timing_read();
    cas_before = u_model.n_cas;
    col_before = u_model.n_rd + u_model.n_wr;
    foreach (syncs[i]) begin
      bit done;
      wck_case(syncs[i], syncs[i], i % 2, done);
      if (done) wck_case(syncs[i], syncs[i] - 1, 1 - i % 2, done);
      if (!done) break;
    end

    // Both ranks in turn
    reg_write(A_TIMING4, set_byte(set_byte(timing_base[4], 16, 2), 24, 3));
    for (int offset = 0; offset < 2; offset++) begin
      wait_idle(3000);
      @(negedge clk);
      for (int k = 0; k < 8; k++) txq[P_GPU].push_back(next_req(P_GPU, k, 7, 0, 'h70 + offset, 0, 0, 1, 65535, 0));
      if (offset > 0) @(negedge clk);
      for (int k = 0; k < 8; k++) txq[P_NPU].push_back(next_req(P_NPU, k, 7, 1, 'h70 + offset, 0, 0, 1, 65535, 0));
      cycles(2000);
      if (u_model.n_live != 0) begin
        bench_fail($sformatf("%0d of the row hits to both ranks not done 2000 cycles after they were sent", u_model.n_live));
        break;
      end
    end
    $display("WCK rules: %0d CAS for %0d columns, at most %0d CAS to a rank between its columns",
             u_model.n_cas - cas_before, u_model.n_rd + u_model.n_wr - col_before, u_model.wck_cas_run_max);
    if (u_model.wck_cas_run_max > 1)
      bench_fail($sformatf("%0d CAS to one rank with no column between them", u_model.wck_cas_run_max));
    timing_restore();
    drain(4000);
  endtask

  // REGULATOR DEPTH
  // GPU regulator at 64/256 bursts per cycle with a depth of 4 bursts. Requests of 16, 1, 16 and 1 bursts to
  // closed banks enter the queue when the bucket is full or holds their bursts, and each ACT follows that by the
  // same pipeline delay. A full bucket of 1,024 pays 4,096 and refills at 64 a cycle.
  task automatic test_regulator_depth();
    int tolerance;
    int lengths [4] = '{15, 0, 15, 0};
    int banks [4] = '{2, 3, 5, 6};
    int after [4] = '{0, 52, 16, 52};     // cycles from the previous grant, from the bucket rule
    int idx [4];
    longint t0;
    watchdog_cycles = u_model.cyc + 20000;
    tolerance = 4;
    power_on(0, 1);
    wait_idle(3000);
    reg_write(A_REGULATOR + 12'(4 * P_GPU), 32'h8004_0040);
    cycles(100);
    @(negedge clk);
    foreach (lengths[k]) txq[P_GPU].push_back(next_req(P_GPU, 0, banks[k], k % 2, 'h600 + k, 0, lengths[k], 1, 65535, 0));
    t0 = u_model.cyc;
    while (txq[P_GPU].size() != 0 && u_model.cyc - t0 < 100) @(negedge clk);
    for (int k = 0; k < 4; k++) idx[k] = u_model.req.size() - 4 + k;
    foreach (idx[k]) wait_done(idx[k], 1000);
    $display("regulator depth 4: ACT at +%0d, +%0d, +%0d cycles, bucket rule +52, +16, +52",
             u_model.req[idx[1]].act_t - u_model.req[idx[0]].act_t, u_model.req[idx[2]].act_t - u_model.req[idx[1]].act_t,
             u_model.req[idx[3]].act_t - u_model.req[idx[2]].act_t);
    for (int k = 1; k < 4; k++) begin
      longint gap;
      gap = u_model.req[idx[k]].act_t - u_model.req[idx[k - 1]].act_t;
      if (u_model.req[idx[k]].act_t < 0 || u_model.req[idx[k - 1]].act_t < 0) continue;
      if (gap < longint'(after[k] - tolerance))
        bench_fail($sformatf("request %0d of the regulated port left %0d cycles after the one before, the bucket needs %0d", k, gap, after[k]));
      if (gap > longint'(after[k] + 4 * tolerance))
        bench_fail($sformatf("request %0d of the regulated port left %0d cycles after the one before, the bucket allows %0d", k, gap, after[k]));
    end
    reg_write(A_REGULATOR + 12'(4 * P_GPU), 32'h0000_0000);
    drain(4000);
    test_regulator_burst();
  endtask

  // REGULATOR BURST
  // Each port in turn, regulated at 1/256 bursts per cycle with a depth of 4 bursts, gets five one-burst reads to
  // closed banks at once after its bucket has filled. A full bucket passes four heads back to back; the fifth is
  // eligible only once the bucket holds a burst again, some 256 cycles after the fourth took the last one. The
  // ACTs follow the queue entries by the same pipeline delay, and tFAW alone would hold the fifth some 20 cycles.
  task automatic test_regulator_burst();
    int idx [5];
    longint t0;
    longint fourth;
    longint fifth;
    watchdog_cycles = u_model.cyc + 20000;
    for (int p = 0; p < 8; p++) begin
      wait_idle(3000);
      reg_write(A_REGULATOR + 12'(4 * p), 32'h8004_0001);
      cycles(1100);
      @(negedge clk);
      for (int k = 0; k < 5; k++) txq[p].push_back(next_req(p, 0, 8 + k, k % 2, 'h680 + 8 * p + k, 0, 0, 1, 65535, 0));
      t0 = u_model.cyc;
      while (txq[p].size() != 0 && u_model.cyc - t0 < 100) @(negedge clk);
      for (int k = 0; k < 5; k++) idx[k] = u_model.req.size() - 5 + k;
      foreach (idx[k]) wait_done(idx[k], 1000);
      fourth = u_model.req[idx[3]].act_t - u_model.req[idx[0]].act_t;
      fifth = u_model.req[idx[4]].act_t - u_model.req[idx[0]].act_t;
      $display("regulator burst: port %0d, ACT of the fourth head +%0d and of the fifth +%0d cycles after the first",
               p, fourth, fifth);
      if (u_model.req[idx[0]].act_t < 0 || u_model.req[idx[3]].act_t < 0 || u_model.req[idx[4]].act_t < 0)
        bench_fail($sformatf("regulator burst case of port %0d not exercised: a request took no ACT", p));
      else if (fourth > 60)
        bench_fail($sformatf("port %0d with a full bucket of 4 let its fourth head go %0d cycles after the first", p, fourth));
      else if (fifth < 200)
        bench_fail($sformatf("port %0d let a fifth head go %0d cycles after the first, beyond its full bucket of 4", p, fifth));
      reg_write(A_REGULATOR + 12'(4 * p), 32'h0000_0000);
    end
    drain(4000);
  endtask

  // AUTO-PRECHARGE WAIT
  // A request with the precharge bit and one to another row of its bank. tRAS 1 and tRC 2 leave the ACT of the
  // second to wait for the auto-precharge alone: tWR + tRPpb after a WR16, tRTP + tRPpb after a RD16.
  task automatic ap_wait_case(bit write, int recovery, int rp, output longint gap);
    int first;
    int second;
    int bank;
    bank = 4 + recovery % 8;
    // tRCD of 40 keeps the first column back until the second request is queued behind it, so that the second's
    // ACT waits for nothing but the auto-precharge.
    reg_write(A_TIMING0, set_byte(set_byte(set_byte(set_byte(timing_base[0], 0, 40), 8, rp), 16, 1), 24, 2));
    if (write) reg_write(A_TIMING2, set_byte(timing_base[2], 24, recovery));
    else reg_write(A_TIMING3, set_byte(timing_base[3], 0, recovery));
    wait_idle(3000);
    send_wait(P_CPU, next_req(P_CPU, 3, bank, int'(write), 'h700 + recovery, write, 0, 2, 65535, 1), first);
    send_wait(P_CPU, next_req(P_CPU, 0, bank, int'(write), 'h701 + recovery, 0, 0, 2, 65535, 0), second);
    wait_done(first, 2000);
    wait_done(second, 2000);
    gap = u_model.req[second].act_t - u_model.req[first].last_t;
    $display("auto-precharge wait: %s with %s %0d and tRPpb %0d, next ACT %0d cycles after the column",
             write ? "WR16" : "RD16", write ? "tWR" : "tRTP", recovery, rp, gap);
    if (!u_model.req[first].auto_pre) bench_fail("auto-precharge case not exercised: the column went without it");
    timing_restore();
  endtask

  task automatic test_ap_wait();
    int short_recovery [3] = '{0, 1, 0};
    int short_rp [3] = '{0, 0, 1};
    longint gap;
    longint longest_short;
    longint long_gap [2];
    watchdog_cycles = u_model.cyc + 20000;
    power_on(0, 1);
    timing_read();
    longest_short = 0;
    for (int pass = 0; pass < 2; pass++) begin
      bit write;
      write = (pass == 1);
      foreach (short_rp[i]) begin
        ap_wait_case(write, short_recovery[i], short_rp[i], gap);
        if (gap > longest_short) longest_short = gap;
        if (gap > 11) bench_fail($sformatf("ACT %0d cycles after the auto-precharge with %s %0d and tRPpb %0d", gap,
                                           write ? "tWR" : "tRTP", short_recovery[i], short_rp[i]));
      end
      ap_wait_case(write, 200, 100, long_gap[pass]);
      if (long_gap[pass] > 300 + 11) bench_fail($sformatf("ACT %0d cycles after the auto-precharge, 300 needed", long_gap[pass]));
    end
    $display("auto-precharge wait: next ACT at most %0d cycles after the column with short values, %0d and %0d with 300",
             longest_short, long_gap[0], long_gap[1]);
    drain(2000);
  endtask

  // RESET RULES
  // A core reset of 6 to 8 cycles lands 2 to 12 cycles after a command whose rules reach past the recovery at the
  // reset values. The model judges every rule from that command to the ones after the recovery.
  function automatic longint command_count(int kind);
    case (kind)
      0: return u_model.n_rd;
      1: return u_model.n_wr_ap;
      2: return u_model.n_pre;
      3: return u_model.n_act;
      default: return u_model.n_ref;
    endcase
  endfunction

  task automatic reset_after(int kind, string name);
    longint count;
    longint seen;
    longint released;
    longint t0;
    count = command_count(kind);
    t0 = u_model.cyc;
    while (command_count(kind) == count && u_model.cyc - t0 < 3000) @(negedge clk);
    if (command_count(kind) == count) bench_fail($sformatf("reset case %s not exercised", name));
    seen = u_model.cyc - 1;
    cycles(rnd(11));
    core_reset(6 + rnd(3), -1);
    released = u_model.cyc - 2;
    wait_recovery(2000);
    $display("reset case %s: reset released %0d cycles and recovery PREab %0d cycles after the command",
             name, released - seen, u_model.recovery_done_t - seen);
  endtask

  task automatic reset_follow(int rank, int bank, int row);
    int idx;
    send_wait(P_CPU, next_req(P_CPU, 0, bank, rank, row, 0, 0, 2, 65535, 0), idx);
    wait_done(idx, 2000);
  endtask

  task automatic test_reset_rules();
    logic [31:0] t0_word;
    logic [31:0] t3_word;
    logic [31:0] t4_word;
    watchdog_cycles = u_model.cyc + 60000;
    power_on(0, 1);
    timing_read();
    for (int pass = 0; pass < 2; pass++) begin
      int rank;
      rank = pass;

      // tRPpb from an auto-precharge and from an idle PRE
      reg_write(A_TIMING0, set_byte(set_byte(timing_base[0], 8, 60), 16, 10));
      reg_write(A_TIMING2, set_byte(timing_base[2], 24, 20));
      reg_write(A_TIMING3, set_byte(timing_base[3], 24, 1));
      reg_write(A_TIMING4, set_rfc(timing_base[4], 4));
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 0, 3, rank, 'h900, 1, 0, 2, 65535, 1));
      reset_after(1, "tRPpb after WR16 with auto-precharge");
      reset_follow(rank, 3, 'h901);
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 0, 4, rank, 'h910, 0, 0, 2, 65535, 0));
      reset_after(2, "tRPpb after an idle PRE");
      reset_follow(rank, 4, 'h911);
      timing_restore();

      // tRTP from a RD16 to the recovery PREab
      reg_write(A_TIMING0, set_byte(timing_base[0], 16, 4));
      reg_write(A_TIMING2, set_byte(timing_base[2], 24, 4));
      reg_write(A_TIMING3, set_byte(timing_base[3], 0, 40));
      reg_write(A_TIMING4, set_rfc(timing_base[4], 6));
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 0, 5, rank, 'h920, 0, 0, 2, 65535, 0));
      reset_after(0, "tRTP to the recovery PREab");
      timing_restore();

      // tRC from an ACT
      reg_write(A_TIMING0, set_byte(set_byte(timing_base[0], 16, 10), 24, 70));
      reg_write(A_TIMING2, set_byte(timing_base[2], 24, 4));
      reg_write(A_TIMING3, set_byte(timing_base[3], 24, 1));
      reg_write(A_TIMING4, set_rfc(timing_base[4], 6));
      wait_idle(3000);
      send(P_CPU, next_req(P_CPU, 0, 6, rank, 'h930, 0, 0, 2, 65535, 0));
      reset_after(3, "tRC from an ACT");
      reset_follow(rank, 6, 'h931);
      timing_restore();

      // tpbR2pbR from a REFpb
      reg_write(A_TIMING3, set_byte(timing_base[3], 16, 86));
      reg_write(A_TIMING4, set_rfc(timing_base[4], 6));
      reg_write(A_CTRL, 32'h0000_0007);
      reset_after(4, "tpbR2pbR from a REFpb");
      begin
        longint refs;
        refs = u_model.n_ref;
        while (u_model.n_ref == refs && u_model.cyc - u_model.recovery_done_t < 1000) @(negedge clk);
      end
      reg_write(A_CTRL, 32'h0000_0005);
      timing_restore();

      // tRFCpb of pair 0, shortened by a write during the recovery's wait. At 480 cycles the rule reaches close
      // to the recovery's 511, so a shorter wait of any kind lets the PREab into the pair's tRFCpb.
      reg_write(A_TIMING4, set_rfc(timing_base[4], 480));
      reg_write(A_CTRL, 32'h0000_0007);
      begin
        longint seen [2];
        longint t0;
        longint refresh_t;
        int refreshed;
        seen = '{u_model.pr_ref_t[0][0], u_model.pr_ref_t[1][0]};
        t0 = u_model.cyc;
        refreshed = -1;
        while (refreshed < 0 && u_model.cyc - t0 < 4000) begin
          @(negedge clk);
          for (int r = 0; r < 2; r++) if (u_model.pr_ref_t[r][0] != seen[r]) refreshed = r;
        end
        if (refreshed < 0) begin
          bench_fail("reset case tRFCpb not exercised: no REFpb to pair 0");
          refreshed = 0;
        end
        refresh_t = u_model.pr_ref_t[refreshed][0];
        cycles(rnd(11));
        core_reset(6 + rnd(3), -1);
        reg_write(A_TIMING4, set_rfc(timing_base[4], 30));
        wait_recovery(2000);
        reset_follow(refreshed, 8 * pass, 'h940);
        $display("reset case tRFCpb 480, 30 written in the wait: recovery PREab %0d cycles and ACT to the pair %0d cycles after the REFpb",
                 u_model.recovery_done_t - refresh_t, u_model.bk_act_t[refreshed][8 * pass] - refresh_t);
      end
      reg_write(A_CTRL, 32'h0000_0005);
      timing_restore();
    end
    drain(4000);
  endtask
