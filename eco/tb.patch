--- a/tb/msch_ref_model.sv
+++ b/tb/msch_ref_model.sv
@@ -89,6 +89,7 @@
   int          pend_idx [$];
   logic [31:0] pend_val [$];
   longint      pend_done [$];     // -1 until the write response
+  longint      pend_resp [$];     // cycle of the write response, -1 until then
   int          lo [NP];
   int          hi [NP];
   bit          en_any;
@@ -142,7 +143,7 @@
       0:                   return 32'h0000_0007;
       4, 5, 6, 7, 13, 24:  return 32'hFFFF_FFFF;
       8:                   return 32'hFFFF_01FF;
-      9, 14:               return 32'h0000_00FF;
+      9, 14, 25:           return 32'h0000_00FF;
       10:                  return 32'h00FF_FFFF;
       12:                  return 32'h0000_FFFF;
       16, 17, 18, 19,
@@ -165,6 +166,7 @@
       13:      return 32'h0808_0800;
       14:      return 32'h0000_0004;
       24:      return 32'h1020_4080;
+      25:      return 32'h0000_0003;
       default: return 32'h0000_0000;
     endcase
   endfunction
@@ -209,6 +211,7 @@
     pend_idx.delete();
     pend_val.delete();
     pend_done.delete();
+    pend_resp.delete();
     recompute_config();
   endfunction
 
@@ -281,9 +284,11 @@
           v = reg_value(idx);
           for (int b = 0; b < 4; b++) if (w_strb[b]) v[8*b +: 8] = w_data[8*b +: 8];
           v = v & reg_mask(idx);
+          if (idx == 25) urgent_ports_written(reg_value(25), v);
           pend_idx.push_back(idx);
           pend_val.push_back(v);
           pend_done.push_back(-1);
+          pend_resp.push_back(-1);
           wr_slot = pend_idx.size() - 1;
           if (trace) $display("%0d AXI write 0x%h = 0x%h", cyc, aw_addr, v);
           recompute_config();
@@ -294,7 +299,10 @@
       if (trace && (axil_awvalid || axil_wvalid || axil_bvalid))
         $display("%0d AXI aw %b%b w %b%b b %b%b slot %0d", cyc, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, wr_slot);
       if (axil_bvalid && axil_bready) begin
-        if (wr_slot >= 0 && wr_slot < 999) pend_done[wr_slot] = cyc + SETTLE;
+        if (wr_slot >= 0 && wr_slot < 999) begin
+          pend_done[wr_slot] = cyc + SETTLE;
+          pend_resp[wr_slot] = cyc;
+        end
         wr_slot = -1;
         aw_seen = 0;
         w_seen = 0;
@@ -324,6 +332,7 @@
           pend_idx.delete(i);
           pend_val.delete(i);
           pend_done.delete(i);
+          pend_resp.delete(i);
           if (wr_slot > i && wr_slot < 999) wr_slot--;
           i--;
           changed = 1;
@@ -849,6 +858,8 @@
     bit          live;        // accepted and not yet completed or flushed
     bit          idle_ok;     // met the idle definition at acceptance
     longint      act_t;       // ACT-1 that opened the row for it, when measured
+    bit          urgent_port;  // its URGENT_PORTS bit may be set
+    bit          port_settled; // its URGENT_PORTS bit is known
   } request_t;
 
   request_t req [$];
@@ -859,6 +870,7 @@
   longint   worst_idle_latency;
   int       idle_measured;
   longint   cpl_latency_max;
+  longint   n_port_unsettled;       // requests accepted while their URGENT_PORTS bit was not settled
 
   function automatic int burst_count(logic [5:0] col, logic [3:0] len);
     int n;
@@ -904,6 +916,41 @@
     end
   endfunction
 
+  // A write to URGENT_PORTS answered before the acceptance applies to the request, and one not yet answered may
+  // or may not. The margin of a cycle covers the order in which the two sampling blocks see the same edge.
+  function automatic void urgent_port_bit(int p, output bit may_set, output bit settled);
+    bit can_be [2];
+    can_be[0] = !reg_now[25][p];
+    can_be[1] = reg_now[25][p];
+    foreach (pend_idx[i]) begin
+      if (pend_idx[i] != 25) continue;
+      if (pend_resp[i] >= 0 && cyc > pend_resp[i] + 1) begin
+        can_be[0] = !pend_val[i][p];
+        can_be[1] = pend_val[i][p];
+      end else begin
+        can_be[pend_val[i][p]] = 1;
+      end
+    end
+    may_set = can_be[1];
+    settled = !(can_be[0] && can_be[1]);
+  endfunction
+
+  // A request accepted before the response of a write to URGENT_PORTS may take the old or the new bit, since its
+  // queue entry is not seen. Requests that have issued nothing yet are unsettled wherever their bit changes.
+  function automatic void urgent_ports_written(logic [31:0] old_value, logic [31:0] new_value);
+    for (int p = 0; p < 8; p++) begin
+      if (old_value[p] == new_value[p]) continue;
+      foreach (live_of_port[p][i]) begin
+        int k;
+        k = live_of_port[p][i];
+        if (req[k].done != 0) continue;
+        if (req[k].port_settled) n_port_unsettled++;
+        req[k].port_settled = 0;
+        req[k].urgent_port = 1;
+      end
+    end
+  endfunction
+
   function automatic void accept(int p, logic [63:0] w, bit alone);
     request_t q;
     q.port = p;
@@ -926,6 +973,8 @@
     q.act_t = -1;
     q.live = 1;
     q.idle_ok = alone && channel_idle_for(int'(w[10]), int'(w[9:6]));
+    urgent_port_bit(p, q.urgent_port, q.port_settled);
+    if (!q.port_settled) n_port_unsettled++;
     foreach (live_of_port[p][i]) begin
       if (req[live_of_port[p][i]].id == q.id)
         $display("NOTE cycle %0d: port %0d reuses ID 0x%h while a request with it is outstanding", cyc, p, q.id);
@@ -1258,9 +1307,10 @@
     return cyc - rk_faw_t[r][rk_faw_at[r]] > rk_faw[r][rk_faw_at[r]];
   endfunction
 
-  // Display and camera requests turn urgent when their budget has passed.
+  // Requests of the ports set in URGENT_PORTS turn urgent when their budget has passed. A request whose bit is not
+  // settled counts as one that may turn urgent.
   function automatic longint deadline_of(int k);
-    if (req[k].port != 0 && req[k].port != 1) return -NEVER;
+    if (!req[k].urgent_port) return -NEVER;
     return req[k].accept_t + longint'(req[k].budget) + 8;
   endfunction
 
@@ -1319,7 +1369,7 @@
     int rb;
     bit quiet;
     longint due;
-    if (req[k].done != 0 || req[k].rank != act_rank[0] || req[k].bank == act_bank) return;
+    if (req[k].done != 0 || req[k].rank != act_rank[0] || req[k].bank == act_bank || !req[k].port_settled) return;
     due = deadline_of(k);
     if (due == -NEVER || cyc <= due) return;
     rb = 16 * act_rank + req[k].bank;
@@ -1354,8 +1404,7 @@
 
     // An urgent request whose bank could take its ACT is passed over by the ACT of a request that is not urgent.
     if (act_now && owner >= 0 && !(deadline_of(owner) != -NEVER && deadline_of(owner) - 16 <= cyc)) begin
-      foreach (live_of_port[0][n]) urgent_in_port(live_of_port[0][n], act_rank, act_bank, owner, waiting);
-      foreach (live_of_port[1][n]) urgent_in_port(live_of_port[1][n], act_rank, act_bank, owner, waiting);
+      for (int p = 0; p < 8; p++) foreach (live_of_port[p][n]) urgent_in_port(live_of_port[p][n], act_rank, act_bank, owner, waiting);
     end
 
     // A closed bank with a queued request leaves a free command slot unused although its ACT is legal.
@@ -1515,6 +1564,7 @@
     stale_longest = 0;
     urgent_watched = 0;
     stale_watched = 0;
+    n_port_unsettled = 0;
     load_defaults();
   end
 
--- a/tb/msch_tb.sv
+++ b/tb/msch_tb.sv
@@ -201,6 +201,7 @@
   localparam logic [11:0] A_GROUP_HOLD = 12'h038;
   localparam logic [11:0] A_REGULATOR  = 12'h040;
   localparam logic [11:0] A_AGING      = 12'h060;
+  localparam logic [11:0] A_URGENT_PORTS = 12'h064;
   localparam logic [11:0] A_RD_COUNT   = 12'h100;
 
   localparam int P_DISP = 0;
@@ -712,7 +713,7 @@
 
   // Checks every read-write register against the values last written.
   task automatic check_registers();
-    int idx [20] = '{0, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 24};
+    int idx [21] = '{0, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25};
     foreach (idx[i]) reg_expect(12'(4 * idx[i]), u_model.reg_value(idx[i]));
   endtask
 
@@ -828,6 +829,7 @@
       "protocol":    test_protocol();
       "refresh":     test_refresh();
       "config":      test_config();
+      "urgent_ports": test_urgent_ports();
       default:       bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/msch_tb_tests.svh
+++ b/tb/msch_tb_tests.svh
@@ -324,6 +324,7 @@
     power_on(1, 1);
     reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd80});
     reg_write(A_AGING, 32'h0810_2040);
+    reg_write(A_URGENT_PORTS, 32'h0000_0013);
     reg_write(A_GROUP_HOLD, 32'd6);
     reg_write(A_TIMING1, {8'd4, 8'd2, 8'd20, 8'd4});
     for (int p = 0; p < 8; p++) random_traffic(p, 100);
@@ -351,6 +352,9 @@
     cycles(50);
     check_counters();
     check_registers();
+
+    // Video urgency survives the configuration resets.
+    urgent_port_case(P_VID, 40, 0);
   endtask
 
   // INIT AND PHY UPDATE
@@ -998,7 +1002,7 @@
   task automatic test_config();
     int regulator_window;
     int rates [8] = '{8, 12, 16, 20, 6, 10, 14, 4};
-    int sweep [18] = '{4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23};
+    int sweep [19] = '{4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 25};
     longint port_base [8];
     logic [31:0] data;
     logic [1:0] resp;
@@ -1130,3 +1134,122 @@
     reg_write(A_GROUP_HOLD, 32'd4);
     check_counters();
   endtask
+
+  // URGENT PORTS
+  // A GPU stream of row hits holds bank 5 of rank 0 open, and port p sends a miss to that bank with a short budget.
+  // The miss may close the row ahead of the queued hits only once it is urgent. Early ACTs are judged only with
+  // refresh off, because a refresh at its limit may also close the row.
+  task automatic urgent_port_case(int p, int budget, bit judge_early);
+    int idx;
+    int waiting;
+    longint t0;
+    longint act;
+    hit_stream(P_GPU, 0, 5, 'h100, 0);
+    cycles(200);
+    send_wait(p, next_req(p, 0, 5, 0, 'h4200 + budget % 256, 0, 0, g_cls[p], budget, 0), idx);
+    t0 = u_model.req[idx].accept_t;
+    while (u_model.req[idx].cpl_t < 0 && u_model.cyc - t0 < budget + 250) @(negedge clk);
+    waiting = live_to_row(P_GPU, 0, 5, 'h100);
+    act = u_model.req[idx].act_t - t0;
+    if (u_model.req[idx].cpl_t < 0) begin
+      bench_fail($sformatf("urgent port %0d ID 0x%h not done %0d cycles after acceptance, %0d GPU hits waiting",
+                           p, u_model.req[idx].id, budget + 250, waiting));
+    end else begin
+      $display("port %0d request with budget %0d: ACT after %0d cycles, done after %0d, %0d GPU hits still waiting",
+               p, budget, act, u_model.req[idx].cpl_t - t0, waiting);
+      if (judge_early && act < budget - 8)
+        bench_fail($sformatf("port %0d miss passed queued row hits %0d cycles after acceptance, before its deadline", p, act));
+      if (waiting == 0) bench_fail($sformatf("urgent port %0d case not exercised: no GPU hit was waiting", p));
+    end
+    all_ports_off();
+    drain(6000);
+  endtask
+
+  // As above, for a port whose URGENT_PORTS bit is clear. The stream stops well after the miss's deadline, and the
+  // miss must wait until the hits that were queued ahead of it are served.
+  task automatic not_urgent_port_case(int p, int budget);
+    int idx;
+    int waiting;
+    hit_stream(P_GPU, 0, 5, 'h100, 0);
+    cycles(200);
+    send_wait(p, next_req(p, 0, 5, 0, 'h4300 + budget % 256, 0, 0, g_cls[p], budget, 0), idx);
+    waiting = -1;
+    fork
+      begin
+        cycles(budget + 150);
+        g_on[P_GPU] = 0;
+      end
+      begin
+        longint t0;
+        t0 = u_model.cyc;
+        while (u_model.req[idx].act_t < 0 && u_model.cyc - t0 < 3000) @(negedge clk);
+        waiting = live_to_row(P_GPU, 0, 5, 'h100);
+      end
+    join
+    $display("port %0d miss with its URGENT_PORTS bit clear: ACT after %0d cycles with %0d GPU hits outstanding",
+             p, u_model.req[idx].act_t - u_model.req[idx].accept_t, waiting);
+    if (u_model.req[idx].act_t < 0)
+      bench_fail($sformatf("port %0d miss got no ACT", p));
+    else if (waiting > 8)
+      bench_fail($sformatf("port %0d miss with its URGENT_PORTS bit clear passed %0d queued row hits", p, waiting));
+    all_ports_off();
+    drain(6000);
+  endtask
+
+  task automatic test_urgent_ports();
+    logic [31:0] settings [4] = '{32'h13, 32'h03, 32'h12, 32'h11};
+    logic [1:0] resp;
+    longint judged;
+    longint unsettled;
+    watchdog_cycles = 40000;
+    power_on(1, 1);
+    reg_write(A_CTRL, 32'h0000_0005);
+    reg_write(A_AGING, 32'hFFFF_FFFF);
+
+    // Reset value, read-back, unused bits and byte strobes.
+    reg_expect(A_URGENT_PORTS, 32'h0000_0003);
+    reg_write(A_URGENT_PORTS, 32'hFFFF_FF5A);
+    reg_expect(A_URGENT_PORTS, 32'h0000_005A);
+    axi_write(A_URGENT_PORTS, 32'h0000_00A5, 4'b1110, resp);
+    if (resp !== 2'b00) bench_fail($sformatf("write to URGENT_PORTS answered %b", resp));
+    reg_expect(A_URGENT_PORTS, 32'h0000_005A);
+    axi_write(A_URGENT_PORTS, 32'hFFFF_FFC3, 4'b0001, resp);
+    reg_expect(A_URGENT_PORTS, 32'h0000_00C3);
+    reg_write(A_URGENT_PORTS, 32'h0000_0003);
+    check_registers();
+
+    // Video at the reset value, then set, then display cleared.
+    not_urgent_port_case(P_VID, 40);
+    reg_write(A_URGENT_PORTS, 32'h0000_0013);
+    urgent_port_case(P_VID, 40, 1);
+    reg_write(A_URGENT_PORTS, 32'h0000_0012);
+    not_urgent_port_case(P_DISP, 40);
+    urgent_port_case(P_CAM, 40, 1);
+
+    // URGENT_PORTS is rewritten while every port is saturated, video and display with short budgets, and then in
+    // lighter traffic, in which the model judges ACT slots. It judges only requests whose bit is settled.
+    reg_write(A_CTRL, 32'h0000_0007);
+    judged = u_model.urgent_watched;
+    unsettled = u_model.n_port_unsettled;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int p = 0; p < 8; p++) begin
+        gen_defaults(p);
+        g_lenmax[p] = 1;
+        g_gap[p] = (phase == 0) ? 0 : 60;
+        g_count[p] = (phase == 0) ? 30 : -1;
+        g_on[p] = 1;
+      end
+      g_budget[P_VID] = 120;
+      g_budget[P_DISP] = 160;
+      for (int k = 0; k < 10; k++) begin
+        cycles(80 + rnd(60));
+        reg_write(A_URGENT_PORTS, settings[k % 4]);
+      end
+      drain(8000);
+    end
+    $display("URGENT_PORTS rewritten in traffic: %0d requests left with their bit unsettled, urgent ACT slots judged %0d times",
+             u_model.n_port_unsettled - unsettled, u_model.urgent_watched - judged);
+    reg_write(A_URGENT_PORTS, 32'h0000_0003);
+    check_registers();
+    check_counters();
+  endtask
