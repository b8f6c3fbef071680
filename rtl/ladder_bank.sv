// ============================================================================
// ladder_bank.sv : ladder bank with update cache and clears
// ============================================================================

module ladder_bank
  import fba_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        sweep_valid,
  input  logic [7:0]  sweep_addr,

  input  logic        upd_valid,
  input  logic [7:0]  upd_addr,
  input  logic        upd_side,
  input  logic [15:0] upd_quantity,

  input  logic        close_valid,
  input  logic [5:0]  close_instrument,
  output logic        clear_room,

  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int ENTRIES     = 2;
  localparam int CLEARS      = 8;
  localparam int CLEAR_INDEX = $clog2(CLEARS);

  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_READ,
    MISS_WRITE,
    MISS_APPLY
  } miss_state_t;

  // Write-back cache
  logic         [ENTRIES-1:0]       entry_valid;
  logic         [7:0]               entry_addr [ENTRIES];
  ladder_word_t                     entry_word [ENTRIES];
  logic                             entry_recent;

  // Update apply, one cycle after the update is taken
  logic                             apply_hit;
  logic                             apply_entry;
  logic                             apply_side;
  logic         [15:0]              apply_quantity;

  // Update miss
  miss_state_t                      miss_state;
  miss_state_t                      miss_state_next;
  logic         [7:0]               miss_addr;
  logic                             miss_zero;

  // Close read
  logic                             read_active;
  logic                             read_active_next;
  logic         [1:0]               read_group;
  logic         [1:0]               read_group_next;
  logic         [5:0]               read_instrument;
  logic         [3:0]               read_pending;
  logic         [CLEAR_INDEX-1:0]   read_entry;

  // Pending-clear store
  logic         [5:0]               clear_instrument [CLEARS];
  logic         [3:0]               clear_mask       [CLEARS];
  logic         [3:0]               clear_mask_held  [CLEARS];
  logic         [3:0]               clear_mask_next  [CLEARS];
  logic         [CLEAR_INDEX-1:0]   clear_start;

  // Output stage
  logic                             stage_valid;
  logic                             stage_from_sram;
  logic         [ENTRIES-1:0]       stage_take;
  logic         [1:0]               stage_group;
  logic         [CLEAR_INDEX-1:0]   stage_entry;
  ladder_word_t                     stage_cache_word;

  // SRAM port
  logic                             sram_ce;
  logic                             sram_we;
  logic         [7:0]               sram_addr;
  logic         [63:0]              sram_wdata;
  logic         [63:0]              sram_rdata;

  // ==========================================================================
  // Update hit
  // ==========================================================================

  logic               upd_fire;
  logic [ENTRIES-1:0] upd_hit;
  logic               miss_start;
  logic               victim;

  // The sequencer keeps its own copy of the cache tags and of the miss and
  // close timing, so an update or a close arrives only when the bank can
  // take it. The assertions below hold it to that.
  assign upd_fire = upd_valid;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      upd_hit[k] = entry_valid[k] & (entry_addr[k] == upd_addr);
    end
  end

  assign miss_start = upd_fire & ~|upd_hit;

  // Victim is a free entry, else the least recently used one
  assign victim = entry_valid[0] & (~entry_valid[1] | ~entry_recent);

  // ==========================================================================
  // Update adders
  // ==========================================================================

  logic                     apply_miss;
  logic [ENTRIES-1:0]       apply_select;
  logic         [23:0]              sum_quantity [ENTRIES];
  logic         [7:0]               sum_count    [ENTRIES];
  ladder_word_t                     entry_sum    [ENTRIES];

  // A hit adds in the cycle after it is taken, so the add sees only
  // registers and the port bus stays off the carry path
  assign apply_miss = (miss_state == MISS_APPLY);

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      apply_select[k] = (apply_hit | apply_miss) & (apply_entry == 1'(k));
    end
  end

  // One adder per entry keeps the entry select off the carry path
  for (genvar k = 0; k < ENTRIES; k++) begin : g_adder
    ladder_word_t word;
    ladder_word_t sum;

    assign word            = entry_word[k];
    assign sum_quantity[k] = (apply_side ? word.sell_quantity : word.buy_quantity) + 24'(apply_quantity);
    assign sum_count[k]    = (apply_side ? word.sell_count : word.buy_count) + 8'd1;

    always_comb begin
      sum = word;
      if (apply_side) begin
        sum.sell_quantity = sum_quantity[k];
        sum.sell_count    = sum_count[k];
      end else begin
        sum.buy_quantity = sum_quantity[k];
        sum.buy_count    = sum_count[k];
      end
    end

    assign entry_sum[k] = sum;
  end

  // ==========================================================================
  // Pending-clear lookup
  // ==========================================================================

  logic [7:0] read_addr;
  logic       read_cleared;
  logic       miss_cleared;

  assign read_addr = {read_instrument, read_group};

  // A close read uses the mask its entry held before the close set it,
  // because a close merges into an entry that may still hold older clears
  assign read_cleared = read_pending[read_group];

  always_comb begin
    miss_cleared = 1'b0;
    for (int e = 0; e < CLEARS; e++) begin
      if ((clear_instrument[e] == miss_addr[7:2]) && clear_mask[e][miss_addr[1:0]]) begin
        miss_cleared = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Close read
  // ==========================================================================

  logic               close_fire;
  logic [ENTRIES-1:0] read_take;
  logic               read_cached;
  logic               read_sram;

  assign close_fire = close_valid;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      read_take[k] = read_active & entry_valid[k] & (entry_addr[k] == read_addr);
    end
  end

  assign read_cached = |read_take;
  assign read_sram   = read_active & ~read_cached & ~read_cleared;

  assign read_active_next = close_fire | (read_active & (read_group != 2'd3));
  assign read_group_next  = close_fire ? 2'd0 : read_group + 2'd1;

  // ==========================================================================
  // Miss sequence
  // ==========================================================================

  logic               miss_read;
  logic               writeback;
  logic [7:0]         writeback_addr;
  logic [ENTRIES-1:0] fill_entry;
  ladder_word_t       fill_word;

  // Every valid entry is dirty, because each fill is followed by its update
  assign miss_read      = (miss_state == MISS_READ) & ~miss_cleared;
  assign writeback      = (miss_state == MISS_WRITE) & entry_valid[apply_entry];
  assign writeback_addr = entry_addr[apply_entry];
  assign fill_word      = miss_zero ? '0 : ladder_word_t'(sram_rdata);

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fill_entry[k] = (miss_state == MISS_WRITE) & (apply_entry == 1'(k));
    end
  end

  always_comb begin
    case (miss_state)
      MISS_IDLE: begin
        if (miss_start) begin
          miss_state_next = MISS_READ;
        end else begin
          miss_state_next = MISS_IDLE;
        end
      end
      MISS_READ:  miss_state_next = MISS_WRITE;
      MISS_WRITE: miss_state_next = MISS_APPLY;
      default:    miss_state_next = MISS_IDLE;
    endcase
  end

  // ==========================================================================
  // Clear write
  // ==========================================================================

  logic [CLEARS-1:0]      clear_waiting;
  logic [CLEARS-1:0]      clear_free;
  logic [CLEARS-1:0]      clear_match;
  logic [CLEAR_INDEX-1:0] clear_entry;
  logic [1:0]             clear_group;
  logic [CLEAR_INDEX-1:0] free_entry;
  logic [CLEAR_INDEX-1:0] match_entry;
  logic [CLEAR_INDEX-1:0] close_entry;
  logic                   close_merge;
  logic                   clear_fire;
  logic                   clear_free_next;

  always_comb begin
    for (int e = 0; e < CLEARS; e++) begin
      clear_waiting[e] = |clear_mask[e];
      clear_free[e]    = ~clear_waiting[e];
      clear_match[e]   = clear_waiting[e] & (clear_instrument[e] == close_instrument);
    end
  end

  // Free entries are taken, and waiting ones drained, in ring order from the
  // entry after the newest allocation. This drains the oldest clear first
  // without an age matrix. A merge or a cancelled entry only bends the order.
  logic [CLEARS-1:0]      waiting_turned;
  logic [CLEARS-1:0]      free_turned;
  logic [CLEAR_INDEX-1:0] waiting_offset;
  logic [CLEAR_INDEX-1:0] free_offset;

  assign waiting_turned = CLEARS'({clear_waiting, clear_waiting} >> clear_start);
  assign free_turned    = CLEARS'({clear_free, clear_free} >> clear_start);

  always_comb begin
    waiting_offset = '0;
    free_offset    = '0;
    match_entry    = '0;
    for (int e = CLEARS - 1; e >= 0; e--) begin
      if (waiting_turned[e]) begin
        waiting_offset = CLEAR_INDEX'(e);
      end
      if (free_turned[e]) begin
        free_offset = CLEAR_INDEX'(e);
      end
      if (clear_match[e]) begin
        match_entry = CLEAR_INDEX'(e);
      end
    end
  end

  assign clear_entry = clear_start + waiting_offset;
  assign free_entry  = clear_start + free_offset;

  // Close of an instrument with clears still waiting reuses its entry
  assign close_merge = |clear_match;
  assign close_entry = close_merge ? match_entry : free_entry;

  always_comb begin
    clear_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (clear_mask[clear_entry][g]) begin
        clear_group = 2'(g);
      end
    end
  end

  assign clear_fire = ~sweep_valid & ~read_active & ~miss_read & ~writeback & (|clear_waiting);

  // A close read that finds a zero word in the SRAM drops that word's
  // clear, because the zero write would change nothing. Sparse books then
  // free their entries as soon as the reads end.
  logic zero_read;

  assign zero_read = stage_valid & stage_from_sram & (sram_rdata == '0);

  // Clear done, write-back cancels and zero reads
  always_comb begin
    for (int e = 0; e < CLEARS; e++) begin
      clear_mask_held[e] = clear_mask[e];
      if (clear_fire && (clear_entry == CLEAR_INDEX'(e))) begin
        clear_mask_held[e][clear_group] = 1'b0;
      end
      if (writeback && (clear_instrument[e] == writeback_addr[7:2])) begin
        clear_mask_held[e][writeback_addr[1:0]] = 1'b0;
      end
      if (zero_read && (stage_entry == CLEAR_INDEX'(e))) begin
        clear_mask_held[e][stage_group] = 1'b0;
      end
    end
  end

  // Close allocates or merges
  always_comb begin
    for (int e = 0; e < CLEARS; e++) begin
      clear_mask_next[e] = clear_mask_held[e];
    end
    if (close_fire) begin
      clear_mask_next[close_entry] = 4'b1111;
    end
  end

  always_comb begin
    clear_free_next = 1'b0;
    for (int e = 0; e < CLEARS; e++) begin
      if (clear_mask_next[e] == 4'b0000) begin
        clear_free_next = 1'b1;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  assign sram_ce = sweep_valid | read_sram | miss_read | writeback | clear_fire;
  assign sram_we = sweep_valid | writeback | clear_fire;

  always_comb begin
    if (sweep_valid) begin
      sram_addr = sweep_addr;
    end else if (read_active) begin
      sram_addr = read_addr;
    end else if (miss_read) begin
      sram_addr = miss_addr;
    end else if (writeback) begin
      sram_addr = writeback_addr;
    end else begin
      sram_addr = {clear_instrument[clear_entry], clear_group};
    end
  end

  assign sram_wdata = writeback ? entry_word[apply_entry] : '0;

  sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_recent <= 1'b0;
      miss_state   <= MISS_IDLE;
      read_active  <= 1'b0;
      read_group   <= 2'd0;
      stage_valid  <= 1'b0;
      rd_valid     <= 1'b0;
      for (int e = 0; e < CLEARS; e++) begin
        clear_mask[e] <= 4'b0000;
      end
      clear_start  <= '0;
      apply_hit    <= 1'b0;
      clear_room   <= 1'b0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (read_take[k]) begin
          entry_valid[k] <= 1'b0;
        end
        if (fill_entry[k]) begin
          entry_valid[k] <= 1'b1;
        end
      end
      if (upd_fire) begin
        entry_recent <= (|upd_hit) ? upd_hit[1] : victim;
      end
      apply_hit <= upd_fire & (|upd_hit);

      miss_state  <= miss_state_next;
      read_active <= read_active_next;
      read_group  <= read_group_next;
      for (int e = 0; e < CLEARS; e++) begin
        clear_mask[e] <= clear_mask_next[e];
      end

      if (close_fire && !close_merge) begin
        clear_start <= free_entry + CLEAR_INDEX'(1);
      end

      stage_valid <= read_active;
      rd_valid    <= stage_valid;

      clear_room  <= clear_free_next;
    end
  end

  // Cache data
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (fill_entry[k]) begin
        entry_addr[k] <= miss_addr;
        entry_word[k] <= fill_word;
      end
      if (apply_select[k]) begin
        entry_word[k] <= entry_sum[k];
      end
    end
  end

  // Miss and close details
  always_ff @(posedge clk) begin
    if (upd_fire) begin
      apply_entry    <= upd_hit[1] | (~upd_hit[0] & victim);
      apply_side     <= upd_side;
      apply_quantity <= upd_quantity;
    end
    if (miss_start) begin
      miss_addr <= upd_addr;
    end
    if (miss_state == MISS_READ) begin
      miss_zero <= miss_cleared;
    end
    if (close_fire) begin
      read_instrument               <= close_instrument;
      read_pending                  <= clear_mask_held[close_entry];
      read_entry                    <= close_entry;
      clear_instrument[close_entry] <= close_instrument;
    end
  end

  // A taken entry keeps its word for one more cycle, because no fill or
  // update can reach it before the output register has loaded it
  always_comb begin
    stage_cache_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (stage_take[k]) begin
        stage_cache_word = entry_word[k];
      end
    end
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (read_active) begin
      stage_from_sram <= read_sram;
      stage_take      <= read_take;
      stage_group     <= read_group;
      stage_entry     <= read_entry;
    end
    if (stage_valid) begin
      rd_data <= stage_from_sram ? sram_rdata : stage_cache_word;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [4:0]        access;
  logic              entry_same;
  logic [CLEARS-1:0] clear_twin;

  assign access     = {sweep_valid, read_sram, miss_read, writeback, clear_fire};
  assign entry_same = (entry_addr[0] == entry_addr[1]);

  always_comb begin
    for (int e = 0; e < CLEARS; e++) begin
      clear_twin[e] = 1'b0;
      for (int j = 0; j < CLEARS; j++) begin
        if ((j != e) && clear_waiting[e] && clear_waiting[j] && (clear_instrument[e] == clear_instrument[j])) begin
          clear_twin[e] = 1'b1;
        end
      end
    end
  end

  a_one_access : assert property (@(posedge clk) disable iff (rst)
    (access & (access - 5'd1)) == 5'd0);

  // An update finds no miss in progress and no close read. A close finds
  // no miss that still uses the SRAM or fills the cache, no read beyond
  // this cycle and a free pending-clear entry.
  logic update_allowed;
  logic close_allowed;

  assign update_allowed = ~read_active & (miss_state == MISS_IDLE);
  assign close_allowed  = ~(read_active & (read_group != 2'd3)) & ((miss_state == MISS_IDLE) | (miss_state == MISS_APPLY)) &
                          (|clear_free);

  a_update_ready : assert property (@(posedge clk) disable iff (rst)
    !upd_valid || update_allowed);

  a_close_ready : assert property (@(posedge clk) disable iff (rst)
    !close_valid || close_allowed);

  a_close_alone : assert property (@(posedge clk) disable iff (rst)
    !close_valid || !upd_valid);

  a_sweep_alone : assert property (@(posedge clk) disable iff (rst)
    !sweep_valid || (!upd_valid && !close_valid && !read_active && (miss_state == MISS_IDLE)));

  a_clear_room : assert property (@(posedge clk) disable iff (rst)
    !close_fire || (|clear_free));

  a_clear_unique : assert property (@(posedge clk) disable iff (rst)
    clear_twin == '0);

  a_match_single : assert property (@(posedge clk) disable iff (rst)
    (clear_match & (clear_match - 1'b1)) == '0);

  a_clears_still : assert property (@(posedge clk) disable iff (rst)
    !read_active || (!clear_fire && !writeback));

  a_cache_unique : assert property (@(posedge clk) disable iff (rst)
    !(&entry_valid) || !entry_same);

  a_take_held : assert property (@(posedge clk) disable iff (rst)
    !stage_valid || ((stage_take & (apply_select | fill_entry)) == '0));

  a_apply_alone : assert property (@(posedge clk) disable iff (rst)
    !apply_miss || (!read_active && !upd_fire && !apply_hit));

  a_apply_before_read : assert property (@(posedge clk) disable iff (rst)
    !apply_hit || (!read_active && (miss_state == MISS_IDLE)));

endmodule
