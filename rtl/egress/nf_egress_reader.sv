// Read sequencer of the five egress queues of a slice, with each queue's state in registers.
module nf_egress_reader
  import nf_buffer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // QUEUE PUSH FROM THE EGRESS SLOT
  input  logic [4:0]        hold,
  input  logic [4:0]        push,
  input  logic [8:0]        push_first,
  input  logic [3:0]        push_cells,
  input  logic              push_direct,      // the queue was empty, the frame is the head
  output logic [4:0]        empty,
  output logic [4:0][9:0]   depth,

  input  logic [3:0]        link_up,
  input  logic [3:0]        tx_enable,
  input  logic [3:0][9:0]   high_water,

  // BUFFER READ PORT
  output logic              rd_req,
  output logic [12:0]       rd_addr,
  output read_tag_t         rd_tag,
  input  logic              rd_yield,         // the read port serves another requester
  input  logic              ret_valid,        // a return of this sequencer's reads
  /* verilator lint_off UNUSEDSIGNAL */  // returns are told apart by queue and kind
  input  read_tag_t         ret_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]       ret_data,

  // FREE LIST
  output logic              free_req,
  output logic [8:0]        free_first,
  output logic [8:0]        free_last,
  output logic [3:0]        free_cells,
  input  logic              free_ack,

  // WORDS FROM THE REWRITE STAGE
  input  logic [4:0]        word_write,
  input  logic [63:0]       word_data,
  input  logic              word_sop,
  input  logic              word_eop,
  input  logic [2:0]        word_bytes,
  input  logic              word_abort,
  input  logic [14:0]       word_side,

  // TRANSMIT STREAMS
  output logic [3:0]        tx_valid,
  input  logic [3:0]        tx_ready,
  output logic [3:0][63:0]  tx_data,
  output logic [3:0]        tx_sop,
  output logic [3:0]        tx_eop,
  output logic [3:0][2:0]   tx_bytes,
  output logic [3:0][3:0]   tx_status,
  output logic [3:0]        tx_gap_short,
  output logic [3:0]        busy,             // frames queued, link up and transmitter on
  output logic [3:0]        progress,         // flips every 16 frames handed to the MAC

  // HOST STREAM
  output logic              host_valid,
  input  logic              host_ready,
  output logic [63:0]       host_data,
  output logic              host_sop,
  output logic              host_eop,
  output logic [2:0]        host_bytes,
  output logic              host_abort,
  output logic [2:0]        host_port,
  output logic              host_code,
  output logic [10:0]       host_length
);

  localparam int QUEUES = 5;
  localparam int HOST   = 4;

  typedef enum logic [3:0] {
    IDLE, FW1, WAIT, PEEK, LINK, DATA, NEXT, FREE, WALK_READ, WALK_WAIT
  } state_t;

  // QUEUE STATE
  state_t [QUEUES-1:0]      state;
  logic [QUEUES-1:0][9:0]   pending;          // frames queued and not started
  logic [QUEUES-1:0][8:0]   head;
  logic [QUEUES-1:0]        fw0_have;
  logic [QUEUES-1:0]        link_have;
  logic [QUEUES-1:0][4:0]   credit;           // free places in the output FIFO
  logic [35:0]              position   [8];   // fields that only the step writes
  logic [12:0]              frame_size [8];   // {words, cells, rewrite} from frame word 0
  logic [8:0]               next_cell  [8];   // the link word last read
  logic [QUEUES-1:0]        taken;            // a word left the output FIFO

  // PICK
  // A queue is picked in one cycle, its state is copied in the next, and it is served in
  // the third. A queue is not picked while it is copied or served, so every copy holds the
  // state left by the queue's last step. Returns and pushes that land after the copy only
  // add work or room, and each step writes back only the fields it owns.
  logic [QUEUES-1:0] want;
  logic [QUEUES-1:0] candidate;
  logic [2:0]        pick, last_pick;
  logic              picked;
  logic              copy;
  logic [2:0]        copy_queue;
  logic              serve;
  logic [2:0]        q;
  logic              free_busy;
  logic              released;
  logic [2:0]        free_queue;

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      case (state[i])
        IDLE:           want[i] = pending[i] != '0 && !hold[i];
        WAIT:           want[i] = fw0_have[i];
        DATA:           want[i] = credit[i] != '0;
        NEXT,
        WALK_WAIT:      want[i] = link_have[i];
        FREE:           want[i] = !free_busy;
        default:        want[i] = 1'b1;
      endcase
    end
    candidate = want;
    if (copy)  candidate[copy_queue] = 1'b0;
    if (serve) candidate[q] = 1'b0;
  end

  always_comb begin
    pick = '0;
    for (int i = QUEUES - 1; i >= 0; i--)
      if (candidate[i]) pick = 3'(i);
    for (int i = QUEUES - 1; i >= 0; i--)
      if (candidate[i] && i > int'(last_pick)) pick = 3'(i);
  end

  // SERVICE COPY
  state_t      s_state;
  logic [8:0]  s_head, s_first, s_current, s_link_next;
  logic [3:0]  s_word_index, s_cells_left, s_cells_total;
  logic [7:0]  s_words_left, s_frame_words;
  logic        s_flushing, s_starting, s_rewrite, s_fw0_have, s_link_have;
  logic        s_pending, s_credit;
  logic        s_open;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy       <= 1'b0;
      copy_queue <= '0;
      serve      <= 1'b0;
      q          <= '0;
      last_pick  <= '0;
    end else begin
      copy       <= candidate != '0;
      copy_queue <= pick;
      serve      <= copy;
      q          <= copy_queue;
      if (candidate != '0) last_pick <= pick;
    end
  end

  always_ff @(posedge clk) begin
    s_state       <= state[copy_queue];
    s_head        <= head[copy_queue];
    s_link_next   <= next_cell[copy_queue];
    {s_first, s_current, s_word_index, s_starting, s_flushing, s_words_left, s_cells_left}
      <= position[copy_queue];
    {s_frame_words, s_cells_total, s_rewrite} <= frame_size[copy_queue];
    s_fw0_have    <= fw0_have[copy_queue];
    s_link_have   <= link_have[copy_queue];
    s_pending     <= pending[copy_queue] != '0;
    s_credit      <= credit[copy_queue] != '0;
    s_open        <= copy_queue == 3'(HOST) || (link_up[copy_queue[1:0]] && tx_enable[copy_queue[1:0]]);
  end

  assign picked = serve;

  // Next state of the served queue, and the read it needs.
  state_t      n_state;
  logic [8:0]  n_first, n_current;
  logic [3:0]  n_word_index, n_cells_left;
  logic [7:0]  n_words_left;
  logic        n_flushing, n_starting;
  logic        act;                           // the step completes this cycle
  logic        pop;                           // a frame leaves the queue
  logic        data_read;
  logic        to_free;
  logic        last_word;

  assign last_word = s_words_left == 8'd1;

  always_comb begin
    n_state      = s_state;
    n_first      = s_first;
    n_current    = s_current;
    n_word_index = s_word_index;
    n_cells_left = s_cells_left;
    n_words_left = s_words_left;
    n_flushing   = s_flushing;
    n_starting   = s_starting;
    rd_req       = 1'b0;
    rd_addr      = {s_current, s_word_index};
    rd_tag       = '{queue_index: q, kind: KIND_DATA, sop: s_starting, eop: last_word};
    pop          = 1'b0;
    data_read    = 1'b0;
    to_free      = 1'b0;

    case (s_state)
      // The pop reads frame word 0 at once.
      IDLE: if (s_pending && !hold[q]) begin
        rd_req     = 1'b1;
        rd_addr    = {s_head, 4'd1};
        rd_tag     = '{queue_index: q, kind: KIND_FW0, sop: 1'b0, eop: 1'b0};
        pop        = 1'b1;
        n_first    = s_head;
        n_current  = s_head;
        n_flushing = !s_open;
        n_state    = (q == 3'(HOST) || !s_open) ? WAIT : FW1;
      end

      FW1: begin
        rd_req  = 1'b1;
        rd_addr = {s_first, 4'd2};
        rd_tag  = '{queue_index: q, kind: KIND_FW1, sop: 1'b0, eop: 1'b0};
        n_state = WAIT;
      end

      WAIT: if (s_fw0_have) begin
        n_word_index = 4'd3;
        n_starting   = 1'b1;
        n_words_left = s_frame_words;
        n_cells_left = s_cells_total;
        if (s_flushing)                n_state = (s_cells_total == 4'd1) ? FREE : WALK_READ;
        else if (s_rewrite)            n_state = PEEK;
        else if (s_cells_total != 4'd1) n_state = LINK;
        else                           n_state = DATA;
      end

      PEEK: begin
        rd_req  = 1'b1;
        rd_addr = {s_first, 4'd7};
        rd_tag  = '{queue_index: q, kind: KIND_PEEK, sop: 1'b0, eop: 1'b0};
        n_state = (s_cells_total != 4'd1) ? LINK : DATA;
      end

      LINK, WALK_READ: begin
        rd_req  = 1'b1;
        rd_addr = {s_current, 4'd0};
        rd_tag  = '{queue_index: q, kind: KIND_LINK, sop: 1'b0, eop: 1'b0};
        n_state = (s_state == LINK) ? DATA : WALK_WAIT;
      end

      DATA: if (s_credit) begin
        rd_req       = 1'b1;
        data_read    = 1'b1;
        n_starting   = 1'b0;
        n_word_index = s_word_index + 1'b1;
        n_words_left = s_words_left - 1'b1;
        if (last_word) begin
          to_free = !free_busy;
          n_state = free_busy ? FREE : IDLE;
        end else if (s_word_index == 4'd15) begin
          n_state = NEXT;
        end
      end

      // The link read was issued at the start of the cell, so it has normally returned.
      NEXT: if (s_link_have) begin
        n_current    = s_link_next;
        n_word_index = 4'd1;
        n_cells_left = s_cells_left - 1'b1;
        n_state      = (s_cells_left == 4'd2) ? DATA : LINK;
      end

      WALK_WAIT: if (s_link_have) begin
        n_current    = s_link_next;
        n_cells_left = s_cells_left - 1'b1;
        n_state      = (s_cells_left == 4'd2) ? FREE : WALK_READ;
      end

      FREE: if (!free_busy) begin
        to_free = 1'b1;
        n_state = IDLE;
      end

      default: n_state = IDLE;
    endcase

    if (!picked) begin
      rd_req    = 1'b0;
      pop       = 1'b0;
      data_read = 1'b0;
      to_free   = 1'b0;
    end
    act = picked && !rd_yield && n_state != s_state;
    if (rd_yield) begin
      pop       = 1'b0;
      data_read = 1'b0;
      to_free   = 1'b0;
    end
  end

  // A data step that stays in DATA still completes, so it is counted on its own.
  logic step;

  assign step = act || data_read;

  // RETURNS
  logic       fw0_return, link_return;
  logic [2:0] ret_queue;

  assign ret_queue   = ret_tag.queue_index;
  assign fw0_return  = ret_valid && ret_tag.kind == KIND_FW0;
  assign link_return = ret_valid && ret_tag.kind == KIND_LINK;

  // QUEUE STATE IN LUT RAM
  // Fields with a single writer sit in distributed RAM read by the copy stage. The step
  // writes its fields back whole, changed or not, because no other step of the queue can
  // come between its copy and its step. None of them is read after a reset before the
  // frame that uses it has written it.
  always_ff @(posedge clk) begin
    if (step)        position[q] <= {n_first, n_current, n_word_index, n_starting, n_flushing,
                                     n_words_left, n_cells_left};
    if (fw0_return)  frame_size[ret_queue] <= {words_of(ret_data[FW0_LENGTH +: 11]),
                                               ret_data[FW0_CELLS +: 4],
                                               ret_queue != 3'(HOST) && ret_data[FW0_REWRITE]};
    if (link_return) next_cell[ret_queue] <= ret_data[8:0];
  end

  // QUEUE UPDATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= '{default: IDLE};
      pending     <= '0;
      head        <= '0;
      depth       <= '0;
      fw0_have    <= '0;
      link_have   <= '0;
      credit      <= '{default: 5'd16};
    end else begin
      for (int i = 0; i < QUEUES; i++) begin
        logic       here, leave;
        logic [4:0] change;

        here   = step && q == 3'(i);
        leave  = here && pop;
        change = (push[i] ? 5'(push_cells) : 5'd0) -
                 ((released && free_queue == 3'(i)) ? 5'(free_cells) : 5'd0);

        pending[i] <= pending[i] + {{9{leave && !push[i]}}, leave ^ push[i]};
        depth[i]   <= depth[i] + {{5{change[4]}}, change};
        credit[i]  <= credit[i] + {{4{here && data_read && !taken[i]}}, (here && data_read) ^ taken[i]};

        // The slot admits no more than HOST_CAP cells to the host queue.
        if (i == HOST) begin
          pending[i][9:6] <= '0;
          depth[i][9:6]   <= '0;
        end

        if (here) begin
          state[i] <= n_state;
          if (s_state == WAIT) fw0_have[i] <= 1'b0;
          if (s_state == NEXT || s_state == WALK_WAIT || pop) link_have[i] <= 1'b0;
        end

        if (push[i] && push_direct) head[i] <= push_first;
        else if (fw0_return && ret_queue == 3'(i) && ret_data[FW0_LINKED])
          head[i] <= ret_data[FW0_NEXT +: 9];

        if (fw0_return && ret_queue == 3'(i))  fw0_have[i]  <= 1'b1;
        if (link_return && ret_queue == 3'(i)) link_have[i] <= 1'b1;
      end
    end
  end

  assign empty = {pending[4] == '0, pending[3] == '0, pending[2] == '0,
                  pending[1] == '0, pending[0] == '0};

  // FREE REQUEST
  // The depth drops in the cycle after the hand-over, from the registered count.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_busy  <= 1'b0;
      released   <= 1'b0;
      free_queue <= '0;
      free_first <= '0;
      free_last  <= '0;
      free_cells <= '0;
    end else begin
      released <= to_free && step;
      if (to_free && step) begin
        free_busy  <= 1'b1;
        free_queue <= q;
        free_first <= s_first;
        free_last  <= s_current;
        free_cells <= s_cells_total;
      end else if (free_ack) begin
        free_busy <= 1'b0;
      end
    end
  end

  assign free_req = free_busy;

  // PORT OUTPUT FIFOS
  // The four port FIFOs share one block RAM of 16 words a port. The ports take turns at its
  // read port, and a port is read only into a free output register, which takes the RAM
  // output with no logic in between. The credits count the output register with the RAM.
  (* ram_style = "block", no_rw_check *) logic [69:0] port_words [64];

  logic [3:0][4:0]  fill_index;               // the top bit tells a full RAM from an empty one
  logic [3:0][4:0]  drain_index;
  logic [3:0]       stored;                   // words in the RAM, not yet read
  logic             fill;
  logic [1:0]       fill_port;
  logic [1:0]       turn;
  logic             drain;
  logic             landing;
  logic [1:0]       landing_port;
  logic [69:0]      ram_word;
  logic [3:0]       out_valid;
  logic [3:0][69:0] out_word;

  // A word never lands on a slot that is being read, because the reader writes a slot only
  // after its credit came back from the output register.
  assign fill      = word_write[3:0] != '0;
  assign fill_port = {word_write[3] || word_write[2], word_write[3] || word_write[1]};
  assign drain     = stored[turn] && !out_valid[turn];

  for (genvar p = 0; p < 4; p++) begin : level
    assign stored[p] = fill_index[p] != drain_index[p];
  end

  always_ff @(posedge clk) begin
    if (fill) port_words[{fill_port, fill_index[fill_port][3:0]}] <= {word_abort, word_bytes, word_eop, word_sop, word_data};
  end

  always_ff @(posedge clk) begin
    if (drain) ram_word <= port_words[{turn, drain_index[turn][3:0]}];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_index   <= '0;
      drain_index  <= '0;
      turn         <= '0;
      landing      <= 1'b0;
      landing_port <= '0;
      out_valid    <= '0;
    end else begin
      turn         <= turn + 1'b1;
      landing      <= drain;
      landing_port <= turn;
      for (int p = 0; p < 4; p++) begin
        if (fill && fill_port == 2'(p))   fill_index[p]  <= fill_index[p] + 1'b1;
        if (drain && turn == 2'(p))       drain_index[p] <= drain_index[p] + 1'b1;
        if (landing && landing_port == 2'(p)) out_valid[p] <= 1'b1;
        else if (tx_ready[p])                 out_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      if (landing && landing_port == 2'(p)) out_word[p] <= ram_word;
  end

  for (genvar p = 0; p < 4; p++) begin : port
    assign tx_valid[p]  = out_valid[p];
    assign tx_data[p]   = out_word[p][63:0];
    assign tx_sop[p]    = out_word[p][64];
    assign tx_eop[p]    = out_word[p][65];
    assign tx_bytes[p]  = out_word[p][68:66];
    assign tx_status[p] = {3'd0, out_word[p][69] && out_word[p][65]};
    assign taken[p]     = tx_valid[p] && tx_ready[p];
  end

  // HOST OUTPUT FIFO
  logic [84:0] host_word;

  nf_egress_fifo #(
    .WIDTH (85)
  ) host_fifo (
    .clk        (clk),
    .rst        (rst),
    .write      (word_write[HOST]),
    .write_data ({word_side, word_abort, word_bytes, word_eop, word_sop, word_data}),
    .read_valid (host_valid),
    .read_ready (host_ready),
    .read_data  (host_word)
  );

  assign host_data   = host_word[63:0];
  assign host_sop    = host_word[64];
  assign host_eop    = host_word[65];
  assign host_bytes  = host_word[68:66];
  assign host_abort  = host_word[69] && host_word[65];
  assign {host_code, host_port, host_length} = host_word[84:70];
  assign taken[HOST] = host_valid && host_ready;

  // PORT LEVELS
  logic [3:0][3:0] sent;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sent         <= '0;
      progress     <= '0;
      tx_gap_short <= '0;
      busy         <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (taken[p] && tx_eop[p]) begin
          sent[p] <= sent[p] + 1'b1;
          if (sent[p] == 4'd15) progress[p] <= !progress[p];
        end
        tx_gap_short[p] <= depth[p] > high_water[p];
        busy[p]         <= depth[p] != '0 && link_up[p] && tx_enable[p];
      end
    end
  end

endmodule
