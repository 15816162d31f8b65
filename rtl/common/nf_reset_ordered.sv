// Reset of a far domain that asserts only once the near side has closed its ports to it.
module nf_reset_ordered (
  input  logic near_clk,
  input  logic near_rst,
  input  logic far_clk,
  input  logic request,           // asynchronous, active high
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

  // The hold falls only after the request has fallen, so the gate never pulses high.
  nf_reset_sync far_sync (
    .clk     (far_clk),
    .rst_in  (request && near_hold),
    .rst_out (far_rst)
  );

endmodule
