// Checker and stimulus of tb_conn: plays the dispatcher and the firewall-balancer against
// nf_conn_unit and scores every answer, close and table image with nfm::ConnTable.
#include <svdpi.h>

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "conn_table.h"
#include "verilated.h"

using namespace nfm;

extern "C" {
void tb_peek(int address, svBitVecVal* word);
void tb_poke(int address, const svBitVecVal* word);
void tb_flip(int address, int bit_index);
svBit tb_written(int address);
}

namespace {

// BIT VECTORS
void put(svBitVecVal* vector, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) vector[bit / 32] |= mask;
    else vector[bit / 32] &= ~mask;
  }
}

uint64_t get(const svBitVecVal* vector, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    value |= uint64_t((vector[bit / 32] >> (bit % 32)) & 1) << i;
  }
  return value;
}

// SECDED CODE
// Columns as the engine's specification gives them: weight-3 columns in increasing order for
// data bits 0 to 55, then the eight smallest weight-5 columns.
struct Code {
  uint8_t column[64];
  Code() {
    int bit = 0;
    for (int value = 0; value < 256 && bit < 56; value++)
      if (__builtin_popcount(value) == 3) column[bit++] = uint8_t(value);
    for (int value = 0; value < 256 && bit < 64; value++)
      if (__builtin_popcount(value) == 5) column[bit++] = uint8_t(value);
  }
  uint8_t check(uint64_t data) const {
    uint8_t check = 0;
    for (int bit = 0; bit < 64; bit++)
      if ((data >> bit) & 1) check ^= column[bit];
    return check;
  }
};
const Code code;

enum class Decode { Clean, Single, Double };

Decode decode(uint64_t& data, uint8_t stored) {
  uint8_t syndrome = code.check(data) ^ stored;
  if (syndrome == 0) return Decode::Clean;
  for (int bit = 0; bit < 64; bit++) {
    if (code.column[bit] == syndrome) {
      data ^= 1ull << bit;
      return Decode::Single;
    }
  }
  if (__builtin_popcount(syndrome) == 1) return Decode::Single;
  return Decode::Double;
}

struct Raw {
  uint64_t data;
  uint8_t check;
};

Raw peek(uint32_t address) {
  svBitVecVal word[3] = {0, 0, 0};
  tb_peek(int(address), word);
  return {get(word, 0, 64), uint8_t(get(word, 64, 8))};
}

void poke(uint32_t address, uint64_t data) {
  svBitVecVal word[3] = {0, 0, 0};
  put(word, 0, 64, data);
  put(word, 64, 8, code.check(data));
  tb_poke(int(address), word);
}

// RUN SETTINGS
struct Profile {
  std::string name;
  double preload = 0.45;          // fraction of the 209,714 entries filled before traffic
  int clean_records = 6000;
  int ecc_records = 2000;
  int sweep_records = 2000;
  bool sweep_full_pass = false;
  int reset_records_before = 600;
  int reset_records_after = 3000;
  int deletes = 8;
  int singles = 40;
  int doubles = 8;
  uint16_t first_tick = 0xFF00;    // crosses the 16-bit wrap during the run
  bool traffic_only = false;
};

Profile make_profile(const std::string& name) {
  Profile profile;
  profile.name = name;
  if (name == "full") {
    profile.preload = 0.48;
    profile.clean_records = 40000;
    profile.ecc_records = 10000;
    profile.sweep_records = 10000;
    profile.sweep_full_pass = true;
    profile.reset_records_before = 4000;
    profile.reset_records_after = 30000;
    profile.deletes = 64;
    profile.singles = 400;
    profile.doubles = 64;
  } else if (name == "io") {
    profile.preload = 0.05;
    profile.clean_records = 300;
    profile.deletes = 0;
    profile.traffic_only = true;
  } else if (name != "ci") {
    std::fprintf(stderr, "conn_tb: unknown profile %s\n", name.c_str());
    std::exit(2);
  }
  return profile;
}

std::string plusarg(const char* name, const char* fallback) {
  std::string prefix = std::string(name) + "=";
  const char* match = Verilated::commandArgsPlusMatch(prefix.c_str());
  if (!match || !*match) return fallback;
  return std::string(match + 1 + prefix.size());
}

// LOOKUPS, RECORDS AND CLOSES
unsigned engine_mode(Match match) {
  switch (match) {
    case Match::Service: return 1;
    case Match::Reverse: return 2;
    default: return 0;
  }
}

struct Record {
  uint32_t number = 0;             // lookup number in its epoch
  unsigned tag = 0;
  int epoch = 0;
  LookupKey key;
  uint16_t arrival = 0;
  bool want_insert = true;
  uint64_t server = 0;             // addr_b and port_b for a client-half insert
};

struct Close {
  unsigned op = 0;                 // 0 cancel, 1 write-back, 2 insert
  unsigned tag = 0;
  bool from_record = false;
  unsigned source_tag = 0;
  unsigned mask = 0;
  Entry entry;
};

struct Written {
  uint32_t number;
  unsigned tag;
  bool wrote;
  Entry entry;
};

struct RegOp {
  bool write;
  uint32_t address;
  uint32_t data;
  std::function<void(uint32_t)> done;
};

constexpr uint32_t REG_CTRL = 0, REG_STATUS = 1, REG_KEY0 = 4, REG_CMD = 8;
constexpr double SRAM_PERIOD_PS = 7500.0;
constexpr uint32_t ENTRIES = 2 * CT_BUCKETS;

class Bench {
public:
  Bench();
  int cycle(const struct Inputs& in, struct Outputs& out);

private:
  // CHECKS
  void fail(const char* format, ...);
  void note(const char* format, ...);

  // STIMULUS
  uint64_t random_bits(int bits) { return bits >= 64 ? random_() : random_() & ((1ull << bits) - 1); }
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }
  Entry random_canonical(uint16_t expiry);
  Entry random_client_half(unsigned kind, uint16_t expiry);
  Record next_lookup();
  void preload();

  // FIREWALL-BALANCER
  void on_response(const struct Inputs& in);
  const Written* recent_match(const LookupKey& key) const;
  Close decide(const Record& record, bool hit, const Entry& found, const Written* source);
  void apply(const Record& record, const Close& close);

  // CHECKS AT REST
  void rebase();
  void check_stats(const char* where);
  void check_image(const char* where, bool sweep_loose);
  void check_invalid(const char* where);
  uint32_t locate(const Entry& entry, uint64_t word1) const;
  uint32_t random_live_entry();
  void make_hot(uint32_t base);
  void inject_doubles(int count);
  void inject_single();
  void host_deletes(int count);
  void summary();

  // SCRIPT
  void build_script();
  void mark(bool clean);
  void traffic(int records, bool clean, double tick_rate);
  void quiesce(const char* where, bool exact_beats);
  void wait_cycles(uint64_t cycles);
  void read_status(std::function<void(uint32_t)> done) { reg_ops_.push_back({false, REG_STATUS, 0, std::move(done)}); }

  Profile profile_;
  std::mt19937_64 random_;
  ConnTable model_;
  std::deque<std::function<bool()>> script_;

  // traffic
  bool generating_ = false;
  int to_generate_ = 0;
  double tick_rate_ = 0.02;
  uint16_t tick_ = 0;
  bool have_pending_ = false;
  Record pending_;
  std::vector<Entry> pool_;        // entries inserted or preloaded, for hits
  std::deque<LookupKey> last_keys_;
  std::deque<Entry> hot_;          // entries with planted errors, looked up soon
  bool clean_window_ = false;
  bool singles_during_traffic_ = false;
  bool stall_ = true;

  // records in flight
  int epoch_ = 0;
  uint32_t accepted_in_epoch_ = 0;
  std::deque<Record> open_;
  std::deque<std::pair<Close, bool>> closes_;   // close and whether it belongs to an old epoch
  std::deque<Written> recent_;
  int close_delay_ = 0;

  // outputs held between cycles
  bool lookup_valid_ = false, resp_ready_ = false, close_valid_ = false;
  bool reg_req_ = false, reg_busy_ = false, sram_reset_ = false;
  std::deque<RegOp> reg_ops_;

  // restart tracking
  bool table_reset_seen_ = true;
  bool sram_rst_seen_ = true;
  int64_t release_ps_ = 0;
  uint64_t release_reads_ = 0, release_writes_ = 0;
  int restarts_checked_ = 0;
  bool restart_pending_check_ = false;
  bool offer_first_ = true;

  // counts
  uint64_t cycle_ = 0;
  int64_t time_ps_ = 0;
  uint64_t reads_ = 0, writes_ = 0;
  uint64_t mark_beats_ = 0, expected_beats_ = 0;
  uint64_t stat_[8] = {};          // lookups hits inserts insert_fails walks ecc_corrected ecc_double lost
  uint64_t stat_base_[8] = {};
  CtStats model_base_;
  uint64_t raw_hits_ = 0, held_hits_ = 0, lost_ = 0;
  uint64_t compared_ = 0, skipped_ = 0, responses_ = 0, write_backs_ = 0, inserts_ = 0, cancels_ = 0;
  uint64_t from_record_ = 0, deletes_found_ = 0, singles_injected_ = 0;
  int idle_ = 0;
  int failures_ = 0;
  bool finished_ = false;
  std::set<uint32_t> doubles_;
  std::set<uint32_t> singles_;
  uint16_t last_arrival_ = 0;
  uint64_t epoch_lookups_ = 0, epoch_hits_ = 0;
  uint64_t window_accepted_lookups_ = 0;
  bool bound_active_ = false;
  uint64_t bound_base_ = 0, bound_lookups_ = 0, bound_closes_ = 0;
  bool double_count_reported_ = false;
  RegOp reg_current_{false, 0, 0, nullptr};
  uint64_t reg_deadline_ = 0, wait_until_ = 0;
  bool expect_found_ = false, delete_done_ = false;
  uint64_t deletes_ = 0;
  uint64_t settle_at_ = 0;
  uint64_t sweep_reads_from_ = 0;
  bool planted_since_restart_ = false;
  bool debug_ = Verilated::commandArgsPlusMatch("debug")[0] != 0;
};

struct Inputs {
  bool core_rst, sram_rst, lookup_ready, resp_valid, close_ready, table_reset, table_ready, reg_ack;
  unsigned lookup_tag;
  const svBitVecVal* resp;
  uint32_t reg_rdata;
  unsigned stat_inc;
  uint64_t reads, writes;
  int64_t time_ps;
};

struct Outputs {
  svBit* lookup_valid;
  svBitVecVal* lookup;
  svBit* resp_ready;
  svBit* close_valid;
  svBitVecVal* close;
  svBit *reg_req, *reg_we;
  svBitVecVal *reg_addr, *reg_wdata;
  svBit* sram_reset;
};

Bench::Bench() {
  profile_ = make_profile(plusarg("profile", "ci"));
  uint64_t seed = std::strtoull(plusarg("seed", "1").c_str(), nullptr, 0);
  random_.seed(seed);
  tick_ = profile_.first_tick;
  std::printf("conn_tb: profile %s, seed %" PRIu64 "\n", profile_.name.c_str(), seed);
  build_script();
}

void Bench::fail(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("FAIL [cycle %" PRIu64 "] ", cycle_);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  if (++failures_ >= 10) {
    std::printf("conn_tb: too many failures\n");
    finished_ = true;
  }
}

void Bench::note(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("[%.3f us] ", double(time_ps_) / 1e6);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
}

// STIMULUS

Entry Bench::random_canonical(uint16_t expiry) {
  uint64_t a = random_bits(48), b = random_bits(48);
  if (a > b) std::swap(a, b);
  Entry entry;
  entry.word[0] = (a >> 16) << 32 | (b >> 16);
  uint8_t proto = chance(0.7) ? 6 : 17;
  entry.word[1] = make_word1(uint16_t(a), uint16_t(b), proto, KIND_CANONICAL, unsigned(random_bits(1)), true,
                             uint8_t(1 + random_bits(3)), expiry);
  for (int i = 2; i < 5; i++) entry.word[i] = random_bits(64);
  return entry;
}

// A client half: client endpoint in addr_a and port_a, server endpoint in addr_b and port_b.
Entry Bench::random_client_half(unsigned kind, uint16_t expiry) {
  Entry entry;
  unsigned udp = unsigned(random_bits(1));
  unsigned service = kind == KIND_SERVICE ? unsigned(random_bits(4)) : 0;
  entry.word[0] = random_bits(32) << 32 | random_bits(32);
  entry.word[1] = make_word1(uint16_t(random_bits(16)), uint16_t(random_bits(16)), uint8_t(service << 4 | udp), kind,
                             unsigned(random_bits(1)), true, uint8_t(1 + random_bits(3)), expiry);
  for (int i = 2; i < 5; i++) entry.word[i] = random_bits(64);
  return entry;
}

LookupKey key_for(const Entry& entry, Match match) {
  LookupKey key;
  key.match = match;
  key.word0 = entry.word[0];
  key.word1 = entry.word[1] & KEY_IDENTITY;
  if (match == Match::Service) {
    key.word0 &= 0xFFFFFFFF00000000ull;
    key.word1 &= ~(0xFFFFull << 32);
  }
  if (match == Match::Reverse) key.word1 = (key.word1 & ~(3ull << 22)) | 1ull << 22;
  return key;
}

Record Bench::next_lookup() {
  Record record;
  record.arrival = tick_;
  if (chance(tick_rate_)) tick_++;
  uint16_t expiry = uint16_t(tick_ + 1 + random_bits(5));
  double pick = std::uniform_real_distribution<double>(0, 1)(random_);

  if (!hot_.empty() && chance(0.5)) {
    // an entry with a planted error
    const Entry entry = hot_.front();
    hot_.pop_front();
    unsigned kind = key_kind(entry.word[1]);
    record.key = key_for(entry, kind == KIND_CANONICAL ? Match::Canonical : kind == KIND_DIRECT ? Match::Direct : Match::Service);
    record.server = random_bits(48);
  } else if (pick < 0.15 && !last_keys_.empty()) {
    // same key again inside the credit window
    record.key = last_keys_[size_t(random_bits(3)) % last_keys_.size()];
    record.want_insert = record.key.match != Match::Reverse;
    if (record.key.match == Match::Service) record.server = random_bits(48);
  } else if (pick < 0.45 && !pool_.empty()) {
    const Entry& entry = pool_[size_t(random_()) % pool_.size()];
    unsigned kind = key_kind(entry.word[1]);
    Match match = kind == KIND_CANONICAL ? Match::Canonical : kind == KIND_DIRECT ? Match::Direct : Match::Service;
    if (kind != KIND_CANONICAL && chance(0.4)) match = Match::Reverse;
    record.key = key_for(entry, match);
    record.want_insert = match != Match::Reverse;
    record.server = random_bits(48);
  } else if (pick < 0.52) {
    Entry entry = random_client_half(chance(0.7) ? KIND_SERVICE : KIND_DIRECT, expiry);
    Match match = key_kind(entry.word[1]) == KIND_SERVICE ? Match::Service : Match::Direct;
    record.key = key_for(entry, match);
    record.server = (entry.word[0] & 0xFFFFFFFFull) << 16 | key_port_b(entry.word[1]);
  } else {
    record.key = key_for(random_canonical(expiry), Match::Canonical);
  }
  if (record.want_insert) record.want_insert = chance(0.8);

  last_keys_.push_back(record.key);
  if (last_keys_.size() > 8) last_keys_.pop_front();
  return record;
}

// Fills the table through the SRAM model's storage, as if earlier traffic had inserted it.
// Each entry goes to a free candidate of its own, so both images stay a valid cuckoo table.
void Bench::preload() {
  uint32_t target = uint32_t(profile_.preload * ENTRIES);
  uint32_t placed = 0, attempts = 0;
  while (placed < target && attempts < 4 * target) {
    attempts++;
    uint16_t expiry = chance(0.1) ? uint16_t(tick_ - 1 - random_bits(6)) : uint16_t(tick_ + 20 + random_bits(12));
    double pick = std::uniform_real_distribution<double>(0, 1)(random_);
    Entry entry = pick < 0.9 ? random_canonical(expiry) : random_client_half(pick < 0.96 ? KIND_SERVICE : KIND_DIRECT, expiry);
    uint32_t bucket[2];
    ConnTable::candidates(entry, bucket);
    for (unsigned way = 0; way < 2; way++) {
      if (key_valid(model_.word(ct_word_address(way, bucket[way], 1)))) continue;
      model_.write_entry(way, bucket[way], entry);
      for (unsigned i = 0; i < CT_ENTRY_WORDS; i++) poke(ct_word_address(way, bucket[way], i), entry.word[i]);
      placed++;
      if (pool_.size() < 20000) pool_.push_back(entry);
      break;
    }
  }
  note("preload: %u entries, load %.1f%%", placed, 100.0 * placed / ENTRIES);
}

// FIREWALL-BALANCER

// Newest write among the last 15 records whose entry the key matches, live or not.
const Written* Bench::recent_match(const LookupKey& key) const {
  for (auto it = recent_.rbegin(); it != recent_.rend(); ++it)
    if (it->wrote && ct_key_matches(key, it->entry.word[0], it->entry.word[1])) return &*it;
  return nullptr;
}

Close Bench::decide(const Record& record, bool hit, const Entry& found, const Written* source) {
  Close close;
  close.tag = record.tag;
  if (hit && !chance(0.12)) {
    close.op = 1;
    close.entry = found;
    close.from_record = source != nullptr;
    close.source_tag = source ? source->tag : 0;
    bool keep = !chance(0.05);
    close.entry.word[1] = with_state(found.word[1], uint8_t(random_bits(4)), uint16_t(tick_ + 1 + random_bits(5)));
    if (!keep) close.entry.word[1] &= ~(1ull << 20);
    close.mask = 0x02;
    std::vector<unsigned> words = {2, 3, 4};
    std::shuffle(words.begin(), words.end(), random_);
    unsigned count = unsigned(random_bits(2)) % 3;
    for (unsigned i = 0; i < count; i++) {
      close.mask |= 1u << words[i];
      close.entry.word[words[i]] = random_bits(64);
    }
  } else if (!hit && record.want_insert) {
    close.op = 2;
    uint16_t expiry = uint16_t(tick_ + 1 + random_bits(5));
    close.entry.word[0] = record.key.word0;
    close.entry.word[1] = record.key.word1 | 1ull << 20 | uint64_t(1 + random_bits(3)) << 16 | expiry;
    if (record.key.match == Match::Service) {
      close.entry.word[0] |= record.server >> 16;
      close.entry.word[1] |= (record.server & 0xFFFF) << 32;
    }
    for (int i = 2; i < 5; i++) close.entry.word[i] = random_bits(64);
    close.mask = 0x1F;
  } else {
    close.op = 0;
  }
  return close;
}

// Applies a close to the model and keeps the beat count it costs.
void Bench::apply(const Record& record, const Close& close) {
  uint64_t walk_before = model_.stats().walk_beats;
  uint32_t stale_before = model_.stats().stale_closes;
  if (close.op == 1) {
    // A write-back to a held entry updates its slot and costs no beat.
    LookupKey exact;
    exact.word0 = close.entry.word[0];
    exact.word1 = close.entry.word[1] & KEY_IDENTITY;
    bool held = model_.lookup(exact, record.arrival).held;
    unsigned state_words = (close.mask >> 2) & 7;
    model_.write_back(close.entry, state_words, record.arrival);
    write_backs_++;
    if (model_.stats().stale_closes == stale_before && !held) expected_beats_ += 1 + __builtin_popcount(state_words);
  } else if (close.op == 2) {
    model_.insert(close.entry, record.arrival);
    inserts_++;
    uint32_t bucket[2];
    ConnTable::candidates(close.entry, bucket);
    for (unsigned way = 0; way < 2; way++) {
      uint32_t address = ct_word_address(way, bucket[way], 0);
      if (model_.word(address) == close.entry.word[0] && model_.word(address + 1) == close.entry.word[1]) {
        expected_beats_ += 5;
        break;
      }
    }
    if (pool_.size() < 40000) pool_.push_back(close.entry);
    else pool_[size_t(random_()) % pool_.size()] = close.entry;
  } else {
    model_.cancel(record.arrival);
    cancels_++;
  }
  expected_beats_ += model_.stats().walk_beats - walk_before;
  last_arrival_ = record.arrival;
  if (debug_)
    std::printf("  record %u op %u mask %02x expected %" PRIu64 " (walk %" PRIu64 ", slots %d, walks %d)\n",
                record.number, close.op, close.mask, expected_beats_, model_.stats().walk_beats - walk_before,
                model_.slots_used(), model_.walks_queued());

  recent_.push_back({record.number, record.tag, close.op != 0, close.entry});
  while (!recent_.empty() && recent_.front().number + 15 <= record.number) recent_.pop_front();
}

void Bench::on_response(const Inputs& in) {
  responses_++;
  unsigned tag = unsigned(get(in.resp, 327, 4));
  bool lost = get(in.resp, 326, 1);
  bool hit = get(in.resp, 325, 1);
  bool held = get(in.resp, 324, 1);
  Entry words;
  for (int i = 0; i < 5; i++) words.word[i] = get(in.resp, 64 * i, 64);

  if (open_.empty()) {
    fail("response with no open lookup");
    return;
  }
  Record record = open_.front();
  open_.pop_front();
  if (tag != record.tag) fail("response tag %u, expected %u (record %u)", tag, record.tag, record.number);

  if (lost) {
    lost_++;
    if (record.epoch == epoch_ && !in.table_reset) fail("lost response outside a restart (record %u)", record.number);
    Close close;
    close.tag = record.tag;
    closes_.push_back({close, true});
    return;
  }
  if (record.epoch != epoch_) {
    fail("record %u of an older table answered without lost", record.number);
    Close close;
    close.tag = record.tag;
    closes_.push_back({close, true});
    return;
  }

  if (hit) raw_hits_++;
  if (hit && held) held_hits_++;
  expected_beats_ += 4 + ((hit && !held) ? 3 : 0);
  if (debug_)
    std::printf("  record %u response hit %d held %d way %u, expected %" PRIu64 "\n", record.number, hit, held,
                unsigned(get(in.resp, 323, 1)), expected_beats_);

  // EXACTNESS
  const Written* source = recent_match(record.key);
  Answer answer = model_.lookup(record.key, record.arrival);
  if (!source) {
    compared_++;
    bool same = answer.hit == hit;
    for (int i = 0; same && hit && i < 5; i++) same = answer.entry.word[i] == words.word[i];
    if (!hit)
      for (int i = 0; i < 5; i++) same = same && words.word[i] == 0;
    if (!same) {
      fail("record %u (tag %u, mode %u, arrival %u): unit hit=%d held=%d, model hit=%d held=%d", record.number,
           record.tag, engine_mode(record.key.match), record.arrival, hit, held, answer.hit, answer.held);
      std::printf("  key   %016" PRIx64 " %016" PRIx64 "\n", record.key.word0, record.key.word1);
      for (int i = 0; i < 5; i++)
        std::printf("  word %d unit %016" PRIx64 " model %016" PRIx64 "\n", i, words.word[i], answer.entry.word[i]);
      Entry probe;
      probe.word[0] = record.key.word0;
      probe.word[1] = record.key.word1;
      uint32_t bucket[2];
      ConnTable::candidates(probe, bucket);
      for (unsigned way = 0; way < 2; way++) {
        uint32_t base = ct_word_address(way, bucket[way], 0);
        std::printf("  way %u bucket %u (%05x):", way, bucket[way], base);
        for (unsigned i = 0; i < 5; i++) std::printf(" %016" PRIx64, peek(base + i).data);
        std::printf("\n");
      }
    }
  } else {
    skipped_++;
  }

  // DECISION
  bool effective_hit;
  Entry found;
  if (source) {
    effective_hit = key_valid(source->entry.word[1]) && !ct_expired(key_expiry(source->entry.word[1]), record.arrival);
    found = source->entry;
    if (effective_hit) from_record_++;
  } else {
    effective_hit = hit;
    found = words;
  }
  Close close = decide(record, effective_hit, found, effective_hit ? source : nullptr);
  apply(record, close);
  closes_.push_back({close, false});
}


// CHECKS AT REST

void Bench::rebase() {
  for (int i = 0; i < 8; i++) stat_base_[i] = stat_[i];
  model_base_ = model_.stats();
  epoch_lookups_ = 0;
  epoch_hits_ = 0;
}

void Bench::check_stats(const char* where) {
  const CtStats& model = model_.stats();
  struct Row {
    const char* name;
    uint64_t unit, expected;
  } rows[] = {
      {"lookups", stat_[0] - stat_base_[0], epoch_lookups_},
      {"hits", stat_[1] - stat_base_[1], epoch_hits_},
      {"inserts", stat_[2] - stat_base_[2], uint64_t(model.inserts - model_base_.inserts)},
      {"insert fails", stat_[3] - stat_base_[3], uint64_t(model.insert_fails - model_base_.insert_fails)},

      {"lost", stat_[7], lost_},
  };
  for (const Row& row : rows)
    if (row.unit != row.expected)
      fail("%s: %s counted %" PRIu64 ", model %" PRIu64, where, row.name, row.unit, row.expected);

  // The model counts a walk when the previous one ends, the unit may count it at its first
  // unit, so one walk may still be uncounted while walks are queued.
  uint64_t walks = stat_[4] - stat_base_[4], model_walks = model.walks - model_base_.walks;
  if (walks != model_walks && !(walks + 1 == model_walks && model_.walks_queued() > 0))
    fail("%s: walks counted %" PRIu64 ", model %" PRIu64, where, walks, model_walks);

  read_status([this, where](uint32_t status) {
    uint32_t stale = std::min<uint32_t>(255, model_.stats().stale_closes - model_base_.stale_closes);
    if (!(status & 1)) fail("%s: CT_STATUS table ready is 0", where);
    if (((status >> 1) & 1) != (model_.slots_used() == 0))
      fail("%s: CT_STATUS empty %u, model has %d slots in use", where, (status >> 1) & 1, model_.slots_used());
    if (((status >> 4) & 15) != uint32_t(model_.walks_queued()))
      fail("%s: CT_STATUS walks %u, model %d", where, (status >> 4) & 15, model_.walks_queued());
    if (((status >> 8) & 255) != stale) fail("%s: CT_STATUS stale closes %u, model %u", where, (status >> 8) & 255, stale);
  });
}

// Compares the whole table with the model. Words of entries that the model holds invalid
// are power-up garbage and only key word 1 is compared there.
void Bench::check_image(const char* where, bool sweep_loose) {
  uint64_t live = 0, mismatches = 0;
  auto word_ok = [&](uint32_t address, uint64_t expected, uint64_t ignore, bool& skipped) {
    Raw raw = peek(address);
    uint64_t data = raw.data;
    Decode result = decode(data, raw.check);
    skipped = false;
    if (result == Decode::Double) {
      if (doubles_.count(address)) {
        skipped = true;
        return true;
      }
      fail("%s: double error at %05x that no test planted", where, address);
      return false;
    }
    if (result == Decode::Single && !singles_.count(address)) {
      fail("%s: word %05x was written with bad check bits (%016" PRIx64 " %02x)", where, address, raw.data, raw.check);
      return false;
    }
    if (sweep_loose && doubles_.count(address) && data == 0) return true;
    return ((data ^ expected) & ~ignore) == 0;
  };

  for (unsigned way = 0; way < 2; way++) {
    for (uint32_t bucket = 0; bucket < CT_BUCKETS; bucket++) {
      uint32_t base = ct_word_address(way, bucket, 0);
      uint64_t word1 = model_.word(base + 1);
      bool valid = key_valid(word1);
      uint64_t ignore = (sweep_loose && valid && ct_expired(key_expiry(word1), last_arrival_)) ? 1ull << 20 : 0;
      bool skipped = false, same = word_ok(base + 1, word1, ignore, skipped);
      if (valid && !skipped) {
        live++;
        for (unsigned i = 0; i < 5 && same; i++)
          if (i != 1) same = word_ok(base + i, model_.word(base + i), 0, skipped);
      }
      if (!same) {
        mismatches++;
        if (mismatches <= 4) {
          std::printf("  way %u bucket %u:\n", way, bucket);
          for (unsigned i = 0; i < 5; i++)
            std::printf("    word %u unit %016" PRIx64 " model %016" PRIx64 "\n", i, peek(base + i).data,
                        model_.word(base + i));
        }
      }
    }
  }
  if (mismatches) fail("%s: %" PRIu64 " entries differ from the model", where, mismatches);
  note("%s: table image compared, %" PRIu64 " valid entries, %" PRIu64 " differ", where, live, mismatches);

  // the three words past the last bucket of each way are never used
  for (unsigned way = 0; way < 2; way++)
    for (uint32_t address = ct_word_address(way, CT_BUCKETS, 0); address < (way + 1) * CT_WAY_STRIDE; address++)
      if (tb_written(int(address))) fail("%s: unused word %05x was written", where, address);
}

void Bench::check_invalid(const char* where) {
  uint32_t bad = 0;
  for (unsigned way = 0; way < 2; way++) {
    for (uint32_t bucket = 0; bucket < CT_BUCKETS; bucket++) {
      uint32_t address = ct_word_address(way, bucket, 1);
      Raw raw = peek(address);
      uint64_t data = raw.data;
      if (decode(data, raw.check) != Decode::Clean || raw.data != 0) {
        if (++bad <= 4) std::printf("  key word 1 at %05x: %016" PRIx64 " check %02x\n", address, raw.data, raw.check);
      }
    }
  }
  if (bad) fail("%s: %u entries not written invalid", where, bad);
  else note("%s: all %u entries invalid", where, ENTRIES);
  doubles_.clear();
  singles_.clear();
  planted_since_restart_ = false;
}

// Address of word 0 of the model's SRAM copy of an entry, matched by identity and, when
// given, by the whole key word 1.
uint32_t Bench::locate(const Entry& entry, uint64_t word1) const {
  uint32_t bucket[2];
  ConnTable::candidates(entry, bucket);
  for (unsigned way = 0; way < 2; way++) {
    uint32_t base = ct_word_address(way, bucket[way], 0);
    uint64_t stored = model_.word(base + 1);
    if (model_.word(base) != entry.word[0] || (stored & KEY_IDENTITY) != (entry.word[1] & KEY_IDENTITY)) continue;
    if (word1 != 0 ? stored == word1 : key_valid(stored)) return base;
  }
  return UINT32_MAX;
}

// A live entry of the pool, which the traffic looks up, with no planted double error.
uint32_t Bench::random_live_entry() {
  for (int attempt = 0; attempt < 200 && !pool_.empty(); attempt++) {
    const Entry& entry = pool_[size_t(random_()) % pool_.size()];
    uint32_t base = locate(entry, 0);
    if (base == UINT32_MAX || doubles_.count(base) || doubles_.count(base + 1)) continue;
    return base;
  }
  return UINT32_MAX;
}

void Bench::make_hot(uint32_t base) {
  Entry entry;
  for (unsigned i = 0; i < 5; i++) entry.word[i] = model_.word(base + i);
  hot_.push_back(entry);
}

// Double errors go into key words only and only while nothing is open, where every reader
// of the entry sees them at once.
void Bench::inject_doubles(int count) {
  for (int n = 0; n < count; n++) {
    uint32_t base = random_live_entry();
    if (base == UINT32_MAX) return;
    uint32_t address = base + unsigned(random_bits(1));
    if (singles_.count(address)) continue;
    int first = int(random_() % 72), second = int(random_() % 71);
    if (second >= first) second++;
    tb_flip(int(address), first);
    tb_flip(int(address), second);
    make_hot(base);
    doubles_.insert(address);
    model_.ecc_double(address);
    planted_since_restart_ = true;
  }
}

void Bench::inject_single() {
  uint32_t base = random_live_entry();
  if (base == UINT32_MAX) return;
  uint32_t address = base + unsigned(random_() % 5);
  if (doubles_.count(address) || singles_.count(address)) return;
  tb_flip(int(address), int(random_() % 72));
  make_hot(base);
  singles_.insert(address);
  singles_injected_++;
}

// The deletes run next, ahead of the rest of the script.
void Bench::host_deletes(int count) {
  std::vector<std::function<bool()>> steps;
  for (int n = 0; n < count; n++) {
    Entry key;
    if (chance(0.75) && !pool_.empty()) key = pool_[size_t(random_()) % pool_.size()];
    else key = random_canonical(0);
    bool recent = false;
    for (const Written& written : recent_) recent = recent || same_identity(written.entry, key);
    if (recent) continue;
    uint64_t word1 = key.word[1] & KEY_IDENTITY;
    uint32_t values[4] = {uint32_t(key.word[0] >> 32), uint32_t(key.word[0]), uint32_t(word1 >> 32), uint32_t(word1)};
    steps.push_back([this, values]() {
      for (uint32_t i = 0; i < 4; i++) reg_ops_.push_back({true, REG_KEY0 + i, values[i], nullptr});
      reg_ops_.push_back({true, REG_CMD, 1, nullptr});
      return true;
    });
    steps.push_back([this, key]() {
      if (!reg_ops_.empty() || reg_busy_) return false;
      expect_found_ = model_.host_delete(key.word[0], key.word[1]);
      delete_done_ = false;
      wait_until_ = cycle_ + unsigned(std::atoi(plusarg("delete_wait", "0").c_str()));
      return true;
    });
    steps.push_back([this]() { return cycle_ >= wait_until_; });
    steps.push_back([this]() {
      if (reg_busy_ || !reg_ops_.empty()) return false;
      if (delete_done_) return true;
      read_status([this](uint32_t status) {
        if (status & 4) return;
        delete_done_ = true;
        bool found = (status >> 3) & 1;
        if (found != expect_found_) fail("host delete: unit found=%d, model found=%d", found, expect_found_);
        deletes_found_ += found;
        deletes_++;
      });
      return false;
    });
  }
  script_.insert(script_.begin() + 1, steps.begin(), steps.end());
}

// SCRIPT

// The beat budget is checked from a point where no walk holds budget, and only across
// windows with no scrub, sweep or host command.
void Bench::mark(bool clean) {
  mark_beats_ = reads_ + writes_;
  expected_beats_ = 0;
  window_accepted_lookups_ = 0;
  clean_window_ = clean;
  if (!clean) {
    bound_active_ = false;
  } else if (!bound_active_ && model_.walks_queued() == 0) {
    bound_active_ = true;
    bound_base_ = reads_ + writes_;
    bound_lookups_ = 0;
    bound_closes_ = 0;
  }
}

void Bench::traffic(int records, bool clean, double tick_rate) {
  script_.push_back([this, records, clean, tick_rate]() {
    mark(clean);
    tick_rate_ = tick_rate;
    to_generate_ = records;
    generating_ = true;
    return true;
  });
  script_.push_back([this]() {
    if (to_generate_ > 0) return false;
    generating_ = false;
    return true;
  });
}

void Bench::quiesce(const char* where, bool exact_beats) {
  script_.push_back([this]() {
    idle_ = 0;
    return true;
  });
  script_.push_back([this, where, exact_beats]() {
    if (have_pending_ || !open_.empty() || !closes_.empty()) return false;
    if (++idle_ < 400) return false;
    uint64_t beats = reads_ + writes_ - mark_beats_;
    if (exact_beats) {
      if (beats != expected_beats_)
        fail("%s: %" PRIu64 " SRAM beats, the model's commands cost %" PRIu64, where, beats, expected_beats_);
      else
        note("%s: %" PRIu64 " SRAM beats for %" PRIu64 " records, as the model predicts", where, beats,
             window_accepted_lookups_);
    }
    check_stats(where);
    note("%s: counters so far: corrected %" PRIu64 ", double %" PRIu64 ", inserts %" PRIu64 ", fails %" PRIu64
         ", walks %" PRIu64, where, stat_[5], stat_[6], stat_[2], stat_[3], stat_[4]);
    if (!planted_since_restart_ && stat_[6] != stat_base_[6] && !std::exchange(double_count_reported_, true))
      fail("%s: %" PRIu64 " double errors counted where none was planted", where, stat_[6] - stat_base_[6]);
    return true;
  });
  script_.push_back([this]() { return reg_ops_.empty() && !reg_busy_; });
}

void Bench::wait_cycles(uint64_t cycles) {
  script_.push_back([this, cycles]() {
    wait_until_ = cycle_ + cycles;
    return true;
  });
  script_.push_back([this]() { return cycle_ >= wait_until_; });
}

void Bench::build_script() {
  const Profile& p = profile_;

  // power-up invalidation, then the sweep is switched off for exact beat counts
  script_.push_back([this]() { return restarts_checked_ >= 1; });
  script_.push_back([this]() {
    reg_ops_.push_back({true, REG_CTRL, 0, nullptr});
    reg_ops_.push_back({false, REG_CTRL, 0, [this](uint32_t value) {
                          if (value != 0) fail("CT_CTRL reads %u after writing 0", value);
                        }});
    return true;
  });
  script_.push_back([this]() { return reg_ops_.empty() && !reg_busy_; });
  quiesce("power-up", false);
  script_.push_back([this]() {
    preload();
    return true;
  });

  // TRAFFIC ON A LOADED TABLE
  int window = std::atoi(plusarg("window", "500").c_str());
  for (int done = 0; done < p.clean_records; done += window) {
    traffic(std::min(window, p.clean_records - done), true, 0.02);
    quiesce("traffic", true);
  }
  script_.push_back([this]() {
    check_image("traffic", false);
    host_deletes(profile_.deletes);
    return true;
  });
  script_.push_back([this]() {
    check_image("after host deletes", false);
    return true;
  });
  if (p.traffic_only) return;

  // ECC ERRORS
  script_.push_back([this]() {
    inject_doubles(profile_.doubles);
    singles_during_traffic_ = true;
    return true;
  });
  traffic(p.ecc_records, false, 0.02);
  quiesce("ecc", false);
  script_.push_back([this]() {
    singles_during_traffic_ = false;
    check_image("ecc", false);
    if (stat_[5] == 0) fail("ecc: no single error was counted");
    if (stat_[6] == 0 && profile_.doubles > 0) fail("ecc: no double error was counted");
    note("ecc: %" PRIu64 " single and %zu double errors planted, %" PRIu64 " corrections and %" PRIu64
         " double errors counted",
         singles_injected_, doubles_.size(), stat_[5], stat_[6]);
    return true;
  });

  // BACKGROUND SWEEP WITH FAST EXPIRY
  script_.push_back([this]() {
    reg_ops_.push_back({true, REG_CTRL, 1, nullptr});
    return true;
  });
  traffic(p.sweep_records, false, 0.25);
  quiesce("sweep", false);
  script_.push_back([this]() {
    check_image("sweep", true);
    return true;
  });
  if (p.sweep_full_pass) {
    // The sweep's pace is not specified, so the wait counts its reads: two passes of key
    // word 1 reads at rest, within 100 ms.
    script_.push_back([this]() {
      sweep_reads_from_ = reads_;
      wait_until_ = cycle_ + 10000000;
      return true;
    });
    script_.push_back([this]() {
      if (reads_ - sweep_reads_from_ >= 2 * ENTRIES + 1000) return true;
      if (cycle_ < wait_until_) return false;
      fail("the sweep read %" PRIu64 " words in 100 ms at rest", reads_ - sweep_reads_from_);
      return true;
    });
    script_.push_back([this]() {
      model_.sweep();
      check_image("sweep, after a full pass", false);
      return true;
    });
  }
  script_.push_back([this]() {
    reg_ops_.push_back({true, REG_CTRL, 0, nullptr});
    return true;
  });
  wait_cycles(50);

  // SRAM-DOMAIN RESET IN MID-TRAFFIC
  script_.push_back([this]() {
    mark(false);
    tick_rate_ = 0.02;
    to_generate_ = profile_.reset_records_before;
    generating_ = true;
    return true;
  });
  script_.push_back([this]() { return to_generate_ <= profile_.reset_records_before / 2; });
  script_.push_back([this]() {
    note("SRAM-domain reset asserted with %zu lookups open", open_.size());
    sram_reset_ = true;
    wait_until_ = cycle_ + 3 + random_bits(4);
    return true;
  });
  script_.push_back([this]() {
    if (cycle_ < wait_until_) return false;
    sram_reset_ = false;
    return true;
  });
  script_.push_back([this]() { return restarts_checked_ >= 2; });
  script_.push_back([this]() {
    to_generate_ = 0;
    generating_ = false;
    return true;
  });
  quiesce("after the reset", false);
  traffic(p.reset_records_after, true, 0.02);
  quiesce("traffic after the reset", true);
  script_.push_back([this]() {
    check_image("traffic after the reset", false);
    return true;
  });
}

// CYCLE

int Bench::cycle(const Inputs& in, Outputs& out) {
  cycle_++;
  time_ps_ = in.time_ps;
  reads_ = in.reads;
  writes_ = in.writes;

  // Nothing is checked while the core side is in reset, and a restart is expected after it.
  if (in.core_rst) {
    table_reset_seen_ = true;
    sram_rst_seen_ = true;
    lookup_valid_ = have_pending_;
    *out.lookup_valid = 0;
    *out.resp_ready = 0;
    *out.close_valid = 0;
    *out.reg_req = 0;
    *out.sram_reset = sram_reset_;
    return 0;
  }

  // HANDSHAKES OF THE LAST CYCLE
  bool accepted_now = false;
  if (in.lookup_ready && in.table_reset) fail("lookup_ready high while the table restarts");
  if (lookup_valid_ && in.lookup_ready) {
    Record record = pending_;
    record.number = accepted_in_epoch_++;
    record.tag = record.number % 16;
    record.epoch = epoch_;
    if (in.lookup_tag != record.tag) fail("lookup_tag %u, expected %u", in.lookup_tag, record.tag);
    open_.push_back(record);
    have_pending_ = false;
    if (to_generate_ > 0) to_generate_--;
    window_accepted_lookups_++;
    bound_lookups_++;
    epoch_lookups_++;
    idle_ = 0;
    accepted_now = true;
  }
  if (resp_ready_ && in.resp_valid) {
    uint64_t hit_before = raw_hits_;
    on_response(in);
    epoch_hits_ += raw_hits_ - hit_before;
  }
  if (close_valid_ && in.close_ready) {
    closes_.pop_front();
    bound_closes_++;
    close_delay_ = stall_ ? int(random_bits(2)) : 0;
  }
  if (reg_busy_ && in.reg_ack) {
    reg_busy_ = false;
    if (reg_current_.done) reg_current_.done(in.reg_rdata);
  } else if (reg_busy_ && cycle_ > reg_deadline_) {
    fail("register access to %u not acknowledged", reg_current_.address);
    reg_busy_ = false;
  }
  for (int i = 0; i < 8; i++) stat_[i] += (in.stat_inc >> (14 - 2 * i)) & 3;

  // BEAT BUDGET
  if (bound_active_ && !in.table_reset) {
    uint64_t beats = reads_ + writes_ - bound_base_;
    if (beats > 10 * bound_lookups_ + 4 * bound_closes_) {
      fail("%" PRIu64 " SRAM beats for %" PRIu64 " lookups and %" PRIu64 " closes", beats, bound_lookups_,
           bound_closes_);
      bound_active_ = false;
    }
  }

  // RESTARTS
  if (sram_rst_seen_ && !in.sram_rst) {
    release_ps_ = time_ps_;
    release_reads_ = reads_;
    release_writes_ = writes_;
  }
  sram_rst_seen_ = in.sram_rst;
  if (in.table_reset && !table_reset_seen_) {
    note("table_reset asserted, %zu lookups open", open_.size());
    model_.reset();
    recent_.clear();
    last_keys_.clear();
    epoch_++;
    accepted_in_epoch_ = 0;
    clean_window_ = false;
    bound_active_ = false;
  }
  if (!in.table_reset && table_reset_seen_) {
    double hold_ns = double(time_ps_ - release_ps_) / 1000.0;
    double need_ns = ENTRIES * SRAM_PERIOD_PS / 1000.0;
    note("table_reset released %.1f us after the SRAM reset ended, %" PRIu64 " writes and %" PRIu64 " reads since",
         hold_ns / 1000.0, writes_ - release_writes_, reads_ - release_reads_);
    if (hold_ns < need_ns - 10.0) fail("credits returned after %.0f ns, the invalidation needs %.0f ns", hold_ns, need_ns);
    if (writes_ - release_writes_ > ENTRIES)
      fail("%" PRIu64 " writes during the invalidation, expected %u", writes_ - release_writes_, ENTRIES);
    if (reads_ != release_reads_) fail("%" PRIu64 " reads during the invalidation", reads_ - release_reads_);
    if (!in.table_ready) fail("table_reset fell with table_ready low");
    if (!lookup_valid_) fail("no lookup was offered when table_reset fell");
    else if (!accepted_now) fail("the lookup offered in the first cycle after table_reset fell was refused");
    rebase();
    epoch_lookups_ = accepted_now ? 1 : 0;
    // The last invalidation writes are still in the SRAM pipeline, so the image is read later.
    settle_at_ = cycle_ + 20;
  }
  if (settle_at_ && cycle_ == settle_at_) {
    settle_at_ = 0;
    if (writes_ - release_writes_ != ENTRIES)
      fail("%" PRIu64 " writes in the invalidation, expected %u", writes_ - release_writes_, ENTRIES);
    check_invalid(restarts_checked_ == 0 ? "power-up" : "SRAM-domain reset");
    restarts_checked_++;
  }
  table_reset_seen_ = in.table_reset;

  // SCRIPT
  while (!finished_ && !script_.empty() && script_.front()()) script_.pop_front();
  if (script_.empty()) finished_ = true;

  // PROGRESS
  bool waiting = have_pending_ || !open_.empty() || !closes_.empty();
  if (waiting && !in.table_reset && ++idle_ > 20000) {
    fail("no progress for 20,000 cycles: pending lookup %d, %zu open, %zu closes", have_pending_, open_.size(),
         closes_.size());
    finished_ = true;
  }

  // SINGLE ERRORS DURING TRAFFIC
  if (singles_during_traffic_ && chance(double(profile_.singles) / (profile_.ecc_records * 17.0))) inject_single();

  // NEXT OUTPUTS
  if (!have_pending_ && ((generating_ && to_generate_ > 0 && (!stall_ || chance(0.6))) || in.table_reset)) {
    pending_ = next_lookup();
    have_pending_ = true;
  }
  lookup_valid_ = have_pending_;
  resp_ready_ = !stall_ || chance(0.85);
  if (!closes_.empty() && close_delay_ > 0) close_delay_--;
  close_valid_ = !closes_.empty() && close_delay_ == 0;
  reg_req_ = false;
  if (!reg_busy_ && !reg_ops_.empty()) {
    reg_current_ = reg_ops_.front();
    reg_ops_.pop_front();
    reg_busy_ = true;
    reg_req_ = true;
    reg_deadline_ = cycle_ + 300;
  }

  *out.lookup_valid = lookup_valid_;
  for (int i = 0; i < 5; i++) out.lookup[i] = 0;
  put(out.lookup, 0, 16, pending_.arrival);
  put(out.lookup, 16, 2, engine_mode(pending_.key.match));
  put(out.lookup, 18, 64, pending_.key.word1);
  put(out.lookup, 82, 64, pending_.key.word0);
  *out.resp_ready = resp_ready_;
  *out.close_valid = close_valid_;
  for (int i = 0; i < 11; i++) out.close[i] = 0;
  if (!closes_.empty()) {
    const Close& close = closes_.front().first;
    for (int i = 0; i < 5; i++) put(out.close, 64 * i, 64, close.entry.word[i]);
    put(out.close, 320, 5, close.mask);
    put(out.close, 325, 4, close.source_tag);
    put(out.close, 329, 1, close.from_record);
    put(out.close, 330, 4, close.tag);
    put(out.close, 334, 2, close.op);
  }
  *out.reg_req = reg_req_;
  *out.reg_we = reg_current_.write;
  out.reg_addr[0] = reg_current_.address;
  out.reg_wdata[0] = reg_current_.data;
  *out.sram_reset = sram_reset_;

  if (!finished_) return 0;
  summary();
  return failures_ ? 2 : 1;
}

void Bench::summary() {
  const CtStats& model = model_.stats();
  std::printf("conn_tb summary: %" PRIu64 " responses, %" PRIu64 " compared with the model, %" PRIu64
              " skipped under the exactness rule, %" PRIu64 " hits from the pending-insert buffer\n",
              responses_, compared_, skipped_, held_hits_);
  std::printf("  closes: %" PRIu64 " write-backs (%" PRIu64 " from an earlier record), %" PRIu64
              " inserts, %" PRIu64 " cancels\n",
              write_backs_, from_record_, inserts_, cancels_);
  std::printf("  model: %u placed, %u insert failures (%u queue full, %u aborts), %u walks, %" PRIu64
              " moves, %u stale closes\n",
              model.inserts, model.insert_fails, model.queue_full, model.aborts, model.walks, model.moves,
              model.stale_closes);
  std::printf("  unit counters: lookups %" PRIu64 ", hits %" PRIu64 ", inserts %" PRIu64 ", fails %" PRIu64
              ", walks %" PRIu64 ", corrected %" PRIu64 ", double %" PRIu64 ", lost %" PRIu64 "\n",
              stat_[0], stat_[1], stat_[2], stat_[3], stat_[4], stat_[5], stat_[6], stat_[7]);
  std::printf("  host deletes %" PRIu64 " (%" PRIu64 " found), restarts checked %d\n", deletes_, deletes_found_,
              restarts_checked_);
  std::printf("conn_tb: %s (%d failures)\n", failures_ ? "FAIL" : "PASS", failures_);
}

Bench* bench = nullptr;

}  // namespace

extern "C" void conn_cycle(long long time_ps, svBit core_rst, svBit sram_rst, svBit lookup_ready,
                           const svBitVecVal* lookup_tag, svBit resp_valid, const svBitVecVal* resp,
                           svBit close_ready, svBit table_reset, svBit table_ready, svBit reg_ack,
                           const svBitVecVal* reg_rdata, const svBitVecVal* stat_inc, long long reads,
                           long long writes, int contention, svBit* lookup_valid, svBitVecVal* lookup,
                           svBit* resp_ready, svBit* close_valid, svBitVecVal* close, svBit* reg_req,
                           svBit* reg_we, svBitVecVal* reg_addr, svBitVecVal* reg_wdata, svBit* sram_reset,
                           int* status) {
  (void)contention;
  if (!bench) bench = new Bench();
  Inputs in;
  in.core_rst = core_rst;
  in.sram_rst = sram_rst;
  in.lookup_ready = lookup_ready;
  in.lookup_tag = lookup_tag[0] & 15;
  in.resp_valid = resp_valid;
  in.resp = resp;
  in.close_ready = close_ready;
  in.table_reset = table_reset;
  in.table_ready = table_ready;
  in.reg_ack = reg_ack;
  in.reg_rdata = reg_rdata[0];
  in.stat_inc = stat_inc[0] & 0xFFFF;
  in.reads = uint64_t(reads);
  in.writes = uint64_t(writes);
  in.time_ps = time_ps;
  Outputs out{lookup_valid, lookup, resp_ready, close_valid, close, reg_req, reg_we, reg_addr, reg_wdata, sram_reset};
  *status = bench->cycle(in, out);
}
