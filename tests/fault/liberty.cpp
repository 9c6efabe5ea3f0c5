#include "fault.hpp"

#include <cctype>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

namespace {

struct Token {
    enum Type { Word, String, Symbol, End } type;
    std::string text;
    int line;
};

class Lexer {
public:
    Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Token next() {
        skip();
        if (at_ >= text_.size())
            return {Token::End, "", line_};
        char c = text_[at_];
        int line = line_;
        if (c == '"') {
            std::string value;
            ++at_;
            while (true) {
                if (at_ >= text_.size())
                    fail("unterminated string", line);
                char d = text_[at_];
                if (d == '"') {
                    ++at_;
                    break;
                }
                if (d == '\\' && continuation(at_ + 1)) {
                    at_ = continuation(at_ + 1);
                    ++line_;
                    continue;
                }
                if (d == '\n')
                    ++line_;
                value += d;
                ++at_;
            }
            return {Token::String, value, line};
        }
        if (std::string("(){}:;,").find(c) != std::string::npos) {
            ++at_;
            return {Token::Symbol, std::string(1, c), line};
        }
        std::string word;
        int depth = 0;
        while (at_ < text_.size()) {
            char d = text_[at_];
            if (d == '[')
                ++depth;
            else if (d == ']')
                --depth;
            else if (depth == 0 && (std::isspace(static_cast<unsigned char>(d)) ||
                                    std::string("(){}:;,\"").find(d) != std::string::npos))
                break;
            if ((d == '\\' && continuation(at_ + 1)) || (d == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*'))
                break;
            word += d;
            ++at_;
        }
        if (word.empty())
            fail(std::string("unexpected character '") + c + "'", line);
        return {Token::Word, word, line};
    }

    [[noreturn]] void fail(const std::string &message, int line) const {
        throw Error(path_ + ":" + std::to_string(line) + ": " + message);
    }

private:
    // position after a backslash-newline, or 0
    size_t continuation(size_t at) const {
        while (at < text_.size() && (text_[at] == ' ' || text_[at] == '\t' || text_[at] == '\r'))
            ++at;
        return at < text_.size() && text_[at] == '\n' ? at + 1 : 0;
    }

    void skip() {
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (c == '\n') {
                ++line_;
                ++at_;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                ++at_;
            } else if (c == '\\' && continuation(at_ + 1)) {
                at_ = continuation(at_ + 1);
                ++line_;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
                size_t end = text_.find("*/", at_ + 2);
                if (end == std::string::npos)
                    fail("unterminated comment", line_);
                for (size_t i = at_; i < end; ++i)
                    line_ += text_[i] == '\n';
                at_ = end + 2;
            } else {
                break;
            }
        }
    }

    const std::string &text_;
    std::string path_;
    size_t at_ = 0;
    int line_ = 1;
};

class Parser {
public:
    Parser(const std::string &text, const std::string &path) : lexer_(text, path) { advance(); }

    Group library() {
        Group top;
        statement(top);
        if (top.groups.size() != 1 || top.groups[0].type != "library")
            lexer_.fail("the file does not hold one library group", 1);
        if (current_.type != Token::End)
            lexer_.fail("text after the library group", current_.line);
        return top.groups[0];
    }

private:
    void advance() {
        previous_line_ = current_.line;
        current_ = lexer_.next();
    }

    bool symbol(const char *text) const { return current_.type == Token::Symbol && current_.text == text; }

    void expect(const char *text) {
        if (!symbol(text))
            lexer_.fail(std::string("expected '") + text + "', found '" + current_.text + "'", current_.line);
        advance();
    }

    // a missing semicolon is accepted only at the end of a line
    void end_of_statement() {
        if (symbol(";")) {
            advance();
            return;
        }
        if (current_.type == Token::End || symbol("}") || current_.line > previous_line_)
            return;
        lexer_.fail("expected ';', found '" + current_.text + "'", current_.line);
    }

    void statement(Group &parent) {
        if (current_.type != Token::Word)
            lexer_.fail("expected a name, found '" + current_.text + "'", current_.line);
        std::string name = current_.text;
        int line = current_.line;
        advance();
        if (symbol(":")) {
            advance();
            if (current_.type != Token::Word && current_.type != Token::String)
                lexer_.fail("attribute " + name + " has no value", line);
            Attribute attribute{name, {current_.text}, line};
            advance();
            // values such as "1.0 + 2" are not used by the kit and are refused
            end_of_statement();
            parent.attributes.push_back(attribute);
            return;
        }
        expect("(");
        std::vector<std::string> arguments;
        while (!symbol(")")) {
            if (current_.type != Token::Word && current_.type != Token::String)
                lexer_.fail("bad argument '" + current_.text + "' of " + name, current_.line);
            arguments.push_back(current_.text);
            advance();
            if (symbol(","))
                advance();
            else if (!symbol(")"))
                lexer_.fail("expected ',' or ')' in " + name, current_.line);
        }
        advance();
        if (symbol("{")) {
            advance();
            Group group;
            group.type = name;
            group.names = arguments;
            group.line = line;
            while (!symbol("}")) {
                if (current_.type == Token::End)
                    lexer_.fail("group " + name + " is not closed", line);
                statement(group);
            }
            advance();
            parent.groups.push_back(std::move(group));
            return;
        }
        end_of_statement();
        parent.attributes.push_back({name, arguments, line});
    }

    Lexer lexer_;
    Token current_{Token::End, "", 0};
    int previous_line_ = 0;
};

// Boolean expressions of liberty: ! and ' invert, ^ is exclusive or, * & and
// juxtaposition are and, + and | are or, in that order of precedence
class Expression {
public:
    Expression(const std::string &text, const std::vector<std::string> &variables, const std::string &where)
        : text_(text), variables_(variables), where_(where) {
        if (variables.size() > 6)
            fail("more than six variables");
    }

    Table parse() {
        uint64_t value = disjunction();
        skip();
        if (at_ != text_.size())
            fail("unexpected '" + text_.substr(at_) + "'");
        Table table;
        table.inputs = static_cast<int>(variables_.size());
        table.bits = value & mask();
        return table;
    }

private:
    uint64_t mask() const {
        unsigned count = 1u << variables_.size();
        return count == 64 ? ~0ull : ((1ull << count) - 1);
    }

    [[noreturn]] void fail(const std::string &message) const {
        throw Error(where_ + ": function \"" + text_ + "\": " + message);
    }

    void skip() {
        while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_])))
            ++at_;
    }

    bool starts_operand() {
        skip();
        if (at_ >= text_.size())
            return false;
        char c = text_[at_];
        return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
    }

    uint64_t disjunction() {
        uint64_t value = conjunction();
        while (true) {
            skip();
            if (at_ < text_.size() && (text_[at_] == '+' || text_[at_] == '|')) {
                ++at_;
                value |= conjunction();
            } else {
                return value;
            }
        }
    }

    uint64_t conjunction() {
        uint64_t value = exclusive();
        while (true) {
            skip();
            if (at_ < text_.size() && (text_[at_] == '*' || text_[at_] == '&')) {
                ++at_;
                value &= exclusive();
            } else if (starts_operand()) {
                value &= exclusive();
            } else {
                return value;
            }
        }
    }

    uint64_t exclusive() {
        uint64_t value = unary();
        while (true) {
            skip();
            if (at_ < text_.size() && text_[at_] == '^') {
                ++at_;
                value ^= unary();
            } else {
                return value;
            }
        }
    }

    uint64_t unary() {
        skip();
        if (at_ < text_.size() && text_[at_] == '!') {
            ++at_;
            return ~unary() & mask();
        }
        uint64_t value = primary();
        while (true) {
            skip();
            if (at_ < text_.size() && text_[at_] == '\'') {
                ++at_;
                value = ~value & mask();
            } else {
                return value;
            }
        }
    }

    uint64_t primary() {
        skip();
        if (at_ >= text_.size())
            fail("ends early");
        if (text_[at_] == '(') {
            ++at_;
            uint64_t value = disjunction();
            skip();
            if (at_ >= text_.size() || text_[at_] != ')')
                fail("missing ')'");
            ++at_;
            return value;
        }
        size_t begin = at_;
        while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_'))
            ++at_;
        std::string name = text_.substr(begin, at_ - begin);
        if (name.empty())
            fail("unexpected '" + std::string(1, text_[at_]) + "'");
        if (name == "0")
            return 0;
        if (name == "1")
            return mask();
        for (size_t i = 0; i < variables_.size(); ++i) {
            if (variables_[i] != name)
                continue;
            uint64_t value = 0;
            for (unsigned m = 0; m < (1u << variables_.size()); ++m)
                if ((m >> i) & 1)
                    value |= 1ull << m;
            return value;
        }
        fail("unknown name " + name);
    }

    std::string text_;
    std::vector<std::string> variables_;
    std::string where_;
    size_t at_ = 0;
};

bool truthy(const std::string &value) { return value == "true" || value == "TRUE"; }

std::pair<int, int> bus_range(const Group &library, const std::string &type, const std::string &where) {
    for (const Group &group : library.groups) {
        if (group.type != "type" || group.names.empty() || group.names[0] != type)
            continue;
        std::string from = group.value("bit_from"), to = group.value("bit_to");
        if (from.empty() || to.empty())
            throw Error(where + ": bus type " + type + " has no bit range");
        return {std::stoi(from), std::stoi(to)};
    }
    throw Error(where + ": unknown bus type " + type);
}

Direction direction_of(const Group &pin, const std::string &where) {
    std::string value = pin.value("direction");
    if (value == "input")
        return Direction::Input;
    if (value == "output")
        return Direction::Output;
    if (value == "internal")
        return Direction::Internal;
    if (value == "inout")
        return Direction::Inout;
    throw Error(where + ": pin " + (pin.names.empty() ? "?" : pin.names[0]) + " has direction '" + value + "'");
}

void read_pin(const Group &group, Cell &cell, const std::string &where) {
    for (const std::string &name : group.names) {
        Pin pin;
        pin.name = name;
        pin.direction = direction_of(group, where);
        pin.function = group.value("function");
        pin.state_function = group.value("state_function");
        pin.clock = truthy(group.value("clock"));
        pin.gate_clock = truthy(group.value("clock_gate_clock_pin"));
        pin.gate_enable = truthy(group.value("clock_gate_enable_pin"));
        pin.gate_test = truthy(group.value("clock_gate_test_pin"));
        if (pin.direction == Direction::Inout) {
            cell.kind = Kind::Unsupported;
            cell.reason = "inout pin " + name;
        }
        if (group.find("three_state")) {
            cell.kind = Kind::Unsupported;
            cell.reason = "three-state output " + name;
        }
        cell.pins.push_back(pin);
    }
}

}  // namespace

const Attribute *Group::find(const std::string &name) const {
    for (const Attribute &attribute : attributes)
        if (attribute.name == name)
            return &attribute;
    return nullptr;
}

std::string Group::value(const std::string &name, const std::string &otherwise) const {
    const Attribute *attribute = find(name);
    if (!attribute || attribute->values.empty())
        return otherwise;
    return attribute->values[0];
}

Group read_liberty(const std::string &path) {
    std::ifstream file(path);
    if (!file)
        throw Error(path + ": cannot be read");
    std::stringstream text;
    text << file.rdbuf();
    std::string content = text.str();
    return Parser(content, path).library();
}

Table parse_function(const std::string &text, const std::vector<std::string> &variables, const std::string &where) {
    return Expression(text, variables, where).parse();
}

int Cell::pin_index(const std::string &pin) const {
    for (size_t i = 0; i < pins.size(); ++i)
        if (pins[i].name == pin)
            return static_cast<int>(i);
    return -1;
}

std::vector<std::string> Cell::inputs() const {
    std::vector<std::string> names;
    for (const Pin &pin : pins)
        if (pin.direction == Direction::Input)
            names.push_back(pin.name);
    return names;
}

std::map<std::string, Cell> read_cells(const Group &library, Kind macro_or_standard) {
    std::map<std::string, Cell> cells;
    for (const Group &group : library.groups) {
        if (group.type != "cell")
            continue;
        if (group.names.size() != 1)
            throw Error("cell group at line " + std::to_string(group.line) + " has no single name");
        Cell cell;
        cell.name = group.names[0];
        std::string where = "cell " + cell.name;
        cell.kind = Kind::Combinational;
        for (const Group &member : group.groups) {
            if (member.type == "pin") {
                read_pin(member, cell, where);
            } else if (member.type == "bus") {
                if (member.names.size() != 1)
                    throw Error(where + ": bus without a single name");
                Pin pin;
                pin.name = member.names[0];
                pin.direction = direction_of(member, where);
                if (pin.direction == Direction::Inout) {
                    cell.kind = Kind::Unsupported;
                    cell.reason = "inout bus " + pin.name;
                }
                auto [from, to] = bus_range(library, member.value("bus_type"), where);
                pin.width = std::abs(from - to) + 1;
                cell.pins.push_back(pin);
            } else if (member.type == "ff") {
                if (member.names.size() != 2 || !cell.state.empty())
                    throw Error(where + ": ff group must name two variables, once");
                cell.state = member.names[0];
                cell.state_inverted = member.names[1];
                cell.clocked_on = member.value("clocked_on");
                cell.next_state = member.value("next_state");
                cell.clear = member.value("clear");
                cell.preset = member.value("preset");
            } else if (member.type == "statetable") {
                if (member.names.size() != 2)
                    throw Error(where + ": statetable must name inputs and one internal node");
                std::istringstream inputs(member.names[0]);
                for (std::string word; inputs >> word;)
                    cell.table_inputs.push_back(word);
                cell.table_state = member.names[1];
                std::string table = member.value("table");
                std::string row;
                for (char c : table) {
                    if (c == ',') {
                        cell.table_rows.push_back(row);
                        row.clear();
                    } else {
                        row += c;
                    }
                }
                cell.table_rows.push_back(row);
            } else if (member.type == "latch" || member.type == "latch_bank" || member.type == "ff_bank") {
                cell.kind = Kind::Unsupported;
                cell.reason = member.type + " group";
            }
        }
        // only the scan roles of the pins are taken from the test view
        for (const Group &member : group.groups)
            if (member.type == "test_cell")
                for (const Group &pin : member.groups)
                    for (const std::string &name : pin.names)
                        for (Pin &own : cell.pins)
                            if (own.name == name && pin.type == "pin")
                                own.signal_type = pin.value("signal_type");

        bool outputs = false;
        for (const Pin &pin : cell.pins)
            outputs |= pin.direction == Direction::Output;
        if (truthy(group.value("is_filler_cell")) || truthy(group.value("is_decap_cell")) ||
            truthy(group.value("is_tap_cell"))) {
            cell.kind = Kind::Excluded;
            cell.reason = "filler, decap or tap cell";
        } else if (!outputs && cell.kind != Kind::Unsupported) {
            cell.kind = Kind::Excluded;
            cell.reason = "no output pin";
        } else if (macro_or_standard == Kind::Macro) {
            cell.kind = Kind::Macro;
        } else if (cell.kind == Kind::Unsupported) {
        } else if (!cell.state.empty()) {
            cell.kind = Kind::Flop;
        } else if (!cell.table_state.empty()) {
            if (group.value("clock_gating_integrated_cell").empty()) {
                cell.kind = Kind::Unsupported;
                cell.reason = "statetable outside a clock gate";
            } else {
                cell.kind = Kind::ClockGate;
            }
        } else {
            for (const Pin &pin : cell.pins) {
                if (pin.direction == Direction::Output && pin.function.empty()) {
                    cell.kind = Kind::Unsupported;
                    cell.reason = "output " + pin.name + " has no function";
                }
            }
        }
        cells[cell.name] = cell;
    }
    return cells;
}
