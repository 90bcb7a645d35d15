--- a/tb/msch_ref_model.sv
+++ b/tb/msch_ref_model.sv
@@ -155,11 +155,11 @@
   function automatic logic [31:0] reg_default(int idx);
     case (idx)
       0:       return 32'h0000_0002;
-      4:       return 32'h3022_0F0F;
-      5:       return 32'h0402_1004;
-      6:       return 32'h270C_1510;
-      7:       return 32'h1148_0608;
-      8:       return 32'h2006_00E0;
+      4:       return 32'h3928_1212;
+      5:       return 32'h0402_1305;
+      6:       return 32'h2E0F_1913;
+      7:       return 32'h1455_080A;
+      8:       return 32'h2608_0107;
       9:       return 32'h0000_0004;
       10:      return 32'h0088_0061;
       12:      return 32'h0000_169F;
--- a/tb/msch_tb_tests.svh
+++ b/tb/msch_tb_tests.svh
@@ -48,6 +48,37 @@
     g_on[p] = 1;
   endtask
 
+  // TIMING REGISTERS
+  // The part's values are typed from "Macrame-MSCH LPDDR5X-7500 interface", section "Reset values of release 2.2",
+  // and never taken from the model, so that the read-back and the model's reset values check each other.
+  string       part_field [20] = '{"tRCD", "tRPpb", "tRAS", "tRC", "tRRD", "tFAW", "tCCD_S", "tCCD_L", "tWTR_S",
+                                   "tWTR_L", "tRTW", "tWR", "tRTP", "tpbR2act", "tpbR2pbR", "tRPab", "tRFCpb",
+                                   "tWCKSYNC", "tWCKIDLE", "tRTRS"};   // in the model's parameter order
+  int          part_cycles [20] = '{18, 18, 40, 57, 5, 19, 2, 4, 19, 25, 15, 46, 10, 8, 85, 20, 263, 8, 38, 4};
+  logic [31:0] part_words [6] = '{32'h3928_1212, 32'h0402_1305, 32'h2E0F_1913, 32'h1455_080A, 32'h2608_0107,
+                                  32'h0000_0004};
+
+  // Written before a reset of one domain: every field differs from its reset value in every release.
+  logic [31:0] kept_words [6] = '{32'h3424_1010, 32'h0503_1406, 32'h3010_1A14, 32'h1558_090B, 32'h2809_010E,
+                                  32'h0000_0005};
+
+  task automatic timing_expect(logic [31:0] words [6]);
+    for (int k = 0; k < 6; k++) reg_expect(A_TIMING0 + 12'(4 * k), words[k]);
+  endtask
+
+  task automatic timing_write(logic [31:0] words [6]);
+    for (int k = 0; k < 6; k++) reg_write(A_TIMING0 + 12'(4 * k), words[k]);
+  endtask
+
+  // The model judges DRAM timing with exactly the part's values.
+  function automatic void part_timing_check(string when);
+    for (int p = 0; p < 20; p++) begin
+      if (u_model.lo[p] != part_cycles[p] || u_model.hi[p] != part_cycles[p])
+        bench_fail($sformatf("DRAM timing checks %s use %s %0d to %0d, the part needs %0d", when, part_field[p],
+                             u_model.lo[p], u_model.hi[p], part_cycles[p]));
+    end
+  endfunction
+
   task automatic finish_idle_figure();
     foreach (u_model.req[i]) begin
       if (u_model.req[i].idle_ok && u_model.req[i].act_t < 0)
@@ -68,6 +99,7 @@
     longint bursts;
     watchdog_cycles = 40000;
     power_on(1, 1);
+    part_timing_check("after the joint reset");
     @(negedge clk);
     // Each port owns one bank of every bank group in one rank, so that a reused row meets its predecessor in the
     // queue and the mix has real row hits.
@@ -101,6 +133,14 @@
     drain(30000);
     cycles(100);
     check_counters();
+
+    // No TIMING write in the whole run
+    part_timing_check("at the end of the workload");
+    timing_expect(part_words);
+    $display("workload from the joint reset: RD16 to PRE %0d cycles (tRTP %0d), WR16 to PRE %0d cycles (tWR %0d)",
+             u_model.min_rd_pre, part_cycles[12], u_model.min_wr_pre, part_cycles[11]);
+    if (u_model.min_rd_pre != part_cycles[12] || u_model.min_wr_pre != part_cycles[11])
+      bench_fail("the workload never closed a row at the part's tRTP and tWR");
   endtask
 
   // ROWHIT
@@ -256,7 +296,7 @@
     logic [31:0] status;
     watchdog_cycles = 40000;
     power_on(1, 1);
-    reg_write(A_TIMING0, {8'd52, 8'd36, 8'd16, 8'd16});
+    timing_write(kept_words);
 
     // ACT pair in flight: the reset lands a few cycles after an idle-channel acceptance. Refresh is off, so the
     // ACT comes at a known time and the channel is idle again soon after recovery.
@@ -314,6 +354,7 @@
     reg_read(A_STATUS, status);
     if (status[1]) bench_fail("STATUS[1] still high after recovery");
     check_registers();
+    timing_expect(kept_words);
     drain(4000);
     check_counters();
   endtask
@@ -322,11 +363,11 @@
   task automatic test_cfg_reset();
     watchdog_cycles = 30000;
     power_on(1, 1);
-    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd80});
+    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd94});   // above the part's tpbR2pbR
     reg_write(A_AGING, 32'h0810_2040);
     reg_write(A_URGENT_PORTS, 32'h0000_0013);
     reg_write(A_GROUP_HOLD, 32'd6);
-    reg_write(A_TIMING1, {8'd4, 8'd2, 8'd20, 8'd4});
+    timing_write(kept_words);
     for (int p = 0; p < 8; p++) random_traffic(p, 100);
     cycles(3000);
 
@@ -344,6 +385,7 @@
     axil_arvalid = 1'b0;
     cfg_reset(10);
     check_registers();
+    timing_expect(kept_words);
     cycles(2500);
     check_counters();
     cfg_reset(7);
@@ -352,9 +394,14 @@
     cycles(50);
     check_counters();
     check_registers();
+    timing_expect(kept_words);
 
     // Video urgency survives the configuration resets.
     urgent_port_case(P_VID, 40, 0);
+
+    // Both resets together bring back the part's values over the written ones
+    power_on(1, 1);
+    timing_expect(part_words);
   endtask
 
   // INIT AND PHY UPDATE
@@ -371,7 +418,7 @@
     core_reset_req = 0;
     cycles(4);
     reg_expect(A_CTRL, 32'h0000_0002);
-    reg_expect(A_TIMING4, 32'h2006_00E0);
+    timing_expect(part_words);
     for (int p = 0; p < 6; p++) send_wait(p, next_req(p, 4 * p, p, p % 2, 10 + p, p % 2, 1, g_cls[p], 65535, 0), idx[p]);
     cycles(100);
     reg_write(A_CTRL, 32'h0000_0003);
@@ -939,8 +986,9 @@
     drain(4000);
     $display("refresh after pull-in: spread %0.2f", u_model.ref_worst_range);
 
-    // Saturated row hits with a short refresh interval.
-    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd80});
+    // Saturated row hits with a short refresh interval. It is 100 ns, 94 cycles, because the 80 cycles of release
+    // 2.0 are below the part's tpbR2pbR of 85 and no schedule could keep up.
+    reg_write(A_REFRESH, {8'h00, 4'd8, 4'd8, 16'd94});
     for (int p = 0; p < 8; p++) begin
       hit_stream(p, 0, 4 * (p % 4) + p / 4, 300 + p, 15);
       g_count[p] = 40;
@@ -1044,8 +1092,8 @@
     check_registers();
     drain(8000);
 
-    // Bandwidth regulator: 16/256 bursts per cycle, depth 4, default timing. Refresh is off meanwhile, because a
-    // refresh stalls the bank for longer than the bucket can hold tokens.
+    // Bandwidth regulator: 16/256 bursts per cycle, depth 4, release 1.1 reset timing. Refresh is off meanwhile,
+    // because a refresh stalls the bank for longer than the bucket can hold tokens.
     reg_write(A_CTRL, 32'h0000_0005);
     reg_write(A_TIMING0, 32'h3022_0F0F);
     reg_write(A_TIMING1, 32'h0402_1004);
