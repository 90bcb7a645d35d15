// Command queue with its request entries, same-row chains, row-hit bits and registered bank candidates.
module msch_cmd_queue
  import msch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,
  input  config_t                   cfg,

  // winner of the port arbiter
  input  logic                      win_valid,
  input  logic [2:0]                win_port,
  input  logic [63:0]               win_data,
  output logic                      queue_ready,
  output logic [15:0]               now4,
  output logic                      queue_empty,
  output logic [6:0]                queue_count,

  // payload RAM A and B
  output logic                      ram_wen,
  output logic [5:0]                ram_waddr,
  output logic [63:0]               ram_a_wdata,
  output logic [63:0]               ram_b_wdata,
  input  logic [63:0]               ram_a_rdata,

  // open rows from the bank tracker
  input  logic [31:0][ROW_BITS-1:0] open_row,

  // grant register of the select
  input  logic                      g_valid,
  input  logic                      g_act,
  input  logic                      g_pre,
  input  logic                      g_rd,
  input  logic                      g_wr,
  input  logic                      g_preab,
  input  logic                      g_traffic,
  input  logic                      g_rank,
  input  logic [3:0]                g_bank,
  input  logic [5:0]                g_entry,

  // column details of the grant, in the cycle after it
  output logic [3:0]                col_offset,
  output logic                      col_last,
  output logic                      col_ap,

  // auto-precharge and open row to the tracker
  output logic                      ap_valid,
  output logic                      ap_write,
  output logic [4:0]                ap_bank,
  output logic                      row_load,
  output logic [4:0]                row_bank,
  output logic [ROW_BITS-1:0]       row_value,

  // bank candidates, per bank {rank, bank}
  output logic [31:0]               hit_valid,
  output logic [31:0]               hit_write,
  output logic [31:0]               hit_urgent,
  output logic [31:0]               hit_ap,        // the head's next burst is its last and may carry auto-precharge
  output logic [31:0]               hit_aged,
  output logic [31:0][1:0]          hit_class,
  output logic [31:0][5:0]          hit_entry,
  output logic [31:0]               miss_valid,
  output logic [31:0]               miss_write,
  output logic [31:0]               miss_urgent,
  output logic [31:0]               miss_aged,
  output logic [31:0][1:0]          miss_class,
  output logic [31:0][5:0]          miss_entry,
  output logic [31:0]               stale
);

  localparam int N = QUEUE_DEPTH;

  // HELPERS
  function automatic logic [N-1:0] first_one(input logic [N-1:0] value);
    logic [N-1:0] lower;
    lower = value << 1;
    for (int step = 1; step < N; step = step * 2) begin
      lower = lower | (lower << step);
    end
    first_one = value & ~lower;
  endfunction

  // Parallel prefix: bit b is set when any bank below b is set.
  function automatic logic [31:0] lower_banks(input logic [31:0] value);
    logic [31:0] lower;
    lower = value << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      lower = lower | (lower << step);
    end
    lower_banks = lower;
  endfunction

  function automatic logic [5:0] encode(input logic [N-1:0] onehot);
    encode = '0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) begin
        encode = encode | 6'(e);
      end
    end
  endfunction

  // TIME BASE
  logic [1:0] quarter;
  logic [3:0] age_prescale;
  logic [7:0] age_epoch;          // time base of aging, in units of 16 cycles
  logic       unit_start;         // first cycle of an aging unit

  assign unit_start = (age_prescale == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter      <= '0;
      now4         <= '0;
      age_prescale <= '0;
      age_epoch    <= '0;
    end else begin
      quarter      <= quarter + 2'd1;
      age_prescale <= age_prescale + 4'd1;
      if (age_prescale == 4'd15) begin
        age_epoch <= age_epoch + 8'd1;
      end
      if (quarter == 2'd3) begin
        now4 <= now4 + 16'd1;
      end
    end
  end

  // ENTRY STATE
  logic [N-1:0]        valid;
  logic [N-1:0]        done;          // last burst granted, freed at the next edge
  logic [N-1:0]        pred_valid;
  logic [N-1:0][5:0]   pred;
  logic [N-1:0]        tail;          // youngest entry of its row
  logic [N-1:0]        hit;
  logic [N-1:0][3:0]   issued;
  logic [N-1:0]        at_last;       // the next burst is the last
  logic [N-1:0]        urgent;
  logic [N-1:0]        aged;
  logic [N-1:0]        aged_long;     // aged for another 256 units
  logic [N-1:0]        promote_pending;

  // write-once fields, behind a clock gate per entry
  logic [N-1:0]        e_rank;
  logic [N-1:0][3:0]   e_bank;
  logic [N-1:0][ROW_BITS-1:0] e_row;
  logic [N-1:0]        e_write;
  logic [N-1:0][1:0]   e_class;
  logic [N-1:0][3:0]   e_length;
  logic [N-1:0]        e_precharge;
  logic [N-1:0][13:0]  e_stamp;
  logic [N-1:0]        e_deadline;    // entry of an urgent port
  logic [N-1:0][7:0]   e_age_due;     // age epoch at which the entry is aged

  // STARVATION
  // An entry aged for another 256 units (4,096 cycles, when the epoch meets its due value again) is made
  // urgent, one entry at a time, so that aged entries of a higher class cannot hold it back for good. The
  // next one is taken once the last has left, searching from the entry after it, so that every such entry
  // gets its turn.
  logic [N-1:0] starve_wait;
  logic [N-1:0] starve_after;
  logic [N-1:0] starve_pick;
  logic         starve_any;
  logic         starve_valid;
  logic [5:0]   starve_entry;
  logic         starve_set;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      starve_after[e] = (6'(e) > starve_entry);
    end
  end

  assign starve_wait = valid & ~done & aged_long & ~urgent;
  assign starve_pick = first_one((|(starve_wait & starve_after)) ? (starve_wait & starve_after) : starve_wait);
  assign starve_any  = |starve_wait;
  assign starve_set  = ~starve_valid & starve_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_valid <= 1'b0;
      starve_entry <= '0;
    end else if (starve_valid) begin
      if (!valid[starve_entry] || done[starve_entry]) begin
        starve_valid <= 1'b0;
      end
    end else if (starve_any) begin
      starve_valid <= 1'b1;
      starve_entry <= encode(starve_pick);
    end
  end

  // ALLOCATION
  logic [N-1:0] free_onehot;
  logic [5:0]   alloc;
  logic [N-1:0] write_onehot;

  assign free_onehot  = first_one(~valid);
  assign alloc        = encode(free_onehot);
  assign write_onehot = win_valid ? free_onehot : '0;

  // GRANT OF THIS CYCLE
  logic          g_col;
  logic [N-1:0]  g_onehot;
  logic [4:0]    g_bank_id;

  assign g_col     = g_valid & g_traffic & (g_rd | g_wr);
  assign g_bank_id = {g_rank, g_bank};

  always_comb begin
    for (int e = 0; e < N; e++) begin
      g_onehot[e] = g_valid & g_traffic & (g_entry == 6'(e));
    end
  end

  // Column offset and last burst of the granted entry. The last burst drops auto-precharge while a younger
  // entry of the same row is chained behind it. A last burst that may carry auto-precharge is granted only
  // once its bank could take a PRE (hit_ap), so the bit needs no check here.
  always_comb begin
    col_offset = '0;
    col_last   = 1'b0;
    col_ap     = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (g_onehot[e]) begin
        col_offset = col_offset | issued[e];
        col_last   = col_last | at_last[e];
        col_ap     = col_ap | (e_precharge[e] & tail[e] & at_last[e]);
      end
    end
    col_last = col_last & g_col;
    col_ap   = col_ap & g_col;
  end

  assign ap_valid = col_ap;
  assign ap_write = g_wr;
  assign ap_bank  = g_bank_id;

  // A grant after which the entry's next burst is its last and may carry auto-precharge. It marks the bank
  // stale, so that the scan that follows sets the bank's mark (hit_ap) for that burst alone.
  logic [N-1:0] next_last;
  logic         g_next_ap;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      next_last[e] = (issued[e] + 4'd1 == e_length[e]);
    end
    g_next_ap = |(g_onehot & e_precharge & tail & next_last);
  end

  // BROADCAST OF ACT AND CLOSE
  // Row-hit bits follow each ACT, PRE, PREab and auto-precharge one edge after the grant, with the row
  // taken from the payload read.
  logic       b_valid;
  logic       b_act;
  logic       b_preab;
  logic [4:0] b_bank_id;
  logic [ROW_BITS-1:0] b_row;
  logic [31:0] q_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid   <= 1'b0;
      b_act     <= 1'b0;
      b_preab   <= 1'b0;
      b_bank_id <= '0;
    end else begin
      b_valid   <= g_valid & (g_act | g_pre | g_preab | col_ap);
      b_act     <= g_act;
      b_preab   <= g_preab;
      b_bank_id <= g_bank_id;
    end
  end

  request_t b_word;

  assign b_word    = request_t'(ram_a_rdata);
  assign b_row     = b_word.row;
  assign row_load  = b_valid & b_act;
  assign row_bank  = b_bank_id;
  assign row_value = b_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_open <= '0;
    end else if (b_valid) begin
      for (int b = 0; b < 32; b++) begin
        if (b_preab && (b / 16 == int'(b_bank_id[4]))) begin
          q_open[b] <= 1'b0;
        end else if (b_bank_id == 5'(b)) begin
          q_open[b] <= b_act;
        end
      end
    end
  end

  // NEW ENTRY
  // A request is written in one cycle and linked in the next. The predecessor search and the row-hit
  // lookup run on the registered copy, which keeps the long compares off the arbiter's output. A request
  // to a closed bank cannot hit and needs no link to be a row-miss candidate, so it is offered at once.
  request_t     w_req;
  logic [4:0]   w_bank_id;
  logic [15:0]  w_slack;
  logic         w_deadline;
  logic         w_urgent;
  logic [7:0]   w_age;
  logic [7:0]   w_age_due;
  logic         w_aged;
  logic         w_closed;

  assign w_req      = request_t'(win_data);
  assign w_bank_id  = {w_req.rank, w_req.bank};
  assign w_slack    = w_req.budget - now4;
  assign w_deadline = cfg.urgent_ports[win_port];
  assign w_urgent   = w_deadline & ((w_slack == 16'd0) | (w_slack > 16'd16383));
  assign w_age      = cfg.aging[8*w_req.cls +: 8];
  assign w_age_due  = age_epoch + w_age;
  assign w_aged     = (w_age == 8'd0);

  // The broadcast of this cycle reaches the table at the same edge as the write, so both the closed state
  // and the open-row match are taken with it. The link only adds the broadcast of its own cycle.
  logic w_row_match;

  always_comb begin
    if (b_valid && b_preab && (b_bank_id[4] == w_req.rank)) begin
      w_closed    = 1'b1;
      w_row_match = 1'b0;
    end else if (b_valid && (b_bank_id == w_bank_id)) begin
      w_closed    = ~b_act;
      w_row_match = b_act & (b_row == w_req.row);
    end else begin
      w_closed    = ~q_open[w_bank_id];
      w_row_match = q_open[w_bank_id] & (open_row[w_bank_id] == w_req.row);
    end
  end

  // LINK STAGE
  logic                link_valid;
  logic [5:0]          link_entry;
  logic                link_rank;
  logic [3:0]          link_bank;
  logic [ROW_BITS-1:0] link_row;
  logic                link_write;
  logic                link_precharge;
  logic                link_urgent;
  logic                link_aged;
  logic [1:0]          link_class;
  logic                link_offered;  // already offered as a row miss at the write
  logic                link_row_match;
  logic                link_last;     // a request of one burst
  logic [4:0]          link_bank_id;
  logic                link_b_here;
  logic                link_hit;
  logic [N-1:0]        link_match;
  logic                link_pred_valid;
  logic [5:0]          link_pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= win_valid;
    end
  end

  logic link_clk;

  msch_clock_gate u_link_gate (
    .clk     (clk),
    .enable  (win_valid),
    .test_en (test_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_entry     <= alloc;
    link_rank      <= w_req.rank;
    link_bank      <= w_req.bank;
    link_row       <= w_req.row;
    link_write     <= w_req.write;
    link_precharge <= w_req.precharge;
    link_urgent    <= w_urgent;
    link_aged      <= w_aged;
    link_class     <= w_req.cls;
    link_offered   <= w_closed;
    link_row_match <= w_row_match;
    link_last      <= (w_req.length == 4'd0);
  end

  assign link_bank_id = {link_rank, link_bank};
  assign link_b_here  = b_valid & ((b_bank_id == link_bank_id) | (b_preab & (b_bank_id[4] == link_rank)));

  always_comb begin
    if (link_b_here) begin
      link_hit = b_act & ~b_preab & (b_row == link_row);
    end else begin
      link_hit = link_row_match;
    end
  end

  // The predecessor is the tail of the same row, unless its last burst is granted, in this cycle too.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      link_match[e] = valid[e] & ~done[e] & tail[e]
                    & ~(g_onehot[e] & col_last)
                    & (link_entry != 6'(e))
                    & (e_rank[e] == link_rank) & (e_bank[e] == link_bank) & (e_row[e] == link_row);
    end
    link_pred_valid = link_valid & (|link_match);
    link_pred       = encode(link_match);
  end

  // ENTRY UPDATE
  logic [N-1:0] row_match_b;
  logic [N-1:0] bank_match_b;
  logic [N-1:0] pred_cleared;
  logic         promote_any;
  logic [N-1:0] promote_onehot;
  logic [4:0]   promote_bank;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      bank_match_b[e] = b_preab ? (e_rank[e] == b_bank_id[4]) : ({e_rank[e], e_bank[e]} == b_bank_id);
      row_match_b[e]  = e_row[e] == b_row;
      pred_cleared[e] = col_last & (pred[e] == g_entry);
    end
    promote_onehot = first_one(promote_pending);
    promote_any    = |promote_pending;
    promote_bank   = '0;
    for (int e = 0; e < N; e++) begin
      if (promote_onehot[e]) begin
        promote_bank = promote_bank | {e_rank[e], e_bank[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid           <= '0;
      done            <= '0;
      pred_valid      <= '0;
      tail            <= '0;
      hit             <= '0;
      urgent          <= '0;
      aged            <= '0;
      aged_long       <= '0;
      promote_pending <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (write_onehot[e]) begin
          valid[e]           <= 1'b1;
          done[e]            <= 1'b0;
          pred_valid[e]      <= 1'b0;
          tail[e]            <= 1'b1;
          hit[e]             <= 1'b0;
          urgent[e]          <= w_urgent;
          aged[e]            <= w_aged;
          aged_long[e]       <= 1'b0;
          promote_pending[e] <= 1'b0;
        end else begin
          valid[e] <= valid[e] & ~done[e];
          if (g_onehot[e] && col_last) begin
            done[e] <= 1'b1;
          end
          if (pred_valid[e] && pred_cleared[e]) begin
            pred_valid[e] <= 1'b0;
          end
          if (link_match[e] && link_valid) begin
            tail[e] <= 1'b0;
          end
          if (b_valid && bank_match_b[e]) begin
            hit[e] <= b_act & ~b_preab & row_match_b[e];
          end
          if (valid[e] && e_deadline[e] && !urgent[e] && (e_stamp[e] == now4[13:0])) begin
            urgent[e] <= 1'b1;
          end
          if (starve_set && starve_pick[e]) begin
            urgent[e] <= 1'b1;
          end
          aged[e] <= aged[e] | (e_age_due[e] == age_epoch);
          aged_long[e] <= aged_long[e] | (aged[e] & unit_start & (e_age_due[e] == age_epoch));
          // A rising urgent or aged bit asks for a new look at its bank.
          promote_pending[e] <= (promote_pending[e] & ~promote_onehot[e])
                              | (valid[e] & ~done[e] & e_deadline[e] & ~urgent[e] & (e_stamp[e] == now4[13:0]))
                              | (valid[e] & ~done[e] & ~aged[e] & (e_age_due[e] == age_epoch))
                              | (starve_set & starve_pick[e]);
          // The link of the entry written at the last edge overrides the broadcast.
          if (link_valid && (link_entry == 6'(e))) begin
            pred_valid[e] <= link_pred_valid;
            hit[e]        <= link_hit;
          end
        end
      end
    end
  end

  // GATED ENTRY REGISTERS
  // The predecessor loads only at the link of its own entry, and the burst count only at the write and at
  // its column grants, so each sits behind a clock gate of its own entry.
  for (genvar e = 0; e < N; e++) begin : g_entry_count
    logic       pred_clk;
    logic       count_clk;
    logic [5:0] held_pred;
    logic [3:0] held_issued;
    logic       held_at_last;

    msch_clock_gate u_pred_gate (
      .clk     (clk),
      .enable  (~rst_n | (link_valid & (link_entry == 6'(e)) & ~write_onehot[e])),
      .test_en (test_en),
      .gclk    (pred_clk)
    );

    always_ff @(posedge pred_clk) begin
      held_pred <= rst_n ? link_pred : 6'd0;
    end

    msch_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (~rst_n | write_onehot[e] | (g_onehot[e] & g_col)),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        held_issued  <= '0;
        held_at_last <= 1'b0;
      end else if (write_onehot[e]) begin
        held_issued  <= '0;
        held_at_last <= (w_req.length == 4'd0);
      end else begin
        held_issued  <= held_issued + 4'd1;
        held_at_last <= next_last[e];
      end
    end

    assign pred[e]    = held_pred;
    assign issued[e]  = held_issued;
    assign at_last[e] = held_at_last;
  end

  // PAYLOAD FLOPS
  for (genvar e = 0; e < N; e++) begin : g_entry_payload
    logic entry_clk;

    msch_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write_onehot[e]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic                held_rank;
    logic [3:0]          held_bank;
    logic [ROW_BITS-1:0] held_row;
    logic                held_write;
    logic [1:0]          held_class;
    logic [3:0]          held_length;
    logic                held_precharge;
    logic [13:0]         held_stamp;
    logic                held_deadline;
    logic [7:0]          held_age_due;

    always_ff @(posedge entry_clk) begin
      held_rank      <= w_req.rank;
      held_bank      <= w_req.bank;
      held_row       <= w_req.row;
      held_write     <= w_req.write;
      held_class     <= w_req.cls;
      held_length    <= w_req.length;
      held_precharge <= w_req.precharge;
      held_stamp     <= w_req.budget[13:0];
      held_deadline  <= w_deadline;
      held_age_due   <= w_age_due;
    end

    assign e_rank[e]      = held_rank;
    assign e_bank[e]      = held_bank;
    assign e_row[e]       = held_row;
    assign e_write[e]     = held_write;
    assign e_class[e]     = held_class;
    assign e_length[e]    = held_length;
    assign e_precharge[e] = held_precharge;
    assign e_stamp[e]     = held_stamp;
    assign e_deadline[e]  = held_deadline;
    assign e_age_due[e]   = held_age_due;
  end

  // PAYLOAD RAMS
  logic [13:0] act1_word;
  logic [13:0] act2_word;
  logic [13:0] column_word;

  assign act1_word   = {w_req.row[12:10], w_req.bank, w_req.row[16:13], OP_ACT1};
  assign act2_word   = {1'b0, w_req.row[5:0], w_req.row[9:6], OP_ACT2};
  assign column_word = {3'b000, w_req.bank, 4'b0000, w_req.write ? OP_WR16 : OP_RD16};

  assign ram_wen     = win_valid;
  assign ram_waddr   = alloc;
  assign ram_a_wdata = win_data;
  assign ram_b_wdata = {17'b0, win_port, w_req.rank, ~w_req.rank, column_word, act2_word, act1_word};

  // OCCUPANCY
  // Ready leaves room for a winner already registered and for the one the arbiter may pick next.
  logic       freeing;
  logic [6:0] count_next;

  assign freeing    = |(valid & done);
  assign count_next = queue_count + 7'(win_valid) - 7'(freeing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_ready <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      queue_count <= count_next;
      queue_ready <= ({1'b0, count_next} + 8'(queue_ready) + 8'd1) <= 8'(N);
      queue_empty <= (count_next == 7'd0);
    end
  end

  // BANK RESCAN
  // One bank a cycle is searched for its row-hit chain head and its best row miss. Banks touched by a
  // grant come first, then banks with a newly urgent or aged entry, then a sweep over all banks. A plain
  // last burst, and a burst after which the last may carry auto-precharge, are searched at once, while an
  // ACT or a close waits a cycle for the row-hit bits.
  logic [31:0] stale_set;
  logic [31:0] slow_set;
  logic [31:0] slow_set_late;
  logic [31:0] quick_set;
  logic [31:0] inval_hit;
  logic [31:0] inval_miss;
  logic [31:0] rescan_request;
  logic [31:0] rescan_request_next;
  logic [31:0] rescan_first;
  logic [31:0] rescan_above;      // banks above the one scanned last
  logic [31:0] waiting_above;
  logic [31:0] waiting_lower;
  logic [31:0] request_lower;
  logic [31:0] rescan_lower;      // banks above the one picked now
  logic [4:0]  scan_bank;
  logic [4:0]  sweep_bank;
  logic [4:0]  scan_bank_next;
  logic        scan_accept;
  logic        w_missed;
  logic        link_missed;
  logic        found_valid;
  logic [4:0]  found_bank;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      inval_hit[b]  = g_valid & (g_bank_id == 5'(b)) & (g_act | g_pre | col_last | col_ap | (g_col & g_next_ap));
      inval_miss[b] = g_valid & (g_bank_id == 5'(b)) & (g_act | g_pre | col_ap);
      slow_set[b]   = inval_miss[b];
      quick_set[b]  = inval_hit[b] & ~inval_miss[b];
    end
    stale_set = inval_hit | inval_miss;
  end

  always_comb begin
    rescan_request_next = rescan_request | slow_set_late | quick_set;
    if (found_valid && !scan_accept) begin
      rescan_request_next[found_bank] = 1'b1;
    end
    if (promote_any) begin
      rescan_request_next[promote_bank] = 1'b1;
    end
    if (w_missed) begin
      rescan_request_next[w_bank_id] = 1'b1;
    end
    if (link_missed) begin
      rescan_request_next[link_bank_id] = 1'b1;
    end
    // Requests that already waited a cycle are served round robin, so a bank with a high number is not held
    // off by lower banks that keep being invalidated. New requests go by bank order when none waits above.
    // Both prefixes are formed side by side, and the one of the late requests feeds the pointer directly.
    waiting_above = rescan_request & rescan_above;
    waiting_lower = lower_banks(waiting_above);
    request_lower = lower_banks(rescan_request_next);
    if (|waiting_above) begin
      rescan_first = waiting_above & ~waiting_lower;
      rescan_lower = waiting_lower;
    end else begin
      rescan_first = rescan_request_next & ~request_lower;
      rescan_lower = request_lower;
    end
    scan_bank_next = sweep_bank;
    for (int b = 0; b < 32; b++) begin
      if (rescan_first[b]) begin
        scan_bank_next = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_set_late  <= '0;
      rescan_request <= '0;
      rescan_above   <= '0;
      scan_bank      <= '0;
      sweep_bank     <= '0;
    end else begin
      slow_set_late  <= slow_set;
      rescan_request <= rescan_request_next & ~rescan_first;
      scan_bank      <= scan_bank_next;
      if (rescan_first != '0) begin
        rescan_above <= rescan_lower;
      end
      if (rescan_first == '0) begin
        sweep_bank <= sweep_bank + 5'd1;
      end
    end
  end

  // The bank under scan is searched in two stages. The first filters the entries of the bank and the
  // second picks and encodes. A result is dropped when its bank changed in either cycle or took a write in between.
  logic [N-1:0] in_bank;
  logic [N-1:0] head_hits;
  logic [N-1:0] misses;
  logic [N-1:0][3:0] miss_key;
  logic [15:0]  key_any;
  logic [15:0]  key_above;
  logic [N-1:0] miss_best;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      in_bank[e]   = valid[e] & ~done[e] & ({e_rank[e], e_bank[e]} == scan_bank);
      head_hits[e] = in_bank[e] & hit[e] & ~pred_valid[e];
      misses[e]    = in_bank[e] & ~hit[e];
      miss_key[e]  = {urgent[e], aged[e], e_class[e]};
    end
    for (int level = 0; level < 16; level++) begin
      key_any[level] = 1'b0;
      for (int e = 0; e < N; e++) begin
        key_any[level] = key_any[level] | (misses[e] & (miss_key[e] == 4'(level)));
      end
    end
    for (int level = 0; level < 16; level++) begin
      key_above[level] = |(key_any >> (level + 1));
    end
    for (int e = 0; e < N; e++) begin
      miss_best[e] = misses[e] & ~key_above[miss_key[e]];
    end
  end

  logic         found_spoiled;
  logic [N-1:0] found_heads;
  logic [N-1:0] found_misses;
  logic         found_hit_urgent;
  logic         found_hit_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid      <= 1'b0;
      found_bank       <= '0;
      found_spoiled    <= 1'b0;
      found_heads      <= '0;
      found_misses     <= '0;
      found_hit_urgent <= 1'b0;
      found_hit_aged   <= 1'b0;
    end else begin
      found_valid      <= 1'b1;
      found_bank       <= scan_bank;
      found_spoiled    <= stale_set[scan_bank] | slow_set_late[scan_bank] | (win_valid & (w_bank_id == scan_bank))
                        | (link_valid & (link_bank_id == scan_bank));
      found_heads      <= head_hits;
      found_misses     <= miss_best;
      found_hit_urgent <= |(in_bank & hit & urgent);
      found_hit_aged   <= |(in_bank & hit & aged);
    end
  end

  logic [N-1:0] head_onehot;
  logic [N-1:0] miss_onehot;
  logic         scan_hit_valid;
  logic         scan_hit_write;
  logic         scan_hit_ap;
  logic         scan_hit_urgent;
  logic         scan_hit_aged;
  logic [1:0]   scan_hit_class;
  logic [5:0]   scan_hit_entry;
  logic         scan_miss_valid;
  logic         scan_miss_write;
  logic         scan_miss_urgent;
  logic         scan_miss_aged;
  logic [1:0]   scan_miss_class;
  logic [5:0]   scan_miss_entry;

  always_comb begin
    head_onehot      = first_one(found_heads);
    miss_onehot      = first_one(found_misses);
    scan_hit_valid   = |found_heads;
    scan_hit_urgent  = found_hit_urgent;
    scan_hit_aged    = found_hit_aged;
    scan_hit_write   = |(head_onehot & e_write);
    scan_hit_ap      = |(head_onehot & e_precharge & tail & at_last);
    scan_hit_class   = '0;
    scan_miss_valid  = |found_misses;
    scan_miss_write  = |(miss_onehot & e_write);
    scan_miss_urgent = |(miss_onehot & urgent);
    scan_miss_aged   = |(miss_onehot & aged);
    scan_miss_class  = '0;
    for (int e = 0; e < N; e++) begin
      if (head_onehot[e]) begin
        scan_hit_class = scan_hit_class | e_class[e];
      end
      if (miss_onehot[e]) begin
        scan_miss_class = scan_miss_class | e_class[e];
      end
    end
    scan_hit_entry  = encode(head_onehot);
    scan_miss_entry = encode(miss_onehot);
  end

  // CANDIDATE REGISTERS
  // New entries are offered to their bank's candidates, at the write when the bank is closed and at the
  // link otherwise. An offer that meets a stale bank is left to the scan that is pending for it.
  logic [3:0]  w_key;
  logic [3:0]  link_key;
  logic        w_better;
  logic        link_better;
  logic        w_offer;
  logic        link_offer;
  logic        link_head;

  // A scan that lands on a bank which takes an offer in the same cycle is dropped and asked for again, so
  // that each offer compares against a register only.
  logic offer_collision;

  assign offer_collision = ((win_valid & w_closed & (w_bank_id == found_bank))
                            | (link_valid & ~link_offered & (link_bank_id == found_bank)))
                         & ~stale[found_bank];
  assign scan_accept  = found_valid & ~found_spoiled & ~stale_set[found_bank] & ~slow_set_late[found_bank]
                      & ~offer_collision;
  assign w_key        = {w_urgent, w_aged, w_req.cls};
  assign link_key     = {link_urgent, link_aged, link_class};
  assign link_head    = link_hit & ~link_pred_valid;
  assign link_offer   = link_valid & ~link_offered & ~stale_set[link_bank_id] & ~stale[link_bank_id];
  assign w_offer      = win_valid & w_closed & ~stale_set[w_bank_id] & ~stale[w_bank_id]
                      & ~(link_offer & (link_bank_id == w_bank_id));

  assign w_better    = ~miss_valid[w_bank_id]
                     | (w_key > {miss_urgent[w_bank_id], miss_aged[w_bank_id], miss_class[w_bank_id]});
  assign link_better = ~miss_valid[link_bank_id]
                     | (link_key > {miss_urgent[link_bank_id], miss_aged[link_bank_id], miss_class[link_bank_id]});

  // Offers that were not taken ask for a scan of their bank.
  assign w_missed    = win_valid & w_closed & ~w_offer;
  assign link_missed = link_valid & ~link_offered & ~link_offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid  <= '0;
      miss_valid <= '0;
      stale      <= '0;
    end else begin
      for (int b = 0; b < 32; b++) begin
        if (stale_set[b]) begin
          stale[b] <= 1'b1;
          if (inval_hit[b]) begin
            hit_valid[b] <= 1'b0;
          end
          if (inval_miss[b]) begin
            miss_valid[b] <= 1'b0;
          end
        end else begin
          if (scan_accept && (found_bank == 5'(b))) begin
            stale[b]      <= rescan_request_next[b];
            hit_valid[b]  <= scan_hit_valid;
            miss_valid[b] <= scan_miss_valid;
          end
          if (link_offer && (link_bank_id == 5'(b))) begin
            if (link_head) begin
              hit_valid[b] <= 1'b1;
            end else if (!link_hit && link_better) begin
              miss_valid[b] <= 1'b1;
            end
          end
          if (w_offer && (w_bank_id == 5'(b)) && w_better) begin
            miss_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

  // The fields of each bank's candidates load only at a scan or an offer of that bank, and each set sits
  // behind a clock gate of its own. Scans and offers already exclude a bank that is going stale.
  for (genvar b = 0; b < 32; b++) begin : g_candidate
    logic       scan_load;
    logic       hit_link_load;
    logic       miss_link_load;
    logic       miss_write_load;
    logic       hit_clk;
    logic       miss_clk;
    logic       held_hit_write;
    logic       held_hit_ap;
    logic       held_hit_urgent;
    logic       held_hit_aged;
    logic [1:0] held_hit_class;
    logic [5:0] held_hit_entry;
    logic       held_miss_write;
    logic       held_miss_urgent;
    logic       held_miss_aged;
    logic [1:0] held_miss_class;
    logic [5:0] held_miss_entry;

    assign scan_load       = scan_accept & (found_bank == 5'(b));
    assign hit_link_load   = link_offer & (link_bank_id == 5'(b)) & link_head;
    assign miss_link_load  = link_offer & (link_bank_id == 5'(b)) & ~link_hit & link_better;
    assign miss_write_load = w_offer & (w_bank_id == 5'(b)) & w_better;

    msch_clock_gate u_hit_gate (
      .clk     (clk),
      .enable  (~rst_n | scan_load | hit_link_load),
      .test_en (test_en),
      .gclk    (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      if (!rst_n) begin
        held_hit_write  <= 1'b0;
        held_hit_ap     <= 1'b0;
        held_hit_urgent <= 1'b0;
        held_hit_aged   <= 1'b0;
        held_hit_class  <= '0;
        held_hit_entry  <= '0;
      end else if (hit_link_load) begin
        held_hit_write  <= link_write;
        held_hit_ap     <= link_precharge & link_last;
        held_hit_urgent <= link_urgent;
        held_hit_aged   <= link_aged;
        held_hit_class  <= link_class;
        held_hit_entry  <= link_entry;
      end else begin
        held_hit_write  <= scan_hit_write;
        held_hit_ap     <= scan_hit_ap;
        held_hit_urgent <= scan_hit_urgent;
        held_hit_aged   <= scan_hit_aged;
        held_hit_class  <= scan_hit_class;
        held_hit_entry  <= scan_hit_entry;
      end
    end

    msch_clock_gate u_miss_gate (
      .clk     (clk),
      .enable  (~rst_n | scan_load | miss_link_load | miss_write_load),
      .test_en (test_en),
      .gclk    (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      if (!rst_n) begin
        held_miss_write  <= 1'b0;
        held_miss_urgent <= 1'b0;
        held_miss_aged   <= 1'b0;
        held_miss_class  <= '0;
        held_miss_entry  <= '0;
      end else if (miss_write_load) begin
        held_miss_write  <= w_req.write;
        held_miss_urgent <= w_urgent;
        held_miss_aged   <= w_aged;
        held_miss_class  <= w_req.cls;
        held_miss_entry  <= alloc;
      end else if (miss_link_load) begin
        held_miss_write  <= link_write;
        held_miss_urgent <= link_urgent;
        held_miss_aged   <= link_aged;
        held_miss_class  <= link_class;
        held_miss_entry  <= link_entry;
      end else begin
        held_miss_write  <= scan_miss_write;
        held_miss_urgent <= scan_miss_urgent;
        held_miss_aged   <= scan_miss_aged;
        held_miss_class  <= scan_miss_class;
        held_miss_entry  <= scan_miss_entry;
      end
    end

    assign hit_write[b]   = held_hit_write;
    assign hit_ap[b]      = held_hit_ap;
    assign hit_urgent[b]  = held_hit_urgent;
    assign hit_aged[b]    = held_hit_aged;
    assign hit_class[b]   = held_hit_class;
    assign hit_entry[b]   = held_hit_entry;
    assign miss_write[b]  = held_miss_write;
    assign miss_urgent[b] = held_miss_urgent;
    assign miss_aged[b]   = held_miss_aged;
    assign miss_class[b]  = held_miss_class;
    assign miss_entry[b]  = held_miss_entry;
  end

endmodule
