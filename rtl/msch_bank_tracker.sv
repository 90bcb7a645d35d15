// Bank, rank and bus timing state of the channel, with registered readiness for the select.
module msch_bank_tracker
  import msch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  config_t               cfg,

  // grants made in this cycle, per bank {rank, bank}
  input  logic [31:0]           grant_act,
  input  logic [31:0]           grant_pre,
  input  logic [1:0]            grant_ref,
  input  logic [1:0]            grant_preab,
  input  logic [1:0]            grant_cas,
  input  logic                  grant_col,         // any column, decided ahead of its bank
  input  logic [31:0]           grant_bank,        // bank of the traffic or precharge grant of this cycle

  // grant register, the grant of the last cycle
  input  logic                  g_valid,
  input  logic                  g_act,
  input  logic                  g_pre,
  input  logic                  g_rd,
  input  logic                  g_wr,
  input  logic                  g_ref,
  input  logic                  g_preab,
  input  logic                  g_rank,
  input  logic [3:0]            g_bank,

  // refresh state per rank
  input  logic [1:0]            ref_at_limit,
  input  logic [1:0]            ref_limit_after,   // still at the limit after the pending REFpb
  input  logic [1:0][2:0]       ref_pair,

  // auto-precharge, resolved one cycle after its column grant
  input  logic                  ap_valid,
  input  logic                  ap_write,
  input  logic [4:0]            ap_bank,

  // open row of an ACT, from the payload read
  input  logic                  row_load,
  input  logic [4:0]            row_bank,
  input  logic [ROW_BITS-1:0]   row_value,

  // readiness for a grant at the next edge
  output logic [31:0]           act_ready,
  output logic [31:0]           pre_ready,
  output logic [31:0]           rd_ready,
  output logic [31:0]           wr_ready,
  output logic [31:0]           idle_ok,           // closed and precharged, for REFpb
  output logic [31:0]           bank_open,
  output logic [31:0]           block,             // pair of a refresh at its limit
  output logic [1:0]            ref_spacing_ok,
  output logic [1:0]            preab_ready,
  output logic [1:0]            wck_stopped,
  output logic [1:0]            wck_running,
  output logic [31:0][ROW_BITS-1:0] open_row
);

  // COUNTER HELPERS
  function automatic logic [8:0] dec9(input logic [8:0] count);
    dec9 = (count == 9'd0) ? 9'd0 : count - 9'd1;
  endfunction

  function automatic logic [8:0] max9(input logic [8:0] a, input logic [8:0] b);
    max9 = (a > b) ? a : b;
  endfunction

  // A counter loaded with T at a grant edge allows the next command T edges later. Without a load in the
  // current cycle, the command is legal at the next edge when the counter is at most 2.
  function automatic logic passed(input logic [8:0] count);
    passed = (count <= 9'd2);
  endfunction

  function automatic logic long(input logic [8:0] load);
    long = (load > 9'd1);
  endfunction

  function automatic logic [8:0] less1(input logic [8:0] value);
    less1 = (value == 9'd0) ? 9'd0 : value - 9'd1;
  endfunction

  // TIMING VALUES
  logic [8:0] t_rcd;
  logic [8:0] t_rppb;
  logic [8:0] t_ras;
  logic [8:0] t_rc;
  logic [8:0] t_rrd;
  logic [8:0] t_faw;
  logic [8:0] t_ccd_s;
  logic [8:0] t_ccd_l;
  logic [8:0] t_wtr_s;
  logic [8:0] t_wtr_l;
  logic [8:0] t_rtw;
  logic [8:0] t_wr;
  logic [8:0] t_rtp;
  logic [8:0] t_pbr2act;
  logic [8:0] t_pbr2pbr;
  logic [8:0] t_rpab;
  logic [8:0] t_rfcpb;
  logic [8:0] t_wcksync;
  logic [8:0] t_wckidle;
  logic [8:0] t_rtrs;
  logic [8:0] t_ap_rd;
  logic [8:0] t_ap_wr;
  logic [9:0] ap_rd_sum;
  logic [9:0] ap_wr_sum;

  assign t_rcd     = {1'b0, cfg.t_rcd};
  assign t_rppb    = {1'b0, cfg.t_rppb};
  assign t_ras     = {1'b0, cfg.t_ras};
  assign t_rc      = {1'b0, cfg.t_rc};
  assign t_rrd     = {1'b0, cfg.t_rrd};
  assign t_faw     = {1'b0, cfg.t_faw} + 9'd1;
  assign t_ccd_s   = {1'b0, cfg.t_ccd_s};
  assign t_ccd_l   = {1'b0, cfg.t_ccd_l};
  assign t_wtr_s   = {1'b0, cfg.t_wtr_s};
  assign t_wtr_l   = {1'b0, cfg.t_wtr_l};
  assign t_rtw     = {1'b0, cfg.t_rtw};
  assign t_wr      = {1'b0, cfg.t_wr};
  assign t_rtp     = {1'b0, cfg.t_rtp};
  assign t_pbr2act = {1'b0, cfg.t_pbr2act};
  assign t_pbr2pbr = {1'b0, cfg.t_pbr2pbr};
  assign t_rpab    = {1'b0, cfg.t_rpab};
  assign t_rfcpb   = cfg.t_rfcpb;
  assign t_wcksync = {1'b0, cfg.t_wcksync};
  assign t_wckidle = {1'b0, cfg.t_wckidle};
  assign t_rtrs    = {1'b0, cfg.t_rtrs};

  // The auto-precharge load comes one edge after the column grant, so it is one short.
  assign ap_rd_sum = {2'b0, cfg.t_rtp} + {2'b0, cfg.t_rppb};
  assign ap_wr_sum = {2'b0, cfg.t_wr} + {2'b0, cfg.t_rppb};
  assign t_ap_rd   = less1(ap_rd_sum[8:0]);
  assign t_ap_wr   = less1(ap_wr_sum[8:0]);

  // AUTO-PRECHARGE DECODE
  logic [31:0] ap_hit;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      ap_hit[b] = ap_valid && (ap_bank == 5'(b));
    end
  end

  // GRANTS OF THE LAST CYCLE
  // Counters load one edge after the grant, from the grant register and with one cycle taken off, so that
  // only the readiness flops see the grant of the current cycle.
  logic [31:0]     late_act;
  logic [31:0]     late_pre;
  logic [31:0]     late_rd;
  logic [31:0]     late_wr;
  logic [31:0]     late_ref;
  logic [1:0]      late_preab;
  logic [1:0]      late_act_rank;
  logic [1:0]      late_ref_rank;
  logic [1:0]      late_col_rank;
  logic [1:0]      late_wr_rank;
  logic [1:0][3:0] late_col_group;
  logic [1:0][3:0] late_wr_group;
  logic            late_rd_any;
  logic [31:0]     ref_in_pair;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      ref_in_pair[b] = grant_ref[b/16] && (ref_pair[b/16] == 3'(b % 8));
      late_act[b]    = g_valid & g_act & ({g_rank, g_bank} == 5'(b));
      late_pre[b]    = g_valid & g_pre & ({g_rank, g_bank} == 5'(b));
      late_rd[b]     = g_valid & g_rd & ({g_rank, g_bank} == 5'(b));
      late_wr[b]     = g_valid & g_wr & ({g_rank, g_bank} == 5'(b));
      late_ref[b]    = g_valid & g_ref & (g_rank == 1'(b / 16)) & (g_bank[2:0] == 3'(b % 8));
    end
    for (int r = 0; r < 2; r++) begin
      late_preab[r]    = g_valid & g_preab & (g_rank == 1'(r));
      late_act_rank[r] = g_valid & g_act & (g_rank == 1'(r));
      late_ref_rank[r] = g_valid & g_ref & (g_rank == 1'(r));
      late_col_rank[r] = g_valid & (g_rd | g_wr) & (g_rank == 1'(r));
      late_wr_rank[r]  = g_valid & g_wr & (g_rank == 1'(r));
      for (int g = 0; g < 4; g++) begin
        late_col_group[r][g] = late_col_rank[r] & (g_bank[3:2] == 2'(g));
        late_wr_group[r][g]  = late_wr_rank[r] & (g_bank[3:2] == 2'(g));
      end
    end
    late_rd_any = g_valid & g_rd;
  end

  // LATE LOAD VALUES
  // Load values and their compares are registered from the configuration, which takes effect only a few
  // cycles after a register write, so none of this arithmetic sits in front of a counter.

  logic [8:0] l_rcd;
  logic [8:0] l_rppb;
  logic [8:0] l_ras;
  logic [8:0] l_rc;
  logic [8:0] l_rrd;
  logic [8:0] l_faw;
  logic [8:0] l_ccd_s;
  logic [8:0] l_ccd_l;
  logic [8:0] l_wtr_s;
  logic [8:0] l_wtr_l;
  logic [8:0] l_rtw;
  logic [8:0] l_wr;
  logic [8:0] l_rtp;
  logic [8:0] l_pbr2act;
  logic [8:0] l_pbr2pbr;
  logic [8:0] l_rpab;
  logic [8:0] l_rfcpb;
  logic [8:0] l_rtrs;
  logic [8:0] l_ap_rd;
  logic [8:0] l_ap_wr;
  logic [8:0] l_wcksync;
  logic [8:0] l_wckidle;
  logic [8:0] l_wckidle_late;

  always_ff @(posedge clk) begin
    l_rcd     <= less1(t_rcd);
    l_rppb    <= less1(t_rppb);
    l_ras     <= less1(t_ras);
    l_rc      <= less1(t_rc);
    l_rrd     <= less1(t_rrd);
    l_faw     <= less1(t_faw);
    l_ccd_s   <= less1(t_ccd_s);
    l_ccd_l   <= less1(t_ccd_l);
    l_wtr_s   <= less1(t_wtr_s);
    l_wtr_l   <= less1(t_wtr_l);
    l_rtw     <= less1(t_rtw);
    l_wr      <= less1(t_wr);
    l_rtp     <= less1(t_rtp);
    l_pbr2act <= less1(t_pbr2act);
    l_pbr2pbr <= less1(t_pbr2pbr);
    l_rpab    <= less1(t_rpab);
    l_rfcpb   <= less1(t_rfcpb);
    l_rtrs    <= less1(t_rtrs);
    l_ap_rd   <= t_ap_rd;
    l_ap_wr   <= t_ap_wr;
    l_wcksync      <= t_wcksync;
    l_wckidle      <= t_wckidle;
    l_wckidle_late <= less1(t_wckidle);
  end

  // A load value of two or more bars the next edge, and a late value of two or more the edge after.
  logic long_rcd;
  logic long_pbr2act;
  logic long_rpab;
  logic long_rfcpb;
  logic long_wcksync;
  logic long_wckidle;
  logic late_long_rcd;
  logic late_long_rppb;
  logic late_long_ras;
  logic late_long_rc;
  logic late_long_rrd;
  logic late_long_ccd_s;
  logic late_long_ccd_l;
  logic late_long_wtr_s;
  logic late_long_wtr_l;
  logic late_long_rtw;
  logic late_long_wr;
  logic late_long_rtp;
  logic late_long_pbr2act;
  logic late_long_pbr2pbr;
  logic late_long_rpab;
  logic late_long_rfcpb;
  logic late_long_rtrs;
  logic late_long_ap_rd;
  logic late_long_ap_wr;
  logic late_long_wckidle;

  always_ff @(posedge clk) begin
    long_rcd          <= long(t_rcd);
    long_pbr2act      <= long(t_pbr2act);
    long_rpab         <= long(t_rpab);
    long_rfcpb        <= long(t_rfcpb);
    long_wcksync      <= long(t_wcksync);
    long_wckidle      <= long(t_wckidle);
    late_long_rcd     <= long(less1(t_rcd));
    late_long_rppb    <= long(less1(t_rppb));
    late_long_ras     <= long(less1(t_ras));
    late_long_rc      <= long(less1(t_rc));
    late_long_rrd     <= long(less1(t_rrd));
    late_long_ccd_s   <= long(less1(t_ccd_s));
    late_long_ccd_l   <= long(less1(t_ccd_l));
    late_long_wtr_s   <= long(less1(t_wtr_s));
    late_long_wtr_l   <= long(less1(t_wtr_l));
    late_long_rtw     <= long(less1(t_rtw));
    late_long_wr      <= long(less1(t_wr));
    late_long_rtp     <= long(less1(t_rtp));
    late_long_pbr2act <= long(less1(t_pbr2act));
    late_long_pbr2pbr <= long(less1(t_pbr2pbr));
    late_long_rpab    <= long(less1(t_rpab));
    late_long_rfcpb   <= long(less1(t_rfcpb));
    late_long_rtrs    <= long(less1(t_rtrs));
    late_long_ap_rd   <= long(t_ap_rd);
    late_long_ap_wr   <= long(t_ap_wr);
    late_long_wckidle <= long(less1(t_wckidle));
  end

  // BANK STATE
  logic [31:0][8:0] act_wait;
  logic [31:0][7:0] pre_wait;
  logic [31:0][7:0] col_wait;
  logic [31:0][8:0] act_wait_next;
  logic [31:0][7:0] pre_wait_next;
  logic [31:0][7:0] col_wait_next;
  logic [31:0]      open_next;
  logic [31:0]      stay_open;
  logic [31:0]      act_ok_next;
  logic [31:0]      pre_ok_next;
  logic [31:0]      col_ok_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      // An ACT, a REFpb and a PREab find the bank closed and precharged, so they load without a compare.
      act_wait_next[b] = dec9(act_wait[b]);
      if (late_act[b]) begin
        act_wait_next[b] = l_rc;
      end else if (late_ref[b]) begin
        act_wait_next[b] = l_rfcpb;
      end else if (late_preab[b/16]) begin
        act_wait_next[b] = l_rpab;
      end else if (late_pre[b]) begin
        act_wait_next[b] = max9(dec9(act_wait[b]), l_rppb);
      end else if (ap_hit[b]) begin
        act_wait_next[b] = max9(dec9(act_wait[b]), ap_write ? l_ap_wr : l_ap_rd);
      end
      // The ACT has no term here, because the cycle after it is the ACT-2 slot.
      act_ok_next[b] = passed(act_wait[b])
                     & ~(ref_in_pair[b] & long_rfcpb)
                     & ~(grant_preab[b/16] & long_rpab)
                     & ~(late_act[b] & late_long_rc)
                     & ~(late_ref[b] & late_long_rfcpb)
                     & ~(late_preab[b/16] & late_long_rpab)
                     & ~(late_pre[b] & late_long_rppb)
                     & ~(ap_hit[b] & (ap_write ? late_long_ap_wr : late_long_ap_rd));

      pre_wait_next[b] = 8'(dec9({1'b0, pre_wait[b]}));
      if (late_act[b]) begin
        pre_wait_next[b] = 8'(l_ras);
      end else if (late_rd[b]) begin
        pre_wait_next[b] = 8'(max9(dec9({1'b0, pre_wait[b]}), l_rtp));
      end else if (late_wr[b]) begin
        pre_wait_next[b] = 8'(max9(dec9({1'b0, pre_wait[b]}), l_wr));
      end
      pre_ok_next[b] = passed({1'b0, pre_wait[b]})
                     & ~(late_act[b] & late_long_ras)
                     & ~(late_rd[b] & late_long_rtp)
                     & ~(late_wr[b] & late_long_wr);

      col_wait_next[b] = late_act[b] ? 8'(l_rcd) : 8'(dec9({1'b0, col_wait[b]}));
      col_ok_next[b]   = passed({1'b0, col_wait[b]})
                       & ~(grant_act[b] & long_rcd)
                       & ~(late_act[b] & late_long_rcd);

      open_next[b] = (bank_open[b] & ~grant_pre[b] & ~grant_preab[b/16] & ~ap_hit[b]) | grant_act[b];
      // A bank takes no command in the cycle after its own.
      stay_open[b] = bank_open[b] & ~grant_preab[b/16] & ~ap_hit[b] & ~grant_bank[b];
    end
  end

  // RANK STATE
  // No column is legal in the cycle after a column, since tCCD_S, tCCD_L and tRTRS are all two or more, so
  // the column of this cycle bars the next one as a whole and the counters take over one edge later.
  logic [1:0][8:0]      rank_act_wait;
  logic [1:0][8:0]      rank_act_wait_next;
  logic [1:0]           rank_act_ok_next;
  logic [1:0][3:0][8:0] faw_slot;
  logic [1:0][3:0][8:0] faw_slot_next;
  logic [1:0][1:0]      faw_pointer;
  logic [1:0][1:0]      faw_pointer_next;
  logic [1:0]           faw_ok_next;
  logic [1:0][8:0]      ref_wait;
  logic [1:0][8:0]      ref_wait_next;
  logic [1:0]           ref_ok_next;
  logic [1:0][3:0][7:0] ccd_wait;
  logic [1:0][3:0][7:0] ccd_wait_next;
  logic [1:0][3:0]      ccd_ok_next;
  logic [1:0][3:0][7:0] wtr_wait;
  logic [1:0][3:0][7:0] wtr_wait_next;
  logic [1:0][3:0]      wtr_ok_next;
  logic [7:0]           rtw_wait;
  logic [7:0]           rtw_wait_next;
  logic                 rtw_ok_next;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rank_act_wait_next[r] = dec9(rank_act_wait[r]);
      if (late_act_rank[r]) begin
        rank_act_wait_next[r] = max9(rank_act_wait_next[r], l_rrd);
      end
      if (late_ref_rank[r]) begin
        rank_act_wait_next[r] = max9(rank_act_wait_next[r], l_pbr2act);
      end
      rank_act_ok_next[r] = passed(rank_act_wait[r])
                          & ~(grant_ref[r] & long_pbr2act)
                          & ~(late_act_rank[r] & late_long_rrd)
                          & ~(late_ref_rank[r] & late_long_pbr2act);

      // The slot under the pointer holds the oldest of the last four ACTs. It is written one edge late, so
      // the ACT of the current cycle is checked against the slot after it.
      for (int s = 0; s < 4; s++) begin
        faw_slot_next[r][s] = dec9(faw_slot[r][s]);
        if (late_act_rank[r] && (faw_pointer[r] == 2'(s))) begin
          faw_slot_next[r][s] = l_faw;
        end
      end
      faw_pointer_next[r] = faw_pointer[r] + 2'(late_act_rank[r]);
      faw_ok_next[r] = (faw_slot_next[r][faw_pointer_next[r]] <= 9'd1);

      ref_wait_next[r] = late_ref_rank[r] ? l_pbr2pbr : dec9(ref_wait[r]);
      ref_ok_next[r]   = passed(ref_wait[r]) & ~grant_ref[r] & ~(late_ref_rank[r] & late_long_pbr2pbr);

      for (int g = 0; g < 4; g++) begin
        ccd_wait_next[r][g] = 8'(dec9({1'b0, ccd_wait[r][g]}));
        if (late_col_group[r][g]) begin
          ccd_wait_next[r][g] = 8'(max9({1'b0, ccd_wait_next[r][g]}, l_ccd_l));
        end else if (late_col_rank[r]) begin
          ccd_wait_next[r][g] = 8'(max9({1'b0, ccd_wait_next[r][g]}, l_ccd_s));
        end else if (late_col_rank[1-r]) begin
          ccd_wait_next[r][g] = 8'(max9({1'b0, ccd_wait_next[r][g]}, l_rtrs));
        end
        ccd_ok_next[r][g] = passed({1'b0, ccd_wait[r][g]})
                          & ~(late_col_group[r][g] & late_long_ccd_l)
                          & ~(late_col_rank[r] & ~late_col_group[r][g] & late_long_ccd_s)
                          & ~(late_col_rank[1-r] & late_long_rtrs);

        wtr_wait_next[r][g] = 8'(dec9({1'b0, wtr_wait[r][g]}));
        if (late_wr_group[r][g]) begin
          wtr_wait_next[r][g] = 8'(max9({1'b0, wtr_wait_next[r][g]}, l_wtr_l));
        end else if (late_wr_rank[r]) begin
          wtr_wait_next[r][g] = 8'(max9({1'b0, wtr_wait_next[r][g]}, l_wtr_s));
        end
        wtr_ok_next[r][g] = passed({1'b0, wtr_wait[r][g]})
                          & ~(late_wr_group[r][g] & late_long_wtr_l)
                          & ~(late_wr_rank[r] & ~late_wr_group[r][g] & late_long_wtr_s);
      end
    end

    rtw_wait_next = late_rd_any ? 8'(max9(dec9({1'b0, rtw_wait}), l_rtw)) : 8'(dec9({1'b0, rtw_wait}));
    rtw_ok_next   = passed({1'b0, rtw_wait}) & ~(late_rd_any & late_long_rtw);
  end

  // WCK STATE
  // WCK keeps running from a CAS until the first column to its rank, whatever tWCKIDLE is, so the column
  // that the CAS was granted for always finds it.
  logic [1:0]      wck_run;
  logic [1:0]      col_pending;
  logic [1:0]      col_pending_next;
  logic [1:0][8:0] sync_wait;
  logic [1:0][8:0] idle_wait;
  logic [1:0]      wck_run_next;
  logic [1:0][8:0] sync_wait_next;
  logic [1:0][8:0] idle_wait_next;
  logic [1:0]      wck_ok_next;

  // A column reloads the idle count one edge late, like the other counters. It cannot stop WCK at that
  // edge, because it was only legal with a column pending or more than two cycles of idle time left.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      col_pending_next[r] = grant_cas[r] | (col_pending[r] & ~late_col_rank[r]);
      sync_wait_next[r]   = grant_cas[r] ? l_wcksync : dec9(sync_wait[r]);
      idle_wait_next[r]   = grant_cas[r] ? l_wckidle : (late_col_rank[r] ? l_wckidle_late : dec9(idle_wait[r]));
      wck_run_next[r]     = grant_cas[r]
                          | (wck_run[r] & (late_col_rank[r] ? long_wckidle : ((idle_wait[r] > 9'd1) | col_pending[r])));
      wck_ok_next[r]      = (grant_cas[r] | (wck_run[r] & (late_col_rank[r] ? late_long_wckidle
                                                                            : (col_pending[r] | (idle_wait[r] > 9'd2)))))
                          & passed(sync_wait[r])
                          & ~(grant_cas[r] & long_wcksync);
    end
  end

  // REFRESH BLOCKING
  logic [31:0] block_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      block_next[b] = (ref_at_limit[b/16] & ~grant_ref[b/16] & (ref_pair[b/16] == 3'(b % 8)))
                    | (grant_ref[b/16] & ref_limit_after[b/16] & ((ref_pair[b/16] + 3'd1) == 3'(b % 8)));
    end
  end

  // READINESS
  logic [31:0] act_ready_next;
  logic [31:0] pre_ready_next;
  logic [31:0] rd_ready_next;
  logic [31:0] wr_ready_next;
  logic [31:0] idle_ok_next;
  logic [1:0]  preab_ready_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      act_ready_next[b] = act_ok_next[b] & ~bank_open[b] & rank_act_ok_next[b/16] & faw_ok_next[b/16] & ~block_next[b];
      pre_ready_next[b] = pre_ok_next[b] & stay_open[b];
      rd_ready_next[b]  = col_ok_next[b] & stay_open[b] & ~block_next[b] & ~grant_col
                        & ccd_ok_next[b/16][(b%16)/4] & wtr_ok_next[b/16][(b%16)/4] & wck_ok_next[b/16];
      wr_ready_next[b]  = col_ok_next[b] & stay_open[b] & ~block_next[b] & ~grant_col
                        & ccd_ok_next[b/16][(b%16)/4] & rtw_ok_next & wck_ok_next[b/16];
      idle_ok_next[b]   = act_ok_next[b] & ~bank_open[b];
    end
    for (int r = 0; r < 2; r++) begin
      // Only used in recovery, where no other command is granted, so the current state serves.
      preab_ready_next[r] = &(~bank_open[16*r +: 16] | pre_ready[16*r +: 16]);
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_wait       <= '0;
      pre_wait       <= '0;
      col_wait       <= '0;
      bank_open      <= '0;
      rank_act_wait  <= '0;
      faw_slot       <= '0;
      faw_pointer    <= '0;
      ref_wait       <= '0;
      ccd_wait       <= '0;
      wtr_wait       <= '0;
      rtw_wait       <= '0;
      wck_run        <= '0;
      col_pending    <= '0;
      sync_wait      <= '0;
      idle_wait      <= '0;
      act_ready      <= '0;
      pre_ready      <= '0;
      rd_ready       <= '0;
      wr_ready       <= '0;
      idle_ok        <= '0;
      block          <= '0;
      ref_spacing_ok <= '0;
      preab_ready    <= '0;
      wck_stopped    <= '1;
    end else begin
      act_wait       <= act_wait_next;
      pre_wait       <= pre_wait_next;
      col_wait       <= col_wait_next;
      bank_open      <= open_next;
      rank_act_wait  <= rank_act_wait_next;
      faw_slot       <= faw_slot_next;
      faw_pointer    <= faw_pointer_next;
      ref_spacing_ok <= ref_ok_next;
      ref_wait       <= ref_wait_next;
      ccd_wait       <= ccd_wait_next;
      wtr_wait       <= wtr_wait_next;
      rtw_wait       <= rtw_wait_next;
      wck_run        <= wck_run_next;
      col_pending    <= col_pending_next;
      sync_wait      <= sync_wait_next;
      idle_wait      <= idle_wait_next;
      act_ready      <= act_ready_next;
      pre_ready      <= pre_ready_next;
      rd_ready       <= rd_ready_next;
      wr_ready       <= wr_ready_next;
      idle_ok        <= idle_ok_next;
      block          <= block_next;
      preab_ready    <= preab_ready_next;
      wck_stopped    <= ~wck_run_next;
    end
  end

  assign wck_running = wck_run;

  // OPEN ROW TABLE
  // Each bank row sits behind its own clock gate, loaded only by the ACT that opens it.
  for (genvar b = 0; b < 32; b++) begin : g_row
    logic                row_clk;
    logic [ROW_BITS-1:0] row_held;

    msch_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (row_load && (row_bank == 5'(b))),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_held <= row_value;
    end

    assign open_row[b] = row_held;
  end

endmodule
