// Engine and bridges under Verilator, checked row by row and sample by sample against the reference model

#include "Vengine_harness.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "awg_model.h"

#include <sys/wait.h>

#include <chrono>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int latency = awg::latency;

// Time units of the event loop. The port clock offset is never a multiple of
// 4 units, so the port and engine clocks never change in the same step.
constexpr uint64_t port_half = 4;
constexpr uint64_t engine_half = 16;
constexpr uint64_t engine_period = 2 * engine_half;

constexpr unsigned bus_response_limit = 16;
constexpr unsigned pipeline_rows = 24;
constexpr size_t history_rows = 4096;

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

std::string text(const char *format, ...)
{
    char buffer[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(buffer, sizeof buffer, format, arguments);
    va_end(arguments);
    return buffer;
}

[[noreturn]] void fail(const std::string &message)
{
    throw Failure(message);
}

uint64_t splitmix(uint64_t &state)
{
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

uint64_t fnv(uint64_t hash, uint64_t value, int bytes)
{
    for (int i = 0; i < bytes; ++i) {
        hash ^= (value >> (8 * i)) & 0xFF;
        hash *= 0x100000001B3ull;
    }
    return hash;
}

std::string base_name(const std::string &path)
{
    size_t slash = path.find_last_of('/');
    std::string name = slash == std::string::npos ? path : path.substr(slash + 1);
    size_t dot = name.rfind(".case");
    return dot == std::string::npos ? name : name.substr(0, dot);
}

// Model tool output

struct Write {
    uint32_t address;
    uint64_t data;
    bool read = false;
};

struct Stop {
    uint64_t time;
    int channel;
};

struct Readout {
    uint64_t time;
    unsigned strobe;
    unsigned state;
    unsigned overrun;
};

// A command, read or write before the entry at a time. Reads and writes
// carry the model tool's answer.
struct Timed {
    uint64_t time;
    uint32_t address;
    uint64_t data;
    bool read;
    bool arm = false;
    unsigned status = 0;
    uint64_t answer = 0;
};

struct Load {
    std::vector<Write> writes;
    std::vector<uint64_t> triggers;
    std::vector<Stop> stops;
    std::vector<Readout> readout;
    std::vector<Timed> timed;
    std::set<uint64_t> relocks;
    std::set<uint64_t> misses;
    uint64_t end = 0;
};

Load read_load(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot open " + path);
    Load load;
    bool ended = false;
    std::string line;
    for (int number = 1; std::getline(file, line); ++number) {
        std::istringstream words(line);
        std::string kind;
        if (!(words >> kind))
            continue;
        bool good = true;
        if (kind == "W") {
            Write write;
            good = bool(words >> std::hex >> write.address >> write.data);
            load.writes.push_back(write);
        } else if (kind == "R") {
            Write read{0, 0, true};
            good = bool(words >> std::hex >> read.address);
            load.writes.push_back(read);
        } else if (kind == "T") {
            uint64_t time;
            good = bool(words >> std::dec >> time);
            if (good && !load.triggers.empty() && time < load.triggers.back())
                fail(text("%s:%d: triggers out of order", path.c_str(), number));
            load.triggers.push_back(time);
        } else if (kind == "S") {
            Stop stop;
            good = bool(words >> std::dec >> stop.time >> stop.channel) && stop.channel >= 0 &&
                   stop.channel < awg::channel_count;
            load.stops.push_back(stop);
        } else if (kind == "O") {
            Readout readout;
            good = bool(words >> std::dec >> readout.time >> std::hex >> readout.strobe >> std::dec >>
                        readout.state >> readout.overrun) &&
                   readout.time % 4 == 0 && readout.strobe < 16 && readout.state < 4 && readout.overrun < 2;
            load.readout.push_back(readout);
        } else if (kind == "A") {
            Timed arm{0, 0, 1, false, true};
            int channel = -1;
            good = bool(words >> std::dec >> arm.time >> channel) && channel >= 0 && channel < awg::channel_count;
            arm.address = awg::register_address(channel, awg::reg_command);
            load.timed.push_back(arm);
        } else if (kind == "Q") {
            Timed read{0, 0, 0, true};
            good = bool(words >> std::dec >> read.time >> std::hex >> read.address >> read.status >> read.answer)
                   && read.status < 4;
            load.timed.push_back(read);
        } else if (kind == "P") {
            Timed write{0, 0, 0, false};
            good = bool(words >> std::dec >> write.time >> std::hex >> write.address >> write.data >> write.status)
                   && write.status < 4;
            load.timed.push_back(write);
        } else if (kind == "H" || kind == "M") {
            uint64_t time;
            good = bool(words >> std::dec >> time) && time % 4 == 0;
            (kind == "H" ? load.relocks : load.misses).insert(time);
        } else if (kind == "E") {
            good = bool(words >> std::dec >> load.end);
            ended = true;
        } else {
            good = false;
        }
        if (!good)
            fail(text("%s:%d: cannot parse '%s'", path.c_str(), number, line.c_str()));
    }
    if (!ended)
        fail(path + ": no E line");
    return load;
}

class ExpectReader {
public:
    explicit ExpectReader(const std::string &path) : file_(path)
    {
        if (!file_)
            fail("cannot open " + path);
        path_ = path;
    }

    // Codes of port cycle time. Lines before it are skipped, because the
    // ports are not compared at the end of a lap.
    void next(uint64_t time, uint16_t codes[4])
    {
        std::string line;
        uint64_t at;
        unsigned values[4];
        do {
            if (!std::getline(file_, line))
                fail(text("%s: no line for port cycle %" PRIu64, path_.c_str(), time));
            std::istringstream words(line);
            if (!(words >> std::dec >> at >> std::hex >> values[0] >> values[1] >> values[2] >> values[3]))
                fail(text("%s: cannot parse '%s'", path_.c_str(), line.c_str()));
        } while (at < time);
        if (at != time)
            fail(text("%s: line for port cycle %" PRIu64 " where %" PRIu64 " was due", path_.c_str(), at,
                      time));
        for (int c = 0; c < 4; ++c)
            codes[c] = uint16_t(values[c]);
    }

private:
    std::ifstream file_;
    std::string path_;
};

// One case on one seed

struct Options {
    uint64_t seed = 1;
    std::string tool = "build/model/awg_model";
    std::string work = "build/engine_harness/work";
    std::string digest;
    std::string coverage;
    std::vector<Write> model_writes;
    bool report = false;
    bool use_expect = true;
};

struct Request {
    bool write;
    uint32_t address;
    uint64_t data;
    int64_t due_entry;        // entry taken in the accepting cycle, or -1 for any
    const char *name;
    bool exact = false;       // fails unless accepted with its due entry
    bool answered = false;    // the model tool's answer below applies
    unsigned status = 0;
    uint64_t answer = 0;
};

struct Counters {
    uint64_t engine_cycles = 0;
    uint64_t port_cycles_checked = 0;
    uint64_t rows_checked = 0;
    uint64_t trace_checked = 0;
    uint64_t underflow[2] = {};
    uint64_t late_underflow[2] = {};
    uint64_t missed_underflow[2] = {};
    uint64_t timed_requests = 0;
    uint64_t tick_misses_running = 0;
    uint64_t tick_misses_final = 0;
    uint64_t readout_final = 0;
    uint64_t status[4] = {}, corrected[4] = {}, uncorrected[4] = {}, words[4] = {};
    uint64_t digest = 0xCBF29CE484222325ull;
};

class Bench {
public:
    Bench(const Options &options, const Load &load, uint64_t seed, ExpectReader *expect)
        : options_(options), load_(load), expect_(expect)
    {
        uint64_t state = seed;
        do
            phase_ = 1 + splitmix(state) % 31;
        while (phase_ % 4 == 0);
        delay_ = 2 + splitmix(state) % 3;
        epoch_ = splitmix(state) % 8;
        gap_state_ = splitmix(state);
        relock_cycles_ = 3 + splitmix(state) % 8;
        for (uint64_t time : load.relocks)
            relock_entries_.insert(time / 4);
        for (uint64_t time : load.misses)
            miss_entries_.insert(time / 4);

        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(int(seed & 0x7FFFFFFF));
        top_ = std::make_unique<Vengine_harness>(context_.get());

        size_t entries = load.end / 4 + 64;
        triggers_.assign(entries, 0);
        for (uint64_t time : load.triggers)
            if (time / 4 < entries)
                triggers_[time / 4] |= uint8_t(1u << (time % 4));
        readout_.assign(entries, awg::Entry{});
        for (const Readout &readout : load.readout)
            if (readout.time / 4 < entries) {
                awg::Entry &entry = readout_[readout.time / 4];
                entry.strobe = uint8_t(readout.strobe);
                entry.state = uint8_t(readout.state);
                entry.overrun = readout.overrun;
            }

        next_engine_event_ = engine_period;
        next_port_event_ = phase_;
    }

    // The coverage counters belong to the model, so they are written before it is destroyed.
    ~Bench()
    {
#if VM_COVERAGE
        if (!coverage_file.empty())
            context_->coveragep()->write(coverage_file);
#endif
    }

    std::string coverage_file;

    unsigned phase() const { return phase_; }
    unsigned delay() const { return delay_; }
    unsigned epoch() const { return epoch_; }
    std::vector<std::string> notes;

    Counters run()
    {
        // Reset with the engine held
        top_->clk = 0;
        top_->rst_n = 0;
        top_->hold = 1;
        top_->bus_valid = 0;
        top_->tick_valid = 0;
        top_->port_clk_a = 0;
        top_->port_clk_b = 0;
        top_->port_rst_n = 0;
        top_->time_running = 0;
        top_->epoch = epoch_;
        top_->tick_strobe = 0;
        top_->tick_state = 0;
        top_->tick_overrun = 0;
        top_->eval();
        for (int i = 0; i < 4; ++i)
            cycle();
        top_->rst_n = 1;
        top_->port_rst_n = 1;
        top_->eval();
        model_.reset();
        model_.set_hold(true);
        model_hold_ = true;
        released_ = true;
        for (int i = 0; i < 2; ++i)
            cycle();

        // Model-only writes plant a disagreement, so they go ahead of any arm
        for (const Write &write : options_.model_writes)
            if (model_.bus(true, write.address, write.data).status != awg::status_ok)
                fail(text("model refused the model-only write to 0x%05x", write.address));

        // Set-up writes and reads, each answered as the model answers it
        for (const Write &write : load_.writes) {
            for (uint64_t gap = splitmix(gap_state_) % 3; gap > 0; --gap)
                cycle();
            transfer({!write.read, write.address, write.data, -1, write.read ? "setup read" : "setup write"});
        }
        for (const Stop &stop : load_.stops)
            if (stop.time == 0)
                transfer({true, awg::register_address(stop.channel, awg::reg_command), 2, -1, "stop"});
        for (const Timed &request : load_.timed)
            if (request.time == 0)
                transfer(timed_request(request, -1));

        // Start the time bases and let the stream pace the engine
        start_time_ = true;
        uint64_t target = load_.end > uint64_t(latency) ? (load_.end - latency + 3) / 4 : 1;
        std::vector<Request> timed;
        for (const Stop &stop : load_.stops)
            if (stop.time > 0)
                timed.push_back({true, awg::register_address(stop.channel, awg::reg_command), 2,
                                 int64_t((stop.time + 3) / 4) - 1, "stop", true});
        for (const Timed &request : load_.timed)
            if (request.time > 0)
                timed.push_back(timed_request(request, int64_t(request.time / 4) - 1));
        std::stable_sort(timed.begin(), timed.end(),
                         [](const Request &a, const Request &b) { return a.due_entry < b.due_entry; });
        for (const Request &request : timed)
            queue_.push_back(request);
        uint64_t limit = counters_.engine_cycles + target * 2 + 100000;
        while (entries_done_ < target || !queue_.empty() || outstanding_) {
            cycle();
            if (counters_.engine_cycles > limit)
                fail("run did not reach its last entry");
        }
        counters_.tick_misses_running = transfer({false, awg::global_address(awg::global_tick_misses), 0, -1,
                                                  "tick_misses"});

        // End the stream, drain the pipeline and bridges. The missing entry
        // faults every channel that waits or runs, which freezes the counters,
        // so the reads below do not depend on the bus latency.
        stream_open_ = false;
        fifo_.clear();
        uint64_t drain_limit = counters_.engine_cycles + 200;
        while (port_time_ < rows_end_ + 8 || !model_rows_.empty()) {
            cycle();
            if (counters_.engine_cycles > drain_limit)
                fail(text("%zu model rows never came out of the RTL", model_rows_.size()));
        }
        for (int i = 0; i < 8; ++i)
            cycle();

        // Counters at rest
        for (int c = 0; c < awg::channel_count; ++c) {
            counters_.status[c] = transfer({false, awg::register_address(c, awg::reg_status), 0, -1, "status"});
            counters_.corrected[c] =
                transfer({false, awg::register_address(c, awg::reg_corrected), 0, -1, "corrected"});
            counters_.uncorrected[c] =
                transfer({false, awg::register_address(c, awg::reg_uncorrected), 0, -1, "uncorrected"});
            counters_.words[c] = transfer({false, awg::register_address(c, awg::reg_words), 0, -1, "words"});
        }
        counters_.tick_misses_final =
            transfer({false, awg::global_address(awg::global_tick_misses), 0, -1, "tick_misses"});
        counters_.readout_final = transfer({false, awg::global_address(awg::global_readout), 0, -1, "readout"});
        if (!model_traces_.empty())
            fail(text("%zu model trace records never came out of the RTL", model_traces_.size()));
        return counters_;
    }

private:
    struct ModelRow {
        uint64_t entry;
        awg::Row row;
    };

    struct Trace {
        uint64_t entry;
        awg::Row row;
    };

    struct Pending {
        Request request;
        uint64_t accepted_cycle;
        awg::BusResult model;
    };

    struct Ready {
        uint64_t entry;
        uint64_t time;
    };

    // The model tool takes the entries after a relock without the stream's
    // gap, so its answers are compared only up to the first relock.
    Request timed_request(const Timed &timed, int64_t due_entry) const
    {
        Request request{!timed.read, timed.address, timed.data, due_entry,
                        timed.arm ? "arm" : timed.read ? "timed read" : "timed write"};
        request.exact = !timed.arm;
        request.answered = !timed.arm && (load_.relocks.empty() || timed.time <= *load_.relocks.begin());
        request.status = timed.status;
        request.answer = timed.answer;
        return request;
    }

    // Event loop

    void cycle()
    {
        uint64_t count = counters_.engine_cycles;
        while (counters_.engine_cycles == count) {
            // The primitive models of the prototype cells find a read that
            // meets a write by the time of their clock edges, so time runs
            if (next_engine_event_ < next_port_event_) {
                now_ = next_engine_event_;
                context_->time(now_);
                next_engine_event_ += engine_half;
                engine_level_ = !engine_level_;
                if (engine_level_) {
                    engine_rise();
                } else {
                    top_->clk = 0;
                    top_->eval();
                }
            } else {
                now_ = next_port_event_;
                context_->time(now_);
                next_port_event_ += port_half;
                port_level_ = !port_level_;
                if (port_level_)
                    port_rise();
                else
                    port_fall();
            }
        }
    }

    // Engine clock

    void engine_rise()
    {
        bool accepted = top_->bus_valid && top_->bus_ready;
        bool hold = top_->hold;
        bool entry = top_->tick_valid && !hold;
        bool presented = presenting_;
        bool missing = presented && !hold && !top_->tick_valid;
        uint16_t entry_time = top_->tick_time;
        uint8_t entry_epoch = top_->tick_epoch;
        unsigned channel_state = top_->channel_state;
        bool ready = top_->bus_ready;
        top_->clk = 1;
        top_->eval();
        ++counters_.engine_cycles;
        if (presented)
            entries_done_ = std::max(entries_done_, presented_ + 1);

        // Model in lockstep, requests after the cycle's entry
        if (released_) {
            if (hold != model_hold_) {
                model_.set_hold(hold);
                model_hold_ = hold;
            }
            awg::Row row;
            if (missing) {
                history_[presented_ % history_rows] = {presented_, awg::Row{}};
                rows_end_ = (presented_ + 1) * 4 + latency;
            }
            if (entry) {
                awg::Entry model_entry;
                model_entry.time = entry_time;
                model_entry.epoch = entry_epoch;
                model_entry.trigger = triggers_at(presented_);
                const awg::Entry &readout = readout_at(presented_);
                model_entry.strobe = readout.strobe;
                model_entry.state = readout.state;
                model_entry.overrun = readout.overrun;
                row = model_.step(&model_entry);
                if (!row.valid)
                    fail(text("model gave no row for entry %" PRIu64, presented_));
                if (row.time != uint16_t(entry_time + latency) || row.epoch != entry_epoch)
                    fail(text("model row for entry %" PRIu64 " has time %u epoch %u", presented_, row.time,
                              row.epoch));
                model_rows_.push_back({presented_, row});
                history_[presented_ % history_rows] = {presented_, row};
                if (row.trace_valid)
                    model_traces_.push_back({presented_, row});
                ++entries_taken_;
                rows_end_ = (presented_ + 1) * 4 + latency;
            } else {
                model_.step(nullptr);
            }
        }
        // channel_state against what a status read accepted in this cycle
        // would show, in every cycle in which the bus could accept one
        if (released_ && ready)
            for (int c = 0; c < awg::channel_count; ++c)
                if (unsigned(channel_state >> (2 * c) & 3) != unsigned(model_.status_state(c)))
                    fail(text("channel_state of channel %d in engine cycle %" PRIu64 ": expected %d got %u", c,
                              counters_.engine_cycles, model_.status_state(c), channel_state >> (2 * c) & 3));

        if (accepted) {
            if (!outstanding_)
                fail("bus accepted a request that was not presented");
            pending_.accepted_cycle = counters_.engine_cycles;
            pending_.model = model_.bus(pending_.request.write, pending_.request.address, pending_.request.data);
            if (pending_.request.due_entry >= 0 && (!presented || int64_t(presented_) != pending_.request.due_entry)) {
                std::string late = text("%s to 0x%05x accepted at entry %" PRId64 " instead of %" PRId64,
                                        pending_.request.name, pending_.request.address,
                                        presented ? int64_t(presented_) : int64_t(-1), pending_.request.due_entry);
                if (pending_.request.exact)
                    fail(late);
                notes.push_back(late);
            }
            if (pending_.request.exact)
                ++counters_.timed_requests;
            awaiting_response_ = true;
        }

        // Port restart after a relock, with hold falling as the time base
        // starts, as the clocking unit releases them
        if (relock_phase_ == relock_port_reset && --relock_left_ == 0) {
            top_->port_rst_n = 1;
            start_time_ = true;
            hold_level_ = false;
            relock_phase_ = relock_none;
            stream_started_ = false;
            rows_end_ = std::max(rows_end_, lap_base_ + latency);
        }

        check_row();
        check_trace();
        check_response();
        drive_entry();
        drive_bus(accepted);
        top_->eval();
    }

    void check_row()
    {
        if (!top_->row_valid) {
            if (model_rows_.size() > pipeline_rows)
                fail(text("no RTL row for entry %" PRIu64 " after %u cycles", model_rows_.front().entry,
                          pipeline_rows));
            return;
        }
        if (model_rows_.empty())
            fail(text("RTL row at time %u with no entry behind it", unsigned(top_->row_time)));
        // A pair's idle level can change up to PATH_DEPTH cycles after the
        // model returned the row, so the row is finished only here
        ModelRow expected = model_rows_.front();
        expected.row = model_.finish(expected.row);
        unsigned time = top_->row_time;
        if (time != expected.row.time)
            fail(text("row for entry %" PRIu64 ": row_time expected %u got %u", expected.entry,
                      expected.row.time, time));
        if (top_->row_epoch != expected.row.epoch)
            fail(text("row at time %u: row_epoch expected %u got %u", time, expected.row.epoch,
                      unsigned(top_->row_epoch)));
        for (int c = 0; c < awg::channel_count; ++c)
            for (int l = 0; l < 4; ++l) {
                unsigned bit = 64 * c + 16 * l;
                unsigned got = (top_->row_samples[bit / 32] >> (bit % 32)) & 0xFFFF;
                unsigned want = (expected.row.samples[c] >> (16 * l)) & 0xFFFF;
                if (got != want)
                    fail(text("row at time %u (port cycle %" PRIu64 "): channel %d lane %d expected 0x%04x got 0x%04x",
                              time, expected.entry * 4 + latency + l, c, l, want, got));
            }
        model_rows_.pop_front();
        ++counters_.rows_checked;
    }

    void check_trace()
    {
        if (!top_->trace_valid) {
            if (model_traces_.size() > pipeline_rows)
                fail(text("no RTL trace record for entry %" PRIu64, model_traces_.front().entry));
            return;
        }
        if (model_traces_.empty())
            fail("RTL trace record with no model record");
        const Trace &expected = model_traces_.front();
        awg::Row row = model_.finish(expected.row);
        uint64_t codes = uint64_t(top_->trace_record[1]) << 32 | top_->trace_record[0];
        unsigned tag = top_->trace_record[2] & 0xF;
        uint64_t time = expected.entry * 4 + latency;
        for (int l = 0; l < 4; ++l) {
            unsigned got = (codes >> (16 * l)) & 0xFFFF;
            unsigned want = (row.trace_codes >> (16 * l)) & 0xFFFF;
            if (got != want)
                fail(text("trace record at time %u: lane %d expected 0x%04x got 0x%04x", unsigned(time & 0xFFFF),
                          l, want, got));
        }
        if (tag != row.trace_tag)
            fail(text("trace record at time %u: tag expected 0x%x got 0x%x", unsigned(time & 0xFFFF),
                      unsigned(row.trace_tag), tag));
        model_traces_.pop_front();
        ++counters_.trace_checked;
    }

    void check_response()
    {
        if (awaiting_response_ && counters_.engine_cycles - pending_.accepted_cycle > bus_response_limit)
            fail(text("%s to 0x%05x: no response within %u cycles", pending_.request.name, pending_.request.address,
                      bus_response_limit));
        if (!top_->bus_response) {
            if (awaiting_response_ && top_->bus_ready)
                fail(text("%s to 0x%05x: bus_ready rose before the response", pending_.request.name,
                          pending_.request.address));
            return;
        }
        if (!awaiting_response_)
            fail("bus response with no request accepted");
        const Request &request = pending_.request;
        unsigned status = top_->bus_status;
        if (status != pending_.model.status)
            fail(text("%s to 0x%05x data 0x%016" PRIx64 ": status expected %u got %u", request.name, request.address,
                      request.data, pending_.model.status, status));
        uint64_t rdata = top_->bus_rdata;
        uint64_t want = request.write ? 0 : pending_.model.data;
        if (rdata != want)
            fail(text("%s of 0x%05x: data expected 0x%016" PRIx64 " got 0x%016" PRIx64, request.name, request.address,
                      want, rdata));
        if (request.answered && status != request.status)
            fail(text("%s to 0x%05x due at entry %" PRId64 ": the model tool gives status %u, the RTL %u",
                      request.name, request.address, request.due_entry, request.status, status));
        if (request.answered && !request.write && rdata != request.answer)
            fail(text("%s of 0x%05x due at entry %" PRId64 ": the model tool gives data 0x%016" PRIx64
                      ", the RTL 0x%016" PRIx64,
                      request.name, request.address, request.due_entry, request.answer, rdata));
        response_data_ = rdata;
        awaiting_response_ = false;
        outstanding_ = false;
    }

    // Entry presented for the next edge. The FIFO delay is constant, so once
    // the first entry is taken there is one in every cycle until the stream ends.
    void drive_entry()
    {
        uint64_t next_rise = now_ + engine_period;
        presenting_ = false;
        if (stream_open_ && !fifo_.empty() && fifo_.front().time <= next_rise) {
            presented_ = fifo_.front().entry;
            fifo_.pop_front();
            if (presented_ != next_entry_)
                fail(text("harness stream presented entry %" PRIu64 " where %" PRIu64 " was due", presented_,
                          next_entry_));
            ++next_entry_;
            presenting_ = true;

            // A relock raises hold in place of its entry, and the ports play
            // out the rows written before it
            if (relock_entries_.count(presented_)) {
                hold_level_ = true;
                relock_phase_ = relock_held;
                lap_end_ = presented_ * 4 + latency;
            } else if (!stream_started_ && relock_phase_ == relock_none) {
                hold_level_ = false;
            }
            top_->tick_valid = hold_level_ || !miss_entries_.count(presented_);
            top_->tick_time = uint16_t(presented_ * 4 - lap_base_);
            top_->tick_epoch = epoch_;
            top_->tick_trigger = triggers_at(presented_);
            const awg::Entry &readout = readout_at(presented_);
            top_->tick_strobe = readout.strobe;
            top_->tick_state = readout.state;
            top_->tick_overrun = readout.overrun;
            stream_started_ = true;
        } else {
            if (stream_open_ && stream_started_ && relock_phase_ == relock_none)
                fail(text("harness stream ran dry before entry %" PRIu64, next_entry_));
            top_->tick_valid = 0;
            top_->tick_strobe = 0;
            top_->tick_state = 0;
            top_->tick_overrun = 0;
        }
        top_->hold = hold_level_;
    }

    void drive_bus(bool accepted)
    {
        if (accepted)
            top_->bus_valid = 0;
        if (outstanding_ || queue_.empty())
            return;
        const Request &request = queue_.front();
        // A missing entry is presented too, so a request can meet it
        if (request.due_entry >= 0 && (!presenting_ || int64_t(presented_) < request.due_entry))
            return;
        pending_.request = request;
        queue_.pop_front();
        outstanding_ = true;
        top_->bus_valid = 1;
        top_->bus_write = request.write;
        top_->bus_address = request.address;
        top_->bus_wdata = request.data;
    }

    uint64_t transfer(const Request &request)
    {
        queue_.push_back(request);
        // the descriptor clearing after reset holds bus_ready low for 512 cycles
        uint64_t limit = counters_.engine_cycles + 512 + 200;
        while (!queue_.empty() || outstanding_) {
            cycle();
            if (counters_.engine_cycles > limit)
                fail(text("%s to 0x%05x was never accepted", request.name, request.address));
        }
        return response_data_;
    }

    uint8_t triggers_at(uint64_t entry) const { return entry < triggers_.size() ? triggers_[entry] : 0; }

    const awg::Entry &readout_at(uint64_t entry) const
    {
        static const awg::Entry none;
        return entry < readout_.size() ? readout_[entry] : none;
    }

    // Port clocks, both on the same edges

    void port_rise()
    {
        bool counting = top_->time_running;
        top_->port_clk_a = 1;
        top_->port_clk_b = 1;
        top_->eval();
        if (!counting)
            return;
        ++port_time_;
        uint16_t expected_base = uint16_t(port_time_ - lap_base_);
        if (top_->time_base_a != expected_base || top_->time_base_b != expected_base)
            fail(text("time bases %u and %u where %u was due", unsigned(top_->time_base_a),
                      unsigned(top_->time_base_b), expected_base));

        // Trigger entry complete when cycle 4n + 3 ends
        if (stream_open_ && port_time_ % 4 == 0 && port_time_ <= lap_end_)
            fifo_.push_back({port_time_ / 4 - 1, now_ + delay_ * engine_period});

        if (port_time_ - lap_base_ < 2)
            return;
        check_ports(port_time_ - 2);

        // Port reset of the relock once the last row written before the hold
        // has left. Case time stops while the time base is held at zero, so
        // the new lap's time base 0 is case time lap_end_.
        if (relock_phase_ == relock_held && port_time_ >= lap_end_ + 2) {
            top_->port_rst_n = 0;
            top_->time_running = 0;
            start_time_ = false;
            fifo_.clear();
            epoch_ = (epoch_ + 1) & 7;
            top_->epoch = epoch_;
            port_time_ = lap_end_;
            lap_base_ = lap_end_;
            next_entry_ = lap_end_ / 4;
            entries_done_ = std::max(entries_done_, next_entry_);
            lap_end_ = UINT64_MAX;
            relock_phase_ = relock_port_reset;
            relock_left_ = relock_cycles_;
            top_->eval();
        }
    }

    void port_fall()
    {
        top_->port_clk_a = 0;
        top_->port_clk_b = 0;
        if (start_time_)
            top_->time_running = 1;
        top_->eval();
    }

    void check_ports(uint64_t cycle)
    {
        uint16_t codes[4] = {};
        bool underflow[2] = {bool(top_->underflow_a), bool(top_->underflow_b)};
        if (cycle >= rows_end_ && cycle >= uint64_t(latency)) {
            for (int port = 0; port < 2; ++port)
                counters_.late_underflow[port] += underflow[port];
            return;
        }
        // A missing entry writes no row, so its port cycles are zero and the
        // first of them gives an underflow pulse after a row that matched
        bool missed = false;
        if (cycle >= lap_base_ + latency) {
            uint64_t entry = (cycle - latency) / 4;
            unsigned lane = (cycle - latency) % 4;
            const ModelRow &row = history_[entry % history_rows];
            if (row.entry != entry)
                fail(text("harness lost the model row of entry %" PRIu64, entry));
            missed = !row.row.valid;
            awg::Row finished = model_.finish(row.row);
            for (int c = 0; c < 4; ++c)
                codes[c] = uint16_t(finished.samples[c] >> (16 * lane));
        }

        uint32_t got[2] = {top_->sample_a, top_->sample_b};
        for (int c = 0; c < 4; ++c) {
            uint16_t value = uint16_t(got[c / 2] >> (16 * (c % 2)));
            if (value != codes[c])
                fail(text("port %c at time base %u (port cycle %" PRIu64 "): channel %d lane %u expected 0x%04x got 0x%04x",
                          c < 2 ? 'A' : 'B', unsigned(uint16_t(cycle + 2 - lap_base_)), cycle, c,
                          unsigned(cycle >= uint64_t(latency) ? (cycle - latency) % 4 : cycle % 4), codes[c], value));
        }
        for (int port = 0; port < 2; ++port)
            if (underflow[port] && missed) {
                ++counters_.missed_underflow[port];
            } else if (underflow[port]) {
                ++counters_.underflow[port];
                fail(text("port %c underflow at time base %u", "AB"[port], unsigned(uint16_t(cycle + 2 - lap_base_))));
            }

        if (expect_ && cycle >= uint64_t(latency) && cycle < load_.end) {
            uint16_t file[4];
            expect_->next(cycle, file);
            for (int c = 0; c < 4; ++c)
                if (file[c] != codes[c])
                    fail(text("model in the harness and model tool disagree at port cycle %" PRIu64
                              " channel %d: tool 0x%04x harness 0x%04x",
                              cycle, c, file[c], codes[c]));
        }

        counters_.digest = fnv(counters_.digest, cycle, 8);
        counters_.digest = fnv(counters_.digest, got[0], 4);
        counters_.digest = fnv(counters_.digest, got[1], 4);
        ++counters_.port_cycles_checked;
    }

    const Options &options_;
    const Load &load_;
    ExpectReader *expect_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vengine_harness> top_;
    awg::Engine model_;

    unsigned phase_ = 1;
    unsigned delay_ = 2;
    unsigned epoch_ = 0;
    uint64_t gap_state_ = 0;
    std::vector<uint8_t> triggers_;
    std::vector<awg::Entry> readout_;

    uint64_t now_ = 0;
    uint64_t next_engine_event_ = 0;
    uint64_t next_port_event_ = 0;
    bool engine_level_ = false;
    bool port_level_ = false;

    enum RelockPhase { relock_none, relock_held, relock_port_reset };

    std::set<uint64_t> relock_entries_;
    std::set<uint64_t> miss_entries_;
    RelockPhase relock_phase_ = relock_none;
    uint64_t relock_cycles_ = 3;
    uint64_t relock_left_ = 0;
    uint64_t lap_base_ = 0;
    uint64_t lap_end_ = UINT64_MAX;
    bool hold_level_ = true;
    bool presenting_ = false;
    uint64_t entries_done_ = 0;

    bool released_ = false;
    bool model_hold_ = false;
    bool start_time_ = false;
    bool stream_open_ = true;
    bool stream_started_ = false;
    std::deque<Ready> fifo_;
    uint64_t presented_ = 0;
    uint64_t next_entry_ = 0;
    uint64_t entries_taken_ = 0;
    uint64_t port_time_ = 0;
    uint64_t rows_end_ = 0;

    std::deque<Request> queue_;
    bool outstanding_ = false;
    bool awaiting_response_ = false;
    Pending pending_{};
    uint64_t response_data_ = 0;

    std::deque<ModelRow> model_rows_;
    std::deque<Trace> model_traces_;
    std::vector<ModelRow> history_ = std::vector<ModelRow>(history_rows, ModelRow{~0ull, {}});
    Counters counters_;
};

int run_tool(const Options &options, const std::string &path, const std::string &prefix)
{
    std::string command = options.tool + " " + path + " --out " + prefix + " > " + prefix + ".tool.log 2>&1";
    int status = std::system(command.c_str());
    if (status == -1)
        return -1;
    return WIFEXITED(status) ? WEXITSTATUS(status) : 128;
}

bool run_case(const Options &options, const std::string &path)
{
    std::string name = base_name(path);
    std::string prefix = options.work + "/" + name;
    uint64_t seed_state = options.seed;
    for (char c : name)
        seed_state = fnv(seed_state, uint8_t(c), 1);
    uint64_t seed = splitmix(seed_state);

    auto wall = std::chrono::steady_clock::now();
    try {
        int tool = run_tool(options, path, prefix);
        std::string tool_message;
        if (tool != 0)
            tool_message = text("model tool exited with %d (see %s.tool.log)", tool, prefix.c_str());
        Load load = read_load(prefix + ".load");
        std::unique_ptr<ExpectReader> expect;
        if (options.use_expect)
            expect = std::make_unique<ExpectReader>(prefix + ".expect");

        Bench bench(options, load, seed, expect.get());
        if (!options.coverage.empty())
            bench.coverage_file = options.coverage + "/" + name + "_" + std::to_string(seed) + ".dat";
        Counters counters = bench.run();
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();

        for (const std::string &note : bench.notes)
            printf("note %s: %s\n", name.c_str(), note.c_str());
        if (options.report) {
            printf("report %s: engine cycles %" PRIu64 ", rows %" PRIu64 ", port cycles %" PRIu64
                   ", trace records %" PRIu64 ", wall %.1f s\n",
                   name.c_str(), counters.engine_cycles, counters.rows_checked, counters.port_cycles_checked,
                   counters.trace_checked, seconds);
            printf("report %s: bridge underflows A %" PRIu64 " B %" PRIu64 " (%" PRIu64 " and %" PRIu64
                   " after the stream ended)\n",
                   name.c_str(), counters.underflow[0], counters.underflow[1], counters.late_underflow[0],
                   counters.late_underflow[1]);
            printf("report %s: underflows at missing entries A %" PRIu64 " B %" PRIu64 ", timed requests %" PRIu64 "\n",
                   name.c_str(), counters.missed_underflow[0], counters.missed_underflow[1], counters.timed_requests);
            printf("report %s: tick_misses %" PRIu64 " while running, %" PRIu64 " after the stream ended\n",
                   name.c_str(), counters.tick_misses_running, counters.tick_misses_final);
            printf("report %s: readout strobes %" PRIu64 " overruns %" PRIu64 "\n", name.c_str(),
                   counters.readout_final & 0xFFFF, counters.readout_final >> 16 & 0xFFFF);
            for (int c = 0; c < awg::channel_count; ++c)
                printf("report %s: channel %d status 0x%03" PRIx64 " words %" PRIu64 " corrected %" PRIu64
                       " uncorrected %" PRIu64 "\n",
                       name.c_str(), c, counters.status[c], counters.words[c], counters.corrected[c],
                       counters.uncorrected[c]);
        }
        if (!options.digest.empty()) {
            FILE *file = fopen(options.digest.c_str(), "a");
            if (!file)
                fail("cannot open " + options.digest);
            fprintf(file, "%s %016" PRIx64 " %" PRIu64 "\n", name.c_str(), counters.digest,
                    counters.port_cycles_checked);
            fclose(file);
        }
        if (!tool_message.empty()) {
            printf("FAIL %s: %s\n", name.c_str(), tool_message.c_str());
            return false;
        }
        printf("PASS %s (seed %" PRIu64 ", phase %u, delay %u, epoch %u, %" PRIu64 " cycles, %.1f s)\n", name.c_str(),
               seed, bench.phase(), bench.delay(), bench.epoch(), counters.engine_cycles, seconds);
        return true;
    } catch (const Failure &failure) {
        printf("FAIL %s (seed %" PRIu64 "): %s\n", name.c_str(), seed, failure.what());
        return false;
    }
}

uint64_t number(const char *value)
{
    char *end;
    uint64_t result = strtoull(value, &end, 0);
    if (*value == 0 || *end != 0) {
        fprintf(stderr, "engine_harness: bad number '%s'\n", value);
        exit(2);
    }
    return result;
}

} // namespace

int main(int argc, char **argv)
{
    Options options;
    std::vector<std::string> cases;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        bool more = i + 1 < argc;
        if (argument == "--seed" && more) {
            options.seed = number(argv[++i]);
        } else if (argument == "--tool" && more) {
            options.tool = argv[++i];
        } else if (argument == "--work" && more) {
            options.work = argv[++i];
        } else if (argument == "--coverage" && more) {
            options.coverage = argv[++i];
        } else if (argument == "--digest" && more) {
            options.digest = argv[++i];
        } else if (argument == "--model-write" && more) {
            std::string value = argv[++i];
            size_t equals = value.find('=');
            if (equals == std::string::npos) {
                fprintf(stderr, "engine_harness: --model-write takes ADDRESS=DATA\n");
                return 2;
            }
            options.model_writes.push_back(
                {uint32_t(number(value.substr(0, equals).c_str())), number(value.substr(equals + 1).c_str())});
        } else if (argument == "--report") {
            options.report = true;
        } else if (argument == "--no-expect") {
            options.use_expect = false;
        } else if (argument.rfind("--", 0) == 0) {
            fprintf(stderr, "usage: engine_harness [--seed N] [--tool PATH] [--work DIR] [--digest FILE]\n"
                            "       [--coverage DIR] [--model-write ADDRESS=DATA] [--report] [--no-expect] CASE...\n");
            return 2;
        } else {
            cases.push_back(argument);
        }
    }

#if !VM_COVERAGE
    if (!options.coverage.empty()) {
        fprintf(stderr, "engine_harness: --coverage needs a build with --coverage-line\n");
        return 2;
    }
#endif

    int passed = 0, failed = 0;
    for (const std::string &path : cases) {
        if (run_case(options, path))
            ++passed;
        else
            ++failed;
        fflush(stdout);
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed || cases.empty() ? 1 : 0;
}
