// ============================================================================
// fba_slice.sv : batch auction uncross slice, top level
// ============================================================================

module fba_slice
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ord_valid,
  input  logic [255:0] ord_data,
  output logic         ord_ready,

  output logic         ack_valid,
  output logic [63:0]  ack_data,
  input  logic         ack_ready,

  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_ready,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched in the implementation flow, so scan_in has no
  // load in the RTL.
  input  logic [63:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]  scan_out
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // The close time counter in batch_timer assumes exactly two register
  // stages between rst_n and each unit's rst. Keep the tree depth at two.
  // The second stage is marked keep, because synthesis would otherwise
  // merge the equal registers into one flop that drives every reset of the
  // strip. Each unit then gets its own register, placed near its loads.
  logic                rst_west;
  logic                rst_ingress;
  logic                rst_timer;
  logic                rst_uncross;
  logic                rst_alloc;
  logic                rst_egress;
  logic [BANKS-1:0]    rst_bank;
  logic [LOGS-1:0]     rst_log;

  always_ff @(posedge clk) begin
    rst_west <= ~rst_n;
  end

  (* keep *) always_ff @(posedge clk) rst_ingress <= rst_west;
  (* keep *) always_ff @(posedge clk) rst_timer   <= rst_west;
  (* keep *) always_ff @(posedge clk) rst_uncross <= rst_west;
  (* keep *) always_ff @(posedge clk) rst_alloc   <= rst_west;
  (* keep *) always_ff @(posedge clk) rst_egress  <= rst_west;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk) rst_bank[b] <= rst_west;
  end

  for (genvar x = 0; x < LOGS; x++) begin : g_log_reset
    (* keep *) always_ff @(posedge clk) rst_log[x] <= rst_west;
  end

  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Instrument tables
  logic [1:0]          table_ce;
  logic [1:0]          table_we;
  logic [4:0]          table_addr;
  logic [45:0]         table_wdata;
  logic [45:0]         table_even_rdata;
  logic [45:0]         table_odd_rdata;

  // Timer control
  logic [11:0]         range_min;
  logic [11:0]         range_max;
  logic                seed_load;
  logic [31:0]         seed;
  logic                timer_start;
  logic [5:0]          timer_start_instrument;
  logic [63:0]         instrument_enabled;
  logic                close_req;
  logic [5:0]          close_req_instrument;
  logic [6:0]          close_req_stamp;
  logic                close_req_late;
  logic                close_grant;

  // Ladder update and close
  logic                sweep_valid;
  logic [7:0]          sweep_addr;
  logic [BANKS-1:0]    upd_valid;
  logic [7:0]          upd_addr;
  logic                upd_side;
  logic [15:0]         upd_quantity;
  logic                close_valid;
  logic [5:0]          close_instrument;
  logic [BANKS-1:0]    bank_rd_valid;
  logic [BANKS-1:0][63:0] bank_rd_data;

  // Close descriptor
  logic [5:0]          close_reference;
  logic [21:0]         close_total_buy;
  logic [6:0]          close_stamp;
  logic [15:0]         close_batch;
  logic [6:0]          close_start;
  logic [6:0]          close_tail;
  logic [23:0]         close_base;

  // Log append and read
  logic [LOGS-1:0]     app_valid;
  logic [7:0]          app_addr;
  logic [1:0]          app_lane;
  logic [63:0]         app_record;
  logic                app_fresh;
  logic [LOGS-1:0]     app_credit;
  logic                log_rd_valid;
  logic [LOGS-1:0][7:0]   log_rd_addr;
  logic [LOGS-1:0]     log_rd_ready;
  logic [LOGS-1:0][255:0] log_rd_data;

  // Uncross to allocation and egress
  logic                res_push;
  logic [63:0]         res_record;
  logic                res_pop;
  logic                out_push;
  outcome_t            out_record;
  logic                outcome_pop;
  logic                fill_push;
  logic [127:0]        fill_record;
  logic                fill_room;
  logic                alloc_done;
  logic [5:0]          alloc_instrument;
  logic [6:0]          alloc_end;

  // ==========================================================================
  // Front end
  // ==========================================================================

  ingress_parser u_ingress (
    .clk                    (clk),
    .rst                    (rst_ingress),
    .rst_n                  (rst_n),
    .ord_valid              (ord_valid),
    .ord_data               (ord_data),
    .ord_ready              (ord_ready),
    .ack_valid              (ack_valid),
    .ack_data               (ack_data),
    .ack_ready              (ack_ready),
    .table_ce               (table_ce),
    .table_we               (table_we),
    .table_addr             (table_addr),
    .table_wdata            (table_wdata),
    .table_even_rdata       (table_even_rdata),
    .table_odd_rdata        (table_odd_rdata),
    .range_min              (range_min),
    .range_max              (range_max),
    .seed_load              (seed_load),
    .seed                   (seed),
    .timer_start            (timer_start),
    .timer_start_instrument (timer_start_instrument),
    .instrument_enabled     (instrument_enabled),
    .close_req              (close_req),
    .close_req_instrument   (close_req_instrument),
    .close_req_stamp        (close_req_stamp),
    .close_req_late         (close_req_late),
    .close_grant            (close_grant),
    .sweep_valid            (sweep_valid),
    .sweep_addr             (sweep_addr),
    .upd_valid              (upd_valid),
    .upd_addr               (upd_addr),
    .upd_side               (upd_side),
    .upd_quantity           (upd_quantity),
    .close_valid            (close_valid),
    .close_instrument       (close_instrument),
    .close_reference        (close_reference),
    .close_total_buy        (close_total_buy),
    .close_stamp            (close_stamp),
    .close_batch            (close_batch),
    .close_start            (close_start),
    .close_tail             (close_tail),
    .close_base             (close_base),
    .app_valid              (app_valid),
    .app_addr               (app_addr),
    .app_lane               (app_lane),
    .app_record             (app_record),
    .app_fresh              (app_fresh),
    .app_credit             (app_credit),
    .res_pop                (res_pop),
    .outcome_pop            (outcome_pop),
    .alloc_done             (alloc_done),
    .alloc_instrument       (alloc_instrument),
    .alloc_end              (alloc_end)
  );

  sram_32x46 u_table_even (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst_ingress),
    .ce      (table_ce[0]),
    .we      (table_we[0]),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_even_rdata)
  );

  sram_32x46 u_table_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst_ingress),
    .ce      (table_ce[1]),
    .we      (table_we[1]),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_odd_rdata)
  );

  batch_timer u_timer (
    .clk                    (clk),
    .rst                    (rst_timer),
    .range_min              (range_min),
    .range_max              (range_max),
    .seed_load              (seed_load),
    .seed                   (seed),
    .timer_start            (timer_start),
    .timer_start_instrument (timer_start_instrument),
    .instrument_enabled     (instrument_enabled),
    .close_req              (close_req),
    .close_req_instrument   (close_req_instrument),
    .close_req_stamp        (close_req_stamp),
    .close_req_late         (close_req_late),
    .close_grant            (close_grant)
  );

  // ==========================================================================
  // Ladder banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ladder_bank #(.BANK(b)) u_bank (
      .clk              (clk),
      .rst              (rst_bank[b]),
      .scan_en          (scan_en),
      .sweep_valid      (sweep_valid),
      .sweep_addr       (sweep_addr),
      .upd_valid        (upd_valid[b]),
      .upd_addr         (upd_addr),
      .upd_side         (upd_side),
      .upd_quantity     (upd_quantity),
      .close_valid      (close_valid),
      .close_instrument (close_instrument),
      .rd_valid         (bank_rd_valid[b]),
      .rd_data          (bank_rd_data[b])
    );
  end

  // ==========================================================================
  // Order logs
  // ==========================================================================

  for (genvar x = 0; x < LOGS; x++) begin : g_log
    order_log #(.LOG(x)) u_log (
      .clk        (clk),
      .rst        (rst_log[x]),
      .scan_en    (scan_en),
      .app_valid  (app_valid[x]),
      .app_addr   (app_addr),
      .app_lane   (app_lane),
      .app_record (app_record),
      .app_fresh  (app_fresh),
      .app_credit (app_credit[x]),
      .rd_valid   (log_rd_valid),
      .rd_addr    (log_rd_addr[x]),
      .rd_ready   (log_rd_ready[x]),
      .rd_data    (log_rd_data[x])
    );
  end

  // ==========================================================================
  // Back end
  // ==========================================================================

  uncross_engine u_uncross (
    .clk              (clk),
    .rst              (rst_uncross),
    .close_valid      (close_valid),
    .close_instrument (close_instrument),
    .close_reference  (close_reference),
    .close_total_buy  (close_total_buy),
    .close_stamp      (close_stamp),
    .close_batch      (close_batch),
    .close_start      (close_start),
    .close_tail       (close_tail),
    .close_base       (close_base),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_data     (bank_rd_data),
    .res_push         (res_push),
    .res_record       (res_record),
    .out_push         (out_push),
    .out_record       (out_record)
  );

  allocation_engine u_alloc (
    .clk              (clk),
    .rst              (rst_alloc),
    .out_push         (out_push),
    .out_record       (out_record),
    .out_pop          (outcome_pop),
    .log_rd_valid     (log_rd_valid),
    .log_rd_addr      (log_rd_addr),
    .log_rd_ready     (log_rd_ready),
    .log_rd_data      (log_rd_data),
    .fill_push        (fill_push),
    .fill_record      (fill_record),
    .fill_room        (fill_room),
    .alloc_done       (alloc_done),
    .alloc_instrument (alloc_instrument),
    .alloc_end        (alloc_end)
  );

  fill_egress u_egress (
    .clk         (clk),
    .rst         (rst_egress),
    .rst_n       (~rst_west),
    .fill_push   (fill_push),
    .fill_record (fill_record),
    .fill_room   (fill_room),
    .res_push    (res_push),
    .res_record  (res_record),
    .res_pop     (res_pop),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

endmodule
