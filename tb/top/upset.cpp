#include "upset.h"

#include <stdexcept>

#include "verilated_vpi.h"

namespace upset {

static vpiHandle lookup(const std::string& name) {
  return vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
}

// The model's own scope name comes first, then the module instance
std::string full_path(const std::string& path) {
  const std::string nested = "sorter_top.sorter_top." + path;
  return lookup(nested) ? nested : "sorter_top." + path;
}

static vpiHandle handle(const std::string& path, int index) {
  std::string name = full_path(path);
  vpiHandle object = lookup(name);
  if (!object) throw std::runtime_error("design variable " + name + " is not reachable");
  if (index < 0) return object;
  vpiHandle word = vpi_handle_by_index(object, index);
  if (!word) throw std::runtime_error("word " + std::to_string(index) + " of " + name + " is not reachable");
  return word;
}

bool exists(const std::string& path) { return lookup(full_path(path)) != nullptr; }

std::vector<int> read(const std::string& path, int index) {
  vpiHandle object = handle(path, index);
  const int width = vpi_get(vpiSize, object);
  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(object, &value);
  std::vector<int> bits(static_cast<size_t>(width));
  for (int i = 0; i < width; ++i) bits[size_t(i)] = (value.value.vector[i / 32].aval >> (i % 32)) & 1;
  return bits;
}

void write(const std::string& path, const std::vector<int>& bits, int index) {
  vpiHandle object = handle(path, index);
  std::vector<s_vpi_vecval> words((bits.size() + 31) / 32);
  for (auto& w : words) w.aval = w.bval = 0;
  for (size_t i = 0; i < bits.size(); ++i)
    if (bits[i]) words[i / 32].aval |= 1u << (i % 32);
  s_vpi_value value;
  value.format = vpiVectorVal;
  value.value.vector = words.data();
  vpi_put_value(object, &value, nullptr, vpiNoDelay);
}

void flip(const std::string& path, const std::vector<int>& positions, int index) {
  std::vector<int> bits = read(path, index);
  for (int p : positions) {
    if (p < 0 || size_t(p) >= bits.size())
      throw std::runtime_error("bit " + std::to_string(p) + " outside " + full_path(path));
    bits[size_t(p)] ^= 1;
  }
  write(path, bits, index);
}

uint64_t value(const std::string& path, int index) {
  const std::vector<int> bits = read(path, index);
  uint64_t result = 0;
  for (size_t i = 0; i < bits.size() && i < 64; ++i) result |= uint64_t(bits[i]) << i;
  return result;
}

int data_position(int data_bit) {
  int index = 0;
  for (int position = 3; position < 36; ++position) {
    if ((position & (position - 1)) == 0) continue;
    if (index++ == data_bit) return position;
  }
  return -1;
}

}  // namespace upset
