`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.625;   // clk at 800 MHz, cfg_clk at half of it
  localparam int RESET_CYCLES = 8;       // clk cycles, four of cfg_clk
  localparam int IDLE_CYCLES = 50;

  // CLOCKS, RESETS AND TEST
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // cfg_clk toggles in the same time step as clk to avoid a race between the two domains.
  always begin
    #(CLK_HALF_NS) clk = ~clk;
    #(CLK_HALF_NS) clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // NOC PORTS
  logic        noc_disp_req_valid = 1'b0;
  logic        noc_disp_req_ready;
  logic [63:0] noc_disp_req_data = '0;
  logic        noc_disp_cpl_valid;
  logic [11:0] noc_disp_cpl_tag;
  logic        noc_cam_req_valid = 1'b0;
  logic        noc_cam_req_ready;
  logic [63:0] noc_cam_req_data = '0;
  logic        noc_cam_cpl_valid;
  logic [11:0] noc_cam_cpl_tag;
  logic        noc_gpu_req_valid = 1'b0;
  logic        noc_gpu_req_ready;
  logic [63:0] noc_gpu_req_data = '0;
  logic        noc_gpu_cpl_valid;
  logic [11:0] noc_gpu_cpl_tag;
  logic        noc_cpu_req_valid = 1'b0;
  logic        noc_cpu_req_ready;
  logic [63:0] noc_cpu_req_data = '0;
  logic        noc_cpu_cpl_valid;
  logic [11:0] noc_cpu_cpl_tag;
  logic        noc_vid_req_valid = 1'b0;
  logic        noc_vid_req_ready;
  logic [63:0] noc_vid_req_data = '0;
  logic        noc_vid_cpl_valid;
  logic [11:0] noc_vid_cpl_tag;
  logic        noc_npu_req_valid = 1'b0;
  logic        noc_npu_req_ready;
  logic [63:0] noc_npu_req_data = '0;
  logic        noc_npu_cpl_valid;
  logic [11:0] noc_npu_cpl_tag;
  logic        noc_dsp_req_valid = 1'b0;
  logic        noc_dsp_req_ready;
  logic [63:0] noc_dsp_req_data = '0;
  logic        noc_dsp_cpl_valid;
  logic [11:0] noc_dsp_cpl_tag;
  logic        noc_sys_req_valid = 1'b0;
  logic        noc_sys_req_ready;
  logic [63:0] noc_sys_req_data = '0;
  logic        noc_sys_cpl_valid;
  logic [11:0] noc_sys_cpl_tag;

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
  logic        dfi_init_complete = 1'b0;
  logic        dfi_phyupd_req = 1'b0;
  logic [1:0]  dfi_phyupd_type = '0;
  logic        dfi_phyupd_ack;

  // AXI4-LITE
  logic [11:0] axil_awaddr = '0;
  logic [2:0]  axil_awprot = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic [2:0]  axil_arprot = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;

  macrame_msch dut (.*);

  // CONTROL OUTPUTS
  logic [7:0] noc_req_ready;
  logic [7:0] noc_cpl_valid;

  assign noc_req_ready = {noc_sys_req_ready, noc_dsp_req_ready, noc_npu_req_ready, noc_vid_req_ready,
                          noc_cpu_req_ready, noc_gpu_req_ready, noc_cam_req_ready, noc_disp_req_ready};
  assign noc_cpl_valid = {noc_sys_cpl_valid, noc_dsp_cpl_valid, noc_npu_cpl_valid, noc_vid_cpl_valid,
                          noc_cpu_cpl_valid, noc_gpu_cpl_valid, noc_cam_cpl_valid, noc_disp_cpl_valid};

  int unknown_samples;
  int samples;

`define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) begin \
      unknown_samples++; \
      if (unknown_samples <= 20) begin \
        $display("XCHECK UNKNOWN cycle %0d: %s = %b", cycle, `"signal`", signal); \
      end \
    end

  task automatic check_outputs(int cycle);
    samples++;
    `CHECK_KNOWN(noc_req_ready)
    `CHECK_KNOWN(noc_cpl_valid)
    `CHECK_KNOWN(dp_issue_valid)
    `CHECK_KNOWN(dfi_cs)
    `CHECK_KNOWN(dfi_wck_en)
    `CHECK_KNOWN(dfi_init_start)
    `CHECK_KNOWN(dfi_phyupd_ack)
    `CHECK_KNOWN(axil_awready)
    `CHECK_KNOWN(axil_wready)
    `CHECK_KNOWN(axil_arready)
    `CHECK_KNOWN(axil_bvalid)
    `CHECK_KNOWN(axil_rvalid)
    `CHECK_KNOWN(scan_out)
  endtask

  // RESET, RELEASE AND IDLE
  // With +skip_reset both resets stay high from the start, which must leave
  // the core unknown and make the check fail.
  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    unknown_samples = 0;
    samples = 0;
    if (skip_reset) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    check_outputs(0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (unknown_samples != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs in %0d samples", unknown_samples, samples);
    end else begin
      $display("XCHECK PASS: 13 control outputs known in %0d samples after %0d reset cycles", samples, RESET_CYCLES);
    end
    $finish;
  end

endmodule
