#pragma once

#include "fault.hpp"

#include <array>
#include <unordered_map>

// 4 words of 64 patterns each are simulated at once
constexpr int WORDS = 4;
constexpr int BLOCK = 64 * WORDS;
// bits 0 to 47 of every word pulse the first clock, bits 48 to 63 the second
constexpr int FIRST_CLOCK_BITS = 48;

// three values per pattern: a bit of one set is a known 1, of zero a known 0,
// neither is unknown
struct Value {
    std::array<uint64_t, WORDS> one{}, zero{};
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};

Value constant(int bit);
Value unknown();

struct Cube {
    uint8_t positive, negative;
};

// every prime implicant of the function and of its complement, which makes
// three-valued evaluation exact: an output is known only where every
// completion of the unknown inputs agrees
struct Cover {
    int inputs = 0;
    Table table;
    std::vector<Cube> on, off;
};

Cover make_cover(const Table &table);

enum class Source { Random, Memory, Unknown, Zero, One, Hold, ScanEnable, Clock };

struct SourceNode {
    int node;
    Source kind;
    uint64_t hash;
    int value = 0;   // Hold
    int clock = 0;   // Clock: 0 first, 1 second
};

struct Unit {
    int out = -1;        // -1 for the capture of a chain flop
    int cover = 0;
    int first = 0, count = 0;
    int instance = -1;
    int level = 0;
    int flop = -1;       // chain flop observed by this unit
};

struct Site {
    int instance;
    int pin;             // index in the cell's pins
    bool output;
    std::vector<int> nodes;    // output: the level node and the edge node of its net
    std::vector<int> readers;  // input: the units that read the pin
    bool clock_path = false, gate_enable = false, tie = false;
};

struct Segment {
    int chain = -1, position = 0, parity = 0;  // flops ahead of the site, inversions to the next scan input
};

struct ChainFlop {
    int instance;
    int chain, position;   // position from 1, from scan_in
    int unit;              // capture unit
    int scan_operand;      // operand of the capture unit that is the scan input
    int state;
};

struct Chain {
    int clock = 0;
    std::vector<int> flops;  // ChainFlop indices from scan_in to scan_out
};

struct Model {
    Netlist netlist;
    std::map<std::string, Cell> cells;
    std::vector<const Cell *> instance_cell;

    int node_count = 0;
    std::vector<std::string> node_name;
    std::vector<int> net_node;  // by net index
    std::unordered_map<std::string, int> net_index;
    int zero_node = -1, one_node = -1, unknown_node = -1;
    std::vector<int> edge_node;  // by net index, -1 off the clock trees

    std::vector<Unit> units;
    std::vector<int> operand_node, operand_site;
    std::vector<uint8_t> operand_edge;
    std::vector<Cover> covers;
    std::vector<int> order;               // units by level
    std::vector<int> fanout_first, fanout;  // node to units
    std::vector<int> producer;
    std::vector<uint8_t> observed_output;  // node drives a primary output
    std::vector<SourceNode> sources;

    std::vector<Site> sites;
    std::vector<ChainFlop> chain_flops;
    std::vector<Chain> chains;
    std::vector<Segment> segment;          // by site
    std::vector<uint8_t> reach_observed, reach_without_gate, reach_memory;  // by site

    std::vector<std::pair<int, int>> gate_enables;  // instance, enable node
    std::vector<std::string> clocks;
    int other_flops = 0, clock_data_loads = 0, undriven = 0, memory_outputs = 0, memory_inputs = 0, excluded = 0;
    int memory_pins = 0;
};

struct Options {
    std::string netlist, liberty, report, out;
    std::vector<std::string> macros, clocks;
    std::vector<std::pair<std::string, int>> holds;
    std::string scan_enable;
    int patterns = 4096, threads = 4;
    uint64_t seed = 1;
    int dump_patterns = 8, sample_every = 997;
    std::vector<std::string> explain;
};

Model build_model(const Options &options);
uint64_t name_hash(const std::string &text);
