module msch_tb;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk;
  logic   cfg_clk;
  logic   rst_n;
  logic   cfg_rst_n;
  logic [15:0] scan_out;

  // NOC PORTS
  logic [7:0]  req_valid;
  logic [7:0]  req_ready;
  logic [63:0] req_data [8];
  logic [7:0]  cpl_valid;
  logic [11:0] cpl_tag [8];

  // ISSUE BUS
  logic        dp_issue_valid;
  logic        dp_issue_write;
  logic [2:0]  dp_issue_port;
  logic [11:0] dp_issue_id;
  logic        dp_issue_rank;
  logic [3:0]  dp_issue_bank;
  logic [16:0] dp_issue_row;
  logic [5:0]  dp_issue_col;
  logic        dp_issue_last;
  logic        dp_issue_ap;

  // DFI
  logic [13:0] dfi_address;
  logic [1:0]  dfi_cs;
  logic [1:0]  dfi_wck_en;
  logic        dfi_init_start;
  logic        dfi_init_complete;
  logic        dfi_phyupd_req;
  logic [1:0]  dfi_phyupd_type;
  logic        dfi_phyupd_ack;

  // AXI4-LITE
  logic [11:0] axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;

  macrame_msch dut (
    .clk                 (clk),
    .cfg_clk             (cfg_clk),
    .rst_n               (rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .noc_disp_req_valid  (req_valid[0]),
    .noc_disp_req_ready  (req_ready[0]),
    .noc_disp_req_data   (req_data[0]),
    .noc_disp_cpl_valid  (cpl_valid[0]),
    .noc_disp_cpl_tag    (cpl_tag[0]),
    .noc_cam_req_valid   (req_valid[1]),
    .noc_cam_req_ready   (req_ready[1]),
    .noc_cam_req_data    (req_data[1]),
    .noc_cam_cpl_valid   (cpl_valid[1]),
    .noc_cam_cpl_tag     (cpl_tag[1]),
    .noc_gpu_req_valid   (req_valid[2]),
    .noc_gpu_req_ready   (req_ready[2]),
    .noc_gpu_req_data    (req_data[2]),
    .noc_gpu_cpl_valid   (cpl_valid[2]),
    .noc_gpu_cpl_tag     (cpl_tag[2]),
    .noc_cpu_req_valid   (req_valid[3]),
    .noc_cpu_req_ready   (req_ready[3]),
    .noc_cpu_req_data    (req_data[3]),
    .noc_cpu_cpl_valid   (cpl_valid[3]),
    .noc_cpu_cpl_tag     (cpl_tag[3]),
    .noc_vid_req_valid   (req_valid[4]),
    .noc_vid_req_ready   (req_ready[4]),
    .noc_vid_req_data    (req_data[4]),
    .noc_vid_cpl_valid   (cpl_valid[4]),
    .noc_vid_cpl_tag     (cpl_tag[4]),
    .noc_npu_req_valid   (req_valid[5]),
    .noc_npu_req_ready   (req_ready[5]),
    .noc_npu_req_data    (req_data[5]),
    .noc_npu_cpl_valid   (cpl_valid[5]),
    .noc_npu_cpl_tag     (cpl_tag[5]),
    .noc_dsp_req_valid   (req_valid[6]),
    .noc_dsp_req_ready   (req_ready[6]),
    .noc_dsp_req_data    (req_data[6]),
    .noc_dsp_cpl_valid   (cpl_valid[6]),
    .noc_dsp_cpl_tag     (cpl_tag[6]),
    .noc_sys_req_valid   (req_valid[7]),
    .noc_sys_req_ready   (req_ready[7]),
    .noc_sys_req_data    (req_data[7]),
    .noc_sys_cpl_valid   (cpl_valid[7]),
    .noc_sys_cpl_tag     (cpl_tag[7]),
    .dp_issue_valid      (dp_issue_valid),
    .dp_issue_write      (dp_issue_write),
    .dp_issue_port       (dp_issue_port),
    .dp_issue_id         (dp_issue_id),
    .dp_issue_rank       (dp_issue_rank),
    .dp_issue_bank       (dp_issue_bank),
    .dp_issue_row        (dp_issue_row),
    .dp_issue_col        (dp_issue_col),
    .dp_issue_last       (dp_issue_last),
    .dp_issue_ap         (dp_issue_ap),
    .dfi_address         (dfi_address),
    .dfi_cs              (dfi_cs),
    .dfi_wck_en          (dfi_wck_en),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete),
    .dfi_phyupd_req      (dfi_phyupd_req),
    .dfi_phyupd_type     (dfi_phyupd_type),
    .dfi_phyupd_ack      (dfi_phyupd_ack),
    .axil_awaddr         (axil_awaddr),
    .axil_awprot         (axil_awprot),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arprot         (axil_arprot),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready)
  );

  msch_ref_model u_model (
    .clk                 (clk),
    .cfg_clk             (cfg_clk),
    .rst_n               (rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .cpl_valid           (cpl_valid),
    .cpl_tag             (cpl_tag),
    .dp_issue_valid      (dp_issue_valid),
    .dp_issue_write      (dp_issue_write),
    .dp_issue_port       (dp_issue_port),
    .dp_issue_id         (dp_issue_id),
    .dp_issue_rank       (dp_issue_rank),
    .dp_issue_bank       (dp_issue_bank),
    .dp_issue_row        (dp_issue_row),
    .dp_issue_col        (dp_issue_col),
    .dp_issue_last       (dp_issue_last),
    .dp_issue_ap         (dp_issue_ap),
    .dfi_address         (dfi_address),
    .dfi_cs              (dfi_cs),
    .dfi_wck_en          (dfi_wck_en),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete),
    .dfi_phyupd_req      (dfi_phyupd_req),
    .dfi_phyupd_ack      (dfi_phyupd_ack),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_arready        (axil_arready),
    .axil_rvalid         (axil_rvalid)
  );

  // REGISTER ADDRESSES
  localparam logic [11:0] A_CTRL       = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_TIMING0    = 12'h010;
  localparam logic [11:0] A_TIMING1    = 12'h014;
  localparam logic [11:0] A_TIMING2    = 12'h018;
  localparam logic [11:0] A_TIMING3    = 12'h01C;
  localparam logic [11:0] A_TIMING4    = 12'h020;
  localparam logic [11:0] A_TIMING5    = 12'h024;
  localparam logic [11:0] A_REFRESH    = 12'h028;
  localparam logic [11:0] A_PORT_CLASS = 12'h030;
  localparam logic [11:0] A_GROUP_WT   = 12'h034;
  localparam logic [11:0] A_GROUP_HOLD = 12'h038;
  localparam logic [11:0] A_REGULATOR  = 12'h040;
  localparam logic [11:0] A_AGING      = 12'h060;
  localparam logic [11:0] A_URGENT_PORTS = 12'h064;
  localparam logic [11:0] A_RD_COUNT   = 12'h100;

  localparam int P_DISP = 0;
  localparam int P_CAM  = 1;
  localparam int P_GPU  = 2;
  localparam int P_CPU  = 3;
  localparam int P_VID  = 4;
  localparam int P_NPU  = 5;
  localparam int P_DSP  = 6;
  localparam int P_SYS  = 7;

  // RUN STATE
  string  test_name;
  int     seed;
  longint watchdog_cycles;
  int     bench_errors;
  longint unsigned rng;

  function automatic void bench_fail(string what);
    bench_errors++;
    $display("ERROR cycle %0d: %s", u_model.cyc, what);
  endfunction

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int rnd(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  function automatic logic [63:0] make_req(int col, int bank, int rank, int row, bit write, int id,
                                           int len, int cls, int budget, bit pre);
    logic [63:0] w;
    w[5:0]   = col[5:0];
    w[9:6]   = bank[3:0];
    w[10]    = rank[0];
    w[27:11] = row[16:0];
    w[28]    = write;
    w[40:29] = id[11:0];
    w[44:41] = len[3:0];
    w[46:45] = cls[1:0];
    w[62:47] = budget[15:0];
    w[63]    = pre;
    return w;
  endfunction

  // TRAFFIC GENERATORS
  logic [63:0] txq [8][$];
  bit     g_on      [8];
  int     g_count   [8];    // requests still to generate, -1 for no end
  int     g_rank    [8];    // 0, 1, or 2 for either
  int     g_banks   [8];    // bank mask
  int     g_hit     [8];    // percent of requests that reuse the bank's last row
  int     g_rowbase [8];
  int     g_rows    [8];
  int     g_len     [8];    // bursts minus one, -1 for random up to g_lenmax
  int     g_lenmax  [8];
  bit     g_colseq  [8];
  int     g_write   [8];    // percent
  int     g_cls     [8];
  int     g_budget  [8];    // -1 for random
  int     g_pre     [8];    // percent with the precharge bit
  int     g_gap     [8];    // most idle cycles between requests
  int     gap_left  [8];
  int     col_next  [8];
  int     id_next   [8];
  int     cur_row   [2][16];
  bit     noc_enable;
  bit     core_reset_req;
  int     first_access_port;
  logic [63:0] first_access_word;
  longint release_cyc;
  longint first_accept_cyc;
  bit     init_auto;
  int     init_delay;
  bit     phy_req_want;

  function automatic void gen_defaults(int p);
    g_on[p] = 0;
    g_count[p] = -1;
    g_rank[p] = 2;
    g_banks[p] = 16'hFFFF;
    g_hit[p] = 60;
    g_rowbase[p] = 64 * p + 1024 * rnd(120);
    g_rows[p] = 8;
    g_len[p] = -1;
    g_lenmax[p] = 15;
    g_colseq[p] = 0;
    g_write[p] = 30;
    g_cls[p] = (p == P_DISP || p == P_CAM) ? 3 : (p == P_CPU || p == P_VID) ? 2 : (p == P_SYS) ? 0 : 1;
    g_budget[p] = -1;
    g_pre[p] = 10;
    g_gap[p] = 0;
  endfunction

  function automatic logic [63:0] gen_next(int p);
    int rank;
    int bank;
    int row;
    int len;
    int col;
    int budget;
    rank = (g_rank[p] == 2) ? rnd(2) : g_rank[p];
    bank = rnd(16);
    while (!g_banks[p][bank]) bank = rnd(16);
    if (rnd(100) < g_hit[p] && cur_row[rank][bank] >= 0) row = cur_row[rank][bank];
    else row = g_rowbase[p] + rnd(g_rows[p]);
    cur_row[rank][bank] = row;
    len = (g_len[p] < 0) ? rnd(g_lenmax[p] + 1) : g_len[p];
    if (g_colseq[p]) begin
      col = col_next[p];
      col_next[p] = (col + len + 1) % 64;
    end else begin
      col = rnd(64);
    end
    budget = (g_budget[p] < 0) ? 2000 + rnd(63000) : g_budget[p];
    id_next[p] = (id_next[p] + 1) % 4096;
    return make_req(col, bank, rank, row, rnd(100) < g_write[p], id_next[p], len, g_cls[p], budget, rnd(100) < g_pre[p]);
  endfunction

  function automatic logic [63:0] next_req(int p, int col, int bank, int rank, int row, bit write, int len,
                                           int cls, int budget, bit pre);
    id_next[p] = (id_next[p] + 1) % 4096;
    return make_req(col, bank, rank, row, write, id_next[p], len, cls, budget, pre);
  endfunction

  // PORT, RESET AND PHY DRIVER
  // Inputs change at the falling edge of clk and are sampled a moment later, so that nothing moves near a rising
  // edge of either clock.
  localparam real SAMPLE_DELAY = 0.1;

  int     init_count;
  longint tb_cyc;
  int     first_port_armed;
  logic [7:0] accepting;        // handshakes at the coming rising edge

  always @(negedge clk) begin
    tb_cyc++;
    for (int p = 0; p < 8; p++) begin
      if (accepting[p] && txq[p].size() > 0) begin
        void'(txq[p].pop_front());
        gap_left[p] = (g_gap[p] > 0) ? rnd(g_gap[p] + 1) : 0;
        if (first_accept_cyc < 0 && p == first_port_armed) first_accept_cyc = tb_cyc;
      end
      if (!noc_enable) begin
        txq[p].delete();
        gap_left[p] = 0;
      end else if (gap_left[p] > 0) begin
        gap_left[p]--;
      end else if (txq[p].size() == 0 && g_on[p] && g_count[p] != 0) begin
        txq[p].push_back(gen_next(p));
        if (g_count[p] > 0) g_count[p]--;
      end
    end
    if (!core_reset_req && !rst_n && first_access_port >= 0) begin
      txq[first_access_port].push_front(first_access_word);
      release_cyc = tb_cyc;
      first_accept_cyc = -1;
      first_port_armed = first_access_port;
    end
    for (int p = 0; p < 8; p++) begin
      req_valid[p] = noc_enable && txq[p].size() > 0 && gap_left[p] == 0;
      req_data[p] = (noc_enable && txq[p].size() > 0) ? txq[p][0] : 64'd0;
    end
    rst_n = !core_reset_req;

    if (dfi_init_start) init_count++;
    else init_count = 0;
    if (init_auto && init_count >= init_delay) dfi_init_complete = 1'b1;
    dfi_phyupd_req = phy_req_want;
  end

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    accepting = req_valid & req_ready;
    if (window_len > 0 && tb_cyc > window_start && tb_cyc <= window_start + window_len && dp_issue_valid) window_cols++;
  end

  // AXI4-LITE MASTER
  // From a falling edge of clk, waits to the sample point before the next cfg_clk rising edge.
  task automatic cfg_sample();
    while (cfg_clk) @(negedge clk);
    #(SAMPLE_DELAY);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    int n;
    bit aw_done;
    bit w_done;
    bit b_done;
    @(negedge clk);
    if (u_model.trace) $display("%0d bench writes 0x%h = 0x%h", u_model.cyc, addr, data);
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    n = 0;
    resp = 2'bxx;
    forever begin
      cfg_sample();
      aw_done = axil_awvalid && axil_awready;
      w_done = axil_wvalid && axil_wready;
      b_done = axil_bvalid && axil_bready;
      if (b_done) resp = axil_bresp;
      @(negedge clk);
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (b_done) begin
        axil_bready = 1'b0;
        break;
      end
      n++;
      if (n > 64) begin
        bench_fail($sformatf("AXI4-Lite write to 0x%h got no response", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint t_ar, output longint t_r);
    int n;
    bit ar_done;
    bit r_done;
    @(negedge clk);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    n = 0;
    data = 32'hxxxx_xxxx;
    resp = 2'bxx;
    t_ar = -1;
    t_r = -1;
    forever begin
      cfg_sample();
      ar_done = axil_arvalid && axil_arready;
      r_done = axil_rvalid && axil_rready;
      if (ar_done) t_ar = u_model.cyc;
      if (r_done) begin
        data = axil_rdata;
        resp = axil_rresp;
        t_r = u_model.cyc;
      end
      @(negedge clk);
      if (ar_done) axil_arvalid = 1'b0;
      if (r_done) begin
        axil_rready = 1'b0;
        break;
      end
      n++;
      if (n > 64) begin
        bench_fail($sformatf("AXI4-Lite read of 0x%h got no response", addr));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== 2'b00) bench_fail($sformatf("write to 0x%h answered %b", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    longint ta;
    longint tr;
    axi_read(addr, data, resp, ta, tr);
    if (resp !== 2'b00) bench_fail($sformatf("read of 0x%h answered %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) bench_fail($sformatf("register 0x%h reads 0x%h, expected 0x%h", addr, data, expected));
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // COUNTERS
  // The counters restart at a configuration reset; commands seen around its release may or may not count.
  longint base_lo [5];
  longint base_hi [5];

  function automatic longint model_count(int k);
    case (k)
      0: return u_model.n_rd;
      1: return u_model.n_wr;
      2: return u_model.n_act;
      3: return u_model.n_ref;
      default: return u_model.n_clip;
    endcase
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0] resp;
    longint ta;
    longint tr;
    longint count_before;
    longint count_after;
    string name [5] = '{"RD_COUNT", "WR_COUNT", "ACT_COUNT", "REF_COUNT", "CLIP_COUNT"};
    for (int k = 0; k < 5; k++) begin
      count_before = model_count(k);
      axi_read(A_RD_COUNT + 12'(4 * k), data, resp, ta, tr);
      cycles(4);
      count_after = model_count(k);
      if (resp !== 2'b00) bench_fail($sformatf("%s read answered %b", name[k], resp));
      if (longint'(data) < count_before - base_hi[k] - 2 || longint'(data) > count_after - base_lo[k])
        bench_fail($sformatf("%s reads %0d, expected %0d to %0d", name[k], data, count_before - base_hi[k] - 2, count_after - base_lo[k]));
    end
  endtask

  // BRING-UP
  task automatic power_on(bit refresh_en, bit with_init);
    @(negedge clk);
    cfg_rst_n = 1'b0;
    core_reset_req = 1;
    cycles(12);
    cfg_rst_n = 1'b1;
    core_reset_req = 0;
    cycles(6);
    for (int k = 0; k < 5; k++) begin
      base_lo[k] = 0;
      base_hi[k] = 0;
    end
    if (with_init) begin
      reg_write(A_CTRL, {29'd0, 1'b1, refresh_en, 1'b0});
      while (!dfi_init_complete) @(negedge clk);
      cycles(2);
      reg_write(A_CTRL, {29'd0, 1'b1, refresh_en, 1'b1});
      cycles(4);
    end
  endtask

  task automatic all_ports_off();
    @(negedge clk);
    for (int p = 0; p < 8; p++) g_on[p] = 0;
  endtask

  // Waits until every accepted request has completed.
  task automatic drain(longint limit);
    longint t0;
    t0 = u_model.cyc;
    while (counted_streams() && u_model.cyc - t0 < limit) @(negedge clk);
    all_ports_off();
    while ((u_model.n_live != 0 || txq_busy()) && u_model.cyc - t0 < limit) @(negedge clk);
    if (u_model.trace) $display("%0d drained, started at %0d", u_model.cyc, t0);
    if (u_model.n_live != 0) begin
      int shown;
      bench_fail($sformatf("%0d requests not completed %0d cycles after traffic stopped", u_model.n_live, limit));
      shown = 0;
      foreach (u_model.req[i]) begin
        if (u_model.req[i].live && shown < 6) begin
          $display("  waiting: port %0d ID 0x%h r%0d b%0d row 0x%h col %0d %s, %0d of %0d bursts issued, accepted at %0d",
                   u_model.req[i].port, u_model.req[i].id, u_model.req[i].rank, u_model.req[i].bank, u_model.req[i].row,
                   u_model.req[i].col, u_model.req[i].write ? "WR" : "RD", u_model.req[i].done, u_model.req[i].bursts,
                   u_model.req[i].accept_t);
          shown++;
        end
      end
    end
  endtask

  // Ports still sending a counted number of requests.
  function automatic bit counted_streams();
    for (int p = 0; p < 8; p++) if (g_on[p] && g_count[p] > 0) return 1;
    return 0;
  endfunction

  function automatic bit txq_busy();
    for (int p = 0; p < 8; p++) if (txq[p].size() != 0 || req_valid[p]) return 1;
    return 0;
  endfunction

  // Waits until the channel is idle as the model sees it and stays so for a few cycles.
  task automatic wait_idle(longint limit);
    longint t0;
    int quiet;
    t0 = u_model.cyc;
    quiet = 0;
    while (quiet < 4 && u_model.cyc - t0 < limit) begin
      @(negedge clk);
      quiet = u_model.idle_global ? quiet + 1 : 0;
    end
  endtask

  task automatic send(int p, logic [63:0] w);
    @(negedge clk);
    txq[p].push_back(w);
  endtask

  // Sends one request and returns the model's index of it once accepted.
  task automatic send_wait(int p, logic [63:0] w, output int idx);
    send(p, w);
    while (txq[p].size() != 0) @(negedge clk);
    idx = u_model.req.size() - 1;
    for (int i = u_model.req.size() - 1; i >= 0 && i >= u_model.req.size() - 8; i--) begin
      if (u_model.req[i].port == p && u_model.req[i].id == w[40:29]) begin
        idx = i;
        break;
      end
    end
  endtask

  task automatic wait_done(int idx, longint limit);
    longint t0;
    t0 = u_model.cyc;
    while (u_model.req[idx].cpl_t < 0 && u_model.req[idx].live && u_model.cyc - t0 < limit) @(negedge clk);
    if (u_model.req[idx].cpl_t < 0)
      bench_fail($sformatf("port %0d ID 0x%h not completed within %0d cycles", u_model.req[idx].port, u_model.req[idx].id, limit));
  endtask

  // CORE RESET
  task automatic core_reset(int length, int access_port);
    @(negedge clk);
    noc_enable = 0;
    core_reset_req = 1;
    cycles(length);
    first_access_port = access_port;
    if (access_port >= 0)
      first_access_word = next_req(access_port, rnd(64), rnd(16), rnd(2), 4000 + rnd(64), rnd(2), rnd(4), g_cls[access_port], 60000, 0);
    noc_enable = 1;
    core_reset_req = 0;
    @(negedge clk);
    @(negedge clk);
    first_access_port = -1;
    if (access_port >= 0) begin
      longint t0;
      t0 = u_model.cyc;
      while (first_accept_cyc < 0 && u_model.cyc - t0 < 20) @(negedge clk);
      if (first_accept_cyc < 0) bench_fail("no request accepted in the cycles after core reset release");
      else begin
        $display("core reset release at %0d, first request accepted at %0d", release_cyc, first_accept_cyc);
        if (first_accept_cyc - release_cyc > 4)
          bench_fail($sformatf("first request after core reset accepted %0d cycles after release", first_accept_cyc - release_cyc));
      end
    end
  endtask

  // CONFIGURATION RESET
  task automatic cfg_reset(int length);
    logic [31:0] data;
    logic [1:0] resp;
    int n;
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (length) begin
      cfg_sample();
      @(negedge clk);
    end
    for (int k = 0; k < 5; k++) base_lo[k] = model_count(k);

    // An access in the first cycle after release.
    cfg_rst_n = 1'b1;
    axil_araddr = A_TIMING0;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    n = 0;
    forever begin
      bit ar_done;
      bit r_done;
      cfg_sample();
      ar_done = axil_arvalid && axil_arready;
      r_done = axil_rvalid && axil_rready;
      if (r_done) begin
        data = axil_rdata;
        resp = axil_rresp;
      end
      @(negedge clk);
      if (n == 4) for (int k = 0; k < 5; k++) base_hi[k] = model_count(k);
      if (ar_done) axil_arvalid = 1'b0;
      if (r_done) begin
        axil_rready = 1'b0;
        break;
      end
      n++;
      if (n > 16) begin
        bench_fail("AXI4-Lite read in the first cycle after configuration reset got no response");
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        break;
      end
    end
    if (n < 4) begin
      repeat (4 - n) begin
        cfg_sample();
        @(negedge clk);
      end
      for (int k = 0; k < 5; k++) base_hi[k] = model_count(k);
    end
    $display("configuration reset released, first read answered after %0d cfg_clk cycles", n);
    if (resp !== 2'b00 || data !== u_model.reg_value(4))
      bench_fail($sformatf("TIMING0 reads 0x%h (%b) after configuration reset, expected 0x%h", data, resp, u_model.reg_value(4)));
  endtask

  // Checks every read-write register against the values last written.
  task automatic check_registers();
    int idx [21] = '{0, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25};
    foreach (idx[i]) reg_expect(12'(4 * idx[i]), u_model.reg_value(idx[i]));
  endtask

  // MEASUREMENT
  longint window_cols;
  longint window_start;
  longint window_len;
  longint bg_low_cycles;


  // Cycles in the window where fewer than two bank groups hold a live request.
  task automatic bank_group_check();
    bit [3:0] groups;
    groups = 0;
    for (int p = 0; p < 8; p++) begin
      foreach (u_model.live_of_port[p][i]) groups[u_model.req[u_model.live_of_port[p][i]].bank / 4] = 1'b1;
    end
    if ($countones(groups) < 2) bg_low_cycles++;
  endtask

  // TESTS
  `include "msch_tb_tests.svh"
  `include "msch_tb_fixes.svh"

  // CLOCK GENERATION
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    watchdog_cycles = 60000;
    forever begin
      @(posedge clk);
      if (u_model.cyc > watchdog_cycles) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    bench_errors = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = 64'd0;
      gen_defaults(p);
      gap_left[p] = 0;
      col_next[p] = 0;
      id_next[p] = 16 * p;
    end
    for (int r = 0; r < 2; r++) for (int b = 0; b < 16; b++) cur_row[r][b] = -1;
    noc_enable = 1;
    core_reset_req = 1;
    first_access_port = -1;
    first_access_word = 64'd0;
    release_cyc = -1;
    first_accept_cyc = -1;
    init_auto = 1;
    init_delay = 20;
    init_count = 0;
    tb_cyc = 0;
    accepting = 8'd0;
    first_port_armed = -1;
    phy_req_want = 0;
    dfi_init_complete = 1'b0;
    dfi_phyupd_req = 1'b0;
    dfi_phyupd_type = 2'b00;
    axil_awaddr = 12'd0;
    axil_awprot = 3'd0;
    axil_awvalid = 1'b0;
    axil_wdata = 32'd0;
    axil_wstrb = 4'd0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = 12'd0;
    axil_arprot = 3'd0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    window_cols = 0;
    window_start = 0;
    window_len = 0;
    bg_low_cycles = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    test_workload();
      "rowhit":      test_rowhit();
      "idle":        test_idle();
      "core_reset":  begin test_core_reset(); test_reset_rules(); end
      "cfg_reset":   test_cfg_reset();
      "init_phyupd": test_init_phyupd();
      "urgency":     begin test_urgency(); test_aging_bound(); end
      "ordering":    begin test_ordering(); test_queue_depth(); test_pause_key(); end
      "protocol":    begin test_protocol(); test_ap_rules(); test_ap_wait(); test_wck_rules(); end
      "refresh":     test_refresh();
      "config":      begin test_config(); test_regulator_depth(); end
      "urgent_ports": test_urgent_ports();
      "reset_dfi":   test_reset_dfi();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    logic [31:0] status;
    cycles(8);
    if (u_model.n_live != 0) begin
      bench_fail($sformatf("%0d requests still outstanding at the end of the run", u_model.n_live));
    end else if (rst_n && cfg_rst_n) begin
      reg_read(A_STATUS, status);
      if (status[0] !== dfi_init_complete || !status[2] || status[3] || status[14:8] != 7'd0)
        bench_fail($sformatf("STATUS reads 0x%h on a drained channel", status));
    end
    $display("cycles %0d accepted %0d completed %0d bursts %0d RD %0d WR %0d ACT %0d PRE %0d PREab %0d REFpb %0d CAS %0d",
             u_model.cyc, u_model.n_accepted, u_model.n_completed, u_model.n_issued_bursts, u_model.n_rd, u_model.n_wr,
             u_model.n_act, u_model.n_pre, u_model.n_preab, u_model.n_ref, u_model.n_cas);
    $display("refresh debt spread %0.2f, cycles surely at the postponement limit %0d, PRE to closed banks %0d, longest request %0d cycles",
             u_model.ref_worst_range, u_model.n_limit_cycles, u_model.n_redundant_pre, u_model.cpl_latency_max);
    $display("ACT bounds: urgent judged %0d times, longest %0d cycles after the deadline; closed banks judged in %0d free slots, longest wait %0d cycles after the close",
             u_model.urgent_watched, u_model.urgent_longest, u_model.stale_watched, u_model.stale_longest);
    if (u_model.errors > 0 || bench_errors > 0) begin
      $display("model errors %0d (first at cycle %0d), bench errors %0d", u_model.errors, u_model.first_error_cyc, bench_errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
