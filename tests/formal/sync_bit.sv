// Two-flop synchronizer whose first stage may resolve late

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The proof script samples d_before at every step, an edge of either
  // clock, so it holds d as it was before the last edge. The crossings are
  // constrained to 8.0 ns, no longer than either clock period, so only a
  // change at the last edge can still be settling when clk samples d.
  (* every_step *) logic d_before;
  logic meta;
  (* anyseq *) logic resolved_late;

  always_ff @(posedge clk)
    d_before <= d;

  // Let the bit resolve to its value before that change
  always_ff @(posedge clk) begin
    meta <= resolved_late ? d_before : d;
    q <= meta;
  end

endmodule
