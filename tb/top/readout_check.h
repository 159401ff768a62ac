#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "readout_model.h"

// RGMII TRANSMIT AT THE PINS
struct RgmiiFrame {
  uint64_t start_ps = 0;          // txc edge of the first byte with TX_EN
  uint64_t end_ps = 0;            // txc edge of the last byte with TX_EN
  std::vector<uint8_t> bytes;     // from the first preamble byte on
  bool error = false;             // TX_ER seen inside the frame
  int gap_bytes = -1;             // idle byte times since the previous frame, -1 for the first
};

class RgmiiDecoder {
 public:
  // Called with the pin levels after every change of any of them
  void pins(uint64_t time, int txc, int txd, int ctl);
  void finish();

  std::vector<RgmiiFrame> frames;
  uint64_t edges = 0;
  double min_setup_ps = 1e18;     // data change to the next txc edge
  double min_hold_ps = 1e18;      // txc edge to the next data change
  uint64_t min_period_ps = UINT64_MAX, max_period_ps = 0;
  uint64_t same_slot_changes = 0; // data and txc moved in one time slot
  bool flip_payload_byte = false; // corrupts one decoded payload byte to show that the check fails

 private:
  void byte(uint64_t time, uint8_t value, bool enable, bool error);

  int txc_ = -1, data_ = -1;      // data_ is {ctl, txd}
  uint64_t last_data_change_ = 0, last_edge_ = 0, last_rise_ = 0;
  bool edge_seen_ = false, data_since_edge_ = true;
  int low_nibble_ = 0, enable_ = 0;
  bool in_frame_ = false;
  int idle_bytes_ = -1;
  RgmiiFrame current_;
};

// PACKET CHECK
struct ExpectedEvent {
  int64_t index = 0;
  uint16_t number = 0;
  bool required = true;           // false: may be missing, for example around a reset
  bool clean = true;              // no column may be missing and the status word must match
  sorter::RawEvent raw;
  uint32_t link_status = 0;
  uint32_t status_may_set = 0;    // bits that a clean packet may also carry in its link status word
  int double_error_side = -1;     // that side's packet flags a double-bit error
  int dead_side = -1;             // that side's packet has every column missing
};

struct ReadoutExpectation {
  sorter::ReadoutConfig config;
  std::vector<ExpectedEvent> events;         // accepted events, in event order
  std::map<uint16_t, int64_t> rejected;      // event number to index, never sent
  std::vector<std::pair<uint64_t, uint64_t>> cut_windows;  // a frame cut short is allowed to start here
  std::vector<uint64_t> sequence_resets;     // clk_eth resets; the next packet has sequence 0
  uint64_t check_from_ps = 0;                // frames that start earlier are only decoded
  std::map<int64_t, std::pair<uint16_t, sorter::RawEvent>> sent;  // index to number and towers of events on the links
};

struct ReadoutCheckResult {
  std::vector<std::string> errors;
  int packets = 0;
  int events_sent = 0;
  int optional_missing = 0;
  int cut_short = 0;
  std::map<int64_t, uint64_t> first_packet_ps;  // event index to the start of its first correct packet
};

ReadoutCheckResult check_readout(const std::vector<RgmiiFrame>& frames, const ReadoutExpectation& expect);
