// Per-bank refresh debt and bank-pair rotation per rank, and the recovery after a core reset.
module msch_refresh
  import msch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  config_t         cfg,
  input  logic            dfi_init_complete,

  // grants made in this cycle
  input  logic [1:0]      grant_ref,
  input  logic [1:0]      grant_preab,

  // traffic state
  input  logic            port_accept,
  input  logic            ports_busy,
  input  logic            queue_empty,

  // requests to the select
  output logic [1:0]      ref_request,
  output logic [1:0]      ref_urgent,
  output logic [1:0]      ref_limit_after,
  output logic [1:0][2:0] ref_pair,
  output logic            recovery,
  output logic [1:0]      preab_request,
  output logic            idle_precharge
);

  // INTERVAL
  logic [15:0] interval;
  logic        tick;

  assign tick = (interval + 16'd1 >= cfg.t_refipb);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (tick) begin
      interval <= '0;
    end else begin
      interval <= interval + 16'd1;
    end
  end

  // DEBT PER RANK
  // The debt is signed, since pulled-in refreshes take it below zero. It starts at the postponement limit,
  // because a core reset alone loses track of what the DRAM is owed.
  logic signed [5:0]      limit;
  logic signed [5:0]      floor;
  logic [1:0][5:0]        debt;
  logic [1:0][5:0]        debt_next;

  assign limit = signed'({2'b00, cfg.ref_postpone});
  assign floor = -signed'({2'b00, cfg.ref_pullin});

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      debt_next[r] = debt[r];
      if (tick && (signed'(debt[r]) <= limit)) begin
        debt_next[r] = debt_next[r] + 6'd1;
      end
      if (grant_ref[r]) begin
        debt_next[r] = debt_next[r] - 6'd1;
      end
    end
  end

  logic [1:0] ref_wanted;
  logic [1:0] ref_owed;
  logic       pullin_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        debt[r]            <= {2'b00, cfg.ref_postpone};
        ref_pair[r]        <= '0;
        ref_wanted[r]      <= 1'b0;
        ref_owed[r]        <= 1'b0;
        ref_urgent[r]      <= 1'b0;
        ref_limit_after[r] <= 1'b0;
      end
      idle_precharge <= 1'b0;
      pullin_block   <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        debt[r] <= debt_next[r];
        if (grant_ref[r]) begin
          ref_pair[r] <= ref_pair[r] + 3'd1;
        end
        ref_urgent[r]      <= cfg.refresh_en & (signed'(debt_next[r]) >= limit);
        ref_limit_after[r] <= cfg.refresh_en & (signed'(debt_next[r]) > limit);
        ref_owed[r]        <= signed'(debt_next[r]) >= 6'sd1;
        ref_wanted[r]      <= cfg.refresh_en & ((signed'(debt_next[r]) >= 6'sd1)
                                                | (idle_precharge & (signed'(debt_next[r]) > floor)));
      end
      idle_precharge <= ~ports_busy & queue_empty;
      pullin_block   <= port_accept | ports_busy;
    end
  end

  // A pull-in must not start once a port has taken a request, or that request waits out tRFCpb. The
  // registered idle state lags an acceptance by two edges, so a flop fed straight from the port handshakes
  // holds pull-ins off from the first cycle after the accepting edge.
  for (genvar r = 0; r < 2; r++) begin : g_request
    assign ref_request[r] = ref_wanted[r] & (ref_owed[r] | ~pullin_block);
  end

  // RECOVERY
  // After release the DRAM may still be bound by the timing of commands sent before the reset, at values
  // that may have been written since. Every rule is shorter than 511 cycles at any register value, so both
  // ranks get a PREab only once the elapsed count saturates.
  typedef enum logic [1:0] {
    WAIT_TIMERS,
    PREAB_RANK0,
    PREAB_RANK1,
    RUNNING
  } recovery_t;

  recovery_t  state;
  logic [8:0] elapsed;
  logic       waited;

  assign waited = (elapsed == 9'h1FF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= WAIT_TIMERS;
      elapsed <= '0;
    end else begin
      if (elapsed != 9'h1FF) begin
        elapsed <= elapsed + 9'd1;
      end
      case (state)
        WAIT_TIMERS: begin
          if (waited && cfg.enable && dfi_init_complete) begin
            state <= PREAB_RANK0;
          end
        end
        PREAB_RANK0: begin
          if (grant_preab[0]) begin
            state <= PREAB_RANK1;
          end
        end
        PREAB_RANK1: begin
          if (grant_preab[1]) begin
            state <= RUNNING;
          end
        end
        default: begin
          state <= RUNNING;
        end
      endcase
    end
  end

  assign recovery      = (state != RUNNING);
  assign preab_request = {state == PREAB_RANK1, state == PREAB_RANK0};

endmodule
