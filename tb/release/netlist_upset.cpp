#include "upset.h"

#include <stdexcept>

// The synthesized netlist keeps no RAM or register by its RTL name, so no
// upset can be placed. Reads return no bits, which makes the bench's power-up
// zeroing a no-op: the netlist's block and distributed RAMs already start at
// their INITVAL of zero, as the device does. Every other access fails the case.
namespace upset {

static std::runtime_error absent(const std::string& path) {
  return std::runtime_error("design variable " + path + " is not reachable in the netlist");
}

std::string full_path(const std::string& path) { return "sorter_top." + path; }

bool exists(const std::string&) { return false; }

std::vector<int> read(const std::string&, int) { return {}; }

void write(const std::string& path, const std::vector<int>& bits, int) {
  if (!bits.empty()) throw absent(full_path(path));
}

void flip(const std::string& path, const std::vector<int>&, int) { throw absent(full_path(path)); }

uint64_t value(const std::string& path, int) { throw absent(full_path(path)); }

int data_position(int data_bit) {
  int index = 0;
  for (int position = 3; position < 36; ++position) {
    if ((position & (position - 1)) == 0) continue;
    if (index++ == data_bit) return position;
  }
  return -1;
}

}  // namespace upset
