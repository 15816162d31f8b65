// Header parser of one receive port, a passive tap that releases one result per frame.
module nf_parser
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t;
  import nf_pkg::RXS_RUNT, nf_pkg::RXS_ABORT;
  import nf_pkg::CLS_TCP, nf_pkg::CLS_UDP, nf_pkg::CLS_ICMP, nf_pkg::CLS_IP_OTHER;
  import nf_pkg::CLS_FRAGMENT, nf_pkg::CLS_IPV6, nf_pkg::CLS_ARP, nf_pkg::CLS_OTHER;
  import nf_pkg::CLS_MALFORMED, nf_pkg::CLS_RX_ERROR;
#(
  parameter logic [2:0] PORT = 3'd0     // global port
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  input  logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [2:0]  rx_bytes,
  input  logic [3:0]  rx_status,

  output logic        parse_valid,
  output meta_t       parse_meta,
  output tcp_sb_t     parse_tcp,
  output logic [10:0] parse_length,
  output logic [3:0]  parse_status
);

  // HOLD AND LOOKAHEAD
  // A word is processed once the next word of its frame arrives or at once when it ends the
  // frame, so every window sees its own eight bytes and the first six of the next word.
  logic        fire;
  logic        held;
  logic [63:0] held_data;
  logic        held_sop, held_eop;
  logic [2:0]  held_bytes;
  logic [3:0]  held_status;
  logic        step;
  logic [47:0] ahead;
  logic [7:0]  next_word;
  logic [7:0]  word;

  assign fire    = rx_valid && rx_ready;
  assign step = held && (held_eop || fire);
  assign ahead   = held_eop ? 48'd0 : rx_data[47:0];
  assign word    = held_sop ? 8'd0 : next_word;

  always_ff @(posedge clk) begin
    if (fire) begin
      held_data   <= rx_data;
      held_sop    <= rx_sop;
      held_eop    <= rx_eop;
      held_bytes  <= rx_bytes;
      held_status <= rx_status;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held      <= 1'b0;
      next_word <= '0;
    end else begin
      if (fire)         held <= 1'b1;
      else if (step) held <= 1'b0;
      if (step && word != 8'hFF) next_word <= word + 8'd1;
    end
  end

  // WINDOW BYTES
  logic [7:0] window [14];

  always_comb begin
    for (int i = 0; i < 8; i++) window[i] = held_data[8*i +: 8];
    for (int i = 0; i < 6; i++) window[8+i] = ahead[8*i +: 8];
  end

  // EARLY FIELDS
  // The tag, IHL and data offset are taken at the processing stage because the option scan
  // of the very next window depends on them. Header positions count 4-byte units from
  // byte 2, so the IPv4 header starts at unit 3 (untagged) or 4 (tagged).
  logic       vlan_tagged;
  logic [7:0] version_ihl;
  logic [3:0] data_offset;
  logic       tag_here;
  logic [4:0] l4_half;
  logic [3:0] offset_word;                // word and half of the data offset byte
  logic       offset_odd;
  logic [3:0] region_word;                // word and half of the first option byte
  logic       region_odd;
  logic       offset_here;
  logic [3:0] offset_new;

  assign tag_here    = window[4] == 8'h81 && window[5] == 8'h00;
  assign offset_here = step && {4'd0, offset_word} == word;
  assign offset_new  = offset_odd ? window[6][7:4] : window[2][7:4];

  function automatic logic [14:0] header_units(input logic [4:0] l3, input logic [3:0] ihl);
    logic [4:0] l4, offset, region;
    l4     = l3 + {1'b0, ihl};
    offset = l4 + 5'd3;
    region = l4 + 5'd5;
    return {l4, offset, region};
  endfunction

  always_ff @(posedge clk) begin
    logic [14:0] units;
    units = '0;
    if (step && word == 8'd1) begin
      vlan_tagged <= tag_here;
      units = header_units(5'd3, window[6][3:0]);
      if (!tag_here) begin
        version_ihl <= window[6];
        l4_half     <= units[14:10];
        offset_word <= units[9:6];
        offset_odd  <= units[5];
        region_word <= units[4:1];
        region_odd  <= units[0];
      end
    end
    if (step && word == 8'd2 && vlan_tagged) begin
      units = header_units(5'd4, window[2][3:0]);
      version_ihl <= window[2];
      l4_half     <= units[14:10];
      offset_word <= units[9:6];
      offset_odd  <= units[5];
      region_word <= units[4:1];
      region_odd  <= units[0];
    end
    if (offset_here) data_offset <= offset_new;
  end

  // OPTION PRECOMPUTE
  // Window position j holds frame byte 8w + 2 + j. `remaining` counts the 4-byte option
  // units left from the window start. It is loaded in the window that holds the data offset,
  // which is always the one before the first option byte, and counts down by 2 a window.
  logic [3:0]  remaining;
  logic        region_first;
  logic [7:0]  option_end;
  logic [5:0]  option_next [8];
  logic [7:0]  option_scale;
  logic [3:0]  option_value [8];

  assign region_first = {4'd0, region_word} == word && data_offset > 4'd5;

  always_ff @(posedge clk) begin
    if (offset_here)
      remaining <= (offset_new > 4'd4 || (offset_new == 4'd4 && offset_odd))
                 ? offset_new - 4'd5 + {3'd0, offset_odd} : 4'd0;
    else if (step)
      remaining <= (remaining >= 4'd2) ? remaining - 4'd2 : 4'd0;
  end

  // An option that fits has a length of at least 2, so it also holds its length byte.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] kind, length;
      logic       past, fits;

      kind   = window[2+j];
      length = window[3+j];
      past   = (j < 4) ? remaining == 4'd0 : remaining <= 4'd1;
      fits   = length[7:6] == 2'b00 && length[5:1] != 5'd0 &&
               7'(j) + {1'b0, length[5:0]} <= {1'b0, remaining, 2'b00};

      option_end[j]   = past || kind == 8'd0 || (kind != 8'd1 && !fits);
      option_next[j]  = (kind == 8'd1) ? 6'(j + 1) : 6'(j) + length[5:0];
      option_scale[j] = kind == 8'd3 && length == 8'd3;
      option_value[j] = (window[4+j] > 8'd14) ? 4'd14 : window[4+j][3:0];
    end
  end

  // STAGE 1 REGISTERS
  logic        s1_valid, s1_sop, s1_eop;
  logic [7:0]  s1_word;
  logic [63:0] s1_data;
  logic [47:0] s1_ahead;
  logic [2:0]  s1_bytes;
  logic [3:0]  s1_status;
  logic        s1_first;
  logic [2:0]  s1_start;
  logic [7:0]  s1_end;
  logic [5:0]  s1_next [8];
  logic [7:0]  s1_scale;
  logic [3:0]  s1_value [8];

  // The lookahead is not registered, because the held word is the next word by now. After
  // an end word the held word is stale or opens the next frame, which is harmless because
  // no field that reaches a result lies past the end of its frame.
  assign s1_ahead = held_data[47:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= step;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      s1_sop    <= held_sop;
      s1_eop    <= held_eop;
      s1_word   <= word;
      s1_data   <= held_data;
      s1_bytes  <= held_bytes;
      s1_status <= held_status;
      s1_first  <= region_first;
      s1_start  <= region_odd ? 3'd4 : 3'd0;
      s1_end    <= option_end;
      s1_next   <= option_next;
      s1_value  <= option_value;
      for (int j = 0; j < 8; j++) s1_scale[j] <= option_scale[j] && !option_end[j];
    end
  end

  // ALIGNED VIEW
  // IPv4 and transport headers both start 2 bytes past a multiple of 4, so a header is
  // read through a 64-bit view that starts at an even or odd 4-byte unit of the window.
  // The two headers share one view. Their first two view windows never meet, because the
  // transport header starts at window 4 or later. The destination address can meet the
  // transport header (tagged, IHL 5), so it is taken from fixed lanes instead.
  logic [63:0] view;
  logic [7:0]  v [8];
  logic        view_odd;
  logic [2:0]  pair3;                     // view window of each header, one-hot
  logic [1:0]  pair4;
  logic [31:0] dst_ip_lanes;

  always_comb begin
    for (int k = 0; k < 3; k++)
      pair3[k] = vlan_tagged ? s1_word == 8'(k + 2) : s1_word == 8'(k + 1);
    pair4[0] = s1_word == {4'd0, l4_half[4:1]};
    pair4[1] = s1_word == {4'd0, l4_half[4:1] + 4'd1};
  end

  assign view_odd = (pair3[0] || pair3[1]) ? !vlan_tagged : l4_half[0];
  assign view     = view_odd ? {s1_ahead[47:16], s1_ahead[15:0], s1_data[63:48]}
                             : {s1_ahead[15:0], s1_data[63:16]};

  always_comb begin
    for (int i = 0; i < 8; i++) v[i] = view[8*i +: 8];
  end

  assign dst_ip_lanes = vlan_tagged ? {s1_data[23:16], s1_data[31:24], s1_data[39:32], s1_data[47:40]}
                                    : {s1_data[55:48], s1_data[63:56], s1_ahead[7:0], s1_ahead[15:8]};

  // FIELD CAPTURE
  // Fields are never cleared, because a field that a frame does not reach is zeroed or
  // ignored when the result is built.
  logic [47:0] dst_mac, src_mac;
  logic [11:0] vlan_id;
  logic [15:0] ethertype;
  logic [15:0] total_length;
  logic        more_fragments;
  logic [12:0] fragment_offset;
  logic [7:0]  proto;
  logic [31:0] src_ip, dst_ip;
  logic [15:0] src_port, dst_port;
  logic [31:0] seq, ack;
  logic [7:0]  flags;
  logic [15:0] window_size;
  logic [10:0] length;
  logic [3:0]  status;
  logic [11:0] length_raw;

  assign length_raw = (s1_bytes == 3'd0) ? {s1_word + 9'd1, 3'b000} : {1'b0, s1_word, s1_bytes};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      if (s1_word == 8'd0) begin
        dst_mac <= {s1_data[7:0], s1_data[15:8], s1_data[23:16], s1_data[31:24],
                    s1_data[39:32], s1_data[47:40]};
        src_mac <= {s1_data[55:48], s1_data[63:56], s1_ahead[7:0], s1_ahead[15:8],
                    s1_ahead[23:16], s1_ahead[31:24]};
      end
      if (s1_word == 8'd1) begin
        vlan_id   <= {s1_data[51:48], s1_data[63:56]};
        ethertype <= {s1_data[39:32], s1_data[47:40]};
      end
      if (s1_word == 8'd2 && vlan_tagged) ethertype <= {s1_data[7:0], s1_data[15:8]};

      if (pair3[0]) begin
        total_length    <= {v[2], v[3]};
        more_fragments  <= v[6][5];
        fragment_offset <= {v[6][4:0], v[7]};
      end
      if (pair3[1]) begin
        proto  <= v[1];
        src_ip <= {v[4], v[5], v[6], v[7]};
      end
      if (pair3[2]) dst_ip <= dst_ip_lanes;

      if (pair4[0]) begin
        src_port <= {v[0], v[1]};
        dst_port <= {v[2], v[3]};
        seq      <= {v[4], v[5], v[6], v[7]};
      end
      if (pair4[1]) begin
        ack         <= {v[0], v[1], v[2], v[3]};
        flags       <= v[5];
        window_size <= {v[6], v[7]};
      end

      if (s1_eop) begin
        length <= length_raw[11] ? 11'h7FF : length_raw[10:0];
        status <= s1_status;
      end
    end
  end

  // Header sums and tests run one and two cycles behind the captures. Every field they read
  // lies at least two words before the end of a frame that can be valid, so they are settled
  // when the result is built.
  logic [16:0] l4_difference;
  logic [16:0] payload_difference;
  logic [15:0] l4_length;
  logic [16:0] l3_end;
  logic        l3_long;
  logic        header_bad;
  logic        fragment;
  logic        is_ipv4, is_ipv6, is_arp;
  logic        tcp_bad, short8;
  logic [15:0] payload;

  // Each borrow out serves as the matching length test.
  assign l4_difference      = {1'b0, total_length} - {11'd0, version_ihl[3:0], 2'b00};
  assign payload_difference = {1'b0, l4_length} - {11'd0, data_offset, 2'b00};

  always_ff @(posedge clk) begin
    l4_length  <= l4_difference[15:0];
    l3_end     <= {1'b0, total_length} + (vlan_tagged ? 17'd18 : 17'd14);
    l3_long    <= l3_end[16:11] != 6'd0;
    header_bad <= version_ihl[7:4] != 4'd4 || version_ihl[3:0] < 4'd5 || l4_difference[16];
    fragment   <= more_fragments || fragment_offset != '0;
    is_ipv4    <= ethertype == 16'h0800;
    is_ipv6    <= ethertype == 16'h86DD;
    is_arp     <= ethertype == 16'h0806;
    tcp_bad    <= l4_length < 16'd20 || data_offset < 4'd5 || payload_difference[16];
    short8     <= l4_length < 16'd8;
    payload    <= payload_difference[15:0];
  end

  // OPTION CHAINS
  // Each half of the window is followed from every start position to the first option
  // start past that half. The scan stage then needs at most one step in each half.
  logic       low_stop [4];
  logic [5:0] low_exit [4];               // window position of the next start
  logic       low_scale_ok [4];
  logic [3:0] low_scale [4];
  logic       high_stop [4];
  logic [5:0] high_exit [4];              // position in the next window
  logic       high_scale_ok [4];
  logic [3:0] high_scale [4];

  always_comb begin
    for (int j = 7; j >= 4; j--) begin
      high_stop[j-4]     = s1_end[j];
      high_exit[j-4]     = s1_next[j] - 6'd8;
      high_scale_ok[j-4] = s1_scale[j];
      high_scale[j-4]    = s1_value[j];
      for (int k = j + 1; k < 8; k++) begin
        if (!s1_end[j] && s1_next[j] == 6'(k)) begin
          high_stop[j-4] = high_stop[k-4];
          high_exit[j-4] = high_exit[k-4];
          if (high_scale_ok[k-4]) high_scale[j-4] = high_scale[k-4];
          high_scale_ok[j-4] = s1_scale[j] || high_scale_ok[k-4];
        end
      end
    end
    for (int j = 3; j >= 0; j--) begin
      low_stop[j]     = s1_end[j];
      low_exit[j]     = s1_next[j];
      low_scale_ok[j] = s1_scale[j];
      low_scale[j]    = s1_value[j];
      for (int k = j + 1; k < 4; k++) begin
        if (!s1_end[j] && s1_next[j] == 6'(k)) begin
          low_stop[j]  = low_stop[k];
          low_exit[j]  = low_exit[k];
          if (low_scale_ok[k]) low_scale[j] = low_scale[k];
          low_scale_ok[j] = s1_scale[j] || low_scale_ok[k];
        end
      end
    end
  end

  // STAGE 2 REGISTERS
  logic       s2_valid, s2_sop, s2_eop, s2_first;
  logic [2:0] s2_start;
  logic       s2_low_stop [4];
  logic [5:0] s2_low_exit [4];
  logic       s2_low_scale_ok [4];
  logic [3:0] s2_low_scale [4];
  logic       s2_high_stop [4];
  logic [5:0] s2_high_exit [4];
  logic       s2_high_scale_ok [4];
  logic [3:0] s2_high_scale [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_sop           <= s1_sop;
      s2_eop           <= s1_eop;
      s2_first         <= s1_first;
      s2_start         <= s1_start;
      s2_low_stop      <= low_stop;
      s2_low_exit      <= low_exit;
      s2_low_scale_ok  <= low_scale_ok;
      s2_low_scale     <= low_scale;
      s2_high_stop     <= high_stop;
      s2_high_exit     <= high_exit;
      s2_high_scale_ok <= high_scale_ok;
      s2_high_scale    <= high_scale;
    end
  end

  // OPTION SCAN
  logic       scanning;
  logic [5:0] scan_at;                    // next option start, from this window's byte 2
  logic       scale_ok;
  logic [3:0] scale;
  logic       scan_next;
  logic [5:0] scan_at_next;
  logic       scale_ok_next;
  logic [3:0] scale_next;

  always_comb begin
    logic       active;
    logic [5:0] at;
    logic [5:0] exit_at;
    logic       stop;

    active        = s2_first || (scanning && !s2_sop);
    at            = s2_first ? {3'd0, s2_start} : scan_at;
    scale_ok_next = s2_sop ? 1'b0 : scale_ok;
    scale_next    = s2_sop ? 4'd0 : scale;
    scan_next     = active;
    scan_at_next  = at - 6'd8;
    exit_at       = at;
    stop          = 1'b0;

    if (active && at < 6'd4) begin
      stop    = s2_low_stop[at[1:0]];
      exit_at = s2_low_exit[at[1:0]];
      if (s2_low_scale_ok[at[1:0]]) begin
        scale_ok_next = 1'b1;
        scale_next    = s2_low_scale[at[1:0]];
      end
      scan_at_next = exit_at - 6'd8;
    end
    if (active && !stop && exit_at >= 6'd4 && exit_at < 6'd8) begin
      stop         = s2_high_stop[exit_at[1:0]];
      scan_at_next = s2_high_exit[exit_at[1:0]];
      if (s2_high_scale_ok[exit_at[1:0]]) begin
        scale_ok_next = 1'b1;
        scale_next    = s2_high_scale[exit_at[1:0]];
      end
    end
    if (stop) scan_next = 1'b0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_at  <= '0;
      scale_ok <= 1'b0;
      scale    <= '0;
    end else if (s2_valid) begin
      scanning <= scan_next;
      scan_at  <= scan_at_next;
      scale_ok <= scale_ok_next;
      scale    <= scale_next;
    end
  end

  // CLASS
  logic       finish;
  logic [3:0] status_all;
  logic [4:0] code;

  assign finish     = s2_valid && s2_eop;
  // An aborted frame keeps its abort bit alone, as the MAC reports it.
  assign status_all = status[RXS_ABORT] ? 4'(1 << RXS_ABORT)
                    : status | ((length < 11'd60) ? 4'(1 << RXS_RUNT) : 4'd0);

  always_comb begin
    if (status_all != '0)          code = CLS_RX_ERROR;
    else if (is_ipv6)              code = CLS_IPV6;
    else if (is_arp)               code = CLS_ARP;
    else if (!is_ipv4)             code = CLS_OTHER;
    else if (header_bad || l3_long || l3_end[10:0] > length) code = CLS_MALFORMED;
    else if (fragment)             code = CLS_FRAGMENT;
    else if (proto == 8'd6)        code = tcp_bad ? CLS_MALFORMED : CLS_TCP;
    else if (proto == 8'd17)       code = short8 ? CLS_MALFORMED : CLS_UDP;
    else if (proto == 8'd1)        code = short8 ? CLS_MALFORMED : CLS_ICMP;
    else                           code = CLS_IP_OTHER;
  end

  // RESULT
  // Fields are released as captured. The ingress join zeroes those that the class does not
  // use, where it selects the record anyway.
  logic keep_vlan;

  assign keep_vlan = vlan_tagged && status_all == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) parse_valid <= 1'b0;
    else     parse_valid <= finish;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      parse_meta             <= '0;
      parse_meta.dst_mac     <= dst_mac;
      parse_meta.src_mac     <= src_mac;
      parse_meta.src_ip      <= src_ip;
      parse_meta.dst_ip      <= dst_ip;
      parse_meta.src_port    <= src_port;
      parse_meta.dst_port    <= (proto == 8'd1) ? src_port : dst_port;
      parse_meta.proto       <= proto;
      parse_meta.vlan_id     <= vlan_id;
      parse_meta.in_port     <= PORT;
      parse_meta.frame_class <= {keep_vlan, code};

      parse_tcp             <= '0;
      parse_tcp.seq         <= seq;
      parse_tcp.ack         <= ack;
      parse_tcp.window      <= window_size;
      parse_tcp.payload_len <= payload;
      parse_tcp.flags       <= flags;
      parse_tcp.wscale      <= scale_next;
      parse_tcp.wscale_ok   <= scale_ok_next;
      parse_tcp.tcp_ok      <= 1'b1;

      parse_length <= length;
      parse_status <= status_all;
    end
  end

endmodule
