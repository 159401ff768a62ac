#include "mdio_phy.h"

#include <algorithm>

MdioPhy::MdioPhy(int phy_address) : address(phy_address) {
  for (int r = 0; r < 32; ++r) registers[size_t(r)] = uint16_t(0x1000 + 0x111 * r);
}

int MdioPhy::rising_edge(uint64_t time, int mdio) {
  ++rising_edges;
  if (last_rise_) {
    min_period_ps = std::min(min_period_ps, time - last_rise_);
    max_period_ps = std::max(max_period_ps, time - last_rise_);
  }
  last_rise_ = time;
  const int bit = mdio & 1;

  switch (state_) {
    case State::Preamble:
      if (bit) {
        ++ones_;
        return -1;
      }
      // Start of frame: the first ST bit is the 0 after the preamble
      frame_ = MdioFrame{};
      frame_.start_ps = time;
      frame_.preamble_bits = ones_;
      if (ones_ < 32) errors.push_back("preamble of " + std::to_string(ones_) + " bits before a frame");
      ones_ = 0;
      shift_ = 0;
      count_ = 1;
      state_ = State::Header;
      return -1;

    case State::Header:
      shift_ = shift_ << 1 | uint32_t(bit);
      if (++count_ < 14) return -1;
      {
        // ST 01 (its 0 ended the preamble), OP 10 read or 01 write, PHYAD, REGAD
        const int st = int(shift_ >> 12 & 1);
        const int op = int(shift_ >> 10 & 3);
        frame_.phy = int(shift_ >> 5 & 31);
        frame_.reg = int(shift_ & 31);
        if (st != 1) errors.push_back("start bits are not 01");
        if (op != 2 && op != 1) {
          errors.push_back("operation bits " + std::to_string(op));
          state_ = State::Preamble;
          return -1;
        }
        frame_.read = op == 2;
        count_ = 0;
        shift_ = 0;
        state_ = frame_.read ? State::TurnaroundRead : State::TurnaroundWrite;
        return -1;
      }

    case State::TurnaroundRead:
      // The station has released mdio; the PHY drives the second turnaround bit low
      if (frame_.phy != address) {
        state_ = State::Preamble;
        frames.push_back(frame_);
        return -1;
      }
      frame_.data = registers[size_t(frame_.reg)];
      count_ = 0;
      state_ = State::ReadData;
      return 0;

    case State::ReadData:
      if (count_ == 16) {
        frames.push_back(frame_);
        state_ = State::Preamble;
        return -1;
      }
      return frame_.data >> (15 - count_++) & 1;

    case State::TurnaroundWrite:
      shift_ = shift_ << 1 | uint32_t(bit);
      if (++count_ < 2) return -1;
      if (shift_ != 2) frame_.turnaround_ok = false;
      if (shift_ != 2) errors.push_back("write turnaround is not 10");
      count_ = 0;
      shift_ = 0;
      state_ = State::WriteData;
      return -1;

    case State::WriteData:
      shift_ = shift_ << 1 | uint32_t(bit);
      if (++count_ < 16) return -1;
      frame_.data = uint16_t(shift_);
      if (frame_.phy == address) registers[size_t(frame_.reg)] = frame_.data;
      frames.push_back(frame_);
      state_ = State::Preamble;
      return -1;
  }
  return -1;
}
