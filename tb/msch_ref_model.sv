module msch_ref_model (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [7:0]  req_valid,
  input  logic [7:0]  req_ready,
  input  logic [63:0] req_data [8],
  input  logic [7:0]  cpl_valid,
  input  logic [11:0] cpl_tag [8],

  input  logic        dp_issue_valid,
  input  logic        dp_issue_write,
  input  logic [2:0]  dp_issue_port,
  input  logic [11:0] dp_issue_id,
  input  logic        dp_issue_rank,
  input  logic [3:0]  dp_issue_bank,
  input  logic [16:0] dp_issue_row,
  input  logic [5:0]  dp_issue_col,
  input  logic        dp_issue_last,
  input  logic        dp_issue_ap,

  input  logic [13:0] dfi_address,
  input  logic [1:0]  dfi_cs,
  input  logic [1:0]  dfi_wck_en,
  input  logic        dfi_init_start,
  input  logic        dfi_init_complete,
  input  logic        dfi_phyupd_req,
  input  logic        dfi_phyupd_ack,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  input  logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic        axil_arready,
  input  logic        axil_rvalid
);

  // PARAMETER INDICES
  localparam int P_RCD      = 0;
  localparam int P_RPPB     = 1;
  localparam int P_RAS      = 2;
  localparam int P_RC       = 3;
  localparam int P_RRD      = 4;
  localparam int P_FAW      = 5;
  localparam int P_CCDS     = 6;
  localparam int P_CCDL     = 7;
  localparam int P_WTRS     = 8;
  localparam int P_WTRL     = 9;
  localparam int P_RTW      = 10;
  localparam int P_WR       = 11;
  localparam int P_RTP      = 12;
  localparam int P_PBR2ACT  = 13;
  localparam int P_PBR2PBR  = 14;
  localparam int P_RPAB     = 15;
  localparam int P_RFCPB    = 16;
  localparam int P_WCKSYNC  = 17;
  localparam int P_WCKIDLE  = 18;
  localparam int P_RTRS     = 19;
  localparam int P_REFI     = 20;
  localparam int P_POSTPONE = 21;
  localparam int P_PULLIN   = 22;
  localparam int NP         = 23;

  localparam longint NEVER  = -64'sd1000000;
  localparam int SETTLE     = 8;    // clk cycles from a write response until the new value is certain
  localparam int MAX_SHOWN  = 40;

  // REPORTING
  bit     trace;                   // +trace prints every command and register write
  longint cyc;
  int     errors;
  longint first_error_cyc;

  function automatic void fail(string what);
    errors++;
    if (errors == 1) first_error_cyc = cyc;
    if (errors <= MAX_SHOWN) $display("ERROR cycle %0d: %s", cyc, what);
  endfunction

  // REGISTER MIRROR
  logic [31:0] reg_now [64];
  int          pend_idx [$];
  logic [31:0] pend_val [$];
  longint      pend_done [$];     // -1 until the write response
  longint      pend_resp [$];     // cycle of the write response, -1 until then
  int          lo [NP];
  int          hi [NP];
  bit          en_any;
  bit          ref_en_any;
  bit          refresh_cfg_moving;
  longint      cfg_change_cyc;
  int          refresh_sig;

  function automatic int reg_of(int p);
    case (p)
      P_RCD, P_RPPB, P_RAS, P_RC:            return 4;
      P_RRD, P_FAW, P_CCDS, P_CCDL:          return 5;
      P_WTRS, P_WTRL, P_RTW, P_WR:           return 6;
      P_RTP, P_PBR2ACT, P_PBR2PBR, P_RPAB:   return 7;
      P_RFCPB, P_WCKSYNC, P_WCKIDLE:         return 8;
      P_RTRS:                                return 9;
      default:                               return 10;
    endcase
  endfunction

  function automatic int field_of(int p, logic [31:0] v);
    case (p)
      P_RCD:      return int'(v[7:0]);
      P_RPPB:     return int'(v[15:8]);
      P_RAS:      return int'(v[23:16]);
      P_RC:       return int'(v[31:24]);
      P_RRD:      return int'(v[7:0]);
      P_FAW:      return int'(v[15:8]);
      P_CCDS:     return int'(v[23:16]);
      P_CCDL:     return int'(v[31:24]);
      P_WTRS:     return int'(v[7:0]);
      P_WTRL:     return int'(v[15:8]);
      P_RTW:      return int'(v[23:16]);
      P_WR:       return int'(v[31:24]);
      P_RTP:      return int'(v[7:0]);
      P_PBR2ACT:  return int'(v[15:8]);
      P_PBR2PBR:  return int'(v[23:16]);
      P_RPAB:     return int'(v[31:24]);
      P_RFCPB:    return int'(v[8:0]);
      P_WCKSYNC:  return int'(v[23:16]);
      P_WCKIDLE:  return int'(v[31:24]);
      P_RTRS:     return int'(v[7:0]);
      P_REFI:     return int'(v[15:0]);
      P_POSTPONE: return int'(v[19:16]);
      default:    return int'(v[23:20]);
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(int idx);
    case (idx)
      0:                   return 32'h0000_0007;
      4, 5, 6, 7, 13, 24:  return 32'hFFFF_FFFF;
      8:                   return 32'hFFFF_01FF;
      9, 14, 25:           return 32'h0000_00FF;
      10:                  return 32'h00FF_FFFF;
      12:                  return 32'h0000_FFFF;
      16, 17, 18, 19,
      20, 21, 22, 23:      return 32'h8FFF_0FFF;
      default:             return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reg_default(int idx);
    case (idx)
      0:       return 32'h0000_0002;
      4:       return 32'h3022_0F0F;
      5:       return 32'h0402_1004;
      6:       return 32'h270C_1510;
      7:       return 32'h1148_0608;
      8:       return 32'h2006_00E0;
      9:       return 32'h0000_0004;
      10:      return 32'h0088_0061;
      12:      return 32'h0000_169F;
      13:      return 32'h0808_0800;
      14:      return 32'h0000_0004;
      24:      return 32'h1020_4080;
      25:      return 32'h0000_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void recompute_config();
    int r;
    int v;
    for (int p = 0; p < NP; p++) begin
      r = reg_of(p);
      lo[p] = field_of(p, reg_now[r]);
      hi[p] = lo[p];
      foreach (pend_idx[i]) begin
        if (pend_idx[i] == r) begin
          v = field_of(p, pend_val[i]);
          if (v < lo[p]) lo[p] = v;
          if (v > hi[p]) hi[p] = v;
        end
      end
    end
    en_any = reg_now[0][0];
    ref_en_any = reg_now[0][1];
    refresh_cfg_moving = 0;
    foreach (pend_idx[i]) begin
      if (pend_idx[i] == 0) begin
        en_any = en_any | pend_val[i][0];
        ref_en_any = ref_en_any | pend_val[i][1];
        refresh_cfg_moving = 1;
      end
      if (pend_idx[i] == 10) refresh_cfg_moving = 1;
    end
    begin
      int sig;
      sig = lo[P_REFI] ^ (hi[P_REFI] << 16) ^ (lo[P_POSTPONE] << 4) ^ (hi[P_POSTPONE] << 8) ^ (lo[P_PULLIN] << 12) ^
            (hi[P_PULLIN] << 20) ^ (int'(en_any) << 28) ^ (int'(ref_en_any) << 29) ^ (int'(refresh_cfg_moving) << 30);
      if (sig != refresh_sig) cfg_change_cyc = cyc;
      refresh_sig = sig;
    end
  endfunction

  function automatic void load_defaults();
    for (int i = 0; i < 64; i++) reg_now[i] = reg_default(i);
    pend_idx.delete();
    pend_val.delete();
    pend_done.delete();
    pend_resp.delete();
    recompute_config();
  endfunction

  // Value of a register as the bench last wrote it, pending writes included.
  function automatic logic [31:0] reg_value(int idx);
    logic [31:0] v;
    v = reg_now[idx];
    foreach (pend_idx[i]) if (pend_idx[i] == idx) v = pend_val[i];
    return v;
  endfunction

  function automatic bit reg_settled(int idx);
    foreach (pend_idx[i]) if (pend_idx[i] == idx) return 0;
    return 1;
  endfunction

  // AXI4-LITE SNOOP
  bit          aw_seen;
  bit          w_seen;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  int          wr_slot;          // pending entry of the write awaiting its response, or -1
  int          cfg_low;
  int          rst_low;
  bit          both_low;

  // Every signal is sampled a moment after the falling edge of clk, where the bench changes its inputs, for the
  // rising edge that follows. Only the event below waits for that moment. Verilator inlines every function that a
  // waiting process calls into that process, and the sign-off build compiles a long one without optimisation, so
  // the model's own processes must not wait.
  localparam real SAMPLE_DELAY = 0.1;
  event sample_point;

  always @(negedge clk) begin
    #(SAMPLE_DELAY);
    -> sample_point;
  end

  always @(sample_point) begin
   if (!cfg_clk) begin
    cfg_low = cfg_rst_n ? 0 : cfg_low + 1;
    if (!cfg_rst_n) begin
      if (!(aw_seen && w_seen)) begin
        aw_seen = 0;
        w_seen = 0;
      end
      if (cfg_low >= 3) begin
        if (axil_awready || axil_wready || axil_arready)
          fail("AXI4-Lite ready high during configuration reset");
        if (axil_bvalid || axil_rvalid)
          fail("AXI4-Lite response valid during configuration reset");
      end
    end
    if (cfg_rst_n || cfg_low < 3) begin
      if (axil_awvalid && axil_awready) begin
        aw_seen = 1;
        aw_addr = axil_awaddr;
      end
      if (axil_wvalid && axil_wready) begin
        w_seen = 1;
        w_data = axil_wdata;
        w_strb = axil_wstrb;
      end
      if (aw_seen && w_seen && wr_slot < 0) begin
        int idx;
        logic [31:0] v;
        idx = int'(aw_addr[11:2]);
        if (idx < 64 && reg_mask(idx) != 0) begin
          v = reg_value(idx);
          for (int b = 0; b < 4; b++) if (w_strb[b]) v[8*b +: 8] = w_data[8*b +: 8];
          v = v & reg_mask(idx);
          if (idx == 25) urgent_ports_written(reg_value(25), v);
          pend_idx.push_back(idx);
          pend_val.push_back(v);
          pend_done.push_back(-1);
          pend_resp.push_back(-1);
          wr_slot = pend_idx.size() - 1;
          if (trace) $display("%0d AXI write 0x%h = 0x%h", cyc, aw_addr, v);
          recompute_config();
        end else begin
          wr_slot = 999;
        end
      end
      if (trace && (axil_awvalid || axil_wvalid || axil_bvalid))
        $display("%0d AXI aw %b%b w %b%b b %b%b slot %0d", cyc, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready, wr_slot);
      if (axil_bvalid && axil_bready) begin
        if (wr_slot >= 0 && wr_slot < 999) begin
          pend_done[wr_slot] = cyc + SETTLE;
          pend_resp[wr_slot] = cyc;
        end
        wr_slot = -1;
        aw_seen = 0;
        w_seen = 0;
      end
    end
    if (!cfg_rst_n && aw_seen && w_seen && wr_slot >= 0) begin
      // The write may or may not have landed; let either value stand for a while.
      if (wr_slot < 999) pend_done[wr_slot] = cyc + 4 * SETTLE;
      wr_slot = -1;
      aw_seen = 0;
      w_seen = 0;
    end
   end
  end

  function automatic void retire_writes();
    bit changed;
    changed = 0;
    for (int i = 0; i < pend_idx.size(); i++) begin
      if (pend_done[i] >= 0 && cyc >= pend_done[i]) begin
        // Writes to one register land in order, so only the oldest may retire.
        bit older;
        older = 0;
        for (int j = 0; j < i; j++) if (pend_idx[j] == pend_idx[i]) older = 1;
        if (!older) begin
          reg_now[pend_idx[i]] = pend_val[i];
          pend_idx.delete(i);
          pend_val.delete(i);
          pend_done.delete(i);
          pend_resp.delete(i);
          if (wr_slot > i && wr_slot < 999) wr_slot--;
          i--;
          changed = 1;
        end
      end
    end
    if (changed) recompute_config();
  endfunction

  // DRAM STATE
  bit     bk_open    [2][16];
  int     bk_row     [2][16];
  longint bk_act_t   [2][16];
  int     bk_rcd     [2][16];
  int     bk_ras     [2][16];
  int     bk_rc      [2][16];
  longint bk_ready_t [2][16];     // precharge complete, an ACT or REFpb may follow
  longint bk_pre_t   [2][16];     // last PRE on DFI
  longint bk_rd_t    [2][16];
  int     bk_rtp     [2][16];
  longint bk_wr_t    [2][16];
  int     bk_wr      [2][16];

  longint rk_faw_t   [2][4];
  int     rk_faw     [2][4];
  int     rk_faw_at  [2];
  longint rk_act_t   [2];
  int     rk_rrd     [2];
  longint rk_col_t   [2][4];      // last column per bank group
  int     rk_ccdl    [2][4];
  int     rk_ccds    [2][4];
  longint rk_wrc_t   [2][4];      // last WR16 per bank group
  int     rk_wtrl    [2][4];
  int     rk_wtrs    [2][4];
  longint rk_anycol_t[2];
  int     rk_rtrs    [2];
  longint rk_ref_t   [2];
  int     rk_pbr2pbr [2];
  longint pr_ref_t   [2][8];
  int     pr_rfc     [2][8];
  int     pr_pbr2act [2][8];
  int     rk_ref_pair[2];
  bit     rk_ref_known[2];

  bit     wck_started[2];
  bit     wck_need_cas[2];
  bit     wck_grace  [2];
  longint wck_cas_t  [2];
  int     wck_sync   [2];
  longint wck_last_t [2];
  int     wck_idle_lo[2];
  int     wck_idle_hi[2];
  bit     wck_col_due[2];          // a CAS has gone out and no column to the rank since
  int     wck_cas_run[2];          // CAS commands since the last column to the rank
  int     wck_cas_run_max;

  longint ch_rd_t;
  int     ch_rtw;

  bit     act1_pending;
  bit     act1_rank;
  logic [3:0] act1_bank;
  logic [6:0] act1_row_high;

  // Command counts seen on DFI and their values at the last configuration reset release.
  longint n_rd;
  longint n_wr;
  longint n_act;
  longint n_ref;
  longint n_pre;
  longint n_preab;
  longint n_cas;
  longint n_redundant_pre;
  longint n_clip;
  longint n_accepted;
  longint n_completed;
  longint n_issued_bursts;
  longint n_ref_rank[2];
  longint n_act2_in_reset;
  longint n_wr_ap;
  longint n_port_bursts[8];
  longint min_rd_pre;              // shortest RD16 or WR16 to PRE of an open bank
  longint min_wr_pre;
  longint max_act_pre;             // longest ACT to PRE of an open bank, cleared by the bench
  real    max_pair_gap;            // longest time between REFpb of one pair, in tREFIpb
  longint ref_track_since;

  longint cmd_last_t;
  longint init_seen_t;
  longint en_seen_t;
  longint ref_en_seen_t;
  bit     init_seen;
  bit     need_preab0;
  bit     need_preab1;
  longint recovery_done_t;
  bit     reset_seen;                // nothing is judged before the first core reset

  // PHY update state
  bit     phy_active;
  longint phy_req_t;
  bit     phy_ack_seen;
  longint phy_fall_t;
  bit     phy_req_last;

  // Refresh interval tracking: E = t / tREFIpb - REFpb count, per rank.
  bit     ref_track;
  real    ref_e_min  [2];
  real    ref_e_max  [2];
  real    ref_worst_range;
  longint ref_limit_since [2];
  bit     ref_first_due [2];         // first REFpb after recovery, whose debt starts at the limit
  bit     pair_touched [2][8];
  longint n_limit_cycles;       // the debt has surely been at the postponement limit since then

  function automatic bit in_core_reset();
    return rst_low >= 4;
  endfunction

  function automatic void bank_close(int r, int b, longint t_start, int rp);
    bk_open[r][b] = 0;
    if (t_start + rp > bk_ready_t[r][b]) bk_ready_t[r][b] = t_start + rp;
  endfunction

  function automatic bit wck_running(int r, longint t);
    return wck_started[r] && !wck_need_cas[r] && (wck_col_due[r] || (t < wck_last_t[r] + wck_idle_hi[r]));
  endfunction

  // After recovery the debt starts at the postponement limit, so until the rank's first REFpb its pair must see
  // no ACT and no column command; which pair that is shows only when the REFpb comes.
  function automatic void touch_pair(int r, int b);
    if (ref_first_due[r] && cyc > recovery_done_t + 4) pair_touched[r][b % 8] = 1;
  endfunction

  // A refresh at its limit holds the next pair of the rotation; commands granted before it may still arrive.
  function automatic bit pair_held(int r, int b);
    return rk_ref_known[r] && (b % 8) == (rk_ref_pair[r] + 1) % 8 && ref_limit_since[r] != -NEVER &&
           cyc - ref_limit_since[r] > 4;
  endfunction

  // ACTIVATE
  function automatic void do_act(int r, int b, int row);
    int pair;
    pair = b % 8;
    n_act++;
    if (bk_open[r][b]) fail($sformatf("ACT to open bank r%0d b%0d", r, b));
    if (pair_held(r, b)) fail($sformatf("ACT r%0d b%0d while the refresh of its pair is at the postponement limit", r, b));
    touch_pair(r, b);
    if (cyc < bk_ready_t[r][b])
      fail($sformatf("ACT r%0d b%0d before its precharge (PRE, PREab or auto-precharge) completes at %0d",
                     r, b, bk_ready_t[r][b]));
    if (cyc - bk_act_t[r][b] < bk_rc[r][b])
      fail($sformatf("tRC: ACT r%0d b%0d %0d cycles after the last ACT, needs %0d", r, b, cyc - bk_act_t[r][b], bk_rc[r][b]));
    if (cyc - rk_act_t[r] < rk_rrd[r])
      fail($sformatf("tRRD: ACT r%0d %0d cycles after the last ACT of the rank, needs %0d", r, cyc - rk_act_t[r], rk_rrd[r]));
    if (cyc - rk_faw_t[r][rk_faw_at[r]] <= rk_faw[r][rk_faw_at[r]])
      fail($sformatf("tFAW: fifth ACT on r%0d %0d cycles after the first, needs more than %0d",
                     r, cyc - rk_faw_t[r][rk_faw_at[r]], rk_faw[r][rk_faw_at[r]]));
    if (cyc - pr_ref_t[r][pair] < pr_rfc[r][pair])
      fail($sformatf("tRFCpb: ACT r%0d b%0d %0d cycles after REFpb of its pair, needs %0d", r, b, cyc - pr_ref_t[r][pair], pr_rfc[r][pair]));
    for (int q = 0; q < 8; q++) begin
      if (q != pair && cyc - pr_ref_t[r][q] < pr_pbr2act[r][q])
        fail($sformatf("tpbR2act: ACT r%0d b%0d %0d cycles after REFpb of pair %0d, needs %0d", r, b, cyc - pr_ref_t[r][q], q, pr_pbr2act[r][q]));
    end
    bk_open[r][b] = 1;
    bk_row[r][b] = row;
    bk_act_t[r][b] = cyc;
    bk_rcd[r][b] = lo[P_RCD];
    bk_ras[r][b] = lo[P_RAS];
    bk_rc[r][b] = lo[P_RC];
    rk_act_t[r] = cyc;
    rk_rrd[r] = lo[P_RRD];
    rk_faw_t[r][rk_faw_at[r]] = cyc;
    rk_faw[r][rk_faw_at[r]] = lo[P_FAW];
    rk_faw_at[r] = (rk_faw_at[r] + 1) % 4;
  endfunction

  // PRECHARGE
  function automatic void pre_timing(int r, int b, string what);
    if (bk_open[r][b] && bk_rd_t[r][b] > bk_act_t[r][b] && cyc - bk_rd_t[r][b] < min_rd_pre) min_rd_pre = cyc - bk_rd_t[r][b];
    if (bk_open[r][b] && bk_wr_t[r][b] > bk_act_t[r][b] && cyc - bk_wr_t[r][b] < min_wr_pre) min_wr_pre = cyc - bk_wr_t[r][b];
    if (bk_open[r][b] && cyc - bk_act_t[r][b] < bk_ras[r][b])
      fail($sformatf("tRAS: %s r%0d b%0d %0d cycles after ACT, needs %0d", what, r, b, cyc - bk_act_t[r][b], bk_ras[r][b]));
    if (cyc - bk_wr_t[r][b] < bk_wr[r][b])
      fail($sformatf("tWR: %s r%0d b%0d %0d cycles after WR16, needs %0d", what, r, b, cyc - bk_wr_t[r][b], bk_wr[r][b]));
    if (cyc - bk_rd_t[r][b] < bk_rtp[r][b])
      fail($sformatf("tRTP: %s r%0d b%0d %0d cycles after RD16, needs %0d", what, r, b, cyc - bk_rd_t[r][b], bk_rtp[r][b]));
  endfunction

  function automatic void do_pre(int r, int b);
    n_pre++;
    bk_pre_t[r][b] = cyc;
    bk_close_t[r][b] = cyc;
    pre_timing(r, b, "PRE");
    if (bk_open[r][b]) begin
      pre_reason(r, b);
      if (cyc - bk_act_t[r][b] > max_act_pre) max_act_pre = cyc - bk_act_t[r][b];
      bank_close(r, b, cyc, lo[P_RPPB]);
    end else begin
      n_redundant_pre++;
    end
  endfunction

  // A PRE that closes a row serves a queued request to another row of the bank, the idle precharge, or the
  // refresh of the pair at its limit. The pair next in rotation may be at its limit unseen. A request leaving its
  // FIFO is for a cycle neither in a port nor in the queue, so the idle precharge can still act on it. With the
  // queue empty that happens within a few cycles of its acceptance, plus GROUP_HOLD, or later behind a regulator.
  localparam int IDLE_SETTLE = 16;

  function automatic void pre_reason(int r, int b);
    int rb;
    int same;
    int busy;
    int settle;
    rb = 16 * r + b;
    same = -1;
    foreach (open_of_bank[rb][i]) begin
      int j;
      j = open_of_bank[rb][i];
      if (req[j].row != bk_row[r][b]) return;
      same = j;
    end
    if (!rk_ref_known[r] || b % 8 == (rk_ref_pair[r] + 1) % 8) return;
    settle = IDLE_SETTLE + int'(reg_now[14][7:0]);
    foreach (pend_idx[i]) if (pend_idx[i] == 14 && int'(pend_val[i][7:0]) > settle - IDLE_SETTLE) settle = IDLE_SETTLE + int'(pend_val[i][7:0]);
    busy = -1;
    for (int p = 0; p < 8; p++) begin
      if (reg_now[16 + p][31] || reg_value(16 + p)[31]) continue;
      foreach (live_of_port[p][i]) begin
        int j;
        j = live_of_port[p][i];
        if (req[j].done < req[j].bursts && cyc - req[j].accept_t > settle) busy = j;
      end
    end
    if (busy < 0) return;
    if (same >= 0)
      fail($sformatf("PRE r%0d b%0d closes row 0x%h, wanted by port %0d ID 0x%h, with no request to another row",
                     r, b, bk_row[r][b], req[same].port, req[same].id));
    else
      fail($sformatf("PRE r%0d b%0d with no request to it while port %0d ID 0x%h (accepted at %0d) waits",
                     r, b, req[busy].port, req[busy].id, req[busy].accept_t));
  endfunction

  function automatic void do_preab(int r);
    n_preab++;
    for (int b = 0; b < 16; b++) pre_timing(r, b, "PREab");
    for (int q = 0; q < 8; q++) begin
      if (cyc - pr_ref_t[r][q] < pr_rfc[r][q])
        fail($sformatf("PREab r%0d while pair %0d is in tRFCpb (%0d of %0d cycles)", r, q, cyc - pr_ref_t[r][q], pr_rfc[r][q]));
    end
    for (int b = 0; b < 16; b++) bank_close(r, b, cyc, lo[P_RPAB]);
  endfunction

  // REFRESH
  function automatic void do_refpb(int r, int q);
    n_ref++;
    n_ref_rank[r]++;
    if (!ref_en_any && cyc - ref_en_seen_t > 4) fail("REFpb with CTRL.refresh_en low");
    for (int k = 0; k < 2; k++) begin
      int b;
      b = q + 8 * k;
      if (bk_open[r][b]) fail($sformatf("REFpb r%0d pair %0d with bank %0d open", r, q, b));
      else if (cyc < bk_ready_t[r][b])
        fail($sformatf("REFpb r%0d pair %0d while bank %0d is still precharging (ready at %0d)", r, q, b, bk_ready_t[r][b]));
    end
    if (cyc - rk_ref_t[r] < rk_pbr2pbr[r])
      fail($sformatf("tpbR2pbR: REFpb r%0d %0d cycles after the last REFpb of the rank, needs %0d", r, cyc - rk_ref_t[r], rk_pbr2pbr[r]));
    if (cyc - pr_ref_t[r][q] < pr_rfc[r][q])
      fail($sformatf("REFpb r%0d pair %0d during its own tRFCpb", r, q));
    if (rk_ref_known[r] && q != (rk_ref_pair[r] + 1) % 8)
      fail($sformatf("REFpb r%0d to pair %0d out of rotation (last %0d)", r, q, rk_ref_pair[r]));
    if (ref_track && pr_ref_t[r][q] >= ref_track_since) begin
      real gap;
      gap = real'(cyc - pr_ref_t[r][q]) / real'(hi[P_REFI]);
      if (gap > max_pair_gap) max_pair_gap = gap;
      if (gap > real'(8 + hi[P_POSTPONE] + 2 + hi[P_PULLIN]))
        fail($sformatf("REFpb r%0d pair %0d %0.2f tREFIpb after its last refresh", r, q, gap));
    end
    if (ref_first_due[r] && pair_touched[r][q])
      fail($sformatf("ACT or column to r%0d pair %0d after recovery, before its REFpb at the postponement limit", r, q));
    ref_first_due[r] = 0;
    rk_ref_known[r] = 1;
    rk_ref_pair[r] = q;
    if (ref_limit_since[r] != -NEVER) ref_limit_since[r] = cyc;
    rk_ref_t[r] = cyc;
    rk_pbr2pbr[r] = lo[P_PBR2PBR];
    pr_ref_t[r][q] = cyc;
    pr_rfc[r][q] = lo[P_RFCPB];
    pr_pbr2act[r][q] = lo[P_PBR2ACT];
    if (ref_track) begin
      real e;
      e = real'(cyc) / real'(hi[P_REFI]) - real'(n_ref_rank[r]);
      if (e < ref_e_min[r]) ref_e_min[r] = e;
    end
  endfunction

  // An auto-precharge closes the bank tWR after a WR16 or tRTP after a RD16. That implied PRE is held to the
  // bank's PRE rules like any other, at the latest delay that the register may give it.
  function automatic void ap_timing(int r, int b, bit write);
    longint pre_t;
    string what;
    pre_t = cyc + (write ? hi[P_WR] : hi[P_RTP]);
    what = write ? "WR16" : "RD16";
    if (pre_t - bk_act_t[r][b] < bk_ras[r][b])
      fail($sformatf("tRAS: %s with auto-precharge r%0d b%0d closes the bank %0d cycles after ACT, needs %0d",
                     what, r, b, pre_t - bk_act_t[r][b], bk_ras[r][b]));
    if (pre_t - bk_wr_t[r][b] < bk_wr[r][b])
      fail($sformatf("tWR: %s with auto-precharge r%0d b%0d closes the bank %0d cycles after WR16, needs %0d",
                     what, r, b, pre_t - bk_wr_t[r][b], bk_wr[r][b]));
    if (pre_t - bk_rd_t[r][b] < bk_rtp[r][b])
      fail($sformatf("tRTP: %s with auto-precharge r%0d b%0d closes the bank %0d cycles after RD16, needs %0d",
                     what, r, b, pre_t - bk_rd_t[r][b], bk_rtp[r][b]));
  endfunction

  // COLUMN COMMANDS
  function automatic void do_col(int r, int b, bit write, bit ap);
    int bg;
    int other;
    bg = b / 4;
    other = 1 - r;
    if (write) n_wr++;
    else n_rd++;
    if (write && ap) n_wr_ap++;
    if (pair_held(r, b)) fail($sformatf("column r%0d b%0d while the refresh of its pair is at the postponement limit", r, b));
    touch_pair(r, b);
    if (!bk_open[r][b]) fail($sformatf("%s to closed bank r%0d b%0d", write ? "WR16" : "RD16", r, b));
    else if (cyc - bk_act_t[r][b] < bk_rcd[r][b])
      fail($sformatf("tRCD: column r%0d b%0d %0d cycles after ACT, needs %0d", r, b, cyc - bk_act_t[r][b], bk_rcd[r][b]));
    for (int g = 0; g < 4; g++) begin
      if (g == bg && cyc - rk_col_t[r][g] < rk_ccdl[r][g])
        fail($sformatf("tCCD_L: column r%0d bg%0d %0d cycles after the last, needs %0d", r, g, cyc - rk_col_t[r][g], rk_ccdl[r][g]));
      if (g != bg && cyc - rk_col_t[r][g] < rk_ccds[r][g])
        fail($sformatf("tCCD_S: column r%0d bg%0d %0d cycles after a column to bg%0d, needs %0d", r, bg, cyc - rk_col_t[r][g], g, rk_ccds[r][g]));
    end
    if (cyc - rk_anycol_t[other] < rk_rtrs[other])
      fail($sformatf("tRTRS: column r%0d %0d cycles after a column to the other rank, needs %0d", r, cyc - rk_anycol_t[other], rk_rtrs[other]));
    if (!write) begin
      for (int g = 0; g < 4; g++) begin
        if (g == bg && cyc - rk_wrc_t[r][g] < rk_wtrl[r][g])
          fail($sformatf("tWTR_L: RD16 r%0d bg%0d %0d cycles after WR16, needs %0d", r, g, cyc - rk_wrc_t[r][g], rk_wtrl[r][g]));
        if (g != bg && cyc - rk_wrc_t[r][g] < rk_wtrs[r][g])
          fail($sformatf("tWTR_S: RD16 r%0d bg%0d %0d cycles after WR16 to bg%0d, needs %0d", r, bg, cyc - rk_wrc_t[r][g], g, rk_wtrs[r][g]));
      end
    end else begin
      if (cyc - ch_rd_t < ch_rtw)
        fail($sformatf("tRTW: WR16 %0d cycles after RD16, needs %0d", cyc - ch_rd_t, ch_rtw));
    end
    if (!dfi_wck_en[r]) fail($sformatf("column to r%0d with dfi_wck_en low", r));
    if (wck_need_cas[r] || !wck_started[r])
      fail($sformatf("column to r%0d with WCK stopped and no CAS since", r));
    else begin
      if (cyc - wck_cas_t[r] < wck_sync[r])
        fail($sformatf("tWCKSYNC: column r%0d %0d cycles after CAS, needs %0d", r, cyc - wck_cas_t[r], wck_sync[r]));
      if (!wck_col_due[r] && cyc >= wck_last_t[r] + wck_idle_hi[r])
        fail($sformatf("column r%0d after WCK stopped (%0d cycles idle, tWCKIDLE %0d) without a new CAS",
                       r, cyc - wck_last_t[r], wck_idle_hi[r]));
    end
    if (ap && bk_open[r][b]) ap_timing(r, b, write);
    wck_col_due[r] = 0;
    wck_cas_run[r] = 0;
    rk_col_t[r][bg] = cyc;
    rk_ccdl[r][bg] = lo[P_CCDL];
    rk_ccds[r][bg] = lo[P_CCDS];
    rk_anycol_t[r] = cyc;
    rk_rtrs[r] = lo[P_RTRS];
    wck_last_t[r] = cyc;
    wck_idle_lo[r] = lo[P_WCKIDLE];
    wck_idle_hi[r] = hi[P_WCKIDLE];
    if (write) begin
      rk_wrc_t[r][bg] = cyc;
      rk_wtrl[r][bg] = lo[P_WTRL];
      rk_wtrs[r][bg] = lo[P_WTRS];
      bk_wr_t[r][b] = cyc;
      bk_wr[r][b] = lo[P_WR];
    end else begin
      ch_rd_t = cyc;
      ch_rtw = lo[P_RTW];
      bk_rd_t[r][b] = cyc;
      bk_rtp[r][b] = lo[P_RTP];
    end
    if (ap && bk_open[r][b]) bank_close(r, b, cyc + (write ? lo[P_WR] : lo[P_RTP]), lo[P_RPPB]);
    if (ap) bk_close_t[r][b] = cyc;
  endfunction

  function automatic void do_cas(int r);
    n_cas++;
    wck_col_due[r] = 1;
    wck_cas_run[r]++;
    if (wck_cas_run[r] > wck_cas_run_max) wck_cas_run_max = wck_cas_run[r];
    if (!wck_running(r, cyc)) begin
      wck_started[r] = 1;
      wck_need_cas[r] = 0;
      wck_grace[r] = 0;
      wck_cas_t[r] = cyc;
      wck_sync[r] = lo[P_WCKSYNC];
    end
    wck_last_t[r] = cyc;
    wck_idle_lo[r] = lo[P_WCKIDLE];
    wck_idle_hi[r] = hi[P_WCKIDLE];
  endfunction

  // DFI DECODE
  logic [6:0] cmd_r;
  logic [6:0] cmd_f;
  bit         col_now;
  bit         col_write;
  bit         col_ap;
  int         col_rank;
  int         col_bank;
  int         col_col;

  function automatic void dfi_cycle();
    int r;
    logic [2:0] op;
    bit is_act2;
    col_now = 0;
    cmd_r = dfi_address[6:0];
    cmd_f = dfi_address[13:7];
    op = cmd_r[2:0];
    if (dfi_cs == 2'b00) begin
      if (dfi_address != 14'd0) fail($sformatf("dfi_address 0x%h with dfi_cs low", dfi_address));
      if (act1_pending) fail("ACT-1 not followed by ACT-2");
      act1_pending = 0;
      return;
    end
    if (dfi_cs == 2'b11) begin
      fail("both chip selects high");
      act1_pending = 0;
      return;
    end
    r = dfi_cs[1] ? 1 : 0;
    is_act2 = (op == 3'b011);
    cmd_last_t = cyc;
    if (trace) $display("%0d DFI cs %b R 0x%h F 0x%h", cyc, dfi_cs, cmd_r, cmd_f);
    if (idle_recent.size() > 0) idle_disqualify();

    // gating
    if (!is_act2 || !act1_pending) begin
      if (!init_seen || cyc <= init_seen_t) fail("command before dfi_init_complete");
      if (!en_any && cyc - en_seen_t > 4) fail("command with CTRL.enable low");
      if (in_core_reset()) fail("command other than ACT-2 during core reset");
      if (phy_active && cyc > phy_req_t + 4) fail("command during PHY update");
      if (dfi_phyupd_ack) fail("command while dfi_phyupd_ack is high");
    end

    // ACT-2
    if (act1_pending) begin
      act1_pending = 0;
      if (!is_act2) begin
        fail("ACT-1 not followed by ACT-2");
      end else begin
        if (r != int'(act1_rank)) fail("ACT-2 to another rank than its ACT-1");
        if (cmd_f[6]) fail("ACT-2 with F[6] set");
        bk_row[r][act1_bank] = int'({act1_row_high, cmd_r[6:3], cmd_f[5:0]});
        if (in_core_reset()) n_act2_in_reset++;
        return;
      end
    end else if (is_act2) begin
      fail("ACT-2 without ACT-1");
      return;
    end

    if (need_preab0 || need_preab1) begin
      if (!(op == 3'b000 && cmd_r[6:3] == 4'b0011 && r == (need_preab0 ? 0 : 1)))
        fail($sformatf("after core reset the first commands must be PREab to rank 0 then rank 1 (got R=0x%h rank %0d)", cmd_r, r));
    end

    case (op)
      3'b111: begin
        act1_pending = 1;
        act1_rank = r[0];
        act1_bank = cmd_f[3:0];
        act1_row_high = {cmd_r[6:3], cmd_f[6:4]};
        do_act(r, int'(cmd_f[3:0]), int'({cmd_r[6:3], cmd_f[6:4], 10'd0}));
      end
      3'b100, 3'b110: begin
        col_now = 1;
        col_write = (op == 3'b110);
        col_ap = cmd_r[3];
        col_rank = r;
        col_bank = int'(cmd_f[3:0]);
        col_col = int'({cmd_r[6:4], cmd_f[6:4]});
        do_col(r, col_bank, col_write, col_ap);
      end
      3'b001: begin
        if (cmd_r[6:3] != 4'b0001 || cmd_f != 7'd0) fail($sformatf("malformed CAS R=0x%h F=0x%h", cmd_r, cmd_f));
        do_cas(r);
      end
      3'b000: begin
        case (cmd_r[6:3])
          4'b0001: begin
            if (cmd_f[6:4] != 3'd0) fail("PRE with F[6:4] set");
            do_pre(r, int'(cmd_f[3:0]));
          end
          4'b0011: begin
            if (cmd_f != 7'd0) fail("PREab with F set");
            do_preab(r);
            if (need_preab0 && r == 0) need_preab0 = 0;
            else if (!need_preab0 && need_preab1 && r == 1) begin
              need_preab1 = 0;
              recovery_done_t = cyc;
              for (int rr = 0; rr < 2; rr++) begin
                ref_first_due[rr] = ref_en_any;
                for (int q = 0; q < 8; q++) pair_touched[rr][q] = 0;
              end
            end
          end
          4'b0100: begin
            if (cmd_f[6:3] != 4'd0) fail("REFpb with F[6:3] set");
            do_refpb(r, int'(cmd_f[2:0]));
          end
          default: fail($sformatf("unknown command R=0x%h", cmd_r));
        endcase
      end
      default: fail($sformatf("unknown opcode R=0x%h", cmd_r));
    endcase
  endfunction

  // WCK ENABLE
  function automatic void wck_cycle();
    for (int r = 0; r < 2; r++) begin
      bit run_lo;
      bit run_hi;
      run_hi = wck_started[r] && (wck_col_due[r] || (cyc < wck_last_t[r] + wck_idle_hi[r]));
      run_lo = wck_started[r] && (cyc < wck_last_t[r] + wck_idle_lo[r]) && !wck_grace[r] && !wck_need_cas[r];
      if (in_core_reset() || rst_low > 0) continue;
      if (wck_col_due[r] && !dfi_wck_en[r])
        fail($sformatf("dfi_wck_en[%0d] low after the CAS at %0d, before a column to the rank", r, wck_cas_t[r]));
      if (run_lo && !dfi_wck_en[r]) fail($sformatf("dfi_wck_en[%0d] low while WCK runs (last column or CAS at %0d)", r, wck_last_t[r]));
      if (!run_hi && dfi_wck_en[r]) fail($sformatf("dfi_wck_en[%0d] high while WCK is stopped", r));
      if (!run_hi) wck_grace[r] = 0;
    end
  endfunction

  // SCOREBOARD
  typedef struct {
    int          port;
    logic [11:0] id;
    bit          rank;
    int          bank;
    int          row;
    bit          write;
    int          col;
    int          bursts;
    int          done;
    bit          precharge;
    bit          clipped;
    int          cls;
    int          budget;
    longint      accept_t;
    longint      first_t;
    longint      last_t;
    longint      cpl_t;
    bit          live;        // accepted and not yet completed or flushed
    bit          idle_ok;     // met the idle definition at acceptance
    longint      act_t;       // ACT-1 that opened the row for it, when measured
    bit          urgent_port;  // its URGENT_PORTS bit may be set
    bit          port_settled; // its URGENT_PORTS bit is known
    bit          auto_pre;     // its last burst carried auto-precharge
  } request_t;

  request_t req [$];
  int       open_of_bank [32][$];   // indices of live requests per rank and bank
  int       wait_cpl [8][$];        // fully issued, completion due, in issue order
  int       live_of_port [8][$];

  longint   worst_idle_latency;
  int       idle_measured;
  longint   cpl_latency_max;
  longint   n_port_unsettled;       // requests accepted while their URGENT_PORTS bit was not settled

  function automatic int burst_count(logic [5:0] col, logic [3:0] len);
    int n;
    n = int'(len) + 1;
    if (int'(col) + n > 64) n = 64 - int'(col);
    return n;
  endfunction

  bit idle_global;                   // no request held, every bank closed, no refresh in flight
  int idle_recent [$];               // idle candidates that a command granted before them may still disqualify

  function automatic bit channel_idle_global();
    if (n_live != 0) return 0;
    if (need_preab0 || need_preab1 || rst_low != 0 || !init_seen || !en_any) return 0;
    if (act1_pending) return 0;
    for (int rr = 0; rr < 2; rr++) begin
      for (int bb = 0; bb < 16; bb++) begin
        if (bk_open[rr][bb] || cyc < bk_ready_t[rr][bb]) return 0;
      end
      for (int q = 0; q < 8; q++) if (cyc - pr_ref_t[rr][q] < pr_rfc[rr][q]) return 0;
    end
    return 1;
  endfunction

  function automatic bit channel_idle_for(int r, int b);
    if (!idle_global) return 0;
    if (cyc - bk_act_t[r][b] < bk_rc[r][b]) return 0;
    if (cyc - rk_act_t[r] < rk_rrd[r]) return 0;
    if (cyc - rk_faw_t[r][rk_faw_at[r]] <= rk_faw[r][rk_faw_at[r]]) return 0;
    for (int q = 0; q < 8; q++) if (cyc - pr_ref_t[r][q] < pr_pbr2act[r][q]) return 0;
    return 1;
  endfunction

  int n_live;

  // A command on DFI up to two cycles after an acceptance was granted before it.
  function automatic void idle_disqualify();
    while (idle_recent.size() > 0 && cyc - req[idle_recent[0]].accept_t > 2) void'(idle_recent.pop_front());
    foreach (idle_recent[i]) begin
      if (req[idle_recent[i]].idle_ok) begin
        req[idle_recent[i]].idle_ok = 0;
      end
    end
  endfunction

  // A write to URGENT_PORTS answered before the acceptance applies to the request, and one not yet answered may
  // or may not. The margin of a cycle covers the order in which the two sampling blocks see the same edge.
  function automatic void urgent_port_bit(int p, output bit may_set, output bit settled);
    bit can_be [2];
    can_be[0] = !reg_now[25][p];
    can_be[1] = reg_now[25][p];
    foreach (pend_idx[i]) begin
      if (pend_idx[i] != 25) continue;
      if (pend_resp[i] >= 0 && cyc > pend_resp[i] + 1) begin
        can_be[0] = !pend_val[i][p];
        can_be[1] = pend_val[i][p];
      end else begin
        can_be[pend_val[i][p]] = 1;
      end
    end
    may_set = can_be[1];
    settled = !(can_be[0] && can_be[1]);
  endfunction

  // A request accepted before the response of a write to URGENT_PORTS may take the old or the new bit, since its
  // queue entry is not seen. Requests that have issued nothing yet are unsettled wherever their bit changes.
  function automatic void urgent_ports_written(logic [31:0] old_value, logic [31:0] new_value);
    for (int p = 0; p < 8; p++) begin
      if (old_value[p] == new_value[p]) continue;
      foreach (live_of_port[p][i]) begin
        int k;
        k = live_of_port[p][i];
        if (req[k].done != 0) continue;
        if (req[k].port_settled) n_port_unsettled++;
        req[k].port_settled = 0;
        req[k].urgent_port = 1;
      end
    end
  endfunction

  function automatic void accept(int p, logic [63:0] w, bit alone);
    request_t q;
    q.port = p;
    q.col = int'(w[5:0]);
    q.bank = int'(w[9:6]);
    q.rank = w[10];
    q.row = int'(w[27:11]);
    q.write = w[28];
    q.id = w[40:29];
    q.bursts = burst_count(w[5:0], w[44:41]);
    q.clipped = (int'(w[5:0]) + int'(w[44:41]) > 63);
    q.cls = int'(w[46:45]);
    q.budget = int'(w[62:47]);
    q.precharge = w[63];
    q.done = 0;
    q.accept_t = cyc;
    q.first_t = -1;
    q.last_t = -1;
    q.cpl_t = -1;
    q.act_t = -1;
    q.auto_pre = 0;
    q.live = 1;
    q.idle_ok = alone && channel_idle_for(int'(w[10]), int'(w[9:6]));
    urgent_port_bit(p, q.urgent_port, q.port_settled);
    if (!q.port_settled) n_port_unsettled++;
    foreach (live_of_port[p][i]) begin
      if (req[live_of_port[p][i]].id == q.id)
        $display("NOTE cycle %0d: port %0d reuses ID 0x%h while a request with it is outstanding", cyc, p, q.id);
    end
    if (q.clipped) n_clip++;
    n_accepted++;
    req.push_back(q);
    last_bank_accept[16 * int'(w[10]) + int'(w[9:6])] = cyc;
    if (q.idle_ok) idle_recent.push_back(req.size() - 1);
    open_of_bank[16 * int'(w[10]) + int'(w[9:6])].push_back(req.size() - 1);
    live_of_port[p].push_back(req.size() - 1);
    n_live++;
  endfunction

  function automatic void drop_from_bank(int rb, int k);
    foreach (open_of_bank[rb][i]) begin
      if (open_of_bank[rb][i] == k) begin
        open_of_bank[rb].delete(i);
        return;
      end
    end
  endfunction

  function automatic void drop_from_port(int p, int k);
    foreach (live_of_port[p][i]) begin
      if (live_of_port[p][i] == k) begin
        live_of_port[p].delete(i);
        return;
      end
    end
  endfunction

  // A request is surely in the queue once it has issued a burst, or when more requests of its port are outstanding
  // than the port's FIFO and input stages can hold ahead of it.
  localparam int PORT_STAGES = 70;

  function automatic int queued_same_row(int k);
    for (int q = 0; q < 8; q++) begin
      int n;
      n = live_of_port[q].size();
      foreach (live_of_port[q][i]) begin
        int j;
        j = live_of_port[q][i];
        if (j != k && req[j].done < req[j].bursts && req[j].rank == req[k].rank && req[j].bank == req[k].bank &&
            req[j].row == req[k].row && (req[j].done > 0 || i < n - PORT_STAGES))
          return j;
      end
    end
    return -1;
  endfunction

  // Matches one column command on the issue bus to its request and checks order.
  function automatic void issue_cycle();
    int p;
    int rb;
    int k;
    if (!dp_issue_valid && !col_now) return;
    if (dp_issue_valid != col_now) begin
      fail($sformatf("dp_issue_valid %0d does not match the DFI command (column %0d)", dp_issue_valid, col_now));
      return;
    end
    n_issued_bursts++;
    if (dp_issue_write != col_write) fail("dp_issue_write differs from the DFI command");
    if (int'(dp_issue_rank) != col_rank) fail("dp_issue_rank differs from dfi_cs");
    if (int'(dp_issue_bank) != col_bank) fail("dp_issue_bank differs from the DFI command");
    if (int'(dp_issue_col) != col_col) fail("dp_issue_col differs from the DFI command");
    if (dp_issue_ap != col_ap) fail("dp_issue_ap differs from the DFI command");
    if (bk_open[col_rank][col_bank] || col_ap) begin
      if (bk_row[col_rank][col_bank] != int'(dp_issue_row))
        fail($sformatf("column to r%0d b%0d row 0x%h while row 0x%h is open", col_rank, col_bank, dp_issue_row, bk_row[col_rank][col_bank]));
    end

    p = int'(dp_issue_port);
    rb = 16 * int'(dp_issue_rank) + int'(dp_issue_bank);
    k = -1;
    foreach (live_of_port[p][i]) begin
      int j;
      j = live_of_port[p][i];
      if (k < 0 && req[j].id == dp_issue_id && req[j].done < req[j].bursts && req[j].rank == dp_issue_rank &&
          req[j].bank == int'(dp_issue_bank) && req[j].row == int'(dp_issue_row) && req[j].write == dp_issue_write &&
          req[j].col + req[j].done == int'(dp_issue_col))
        k = j;
    end
    if (k < 0) begin
      fail($sformatf("issue port %0d ID 0x%h r%0d b%0d row 0x%h col %0d %s matches no outstanding request burst",
                     p, dp_issue_id, dp_issue_rank, dp_issue_bank, dp_issue_row, dp_issue_col, dp_issue_write ? "WR" : "RD"));
      return;
    end

    // Same row: queue order and no interleaving. Across ports the queue order shows only once a request has
    // started, so an unstarted request of another port is not judged here.
    foreach (open_of_bank[rb][i]) begin
      int j;
      j = open_of_bank[rb][i];
      if (j != k && req[j].row == req[k].row && req[j].done < req[j].bursts) begin
        if (req[j].done > 0)
          fail($sformatf("port %0d ID 0x%h interleaves with port %0d ID 0x%h on one row", p, req[k].id, req[j].port, req[j].id));
        else if (req[j].port == p && req[j].accept_t < req[k].accept_t)
          fail($sformatf("port %0d ID 0x%h issued before the earlier same-row request ID 0x%h of its port", p, req[k].id, req[j].id));
      end
    end

    if (trace) $display("%0d ISSUE port %0d ID 0x%h col %0d burst %0d of %0d", cyc, p, req[k].id, dp_issue_col, req[k].done + 1, req[k].bursts);
    if (req[k].done == 0) req[k].first_t = cyc;
    req[k].done++;
    n_port_bursts[p]++;
    if (dp_issue_last != (req[k].done == req[k].bursts))
      fail($sformatf("dp_issue_last %0d on burst %0d of %0d (port %0d ID 0x%h)", dp_issue_last, req[k].done, req[k].bursts, p, req[k].id));
    if (dp_issue_ap) begin
      req[k].auto_pre = 1;
      if (!req[k].precharge) fail($sformatf("auto-precharge on a request without its precharge bit (port %0d ID 0x%h)", p, req[k].id));
      if (req[k].done != req[k].bursts) fail("auto-precharge before the last burst");
      if (trace) $display("%0d AP port %0d ID 0x%h, outstanding per port %0d %0d %0d %0d %0d %0d %0d %0d", cyc, p, req[k].id,
                          live_of_port[0].size(), live_of_port[1].size(), live_of_port[2].size(), live_of_port[3].size(),
                          live_of_port[4].size(), live_of_port[5].size(), live_of_port[6].size(), live_of_port[7].size());
      begin
        int j;
        j = queued_same_row(k);
        if (j >= 0)
          fail($sformatf("auto-precharge on port %0d ID 0x%h while port %0d ID 0x%h to the same row is in the queue",
                         p, req[k].id, req[j].port, req[j].id));
      end
    end else if (req[k].precharge && req[k].done == req[k].bursts) begin
      bit other;
      other = 0;
      foreach (open_of_bank[rb][i]) begin
        int j;
        j = open_of_bank[rb][i];
        if (j != k && req[j].row == req[k].row && req[j].done < req[j].bursts) other = 1;
      end
      if (!other) fail($sformatf("last burst of port %0d ID 0x%h without auto-precharge and no other request to its row", p, req[k].id));
    end
    if (req[k].done == req[k].bursts) begin
      req[k].last_t = cyc;
      wait_cpl[p].push_back(k);
      drop_from_bank(rb, k);
    end
  endfunction

  function automatic void completion_cycle();
    for (int p = 0; p < 8; p++) begin
      if (!cpl_valid[p]) continue;
      if (wait_cpl[p].size() == 0) begin
        fail($sformatf("completion on port %0d tag 0x%h with no fully issued request", p, cpl_tag[p]));
        continue;
      end
      if (req[wait_cpl[p][0]].id != cpl_tag[p]) begin
        fail($sformatf("completion on port %0d tag 0x%h, expected 0x%h (issue order)", p, cpl_tag[p], req[wait_cpl[p][0]].id));
      end
      begin
        int k;
        k = wait_cpl[p].pop_front();
        req[k].cpl_t = cyc;
        req[k].live = 0;
        if (cyc - req[k].accept_t > cpl_latency_max) cpl_latency_max = cyc - req[k].accept_t;
        drop_from_port(p, k);
        n_live--;
        n_completed++;
      end
    end
  endfunction

  // Ties each ACT to the earliest live request to its row, for the idle latency figure.
  function automatic void act_latency(int r, int b, int row_high);
    int rb;
    rb = 16 * r + b;
    foreach (open_of_bank[rb][i]) begin
      int j;
      j = open_of_bank[rb][i];
      if (req[j].act_t < 0 && req[j].done == 0 && (req[j].row & 32'h1FC00) == row_high) begin
        req[j].act_t = cyc;
        if (req[j].idle_ok) begin
          idle_measured++;
          if (cyc - req[j].accept_t > worst_idle_latency) worst_idle_latency = cyc - req[j].accept_t;
          if (cyc - req[j].accept_t > 10)
            fail($sformatf("idle-channel request port %0d ID 0x%h accepted at %0d has its ACT-1 after %0d cycles",
                           req[j].port, req[j].id, req[j].accept_t, cyc - req[j].accept_t));
        end
        return;
      end
    end
  endfunction

  function automatic void flush_core();
    foreach (req[i]) req[i].live = 0;
    for (int i = 0; i < 32; i++) open_of_bank[i].delete();
    for (int p = 0; p < 8; p++) begin
      wait_cpl[p].delete();
      live_of_port[p].delete();
    end
    n_live = 0;
  endfunction

  // REFRESH INTERVAL
  function automatic void refresh_cycle();
    bit ok;
    logic [31:0] ctrl;
    ctrl = reg_value(0);
    ref_limit_since[0] = ref_track ? ref_limit_since[0] : -NEVER;
    ref_limit_since[1] = ref_track ? ref_limit_since[1] : -NEVER;
    ok = ref_en_any && en_any && init_seen && !refresh_cfg_moving && ctrl[1] &&
         rst_low == 0 && !need_preab0 && !need_preab1 && !phy_active && !dfi_phyupd_ack && cyc - cfg_change_cyc > 2 * SETTLE;
    if (!ok) begin
      ref_track = 0;
      return;
    end
    for (int r = 0; r < 2; r++) begin
      real e;
      real range;
      e = real'(cyc) / real'(hi[P_REFI]) - real'(n_ref_rank[r]);
      if (!ref_track) begin
        ref_e_min[r] = e;
        ref_e_max[r] = e;
        ref_track_since = cyc;
      end
      if (e > ref_e_max[r]) ref_e_max[r] = e;
      if (e < ref_e_min[r]) ref_e_min[r] = e;
      // The debt has grown by more than E - E_min - 1 since it was at least minus the pull-in limit.
      if (ref_track && e - ref_e_min[r] >= real'(hi[P_POSTPONE] + hi[P_PULLIN] + 1)) begin
        if (ref_limit_since[r] == -NEVER) ref_limit_since[r] = cyc;
        n_limit_cycles++;
      end else begin
        ref_limit_since[r] = -NEVER;
      end
      range = ref_e_max[r] - ref_e_min[r];
      if (range > ref_worst_range) ref_worst_range = range;
      if (range >= real'(hi[P_POSTPONE] + 2 + hi[P_PULLIN])) begin
        fail($sformatf("refresh debt of rank %0d left its bounds: %0.2f tREFIpb between most and least owed, limit %0d",
                       r, range, hi[P_POSTPONE] + 2 + hi[P_PULLIN]));
        ref_e_min[r] = e;
        ref_e_max[r] = e;
      end
    end
    ref_track = 1;
  endfunction

  // PHY UPDATE
  function automatic void phyupd_cycle();
    if (dfi_phyupd_req && !phy_req_last) begin
      phy_active = 1;
      phy_req_t = cyc;
      phy_ack_seen = 0;
    end
    if (!dfi_phyupd_req && phy_req_last) phy_fall_t = cyc;
    if (phy_active && dfi_phyupd_req) begin
      longint due;
      due = (cmd_last_t > phy_req_t ? cmd_last_t : phy_req_t) + 4;
      if (dfi_phyupd_ack) phy_ack_seen = 1;
      else if (phy_ack_seen) fail("dfi_phyupd_ack dropped while dfi_phyupd_req is high");
      else if (cyc >= due) fail($sformatf("dfi_phyupd_ack not raised %0d cycles after the request", cyc - phy_req_t));
    end
    if (!dfi_phyupd_req && phy_active) begin
      if (cyc >= phy_fall_t + 1 && dfi_phyupd_ack) fail("dfi_phyupd_ack still high in the cycle after the request fell");
      if (!dfi_phyupd_ack) phy_active = 0;
    end
    if (!phy_active && dfi_phyupd_ack && !dfi_phyupd_req && cyc > phy_fall_t + 1) fail("dfi_phyupd_ack without a request");
    phy_req_last = dfi_phyupd_req;
  endfunction

  // CORE RESET
  function automatic void reset_cycle();
    rst_low = rst_n ? 0 : rst_low + 1;
    both_low = !rst_n && !cfg_rst_n;
    if (both_low) load_defaults();
    if ((rst_low >= 4 || (rst_low == 3 && reset_seen)) && req_ready != 8'd0) fail($sformatf("noc req_ready 0x%h during core reset", req_ready));
    if (rst_low == 4) begin
      flush_core();
      need_preab0 = 1;
      need_preab1 = 1;
      for (int r = 0; r < 2; r++) begin
        rk_ref_known[r] = 0;
        if (wck_started[r]) wck_grace[r] = 1;
        wck_need_cas[r] = 1;
        wck_col_due[r] = 0;
        wck_cas_run[r] = 0;
      end
    end
    if (rst_low >= 4) begin
      if (dp_issue_valid) fail("dp_issue_valid during core reset");
      if (cpl_valid != 8'd0) fail("completion during core reset");
    end
  endfunction

  // MAIN SAMPLE
  // URGENCY AND STALE-BANK BOUNDS
  // Both checks judge ACT-1 slots only, where the queue's candidate registers decide alone. A bank counts for
  // a check only while no request to it can reach the queue, because a write, a link or a promotion in the bank
  // restarts its rescan. Margins cover the four-cycle time base and the two edges from grant to DFI.
  localparam int URGENT_BOUND = 38;    // cycles from a passed deadline until no plain ACT may pass the entry
  localparam int STALE_BOUND  = 36;    // cycles from the grant that closes a bank until its ACT can be granted
  localparam int QUIET_BEFORE = 64;    // no request to the bank accepted this long before the window
  localparam int ACT_LAG      = 4;     // cycles from a bank's ACT turning legal by its own timing until it is on DFI

  longint bk_close_t  [2][16];      // last PRE or auto-precharge column on DFI
  longint act_legal_t [2][16];      // first cycle of the bank's current run of cycles with its ACT legal
  longint last_bank_accept [32];
  longint cfg_busy_t;
  longint urgent_longest;           // longest wait of a judged urgent request for its ACT after its deadline
  longint stale_longest;            // longest free-slot wait of a legal ACT after its bank closed
  longint urgent_watched;           // cycles in which an urgent request was judged
  longint stale_watched;            // free slots in which a closed bank was judged

  function automatic bit bounds_steady();
    if (pend_idx.size() != 0) cfg_busy_t = cyc;
    return cyc - cfg_busy_t > 64 && init_seen && en_any && rst_low == 0 && !need_preab0 && !need_preab1 &&
           cyc - recovery_done_t > 64 && !phy_active && !dfi_phyupd_ack && cyc - phy_fall_t > 16;
  endfunction

  // Requests of every port enter the queue one a cycle while it has room, so a request has surely been
  // written once twice as many cycles as there are requests ahead of it have passed, after its port stages.
  function automatic bit surely_queued(int k, int waiting);
    int settle;
    settle = IDLE_SETTLE + int'(reg_now[14][7:0]);
    if (reg_now[16 + req[k].port][31]) return 0;
    return waiting <= 44 && cyc - req[k].accept_t > settle + 2 * waiting;
  endfunction

  function automatic bit pair_may_hold(int r, int b);
    if (!ref_en_any) return 0;
    return !rk_ref_known[r] || (b % 8) == (rk_ref_pair[r] + 1) % 8;
  endfunction

  function automatic bit act_bank_ready(int r, int b);
    int pair;
    pair = b % 8;
    if (bk_open[r][b] || cyc < bk_ready_t[r][b]) return 0;
    if (cyc - bk_act_t[r][b] < bk_rc[r][b]) return 0;
    if (cyc - pr_ref_t[r][pair] < pr_rfc[r][pair]) return 0;
    for (int q = 0; q < 8; q++) if (q != pair && cyc - pr_ref_t[r][q] < pr_pbr2act[r][q]) return 0;
    return !pair_may_hold(r, b);
  endfunction

  function automatic bit act_rank_ready(int r);
    if (cyc - rk_act_t[r] < rk_rrd[r]) return 0;
    return cyc - rk_faw_t[r][rk_faw_at[r]] > rk_faw[r][rk_faw_at[r]];
  endfunction

  // Requests of the ports set in URGENT_PORTS turn urgent when their budget has passed. A request whose bit is not
  // settled counts as one that may turn urgent.
  function automatic longint deadline_of(int k);
    if (!req[k].urgent_port) return -NEVER;
    return req[k].accept_t + longint'(req[k].budget) + 8;
  endfunction

  // An urgent bit or an aged bit that rises in the bank asks for one more rescan of it.
  function automatic bit promotion_near(int rb, longint from_t);
    foreach (open_of_bank[rb][i]) begin
      int k;
      longint due;
      k = open_of_bank[rb][i];
      due = deadline_of(k);
      if (due != -NEVER && due - 16 <= cyc && due + 16 >= from_t) return 1;
      due = req[k].accept_t + 16 * longint'(reg_now[24][8 * req[k].cls +: 8]);
      if (due - 40 <= cyc && due + 40 >= from_t) return 1;
    end
    return 0;
  endfunction

  // Other entries whose urgent or aged bit rises from shortly before the deadline on are promoted one a cycle, and
  // each may go first.
  function automatic int promotions_between(int k, longint from_t);
    int n;
    n = 0;
    for (int p = 0; p < 8; p++) begin
      foreach (live_of_port[p][i]) begin
        int j;
        longint due;
        j = live_of_port[p][i];
        if (j == k || req[j].done >= req[j].bursts) continue;
        due = deadline_of(j);
        if (due != -NEVER && due + 16 >= from_t && due - 16 <= cyc) n++;
        due = req[j].accept_t + 16 * longint'(reg_now[24][8 * req[j].cls +: 8]);
        if (due + 40 >= from_t && due - 40 <= cyc) n++;
      end
    end
    return n;
  endfunction

  function automatic int unfinished();
    int n;
    n = 0;
    for (int p = 0; p < 8; p++) foreach (live_of_port[p][i]) if (req[live_of_port[p][i]].done < req[live_of_port[p][i]].bursts) n++;
    return n;
  endfunction

  // The request that an ACT on DFI serves, as act_latency ties it.
  function automatic int act_owner(int r, int b, int row_high);
    foreach (open_of_bank[16 * r + b][i]) begin
      int j;
      j = open_of_bank[16 * r + b][i];
      if (req[j].done == 0 && (req[j].row & 32'h1FC00) == row_high) return j;
    end
    return -1;
  endfunction

  function automatic void urgent_in_port(int k, int act_rank, int act_bank, int owner, inout int waiting);
    int rb;
    bit quiet;
    longint due;
    if (req[k].done != 0 || req[k].rank != act_rank[0] || req[k].bank == act_bank || !req[k].port_settled) return;
    due = deadline_of(k);
    if (due == -NEVER || cyc <= due) return;
    rb = 16 * act_rank + req[k].bank;
    quiet = 1;
    foreach (open_of_bank[rb][i]) if (open_of_bank[rb][i] != k && req[open_of_bank[rb][i]].accept_t > due - QUIET_BEFORE) quiet = 0;
    if (!quiet || !act_bank_ready(act_rank, req[k].bank)) return;
    if (waiting < 0) waiting = unfinished();
    if (!surely_queued(k, waiting)) return;
    urgent_watched++;
    if (cyc - due > urgent_longest) urgent_longest = cyc - due;
    if (cyc - due > URGENT_BOUND + promotions_between(k, due - 40))
      fail($sformatf("urgent port %0d ID 0x%h, deadline passed %0d cycles ago, passed over by ACT r%0d b%0d for port %0d ID 0x%h",
                     req[k].port, req[k].id, cyc - due, act_rank, act_bank, req[owner].port, req[owner].id));
  endfunction

  function automatic void bounds_cycle();
    int waiting;
    bit act_now;
    int act_rank;
    int act_bank;
    int owner;
    if (dfi_cs != 2'b00 && dfi_address[2:0] == 3'b111) begin
      act_now = 1;
      act_rank = dfi_cs[1] ? 1 : 0;
      act_bank = int'(dfi_address[10:7]);
      owner = act_owner(act_rank, act_bank, int'({dfi_address[6:3], dfi_address[13:11]}) << 10);
    end else begin
      act_now = 0;
    end
    // A bank whose ACT turns legal late, as after tRFCpb of its pair, gets the tracker's readiness, the grant and
    // the two edges to DFI after that before the stale bound judges it.
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 16; b++) begin
        if (!act_bank_ready(r, b)) act_legal_t[r][b] = -NEVER;
        else if (act_legal_t[r][b] == -NEVER) act_legal_t[r][b] = cyc;
      end
    end
    if (!bounds_steady()) return;
    waiting = -1;

    // An urgent request whose bank could take its ACT is passed over by the ACT of a request that is not urgent.
    if (act_now && owner >= 0 && !(deadline_of(owner) != -NEVER && deadline_of(owner) - 16 <= cyc)) begin
      for (int p = 0; p < 8; p++) foreach (live_of_port[p][n]) urgent_in_port(live_of_port[p][n], act_rank, act_bank, owner, waiting);
    end

    // A closed bank with a queued request leaves a free command slot unused although its ACT is legal.
    if (dfi_cs != 2'b00) return;
    for (int r = 0; r < 2; r++) begin
      if (!act_rank_ready(r)) continue;
      for (int b = 0; b < 16; b++) begin
        int rb;
        rb = 16 * r + b;
        if (open_of_bank[rb].size() == 0 || !act_bank_ready(r, b)) continue;
        if (last_bank_accept[rb] > bk_close_t[r][b] - QUIET_BEFORE || promotion_near(rb, bk_close_t[r][b] - 40)) continue;
        foreach (open_of_bank[rb][i]) begin
          int k;
          k = open_of_bank[rb][i];
          if (req[k].done != 0) continue;
          if (waiting < 0) waiting = unfinished();
          if (!surely_queued(k, waiting)) continue;
          stale_watched++;
          if (cyc - bk_close_t[r][b] > stale_longest) stale_longest = cyc - bk_close_t[r][b];
          if (cyc - bk_close_t[r][b] > STALE_BOUND && cyc - act_legal_t[r][b] >= ACT_LAG)
            fail($sformatf("ACT of port %0d ID 0x%h to r%0d b%0d legal in a free slot %0d cycles after the bank closed",
                           req[k].port, req[k].id, r, b, cyc - bk_close_t[r][b]));
          break;
        end
      end
    end
  endfunction

  initial begin
    cyc = 0;
    trace = $test$plusargs("trace");
    errors = 0;
    first_error_cyc = -1;
    wr_slot = -1;
    aw_seen = 0;
    w_seen = 0;
    cfg_low = 0;
    rst_low = 0;
    both_low = 0;
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 16; b++) begin
        bk_open[r][b] = 0;
        bk_row[r][b] = 0;
        bk_act_t[r][b] = NEVER;
        bk_rcd[r][b] = 0;
        bk_ras[r][b] = 0;
        bk_rc[r][b] = 0;
        bk_ready_t[r][b] = NEVER;
        bk_pre_t[r][b] = NEVER;
        bk_close_t[r][b] = NEVER;
        act_legal_t[r][b] = -NEVER;
        bk_rd_t[r][b] = NEVER;
        bk_rtp[r][b] = 0;
        bk_wr_t[r][b] = NEVER;
        bk_wr[r][b] = 0;
      end
      for (int g = 0; g < 4; g++) begin
        rk_faw_t[r][g] = NEVER;
        rk_faw[r][g] = 0;
        rk_col_t[r][g] = NEVER;
        rk_ccdl[r][g] = 0;
        rk_ccds[r][g] = 0;
        rk_wrc_t[r][g] = NEVER;
        rk_wtrl[r][g] = 0;
        rk_wtrs[r][g] = 0;
      end
      for (int q = 0; q < 8; q++) begin
        pr_ref_t[r][q] = NEVER;
        pr_rfc[r][q] = 0;
        pr_pbr2act[r][q] = 0;
      end
      rk_faw_at[r] = 0;
      rk_act_t[r] = NEVER;
      rk_rrd[r] = 0;
      rk_anycol_t[r] = NEVER;
      rk_rtrs[r] = 0;
      rk_ref_t[r] = NEVER;
      rk_pbr2pbr[r] = 0;
      rk_ref_pair[r] = 0;
      rk_ref_known[r] = 0;
      wck_started[r] = 0;
      wck_need_cas[r] = 0;
      wck_grace[r] = 0;
      wck_cas_t[r] = NEVER;
      wck_sync[r] = 0;
      wck_last_t[r] = NEVER;
      wck_idle_lo[r] = 0;
      wck_idle_hi[r] = 0;
      wck_col_due[r] = 0;
      wck_cas_run[r] = 0;
      n_ref_rank[r] = 0;
      ref_e_min[r] = 0.0;
      ref_e_max[r] = 0.0;
    end
    ch_rd_t = NEVER;
    ch_rtw = 0;
    act1_pending = 0;
    act1_rank = 0;
    act1_bank = 0;
    act1_row_high = 0;
    n_rd = 0;
    n_wr = 0;
    n_act = 0;
    n_ref = 0;
    n_pre = 0;
    n_preab = 0;
    n_cas = 0;
    n_redundant_pre = 0;
    n_clip = 0;
    n_accepted = 0;
    n_completed = 0;
    n_issued_bursts = 0;
    cmd_last_t = NEVER;
    init_seen_t = NEVER;
    en_seen_t = NEVER;
    ref_en_seen_t = NEVER;
    init_seen = 0;
    need_preab0 = 0;
    need_preab1 = 0;
    recovery_done_t = NEVER;
    reset_seen = 0;
    phy_active = 0;
    phy_req_t = NEVER;
    phy_ack_seen = 0;
    phy_fall_t = NEVER;
    phy_req_last = 0;
    ref_track = 0;
    ref_worst_range = 0.0;
    ref_limit_since[0] = -NEVER;
    ref_limit_since[1] = -NEVER;
    n_limit_cycles = 0;
    for (int r = 0; r < 2; r++) begin
      ref_first_due[r] = 0;
      for (int q = 0; q < 8; q++) pair_touched[r][q] = 0;
    end
    worst_idle_latency = 0;
    idle_measured = 0;
    cpl_latency_max = 0;
    n_live = 0;
    idle_global = 0;
    col_now = 0;
    col_write = 0;
    col_ap = 0;
    col_rank = 0;
    col_bank = 0;
    col_col = 0;
    cfg_change_cyc = 0;
    refresh_sig = 0;
    n_act2_in_reset = 0;
    n_wr_ap = 0;
    min_rd_pre = 1000000;
    min_wr_pre = 1000000;
    max_act_pre = 0;
    max_pair_gap = 0.0;
    ref_track_since = 0;
    for (int p = 0; p < 8; p++) n_port_bursts[p] = 0;
    for (int i = 0; i < 32; i++) last_bank_accept[i] = NEVER;
    cfg_busy_t = 0;
    urgent_longest = 0;
    stale_longest = 0;
    urgent_watched = 0;
    stale_watched = 0;
    n_port_unsettled = 0;
    wck_cas_run_max = 0;
    load_defaults();
  end

  always @(sample_point) begin
    cyc++;
    retire_writes();
    reset_cycle();
    if (rst_low >= 4) reset_seen = 1;

    // At power-up the synchronized reset takes hold at the third edge. From then on, before the judging starts,
    // a known chip select is a command that the block sent from its power-up state.
    if (!reset_seen && rst_low >= 3 && (dfi_cs === 2'b01 || dfi_cs === 2'b10))
      fail($sformatf("command on DFI at power-up (dfi_cs %b, dfi_address 0x%h)", dfi_cs, dfi_address));
    if (dfi_init_complete) begin
      if (!init_seen) init_seen_t = cyc;
      init_seen = 1;
    end else begin
      init_seen = 0;
    end
    if (en_any) en_seen_t = cyc;
    if (ref_en_any) ref_en_seen_t = cyc;
    if (reset_seen) begin
      if ($isunknown({req_ready, cpl_valid, dp_issue_valid, dfi_cs, dfi_wck_en, dfi_init_start, dfi_phyupd_ack}))
        fail("control output unknown after reset");
      if (cfg_rst_n && cfg_low == 0 && $isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
        fail("AXI4-Lite control output unknown after configuration reset");
      dfi_cycle();
      if (dfi_cs != 2'b00 && dfi_address[2:0] == 3'b111)
        act_latency(dfi_cs[1] ? 1 : 0, int'(dfi_address[10:7]), int'({dfi_address[6:3], dfi_address[13:11]}) << 10);
      bounds_cycle();
      wck_cycle();
      issue_cycle();
      completion_cycle();
      phyupd_cycle();
      refresh_cycle();
    end
    idle_global = channel_idle_global();
    if (rst_low < 3 && reset_seen) begin
      int n;
      n = 0;
      for (int p = 0; p < 8; p++) if (req_valid[p] && req_ready[p]) n++;
      for (int p = 0; p < 8; p++) if (req_valid[p] && req_ready[p]) accept(p, req_data[p], n == 1);
    end
  end

endmodule
