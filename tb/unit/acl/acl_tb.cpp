// Testbench of the classifier slot nf_acl: random 128-rule sets compiled by nfm::acl_compile,
// written through the register bus, and every record scored against nfm::AclModel.
#include <verilated.h>

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vnf_acl.h"
#include "acl_compile.h"
#include "acl_linear.h"
#include "acl_model.h"

using namespace nfm;

namespace {

// METADATA FIELDS
struct Field {
  int lsb, width;
};
constexpr Field SRC_IP{128, 32}, DST_IP{96, 32}, SRC_PORT{80, 16}, DST_PORT{64, 16}, PROTO{56, 8};
constexpr Field VLAN_ID{44, 12}, PATH_ID{37, 4}, NEXT_STAGE{34, 3}, ACL_RESULT{19, 9}, DROP_REASON{5, 4};
constexpr Field IN_PORT{41, 3}, OUT_PORT{9, 4}, ACL_HOST{3, 1}, SPARE{0, 3};

constexpr unsigned STAGE_ACL = 1, STAGE_EGRESS = 5, STAGE_HOST = 6, STAGE_DROP = 7;
constexpr unsigned DROP_CONFIG = 3, DROP_ACL = 4, DROP_POLICY = 13;
constexpr unsigned ACL_PERMIT_CODE = 1;

// Slot figures from the classifier's document: FIFO entries, and the cycles from the edge that
// accepts a record to the edge that delivers it from an idle slot.
constexpr int FIFO_DEPTH = 16;
constexpr int PASS_LATENCY = 3, CLASSIFY_LATENCY = 30;

using Wide = std::array<uint32_t, 8>;

uint64_t get(const uint32_t* words, Field field) {
  uint64_t value = 0;
  for (int i = 0; i < field.width; i++) {
    int bit = field.lsb + i;
    value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

void put(uint32_t* words, Field field, uint64_t value) {
  for (int i = 0; i < field.width; i++) {
    int bit = field.lsb + i;
    if ((value >> i) & 1) words[bit / 32] |= 1u << (bit % 32);
    else words[bit / 32] &= ~(1u << (bit % 32));
  }
}

struct Record {
  Wide meta{};
  std::array<uint32_t, 4> tcp{};
  uint64_t desc = 0;
  int bank = 0;
};

struct Expected {
  Record out;
  bool matched = false;
  bool acts = false;
  uint64_t accepted_at = 0;
};

class Bench {
public:
  Bench(int fields, uint64_t seed, const std::string& profile);
  int run();

private:
  void fail(const char* format, ...);
  void tick();
  void reset();

  // REGISTER BUS
  void reg_write(uint32_t offset, uint32_t data, bool acked = true);
  uint32_t reg_read(uint32_t offset);
  void reg_step();

  // STIMULUS
  void configure();
  void drain();
  std::vector<AclRule> random_rules();
  AclKey key_for(const std::vector<AclRule>& rules);
  Record random_record();
  Expected expect(const Record& record);

  int fields_;
  std::string profile_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vnf_acl> top_;
  AclModel model_;
  std::vector<AclRule> rules_[2];
  int active_ = 0;
  unsigned successor_[16] = {};
  unsigned default_action_ = 1;

  // record streams
  bool driving_ = false;
  double input_rate_ = 1.0, output_rate_ = 1.0;
  bool have_input_ = false;
  Record input_;
  std::deque<Expected> expected_;
  uint64_t cycle_ = 0, accepted_ = 0, received_ = 0, matches_ = 0, match_pulses_ = 0, flips_ = 0;
  uint64_t acting_ = 0, linear_disagree_ = 0, hold_cycles_ = 0, max_gap_ = 0, last_accept_ = 0;
  uint64_t longest_ack_ = 0;
  uint64_t fastest_[2] = {UINT64_MAX, UINT64_MAX};   // cycles from acceptance to delivery, passed and classified
  int failures_ = 0;
  bool all_acting_ = false;
};

Bench::Bench(int fields, uint64_t seed, const std::string& profile)
    : fields_(fields), profile_(profile), random_(seed), context_(new VerilatedContext), model_(fields) {
  top_.reset(new Vnf_acl(context_.get()));
  std::printf("acl_tb: FIELDS=%d, profile %s, seed %" PRIu64 "\n", fields, profile.c_str(), seed);
}

void Bench::fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("FAIL [cycle %" PRIu64 "] ", cycle_);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  if (++failures_ >= 10) {
    std::printf("acl_tb: FAIL (too many failures)\n");
    std::exit(1);
  }
}

// One core cycle. Inputs are set before the rising edge, and every handshake is judged on
// the values that the edge samples.
void Bench::tick() {
  Vnf_acl& t = *top_;

  // NEXT INPUT RECORD
  if (!have_input_ && driving_ && std::uniform_real_distribution<double>(0, 1)(random_) < input_rate_) {
    input_ = random_record();
    have_input_ = true;
  }
  t.rec_in_valid = have_input_;
  for (int i = 0; i < 8; i++) t.rec_in_meta[i] = input_.meta[i];
  for (int i = 0; i < 4; i++) t.rec_in_tcp[i] = input_.tcp[i];
  t.rec_in_desc = input_.desc;
  t.rec_out_ready = std::uniform_real_distribution<double>(0, 1)(random_) < output_rate_;
  t.clk = 0;
  t.eval();

  bool accept = t.rec_in_valid && t.rec_in_ready;
  bool deliver = t.rec_out_valid && t.rec_out_ready;
  if (t.rst && accept) fail("record accepted while the slot is in reset");
  Record out;
  if (deliver) {
    for (int i = 0; i < 8; i++) out.meta[i] = t.rec_out_meta[i];
    for (int i = 0; i < 4; i++) out.tcp[i] = t.rec_out_tcp[i];
    out.desc = t.rec_out_desc;
  }

  t.clk = 1;
  t.eval();
  context_->timeInc(5);
  cycle_++;

  // ACCEPTED RECORD
  // The record takes the bank that is active when it is accepted, so the model's answer is
  // taken now, before any later table write.
  if (accept) {
    input_.bank = active_;
    expected_.push_back(expect(input_));
    expected_.back().accepted_at = cycle_;
    have_input_ = false;
    accepted_++;
    if (accepted_ > 1 && input_rate_ >= 1.0 && output_rate_ >= 1.0) max_gap_ = std::max(max_gap_, cycle_ - last_accept_);
    last_accept_ = cycle_;
  }

  // DELIVERED RECORD
  if (deliver) {
    received_++;
    if (expected_.empty()) {
      fail("record delivered with none expected");
    } else {
      Expected want = expected_.front();
      expected_.pop_front();
      if (out.meta != want.out.meta || out.tcp != want.out.tcp || out.desc != want.out.desc) {
        fail("record %" PRIu64 " (bank %d): next_stage %" PRIu64 " drop %" PRIu64 " acl_result %03" PRIx64
             " out_port %" PRIu64 ", expected next_stage %" PRIu64 " drop %" PRIu64 " acl_result %03" PRIx64
             " out_port %" PRIu64,
             received_ - 1, want.out.bank, get(out.meta.data(), NEXT_STAGE), get(out.meta.data(), DROP_REASON),
             get(out.meta.data(), ACL_RESULT), get(out.meta.data(), OUT_PORT), get(want.out.meta.data(), NEXT_STAGE),
             get(want.out.meta.data(), DROP_REASON), get(want.out.meta.data(), ACL_RESULT),
             get(want.out.meta.data(), OUT_PORT));
        std::printf("  key src %08" PRIx64 " dst %08" PRIx64 " sport %" PRIu64 " dport %" PRIu64 " proto %" PRIu64
                    " vlan %" PRIu64 "\n",
                    get(want.out.meta.data(), SRC_IP), get(want.out.meta.data(), DST_IP),
                    get(want.out.meta.data(), SRC_PORT), get(want.out.meta.data(), DST_PORT),
                    get(want.out.meta.data(), PROTO), get(want.out.meta.data(), VLAN_ID));
        for (int i = 0; i < 8; i++)
          if (out.meta[i] != want.out.meta[i]) std::printf("  meta word %d: %08x, expected %08x\n", i, out.meta[i], want.out.meta[i]);
        for (int i = 0; i < 4; i++)
          if (out.tcp[i] != want.out.tcp[i]) std::printf("  tcp word %d: %08x, expected %08x\n", i, out.tcp[i], want.out.tcp[i]);
        if (out.desc != want.out.desc)
          std::printf("  desc %012" PRIx64 ", expected %012" PRIx64 "\n", out.desc, want.out.desc);
      }
      matches_ += want.matched;
      fastest_[want.acts] = std::min(fastest_[want.acts], cycle_ - want.accepted_at);
    }
  }
  if (t.acl_match) match_pulses_++;
}

void Bench::reset() {
  top_->rst = 1;
  top_->reg_req = 0;
  top_->rec_in_valid = 0;
  top_->rec_out_ready = 0;
  for (int i = 0; i < 4; i++) tick();
  top_->rst = 0;
  tick();
}

// REGISTER BUS

void Bench::reg_step() {
  tick();
  top_->reg_req = 0;
}

// Word address of a slice offset: the slice decoder has matched bits 21:18.
uint32_t word_address(uint32_t offset) { return (0x100000u + offset) >> 2; }

void Bench::reg_write(uint32_t offset, uint32_t data, bool acked) {
  top_->reg_req = 1;
  top_->reg_we = 1;
  top_->reg_addr = word_address(offset);
  top_->reg_wdata = data;
  reg_step();
  if (!acked) {
    tick();
    return;
  }
  for (uint64_t wait = 1;; wait++) {
    if (top_->reg_ack) {
      longest_ack_ = std::max(longest_ack_, wait);
      if (wait > 2) hold_cycles_ += wait - 2;
      break;
    }
    if (wait > 256) {
      fail("write to +%05x not acknowledged within 256 cycles", offset);
      break;
    }
    tick();
  }
}

uint32_t Bench::reg_read(uint32_t offset) {
  top_->reg_req = 1;
  top_->reg_we = 0;
  top_->reg_addr = word_address(offset);
  reg_step();
  for (int wait = 0; wait < 256; wait++) {
    if (top_->reg_ack) return top_->reg_rdata;
    tick();
  }
  fail("read of +%05x not acknowledged", offset);
  return 0;
}

// STIMULUS

std::vector<AclRule> Bench::random_rules() {
  auto bits = [this](int n) { return uint32_t(random_() & ((1ull << n) - 1)); };
  std::vector<AclRule> rules(128);
  // a few shared prefixes and ports make rules overlap, as real rule sets do
  uint32_t nets[4] = {bits(32), bits(32), bits(32), bits(32)};
  for (AclRule& rule : rules) {
    rule.src_len = uint8_t(bits(2) == 0 ? 0 : 8 + bits(5) % 25);
    rule.src_ip = (bits(1) ? nets[bits(2)] : bits(32)) ^ (bits(2) == 0 ? bits(8) : 0);
    rule.dst_len = uint8_t(bits(2) == 0 ? 0 : 8 + bits(5) % 25);
    rule.dst_ip = bits(1) ? nets[bits(2)] : bits(32);
    for (int side = 0; side < 2; side++) {
      uint16_t lo = 0, hi = 0xFFFF;
      switch (bits(2)) {
        case 0: break;
        case 1: lo = hi = uint16_t(bits(1) ? 80 + bits(3) : bits(16)); break;
        case 2: lo = uint16_t(bits(16)); hi = uint16_t(lo + bits(10)); if (hi < lo) hi = 0xFFFF; break;
        default: lo = 1024; hi = uint16_t(1024 + bits(15)); break;
      }
      (side ? rule.dport_lo : rule.sport_lo) = lo;
      (side ? rule.dport_hi : rule.sport_hi) = hi;
    }
    rule.proto_any = bits(2) == 0;
    rule.proto = uint8_t(bits(1) ? (bits(1) ? 6 : 17) : bits(8));
    rule.vlan_len = uint8_t(bits(2) == 0 ? 0 : bits(4) % 13);
    rule.vlan = uint16_t(bits(12));
    rule.action = uint8_t(1 + bits(2) % 3);
  }
  return rules;
}

// A key inside one rule, or a random one near the edges of the rules.
AclKey Bench::key_for(const std::vector<AclRule>& rules) {
  auto bits = [this](int n) { return uint32_t(random_() & ((1ull << n) - 1)); };
  const AclRule& rule = rules[bits(7)];
  AclKey key;
  auto inside = [&](uint32_t prefix, int length) {
    uint32_t mask = length == 0 ? 0 : ~0u << (32 - length);
    return (prefix & mask) | (bits(32) & ~mask);
  };
  auto near = [&](uint32_t value) { return value + uint32_t(int(bits(2)) - 1); };
  if (bits(3) != 0) {
    key.src_ip = inside(rule.src_ip, rule.src_len);
    key.dst_ip = inside(rule.dst_ip, rule.dst_len);
    key.src_port = uint16_t(rule.sport_lo + (rule.sport_hi > rule.sport_lo ? bits(16) % (rule.sport_hi - rule.sport_lo + 1) : 0));
    key.dst_port = uint16_t(rule.dport_lo + (rule.dport_hi > rule.dport_lo ? bits(16) % (rule.dport_hi - rule.dport_lo + 1) : 0));
    key.proto = rule.proto_any ? uint8_t(bits(8)) : rule.proto;
    uint16_t mask = rule.vlan_len == 0 ? 0 : uint16_t(0xFFF << (12 - rule.vlan_len)) & 0xFFF;
    key.vlan = uint16_t((rule.vlan & mask) | (bits(12) & ~mask & 0xFFF));
    if (bits(2) == 0) key.dst_port = uint16_t(near(bits(1) ? rule.dport_lo : rule.dport_hi));
    if (bits(2) == 0) key.src_ip = near(inside(rule.src_ip, rule.src_len));
  } else {
    key.src_ip = bits(32);
    key.dst_ip = bits(1) ? rule.dst_ip : bits(32);
    key.src_port = uint16_t(bits(16));
    key.dst_port = uint16_t(near(rule.dport_hi + 1));
    key.proto = uint8_t(bits(8));
    key.vlan = uint16_t(bits(12));
  }
  return key;
}

Record Bench::random_record() {
  Record record;
  for (auto& word : record.meta) word = uint32_t(random_());
  for (auto& word : record.tcp) word = uint32_t(random_());
  record.tcp[3] &= 0xFFFF;
  record.desc = random_() & 0xFFFFFFFFFFFFull;
  AclKey key = key_for(rules_[active_].empty() ? rules_[active_ ^ 1] : rules_[active_]);
  put(record.meta.data(), SRC_IP, key.src_ip);
  put(record.meta.data(), DST_IP, key.dst_ip);
  put(record.meta.data(), SRC_PORT, key.src_port);
  put(record.meta.data(), DST_PORT, key.dst_port);
  put(record.meta.data(), PROTO, key.proto);
  put(record.meta.data(), VLAN_ID, key.vlan);
  put(record.meta.data(), ACL_HOST, 0);
  put(record.meta.data(), SPARE, 0);
  unsigned pick = unsigned(random_() % 20);
  if (all_acting_) pick = 0;
  put(record.meta.data(), NEXT_STAGE, pick < 16 ? STAGE_ACL : random_() % 8);
  put(record.meta.data(), DROP_REASON, pick == 19 ? 1 + random_() % 15 : 0);
  return record;
}

Expected Bench::expect(const Record& record) {
  Expected want;
  want.out = record;
  uint32_t* meta = want.out.meta.data();
  if (get(meta, NEXT_STAGE) != STAGE_ACL || get(meta, DROP_REASON) != 0) return want;
  want.acts = true;
  acting_++;

  AclKey key;
  key.src_ip = uint32_t(get(meta, SRC_IP));
  key.dst_ip = uint32_t(get(meta, DST_IP));
  key.src_port = uint16_t(get(meta, SRC_PORT));
  key.dst_port = uint16_t(get(meta, DST_PORT));
  key.proto = uint8_t(get(meta, PROTO));
  key.vlan = uint16_t(get(meta, VLAN_ID));
  AclMatch match = model_.classify_bank(key, record.bank);

  // the compiled tables against the rule list, as a check of the model itself
  AclMatch linear = acl_linear(rules_[record.bank], key, fields_);
  if (linear.matched != match.matched || (match.matched && (linear.rule != match.rule || linear.action != match.action)))
    linear_disagree_++;

  unsigned action = match.matched ? match.action : default_action_;
  put(meta, ACL_RESULT, match.matched ? (unsigned(match.action) << 7 | match.rule) : 0);
  want.matched = match.matched;
  if (action == 1) {
    unsigned next = successor_[get(meta, PATH_ID)];
    if (next <= STAGE_ACL) {
      put(meta, NEXT_STAGE, STAGE_DROP);
      put(meta, DROP_REASON, DROP_CONFIG);
    } else if (next == STAGE_DROP) {
      put(meta, NEXT_STAGE, STAGE_DROP);
      put(meta, DROP_REASON, DROP_POLICY);
    } else {
      put(meta, NEXT_STAGE, next);
    }
  } else if (action == 3) {
    put(meta, NEXT_STAGE, STAGE_HOST);
    put(meta, ACL_HOST, 1);
  } else {
    put(meta, NEXT_STAGE, STAGE_DROP);
    put(meta, DROP_REASON, DROP_ACL);
  }
  // A record sent to the host, by the action or by its successor, names its ingress port.
  if (get(meta, NEXT_STAGE) == STAGE_HOST) put(meta, OUT_PORT, 8 | get(meta, IN_PORT));
  return want;
}

// RUN

// Successors and the default are written while no record is offered, because the testbench
// changes its own copy a cycle before the write reaches the slot.
void Bench::configure() {
  for (unsigned path = 0; path < 16; path++) {
    successor_[path] = path < 12 ? 2 + random_() % 5 : random_() % 8;
    reg_write(0x10000 + 4 * (STAGE_ACL * 16 + path), successor_[path], false);
  }
  reg_write(0x10000 + 4 * (2 * 16 + 3), 1, false);   // another slot's entry, which the slot ignores
  default_action_ = unsigned(random_() % 4);
  reg_write(ACL_DEFAULT, default_action_);
  model_.reg_write(ACL_DEFAULT, default_action_);
  if (reg_read(ACL_DEFAULT) != default_action_) fail("ACL_DEFAULT reads back wrong");
  if (default_action_ == 0) default_action_ = 2;
}

void Bench::drain() {
  driving_ = false;
  for (int i = 0; i < 400 && (have_input_ || !expected_.empty()); i++) tick();
  have_input_ = false;
  if (!expected_.empty()) fail("%zu records never left the slot", expected_.size());
}

int Bench::run() {
  bool full = profile_ == "full";
  int rule_sets = full ? 40 : 12;
  uint64_t records_per_set = full ? 6000 : 1500;
  reset();

  configure();

  // RULE SETS, EACH INTO THE INACTIVE BANK UNDER TRAFFIC, THEN A FLIP
  driving_ = true;
  for (int set = 0; set < rule_sets; set++) {
    input_rate_ = set % 2 ? 1.0 : 0.7;
    output_rate_ = set % 3 == 2 ? 0.6 : 1.0;
    int bank = active_ ^ 1;
    rules_[bank] = random_rules();
    if (set == 0) rules_[bank].resize(100);   // unused rule slots never match
    // The action and vector tables are written first, because records that took this bank
    // before the last flip read them last.
    std::vector<RegWrite> writes = acl_compile(rules_[bank], bank, fields_);
    auto order = [](const RegWrite& write) {
      return write.offset >= ACL_ACTION ? int64_t(write.offset) - 0x100000 : -int64_t(write.offset);
    };
    std::stable_sort(writes.begin(), writes.end(),
                     [&](const RegWrite& a, const RegWrite& b) { return order(a) < order(b); });
    for (const RegWrite& write : writes) {
      reg_write(write.offset, write.data);
      model_.reg_write(write.offset, write.data);
    }

    // The flip takes effect at the edge that the acknowledge follows, so a record accepted
    // at that edge still takes the old bank.
    top_->reg_req = 1;
    top_->reg_we = 1;
    top_->reg_addr = word_address(ACL_BANK);
    top_->reg_wdata = uint32_t(bank);
    tick();
    top_->reg_req = 0;
    for (int wait = 0; !top_->reg_ack; wait++) {
      if (wait > 256) {
        fail("ACL_BANK write not acknowledged");
        break;
      }
      tick();
    }
    active_ = bank;
    model_.reg_write(ACL_BANK, uint32_t(bank));
    flips_++;
    // The next set goes into the bank just left at once, while its records still search it.
    if (set == rule_sets - 1) {
      if (reg_read(ACL_BANK) != uint32_t(bank)) fail("ACL_BANK reads back wrong");
      uint64_t until = accepted_ + records_per_set;
      while (accepted_ < until) tick();
    }
  }

  // OUTPUT STALLED
  // From an empty slot, a stalled output holds one record in the output register and the
  // rest in the FIFO.
  drain();
  driving_ = true;
  input_rate_ = 1.0;
  output_rate_ = 0.0;
  uint64_t before = accepted_;
  for (int i = 0; i < 400; i++) tick();
  if (accepted_ - before != FIFO_DEPTH + 1)
    fail("a stalled output let %" PRIu64 " records in, expected %d", accepted_ - before, FIFO_DEPTH + 1);

  // RESET IN MID-TRAFFIC
  // Records are then in the searches, the FIFO and the output register, and none may leave
  // after the reset. The reset returns bank 0, the default permit and successor 0. Each round
  // stops at another point of the traffic. A record stays offered throughout the reset, and
  // the slot must not take it before the reset ends.
  for (int round = 0; round < 4; round++) {
    driving_ = true;
    input_rate_ = 1.0;
    output_rate_ = 0.6;
    for (uint64_t i = 0, until = 20 + random_() % 60; i < until; i++) tick();
    top_->rst = 1;
    driving_ = false;
    if (!have_input_) {
      input_ = random_record();
      have_input_ = true;
    }
    for (int i = 0; i < 8; i++) tick();
    expected_.clear();
    match_pulses_ = matches_;
    top_->rst = 0;
    active_ = 0;
    model_.reg_write(ACL_BANK, 0);
    default_action_ = ACL_PERMIT_CODE;
    model_.reg_write(ACL_DEFAULT, ACL_PERMIT_CODE);
    for (unsigned& next : successor_) next = 0;

    // A record is offered in the first cycle after the reset ends.
    driving_ = true;
    output_rate_ = 1.0;
    before = accepted_;
    tick();
    if (accepted_ != before + 1) fail("the record offered in the first cycle after reset was not accepted");
    while (accepted_ < before + 100) tick();
    drain();
    if (reg_read(ACL_BANK) != 0) fail("ACL_BANK is not 0 after reset");
    if (reg_read(ACL_DEFAULT) != ACL_PERMIT_CODE) fail("ACL_DEFAULT is not permit after reset");
  }
  configure();

  // THROUGHPUT WITH NO STALL, EVERY RECORD CLASSIFIED
  drain();
  driving_ = true;
  all_acting_ = true;
  input_rate_ = output_rate_ = 1.0;
  while (accepted_ == 0 || last_accept_ != cycle_) tick();
  max_gap_ = 0;
  uint64_t until = accepted_ + 400, start = cycle_;
  while (accepted_ < until) tick();
  uint64_t gap = max_gap_;
  double mean = double(cycle_ - start) / 400.0;

  // LATENCY OF AN IDLE SLOT
  // One record that the slot passes on, then one that it classifies, each into an empty slot.
  drain();
  fastest_[0] = fastest_[1] = UINT64_MAX;
  for (unsigned stage : {STAGE_EGRESS, STAGE_ACL}) {
    input_ = random_record();
    put(input_.meta.data(), NEXT_STAGE, stage);
    put(input_.meta.data(), DROP_REASON, 0);
    have_input_ = true;
    drain();
  }

  // DRAIN
  drain();
  if (match_pulses_ != matches_) fail("acl_match pulsed %" PRIu64 " times for %" PRIu64 " rule matches", match_pulses_, matches_);
  // A slot must take one record every 8 cycles on average. Single intervals may be longer
  // while a search finishes, so they are bounded by two record times.
  if (mean > 8.0 || gap > 16)
    fail("the slot took %.2f cycles a record on average, and up to %" PRIu64 ", with no stall", mean, gap);
  if (linear_disagree_) fail("the compiled tables and the linear match disagree on %" PRIu64 " keys", linear_disagree_);
  if (fastest_[0] != PASS_LATENCY || fastest_[1] != CLASSIFY_LATENCY)
    fail("the fastest records took %" PRIu64 " cycles passed and %" PRIu64 " classified, expected %d and %d",
         fastest_[0], fastest_[1], PASS_LATENCY, CLASSIFY_LATENCY);

  // IDLE WRITE
  // With no record left in the slot, no search can still read either bank, so rewriting the
  // inactive bank must never be held.
  int inactive = int(reg_read(ACL_BANK) & 1u) ^ 1;
  uint64_t held_before = hold_cycles_;
  for (const RegWrite& write : acl_compile(rules_[inactive], inactive, fields_)) reg_write(write.offset, write.data);
  if (hold_cycles_ != held_before)
    fail("inactive-bank writes were held %" PRIu64 " cycles with the slot empty", hold_cycles_ - held_before);

  std::printf("acl_tb summary: %" PRIu64 " records, %" PRIu64 " classified, %" PRIu64 " rule matches, %" PRIu64
              " bank flips, %" PRIu64 " cycles of held table writes, longest acknowledge %" PRIu64
              " cycles, %.2f cycles a record with no stall (longest interval %" PRIu64 "), latency %" PRIu64
              " cycles passed and %" PRIu64 " classified\n",
              received_, acting_, matches_, flips_, hold_cycles_, longest_ack_, mean, gap, fastest_[0], fastest_[1]);
  std::printf("acl_tb: %s (%d failures)\n", failures_ ? "FAIL" : "PASS", failures_);
  return failures_ ? 1 : 0;
}

std::string plusarg(int argc, char** argv, const std::string& name, const std::string& fallback) {
  std::string prefix = "+" + name + "=";
  for (int i = 1; i < argc; i++)
    if (std::string(argv[i]).rfind(prefix, 0) == 0) return std::string(argv[i]).substr(prefix.size());
  return fallback;
}

}  // namespace

int main(int argc, char** argv) {
  int fields = std::atoi(plusarg(argc, argv, "fields", "5").c_str());
  uint64_t seed = std::strtoull(plusarg(argc, argv, "seed", "1").c_str(), nullptr, 0);
  Bench bench(fields, seed, plusarg(argc, argv, "profile", "ci"));
  return bench.run();
}
