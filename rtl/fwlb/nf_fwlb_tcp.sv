// TCP state tracking of one segment against the entry it found, in two register stages.
module nf_fwlb_tcp
  import nf_pkg::TCP_FIN, nf_pkg::TCP_SYN, nf_pkg::TCP_RST, nf_pkg::TCP_ACK;
  import nf_pkg::DROP_NONE, nf_pkg::DROP_STATE, nf_pkg::DROP_WINDOW, nf_pkg::DROP_CLOSED;
  import nf_fwlb_pkg::*;
(
  input  logic                clk,

  // held from the cycle before the first stage until the verdict is used
  input  logic                check,         // firewall acts, else the entry passes or clears
  input  logic                clear,         // without check: a fresh entry of zero words
  input  logic                hit,
  input  logic [3:0]          state,
  input  side_t               side_a,
  input  side_t               side_b,
  input  shared_t             shared,
  input  logic                side,          // sender, 1 for side b
  input  logic [7:0]          flags,
  input  logic [31:0]         ack,           // acknowledgment number
  input  logic [15:0]         window,
  input  logic [3:0]          wscale,
  input  logic                wscale_ok,
  input  logic                tcp_ok,
  input  logic [31:0]         seq_end,

  output logic [3:0]          drop,
  output logic                insert,
  output logic [3:0]          next_state,
  output side_t               new_side_a,
  output side_t               new_side_b,
  output shared_t             new_shared,
  output logic [2:0]          written        // words 4, 3, 2
);

  // FIRST STAGE
  logic        syn, ack_flag, fin, rst_flag, bad;
  side_t       own, peer;
  logic        initiator;
  logic [3:0]  own_scale, segment_scale, shift;
  logic [31:0] new_edge;

  assign syn      = flags[TCP_SYN];
  assign ack_flag = flags[TCP_ACK];
  assign fin      = flags[TCP_FIN];
  assign rst_flag = flags[TCP_RST];
  assign bad      = !tcp_ok || (syn && (fin || rst_flag));

  assign own           = side ? side_b : side_a;
  assign peer          = side ? side_a : side_b;
  assign initiator     = shared.initiator_b;
  assign own_scale     = side ? shared.scale_b : shared.scale_a;
  assign segment_scale = !wscale_ok ? 4'd0 : wscale > 4'd14 ? 4'd14 : wscale;

  // A SYN-ACK's edge is never scaled.
  assign shift    = syn || !shared.scaling ? 4'd0 : own_scale;
  assign new_edge = ack + ({16'd0, window} << shift);

  // Every input is held over both stages, so only results are registered here.
  logic [31:0] s_new_edge, s_own_edge;
  logic        after_peer_edge, after_peer_end, after_own_end;
  logic        ack_is_end_a, ack_is_end_b, end_is_end_a, end_is_end_b;

  // The equalities of ack and of the segment end with both ends are built from kept two-bit
  // differences, so that abc9 maps each onto 11 LUTs. They also give the inequality half of
  // two sequence compares.
  (* keep *) logic [15:0] ack_differ_a, ack_differ_b, end_differ_a, end_differ_b;
  logic                   ack_equal_a, ack_equal_b, end_equal_a, end_equal_b;

  assign ack_equal_a = ack_differ_a == '0;
  assign ack_equal_b = ack_differ_b == '0;
  assign end_equal_a = end_differ_a == '0;
  assign end_equal_b = end_differ_b == '0;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ack_differ_a[i] = ack[2*i +: 2] != side_a.seq_end[2*i +: 2];
      ack_differ_b[i] = ack[2*i +: 2] != side_b.seq_end[2*i +: 2];
      end_differ_a[i] = seq_end[2*i +: 2] != side_a.seq_end[2*i +: 2];
      end_differ_b[i] = seq_end[2*i +: 2] != side_b.seq_end[2*i +: 2];
    end
  end

  always_ff @(posedge clk) begin
    s_new_edge <= new_edge;
    s_own_edge <= own.right_edge;

    after_peer_edge <= seq_after(seq_end, peer.right_edge);
    after_peer_end  <= seq_after_unequal(side ? !ack_equal_a : !ack_equal_b, ack, peer.seq_end);
    after_own_end   <= seq_after_unequal(side ? !end_equal_b : !end_equal_a, seq_end, own.seq_end);
    ack_is_end_a    <= ack_equal_a;
    ack_is_end_b    <= ack_equal_b;
    end_is_end_a    <= end_equal_a;
    end_is_end_b    <= end_equal_b;
  end

  // SECOND STAGE
  logic after_own_edge;
  logic ack_is_initiator_end, end_is_initiator_end, end_is_responder_end, ack_is_responder_end;

  assign after_own_edge       = seq_after(s_new_edge, s_own_edge);
  assign ack_is_initiator_end = initiator ? ack_is_end_b : ack_is_end_a;
  assign ack_is_responder_end = initiator ? ack_is_end_a : ack_is_end_b;
  assign end_is_initiator_end = initiator ? end_is_end_b : end_is_end_a;
  assign end_is_responder_end = initiator ? end_is_end_a : end_is_end_b;

  always_ff @(posedge clk) begin
    logic       from_initiator, legal, edge_real, end_known, handshake_ok;
    logic       ev_syn, ev_synack, ev_rst, ev_ack;
    logic [3:0] result_state, base_state;
    logic [3:0] reason;
    logic       take_end, take_window, take_edge;
    logic       keep_both, own_a, own_b, clear_a, clear_b;
    shared_t    shared_next;

    ev_rst    = rst_flag;
    ev_synack = !rst_flag && syn && ack_flag;
    ev_syn    = !rst_flag && syn && !ack_flag;
    ev_ack    = !rst_flag && !syn && ack_flag;
    from_initiator = side == initiator;

    // state and flags
    unique case (state)
      TS_SYN_SENT, TS_SYN_RECV:
        legal = (ev_syn && from_initiator) || (ev_synack && !from_initiator) || ev_rst ||
                (state == TS_SYN_RECV && ev_ack && from_initiator);
      TS_ESTABLISHED, TS_FIN_A, TS_FIN_B, TS_LAST_ACK_A, TS_LAST_ACK_B:
        legal = ev_ack || ev_rst;
      default:
        legal = 1'b0;
    endcase

    // window, skipped by a SYN from the initiator or a reopening SYN
    edge_real = (state >= TS_ESTABLISHED && state <= TS_LAST_ACK_B) ||
                (state == TS_SYN_RECV && from_initiator);
    end_known = !from_initiator || state != TS_SYN_SENT;

    // handshake equalities
    handshake_ok = 1'b1;
    if (state == TS_SYN_SENT && ev_synack && !ack_is_initiator_end) handshake_ok = 1'b0;
    if (state == TS_SYN_RECV) begin
      if (ev_syn && !end_is_initiator_end) handshake_ok = 1'b0;
      if (ev_synack && (!end_is_responder_end || !ack_is_initiator_end)) handshake_ok = 1'b0;
      if (ev_ack && !ack_is_responder_end) handshake_ok = 1'b0;
    end

    reason = DROP_NONE;
    if (bad) reason = DROP_STATE;
    else if (!hit) reason = syn && !ack_flag ? DROP_NONE : DROP_STATE;
    else if (state == TS_NONE) reason = DROP_NONE;
    else if (state == TS_CLOSED) reason = ev_syn ? DROP_NONE : DROP_CLOSED;
    else if (!legal) reason = DROP_STATE;
    else if (!ev_syn && ((edge_real && after_peer_edge) || (ack_flag && end_known && after_peer_end)))
      reason = DROP_WINDOW;
    else if (!handshake_ok) reason = DROP_STATE;

    // update of the sender's side, as selects of its end and edge
    shared_next  = shared;
    result_state = state;
    take_end     = 1'b0;
    take_window  = 1'b0;
    take_edge    = 1'b0;
    written      <= 3'b000;

    if (!hit) begin
      take_end    = 1'b1;
      take_window = 1'b1;
      shared_next = '0;
      if (side) shared_next.scale_b = segment_scale;
      else      shared_next.scale_a = segment_scale;
      shared_next.syn_option  = wscale_ok;
      shared_next.initiator_b = side;
      result_state = TS_SYN_SENT;
      written      <= 3'b111;
    end else if (ev_syn) begin
      if (state != TS_SYN_RECV) begin
        take_end    = 1'b1;
        take_window = 1'b1;
        shared_next.scale_a     = side ? 4'd0 : segment_scale;
        shared_next.scale_b     = side ? segment_scale : 4'd0;
        shared_next.syn_option  = wscale_ok;
        shared_next.scaling     = 1'b0;
        shared_next.initiator_b = side;
        result_state = TS_SYN_SENT;
      end
      written <= side ? 3'b110 : 3'b101;
    end else if (ev_synack) begin
      take_end  = 1'b1;
      take_edge = 1'b1;
      if (side) shared_next.scale_b = segment_scale;
      else      shared_next.scale_a = segment_scale;
      shared_next.scaling = shared.syn_option && wscale_ok;
      result_state = TS_SYN_RECV;
      written      <= side ? 3'b110 : 3'b101;
    end else if (ev_rst) begin
      result_state = TS_CLOSED;
    end else begin
      take_end   = after_own_end;
      take_edge  = state == TS_SYN_RECV || after_own_edge;
      written    <= side ? 3'b010 : 3'b001;
      base_state = state == TS_SYN_RECV ? TS_ESTABLISHED : state;
      if (state == TS_LAST_ACK_A && side && ack_is_end_a) result_state = TS_CLOSED;
      else if (state == TS_LAST_ACK_B && !side && ack_is_end_b) result_state = TS_CLOSED;
      else if (fin && base_state == TS_ESTABLISHED) result_state = side ? TS_FIN_B : TS_FIN_A;
      else if (fin && base_state == TS_FIN_A && side) result_state = TS_LAST_ACK_B;
      else if (fin && base_state == TS_FIN_B && !side) result_state = TS_LAST_ACK_A;
      else result_state = base_state;
    end

    // Words of a NONE entry pass unchanged. Every other accepted segment rewrites word 4
    // from its fields only, as the reference model packs it. The peer's side of a new entry
    // is zero.
    keep_both = hit && state == TS_NONE;
    own_a     = check && !side && !keep_both;
    own_b     = check && side && !keep_both;
    clear_a   = check ? !hit && side : clear;
    clear_b   = check ? !hit && !side : clear;

    new_side_a.seq_end    <= own_a && take_end ? seq_end : clear_a ? '0 : side_a.seq_end;
    new_side_b.seq_end    <= own_b && take_end ? seq_end : clear_b ? '0 : side_b.seq_end;
    new_side_a.right_edge <= own_a && take_window ? {16'd0, window} :
                             own_a && take_edge ? s_new_edge : clear_a ? '0 : side_a.right_edge;
    new_side_b.right_edge <= own_b && take_window ? {16'd0, window} :
                             own_b && take_edge ? s_new_edge : clear_b ? '0 : side_b.right_edge;

    shared_next.zero_high = '0;
    shared_next.zero_low  = '0;
    drop   <= reason;
    insert <= !hit;
    if (!check) begin
      next_state <= clear || !hit ? TS_NONE : state;
      new_shared <= clear ? '0 : shared;
      written    <= 3'b000;
    end else if (keep_both) begin
      next_state <= TS_NONE;
      new_shared <= shared;
      written    <= 3'b000;
    end else begin
      next_state <= result_state;
      new_shared <= shared_next;
    end
  end

endmodule
