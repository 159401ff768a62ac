#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

// Clause 22 management frame as the PHY saw it
struct MdioFrame {
  uint64_t start_ps = 0;
  int preamble_bits = 0;
  bool read = false;
  int phy = 0;
  int reg = 0;
  uint16_t data = 0;     // write data taken, or read data returned
  bool turnaround_ok = true;
};

// A PHY on mdio.  It samples on every rising edge of mdc and, for a read,
// drives the turnaround zero and the data a fixed delay after the rising edge
// that ends the previous bit, as a PHY may take up to 300 ns.
class MdioPhy {
 public:
  static constexpr uint64_t kOutputDelayPs = 250000;

  explicit MdioPhy(int address = 1);

  // Returns the PHY's drive after kOutputDelayPs: 0 or 1, or -1 to release
  int rising_edge(uint64_t time, int mdio);

  std::array<uint16_t, 32> registers{};
  int address;
  std::vector<MdioFrame> frames;
  std::vector<std::string> errors;
  uint64_t rising_edges = 0;
  uint64_t min_period_ps = UINT64_MAX, max_period_ps = 0;

 private:
  enum class State { Preamble, Header, TurnaroundRead, ReadData, TurnaroundWrite, WriteData };
  State state_ = State::Preamble;
  int ones_ = 0;
  int count_ = 0;
  uint32_t shift_ = 0;
  uint64_t last_rise_ = 0;
  MdioFrame frame_;
};
