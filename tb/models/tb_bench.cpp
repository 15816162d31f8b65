// Scoreboard, wire-level bus models and host driver of the top-level testbench, called from
// tb_top.sv through DPI-C.

#include <algorithm>
#include <csignal>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <random>
#include <string>
#include <vector>

#include <fcntl.h>
#include <sys/wait.h>
#include <unistd.h>

#include "acl_compile.h"
#include "conn_table.h"
#include "nf_model.h"
#include "parse.h"
#include "svdpi.h"
#include "tb_frames.h"

using tb::Bytes;

namespace {

// RECORD FIELDS
// Bit positions of meta_t, tcp_sb_t and desc_t in nf_pkg.sv.
uint64_t field(const svBitVecVal* bits, int lo, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int b = lo + i;
    if (bits[b / 32] >> (b % 32) & 1u) value |= uint64_t(1) << i;
  }
  return value;
}

struct RtlRecord {
  nfm::Meta meta;
  nfm::TcpSb tcp;
  nfm::Desc desc;
};

RtlRecord unpack(const svBitVecVal* meta, const svBitVecVal* tcp, const svBitVecVal* desc) {
  RtlRecord r;
  r.meta.dst_mac = field(meta, 208, 48);
  r.meta.src_mac = field(meta, 160, 48);
  r.meta.src_ip = uint32_t(field(meta, 128, 32));
  r.meta.dst_ip = uint32_t(field(meta, 96, 32));
  r.meta.src_port = uint16_t(field(meta, 80, 16));
  r.meta.dst_port = uint16_t(field(meta, 64, 16));
  r.meta.proto = uint8_t(field(meta, 56, 8));
  r.meta.vlan_id = uint16_t(field(meta, 44, 12));
  r.meta.in_port = uint8_t(field(meta, 41, 3));
  r.meta.path_id = uint8_t(field(meta, 37, 4));
  r.meta.next_stage = uint8_t(field(meta, 34, 3));
  r.meta.frame_class = uint8_t(field(meta, 28, 6));
  r.meta.acl_result = uint16_t(field(meta, 19, 9));
  r.meta.server = uint8_t(field(meta, 13, 6));
  r.meta.out_port = uint8_t(field(meta, 9, 4));
  r.meta.drop_reason = uint8_t(field(meta, 5, 4));
  r.meta.rewrite = field(meta, 4, 1) != 0;
  r.tcp.seq = uint32_t(field(tcp, 80, 32));
  r.tcp.ack = uint32_t(field(tcp, 48, 32));
  r.tcp.window = uint16_t(field(tcp, 32, 16));
  r.tcp.payload_len = uint16_t(field(tcp, 16, 16));
  r.tcp.flags = uint8_t(field(tcp, 8, 8));
  r.tcp.wscale = uint8_t(field(tcp, 4, 4));
  r.tcp.wscale_ok = field(tcp, 3, 1) != 0;
  r.tcp.tcp_ok = field(tcp, 2, 1) != 0;
  r.desc.first_cell = uint16_t(field(desc, 39, 9));
  r.desc.length = uint16_t(field(desc, 28, 11));
  r.desc.rx_status = uint8_t(field(desc, 24, 4));
  r.desc.arrival = uint16_t(field(desc, 8, 16));
  r.desc.lookup_open = field(desc, 7, 1) != 0;
  return r;
}

const char* reason_name(unsigned r) {
  static const char* names[16] = {"none",     "RX_ERROR",  "MALFORMED", "CONFIG",
                                  "ACL",      "STATE",     "WINDOW",    "CLOSED",
                                  "INSERT",   "LOOKUP",    "NO_SERVER", "L2_FILTER",
                                  "QUEUE_CAP", "POLICY",   "EXCEPTION", "ECC"};
  return names[r & 15];
}

// WIRE FRAMES
struct Wire {
  Bytes data;                 // without FCS
  int fcs = 0;                // 0 good, 1 bad, 2 none sent
  int preamble = 7;
  int error_at = -1;          // data byte that carries RX_ER
  int gap = 12;
};

struct Sent {
  uint64_t id = 0;
  Bytes data;
  unsigned status = 0;        // RXS_* bits the MAC must report
  bool uncertain = false;     // RX_ER, or on the wire during a disturbance
  bool silent = false;        // four bytes or fewer after the SFD
  double end = 0;             // last byte on rgmii_rxd
};

struct Arrived {
  Bytes feed;                 // bytes for the model
  unsigned status = 0;
  double end = 0;
  uint64_t id = 0;
};

struct Stream {
  Bytes bytes;
  bool open = false;
};

struct PhyRx {
  std::deque<Wire> queue;
  Wire current;
  bool active = false;
  size_t position = 0;        // symbol index within the current frame and its gap
  size_t length = 0;          // symbols of the current frame, gap excluded
  bool disturbed = false;
  bool current_uncertain = false;
  uint64_t current_id = 0;
  std::deque<Sent> sent;      // on the wire, not yet seen by the slice
  std::deque<Arrived> arrived;
  std::deque<Arrived> stored;
  Stream stream;
  unsigned unseen = 0;        // disturbed frames the slice never saw
  uint64_t frames = 0;
};

struct Expect {
  Bytes bytes;
  int in_port = -1;
  int code = 0;               // exception code of a host frame
  double rx_end = 0;
  bool optional = false;
  bool tx_reset_seen = false;  // still expected when a transmit reset asserted
};

struct PhyTx {
  Bytes collect;
  bool in_frame = false;
  bool seen_frame = false;
  long idle = 0;
  double start = 0;
  double prev_end = 0;
  bool disturbed = false;
  bool counters_void = false;  // link changed, TX counters not compared
  bool allow_abort = false;
  int aborts_planted = -1;     // parity errors planted in frames for this port, -1 none
  double released = 0;         // end of the last transmit reset, frames before it waited
  std::deque<Expect> expect;
  uint64_t frames = 0;
  uint64_t aborted = 0;
  uint64_t reset_lost = 0;     // frames expected at a transmit reset and skipped since
};

struct InFlight {
  bool injected = false;
  int port = 0;
  Bytes bytes;
  unsigned status = 0;
  uint16_t arrival = 0;
  double rx_end = 0;
  double granted = 0;
  uint64_t index = 0;
  bool lookup_open = false;    // desc.lookup_open as the dispatcher left it
};

struct PendingWrite {
  uint64_t position = 0;
  uint32_t addr = 0;
  uint32_t data = 0;
  unsigned parts = nfm::kWriteKeyCopy | nfm::kWriteTables;
};

enum Unit { UNIT_DISPATCH, UNIT_ACL, UNIT_FWLB, UNIT_L2, UNIT_EGRESS, UNITS };

struct SliceState {
  std::deque<InFlight> inflight;
  std::deque<PendingWrite> writes;
  uint64_t unit_count[UNITS] = {};
  uint64_t granted = 0;
  uint64_t fed = 0;
  bool reset_pending = false;
  double reset_time = 0;
  std::deque<Expect> host_expect;
  uint64_t host_frames = 0;
};

enum CmdKind { CMD_WRITE, CMD_READ, CMD_INJECT, CMD_RESET };

struct Command {
  CmdKind kind;
  uint32_t addr = 0;
  uint32_t data = 0;
};

struct Injection {
  int port = 0;
  Bytes bytes;
  bool valid = false;          // port and length acceptable
};

struct Bench {
  std::unique_ptr<nfm::Model> model;
  int acl_fields = 5;
  double now = 0;
  std::vector<std::string> errors;
  size_t model_errors_seen = 0;
  PhyRx rx[8];
  PhyTx tx[8];
  SliceState slice[2];
  uint64_t next_id = 1;
  std::mt19937 random{1};

  // HOST SIDE
  std::deque<uint8_t> to_device;
  std::deque<Command> commands;
  std::deque<Injection> injections;
  int answer_status = 0;       // 0 none, 1 answered, -1 wrong answer
  uint32_t answer_value = 0;
  Bytes message;
  size_t message_need = 0;
  uint64_t protocol_bytes = 0;
  uint32_t exceptions = 0;
  bool ecc_counters_checked = false;

  void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
  void check_model();
  void new_model();
};

Bench bench;

void Bench::error(const char* format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  if (errors.size() < 40) std::printf("[tb] ERROR at %.1f ns: %s\n", now, text);
  errors.push_back(text);
}

void Bench::check_model() {
  const auto& list = model->errors();
  while (model_errors_seen < list.size()) error("model: %s", list[model_errors_seen++].c_str());
}

void Bench::new_model() {
  model = std::make_unique<nfm::Model>(acl_fields);
  model_errors_seen = 0;
}

std::string hex(const Bytes& b, size_t from, size_t count) {
  std::string s;
  char part[4];
  for (size_t i = from; i < b.size() && i < from + count; i++) {
    std::snprintf(part, sizeof part, "%02x", b[i]);
    s += part;
  }
  return s;
}

std::string first_difference(const Bytes& got, const Bytes& want) {
  size_t i = 0;
  while (i < got.size() && i < want.size() && got[i] == want[i]) i++;
  char text[256];
  std::snprintf(text, sizeof text, "length %zu vs %zu, first difference at byte %zu (%s vs %s)",
                got.size(), want.size(), i, hex(got, i, 8).c_str(), hex(want, i, 8).c_str());
  return text;
}

std::string describe(const Bytes& frame) {
  nfm::Parsed p = nfm::parse_frame(frame, 0, 0);
  const nfm::Meta& m = p.record.meta;
  char text[200];
  std::snprintf(text, sizeof text, "class %u%s %u.%u.%u.%u:%u > %u.%u.%u.%u:%u proto %u flags %02x",
                m.frame_class & 31, (m.frame_class & 0x20) ? " tagged" : "", m.src_ip >> 24,
                (m.src_ip >> 16) & 255, (m.src_ip >> 8) & 255, m.src_ip & 255, m.src_port,
                m.dst_ip >> 24, (m.dst_ip >> 16) & 255, (m.dst_ip >> 8) & 255, m.dst_ip & 255,
                m.dst_port, m.proto, p.record.tcp.flags);
  return text;
}

// WRITES IN RECORD ORDER
void apply_writes(int s, uint64_t position) {
  SliceState& st = bench.slice[s];
  while (!st.writes.empty() && st.writes.front().position <= position) {
    bench.model->reg_write(st.writes.front().addr, st.writes.front().data, st.writes.front().parts);
    st.writes.pop_front();
  }
}

// MODEL OUTPUTS
void collect_outputs(int s, const InFlight& record, int& to_port, int& to_host) {
  nfm::Out out;
  to_port = 0;
  to_host = 0;
  while (bench.model->pop_egress(out)) {
    Expect e;
    e.bytes = out.bytes;
    e.in_port = out.in_port;
    e.rx_end = record.injected ? 0 : record.rx_end;
    if (out.port >= 0) {
      bench.tx[out.port & 7].expect.push_back(e);
      to_port++;
    } else {
      e.code = out.code;
      bench.slice[s].host_expect.push_back(e);
      to_host++;
    }
  }
}

}  // namespace

// DPI ENTRY POINTS
extern "C" {

void tb_init(int seed, int acl_fields) {
  bench.acl_fields = acl_fields;
  bench.random.seed(uint32_t(seed));
  bench.new_model();
}

void tb_set_time(double now) { bench.now = now; }

int tb_error_count() { return int(bench.errors.size()); }

const char* tb_first_error() { return bench.errors.empty() ? "" : bench.errors.front().c_str(); }

void tb_fail(const char* text) { bench.error("%s", text); }

// RECEIVE PHY
// Returns the next wire symbol of a port: [7:0] byte, [8] RX_DV, [9] RX_ER.
int tb_phy_rx_next(int port) {
  PhyRx& p = bench.rx[port & 7];
  if (!p.active) {
    if (p.queue.empty()) return 0;
    p.current = p.queue.front();
    p.queue.pop_front();
    p.active = true;
    p.position = 0;
    size_t body = p.current.data.size() + (p.current.fcs == 2 ? 0 : 4);
    p.length = size_t(p.current.preamble) + 1 + body;
    p.current_uncertain = p.disturbed || p.current.error_at >= 0;
  }
  Wire& w = p.current;
  size_t i = p.position++;
  size_t pre = size_t(w.preamble);
  if (i == 0) {
    // The entry is made at the first symbol, because a frame cut by RX_ER reaches the slice
    // before its last byte is on the wire.
    Sent s;
    s.id = bench.next_id++;
    size_t after_sfd = p.length - pre - 1;
    s.silent = after_sfd <= 4;
    s.uncertain = p.current_uncertain;
    s.data = w.data;
    size_t with_fcs = w.data.size() + 4;
    if (w.fcs == 2) {
      // no FCS sent: the MAC takes the last four bytes as FCS
      s.data.resize(w.data.size() >= 4 ? w.data.size() - 4 : 0);
      s.status |= 1u << 0;
      with_fcs = w.data.size();
    }
    if (w.fcs == 1) s.status |= 1u << 0;
    if (with_fcs < 64) s.status |= 1u << 1;
    if (with_fcs > 1522) s.status |= 1u << 2;
    p.sent.push_back(s);
    p.current_id = s.id;
    p.frames++;
  }
  if (p.disturbed || i + 1 == p.length) {
    for (auto it = p.sent.rbegin(); it != p.sent.rend(); ++it)
      if (it->id == p.current_id) {
        if (p.disturbed && i < p.length) it->uncertain = true;
        if (i + 1 == p.length) it->end = bench.now;
        break;
      }
  }
  int symbol = 0;
  if (i < pre) {
    symbol = 0x100 | 0x55;
  } else if (i == pre) {
    symbol = 0x100 | 0xD5;
  } else if (i < p.length) {
    size_t k = i - pre - 1;
    uint8_t value;
    if (k < w.data.size()) {
      value = w.data[k];
    } else {
      uint32_t crc = tb::crc32(w.data.data(), w.data.size());
      if (w.fcs == 1) crc ^= 0x00010000;
      value = uint8_t(crc >> (8 * (k - w.data.size())));
    }
    symbol = 0x100 | value;
    if (w.error_at >= 0 && k == size_t(w.error_at)) symbol |= 0x200;
  }
  if (i + 1 >= p.length + size_t(w.gap)) p.active = false;
  return symbol;
}

int tb_phy_busy(int port) {
  PhyRx& p = bench.rx[port & 7];
  return p.active || !p.queue.empty();
}

void tb_phy_disturb(int port, int on) { bench.rx[port & 7].disturbed = on != 0; }

void tb_tx_disturb(int port, int on) { bench.tx[port & 7].disturbed = on != 0; }

void tb_tx_allow_abort(int port, int on) { bench.tx[port & 7].allow_abort = on != 0; }

// Parity errors planted in frames that leave on this port: each must come out aborted.
void tb_tx_abort_planted(int port, int count) { bench.tx[port & 7].aborts_planted = count; }

int tb_tx_aborted(int port) { return int(bench.tx[port & 7].aborted); }

// Rule-update oracle: UDP records of slice A to port 22 must pass, to port 24 must be denied,
// and to ports 23 and 25 may have either result, as the old rule set denies 23 and 24 and the
// new one 24 and 25.
static bool acl_oracle = false;
void tb_acl_oracle(int on) { acl_oracle = on != 0; }

// Tests that stall a port on purpose turn the latency check off.
static bool latency_check = true;
void tb_latency_check(int on) { latency_check = on != 0; }

// TRAFFIC
static void queue_frame(int port, const Bytes& frame, int gap, int fcs = 0, int preamble = 7,
                 int error_at = -1) {
  Wire w;
  w.data = frame;
  w.gap = gap < 1 ? 1 : gap;
  w.fcs = fcs;
  w.preamble = preamble;
  w.error_at = error_at;
  bench.rx[port & 7].queue.push_back(w);
}

static tb::Ethernet eth_of(long long dmac, long long smac, int vlan) {
  tb::Ethernet e;
  e.dst = uint64_t(dmac) & 0xFFFFFFFFFFFFull;
  e.src = uint64_t(smac) & 0xFFFFFFFFFFFFull;
  e.vlan = vlan;
  return e;
}

void tb_send_tcp(int port, long long dmac, long long smac, int vlan, int sip, int dip, int sport,
                 int dport, int flags, int seq, int ack, int window, int wscale, int payload,
                 int gap) {
  tb::Ipv4 ip;
  ip.src = uint32_t(sip);
  ip.dst = uint32_t(dip);
  ip.proto = 6;
  tb::Tcp t;
  t.sport = uint16_t(sport);
  t.dport = uint16_t(dport);
  t.flags = uint8_t(flags);
  t.seq = uint32_t(seq);
  t.ack = uint32_t(ack);
  t.window = uint16_t(window);
  t.wscale = wscale;
  queue_frame(port, tb::build_tcp(eth_of(dmac, smac, vlan), ip, t, payload), gap);
}

void tb_send_udp(int port, long long dmac, long long smac, int vlan, int sip, int dip, int sport,
                 int dport, int payload, int gap) {
  tb::Ipv4 ip;
  ip.src = uint32_t(sip);
  ip.dst = uint32_t(dip);
  ip.proto = 17;
  queue_frame(port, tb::build_udp(eth_of(dmac, smac, vlan), ip, uint16_t(sport), uint16_t(dport),
                                  payload, false),
              gap);
}

// Special frames, kind:
//  0 ICMP echo, 1 IPv6, 2 ARP, 3 other EtherType, 4 IPv4 fragment, 5 IPv4 other protocol,
//  6 malformed version, 7 malformed IHL, 8 malformed total length, 9 malformed TCP offset,
// 10 bad FCS, 11 runt, 12 oversize, 13 RX_ER, 14 fragment of 4 bytes, 15 tagged TCP,
// 16 double tag, 17 short preamble, 18 IPv4 options and window scale, 19 UDP zero checksum,
// 20 truncated UDP header, 21 runt with bad FCS, 22 no FCS at all (3 bytes after the SFD)
void tb_send_special(int port, long long dmac, long long smac, int kind, int seed, int gap) {
  tb::Ethernet e = eth_of(dmac, smac, -1);
  tb::Ipv4 ip;
  ip.src = 0x0A000000u | uint32_t(seed & 0xFFFF);
  ip.dst = 0xC0A80000u | uint32_t((seed >> 4) & 0xFFFF);
  tb::Tcp t;
  t.sport = uint16_t(1024 + (seed & 1023));
  t.dport = uint16_t(seed % 3 == 0 ? 443 : 80);
  int payload = (seed * 13) % 200;
  switch (kind) {
    case 0: ip.proto = 1; queue_frame(port, tb::build_icmp(e, ip, 8, 0, payload), gap); break;
    case 1: queue_frame(port, tb::build_ipv6(e, payload), gap); break;
    case 2: queue_frame(port, tb::build_arp(e, ip.src, ip.dst), gap); break;
    case 3: queue_frame(port, tb::build_ethertype(e, 0x88B5, payload), gap); break;
    case 4:
      ip.proto = 17;
      ip.more_fragments = true;
      queue_frame(port, tb::build_udp(e, ip, 53, 53, payload + 20, false), gap);
      break;
    case 5: ip.proto = 47; queue_frame(port, tb::build_ip_other(e, ip, payload), gap); break;
    case 6: ip.version = 6; queue_frame(port, tb::build_tcp(e, ip, t, payload), gap); break;
    case 7: {
      Bytes f = tb::build_tcp(e, ip, t, payload);
      f[14] = 0x44;
      queue_frame(port, f, gap);
      break;
    }
    case 8: ip.total_length_delta = 400; queue_frame(port, tb::build_tcp(e, ip, t, payload), gap); break;
    case 9: t.data_offset = 4; queue_frame(port, tb::build_tcp(e, ip, t, payload), gap); break;
    case 10: queue_frame(port, tb::build_tcp(e, ip, t, payload), gap, 1); break;
    case 11: {
      Bytes f = tb::build_tcp(e, ip, t, 0);
      f.resize(40 + size_t(seed % 20));
      queue_frame(port, f, gap);
      break;
    }
    case 12: queue_frame(port, tb::build_tcp(e, ip, t, 1480 + (seed % 40)), gap); break;
    case 13: {
      Bytes f = tb::build_tcp(e, ip, t, payload);
      queue_frame(port, f, gap, 0, 7, int(20 + size_t(seed) % (f.size() - 20)));
      break;
    }
    case 14: queue_frame(port, Bytes{0x01, 0x02}, gap, 0, 7); break;
    case 15: e.vlan = seed & 0xFFF; queue_frame(port, tb::build_tcp(e, ip, t, payload), gap); break;
    case 16: {
      e.vlan = 100;
      Bytes f = tb::build_tcp(e, ip, t, payload);
      Bytes tag{0x81, 0x00, 0x00, 0x64};
      f.insert(f.begin() + 12, tag.begin(), tag.end());
      queue_frame(port, f, gap);
      break;
    }
    case 17: queue_frame(port, tb::build_tcp(e, ip, t, payload), gap, 0, 3); break;
    case 18: ip.options = 2; t.wscale = 7; queue_frame(port, tb::build_tcp(e, ip, t, payload), gap); break;
    case 19: ip.proto = 17; queue_frame(port, tb::build_udp(e, ip, 5000, 53, payload, true), gap); break;
    case 20: {
      ip.proto = 17;
      ip.total_length_delta = -(payload + 4);
      queue_frame(port, tb::build_udp(e, ip, 5000, 53, payload, false), gap);
      break;
    }
    case 21: {
      Bytes f = tb::build_tcp(e, ip, t, 0);
      f.resize(48);
      queue_frame(port, f, gap, 1);
      break;
    }
    case 22: queue_frame(port, Bytes{0x11, 0x22, 0x33}, gap, 2); break;
    default: bench.error("tb_send_special: unknown kind %d", kind); break;
  }
}

// Random traffic: unicast TCP and UDP of a few flows, and every special kind now and then.
void tb_send_mixed(int port, int count, int seed, int gap, int specials) {
  std::mt19937 r(uint32_t(seed * 7919 + port));
  for (int n = 0; n < count; n++) {
    int pick = int(r() % 100);
    long long smac = 0x020000000000LL | (port << 8) | (r() % 4);
    long long dmac = 0x020000001000LL | ((port ^ 1) << 8) | (r() % 4);
    int g = gap > 0 ? gap : 12 + int(r() % 40);
    if (pick < 40) {
      int flow = int(r() % 8);
      tb_send_tcp(port, dmac, smac, -1, int(0x0A000100 + flow), int(0x0A010100 + flow), 2000 + flow,
                  80, 0x10, int(r()), int(r()), 8192, -1, int(r() % 100), g);
    } else if (pick < 70) {
      tb_send_udp(port, dmac, smac, pick < 45 ? int(r() % 4094) + 1 : -1, int(0x0A000200 + r() % 8),
                  int(0x0A010200 + r() % 8), 3000 + int(r() % 8), 53, int(r() % 300), g);
    } else if (specials) {
      tb_send_special(port, dmac, smac, int(r() % 23), int(r() % 5000), g);
    } else {
      tb_send_special(port, dmac, smac, int(r() % 6), int(r() % 5000), g);
    }
  }
}

// STREAM MONITOR (MAC to slice, core domain)
static void match_stream(int port, const Bytes& bytes, unsigned status) {
  PhyRx& p = bench.rx[port];
  bool abort = status & 8;
  auto expected = [](const Sent& s) {
    Bytes want = s.data;
    if (want.size() > nfm::kMaxFrame) want.resize(nfm::kMaxFrame);
    return want;
  };
  // The frame must be the oldest one still on its way, apart from silent fragments and
  // disturbed frames, which the MAC may drop. A disturbed frame may also arrive cut.
  size_t k = 0;
  for (; k < p.sent.size(); k++) {
    const Sent& s = p.sent[k];
    if (s.silent) continue;
    if ((bytes == expected(s) && status == s.status) || (s.uncertain && abort)) break;
    if (!s.uncertain) break;
  }
  bool found = k < p.sent.size() && !p.sent[k].silent &&
               ((bytes == expected(p.sent[k]) && status == p.sent[k].status) ||
                (p.sent[k].uncertain && abort));
  if (!found) {
    // look further for a clean match, to report the frames lost before it
    size_t j = k;
    while (j < p.sent.size() && !(bytes == expected(p.sent[j]) && status == p.sent[j].status)) j++;
    if (j < p.sent.size()) {
      bench.error("port %d: the slice never received %zu frames sent before this one (first of "
                  "%zu bytes, %s); suspect the receive MAC",
                  port, j - k, p.sent[k].data.size(), describe(p.sent[k].data).c_str());
      k = j;
      found = true;
    }
  }
  if (!found) {
    if (k < p.sent.size())
      bench.error("port %d: the MAC handed over a frame that differs from the one sent (status %x, "
                  "expected %x, %s); suspect the receive MAC",
                  port, status, p.sent[k].status, first_difference(bytes, expected(p.sent[k])).c_str());
    else
      bench.error("port %d: the MAC handed over a frame of %zu bytes, status %x, that was never "
                  "sent",
                  port, bytes.size(), status);
    Arrived a;
    a.feed = bytes;
    a.status = status;
    p.arrived.push_back(a);
    return;
  }
  for (size_t i = 0; i < k; i++)
    if (!p.sent[i].silent) p.unseen++;
  Sent s = p.sent[k];
  p.sent.erase(p.sent.begin(), p.sent.begin() + long(k) + 1);
  Arrived a;
  bool same = bytes == expected(s) && status == s.status;
  a.feed = (same && !abort) ? s.data : bytes;
  a.status = status;
  a.end = s.end;
  a.id = s.id;
  p.arrived.push_back(a);
}

void tb_stream_word(int port, long long data, int sop, int eop, int count, int status) {
  PhyRx& p = bench.rx[port & 7];
  if (sop) {
    if (p.stream.open) bench.error("port %d: start of frame inside a frame on the receive stream", port);
    p.stream.bytes.clear();
    p.stream.open = true;
  } else if (!p.stream.open) {
    bench.error("port %d: receive stream word outside a frame", port);
    return;
  }
  int n = eop ? (count == 0 ? 8 : count) : 8;
  for (int i = 0; i < n; i++) p.stream.bytes.push_back(uint8_t(uint64_t(data) >> (8 * i)));
  if (eop) {
    p.stream.open = false;
    match_stream(port & 7, p.stream.bytes, unsigned(status) & 15);
  }
}

// A frame that the writer did not store was refused for want of a cell (no_cell) or cut by
// the MAC, which ends it with RXS_ABORT and counts it in the receive counters only.
void tb_writer_done(int port, int stored, int no_cell) {
  PhyRx& p = bench.rx[port & 7];
  if (p.arrived.empty()) {
    bench.error("port %d: buffer writer finished a frame that the receive stream never carried", port);
    return;
  }
  Arrived a = p.arrived.front();
  p.arrived.pop_front();
  if (stored && no_cell) bench.error("port %d: buffer writer stored a frame and refused it", port);
  if (stored) {
    p.stored.push_back(a);
  } else if (no_cell) {
    bench.model->no_cell(port, a.feed, a.status & 9);
    bench.check_model();
  } else if (!(a.status & 8)) {
    bench.error("port %d: buffer writer discarded a frame of %zu bytes, status %x, that was neither "
                "refused nor cut",
                port, a.feed.size(), a.status);
  } else {
    bench.model->cut(port, a.feed, a.status & 9);
    bench.check_model();
  }
}

// RECORD MONITORS
void tb_slot_in(int s, int unit) { bench.slice[s & 1].unit_count[unit]++; }

// The record leaving the dispatcher, in record order, with its desc.lookup_open.
void tb_dispatched(int s, int lookup_open) {
  SliceState& st = bench.slice[s & 1];
  uint64_t index = st.unit_count[UNIT_ACL];
  for (auto& f : st.inflight)
    if (f.index == index) {
      f.lookup_open = lookup_open != 0;
      return;
    }
  bench.error("slice %c: record %llu left the dispatcher but is not in flight", 'A' + s,
              (unsigned long long)index);
}

void tb_record(int s, const svBitVecVal* meta, const svBitVecVal* tcp, const svBitVecVal* desc) {
  SliceState& st = bench.slice[s & 1];
  RtlRecord r = unpack(meta, tcp, desc);
  InFlight f;
  f.index = st.granted++;
  f.granted = bench.now;
  f.arrival = r.desc.arrival;
  if ((r.meta.frame_class & 31) == nfm::CLS_INJECTED) {
    f.injected = true;
    f.port = r.meta.in_port;
    if (bench.injections.empty()) {
      bench.error("slice %c: injected record for port %d without an injection command", 'A' + s,
                  f.port);
    } else {
      Injection inj = bench.injections.front();
      bench.injections.pop_front();
      if (inj.port != f.port)
        bench.error("slice %c: injected record for port %d, the host named port %d", 'A' + s, f.port,
                    inj.port);
      f.bytes = inj.bytes;
      if (r.desc.length != inj.bytes.size())
        bench.error("injected record length %u, the host sent %zu bytes", r.desc.length,
                    inj.bytes.size());
    }
    st.inflight.push_back(f);
    return;
  }

  int port = r.meta.in_port;
  if (port / 4 != s) bench.error("slice %c: record from port %d of the other slice", 'A' + s, port);
  PhyRx& p = bench.rx[port & 7];
  if (p.stored.empty()) {
    bench.error("slice %c: record for port %d with no stored frame of that port", 'A' + s, port);
    f.port = -1;
    st.inflight.push_back(f);
    return;
  }
  Arrived a = p.stored.front();
  p.stored.pop_front();
  f.port = port;
  f.bytes = a.feed;
  f.status = a.status;
  f.rx_end = a.end;

  // parser and join against the model's parse of the same frame
  nfm::Parsed want = nfm::parse_frame(a.feed, a.status & 9, port);
  const nfm::Meta& m = want.record.meta;
  const nfm::TcpSb& t = want.record.tcp;
  std::string bad;
  char part[120];
#define TB_FIELD(name, got, exp)                                                          \
  if ((got) != (exp)) {                                                                   \
    std::snprintf(part, sizeof part, " %s %llx/%llx", name, (unsigned long long)(got),    \
                  (unsigned long long)(exp));                                             \
    bad += part;                                                                          \
  }
  TB_FIELD("dst_mac", r.meta.dst_mac, m.dst_mac);
  TB_FIELD("src_mac", r.meta.src_mac, m.src_mac);
  TB_FIELD("src_ip", r.meta.src_ip, m.src_ip);
  TB_FIELD("dst_ip", r.meta.dst_ip, m.dst_ip);
  TB_FIELD("src_port", r.meta.src_port, m.src_port);
  TB_FIELD("dst_port", r.meta.dst_port, m.dst_port);
  TB_FIELD("proto", r.meta.proto, m.proto);
  TB_FIELD("vlan_id", r.meta.vlan_id, m.vlan_id);
  TB_FIELD("frame_class", r.meta.frame_class, m.frame_class);
  TB_FIELD("seq", r.tcp.seq, t.seq);
  TB_FIELD("ack", r.tcp.ack, t.ack);
  TB_FIELD("window", r.tcp.window, t.window);
  TB_FIELD("payload_len", r.tcp.payload_len, t.payload_len);
  TB_FIELD("flags", r.tcp.flags, t.flags);
  TB_FIELD("wscale", r.tcp.wscale, t.wscale);
  TB_FIELD("wscale_ok", r.tcp.wscale_ok, t.wscale_ok);
  TB_FIELD("tcp_ok", r.tcp.tcp_ok, t.tcp_ok);
  TB_FIELD("length", r.desc.length, want.record.desc.length);
  TB_FIELD("rx_status", r.desc.rx_status, nfm::receive_status(a.feed.size(), a.status & 9));
#undef TB_FIELD
  if (!bad.empty())
    bench.error("slice %c record %llu port %d (%s): parser fields differ (rtl/model):%s; suspect the "
                "parser",
                'A' + s, (unsigned long long)f.index, port, describe(a.feed).c_str(), bad.c_str());
  st.inflight.push_back(f);
}

void tb_sram_reset_event(int s) {
  bench.slice[s & 1].reset_pending = true;
  bench.slice[s & 1].reset_time = bench.now;
}

// One record ended at egress: kind 0 forwarded, 1 to the host, 2 dropped with reason.
void tb_record_end(int s, int kind, int reason) {
  SliceState& st = bench.slice[s & 1];
  if (st.inflight.empty()) {
    bench.error("slice %c: egress ended a record that the arbiter never granted", 'A' + s);
    return;
  }
  InFlight f = st.inflight.front();
  st.inflight.pop_front();
  apply_writes(s, f.index);
  st.fed = f.index + 1;
  if (f.port < 0) return;

  bool timing = kind == 2 && (reason == nfm::DROP_QUEUE_CAP || reason == nfm::DROP_EXCEPTION ||
                              reason == nfm::DROP_LOOKUP);
  if (st.reset_pending && (f.granted > st.reset_time || (kind == 2 && reason == nfm::DROP_LOOKUP))) {
    bench.model->sram_reset(s);
    st.reset_pending = false;
  }
  if (timing && reason == nfm::DROP_LOOKUP)
    bench.model->report_drop(s, unsigned(reason), f.lookup_open);
  else if (timing)
    bench.model->report_drop(s, unsigned(reason));
  if (f.injected)
    bench.model->inject(f.port, f.bytes);
  else
    bench.model->ingress(f.port, f.bytes, f.status & 9, f.arrival);
  bench.check_model();

  if (acl_oracle && s == 0 && !f.injected) {
    nfm::Parsed p = nfm::parse_frame(f.bytes, 0, f.port);
    unsigned dport = p.record.meta.dst_port;
    bool denied = kind == 2 && reason == nfm::DROP_ACL;
    bool passed = kind == 0;
    if (p.record.meta.proto == 17 && dport >= 22 && dport <= 25) {
      bool ok = dport == 22 ? passed : dport == 24 ? denied : (passed || denied);
      if (!ok)
        bench.error("slice A record %llu to port %u: a result that neither rule set gives (rtl %s "
                    "%s)",
                    (unsigned long long)f.index, dport, kind == 0 ? "forwarded" : "dropped",
                    reason_name(unsigned(reason)));
    }
  }

  int to_port = 0, to_host = 0;
  collect_outputs(s, f, to_port, to_host);
  const nfm::Record& last = bench.model->last_record(s);
  int model_kind = to_port ? 0 : to_host ? 1 : 2;
  unsigned model_reason = model_kind == 2 ? last.meta.drop_reason : 0;
  if (model_kind != kind || (kind == 2 && model_reason != unsigned(reason))) {
    static const char* kinds[3] = {"forwarded", "to host", "dropped"};
    bench.error("slice %c record %llu from port %d (%s): rtl %s%s%s, model %s%s%s (model path %u, "
                "next stage %u, out port %u)",
                'A' + s, (unsigned long long)f.index, f.injected ? -1 : f.port,
                f.injected ? "injected" : describe(f.bytes).c_str(), kinds[kind],
                kind == 2 ? " " : "", kind == 2 ? reason_name(unsigned(reason)) : "",
                kinds[model_kind], model_kind == 2 ? " " : "",
                model_kind == 2 ? reason_name(model_reason) : "", last.meta.path_id,
                last.meta.next_stage, last.meta.out_port);
  }
}

// TRANSMIT PHY
static void finish_tx_frame(int port) {
  PhyTx& t = bench.tx[port];
  Bytes& b = t.collect;
  t.frames++;
  size_t pre = 0;
  while (pre < b.size() && b[pre] == 0x55) pre++;
  if (pre != 7 || pre >= b.size() || b[pre] != 0xD5) {
    if (!t.disturbed)
      bench.error("port %d transmit: preamble of %zu bytes and SFD %02x", port, pre,
                  pre < b.size() ? b[pre] : 0);
    return;
  }
  Bytes frame(b.begin() + long(pre) + 1, b.end());
  bool good = tb::fcs_ok(frame);
  if (frame.size() < 64 && !t.disturbed)
    bench.error("port %d transmit: frame of %zu bytes with FCS, below 64", port, frame.size());
  if (!good) t.aborted++;
  if (!good && t.aborts_planted >= 0) {
    // A planted parity error ends the frame with a bad FCS. It must be the next frame that
    // the model sends on this port, with every byte before the FCS intact.
    if (frame.size() >= 4) frame.resize(frame.size() - 4);
    size_t k = 0;
    while (k < t.expect.size() && t.expect[k].optional && t.expect[k].bytes != frame) k++;
    if (k < t.expect.size() && t.expect[k].bytes == frame) {
      t.expect.erase(t.expect.begin(), t.expect.begin() + long(k) + 1);
    } else {
      bench.error("port %d transmit: aborted frame of %zu bytes is not the next frame of the "
                  "model",
                  port, frame.size());
    }
    return;
  }
  if (!good && !t.disturbed && !t.allow_abort) {
    Bytes body(frame.begin(), frame.end() - (frame.size() >= 4 ? 4 : long(frame.size())));
    if (t.expect.empty())
      bench.error("port %d transmit: bad FCS on a frame of %zu bytes (%s), none expected", port,
                  frame.size(), describe(body).c_str());
    else
      bench.error("port %d transmit: bad FCS on a frame of %zu bytes (%s), the model's next from "
                  "port %d: %s",
                  port, frame.size(), describe(body).c_str(), t.expect.front().in_port,
                  first_difference(body, t.expect.front().bytes).c_str());
    return;
  }
  if (frame.size() >= 4) frame.resize(frame.size() - 4);

  // Optional frames before the match may be missing. A mandatory frame that is skipped is
  // reported once, and the comparison picks up again at the frame that did arrive.
  size_t k = 0;
  while (k < t.expect.size() && t.expect[k].bytes != frame) k++;
  if (k < t.expect.size()) {
    size_t missing = 0;
    for (size_t i = 0; i < k; i++) missing += !t.expect[i].optional;
    if (missing)
      bench.error("port %d transmit: %zu frames that the model sends are missing before this one "
                  "(first from port %d, %s)",
                  port, missing, t.expect.front().in_port, describe(t.expect.front().bytes).c_str());
    for (size_t i = 0; i < k; i++) t.reset_lost += t.expect[i].tx_reset_seen;
    Expect e = t.expect[k];
    t.expect.erase(t.expect.begin(), t.expect.begin() + long(k) + 1);
    if (latency_check && e.rx_end > 0 && e.rx_end > t.released && t.prev_end <= e.rx_end && !t.disturbed &&
        t.start - e.rx_end > 3000.0)
      bench.error("port %d transmit: frame from port %d started %.0f ns after its last byte, "
                  "limit 3000 ns",
                  port, e.in_port, t.start - e.rx_end);
    return;
  }
  if (!good && (t.disturbed || t.allow_abort)) return;
  if (t.expect.empty())
    bench.error("port %d transmit: frame of %zu bytes (%s) that the model does not send", port,
                frame.size(), describe(frame).c_str());
  else
    bench.error("port %d transmit: frame differs from the model (from port %d, %s): %s", port,
                t.expect.front().in_port, describe(t.expect.front().bytes).c_str(),
                first_difference(frame, t.expect.front().bytes).c_str());
}

// A transmit-domain reset may cut the frame on the wire and lose the one partly written to
// the transmit FIFO, so the first two frames still expected become optional. Every frame
// still expected is marked, because one that never arrives was lost to the reset and
// counts in TX_ABORT, while frames still queued are sent after the release.
void tb_tx_reset(int on) {
  for (int p = 0; p < 8; p++) {
    PhyTx& t = bench.tx[p];
    if (on) {
      for (size_t i = 0; i < t.expect.size() && i < 2; i++) t.expect[i].optional = true;
      for (auto& e : t.expect) e.tx_reset_seen = true;
      t.seen_frame = false;
    } else {
      t.released = bench.now;
    }
  }
}

void tb_phy_tx_symbol(int port, int value, int enable, int error) {
  PhyTx& t = bench.tx[port & 7];
  if (error) bench.error("port %d transmit: TX_ER asserted", port);
  if (enable) {
    if (!t.in_frame) {
      if (t.seen_frame && t.idle < 11 && !t.disturbed)
        bench.error("port %d transmit: gap of %ld bytes, below 11", port, t.idle);
      t.in_frame = true;
      t.collect.clear();
      t.start = bench.now;
    }
    t.collect.push_back(uint8_t(value));
  } else {
    if (t.in_frame) {
      t.in_frame = false;
      t.seen_frame = true;
      t.idle = 0;
      finish_tx_frame(port & 7);
      t.prev_end = bench.now;
    }
    t.idle++;
  }
}

// Frames queued before a link change or a reset may be removed, so they become optional.
void tb_tx_optional(int port, int counters_void) {
  for (auto& e : bench.tx[port & 7].expect) e.optional = true;
  if (counters_void) bench.tx[port & 7].counters_void = true;
}

// CORE RESET
void tb_core_reset() {
  bench.new_model();
  for (int s = 0; s < 2; s++) {
    SliceState& st = bench.slice[s];
    st.inflight.clear();
    st.writes.clear();
    for (auto& c : st.unit_count) c = 0;
    st.granted = 0;
    st.fed = 0;
    st.reset_pending = false;
    for (auto& e : st.host_expect) e.optional = true;
  }
  for (int p = 0; p < 8; p++) {
    PhyRx& r = bench.rx[p];
    for (auto& s : r.sent) s.uncertain = true;
    r.unseen += unsigned(r.arrived.size() + r.stored.size());
    r.arrived.clear();
    r.stored.clear();
    r.stream.open = false;
    bench.tx[p].reset_lost = 0;
    for (auto& e : bench.tx[p].expect) {
      e.optional = true;
      e.tx_reset_seen = false;
    }
    bench.tx[p].counters_void = true;
  }
  bench.injections.clear();
}

// HOST-DOMAIN RESET
// The reset flushes the exception frames that the bridge holds, and a frame ended at egress
// while the host side is in reset can be caught by the flush, so every exception frame
// expected at either edge becomes optional.
void tb_host_domain_reset() {
  for (int s = 0; s < 2; s++)
    for (auto& e : bench.slice[s].host_expect) e.optional = true;
}

// REGISTER WRITES SEEN ON THE CORE REGISTER BUS
// source is -1 for the chip's bus and the slice for a slice's own bus. A slice write is taken
// from its slice's bus and placed at the unit that owns the register: the dispatcher for
// class entries, the slot of the row for a path entry, and for a service or server word both
// the dispatcher (its endpoint copy) and the firewall-balancer (its tables).
static void place_write(int s, int unit, uint32_t addr, uint32_t data, unsigned parts) {
  SliceState& st = bench.slice[s];
  PendingWrite w;
  w.position = st.unit_count[unit];
  w.addr = addr;
  w.data = data;
  w.parts = parts;
  if (w.position <= st.fed) {
    bench.model->reg_write(w.addr, w.data, w.parts);
    return;
  }
  // Writes of different units commute, so the list is kept in record order.
  auto at = std::upper_bound(st.writes.begin(), st.writes.end(), w.position,
                             [](uint64_t position, const PendingWrite& other) {
                               return position < other.position;
                             });
  st.writes.insert(at, w);
}

void tb_reg_strobe(int source, int byte_addr, int data) {
  uint32_t addr = uint32_t(byte_addr) & 0xFFFFFC;
  uint32_t value = uint32_t(data);
  unsigned window = addr >> 16;
  const unsigned all = nfm::kWriteKeyCopy | nfm::kWriteTables;
  bool slice_window = window >= 0x10 && window <= 0x2F;
  if (source >= 0) {
    int s = (window >> 4) == 1 ? 0 : 1;
    if (!slice_window || s != source) return;
    uint32_t offset = addr & 0xFFFF;
    switch (window & 0xF) {
      case 0x0: place_write(s, UNIT_DISPATCH, addr, value, all); break;
      case 0x1: {
        unsigned stage = (offset >> 6) & 7;
        int unit = stage == 1 ? UNIT_ACL : stage == 2 || stage == 3 ? UNIT_FWLB
                                         : stage == 4 ? UNIT_L2 : UNIT_DISPATCH;
        place_write(s, unit, addr, value, all);
        break;
      }
      case 0x2: place_write(s, UNIT_ACL, addr, value, all); break;
      case 0x3:
        if (offset >= 0x1000 && offset < 0x3000) {
          place_write(s, UNIT_DISPATCH, addr, value, nfm::kWriteKeyCopy);
          place_write(s, UNIT_FWLB, addr, value, nfm::kWriteTables);
        } else {
          place_write(s, UNIT_FWLB, addr, value, all);
        }
        break;
      case 0x4: place_write(s, UNIT_L2, addr, value, all); break;
      case 0x5: place_write(s, UNIT_FWLB, addr, value, all); break;
      default: place_write(s, UNIT_EGRESS, addr, value, all); break;
    }
    return;
  }
  if (slice_window) return;
  if (window >= 0x08 && window <= 0x0F) {
    place_write(int(window & 7) / 4, UNIT_EGRESS, addr, value, all);
  } else if (addr == 0x24 || addr == 0x28) {
    place_write(addr == 0x24 ? 0 : 1, UNIT_EGRESS, addr, value, all);
  } else {
    bench.model->reg_write(addr, value);
  }
}

unsigned tb_model_read(int addr) { return bench.model->reg_read(uint32_t(addr)); }

void tb_model_ecc_double(int s, int word_address) {
  bench.model->ecc_double(s & 1, uint32_t(word_address));
}

// HOST DRIVER
static void push_bytes(std::initializer_list<uint32_t> list) {
  for (uint32_t b : list) bench.to_device.push_back(uint8_t(b));
}

void tb_host_write(int addr, int data) {
  uint32_t a = uint32_t(addr), d = uint32_t(data);
  push_bytes({0x01, a >> 16 & 255, a >> 8 & 255, a & 255, d >> 24, d >> 16 & 255, d >> 8 & 255,
              d & 255});
  bench.commands.push_back({CMD_WRITE, a, d});
}

void tb_host_read(int addr) {
  uint32_t a = uint32_t(addr);
  push_bytes({0x02, a >> 16 & 255, a >> 8 & 255, a & 255});
  bench.commands.push_back({CMD_READ, a, 0});
}

void tb_host_reset(int mask) {
  uint32_t m = uint32_t(mask);
  push_bytes({0x04, m >> 8 & 255, m & 255});
  bench.commands.push_back({CMD_RESET, 0, m});
}

void tb_host_raw(int value) { bench.to_device.push_back(uint8_t(value)); }

// Injects a frame of length bytes on port, destination MAC dmac, content from seed. A tcp
// argument above zero builds a TCP frame to that port instead of filler bytes.
void tb_host_inject(int port, int length, long long dmac, int seed) {
  Bytes frame(size_t(length > 0 ? length : 0));
  for (size_t i = 0; i < frame.size(); i++) frame[i] = uint8_t(seed + i * 3);
  for (size_t i = 0; i < 6 && i < frame.size(); i++) frame[i] = uint8_t(uint64_t(dmac) >> (40 - 8 * i));
  uint32_t l = uint32_t(length) & 0xFFFF;
  push_bytes({0x03, uint32_t(port) & 255, l >> 8, l & 255});
  for (uint8_t b : frame) bench.to_device.push_back(b);
  Injection inj;
  inj.port = port;
  inj.bytes = frame;
  inj.valid = port >= 0 && port <= 7 && length > 0 && length <= 1518;
  bench.injections.push_back(inj);
  bench.commands.push_back({CMD_INJECT, uint32_t(port), uint32_t(length)});
}

// 0 while the oldest command waits, 1 answered (value set), -1 a wrong answer.
int tb_host_poll(int* value) {
  int status = bench.answer_status;
  if (status != 0) {
    *value = int(bench.answer_value);
    bench.answer_status = 0;
  }
  return status;
}

int tb_host_outstanding() { return int(bench.commands.size() + bench.to_device.size()); }

int tb_usb_peek() { return bench.to_device.empty() ? -1 : bench.to_device.front(); }

// Optional trace of every byte on the USB link, for debugging (+trace_host)
static bool trace_host = false;
void tb_trace_host(int on) { trace_host = on != 0; }

void tb_usb_pop() {
  if (bench.to_device.empty()) return;
  if (trace_host) std::printf("[trace] %.1f ns usb to device %02x\n", bench.now, bench.to_device.front());
  bench.to_device.pop_front();
}

static void answer(int status, uint32_t value) {
  if (bench.answer_status != 0) bench.error("host: answer arrived before the last one was read");
  bench.answer_status = status;
  bench.answer_value = value;
}

static void handle_message() {
  Bytes& m = bench.message;
  uint8_t code = m[0];
  if (code == 0x90) {
    int port = m[1];
    int exc_code = m[2];
    Bytes frame(m.begin() + 5, m.end());
    int s = (port & 7) / 4;
    SliceState& st = bench.slice[s];
    st.host_frames++;
    bench.exceptions++;
    while (!st.host_expect.empty()) {
      Expect e = st.host_expect.front();
      if (e.in_port == port && e.code == exc_code && e.bytes == frame) {
        st.host_expect.pop_front();
        return;
      }
      if (e.optional) {
        st.host_expect.pop_front();
        continue;
      }
      bench.error("host: exception frame from port %d code %d differs from the model (port %d code "
                  "%d, %s): %s",
                  port, exc_code, e.in_port, e.code, describe(e.bytes).c_str(),
                  first_difference(frame, e.bytes).c_str());
      st.host_expect.pop_front();
      return;
    }
    bench.error("host: exception frame from port %d code %d (%s) that the model does not send", port,
                exc_code, describe(frame).c_str());
    return;
  }
  if (bench.commands.empty()) {
    bench.error("host: answer %02x with no command outstanding", code);
    return;
  }
  Command c = bench.commands.front();
  bench.commands.pop_front();
  switch (c.kind) {
    case CMD_WRITE:
      if (code != 0x81) bench.error("host: write of %06x answered %02x", c.addr, code);
      answer(code == 0x81 ? 1 : -1, code);
      break;
    case CMD_READ:
      if (code != 0x82) bench.error("host: read of %06x answered %02x", c.addr, code);
      answer(code == 0x82 ? 1 : -1,
             uint32_t(m[1]) << 24 | uint32_t(m[2]) << 16 | uint32_t(m[3]) << 8 | m[4]);
      break;
    case CMD_INJECT: {
      if (code != 0x83 && code != 0xC3) bench.error("host: injection answered %02x", code);
      if (code == 0xC3) {
        // a refused injection makes no record
        if (!bench.injections.empty()) bench.injections.pop_front();
      } else if (!bench.injections.empty() && bench.injections.front().port == int(c.addr) &&
                 bench.injections.front().bytes.size() == c.data) {
        bench.error("host: injection answered 83 before its record was granted");
      }
      answer(code == 0x83 || code == 0xC3 ? 1 : -1, code);
      break;
    }
    case CMD_RESET:
      if (code != 0x84) bench.error("host: reset command answered %02x", code);
      answer(code == 0x84 ? 1 : -1, code);
      break;
  }
}

void tb_usb_from_device(int value) {
  uint8_t b = uint8_t(value);
  if (trace_host) std::printf("[trace] %.1f ns usb from device %02x\n", bench.now, b);
  bench.protocol_bytes++;
  Bytes& m = bench.message;
  if (m.empty()) {
    switch (b) {
      case 0x81:
      case 0x83:
      case 0xC3:
      case 0x84: bench.message_need = 1; break;
      case 0x82: bench.message_need = 5; break;
      case 0x90: bench.message_need = 5; break;
      default:
        bench.error("host: unknown message byte %02x from the device", b);
        return;
    }
  }
  m.push_back(b);
  if (m[0] == 0x90 && m.size() == 5) bench.message_need = 5 + (size_t(m[3]) << 8 | m[4]);
  if (m.size() == bench.message_need) {
    handle_message();
    m.clear();
  }
}

// CLASSIFIER RULES
// Rules are collected one at a time, then compiled into the writes of one bank.
static std::vector<nfm::AclRule> acl_rules;
static std::vector<nfm::RegWrite> acl_writes;

void tb_acl_clear() { acl_rules.clear(); }

void tb_acl_rule(int src_ip, int src_len, int dst_ip, int dst_len, int sport_lo, int sport_hi,
                 int dport_lo, int dport_hi, int proto, int proto_any, int action) {
  nfm::AclRule r{};
  r.src_ip = uint32_t(src_ip);
  r.src_len = uint8_t(src_len);
  r.dst_ip = uint32_t(dst_ip);
  r.dst_len = uint8_t(dst_len);
  r.sport_lo = uint16_t(sport_lo);
  r.sport_hi = uint16_t(sport_hi);
  r.dport_lo = uint16_t(dport_lo);
  r.dport_hi = uint16_t(dport_hi);
  r.proto = uint8_t(proto);
  r.proto_any = proto_any != 0;
  r.vlan = 0;
  r.vlan_len = 0;
  r.action = uint8_t(action);
  acl_rules.push_back(r);
}

int tb_acl_compile(int bank) {
  try {
    acl_writes = nfm::acl_compile(acl_rules, bank, bench.acl_fields);
  } catch (const std::exception& e) {
    bench.error("acl_compile: %s", e.what());
    acl_writes.clear();
  }
  return int(acl_writes.size());
}

int tb_acl_write_offset(int index) { return int(acl_writes[size_t(index)].offset); }
int tb_acl_write_data(int index) { return int(acl_writes[size_t(index)].data); }

// HASHES FOR DIRECTED TESTS
// The model's own hash functions, so that a directed test and the scoreboard agree.
int tb_ct_bucket(int way, int word0_hi, int word0_lo, int word1_hi, int word1_lo) {
  uint64_t word0 = uint64_t(uint32_t(word0_hi)) << 32 | uint32_t(word0_lo);
  uint64_t word1 = uint64_t(uint32_t(word1_hi)) << 32 | uint32_t(word1_lo);
  uint64_t high, low;
  nfm::ct_hash_key(word0, word1, high, low);
  return int(nfm::ct_bucket(nfm::ct_crc(way & 1 ? nfm::CT_POLY1 : nfm::CT_POLY0, high, low)));
}

// Key words of a canonical TCP or UDP flow: word 0, and word 1 without valid, state and
// expiry. The lower endpoint as the 48-bit number {address, port} comes first.
static void canonical_key(int sip, int sport, int dip, int dport, int proto, int segment,
                          uint64_t& word0, uint64_t& word1) {
  uint64_t source = uint64_t(uint32_t(sip)) << 16 | uint16_t(sport);
  uint64_t destination = uint64_t(uint32_t(dip)) << 16 | uint16_t(dport);
  uint64_t low = source <= destination ? source : destination;
  uint64_t high = source <= destination ? destination : source;
  word0 = (low >> 16) << 32 | (high >> 16);
  word1 = (low & 0xFFFF) << 48 | (high & 0xFFFF) << 32 | uint64_t(proto & 255) << 24 |
          uint64_t(segment & 1) << 21;
}

int tb_ct_flow_bucket(int way, int sip, int sport, int dip, int dport, int proto, int segment) {
  uint64_t word0, word1;
  canonical_key(sip, sport, dip, dport, proto, segment, word0, word1);
  return tb_ct_bucket(way, int(word0 >> 32), int(uint32_t(word0)), int(word1 >> 32),
                      int(uint32_t(word1)));
}

long long tb_ct_flow_word(int word, int sip, int sport, int dip, int dport, int proto,
                          int segment) {
  uint64_t word0, word1;
  canonical_key(sip, sport, dip, dport, proto, segment, word0, word1);
  return (long long)(word ? word1 : word0);
}

// Finds a source address under ip_base (low byte 1 to 254) and a source port whose canonical
// TCP key towards dip:dport of segment 0 falls into the bucket. Returns 0 when none does.
int tb_flow_for_bucket(int way, int ip_base, int dip, int dport, int bucket, int* sip, int* sport) {
  for (int host = 1; host < 255; host++)
    for (int port = 1024; port < 65536; port++) {
      int address = int((uint32_t(ip_base) & 0xFFFFFF00u) | uint32_t(host));
      if (tb_ct_flow_bucket(way, address, port, dip, dport, 6, 0) == bucket) {
        *sip = address;
        *sport = port;
        return 1;
      }
    }
  return 0;
}

// WALK GROUPS
// Four keys a group towards 192.168.1.10:80. K takes way 0 bucket b0, Z takes way 0 bucket
// d, Y shares d with Z and so goes to way 1 bucket c, and X shares b0 with K and c with Y, so
// its insert needs a walk that moves K to its way 1 bucket.
struct WalkGroup {
  int sip[4] = {0, 0, 0, 0};
  int sport[4] = {0, 0, 0, 0};
};

static std::vector<WalkGroup> walk_groups;

static bool find_key(int ip_base, int way, int bucket, int other_way_not, int& sip, int& sport) {
  const int dip = int(0xC0A8010Au);
  for (int host = 1; host < 255; host++)
    for (int port = 1024; port < 65536; port++) {
      int address = int((uint32_t(ip_base) & 0xFFFFFF00u) | uint32_t(host));
      if (tb_ct_flow_bucket(way, address, port, dip, 80, 6, 0) != bucket) continue;
      if (other_way_not >= 0 && tb_ct_flow_bucket(way ^ 1, address, port, dip, 80, 6, 0) == other_way_not)
        continue;
      sip = address;
      sport = port;
      return true;
    }
  return false;
}

int tb_walk_groups(int count) {
  const int dip = int(0xC0A8010Au);
  walk_groups.clear();
  for (int g = 0; g < count; g++) {
    WalkGroup w;
    w.sip[0] = int(0x0A030001u | uint32_t(g) << 8);
    w.sport[0] = 40000;
    int b0 = tb_ct_flow_bucket(0, w.sip[0], w.sport[0], dip, 80, 6, 0);
    if (!find_key(int(0x0A040000u | uint32_t(g) << 8), 0, b0, -1, w.sip[3], w.sport[3])) break;
    int c = tb_ct_flow_bucket(1, w.sip[3], w.sport[3], dip, 80, 6, 0);
    if (!find_key(int(0x0A050000u | uint32_t(g) << 8), 1, c, -1, w.sip[2], w.sport[2])) break;
    int d = tb_ct_flow_bucket(0, w.sip[2], w.sport[2], dip, 80, 6, 0);
    if (d == b0) continue;
    if (!find_key(int(0x0A060000u | uint32_t(g) << 8), 0, d, c, w.sip[1], w.sport[1])) break;
    walk_groups.push_back(w);
  }
  if (int(walk_groups.size()) != count)
    bench.error("walk groups: %zu of %d found", walk_groups.size(), count);
  return int(walk_groups.size());
}

void tb_walk_key(int group, int role, int* sip, int* sport) {
  const WalkGroup& w = walk_groups.at(size_t(group));
  *sip = w.sip[role & 3];
  *sport = w.sport[role & 3];
}

// CONNECTION CASES
// A case file has one frame a line: side (0 client port, 1 server port), source and
// destination as address:port, TCP flags (S, A, P, F, R), sequence, acknowledgment, and the
// number of filler records sent after the frame. Text after # is a comment.
struct CaseLine {
  int side = 0;
  uint32_t sip = 0, dip = 0;
  int sport = 0, dport = 0;
  int flags = 0;
  uint32_t seq = 0, ack = 0;
  int gap = 0;
};

static std::vector<CaseLine> case_lines;

static bool parse_endpoint(const std::string& text, uint32_t& address, int& port) {
  unsigned a, b, c, d, p;
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u:%u%c", &a, &b, &c, &d, &p, &tail) != 5) return false;
  if (a > 255 || b > 255 || c > 255 || d > 255 || p > 65535) return false;
  address = a << 24 | b << 16 | c << 8 | d;
  port = int(p);
  return true;
}

// Returns the number of frames, or -1 after reporting an error.
int tb_case_load(const char* path) {
  case_lines.clear();
  std::ifstream in(path);
  if (!in) {
    bench.error("case file %s cannot be read", path);
    return -1;
  }
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string side, source, destination, flags, seq, ack, gap, extra;
    if (!(fields >> side)) continue;
    CaseLine c;
    bool ok = bool(fields >> source >> destination >> flags >> seq >> ack >> gap) && !(fields >> extra);
    ok = ok && (side == "0" || side == "1");
    ok = ok && parse_endpoint(source, c.sip, c.sport) && parse_endpoint(destination, c.dip, c.dport);
    for (char f : flags) {
      switch (f) {
        case 'F': c.flags |= 0x01; break;
        case 'S': c.flags |= 0x02; break;
        case 'R': c.flags |= 0x04; break;
        case 'P': c.flags |= 0x08; break;
        case 'A': c.flags |= 0x10; break;
        default: ok = false; break;
      }
    }
    char* end = nullptr;
    if (ok) {
      c.seq = uint32_t(std::strtoul(seq.c_str(), &end, 10));
      ok = *end == 0;
      c.ack = uint32_t(std::strtoul(ack.c_str(), &end, 10));
      ok = ok && *end == 0;
      c.gap = int(std::strtol(gap.c_str(), &end, 10));
      ok = ok && *end == 0 && c.gap >= 0 && c.gap <= 1000;
    }
    if (!ok) {
      bench.error("case file %s line %d cannot be parsed", path, number);
      case_lines.clear();
      return -1;
    }
    c.side = side == "1";
    case_lines.push_back(c);
  }
  if (case_lines.empty()) bench.error("case file %s holds no frame", path);
  return case_lines.empty() ? -1 : int(case_lines.size());
}

void tb_case_line(int index, int* side, int* sip, int* sport, int* dip, int* dport, int* flags,
                  int* seq, int* ack, int* gap) {
  const CaseLine& c = case_lines.at(size_t(index));
  *side = c.side;
  *sip = int(c.sip);
  *sport = c.sport;
  *dip = int(c.dip);
  *dport = c.dport;
  *flags = c.flags;
  *seq = int(c.seq);
  *ack = int(c.ack);
  *gap = c.gap;
}

// END OF TEST
int tb_pending() {
  int n = 0;
  for (int p = 0; p < 8; p++) {
    for (auto& s : bench.rx[p].sent) n += !s.silent && !s.uncertain;
    n += int(bench.rx[p].arrived.size() + bench.rx[p].stored.size());
    n += tb_phy_busy(p);
    for (auto& e : bench.tx[p].expect) n += !e.optional;
    n += bench.tx[p].in_frame;
  }
  for (int s = 0; s < 2; s++) {
    n += int(bench.slice[s].inflight.size());
    for (auto& e : bench.slice[s].host_expect) n += !e.optional;
  }
  return n;
}

// Leftovers after the drain. Returns the number of new errors.
int tb_final_check() {
  size_t before = bench.errors.size();
  for (int p = 0; p < 8; p++) {
    PhyRx& r = bench.rx[p];
    for (auto& s : r.sent)
      if (!s.silent && !s.uncertain)
        bench.error("port %d: frame %llu of %zu bytes sent but never handed to the slice", p,
                    (unsigned long long)s.id, s.data.size());
    if (!r.arrived.empty() || !r.stored.empty())
      bench.error("port %d: %zu frames received but never granted as records", p,
                  r.arrived.size() + r.stored.size());
    PhyTx& t = bench.tx[p];
    size_t missing = 0;
    for (auto& e : t.expect) missing += !e.optional;
    if (missing)
      bench.error("port %d: %zu frames that the model forwarded never left the port (first from "
                  "port %d, %s)",
                  p, missing, t.expect.front().in_port, describe(t.expect.front().bytes).c_str());
  }
  for (int s = 0; s < 2; s++) {
    SliceState& st = bench.slice[s];
    if (!st.inflight.empty())
      bench.error("slice %c: %zu records granted but never ended at egress", 'A' + s,
                  st.inflight.size());
    size_t missing = 0;
    for (auto& e : st.host_expect) missing += !e.optional;
    if (missing)
      bench.error("slice %c: %zu exception frames that the model sent never reached the host",
                  'A' + s, missing);
    if (!st.writes.empty()) {
      apply_writes(s, ~0ull);
    }
  }
  if (!bench.commands.empty())
    bench.error("host: %zu commands never answered", bench.commands.size());
  bench.check_model();
  return int(bench.errors.size() - before);
}

// Compares a counter read through the bridge with the model. Returns 1 on a difference.
int tb_counter_check(int addr, int value) {
  uint32_t a = uint32_t(addr) & 0xFFFFFC;
  uint32_t v = uint32_t(value);
  uint32_t want = bench.model->reg_read(a);
  unsigned window = a >> 16;
  uint32_t offset = a & 0xFFFF;
  if (window >= 0x08 && window <= 0x0F) {
    int p = int(window & 7);
    if ((offset == 0x20 || offset == 0x24) && bench.tx[p].counters_void) return 0;
    if (offset == 0x28) {
      // Frames lost to a transmit reset that no later frame passed are still in the list.
      uint64_t lost = bench.tx[p].reset_lost;
      for (auto& e : bench.tx[p].expect) lost += e.tx_reset_seen;
      want = uint32_t(bench.tx[p].aborts_planted >= 0 ? bench.tx[p].aborts_planted
                                                      : bench.tx[p].allow_abort ? v : lost);
    }
    if (offset == 0x14 && v >= want && v <= want + bench.rx[p].unseen) return 0;
  }
  if ((window & 0xF) == 0x7 && (offset == 0x0064 || offset == 0x0068)) return 0;
  if (v != want) {
    bench.error("counter %06x reads %u, model %u", a, v, want);
    return 1;
  }
  return 0;
}

// TEST PROCESSES
// Every test starts from the same state just after power-up, so the power-up and the table
// invalidation are simulated once and the process is then forked, one child per test. A
// child writes its own log and is killed by SIGALRM when it runs past its wall-clock limit.
static std::vector<std::string> fork_names;

int tb_fork_tests(const char* list, int jobs, const char* log_dir, int timeout_s) {
  fork_names.clear();
  std::string text(list);
  size_t start = 0;
  while (start <= text.size()) {
    size_t comma = text.find(',', start);
    if (comma == std::string::npos) comma = text.size();
    if (comma > start) fork_names.push_back(text.substr(start, comma - start));
    start = comma + 1;
  }
  int running = 0;
  std::fflush(nullptr);
  for (size_t i = 0; i < fork_names.size(); i++) {
    while (running >= (jobs > 0 ? jobs : 1)) {
      if (wait(nullptr) > 0) running--;
    }
    pid_t pid = fork();
    if (pid == 0) {
      std::string log = std::string(log_dir) + "/" + fork_names[i] + ".log";
      int fd = open(log.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
      if (fd >= 0) {
        dup2(fd, 1);
        dup2(fd, 2);
        close(fd);
      }
      alarm(unsigned(timeout_s));
      return int(i);
    }
    if (pid < 0) {
      std::printf("[tb] ERROR: fork failed for %s\n", fork_names[i].c_str());
      continue;
    }
    running++;
  }
  while (running > 0)
    if (wait(nullptr) > 0) running--;
    else break;
  // Every result is in the children's logs, so the parent leaves at once.
  std::fflush(nullptr);
  _exit(0);
}

const char* tb_fork_name(int index) { return fork_names[size_t(index)].c_str(); }

void tb_summary(int* sent, int* forwarded, int* exceptions) {
  uint64_t s = 0, f = 0;
  for (int p = 0; p < 8; p++) {
    s += bench.rx[p].frames;
    f += bench.tx[p].frames;
  }
  *sent = int(s);
  *forwarded = int(f);
  *exceptions = int(bench.exceptions);
}

}  // extern "C"
