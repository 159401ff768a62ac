#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vsorter_top.h"
#include "bench.h"
#include "case_config.h"
#include "output_capture.h"
#include "readout_check.h"
#include "readout_model.h"
#include "sorter_model.h"
#include "upset.h"
#include "verilated.h"

using namespace sorter;

// REGISTERS
constexpr uint32_t kId = 0x0000;
constexpr uint32_t kControl = 0x0001;
constexpr uint32_t kStatus = 0x0002;
constexpr uint32_t kCommit = 0x0003;
constexpr uint32_t kCommitStatus = 0x0004;
constexpr uint32_t kEventNumber = 0x0005;
constexpr uint32_t kReadPoint = 0x0006;
constexpr uint32_t kLinkAligned = 0x0007;
constexpr uint32_t kThreshold = 0x0010;
constexpr uint32_t kRingFraction = 0x0018;
constexpr uint32_t kHadFraction = 0x001C;
constexpr uint32_t kCrcErrors = 0x0040;
constexpr uint32_t kEventMismatch = 0x0060;
constexpr uint32_t kLinkStatus = 0x0008;
constexpr uint32_t kReadMargin = 0x000A;
constexpr uint32_t kEye = 0x0080;
constexpr uint32_t kFifoSlips = 0x00A4;
constexpr uint32_t kAcceptLatency = 0x0020;
constexpr uint32_t kCoefficient = 0x4000;

// Readout registers
constexpr uint32_t kReadoutControl = 0x0030;
constexpr uint32_t kBusyLevel = 0x0031;
constexpr uint32_t kSourceMacHigh = 0x0032;
constexpr uint32_t kUdpPorts = 0x0038;
constexpr uint32_t kMdio = 0x0039;
constexpr uint32_t kReadoutStatus = 0x003A;

// Memory counters from MAP_CORRECTED, and readout and scrub counters
constexpr uint32_t kMemoryCounters = 0x00A0;
constexpr uint32_t kReadoutCounters = 0x00B0;
constexpr uint32_t kScrubCounters = 0x00C0;
const char* const kMemoryCounterNames[] = {"MAP_CORRECTED", "MAP_UNCORRECTABLE", "COEFF_CORRECTED",
                                           "COEFF_UNCORRECTABLE", "FIFO_SLIPS", "FIFO_CORRECTED",
                                           "FIFO_UNCORRECTABLE", "LIST_CORRECTED", "LIST_UNCORRECTABLE"};
const char* const kReadoutCounterNames[] = {"READOUT_DROPS", "READOUT_ORPHANS", "DECISIONS_DROPPED",
                                            "LATENCY_REJECTS", "PACKETS_SENT", "READOUT_CORRECTED",
                                            "READOUT_UNCORRECTABLE", "COLUMNS_MISSING", "ACCEPTS"};
const char* const kScrubCounterNames[] = {"SCRUB_COEFF_FIXED", "SCRUB_COEFF_ERRORS", "SCRUB_COEFF_PASSES",
                                          "SCRUB_BUFFER_FIXED", "SCRUB_BUFFER_ERRORS", "SCRUB_BUFFER_PASSES"};
constexpr uint32_t kIdValue = 0x4C314547;

// Reference present, ULC lock, clk_alg phase, links aligned, read point valid
constexpr uint32_t kReady = (1u << 0) | (1u << 3) | (1u << 5) | (1u << 6) | (1u << 8);
constexpr uint32_t kBusyBit = 1u << 7;

constexpr uint64_t kMicro = 1000000;

struct Commit {
  uint16_t target;
  TriggerConfig config;
  CoefficientSet coefficients;
};

// A design that never becomes ready fails the case like any other check,
// with the failure already recorded
struct NotReady : std::runtime_error {
  using std::runtime_error::runtime_error;
};

struct Window {
  int first;
  int last;
  int unaligned_side = -1;  // events taken while this side realigns, 2 for both
  bool loose = false;       // every frame must leave, its objects are not compared
  int unaligned_link = -1;  // events taken while this link realigns
};

class TopTest {
 public:
  TopTest(const CaseConfig& config, Bench& bench) : config_(config), bench_(bench) {
    for (auto& unit : shadow_) unit.fill(Coefficient{});
    active_ = shadow_;
  }

  void run();
  bool flip_output_bit = false;  // corrupts one captured bit to show that the check fails
  bool passed() const { return failures_.empty(); }
  const std::vector<std::string>& failures() const { return failures_; }
  std::string summary() const { return summary_; }
  EventOutput expected(const SentEvent& event) const;

 private:
  void fail(const std::string& text) {
    failures_.push_back(text);
    std::printf("  error: %s\n", text.c_str());
  }
  void note(const std::string& text) { std::printf("  %s\n", text.c_str()); }
  uint64_t wait_ready(uint64_t limit, uint64_t deadline, const char* what);
  uint16_t commit(const ConfigWrite& set, const char* what);
  void wait_commit_done();
  void extend_to(uint16_t number, int events_after);
  void reset_domain();
  void drop_clock();
  void recover(uint64_t effect, uint64_t restored, int side, const std::string& what);
  int last_complete_before(uint64_t time) const;
  void check_frames();
  void dump_state();
  uint16_t current_number() const;

  const CaseConfig& config_;
  Bench& bench_;
  std::vector<std::string> failures_;
  std::string summary_;
  std::vector<Commit> commits_;
  TriggerConfig shadow_config_;
  CoefficientSet shadow_, active_;
  std::vector<Window> checked_;
  std::vector<std::pair<int, uint32_t>> counters_before_;

  // READOUT
  void setup_readout();
  void check_mdio();
  void start_accept();
  int accept_level(int index);
  void settle_readout();
  void check_packets();
  std::map<uint32_t, uint32_t> read_counters(uint32_t base, int count);
  void check_counter(const std::string& name, uint32_t before, uint32_t after, uint32_t low, uint32_t high);
  void measure_again();
  void disturbed(uint64_t from, uint64_t to);

  // READ POINT MOVES AND CLOCK OUTAGES
  struct Move {
    int first;  // events from first to last may be left unread, in one run of 3 to 5
    int last;
    int read_point_before;
    int read_point_after;
  };
  void move_read_point();
  void check_moves(const std::map<int, const CapturedFrame*>& frame_of);
  std::vector<Move> moves_;
  struct Outage {
    int side = -1;
    int first = 0;  // events sent while the side's clock is stopped
    int last = -1;
  };
  Outage outage_;
  ReadoutConfig readout_config_;
  AcceptLatency latency_{4};
  std::vector<std::pair<int, int>> latency_changes_;  // target index, new latency
  std::map<int, int> levels_;            // event index to the accept level driven for it
  std::map<int, int> withheld_;          // accepts the trigger withheld for busy
  int accept_from_ = 1 << 30, accept_to_ = -1;
  std::vector<std::pair<uint64_t, uint64_t>> disturbances_;
  std::vector<uint64_t> eth_resets_;
  std::map<uint32_t, uint32_t> readout_before_, memory_before_, scrub_before_;
  std::set<uint32_t> cleared_;
  uint64_t recovered_ps_ = 0, returned_ps_ = 0, alg_reset_ps_ = 0;

  // UPSETS
  struct Injection {
    UpsetSpec spec;
    int index = 0;
    uint64_t time = 0;
    std::string path;
    int word = -1;
    std::vector<int> positions;
    std::vector<int> original;
    std::string error;
  };
  void inject(const UpsetSpec& spec, int index);
  void check_upsets();
  std::vector<Injection> injections_;
  std::set<int> may_spoil_;  // one of these events may differ after a datapath upset
  std::pair<int, int> buffer_upset_{-1, 0};  // event index, double-bit
  int spoiled_ = 0;

  // HOST ACCESS
  void run_host_only();
  bool commit_early();
  void read_before_outage(int which);
  void check_outage(int which, uint64_t from, uint64_t to);
  void check_tear();
  void check_readout_status();
  uint32_t outage_read_point_ = 0, outage_eye_ = 0;
  int outage_eye_link_ = 0;

  // REALIGNMENT THAT KEEPS R
  uint32_t watch_status(bool& read_point);
  void observe_kept(uint32_t value, bool read_point);
  uint64_t hold_read_point(uint64_t restored, const std::string& what);
  void check_kept(const std::map<int, const CapturedFrame*>& frame_of, double bit_ps);
  uint32_t kept_read_point_ = 0, moved_read_point_ = 0;
  uint64_t kept_from_ = 0, first_cleared_ = 0, first_moved_ = 0;
  int watched_reads_ = 0, cleared_reads_ = 0;

  // LINK SLIP
  uint32_t dead_mask() const {
    uint32_t mask = 0;
    for (int link : config_.dead_links) mask |= 1u << link;
    return mask;
  }
  bool ready(uint32_t status);
  void slip_link();
  void check_slip_objects();
  int slip_exact_first_ = -1;

  // RETURNING LINKS
  void watch_return();
  void split_after_return();
  void watch_link_status();
  int right_index() const;
  bool return_lost_ = false;
  uint64_t links_returned_ps_ = 0;
  int unsure_first_ = -1;  // the returning links' counts may or may not include events from here to the return
  uint32_t read_point_before_drop_ = 0;
};

static std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

static bool reached(uint16_t number, uint16_t target) { return uint16_t(number - target) < 0x8000; }

EventOutput TopTest::expected(const SentEvent& event) const {
  EventInput input = event.input;
  for (const Window& window : checked_)
    if (window.unaligned_side >= 0 && event.index >= window.first && event.index <= window.last)
      for (int link = 0; link < kLinks; ++link)
        if (window.unaligned_side == 2 || link / 16 == window.unaligned_side) input.errors[link].misaligned = true;
  for (const Window& window : checked_)
    if (window.unaligned_link >= 0 && event.index >= window.first && event.index <= window.last)
      input.errors[window.unaligned_link].misaligned = true;
  for (int link : config_.dead_links) input.errors[link].misaligned = true;
  input.config = TriggerConfig{};
  for (const Commit& c : commits_)
    if (reached(input.event_number, c.target)) input.config = c.config;

  // Each link picks its coefficient bank by the number in its own frame
  for (int link = 0; link < kLinks; ++link) {
    const uint16_t number = input.event_number ^ input.errors[link].event_number_xor;
    input.coefficients[link].fill(Coefficient{});
    for (const Commit& c : commits_)
      if (reached(number, c.target)) input.coefficients[link] = c.coefficients[link];
  }
  return run_event(input);
}

uint16_t TopTest::current_number() const {
  for (int index = bench_.next_event_index() - 1; index >= 0; --index) {
    const SentEvent* event = bench_.event_at(index);
    if (event && event->last_tower_end_ps <= bench_.now()) return event->input.event_number;
  }
  return 0;
}

// Past the limit the run is failed but keeps waiting, so that the log gives the
// time the design really needed.
uint64_t TopTest::wait_ready(uint64_t limit, uint64_t deadline, const char* what) {
  uint32_t status = 0;
  bool late = false;
  while (true) {
    status = bench_.spi_read(kStatus);
    if (ready(status)) break;
    if (bench_.now() > limit && !late) {
      late = true;
      if (deadline > limit)
        fail(std::string(what) + ": not ready within " + std::to_string(limit / kMicro) + " us, STATUS " + hex(status));
    }
    if (bench_.now() > deadline) {
      const uint32_t aligned = bench_.spi_read(kLinkAligned);
      fail(std::string(what) + ": not ready by " + std::to_string(bench_.now() / kMicro) + " us, STATUS " +
           hex(status) + ", LINK_ALIGNED " + hex(aligned));
      for (int link = 0; link < kLinks; ++link)
        if (!(aligned >> link & 1)) note("link " + std::to_string(link) + ": " + bench_.describe_link(link) +
                                         ", EYE " + hex(bench_.spi_read(kEye + link)));
      throw NotReady("no alignment");
    }
    bench_.run_until(bench_.now() + 10 * kMicro);
  }
  const uint32_t read_point = bench_.spi_read(kReadPoint);
  note(std::string(what) + ": ready at " + std::to_string(bench_.now() / 1000) + " ns, STATUS " + hex(status) +
       ", READ_POINT " + hex(read_point));

  // A returning link whose head is written before its previous trailers are
  // taken is hidden from the measurement that its alignment starts, which
  // then takes the full sequence (specification, Re-measurement)
  if (!(read_point & 0x100) && config_.head_spread_ns > 0 && std::strcmp(what, "startup") != 0) {
    note(std::string(what) + ": the read point is installed again");
    return wait_ready(limit, deadline, what);
  }
  if (!(read_point & 0x100)) fail(std::string(what) + ": READ_POINT not valid while STATUS says so");
  const uint32_t aligned = bench_.spi_read(kLinkAligned);
  if (aligned != ~dead_mask()) fail(std::string(what) + ": LINK_ALIGNED " + hex(aligned));
  return bench_.now();
}

// A dead link keeps STATUS bit 6 clear, and busy high with it, so the other
// links are checked in LINK_ALIGNED instead
bool TopTest::ready(uint32_t status) {
  if (config_.dead_links.empty()) return (status & kReady) == kReady && !(status & kBusyBit);
  constexpr uint32_t kOthers = kReady & ~(1u << 6);
  return (status & kOthers) == kOthers && bench_.spi_read(kLinkAligned) == ~dead_mask();
}

// COMMIT
uint16_t TopTest::commit(const ConfigWrite& set, const char* what) {
  for (int i = 0; i < kThresholds; ++i) bench_.spi_write(kThreshold + i, set.config.threshold[i]);
  for (int w = 0; w < kWorkingPoints; ++w) {
    bench_.spi_write(kRingFraction + w, set.config.ring_fraction[w]);
    bench_.spi_write(kHadFraction + w, set.config.had_fraction[w]);
  }
  for (const CoefficientWrite& c : set.coefficients) {
    Coefficient entry;
    entry.pedestal = uint8_t(c.pedestal);
    entry.gain = uint16_t(c.gain);
    bench_.spi_write(kCoefficient + 256 * c.unit + c.tower, entry.entry());
    shadow_[c.unit][c.tower] = entry;
  }
  shadow_config_ = set.config;
  if (set.accept_latency >= 0) bench_.spi_write(kAcceptLatency, uint32_t(set.accept_latency));

  // Read back one register and one entry of the shadow set
  const uint32_t t7 = bench_.spi_read(kThreshold + 6);
  if (t7 != set.config.threshold[6]) fail(std::string(what) + ": THRESHOLD_7 reads " + hex(t7));
  if (!set.coefficients.empty()) {
    const CoefficientWrite& c = set.coefficients.front();
    const uint32_t entry = bench_.spi_read(kCoefficient + 256 * c.unit + c.tower);
    if (entry != shadow_[c.unit][c.tower].entry())
      fail(std::string(what) + ": shadow coefficient reads " + hex(entry));
  }

  bench_.spi_write(kCommit, 1);
  const uint16_t before = current_number();
  const uint32_t status = bench_.spi_read(kCommitStatus);
  const uint16_t target = uint16_t(status >> 16);
  note(std::string(what) + ": COMMIT_STATUS " + hex(status) + " after event " + std::to_string(before));
  if ((status & 3) != 1) fail(std::string(what) + ": commit not pending or refused, COMMIT_STATUS " + hex(status));
  const int ahead = int(uint16_t(target - before));
  if (ahead < 3 || ahead > 5)
    fail(std::string(what) + ": target " + std::to_string(target) + " is " + std::to_string(ahead) +
         " events after the last complete frame");

  // The committed bank becomes active and the old active bank is the new shadow
  commits_.push_back({target, set.config, shadow_});
  if (set.accept_latency >= 0 && (status & 3) == 1) {
    const int index = int(uint16_t(target - bench_.event_number(0)));
    latency_.change(index, set.accept_latency);
    latency_changes_.push_back({index, set.accept_latency});
    note(std::string(what) + ": accept latency " + std::to_string(set.accept_latency) + " from event " +
         std::to_string(target));
  }
  std::swap(shadow_, active_);
  return target;
}

// The pending bit must clear within 4 + 8 events of the commit (readout
// protocol, Accept latency change), plus one event of clk_hk lag and the poll
void TopTest::wait_commit_done() {
  const uint64_t start = bench_.now();
  const uint64_t deadline = start + 100 * kMicro;
  const uint64_t bound = uint64_t(13 * bench_.event_period_ps()) + 4 * kMicro;
  while (bench_.spi_read(kCommitStatus) & 1) {
    if (bench_.now() > deadline) {
      fail("commit still pending after 100 us");
      return;
    }
    bench_.run_until(bench_.now() + 4 * kMicro);
  }
  char text[96];
  std::snprintf(text, sizeof text, "commit pending cleared within %.1f us", double(bench_.now() - start) / 1e6);
  note(text);
  if (bench_.now() - start > bound) fail(std::string(text) + ", bound 13 events plus the poll");
}

// Keeps the events around a commit's target inside the checked window
void TopTest::extend_to(uint16_t number, int events_after) {
  const int index = int(uint16_t(number - bench_.event_number(0)));
  checked_.back().last = std::max(checked_.back().last, index + events_after);
}

// RESET AND CLOCK LOSS
int TopTest::last_complete_before(uint64_t time) const {
  int index = checked_.back().first - 1;
  while (bench_.frame_start(index + 1) + 6 * kMicro <= time) ++index;
  return index;
}

// Checking resumes once the design reports ready again.  While a link side
// realigns, the other side's objects still flow, with the side's towers zero
// and its links bad.
void TopTest::recover(uint64_t effect, uint64_t restored, int side, const std::string& what) {
  checked_.back().last = std::min(checked_.back().last, last_complete_before(effect));
  const uint64_t ready = config_.keep_read_point
                             ? hold_read_point(restored, what)
                             : wait_ready(restored + 1000 * kMicro, restored + uint64_t(config_.timeout_us * 1e6),
                                          ("after " + what).c_str());
  uint64_t settled = ready + uint64_t(12 * bench_.event_period_ps());
  if (config_.accept_after_return >= 0 && bench_.return_index() >= 0)
    settled = std::min(settled, bench_.frame_start(bench_.return_index() + config_.accept_after_return) - 2 * kMicro);
  if (config_.accepts_whole_from >= 0)
    settled = std::min(settled, bench_.frame_start(accept_from_ + config_.accepts_whole_from) - 2 * kMicro);
  disturbed(effect > 2 * kMicro ? effect - 2 * kMicro : 0, settled);
  recovered_ps_ = ready;
  char text[128];
  std::snprintf(text, sizeof text, "ready %.1f us after %s", double(ready - restored) / 1e6, what.c_str());
  note(text);
  if (side >= 0) {
    int first = last_complete_before(effect) + 1;
    while (bench_.frame_start(first) < effect + 8 * kMicro) ++first;
    int last = first;
    while (bench_.frame_start(last + 1) + 60 * kMicro < ready) ++last;
    if (last > first + 2) {
      checked_.push_back({first, last, side});
      note("events " + std::to_string(bench_.event_number(first)) + " to " + std::to_string(bench_.event_number(last)) +
           " are checked with side " + std::to_string(side) + " unaligned");
    }
  }
  const int first = bench_.next_event_index() + 1;
  checked_.push_back({first, first + config_.post_reset_events - 1});
  if (config_.return_timed() && bench_.return_index() >= 0) split_after_return();
}

void TopTest::reset_domain() {
  const std::string& domain = config_.reset_domain;
  const int bit = domain == "alg" ? 0 : domain == "left" ? 1 : domain == "right" ? 2 : domain == "links" ? 4 : 3;
  bench_.spi_write(kControl, 1u << bit);
  const uint64_t reset_time = bench_.now();

  // First accesses as soon as the transfer ends, one SPI period apart
  const uint32_t status = bench_.spi(true, kStatus, 0, config_.spi_period_ns);
  const uint32_t id = bench_.spi(true, kId, 0, config_.spi_period_ns);
  const uint32_t read_point = bench_.spi(true, kReadPoint, 0, config_.spi_period_ns);
  note("reset " + domain + " at " + std::to_string(reset_time / 1000) + " ns, then STATUS " + hex(status) +
       ", ID " + hex(id) + ", READ_POINT " + hex(read_point));
  if (id != kIdValue) fail("ID reads " + hex(id) + " right after the " + domain + " reset");
  if (config_.keep_read_point) {
    observe_kept(status, false);
    observe_kept(read_point, true);
  }

  // The Ethernet domain has no part in the objects, so they never pause
  if (domain == "eth") {
    eth_resets_.push_back(reset_time);
    disturbed(reset_time - 2 * kMicro, reset_time + 2 * kMicro);
    checked_.back().last = bench_.next_event_index() + config_.post_reset_events;
    return;
  }
  if (config_.keep_read_point) {
    bool point = false;
    while (bench_.now() < reset_time + 10 * kMicro) watch_status(point);
  } else {
    bench_.run_until(bench_.now() + 10 * kMicro);
  }
  const int side = domain == "left" ? 0 : domain == "right" ? 1 : domain == "links" ? 2 : -1;
  if (domain == "alg") alg_reset_ps_ = reset_time;
  recover(reset_time, reset_time, side, domain + " reset");

  // With one side's numbers offset, the side of the winning link decides
  // which numbering the algorithm domain takes
  if (domain == "alg" && config_.offset_side >= 0) {
    const int reference = int(upset::value("map.control.selection_register.copy_a") >> 32) & 31;
    note("offset taken again from link " + std::to_string(reference) + ", on the " +
         (reference / 16 == config_.offset_side ? "side with the offset numbers" : "side with the right numbers"));
  }
}

void TopTest::drop_clock() {
  const int which = config_.drop_clock == "left" ? 0 : config_.drop_clock == "right" ? 1 : 2;
  if (config_.outage_reads) read_before_outage(which);
  if (config_.status_watch) read_point_before_drop_ = bench_.spi_read(kReadPoint);
  const uint64_t from = bench_.now() + 700000;
  const uint64_t to = from + uint64_t(config_.drop_us * 1e6);
  bench_.drop_clock(which, from, to);
  if (which < 2) {
    unsure_first_ = bench_.next_event_index() - 1;
    while (bench_.frame_start(unsure_first_) + uint64_t(bench_.event_period_ps()) <= from) ++unsure_first_;
    if (config_.return_timed()) watch_return();
  }
  if (config_.outage_packets && which < 2) {
    // Events whose frames lie wholly inside the outage, one period clear of the stop
    const uint64_t spread = uint64_t((config_.head_spread_ns + config_.skew_ps / 1000.0 + 1.0) * 1000.0);
    outage_.side = which;
    outage_.first = bench_.next_event_index();
    while (bench_.frame_start(outage_.first) < from + uint64_t(bench_.event_period_ps())) ++outage_.first;
    outage_.last = outage_.first - 1;
    while (bench_.frame_start(outage_.last + 2) + spread <= to) ++outage_.last;
    note("events " + std::to_string(bench_.event_number(outage_.first)) + " to " +
         std::to_string(bench_.event_number(outage_.last)) + " must leave with side " + std::to_string(which) +
         " missing");
  }
  if (config_.outage_reads) check_outage(which, from, to);
  if (config_.keep_read_point) {
    bool point = false;
    while (bench_.now() < to) watch_status(point);
  } else if (to > from + 20 * kMicro) {
    bench_.run_until(from + 12 * kMicro);
    note("STATUS " + hex(bench_.spi_read(kStatus)) + " during the outage");
  }
  bench_.run_until(to);

  uint64_t rise = 0;
  for (const PinChange& change : bench_.busy_changes())
    if (change.time >= from && change.value) {
      rise = change.time;
      break;
    }
  if (!rise) {
    fail(config_.drop_clock + " clock stopped for " + std::to_string(config_.drop_us) + " us and busy never rose");
  } else {
    char text[128];
    std::snprintf(text, sizeof text, "busy rose %.2f us after the %s clock stopped", double(rise - from) / 1e6,
                  config_.drop_clock.c_str());
    note(text);
    if (rise - from > 10 * kMicro) fail(std::string(text) + ", limit 10 us");
  }
  returned_ps_ = to;
  recover(from, to, which < 2 ? which : -1, config_.drop_clock + " clock return");
  if (!config_.return_timed() || which == 2) return;
  bench_.probe(0, nullptr);
  if (bench_.return_index() < 0) {
    fail("the " + config_.drop_clock + " links were never seen aligned again after the clock returned");
    return;
  }
  char text[192];
  std::snprintf(text, sizeof text, "%s links aligned again at %.1f us, event %u the first after it, right numbers from "
                "event %u", config_.drop_clock.c_str(), double(links_returned_ps_) / 1e6,
                unsigned(bench_.event_number(bench_.return_index())), unsigned(bench_.event_number(right_index())));
  note(text);
  if (config_.status_watch) watch_link_status();
}

// RUN
// Block and distributed RAM power up zero on the device, which is a valid
// codeword.  Verilator starts them random, and the reads of words not yet
// written would then count corrections that no upset caused.
static void zero_memories() {
  std::vector<std::pair<std::string, int>> memories;  // path and words
  for (int copy = 0; copy < 4; ++copy)
    for (int bank = 0; bank < 16; ++bank)
      memories.push_back(
          {"map.banks.copy[" + std::to_string(copy) + "].bank[" + std::to_string(bank) + "].block.memory", 512});
  for (int link = 0; link < kLinks; ++link)
    memories.push_back({std::string(link < 16 ? "link_left_side" : "link_right_side") + ".lane[" +
                            std::to_string(link % 16) + "].fifo.storage.memory",
                        512});
  for (int lane = 0; lane < 8; ++lane) memories.push_back({"lanes.lanes[" + std::to_string(lane) + "].list.store", 32});
  for (int column = 0; column < 8; ++column)
    for (int block = 0; block < 7; ++block)
      memories.push_back({"readout.buffer.column[" + std::to_string(column) + "].block[" + std::to_string(block) +
                              "].storage.memory",
                          512});
  for (const char* side : {"left", "right"})
    for (int link = 0; link < 16; ++link)
      memories.push_back({std::string("readout.") + side + ".file[" + std::to_string(link) + "].memory", 16});
  for (const auto& [memory, words] : memories) {
    const std::vector<int> zero(upset::read(memory, 0).size(), 0);
    for (int word = 0; word < words; ++word) upset::write(memory, zero, word);
  }
}

void TopTest::run() {
  zero_memories();
  if (config_.host_only()) {
    run_host_only();
    return;
  }
  bench_.run_until(4 * kMicro);
  // Without a known target the later events cannot be checked
  if (config_.early_commit_us >= 0 && !commit_early()) {
    dump_state();
    return;
  }
  wait_ready(uint64_t(config_.timeout_us * 1e6), uint64_t(config_.timeout_us * 1e6), "startup");
  const uint32_t id = bench_.spi_read(kId);
  if (id != kIdValue) fail("ID reads " + hex(id));
  start_accept();
  if (config_.readout()) {
    setup_readout();
    readout_before_ = read_counters(kReadoutCounters, 9);
  }
  if (!config_.upsets.empty() || config_.quiet_counters) {
    memory_before_ = read_counters(kMemoryCounters, 9);
    scrub_before_ = read_counters(kScrubCounters, 6);
  }
  const int first = bench_.next_event_index() + 1;
  if (config_.early_commit_us < 0) bench_.set_first_checked(first);
  checked_.push_back({first, first});

  std::set<int> watched;
  for (const InjectedError& e : config_.errors) watched.insert(e.link);
  if (config_.first_link_numbers > 0)
    for (int side = 0; side < 2; ++side) watched.insert(bench_.first_link(side));
  if (config_.number_jump_event >= 0) watched.insert(0);
  if (config_.offset_side >= 0)
    for (int pair = 0; pair < 16; ++pair) watched.insert(link_index(config_.offset_side, pair));
  if (config_.return_crc_events > 0)
    for (int link = 0; link < kLinks; ++link)
      if (config_.returning_links() >> link & 1) watched.insert(link);
  if (!watched.empty()) watched.insert(watched.count(0) ? 31 : 0);
  for (int link : watched) {
    counters_before_.push_back({link, bench_.spi_read(kCrcErrors + link)});
    counters_before_.push_back({link + 100, bench_.spi_read(kEventMismatch + link)});
  }

  if (config_.first.present && config_.early_commit_us < 0) {
    commit(config_.first, "first commit");
    wait_commit_done();
    if (!config_.first.coefficients.empty()) {
      const CoefficientWrite& c = config_.first.coefficients.front();
      const uint32_t entry = bench_.spi_read(kCoefficient + 256 * c.unit + c.tower);
      if (entry != shadow_[c.unit][c.tower].entry())
        fail("after the commit the shadow bank reads " + hex(entry) + ", not the old active entry");
    }
  }

  // Errors and mid-run actions count from here
  const int base = bench_.next_event_index() + 1;
  bench_.set_action_base(base);
  if (config_.number_jump_event >= 0) bench_.set_number_jump(base + config_.number_jump_event);
  checked_.back().last = base + config_.events - 1;
  note("checking events from " + std::to_string(bench_.event_number(first)) + ", actions from " +
       std::to_string(bench_.event_number(base)));
  if (config_.readout()) {
    accept_from_ = base;
    accept_to_ = 1 << 29;
  }
  if (config_.tear_reads > 0) check_tear();
  if (config_.readout_status_reads > 0) check_readout_status();

  for (int k = 0; k < config_.events; ++k) {
    bool upset = false;
    for (const UpsetSpec& u : config_.upsets) upset |= u.event == k;
    if (k != config_.second_event && k != config_.reset_event && k != config_.drop_event &&
        k != config_.measure_event && k != config_.margin_event && k != config_.slip_event && !upset)
      continue;
    bench_.run_until(bench_.frame_start(base + k));
    for (const UpsetSpec& u : config_.upsets)
      if (u.event == k) inject(u, base + k);
    if (k == config_.measure_event) measure_again();
    if (k == config_.margin_event) move_read_point();
    if (k == config_.second_event) {
      if (config_.illegal_commit) {
        bench_.spi_write(kThreshold + 2, 3000);
        bench_.spi_write(kThreshold + 3, 100);
        bench_.spi_write(kCommit, 1);
        const uint32_t status = bench_.spi_read(kCommitStatus);
        note("out-of-order set: COMMIT_STATUS " + hex(status));
        if ((status & 3) != 2) fail("an out-of-order threshold set was not refused, COMMIT_STATUS " + hex(status));
      }
      extend_to(commit(config_.second, "second commit"), 8);
      if (config_.second.accept_latency >= 0) wait_commit_done();
    }
    if (config_.keep_read_point && (k == config_.reset_event || k == config_.drop_event || k == config_.slip_event)) {
      kept_read_point_ = bench_.spi_read(kReadPoint);
      kept_from_ = bench_.now();
      note("READ_POINT " + hex(kept_read_point_) + " before the realignment");
      if (!(kept_read_point_ & 0x100)) fail("READ_POINT not valid before the realignment");
    }
    if (k == config_.reset_event) reset_domain();
    if (k == config_.drop_event) drop_clock();
    if (k == config_.slip_event) slip_link();
  }

  const Window& last = checked_.back();
  bench_.run_until(bench_.frame_start(last.last + 1) + 8 * kMicro);
  if (config_.readout()) {
    accept_to_ = last.last;
    settle_readout();
  } else if (config_.settle_us > 0) {
    bench_.run_until(bench_.now() + uint64_t(config_.settle_us * 1e6));
  }

  // A clk_alg reset drops the frames that arrive before the next read, and
  // that read takes the offset from the winning link, so the counts of the
  // events from the last output frame before the reset to the first after it
  // are unsure
  int unread_first = 0, unread_last = -1;
  if (alg_reset_ps_ && !counters_before_.empty()) {
    const CaptureResult capture = capture_frames(bench_.clock_edges(), bench_.data_changes());
    std::map<uint16_t, int> index_of;
    for (const auto& [index, event] : bench_.events()) index_of[event.input.event_number] = index;
    int before = -1, after = -1;
    for (const CapturedFrame& frame : capture.frames) {
      const auto found = index_of.find(frame.event_number);
      if (found == index_of.end()) continue;
      if (frame.header_start_ps < alg_reset_ps_) before = std::max(before, found->second);
      else if (after < 0 || found->second < after) after = found->second;
    }
    if (before < 0 || after < 0) {
      fail("no output frame on each side of the clk_alg reset to bound the events it left unread");
    } else {
      unread_first = before + 1;
      unread_last = after;
      note("the link counters may leave out events " + std::to_string(bench_.event_number(unread_first)) + " to " +
           std::to_string(bench_.event_number(unread_last)) + ", from the last output frame before the clk_alg "
           "reset to the first after it");
    }
  }
  for (const auto& [key, before] : counters_before_) {
    const int link = key % 100;
    const bool crc = key < 100;
    const uint32_t after = bench_.spi_read((crc ? kCrcErrors : kEventMismatch) + link);
    uint32_t expected_count = 0, unsure = 0;
    const bool returning = (config_.returning_links() >> link & 1) && unsure_first_ >= 0;
    for (const auto& [index, event] : bench_.events()) {
      if (index < checked_.front().first) continue;
      // Frames cut by the loss or read before the link found its word boundary again
      if (returning && index >= unsure_first_ && (bench_.return_index() < 0 || index < bench_.return_index())) {
        ++unsure;
        continue;
      }
      const ReceivedFrame frame = receive_frame(event.frames[link]);
      const bool counted = crc ? !frame.crc_ok : frame.event_number != event.input.event_number;
      if (index >= unread_first && index <= unread_last) {
        unsure += counted;
        continue;
      }
      expected_count += counted;
    }
    if (after - before < expected_count || after - before > expected_count + unsure)
      fail(std::string(crc ? "CRC_ERRORS[" : "EVENT_MISMATCH[") + std::to_string(link) + "] went from " +
           std::to_string(before) + " to " + std::to_string(after) + ", expected " + std::to_string(expected_count) +
           (unsure ? " to " + std::to_string(expected_count + unsure) : std::string()) + " more");
  }
  check_frames();
  if (config_.readout()) check_packets();
  if (!config_.upsets.empty() || config_.quiet_counters) check_upsets();
  if (!failures_.empty()) dump_state();
}

// On a failure the log gets the design's own view of the links
void TopTest::dump_state() {
  std::string busy = "busy changes (ns):";
  for (const PinChange& change : bench_.busy_changes())
    busy += " " + std::to_string(change.time / 1000) + (change.value ? "+" : "-");
  note(busy);
  note("ID " + hex(bench_.spi_read(kId)) + ", STATUS " + hex(bench_.spi_read(kStatus)) + ", LINK_ALIGNED " + hex(bench_.spi_read(kLinkAligned)) +
       ", LINK_STATUS " + hex(bench_.spi_read(kLinkStatus)) + ", FIFO_SLIPS " + hex(bench_.spi_read(kFifoSlips)) +
       ", READ_POINT " + hex(bench_.spi_read(kReadPoint)));
  for (int link = 0; link < kLinks; ++link)
    note("link " + std::to_string(link) + ": " + bench_.describe_link(link) + ", EYE " +
         hex(bench_.spi_read(kEye + link)));
}


// READOUT
// A write of any value clears a counter, which undoes the counts of the
// startup, when FIFO and list words are read before they were ever written
std::map<uint32_t, uint32_t> TopTest::read_counters(uint32_t base, int count) {
  std::map<uint32_t, uint32_t> values;
  if (!cleared_.count(base)) {
    for (int i = 0; i < count; ++i) bench_.spi_write(base + uint32_t(i), 0);
    cleared_.insert(base);
  }
  for (int i = 0; i < count; ++i) values[base + uint32_t(i)] = bench_.spi_read(base + uint32_t(i));
  return values;
}

// A read that no responder answers returns all ones, which no counter can hold
void TopTest::check_counter(const std::string& name, uint32_t before, uint32_t after, uint32_t low, uint32_t high) {
  if (before == 0xFFFFFFFFu || after == 0xFFFFFFFFu) {
    fail(name + " reads all ones, so no register answers at its address");
    return;
  }
  const uint32_t delta = after - before;
  char text[160];
  std::snprintf(text, sizeof text, "%s went up by %u, from %u to %u", name.c_str(), delta, before, after);
  if (delta < low || delta > high) {
    fail(std::string(text) + (low == high ? ", expected " + std::to_string(low)
                                          : ", expected " + std::to_string(low) + " to " + std::to_string(high)));
  } else if (delta) {
    note(text);
  }
}

void TopTest::setup_readout() {
  // The PHY stays in reset until READOUT_CONTROL releases it
  if (bench_.phy_reset_changes().empty() || bench_.phy_reset_changes().back().value != 0 ||
      bench_.phy_reset_changes().size() != 1)
    fail("phy_reset_n did not stay low from power-up until READOUT_CONTROL bit 0 was set");

  ReadoutConfig& c = readout_config_;
  if (config_.readout_registers) {
    c.source_mac_high = 0x0000021A;
    c.source_mac_low = 0x2B3C4D5E;
    c.dest_mac_high = 0x00000090;
    c.dest_mac_low = 0x0A0B0C0D;
    c.source_ip = 0x0A000105;
    c.dest_ip = 0x0A0001FE;
    c.udp_ports = 0x30393039 ^ 0x00010000;
    const uint32_t values[] = {c.source_mac_high, c.source_mac_low, c.dest_mac_high, c.dest_mac_low,
                               c.source_ip,       c.dest_ip,        c.udp_ports};
    for (int i = 0; i < 7; ++i) bench_.spi_write(kSourceMacHigh + uint32_t(i), values[i]);
    for (int i = 0; i < 7; ++i) {
      const uint32_t read = bench_.spi_read(kSourceMacHigh + uint32_t(i));
      if (read != values[i]) fail("readout register " + hex(kSourceMacHigh + uint32_t(i)) + " reads " + hex(read) +
                                  " after writing " + hex(values[i]));
    }
  } else {
    const uint32_t values[] = {c.source_mac_high, c.source_mac_low, c.dest_mac_high, c.dest_mac_low,
                               c.source_ip,       c.dest_ip,        c.udp_ports};
    for (int i = 0; i < 7; ++i) {
      const uint32_t read = bench_.spi_read(kSourceMacHigh + uint32_t(i));
      if (read != values[i]) fail("readout register " + hex(kSourceMacHigh + uint32_t(i)) + " reads " + hex(read) +
                                  " at reset, expected " + hex(values[i]));
    }
  }
  // BUSY_LEVEL resets to 9, the rule L + R + 3 for L = 4 and R = 2; a case
  // that runs at a longer accept latency sets the rule's level for the longest one
  uint32_t level = bench_.spi_read(kBusyLevel);
  if (level != 9) fail("BUSY_LEVEL reads " + hex(level) + " at reset, expected 9");
  const int longest = std::max({4, config_.first.accept_latency, config_.second.accept_latency});
  if (longest > 4) {
    bench_.spi_write(kBusyLevel, uint32_t(busy_level(longest, config_.busy_reaction)));
    level = bench_.spi_read(kBusyLevel);
    note("BUSY_LEVEL set to " + std::to_string(level) + " for an accept latency of " + std::to_string(longest));
    if (level != uint32_t(busy_level(longest, config_.busy_reaction))) fail("BUSY_LEVEL reads " + hex(level));
  }

  const uint64_t release = bench_.now();
  bench_.spi_write(kReadoutControl, 1);
  bench_.run_until(bench_.now() + kMicro);
  const auto& changes = bench_.phy_reset_changes();
  if (changes.empty() || changes.back().value != 1 || changes.back().time < release)
    fail("phy_reset_n not high 1 us after READOUT_CONTROL bit 0 was set");
  const uint32_t control = bench_.spi_read(kReadoutControl);
  if (control != 1) fail("READOUT_CONTROL reads " + hex(control));
  if (config_.mdio) check_mdio();
}

// One write and one read frame through the MDIO register and the PHY model
void TopTest::check_mdio() {
  auto wait_idle = [&](const char* what) {
    const uint64_t deadline = bench_.now() + 200 * kMicro;
    uint32_t value = 0;
    while (((value = bench_.spi_read(kMdio)) >> 31) & 1) {
      if (value == 0xFFFFFFFFu && bench_.now() > deadline) break;
      if (bench_.now() > deadline) break;
      bench_.run_until(bench_.now() + 10 * kMicro);
    }
    if (value >> 31) fail(std::string("MDIO still busy 200 us after the ") + what + ", reads " + hex(value));
    return value;
  };
  const size_t frames_before = bench_.phy.frames.size();
  bench_.spi_write(kMdio, (1u << 21) | (4u << 16) | 0x1DE1);
  wait_idle("write frame");
  bench_.spi_write(kMdio, (1u << 31) | (1u << 21) | (2u << 16));
  const uint32_t read = wait_idle("read frame");
  const auto& frames = bench_.phy.frames;
  if (frames.size() != frames_before + 2) {
    fail("the PHY saw " + std::to_string(frames.size() - frames_before) + " management frames, expected 2");
  } else {
    const MdioFrame& write = frames[frames_before];
    const MdioFrame& answer = frames[frames_before + 1];
    if (write.read || write.phy != 1 || write.reg != 4 || write.data != 0x1DE1 || !write.turnaround_ok)
      fail("MDIO write frame arrived as phy " + std::to_string(write.phy) + " register " + std::to_string(write.reg) +
           " data " + hex(write.data) + (write.read ? " as a read" : ""));
    if (!answer.read || answer.phy != 1 || answer.reg != 2)
      fail("MDIO read frame arrived as phy " + std::to_string(answer.phy) + " register " + std::to_string(answer.reg));
  }
  if ((read & 0xFFFF) != bench_.phy.registers[2])
    fail("MDIO read returns " + hex(read) + ", the PHY sent " + hex(bench_.phy.registers[2]));
  for (const std::string& e : bench_.phy.errors) fail("MDIO: " + e);
  if (bench_.mdio_contention) fail("mdio driven by the design and the PHY at once");
  if (bench_.phy.rising_edges < 2) {
    fail("mdc never toggled");
    return;
  }
  char text[128];
  std::snprintf(text, sizeof text, "MDIO frames checked, shortest mdc period %.1f ns",
                double(bench_.phy.min_period_ps) / 1000.0);
  note(text);
  if (bench_.phy.min_period_ps < 396000 || bench_.phy.min_period_ps > 404000)
    fail(std::string(text) + ", expected 400 ns while a frame runs");
}

// The first frame seen after startup fixes the prediction of every later
// header at the pins, from which accept is driven and upsets are timed.
// Without an accept pattern the pin stays low.
void TopTest::start_accept() {
  CaptureResult capture = capture_frames(bench_.clock_edges(), bench_.data_changes());
  for (int attempt = 0; attempt < 5 && (!capture.ok || capture.frames.empty()); ++attempt) {
    bench_.run_until(bench_.now() + 10 * kMicro);
    capture = capture_frames(bench_.clock_edges(), bench_.data_changes());
  }
  if (!capture.ok || capture.frames.empty()) throw std::runtime_error("no output frame to time the accepts from");
  const CapturedFrame& last = capture.frames.back();
  int index = -1;
  for (const auto& [i, event] : bench_.events())
    if (event.input.event_number == last.event_number) index = i;
  if (index < 0) throw std::runtime_error("last output frame has an unknown event number");
  int next = index + 1;
  while (last.header_start_ps + uint64_t(double(next - index) * bench_.event_period_ps()) < bench_.now() + 100000) ++next;
  std::function<int(int)> level;
  if (config_.readout()) level = [this](int frame) { return accept_level(frame); };
  bench_.drive_accept(last.header_start_ps + uint64_t(double(next - index) * bench_.event_period_ps()), next, level);
}

// Level for the output frame of event index frame.  Frames whose sample
// decides no event get a level from a fixed hash, so that a design which
// uses them shows it.
int TopTest::accept_level(int frame) {
  const int64_t event = latency_.event_sampled_at(frame);
  if (event == INT64_MIN) return int((uint32_t(frame) * 2654435761u) >> 31);
  const int index = int(event);
  const auto found = levels_.find(index);
  if (found != levels_.end()) return found->second;

  int level = 0;
  if (index >= accept_from_ && index <= accept_to_) {
    const int offset = index - accept_from_;
    for (const auto& range : config_.accept_ranges) level |= offset >= range.first && offset <= range.second;
    if (config_.accept_probability > 0) {
      Random random(config_.seed * 1315423911ull + uint64_t(index));
      level |= random.unit() < config_.accept_probability;
    }
    for (const auto& gap : config_.accept_gaps) level &= !(offset >= gap.first && offset <= gap.second);
    if (config_.accept_after_return >= 0 &&
        (bench_.return_index() < 0 || index < bench_.return_index() + config_.accept_after_return))
      level = 0;

    // The trigger honours busy after its reaction time
    const uint64_t start = bench_.frame_start(index);
    const uint64_t reaction = uint64_t(config_.busy_reaction * bench_.event_period_ps());
    if (level && config_.honour_busy && start > reaction && bench_.busy_at(start - reaction)) {
      withheld_[index] = 1;
      level = 0;
    }
  }
  levels_[index] = level;
  return level;
}

void TopTest::disturbed(uint64_t from, uint64_t to) { disturbances_.push_back({from, to}); }

// CONTROL bit 5: the read point is measured again beside normal reading
void TopTest::measure_again() {
  const uint32_t before = bench_.spi_read(kReadPoint);
  bench_.spi_write(kControl, 1u << 5);
  const uint64_t at = bench_.now();
  bench_.run_until(at + 20 * kMicro);
  const uint32_t after = bench_.spi_read(kReadPoint);
  const uint32_t status = bench_.spi_read(kStatus);
  note("measure again at " + std::to_string(at / 1000) + " ns: READ_POINT " + hex(before) + " then " + hex(after) +
       ", STATUS " + hex(status));
  if ((after & 0x1FF) != (before & 0x1FF)) fail("READ_POINT moved from " + hex(before) + " to " + hex(after));
}

// READ_MARGIN written and CONTROL bit 5 set, once per move.  Every event read
// before the decision keeps its frame, and the first read at the new R is
// four to six periods after the last at the old one (specification,
// Re-measurement), so the unread events form one run of three to five.
void TopTest::move_read_point() {
  if (config_.margins.empty()) throw std::runtime_error("margin_moves without margins");
  int margin = 4;
  for (int move = 0; move < config_.margin_moves; ++move) {
    const int next = config_.margins[size_t(move) % config_.margins.size()];
    const uint32_t before = bench_.spi_read(kReadPoint);
    checked_.back().last = bench_.next_event_index() - 1;
    const int first = bench_.next_event_index();
    bench_.spi_write(kReadMargin, uint32_t(next));
    bench_.spi_write(kControl, 1u << 5);
    const uint64_t deadline = bench_.now() + 100 * kMicro;
    uint32_t after = before;
    while (bench_.now() < deadline) {
      bench_.run_until(bench_.now() + 2 * kMicro);
      after = bench_.spi_read(kReadPoint);
      if ((after & 0x100) && (after & 0xFF) != (before & 0xFF)) break;
    }
    const int last = bench_.next_event_index() + 1;
    const int from = int(before & 0xFF), to = int(after & 0xFF);
    const int moved = ((to - from) % 150 + 150) % 150, wanted = ((next - margin) % 150 + 150) % 150;
    const int error = std::min((moved - wanted + 150) % 150, (wanted - moved + 150) % 150);
    if (!(after & 0x100) || error > 1) {
      fail("READ_MARGIN " + std::to_string(margin) + " to " + std::to_string(next) + ": READ_POINT " + hex(before) +
           " then " + hex(after) + " after " + std::to_string((bench_.now() - (deadline - 100 * kMicro)) / kMicro) +
           " us");
      return;
    }
    note("READ_MARGIN " + std::to_string(next) + " written at " + std::to_string((deadline - 100 * kMicro) / 1000) +
         " ns, READ_POINT " + hex(after) + " at " + std::to_string(bench_.now() / 1000) + " ns");
    moves_.push_back({first, last, from, to});
    margin = next;
    checked_.push_back({last + 1, last + 2});
    bench_.run_until(bench_.frame_start(last + 3));
  }
  note(std::to_string(moves_.size()) + " moves of the read point, READ_POINT now " + hex(bench_.spi_read(kReadPoint)));
  checked_.back().last = checked_.back().first + 3;
}

void TopTest::check_moves(const std::map<int, const CapturedFrame*>& frame_of) {
  for (const Move& move : moves_) {
    int unread = 0, runs = 0;
    for (int index = move.first; index <= move.last; ++index) {
      const auto found = frame_of.find(index);
      const SentEvent* event = bench_.event_at(index);
      if (found == frame_of.end() || !event) {
        runs += unread == 0 || frame_of.count(index - 1);
        ++unread;
        continue;
      }
      const EventOutput model = expected(*event);
      for (int w = 0; w < kOutputWords; ++w) {
        if (found->second->words[w] == model.output_frame[w]) continue;
        fail("R " + std::to_string(move.read_point_before) + " to " + std::to_string(move.read_point_after) +
             ": event " + std::to_string(event->input.event_number) + " word " + std::to_string(w) + ": got " +
             hex(found->second->words[w]) + " expected " + hex(model.output_frame[w]));
        break;
      }
    }
    std::string missing;
    for (int index = move.first; index <= move.last; ++index)
      if (!frame_of.count(index)) missing += " " + std::to_string(bench_.event_number(index));
    note("R " + std::to_string(move.read_point_before) + " to " + std::to_string(move.read_point_after) +
         ", events " + std::to_string(bench_.event_number(move.first)) + " to " +
         std::to_string(bench_.event_number(move.last)) + ", without a frame:" + missing);
    if (unread < 3 || unread > 5 || runs != 1)
      fail("R " + std::to_string(move.read_point_before) + " to " + std::to_string(move.read_point_after) + ": " +
           std::to_string(unread) + " events without a frame in " + std::to_string(runs) + " runs between " +
           std::to_string(bench_.event_number(move.first)) + " and " + std::to_string(bench_.event_number(move.last)) +
           ", expected one run of 3 to 5");
  }
}

void TopTest::settle_readout() {
  // No accept for events after the checked ones, then time for the MAC to drain
  int accepted = 0;
  for (const auto& [index, level] : levels_) accepted += level && index <= accept_to_;
  const uint64_t drain = uint64_t(std::max(0, accepted) * 22 * kMicro);
  const uint64_t end = bench_.header_time(accept_to_ + latency_.latency_of(accept_to_) + 1) + 2 * kMicro;
  bench_.run_until(std::max(bench_.now(), end));
  const uint64_t limit = bench_.now() + drain + uint64_t(config_.settle_us * 1e6) + 30 * kMicro;
  uint64_t quiet_since = bench_.now();
  size_t frames = bench_.rgmii.frames.size();
  while (bench_.now() < limit) {
    bench_.run_until(bench_.now() + 10 * kMicro);
    if (bench_.rgmii.frames.size() != frames) {
      frames = bench_.rgmii.frames.size();
      quiet_since = bench_.now();
    }
    if (bench_.now() - quiet_since > 60 * kMicro && bench_.now() >= end + uint64_t(config_.settle_us * 1e6)) break;
  }
}

void TopTest::check_packets() {
  bench_.rgmii.finish();
  ReadoutExpectation expect;
  expect.config = readout_config_;
  expect.sequence_resets.push_back(0);
  for (uint64_t reset : eth_resets_) expect.sequence_resets.push_back(reset);
  for (uint64_t reset : eth_resets_) expect.cut_windows.push_back({reset > 12 * kMicro ? reset - 12 * kMicro : 0, reset + kMicro});

  // Events whose store or decision overlaps a disturbance may be missing and are not clean
  auto touched = [&](int index) {
    const uint64_t from = bench_.frame_start(index) > 2 * kMicro ? bench_.frame_start(index) - 2 * kMicro : 0;
    const uint64_t to = bench_.header_time(index + latency_.latency_of(index)) + 2 * kMicro;
    for (const auto& d : disturbances_)
      if (d.first < to && d.second > from) return true;
    for (const Window& w : checked_)
      if (w.unaligned_side >= 0 && index >= w.first - 2 && index <= w.last + 2) return true;
    return false;
  };
  for (const auto& [index, event] : bench_.events())
    if (index >= accept_from_ - 8) expect.sent[index] = {event.input.event_number, raw_towers(event.frames)};
  int accepted = 0, rejects = 0, withheld = 0;
  std::string accepted_numbers;
  for (size_t i = 0; i < latency_changes_.size(); ++i) rejects += int(latency_.rejects_at(i));
  for (const auto& [index, event] : bench_.events()) {
    const auto level = levels_.find(index);
    const bool high = level != levels_.end() && level->second;
    const Decision decision = latency_.decide(index, high);
    if (decision != Decision::Accept) {
      expect.rejected[event.input.event_number] = index;
      continue;
    }
    ExpectedEvent e;
    e.index = index;
    e.number = event.input.event_number;
    e.raw = raw_towers(event.frames);
    // An event stored before a clk_eth reset may have been waiting for the MAC, and is never resent
    bool lost = false;
    for (uint64_t reset : eth_resets_) lost |= bench_.frame_start(index) < reset + 2 * kMicro;
    e.required = !touched(index) && !lost;
    e.clean = !touched(index);
    if (index == buffer_upset_.first && buffer_upset_.second) e.double_error_side = 0;
    if (e.clean) e.link_status = expected(event).link_status;
    if (config_.status_clear_events >= 0 && bench_.return_index() >= 0 && index >= right_index() &&
        index <= right_index() + config_.status_clear_events)
      e.status_may_set = config_.returning_links();
    if (index >= outage_.first && index <= outage_.last) {
      EventInput input = event.input;
      for (int pair = 0; pair < 16; ++pair) input.errors[link_index(outage_.side, pair)].misaligned = true;
      e.required = e.clean = true;
      e.dead_side = outage_.side;
      e.link_status = run_event(input).link_status;
    }
    expect.events.push_back(e);
    ++accepted;
    accepted_numbers += " " + std::to_string(e.number);
  }
  if (accepted > 0) note("accepted events:" + accepted_numbers);
  for (const auto& w : withheld_) withheld += w.second;

  // A needed accept that busy withheld leaves the case without its point
  for (const auto& range : config_.accepts_needed)
    for (int offset = range.first; offset <= range.second; ++offset) {
      const int index = accept_from_ + offset;
      const auto level = levels_.find(index);
      if (level == levels_.end() || !level->second || latency_.decide(index, true) != Decision::Accept)
        fail("event " + std::to_string(bench_.event_number(index)) + " (action event " + std::to_string(offset) +
             ") was not accepted" + (withheld_.count(index) ? " because busy was high" : "") +
             ", and the case needs it");
    }

  const ReadoutCheckResult result = check_readout(bench_.rgmii.frames, expect);
  int shown = 0;
  for (const std::string& e : result.errors)
    if (shown++ < 20) fail("readout: " + e);
  if (result.errors.size() > 20) fail("readout: " + std::to_string(result.errors.size() - 20) + " more errors");
  char text[256];
  std::snprintf(text, sizeof text,
                "readout: %d accepted events expected, %d sent in %d packets, %d optional events missing, %d packets "
                "cut short, %d latency rejects, %d accepts withheld for busy",
                accepted, result.events_sent, result.packets, result.optional_missing, result.cut_short, rejects,
                withheld);
  note(text);
  if (bench_.rgmii.min_hold_ps < 1e17) {
    std::snprintf(text, sizeof text, "rgmii: %llu txc edges, period %.3f to %.3f ns, setup %.2f ns, hold %.2f ns",
                  (unsigned long long)bench_.rgmii.edges, double(bench_.rgmii.min_period_ps) / 1000.0,
                  double(bench_.rgmii.max_period_ps) / 1000.0, bench_.rgmii.min_setup_ps / 1000.0,
                  bench_.rgmii.min_hold_ps / 1000.0);
    note(text);
  } else {
    note("rgmii: " + std::to_string(bench_.rgmii.edges) + " txc edges, data never changed");
  }
  if (accepted > 0 && bench_.rgmii.edges == 0) fail("rgmii_txc never toggled");
  if (bench_.rgmii.edges > 0 && (bench_.rgmii.min_setup_ps < 1200 || bench_.rgmii.min_hold_ps < 1200))
    fail("rgmii data changes less than 1.2 ns from a txc edge");
  if (bench_.rgmii.min_period_ps < 7900 && bench_.rgmii.edges > 0) fail("rgmii_txc faster than 125 MHz");
  if (!result.first_packet_ps.empty() && returned_ps_) {
    for (const auto& [index, time] : result.first_packet_ps)
      if (bench_.frame_start(int(index)) > returned_ps_) {
        std::snprintf(text, sizeof text, "first packet of an event sent after the return %.1f us after it (event %d)",
                      double(time - returned_ps_) / 1e6, int(bench_.event_number(int(index))));
        note(text);
        break;
      }
  }

  // Counters against the run, when nothing disturbed the readout
  const std::map<uint32_t, uint32_t> after = read_counters(kReadoutCounters, 9);
  for (int i = 0; i < 9; ++i) {
    const uint32_t address = kReadoutCounters + uint32_t(i);
    const std::string name = kReadoutCounterNames[i];
    const uint32_t before = readout_before_[address], now = after.at(address);
    const bool quiet = disturbances_.empty() && eth_resets_.empty();
    // Events that start while clk_alg is held in reset are not stored and count as drops
    if (name == "READOUT_DROPS") check_counter(name, before, now, 0, quiet ? 0 : 0xFFFF);
    else if (name == "LATENCY_REJECTS") check_counter(name, before, now, uint32_t(rejects), uint32_t(rejects));
    else if (name == "PACKETS_SENT" && quiet)
      check_counter(name, before, now, uint32_t(2 * result.events_sent), uint32_t(2 * result.events_sent));
    else if (name == "ACCEPTS" && quiet) check_counter(name, before, now, uint32_t(accepted), uint32_t(accepted));
    else if ((name == "READOUT_CORRECTED" || name == "READOUT_UNCORRECTABLE") && !injections_.empty()) continue;
    // After a backward move of the numbering every decision must still find its slot
    else if (name == "DECISIONS_DROPPED" && config_.number_jump_event >= 0 && int16_t(config_.number_jump) < 0)
      check_counter(name, before, now, 0, 0);
    // The event where the numbering jumps is stored under its frames' number and decided under the old one
    else if ((name == "DECISIONS_DROPPED" || name == "READOUT_ORPHANS") && config_.number_jump_event >= 0)
      check_counter(name, before, now, 0, 0xFFFF);
    else if (quiet) check_counter(name, before, now, 0, 0);
    else check_counter(name, before, now, 0, 0xFFFF);
  }

  // Busy from the slot level
  const uint32_t status = bench_.spi_read(kReadoutStatus);
  note("READOUT_STATUS " + hex(status) + " at the end");
  // Once the MAC has drained, only the events awaiting a decision hold slots:
  // the decision of event m comes about 1.7 us into the frame of m + L + 1,
  // so L + 1 or L + 2 events, and one more while the next store starts
  const int latency = latency_.latency_of(1 << 29);
  const int free = int(status & 0x1F);
  if (free < kSlots - latency - 3 || free > kSlots - latency - 1)
    fail("READOUT_STATUS shows " + std::to_string(free) + " free slots after the MAC drained, expected " +
         std::to_string(kSlots - latency - 3) + " to " + std::to_string(kSlots - latency - 1));
  if (config_.expect_busy) {
    bool rose = false;
    for (const PinChange& change : bench_.busy_changes())
      rose |= change.value && change.time > bench_.frame_start(accept_from_);
    if (!rose) fail("busy never rose while the accept burst filled the slots");
    if (!withheld) fail("the trigger never had to withhold an accept for busy");
  }
}

// UPSETS
// Each kind names where its bit lands.  A map word is flipped in all three
// slots of one bank copy, because the bench cannot tell which slot holds an
// event: the slot being written next and the one scanned last are rewritten
// before they are read, so exactly one flipped word is read.
static std::string side_name(int link) { return link < 16 ? "link_left_side" : "link_right_side"; }

void TopTest::inject(const UpsetSpec& spec, int index) {
  Injection in;
  in.spec = spec;
  in.index = index;
  const bool two = spec.bits == 2;
  try {
    if (spec.kind == "map") {
      // Tower eta 30, phi p: bank (p + 2) mod 16, word 40 + 20 (p >= 16) + 10,
      // written about 62 cycles after R and scanned after R + 130
      const int copy = spec.where & 3, phi = (8 * copy + 3) & 31;
      const int bank = (phi + 2) % 16, word = 40 + 20 * (phi >= 16) + 10;
      in.path = "map.banks.copy[" + std::to_string(copy) + "].bank[" + std::to_string(bank) + "].block.memory";
      in.positions = two ? std::vector<int>{1, 2} : std::vector<int>{upset::data_position(8)};
      bench_.run_until(bench_.header_time(in.index) - 2 * kMicro);
      for (int slot = 0; slot < 3; ++slot) upset::flip(in.path, in.positions, 128 * slot + word);
      in.word = 128 * 0 + word;
    } else if (spec.kind == "fifo") {
      // The entry written last, while at least one older entry is still in
      // the RAM, so that the read stages have not fetched it yet
      const int link = spec.where & 31;
      const std::string fifo = side_name(link) + ".lane[" + std::to_string(link % 16) + "].fifo";
      in.path = fifo + ".storage.memory";
      bench_.run_until(bench_.frame_start(in.index) + kMicro);
      auto binary = [](uint64_t gray) {
        uint64_t value = 0;
        for (; gray; gray >>= 1) value ^= gray;
        return value;
      };
      uint64_t written = 0, fetched = 0;
      for (int attempt = 0; attempt < 400; ++attempt) {
        written = binary(upset::value(fifo + ".write_gray"));
        fetched = binary(upset::value(fifo + ".fetch_gray"));
        if (((written - fetched) & 63) >= 2) break;
        bench_.run_until(bench_.now() + 2000);
      }
      if (((written - fetched) & 63) < 2) throw std::runtime_error("no link FIFO entry waited in the RAM to be upset");
      // The RAM words are addressed by the Gray pointer
      const uint64_t last = (written - 1) & 63;
      in.word = int(last ^ (last >> 1));
      in.positions = two ? std::vector<int>{1, 2} : std::vector<int>{upset::data_position(3)};
      upset::flip(in.path, in.positions, in.word);
    } else if (spec.kind == "coeff") {
      // Tower 40 of the unit, in the bank it reads; gain bit 7 for one bit
      const int link = spec.where & 31;
      const std::string unit = side_name(link) + ".lane[" + std::to_string(link % 16) + "].unit";
      in.path = unit + ".coefficients.memory";
      const int bank = int(upset::value(unit + ".bank"));
      const int position = two ? 1 : upset::data_position(15);
      in.word = 256 * bank + 2 * 40 + (position >= 18);
      in.positions = two ? std::vector<int>{1, 2} : std::vector<int>{position % 18};
      in.original = upset::read(in.path, in.word);
      upset::flip(in.path, in.positions, in.word);
    } else if (spec.kind == "list") {
      // Every word of one lane's store, both event banks, one data bit each,
      // just after the lists of the event are published and while the merge
      // still pops them (from R + 278 to R + 310, the header at R + 300)
      const int lane = spec.where & 7;
      in.path = "lanes.lanes[" + std::to_string(lane) + "].list.store";
      in.positions = two ? std::vector<int>{20, 21} : std::vector<int>{20};
      bench_.run_until(bench_.header_time(in.index) - 150000);
      for (int word = 0; word < 32; ++word) upset::flip(in.path, in.positions, word);
    } else if (spec.kind == "tmr") {
      const std::string registers[] = {"registers.accept_latency_register", "lanes.scan_counter"};
      in.path = registers[spec.where & 1];
      in.positions = {0};
      upset::flip(in.path + ".copy_a", in.positions);
      in.original = upset::read(in.path + ".copy_a");
    } else if (spec.kind == "datapath") {
      // The framer's running CRC in the middle of a frame, so that exactly
      // that event's trailer must be wrong and the next frame starts clean
      in.path = "framer.crc";
      in.positions = {5};
      bench_.run_until(bench_.header_time(in.index) + 300000);
      upset::flip(in.path, in.positions);
    } else if (spec.kind == "buffer") {
      // Word 20 of column 1 (EM of tower 10 on pair 2, eta 2, phi 10) in the
      // slot that holds the event, found by its content once the store is
      // complete (looked for each microsecond from 4 us after the frame
      // start) and long before the MAC reaches it
      const int column = 1, index = 20;
      bench_.run_until(bench_.frame_start(in.index) + 4 * kMicro);
      const SentEvent* event = bench_.event_at(in.index);
      if (!event) throw std::runtime_error("event of the buffer upset is gone");
      const RawEvent raw = raw_towers(event->frames);
      // Words 0 to 127 of slot s sit at 128 s, words 128 to 159 at 2,816 + 32 s
      auto address_of = [](int slot, int word) { return word < 128 ? 128 * slot + word : 2816 + 32 * slot + word - 128; };
      auto path_of = [&](int address) {
        return "readout.buffer.column[" + std::to_string(column) + "].block[" + std::to_string(address >> 9) +
               "].storage.memory";
      };
      auto data_of = [](const std::vector<int>& code) {
        uint32_t data = 0;
        for (int bit = 0; bit < 16; ++bit) data |= uint32_t(code[size_t(upset::data_position(bit))]) << bit;
        return data;
      };
      int found = -1, best = 0;
      for (int attempt = 0; attempt < 20 && found < 0; ++attempt) {
        if (attempt) bench_.run_until(bench_.now() + kMicro);
        for (int slot = 0; slot < kSlots && found < 0; ++slot) {
          int matched = 0;
          for (int word = 0; word < 160; ++word) {
            const int pair = 2 * column + (word & 1), n = word / 2;
            const int eta = n / 4, phi = 4 * pair + n % 4;
            const uint32_t want = uint32_t(raw.em[eta][phi]) << 8 | raw.hadronic[eta][phi];
            const int address = address_of(slot, word);
            matched += data_of(upset::read(path_of(address), address & 511)) == want;
          }
          best = std::max(best, matched);
          if (matched == 160) found = slot;
        }
      }
      if (found < 0)
        throw std::runtime_error("no readout slot holds the towers of the event, at best " + std::to_string(best) +
                                 " of 160 words of column 1 match");
      const int address = address_of(found, index);
      in.path = path_of(address);
      in.word = address & 511;
      in.positions = two ? std::vector<int>{1, 2} : std::vector<int>{upset::data_position(12)};
      upset::flip(in.path, in.positions, in.word);
      buffer_upset_ = {in.index, two ? 1 : 0};
    } else if (spec.kind == "file") {
      // Entry 10 of the tower file of left link 2 (EM of tower 10, eta 2,
      // phi 10, word 20 of column 1) between its write and its read. The
      // entry last held tower 74 of the event before, which was read long
      // ago. It is marked with the byte inverted at the frame start and
      // flipped in the nanosecond after the link writes the byte, at least
      // two link cycles before the tower is published.
      const int tower = 10;
      in.path = "readout.left.file[2].memory";
      in.word = tower;
      bench_.run_until(bench_.frame_start(in.index));
      const SentEvent* event = bench_.event_at(in.index);
      for (int step = 0; step < 100 && !event; ++step) {
        bench_.run_until(bench_.now() + 1000);
        event = bench_.event_at(in.index);
      }
      if (!event) throw std::runtime_error("event of the tower file upset never started");
      const RawEvent raw = raw_towers(event->frames);
      const uint32_t byte = raw.em[tower / 4][8 + tower % 4];
      std::vector<int> entry = upset::read(in.path, in.word);
      for (int bit = 0; bit < 8; ++bit) entry[size_t(bit)] = int(((byte ^ 0xFF) >> bit) & 1);
      upset::write(in.path, entry, in.word);
      bool written = false;
      for (int step = 0; step < 3000 && !written; ++step) {
        bench_.run_until(bench_.now() + 1000);
        written = (upset::value(in.path, in.word) & 0xFF) == byte;
      }
      if (!written) throw std::runtime_error("the link never wrote tower 10 into its file entry");
      // Byte bit 3 is data bit 11 of the buffer word; share bits 1 and 2 are its check bits 1 and 2
      in.positions = two ? std::vector<int>{9, 10} : std::vector<int>{3};
      upset::flip(in.path, in.positions, in.word);
      buffer_upset_ = {in.index, two ? 1 : 0};
    }
  } catch (const std::exception& e) {
    in.error = e.what();
    fail(spec.kind + " upset: " + in.error);
  }
  in.time = bench_.now();
  note(spec.kind + " upset of " + std::to_string(spec.bits) + " bit(s) in " + in.path +
       (in.word >= 0 ? " word " + std::to_string(in.word) : "") + " at " + std::to_string(in.time / 1000) + " ns");
  if (spec.kind == "tmr" && in.error.empty()) {
    bench_.run_until(bench_.now() + 200000);
    const uint64_t a = upset::value(in.path + ".copy_a"), b = upset::value(in.path + ".copy_b");
    if (a != b)
      fail("tmr copy a of " + in.path + " not repaired 200 ns after the upset, copies " + hex(uint32_t(a)) + " and " +
           hex(uint32_t(b)));
  }
  if (spec.kind == "datapath" || (spec.kind == "list" && two)) {
    for (int index = in.index - 1; index <= in.index + 1; ++index) may_spoil_.insert(index);
  }
  injections_.push_back(in);
}

void TopTest::check_upsets() {
  const std::map<uint32_t, uint32_t> memory = read_counters(kMemoryCounters, 9);
  const std::map<uint32_t, uint32_t> scrub = read_counters(kScrubCounters, 6);
  std::map<std::string, std::pair<uint32_t, uint32_t>> bounds;  // counter name to its allowed rise
  for (const Injection& in : injections_) {
    const bool two = in.spec.bits == 2;
    const std::string& kind = in.spec.kind;
    if (kind == "map") bounds[two ? "MAP_UNCORRECTABLE" : "MAP_CORRECTED"] = {1, 2};
    if (kind == "fifo") bounds[two ? "FIFO_UNCORRECTABLE" : "FIFO_CORRECTED"] = {1, 1};
    if (kind == "list") bounds[two ? "LIST_UNCORRECTABLE" : "LIST_CORRECTED"] = {1, 32};
    if (kind == "coeff") {
      bounds[two ? "COEFF_UNCORRECTABLE" : "COEFF_CORRECTED"] = {1, 0xFFFF};
      bounds[two ? "SCRUB_COEFF_ERRORS" : "SCRUB_COEFF_FIXED"] = two ? std::pair<uint32_t, uint32_t>{1, 0xFFFF}
                                                                      : std::pair<uint32_t, uint32_t>{1, 1};
    }
    if (kind == "buffer" || kind == "file") {
      // The MAC or the scrubber reaches the word first, and either counts it
      if (two) bounds["SCRUB_BUFFER_ERRORS"] = {0, 0xFFFF};
      else bounds["SCRUB_BUFFER_FIXED"] = {0, 1};
    }
    if (!in.error.empty()) continue;

    // A repaired coefficient word is back to what it held; a double-bit word is left alone
    if (kind == "coeff") {
      const std::vector<int> now = upset::read(in.path, in.word);
      if (!two && now != in.original) fail("coefficient word " + std::to_string(in.word) + " not written back corrected");
      if (two && now == in.original) fail("coefficient word with a double-bit error was rewritten");
      const int link = in.spec.where & 31;
      const uint32_t entry = bench_.spi_read(kCoefficient + 256 * uint32_t(link) + 128 + 40);
      note("active coefficient entry reads " + hex(entry));
      if (two && !(entry >> 31)) fail("host read of the double-bit coefficient entry does not show bit 31");
      if (!two && (entry >> 30)) fail("host read of the repaired coefficient entry still flags an error");
    }
  }
  // Each upset case checks its own counters; a run without upsets checks that
  // every counter stays still
  const bool quiet = injections_.empty();
  for (int i = 0; i < 9; ++i) {
    const std::string name = kMemoryCounterNames[i];
    if (name == "FIFO_SLIPS") continue;
    const auto b = bounds.find(name);
    const uint32_t address = kMemoryCounters + uint32_t(i);
    if (b != bounds.end() || quiet) {
      check_counter(name, memory_before_[address], memory.at(address), b == bounds.end() ? 0 : b->second.first,
                    b == bounds.end() ? 0 : b->second.second);
    } else if (memory.at(address) != memory_before_[address]) {
      note(name + " moved from " + std::to_string(memory_before_[address]) + " to " +
           std::to_string(memory.at(address)) + " (checked by counters_quiet)");
    }
  }
  // Each scrubbed RAM's own scrub counters, or all of them in a run without upsets
  bool coefficients = quiet, buffer = quiet;
  for (const Injection& in : injections_) {
    coefficients |= in.spec.kind == "coeff";
    buffer |= in.spec.kind == "buffer" || in.spec.kind == "file";
  }
  for (int i = 0; i < 6; ++i) {
    const std::string name = kScrubCounterNames[i];
    if (!(name.find("COEFF") != std::string::npos ? coefficients : buffer)) continue;
    if (name.find("PASSES") != std::string::npos) {
      const uint32_t address = kScrubCounters + uint32_t(i);
      check_counter(name, scrub_before_[address], scrub.at(address), 0, 0xFFFF);
      continue;
    }
    const auto b = bounds.find(name);
    const uint32_t address = kScrubCounters + uint32_t(i);
    check_counter(name, scrub_before_[address], scrub.at(address), b == bounds.end() ? 0 : b->second.first,
                  b == bounds.end() ? 0 : b->second.second);
  }
  for (const Injection& in : injections_)
    if (in.spec.kind == "datapath" && in.error.empty() && spoiled_ != 1)
      fail("the running CRC upset spoiled " + std::to_string(spoiled_) + " events, expected exactly one");
  if (!may_spoil_.empty()) note("events spoiled by the upset: " + std::to_string(spoiled_));

  // A buffer word is counted by the MAC read, the scrubber or both
  for (const Injection& in : injections_) {
    if ((in.spec.kind != "buffer" && in.spec.kind != "file") || !in.error.empty()) continue;
    const bool two = in.spec.bits == 2;
    const uint32_t read_address = kReadoutCounters + (two ? 6 : 5), scrub_address = kScrubCounters + (two ? 4 : 3);
    const uint32_t read_now = bench_.spi_read(read_address);
    const uint32_t read_rise = read_now - readout_before_[read_address];
    const uint32_t scrub_rise = scrub.at(scrub_address) - scrub_before_[scrub_address];
    note(std::string(two ? "READOUT_UNCORRECTABLE" : "READOUT_CORRECTED") + " rose by " + std::to_string(read_rise) +
         ", " + (two ? "SCRUB_BUFFER_ERRORS" : "SCRUB_BUFFER_FIXED") + " by " + std::to_string(scrub_rise));
    if (two && read_rise != 1) fail("READOUT_UNCORRECTABLE rose by " + std::to_string(read_rise) + ", expected 1");
    if (!two && (read_rise > 1 || read_rise + scrub_rise < 1))
      fail("buffer single-bit upset counted " + std::to_string(read_rise) + " times by the MAC and " +
           std::to_string(scrub_rise) + " by the scrubber, expected one of them or both once");
  }
}

// HOST ACCESS
// Runs that only read registers, with the links idle or the forwarded
// clocks absent from power-up, so that no alignment is waited for
void TopTest::run_host_only() {
  bench_.run_until(30 * kMicro);
  char text[192];
  if (config_.forwarded_clocks_absent) {
    int wrong = 0;
    for (int link = 0; link < kLinks; ++link) {
      const uint32_t eye = bench_.spi_read(kEye + uint32_t(link));
      if (eye == 0xFFFFFFFFu) continue;
      ++wrong;
      fail("EYE[" + std::to_string(link) + "] reads " + hex(eye) +
           " with both forwarded clocks absent since power-up, expected ffffffff");
    }
    note("STATUS " + hex(bench_.spi_read(kStatus)) + " with both forwarded clocks absent");
    std::snprintf(text, sizeof text, "%d of 32 EYE reads not all ones with both forwarded clocks absent", wrong);
    summary_ = text;
  }

  if (config_.coefficient_reads > 0) {
    const std::vector<CoefficientWrite>& entries = config_.first.coefficients;
    if (entries.empty()) throw std::runtime_error("coefficient_reads needs coefficients to write");
    for (const CoefficientWrite& c : entries) {
      Coefficient entry;
      entry.pedestal = uint8_t(c.pedestal);
      entry.gain = uint16_t(c.gain);
      bench_.spi_write(kCoefficient + 256 * uint32_t(c.unit) + uint32_t(c.tower), entry.entry());
    }

    // Each gap is 23.3 ns longer than the last, so the reads fall at every
    // clk_hk phase and at every step of the scrubber's six-cycle entry
    int reads = 0, wrong = 0;
    for (int round = 0; round < config_.coefficient_reads; ++round) {
      for (const CoefficientWrite& c : entries) {
        Coefficient entry;
        entry.pedestal = uint8_t(c.pedestal);
        entry.gain = uint16_t(c.gain);
        const double gap_ns = 400.0 + 23.3 * reads;
        const uint32_t value = bench_.spi(true, kCoefficient + 256 * uint32_t(c.unit) + uint32_t(c.tower), 0, gap_ns);
        ++reads;
        if (value == entry.entry()) continue;
        ++wrong;
        fail("coefficient window unit " + std::to_string(c.unit) + " tower " + std::to_string(c.tower) + " read " +
             std::to_string(round + 1) + " returns " + hex(value) + ", written " + hex(entry.entry()));
      }
    }
    std::snprintf(text, sizeof text, "%d coefficient window reads with the links idle, %d wrong", reads, wrong);
    note(text);
    summary_ = text;
  }
  if (summary_.empty()) fail("the links are idle and nothing is read");
}

// Thresholds, fractions and shadow coefficients written and committed
// before the links align. The interface refuses that commit and lets it
// change nothing, and the same commit repeated once STATUS bit 8 is set
// must be taken and applied like any other.
bool TopTest::commit_early() {
  const ConfigWrite& set = config_.first;
  bench_.run_until(uint64_t(config_.early_commit_us * 1e6));
  for (int i = 0; i < kThresholds; ++i) bench_.spi_write(kThreshold + i, set.config.threshold[i]);
  for (int w = 0; w < kWorkingPoints; ++w) {
    bench_.spi_write(kRingFraction + w, set.config.ring_fraction[w]);
    bench_.spi_write(kHadFraction + w, set.config.had_fraction[w]);
  }
  for (const CoefficientWrite& c : set.coefficients) {
    Coefficient entry;
    entry.pedestal = uint8_t(c.pedestal);
    entry.gain = uint16_t(c.gain);
    bench_.spi_write(kCoefficient + 256 * c.unit + c.tower, entry.entry());
    shadow_[c.unit][c.tower] = entry;
  }
  shadow_config_ = set.config;
  const uint32_t t7 = bench_.spi_read(kThreshold + 6);
  if (t7 != set.config.threshold[6]) fail("early commit: THRESHOLD_7 reads " + hex(t7));
  if (!set.coefficients.empty()) {
    const CoefficientWrite& c = set.coefficients.front();
    const uint32_t entry = bench_.spi_read(kCoefficient + 256 * c.unit + c.tower);
    if (entry != shadow_[c.unit][c.tower].entry()) fail("early commit: shadow coefficient reads " + hex(entry));
  }

  // Target and active set before the commit
  const uint32_t status_before = bench_.spi_read(kCommitStatus);
  std::vector<uint32_t> thresholds_before, entries_before;
  for (int i = 0; i < kThresholds; ++i) thresholds_before.push_back(bench_.spi_read(kThreshold + 0x100 + uint32_t(i)));
  for (const CoefficientWrite& c : set.coefficients)
    entries_before.push_back(bench_.spi_read(kCoefficient + 256 * c.unit + 128 + c.tower));

  // EARLY COMMIT
  bench_.spi_write(kCommit, 1);
  const uint32_t refused = bench_.spi_read(kCommitStatus);
  char text[256];
  std::snprintf(text, sizeof text, "commit at %.1f us, before alignment: COMMIT_STATUS %s, before it %s",
                double(bench_.now()) / 1e6, hex(refused).c_str(), hex(status_before).c_str());
  note(text);
  if (!(refused & 2)) fail("commit before alignment not refused, COMMIT_STATUS " + hex(refused));
  if (refused & 1) fail("commit before alignment left pending, COMMIT_STATUS " + hex(refused));
  if ((refused >> 16) != (status_before >> 16))
    fail("refused commit moved the target from " + std::to_string(status_before >> 16) + " to " +
         std::to_string(refused >> 16));

  // Nothing changes in any domain
  for (int i = 0; i < kThresholds; ++i) {
    const uint32_t value = bench_.spi_read(kThreshold + 0x100 + uint32_t(i));
    if (value != thresholds_before[size_t(i)])
      fail("active THRESHOLD_" + std::to_string(i + 1) + " reads " + hex(value) + " after the refused commit, " +
           hex(thresholds_before[size_t(i)]) + " before it");
  }
  for (size_t k = 0; k < set.coefficients.size(); ++k) {
    const CoefficientWrite& c = set.coefficients[k];
    const uint32_t value = bench_.spi_read(kCoefficient + 256 * c.unit + 128 + c.tower);
    if (value != entries_before[k])
      fail("active coefficient unit " + std::to_string(c.unit) + " tower " + std::to_string(c.tower) + " reads " +
           hex(value) + " after the refused commit, " + hex(entries_before[k]) + " before it");
  }

  // Nothing is pending, so the shadow bank still takes writes
  if (!set.coefficients.empty()) {
    const CoefficientWrite& c = set.coefficients.front();
    const uint32_t address = kCoefficient + 256 * c.unit + c.tower;
    Coefficient altered = shadow_[c.unit][c.tower];
    altered.pedestal = uint8_t(altered.pedestal ^ 0x22);
    bench_.spi_write(address, altered.entry());
    const uint32_t read = bench_.spi_read(address);
    if (read != altered.entry())
      fail("shadow coefficient written after the refused commit reads " + hex(read) + ", written " +
           hex(altered.entry()));
    bench_.spi_write(address, shadow_[c.unit][c.tower].entry());
    const uint32_t restored = bench_.spi_read(address);
    if (restored != shadow_[c.unit][c.tower].entry())
      fail("shadow coefficient rewritten after the refused commit reads " + hex(restored));
  }

  // The first read falls between the last STATUS read without bit 8 and the first with it
  const uint64_t deadline = uint64_t(config_.timeout_us * 1e6);
  uint64_t not_valid = bench_.now();
  uint32_t status_read = 0;
  while (!((status_read = bench_.spi_read(kStatus)) & 0x100)) {
    if (bench_.now() > deadline)
      throw std::runtime_error("read point not valid by " + std::to_string(deadline / kMicro) +
                               " us after the early commit, STATUS " + hex(status_read));
    not_valid = bench_.now();
  }
  const uint64_t valid = bench_.now();
  const uint16_t number_valid = current_number();
  bench_.set_first_checked(std::max(0, bench_.next_event_index() - 6));

  // REPEATED COMMIT
  // Bit 8 is set at most one event period before the first read, and that
  // read takes the offset at its head check, so a commit that ends two
  // periods after bit 8 was seen must be taken.
  const uint64_t taken_by = valid + uint64_t(2 * bench_.event_period_ps());
  int repeats = 0;
  uint64_t written = 0;
  uint16_t before = 0;
  uint32_t commit_status = 0;
  while (true) {
    bench_.spi_write(kCommit, 1);
    written = bench_.now();
    before = current_number();
    commit_status = bench_.spi_read(kCommitStatus);
    ++repeats;
    if (!(commit_status & 2)) break;
    if (written > taken_by) {
      std::snprintf(text, sizeof text,
                    "commit repeated %.1f us after STATUS bit 8 was seen still refused, COMMIT_STATUS %s",
                    double(written - valid) / 1e6, hex(commit_status).c_str());
      fail(text);
      return false;
    }
  }
  std::snprintf(text, sizeof text,
                "read point valid between %.1f and %.1f us, commit taken at repeat %d, %.1f us later, after "
                "event %u: COMMIT_STATUS %s",
                double(not_valid) / 1e6, double(valid) / 1e6, repeats, double(written - valid) / 1e6,
                unsigned(before), hex(commit_status).c_str());
  note(text);
  if (!(commit_status & 1)) {
    fail("repeated commit not pending, COMMIT_STATUS " + hex(commit_status));
    return false;
  }
  const uint16_t target = uint16_t(commit_status >> 16);
  const int ahead = int(uint16_t(target - before));
  if (ahead < 3 || ahead > 5) {
    fail("repeated commit took target event " + std::to_string(target) + ", " + std::to_string(ahead) +
         " events after the last complete frame " + std::to_string(before));
    return false;
  }
  commits_.push_back({target, set.config, shadow_});
  std::swap(shadow_, active_);

  // Polled back to back, so the poll adds at most two transfers to the span
  while ((commit_status & 1) && bench_.now() < written + 100 * kMicro)
    commit_status = bench_.spi_read(kCommitStatus);
  const double span_us = double(bench_.now() - written) / 1e6;
  if (commit_status & 1) {
    fail("repeated commit still pending 100 us after it was taken, COMMIT_STATUS " + hex(commit_status));
    return false;
  }
  const double transfer_us = 57.0 * config_.spi_period_ns / 1e3;
  const double bound_us = 13.0 * bench_.event_period_ps() / 1e6 + 2.0 * transfer_us;
  std::snprintf(text, sizeof text, "repeated commit cleared %.1f us after it was taken, bound 13 events and two "
                "transfers (%.1f us)", span_us, bound_us);
  note(text);
  if (span_us > bound_us) fail(text);

  // The active copies and the active bank hold the set
  for (int i = 0; i < kThresholds; ++i) {
    const uint32_t value = bench_.spi_read(kThreshold + 0x100 + uint32_t(i));
    if (value != set.config.threshold[i])
      fail("active THRESHOLD_" + std::to_string(i + 1) + " reads " + hex(value) + " after the repeated commit, " +
           "committed " + hex(set.config.threshold[i]));
  }
  for (const CoefficientWrite& c : set.coefficients) {
    const uint32_t value = bench_.spi_read(kCoefficient + 256 * c.unit + 128 + c.tower);
    if (value != active_[c.unit][c.tower].entry())
      fail("active coefficient unit " + std::to_string(c.unit) + " tower " + std::to_string(c.tower) + " reads " +
           hex(value) + " after the repeated commit, committed " + hex(active_[c.unit][c.tower].entry()));
  }

  // Every event from the first read with the read point valid to eight past the target
  const int index = int(uint16_t(target - bench_.event_number(0)));
  const int from = int(uint16_t(number_valid - bench_.event_number(0))) + 1;
  checked_.push_back({from, index + 8});
  note("set from event " + std::to_string(target) + ", checked from event " + std::to_string(bench_.event_number(from)));

  // The shadow bank takes a write once pending has cleared
  if (!set.coefficients.empty()) {
    const CoefficientWrite& c = set.coefficients.front();
    Coefficient entry;
    entry.pedestal = uint8_t(c.pedestal ^ 0x11);
    entry.gain = uint16_t(c.gain ^ 0x5);
    const uint32_t address = kCoefficient + 256 * c.unit + c.tower;
    bench_.spi_write(address, entry.entry());
    const uint32_t read = bench_.spi_read(address);
    if (read != entry.entry())
      fail("shadow coefficient written after the repeated commit cleared reads " + hex(read) + ", written " +
           hex(entry.entry()));
    shadow_[c.unit][c.tower] = entry;
  }
  return true;
}

// READ_POINT and LINK_STATUS back to back. The start of each pair moves by
// 13.7 ns, which walks both reads across the clk_hk and clk_alg phases.
void TopTest::check_tear() {
  int same = 0;
  for (int k = 0; k < config_.tear_reads; ++k) {
    const uint32_t read_point = bench_.spi(true, kReadPoint, 0, 400.0 + 13.7 * k);
    const uint32_t link_status = bench_.spi(true, kLinkStatus, 0, config_.spi_period_ns);
    if (link_status != read_point) continue;
    ++same;
    fail("LINK_STATUS read right after READ_POINT returns READ_POINT's value " + hex(read_point) + " (pair " +
         std::to_string(k) + ")");
  }
  note(std::to_string(config_.tear_reads) + " READ_POINT and LINK_STATUS pairs, " + std::to_string(same) +
       " LINK_STATUS reads equal to READ_POINT");
}

// The stopping domain's remote register is read last before the stop, so
// that a word frozen in the crossing would match the next read of it
void TopTest::read_before_outage(int which) {
  outage_eye_link_ = which == 1 ? 21 : 5;
  if (which == 2) outage_eye_ = bench_.spi_read(kEye + uint32_t(outage_eye_link_));
  outage_read_point_ = bench_.spi_read(kReadPoint);
  if (which < 2) outage_eye_ = bench_.spi_read(kEye + uint32_t(outage_eye_link_));
  note("before the drop: READ_POINT " + hex(outage_read_point_) + ", EYE[" + std::to_string(outage_eye_link_) + "] " +
       hex(outage_eye_));
}

void TopTest::check_outage(int which, uint64_t from, uint64_t to) {
  const std::string what = config_.drop_clock + " clock outage";
  bench_.run_until(from + 10 * kMicro);
  if (which == 2) {
    const uint32_t read_point = bench_.spi_read(kReadPoint);
    const uint32_t link_status = bench_.spi_read(kLinkStatus);
    note("READ_POINT " + hex(read_point) + ", LINK_STATUS " + hex(link_status) + " during the " + what);
    if (read_point != 0xFFFFFFFFu)
      fail("READ_POINT reads " + hex(read_point) + " 10 us into the " + what + " (" + hex(outage_read_point_) +
           " before it), expected ffffffff");
    if (link_status != 0xFFFFFFFFu)
      fail("LINK_STATUS reads " + hex(link_status) + " during the " + what + ", expected ffffffff");
  } else {
    const uint32_t eye = bench_.spi_read(kEye + uint32_t(outage_eye_link_));
    note("EYE[" + std::to_string(outage_eye_link_) + "] " + hex(eye) + " during the " + what);
    if (eye != 0xFFFFFFFFu)
      fail("EYE[" + std::to_string(outage_eye_link_) + "] reads " + hex(eye) + " 10 us into the " + what + " (" +
           hex(outage_eye_) + " before it), expected ffffffff");
  }

  // From 15 us into the outage until shortly before it ends
  const uint32_t clear = which == 2 ? (1u << 0) | (1u << 3) | (1u << 5) | (1u << 8) : (1u << (1 + which)) | (1u << 6);
  bench_.run_until(std::max(bench_.now(), from + 15 * kMicro));
  for (int pass = 0; pass < 2; ++pass) {
    const double into_us = double(bench_.now() - from) / 1e6;
    const uint32_t status = bench_.spi_read(kStatus);
    const uint32_t aligned = bench_.spi_read(kLinkAligned);
    char text[192];
    std::snprintf(text, sizeof text, "STATUS %s, LINK_ALIGNED %s from %.1f us into the %s", hex(status).c_str(),
                  hex(aligned).c_str(), into_us, what.c_str());
    note(text);
    if (status & clear) fail(std::string(text) + ": STATUS bits " + hex(status & clear) + " must be clear");
    if (which < 2 && ((aligned >> (16 * which)) & 0xFFFF))
      fail(std::string(text) + ": the side's LINK_ALIGNED bits must be clear");
    if (pass == 0) bench_.run_until(std::max(bench_.now(), to - 14 * kMicro));
  }
  if (bench_.now() > to) fail("the " + what + " ended before its reads, so it is too short for outage_reads");
}

// READOUT_STATUS reads, first 50 ns apart across the event and then 3.7 ns
// apart over the 50 ns where the free slots fall, while every event is
// rejected, which finds the first transfer start that sees a slot taken.
// The remaining reads start around there while bursts of accepts lower the
// free slots event by event. A fewest count above the free count can show
// only when a take makes a new low since the last read.
void TopTest::check_readout_status() {
  const double period = bench_.event_period_ps();
  const int coarse = 40, fine = 14;
  std::set<uint32_t> free_counts;
  int over = 0;
  auto read_at = [&](double at) {
    const uint64_t phase = uint64_t(std::fmod(at + period, period));
    int index = std::max(0, bench_.next_event_index() - 2);
    while (bench_.frame_start(index) + phase < bench_.now() + 200000) ++index;
    const uint64_t start = bench_.frame_start(index) + phase;
    const uint32_t status = bench_.spi(true, kReadoutStatus, 0, double(start - bench_.now()) / 1000.0);
    const uint32_t free = status & 0x1F, fewest = (status >> 8) & 0x1F;
    free_counts.insert(free);
    if (status == 0xFFFFFFFFu || (status & ~0x1F1Fu)) {
      fail("READOUT_STATUS reads " + hex(status));
      return free;
    }
    if (fewest > free) {
      ++over;
      char text[192];
      std::snprintf(text, sizeof text,
                    "READOUT_STATUS %s from a transfer started %.1f ns into event %d: fewest free slots %u above free "
                    "slots %u",
                    hex(status).c_str(), double(phase) / 1000.0, int(bench_.event_number(index)), fewest, free);
      fail(text);
    }
    return free;
  };

  // Where the free slots fall
  std::vector<uint32_t> scan;
  std::string profile;
  for (int k = 0; k < coarse; ++k) {
    scan.push_back(read_at(double(k) * period / coarse));
    profile += " " + std::to_string(scan.back());
  }
  note("READOUT_STATUS free slots at 50 ns steps across the event:" + profile);
  std::vector<int> falls;
  for (int k = 0; k < coarse; ++k)
    if (scan[size_t(k)] < scan[size_t((k + coarse - 1) % coarse)]) falls.push_back(k);
  if (falls.empty()) {
    fail("READOUT_STATUS free slots never fall across an event with every event rejected");
    return;
  }
  std::vector<double> takes;
  int used = coarse;
  for (const int fall : falls) {
    const double before = double((fall + coarse - 1) % coarse) * period / coarse;
    const uint32_t high = scan[size_t((fall + coarse - 1) % coarse)];
    double take = before + period / coarse;
    for (int k = 1; k < fine; ++k) {
      const double at = before + 3700.0 * k;
      ++used;
      if (read_at(at) < high) {
        take = at;
        break;
      }
    }
    takes.push_back(take);
    char text[160];
    std::snprintf(text, sizeof text, "a transfer started %.1f ns into the event is the first to see a slot taken",
                  std::fmod(take + period, period) / 1000.0);
    note(text);
  }

  // From 20 ns before each take to 70 ns after it, since the count that
  // housekeeping sees moves on a 64 ns grid that slides from event to event
  const int count = int(takes.size());
  for (int k = 0; k < config_.readout_status_reads - used; ++k)
    read_at(takes[size_t(k % count)] - 20000.0 + 3700.0 * ((k / count) % 24));
  note(std::to_string(config_.readout_status_reads) + " READOUT_STATUS reads, " + std::to_string(free_counts.size()) +
       " free slot counts seen, " + std::to_string(over) + " with fewest above free");
  if (free_counts.size() < 3) fail("READOUT_STATUS free slots took fewer than three values, so the slots never filled");
  checked_.back().last = std::max(checked_.back().last, bench_.next_event_index() + 2);
}

// CHECKS
// REALIGNMENT THAT KEEPS R
// STATUS is read back to back, one transfer every 6 us, and every fourth read
// is of READ_POINT, whose bit 8 is the same valid flag. Bit 8 therefore cannot
// clear unseen for the four to six periods of a full sequence.
uint32_t TopTest::watch_status(bool& read_point) {
  read_point = watched_reads_ % 4 == 3;
  const uint32_t value = bench_.spi_read(read_point ? kReadPoint : kStatus);
  observe_kept(value, read_point);
  return value;
}

void TopTest::observe_kept(uint32_t value, bool read_point) {
  ++watched_reads_;
  if (!(value & 0x100) && !cleared_reads_++) first_cleared_ = bench_.now();
  if (read_point && (value & 0x100) && (value & 0xFF) != (kept_read_point_ & 0xFF) && !first_moved_) {
    first_moved_ = bench_.now();
    moved_read_point_ = value;
  }
}

// Watched from the action until 40 us after the design is ready again, which
// leaves time for the measurement that the last returning link starts
uint64_t TopTest::hold_read_point(uint64_t restored, const std::string& what) {
  const uint64_t limit = restored + 1000 * kMicro, deadline = restored + uint64_t(config_.timeout_us * 1e6);
  uint64_t ready = 0;
  while (!ready || bench_.now() < ready + 40 * kMicro) {
    bool point = false;
    const uint32_t status = watch_status(point);
    if (!point && !ready && (status & kReady) == kReady && !(status & kBusyBit)) ready = bench_.now();
    if (!ready && bench_.now() > deadline) {
      fail("after " + what + ": not ready by " + std::to_string(bench_.now() / kMicro) + " us, STATUS " + hex(status));
      throw NotReady("no alignment");
    }
  }
  const uint32_t read_point = bench_.spi_read(kReadPoint);
  const uint32_t aligned = bench_.spi_read(kLinkAligned);
  char text[256];
  std::snprintf(text, sizeof text, "after %s: ready at %.1f us, READ_POINT %s, %d reads from %.1f us",
                what.c_str(), double(ready) / 1e6, hex(read_point).c_str(), watched_reads_, double(kept_from_) / 1e6);
  note(text);
  if (ready > limit) fail("after " + what + ": not ready within 1000 us");

  // In the order seen
  std::vector<std::pair<uint64_t, std::string>> faults;
  if (cleared_reads_) {
    std::snprintf(text, sizeof text, "STATUS bit 8 clear at %.1f us, in %d of %d reads from %.1f us (%s)",
                  double(first_cleared_) / 1e6, cleared_reads_, watched_reads_, double(kept_from_) / 1e6,
                  what.c_str());
    faults.push_back({first_cleared_, text});
  }
  if (first_moved_) {
    std::snprintf(text, sizeof text, "READ_POINT %s at %.1f us, %s at %.1f us (%s)", hex(moved_read_point_).c_str(),
                  double(first_moved_) / 1e6, hex(kept_read_point_).c_str(), double(kept_from_) / 1e6, what.c_str());
    faults.push_back({first_moved_, text});
  }
  std::sort(faults.begin(), faults.end());
  for (const auto& fault : faults) fail(fault.second);
  if ((read_point & 0x1FF) != (kept_read_point_ & 0x1FF))
    fail("READ_POINT " + hex(read_point) + " after the " + what + ", " + hex(kept_read_point_) + " before it");
  if (aligned != 0xFFFFFFFFu) fail("after " + what + ": LINK_ALIGNED " + hex(aligned));
  return ready;
}

// Every event from the first checked to the last, those taken while the side
// realigns included, leaves at the latency of the events before it
void TopTest::check_kept(const std::map<int, const CapturedFrame*>& frame_of, double bit_ps) {
  auto latency = [&](int index) {
    return double(frame_of.at(index)->first_object_start_ps) - double(bench_.event_at(index)->last_tower_end_ps);
  };
  double low = 1e18, high = 0;
  for (int index = checked_.front().first; index <= checked_.front().last; ++index) {
    if (!frame_of.count(index) || !bench_.event_at(index)) continue;
    low = std::min(low, latency(index));
    high = std::max(high, latency(index));
  }
  if (high == 0) {
    fail("no frame before the realignment to take the latency from");
    return;
  }
  std::string missing;
  int count = 0, worst_index = -1;
  double worst = 0;
  for (int index = checked_.front().first; index <= checked_.back().last; ++index) {
    if (!bench_.event_at(index)) continue;
    if (!frame_of.count(index)) {
      if (++count <= 12) missing += " " + std::to_string(bench_.event_number(index));
      continue;
    }
    const double off = std::max(latency(index) - high, low - latency(index));
    if (off > worst) {
      worst = off;
      worst_index = index;
    }
  }
  char text[256];
  std::snprintf(text, sizeof text, "events %u to %u: latency before the realignment %.3f to %.3f ns, %d without a frame",
                unsigned(bench_.event_number(checked_.front().first)), unsigned(bench_.event_number(checked_.back().last)),
                low / 1000, high / 1000, count);
  note(text);
  if (count)
    fail(std::to_string(count) + " events without an output frame where the realignment must keep R:" + missing +
         (count > 12 ? " ..." : ""));
  if (worst > bit_ps + config_.grid_ps) {
    std::snprintf(text, sizeof text, "event %u left at %.3f ns, before the realignment %.3f to %.3f ns",
                  unsigned(bench_.event_number(worst_index)), latency(worst_index) / 1000, low / 1000, high / 1000);
    fail(text);
  }
}

// RETURNING LINKS
// The return is taken from the design's own aligned bits, sampled every
// 100 ns, because a LINK_ALIGNED read over SPI takes 6 us. Events are
// counted from the first one whose frames were not yet generated then, so
// that a fault that ends or starts there reaches whole frames only.
void TopTest::watch_return() {
  const uint32_t links = config_.returning_links();
  bench_.probe(100000, [this, links](uint64_t time) {
    const uint32_t aligned = uint32_t(upset::value("link_aligned")) & links;
    if (aligned != links) {
      return_lost_ = true;
    } else if (return_lost_ && bench_.return_index() < 0) {
      bench_.mark_return();
      links_returned_ps_ = time;
    }
  });
}

int TopTest::right_index() const {
  const int back = bench_.return_index();
  return back + (config_.numbers_right_after_return >= 0 ? config_.numbers_right_after_return
                                                          : config_.return_crc_events);
}

// An excluded link is flagged until a later trial takes it back, so the
// events from the first right frame to status_clear_events after it only
// need to leave
void TopTest::split_after_return() {
  const Window window = checked_.back();
  checked_.pop_back();
  const int right = right_index();
  const int settled = right + std::max(0, config_.status_clear_events) + 1;
  const std::vector<Window> parts = {{window.first, std::min(window.last, right - 1)},
                                     {std::max(window.first, right), std::min(window.last, settled - 1), -1, true},
                                     {std::max(window.first, settled), window.last, -1, config_.loose_after_right}};
  for (const Window& part : parts)
    if (part.last >= part.first) checked_.push_back(part);
  note("events " + std::to_string(bench_.event_number(right)) + " to " +
       std::to_string(bench_.event_number(settled - 1)) + " must leave, objects compared " +
       (config_.loose_after_right ? std::string("up to ") + std::to_string(bench_.event_number(right - 1))
                                  : std::string("again from ") + std::to_string(bench_.event_number(settled))));
}

// LINK_STATUS is read back to back from the time the design is ready again,
// with READ_POINT and LINK_ALIGNED in every fourth turn. While the returning
// links' numbers are wrong their bits must be set, no other bit may be, and
// a read that starts 2 us or more into the frame after the
// status_clear_events-th one after the first right frame must be clear, with
// R as before the drop.
void TopTest::watch_link_status() {
  const uint32_t side = config_.returning_links();
  const std::string& name = config_.drop_clock;
  const int right = right_index();
  const uint64_t wrong_until = bench_.frame_start(right);
  const uint64_t clear_from = bench_.frame_start(right + config_.status_clear_events + 1) + 2 * kMicro;
  const uint64_t end = clear_from + 40 * kMicro;
  uint64_t unflagged_at = 0, stray_at = 0, late_at = 0, cleared = 0, again = 0, moved_at = 0, unaligned_at = 0;
  uint32_t unflagged = 0, stray = 0, late = 0, moved = 0, unaligned = 0;
  int reads = 0;
  for (int turn = 0; bench_.now() < end; ++turn) {
    if (turn % 4 == 3) {
      const uint32_t read_point = bench_.spi_read(kReadPoint);
      if ((read_point & 0x1FF) != (read_point_before_drop_ & 0x1FF) && !moved_at) {
        moved = read_point;
        moved_at = bench_.now();
      }
      const uint32_t aligned = bench_.spi_read(kLinkAligned);
      if (aligned != 0xFFFFFFFFu && !unaligned_at) {
        unaligned = aligned;
        unaligned_at = bench_.now();
      }
      continue;
    }
    const uint64_t start = bench_.now();
    const uint32_t status = bench_.spi_read(kLinkStatus);
    ++reads;
    if (bench_.now() <= wrong_until && (status & side) != side && !unflagged_at) {
      unflagged = status;
      unflagged_at = start;
    }
    if ((status & ~side) && !stray_at) {
      stray = status;
      stray_at = start;
    }
    if (status && start >= clear_from && !late_at) {
      late = status;
      late_at = start;
    }
    if (!status && start >= wrong_until && !cleared) cleared = start;
    if (status && cleared && !again) again = start;
  }

  char text[256];
  auto us = [](uint64_t time) { return double(time) / 1e6; };
  const double period = bench_.event_period_ps();
  std::snprintf(text, sizeof text,
                "%d LINK_STATUS reads to %.1f us, %s links' numbers right from %.1f us, first clear read at %.1f us",
                reads, us(bench_.now()), name.c_str(), us(wrong_until), us(cleared));
  note(text);
  if (unflagged_at) {
    std::snprintf(text, sizeof text, "LINK_STATUS %s at %.1f us, while the %s links carry wrong numbers",
                  hex(unflagged).c_str(), us(unflagged_at), name.c_str());
    fail(text);
  }
  if (stray_at) {
    std::snprintf(text, sizeof text, "LINK_STATUS %s at %.1f us flags links other than the %s ones", hex(stray).c_str(),
                  us(stray_at), name.c_str());
    fail(text);
  }
  if (late_at) {
    std::snprintf(text, sizeof text,
                  "LINK_STATUS %s at %.1f us, %.0f events after the %s links' numbers were right again from event %u",
                  hex(late).c_str(), us(late_at), double(late_at - wrong_until) / period, name.c_str(),
                  unsigned(bench_.event_number(right)));
    fail(text);
  }
  if (again) {
    std::snprintf(text, sizeof text, "LINK_STATUS set again at %.1f us after a clear read at %.1f us", us(again),
                  us(cleared));
    fail(text);
  }
  if (moved_at) {
    std::snprintf(text, sizeof text, "READ_POINT %s at %.1f us, %s before the drop", hex(moved).c_str(), us(moved_at),
                  hex(read_point_before_drop_).c_str());
    fail(text);
  }
  if (unaligned_at) {
    std::snprintf(text, sizeof text, "LINK_ALIGNED %s at %.1f us, after the design was ready again",
                  hex(unaligned).c_str(), us(unaligned_at));
    fail(text);
  }
}

// LINK SLIP
// The slipped link must be flagged while it realigns, then be good again a
// few events after it is aligned, with R, STATUS bit 8 and every frame kept
// and no host action. LINK_STATUS is read every other transfer, LINK_ALIGNED
// and READ_POINT in between. A transfer takes 6 us, which can miss the whole
// realignment, so the design's own aligned bit, sampled every 100 ns, times
// the loss and the return. The return starts a measurement of up to three
// periods, and the next status word decides the trial, so objects are
// compared again from the frame that starts six periods after the return.
constexpr int kReturnEvents = 6;

void TopTest::slip_link() {
  const int link = config_.slip_link;
  const uint32_t bit = 1u << link, dead = dead_mask();
  const uint64_t slip = bench_.frame_start(bench_.slip_index());
  const std::string name = "link " + std::to_string(link);
  uint64_t lost = 0, returned = 0;
  int losses = 0;
  bench_.probe(100000, [&](uint64_t time) {
    const bool aligned = (upset::value("link_aligned") >> link) & 1;
    if (!aligned && (!lost || returned)) {
      lost = time;
      returned = 0;
      ++losses;
    } else if (aligned && lost && !returned) {
      returned = time;
      bench_.mark_return();
    }
  });
  unsure_first_ = bench_.slip_index();
  checked_.back().last = std::min(checked_.back().last, last_complete_before(slip));
  const int loose_first = checked_.back().last + 1;

  // Watch until LINK_STATUS has read clear for 20 us, or the limit. With
  // CRC errors after the return, a clear read counts only once the link's
  // frames are right again, and every read from status_clear_events after
  // that must be clear.
  const uint64_t limit = slip + uint64_t(config_.slip_watch_us * 1e6);
  const double period = bench_.event_period_ps();
  const bool errors_after = config_.return_crc_events > 0;
  auto right_from = [&]() {
    return !errors_after ? 0 : bench_.return_index() < 0 ? UINT64_MAX : bench_.frame_start(right_index()) + 2 * kMicro;
  };
  auto clear_from = [&]() {
    return bench_.return_index() < 0 || config_.status_clear_events < 0
               ? UINT64_MAX
               : bench_.frame_start(right_index() + config_.status_clear_events + 1) + 2 * kMicro;
  };
  uint64_t flagged = 0, cleared = 0, again = 0, stray_at = 0, unaligned_read = 0, unflagged = 0, late_at = 0;
  uint32_t status = 0, stray = 0, aligned = 0, late = 0;
  for (int turn = 0; bench_.now() < limit && !(cleared && bench_.now() >= cleared + 20 * kMicro); ++turn) {
    if (turn % 2) {
      if (turn % 4 == 3) {
        observe_kept(bench_.spi_read(kReadPoint), true);
      } else if (!((aligned = bench_.spi_read(kLinkAligned)) & bit) && !unaligned_read) {
        unaligned_read = bench_.now();
      }
      continue;
    }
    const bool down = lost && !returned && bench_.now() >= lost + uint64_t(2 * period);
    const uint64_t start = bench_.now();
    status = bench_.spi_read(kLinkStatus);
    if (errors_after && (status & bit) && start >= clear_from() && !late) {
      late = status;
      late_at = start;
    }
    if (!(status & bit) && down && !returned && !unflagged) unflagged = bench_.now();
    if ((status & ~bit) != dead && !stray) {
      stray = status;
      stray_at = bench_.now();
    }
    if (status & bit) {
      if (!flagged) flagged = bench_.now();
      if (cleared && !again) again = bench_.now();
    } else if (flagged && returned && !cleared && start >= right_from()) {
      cleared = bench_.now();
    }
  }
  bench_.probe(0, nullptr);
  const uint32_t read_point = bench_.spi_read(kReadPoint);
  aligned = bench_.spi_read(kLinkAligned);

  char text[320];
  auto us = [](uint64_t time) { return double(time) / 1e6; };
  std::snprintf(text, sizeof text,
                "%s %d bits later from %.1f us: flagged at %.1f us, alignment lost at %.1f us and back at %.1f us "
                "(%d losses), LINK_ALIGNED read without it at %.1f us, LINK_STATUS clear at %.1f us",
                name.c_str(), config_.slip_bits, us(slip), us(flagged), us(lost), us(returned), losses,
                us(unaligned_read), us(cleared));
  note(text);
  if (errors_after && bench_.return_index() >= 0)
    note(name + "'s frames carry a CRC error in events " + std::to_string(bench_.event_number(bench_.return_index())) +
         " to " + std::to_string(bench_.event_number(right_index() - 1)));
  if (!lost) fail(name + " never lost alignment after its stream moved, so it never realigned");
  else if (!returned)
    fail(name + " not aligned again " + std::to_string(int(config_.slip_watch_us)) + " us after its stream moved");
  if (!flagged) fail(name + " never flagged in LINK_STATUS after its stream moved");
  if (unflagged) {
    std::snprintf(text, sizeof text, "LINK_STATUS bit %d clear at %.1f us, with %s not aligned since %.1f us", link,
                  us(unflagged), name.c_str(), us(lost));
    fail(text);
  }
  if (returned && !cleared) {
    std::snprintf(text, sizeof text, "LINK_STATUS %s at %.1f us, %.0f events after %s realigned at %.1f us",
                  hex(status).c_str(), us(bench_.now()), double(bench_.now() - returned) / period, name.c_str(),
                  us(returned));
    fail(text);
  }
  if (late) {
    std::snprintf(text, sizeof text, "LINK_STATUS %s at %.1f us, %.0f events after %s's frames were right again from "
                  "event %u", hex(late).c_str(), us(late_at),
                  double(late_at - bench_.frame_start(right_index())) / period, name.c_str(),
                  unsigned(bench_.event_number(right_index())));
    fail(text);
  }
  if (again) fail("LINK_STATUS bit " + std::to_string(link) + " set again at " + std::to_string(again / 1000) + " ns");
  if (stray)
    fail("LINK_STATUS " + hex(stray) + " at " + std::to_string(stray_at / 1000) + " ns, expected " + hex(dead) +
         (dead ? " or " + hex(dead | bit) : " or " + hex(bit)));

  // R and STATUS bit 8
  if (cleared_reads_) fail("READ_POINT bit 8 clear at " + std::to_string(first_cleared_ / 1000) + " ns after the slip");
  if (first_moved_)
    fail("READ_POINT " + hex(moved_read_point_) + " at " + std::to_string(first_moved_ / 1000) + " ns, " +
         hex(kept_read_point_) + " before the slip");
  if ((read_point & 0x1FF) != (kept_read_point_ & 0x1FF))
    fail("READ_POINT " + hex(read_point) + " after the slip, " + hex(kept_read_point_) + " before it");
  if (aligned != ~dead) fail("LINK_ALIGNED " + hex(aligned) + " after the slip");

  // Frames that start a period after the loss and two before the return
  // are taken with the link unaligned, its towers zero and its bit set. The
  // others up to kReturnEvents periods after the return must only leave.
  uint64_t compare_from = (returned ? returned : bench_.now()) + uint64_t(kReturnEvents * period);
  if (errors_after && bench_.return_index() >= 0)
    compare_from = std::max(compare_from,
                            bench_.frame_start(right_index() + std::max(0, config_.status_clear_events) + 1));
  int down_first = loose_first, down_last = loose_first - 1;
  if (lost && returned) {
    while (bench_.frame_start(down_first) < lost + uint64_t(period)) ++down_first;
    down_last = down_first - 1;
    while (bench_.frame_start(down_last + 1) + uint64_t(2 * period) <= returned) ++down_last;
  }
  slip_exact_first_ = loose_first;
  while (bench_.frame_start(slip_exact_first_) < compare_from) ++slip_exact_first_;
  if (down_last >= down_first) {
    if (down_first > loose_first) checked_.push_back({loose_first, down_first - 1, -1, true});
    checked_.push_back({down_first, down_last, -1, false, link});
    if (slip_exact_first_ > down_last + 1) checked_.push_back({down_last + 1, slip_exact_first_ - 1, -1, true});
    note("events " + std::to_string(bench_.event_number(down_first)) + " to " +
         std::to_string(bench_.event_number(down_last)) + " are checked with " + name + " unaligned");
  } else if (slip_exact_first_ > loose_first) {
    checked_.push_back({loose_first, slip_exact_first_ - 1, -1, true});
  }
  note("events " + std::to_string(bench_.event_number(loose_first)) + " to " +
       std::to_string(bench_.event_number(slip_exact_first_ - 1)) + " must leave, objects compared from " +
       std::to_string(bench_.event_number(slip_exact_first_)));
  const int last = std::max(slip_exact_first_, bench_.next_event_index()) + config_.post_reset_events - 1;
  checked_.push_back({slip_exact_first_, last});
}

// link_ok of an object covers its 6x6 towers, so the events compared after
// the return must send some object over the slipped link's towers
void TopTest::check_slip_objects() {
  const int link = config_.slip_link;
  int objects = 0;
  for (const Window& window : checked_) {
    if (window.first < slip_exact_first_ || window.loose) continue;
    for (int index = window.first; index <= window.last; ++index) {
      const SentEvent* event = bench_.event_at(index);
      if (!event) continue;
      const EventOutput model = expected(*event);
      for (size_t n = 0; n < model.candidates.size() && n < size_t(kObjects); ++n) {
        const Maximum& m = model.candidates[n];
        bool over = false;
        for (int e = m.eta - 2; e <= m.eta + 3; ++e)
          for (int p = m.phi - 2; p <= m.phi + 3; ++p)
            over |= em_link_of(e, (p + 32) & 31) == link || had_link_of(e, (p + 32) & 31) == link;
        objects += over;
      }
    }
  }
  note(std::to_string(objects) + " objects over the towers of link " + std::to_string(link) +
       " in the events compared after its return");
  if (!objects) fail("no object over the towers of link " + std::to_string(link) + " after its return");
}

void TopTest::check_frames() {
  CaptureResult capture = capture_frames(bench_.clock_edges(), bench_.data_changes());
  if (!capture.ok) {
    fail("object port: " + capture.error);
    return;
  }
  char text[256];
  std::snprintf(text, sizeof text, "object port: bit %.0f ps, data changes %.0f ps after obj_clk edges, spread %.0f ps, %zu frames",
                capture.half_period_ps, capture.transition_phase_ps, capture.eye_spread_ps, capture.frames.size());
  note(text);
  if (capture.eye_spread_ps > capture.half_period_ps / 4)
    fail("obj_data changes at scattered phases of obj_clk, spread " + std::to_string(capture.eye_spread_ps) + " ps");
  if (capture.ambiguous_samples) fail("obj_data changes at the sampling instant");

  // After the upstream numbering moves back, two events can carry one number,
  // and the frame belongs to the one whose header was due nearest its own
  std::map<uint16_t, std::vector<int>> indices_of;
  for (const auto& [index, event] : bench_.events()) indices_of[event.input.event_number].push_back(index);
  auto index_of = [&](const CapturedFrame& frame) {
    const auto found = indices_of.find(frame.event_number);
    if (found == indices_of.end()) return -1;
    int best = found->second.back();
    for (int index : found->second)
      if (std::llabs(int64_t(frame.header_start_ps) - int64_t(bench_.header_time(index))) <
          std::llabs(int64_t(frame.header_start_ps) - int64_t(bench_.header_time(best))))
        best = index;
    return best;
  };

  // Accept is timed from predicted headers, so every header must fall close to its prediction
  if (config_.readout()) {
    double worst = 0;
    for (const CapturedFrame& frame : capture.frames) {
      const int index = index_of(frame);
      if (index < 0 || index < accept_from_) continue;
      worst = std::max(worst, std::fabs(double(frame.header_start_ps) - double(bench_.header_time(index))));
    }
    std::snprintf(text, sizeof text, "headers within %.1f ns of the times accept was driven from", worst / 1000);
    note(text);
    if (worst > 250000) fail(std::string(text) + ", so accept was not held 0.5 us either side of its sample");
  }
  std::map<int, const CapturedFrame*> frame_of;
  for (const CapturedFrame& frame : capture.frames) {
    const int index = index_of(frame);
    const bool late = frame.header_start_ps > bench_.frame_start(checked_.front().first);
    if (index < 0) {
      if (late) fail("frame for event " + std::to_string(frame.event_number) + " that was never sent");
      continue;
    }
    if (frame_of.count(index) && late) fail("second frame for event " + std::to_string(frame.event_number));
    frame_of[index] = &frame;
  }

  double latency_min = 1e18, latency_max = 0;
  int compared = 0, wrong = 0;
  bool wrapped_low = false, wrapped_high = false;
  std::vector<std::pair<double, double>> window_latency;  // between read point moves
  std::string matching;  // loose events whose frames match anyway
  for (const Window& window : checked_) {
    window_latency.push_back({1e18, 0});
    for (int index = window.first; index <= window.last; ++index) {
      const SentEvent* event = bench_.event_at(index);
      if (!event) {
        fail("event index " + std::to_string(index) + " was never sent");
        continue;
      }
      const uint16_t number = event->input.event_number;
      wrapped_low |= number == 0;
      wrapped_high |= number == 0xFFFF;
      const auto found = frame_of.find(index);
      if (found == frame_of.end()) {
        fail("event " + std::to_string(number) + ": no output frame");
        ++wrong;
        continue;
      }
      CapturedFrame frame = *found->second;
      if (window.loose) {
        const double latency = double(frame.first_object_start_ps) - double(event->last_tower_end_ps);
        latency_min = std::min(latency_min, latency);
        latency_max = std::max(latency_max, latency);
        if (frame.words == expected(*event).output_frame) matching += std::to_string(number) + " ";
        continue;
      }
      if (flip_output_bit && compared == 0) {
        frame.words[5] ^= 1u << 13;
        note("word 5 of event " + std::to_string(number) + " corrupted on purpose");
      }
      const EventOutput model = expected(*event);
      ++compared;
      for (int w = 0; w < kOutputWords; ++w) {
        if (frame.words[w] == model.output_frame[w]) continue;
        if (may_spoil_.count(index) && spoiled_ == 0) {
          ++spoiled_;
          note("event " + std::to_string(number) + " spoiled by the upset at word " + std::to_string(w));
          break;
        }
        ++wrong;
        std::string detail = "event " + std::to_string(number) + " word " + std::to_string(w) + ": got " +
                             hex(frame.words[w]) + " expected " + hex(model.output_frame[w]);
        if (w >= 1 && w <= 16)
          detail += "\n      got      " + format_word(frame.words[w]) + "\n      expected " +
                    format_word(model.output_frame[w]);
        fail(detail);
        break;
      }
      const double latency = double(frame.first_object_start_ps) - double(event->last_tower_end_ps);
      latency_min = std::min(latency_min, latency);
      latency_max = std::max(latency_max, latency);
      window_latency.back().first = std::min(window_latency.back().first, latency);
      window_latency.back().second = std::max(window_latency.back().second, latency);
    }
  }
  if (!matching.empty()) note("frames matching the model with every link good among those not compared: " + matching);
  if (!moves_.empty()) check_moves(frame_of);
  if (config_.keep_read_point) check_kept(frame_of, capture.half_period_ps);
  if (config_.slip_event >= 0) check_slip_objects();

  // Each move of R moves the latency by as many clk_alg cycles
  for (size_t move = 0; move < moves_.size() && move + 1 < window_latency.size(); ++move) {
    const auto& before = window_latency[move];
    const auto& after = window_latency[move + 1];
    if (before.second == 0 || after.second == 0) continue;
    const int cycles = ((moves_[move].read_point_after - moves_[move].read_point_before) % 150 + 225) % 150 - 75;
    const double shift = after.first - before.first - cycles * 40000.0 / 3.0;
    if (std::fabs(shift) > capture.half_period_ps + config_.grid_ps)
      fail("R " + std::to_string(moves_[move].read_point_before) + " to " +
           std::to_string(moves_[move].read_point_after) + " moved the latency from " +
           std::to_string(before.first / 1000) + " to " + std::to_string(after.first / 1000) + " ns");
  }
  for (size_t window = 0; window < window_latency.size() && !moves_.empty(); ++window)
    if (window_latency[window].second - window_latency[window].first > capture.half_period_ps + config_.grid_ps)
      fail("latency varies by more than one output bit between moves of R, in stretch " + std::to_string(window));

  // Busy must stay low through every checked window.  With readout running
  // it may also rise from the slot level, which the readout check covers.
  // After a move of R the events left without a decision hold readout
  // slots, so busy may rise from the slot level there too
  for (const Window& window : checked_) {
    if (config_.readout() || !moves_.empty() || !config_.dead_links.empty()) break;
    if (window.unaligned_side >= 0 || window.unaligned_link >= 0 || window.loose || window.last < window.first)
      continue;
    const uint64_t from = bench_.frame_start(window.first), to = bench_.frame_start(window.last + 1) + 3 * kMicro;
    uint32_t level = 1;
    for (const PinChange& change : bench_.busy_changes()) {
      if (change.time <= from) level = change.value;
      else if (change.time <= to && change.value) fail("busy rose at " + std::to_string(change.time / 1000) + " ns");
    }
    if (level) fail("busy high at the start of a checked window");
  }

  if (config_.check_wrap && !(wrapped_low && wrapped_high)) fail("the checked events do not cross 65535 to 0");

  // After a clock returns, the first frame that matches the model with every link aligned
  if (returned_ps_) {
    bool found = false;
    for (const CapturedFrame& frame : capture.frames) {
      if (frame.header_start_ps < returned_ps_) continue;
      const SentEvent* event = bench_.event_at(index_of(frame));
      if (!event) continue;
      EventInput input = event->input;
      input.config = TriggerConfig{};
      for (const Commit& c : commits_)
        if (reached(input.event_number, c.target)) input.config = c.config;
      if (run_event(input).output_frame != frame.words) continue;
      std::snprintf(text, sizeof text, "first correct object frame %.1f us after the return (event %d), ready %.1f us after it",
                    double(frame.header_start_ps - returned_ps_) / 1e6, int(frame.event_number),
                    double(recovered_ps_ - returned_ps_) / 1e6);
      note(text);
      found = true;
      break;
    }
    if (!found) fail("no correct object frame after the clock returned");
  }
  if (compared > 0) {
    const double bit = capture.half_period_ps;
    std::snprintf(text, sizeof text, "latency, last tower bit in to first object bit out: %.3f to %.3f ns",
                  latency_min / 1000, latency_max / 1000);
    note(text);
    // The pins move on the bench's time grid, so the figure carries one grid step of uncertainty
    if (latency_max - latency_min > bit + config_.grid_ps && moves_.empty())
      fail("latency varies by more than one output bit");
    if (latency_max > 3000000) fail("latency above 3 us");
  }
  std::snprintf(text, sizeof text, "%d events compared, %d wrong, latency %.3f-%.3f ns", compared, wrong,
                latency_min / 1000, latency_max / 1000);
  summary_ = text;
}

int main(int argc, char** argv) {
  std::vector<std::string> case_paths;
  bool flip = false, flip_packet = false;
  std::string trace_path;
  double trace_from_us = 0.0, trace_to_us = 0.0;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--flip-output-bit") == 0) flip = true;
    else if (std::strcmp(argv[i], "--flip-packet-byte") == 0) flip_packet = true;
    else if (std::strncmp(argv[i], "--trace=", 8) == 0) trace_path = argv[i] + 8;
    else if (std::strncmp(argv[i], "--trace-from-us=", 16) == 0) trace_from_us = std::atof(argv[i] + 16);
    else if (std::strncmp(argv[i], "--trace-to-us=", 14) == 0) trace_to_us = std::atof(argv[i] + 14);
    else if (argv[i][0] != '+' && argv[i][0] != '-') case_paths.push_back(argv[i]);
  }
  if (case_paths.empty()) {
    std::fprintf(stderr, "usage: %s CASE_FILE [OVERRIDE_FILE...] [--flip-output-bit] [--flip-packet-byte] [--trace=VCD --trace-from-us=T --trace-to-us=T] [+verilator args]\n", argv[0]);
    return 2;
  }

  CaseConfig config;
  try {
    for (const std::string& path : case_paths) read_case(path, config);
  } catch (const std::exception& e) {
    std::printf("FAIL %s: %s\n", case_paths.front().c_str(), e.what());
    return 2;
  }

  // Model options of the primitive models go in as plusargs
  std::vector<std::string> arguments(argv, argv + argc);
  arguments.push_back("+clkdivf_phase=" + std::to_string(config.clkdiv_phase));
  if (config.pll_lock_ns >= 0) arguments.push_back("+pll_lock_ns=" + std::to_string(config.pll_lock_ns));
  std::vector<const char*> pointers;
  for (const std::string& a : arguments) pointers.push_back(a.c_str());

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(int(pointers.size()), pointers.data());
  if (!trace_path.empty()) context->traceEverOn(true);
  context->fatalOnError(false);
  auto top = std::make_unique<Vsorter_top>(context.get(), "sorter_top");
  std::printf("case %s\n", config.name.c_str());

  int code = 0;
  try {
    Bench bench(config, context.get(), top.get());
    if (!trace_path.empty())
      bench.trace(trace_path, uint64_t(trace_from_us * 1e6), uint64_t(trace_to_us * 1e6));
    TopTest test(config, bench);
    test.flip_output_bit = flip;
    bench.rgmii.flip_payload_byte = flip_packet;
    try {
      test.run();
    } catch (const NotReady&) {
      std::printf("  run stopped, the design never became ready\n");
    }
    std::printf("  simulated %.1f us in %" PRIu64 " evaluations\n", double(bench.now()) / 1e6, bench.eval_count());
    if (test.passed()) {
      std::printf("PASS %s: %s\n", config.name.c_str(), test.summary().c_str());
    } else {
      std::printf("FAIL %s: %zu errors, first: %s\n", config.name.c_str(), test.failures().size(),
                  test.failures().front().c_str());
      code = 1;
    }
  } catch (const std::exception& e) {
    std::printf("FAIL %s: could not run: %s\n", config.name.c_str(), e.what());
    code = 2;
  }
  top->final();
  return code;
}
