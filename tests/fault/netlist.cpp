#include "fault.hpp"

#include <cctype>
#include <fstream>
#include <set>
#include <sstream>

namespace {

struct Token {
    enum Type { Name, Number, Symbol, End } type;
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
        if (c == '\\') {
            size_t begin = at_;
            while (at_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[at_])))
                ++at_;
            if (at_ == begin + 1)
                fail("empty escaped name", line);
            return {Token::Name, text_.substr(begin, at_ - begin), line};
        }
        if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
            size_t begin = at_;
            while (at_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '$'))
                ++at_;
            return {Token::Name, text_.substr(begin, at_ - begin), line};
        }
        if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            size_t begin = at_;
            while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '\'' ||
                                          text_[at_] == '_'))
                ++at_;
            return {Token::Number, text_.substr(begin, at_ - begin), line};
        }
        if (std::string("()[]{},;.:=#").find(c) != std::string::npos) {
            ++at_;
            return {Token::Symbol, std::string(1, c), line};
        }
        fail(std::string("unexpected character '") + c + "'", line);
    }

    [[noreturn]] void fail(const std::string &message, int line) const {
        throw Error(path_ + ":" + std::to_string(line) + ": " + message);
    }

private:
    void skip() {
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (c == '\n') {
                ++line_;
                ++at_;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                ++at_;
            } else if (text_.compare(at_, 2, "//") == 0) {
                while (at_ < text_.size() && text_[at_] != '\n')
                    ++at_;
            } else if (text_.compare(at_, 2, "(*") == 0) {
                fail("attributes are not supported", line_);
            } else if (text_.compare(at_, 2, "/*") == 0) {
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

struct Range {
    int msb = 0, lsb = 0;
    bool vector = false;
};

class Parser {
public:
    Parser(const std::string &text, const std::string &path) : lexer_(text, path) { advance(); }

    Netlist parse() {
        Netlist netlist;
        keyword("module");
        netlist.module = name();
        std::vector<std::string> header;
        if (symbol("(")) {
            advance();
            while (!symbol(")")) {
                header.push_back(name());
                if (symbol(","))
                    advance();
                else if (!symbol(")"))
                    fail("expected ',' or ')' in the port list");
            }
            advance();
        }
        expect(";");

        std::set<std::string> declared_ports;
        while (!(current_.type == Token::Name && current_.text == "endmodule")) {
            if (current_.type == Token::End)
                fail("missing endmodule");
            if (current_.type != Token::Name)
                fail("unexpected '" + current_.text + "'");
            std::string word = current_.text;
            if (word == "input" || word == "output" || word == "inout" || word == "wire") {
                if (word == "inout")
                    fail("inout ports are not supported");
                advance();
                declaration(word, netlist, declared_ports);
            } else if (word == "assign") {
                advance();
                std::vector<std::string> target = expression(), source = expression_after("=");
                if (target.size() != 1 || source.size() != 1)
                    fail("only single-bit assign statements are supported");
                netlist.assigns.push_back({target[0], source[0]});
                expect(";");
            } else if (word == "module") {
                fail("a second module; the netlist must be flat");
            } else {
                instance(netlist);
            }
        }
        advance();
        if (current_.type != Token::End)
            fail("text after endmodule");
        for (const std::string &port : header)
            if (!declared_ports.count(port))
                fail("port " + port + " has no direction");
        return netlist;
    }

private:
    void advance() { current_ = lexer_.next(); }

    [[noreturn]] void fail(const std::string &message) const { lexer_.fail(message, current_.line); }

    bool symbol(const char *text) const { return current_.type == Token::Symbol && current_.text == text; }

    void expect(const char *text) {
        if (!symbol(text))
            fail(std::string("expected '") + text + "', found '" + current_.text + "'");
        advance();
    }

    void keyword(const char *text) {
        if (current_.type != Token::Name || current_.text != text)
            fail(std::string("expected ") + text + ", found '" + current_.text + "'");
        advance();
    }

    std::string name() {
        if (current_.type != Token::Name)
            fail("expected a name, found '" + current_.text + "'");
        std::string text = current_.text;
        advance();
        return text;
    }

    int number() {
        if (current_.type != Token::Number || current_.text.find('\'') != std::string::npos)
            fail("expected a bit index, found '" + current_.text + "'");
        int value = std::stoi(current_.text);
        advance();
        return value;
    }

    Range range() {
        Range result;
        if (!symbol("["))
            return result;
        advance();
        result.msb = number();
        expect(":");
        result.lsb = number();
        expect("]");
        result.vector = true;
        return result;
    }

    static std::string bit(const std::string &base, int index) { return base + "[" + std::to_string(index) + "]"; }

    static std::vector<std::string> bits(const std::string &base, const Range &range) {
        std::vector<std::string> result;
        if (!range.vector)
            return {base};
        int step = range.msb >= range.lsb ? -1 : 1;
        for (int i = range.msb;; i += step) {
            result.push_back(bit(base, i));
            if (i == range.lsb)
                break;
        }
        return result;
    }

    void declaration(const std::string &word, Netlist &netlist, std::set<std::string> &declared_ports) {
        Range declared = range();
        while (true) {
            std::string base = name();
            if (word == "wire") {
                if (ranges_.count(base) && !ports_.count(base))
                    fail("wire " + base + " is declared twice");
                if (!ranges_.count(base)) {
                    ranges_[base] = declared;
                    for (const std::string &net : bits(base, declared))
                        netlist.nets.push_back(net);
                }
            } else {
                if (ranges_.count(base))
                    fail("port " + base + " is declared twice");
                ranges_[base] = declared;
                ports_.insert(base);
                declared_ports.insert(base);
                for (const std::string &net : bits(base, declared)) {
                    netlist.nets.push_back(net);
                    (word == "input" ? netlist.inputs : netlist.outputs).push_back(net);
                }
            }
            if (symbol(",")) {
                advance();
                continue;
            }
            expect(";");
            return;
        }
    }

    std::vector<std::string> expression_after(const char *text) {
        expect(text);
        return expression();
    }

    // the bits of an expression, most significant first
    std::vector<std::string> expression() {
        if (symbol("{")) {
            advance();
            std::vector<std::string> result;
            while (true) {
                std::vector<std::string> part = expression();
                result.insert(result.end(), part.begin(), part.end());
                if (symbol(",")) {
                    advance();
                    continue;
                }
                expect("}");
                return result;
            }
        }
        if (current_.type == Token::Number) {
            std::string text = current_.text;
            advance();
            if (text == "1'b0" || text == "1'b1")
                return {text};
            fail("constant " + text + " is not supported; only 1'b0 and 1'b1 are");
        }
        std::string base = name();
        auto found = ranges_.find(base);
        if (found == ranges_.end())
            fail("net " + base + " is not declared");
        if (!symbol("["))
            return bits(base, found->second);
        if (!found->second.vector)
            fail(base + " is not a vector");
        Range part;
        advance();
        part.msb = number();
        part.lsb = part.msb;
        if (symbol(":")) {
            advance();
            part.lsb = number();
        }
        expect("]");
        part.vector = true;
        int low = std::min(found->second.msb, found->second.lsb), high = std::max(found->second.msb, found->second.lsb);
        if (std::min(part.msb, part.lsb) < low || std::max(part.msb, part.lsb) > high)
            fail("bit select outside " + base);
        return bits(base, part);
    }

    void instance(Netlist &netlist) {
        Instance instance;
        instance.line = current_.line;
        instance.cell = name();
        if (symbol("#"))
            fail("parameters are not supported");
        instance.name = name();
        expect("(");
        std::set<std::string> seen;
        while (!symbol(")")) {
            if (!symbol("."))
                fail("only connections by name are supported");
            advance();
            Connection connection;
            connection.line = current_.line;
            connection.pin = name();
            if (!seen.insert(connection.pin).second)
                fail("pin " + connection.pin + " is connected twice");
            expect("(");
            if (!symbol(")"))
                connection.nets = expression();
            expect(")");
            instance.connections.push_back(connection);
            if (symbol(","))
                advance();
            else if (!symbol(")"))
                fail("expected ',' or ')' after pin " + connection.pin);
        }
        advance();
        expect(";");
        netlist.instances.push_back(std::move(instance));
    }

    Lexer lexer_;
    Token current_{Token::End, "", 0};
    std::map<std::string, Range> ranges_;
    std::set<std::string> ports_;
};

}  // namespace

Netlist read_netlist(const std::string &path) {
    std::ifstream file(path);
    if (!file)
        throw Error(path + ": cannot be read");
    std::stringstream text;
    text << file.rdbuf();
    std::string content = text.str();
    return Parser(content, path).parse();
}

std::string plain_name(const std::string &name) {
    return !name.empty() && name[0] == '\\' ? name.substr(1) : name;
}
