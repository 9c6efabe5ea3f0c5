#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <functional>
#include <iostream>
#include <queue>
#include <set>
#include <sstream>

Value constant(int bit) {
    Value value;
    for (int w = 0; w < WORDS; ++w)
        (bit ? value.one : value.zero)[w] = ~0ull;
    return value;
}

Value unknown() { return Value(); }

uint64_t name_hash(const std::string &text) {
    uint64_t hash = 1469598103934665603ull;
    for (unsigned char c : text) {
        hash ^= c;
        hash *= 1099511628211ull;
    }
    return hash;
}

Cover make_cover(const Table &table) {
    Cover cover;
    cover.inputs = table.inputs;
    cover.table = table;
    int n = table.inputs;
    auto implicant = [&](unsigned positive, unsigned negative, bool polarity) {
        for (unsigned m = 0; m < (1u << n); ++m)
            if ((m & positive) == positive && (~m & negative) == negative && table.at(m) != polarity)
                return false;
        return true;
    };
    std::vector<std::pair<unsigned, unsigned>> cubes;
    std::function<void(int, unsigned, unsigned)> walk = [&](int i, unsigned positive, unsigned negative) {
        if (i == n) {
            cubes.push_back({positive, negative});
            return;
        }
        walk(i + 1, positive, negative);
        walk(i + 1, positive | 1u << i, negative);
        walk(i + 1, positive, negative | 1u << i);
    };
    walk(0, 0, 0);
    for (bool polarity : {true, false}) {
        for (auto [positive, negative] : cubes) {
            if (!implicant(positive, negative, polarity))
                continue;
            bool prime = true;
            for (int i = 0; i < n && prime; ++i) {
                if ((positive >> i) & 1)
                    prime = !implicant(positive & ~(1u << i), negative, polarity);
                else if ((negative >> i) & 1)
                    prime = !implicant(positive, negative & ~(1u << i), polarity);
            }
            if (prime)
                (polarity ? cover.on : cover.off).push_back({uint8_t(positive), uint8_t(negative)});
        }
    }
    return cover;
}

namespace {

struct Builder {
    const Options &options;
    Model &m;
    std::map<std::string, int> cover_index;
    std::vector<std::vector<std::pair<int, int>>> loads;  // by net: instance, pin
    std::vector<int> driver_instance, driver_pin;         // by net
    std::vector<std::vector<int>> instance_nets;          // by instance and pin: net index or -1 (scalar pins)
    std::vector<std::vector<int>> instance_sites;         // by instance and pin: site index or -1
    std::vector<int> clock_of_net, parity_of_net;         // clock trees

    Builder(const Options &o, Model &model) : options(o), m(model) {}

    [[noreturn]] void fail(const std::string &message) { throw Error(options.netlist + ": " + message); }

    int add_node(const std::string &name) {
        m.node_name.push_back(name);
        return m.node_count++;
    }

    int cover(const Table &table) {
        std::string key = std::to_string(table.inputs) + ":" + std::to_string(table.bits);
        auto found = cover_index.find(key);
        if (found != cover_index.end())
            return found->second;
        m.covers.push_back(make_cover(table));
        return cover_index[key] = static_cast<int>(m.covers.size()) - 1;
    }

    int add_unit(int out, const Table &table, const std::vector<int> &nodes, const std::vector<int> &sites,
                 const std::vector<uint8_t> &edges, int instance) {
        if (static_cast<int>(nodes.size()) != table.inputs)
            fail("internal: operand count");
        Unit unit;
        unit.out = out;
        unit.cover = cover(table);
        unit.first = static_cast<int>(m.operand_node.size());
        unit.count = table.inputs;
        unit.instance = instance;
        for (size_t i = 0; i < nodes.size(); ++i) {
            m.operand_node.push_back(nodes[i]);
            m.operand_site.push_back(sites[i]);
            m.operand_edge.push_back(edges[i]);
        }
        m.units.push_back(unit);
        int index = static_cast<int>(m.units.size()) - 1;
        for (int site : sites)
            if (site >= 0 && std::find(m.sites[site].readers.begin(), m.sites[site].readers.end(), index) ==
                                 m.sites[site].readers.end())
                m.sites[site].readers.push_back(index);
        if (out >= 0) {
            if (m.producer[out] >= 0)
                fail("node " + m.node_name[out] + " has two drivers");
            m.producer[out] = index;
        }
        return index;
    }

    std::string where(int instance) const {
        const Instance &inst = m.netlist.instances[instance];
        return "line " + std::to_string(inst.line) + ", " + inst.cell + " " + plain_name(inst.name);
    }

    int level_node(int instance, int pin) {
        int net = instance_nets[instance][pin];
        return net < 0 ? m.unknown_node : m.net_node[net];
    }

    // one-input cells whose output follows or inverts the input: -1 otherwise
    static int repeater(const Cell &cell) {
        if (cell.kind != Kind::Combinational)
            return -1;
        std::vector<std::string> inputs = cell.inputs();
        int outputs = 0;
        std::string function;
        for (const Pin &pin : cell.pins)
            if (pin.direction == Direction::Output) {
                ++outputs;
                function = pin.function;
            }
        if (inputs.size() != 1 || outputs != 1)
            return -1;
        Table table = parse_function(function, inputs, "cell " + cell.name);
        if (table.bits == 2)
            return 0;
        if (table.bits == 1)
            return 1;
        return -1;
    }

    int output_pin(const Cell &cell) const {
        for (size_t i = 0; i < cell.pins.size(); ++i)
            if (cell.pins[i].direction == Direction::Output)
                return static_cast<int>(i);
        return -1;
    }

    void connect() {
        const Netlist &n = m.netlist;
        for (size_t i = 0; i < n.nets.size(); ++i) {
            if (m.net_index.count(n.nets[i]))
                continue;
            m.net_index[n.nets[i]] = static_cast<int>(i);
        }
        m.net_node.assign(n.nets.size(), -1);
        for (size_t i = 0; i < n.nets.size(); ++i)
            if (m.net_index[n.nets[i]] == static_cast<int>(i))
                m.net_node[i] = add_node(plain_name(n.nets[i]));
        m.zero_node = add_node("constant 0");
        m.one_node = add_node("constant 1");
        m.unknown_node = add_node("unknown");
        loads.assign(n.nets.size(), {});
        driver_instance.assign(n.nets.size(), -1);
        driver_pin.assign(n.nets.size(), -1);

        m.instance_cell.resize(n.instances.size());
        instance_nets.resize(n.instances.size());
        instance_sites.resize(n.instances.size());
        std::set<std::string> names;
        for (size_t i = 0; i < n.instances.size(); ++i) {
            const Instance &inst = n.instances[i];
            if (!names.insert(inst.name).second)
                fail("instance " + inst.name + " appears twice");
            auto found = m.cells.find(inst.cell);
            if (found == m.cells.end())
                fail(where(i) + ": no liberty cell " + inst.cell);
            const Cell &cell = found->second;
            m.instance_cell[i] = &cell;
            if (cell.kind == Kind::Unsupported)
                fail(where(i) + ": the cell cannot be simulated (" + cell.reason + ")");
            instance_nets[i].assign(cell.pins.size(), -1);
            instance_sites[i].assign(cell.pins.size(), -1);
            for (const Connection &connection : inst.connections) {
                int pin = cell.pin_index(connection.pin);
                if (pin < 0)
                    fail(where(i) + ": cell " + cell.name + " has no pin " + connection.pin);
                const Pin &p = cell.pins[pin];
                if (p.direction == Direction::Internal)
                    fail(where(i) + ": pin " + connection.pin + " is internal");
                if (connection.nets.empty())
                    continue;
                if (static_cast<int>(connection.nets.size()) != p.width)
                    fail(where(i) + ": pin " + connection.pin + " takes " + std::to_string(p.width) + " bits, " +
                         std::to_string(connection.nets.size()) + " given");
                for (const std::string &net_name : connection.nets) {
                    if (net_name == "1'b0" || net_name == "1'b1") {
                        if (p.direction == Direction::Output)
                            fail(where(i) + ": output " + connection.pin + " tied to a constant");
                        fail(where(i) + ": constant on pin " + connection.pin +
                             "; constants in connections are not supported");
                    }
                    int net = m.net_index.at(net_name);
                    if (p.width == 1)
                        instance_nets[i][pin] = net;
                    if (p.direction == Direction::Output) {
                        if (driver_instance[net] >= 0)
                            fail("net " + net_name + " has two drivers");
                        driver_instance[net] = static_cast<int>(i);
                        driver_pin[net] = pin;
                    } else {
                        loads[net].push_back({static_cast<int>(i), pin});
                    }
                }
            }
            if (cell.kind == Kind::Macro) {
                for (const Connection &connection : inst.connections) {
                    const Pin &p = cell.pins[cell.pin_index(connection.pin)];
                    m.memory_pins += p.width;
                }
                continue;
            }
            if (cell.kind == Kind::Excluded) {
                ++m.excluded;
                continue;
            }
            for (size_t pin = 0; pin < cell.pins.size(); ++pin) {
                if (cell.pins[pin].direction == Direction::Internal)
                    continue;
                if (cell.pins[pin].width != 1)
                    fail(where(i) + ": bus pin on a logic cell");
                Site site;
                site.instance = static_cast<int>(i);
                site.pin = static_cast<int>(pin);
                site.output = cell.pins[pin].direction == Direction::Output;
                instance_sites[i][pin] = static_cast<int>(m.sites.size());
                m.sites.push_back(site);
            }
        }
        for (const std::string &port : n.inputs) {
            int net = m.net_index.at(port);
            if (driver_instance[net] >= 0)
                fail("input port " + port + " is driven inside the block");
            driver_instance[net] = -2;
        }
        for (const auto &[target, source] : n.assigns) {
            int net = m.net_index.at(target);
            if (driver_instance[net] != -1)
                fail("net " + target + " has two drivers");
            driver_instance[net] = -3;
        }
    }

    void trace_clocks() {
        const Netlist &n = m.netlist;
        clock_of_net.assign(n.nets.size(), -1);
        parity_of_net.assign(n.nets.size(), 0);
        m.edge_node.assign(n.nets.size(), -1);
        for (size_t c = 0; c < options.clocks.size(); ++c) {
            auto found = m.net_index.find(options.clocks[c]);
            if (found == m.net_index.end() || driver_instance[found->second] != -2)
                fail("clock " + options.clocks[c] + " is not an input port");
            std::vector<int> work{found->second};
            clock_of_net[found->second] = static_cast<int>(c);
            while (!work.empty()) {
                int net = work.back();
                work.pop_back();
                m.edge_node[net] = add_node("edge of " + plain_name(n.nets[net]));
                for (auto [instance, pin] : loads[net]) {
                    const Cell &cell = *m.instance_cell[instance];
                    int next = -1, parity = parity_of_net[net];
                    int inverts = repeater(cell);
                    if (inverts >= 0) {
                        next = instance_nets[instance][output_pin(cell)];
                        parity ^= inverts;
                    } else if (cell.kind == Kind::ClockGate && cell.pins[pin].gate_clock) {
                        for (size_t p = 0; p < cell.pins.size(); ++p)
                            if (cell.pins[p].direction == Direction::Output)
                                next = instance_nets[instance][p];
                    } else if ((cell.kind == Kind::Flop && cell.pins[pin].name == cell.clocked_on) ||
                               cell.kind == Kind::Macro) {
                        continue;
                    } else {
                        ++m.clock_data_loads;
                        continue;
                    }
                    if (next < 0)
                        continue;
                    if (clock_of_net[next] >= 0) {
                        if (clock_of_net[next] != static_cast<int>(c) || parity_of_net[next] != parity)
                            fail("clock net " + n.nets[next] + " is reached twice");
                        continue;
                    }
                    clock_of_net[next] = static_cast<int>(c);
                    parity_of_net[next] = parity;
                    work.push_back(next);
                }
            }
        }
    }

    void build_units() {
        const Netlist &n = m.netlist;
        m.producer.assign(m.node_count + 4 * n.instances.size() + 16, -1);
        auto node_for = [&](const std::string &name) {
            int node = add_node(name);
            if (static_cast<int>(m.producer.size()) <= node)
                m.producer.resize(node * 2, -1);
            return node;
        };

        for (size_t i = 0; i < n.instances.size(); ++i) {
            const Cell &cell = *m.instance_cell[i];
            const std::vector<int> &sites = instance_sites[i];
            std::string name = plain_name(n.instances[i].name);
            if (cell.kind == Kind::Combinational) {
                std::vector<std::string> inputs = cell.inputs();
                std::vector<int> nodes, site_list;
                std::vector<uint8_t> edges;
                for (const std::string &input : inputs) {
                    int pin = cell.pin_index(input);
                    nodes.push_back(level_node(i, pin));
                    site_list.push_back(sites[pin]);
                    edges.push_back(0);
                }
                int inverts = repeater(cell);
                for (size_t pin = 0; pin < cell.pins.size(); ++pin) {
                    if (cell.pins[pin].direction != Direction::Output)
                        continue;
                    Table table = parse_function(cell.pins[pin].function, inputs, "cell " + cell.name);
                    if (inputs.empty())
                        m.sites[sites[pin]].tie = true;
                    int net = instance_nets[i][pin];
                    if (net < 0)
                        continue;
                    add_unit(m.net_node[net], table, nodes, site_list, edges, i);
                    if (m.edge_node[net] >= 0 && inverts >= 0) {
                        int in = instance_nets[i][cell.pin_index(inputs[0])];
                        Table pass{1, 2};
                        add_unit(m.edge_node[net], pass, {m.edge_node[in]}, {site_list[0]}, {1}, i);
                        m.sites[site_list[0]].clock_path = true;
                        m.sites[sites[pin]].clock_path = true;
                    }
                }
            } else if (cell.kind == Kind::Flop) {
                int state = node_for("state of " + name);
                for (size_t pin = 0; pin < cell.pins.size(); ++pin) {
                    if (cell.pins[pin].direction != Direction::Output)
                        continue;
                    int net = instance_nets[i][pin];
                    if (net < 0)
                        continue;
                    Table table = parse_function(cell.pins[pin].function, {cell.state}, "cell " + cell.name);
                    add_unit(m.net_node[net], table, {state}, {-1}, {0}, i);
                }
                flop_state[i] = state;
            } else if (cell.kind == Kind::ClockGate) {
                gate(i, cell, sites, name, node_for);
            }
        }
        for (const auto &[target, source] : n.assigns) {
            Table pass{1, 2};
            add_unit(m.net_node[m.net_index.at(target)], pass, {m.net_node[m.net_index.at(source)]}, {-1}, {0}, -1);
        }
    }

    std::map<int, int> flop_state;

    template <class NodeFor>
    void gate(int i, const Cell &cell, const std::vector<int> &sites, const std::string &name, NodeFor node_for) {
        std::string place = "cell " + cell.name;
        int clock_pin = -1, output = -1;
        for (size_t p = 0; p < cell.pins.size(); ++p) {
            if (cell.pins[p].gate_clock)
                clock_pin = p;
            if (cell.pins[p].direction == Direction::Output)
                output = p;
            if (cell.pins[p].gate_enable)
                m.sites[sites[p]].gate_enable = true;
        }
        if (clock_pin < 0 || output < 0 || cell.pins[output].state_function.empty())
            throw Error(place + ": clock gate without clock pin or state function");

        // the statetable as a function of its inputs and the present state
        std::vector<std::string> variables = cell.table_inputs;
        variables.push_back(cell.table_state);
        int k = static_cast<int>(cell.table_inputs.size());
        Table latch{k + 1, 0};
        for (unsigned mterm = 0; mterm < (1u << (k + 1)); ++mterm) {
            int result = -1;
            for (const std::string &row : cell.table_rows) {
                std::vector<std::string> fields;
                std::string field;
                for (char c : row) {
                    if (c == ':') {
                        fields.push_back(field);
                        field.clear();
                    } else {
                        field += c;
                    }
                }
                fields.push_back(field);
                if (fields.size() != 3)
                    throw Error(place + ": statetable row '" + row + "' has no three fields");
                std::istringstream in(fields[0]), present(fields[1]), next(fields[2]);
                std::vector<std::string> levels;
                for (std::string word; in >> word;)
                    levels.push_back(word);
                std::string now, then;
                present >> now;
                next >> then;
                if (static_cast<int>(levels.size()) != k)
                    throw Error(place + ": statetable row '" + row + "' has the wrong number of inputs");
                levels.push_back(now);
                bool match = true;
                for (int v = 0; v <= k; ++v) {
                    const std::string &level = levels[v];
                    int bit = (mterm >> v) & 1;
                    if (level == "-")
                        continue;
                    if (level != "L" && level != "H")
                        throw Error(place + ": statetable level '" + level + "' is not supported");
                    match &= (level == "H") == bit;
                }
                if (!match)
                    continue;
                int value;
                if (then == "L")
                    value = 0;
                else if (then == "H")
                    value = 1;
                else if (then == "N")
                    value = (mterm >> k) & 1;
                else
                    throw Error(place + ": statetable next state '" + then + "' is not supported");
                if (result >= 0 && result != value)
                    throw Error(place + ": statetable rows disagree");
                result = value;
            }
            if (result < 0)
                throw Error(place + ": statetable leaves a case open");
            if (result)
                latch.bits |= 1ull << mterm;
        }

        int enable = node_for("enable of " + name);
        m.gate_enables.push_back({i, enable});
        std::vector<int> nodes, site_list;
        std::vector<uint8_t> edges;
        for (const std::string &input : cell.table_inputs) {
            int pin = cell.pin_index(input);
            if (pin < 0)
                throw Error(place + ": statetable input " + input + " is not a pin");
            nodes.push_back(level_node(i, pin));
            site_list.push_back(sites[pin]);
            edges.push_back(0);
        }
        // the state before the capture cycle is not known
        nodes.push_back(m.unknown_node);
        site_list.push_back(-1);
        edges.push_back(0);
        add_unit(enable, latch, nodes, site_list, edges, i);

        int clock_net = instance_nets[i][clock_pin], out_net = instance_nets[i][output];
        Table level = parse_function(cell.pins[output].state_function, {cell.pins[clock_pin].name, cell.table_state},
                                     place);
        if (out_net >= 0)
            add_unit(m.net_node[out_net], level, {level_node(i, clock_pin), enable}, {sites[clock_pin], -1}, {0, 0},
                     i);
        // the edge passes where the output follows the clock
        Table edge{2, 0};
        for (int state = 0; state < 2; ++state) {
            bool high = level.at(1 | state << 1), low = level.at(state << 1);
            if (high == low)
                continue;
            if (!high)
                throw Error(place + ": the clock gate inverts the clock");
            edge.bits |= 1ull << (1 | state << 1);
        }
        m.sites[sites[clock_pin]].clock_path = true;
        m.sites[sites[output]].clock_path = true;
        if (out_net >= 0 && m.edge_node[out_net] >= 0) {
            int in_edge = clock_net >= 0 && m.edge_node[clock_net] >= 0 ? m.edge_node[clock_net] : m.zero_node;
            add_unit(m.edge_node[out_net], edge, {in_edge, enable}, {sites[clock_pin], -1}, {1, 0}, i);
        }
    }

    // the capture of a chain flop: clear, then preset, then the clock edge
    void capture_unit(int i, int chain_flop) {
        const Cell &cell = *m.instance_cell[i];
        std::string place = "cell " + cell.name;
        int clock_pin = cell.pin_index(cell.clocked_on);
        if (clock_pin < 0 || cell.pins[clock_pin].direction != Direction::Input)
            throw Error(place + ": clocked_on \"" + cell.clocked_on + "\" is not one input pin");
        std::vector<std::string> inputs;
        std::vector<int> nodes, site_list;
        std::vector<uint8_t> edges;
        int scan = -1;
        for (size_t p = 0; p < cell.pins.size(); ++p) {
            if (cell.pins[p].direction != Direction::Input || static_cast<int>(p) == clock_pin)
                continue;
            if (cell.pins[p].signal_type == "test_scan_in")
                scan = static_cast<int>(inputs.size());
            inputs.push_back(cell.pins[p].name);
            nodes.push_back(level_node(i, p));
            site_list.push_back(instance_sites[i][p]);
            edges.push_back(0);
        }
        if (scan < 0)
            throw Error(place + ": no scan input in the test view");
        int k = static_cast<int>(inputs.size());
        if (k + 2 > 6)
            throw Error(place + ": too many inputs");
        Table next = parse_function(cell.next_state, inputs, place);
        Table clear = cell.clear.empty() ? Table{k, 0} : parse_function(cell.clear, inputs, place);
        Table preset = cell.preset.empty() ? Table{k, 0} : parse_function(cell.preset, inputs, place);
        Table capture{k + 2, 0};
        for (unsigned mterm = 0; mterm < (1u << (k + 2)); ++mterm) {
            unsigned in = mterm & ((1u << k) - 1);
            bool edge = (mterm >> k) & 1, old = (mterm >> (k + 1)) & 1;
            if (clear.at(in) && preset.at(in))
                throw Error(place + ": clear and preset together are not supported");
            bool value = clear.at(in) ? false : preset.at(in) ? true : edge ? next.at(in) : old;
            if (value)
                capture.bits |= 1ull << mterm;
        }
        int clock_net = instance_nets[i][clock_pin];
        int edge_node = clock_net >= 0 && m.edge_node[clock_net] >= 0 ? m.edge_node[clock_net] : m.zero_node;
        nodes.push_back(edge_node);
        site_list.push_back(instance_sites[i][clock_pin]);
        edges.push_back(1);
        nodes.push_back(flop_state.at(i));
        site_list.push_back(-1);
        edges.push_back(0);
        int unit = add_unit(-1, capture, nodes, site_list, edges, i);
        m.units[unit].flop = chain_flop;
        m.chain_flops[chain_flop].unit = unit;
        m.chain_flops[chain_flop].scan_operand = scan;
        m.chain_flops[chain_flop].state = flop_state.at(i);
    }

    // chains: scan_in through repeaters to one scan input, flop by flop, to scan_out
    void trace_chains(std::map<int, int> &chain_flop_of) {
        const Netlist &n = m.netlist;
        std::vector<std::string> lines;
        std::ifstream report(options.report);
        if (!report)
            throw Error(options.report + ": cannot be read");
        for (std::string line; std::getline(report, line);)
            if (!line.empty())
                lines.push_back(line);
        if (lines.empty())
            throw Error(options.report + ": no chains");
        m.segment.assign(m.sites.size(), Segment());
        std::set<int> in_chain;
        for (size_t c = 0; c < lines.size(); ++c) {
            std::istringstream words(lines[c]);
            std::vector<std::string> w;
            for (std::string word; words >> word;)
                w.push_back(word);
            if (w.size() != 10 || w[0] != "chain" || w[2] != "clock" || w[4] != "length" || w[6] != "first" ||
                w[8] != "last" || w[1] != std::to_string(c))
                throw Error(options.report + ": unreadable line: " + lines[c]);
            auto unescape = [](std::string text) {
                text.erase(std::remove(text.begin(), text.end(), '\\'), text.end());
                return text;
            };
            auto clock = std::find(options.clocks.begin(), options.clocks.end(), w[3]);
            if (clock == options.clocks.end())
                throw Error(options.report + ": chain " + w[1] + " on unknown clock " + w[3]);
            Chain chain;
            chain.clock = static_cast<int>(clock - options.clocks.begin());

            std::string in_port = "scan_in[" + std::to_string(c) + "]", out_port = "scan_out[" + std::to_string(c) + "]";
            if (!m.net_index.count(in_port) || !m.net_index.count(out_port))
                fail("no port " + in_port + " or " + out_port);
            int net = m.net_index.at(in_port);
            int from_site = -1, position = 0;
            std::vector<int> members;
            std::set<int> out_ports;
            for (const std::string &port : n.outputs)
                out_ports.insert(m.net_index.at(port));
            while (true) {
                // breadth-first through repeaters, keeping the way back
                std::map<int, std::pair<int, int>> back;  // net: previous net, instance
                std::map<int, int> parity{{net, 0}};
                std::vector<int> work{net};
                std::vector<std::pair<int, int>> targets;  // instance, net of its scan input
                std::vector<int> ports;
                for (size_t at = 0; at < work.size(); ++at) {
                    int here = work[at];
                    if (out_ports.count(here))
                        ports.push_back(here);
                    for (auto [instance, pin] : loads[here]) {
                        const Cell &cell = *m.instance_cell[instance];
                        if (cell.kind == Kind::Flop && cell.pins[pin].signal_type == "test_scan_in") {
                            targets.push_back({instance, here});
                            continue;
                        }
                        int inverts = repeater(cell);
                        if (inverts < 0)
                            continue;
                        int next = instance_nets[instance][output_pin(cell)];
                        if (next < 0 || parity.count(next))
                            continue;
                        parity[next] = parity[here] ^ inverts;
                        back[next] = {here, instance};
                        work.push_back(next);
                    }
                }
                int end_net;
                int next_flop = -1;
                if (targets.size() > 1)
                    fail("chain " + std::to_string(c) + ": " + n.nets[net] + " reaches " +
                         std::to_string(targets.size()) + " scan inputs");
                if (targets.size() == 1) {
                    next_flop = targets[0].first;
                    end_net = targets[0].second;
                } else {
                    // the last flop may also drive a functional output through repeaters
                    end_net = m.net_index.at(out_port);
                    if (std::find(ports.begin(), ports.end(), end_net) == ports.end())
                        fail("chain " + std::to_string(c) + " ends after " + std::to_string(members.size()) +
                             " flops away from " + out_port);
                }
                if (parity[end_net])
                    fail("chain " + std::to_string(c) + ": inverted link after flop " + std::to_string(position));
                // the sites of the link and their inversions to its end
                auto mark = [&](int site, int inversions) {
                    if (site < 0)
                        return;
                    if (m.segment[site].chain >= 0)
                        fail("a site lies on two scan links");
                    m.segment[site] = {static_cast<int>(c), position, inversions};
                };
                mark(from_site, 0);
                for (int here = end_net; here != net;) {
                    auto [previous, instance] = back.at(here);
                    const Cell &cell = *m.instance_cell[instance];
                    int out_pin = output_pin(cell), in_pin = cell.pin_index(cell.inputs()[0]);
                    int rest = parity[end_net] ^ parity[here];
                    mark(instance_sites[instance][out_pin], rest);
                    mark(instance_sites[instance][in_pin], rest ^ repeater(cell));
                    here = previous;
                }
                if (next_flop < 0)
                    break;
                const Cell &cell = *m.instance_cell[next_flop];
                for (size_t p = 0; p < cell.pins.size(); ++p)
                    if (cell.pins[p].signal_type == "test_scan_in")
                        mark(instance_sites[next_flop][p], 0);
                if (!in_chain.insert(next_flop).second)
                    fail("chain " + std::to_string(c) + " loops back to " + n.instances[next_flop].name);
                members.push_back(next_flop);
                ++position;
                // on along the output that carries the state itself
                int q = -1;
                for (size_t p = 0; p < cell.pins.size(); ++p)
                    if (cell.pins[p].direction == Direction::Output && cell.pins[p].function == cell.state)
                        q = static_cast<int>(p);
                if (q < 0 || instance_nets[next_flop][q] < 0)
                    fail(plain_name(n.instances[next_flop].name) + " has no output of its state");
                net = instance_nets[next_flop][q];
                from_site = instance_sites[next_flop][q];
            }
            if (members.empty())
                fail("chain " + std::to_string(c) + " has no flop");
            std::string first = plain_name(n.instances[members.front()].name);
            std::string last = plain_name(n.instances[members.back()].name);
            if (std::to_string(members.size()) != w[5] || first != unescape(w[7]) || last != unescape(w[9]))
                throw Error("chain " + std::to_string(c) + ": traced length " + std::to_string(members.size()) +
                            " first " + first + " last " + last + ", report: " + lines[c]);
            for (size_t k = 0; k < members.size(); ++k) {
                ChainFlop flop;
                flop.instance = members[k];
                flop.chain = static_cast<int>(c);
                flop.position = static_cast<int>(k) + 1;
                chain_flop_of[members[k]] = static_cast<int>(m.chain_flops.size());
                chain.flops.push_back(static_cast<int>(m.chain_flops.size()));
                m.chain_flops.push_back(flop);
                const Cell &cell = *m.instance_cell[members[k]];
                int clock_net = instance_nets[members[k]][cell.pin_index(cell.clocked_on)];
                if (clock_net < 0 || clock_of_net[clock_net] != chain.clock || parity_of_net[clock_net])
                    fail("chain " + std::to_string(c) + ": " + plain_name(n.instances[members[k]].name) +
                         " is not clocked by the rising edge of " + w[3]);
            }
            m.chains.push_back(chain);
        }
    }

    void sources() {
        const Netlist &n = m.netlist;
        std::set<std::string> held;
        for (const auto &[port, value] : options.holds) {
            if (!m.net_index.count(port) || driver_instance[m.net_index.at(port)] != -2)
                fail("held input " + port + " is not an input port");
            held.insert(port);
        }
        if (!m.net_index.count(options.scan_enable) || driver_instance[m.net_index.at(options.scan_enable)] != -2)
            fail("scan enable " + options.scan_enable + " is not an input port");
        for (const std::string &port : n.inputs) {
            int node = m.net_node[m.net_index.at(port)];
            SourceNode source{node, Source::Random, name_hash("input " + port)};
            for (const auto &[name, value] : options.holds)
                if (name == port) {
                    source.kind = Source::Hold;
                    source.value = value;
                }
            if (port == options.scan_enable)
                source.kind = Source::ScanEnable;
            auto clock = std::find(options.clocks.begin(), options.clocks.end(), port);
            if (clock != options.clocks.end()) {
                source.kind = Source::Zero;
                m.sources.push_back(source);
                m.sources.push_back({m.edge_node[m.net_index.at(port)], Source::Clock, 0, 0,
                                     static_cast<int>(clock - options.clocks.begin())});
                continue;
            }
            m.sources.push_back(source);
        }
        m.sources.push_back({m.zero_node, Source::Zero, 0});
        m.sources.push_back({m.one_node, Source::One, 0});
        m.sources.push_back({m.unknown_node, Source::Unknown, 0});
        for (const auto &[instance, state] : flop_state) {
            bool chain = false;
            for (const ChainFlop &flop : m.chain_flops)
                chain |= flop.instance == instance;
            std::string name = plain_name(n.instances[instance].name);
            m.sources.push_back({state, chain ? Source::Random : Source::Unknown, name_hash("load " + name)});
            m.other_flops += !chain;
        }
        for (size_t i = 0; i < n.instances.size(); ++i) {
            const Cell &cell = *m.instance_cell[i];
            if (cell.kind != Kind::Macro)
                continue;
            for (const Connection &connection : n.instances[i].connections) {
                const Pin &pin = cell.pins[cell.pin_index(connection.pin)];
                for (const std::string &net : connection.nets) {
                    if (pin.direction == Direction::Output) {
                        m.sources.push_back({m.net_node[m.net_index.at(net)], Source::Memory, name_hash("memory " + net)});
                        ++m.memory_outputs;
                    } else {
                        ++m.memory_inputs;
                    }
                }
            }
        }
        for (size_t net = 0; net < n.nets.size(); ++net) {
            if (m.net_node[net] < 0 || driver_instance[net] != -1)
                continue;
            bool output = std::find(n.outputs.begin(), n.outputs.end(), n.nets[net]) != n.outputs.end();
            if (!loads[net].empty() || output) {
                m.sources.push_back({m.net_node[net], Source::Unknown, 0});
                ++m.undriven;
            }
        }
        // every edge node away from a clock port has a unit
        for (size_t net = 0; net < n.nets.size(); ++net) {
            int edge = m.edge_node[net];
            if (edge < 0 || driver_instance[net] == -2)
                continue;
            if (m.producer[edge] < 0)
                m.sources.push_back({edge, Source::Zero, 0});
        }
    }

    void levelize() {
        m.producer.resize(m.node_count, -1);
        int count = m.node_count;
        std::vector<int> degree(count, 0);
        m.fanout_first.assign(count + 1, 0);
        for (const Unit &unit : m.units)
            for (int k = 0; k < unit.count; ++k)
                m.fanout_first[m.operand_node[unit.first + k] + 1]++;
        for (int i = 0; i < count; ++i)
            m.fanout_first[i + 1] += m.fanout_first[i];
        m.fanout.assign(m.fanout_first[count], 0);
        std::vector<int> fill(m.fanout_first.begin(), m.fanout_first.end() - 1);
        for (size_t u = 0; u < m.units.size(); ++u) {
            const Unit &unit = m.units[u];
            for (int k = 0; k < unit.count; ++k)
                m.fanout[fill[m.operand_node[unit.first + k]]++] = static_cast<int>(u);
        }
        std::vector<int> pending(m.units.size(), 0);
        std::vector<int> node_level(count, 0);
        std::vector<int> ready;
        for (size_t u = 0; u < m.units.size(); ++u) {
            const Unit &unit = m.units[u];
            for (int k = 0; k < unit.count; ++k)
                pending[u] += m.producer[m.operand_node[unit.first + k]] >= 0;
            if (!pending[u])
                ready.push_back(static_cast<int>(u));
        }
        int top = 0;
        for (size_t at = 0; at < ready.size(); ++at) {
            int u = ready[at];
            Unit &unit = m.units[u];
            int level = 0;
            for (int k = 0; k < unit.count; ++k)
                level = std::max(level, node_level[m.operand_node[unit.first + k]]);
            unit.level = level + 1;
            top = std::max(top, unit.level);
            if (unit.out < 0)
                continue;
            node_level[unit.out] = unit.level;
            for (int f = m.fanout_first[unit.out]; f < m.fanout_first[unit.out + 1]; ++f)
                if (--pending[m.fanout[f]] == 0)
                    ready.push_back(m.fanout[f]);
        }
        if (ready.size() != m.units.size())
            fail("combinational loop through " + std::to_string(m.units.size() - ready.size()) + " cells");
        for (Unit &unit : m.units)
            if (unit.out < 0)
                unit.level = top + 1;
        m.order.resize(m.units.size());
        for (size_t u = 0; u < m.units.size(); ++u)
            m.order[u] = static_cast<int>(u);
        std::stable_sort(m.order.begin(), m.order.end(),
                         [&](int a, int b) { return m.units[a].level < m.units[b].level; });
        // every node is driven once: a unit, a source or nothing at all
        std::vector<int> sourced(count, 0);
        for (const SourceNode &source : m.sources)
            if (sourced[source.node]++ || m.producer[source.node] >= 0)
                fail("node " + m.node_name[source.node] + " has two drivers");
        m.observed_output.assign(count, 0);
        for (const std::string &port : m.netlist.outputs)
            m.observed_output[m.net_node[m.net_index.at(port)]] = 1;
        for (int node = 0; node < count; ++node)
            if (!sourced[node] && m.producer[node] < 0 && m.fanout_first[node + 1] > m.fanout_first[node])
                fail("internal: node " + m.node_name[node] + " is read but never driven");
    }

    // which sites can reach an observed point at all, without a gate enable pin, or a memory input
    void reach() {
        int count = m.node_count;
        std::vector<uint8_t> all(count, 0), plain(count, 0), memory(count, 0);
        for (int node = 0; node < count; ++node)
            all[node] = plain[node] = m.observed_output[node];
        const Netlist &n = m.netlist;
        for (size_t i = 0; i < n.instances.size(); ++i)
            if (m.instance_cell[i]->kind == Kind::Macro)
                for (const Connection &connection : n.instances[i].connections)
                    if (m.instance_cell[i]->pins[m.instance_cell[i]->pin_index(connection.pin)].direction ==
                        Direction::Input)
                        for (const std::string &net : connection.nets)
                            memory[m.net_node[m.net_index.at(net)]] = 1;
        std::vector<uint8_t> unit_all(m.units.size()), unit_plain(m.units.size()), unit_memory(m.units.size());
        for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
            const Unit &unit = m.units[*it];
            bool a = unit.out < 0 || all[unit.out], p = unit.out < 0 || plain[unit.out];
            bool mem = unit.out >= 0 && memory[unit.out];
            unit_all[*it] = a;
            unit_plain[*it] = p;
            unit_memory[*it] = mem;
            for (int k = 0; k < unit.count; ++k) {
                int node = m.operand_node[unit.first + k], site = m.operand_site[unit.first + k];
                all[node] |= a;
                memory[node] |= mem;
                if (!(site >= 0 && m.sites[site].gate_enable))
                    plain[node] |= p;
            }
        }
        m.reach_observed.assign(m.sites.size(), 0);
        m.reach_without_gate.assign(m.sites.size(), 0);
        m.reach_memory.assign(m.sites.size(), 0);
        for (size_t s = 0; s < m.sites.size(); ++s) {
            Site &site = m.sites[s];
            int net = instance_nets[site.instance][site.pin];
            if (site.output) {
                if (net >= 0)
                    site.nodes.push_back(m.net_node[net]);
                if (net >= 0 && m.edge_node[net] >= 0 && m.producer[m.edge_node[net]] >= 0 &&
                    m.units[m.producer[m.edge_node[net]]].instance == site.instance)
                    site.nodes.push_back(m.edge_node[net]);
                for (int node : site.nodes) {
                    m.reach_observed[s] |= all[node];
                    m.reach_without_gate[s] |= plain[node];
                    m.reach_memory[s] |= memory[node];
                }
            } else {
                for (int u : site.readers) {
                    m.reach_observed[s] |= unit_all[u];
                    m.reach_without_gate[s] |= unit_plain[u] && !site.gate_enable;
                    m.reach_memory[s] |= unit_memory[u];
                }
            }
            // a flop's clock pin counts on the clock path when its net is a clock net
            const Cell &cell = *m.instance_cell[site.instance];
            if (cell.kind == Kind::Flop && cell.pins[site.pin].name == cell.clocked_on && net >= 0 &&
                m.edge_node[net] >= 0)
                site.clock_path = true;
        }
    }
};

}  // namespace

Model build_model(const Options &options) {
    Model m;
    m.clocks = options.clocks;
    Group library = read_liberty(options.liberty);
    m.cells = read_cells(library, Kind::Combinational);
    for (const std::string &path : options.macros) {
        Group macro = read_liberty(path);
        for (auto &[name, cell] : read_cells(macro, Kind::Macro)) {
            if (m.cells.count(name))
                throw Error(path + ": cell " + name + " is defined twice");
            m.cells[name] = cell;
        }
    }
    m.netlist = read_netlist(options.netlist);
    Builder builder(options, m);
    builder.connect();
    builder.trace_clocks();
    builder.build_units();
    std::map<int, int> chain_flop_of;
    builder.trace_chains(chain_flop_of);
    for (const auto &[instance, flop] : chain_flop_of)
        builder.capture_unit(instance, flop);
    builder.sources();
    builder.levelize();
    builder.reach();
    return m;
}
