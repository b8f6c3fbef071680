// ============================================================================
// batch_timer.sv : batch timers, close requests and random lengths
// ============================================================================

module batch_timer
  import fba_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] range_min,
  input  logic [11:0] range_max,
  input  logic        seed_load,
  input  logic [31:0] seed,

  input  logic        timer_start,
  input  logic [5:0]  timer_start_instrument,
  input  logic [63:0] instrument_enabled,

  output logic        close_req,
  output logic [5:0]  close_req_instrument,
  output logic [6:0]  close_req_stamp,
  output logic        close_req_late,
  input  logic        close_grant
);

  // A drawn length is added to the time counter four cycles after the start
  // or grant, and the counter runs two cycles ahead, so five cycles come off
  // the expiry time. The batch then closes exactly length cycles after the
  // cycle of its start or grant.
  localparam logic [11:0] LOAD_OFFSET = 12'd5;

  // ==========================================================================
  // Close time counter
  // ==========================================================================

  // time_lead runs two cycles ahead of the close time counter, extended to
  // 12 bits so that it also times the batches. The reset value of 3 makes
  // the close time counter read 0 in the cycle after the first edge that
  // samples rst_n high, given the two reset register stages in the top.
  // time_match runs one cycle ahead of time_lead. A timer matches it three
  // cycles before expiry, which leaves one cycle to register the match, one
  // to load the head and one to register the request, so that the close
  // request rises in the expiry cycle.
  logic [11:0] time_lead;
  logic [11:0] time_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_lead  <= 12'd3;
      time_match <= 12'd4;
    end else begin
      time_lead  <= time_lead + 12'd1;
      time_match <= time_match + 12'd1;
    end
  end

  // ==========================================================================
  // Length generator
  // ==========================================================================

  logic        draw_request;
  logic [5:0]  draw_instrument;
  logic [31:0] lfsr;

  assign draw_request    = timer_start | (close_grant & instrument_enabled[close_req_instrument]);
  assign draw_instrument = timer_start ? timer_start_instrument : close_req_instrument;

  // Galois LFSR, one step per draw
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= DEFAULT_SEED;
    end else if (seed_load) begin
      lfsr <= seed;
    end else if (draw_request) begin
      lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
    end
  end

  // Stage 1: operands
  logic        stage1_valid;
  logic [5:0]  stage1_instrument;
  logic [15:0] stage1_random;
  logic [12:0] stage1_span;
  logic [11:0] stage1_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= draw_request;
    end
  end

  always_ff @(posedge clk) begin
    if (draw_request) begin
      stage1_instrument <= draw_instrument;
      stage1_random     <= lfsr[15:0];
      stage1_span       <= {1'b0, range_max} - {1'b0, range_min} + 13'd1;
      stage1_base       <= range_min - LOAD_OFFSET;
    end
  end

  // Stage 2: partial products
  logic        stage2_valid;
  logic [5:0]  stage2_instrument;
  logic [20:0] stage2_high;
  logic [20:0] stage2_low;
  logic [11:0] stage2_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_instrument <= stage1_instrument;
      stage2_high       <= stage1_random[15:8] * stage1_span;
      stage2_low        <= stage1_random[7:0] * stage1_span;
      stage2_base       <= stage1_base;
    end
  end

  // Stage 3: scaled offset
  logic        stage3_valid;
  logic [5:0]  stage3_instrument;
  logic [11:0] stage3_offset;
  logic [11:0] stage3_base;
  logic [28:0] product;

  assign product = {stage2_high, 8'd0} + {8'd0, stage2_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_instrument <= stage2_instrument;
      stage3_offset     <= 12'(product >> 16);
      stage3_base       <= stage2_base;
    end
  end

  // Stage 4: load value
  logic        load_valid;
  logic [5:0]  load_instrument;
  logic [11:0] load_expiry;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      load_instrument <= stage3_instrument;
      load_expiry     <= time_lead + stage3_base + stage3_offset;
    end
  end

  // ==========================================================================
  // Batch timers
  // ==========================================================================

  // Each timer holds its expiry time, whose low bits are the close stamp.
  // Lengths stay below 4,096 cycles, so a match cannot come early.
  // Expiry flags:
  //   expired  registered match, high for one cycle
  //   waiting  expired in an earlier cycle and not yet queued
  //   queued   in the close queue (or its head) and not restarted since
  logic [63:0]       running;
  logic [63:0]       expired;
  logic [63:0]       waiting;
  logic [63:0]       queued;
  logic [11:0]       expiry [INSTRUMENTS];
  logic [63:0]       start_mask;
  logic [63:0]       grant_mask;
  logic [63:0]       load_mask;
  logic [63:0]       push_mask;

  // The queue sees a grant one cycle late, so that the close issue logic in
  // the ingress does not reach the queue. The head keeps the granted
  // instrument until then, and the ingress issues no close in that cycle.
  // A start reaches only the flag inputs and the request register, never
  // the queue input. An instrument queued in the cycle of its start leaves
  // a stale entry.
  logic       grant_taken;
  logic [5:0] grant_instrument;
  logic [6:0] grant_time;
  logic [3:0] grant_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_taken <= 1'b0;
    end else begin
      grant_taken <= close_grant;
    end
  end

  // grant_time is the close time counter in the cycle of the last issue
  always_ff @(posedge clk) begin
    if (close_grant) begin
      grant_instrument <= close_req_instrument;
      grant_time       <= time_lead[6:0] - 7'd2;
    end
  end

  // Cycles since the last issue, saturating at 15
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_age <= 4'd15;
    end else if (close_grant) begin
      grant_age <= 4'd1;
    end else if (grant_age != 4'd15) begin
      grant_age <= grant_age + 4'd1;
    end
  end

  assign start_mask = timer_start ? (64'd1 << timer_start_instrument) : 64'd0;
  assign grant_mask = grant_taken ? (64'd1 << grant_instrument) : 64'd0;
  assign load_mask  = load_valid ? (64'd1 << load_instrument) : 64'd0;

  for (genvar i = 0; i < INSTRUMENTS; i++) begin : g_timer

    logic match;

    assign match = running[i] & (expiry[i] == time_match);

    // A start cancels an expired timer too, because the open batch then
    // takes the newly drawn length. Its queue entry goes stale.
    always_ff @(posedge clk) begin
      if (rst) begin
        running[i] <= 1'b0;
        expired[i] <= 1'b0;
        waiting[i] <= 1'b0;
        queued[i]  <= 1'b0;
      end else begin
        expired[i] <= match & ~start_mask[i] & ~load_mask[i];
        if (load_mask[i]) begin
          running[i] <= 1'b1;
        end else if (start_mask[i] | match) begin
          running[i] <= 1'b0;
        end
        waiting[i] <= (waiting[i] | expired[i]) & ~push_mask[i] & ~start_mask[i];
        if (start_mask[i] | grant_mask[i]) begin
          queued[i] <= 1'b0;
        end else if (push_mask[i]) begin
          queued[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_mask[i]) begin
        expiry[i] <= load_expiry;
      end
    end

  end

  // ==========================================================================
  // Close queue input
  // ==========================================================================

  // One instrument enters the queue per cycle. Timers that expired in an
  // earlier cycle go ahead of those expiring now, and the lowest index goes
  // first among them. A restarted instrument enters again while its stale
  // entries are still in the ring, because each ring entry has a live flag
  // of its own. Closes therefore leave in expiry order, ties by index,
  // whenever the waiting set holds timers of a single expiry cycle. That is
  // the case for every close that meets the latency conditions, because no
  // earlier close is then waiting. Once the waiting set holds timers of
  // several expiry cycles (the queue is full, or several timers expired in
  // each of a run of cycles), it drains by index alone, and a timer can pass
  // one that expired a few cycles before it.
  logic [63:0] push_pool;
  logic [63:0] push_select;
  logic [5:0]  push_instrument;
  logic        push_any;
  logic        push;

  assign push_pool = (|waiting) ? waiting : expired;
  assign push_any  = |push_pool;

  // Lowest index first, as eight groups of eight with one-hot selects
  logic [7:0]      group_any;
  logic [7:0]      group_first;
  logic [7:0][7:0] member_first;
  logic [7:0][2:0] member_index;
  logic [2:0]      group_index;
  logic [2:0]      member_chosen;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = |push_pool[8*g +: 8];
      member_first[g] = push_pool[8*g +: 8] & ~(push_pool[8*g +: 8] - 8'd1);
      member_index[g] = 3'd0;
      for (int m = 0; m < 8; m++) begin
        if (member_first[g][m]) begin
          member_index[g] = member_index[g] | 3'(m);
        end
      end
    end
    group_first   = group_any & ~(group_any - 8'd1);
    group_index   = 3'd0;
    member_chosen = 3'd0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) begin
        group_index   = group_index | 3'(g);
        member_chosen = member_chosen | member_index[g];
      end
      push_select[8*g +: 8] = group_first[g] ? member_first[g] : 8'd0;
    end
  end

  assign push_instrument = {group_index, member_chosen};

  // ==========================================================================
  // Close queue
  // ==========================================================================

  // The head sits in its own register so that the close request can be
  // registered from it. Behind it, a ring holds the rest in expiry order.
  // Each ring entry has a live flag, which a start of its instrument
  // clears. A free head takes the first live entry, and every stale entry
  // ahead of it leaves the ring in the same cycle, so a stale entry never
  // delays a later close. A head that goes stale is dropped in the cycle
  // after the start, because the start comes too late in its cycle to
  // steer the queue. Timers that find the ring full stay in the waiting
  // set, so the ring needs far fewer entries than there are instruments.
  localparam int QUEUE_DEPTH = 16;

  logic [5:0]             queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [3:0]             queue_write;
  logic [3:0]             queue_read;
  logic [4:0]             queue_count;
  logic                   queue_full;
  logic                   queue_push;
  logic [4:0]             queue_drop;

  logic         head_valid;
  logic [5:0]   head_instrument;
  logic         head_live;
  logic         head_pop;
  logic         head_free;
  logic         head_load;

  assign head_live  = queued[head_instrument];
  assign head_pop   = head_valid & (grant_taken | ~head_live);
  assign head_free  = ~head_valid | head_pop;
  assign queue_full = queue_count == 5'(QUEUE_DEPTH);

  // First live entry, in ring order from the read pointer
  logic [2*QUEUE_DEPTH-1:0] live_twice;
  logic [QUEUE_DEPTH-1:0]   live_order;
  logic [QUEUE_DEPTH-1:0]   first_live;
  logic [QUEUE_DEPTH:0]     occupied;
  logic [3:0]               first_offset;
  logic [3:0]               first_slot;
  logic                     live_found;

  assign live_twice = {queue_live, queue_live} >> queue_read;
  assign occupied   = (17'd1 << queue_count) - 17'd1;
  assign live_order = live_twice[QUEUE_DEPTH-1:0] & occupied[QUEUE_DEPTH-1:0];
  assign first_live = live_order & ~(live_order - 16'd1);
  assign live_found = |live_order;

  always_comb begin
    first_offset = 4'd0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (first_live[j]) begin
        first_offset = first_offset | 4'(j);
      end
    end
  end

  assign first_slot = queue_read + first_offset;

  // A full ring keeps the new expiry in the waiting set unless the head is
  // free, when at least the entry under the read pointer leaves
  assign push       = push_any & (head_free | ~queue_full);
  assign head_load  = head_free & (live_found | push);
  assign queue_drop = ~head_free ? 5'd0 : live_found ? {1'b0, first_offset} + 5'd1 : queue_count;
  assign queue_push = push & ~(head_free & ~live_found);
  assign push_mask  = push ? push_select : 64'd0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= push_instrument;
    end
  end

  // An entry written in the cycle of its instrument's start is stale at once
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_push && (queue_write == 4'(e))) begin
        queue_live[e] <= ~(timer_start && (timer_start_instrument == push_instrument));
      end else if (timer_start && (queue[e] == timer_start_instrument)) begin
        queue_live[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_count <= 5'd0;
      head_valid  <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, queue_push};
      queue_read  <= queue_read + queue_drop[3:0];
      queue_count <= queue_count + {4'd0, queue_push} - queue_drop;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // head_recent marks a head loaded at most 14 cycles after the last issue
  logic         head_recent;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_instrument <= live_found ? queue[first_slot] : push_instrument;
      head_recent     <= grant_age != 4'd15;
    end
  end

  // ==========================================================================
  // Close request
  // ==========================================================================

  // The request drops for two cycles after a grant, which costs nothing
  // because closes issue at least four cycles apart.
  logic       head_request;
  logic [6:0] head_stamp;
  logic [6:0] head_lead;
  logic       head_late;

  assign head_request = head_valid & head_live & ~grant_taken & ~start_mask[head_instrument];

  // A close is late when it expired before the previous close issued, so
  // that close was still waiting in the expiry cycle. A head loads no more
  // than three cycles ahead of its expiry, so a recent head that is on time
  // expired 0 to 17 cycles after the last issue, a lead of 0 or 111 to 127
  // (modulo 128). An older head, or a wait of 111 cycles or more (modulo
  // 128), is taken as on time, which at worst costs an order its turn.
  assign head_stamp = expiry[head_instrument][6:0];
  assign head_lead  = grant_time - head_stamp;
  assign head_late  = head_recent & (head_lead != 7'd0) & (head_lead < 7'd111);

  always_ff @(posedge clk) begin
    if (rst) begin
      close_req            <= 1'b0;
      close_req_instrument <= 6'd0;
      close_req_stamp      <= 7'd0;
      close_req_late       <= 1'b0;
    end else begin
      close_req            <= head_request & ~close_grant;
      close_req_instrument <= head_instrument;
      close_req_stamp      <= head_stamp;
      close_req_late       <= head_late;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One draw slot per cycle
  assert property (@(posedge clk) disable iff (rst) !(timer_start && close_grant));
  assert property (@(posedge clk) disable iff (rst) !(seed_load && draw_request));

  // Grants only for a presented request, at the head
  assert property (@(posedge clk) disable iff (rst) !close_grant || close_req);
  assert property (@(posedge clk) disable iff (rst) !close_grant || (head_valid && (head_instrument == close_req_instrument)));
  assert property (@(posedge clk) disable iff (rst) !(close_grant && grant_taken));
  assert property (@(posedge clk) disable iff (rst) !grant_taken || (head_valid && (head_instrument == grant_instrument)));

  // A start in the cycle that takes a grant of the same instrument wins.
  // The grant there only pops the head and clears queued, and the timer
  // runs on the length that the start draws.
  logic [4:0] start_watch;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_watch <= 5'd0;
    end else begin
      start_watch <= {start_watch[3:0], timer_start & grant_taken & (timer_start_instrument == grant_instrument)};
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !start_watch[3] || (load_valid && (load_instrument == $past(timer_start_instrument, 4))));
  assert property (@(posedge clk) disable iff (rst)
    !start_watch[4] || running[$past(timer_start_instrument, 5)]);

  // Queue bounds
  assert property (@(posedge clk) disable iff (rst) queue_count <= 5'(QUEUE_DEPTH));

  // A live ring entry is its instrument's only live entry, a stale entry
  // never reaches the head, and a head that goes stale leaves before its
  // instrument can enter again
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry_check
    logic [3:0] entry_offset;

    assign entry_offset = 4'(e) - queue_read;

    assert property (@(posedge clk) disable iff (rst)
      !(({1'b0, entry_offset} < queue_count) && queue_live[e])
      || (queued[queue[e]] && !(head_valid && (head_instrument == queue[e]))));
    for (genvar f = e + 1; f < QUEUE_DEPTH; f++) begin : g_pair_check
      logic [3:0] pair_offset;

      assign pair_offset = 4'(f) - queue_read;

      assert property (@(posedge clk) disable iff (rst)
        !(({1'b0, entry_offset} < queue_count) && ({1'b0, pair_offset} < queue_count)
          && queue_live[e] && queue_live[f]) || (queue[e] != queue[f]));
    end
  end
  assert property (@(posedge clk) disable iff (rst) !head_load || !live_found || queued[queue[first_slot]]);
  assert property (@(posedge clk) disable iff (rst) !(push && head_valid && (push_instrument == head_instrument)));

  // Push serial numbers, kept for the grant check only. The ring and head
  // carry the serial of each entry, and every instrument the serial of its
  // newest push. Fewer than 17 pushes follow an entry while it is queued, so
  // eight bits cannot wrap onto an older entry.
  logic [7:0] push_serial;
  logic [7:0] newest_serial [INSTRUMENTS];
  logic [7:0] queue_serial [QUEUE_DEPTH];
  logic [7:0] head_serial;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_serial <= 8'd0;
    end else if (push) begin
      push_serial <= push_serial + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      newest_serial[push_instrument] <= push_serial;
    end
    if (queue_push) begin
      queue_serial[queue_write] <= push_serial;
    end
    if (head_load) begin
      head_serial <= live_found ? queue_serial[first_slot] : push_serial;
    end
  end

  // A granted close is its instrument's newest entry, whose expiry was not
  // cancelled by a start and whose timer has not been reloaded
  assert property (@(posedge clk) disable iff (rst)
    !close_grant || (queued[close_req_instrument] && !running[close_req_instrument]
                     && (head_serial == newest_serial[close_req_instrument])));

  // Expiry flags are exclusive
  assert property (@(posedge clk) disable iff (rst) ((running & (expired | waiting)) == 64'd0) && ((expired & waiting) == 64'd0));
  assert property (@(posedge clk) disable iff (rst) ((queued & (running | expired | waiting)) == 64'd0));

endmodule
