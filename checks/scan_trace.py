import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire", "endmodule") or words[0].startswith("endmodule"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise SystemExit(f"FAIL: cannot parse '{statement[:80]}'")
            aliases[match.group(1)] = match.group(2)
            continue
        if len(words) < 3:
            raise SystemExit(f"FAIL: cannot parse '{statement[:80]}'")
        cell, name, rest = words
        if name.startswith("\\"):
            name, rest = (name + " " + rest).split(" ", 1)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", rest)}
        instances[name] = (cell, pins)
    if modules != 1 or len(re.findall(r"\bendmodule\b", text)) != 1:
        raise SystemExit(f"FAIL: expected one flat module, found {modules} module and {text.count('endmodule')} endmodule lines")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--fabric-chain", type=int, default=7)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in driver:
                    raise SystemExit(f"FAIL: net {net} has two drivers")
                driver[net] = name

    def source_of(net):
        # Follows a net back to an instance or a port; returns (instance or None, net, inversions).
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise SystemExit(f"FAIL: loop through {net}")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in driver:
                return None, net, inversions
            name = driver[net]
            cell = instances[name][0]
            if PASS_THROUGH.match(cell) or INVERTING.match(cell):
                inversions += bool(INVERTING.match(cell))
                net = instances[name][1]["A"]
                continue
            return name, net, inversions

    def clock_port(name):
        net = instances[name][1].get("CLK", "")
        while True:
            source, net, _ = source_of(net)
            if source is None:
                return net
            if not CLOCK_GATE.match(instances[source][0]):
                return f"{instances[source][0]} {source}"
            net = instances[source][1]["CLK"]

    flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    others = sorted({cell for cell, _ in instances.values() if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and not CLOCK_GATE.match(cell)})
    failed = False
    if others:
        print(f"FAIL: flops without scan: {', '.join(others)}")
        failed = True

    chain_of = defaultdict(list)
    plusargs = []
    total = 0
    for chain in range(args.chains):
        members = []
        inversions = 0
        net = f"scan_out[{chain}]"
        problem = ""
        while True:
            source, net, count = source_of(net)
            inversions += count
            if source is None:
                if net != f"scan_in[{chain}]":
                    problem = f"reaches {net}, not scan_in[{chain}]"
                break
            cell, pins = instances[source]
            if not SCAN_FLOP.match(cell):
                problem = f"reaches {cell} {source}"
                break
            if len(members) > len(flops):
                problem = "does not end"
                break
            members.append(source)
            chain_of[source].append(chain)
            inversions += 1
            net = pins.get("SI", "")
        members.reverse()
        domains = sorted({clock_port(name) for name in members})
        expected = "clk_fab" if chain == args.fabric_chain else "clk_core"
        if not problem and domains != [expected]:
            problem = f"clocked by {', '.join(domains)}, not {expected} alone"
        parity = inversions % 2
        total += len(members)
        print(f"chain {chain}: {len(members)} flops, {'inverting' if parity else 'not inverting'}, "
              f"{', '.join(domains) or 'no clock'}" + (f": FAIL, {problem}" if problem else ""))
        failed |= bool(problem)
        plusargs += [f"+chain{chain}_length={len(members)}", f"+chain{chain}_inverts={parity}"]

    doubled = [name for name, chains in chain_of.items() if len(chains) > 1]
    missing = [name for name in flops if name not in chain_of]
    print(f"scan flops: {len(flops)}, on the chains: {total}, on no chain: {len(missing)}, on two chains or twice: {len(doubled)}")
    for name in missing[:10] + doubled[:10]:
        print(f"  {name}")
    if missing or doubled or total != len(flops) or not flops:
        print("FAIL: the chains do not hold every scan flop exactly once")
        failed = True

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
