#include "readout_model.h"

#include <cstdio>

namespace sorter {

// ADDRESSES
static std::array<uint8_t, 6> mac_bytes(uint32_t high, uint32_t low) {
  return {uint8_t(high >> 8), uint8_t(high), uint8_t(low >> 24), uint8_t(low >> 16), uint8_t(low >> 8),
          uint8_t(low)};
}

std::array<uint8_t, 6> ReadoutConfig::dest_mac() const { return mac_bytes(dest_mac_high, dest_mac_low); }
std::array<uint8_t, 6> ReadoutConfig::source_mac() const { return mac_bytes(source_mac_high, source_mac_low); }

// RAW TOWERS
RawEvent raw_towers(const std::array<Frame, kLinks>& frames) {
  RawEvent raw;
  for (int link = 0; link < kLinks; ++link) {
    const ReceivedFrame received = receive_frame(frames[link]);
    RawMap& map = link_is_hadronic(link) ? raw.hadronic : raw.em;
    for (int n = 0; n < kTowersPerLink; ++n) map[tower_eta(link, n)][tower_phi(link, n)] = received.towers[n];
  }
  return raw;
}

// CHECKSUMS
// Reflected CRC-32, polynomial 0x04C11DB7, initial and final XOR all ones
uint32_t crc32_ethernet(const uint8_t* bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) {
    crc ^= bytes[i];
    for (int b = 0; b < 8; ++b) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

uint16_t ipv4_checksum(const uint8_t* header) {
  uint32_t sum = 0;
  for (int i = 0; i < 20; i += 2) {
    if (i == 10) continue;
    sum += uint32_t(header[i]) << 8 | header[i + 1];
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// PACKET
static void put16(std::vector<uint8_t>& bytes, uint32_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

static void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, value >> 16);
  put16(bytes, value);
}

std::vector<uint8_t> preamble() { return {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5}; }

std::vector<uint8_t> readout_packet(const ReadoutConfig& config, const PacketFields& fields, const RawEvent& raw) {
  std::vector<uint8_t> bytes;
  bytes.reserve(kFrameBytes);

  // Ethernet header
  for (uint8_t b : config.dest_mac()) bytes.push_back(b);
  for (uint8_t b : config.source_mac()) bytes.push_back(b);
  put16(bytes, 0x0800);

  // IPv4 header
  bytes.push_back(0x45);
  bytes.push_back(0x00);
  put16(bytes, kIpv4TotalLength);
  put16(bytes, fields.sequence);
  put16(bytes, 0x4000);
  bytes.push_back(64);
  bytes.push_back(17);
  put16(bytes, 0);
  put32(bytes, config.source_ip);
  put32(bytes, config.dest_ip);
  const uint16_t checksum = ipv4_checksum(&bytes[kIpv4Offset]);
  bytes[kIpv4Offset + 10] = uint8_t(checksum >> 8);
  bytes[kIpv4Offset + 11] = uint8_t(checksum);

  // UDP header, checksum not computed
  put32(bytes, config.udp_ports);
  put16(bytes, kUdpLength);
  put16(bytes, 0);

  // Event header
  put16(bytes, 0x4C31);
  put16(bytes, fields.event_number);
  bytes.push_back(uint8_t(fields.side));
  bytes.push_back(uint8_t((fields.missing_columns & 0xF) | (fields.double_error ? 0x10 : 0)));
  put16(bytes, fields.sequence);
  put32(bytes, fields.link_status);
  put32(bytes, 0);

  // Towers, a missing column's words zero
  for (int word = 0; word < kPayloadBytes / 2; ++word) {
    const int eta = packet_tower_eta(fields.side, word), phi = packet_tower_phi(word);
    const bool missing = fields.missing_columns >> column_of_phi(phi) & 1;
    bytes.push_back(missing ? 0 : raw.em[eta][phi]);
    bytes.push_back(missing ? 0 : raw.hadronic[eta][phi]);
  }

  // FCS, least significant byte first
  const uint32_t fcs = crc32_ethernet(bytes.data(), bytes.size());
  for (int b = 0; b < 4; ++b) bytes.push_back(uint8_t(fcs >> (8 * b)));
  return bytes;
}

std::string describe_packet_byte(int offset) {
  char text[96];
  if (offset < 6) std::snprintf(text, sizeof text, "destination MAC byte %d", offset);
  else if (offset < 12) std::snprintf(text, sizeof text, "source MAC byte %d", offset - 6);
  else if (offset < kIpv4Offset) std::snprintf(text, sizeof text, "EtherType byte %d", offset - 12);
  else if (offset < kUdpOffset) std::snprintf(text, sizeof text, "IPv4 header byte %d", offset - kIpv4Offset);
  else if (offset < kEventHeaderOffset) std::snprintf(text, sizeof text, "UDP header byte %d", offset - kUdpOffset);
  else if (offset < kTowerOffset)
    std::snprintf(text, sizeof text, "event header byte %d", offset - kEventHeaderOffset);
  else if (offset < kFcsOffset) {
    const int word = (offset - kTowerOffset) / 2;
    std::snprintf(text, sizeof text, "tower word %d (eta row %d, phi %d) %s byte", word, word / 32, word % 32,
                  (offset - kTowerOffset) % 2 ? "hadronic" : "EM");
  } else std::snprintf(text, sizeof text, "FCS byte %d", offset - kFcsOffset);
  return text;
}

// DECISIONS
size_t AcceptLatency::epoch_of(int64_t event) const {
  size_t index = 0;
  for (size_t i = 1; i < epochs_.size(); ++i)
    if (event >= epochs_[i].target) index = i;
  return index;
}

int AcceptLatency::latency_of(int64_t event) const { return epochs_[epoch_of(event)].latency; }

// An event from T on whose sample would fall on or before the sample of
// event T - 1 is rejected without one, because that frame is used already or
// older events still wait.
int64_t AcceptLatency::sample_frame(int64_t event) const {
  const size_t epoch = epoch_of(event);
  const int64_t frame = event + epochs_[epoch].latency;
  if (epoch == 0) return frame;
  const int64_t older = epochs_[epoch].target - 1 + epochs_[epoch - 1].latency;
  return frame <= older ? -1 : frame;
}

int64_t AcceptLatency::event_sampled_at(int64_t frame) const {
  for (const Epoch& epoch : epochs_) {
    const int64_t event = frame - epoch.latency;
    if (sample_frame(event) == frame) return event;
  }
  return INT64_MIN;
}

int64_t AcceptLatency::rejects_at(size_t change_index) const {
  const size_t epoch = change_index + 1;
  if (epoch >= epochs_.size()) return 0;
  const int difference = epochs_[epoch - 1].latency - epochs_[epoch].latency;
  return difference > 0 ? difference : 0;
}

}  // namespace sorter
