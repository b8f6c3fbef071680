// ============================================================================
// ladder_bank.sv : ladder bank with update cache and stale flags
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

  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int ENTRIES = 2;
  localparam int ZEROS   = 2;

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
  logic                             read_stale;

  // Stale flags and zero writes
  logic         [63:0]              stale;
  logic         [5:0]               zero_instrument  [ZEROS];
  logic         [3:0]               zero_mask        [ZEROS];
  logic         [3:0]               zero_mask_held   [ZEROS];
  logic         [3:0]               zero_mask_next   [ZEROS];
  logic                             zero_oldest;

  // Output stage
  logic                             stage_valid;
  logic                             stage_from_sram;
  logic         [ENTRIES-1:0]       stage_take;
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
  // Stale lookups
  // ==========================================================================

  // A miss looks up its flag in t+1 from its own registered address, so
  // the update bus arrives at the tag compare alone. A close looks up its
  // flag as it arrives, before it sets it.
  logic [7:0] read_addr;
  logic       miss_stale;
  logic       close_stale;

  assign read_addr   = {read_instrument, read_group};
  assign miss_stale  = stale[miss_addr[7:2]];
  assign close_stale = stale[close_instrument];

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
  assign read_sram   = read_active & ~read_cached & ~read_stale;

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
  assign miss_read      = (miss_state == MISS_READ) & ~miss_stale;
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
  // Zero writes
  // ==========================================================================

  logic [ZEROS-1:0] zero_live;
  logic [ZEROS-1:0] zero_match_miss;
  logic [ZEROS-1:0] zero_match_close;
  logic [ZEROS-1:0] zero_drained;
  logic             zero_select;
  logic [1:0]       zero_word;
  logic             zero_fire;
  logic             zero_allocate;
  logic             zero_target;
  logic             zero_direct;
  logic [1:0]       direct_word;
  logic [3:0]       miss_word_bit;
  logic [3:0]       allocate_mask;

  always_comb begin
    for (int e = 0; e < ZEROS; e++) begin
      zero_live[e]         = |zero_mask[e];
      zero_match_miss[e]   = zero_live[e] & (zero_instrument[e] == miss_addr[7:2]);
      zero_match_close[e]  = zero_live[e] & (zero_instrument[e] == close_instrument);
    end
  end

  // Oldest live entry first, lowest word first
  assign zero_select = zero_live[zero_oldest] ? zero_oldest : ~zero_oldest;

  always_comb begin
    zero_word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (zero_mask[zero_select][w]) begin
        zero_word = 2'(w);
      end
    end
  end

  assign zero_fire = ~sweep_valid & ~read_active & ~miss_read & ~writeback & (|zero_live);

  // The first miss of a stale instrument zeroes its other three words. The
  // entry is filled in t+1, and with no older entry live t+1 writes the
  // first of them directly, which gives the same SRAM cycles as an entry
  // taken in t.
  assign miss_word_bit = 4'b0001 << miss_addr[1:0];
  assign zero_allocate = (miss_state == MISS_READ) & miss_stale & ~|zero_match_miss;
  assign zero_target   = zero_live[0];
  assign zero_direct   = zero_allocate & ~|zero_live;
  assign direct_word   = (miss_addr[1:0] == 2'd0) ? 2'd1 : 2'd0;
  assign allocate_mask = ~miss_word_bit & ~(zero_direct ? (4'b0001 << direct_word) : 4'b0000);

  // Zero write done and word taken by a miss
  always_comb begin
    for (int e = 0; e < ZEROS; e++) begin
      zero_mask_held[e] = zero_mask[e];
      if (zero_fire && (zero_select == 1'(e))) begin
        zero_mask_held[e][zero_word] = 1'b0;
      end
      if ((miss_state == MISS_READ) && zero_match_miss[e]) begin
        zero_mask_held[e] = zero_mask_held[e] & ~miss_word_bit;
      end
    end
  end

  // An entry that drains makes its instrument's SRAM words valid again. A
  // close that cancels an entry sets the same flag, so the cancel is kept
  // out of this term and the close bus stays off the 64 flag inputs.
  always_comb begin
    for (int e = 0; e < ZEROS; e++) begin
      zero_drained[e] = zero_live[e] & (zero_mask_held[e] == 4'b0000);
    end
  end

  // Allocation and close
  always_comb begin
    for (int e = 0; e < ZEROS; e++) begin
      zero_mask_next[e] = zero_mask_held[e];
      if (zero_allocate && (zero_target == 1'(e))) begin
        zero_mask_next[e] = allocate_mask;
      end
      if (close_fire && zero_match_close[e]) begin
        zero_mask_next[e] = 4'b0000;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  assign sram_ce = sweep_valid | read_sram | miss_read | writeback | zero_fire | zero_direct;
  assign sram_we = sweep_valid | writeback | zero_fire | zero_direct;

  always_comb begin
    if (sweep_valid) begin
      sram_addr = sweep_addr;
    end else if (read_active) begin
      sram_addr = read_addr;
    end else if (miss_read) begin
      sram_addr = miss_addr;
    end else if (writeback) begin
      sram_addr = writeback_addr;
    end else if (zero_direct) begin
      sram_addr = {miss_addr[7:2], direct_word};
    end else begin
      sram_addr = {zero_instrument[zero_select], zero_word};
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
      stale        <= '0;
      for (int e = 0; e < ZEROS; e++) begin
        zero_mask[e] <= 4'b0000;
      end
      zero_oldest  <= 1'b0;
      apply_hit    <= 1'b0;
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
      for (int e = 0; e < ZEROS; e++) begin
        zero_mask[e] <= zero_mask_next[e];
      end

      // A new entry is the oldest unless the other one stays live
      if (zero_allocate) begin
        zero_oldest <= zero_live[~zero_target] & ~zero_drained[~zero_target] ? ~zero_target : zero_target;
      end

      // A close sets its flag over an entry that drains in the same cycle
      for (int e = 0; e < ZEROS; e++) begin
        if (zero_drained[e]) begin
          stale[zero_instrument[e]] <= 1'b0;
        end
      end
      if (close_fire) begin
        stale[close_instrument] <= 1'b1;
      end

      stage_valid <= read_active;
      rd_valid    <= stage_valid;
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
      miss_zero <= miss_stale;
    end
    if (close_fire) begin
      read_instrument <= close_instrument;
      read_stale      <= close_stale;
    end
    if (zero_allocate) begin
      zero_instrument[zero_target] <= miss_addr[7:2];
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
    end
    if (stage_valid) begin
      rd_data <= stage_from_sram ? sram_rdata : stage_cache_word;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [5:0] access;
  logic       entry_same;

  assign access     = {sweep_valid, read_sram, miss_read, writeback, zero_fire, zero_direct};
  assign entry_same = (entry_addr[0] == entry_addr[1]);

  a_one_access : assert property (@(posedge clk) disable iff (rst)
    (access & (access - 6'd1)) == 6'd0);

  // An update finds no miss in progress and no close read. A close finds
  // no miss that still uses the SRAM or fills the cache and no read beyond
  // this cycle.
  logic update_allowed;
  logic close_allowed;

  assign update_allowed = ~read_active & (miss_state == MISS_IDLE);
  assign close_allowed  = ~(read_active & (read_group != 2'd3)) & ((miss_state == MISS_IDLE) | (miss_state == MISS_APPLY));

  a_update_ready : assert property (@(posedge clk) disable iff (rst)
    !upd_valid || update_allowed);

  a_close_ready : assert property (@(posedge clk) disable iff (rst)
    !close_valid || close_allowed);

  a_close_alone : assert property (@(posedge clk) disable iff (rst)
    !close_valid || !upd_valid);

  a_sweep_alone : assert property (@(posedge clk) disable iff (rst)
    !sweep_valid || (!upd_valid && !close_valid && !read_active && (miss_state == MISS_IDLE)));

  // A write-back of a stale word would later read as zero
  a_writeback_valid : assert property (@(posedge clk) disable iff (rst)
    !writeback || !stale[writeback_addr[7:2]]);

  a_zero_room : assert property (@(posedge clk) disable iff (rst)
    !zero_allocate || (!zero_live[zero_target] && !close_fire));

  a_zero_unique : assert property (@(posedge clk) disable iff (rst)
    !(&zero_live) || (zero_instrument[0] != zero_instrument[1]));

  a_zero_stale : assert property (@(posedge clk) disable iff (rst)
    (!zero_live[0] || stale[zero_instrument[0]]) && (!zero_live[1] || stale[zero_instrument[1]]));

  a_zero_still : assert property (@(posedge clk) disable iff (rst)
    !read_active || (!zero_fire && !zero_direct && !writeback));

  a_cache_unique : assert property (@(posedge clk) disable iff (rst)
    !(&entry_valid) || !entry_same);

  a_take_held : assert property (@(posedge clk) disable iff (rst)
    !stage_valid || ((stage_take & (apply_select | fill_entry)) == '0));

  a_apply_alone : assert property (@(posedge clk) disable iff (rst)
    !apply_miss || (!read_active && !upd_fire && !apply_hit));

  a_apply_before_read : assert property (@(posedge clk) disable iff (rst)
    !apply_hit || (!read_active && (miss_state == MISS_IDLE)));

endmodule
