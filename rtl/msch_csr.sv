// AXI4-Lite configuration and status registers with the event counters.
module msch_csr
  import msch_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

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
  input  logic        axil_rready,

  output config_t     cfg,
  input  logic        dfi_init_complete,
  input  logic        recovery,
  input  logic        queue_empty,
  input  logic        phyupd_active,
  input  logic [6:0]  queue_count,
  input  logic        ev_rd,
  input  logic        ev_wr,
  input  logic        ev_act,
  input  logic        ev_ref,
  input  logic [7:0]  ev_clip
);

  // REGISTER MAP
  // Read-write registers by word index (byte address / 4), with their implemented bits and reset values.
  localparam int RW_COUNT = 21;

  function automatic logic [9:0] rw_index(int r);
    case (r)
      0:       rw_index = 10'd0;        // CTRL
      1:       rw_index = 10'd4;        // TIMING0
      2:       rw_index = 10'd5;        // TIMING1
      3:       rw_index = 10'd6;        // TIMING2
      4:       rw_index = 10'd7;        // TIMING3
      5:       rw_index = 10'd8;        // TIMING4
      6:       rw_index = 10'd9;        // TIMING5
      7:       rw_index = 10'd10;       // REFRESH
      8:       rw_index = 10'd12;       // PORT_CLASS
      9:       rw_index = 10'd13;       // GROUP_WEIGHT
      10:      rw_index = 10'd14;       // GROUP_HOLD
      19:      rw_index = 10'd24;       // AGING
      20:      rw_index = 10'd25;       // URGENT_PORTS
      default: rw_index = 10'(r + 5);   // REGULATOR0 to REGULATOR7
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(int r);
    case (r)
      0:       rw_mask = 32'h0000_0007;
      5:       rw_mask = 32'hFFFF_01FF;
      6:       rw_mask = 32'h0000_00FF;
      7:       rw_mask = 32'h00FF_FFFF;
      8:       rw_mask = 32'h0000_FFFF;
      10, 20:  rw_mask = 32'h0000_00FF;
      11, 12, 13, 14, 15, 16, 17, 18:
               rw_mask = 32'h8FFF_0FFF;
      default: rw_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(int r);
    case (r)
      0:       rw_reset = 32'h0000_0002;
      1:       rw_reset = 32'h3022_0F0F;
      2:       rw_reset = 32'h0402_1004;
      3:       rw_reset = 32'h270C_1510;
      4:       rw_reset = 32'h1148_0608;
      5:       rw_reset = 32'h2006_00E0;
      6:       rw_reset = 32'h0000_0004;
      7:       rw_reset = 32'h0088_0061;
      8:       rw_reset = 32'h0000_169F;
      9:       rw_reset = 32'h0808_0800;
      10:      rw_reset = 32'h0000_0004;
      19:      rw_reset = 32'h1020_4080;
      20:      rw_reset = 32'h0000_0003;
      default: rw_reset = 32'h0000_0000;
    endcase
  endfunction

  localparam logic [9:0] STATUS_INDEX = 10'd1;
  localparam logic [9:0] COUNT_INDEX  = 10'd64;    // RD, WR, ACT, REF and CLIP counts follow in order

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // RESETS
  // The registers that control the DRAM reset only when both resets overlap, so traffic and refresh
  // run on through a configuration reset alone.
  logic both_reset;

  assign both_reset = ~cfg_rst_n & ~rst_n;

  // WRITE CHANNELS
  logic        aw_ready_reg;
  logic        w_ready_reg;
  logic        aw_held;
  logic        w_held;
  logic        b_valid_reg;
  logic [1:0]  b_resp_reg;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_accept;
  logic        w_accept;
  logic        write_go;
  logic        write_mapped;

  assign axil_awready = aw_ready_reg & cfg_rst_n;
  assign axil_wready = w_ready_reg & cfg_rst_n;
  assign axil_bvalid = b_valid_reg & cfg_rst_n;
  assign axil_bresp = b_resp_reg;
  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign write_go = aw_held & w_held;

  always_ff @(posedge cfg_clk) begin
    if (aw_accept) begin
      write_index <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_ready_reg <= 1'b1;
      w_ready_reg <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid_reg <= 1'b0;
      b_resp_reg <= RESP_OKAY;
    end else if (write_go) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid_reg <= 1'b1;
      b_resp_reg <= write_mapped ? RESP_OKAY : RESP_DECERR;
    end else if (axil_bvalid && axil_bready) begin
      b_valid_reg <= 1'b0;
      aw_ready_reg <= 1'b1;
      w_ready_reg <= 1'b1;
    end else begin
      if (aw_accept) begin
        aw_ready_reg <= 1'b0;
        aw_held <= 1'b1;
      end
      if (w_accept) begin
        w_ready_reg <= 1'b0;
        w_held <= 1'b1;
      end
    end
  end

  // READ-WRITE REGISTERS
  // Each register has its own clock gate. Unimplemented bits are not stored and read as zero.
  logic [31:0]         image [RW_COUNT];
  logic [RW_COUNT-1:0] write_hit;
  logic [RW_COUNT-1:0] register_clock;

  for (genvar r = 0; r < RW_COUNT; r++) begin : g_register
    localparam logic [31:0] FIELD_MASK = rw_mask(r);
    localparam logic [31:0] RESET_VALUE = rw_reset(r);

    assign write_hit[r] = write_go & (write_index == rw_index(r));

    msch_clock_gate u_gate (
      .clk     (cfg_clk),
      .enable  (write_hit[r] | both_reset),
      .test_en (test_en),
      .gclk    (register_clock[r])
    );

    for (genvar b = 0; b < 32; b++) begin : g_bit
      if (FIELD_MASK[b]) begin : g_stored
        logic field_bit;

        always_ff @(posedge register_clock[r]) begin
          if (both_reset) begin
            field_bit <= RESET_VALUE[b];
          end else if (write_strb[b / 8]) begin
            field_bit <= write_data[b];
          end
        end

        assign image[r][b] = field_bit;
      end else begin : g_zero
        assign image[r][b] = 1'b0;
      end
    end
  end

  // CONFIGURATION FIELDS
  assign cfg.enable = image[0][0];
  assign cfg.refresh_en = image[0][1];
  assign cfg.init_start = image[0][2];

  assign cfg.t_rcd = image[1][7:0];
  assign cfg.t_rppb = image[1][15:8];
  assign cfg.t_ras = image[1][23:16];
  assign cfg.t_rc = image[1][31:24];

  assign cfg.t_rrd = image[2][7:0];
  assign cfg.t_faw = image[2][15:8];
  assign cfg.t_ccd_s = image[2][23:16];
  assign cfg.t_ccd_l = image[2][31:24];

  assign cfg.t_wtr_s = image[3][7:0];
  assign cfg.t_wtr_l = image[3][15:8];
  assign cfg.t_rtw = image[3][23:16];
  assign cfg.t_wr = image[3][31:24];

  assign cfg.t_rtp = image[4][7:0];
  assign cfg.t_pbr2act = image[4][15:8];
  assign cfg.t_pbr2pbr = image[4][23:16];
  assign cfg.t_rpab = image[4][31:24];

  assign cfg.t_rfcpb = image[5][8:0];
  assign cfg.t_wcksync = image[5][23:16];
  assign cfg.t_wckidle = image[5][31:24];

  assign cfg.t_rtrs = image[6][7:0];

  assign cfg.t_refipb = image[7][15:0];
  assign cfg.ref_postpone = image[7][19:16];
  assign cfg.ref_pullin = image[7][23:20];

  assign cfg.port_class = image[8][15:0];
  assign cfg.group_weight = image[9];
  assign cfg.group_hold = image[10][7:0];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_regulator
    assign cfg.reg_rate[p] = image[11 + p][11:0];
    assign cfg.reg_depth[p] = image[11 + p][27:16];
    assign cfg.reg_enable[p] = image[11 + p][31];
  end

  assign cfg.aging = image[19];
  assign cfg.urgent_ports = image[20][NUM_PORTS-1:0];

  // EVENT COUNTERS
  // The counters run on clk, because two events can fall in one cfg_clk period. The clocks are
  // synchronous, so the configuration reset and the read path cross without synchronizers.
  logic [4:0][31:0] count;
  logic [4:0][31:0] count_step;
  logic [4:0]       count_clock;
  logic [3:0]       clip_sum;
  logic [3:0]       clip_step;

  always_comb begin
    clip_sum = 4'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      clip_sum = clip_sum + {3'd0, ev_clip[p]};
    end
  end

  // Clip events of one cycle are summed a cycle ahead, to keep the sum off the counter's carry chain.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      clip_step <= 4'd0;
    end else begin
      clip_step <= clip_sum;
    end
  end

  assign count_step[0] = {31'd0, ev_rd};
  assign count_step[1] = {31'd0, ev_wr};
  assign count_step[2] = {31'd0, ev_act};
  assign count_step[3] = {31'd0, ev_ref};
  assign count_step[4] = {28'd0, clip_step};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    msch_clock_gate u_gate (
      .clk     (clk),
      .enable  ((count_step[c] != 32'd0) | ~cfg_rst_n),
      .test_en (test_en),
      .gclk    (count_clock[c])
    );

    logic [31:0] value;

    always_ff @(posedge count_clock[c]) begin
      if (!cfg_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + count_step[c];
      end
    end

    assign count[c] = value;
  end

  // READ CHANNEL
  logic [9:0]  read_index;
  logic [31:0] read_word;
  logic        read_mapped;
  logic        ar_ready_reg;
  logic        r_valid_reg;
  logic [1:0]  r_resp_reg;
  logic [31:0] r_data_reg;
  logic        ar_accept;
  logic        read_data_clock;

  assign read_index = axil_araddr[11:2];
  assign axil_arready = ar_ready_reg & cfg_rst_n;
  assign axil_rvalid = r_valid_reg & cfg_rst_n;
  assign axil_rresp = r_resp_reg;
  assign axil_rdata = r_data_reg;
  assign ar_accept = axil_arvalid & axil_arready;

  always_comb begin
    read_word = 32'd0;
    read_mapped = 1'b0;
    for (int r = 0; r < RW_COUNT; r++) begin
      if (read_index == rw_index(r)) begin
        read_word = image[r];
        read_mapped = 1'b1;
      end
    end
    if (read_index == STATUS_INDEX) begin
      read_word = {17'd0, queue_count, 4'd0, phyupd_active, queue_empty, recovery, dfi_init_complete};
      read_mapped = 1'b1;
    end
    for (int c = 0; c < 5; c++) begin
      if (read_index == COUNT_INDEX + 10'(c)) begin
        read_word = count[c];
        read_mapped = 1'b1;
      end
    end
  end

  always_comb begin
    write_mapped = (write_index == STATUS_INDEX);
    for (int r = 0; r < RW_COUNT; r++) begin
      write_mapped = write_mapped | (write_index == rw_index(r));
    end
    for (int c = 0; c < 5; c++) begin
      write_mapped = write_mapped | (write_index == COUNT_INDEX + 10'(c));
    end
  end

  msch_clock_gate u_read_data_gate (
    .clk     (cfg_clk),
    .enable  (ar_accept),
    .test_en (test_en),
    .gclk    (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    r_data_reg <= read_word;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_ready_reg <= 1'b1;
      r_valid_reg <= 1'b0;
      r_resp_reg <= RESP_OKAY;
    end else if (ar_accept) begin
      ar_ready_reg <= 1'b0;
      r_valid_reg <= 1'b1;
      r_resp_reg <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end else if (axil_rvalid && axil_rready) begin
      ar_ready_reg <= 1'b1;
      r_valid_reg <= 1'b0;
    end
  end

endmodule
