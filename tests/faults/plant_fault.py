#!/usr/bin/env python3
# ===================================================================
# plant_fault.py
# One known fault planted in a netlist copy
# ===================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "SUM", "COUT", "HI", "LO"}
# Buffers and inverters that repair may put on a chain or in front of a port
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufinv|inv|clkinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s\w*df\w*_\d+$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ===================================================================
# Netlist
# ===================================================================

class Netlist:
    def __init__(self, text):
        self.text = text
        self.drivers = {}
        self.readers = defaultdict(list)
        for match in INSTANCE.finditer(text):
            raw = {pin: net.strip() + (" " if net.strip().startswith("\\") else "")
                   for pin, net in PIN.findall(match.group(3))}
            pins = {pin: net_name(net) for pin, net in raw.items()}
            instance = {"cell": match.group(1), "name": net_name(match.group(2)), "pins": pins,
                        "raw": raw, "span": match.span()}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = instance
                else:
                    self.readers[net].append((instance, pin))
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        self.followers = defaultdict(list)
        for left, right in self.aliases.items():
            self.followers[right].append(left)

    def register_of(self, port):
        """The flop that drives an output port, through buffers."""
        net = port
        for _ in range(64):
            net = self.aliases.get(net, net)
            instance = self.drivers.get(net)
            if instance is None:
                raise ValueError(f"nothing drives {net}")
            if "CLK" in instance["pins"] and ("Q" in instance["pins"] or "Q_N" in instance["pins"]):
                return instance
            if not BUFFER.match(instance["cell"]):
                raise ValueError(f"{port} is driven by {instance['cell']} {instance['name']}, not a register")
            net = instance["pins"]["A"]
        raise ValueError(f"no register found behind {port}")

    def chain(self, index):
        """Flops of one scan chain, traced from its scan input."""
        flops = []
        pending = [f"scan_in[{index}]"]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.readers.get(net, []):
                if pin == "SCD" and SCAN_FLOP.match(instance["cell"]):
                    flops.append(instance)
                    pins = instance["pins"]
                    pending.append(pins.get("Q") or pins.get("Q_N"))
                elif pin == "A" and BUFFER.match(instance["cell"]):
                    pins = instance["pins"]
                    pending.append(pins.get("X") or pins.get("Y"))
            pending.extend(self.followers.get(net, []))
        if not flops:
            raise ValueError(f"no flop reads scan_in[{index}]")
        return flops

    def rewrite(self, instance, pins):
        """Text of an instance with new connections."""
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f" {instance['cell']} {escape(instance['name'])} ({connections});"


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# ===================================================================
# Faults
# ===================================================================

def replace(text, span, new):
    return text[:span[0]] + new + text[span[1]:]


def invert(netlist, port):
    """An inverter put in front of the data pin of the port's register."""
    register = netlist.register_of(port)
    pins = dict(register["raw"])
    data = pins["D"]
    pins["D"] = "planted_fault_d"
    text = replace(netlist.text, register["span"], netlist.rewrite(register, pins))

    header_end = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S).end()
    text = text[:header_end] + "\n  wire planted_fault_d;" + text[header_end:]
    inverter = f"  sky130_fd_sc_hd__inv_1 planted_fault_inverter (.A({data}), .Y(planted_fault_d));\n"
    end = text.rindex("endmodule")
    text = text[:end] + inverter + text[end:]
    return text, f"data pin of {register['name']} ({register['cell']}) inverted"


def tie_reset(netlist, port):
    """The clear or preset of the port's register tied to its idle level."""
    register = netlist.register_of(port)
    pins = dict(register["raw"])
    controls = [pin for pin in ("RESET_B", "SET_B") if pin in pins]
    if not controls:
        raise ValueError(f"{register['name']} has no clear or preset")
    pins[controls[0]] = "1'b1"
    text = replace(netlist.text, register["span"], netlist.rewrite(register, pins))
    return text, f"{controls[0]} of {register['name']} ({register['cell']}) tied to 1"


def break_chain(netlist, index):
    """The scan data pin of the middle flop of a chain tied low."""
    flops = netlist.chain(index)
    middle = flops[len(flops) // 2]
    pins = dict(middle["raw"])
    pins["SCD"] = "1'b0"
    text = replace(netlist.text, middle["span"], netlist.rewrite(middle, pins))
    return text, f"chain {index} cut at flop {len(flops) // 2} of {len(flops)} ({middle['name']})"


def bridge_clear(netlist, prefix, reference):
    """The access flops under a prefix cleared with the reset of a reference flop."""
    flops = {instance["name"]: instance for instance in netlist.drivers.values()
             if "CLK" in instance["pins"]}
    owner = next((flop for name, flop in flops.items() if name.startswith(reference)), None)
    if owner is None or "RESET_B" not in owner["pins"]:
        raise ValueError(f"no flop {reference} with a clear")
    clear = owner["raw"]["RESET_B"]
    targets = sorted((flop for name, flop in flops.items() if name.startswith(prefix)),
                     key=lambda flop: flop["span"][0], reverse=True)
    if not targets:
        raise ValueError(f"no flop under {prefix}")

    text = netlist.text
    for flop in targets:
        cell = flop["cell"]
        match = re.fullmatch(r"sky130_fd_sc_hd__dfxtp_(\d+)", cell)
        if match:
            cell = f"sky130_fd_sc_hd__dfrtp_{match.group(1)}"
        elif not re.fullmatch(r"sky130_fd_sc_hd__dfrtp_\d+", cell):
            raise ValueError(f"{flop['name']} is a {cell}")
        pins = {pin: net for pin, net in flop["raw"].items() if pin in ("CLK", "D", "Q")}
        pins["RESET_B"] = clear
        text = replace(text, flop["span"], netlist.rewrite(dict(flop, cell=cell), pins))
    return text, f"{len(targets)} flops under {prefix} cleared by {net_name(clear)}"


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of a netlist.")
    parser.add_argument("kind", choices=["invert", "tie-reset", "break-chain", "bridge-clear"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", help="output port whose register is changed")
    parser.add_argument("--chain", type=int, help="scan chain to cut")
    parser.add_argument("--prefix", help="instance name prefix of the flops to clear")
    parser.add_argument("--reference", help="instance name prefix of the flop whose clear they take")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    try:
        if args.kind == "invert":
            text, note = invert(netlist, args.port)
        elif args.kind == "tie-reset":
            text, note = tie_reset(netlist, args.port)
        elif args.kind == "break-chain":
            text, note = break_chain(netlist, args.chain)
        else:
            text, note = bridge_clear(netlist, args.prefix, args.reference)
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"plant_fault: {args.netlist}: {error}")

    with open(args.output, "w") as target:
        target.write(text)
    print(f"plant_fault: {note}")


if __name__ == "__main__":
    main()
