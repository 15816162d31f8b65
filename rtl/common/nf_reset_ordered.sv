// Reset of a far domain that asserts only once the near side has closed its ports to it.
module nf_reset_ordered (
  input  logic near_clk,
  input  logic near_rst,
  input  logic far_clk,
  input  logic request,           // asynchronous, active high
  input  logic other_holds,       // asynchronous, holds formed by other near sides, all high
  input  logic overdue,           // asynchronous, the request has been up for two wd_clk cycles
  output logic near_hold,         // near side, ports to the far domain closed
  output logic far_rst
);

  // The hold is set by a near-side reset, so a request that is still up when the near side
  // leaves reset keeps the far reset asserted without a gap. While the near side is in reset
  // its ports are closed anyway, and the far reset then follows the request directly, even
  // with the near clock stopped.
  nf_sync #(.RESET_VALUE(1'b1)) hold_stage (
    .clk      (near_clk),
    .rst      (near_rst),
    .async_in (request),
    .sync_out (near_hold)
  );

  // A running near clock raises its hold within three of its cycles, long before the request
  // is overdue. A near clock that has not done so by then has stopped and takes no transfer,
  // so the far reset stops waiting for it. Every hold falls only after the request has fallen,
  // so the gate never pulses high.
  nf_reset_sync far_sync (
    .clk     (far_clk),
    .rst_in  (request && ((near_hold && other_holds) || overdue)),
    .rst_out (far_rst)
  );

endmodule
