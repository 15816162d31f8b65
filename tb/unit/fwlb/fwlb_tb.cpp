#include <verilated.h>

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vnf_fwlb.h"
#include "Vnf_fwlb___024root.h"
#include "balancer.h"
#include "conn_table.h"
#include "dispatch.h"
#include "fwlb.h"
#include "fwlb_hook.h"
#include "nf_defs.h"

#undef ConnTable
using namespace nfm;
namespace nfm { std::vector<HookCommand> g_hook; }

static std::mt19937_64 rng(12345);
static uint64_t rnd(uint64_t n) { return n ? rng() % n : 0; }
static bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }

// BIT PACKING
template <typename W> static void setb(W& w, int lsb, int width, uint64_t v) {
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    uint32_t bit = (v >> i) & 1;
    w[b / 32] = (w[b / 32] & ~(1u << (b % 32))) | (bit << (b % 32));
  }
}
template <typename W> static uint64_t getb(const W& w, int lsb, int width) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    v |= uint64_t((w[b / 32] >> (b % 32)) & 1) << i;
  }
  return v;
}

static void pack_meta(VlWide<8>& w, const Meta& m) {
  setb(w, 208, 48, m.dst_mac); setb(w, 160, 48, m.src_mac); setb(w, 128, 32, m.src_ip);
  setb(w, 96, 32, m.dst_ip); setb(w, 80, 16, m.src_port); setb(w, 64, 16, m.dst_port);
  setb(w, 56, 8, m.proto); setb(w, 44, 12, m.vlan_id); setb(w, 41, 3, m.in_port);
  setb(w, 37, 4, m.path_id); setb(w, 34, 3, m.next_stage); setb(w, 28, 6, m.frame_class);
  setb(w, 19, 9, m.acl_result); setb(w, 13, 6, m.server); setb(w, 9, 4, m.out_port);
  setb(w, 5, 4, m.drop_reason); setb(w, 4, 1, m.rewrite); setb(w, 0, 4, m.spare);
}
static Meta unpack_meta(const VlWide<8>& w) {
  Meta m;
  m.dst_mac = getb(w, 208, 48); m.src_mac = getb(w, 160, 48); m.src_ip = getb(w, 128, 32);
  m.dst_ip = getb(w, 96, 32); m.src_port = getb(w, 80, 16); m.dst_port = getb(w, 64, 16);
  m.proto = getb(w, 56, 8); m.vlan_id = getb(w, 44, 12); m.in_port = getb(w, 41, 3);
  m.path_id = getb(w, 37, 4); m.next_stage = getb(w, 34, 3); m.frame_class = getb(w, 28, 6);
  m.acl_result = getb(w, 19, 9); m.server = getb(w, 13, 6); m.out_port = getb(w, 9, 4);
  m.drop_reason = getb(w, 5, 4); m.rewrite = getb(w, 4, 1); m.spare = getb(w, 0, 4);
  return m;
}
static void pack_tcp(VlWide<4>& w, const TcpSb& t) {
  setb(w, 80, 32, t.seq); setb(w, 48, 32, t.ack); setb(w, 32, 16, t.window);
  setb(w, 16, 16, t.payload_len); setb(w, 8, 8, t.flags); setb(w, 4, 4, t.wscale);
  setb(w, 3, 1, t.wscale_ok); setb(w, 2, 1, t.tcp_ok); setb(w, 0, 2, t.spare);
}
static uint64_t pack_desc(const Desc& d) {
  return uint64_t(d.first_cell & 0x1FF) << 39 | uint64_t(d.length & 0x7FF) << 28 | uint64_t(d.rx_status & 15) << 24 |
         uint64_t(d.arrival) << 8 | uint64_t(d.lookup_open) << 7 | uint64_t(d.lookup_tag & 15) << 3 | (d.spare & 7);
}

static std::string meta_str(const Meta& m) {
  char b[400];
  std::snprintf(b, sizeof b,
                "dmac=%012llx smac=%012llx src=%08x:%u dst=%08x:%u proto=%u in=%u path=%u next=%u srv=%u out=%u "
                "drop=%u rw=%u",
                (unsigned long long)m.dst_mac, (unsigned long long)m.src_mac, m.src_ip, m.src_port, m.dst_ip,
                m.dst_port, m.proto, m.in_port, m.path_id, m.next_stage, m.server, m.out_port, m.drop_reason,
                m.rewrite);
  return b;
}
static bool meta_eq(const Meta& a, const Meta& b) {
  return a.dst_mac == b.dst_mac && a.src_mac == b.src_mac && a.src_ip == b.src_ip && a.dst_ip == b.dst_ip &&
         a.src_port == b.src_port && a.dst_port == b.dst_port && a.proto == b.proto && a.vlan_id == b.vlan_id &&
         a.in_port == b.in_port && a.path_id == b.path_id && a.next_stage == b.next_stage &&
         a.frame_class == b.frame_class && a.acl_result == b.acl_result && a.server == b.server &&
         a.out_port == b.out_port && a.drop_reason == b.drop_reason && a.rewrite == b.rewrite && a.spare == b.spare;
}

// RECORDS
struct Expected {
  Record in;            // as presented to the slot
  Meta out;             // as the model leaves it
  bool lookup = false;
  bool lost = false;
  uint32_t number = 0;  // lookup number since the last table reset
  LookupKey key;
  int server = 0;
  HookCommand command{};
  bool want_hit = false;
  Entry want_entry;
};

// TABLES OF THE TESTBENCH
static FwlbSlice model(0);
static Balancer keys;         // dispatcher's copy
static Dispatcher paths;      // path tables
static ConnTable engine;      // behavioural engine, lagging behind the closes
static ConnTable shadow;      // every model close applied at once
static std::deque<std::pair<bool, Entry>> shadow_recent;
static int failures = 0;
static uint64_t checked_records = 0, checked_closes = 0, from_record_seen = 0, lag_total = 0;
static uint64_t counts[4][16];

#define FAIL(...)                    \
  do {                               \
    if (failures < 20) {             \
      std::printf("FAIL: ");         \
      std::printf(__VA_ARGS__);      \
      std::printf("\n");             \
    }                                \
    failures++;                      \
  } while (0)

// TRAFFIC
static uint32_t ip(unsigned a, unsigned b, unsigned c, unsigned d) { return a << 24 | b << 16 | c << 8 | d; }

struct Endpoint { uint32_t addr; uint16_t port; };

enum class Kind { Canonical, Service, Direct, Udp, UdpService };

struct Flow {
  Kind kind;
  Endpoint client, target;    // target: VIP, server endpoint or other host
  Endpoint server;            // where replies come from
  bool server_known = false;
  int phase = 0;
  uint32_t c_next = 0, s_next = 0;
  uint32_t c_isn = 0, s_isn = 0;
  uint8_t in_port = 0;
  int wscale = -1;
};

static std::vector<Flow> flows;
static uint16_t now_tick = 100;

static const Endpoint kServers[9] = {
    {ip(192, 168, 1, 1), 8000}, {ip(192, 168, 1, 2), 8001}, {ip(192, 168, 1, 3), 8002},
    {ip(192, 168, 1, 4), 8003}, {ip(192, 168, 1, 5), 8004}, {ip(192, 168, 1, 6), 8005},
    {ip(192, 168, 2, 1), 53},   {ip(192, 168, 2, 2), 53},   {ip(192, 168, 1, 9), 9000}};
static const Endpoint kVips[4] = {{ip(203, 0, 113, 1), 80}, {ip(203, 0, 113, 2), 443},
                                  {ip(203, 0, 113, 3), 53}, {ip(203, 0, 113, 9), 8080}};

static Flow new_flow() {
  Flow f;
  int pick = int(rnd(10));
  f.client = {ip(10, 0, uint8_t(rnd(4)), uint8_t(1 + rnd(6))), uint16_t(1024 + rnd(8))};
  f.in_port = uint8_t(rnd(4));
  f.c_isn = uint32_t(rng());
  f.s_isn = uint32_t(rng());
  f.c_next = f.c_isn;
  f.s_next = f.s_isn;
  f.wscale = chance(0.5) ? int(rnd(16)) : -1;
  if (pick < 3) {
    f.kind = Kind::Canonical;
    f.target = {ip(172, 16, 0, uint8_t(1 + rnd(3))), uint16_t(chance(0.5) ? 22 : 8000)};
    if (chance(0.2)) f.client = {kServers[rnd(3)].addr, uint16_t(40000 + rnd(4))};  // server's own connection
    f.server = f.target;
    f.server_known = true;
  } else if (pick < 7) {
    f.kind = Kind::Service;
    int v = chance(0.9) ? int(rnd(2)) : 3;
    f.target = kVips[v];
  } else if (pick < 8) {
    f.kind = Kind::Direct;
    f.target = kServers[rnd(3)];
    f.server = f.target;
    f.server_known = true;
  } else if (pick < 9) {
    f.kind = Kind::UdpService;
    f.target = kVips[2];
  } else {
    f.kind = Kind::Udp;
    f.target = {ip(172, 16, 1, uint8_t(1 + rnd(3))), 53};
    f.server = f.target;
    f.server_known = true;
  }
  return f;
}

// One segment or datagram of a flow, with occasional faults.
static Record next_packet(Flow& f, bool& from_client) {
  Record r;
  bool udp = f.kind == Kind::Udp || f.kind == Kind::UdpService;
  Meta& m = r.meta;
  TcpSb& t = r.tcp;
  m.proto = udp ? 17 : 6;
  m.frame_class = udp ? CLS_UDP : CLS_TCP;
  m.dst_mac = 0x020000000000ull | rnd(1 << 20);
  m.src_mac = 0x020000100000ull | rnd(1 << 20);
  m.vlan_id = 0;
  m.in_port = f.in_port;
  from_client = true;
  uint8_t flags = 0;
  uint16_t length = uint16_t(chance(0.5) ? rnd(1400) : 0);

  if (!udp) {
    switch (f.phase) {
      case 0: flags = TCP_SYN; length = 0; break;
      case 1: flags = TCP_SYN | TCP_ACK; length = 0; from_client = false; break;
      case 2: flags = TCP_ACK; length = 0; break;
      default:
        from_client = chance(0.5);
        flags = TCP_ACK | (chance(0.3) ? TCP_PSH : 0);
        if (chance(0.06)) flags |= TCP_FIN;
        if (chance(0.02)) flags = TCP_RST | (chance(0.5) ? TCP_ACK : 0);
        break;
    }
  } else {
    from_client = chance(0.6) || !f.server_known;
  }
  if (!from_client && !f.server_known) from_client = true;
  if (udp) {
    flags = 0;
  }

  Endpoint src = from_client ? f.client : f.server;
  Endpoint dst = from_client ? f.target : f.client;
  m.src_ip = src.addr;
  m.src_port = src.port;
  m.dst_ip = dst.addr;
  m.dst_port = dst.port;
  if (!from_client) m.in_port = uint8_t(f.in_port ^ 1);

  if (!udp) {
    uint32_t& own = from_client ? f.c_next : f.s_next;
    uint32_t& other = from_client ? f.s_next : f.c_next;
    t.seq = own;
    t.ack = (flags & TCP_ACK) ? other : 0;
    if (f.phase == 1) t.ack = f.c_isn + 1;
    t.window = uint16_t(chance(0.1) ? rnd(200) : 2000 + rnd(60000));
    t.payload_len = length;
    t.flags = flags;
    t.tcp_ok = true;
    if ((flags & TCP_SYN) && f.wscale >= 0 && chance(0.9)) {
      t.wscale_ok = true;
      t.wscale = uint8_t(f.wscale);
    }
    // faults
    if (chance(0.02)) t.seq += uint32_t(rng());
    if (chance(0.02)) t.ack += uint32_t(rnd(100000)) - 50000;
    if (chance(0.005)) t.flags = uint8_t(rng());
    if (chance(0.005)) t.tcp_ok = false;
    if (chance(0.01) && f.phase > 2) t.payload_len = uint16_t(rng());
    own += t.payload_len + ((t.flags & TCP_SYN) ? 1 : 0) + ((t.flags & TCP_FIN) ? 1 : 0);
    if (f.phase < 3) f.phase++;
    if ((t.flags & TCP_RST) && chance(0.5)) f.phase = 0;   // reopen later
    if (chance(0.003)) f.phase = 0;                       // retransmitted or new SYN
  }
  return r;
}

// CONFIGURATION, applied to the model, the key copy and the RTL alike
struct RegWrite { uint32_t offset, data; };
static std::deque<RegWrite> pending_writes;

static void config_write(uint32_t offset, uint32_t data) {
  model.reg_write(offset, data);
  if (offset >= 0x31000 && offset < 0x34000) keys.reg_write(offset, data);
  if (offset >= 0x10000 && offset < 0x20000) {
    paths.reg_write(offset, data);
    return;
  }
  pending_writes.push_back({offset, data});
}

static void server_config(int k, Endpoint e, unsigned weight, bool udp, bool enable) {
  config_write(0x32000 + 16 * k + 0, e.addr);
  config_write(0x32000 + 16 * k + 4, e.port | weight << 16 | (udp ? 1u << 24 : 0) | (enable ? 1u << 31 : 0));
  config_write(0x32000 + 16 * k + 8, 0x0200 + k);
  config_write(0x32000 + 16 * k + 12, 0xAB000000u + k);
}

static void service_config(int s, Endpoint e, bool udp, uint64_t pool) {
  config_write(0x31000 + 16 * s + 0, e.addr);
  config_write(0x31000 + 16 * s + 4, e.port | (udp ? 1u << 16 : 0) | 1u << 31);
  config_write(0x31000 + 16 * s + 8, uint32_t(pool));
  config_write(0x31000 + 16 * s + 12, uint32_t(pool >> 32));
}

// PATHS
// path: successor of FW, successor of LB, first stage
struct PathPlan { uint8_t fw, lb, first; int weight; };
static const PathPlan kPaths[8] = {
    {3, 4, 2, 40}, {5, 4, 2, 10}, {3, 5, 3, 10}, {5, 6, 4, 5},
    {6, 4, 2, 4},  {7, 7, 2, 4},  {2, 3, 2, 3},  {3, 7, 2, 4}};

// RTL HARNESS
static Vnf_fwlb* dut;
static uint64_t cycle = 0;

struct Lookup { uint32_t number; bool lost; LookupKey key; int server; uint16_t arrival; uint64_t shown = 0; };

static std::deque<Expected> input_queue;     // records not yet accepted
static std::deque<Expected> output_queue;    // accepted, output not yet seen
static std::deque<Expected> close_queue;     // accepted lookups, close not yet seen
static std::deque<Lookup> snoop_queue;       // lookups not yet shown to the slot
static std::deque<Lookup> resp_queue;        // lookups shown and not yet answered
static std::deque<std::pair<HookCommand, uint16_t>> unapplied;   // RTL closes not yet in the engine
static uint32_t applied = 0, received = 0;
static bool resp_computed = false;
static int resp_wait = 0;
static bool table_reset = false;
static bool force_stale = false;     // every answer from the oldest table the credits allow
static uint64_t rtl_hits = 0;
static std::map<int, Entry> written_by_tag;  // entry the RTL close of each tag wrote

struct Snap { bool hit, from_place, side; uint64_t word1, a, b, shared; unsigned tcp_drop; uint64_t word0; };
static std::deque<Snap> snaps;
static uint64_t deciding_position[15];
static uint64_t answers_checked = 0;
static uint32_t reg_data;
static bool reg_ack_seen;

static void tick() {
  dut->clk = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
  cycle++;
}

static void apply_closes(uint32_t target) {
  while (applied < target && !unapplied.empty()) {
    auto [c, arrival] = unapplied.front();
    unapplied.pop_front();
    if (c.op == 1) engine.write_back(c.entry, c.state_words, arrival);
    else if (c.op == 2) engine.insert(c.entry, arrival);
    else engine.cancel(arrival);
    applied++;
  }
}

// Record rate: the longest wait between two accepted records while the input was offered
// without a break.
static uint64_t last_accept_cycle = 0, max_accept_gap = 0, rate_samples = 0;
static bool offered_throughout = false;

// One clock of the harness: drive, settle, sample handshakes, clock.
static void step(double out_ready_p, double close_ready_p, double in_valid_p) {
  dut->clk = 0;
  // record input
  bool in_valid = false;
  if (!input_queue.empty() && chance(in_valid_p)) {
    Expected& e = input_queue.front();
    // In the slice the classifier lies between a lookup and its record, so the record
    // comes at least two cycles after the lookup, and the slot relies on that.
    bool snooped = !e.lookup || std::any_of(resp_queue.begin(), resp_queue.end(),
                                            [&](const Lookup& l) { return l.number == e.number && cycle >= l.shown + 1; });
    if (snooped) {
      in_valid = true;
      pack_meta(dut->rec_in_meta, e.in.meta);
      pack_tcp(dut->rec_in_tcp, e.in.tcp);
      dut->rec_in_desc = pack_desc(e.in.desc);
    }
  }
  dut->rec_in_valid = in_valid;

  // lookups seen beside the engine, within the credits
  bool snoop = false;
  if (!snoop_queue.empty() && snoop_queue.front().number < received + 16 && chance(0.7)) {
    const Lookup& l = snoop_queue.front();
    snoop = true;
    for (int i = 0; i < 5; i++) dut->lookup[i] = 0;
    // ct_lookup_t: key [145:18] = {word0, word1}, mode [17:16], arrival [15:0]
    setb(dut->lookup, 82, 64, l.key.word0);
    setb(dut->lookup, 18, 64, l.key.word1);
    unsigned mode = l.key.match == Match::Service ? 1 : l.key.match == Match::Reverse ? 2 : 0;
    setb(dut->lookup, 16, 2, mode);
    setb(dut->lookup, 0, 16, l.arrival);
    dut->lookup_server = l.server;
  }
  dut->lookup_valid = snoop;
  dut->lookup_ready = snoop;

  // responses, in lookup order, from the lagging engine
  bool resp_valid = false;
  if (!resp_queue.empty()) {
    const Lookup& l = resp_queue.front();
    bool allowed = l.number + 1 <= received + 16;   // closes up to number - 16 are in
    if (!resp_computed && allowed && resp_wait-- <= 0) {
      for (int i = 0; i < 11; i++) dut->resp[i] = 0;
      setb(dut->resp, 327, 4, l.number & 15);
      if (l.lost) {
        setb(dut->resp, 326, 1, 1);
      } else {
        uint32_t low = l.number >= 15 ? l.number - 15 : 0;
        uint32_t target = force_stale || chance(0.5) ? low : low + uint32_t(rnd(received - low + 1));
        apply_closes(target);
        lag_total += l.number - applied;
        Answer a = engine.lookup(l.key, l.arrival);
        setb(dut->resp, 325, 1, a.hit);
        setb(dut->resp, 324, 1, a.held);
        for (int w = 0; w < 5; w++) setb(dut->resp, 64 * w, 64, a.hit ? a.entry.word[w] : 0);
        setb(dut->resp, 321, 2, rnd(4));     // free and way: timing only
      }
      resp_computed = true;
    }
    resp_valid = resp_computed;
  }
  dut->resp_valid = resp_valid;
  dut->rec_out_ready = chance(out_ready_p);
  dut->close_ready = chance(close_ready_p);
  dut->table_reset = table_reset;
  dut->eval();

  bool in_fire = in_valid && dut->rec_in_ready;
  bool resp_fire = resp_valid && dut->resp_ready;
  bool out_fire = dut->rec_out_valid && dut->rec_out_ready;
  bool close_fire = dut->close_valid && dut->close_ready;
  bool hit = dut->ct_hit;
  if (dut->rootp->nf_fwlb__DOT__commit && dut->rootp->nf_fwlb__DOT__has_lookup) {
    unsigned mv = dut->rootp->nf_fwlb__DOT__recent__DOT__match;
    for (int p = 0; p < 15; p++) if (mv >> p & 1) { deciding_position[p]++; break; }
  }
  if (dut->rootp->nf_fwlb__DOT__commit) {
    auto* t = dut->rootp;
    Snap sn{bool(t->nf_fwlb__DOT__hit), bool(t->nf_fwlb__DOT__from_place), bool(t->nf_fwlb__DOT__side),
            t->nf_fwlb__DOT__hit_word1, t->nf_fwlb__DOT__hit_side_a, t->nf_fwlb__DOT__hit_side_b,
            t->nf_fwlb__DOT__hit_shared, t->nf_fwlb__DOT__tcp_drop, t->nf_fwlb__DOT__hit_word0};
    snaps.push_back(sn);
  }
  Meta out_meta = unpack_meta(dut->rec_out_meta);
  VlWide<11> close = dut->close;
  if (dut->reg_ack) {
    reg_ack_seen = true;
    reg_data = dut->reg_rdata;
  }

  dut->clk = 1;
  dut->eval();
  dut->reg_req = 0;
  cycle++;

  if (snoop) {
    snoop_queue.front().shown = cycle;
    resp_queue.push_back(snoop_queue.front());
    snoop_queue.pop_front();
  }
  if (resp_fire) {
    resp_queue.pop_front();
    resp_computed = false;
    resp_wait = int(rnd(4));
  }
  if (resp_valid && in_fire != resp_fire && !input_queue.empty() && input_queue.front().lookup) FAIL("response and record taken apart");
  if (!in_valid) offered_throughout = false;
  if (in_fire) {
    if (offered_throughout && in_valid_p >= 1.0 && out_ready_p >= 1.0 && close_ready_p >= 1.0) {
      max_accept_gap = std::max<uint64_t>(max_accept_gap, cycle - last_accept_cycle);
      rate_samples++;
    }
    last_accept_cycle = cycle;
    offered_throughout = true;
    Expected e = input_queue.front();
    input_queue.pop_front();
    if (e.lookup && !resp_fire) FAIL("lookup record accepted without its response");
    output_queue.push_back(e);
    if (e.lookup) close_queue.push_back(e);
  }
  if (hit) rtl_hits++;
  if (out_fire) {
    if (output_queue.empty()) {
      FAIL("output with no record");
    } else {
      Expected e = output_queue.front();
      output_queue.pop_front();
      Snap sn{};
      if (!snaps.empty()) { sn = snaps.front(); snaps.pop_front(); }
      checked_records++;
      if (e.lookup && !e.lost) {
        bool bad = sn.hit != e.want_hit;
        if (e.want_hit && !bad)
          bad = sn.word0 != e.want_entry.word[0] || sn.word1 != (e.want_entry.word[1] >> 16) ||
                sn.a != e.want_entry.word[2] || sn.b != e.want_entry.word[3] ||
                sn.shared != (e.want_entry.word[4] & 0xFFFFFFF);
        if (bad) FAIL("record %u answer hit %d, want %d", e.number, sn.hit, e.want_hit);
        answers_checked++;
      }
      if (!meta_eq(out_meta, e.out))
        std::printf("  answer hit %d place %d side %d word1 %016llx a %016llx b %016llx shared %llx drop %u\n"
                    "  tcp seq %08x ack %08x win %u len %u flags %02x ws %u/%d ok %d\n",
                    sn.hit, sn.from_place, sn.side, (unsigned long long)sn.word1, (unsigned long long)sn.a,
                    (unsigned long long)sn.b, (unsigned long long)sn.shared, sn.tcp_drop, e.in.tcp.seq,
                    e.in.tcp.ack, e.in.tcp.window, e.in.tcp.payload_len, e.in.tcp.flags, e.in.tcp.wscale,
                    e.in.tcp.wscale_ok, e.in.tcp.tcp_ok);
      if (!meta_eq(out_meta, e.out))
        FAIL("cycle %llu record meta\n  got  %s\n  want %s\n  in   %s", (unsigned long long)cycle,
             meta_str(out_meta).c_str(), meta_str(e.out).c_str(), meta_str(e.in.meta).c_str());
    }
  }
  if (close_fire) {
    if (close_queue.empty()) {
      FAIL("close with no lookup");
    } else {
      Expected e = close_queue.front();
      close_queue.pop_front();
      checked_closes++;
      int op = int(getb(close, 334, 2));
      int tag = int(getb(close, 330, 4));
      bool from_record = getb(close, 329, 1);
      int source_tag = int(getb(close, 325, 4));
      unsigned mask = unsigned(getb(close, 320, 5));
      Entry words;
      for (int w = 0; w < 5; w++) words.word[w] = getb(close, 64 * w, 64);
      counts[op & 3][e.in.meta.drop_reason & 15]++;
      if (tag != int(e.number & 15)) FAIL("close tag %d, want %u", tag, e.number & 15);
      const HookCommand& want = e.command;
      if (op != want.op) {
        FAIL("record %u close op %d, want %d (%s)", e.number, op, want.op, meta_str(e.in.meta).c_str());
      } else if (op != 0) {
        for (int w = 0; w < 5; w++)
          if (words.word[w] != want.entry.word[w])
            FAIL("record %u op %d word %d %016llx, want %016llx", e.number, op, w,
                 (unsigned long long)words.word[w], (unsigned long long)want.entry.word[w]);
        unsigned want_mask = op == 2 ? 31u : (want.state_words << 2) | 2u;
        if (mask != want_mask) FAIL("record %u op %d mask %x, want %x", e.number, op, mask, want_mask);
      }
      if (from_record) {
        from_record_seen++;
        auto it = written_by_tag.find(source_tag);
        if (op != 1 || it == written_by_tag.end() || !same_identity(it->second, words))
          FAIL("record %u names source tag %d, whose entry is another", e.number, source_tag);
      }
      if (op != 0) written_by_tag[tag] = words;
      else written_by_tag.erase(tag);
      if (!e.lost) {
        HookCommand applied_command{op, words, (mask >> 2) & 7};
        unapplied.push_back({applied_command, e.in.desc.arrival});
        received++;
      }
    }
  }
}

static void reg_access(bool write, uint32_t offset, uint32_t data) {
  // window +0x30000 of slice A: byte address 0x100000 + offset, word address [23:2]
  dut->reg_req = 1;
  dut->reg_we = write;
  dut->reg_addr = (0x100000 + offset) >> 2;
  dut->reg_wdata = data;
  reg_ack_seen = false;
  for (int i = 0; i < 300 && !reg_ack_seen; i++) step(1.0, 1.0, 0.0);
  if (!reg_ack_seen) FAIL("register access to +0x%x not answered", offset);
}

static bool drained() {
  return input_queue.empty() && output_queue.empty() && close_queue.empty() && snoop_queue.empty() &&
         resp_queue.empty();
}

static void run_until_drained(uint64_t limit, bool full_rate = false) {
  uint64_t start = cycle;
  double out_p = 0.5 + 0.5 * std::uniform_real_distribution<double>(0, 1)(rng);
  double close_p = 0.5 + 0.5 * std::uniform_real_distribution<double>(0, 1)(rng);
  double in_p = 0.3 + 0.7 * std::uniform_real_distribution<double>(0, 1)(rng);
  if (full_rate) out_p = close_p = in_p = 1.0;
  while (!drained()) {
    step(out_p, close_p, in_p);
    if (cycle - start > limit) {
      FAIL("stuck: %zu in, %zu out, %zu closes, %zu snoops, %zu answers left", input_queue.size(),
           output_queue.size(), close_queue.size(), snoop_queue.size(), resp_queue.size());
      return;
    }
  }
  for (int i = 0; i < 4; i++) step(1.0, 1.0, 0.0);
}

// GENERATION
static double tick_rate = 0.01;
static uint64_t states_written[16];
static uint32_t lookup_number = 0;

static uint8_t choose_path() {
  int total = 0;
  for (auto& p : kPaths) total += p.weight;
  int pick = int(rnd(total));
  for (int i = 0; i < 8; i++) {
    if (pick < kPaths[i].weight) return uint8_t(i);
    pick -= kPaths[i].weight;
  }
  return 0;
}

static void finish_record(Expected& e, Record& r, bool wants, Flow* flow, bool from_client, bool lost);

static void generate_fixed(Record r, uint8_t path) {
  Expected e;
  r.desc.arrival = now_tick;
  r.meta.path_id = path;
  r.meta.out_port = uint8_t(r.meta.in_port ^ 1);
  r.meta.next_stage = kPaths[path].first;
  finish_record(e, r, true, nullptr, true, false);
}

static void generate_record(Flow* flow, bool lost) {
  Expected e;
  Record& r = e.in;
  bool from_client = true;
  if (flow) {
    r = next_packet(*flow, from_client);
  } else {
    r.meta.frame_class = CLS_ICMP;
    r.meta.proto = 1;
    r.meta.src_ip = uint32_t(rng());
    r.meta.dst_ip = uint32_t(rng());
    r.meta.dst_port = 0x0800;
    r.meta.in_port = uint8_t(rnd(4));
  }
  r.desc.arrival = now_tick;
  r.desc.first_cell = uint16_t(rnd(512));
  r.desc.length = uint16_t(60 + rnd(1400));
  uint8_t path = choose_path();
  r.meta.path_id = path;
  r.meta.out_port = uint8_t(r.meta.in_port ^ 1);
  r.meta.next_stage = kPaths[path].first;

  bool wants = flow && (r.meta.frame_class == CLS_TCP || r.meta.frame_class == CLS_UDP) && (lost || chance(0.96));
  finish_record(e, r, wants, flow, from_client, lost);
}

static void finish_record(Expected& e, Record& r, bool wants, Flow* flow, bool from_client, bool lost) {
  if (wants) {
    OpenLookup l = select_key(keys, r);
    e.lookup = true;
    e.key = l.key;
    e.server = l.server < 0 ? 0 : l.server;
    if (lost) {
      e.lost = true;
      e.number = lookup_number++;
      r.desc.lookup_open = true;
      r.desc.lookup_tag = uint8_t(e.number & 15);
    } else {
      model.open(r);
      e.number = lookup_number++;
      if (r.desc.lookup_tag != (e.number & 15)) FAIL("model tag %u, numbering %u", r.desc.lookup_tag, e.number);
    }
  }
  // a record the classifier dropped after the lookup was opened
  if (flow && chance(0.05)) {
    r.meta.drop_reason = DROP_ACL;
    r.meta.next_stage = STAGE_DROP;
  }
  e.in = r;

  Record m = r;
  bool live = m.meta.drop_reason == DROP_NONE;
  unsigned acts = 0;
  if (live) {
    bool fw = m.meta.next_stage == STAGE_FW;
    bool lb = m.meta.next_stage == STAGE_LB || (fw && paths.successor(STAGE_FW, m.meta.path_id) == STAGE_LB);
    if (fw) acts |= kActsFirewall;
    if (lb) acts |= kActsBalancer;
  }
  if (e.lost) {
    model.lookup_lost(m);
  } else if (e.lookup) {
    // exact answer: newest of the last 15 written entries that matches, else the table
    bool decided = false;
    for (auto it = shadow_recent.rbegin(); it != shadow_recent.rend() && !decided; ++it) {
      if (!it->first || !ct_key_matches(e.key, it->second.word[0], it->second.word[1])) continue;
      decided = true;
      e.want_hit = ct_entry_hit(e.key, it->second, m.desc.arrival);
      e.want_entry = it->second;
    }
    if (!decided) {
      Answer a = shadow.lookup(e.key, m.desc.arrival);
      e.want_hit = a.hit;
      e.want_entry = a.entry;
    }
    g_hook.clear();
    model.close(m, acts);
    if (g_hook.size() != 1) FAIL("model issued %zu commands", g_hook.size());
    else e.command = g_hook[0];
    if (e.command.op != 0) states_written[(e.command.entry.word[1] >> 16) & 15]++;
    if (e.command.op == 1) shadow.write_back(e.command.entry, e.command.state_words, m.desc.arrival);
    else if (e.command.op == 2) shadow.insert(e.command.entry, m.desc.arrival);
    else shadow.cancel(m.desc.arrival);
    shadow_recent.push_back({e.command.op != 0, e.command.entry});
    if (shadow_recent.size() > 15) shadow_recent.pop_front();
  }
  if (m.meta.drop_reason != DROP_NONE) drop_record(m, m.meta.drop_reason);
  else if (acts & kActsBalancer) paths.advance(m, STAGE_LB);
  else if (acts & kActsFirewall) paths.advance(m, STAGE_FW);
  e.out = m.meta;

  if (flow && flow->kind != Kind::Canonical && flow->kind != Kind::Udp && flow->kind != Kind::Direct &&
      from_client && m.meta.rewrite) {
    flow->server = kServers[m.meta.server % 9];
    flow->server_known = true;
  }
  input_queue.push_back(e);
  if (e.lookup) snoop_queue.push_back({e.number, e.lost, e.key, e.server, r.desc.arrival});
}

static size_t flow_count = 40;

static void generate_batch(int records) {
  for (int i = 0; i < records; i++) {
    if (chance(tick_rate)) now_tick++;
    if (chance(0.002)) now_tick += uint16_t(20 + rnd(60));
    if (flows.size() < flow_count || chance(0.02)) {
      flows.push_back(new_flow());
      if (flows.size() > flow_count + 20) flows.erase(flows.begin());
    }
    if (chance(0.03)) {
      generate_record(nullptr, false);
      continue;
    }
    Flow& f = flows[rnd(flows.size())];
    int burst = chance(0.3) ? int(2 + rnd(5)) : 1;
    for (int b = 0; b < burst && i < records; b++, i++) generate_record(&f, false);
    i--;
  }
}

// A new connection's SYN-ACK d lookups after its SYN, d = 1 to 15, with the engine answering
// from the oldest table the credits allow, so only the recent writes know the SYN's insert.
static void generate_distance_batch() {
  for (int d = 1; d <= 15; d++) {
    Flow f = new_flow();
    f.kind = Kind::Canonical;
    f.target = {ip(172, 16, 9, uint8_t(d)), 443};
    f.server = f.target;
    f.server_known = true;
    Flow filler = new_flow();
    filler.kind = Kind::Canonical;
    filler.target = {ip(172, 16, 8, 1), 9};
    filler.server = filler.target;
    filler.phase = 5;
    bool from_client;
    Record syn = next_packet(f, from_client);
    syn.tcp.flags = TCP_SYN;
    syn.tcp.seq = f.c_isn;
    syn.tcp.tcp_ok = true;
    syn.tcp.payload_len = 0;
    f.c_next = f.c_isn + 1;
    f.phase = 1;
    generate_fixed(syn, 0);
    for (int i = 0; i < d - 1; i++) {
      Record junk = next_packet(filler, from_client);
      junk.tcp.flags = TCP_ACK;
      junk.tcp.tcp_ok = true;
      generate_fixed(junk, 0);
    }
    Record synack = next_packet(f, from_client);
    synack.tcp.flags = TCP_SYN | TCP_ACK;
    synack.tcp.seq = f.s_isn;
    synack.tcp.ack = f.c_isn + 1;
    synack.tcp.tcp_ok = true;
    synack.tcp.payload_len = 0;
    generate_fixed(synack, 0);
  }
}

// One TCP segment of a flow with every field chosen, no fault.
static Record flow_segment(const Flow& f, bool from_client, uint8_t flags, uint32_t seq, uint32_t ack, int wscale) {
  Record r;
  r.meta.proto = 6;
  r.meta.frame_class = CLS_TCP;
  r.meta.dst_mac = 0x020000000000ull | rnd(1 << 20);
  r.meta.src_mac = 0x020000100000ull | rnd(1 << 20);
  r.meta.in_port = from_client ? f.in_port : uint8_t(f.in_port ^ 1);
  Endpoint src = from_client ? f.client : f.server;
  Endpoint dst = from_client ? f.target : f.client;
  r.meta.src_ip = src.addr;
  r.meta.src_port = src.port;
  r.meta.dst_ip = dst.addr;
  r.meta.dst_port = dst.port;
  r.tcp.seq = seq;
  r.tcp.ack = ack;
  r.tcp.window = 5000;
  r.tcp.flags = flags;
  r.tcp.tcp_ok = true;
  if (wscale >= 0) {
    r.tcp.wscale_ok = true;
    r.tcp.wscale = uint8_t(wscale);
  }
  return r;
}

// A handshake with both scales, a RST, and a SYN that reopens the entry, once from each
// side. The reopening SYN's write-back must clear the other side's scale.
static unsigned reopen_target = 0;

static void generate_reopen_batch() {
  for (int reopener = 0; reopener < 2; reopener++) {
    Flow f = new_flow();
    f.kind = Kind::Canonical;
    f.target = {ip(172, 16, 7, uint8_t(1 + reopen_target++ % 250)), 443};
    f.server = f.target;
    f.server_known = true;
    generate_fixed(flow_segment(f, true, TCP_SYN, f.c_isn, 0, 8), 0);
    generate_fixed(flow_segment(f, false, TCP_SYN | TCP_ACK, f.s_isn, f.c_isn + 1, 14), 0);
    generate_fixed(flow_segment(f, true, TCP_ACK, f.c_isn + 1, f.s_isn + 1, -1), 0);
    generate_fixed(flow_segment(f, true, TCP_RST, f.c_isn + 1, 0, -1), 0);
    bool client = reopener == 0;
    generate_fixed(flow_segment(f, client, TCP_SYN, uint32_t(rng()), 0, 3), 0);
  }
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int batches = argc > 1 ? std::atoi(argv[1]) : 40;
  if (argc > 2) rng.seed(std::strtoull(argv[2], nullptr, 0));
  dut = new Vnf_fwlb;

  // reset
  dut->rst = 1;
  dut->reg_req = 0;
  for (int i = 0; i < 4; i++) tick();
  dut->rst = 0;
  for (int i = 0; i < 300; i++) step(1.0, 1.0, 0.0);   // tables clear after reset

  // paths
  for (int p = 0; p < 8; p++) {
    config_write(0x10000 + 4 * (STAGE_FW * 16 + p), kPaths[p].fw);
    config_write(0x10000 + 4 * (STAGE_LB * 16 + p), kPaths[p].lb);
    dut->successor_fw[p] = kPaths[p].fw;
    dut->successor_lb[p] = kPaths[p].lb;
  }

  // timeouts, services and servers
  config_write(0x30000, 6);
  config_write(0x30004, 60);
  config_write(0x30008, 12);
  config_write(0x3000C, 4);
  config_write(0x30010, 10);
  const unsigned weights[9] = {3, 1, 2, 0, 1, 5, 2, 1, 4};
  for (int k = 0; k < 9; k++) server_config(k, kServers[k], weights[k], k == 6 || k == 7, k != 8);
  service_config(0, kVips[0], false, 0x0F);
  service_config(1, kVips[1], false, 0x34);
  service_config(2, kVips[2], true, 0xC0);
  service_config(5, kVips[3], false, 0x100);
  while (!pending_writes.empty()) {
    reg_access(true, pending_writes.front().offset, pending_writes.front().data);
    pending_writes.pop_front();
  }

  for (int batch = 0; batch < batches && failures == 0; batch++) {
    int event = int(rnd(10));
    if (batch > 0 && event == 0) {
      // SRAM-domain restart: a few lookups lost, the table and the recent writes cleared.
      // One flow is sent just before and just after, so its entry is still in a place.
      Flow& held = flows[rnd(flows.size())];
      for (int i = 0; i < 3; i++) generate_record(&held, false);
      run_until_drained(20000);
      apply_closes(received);
      model.sram_reset();
      engine.reset();
      shadow.reset();
      shadow_recent.clear();
      lookup_number = applied = received = 0;
      unapplied.clear();
      written_by_tag.clear();
      table_reset = true;
      int lost = int(1 + rnd(4));
      for (int i = 0; i < lost; i++) generate_record(&flows[rnd(flows.size())], true);
      run_until_drained(20000);
      table_reset = false;
      for (int i = 0; i < 3; i++) step(1.0, 1.0, 0.0);
      lookup_number = applied = received = 0;
      written_by_tag.clear();
      for (int i = 0; i < 2; i++) generate_record(&held, false);
      run_until_drained(20000);
    } else if (batch > 0 && event == 1) {
      // host changes between records: weights, a drain, a disable
      int k = int(rnd(6));
      server_config(k, kServers[k], unsigned(rnd(4)), false, chance(0.8));
      while (!pending_writes.empty()) {
        reg_access(true, pending_writes.front().offset, pending_writes.front().data);
        pending_writes.pop_front();
      }
    }
    flow_count = size_t(4 + rnd(40));
    while (flows.size() > flow_count + 20) flows.erase(flows.begin());
    if (batch % 10 == 1) {
      force_stale = true;
      generate_distance_batch();
      run_until_drained(200000);
      force_stale = false;
    }
    if (batch % 10 == 5) {
      generate_reopen_batch();
      run_until_drained(200000);
    }
    generate_batch(int(100 + rnd(200)));
    run_until_drained(200000, batch % 4 == 3);
  }

  // registers read back
  for (uint32_t offset : {0x30000u, 0x30004u, 0x30010u, 0x31004u, 0x3100Cu, 0x32014u, 0x32028u, 0x33000u,
                          0x33004u, 0x33008u, 0x33014u}) {
    reg_access(false, offset, 0);
    uint32_t want = model.reg_read(offset);
    if (reg_data != want) FAIL("register +0x%x reads %08x, want %08x", offset, reg_data, want);
  }
  if (rtl_hits != model.counters().hits) FAIL("CT_HITS %llu, want %u", (unsigned long long)rtl_hits, model.counters().hits);

  if (rate_samples == 0) FAIL("record rate not measured");
  else if (max_accept_gap > 8) FAIL("records accepted %llu cycles apart at full rate", (unsigned long long)max_accept_gap);
  std::printf("answers checked %llu\n", (unsigned long long)answers_checked);
  std::printf("full rate: %llu records, longest interval %llu cycles\n", (unsigned long long)rate_samples,
              (unsigned long long)max_accept_gap);
  std::printf("records %llu, closes %llu, cycles %llu, hits %llu, from_record %llu, mean lag %.2f closes\n",
              (unsigned long long)checked_records, (unsigned long long)checked_closes, (unsigned long long)cycle,
              (unsigned long long)rtl_hits, (unsigned long long)from_record_seen,
              checked_closes ? double(lag_total) / double(checked_closes) : 0.0);
  const char* names[3] = {"cancel", "write-back", "insert"};
  for (int op = 0; op < 3; op++) {
    uint64_t total = 0;
    for (int d = 0; d < 16; d++) total += counts[op][d];
    std::printf("  %-10s %llu\n", names[op], (unsigned long long)total);
  }
  std::printf("  deciding place:");
  for (int p = 0; p < 15; p++) std::printf(" %llu", (unsigned long long)deciding_position[p]);
  std::printf("\n");
  std::printf("  states written:");
  for (int st = 0; st < 9; st++) std::printf(" %d:%llu", st, (unsigned long long)states_written[st]);
  std::printf("\n");
  for (int d = 1; d < 16; d++)
    if (model.counters().drops[d]) std::printf("  model drops[%d] = %u\n", d, model.counters().drops[d]);
  std::printf("fwlb_tb: %s (%d failures)\n", failures ? "FAIL" : "PASS", failures);
  delete dut;
  return failures ? 1 : 0;
}
