#include "bench.h"

#include <cmath>
#include <functional>
#include <stdexcept>

#include "Vsorter_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

using namespace sorter;

constexpr double kTwoPi = 6.283185307179586;

Bench::Bench(const CaseConfig& config, VerilatedContext* context, Vsorter_top* top)
    : config_(config), context_(context), top_(top), random_(config.seed * 7919 + 17) {
  ref_period_ps_ = 100000.0 * (1.0 + config_.ref_ppm * 1e-6);
  bit_ps_ = ref_period_ps_ / 40.0;

  // Frames and forwarded clocks are locked to the reference at the case's offset
  // from the marker; the marker leaves 2 ns after its reference edge.
  frame_zero_ps_ = ref_start_ps_ + 2000.0 + config_.frame_offset_ns * 1000.0;
  for (int link = 0; link < kLinks; ++link) {
    skew_ps_[link] = random_.unit() * config_.skew_ps;
    wander_phase_[link] = random_.unit() * kTwoPi;
  }
  for (int side = 0; side < 2; ++side) clock_skew_ps_[side] = random_.unit() * bit_ps_;

  // A phase band keeps each pair's whole-bit skew and moves its phase into the band
  if (config_.phase_high_ps >= config_.phase_low_ps) {
    for (int link = 0; link < kLinks; ++link) {
      const double bits = std::floor(skew_ps_[link] / bit_ps_);
      const double phase = config_.phase_low_ps + random_.unit() * (config_.phase_high_ps - config_.phase_low_ps);
      skew_ps_[link] = bits * bit_ps_ + clock_skew_ps_[link / 16] + phase;
    }
  }

  // Head spread in whole bits on each side, one pair at each end
  if (config_.head_spread_ns > 0) {
    const int span = int(std::floor(config_.head_spread_ns * 1000.0 / bit_ps_));
    for (int side = 0; side < 2; ++side) {
      const int early = random_.uniform(0, 15);
      const int late = (early + random_.uniform(1, 15)) % 16;
      for (int pair = 0; pair < 16; ++pair) {
        const int bits = pair == early ? 0 : pair == late ? span : random_.uniform(0, span);
        skew_ps_[link_index(side, pair)] += bits * bit_ps_;
      }
    }
  }

  // One side held back by whole bits, so that the other side's heads come early
  if (config_.delayed_side >= 0) {
    const int bits = int(std::floor(config_.side_delay_ns * 1000.0 / bit_ps_));
    for (int pair = 0; pair < 16; ++pair) skew_ps_[link_index(config_.delayed_side, pair)] += bits * bit_ps_;
  }

  // Power-up pin state
  top_->ref_clk = 0;
  top_->event_marker = 0;
  top_->accept = 0;
  top_->osc_clk = 0;
  top_->link_left = 0;
  top_->link_right = 0;
  top_->link_left_clk = 0;
  top_->link_right_clk = 0;
  top_->spi_sck = 0;
  top_->spi_cs_n = 1;
  top_->spi_mosi = 0;

  ref_.next = grid(ref_start_ps_);
  marker_.next = grid(ref_start_ps_ + (config_.marker_shift ? config_.marker_ps[0] : 2000.0));
  osc_time_ps_ = 3000.0 + random_.unit() * 20000.0;
  osc_.next = grid(osc_time_ps_);
  for (int side = 0; side < 2; ++side) {
    link_clock_edge_[side] = int64_t(std::ceil(-(frame_zero_ps_ + clock_skew_ps_[side]) / bit_ps_)) + 2;
    schedule_link_clock(side);
  }
  for (int link = 0; link < kLinks; ++link) {
    link_next_bit_[link] = 0;
    link_level_[link] = 0;
    schedule_link(link);
  }

  // Idle links and absent forwarded clocks never move their pins
  if (config_.host_only())
    for (Generator& g : link_) g.next = UINT64_MAX;
  if (config_.forwarded_clocks_absent)
    for (Generator& g : link_clock_) g.next = UINT64_MAX;
  for (int link : config_.dead_links) link_[link].next = UINT64_MAX;

  context_->time(0);
  top_->eval();
  observe();
}

// TRACE
#if VM_TRACE
struct Bench::TraceFile {
  std::string path;
  VerilatedVcdC vcd;
  bool open = false;
};
#else
struct Bench::TraceFile {
  std::string path;
};
#endif

Bench::~Bench() {
#if VM_TRACE
  if (trace_ && trace_->open) trace_->vcd.close();
#endif
}

void Bench::trace(const std::string& path, uint64_t from, uint64_t to) {
#if VM_TRACE
  trace_ = std::make_unique<TraceFile>();
  trace_->path = path;
  trace_from_ = from;
  trace_to_ = to;
#else
  (void)path;
  (void)from;
  (void)to;
  throw std::runtime_error("a waveform needs the build made with --trace (make -f flow/top.mk top-trace-build)");
#endif
}

void Bench::dump(uint64_t time) {
#if VM_TRACE
  if (time < trace_from_) return;
  if (time >= trace_to_) {
    if (trace_->open) trace_->vcd.close();
    trace_.reset();
    return;
  }
  if (!trace_->open) {
    top_->trace(&trace_->vcd, 99);
    trace_->vcd.open(trace_->path.c_str());
    trace_->open = true;
  }
  trace_->vcd.dump(time);
#else
  (void)time;
#endif
}

uint64_t Bench::grid(double time) const {
  const double step = config_.grid_ps;
  return uint64_t(std::llround(time / step)) * uint64_t(config_.grid_ps);
}

uint64_t Bench::frame_start(int index) const {
  return uint64_t(frame_zero_ps_ + double(index) * kFrameBits * bit_ps_);
}

// LINKS
double Bench::link_bit_time(int link, int64_t bit) const {
  const double nominal = frame_zero_ps_ + double(bit) * bit_ps_;
  const double wander =
      config_.wander_ps * std::sin(kTwoPi * nominal / (config_.wander_period_us * 1e6) + wander_phase_[link]);
  const double slip = link == config_.slip_link && bit >= int64_t(slip_index_) * kFrameBits ? config_.slip_bits : 0;
  return nominal + skew_ps_[link] + wander + slip * bit_ps_;
}

SentEvent& Bench::make_event(int index) {
  // Events before the checked ones are kept only while their frames are on the line
  while (!events_.empty() && events_.begin()->first < std::min(index - 8, first_checked_ - 8))
    events_.erase(events_.begin());

  SentEvent& event = events_[index];
  event.index = index;
  event.input.event_number = event_number(index);
  const bool checked = index >= first_checked_;
  const int position = index - first_checked_;
  const std::string pattern =
      checked ? config_.patterns[size_t(position) % config_.patterns.size()] : std::string("sparse");
  if (!make_pattern(pattern, config_.seed * 1000003ull + uint64_t(index), event.input.em, event.input.hadronic))
    throw std::runtime_error("unknown pattern " + pattern);
  if (index >= action_base_) {
    for (const InjectedError& error : config_.errors) {
      if (error.event != index - action_base_) continue;
      LinkError& e = event.input.errors[error.link];
      if (error.kind == "crc") e.crc_flip_bit = error.value;
      if (error.kind == "number") e.event_number_xor = uint16_t(error.value);
      if (error.kind == "truncate") e.truncate_at_bit = error.value;
    }
  }
  if (config_.first_link_numbers > 0 && index >= action_base_ && index < action_base_ + config_.events &&
      (index - action_base_) % config_.first_link_numbers == 0) {
    // The next event's number and single bit flips, in turn
    const int turn = (index - action_base_) / config_.first_link_numbers;
    const uint16_t number = event.input.event_number;
    const uint16_t mask = turn % 2 == 0 ? uint16_t(number ^ uint16_t(number + 1)) : uint16_t(1u << (turn / 2 * 5 % 16));
    for (int side = 0; side < 2; ++side) event.input.errors[first_link(side)].event_number_xor = mask;
  }
  const bool right_again = config_.numbers_right_after_return >= 0 && return_index_ >= 0 &&
                           index >= return_index_ + config_.numbers_right_after_return;
  if (config_.offset_side >= 0 && index >= action_base_ + config_.offset_events.first &&
      index <= action_base_ + config_.offset_events.second && !right_again) {
    const uint16_t number = event.input.event_number;
    const uint16_t mask = uint16_t(number ^ uint16_t(number + config_.number_offset));
    for (int pair = 0; pair < 16; ++pair) event.input.errors[link_index(config_.offset_side, pair)].event_number_xor ^= mask;
  }
  if (return_index_ >= 0 && index >= return_index_ && index < return_index_ + config_.return_crc_events)
    for (int link = 0; link < kLinks; ++link)
      if (config_.returning_links() >> link & 1) event.input.errors[link].crc_flip_bit = config_.return_crc_bit;
  if (index == jump_index_) {
    // The sorter still expects the old numbering in the event where it jumps
    const uint16_t old_number = uint16_t(config_.event_start + index);
    for (LinkError& e : event.input.errors) e.event_number_xor ^= uint16_t(old_number ^ event.input.event_number);
    event.input.event_number = old_number;
  }
  for (int link = 0; link < kLinks; ++link) {
    uint8_t towers[kTowersPerLink];
    const RawMap& map = link_is_hadronic(link) ? event.input.hadronic : event.input.em;
    for (int n = 0; n < kTowersPerLink; ++n) towers[n] = map[tower_eta(link, n)][tower_phi(link, n)];
    event.frames[link] = make_frame(event.input.event_number, towers, event.input.errors[link]);
  }
  event.frame_start_ps = frame_start(index);
  uint64_t latest = 0;
  for (int link = 0; link < kLinks; ++link) {
    const int64_t bit = int64_t(index) * kFrameBits + 688;
    latest = std::max(latest, grid(link_bit_time(link, bit)));
  }
  event.last_tower_end_ps = latest;
  generated_ = std::max(generated_, index + 1);
  return event;
}

const SentEvent* Bench::event_at(int index) const {
  const auto found = events_.find(index);
  return found == events_.end() ? nullptr : &found->second;
}

int Bench::link_bit(int link, int64_t bit) {
  if (bit < 0) return 0;
  const int index = int(bit / kFrameBits);
  auto found = events_.find(index);
  const SentEvent& event = found != events_.end() ? found->second : make_event(index);
  return event.frames[link][bit % kFrameBits];
}

void Bench::schedule_link(int link) {
  int64_t bit = link_next_bit_[link];
  while (link_bit(link, bit) == link_level_[link]) ++bit;
  link_next_bit_[link] = bit;
  link_[link].next = grid(link_bit_time(link, bit));
}

void Bench::schedule_link_clock(int side) {
  link_clock_[side].next = grid(frame_zero_ps_ + clock_skew_ps_[side] + double(link_clock_edge_[side]) * bit_ps_);
}

int Bench::first_link(int side) const {
  int first = link_index(side, 0);
  for (int pair = 1; pair < 16; ++pair)
    if (skew_ps_[link_index(side, pair)] < skew_ps_[first]) first = link_index(side, pair);
  return first;
}

std::string Bench::describe_link(int link) const {
  char text[160];
  const double now = double(now_);
  const double wander =
      config_.wander_ps * std::sin(kTwoPi * now / (config_.wander_period_us * 1e6) + wander_phase_[link]);
  std::snprintf(text, sizeof text, "data %.0f ps after its side's clock edges (skew %.0f ps, wander now %.0f ps)",
                std::fmod(skew_ps_[link] + wander - clock_skew_ps_[link / 16] + 4 * bit_ps_, bit_ps_), skew_ps_[link],
                wander);
  return text;
}

// SCHEDULER
uint64_t Bench::next_stimulus() const {
  uint64_t next = std::min(ref_.next, std::min(marker_.next, osc_.next));
  next = std::min(next, accept_.next);
  if (!mdio_actions_.empty()) next = std::min(next, mdio_actions_.front().time);
  for (const Generator& g : link_clock_) next = std::min(next, g.next);
  for (const Generator& g : link_) next = std::min(next, g.next);
  if (!spi_actions_.empty()) next = std::min(next, spi_actions_.front().time);
  return next;
}

void Bench::apply_stimulus(uint64_t time) {
  // Reference, 50 % duty
  if (ref_.next == time) {
    ++ref_edge_;
    top_->ref_clk = (ref_edge_ & 1) && !dropped(2, time);
    ref_.next = grid(ref_start_ps_ + double(ref_edge_) * ref_period_ps_ / 2.0);
  }

  // Marker, one reference period high in every 20
  if (marker_.next == time) {
    top_->event_marker = (marker_edge_ & 1) == 0 && !dropped(2, time);
    const int64_t period = marker_edge_ / 2;
    ++marker_edge_;
    const double base = ref_start_ps_ + 2000.0 + double(period) * 20.0 * ref_period_ps_;
    marker_.next = grid((marker_edge_ & 1) ? base + ref_period_ps_ : base + 20.0 * ref_period_ps_);

    // Both edges of period p at the reference edge plus the offset of p's parity
    if (config_.marker_shift) {
      const int64_t next = (marker_edge_ & 1) ? period : period + 1;
      const double edge = ref_start_ps_ + double(next) * 20.0 * ref_period_ps_ + config_.marker_ps[next & 1];
      marker_.next = grid((marker_edge_ & 1) ? edge + ref_period_ps_ : edge);
    }
  }

  // Oscillator with a slow swing in frequency
  if (osc_.next == time) {
    osc_level_ ^= 1;
    top_->osc_clk = osc_level_;
    const double ppm =
        config_.osc_ppm + config_.osc_drift_ppm * std::sin(kTwoPi * osc_time_ps_ / (config_.osc_drift_period_us * 1e6));
    osc_time_ps_ += 10000.0 * (1.0 + ppm * 1e-6);
    osc_.next = grid(osc_time_ps_);
  }

  // Forwarded clocks, one edge per bit
  for (int side = 0; side < 2; ++side) {
    if (link_clock_[side].next != time) continue;
    const int level = (link_clock_edge_[side] & 1) == 0 && !dropped(side, time);
    if (side == 0) top_->link_left_clk = level; else top_->link_right_clk = level;
    ++link_clock_edge_[side];
    schedule_link_clock(side);
  }

  // Link data
  uint32_t left = top_->link_left, right = top_->link_right;
  for (int link = 0; link < kLinks; ++link) {
    if (link_[link].next != time) continue;
    link_level_[link] ^= 1;
    uint32_t& word = link < 16 ? left : right;
    const uint32_t mask = 1u << (link % 16);
    word = link_level_[link] ? (word | mask) : (word & ~mask);
    ++link_next_bit_[link];
    schedule_link(link);
  }

  // A dropped side's data pins are held low with its clock and return at their own levels
  if (config_.drop_data) {
    left = right = 0;
    for (int link = 0; link < kLinks; ++link)
      if (link_level_[link] && !dropped(link / 16, time)) (link < 16 ? left : right) |= 1u << (link % 16);
  }
  top_->link_left = left;
  top_->link_right = right;

  // Accept, one level per output frame
  if (accept_.next == time) {
    top_->accept = accept_level_ ? accept_level_(accept_index_) & 1 : 0;
    ++accept_index_;
    accept_.next = grid(double(header_time(accept_index_)));
  }

  // PHY output on mdio
  while (!mdio_actions_.empty() && mdio_actions_.front().time == time) {
    phy_drive_ = int(int32_t(mdio_actions_.front().value));
    mdio_actions_.pop_front();
  }
  resolve_mdio();

  // SPI master; MISO is sampled before the edge of the same slot
  while (!spi_actions_.empty() && spi_actions_.front().time == time) {
    const SpiAction action = spi_actions_.front();
    spi_actions_.pop_front();
    if (action.sample >= 0 && top_->spi_miso) spi_miso_word_ |= uint64_t(1) << action.sample;
    if (action.sck >= 0) top_->spi_sck = action.sck;
    if (action.cs_n >= 0) top_->spi_cs_n = action.cs_n;
    if (action.mosi >= 0) top_->spi_mosi = action.mosi;
  }
}

// MDIO
// With --pins-inout-enables the design's drive of an inout comes out as
// mdio__en and mdio__out.  A design that never drives mdio has neither.
template <typename Top>
static auto design_mdio(Top* top, int) -> decltype(top->mdio__en, int()) {
  return top->mdio__en ? int(top->mdio__out & 1) : -1;
}
template <typename Top>
static int design_mdio(Top*, long) { return -1; }

void Bench::resolve_mdio() {
  const int design = design_mdio(top_, 0);
  if (design >= 0 && phy_drive_ >= 0) ++mdio_contention;
  top_->mdio = phy_drive_ >= 0 ? phy_drive_ : design >= 0 ? design : 1;  // pull-up
}

int Bench::busy_at(uint64_t time) const {
  int level = 1;
  for (const PinChange& change : busy_changes_) {
    if (change.time > time) break;
    level = int(change.value);
  }
  return level;
}

void Bench::observe() {
  const uint64_t t = now_;
  if (top_->phy_reset_n != last_phy_reset_) {
    last_phy_reset_ = top_->phy_reset_n;
    phy_reset_changes_.push_back({t, last_phy_reset_});
  }
  const uint32_t ethernet = uint32_t(top_->rgmii_txc) << 5 | uint32_t(top_->rgmii_tx_ctl) << 4 | top_->rgmii_txd;
  if (ethernet != last_rgmii_) {
    last_rgmii_ = ethernet;
    rgmii.pins(t, top_->rgmii_txc, top_->rgmii_txd, top_->rgmii_tx_ctl);
  }
  if (top_->mdc != last_mdc_) {
    const bool rising = last_mdc_ == 0 && top_->mdc;
    last_mdc_ = top_->mdc;
    resolve_mdio();
    if (rising) {
      const int drive = phy.rising_edge(t, top_->mdio);
      const uint64_t at = grid(double(t + MdioPhy::kOutputDelayPs));
      mdio_actions_.push_back({at, uint32_t(drive)});
    }
  }
  if (top_->obj_clk != last_obj_clk_) {
    last_obj_clk_ = top_->obj_clk;
    obj_clk_changes_.push_back({t, last_obj_clk_});
  }
  if (top_->obj_data != last_obj_data_) {
    last_obj_data_ = top_->obj_data;
    obj_data_changes_.push_back({t, last_obj_data_});
  }
  if (top_->busy != last_busy_) {
    last_busy_ = top_->busy;
    busy_changes_.push_back({t, last_busy_});
  }
}

// An end already passed leaves the time where it is
void Bench::run_until(uint64_t end) {
  if (end < now_) return;
  while (true) {
    const uint64_t stimulus = next_stimulus();
    uint64_t next = stimulus;
    if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
    if (next > end) {
      now_ = end;
      return;
    }
    if (next < now_) throw std::runtime_error("time went backwards");
    now_ = next;
    context_->time(next);
    if (next == stimulus) apply_stimulus(next);
    top_->eval();
    ++evals_;
    if (trace_) dump(next);
    observe();
    if (probe_ && now_ >= probe_next_) {
      probe_next_ = now_ + probe_step_;
      probe_(now_);
    }
    if (context_->gotFinish()) throw std::runtime_error("$finish called by the design");
  }
}

// SPI
uint32_t Bench::spi(bool read, uint32_t address, uint32_t data, double gap_ns) {
  const uint64_t word = (uint64_t(read) << 55) | (uint64_t(address & 0x7FFF) << 40) | uint64_t(data);
  const double period = config_.spi_period_ns * 1000.0;
  const double start = double(now_) + gap_ns * 1000.0;
  spi_miso_word_ = 0;
  spi_actions_.push_back({grid(start), 0, 0, int((word >> 55) & 1), -1});
  for (int i = 0; i < 56; ++i) {
    const double rise = start + period / 2.0 + i * period;
    spi_actions_.push_back({grid(rise), 1, -1, -1, 55 - i});
    const int next_bit = i < 55 ? int((word >> (54 - i)) & 1) : 0;
    spi_actions_.push_back({grid(rise + period / 2.0), 0, -1, next_bit, -1});
  }
  const uint64_t end = grid(start + 56.0 * period + period / 2.0);
  spi_actions_.push_back({end, -1, 1, 0, -1});
  run_until(end);
  return uint32_t(spi_miso_word_ & 0xFFFFFFFFu);
}
