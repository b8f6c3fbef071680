// ============================================================================
// sram_256x64.sv : ladder bank macro behind a clock gate
// ============================================================================

module sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic macro_clk;

  // Reset holds the gate open so the macro sees clock edges during reset
  clock_gate u_cg (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
