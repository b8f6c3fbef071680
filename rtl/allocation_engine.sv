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
    logic                       clearing;
  } entry_t;

  // Quantity of 16 records, kept as a carry-save pair
  localparam int TOTAL_BITS = QUANTITY_BITS + 4;

  typedef logic [TOTAL_BITS-1:0] total_t;

  // Queued outcome without the volume, which is checked on entry
  typedef struct packed {
    logic [5:0]             instrument;
    logic [BATCH_BITS-1:0]  batch;
    logic [6:0]             head;
    logic [6:0]             tail;
    logic [5:0]             lo;
    logic [5:0]             hi;
    logic [VOLUME_BITS-1:0] share_sell;
    logic [VOLUME_BITS-1:0] share_buy;
    logic [PRICE_BITS-1:0]  price;
    logic [5:0]             tick;
  } queued_t;

  // Parallel-prefix adder. A plain add maps to a ripple chain in synthesis,
  // which is too slow for the remainder updates.
  function automatic remainder_t prefix_add(remainder_t a, remainder_t b, logic carry_in);
    logic [VOLUME_BITS:0] generate_bits;
    logic [VOLUME_BITS:0] propagate_bits;
    logic [VOLUME_BITS:0] half_sum;

    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span <= VOLUME_BITS; span = span * 2) begin
      for (int i = VOLUME_BITS; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[VOLUME_BITS-1:0], carry_in};
  endfunction

  // Remainder less a carry-save total: base + ~sum + ~carry + 2
  function automatic remainder_t subtract_total(remainder_t base, total_t sum, total_t carry);
    remainder_t sum_operand;
    remainder_t carry_operand;
    remainder_t bits;
    logic [VOLUME_BITS-1:0] majority;

    sum_operand   = ~remainder_t'(sum);
    carry_operand = ~remainder_t'(carry);
    bits          = base ^ sum_operand ^ carry_operand;
    majority      = VOLUME_BITS'((base & sum_operand) | (base & carry_operand) | (sum_operand & carry_operand));
    return prefix_add(bits, {majority, 1'b1}, 1'b1);
  endfunction

  // Four operands to a carry-save pair
  function automatic logic [1:0][TOTAL_BITS-1:0] compress_four(total_t a, total_t b, total_t c, total_t d);
    total_t first_sum;
    total_t first_carry;
    total_t second_sum;
    total_t second_carry;

    first_sum    = a ^ b ^ c;
    first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    return {second_carry, second_sum};
  endfunction

  // ==========================================================================
  // Outcome queue
  // ==========================================================================

  queued_t [OUTCOME_DEPTH-1:0]        queue;
  logic [QUEUE_POINTER-1:0]           queue_write;
  logic [QUEUE_POINTER-1:0]           queue_read;
  logic [QUEUE_COUNT-1:0]             queue_count;
  logic                               queue_pop;
  queued_t                            batch;
  logic [6:0]                         batch_size;

  assign batch      = queue[queue_read];
  assign batch_size = batch.tail - batch.head;

  always_ff @(posedge clk) begin
    if (out_push) begin
      queue[queue_write].instrument <= out_record.instrument;
      queue[queue_write].batch      <= out_record.batch;
      queue[queue_write].head       <= out_record.head;
      queue[queue_write].tail       <= out_record.tail;
      queue[queue_write].lo         <= out_record.lo;
      queue[queue_write].hi         <= out_record.hi;
      queue[queue_write].share_sell <= out_record.share_sell;
      queue[queue_write].share_buy  <= out_record.share_buy;
      queue[queue_write].price      <= out_record.price;
      queue[queue_write].tick       <= out_record.tick;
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
  // Returned records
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
  logic [5:0]                                    clearing_tick;

  // Copies of the head outcome's ticks keep the queue read mux off the 16
  // tick compares. The head stays put from start to finish, and log data
  // of a batch returns at least two cycles after its start.
  always_ff @(posedge clk) begin
    rationed_low  <= batch.lo;
    rationed_high <= batch.hi;
    clearing_tick <= batch.tick;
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
      end
    end
  endgenerate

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
        assign arriving.shared   = read_return.in_batch[log_index][l]
                                   && (record_side[log_index][l] ? (record_tick[log_index][l] == rationed_low) : (record_tick[log_index][l] == rationed_high));
        assign arriving.clearing = read_return.in_batch[log_index][l] && (record_tick[log_index][l] == clearing_tick);

        always_ff @(posedge clk) begin
          if (read_return.valid) begin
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
  // Pass 1: totals at the rationed ticks
  // ==========================================================================

  // Pass 1 beats also pass through the buffer, one per cycle, which keeps
  // the tick compares and the totals in separate cycles. Total t of a side
  // sums its shared records whose tier is above t, so remainder t loses
  // every higher tier.
  logic                                          total_load;
  logic                                          total_valid;
  total_t [TIERS-2:0]                            sell_sum;
  total_t [TIERS-2:0]                            sell_carry;
  total_t [TIERS-2:0]                            buy_sum;
  total_t [TIERS-2:0]                            buy_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_load  <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      total_load  <= read_return.valid && !read_return.fill_pass;
      total_valid <= total_load;
    end
  end

  generate
    for (genvar t = 0; t < TIERS - 1; t++) begin : g_total
      total_t [LOGS*LANES-1:0]            sell_term;
      total_t [LOGS*LANES-1:0]            buy_term;
      logic [3:0][1:0][TOTAL_BITS-1:0]    sell_first;
      logic [3:0][1:0][TOTAL_BITS-1:0]    buy_first;
      logic [1:0][1:0][TOTAL_BITS-1:0]    sell_second;
      logic [1:0][1:0][TOTAL_BITS-1:0]    buy_second;
      logic [1:0][TOTAL_BITS-1:0]         sell_pair;
      logic [1:0][TOTAL_BITS-1:0]         buy_pair;

      for (genvar k = 0; k < LOGS * LANES; k++) begin : g_term
        logic counted;

        assign counted      = buffer[k].shared && (buffer[k].tier > 2'(t));
        assign sell_term[k] = (counted && buffer[k].side) ? total_t'(buffer[k].quantity) : '0;
        assign buy_term[k]  = (counted && !buffer[k].side) ? total_t'(buffer[k].quantity) : '0;
      end

      // Sixteen terms to one carry-save pair
      for (genvar g = 0; g < 4; g++) begin : g_first
        assign sell_first[g] = compress_four(sell_term[4*g], sell_term[4*g+1], sell_term[4*g+2], sell_term[4*g+3]);
        assign buy_first[g]  = compress_four(buy_term[4*g], buy_term[4*g+1], buy_term[4*g+2], buy_term[4*g+3]);
      end
      for (genvar g = 0; g < 2; g++) begin : g_second
        assign sell_second[g] = compress_four(sell_first[2*g][0], sell_first[2*g][1], sell_first[2*g+1][0], sell_first[2*g+1][1]);
        assign buy_second[g]  = compress_four(buy_first[2*g][0], buy_first[2*g][1], buy_first[2*g+1][0], buy_first[2*g+1][1]);
      end
      assign sell_pair = compress_four(sell_second[0][0], sell_second[0][1], sell_second[1][0], sell_second[1][1]);
      assign buy_pair  = compress_four(buy_second[0][0], buy_second[0][1], buy_second[1][0], buy_second[1][1]);

      always_ff @(posedge clk) begin
        if (total_load) begin
          sell_sum[t]   <= sell_pair[0];
          sell_carry[t] <= sell_pair[1];
          buy_sum[t]    <= buy_pair[0];
          buy_carry[t]  <= buy_pair[1];
        end
      end
    end
  endgenerate

  // Orders of each side at the clearing tick, counted over the pass 1 beats
  // for the fill records
  localparam int COUNT_BITS = $clog2(RING_RECORDS + 1);

  logic [COUNT_BITS-1:0]                         buy_count;
  logic [COUNT_BITS-1:0]                         sell_count;
  logic [4:0]                                    beat_buys;
  logic [4:0]                                    beat_sells;

  always_comb begin
    beat_buys  = '0;
    beat_sells = '0;
    for (int k = 0; k < LOGS * LANES; k++) begin
      beat_buys  = beat_buys + 5'(buffer[k].clearing && !buffer[k].side);
      beat_sells = beat_sells + 5'(buffer[k].clearing && buffer[k].side);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buy_count  <= '0;
      sell_count <= '0;
    end else if (total_load) begin
      buy_count  <= buy_count + COUNT_BITS'(beat_buys);
      sell_count <= sell_count + COUNT_BITS'(beat_sells);
    end
  end

  // ==========================================================================
  // Pass 2: fill of each record
  // ==========================================================================

  entry_t                             current;
  logic                               current_last;
  remainder_t                         available;
  remainder_t                         available_after;
  remainder_t [TIERS-1:0]             remainder_sell;
  remainder_t [TIERS-1:0]             remainder_buy;
  remainder_t [TIERS-1:0]             after_sell;
  remainder_t [TIERS-1:0]             after_buy;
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

  // Every remainder less the current quantity, ahead of the tier select
  generate
    for (genvar t = 0; t < TIERS; t++) begin : g_after
      assign after_sell[t] = prefix_add(remainder_sell[t], ~remainder_t'({1'b0, current.quantity}), 1'b1);
      assign after_buy[t]  = prefix_add(remainder_buy[t], ~remainder_t'({1'b0, current.quantity}), 1'b1);
    end
  endgenerate

  assign available       = current.side ? remainder_sell[current.tier] : remainder_buy[current.tier];
  assign available_after = current.side ? after_sell[current.tier] : after_buy[current.tier];

  always_comb begin
    if (current.full) begin
      fill_quantity = current.quantity;
    end else if (!current.shared || available[VOLUME_BITS] || (available == '0)) begin
      fill_quantity = '0;
    end else if (!available_after[VOLUME_BITS]) begin
      fill_quantity = current.quantity;
    end else begin
      fill_quantity = available[QUANTITY_BITS-1:0];
    end
  end

  // Remainders: share at the start, less higher tiers in pass 1, less each
  // shared record of the tier in pass 2
  generate
    for (genvar t = 0; t < TIERS; t++) begin : g_remainder
      remainder_t spent_sell;
      remainder_t spent_buy;
      logic       take_tier;

      if (t < TIERS - 1) begin : g_counted
        assign spent_sell = subtract_total(remainder_sell[t], sell_sum[t], sell_carry[t]);
        assign spent_buy  = subtract_total(remainder_buy[t], buy_sum[t], buy_carry[t]);
      end else begin : g_top
        assign spent_sell = remainder_sell[t];
        assign spent_buy  = remainder_buy[t];
      end

      assign take_tier = current_take && current.shared && (current.tier == 2'(t));

      always_ff @(posedge clk) begin
        if (start) begin
          remainder_sell[t] <= remainder_t'({1'b0, batch.share_sell});
          remainder_buy[t]  <= remainder_t'({1'b0, batch.share_buy});
        end else if (total_valid) begin
          remainder_sell[t] <= spent_sell;
          remainder_buy[t]  <= spent_buy;
        end else if (take_tier && current.side) begin
          remainder_sell[t] <= after_sell[t];
        end else if (take_tier && !current.side) begin
          remainder_buy[t] <= after_buy[t];
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Fill record and allocation end
  // ==========================================================================

  always_ff @(posedge clk) begin
    fill_record      <= {current.handle, batch.batch, batch.instrument, current.side, current_last, batch.price,
                         fill_quantity, current.quantity, 8'(buy_count), 8'(sell_count)};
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
    rst || !out_push || ((out_record.share_sell <= out_record.volume) && (out_record.share_buy <= out_record.volume)));

  buffer_overrun : assert property (@(posedge clk)
    rst || !(read_return.valid && read_return.fill_pass) || !buffer_valid || buffer_empties);

  // Pass 1 beats use the buffer only while pass 2 holds nothing in it
  buffer_shared_by_passes : assert property (@(posedge clk)
    rst || !(read_return.valid && !read_return.fill_pass) || (!buffer_valid && !current_valid));

  // Pass 1 totals reach the remainders before the first fill is taken
  totals_before_fills : assert property (@(posedge clk)
    rst || !total_valid || !current_valid);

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
