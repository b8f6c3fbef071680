// ============================================================================
// reset_xcheck_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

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
  // Settings
  // ==========================================================================

  // The port interface, section 2, sets the shortest reset at 16 edges
  localparam int MIN_RESET_EDGES = 16;
  localparam int POWER_UP_EDGES  = 4;
  localparam int SWEEP_LIMIT     = 300;
  localparam int TRAFFIC_LIMIT   = 800;

  localparam int INSTRUMENT = 5;
  localparam int BASE_PRICE = 1000;

  int reset_edges;
  int failures;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = MIN_RESET_EDGES;
    failures = 0;
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ==========================================================================
  // Output watch
  // ==========================================================================

  // Outputs are sampled on the falling edge, half a cycle after the
  // registers that drive them.
  localparam int WATCHED = 5;
  string  watched_name [WATCHED] = '{"ord_ready", "ack_valid", "fill_valid", "res_valid", "scan_out"};
  int     unknown_cycles [WATCHED];
  int     first_unknown [WATCHED];
  int     data_unknown;
  logic [63:0] last_scan_out;
  int     cycle;
  bit     watching;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end
    data_unknown = 0;
    cycle        = 0;
    watching     = 1'b0;
  end

  function automatic bit unknown(logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic watch(int index, logic [63:0] value);
    if (unknown(128'(value))) begin
      if (first_unknown[index] < 0) first_unknown[index] = cycle;
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      watch(0, 64'(ord_ready));
      watch(1, 64'(ack_valid));
      watch(2, 64'(fill_valid));
      watch(3, 64'(res_valid));
      watch(4, scan_out);
      last_scan_out = scan_out;
      if ((ack_valid === 1'b1 && unknown(128'(ack_data))) || (fill_valid === 1'b1 && unknown(fill_data)) ||
          (res_valid === 1'b1 && unknown(128'(res_data)))) begin
        data_unknown++;
      end
      cycle++;
    end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [255:0] packet(logic [3:0] opcode, int instrument, int tag, logic [47:0] payload);
    logic [255:0] word;
    word            = '0;
    word[255:252]   = opcode;
    word[247:240]   = 8'(instrument);
    word[239:208]   = 32'(tag);
    word[207:160]   = payload;
    return word;
  endfunction

  // Valid and data change on the falling edge, and ord_ready seen there
  // holds through the rising edge that takes the packet.
  task automatic send(logic [255:0] word);
    @(negedge clk);
    ord_data  = word;
    ord_valid = 1'b1;
    while (ord_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    ord_valid = 1'b0;
  endtask

  // Acknowledge, result and fill counts
  int         acks;
  int         status_misses;
  int         results;
  int         fills;
  logic [3:0] expected_status [6] = '{4'd4, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};

  initial begin
    acks          = 0;
    status_misses = 0;
    results       = 0;
    fills   = 0;
  end

  always @(posedge clk) begin
    if (watching && ack_valid === 1'b1 && ack_ready) begin
      if (acks >= 6 || ack_data[63:60] !== expected_status[acks]) status_misses++;
      acks++;
    end
    if (watching && res_valid === 1'b1 && res_ready) results++;
    if (watching && fill_valid === 1'b1 && fill_ready) fills++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int ready_cycle;
  int waited;

  initial begin
    ord_valid  = 1'b0;
    ord_data   = '0;
    ack_ready  = 1'b1;
    fill_ready = 1'b1;
    res_ready  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Power-up with the reset unknown, then the reset itself
    rst_n = 1'bx;
    repeat (POWER_UP_EDGES) @(posedge clk);
    if (reset_edges > 0) begin
      @(negedge clk) rst_n = 1'b0;
      repeat (reset_edges) @(posedge clk);
    end
    @(negedge clk) rst_n = 1'b1;
    watching = 1'b1;
    $display("reset_xcheck: reset length %0d edges, specified minimum %0d", reset_edges, MIN_RESET_EDGES);

    // Ladder sweep
    waited = 0;
    while (ord_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    ready_cycle = waited;

    // Traffic: a reject, configuration, two crossing orders and one close
    if (ord_ready === 1'b1) begin
      send(packet(4'h1, INSTRUMENT, 1, {1'b0, 7'd0, 24'(BASE_PRICE + 32), 16'd10}));
      send(packet(4'h2, INSTRUMENT, 2, {8'd0, 24'(BASE_PRICE), 2'd0, 6'd8, 8'd0}));
      send(packet(4'h5, 0, 3, {4'd0, 12'd321, 4'd0, 12'd321}));
      send(packet(4'h4, INSTRUMENT, 4, {47'd0, 1'b1}));
      send(packet(4'h1, INSTRUMENT, 5, {1'b0, 7'd0, 24'(BASE_PRICE + 32), 16'd10}));
      send(packet(4'h1, INSTRUMENT, 6, {1'b1, 7'd0, 24'(BASE_PRICE + 30), 16'd7}));
      waited = 0;
      while ((results < 1 || fills < 2) && waited < TRAFFIC_LIMIT) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    // Verdict
    // scan_out carries the last flop of each chain, which has no reset, so it
    // is test data rather than a control output and is reported, not judged.
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_cycles[i] != 0 && watched_name[i] == "scan_out") begin
        $display("reset_xcheck: note %-10s unknown in %0d of %0d cycles after reset (not a control output)",
                 watched_name[i], unknown_cycles[i], cycle);
      end else if (unknown_cycles[i] != 0) begin
        failures++;
        $display("reset_xcheck: FAIL %-10s unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 watched_name[i], unknown_cycles[i], cycle, first_unknown[i]);
      end else begin
        $display("reset_xcheck: ok   %-10s known in all %0d cycles after reset", watched_name[i], cycle);
      end
    end
    if (unknown_cycles[4] != 0) begin
      int unknown_bits;
      unknown_bits = 0;
      for (int b = 0; b < 64; b++) if (last_scan_out[b] !== 1'b0 && last_scan_out[b] !== 1'b1) unknown_bits++;
      $display("reset_xcheck:      scan_out   %0d of 64 chains unknown in the last cycle, mask %h", unknown_bits, last_scan_out);
    end
    if (data_unknown != 0) begin
      failures++;
      $display("reset_xcheck: FAIL data       unknown in %0d cycles with its valid high", data_unknown);
    end else begin
      $display("reset_xcheck: ok   data       known whenever its valid is high");
    end
    if (ready_cycle >= SWEEP_LIMIT) begin
      failures++;
      $display("reset_xcheck: FAIL ord_ready  not high within %0d cycles of reset", SWEEP_LIMIT);
    end else begin
      $display("reset_xcheck: ok   ord_ready  high %0d cycles after reset", ready_cycle);
    end
    if (acks != 6 || status_misses != 0) begin
      failures++;
      $display("reset_xcheck: FAIL traffic    %0d acknowledges, %0d with the wrong status, expected 6 (UNWRITTEN, then 5 accepted)",
               acks, status_misses);
    end else if (results < 1 || fills != 2) begin
      failures++;
      $display("reset_xcheck: FAIL traffic    %0d results and %0d fills, expected a result and 2 fills", results, fills);
    end else begin
      $display("reset_xcheck: ok   traffic    6 acknowledges, %0d results, %0d fills", results, fills);
    end
    $display("reset_xcheck: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
