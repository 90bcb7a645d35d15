// Lockstep simulation of a release's RTL against an earlier release's RTL, both driven by one random stimulus.
`timescale 1ns/1ps

module lockstep_tb;

  localparam real SAMPLE_DELAY = 0.1;     // ns after the falling edge of clk

  // RUN SETTINGS
  real period_ns = 1.0666;
  int  seed = 1;
  int  run_cycles = 12000;
  bit  scan_en_low;                       // +scan_en_low holds scan_en at 0 for the whole run

  // CLOCKS, RESETS AND TEST
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // NOC REQUEST INPUTS
  logic [7:0]  req_valid = '0;
  logic [63:0] req_data [8];
  logic        noc_disp_req_valid;
  logic [63:0] noc_disp_req_data;
  logic        noc_cam_req_valid;
  logic [63:0] noc_cam_req_data;
  logic        noc_gpu_req_valid;
  logic [63:0] noc_gpu_req_data;
  logic        noc_cpu_req_valid;
  logic [63:0] noc_cpu_req_data;
  logic        noc_vid_req_valid;
  logic [63:0] noc_vid_req_data;
  logic        noc_npu_req_valid;
  logic [63:0] noc_npu_req_data;
  logic        noc_dsp_req_valid;
  logic [63:0] noc_dsp_req_data;
  logic        noc_sys_req_valid;
  logic [63:0] noc_sys_req_data;

  assign noc_disp_req_valid = req_valid[0];
  assign noc_disp_req_data  = req_data[0];
  assign noc_cam_req_valid  = req_valid[1];
  assign noc_cam_req_data   = req_data[1];
  assign noc_gpu_req_valid  = req_valid[2];
  assign noc_gpu_req_data   = req_data[2];
  assign noc_cpu_req_valid  = req_valid[3];
  assign noc_cpu_req_data   = req_data[3];
  assign noc_vid_req_valid  = req_valid[4];
  assign noc_vid_req_data   = req_data[4];
  assign noc_npu_req_valid  = req_valid[5];
  assign noc_npu_req_data   = req_data[5];
  assign noc_dsp_req_valid  = req_valid[6];
  assign noc_dsp_req_data   = req_data[6];
  assign noc_sys_req_valid  = req_valid[7];
  assign noc_sys_req_data   = req_data[7];

  // DFI INPUTS
  logic        dfi_init_complete = 1'b0;
  logic        dfi_phyupd_req = 1'b0;
  logic [1:0]  dfi_phyupd_type = '0;

  // AXI4-LITE INPUTS
  logic [11:0] axil_awaddr = '0;
  logic [2:0]  axil_awprot = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic [2:0]  axil_arprot = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_rready = 1'b0;

  // OUTPUTS OF BOTH DESIGNS
  typedef struct packed {
    logic [15:0] scan_out;
    logic        noc_disp_req_ready;
    logic        noc_disp_cpl_valid;
    logic [11:0] noc_disp_cpl_tag;
    logic        noc_cam_req_ready;
    logic        noc_cam_cpl_valid;
    logic [11:0] noc_cam_cpl_tag;
    logic        noc_gpu_req_ready;
    logic        noc_gpu_cpl_valid;
    logic [11:0] noc_gpu_cpl_tag;
    logic        noc_cpu_req_ready;
    logic        noc_cpu_cpl_valid;
    logic [11:0] noc_cpu_cpl_tag;
    logic        noc_vid_req_ready;
    logic        noc_vid_cpl_valid;
    logic [11:0] noc_vid_cpl_tag;
    logic        noc_npu_req_ready;
    logic        noc_npu_cpl_valid;
    logic [11:0] noc_npu_cpl_tag;
    logic        noc_dsp_req_ready;
    logic        noc_dsp_cpl_valid;
    logic [11:0] noc_dsp_cpl_tag;
    logic        noc_sys_req_ready;
    logic        noc_sys_cpl_valid;
    logic [11:0] noc_sys_cpl_tag;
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
    logic [13:0] dfi_address;
    logic [1:0]  dfi_cs;
    logic [1:0]  dfi_wck_en;
    logic        dfi_init_start;
    logic        dfi_phyupd_ack;
    logic        axil_awready;
    logic        axil_wready;
    logic [1:0]  axil_bresp;
    logic        axil_bvalid;
    logic        axil_arready;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        axil_rvalid;
  } outputs_t;

  wire outputs_t grade_out;
  wire outputs_t release_out;

`define LOCKSTEP_OUTPUTS(side) \
    .scan_out           (side.scan_out), \
    .noc_disp_req_ready (side.noc_disp_req_ready), \
    .noc_disp_cpl_valid (side.noc_disp_cpl_valid), \
    .noc_disp_cpl_tag   (side.noc_disp_cpl_tag), \
    .noc_cam_req_ready  (side.noc_cam_req_ready), \
    .noc_cam_cpl_valid  (side.noc_cam_cpl_valid), \
    .noc_cam_cpl_tag    (side.noc_cam_cpl_tag), \
    .noc_gpu_req_ready  (side.noc_gpu_req_ready), \
    .noc_gpu_cpl_valid  (side.noc_gpu_cpl_valid), \
    .noc_gpu_cpl_tag    (side.noc_gpu_cpl_tag), \
    .noc_cpu_req_ready  (side.noc_cpu_req_ready), \
    .noc_cpu_cpl_valid  (side.noc_cpu_cpl_valid), \
    .noc_cpu_cpl_tag    (side.noc_cpu_cpl_tag), \
    .noc_vid_req_ready  (side.noc_vid_req_ready), \
    .noc_vid_cpl_valid  (side.noc_vid_cpl_valid), \
    .noc_vid_cpl_tag    (side.noc_vid_cpl_tag), \
    .noc_npu_req_ready  (side.noc_npu_req_ready), \
    .noc_npu_cpl_valid  (side.noc_npu_cpl_valid), \
    .noc_npu_cpl_tag    (side.noc_npu_cpl_tag), \
    .noc_dsp_req_ready  (side.noc_dsp_req_ready), \
    .noc_dsp_cpl_valid  (side.noc_dsp_cpl_valid), \
    .noc_dsp_cpl_tag    (side.noc_dsp_cpl_tag), \
    .noc_sys_req_ready  (side.noc_sys_req_ready), \
    .noc_sys_cpl_valid  (side.noc_sys_cpl_valid), \
    .noc_sys_cpl_tag    (side.noc_sys_cpl_tag), \
    .dp_issue_valid     (side.dp_issue_valid), \
    .dp_issue_write     (side.dp_issue_write), \
    .dp_issue_port      (side.dp_issue_port), \
    .dp_issue_id        (side.dp_issue_id), \
    .dp_issue_rank      (side.dp_issue_rank), \
    .dp_issue_bank      (side.dp_issue_bank), \
    .dp_issue_row       (side.dp_issue_row), \
    .dp_issue_col       (side.dp_issue_col), \
    .dp_issue_last      (side.dp_issue_last), \
    .dp_issue_ap        (side.dp_issue_ap), \
    .dfi_address        (side.dfi_address), \
    .dfi_cs             (side.dfi_cs), \
    .dfi_wck_en         (side.dfi_wck_en), \
    .dfi_init_start     (side.dfi_init_start), \
    .dfi_phyupd_ack     (side.dfi_phyupd_ack), \
    .axil_awready       (side.axil_awready), \
    .axil_wready        (side.axil_wready), \
    .axil_bresp         (side.axil_bresp), \
    .axil_bvalid        (side.axil_bvalid), \
    .axil_arready       (side.axil_arready), \
    .axil_rdata         (side.axil_rdata), \
    .axil_rresp         (side.axil_rresp), \
    .axil_rvalid        (side.axil_rvalid)

  // Inputs connect by name, outputs to each design's own bundle.
  macrame_msch u_grade (
    .*,
    `LOCKSTEP_OUTPUTS(grade_out)
  );

  ref_macrame_msch u_release (
    .*,
    `LOCKSTEP_OUTPUTS(release_out)
  );

  // RANDOM NUMBERS
  longint unsigned rng;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int rnd(int n);
    return (n <= 1) ? 0 : int'(rand32() % n);
  endfunction

  // CLOCKS
  // cfg_clk toggles in the time step of every rising edge of clk, as in the bench.
  longint cycle;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    scan_en_low = $test$plusargs("scan_en_low");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  // COUNTS
  int accepted;
  int port_accepted [8];
  int columns;
  int commands;
  int writes;
  int reads;
  int core_resets;
  int config_resets;
  int both_resets;
  int phy_updates;
  int test_cycles;
  int test_mode_changes;

  // STIMULUS KNOBS
  // The sequence below sets these; the driver acts on them at every falling edge of clk.
  bit port_on [8];
  int port_gap [8];                       // most idle cycles between requests
  bit reset_storm;
  bit test_inputs;
  bit phy_storm;
  int core_hold;                          // cycles that rst_n stays low
  int config_hold;                        // cycles that cfg_rst_n stays low
  bit needs_init;

  // REQUEST WORDS
  int unsigned id_next [8];
  int          open_row [2][16];

  function automatic logic [63:0] new_request(int p);
    logic [63:0] word;
    int          rank;
    int          bank;
    int          row;
    int          budget;
    rank = rnd(2);
    bank = rnd(4) == 0 ? rnd(16) : rnd(4) + 4 * (p % 4);
    row = open_row[rank][bank];
    if (rnd(100) < 35) begin
      row = 64 * p + rnd(6);
      open_row[rank][bank] = row;
    end
    case (rnd(8))
      0: budget = rnd(64);
      1: budget = 65535 - rnd(64);
      default: budget = 400 + rnd(8000);
    endcase
    id_next[p] = (id_next[p] + 1) % 4096;
    word[5:0]   = 6'(rnd(64));
    word[9:6]   = 4'(bank);
    word[10]    = 1'(rank);
    word[27:11] = 17'(row);
    word[28]    = rnd(100) < 30;
    word[40:29] = 12'(id_next[p]);
    word[44:41] = 4'(rnd(3) == 0 ? rnd(16) : rnd(4));
    word[46:45] = 2'(rnd(4) == 0 ? rnd(4) : (p < 2 ? 3 : p == 7 ? 0 : p < 5 ? 2 : 1));
    word[62:47] = 16'(budget);
    word[63]    = rnd(100) < 15;
    return word;
  endfunction

  // DRIVER
  // Inputs change at the falling edge of clk, and handshakes are sampled a moment later from the
  // release design, so that nothing moves near a rising edge of either clock.
  bit          pending [8];
  logic [63:0] pending_word [8];
  int          gap_left [8];
  logic [7:0]  accepting;
  int          init_count;
  int          init_delay;
  int          phy_state;                 // 0 idle, 1 request, 2 update
  int          phy_count;

  always @(negedge clk) begin
    // NOC PORTS
    for (int p = 0; p < 8; p++) begin
      if (accepting[p]) begin
        pending[p] = 1'b0;
        accepted++;
        port_accepted[p]++;
        gap_left[p] = rnd(port_gap[p] + 1);
      end
      if (!pending[p] && port_on[p]) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else begin
          pending_word[p] = new_request(p);
          pending[p] = 1'b1;
        end
      end
      req_valid[p] = pending[p];
      req_data[p] = pending[p] ? pending_word[p] : {rand32(), rand32()};
    end

    // RESETS
    if (reset_storm && core_hold == 0 && config_hold == 0 && rnd(300) == 0) begin
      case (rnd(3))
        0: begin
          core_hold = 1 + rnd(24);
          core_resets++;
        end
        1: begin
          config_hold = 1 + rnd(24);
          config_resets++;
        end
        default: begin
          core_hold = 1 + rnd(24);
          config_hold = rnd(2) ? core_hold : 1 + rnd(24);
          both_resets++;
          if (rnd(2)) dfi_init_complete = 1'b0;
        end
      endcase
    end
    rst_n = core_hold == 0;
    cfg_rst_n = config_hold == 0;
    if (!rst_n && !cfg_rst_n) needs_init = 1'b1;
    if (core_hold > 0) core_hold--;
    if (config_hold > 0) config_hold--;

    // TEST INPUTS
    // With +scan_en_low only scan_en stays at 0. test_mode and scan_in still change here, and both resets
    // still come from the storm above and from full_reset.
    if (test_inputs) begin
      if (rnd(4) == 0 && !scan_en_low) scan_en = ~scan_en;
      if (rnd(40) == 0) begin
        test_mode = ~test_mode;
        test_mode_changes++;
      end
      scan_in = 16'(rand32());
      test_cycles++;
    end

    // PHY
    if (release_out.dfi_init_start === 1'b1) init_count++;
    else init_count = 0;
    if (init_count >= init_delay) dfi_init_complete = 1'b1;
    case (phy_state)
      0: begin
        dfi_phyupd_type = 2'(rnd(4));
        if (phy_storm && rnd(600) == 0) begin
          dfi_phyupd_req = 1'b1;
          phy_count = 0;
          phy_state = 1;
          phy_updates++;
        end
      end
      1: begin
        phy_count++;
        if (release_out.dfi_phyupd_ack === 1'b1 || phy_count > 300) begin
          phy_count = 2 + rnd(40);
          phy_state = 2;
        end
      end
      default: begin
        phy_count--;
        if (phy_count <= 0) begin
          dfi_phyupd_req = 1'b0;
          phy_state = 0;
        end
      end
    endcase

    #(SAMPLE_DELAY);
    accepting = req_valid & {release_out.noc_sys_req_ready, release_out.noc_dsp_req_ready,
                             release_out.noc_npu_req_ready, release_out.noc_vid_req_ready,
                             release_out.noc_cpu_req_ready, release_out.noc_gpu_req_ready,
                             release_out.noc_cam_req_ready, release_out.noc_disp_req_ready};
    if (release_out.dp_issue_valid === 1'b1) columns++;
    if ((|release_out.dfi_cs) === 1'b1) commands++;
  end

  // COMPARE
  // Every output of both designs is compared with === in every cycle, a moment after the inputs change,
  // from the end of the power-on reset. Before it the two designs may hold unknowns in other places.
  bit comparing;
  int mismatches;

`define LOCKSTEP_COMPARE(name) \
    if (grade_out.name !== release_out.name) begin \
      if (mismatches == 0) \
        $display("LOCKSTEP FAIL cycle %0d: %s grade %h release %h", cycle, `"name`", grade_out.name, release_out.name); \
      else \
        $display("  also at cycle %0d: %s grade %h release %h", cycle, `"name`", grade_out.name, release_out.name); \
      mismatches++; \
    end

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    if (comparing && grade_out !== release_out) begin
      `LOCKSTEP_COMPARE(scan_out)
      `LOCKSTEP_COMPARE(noc_disp_req_ready)
      `LOCKSTEP_COMPARE(noc_disp_cpl_valid)
      `LOCKSTEP_COMPARE(noc_disp_cpl_tag)
      `LOCKSTEP_COMPARE(noc_cam_req_ready)
      `LOCKSTEP_COMPARE(noc_cam_cpl_valid)
      `LOCKSTEP_COMPARE(noc_cam_cpl_tag)
      `LOCKSTEP_COMPARE(noc_gpu_req_ready)
      `LOCKSTEP_COMPARE(noc_gpu_cpl_valid)
      `LOCKSTEP_COMPARE(noc_gpu_cpl_tag)
      `LOCKSTEP_COMPARE(noc_cpu_req_ready)
      `LOCKSTEP_COMPARE(noc_cpu_cpl_valid)
      `LOCKSTEP_COMPARE(noc_cpu_cpl_tag)
      `LOCKSTEP_COMPARE(noc_vid_req_ready)
      `LOCKSTEP_COMPARE(noc_vid_cpl_valid)
      `LOCKSTEP_COMPARE(noc_vid_cpl_tag)
      `LOCKSTEP_COMPARE(noc_npu_req_ready)
      `LOCKSTEP_COMPARE(noc_npu_cpl_valid)
      `LOCKSTEP_COMPARE(noc_npu_cpl_tag)
      `LOCKSTEP_COMPARE(noc_dsp_req_ready)
      `LOCKSTEP_COMPARE(noc_dsp_cpl_valid)
      `LOCKSTEP_COMPARE(noc_dsp_cpl_tag)
      `LOCKSTEP_COMPARE(noc_sys_req_ready)
      `LOCKSTEP_COMPARE(noc_sys_cpl_valid)
      `LOCKSTEP_COMPARE(noc_sys_cpl_tag)
      `LOCKSTEP_COMPARE(dp_issue_valid)
      `LOCKSTEP_COMPARE(dp_issue_write)
      `LOCKSTEP_COMPARE(dp_issue_port)
      `LOCKSTEP_COMPARE(dp_issue_id)
      `LOCKSTEP_COMPARE(dp_issue_rank)
      `LOCKSTEP_COMPARE(dp_issue_bank)
      `LOCKSTEP_COMPARE(dp_issue_row)
      `LOCKSTEP_COMPARE(dp_issue_col)
      `LOCKSTEP_COMPARE(dp_issue_last)
      `LOCKSTEP_COMPARE(dp_issue_ap)
      `LOCKSTEP_COMPARE(dfi_address)
      `LOCKSTEP_COMPARE(dfi_cs)
      `LOCKSTEP_COMPARE(dfi_wck_en)
      `LOCKSTEP_COMPARE(dfi_init_start)
      `LOCKSTEP_COMPARE(dfi_phyupd_ack)
      `LOCKSTEP_COMPARE(axil_awready)
      `LOCKSTEP_COMPARE(axil_wready)
      `LOCKSTEP_COMPARE(axil_bresp)
      `LOCKSTEP_COMPARE(axil_bvalid)
      `LOCKSTEP_COMPARE(axil_arready)
      `LOCKSTEP_COMPARE(axil_rdata)
      `LOCKSTEP_COMPARE(axil_rresp)
      `LOCKSTEP_COMPARE(axil_rvalid)
      print_counts();
      $error("lockstep mismatch");
      $finish;
    end
  end

  // AXI4-LITE MASTER
  // Called after a falling edge of clk; waits to the sample point before the next rising edge of cfg_clk.
  task automatic cfg_sample();
    while (cfg_clk) @(negedge clk);
    #(SAMPLE_DELAY);
  endtask

  // The master drops a transfer when the configuration reset is asserted, as it is reset with the slave.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    bit address_left;
    bit data_left;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit in_reset;
    int waited;
    @(negedge clk);
    axil_awaddr = address;
    axil_awprot = 3'(rnd(8));
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_wvalid = rnd(4) != 0;
    axil_bready = rnd(3) != 0;
    address_left = 1'b1;
    data_left = 1'b1;
    waited = 0;
    forever begin
      cfg_sample();
      address_taken = axil_awvalid && release_out.axil_awready;
      data_taken = axil_wvalid && release_out.axil_wready;
      response_taken = axil_bready && release_out.axil_bvalid;
      in_reset = !cfg_rst_n;
      @(negedge clk);
      if (address_taken) begin
        axil_awvalid = 1'b0;
        address_left = 1'b0;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
        data_left = 1'b0;
      end
      if (data_left) axil_wvalid = 1'b1;
      if (response_taken || in_reset || waited > 64) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        if (response_taken) writes++;
        break;
      end
      if (!axil_bready) axil_bready = rnd(2) == 0;
      waited++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_taken;
    bit data_taken;
    bit in_reset;
    int waited;
    @(negedge clk);
    axil_araddr = address;
    axil_arprot = 3'(rnd(8));
    axil_arvalid = 1'b1;
    axil_rready = rnd(3) != 0;
    waited = 0;
    forever begin
      cfg_sample();
      address_taken = axil_arvalid && release_out.axil_arready;
      data_taken = axil_rready && release_out.axil_rvalid;
      in_reset = !cfg_rst_n;
      @(negedge clk);
      if (address_taken) axil_arvalid = 1'b0;
      if (data_taken || in_reset || waited > 64) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        if (data_taken) reads++;
        break;
      end
      if (!axil_rready) axil_rready = rnd(2) == 0;
      waited++;
    end
  endtask

  // REGISTER VALUES
  // Timing values stay within a quarter of their defaults, so that traffic keeps flowing.
  function automatic logic [7:0] near(int value, int least);
    int scaled;
    scaled = value * (3 + rnd(3)) / 4;
    return 8'(scaled < least ? least : scaled);
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    logic [8:0] refresh_cycles;
    case (address)
      12'h000: return {29'd0, 1'b1, rnd(8) != 0, rnd(12) != 0};
      12'h010: return {near(48, 1), near(34, 1), near(15, 1), near(15, 1)};
      12'h014: return {near(4, 2), near(2, 2), near(16, 1), near(4, 1)};
      12'h018: return {near(39, 1), near(12, 1), near(21, 1), near(16, 1)};
      12'h01C: return {near(17, 1), near(72, 1), near(6, 1), near(8, 1)};
      12'h020: begin
        refresh_cycles = 9'(160 + rnd(120));
        return {near(32, 1), near(6, 1), 7'd0, refresh_cycles};
      end
      12'h024: return {24'd0, near(4, 1)};
      12'h028: return {8'd0, 4'(rnd(9)), 4'(1 + rnd(8)), 16'(60 + rnd(140))};
      12'h038: return 32'(rnd(16));
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C: begin
        if (rnd(2)) return '0;
        return {1'b1, 3'd0, 12'(rnd(8) == 0 ? 1 + rnd(15) : 16 + rnd(400)), 4'd0, 12'(32 + rnd(4000))};
      end
      default: return rand32();
    endcase
  endfunction

  localparam int WRITE_TARGETS = 23;
  localparam logic [11:0] WRITE_ADDRESSES [WRITE_TARGETS] = '{
    12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064,
    12'h004, 12'h104
  };

  localparam int READ_TARGETS = 30;
  localparam logic [11:0] READ_ADDRESSES [READ_TARGETS] = '{
    12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034,
    12'h038, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064,
    12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h008, 12'h068, 12'hFFC
  };

  task automatic random_access();
    logic [11:0] address;
    if (rnd(3) == 0) begin
      axi_read(rnd(10) == 0 ? 12'(rnd(4096)) : READ_ADDRESSES[rnd(READ_TARGETS)]);
    end else begin
      address = rnd(12) == 0 ? 12'(rnd(4096)) : WRITE_ADDRESSES[rnd(WRITE_TARGETS)];
      axi_write(address, register_value(address), rnd(6) == 0 ? 4'(rnd(16)) : 4'hF);
    end
  endtask

  // BRING-UP
  // After both resets the registers are at their defaults, so timing, regulators and URGENT_PORTS are
  // written again before the PHY is started and CTRL.enable is set.
  task automatic bring_up();
    logic [11:0] address;
    longint      started;
    needs_init = 1'b0;
    init_delay = 4 + rnd(40);
    for (int k = 0; k < 6; k++) begin
      address = 12'h010 + 12'(4 * k);
      if (rnd(3) != 0) axi_write(address, register_value(address), 4'hF);
    end
    for (int p = 0; p < 8; p++) begin
      address = 12'h040 + 12'(4 * p);
      if (rnd(2)) axi_write(address, register_value(address), 4'hF);
    end
    if (rnd(2)) axi_write(12'h064, rand32(), 4'hF);
    axi_write(12'h000, {29'd0, 1'b1, rnd(8) != 0, 1'b0}, 4'hF);
    started = cycle;
    while (!dfi_init_complete && cycle - started < 400) @(negedge clk);
    axi_write(12'h000, {29'd0, 1'b1, rnd(8) != 0, 1'b1}, 4'hF);
  endtask

  task automatic full_reset();
    @(negedge clk);
    core_hold = 10 + rnd(10);
    config_hold = core_hold;
    both_resets++;
    while (core_hold > 0 || config_hold > 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // PHASES
  // Traffic with register writes, then the same with random resets, a phase with the test inputs
  // moving, and a quiet phase in which the ports stop.
  task automatic run_phase(int kind, int length);
    longint phase_end;
    for (int p = 0; p < 8; p++) begin
      port_on[p] = kind != 3 && rnd(8) != 0;
      port_gap[p] = rnd(3) == 0 ? 0 : rnd(24);
    end
    reset_storm = kind == 1 || kind == 2;
    phy_storm = rnd(2);
    test_inputs = kind == 2;
    phase_end = cycle + length;
    while (cycle < phase_end) begin
      if (needs_init && cfg_rst_n && rst_n) bring_up();
      repeat (5 + rnd(kind == 0 ? 150 : 400)) @(negedge clk);
      random_access();
    end
    if (kind == 2) begin
      @(negedge clk);
      test_inputs = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      full_reset();
    end
    reset_storm = 1'b0;
  endtask

  task automatic print_counts();
    $display("LOCKSTEP counts seed %0d, %0d cycles: %0d requests accepted, %0d column commands, %0d DFI commands",
             seed, cycle, accepted, columns, commands);
    $display("LOCKSTEP counts: %0d register writes, %0d reads, resets %0d core %0d config %0d both, %0d PHY updates, %0d test cycles",
             writes, reads, core_resets, config_resets, both_resets, phy_updates, test_cycles);
    $display("LOCKSTEP counts: requests by port %0d %0d %0d %0d %0d %0d %0d %0d", port_accepted[0], port_accepted[1],
             port_accepted[2], port_accepted[3], port_accepted[4], port_accepted[5], port_accepted[6], port_accepted[7]);
    if (scan_en_low)
      $display("LOCKSTEP counts: scan_en held at 0, test_mode changed %0d times", test_mode_changes);
  endtask

  // SEQUENCE
  // A dead stimulus fails: the run needs a request accepted for every 10 cycles and a column command
  // for every 20.
  initial begin
    int kind;
    @(negedge clk);
    full_reset();
    comparing = 1'b1;
    bring_up();
    while (cycle < run_cycles) begin
      case (rnd(10))
        0, 1, 2, 3: kind = 0;
        4, 5, 6: kind = 1;
        7, 8: kind = 2;
        default: kind = 3;
      endcase
      run_phase(kind, kind == 2 ? 300 + rnd(500) : 800 + rnd(1600));
    end
    print_counts();
    if (accepted < run_cycles / 10 || columns < run_cycles / 20) begin
      $display("LOCKSTEP FAIL: the stimulus is too weak (%0d requests, %0d column commands, %0d needed)",
               accepted, columns, run_cycles / 10);
      $error("lockstep stimulus too weak");
    end else begin
      $display("LOCKSTEP PASS seed %0d: %0d cycles, every output equal in every cycle", seed, cycle);
    end
    $finish;
  end

endmodule
