// Exception frame FIFO from the core to the bridge, published a whole frame at a time.
module nf_exc_fifo (
  // core side
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        wr_sop,
  input  logic        wr_eop,
  input  logic [2:0]  wr_bytes,
  input  logic [2:0]  wr_port,            // with wr_sop
  input  logic        wr_code,            // with wr_sop
  input  logic        wr_abort,           // with wr_eop, the frame met a buffer parity error

  // bridge side, one 36-bit entry at a time: a header, then the frame bytes four to an entry
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [35:0] rd_data,
  input  logic        rd_hold,            // a message from this FIFO is being sent
  output logic        rd_pending          // a committed entry is waiting or shown
);

  localparam int          DEPTH_LOG2 = 9;  // 512 entries of 4 bytes, 2,048 bytes
  localparam int          PTR_W      = DEPTH_LOG2 + 1;
  localparam logic [10:0] MAX_LENGTH = 11'd1518;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction


  (* ram_style = "block" *) logic [35:0] memory [2**DEPTH_LOG2];

  // RESET HANDSHAKE
  // Each side raises a request when it is reset and holds it until the far side has
  // flushed. The bridge flushes for a core reset only between messages, so a frame that
  // it has started always leaves whole. The core acknowledges only with no commit in
  // flight, so no stale commit can arrive after a flush.
  logic wr_request;
  logic wr_ack;
  logic rd_request;
  logic rd_ack;
  logic wr_request_sync;
  logic wr_ack_sync;
  logic rd_request_sync;
  logic rd_ack_sync;
  logic wr_flush;
  logic rd_flush;
  logic commit_idle;

  nf_sync #(.WIDTH(2)) wr_side_sync (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in ({rd_request, rd_ack}),
    .sync_out ({rd_request_sync, rd_ack_sync})
  );

  nf_sync #(.WIDTH(2)) rd_side_sync (
    .clk      (rd_clk),
    .rst      (1'b0),
    .async_in ({wr_request, wr_ack}),
    .sync_out ({wr_request_sync, wr_ack_sync})
  );

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_request <= 1'b1;
      wr_ack     <= 1'b0;
    end else begin
      if (rd_ack_sync && commit_idle) wr_request <= 1'b0;
      wr_ack <= rd_request_sync && (wr_ack || commit_idle);
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_request <= 1'b1;
      rd_ack     <= 1'b0;
    end else begin
      if (wr_ack_sync) rd_request <= 1'b0;
      rd_ack <= wr_request_sync && (rd_ack || !rd_hold);
    end
  end

  assign wr_flush = wr_rst || wr_request || wr_ack || rd_request_sync || rd_ack_sync;
  assign rd_flush = rd_rst || rd_request || rd_ack || wr_ack_sync;

  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_gray;

  // CORE SIDE
  typedef enum logic [1:0] {W_IDLE, W_FRAME, W_HEADER, W_DISCARD} write_state_t;
  write_state_t     state;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [DEPTH_LOG2-1:0] header_ptr;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_seen;
  logic [10:0]      length;
  logic [2:0]       port;
  logic             code;
  logic             second_half;

  nf_sync #(.WIDTH(PTR_W)) rd_gray_stage (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );


  logic             start;
  logic             active;
  logic             one_half;
  logic [3:0]       word_bytes;
  logic [PTR_W-1:0] address;
  logic             room;
  logic             write;
  logic             take;
  logic             oversize;

  // Room is judged from pointers a cycle old. The write pointer moves at most two entries
  // a cycle, so keeping four entries spare is enough.
  logic [PTR_W-1:0] used;

  assign used = wr_ptr - rd_seen;

  always_ff @(posedge wr_clk) begin
    rd_seen <= PTR_W'(nf_pkg::gray_to_binary(32'(rd_gray_sync)));
    room    <= used <= PTR_W'(2**DEPTH_LOG2 - 4);
  end

  // The length before the last word is a multiple of 8, so a frame is too long exactly when
  // 1,520 bytes are already written, or 1,512 and the last word holds 7 or 8 more. Comparing
  // with constants keeps an adder off the path to wr_ready.
  always_comb begin
    start      = !wr_flush && wr_valid && wr_sop && !second_half && state != W_HEADER;
    active     = start || state == W_FRAME;
    one_half   = wr_eop && wr_bytes != 3'd0 && wr_bytes <= 3'd4;
    word_bytes = wr_eop && wr_bytes != 3'd0 ? {1'b0, wr_bytes} : 4'd8;
    address    = start ? commit_ptr + 1'b1 : wr_ptr;
    oversize   = !start && (length >= MAX_LENGTH + 11'd2 ||
                            (length == MAX_LENGTH - 11'd6 && word_bytes > 4'd6));

    write = 1'b0;
    take  = 1'b0;
    if (!wr_flush && wr_valid && state != W_HEADER) begin
      if (active) begin
        write = room;
        take  = room && (second_half || one_half);
      end else begin
        take  = 1'b1;
      end
    end
  end

  assign wr_ready = take;

  logic                  ram_write;
  logic [DEPTH_LOG2-1:0] ram_address;
  logic [35:0]           ram_data;

  always_comb begin
    ram_write   = write || (state == W_HEADER && !wr_flush);
    ram_address = write ? address[DEPTH_LOG2-1:0] : header_ptr;
    ram_data    = write ? {4'd0, second_half ? wr_data[63:32] : wr_data[31:0]}
                        : {1'b1, 20'd0, port, code, length};
  end

  // The RAM write is registered to keep the pointer logic off the block RAM's inputs. A
  // commit reaches the bridge at least three cycles after its header is written.
  logic                  ram_write_q;
  logic [DEPTH_LOG2-1:0] ram_address_q;
  logic [35:0]           ram_data_q;

  always_ff @(posedge wr_clk) begin
    ram_write_q   <= ram_write;
    ram_address_q <= ram_address;
    ram_data_q    <= ram_data;
    if (ram_write_q) memory[ram_address_q] <= ram_data_q;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      state       <= W_IDLE;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      header_ptr  <= '0;
      length      <= '0;
      port        <= '0;
      code        <= 1'b0;
      second_half <= 1'b0;
    end else if (wr_flush) begin
      state       <= W_IDLE;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      second_half <= 1'b0;
    end else begin
      // A start inside a frame drops the unfinished one.
      if (start && room) begin
        header_ptr <= commit_ptr[DEPTH_LOG2-1:0];
        length     <= '0;
        port       <= wr_port;
        code       <= wr_code;
        state      <= W_FRAME;
      end

      if (write) begin
        wr_ptr      <= address + 1'b1;
        second_half <= !take;
      end

      if (take && active) begin
        if (oversize || (wr_eop && wr_abort)) begin
          wr_ptr <= commit_ptr;
          state  <= wr_eop ? W_IDLE : W_DISCARD;
        end else begin
          length <= (start ? 11'd0 : length) + {7'd0, word_bytes};
          if (wr_eop) state <= W_HEADER;
        end
      end else if (take && wr_eop) begin
        state <= W_IDLE;
      end

      if (state == W_HEADER) begin
        commit_ptr <= wr_ptr;
        state      <= W_IDLE;
      end
    end
  end

  // COMMIT BUNDLE
  /* verilator lint_off PROCASSINIT */  // held bundle and toggles that no reset may touch
  logic [PTR_W-1:0] bundle_ptr = '0;
  logic             bundle_toggle = 1'b0;
  logic             bundle_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic             bundle_ack_sync;
  logic             bundle_send;
  logic             bundle_toggle_sync;

  nf_sync bundle_ack_stage (
    .clk      (wr_clk),
    .rst      (1'b0),
    .async_in (bundle_seen),
    .sync_out (bundle_ack_sync)
  );

  assign commit_idle = bundle_toggle == bundle_ack_sync && !bundle_send;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) bundle_send <= 1'b0;
    else        bundle_send <= !wr_flush && commit_idle && bundle_ptr != commit_ptr;
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_flush && commit_idle && bundle_ptr != commit_ptr) bundle_ptr <= commit_ptr;
    if (bundle_send) bundle_toggle <= !bundle_toggle;
  end

  // BRIDGE SIDE
  logic [PTR_W-1:0] visible;
  logic             out_valid;
  logic             fetch;

  nf_sync bundle_toggle_stage (
    .clk      (rd_clk),
    .rst      (1'b0),
    .async_in (bundle_toggle),
    .sync_out (bundle_toggle_sync)
  );

  always_ff @(posedge rd_clk) bundle_seen <= bundle_toggle_sync;

  assign fetch = !rd_flush && rd_ptr != visible && (!out_valid || (rd_ready && rd_valid));

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      visible   <= '0;
      out_valid <= 1'b0;
    end else if (rd_flush) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      visible   <= '0;
      out_valid <= 1'b0;
    end else begin
      if (bundle_toggle_sync != bundle_seen) visible <= bundle_ptr;
      if (fetch) begin
        rd_ptr    <= rd_ptr + 1'b1;
        rd_gray   <= to_gray(rd_ptr + 1'b1);
        out_valid <= 1'b1;
      end else if (rd_ready && rd_valid) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
  end

  // A new message may start only while no core reset is waiting for this side to flush.
  assign rd_valid   = out_valid && !rd_flush && (rd_hold || !wr_request_sync);
  assign rd_pending = out_valid || rd_ptr != visible;

endmodule
