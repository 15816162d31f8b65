// Last slot of a slice: queues each record's frame on its port or the host queue, or frees it.
module nf_egress_slot
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t, nf_pkg::desc_t;
  import nf_pkg::STAGE_EGRESS, nf_pkg::STAGE_HOST, nf_pkg::STAGE_DROP;
  import nf_pkg::CLS_TCP, nf_pkg::CLS_UDP;
  import nf_pkg::DROP_NONE, nf_pkg::DROP_CONFIG, nf_pkg::DROP_POLICY;
  import nf_pkg::DROP_QUEUE_CAP, nf_pkg::DROP_EXCEPTION;
  import nf_buffer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              rec_valid,
  output logic              rec_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // egress reads a few fields, and the TCP sideband ends here
  input  meta_t             rec_meta,
  input  tcp_sb_t           rec_tcp,
  input  desc_t             rec_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]        link_up,
  input  logic [3:0]        tx_enable,
  input  logic [3:0][9:0]   queue_cap,
  input  logic [4:0][9:0]   queue_depth,      // four ports, then the host queue
  input  logic [4:0]        queue_empty,
  output logic [4:0]        hold,
  output logic [4:0]        push,
  output logic [8:0]        push_first,
  output logic [3:0]        push_cells,
  output logic              push_direct,

  output logic              wr_req,
  output logic [12:0]       wr_addr,
  output logic [63:0]       wr_data,
  output logic [7:0]        wr_strobe,
  input  logic              wr_grant,

  output logic              walk_req,
  output logic [8:0]        walk_first,
  output logic [3:0]        walk_cells,
  input  logic              walk_ack,

  input  logic [31:0]       exc_rate,         // [15:0] tokens a tick, [31:16] depth
  input  logic              exc_rate_load,    // the rate register was written

  output logic              count_forwarded,
  output logic              count_to_host,
  output logic              count_drop,
  output logic [3:0]        drop_reason
);

  typedef enum logic [3:0] {IDLE, SELECT, DECIDE, FW0, FW1, MAC, FILL, TAKE, LINK, DROP} state_t;

  // RECORD
  state_t      state;
  logic [47:0] dst_mac;
  logic [31:0] src_ip, dst_ip;
  logic [15:0] src_port, dst_port;
  logic        rewritable;
  logic        vlan;
  logic        udp;
  logic        code;
  logic [2:0]  in_port;
  logic [8:0]  first;
  logic [10:0] length;
  logic [15:0] arrival;
  logic [3:0]  cells;
  logic [2:0]  queue;                         // 0 to 3 ports, 4 host
  logic [3:0]  reason;
  logic        forward, to_host;
  logic [12:0] tails [8];                     // {cells, first cell} of each queue's last frame
  logic [12:0] tail;                          // the link write rewrites the cell count too
  logic        tail_empty;

  // QUEUE CHECK
  // The queue's room and state are registered in SELECT, so DECIDE has one compare left.
  logic [10:0] room;
  logic        open;

  // TOKEN BUCKET
  // The refill rate * ticks is built one hexadecimal digit of ticks a cycle, most significant
  // first, from a table of the 16 multiples of the rate in LUT RAM. It saturates at 2^16,
  // above any depth. The table is rebuilt in 16 cycles after reset and after every rate
  // write, and a host record waits for it.
  logic [19:0] multiple [16];
  logic [3:0]  build_index;
  logic        building;
  logic [19:0] build_value;
  logic [15:0] tokens;
  logic [15:0] last_tick;
  logic [15:0] ticks;
  logic [16:0] refill;
  logic [2:0]  steps;
  logic [20:0] widened;
  logic        saturated;
  logic [17:0] filled;
  logic [15:0] bucket_depth;

  assign bucket_depth = exc_rate[31:16];
  assign widened      = {5'd0, refill[11:0], 4'd0} + 21'(multiple[ticks[15:12]]);

  // A running sum of 2^12 or more saturates after the shift whatever is added, so only the
  // carry out of the low sum is left after the adder.
  assign saturated    = refill[16:12] != '0 || widened[20:16] != '0;

  always_ff @(posedge clk) begin
    if (building) multiple[build_index] <= build_value;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      building    <= 1'b1;
      build_index <= '0;
      build_value <= '0;
    end else if (exc_rate_load) begin
      building    <= 1'b1;
      build_index <= '0;
      build_value <= '0;
    end else if (building) begin
      build_index <= build_index + 1'b1;
      build_value <= build_value + 20'(exc_rate[15:0]);
      building    <= build_index != 4'd15;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refill <= '0;
      ticks  <= '0;
      steps  <= '0;
    end else if (state == IDLE && rec_valid) begin
      refill <= '0;
      ticks  <= rec_desc.arrival - last_tick;
      steps  <= 3'd4;
    end else if (steps != '0 && !building) begin
      refill <= saturated ? 17'h10000 : widened[16:0];
      ticks  <= {ticks[11:0], 4'd0};
      steps  <= steps - 1'b1;
    end
  end

  // FRAME WORDS
  logic [63:0] fw0_word, fw1_word, mac_word;

  always_comb begin
    fw0_word = '0;
    fw0_word[FW0_LENGTH +: 11] = length;
    fw0_word[FW0_CELLS +: 4]   = cells;
    if (queue == 3'd4) begin
      fw0_word[FW0_CODE]         = code;
      fw0_word[FW0_IN_PORT +: 3] = in_port;
    end else begin
      fw0_word[FW0_REWRITE]      = rewritable;
      fw0_word[FW0_TAGGED]       = vlan;
      fw0_word[FW0_UDP]          = udp;
      fw0_word[FW0_SRC_IP +: 32] = src_ip;
    end

    fw1_word = {dst_ip, src_port, dst_port};
    for (int i = 0; i < 6; i++) mac_word[8*i +: 8] = dst_mac[40 - 8*i +: 8];
    mac_word[63:48] = '0;
  end

  always_comb begin
    wr_req    = 1'b0;
    wr_addr   = {first, 4'd1};
    wr_data   = fw0_word;
    wr_strobe = 8'hFF;
    case (state)
      FW0: wr_req = 1'b1;
      FW1: begin
        wr_req  = 1'b1;
        wr_addr = {first, 4'd2};
        wr_data = fw1_word;
      end
      MAC: begin
        wr_req    = 1'b1;
        wr_addr   = {first, 4'd3};
        wr_data   = mac_word;
        wr_strobe = 8'h3F;
      end
      LINK: begin
        wr_req    = !tail_empty;
        wr_addr   = {tail[8:0], 4'd1};
        wr_data   = 64'({tail[12:9], 1'b1, first});
        wr_strobe = 8'h03;
      end
      default: wr_req = 1'b0;
    endcase
  end

  assign rec_ready   = state == IDLE && !rst;   // IDLE is the reset state
  assign walk_req    = state == DROP;
  assign walk_first  = first;
  assign walk_cells  = cells;
  assign push_first  = first;
  assign push_cells  = cells;
  assign push_direct = tail_empty;

  always_comb begin
    push = '0;
    if (state == LINK && (tail_empty || wr_grant)) push[queue] = 1'b1;
  end

  // A queue's tail is read only while the queue holds a frame, and every push writes it.
  assign tail = tails[queue];

  always_ff @(posedge clk) begin
    if (state == LINK && (tail_empty || wr_grant)) tails[queue] <= {cells, first};
  end

  // The queue's empty flag is registered for the link write. Under hold it settles two
  // cycles after DECIDE, and LINK comes at least four cycles after it.
  always_ff @(posedge clk) tail_empty <= queue_empty[queue];

  // RECORD SEQUENCE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      dst_mac         <= '0;
      src_ip          <= '0;
      dst_ip          <= '0;
      src_port        <= '0;
      dst_port        <= '0;
      rewritable      <= 1'b0;
      vlan          <= 1'b0;
      udp             <= 1'b0;
      code            <= 1'b0;
      in_port         <= '0;
      first           <= '0;
      length          <= '0;
      arrival         <= '0;
      cells           <= '0;
      queue           <= '0;
      reason          <= '0;
      forward         <= 1'b0;
      to_host         <= 1'b0;
      room            <= '0;
      open            <= 1'b0;
      hold            <= '0;
      tokens          <= 16'd64;
      last_tick       <= '0;
      filled          <= '0;
      count_forwarded <= 1'b0;
      count_to_host   <= 1'b0;
      count_drop      <= 1'b0;
      drop_reason     <= '0;
    end else begin
      count_forwarded <= 1'b0;
      count_to_host   <= 1'b0;
      count_drop      <= 1'b0;
      if (exc_rate_load) tokens <= bucket_depth;

      case (state)
        IDLE: if (rec_valid) begin
          dst_mac    <= rec_meta.dst_mac;
          src_ip     <= rec_meta.src_ip;
          dst_ip     <= rec_meta.dst_ip;
          src_port   <= rec_meta.src_port;
          dst_port   <= rec_meta.dst_port;
          rewritable <= rec_meta.rewrite &&
                        (rec_meta.frame_class[4:0] == CLS_TCP || rec_meta.frame_class[4:0] == CLS_UDP);
          vlan     <= rec_meta.frame_class[5];
          udp        <= rec_meta.frame_class[4:0] == CLS_UDP;
          code       <= rec_meta.acl_host;
          in_port    <= rec_meta.in_port;
          first      <= rec_desc.first_cell;
          length     <= rec_desc.length;
          arrival    <= rec_desc.arrival;
          cells      <= cells_of(rec_desc.length);
          queue      <= (rec_meta.next_stage == STAGE_HOST) ? 3'd4 : {1'b0, rec_meta.out_port[1:0]};
          forward    <= rec_meta.drop_reason == DROP_NONE && rec_meta.next_stage == STAGE_EGRESS;
          to_host    <= rec_meta.drop_reason == DROP_NONE && rec_meta.next_stage == STAGE_HOST;
          if (rec_meta.drop_reason != DROP_NONE)         reason <= rec_meta.drop_reason;
          else if (rec_meta.next_stage == STAGE_DROP)    reason <= DROP_POLICY;
          else if (rec_meta.next_stage == STAGE_EGRESS)  reason <= DROP_QUEUE_CAP;
          else if (rec_meta.next_stage == STAGE_HOST)    reason <= DROP_EXCEPTION;
          else                                           reason <= DROP_CONFIG;
          state      <= SELECT;
        end

        SELECT: begin
          if (queue == 3'd4) begin
            room <= 11'(HOST_CAP) - 11'(queue_depth[4]);
            open <= 1'b1;
          end else begin
            room <= 11'(queue_cap[queue[1:0]]) - 11'(queue_depth[queue]);
            open <= link_up[queue[1:0]] && tx_enable[queue[1:0]];
          end
          state <= DECIDE;
        end

        // A full host queue drops the frame before it takes a token. A cap lowered below
        // the depth leaves the room negative, and the sign bit drops the frame.
        DECIDE: begin
          if ((forward || to_host) && open && !room[10] && 11'(cells) <= room) begin
            hold[queue] <= 1'b1;
            state       <= FW0;
          end else begin
            state <= DROP;
          end
        end

        FW0: if (wr_grant) state <= to_host ? FILL : FW1;

        FW1: if (wr_grant) state <= MAC;

        MAC: if (wr_grant) state <= LINK;

        FILL: if (steps == '0 && !building) begin
          filled    <= 18'(tokens) + 18'(refill);
          last_tick <= arrival;
          state     <= TAKE;
        end

        TAKE: begin
          if (filled == '0 || bucket_depth == '0) begin
            tokens  <= '0;
            hold[4] <= 1'b0;
            state   <= DROP;
          end else begin
            tokens <= (filled > 18'(bucket_depth)) ? bucket_depth - 1'b1 : filled[15:0] - 1'b1;
            state  <= LINK;
          end
        end

        LINK: if (tail_empty || wr_grant) begin
          hold[queue]       <= 1'b0;
          count_forwarded   <= !to_host;
          count_to_host     <= to_host;
          state             <= IDLE;
        end

        DROP: if (walk_ack) begin
          count_drop  <= 1'b1;
          drop_reason <= reason;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
