// Rewrite of IPv4 addresses and ports with RFC 1624 checksum updates on the buffer's read returns.
module nf_rewrite
  import nf_buffer_pkg::*;
#(
  parameter int QUEUES = 5,                       // the last one is the host queue
  parameter int SIDE_W = 15
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     in_valid,
  input  read_tag_t                in_tag,
  input  logic [63:0]              in_data,
  input  logic                     in_parity_error,

  output logic [QUEUES-1:0]        word_write,
  output logic [63:0]              word_data,
  output logic                     word_sop,
  output logic                     word_eop,
  output logic [2:0]               word_bytes,
  output logic                     word_abort,
  output logic [SIDE_W-1:0]        word_side    // host queue: {code, ingress port, length}
);

  // The checksums follow equation 3 of RFC 1624 over every address and port word, changed or
  // not. With ~m = -m modulo 0xFFFF, the new checksum is HC + sum(m - m') modulo 0xFFFF, so
  // each frame keeps a plain sum of m + ~m' and folds it once, at the checksum word. The
  // peek read of data word 4 brings the last address halves in ahead of data word 3, which
  // holds the IPv4 checksum.

  // INPUT REGISTER
  // The returns are registered here once more, because they arrive from the far side of the
  // buffer and fan out to every queue's context.
  logic        ret_valid;
  read_tag_t   ret_tag;
  logic [63:0] ret_data;
  logic        ret_parity_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ret_valid <= 1'b0;
    else     ret_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    ret_tag          <= in_tag;
    ret_data         <= in_data;
    ret_parity_error <= in_parity_error;
  end

  // CONTEXT PER QUEUE
  // Everything sits in distributed RAM read by queue. A queue's returns start with frame
  // word 0, which sets its whole context, so nothing is read after a reset before it has
  // been written.
  typedef struct packed {
    logic       rewrite;
    logic       vlan;
    logic       udp;
    logic       error;                      // a parity error hit the frame
    logic       ports_known;
    logic [3:0] word;
  } context_t;

  context_t                 contexts     [8];
  context_t                 queue_context, next_context;
  logic [31:0]              ram_ports    [8];
  logic [SIDE_W+2:0]        ram_side     [8];     // {bytes of the last word, side}
  logic [17:0]              ram_halves   [8];     // {source port, destination port, checksum}
  logic [19:0]              ram_sum      [8];

  logic [2:0] ret_id;
  logic is_fw0, is_fw1, is_data, is_peek;

  assign ret_id        = ret_tag.queue_index;
  assign queue_context = contexts[ret_id];
  logic ihl_here;
  logic [5:0] port_half;                          // always odd

  assign port_half = (queue_context.vlan ? 6'd9 : 6'd7) +
                     {1'b0, queue_context.vlan ? ret_data[19:16] : ret_data[51:48], 1'b0};

  assign is_fw0   = ret_valid && ret_tag.kind == KIND_FW0;
  assign is_fw1   = ret_valid && ret_tag.kind == KIND_FW1;
  assign is_data  = ret_valid && ret_tag.kind == KIND_DATA;
  assign is_peek  = ret_valid && ret_tag.kind == KIND_PEEK;
  assign ihl_here = is_data && queue_context.word == (queue_context.vlan ? 4'd2 : 4'd1);

  always_ff @(posedge clk) begin
    if (is_fw0) begin
      ram_side[ret_id]   <= {ret_data[FW0_LENGTH +: 3], SIDE_W'({ret_data[FW0_CODE],
                             ret_data[FW0_IN_PORT +: 3], ret_data[FW0_LENGTH +: 11]})};
    end
    if (is_fw1) begin
      ram_ports[ret_id]  <= ret_data[31:0];
    end
    if (ihl_here && queue_context.rewrite)
      ram_halves[ret_id] <= {port_half, port_half + 6'd1,
                             port_half + (queue_context.udp ? 6'd3 : 6'd8)};
  end

  always_comb begin
    next_context       = queue_context;
    next_context.error = queue_context.error || ret_parity_error;
    if (is_data && queue_context.word != 4'd15) next_context.word = queue_context.word + 1'b1;
    if (ihl_here && queue_context.rewrite)      next_context.ports_known = 1'b1;
    if (is_fw0) begin
      next_context.rewrite     = ret_id < 3'(QUEUES - 1) && ret_data[FW0_REWRITE];
      next_context.vlan        = ret_data[FW0_TAGGED];
      next_context.udp         = ret_data[FW0_UDP];
      next_context.error       = ret_parity_error;
      next_context.word        = '0;
      next_context.ports_known = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) contexts[ret_id] <= next_context;
  end

  // ADDRESS LANES
  // Each lane keeps the one address half that it can hold, which is half (lane + 3) mod 4
  // of {source, destination} untagged and half (lane + 1) mod 4 tagged. Both candidates
  // of a lane sit at the same place in frame words 0 and 1, so only the write enable
  // depends on the tag.
  logic [3:0][15:0] lane_address;
  logic             fw_tagged;

  assign fw_tagged = is_fw0 ? ret_data[FW0_TAGGED] : queue_context.vlan;

  for (genvar k = 0; k < 4; k++) begin : address_lane
    localparam int PLAIN  = (k + 3) % 4;
    localparam int TAGGED = (k + 1) % 4;

    logic [15:0] words [8];
    logic        source;                      // the lane holds a source address half

    assign source = fw_tagged ? TAGGED < 2 : PLAIN < 2;

    always_ff @(posedge clk) begin
      if (source ? is_fw0 : is_fw1) words[ret_id] <= ret_data[((k % 2 == 1) ? 48 : 32) +: 16];
    end

    assign lane_address[k] = words[ret_id];
  end

  // STAGE W
  logic              w_valid, w_active, w_peek, w_reset;
  logic [2:0]        w_id;
  logic [63:0]       w_data;
  logic              w_sop, w_eop, w_abort;
  logic [SIDE_W+2:0] w_side;
  logic [3:0]        w_word;
  logic              w_tagged, w_udp, w_known;
  logic [5:0]        w_port_half, w_dport_half, w_check_half;
  logic [3:0][15:0]  w_address;
  logic [31:0]       w_ports;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      w_valid         <= 1'b0;
      w_active        <= 1'b0;
      w_reset         <= 1'b0;
    end else begin
      w_valid  <= is_data;
      w_reset  <= is_fw0;
      w_active <= (is_data || is_peek) && queue_context.rewrite;
    end
  end

  always_ff @(posedge clk) begin
    w_id        <= ret_id;
    w_data      <= ret_data;
    w_peek      <= is_peek;
    w_sop       <= ret_tag.sop;
    w_eop       <= ret_tag.eop;
    w_abort     <= queue_context.error || ret_parity_error;
    w_side      <= ram_side[ret_id];
    w_word      <= is_peek ? 4'd4 : queue_context.word;
    w_tagged    <= queue_context.vlan;
    w_udp       <= queue_context.udp;
    w_known     <= queue_context.ports_known;
    {w_port_half, w_dport_half, w_check_half} <= ram_halves[ret_id];
    w_address   <= lane_address;
    w_ports     <= ram_ports[ret_id];
  end

  // LANE DECODE
  // Each lane's role is found from the halfword index and registered, and the next stage
  // selects the new halfword and forms its term. The source port starts at an odd halfword,
  // so it lies in lane 1 or 3 and the destination port in lane 0 or 2, and the VLAN tag
  // fixes which address half a lane can hold. Every lane therefore chooses from three values.
  localparam logic [1:0] LANE_OLD     = 2'd0;
  localparam logic [1:0] LANE_PORT    = 2'd1;
  localparam logic [1:0] LANE_ADDRESS = 2'd2;

  logic [4:0]       l3_half;                      // halfword index of the IPv4 header
  logic [5:0]       l4_check;
  logic             ports_known;
  logic [3:0][1:0]  lane_role;
  logic [3:0]       lane_summed;
  logic             check_here;
  logic [1:0]       check_lane;
  logic             check_udp;
  logic [15:0]      check_old;

  assign l3_half     = w_tagged ? 5'd9 : 5'd7;
  assign l4_check    = w_check_half;
  assign ports_known = w_active && !w_peek && w_known;

  always_comb begin
    check_here = 1'b0;
    check_lane = '0;
    check_udp  = 1'b0;
    check_old  = '0;
    for (int k = 0; k < 4; k++) begin
      logic [5:0] half;
      logic [5:0] address;
      logic       is_address, is_port;

      half        = {w_word, 2'(k)};
      address     = half - 6'(l3_half + 5'd6);
      is_address  = w_active && address < 6'd4 && (w_word == 4'd3 || w_word == 4'd4);
      is_port     = ports_known && half == (k % 2 == 1 ? w_port_half : w_dport_half);

      lane_summed[k] = (is_address && (w_peek || w_word == 4'd3)) || is_port;
      if (is_address)   lane_role[k] = LANE_ADDRESS;
      else if (is_port) lane_role[k] = LANE_PORT;
      else              lane_role[k] = LANE_OLD;

      if (w_active && !w_peek && (half == 6'(l3_half + 5'd5) || (ports_known && half == l4_check))) begin
        check_here = 1'b1;
        check_lane = 2'(k);
        check_udp  = ports_known && half == l4_check && w_udp;
        check_old  = {w_data[16*k +: 8], w_data[16*k + 8 +: 8]};
      end
    end
  end

  // STAGE D
  logic              d_valid, d_reset, d_sum;
  logic [2:0]        d_id;
  logic [63:0]       d_data;
  logic              d_sop, d_eop, d_abort;
  logic [SIDE_W+2:0] d_side;
  logic [3:0][1:0]   d_role;
  logic [3:0]        d_summed;
  logic [3:0][15:0]  d_address;
  logic [31:0]       d_ports;
  logic              d_check, d_check_udp;
  logic [1:0]        d_check_lane;
  logic [15:0]       d_check_old;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_reset <= 1'b0;
      d_sum   <= 1'b0;
    end else begin
      d_valid <= w_valid;
      d_reset <= w_reset;
      d_sum   <= w_active;
    end
  end

  always_ff @(posedge clk) begin
    d_id         <= w_id;
    d_data       <= w_data;
    d_sop        <= w_sop;
    d_eop        <= w_eop;
    d_abort      <= w_abort;
    d_side       <= w_side;
    d_role       <= lane_role;
    d_summed     <= lane_summed;
    d_address    <= w_address;
    d_ports      <= w_ports;
    d_check      <= check_here;
    d_check_lane <= check_lane;
    d_check_udp  <= check_udp;
    d_check_old  <= check_old;
  end

  // LANE VALUES
  logic [3:0][15:0] old_half, new_half, new_inverse;
  logic [3:0][16:0] term;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      old_half[k] = {d_data[16*k +: 8], d_data[16*k + 8 +: 8]};
      case (d_role[k])
        LANE_PORT:    new_half[k] = (k % 2 == 1) ? d_ports[31:16] : d_ports[15:0];
        LANE_ADDRESS: new_half[k] = d_address[k];
        default:      new_half[k] = old_half[k];
      endcase
      new_inverse[k] = ~new_half[k];
      term[k]        = d_summed[k] ? 17'(old_half[k]) + 17'(new_inverse[k]) : '0;
    end
  end

  // STAGE X
  logic              x_valid, x_reset, x_sum;
  logic [2:0]        x_id;
  logic [63:0]       x_data;
  logic              x_sop, x_eop, x_abort;
  logic [SIDE_W+2:0] x_side;
  logic [3:0][16:0]  x_term;
  logic              x_check, x_check_udp;
  logic [1:0]        x_check_lane;
  logic [15:0]       x_check_old;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_reset <= 1'b0;
      x_sum   <= 1'b0;
    end else begin
      x_valid <= d_valid;
      x_reset <= d_reset;
      x_sum   <= d_sum;
    end
  end

  always_ff @(posedge clk) begin
    x_id         <= d_id;
    x_sop        <= d_sop;
    x_eop        <= d_eop;
    x_abort      <= d_abort;
    x_side       <= d_side;
    x_term       <= term;
    x_check      <= d_check;
    x_check_lane <= d_check_lane;
    x_check_udp  <= d_check_udp;
    x_check_old  <= d_check_old;
    for (int k = 0; k < 4; k++) x_data[16*k +: 16] <= {new_half[k][7:0], new_half[k][15:8]};
  end

  // STAGE V
  logic              v_valid, v_reset, v_sum;
  logic [2:0]        v_id;
  logic [63:0]       v_data;
  logic              v_sop, v_eop, v_abort;
  logic [SIDE_W+2:0] v_side;
  logic [18:0]       v_lane_sum;
  logic              v_check, v_check_udp;
  logic [1:0]        v_check_lane;
  logic [15:0]       v_check_old;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v_valid <= 1'b0;
      v_reset <= 1'b0;
      v_sum   <= 1'b0;
    end else begin
      v_valid <= x_valid;
      v_reset <= x_reset;
      v_sum   <= x_sum;
    end
  end

  always_ff @(posedge clk) begin
    v_id         <= x_id;
    v_data       <= x_data;
    v_sop        <= x_sop;
    v_eop        <= x_eop;
    v_abort      <= x_abort;
    v_side       <= x_side;
    v_lane_sum   <= (19'(x_term[0]) + 19'(x_term[1])) + (19'(x_term[2]) + 19'(x_term[3]));
    v_check      <= x_check;
    v_check_lane <= x_check_lane;
    v_check_udp  <= x_check_udp;
    v_check_old  <= x_check_old;
  end

  // STAGE Y
  logic [19:0]       sum_after;
  logic              y_valid;
  logic [2:0]        y_id;
  logic [63:0]       y_data;
  logic              y_sop, y_eop, y_abort;
  logic [SIDE_W+2:0] y_side;
  logic              y_check, y_check_udp;
  logic [1:0]        y_check_lane;
  logic [15:0]       y_check_old;
  logic [20:0]       y_total;

  assign sum_after = ram_sum[v_id] + 20'(v_lane_sum);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) y_valid <= 1'b0;
    else     y_valid <= v_valid;
  end

  always_ff @(posedge clk) begin
    if (v_reset)    ram_sum[v_id] <= '0;
    else if (v_sum) ram_sum[v_id] <= sum_after;
    y_id         <= v_id;
    y_data       <= v_data;
    y_sop        <= v_sop;
    y_eop        <= v_eop;
    y_abort      <= v_abort;
    y_side       <= v_side;
    y_check      <= v_check;
    y_check_udp  <= v_check_udp;
    y_check_lane <= v_check_lane;
    y_check_old  <= v_check_old;
    y_total      <= 21'(sum_after) + 21'(v_check_old);
  end

  // STAGE Z
  // The first fold is registered, and the second fold and its special values are decided
  // from it in the last stage.
  logic              z_valid;
  logic [2:0]        z_id;
  logic [63:0]       z_data;
  logic              z_sop, z_eop, z_abort;
  logic [SIDE_W+2:0] z_side;
  logic              z_check, z_check_udp;
  logic [1:0]        z_check_lane;
  logic [15:0]       z_check_old;
  logic [16:0]       z_fold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) z_valid <= 1'b0;
    else     z_valid <= y_valid;
  end

  always_ff @(posedge clk) begin
    z_id         <= y_id;
    z_data       <= y_data;
    z_sop        <= y_sop;
    z_eop        <= y_eop;
    z_abort      <= y_abort;
    z_side       <= y_side;
    z_check      <= y_check;
    z_check_udp  <= y_check_udp;
    z_check_lane <= y_check_lane;
    z_check_old  <= y_check_old;
    z_fold       <= 17'(y_total[15:0]) + 17'(y_total[20:16]);
  end

  // OUTPUT
  // The first fold is at most 0x1001E, so the second fold is 0xFFFF only for a first fold of
  // 0xFFFF, and zero only for a first fold of zero. Its carry never passes bit 4.
  logic [15:0] fold_twice;
  logic [15:0] check_new;
  logic        fold_ones, fold_zero;

  assign fold_twice = {z_fold[15:5], z_fold[4:0] + 5'(z_fold[16])};
  assign fold_ones  = z_fold == 17'h0FFFF;
  assign fold_zero  = z_fold == 17'h00000;

  // A sum of 0xFFFF is zero modulo 0xFFFF. A UDP checksum of zero was never sent and stays
  // zero, and a new UDP checksum of zero goes out as 0xFFFF.
  always_comb begin
    check_new = fold_ones ? 16'h0000 : fold_twice;
    if (z_check_udp) begin
      if (z_check_old == 16'h0000)     check_new = 16'h0000;
      else if (fold_ones || fold_zero) check_new = 16'hFFFF;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) word_write <= '0;
    else begin
      word_write <= '0;
      if (z_valid) word_write[z_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= z_data;
    if (z_check) word_data[16*z_check_lane +: 16] <= {check_new[7:0], check_new[15:8]};
    word_sop   <= z_sop;
    word_eop   <= z_eop;
    word_bytes <= z_side[SIDE_W +: 3];
    word_abort <= z_abort;
    word_side  <= z_side[SIDE_W-1:0];
  end

endmodule
