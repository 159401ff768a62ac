#include "Vrate_bench.h"
#include "verilated.h"

#include "packet.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

using namespace eth;

namespace {

Checker checker;
std::string mutation;

uint64_t mix(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// Raw tower of event index i, the same on the taps and in the checker.
uint8_t raw_tower(long i, int eta, int phi, bool hadronic)
{
    return mix((uint64_t(i) << 16) ^ (eta << 8) ^ (phi << 1) ^ hadronic) & 0xFF;
}

uint32_t link_status(long i) { return mix(uint64_t(i) ^ 0x5A5A000000ull) & 0xFFFFFFFF; }

// CLOCKS
// Times in ps. clk_alg alternates 13,333 and 13,334 ps so that 150 cycles
// are exactly 2 us, as the link frames are.
struct Clock {
    long next;
    int phase = 0;
    bool level = false;
    std::vector<long> half_periods;
};

class Rate {
public:
    Rate(long events, uint32_t seed) : events(events), random(seed)
    {
        dut = new Vrate_bench;
        dut->event_number = uint16_t(FIRST_NUMBER - 1);
        for (int j = 0; j < 16; j++) {
            skew[0][j] = random() % 4;
            skew[1][j] = random() % 4;
        }
        for (long i = 0; i < events; i++)
            accepted.push_back(std::uniform_real_distribution<double>(0, 1)(random) < 0.05);
    }

    Vrate_bench *dut;
    long events;
    std::mt19937 random;
    std::vector<bool> accepted;
    int skew[2][16];
    long time = 0;

    // event index i has its link frames at link cycle FIRST_LINK + 200 i and
    // its algorithm event at FIRST_ALG + 150 i, both 5 us + 2 us i
    static constexpr long FIRST_LINK = 500;
    static constexpr long FIRST_ALG = 375;
    static constexpr uint16_t FIRST_NUMBER = 60000;     // runs across the 16-bit wrap
    static constexpr int LATENCY = 4;

    Clock link_l{0, 0, false, {5000}};
    Clock link_r{1700, 0, false, {5000}};
    Clock alg{300, 0, false, {6667, 6666, 6667, 6667, 6666, 6667}};
    Clock eth{0, 0, false, {4000}};
    Clock eth90{2000, 0, false, {4000}};
    Clock hk{900, 0, false, {10000}};
    long link_cycle[2] = {0, 0}, alg_cycle = 0, eth_cycle = 0, hk_cycle = 0;

    void toggle(Clock &clock, uint8_t &pin)
    {
        clock.level = !clock.level;
        pin = clock.level;
        clock.next += clock.half_periods[clock.phase];
        clock.phase = (clock.phase + 1) % clock.half_periods.size();
    }

    void step()
    {
        Clock *clocks[] = {&link_l, &link_r, &alg, &eth, &eth90, &hk};
        long next = clocks[0]->next;
        for (Clock *clock : clocks)
            next = std::min(next, clock->next);
        time = next;
        bool rise_l = false, rise_r = false, rise_alg = false, rise_hk = false, rise_eth = false;
        if (link_l.next == time) {
            toggle(link_l, dut->clk_link_l);
            rise_l = link_l.level;
        }
        if (link_r.next == time) {
            toggle(link_r, dut->clk_link_r);
            rise_r = link_r.level;
        }
        if (alg.next == time) {
            toggle(alg, dut->clk_alg);
            rise_alg = alg.level;
        }
        if (eth.next == time) {
            toggle(eth, dut->clk_eth);
            rise_eth = eth.level;
        }
        if (eth90.next == time)
            toggle(eth90, dut->clk_eth90);
        if (hk.next == time) {
            toggle(hk, dut->clk_hk);
            rise_hk = hk.level;
        }
        dut->eval();
        if (rise_l)
            link_edge(0);
        if (rise_r)
            link_edge(1);
        if (rise_alg)
            alg_edge();
        if (rise_hk)
            hk_edge();
        if (rise_eth)
            eth_cycle++;
        receiver.edge(dut->rgmii_txc, dut->rgmii_txd, dut->rgmii_tx_ctl, time);
        dut->eval();
    }

    // LINK TAPS
    // Tower n of pair j comes 2 + 2n cycles after the pair's head.
    void link_edge(int side)
    {
        long cycle = link_cycle[side]++;
        uint16_t frame_start = 0, valid = 0;
        for (int j = 0; j < 16; j++) {
            long offset = cycle - FIRST_LINK - skew[side][j];
            if (offset < 0)
                continue;
            long i = offset / 200;
            int at = offset % 200;
            if (i >= events)
                continue;
            if (at == 0)
                frame_start |= 1 << j;
            if (at >= 2 && at <= 160 && at % 2 == 0) {
                int n = (at - 2) / 2;
                int pair = j % 8;
                int eta = 20 * side + n / 4, phi = 4 * pair + n % 4;
                valid |= 1 << j;
                set_field(side ? dut->raw_tower_r : dut->raw_tower_l, 8 * j, 8, raw_tower(i, eta, phi, j >= 8));
            }
        }
        if (side) {
            dut->raw_frame_start_r = frame_start;
            dut->raw_valid_r = valid;
        } else {
            dut->raw_frame_start_l = frame_start;
            dut->raw_valid_l = valid;
        }
    }

    template <typename Words> void set_field(Words &words, int at, int width, uint32_t value)
    {
        for (int b = 0; b < width; b++) {
            int bit = at + b;
            uint32_t mask = 1u << (bit % 32);
            if ((value >> b) & 1)
                words[bit / 32] |= mask;
            else
                words[bit / 32] &= ~mask;
        }
    }

    // ALGORITHM DOMAIN
    // The scan of event i starts 145 cycles after its link frames begin and
    // its output frame 315 cycles after. The accept for event m - L is held
    // from 30 to 120 cycles after the output frame of event m, round the
    // sample 76 cycles after it.
    void alg_edge()
    {
        long cycle = alg_cycle++;
        dut->scan_start = 0;
        dut->frame_start = 0;
        long offset = cycle - FIRST_ALG;
        if (offset >= 145 && (offset - 145) % 150 == 0 && (offset - 145) / 150 < events) {
            long i = (offset - 145) / 150;
            dut->scan_start = 1;
            dut->scan_event = uint16_t(FIRST_NUMBER + i);
            dut->scan_link_status = link_status(i);
        }
        if (offset >= 315 && (offset - 315) % 150 == 0 && (offset - 315) / 150 < events + LATENCY + 1) {
            long m = (offset - 315) / 150;
            dut->frame_start = 1;
            dut->frame_event = uint16_t(FIRST_NUMBER + m);
        }
        // The event number steps half way between two first heads, as the
        // read of the device steps it
        if (offset >= 100 && (offset - 100) % 150 == 0)
            dut->event_number = uint16_t(FIRST_NUMBER + (offset - 100) / 150);
        dut->accept = 0;
        if (offset >= 315) {
            long m = (offset - 315) / 150;
            int at = (offset - 315) % 150;
            long i = m - LATENCY;
            if (at >= 30 && at <= 120 && i >= 0 && i < events && accepted[i]) {
                dut->accept = 1;
                if (at == 76)
                    decided.push_back(i);
            }
        }
        busy_cycles += dut->readout_busy;
        if (offset >= 0 && offset < events * 150)
            run_cycles++;
    }

    // REGISTER READS
    // READOUT_STATUS is read every 20 us for the fewest free slots, the
    // counters at the end.
    std::deque<int> reads;
    int reading = -1;
    long read_sent = 0;
    std::map<int, uint32_t> counters;
    int fewest_free = 22;
    long busy_cycles = 0, run_cycles = 0;

    void hk_edge()
    {
        long cycle = hk_cycle++;
        dut->ext_request = 0;
        if (reading >= 0) {
            if (dut->ext_read_valid) {
                if (reading == 0x3A) {
                    int fewest = (dut->ext_read_data >> 8) & 31;
                    if (cycle > 2000)
                        fewest_free = std::min(fewest_free, fewest);
                } else {
                    counters[reading] = dut->ext_read_data;
                }
                reading = -1;
            } else if (cycle - read_sent > 40) {
                checker.check(false, "register read", "no answer from %03x", reading);
                reading = -1;
            }
            return;
        }
        if (cycle % 1000 == 0 && cycle > 500)
            reads.push_back(0x3A);
        if (!reads.empty() && !dut->reset_hk) {
            reading = reads.front();
            reads.pop_front();
            read_sent = cycle;
            dut->ext_request = 1;
            dut->ext_write = 0;
            dut->ext_address = reading;
        }
    }

    // PACKETS
    // Packets must follow the accepted events in order, two per event, side
    // 0 first. An accepted event skipped by the packets is lost.
    RgmiiReceiver receiver;
    std::deque<long> decided;
    long packets = 0, lost = 0, duplicated = 0, unexpected = 0, events_sent = 0, gaps_of_12 = 0;
    long last_sent = -1;
    int next_side = 0;
    long first_frame_time = -1, last_frame_time = 0;
    std::set<long> sent;

    void attach()
    {
        receiver.on_frame = [this](std::vector<uint8_t> &frame, long idle_before) { on_frame(frame, idle_before); };
    }

    void on_frame(std::vector<uint8_t> &frame, long idle_before)
    {
        if (idle_before >= 0) {
            checker.check(idle_before >= 12, "interframe gap", "%ld idle bytes", idle_before);
            gaps_of_12 += idle_before == 12;
        }
        if (first_frame_time < 0)
            first_frame_time = time;
        last_frame_time = time;
        if (frame.size() < 56) {
            checker.check(false, "frame length", "%zu bytes", frame.size());
            return;
        }
        uint16_t number = be16(frame, 52);
        int side = frame[54];
        long i = uint16_t(number - FIRST_NUMBER);
        bool known = i < events && accepted[i];
        checker.check(known, "accepted events only", "packet for event %u", number);
        if (!known) {
            unexpected++;
            return;
        }
        if (sent.count(i) && side == 0) {
            duplicated++;
            checker.check(false, "no duplicate", "event %u sent again", number);
        }
        checker.check(side == next_side, "side order", "event %u side %d", number, side);
        if (side == 0) {
            while (!decided.empty() && decided.front() < i) {
                if (!sent.count(decided.front()))
                    lost++;
                decided.pop_front();
            }
            if (!decided.empty() && decided.front() == i)
                decided.pop_front();
        }

        // A bad input for the checker: one tower bit of the third packet.
        if (mutation == "tower" && packets == 2 && frame.size() == 1350)
            frame[66 + 500] ^= 0x20;

        PacketExpect expect;
        expect.config = {0x020000000001ull, 0xFFFFFFFFFFFFull, 0xC0A80002, 0xC0A80001, 0xC350, 0xC350};
        expect.config_before = expect.config;
        expect.event = number;
        expect.side = side;
        expect.number = uint16_t(packets);
        expect.status = link_status(i);
        expect.tower = [i](int eta, int phi, bool hadronic) { return raw_tower(i, eta, phi, hadronic); };
        check_packet(frame, expect, checker);

        packets++;
        next_side = side ? 0 : 1;
        if (side == 1) {
            sent.insert(i);
            events_sent++;
        }
    }
};

}  // namespace

int main(int argc, char **argv)
{
    long events = 10000;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "--events=", 9))
            events = strtol(argv[i] + 9, nullptr, 0);
        else if (!strncmp(argv[i], "--seed=", 7))
            seed = strtoul(argv[i] + 7, nullptr, 0);
        else if (!strncmp(argv[i], "--mutate=", 9))
            mutation = argv[i] + 9;
        else if (argv[i][0] != '+') {
            fprintf(stderr, "unknown option %s\n", argv[i]);
            return 2;
        }
    }
    Verilated::commandArgs(argc, argv);
    Rate rate(events, seed);
    rate.attach();
    Vrate_bench *dut = rate.dut;

    // RESET
    dut->reset_link_l = dut->reset_link_r = dut->reset_alg = dut->reset_eth = dut->reset_hk = 1;
    while (rate.time < 2000000)
        rate.step();
    dut->reset_link_l = dut->reset_link_r = dut->reset_alg = dut->reset_eth = dut->reset_hk = 0;

    // RUN
    // Events end at 5 us + 2 us N, their decisions L + 3 events later. The
    // run then drains for 500 us.
    long end = 5000000 + 2000000 * (events + Rate::LATENCY + 4) + 500000000;
    long report = 0;
    while (rate.time < end) {
        rate.step();
        if (rate.time / 1000000000 != report) {
            report = rate.time / 1000000000;
            fprintf(stderr, "%ld ms, %ld packets\n", report, rate.packets);
        }
    }

    // COUNTERS
    for (int address : {0xB0, 0xB1, 0xB2, 0xB4, 0xB5, 0xB6, 0xB7, 0xB8})
        rate.reads.push_back(address);
    long stop = rate.time + 50000000;
    while (rate.time < stop)
        rate.step();
    for (long i : rate.decided)
        if (!rate.sent.count(i))
            rate.lost++;

    long accepted = 0;
    for (long i = 0; i < events; i++)
        accepted += rate.accepted[i];
    double span = double(rate.last_frame_time - rate.first_frame_time);
    double load = span > 0 ? rate.receiver.enable_bytes * 8000.0 / span : 0;
    double run_load = rate.receiver.enable_bytes * 8000.0 / (2000000.0 * events);
    int peak = 22 - rate.fewest_free;

    printf("events %ld, accepted %ld, events sent %ld, packets %ld\n", events, accepted, rate.events_sent,
           rate.packets);
    printf("lost %ld, duplicated %ld, unexpected %ld\n", rate.lost, rate.duplicated, rate.unexpected);
    printf("READOUT_DROPS %u, READOUT_ORPHANS %u, DECISIONS_DROPPED %u, PACKETS_SENT %u\n", rate.counters[0xB0],
           rate.counters[0xB1], rate.counters[0xB2], rate.counters[0xB4]);
    printf("READOUT_CORRECTED %u, READOUT_UNCORRECTABLE %u, COLUMNS_MISSING %u, ACCEPTS %u\n",
           rate.counters[0xB5], rate.counters[0xB6], rate.counters[0xB7], rate.counters[0xB8]);
    printf("peak buffer occupancy %d of 22 slots (fewest free %d)\n", peak, rate.fewest_free);
    printf("busy high in %.2f %% of the run's clk_alg cycles (ignored by the trigger)\n",
           100.0 * rate.busy_cycles / std::max(1L, rate.run_cycles));
    printf("link load %.2f %% of the run (TX_EN bytes over 2 us x events), %.2f %% from first to last frame\n",
           100.0 * run_load, 100.0 * load);
    printf("TX_ER bytes %ld, gaps of exactly 12 bytes %ld\n", rate.receiver.errors, rate.gaps_of_12);

    checker.check(rate.receiver.errors == 0, "tx error", "%ld bytes", rate.receiver.errors);
    checker.check(rate.lost == 0, "no lost event", "%ld accepted events never sent", rate.lost);
    checker.check(rate.events_sent == accepted, "every accepted event sent", "%ld of %ld", rate.events_sent,
                  accepted);
    checker.check(rate.counters.count(0xB4) && rate.counters[0xB4] == uint32_t(std::min(rate.packets, 65535L)),
                  "PACKETS_SENT", "%u, %ld packets", rate.counters[0xB4], rate.packets);
    checker.check(rate.fewest_free < 22, "occupancy read", "no READOUT_STATUS read");

    bool passed = checker.report();
    printf(passed ? "PASSED\n" : "FAILED\n");
    delete dut;
    return passed ? 0 : 1;
}
