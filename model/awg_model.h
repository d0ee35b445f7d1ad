// Bit-exact reference model of the segment waveform engine
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <vector>

namespace awg {

constexpr int channel_count = 4;
constexpr int latency = 128;
constexpr int wave_words = 6144;
constexpr int descriptor_count = 512;
constexpr int stack_depth = 4;

// Bus status
constexpr uint8_t status_ok = 0;
constexpr uint8_t status_busy = 1;
constexpr uint8_t status_bad_address = 2;
constexpr uint8_t status_bad_data = 3;

// Channel state
constexpr int state_idle = 0;
constexpr int state_waiting = 1;
constexpr int state_running = 2;
constexpr int state_faulted = 3;

// Cycles from the engine cycle that takes an entry to the first cycle in
// which a register read sees what that entry counted (doc/engine.rst,
// "Counts and status")
constexpr int lag_words = 4;
constexpr int lag_decision = 3;
constexpr int lag_full = 4;
constexpr int lag_start = 3;
constexpr int lag_fetch = 6;
constexpr int lag_pulse = 3;
constexpr int lag_misses = 3;
constexpr int lag_status = 2;
constexpr int lag_readout = 2;

// Sample path depth, from the cycle that takes an issue to the cycle its row
// leaves the gain stage. The path takes the issue of the entry of cycle e in
// e + 2, so a row with lanes of a channel's words keeps it busy for memory
// requests and writes of gain, offset and mix up to e + path_depth + 1.
// The pairs' issue register, row register and second mixer stage make it 12.
constexpr int path_depth = 12;
constexpr int lag_drain = path_depth + 2;

// A trace channel written in cycle w selects the record of the entry of
// cycle w - trace_lag on
constexpr int trace_lag = path_depth + 2;

// Fault causes
constexpr int fault_overflow = 1;
constexpr int fault_descriptor = 2;
constexpr int fault_empty = 3;

// Regions and register offsets
constexpr uint32_t region_registers = 0;
constexpr uint32_t region_descriptors = 1;
constexpr uint32_t region_wave = 2;
constexpr uint32_t region_global = 3;

constexpr uint32_t reg_command = 0x00;
constexpr uint32_t reg_status = 0x01;
constexpr uint32_t reg_start = 0x02;
constexpr uint32_t reg_frequency = 0x03;
constexpr uint32_t reg_gain = 0x04;
constexpr uint32_t reg_offset = 0x05;
constexpr uint32_t reg_mix = 0x06;
constexpr uint32_t reg_phase_offset = 0x07;
constexpr uint32_t reg_corrected = 0x08;
constexpr uint32_t reg_uncorrected = 0x09;
constexpr uint32_t reg_words = 0x0A;

constexpr uint32_t global_identity = 0x00;
constexpr uint32_t global_enable = 0x01;
constexpr uint32_t global_trace = 0x02;
constexpr uint32_t global_ecc_flip_data = 0x03;
constexpr uint32_t global_ecc_flip_check = 0x04;
constexpr uint32_t global_tick_misses = 0x05;
constexpr uint32_t global_readout = 0x06;
constexpr uint32_t global_pairs = 0x07;

constexpr uint64_t identity_value = 0x57414C4400010000ull;

// Descriptor control flags
constexpr unsigned flag_last = 1u << 0;
constexpr unsigned flag_wait = 1u << 1;
constexpr unsigned flag_jump_trigger = 1u << 2;
constexpr unsigned flag_jump_end = 1u << 3;
constexpr unsigned flag_loop_end = 1u << 4;
constexpr unsigned flag_hop = 1u << 5;

// Source bits 15:8, counted from bit 8
constexpr unsigned source_trigger = 1u << 0;
constexpr unsigned source_strobe = 1u << 1;
constexpr unsigned source_branch = 1u << 2;
constexpr unsigned source_jump_always = 1u << 3;
constexpr unsigned source_reserved = 0xF0;

// Row event tags
constexpr unsigned tag_segment = 1u << 0;
constexpr unsigned tag_jump = 1u << 1;
constexpr unsigned tag_loop = 1u << 2;
constexpr unsigned tag_run = 1u << 3;

inline uint32_t register_address(int channel, uint32_t offset)
{
    return uint32_t(channel) << 18 | region_registers << 16 | offset;
}

inline uint32_t descriptor_address(int channel, int index, int half)
{
    return uint32_t(channel) << 18 | region_descriptors << 16 | uint32_t(index) << 1 | uint32_t(half);
}

inline uint32_t wave_address(int channel, int word)
{
    return uint32_t(channel) << 18 | region_wave << 16 | uint32_t(word);
}

inline uint32_t global_address(uint32_t offset)
{
    return region_global << 16 | offset;
}

// Descriptor fields in host order
struct DescriptorFields {
    unsigned control = 0;
    unsigned source = 1;
    unsigned repeat = 0;
    unsigned length = 0;
    unsigned start = 0;
    unsigned jump = 0;
    unsigned loop = 0;
    uint32_t frequency = 0;

    uint64_t low() const;
    uint64_t high() const;
    static DescriptorFields unpack(uint64_t low, uint64_t high);
    bool valid() const;
    unsigned target(unsigned state) const;
};

// The two words in which the engine keeps a descriptor. The decision record
// holds what a boundary needs, and the full record the repeat count and the
// frequency word.
struct StoredDescriptor {
    unsigned control = 0;
    unsigned source = 0;
    bool repeat_above_one = false;
    bool one_word = false;
    unsigned start = 0;
    unsigned last = 0;
    unsigned jump = 0;
    unsigned loop = 0;
    bool written = false;
    unsigned repeat = 0;
    uint32_t frequency = 0;

    static StoredDescriptor from_fields(const DescriptorFields &fields);
    static StoredDescriptor unpack(uint64_t decision, uint64_t full);
    uint64_t decision() const;
    uint64_t full() const;
    bool consistent() const;
    DescriptorFields fields() const;
};

// SECDED
constexpr int ecc_clean = 0;
constexpr int ecc_corrected = 1;
constexpr int ecc_uncorrectable = 2;

struct Decoded {
    uint64_t data;
    int outcome;
};

uint8_t secded_check(uint64_t data);
Decoded secded_decode(uint64_t data, uint8_t check);

// NCO. The table value C(j) of a 13-bit index is nco_cosine(j), so the
// cosine of a phase is C at nco_index and its sine C at nco_sine_index.
int16_t nco_cosine(unsigned index);
inline unsigned nco_index(uint32_t phase)
{
    return ((phase >> 19) + 2048) & 8191;
}
inline unsigned nco_sine_index(uint32_t phase)
{
    return (phase >> 19) & 8191;
}

// Folded table word m, 0 to 1023: Q[2047 - m] in bits 31:16, Q[m] in 15:0
uint32_t nco_folded_word(unsigned m);

struct SineCosine {
    int16_t sine;
    int16_t cosine;
};

// Both values of a phase from one read of the folded table
SineCosine nco_lookup(uint32_t phase);

// sat16(floor((a * cos - b * sin + 16384) / 32768)) at a phase that already
// holds the phase offset
int16_t nco_mix(int32_t a, int32_t b, uint32_t phase);

struct Entry {
    uint16_t time = 0;
    uint8_t epoch = 0;
    uint8_t trigger = 0;
    uint8_t strobe = 0;
    uint8_t state = 0;
    bool overrun = false;
};

struct Row {
    bool valid = false;
    uint16_t time = 0;
    uint8_t epoch = 0;
    uint64_t samples[channel_count] = {};
    bool trace_valid = false;
    uint64_t trace_codes = 0;
    uint8_t trace_tag = 0;

    // Engine cycle of the entry, the lanes of each channel that no run
    // covers, the tags of every channel and the traced channel, for
    // Engine::finish
    uint64_t cycle = 0;
    uint8_t uncovered[channel_count] = {};
    uint8_t tags[channel_count] = {};
    uint8_t trace_channel = 0;
};

struct BusResult {
    uint8_t status = status_ok;
    uint64_t data = 0;
};

class Engine {
public:
    Engine();

    void reset();
    void set_hold(bool hold);
    void idle(int cycles);
    void settle();
    BusResult bus(bool write, uint32_t address, uint64_t data);
    Row step(const Entry *entry);

    // The row with the idle level of its uncovered lanes as the pairs and
    // offset registers stand when it leaves the gain stage, and its trace
    // record from the channel that the trace register selects then. It is
    // final once the model has passed the cycle trace_lag after the row's
    // entry, and until a write reaches it, it equals what step returned.
    Row finish(const Row &row) const;

    int state(int channel) const { return channels_[channel].state; }
    bool paired(int channel) const { return pairs_ >> (channel / 2) & 1; }
    int status_state(int channel) const { return status_views_[lag_status - 1][size_t(channel)].state; }
    unsigned readout_state(int channel) const { return channels_[channel].readout; }

    // Called for every covered sample with the channel, its port cycle
    // (unwrapped from the entry times) and the cosine table index it used,
    // phase offset included. A paired partner is called after its lead.
    using NcoProbe = std::function<void(int channel, uint64_t cycle, unsigned index)>;
    void set_nco_probe(NcoProbe probe) { nco_probe_ = std::move(probe); }

private:
    struct WaveWord {
        uint64_t stored = 0;
        uint8_t check = 0;
        uint64_t data = 0;
        uint8_t outcome = ecc_clean;
    };

    // Word 0 is the decision record and word 1 the full record.
    struct Record {
        uint64_t stored[2] = {};
        uint8_t check[2] = {};
        uint8_t outcome[2] = {};
        bool usable = false;
        bool written = false;
        DescriptorFields fields;
        bool repeat_above_one = false;
    };

    // Counts that land in a later cycle, and the two waveform error
    // streams that meet in one pulse a cycle
    struct Pending {
        uint64_t cycle;
        int channel;
        uint32_t corrected;
        uint32_t uncorrected;
        uint64_t words;
        uint32_t misses;
        unsigned missed_by = 0;
        uint32_t strobes = 0;
        uint32_t overruns = 0;
    };

    struct FetchErrors {
        uint64_t cycle;
        int channel;
        bool corrected[2];
        bool uncorrectable[2];
    };

    // What the status register shows: the state at the end of the cycle two
    // before the read
    struct StatusView {
        int state = state_idle;
        int cause = 0;
        bool done = false;
        unsigned readout = 0;
        bool paired = false;
    };

    struct LoopEntry {
        unsigned end;
        unsigned target;
        unsigned count;
    };

    struct Channel {
        // Registers
        unsigned start = 0;
        uint32_t frequency = 0;
        int16_t gain = 16384;
        int16_t offset = 0;
        bool mix = false;
        uint16_t phase_offset = 0;
        uint32_t corrected = 0;
        uint32_t uncorrected = 0;
        uint64_t words = 0;
        int state = state_idle;
        bool stream_seen = false;
        int cause = 0;
        bool done = false;
        uint64_t ended_cycle = UINT64_MAX;
        uint64_t drained_cycle = 0;
        bool spill = false;
        uint64_t late_busy_cycle = UINT64_MAX;
        uint64_t armed_cycle = 0;
        bool armed_by_command = false;
        uint32_t corrected_backlog = 0;
        uint32_t uncorrected_backlog = 0;

        // Memories and staged low half
        std::vector<WaveWord> wave;
        std::vector<Record> records;
        bool staged = false;
        unsigned staged_index = 0;
        uint64_t staged_low = 0;

        // Sequencer
        bool armed_entry = false;
        unsigned current = 0;
        DescriptorFields descriptor;
        bool repeat_above_one = false;
        unsigned word = 0;
        unsigned phase = 0;
        unsigned accept_from = 0;
        unsigned pending_tag = 0;
        bool jump_latch = false;
        std::array<LoopEntry, stack_depth> stack{};
        int depth = 0;

        // Readout state S, the pending state of a strobe above the anchor
        // phase, and the strobes of the last two entries taken, which act one
        // entry late
        unsigned readout = 0;
        bool pending_valid = false;
        unsigned pending = 0;
        uint8_t strobe_taken = 0;
        uint8_t delayed_now = 0;
        uint8_t delayed_before = 0;

        // Crossfade
        unsigned fade_words = 0;
        unsigned fade_index = 0;
        unsigned continuation_start = 0;
        unsigned continuation_length = 1;
        unsigned continuation_word = 0;

        // NCO
        bool nco_running = false;
        uint32_t nco_phase = 0;
        uint32_t nco_step = 0;

        // Words of this entry and the one before. A paired partner's are
        // set from its lead's issue.
        bool issued = false;
        unsigned tag = 0;
        uint16_t codes[4] = {};
        bool previous_valid = false;
        unsigned previous_phase = 0;
        uint16_t previous_codes[4] = {};
    };

    void rearm(Channel &channel);
    void rearm_held();
    void fetch_held();
    void drop_words(int channel);
    StatusView view(int index) const;
    const StatusView &shown(const Channel &channel) const;
    bool active(const Channel &channel) const;
    bool busy(const Channel &channel) const;
    void drain(Channel &channel, bool issued);
    void advance();
    void schedule(int channel, int lag, uint32_t corrected, uint32_t uncorrected, uint64_t words);
    void count_error(int channel, int outcome, int lag);
    bool use_record(Channel &channel, unsigned index, bool start);
    void fault(Channel &channel, int cause);
    void run_channel(int index, uint8_t trigger);
    void decide(Channel &channel, uint8_t trigger);
    void take_readout(Channel &channel, int state_before, uint8_t strobe, unsigned state);
    uint8_t selected(const Channel &channel, uint8_t trigger, uint8_t strobe) const;
    void select(Channel &channel, unsigned next, unsigned reason, bool jump);
    void try_start(Channel &channel, uint8_t trigger);
    void issue(int index, Channel &channel, bool first);
    void fetch(int memory, const Channel &issuer, int32_t samples[4]);
    uint16_t output(const Channel &channel, int32_t own, int32_t a, int32_t b, uint32_t phase) const;
    uint16_t idle_level(int index) const;
    int gate(int index) const;
    int partner_of(int index) const;
    BusResult write_pairs(uint64_t data);
    void log_level();
    template <typename Log> static void prune(std::vector<Log> &log, uint64_t now);
    BusResult channel_register(Channel &channel, bool write, uint32_t offset, uint64_t data);
    BusResult global_register(bool write, uint32_t offset, uint64_t data);
    BusResult descriptor_access(Channel &channel, bool write, uint32_t field, uint64_t data);
    BusResult wave_access(Channel &channel, bool write, uint32_t field, uint64_t data);

    std::array<Channel, channel_count> channels_;
    bool hold_ = false;
    unsigned enable_ = 0xF;
    unsigned pairs_ = 0;
    unsigned trace_ = 0;
    bool tracing_ = false;
    uint64_t flip_data_ = 0;
    uint8_t flip_check_ = 0;
    uint32_t tick_misses_ = 0;
    uint16_t strobes_ = 0;
    uint16_t overruns_ = 0;
    uint8_t previous_trigger_ = 0;
    bool timed_ = false;
    uint16_t last_time_ = 0;
    uint64_t cycle_ = 0;
    uint64_t clock_ = 0;
    std::vector<Pending> pending_;
    std::vector<FetchErrors> fetch_errors_;

    // Idle levels of every channel after each write of pairs or offset
    struct Level {
        uint64_t cycle;
        uint16_t codes[channel_count];
    };
    std::vector<Level> levels_;

    // Trace channel after each write of trace
    struct TraceChannel {
        uint64_t cycle;
        uint8_t channel;
    };
    std::vector<TraceChannel> trace_channels_;
    std::array<std::array<StatusView, channel_count>, lag_status> status_views_{};
    unsigned hold_rising_ = 0;
    unsigned hold_rearm_ = 0;
    unsigned hold_fetch_ = 0;
    NcoProbe nco_probe_;
};

} // namespace awg
