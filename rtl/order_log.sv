// ============================================================================
// order_log.sv : order log with append queue and combining register
// ============================================================================

module order_log
  import fba_pkg::*;
#(
  parameter int LOG = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         app_valid,
  input  logic [7:0]   app_addr,
  input  logic [1:0]   app_lane,
  input  logic [63:0]  app_record,
  input  logic         app_fresh,
  output logic         app_credit,

  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic         rd_ready,
  output logic [255:0] rd_data
);

  localparam int DEPTH = APPEND_DEPTH;

  typedef struct packed {
    logic [7:0]  addr;
    logic [1:0]  lane;
    logic [63:0] record;
    logic        fresh;
  } append_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // Write-combining register
  logic                  combine_valid;
  logic                  combine_dirty;
  logic [7:0]            combine_addr;
  logic [3:0][63:0]      combine_word;

  // Append queue, entry 0 is the oldest
  logic [DEPTH-1:0]      queue_valid;
  append_t [DEPTH-1:0]   queue_entry;
  logic                  head_reading;

  // Allocation read
  logic                  read_pending;
  logic [7:0]            read_addr;

  // SRAM port
  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_addr;
  logic [255:0]          sram_rdata;

  // ==========================================================================
  // Head of queue
  // ==========================================================================

  append_t head;
  logic    head_valid;
  logic    head_hit;
  logic    head_step;
  logic    head_merge;
  logic    rd_fire;
  logic    combine_held;
  logic    writeback;
  logic    head_read;
  logic    fill_fresh;
  logic    fill_read;
  logic    head_done;

  assign head       = queue_entry[0];
  assign head_valid = queue_valid[0];
  assign head_hit   = combine_valid & (combine_addr == head.addr);
  assign head_step  = head_valid & ~head_reading;
  assign head_merge = head_step & head_hit;

  // Allocation reads take the SRAM first, so a miss waits for a free cycle.
  // The fill waits for the cycle after its write-back to keep the read
  // request off the enable of the 256-bit register.
  assign rd_fire      = rd_valid & rd_ready;
  assign combine_held = combine_valid & combine_dirty;

  assign writeback  = head_step & ~head_hit & combine_held & ~rd_fire;
  assign head_read  = head_step & ~head_hit & ~combine_held & ~head.fresh & ~rd_fire;
  assign fill_fresh = head_step & ~head_hit & ~combine_held & head.fresh;
  assign fill_read  = head_reading;
  assign head_done  = head_merge | fill_fresh | fill_read;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  logic                app_fire;
  append_t             app_entry;
  logic [DEPTH-1:0]    valid_shift;
  logic [DEPTH-1:0]    free_slot;
  logic [DEPTH-1:0]    queue_valid_next;
  logic [DEPTH-1:0]    entry_load;
  append_t [DEPTH-1:0] entry_next;

  // The sequencer holds one credit for each queue entry and spends one per
  // append, so an append always finds room. Each entry that leaves the
  // queue returns its credit.
  assign app_fire  = app_valid;
  assign app_entry = {app_addr, app_lane, app_record, app_fresh};

  // Entries shift towards the head on a pop, so age equals position
  assign valid_shift      = head_done ? (queue_valid >> 1) : queue_valid;
  assign free_slot        = ~valid_shift & {valid_shift[DEPTH-2:0], 1'b1};
  assign queue_valid_next = app_fire ? (valid_shift | free_slot) : valid_shift;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    append_t shifted;

    if (e < DEPTH - 1) begin : g_shift
      assign shifted = head_done ? queue_entry[e+1] : queue_entry[e];
    end else begin : g_last
      assign shifted = queue_entry[e];
    end

    assign entry_load[e] = head_done | (app_fire & free_slot[e]);
    assign entry_next[e] = (app_fire & free_slot[e]) ? app_entry : shifted;
  end

  // ==========================================================================
  // Combining register input
  // ==========================================================================

  logic [3:0][63:0] combine_next;

  always_comb begin
    if (fill_read) begin
      combine_next = sram_rdata;
    end else if (fill_fresh) begin
      combine_next = '0;
    end else begin
      combine_next = combine_word;
    end
    combine_next[head.lane] = head.record;
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  assign sram_ce = rd_fire | writeback | head_read;
  assign sram_we = writeback;

  always_comb begin
    if (rd_fire) begin
      sram_addr = rd_addr;
    end else if (writeback) begin
      sram_addr = combine_addr;
    end else begin
      sram_addr = head.addr;
    end
  end

  sram_256x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (combine_word),
    .rdata   (sram_rdata)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic                  read_combine;
  logic [DEPTH-1:0]      read_match;
  logic [3:0][DEPTH-1:0] lane_match;
  logic [3:0][63:0]      read_word;

  // Queued appends of the read word are laid over it, newest entry per lane.
  // The selects come from registers only, so they settle while the SRAM is
  // still driving its data, and the data sees two mux levels as before.
  assign read_combine = combine_valid & (combine_addr == read_addr);

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign read_match[e] = queue_valid[e] & (queue_entry[e].addr == read_addr);

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign lane_match[l][e] = read_match[e] & (queue_entry[e].lane == 2'(l));
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_read_lane
    logic [DEPTH-1:0] take;
    logic [63:0]      queued;

    always_comb begin
      take = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (lane_match[l][e]) begin
          take = DEPTH'(1) << e;
        end
      end
    end

    always_comb begin
      queued = '0;
      for (int e = 0; e < DEPTH; e++) begin
        queued = queued | ({64{take[e]}} & queue_entry[e].record);
      end
    end

    always_comb begin
      if (|lane_match[l]) begin
        read_word[l] = queued;
      end else if (read_combine) begin
        read_word[l] = combine_word[l];
      end else begin
        read_word[l] = sram_rdata[64*l +: 64];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      combine_valid <= 1'b0;
      combine_dirty <= 1'b0;
      queue_valid   <= '0;
      head_reading  <= 1'b0;
      read_pending  <= 1'b0;
      app_credit    <= 1'b0;
      rd_ready      <= 1'b0;
    end else begin
      if (head_done) begin
        combine_valid <= 1'b1;
        combine_dirty <= 1'b1;
      end else if (writeback) begin
        combine_dirty <= 1'b0;
      end

      queue_valid  <= queue_valid_next;
      head_reading <= head_read;
      read_pending <= rd_fire;

      app_credit <= head_done;
      rd_ready   <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (head_done) begin
      combine_word <= combine_next;
    end
    if (fill_fresh | fill_read) begin
      combine_addr <= head.addr;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_load[e]) begin
        queue_entry[e] <= entry_next[e];
      end
    end
    if (rd_fire) begin
      read_addr <= rd_addr;
    end
    if (read_pending) begin
      rd_data <= read_word;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [2:0] access;

  assign access = {rd_fire, writeback, head_read};

  a_one_access : assert property (@(posedge clk) disable iff (rst)
    (access & (access - 3'd1)) == 3'd0);

  a_append_room : assert property (@(posedge clk) disable iff (rst)
    !app_valid || !valid_shift[DEPTH-1]);

  a_queue_packed : assert property (@(posedge clk) disable iff (rst)
    (queue_valid & (queue_valid + 1'b1)) == '0);

  a_queue_slot : assert property (@(posedge clk) disable iff (rst)
    !app_fire || (free_slot != '0));

  a_read_ready : assert property (@(posedge clk) disable iff (rst)
    !rd_valid || rd_ready);

  a_clean_fill : assert property (@(posedge clk) disable iff (rst)
    !(fill_fresh || fill_read) || !combine_held);

  a_head_apart : assert property (@(posedge clk) disable iff (rst)
    !(head_reading && combine_valid) || (head.addr != combine_addr));

  a_reading_head : assert property (@(posedge clk) disable iff (rst)
    !head_reading || head_valid);

endmodule
