// Power-up wrapper of the bench that places a DFI state inside the block when the bench asks for one.
module msch_powerup_tb;

  msch_tb u_bench ();

  // A procedural write to the flops, as at power-up; the block's own logic takes over at the next edge.
  always @(u_bench.dfi_state_placed) begin
    u_bench.dut.u_cmd_gen.dfi_cs      = 2'b01;
    u_bench.dut.u_cmd_gen.dfi_address = u_bench.dfi_state_address;
    u_bench.dut.u_cmd_gen.act2_word   = u_bench.dfi_state_act2_word;
    u_bench.dut.u_cmd_gen.act2_cs     = u_bench.dfi_state_act2_cs;
  end

endmodule
