#pragma once

#include <cstdint>
#include <string>
#include <vector>

// Reads and flips bits of design variables through VPI.  Only the variables
// named public in tb/top/public.vlt can be reached.
namespace upset {

// Prefix of every path; the model is built with the top instance named sorter_top
std::string full_path(const std::string& path);

bool exists(const std::string& path);

// A whole variable or, with index >= 0, one word of a memory, as bits 0 up.
// Throws std::runtime_error with the path when it cannot be reached.
std::vector<int> read(const std::string& path, int index = -1);
void write(const std::string& path, const std::vector<int>& bits, int index = -1);
void flip(const std::string& path, const std::vector<int>& positions, int index = -1);
uint64_t value(const std::string& path, int index = -1);

// Codeword position of data bit i in the (36,29) code: check bits sit at
// positions 1, 2, 4, 8, 16 and 32 and the overall parity at 0
int data_position(int data_bit);

}  // namespace upset
