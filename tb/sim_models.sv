// ============================================================================
// sim_models.sv : clock gate and SRAM models for simulation
// ============================================================================

// Latch-based gate, transparent while CLK is low
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The kit's fakeram models OR the write data into the old word, which leaves
// a word unknown for good once it has held X. These models replace the word
// and keep the kit's X behaviour: an unknown control input spoils every word,
// and a clock edge without ce_in makes the read data unknown.
module sim_fakeram #(
  parameter int BITS         = 64,
  parameter int WORDS        = 256,
  parameter int ADDRESS_BITS = 8
) (
  input                         clk,
  input                         ce_in,
  input                         we_in,
  input      [ADDRESS_BITS-1:0] addr_in,
  input      [BITS-1:0]         wd_in,
  output reg [BITS-1:0]         rd_out
);

  reg [BITS-1:0] memory [0:WORDS-1];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (int word = 0; word < WORDS; word++) memory[word] <= 'x;
      rd_out <= 'x;
    end else begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  sim_fakeram #(.BITS(64), .WORDS(256), .ADDRESS_BITS(8)) u_model (.*);

endmodule

module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  sim_fakeram #(.BITS(256), .WORDS(256), .ADDRESS_BITS(8)) u_model (.*);

endmodule

module fakeram_32x46 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [4:0]  addr_in,
  input  [45:0] wd_in,
  output [45:0] rd_out
);

  sim_fakeram #(.BITS(46), .WORDS(32), .ADDRESS_BITS(5)) u_model (.*);

endmodule
