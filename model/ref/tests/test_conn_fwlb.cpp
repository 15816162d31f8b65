#include <cstdio>

#include "firewall.h"
#include "fwlb.h"
#include "nf_defs.h"

using namespace nfm;

namespace {

int failures = 0;

void check(bool condition, const char* what) {
  if (!condition) {
    std::printf("FAIL %s\n", what);
    failures++;
  }
}

constexpr unsigned kBoth = kActsFirewall | kActsBalancer;
constexpr uint8_t SA = TCP_SYN | TCP_ACK;
constexpr uint8_t FA = TCP_FIN | TCP_ACK;

uint32_t ip(unsigned a, unsigned b, unsigned c, unsigned d) { return a << 24 | b << 16 | c << 8 | d; }

struct Segment {
  uint32_t src_ip;
  uint16_t src_port;
  uint32_t dst_ip;
  uint16_t dst_port;
  uint8_t flags;
  uint32_t seq;
  uint32_t ack;
  uint16_t window;
  uint16_t length;
};

Record tcp_record(const Segment& s, uint16_t arrival, int wscale = -1) {
  Record r;
  r.meta.src_ip = s.src_ip;
  r.meta.dst_ip = s.dst_ip;
  r.meta.src_port = s.src_port;
  r.meta.dst_port = s.dst_port;
  r.meta.proto = 6;
  r.meta.frame_class = CLS_TCP;
  r.meta.in_port = 0;
  r.tcp.seq = s.seq;
  r.tcp.ack = s.ack;
  r.tcp.window = s.window;
  r.tcp.payload_len = s.length;
  r.tcp.flags = s.flags;
  r.tcp.tcp_ok = true;
  if (wscale >= 0) {
    r.tcp.wscale_ok = true;
    r.tcp.wscale = uint8_t(wscale);
  }
  r.desc.arrival = arrival;
  return r;
}

// One record through the dispatcher and the firewall-balancer slot.
Record pass(FwlbSlice& slice, Record r, unsigned acts = kBoth) {
  slice.open(r);
  slice.close(r, acts);
  return r;
}

uint8_t send(FwlbSlice& slice, const Segment& s, uint16_t arrival = 0, int wscale = -1, unsigned acts = kBoth) {
  return pass(slice, tcp_record(s, arrival, wscale), acts).meta.drop_reason;
}

const uint32_t C = ip(10, 0, 0, 1);
const uint32_t X = ip(192, 168, 1, 10);

void test_keys() {
  Balancer tables;
  Record r = tcp_record({ip(192, 168, 0, 2), 80, ip(10, 0, 0, 1), 8080, TCP_ACK, 0, 0, 0, 0}, 0);
  OpenLookup lookup = select_key(tables, r);
  check(lookup.key.match == Match::Canonical && lookup.side == 1, "reply is side b of a canonical key");
  check(lookup.key.word0 == 0x0A000001C0A80002ull && lookup.key.word1 == 0x1F90005006000000ull,
        "canonical key words of 10.0.0.1:8080 and 192.168.0.2:80");
  r.meta.in_port = 6;
  check(select_key(tables, r).key.word1 == (0x1F90005006000000ull | 1ull << 21), "segment bit of port 6");
}

void test_state_machine() {
  FwlbSlice slice(0);
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 1000, 0, 1000, 0}) == DROP_STATE, "non-SYN without an entry");
  check(send(slice, {C, 40000, X, 443, TCP_SYN, 1000, 0, 1000, 0}) == 0, "SYN inserts");
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 1001, 0, 1000, 10}) == DROP_STATE, "data before the SYN-ACK");
  check(send(slice, {X, 443, C, 40000, TCP_SYN, 5000, 0, 2000, 0}) == DROP_STATE, "simultaneous open refused");
  check(send(slice, {X, 443, C, 40000, SA, 5000, 1002, 2000, 0}) == DROP_WINDOW, "SYN-ACK of an unsent byte");
  check(send(slice, {X, 443, C, 40000, SA, 5000, 1000, 2000, 0}) == DROP_STATE, "SYN-ACK short of the SYN");
  check(send(slice, {X, 443, C, 40000, SA, 5000, 1001, 2000, 0}) == 0, "SYN-ACK accepted");
  check(send(slice, {X, 443, C, 40000, SA, 5000, 1001, 2000, 0}) == 0, "retransmitted SYN-ACK accepted");
  check(send(slice, {C, 40000, X, 443, TCP_SYN, 1000, 0, 1000, 0}) == 0, "retransmitted SYN accepted");
  check(send(slice, {C, 40000, X, 443, TCP_SYN, 7000, 0, 1000, 0}) == DROP_STATE, "new ISN after the SYN-ACK");
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 1001, 5001, 1000, 0}) == 0, "handshake completes");
  check(send(slice, {C, 40000, X, 443, TCP_SYN, 1000, 0, 1000, 0}) == DROP_STATE, "SYN on an established entry");
  check(send(slice, {C, 40000, X, 443, TCP_PSH, 1001, 5001, 1000, 10}) == DROP_STATE, "segment without ACK");

  // WINDOW
  // X advertised 1001 + 2000, C advertised 5001 + 1000.
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 1001, 5001, 1000, 2000}) == 0, "data up to the edge");
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 3001, 5001, 1000, 1}) == DROP_WINDOW, "one byte beyond the edge");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 5001, 3002, 4000, 0}) == DROP_WINDOW, "ACK of data never sent");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 5001, 3001, 4000, 0}) == 0, "ACK of all data");
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 3001, 5001, 1000, 4000}) == 0, "data into the new window");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 5001, 7001, 4000, 1000}) == 0, "reply within C's window");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 6001, 7001, 4000, 1}) == DROP_WINDOW, "reply beyond C's window");

  // CLOSE
  check(send(slice, {C, 40000, X, 443, FA, 7001, 6001, 1000, 0}) == 0, "FIN from C");
  check(send(slice, {X, 443, C, 40000, FA, 6001, 7002, 4000, 0}) == 0, "FIN from X");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 6002, 7002, 4000, 0}) == 0, "X's own ACK keeps LAST_ACK");
  check(send(slice, {C, 40000, X, 443, TCP_ACK, 7002, 6002, 1000, 0}) == 0, "last ACK closes");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 6002, 7002, 4000, 0}) == DROP_CLOSED, "segment after the close");
  check(send(slice, {X, 443, C, 40000, TCP_SYN, 9000, 0, 4000, 0}) == 0, "SYN reopens from the other side");
  check(send(slice, {C, 40000, X, 443, SA, 20000, 9001, 1000, 0}) == 0, "reopened handshake, SYN-ACK");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 9001, 20001, 4000, 0}) == 0, "reopened handshake, ACK");

  // RST
  check(send(slice, {C, 40000, X, 443, TCP_RST, 20001, 0, 0, 0}) == 0, "RST accepted");
  check(send(slice, {X, 443, C, 40000, TCP_ACK, 9001, 20001, 4000, 0}) == DROP_CLOSED, "data after RST");
  check(send(slice, {C, 40000, X, 443, TCP_RST, 20001, 0, 0, 0}) == DROP_CLOSED, "RST on a closed entry");
  check(send(slice, {C, 40000, X, 443, TCP_SYN | TCP_FIN, 1, 0, 0, 0}) == DROP_STATE, "SYN with FIN");
}

void test_scaling() {
  FwlbSlice slice(0);
  // Both SYNs carry the option: C scales by 7, X by 2.
  check(send(slice, {C, 41000, X, 443, TCP_SYN, 1000, 0, 1000, 0}, 0, 7) == 0, "SYN with option");
  check(send(slice, {X, 443, C, 41000, SA, 5000, 1001, 1000, 0}, 0, 2) == 0, "SYN-ACK with option");
  check(send(slice, {C, 41000, X, 443, TCP_ACK, 1001, 5001, 100, 1000}) == 0, "data within the unscaled SYN-ACK window");
  check(send(slice, {C, 41000, X, 443, TCP_ACK, 2001, 5001, 100, 1}) == DROP_WINDOW, "SYN-ACK window is never scaled");
  check(send(slice, {X, 443, C, 41000, TCP_ACK, 5001, 2001, 1000, 12800}) == 0, "data up to 100 << 7");
  check(send(slice, {X, 443, C, 41000, TCP_ACK, 17801, 2001, 1000, 1}) == DROP_WINDOW, "beyond 100 << 7");
  check(send(slice, {C, 41000, X, 443, TCP_ACK, 2001, 17801, 100, 4000}) == 0, "data up to 1000 << 2");

  // Only the SYN carries the option, so neither side scales.
  check(send(slice, {C, 42000, X, 443, TCP_SYN, 1000, 0, 1000, 0}, 0, 7) == 0, "SYN with option");
  check(send(slice, {X, 443, C, 42000, SA, 5000, 1001, 1000, 0}) == 0, "SYN-ACK without option");
  check(send(slice, {C, 42000, X, 443, TCP_ACK, 1001, 5001, 100, 0}) == 0, "handshake completes");
  check(send(slice, {X, 443, C, 42000, TCP_ACK, 5001, 1001, 1000, 100}) == 0, "data up to 100 unscaled");
  check(send(slice, {X, 443, C, 42000, TCP_ACK, 5101, 1001, 1000, 1}) == DROP_WINDOW, "beyond 100 unscaled");
}

void test_idle() {
  FwlbSlice slice(0);
  slice.reg_write(0x30004, 5);   // TIMEOUT_EST
  check(slice.reg_read(0x30004) == 5, "timeout register reads back");
  send(slice, {C, 43000, X, 443, TCP_SYN, 1000, 0, 1000, 0}, 100);
  send(slice, {X, 443, C, 43000, SA, 5000, 1001, 1000, 0}, 100);
  send(slice, {C, 43000, X, 443, TCP_ACK, 1001, 5001, 1000, 0}, 100);
  check(send(slice, {C, 43000, X, 443, TCP_ACK, 1001, 5001, 1000, 0}, 105) == 0, "live at the timeout");
  check(send(slice, {C, 43000, X, 443, TCP_ACK, 1001, 5001, 1000, 0}, 111) == DROP_STATE, "idle entry is a miss");
  check(send(slice, {C, 43000, X, 443, TCP_SYN, 3000, 0, 1000, 0}, 111) == 0, "SYN after expiry inserts");
}

// Service and server tables for the client-half cases.
const uint32_t V1 = ip(203, 0, 113, 1), V2 = ip(203, 0, 113, 2);
const uint32_t S1 = ip(192, 168, 0, 11), S2 = ip(192, 168, 0, 12);

void add_server(FwlbSlice& slice, int k, uint32_t address, uint16_t port, unsigned weight, bool udp = false) {
  uint32_t base = 0x32000 + 16 * uint32_t(k);
  slice.reg_write(base, address);
  slice.reg_write(base + 4, port | weight << 16 | (udp ? 1u << 24 : 0) | 1u << 31);
  slice.reg_write(base + 8, 0x0200);
  slice.reg_write(base + 12, 0x00000100u + uint32_t(k));
}

void add_service(FwlbSlice& slice, int s, uint32_t address, uint16_t port, uint64_t pool, bool udp = false) {
  uint32_t base = 0x31000 + 16 * uint32_t(s);
  slice.reg_write(base, address);
  slice.reg_write(base + 4, port | (udp ? 1u << 16 : 0) | 1u << 31);
  slice.reg_write(base + 8, uint32_t(pool));
  slice.reg_write(base + 12, uint32_t(pool >> 32));
}

void test_server_outbound() {
  // Two connections from one server to one outside endpoint, from ports that are not its
  // service port, must be two entries.
  FwlbSlice slice(0);
  add_server(slice, 0, S1, 80, 1);
  check(send(slice, {S1, 50001, X, 443, TCP_SYN, 100, 0, 1000, 0}) == 0, "first outbound SYN");
  check(send(slice, {S1, 50002, X, 443, TCP_SYN, 900, 0, 1000, 0}) == 0, "second outbound SYN");
  check(send(slice, {X, 443, S1, 50001, SA, 7000, 101, 1000, 0}) == 0, "first SYN-ACK finds its own entry");
  check(send(slice, {X, 443, S1, 50002, SA, 8000, 901, 1000, 0}) == 0, "second SYN-ACK finds its own entry");
  check(send(slice, {S1, 50001, X, 443, TCP_ACK, 101, 7001, 1000, 0}) == 0, "first handshake completes");
  check(send(slice, {S1, 50002, X, 443, TCP_ACK, 901, 8001, 1000, 0}) == 0, "second handshake completes");
  check(slice.counters().inserts == 2, "two entries inserted");
}

void test_one_client_port_two_services() {
  FwlbSlice slice(0);
  add_server(slice, 0, S1, 80, 1);
  add_server(slice, 1, S2, 80, 1);
  add_service(slice, 0, V1, 80, 1ull << 0);
  add_service(slice, 1, V2, 80, 1ull << 1);

  Record first = pass(slice, tcp_record({C, 40000, V1, 80, TCP_SYN, 100, 0, 1000, 0}, 0));
  Record second = pass(slice, tcp_record({C, 40000, V2, 80, TCP_SYN, 900, 0, 1000, 0}, 0));
  check(first.meta.drop_reason == 0 && first.meta.rewrite && first.meta.dst_ip == S1 && first.meta.server == 0,
        "SYN to V1 goes to S1");
  check(second.meta.drop_reason == 0 && second.meta.rewrite && second.meta.dst_ip == S2 && second.meta.server == 1,
        "SYN to V2 goes to S2");
  check(first.meta.dst_mac == 0x020000000100ull, "destination MAC of S1");

  Record reply1 = pass(slice, tcp_record({S1, 80, C, 40000, SA, 7000, 101, 1000, 0}, 0));
  Record reply2 = pass(slice, tcp_record({S2, 80, C, 40000, SA, 8000, 901, 1000, 0}, 0));
  check(reply1.meta.drop_reason == 0 && reply1.meta.rewrite && reply1.meta.src_ip == V1 && reply1.meta.src_port == 80,
        "S1's SYN-ACK leaves as V1");
  check(reply2.meta.drop_reason == 0 && reply2.meta.rewrite && reply2.meta.src_ip == V2, "S2's SYN-ACK leaves as V2");
  check(send(slice, {C, 40000, V1, 80, TCP_ACK, 101, 7001, 1000, 10}) == 0, "data to V1");
  check(send(slice, {C, 40000, V2, 80, TCP_ACK, 901, 8001, 1000, 10}) == 0, "data to V2");

  // A direct connection to S1:80 from the same client port is its own kind 2 entry, which
  // is the third client-half entry of this endpoint and so cannot be stored.
  uint32_t fails = slice.counters().insert_fails;
  Record direct = pass(slice, tcp_record({C, 40000, S1, 80, TCP_SYN, 300, 0, 1000, 0}, 0));
  check(direct.meta.drop_reason == 0 && !direct.meta.rewrite, "direct SYN passes unrewritten");
  check(slice.counters().insert_fails == fails + 1, "third client-half entry of one endpoint fails");

  // The failed entry is still found through the recent writes for 15 records, so a
  // retransmitted SYN meanwhile is a hit and inserts nothing. Later it inserts and fails again.
  check(send(slice, {C, 40000, S1, 80, TCP_SYN, 300, 0, 1000, 0}) == 0, "retransmitted direct SYN");
  check(slice.counters().insert_fails == fails + 1, "hit on the recent writes, no second insert");
  for (int n = 0; n < 15; n++) send(slice, {C, 40001, X, 443, TCP_ACK, 1, 1, 1000, 0});
  check(send(slice, {C, 40000, S1, 80, TCP_SYN, 300, 0, 1000, 0}) == 0, "direct SYN after 15 records");
  check(slice.counters().insert_fails == fails + 2, "misses, inserts and fails again");

  check(send(slice, {C, 41000, S1, 80, TCP_SYN, 300, 0, 1000, 0}) == 0, "direct SYN from another port");
  Record direct_reply = pass(slice, tcp_record({S1, 80, C, 41000, SA, 100, 301, 1000, 0}, 0));
  check(direct_reply.meta.drop_reason == 0 && !direct_reply.meta.rewrite, "direct reply is not rewritten");
}

void test_round_robin() {
  FwlbSlice slice(0);
  add_server(slice, 0, S1, 80, 3);
  add_server(slice, 1, S2, 80, 1);
  add_service(slice, 0, V1, 80, 3);
  const int expected[8] = {1, 0, 0, 0, 1, 0, 0, 0};
  bool order = true;
  for (int n = 0; n < 8; n++) {
    Record r = pass(slice, tcp_record({C, uint16_t(50000 + n), V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0));
    order = order && r.meta.drop_reason == 0 && r.meta.server == expected[n];
  }
  check(order, "weights 3 and 1 give 1, 0, 0, 0, 1, 0, 0, 0");
  check(slice.reg_read(0x33000) == 0x000, "WRR_STATE after eight connections");

  // Drain server 1, then disable it.
  slice.reg_write(0x32014, 80 | 0u << 16 | 1u << 31);
  bool drained = true;
  for (int n = 0; n < 6; n++) {
    Record r = pass(slice, tcp_record({C, uint16_t(51000 + n), V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0));
    drained = drained && r.meta.server == 0;
  }
  check(drained, "a zero weight takes no new connection");
  Record pinned = pass(slice, tcp_record({C, 50000, V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0));
  check(pinned.meta.drop_reason == 0 && pinned.meta.server == 1, "a drained server keeps its connection");
  slice.reg_write(0x32014, 80 | 1u << 16);
  check(send(slice, {C, 50000, V1, 80, TCP_SYN, 1, 0, 1000, 0}) == DROP_NO_SERVER, "pinned server disabled");
  slice.reg_write(0x32004, 80 | 3u << 16);
  check(send(slice, {C, 52000, V1, 80, TCP_SYN, 1, 0, 1000, 0}) == DROP_NO_SERVER, "no eligible server");
  check(send(slice, {C, 52001, V1, 80, TCP_ACK, 1, 0, 1000, 0}) == DROP_STATE, "firewall drop comes first");
}

void test_acts() {
  FwlbSlice slice(0);
  add_server(slice, 0, S1, 80, 1);
  add_service(slice, 0, V1, 80, 1);
  check(send(slice, {C, 60000, V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0, -1, kActsFirewall) == DROP_NO_SERVER,
        "service SYN without the balancer");
  check(send(slice, {C, 60000, X, 80, TCP_SYN, 1, 0, 1000, 0}, 0, -1, 0) == 0, "no stage acts");
  check(send(slice, {C, 60000, X, 80, TCP_ACK, 2, 0, 1000, 0}) == DROP_STATE, "a cancelled SYN left no entry");
  check(slice.counters().inserts == 0, "nothing inserted");

  // Balancer alone: the entry is untracked.
  Record r = pass(slice, tcp_record({C, 60001, V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0), kActsBalancer);
  check(r.meta.drop_reason == 0 && r.meta.dst_ip == S1, "balancer alone assigns");
  check(send(slice, {C, 60001, V1, 80, TCP_ACK, 99999, 5, 1000, 0}, 0, -1, kBoth) == 0, "untracked entry is not checked");

  // UDP service.
  add_server(slice, 1, S2, 53, 1, true);
  add_service(slice, 1, V2, 53, 2, true);
  Record query;
  query.meta.src_ip = C;
  query.meta.src_port = 5353;
  query.meta.dst_ip = V2;
  query.meta.dst_port = 53;
  query.meta.proto = 17;
  query.meta.frame_class = CLS_UDP;
  query.desc.arrival = 10;
  Record sent = pass(slice, query);
  check(sent.meta.drop_reason == 0 && sent.meta.dst_ip == S2 && sent.meta.dst_port == 53, "UDP query balanced");
  Record answer = query;
  answer.meta.src_ip = S2;
  answer.meta.dst_ip = C;
  answer.meta.src_port = 53;
  answer.meta.dst_port = 5353;
  answer.desc.arrival = 69;
  answer = pass(slice, answer);
  check(answer.meta.rewrite && answer.meta.src_ip == V2, "UDP answer leaves as the service");
  answer.meta.src_ip = S2;
  answer.meta.rewrite = false;
  answer.desc.arrival = 129;
  answer = pass(slice, answer);
  check(answer.meta.rewrite, "UDP answer refreshed the entry");
  answer.meta.src_ip = S2;
  answer.meta.rewrite = false;
  answer.desc.arrival = 190;
  answer = pass(slice, answer);
  check(!answer.meta.rewrite && answer.meta.drop_reason == 0, "UDP entry expires after TIMEOUT_UDP");
}

}  // namespace

// A service write reaches the dispatcher's endpoint copy and the unit's tables separately.
// A reopening SYN sets word 4 as an insert would, so the other side's scale is cleared, and
// only the server and service index are kept.
void test_reopen_scales() {
  SharedWord before;
  before.scale[0] = 14;
  before.scale[1] = 8;
  before.scaling = true;
  before.syn_option = true;
  before.initiator_b = true;
  before.server = 5;
  before.service = 2;
  const uint64_t words[3] = {0x0000100100002000ull, 0x0000500100006000ull, before.pack()};
  for (int side = 0; side < 2; side++) {
    TcpSb syn;
    syn.seq = 9000;
    syn.window = 4000;
    syn.flags = TCP_SYN;
    syn.wscale = 3;
    syn.wscale_ok = true;
    syn.tcp_ok = true;
    FirewallResult result = firewall_segment(true, TS_CLOSED, words, side, syn);
    SharedWord want;
    want.scale[side] = 3;
    want.syn_option = true;
    want.initiator_b = side == 1;
    want.server = 5;
    want.service = 2;
    check(result.drop == 0 && result.state == TS_SYN_SENT, "reopening SYN accepted");
    check(result.words[2] == want.pack(), side ? "side b reopens with side a's scale cleared"
                                               : "side a reopens with side b's scale cleared");
    check(result.words[1 - side] == words[1 - side], "the other side's word is kept");
  }
}

void test_key_copy() {
  FwlbSlice slice(0);
  add_server(slice, 0, S1, 80, 1);
  uint32_t base = 0x31000;
  for (unsigned parts : {kWriteTables, kWriteKeyCopy}) {
    slice.reg_write(base, V1, parts);
    slice.reg_write(base + 8, 1, parts);
    slice.reg_write(base + 4, 80 | 1u << 31, parts);
    Record r = pass(slice, tcp_record({C, uint16_t(61000 + parts), V1, 80, TCP_SYN, 1, 0, 1000, 0}, 0));
    bool keyed = parts == kWriteKeyCopy;
    check(r.meta.drop_reason == 0 && r.meta.rewrite == keyed && (r.meta.dst_ip == S1) == keyed,
          keyed ? "the key copy selects the service" : "the tables alone leave the canonical key");
  }
}

int main() {
  test_key_copy();
  test_keys();
  test_state_machine();
  test_scaling();
  test_reopen_scales();
  test_idle();
  test_server_outbound();
  test_one_client_port_two_services();
  test_round_robin();
  test_acts();
  if (failures) {
    std::printf("test_conn_fwlb: %d failures\n", failures);
    return 1;
  }
  std::printf("test_conn_fwlb: all checks passed\n");
  return 0;
}
