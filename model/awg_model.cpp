// Reference model of the segment waveform engine
#include "awg_model.h"

#include "nco_table.h"

#include <algorithm>

namespace awg {

namespace {

// Code positions 3, 5, 6, 7, 9, ... 71 of the data bits and the masks of
// data bits behind each check bit
struct SecdedTables {
    uint64_t masks[7] = {};
    int data_bit[128];

    SecdedTables()
    {
        for (int &bit : data_bit)
            bit = -1;
        int position = 3;
        for (int d = 0; d < 64; ++d, ++position) {
            while ((position & (position - 1)) == 0)
                ++position;
            data_bit[position] = d;
            for (int k = 0; k < 7; ++k)
                if (position >> k & 1)
                    masks[k] |= 1ull << d;
        }
    }
};

const SecdedTables secded;

unsigned parity(uint64_t value)
{
    return unsigned(__builtin_parityll(value));
}

uint8_t low_check(uint64_t data)
{
    uint8_t check = 0;
    for (int k = 0; k < 7; ++k)
        check |= uint8_t(parity(data & secded.masks[k]) << k);
    return check;
}

// g++ shifts signed values arithmetically, which is the floor division we need
int64_t floor_shift(int64_t value, int bits)
{
    return value >> bits;
}

uint16_t lane(uint64_t word, unsigned index)
{
    return uint16_t(word >> (16 * index));
}

int16_t saturate(int64_t value)
{
    return int16_t(std::min<int64_t>(std::max<int64_t>(value, -32768), 32767));
}

} // namespace

uint8_t secded_check(uint64_t data)
{
    uint8_t check = low_check(data);
    uint8_t overall = uint8_t(parity(data) ^ parity(check));
    return uint8_t(check | overall << 7);
}

Decoded secded_decode(uint64_t data, uint8_t check)
{
    unsigned syndrome = (check ^ low_check(data)) & 0x7F;
    unsigned overall = parity(data) ^ parity(check);
    if (syndrome == 0 && overall == 0)
        return {data, ecc_clean};
    if (overall == 0 || syndrome > 71)
        return {data, ecc_uncorrectable};
    int bit = secded.data_bit[syndrome];
    if (bit >= 0)
        data ^= 1ull << bit;
    return {data, ecc_corrected};
}

int16_t nco_cosine(unsigned index)
{
    unsigned k = index & 2047;
    switch ((index >> 11) & 3) {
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

uint32_t nco_folded_word(unsigned m)
{
    m &= 1023;
    return uint32_t(uint16_t(nco_quarter_sine[2047 - m])) << 16 | uint16_t(nco_quarter_sine[m]);
}

// A lane reads word min(k, 2047 - k) and swaps the halves above k = 1023,
// which gives Q[k] and Q[2047 - k]. The cosine is C one quadrant on.
SineCosine nco_lookup(uint32_t phase)
{
    unsigned index = nco_sine_index(phase);
    unsigned k = index & 2047;
    uint32_t word = nco_folded_word(k < 1024 ? k : 2047 - k);
    int16_t low = int16_t(uint16_t(word)), high = int16_t(uint16_t(word >> 16));
    int16_t direct = k < 1024 ? low : high;
    int16_t mirrored = k < 1024 ? high : low;
    switch (index >> 11) {
    case 0:
        return {direct, mirrored};
    case 1:
        return {mirrored, int16_t(-direct)};
    case 2:
        return {int16_t(-direct), int16_t(-mirrored)};
    default:
        return {int16_t(-mirrored), direct};
    }
}

int16_t nco_mix(int32_t a, int32_t b, uint32_t phase)
{
    SineCosine value = nco_lookup(phase);
    return saturate(floor_shift(int64_t(a) * value.cosine - int64_t(b) * value.sine + 16384, 15));
}

uint64_t DescriptorFields::low() const
{
    return uint64_t(control & 0xFF) | uint64_t(source & 0xFF) << 8 | uint64_t(repeat & 0xFFFF) << 16
        | uint64_t(length & 0xFFFF) << 32 | uint64_t(start & 0xFFFF) << 48;
}

uint64_t DescriptorFields::high() const
{
    return uint64_t(jump & 0xFFFF) | uint64_t(loop & 0xFFFF) << 16 | uint64_t(frequency) << 32;
}

DescriptorFields DescriptorFields::unpack(uint64_t low, uint64_t high)
{
    DescriptorFields fields;
    fields.control = unsigned(low & 0xFF);
    fields.source = unsigned(low >> 8 & 0xFF);
    fields.repeat = unsigned(low >> 16 & 0xFFFF);
    fields.length = unsigned(low >> 32 & 0xFFFF);
    fields.start = unsigned(low >> 48 & 0xFFFF);
    fields.jump = unsigned(high & 0xFFFF);
    fields.loop = unsigned(high >> 16 & 0xFFFF);
    fields.frequency = uint32_t(high >> 32);
    return fields;
}

bool DescriptorFields::valid() const
{
    return length >= 1 && length <= unsigned(wave_words) && start < unsigned(wave_words)
        && start + length <= unsigned(wave_words) && jump < unsigned(descriptor_count)
        && loop < unsigned(descriptor_count) && (source & source_reserved) == 0
        && !((source & source_branch) && (jump & 3));
}

// A branch replaces the two low bits of the jump by the state, whatever they
// decode to, so no adder enters the boundary.
unsigned DescriptorFields::target(unsigned state) const
{
    if (source & source_branch)
        return (jump & 0x1FC) | (state & 3);
    return jump;
}

StoredDescriptor StoredDescriptor::from_fields(const DescriptorFields &fields)
{
    StoredDescriptor stored;
    stored.control = fields.control & 0xFF;
    stored.source = fields.source & 0xF;
    stored.repeat_above_one = fields.repeat > 1;
    stored.one_word = fields.length == 1;
    stored.start = fields.start & 0x1FFF;
    stored.last = (fields.start + fields.length - 1) & 0x1FFF;
    stored.jump = fields.jump & 0x1FF;
    stored.loop = fields.loop & 0x1FF;
    stored.written = true;
    stored.repeat = fields.repeat & 0xFFFF;
    stored.frequency = fields.frequency;
    return stored;
}

// Decision record bits 63:59 and full record bits 15:0 are stored as zero and
// ignored on a read.
StoredDescriptor StoredDescriptor::unpack(uint64_t decision, uint64_t full)
{
    StoredDescriptor stored;
    stored.control = unsigned(decision & 0xFF);
    stored.source = unsigned(decision >> 8 & 1) | unsigned(decision >> 56 & 7) << 1;
    stored.repeat_above_one = decision >> 9 & 1;
    stored.one_word = decision >> 10 & 1;
    stored.start = unsigned(decision >> 11 & 0x1FFF);
    stored.last = unsigned(decision >> 24 & 0x1FFF);
    stored.jump = unsigned(decision >> 37 & 0x1FF);
    stored.loop = unsigned(decision >> 46 & 0x1FF);
    stored.written = decision >> 55 & 1;
    stored.repeat = unsigned(full >> 16 & 0xFFFF);
    stored.frequency = uint32_t(full >> 32);
    return stored;
}

uint64_t StoredDescriptor::decision() const
{
    return uint64_t(control & 0xFF) | uint64_t(source & 1) << 8 | uint64_t(repeat_above_one) << 9
        | uint64_t(one_word) << 10 | uint64_t(start & 0x1FFF) << 11 | uint64_t(last & 0x1FFF) << 24
        | uint64_t(jump & 0x1FF) << 37 | uint64_t(loop & 0x1FF) << 46 | uint64_t(written) << 55
        | uint64_t(source >> 1 & 7) << 56;
}

uint64_t StoredDescriptor::full() const
{
    return uint64_t(repeat & 0xFFFF) << 16 | uint64_t(frequency) << 32;
}

// What a written record must satisfy to be used. Only errors of three or
// more bits can break it, since a host write is checked.
bool StoredDescriptor::consistent() const
{
    return start <= last && last < unsigned(wave_words) && one_word == (start == last);
}

DescriptorFields StoredDescriptor::fields() const
{
    DescriptorFields fields;
    fields.control = control;
    fields.source = source;
    fields.repeat = repeat;
    fields.length = (last - start + 1) & 0xFFFF;
    fields.start = start;
    fields.jump = jump;
    fields.loop = loop;
    fields.frequency = frequency;
    return fields;
}

Engine::Engine()
{
    for (Channel &channel : channels_)
        channel.wave.assign(wave_words, WaveWord{});
    reset();
}

void Engine::reset()
{
    // Reset clears the descriptor memories to unwritten zero records and keeps
    // the waveform memory
    for (Channel &channel : channels_) {
        std::vector<WaveWord> wave = std::move(channel.wave);
        channel = Channel{};
        channel.wave = std::move(wave);
        channel.records.assign(descriptor_count, Record{});
    }
    enable_ = 0xF;
    pairs_ = 0;
    trace_ = 0;
    tracing_ = false;
    flip_data_ = 0;
    flip_check_ = 0;
    tick_misses_ = 0;
    strobes_ = 0;
    overruns_ = 0;
    previous_trigger_ = 0;
    timed_ = false;
    last_time_ = 0;
    cycle_ = 0;
    clock_ = 0;
    pending_.clear();
    fetch_errors_.clear();
    status_views_ = {};
    hold_rising_ = 0;
    hold_rearm_ = 0;
    hold_fetch_ = 0;
    levels_.clear();
    trace_channels_.clear();
}

void Engine::set_hold(bool hold)
{
    // The hold re-arms the channels at the end of the cycle it rises in, so a
    // stop accepted in that cycle wins and the status of that cycle still
    // shows the state from before it
    if (hold) {
        for (int index = 0; index < channel_count; ++index) {
            Channel &channel = channels_[index];
            if (channel.state != state_idle)
                hold_rising_ |= 1u << index;
            channel.previous_valid = false;
            channel.stream_seen = false;
        }
        previous_trigger_ = 0;
        timed_ = false;
    } else {
        hold_rearm_ |= hold_rising_;
        hold_rising_ = 0;
        rearm_held();
    }
    hold_ = hold;
}

void Engine::rearm_held()
{
    for (int index = 0; index < channel_count; ++index) {
        Channel &channel = channels_[index];
        if (!(hold_rearm_ >> index & 1) || channel.state == state_idle)
            continue;
        uint64_t words = channel.words;
        rearm(channel);
        channel.words = words;
        hold_fetch_ |= 1u << index;
    }
    hold_rearm_ = 0;
}

// The start fetch of a re-arming hold comes a cycle after the re-arm, and the
// RTL clears the words count in the same cycle. A read accepted in the cycle
// of the re-arm still sees the old count, and no word of the old run is
// counted after the clear. A write of start or frequency accepted in the
// cycle of the re-arm is executed, because the status still shows the channel
// as it was, and the fetch takes it.
void Engine::fetch_held()
{
    for (int index = 0; index < channel_count; ++index) {
        Channel &channel = channels_[index];
        if (!(hold_fetch_ >> index & 1))
            continue;
        channel.words = 0;
        drop_words(index);
        if (channel.state != state_waiting || !channel.armed_entry)
            continue;
        channel.current = channel.start;
        channel.nco_step = channel.frequency;
    }
    hold_fetch_ = 0;
}

void Engine::drop_words(int channel)
{
    for (Pending &pending : pending_)
        if (pending.channel == channel)
            pending.words = 0;
}

void Engine::rearm(Channel &channel)
{
    channel.state = state_waiting;
    channel.cause = 0;
    channel.done = false;
    channel.words = 0;
    channel.stream_seen = false;
    channel.armed_by_command = false;
    channel.armed_entry = true;
    channel.current = channel.start;
    channel.accept_from = 0;
    channel.pending_tag = 0;
    channel.jump_latch = false;
    channel.depth = 0;
    channel.readout = 0;
    channel.pending_valid = false;
    channel.strobe_taken = 0;
    channel.delayed_now = 0;
    channel.delayed_before = 0;
    channel.fade_words = 0;
    channel.nco_running = false;
    channel.nco_step = channel.frequency;
}

void Engine::fault(Channel &channel, int cause)
{
    channel.state = state_faulted;
    channel.cause = cause;
    channel.ended_cycle = clock_;
}

void Engine::schedule(int channel, int lag, uint32_t corrected, uint32_t uncorrected, uint64_t words)
{
    if (corrected || uncorrected || words)
        pending_.push_back({clock_ + uint64_t(lag), channel, corrected, uncorrected, words, 0});
}

void Engine::count_error(int channel, int outcome, int lag)
{
    schedule(channel, lag, outcome == ecc_corrected, outcome == ecc_uncorrectable, 0);
}

static uint32_t saturating_add(uint32_t count, uint32_t events)
{
    return events > UINT32_MAX - count ? UINT32_MAX : count + events;
}

// One engine cycle of the count pipelines. The waveform errors of the primary
// and the continuation word meet in one pulse a cycle, and a pair in one
// cycle leaves one pulse owed for the next cycle without an error.
void Engine::advance()
{
    ++clock_;

    fetch_held();
    rearm_held();
    hold_rearm_ = hold_rising_;
    hold_rising_ = 0;

    // Status as the cycle before ended
    for (int k = lag_status - 1; k > 0; --k)
        status_views_[size_t(k)] = status_views_[size_t(k - 1)];
    for (int index = 0; index < channel_count; ++index)
        status_views_[0][size_t(index)] = view(index);

    // Counts due in this cycle
    size_t kept = 0;
    for (const Pending &pending : pending_) {
        if (pending.cycle > clock_) {
            pending_[kept++] = pending;
            continue;
        }
        if (pending.channel < 0) {
            tick_misses_ = saturating_add(tick_misses_, pending.misses);
            strobes_ = uint16_t(strobes_ + pending.strobes);
            overruns_ = uint16_t(std::min<uint32_t>(overruns_ + pending.overruns, UINT16_MAX));
            continue;
        }
        Channel &channel = channels_[pending.channel];
        channel.corrected = saturating_add(channel.corrected, pending.corrected);
        channel.uncorrected = saturating_add(channel.uncorrected, pending.uncorrected);
        channel.words = std::min<uint64_t>(channel.words + pending.words, (1ull << 48) - 1);
    }
    pending_.resize(kept);

    // Waveform error pulses
    bool first[channel_count][2] = {}, second[channel_count][2] = {};
    kept = 0;
    for (const FetchErrors &errors : fetch_errors_) {
        if (errors.cycle > clock_) {
            fetch_errors_[kept++] = errors;
            continue;
        }
        first[errors.channel][0] |= errors.corrected[0];
        second[errors.channel][0] |= errors.corrected[1];
        first[errors.channel][1] |= errors.uncorrectable[0];
        second[errors.channel][1] |= errors.uncorrectable[1];
    }
    fetch_errors_.resize(kept);
    for (int index = 0; index < channel_count; ++index) {
        Channel &channel = channels_[index];
        uint32_t *backlog[2] = {&channel.corrected_backlog, &channel.uncorrected_backlog};
        for (int kind = 0; kind < 2; ++kind) {
            bool a = first[index][kind], b = second[index][kind];
            if (a || b || *backlog[kind])
                schedule(index, lag_pulse, kind == 0, kind == 1, 0);
            if (a && b && *backlog[kind] != 0xFFFF)
                ++*backlog[kind];
            else if (!a && !b && *backlog[kind])
                --*backlog[kind];
        }
    }
}

// Cycles in which nothing but the counts and the status move, as between
// set-up requests
void Engine::idle(int cycles)
{
    for (int k = 0; k < cycles; ++k)
        advance();
}

// Cycles without entries until every count and the status have landed
void Engine::settle()
{
    idle(lag_status);
    auto busy = [this] {
        for (const Channel &channel : channels_)
            if (channel.corrected_backlog || channel.uncorrected_backlog)
                return true;
        return !pending_.empty() || !fetch_errors_.empty();
    };
    while (busy())
        advance();
}

// A descriptor record is used when the sequencer selects its descriptor:
// the start descriptor at the first entry after an arm or hold, any other one
// at the decision that makes it current, whether or not it then waits. Both of
// its words are counted at every use. The RTL keeps three copies of the
// decision record, which hold the same word and are not seen separately.
bool Engine::use_record(Channel &channel, unsigned index, bool start)
{
    const Record &record = channel.records[index];
    int number = int(&channel - channels_.data());

    // A start record read ahead of its first entry counts both words at once
    bool prompt = !start || (channel.armed_by_command && clock_ == channel.armed_cycle + 1);
    count_error(number, record.outcome[0], prompt ? lag_decision : lag_start);
    count_error(number, record.outcome[1], prompt ? lag_full : lag_start);
    if (!record.usable) {
        fault(channel, fault_descriptor);

        // The RTL finds a bad full record or a failed record check a cycle
        // after the decision, too late for the bus decode of that cycle, so
        // the channel still counts as waiting or running for a request
        // accepted two cycles after the decision
        if (prompt && record.outcome[0] != ecc_uncorrectable && record.written)
            channel.late_busy_cycle = clock_ + 2;
        return false;
    }
    channel.current = index;
    channel.descriptor = record.fields;
    channel.repeat_above_one = record.repeat_above_one;
    return true;
}

Row Engine::step(const Entry *entry)
{
    Row row;
    advance();
    if (hold_)
        return row;

    // Missing entry
    if (!entry) {
        unsigned active = 0;
        for (int index = 0; index < channel_count; ++index) {
            Channel &channel = channels_[index];
            if (!(enable_ >> index & 1))
                continue;
            // The stream restarts with a gap after a hold, so a waiting
            // channel counts a miss only once it has taken an entry since
            if (channel.state == state_running || (channel.state == state_waiting && channel.stream_seen)) {
                fault(channel, fault_empty);
                active |= 1u << index;
            }
        }
        if (active)
            pending_.push_back({clock_ + lag_misses, -1, 0, 0, 0, 1, active});
        previous_trigger_ = 0;
        for (Channel &channel : channels_) {
            channel.strobe_taken = 0;
            channel.delayed_now = 0;
        }
        return row;
    }

    // Unwrapped port time
    if (timed_)
        cycle_ += uint16_t(entry->time - last_time_);
    else
        cycle_ = entry->time;
    timed_ = true;
    last_time_ = entry->time;

    uint8_t trigger = entry->trigger & 0xF;
    uint8_t strobe = entry->strobe & 0xF;
    if (strobe || entry->overrun)
        pending_.push_back({clock_ + lag_readout, -1, 0, 0, 0, 0, 0,
                            uint32_t(__builtin_popcount(strobe)), entry->overrun ? 1u : 0u});
    row.valid = true;
    row.cycle = clock_;
    row.time = uint16_t(entry->time + latency);
    row.epoch = entry->epoch;

    uint8_t tags[channel_count] = {};
    for (int index = 0; index < channel_count; ++index) {
        Channel &channel = channels_[index];

        // A strobe acts one entry after the channel took it
        bool enabled = enable_ >> gate(index) & 1;
        bool taking = enabled && (channel.state == state_waiting || channel.state == state_running);
        channel.delayed_before = channel.delayed_now;
        channel.delayed_now = channel.strobe_taken;
        channel.strobe_taken = taking ? strobe : 0;
        // A gated channel still lets its entries through the sample path. The
        // realign stage takes each one as an entry without a word, so the
        // lanes held back from the last word leave zero in the first gated row
        // and are gone when the channel is enabled again. The NCO keeps
        // advancing on every entry as well.
        if (!enabled) {
            drain(channel, false);
            channel.previous_valid = false;
            if (gate(index) == index && channel.nco_running)
                channel.nco_phase += 4 * channel.nco_step;
            continue;
        }

        channel.stream_seen = true;
        if (gate(index) == index) {
            int state_before = channel.state;
            run_channel(index, trigger);
            if (taking)
                take_readout(channel, state_before, strobe, entry->state & 3u);
        }
        drain(channel, channel.issued);

        // Lanes from this word and the one before
        uint64_t samples = 0;
        for (unsigned l = 0; l < 4; ++l) {
            uint16_t code = idle_level(index);
            if (channel.issued && l >= channel.phase)
                code = channel.codes[l - channel.phase];
            else if (channel.previous_valid && l < channel.previous_phase)
                code = channel.previous_codes[l - channel.previous_phase + 4];
            else
                row.uncovered[index] |= uint8_t(1u << l);
            samples |= uint64_t(code) << (16 * l);
        }
        row.samples[index] = samples;
        tags[index] = uint8_t(channel.issued ? channel.tag : 0);

        channel.previous_valid = channel.issued;
        if (channel.issued) {
            channel.previous_phase = channel.phase;
            for (int l = 0; l < 4; ++l)
                channel.previous_codes[l] = channel.codes[l];
        }
    }
    previous_trigger_ = trigger;

    // Trace
    unsigned traced = trace_ & 3;
    std::copy(tags, tags + channel_count, row.tags);
    row.trace_channel = uint8_t(traced);
    row.trace_codes = row.samples[traced];
    row.trace_tag = tags[traced];
    if ((trace_ >> 8 & 1) && !tracing_ && (tags[traced] & tag_run))
        tracing_ = true;
    row.trace_valid = tracing_;
    return row;
}

// S and the pending state after the decision of an entry the channel takes.
// A strobe above the anchor phase in force waits one entry, so that a decision
// sees only strobes up to the end of its window less the strobe delay. A
// channel that ends or faults here keeps the phase it decided with.
void Engine::take_readout(Channel &channel, int state_before, uint8_t strobe, unsigned state)
{
    bool phased = channel.state == state_running
        || (channel.state != state_waiting && state_before == state_running);
    unsigned p = phased ? channel.phase : 3;
    if (strobe && unsigned(31 - __builtin_clz(strobe)) <= p) {
        channel.readout = state;
        channel.pending_valid = false;
        return;
    }
    if (channel.pending_valid)
        channel.readout = channel.pending;
    channel.pending_valid = strobe != 0;
    channel.pending = state;
}

void Engine::run_channel(int index, uint8_t trigger)
{
    Channel &channel = channels_[index];
    channel.issued = false;
    if (partner_of(index) >= 0)
        channels_[partner_of(index)].issued = false;
    uint32_t step_before = channel.nco_step;

    if (channel.state == state_waiting && channel.armed_entry) {
        channel.armed_entry = false;
        if (!use_record(channel, channel.current, true))
            return;
    }
    if (channel.state == state_running)
        decide(channel, trigger);
    if (channel.state == state_waiting)
        try_start(channel, trigger);

    if (channel.issued)
        issue(index, channel, channel.word == 0);

    // NCO to the next entry, with a hop taking effect at the word's first sample
    if (channel.nco_running) {
        if (channel.nco_step != step_before && channel.issued)
            channel.nco_phase += channel.phase * step_before + (4 - channel.phase) * channel.nco_step;
        else
            channel.nco_phase += 4 * channel.nco_step;
    }
}

// Triggers of the current descriptor among the trigger input bits and the
// channel's delayed strobes
uint8_t Engine::selected(const Channel &channel, uint8_t trigger, uint8_t strobe) const
{
    unsigned source = channel.descriptor.source;
    return uint8_t(((source & source_trigger) ? trigger : 0) | ((source & source_strobe) ? strobe : 0));
}

void Engine::decide(Channel &channel, uint8_t trigger)
{
    const DescriptorFields &d = channel.descriptor;
    unsigned p = channel.phase;
    uint8_t selected_now = selected(channel, trigger, channel.delayed_now);
    uint8_t selected_before = selected(channel, previous_trigger_, channel.delayed_before);
    bool window = ((selected_before >> (p + 1)) | (selected_now & ((2u << p) - 1))) != 0;
    bool last = channel.word + 1 == d.length;
    unsigned target = d.target(channel.readout);

    // Rules 1 to 3
    if ((d.control & flag_jump_trigger) && window) {
        select(channel, target, tag_jump, true);
        return;
    }
    if (last && (d.control & flag_jump_end) && (channel.jump_latch || window)) {
        select(channel, target, tag_jump, true);
        return;
    }
    if (last && (d.source & source_jump_always)) {
        select(channel, target, tag_jump, true);
        return;
    }

    // Rule 7
    if (!last) {
        channel.jump_latch = channel.jump_latch || window;
        ++channel.word;
        channel.tag = 0;
        channel.issued = true;
        return;
    }

    // Rule 4
    if (d.control & flag_loop_end) {
        unsigned end = channel.current;
        if (channel.depth > 0 && channel.stack[channel.depth - 1].end == end) {
            LoopEntry &top = channel.stack[channel.depth - 1];
            if (top.count > 0) {
                --top.count;
                select(channel, top.target, tag_loop, false);
                return;
            }
            --channel.depth;
        } else if (channel.repeat_above_one) {
            if (channel.depth == stack_depth) {
                fault(channel, fault_overflow);
                return;
            }
            // The count comes from the full record and the decision from the
            // decision record, so a record broken by three or more bit errors
            // can push a count that wraps.
            channel.stack[channel.depth++] = LoopEntry{end, d.loop, (d.repeat - 2) & 0xFFFF};
            select(channel, d.loop, tag_loop, false);
            return;
        }
    }

    // Rules 5 and 6
    if (d.control & flag_last) {
        channel.state = state_idle;
        channel.done = true;
        channel.ended_cycle = clock_;
        return;
    }
    select(channel, (channel.current + 1) % descriptor_count, 0, false);
}

void Engine::select(Channel &channel, unsigned next, unsigned reason, bool jump)
{
    // Jumps forget the loops they leave
    if (jump) {
        while (channel.depth > 0) {
            const LoopEntry &top = channel.stack[channel.depth - 1];
            if (next >= top.target && next <= top.end)
                break;
            --channel.depth;
        }
    }

    unsigned previous_start = channel.descriptor.start;
    unsigned previous_length = channel.descriptor.length;
    unsigned previous_word = channel.word;
    if (!use_record(channel, next, false))
        return;
    channel.word = 0;
    channel.jump_latch = false;

    if (channel.descriptor.control & flag_wait) {
        channel.state = state_waiting;
        channel.accept_from = channel.phase + 1;
        channel.pending_tag = reason;
        channel.fade_words = 0;
        return;
    }

    // Crossfade against the continuation of the segment we leave
    unsigned window = channel.descriptor.control >> 6 & 3;
    channel.fade_words = window ? 1u << (window - 1) : 0;
    channel.fade_index = 0;
    channel.continuation_start = previous_start;
    channel.continuation_length = previous_length;
    channel.continuation_word = (previous_word + 1) % previous_length;

    channel.tag = tag_segment | reason;
    channel.issued = true;
}

void Engine::try_start(Channel &channel, uint8_t trigger)
{
    uint8_t accepted = selected(channel, trigger, channel.delayed_now);
    accepted &= uint8_t(0xF << channel.accept_from) & 0xF;
    channel.accept_from = 0;
    if (!accepted)
        return;

    unsigned q = unsigned(__builtin_ctz(accepted));
    channel.state = state_running;
    channel.phase = q;
    channel.word = 0;
    channel.jump_latch = false;
    channel.fade_words = 0;
    channel.tag = tag_segment | tag_run | channel.pending_tag;
    channel.pending_tag = 0;
    channel.issued = true;

    // NCO phase is zero at the first anchor after an arm
    if (!channel.nco_running) {
        channel.nco_running = true;
        channel.nco_phase = 0u - q * channel.nco_step;
    }
}

// Fetch and crossfade of one channel's memory at the words that the issuing
// channel addresses, which for a paired partner are its lead's
void Engine::fetch(int memory, const Channel &issuer, int32_t samples[4])
{
    const std::vector<WaveWord> &wave = channels_[memory].wave;
    const WaveWord &word = wave[issuer.descriptor.start + issuer.word];
    FetchErrors errors{clock_ + lag_fetch, memory, {word.outcome == ecc_corrected, false},
                       {word.outcome == ecc_uncorrectable, false}};
    uint64_t fetched = word.outcome == ecc_uncorrectable ? word.stored : word.data;
    for (unsigned l = 0; l < 4; ++l)
        samples[l] = int16_t(lane(fetched, l));

    if (issuer.fade_index < issuer.fade_words) {
        const WaveWord &old_word = wave[issuer.continuation_start + issuer.continuation_word];
        errors.corrected[1] = old_word.outcome == ecc_corrected;
        errors.uncorrectable[1] = old_word.outcome == ecc_uncorrectable;
        uint64_t old_data = old_word.outcome == ecc_uncorrectable ? old_word.stored : old_word.data;
        for (unsigned l = 0; l < 4; ++l) {
            int32_t old_sample = int16_t(lane(old_data, l));
            int64_t s = 4 * issuer.fade_index + l;
            int64_t weight = (2 * s + 1) * 4096 / issuer.fade_words;
            samples[l] = int32_t(old_sample
                + floor_shift((int64_t(samples[l]) - old_sample) * weight + 16384, 15));
        }
    }
    if (errors.corrected[0] || errors.corrected[1] || errors.uncorrectable[0] || errors.uncorrectable[1])
        fetch_errors_.push_back(errors);
}

// Mixer, gain, offset and saturation of one output. With the mixer off the
// channel passes its own sample.
uint16_t Engine::output(const Channel &channel, int32_t own, int32_t a, int32_t b, uint32_t phase) const
{
    int64_t mixed = channel.mix ? nco_mix(a, b, phase) : own;
    int64_t scaled = floor_shift(mixed * channel.gain + 8192, 14) + channel.offset;
    return uint16_t(saturate(scaled));
}

void Engine::issue(int index, Channel &channel, bool first)
{
    const DescriptorFields &d = channel.descriptor;
    schedule(index, lag_words, 0, 0, 1);

    // Both memories of a pair at the lead's words
    int partner = partner_of(index);
    int32_t a[4], b[4] = {};
    fetch(index, channel, a);
    if (partner >= 0)
        fetch(partner, channel, b);
    if (channel.fade_index < channel.fade_words) {
        ++channel.fade_index;
        channel.continuation_word = (channel.continuation_word + 1) % channel.continuation_length;
    }

    // NCO, shared by a pair
    uint32_t phase = channel.nco_phase + channel.phase * channel.nco_step;
    if (first && (d.control & flag_hop))
        channel.nco_step = d.frequency;
    Channel *mate = partner >= 0 ? &channels_[partner] : nullptr;
    for (unsigned l = 0; l < 4; ++l) {
        uint32_t sample_phase = phase + l * channel.nco_step;
        uint32_t own_phase = sample_phase + (uint32_t(channel.phase_offset) << 16);
        if (nco_probe_)
            nco_probe_(index, cycle_ + channel.phase + l, nco_index(own_phase));
        channel.codes[l] = output(channel, a[l], a[l], b[l], own_phase);
        if (!mate)
            continue;
        uint32_t mate_phase = sample_phase + (uint32_t(mate->phase_offset) << 16);
        if (nco_probe_)
            nco_probe_(partner, cycle_ + channel.phase + l, nco_index(mate_phase));
        mate->codes[l] = output(*mate, b[l], a[l], b[l], mate_phase);
    }

    if (mate) {
        mate->issued = true;
        mate->phase = channel.phase;
        mate->tag = channel.tag;
    }
}

// The state that a status read accepted in this cycle shows. Busy refusals go
// by it too, because the RTL decodes a request in the cycle before it is
// accepted.
const Engine::StatusView &Engine::shown(const Channel &channel) const
{
    return status_views_[lag_status - 1][size_t(&channel - channels_.data())];
}

bool Engine::active(const Channel &channel) const
{
    int state = shown(channel).state;
    return state == state_waiting || state == state_running || clock_ == channel.late_busy_cycle;
}

// Until the last word it issued has left the gain stage, a channel refuses
// memory requests and writes of gain, offset and mix, so none of them can
// meet that word in the sample path
bool Engine::busy(const Channel &channel) const
{
    return active(channel) || channel.spill || clock_ < channel.drained_cycle;
}

// The row of an entry holds lanes of the channel's words when it issued one
// for that entry, or when the word before starts above lane 0 and leaves its
// last lanes here. This follows the RTL's realign, which passes those lanes on
// at the next entry whether the channel is enabled or not, and a hold does not
// end the wait for that entry.
void Engine::drain(Channel &channel, bool issued)
{
    if (issued || channel.spill)
        channel.drained_cycle = clock_ + lag_drain;
    channel.spill = issued && channel.phase != 0;
}

BusResult Engine::bus(bool write, uint32_t address, uint64_t data)
{
    if (address >> 20)
        return {status_bad_address, 0};
    Channel &channel = channels_[address >> 18 & 3];
    uint32_t field = address & 0xFFFF;
    switch (address >> 16 & 3) {
    case region_registers:
        return channel_register(channel, write, field, data);
    case region_descriptors:
        return descriptor_access(channel, write, field, data);
    case region_wave:
        return wave_access(channel, write, field, data);
    default:
        return global_register(write, field, data);
    }
}

BusResult Engine::channel_register(Channel &channel, bool write, uint32_t offset, uint64_t data)
{
    int number = int(&channel - channels_.data());
    switch (offset) {
    // An arm goes by the status that a read in the same cycle would show, so
    // one accepted in the two cycles after a run ends is ignored
    case reg_command:
        if (write && gate(number) != number)
            return {status_busy, 0};
        if (write) {
            if (data & 2) {
                channel.state = state_idle;
                channel.readout = 0;
                channel.pending_valid = false;

                // A stop accepted in the cycle of an entry wins over that
                // entry's end, fault or missing entry, so none is recorded
                if (channel.ended_cycle == clock_) {
                    channel.done = false;
                    channel.cause = 0;
                    unsigned bit = 1u << (&channel - channels_.data());
                    for (Pending &pending : pending_)
                        if (pending.channel < 0 && pending.cycle == clock_ + lag_misses
                            && (pending.missed_by & bit)) {
                            pending.missed_by &= ~bit;
                            pending.misses = pending.missed_by ? pending.misses : 0;
                        }
                }
            } else if ((data & 1) && shown(channel).state == state_idle && channel.state == state_idle) {
                rearm(channel);
                channel.armed_by_command = true;
                channel.armed_cycle = clock_;

                drop_words(int(&channel - channels_.data()));
            }
        }
        return {status_ok, 0};
    case reg_status:
        if (write)
            return {status_bad_address, 0};
    {
        const StatusView &view = shown(channel);
        return {status_ok, uint64_t(view.state) | uint64_t(view.cause) << 4 | uint64_t(view.done) << 8
                           | uint64_t(view.paired) << 9 | uint64_t(view.readout) << 12};
    }
    case reg_start:
    case reg_frequency:
    case reg_gain:
    case reg_offset:
    case reg_mix:
    case reg_phase_offset:
        break;
    case reg_corrected:
        return write ? BusResult{status_bad_address, 0} : BusResult{status_ok, channel.corrected};
    case reg_uncorrected:
        return write ? BusResult{status_bad_address, 0} : BusResult{status_ok, channel.uncorrected};
    case reg_words:
        return write ? BusResult{status_bad_address, 0} : BusResult{status_ok, channel.words};
    default:
        return {status_bad_address, 0};
    }

    // Set-up registers. Start and frequency are taken only at an arm or hold,
    // but a paired partner refuses every write while its lead is busy.
    bool taken_at_arm = (offset == reg_start || offset == reg_frequency) && gate(number) == number;
    bool refused = taken_at_arm ? active(channel) : busy(channel);
    if (write && refused)
        return {status_busy, 0};
    switch (offset) {
    case reg_start:
        if (write)
            channel.start = unsigned(data & 0x1FF);
        return {status_ok, write ? 0 : uint64_t(channel.start)};
    case reg_frequency:
        if (write)
            channel.frequency = uint32_t(data);
        return {status_ok, write ? 0 : uint64_t(channel.frequency)};
    case reg_gain:
        if (write)
            channel.gain = int16_t(uint16_t(data));
        return {status_ok, write ? 0 : uint64_t(uint16_t(channel.gain))};
    case reg_offset:
        if (write) {
            channel.offset = int16_t(uint16_t(data));
            log_level();
        }
        return {status_ok, write ? 0 : uint64_t(uint16_t(channel.offset))};
    case reg_phase_offset:
        if (write)
            channel.phase_offset = uint16_t(data);
        return {status_ok, write ? 0 : uint64_t(channel.phase_offset)};
    default:
        if (write)
            channel.mix = data & 1;
        return {status_ok, write ? 0 : uint64_t(channel.mix)};
    }
}

BusResult Engine::global_register(bool write, uint32_t offset, uint64_t data)
{
    switch (offset) {
    case global_identity:
        return write ? BusResult{status_bad_address, 0} : BusResult{status_ok, identity_value};
    case global_enable:
        if (write)
            enable_ = unsigned(data & 0xF);
        return {status_ok, write ? 0 : uint64_t(enable_)};
    case global_trace:
        if (write) {
            unsigned value = unsigned(data & 0x103);
            if (!(value & 0x100) || !(trace_ & 0x100))
                tracing_ = false;
            trace_ = value;
            trace_channels_.push_back({clock_, uint8_t(value & 3)});
            prune(trace_channels_, clock_);
        }
        return {status_ok, write ? 0 : uint64_t(trace_)};
    case global_ecc_flip_data:
        if (write)
            flip_data_ = data;
        return {status_ok, write ? 0 : flip_data_};
    case global_ecc_flip_check:
        if (write)
            flip_check_ = uint8_t(data);
        return {status_ok, write ? 0 : uint64_t(flip_check_)};
    case global_tick_misses:
        return write ? BusResult{status_bad_address, 0} : BusResult{status_ok, tick_misses_};
    case global_readout:
        return write ? BusResult{status_bad_address, 0}
                     : BusResult{status_ok, uint64_t(strobes_) | uint64_t(overruns_) << 16};
    case global_pairs:
        return write ? write_pairs(data) : BusResult{status_ok, pairs_};
    default:
        return {status_bad_address, 0};
    }
}

BusResult Engine::descriptor_access(Channel &channel, bool write, uint32_t field, uint64_t data)
{
    if (field >> 10)
        return {status_bad_address, 0};
    if (busy(channel))
        return {status_busy, 0};
    unsigned index = field >> 1;
    unsigned half = field & 1;
    Record &record = channel.records[index];

    // A read rebuilds the descriptor from its two words, and refuses one that
    // would fault the channel for its record.
    if (!write) {
        if (record.outcome[0] == ecc_uncorrectable || record.outcome[1] == ecc_uncorrectable
            || (record.written && !record.usable))
            return {status_bad_data, 0};
        if (!record.written)
            return {status_ok, 0};
        return {status_ok, half ? record.fields.high() : record.fields.low()};
    }

    // The low half waits in a staging register for the high half of the
    // same descriptor, which validates the pair and writes both words.
    if (half == 0) {
        channel.staged = true;
        channel.staged_index = index;
        channel.staged_low = data;
        return {status_ok, 0};
    }
    bool paired = channel.staged && channel.staged_index == index;
    uint64_t low = channel.staged_low;
    channel.staged = false;
    if (!paired || !DescriptorFields::unpack(low, data).valid())
        return {status_bad_data, 0};

    StoredDescriptor written = StoredDescriptor::from_fields(DescriptorFields::unpack(low, data));
    uint64_t words[2] = {written.decision(), written.full()};
    for (int w = 0; w < 2; ++w) {
        record.stored[w] = words[w] ^ flip_data_;
        record.check[w] = secded_check(words[w]) ^ flip_check_;
    }

    // Decode once here, since the memory cannot change while the channel runs.
    Decoded decision = secded_decode(record.stored[0], record.check[0]);
    Decoded full = secded_decode(record.stored[1], record.check[1]);
    StoredDescriptor decoded = StoredDescriptor::unpack(decision.data, full.data);
    record.outcome[0] = uint8_t(decision.outcome);
    record.outcome[1] = uint8_t(full.outcome);
    record.written = decoded.written;
    record.fields = decoded.fields();
    record.repeat_above_one = decoded.repeat_above_one;
    record.usable = decision.outcome != ecc_uncorrectable && full.outcome != ecc_uncorrectable
        && decoded.written && decoded.consistent();
    return {status_ok, 0};
}

BusResult Engine::wave_access(Channel &channel, bool write, uint32_t field, uint64_t data)
{
    if (field >= unsigned(wave_words))
        return {status_bad_address, 0};
    if (busy(channel))
        return {status_busy, 0};
    WaveWord &word = channel.wave[field];
    if (!write)
        return {status_ok, word.outcome == ecc_uncorrectable ? word.stored : word.data};

    word.stored = data ^ flip_data_;
    word.check = secded_check(data) ^ flip_check_;
    Decoded decoded = secded_decode(word.stored, word.check);
    word.data = decoded.data;
    word.outcome = uint8_t(decoded.outcome);
    return {status_ok, 0};
}

// Pairs

// Channel whose sequencer and clock enable a channel follows: its lead while
// it is a paired partner, else itself
int Engine::gate(int index) const
{
    return (index & 1) && paired(index) ? index - 1 : index;
}

int Engine::partner_of(int index) const
{
    return !(index & 1) && paired(index) ? index + 1 : -1;
}

// The status view of a channel, which for a paired partner is its lead's. A
// partner's rows, and so its drain, follow its lead's issue, so the busy rule
// refuses its requests exactly while its lead is busy.
Engine::StatusView Engine::view(int index) const
{
    const Channel &channel = channels_[gate(index)];
    return {channel.state, channel.cause, channel.done, channel.readout, paired(index)};
}

// A write that changes a pair's bit needs both channels of that pair idle and
// drained, so a faulted channel must be stopped first. The whole write is
// refused otherwise. Idle must hold both in the status a read would show and
// in the channel's own state, because the status lags an arm by two cycles
// and a partner armed then would be paired while it waits.
BusResult Engine::write_pairs(uint64_t data)
{
    unsigned value = unsigned(data & 3);
    for (int pair = 0; pair < channel_count / 2; ++pair) {
        if (!((value ^ pairs_) >> pair & 1))
            continue;
        for (int index : {2 * pair, 2 * pair + 1})
            if (channels_[index].state != state_idle || shown(channels_[index]).state != state_idle
                || busy(channels_[index]))
                return {status_busy, 0};
    }
    pairs_ = value;
    log_level();
    return {status_ok, 0};
}

uint16_t Engine::idle_level(int index) const
{
    return paired(index) ? uint16_t(channels_[index].offset) : 0;
}

// The idle level of a row is set by the pairs and offset registers as they
// stand when the row leaves the gain stage, so a write can still reach rows
// that step has returned. Each write is logged with its cycle for finish.
void Engine::log_level()
{
    Level level{clock_, {}};
    for (int index = 0; index < channel_count; ++index)
        level.codes[index] = idle_level(index);
    if (!levels_.empty() && levels_.back().cycle == clock_)
        levels_.back() = level;
    else
        levels_.push_back(level);
    prune(levels_, clock_);
}

// Drop logged writes that only rows compared long before can see
template <typename Log> void Engine::prune(std::vector<Log> &log, uint64_t now)
{
    constexpr uint64_t kept_cycles = 4096;
    size_t old = 0;
    while (old + 1 < log.size() && log[old + 1].cycle + kept_cycles < now)
        ++old;
    log.erase(log.begin(), log.begin() + std::ptrdiff_t(old));
}

// The trace register is read as the row leaves the sample path, later than
// the gain stage reads pairs and offset, so its writes reach rows that are
// two cycles older
Row Engine::finish(const Row &row) const
{
    Row done = row;
    if (!row.valid)
        return done;
    uint64_t traced = row.cycle + trace_lag;
    auto setting = std::upper_bound(trace_channels_.begin(), trace_channels_.end(), traced,
                                    [](uint64_t cycle, const TraceChannel &entry) { return cycle < entry.cycle; });
    if (setting != trace_channels_.begin()) {
        done.trace_channel = std::prev(setting)->channel;
        done.trace_tag = row.tags[done.trace_channel];
    }
    done.trace_codes = done.samples[done.trace_channel];

    uint64_t last = row.cycle + path_depth;
    auto level = std::upper_bound(levels_.begin(), levels_.end(), last,
                                  [](uint64_t cycle, const Level &entry) { return cycle < entry.cycle; });
    if (level == levels_.begin())
        return done;
    --level;
    for (int index = 0; index < channel_count; ++index)
        for (unsigned l = 0; l < 4; ++l)
            if (row.uncovered[index] >> l & 1) {
                done.samples[index] &= ~(uint64_t(0xFFFF) << (16 * l));
                done.samples[index] |= uint64_t(level->codes[index]) << (16 * l);
            }
    done.trace_codes = done.samples[done.trace_channel];
    return done;
}

} // namespace awg
