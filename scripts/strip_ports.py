#!/usr/bin/env python3
# ==========================================================================
# strip_ports.py : turn output ports of a netlist into internal wires
# ==========================================================================
"""Copy a flat netlist with the named output ports made internal wires.

The equivalence check compares only the functional ports, and ports that
exist only in the layout (scan outputs) must leave the netlist as they leave
the reference.
"""

import argparse
import re
import sys


def strip(text, port):
    header_end = text.index(");")
    header = text[:header_end]
    count = len(re.findall(r"\b%s\b" % re.escape(port), header))
    if count != 1:
        sys.exit("port %s appears %d times in the module header" % (port, count))
    header = re.sub(r",\s*%s\b" % re.escape(port), "", header)
    header = re.sub(r"\b%s\s*," % re.escape(port), "", header)
    body = text[header_end:]
    pattern = r"output\s*(\[[0-9]+:[0-9]+\])?\s*%s\s*;" % re.escape(port)
    body, replaced = re.subn(pattern, lambda match: "wire %s %s;" % (match.group(1) or "", port), body)
    if replaced != 1:
        sys.exit("no single output declaration of %s" % port)
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("expected one flat module in %s" % arguments.source)
    for port in arguments.port:
        text = strip(text, port)
    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
