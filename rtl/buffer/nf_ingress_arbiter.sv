// Joins parser and writer results per port and grants the slice's records in round robin.
module nf_ingress_arbiter
  import nf_pkg::meta_t, nf_pkg::tcp_sb_t, nf_pkg::desc_t;
  import nf_pkg::CLS_TCP, nf_pkg::CLS_UDP, nf_pkg::CLS_ICMP, nf_pkg::CLS_FRAGMENT;
  import nf_pkg::CLS_INJECTED, nf_pkg::STAGE_EGRESS;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [15:0]           now,

  input  logic [3:0]            parse_valid,
  input  meta_t [3:0]           parse_meta,
  input  tcp_sb_t [3:0]         parse_tcp,
  input  logic [3:0][3:0]       parse_status,

  input  logic [3:0]            wr_done,
  input  logic [8:0]            wr_first_cell,    // results of the shared writer, with any done
  input  logic [10:0]           wr_length,
  input  logic                  wr_stored,
  output logic [3:0]            wr_busy,

  input  logic                  inj_start,        // first word of an injected frame taken
  input  logic [47:0]           inj_head,         // its first six bytes, byte 0 in [7:0]
  input  logic [2:0]            inj_port,
  input  logic                  inj_done,
  output logic                  inj_busy,
  output logic                  inj_answer,       // pulse, the injected frame is settled
  output logic                  inj_accepted,     // with inj_answer: it became a record

  output logic                  rec_valid,
  input  logic                  rec_ready,
  output meta_t                 rec_meta,
  output tcp_sb_t               rec_tcp,
  output desc_t                 rec_desc,

  output logic                  count_record,
  output logic                  count_injected,
  output logic                  waiting,          // a record waits and none is granted
  output logic                  progress          // flips every 16 records granted
);

  localparam int SOURCES = 5;                     // four ports, then injection

  typedef struct packed {
    meta_t   meta;
    tcp_sb_t tcp;
    desc_t   desc;
  } record_t;

  // PORT JOIN
  // The parser holds its result until its next frame, and that frame cannot start before
  // the writer has handed over this one, so the result is read straight from the parser.
  logic [3:0]       parsed;
  logic [3:0]       written;
  logic [3:0][8:0]  join_cell;
  logic [3:0][10:0] join_length;
  logic [3:0]       join_stored;
  logic [3:0]       join_long;                    // 12 bytes or more, both MAC addresses
  logic [3:0]       discard;

  // INJECTION
  logic        injected;
  logic [8:0]  inj_cell;
  logic [10:0] inj_bytes;
  logic [47:0] inj_mac;
  logic [2:0]  inj_target;
  logic        inj_keep;
  logic [5:0]  inj_mac_kept;                      // bytes of inj_mac within the frame, byte 0 in [0]
  logic        inj_discard;

  // GRANT
  logic [SOURCES-1:0] eligible;
  logic [2:0]         last, pick;
  logic               any;
  logic               choose;
  logic               grant;
  logic [SOURCES-1:0] grant_onehot;               // registered choice, acted on this cycle

  // TRANSFER STAGE
  // A field that the class does not use reads zero, so each group of such fields has a
  // select of its own. Its three wires pick port 0 (000), 1 (010), 2 (101), 3 (111) or zero
  // (100), which maps a bit to two LUT4s. The first picks port 0 or 1 or passes the middle
  // wire as a constant, and the second picks port 2 or 3 with that constant.
  typedef logic [2:0] pick_t;

  logic [SOURCES-1:0] take;                       // grant, one cycle later, other fields
  pick_t              pick_mac, pick_vlan, pick_ip, pick_src_port, pick_dst_port, pick_tcp;
  logic               offered;
  record_t            merged;

  function automatic pick_t pick_code(input logic [1:0] port, input logic used);
    return {!used || port[1], used && port[0], used && port[1]};
  endfunction

  assign wr_busy     = written;
  assign inj_busy    = injected;
  assign discard     = parsed & written & ~join_stored;
  assign inj_discard = injected && !inj_keep;
  assign eligible    = {injected && inj_keep, parsed & written & join_stored};

  always_comb begin
    any  = 1'b0;
    pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (eligible[i]) begin
        any  = 1'b1;
        pick = 3'(i);
      end
    for (int i = SOURCES - 1; i >= 0; i--)
      if (eligible[i] && i > int'(last)) pick = 3'(i);
  end

  // The choice is registered, and registered again as the select, because the select fans
  // out to every bit of the record.
  assign choose = any && !grant && !offered && !rec_valid;
  assign grant  = grant_onehot != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_onehot <= '0;
      last         <= '0;
    end else begin
      grant_onehot <= '0;
      if (choose) begin
        grant_onehot[pick] <= 1'b1;
        last               <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (wr_done[p]) begin
        join_cell[p]   <= wr_first_cell;
        join_length[p] <= wr_length;
        join_stored[p] <= wr_stored;
        join_long[p]   <= wr_length >= 11'd12;
      end
    end
    if (inj_start) begin
      inj_mac    <= {inj_head[7:0], inj_head[15:8], inj_head[23:16],
                     inj_head[31:24], inj_head[39:32], inj_head[47:40]};
      inj_target <= inj_port;
    end
    if (inj_done) begin
      inj_cell    <= wr_first_cell;
      inj_bytes   <= wr_length;
      inj_keep    <= wr_stored;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parsed       <= '0;
      written      <= '0;
      injected     <= 1'b0;
      inj_answer   <= 1'b0;
      inj_accepted <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (parse_valid[p])                            parsed[p] <= 1'b1;
        else if (grant_onehot[p] || discard[p])        parsed[p] <= 1'b0;
        if (wr_done[p])                                written[p] <= 1'b1;
        else if (grant_onehot[p] || discard[p])        written[p] <= 1'b0;
      end
      if (inj_done)                                    injected <= 1'b1;
      else if (grant_onehot[4] || inj_discard)         injected <= 1'b0;
      inj_answer   <= grant_onehot[4] || inj_discard;
      inj_accepted <= grant_onehot[4];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      assert (!(parse_valid[p] && parsed[p]))
        else $error("nf_ingress_arbiter: port %0d parsed again before its result was taken", p);
  end

  // RECORD SELECT
  // The record is taken one cycle after the grant from the sources' own registers. None of
  // them changes before then, because a granted port takes its next word no earlier than
  // the cycle after the grant, and its parser result trails that word by four cycles.
  always_ff @(posedge clk) begin
    logic [1:0] port;
    logic [3:0] ip, src_port, dst_port, tcp, vlan;

    port = {grant_onehot[2] || grant_onehot[3], grant_onehot[1] || grant_onehot[3]};
    for (int p = 0; p < 4; p++) begin
      logic [4:0] code;

      code        = parse_meta[p].frame_class[4:0];
      vlan[p]     = parse_meta[p].frame_class[5];
      ip[p]       = code <= CLS_FRAGMENT;
      src_port[p] = code == CLS_TCP || code == CLS_UDP;
      dst_port[p] = code <= CLS_ICMP;
      tcp[p]      = code == CLS_TCP;
    end

    take          <= grant_onehot;
    pick_mac      <= pick_code(port, (grant_onehot[3:0] & join_long) != '0);
    pick_vlan     <= pick_code(port, (grant_onehot[3:0] & vlan) != '0);
    pick_ip       <= pick_code(port, (grant_onehot[3:0] & ip) != '0);
    pick_src_port <= pick_code(port, (grant_onehot[3:0] & src_port) != '0);
    pick_dst_port <= pick_code(port, (grant_onehot[3:0] & dst_port) != '0);
    pick_tcp      <= pick_code(port, (grant_onehot[3:0] & tcp) != '0);
    if (inj_done)
      for (int b = 0; b < 6; b++) inj_mac_kept[b] <= wr_length > 11'(b);
  end

  always_comb begin
    logic [2:0][255:44] wires;                    // meta_t from dst_mac down to vlan_id
    logic [255:44]      meta_first, meta_picked;
    tcp_sb_t            tcp_first;

    for (int i = 0; i < 3; i++)
      wires[i] = {{96{pick_mac[i]}}, {64{pick_ip[i]}}, {16{pick_src_port[i]}},
                  {16{pick_dst_port[i]}}, {8{pick_ip[i]}}, {12{pick_vlan[i]}}};

    meta_first  = (wires[2] & wires[1]) | (~wires[2] & wires[1] & parse_meta[1][255:44])
                | (~wires[2] & ~wires[1] & parse_meta[0][255:44]);
    meta_picked = (wires[0] & meta_first & parse_meta[3][255:44])
                | (wires[0] & ~meta_first & parse_meta[2][255:44]) | (~wires[0] & meta_first);

    tcp_first = pick_tcp[2] ? {$bits(tcp_sb_t){pick_tcp[1]}} : pick_tcp[1] ? parse_tcp[1] : parse_tcp[0];

    // Fields outside the groups
    merged = '0;
    for (int p = 0; p < 4; p++) begin
      merged.meta            = merged.meta | (parse_meta[p] & {$bits(meta_t){take[p]}});
      merged.desc.first_cell = merged.desc.first_cell | (join_cell[p] & {9{take[p]}});
      merged.desc.length     = merged.desc.length | (join_length[p] & {11{take[p]}});
      merged.desc.rx_status  = merged.desc.rx_status | (parse_status[p] & {4{take[p]}});
    end

    // Grouped fields
    merged.meta[255:44] = meta_picked;
    merged.tcp          = pick_tcp[0] ? (tcp_first & parse_tcp[3]) | (~tcp_first & parse_tcp[2]) : tcp_first;

    // Injected record
    for (int b = 0; b < 6; b++)
      merged.meta.dst_mac[47 - 8*b -: 8] = merged.meta.dst_mac[47 - 8*b -: 8] |
                                           (inj_mac[47 - 8*b -: 8] & {8{take[4] && inj_mac_kept[b]}});
    merged.meta.in_port     = merged.meta.in_port | (inj_target & {3{take[4]}});
    merged.meta.out_port    = merged.meta.out_port | ({1'b0, inj_target} & {4{take[4]}});
    merged.meta.next_stage  = merged.meta.next_stage | (STAGE_EGRESS & {3{take[4]}});
    merged.meta.frame_class = merged.meta.frame_class | ({1'b0, CLS_INJECTED} & {6{take[4]}});
    merged.desc.first_cell  = merged.desc.first_cell | (inj_cell & {9{take[4]}});
    merged.desc.length      = merged.desc.length | (inj_bytes & {11{take[4]}});
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      assert (!(take[p] && parse_valid[p]))
        else $error("nf_ingress_arbiter: port %0d parsed again while its record was taken", p);
  end

  // RECORD OUTPUT
  logic [3:0] granted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offered        <= 1'b0;
      rec_valid      <= 1'b0;
      count_record   <= 1'b0;
      count_injected <= 1'b0;
      waiting        <= 1'b0;
      progress       <= 1'b0;
      granted        <= '0;
    end else begin
      offered        <= grant;
      count_record   <= grant;
      count_injected <= grant_onehot[4];
      waiting        <= any && !choose && !grant;
      if (grant) begin
        granted <= granted + 1'b1;
        if (granted == 4'd15) progress <= !progress;
      end
      if (offered)        rec_valid <= 1'b1;
      else if (rec_ready) rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offered) begin
      rec_meta             <= merged.meta;
      rec_tcp              <= merged.tcp;
      rec_desc             <= merged.desc;
      rec_desc.arrival     <= now;
    end
  end

endmodule
