// ============================================================================
// sram_256x256.sv : order log macro behind a clock gate
// ============================================================================

module sram_256x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  logic macro_clk;

  // Reset holds the gate open so the macro sees clock edges during reset
  clock_gate u_cg (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
