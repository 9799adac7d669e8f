#!/usr/bin/env python3
# ==========================================================================
# scan_shift_break.py : netlist copy whose scan chain skips one flop
# ==========================================================================

import json
import re
import sys


def instance_span(text, name):
    """Start and end of an instance's connection list."""
    escaped = re.escape(name)
    pattern = re.compile(r"\n\s*\w+\s+(?:\\" + escaped + r"|" + escaped + r")\s+\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"instance {name} found {len(matches)} times")
    start = matches[0].end()
    end = text.index(");", start)
    return start, end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        raise ValueError(f"instance {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    if len(sys.argv) != 5:
        print("usage: scan_shift_break.py NETLIST CHAINS_JSON CHAIN OUTPUT", file=sys.stderr)
        return 1
    netlist, chains_file, chain_port, output = sys.argv[1:]
    with open(chains_file) as handle:
        chains = json.load(handle)["chains"]
    chain = [item for item in chains if item["in"] == int(chain_port)]
    if not chain:
        print(f"no chain on scan_in[{chain_port}]", file=sys.stderr)
        return 1
    flops = chain[0]["flops"]
    if len(flops) < 3 or any("/" in flop for flop in flops):
        print("the chain must have three flops or more, all in the netlist's own module", file=sys.stderr)
        return 1

    # The middle flop takes its scan input from the net that feeds the flop
    # before it, so the chain skips a flop. It is then one flop shorter and
    # inverts the other way.
    with open(netlist) as handle:
        text = handle.read()
    middle = len(flops) // 2
    _, _, earlier_net = scan_input(text, flops[middle - 1])
    start, end, _ = scan_input(text, flops[middle])
    text = text[:start] + earlier_net + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan_in[{chain_port}]: {flops[middle]} now takes its scan input from {earlier_net.strip()}, "
          f"which also feeds {flops[middle - 1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
