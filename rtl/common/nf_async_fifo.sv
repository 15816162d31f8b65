// Asynchronous FIFO with Gray-coded pointers and a reset handshake between its two sides.
module nf_async_fifo #(
  parameter int WIDTH           = 72,
  parameter int DEPTH_LOG2      = 9,
  parameter bit REGISTERED_FULL = 1'b0   // full flag from a register, a cycle late to clear
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int PTR_W = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("nf_async_fifo needs DEPTH_LOG2 of 2 or more");
  end

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // RESET HANDSHAKE
  logic wr_flush;
  logic rd_flush;

  nf_fifo_reset reset_handshake (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .wr_flush (wr_flush),
    .rd_flush (rd_flush)
  );

  // POINTERS
  logic [PTR_W-1:0] wr_binary, wr_gray, wr_gray_sync;
  logic [PTR_W-1:0] rd_binary, rd_gray, rd_gray_sync;
  logic             full;
  logic             empty;
  logic             write;
  logic             fetch;
  logic             out_valid;

  nf_sync #(.WIDTH(PTR_W)) rd_gray_stage (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  nf_sync #(.WIDTH(PTR_W)) wr_gray_stage (
    .clk      (rd_clk),
    .rst      (1'b0),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  logic full_now;

  assign full_now = wr_gray == {~rd_gray_sync[PTR_W-1 -: 2], rd_gray_sync[PTR_W-3:0]};
  assign wr_ready = !full && !wr_flush;
  assign write    = wr_valid && wr_ready;

  // The registered flag is formed for the pointer after this cycle's write, against a read
  // pointer that can only move on, so it may stay up one cycle too long but never clears early.
  if (REGISTERED_FULL) begin : full_register
    logic full_after_write;
    logic full_held;

    assign full_after_write = to_gray(wr_binary + 1'b1) == {~rd_gray_sync[PTR_W-1 -: 2], rd_gray_sync[PTR_W-3:0]};

    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst) full_held <= 1'b0;
      else        full_held <= !wr_flush && (write ? full_after_write : full_now);
    end

    assign full = full_held;
  end else begin : full_compare
    assign full = full_now;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_flush) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  // The output register doubles as the RAM's read register, so reads look one word ahead.
  assign empty    = rd_gray == wr_gray_sync;
  assign fetch    = !rd_flush && !empty && (!out_valid || rd_ready);
  assign rd_valid = out_valid && !rd_flush;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else if (rd_flush) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
      end
      if (fetch)         out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end
  end

  // STORAGE
  // Deep FIFOs go to block RAM and shallow ones to LUT RAM.
  if (DEPTH_LOG2 >= 7) begin : block_ram
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
    end
  end else begin : lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

    always_ff @(posedge wr_clk) begin
      if (write) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
    end
  end

endmodule
