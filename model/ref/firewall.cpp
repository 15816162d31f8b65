#include "firewall.h"

#include "nf_defs.h"

namespace nfm {

SharedWord SharedWord::unpack(uint64_t word) {
  SharedWord shared;
  shared.scale[0] = uint8_t(word & 15);
  shared.scale[1] = uint8_t((word >> 4) & 15);
  shared.scaling = (word >> 8) & 1;
  shared.syn_option = (word >> 9) & 1;
  shared.initiator_b = (word >> 10) & 1;
  shared.server = uint8_t((word >> 16) & 63);
  shared.service = uint8_t((word >> 24) & 15);
  return shared;
}

uint64_t SharedWord::pack() const {
  return uint64_t(scale[0] & 15) | uint64_t(scale[1] & 15) << 4 | uint64_t(scaling) << 8 |
         uint64_t(syn_option) << 9 | uint64_t(initiator_b) << 10 | uint64_t(server & 63) << 16 |
         uint64_t(service & 15) << 24;
}

namespace {

enum class Event { Syn, SynAck, Rst, Ack, NoAck };

uint8_t clamp_scale(const TcpSb& tcp) { return tcp.wscale_ok ? uint8_t(tcp.wscale > 14 ? 14 : tcp.wscale) : 0; }

FirewallResult dropped(uint8_t reason) {
  FirewallResult result;
  result.drop = reason;
  return result;
}

}  // namespace

FirewallResult firewall_segment(bool hit, uint8_t state, const uint64_t words[3], int side,
                                const TcpSb& tcp) {
  bool syn = tcp.flags & TCP_SYN;
  bool ack = tcp.flags & TCP_ACK;
  bool fin = tcp.flags & TCP_FIN;
  bool rst = tcp.flags & TCP_RST;
  if (!tcp.tcp_ok || (syn && (fin || rst))) return dropped(DROP_STATE);
  uint32_t seg_end = tcp.seq + tcp.payload_len + (syn ? 1u : 0u) + (fin ? 1u : 0u);

  // NEW CONNECTION
  if (!hit) {
    if (!syn || ack) return dropped(DROP_STATE);
    FirewallResult result;
    result.insert = true;
    result.state = TS_SYN_SENT;
    SideWord own{seg_end, tcp.window};
    SharedWord shared;
    shared.scale[side] = clamp_scale(tcp);
    shared.syn_option = tcp.wscale_ok;
    shared.initiator_b = side == 1;
    result.words[side] = own.pack();
    result.words[1 - side] = 0;
    result.words[2] = shared.pack();
    result.written = WORD_SIDE_A | WORD_SIDE_B | WORD_SHARED;
    return result;
  }

  FirewallResult result;
  result.state = state;
  for (int i = 0; i < 3; i++) result.words[i] = words[i];
  if (state == TS_NONE) return result;
  if (state > TS_CLOSED) return dropped(DROP_STATE);

  SideWord sides[2] = {SideWord::unpack(words[0]), SideWord::unpack(words[1])};
  SharedWord shared = SharedWord::unpack(words[2]);
  int initiator = shared.initiator_b ? 1 : 0;
  int responder = 1 - initiator;
  int peer = 1 - side;

  Event event = rst ? Event::Rst : syn ? (ack ? Event::SynAck : Event::Syn) : ack ? Event::Ack : Event::NoAck;

  // STATE AND FLAGS
  bool legal = false;
  switch (state) {
    case TS_SYN_SENT:
    case TS_SYN_RECV:
      legal = (event == Event::Syn && side == initiator) || (event == Event::SynAck && side == responder) ||
              event == Event::Rst || (state == TS_SYN_RECV && event == Event::Ack && side == initiator);
      break;
    case TS_CLOSED:
      if (event != Event::Syn) return dropped(DROP_CLOSED);
      legal = true;
      break;
    default:
      legal = event == Event::Ack || event == Event::Rst;
      break;
  }
  if (!legal) return dropped(DROP_STATE);

  // WINDOW CHECK
  bool unchecked = event == Event::Syn;
  if (!unchecked) {
    bool edge_real = (state >= TS_ESTABLISHED && state <= TS_LAST_ACK_B) ||
                     (state == TS_SYN_RECV && peer == responder);
    bool end_known = peer == initiator || state != TS_SYN_SENT;
    if (edge_real && seq_after(seg_end, sides[peer].edge)) return dropped(DROP_WINDOW);
    if (ack && end_known && seq_after(tcp.ack, sides[peer].end)) return dropped(DROP_WINDOW);
  }

  // HANDSHAKE EQUALITIES
  if (state == TS_SYN_SENT && event == Event::SynAck && tcp.ack != sides[initiator].end) return dropped(DROP_STATE);
  if (state == TS_SYN_RECV) {
    if (event == Event::Syn && seg_end != sides[initiator].end) return dropped(DROP_STATE);
    if (event == Event::SynAck && (seg_end != sides[responder].end || tcp.ack != sides[initiator].end))
      return dropped(DROP_STATE);
    if (event == Event::Ack && tcp.ack != sides[responder].end) return dropped(DROP_STATE);
  }

  // UPDATE
  switch (event) {
    case Event::Syn:
      if (state != TS_SYN_RECV) {
        sides[side] = SideWord{seg_end, tcp.window};
        shared.scale[side] = clamp_scale(tcp);
        shared.scale[peer] = 0;
        shared.syn_option = tcp.wscale_ok;
        shared.scaling = false;
        shared.initiator_b = side == 1;
        result.state = TS_SYN_SENT;
      }
      result.written = (side ? WORD_SIDE_B : WORD_SIDE_A) | WORD_SHARED;
      break;
    case Event::SynAck:
      sides[side] = SideWord{seg_end, uint32_t(tcp.ack + tcp.window)};
      shared.scale[side] = clamp_scale(tcp);
      shared.scaling = shared.syn_option && tcp.wscale_ok;
      result.state = TS_SYN_RECV;
      result.written = (side ? WORD_SIDE_B : WORD_SIDE_A) | WORD_SHARED;
      break;
    case Event::Rst:
      result.state = TS_CLOSED;
      break;
    case Event::Ack: {
      if (seq_after(seg_end, sides[side].end)) sides[side].end = seg_end;
      unsigned scale = shared.scaling ? shared.scale[side] : 0;
      uint32_t edge = tcp.ack + (uint32_t(tcp.window) << scale);
      if (state == TS_SYN_RECV) {
        sides[side].edge = edge;
        result.state = TS_ESTABLISHED;
      } else if (seq_after(edge, sides[side].edge)) {
        sides[side].edge = edge;
      }
      result.written = side ? WORD_SIDE_B : WORD_SIDE_A;

      uint8_t next = result.state;
      if (state == TS_LAST_ACK_A && side == 1 && tcp.ack == sides[0].end) next = TS_CLOSED;
      else if (state == TS_LAST_ACK_B && side == 0 && tcp.ack == sides[1].end) next = TS_CLOSED;
      else if (fin && next == TS_ESTABLISHED) next = side ? TS_FIN_B : TS_FIN_A;
      else if (fin && next == TS_FIN_A && side == 1) next = TS_LAST_ACK_B;
      else if (fin && next == TS_FIN_B && side == 0) next = TS_LAST_ACK_A;
      result.state = next;
      break;
    }
    case Event::NoAck:
      return dropped(DROP_STATE);
  }

  result.words[0] = sides[0].pack();
  result.words[1] = sides[1].pack();
  result.words[2] = shared.pack();
  return result;
}

}  // namespace nfm
