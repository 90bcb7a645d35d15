// Command encode from the grant and the payload read, DFI registers, issue bus and completion tags.
module msch_cmd_gen
  import msch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  config_t                 cfg,

  // grant register of the select
  input  logic                    g_valid,
  input  logic                    g_act,
  input  logic                    g_pre,
  input  logic                    g_rd,
  input  logic                    g_wr,
  input  logic                    g_cas,
  input  logic                    g_ref,
  input  logic                    g_preab,
  input  logic                    g_rank,
  input  logic [3:0]              g_bank,
  input  logic [5:0]              g_entry,

  // column details from the queue
  input  logic [3:0]              col_offset,
  input  logic                    col_last,
  input  logic                    col_ap,

  // payload RAM read
  output logic                    ram_ren,
  output logic [5:0]              ram_raddr,
  input  logic [63:0]             ram_a_rdata,
  input  logic [63:0]             ram_b_rdata,

  input  logic [1:0]              wck_running,
  input  logic                    dfi_init_complete,

  // DFI
  output logic [13:0]             dfi_address,
  output logic [1:0]              dfi_cs,
  output logic [1:0]              dfi_wck_en,
  output logic                    dfi_init_start,

  // issue bus
  output logic                    dp_issue_valid,
  output logic                    dp_issue_write,
  output logic [2:0]              dp_issue_port,
  output logic [ID_BITS-1:0]      dp_issue_id,
  output logic                    dp_issue_rank,
  output logic [3:0]              dp_issue_bank,
  output logic [ROW_BITS-1:0]     dp_issue_row,
  output logic [5:0]              dp_issue_col,
  output logic                    dp_issue_last,
  output logic                    dp_issue_ap,

  // completions, one tag register shared by the ports
  output logic [NUM_PORTS-1:0]    cpl_valid,
  output logic [ID_BITS-1:0]      cpl_tag,

  // event pulses for the counters
  output logic                    ev_rd,
  output logic                    ev_wr,
  output logic                    ev_act,
  output logic                    ev_ref
);

  // PAYLOAD READ
  assign ram_ren   = g_valid & (g_act | g_rd | g_wr);
  assign ram_raddr = g_entry;

  // STAGE 1
  logic       s1_valid;
  logic       s1_act;
  logic       s1_pre;
  logic       s1_rd;
  logic       s1_wr;
  logic       s1_cas;
  logic       s1_ref;
  logic       s1_preab;
  logic       s1_rank;
  logic [3:0] s1_bank;
  logic [3:0] s1_offset;
  logic       s1_last;
  logic       s1_ap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_act    <= 1'b0;
      s1_pre    <= 1'b0;
      s1_rd     <= 1'b0;
      s1_wr     <= 1'b0;
      s1_cas    <= 1'b0;
      s1_ref    <= 1'b0;
      s1_preab  <= 1'b0;
      s1_rank   <= 1'b0;
      s1_bank   <= '0;
      s1_offset <= '0;
      s1_last   <= 1'b0;
      s1_ap     <= 1'b0;
    end else begin
      s1_valid  <= g_valid;
      s1_act    <= g_act;
      s1_pre    <= g_pre;
      s1_rd     <= g_rd;
      s1_wr     <= g_wr;
      s1_cas    <= g_cas;
      s1_ref    <= g_ref;
      s1_preab  <= g_preab;
      s1_rank   <= g_rank;
      s1_bank   <= g_bank;
      s1_offset <= col_offset;
      s1_last   <= col_last;
      s1_ap     <= col_ap;
    end
  end

  // ENCODE
  request_t    a_word;
  logic [13:0] b_act1;
  logic [13:0] b_act2;
  logic [13:0] b_column;
  logic [1:0]  b_cs;
  logic [2:0]  b_port;
  logic [5:0]  column;
  logic        s1_col;
  logic [13:0] word;
  logic [1:0]  cs;

  assign a_word   = request_t'(ram_a_rdata);
  assign b_act1   = ram_b_rdata[13:0];
  assign b_act2   = ram_b_rdata[27:14];
  assign b_column = ram_b_rdata[41:28];
  assign b_cs     = ram_b_rdata[43:42];
  assign b_port   = ram_b_rdata[46:44];
  assign column   = a_word.column + {2'b00, s1_offset};
  assign s1_col   = s1_rd | s1_wr;

  always_comb begin
    word = '0;
    if (s1_act) begin
      word = b_act1;
    end else if (s1_col) begin
      word = b_column | {column[2:0], 4'b0000, column[5:3], s1_ap, 3'b000};
    end else if (s1_pre) begin
      word = {3'b000, s1_bank, MISC_PRE, OP_MISC};
    end else if (s1_preab) begin
      word = {7'b0, MISC_PREAB, OP_MISC};
    end else if (s1_ref) begin
      word = {4'b0000, s1_bank[2:0], MISC_REFPB, OP_MISC};
    end else if (s1_cas) begin
      word = {7'b0, 4'b0001, OP_CAS};
    end
    cs = s1_valid ? {s1_rank, ~s1_rank} : 2'b00;
  end

  // DFI REGISTERS
  // An ACT-1 granted before a core reset still gets its ACT-2 in the next cycle. The slot also needs the
  // PHY initialized, so that flops powering up with an ACT pending send nothing before reset clears them.
  logic [13:0] act2_word;
  logic [1:0]  act2_cs;
  logic        act2_due;

  always_ff @(posedge clk) begin
    if (s1_act) begin
      act2_word <= b_act2;
      act2_cs   <= b_cs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act2_due <= 1'b0;
    end else begin
      act2_due <= s1_act;
    end
  end

  always_ff @(posedge clk) begin
    if (act2_due && dfi_init_complete) begin
      dfi_address <= act2_word;
      dfi_cs      <= act2_cs;
    end else if (!rst_n) begin
      dfi_address <= 14'd0;
      dfi_cs      <= 2'b00;
    end else begin
      dfi_address <= word;
      dfi_cs      <= cs;
    end
  end

  // WCK ENABLE, ALIGNED WITH DFI
  logic [1:0] wck_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wck_delay      <= '0;
      dfi_wck_en     <= '0;
      dfi_init_start <= 1'b0;
    end else begin
      wck_delay      <= wck_running;
      dfi_wck_en     <= wck_delay;
      dfi_init_start <= cfg.init_start;
    end
  end

  // ISSUE BUS AND COMPLETIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_issue_valid <= 1'b0;
      dp_issue_write <= 1'b0;
      dp_issue_port  <= '0;
      dp_issue_id    <= '0;
      dp_issue_rank  <= 1'b0;
      dp_issue_bank  <= '0;
      dp_issue_row   <= '0;
      dp_issue_col   <= '0;
      dp_issue_last  <= 1'b0;
      dp_issue_ap    <= 1'b0;
      cpl_valid      <= '0;
      cpl_tag        <= '0;
      ev_rd          <= 1'b0;
      ev_wr          <= 1'b0;
      ev_act         <= 1'b0;
      ev_ref         <= 1'b0;
    end else begin
      dp_issue_valid <= s1_col;
      if (s1_col) begin
        dp_issue_write <= s1_wr;
        dp_issue_port  <= b_port;
        dp_issue_id    <= a_word.id;
        dp_issue_rank  <= a_word.rank;
        dp_issue_bank  <= a_word.bank;
        dp_issue_row   <= a_word.row;
        dp_issue_col   <= column;
        dp_issue_last  <= s1_last;
        dp_issue_ap    <= s1_ap;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        cpl_valid[p] <= s1_col & s1_last & (b_port == 3'(p));
      end
      if (s1_col && s1_last) begin
        cpl_tag <= a_word.id;
      end
      ev_rd  <= s1_rd;
      ev_wr  <= s1_wr;
      ev_act <= s1_act;
      ev_ref <= s1_ref;
    end
  end

endmodule
