#include <algorithm>

#include "check.h"
#include "frame_builder.h"
#include "nf_model.h"

using namespace nfm;

namespace {

constexpr uint32_t kSliceA = 0x100000;
constexpr uint32_t kStats = kSliceA + 0x70000;

uint32_t class_entry(unsigned path, unsigned first, bool lookup = false) {
  return path | first << 4 | (lookup ? 0x100u : 0u);
}

void set_class(Model& model, int lport, uint8_t code, uint32_t entry) {
  model.reg_write(kSliceA + 4 * (uint32_t(lport) * 32 + code), entry);
}

void set_path(Model& model, uint8_t stage, unsigned path, uint8_t next) {
  model.reg_write(kSliceA + 0x10000 + 4 * (stage * 16u + path), next);
}

std::vector<uint8_t> tcp_frame(int vlan = -1) {
  return build::ipv4(build::Ip(), build::L4(), 0, 0x020000000002ull, 0x020000000001ull, vlan);
}

uint32_t drops(Model& model, uint8_t reason) { return model.reg_read(kStats + 4u * reason); }

// Runs one frame from port 0 and returns what came out: port, or -2 for nothing.
int run(Model& model, const std::vector<uint8_t>& frame, uint32_t status = 0, uint16_t tick = 0) {
  model.ingress(0, frame, status, tick);
  Out out;
  if (!model.pop_egress(out)) return -2;
  CHECK(!model.pop_egress(out));
  return out.port;
}

void reset_values() {
  Model model;
  CHECK_EQ(model.reg_read(0x000000), 0x434E4601u);
  CHECK_EQ(model.reg_read(0x000010), 100000000u);
  CHECK_EQ(model.reg_read(0x000020), 4840u);
  CHECK_EQ(model.reg_read(0x000024), 0x00400040u);
  CHECK_EQ(model.reg_read(0x000028), 0x00400040u);
  CHECK_EQ(model.reg_read(0x010008), 40u);
  CHECK_EQ(model.reg_read(0x01000C), 0xFFu);
  CHECK_EQ(model.reg_read(0x0D0030), 0x7u);
  CHECK_EQ(model.reg_read(kSliceA + 0x2F004), 1u);
  CHECK_EQ(model.reg_read(0x200000 + 0x6000C), 128u);
  CHECK_EQ(model.reg_read(kSliceA + 0x60010), 64u);
  CHECK_EQ(model.reg_read(kSliceA + 0x60020), 512u);
  CHECK_EQ(model.reg_read(kSliceA + 0x40000), 1u);
  CHECK_EQ(model.reg_read(0x300000), 0u);
  model.reg_write(0x000004, 0xA5A55A5A);
  CHECK_EQ(model.reg_read(0x000004), 0xA5A55A5Au);
  model.reg_write(kSliceA + 4 * 37, 0xFFFFFFFF);
  CHECK_EQ(model.reg_read(kSliceA + 4 * 37), 0x17Fu);
  set_path(model, STAGE_ACL, 9, 0xFF);
  CHECK_EQ(model.reg_read(kSliceA + 0x10000 + 4 * (16 + 9)), 7u);
  set_path(model, 0, 9, 5);
  CHECK_EQ(model.reg_read(kSliceA + 0x10000 + 4 * 9), 0u);
}

void configuration_errors() {
  Model model;

  // Reset class table: path 0, first stage 0.
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(drops(model, DROP_CONFIG), 1u);
  CHECK_EQ(model.last_record(0).meta.next_stage, STAGE_DROP);

  // Backward, equal and dispatcher successors of an acting slot.
  set_class(model, 0, CLS_TCP, class_entry(3, STAGE_ACL));
  for (uint8_t bad : {uint8_t(0), uint8_t(STAGE_ACL)}) {
    set_path(model, STAGE_ACL, 3, bad);
    CHECK_EQ(run(model, tcp_frame()), -2);
    CHECK_EQ(model.last_record(0).meta.drop_reason, DROP_CONFIG);
  }
  set_path(model, STAGE_ACL, 3, STAGE_L2);
  set_path(model, STAGE_L2, 3, STAGE_FW);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(model.last_record(0).meta.drop_reason, DROP_CONFIG);
  set_path(model, STAGE_L2, 3, STAGE_L2);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(drops(model, DROP_CONFIG), 5u);

  // A path ending in the drop stage is policy.
  set_path(model, STAGE_L2, 3, STAGE_DROP);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(drops(model, DROP_POLICY), 1u);
  set_class(model, 0, CLS_ARP, class_entry(0, STAGE_DROP));
  auto arp = build::ethernet(0xFFFFFFFFFFFFull, 0x020000000001ull, 0x0806);
  build::pad(arp);
  CHECK_EQ(run(model, arp), -2);
  CHECK_EQ(drops(model, DROP_POLICY), 2u);

  // A good path forwards to the peer port. A tagged frame uses the same class entry.
  set_path(model, STAGE_L2, 3, STAGE_EGRESS);
  CHECK_EQ(run(model, tcp_frame()), 1);
  CHECK_EQ(run(model, tcp_frame(0x064)), 1);
  CHECK_EQ(model.last_record(0).meta.path_id, 3);

  // Firewall slot without an open lookup passes on by its path table; a backward
  // successor there is a configuration error too.
  set_class(model, 0, CLS_UDP, class_entry(5, STAGE_FW));
  set_path(model, STAGE_FW, 5, STAGE_LB);
  set_path(model, STAGE_LB, 5, STAGE_EGRESS);
  build::Ip udp;
  udp.proto = 17;
  auto datagram = build::ipv4(udp, build::L4(), 4);
  CHECK_EQ(run(model, datagram), 1);
  set_path(model, STAGE_LB, 5, STAGE_FW);
  CHECK_EQ(run(model, datagram), -2);
  CHECK_EQ(model.last_record(0).meta.drop_reason, DROP_CONFIG);
  CHECK_EQ(drops(model, DROP_CONFIG), 6u);

  // Counters add up: every record ends forwarded, to the host or dropped.
  uint32_t records = model.reg_read(kStats + 0x40);
  uint32_t ended = model.reg_read(kStats + 0x44) + model.reg_read(kStats + 0x48);
  for (uint8_t r = 1; r < 16; r++) ended += drops(model, r);
  CHECK_EQ(records, 11u);
  CHECK_EQ(ended, records);
  CHECK(model.errors().empty());
}

void forced_drops_and_receive_counters() {
  Model model;
  set_class(model, 0, CLS_MALFORMED, class_entry(0, STAGE_EGRESS));
  set_class(model, 0, CLS_RX_ERROR, class_entry(0, STAGE_EGRESS));
  build::Ip bad;
  bad.header_words = 3;
  CHECK_EQ(run(model, build::ipv4(bad, build::L4())), -2);
  CHECK_EQ(drops(model, DROP_MALFORMED), 1u);

  auto frame = tcp_frame();
  CHECK_EQ(run(model, frame, 1u << 0), -2);
  auto runt = frame;
  runt.resize(40);
  CHECK_EQ(run(model, runt), -2);
  auto huge = build::ipv4(build::Ip(), build::L4(), 2000);
  CHECK_EQ(run(model, huge), -2);
  CHECK_EQ(run(model, frame, 1u << 3), -2);
  CHECK_EQ(drops(model, DROP_RX_ERROR), 4u);

  CHECK_EQ(model.reg_read(0x080000), 5u);
  CHECK_EQ(model.reg_read(0x080004), uint32_t(60 + 60 + 40 + 1518 + 60));
  CHECK_EQ(model.reg_read(0x080008), 1u);
  CHECK_EQ(model.reg_read(0x08000C), 1u);
  CHECK_EQ(model.reg_read(0x080010), 1u);
  CHECK_EQ(model.reg_read(0x080014), 1u);

  // Buffer refusal: counted at the MAC and the slice, no record.
  model.no_cell(0, frame, 0);
  CHECK_EQ(model.reg_read(0x080018), 1u);
  CHECK_EQ(model.reg_read(kStats + 0x78), 1u);
  CHECK_EQ(model.reg_read(0x080000), 6u);
  CHECK_EQ(model.reg_read(kStats + 0x40), 5u);

  // Frame cut by the MAC: receive counters only, no refusal and no record.
  std::vector<uint8_t> cut_frame(frame.begin(), frame.begin() + 17);
  model.cut(0, cut_frame, 1u << 3);
  CHECK_EQ(model.reg_read(0x080000), 7u);
  CHECK_EQ(model.reg_read(0x080014), 2u);
  CHECK_EQ(model.reg_read(0x080018), 1u);
  CHECK_EQ(model.reg_read(kStats + 0x78), 1u);
  CHECK_EQ(model.reg_read(kStats + 0x40), 5u);
  CHECK(model.errors().empty());
  model.cut(0, cut_frame, 0);
  CHECK_EQ(model.errors().size(), size_t(1));
  CHECK_EQ(model.reg_read(0x080000), 7u);

  // Receive disabled: the MAC discards the frame before the slice.
  model.reg_write(0x080030, 0x6);
  model.ingress(0, frame, 0, 0);
  CHECK_EQ(model.reg_read(0x080000), 7u);
  CHECK_EQ(model.reg_read(kStats + 0x40), 5u);
}

void classifier_default_and_host() {
  Model model;
  set_class(model, 0, CLS_TCP, class_entry(2, STAGE_ACL));
  set_path(model, STAGE_ACL, 2, STAGE_EGRESS);
  CHECK_EQ(run(model, tcp_frame()), 1);
  CHECK_EQ(model.reg_read(kStats + 0x74), 0u);
  CHECK_EQ(model.last_record(0).meta.acl_result, 0);

  model.reg_write(kSliceA + 0x2F004, ACL_DENY);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(drops(model, DROP_ACL), 1u);

  // Host action under the token bucket: depth 2, one token a tick.
  model.reg_write(kSliceA + 0x2F004, ACL_HOST);
  model.reg_write(0x000024, 0x00020001);
  Out out;
  model.ingress(0, tcp_frame(), 0, 10);
  CHECK(model.pop_egress(out));
  CHECK_EQ(out.port, -1);
  CHECK_EQ(out.code, 1);
  CHECK_EQ(out.in_port, 0);
  CHECK_EQ(run(model, tcp_frame(), 0, 10), -1);
  CHECK_EQ(run(model, tcp_frame(), 0, 10), -2);
  CHECK_EQ(drops(model, DROP_EXCEPTION), 1u);
  CHECK_EQ(model.reg_read(0x020004), 1u);
  CHECK_EQ(run(model, tcp_frame(), 0, 11), -1);
  CHECK_EQ(run(model, tcp_frame(), 0, 11), -2);
  CHECK_EQ(run(model, tcp_frame(), 0, 20), -1);
  CHECK_EQ(run(model, tcp_frame(), 0, 20), -1);
  CHECK_EQ(run(model, tcp_frame(), 0, 20), -2);
  CHECK_EQ(model.reg_read(kStats + 0x48), 5u);

  // A full host queue, reported by the testbench, drops without taking a token.
  model.report_drop(0, DROP_EXCEPTION);
  CHECK_EQ(run(model, tcp_frame(), 0, 30), -2);
  CHECK_EQ(run(model, tcp_frame(), 0, 30), -1);
  CHECK_EQ(run(model, tcp_frame(), 0, 30), -1);
  CHECK_EQ(drops(model, DROP_EXCEPTION), 4u);
  CHECK(model.errors().empty());

  // Path to the host has code 0.
  set_class(model, 0, CLS_IPV6, class_entry(0, STAGE_HOST));
  auto v6 = build::ethernet(0x333300000001ull, 0x020000000001ull, 0x86DD);
  build::pad(v6, 90);
  model.ingress(0, v6, 0, 40);
  CHECK(model.pop_egress(out));
  CHECK_EQ(out.port, -1);
  CHECK_EQ(out.code, 0);
  CHECK(out.bytes == v6);
}

void egress_caps_and_injection() {
  Model model;
  set_class(model, 0, CLS_TCP, class_entry(0, STAGE_EGRESS));
  CHECK_EQ(run(model, tcp_frame()), 1);
  CHECK_EQ(model.reg_read(0x090020), 1u);
  CHECK_EQ(model.reg_read(0x090024), 60u);

  // Zero cap, link down and transmitter off all drop with DROP_QUEUE_CAP.
  model.reg_write(kSliceA + 0x60004, 0);
  CHECK_EQ(run(model, tcp_frame()), -2);
  model.reg_write(kSliceA + 0x60004, 128);
  model.reg_write(0x090030, 0x3);
  CHECK_EQ(run(model, tcp_frame()), -2);
  model.reg_write(0x090030, 0x5);
  CHECK_EQ(run(model, tcp_frame()), -2);
  model.reg_write(0x090030, 0x7);
  CHECK_EQ(drops(model, DROP_QUEUE_CAP), 3u);

  // A reported queue-cap drop applies to the next record only.
  model.report_drop(0, DROP_QUEUE_CAP);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(run(model, tcp_frame()), 1);
  CHECK_EQ(drops(model, DROP_QUEUE_CAP), 4u);
  CHECK(model.errors().empty());

  // A queue-cap drop that policy does not allow is an error.
  set_class(model, 0, CLS_UDP, class_entry(0, STAGE_DROP));
  build::Ip udp;
  udp.proto = 17;
  model.report_drop(0, DROP_QUEUE_CAP);
  CHECK_EQ(run(model, build::ipv4(udp, build::L4())), -2);
  CHECK_EQ(model.errors().size(), 1u);

  // Injected frames go to the named port, padded, with no in_port.
  Out out;
  std::vector<uint8_t> small(20, 0xAB);
  model.inject(2, small);
  CHECK(model.pop_egress(out));
  CHECK_EQ(out.port, 2);
  CHECK_EQ(out.in_port, -1);
  CHECK_EQ(out.bytes.size(), 60u);
  CHECK_EQ(out.bytes[19], 0xAB);
  CHECK_EQ(out.bytes[20], 0x00);
  CHECK_EQ(model.reg_read(kStats + 0x4C), 1u);
  CHECK_EQ(model.reg_read(0x020008), 1u);
  CHECK_EQ(model.last_record(0).meta.frame_class, CLS_INJECTED);

  // A frame of fewer than six bytes keeps its bytes, and only the bytes beyond it are zero.
  for (size_t length = 1; length <= 6; length++) {
    std::vector<uint8_t> tiny(length);
    for (size_t i = 0; i < length; i++) tiny[i] = uint8_t(0x10 + i);
    model.inject(3, tiny);
    CHECK(model.pop_egress(out));
    std::vector<uint8_t> sent(60, 0);
    std::copy(tiny.begin(), tiny.end(), sent.begin());
    CHECK(out.bytes == sent);
    CHECK_EQ(model.last_record(0).meta.dst_mac, 0x101112131415ull >> (8 * (6 - length)) << (8 * (6 - length)));
  }

  model.inject(6, tcp_frame());
  CHECK(model.pop_egress(out));
  CHECK(out.bytes == tcp_frame());
  CHECK_EQ(model.reg_read(0x200000 + 0x7004C), 1u);
  model.inject(6, std::vector<uint8_t>(1519, 0));
  CHECK_EQ(model.errors().size(), 2u);
}

void lookups() {
  Model model;
  set_class(model, 0, CLS_TCP, class_entry(1, STAGE_EGRESS, true));
  set_class(model, 0, CLS_ICMP, class_entry(1, STAGE_EGRESS, true));
  CHECK_EQ(run(model, tcp_frame()), 1);
  CHECK(model.last_record(0).desc.lookup_open);
  CHECK_EQ(model.reg_read(kStats + 0x50), 1u);
  build::Ip icmp;
  icmp.proto = 1;
  CHECK_EQ(run(model, build::ipv4(icmp, build::L4())), 1);
  CHECK(!model.last_record(0).desc.lookup_open);
  CHECK_EQ(model.reg_read(kStats + 0x50), 1u);

  // A lookup lost to an SRAM-domain reset.
  model.sram_reset(0);
  model.report_drop(0, DROP_LOOKUP);
  CHECK_EQ(run(model, tcp_frame()), -2);
  CHECK_EQ(drops(model, DROP_LOOKUP), 1u);
  CHECK_EQ(model.reg_read(kStats + 0x6C), 1u);
  CHECK(model.errors().empty());
  model.report_drop(0, DROP_LOOKUP);
  CHECK_EQ(run(model, build::ipv4(icmp, build::L4())), 1);
  CHECK_EQ(model.errors().size(), 1u);
}

}  // namespace

int main() {
  reset_values();
  configuration_errors();
  forced_drops_and_receive_counters();
  classifier_default_and_host();
  egress_caps_and_injection();
  lookups();
  return check_report("test_frame_path");
}
