// ============================================================================
// allocation_engine.sv : outcome queue and fills by price, tier, time
// ============================================================================

module allocation_engine
  import fba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Outcome queue
  input  logic                        out_push,
  input  outcome_t                    out_record,
  output logic                        out_pop,

  // Order log reads, data in T+2
  output logic                        log_rd_valid,
  output logic [LOGS-1:0][7:0]        log_rd_addr,
  input  logic [LOGS-1:0]             log_rd_ready,
  input  logic [LOGS-1:0][255:0]      log_rd_data,

  // Fill queue
  output logic                        fill_push,
  output logic [127:0]                fill_record,
  input  logic                        fill_room,

  // Allocation end to the sequencer
  output logic                        alloc_done,
  output logic [5:0]                  alloc_instrument,
  output logic [6:0]                  alloc_end
);

  localparam int LANES         = 4;
  localparam int TIERS         = 4;
  localparam int QUEUE_POINTER = $clog2(OUTCOME_DEPTH);
  localparam int QUEUE_COUNT   = $clog2(OUTCOME_DEPTH + 1);

  // Remaining share per tier, signed: it goes below zero once a tier is spent
  typedef logic signed [VOLUME_BITS:0] remainder_t;

  typedef enum logic [1:0] {
    IDLE,
    TOTAL,
    FILL
  } phase_t;

  typedef struct packed {
    logic                       valid;
    logic                       fill_pass;
    logic [1:0]                 rotation;
    logic [LOGS-1:0][LANES-1:0] in_batch;
    logic [3:0]                 first_index;
    logic [3:0]                 last_index;
    logic                       last_beat;
  } read_tag_t;

  typedef struct packed {
    logic [31:0]                handle;
    logic                       side;
    logic [QUANTITY_BITS-1:0]   quantity;
    logic [1:0]                 tier;
    logic                       full;
    logic                       shared;
  } entry_t;

  typedef logic [QUANTITY_BITS+1:0] partial_t;

  // Remainder less four partial totals, in carry-save form
  function automatic remainder_t subtract_four(remainder_t base, partial_t [LOGS-1:0] partial);
    remainder_t sum;
    remainder_t carry;
    remainder_t operand;
    logic [VOLUME_BITS-1:0] majority;

    sum   = base;
    carry = ~remainder_t'(partial[0]);
    for (int k = 1; k < LOGS; k++) begin
      operand  = ~remainder_t'(partial[k]);
      majority = VOLUME_BITS'((sum & carry) | (sum & operand) | (carry & operand));
      sum      = sum ^ carry ^ operand;
      carry    = {majority[VOLUME_BITS-1:0], 1'b1};
    end
    return sum - ~carry;
  endfunction

  // ==========================================================================
  // Outcome queue
  // ==========================================================================

  outcome_t [OUTCOME_DEPTH-1:0]       queue;
  logic [QUEUE_POINTER-1:0]           queue_write;
  logic [QUEUE_POINTER-1:0]           queue_read;
  logic [QUEUE_COUNT-1:0]             queue_count;
  logic                               queue_pop;
  outcome_t                           batch;
  logic [6:0]                         batch_size;

  assign batch      = queue[queue_read];
  assign batch_size = batch.tail - batch.head;

  always_ff @(posedge clk) begin
    if (out_push) begin
      queue[queue_write] <= out_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      out_pop     <= 1'b0;
    end else begin
      queue_write <= queue_write + QUEUE_POINTER'(out_push);
      queue_read  <= queue_read + QUEUE_POINTER'(queue_pop);
      queue_count <= queue_count + QUEUE_COUNT'(out_push) - QUEUE_COUNT'(queue_pop);
      out_pop     <= queue_pop;
    end
  end

  // ==========================================================================
  // Sequence of passes
  // ==========================================================================

  phase_t                             phase;
  logic [4:0]                         read_word;
  logic [4:0]                         first_word;
  logic [4:0]                         last_word;
  logic [4:0]                         words_left;
  logic                               last_beat;
  logic                               read_take;
  logic                               fill_beats_left;
  logic                               fill_read_request;
  logic                               start;
  logic                               finish;
  logic                               buffer_free;
  logic                               last_taken;
  read_tag_t                          read_issue;
  read_tag_t                          read_flight;
  read_tag_t                          read_return;

  // Words are counted linearly over the 7-bit ring pointers, so a full ring
  // that starts inside a word reads that word once more at its end.
  assign first_word = batch.head[6:2];
  assign last_word  = 5'((batch.tail - 7'd1) >> 2);
  assign words_left = last_word - read_word;
  assign last_beat  = words_left < 5'd4;

  assign start  = (phase == IDLE) && (queue_count != '0);
  assign finish = (start && (batch_size == 7'd0)) || last_taken;

  assign fill_read_request = (phase == FILL) && fill_beats_left && buffer_free
                             && !(read_flight.valid && read_flight.fill_pass)
                             && !(read_return.valid && read_return.fill_pass);

  // Issue only when every log can take the read, so the four words of a
  // beat always return together. This puts log_rd_ready through one gate
  // onto log_rd_valid, which is short because the logs register their
  // readies.
  assign log_rd_valid = ((phase == TOTAL) || fill_read_request) && (&log_rd_ready);
  assign read_take    = log_rd_valid;
  assign queue_pop    = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= IDLE;
      fill_beats_left <= 1'b0;
    end else begin
      if (start && (batch_size != 7'd0)) begin
        phase <= TOTAL;
      end
      if ((phase == TOTAL) && read_take && last_beat) begin
        phase           <= FILL;
        fill_beats_left <= 1'b1;
      end
      if ((phase == FILL) && read_take && last_beat) begin
        fill_beats_left <= 1'b0;
      end
      if (last_taken) begin
        phase <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= first_word;
    end else if (read_take && last_beat) begin
      read_word <= first_word;
    end else if (read_take) begin
      read_word <= read_word + 5'd4;
    end
  end

  // ==========================================================================
  // Log read addresses and beat tags
  // ==========================================================================

  logic [1:0]                         rotation;

  // Word w sits in log (w + instrument) mod 4
  assign rotation = read_word[1:0] + batch.instrument[1:0];

  logic [LOGS-1:0][LANES-1:0]         in_batch;

  generate
    for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_address
      logic [4:0] word;

      assign word                   = read_word + {3'd0, 2'(log_index) - rotation};
      assign log_rd_addr[log_index] = {batch.instrument, word[3:2]};
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign in_batch[log_index][l] = 7'({word, 2'(l)} - batch.head) < batch_size;
      end
    end
  endgenerate

  always_comb begin
    read_issue.valid       = read_take;
    read_issue.fill_pass   = (phase == FILL);
    read_issue.rotation    = rotation;
    read_issue.in_batch    = in_batch;
    read_issue.first_index = (read_word == first_word) ? {2'd0, batch.head[1:0]} : 4'd0;
    read_issue.last_index  = last_beat ? 4'(batch.tail - 7'd1 - {read_word, 2'd0}) : 4'd15;
    read_issue.last_beat   = last_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_flight <= '0;
      read_return <= '0;
    end else begin
      read_flight <= read_issue;
      read_return <= read_flight;
    end
  end

  // ==========================================================================
  // Pass 1: totals at the rationed ticks
  // ==========================================================================

  // Record fields as returned, log by log
  logic [LOGS-1:0][LANES-1:0][31:0]              record_handle;
  logic [LOGS-1:0][LANES-1:0]                    record_side;
  logic [LOGS-1:0][LANES-1:0][5:0]               record_tick;
  logic [LOGS-1:0][LANES-1:0][QUANTITY_BITS-1:0] record_quantity;
  logic [LOGS-1:0][LANES-1:0][1:0]               record_tier;
  logic [LOGS-1:0][LANES-1:0][6:0]               record_reserved;

  logic [5:0]                                    rationed_low;
  logic [5:0]                                    rationed_high;
  logic [LOGS-1:0][LANES-1:0]                    at_low;
  logic [LOGS-1:0][LANES-1:0]                    at_high;

  // Copies of the head outcome's run bounds keep the queue read mux off
  // the 16 tick compares. The head stays put from start to finish, and
  // log data of a batch returns at least two cycles after its start.
  always_ff @(posedge clk) begin
    rationed_low  <= batch.lo;
    rationed_high <= batch.hi;
  end

  generate
    for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_record
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        log_record_t record;

        assign record                        = log_rd_data[log_index][64*l +: 64];
        assign record_handle[log_index][l]   = record.handle;
        assign record_side[log_index][l]     = record.side;
        assign record_tick[log_index][l]     = record.tick;
        assign record_quantity[log_index][l] = record.quantity;
        assign record_tier[log_index][l]     = record.tier;
        assign record_reserved[log_index][l] = {record.spare, record.zero};
        assign at_low[log_index][l]          = read_return.in_batch[log_index][l] && record.side && (record.tick == rationed_low);
        assign at_high[log_index][l]         = read_return.in_batch[log_index][l] && !record.side && (record.tick == rationed_high);
      end
    end
  endgenerate

  // Partial t of log L sums its records at the rationed tick whose tier is
  // above t, so remainder t loses every higher tier.
  partial_t [LOGS-1:0][TIERS-2:0]                sell_partial;
  partial_t [LOGS-1:0][TIERS-2:0]                buy_partial;
  partial_t [LOGS-1:0][TIERS-2:0]                total_sell;
  partial_t [LOGS-1:0][TIERS-2:0]                total_buy;
  logic                                          total_valid;
  remainder_t [TIERS-1:0]                        remainder_sell;
  remainder_t [TIERS-1:0]                        remainder_buy;

  generate
    for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_partial
      for (genvar t = 0; t < TIERS - 1; t++) begin : g_tier
        partial_t [LANES-1:0] sell_term;
        partial_t [LANES-1:0] buy_term;

        for (genvar l = 0; l < LANES; l++) begin : g_lane
          logic counted;

          assign counted      = record_tier[log_index][l] > 2'(t);
          assign sell_term[l] = (counted && at_low[log_index][l]) ? {2'd0, record_quantity[log_index][l]} : '0;
          assign buy_term[l]  = (counted && at_high[log_index][l]) ? {2'd0, record_quantity[log_index][l]} : '0;
        end
        assign sell_partial[log_index][t] = (sell_term[0] + sell_term[1]) + (sell_term[2] + sell_term[3]);
        assign buy_partial[log_index][t]  = (buy_term[0] + buy_term[1]) + (buy_term[2] + buy_term[3]);
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    total_sell <= sell_partial;
    total_buy  <= buy_partial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= read_return.valid && !read_return.fill_pass;
    end
  end

  // ==========================================================================
  // Pass 2: beat buffer
  // ==========================================================================

  entry_t [LOGS*LANES-1:0]            buffer;
  logic                               buffer_valid;
  logic [1:0]                         buffer_rotation;
  logic [3:0]                         buffer_index;
  logic [3:0]                         buffer_last_index;
  logic                               buffer_last_beat;
  logic                               buffer_move;
  logic                               buffer_empties;
  logic [1:0]                         buffer_log;
  logic                               current_valid;
  logic                               current_take;

  assign buffer_move    = buffer_valid && (!current_valid || current_take);
  assign buffer_empties = buffer_move && (buffer_index == buffer_last_index);
  assign buffer_free    = !buffer_valid || buffer_empties;
  assign buffer_log     = buffer_index[3:2] + buffer_rotation;

  generate
    for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_buffer
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        entry_t arriving;

        assign arriving.handle   = record_handle[log_index][l];
        assign arriving.side     = record_side[log_index][l];
        assign arriving.quantity = record_quantity[log_index][l];
        assign arriving.tier     = record_tier[log_index][l];
        assign arriving.full     = record_side[log_index][l] ? (record_tick[log_index][l] < rationed_low) : (record_tick[log_index][l] > rationed_high);
        assign arriving.shared   = record_side[log_index][l] ? (record_tick[log_index][l] == rationed_low) : (record_tick[log_index][l] == rationed_high);

        always_ff @(posedge clk) begin
          if (read_return.valid && read_return.fill_pass) begin
            buffer[LANES*log_index+l] <= arriving;
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (read_return.valid && read_return.fill_pass) begin
      buffer_rotation   <= read_return.rotation;
      buffer_last_index <= read_return.last_index;
      buffer_last_beat  <= read_return.last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (read_return.valid && read_return.fill_pass) begin
      buffer_valid <= 1'b1;
    end else if (buffer_empties) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_return.valid && read_return.fill_pass) begin
      buffer_index <= read_return.first_index;
    end else if (buffer_move) begin
      buffer_index <= buffer_index + 4'd1;
    end
  end

  // ==========================================================================
  // Pass 2: fill of each record
  // ==========================================================================

  entry_t                             current;
  logic                               current_last;
  remainder_t                         available;
  logic [QUANTITY_BITS-1:0]           fill_quantity;

  assign current_take = current_valid && fill_room;
  assign last_taken   = current_take && current_last;

  always_ff @(posedge clk) begin
    if (buffer_move) begin
      current      <= buffer[{buffer_log, buffer_index[1:0]}];
      current_last <= buffer_last_beat && (buffer_index == buffer_last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (buffer_move) begin
      current_valid <= 1'b1;
    end else if (current_take) begin
      current_valid <= 1'b0;
    end
  end

  assign available = current.side ? remainder_sell[current.tier] : remainder_buy[current.tier];

  always_comb begin
    if (current.full) begin
      fill_quantity = current.quantity;
    end else if (!current.shared || (available <= 0)) begin
      fill_quantity = '0;
    end else if (available >= remainder_t'({1'b0, current.quantity})) begin
      fill_quantity = current.quantity;
    end else begin
      fill_quantity = available[QUANTITY_BITS-1:0];
    end
  end

  // Remainders: share at the start, less higher tiers in pass 1, less each
  // shared record of the tier in pass 2. Each carry-save step of the pass 1
  // subtraction puts the +1 of one inverted partial into its free carry bit.
  generate
    for (genvar t = 0; t < TIERS; t++) begin : g_remainder
      remainder_t spent_sell;
      remainder_t spent_buy;

      if (t < TIERS - 1) begin : g_counted
        assign spent_sell = subtract_four(remainder_sell[t], {total_sell[3][t], total_sell[2][t], total_sell[1][t], total_sell[0][t]});
        assign spent_buy  = subtract_four(remainder_buy[t], {total_buy[3][t], total_buy[2][t], total_buy[1][t], total_buy[0][t]});
      end else begin : g_top
        assign spent_sell = remainder_sell[t];
        assign spent_buy  = remainder_buy[t];
      end

      always_ff @(posedge clk) begin
        if (start) begin
          remainder_sell[t] <= remainder_t'({1'b0, batch.share_sell});
          remainder_buy[t]  <= remainder_t'({1'b0, batch.share_buy});
        end else if (total_valid) begin
          remainder_sell[t] <= spent_sell;
          remainder_buy[t]  <= spent_buy;
        end else if (current_take && current.shared && (current.tier == 2'(t))) begin
          if (current.side) begin
            remainder_sell[t] <= available - remainder_t'({1'b0, current.quantity});
          end else begin
            remainder_buy[t] <= available - remainder_t'({1'b0, current.quantity});
          end
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Fill record and allocation end
  // ==========================================================================

  always_ff @(posedge clk) begin
    fill_record      <= {current.handle, batch.batch, batch.instrument, current.side, current_last, batch.price,
                         fill_quantity, current.quantity, batch.buy_count, batch.sell_count};
    alloc_instrument <= batch.instrument;
    alloc_end        <= batch.tail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_push  <= 1'b0;
      alloc_done <= 1'b0;
    end else begin
      fill_push  <= current_take;
      alloc_done <= finish;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  outcome_queue_overflow : assert property (@(posedge clk)
    rst || !out_push || (queue_count < QUEUE_COUNT'(OUTCOME_DEPTH)));

  share_within_volume : assert property (@(posedge clk)
    rst || (queue_count == '0) || ((batch.share_sell <= batch.volume) && (batch.share_buy <= batch.volume)));

  buffer_overrun : assert property (@(posedge clk)
    rst || !(read_return.valid && read_return.fill_pass) || !buffer_valid || buffer_empties);

  // Reserved record bits are zero in every record of a batch
  generate
    for (genvar log_index = 0; log_index < LOGS; log_index++) begin : g_log
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        record_format : assert property (@(posedge clk)
          rst || !read_return.valid || !read_return.in_batch[log_index][l] || (record_reserved[log_index][l] == 7'd0));
      end
    end
  endgenerate

  // The rationed tick holds at least its share on each side, so the last
  // tier's remainder is spent when the batch ends.
  share_spent : assert property (@(posedge clk)
    rst || !alloc_done || ((remainder_sell[0] <= 0) && (remainder_buy[0] <= 0)));

endmodule
