#include "readout_check.h"

#include <algorithm>
#include <cstdio>

using namespace sorter;

// DECODER
// txd carries bits 3:0 at the rising edge of clk_eth and bits 7:4 at the
// falling edge, and txc is clk_eth delayed by 2 ns, so each nibble is taken
// at a txc edge.  Levels that change in the same time slot as txc are taken
// from before the slot.
void RgmiiDecoder::pins(uint64_t time, int txc, int txd, int ctl) {
  const int data = (ctl & 1) << 4 | (txd & 15);
  const int data_before = data_;
  const bool data_changed = data_ >= 0 && data != data_;
  if (data_changed) {
    if (edge_seen_ && !data_since_edge_) min_hold_ps = std::min(min_hold_ps, double(time - last_edge_));
    data_since_edge_ = true;
  }

  if (txc_ >= 0 && txc != txc_) {
    if (data_changed) ++same_slot_changes;
    const int sampled = data_changed ? data_before : data;
    if (edge_seen_ || last_data_change_) min_setup_ps = std::min(min_setup_ps, double(time - last_data_change_));
    ++edges;
    if (txc) {
      if (edge_seen_ && last_rise_) {
        const uint64_t period = time - last_rise_;
        min_period_ps = std::min(min_period_ps, period);
        max_period_ps = std::max(max_period_ps, period);
      }
      last_rise_ = time;
      low_nibble_ = sampled & 15;
      enable_ = sampled >> 4;
    } else if (last_rise_) {
      const bool error = ((sampled >> 4) ^ enable_) != 0;
      byte(time, uint8_t((sampled & 15) << 4 | low_nibble_), enable_, error);
    }
    last_edge_ = time;
    edge_seen_ = true;
    data_since_edge_ = false;
  }
  if (data_changed) last_data_change_ = time;
  txc_ = txc;
  data_ = data;
}

void RgmiiDecoder::byte(uint64_t time, uint8_t value, bool enable, bool error) {
  if (enable) {
    if (!in_frame_) {
      current_ = RgmiiFrame{};
      current_.start_ps = time;
      current_.gap_bytes = idle_bytes_;
      in_frame_ = true;
    }
    if (flip_payload_byte && frames.empty() && current_.bytes.size() == size_t(kPreambleBytes + kTowerOffset + 600))
      value ^= 0x10;
    current_.bytes.push_back(value);
    current_.error |= error;
    current_.end_ps = time;
    return;
  }
  if (in_frame_) {
    frames.push_back(current_);
    in_frame_ = false;
    idle_bytes_ = 0;
  }
  if (idle_bytes_ >= 0) ++idle_bytes_;
}

void RgmiiDecoder::finish() {
  if (in_frame_) frames.push_back(current_);
  in_frame_ = false;
}

// CHECK
static std::string hex2(int value) {
  char text[8];
  std::snprintf(text, sizeof text, "%02x", value & 0xFF);
  return text;
}

ReadoutCheckResult check_readout(const std::vector<RgmiiFrame>& frames, const ReadoutExpectation& expect) {
  ReadoutCheckResult result;
  auto fail = [&](const std::string& text) { result.errors.push_back(text); };

  std::map<uint16_t, const ExpectedEvent*> by_number;
  for (const ExpectedEvent& e : expect.events) by_number[e.number] = &e;
  std::map<int64_t, int> packets_of;  // event index to packets seen, 1 left, 2 right
  int64_t last_index = INT64_MIN;
  int last_side = 1;
  size_t reset_cursor = 0;
  bool expect_zero_sequence = false;
  int last_sequence = -1;

  for (const RgmiiFrame& frame : frames) {
    while (reset_cursor < expect.sequence_resets.size() && expect.sequence_resets[reset_cursor] < frame.start_ps) {
      ++reset_cursor;
      expect_zero_sequence = true;
    }
    if (frame.start_ps < expect.check_from_ps) continue;
    const std::string at = "packet at " + std::to_string(frame.start_ps / 1000) + " ns";

    // Cut short by a clk_eth reset: allowed once per window and never valid
    bool in_cut_window = false;
    for (const auto& window : expect.cut_windows)
      in_cut_window |= frame.start_ps >= window.first && frame.start_ps <= window.second;
    const bool full_length = frame.bytes.size() == size_t(kPreambleBytes + kFrameBytes);
    const bool fcs_good =
        frame.bytes.size() > size_t(kPreambleBytes + 4) &&
        crc32_ethernet(frame.bytes.data() + kPreambleBytes, frame.bytes.size() - kPreambleBytes) == 0x2144DF1Cu;
    if (in_cut_window && !(full_length && fcs_good)) {
      ++result.cut_short;
      if (full_length && fcs_good) fail(at + ": a packet cut by the reset has a good FCS");
      continue;
    }
    ++result.packets;

    // Framing
    if (frame.error) fail(at + ": TX_ER asserted inside the frame");
    if (frame.gap_bytes >= 0 && frame.gap_bytes < kMinimumGapBytes)
      fail(at + ": interframe gap of " + std::to_string(frame.gap_bytes) + " byte times");
    const std::vector<uint8_t> want_preamble = preamble();
    if (frame.bytes.size() < want_preamble.size() ||
        !std::equal(want_preamble.begin(), want_preamble.end(), frame.bytes.begin())) {
      fail(at + ": preamble or SFD wrong, first bytes " + (frame.bytes.empty() ? "none" : hex2(frame.bytes[0])) +
           (frame.bytes.size() > 7 ? " ... " + hex2(frame.bytes[7]) : ""));
      continue;
    }
    if (!full_length) {
      fail(at + ": " + std::to_string(frame.bytes.size() - kPreambleBytes) + " bytes after the SFD, expected " +
           std::to_string(kFrameBytes));
      continue;
    }
    if (!fcs_good) fail(at + ": FCS wrong");
    const uint8_t* packet = frame.bytes.data() + kPreambleBytes;

    // Fields that select the expectation
    const uint16_t number = uint16_t(packet[kEventHeaderOffset + 2] << 8 | packet[kEventHeaderOffset + 3]);
    const int side = packet[kEventHeaderOffset + 4];
    const int flags = packet[kEventHeaderOffset + 5];
    const uint16_t sequence = uint16_t(packet[kEventHeaderOffset + 6] << 8 | packet[kEventHeaderOffset + 7]);
    const uint32_t status = uint32_t(packet[kEventHeaderOffset + 8]) << 24 | uint32_t(packet[kEventHeaderOffset + 9]) << 16 |
                            uint32_t(packet[kEventHeaderOffset + 10]) << 8 | packet[kEventHeaderOffset + 11];
    const std::string what = at + " (event " + std::to_string(number) + " side " + std::to_string(side) + ")";

    // Sequence numbers run on from 0 after each clk_eth reset
    const int want_sequence = expect_zero_sequence || last_sequence < 0 ? 0 : (last_sequence + 1) & 0xFFFF;
    if (!expect_zero_sequence && last_sequence < 0) {
      last_sequence = sequence;  // the first checked packet sets the count
    } else {
      if (sequence != want_sequence)
        fail(what + ": sequence number " + std::to_string(sequence) + ", expected " + std::to_string(want_sequence));
      last_sequence = sequence;
    }
    expect_zero_sequence = false;

    const auto found = by_number.find(number);
    if (found == by_number.end()) {
      const auto rejected = expect.rejected.find(number);
      fail(what + (rejected != expect.rejected.end() ? ": event was not accepted and must not be sent"
                                                     : ": event was never sent on the links or is outside the run"));
      continue;
    }
    const ExpectedEvent& event = *found->second;
    if (side != 0 && side != 1) {
      fail(what + ": side byte " + std::to_string(side));
      continue;
    }
    int& seen = packets_of[event.index];
    if (seen & (1 << side)) fail(what + ": sent twice");
    if (side == 1 && !(seen & 1)) fail(what + ": right side without the left side before it");
    seen |= 1 << side;

    // Order: left then right of one event, events in increasing order
    if (event.index < last_index || (event.index == last_index && side <= last_side))
      fail(what + ": out of order after event index " + std::to_string(last_index));
    if (side == 1 && event.index != last_index) fail(what + ": right side does not follow its left side");
    last_index = event.index;
    last_side = side;

    // Every byte against the model
    PacketFields fields;
    fields.event_number = number;
    fields.side = side;
    fields.missing_columns = uint8_t(flags & 0xF);
    fields.double_error = flags & 0x10;
    fields.sequence = sequence;
    fields.link_status = event.clean ? event.link_status | (status & event.status_may_set) : status;
    const int allowed = (side == event.double_error_side ? 0x10 : 0) | (side == event.dead_side ? 0x0F : 0);
    if (event.clean && (flags & 0x1F) != allowed)
      fail(what + ": column and double-bit flags " + hex2(flags) + ", expected " + hex2(allowed));
    const std::vector<uint8_t> model = readout_packet(expect.config, fields, event.raw);
    int differing = 0, first = -1;
    for (int i = 0; i < kFrameBytes; ++i)
      if (packet[i] != model[i]) {
        ++differing;
        if (first < 0) first = i;
      }
    if (differing) {
      // Towers of another event, whole
      std::string other;
      for (const auto& [index, sent] : expect.sent) {
        if (index == event.index) continue;
        const std::vector<uint8_t> towers = readout_packet(expect.config, fields, sent.second);
        if (std::equal(towers.begin() + kTowerOffset, towers.begin() + kFcsOffset, packet + kTowerOffset)) {
          other = ", the towers of event " + std::to_string(sent.first);
          break;
        }
      }
      fail(what + ": " + std::to_string(differing) + " bytes differ, first " + describe_packet_byte(first) +
           " at offset " + std::to_string(first) + ": got " + hex2(packet[first]) + " expected " + hex2(model[first]) +
           other);
    } else if (!result.first_packet_ps.count(event.index)) {
      result.first_packet_ps[event.index] = frame.start_ps;
    }
  }

  // Every accepted event twice, once per side
  for (const ExpectedEvent& event : expect.events) {
    const auto found = packets_of.find(event.index);
    const int seen = found == packets_of.end() ? 0 : found->second;
    if (seen == 3) {
      ++result.events_sent;
      continue;
    }
    if (!event.required) {
      if (!seen) ++result.optional_missing;
      else fail("event " + std::to_string(event.number) + ": only one side sent");
      continue;
    }
    fail("event " + std::to_string(event.number) + ": accepted but " +
         (seen ? std::string("only side ") + (seen == 1 ? "0" : "1") + " sent" : std::string("no packet sent")));
  }
  return result;
}
