// ============================================================================
// fill_egress.sv : fill and result queues to the east ports
// ============================================================================

module fill_egress
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  // From the allocation engine
  input  logic         fill_push,
  input  logic [127:0] fill_record,
  output logic         fill_room,

  // From the uncross engine
  input  logic         res_push,
  input  logic [63:0]  res_record,
  output logic         res_pop,

  // East ports
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  localparam int FILL_DEPTH     = 4;

  // The east port registers also take the chip reset from its first
  // register at the west edge, so that fill_valid and res_valid fall one
  // edge after rst_n is sampled low rather than after the reset tree. The
  // raw pin would leave too little of the cycle for the trip across the die.
  logic port_reset;

  assign port_reset = rst | ~rst_n;
  localparam int FILL_POINTER   = $clog2(FILL_DEPTH);
  localparam int FILL_COUNT     = $clog2(FILL_DEPTH + 1);
  localparam int RESULT_POINTER = $clog2(RESULT_DEPTH);
  localparam int RESULT_COUNT   = $clog2(RESULT_DEPTH + 1);

  // ==========================================================================
  // Fill queue
  // ==========================================================================

  logic [FILL_DEPTH-1:0][127:0] fill_entry;
  logic [FILL_POINTER-1:0]      fill_write;
  logic [FILL_POINTER-1:0]      fill_read;
  logic [FILL_COUNT-1:0]        fill_count;
  logic [FILL_COUNT-1:0]        fill_count_next;
  logic                         fill_take;
  logic                         fill_load;

  assign fill_take       = fill_valid & fill_ready;
  assign fill_load       = (fill_count != '0) & (~fill_valid | fill_take) & ~port_reset;
  assign fill_count_next = fill_count + FILL_COUNT'(fill_push) - FILL_COUNT'(fill_load);

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_entry[fill_write] <= fill_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= '0;
      fill_read  <= '0;
      fill_count <= '0;
      fill_room  <= 1'b0;
    end else begin
      fill_write <= fill_write + FILL_POINTER'(fill_push);
      fill_read  <= fill_read + FILL_POINTER'(fill_load);
      fill_count <= fill_count_next;
      fill_room  <= fill_count_next <= FILL_COUNT'(FILL_DEPTH - 2);
    end
  end

  // Fill port register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      fill_valid <= 1'b0;
    end else if (fill_load) begin
      fill_valid <= 1'b1;
    end else if (fill_take) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_data <= fill_entry[fill_read];
    end
  end

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic [RESULT_DEPTH-1:0][63:0] res_entry;
  logic [RESULT_POINTER-1:0]     res_write;
  logic [RESULT_POINTER-1:0]     res_read;
  logic [RESULT_COUNT-1:0]       res_count;
  logic                          res_empty;
  logic                          res_take;
  logic                          res_space;
  logic                          res_load;
  logic                          res_direct;
  logic                          res_enqueue;

  // A result that finds the queue empty and the port register free goes
  // straight to the port register, one cycle ahead of the queue.
  assign res_take    = res_valid & res_ready;
  assign res_space   = (~res_valid | res_take) & ~port_reset;
  assign res_load    = ~res_empty & res_space;
  assign res_direct  = res_empty & res_space & res_push;
  assign res_enqueue = res_push & ~res_direct;

  always_ff @(posedge clk) begin
    if (res_enqueue) begin
      res_entry[res_write] <= res_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_write <= '0;
      res_read  <= '0;
      res_count <= '0;
      res_empty <= 1'b1;
    end else begin
      res_write <= res_write + RESULT_POINTER'(res_enqueue);
      res_read  <= res_read + RESULT_POINTER'(res_load);
      res_count <= res_count + RESULT_COUNT'(res_enqueue) - RESULT_COUNT'(res_load);
      res_empty <= (res_count + RESULT_COUNT'(res_enqueue) - RESULT_COUNT'(res_load)) == '0;
    end
  end

  // Result port register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_valid <= 1'b0;
    end else if (res_load || res_direct) begin
      res_valid <= 1'b1;
    end else if (res_take) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_data <= res_entry[res_read];
    end else if (res_direct) begin
      res_data <= res_record;
    end
  end

  // Result credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      res_pop <= 1'b0;
    end else begin
      res_pop <= res_take;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fill_queue_overflow : assert property (@(posedge clk)
    rst || !fill_push || (fill_count < FILL_COUNT'(FILL_DEPTH)));

  result_queue_overflow : assert property (@(posedge clk)
    rst || !res_enqueue || (res_count < RESULT_COUNT'(RESULT_DEPTH)));

endmodule
