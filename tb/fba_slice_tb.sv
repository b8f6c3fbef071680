// ============================================================================
// fba_slice_tb.sv : self-checking top-level testbench of fba_slice
// ============================================================================

`timescale 1ns/1ps

module fba_slice_tb;

  import fba_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ord_valid;
  logic [255:0] ord_data;
  logic         ord_ready;
  logic         ack_valid;
  logic [63:0]  ack_data;
  logic         ack_ready;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         fill_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         scan_en;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  fba_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ord_valid  (ord_valid),
    .ord_data   (ord_data),
    .ord_ready  (ord_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (ack_ready),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clock and run limits
  // ==========================================================================

  real     period_ns;
  longint  edge_index;
  longint  watchdog_cycles;
  string   test_name;
  int      seed;
  longint  trace_from;
  longint  trace_to;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial edge_index = 0;
  always @(posedge clk) edge_index <= edge_index + 1;

  // Backstop for a stopped clock or a hung step loop
  initial begin
    #1;
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog: simulation time limit reached");
    $finish;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  fba_model model;

  bit [255:0] tx_queue [$];
  int         ord_gap_percent;
  int         ack_percent;
  int         fill_percent;
  int         res_percent;
  int         ack_hold;
  int         fill_hold;
  int         res_hold;
  int         hold_percent;
  int         hold_max;
  bit         ord_taken;

  bit         rst_drive;
  bit         ready_seen;
  int         reset_edges;
  int         void_transfers;
  longint     cycle;

  bit         ack_shown;
  bit [63:0]  ack_shown_data;
  bit         fill_shown;
  bit [127:0] fill_shown_data;
  bit         res_shown;
  bit [63:0]  res_shown_data;

  longint     last_progress;

  // Transfer and acknowledge cycles by tag, kept while a timed case runs
  bit         ack_timing;
  longint     ack_time [bit [31:0]];
  longint     sent_time [bit [31:0]];
  bit [63:0]  ack_word [bit [31:0]];

  // Lost cycles of a rate window, counted only when make rate-split binds
  // the rate probe: closes, close waits, banks, logs, rejects, other
  bit         loss_probe;
  bit         loss_window;
  longint     loss_issued;
  longint     loss_cycles [6];
  int         rate_last;

  // ==========================================================================
  // Random numbers and packet generators
  // ==========================================================================

  // Kept in a class so that the simulator compiles each generator once
  // instead of expanding it at every call.
  class stimulus;
    longint unsigned random_state;
    int              tag_next;
    fba_model        model;

    function new(fba_model handle, int seed, string name);
      model        = handle;
      tag_next     = 0;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
      for (int c = 0; c < name.len(); c++)
        random_state = (random_state ^ 64'(name[c])) * 64'h100_0000_01b3;
      if (random_state == 0) random_state = 1;
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Tags are scrambled by an odd multiplier, which keeps them unique and
    // toggles every handle bit of the records and fills.
    function bit [31:0] next_tag();
      tag_next++;
      return 32'h5400_0000 ^ (tag_next * 32'h9e37_79b1);
    endfunction

    function int random_quantity();
      int pick;
      pick = random_range(0, 99);
      if (pick < 40) return random_range(1, 99);
      if (pick < 70) return random_range(100, 999);
      if (pick < 90) return random_range(1000, 9999);
      return random_range(10000, 65535);
    endfunction

    function bit [255:0] order_at(int instrument, bit side, int tick, int quantity);
      return make_order(instrument, next_tag(), side, model.base[instrument] + 24'(tick), quantity);
    endfunction

    // An order within the band, at most spread ticks from the reference
    function bit [255:0] order_near(int instrument, int spread, int quantity);
      int width;
      int tick;
      width = (model.band[instrument] < spread) ? model.band[instrument] : spread;
      tick  = model.lit[instrument] + random_range(-width, width);
      if (tick < 0)  tick = 0;
      if (tick > 63) tick = 63;
      return order_at(instrument, random_range(0, 1), tick, quantity);
    endfunction

    function int default_base(int instrument);
      return 1000 * (instrument + 1) + random_range(0, 500);
    endfunction
  endclass

  stimulus stim;

  function automatic int unsigned random_word();
    return stim.random_word();
  endfunction

  function automatic int random_range(int low, int high);
    return stim.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  function automatic bit [31:0] next_tag();
    return stim.next_tag();
  endfunction

  // ==========================================================================
  // Failure handling
  // ==========================================================================

  task automatic bench_fail(string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  task automatic check_errors();
    if (model.errors > model.error_limit) bench_fail("too many mismatches");
  endtask

  // ==========================================================================
  // One clock cycle
  // ==========================================================================

  // Everything happens at the falling edge: outputs settle after the rising
  // edge, so the transfers of the next rising edge are known once the new
  // inputs are chosen here. The sequence waits on the event that follows,
  // so its packets and settings take effect at the next falling edge.
  event stepped;

  always @(negedge clk) begin
    cycle_engine();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic cycle_engine();
    bit sampled_low;

    cycle = edge_index;
    model.note_cycle(cycle);
    sampled_low = !rst_n;

    // Reset and ladder sweep. The outputs seen now meet the coming edge,
    // which must find the west signals low from edge 1 and the east ones
    // from edge 2 of a reset on, counting the first edge that samples rst_n
    // low as edge 0.
    reset_edges = sampled_low ? reset_edges + 1 : 0;
    if ((reset_edges >= 2 && (ord_ready || ack_valid)) || (reset_edges >= 3 && (fill_valid || res_valid)))
        model.fail($sformatf("ready or valid high at edge %0d of a reset: ord_ready %b ack %b fill %b res %b",
                             reset_edges - 1, ord_ready, ack_valid, fill_valid, res_valid));
    if (sampled_low) begin
      ack_shown  = 0;
      fill_shown = 0;
      res_shown  = 0;
      ready_seen = 0;
    end else if (!ready_seen) begin
      if (ack_valid || fill_valid || res_valid)
        model.fail("valid high during the ladder sweep");
      if (ord_ready) begin
        ready_seen = 1;
        if (cycle - model.epoch < 256 || cycle - model.epoch > 272)
          model.fail($sformatf("ord_ready rose %0d cycles after reset", cycle - model.epoch));
      end else if (cycle - model.epoch > 272)
        model.fail("ord_ready still low 272 cycles after reset");
    end else
      observe();

    model.run_checks();
    check_errors();
    if (cycle > watchdog_cycles) bench_fail($sformatf("watchdog: %0d cycles", cycle));
    // The interface gives no acknowledge latency, so a silence of 1000
    // cycles with packets inside is taken as a hang.
    if (model.pending_data.size() == 0 || ack_valid) last_progress = cycle;
    if (cycle - last_progress > 1000) begin
      $display("  oldest packet %h sent at cycle %0d", model.pending_data[0][255:160],
               model.pending_time[0] - model.epoch);
      bench_fail($sformatf("watchdog: ack_valid low for 1000 cycles with %0d packets sent and not acknowledged",
                           model.pending_data.size()));
    end

    drive();

    // Port trace; each line shows the handshakes of the coming edge
    if (cycle - model.epoch >= trace_from && cycle - model.epoch <= trace_to)
      $display("TRACE %0d rst_n %b ord %b%b %h ack %b%b %h fill %b%b %h res %b%b %h", cycle - model.epoch, rst_n,
               ord_valid, ord_ready, ord_data[255:160], ack_valid, ack_ready, ack_data, fill_valid, fill_ready,
               fill_data, res_valid, res_ready, res_data);
  endtask

  // --------------------------------------------------------------------------
  // Output streams
  // --------------------------------------------------------------------------

  task automatic observe();
    if (ack_valid) begin
      if (ack_shown) begin
        if (ack_data != ack_shown_data) model.fail("ack_data changed before its transfer");
      end else begin
        ack_shown      = 1;
        ack_shown_data = ack_data;
        if (ack_timing) begin
          ack_time[ack_data[31:0]] = cycle;
          ack_word[ack_data[31:0]] = ack_data;
        end
        model.ack_seen(ack_data, cycle);
      end
    end else if (ack_shown)
      model.fail("ack_valid dropped before its transfer");

    if (res_valid) begin
      if (res_shown) begin
        if (res_data != res_shown_data) model.fail("res_data changed before its transfer");
      end else begin
        res_shown      = 1;
        res_shown_data = res_data;
        model.result_seen(res_data, cycle, model.packets_in);
      end
    end else if (res_shown)
      model.fail("res_valid dropped before its transfer");

    if (fill_valid) begin
      if (fill_shown) begin
        if (fill_data != fill_shown_data) model.fail("fill_data changed before its transfer");
      end else begin
        fill_shown      = 1;
        fill_shown_data = fill_data;
        model.fill_seen(fill_data);
      end
    end else if (fill_shown)
      model.fail("fill_valid dropped before its transfer");
  endtask

  // --------------------------------------------------------------------------
  // Inputs for the next rising edge
  // --------------------------------------------------------------------------

  function automatic bit ready_pattern(int percent, inout int hold);
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    if (percent >= 100) return 1'b1;
    if (hold_percent > 0 && chance(hold_percent)) begin
      hold = random_range(1, hold_max);
      return 1'b0;
    end
    return chance(percent);
  endfunction

  task automatic drive();
    bit edge_high;
    bit was_low;

    was_low = !rst_n;
    rst_n   = rst_drive;
    if (rst_drive && was_low) model.reset(cycle + 1);
    if (!rst_drive && !was_low) model.reset(cycle + 1);

    ack_ready  = ready_pattern(ack_percent, ack_hold);
    fill_ready = ready_pattern(fill_percent, fill_hold);
    res_ready  = ready_pattern(res_percent, res_hold);
    if (!res_ready) model.res_ready_low = cycle;

    if (!(ord_valid && !ord_taken)) begin
      ord_valid = 1'b0;
      if (tx_queue.size() > 0 && !chance(ord_gap_percent)) begin
        ord_valid = 1'b1;
        ord_data  = tx_queue.pop_front();
      end
    end
    ord_taken = 1'b0;

    // Transfers at the coming edge. One on edge 0 of a reset, or on edge 1 at
    // the east ports, is void, so the packet is gone and the records belong
    // to discarded state.
    edge_high = rst_drive;
    if (!edge_high && ord_valid && ord_ready) begin
      ord_taken = 1'b1;
      void_transfers++;
    end
    if (edge_high) begin
      if (ord_valid && ord_ready) begin
        model.packet_sent(ord_data, cycle + 1);
        if (ack_timing) sent_time[ord_data[239:208]] = cycle + 1;
        ord_taken = 1'b1;
      end
      if (ack_valid && ack_ready) ack_shown = 0;
      if (fill_valid && fill_ready) begin
        if (fill_shown) model.fill_taken(fill_shown_data, cycle + 1);
        fill_shown = 0;
      end
      if (res_valid && res_ready) res_shown = 0;
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  task automatic send(bit [255:0] packet);
    tx_queue.push_back(packet);
  endtask

  task automatic set_ready(int ack, int fill, int res);
    ack_percent  = ack;
    fill_percent = fill;
    res_percent  = res;
  endtask

  task automatic flush();
    int limit;
    limit = 0;
    while (tx_queue.size() > 0 || (ord_valid && !ord_taken)) begin
      step();
      if (++limit > 50000) bench_fail("packets not taken");
    end
  endtask

  task automatic wait_acks();
    int limit;
    flush();
    limit = 0;
    while (model.pending_data.size() > 0) begin
      step();
      if (++limit > 50000) bench_fail("acknowledges missing");
    end
  endtask

  task automatic wait_result(int instrument, int batch);
    int limit;
    limit = 0;
    while (model.results_seen[instrument] <= batch) begin
      step();
      if (++limit > 20000) bench_fail($sformatf("no result for instrument %0d batch %0d", instrument, batch));
    end
  endtask

  task automatic wait_sweep();
    int limit;
    limit = 0;
    while (!ready_seen) begin
      step();
      if (++limit > 400) bench_fail("sweep never ended");
    end
  endtask

  // Stop every timer after its open batch and wait for all checks.
  task automatic drain();
    int limit;
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    for (int i = 0; i < INSTRUMENTS; i++)
      if (model.enabled[i]) send(make_enable(i, next_tag(), 1'b0));
    wait_acks();
    limit = model.length_ceiling + 3000;
    while (model.open_work() > 0) begin
      step();
      if (--limit == 0) begin
        model.final_checks();
        bench_fail("drain timed out");
      end
    end
    run(40);
    model.final_checks();
  endtask

  // ==========================================================================
  // Stimulus generators
  // ==========================================================================

  function automatic int random_quantity();
    return stim.random_quantity();
  endfunction

  function automatic bit [255:0] order_at(int instrument, bit side, int tick, int quantity);
    return stim.order_at(instrument, side, tick, quantity);
  endfunction

  function automatic bit [255:0] order_near(int instrument, int spread, int quantity);
    return stim.order_near(instrument, spread, quantity);
  endfunction

  // Band 0 first, so that the reference and the band can move in any order.
  task automatic configure(int instrument, int base, int band, int reference);
    send(make_table(instrument, next_tag(), base, 0));
    send(make_reference(instrument, next_tag(), reference));
    send(make_table(instrument, next_tag(), base, band));
  endtask

  function automatic int default_base(int instrument);
    return stim.default_base(instrument);
  endfunction

  // ==========================================================================
  // Workload: sustained rate and close-to-result latency
  // ==========================================================================

  // The batch length range stays at its reset value. The rate window opens
  // once every instrument has closed, and the latency figure covers every
  // close that met the conditions judged in the model.
  task automatic test_workload();
    longint start_cycle;
    longint start_orders;
    longint start_closes;
    longint window;
    int     enabled_count;
    int     waited;

    send(make_seed(next_tag(), 32'h1f2e_3d4c));
    for (int i = 0; i < INSTRUMENTS; i++)
      configure(i, default_base(i), random_range(6, 16), random_range(20, 44));
    wait_acks();

    // Staggered enables with orders every cycle
    enabled_count = 0;
    for (int n = 0; n < INSTRUMENTS * 16; n++) begin
      if (n % 16 == 0) begin
        send(make_enable(enabled_count, next_tag(), 1'b1));
        enabled_count++;
      end else if (tx_queue.size() < 2 && enabled_count > 0)
        send(order_near(random_range(0, enabled_count - 1), 16, random_quantity()));
      step();
    end

    // Warm-up until every instrument has closed once
    waited = 0;
    while (!all_closed()) begin
      if (tx_queue.size() < 2) send(order_near(random_range(0, 63), 16, random_quantity()));
      step();
      if (++waited > 8000) bench_fail("an instrument never closed in the warm-up");
    end

    start_cycle  = cycle;
    start_orders = model.accepted_orders;
    start_closes = model.results_checked;
    repeat (32000) begin
      if (tx_queue.size() < 2) send(order_near(random_range(0, 63), 16, random_quantity()));
      step();
    end
    window = cycle - start_cycle;
    $display("FIGURE sustained_orders_per_kcycle %0d", (model.accepted_orders - start_orders) * 1000 / window);
    $display("NOTE rate window %0d cycles from cycle %0d, %0d closes", window, start_cycle - model.epoch,
             model.results_checked - start_closes);
    drain();
    $display("FIGURE close_to_result_max_cycles %0d", model.latency_max);
    $display("NOTE latency counted over %0d of %0d results", model.latency_counted, model.results_checked);
  endtask

  function automatic bit all_closed();
    for (int i = 0; i < INSTRUMENTS; i++)
      if (model.results_seen[i] == 0) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Orders around the close of their own instrument
  // ==========================================================================

  // Instruments 0 to 7 stand on references that put their busiest ticks in
  // one ladder bank, so the first misses of each next batch find the stale
  // flags of the close and meet evictions.
  task automatic test_close_order();
    int lengths [5] = '{MIN_BATCH, MIN_BATCH + 17, MIN_BATCH + 24, MIN_BATCH + 57, MIN_BATCH + 8};
    for (int i = 0; i < 10; i++)
      configure(i, default_base(i), 6, 40 - i);
    wait_acks();
    for (int phase = 0; phase < 5; phase++) begin
      send(make_range(next_tag(), lengths[phase], lengths[phase]));
      if (phase == 0)
        for (int i = 0; i < 10; i++) send(make_enable(i, next_tag(), 1'b1));
      repeat (1400) begin
        if (tx_queue.size() < 2) begin
          if (phase == 4) send(order_near(9, 3, random_range(1, 3000)));
          else            send(order_near(random_range(0, 7), 3, random_quantity()));
        end
        step();
      end
    end
    quiesce();
    close_storm();
    clear_race();
    clear_burst();
    quiesce();
    starved_order();
    drain();
  endtask

  // Stop every timer and wait until every batch is checked.
  task automatic quiesce();
    int limit;
    for (int i = 0; i < INSTRUMENTS; i++)
      if (model.enabled[i]) send(make_enable(i, next_tag(), 1'b0));
    wait_acks();
    limit = model.length_ceiling + 3000;
    while (model.open_work() > 0) begin
      step();
      if (--limit == 0) bench_fail("quiesce timed out");
    end
    run(40);
  endtask

  // Batches of the shortest length on instruments that share ladder banks
  // and differ in bits 4 and 5, with an order offered in every cycle. The
  // ENABLEs of a round apply three cycles apart, so the closes come back to
  // back in every round, repeat closes find stale flags of the banks that
  // took no order since, and first misses and write-backs meet those flags
  // and the zero writes. The ticks are picked so that
  // each order lands in ladder bank 4, 7 or 12 (bank = tick + instrument,
  // modulo 16) and in any of the four words of that bank.
  task automatic close_storm();
    int members [8] = '{3, 19, 35, 51, 0, 16, 12, 28};
    int banks   [3] = '{4, 7, 12};
    int count;
    for (int n = 0; n < 8; n++) configure(members[n], default_base(members[n]), 31, 31);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    wait_acks();
    for (int round = 0; round < 4; round++) begin
      count = (round == 0) ? 4 : 8;
      for (int n = 0; n < count; n++)
        send(make_enable(members[(round == 3) ? 7 - n : n], next_tag(), 1'b1));
      repeat (2500) begin
        if (tx_queue.size() < 2) begin
          int i;
          int tick;
          i    = members[(round == 2 && chance(60)) ? 0 : random_range(0, count - 1)];
          tick = (banks[random_range(0, 2)] - i + 64) % 16 + 16 * random_range(0, 3);
          send(order_at(i, random_range(0, 1), tick, random_range(1, 400)));
        end
        step();
      end
      quiesce();
    end
  endtask

  // Eight instruments enabled together close in a burst and leave their
  // stale flags in every bank. Instrument 3 keeps cycling through the four
  // words of one bank, so each order misses and writes back the word used
  // two orders before while its own first misses after each close write
  // the zeros. Sells at the lowest word cross the buys above.
  task automatic clear_race();
    int members [8] = '{19, 35, 51, 0, 16, 12, 28, 3};
    int banks   [3] = '{12, 4, 7};
    int turn;
    for (int n = 0; n < 8; n++) configure(members[n], default_base(members[n]), 31, 31);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    wait_acks();
    turn = 0;
    foreach (banks[b]) begin
      for (int n = 0; n < 8; n++) send(make_enable(members[n], next_tag(), 1'b1));
      repeat (1200) begin
        if (tx_queue.size() < 2) begin
          int group;
          int tick;
          group = turn % 4;
          tick  = (banks[b] - 3 + 16) % 16 + 16 * group;
          send(order_at(3, group == 0, tick, random_range(20, 200)));
          turn++;
        end
        step();
      end
      quiesce();
    end
  endtask

  // Nine closes back to back, written for the pending-clear store that the
  // stale flags replaced. Instruments 24 to 27 close just before 8 to 11,
  // which differ from them only in bit 4, so each twin must keep a flag of
  // its own.
  // Asks of 8 to 11 lie in three words of ladder bank 4, the top word written
  // back before the close, against a large bid, so every ask counts in the
  // volume. After the burst, 11 and 10 cycle through the four words of bank 4
  // while they are stale, so their first misses, zero writes and write-backs
  // meet in one bank.
  // Instruments 24 to 27 hold asks in the lowest and top words of bank 4,
  // written back before their close, and a twin that took their flag as its
  // own would read those words of its book as zero. In bank 15 the filler
  // and 24 to 27 each leave a top word, and the top word of 11 lies written
  // back in the SRAM when it closes.
  task automatic clear_burst();
    int twins [4] = '{8, 9, 10, 11};
    int filler;
    int seen [4];
    filler = 40;
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    configure(filler, default_base(filler), 31, 31);
    for (int n = 0; n < 4; n++) begin
      configure(twins[n], default_base(twins[n]), 31, 31);
      configure(twins[n] + 16, default_base(twins[n] + 16), 31, 31);
    end
    wait_acks();
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 4; n++) seen[n] = model.results_seen[twins[n]];

      // Burst of nine, the twins of 8 to 11 first
      send(make_enable(filler, next_tag(), 1'b1));
      for (int n = 0; n < 4; n++) send(make_enable(twins[n] + 16, next_tag(), 1'b1));
      for (int n = 0; n < 4; n++) send(make_enable(twins[n], next_tag(), 1'b1));
      send(order_at(twins[3], 1'b1, (15 - twins[3] + 64) % 16 + 48, 10));
      send(order_at(filler, 1'b1, (15 - filler + 64) % 16 + 48, 10));
      send(order_at(filler, 1'b0, 62, 1000));
      for (int n = 0; n < 4; n++) begin
        int i;
        i = twins[n] + 16;
        send(order_at(i, 1'b1, (15 - i + 64) % 16 + 48, 10));
      end
      for (int n = 0; n < 4; n++) begin
        int i;
        int low;
        i   = twins[n] + 16;
        low = (4 - i + 64) % 16;
        send(order_at(i, 1'b1, low + 48, 10));
        send(order_at(i, 1'b1, low, 10));
        send(order_at(i, 1'b0, 62, 1000));
      end
      for (int n = 0; n < 4; n++) begin
        int i;
        int low;
        i   = twins[n];
        low = (4 - i + 16) % 16;
        send(order_at(i, 1'b1, low + 48, 10));
        send(order_at(i, 1'b1, low, 10));
        send(order_at(i, 1'b1, low + 16, 10));
        send(order_at(i, 1'b0, 62, 1000));
      end
      send(make_enable(filler, next_tag(), 1'b0));
      for (int n = 0; n < 4; n++) send(make_enable(twins[n] + 16, next_tag(), 1'b0));
      wait_acks();

      // Next batches of 11 and 10, sent once the burst is over
      wait_result(twins[1], seen[1]);
      send(order_at(twins[3], 1'b0, 62, 1000));
      send(order_at(twins[2], 1'b0, 62, 1000));
      for (int step = 0; step < 12; step++) begin
        int i;
        i = twins[3 - step % 2];
        send(order_at(i, 1'b1, (4 - i + 16) % 16 + 16 * ((step / 2) % 4), 20));
      end
      for (int n = 0; n < 4; n++) send(make_enable(twins[n], next_tag(), 1'b0));
      wait_acks();
      for (int n = 0; n < 4; n++) wait_result(twins[n], seen[n] + 1);
      run(40);
    end
  endtask

  // ==========================================================================
  // Pairs of closes 1 to 8 cycles apart
  // ==========================================================================

  task automatic test_close_pairs();
    send(make_range(next_tag(), 1024, 1024));
    for (int i = 0; i < 23; i++)
      configure(i, default_base(i), 10, 32);
    wait_acks();
    for (int pair = 0; pair < 9; pair++) begin
      send(make_enable(2 * pair, next_tag(), 1'b1));
      step();
      run(pair);
      send(make_enable(2 * pair + 1, next_tag(), 1'b1));
      run(100 - pair);
    end

    // Five closes four cycles apart
    for (int i = 18; i < 23; i++) begin
      send(make_enable(i, next_tag(), 1'b1));
      step();
      run(3);
    end
    repeat (5600) begin
      if (tx_queue.size() < 1 && chance(35)) send(order_near(random_range(0, 22), 10, random_quantity()));
      step();
    end

    // Every timer stops within one batch length of its disable
    quiesce();
    run(1100);
    model.judge_closes();
    $display("NOTE pair latency max %0d over %0d counted closes", model.latency_max, model.latency_counted);

    late_close_cases();
    late_close_run();
    stale_entry_cases();
    clear_store_cases(1);
    clear_store_cases(4);
    drain();
    test_stale_queue();
  endtask

  // ==========================================================================
  // Close expiring just after the previous close issued
  // ==========================================================================

  // Instruments 42, 52 and 62 expire at E, E + 4 and E + 4 + offset while
  // instrument 33 keeps an order waiting at P2. Its orders either miss in
  // ladder bank 1 through ticks 16, 32 and 48 or hit at tick 32.
  // Configuration packets take three cycles each, so the ENABLEs apply six
  // cycles apart and lengths of 400, 398 and 392 + offset give those
  // expiries. Each expiry is found from its stamp within the window of its
  // ENABLE. A close is taken to issue 17 cycles before its result reaches
  // the port, which holds while res_ready is high and no result waits.
  localparam int ISSUE_TO_PORT = 17;

  task automatic late_close_cases();
    int members [3] = '{42, 52, 62};
    int offsets [6] = '{-1, 0, 1, 2, 3, 4};
    int stream;
    int reached [2];
    int counted;
    int misses;
    int worst;

    stream  = 33;
    counted = 0;
    misses  = 0;
    worst   = 0;
    reached = '{0, 0};
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    configure(stream, default_base(stream), 31, 32);
    foreach (members[n]) configure(members[n], default_base(members[n]), 31, 32);
    wait_acks();

    ack_timing = 1;
    for (int hits = 0; hits < 2; hits++)
      foreach (offsets[o]) late_close_round(members, stream, hits, offsets[o], reached[hits], counted, misses, worst);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();

    if (reached[0] == 0)
      model.fail("late close: with a miss stream no counted close expired one cycle after the previous issue");
    if (reached[1] == 0)
      model.fail("late close: with a hit stream no counted close expired one cycle after the previous issue");
    $display("NOTE late close: %0d closes counted, worst %0d cycles, %0d over the %0d-cycle bound, %0d and %0d cases one cycle after an issue",
             counted, worst, misses, LATENCY_BOUND, reached[0], reached[1]);
  endtask

  task automatic late_close_round(int members [3], int stream, int hits, int offset,
                                  inout int reached, inout int counted, inout int misses, inout int worst);
    int         lengths [3];
    int         batches [3];
    bit [31:0]  tags [3];
    longint     expiry [3];
    longint     seen [3];
    longint     first_low;
    longint     last_high;
    int         turn;
    int         limit;
    bit [255:0] packet;
    string      kind;

    if (hits) kind = "hit";
    else      kind = "miss";
    lengths = '{400, 398, 392 + offset};
    foreach (members[n]) batches[n] = model.results_seen[members[n]];

    // Stream instrument closes well after the three
    send(make_range(next_tag(), lengths[0] + 120, lengths[0] + 120));
    send(make_enable(stream, next_tag(), 1'b1));
    foreach (members[n]) begin
      send(make_range(next_tag(), lengths[n], lengths[n]));
      packet  = make_enable(members[n], next_tag(), 1'b1);
      tags[n] = packet[239:208];
      send(packet);
    end
    foreach (members[n]) send(make_enable(members[n], next_tag(), 1'b0));
    wait_acks();
    foreach (members[n])
      if (!sent_time.exists(tags[n]) || !ack_time.exists(tags[n])) begin
        model.fail($sformatf("late close: transfer or acknowledge cycle of the ENABLE of instrument %0d missing",
                             members[n]));
        return;
      end

    // Orders at P2 from before the first expiry to after the last
    first_low = sent_time[tags[0]] + lengths[0] - LENGTH_SLACK;
    last_high = ack_time[tags[2]] + lengths[2] + LENGTH_SLACK;
    while (cycle < first_low - 30) step();
    turn = 0;
    while (cycle < last_high + 30) begin
      if (tx_queue.size() < 2) begin
        if (hits) send(order_at(stream, turn % 2, 32, random_range(1, 500)));
        else      send(order_at(stream, turn % 2, 16 * (1 + turn % 3), random_range(1, 500)));
        turn++;
      end
      step();
    end
    send(make_enable(stream, next_tag(), 1'b0));
    wait_acks();
    foreach (members[n]) wait_result(members[n], batches[n]);

    // Expiry of each close from its stamp
    foreach (members[n]) begin
      int     i;
      int     s;
      int     stamp;
      longint low;
      longint high;
      i = members[n];
      s = model.find_slot(i, batches[n]);
      if (s < 0 || !model.slot_result[i][s]) begin
        model.fail($sformatf("late close: result of instrument %0d batch %0d not recorded", i, batches[n]));
        return;
      end
      stamp     = model.slot_result_data[i][s][6:0];
      seen[n]   = model.slot_result_seen[i][s];
      low       = sent_time[tags[n]] + lengths[n] - LENGTH_SLACK;
      high      = ack_time[tags[n]] + lengths[n] + LENGTH_SLACK;
      expiry[n] = high - ((high - model.epoch - stamp) % 128 + 128) % 128;
      if (expiry[n] < low) begin
        model.fail($sformatf("late close: instrument %0d stamp %0d outside its expiry window %0d to %0d",
                             i, stamp, low - model.epoch, high - model.epoch));
        return;
      end
    end

    // Bound for every close whose earlier closes had issued by its expiry
    foreach (members[x]) begin
      bit     clear;
      longint previous_issue;
      int     latency;
      string  place;
      clear          = model.res_ready_low < expiry[x] - 1;
      previous_issue = -1;
      foreach (members[y])
        if (y != x && expiry[y] <= expiry[x]) begin
          if (seen[y] - ISSUE_TO_PORT > expiry[x]) clear = 0;
          if (seen[y] - ISSUE_TO_PORT > previous_issue) previous_issue = seen[y] - ISSUE_TO_PORT;
        end
      latency = int'(seen[x] - expiry[x]);
      place   = (previous_issue < 0) ? "first of the three" :
                $sformatf("%0d after the previous issue", expiry[x] - previous_issue);
      if (!clear) place = {place, ", not counted"};
      $display("NOTE late close: %s stream, offset %0d, instrument %0d expired at %0d, result after %0d cycles, %s",
               kind, offset, members[x], expiry[x] - model.epoch, latency, place);
      if (!clear) continue;
      counted++;
      if (latency > worst) worst = latency;
      if (previous_issue >= 0 && expiry[x] - previous_issue == 1) reached++;
      if (latency > LATENCY_BOUND) begin
        misses++;
        model.fail($sformatf("late close: instrument %0d batch %0d result %0d cycles after its expiry at %0d, bound %0d (%s stream, %s)",
                             members[x], batches[x], latency, expiry[x] - model.epoch, LATENCY_BOUND, kind, place));
      end
    end

    // Let the stream batch allocate before the next round
    limit = 0;
    while (model.open_work() > 0) begin
      step();
      if (++limit > 2000) bench_fail("late close: stream batch never finished");
    end
    run(40);
  endtask

  // ==========================================================================
  // Run of late closes past a waiting order
  // ==========================================================================

  // Instruments 56 to 61 expire in one cycle E while instrument 55 keeps an
  // order that hits at tick 32 waiting at P2. The first two closes issue on
  // time in E and E + 4, and every later one is late. A late close that
  // would be the third to pass the waiting order must wait until the order
  // has issued, so an order of 55 issues between every late close and the
  // close two before it. Orders issue two cycles before their acknowledge
  // and closes ISSUE_TO_PORT cycles before their result.
  task automatic late_close_run();
    int         members [6] = '{56, 57, 58, 59, 60, 61};
    int         stream;
    int         batches [6];
    bit [31:0]  tags [6];
    bit [31:0]  orders [$];
    longint     issue [6];
    longint     expiry [6];
    longint     order_issue [$];
    longint     first_expiry;
    int         rank [6];
    int         judged;
    int         turn;
    bit [255:0] packet;

    stream = 55;
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    configure(stream, default_base(stream), 31, 32);
    foreach (members[n]) configure(members[n], default_base(members[n]), 31, 32);
    wait_acks();
    foreach (members[n]) batches[n] = model.results_seen[members[n]];

    // ENABLEs six cycles apart, each with a length six cycles shorter
    ack_timing = 1;
    send(make_range(next_tag(), 700, 700));
    send(make_enable(stream, next_tag(), 1'b1));
    send(order_at(stream, 1'b0, 32, 10));
    foreach (members[n]) begin
      send(make_range(next_tag(), 400 - 6 * n, 400 - 6 * n));
      packet  = make_enable(members[n], next_tag(), 1'b1);
      tags[n] = packet[239:208];
      send(packet);
    end
    foreach (members[n]) send(make_enable(members[n], next_tag(), 1'b0));
    wait_acks();
    foreach (members[n])
      if (!ack_time.exists(tags[n]) || ack_time[tags[n]] - ack_time[tags[0]] != 6 * n) begin
        model.fail($sformatf("late run: ENABLE of instrument %0d not acknowledged %0d cycles after the first",
                             members[n], 6 * n));
        ack_timing = 0;
        return;
      end
    first_expiry = ack_time[tags[0]] - 2 + 400;

    // Orders of 55 from shortly before E until the run has ended
    while (cycle < first_expiry - 12) step();
    turn = 0;
    while (cycle < first_expiry + 45) begin
      if (tx_queue.size() < 2) begin
        packet = order_at(stream, turn % 2, 32, random_range(1, 500));
        orders.push_back(packet[239:208]);
        send(packet);
        turn++;
      end
      step();
    end
    send(make_enable(stream, next_tag(), 1'b0));
    wait_acks();
    foreach (members[n]) wait_result(members[n], batches[n]);

    // Issue and expiry of each close, in issue order
    foreach (members[n]) begin
      issue[n]  = result_cycle(members[n], batches[n]) - ISSUE_TO_PORT;
      expiry[n] = stamp_expiry(members[n], batches[n], issue[n]);
      if (issue[n] < 0 || expiry[n] != first_expiry) begin
        model.fail($sformatf("late run: instrument %0d batch %0d expired at %0d, planned at %0d",
                             members[n], batches[n], expiry[n] - model.epoch, first_expiry - model.epoch));
        ack_timing = 0;
        return;
      end
    end
    foreach (rank[n]) rank[n] = n;
    rank.sort() with (issue[item]);
    foreach (orders[k]) begin
      if (!ack_word.exists(orders[k])) begin
        model.fail("late run: acknowledge of an order of instrument 55 missing");
        continue;
      end
      if (ack_word[orders[k]][63:60] != 4'd0)
        model.fail($sformatf("late run: order of instrument 55 rejected with %0d", ack_word[orders[k]][63:60]));
      order_issue.push_back(ack_time[orders[k]] - 2);
    end

    // Every late close from the third on finds an order issued since the
    // close two before it
    judged = 0;
    for (int k = 2; k < 6; k++) begin
      longint earlier;
      longint current;
      int     between;
      earlier = issue[rank[k - 2]];
      current = issue[rank[k]];
      if (expiry[rank[k]] >= issue[rank[k - 1]]) continue;
      between = 0;
      foreach (order_issue[m]) if (order_issue[m] > earlier && order_issue[m] < current) between++;
      judged++;
      if (between == 0)
        model.fail($sformatf("late run: close of instrument %0d issued at %0d as the third to pass a waiting order, after issues at %0d and %0d",
                             members[rank[k]], current - model.epoch, earlier - model.epoch,
                             issue[rank[k - 1]] - model.epoch));
    end
    if (judged < 3)
      model.fail($sformatf("late run: only %0d late closes judged, expected at least 3", judged));
    $display("NOTE late run: closes issued at %0d to %0d after E, %0d late closes judged",
             issue[rank[0]] - first_expiry, issue[rank[5]] - first_expiry, judged);

    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
    wait_allocated("late run");
    run(40);
  endtask

  // ==========================================================================
  // Timing from stamps and results
  // ==========================================================================

  // Expiry of a batch from the stamp of its result, taken as the latest
  // cycle at or before high whose close time counter matches. It holds while
  // the expiry lies less than 128 cycles below high.
  function automatic longint stamp_expiry(int instrument, int batch, longint high);
    int s;
    s = model.find_slot(instrument, batch);
    if (s < 0 || !model.slot_result[instrument][s]) return -1;
    return high - ((high - model.epoch - longint'(model.slot_result_data[instrument][s][6:0])) % 128 + 128) % 128;
  endfunction

  function automatic longint result_cycle(int instrument, int batch);
    int s;
    s = model.find_slot(instrument, batch);
    if (s < 0 || !model.slot_result[instrument][s]) return -1;
    return model.slot_result_seen[instrument][s];
  endfunction

  // Edge that took the last fill of a batch, -1 while one is missing
  function automatic longint allocated_edge(int instrument, int batch);
    int s;
    s = model.find_slot(instrument, batch);
    if (s < 0) return -1;
    return model.slot_fill_edge[instrument][s];
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target) step();
  endtask

  task automatic wait_allocated(string label);
    int limit;
    limit = 0;
    while (model.open_work() > 0) begin
      step();
      if (++limit > 5000) bench_fail($sformatf("%s: batches never allocated", label));
    end
  endtask

  // Timers whose open batch was empty at the disable stop at their next
  // close, which comes within the longest length and a queue of 64 closes.
  task automatic stop_timers();
    quiesce();
    run(model.length_ceiling + 64 * 8);
  endtask

  // ==========================================================================
  // Stale queue entry ahead of a close
  // ==========================================================================

  // The close of instrument 44 waits at the head of the close queue for a
  // result credit, because instruments 34 to 38 close just before it with
  // res_ready low and their results take all five credits. Instrument 45
  // expires behind it while disabled, and an ENABLE restarts it, which
  // leaves its queue entry stale. Instrument 46 then expires behind the
  // stale entry while instrument 33 keeps an order that misses in ladder
  // bank 1 waiting at P2. Over the rounds res_ready rises at nine different
  // cycles and 46 takes two lengths, so that 44 issues from several cycles
  // before to several cycles after 46 expires. When 44 has issued by that
  // expiry, no close waits ahead of 46, and its result must come within the
  // 21-cycle bound.
  localparam int CREDIT_FILLERS = 5;
  task automatic stale_entry_cases();
    int held;
    int stale;
    int timed;
    int stream;
    int reached [5];
    int counted;
    int worst;

    held    = 44;
    stale   = 45;
    timed   = 46;
    stream  = 33;
    counted = 0;
    worst   = 0;
    reached = '{0, 0, 0, 0, 0};
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    configure(held, default_base(held), 31, 32);
    configure(stale, default_base(stale), 31, 32);
    configure(timed, default_base(timed), 31, 32);
    for (int n = 0; n < CREDIT_FILLERS; n++) configure(34 + n, default_base(34 + n), 8, 32);
    wait_acks();

    ack_timing = 1;
    for (int extra = 0; extra <= 2; extra += 2)
      for (int lead = -5; lead <= 3; lead++)
        stale_entry_round(held, stale, timed, stream, lead, MIN_BATCH + extra, reached, counted, worst);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();

    foreach (reached[d])
      if (reached[d] == 0)
        model.fail($sformatf("stale entry: no counted close expired %0d cycles after the held close issued", d));
    $display("NOTE stale entry: %0d closes counted, worst %0d cycles, expiries 0 to 4 cycles after the held issue reached %0d %0d %0d %0d %0d times",
             counted, worst, reached[0], reached[1], reached[2], reached[3], reached[4]);
  endtask

  task automatic stale_entry_round(int held, int stale, int timed, int stream, int lead, int length,
                                   inout int reached [5], inout int counted, inout int worst);
    int         held_batch;
    int         stale_batch;
    int         timed_batch;
    bit [255:0] packet;
    bit [31:0]  stale_tag;
    bit [31:0]  restart_tag;
    bit [31:0]  timed_tag;
    longint     rise;
    longint     expiry;
    longint     issue;
    longint     seen;
    int         offset;
    int         latency;
    int         turn;
    bit         clear;
    string      note;

    held_batch  = model.results_seen[held];
    stale_batch = model.results_seen[stale];
    timed_batch = model.results_seen[timed];

    // Five results wait at res_data, and the close of 44 behind them
    set_ready(100, 100, 0);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    for (int n = 0; n < CREDIT_FILLERS; n++) send(make_enable(34 + n, next_tag(), 1'b1));
    send(make_enable(held, next_tag(), 1'b1));
    for (int n = 0; n < 4; n++) send(order_at(held, n % 2, 32, 10));
    for (int n = 0; n < CREDIT_FILLERS; n++) send(make_enable(34 + n, next_tag(), 1'b0));
    send(make_enable(held, next_tag(), 1'b0));

    // 45 expires while disabled, behind the held close
    packet    = make_enable(stale, next_tag(), 1'b1);
    stale_tag = packet[239:208];
    send(packet);
    send(make_enable(stale, next_tag(), 1'b0));
    wait_acks();
    wait_until(ack_time[stale_tag] + MIN_BATCH + LENGTH_SLACK + 4);

    // Restart of 45, then 46 behind its stale entry
    send(make_range(next_tag(), MIN_BATCH + 60, MIN_BATCH + 60));
    packet      = make_enable(stale, next_tag(), 1'b1);
    restart_tag = packet[239:208];
    send(packet);
    send(make_enable(stream, next_tag(), 1'b1));
    send(make_enable(stale, next_tag(), 1'b0));
    send(make_range(next_tag(), length, length));
    packet    = make_enable(timed, next_tag(), 1'b1);
    timed_tag = packet[239:208];
    send(packet);
    send(order_at(timed, 1'b1, 31, 10));
    send(order_at(timed, 1'b0, 33, 10));
    send(make_enable(timed, next_tag(), 1'b0));
    flush();
    if (!sent_time.exists(timed_tag)) begin
      model.fail("stale entry: transfer cycle of the ENABLE of instrument 46 missing");
      return;
    end

    // Order misses at P2 around the expiry of 46, and res_ready rising
    rise = sent_time[timed_tag] + length - lead;
    turn = 0;
    while (cycle < sent_time[timed_tag] + length + 30) begin
      if (cycle >= rise) res_percent = 100;
      if (tx_queue.size() < 2 && cycle >= sent_time[timed_tag] + 10) begin
        send(order_at(stream, turn % 2, 16 * (1 + turn % 3), random_range(1, 500)));
        turn++;
      end
      step();
    end
    send(make_enable(stream, next_tag(), 1'b0));
    wait_acks();
    wait_result(held, held_batch);
    wait_result(timed, timed_batch);
    wait_result(stale, stale_batch);
    wait_allocated("stale entry");
    run(40);

    // The restart ran the open batch of 45 for its new length
    if (ack_time[restart_tag] >= sent_time[timed_tag] + length - LENGTH_SLACK)
      model.fail("stale entry: restart of instrument 45 acknowledged after 46 could expire");
    if (!model.stamp_within(stale, stale_batch, sent_time[restart_tag] + MIN_BATCH + 60 - LENGTH_SLACK,
                            ack_time[restart_tag] + MIN_BATCH + 60 + LENGTH_SLACK))
      model.fail($sformatf("stale entry: instrument 45 batch %0d did not close one length after its restart",
                           stale_batch));

    // Expiry of 46 against the issue of the held close
    seen    = result_cycle(timed, timed_batch);
    expiry  = stamp_expiry(timed, timed_batch, seen - 1);
    issue   = result_cycle(held, held_batch) - ISSUE_TO_PORT;
    offset  = int'(expiry - issue);
    latency = int'(seen - expiry);
    if (expiry < sent_time[timed_tag] + length - LENGTH_SLACK || expiry > ack_time[timed_tag] + length + LENGTH_SLACK) begin
      model.fail($sformatf("stale entry: instrument 46 stamp gives expiry %0d outside its window", expiry - model.epoch));
      return;
    end
    clear = offset >= 0 && model.res_ready_low < expiry - 1;
    if (clear) note = "";
    else       note = ", not counted";
    $display("NOTE stale entry: length %0d, res_ready lead %0d, instrument 46 expired %0d cycles after the held issue, result after %0d cycles%s",
             length, lead, offset, latency, note);
    if (!clear) return;
    counted++;
    if (latency > worst) worst = latency;
    if (offset < 5) reached[offset]++;
    if (latency > LATENCY_BOUND)
      model.fail($sformatf("stale entry: instrument 46 batch %0d result %0d cycles after its expiry at %0d, %0d after the held issue, bound %0d",
                           timed_batch, latency, expiry - model.epoch, offset, LATENCY_BOUND));
  endtask

  // ==========================================================================
  // Stale close-queue entries ahead of an on-time close
  // ==========================================================================

  // Instruments 0 to 4 close three cycles apart with res_ready low and take
  // the five result credits, so the close of instrument 5 waits at the head
  // of the close queue. Their ENABLEs apply three cycles apart from 604
  // cycles before E, so 0 closes at E - 204 and 5 expires at E - 189. The
  // instruments from 6 on expire behind it, and an ENABLE restarts each of
  // them while its close is queued, which leaves a stale entry. Instrument
  // 30 expires at E, after res_ready has risen and the held close has
  // issued, so no close waits ahead of it and its result must come within
  // the 21-cycle bound whatever stands in the queue. In the last round the
  // close is the next one of the last restarted instrument, whose own stale
  // entry is still queued at E. The other restarts of that round draw 4,000
  // cycles, so that none of them expires meanwhile.
  //
  // In the restart rounds the held close never issues. An ENABLE restarts
  // instrument 5 while it still waits for a credit, so the head goes stale
  // and is dropped in S + 1, and the close behind the stale entries must be
  // presented from S + 3. The ENABLE is offered three to five cycles before
  // E, so that S = E - 1 is reached, and S is read from its acknowledge.
  // Orders of instrument 33 that miss in ladder bank 1 come every fourth
  // cycle up to the ENABLE and at full rate behind it. A miss holds the bank
  // port for four cycles, so the slower pace keeps the ENABLE from waiting
  // behind an order, and the first order behind it reaches P2 in S + 3,
  // where it issues as a miss unless the close request already holds P2.
  localparam int QUEUE_LENGTH = 400;
  localparam int QUEUE_FAR    = 4000;
  localparam int QUEUE_LEAD   = 604;
  localparam int QUEUE_TARGET = 30;
  localparam int QUEUE_STREAM = 33;

  // res_ready set after a step is high in the next cycle, and the credit of
  // the result taken then can be used two cycles later.
  localparam int CREDIT_LEAD  = 3;

  task automatic test_stale_queue();
    bit reached;

    send(make_range(next_tag(), QUEUE_LENGTH, QUEUE_LENGTH));
    for (int i = 0; i < CREDIT_FILLERS + 17; i++) configure(i, default_base(i), 8, 32);
    configure(QUEUE_TARGET, default_base(QUEUE_TARGET), 8, 32);
    configure(QUEUE_STREAM, default_base(QUEUE_STREAM), 31, 32);
    wait_acks();

    ack_timing = 1;
    stale_queue_round(8, -4, 1'b0, 0, reached);
    stale_queue_round(15, -4, 1'b0, 0, reached);
    stale_queue_round(15, -10, 1'b0, 0, reached);
    stale_queue_round(2, -4, 1'b0, 0, reached);
    stale_queue_round(0, -4, 1'b0, 0, reached);
    stale_queue_round(8, -4, 1'b1, 0, reached);
    stale_restart_sweep(8, 1'b1);
    stale_restart_sweep(16, 1'b0);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
    drain();
  endtask

  // Offers of the restarting ENABLE, in cycles before E
  task automatic stale_restart_sweep(int stale, bit own);
    bit    reached;
    int    hits;
    string label;

    hits = 0;
    for (int lead = 5; lead >= 3; lead--) begin
      stale_queue_round(stale, 0, own, lead, reached);
      if (reached) hits++;
    end
    label = $sformatf("%0d stale entries", stale);
    if (own) label = {label, ", own entry last"};
    if (hits == 0)
      model.fail($sformatf("stale queue, %s: no counted round had the restart apply one cycle before the expiry", label));
  endtask

  // The ENABLE that restarts the held close is offered restart_lead cycles
  // before E. With restart_lead at 0 the held close issues at E + held_offset
  // instead. reached is set for a counted restart round with S = E - 1.
  task automatic stale_queue_round(int stale, int held_offset, bit own, int restart_lead, output bit reached);
    int         held;
    int         count;
    int         target;
    int         batches [INSTRUMENTS];
    int         lengths [INSTRUMENTS];
    bit [31:0]  first_tags [INSTRUMENTS];
    bit [31:0]  restart_tags [INSTRUMENTS];
    bit [31:0]  target_tag;
    bit [31:0]  restart_tag;
    bit [31:0]  stream_tag;
    bit [255:0] packet;
    longint     planned;
    longint     offer;
    longint     expiry;
    longint     seen;
    longint     issue;
    longint     applied;
    int         stream_batch;
    int         stream_length;
    int         turn;
    int         latency;
    bit         restart;
    bit         clear;
    string      label;
    string      note;

    reached       = 0;
    restart       = restart_lead > 0;
    stream_length = own ? QUEUE_FAR : QUEUE_LENGTH;
    stream_batch  = model.results_seen[QUEUE_STREAM];
    held   = CREDIT_FILLERS;
    count  = CREDIT_FILLERS + 1 + stale;
    target = own ? count - 1 : QUEUE_TARGET;
    for (int i = 0; i < count; i++) begin
      batches[i] = model.results_seen[i];
      lengths[i] = (own && i > held && i != target) ? QUEUE_FAR : QUEUE_LENGTH;
    end
    batches[QUEUE_TARGET] = model.results_seen[QUEUE_TARGET];
    if (own) label = $sformatf("%0d stale entries, the last of instrument %0d itself", stale, target);
    else     label = $sformatf("%0d stale entries", stale);

    // Credit closes, the held close and the queued closes
    set_ready(100, 100, 0);
    send(make_range(next_tag(), QUEUE_LENGTH, QUEUE_LENGTH));
    wait_acks();
    for (int i = 0; i < count; i++) begin
      packet        = make_enable(i, next_tag(), 1'b1);
      first_tags[i] = packet[239:208];
      send(packet);
    end
    for (int i = 0; i < count; i++) send(make_enable(i, next_tag(), 1'b0));
    wait_acks();
    planned = ack_time[first_tags[0]] - 2 + QUEUE_LEAD;

    // Empty batch of 30 that expires at E
    if (!own) begin
      wait_until(planned - QUEUE_LENGTH - 4);
      packet     = make_enable(target, next_tag(), 1'b1);
      target_tag = packet[239:208];
      send(packet);
      send(make_enable(target, next_tag(), 1'b0));
      wait_acks();
      planned = ack_time[target_tag] - 2 + QUEUE_LENGTH;
    end

    // Restarts once every queued close has expired
    if (stale > 0) begin
      wait_until(ack_time[first_tags[count - 1]] + QUEUE_LENGTH + LENGTH_SLACK);
      if (own) send(make_range(next_tag(), QUEUE_FAR, QUEUE_FAR));
      if (restart) begin
        packet     = make_enable(QUEUE_STREAM, next_tag(), 1'b1);
        stream_tag = packet[239:208];
        send(packet);
      end
      for (int i = held + 1; i < count; i++) begin
        if (own && i == target) send(make_range(next_tag(), QUEUE_LENGTH, QUEUE_LENGTH));
        packet          = make_enable(i, next_tag(), 1'b1);
        restart_tags[i] = packet[239:208];
        send(packet);
      end
      for (int i = held + 1; i < count; i++) send(make_enable(i, next_tag(), 1'b0));
      wait_acks();
      if (own) begin
        target_tag = restart_tags[target];
        planned    = ack_time[target_tag] - 2 + QUEUE_LENGTH;
      end
    end

    // res_ready rises for the held close to issue at E + held_offset
    if (!restart) begin
      wait_until(planned + held_offset - CREDIT_LEAD);
      res_percent = 100;
    end

    // Restart of the held close, with misses in bank 1 around it. The
    // credits come back from E + 1, after the latest S that is counted.
    if (restart) begin
      offer = planned - restart_lead;
      wait_until(offer - 25);
      turn = 0;
      while (cycle < planned + 30) begin
        if (cycle == planned - CREDIT_LEAD + 1) res_percent = 100;
        if (cycle == offer - 1) begin
          packet      = make_enable(held, next_tag(), 1'b1);
          restart_tag = packet[239:208];
          send(packet);
        end
        if ((cycle >= offer - 1) ? tx_queue.size() < 2 : (offer - 1 - cycle) % 4 == 0) begin
          send(order_at(QUEUE_STREAM, turn % 2, 16 * (1 + turn % 3), random_range(1, 500)));
          turn++;
        end
        step();
      end
      send(make_enable(QUEUE_STREAM, next_tag(), 1'b0));
      send(make_enable(held, next_tag(), 1'b0));
      wait_acks();
    end
    wait_result(target, batches[target]);
    for (int i = 0; i < count; i++) wait_result(i, batches[i]);
    if (restart) wait_result(QUEUE_STREAM, stream_batch);
    wait_allocated("stale queue");
    run(40);

    // Expiry of the close from its stamp
    seen   = result_cycle(target, batches[target]);
    expiry = stamp_expiry(target, batches[target], ack_time[target_tag] + QUEUE_LENGTH + LENGTH_SLACK);
    if (expiry < sent_time[target_tag] + QUEUE_LENGTH - LENGTH_SLACK) begin
      model.fail($sformatf("stale queue, %s: instrument %0d batch %0d stamp outside its expiry window %0d to %0d",
                           label, target, batches[target],
                           sent_time[target_tag] + QUEUE_LENGTH - LENGTH_SLACK - model.epoch,
                           ack_time[target_tag] + QUEUE_LENGTH + LENGTH_SLACK - model.epoch));
      return;
    end

    // Credit and held closes at their first expiry, issued before E
    clear = 1;
    for (int i = 0; i < (restart ? held : held + 1); i++) begin
      if (!model.stamp_within(i, batches[i], sent_time[first_tags[i]] + QUEUE_LENGTH - LENGTH_SLACK,
                              ack_time[first_tags[i]] + QUEUE_LENGTH + LENGTH_SLACK)) begin
        model.fail($sformatf("stale queue, %s: instrument %0d batch %0d did not close one length after its ENABLE",
                             label, i, batches[i]));
        clear = 0;
      end
      if (result_cycle(i, batches[i]) - ISSUE_TO_PORT >= expiry) begin
        model.fail($sformatf("stale queue, %s: close of instrument %0d may have issued at %0d, not before the expiry at %0d",
                             label, i, result_cycle(i, batches[i]) - ISSUE_TO_PORT - model.epoch,
                             expiry - model.epoch));
        clear = 0;
      end
    end
    issue = result_cycle(held, batches[held]) - ISSUE_TO_PORT;

    // Each restart came after its expiry, and the open batch ran on
    for (int i = held + 1; i < count; i++) begin
      if (sent_time[restart_tags[i]] < ack_time[first_tags[i]] + QUEUE_LENGTH + LENGTH_SLACK) begin
        model.fail($sformatf("stale queue, %s: restart of instrument %0d sent at %0d, before its close surely expired",
                             label, i, sent_time[restart_tags[i]] - model.epoch));
        clear = 0;
      end
      if (model.results_seen[i] != batches[i] + 1 ||
          !model.stamp_within(i, batches[i], sent_time[restart_tags[i]] + lengths[i] - LENGTH_SLACK,
                              ack_time[restart_tags[i]] + lengths[i] + LENGTH_SLACK)) begin
        model.fail($sformatf("stale queue, %s: instrument %0d batch %0d did not close one length after its restart (%0d results since)",
                             label, i, batches[i], model.results_seen[i] - batches[i]));
        clear = 0;
      end
      if (i != target && sent_time[restart_tags[i]] + lengths[i] - LENGTH_SLACK <= expiry) begin
        model.fail($sformatf("stale queue, %s: restarted instrument %0d can expire by the expiry at %0d",
                             label, i, expiry - model.epoch));
        clear = 0;
      end
    end

    // res_ready high from E on
    if (model.res_ready_low >= expiry - 1) begin
      model.fail($sformatf("stale queue, %s: res_ready low at %0d, not before the expiry at %0d",
                           label, model.res_ready_low + 1 - model.epoch, expiry - model.epoch));
      clear = 0;
    end
    latency = int'(seen - expiry);

    // Restart applied before E, and the held close never issued
    if (restart) begin
      applied = ack_time[restart_tag] - 2;
      if (applied < sent_time[restart_tag] + 2) begin
        model.fail($sformatf("stale queue, %s: restart of instrument %0d acknowledged at %0d, too soon after its transfer at %0d",
                             label, held, ack_time[restart_tag] - model.epoch, sent_time[restart_tag] - model.epoch));
        clear = 0;
      end
      if (applied >= expiry) clear = 0;
      if (!model.stamp_within(held, batches[held], applied + QUEUE_LENGTH - LENGTH_SLACK,
                              applied + QUEUE_LENGTH + LENGTH_SLACK)) begin
        if (applied < expiry)
          model.fail($sformatf("stale queue, %s: instrument %0d batch %0d did not close one length after its restart at %0d",
                               label, held, batches[held], applied - model.epoch));
        clear = 0;
      end
      if (sent_time[stream_tag] + stream_length - LENGTH_SLACK <= seen) begin
        model.fail($sformatf("stale queue, %s: instrument %0d can expire by the result at %0d",
                             label, QUEUE_STREAM, seen - model.epoch));
        clear = 0;
      end
      reached = clear && applied == expiry - 1;
      note    = clear ? "" : ", not counted";
      $display("NOTE stale queue: %s, held close restarted %0d cycles from the expiry, result %0d cycles after the expiry%s",
               label, applied - expiry, latency, note);
    end else begin
      note = clear ? "" : ", conditions not met";
      $display("NOTE stale queue: %s, held close issued %0d cycles from the expiry, result %0d cycles after the expiry%s",
               label, issue - expiry, latency, note);
    end
    if (clear && latency > LATENCY_BOUND)
      model.fail($sformatf("stale queue, %s: instrument %0d batch %0d result %0d cycles after its expiry at %0d, bound %0d",
                           label, target, batches[target], latency, expiry - model.epoch, LATENCY_BOUND));
  endtask

  // ==========================================================================
  // Tied books, moved references and small random books
  // ==========================================================================

  task automatic test_tied_book();
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    configure(5, 100000, 11, 11);
    configure(6, 200000, 10, 30);
    wait_acks();

    // Tie across ticks 10 to 12, broken by the reference at 11
    send(make_enable(5, next_tag(), 1'b1));
    send(order_at(5, 1'b1, 10, 100));
    send(order_at(5, 1'b0, 12, 150));
    model.expect_result(5, 0, 11, 100);

    // Reference moved from 30 to 40 while the batch trades
    send(make_enable(6, next_tag(), 1'b1));
    send(order_at(6, 1'b1, 30, 100));
    send(order_at(6, 1'b0, 40, 100));
    send(make_reference(6, next_tag(), 40));
    model.expect_result(6, 0, 40, 100);
    wait_acks();
    wait_result(5, 0);
    wait_result(6, 0);

    // Small books with tiers at 10, 20 and 30
    send(make_enable(5, next_tag(), 1'b0));
    send(make_enable(6, next_tag(), 1'b0));
    send(make_tiers(next_tag(), 10, 20, 30));
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    for (int i = 8; i < 16; i++) configure(i, default_base(i), 4, random_range(8, 55));
    for (int i = 8; i < 16; i++) send(make_enable(i, next_tag(), 1'b1));
    wait_acks();
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1) send(make_tiers(next_tag(), 5, 15, 15));
      if (phase == 2) send(make_tiers(next_tag(), 1, 1, 40));
      repeat (1800) begin
        if (tx_queue.size() < 1) begin
          if (chance(2)) begin
            int i;
            i = random_range(8, 15);
            send(make_reference(i, next_tag(), random_range(4, 59)));
          end else if (chance(30))
            send(order_near(random_range(8, 15), 3, random_range(1, 40)));
        end
        step();
      end
    end
    large_bids();
    large_books();
    drain();
  endtask

  // Bid totals of 98,304 and 32,768 at the first two ticks of a lane quad
  // (ticks 8 and 9, then 24 and 25) carry out of bit 16 when demand is
  // summed. A lost carry shows as volume at the lone ask above them.
  task automatic large_bids();
    configure(1, 300000, 4, 10);
    configure(2, 310000, 4, 26);
    wait_acks();
    for (int i = 1; i <= 2; i++) begin
      int low;
      low = (i == 1) ? 8 : 24;
      send(make_enable(i, next_tag(), 1'b1));
      send(order_at(i, 1'b0, low, 65535));
      send(order_at(i, 1'b0, low, 32769));
      send(order_at(i, 1'b0, low + 1, 32768));
      send(order_at(i, 1'b1, low, 500));
      send(order_at(i, 1'b1, low + 4, 1000));
      send(make_enable(i, next_tag(), 1'b0));
      model.expect_result(i, 0, low + 1, 500);
    end
    wait_acks();
    wait_result(1, 0);
    wait_result(2, 0);
  endtask

  // Books of 64 orders whose sums pass 2^21. Each book puts the large sum
  // into the supply or demand of the ticks where it crosses, so a lost carry
  // in an upper bit of a running sum or a level moves the reported tick,
  // volume or imbalance.
  //   kind 0: supply at the clearing tick of 2^21 or more, from sells within
  //           the group or below it, the clearing tick often at lane 13
  //   kind 1: buys of 2^21 or more below the clearing tick, so demand there
  //           is the total less a buy sum past 2^21
  //   kind 2: 63 buys of 65,535 and one sell, a batch total of 4,194,240
  localparam int LARGE_SUM = 1 << 21;

  typedef struct {
    bit side;
    int tick;
    int quantity;
  } book_order_t;

  function automatic int book_pivot(int lane);
    int pivot;
    pivot = 16 * random_range(0, 3) + lane;
    return (pivot > 61) ? 61 : pivot;
  endfunction

  function automatic void book_add(ref book_order_t book [$], input bit side, int tick, int quantity);
    book_order_t entry;
    entry.side     = side;
    entry.tick     = tick;
    entry.quantity = quantity;
    book.push_back(entry);
  endfunction

  function automatic longint book_supply(book_order_t book [$], int tick);
    longint total;
    total = 0;
    foreach (book[k])
      if (book[k].side && book[k].tick <= tick) total += book[k].quantity;
    return total;
  endfunction

  function automatic longint book_buys(book_order_t book [$], int low, int high);
    longint total;
    total = 0;
    foreach (book[k])
      if (!book[k].side && book[k].tick >= low && book[k].tick <= high) total += book[k].quantity;
    return total;
  endfunction

  function automatic bit sell_book(ref book_order_t book [$], input int pivot, bit spread);
    int     buys;
    int     low;
    longint demand;
    longint below;

    book.delete();
    buys = random_range(22, 31);
    for (int k = 0; k < buys; k++)
      book_add(book, 1'b0, (k == 0) ? pivot : random_range(pivot, 62), random_range(50000, 65535));
    demand = book_buys(book, 0, 63);

    low   = spread ? ((pivot > 24) ? pivot - 24 : 0) : 16 * (pivot / 16);
    below = 0;
    while (book.size() < 61 && pivot > low) begin
      int quantity;
      quantity = random_range(50000, 65535);
      if (below + quantity >= demand) break;
      book_add(book, 1'b1, random_range(low, pivot - 1), quantity);
      below += quantity;
    end
    while (book.size() < 64)
      book_add(book, 1'b1, pivot, random_range(60000, 65535));

    return book_supply(book, pivot) >= LARGE_SUM && book_supply(book, pivot - 1) < demand;
  endfunction

  function automatic bit buy_book(ref book_order_t book [$], input int pivot, bit one_tick);
    int     low;
    int     dead;
    int     sells;

    book.delete();
    low  = 16 * (pivot / 16);
    dead = random_range(33, 40);
    for (int k = 0; k < dead; k++)
      book_add(book, 1'b0, one_tick ? low : random_range(low, pivot - 1), random_range(58000, 65535));
    sells = (64 - dead) / 2;
    for (int k = 0; k < sells; k++)
      book_add(book, 1'b1, (k == 0) ? pivot : random_range(low, pivot), random_range(1000, 65535));
    while (book.size() < 64)
      book_add(book, 1'b0, (book.size() == dead + sells) ? pivot : random_range(pivot, 62), random_range(1000, 65535));

    return book_buys(book, 0, pivot - 1) >= LARGE_SUM;
  endfunction

  task automatic large_books();
    book_order_t book [$];

    for (int i = 16; i < 28; i++) configure(i, default_base(i), 31, 31);
    wait_acks();

    for (int i = 16; i < 28; i++) begin
      int kind;
      int pivot;
      int tries;
      bit built;

      kind  = (i - 16) % 3;
      tries = 0;
      built = 1'b0;
      while (!built) begin
        if (++tries > 200) bench_fail($sformatf("no large book built for instrument %0d", i));
        case (kind)
          0: begin
            pivot = book_pivot(((i - 16) % 2 == 0) ? 13 : random_range(1, 15));
            built = sell_book(book, pivot, chance(50));
          end
          1: begin
            pivot = book_pivot(((i - 16) % 2 == 0) ? 14 : random_range(2, 15));
            built = buy_book(book, pivot, chance(25));
          end
          default: begin
            pivot = book_pivot(random_range(1, 15));
            book.delete();
            for (int k = 0; k < 63; k++)
              book_add(book, 1'b0, (k < 62) ? random_range(16 * (pivot / 16), pivot - 1) : pivot, 65535);
            book_add(book, 1'b1, pivot, 65535);
            built = 1'b1;
          end
        endcase
      end

      send(make_enable(i, next_tag(), 1'b1));
      foreach (book[k]) send(order_at(i, book[k].side, book[k].tick, book[k].quantity));
      send(make_enable(i, next_tag(), 1'b0));
      wait_acks();
    end

    for (int i = 16; i < 28; i++) wait_result(i, 0);
  endtask

  // ==========================================================================
  // Accepted rate for the order mixes of the review
  // ==========================================================================

  task automatic measure_rate(string label, int cycles, int mix);
    longint start_cycle;
    longint start_orders;
    int     turn;
    longint start_closes;
    turn         = 0;
    start_closes = model.results_checked;
    start_cycle  = cycle;
    start_orders = model.accepted_orders;
    loss_issued  = 0;
    foreach (loss_cycles[k]) loss_cycles[k] = 0;
    loss_window  = 1;
    repeat (cycles) begin
      if (tx_queue.size() < 2) begin
        case (mix)
          0: send(order_near(random_range(0, 63), 2, random_quantity()));
          1: send(order_near(turn % 16, 2, random_quantity()));
          2: send(order_at(3 + turn % 2, turn[1], 32, random_range(1, 500)));
          4: send(order_at(turn % 16, turn[4], 32 - turn % 16, random_range(1, 500)));
          5: send(order_near(random_range(0, 63), 16, random_quantity()));
          default: send(order_at(20, turn % 2, (turn % 2) ? 40 : 24, random_range(1, 500)));
        endcase
        turn++;
      end
      step();
    end
    loss_window = 0;
    rate_last   = int'((model.accepted_orders - start_orders) * 1000 / (cycle - start_cycle));
    print_mix(label, cycle - start_cycle, model.results_checked - start_closes);
  endtask

  // One line per window in a fixed format. Lost cycles are given per 1000
  // cycles of the window, and as dashes when no probe is bound.
  task automatic print_mix(string label, longint window, longint closes);
    string names [6] = '{"close", "wait", "bank", "log", "reject", "other"};
    string  split;
    longint counted;
    split   = "";
    counted = loss_issued;
    foreach (loss_cycles[k]) counted += loss_cycles[k];
    if (loss_probe && counted != window)
      model.fail($sformatf("rate probe counted %0d cycles in a window of %0d", counted, window));
    foreach (names[k])
      split = {split, loss_probe ? $sformatf(" %s %4d", names[k], loss_cycles[k] * 1000 / window)
                                 : $sformatf(" %s    -", names[k])};
    $display("MIX %-34s range %-9s window %5d closes %4d orders_per_kcycle %4d lost_per_kcycle%s", label,
             $sformatf("%0d-%0d", model.range_min, model.range_max), window, closes, rate_last, split);
  endtask

  // Instrument b keeps its words in ladder bank b at ticks 0, 16, 32 and 48
  // (words A to D). After A and B, A alternates with C, D and B, so with the
  // least recently used word as victim A always hits. By the costs of a hit
  // (1 cycle) and a miss (4 cycles) the orders of one bank then issue within
  // 5 x pairs + 4 cycles, which the acknowledges show. A victim chosen
  // otherwise evicts A and costs at least 3 more cycles per lost hit.
  task automatic cache_replacement();
    int     pairs;
    longint limit;
    longint span;
    longint span_max;
    int     closes_before;
    pairs    = 12;
    limit    = 5 * pairs + 4;
    span_max = 0;

    // A timer whose open batch was empty at the disable keeps running after
    // quiesce, and its close would cost every bank four cycles inside a
    // window. Each such timer started before the disables with at most the
    // longest length, and its close then waits behind at most 63 others.
    run(model.range_max + 64 * 8);
    closes_before = results_total();

    send(make_range(next_tag(), 2000, 2000));
    for (int b = 0; b < 16; b++) configure(b, default_base(b), 31, 31);
    wait_acks();
    ack_timing = 1;
    for (int b = 0; b < 16; b++) begin
      bit [255:0] first;
      bit [255:0] last;
      send(make_enable(b, next_tag(), 1'b1));
      first = order_at(b, 1'b0, 0, random_range(1, 500));
      send(first);
      send(order_at(b, 1'b1, 16, random_range(1, 500)));
      for (int k = 0; k < pairs; k++) begin
        send(order_at(b, k[0], 0, random_range(1, 500)));
        last = order_at(b, !k[0], 16 * (1 + (k + 1) % 3), random_range(1, 500));
        send(last);
      end
      wait_acks();
      if (!ack_time.exists(first[239:208]) || !ack_time.exists(last[239:208])) begin
        model.fail($sformatf("bank %0d: acknowledge cycle of a timed order missing", b));
        continue;
      end
      span = ack_time[last[239:208]] - ack_time[first[239:208]];
      if (span > span_max) span_max = span;
      if (span > limit)
        model.fail($sformatf("bank %0d: %0d orders of alternating words took %0d cycles, limit %0d",
                             b, 2 * pairs + 2, span, limit));
    end
    ack_timing = 0;
    ack_time.delete();

    // The limit holds only without closes, so a result of a close issued in
    // the phase voids it. A close issued by the last acknowledge reaches the
    // port 17 cycles later.
    run(20);
    if (results_total() != closes_before)
      model.fail($sformatf("cache replacement: %0d closes issued during the timed orders",
                           results_total() - closes_before));
    $display("NOTE cache replacement: longest span %0d cycles, limit %0d", span_max, limit);
    quiesce();
  endtask

  function automatic int results_total();
    int total;
    total = 0;
    for (int i = 0; i < INSTRUMENTS; i++) total += model.results_seen[i];
    return total;
  endfunction

  // Every mix with all 64 instruments enabled. The worst mix (instruments 0
  // to 15 at ticks 32 - instrument, all in bank 0) comes last, and the
  // mixes on three instruments are limited by their rings at these ranges.
  task automatic measure_mixes(string range_name);
    string names [6] = '{"spread", "common_reference", "rotation_0_15", "alternating_3_4_tick_32",
                         "one_instrument_ticks_24_40", "bank_0_dirty_misses"};
    int    mixes [6] = '{5, 0, 1, 2, 3, 4};
    int    cycles [6] = '{5000, 4000, 4000, 3000, 3000, 4000};
    watchdog_cycles = cycle + 40000;
    foreach (mixes[k]) begin
      measure_rate({names[k], "_", range_name}, cycles[k], mixes[k]);
      $display("FIGURE rate_%s_%s_orders_per_kcycle %0d", names[k], range_name, rate_last);
    end
  endtask

  task automatic test_rate_mix();
    for (int i = 0; i < INSTRUMENTS; i++)
      configure(i, default_base(i), 16, 32);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    wait_acks();

    // Worst mixes on the shortest batches
    send(make_enable(3, next_tag(), 1'b1));
    send(make_enable(4, next_tag(), 1'b1));
    send(make_enable(20, next_tag(), 1'b1));
    measure_rate("alternating_3_4_tick_32", 2000, 2);
    measure_rate("one_instrument_ticks_24_40", 2000, 3);
    send(make_enable(3, next_tag(), 1'b0));
    send(make_enable(4, next_tag(), 1'b0));
    send(make_enable(20, next_tag(), 1'b0));
    send(make_range(next_tag(), 1024, 1088));
    wait_acks();
    run(200);

    // Every instrument enabled on short batches, then every instrument near
    // tick 32, then a rotation over 0 to 15
    for (int i = 0; i < INSTRUMENTS; i++) begin
      send(make_enable(i, next_tag(), 1'b1));
      if (i % 4 == 3) run(64);
    end
    run(200);
    measure_mixes("short");

    // The same mixes at the reset range, once every timer has drawn from it
    // and the close rate has settled
    send(make_range(next_tag(), 1024, 4095));
    wait_acks();
    measure_rate("warm_up_reset_range", 3500, 5);
    measure_mixes("reset");
    quiesce();
    cache_replacement();
    drain();
  endtask

  // ==========================================================================
  // Burst rate from idle
  // ==========================================================================

  // Orders rotate over instruments 0 to 63 at tick 32 from rings that stand
  // at one position, so each bank sees one order in 16 cycles and each log
  // one in four. The burst should then issue one order per cycle, less five
  // cycles for each close issued during it, so the acknowledges of n orders
  // span n - 1 + 5 x closes cycles. A close issued in cycle T publishes its
  // result at T + 17 with res_ready high, which places it in the burst.
  task automatic burst(string name, int rounds);
    int         orders;
    int         seen;
    int         closes;
    int         limit;
    longint     first_accepted;
    longint     first_ack;
    longint     last_ack;
    longint     span;
    longint     expected;
    longint     close_cycles [$];
    bit [31:0]  first_tag;
    bit [31:0]  last_tag;
    bit [255:0] packet;

    orders         = rounds * INSTRUMENTS;
    first_accepted = model.accepted_orders;
    seen           = results_total();
    ack_timing     = 1;
    for (int n = 0; n < orders; n++) begin
      packet = order_at(n % INSTRUMENTS, random_range(0, 1), 32, random_range(1, 500));
      if (n == 0) first_tag = packet[239:208];
      last_tag = packet[239:208];
      send(packet);
    end

    // Acknowledges, then the results of closes issued near the end
    limit = 0;
    while (tx_queue.size() > 0 || (ord_valid && !ord_taken) || model.pending_data.size() > 0 || limit < 40) begin
      step();
      while (seen < results_total()) begin
        close_cycles.push_back(cycle - 17);
        seen++;
      end
      if (tx_queue.size() == 0 && model.pending_data.size() == 0) limit++;
    end
    ack_timing = 0;

    if (!ack_time.exists(first_tag) || !ack_time.exists(last_tag))
      bench_fail($sformatf("burst %s: acknowledge of the first or last order missing", name));
    if (model.accepted_orders - first_accepted != orders)
      model.fail($sformatf("burst %s: %0d of %0d orders accepted", name, model.accepted_orders - first_accepted,
                           orders));
    first_ack = ack_time[first_tag];
    last_ack  = ack_time[last_tag];
    ack_time.delete();

    // The acknowledge delay is unknown, so a close near either end would be
    // counted by guesswork and fails the run instead.
    closes = 0;
    foreach (close_cycles[k]) begin
      if ((close_cycles[k] > first_ack - 12 && close_cycles[k] < first_ack + 12) ||
          (close_cycles[k] > last_ack - 12 && close_cycles[k] < last_ack + 12))
        model.fail($sformatf("burst %s: close issued near cycle %0d, at an end of the burst", name,
                             close_cycles[k] - model.epoch));
      if (close_cycles[k] > first_ack && close_cycles[k] < last_ack) closes++;
    end

    span     = last_ack - first_ack;
    expected = orders - 1 + 5 * closes;
    $display("NOTE burst %s: %0d orders, %0d closes, acknowledges span %0d cycles, derivation %0d", name, orders,
             closes, span, expected);
    $display("FIGURE burst_%s_orders_per_kcycle %0d", name, orders * 1000 / (span + 1));
    if (span != expected)
      model.fail($sformatf("burst %s: %0d orders took %0d cycles with %0d closes, derivation %0d", name, orders,
                           span + 1, closes, expected + 1));
  endtask

  // The first burst runs with every timer far off. In the second, instruments
  // 0 to 7 expire 40 cycles apart, well inside the burst.
  task automatic test_burst_rate();
    for (int i = 0; i < INSTRUMENTS; i++)
      configure(i, default_base(i), 16, 32);
    send(make_range(next_tag(), 1500, 1500));
    wait_acks();
    for (int i = 0; i < 8; i++) begin
      send(make_enable(i, next_tag(), 1'b1));
      run(40);
    end
    send(make_range(next_tag(), 4095, 4095));
    for (int i = 8; i < INSTRUMENTS; i++)
      send(make_enable(i, next_tag(), 1'b1));
    wait_acks();
    run(20);

    burst("idle", 8);
    run(40);
    burst("closes", 16);
    drain();
  endtask

  // ==========================================================================
  // Reject codes, configuration limits, halt and reconfigure
  // ==========================================================================

  task automatic test_config();
    int b;

    // Unwritten instrument and opcode checks
    send(make_order(1, next_tag(), 1'b0, 24'd1000, 16'd5));
    send(make_enable(1, next_tag(), 1'b1));
    send(make_enable(1, next_tag(), 1'b0));
    send(make_order(1, next_tag(), 1'b0, 24'd1000, 16'd0));
    send(make_order(64, next_tag(), 1'b0, 24'd1000, 16'd0));
    for (int opcode = 0; opcode < 16; opcode += (opcode == 0) ? 8 : 7) begin
      bit [255:0] p;
      p = make_order(2, next_tag(), 1'b0, 24'd1000, 16'd5);
      p[255:252] = opcode;
      send(p);
    end
    send(make_table(64, next_tag(), 1000, 1));
    send(make_reference(255, next_tag(), 3));
    send(make_enable(128, next_tag(), 1'b1));
    send(make_order(200, next_tag(), 1'b1, 24'd1000, 16'd5));
    send(make_tiers(next_tag(), 16'd5, 16'd4, 16'd10));
    send(make_tiers(next_tag(), 16'd5, 16'd10, 16'd9));
    send(make_tiers(next_tag(), 16'd7, 16'd7, 16'd7));
    send(make_seed(next_tag(), 32'd0));
    send(make_seed(next_tag(), 32'd1));

    // Shortest length at its limit of 321 cycles
    send(make_range(next_tag(), 12'd15, 12'd100));
    send(make_range(next_tag(), 12'd400, 12'd399));
    send(make_range(next_tag(), 12'd16, 12'd16));
    send(make_range(next_tag(), 12'd320, 12'd320));
    send(make_range(next_tag(), 12'd320, 12'd4095));
    send(make_range(next_tag(), 12'd321, 12'd320));
    send(make_range(next_tag(), 12'd321, 12'd321));
    send(make_range(next_tag(), 12'd4095, 12'd4095));
    begin
      bit [255:0] p;
      p = make_seed(next_tag(), 32'h1234_5678);
      p[247:240] = 8'd250;
      send(p);
      p = make_range(next_tag(), 12'd400, 12'd600);
      p[247:240] = 8'd99;
      send(p);
    end

    // TABLE and REFERENCE limits from the default reference 32
    send(make_table(7, next_tag(), 5000, 32));
    send(make_table(7, next_tag(), 24'd16777153, 1));
    send(make_table(7, next_tag(), 24'd16777152, 31));
    send(make_reference(7, next_tag(), 64));
    send(make_reference(7, next_tag(), 200));
    send(make_reference(7, next_tag(), 63));
    send(make_table(7, next_tag(), 5000, 0));
    send(make_reference(7, next_tag(), 60));
    send(make_table(7, next_tag(), 5000, 4));
    send(make_table(7, next_tag(), 5000, 3));
    send(make_reference(7, next_tag(), 61));
    send(make_reference(7, next_tag(), 3));
    send(make_reference(7, next_tag(), 2));
    send(make_reference(7, next_tag(), 60));
    send(make_table(8, next_tag(), 6000, 0));
    send(make_reference(8, next_tag(), 60));
    send(make_table(8, next_tag(), 6000, 8));
    send(make_table(8, next_tag(), 6000, 0));
    send(make_reference(8, next_tag(), 0));
    send(make_table(8, next_tag(), 6000, 1));
    send(make_table(8, next_tag(), 6000, 0));
    wait_acks();

    // Ladder and band edges on instrument 7 (base 5000, reference 60, band 3)
    send(make_order(7, next_tag(), 1'b0, 24'd5063, 16'd5));
    send(make_enable(7, next_tag(), 1'b1));
    send(make_order(7, next_tag(), 1'b0, 24'd4999, 16'd5));
    send(make_order(7, next_tag(), 1'b0, 24'd5064, 16'd5));
    send(make_order(7, next_tag(), 1'b0, 24'd5000 + 24'd64 + 24'd1000, 16'd5));
    send(make_order(7, next_tag(), 1'b0, 24'd5063, 16'd5));
    send(make_order(7, next_tag(), 1'b1, 24'd5057, 16'd5));
    send(make_order(7, next_tag(), 1'b1, 24'd5056, 16'd5));
    send(make_order(7, next_tag(), 1'b0, 24'd5000, 16'd5));
    send(make_order(7, next_tag(), 1'b0, 24'd5061, 16'd0));
    send(make_enable(7, next_tag(), 1'b1));
    send(make_order(7, next_tag(), 1'b0, 24'd5061, 16'd65535));

    // Ladder bottom on instrument 8 (base 6000, reference 1, band 1)
    send(make_reference(8, next_tag(), 1));
    send(make_table(8, next_tag(), 6000, 1));
    send(make_enable(8, next_tag(), 1'b1));
    send(make_order(8, next_tag(), 1'b1, 24'd6000, 16'd7));
    send(make_order(8, next_tag(), 1'b0, 24'd6001, 16'd9));
    send(make_order(8, next_tag(), 1'b0, 24'd6002, 16'd9));
    send(make_order(8, next_tag(), 1'b0, 24'd5999, 16'd9));
    wait_acks();

    // Busy TABLE, halt, close, reconfigure and resume on instrument 7
    wait_result(7, 0);
    b = model.results_seen[7];
    send(make_order(7, next_tag(), 1'b1, 24'd5060, 16'd40));
    send(make_table(7, next_tag(), 7000, 3));
    send(make_reference(7, next_tag(), 58));
    send(make_order(7, next_tag(), 1'b0, 24'd5061, 16'd30));
    send(make_enable(7, next_tag(), 1'b0));
    send(make_order(7, next_tag(), 1'b0, 24'd5061, 16'd30));
    send(make_table(7, next_tag(), 7000, 3));
    wait_acks();
    wait_result(7, b);
    while (model.open_work() > 0) step();
    run(20);
    send(make_table(7, next_tag(), 7000, 5));
    send(make_enable(7, next_tag(), 1'b1));
    send(make_order(7, next_tag(), 1'b1, 24'd7055, 16'd40));
    send(make_order(7, next_tag(), 1'b0, 24'd7060, 16'd30));
    send(make_order(7, next_tag(), 1'b0, 24'd5061, 16'd30));
    wait_acks();

    enable_restart();
    stop_timers();
    restart_presented();
    enable_race();
    restart_repeats();

    // Random configuration mixed with orders
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH + 160));
    for (int i = 0; i < 16; i++) configure(i, default_base(i), random_range(2, 8), random_range(10, 50));
    for (int i = 0; i < 16; i++) send(make_enable(i, next_tag(), 1'b1));
    wait_acks();
    repeat (5000) begin
      if (tx_queue.size() < 1) begin
        int pick;
        int i;
        pick = random_range(0, 999);
        i    = random_range(0, 15);
        if (pick < 650)      send(order_near(i, 6, random_quantity()));
        else if (pick < 700) send(make_order(random_range(0, 70), next_tag(), random_range(0, 1),
                                             model.base[i] + 24'(random_range(-3, 70)), random_range(0, 3)));
        else if (pick < 760) send(make_reference(i, next_tag(), random_range(0, 66)));
        else if (pick < 800) send(make_table(i, next_tag(), default_base(i), random_range(0, 12)));
        else if (pick < 850) send(make_enable(i, next_tag(), chance(70)));
        else if (pick < 870) send(make_range(next_tag(), random_range(MIN_BATCH - 20, MIN_BATCH + 100),
                                             random_range(MIN_BATCH - 20, MIN_BATCH + 240)));
        else if (pick < 890) begin
          int b1;
          b1 = random_range(0, 2000);
          send(make_tiers(next_tag(), b1, b1 + random_range(-100, 3000), b1 + random_range(0, 9000)));
        end else if (pick < 900) send(make_seed(next_tag(), chance(20) ? 0 : random_word()));
        else if (pick < 920) begin
          bit [255:0] p;
          p = order_near(i, 6, random_quantity());
          p[255:252] = random_range(0, 15);
          send(p);
        end
      end
      step();
    end
    drain();
  endtask

  // Instrument 9 is disabled while its next timer runs and the fill port is
  // stopped. A close no longer waits for the allocation of the previous
  // batch, so batch 1 closes at its expiry and the timer stops, and the
  // ENABLE then starts a batch of 400 cycles. A close held until allocation,
  // as the pending-clear design did, would instead restart the open batch.
  // The order sent after ENABLE tells which, and each case has its stamp.
  task automatic enable_restart();
    longint enable_sent;
    longint enable_done;
    longint old_low;
    longint old_high;
    longint accepted;
    int     s;

    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    configure(9, default_base(9), 8, 32);
    wait_acks();
    set_ready(100, 0, 100);
    send(make_enable(9, next_tag(), 1'b1));
    for (int n = 0; n < 48; n++) send(order_near(9, 8, random_quantity()));
    wait_acks();
    wait_result(9, 0);
    s        = model.find_slot(9, 0);
    old_low  = model.slot_expiry[9][s] + MIN_BATCH - LENGTH_SLACK;
    old_high = model.slot_result_seen[9][s] - 1 + MIN_BATCH + LENGTH_SLACK;
    send(make_enable(9, next_tag(), 1'b0));
    wait_acks();
    run(MIN_BATCH + 50);

    // Batch 1 expired by now: its timer started before the result of batch 0
    send(make_range(next_tag(), 400, 400));
    flush();
    enable_sent = cycle;
    send(make_enable(9, next_tag(), 1'b1));
    accepted = model.accepted_orders;
    send(order_near(9, 8, 50));
    wait_acks();
    enable_done = cycle;
    set_ready(100, 100, 100);
    if (model.accepted_orders != accepted + 1)
      model.fail("order after the restarting ENABLE of instrument 9 was not accepted");
    else if (model.last_batch[9] == 1) begin
      wait_result(9, 1);
      if (!model.stamp_within(9, 1, enable_sent + 400 - LENGTH_SLACK, enable_done + 400 + LENGTH_SLACK))
        model.fail($sformatf("instrument 9 batch 1 restarted at %0d to %0d with length 400, stamp %0d",
                             enable_sent - model.epoch, enable_done - model.epoch,
                             model.slot_result_data[9][model.find_slot(9, 1)][6:0]));
      $display("NOTE enable restart: held close of instrument 9 batch 1 restarted");
    end else begin
      wait_result(9, 2);
      if (!model.stamp_within(9, 1, old_low, old_high))
        model.fail($sformatf("instrument 9 batch 1 closed at its old expiry, stamp %0d outside %0d to %0d",
                             model.slot_result_data[9][model.find_slot(9, 1)][6:0], old_low - model.epoch,
                             old_high - model.epoch));
      if (!model.stamp_within(9, 2, enable_sent + 400 - LENGTH_SLACK, enable_done + 400 + LENGTH_SLACK))
        model.fail($sformatf("instrument 9 batch 2 started at %0d to %0d with length 400, stamp %0d",
                             enable_sent - model.epoch, enable_done - model.epoch,
                             model.slot_result_data[9][model.find_slot(9, 2)][6:0]));
      $display("NOTE enable restart: close of instrument 9 batch 1 was not held, no restart seen");
    end
    send(make_enable(9, next_tag(), 1'b0));
    wait_acks();
    while (model.open_work() > 0) step();
  endtask

  // Instruments 20 to 24 close with res_ready low and fill the result queue
  // and the res port register. Instrument 25 then expires, disabled, and its
  // close is presented but held for room (port interface, section 7.1). An
  // ENABLE restarts 25, and res_ready rises from 8 cycles before the ENABLE
  // is offered to 10 cycles after. The order behind the ENABLE shows whether
  // the close issued first, and the stamps must agree. An ENABLE whose
  // acknowledge left before res_ready rose applied while the close was held,
  // so the open batch must run for the new length.
  task automatic restart_presented();
    int fillers [5] = '{20, 21, 22, 23, 24};
    int target;
    int restarted;
    int closed_first;
    int held_rounds;

    target       = 25;
    restarted    = 0;
    closed_first = 0;
    held_rounds  = 0;
    set_ready(100, 100, 100);
    foreach (fillers[n]) configure(fillers[n], default_base(fillers[n]), 8, 32);
    configure(target, default_base(target), 8, 32);
    wait_acks();
    ack_timing = 1;
    for (int lead = -8; lead <= 10; lead++)
      restart_presented_round(fillers, target, lead, restarted, closed_first, held_rounds);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
    if (held_rounds == 0)
      model.fail("restart while presented: no restart was acknowledged while the close was held for room");
    $display("NOTE restart while presented: %0d rounds restarted the open batch, %0d closed it first, %0d restarts acknowledged while held",
             restarted, closed_first, held_rounds);
  endtask

  task automatic restart_presented_round(int fillers [5], int target, int lead,
                                         inout int restarted, inout int closed_first, inout int held_rounds);
    int         batch;
    int         joined;
    bit [255:0] packet;
    bit [31:0]  first_tag;
    bit [31:0]  restart_tag;
    bit [31:0]  order_tag;
    longint     start;
    longint     rise;
    bit         held_at_ack;
    string      outcome;

    batch = model.results_seen[target];
    set_ready(100, 100, 0);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    foreach (fillers[n]) send(make_enable(fillers[n], next_tag(), 1'b1));
    packet    = make_enable(target, next_tag(), 1'b1);
    first_tag = packet[239:208];
    send(packet);
    send(order_at(target, 1'b0, 32, 20));
    foreach (fillers[n]) send(make_enable(fillers[n], next_tag(), 1'b0));
    send(make_enable(target, next_tag(), 1'b0));
    send(make_range(next_tag(), MIN_BATCH + 20, MIN_BATCH + 20));
    wait_acks();
    wait_until(ack_time[first_tag] + MIN_BATCH + LENGTH_SLACK + 8);

    // Restart offered at start + 8, res_ready rising at start + 8 + lead
    start       = cycle;
    rise        = start + 8 + lead;
    packet      = make_enable(target, next_tag(), 1'b1);
    restart_tag = packet[239:208];
    while (cycle < start + 9 || cycle <= rise) begin
      if (cycle == start + 8) begin
        send(packet);
        packet    = order_at(target, 1'b1, 32, 20);
        order_tag = packet[239:208];
        send(packet);
        send(make_enable(target, next_tag(), 1'b0));
      end
      if (cycle >= rise) res_percent = 100;
      step();
    end
    wait_acks();
    held_at_ack = ack_time[restart_tag] <= rise;
    if (held_at_ack) held_rounds++;
    joined      = ack_word[order_tag][47:32];
    wait_result(target, batch);
    if (joined == batch + 1) wait_result(target, batch + 1);
    wait_allocated("restart while presented");
    run(80);

    if (ack_word[order_tag][63:60] != ST_ACCEPTED) begin
      model.fail($sformatf("restart while presented: order after the restart of instrument %0d rejected with %0d",
                           target, ack_word[order_tag][63:60]));
      return;
    end
    if (joined == batch) begin
      restarted++;
      if (!model.stamp_within(target, batch, sent_time[restart_tag] + MIN_BATCH + 20 - LENGTH_SLACK,
                              ack_time[restart_tag] + MIN_BATCH + 20 + LENGTH_SLACK))
        model.fail($sformatf("restart while presented: instrument %0d batch %0d restarted but did not close one length after the restart",
                             target, batch));
      if (model.results_seen[target] != batch + 1)
        model.fail($sformatf("restart while presented: instrument %0d has %0d results, expected %0d",
                             target, model.results_seen[target], batch + 1));
    end else if (joined == batch + 1) begin
      closed_first++;
      if (held_at_ack)
        model.fail($sformatf("restart while presented: instrument %0d batch %0d closed before a restart acknowledged while res_ready was low",
                             target, batch));
      if (!model.stamp_within(target, batch, sent_time[first_tag] + MIN_BATCH - LENGTH_SLACK,
                              ack_time[first_tag] + MIN_BATCH + LENGTH_SLACK))
        model.fail($sformatf("restart while presented: instrument %0d batch %0d closed first but not at its old expiry",
                             target, batch));
      if (!model.stamp_within(target, batch + 1, sent_time[restart_tag] + MIN_BATCH + 20 - LENGTH_SLACK,
                              ack_time[restart_tag] + MIN_BATCH + 20 + LENGTH_SLACK))
        model.fail($sformatf("restart while presented: instrument %0d batch %0d did not close one length after its ENABLE",
                             target, batch + 1));
    end else
      model.fail($sformatf("restart while presented: order joined batch %0d of instrument %0d, expected %0d or %0d",
                           joined, target, batch, batch + 1));
    if (joined == batch) outcome = "open batch restarted";
    else                 outcome = "close issued first";
    $display("NOTE restart while presented: res_ready lead %0d, restart acknowledged %0d cycles after the ENABLE was offered, %s",
             lead, ack_time[restart_tag] - (start + 8), outcome);
  endtask

  // ENABLE against a close that waits for a result credit, in every cycle
  // of the handshake. Instruments 20 to 24 close with res_ready low, and the
  // close of 25 behind them is presented and held. res_ready rises so that
  // the first result is taken in R, and the close then issues in T = R + 2
  // (port interface, section 10). The ENABLE is taken in A = T + d for d
  // from -7 to 2 and applies in S = A + 3, or in A + 4 when the close issues
  // in A + 1 to A + 3. With enable 1 on the disabled 25, a close before S
  // publishes the old expiry and the next batch expires in S + L, and
  // otherwise no close issues and the open batch, which the order behind the
  // ENABLE joins, expires in S + L. With enable 0 on the enabled 25, a close
  // before S reloads the timer, so one more batch expires in T + L, and
  // otherwise the close is the last.
  localparam int RACE_LENGTH = MIN_BATCH + 20;

  task automatic enable_race();
    int fillers [5] = '{20, 21, 22, 23, 24};
    int outcomes [2][2];
    set_ready(100, 100, 100);
    foreach (fillers[n]) configure(fillers[n], default_base(fillers[n]), 8, 32);
    configure(25, default_base(25), 8, 32);
    wait_acks();
    ack_timing = 1;
    outcomes   = '{'{0, 0}, '{0, 0}};
    for (int enable = 0; enable <= 1; enable++)
      for (int d = -7; d <= 2; d++)
        enable_race_round(fillers, 25, enable, d, outcomes[enable]);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
    foreach (outcomes[e])
      if (outcomes[e][0] == 0 || outcomes[e][1] == 0)
        model.fail($sformatf("enable race: enable %0d reached %0d rounds with S before T and %0d after", e,
                             outcomes[e][0], outcomes[e][1]));
  endtask

  task automatic enable_race_round(int fillers [5], int target, int enable, int d, inout int outcomes [2]);
    int         batch;
    int         joined;
    int         expected;
    bit [255:0] packet;
    bit [31:0]  first_tag;
    bit [31:0]  race_tag;
    bit [31:0]  order_tag;
    longint     rise;
    longint     taken;
    longint     issue;
    longint     applied;
    longint     expiry;
    longint     next_expiry;
    bit         early;
    string      outcome;

    batch = model.results_seen[target];
    set_ready(100, 100, 0);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    foreach (fillers[n]) send(make_enable(fillers[n], next_tag(), 1'b1));
    packet    = make_enable(target, next_tag(), 1'b1);
    first_tag = packet[239:208];
    send(packet);
    send(order_at(target, 1'b0, 32, 20));
    foreach (fillers[n]) send(make_enable(fillers[n], next_tag(), 1'b0));
    if (enable) send(make_enable(target, next_tag(), 1'b0));
    send(make_range(next_tag(), RACE_LENGTH, RACE_LENGTH));
    wait_acks();
    wait_until(ack_time[first_tag] + MIN_BATCH + LENGTH_SLACK + 8);

    // The port interface names a transfer by the cycle in which valid and
    // ready are high, one less than the edge that sent_time records. So
    // res_ready set in rise takes a result in R = rise + 1, the close issues
    // in T = rise + 3, and the ENABLE is taken in A = T + d at edge A + 1.
    rise  = cycle + 10;
    issue = rise + 3;
    taken = issue + d + 1;
    packet   = make_enable(target, next_tag(), enable[0]);
    race_tag = packet[239:208];
    while (cycle <= rise || cycle <= taken - 2) begin
      if (cycle == taken - 2) begin
        send(packet);
        if (enable) begin
          packet    = order_at(target, 1'b1, 32, 20);
          order_tag = packet[239:208];
          send(packet);
          send(make_enable(target, next_tag(), 1'b0));
        end
      end
      if (cycle >= rise) res_percent = 100;
      step();
    end
    wait_acks();
    wait_result(target, batch);
    run(RACE_LENGTH + 100);
    wait_allocated("enable race");
    run(40);

    // Cycles from the ports
    if (!sent_time.exists(race_tag) || sent_time[race_tag] != taken) begin
      model.fail($sformatf("enable race: ENABLE taken at %0d, planned %0d",
                           sent_time.exists(race_tag) ? sent_time[race_tag] - model.epoch : -1, taken - model.epoch));
      return;
    end
    early   = taken - 1 + 3 < issue;
    applied = (issue >= taken && issue <= taken + 2) ? taken + 3 : taken + 2;
    outcomes[early ? 0 : 1]++;

    // Outcome against the port interface, section 10
    if (enable && early) begin
      outcome  = "close withdrawn";
      expected = batch;
      expiry   = stamp_expiry(target, batch, result_cycle(target, batch) - 1);
      if (expiry != applied + RACE_LENGTH)
        model.fail($sformatf("enable race: enable 1, d %0d: batch %0d expired at %0d, expected S + L = %0d",
                             d, batch, expiry - model.epoch, applied + RACE_LENGTH - model.epoch));
      if (model.results_seen[target] != batch + 1)
        model.fail($sformatf("enable race: enable 1, d %0d: %0d results, expected 1", d,
                             model.results_seen[target] - batch));
    end else if (enable) begin
      outcome  = "close issued first";
      expected = batch + 1;
      next_expiry = stamp_expiry(target, batch + 1, result_cycle(target, batch + 1) - 1);
      if (result_cycle(target, batch) - ISSUE_TO_PORT != issue)
        model.fail($sformatf("enable race: enable 1, d %0d: close issued at %0d, expected T = %0d", d,
                             result_cycle(target, batch) - ISSUE_TO_PORT - model.epoch, issue - model.epoch));
      if (next_expiry != applied + RACE_LENGTH)
        model.fail($sformatf("enable race: enable 1, d %0d: batch %0d expired at %0d, expected S + L = %0d",
                             d, batch + 1, next_expiry - model.epoch, applied + RACE_LENGTH - model.epoch));
      if (model.results_seen[target] != batch + 2)
        model.fail($sformatf("enable race: enable 1, d %0d: %0d results, expected 2", d,
                             model.results_seen[target] - batch));
    end else begin
      expected = -1;
      if (result_cycle(target, batch) - ISSUE_TO_PORT != issue)
        model.fail($sformatf("enable race: enable 0, d %0d: close issued at %0d, expected T = %0d", d,
                             result_cycle(target, batch) - ISSUE_TO_PORT - model.epoch, issue - model.epoch));
      if (early) begin
        outcome = "last close";
        if (model.results_seen[target] != batch + 1)
          model.fail($sformatf("enable race: enable 0, d %0d: %0d results, expected 1", d,
                               model.results_seen[target] - batch));
      end else begin
        outcome = "one more batch";
        next_expiry = stamp_expiry(target, batch + 1, result_cycle(target, batch + 1) - 1);
        if (model.results_seen[target] != batch + 2)
          model.fail($sformatf("enable race: enable 0, d %0d: %0d results, expected 2", d,
                               model.results_seen[target] - batch));
        else if (next_expiry != issue + RACE_LENGTH)
          model.fail($sformatf("enable race: enable 0, d %0d: batch %0d expired at %0d, expected T + L = %0d",
                               d, batch + 1, next_expiry - model.epoch, issue + RACE_LENGTH - model.epoch));
      end
    end
    if (enable) begin
      joined = ack_word[order_tag][47:32];
      if (ack_word[order_tag][63:60] != ST_ACCEPTED || joined != expected)
        model.fail($sformatf("enable race: enable 1, d %0d: order behind the ENABLE got status %0d batch %0d, expected batch %0d",
                             d, ack_word[order_tag][63:60], joined, expected));
    end
    $display("NOTE enable race: enable %0d, A - T = %0d, S - T = %0d, %s, %0d results", enable, d,
             applied - issue, outcome, model.results_seen[target] - batch);
  endtask

  // The close of instrument 26 waits at the head of the close queue for a
  // result credit, behind the results of 20 to 24 held by res_ready low.
  // Instrument 27 expires behind it,
  // disabled, and is restarted 20 times, expiring again after each restart,
  // so stale entries fill the 16-entry queue. Instruments 28 to 30 expire
  // among the restarts. Once fill_ready rises, every close must be published
  // once, 27 at the expiry after its last restart, and a later close of 31
  // with nothing waiting must meet the 21-cycle bound.
  task automatic restart_repeats();
    int         held;
    int         repeated;
    int         others [3] = '{28, 29, 30};
    int         fresh;
    int         held_batch;
    int         repeated_batch;
    int         other_batches [3];
    int         fresh_batch;
    bit [255:0] packet;
    bit [31:0]  restart_tag;
    bit [31:0]  other_tags [3];
    bit [31:0]  fresh_tag;
    longint     seen;
    longint     expiry;

    held     = 26;
    repeated = 27;
    fresh    = 31;
    set_ready(100, 100, 100);
    for (int n = 0; n < CREDIT_FILLERS; n++) configure(20 + n, default_base(20 + n), 8, 32);
    configure(held, default_base(held), 8, 32);
    configure(repeated, default_base(repeated), 8, 32);
    foreach (others[j]) configure(others[j], default_base(others[j]), 8, 32);
    configure(fresh, default_base(fresh), 8, 32);
    wait_acks();
    ack_timing     = 1;
    held_batch     = model.results_seen[held];
    repeated_batch = model.results_seen[repeated];
    fresh_batch    = model.results_seen[fresh];
    foreach (others[j]) other_batches[j] = model.results_seen[others[j]];

    // Held close of 26, behind five results
    set_ready(100, 100, 0);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    for (int n = 0; n < CREDIT_FILLERS; n++) send(make_enable(20 + n, next_tag(), 1'b1));
    packet = make_enable(held, next_tag(), 1'b1);
    send(packet);
    for (int n = 0; n < 16; n++) send(order_at(held, n % 2, 32, 10));
    for (int n = 0; n < CREDIT_FILLERS; n++) send(make_enable(20 + n, next_tag(), 1'b0));
    send(make_enable(held, next_tag(), 1'b0));
    wait_acks();
    wait_until(ack_time[packet[239:208]] + MIN_BATCH + LENGTH_SLACK + 2);

    // 27 expires behind it and is restarted again and again
    packet      = make_enable(repeated, next_tag(), 1'b1);
    restart_tag = packet[239:208];
    send(packet);
    send(make_enable(repeated, next_tag(), 1'b0));
    wait_acks();
    for (int r = 0; r < 20; r++) begin
      wait_until(ack_time[restart_tag] + MIN_BATCH + LENGTH_SLACK + 2);
      packet      = make_enable(repeated, next_tag(), 1'b1);
      restart_tag = packet[239:208];
      send(packet);
      send(make_enable(repeated, next_tag(), 1'b0));
      if (r % 6 == 2) begin
        packet              = make_enable(others[r / 6], next_tag(), 1'b1);
        other_tags[r / 6]   = packet[239:208];
        send(packet);
        send(make_enable(others[r / 6], next_tag(), 1'b0));
      end
      wait_acks();
    end
    wait_until(ack_time[restart_tag] + MIN_BATCH + LENGTH_SLACK + 2);

    // Release and publish
    set_ready(100, 100, 100);
    wait_result(held, held_batch);
    wait_result(repeated, repeated_batch);
    foreach (others[j]) wait_result(others[j], other_batches[j]);
    wait_allocated("repeated restarts");
    run(80);
    if (!model.stamp_within(repeated, repeated_batch, sent_time[restart_tag] + MIN_BATCH - LENGTH_SLACK,
                            ack_time[restart_tag] + MIN_BATCH + LENGTH_SLACK))
      model.fail($sformatf("repeated restarts: instrument %0d batch %0d did not close at the expiry after its last restart",
                           repeated, repeated_batch));
    if (model.results_seen[repeated] != repeated_batch + 1)
      model.fail($sformatf("repeated restarts: instrument %0d has %0d results, expected %0d",
                           repeated, model.results_seen[repeated], repeated_batch + 1));
    if (model.results_seen[held] != held_batch + 1)
      model.fail($sformatf("repeated restarts: instrument %0d has %0d results, expected %0d",
                           held, model.results_seen[held], held_batch + 1));
    foreach (others[j]) begin
      if (!model.stamp_within(others[j], other_batches[j], sent_time[other_tags[j]] + MIN_BATCH - LENGTH_SLACK,
                              ack_time[other_tags[j]] + MIN_BATCH + LENGTH_SLACK))
        model.fail($sformatf("repeated restarts: instrument %0d batch %0d stamp outside its expiry window",
                             others[j], other_batches[j]));
      if (model.results_seen[others[j]] != other_batches[j] + 1)
        model.fail($sformatf("repeated restarts: instrument %0d has %0d results, expected %0d",
                             others[j], model.results_seen[others[j]], other_batches[j] + 1));
    end

    // A close with nothing waiting after the backlog
    packet    = make_enable(fresh, next_tag(), 1'b1);
    fresh_tag = packet[239:208];
    send(packet);
    send(make_enable(fresh, next_tag(), 1'b0));
    wait_acks();
    wait_result(fresh, fresh_batch);
    seen   = result_cycle(fresh, fresh_batch);
    expiry = stamp_expiry(fresh, fresh_batch, seen - 1);
    if (expiry < sent_time[fresh_tag] + MIN_BATCH - LENGTH_SLACK || seen - expiry > LATENCY_BOUND)
      model.fail($sformatf("repeated restarts: instrument %0d expired at %0d, result after %0d cycles",
                           fresh, expiry - model.epoch, seen - expiry));
    $display("NOTE repeated restarts: 20 restarts behind a held close, later close result after %0d cycles",
             seen - expiry);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
    wait_allocated("repeated restarts");
  endtask

  // ==========================================================================
  // Back-pressure on the west and east streams
  // ==========================================================================

  task automatic traffic(int cycles, int instruments, int percent);
    repeat (cycles) begin
      if (tx_queue.size() < 2 && chance(percent))
        send(order_near(random_range(0, instruments - 1), 8, random_quantity()));
      step();
    end
  endtask

  task automatic test_backpressure();
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH + 80));
    for (int i = 0; i < INSTRUMENTS; i++) configure(i, default_base(i), 8, random_range(10, 50));
    wait_acks();
    for (int i = 0; i < 16; i++) send(make_enable(i, next_tag(), 1'b1));

    // Random ready patterns with bursts
    set_ready(70, 50, 60);
    hold_percent = 2;
    hold_max     = 40;
    traffic(3000, 16, 90);
    hold_percent = 0;

    // Fill and result ports stopped across several closes
    set_ready(100, 0, 0);
    traffic(1500, 16, 90);
    set_ready(100, 100, 100);
    traffic(500, 16, 90);

    // Fill port stopped with results flowing and every instrument closing
    for (int i = 16; i < INSTRUMENTS; i++) send(make_enable(i, next_tag(), 1'b1));
    set_ready(100, 0, 100);
    traffic(1500, 64, 90);
    set_ready(100, 100, 100);
    traffic(400, 64, 90);

    // Acknowledge port stopped
    set_ready(0, 100, 100);
    traffic(400, 64, 100);
    set_ready(30, 30, 30);
    traffic(1500, 64, 90);
    ack_stopped_closes();
    held_close_case(1'b1);
    expired_set_drain();
    drain();
  endtask

  // ==========================================================================
  // Expired set drained by index
  // ==========================================================================

  // Instruments 63 down to 39 start three cycles apart at the shortest
  // length, highest index first, while res_ready is low. Five closes issue
  // on the result credits, the sixth waits at the head and sixteen fill the
  // queue behind it, so 41 to 39 wait in the expired set. Once res_ready
  // rises they enter lowest index first, each passing those of the set that
  // expired before it, and the model judges every pass against the rule of
  // the port interface, section 10. The hold ends a few cycles after the
  // last expiry, so every result comes within 128 cycles of its expiry and
  // every stamp resolves.
  localparam int DRAIN_FIRST = 39;
  localparam int DRAIN_HOLD  = 3 * (INSTRUMENTS - DRAIN_FIRST) + 6;

  task automatic expired_set_drain();
    int     batches [INSTRUMENTS];
    longint passes;
    longint first;
    quiesce();
    run(model.length_ceiling + 40);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    wait_acks();
    model.judge_closes();
    passes = model.passes_judged;
    foreach (batches[i]) batches[i] = model.results_seen[i];

    // Each close is the last of its instrument
    set_ready(100, 100, 0);
    first = cycle;
    for (int i = INSTRUMENTS - 1; i >= DRAIN_FIRST; i--) send(make_enable(i, next_tag(), 1'b1));
    wait_acks();
    for (int i = INSTRUMENTS - 1; i >= DRAIN_FIRST; i--) send(make_enable(i, next_tag(), 1'b0));
    wait_acks();
    wait_until(first + MIN_BATCH + DRAIN_HOLD);
    set_ready(100, 100, 100);
    for (int i = INSTRUMENTS - 1; i >= DRAIN_FIRST; i--) wait_result(i, batches[i]);
    run(40);
    model.judge_closes();
    $display("NOTE expired set: %0d closes passed one that expired earlier", model.passes_judged - passes);
    if (model.passes_judged == passes)
      model.fail("expired set: no close passed one that expired earlier");
  endtask

  // ==========================================================================
  // Closes while the acknowledge port is stopped
  // ==========================================================================

  // With ack_ready low the acknowledge FIFO and the ack port register fill
  // with three acknowledges, and the order of instrument 46 behind them
  // waits at P2 for room rather than for its bank. Instruments 40 to 45
  // expire in one cycle, because each RANGE and ENABLE pair takes six
  // sequencer cycles and the lengths fall by six, so their third and later
  // closes are late. A close is held only for room behind the uncross (port
  // interface, section 7.1), so every result must reach
  // the port while ack_ready is still low, each within 21 cycles of its
  // expiry plus 4 for every close of the burst published before it.
  localparam int CLOSE_SPACING = 4;

  task automatic ack_stopped_closes();
    int         members [6] = '{40, 41, 42, 43, 44, 45};
    int         batches [6];
    int         stream;
    int         rank [6];
    bit [255:0] packet;
    bit [31:0]  first_tag;
    bit [31:0]  order_tags [$];
    longint     expiry [6];
    longint     seen [6];
    longint     burst;
    longint     port_open;
    int         late;
    int         waited;
    string      note;

    stream = 46;
    stop_timers();
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    ack_timing      = 1;
    foreach (members[n]) batches[n] = model.results_seen[members[n]];

    send(make_range(next_tag(), 600, 600));
    send(make_enable(stream, next_tag(), 1'b1));
    foreach (members[n]) begin
      send(make_range(next_tag(), 400 - 6 * n, 400 - 6 * n));
      packet = make_enable(members[n], next_tag(), 1'b1);
      if (n == 0) first_tag = packet[239:208];
      send(packet);
    end
    foreach (members[n]) send(make_enable(members[n], next_tag(), 1'b0));
    wait_acks();

    // Orders behind a full acknowledge FIFO from 40 cycles before the burst
    burst   = ack_time[first_tag] + 400;
    port_open = burst + 150;
    wait_until(burst - 40);
    ack_percent = 0;
    for (int n = 0; n < 12; n++) begin
      packet = order_near(stream, 8, random_range(1, 500));
      order_tags.push_back(packet[239:208]);
      send(packet);
    end
    wait_until(port_open);
    foreach (members[n]) seen[n] = result_cycle(members[n], batches[n]);
    ack_percent = 100;
    send(make_enable(stream, next_tag(), 1'b0));
    wait_acks();
    wait_result(stream, model.results_seen[stream]);
    wait_allocated("acknowledge port stopped");
    run(40);

    // The stopped port held an order at P2 through the burst
    waited = 0;
    foreach (order_tags[k])
      if (sent_time.exists(order_tags[k]) && sent_time[order_tags[k]] < burst - LENGTH_SLACK &&
          ack_time[order_tags[k]] > port_open)
        waited++;
    if (waited < 4)
      model.fail($sformatf("acknowledge port stopped: only %0d orders sent before the burst waited for the port", waited));

    // Results while ack_ready was low, in publication order
    foreach (members[n]) begin
      if (seen[n] < 0) begin
        model.fail($sformatf("acknowledge port stopped: no result of instrument %0d batch %0d while ack_ready was low",
                             members[n], batches[n]));
        seen[n] = result_cycle(members[n], batches[n]);
      end
      expiry[n] = stamp_expiry(members[n], batches[n], seen[n] - 1);
      rank[n]   = 0;
    end
    foreach (members[n])
      foreach (members[m])
        if (seen[m] < seen[n]) rank[n]++;
    late = 0;
    foreach (members[n]) begin
      longint previous_issue;
      previous_issue = -1;
      foreach (members[m])
        if (rank[m] == rank[n] - 1) previous_issue = seen[m] - ISSUE_TO_PORT;
      note = "";
      if (previous_issue >= 0 && expiry[n] < previous_issue) begin
        late++;
        note = ", late";
      end
      $display("NOTE acknowledge port stopped: instrument %0d expired at %0d, result %0d of the burst after %0d cycles%s",
               members[n], expiry[n] - model.epoch, rank[n] + 1, seen[n] - expiry[n], note);
      if (seen[n] - expiry[n] > LATENCY_BOUND + CLOSE_SPACING * rank[n])
        model.fail($sformatf("acknowledge port stopped: instrument %0d result %0d cycles after its expiry, limit %0d",
                             members[n], seen[n] - expiry[n], LATENCY_BOUND + CLOSE_SPACING * rank[n]));
    end
    if (late < 3)
      model.fail($sformatf("acknowledge port stopped: %0d late closes in the burst, the case needs 3", late));
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
  endtask

  // ==========================================================================
  // Close while the previous batch waits for allocation
  // ==========================================================================

  // Instrument 47 closes a batch of 20 orders with fill_ready low, and its
  // next batch expires one shortest length after that close is issued, with
  // no other close waiting. The close does not wait for the previous batch
  // (port interface, section 10), so its result must come within 21 cycles
  // while fill_ready is still low, and orders sent after the expiry join the
  // batch after it. fill_ready rises 60 cycles after the expiry, and the fill
  // records of the three batches must then leave in batch order, which the
  // model checks. Without strict the case prints the outcome but does not
  // judge it.
  localparam int FILL_HOLD = 60;

  task automatic held_close_case(bit strict);
    int         held;
    int         batch;
    bit [255:0] packet;
    bit [31:0]  late_tags [2];
    longint     issue;
    longint     expiry;
    longint     seen;
    longint     allocated;
    int         joined;

    held = 47;
    set_ready(100, 0, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    ack_timing      = 1;
    batch           = model.results_seen[held];
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    send(make_enable(held, next_tag(), 1'b1));
    for (int n = 0; n < 20; n++) send(order_near(held, 8, random_range(1, 3000)));
    wait_acks();
    wait_result(held, batch);
    issue = result_cycle(held, batch) - ISSUE_TO_PORT;

    // Orders after the expiry of the next batch
    wait_until(issue + MIN_BATCH + LENGTH_SLACK + 4);
    foreach (late_tags[k]) begin
      packet       = order_near(held, 8, random_range(1, 3000));
      late_tags[k] = packet[239:208];
      send(packet);
    end
    send(make_enable(held, next_tag(), 1'b0));
    wait_acks();
    wait_until(issue + MIN_BATCH + FILL_HOLD);
    seen = result_cycle(held, batch + 1);
    fill_percent = 100;
    wait_result(held, batch + 1);
    wait_allocated("held close");
    run(40);

    if (seen < 0) seen = result_cycle(held, batch + 1);
    expiry    = stamp_expiry(held, batch + 1, seen - 1);
    allocated = allocated_edge(held, batch);
    joined    = ack_word[late_tags[0]][47:32];
    if (expiry < issue + MIN_BATCH - LENGTH_SLACK || expiry > issue + MIN_BATCH + LENGTH_SLACK)
      model.fail($sformatf("held close: stamp gives expiry %0d, expected %0d", expiry - model.epoch,
                           issue + MIN_BATCH - model.epoch));
    $display("NOTE held close: result %0d cycles after the expiry, %0d after the previous batch was allocated, late orders joined batch %0d",
             seen - expiry, seen - allocated, joined);
    if (strict) begin
      foreach (late_tags[k])
        if (ack_word[late_tags[k]][63:60] != ST_ACCEPTED || ack_word[late_tags[k]][47:32] != batch + 2)
          model.fail($sformatf("held close: order sent after the expiry got status %0d batch %0d, expected batch %0d",
                               ack_word[late_tags[k]][63:60], ack_word[late_tags[k]][47:32], batch + 2));
      if (allocated < 0 || seen >= allocated)
        model.fail($sformatf("held close: result at %0d not before the previous batch was allocated at %0d",
                             seen - model.epoch, allocated - model.epoch));
      if (seen - expiry > LATENCY_BOUND)
        model.fail($sformatf("held close: instrument %0d batch %0d result %0d cycles after its expiry with no other close waiting, bound %0d",
                             held, batch + 1, seen - expiry, LATENCY_BOUND));
    end
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
  endtask

  // ==========================================================================
  // Log ring wrap with live records beside record 0
  // ==========================================================================

  task automatic test_ring_wrap();
    int first [8] = '{1, 2, 3, 5, 31, 33, 62, 63};
    send(make_range(next_tag(), 800, 800));
    for (int i = 0; i < 8; i++) configure(i, default_base(i), 10, 32);
    wait_acks();
    for (int i = 0; i < 8; i++) send(make_enable(i, next_tag(), 1'b1));
    for (int i = 0; i < 8; i++)
      for (int n = 0; n < first[i]; n++) send(order_near(i, 10, random_quantity()));
    send(make_range(next_tag(), 2000, 2000));
    wait_acks();
    for (int i = 0; i < 8; i++) wait_result(i, 0);
    while (model.open_work() > 0) step();

    // 64 records fill the ring across its end, and one more is refused
    for (int n = 0; n < 65; n++)
      for (int i = 0; i < 8; i++) send(order_near(i, 10, random_quantity()));
    wait_acks();
    drain();
    $display("NOTE ring wrap: %0d RING_FULL rejects", model.ring_full_seen);
  endtask

  // ==========================================================================
  // Resets in mid-traffic and from random states
  // ==========================================================================

  task automatic test_resets();
    int lengths [4] = '{16, 16, 23, 16};
    for (int i = 8; i < INSTRUMENTS; i++) send(make_table(i, next_tag(), default_base(i), 8));
    for (int round = 0; round < 4; round++) begin
      send(make_range(next_tag(), MIN_BATCH, MIN_BATCH + 40));
      for (int i = 0; i < 8; i++) configure(i, default_base(i), 8, random_range(10, 50));
      for (int i = 0; i < 8; i++) send(make_enable(i, next_tag(), 1'b1));
      set_ready(80, 70, 70);
      hold_percent = 1;
      hold_max     = 20;
      traffic(random_range(700, 1500), 8, 90);
      hold_percent = 0;

      // Reset in mid-traffic, with a packet offered through it
      tx_queue.delete();
      send(make_order(round, next_tag(), 1'b0, model.base[round] + 24'd32, 16'd10));
      send(make_table(round, next_tag(), default_base(round), 31));
      send(make_enable(round, next_tag(), 1'b1));
      rst_drive = 0;
      run(lengths[round]);
      rst_drive = 1;
      set_ready(100, 100, 100);
      wait_sweep();
      wait_acks();

      // Tables written before the reset count as unwritten
      for (int i = 0; i < INSTRUMENTS; i++) begin
        send(make_order(i, next_tag(), 1'b1, model.base[i] + 24'd32, 16'd10));
        send(make_enable(i, next_tag(), 1'b1));
      end
      wait_acks();
    end

    // One last round of traffic, then a clean end
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH + 40));
    for (int i = 0; i < 8; i++) configure(i, default_base(i), 8, random_range(10, 50));
    for (int i = 0; i < 8; i++) send(make_enable(i, next_tag(), 1'b1));
    traffic(1000, 8, 90);
    drain();
  endtask

  // ==========================================================================
  // Closes four cycles apart
  // ==========================================================================

  // Each RANGE and ENABLE pair takes six sequencer cycles, so lengths that
  // fall by two from one member to the next put the expiries exactly four
  // cycles apart.
  task automatic send_chain(int members [9], int count, int first_length, output bit [31:0] tags [9]);
    bit [255:0] packet;
    for (int n = 0; n < count; n++) begin
      send(make_range(next_tag(), first_length - 2 * n, first_length - 2 * n));
      packet  = make_enable(members[n], next_tag(), 1'b1);
      tags[n] = packet[239:208];
      send(packet);
    end
  endtask

  // Eight instruments close four cycles apart, and each leaves sells in one
  // or in all four words of ladder bank 12 (bank = tick + instrument, modulo
  // 16). A ninth close expires four cycles after the eighth issued: of
  // instrument 56 behind the train of 48 to 55, or a repeat of 48 one
  // shortest length after its first close, behind a second train of 24 to
  // 31 that ends four cycles before it. The repeat finds the stale flags of
  // its first close in every bank. Every condition of the latency bound holds
  // for the ninth close (port interface, section 9), so its result must come
  // within 21 cycles. The case was written for the pending-clear store,
  // whose eight entries such a train filled.
  localparam int CLEAR_BANK  = 12;
  localparam int CHAIN_FIRST = 400;

  task automatic clear_store_case(int words, bit repeat_close);
    int        first [9];
    int        second [9];
    int        members [9];
    int        batches [9];
    bit [31:0] tags [9];
    longint    expiry [9];
    longint    seen [9];
    int        unallocated;
    int        worst;
    string     kind;

    for (int n = 0; n < 9; n++) first[n] = 48 + n;
    for (int n = 0; n < 9; n++) second[n] = 24 + n;
    if (repeat_close) begin
      for (int n = 0; n < 8; n++) members[n] = second[n];
      members[8] = first[0];
      kind = $sformatf("%0d of 4 words, repeat close of 48", words);
    end else begin
      members = first;
      kind    = $sformatf("%0d of 4 words, ninth instrument 56", words);
    end
    set_ready(100, 100, 100);
    hold_percent    = 0;
    ord_gap_percent = 0;
    ack_timing      = 1;
    foreach (members[n]) batches[n] = model.results_seen[members[n]];
    if (repeat_close) batches[8] = batches[8] + 1;

    // Trains, sells in the bank and a redraw of the shortest length. Each
    // RANGE and ENABLE pair takes six cycles, so the second train starts 48
    // cycles after the first and needs 641 cycles to end its run four cycles
    // before the repeat of 48.
    send_chain(first, repeat_close ? 8 : 9, CHAIN_FIRST, tags);
    if (repeat_close) send_chain(second, 8, CHAIN_FIRST + MIN_BATCH - 32 - 48, tags);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    foreach (members[n])
      if (n < 8 || !repeat_close)
        for (int w = 0; w < words; w++)
          send(order_at(members[n], 1'b1, (CLEAR_BANK - members[n] % 16 + 16) % 16 + 16 * w, 10));
    for (int n = repeat_close ? 1 : 0; n < 9; n++) send(make_enable(first[n], next_tag(), 1'b0));
    if (repeat_close)
      for (int n = 0; n < 8; n++) send(make_enable(second[n], next_tag(), 1'b0));
    wait_acks();
    if (repeat_close) begin
      wait_result(first[0], batches[8] - 1);
      send(make_enable(first[0], next_tag(), 1'b0));
    end
    foreach (members[n]) wait_result(members[n], batches[n]);
    wait_allocated("clear store");
    run(40);
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();

    // Train as planned, each close issued in its expiry cycle
    foreach (members[n]) begin
      seen[n]   = result_cycle(members[n], batches[n]);
      expiry[n] = stamp_expiry(members[n], batches[n], seen[n] - 1);
    end
    for (int n = 0; n < 8; n++)
      if (expiry[n] != expiry[0] + CLOSE_SPACING * n || seen[n] - ISSUE_TO_PORT != expiry[n]) begin
        model.fail($sformatf("clear store (%s): close %0d of the train expired at %0d and issued at %0d, planned %0d",
                             kind, n, expiry[n] - model.epoch, seen[n] - ISSUE_TO_PORT - model.epoch,
                             expiry[0] + CLOSE_SPACING * n - model.epoch));
        return;
      end
    if (expiry[8] != expiry[7] + CLOSE_SPACING) begin
      model.fail($sformatf("clear store (%s): ninth close expired %0d cycles after the eighth issued, planned %0d",
                           kind, expiry[8] - expiry[7], CLOSE_SPACING));
      return;
    end

    // Conditions of the bound for the ninth close
    unallocated = 0;
    for (int n = 0; n < 8; n++)
      if (allocated_edge(members[n], batches[n]) < 0 || allocated_edge(members[n], batches[n]) > expiry[8])
        unallocated++;
    if (unallocated >= ENGINE_ROOM || model.res_ready_low >= expiry[0] - 1) begin
      model.fail($sformatf("clear store (%s): ninth close does not meet the latency conditions, %0d batches unallocated",
                           kind, unallocated));
      return;
    end
    worst = 0;
    for (int n = 0; n < 8; n++)
      if (seen[n] - expiry[n] > worst) worst = int'(seen[n] - expiry[n]);
    $display("NOTE clear store (%s): train results after at most %0d cycles, ninth result %0d cycles after its expiry, %0d batches unallocated",
             kind, worst, seen[8] - expiry[8], unallocated);
    if (seen[8] - expiry[8] > LATENCY_BOUND)
      model.fail($sformatf("clear store (%s): instrument %0d batch %0d result %0d cycles after its expiry at %0d, bound %0d",
                           kind, members[8], batches[8], seen[8] - expiry[8], expiry[8] - model.epoch, LATENCY_BOUND));
  endtask

  task automatic clear_store_cases(int words);
    for (int i = 48; i <= 56; i++) configure(i, default_base(i), 31, 32);
    for (int i = 24; i <= 31; i++) configure(i, default_base(i), 31, 32);
    wait_acks();
    clear_store_case(words, 1'b0);
    clear_store_case(words, 1'b1);
  endtask

  // Seven instruments at the shortest length close four cycles apart in
  // every round, each on time, so no bank is open to an order for 28
  // cycles. In the fifth round an order of instrument 60 is taken in the
  // cycle in which the first close issues, with a RANGE and an ENABLE
  // behind it. The shortest length bounds such a train at seven closes, so
  // the order issues five cycles after the last of them and the two packets
  // within a few cycles of it (specification, section 2.8). The run allows
  // twice the length of the train from the offer. RANGE 28 and 320, which
  // would let the train repeat for good, must be rejected first.
  localparam int TRAIN_LENGTH = 28;
  localparam int STARVE_BOUND = 2 * TRAIN_LENGTH;

  task automatic starved_order();
    int         members [9];
    int         batches [9];
    bit [31:0]  tags [9];
    bit [31:0]  waiting [3];
    bit [255:0] packet;
    int         stream;
    longint     previous;
    longint     offered;
    longint     train;
    int         acknowledged;
    bit         reached;

    stream = 60;
    for (int n = 0; n < 9; n++) members[n] = 48 + n;
    for (int n = 0; n < 7; n++) configure(members[n], default_base(members[n]), 31, 32);
    configure(stream, default_base(stream), 31, 32);
    send(make_range(next_tag(), TRAIN_LENGTH, TRAIN_LENGTH));
    send(make_range(next_tag(), MIN_BATCH - 1, MIN_BATCH - 1));
    wait_acks();
    ack_timing = 1;
    for (int n = 0; n < 7; n++) batches[n] = model.results_seen[members[n]];
    send(make_range(next_tag(), 2000, 2000));
    send(make_enable(stream, next_tag(), 1'b1));
    send_chain(members, 7, CHAIN_FIRST, tags);
    send(make_range(next_tag(), MIN_BATCH, MIN_BATCH));
    for (int n = 0; n < 7; n++) send(order_at(members[n], 1'b1, 20 + n, 10));
    wait_acks();

    // From the second round on, the issues must come four cycles apart and
    // every close must be on time, expired no earlier than the issue before
    // it.
    wait_result(members[6], batches[6] + 3);
    reached = 1;
    train   = -1;
    for (int round = 1; round <= 3; round++) begin
      previous = -1;
      for (int n = 0; n < 7; n++) begin
        longint seen;
        longint expiry;
        longint issue;
        seen   = result_cycle(members[n], batches[n] + round);
        expiry = stamp_expiry(members[n], batches[n] + round, seen - 1);
        issue  = seen - ISSUE_TO_PORT;
        if (n == 0) train = issue;
        if (reached && ((previous >= 0 && issue - previous != CLOSE_SPACING) || expiry != issue)) begin
          model.fail($sformatf("starved order: close of instrument %0d in round %0d expired at %0d and issued at %0d, previous issue %0d",
                               members[n], round, expiry - model.epoch, issue - model.epoch, previous - model.epoch));
          reached = 0;
        end
        previous = issue;
      end
    end

    // Order taken in the first issue cycle of round 5, with a RANGE and an
    // ENABLE behind it
    train += 2 * MIN_BATCH;
    wait_until(train - 2);
    packet     = order_at(stream, 1'b0, 32, 10);
    waiting[0] = packet[239:208];
    send(packet);
    packet     = make_range(next_tag(), 400, 400);
    waiting[1] = packet[239:208];
    send(packet);
    packet     = make_enable(members[0], next_tag(), 1'b0);
    waiting[2] = packet[239:208];
    send(packet);
    step();
    offered = cycle + 1;
    acknowledged = 0;
    while (cycle <= offered + STARVE_BOUND && acknowledged < 3) begin
      step();
      acknowledged = 0;
      foreach (waiting[k]) if (ack_time.exists(waiting[k])) acknowledged++;
    end
    if (!sent_time.exists(waiting[0]) || sent_time[waiting[0]] != train)
      model.fail($sformatf("starved order: order taken at %0d, planned at the first issue %0d of the train",
                           sent_time.exists(waiting[0]) ? sent_time[waiting[0]] - model.epoch : -1, train - model.epoch));
    if (result_cycle(members[0], batches[0] + 5) - ISSUE_TO_PORT != train)
      model.fail($sformatf("starved order: round 5 did not start at %0d", train - model.epoch));
    if (acknowledged == 3) begin
      $display("NOTE starved order: order and packets behind it acknowledged %0d cycles after the offer",
               ack_time[waiting[2]] - offered);
      foreach (waiting[k])
        if (ack_time[waiting[k]] - offered > STARVE_BOUND)
          model.fail($sformatf("starved order: packet %0d behind the offer acknowledged %0d cycles after it, bound %0d",
                               k, ack_time[waiting[k]] - offered, STARVE_BOUND));
      for (int n = 0; n < 7; n++) send(make_enable(members[n], next_tag(), 1'b0));
      send(make_enable(stream, next_tag(), 1'b0));
    end else begin
      model.fail($sformatf("starved order: %0d of the order and the two packets behind it acknowledged within %0d cycles of the offer",
                           acknowledged, STARVE_BOUND));
      while (cycle <= offered + 600 && acknowledged < 3) begin
        step();
        acknowledged = 0;
        foreach (waiting[k]) if (ack_time.exists(waiting[k])) acknowledged++;
      end
      $display("NOTE starved order: %0d of 3 acknowledged 600 cycles after the offer, %0d results of the pattern by then",
               acknowledged, model.results_seen[members[0]] - batches[0]);

      // Only a reset ends the pattern
      tx_queue.delete();
      rst_drive = 0;
      run(16);
      rst_drive = 1;
      wait_sweep();
    end
    ack_timing = 0;
    ack_time.delete();
    sent_time.delete();
    ack_word.delete();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -2;
    stim = new(model, seed, test_name);

    rst_n           = 1'b0;
    rst_drive       = 1'b0;
    ord_valid       = 1'b0;
    ord_data        = '0;
    ack_ready       = 1'b0;
    fill_ready      = 1'b0;
    res_ready       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    ord_taken       = 1'b0;
    ord_gap_percent = 0;
    hold_percent    = 0;
    hold_max        = 1;
    ack_hold        = 0;
    fill_hold       = 0;
    res_hold        = 0;
    last_progress   = 0;
    ack_timing      = 0;
    reset_edges     = 0;
    void_transfers  = 0;
    watchdog_cycles = 150000;
    set_ready(100, 100, 100);

    // Power-up reset at the minimum length
    run(16);
    rst_drive = 1;
    if (test_name == "resets") send(make_seed(next_tag(), 32'h0bad_cafe));
    step();
    wait_sweep();

    case (test_name)
      "workload":     test_workload();
      "close_order":  test_close_order();
      "close_pairs":  test_close_pairs();
      "tied_book":    test_tied_book();
      "rate_mix":     test_rate_mix();
      "config":       test_config();
      "backpressure": test_backpressure();
      "ring_wrap":    test_ring_wrap();
      "resets":       test_resets();
      "burst_rate":   test_burst_rate();
      "stale_queue":  test_stale_queue();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY test=%s cycles=%0d accepted=%0d rejected=%0d results=%0d fills=%0d ring_full=%0d busy=%0d reference_ambiguous=%0d stamp_windows=%0d latency_counted=%0d order_pairs=%0d passes=%0d restarts=%0d stops=%0d void_transfers=%0d",
             test_name, cycle, model.accepted_orders, model.rejected_packets, model.results_checked,
             model.fills_checked, model.ring_full_seen, model.busy_seen, model.reference_ambiguous,
             model.stamp_window_checked, model.latency_counted, model.order_checked, model.passes_judged,
             model.restarts_judged, model.stops_judged, void_transfers);
    if (model.errors > 0) $display("BENCH FAIL %0d mismatches", model.errors);
    else                  $display("BENCH PASS");
    $finish;
  end

endmodule
