# =============================================================================
# swap_links.py : netlist copy with two scan chain links swapped
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

import scan_chains


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops on different chains.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", default="1,2", help="two chains, FIRST,SECOND")
    parser.add_argument("--position", type=int, default=100, help="flop position, counted from scan_in")
    arguments = parser.parse_args()

    modules = scan_chains.read_modules([arguments.netlist])
    module = modules[arguments.top]
    chains = scan_chains.trace_module(modules, arguments.top, [])

    # Flop at the same position on both chains, so that both keep their length
    flops = []
    for chain in (int(value) for value in arguments.chains.split(",")):
        order = chains[chain][1][::-1]
        flops.append(order[arguments.position])

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    inputs = [module.instances[flop][1]["SI"] for flop in flops]
    edits = []
    for flop, scan_input in zip(flops, reversed(inputs)):
        start, end = module.spans[flop]
        statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({scan_input} )", text[start:end], count=1)
        edits.append((start, end, statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"swap_links: SI of {flops[0]} and {flops[1]} swapped")


if __name__ == "__main__":
    main()
