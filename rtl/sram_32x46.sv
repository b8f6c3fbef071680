// ============================================================================
// sram_32x46.sv : instrument table macro behind a clock gate
// ============================================================================

module sram_32x46 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst,
  input  logic          ce,
  input  logic          we,
  input  logic [4:0]    addr,
  input  logic [45:0]   wdata,
  output logic [45:0]   rdata
);

  logic macro_clk;

  // Reset holds the gate open so the macro sees clock edges during reset
  clock_gate u_cg (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
