--- a/rtl/msch_pkg.sv
+++ b/rtl/msch_pkg.sv
@@ -67,6 +67,7 @@
     logic [NUM_PORTS-1:0][11:0] reg_depth;
     logic [NUM_PORTS-1:0]       reg_enable;
     logic [31:0] aging;         // [8c+7:8c]
+    logic [NUM_PORTS-1:0] urgent_ports;
   } config_t;
 
   // DFI COMMAND WORD OPCODES, dfi_address[2:0]
--- a/rtl/msch_csr.sv
+++ b/rtl/msch_csr.sv
@@ -43,7 +43,7 @@
 
   // REGISTER MAP
   // Read-write registers by word index (byte address / 4), with their implemented bits and reset values.
-  localparam int RW_COUNT = 20;
+  localparam int RW_COUNT = 21;
 
   function automatic logic [9:0] rw_index(int r);
     case (r)
@@ -59,6 +59,7 @@
       9:       rw_index = 10'd13;       // GROUP_WEIGHT
       10:      rw_index = 10'd14;       // GROUP_HOLD
       19:      rw_index = 10'd24;       // AGING
+      20:      rw_index = 10'd25;       // URGENT_PORTS
       default: rw_index = 10'(r + 5);   // REGULATOR0 to REGULATOR7
     endcase
   endfunction
@@ -70,7 +71,7 @@
       6:       rw_mask = 32'h0000_00FF;
       7:       rw_mask = 32'h00FF_FFFF;
       8:       rw_mask = 32'h0000_FFFF;
-      10:      rw_mask = 32'h0000_00FF;
+      10, 20:  rw_mask = 32'h0000_00FF;
       11, 12, 13, 14, 15, 16, 17, 18:
                rw_mask = 32'h8FFF_0FFF;
       default: rw_mask = 32'hFFFF_FFFF;
@@ -91,6 +92,7 @@
       9:       rw_reset = 32'h0808_0800;
       10:      rw_reset = 32'h0000_0004;
       19:      rw_reset = 32'h1020_4080;
+      20:      rw_reset = 32'h0000_0003;
       default: rw_reset = 32'h0000_0000;
     endcase
   endfunction
@@ -254,6 +256,7 @@
   end
 
   assign cfg.aging = image[19];
+  assign cfg.urgent_ports = image[20][NUM_PORTS-1:0];
 
   // EVENT COUNTERS
   // The counters run on clk, because two events can fall in one cfg_clk period. The clocks are
--- a/rtl/msch_cmd_queue.sv
+++ b/rtl/msch_cmd_queue.sv
@@ -144,7 +144,7 @@
   logic [N-1:0][3:0]   e_length;
   logic [N-1:0]        e_precharge;
   logic [N-1:0][13:0]  e_stamp;
-  logic [N-1:0]        e_deadline;    // display or camera entry
+  logic [N-1:0]        e_deadline;    // entry of an urgent port
   logic [N-1:0][7:0]   e_age_due;     // age epoch at which the entry is aged
 
   // ALLOCATION
@@ -254,7 +254,7 @@
   assign w_req      = request_t'(win_data);
   assign w_bank_id  = {w_req.rank, w_req.bank};
   assign w_slack    = w_req.budget - now4;
-  assign w_deadline = (win_port == 3'(PORT_DISP)) | (win_port == 3'(PORT_CAM));
+  assign w_deadline = cfg.urgent_ports[win_port];
   assign w_urgent   = w_deadline & ((w_slack == 16'd0) | (w_slack > 16'd16383));
   assign w_age      = cfg.aging[8*w_req.cls +: 8];
   assign w_age_due  = age_epoch + w_age;
