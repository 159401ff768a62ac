#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "mdio_phy.h"
#include "patterns.h"
#include "readout_check.h"
#include "readout_model.h"

using namespace sorter;

// The RGMII decoder and packet check fed with pin waveforms built from the
// model, first clean and then with one fault each.  Every faulty stream must
// fail with the error named for it.

struct Stream {
  std::vector<std::vector<uint8_t>> frames;  // preamble included
  std::vector<int> gaps;                     // idle byte times before each frame
  std::vector<bool> error_at;                // TX_ER on frame i
};

static std::vector<RgmiiFrame> decode(const Stream& stream, bool flip_payload = false) {
  RgmiiDecoder decoder;
  decoder.flip_payload_byte = flip_payload;
  uint64_t time = 100000;
  const uint64_t period = 8000;
  auto send = [&](int value, bool enable, bool error) {
    decoder.pins(time, 0, value & 15, enable);
    decoder.pins(time + 2000, 1, value & 15, enable);
    decoder.pins(time + 4000, 1, value >> 4 & 15, enable ^ error);
    decoder.pins(time + 6000, 0, value >> 4 & 15, enable ^ error);
    time += period;
  };
  for (int i = 0; i < 20; ++i) send(0, false, false);
  for (size_t f = 0; f < stream.frames.size(); ++f) {
    for (int i = 0; i < stream.gaps[f]; ++i) send(0, false, false);
    for (size_t b = 0; b < stream.frames[f].size(); ++b)
      send(stream.frames[f][b], true, stream.error_at[f] && b == 100);
  }
  for (int i = 0; i < 20; ++i) send(0, false, false);
  decoder.finish();
  return decoder.frames;
}

static int failures = 0;

static void expect(bool condition, const std::string& name, const std::string& detail = "") {
  std::printf("%s %s%s\n", condition ? "ok  " : "FAIL", name.c_str(), detail.empty() ? "" : (": " + detail).c_str());
  if (!condition) ++failures;
}

int main() {
  ReadoutExpectation expectation;
  expectation.config.dest_mac_high = 0x00000A0B;
  expectation.config.dest_mac_low = 0x0C0D0E0F;
  expectation.sequence_resets.push_back(0);
  Stream clean;
  uint16_t sequence = 0;
  for (int e = 0; e < 3; ++e) {
    ExpectedEvent event;
    event.index = 10 + 2 * e;
    event.number = uint16_t(500 + event.index);
    make_pattern(e == 1 ? "dense" : "sparse", uint64_t(e), event.raw.em, event.raw.hadronic);
    event.link_status = e == 2 ? 0x00010000u : 0;
    expectation.events.push_back(event);
    for (int side = 0; side < 2; ++side) {
      PacketFields fields;
      fields.event_number = event.number;
      fields.side = side;
      fields.sequence = sequence++;
      fields.link_status = event.link_status;
      std::vector<uint8_t> bytes = preamble();
      for (uint8_t b : readout_packet(expectation.config, fields, event.raw)) bytes.push_back(b);
      clean.frames.push_back(bytes);
      clean.gaps.push_back(12 + 3 * e);
      clean.error_at.push_back(false);
    }
  }
  expectation.rejected[511] = 11;

  const ReadoutCheckResult good = check_readout(decode(clean), expectation);
  expect(good.errors.empty() && good.packets == 6 && good.events_sent == 3, "clean stream of three events",
         good.errors.empty() ? "" : good.errors.front());

  // Each fault and a word that its first error must contain
  struct Fault {
    std::string name;
    std::function<void(Stream&)> apply;
    std::string error;
  };
  auto refcs = [](std::vector<uint8_t>& frame) {
    const uint32_t fcs = crc32_ethernet(frame.data() + kPreambleBytes, size_t(kFrameBytes - 4));
    for (int b = 0; b < 4; ++b) frame[size_t(kPreambleBytes + kFcsOffset + b)] = uint8_t(fcs >> (8 * b));
  };
  auto poke = [&](int frame, int offset, uint8_t value, bool fix_fcs) {
    return [=](Stream& s) {
      s.frames[size_t(frame)][size_t(kPreambleBytes + offset)] = value;
      if (fix_fcs) refcs(s.frames[size_t(frame)]);
    };
  };
  const std::vector<Fault> faults = {
      {"preamble byte", [](Stream& s) { s.frames[1][3] = 0x54; }, "preamble"},
      {"SFD", [](Stream& s) { s.frames[1][7] = 0x55; }, "SFD"},
      {"destination MAC", poke(2, 1, 0x00, true), "destination MAC"},
      {"source MAC", poke(2, 8, 0x07, true), "source MAC"},
      {"EtherType", poke(2, 13, 0x06, true), "EtherType"},
      {"IPv4 checksum", poke(3, kIpv4Offset + 11, 0x00, true), "IPv4 header byte 11"},
      {"IPv4 TTL", poke(3, kIpv4Offset + 8, 63, true), "IPv4 header byte 8"},
      {"UDP checksum", poke(3, kUdpOffset + 7, 0x01, true), "UDP header byte 7"},
      {"event header tag", poke(4, kEventHeaderOffset, 0x4D, true), "event header byte 0"},
      {"link status word", poke(5, kEventHeaderOffset + 10, 0x01, true), "event header byte 10"},
      {"payload byte", poke(4, kTowerOffset + 901, 0x77, true), "tower word 450"},
      {"FCS", poke(0, kFcsOffset + 2, 0x00, false), "FCS wrong"},
      {"interframe gap", [](Stream& s) { s.gaps[3] = 11; }, "interframe gap of 11"},
      {"TX_ER", [](Stream& s) { s.error_at[2] = true; }, "TX_ER"},
      {"truncated packet", [](Stream& s) { s.frames[2].resize(900); }, "bytes after the SFD"},
      {"missing packet", [](Stream& s) {
         s.frames.erase(s.frames.begin() + 5);
         s.gaps.erase(s.gaps.begin() + 5);
         s.error_at.erase(s.error_at.begin() + 5);
       }, "only side 0 sent"},
      {"duplicated packet", [](Stream& s) {
         s.frames.insert(s.frames.begin() + 2, s.frames[1]);
         s.gaps.insert(s.gaps.begin() + 2, 12);
         s.error_at.insert(s.error_at.begin() + 2, false);
       }, "sent twice"},
      {"packets out of order", [](Stream& s) {
         std::swap(s.frames[2], s.frames[4]);
         std::swap(s.frames[3], s.frames[5]);
       }, "out of order"},
      {"rejected event sent", [&](Stream& s) {
         std::vector<uint8_t>& frame = s.frames[4];
         frame[size_t(kPreambleBytes + kEventHeaderOffset + 2)] = uint8_t(511 >> 8);
         frame[size_t(kPreambleBytes + kEventHeaderOffset + 3)] = uint8_t(511 & 0xFF);
         refcs(frame);
       }, "not accepted"},
  };
  for (const Fault& fault : faults) {
    Stream stream = clean;
    fault.apply(stream);
    const ReadoutCheckResult bad = check_readout(decode(stream), expectation);
    bool named = false;
    for (const std::string& e : bad.errors) named |= e.find(fault.error) != std::string::npos;
    expect(!bad.errors.empty() && named, "fault caught: " + fault.name,
           bad.errors.empty() ? "no error" : bad.errors.front());
  }

  // Two sides of one event swapped
  {
    Stream stream = clean;
    std::swap(stream.frames[2], stream.frames[3]);
    const ReadoutCheckResult bad = check_readout(decode(stream), expectation);
    bool order = false;
    for (const std::string& e : bad.errors) order |= e.find("out of order") != std::string::npos ||
                                                     e.find("right side without") != std::string::npos;
    expect(order, "fault caught: right side before left side", bad.errors.empty() ? "" : bad.errors.front());
  }

  // The decoder's own flip
  const ReadoutCheckResult flipped = check_readout(decode(clean, true), expectation);
  bool flip_named = false;
  for (const std::string& e : flipped.errors) flip_named |= e.find("tower word 300") != std::string::npos;
  expect(flip_named, "decoder flip caught", flipped.errors.empty() ? "" : flipped.errors.back());

  // MDIO: a write and a read frame from a station model
  MdioPhy phy(1);
  int drive = -1;
  std::vector<int> read_bits;
  uint64_t time = 0;
  auto frame = [&](bool read, int phy_address, int reg, uint16_t data, int preamble_bits) {
    std::vector<int> bits(size_t(preamble_bits), 1);
    const int header[] = {0, 1, read ? 1 : 0, read ? 0 : 1};
    bits.insert(bits.end(), header, header + 4);
    for (int b = 4; b >= 0; --b) bits.push_back(phy_address >> b & 1);
    for (int b = 4; b >= 0; --b) bits.push_back(reg >> b & 1);
    if (read) {
      bits.push_back(-1);
      bits.push_back(-1);
      for (int b = 0; b < 16; ++b) bits.push_back(-1);
    } else {
      bits.push_back(1);
      bits.push_back(0);
      for (int b = 15; b >= 0; --b) bits.push_back(data >> b & 1);
    }
    read_bits.clear();
    for (int bit : bits) {
      time += 400000;
      const int level = bit >= 0 ? bit : (drive >= 0 ? drive : 1);
      if (bit < 0) read_bits.push_back(level);
      drive = phy.rising_edge(time, level);
    }
  };
  frame(false, 1, 4, 0xBEEF, 32);
  frame(true, 1, 4, 0, 32);
  uint16_t value = 0;
  for (size_t i = 2; i < read_bits.size(); ++i) value = uint16_t(value << 1 | read_bits[i]);
  expect(phy.errors.empty() && phy.frames.size() == 2 && phy.frames[0].data == 0xBEEF && read_bits[1] == 0 &&
             value == 0xBEEF,
         "mdio write then read of register 4");
  frame(true, 1, 2, 0, 31);
  expect(!phy.errors.empty() && phy.errors.back().find("preamble of 31") != std::string::npos,
         "fault caught: mdio preamble of 31 bits");

  std::printf("%s readout_selftest: %d failed\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
