// Model unit tests of the I/Q pairs, the mixer and the folded NCO table
#include "awg_model.h"
#include "unit_check.h"
#include "nco_table.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <vector>

namespace {

using namespace awg;

constexpr double pi = 3.14159265358979323846;

// Sample path depth, and the cycle after a last word's entry from which its
// channel is served when the word starts at lane 0. The path takes a word two
// cycles after its entry.
constexpr int path_cycles = 12;
constexpr int drain_cycles = path_cycles + 2;

uint8_t write(Engine &engine, uint32_t address, uint64_t data)
{
    return engine.bus(true, address, data).status;
}

uint64_t read(Engine &engine, uint32_t address)
{
    return engine.bus(false, address, 0).data;
}

uint8_t write_descriptor(Engine &engine, int channel, int index, const DescriptorFields &fields)
{
    write(engine, descriptor_address(channel, index, 0), fields.low());
    return write(engine, descriptor_address(channel, index, 1), fields.high());
}

uint64_t status(Engine &engine, int channel)
{
    engine.idle(lag_status);
    return read(engine, register_address(channel, reg_status));
}

Entry entry(uint64_t number, uint8_t trigger = 0)
{
    Entry value;
    value.time = uint16_t(4 * number);
    value.trigger = trigger;
    return value;
}

Row step(Engine &engine, uint64_t number, uint8_t trigger = 0)
{
    Entry value = entry(number, trigger);
    return engine.step(&value);
}

int16_t code(const Row &row, int channel, int lane)
{
    return int16_t(uint16_t(row.samples[channel] >> (16 * lane)));
}

uint64_t word(int16_t s0, int16_t s1, int16_t s2, int16_t s3)
{
    return uint64_t(uint16_t(s0)) | uint64_t(uint16_t(s1)) << 16 | uint64_t(uint16_t(s2)) << 32
        | uint64_t(uint16_t(s3)) << 48;
}

// Independent reference of the mixer from the quarter-wave rule
int16_t table(unsigned index)
{
    unsigned k = index & 2047;
    switch (index >> 11 & 3) {
    case 0:
        return nco_quarter_sine[k];
    case 1:
        return nco_quarter_sine[2047 - k];
    case 2:
        return int16_t(-nco_quarter_sine[k]);
    default:
        return int16_t(-nco_quarter_sine[2047 - k]);
    }
}

int16_t reference_mix(int32_t a, int32_t b, uint32_t phase)
{
    unsigned index = phase >> 19;
    int64_t sum = int64_t(a) * table(index + 2048) - int64_t(b) * table(index) + 16384;
    int64_t floored = sum >= 0 ? sum / 32768 : -((-sum + 32767) / 32768);
    return int16_t(std::clamp<int64_t>(floored, -32768, 32767));
}

// Sine rule and folded table

void sine_rule()
{
    int far = 0, differ = 0;
    for (unsigned index = 0; index < 8192; ++index) {
        uint32_t phase = uint32_t(index) << 19 | 0x5A5A5u;
        SineCosine value = nco_lookup(phase);
        differ += value.cosine != nco_cosine(nco_index(phase));
        differ += value.sine != table(index);
        double angle = 2 * pi * (index + 0.5) / 8192;
        far += std::fabs(value.sine - 32767 * std::sin(angle)) > 0.5;
        far += std::fabs(value.cosine - 32767 * std::cos(angle)) > 0.5;
    }
    EXPECT(differ == 0);
    EXPECT(far == 0);

    // A quarter turn moves the index by exactly 2048
    for (uint32_t phase : {0u, 0x12345678u, 0x80000000u, 0xFFFFFFFFu}) {
        SineCosine value = nco_lookup(phase);
        SineCosine turned = nco_lookup(phase + 0xC0000000u);
        EXPECT(turned.cosine == value.sine);
        EXPECT(turned.sine == int16_t(-value.cosine));
    }
}

void folded_table()
{
    int wrong = 0;
    for (unsigned m = 0; m < 1024; ++m) {
        uint32_t value = nco_folded_word(m);
        wrong += int16_t(uint16_t(value)) != nco_quarter_sine[m];
        wrong += int16_t(uint16_t(value >> 16)) != nco_quarter_sine[2047 - m];
    }
    EXPECT(wrong == 0);
    EXPECT(nco_folded_word(0) == (uint32_t(uint16_t(nco_quarter_sine[2047])) << 16 | uint16_t(nco_quarter_sine[0])));
    EXPECT(nco_folded_word(1023) == (uint32_t(uint16_t(nco_quarter_sine[1024])) << 16 | uint16_t(nco_quarter_sine[1023])));
}

// Mixer corners

void mixer_corners()
{
    const int32_t values[] = {-32768, -32767, -1, 0, 1, 32766, 32767};
    const unsigned indices[] = {0, 1, 1023, 1024, 2047, 2048, 3071, 3072, 4095, 4096, 5120, 6143, 6144, 7167, 8191};
    int wrong = 0, high = 0, low = 0;
    for (int32_t a : values)
        for (int32_t b : values)
            for (unsigned index : indices) {
                uint32_t phase = uint32_t(index) << 19;
                int16_t mixed = nco_mix(a, b, phase);
                wrong += mixed != reference_mix(a, b, phase);
                high += mixed == 32767;
                low += mixed == -32768;
            }
    EXPECT(wrong == 0);
    EXPECT(high > 0);
    EXPECT(low > 0);

    // At bin 1023 (just under 45 degrees) cos is Q[1024] = 23179 and sin
    // Q[1023] = 23161, so full-scale a and -b add to 1.52e9 and saturate
    EXPECT(nco_quarter_sine[1023] == 23161);
    EXPECT(nco_quarter_sine[1024] == 23179);
    EXPECT(nco_mix(32767, -32768, 1023u << 19) == 32767);
    EXPECT(nco_mix(-32768, 32767, 1023u << 19) == -32768);

    // Well inside: floor((32767 * 23179 + 23161 + 16384) / 32768)
    EXPECT(nco_mix(32767, -1, 1023u << 19) == 23179);

    // Rounding at zero phase: cos = 32767, sin = 13
    EXPECT(nco_mix(1, 0, 0) == 1);
    EXPECT(nco_mix(-1, 0, 0) == -1);
    EXPECT(nco_mix(0, 1260, 0) == 0);
    EXPECT(nco_mix(0, 1261, 0) == -1);

    // The largest sum fits 32 bits after rounding
    int64_t largest = 0;
    for (unsigned index = 0; index < 8192; ++index)
        for (int32_t a : {-32768, 32767})
            for (int32_t b : {-32768, 32767})
                largest = std::max(largest, std::abs(int64_t(a) * table(index + 2048) - int64_t(b) * table(index)) + 16384);
    EXPECT(largest <= INT32_MAX);

    // Random operands and phases
    std::mt19937 random(7);
    wrong = 0;
    for (int k = 0; k < 200000; ++k) {
        int32_t a = int16_t(random()), b = int16_t(random());
        uint32_t phase = uint32_t(random());
        wrong += nco_mix(a, b, phase) != reference_mix(a, b, phase);
    }
    EXPECT(wrong == 0);
}

// Engine set-up of one pair: channel 0 leads, channel 1 follows

struct PairSetup {
    uint32_t frequency = 0x01234567;
    uint16_t lead_offset_phase = 0;
    uint16_t partner_offset_phase = 0xC000;
    int16_t lead_gain = 16384, partner_gain = 12000;
    int16_t lead_offset = 300, partner_offset = -200;
    bool lead_mix = true, partner_mix = true;
};

void set_up_pair(Engine &engine, const PairSetup &setup, int length)
{
    DescriptorFields fields;
    fields.control = flag_last;
    fields.length = unsigned(length);
    EXPECT(write_descriptor(engine, 0, 0, fields) == status_ok);
    for (int w = 0; w < length; ++w) {
        int16_t a = int16_t(3000 * w - 20000), b = int16_t(-2500 * w + 17000);
        write(engine, wave_address(0, w), word(a, int16_t(a + 1), int16_t(a + 2), int16_t(a + 3)));
        write(engine, wave_address(1, w), word(b, int16_t(b - 1), int16_t(b - 2), int16_t(b - 3)));
    }
    write(engine, register_address(0, reg_frequency), setup.frequency);
    write(engine, register_address(0, reg_phase_offset), setup.lead_offset_phase);
    write(engine, register_address(1, reg_phase_offset), setup.partner_offset_phase);
    write(engine, register_address(0, reg_gain), uint16_t(setup.lead_gain));
    write(engine, register_address(1, reg_gain), uint16_t(setup.partner_gain));
    write(engine, register_address(0, reg_offset), uint16_t(setup.lead_offset));
    write(engine, register_address(1, reg_offset), uint16_t(setup.partner_offset));
    write(engine, register_address(0, reg_mix), setup.lead_mix);
    write(engine, register_address(1, reg_mix), setup.partner_mix);

    // The partner's own frequency must not be used
    write(engine, register_address(1, reg_frequency), 0x7654321);
    EXPECT(write(engine, global_address(global_pairs), 1) == status_ok);
}

int16_t gain_stage(int64_t mixed, int16_t gain, int16_t offset)
{
    int64_t scaled = (mixed * gain + 8192) >> 14;
    return int16_t(std::clamp<int64_t>(scaled + offset, -32768, 32767));
}

// Both outputs of a pair, sample by sample against the formula, and the
// idle level on the lanes no run covers
void pair_outputs()
{
    for (int variant = 0; variant < 3; ++variant) {
        Engine engine;
        PairSetup setup;
        if (variant == 1)
            setup.partner_offset_phase = 0xC000 + 182;
        if (variant == 2)
            setup.lead_mix = false;
        constexpr int length = 6;
        set_up_pair(engine, setup, length);
        write(engine, register_address(0, reg_command), 1);

        // Trigger at port cycle 4 * 2 + 1, so the anchor phase is 1
        int wrong = 0, idle_wrong = 0;
        for (uint64_t n = 0; n < 12; ++n) {
            Row row = step(engine, n, n == 2 ? 0x2 : 0);
            for (int l = 0; l < 4; ++l) {
                int64_t sample = int64_t(4 * n + unsigned(l)) - 9;
                if (sample < 0 || sample >= 4 * length) {
                    idle_wrong += code(row, 0, l) != setup.lead_offset;
                    idle_wrong += code(row, 1, l) != setup.partner_offset;
                    continue;
                }
                int w = int(sample / 4), k = int(sample % 4);
                int32_t a = int16_t(3000 * w - 20000 + k), b = int16_t(-2500 * w + 17000 - k);
                uint32_t theta = uint32_t(sample) * setup.frequency;
                int64_t lead_mixed = setup.lead_mix
                    ? reference_mix(a, b, theta + (uint32_t(setup.lead_offset_phase) << 16)) : a;
                int64_t partner_mixed = reference_mix(a, b, theta + (uint32_t(setup.partner_offset_phase) << 16));
                wrong += code(row, 0, l) != gain_stage(lead_mixed, setup.lead_gain, setup.lead_offset);
                wrong += code(row, 1, l) != gain_stage(partner_mixed, setup.partner_gain, setup.partner_offset);
            }
        }
        EXPECT(wrong == 0);
        EXPECT(idle_wrong == 0);
    }

    // Mixer off on both gives lock-stepped baseband playback
    Engine engine;
    PairSetup setup;
    setup.lead_mix = setup.partner_mix = false;
    set_up_pair(engine, setup, 2);
    write(engine, register_address(0, reg_command), 1);
    Row row = step(engine, 0, 0x1);
    EXPECT(code(row, 0, 0) == gain_stage(-20000, setup.lead_gain, setup.lead_offset));
    EXPECT(code(row, 1, 3) == gain_stage(17000 - 3, setup.partner_gain, setup.partner_offset));
}

// An unpaired channel with a phase offset mixes with b = 0, and without the
// mixer the offset has no effect
void unpaired_phase_offset()
{
    for (bool mix : {true, false}) {
        Engine engine;
        DescriptorFields fields;
        fields.control = flag_last;
        fields.length = 1;
        write_descriptor(engine, 2, 0, fields);
        write(engine, wave_address(2, 0), word(32767, -32768, 12345, -1));
        write(engine, register_address(2, reg_mix), mix);
        write(engine, register_address(2, reg_frequency), 0x10000000);
        write(engine, register_address(2, reg_phase_offset), 0x2000);
        write(engine, register_address(2, reg_command), 1);
        Row row = step(engine, 0, 0x1);
        const int32_t samples[4] = {32767, -32768, 12345, -1};
        int wrong = 0;
        for (int l = 0; l < 4; ++l) {
            uint32_t phase = uint32_t(l) * 0x10000000u + 0x20000000u;
            int16_t want = mix ? reference_mix(samples[l], 0, phase) : int16_t(samples[l]);
            wrong += code(row, 2, l) != want;
        }
        EXPECT(wrong == 0);
        Row idle = step(engine, 1);
        EXPECT(idle.samples[2] == 0);
    }
}

// Command rules

void pairs_write_rules()
{
    Engine engine;
    DescriptorFields fields;
    fields.control = flag_last;
    fields.length = 1;
    write_descriptor(engine, 0, 0, fields);
    write_descriptor(engine, 1, 0, fields);

    // Bits above 1 are ignored
    EXPECT(write(engine, global_address(global_pairs), 0xFC) == status_ok);
    EXPECT(read(engine, global_address(global_pairs)) == 0);

    // Refused while the lead or the partner waits, whole write refused
    write(engine, register_address(1, reg_command), 1);
    EXPECT(write(engine, global_address(global_pairs), 3) == status_busy);
    EXPECT(read(engine, global_address(global_pairs)) == 0);
    EXPECT(write(engine, global_address(global_pairs), 2) == status_ok);
    EXPECT(write(engine, global_address(global_pairs), 2) == status_ok);

    // A faulted channel must be stopped first
    engine.step(nullptr);
    step(engine, 1);
    engine.step(nullptr);
    EXPECT(engine.state(1) == state_faulted);
    EXPECT(write(engine, global_address(global_pairs), 3) == status_busy);

    // The status shows the stop two cycles later, and so does the rule
    write(engine, register_address(1, reg_command), 2);
    EXPECT(write(engine, global_address(global_pairs), 3) == status_busy);
    engine.idle(lag_status);
    EXPECT(write(engine, global_address(global_pairs), 3) == status_ok);
    EXPECT(read(engine, global_address(global_pairs)) == 3);

    // While the lead runs, a write that leaves its pair's bit alone is
    // accepted, and one that changes it is refused whole
    write(engine, register_address(0, reg_command), 1);
    EXPECT(write(engine, global_address(global_pairs), 3) == status_ok);
    EXPECT(write(engine, global_address(global_pairs), 1) == status_ok);
    EXPECT(write(engine, global_address(global_pairs), 2) == status_busy);
    EXPECT(write(engine, global_address(global_pairs), 0) == status_busy);
    EXPECT(read(engine, global_address(global_pairs)) == 1);

    // Refused until the last word has drained
    step(engine, 2, 0x1);
    step(engine, 3);
    EXPECT(engine.state(0) == state_idle);
    engine.idle(drain_cycles - 2);
    EXPECT(write(engine, global_address(global_pairs), 2) == status_busy);
    engine.idle(1);
    EXPECT(write(engine, global_address(global_pairs), 2) == status_ok);
}

void partner_requests()
{
    Engine engine;
    PairSetup setup;
    set_up_pair(engine, setup, 1);

    // Arm and stop of a paired partner are refused whatever the lead does
    EXPECT(write(engine, register_address(1, reg_command), 1) == status_busy);
    EXPECT(write(engine, register_address(1, reg_command), 2) == status_busy);
    EXPECT(write(engine, register_address(1, reg_command), 0) == status_busy);
    EXPECT(engine.state(1) == state_idle);

    // Memories and registers follow the lead's busy, from the status that
    // shows the arm
    write(engine, register_address(0, reg_command), 1);
    engine.idle(lag_status);
    EXPECT(write(engine, wave_address(1, 7), 5) == status_busy);
    EXPECT(engine.bus(false, wave_address(1, 0), 0).status == status_busy);
    EXPECT(engine.bus(false, descriptor_address(1, 0, 0), 0).status == status_busy);
    EXPECT(write(engine, descriptor_address(1, 3, 0), 0) == status_busy);
    for (uint32_t offset : {reg_start, reg_frequency, reg_gain, reg_offset, reg_mix, reg_phase_offset})
        EXPECT(write(engine, register_address(1, offset), 1) == status_busy);
    EXPECT(engine.bus(false, register_address(1, reg_gain), 0).data == uint16_t(setup.partner_gain));
    EXPECT(write(engine, register_address(1, reg_status), 0) == status_bad_address);

    step(engine, 0, 0x1);
    step(engine, 1);
    EXPECT(engine.state(0) == state_idle);
    engine.idle(drain_cycles - 2);
    EXPECT(write(engine, wave_address(1, 7), 5) == status_busy);
    EXPECT(write(engine, register_address(1, reg_offset), 1) == status_busy);
    engine.idle(1);
    EXPECT(write(engine, wave_address(1, 7), 5) == status_ok);
    EXPECT(write(engine, register_address(1, reg_offset), 1) == status_ok);
    EXPECT(engine.bus(false, descriptor_address(1, 0, 0), 0).status == status_ok);
    EXPECT(write(engine, register_address(1, reg_start), 4) == status_ok);

    // Unpaired, the partner is armed on its own again
    EXPECT(write(engine, global_address(global_pairs), 0) == status_ok);
    EXPECT(write(engine, register_address(1, reg_command), 1) == status_ok);
    EXPECT(engine.state(1) == state_waiting);
}

// Status, counts, trace, enable and hold

void partner_view()
{
    Engine engine;
    PairSetup setup;
    set_up_pair(engine, setup, 2);
    EXPECT(status(engine, 0) == 0x200);
    EXPECT(status(engine, 1) == 0x200);
    EXPECT(status(engine, 2) == 0);

    // An uncorrectable word in the partner's memory and a corrected one in
    // the lead's, each counted on its own channel
    write(engine, global_address(global_ecc_flip_data), 0x3);
    write(engine, wave_address(1, 1), word(100, 200, 300, 400));
    write(engine, global_address(global_ecc_flip_data), 0x10);
    write(engine, wave_address(0, 1), word(0, 0, 0, 0));
    write(engine, global_address(global_ecc_flip_data), 0);
    write(engine, register_address(1, reg_mix), 0);

    write(engine, register_address(0, reg_command), 1);
    write(engine, global_address(global_trace), 0x101);
    EXPECT(status(engine, 1) == 0x201);
    Row first = step(engine, 0, 0x1);
    EXPECT(first.trace_valid);
    EXPECT(first.trace_tag == (tag_segment | tag_run));
    EXPECT(first.trace_codes == first.samples[1]);
    Row second = step(engine, 1);
    EXPECT(status(engine, 1) == 0x202);

    // As stored, not corrected, and no fault
    int16_t stored = int16_t(100 ^ 3);
    EXPECT(code(second, 1, 0) == gain_stage(stored, setup.partner_gain, setup.partner_offset));
    step(engine, 2);
    step(engine, 3);
    engine.settle();
    EXPECT(engine.state(0) == state_idle);
    EXPECT(status(engine, 1) == (0x200 | 1u << 8));
    EXPECT(read(engine, register_address(0, reg_words)) == 2);
    EXPECT(read(engine, register_address(1, reg_words)) == 0);
    EXPECT(read(engine, register_address(1, reg_uncorrected)) == 1);
    EXPECT(read(engine, register_address(1, reg_corrected)) == 0);
    EXPECT(read(engine, register_address(0, reg_corrected)) == 1);
    EXPECT(read(engine, register_address(0, reg_uncorrected)) == 0);
}

void enable_and_hold()
{
    Engine engine;
    PairSetup setup;
    set_up_pair(engine, setup, 1);
    DescriptorFields fields;
    fields.length = 1;
    fields.control = flag_wait;
    write_descriptor(engine, 0, 0, fields);

    // The partner's own enable bit is kept and has no effect while paired
    write(engine, global_address(global_enable), 0xD);
    EXPECT(read(engine, global_address(global_enable)) == 0xD);
    Row row = step(engine, 0);
    EXPECT(code(row, 0, 0) == setup.lead_offset);
    EXPECT(code(row, 1, 0) == setup.partner_offset);

    // The lead's bit gates both
    write(engine, global_address(global_enable), 0xE);
    row = step(engine, 1);
    EXPECT(row.samples[0] == 0 && row.samples[1] == 0);

    // A hold re-arms the lead and leaves the partner's sequencer idle
    write(engine, global_address(global_enable), 0xF);
    write(engine, register_address(0, reg_command), 1);
    step(engine, 2, 0x1);
    EXPECT(engine.state(0) == state_running);
    // The re-arm lands after the requests of the cycle the hold rises in
    engine.set_hold(true);
    Row held = engine.step(nullptr);
    EXPECT(!held.valid && held.samples[1] == 0);
    EXPECT(engine.state(0) == state_running);
    engine.step(nullptr);
    EXPECT(engine.state(0) == state_waiting);
    EXPECT(engine.state(1) == state_idle);
    engine.set_hold(false);
    row = step(engine, 3);
    EXPECT(code(row, 1, 2) == setup.partner_offset);
    EXPECT(engine.state(1) == state_idle);

    // Unpaired and drained, the idle level is zero again
    write(engine, register_address(0, reg_command), 2);
    engine.idle(drain_cycles);
    EXPECT(write(engine, global_address(global_pairs), 0) == status_ok);
    row = step(engine, 4);
    EXPECT(row.samples[0] == 0 && row.samples[1] == 0);
}

// A write of offset or pairs sets the idle level of the rows from the entry
// path_cycles before it, which finish applies to rows step has returned
void idle_level_timing()
{
    Engine engine;
    PairSetup setup;
    set_up_pair(engine, setup, 1);
    write(engine, global_address(global_trace), 0x101);

    std::vector<Row> rows;
    for (uint64_t n = 0; n < 40; ++n) {
        rows.push_back(step(engine, n));
        if (n == 20)
            EXPECT(write(engine, register_address(1, reg_offset), uint16_t(-5)) == status_ok);
        if (n == 30)
            EXPECT(write(engine, global_address(global_pairs), 0) == status_ok);
    }
    int wrong = 0;
    for (uint64_t n = 0; n < 40; ++n) {
        Row row = engine.finish(rows[n]);
        int16_t partner = n + path_cycles < 20 ? setup.partner_offset : n + path_cycles < 30 ? -5 : 0;
        int16_t lead = n + path_cycles < 30 ? setup.lead_offset : 0;
        for (int l = 0; l < 4; ++l)
            wrong += code(row, 0, l) != lead || code(row, 1, l) != partner;
        wrong += rows[n].samples[1] != (n <= 20 ? 0x0001000100010001ull * uint16_t(setup.partner_offset)
                                        : n <= 30 ? 0xFFFBFFFBFFFBFFFBull : 0);
    }
    EXPECT(wrong == 0);

    // A write reaches no row that holds lanes of a word, here channel 2's
    // pulse from anchor phase 2, and the traced partner's codes follow
    Engine pulse;
    set_up_pair(pulse, setup, 1);
    DescriptorFields fields;
    fields.control = flag_last;
    fields.length = 1;
    write_descriptor(pulse, 2, 0, fields);
    write(pulse, wave_address(2, 0), word(1, 2, 3, 4));
    write(pulse, global_address(global_trace), 0x101);
    write(pulse, register_address(2, reg_command), 1);
    std::vector<Row> pulse_rows;
    for (uint64_t n = 0; n < 4; ++n) {
        pulse_rows.push_back(step(pulse, n, n == 1 ? 0x4 : 0));
        if (n == 2)
            EXPECT(write(pulse, register_address(1, reg_offset), 7) == status_ok);
    }
    EXPECT(pulse_rows[1].uncovered[2] == 0x3 && pulse_rows[2].uncovered[2] == 0xC);
    wrong = 0;
    for (const Row &row : pulse_rows) {
        Row finished = pulse.finish(row);
        wrong += finished.samples[2] != row.samples[2];
        wrong += finished.samples[1] != 0x0007000700070007ull;
        wrong += finished.trace_codes != finished.samples[1];
    }
    EXPECT(wrong == 0);
}

} // namespace

int main()
{
    sine_rule();
    folded_table();
    mixer_corners();
    pair_outputs();
    unpaired_phase_offset();
    pairs_write_rules();
    partner_requests();
    partner_view();
    enable_and_hold();
    idle_level_timing();
    std::printf("pair_unit: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
