# =============================================================================
# scan_chains.py : scan chain order and lengths from a netlist
# =============================================================================

import argparse
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.spans = {}
        self.driver = {}


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def port_bits(module, port):
    msb, lsb = module.ports[port][1:]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in re.finditer(r"(?s)\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text):
            module = Module(match.group(1))
            position = match.start(3)
            for statement in match.group(3).split(";"):
                start = position + len(statement) - len(statement.lstrip())
                position += len(statement) + 1
                statement = statement.strip()
                if not statement:
                    continue
                declaration = PORT_DECLARATION.match(statement)
                if declaration:
                    direction, msb, lsb, names = declaration.groups()
                    for name in split_names(names):
                        module.ports[name] = (direction,
                                              None if msb is None else int(msb),
                                              None if lsb is None else int(lsb))
                    continue
                if statement.startswith(("wire", "assign", "reg")):
                    if statement.startswith("assign"):
                        raise SystemExit(f"scan_chains: {path}: assign statements are not read")
                    continue
                head = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
                if not head:
                    raise SystemExit(f"scan_chains: {path}: cannot read '{statement[:60]}'")
                cell, name, pins = head.groups()
                connections = {}
                for pin, net in CONNECTION.findall(pins):
                    if net.startswith("{"):
                        connections[pin] = split_names(net[1:-1])
                    else:
                        connections[pin] = net.strip()
                module.instances[name] = (cell, connections)
                module.spans[name] = (start, position - 1)
            modules[module.name] = module
    return modules


def output_pins(cell, modules):
    if cell in modules:
        return {port for port, (direction, _, _) in modules[cell].ports.items() if direction == "output"}
    return {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def index_drivers(module, modules):
    for name, (cell, connections) in module.instances.items():
        for pin in output_pins(cell, modules) & connections.keys():
            nets = connections[pin]
            if isinstance(nets, list):
                bits = port_bits(modules[cell], pin) if cell in modules else [pin] * len(nets)
                for net, bit in zip(nets, bits):
                    module.driver[net] = (name, bit)
            else:
                module.driver[nets] = (name, pin)


def pin_net(modules, cell, connections, bit):
    if bit in connections:
        return connections[bit]
    port = bit.split("[")[0]
    nets = connections.get(port)
    if isinstance(nets, list):
        return nets[port_bits(modules[cell], port).index(bit)]
    raise KeyError(bit)


# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------
# A chain is walked back from its scan output to the scan input it reaches,
# through buffers, inverters, scan flops and the chains of a sub-block.
def trace_chain(modules, module, out_bit, chains_below):
    net = out_bit
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net not in module.driver:
            match = re.fullmatch(rf"{SCAN_IN}\[(\d+)\]", net)
            if match:
                return int(match.group(1)), flops, inversions, None
            return None, flops, inversions, f"stops at net {net}, which nothing drives"
        name, pin = module.driver[net]
        if name in seen:
            return None, flops, inversions, f"loops at {name}"
        seen.add(name)
        cell, connections = module.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connections["SI"]
        elif BUFFER.match(cell) and pin == "Y":
            net = connections["A"]
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = connections["A"]
        elif cell in chains_below and pin.startswith(f"{SCAN_OUT}["):
            chain = int(pin[len(SCAN_OUT) + 1:-1])
            if chain not in chains_below[cell]:
                return None, flops, inversions, f"reaches the faulty chain {chain} of {name}"
            below_flops, below_inversions = chains_below[cell][chain]
            flops.extend((name, flop) for flop in below_flops)
            inversions += below_inversions
            net = pin_net(modules, cell, connections, f"{SCAN_IN}[{chain}]")
        else:
            return None, flops, inversions, f"reaches {cell} {name} pin {pin}"


def trace_module(modules, name, faults, below=True):
    module = modules[name]
    index_drivers(module, modules)

    chains_below = {}
    if below:
        for cell in {cell for cell, _ in module.instances.values()} & modules.keys():
            chains_below[cell] = {}
            for chain, (start, flops, inversions, fault) in trace_module(modules, cell, faults, False).items():
                if fault is None:
                    chains_below[cell][chain] = (flops, inversions)

    chains = {}
    for bit in reversed(port_bits(module, SCAN_OUT)):
        chain = int(bit[len(SCAN_OUT) + 1:-1])
        start, flops, inversions, fault = trace_chain(modules, module, bit, chains_below)
        if fault is None and start != chain:
            fault = f"starts at {SCAN_IN}[{start}]"
        if fault is not None:
            faults.append(f"{name} chain {chain}: {fault}")
        chains[chain] = (start, flops, inversions, fault)

    # Every scan flop, own or in a sub-block, on exactly one chain
    on_chains = [flop for _, flops, _, _ in chains.values() for flop in flops]
    scan_flops = {inst for inst, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    for inst, (cell, _) in module.instances.items():
        if cell in chains_below:
            scan_flops |= {(inst, flop) for flops, _ in chains_below[cell].values() for flop in flops}
    twice = len(on_chains) - len(set(on_chains))
    missed = len(scan_flops - set(on_chains))
    if twice or missed:
        faults.append(f"{name}: {missed} of {len(scan_flops)} scan flops on no chain, {twice} on two")
    return chains


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chains to report, FIRST:LAST")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"scan_chains: no module {arguments.top}")
    first, last = (int(value) for value in arguments.chains.split(":"))

    faults = []
    chains = trace_module(modules, arguments.top, faults)

    plusargs = []
    for chain in range(first, last + 1):
        if chain not in chains:
            faults.append(f"{arguments.top}: no {SCAN_OUT}[{chain}]")
            continue
        start, flops, inversions, fault = chains[chain]
        if start is None:
            continue
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]
        ends = [flop if isinstance(flop, str) else "/".join(flop) for flop in (flops[-1:] + flops[:1])]
        print(f"chain {chain:2}  {len(flops):5} flops  {inversions:5} inversions"
              f"  from {SCAN_IN}[{start}]  {'  '.join(ends)}")

    with open(arguments.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")

    for fault in faults:
        print(f"SCAN-CHAINS FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"SCAN-CHAINS PASS {arguments.top}: chains {first} to {last} traced")


if __name__ == "__main__":
    main()
