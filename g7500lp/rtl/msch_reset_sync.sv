// Two-flop reset synchronizer with a test-mode bypass.
module msch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional;

  // Assertion is synchronized too, because no scan flop in the kit has an asynchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // BYPASS
  // The bypass is built from kit cells, because synthesis otherwise merges it into a glitch-free gate
  // whose consensus term lets the raw pin reach the reset net with test_mode low.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
