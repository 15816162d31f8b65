// Reset handshake between the write and read sides of a clock-crossing FIFO.
module nf_fifo_reset (
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic rd_clk,
  input  logic rd_rst,
  output logic wr_flush,
  output logic rd_flush
);

  // Each side raises its request when its own reset asserts and holds it until the far side
  // acknowledges. A side flushes while it is in reset, while its request or the far side's
  // request is up, and while the far side still acknowledges its own request. A reset of
  // any length on either side therefore empties both ends before either accepts again.
  logic wr_request;
  logic rd_request;
  logic rd_request_sync;          // also the write side's acknowledge
  logic wr_request_sync;          // also the read side's acknowledge
  logic rd_ack_sync;
  logic wr_ack_sync;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)           wr_request <= 1'b1;
    else if (rd_ack_sync) wr_request <= 1'b0;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)           rd_request <= 1'b1;
    else if (wr_ack_sync) rd_request <= 1'b0;
  end

  nf_sync #(.WIDTH(2)) wr_side_sync (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in ({rd_request, wr_request_sync}),
    .sync_out ({rd_request_sync, rd_ack_sync})
  );

  nf_sync #(.WIDTH(2)) rd_side_sync (
    .clk      (rd_clk),
    .rst      (1'b0),
    .async_in ({wr_request, rd_request_sync}),
    .sync_out ({wr_request_sync, wr_ack_sync})
  );

  assign wr_flush = wr_rst || wr_request || rd_request_sync || rd_ack_sync;
  assign rd_flush = rd_rst || rd_request || wr_request_sync || wr_ack_sync;

endmodule
