// ============================================================================
// fba_model.sv : port-level reference model of fba_slice
// ============================================================================

package fba_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int INSTRUMENTS   = 64;
  localparam int TICKS         = 64;
  localparam int RING_RECORDS  = 64;
  localparam int SLOTS         = 32;
  localparam int HISTORY       = 32;
  localparam int LATENCY_BOUND = 21;
  localparam int ENGINE_ROOM   = 8;
  localparam int LENGTH_SLACK  = 2;
  localparam int MIN_BATCH     = 321;
  localparam int QUEUE_ENTRIES = 17;
  localparam int QUEUE_MARGIN  = 4;

  localparam bit [3:0] OP_ORDER     = 4'h1;
  localparam bit [3:0] OP_TABLE     = 4'h2;
  localparam bit [3:0] OP_REFERENCE = 4'h3;
  localparam bit [3:0] OP_ENABLE    = 4'h4;
  localparam bit [3:0] OP_RANGE     = 4'h5;
  localparam bit [3:0] OP_TIERS     = 4'h6;
  localparam bit [3:0] OP_SEED      = 4'h7;

  localparam int ST_ACCEPTED       = 0;
  localparam int ST_BAD_OPCODE     = 1;
  localparam int ST_BAD_INSTRUMENT = 2;
  localparam int ST_BAD_QUANTITY   = 3;
  localparam int ST_UNWRITTEN      = 4;
  localparam int ST_DISABLED       = 5;
  localparam int ST_OFF_LADDER     = 6;
  localparam int ST_OFF_BAND       = 7;
  localparam int ST_RING_FULL      = 8;
  localparam int ST_BUSY           = 9;
  localparam int ST_BAD_CONFIG     = 10;

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic bit [255:0] packet_head(bit [3:0] opcode, bit [7:0] instrument, bit [31:0] tag);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = '0;
    p[255:252]   = opcode;
    p[247:240]   = instrument;
    p[239:208]   = tag;
    return p;
  endfunction

  function automatic bit [255:0] make_order(bit [7:0] instrument, bit [31:0] tag, bit side,
                                            bit [23:0] price, bit [15:0] quantity);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_ORDER, instrument, tag);
    p[207]       = side;
    p[199:176]   = price;
    p[175:160]   = quantity;
    return p;
  endfunction

  function automatic bit [255:0] make_table(bit [7:0] instrument, bit [31:0] tag,
                                            bit [23:0] base, bit [5:0] band);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_TABLE, instrument, tag);
    p[199:176]   = base;
    p[173:168]   = band;
    return p;
  endfunction

  function automatic bit [255:0] make_reference(bit [7:0] instrument, bit [31:0] tag, bit [7:0] tick);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_REFERENCE, instrument, tag);
    p[167:160]   = tick;
    return p;
  endfunction

  function automatic bit [255:0] make_enable(bit [7:0] instrument, bit [31:0] tag, bit enable);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_ENABLE, instrument, tag);
    p[160]       = enable;
    return p;
  endfunction

  function automatic bit [255:0] make_range(bit [31:0] tag, bit [11:0] shortest, bit [11:0] longest);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_RANGE, 8'd0, tag);
    p[171:160]   = shortest;
    p[187:176]   = longest;
    return p;
  endfunction

  function automatic bit [255:0] make_tiers(bit [31:0] tag, bit [15:0] bound1, bit [15:0] bound2,
                                            bit [15:0] bound3);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_TIERS, 8'd0, tag);
    p[175:160]   = bound1;
    p[191:176]   = bound2;
    p[207:192]   = bound3;
    return p;
  endfunction

  function automatic bit [255:0] make_seed(bit [31:0] tag, bit [31:0] seed);
    /*verilator no_inline_task*/
    bit [255:0] p;
    p            = packet_head(OP_SEED, 8'd0, tag);
    p[191:160]   = seed;
    return p;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class fba_model;

    // ------------------------------------------------------------------------
    // Outcome counters
    // ------------------------------------------------------------------------

    int        errors;
    int        error_limit;
    longint    now;
    longint    epoch;

    longint    accepted_orders;
    longint    rejected_packets;
    longint    results_checked;
    longint    fills_checked;
    longint    ring_full_seen;
    longint    busy_seen;
    longint    reference_ambiguous;
    longint    latency_counted;
    longint    latency_misses;
    int        latency_max;
    longint    stamp_window_checked;

    // ------------------------------------------------------------------------
    // Configuration in packet order
    // ------------------------------------------------------------------------

    bit        written   [INSTRUMENTS];
    bit        enabled   [INSTRUMENTS];
    bit [23:0] base      [INSTRUMENTS];
    int        band      [INSTRUMENTS];
    int        lit       [INSTRUMENTS];
    int        range_min;
    int        range_max;
    int        bound     [3];
    int        length_floor;
    int        length_ceiling;
    longint    range_ack;
    int        range_pending;

    // ------------------------------------------------------------------------
    // Packets between transfer and acknowledge
    // ------------------------------------------------------------------------

    bit [255:0] pending_data [$];
    longint     pending_time [$];
    longint     packets_in;
    longint     acks_in;
    longint     ack_visible_history [1024];

    // ------------------------------------------------------------------------
    // Timers and results by instrument
    // ------------------------------------------------------------------------

    int        results_seen  [INSTRUMENTS];
    int        last_batch    [INSTRUMENTS];
    bit        timer_on      [INSTRUMENTS];
    bit        reenabled     [INSTRUMENTS];
    int        timer_batch   [INSTRUMENTS];
    longint    timer_low     [INSTRUMENTS];
    longint    timer_high    [INSTRUMENTS];

    int        reference_index [INSTRUMENTS][HISTORY];
    int        reference_value [INSTRUMENTS][HISTORY];
    int        reference_count [INSTRUMENTS];

    // ------------------------------------------------------------------------
    // Batch slots, indexed by batch number modulo SLOTS
    // ------------------------------------------------------------------------

    int        slot_batch       [INSTRUMENTS][SLOTS];
    int        slot_orders      [INSTRUMENTS][SLOTS];
    bit [23:0] slot_base        [INSTRUMENTS][SLOTS];
    longint    slot_last_time   [INSTRUMENTS][SLOTS];
    longint    slot_last_index  [INSTRUMENTS][SLOTS];
    longint    slot_first_index [INSTRUMENTS][SLOTS];
    longint    slot_first_ack   [INSTRUMENTS][SLOTS];
    longint    slot_fill_edge   [INSTRUMENTS][SLOTS];
    bit        slot_result      [INSTRUMENTS][SLOTS];
    bit [63:0] slot_result_data [INSTRUMENTS][SLOTS];
    longint    slot_result_seen [INSTRUMENTS][SLOTS];
    longint    slot_expiry      [INSTRUMENTS][SLOTS];
    longint    slot_need        [INSTRUMENTS][SLOTS];
    longint    slot_after_index [INSTRUMENTS][SLOTS];
    bit        slot_checked     [INSTRUMENTS][SLOTS];
    int        slot_fills       [INSTRUMENTS][SLOTS];
    bit        slot_fill_done   [INSTRUMENTS][SLOTS];
    longint    slot_fill_order  [INSTRUMENTS][SLOTS];
    int        slot_expect_tick [INSTRUMENTS][SLOTS];
    int        slot_expect_vol  [INSTRUMENTS][SLOTS];

    bit [31:0] order_tag      [INSTRUMENTS][SLOTS][RING_RECORDS];
    bit        order_side     [INSTRUMENTS][SLOTS][RING_RECORDS];
    int        order_tick     [INSTRUMENTS][SLOTS][RING_RECORDS];
    int        order_quantity [INSTRUMENTS][SLOTS][RING_RECORDS];
    int        order_tier     [INSTRUMENTS][SLOTS][RING_RECORDS];
    bit [127:0] fill_record   [INSTRUMENTS][SLOTS][RING_RECORDS];

    // ------------------------------------------------------------------------
    // Close order, fill order and latency
    // ------------------------------------------------------------------------

    int        check_instrument [$];
    int        check_batch      [$];
    longint    fill_batches;
    longint    nonempty_checked;
    bit        fill_open;
    int        fill_instrument;
    int        fill_batch;

    longint    res_ready_low;

    // ------------------------------------------------------------------------
    // Closes in result order, judged at reset and at the end of a run
    // ------------------------------------------------------------------------

    int        close_instrument [$];
    int        close_batch      [$];
    longint    close_expiry     [$];
    bit        close_resolved   [$];
    longint    close_seen       [$];
    longint    close_issue_high [$];
    bit        close_port_clear [$];
    int        close_previous   [$];
    int        close_orders     [$];
    longint    close_fill_edge  [$];
    int        slot_log         [INSTRUMENTS][SLOTS];
    int        latest_log       [INSTRUMENTS];
    longint    restart_low      [$];
    longint    restart_high     [$];
    int        restart_instrument [$];
    longint    restart_start    [$];
    longint    restart_gone     [$];
    longint    order_checked;
    longint    passes_judged;

    // ------------------------------------------------------------------------
    // ENABLE against the close, with S the cycle in which the ENABLE applies
    // ------------------------------------------------------------------------

    bit        restart_open     [INSTRUMENTS];
    longint    restart_first    [INSTRUMENTS];
    longint    restart_last     [INSTRUMENTS];
    int        restart_floor    [INSTRUMENTS];
    int        restart_ceiling  [INSTRUMENTS];
    bit        stop_open        [INSTRUMENTS];
    longint    stop_last        [INSTRUMENTS];
    int        stop_closes      [INSTRUMENTS];
    longint    restarts_judged;
    longint    stops_judged;

    // ------------------------------------------------------------------------
    // Construction and reset
    // ------------------------------------------------------------------------

    function new();
      errors      = 0;
      error_limit = 12;
      now         = 0;
      epoch       = 0;
      accepted_orders      = 0;
      rejected_packets     = 0;
      results_checked      = 0;
      fills_checked        = 0;
      ring_full_seen       = 0;
      busy_seen            = 0;
      reference_ambiguous  = 0;
      latency_counted      = 0;
      latency_misses       = 0;
      latency_max          = 0;
      stamp_window_checked = 0;
      order_checked        = 0;
      passes_judged        = 0;
      restarts_judged      = 0;
      stops_judged         = 0;
      for (int i = 0; i < INSTRUMENTS; i++) begin
        base[i] = '0;
        band[i] = 0;
      end
      reset(0);
    endfunction

    // Reset keeps base and band; they count as unwritten until a TABLE packet.
    function void reset(longint first_edge);
      judge_closes();
      epoch          = first_edge;
      range_min      = 1024;
      range_max      = 4095;
      bound[0]       = 100;
      bound[1]       = 1000;
      bound[2]       = 10000;
      length_floor   = 1024;
      length_ceiling = 4095;
      range_ack      = -1;
      range_pending  = 0;
      pending_data.delete();
      pending_time.delete();
      packets_in = 0;
      acks_in    = 0;
      foreach (ack_visible_history[c]) ack_visible_history[c] = 0;
      for (int i = 0; i < INSTRUMENTS; i++) begin
        written[i]         = 0;
        enabled[i]         = 0;
        lit[i]             = 32;
        results_seen[i]    = 0;
        last_batch[i]      = 0;
        timer_on[i]        = 0;
        reenabled[i]       = 0;
        timer_batch[i]     = 0;
        timer_low[i]       = 0;
        timer_high[i]      = 0;
        reference_count[i] = 0;
        latest_log[i]      = -1;
        restart_open[i]    = 0;
        stop_open[i]       = 0;
        stop_closes[i]     = 0;
        for (int s = 0; s < SLOTS; s++) clear_slot(i, s, -1);
      end
      check_instrument.delete();
      check_batch.delete();
      fill_batches     = 0;
      nonempty_checked = 0;
      fill_open        = 0;
      res_ready_low    = first_edge;
    endfunction

    function void clear_slot(int i, int s, int batch);
      slot_batch[i][s]       = batch;
      slot_orders[i][s]      = 0;
      slot_base[i][s]        = base[i];
      slot_last_time[i][s]   = -1;
      slot_last_index[i][s]  = -1;
      slot_first_index[i][s] = -1;
      slot_first_ack[i][s]   = -1;
      slot_fill_edge[i][s]   = -1;
      slot_result[i][s]      = 0;
      slot_result_data[i][s] = '0;
      slot_result_seen[i][s] = -1;
      slot_expiry[i][s]      = -1;
      slot_need[i][s]        = 0;
      slot_after_index[i][s] = -1;
      slot_checked[i][s]     = 0;
      slot_fills[i][s]       = 0;
      slot_fill_done[i][s]   = 0;
      slot_fill_order[i][s]  = -1;
      slot_expect_tick[i][s] = -1;
      slot_expect_vol[i][s]  = -1;
      slot_log[i][s]         = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("MISMATCH cycle %0d: %s", now - epoch, message);
    endfunction

    // ------------------------------------------------------------------------
    // Batch slot lookup
    // ------------------------------------------------------------------------

    // A slot is reused only when its old batch is checked and no packet that
    // could still see its records is waiting for an acknowledge.
    function int claim_slot(int i, int batch);
      int s;
      s = batch % SLOTS;
      if (slot_batch[i][s] == batch) return s;
      if (slot_batch[i][s] >= 0) begin
        if (!slot_checked[i][s] || (slot_batch[i][s] > batch)) begin
          fail($sformatf("instrument %0d batch %0d needs slot of unfinished batch %0d (%0d orders, %0d fills, result %0d, %0d checks queued)",
                         i, batch, slot_batch[i][s], slot_orders[i][s], slot_fills[i][s], slot_result[i][s],
                         check_instrument.size()));
          if (check_instrument.size() > 0) begin
            int hs;
            hs = find_slot(check_instrument[0], check_batch[0]);
            if (hs >= 0)
              $display("  oldest check: instrument %0d batch %0d, %0d orders, %0d fills, done %0d, needs %0d acknowledges, %0d seen",
                       check_instrument[0], check_batch[0], slot_orders[check_instrument[0]][hs],
                       slot_fills[check_instrument[0]][hs], slot_fill_done[check_instrument[0]][hs],
                       slot_need[check_instrument[0]][hs], acks_in);
          end
          return s;
        end
        if (pending_time.size() > 0 && slot_orders[i][s] > 0 &&
            pending_time[0] < slot_fill_edge[i][s])
          fail($sformatf("bench limit: slot of instrument %0d batch %0d reused early",
                         i, slot_batch[i][s]));
      end
      clear_slot(i, s, batch);
      return s;
    endfunction

    function int find_slot(int i, int batch);
      int s;
      if (batch < 0) return -1;
      s = batch % SLOTS;
      return (slot_batch[i][s] == batch) ? s : -1;
    endfunction

    // ------------------------------------------------------------------------
    // Ring occupancy bounds
    // ------------------------------------------------------------------------

    // Records that can still be in the ring when a packet sent at edge t
    // is issued: every batch whose last fill was not taken by edge t.
    function int ring_upper(int i, longint t);
      int total;
      total = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_batch[i][s] >= 0)
          if (slot_fill_edge[i][s] < 0 || slot_fill_edge[i][s] > t)
            total += slot_orders[i][s];
      return total;
    endfunction

    // Records of batches that cannot have closed before the issue.
    function int ring_lower(int i, int open_high);
      int total;
      total = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_batch[i][s] >= open_high)
          total += slot_orders[i][s];
      return total;
    endfunction

    // Open batch bounds: results seen by the transfer edge give the floor,
    // the earliest possible expiries before the acknowledge the ceiling.
    function int open_low(int i, longint t);
      int low;
      low = last_batch[i];
      for (int k = results_seen[i] - 1; k >= 0 && k >= results_seen[i] - SLOTS; k--) begin
        int s;
        s = find_slot(i, k);
        if (s >= 0 && slot_result_seen[i][s] >= 0 && slot_result_seen[i][s] <= t) begin
          if (k + 1 > low) low = k + 1;
          break;
        end
      end
      return low;
    endfunction

    function int open_high(int i, longint ack_cycle);
      int high;
      longint expiry;
      high = timer_batch[i];
      if (!timer_on[i]) return high;
      expiry = timer_low[i];
      forever begin
        expiry += length_floor - LENGTH_SLACK;
        if (expiry >= ack_cycle) break;
        high++;
      end
      return high;
    endfunction

    // ------------------------------------------------------------------------
    // Packet transfer
    // ------------------------------------------------------------------------

    function void packet_sent(bit [255:0] p, longint edge_index);
      pending_data.push_back(p);
      pending_time.push_back(edge_index);
      packets_in++;
      if (p[255:252] == OP_RANGE) begin
        range_pending++;
        if (p[171:160] >= MIN_BATCH && p[187:176] >= p[171:160] && p[171:160] < length_floor)
          length_floor = p[171:160];
      end
    endfunction

    function void note_cycle(longint cycle);
      now = cycle;
      ack_visible_history[cycle % 1024] = acks_in;
    endfunction

    // ------------------------------------------------------------------------
    // Static checks in the order of the reject table
    // ------------------------------------------------------------------------

    function int config_status(bit [255:0] p);
      bit [3:0] opcode;
      int       i;
      opcode = p[255:252];
      i      = p[245:240];
      case (opcode)
        OP_TABLE: begin
          if (lit[i] - int'(p[173:168]) < 0 || lit[i] + int'(p[173:168]) > 63) return ST_BAD_CONFIG;
          if (p[199:176] > 24'd16777152) return ST_BAD_CONFIG;
        end
        OP_REFERENCE: begin
          if (p[167:160] > 63) return ST_BAD_CONFIG;
          if (written[i] && (int'(p[167:160]) - band[i] < 0 || int'(p[167:160]) + band[i] > 63))
            return ST_BAD_CONFIG;
        end
        OP_RANGE: begin
          if (p[171:160] < MIN_BATCH || p[187:176] < p[171:160]) return ST_BAD_CONFIG;
        end
        OP_TIERS: begin
          if (p[175:160] > p[191:176] || p[191:176] > p[207:192]) return ST_BAD_CONFIG;
        end
        OP_SEED: begin
          if (p[191:160] == 0) return ST_BAD_CONFIG;
        end
        default: ;
      endcase
      return ST_ACCEPTED;
    endfunction

    // Status before the ring checks; -1 means that the ring decides.
    function int static_status(bit [255:0] p);
      bit [3:0] opcode;
      int       i;
      int       tick;
      opcode = p[255:252];
      i      = p[245:240];
      if (opcode == 0 || opcode > 7) return ST_BAD_OPCODE;
      if (opcode inside {OP_ORDER, OP_TABLE, OP_REFERENCE, OP_ENABLE} && p[247:240] > 63)
        return ST_BAD_INSTRUMENT;
      if (opcode == OP_ORDER && p[175:160] == 0) return ST_BAD_QUANTITY;
      if ((opcode == OP_ORDER || (opcode == OP_ENABLE && p[160])) && !written[i]) return ST_UNWRITTEN;
      if (opcode == OP_ORDER) begin
        if (!enabled[i]) return ST_DISABLED;
        if (p[199:176] < base[i] || p[199:176] - base[i] > 63) return ST_OFF_LADDER;
        tick = int'(p[199:176] - base[i]);
        if (absolute(tick - lit[i]) > band[i]) return ST_OFF_BAND;
        return -1;
      end
      if (opcode == OP_TABLE) return -1;
      return config_status(p);
    endfunction

    function int tier_of(int quantity);
      return int'(quantity >= bound[0]) + int'(quantity >= bound[1]) + int'(quantity >= bound[2]);
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------

    function void ack_seen(bit [63:0] a, longint ack_cycle);
      bit [255:0] p;
      longint     t;
      longint     index;
      int         expected;
      int         status;
      int         i;
      int         batch;
      bit [3:0]   opcode;

      if (pending_data.size() == 0) begin
        fail($sformatf("acknowledge %h without a packet", a));
        return;
      end
      p     = pending_data.pop_front();
      t     = pending_time.pop_front();
      index = acks_in;
      acks_in++;
      ack_visible_history[ack_cycle % 1024] = acks_in;

      opcode   = p[255:252];
      i        = p[245:240];
      status   = a[63:60];
      batch    = a[47:32];
      expected = static_status(p);
      if (opcode == OP_RANGE) range_pending--;

      // Echoed fields
      if (a[59:56] != opcode || a[55:50] != p[245:240] || a[49:48] != 2'b00 || a[31:0] != p[239:208])
        fail($sformatf("acknowledge fields %h for packet %h", a, p[255:160]));

      // Ring-dependent outcomes
      if (expected == -1 && opcode == OP_ORDER) begin
        int upper;
        int low;
        int high;
        upper = ring_upper(i, t);
        low   = open_low(i, t);
        high  = open_high(i, ack_cycle);
        if (status == ST_RING_FULL) begin
          ring_full_seen++;
          if (upper < RING_RECORDS)
            fail($sformatf("RING_FULL for instrument %0d tag %h with at most %0d records", i, p[239:208], upper));
        end else if (status == ST_ACCEPTED) begin
          int s;
          if (batch < low || batch > high)
            fail($sformatf("order tag %h of instrument %0d in batch %0d, allowed %0d to %0d",
                           p[239:208], i, batch, low, high));
          s = claim_slot(i, batch);
          if (slot_orders[i][s] >= RING_RECORDS)
            fail($sformatf("instrument %0d batch %0d accepted a 65th record", i, batch));
          else
            add_order(i, s, batch, p, t, index, ack_cycle);
          return;
        end else begin
          fail($sformatf("order tag %h status %0d, expected accepted or RING_FULL", p[239:208], status));
        end
        if (batch != 0) fail($sformatf("rejected order tag %h carries batch %0d", p[239:208], batch));
        rejected_packets++;
        return;
      end

      if (expected == -1 && opcode == OP_TABLE) begin
        int upper;
        int lower;
        int setting;
        upper   = ring_upper(i, t);
        lower   = ring_lower(i, open_high(i, ack_cycle));
        setting = config_status(p);
        if (batch != 0) fail($sformatf("TABLE tag %h carries batch %0d", p[239:208], batch));
        if (status == ST_BUSY) begin
          busy_seen++;
          rejected_packets++;
          if (upper == 0)
            fail($sformatf("BUSY for instrument %0d tag %h with an empty ring", i, p[239:208]));
        end else if (status == setting) begin
          if (lower > 0)
            fail($sformatf("TABLE tag %h for instrument %0d passed with %0d open records", p[239:208], i, lower));
          if (setting == ST_ACCEPTED) begin
            base[i]    = p[199:176];
            band[i]    = p[173:168];
            written[i] = 1;
          end else
            rejected_packets++;
        end else
          fail($sformatf("TABLE tag %h status %0d, expected %0d or BUSY", p[239:208], status, setting));
        return;
      end

      // Fixed outcomes
      if (status != expected || batch != 0) begin
        fail($sformatf("packet %h: status %0d batch %0d, expected status %0d batch 0",
                       p[255:160], status, batch, expected));
        return;
      end
      if (status != ST_ACCEPTED) begin
        rejected_packets++;
        return;
      end
      case (opcode)
        OP_REFERENCE: begin
          int h;
          lit[i] = p[167:160];
          h      = reference_count[i] % HISTORY;
          reference_index[i][h] = int'(index);
          reference_value[i][h] = lit[i];
          reference_count[i]++;
        end
        OP_ENABLE: begin
          if (p[160]) begin
            if (!enabled[i]) begin
              if (!timer_on[i]) begin
                timer_on[i]    = 1;
                timer_batch[i] = results_seen[i];
                timer_low[i]   = t;
                timer_high[i]  = ack_cycle - 1;
              end else begin
                // The open batch may have expired and been held before this
                // restart, which leaves no trace in its stamp.
                reenabled[i] = 1;
                restart_low.push_back(timer_low[i] + length_floor - LENGTH_SLACK);
                restart_high.push_back(ack_cycle);

                // Only a timer that had not stopped at a close can leave a
                // stale queue entry
                if (!(stop_open[i] && stop_closes[i] > 0)) begin
                  restart_instrument.push_back(i);
                  restart_start.push_back(t + 2);
                end
                open_restart(i, t, ack_cycle);
              end
              enabled[i]   = 1;
              stop_open[i] = 0;
            end
          end else if (enabled[i]) begin
            enabled[i]     = 0;
            stop_open[i]   = 1;
            stop_last[i]   = ack_cycle - 1;
            stop_closes[i] = 0;
          end
        end
        OP_RANGE: begin
          range_min = p[171:160];
          range_max = p[187:176];
          range_ack = ack_cycle;
          if (range_max > length_ceiling) length_ceiling = range_max;
        end
        OP_TIERS: begin
          bound[0] = p[175:160];
          bound[1] = p[191:176];
          bound[2] = p[207:192];
        end
        default: ;
      endcase
    endfunction

    function void add_order(int i, int s, int batch, bit [255:0] p, longint t, longint index, longint ack_cycle);
      int n;
      n = slot_orders[i][s];
      if (n == 0) begin
        slot_base[i][s]        = base[i];
        slot_first_index[i][s] = index;
        slot_first_ack[i][s]   = ack_cycle;
      end
      order_tag[i][s][n]      = p[239:208];
      order_side[i][s][n]     = p[207];
      order_tick[i][s][n]     = int'(p[199:176] - base[i]);
      order_quantity[i][s][n] = p[175:160];
      order_tier[i][s][n]     = tier_of(p[175:160]);
      slot_orders[i][s]       = n + 1;
      slot_last_time[i][s]    = t;
      slot_last_index[i][s]   = index;
      last_batch[i]           = batch;
      accepted_orders++;

      // An order of the next batch was issued after the close
      if (batch > 0) begin
        int previous;
        previous = find_slot(i, batch - 1);
        if (n == 0 && previous >= 0 && slot_log[i][previous] >= 0 &&
            ack_cycle - 1 < close_issue_high[slot_log[i][previous]])
          close_issue_high[slot_log[i][previous]] = ack_cycle - 1;
        if (previous >= 0 && slot_expiry[i][previous] >= 0 && slot_expiry[i][previous] >= ack_cycle)
          fail($sformatf("instrument %0d batch %0d expired at %0d, after an order of the next batch acknowledged at %0d",
                         i, batch - 1, slot_expiry[i][previous] - epoch, ack_cycle - epoch));
      end
      if (batch == timer_batch[i] && n == 0 && ack_cycle - 1 < timer_high[i])
        timer_high[i] = ack_cycle - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Batch result
    // ------------------------------------------------------------------------

    // S lies from three cycles after the transfer to two before the
    // acknowledge, and one cycle more on each side is allowed.
    function void open_restart(int i, longint t, longint ack_cycle);
      restart_open[i]    = 1;
      restart_first[i]   = t + 2;
      restart_last[i]    = ack_cycle - 1;
      restart_floor[i]   = length_floor;
      restart_ceiling[i] = length_ceiling;
    endfunction

    // A restarting ENABLE leaves two outcomes. A close issued before S
    // publishes its old expiry, which lies before S. Otherwise no close
    // issues for that expiry and the open batch expires one drawn length
    // after S. No result can therefore carry an expiry from S to S plus the
    // shortest length. A disabled timer stops at the first close issued
    // after the ENABLE 0 applies, so at most one expiry follows it.
    function void judge_restart(int i, int k, longint expiry);
      if (restart_open[i] && expiry > restart_last[i]) begin
        restarts_judged++;
        if (expiry < restart_first[i] + restart_floor[i] - LENGTH_SLACK ||
            expiry > restart_last[i] + restart_ceiling[i] + LENGTH_SLACK)
          fail($sformatf("instrument %0d batch %0d expired at %0d, neither before its restart at %0d to %0d nor one length after it",
                         i, k, expiry - epoch, restart_first[i] - epoch, restart_last[i] - epoch));
        restart_open[i] = 0;
      end
      if (stop_open[i] && expiry > stop_last[i]) begin
        stops_judged++;
        stop_closes[i]++;
        if (stop_closes[i] > 1)
          fail($sformatf("instrument %0d batch %0d expired at %0d, the second expiry after its disable at %0d",
                         i, k, expiry - epoch, stop_last[i] - epoch));
      end
    endfunction

    function bit fixed_length(int i);
      return range_min == range_max && range_pending == 0 && range_ack <= timer_low[i] && !reenabled[i];
    endfunction

    function void result_seen(bit [63:0] r, longint seen, longint packets_through);
      int     i;
      int     k;
      int     s;
      int     next;
      int     stamp;
      longint low;
      longint high;
      longint expiry;
      longint settled;

      i     = r[63:58];
      stamp = r[6:0];
      k     = results_seen[i];
      if (!timer_on[i]) begin
        fail($sformatf("result %h for instrument %0d, which was never enabled", r, i));
        return;
      end
      results_seen[i]++;
      s = claim_slot(i, k);
      slot_result[i][s]      = 1;
      slot_result_data[i][s] = r;
      slot_result_seen[i][s] = seen;
      slot_need[i][s]        = packets_through;

      // Expiry window from the ports
      low  = timer_low[i] + length_floor - LENGTH_SLACK;
      high = seen - 1;
      next = find_slot(i, k + 1);
      if (next >= 0 && slot_first_ack[i][next] >= 0 && slot_first_ack[i][next] - 1 < high)
        high = slot_first_ack[i][next] - 1;
      if (fixed_length(i) && timer_high[i] + range_max + LENGTH_SLACK < high)
        high = timer_high[i] + range_max + LENGTH_SLACK;
      expiry = high - ((high - epoch - stamp) % 128 + 128) % 128;

      // After a restart a stamp later than S belongs to the restarted timer,
      // which started no earlier than S. A result held for 128 cycles or
      // more after S is misread.
      if (restart_open[i] && expiry > restart_last[i] &&
          restart_first[i] + restart_floor[i] - LENGTH_SLACK > low)
        low = restart_first[i] + restart_floor[i] - LENGTH_SLACK;
      if (high < low)
        fail($sformatf("instrument %0d batch %0d closed before %0d, earliest expiry %0d",
                       i, k, high - epoch, low - epoch));
      else if (high - low < 128) begin
        stamp_window_checked++;
        if (expiry < low)
          fail($sformatf("instrument %0d batch %0d stamp %0d outside expiry window %0d to %0d",
                         i, k, stamp, low - epoch, high - epoch));
      end
      slot_expiry[i][s] = expiry;
      if (high - low < 128) judge_restart(i, k, expiry);

      // Packets acknowledged by the expiry were issued before the close. A
      // stamp that the window can't resolve falls back to the window's lower
      // end here and in the next timer's start.
      settled = (high - low < 128) ? expiry : low;
      if (settled >= epoch && now - settled < 1000)
        slot_after_index[i][s] = ack_visible_history[settled % 1024] - 1;

      // Close log for the latency conditions and the expiry order
      begin
        int     entry;
        int     previous;
        longint issue_high;
        entry      = close_seen.size();
        previous   = -1;
        issue_high = seen - 1;
        if (next >= 0 && slot_first_ack[i][next] >= 0 && slot_first_ack[i][next] - 1 < issue_high)
          issue_high = slot_first_ack[i][next] - 1;
        if (k > 0) begin
          previous = latest_log[i];
          if (previous < 0 || close_batch[previous] != k - 1) previous = -2;
        end

        // The next timer starts at or after the issue, so this expiry also
        // bounds the issue of the instrument's previous close.
        if (previous >= 0 && expiry - length_floor + LENGTH_SLACK < close_issue_high[previous])
          close_issue_high[previous] = expiry - length_floor + LENGTH_SLACK;

        close_instrument.push_back(i);
        close_batch.push_back(k);
        close_expiry.push_back(expiry);
        close_resolved.push_back(high - low < 128 && expiry >= low);
        close_seen.push_back(seen);
        close_issue_high.push_back(issue_high);
        close_port_clear.push_back(res_ready_low < expiry - 1);
        close_previous.push_back(previous);
        close_orders.push_back(-1);
        close_fill_edge.push_back(-1);
        slot_log[i][s] = entry;
        latest_log[i]  = entry;
      end

      // Timer of the next batch starts at the close issue
      timer_batch[i] = k + 1;
      timer_low[i]   = (slot_last_time[i][s] > settled) ? slot_last_time[i][s] : settled;
      timer_high[i]  = seen - 1;
      if (next >= 0 && slot_first_ack[i][next] >= 0 && slot_first_ack[i][next] - 1 < timer_high[i])
        timer_high[i] = slot_first_ack[i][next] - 1;

      check_instrument.push_back(i);
      check_batch.push_back(k);
    endfunction

    // ------------------------------------------------------------------------
    // Fill record
    // ------------------------------------------------------------------------

    function void fill_seen(bit [127:0] f);
      int i;
      int batch;
      int s;
      i     = f[79:74];
      batch = f[95:80];
      if (fill_open && (i != fill_instrument || batch != fill_batch))
        fail($sformatf("fill of instrument %0d batch %0d inside batch %0d of instrument %0d",
                       i, batch, fill_batch, fill_instrument));
      if (!fill_open) begin
        fill_open       = 1;
        fill_instrument = i;
        fill_batch      = batch;
        s = claim_slot(i, batch);
        if (slot_fills[i][s] != 0 || slot_fill_done[i][s])
          fail($sformatf("second run of fills for instrument %0d batch %0d", i, batch));
        slot_fill_order[i][s] = fill_batches;
        fill_batches++;
      end
      s = find_slot(i, batch);
      if (s < 0) return;
      if (slot_fills[i][s] >= RING_RECORDS) begin
        fail($sformatf("more than %0d fills for instrument %0d batch %0d", RING_RECORDS, i, batch));
        return;
      end
      fill_record[i][s][slot_fills[i][s]] = f;
      slot_fills[i][s]++;
      if (f[72]) begin
        slot_fill_done[i][s] = 1;
        fill_open            = 0;
      end
    endfunction

    function void fill_taken(bit [127:0] f, longint edge_index);
      int s;
      if (!f[72]) return;
      s = find_slot(f[79:74], f[95:80]);
      if (s < 0) return;
      slot_fill_edge[f[79:74]][s] = edge_index;
      if (slot_log[f[79:74]][s] >= 0) close_fill_edge[slot_log[f[79:74]][s]] = edge_index;
    endfunction

    // ------------------------------------------------------------------------
    // Uncross and allocation
    // ------------------------------------------------------------------------

    function void uncross(int i, int s, int reference, output int tick, output longint volume,
                          output longint imbalance, output int low_tick, output int high_tick,
                          output longint sell_pool, output longint buy_pool);
      longint ask [TICKS];
      longint bid [TICKS];
      longint supply [TICKS];
      longint demand [TICKS];
      longint best;
      longint running;
      for (int p = 0; p < TICKS; p++) begin
        ask[p] = 0;
        bid[p] = 0;
      end
      for (int n = 0; n < slot_orders[i][s]; n++)
        if (order_side[i][s][n]) ask[order_tick[i][s][n]] += order_quantity[i][s][n];
        else                     bid[order_tick[i][s][n]] += order_quantity[i][s][n];

      running = 0;
      for (int p = 0; p < TICKS; p++) begin
        running  += ask[p];
        supply[p] = running;
      end
      running = 0;
      for (int p = TICKS - 1; p >= 0; p--) begin
        running  += bid[p];
        demand[p] = running;
      end

      best = 0;
      for (int p = 0; p < TICKS; p++) begin
        longint v;
        v = (supply[p] < demand[p]) ? supply[p] : demand[p];
        if (v > best) best = v;
      end
      volume    = best;
      low_tick  = -1;
      high_tick = -1;
      tick      = -1;
      for (int p = 0; p < TICKS; p++) begin
        longint v;
        v = (supply[p] < demand[p]) ? supply[p] : demand[p];
        if (v == best) begin
          if (low_tick < 0) low_tick = p;
          high_tick = p;
          if (tick < 0) tick = p;
          else begin
            longint gap_new;
            longint gap_old;
            gap_new = supply[p] - demand[p];
            gap_old = supply[tick] - demand[tick];
            if (gap_new < 0) gap_new = -gap_new;
            if (gap_old < 0) gap_old = -gap_old;
            if (gap_new < gap_old ||
                (gap_new == gap_old && absolute(p - reference) < absolute(tick - reference)))
              tick = p;
          end
        end
      end
      imbalance = supply[tick] - demand[tick];
      sell_pool = best - ((low_tick > 0) ? supply[low_tick - 1] : 0);
      buy_pool  = best - ((high_tick < TICKS - 1) ? demand[high_tick + 1] : 0);
    endfunction

    // Rationed ticks share by tier, largest first, then by acceptance.
    function void allocate(int i, int s, int low_tick, int high_tick, longint sell_pool,
                           longint buy_pool, ref longint fill [RING_RECORDS]);
      longint left_sell;
      longint left_buy;
      for (int n = 0; n < slot_orders[i][s]; n++) begin
        fill[n] = 0;
        if (order_side[i][s][n] && order_tick[i][s][n] < low_tick)   fill[n] = order_quantity[i][s][n];
        if (!order_side[i][s][n] && order_tick[i][s][n] > high_tick) fill[n] = order_quantity[i][s][n];
      end
      left_sell = sell_pool;
      left_buy  = buy_pool;
      for (int tier = 3; tier >= 0; tier--)
        for (int n = 0; n < slot_orders[i][s]; n++)
          if (order_tier[i][s][n] == tier) begin
            longint take;
            if (order_side[i][s][n] && order_tick[i][s][n] == low_tick) begin
              take      = (order_quantity[i][s][n] < left_sell) ? order_quantity[i][s][n] : left_sell;
              fill[n]   = take;
              left_sell -= take;
            end
            if (!order_side[i][s][n] && order_tick[i][s][n] == high_tick) begin
              take     = (order_quantity[i][s][n] < left_buy) ? order_quantity[i][s][n] : left_buy;
              fill[n]  = take;
              left_buy -= take;
            end
          end
    endfunction

    // ------------------------------------------------------------------------
    // Reference in force at a close
    // ------------------------------------------------------------------------

    function int reference_after(int i, longint index);
      int value;
      longint best_index;
      value      = 32;
      best_index = -1;
      for (int h = 0; h < HISTORY && h < reference_count[i]; h++)
        if (reference_index[i][h] <= index && reference_index[i][h] > best_index) begin
          best_index = reference_index[i][h];
          value      = reference_value[i][h];
        end
      if (reference_count[i] > HISTORY && best_index < 0)
        fail($sformatf("bench limit: reference history of instrument %0d too short", i));
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Deferred batch checks, in close order
    // ------------------------------------------------------------------------

    function void run_checks();
      while (check_instrument.size() > 0) begin
        int i;
        int k;
        int s;
        i = check_instrument[0];
        k = check_batch[0];
        s = find_slot(i, k);
        if (s < 0) begin
          fail($sformatf("lost slot of instrument %0d batch %0d", i, k));
          void'(check_instrument.pop_front());
          void'(check_batch.pop_front());
          continue;
        end
        if (acks_in < slot_need[i][s]) break;
        if (slot_orders[i][s] > 0 && !slot_fill_done[i][s]) break;
        check_batch_now(i, k, s);
        void'(check_instrument.pop_front());
        void'(check_batch.pop_front());
      end
    endfunction

    function void check_batch_now(int i, int k, int s);
      bit [63:0] r;
      longint    after_index;
      longint    before_index;
      int        candidates [$];
      int        chosen;
      int        tick;
      longint    volume;
      longint    imbalance;
      int        low_tick;
      int        high_tick;
      longint    sell_pool;
      longint    buy_pool;
      longint    fill [RING_RECORDS];
      int        buy_count;
      int        sell_count;
      longint    buy_sum;
      longint    sell_sum;
      int        next;

      r = slot_result_data[i][s];
      slot_checked[i][s] = 1;
      results_checked++;
      if (slot_log[i][s] >= 0) close_orders[slot_log[i][s]] = slot_orders[i][s];

      // Candidate references: the close issue lies after the batch's last
      // order and every packet acknowledged by the expiry, and before the
      // next batch's first order and every packet sent after the result.
      after_index  = slot_after_index[i][s];
      if (slot_last_index[i][s] > after_index) after_index = slot_last_index[i][s];
      before_index = slot_need[i][s];
      next = find_slot(i, k + 1);
      if (next >= 0 && slot_first_index[i][next] >= 0 && slot_first_index[i][next] < before_index)
        before_index = slot_first_index[i][next];
      candidates.push_back(reference_after(i, after_index));
      for (int h = 0; h < HISTORY && h < reference_count[i]; h++)
        if (reference_index[i][h] > after_index && reference_index[i][h] < before_index)
          candidates.push_back(reference_value[i][h]);
      if (candidates.size() > 1) reference_ambiguous++;

      chosen = -1;
      foreach (candidates[c]) begin
        uncross(i, s, candidates[c], tick, volume, imbalance, low_tick, high_tick, sell_pool, buy_pool);
        if (r[57:52] == tick[5:0] && r[51:30] == volume[21:0] && r[29:7] == imbalance[22:0]) begin
          chosen = c;
          break;
        end
      end
      if (chosen < 0) begin
        uncross(i, s, candidates[0], tick, volume, imbalance, low_tick, high_tick, sell_pool, buy_pool);
        fail($sformatf("instrument %0d batch %0d (%0d orders): result tick %0d volume %0d imbalance %0d, expected tick %0d volume %0d imbalance %0d (reference %0d, %0d candidates)",
                       i, k, slot_orders[i][s], r[57:52], r[51:30], $signed(r[29:7]), tick, volume,
                       imbalance, candidates[0], candidates.size()));
        return;
      end
      if (slot_expect_tick[i][s] >= 0 && (tick != slot_expect_tick[i][s] || volume != slot_expect_vol[i][s]))
        fail($sformatf("instrument %0d batch %0d: directed case expects tick %0d volume %0d, model gives %0d %0d",
                       i, k, slot_expect_tick[i][s], slot_expect_vol[i][s], tick, volume));

      if (slot_orders[i][s] == 0) begin
        if (slot_fills[i][s] != 0)
          fail($sformatf("empty batch %0d of instrument %0d has fills", k, i));
        return;
      end

      // Fill order across batches
      if (slot_fill_order[i][s] != nonempty_checked)
        fail($sformatf("fills of instrument %0d batch %0d came as batch %0d of the fill stream, expected %0d",
                       i, k, slot_fill_order[i][s], nonempty_checked));
      nonempty_checked++;
      if (slot_fills[i][s] != slot_orders[i][s]) begin
        fail($sformatf("instrument %0d batch %0d: %0d fills for %0d orders", i, k, slot_fills[i][s], slot_orders[i][s]));
        return;
      end

      // Fill records in acceptance order
      allocate(i, s, low_tick, high_tick, sell_pool, buy_pool, fill);
      buy_count  = 0;
      sell_count = 0;
      for (int n = 0; n < slot_orders[i][s]; n++)
        if (order_tick[i][s][n] == tick) begin
          if (order_side[i][s][n]) sell_count++;
          else                     buy_count++;
        end
      buy_sum  = 0;
      sell_sum = 0;
      for (int n = 0; n < slot_orders[i][s]; n++) begin
        bit [127:0] f;
        bit [127:0] e;
        f = fill_record[i][s][n];
        e = '0;
        e[127:96] = order_tag[i][s][n];
        e[95:80]  = k[15:0];
        e[79:74]  = i[5:0];
        e[73]     = order_side[i][s][n];
        e[72]     = (n == slot_orders[i][s] - 1);
        e[71:48]  = slot_base[i][s] + 24'(tick);
        e[47:32]  = fill[n][15:0];
        e[31:16]  = order_quantity[i][s][n][15:0];
        e[15:8]   = buy_count[7:0];
        e[7:0]    = sell_count[7:0];
        if (f != e)
          fail($sformatf("instrument %0d batch %0d fill %0d: seen %h, expected %h", i, k, n, f, e));
        if (f[73]) sell_sum += f[47:32];
        else       buy_sum  += f[47:32];
        fills_checked++;
      end
      if (buy_sum != volume || sell_sum != volume)
        fail($sformatf("instrument %0d batch %0d: buy fills %0d, sell fills %0d, volume %0d",
                       i, k, buy_sum, sell_sum, volume));
    endfunction

    // ------------------------------------------------------------------------
    // Directed expectations and end of run
    // ------------------------------------------------------------------------

    function void expect_result(int i, int batch, int tick, int volume);
      int s;
      s = claim_slot(i, batch);
      slot_expect_tick[i][s] = tick;
      slot_expect_vol[i][s]  = volume;
    endfunction

    // Batches with orders that still wait for their close or their checks.
    function int open_work();
      int total;
      total = check_instrument.size() + pending_data.size();
      for (int i = 0; i < INSTRUMENTS; i++)
        for (int s = 0; s < SLOTS; s++)
          if (slot_batch[i][s] >= 0 && !slot_checked[i][s] && (slot_orders[i][s] > 0 || slot_fills[i][s] > 0))
            total++;
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Latency bound and expiry order over the close log
    // ------------------------------------------------------------------------

    // A close counts toward the 21-cycle bound only when the ports show that
    // every condition held from its expiry E to its result R:
    //   res_ready high in every cycle from E - 1 to R - 1, so no earlier
    //   result waited at res_data;
    //   every batch that expired before E, or at E, had its close issued by
    //   E, shown by its result, by the acknowledge of its next batch's first
    //   order or by its next expiry less the shortest length that can have
    //   been drawn, and no restarting ENABLE may have ended such a wait at or
    //   after E;
    //   fewer than ENGINE_ROOM batches that expired before E were still
    //   unallocated at E, earlier batches of the same instrument included.
    // The close does not wait for its instrument's previous batch, so that
    // batch's allocation is no condition of its own.
    // A batch with orders is allocated at the edge that takes its last fill.
    // Batches are allocated in close order, so an empty one is allocated once
    // its result is out and every batch published before it is allocated.
    // Expiries come from the stamps as the latest matching cycle before the
    // result, so a close held 128 cycles or more is misread.
    function void judge_closes();
      int     total;
      longint allocated [$];
      longint running;
      bit     unknown;
      total   = close_seen.size();
      running = -1;
      unknown = 0;
      for (int y = 0; y < total; y++) begin
        if (close_orders[y] != 0) begin
          allocated.push_back(close_fill_edge[y]);
          if (close_fill_edge[y] < 0) unknown = 1;
          else if (close_fill_edge[y] > running) running = close_fill_edge[y];
        end else
          allocated.push_back(unknown ? -1 : ((close_seen[y] > running) ? close_seen[y] : running));
      end

      for (int x = 0; x < total; x++) begin
        longint expiry;
        longint seen;
        bit     clear;
        int     previous;
        int     busy;
        expiry   = close_expiry[x];
        seen     = close_seen[x];
        clear    = close_port_clear[x];
        previous = close_previous[x];

        // Earlier and same-cycle expiries still waiting for their close
        for (int y = x - 1; clear && y >= 0 && close_seen[y] - 1 > expiry; y--)
          if (close_expiry[y] <= expiry && close_issue_high[y] > expiry) clear = 0;
        for (int y = x + 1; clear && y < total && close_seen[y] - 128 < expiry; y++)
          if (close_expiry[y] <= expiry) clear = 0;
        foreach (restart_low[n])
          if (restart_low[n] < expiry && restart_high[n] >= expiry) clear = 0;

        // Room in the allocation engine
        busy = 0;
        for (int y = 0; y < total; y++)
          if (y != x && close_expiry[y] < expiry && (allocated[y] < 0 || allocated[y] > expiry))
            busy++;
        if (busy >= ENGINE_ROOM) clear = 0;

        if (clear) begin
          int latency;
          int pending;
          latency = int'(seen - expiry);
          pending = 0;
          for (int y = 0; y < x; y++)
            if (close_orders[y] != 0 && close_seen[y] <= expiry &&
                (close_fill_edge[y] < 0 || close_fill_edge[y] > expiry))
              pending++;
          latency_counted++;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_BOUND) begin
            latency_misses++;
            if (latency_misses <= 6)
              $display("LATENCY cycle %0d: instrument %0d batch %0d (%0d orders) result %0d cycles after its expiry at %0d, %0d batches awaiting their last fill at the expiry, previous batch last fill at %0d",
                       seen - epoch, close_instrument[x], close_batch[x], close_orders[x], latency,
                       expiry - epoch, pending,
                       (previous >= 0 && close_fill_edge[previous] >= 0) ? close_fill_edge[previous] - epoch : -1);
          end
        end
      end

      // Close queue order. Same-cycle expiries are free, and any other pass
      // must follow the rule of the expired set.
      restart_gone.delete();
      foreach (restart_start[n]) begin
        restart_gone.push_back(-1);
        for (int y = 0; y < total && restart_gone[n] < 0; y++)
          if (close_instrument[y] == restart_instrument[n] && close_seen[y] > restart_start[n])
            restart_gone[n] = close_issue_high[y];
      end
      for (int y = 1; y < total; y++)
        if (close_resolved[y])
          for (int x = y - 1; x >= 0 && close_seen[x] > close_expiry[y]; x--)
            if (close_resolved[x]) begin
              order_checked++;
              if (close_expiry[x] > close_expiry[y]) judge_pass(x, y);
            end

      restart_gone.delete();
      close_instrument.delete();
      close_batch.delete();
      close_expiry.delete();
      close_resolved.delete();
      close_seen.delete();
      close_issue_high.delete();
      close_port_clear.delete();
      close_previous.delete();
      close_orders.delete();
      close_fill_edge.delete();
      restart_low.delete();
      restart_high.delete();
      restart_instrument.delete();
      restart_start.delete();
      for (int i = 0; i < INSTRUMENTS; i++) begin
        latest_log[i] = -1;
        for (int s = 0; s < SLOTS; s++) slot_log[i][s] = -1;
      end
    endfunction

    // Close x issued ahead of close y, which expired earlier. Closes enter
    // the close queue one per cycle and issue in queue order, so y must have
    // been kept out in every cycle from its expiry to that of x, either by a
    // full queue or by another close entering. Queue room is judged from the
    // ports: an entry counts from its expiry to QUEUE_MARGIN cycles after the
    // latest cycle in which its close can have issued, and each restart
    // leaves at most one stale entry, which leaves the queue no later than
    // the instrument's next close issues. The margin covers
    // the cycles from the timer match to the request and from the grant to
    // the head. A close withdrawn by a restart can have entered unseen, so
    // each restart in the span counts as one more close that may have
    // entered.
    function void judge_pass(int x, int y);
      longint first;
      longint last;
      int     instrument;
      int     open_cycles;
      int     entrants;
      int     outranked;
      first      = close_expiry[y];
      last       = close_expiry[x];
      instrument = close_instrument[y];
      passes_judged++;

      // The expired set drains by lowest index
      if (close_instrument[x] > instrument) begin
        fail($sformatf("instrument %0d batch %0d expired at %0d and its result came at %0d, after the result of instrument %0d batch %0d that expired at %0d and has the higher index",
                       instrument, close_batch[y], first - epoch, close_seen[y] - epoch,
                       close_instrument[x], close_batch[x], last - epoch));
        return;
      end

      // Cycles of the span in which the queue cannot have been full
      open_cycles = 0;
      for (longint c = first; c <= last; c++) begin
        int held;
        held = 0;
        for (int z = y - 1; z >= 0 && close_seen[z] + QUEUE_MARGIN > first; z--)
          if ((!close_resolved[z] || close_expiry[z] <= c) && close_issue_high[z] + QUEUE_MARGIN >= c)
            held++;
        foreach (restart_start[n])
          if (restart_start[n] <= c && (restart_gone[n] < 0 || restart_gone[n] + QUEUE_MARGIN >= c))
            held++;
        if (held < QUEUE_ENTRIES) open_cycles++;
      end

      // Closes that can have entered in the span: a lower index, or at the
      // first cycle one close that expired no later than y
      entrants  = 0;
      outranked = 0;
      for (int z = y - 1; z >= 0 && close_seen[z] + QUEUE_MARGIN > first; z--)
        if (z != x && close_issue_high[z] + QUEUE_MARGIN >= first) begin
          if (!close_resolved[z] || (close_expiry[z] <= last && close_instrument[z] < instrument))
            entrants++;
          else if (close_expiry[z] <= first)
            outranked = 1;
        end
      entrants += outranked;
      foreach (restart_low[n])
        if (restart_low[n] <= last && restart_high[n] >= first) entrants++;

      if (entrants < open_cycles)
        fail($sformatf("instrument %0d batch %0d expired at %0d and its result came at %0d, after the result of instrument %0d batch %0d that expired at %0d, with the queue not full in %0d cycles between and %0d closes that could enter",
                       instrument, close_batch[y], first - epoch, close_seen[y] - epoch,
                       close_instrument[x], close_batch[x], last - epoch, open_cycles, entrants));
    endfunction

    // True when the stamp of a batch's result names a cycle in the window
    function bit stamp_within(int i, int batch, longint low, longint high);
      int s;
      s = find_slot(i, batch);
      if (s < 0 || !slot_result[i][s]) return 0;
      for (longint c = low; c <= high; c++)
        if (((c - epoch) % 128 + 128) % 128 == slot_result_data[i][s][6:0]) return 1;
      return 0;
    endfunction

    function void final_checks();
      judge_closes();
      if (latency_misses > 0)
        fail($sformatf("%0d of %0d closes that met the latency conditions missed the %0d-cycle bound",
                       latency_misses, latency_counted, LATENCY_BOUND));
      if (fill_open)
        fail($sformatf("fill run of instrument %0d batch %0d never ended", fill_instrument, fill_batch));
      for (int i = 0; i < INSTRUMENTS; i++)
        for (int s = 0; s < SLOTS; s++)
          if (slot_batch[i][s] >= 0 && !slot_checked[i][s] && (slot_orders[i][s] > 0 || slot_fills[i][s] > 0))
            fail($sformatf("instrument %0d batch %0d: %0d orders, %0d fills, result %0d, never checked",
                           i, slot_batch[i][s], slot_orders[i][s], slot_fills[i][s], slot_result[i][s]));
      if (pending_data.size() > 0)
        fail($sformatf("%0d packets never acknowledged", pending_data.size()));
    endfunction

  endclass

endpackage
