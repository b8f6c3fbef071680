// ============================================================================
// uncross_engine.sv : running supply and demand, clearing tick choice
// ============================================================================

module uncross_engine
  import fba_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Close descriptor, cycle T (reference, ring range and base price from T+1)
  input  logic                        close_valid,
  input  logic [5:0]                  close_instrument,
  input  logic [5:0]                  close_reference,
  input  logic [VOLUME_BITS-1:0]      close_total_buy,
  input  logic [STAMP_BITS-1:0]       close_stamp,
  input  logic [BATCH_BITS-1:0]       close_batch,
  input  logic [6:0]                  close_start,
  input  logic [6:0]                  close_tail,
  input  logic [PRICE_BITS-1:0]       close_base,

  // Ladder words, group g in T+3+g
  input  logic [BANKS-1:0]            bank_rd_valid,
  input  logic [BANKS-1:0][63:0]      bank_rd_data,

  // Result and outcome, cycle T+15
  output logic                        res_push,
  output logic [63:0]                 res_record,
  output logic                        out_push,
  output outcome_t                    out_record
);

  localparam int LANES  = UNCROSS_WIDTH;
  localparam int QUADS  = LANES / 4;
  localparam int GROUPS = TICKS / LANES;
  localparam int SLOTS  = 4;

  // Sums are kept at VOLUME_BITS: a batch holds at most RING_RECORDS orders
  // of 16 bits each, so no aggregate of one close reaches 2^22.
  typedef logic [VOLUME_BITS-1:0] volume_t;

  typedef struct packed {
    logic [5:0]             instrument;
    logic [5:0]             reference_tick;
    logic [STAMP_BITS-1:0]  stamp;
    logic [BATCH_BITS-1:0]  batch;
    logic [6:0]             head;
    logic [6:0]             tail;
  } descriptor_t;

  typedef struct packed {
    logic                   valid;
    logic [1:0]             group;
    logic [1:0]             slot;
  } stage_tag_t;

  typedef struct packed {
    volume_t                buy;
    volume_t                sell;
  } tick_word_t;

  typedef struct packed {
    volume_t                volume;
    volume_t                imbalance;
    logic [5:0]             distance;
  } rank_t;

  typedef struct packed {
    rank_t                  rank;
    logic                   supply_short;
    logic [5:0]             tick;
  } candidate_t;

  typedef struct packed {
    volume_t                sum;
    volume_t                carry;
  } carry_save_t;

  // Supply less demand, one bit wider for the sign
  typedef logic [VOLUME_BITS:0] balance_t;

  // Volume just outside the run of greatest volume
  typedef struct packed {
    logic [5:0]             tick;
    volume_t                outside;
    logic                   open;
  } bound_t;

  typedef struct packed {
    candidate_t             best;
    bound_t                 low;
    bound_t                 high;
  } span_t;

  // ==========================================================================
  // Arithmetic and ranking
  // ==========================================================================

  function automatic carry_save_t carry_save(volume_t a, volume_t b, volume_t c, logic carry_in);
    carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {((a[VOLUME_BITS-2:0] & b[VOLUME_BITS-2:0]) | (a[VOLUME_BITS-2:0] & c[VOLUME_BITS-2:0])
                     | (b[VOLUME_BITS-2:0] & c[VOLUME_BITS-2:0])), carry_in};
    return result;
  endfunction

  // Earlier tick first: ties on every key go to the lower tick
  function automatic logic ranks_first(rank_t early, rank_t late);
    if (early.volume != late.volume) begin
      return early.volume > late.volume;
    end
    if (early.imbalance != late.imbalance) begin
      return early.imbalance < late.imbalance;
    end
    return early.distance <= late.distance;
  endfunction

  function automatic logic [3:0] pick_best(candidate_t [3:0] entry);
    logic [3:0] wins;
    for (int j = 0; j < 4; j++) begin
      wins[j] = 1'b1;
      for (int e = 0; e < j; e++) begin
        wins[j] = wins[j] & ~ranks_first(entry[e].rank, entry[j].rank);
      end
      for (int l = j + 1; l < 4; l++) begin
        wins[j] = wins[j] & ranks_first(entry[j].rank, entry[l].rank);
      end
    end
    return wins;
  endfunction

  // First entry of greatest volume
  function automatic logic [3:0] pick_first(volume_t [3:0] volume);
    logic [3:0] wins;
    for (int j = 0; j < 4; j++) begin
      wins[j] = 1'b1;
      for (int e = 0; e < j; e++) begin
        wins[j] = wins[j] & (volume[j] > volume[e]);
      end
      for (int l = j + 1; l < 4; l++) begin
        wins[j] = wins[j] & (volume[j] >= volume[l]);
      end
    end
    return wins;
  endfunction

  // Last entry of greatest volume
  function automatic logic [3:0] pick_last(volume_t [3:0] volume);
    logic [3:0] wins;
    for (int j = 0; j < 4; j++) begin
      wins[j] = 1'b1;
      for (int e = 0; e < j; e++) begin
        wins[j] = wins[j] & (volume[j] >= volume[e]);
      end
      for (int l = j + 1; l < 4; l++) begin
        wins[j] = wins[j] & (volume[j] > volume[l]);
      end
    end
    return wins;
  endfunction

  // One-hot selections
  function automatic candidate_t select_candidate(logic [3:0] hot, candidate_t [3:0] entry);
    candidate_t result;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      result = result | (entry[j] & {$bits(candidate_t){hot[j]}});
    end
    return result;
  endfunction

  function automatic logic [5:0] select_tick(logic [3:0] hot, candidate_t [3:0] entry);
    logic [5:0] result;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      result = result | (entry[j].tick & {6{hot[j]}});
    end
    return result;
  endfunction

  function automatic volume_t select_volume(logic [3:0] hot, volume_t [3:0] volume);
    volume_t result;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      result = result | (volume[j] & {VOLUME_BITS{hot[j]}});
    end
    return result;
  endfunction

  function automatic bound_t select_bound(logic [3:0] hot, bound_t [3:0] bound);
    bound_t result;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      result = result | (bound[j] & {$bits(bound_t){hot[j]}});
    end
    return result;
  endfunction

  // ==========================================================================
  // Close descriptors
  // ==========================================================================

  descriptor_t [SLOTS-1:0]            slot;
  logic [SLOTS-1:0][PRICE_BITS-1:0]   slot_base;
  volume_t [1:0]                      slot_total;
  logic [1:0]                         slot_write;
  logic [5:0]                         close_delay;
  logic [1:0]                         gather_slot;

  // The total buy quantity is read in T+5, before the next close but one
  // arrives, so two entries hold it. The reference is first used at the
  // level stage and the ring range only in the outcome, so both are taken
  // with the base price.
  always_ff @(posedge clk) begin
    if (close_valid) begin
      slot[slot_write].instrument <= close_instrument;
      slot[slot_write].stamp      <= close_stamp;
      slot[slot_write].batch      <= close_batch;
      slot_total[slot_write[0]]   <= close_total_buy;
    end
    if (close_delay[1]) begin
      slot[slot_write - 2'd1].reference_tick <= close_reference;
      slot[slot_write - 2'd1].head           <= close_start;
      slot[slot_write - 2'd1].tail           <= close_tail;
      slot_base[slot_write - 2'd1]           <= close_base;
    end
  end

  // Close read schedule: close_delay[k] is high in cycle T+1+k
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write  <= '0;
      close_delay <= '0;
      gather_slot <= '0;
    end else begin
      slot_write  <= slot_write + {1'b0, close_valid};
      close_delay <= {close_delay[4:0], close_valid};
      gather_slot <= gather_slot + {1'b0, close_delay[5]};
    end
  end

  // ==========================================================================
  // Gather station and lane rotation
  // ==========================================================================

  logic                               beat_valid;
  logic [1:0]                         beat_group;
  logic [3:0]                         rotation;
  tick_word_t [4:0][LANES-1:0]        rotated;
  tick_word_t [LANES-1:0]             gather_word;
  stage_tag_t                         gather_tag;

  assign beat_valid = |close_delay[5:2];
  assign beat_group = {close_delay[5] | close_delay[4], close_delay[5] | close_delay[3]};

  // Rotation is registered because each bit selects in 960 lanes. The slot
  // is written in T, so the copy is current from T+2 on, ahead of the first
  // beat in T+3.
  always_ff @(posedge clk) begin
    rotation <= slot[gather_slot + {1'b0, close_delay[5]}].instrument[3:0];
  end

  // Stage registers load every cycle without an enable. Only the tags are
  // reset, and a stage uses its data only while its tag is valid.

  // Lane k takes bank (k + rotation) mod 16, in four rotate steps
  generate
    for (genvar k = 0; k < LANES; k++) begin : g_bank
      assign rotated[0][k].buy  = bank_rd_data[k][40 +: VOLUME_BITS];
      assign rotated[0][k].sell = bank_rd_data[k][16 +: VOLUME_BITS];
    end
    for (genvar step = 0; step < 4; step++) begin : g_rotate
      for (genvar k = 0; k < LANES; k++) begin : g_lane
        assign rotated[step+1][k] = rotation[step] ? rotated[step][(k + (1 << step)) % LANES] : rotated[step][k];
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    gather_word <= rotated[4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_tag <= '0;
    end else begin
      gather_tag.valid <= beat_valid;
      gather_tag.group <= beat_group;
      gather_tag.slot  <= gather_slot;
    end
  end

  // ==========================================================================
  // Running sums, stage 1: prefix within each quad of lanes
  // ==========================================================================

  tick_word_t [LANES-1:0]             prefix_next;
  tick_word_t [LANES-1:0]             quad_prefix;
  stage_tag_t                         prefix_tag;

  // Three and four terms go through carry-save steps ahead of one adder
  generate
    for (genvar q = 0; q < QUADS; q++) begin : g_prefix
      carry_save_t sell_three;
      carry_save_t buy_three;
      carry_save_t sell_four;
      carry_save_t buy_four;

      assign sell_three = carry_save(gather_word[4*q].sell, gather_word[4*q+1].sell, gather_word[4*q+2].sell, 1'b0);
      assign buy_three  = carry_save(gather_word[4*q].buy, gather_word[4*q+1].buy, gather_word[4*q+2].buy, 1'b0);
      assign sell_four  = carry_save(sell_three.sum, sell_three.carry, gather_word[4*q+3].sell, 1'b0);
      assign buy_four   = carry_save(buy_three.sum, buy_three.carry, gather_word[4*q+3].buy, 1'b0);

      // A carry word's bit 0 is zero, so bit 0 of its sum bypasses the adder
      assign prefix_next[4*q].sell      = gather_word[4*q].sell;
      assign prefix_next[4*q].buy       = gather_word[4*q].buy;
      assign prefix_next[4*q+2].sell[0] = sell_three.sum[0];
      assign prefix_next[4*q+2].buy[0]  = buy_three.sum[0];
      assign prefix_next[4*q+3].sell[0] = sell_four.sum[0];
      assign prefix_next[4*q+3].buy[0]  = buy_four.sum[0];

      prefix_adder #(.WIDTH(VOLUME_BITS)) u_sell_two (
        .a   (gather_word[4*q].sell),
        .b   (gather_word[4*q+1].sell),
        .sum (prefix_next[4*q+1].sell)
      );

      prefix_adder #(.WIDTH(VOLUME_BITS)) u_buy_two (
        .a   (gather_word[4*q].buy),
        .b   (gather_word[4*q+1].buy),
        .sum (prefix_next[4*q+1].buy)
      );

      prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_sell_three (
        .a   (sell_three.sum[VOLUME_BITS-1:1]),
        .b   (sell_three.carry[VOLUME_BITS-1:1]),
        .sum (prefix_next[4*q+2].sell[VOLUME_BITS-1:1])
      );

      prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_buy_three (
        .a   (buy_three.sum[VOLUME_BITS-1:1]),
        .b   (buy_three.carry[VOLUME_BITS-1:1]),
        .sum (prefix_next[4*q+2].buy[VOLUME_BITS-1:1])
      );

      prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_sell_four (
        .a   (sell_four.sum[VOLUME_BITS-1:1]),
        .b   (sell_four.carry[VOLUME_BITS-1:1]),
        .sum (prefix_next[4*q+3].sell[VOLUME_BITS-1:1])
      );

      prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_buy_four (
        .a   (buy_four.sum[VOLUME_BITS-1:1]),
        .b   (buy_four.carry[VOLUME_BITS-1:1]),
        .sum (prefix_next[4*q+3].buy[VOLUME_BITS-1:1])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    quad_prefix <= prefix_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_tag <= '0;
    end else begin
      prefix_tag <= gather_tag;
    end
  end

  // ==========================================================================
  // Running sums, stage 2: prefix within the group
  // ==========================================================================

  carry_save_t                        sell_before;
  carry_save_t                        buy_before;
  tick_word_t [LANES-1:0]             group_sum_next;
  tick_word_t [LANES-1:0]             group_prefix;
  stage_tag_t                         sum_tag;

  // Totals of quads 0 to 2 in carry-save form, shared by the lanes of quad 3
  assign sell_before = carry_save(quad_prefix[3].sell, quad_prefix[7].sell, quad_prefix[11].sell, 1'b0);
  assign buy_before  = carry_save(quad_prefix[3].buy, quad_prefix[7].buy, quad_prefix[11].buy, 1'b0);

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_group
      if (i < 4) begin : g_first
        assign group_sum_next[i].sell = quad_prefix[i].sell;
        assign group_sum_next[i].buy  = quad_prefix[i].buy;
      end else if (i < 8) begin : g_second
        prefix_adder #(.WIDTH(VOLUME_BITS)) u_sell (
          .a   (quad_prefix[3].sell),
          .b   (quad_prefix[i].sell),
          .sum (group_sum_next[i].sell)
        );

        prefix_adder #(.WIDTH(VOLUME_BITS)) u_buy (
          .a   (quad_prefix[3].buy),
          .b   (quad_prefix[i].buy),
          .sum (group_sum_next[i].buy)
        );
      end else begin : g_later
        carry_save_t sell_lane;
        carry_save_t buy_lane;

        if (i < 12) begin : g_third
          assign sell_lane = carry_save(quad_prefix[3].sell, quad_prefix[7].sell, quad_prefix[i].sell, 1'b0);
          assign buy_lane  = carry_save(quad_prefix[3].buy, quad_prefix[7].buy, quad_prefix[i].buy, 1'b0);
        end else begin : g_fourth
          assign sell_lane = carry_save(sell_before.sum, sell_before.carry, quad_prefix[i].sell, 1'b0);
          assign buy_lane  = carry_save(buy_before.sum, buy_before.carry, quad_prefix[i].buy, 1'b0);
        end

        assign group_sum_next[i].sell[0] = sell_lane.sum[0];
        assign group_sum_next[i].buy[0]  = buy_lane.sum[0];

        prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_sell (
          .a   (sell_lane.sum[VOLUME_BITS-1:1]),
          .b   (sell_lane.carry[VOLUME_BITS-1:1]),
          .sum (group_sum_next[i].sell[VOLUME_BITS-1:1])
        );

        prefix_adder #(.WIDTH(VOLUME_BITS-1)) u_buy (
          .a   (buy_lane.sum[VOLUME_BITS-1:1]),
          .b   (buy_lane.carry[VOLUME_BITS-1:1]),
          .sum (group_sum_next[i].buy[VOLUME_BITS-1:1])
        );
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    group_prefix <= group_sum_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_tag <= '0;
    end else begin
      sum_tag <= prefix_tag;
    end
  end

  // ==========================================================================
  // Supply and demand per tick
  // ==========================================================================

  typedef struct packed {
    volume_t                supply;
    volume_t                demand;
  } level_t;

  volume_t                            supply_in;
  volume_t                            demand_in;
  volume_t                            group_total;
  volume_t                            demand_after;
  level_t [LANES-1:0]                 level_next;
  level_t [LANES-1:0]                 level;
  stage_tag_t                         level_tag;

  // Supply below and demand at the first tick of the group in this stage. A
  // close starts from zero supply and from its total buy quantity, as demand
  // counts down from the top.
  assign group_total = slot_total[prefix_tag.slot[0]];

  // Demand at the first tick of the next group
  prefix_adder #(.WIDTH(VOLUME_BITS), .CARRY_IN(1'b1)) u_demand_after (
    .a   (demand_in),
    .b   (~group_prefix[LANES-1].buy),
    .sum (demand_after)
  );

  // Lane 15's supply adder also gives the supply below the next group
  always_ff @(posedge clk) begin
    if (prefix_tag.group == 2'd0) begin
      supply_in <= '0;
      demand_in <= group_total;
    end else begin
      supply_in <= level_next[LANES-1].supply;
      demand_in <= demand_after;
    end
  end

  // Demand at lane i excludes the buys below it, at lanes 0 to i-1
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_level
      prefix_adder #(.WIDTH(VOLUME_BITS)) u_supply (
        .a   (supply_in),
        .b   (group_prefix[i].sell),
        .sum (level_next[i].supply)
      );

      if (i == 0) begin : g_first
        assign level_next[i].demand = demand_in;
      end else begin : g_later
        prefix_adder #(.WIDTH(VOLUME_BITS), .CARRY_IN(1'b1)) u_demand (
          .a   (demand_in),
          .b   (~group_prefix[i-1].buy),
          .sum (level_next[i].demand)
        );
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    level <= level_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_tag <= '0;
    end else begin
      level_tag <= sum_tag;
    end
  end

  // ==========================================================================
  // Volume, imbalance and distance per tick
  // ==========================================================================

  logic [5:0]                         reference_tick;
  candidate_t [LANES-1:0]             tick_next;
  candidate_t [LANES-1:0]             tick_entry;
  stage_tag_t                         tick_tag;

  assign reference_tick = slot[level_tag.slot].reference_tick;

  // Both differences are formed side by side, and the sign of one picks
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_tick
      balance_t   excess;
      volume_t    shortfall;
      logic [5:0] tick;

      prefix_adder #(.WIDTH(VOLUME_BITS+1), .CARRY_IN(1'b1)) u_excess (
        .a   ({1'b0, level[i].supply}),
        .b   (~{1'b0, level[i].demand}),
        .sum (excess)
      );

      prefix_adder #(.WIDTH(VOLUME_BITS), .CARRY_IN(1'b1)) u_shortfall (
        .a   (level[i].demand),
        .b   (~level[i].supply),
        .sum (shortfall)
      );

      assign tick = {level_tag.group, 4'(i)};

      assign tick_next[i].rank.volume    = excess[VOLUME_BITS] ? level[i].supply : level[i].demand;
      assign tick_next[i].rank.imbalance = excess[VOLUME_BITS] ? shortfall : excess[VOLUME_BITS-1:0];
      assign tick_next[i].rank.distance  = (tick >= reference_tick) ? tick - reference_tick : reference_tick - tick;
      assign tick_next[i].supply_short   = excess[VOLUME_BITS];
      assign tick_next[i].tick           = tick;
    end
  endgenerate

  always_ff @(posedge clk) begin
    tick_entry <= tick_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_tag <= '0;
    end else begin
      tick_tag <= level_tag;
    end
  end

  // ==========================================================================
  // Best of each quad and its run bounds
  // ==========================================================================

  volume_t                            last_volume;
  volume_t [LANES-1:0]                volume_before;
  volume_t [LANES-1:0]                volume_after;
  span_t [QUADS-1:0]                  quad_next;
  span_t [QUADS-1:0]                  quad_span;
  volume_t                            quad_first_volume;
  stage_tag_t                         quad_tag;

  // Volume at the neighbouring ticks. The tick after lane 15 belongs to the
  // next group, so that bound stays open until the group stage.
  generate
    for (genvar i = 0; i < LANES; i++) begin : g_neighbour
      if (i == 0) begin : g_first
        assign volume_before[i] = (tick_tag.group == 2'd0) ? '0 : last_volume;
      end else begin : g_inner
        assign volume_before[i] = tick_entry[i-1].rank.volume;
      end
      if (i == LANES - 1) begin : g_last
        assign volume_after[i] = '0;
      end else begin : g_inner_after
        assign volume_after[i] = tick_entry[i+1].rank.volume;
      end
    end

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      candidate_t [3:0] entry;
      volume_t [3:0]    volume;
      logic [3:0]       best_hot;
      logic [3:0]       low_hot;
      logic [3:0]       high_hot;

      assign entry    = tick_entry[4*q+3:4*q];
      assign volume   = {entry[3].rank.volume, entry[2].rank.volume, entry[1].rank.volume, entry[0].rank.volume};
      assign best_hot = pick_best(entry);
      assign low_hot  = pick_first(volume);
      assign high_hot = pick_last(volume);

      assign quad_next[q].best         = select_candidate(best_hot, entry);
      assign quad_next[q].low.tick     = select_tick(low_hot, entry);
      assign quad_next[q].low.outside  = select_volume(low_hot, volume_before[4*q+3:4*q]);
      assign quad_next[q].low.open     = 1'b0;
      assign quad_next[q].high.tick    = select_tick(high_hot, entry);
      assign quad_next[q].high.outside = select_volume(high_hot, volume_after[4*q+3:4*q]);
      assign quad_next[q].high.open    = (q == QUADS - 1) && high_hot[3];
    end
  endgenerate

  always_ff @(posedge clk) begin
    quad_span         <= quad_next;
    quad_first_volume <= tick_entry[0].rank.volume;
    last_volume       <= tick_entry[LANES-1].rank.volume;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_tag <= '0;
    end else begin
      quad_tag <= tick_tag;
    end
  end

  // ==========================================================================
  // Best of each group and its run bounds
  // ==========================================================================

  span_t                              group_next;
  span_t                              group_span;
  volume_t                            group_first_volume;
  stage_tag_t                         group_tag;

  candidate_t [3:0]                   group_entry;
  volume_t [3:0]                      group_volume;
  logic [3:0]                         group_best_hot;
  logic [3:0]                         group_low_hot;
  logic [3:0]                         group_high_hot;

  assign group_entry    = {quad_span[3].best, quad_span[2].best, quad_span[1].best, quad_span[0].best};
  assign group_volume   = {quad_span[3].best.rank.volume, quad_span[2].best.rank.volume,
                           quad_span[1].best.rank.volume, quad_span[0].best.rank.volume};
  assign group_best_hot = pick_best(group_entry);
  assign group_low_hot  = pick_first(group_volume);
  assign group_high_hot = pick_last(group_volume);

  assign group_next.best = select_candidate(group_best_hot, group_entry);
  assign group_next.low  = select_bound(group_low_hot, {quad_span[3].low, quad_span[2].low, quad_span[1].low, quad_span[0].low});
  assign group_next.high = select_bound(group_high_hot, {quad_span[3].high, quad_span[2].high, quad_span[1].high, quad_span[0].high});

  always_ff @(posedge clk) begin
    group_span         <= group_next;
    group_first_volume <= quad_first_volume;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_tag <= '0;
    end else begin
      group_tag <= quad_tag;
    end
  end

  // ==========================================================================
  // Best across groups
  // ==========================================================================

  span_t                              close_span;
  logic                               close_done;
  logic [1:0]                         close_slot;

  // The run of greatest volume is contiguous, so a group that equals the
  // best volume so far extends the run and one that falls short closes it.
  always_ff @(posedge clk) begin
    if (group_tag.group == 2'd0) begin
      close_span <= group_span;
    end else if (group_span.best.rank.volume > close_span.best.rank.volume) begin
      close_span <= group_span;
    end else if (group_span.best.rank.volume == close_span.best.rank.volume) begin
      close_span.high <= group_span.high;
      if (!ranks_first(close_span.best.rank, group_span.best.rank)) begin
        close_span.best <= group_span.best;
      end
    end else if (close_span.high.open) begin
      close_span.high.outside <= group_first_volume;
      close_span.high.open    <= 1'b0;
    end
    close_slot <= group_tag.slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_done <= 1'b0;
    end else begin
      close_done <= group_tag.valid & (group_tag.group == 2'(GROUPS - 1));
    end
  end

  // ==========================================================================
  // Result and outcome format
  // ==========================================================================

  logic [VOLUME_BITS:0]               imbalance;
  volume_t                            demand_beyond;

  // Outside the run the volume follows supply below lo and demand above hi,
  // so S(lo-1) and D(hi+1) are the volumes next to the run. An open bound
  // ends at tick 63, where D(64) is 0.

  assign imbalance     = close_span.best.supply_short ? -{1'b0, close_span.best.rank.imbalance} : {1'b0, close_span.best.rank.imbalance};
  assign demand_beyond = close_span.high.open ? '0 : close_span.high.outside;

  always_ff @(posedge clk) begin
    res_record            <= {slot[close_slot].instrument, close_span.best.tick, close_span.best.rank.volume, imbalance, slot[close_slot].stamp};
    out_record.instrument <= slot[close_slot].instrument;
    out_record.batch      <= slot[close_slot].batch;
    out_record.head       <= slot[close_slot].head;
    out_record.tail       <= slot[close_slot].tail;
    out_record.lo         <= close_span.low.tick;
    out_record.hi         <= close_span.high.tick;
    out_record.volume     <= close_span.best.rank.volume;
    out_record.share_sell <= close_span.best.rank.volume - close_span.low.outside;
    out_record.share_buy  <= close_span.best.rank.volume - demand_beyond;
    out_record.price      <= slot_base[close_slot] + {18'd0, close_span.best.tick};
    out_record.tick       <= close_span.best.tick;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_push <= 1'b0;
      out_push <= 1'b0;
    end else begin
      res_push <= close_done;
      out_push <= close_done;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Banks return their words on the close read schedule
  bank_schedule : assert property (@(posedge clk)
    rst || (bank_rd_valid == {BANKS{beat_valid}}));

  // A close reads the ladder for four cycles
  close_spacing : assert property (@(posedge clk)
    rst || !close_valid || (close_delay[2:0] == 3'd0));

  // Ladder aggregates of one batch stay below 2^22 and its counts at most
  // RING_RECORDS
  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_width
      aggregate_width : assert property (@(posedge clk)
        rst || !beat_valid || ((bank_rd_data[b][63:62] == 2'd0) && (bank_rd_data[b][39:38] == 2'd0)));

      count_width : assert property (@(posedge clk)
        rst || !beat_valid || ((bank_rd_data[b][15:8] <= 8'(RING_RECORDS)) && (bank_rd_data[b][7:0] <= 8'(RING_RECORDS))));
    end
  endgenerate

  // The run bounds never pass the volume outside them
  share_range : assert property (@(posedge clk)
    rst || !close_done || ((close_span.low.outside <= close_span.best.rank.volume) && (demand_beyond <= close_span.best.rank.volume)));

endmodule
