#include "Vlane_bench.h"
#include "verilated.h"
#include "verilated_vpi.h"

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

// MAP AND CONFIGURATION
struct TowerMap {
    uint16_t em[40][32];
    uint16_t had[40][32];
    uint8_t sat[40][32];
};

struct Config {
    uint16_t threshold[7];
    uint16_t ring_fraction[3];
    uint16_t had_fraction[3];
};

struct Observed {
    std::vector<uint32_t> objects;              // every nonzero object word of the event
    std::vector<std::vector<uint32_t>> lists;   // 17 heads per lane, the last one after the list ran out
    long corrected = 0;                         // list error counts summed from the cycle after lists_ready
    long uncorrectable = 0;
    int first_corrected = -1;                   // the counts in the cycle after lists_ready
    int first_uncorrectable = -1;
};

class Checker;
using Expectation = std::function<void(const Observed &, Checker &)>;

struct Event {
    std::string name;
    TowerMap map;
    Config config;
    uint32_t link_status = 0;
    uint16_t number = 0;
    int gap = 150;                  // cycles from this scan_start to the next
    int reset_at = -1;              // cycle of the scan at which a reset pulse starts
    size_t pop_limit = 17;          // heads read from each list
    int upset_bits = 0;             // bits flipped in every published list word before the first read
    int upset_round = 0;            // picks which bits
    Expectation expect;
    // filled in by the run
    long start = 0;
    uint32_t golden[40][32];
    Observed observed;
    bool lists_seen = false;
};

// Fields of the object word
unsigned code_of(uint32_t w) { return w >> 29; }
unsigned isolation_of(uint32_t w) { return (w >> 26) & 7; }
unsigned link_ok_of(uint32_t w) { return (w >> 25) & 1; }
unsigned saturated_of(uint32_t w) { return (w >> 24) & 1; }
unsigned energy_of(uint32_t w) { return (w >> 12) & 0xFFF; }
unsigned eta_of(uint32_t w) { return (w >> 6) & 63; }
unsigned phi_of(uint32_t w) { return (w >> 1) & 31; }
unsigned ring_of(uint32_t w) { return w & 1; }
uint32_t sort_key(uint32_t w) { return ((w >> 12) << 11) | (~(w >> 1) & 0x7FF); }

std::string describe(uint32_t w)
{
    char text[128];
    if (w == 0)
        return "none";
    snprintf(text, sizeof text, "%08x (code %u iso %u link %u sat %u E %u eta %u phi %u ring %u)", w,
             code_of(w), isolation_of(w), link_ok_of(w), saturated_of(w), energy_of(w), eta_of(w),
             phi_of(w), ring_of(w));
    return text;
}

class Checker {
public:
    void check(bool ok, const std::string &name, const char *format, ...)
    {
        counts_[name].first++;
        if (ok)
            return;
        counts_[name].second++;
        if (counts_[name].second <= 5) {
            va_list args;
            va_start(args, format);
            printf("FAIL %s: ", name.c_str());
            vprintf(format, args);
            printf("\n");
            va_end(args);
        }
    }
    int report() const
    {
        int failed = 0;
        for (const auto &entry : counts_) {
            printf("%-28s %8ld checked %6ld failed\n", entry.first.c_str(), entry.second.first,
                   entry.second.second);
            if (entry.second.second != 0)
                failed++;
        }
        return failed;
    }

private:
    std::map<std::string, std::pair<long, long>> counts_;
};

// Mutations that feed a check a bad input, so that each check is seen to fail
std::string mutation;
bool mutated(const char *name) { return mutation == name; }

// GOLDEN MODEL
// Written from the specification's sliding window, isolation, threshold
// code, quality and object word sections, tower by tower.
unsigned roi_energy(const TowerMap &m, int eta, int phi)
{
    int p0 = (phi + 32) % 32, p1 = (phi + 33) % 32;
    return m.em[eta][p0] + m.em[eta + 1][p0] + m.em[eta][p1] + m.em[eta + 1][p1];
}

bool link_bad_for_tower(uint32_t status, int eta, int phi)
{
    int side = eta >= 20 ? 1 : 0;
    int pair = ((phi + 32) % 32) / 4;
    return ((status >> (16 * side + pair)) & 1) || ((status >> (16 * side + pair + 8)) & 1);
}

bool pattern_holds(const TowerMap &m, int eta, int phi, bool relaxed)
{
    unsigned energy = roi_energy(m, eta, phi);
    for (int deta = -2; deta <= 2; deta++)
        for (int dphi = -2; dphi <= 2; dphi++) {
            if (deta == 0 && dphi == 0)
                continue;
            int neighbour_eta = eta + deta;
            unsigned other = roi_energy(m, neighbour_eta, phi + dphi);
            bool strict = dphi < 0 || (dphi == 0 && deta < 0);
            if (relaxed && dphi < 0)
                strict = false;
            if (neighbour_eta == 2 || neighbour_eta == 3 || neighbour_eta == 35 || neighbour_eta == 36)
                strict = false;
            if (strict ? !(energy > other) : !(energy >= other))
                return false;
        }
    return true;
}

uint32_t golden_word(const TowerMap &m, const Config &c, uint32_t status, int eta, int phi)
{
    unsigned energy = roi_energy(m, eta, phi);

    bool maximum = pattern_holds(m, eta, phi, false);
    bool ring = false;
    if (phi == 0 && pattern_holds(m, eta, phi, true)) {
        bool closes = true;
        for (int q = 0; q < 32; q++)
            if (roi_energy(m, eta, q) != energy && roi_energy(m, eta, q + 1) != energy)
                closes = false;
        ring = closes;
    }
    if (!maximum && !ring)
        return 0;

    unsigned code = 0;
    for (int i = 1; i <= 7; i++)
        if (energy > c.threshold[i - 1])
            code = i;
    if (code == 0)
        return 0;

    unsigned block = 0;
    for (int e = eta - 1; e <= eta + 2; e++)
        for (int p = phi - 1; p <= phi + 2; p++)
            block += m.em[e][(p + 32) % 32];
    unsigned ring_sum = block - energy;
    unsigned had_sum = 0;
    bool saturated = false;
    for (int e = eta; e <= eta + 1; e++)
        for (int p = phi; p <= phi + 1; p++) {
            had_sum += m.had[e][p % 32];
            saturated = saturated || m.sat[e][p % 32];
        }
    unsigned isolation = 0;
    for (int w = 0; w < 3; w++)
        if (64u * ring_sum <= energy * c.ring_fraction[w] && 64u * had_sum <= energy * c.had_fraction[w])
            isolation |= 1u << w;

    bool link_ok = true;
    for (int e = eta - 2; e <= eta + 3; e++)
        for (int p = phi - 2; p <= phi + 3; p++)
            if (link_bad_for_tower(status, e, p))
                link_ok = false;

    return (code << 29) | (isolation << 26) | ((link_ok ? 1u : 0u) << 25) | ((saturated ? 1u : 0u) << 24) |
           (energy << 12) | (unsigned(eta) << 6) | (unsigned(phi) << 1) | (ring ? 1u : 0u);
}

// LIST STORE
// A stored list word is the object word without phi[4:2] in bits 28:0,
// with its seven check bits in bits 35:29. Flips are planted in the half
// being published in the swap cycle, after its last write and before the
// best word is read.
constexpr int STORED_BITS = 36;
constexpr int LINK_OK_STORED = 22;
constexpr int UPSET_OFFSET = 146;   // swap cycle

uint32_t stored_of(uint32_t w) { return ((w >> 6) << 3) | (w & 7); }

uint32_t head_of(uint32_t stored, int lane)
{
    uint32_t group = (stored >> 26) != 0 ? uint32_t(lane) : 0;
    return ((stored >> 3) << 6) | (group << 3) | (stored & 7);
}

// Bits of lane k's words flipped by an upset event. Five rounds of eight
// lanes reach every one of the 36 bits. The mutations plant the other
// kind of upset than the case expects.
uint64_t upset_mask(int bits, int round, int lane)
{
    int first = (8 * round + lane) % STORED_BITS;
    uint64_t mask = 0;
    if (bits >= 1)
        mask |= 1ull << first;
    if (bits >= 2)
        mask |= 1ull << ((first + 13) % STORED_BITS);
    return mask;
}

uint64_t planted_mask(const Event &e, int lane)
{
    int bits = e.upset_bits;
    if (bits == 1 && mutated("upset_single"))
        bits = 2;
    else if (bits == 2 && mutated("upset_double"))
        bits = 1;
    return upset_mask(bits, e.upset_round, lane);
}

// A double error leaves the data bits as they were read and clears the
// link quality bit. A single error must leave the word unchanged.
uint32_t after_upset(const Event &e, int lane, uint32_t w)
{
    if (w == 0 || e.upset_bits != 2)
        return w;
    uint32_t stored = stored_of(w) ^ uint32_t(upset_mask(2, e.upset_round, lane) & 0x1FFFFFFF);
    return head_of(stored & ~(1u << LINK_OK_STORED), lane);
}

std::vector<uint32_t> golden_list(const Event &event, int lane)
{
    std::vector<uint32_t> words;
    for (int eta = 4; eta <= 34; eta++)
        for (int phi = 4 * lane; phi < 4 * lane + 4; phi++)
            if (event.golden[eta][phi] != 0)
                words.push_back(event.golden[eta][phi]);
    std::sort(words.begin(), words.end(), [](uint32_t a, uint32_t b) { return sort_key(a) > sort_key(b); });
    if (words.size() > 16)
        words.resize(16);
    for (uint32_t &w : words)
        w = after_upset(event, lane, w);
    if (mutated("list_order"))
        std::reverse(words.begin(), words.end());
    words.resize(17, 0);
    return words;
}

// CASES
std::mt19937 random_engine(1);

unsigned uniform(unsigned low, unsigned high)
{
    return std::uniform_int_distribution<unsigned>(low, high)(random_engine);
}

bool chance(double probability) { return std::bernoulli_distribution(probability)(random_engine); }

Config low_config()
{
    Config c;
    for (int i = 0; i < 7; i++)
        c.threshold[i] = 0;
    for (int w = 0; w < 3; w++)
        c.ring_fraction[w] = c.had_fraction[w] = 1023;
    return c;
}

Config random_config()
{
    Config c;
    for (int i = 0; i < 7; i++)
        c.threshold[i] = uniform(0, 900);
    std::sort(c.threshold, c.threshold + 7);
    for (int w = 0; w < 3; w++) {
        c.ring_fraction[w] = chance(0.1) ? 1023 : uniform(0, 1023);
        c.had_fraction[w] = chance(0.1) ? 0 : uniform(0, 1023);
    }
    return c;
}

Event blank(const std::string &name)
{
    Event e;
    e.name = name;
    memset(&e.map, 0, sizeof e.map);
    e.config = low_config();
    return e;
}

Event random_sparse(double density)
{
    Event e = blank("random sparse");
    for (int eta = 0; eta < 40; eta++)
        for (int phi = 0; phi < 32; phi++) {
            if (chance(density))
                e.map.em[eta][phi] = chance(0.2) ? uniform(0, 1023) : uniform(0, 60);
            if (chance(density))
                e.map.had[eta][phi] = chance(0.2) ? uniform(0, 1023) : uniform(0, 60);
            e.map.sat[eta][phi] = chance(0.02);
        }
    e.config = random_config();
    for (int bit = 0; bit < 32; bit++)
        if (chance(0.04))
            e.link_status |= 1u << bit;
    return e;
}

Event dense()
{
    Event e = blank("fully dense");
    for (int eta = 0; eta < 40; eta++)
        for (int phi = 0; phi < 32; phi++) {
            e.map.em[eta][phi] = chance(0.5) ? uniform(1, 1023) : uniform(1, 40);
            e.map.had[eta][phi] = uniform(1, 1023);
            e.map.sat[eta][phi] = chance(0.05);
        }
    e.config = random_config();
    return e;
}

// Densest legal pattern: 2x2 blocks with one empty tower between them, so
// the maxima sit every third ROI in eta and phi. Lanes 0, 3 and 6 get 22.
struct Block {
    int eta, phi;
};

std::vector<Block> densest_grid()
{
    std::vector<Block> blocks;
    for (int a = 0; a <= 10; a++)
        for (int b = 0; b <= 9; b++)
            blocks.push_back({4 + 3 * a, 3 * b});
    return blocks;
}

void put_block(TowerMap &m, int eta, int phi, unsigned energy)
{
    unsigned quarter = energy / 4;
    m.em[eta][phi % 32] = quarter + energy % 4;
    m.em[eta + 1][phi % 32] = quarter;
    m.em[eta][(phi + 1) % 32] = quarter;
    m.em[eta + 1][(phi + 1) % 32] = quarter;
}

Event densest(bool equal)
{
    Event e = blank(equal ? "ties by position" : "densest maxima");
    for (const Block &b : densest_grid()) {
        put_block(e.map, b.eta, b.phi, equal ? 1200 : uniform(1000, 1900));
        if (!equal) {
            e.map.had[b.eta][b.phi] = uniform(0, 1023);
            e.map.sat[b.eta + 1][b.phi + 1] = chance(0.1);
        }
    }
    if (!equal) {
        e.config.threshold[0] = 500;
        for (int i = 1; i < 7; i++)
            e.config.threshold[i] = 1000 + 150 * i;
        e.config.had_fraction[0] = 10;
        e.config.had_fraction[1] = 30;
        e.config.had_fraction[2] = 60;
    }
    if (mutated("densest") && !equal)
        for (int eta = 0; eta < 40; eta++)
            e.map.em[eta][1] = 0;
    if (mutated("tie") && equal)
        put_block(e.map, 31, 3, 1201);

    e.expect = [equal](const Observed &o, Checker &checker) {
        std::string check = equal ? "case ties by position" : "case densest maxima";
        checker.check(o.objects.size() == 110, check, "%zu objects, expected 110", o.objects.size());
        for (int lane : {0, 3, 6}) {
            int count = 0;
            for (uint32_t w : o.objects)
                count += phi_of(w) / 4 == unsigned(lane);
            checker.check(count == 22, check, "lane %d has %d objects, expected 22", lane, count);
            if (o.lists.size() != 8 || o.lists[lane].size() != 17)
                continue;
            const std::vector<uint32_t> &list = o.lists[lane];
            checker.check(list[15] != 0 && list[16] == 0, check, "lane %d list does not hold exactly 16",
                          lane);
            if (equal) {
                // The 16 lowest positions in eta then phi order, all of energy 1200
                int index = 0;
                for (int eta = 4; eta <= 34 && index < 16; eta += 3)
                    for (int phi = 4 * lane; phi < 4 * lane + 4 && index < 16; phi++) {
                        if (phi % 3 != 0)
                            continue;
                        uint32_t w = list[index++];
                        checker.check(eta_of(w) == unsigned(eta) && phi_of(w) == unsigned(phi) &&
                                          energy_of(w) == 1200,
                                      check, "lane %d entry %d is %s, expected eta %d phi %d", lane, index - 1,
                                      describe(w).c_str(), eta, phi);
                    }
            }
        }
    };
    return e;
}

void expect_single(Event &e, const std::string &check, int eta, int phi, unsigned ring, unsigned energy,
                   unsigned saturated)
{
    e.expect = [=](const Observed &o, Checker &checker) {
        checker.check(o.objects.size() == 1, check, "%zu objects, expected 1", o.objects.size());
        for (uint32_t w : o.objects)
            checker.check(eta_of(w) == unsigned(eta) && phi_of(w) == unsigned(phi) && ring_of(w) == ring &&
                              energy_of(w) == energy && saturated_of(w) == saturated,
                          check, "got %s, expected eta %d phi %d ring %u E %u", describe(w).c_str(), eta, phi,
                          ring, energy);
    };
}

Event seam_plateau()
{
    Event e = blank("seam plateau");
    int first = mutated("seam") ? 29 : 28;
    for (int eta = 10; eta <= 11; eta++)
        for (int step = 0; step < 9; step++)
            e.map.em[eta][(first + step) % 32] = 10;
    expect_single(e, "case seam plateau", 10, 28, 0, 40, 0);
    return e;
}

// At the last candidate eta no column follows the window load, which the
// lanes must handle on their own. There the row below gets two small bumps,
// so that a check of the wrong row does not close.
Event ring_plateau(int eta = 10)
{
    Event e = blank(eta == 10 ? "ring plateau" : "ring plateau at the last eta");
    for (int tower_eta = eta; tower_eta <= eta + 1; tower_eta++)
        for (int phi = 0; phi < 32; phi++)
            e.map.em[tower_eta][phi] = 10;
    if (eta != 10) {
        e.map.em[eta - 1][5] = 1;
        e.map.em[eta - 1][20] = 1;
    }
    if (mutated("ring"))
        e.map.em[eta][17] = 9;
    expect_single(e, "case ring plateau", eta, 0, 1, 40, 0);
    return e;
}

Event saturated_map()
{
    Event e = blank("fully saturated");
    for (int eta = 0; eta < 40; eta++)
        for (int phi = 0; phi < 32; phi++) {
            e.map.em[eta][phi] = 1023;
            e.map.had[eta][phi] = 1023;
            e.map.sat[eta][phi] = 1;
        }
    if (mutated("saturated"))
        e.map.em[5][31] = 1022;
    expect_single(e, "case fully saturated", 4, 0, 1, 4092, 1);
    return e;
}

// A 2x2 tower block, 2x2 ROI plateaus inside a lane, across a lane boundary
// and across the phi seam
Event block_plateaus()
{
    Event e = blank("block plateaus");
    for (int eta = 12; eta <= 13; eta++)
        for (int phi = 6; phi <= 7; phi++)
            e.map.em[eta][phi] = 50;
    int seam_phi = mutated("block") ? 30 : 31;
    struct Plateau {
        int eta, phi;
    } plateaus[] = {{20, 13}, {27, 3}, {30, seam_phi}};
    for (const Plateau &p : plateaus)
        for (int eta = p.eta; eta <= p.eta + 2; eta++)
            for (int step = 0; step < 3; step++)
                e.map.em[eta][(p.phi + step) % 32] = 50;
    e.expect = [](const Observed &o, Checker &checker) {
        std::vector<std::pair<unsigned, unsigned>> got, wanted = {{12, 6}, {20, 13}, {27, 3}, {30, 31}};
        for (uint32_t w : o.objects)
            got.push_back({eta_of(w), phi_of(w)});
        std::sort(got.begin(), got.end());
        checker.check(got == wanted, "case block plateaus", "maxima at %zu positions, expected (12,6) (20,13) "
                      "(27,3) (30,31)", got.size());
    };
    return e;
}

// Clusters on a 6-tower grid, far enough apart not to see each other
std::vector<Block> cluster_grid()
{
    std::vector<Block> slots;
    for (int eta : {5, 11, 17, 23, 29})
        for (int phi : {1, 7, 13, 19, 25})
            slots.push_back({eta, phi});
    return slots;
}

struct IsolationCase {
    unsigned energy, ring, had, isolation;
};

Event isolation_edges()
{
    Event e = blank("isolation edges");
    e.config.ring_fraction[0] = 10;
    e.config.ring_fraction[1] = mutated("isolation") ? 21 : 20;
    e.config.ring_fraction[2] = 30;
    e.config.had_fraction[0] = 5;
    e.config.had_fraction[1] = 15;
    e.config.had_fraction[2] = 25;
    // E f / 64 with E = 1024 gives ring limits 160, 320, 480 and hadronic
    // limits 80, 240, 400. E = 1000 gives 156.25 and 78.125.
    std::vector<IsolationCase> cases = {
        {1024, 0, 0, 7},     {1024, 160, 0, 7},   {1024, 161, 0, 6},   {1024, 320, 0, 6},
        {1024, 321, 0, 4},   {1024, 480, 0, 4},   {1024, 481, 0, 0},   {1024, 0, 80, 7},
        {1024, 0, 81, 6},    {1024, 0, 240, 6},   {1024, 0, 241, 4},   {1024, 0, 400, 4},
        {1024, 0, 401, 0},   {1024, 160, 80, 7},  {1024, 161, 80, 6},  {1024, 160, 81, 6},
        {1000, 156, 0, 7},   {1000, 157, 0, 6},   {1000, 0, 78, 7},    {1000, 0, 79, 6},
    };
    std::vector<Block> slots = cluster_grid();
    std::map<std::pair<unsigned, unsigned>, IsolationCase> wanted;
    for (size_t n = 0; n < cases.size(); n++) {
        const Block &s = slots[n];
        put_block(e.map, s.eta, s.phi, cases[n].energy);
        e.map.em[s.eta - 1][s.phi - 1] = cases[n].ring;
        e.map.had[s.eta + 1][s.phi] = cases[n].had;
        wanted[{unsigned(s.eta), unsigned(s.phi)}] = cases[n];
    }
    e.expect = [wanted](const Observed &o, Checker &checker) {
        checker.check(o.objects.size() == wanted.size(), "case isolation edges", "%zu objects, expected %zu",
                      o.objects.size(), wanted.size());
        for (uint32_t w : o.objects) {
            auto found = wanted.find({eta_of(w), phi_of(w)});
            bool ok = found != wanted.end() && isolation_of(w) == found->second.isolation &&
                      energy_of(w) == found->second.energy;
            checker.check(ok, "case isolation edges", "got %s, expected isolation %u", describe(w).c_str(),
                          found == wanted.end() ? 99u : found->second.isolation);
        }
    };
    return e;
}

Event threshold_edges()
{
    Event e = blank("threshold edges");
    const uint16_t thresholds[7] = {100, 200, 300, 300, uint16_t(mutated("threshold") ? 1001 : 1000), 2500, 4000};
    memcpy(e.config.threshold, thresholds, sizeof thresholds);
    struct Edge {
        unsigned energy, code;
    };
    std::vector<Edge> edges = {{5, 0},     {100, 0},    {101, 1},    {200, 1},    {201, 2},
                               {300, 2},   {301, 4},    {1000, 4},   {1001, 5},   {2500, 5},
                               {2501, 6},  {4000, 6},   {4001, 7},   {4092, 7}};
    std::vector<Block> slots = cluster_grid();
    std::map<std::pair<unsigned, unsigned>, unsigned> wanted;
    for (size_t n = 0; n < edges.size(); n++) {
        put_block(e.map, slots[n].eta, slots[n].phi, edges[n].energy);
        if (edges[n].code != 0)
            wanted[{unsigned(slots[n].eta), unsigned(slots[n].phi)}] = edges[n].code;
    }
    e.expect = [wanted](const Observed &o, Checker &checker) {
        checker.check(o.objects.size() == wanted.size(), "case threshold edges", "%zu objects, expected %zu",
                      o.objects.size(), wanted.size());
        for (uint32_t w : o.objects) {
            auto found = wanted.find({eta_of(w), phi_of(w)});
            checker.check(found != wanted.end() && code_of(w) == found->second, "case threshold edges",
                          "got %s, expected code %u", describe(w).c_str(),
                          found == wanted.end() ? 99u : found->second);
        }
    };
    return e;
}

// One bad link. The expectation walks the link's own 80 towers from the
// pair map, the reverse of the golden model's tower-to-link lookup.
Event bad_link(int bit)
{
    Event e = densest(false);
    e.name = "bad link " + std::to_string(bit);
    e.config = low_config();
    e.link_status = 1u << (mutated("link") ? (bit + 1) % 32 : bit);
    e.expect = [bit](const Observed &o, Checker &checker) {
        int side = bit / 16, pair = bit % 16;
        int affected = 0;
        for (uint32_t w : o.objects) {
            int eta = eta_of(w), phi = phi_of(w);
            bool carried = false;
            for (int n = 0; n < 80; n++) {
                int tower_eta = 20 * side + n / 4, tower_phi = 4 * (pair % 8) + n % 4;
                int deta = tower_eta - eta, dphi = ((tower_phi - phi) % 32 + 32 + 2) % 32 - 2;
                if (deta >= -2 && deta <= 3 && dphi >= -2 && dphi <= 3)
                    carried = true;
            }
            affected += carried;
            checker.check(link_ok_of(w) == (carried ? 0u : 1u), "case bad link", "link %d, got %s", bit,
                          describe(w).c_str());
        }
        checker.check(affected > 0 && affected < int(o.objects.size()), "case bad link",
                      "link %d touches %d of %zu objects", bit, affected, o.objects.size());
    };
    return e;
}

// A reset pulse in mid-scan: the event gives no lists, the heads read zero
// from the first cycle after the reset, and the next event is whole.
Event reset_in_scan()
{
    Event e = random_sparse(0.1);
    e.name = "reset in scan";
    e.reset_at = 70;
    e.expect = [](const Observed &o, Checker &checker) {
        checker.check(o.lists.empty(), "case reset in scan", "lists_ready seen for an event cut by reset");
    };
    return e;
}

// Upsets in the published list words: every lane reads a flipped word in
// the same cycle, and the counts must add them all.
Event list_upset(int bits, int round)
{
    Event e = densest(false);
    e.name = bits == 1 ? "list single upset" : "list double upset";
    // Lane 7 holds no block of the grid, so one block moves into it
    for (int eta = 4; eta <= 5; eta++)
        for (int phi = 27; phi <= 28; phi++)
            e.map.em[eta][phi] = 0;
    put_block(e.map, 4, 28, 1500);
    e.upset_bits = bits;
    e.upset_round = round;
    e.expect = [bits](const Observed &o, Checker &checker) {
        std::string check = bits == 1 ? "case list single upset" : "case list double upset";
        long words = 0;
        for (int lane = 0; lane < 8; lane++) {
            long count = 0;
            for (uint32_t w : o.objects)
                count += phi_of(w) / 4 == unsigned(lane);
            words += std::min(count, 16L);
        }
        long wanted_corrected = bits == 1 ? words : 0, wanted_uncorrectable = bits == 2 ? words : 0;
        checker.check(o.corrected == wanted_corrected && o.uncorrectable == wanted_uncorrectable, check,
                      "counted %ld corrected and %ld uncorrectable reads, expected %ld and %ld", o.corrected,
                      o.uncorrectable, wanted_corrected, wanted_uncorrectable);
        checker.check(o.first_corrected == (bits == 1 ? 8 : 0) && o.first_uncorrectable == (bits == 2 ? 8 : 0),
                      check, "first heads counted %d corrected and %d uncorrectable, expected 8 of one kind",
                      o.first_corrected, o.first_uncorrectable);
    };
    return e;
}

// SIMULATION
void set_bits(uint32_t *words, int low, int width, uint32_t value)
{
    for (int b = 0; b < width; b++) {
        int position = low + b;
        uint32_t mask = 1u << (position % 32);
        if ((value >> b) & 1)
            words[position / 32] |= mask;
        else
            words[position / 32] &= ~mask;
    }
}

uint32_t get_bits(const uint32_t *words, int low, int width)
{
    uint32_t value = 0;
    for (int b = 0; b < width; b++)
        value |= ((words[(low + b) / 32] >> ((low + b) % 32)) & 1u) << b;
    return value;
}

int column_cycle(int eta) { return eta <= 7 ? 2 * (eta - 2) : 12 + 4 * (eta - 8); }

constexpr int OBJECT_FIRST = 21;    // cycle of the object word of eta 4, phi 4k
constexpr int LISTS_LATENCY = 148;  // scan_start to lists_ready

// Flips the given bits of one list store word through VPI
void plant(int lane, int address, uint64_t mask)
{
    std::string name = "TOP.lane_bench.dut.lanes[" + std::to_string(lane) + "].list.store";
    vpiHandle store = vpi_handle_by_name(const_cast<PLI_BYTE8 *>(name.c_str()), nullptr);
    vpiHandle word = store ? vpi_handle_by_index(store, address) : nullptr;
    if (!word) {
        printf("FAIL no VPI handle for %s[%d] (%s)\n", name.c_str(), address, store ? "word" : "memory");
        exit(1);
    }
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(word, &value);
    s_vpi_vecval flipped[2];
    for (int n = 0; n < 2; n++) {
        flipped[n].aval = value.value.vector[n].aval ^ uint32_t(mask >> (32 * n));
        flipped[n].bval = 0;
    }
    value.value.vector = flipped;
    vpi_put_value(word, &value, nullptr, vpiNoDelay);
}

} // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unsigned seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "--mutate=", 9))
            mutation = argv[i] + 9;
        if (!strncmp(argv[i], "--seed=", 7))
            seed = strtoul(argv[i] + 7, nullptr, 0);
    }
    random_engine.seed(seed);
    const int latency_expected = LISTS_LATENCY + (mutated("latency") ? 1 : 0);
    const int object_first = OBJECT_FIRST + (mutated("timing") ? 1 : 0);

    // EVENT LIST
    std::vector<Event> events;
    for (int n = 0; n < 60; n++)
        events.push_back(random_sparse(n < 30 ? 0.05 : 0.15));
    events.push_back(block_plateaus());
    events.push_back(seam_plateau());
    events.push_back(ring_plateau());
    events.push_back(ring_plateau(34));
    events.push_back(saturated_map());
    events.push_back(isolation_edges());
    events.push_back(threshold_edges());
    events.push_back(densest(false));
    events.push_back(densest(true));
    for (int bit : {0, 8, 7, 15, 19, 29, 16, 31})
        events.push_back(bad_link(bit));
    for (int round = 0; round < 5; round++) {
        events.push_back(list_upset(1, round));
        events.push_back(list_upset(2, round));
    }
    for (int n = 0; n < 10; n++)
        events.push_back(dense());
    // Lists left half read, so that the reset has full heads to clear
    events.push_back(densest(false));
    events.back().pop_limit = 8;
    events.push_back(reset_in_scan());
    events.push_back(random_sparse(0.1));
    for (int n = 0; n < 4; n++) {
        events.push_back(random_sparse(0.08));
        events.back().gap = 150 + uniform(1, 200);
    }
    events.push_back(densest(false));
    events.push_back(ring_plateau());

    for (size_t n = 0; n < events.size(); n++) {
        events[n].number = uint16_t(0xFFF0 + 7 * n);
        for (int eta = 4; eta <= 34; eta++)
            for (int phi = 0; phi < 32; phi++)
                events[n].golden[eta][phi] =
                    golden_word(events[n].map, events[n].config, events[n].link_status, eta, phi);
    }
    long clock = 20;
    for (Event &e : events) {
        e.start = clock;
        clock += e.gap;
    }
    const long end = clock + 300;

    // RUN
    Vlane_bench dut;
    Checker checker;
    std::mt19937 noise(seed + 100);

    dut.clk = 0;
    dut.reset = 1;
    dut.list_pop = 0;
    dut.eval();

    size_t active = 0;          // event whose scan_start was last
    long lists_at = -1;         // cycle of the last lists_ready
    Event *popping = nullptr;
    long reset_end = -1;
    const int pop_interval[8] = {1, 2, 3, 2, 1, 2, 3, 2};

    // List store model, kept from the write and read traffic of each list.
    // A word read for a head must have been written since the swap before
    // the one that publishes it, so every word read was rewritten in its
    // own event.
    uint64_t planted[8][32] = {};   // flips still in each word
    int pending[8] = {};            // flips in the word read for the next head
    int generation[8][32];          // swaps seen before the word was last written
    int swaps[8] = {};
    unsigned bank_seen = 0xFF;
    int due_corrected[4] = {}, due_uncorrectable[4] = {};
    for (int k = 0; k < 8; k++)
        for (int a = 0; a < 32; a++)
            generation[k][a] = -2;

    for (long cycle = 0; cycle < end; cycle++) {
        // Outputs of this cycle
        uint32_t objects[8], heads[8];
        for (int k = 0; k < 8; k++) {
            objects[k] = dut.object_words[k];
            heads[k] = dut.list_head[k];
        }

        while (active + 1 < events.size() && cycle >= events[active + 1].start)
            active++;
        Event &e = events[active];
        long offset = cycle - e.start;
        bool in_reset = e.reset_at >= 0 && offset >= e.reset_at && offset < e.reset_at + 3;
        bool after_reset = e.reset_at >= 0 && offset > e.reset_at;

        // Objects, one position per lane per cycle
        for (int k = 0; k < 8; k++) {
            long index = offset - object_first;
            uint32_t wanted = 0;
            int eta = -1, phi = -1;
            if (cycle >= e.start && index >= 0 && index < 124) {
                eta = 4 + index / 4;
                phi = 4 * k + index % 4;
                wanted = after_reset ? 0 : e.golden[eta][phi];
            }
            if (objects[k] != 0 && !after_reset)
                e.observed.objects.push_back(objects[k]);
            checker.check(objects[k] == wanted, eta < 0 ? "object idle" : "object",
                          "event %s cycle %ld lane %d eta %d phi %d: got %s, expected %s", e.name.c_str(), offset,
                          k, eta, phi, describe(objects[k]).c_str(), describe(wanted).c_str());
        }

        // List error counts, due two cycles after the reads
        checker.check(dut.list_corrected_count == due_corrected[cycle % 4] &&
                          dut.list_uncorrectable_count == due_uncorrectable[cycle % 4],
                      "list error counts", "event %s cycle %ld: counted %u corrected and %u uncorrectable, "
                      "expected %d and %d", e.name.c_str(), offset, dut.list_corrected_count,
                      dut.list_uncorrectable_count, due_corrected[cycle % 4], due_uncorrectable[cycle % 4]);
        due_corrected[cycle % 4] = due_uncorrectable[cycle % 4] = 0;

        // Lists, matched to the event whose scan started nearest 160 cycles before
        if (dut.lists_ready) {
            Event *done = nullptr;
            for (Event &candidate : events)
                if (candidate.start <= cycle &&
                    (!done || std::labs(cycle - candidate.start - LISTS_LATENCY) <
                                  std::labs(cycle - done->start - LISTS_LATENCY)))
                    done = &candidate;
            checker.check(done && !done->lists_seen, "lists_ready", "cycle %ld: no event pending", cycle);
            if (done && !done->lists_seen) {
                checker.check(cycle - done->start == latency_expected, "lists_ready latency",
                              "event %s: lists_ready %ld cycles after scan_start", done->name.c_str(),
                              cycle - done->start);
                checker.check(dut.lists_event == done->number, "lists_event", "got %04x, expected %04x",
                              dut.lists_event, done->number);
                done->lists_seen = true;
                done->observed.lists.assign(8, std::vector<uint32_t>());
                popping = done;
                lists_at = cycle;
            }
        }
        if (popping && cycle > lists_at) {
            popping->observed.corrected += dut.list_corrected_count;
            popping->observed.uncorrectable += dut.list_uncorrectable_count;
            if (cycle == lists_at + 1) {
                popping->observed.first_corrected = dut.list_corrected_count;
                popping->observed.first_uncorrectable = dut.list_uncorrectable_count;
            }
        }
        uint8_t pops = 0;
        if (popping && !in_reset) {
            for (int k = 0; k < 8; k++) {
                std::vector<uint32_t> &list = popping->observed.lists[k];
                if (list.size() < popping->pop_limit && (cycle - lists_at) % pop_interval[k] == 0) {
                    list.push_back(heads[k]);
                    pops |= 1u << k;
                }
            }
        }
        if (reset_end >= 0 && cycle >= reset_end && cycle < reset_end + 8) {
            // Access in the first cycles after a reset: pops on empty lists
            pops = 0xFF;
            for (int k = 0; k < 8; k++)
                checker.check(heads[k] == 0, "heads after reset", "lane %d head %s", k, describe(heads[k]).c_str());
        }

        // Inputs of this cycle
        dut.reset = cycle < 5 || (in_reset && !mutated("reset"));
        if (in_reset) {
            popping = nullptr;
            reset_end = cycle + 1;
        }
        dut.scan_start = cycle == e.start;
        if (cycle == e.start) {
            dut.scan_event = mutated("event_number") ? e.number ^ 1 : e.number;
            dut.scan_link_status = e.link_status;
        }
        if (cycle == e.start + 1) {
            for (int i = 0; i < 7; i++)
                set_bits(dut.threshold.data(), 12 * i, 12, e.config.threshold[i]);
            uint32_t ring = 0, had = 0;
            for (int w = 0; w < 3; w++) {
                ring |= uint32_t(e.config.ring_fraction[w]) << (10 * w);
                had |= uint32_t(e.config.had_fraction[w]) << (10 * w);
            }
            dut.ring_fraction = ring;
            dut.had_fraction = had;
        }
        int column_eta = -1;
        for (int eta = 2; eta <= 37; eta++)
            if (cycle >= e.start && offset == column_cycle(eta))
                column_eta = eta;
        dut.column_valid = column_eta >= 0 ? 0xFF : 0;
        for (int k = 0; k < 8; k++)
            for (int i = 0; i < 9; i++) {
                uint32_t tower = noise() & 0x1FFFFF;
                if (column_eta >= 0) {
                    int phi = (4 * k - 2 + i + 32) % 32;
                    unsigned em = e.map.em[column_eta][phi];
                    if (mutated("tower") && active == 0 && column_eta == 20 && phi == 9)
                        em = em == 1000 ? 999 : 1000;
                    tower = (uint32_t(e.map.sat[column_eta][phi]) << 20) |
                            (uint32_t(e.map.had[column_eta][phi]) << 10) | em;
                }
                set_bits(dut.column_towers.data(), 189 * k + 21 * i, 21, tower);
            }
        dut.list_pop = pops;

        // Upsets in the swap cycle. The first random event gets single
        // flips that the model is not told of when the count check is
        // mutated.
        bool unmarked = mutated("upset_unmarked") && active == 0;
        if (offset == UPSET_OFFSET && (e.upset_bits != 0 || unmarked))
            for (int k = 0; k < 8; k++) {
                int bank = ((dut.published_bank >> k) & 1) ^ 1;
                uint64_t mask = unmarked ? upset_mask(1, 0, k) : planted_mask(e, k);
                for (int slot = 0; slot < 16; slot++) {
                    plant(k, 16 * bank + slot, mask);
                    if (!unmarked)
                        planted[k][16 * bank + slot] ^= mask;
                }
            }

        dut.clk = 0;
        dut.eval();

        // Store traffic of this cycle
        for (int k = 0; k < 8; k++) {
            unsigned bank = (dut.published_bank >> k) & 1;
            if (bank != ((bank_seen >> k) & 1))
                swaps[k]++;
            bank_seen = (bank_seen & ~(1u << k)) | (bank << k);

            if ((dut.head_load >> k) & 1) {
                due_corrected[(cycle + 2) % 4] += pending[k] == 1;
                due_uncorrectable[(cycle + 2) % 4] += pending[k] == 2;
            }
            if ((dut.store_read >> k) & 1) {
                int address = (dut.store_read_address >> (5 * k)) & 31;
                int published = swaps[k] - ((dut.swap >> k) & 1 ? 0 : 1);
                checker.check(generation[k][address] == published, "list word rewritten",
                              "event %s cycle %ld lane %d reads word %d written %d swaps before", e.name.c_str(),
                              offset, k, address, published + 1 - generation[k][address]);
                pending[k] = __builtin_popcountll(planted[k][address]);
            }
            if ((dut.store_write >> k) & 1) {
                int address = (dut.store_write_address >> (5 * k)) & 31;
                if (!(mutated("rewrite") && address % 16 == 0))
                    generation[k][address] = swaps[k];
                planted[k][address] = 0;
            }
        }

        dut.clk = 1;
        dut.eval();
    }

    // Lists against the golden best 16, and each case's own expectation
    for (Event &e : events) {
        if (e.reset_at < 0) {
            checker.check(e.lists_seen, "lists_ready", "event %s: no lists_ready", e.name.c_str());
            if (e.lists_seen)
                for (int k = 0; k < 8; k++) {
                    std::vector<uint32_t> wanted = golden_list(e, k);
                    wanted.resize(e.pop_limit);
                    const std::vector<uint32_t> &got = e.observed.lists[k];
                    bool same = got == wanted;
                    size_t first = 0;
                    while (!same && first < got.size() && first < wanted.size() && got[first] == wanted[first])
                        first++;
                    checker.check(same, "list", "event %s lane %d entry %zu: got %s, expected %s", e.name.c_str(), k,
                                  first, first < got.size() ? describe(got[first]).c_str() : "nothing",
                                  first < wanted.size() ? describe(wanted[first]).c_str() : "nothing");
                }
        }
        if (e.expect)
            e.expect(e.observed, checker);
    }

    printf("%zu events, %ld cycles, seed %u%s%s\n", events.size(), end, seed, mutation.empty() ? "" : ", mutation ",
           mutation.c_str());
    int failed = checker.report();
    printf(failed ? "FAILED\n" : "PASSED\n");
    return failed ? 1 : 0;
}
