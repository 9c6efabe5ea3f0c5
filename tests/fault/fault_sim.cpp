#include "model.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <mutex>
#include <queue>
#include <sstream>
#include <thread>

namespace {

enum class Mode { Patterns, CaptureUnknown, Shift };
enum class Method : uint8_t { None, Capture, Link, Stuck };
enum class Shift : uint8_t { Shifts, Stuck, Broken };
enum class Flop : uint8_t { Shifts, Zero, Holds, Broken };

struct StuckFlop {
    int chain, position;
    Flop kind;
    bool constant = false;  // holds in capture as well, so the value is one for the whole test
    bool seen_zero = false, seen_one = false;
};

struct Fault {
    int site;
    int stuck;
    Method method = Method::None;  // how the fault is judged
    bool detected = false, blocked = false, memory_detected = false, excited = false;
    int64_t first = -1;
    Shift shift = Shift::Shifts;
    std::vector<StuckFlop> stuck_flops;
};

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

inline void evaluate(const Cover &cover, const Value *const *in, Value &out) {
    for (int w = 0; w < WORDS; ++w)
        out.one[w] = out.zero[w] = 0;
    for (const Cube &cube : cover.on) {
        uint64_t term[WORDS];
        for (int w = 0; w < WORDS; ++w)
            term[w] = ~0ull;
        for (int i = 0; i < cover.inputs; ++i) {
            if ((cube.positive >> i) & 1)
                for (int w = 0; w < WORDS; ++w)
                    term[w] &= in[i]->one[w];
            if ((cube.negative >> i) & 1)
                for (int w = 0; w < WORDS; ++w)
                    term[w] &= in[i]->zero[w];
        }
        for (int w = 0; w < WORDS; ++w)
            out.one[w] |= term[w];
    }
    for (const Cube &cube : cover.off) {
        uint64_t term[WORDS];
        for (int w = 0; w < WORDS; ++w)
            term[w] = ~0ull;
        for (int i = 0; i < cover.inputs; ++i) {
            if ((cube.positive >> i) & 1)
                for (int w = 0; w < WORDS; ++w)
                    term[w] &= in[i]->one[w];
            if ((cube.negative >> i) & 1)
                for (int w = 0; w < WORDS; ++w)
                    term[w] &= in[i]->zero[w];
        }
        for (int w = 0; w < WORDS; ++w)
            out.zero[w] |= term[w];
    }
}

inline bool known(const Value &v) {
    for (int w = 0; w < WORDS; ++w)
        if ((v.one[w] | v.zero[w]) != ~0ull)
            return false;
    return true;
}

// the value of bit 0 as 0, 1 or 2 for unknown
inline int bit0(const Value &v) { return v.one[0] & 1 ? 1 : v.zero[0] & 1 ? 0 : 2; }

class Machine {
public:
    Machine(const Model &m, uint64_t seed) : m_(m), seed_(seed) {}

    // the good machine of one block of patterns, or of the unknown capture or shift state
    void run(Mode mode, int block, bool memory_known) {
        good.assign(m_.node_count, Value());
        captured.assign(m_.chain_flops.size(), Value());
        for (const SourceNode &source : m_.sources)
            good[source.node] = source_value(source, mode, block, memory_known);
        const Value *in[8];
        for (int u : m_.order) {
            const Unit &unit = m_.units[u];
            for (int k = 0; k < unit.count; ++k)
                in[k] = &good[m_.operand_node[unit.first + k]];
            evaluate(m_.covers[unit.cover], in, unit.out < 0 ? captured[unit.flop] : good[unit.out]);
        }
    }

    Value source_value(const SourceNode &source, Mode mode, int block, bool memory_known) const {
        auto random = [&](uint64_t salt) {
            Value value;
            for (int w = 0; w < WORDS; ++w) {
                uint64_t x = mix(seed_ ^ mix(source.hash ^ salt) ^ mix(uint64_t(block) * WORDS + w));
                value.one[w] = x;
                value.zero[w] = ~x;
            }
            return value;
        };
        switch (source.kind) {
        case Source::Random:
            return mode == Mode::Patterns ? random(0) : unknown();
        case Source::Memory:
            return mode == Mode::Patterns && memory_known ? random(0x5a5a) : unknown();
        case Source::Unknown:
            return unknown();
        case Source::Zero:
            return constant(0);
        case Source::One:
            return constant(1);
        case Source::Hold:
            return constant(source.value);
        case Source::ScanEnable:
            return constant(mode == Mode::Shift);
        case Source::Clock:
            if (mode == Mode::Shift)
                return constant(1);
            if (mode == Mode::CaptureUnknown)
                return unknown();
            {
                uint64_t first = (1ull << FIRST_CLOCK_BITS) - 1;
                Value value;
                for (int w = 0; w < WORDS; ++w) {
                    value.one[w] = source.clock == 0 ? first : ~first;
                    value.zero[w] = ~value.one[w];
                }
                return value;
            }
        }
        return unknown();
    }

    std::vector<Value> good, captured;

private:
    const Model &m_;
    uint64_t seed_;
};

// the faulty machine, event by event from the site, over the good values of a Machine
class Worker {
public:
    explicit Worker(const Model &m)
        : m_(m), value_(m.node_count), mark_(m.node_count, 0), diff_(m.node_count, 0), queued_(m.units.size(), 0) {}

    // patterns where a known good value and a known faulty value differ at an observed point
    std::array<uint64_t, WORDS> detect(const Machine &machine, const Fault &fault, bool stop,
                                       std::vector<std::string> *trace = nullptr) {
        std::array<uint64_t, WORDS> found{};
        auto note = [&](const Value &good, const Value &bad) {
            bool any = false;
            for (int w = 0; w < WORDS; ++w) {
                found[w] |= (good.one[w] & bad.zero[w]) | (good.zero[w] & bad.one[w]);
                any |= found[w] != 0;
            }
            return stop && any;
        };
        trace_ = trace;
        propagate(machine.good, fault, [&](int u, const Value *const *in) {
            Value bad;
            evaluate(m_.covers[m_.units[u].cover], in, bad);
            return note(machine.captured[m_.units[u].flop], bad);
        }, [&](int node, const Value &bad) { return note(machine.good[node], bad); });
        return found;
    }

    // the flops whose capture the fault changes, with what they then do, on an unknown state
    std::vector<std::pair<int, Flop>> flops(const Machine &machine, const Fault &fault) {
        std::vector<std::pair<int, Flop>> broken;
        trace_ = nullptr;
        propagate(machine.good, fault, [&](int u, const Value *const *in) {
            const Unit &unit = m_.units[u];
            Flop kind = flop_in_shift(unit, in);
            if (kind != Flop::Shifts)
                broken.push_back({unit.flop, kind});
            return false;
        }, [](int, const Value &) { return false; });
        return broken;
    }

    Flop flop_in_shift(const Unit &unit, const Value *const *in) const {
        const ChainFlop &flop = m_.chain_flops[unit.flop];
        const Table &table = m_.covers[unit.cover].table;
        int n = unit.count, old = n - 1, scan = flop.scan_operand;
        int fixed[8];
        for (int k = 0; k < n; ++k)
            fixed[k] = k == old || k == scan ? 2 : bit0(*in[k]);
        bool follows = true, zero = true, holds = true;
        for (unsigned mterm = 0; mterm < (1u << n); ++mterm) {
            bool consistent = true;
            for (int k = 0; k < n; ++k)
                if (fixed[k] != 2 && int((mterm >> k) & 1) != fixed[k])
                    consistent = false;
            if (!consistent)
                continue;
            bool value = table.at(mterm);
            follows &= value == bool((mterm >> scan) & 1);
            zero &= !value;
            holds &= value == bool((mterm >> old) & 1);
        }
        return follows ? Flop::Shifts : zero ? Flop::Zero : holds ? Flop::Holds : Flop::Broken;
    }

    // whether a difference can reach an observed point, on the unknown capture state: a
    // node differs unless its good value is known and the faulty value is proved the same
    bool reaches(const Machine &machine, const Fault &fault) {
        begin();
        const std::vector<Value> &good = machine.good;
        const Site &site = m_.sites[fault.site];
        Value level = constant(fault.stuck), edge = constant(0);
        auto settled = [](const Value &good_value, const Value &bad) { return known(good_value) && bad == good_value; };
        if (site.output) {
            for (size_t i = 0; i < site.nodes.size(); ++i) {
                int node = site.nodes[i];
                const Value &bad = i ? edge : level;
                if (settled(good[node], bad))
                    continue;
                set(node, bad);
                diff_[node] = epoch_;
                if (m_.observed_output[node])
                    return true;
                push_fanout(node);
            }
        } else {
            for (int u : site.readers)
                push(u);
        }
        const Value *in[8];
        while (!heap_.empty()) {
            int u = static_cast<int>(heap_.top() & 0xffffffff);
            heap_.pop();
            const Unit &unit = m_.units[u];
            unsigned differs = 0;
            for (int k = 0; k < unit.count; ++k) {
                int at = unit.first + k, node = m_.operand_node[at];
                if (!site.output && m_.operand_site[at] == fault.site) {
                    in[k] = m_.operand_edge[at] ? &edge : &level;
                    if (!settled(good[node], *in[k]))
                        differs |= 1u << k;
                } else {
                    in[k] = &get(good, node);
                    if (diff_[node] == epoch_)
                        differs |= 1u << k;
                }
            }
            if (!differs || !sensitive(unit, good, in, differs))
                continue;
            Value bad;
            evaluate(m_.covers[unit.cover], in, bad);
            if (unit.out < 0)
                return true;
            set(unit.out, bad);
            diff_[unit.out] = epoch_;
            if (m_.observed_output[unit.out])
                return true;
            push_fanout(unit.out);
        }
        return false;
    }

private:
    // whether the unit's output can differ: operands that do not differ take one
    // value in both machines, those that do take any good and any faulty value
    // their three values allow
    bool sensitive(const Unit &unit, const std::vector<Value> &good, const Value *const *in, unsigned differs) const {
        const Table &table = m_.covers[unit.cover].table;
        int n = unit.count;
        unsigned good_fixed = 0, good_value = 0, bad_fixed = 0, bad_value = 0;
        for (int k = 0; k < n; ++k) {
            int node = m_.operand_node[unit.first + k];
            int g = bit0(good[node]), b = bit0(*in[k]);
            if (g != 2) {
                good_fixed |= 1u << k;
                good_value |= unsigned(g) << k;
            }
            if (b != 2) {
                bad_fixed |= 1u << k;
                bad_value |= unsigned(b) << k;
            }
        }
        for (unsigned a = 0; a < (1u << n); ++a) {
            if ((a & good_fixed) != good_value)
                continue;
            // the faulty assignment keeps a on the operands that do not differ
            for (unsigned d = differs;; d = (d - 1) & differs) {
                unsigned b = (a & ~differs) | d;
                if ((b & bad_fixed) == bad_value && table.at(a) != table.at(b))
                    return true;
                if (!d)
                    break;
            }
        }
        return false;
    }

    void begin() {
        ++epoch_;
        while (!heap_.empty())
            heap_.pop();
    }

    const Value &get(const std::vector<Value> &good, int node) const {
        return mark_[node] == epoch_ ? value_[node] : good[node];
    }

    void set(int node, const Value &v) {
        value_[node] = v;
        mark_[node] = epoch_;
    }

    void push(int u) {
        if (queued_[u] == epoch_)
            return;
        queued_[u] = epoch_;
        heap_.push(uint64_t(m_.units[u].level) << 32 | uint32_t(u));
    }

    void push_fanout(int node) {
        for (int f = m_.fanout_first[node]; f < m_.fanout_first[node + 1]; ++f)
            push(m_.fanout[f]);
    }

    template <class OnCapture, class OnOutput>
    void propagate(const std::vector<Value> &good, const Fault &fault, OnCapture on_capture, OnOutput on_output) {
        begin();
        const Site &site = m_.sites[fault.site];
        Value level = constant(fault.stuck), edge = constant(0);
        if (site.output) {
            for (size_t i = 0; i < site.nodes.size(); ++i) {
                int node = site.nodes[i];
                const Value &bad = i ? edge : level;
                if (bad == good[node])
                    continue;
                set(node, bad);
                if (m_.observed_output[node] && on_output(node, bad))
                    return;
                push_fanout(node);
            }
        } else {
            for (int u : site.readers)
                push(u);
        }
        const Value *in[8];
        while (!heap_.empty()) {
            int u = static_cast<int>(heap_.top() & 0xffffffff);
            heap_.pop();
            const Unit &unit = m_.units[u];
            for (int k = 0; k < unit.count; ++k) {
                int at = unit.first + k;
                if (!site.output && m_.operand_site[at] == fault.site)
                    in[k] = m_.operand_edge[at] ? &edge : &level;
                else
                    in[k] = &get(good, m_.operand_node[at]);
            }
            if (unit.out < 0) {
                if (trace_)
                    trace_->push_back("capture of " + m_.node_name[m_.chain_flops[unit.flop].state]);
                if (on_capture(u, in))
                    return;
                continue;
            }
            Value bad;
            evaluate(m_.covers[unit.cover], in, bad);
            if (bad == good[unit.out])
                continue;
            if (trace_)
                trace_->push_back(m_.node_name[unit.out]);
            set(unit.out, bad);
            if (m_.observed_output[unit.out] && on_output(unit.out, bad))
                return;
            push_fanout(unit.out);
        }
    }

    const Model &m_;
    std::vector<Value> value_;
    std::vector<uint32_t> mark_, diff_, queued_;
    uint32_t epoch_ = 0;
    std::vector<std::string> *trace_ = nullptr;
    std::priority_queue<uint64_t, std::vector<uint64_t>, std::greater<uint64_t>> heap_;
};

template <class Work>
void parallel(int threads, size_t count, Work work) {
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    std::mutex failure_lock;
    std::string failure;
    for (int t = 0; t < threads; ++t) {
        pool.emplace_back([&, t] {
            try {
                while (true) {
                    size_t begin = next.fetch_add(256);
                    if (begin >= count)
                        break;
                    for (size_t i = begin; i < std::min(count, begin + 256); ++i)
                        work(t, i);
                }
            } catch (const std::exception &error) {
                std::lock_guard<std::mutex> guard(failure_lock);
                failure = error.what();
                next = count;
            }
        });
    }
    for (std::thread &thread : pool)
        thread.join();
    if (!failure.empty())
        throw Error(failure);
}

// chain positions up to j with a known 0 or a known 1, pattern by pattern
struct Prefix {
    std::vector<std::vector<std::array<uint64_t, WORDS>>> zero, one;

    void build(const Model &m, const Machine &machine) {
        zero.assign(m.chains.size(), {});
        one.assign(m.chains.size(), {});
        for (size_t c = 0; c < m.chains.size(); ++c) {
            const Chain &chain = m.chains[c];
            zero[c].assign(chain.flops.size() + 1, {});
            one[c].assign(chain.flops.size() + 1, {});
            for (size_t j = 0; j < chain.flops.size(); ++j) {
                const Value &v = machine.captured[chain.flops[j]];
                for (int w = 0; w < WORDS; ++w) {
                    zero[c][j + 1][w] = zero[c][j][w] | v.zero[w];
                    one[c][j + 1][w] = one[c][j][w] | v.one[w];
                }
            }
        }
    }
};

const char *class_names[] = {"spare", "clock_tree", "sram_blocked", "gate_enable", "tied_held", "shift", "other"};

std::string classify(const Model &m, const Fault &fault, bool memory_pass_done) {
    const Site &site = m.sites[fault.site];
    std::string name = plain_name(m.netlist.instances[site.instance].name);
    bool observed = m.reach_observed[fault.site], memory = m.reach_memory[fault.site];
    if (name.rfind("spare_", 0) == 0 || (!observed && !memory))
        return "spare";
    if (site.clock_path)
        return "clock_tree";
    if (!observed && memory)
        return "sram_blocked";
    if (!m.reach_without_gate[fault.site])
        return "gate_enable";
    if (site.tie || fault.blocked)
        return "tied_held";
    if (fault.method == Method::None)
        return "shift";
    if (memory_pass_done && fault.memory_detected)
        return "sram_blocked";
    return "other";
}

std::string method_name(Method method) {
    switch (method) {
    case Method::Capture:
        return "capture";
    case Method::Link:
        return "unload_link";
    case Method::Stuck:
        return "unload_stuck";
    default:
        return "none";
    }
}

std::string bits_of(const Value &v, const std::vector<int> &patterns) {
    std::string text;
    for (int p : patterns) {
        int w = p / 64, b = p % 64;
        text += (v.one[w] >> b) & 1 ? '1' : (v.zero[w] >> b) & 1 ? '0' : 'x';
    }
    return text;
}

void usage() {
    std::cerr << "usage: fault_sim --netlist FILE --liberty FILE [--macro FILE]... --report CHAINS --clock NAME "
                 "--clock NAME [--hold PORT=0|1]... --scan-enable PORT [--patterns N] [--seed N] [--threads N] "
                 "[--sample-every N] [--explain 'INSTANCE PIN saV']... --out DIRECTORY\n";
    std::exit(2);
}

Options parse_options(int argc, char **argv) {
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto next = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--netlist")
            o.netlist = next();
        else if (arg == "--liberty")
            o.liberty = next();
        else if (arg == "--macro")
            o.macros.push_back(next());
        else if (arg == "--report")
            o.report = next();
        else if (arg == "--clock")
            o.clocks.push_back(next());
        else if (arg == "--hold") {
            std::string hold = next();
            size_t eq = hold.find('=');
            if (eq == std::string::npos || (hold.substr(eq + 1) != "0" && hold.substr(eq + 1) != "1"))
                usage();
            o.holds.push_back({hold.substr(0, eq), hold[eq + 1] - '0'});
        } else if (arg == "--scan-enable")
            o.scan_enable = next();
        else if (arg == "--patterns")
            o.patterns = std::stoi(next());
        else if (arg == "--seed")
            o.seed = std::stoull(next());
        else if (arg == "--threads")
            o.threads = std::stoi(next());
        else if (arg == "--out")
            o.out = next();
        else if (arg == "--sample-every")
            o.sample_every = std::stoi(next());
        else if (arg == "--explain")
            o.explain.push_back(next());
        else
            usage();
    }
    if (o.netlist.empty() || o.liberty.empty() || o.report.empty() || o.out.empty() || o.clocks.size() != 2 ||
        o.scan_enable.empty() || o.patterns <= 0 || o.patterns % BLOCK || o.threads < 1 ||
        o.sample_every < 1)
        usage();
    return o;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

int run(const Options &options) {
    auto start = std::chrono::steady_clock::now();
    std::filesystem::create_directories(options.out);
    Model m = build_model(options);
    std::ostringstream summary;
    int logic_cells = 0;
    for (size_t i = 0; i < m.netlist.instances.size(); ++i) {
        Kind kind = m.instance_cell[i]->kind;
        logic_cells += kind == Kind::Combinational || kind == Kind::Flop || kind == Kind::ClockGate;
    }
    int gates = 0;
    for (const Cell *cell : m.instance_cell)
        gates += cell->kind == Kind::ClockGate;

    std::vector<Fault> faults;
    for (size_t s = 0; s < m.sites.size(); ++s)
        for (int stuck = 0; stuck < 2; ++stuck)
            faults.push_back(Fault{static_cast<int>(s), stuck, Method::None, false, false, false, false, -1, Shift::Shifts, {}});

    int first_clock = 0, second_clock = 0;
    for (int p = 0; p < options.patterns; ++p)
        (p % 64 < FIRST_CLOCK_BITS ? first_clock : second_clock)++;
    summary << "netlist " << options.netlist << "\n";
    summary << "chain report " << options.report << "\n";
    summary << "logic cells " << logic_cells << ", clock gates " << gates << ", memories' pins left out "
            << m.memory_pins << ", cells without logic left out " << m.excluded << "\n";
    summary << "chains " << m.chains.size() << ", chain flops " << m.chain_flops.size() << ", other flops "
            << m.other_flops << " (unknown, not observed)\n";
    summary << "memory outputs " << m.memory_outputs << " (unknown), memory inputs " << m.memory_inputs
            << " (not observed), undriven nets " << m.undriven << ", clock nets read as data " << m.clock_data_loads
            << "\n";
    summary << "patterns " << options.patterns << " (" << first_clock << " pulse " << options.clocks[0] << ", "
            << second_clock << " pulse " << options.clocks[1] << "), seed " << options.seed << "\n";
    double built = seconds_since(start);

    // the good machine must shift every chain
    Machine shift(m, options.seed), unknown_capture(m, options.seed);
    shift.run(Mode::Shift, 0, false);
    unknown_capture.run(Mode::CaptureUnknown, 0, false);
    {
        Worker worker(m);
        for (const ChainFlop &flop : m.chain_flops) {
            const Unit &unit = m.units[flop.unit];
            const Value *in[8];
            for (int k = 0; k < unit.count; ++k)
                in[k] = &shift.good[m.operand_node[unit.first + k]];
            if (worker.flop_in_shift(unit, in) != Flop::Shifts)
                throw Error("the good machine does not shift " + plain_name(m.netlist.instances[flop.instance].name));
        }
    }

    // shift and reach of every fault on the unknown states
    std::vector<Worker> workers;
    for (int t = 0; t < options.threads; ++t)
        workers.emplace_back(m);
    parallel(options.threads, faults.size(), [&](int t, size_t i) {
        Fault &fault = faults[i];
        std::vector<std::pair<int, Flop>> broken = workers[t].flops(shift, fault);
        fault.blocked = !workers[t].reaches(unknown_capture, fault);
        std::map<int, StuckFlop> last;
        for (auto [index, kind] : broken) {
            if (kind == Flop::Broken || kind == Flop::Shifts) {
                fault.shift = Shift::Broken;
                continue;
            }
            const ChainFlop &flop = m.chain_flops[index];
            auto found = last.find(flop.chain);
            if (found == last.end() || found->second.position < flop.position)
                last[flop.chain] = {flop.chain, flop.position, kind};
        }
        if (fault.shift != Shift::Broken && !last.empty()) {
            fault.shift = Shift::Stuck;
            std::map<int, Flop> in_capture;
            for (auto [index, kind] : workers[t].flops(unknown_capture, fault))
                in_capture[index] = kind;
            for (auto &[chain, entry] : last) {
                int index = m.chains[chain].flops[entry.position - 1];
                entry.constant = entry.kind == Flop::Holds && in_capture.count(index) && in_capture[index] == Flop::Holds;
                fault.stuck_flops.push_back(entry);
            }
        }
        const Segment &link = m.segment[fault.site];
        if (link.chain >= 0)
            fault.method = fault.shift == Shift::Shifts && link.position > 0 ? Method::Link : Method::None;
        else if (fault.shift == Shift::Shifts)
            fault.method = Method::Capture;
        else if (fault.shift == Shift::Stuck)
            fault.method = Method::Stuck;
    });
    double analysed = seconds_since(start);

    // the good value at each site
    std::vector<int> site_node(m.sites.size(), m.unknown_node);
    for (size_t s = 0; s < m.sites.size(); ++s) {
        const Site &site = m.sites[s];
        if (site.output && !site.nodes.empty())
            site_node[s] = site.nodes[0];
        for (int u : site.readers)
            for (int k = 0; k < m.units[u].count; ++k)
                if (m.operand_site[m.units[u].first + k] == static_cast<int>(s) && !m.operand_edge[m.units[u].first + k])
                    site_node[s] = m.operand_node[m.units[u].first + k];
    }

    // the patterns, a block at a time, dropping faults once detected
    int blocks = options.patterns / BLOCK;
    Machine machine(m, options.seed);
    Prefix prefix;
    std::vector<int> dumped;
    for (int b = 0; b < options.dump_patterns; ++b)
        dumped.push_back(b);
    for (int b = 0; b < options.dump_patterns; ++b)
        dumped.push_back(FIRST_CLOCK_BITS + b);
    // every so many faults judged by capture, and the enable pins of the first four clock gates
    std::vector<size_t> samples;
    std::vector<std::string> sample_lines;
    int enables = 0;
    for (size_t i = 0; i < faults.size(); ++i) {
        if (faults[i].method != Method::Capture)
            continue;
        bool enable = m.sites[faults[i].site].gate_enable && enables < 8;
        enables += enable;
        if (i % options.sample_every == 0 || enable)
            samples.push_back(i);
    }
    std::vector<int64_t> gate_open(m.gate_enables.size(), 0), gate_closed(m.gate_enables.size(), 0);
    for (int block = 0; block < blocks; ++block) {
        machine.run(Mode::Patterns, block, false);
        prefix.build(m, machine);
        for (size_t g = 0; g < m.gate_enables.size(); ++g)
            for (int w = 0; w < WORDS; ++w) {
                gate_open[g] += __builtin_popcountll(machine.good[m.gate_enables[g].second].one[w]);
                gate_closed[g] += __builtin_popcountll(machine.good[m.gate_enables[g].second].zero[w]);
            }
        if (block == 0) {
            std::ofstream dump(options.out + "/good_patterns.txt");
            dump << "patterns";
            for (int p : dumped)
                dump << " " << p;
            dump << "\n";
            for (const std::string &port : m.netlist.inputs) {
                int net = m.net_index.at(port);
                std::string text = bits_of(machine.good[m.net_node[net]], dumped);
                if (m.edge_node[net] >= 0)
                    text = bits_of(machine.good[m.edge_node[net]], dumped);
                dump << "input " << port << " " << text << "\n";
            }
            for (const ChainFlop &flop : m.chain_flops)
                dump << "load " << plain_name(m.netlist.instances[flop.instance].name) << " "
                     << bits_of(machine.good[flop.state], dumped) << "\n";
            for (const ChainFlop &flop : m.chain_flops)
                dump << "capture " << plain_name(m.netlist.instances[flop.instance].name) << " "
                     << bits_of(machine.captured[&flop - m.chain_flops.data()], dumped) << "\n";
            for (const std::string &port : m.netlist.outputs)
                dump << "output " << port << " " << bits_of(machine.good[m.net_node[m.net_index.at(port)]], dumped)
                     << "\n";
            sample_lines.resize(samples.size());
            parallel(options.threads, samples.size(), [&](int t, size_t i) {
                const Fault &fault = faults[samples[i]];
                std::array<uint64_t, WORDS> found = workers[t].detect(machine, fault, false);
                Value mask;
                mask.one = found;
                for (int w = 0; w < WORDS; ++w)
                    mask.zero[w] = ~found[w];
                const Site &site = m.sites[fault.site];
                sample_lines[i] = "fault " + plain_name(m.netlist.instances[site.instance].name) + " " +
                                  m.instance_cell[site.instance]->pins[site.pin].name + " " +
                                  std::to_string(fault.stuck) + " " + bits_of(mask, dumped);
            });
            std::ofstream sample(options.out + "/sample_faults.txt");
            for (const std::string &line : sample_lines)
                sample << line << "\n";
        }
        parallel(options.threads, faults.size(), [&](int t, size_t i) {
            Fault &fault = faults[i];
            if (fault.detected || fault.method == Method::None)
                return;
            std::array<uint64_t, WORDS> found{};
            if (fault.method == Method::Capture) {
                if (!fault.excited) {
                    const Value &at = machine.good[site_node[fault.site]];
                    for (int w = 0; w < WORDS; ++w)
                        fault.excited |= (fault.stuck ? at.zero[w] : at.one[w]) != 0;
                }
                found = workers[t].detect(machine, fault, true);
            } else if (fault.method == Method::Link) {
                const Segment &link = m.segment[fault.site];
                int target = fault.stuck ^ link.parity;
                found = target ? prefix.zero[link.chain][link.position] : prefix.one[link.chain][link.position];
            } else {
                // a cleared flop unloads zeros; one that holds unloads its unknown value, so a known 0
                // and a known 1 must be expected through it, in one pattern or, for a value held
                // through the whole test, in any two
                for (StuckFlop &entry : fault.stuck_flops) {
                    const auto &ones = prefix.one[entry.chain][entry.position];
                    const auto &zeros = prefix.zero[entry.chain][entry.position];
                    for (int w = 0; w < WORDS; ++w)
                        found[w] |= entry.kind == Flop::Zero ? ones[w] : ones[w] & zeros[w];
                    if (!entry.constant)
                        continue;
                    for (int w = 0; w < WORDS; ++w) {
                        if (entry.seen_zero && entry.seen_one)
                            break;
                        int zero_at = zeros[w] ? __builtin_ctzll(zeros[w]) : 64;
                        int one_at = ones[w] ? __builtin_ctzll(ones[w]) : 64;
                        int at = std::max(entry.seen_zero ? 0 : zero_at, entry.seen_one ? 0 : one_at);
                        entry.seen_zero |= zeros[w] != 0;
                        entry.seen_one |= ones[w] != 0;
                        if (entry.seen_zero && entry.seen_one)
                            found[w] |= 1ull << at;
                    }
                }
            }
            for (int w = 0; w < WORDS; ++w) {
                if (!found[w])
                    continue;
                fault.detected = true;
                fault.first = int64_t(block) * BLOCK + w * 64 + __builtin_ctzll(found[w]);
                break;
            }
        });
    }
    double simulated = seconds_since(start);

    // a fault proved unable to reach an observed point must never be seen there
    for (const Fault &fault : faults) {
        if (fault.detected && fault.method == Method::Capture && fault.blocked) {
            const Site &site = m.sites[fault.site];
            throw Error("internal: " + plain_name(m.netlist.instances[site.instance].name) + " " +
                        m.instance_cell[site.instance]->pins[site.pin].name + " stuck at " +
                        std::to_string(fault.stuck) + " was proved blocked but is detected");
        }
    }

    // the same patterns with the memories' outputs known, for the faults left by capture
    for (int block = 0; block < blocks; ++block) {
        machine.run(Mode::Patterns, block, true);
        parallel(options.threads, faults.size(), [&](int t, size_t i) {
            Fault &fault = faults[i];
            if (fault.detected || fault.method != Method::Capture || fault.memory_detected || fault.blocked)
                return;
            std::array<uint64_t, WORDS> found = workers[t].detect(machine, fault, true);
            for (int w = 0; w < WORDS; ++w)
                fault.memory_detected |= found[w] != 0;
        });
    }
    double finished = seconds_since(start);

    // the life of single faults, on the first block
    for (const std::string &wanted : options.explain) {
        for (const Fault &fault : faults) {
            const Site &site = m.sites[fault.site];
            std::string name = plain_name(m.netlist.instances[site.instance].name) + " " +
                               m.instance_cell[site.instance]->pins[site.pin].name + " sa" +
                               std::to_string(fault.stuck);
            if (name != wanted)
                continue;
            std::cout << "explain " << name << ": judged by " << method_name(fault.method) << ", shift "
                      << static_cast<int>(fault.shift) << ", blocked " << fault.blocked << ", reaches observed "
                      << int(m.reach_observed[fault.site]) << ", without gate " << int(m.reach_without_gate[fault.site])
                      << ", memory " << int(m.reach_memory[fault.site]) << ", detected " << fault.detected
                      << ", with memories known " << fault.memory_detected << "\n";
            std::vector<std::string> trace;
            machine.run(Mode::Patterns, 0, false);
            std::array<uint64_t, WORDS> found = workers[0].detect(machine, fault, false, &trace);
            int count = 0;
            for (uint64_t word : found)
                count += __builtin_popcountll(word);
            std::cout << "  block 0: " << count << " patterns detect; changed:";
            for (size_t i = 0; i < trace.size() && i < 80; ++i)
                std::cout << " " << trace[i];
            std::cout << (trace.size() > 80 ? " ..." : "") << "\n";
        }
    }

    // how often each clock gate is open in capture
    std::ofstream gate_list(options.out + "/gates.txt");
    for (size_t g = 0; g < m.gate_enables.size(); ++g)
        gate_list << plain_name(m.netlist.instances[m.gate_enables[g].first].name) << " open " << gate_open[g]
                  << " closed " << gate_closed[g] << " of " << options.patterns << "\n";

    // results
    std::ofstream list(options.out + "/faults.txt");
    std::map<std::string, int> classes, methods, masked;
    int detected = 0, other_excited = 0, other_unexcited = 0;
    int shift_counts[3] = {0, 0, 0};
    for (const Fault &fault : faults) {
        const Site &site = m.sites[fault.site];
        list << plain_name(m.netlist.instances[site.instance].name) << " "
             << m.instance_cell[site.instance]->pins[site.pin].name << " sa" << fault.stuck << " ";
        shift_counts[static_cast<int>(fault.shift)]++;
        if (fault.detected) {
            ++detected;
            methods[method_name(fault.method)]++;
            list << "detected " << method_name(fault.method) << " " << fault.first << "\n";
        } else {
            std::string name = classify(m, fault, true);
            classes[name]++;
            list << "undetected " << name;
            if (name == "other") {
                list << (fault.excited ? " excited" : " never_excited");
                (fault.excited ? other_excited : other_unexcited)++;
            }
            if (fault.memory_detected) {
                list << " seen_with_memory_known";
                masked[name]++;
            }
            list << "\n";
        }
    }
    int total = static_cast<int>(faults.size());
    char line[256];
    summary << "faults " << total << " (stuck-at 0 and 1 on " << m.sites.size() << " pins, not collapsed)\n";
    std::snprintf(line, sizeof line, "detected %d / %d = %.2f %%\n", detected, total, 100.0 * detected / total);
    summary << line;
    for (const char *method : {"capture", "unload_link", "unload_stuck"})
        summary << "  by " << method << " " << methods[method] << "\n";
    summary << "undetected " << total - detected << "\n";
    for (const char *name : class_names) {
        summary << "  " << name << " " << classes[name];
        if (masked[name])
            summary << " (" << masked[name] << " seen with the memories' outputs known)";
        summary << "\n";
    }
    summary << "  other: never excited " << other_unexcited << ", excited but not seen " << other_excited << "\n";
    summary << "shift with the fault: every flop shifts " << shift_counts[0] << ", some flops stuck "
            << shift_counts[1] << ", not simulated " << shift_counts[2] << "\n";
    std::snprintf(line, sizeof line,
                  "time: model %.1f s, shift and reach %.1f s, patterns %.1f s, memory pass %.1f s, threads %d\n",
                  built, analysed - built, simulated - analysed, finished - simulated, options.threads);
    summary << line;
    std::ofstream(options.out + "/summary.txt") << summary.str();
    std::cout << summary.str();
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    try {
        return run(parse_options(argc, argv));
    } catch (const std::exception &error) {
        std::cerr << "fault_sim: error: " << error.what() << "\n";
        return 1;
    }
}
