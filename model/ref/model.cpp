#include <deque>
#include <memory>
#include <sstream>

#include "acl_model.h"
#include "counters.h"
#include "dispatch.h"
#include "egress.h"
#include "l2.h"
#include "nf_model.h"
#include "nf_model_c.h"
#include "parse.h"

namespace nfm {

namespace {

struct Slice {
  explicit Slice(int index, int acl_fields) : fwlb(index), acl(acl_fields) {}

  Dispatcher dispatcher;
  FwlbSlice fwlb;
  AclModel acl;
  L2Switch l2;
  SliceStats stats;
  TokenBucket bucket;
  uint32_t queue_cap[4] = {128, 128, 128, 128};
  uint32_t high_water[4] = {64, 64, 64, 64};
  unsigned pending_drop = DROP_NONE;
  bool pending_lookup_open = true;
  Record last;
};

bool live(const Record& record) { return record.meta.drop_reason == DROP_NONE; }

}  // namespace

struct Model::Impl {
  explicit Impl(int acl_fields) {
    for (int s = 0; s < NUM_SLICES; s++) slices.push_back(std::make_unique<Slice>(s, acl_fields));
  }

  void error(const std::string& text) { errors.push_back(text); }
  void receive_counters(MacCounters& mac, size_t length, unsigned status);
  void process(int slice_index, Parsed& parsed, const std::vector<uint8_t>& frame, int in_port);
  void egress(Slice& slice, Record& record, const Parsed& parsed, const std::vector<uint8_t>& frame,
              int in_port, int host_code, unsigned pending);
  void slice_write(Slice& slice, uint32_t offset, uint32_t data, unsigned parts);
  uint32_t slice_read(Slice& slice, uint32_t offset);

  std::vector<std::unique_ptr<Slice>> slices;
  MacCounters macs[NUM_PORTS];
  std::deque<Out> out;
  std::vector<std::string> errors;

  // GLOBAL, MDIO AND BRIDGE REGISTERS
  uint32_t scratch = 0;
  uint32_t tick_period = 100000000;
  uint32_t relay_enable = 0;
  uint32_t watchdog_limit = 4840;
  uint32_t exc_rate[2] = {0x00400040, 0x00400040};
  uint32_t led_control = 0;
  uint32_t mdio_div = 40;
  uint32_t phy_reset = 0xFF;
  uint32_t injected = 0;
  uint16_t now = 0;
};

Model::Model() : impl_(std::make_unique<Impl>(5)) {}
Model::Model(int acl_fields) : impl_(std::make_unique<Impl>(acl_fields)) {}
Model::~Model() = default;

const std::vector<std::string>& Model::errors() const { return impl_->errors; }

const Record& Model::last_record(int slice) const { return impl_->slices[size_t(slice & 1)]->last; }

// RECEIVE

void Model::Impl::receive_counters(MacCounters& mac, size_t length, unsigned status) {
  mac.rx_frames++;
  mac.rx_bytes += uint32_t(length > kMaxFrame ? kMaxFrame : length);
  if (status & RXS_FCS_BAD) mac.rx_fcs_err++;
  if (status & RXS_RUNT) mac.rx_runt++;
  if (status & RXS_OVERSIZE) mac.rx_oversize++;
  if (status & RXS_ABORT) mac.rx_abort++;
}

void Model::ingress(int port, const std::vector<uint8_t>& frame, uint32_t rx_status,
                    uint16_t arrival) {
  Impl& m = *impl_;
  if (port < 0 || port >= NUM_PORTS) {
    m.error("ingress on port " + std::to_string(port));
    return;
  }
  MacCounters& mac = m.macs[port];
  if (!(mac.config & 1)) return;

  m.receive_counters(mac, frame.size(), receive_status(frame.size(), rx_status));
  m.now = arrival;
  Parsed parsed = parse_frame(frame, rx_status, port);
  parsed.record.desc.arrival = arrival;
  std::vector<uint8_t> stored(frame.begin(), frame.begin() + long(parsed.record.desc.length));
  m.process(port / PORTS_PER_SLICE, parsed, stored, port);
}

void Model::no_cell(int port, const std::vector<uint8_t>& frame, uint32_t rx_status) {
  Impl& m = *impl_;
  if (port < 0 || port >= NUM_PORTS) {
    m.error("no_cell on port " + std::to_string(port));
    return;
  }
  MacCounters& mac = m.macs[port];
  if (!(mac.config & 1)) return;
  m.receive_counters(mac, frame.size(), receive_status(frame.size(), rx_status));
  mac.rx_no_cell++;
  m.slices[size_t(port / PORTS_PER_SLICE)]->stats.buf_no_cell++;
}

void Model::cut(int port, const std::vector<uint8_t>& frame, uint32_t rx_status) {
  Impl& m = *impl_;
  if (port < 0 || port >= NUM_PORTS || !(rx_status & RXS_ABORT)) {
    m.error("cut frame on port " + std::to_string(port) + " without RXS_ABORT");
    return;
  }
  MacCounters& mac = m.macs[port];
  if (!(mac.config & 1)) return;
  m.receive_counters(mac, frame.size(), receive_status(frame.size(), rx_status));
}

void Model::inject(int port, const std::vector<uint8_t>& frame) {
  Impl& m = *impl_;
  if (port < 0 || port >= NUM_PORTS || frame.empty() || frame.size() > kMaxFrame) {
    m.error("inject of " + std::to_string(frame.size()) + " bytes on port " + std::to_string(port));
    return;
  }
  Slice& slice = *m.slices[size_t(port / PORTS_PER_SLICE)];
  unsigned pending = slice.pending_drop;
  slice.pending_drop = DROP_NONE;

  Parsed parsed;
  Record& record = parsed.record;
  record.meta.frame_class = CLS_INJECTED;
  record.meta.in_port = uint8_t(port);
  record.meta.out_port = uint8_t(port);
  record.meta.next_stage = STAGE_EGRESS;
  for (size_t i = 0; i < 6 && i < frame.size(); i++)
    record.meta.dst_mac |= uint64_t(frame[i]) << (40 - 8 * i);
  record.desc.length = uint16_t(frame.size());
  record.desc.arrival = m.now;

  slice.stats.records++;
  slice.stats.injected++;
  m.injected++;
  if (pending == DROP_LOOKUP) m.error("lookup drop reported for an injected frame");
  m.egress(slice, record, parsed, frame, -1, 0, pending == DROP_LOOKUP ? DROP_NONE : pending);
  slice.last = record;
}

void Model::report_drop(int slice, unsigned reason, bool lookup_open) {
  Impl& m = *impl_;
  if (slice < 0 || slice >= NUM_SLICES || (reason != DROP_QUEUE_CAP && reason != DROP_LOOKUP && reason != DROP_EXCEPTION)) {
    m.error("report_drop slice " + std::to_string(slice) + " reason " + std::to_string(reason));
    return;
  }
  Slice& target = *m.slices[size_t(slice)];
  if (target.pending_drop != DROP_NONE) m.error("report_drop before the last one was used");
  target.pending_drop = reason;
  target.pending_lookup_open = lookup_open;
}

// SLOTS

void Model::Impl::process(int slice_index, Parsed& parsed, const std::vector<uint8_t>& frame,
                          int in_port) {
  Slice& slice = *slices[size_t(slice_index)];
  Record& record = parsed.record;
  Meta& meta = record.meta;
  unsigned pending = slice.pending_drop;
  slice.pending_drop = DROP_NONE;
  slice.stats.records++;

  // DISPATCHER
  bool wants_lookup = slice.dispatcher.dispatch(record);
  if (pending == DROP_LOOKUP) {
    pending = DROP_NONE;
    if (wants_lookup) {
      // A lookup that the engine accepted and lost counts in CT_LOOKUPS and CT_LOST. A
      // record refused while the table was not ready opened no lookup and counts in neither.
      if (slice.pending_lookup_open) slice.fwlb.lookup_lost(record);
      drop_record(record, DROP_LOOKUP);
      wants_lookup = false;
    } else {
      error("lookup drop reported for a record that opens no lookup");
    }
  }
  if (wants_lookup) slice.fwlb.open(record);

  // CLASSIFIER
  int host_code = 0;
  if (live(record) && meta.next_stage == STAGE_ACL) {
    AclKey key;
    key.src_ip = meta.src_ip;
    key.dst_ip = meta.dst_ip;
    key.src_port = meta.src_port;
    key.dst_port = meta.dst_port;
    key.proto = meta.proto;
    key.vlan = meta.vlan_id;
    AclMatch match = slice.acl.classify(key);
    uint8_t action = slice.acl.default_action();
    if (match.matched) {
      slice.stats.acl_matches++;
      meta.acl_result = uint16_t((match.action & 3) << 7 | (match.rule & 0x7F));
      action = match.action & 3;
    }
    // An action code of 0, from a rule or the default, acts as deny.
    if (action == ACL_PERMIT) {
      slice.dispatcher.advance(record, STAGE_ACL);
    } else if (action == ACL_HOST) {
      meta.next_stage = STAGE_HOST;
      meta.out_port = uint8_t(0x8 | meta.in_port);
      host_code = 1;
    } else {
      drop_record(record, DROP_ACL);
    }
  }

  // FIREWALL AND BALANCER
  unsigned acts = 0;
  if (live(record)) {
    bool firewall = meta.next_stage == STAGE_FW;
    bool balancer = meta.next_stage == STAGE_LB ||
                    (firewall && slice.dispatcher.successor(STAGE_FW, meta.path_id) == STAGE_LB);
    if (firewall) acts |= kActsFirewall;
    if (balancer) acts |= kActsBalancer;
  }
  if (record.desc.lookup_open) slice.fwlb.close(record, acts);
  if (!live(record)) {
    drop_record(record, meta.drop_reason);
  } else if (acts & kActsBalancer) {
    slice.dispatcher.advance(record, STAGE_LB);
  } else if (acts & kActsFirewall) {
    slice.dispatcher.advance(record, STAGE_FW);
  }

  // L2 SWITCH
  if (live(record) && meta.next_stage == STAGE_L2) {
    uint8_t reason = slice.l2.forward(record, slice.stats.l2_learned);
    if (reason != DROP_NONE)
      drop_record(record, reason);
    else
      slice.dispatcher.advance(record, STAGE_L2);
  }

  egress(slice, record, parsed, frame, in_port, host_code, pending);
  slice.last = record;
}

// EGRESS SLOT

void Model::Impl::egress(Slice& slice, Record& record, const Parsed& parsed,
                         const std::vector<uint8_t>& frame, int in_port, int host_code,
                         unsigned pending) {
  Meta& meta = record.meta;

  if (live(record) && meta.next_stage == STAGE_EGRESS) {
    int port = meta.out_port & 7;
    MacCounters& mac = macs[port];
    // A port with its link or transmitter off keeps an empty queue, so its cap is taken as zero.
    bool closed = (mac.config & 0x6) != 0x6 || slice.queue_cap[port % 4] == 0;
    if (closed || pending == DROP_QUEUE_CAP) {
      drop_record(record, DROP_QUEUE_CAP);
    } else {
      Out frame_out;
      frame_out.port = port;
      frame_out.in_port = in_port;
      frame_out.bytes = frame;
      apply_rewrite(frame_out.bytes, parsed, meta);
      if (frame_out.bytes.size() < kMinFrame) frame_out.bytes.resize(kMinFrame, 0);
      mac.tx_frames++;
      mac.tx_bytes += uint32_t(frame_out.bytes.size());
      slice.stats.forwarded++;
      out.push_back(std::move(frame_out));
    }
  } else if (pending == DROP_QUEUE_CAP) {
    std::ostringstream text;
    text << "queue-cap drop reported for a record from port " << in_port
         << " that the model does not forward (next stage " << int(meta.next_stage)
         << ", drop reason " << int(meta.drop_reason) << ")";
    error(text.str());
  }

  // A full host queue drops the frame before it takes a token.
  bool host = live(record) && meta.next_stage == STAGE_HOST;
  if (pending == DROP_EXCEPTION && !host) {
    std::ostringstream text;
    text << "host-queue drop reported for a record from port " << in_port
         << " that the model does not send to the host";
    error(text.str());
  }
  if (host && pending == DROP_EXCEPTION) {
    drop_record(record, DROP_EXCEPTION);
  } else if (host) {
    if (slice.bucket.take(record.desc.arrival)) {
      Out frame_out;
      frame_out.port = -1;
      frame_out.in_port = in_port;
      frame_out.code = host_code;
      frame_out.bytes = frame;
      slice.stats.to_host++;
      out.push_back(std::move(frame_out));
    } else {
      drop_record(record, DROP_EXCEPTION);
    }
  }

  if (!live(record)) slice.stats.drops[meta.drop_reason & 15]++;
}

bool Model::pop_egress(Out& frame_out) {
  if (impl_->out.empty()) return false;
  frame_out = std::move(impl_->out.front());
  impl_->out.pop_front();
  return true;
}

void Model::sram_reset(int slice) { impl_->slices[size_t(slice & 1)]->fwlb.sram_reset(); }

void Model::ecc_double(int slice, uint32_t word_address) {
  impl_->slices[size_t(slice & 1)]->fwlb.ecc_double(word_address);
}

// REGISTERS

void Model::Impl::slice_write(Slice& slice, uint32_t offset, uint32_t data, unsigned parts) {
  if (!(parts & kWriteTables) && (offset >> 16) != 0x3) return;
  switch (offset >> 16) {
    case 0x0:
    case 0x1: slice.dispatcher.reg_write(offset, data); break;
    case 0x2: slice.acl.reg_write(offset, data); break;
    case 0x3:
    case 0x5: slice.fwlb.reg_write(offset, data, parts); break;
    case 0x4: slice.l2.reg_write(offset, data); break;
    case 0x6:
      if (offset >= 0x60000 && offset < 0x60010) slice.queue_cap[(offset >> 2) & 3] = data & 0x3FF;
      if (offset >= 0x60010 && offset < 0x60020) slice.high_water[(offset >> 2) & 3] = data & 0x3FF;
      break;
    default: break;
  }
}

uint32_t Model::Impl::slice_read(Slice& slice, uint32_t offset) {
  switch (offset >> 16) {
    case 0x0:
    case 0x1: return slice.dispatcher.reg_read(offset);
    case 0x2: return slice.acl.reg_read(offset);
    case 0x3:
    case 0x5: return slice.fwlb.reg_read(offset);
    case 0x4: return slice.l2.reg_read(offset);
    case 0x6:
      if (offset >= 0x60000 && offset < 0x60010) return slice.queue_cap[(offset >> 2) & 3];
      if (offset >= 0x60010 && offset < 0x60020) return slice.high_water[(offset >> 2) & 3];
      if (offset == 0x60020) return 512;   // idle buffer, every cell free
      return 0;
    case 0x7: break;
    default: return 0;
  }

  // SLICE STATISTICS
  const SliceStats& stats = slice.stats;
  const FwlbCounters& ct = slice.fwlb.counters();
  if (offset >= 0x70004 && offset < 0x70040) return stats.drops[(offset - 0x70000) >> 2];
  switch (offset) {
    case 0x70040: return stats.records;
    case 0x70044: return stats.forwarded;
    case 0x70048: return stats.to_host;
    case 0x7004C: return stats.injected;
    case 0x70050: return ct.lookups;
    case 0x70054: return ct.hits;
    case 0x70058: return ct.inserts;
    case 0x7005C: return ct.insert_fails;
    case 0x70060: return ct.walks;
    case 0x70064: return ct.ecc_corrected;
    case 0x70068: return ct.ecc_double;
    case 0x7006C: return ct.lost;
    case 0x70070: return stats.l2_learned;
    case 0x70074: return stats.acl_matches;
    case 0x70078: return stats.buf_no_cell;
    default: return 0;
  }
}

void Model::reg_write(uint32_t addr, uint32_t data) { reg_write(addr, data, kWriteKeyCopy | kWriteTables); }

void Model::reg_write(uint32_t addr, uint32_t data, unsigned parts) {
  Impl& m = *impl_;
  addr &= 0xFFFFFC;
  unsigned window = addr >> 16;

  if (window >= 0x10 && window <= 0x2F) {
    m.slice_write(*m.slices[window >> 4 == 1 ? 0 : 1], addr & 0xFFFFF, data, parts);
    return;
  }
  if (!(parts & kWriteTables)) return;
  if (window >= 0x08 && window <= 0x0F) {
    if ((addr & 0xFFFF) == 0x30) m.macs[window & 7].config = data & 0x7;
    return;
  }
  switch (addr) {
    case 0x000004: m.scratch = data; break;
    case 0x000010: m.tick_period = data; break;
    case 0x000018: m.relay_enable = data & 0xF; break;
    case 0x000020: m.watchdog_limit = data; break;
    case 0x000024:
    case 0x000028: {
      unsigned index = addr == 0x000024 ? 0 : 1;
      m.exc_rate[index] = data;
      m.slices[index]->bucket.configure(data);
      break;
    }
    case 0x000030: m.led_control = data & 1; break;
    case 0x010008: m.mdio_div = data; break;
    case 0x01000C: m.phy_reset = data & 0xFF; break;
    default: break;
  }
}

uint32_t Model::reg_read(uint32_t addr) {
  Impl& m = *impl_;
  addr &= 0xFFFFFC;
  unsigned window = addr >> 16;

  if (window >= 0x10 && window <= 0x2F)
    return m.slice_read(*m.slices[window >> 4 == 1 ? 0 : 1], addr & 0xFFFFF);
  if (window >= 0x08 && window <= 0x0F) return m.macs[window & 7].read(addr & 0xFFFF);
  switch (addr) {
    case 0x000000: return 0x434E4601;
    case 0x000004: return m.scratch;
    case 0x000008: {
      uint32_t ready_a = m.slices[0]->fwlb.reg_read(0x50004) & 1;
      uint32_t ready_b = m.slices[1]->fwlb.reg_read(0x50004) & 1;
      return 0x3 | ready_a << 2 | ready_b << 3 | 0xFF00;
    }
    case 0x000010: return m.tick_period;
    case 0x000014: return m.now;
    case 0x000018: return m.relay_enable;
    case 0x00001C: return m.relay_enable << 8;
    case 0x000020: return m.watchdog_limit;
    case 0x000024: return m.exc_rate[0];
    case 0x000028: return m.exc_rate[1];
    case 0x000030: return m.led_control;
    case 0x010008: return m.mdio_div;
    case 0x01000C: return m.phy_reset;
    case 0x020004: return m.slices[0]->stats.drops[DROP_EXCEPTION];
    case 0x020008: return m.injected;
    default: return 0;
  }
}

}  // namespace nfm

// DPI WRAPPERS

extern "C" {

void* nfm_create(int acl_fields) { return new nfm::Model(acl_fields); }

void nfm_destroy(void* model) { delete static_cast<nfm::Model*>(model); }

void nfm_reg_write(void* model, unsigned addr, unsigned data) {
  static_cast<nfm::Model*>(model)->reg_write(addr, data);
}

unsigned nfm_reg_read(void* model, unsigned addr) {
  return static_cast<nfm::Model*>(model)->reg_read(addr);
}

void nfm_ingress(void* model, int port, const unsigned char* bytes, int length,
                 unsigned rx_status, unsigned arrival) {
  std::vector<uint8_t> frame(bytes, bytes + (length > 0 ? length : 0));
  static_cast<nfm::Model*>(model)->ingress(port, frame, rx_status, uint16_t(arrival));
}

void nfm_no_cell(void* model, int port, const unsigned char* bytes, int length, unsigned rx_status) {
  std::vector<uint8_t> frame(bytes, bytes + (length > 0 ? length : 0));
  static_cast<nfm::Model*>(model)->no_cell(port, frame, rx_status);
}

void nfm_cut(void* model, int port, const unsigned char* bytes, int length, unsigned rx_status) {
  std::vector<uint8_t> frame(bytes, bytes + (length > 0 ? length : 0));
  static_cast<nfm::Model*>(model)->cut(port, frame, rx_status);
}

void nfm_inject(void* model, int port, const unsigned char* bytes, int length) {
  std::vector<uint8_t> frame(bytes, bytes + (length > 0 ? length : 0));
  static_cast<nfm::Model*>(model)->inject(port, frame);
}

void nfm_report_drop(void* model, int slice, unsigned reason) {
  static_cast<nfm::Model*>(model)->report_drop(slice, reason);
}

void nfm_report_lookup_drop(void* model, int slice, int lookup_open) {
  static_cast<nfm::Model*>(model)->report_drop(slice, nfm::DROP_LOOKUP, lookup_open != 0);
}

void nfm_sram_reset(void* model, int slice) { static_cast<nfm::Model*>(model)->sram_reset(slice); }

void nfm_ecc_double(void* model, int slice, unsigned word_address) {
  static_cast<nfm::Model*>(model)->ecc_double(slice, word_address);
}

int nfm_pop_egress(void* model, int* port, int* in_port, int* code, int* length,
                   unsigned char* buffer, int capacity) {
  nfm::Out out;
  if (!static_cast<nfm::Model*>(model)->pop_egress(out)) return 0;
  *port = out.port;
  *in_port = out.in_port;
  *code = out.code;
  *length = int(out.bytes.size());
  int copied = *length < capacity ? *length : capacity;
  for (int i = 0; i < copied; i++) buffer[i] = out.bytes[size_t(i)];
  return 1;
}

int nfm_errors(void* model) { return int(static_cast<nfm::Model*>(model)->errors().size()); }

const char* nfm_error_text(void* model, int index) {
  const auto& errors = static_cast<nfm::Model*>(model)->errors();
  if (index < 0 || size_t(index) >= errors.size()) return "";
  return errors[size_t(index)].c_str();
}

}  // extern "C"
