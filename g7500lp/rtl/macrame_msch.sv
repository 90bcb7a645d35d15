// Top of the LPDDR5X channel scheduler, with its ports, reset synchronizers and every unit of the core.
module macrame_msch
  import msch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // NOC REQUEST PORTS
  input  logic        noc_disp_req_valid,
  output logic        noc_disp_req_ready,
  input  logic [63:0] noc_disp_req_data,
  output logic        noc_disp_cpl_valid,
  output logic [11:0] noc_disp_cpl_tag,
  input  logic        noc_cam_req_valid,
  output logic        noc_cam_req_ready,
  input  logic [63:0] noc_cam_req_data,
  output logic        noc_cam_cpl_valid,
  output logic [11:0] noc_cam_cpl_tag,
  input  logic        noc_gpu_req_valid,
  output logic        noc_gpu_req_ready,
  input  logic [63:0] noc_gpu_req_data,
  output logic        noc_gpu_cpl_valid,
  output logic [11:0] noc_gpu_cpl_tag,
  input  logic        noc_cpu_req_valid,
  output logic        noc_cpu_req_ready,
  input  logic [63:0] noc_cpu_req_data,
  output logic        noc_cpu_cpl_valid,
  output logic [11:0] noc_cpu_cpl_tag,
  input  logic        noc_vid_req_valid,
  output logic        noc_vid_req_ready,
  input  logic [63:0] noc_vid_req_data,
  output logic        noc_vid_cpl_valid,
  output logic [11:0] noc_vid_cpl_tag,
  input  logic        noc_npu_req_valid,
  output logic        noc_npu_req_ready,
  input  logic [63:0] noc_npu_req_data,
  output logic        noc_npu_cpl_valid,
  output logic [11:0] noc_npu_cpl_tag,
  input  logic        noc_dsp_req_valid,
  output logic        noc_dsp_req_ready,
  input  logic [63:0] noc_dsp_req_data,
  output logic        noc_dsp_cpl_valid,
  output logic [11:0] noc_dsp_cpl_tag,
  input  logic        noc_sys_req_valid,
  output logic        noc_sys_req_ready,
  input  logic [63:0] noc_sys_req_data,
  output logic        noc_sys_cpl_valid,
  output logic [11:0] noc_sys_cpl_tag,

  // ISSUE BUS
  output logic        dp_issue_valid,
  output logic        dp_issue_write,
  output logic [2:0]  dp_issue_port,
  output logic [11:0] dp_issue_id,
  output logic        dp_issue_rank,
  output logic [3:0]  dp_issue_bank,
  output logic [16:0] dp_issue_row,
  output logic [5:0]  dp_issue_col,
  output logic        dp_issue_last,
  output logic        dp_issue_ap,

  // DFI
  output logic [13:0] dfi_address,
  output logic [1:0]  dfi_cs,
  output logic [1:0]  dfi_wck_en,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  input  logic        dfi_phyupd_req,
  input  logic [1:0]  dfi_phyupd_type,
  output logic        dfi_phyupd_ack,

  // AXI4-LITE
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic config_rst_n;

  msch_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  msch_reset_sync u_config_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (config_rst_n)
  );

  // The chains are stitched into the netlist, so the scan outputs stay low in the RTL.
  assign scan_out = '0;

  // PORT BUNDLES
  logic [NUM_PORTS-1:0]       req_valid;
  logic [NUM_PORTS-1:0]       req_ready;
  logic [NUM_PORTS-1:0][63:0] req_data;
  logic [NUM_PORTS-1:0]       cpl_valid;
  logic [ID_BITS-1:0]         cpl_tag;

  assign req_valid[0]         = noc_disp_req_valid;
  assign req_data[0]          = noc_disp_req_data;
  assign noc_disp_req_ready = req_ready[0];
  assign noc_disp_cpl_valid = cpl_valid[0];
  assign noc_disp_cpl_tag   = cpl_tag;
  assign req_valid[1]         = noc_cam_req_valid;
  assign req_data[1]          = noc_cam_req_data;
  assign noc_cam_req_ready = req_ready[1];
  assign noc_cam_cpl_valid = cpl_valid[1];
  assign noc_cam_cpl_tag   = cpl_tag;
  assign req_valid[2]         = noc_gpu_req_valid;
  assign req_data[2]          = noc_gpu_req_data;
  assign noc_gpu_req_ready = req_ready[2];
  assign noc_gpu_cpl_valid = cpl_valid[2];
  assign noc_gpu_cpl_tag   = cpl_tag;
  assign req_valid[3]         = noc_cpu_req_valid;
  assign req_data[3]          = noc_cpu_req_data;
  assign noc_cpu_req_ready = req_ready[3];
  assign noc_cpu_cpl_valid = cpl_valid[3];
  assign noc_cpu_cpl_tag   = cpl_tag;
  assign req_valid[4]         = noc_vid_req_valid;
  assign req_data[4]          = noc_vid_req_data;
  assign noc_vid_req_ready = req_ready[4];
  assign noc_vid_cpl_valid = cpl_valid[4];
  assign noc_vid_cpl_tag   = cpl_tag;
  assign req_valid[5]         = noc_npu_req_valid;
  assign req_data[5]          = noc_npu_req_data;
  assign noc_npu_req_ready = req_ready[5];
  assign noc_npu_cpl_valid = cpl_valid[5];
  assign noc_npu_cpl_tag   = cpl_tag;
  assign req_valid[6]         = noc_dsp_req_valid;
  assign req_data[6]          = noc_dsp_req_data;
  assign noc_dsp_req_ready = req_ready[6];
  assign noc_dsp_cpl_valid = cpl_valid[6];
  assign noc_dsp_cpl_tag   = cpl_tag;
  assign req_valid[7]         = noc_sys_req_valid;
  assign req_data[7]          = noc_sys_req_data;
  assign noc_sys_req_ready = req_ready[7];
  assign noc_sys_cpl_valid = cpl_valid[7];
  assign noc_sys_cpl_tag   = cpl_tag;

  // CONFIGURATION
  config_t              cfg;
  logic                 recovery;
  logic                 queue_empty;
  logic                 phyupd_active;
  logic [6:0]           queue_count;
  logic                 ev_rd;
  logic                 ev_wr;
  logic                 ev_act;
  logic                 ev_ref;
  logic [NUM_PORTS-1:0] ev_clip;

  msch_csr u_csr (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (config_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .axil_awaddr       (axil_awaddr),
    .axil_awprot       (axil_awprot),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arprot       (axil_arprot),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .cfg               (cfg),
    .dfi_init_complete (dfi_init_complete),
    .recovery          (recovery),
    .queue_empty       (queue_empty),
    .phyupd_active     (phyupd_active),
    .queue_count       (queue_count),
    .ev_rd             (ev_rd),
    .ev_wr             (ev_wr),
    .ev_act            (ev_act),
    .ev_ref            (ev_ref),
    .ev_clip           (ev_clip)
  );

  // INGRESS
  logic [15:0]                now4;
  logic [NUM_PORTS-1:0]       head_valid;
  logic [NUM_PORTS-1:0][63:0] head_data;
  logic [NUM_PORTS-1:0]       head_pop;
  logic [NUM_PORTS-1:0]       port_busy;
  logic                       ports_busy;

  // Each port has its own copy of the core reset synchronizer, because the ready output is gated by the
  // synchronized reset and the shared core reset net is too slow to reach the north pins in time.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    logic port_rst_n;

    msch_reset_sync u_port_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (port_rst_n)
    );

    msch_ingress #(
      .PORT (p)
    ) u_ingress (
      .clk        (clk),
      .rst_n      (port_rst_n),
      .test_en    (scan_en),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_data   (req_data[p]),
      .now4       (now4),
      .reg_rate   (cfg.reg_rate[p]),
      .reg_depth  (cfg.reg_depth[p]),
      .reg_enable (cfg.reg_enable[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_pop   (head_pop[p]),
      .busy       (port_busy[p]),
      .clip_event (ev_clip[p])
    );
  end

  assign ports_busy = |port_busy;

  // Any handshake on a request port, for the refresh pull-in hold
  logic port_accept;

  assign port_accept = |(req_valid & req_ready);

  // PORT ARBITER
  logic        queue_ready;
  logic        win_valid;
  logic [2:0]  win_port;
  logic [63:0] win_data;

  msch_port_arb u_port_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .queue_ready  (queue_ready),
    .port_class   (cfg.port_class),
    .group_weight (cfg.group_weight),
    .group_hold   (cfg.group_hold),
    .win_valid    (win_valid),
    .win_port     (win_port),
    .win_data     (win_data)
  );

  // Idle precharge is registered, so a handshake must hold it off on the accepting edge itself. The
  // arbiter register then holds the last request for one cycle after its port has emptied and before the
  // queue counts it.
  logic intake_busy;

  assign intake_busy = ports_busy | port_accept | win_valid;

  // PAYLOAD RAMS
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_a_wdata;
  logic [63:0] ram_b_wdata;
  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic [63:0] ram_a_rdata;
  logic [63:0] ram_b_rdata;

  msch_sram_2p u_ram_a (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren),
    .raddr   (ram_raddr),
    .rdata   (ram_a_rdata),
    .wen     (ram_wen),
    .waddr   (ram_waddr),
    .wdata   (ram_a_wdata)
  );

  msch_sram_2p u_ram_b (
    .clk     (clk),
    .test_en (scan_en),
    .ren     (ram_ren),
    .raddr   (ram_raddr),
    .rdata   (ram_b_rdata),
    .wen     (ram_wen),
    .waddr   (ram_waddr),
    .wdata   (ram_b_wdata)
  );

  // GRANT REGISTER AND GRANTS OF THE CYCLE
  logic        g_valid;
  logic        g_act;
  logic        g_pre;
  logic        g_rd;
  logic        g_wr;
  logic        g_cas;
  logic        g_ref;
  logic        g_preab;
  logic        g_traffic;
  logic        g_rank;
  logic [3:0]  g_bank;
  logic [5:0]  g_entry;
  logic [31:0] grant_act;
  logic [31:0] grant_pre;
  logic [1:0]  grant_ref;
  logic [1:0]  grant_preab;
  logic [1:0]  grant_cas;
  logic        grant_col;
  logic [31:0] grant_bank;

  // COMMAND QUEUE
  logic [31:0][ROW_BITS-1:0] open_row;
  logic [3:0]                col_offset;
  logic                      col_last;
  logic                      col_ap;
  logic                      ap_valid;
  logic                      ap_write;
  logic [4:0]                ap_bank;
  logic                      row_load;
  logic [4:0]                row_bank;
  logic [ROW_BITS-1:0]       row_value;
  logic [31:0]               hit_valid;
  logic [31:0]               hit_write;
  logic [31:0]               hit_urgent;
  logic [31:0]               hit_ap;
  logic [31:0]               hit_aged;
  logic [31:0][1:0]          hit_class;
  logic [31:0][5:0]          hit_entry;
  logic [31:0]               miss_valid;
  logic [31:0]               miss_write;
  logic [31:0]               miss_urgent;
  logic [31:0]               miss_aged;
  logic [31:0][1:0]          miss_class;
  logic [31:0][5:0]          miss_entry;
  logic [31:0]               stale;

  msch_cmd_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .cfg         (cfg),
    .win_valid   (win_valid),
    .win_port    (win_port),
    .win_data    (win_data),
    .queue_ready (queue_ready),
    .now4        (now4),
    .queue_empty (queue_empty),
    .queue_count (queue_count),
    .ram_wen     (ram_wen),
    .ram_waddr   (ram_waddr),
    .ram_a_wdata (ram_a_wdata),
    .ram_b_wdata (ram_b_wdata),
    .ram_a_rdata (ram_a_rdata),
    .open_row    (open_row),
    .g_valid     (g_valid),
    .g_act       (g_act),
    .g_pre       (g_pre),
    .g_rd        (g_rd),
    .g_wr        (g_wr),
    .g_preab     (g_preab),
    .g_traffic   (g_traffic),
    .g_rank      (g_rank),
    .g_bank      (g_bank),
    .g_entry     (g_entry),
    .col_offset  (col_offset),
    .col_last    (col_last),
    .col_ap      (col_ap),
    .ap_valid    (ap_valid),
    .ap_write    (ap_write),
    .ap_bank     (ap_bank),
    .row_load    (row_load),
    .row_bank    (row_bank),
    .row_value   (row_value),
    .hit_valid   (hit_valid),
    .hit_write   (hit_write),
    .hit_urgent  (hit_urgent),
    .hit_ap      (hit_ap),
    .hit_aged    (hit_aged),
    .hit_class   (hit_class),
    .hit_entry   (hit_entry),
    .miss_valid  (miss_valid),
    .miss_write  (miss_write),
    .miss_urgent (miss_urgent),
    .miss_aged   (miss_aged),
    .miss_class  (miss_class),
    .miss_entry  (miss_entry),
    .stale       (stale)
  );

  // REFRESH AND RECOVERY
  logic [1:0]      ref_request;
  logic [1:0]      ref_urgent;
  logic [1:0]      ref_limit_after;
  logic [1:0][2:0] ref_pair;
  logic [1:0]      preab_request;
  logic            idle_precharge;

  msch_refresh u_refresh (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg               (cfg),
    .dfi_init_complete (dfi_init_complete),
    .grant_ref         (grant_ref),
    .grant_preab       (grant_preab),
    .port_accept       (port_accept),
    .ports_busy        (intake_busy),
    .queue_empty       (queue_empty),
    .ref_request       (ref_request),
    .ref_urgent        (ref_urgent),
    .ref_limit_after   (ref_limit_after),
    .ref_pair          (ref_pair),
    .recovery          (recovery),
    .preab_request     (preab_request),
    .idle_precharge    (idle_precharge)
  );

  // BANK TRACKER
  logic [31:0] act_ready;
  logic [31:0] pre_ready;
  logic [31:0] rd_ready;
  logic [31:0] wr_ready;
  logic [31:0] idle_ok;
  logic [31:0] bank_open;
  logic [31:0] block;
  logic [1:0]  ref_spacing_ok;
  logic [1:0]  preab_ready;
  logic [1:0]  wck_stopped;
  logic [1:0]  wck_running;

  msch_bank_tracker u_bank_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .cfg             (cfg),
    .grant_act       (grant_act),
    .grant_pre       (grant_pre),
    .grant_ref       (grant_ref),
    .grant_preab     (grant_preab),
    .grant_cas       (grant_cas),
    .grant_col       (grant_col),
    .grant_bank      (grant_bank),
    .g_valid         (g_valid),
    .g_act           (g_act),
    .g_pre           (g_pre),
    .g_rd            (g_rd),
    .g_wr            (g_wr),
    .g_ref           (g_ref),
    .g_preab         (g_preab),
    .g_rank          (g_rank),
    .g_bank          (g_bank),
    .ref_at_limit    (ref_urgent),
    .ref_limit_after (ref_limit_after),
    .ref_pair        (ref_pair),
    .ap_valid        (ap_valid),
    .ap_write        (ap_write),
    .ap_bank         (ap_bank),
    .row_load        (row_load),
    .row_bank        (row_bank),
    .row_value       (row_value),
    .act_ready       (act_ready),
    .pre_ready       (pre_ready),
    .rd_ready        (rd_ready),
    .wr_ready        (wr_ready),
    .idle_ok         (idle_ok),
    .bank_open       (bank_open),
    .block           (block),
    .ref_spacing_ok  (ref_spacing_ok),
    .preab_ready     (preab_ready),
    .wck_stopped     (wck_stopped),
    .wck_running     (wck_running),
    .open_row        (open_row)
  );

  // SELECT
  msch_select u_select (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (cfg.enable),
    .dfi_init_complete (dfi_init_complete),
    .dfi_phyupd_req    (dfi_phyupd_req),
    .dfi_phyupd_ack    (dfi_phyupd_ack),
    .phyupd_active     (phyupd_active),
    .hit_valid         (hit_valid),
    .hit_write         (hit_write),
    .hit_urgent        (hit_urgent),
    .hit_ap            (hit_ap),
    .hit_aged          (hit_aged),
    .hit_class         (hit_class),
    .hit_entry         (hit_entry),
    .miss_valid        (miss_valid),
    .miss_write        (miss_write),
    .miss_urgent       (miss_urgent),
    .miss_aged         (miss_aged),
    .miss_class        (miss_class),
    .miss_entry        (miss_entry),
    .stale             (stale),
    .col_last          (col_last),
    .act_ready         (act_ready),
    .pre_ready         (pre_ready),
    .rd_ready          (rd_ready),
    .wr_ready          (wr_ready),
    .idle_ok           (idle_ok),
    .bank_open         (bank_open),
    .block             (block),
    .ref_spacing_ok    (ref_spacing_ok),
    .preab_ready       (preab_ready),
    .wck_stopped       (wck_stopped),
    .ref_request       (ref_request),
    .ref_urgent        (ref_urgent),
    .ref_pair          (ref_pair),
    .recovery          (recovery),
    .preab_request     (preab_request),
    .idle_precharge    (idle_precharge),
    .grant_act         (grant_act),
    .grant_pre         (grant_pre),
    .grant_ref         (grant_ref),
    .grant_preab       (grant_preab),
    .grant_cas         (grant_cas),
    .grant_col         (grant_col),
    .grant_bank        (grant_bank),
    .g_valid           (g_valid),
    .g_act             (g_act),
    .g_pre             (g_pre),
    .g_rd              (g_rd),
    .g_wr              (g_wr),
    .g_cas             (g_cas),
    .g_ref             (g_ref),
    .g_preab           (g_preab),
    .g_traffic         (g_traffic),
    .g_rank            (g_rank),
    .g_bank            (g_bank),
    .g_entry           (g_entry)
  );

  // COMMAND GENERATOR
  msch_cmd_gen u_cmd_gen (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg            (cfg),
    .g_valid        (g_valid),
    .g_act          (g_act),
    .g_pre          (g_pre),
    .g_rd           (g_rd),
    .g_wr           (g_wr),
    .g_cas          (g_cas),
    .g_ref          (g_ref),
    .g_preab        (g_preab),
    .g_rank         (g_rank),
    .g_bank         (g_bank),
    .g_entry        (g_entry),
    .col_offset     (col_offset),
    .col_last       (col_last),
    .col_ap         (col_ap),
    .ram_ren        (ram_ren),
    .ram_raddr      (ram_raddr),
    .ram_a_rdata    (ram_a_rdata),
    .ram_b_rdata    (ram_b_rdata),
    .wck_running    (wck_running),
    .dfi_init_complete (dfi_init_complete),
    .dfi_address    (dfi_address),
    .dfi_cs         (dfi_cs),
    .dfi_wck_en     (dfi_wck_en),
    .dfi_init_start (dfi_init_start),
    .dp_issue_valid (dp_issue_valid),
    .dp_issue_write (dp_issue_write),
    .dp_issue_port  (dp_issue_port),
    .dp_issue_id    (dp_issue_id),
    .dp_issue_rank  (dp_issue_rank),
    .dp_issue_bank  (dp_issue_bank),
    .dp_issue_row   (dp_issue_row),
    .dp_issue_col   (dp_issue_col),
    .dp_issue_last  (dp_issue_last),
    .dp_issue_ap    (dp_issue_ap),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .ev_rd          (ev_rd),
    .ev_wr          (ev_wr),
    .ev_act         (ev_act),
    .ev_ref         (ev_ref)
  );

endmodule
