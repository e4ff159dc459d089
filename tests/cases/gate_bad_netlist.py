#!/usr/bin/env python3
"""Planted faults in a copy of a flat netlist, for the gate-level simulations"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(.+?)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_netlist(path):
    text = open(path).read()
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instance = {"cell": cell, "name": name, "pins": pins, "span": match.span()}
        instances.append(instance)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    assigns = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    return text, instances, drivers, assigns


def is_flop(instance):
    return instance["cell"].startswith(("SDFH", "DFFH"))


def driving_flop(net, drivers, assigns):
    """Flop behind a net, through assignments, buffers and inverters"""
    for _ in range(32):
        if net in assigns:
            net = assigns[net]
            continue
        instance = drivers.get(net)
        if instance is None:
            return None
        if is_flop(instance):
            return instance
        if not instance["cell"].startswith(("BUF", "INV", "HB")):
            return None
        net = instance["pins"]["A"]
    return None


def spelled(net):
    """A net as written in Verilog, where an escaped name ends with a space"""
    return net + " " if net.startswith("\\") else net


def replace_pin(text, instance, pin, net):
    start, end = instance["span"]
    body = text[start:end]
    new_body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(instance["pins"][pin]) + r"\s*\)",
                              lambda match: f".{pin}({spelled(net)})", body, count=1)
    if count != 1:
        sys.exit(f"gate_bad_netlist: cannot rewrite pin {pin} of {instance['name']}")
    return text[:start] + new_body + text[end:]


def skip_scan_flop(text, instances, drivers, assigns, index):
    """Feed one chain flop's SI from the SI of the flop before it, so the chain loses a flop"""
    candidates = []
    for instance in instances:
        if not instance["cell"].startswith("SDFH"):
            continue
        previous = driving_flop(instance["pins"].get("SI", ""), drivers, assigns)
        if previous is not None and previous["cell"].startswith("SDFH"):
            candidates.append((instance, previous))
    if not candidates:
        sys.exit("gate_bad_netlist: no scan flop fed by another scan flop")
    instance, previous = candidates[index % len(candidates)]
    print(f"gate_bad_netlist: SI of {instance['name']} now comes from the SI of {previous['name']}, "
          f"which drops {previous['name']} from its chain")
    return replace_pin(text, instance, "SI", previous["pins"]["SI"])


def float_scan_input(text, instances, index):
    """Leave one chain flop's SI undriven"""
    flops = [instance for instance in instances if instance["cell"].startswith("SDFH")]
    if not flops:
        sys.exit("gate_bad_netlist: no scan flop")
    instance = flops[index % len(flops)]
    print(f"gate_bad_netlist: SI of {instance['name']} is now undriven")
    text = replace_pin(text, instance, "SI", "planted_floating")
    start = instance["span"][0]
    return text[:start] + " wire planted_floating;\n" + text[start:]


def hold_flop(text, drivers, assigns, port):
    """Feed the flop behind a port from its own output, so it keeps its power-on value"""
    flop = driving_flop(port, drivers, assigns)
    if flop is None:
        sys.exit(f"gate_bad_netlist: no flop found behind {port}")
    output = flop["pins"]["QN"]
    hold = "planted_hold"
    print(f"gate_bad_netlist: {flop['name']} ({flop['cell']}) drives {port}; its D now holds its own value")
    text = replace_pin(text, flop, "D", hold)
    start = flop["span"][0]
    inverter = f" wire {hold};\n INVx1_ASAP7_75t_L planted_hold_inverter (.A({spelled(output)}),\n    .Y({hold}));\n"
    return text[:start] + inverter + text[start:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan", "scan-float", "reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="rec_valid", help="output port of the flop to unreset")
    parser.add_argument("--index", type=int, default=1000, help="which chain link to break")
    arguments = parser.parse_args()

    text, instances, drivers, assigns = read_netlist(arguments.netlist)
    print(f"gate_bad_netlist: read {len(instances)} instances from {arguments.netlist}")
    if arguments.fault == "scan":
        text = skip_scan_flop(text, instances, drivers, assigns, arguments.index)
    elif arguments.fault == "scan-float":
        text = float_scan_input(text, instances, arguments.index)
    else:
        text = hold_flop(text, drivers, assigns, arguments.port)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"gate_bad_netlist: wrote {arguments.output}")


if __name__ == "__main__":
    main()
