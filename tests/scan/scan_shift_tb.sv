`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_FLOPS = 2048;
  localparam real HALF_PERIOD_NS = 5.0;   // both clocks at 100 MHz
  localparam int MISMATCH_REPORTS = 4;    // per chain

  // CLOCKS AND TEST CONTROLS
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks toggle in the same time step, so no chain sees the other clock mid-shift.
  always #(HALF_PERIOD_NS) begin
    clk = ~clk;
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

  // CHAIN TABLE
  int    chain_flops [CHAINS];
  bit    chain_inverts [CHAINS];
  string chain_clock [CHAINS];

  task automatic read_chain_table();
    string path;
    string line;
    string clock_name;
    string end_kind;
    int    file;
    int    chain;
    int    flops;
    int    found = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: chain file %s cannot be read", path);
    end

    foreach (chain_flops[index]) begin
      chain_flops[index] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d clock %s flops %d end %s", chain, clock_name, flops, end_kind) != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || chain_flops[chain] != 0 || flops < 1 || flops > MAX_FLOPS
          || !(end_kind inside {"inverter", "buffer"})) begin
        $fatal(1, "SCAN FAIL: bad chain line in %s: %s", path, line);
      end
      chain_flops[chain] = flops;
      chain_clock[chain] = clock_name;

      // Every SDFH stage inverts, and the end cell may invert once more.
      chain_inverts[chain] = (flops + (end_kind == "inverter")) % 2;
      found++;
    end
    $fclose(file);

    if (found != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d chains in %s, expected %0d", found, path, CHAINS);
    end
  endtask

  // PATTERN
  // Each chain runs its own 16-bit LFSR from its own seed, so two swapped
  // chains of the same length still disagree.
  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][2 * MAX_FLOPS + 16];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic drive_bits(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = lfsr_step(lfsr[chain]);
      sent[chain][shift] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
  endtask

  // SHIFT AND COMPARE
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    int   longest;
    int   shifts;
    int   failed_chains;
    int   total_checked;
    logic expected;

    read_chain_table();
    longest = 0;
    failed_chains = 0;
    total_checked = 0;
    foreach (chain_flops[chain]) begin
      longest = (chain_flops[chain] > longest) ? chain_flops[chain] : longest;
      lfsr[chain] = 16'hACE1 + 16'(chain) * 16'h3B17;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // The first shifts of a chain only flush its unknown start state, and
    // from the shift that equals its length on every bit is compared.
    shifts = 2 * longest + 16;
    drive_bits(0);
    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < chain_flops[chain]) begin
          continue;
        end
        expected = sent[chain][shift - chain_flops[chain]] ^ chain_inverts[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= MISMATCH_REPORTS) begin
            $display("SCAN MISMATCH chain %0d shift %0d: scan_out is %b after the flush", chain, shift, scan_out[chain]);
          end
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MISMATCH_REPORTS) begin
            $display("SCAN MISMATCH chain %0d shift %0d: expected %b, got %b", chain, shift, expected, scan_out[chain]);
          end
        end
      end
      if (shift < shifts) begin
        drive_bits(shift);
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %2d %s flops %4d invert %0d checked %5d mismatch %5d unknown %5d", chain,
               chain_clock[chain], chain_flops[chain], chain_inverts[chain], checked[chain], mismatches[chain],
               unknowns[chain]);
      total_checked += checked[chain];
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < chain_flops[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts, %0d bits compared", CHAINS, shifts, total_checked);
    end
    $finish;
  end

endmodule
