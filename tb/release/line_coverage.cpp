#include <cstdio>
#include <cstdlib>
#include <string>
#include <unistd.h>

#include "verilated.h"
#include "verilated_cov.h"

// Runs share one folder, so each writes its own file named by its process
extern "C" void line_coverage_write() {
  const char* folder = std::getenv("LINE_COVERAGE_DIR");
  if (!folder) {
    std::printf("%%Error: LINE_COVERAGE_DIR is not set, no coverage written\n");
    return;
  }
  Verilated::threadContextp()->coveragep()->write(std::string(folder) + "/" + std::to_string(getpid()) + ".dat");
}
