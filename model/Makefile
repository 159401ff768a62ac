BUILD_DIR ?= $(abspath ../build/top/model)
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra

SOURCES := sorter_model.cpp patterns.cpp readout_model.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD_DIR)/%.o)

.PHONY: all test test-bad-input clean

all: $(BUILD_DIR)/libsorter_model.a $(BUILD_DIR)/model_test

$(BUILD_DIR)/%.o: %.cpp sorter_model.h patterns.h readout_model.h
	@mkdir -p $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD_DIR)/libsorter_model.a: $(OBJECTS)
	ar rcs $@ $^

$(BUILD_DIR)/model_test: model_test.cpp $(BUILD_DIR)/libsorter_model.a
	$(CXX) $(CXXFLAGS) $< $(BUILD_DIR)/libsorter_model.a -o $@

test: $(BUILD_DIR)/model_test
	$(BUILD_DIR)/model_test

# Each bad input must fail the test: a saturated map with one tower of the eta
# 4 row at 254, a packet with one tower bit flipped after its FCS, and a
# latency change registered one event late
BAD_INPUTS := --bad-input --bad-packet --bad-latency

test-bad-input: $(BUILD_DIR)/model_test
	@for mode in $(BAD_INPUTS); do \
	  if $(BUILD_DIR)/model_test $$mode > $(BUILD_DIR)/bad_input$$mode.log; then \
	    echo "model_test passed the bad input $$mode"; exit 1; \
	  else echo "model_test failed on $$mode, as it must: $$(grep -m1 ^FAIL $(BUILD_DIR)/bad_input$$mode.log)"; fi; \
	done

clean:
	rm -rf $(BUILD_DIR)
