// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 64;
  localparam int MAX_CHAIN = 400;
  localparam int MAX_SHIFT = 2 * MAX_CHAIN + 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;
  logic         ord_ready;
  logic         ack_valid;
  logic [63:0]  ack_data;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         res_valid;
  logic [63:0]  res_data;

  fba_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ord_valid  (1'b0),
    .ord_data   (256'd0),
    .ord_ready  (ord_ready),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_ready  (1'b1),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (1'b1),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clock, 200 MHz
  initial begin
    clk = 1'b0;
    forever #2.5 clk = ~clk;
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One line per chain from scan_shift_chains.tcl: chain, flop count and
  // inversion parity, with -1 for a chain that the trace found broken
  int  chain_length [CHAINS];
  int  chain_parity [CHAINS];
  bit  chain_listed [CHAINS];
  int  table_faults;
  int  longest;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;
    table_faults = 0;
    longest      = 0;
    for (int c = 0; c < CHAINS; c++) chain_listed[c] = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no chain table given (+chains=FILE)");
      table_faults++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL chain table %s cannot be read", path);
      table_faults++;
      return;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_listed[chain]) begin
        $display("scan_shift: FAIL chain table line for chain %0d is out of range or repeated", chain);
        table_faults++;
      end else begin
        chain_listed[chain] = 1'b1;
        chain_length[chain] = length;
        chain_parity[chain] = parity;
        if (length > longest) longest = length;
      end
    end
    if (!$feof(file)) begin
      $display("scan_shift: FAIL chain table %s has a line that does not parse", path);
      table_faults++;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A 32-bit Galois LFSR per chain, seeded by the chain number, so that
  // neighbouring chains carry different streams.
  bit [MAX_SHIFT-1:0] stream [CHAINS];

  task automatic make_streams();
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1357_9BDF ^ (32'(c) * 32'h9E37_79B9);
      for (int t = 0; t < MAX_SHIFT; t++) begin
        stream[c][t] = state[0];
        state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change on the falling edge. After rising edge j the last flop of
  // a chain of length n holds bit j - n of the stream, inverted when the
  // chain's parity is odd, and scan_out shows it at falling edge j.
  int mismatches   [CHAINS];
  int compared     [CHAINS];
  int first_miss   [CHAINS];
  int shift_cycles;
  int failed;

  initial begin
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    read_table();
    make_streams();
    shift_cycles = 2 * longest + 16;
    if (shift_cycles > MAX_SHIFT) shift_cycles = MAX_SHIFT;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      compared[c]   = 0;
      first_miss[c] = -1;
    end

    @(negedge clk);
    for (int j = 0; j <= shift_cycles; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_listed[c] && chain_length[c] > 0 && j >= chain_length[c] && j < shift_cycles) begin
          compared[c]++;
          if (scan_out[c] !== (stream[c][j - chain_length[c]] ^ chain_parity[c][0])) begin
            mismatches[c]++;
            if (first_miss[c] < 0) first_miss[c] = j - chain_length[c];
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (j < shift_cycles) ? stream[c][j] : 1'b0;
      end
      @(negedge clk);
    end

    // Verdict, one line per chain
    failed = table_faults;
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_listed[c]) begin
        failed++;
        $display("scan_shift: chain %2d FAIL missing from the chain table", c);
      end else if (chain_length[c] <= 0) begin
        failed++;
        $display("scan_shift: chain %2d FAIL broken in the netlist trace", c);
      end else if (chain_length[c] > MAX_CHAIN) begin
        failed++;
        $display("scan_shift: chain %2d FAIL %0d flops, over %0d", c, chain_length[c], MAX_CHAIN);
      end else if (mismatches[c] != 0 || compared[c] == 0) begin
        failed++;
        $display("scan_shift: chain %2d FAIL %3d flops, %0d of %0d bits wrong, first at bit %0d",
                 c, chain_length[c], mismatches[c], compared[c], first_miss[c]);
      end else begin
        $display("scan_shift: chain %2d PASS %3d flops, %s, %0d bits compared",
                 c, chain_length[c], chain_parity[c][0] ? "inverting" : "non-inverting", compared[c]);
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles, %0d failed",
             CHAINS, longest, shift_cycles, failed);
    $display("scan_shift: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
