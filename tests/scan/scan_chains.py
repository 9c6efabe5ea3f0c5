#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d$")
OUTPUTS = {"X", "Y", "Q", "GCLK"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    for match in re.finditer(r"[^;]*;", text):
        statement = match.group(0)[:-1]
        statement = re.sub(r"//[^\n]*", "", statement)
        assign = ASSIGN.match(statement)
        if assign:
            target, source = assign.groups()
            instances[f"assign {target}"] = ("assign", {"A": source, "X": target}, match.span())
            loads[source].append((f"assign {target}", "A"))
            drivers[target] = f"assign {target}"
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name, body = found.groups()
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            loads[net].append((name, pin))
            if pin in OUTPUTS:
                drivers[net] = name
    return text, instances, loads, drivers


# the clock port behind a flop's clock pin, through buffers, inverters and clock gates
def clock_port(net, instances, drivers):
    inverted = False
    for _ in range(256):
        if net in ("clk", "cfg_clk"):
            return f"inverted {net}" if inverted else net
        if net not in drivers:
            break
        master, pins, _ = instances[drivers[net]]
        if master == "assign" or BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inverted = not inverted
        elif CLOCK_GATE.match(master):
            net = pins["CLK"]
        else:
            break
    return "no clock port"


# scan inputs and ports behind a net, through buffers and inverters, with their parity
def next_links(net, instances, loads):
    flops, ports, seen, todo = [], [], set(), [(net, 0)]
    while todo:
        net, parity = todo.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ports.append((net, parity))
        for name, pin in loads[net]:
            master, pins, _ = instances[name]
            if (master == "assign" or BUFFER.match(master)) and pin == "A":
                todo.append((pins["X"], parity))
            elif INVERTER.match(master) and pin == "A":
                todo.append((pins["Y"], 1 - parity))
            elif SCAN_FLOP.match(master) and pin == "SCD":
                flops.append((name, parity))
    return flops, ports


def trace(chain, instances, loads):
    members = []
    net = f"scan_in[{chain}]"
    while True:
        flops, ports = next_links(net, instances, loads)
        if len(flops) > 1:
            sys.exit(f"chain {chain}: {net} drives the scan inputs of {len(flops)} flops")
        links = flops or ports
        if any(parity for _, parity in links):
            sys.exit(f"chain {chain}: {net} reaches {links[0][0]} inverted")
        if not flops:
            if [port for port, _ in ports] != [f"scan_out[{chain}]"]:
                sys.exit(f"chain {chain}: ends after {len(members)} flops at {ports or 'nothing'}")
            return members
        flop = flops[0][0]
        if flop in members:
            sys.exit(f"chain {chain}: loops back to {flop}")
        members.append(flop)
        net = instances[flop][1].get("Q")
        if net is None:
            sys.exit(f"chain {chain}: {flop} has no output net")


def read_report(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) != 10 or words[0] != "chain" or words[4] != "length" or words[6] != "first" or words[8] != "last":
            sys.exit(f"{path}: unreadable line: {line.rstrip()}")
        chains[int(words[1])] = (int(words[5]), words[7].replace("\\", ""), words[9].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report")
    parser.add_argument("--cut", type=int, metavar="CHAIN")
    parser.add_argument("--output")
    parser.add_argument("--member", metavar="FLOP", help="print the chain and position of this flop")
    args = parser.parse_args()

    text, instances, loads, drivers = read_netlist(args.netlist)
    chains = [trace(chain, instances, loads) for chain in range(args.chains)]
    for chain, members in enumerate(chains):
        clocks = sorted({clock_port(instances[flop][1].get("CLK"), instances, drivers) for flop in members})
        print(f"chain {chain} clock {' and '.join(clocks)} length {len(members)}")
        if len(clocks) != 1 or clocks[0] not in ("clk", "cfg_clk"):
            sys.exit(f"chain {chain}: clocked from {' and '.join(clocks)}")
        # no chain may end on a synchronizer's first stage
        if re.search(r"\bstage1\b", members[-1]):
            sys.exit(f"chain {chain}: ends on {members[-1]}")

    if args.report:
        expected = read_report(args.report)
        traced = {chain: (len(members), members[0].lstrip("\\"), members[-1].lstrip("\\"))
                  for chain, members in enumerate(chains)}
        for chain in sorted(set(expected) | set(traced)):
            if expected.get(chain) != traced.get(chain):
                sys.exit(f"chain {chain}: traced {traced.get(chain)}, report {expected.get(chain)}")

    if args.member:
        for chain, members in enumerate(chains):
            names = [member.lstrip("\\").replace("\\", "") for member in members]
            if args.member in names:
                print(f"member {args.member} chain {chain} position {names.index(args.member) + 1} of {len(names)}")
                break
        else:
            sys.exit(f"{args.member} is in no chain")

    if args.cut is not None:
        members = chains[args.cut]
        victim = members[len(members) // 2]
        start, end = instances[victim][2]
        statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD()", text[start:end], count=1)
        with open(args.output, "w") as output:
            output.write(text[:start] + statement + text[end:])
        print(f"cut: chain {args.cut} flop {len(members) // 2 + 1} of {len(members)}, {victim}, scan input left open")


if __name__ == "__main__":
    main()
