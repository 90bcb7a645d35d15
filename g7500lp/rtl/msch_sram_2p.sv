// Two-port 64x64 SRAM wrapper with the read and write clocks gated by their enables.
module msch_sram_2p (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // PORT CLOCK GATES
  msch_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  msch_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  // MACRO
  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
