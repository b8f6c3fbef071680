// ============================================================================
// ingress_parser.sv : packet checks, sequencer and close issue
// ============================================================================

module ingress_parser
  import fba_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n,

  input  logic                ord_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Packet bits [251:248] and [159:0] carry no field.
  input  logic [255:0]        ord_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                ord_ready,

  output logic                ack_valid,
  output logic [63:0]         ack_data,
  input  logic                ack_ready,

  output logic [1:0]          table_ce,
  output logic [1:0]          table_we,
  output logic [4:0]          table_addr,
  output logic [45:0]         table_wdata,
  // verilator lint_off UNUSEDSIGNAL
  // Table word bits [45:30] are written as zero and never read.
  input  logic [45:0]         table_even_rdata,
  input  logic [45:0]         table_odd_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic [11:0]         range_min,
  output logic [11:0]         range_max,
  output logic                seed_load,
  output logic [31:0]         seed,
  output logic                timer_start,
  output logic [5:0]          timer_start_instrument,
  output logic [63:0]         instrument_enabled,
  input  logic                close_req,
  input  logic [5:0]          close_req_instrument,
  input  logic [6:0]          close_req_stamp,
  input  logic                close_req_late,
  output logic                close_grant,

  output logic                sweep_valid,
  output logic [7:0]          sweep_addr,
  output logic [BANKS-1:0]    upd_valid,
  output logic [7:0]          upd_addr,
  output logic                upd_side,
  output logic [15:0]         upd_quantity,
  output logic                close_valid,
  output logic [5:0]          close_instrument,

  output logic [5:0]          close_reference,
  output logic [21:0]         close_total_buy,
  output logic [6:0]          close_stamp,
  output logic [15:0]         close_batch,
  output logic [6:0]          close_start,
  output logic [6:0]          close_tail,
  output logic [23:0]         close_base,

  output logic [LOGS-1:0]     app_valid,
  output logic [7:0]          app_addr,
  output logic [1:0]          app_lane,
  output logic [63:0]         app_record,
  output logic                app_fresh,
  input  logic [LOGS-1:0]     app_credit,

  input  logic                res_pop,
  input  logic                outcome_pop,
  input  logic                alloc_done,
  input  logic [5:0]          alloc_instrument,
  input  logic [6:0]          alloc_end
);

  localparam int ACK_DEPTH = 2;

  // The east port register holds one result beyond the result queue
  localparam int RESULT_CREDITS = RESULT_DEPTH + 1;

  // The west port registers also take the chip reset straight from its pin,
  // so that ord_ready and ack_valid fall one cycle after rst_n is sampled
  // low rather than after the reset tree.
  logic port_reset;

  assign port_reset = rst | ~rst_n;

  // Packet fields kept from ord_data
  typedef struct packed {
    logic [3:0]  opcode;
    logic [7:0]  instrument;
    logic [31:0] tag;
    logic [47:0] payload;
  } packet_t;

  // ==========================================================================
  // Ladder sweep
  // ==========================================================================

  // The sweep starts two cycles after rst falls, so that a bank which
  // registers its reset once more is already out of reset.
  logic [1:0] sweep_wait;
  logic       sweep_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_wait  <= 2'd0;
      sweep_valid <= 1'b0;
      sweep_addr  <= 8'd0;
      sweep_done  <= 1'b0;
    end else if (sweep_wait != 2'd2) begin
      sweep_wait <= sweep_wait + 2'd1;
    end else if (!sweep_done) begin
      sweep_valid <= 1'b1;
      if (sweep_valid) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweep_valid <= 1'b0;
          sweep_done  <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Per-instrument state
  // ==========================================================================

  logic [63:0] written;
  logic [63:0] enabled;
  logic [5:0]  reference [INSTRUMENTS];
  logic [15:0] batch     [INSTRUMENTS];
  logic [6:0]  head      [INSTRUMENTS];
  logic [6:0]  tail      [INSTRUMENTS];
  logic [21:0] total_buy [INSTRUMENTS];

  assign instrument_enabled = enabled;

  // Global configuration
  logic [15:0] tier_bound1;
  logic [15:0] tier_bound2;
  logic [15:0] tier_bound3;

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  packet_t     skid_entry [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        port_take;
  logic        p0_take;

  assign port_take       = ord_valid & ord_ready;
  assign skid_count_next = skid_count + {1'b0, port_take} - {1'b0, p0_take};

  always_ff @(posedge clk) begin
    if (port_take) begin
      skid_entry[skid_write] <= '{opcode:     ord_data[255:252],
                                  instrument: ord_data[247:240],
                                  tag:        ord_data[239:208],
                                  payload:    ord_data[207:160]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_write <= skid_write ^ port_take;
      skid_read  <= skid_read ^ p0_take;
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ord_ready <= 1'b0;
    end else begin
      ord_ready <= sweep_done & (skid_count_next != 2'd2);
    end
  end

  // ==========================================================================
  // Close issue
  // ==========================================================================

  logic [2:0]             close_history;
  logic                   close_quiet;
  logic [CREDIT_BITS-1:0] result_credit;
  logic [CREDIT_BITS-1:0] outcome_credit;
  logic [CREDIT_BITS-1:0] result_credit_next;
  logic [CREDIT_BITS-1:0] outcome_credit_next;
  logic                   result_credit_free;
  logic                   outcome_credit_free;
  logic                   banks_settled;
  logic                   close_wanted;
  logic                   close_go;
  logic                   close_issue;
  logic                   close_hold;
  logic                   order_turn;
  logic                   turn_pending;
  logic                   order_passed;
  logic [15:0]            issue_batch;

  // close_hold keeps orders off the banks while a close waits only for the
  // banks, so that update misses cannot delay the close indefinitely.
  // After each close the order at P2 gets a turn, during which a late close
  // (one that expired before the previous close issued) does not hold P2.
  // The third close to pass the same order waits for it if late, as long as
  // that order waits only for its bank, because late closes four cycles
  // apart keep every bank busy with reads and would starve P2 for good. A
  // close that is not late never gives way, so it keeps its latency bound.
  assign close_wanted = close_req & close_quiet & result_credit_free & outcome_credit_free;
  assign close_go     = banks_settled & ~(close_req_late & turn_pending);
  assign close_issue  = close_wanted & close_go;
  assign close_hold   = close_wanted & ~close_go & ~(order_turn & close_req_late);
  assign close_grant  = close_issue;
  assign issue_batch  = batch[close_req_instrument];

  // Issue history, registered a cycle ahead of its use
  always_ff @(posedge clk) begin
    if (rst) begin
      close_history <= 3'd0;
      close_quiet   <= 1'b0;
    end else begin
      close_history <= {close_history[1:0], close_issue};
      close_quiet   <= ~close_issue & ~close_history[0] & ~close_history[1];
    end
  end

  // Close broadcast and descriptor register. The banks and the uncross
  // engine see a close one cycle after its issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_issue;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (close_issue) begin
      close_instrument <= close_req_instrument;
    end
  end

  always_ff @(posedge clk) begin
    if (close_issue) begin
      close_stamp      <= close_req_stamp;
      close_total_buy  <= total_buy[close_req_instrument];
      close_batch      <= issue_batch;
    end
  end

  // ==========================================================================
  // Closed-batch list
  // ==========================================================================

  // One entry per batch from its close to the end of its allocation, in
  // close order. The rest of the descriptor is read in T+1 from a copy of
  // close_instrument, to keep these multiplexers off the issue path. No
  // order, REFERENCE packet or close changes them in T.
  localparam int CLOSED_DEPTH = OUTCOME_DEPTH;

  // The copy and the broadcast register are both marked keep, because
  // synthesis would otherwise merge them, and the broadcast to the far
  // banks would then also drive these 64-way multiplexers.
  logic [5:0] descriptor_instrument;

  (* keep *) always_ff @(posedge clk) begin
    if (close_issue) begin
      descriptor_instrument <= close_req_instrument;
    end
  end

  logic [5:0]              closed_instrument [CLOSED_DEPTH];
  logic [6:0]              closed_end        [CLOSED_DEPTH];
  logic [2:0]              closed_write;
  logic [2:0]              closed_read;
  logic [3:0]              closed_count;
  logic [CLOSED_DEPTH-1:0] closed_match;
  logic [CLOSED_DEPTH-1:0] closed_turned;
  logic [2:0]              closed_youngest;
  logic [6:0]              descriptor_start;
  logic [6:0]              descriptor_tail;

  always_comb begin
    for (int e = 0; e < CLOSED_DEPTH; e++) begin
      closed_match[e] = ({1'b0, 3'(e) - closed_read} < closed_count) & (closed_instrument[e] == descriptor_instrument);
    end
  end

  // Youngest match, counted back from the write pointer. The entry of this
  // close is written only at the end of T+1 and is not searched.
  assign closed_turned = CLOSED_DEPTH'({closed_match, closed_match} >> closed_write);

  always_comb begin
    closed_youngest = 3'd0;
    for (int j = 0; j < CLOSED_DEPTH; j++) begin
      if (closed_turned[j]) begin
        closed_youngest = 3'(j);
      end
    end
  end

  assign descriptor_start = (|closed_match) ? closed_end[closed_write + closed_youngest] : head[descriptor_instrument];
  assign descriptor_tail  = tail[descriptor_instrument];

  always_ff @(posedge clk) begin
    if (close_valid) begin
      close_reference <= reference[descriptor_instrument];
      close_start     <= descriptor_start;
      close_tail      <= descriptor_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      closed_instrument[closed_write] <= descriptor_instrument;
      closed_end[closed_write]        <= descriptor_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_write <= 3'd0;
      closed_read  <= 3'd0;
      closed_count <= 4'd0;
    end else begin
      closed_write <= closed_write + {2'd0, close_valid};
      closed_read  <= closed_read + {2'd0, alloc_done};
      closed_count <= closed_count + {3'd0, close_valid} - {3'd0, alloc_done};
    end
  end

  // Credits
  assign result_credit_next  = result_credit + CREDIT_BITS'(res_pop) - CREDIT_BITS'(close_issue);
  assign outcome_credit_next = outcome_credit + CREDIT_BITS'(outcome_pop) - CREDIT_BITS'(close_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_credit       <= CREDIT_BITS'(RESULT_CREDITS);
      outcome_credit      <= CREDIT_BITS'(OUTCOME_DEPTH);
      result_credit_free  <= 1'b0;
      outcome_credit_free <= 1'b0;
    end else begin
      result_credit       <= result_credit_next;
      outcome_credit      <= outcome_credit_next;
      result_credit_free  <= result_credit_next != '0;
      outcome_credit_free <= outcome_credit_next != '0;
    end
  end

  // Base price for the uncross
  logic close_read_odd;
  logic close_read_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_read_live <= 1'b0;
    end else begin
      close_read_live <= close_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (close_issue) begin
      close_read_odd <= close_req_instrument[0];
    end
  end

  always_ff @(posedge clk) begin
    if (close_read_live) begin
      close_base <= close_read_odd ? table_odd_rdata[23:0] : table_even_rdata[23:0];
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic        p1_valid;
  logic        p1_config;
  logic        p1_advance;
  logic        p2_valid;
  logic        p2_config;
  logic        p2_order;
  logic        p2_go;
  logic        p2_resource_ready;
  logic [BANKS-1:0] p2_bank_select;
  logic [LOGS-1:0]  p2_log_select;
  logic        ack_room;
  logic [BANKS-1:0] bank_open;
  logic [LOGS-1:0]  log_open;
  logic        config_block;
  logic        p0_valid;
  packet_t     p0_packet;

  assign p2_resource_ready = (|(p2_bank_select & bank_open)) & (|(p2_log_select & log_open)) & ~close_hold;
  assign turn_pending      = order_passed & p2_valid & p2_order & ack_room & (|(p2_log_select & log_open));
  assign p2_go             = p2_valid & ~close_issue & ack_room & (~p2_order | p2_resource_ready);
  assign p1_advance        = p1_valid & ~close_issue & (~p2_valid | p2_go);

  // A configuration packet holds P0 until it has applied at P2, so every
  // later packet reads state that includes it.
  assign config_block = (p1_valid & p1_config) | (p2_valid & p2_config);

  assign p0_valid  = skid_count != 2'd0;
  assign p0_packet = skid_entry[skid_read];
  assign p0_take   = p0_valid & ~close_issue & ~config_block & (~p1_valid | p1_advance);

  // ==========================================================================
  // P0: table read and state read
  // ==========================================================================

  logic [5:0]  p0_instrument;
  logic        p0_table_read;

  assign p0_instrument = p0_packet.instrument[5:0];

  // The table is read whenever P0 holds a packet, whether or not P1 takes it,
  // to keep the ready path of the far units out of the table enable.
  assign p0_table_read = p0_valid & ~close_issue & ~config_block;

  // Order issued at P2 in this cycle
  logic        p2_issue_order;
  logic [5:0]  p2_instrument;

  assign p2_issue_order = p2_go & p2_order;

  // Order turn after a close, and a second close that passed the order
  always_ff @(posedge clk) begin
    if (rst) begin
      order_turn   <= 1'b0;
      order_passed <= 1'b0;
    end else if (close_issue) begin
      order_turn   <= 1'b1;
      order_passed <= order_turn;
    end else if (p2_issue_order || !(p2_valid && p2_order)) begin
      order_turn   <= 1'b0;
      order_passed <= 1'b0;
    end
  end

  // P1 registers
  packet_t     p1_packet;
  logic        p1_written;
  logic        p1_enabled;
  logic [5:0]  p1_reference;
  logic [6:0]  p1_head;
  logic [6:0]  p1_tail;
  logic        p1_tail_bump;
  logic        p1_table_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid      <= 1'b0;
      p1_table_live <= 1'b0;
    end else begin
      p1_table_live <= p0_take;
      if (p0_take) begin
        p1_valid <= 1'b1;
      end else if (p1_advance) begin
        p1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p0_take) begin
      p1_packet    <= p0_packet;
      p1_written   <= written[p0_instrument];
      p1_enabled   <= enabled[p0_instrument];
      p1_reference <= reference[p0_instrument];
      p1_head      <= head[p0_instrument];
      p1_tail      <= tail[p0_instrument];
      p1_tail_bump <= p2_issue_order & (p2_instrument == p0_instrument);
    end
  end

  // ==========================================================================
  // P1: tick, checks, tier and placement
  // ==========================================================================

  logic [3:0]  p1_opcode;
  logic [5:0]  p1_instrument;
  logic [47:0] p1_payload;
  logic        p1_is_order;
  logic        p1_is_table;
  logic        p1_is_reference;
  logic        p1_is_enable;
  logic        p1_is_range;
  logic        p1_is_tiers;
  logic        p1_is_seed;

  assign p1_opcode       = p1_packet.opcode;
  assign p1_instrument   = p1_packet.instrument[5:0];
  assign p1_payload      = p1_packet.payload;
  assign p1_is_order     = p1_opcode == OP_ORDER;
  assign p1_is_table     = p1_opcode == OP_TABLE;
  assign p1_is_reference = p1_opcode == OP_REFERENCE;
  assign p1_is_enable    = p1_opcode == OP_ENABLE;
  assign p1_is_range     = p1_opcode == OP_RANGE;
  assign p1_is_tiers     = p1_opcode == OP_TIERS;
  assign p1_is_seed      = p1_opcode == OP_SEED;
  assign p1_config       = p1_is_table | p1_is_reference | p1_is_enable | p1_is_range | p1_is_tiers | p1_is_seed;

  // Table word, valid in the first P1 cycle only
  logic [29:0] table_word;
  logic [23:0] table_base;
  logic [5:0]  table_band;

  assign table_word = p1_instrument[0] ? table_odd_rdata[29:0] : table_even_rdata[29:0];
  assign table_base = table_word[23:0];
  assign table_band = table_word[29:24];

  // Price to tick. The price is on the ladder when it lies in base to
  // base + 63. The upper 18 bits are compared for equality with the base or
  // the base plus one, and the low six bits decide, which keeps a 24-bit
  // subtraction off the path from the table output.
  logic [23:0] order_price;
  logic [15:0] order_quantity;
  logic [17:0] price_high_less;
  logic        same_high;
  logic        next_high;
  logic        low_at_or_above;
  logic        fresh_off_ladder;
  logic [5:0]  fresh_tick;

  assign order_price      = p1_payload[39:16];
  assign order_quantity   = p1_payload[15:0];
  assign price_high_less  = order_price[23:6] - 18'd1;
  assign same_high        = order_price[23:6] == table_base[23:6];
  assign next_high        = (order_price[23:6] != 18'd0) & (price_high_less == table_base[23:6]);
  assign low_at_or_above  = order_price[5:0] >= table_base[5:0];
  assign fresh_off_ladder = ~((same_high & low_at_or_above) | (next_high & ~low_at_or_above));
  assign fresh_tick       = order_price[5:0] - table_base[5:0];

  // Band check
  logic [6:0]  band_top;
  logic [6:0]  tick_up;
  logic        fresh_off_band;

  assign band_top       = {1'b0, p1_reference} + {1'b0, table_band};
  assign tick_up        = {1'b0, fresh_tick} + {1'b0, table_band};
  assign fresh_off_band = ({1'b0, fresh_tick} > band_top) | (tick_up < {1'b0, p1_reference});

  // New reference against the written band
  logic [7:0]  new_reference;
  logic [6:0]  reference_top;
  logic        fresh_reference_beyond;

  assign new_reference          = p1_payload[7:0];
  assign reference_top          = {1'b0, new_reference[5:0]} + {1'b0, table_band};
  assign fresh_reference_beyond = (new_reference[5:0] < table_band) | (reference_top > 7'd63);

  // Hold the table results while P1 stalls, because the table output is
  // only valid in the cycle after the read.
  logic        held_off_ladder;
  logic        held_off_band;
  logic        held_reference_beyond;
  logic [5:0]  held_tick;
  logic        p1_off_ladder;
  logic        p1_off_band;
  logic        p1_reference_beyond;
  logic [5:0]  p1_tick;

  always_ff @(posedge clk) begin
    if (p1_table_live) begin
      held_off_ladder       <= fresh_off_ladder;
      held_off_band         <= fresh_off_band;
      held_reference_beyond <= fresh_reference_beyond;
      held_tick             <= fresh_tick;
    end
  end

  assign p1_off_ladder       = p1_table_live ? fresh_off_ladder       : held_off_ladder;
  assign p1_off_band         = p1_table_live ? fresh_off_band         : held_off_band;
  assign p1_reference_beyond = p1_table_live ? fresh_reference_beyond : held_reference_beyond;
  assign p1_tick             = p1_table_live ? fresh_tick             : held_tick;

  // Ring occupancy, with the orders issued since the state was read
  logic        p1_forward_bump;
  logic [6:0]  p1_tail_now;
  logic [6:0]  p1_live;
  logic        p1_ring_full;
  logic        p1_ring_busy;

  assign p1_forward_bump = p2_valid & p2_order & (p2_instrument == p1_instrument);
  assign p1_tail_now     = p1_tail + {6'd0, p1_tail_bump} + {6'd0, p1_forward_bump};
  assign p1_live         = p1_tail_now - p1_head;
  assign p1_ring_full    = p1_live[6];
  assign p1_ring_busy    = p1_live != 7'd0;

  // Table packet limits
  logic [23:0] table_packet_base;
  logic [5:0]  table_packet_band;
  logic [6:0]  table_packet_top;
  logic        table_bad;

  assign table_packet_base = p1_payload[39:16];
  assign table_packet_band = p1_payload[13:8];
  assign table_packet_top  = {1'b0, p1_reference} + {1'b0, table_packet_band};
  assign table_bad         = (p1_reference < table_packet_band) | (table_packet_top > 7'd63) | (table_packet_base > 24'd16777152);

  // Other configuration limits
  logic        reference_bad;
  logic        range_bad;
  logic        tiers_bad;
  logic        seed_bad;

  assign reference_bad = (new_reference > 8'd63) | (p1_written & p1_reference_beyond);
  assign range_bad     = (p1_payload[11:0] < MIN_BATCH_LENGTH) | (p1_payload[27:16] < p1_payload[11:0]);
  assign tiers_bad     = (p1_payload[15:0] > p1_payload[31:16]) | (p1_payload[31:16] > p1_payload[47:32]);
  assign seed_bad      = p1_payload[31:0] == 32'd0;

  // Status, first failing check wins
  logic        bad_instrument;
  logic [3:0]  p1_status;

  assign bad_instrument = p1_packet.instrument[7:6] != 2'b00;

  always_comb begin
    p1_status = ST_ACCEPTED;
    case (p1_opcode)
      OP_ORDER: begin
        if (bad_instrument) begin
          p1_status = ST_BAD_INSTRUMENT;
        end else if (order_quantity == 16'd0) begin
          p1_status = ST_BAD_QUANTITY;
        end else if (!p1_written) begin
          p1_status = ST_UNWRITTEN;
        end else if (!p1_enabled) begin
          p1_status = ST_DISABLED;
        end else if (p1_off_ladder) begin
          p1_status = ST_OFF_LADDER;
        end else if (p1_off_band) begin
          p1_status = ST_OFF_BAND;
        end else if (p1_ring_full) begin
          p1_status = ST_RING_FULL;
        end
      end
      OP_TABLE: begin
        if (bad_instrument) begin
          p1_status = ST_BAD_INSTRUMENT;
        end else if (p1_ring_busy) begin
          p1_status = ST_BUSY;
        end else if (table_bad) begin
          p1_status = ST_BAD_CONFIG;
        end
      end
      OP_REFERENCE: begin
        if (bad_instrument) begin
          p1_status = ST_BAD_INSTRUMENT;
        end else if (reference_bad) begin
          p1_status = ST_BAD_CONFIG;
        end
      end
      OP_ENABLE: begin
        if (bad_instrument) begin
          p1_status = ST_BAD_INSTRUMENT;
        end else if (p1_payload[0] && !p1_written) begin
          p1_status = ST_UNWRITTEN;
        end
      end
      OP_RANGE: begin
        if (range_bad) begin
          p1_status = ST_BAD_CONFIG;
        end
      end
      OP_TIERS: begin
        if (tiers_bad) begin
          p1_status = ST_BAD_CONFIG;
        end
      end
      OP_SEED: begin
        if (seed_bad) begin
          p1_status = ST_BAD_CONFIG;
        end
      end
      default: begin
        p1_status = ST_BAD_OPCODE;
      end
    endcase
  end

  // Accepted orders and timer starts, without the status encoding
  logic        p1_order_accepted;
  logic        p1_start_accepted;

  assign p1_order_accepted = p1_is_order & ~bad_instrument & (order_quantity != 16'd0) & p1_written & p1_enabled &
                             ~p1_off_ladder & ~p1_off_band & ~p1_ring_full;
  assign p1_start_accepted = p1_is_enable & ~bad_instrument & p1_payload[0] & p1_written & ~p1_enabled;

  // Size tier
  logic [1:0]  p1_tier;

  assign p1_tier = 2'(order_quantity >= tier_bound1) + 2'(order_quantity >= tier_bound2) + 2'(order_quantity >= tier_bound3);

  // Ladder bank and log placement
  logic [3:0]  p1_bank;
  logic [3:0]  p1_word;
  logic [1:0]  p1_log;
  logic        p1_fresh;

  assign p1_bank  = p1_tick[3:0] + p1_instrument[3:0];
  assign p1_word  = p1_tail_now[5:2];
  assign p1_log   = p1_word[1:0] + p1_instrument[1:0];
  assign p1_fresh = (p1_tail_now[1:0] == 2'd0) & (p1_live <= 7'd60);

  // ==========================================================================
  // P2: issue
  // ==========================================================================

  logic [3:0]  p2_opcode;
  logic [3:0]  p2_status;
  logic [31:0] p2_tag;
  logic [47:0] p2_payload;
  logic [5:0]  p2_tick;
  logic [1:0]  p2_tier;
  logic [1:0]  p2_word_high;
  logic [1:0]  p2_lane;
  logic        p2_fresh;
  logic [6:0]  p2_tail_next;
  logic        p2_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else if (p1_advance) begin
      p2_valid <= 1'b1;
    end else if (p2_go) begin
      p2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      p2_opcode      <= p1_opcode;
      p2_instrument  <= p1_instrument;
      p2_status      <= p1_status;
      p2_tag         <= p1_packet.tag;
      p2_payload     <= p1_payload;
      p2_config      <= p1_config;
      p2_order       <= p1_order_accepted;
      p2_start       <= p1_start_accepted;
      p2_tick        <= p1_tick;
      p2_tier        <= p1_tier;
      p2_bank_select <= BANKS'(1) << p1_bank;
      p2_log_select  <= LOGS'(1) << p1_log;
      p2_word_high   <= p1_word[3:2];
      p2_lane        <= p1_tail_now[1:0];
      p2_fresh       <= p1_fresh;
      p2_tail_next   <= p1_tail_now + 7'd1;
    end
  end

  // Issue kinds
  logic        p2_accepted;
  logic        issue_table;
  logic        issue_reference;
  logic        issue_enable;
  logic        issue_range;
  logic        issue_tiers;
  logic        issue_buy;

  assign p2_accepted     = p2_go & (p2_status == ST_ACCEPTED);
  assign issue_table     = p2_accepted & (p2_opcode == OP_TABLE);
  assign issue_reference = p2_accepted & (p2_opcode == OP_REFERENCE);
  assign issue_enable    = p2_accepted & (p2_opcode == OP_ENABLE);
  assign issue_range     = p2_accepted & (p2_opcode == OP_RANGE);
  assign issue_tiers     = p2_accepted & (p2_opcode == OP_TIERS);
  assign issue_buy       = p2_issue_order & ~p2_payload[47];

  // Log record
  log_record_t p2_record;

  assign p2_record = '{handle:   p2_tag,
                       side:     p2_payload[47],
                       spare:    1'b0,
                       tick:     p2_tick,
                       quantity: p2_payload[15:0],
                       tier:     p2_tier,
                       zero:     6'd0};

  // ==========================================================================
  // Ladder bank and order log availability
  // ==========================================================================

  // The sequencer keeps a copy of every bank's cache tags and replacement
  // bit and updates it in issue order, as the bank will. It therefore knows
  // at issue whether an update misses, and when each bank can take the next
  // update or a close, without waiting for flags from across the strip.
  // An update that misses holds its bank for three more issue cycles, and a
  // close holds every bank for four.
  logic [7:0]                  p2_word_addr;
  logic [BANKS-1:0][1:0]       tag_valid;
  logic [BANKS-1:0][1:0][7:0]  tag_addr;
  logic [BANKS-1:0]            tag_recent;
  logic [BANKS-1:0][1:0]       bank_busy;
  logic [BANKS-1:0]            bank_hit;
  logic                        issue_miss;
  logic                        miss_last;

  assign p2_word_addr = {p2_instrument, p2_tick[5:4]};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_copy
    logic [1:0] hit;
    logic       victim;
    logic       at_issue;
    logic [1:0] busy_next;

    assign hit[0]      = tag_valid[b][0] & (tag_addr[b][0] == p2_word_addr);
    assign hit[1]      = tag_valid[b][1] & (tag_addr[b][1] == p2_word_addr);
    assign bank_hit[b] = |hit;
    assign victim      = tag_valid[b][0] & (~tag_valid[b][1] | ~tag_recent[b]);
    assign at_issue    = p2_issue_order & p2_bank_select[b];
    assign busy_next   = (at_issue & ~|hit) ? 2'd3 : bank_busy[b] - 2'(bank_busy[b] != 2'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[b]  <= 2'b00;
        tag_recent[b] <= 1'b0;
        bank_busy[b]  <= 2'd0;
        bank_open[b]  <= 1'b0;
      end else begin
        if (at_issue) begin
          tag_recent[b] <= (|hit) ? hit[1] : victim;
          if (!(|hit)) begin
            tag_valid[b][victim] <= 1'b1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (close_issue && (tag_addr[b][k][7:2] == close_req_instrument)) begin
            tag_valid[b][k] <= 1'b0;
          end
        end
        bank_busy[b] <= busy_next;
        bank_open[b] <= (busy_next == 2'd0) & ~close_issue & ~(|close_history);
      end
    end

    always_ff @(posedge clk) begin
      if (at_issue && !(|hit)) begin
        tag_addr[b][victim] <= p2_word_addr;
      end
    end
  end

  // A close waits two cycles after an update miss issues, so that the miss
  // has reached its add when the close arrives at the bank.
  assign issue_miss = p2_issue_order & ~|(p2_bank_select & bank_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_last     <= 1'b0;
      banks_settled <= 1'b1;
    end else begin
      miss_last     <= issue_miss;
      banks_settled <= ~issue_miss & ~miss_last;
    end
  end

  // Append credits, one per entry of each log's append queue
  localparam int LOG_CREDIT_BITS = $clog2(APPEND_DEPTH + 1);

  logic [LOGS-1:0][LOG_CREDIT_BITS-1:0] log_credit;

  for (genvar x = 0; x < LOGS; x++) begin : g_log_credit
    logic [LOG_CREDIT_BITS-1:0] credit_next;

    assign credit_next = log_credit[x] + LOG_CREDIT_BITS'(app_credit[x])
                         - LOG_CREDIT_BITS'(p2_issue_order & p2_log_select[x]);

    always_ff @(posedge clk) begin
      if (rst) begin
        log_credit[x] <= LOG_CREDIT_BITS'(APPEND_DEPTH);
        log_open[x]   <= 1'b0;
      end else begin
        log_credit[x] <= credit_next;
        log_open[x]   <= credit_next != '0;
      end
    end
  end

  // Update and append register. Banks and logs see an order one cycle
  // after its issue, so the issue decision stays off the wires to them.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= '0;
      app_valid <= '0;
    end else begin
      upd_valid <= p2_issue_order ? p2_bank_select : '0;
      app_valid <= p2_issue_order ? p2_log_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_issue_order) begin
      upd_addr     <= p2_word_addr;
      upd_side     <= p2_payload[47];
      upd_quantity <= p2_payload[15:0];
      app_addr     <= {p2_instrument, p2_word_high};
      app_lane     <= p2_lane;
      app_record   <= p2_record;
      app_fresh    <= p2_fresh;
    end
  end

  // Timer control
  assign timer_start            = p2_go & p2_start;
  assign timer_start_instrument = p2_instrument;
  assign seed_load              = p2_accepted & (p2_opcode == OP_SEED);
  assign seed                   = p2_payload[31:0];

  // Table port: close read, packet read at P0, table write at P2
  logic [5:0]  table_instrument;
  logic        table_access;

  assign table_access     = close_issue | p0_table_read | issue_table;
  assign table_instrument = close_issue   ? close_req_instrument :
                            p0_table_read ? p0_instrument :
                                            p2_instrument;
  assign table_ce         = table_access ? (table_instrument[0] ? 2'b10 : 2'b01) : 2'b00;
  assign table_we         = issue_table ? table_ce : 2'b00;
  assign table_addr       = table_instrument[5:1];
  assign table_wdata      = {16'd0, p2_payload[13:8], p2_payload[39:16]};

  // Global configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      range_min   <= DEFAULT_MIN_LEN;
      range_max   <= DEFAULT_MAX_LEN;
      tier_bound1 <= DEFAULT_TIER1;
      tier_bound2 <= DEFAULT_TIER2;
      tier_bound3 <= DEFAULT_TIER3;
    end else begin
      if (issue_range) begin
        range_min <= p2_payload[11:0];
        range_max <= p2_payload[27:16];
      end
      if (issue_tiers) begin
        tier_bound1 <= p2_payload[15:0];
        tier_bound2 <= p2_payload[31:16];
        tier_bound3 <= p2_payload[47:32];
      end
    end
  end

  // ==========================================================================
  // Per-instrument state update
  // ==========================================================================

  // Batch number and total buy quantity of the P2 instrument, read when the
  // packet enters P2 and kept current there, so that the P2 issue does not
  // wait for a 64-way read. An order issued just ahead for the same
  // instrument, and a close of it while the packet waits, are forwarded.
  logic [15:0] p2_batch;
  logic [21:0] p2_total_buy;
  logic [21:0] total_buy_sum;
  logic        p2_closing;
  logic        p1_after_buy;

  assign total_buy_sum = p2_total_buy + {6'd0, p2_payload[15:0]};
  assign p2_closing    = close_issue & (close_req_instrument == p2_instrument);
  assign p1_after_buy  = issue_buy & (p2_instrument == p1_instrument);

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      p2_batch     <= batch[p1_instrument];
      p2_total_buy <= p1_after_buy ? total_buy_sum : total_buy[p1_instrument];
    end else if (p2_closing) begin
      p2_batch     <= issue_batch + 16'd1;
      p2_total_buy <= 22'd0;
    end
  end

  for (genvar i = 0; i < INSTRUMENTS; i++) begin : g_state
    logic at_p2;
    logic at_close;
    logic at_alloc;

    assign at_p2    = p2_instrument == 6'(i);
    assign at_close = close_issue & (close_req_instrument == 6'(i));
    assign at_alloc = alloc_done & (alloc_instrument == 6'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        written[i]   <= 1'b0;
        enabled[i]   <= 1'b0;
        reference[i] <= DEFAULT_REFERENCE;
      end else begin
        if (issue_table && at_p2) begin
          written[i] <= 1'b1;
        end
        if (issue_enable && at_p2) begin
          enabled[i] <= p2_payload[0];
        end
        if (issue_reference && at_p2) begin
          reference[i] <= p2_payload[5:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        batch[i] <= 16'd0;
        head[i]  <= 7'd0;
      end else begin
        if (at_close) begin
          batch[i] <= issue_batch + 16'd1;
        end
        if (at_alloc) begin
          head[i] <= alloc_end;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tail[i] <= 7'd0;
      end else if (p2_issue_order && at_p2) begin
        tail[i] <= p2_tail_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || at_close) begin
        total_buy[i] <= 22'd0;
      end else if (issue_buy && at_p2) begin
        total_buy[i] <= total_buy_sum;
      end
    end
  end

  // ==========================================================================
  // Acknowledge queue and port
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  status;
    logic [3:0]  opcode;
    logic [5:0]  instrument;
    logic [15:0] batch;
    logic [31:0] tag;
  } ack_entry_t;

  ack_entry_t  ack_queue [ACK_DEPTH];
  ack_entry_t  ack_push_entry;
  ack_entry_t  ack_head_entry;
  logic        ack_write;
  logic        ack_read;
  logic [1:0]  ack_count;
  logic        ack_push;
  logic        ack_pop;

  assign ack_room       = ack_count != 2'(ACK_DEPTH);
  assign ack_push       = p2_go;
  assign ack_pop        = (ack_count != 2'd0) & (~ack_valid | ack_ready) & ~port_reset;
  assign ack_head_entry = ack_queue[ack_read];
  assign ack_push_entry = '{status:     p2_status,
                            opcode:     p2_opcode,
                            instrument: p2_instrument,
                            batch:      p2_order ? p2_batch : 16'd0,
                            tag:        p2_tag};

  always_ff @(posedge clk) begin
    if (ack_push) begin
      ack_queue[ack_write] <= ack_push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_write <= 1'b0;
      ack_read  <= 1'b0;
      ack_count <= 2'd0;
    end else begin
      ack_write <= ack_write ^ ack_push;
      ack_read  <= ack_read ^ ack_pop;
      ack_count <= ack_count + {1'b0, ack_push} - {1'b0, ack_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ack_valid <= 1'b0;
    end else if (ack_pop) begin
      ack_valid <= 1'b1;
    end else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_pop) begin
      ack_data <= {ack_head_entry.status, ack_head_entry.opcode, ack_head_entry.instrument, 2'b00,
                   ack_head_entry.batch, ack_head_entry.tag};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Credits never exceed the append queue
  for (genvar x = 0; x < LOGS; x++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst) log_credit[x] <= LOG_CREDIT_BITS'(APPEND_DEPTH));
  end

  // Credits and the closed-batch list
  assert property (@(posedge clk) disable iff (rst) result_credit <= CREDIT_BITS'(RESULT_CREDITS));
  assert property (@(posedge clk) disable iff (rst) outcome_credit <= CREDIT_BITS'(OUTCOME_DEPTH));
  assert property (@(posedge clk) disable iff (rst) closed_count <= 4'(CLOSED_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !close_valid || (closed_count != 4'(CLOSED_DEPTH)) || alloc_done);

  // Allocation finishes batches in close order
  assert property (@(posedge clk) disable iff (rst)
    !alloc_done || ((closed_count != 4'd0) && (closed_instrument[closed_read] == alloc_instrument) &&
                    (closed_end[closed_read] == alloc_end)));

  // Forwarded P2 reads match the register file
  logic [15:0] batch_at_p2;
  logic [21:0] total_buy_at_p2;

  assign batch_at_p2     = batch[p2_instrument];
  assign total_buy_at_p2 = total_buy[p2_instrument];

  assert property (@(posedge clk) disable iff (rst) !p2_valid || (p2_batch == batch_at_p2));
  assert property (@(posedge clk) disable iff (rst) !p2_valid || (p2_total_buy == total_buy_at_p2));

  // No table read while a table write applies
  assert property (@(posedge clk) disable iff (rst) !(p0_table_read && issue_table));

endmodule
