#!/usr/bin/env python3
# ===================================================================
# strip_ports.py
# Netlist copy with named output ports made internal
# ===================================================================

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise ValueError(f"no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port stays as a wire of the same width, so its drivers keep a net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Make output ports of a netlist internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = strip(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"strip_ports: {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
