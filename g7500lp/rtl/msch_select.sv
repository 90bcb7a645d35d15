// One command grant per cycle among the bank candidates, refresh, WCK sync and precharges.
module msch_select (
  input  logic              clk,
  input  logic              rst_n,

  // channel control
  input  logic              enable,
  input  logic              dfi_init_complete,
  input  logic              dfi_phyupd_req,
  output logic              dfi_phyupd_ack,
  output logic              phyupd_active,

  // bank candidates from the queue, per bank {rank, bank}
  input  logic [31:0]       hit_valid,
  input  logic [31:0]       hit_write,
  input  logic [31:0]       hit_urgent,
  input  logic [31:0]       hit_ap,
  input  logic [31:0]       hit_aged,
  input  logic [31:0][1:0]  hit_class,
  input  logic [31:0][5:0]  hit_entry,
  input  logic [31:0]       miss_valid,
  input  logic [31:0]       miss_write,
  input  logic [31:0]       miss_urgent,
  input  logic [31:0]       miss_aged,
  input  logic [31:0][1:0]  miss_class,
  input  logic [31:0][5:0]  miss_entry,
  input  logic [31:0]       stale,           // candidates of this bank are being recomputed
  input  logic              col_last,        // the granted column is its request's last burst

  // readiness from the bank tracker
  input  logic [31:0]       act_ready,
  input  logic [31:0]       pre_ready,
  input  logic [31:0]       rd_ready,
  input  logic [31:0]       wr_ready,
  input  logic [31:0]       idle_ok,
  input  logic [31:0]       bank_open,
  input  logic [31:0]       block,
  input  logic [1:0]        ref_spacing_ok,
  input  logic [1:0]        preab_ready,
  input  logic [1:0]        wck_stopped,

  // refresh and recovery
  input  logic [1:0]        ref_request,
  input  logic [1:0]        ref_urgent,
  input  logic [1:0][2:0]   ref_pair,
  input  logic              recovery,
  input  logic [1:0]        preab_request,
  input  logic              idle_precharge,

  // grants made in this cycle, to the tracker and the refresh unit
  output logic [31:0]       grant_act,
  output logic [31:0]       grant_pre,
  output logic [1:0]        grant_ref,
  output logic [1:0]        grant_preab,
  output logic [1:0]        grant_cas,
  output logic              grant_col,       // any RD16 or WR16, known ahead of the bank
  output logic [31:0]       grant_bank,      // bank of the traffic or precharge grant of this cycle

  // grant register
  output logic              g_valid,
  output logic              g_act,
  output logic              g_pre,
  output logic              g_rd,
  output logic              g_wr,
  output logic              g_cas,
  output logic              g_ref,
  output logic              g_preab,
  output logic              g_traffic,       // ACT, PRE or column of a queue entry
  output logic              g_rank,
  output logic [3:0]        g_bank,
  output logic [5:0]        g_entry
);

  // Parallel prefix of lower bits, so a first-one pick takes five OR levels.
  function automatic logic [31:0] lower_any32(input logic [31:0] value);
    logic [31:0] span;
    span = value << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      span = span | (span << step);
    end
    lower_any32 = span;
  endfunction

  // CONTROL
  logic       stop;
  logic       act2_slot;
  logic       last_write;
  logic [2:0] quiet;
  logic       open_slot;
  logic       traffic_on;

  assign open_slot  = ~stop & ~act2_slot;
  assign traffic_on = open_slot & ~recovery;

  // TRAFFIC LEGALITY AND KEY
  // Candidate 2b is the row hit of bank b, candidate 2b+1 its row miss. The enable of the cycle is applied
  // after the pick, to keep its fanout off the front of the loop.
  logic [63:0]      legal;
  logic [63:0][4:0] key_base;       // urgent, aged, class, hit
  logic [63:0]      cand_write;
  logic [63:0][5:0] key;

  // A row miss closes an open row with queued hits when it is more urgent than the whole hit chain, or aged
  // and as urgent against a chain that is not aged. The aged case waits until the row has served the last
  // column of one request since its ACT, so that a row opened for an entry that is not yet aged is not
  // closed again before that entry's column. The hits of that bank then wait, so that the precharge can
  // meet its timing.
  logic [31:0] miss_over;
  logic [31:0] fresh;
  logic [31:0] last_column;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      last_column[b] = g_valid & (g_rd | g_wr) & col_last & ({g_rank, g_bank} == 5'(b));
      miss_over[b]   = miss_valid[b]
                     & ((miss_urgent[b] & ~hit_urgent[b])
                        | ((miss_urgent[b] == hit_urgent[b]) & miss_aged[b] & ~hit_aged[b] & ~fresh[b]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      fresh <= grant_act | (fresh & ~last_column);
    end
  end

  // The last burst of a request that may end with auto-precharge waits until its bank could take a PRE, so
  // that the implied PRE, tRTP or tWR after that burst, meets the bank's tRAS, tWR and tRTP. The request's
  // other bursts carry no auto-precharge and do not wait for it.
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      legal[2*b]      = hit_valid[b] & ~miss_over[b] & (~hit_ap[b] | pre_ready[b])
                      & (hit_write[b] ? wr_ready[b] : rd_ready[b]);
      legal[2*b+1]    = miss_valid[b] & ~stale[b] & (~hit_valid[b] | miss_over[b])
                      & (bank_open[b] ? pre_ready[b] : act_ready[b]);
      key_base[2*b]   = {hit_urgent[b], hit_aged[b], hit_class[b], 1'b1};
      key_base[2*b+1] = {miss_urgent[b], miss_aged[b], miss_class[b], 1'b0};
      cand_write[2*b]   = hit_write[b];
      cand_write[2*b+1] = miss_write[b];
    end
    for (int i = 0; i < 64; i++) begin
      key[i] = {key_base[i], cand_write[i] == last_write};
    end
  end

  // HIGHEST KEY
  // Every key level gets its own any-bit, so the maximum is found without a compare tree. The levels are
  // formed per write bit and the batch direction selects them last, because it changes with every column.
  logic [31:0][1:0] base_any;
  logic [63:0]      level_any;
  logic [63:0]      level_above;
  logic [63:0]      level_max;
  logic [63:0]      best;
  logic [63:0][63:0] above_mask;
  logic             win_hit;
  logic             win_same;

  always_comb begin
    for (int level = 0; level < 32; level++) begin
      for (int direction = 0; direction < 2; direction++) begin
        base_any[level][direction] = 1'b0;
        for (int i = 0; i < 64; i++) begin
          base_any[level][direction] = base_any[level][direction]
                                     | (legal[i] & (key_base[i] == 5'(level)) & (cand_write[i] == 1'(direction)));
        end
      end
      level_any[2*level+1] = base_any[level][last_write];
      level_any[2*level]   = base_any[level][~last_write];
    end
    for (int level = 0; level < 64; level++) begin
      level_above[level] = 1'b0;
      for (int higher = level + 1; higher < 64; higher++) begin
        level_above[level] = level_above[level] | level_any[higher];
      end
    end
    level_max = level_any & ~level_above;
    // Each candidate masks the levels above its own key and checks them directly, which skips the
    // suffix OR on the way to the pick.
    for (int i = 0; i < 64; i++) begin
      for (int level = 0; level < 64; level++) begin
        above_mask[i][level] = (6'(level) > key[i]);
      end
      best[i] = legal[i] & ~(|(level_any & above_mask[i]));
    end
    // The winner's kind follows from the highest level alone, ahead of the round robin.
    win_hit  = 1'b0;
    win_same = 1'b0;
    for (int level = 0; level < 64; level++) begin
      if (level % 4 >= 2) begin
        win_hit = win_hit | level_max[level];
      end
      if (level % 2 == 1) begin
        win_same = win_same | level_max[level];
      end
    end
  end

  // ROUND ROBIN AMONG EQUAL KEYS
  // The hit and the miss of one bank differ in the hit bit, so ties are between banks and the round robin
  // runs over 32 banks. Its pointer follows the registered grant, one cycle behind, to stay off the loop.
  logic [31:0] rr_after;
  logic [31:0] best_bank;
  logic [31:0] best_after;
  logic [31:0] below_after;
  logic [31:0] below_all;
  logic [31:0] bank_pick;
  logic [31:0][5:0] bank_entry;
  logic [63:0] traffic_pick;
  logic        traffic_any;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      best_bank[b]  = best[2*b] | best[2*b+1];
      bank_entry[b] = best[2*b] ? hit_entry[b] : miss_entry[b];
    end
    best_after  = best_bank & rr_after;
    below_after = lower_any32(best_after);
    below_all   = lower_any32(best_bank);
    bank_pick   = (|best_after) ? (best_after & ~below_after) : (best_bank & ~below_all);
    for (int b = 0; b < 32; b++) begin
      traffic_pick[2*b]   = bank_pick[b] & best[2*b];
      traffic_pick[2*b+1] = bank_pick[b] & best[2*b+1];
    end
    traffic_any = traffic_on & (|legal);
  end

  // REFRESH, WCK AND PRECHARGE REQUESTS
  logic [1:0][4:0] pair_low;
  logic [1:0][4:0] pair_high;
  logic [1:0]  pair_ready;
  logic [1:0]  pair_quiet;
  logic [1:0]  preab_legal;
  logic [1:0]  reflim_legal;
  logic [1:0]  cas_legal;
  logic [1:0]  ref_legal;
  logic [31:0] limpre_legal;
  logic [31:0] idlepre_legal;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pair_low[r]     = {1'(r), 1'b0, ref_pair[r]};
      pair_high[r]    = {1'(r), 1'b1, ref_pair[r]};
      pair_ready[r]   = idle_ok[pair_low[r]] & idle_ok[pair_high[r]];
      pair_quiet[r]   = ~(hit_valid[pair_low[r]] | miss_valid[pair_low[r]] | stale[pair_low[r]])
                      & ~(hit_valid[pair_high[r]] | miss_valid[pair_high[r]] | stale[pair_high[r]]);
      preab_legal[r]  = open_slot & recovery & preab_request[r] & preab_ready[r];
      reflim_legal[r] = traffic_on & ref_urgent[r] & ref_spacing_ok[r] & pair_ready[r];
      cas_legal[r]    = traffic_on & wck_stopped[r] & (|hit_valid[16*r +: 16]);
      ref_legal[r]    = traffic_on & ref_request[r] & ~ref_urgent[r] & ref_spacing_ok[r] & pair_ready[r]
                      & pair_quiet[r];
    end
    limpre_legal  = {32{traffic_on}} & block & pre_ready;
    idlepre_legal = {32{traffic_on & idle_precharge}} & pre_ready;
  end

  // GROUP PRIORITY
  logic [1:0]  preab_pick;
  logic [1:0]  reflim_pick;
  logic [31:0] limpre_pick;
  logic [1:0]  cas_pick;
  logic [63:0] traffic_grant;
  logic [1:0]  ref_pick;
  logic [31:0] idlepre_pick;
  logic [31:0] limpre_below;
  logic [31:0] idlepre_below;
  logic        take_preab;
  logic        take_reflim;
  logic        take_limpre;
  logic        take_cas;
  logic        take_traffic;
  logic        take_ref;
  logic        take_idlepre;

  always_comb begin
    limpre_below  = lower_any32(limpre_legal);
    idlepre_below = lower_any32(idlepre_legal);

    take_preab   = |preab_legal;
    take_reflim  = ~take_preab & (|reflim_legal);
    take_limpre  = ~take_preab & ~take_reflim & (|limpre_legal);
    take_cas     = ~take_preab & ~take_reflim & ~(|limpre_legal) & (|cas_legal);
    take_traffic = ~take_preab & ~take_reflim & ~(|limpre_legal) & ~(|cas_legal) & traffic_any;
    take_ref     = ~take_preab & ~take_reflim & ~(|limpre_legal) & ~(|cas_legal) & ~traffic_any & (|ref_legal);
    take_idlepre = ~take_preab & ~take_reflim & ~(|limpre_legal) & ~(|cas_legal) & ~traffic_any
                 & ~(|ref_legal) & (|idlepre_legal);

    preab_pick    = {2{take_preab}} & {preab_legal[1] & ~preab_legal[0], preab_legal[0]};
    reflim_pick   = {2{take_reflim}} & {reflim_legal[1] & ~reflim_legal[0], reflim_legal[0]};
    limpre_pick   = {32{take_limpre}} & limpre_legal & ~limpre_below;
    cas_pick      = {2{take_cas}} & {cas_legal[1] & ~cas_legal[0], cas_legal[0]};
    traffic_grant = {64{take_traffic}} & traffic_pick;
    ref_pick      = {2{take_ref}} & {ref_legal[1] & ~ref_legal[0], ref_legal[0]};
    idlepre_pick  = {32{take_idlepre}} & idlepre_legal & ~idlepre_below;
  end

  // GRANT DECODE
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      grant_act[b] = traffic_grant[2*b+1] & ~bank_open[b];
      grant_pre[b] = (traffic_grant[2*b+1] & bank_open[b]) | limpre_pick[b] | idlepre_pick[b];
    end
    grant_ref   = reflim_pick | ref_pick;
    grant_preab = preab_pick;
    grant_cas   = cas_pick;
  end

  assign grant_col  = any_col;
  assign grant_bank = ({32{take_traffic}} & bank_pick) | limpre_pick | idlepre_pick;

  // GRANT FIELDS
  logic       any_act;
  logic       any_col;
  logic       col_write;
  logic       next_rank;
  logic [3:0] next_bank;
  logic [5:0] next_entry;
  logic [4:0] next_candidate;

  always_comb begin
    any_act    = |grant_act;
    any_col    = take_traffic & win_hit;
    col_write  = win_same ? last_write : ~last_write;
    next_rank  = grant_ref[1] | grant_preab[1] | grant_cas[1]
               | (|grant_pre[31:16]) | (|traffic_grant[63:32]);
    next_bank  = '0;
    next_entry = '0;
    next_candidate = '0;
    // The entry of each bank is chosen from the key result, beside the round robin, so only the last
    // AND-OR waits for the pick.
    for (int b = 0; b < 32; b++) begin
      if (traffic_grant[2*b] | traffic_grant[2*b+1] | limpre_pick[b] | idlepre_pick[b]) begin
        next_bank = next_bank | 4'(b % 16);
      end
      if (bank_pick[b]) begin
        next_entry = next_entry | bank_entry[b];
      end
    end
    for (int b = 0; b < 32; b++) begin
      if (traffic_grant[2*b] | traffic_grant[2*b+1]) begin
        next_candidate = next_candidate | 5'(b);
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (grant_ref[r]) begin
        next_bank = next_bank | {1'b0, ref_pair[r]};
      end
    end
  end

  logic [4:0] g_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid     <= 1'b0;
      g_act       <= 1'b0;
      g_pre       <= 1'b0;
      g_rd        <= 1'b0;
      g_wr        <= 1'b0;
      g_cas       <= 1'b0;
      g_ref       <= 1'b0;
      g_preab     <= 1'b0;
      g_traffic   <= 1'b0;
      g_rank      <= 1'b0;
      g_bank      <= '0;
      g_entry     <= '0;
      g_candidate <= '0;
      act2_slot   <= 1'b0;
      last_write  <= 1'b0;
    end else begin
      g_valid     <= take_preab | take_reflim | take_limpre | take_cas | take_traffic | take_ref | take_idlepre;
      g_act       <= any_act;
      g_pre       <= |grant_pre;
      g_rd        <= any_col & ~col_write;
      g_wr        <= any_col & col_write;
      g_cas       <= |grant_cas;
      g_ref       <= |grant_ref;
      g_preab     <= |grant_preab;
      g_traffic   <= take_traffic;
      g_rank      <= next_rank;
      g_bank      <= next_bank;
      g_entry     <= next_entry;
      g_candidate <= next_candidate;
      act2_slot   <= any_act;
      if (any_col) begin
        last_write <= col_write;
      end
    end
  end

  // ROUND ROBIN POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_after <= '0;
    end else if (g_valid && g_traffic) begin
      for (int b = 0; b < 32; b++) begin
        rr_after[b] <= (5'(b) > g_candidate);
      end
    end
  end

  // PHY UPDATE AND ENABLE
  // The acknowledge waits until the last granted command, ACT-2 included, has left DFI.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop           <= 1'b1;
      quiet          <= '0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      stop           <= ~enable | ~dfi_init_complete | dfi_phyupd_req | dfi_phyupd_ack;
      if (g_valid) begin
        quiet <= '0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
      dfi_phyupd_ack <= dfi_phyupd_req & (dfi_phyupd_ack | (stop & ~g_valid & (quiet >= 3'd3)));
    end
  end

  assign phyupd_active = dfi_phyupd_ack | (dfi_phyupd_req & stop);

endmodule
