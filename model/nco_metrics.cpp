// nco_metrics: phase error across hops and worst spur of the model's NCO
#include "awg_model.h"

#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

namespace {

using awg::Engine;

constexpr double pi = 3.14159265358979323846;
constexpr double phase_target = pi / 4096;
constexpr double spur_target = -70.0;

void write(Engine &engine, uint32_t address, uint64_t data)
{
    awg::BusResult result = engine.bus(true, address, data);
    if (result.status != awg::status_ok) {
        std::fprintf(stderr, "nco_metrics: write %05x refused with status %u\n", unsigned(address),
                     unsigned(result.status));
        std::exit(2);
    }
}

void write_descriptor(Engine &engine, int index, const awg::DescriptorFields &fields)
{
    write(engine, awg::descriptor_address(0, index, 0), fields.low());
    write(engine, awg::descriptor_address(0, index, 1), fields.high());
}

struct Segment {
    uint64_t start;
    uint64_t samples;
    uint64_t phase;
    uint32_t step;
};

struct PhaseResult {
    double worst = 0;
    uint64_t samples = 0;
    uint64_t hops = 0;
    uint64_t waits = 0;
    uint64_t hops_on_wait = 0;
    uint64_t mismatches = 0;
};

// One random chain of hops and waits on channel 0, checked against the exact
// phase of its frequency sequence. The segment times are worked out here
// from the chain and the trigger times, apart from the sequencer.
void phase_trial(std::mt19937_64 &random, PhaseResult &result)
{
    constexpr int descriptors = 500;
    Engine engine;
    auto draw = [&](uint64_t low, uint64_t high) {
        return std::uniform_int_distribution<uint64_t>(low, high)(random);
    };

    write(engine, awg::register_address(0, awg::reg_mix), 1);
    uint32_t initial = uint32_t(draw(0, UINT32_MAX));
    write(engine, awg::register_address(0, awg::reg_frequency), initial);
    for (int word = 0; word < 64; ++word)
        write(engine, awg::wave_address(0, word), 0x7FFF7FFF7FFF7FFFull);

    // Chain and its schedule
    std::vector<Segment> segments;
    std::vector<uint64_t> triggers;
    uint64_t anchor = draw(0, 40);
    triggers.push_back(anchor);
    uint64_t next_start = anchor;
    uint64_t phase = 0;
    uint32_t step = initial;
    uint64_t previous_start = anchor;
    for (int index = 0; index < descriptors; ++index) {
        awg::DescriptorFields fields;
        fields.length = unsigned(draw(0, 3) == 0 ? draw(1, 24) : draw(1, 4));
        fields.start = unsigned(draw(0, 64 - fields.length));
        bool hop = draw(0, 9) < 8;
        bool wait = index > 0 && draw(0, 9) < 2;
        if (hop) {
            fields.control |= awg::flag_hop;
            fields.frequency = uint32_t(draw(0, UINT32_MAX));
        }
        if (wait) {
            fields.control |= awg::flag_wait;
            next_start += 1 + draw(0, 30);
            triggers.push_back(next_start);
            ++result.waits;
        }
        if (index == descriptors - 1)
            fields.control |= awg::flag_last;
        write_descriptor(engine, index, fields);

        phase += uint64_t(step) * (next_start - previous_start);
        if (hop) {
            step = fields.frequency;
            ++result.hops;
            result.hops_on_wait += wait;
        }
        segments.push_back({next_start, 4ull * fields.length, phase, step});
        previous_start = next_start;
        next_start += 4ull * fields.length;
    }

    // Indices the model uses
    uint64_t span = next_start + 8;
    std::vector<int> used(span, -1);
    uint64_t extra = 0;
    engine.set_nco_probe([&](int channel, uint64_t cycle, unsigned index) {
        if (channel == 0 && cycle < span && used[cycle] < 0)
            used[cycle] = int(index);
        else
            ++extra;
    });
    write(engine, awg::register_address(0, awg::reg_command), 1);

    size_t next_trigger = 0;
    for (uint64_t time = 0; time < span + awg::latency; time += 4) {
        awg::Entry entry;
        entry.time = uint16_t(time);
        for (; next_trigger < triggers.size() && triggers[next_trigger] < time + 4; ++next_trigger)
            entry.trigger |= uint8_t(1u << (triggers[next_trigger] - time));
        engine.step(&entry);
    }

    // Compare with the exact phase
    uint64_t covered = 0;
    for (const Segment &segment : segments) {
        for (uint64_t k = 0; k < segment.samples; ++k) {
            uint64_t cycle = segment.start + k;
            if (used[cycle] < 0) {
                std::fprintf(stderr, "nco_metrics: sample %llu not issued by the model\n",
                             static_cast<unsigned long long>(cycle));
                std::exit(2);
            }
            uint32_t exact = uint32_t(segment.phase + uint64_t(segment.step) * k);
            double implied = (double((used[cycle] - 2048) & 8191) + 0.5) / 8192;
            double error = implied - double(exact) / 4294967296.0;
            error -= std::floor(error + 0.5);
            double radians = std::fabs(error) * 2 * pi;
            if (radians > result.worst)
                result.worst = radians;
            if (unsigned(used[cycle]) != awg::nco_index(exact))
                ++result.mismatches;
            ++covered;
        }
    }
    uint64_t issued = 0;
    for (int index : used)
        issued += index >= 0;
    if (issued != covered || extra) {
        std::fprintf(stderr, "nco_metrics: model issued %llu samples, chain covers %llu\n",
                     static_cast<unsigned long long>(issued + extra),
                     static_cast<unsigned long long>(covered));
        std::exit(2);
    }
    result.samples += covered;
}

void fft(std::vector<std::complex<double>> &data)
{
    size_t n = data.size();
    for (size_t i = 1, j = 0; i < n; ++i) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1)
            j ^= bit;
        j ^= bit;
        if (i < j)
            std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= n; length <<= 1) {
        double angle = -2 * pi / double(length);
        for (size_t first = 0; first < n; first += length) {
            for (size_t k = 0; k < length / 2; ++k) {
                std::complex<double> twiddle = std::polar(1.0, angle * double(k));
                std::complex<double> odd = data[first + k + length / 2] * twiddle;
                data[first + k + length / 2] = data[first + k] - odd;
                data[first + k] += odd;
            }
        }
    }
}

struct Spur {
    double level;
    size_t bin;
};

// Worst spur of the mixer output on a full-scale constant, on a coherent
// record of 2^16 samples, so the word must be a multiple of 2^16
Spur spur(uint32_t frequency)
{
    constexpr size_t samples = 1 << 16;
    Engine engine;
    write(engine, awg::register_address(0, awg::reg_mix), 1);
    write(engine, awg::register_address(0, awg::reg_frequency), frequency);
    write(engine, awg::wave_address(0, 0), 0x7FFF7FFF7FFF7FFFull);
    awg::DescriptorFields fields;
    fields.control = awg::flag_loop_end | awg::flag_last;
    fields.length = 1;
    fields.repeat = 65535;
    write_descriptor(engine, 0, fields);
    write(engine, awg::register_address(0, awg::reg_command), 1);

    std::vector<std::complex<double>> record(samples);
    for (size_t n = 0; n < samples / 4; ++n) {
        awg::Entry entry;
        entry.time = uint16_t(4 * n);
        entry.trigger = n == 0 ? 1 : 0;
        awg::Row row = engine.step(&entry);
        for (int l = 0; l < 4; ++l)
            record[4 * n + size_t(l)] = double(int16_t(row.samples[0] >> (16 * l)));
    }

    fft(record);
    size_t carrier = frequency >> 16;
    double worst = 0;
    size_t worst_bin = 0;
    for (size_t k = 0; k <= samples / 2; ++k) {
        if (k == carrier)
            continue;
        if (std::abs(record[k]) > worst) {
            worst = std::abs(record[k]);
            worst_bin = k;
        }
    }
    return {20 * std::log10(worst / std::abs(record[carrier])), worst_bin};
}

} // namespace

int main(int argc, char **argv)
{
    int trials = argc > 1 ? std::atoi(argv[1]) : 16;
    uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
    std::mt19937_64 random(seed);
    bool met = true;

    // Phase error across hops
    PhaseResult phase;
    for (int trial = 0; trial < trials; ++trial)
        phase_trial(random, phase);
    std::printf("phase error: %d chains, %llu hops (%llu after a wait), %llu waits, %llu samples\n",
                trials, static_cast<unsigned long long>(phase.hops),
                static_cast<unsigned long long>(phase.hops_on_wait),
                static_cast<unsigned long long>(phase.waits),
                static_cast<unsigned long long>(phase.samples));
    std::printf("phase error: %llu samples whose table index differs from that of the exact phase\n",
                static_cast<unsigned long long>(phase.mismatches));
    std::printf("phase error: worst %.9e rad (%.9f of pi/4096), target %.9e rad: %s\n",
                phase.worst, phase.worst / phase_target, phase_target,
                phase.worst <= phase_target ? "met" : "MISSED");
    met = met && phase.worst <= phase_target;

    // Spurs over the band, then by the number of truncated phase bits in use
    std::printf("spur: 2^16-sample coherent records, word = cycles * 2^16\n");
    double worst_spread = 0;
    std::printf("%8s  %10s  %8s  %6s\n", "cycles", "word", "dBc", "bin");
    for (int k = 0; k < 24; ++k) {
        uint32_t cycles = uint32_t(std::lround((k + 0.5) * 32768 / 24)) | 1;
        Spur result = spur(cycles << 16);
        std::printf("%8u  0x%08x  %8.2f  %6zu\n", cycles, cycles << 16, result.level, result.bin);
        worst_spread = k ? std::max(worst_spread, result.level) : result.level;
    }
    std::printf("spur: worst over the band %.2f dBc, target %.1f dBc: %s\n", worst_spread,
                spur_target, worst_spread <= spur_target ? "met" : "MISSED");
    met = met && worst_spread <= spur_target;

    std::printf("spur by trailing zero bits of the word (worst of 8 words each)\n");
    std::printf("%6s  %8s\n", "zeros", "dBc");
    double worst_class = -1000;
    for (int zeros = 16; zeros <= 20; ++zeros) {
        double worst = -1000;
        for (int k = 0; k < 8; ++k) {
            uint32_t cycles = uint32_t(std::lround((k + 0.5) * 32768 / 8)) >> (zeros - 16);
            cycles = (cycles | 1) << (zeros - 16);
            worst = std::max(worst, spur(cycles << 16).level);
        }
        std::printf("%6d  %8.2f\n", zeros, worst);
        worst_class = std::max(worst_class, worst);
    }
    std::printf("spur: worst over all classes %.2f dBc, target %.1f dBc: %s\n", worst_class,
                spur_target, worst_class <= spur_target ? "met" : "MISSED");
    met = met && worst_class <= spur_target;
    return met ? 0 : 1;
}
