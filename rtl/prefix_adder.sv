// ============================================================================
// prefix_adder.sv : Kogge-Stone adder with a fixed carry in
// ============================================================================

// The adder stays a module of its own through synthesis, so that its logic
// is mapped against its own longest carry. Flattened, it was mapped against
// the slowest logic of the whole slice and became a carry chain that missed
// the period after placement.
(* keep_hierarchy *)
module prefix_adder #(
  parameter int   WIDTH    = 22,
  parameter logic CARRY_IN = 1'b0
) (
  input  logic [WIDTH-1:0]            a,
  input  logic [WIDTH-1:0]            b,
  output logic [WIDTH-1:0]            sum
);

  // Carries into bits 1 to WIDTH-1 come from a prefix over bits 0 to WIDTH-2
  localparam int SPAN_BITS = WIDTH - 1;
  localparam int LEVELS    = $clog2(SPAN_BITS);

  logic [WIDTH-1:0]                   half_sum;
  logic [LEVELS:0][SPAN_BITS-1:0]     span_generate;
  logic [LEVELS:0][SPAN_BITS-1:0]     span_propagate;

  // Bit generate and propagate, with the carry in folded into bit 0
  assign half_sum = a ^ b;

  assign span_generate[0]  = (a[SPAN_BITS-1:0] & b[SPAN_BITS-1:0]) | {{(SPAN_BITS-1){1'b0}}, half_sum[0] & CARRY_IN};
  assign span_propagate[0] = half_sum[SPAN_BITS-1:0];

  // Level l joins each bit with the bit 2^l below it
  generate
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;

      for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
        if (i < SPAN) begin : g_done
          assign span_generate[level+1][i]  = span_generate[level][i];
          assign span_propagate[level+1][i] = span_propagate[level][i];
        end else begin : g_node
          assign span_generate[level+1][i]  = span_generate[level][i] | (span_propagate[level][i] & span_generate[level][i-SPAN]);
          assign span_propagate[level+1][i] = span_propagate[level][i] & span_propagate[level][i-SPAN];
        end
      end
    end
  endgenerate

  // Sum
  assign sum = half_sum ^ {span_generate[LEVELS], CARRY_IN};

endmodule
