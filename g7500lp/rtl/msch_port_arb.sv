// Port arbiter: priority groups with weights and timed group disabling, round robin inside a group.
module msch_port_arb
  import msch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           head_valid,
  input  logic [7:0][63:0]     head_data,
  output logic [7:0]           head_pop,
  input  logic                 queue_ready,
  input  logic [15:0]          port_class,
  input  logic [31:0]          group_weight,
  input  logic [7:0]           group_hold,
  output logic                 win_valid,
  output logic [2:0]           win_port,
  output logic [63:0]          win_data
);

  // GROUP MEMBERSHIP
  // PORT_CLASS comes from the configuration registers across the block on cfg_clk, so it is registered
  // here to keep that wire off the path to head_pop.
  logic [15:0]     port_group;
  logic [3:0][7:0] group_heads;
  logic [3:0]      group_pending;
  logic [3:0]      lower_pending;
  logic [3:0]      group_open;
  logic [3:1][7:0] bar_timer;      // cycles left with the group and those above it barred
  logic [3:1]      bar_active;

  always_ff @(posedge clk) begin
    port_group <= port_class;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign group_heads[g][p] = head_valid[p] & (port_group[2*p +: 2] == 2'(g));
    end

    assign group_pending[g] = |group_heads[g];
  end

  assign lower_pending[0] = 1'b0;
  assign lower_pending[1] = group_pending[0];
  assign lower_pending[2] = |group_pending[1:0];
  assign lower_pending[3] = |group_pending[2:0];

  assign bar_active[1] = bar_timer[1] != 8'd0;
  assign bar_active[2] = bar_timer[2] != 8'd0;
  assign bar_active[3] = bar_timer[3] != 8'd0;

  assign group_open[0] = 1'b1;
  assign group_open[1] = ~bar_active[1];
  assign group_open[2] = ~|bar_active[2:1];
  assign group_open[3] = ~|bar_active[3:1];

  // GROUP PICK
  logic [3:0] group_candidates;
  logic [3:0] group_win;
  logic [1:0] win_group;

  assign group_candidates = group_pending & group_open;

  always_comb begin
    group_win = 4'b0000;
    win_group = 2'd0;
    if (group_candidates[3]) begin
      group_win = 4'b1000;
      win_group = 2'd3;
    end else if (group_candidates[2]) begin
      group_win = 4'b0100;
      win_group = 2'd2;
    end else if (group_candidates[1]) begin
      group_win = 4'b0010;
      win_group = 2'd1;
    end else if (group_candidates[0]) begin
      group_win = 4'b0001;
    end
  end

  // ROUND ROBIN INSIDE EACH GROUP
  logic [3:0][2:0] last_port;
  logic [3:0][7:0] after_last;
  logic [3:0][7:0] round_pick;
  logic [7:0]      grant;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      after_last[g] = group_heads[g] & ~((8'd2 << last_port[g]) - 8'd1);
      if (after_last[g] != 8'd0) begin
        round_pick[g] = after_last[g] & (~after_last[g] + 8'd1);
      end else begin
        round_pick[g] = group_heads[g] & (~group_heads[g] + 8'd1);
      end
    end
  end

  always_comb begin
    grant = 8'd0;
    for (int g = 0; g < 4; g++) begin
      grant = grant | (round_pick[g] & {8{group_win[g]}});
    end
  end

  assign head_pop = grant & {8{queue_ready}};

  // WINNER REGISTER
  logic [2:0]  grant_port;
  logic [63:0] grant_data;
  logic        granted;

  assign granted = |head_pop;

  always_comb begin
    grant_port = 3'd0;
    grant_data = 64'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_port = grant_port | (head_pop[p] ? 3'(p) : 3'd0);
      grant_data = grant_data | (head_data[p] & {64{head_pop[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    win_port <= grant_port;
    win_data <= grant_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= {4{3'd7}};
    end else if (granted) begin
      last_port[win_group] <= grant_port;
    end
  end

  // GROUP BARRING
  // Each group counts its grants while a lower group holds an eligible head. A bar counts only cycles in
  // which the queue can take a request, because a bar that runs out while the queue is full lets no lower
  // group in. Group 0 has no lower group, so it never counts.
  logic [3:1][7:0] grant_count;
  logic [7:0]      win_count;
  logic [7:0]      win_weight;
  logic [7:0]      count_next;
  logic            bar_starts;

  always_comb begin
    win_count = 8'd0;
    for (int g = 1; g < 4; g++) begin
      if (win_group == 2'(g)) begin
        win_count = grant_count[g];
      end
    end
  end

  assign win_weight = group_weight[8*win_group +: 8];
  assign count_next = win_count + 8'd1;
  assign bar_starts = granted & lower_pending[win_group] & (win_weight != 8'd0) & (count_next >= win_weight);

  always_ff @(posedge clk) begin
    for (int g = 1; g < 4; g++) begin
      if (!rst_n) begin
        grant_count[g] <= 8'd0;
      end else if (granted && lower_pending[g] && win_weight != 8'd0 && win_group == 2'(g)) begin
        grant_count[g] <= bar_starts ? 8'd0 : count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 1; g < 4; g++) begin
      if (!rst_n) begin
        bar_timer[g] <= 8'd0;
      end else if (bar_starts && win_group == 2'(g)) begin
        bar_timer[g] <= group_hold;
      end else if (bar_active[g] && queue_ready) begin
        bar_timer[g] <= bar_timer[g] - 8'd1;
      end
    end
  end

endmodule
