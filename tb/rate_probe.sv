// ============================================================================
// rate_probe.sv : sequencer lost-cycle counter for rate runs
// ============================================================================

`timescale 1ns/1ps

// Bound into ingress_parser by make rate-split only. The sign-off bench must
// not reach inside the design, and the netlist of the gate-level runs has
// none of these signals.
module rate_probe (
  input logic        clk,
  input logic        rst,
  input logic        p2_valid,
  input logic        p2_order,
  input logic        p2_issue_order,
  input logic        close_issue,
  input logic        close_hold,
  input logic        ack_room,
  input logic [15:0] bank_open,
  input logic [15:0] p2_bank_select,
  input logic [3:0]  log_open,
  input logic [3:0]  p2_log_select
);

  logic [3:0] close_recent;

  initial fba_slice_tb.loss_probe = 1'b1;

  always @(posedge clk) begin
    close_recent <= rst ? 4'd0 : {close_recent[2:0], close_issue};
  end

  // One count per cycle of the window, in this order of precedence
  always @(posedge clk) begin
    if (!rst && fba_slice_tb.loss_window) begin
      if (p2_issue_order)
        fba_slice_tb.loss_issued++;
      else if (close_issue || close_recent != 4'd0)
        fba_slice_tb.loss_cycles[0]++;
      else if (close_hold)
        fba_slice_tb.loss_cycles[1]++;
      else if (p2_valid && p2_order && !(|(p2_bank_select & bank_open)))
        fba_slice_tb.loss_cycles[2]++;
      else if (p2_valid && p2_order && !(|(p2_log_select & log_open)))
        fba_slice_tb.loss_cycles[3]++;
      else if (p2_valid && !p2_order && ack_room)
        fba_slice_tb.loss_cycles[4]++;
      else
        fba_slice_tb.loss_cycles[5]++;
    end
  end

endmodule

bind ingress_parser rate_probe u_rate_probe (.*);
