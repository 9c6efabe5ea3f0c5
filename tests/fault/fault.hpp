#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// liberty

struct Attribute {
    std::string name;
    std::vector<std::string> values;
    int line = 0;
};

struct Group {
    std::string type;
    std::vector<std::string> names;
    std::vector<Attribute> attributes;
    std::vector<Group> groups;
    int line = 0;

    const Attribute *find(const std::string &name) const;
    std::string value(const std::string &name, const std::string &otherwise = "") const;
};

Group read_liberty(const std::string &path);

// a Boolean function of at most six variables as a truth table: bit m holds
// the value for the assignment in which variable i takes bit i of m
struct Table {
    int inputs = 0;
    uint64_t bits = 0;
    bool at(unsigned m) const { return (bits >> m) & 1; }
};

Table parse_function(const std::string &text, const std::vector<std::string> &variables,
                     const std::string &where);

enum class Kind { Combinational, Flop, ClockGate, Macro, Excluded, Unsupported };
enum class Direction { Input, Output, Internal, Inout };

struct Pin {
    std::string name;
    Direction direction = Direction::Input;
    int width = 1;             // bus pins of macros
    std::string function;      // outputs of combinational cells, flops
    std::string state_function;
    std::string signal_type;   // from test_cell
    bool clock = false;
    bool gate_clock = false, gate_enable = false, gate_test = false;
};

struct Cell {
    std::string name;
    Kind kind = Kind::Unsupported;
    std::string reason;        // why a cell is excluded or unsupported
    std::vector<Pin> pins;
    // flops
    std::string clocked_on, next_state, clear, preset, state, state_inverted;
    // clock gates
    std::vector<std::string> table_inputs;
    std::string table_state;
    std::vector<std::string> table_rows;

    int pin_index(const std::string &pin) const;
    std::vector<std::string> inputs() const;
};

std::map<std::string, Cell> read_cells(const Group &library, Kind macro_or_standard);

// netlist

struct Connection {
    std::string pin;
    std::vector<std::string> nets;  // most significant bit first; "" is an open bit
    int line = 0;
};

struct Instance {
    std::string cell, name;
    std::vector<Connection> connections;
    int line = 0;
};

struct Netlist {
    std::string module;
    std::vector<std::string> inputs, outputs;  // bits of the ports
    std::vector<std::string> nets;             // every declared bit
    std::vector<Instance> instances;
    std::vector<std::pair<std::string, std::string>> assigns;  // target, source
};

Netlist read_netlist(const std::string &path);

// shown without the escape, as in the chain report
std::string plain_name(const std::string &name);
