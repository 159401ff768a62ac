#include "case_config.h"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

static std::string trim(const std::string& text) {
  const size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  const size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

static std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> parts;
  std::stringstream stream(text);
  std::string part;
  while (std::getline(stream, part, separator)) {
    part = trim(part);
    if (!part.empty()) parts.push_back(part);
  }
  return parts;
}

static long number(const std::string& text) {
  size_t used = 0;
  const long value = std::stol(text, &used, 0);
  if (used != text.size()) throw std::invalid_argument(text);
  return value;
}

static double real(const std::string& text) {
  size_t used = 0;
  const double value = std::stod(text, &used);
  if (used != text.size()) throw std::invalid_argument(text);
  return value;
}

template <size_t N>
static void numbers(const std::string& text, std::array<uint16_t, N>& out) {
  const std::vector<std::string> parts = split(text, ',');
  if (parts.size() != N) throw std::invalid_argument(text);
  for (size_t i = 0; i < N; ++i) out[i] = uint16_t(number(parts[i]));
}

// Event ranges such as "0-11, 14, 20-23"
static void ranges(const std::string& text, std::vector<std::pair<int, int>>& out) {
  for (const std::string& range : split(text, ',')) {
    const size_t dash = range.find('-', 1);
    const int first = int(number(trim(range.substr(0, dash))));
    const int last = dash == std::string::npos ? first : int(number(trim(range.substr(dash + 1))));
    if (last < first) throw std::invalid_argument(range);
    out.push_back({first, last});
  }
}

static void coefficients(const std::string& text, std::vector<CoefficientWrite>& out) {
  for (const std::string& entry : split(text, ',')) {
    const std::vector<std::string> fields = split(entry, ':');
    if (fields.size() != 4) throw std::invalid_argument(entry);
    out.push_back({int(number(fields[0])), int(number(fields[1])), int(number(fields[2])),
                   int(number(fields[3]))});
  }
}

void read_case(const std::string& path, CaseConfig& c) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open case file " + path);
  std::string line;
  int line_number = 0;
  while (std::getline(file, line)) {
    ++line_number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    line = trim(line);
    if (line.empty()) continue;
    const size_t equals = line.find('=');
    if (equals == std::string::npos)
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": no '=' in line");
    const std::string key = trim(line.substr(0, equals)), value = trim(line.substr(equals + 1));
    try {
      if (key == "name") c.name = value;
      else if (key == "seed") c.seed = uint64_t(number(value));
      else if (key == "events") c.events = int(number(value));
      else if (key == "patterns") c.patterns = split(value, ',');
      else if (key == "event_start") c.event_start = int(number(value));
      else if (key == "frame_offset_ns") c.frame_offset_ns = real(value);
      else if (key == "ref_ppm") c.ref_ppm = real(value);
      else if (key == "osc_ppm") c.osc_ppm = real(value);
      else if (key == "osc_drift_ppm") c.osc_drift_ppm = real(value);
      else if (key == "osc_drift_period_us") c.osc_drift_period_us = real(value);
      else if (key == "skew_ps") c.skew_ps = real(value);
      else if (key == "phase_band_ps") {
        const std::vector<std::string> fields = split(value, ',');
        if (fields.size() != 2) throw std::invalid_argument(value);
        c.phase_low_ps = real(fields[0]);
        c.phase_high_ps = real(fields[1]);
      }
      else if (key == "wander_ps") c.wander_ps = real(value);
      else if (key == "wander_period_us") c.wander_period_us = real(value);
      else if (key == "grid_ps") c.grid_ps = int(number(value));
      else if (key == "spi_period_ns") c.spi_period_ns = real(value);
      else if (key == "clkdiv_phase") c.clkdiv_phase = int(number(value));
      else if (key == "timeout_us") c.timeout_us = real(value);
      else if (key == "thresholds") { numbers(value, c.first.config.threshold); c.first.present = true; }
      else if (key == "ring_fractions") { numbers(value, c.first.config.ring_fraction); c.first.present = true; }
      else if (key == "had_fractions") { numbers(value, c.first.config.had_fraction); c.first.present = true; }
      else if (key == "coefficients") { coefficients(value, c.first.coefficients); c.first.present = true; }
      else if (key == "second_thresholds") { numbers(value, c.second.config.threshold); c.second.present = true; }
      else if (key == "second_ring_fractions") { numbers(value, c.second.config.ring_fraction); c.second.present = true; }
      else if (key == "second_had_fractions") { numbers(value, c.second.config.had_fraction); c.second.present = true; }
      else if (key == "second_coefficients") { coefficients(value, c.second.coefficients); c.second.present = true; }
      else if (key == "second_event") c.second_event = int(number(value));
      else if (key == "illegal_commit") c.illegal_commit = number(value) != 0;
      else if (key == "error") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 4) throw std::invalid_argument(value);
        InjectedError e{int(number(fields[0])), fields[1], int(number(fields[2])), int(number(fields[3]))};
        if (e.kind != "crc" && e.kind != "number" && e.kind != "truncate") throw std::invalid_argument(e.kind);
        if (e.link < 0 || e.link >= sorter::kLinks) throw std::invalid_argument(fields[2]);
        c.errors.push_back(e);
      }
      else if (key == "reset") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 2) throw std::invalid_argument(value);
        c.reset_domain = fields[1];
        c.reset_event = int(number(fields[0]));
        if (c.reset_domain != "alg" && c.reset_domain != "left" && c.reset_domain != "right" &&
            c.reset_domain != "eth" && c.reset_domain != "links")
          throw std::invalid_argument(c.reset_domain);
      }
      else if (key == "post_reset_events") c.post_reset_events = int(number(value));
      else if (key == "drop") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 3) throw std::invalid_argument(value);
        c.drop_event = int(number(fields[0]));
        c.drop_clock = fields[1];
        c.drop_us = real(fields[2]);
        if (c.drop_clock != "left" && c.drop_clock != "right" && c.drop_clock != "ref")
          throw std::invalid_argument(c.drop_clock);
      }
      else if (key == "pll_lock_ns") c.pll_lock_ns = real(value);
      else if (key == "latency_group") c.latency_group = value;
      else if (key == "check_wrap") c.check_wrap = number(value) != 0;
      else if (key == "accept_latency") { c.first.accept_latency = int(number(value)); c.first.present = true; }
      else if (key == "second_accept_latency") {
        c.second.accept_latency = int(number(value));
        c.second.present = true;
      }
      else if (key == "accept_probability") c.accept_probability = real(value);
      else if (key == "accept_events") ranges(value, c.accept_ranges);
      else if (key == "accepts_needed") ranges(value, c.accepts_needed);
      else if (key == "accepts_whole_from") c.accepts_whole_from = int(number(value));
      else if (key == "busy_reaction") c.busy_reaction = int(number(value));
      else if (key == "readout_registers") c.readout_registers = number(value) != 0;
      else if (key == "mdio") c.mdio = number(value) != 0;
      else if (key == "expect_busy") c.expect_busy = number(value) != 0;
      else if (key == "settle_us") c.settle_us = real(value);
      else if (key == "sim_seed") number(value);  // taken by the runner for the power-up state
      else if (key == "quiet_counters") c.quiet_counters = number(value) != 0;
      else if (key == "measure") c.measure_event = int(number(value));
      else if (key == "upset") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 4) throw std::invalid_argument(value);
        UpsetSpec u{int(number(fields[0])), fields[1], int(number(fields[2])), int(number(fields[3]))};
        const std::vector<std::string> kinds{"coeff", "fifo", "map", "buffer", "file", "list", "tmr", "datapath"};
        if (std::find(kinds.begin(), kinds.end(), u.kind) == kinds.end()) throw std::invalid_argument(u.kind);
        if (u.bits != 1 && u.bits != 2) throw std::invalid_argument(fields[2]);
        c.upsets.push_back(u);
      }
      else if (key == "head_spread_ns") c.head_spread_ns = real(value);
      else if (key == "honour_busy") c.honour_busy = number(value) != 0;
      else if (key == "outage_packets") c.outage_packets = number(value) != 0;
      else if (key == "first_link_numbers") c.first_link_numbers = int(number(value));
      else if (key == "number_jump") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 2) throw std::invalid_argument(value);
        c.number_jump_event = int(number(fields[0]));
        c.number_jump = int(number(fields[1]));
      }
      else if (key == "number_offset") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 3 || (fields[0] != "left" && fields[0] != "right")) throw std::invalid_argument(value);
        c.offset_side = fields[0] == "left" ? 0 : 1;
        c.number_offset = int(number(fields[1]));
        const size_t dash = fields[2].find('-', 1);
        if (dash == std::string::npos) throw std::invalid_argument(fields[2]);
        c.offset_events = {int(number(fields[2].substr(0, dash))), int(number(fields[2].substr(dash + 1)))};
        if (c.number_offset % 65536 == 0 || c.offset_events.second < c.offset_events.first)
          throw std::invalid_argument(value);
      }
      else if (key == "accept_gap") ranges(value, c.accept_gaps);
      else if (key == "margins") {
        for (const std::string& margin : split(value, ',')) c.margins.push_back(int(number(margin)));
        for (int margin : c.margins)
          if (margin < 2 || margin > 39) throw std::invalid_argument("margin " + std::to_string(margin));
      }
      else if (key == "margin_event") c.margin_event = int(number(value));
      else if (key == "margin_moves") c.margin_moves = int(number(value));
      else if (key == "marker_ps") {
        const std::vector<std::string> fields = split(value, ',');
        if (fields.size() != 2) throw std::invalid_argument(value);
        c.marker_ps = {real(fields[0]), real(fields[1])};
        c.marker_shift = true;
      }
      else if (key == "early_commit_us") c.early_commit_us = real(value);
      else if (key == "links_idle") c.links_idle = number(value) != 0;
      else if (key == "forwarded_clocks_absent") c.forwarded_clocks_absent = number(value) != 0;
      else if (key == "coefficient_reads") c.coefficient_reads = int(number(value));
      else if (key == "drop_data") c.drop_data = number(value) != 0;
      else if (key == "outage_reads") c.outage_reads = number(value) != 0;
      else if (key == "tear_reads") c.tear_reads = int(number(value));
      else if (key == "readout_status_reads") c.readout_status_reads = int(number(value));
      else if (key == "side_delay") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 2 || (fields[0] != "left" && fields[0] != "right")) throw std::invalid_argument(value);
        c.delayed_side = fields[0] == "left" ? 0 : 1;
        c.side_delay_ns = real(fields[1]);
      }
      else if (key == "keep_read_point") c.keep_read_point = number(value) != 0;
      else if (key == "slip") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 3) throw std::invalid_argument(value);
        c.slip_event = int(number(fields[0]));
        c.slip_link = int(number(fields[1]));
        c.slip_bits = int(number(fields[2]));
        if (c.slip_link < 0 || c.slip_link >= sorter::kLinks) throw std::invalid_argument(fields[1]);
        if (c.slip_bits < 1 || c.slip_bits > 7) throw std::invalid_argument(fields[2]);
      }
      else if (key == "slip_watch_us") c.slip_watch_us = real(value);
      else if (key == "dead_links") {
        for (const std::string& link : split(value, ',')) {
          c.dead_links.push_back(int(number(link)));
          if (c.dead_links.back() < 0 || c.dead_links.back() >= sorter::kLinks) throw std::invalid_argument(link);
        }
      }
      else if (key == "numbers_right_after_return") c.numbers_right_after_return = int(number(value));
      else if (key == "accept_after_return") c.accept_after_return = int(number(value));
      else if (key == "return_crc") {
        const std::vector<std::string> fields = split(value, ' ');
        if (fields.size() != 2) throw std::invalid_argument(value);
        c.return_crc_events = int(number(fields[0]));
        c.return_crc_bit = int(number(fields[1]));
        if (c.return_crc_events < 1 || c.return_crc_bit < 32 || c.return_crc_bit > 703)
          throw std::invalid_argument(value);
      }
      else if (key == "status_clear_events") c.status_clear_events = int(number(value));
      else if (key == "status_watch") c.status_watch = number(value) != 0;
      else if (key == "loose_after_right") c.loose_after_right = number(value) != 0;
      else throw std::invalid_argument("unknown key " + key);
    } catch (const std::exception& e) {
      throw std::runtime_error(path + ":" + std::to_string(line_number) + ": cannot read '" + line + "' (" +
                               e.what() + ")");
    }
  }
  if (c.name.empty()) throw std::runtime_error(path + ": no name");
  if (c.return_timed() && !c.returning_links())
    throw std::runtime_error(path + ": a return needs a dropped link side or a slip");
  if (c.accepts_whole_from >= 0 &&
      (!c.readout() || c.accepts_whole_from <= std::max(c.reset_event, c.drop_event)))
    throw std::runtime_error(path + ": accepts_whole_from needs accepts and a reset or drop before it");
}
