// Transmit FIFO from the core into tx_clk in block RAM, which also tells the MAC when a frame may start.
module nf_mac_tx_fifo #(
  parameter int WIDTH       = 70,
  parameter int END_BIT     = 65,        // the frame's last word
  parameter int DEPTH_LOG2  = 5,
  parameter int START_WORDS = 16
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
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_frame_ready     // a frame end is held, or START_WORDS words are
);

  localparam int PTR_W = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2 || START_WORDS > 2**DEPTH_LOG2) begin : size_check
    $error("nf_mac_tx_fifo needs DEPTH_LOG2 of 2 or more and START_WORDS within the depth");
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

  // WRITE SIDE
  // Space is judged against the pop pointer, so words already fetched into the read
  // registers still count against the depth.
  logic [PTR_W-1:0] wr_binary, wr_gray;
  logic [PTR_W-1:0] ends_binary, ends_gray;     // frame ends written
  logic [PTR_W-1:0] pop_gray, pop_gray_sync;
  logic             full;
  logic             write;

  nf_sync #(.WIDTH(PTR_W)) pop_gray_stage (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in (pop_gray),
    .sync_out (pop_gray_sync)
  );

  assign full     = wr_gray == {~pop_gray_sync[PTR_W-1 -: 2], pop_gray_sync[PTR_W-3:0]};
  assign wr_ready = !full && !wr_flush;
  assign write    = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_binary   <= '0;
      wr_gray     <= '0;
      ends_binary <= '0;
      ends_gray   <= '0;
    end else if (wr_flush) begin
      wr_binary   <= '0;
      wr_gray     <= '0;
      ends_binary <= '0;
      ends_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
      if (wr_data[END_BIT]) begin
        ends_binary <= ends_binary + 1'b1;
        ends_gray   <= to_gray(ends_binary + 1'b1);
      end
    end
  end

  // STORAGE
  (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  logic [PTR_W-1:0] fetch_binary, fetch_gray;
  logic [WIDTH-1:0] ram_data;
  logic             fetch;

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) ram_data <= memory[fetch_binary[DEPTH_LOG2-1:0]];
  end

  // READ SIDE
  // A word passes the RAM's read register and then the head register, which takes the RAM
  // output with no logic in between because the block RAM's clock-to-output delay is most of
  // the tx_clk period. The end count crosses as a Gray counter of its own. It may run a cycle
  // ahead of or behind the write pointer, which only moves a start by a cycle, because the
  // frame's remaining words are visible long before the preamble is out.
  logic [PTR_W-1:0] wr_gray_sync, ends_gray_sync;
  logic [PTR_W-1:0] written, ends_written;
  logic [PTR_W-1:0] pop_binary;
  logic [PTR_W-1:0] ends_popped;
  logic             ram_valid;
  logic             head_valid;
  logic             advance;
  logic             pop;
  logic             frame_ready;

  nf_sync #(.WIDTH(2 * PTR_W)) wr_gray_stage (
    .clk      (rd_clk),
    .rst      (1'b0),
    .async_in ({ends_gray, wr_gray}),
    .sync_out ({ends_gray_sync, wr_gray_sync})
  );

  assign rd_valid = head_valid && !rd_flush;
  assign pop      = rd_valid && rd_ready;
  assign advance  = ram_valid && (!head_valid || pop);
  assign fetch    = !rd_flush && fetch_gray != wr_gray_sync && (!ram_valid || advance);

  // Start rule
  // Both counts are formed from registers, and the pop only selects between them.
  logic [PTR_W-1:0] held, held_after;
  logic [PTR_W-1:0] ends_held, ends_after;
  logic             enough_now, enough_after;
  logic             end_now, end_after;

  assign held         = written - pop_binary;
  assign held_after   = held - 1'b1;
  assign ends_held    = ends_written - ends_popped;
  assign ends_after   = ends_held - 1'b1;
  assign enough_now   = held >= PTR_W'(START_WORDS);
  assign enough_after = held_after >= PTR_W'(START_WORDS);
  assign end_now      = ends_held != '0 && ends_held <= PTR_W'(2**DEPTH_LOG2);
  assign end_after    = ends_after != '0 && ends_after <= PTR_W'(2**DEPTH_LOG2);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      fetch_binary <= '0;
      fetch_gray   <= '0;
      pop_binary   <= '0;
      pop_gray     <= '0;
      ends_popped  <= '0;
      written      <= '0;
      ends_written <= '0;
      ram_valid    <= 1'b0;
      head_valid   <= 1'b0;
      frame_ready  <= 1'b0;
    end else if (rd_flush) begin
      fetch_binary <= '0;
      fetch_gray   <= '0;
      pop_binary   <= '0;
      pop_gray     <= '0;
      ends_popped  <= '0;
      written      <= '0;
      ends_written <= '0;
      ram_valid    <= 1'b0;
      head_valid   <= 1'b0;
      frame_ready  <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_binary <= fetch_binary + 1'b1;
        fetch_gray   <= to_gray(fetch_binary + 1'b1);
      end
      if (pop) begin
        pop_binary <= pop_binary + 1'b1;
        pop_gray   <= to_gray(pop_binary + 1'b1);
      end
      if (pop && rd_data[END_BIT]) ends_popped <= ends_popped + 1'b1;

      if (fetch)        ram_valid <= 1'b1;
      else if (advance) ram_valid <= 1'b0;
      if (advance)      head_valid <= 1'b1;
      else if (pop)     head_valid <= 1'b0;

      written      <= PTR_W'(nf_pkg::gray_to_binary(32'(wr_gray_sync)));
      ends_written <= PTR_W'(nf_pkg::gray_to_binary(32'(ends_gray_sync)));
      frame_ready  <= (pop ? enough_after : enough_now) ||
                      ((pop && rd_data[END_BIT]) ? end_after : end_now);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (advance) rd_data <= ram_data;
  end

  assign rd_frame_ready = frame_ready;

endmodule
