#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "sorter_model.h"

struct InjectedError {
  int event = 0;  // checked event index
  std::string kind;  // crc, number, truncate
  int link = 0;
  int value = 0;  // frame bit, number mask or truncation bit
};

struct CoefficientWrite {
  int unit = 0;
  int tower = 0;
  int pedestal = 0;
  int gain = 128;
};

struct ConfigWrite {
  bool present = false;
  sorter::TriggerConfig config;
  int accept_latency = -1;            // written when set
  std::vector<CoefficientWrite> coefficients;
};

// One upset at the top level: kind coeff, fifo, map, buffer, file (readout
// tower file), list, tmr or datapath, one or two bits, in the unit, link, copy
// or lane given by where
struct UpsetSpec {
  int event = 0;
  std::string kind;
  int bits = 1;
  int where = 0;
};

struct CaseConfig {
  std::string name;
  uint64_t seed = 1;
  int events = 16;                    // checked events
  std::vector<std::string> patterns{"sparse"};
  int event_start = 0;                // event number of the first frame
  double frame_offset_ns = 500.0;     // frame start after the event marker
  double ref_ppm = 0.0;
  double osc_ppm = 0.0;
  double osc_drift_ppm = 0.0;         // amplitude of a slow swing of the oscillator
  double osc_drift_period_us = 300.0;
  double skew_ps = 3000.0;            // largest static skew of a data pair
  double phase_low_ps = 0.0;          // band of each pair's data phase after its side's clock edges
  double phase_high_ps = -1.0;        // unset: the phase follows from the skew alone
  double wander_ps = 120.0;           // amplitude of each pair's slow wander
  double wander_period_us = 150.0;
  int grid_ps = 50;
  double spi_period_ns = 100.0;
  int clkdiv_phase = 0;
  double timeout_us = 1500.0;
  ConfigWrite first;                  // committed once the links are aligned
  ConfigWrite second;                 // committed at second_event
  int second_event = -1;
  bool illegal_commit = false;        // an out-of-order set written before the second
  std::vector<InjectedError> errors;
  std::string reset_domain;           // alg, left, right, eth, links (CONTROL bit 4)
  int reset_event = -1;
  int post_reset_events = 12;
  std::string drop_clock;             // left, right, ref
  int drop_event = -1;
  double drop_us = 0.0;
  double pll_lock_ns = -1.0;          // passed to the PLL model when set
  std::string latency_group;          // runs whose latencies must agree
  bool check_wrap = false;            // the checked events must cross 65535 to 0

  // Readout: on when an accept pattern is given
  double accept_probability = -1.0;   // random accepts at this rate
  std::vector<std::pair<int, int>> accept_ranges;  // checked events always accepted, from the action base
  int busy_reaction = 2;              // events the trigger takes to honour busy
  bool readout_registers = false;     // write addresses and ports other than the reset values
  bool mdio = false;                  // one write and one read frame to the PHY
  bool expect_busy = false;           // busy must rise from the slot level in the checked run
  double settle_us = 0.0;             // extra time at the end, for the MAC to drain or the scrubber to pass
  int measure_event = -1;             // CONTROL bit 5 at this event
  std::vector<UpsetSpec> upsets;
  bool quiet_counters = false;        // no memory or scrub counter may move in a run without upsets
  bool readout() const { return accept_probability >= 0.0 || !accept_ranges.empty(); }

  // Link heads, event numbers, read point moves and marker timing
  double head_spread_ns = 0.0;        // each side's heads spread over this, one link at each end
  bool honour_busy = true;            // false: the trigger ignores busy
  bool outage_packets = false;        // events inside a clock drop must leave, the dead side's columns missing
  int first_link_numbers = 0;         // every n-th event the first link of each side sends a wrong number
  int number_jump_event = -1;         // every link's number jumps by number_jump from this event on
  int number_jump = 0;
  int offset_side = -1;               // this side's links send numbers number_offset above the true ones
  int number_offset = 0;
  std::pair<int, int> offset_events{0, -1};  // from the action base
  std::vector<std::pair<int, int>> accept_gaps;  // never accepted, from the action base
  std::vector<std::pair<int, int>> accepts_needed;  // must reach the design accepted, not withheld for busy
  int accepts_whole_from = -1;        // events accepted from here on leave whole, however long the recovery
  std::vector<int> margins;           // READ_MARGIN values written in turn, each followed by CONTROL bit 5
  int margin_event = -1;
  int margin_moves = 0;
  bool marker_shift = false;          // marker edges at the reference edge plus marker_ps
  std::array<double, 2> marker_ps{};  // even and odd events
  // Host access
  double early_commit_us = -1.0;      // the first set is written from this time after power-up, then committed
  bool links_idle = false;            // link data pins held low, and the run only reads registers
  bool forwarded_clocks_absent = false;  // both forwarded clocks and all link data held low from power-up
  int coefficient_reads = 0;          // window reads of each written shadow entry, with the links idle
  bool drop_data = false;             // the dropped side's data pins are held low with its clock
  bool outage_reads = false;          // STATUS, LINK_ALIGNED and remote registers read during the drop
  int tear_reads = 0;                 // READ_POINT and LINK_STATUS read back to back, at swept phases
  int readout_status_reads = 0;       // READOUT_STATUS reads swept across the event
  // Realignments that keep the read point
  int delayed_side = -1;              // this side's pairs held back by side_delay_ns, in whole bits
  double side_delay_ns = 0.0;
  bool keep_read_point = false;       // the reset or drop must keep R and STATUS bit 8 and lose no frame
  // Link slips and dead links
  int slip_event = -1;                // from this event's frame the link's stream comes slip_bits later
  int slip_link = 0;
  int slip_bits = 0;
  double slip_watch_us = 100.0;       // longest wait after the slip for the link to be good again
  std::vector<int> dead_links;        // data pins held low from power-up
  // Links that return, after a side's clock drop or a slip, timed from the
  // first event generated after the last of them is aligned again
  int numbers_right_after_return = -1;  // the number offset ends this many events after the return
  int accept_after_return = -1;       // no accept before this event after the return, every later one whole
  int return_crc_events = 0;          // the returning links' frames carry a CRC error for this many events
  int return_crc_bit = 300;
  int status_clear_events = -1;       // returning links may stay flagged this many events after their frames are right
  bool status_watch = false;          // LINK_STATUS, READ_POINT and LINK_ALIGNED read from the return on
  bool loose_after_right = false;     // events from the first right frame on only need to leave
  bool host_only() const { return links_idle || forwarded_clocks_absent; }
  bool return_timed() const {
    return numbers_right_after_return >= 0 || accept_after_return >= 0 || return_crc_events > 0 || status_watch;
  }
  uint32_t returning_links() const {
    if (slip_event >= 0) return 1u << slip_link;
    if (drop_clock == "left") return 0x0000FFFFu;
    if (drop_clock == "right") return 0xFFFF0000u;
    return 0;
  }
};

// Throws std::runtime_error with the line on anything it cannot parse.  A later
// file overrides the keys it sets.
void read_case(const std::string& path, CaseConfig& c);
