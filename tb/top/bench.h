#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "case_config.h"
#include "mdio_phy.h"
#include "patterns.h"
#include "readout_check.h"
#include "sorter_model.h"

class VerilatedContext;
class Vsorter_top;

struct SentEvent {
  int index = 0;                  // frames since the start of the run
  sorter::EventInput input;       // maps, errors and number; config filled in at check time
  std::array<sorter::Frame, sorter::kLinks> frames{};
  uint64_t frame_start_ps = 0;    // nominal start of bit 0, before skew
  uint64_t last_tower_end_ps = 0; // end of bit 687 on the latest pair, at the pins
};

struct PinChange {
  uint64_t time;
  uint32_t value;
};

class Bench {
 public:
  Bench(const CaseConfig& config, VerilatedContext* context, Vsorter_top* top);
  ~Bench();

  uint64_t now() const { return now_; }
  void run_until(uint64_t time);
  uint32_t spi(bool read, uint32_t address, uint32_t data = 0, double gap_ns = 400.0);
  uint32_t spi_read(uint32_t address) { return spi(true, address); }
  void spi_write(uint32_t address, uint32_t data) { spi(false, address, data); }

  // Events are created as the first pair starts their frame
  const SentEvent* event_at(int index) const;
  std::map<int, SentEvent>& events() { return events_; }
  int next_event_index() const { return generated_; }
  uint64_t frame_start(int index) const;
  uint16_t event_number(int index) const {
    return uint16_t(config_.event_start + index + (index >= jump_index_ ? config_.number_jump : 0));
  }
  double bit_ps() const { return bit_ps_; }
  std::string describe_link(int link) const;

  // Events from first_checked on take the case's patterns, and errors count from the action base
  void set_first_checked(int index) { first_checked_ = index; }
  void set_action_base(int index) {
    action_base_ = index;
    if (config_.slip_event >= 0) slip_index_ = index + config_.slip_event;
  }
  int slip_index() const { return slip_index_; }

  // Upstream numbering that moves by the case's number_jump from this event on
  void set_number_jump(int index) { jump_index_ = index; }
  int number_jump_index() const { return jump_index_; }

  // The first event not yet generated when the returning links are all aligned again
  void mark_return() {
    if (return_index_ < 0) return_index_ = generated_;
  }
  int return_index() const { return return_index_; }

  // The pair of a side whose head reaches the pins first
  int first_link(int side) const;

  const std::vector<PinChange>& clock_edges() const { return obj_clk_changes_; }
  const std::vector<PinChange>& data_changes() const { return obj_data_changes_; }
  const std::vector<PinChange>& busy_changes() const { return busy_changes_; }
  const std::vector<PinChange>& phy_reset_changes() const { return phy_reset_changes_; }
  int busy_at(uint64_t time) const;
  double event_period_ps() const { return sorter::kFrameBits * bit_ps_; }

  // Accept is driven per output frame: level(i) from the predicted start of
  // frame i's header at the pins for one event period
  void drive_accept(uint64_t header_ps, int index, std::function<int(int)> level) {
    accept_origin_ps_ = header_ps;
    accept_origin_index_ = index;
    accept_level_ = std::move(level);
    accept_index_ = index;
    accept_.next = accept_level_ ? grid(double(header_ps)) : UINT64_MAX;
  }
  uint64_t header_time(int index) const {
    return accept_origin_ps_ + uint64_t(int64_t(double(index - accept_origin_index_) * event_period_ps()));
  }

  RgmiiDecoder rgmii;
  MdioPhy phy{1};
  uint64_t mdio_contention = 0;
  uint64_t eval_count() const { return evals_; }

  // Waveform of [from, to) into a VCD file, in a build made with --trace
  void trace(const std::string& path, uint64_t from, uint64_t to);

  // Calls back every step of simulated time, until called again without a callback
  void probe(uint64_t step, std::function<void(uint64_t)> callback) {
    probe_step_ = step;
    probe_ = std::move(callback);
    probe_next_ = now_;
  }

  // Holds a clock pin low over [from, to): 0 left, 1 right, 2 reference and marker
  void drop_clock(int which, uint64_t from, uint64_t to) {
    drop_which_ = which;
    drop_from_ = from;
    drop_to_ = to;
  }

 private:
  struct Generator {
    uint64_t next = UINT64_MAX;
  };
  uint64_t grid(double time) const;
  bool dropped(int which, uint64_t time) const {
    return which == drop_which_ && time >= drop_from_ && time < drop_to_;
  }
  uint64_t next_stimulus() const;
  void apply_stimulus(uint64_t time);
  void observe();
  SentEvent& make_event(int index);
  int link_bit(int link, int64_t bit);
  double link_bit_time(int link, int64_t bit) const;
  void schedule_link(int link);
  void schedule_link_clock(int side);

  const CaseConfig config_;
  VerilatedContext* context_;
  Vsorter_top* top_;
  sorter::Random random_;
  uint64_t now_ = 0;
  uint64_t evals_ = 0;

  // Waveform
  struct TraceFile;
  std::unique_ptr<TraceFile> trace_;
  uint64_t trace_from_ = UINT64_MAX, trace_to_ = 0;
  void dump(uint64_t time);

  // Timing reference
  double ref_period_ps_;
  double bit_ps_;
  double ref_start_ps_ = 1000.0;
  double frame_zero_ps_;
  Generator ref_;
  int64_t ref_edge_ = 0;
  Generator marker_;
  int64_t marker_edge_ = 0;

  // Oscillator
  Generator osc_;
  double osc_time_ps_ = 0.0;
  int osc_level_ = 0;

  // Links
  std::array<double, sorter::kLinks> skew_ps_{};
  std::array<double, sorter::kLinks> wander_phase_{};
  std::array<double, 2> clock_skew_ps_{};
  std::array<Generator, sorter::kLinks> link_{};
  std::array<int64_t, sorter::kLinks> link_next_bit_{};
  std::array<int, sorter::kLinks> link_level_{};
  std::array<Generator, 2> link_clock_{};
  std::array<int64_t, 2> link_clock_edge_{};
  std::map<int, SentEvent> events_;
  int generated_ = 0;
  int first_checked_ = 1 << 30;
  int action_base_ = 1 << 30;
  int jump_index_ = 1 << 30;
  int slip_index_ = 1 << 30;
  int return_index_ = -1;

  // Accept
  Generator accept_;
  uint64_t accept_origin_ps_ = 0;
  int accept_origin_index_ = 0;
  int accept_index_ = 0;
  std::function<int(int)> accept_level_;

  // PHY management
  std::deque<PinChange> mdio_actions_;
  int phy_drive_ = -1;
  uint32_t last_mdc_ = 2;
  void resolve_mdio();

  // SPI master
  struct SpiAction {
    uint64_t time;
    int sck, cs_n, mosi;  // -1 leaves the pin
    int sample;           // MISO bit index sampled before the edge, or -1
  };
  std::deque<SpiAction> spi_actions_;
  uint64_t spi_miso_word_ = 0;

  std::function<void(uint64_t)> probe_;
  uint64_t probe_step_ = 0, probe_next_ = 0;

  int drop_which_ = -1;
  uint64_t drop_from_ = 0, drop_to_ = 0;

  // Monitors
  uint32_t last_obj_clk_ = 2, last_obj_data_ = 16, last_busy_ = 2, last_phy_reset_ = 2, last_rgmii_ = 0xFFFF;
  std::vector<PinChange> obj_clk_changes_, obj_data_changes_, busy_changes_, phy_reset_changes_;
};
