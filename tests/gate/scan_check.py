#!/usr/bin/env python3
"""Scan chain lengths from a shift trace"""

import argparse
import sys

FLUSH_MARGIN = 256
MIN_COMPARED = 128


def fail(message):
    print(f"FAIL scan {message}")
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read chain table {path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if header[:6] != ["chain", "scan_in", "scan_out", "flops", "lockup_latches", "inverting"]:
        fail(f"{path}: unexpected header {header}")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            chain, scan_in, scan_out = int(fields[0]), fields[1], fields[2]
            flops, latches, inverting = int(fields[3]), int(fields[4]), int(fields[5])
        except (IndexError, ValueError):
            fail(f"{path} line {number}: cannot parse '{line}'")
        if inverting not in (0, 1) or chain in chains:
            fail(f"{path} line {number}: bad entry '{line}'")
        chains[chain] = {"scan_in": scan_in, "scan_out": scan_out, "flops": flops,
                         "latches": latches, "inverting": inverting}
    if not chains:
        fail(f"{path}: no chains")
    return chains


def expected_chains(level, table, partition_table):
    """Chain number to (scan_in, scan_out, flops, latches, inverting) as the simulation must see it"""
    chains = read_chains(table)
    if level == "ltm_lane":
        if sorted(chains) != [0, 1]:
            fail(f"{table}: partition chains {sorted(chains)}, expected 0 and 1")
        return chains

    # Chains 0 to 7 pass the partition's two chains in a row
    partition = read_chains(partition_table)
    if sorted(partition) != [0, 1]:
        fail(f"{partition_table}: partition chains {sorted(partition)}, expected 0 and 1")
    through = {
        "flops": partition[0]["flops"] + partition[1]["flops"],
        "latches": partition[0]["latches"] + partition[1]["latches"],
        "inverting": partition[0]["inverting"] ^ partition[1]["inverting"],
    }
    result = {}
    for chain in range(10):
        own = chains.get(chain)
        if chain >= 8:
            if own is None:
                fail(f"{table}: no entry for chain {chain}")
            result[chain] = own
            continue
        own = own or {"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                      "flops": 0, "latches": 0, "inverting": 0}
        result[chain] = {
            "scan_in": own["scan_in"],
            "scan_out": own["scan_out"],
            "flops": own["flops"] + through["flops"],
            "latches": own["latches"] + through["latches"],
            "inverting": own["inverting"] ^ through["inverting"],
        }
    return result


def read_trace(path, width):
    inputs, outputs = [], []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.split()
                if len(fields) != 3 or len(fields[1]) != width or len(fields[2]) != width \
                        or fields[0] != str(number - 1):
                    fail(f"trace {path} line {number}: cannot parse '{line.strip()}'")
                # Bit strings print the highest chain first
                inputs.append(fields[1][::-1])
                outputs.append(fields[2][::-1])
    except OSError as error:
        fail(f"cannot read trace {path}: {error.strerror}")
    return inputs, outputs


def find_length(sent, seen, limit):
    """Smallest delay and polarity at which the output repeats the input to the end"""
    total = len(seen)
    for delay in range(0, min(limit, total - MIN_COMPARED) + 1):
        for inverting in (0, 1):
            if all(seen[k] in "01" and (seen[k] != sent[k - delay]) == bool(inverting)
                   for k in range(delay, total)):
                return delay, inverting
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cycles", "check"])
    parser.add_argument("--level", required=True, choices=["ltm_lane", "ltm_top"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--trace")
    arguments = parser.parse_args()
    if arguments.level == "ltm_top" and not arguments.partition_chains:
        fail("ltm_top needs the partition's chain table")

    chains = expected_chains(arguments.level, arguments.chains, arguments.partition_chains)
    width = 2 if arguments.level == "ltm_lane" else 10
    for chain, entry in chains.items():
        if not 0 <= chain < width:
            fail(f"chain {chain} is not a port of {arguments.level}")
        if entry["scan_in"] != f"scan_in[{chain}]" or entry["scan_out"] != f"scan_out[{chain}]":
            fail(f"chain {chain} runs {entry['scan_in']} -> {entry['scan_out']}, "
                 f"expected scan_in[{chain}] -> scan_out[{chain}]")
    if sorted(chains) != list(range(width)):
        fail(f"{arguments.level} has scan ports 0 to {width - 1}, the table lists {sorted(chains)}")

    # A lockup latch is transparent while its clock is low, so it adds no cycle
    longest = max(entry["flops"] for entry in chains.values())
    if arguments.command == "cycles":
        print(longest + 2 * FLUSH_MARGIN)
        return

    if not arguments.trace:
        fail("no trace given")
    sent, seen = read_trace(arguments.trace, width)
    if len(seen) < longest + FLUSH_MARGIN:
        fail(f"trace {arguments.trace} has {len(seen)} cycles, {longest + FLUSH_MARGIN} needed")

    failures = 0
    for chain in sorted(chains):
        entry = chains[chain]
        expected = entry["flops"]
        sent_bits = [cycle[chain] for cycle in sent]
        seen_bits = [cycle[chain] for cycle in seen]
        unknown = sum(1 for bit in seen_bits[expected:] if bit not in "01")
        length, inverting = find_length(sent_bits, seen_bits, len(seen_bits))
        name = f"{arguments.level} chain {chain} {entry['scan_in']} -> {entry['scan_out']}"
        detail = (f"expected {expected} ({entry['flops']} flops, {entry['latches']} lockup latches, "
                  f"inverting {entry['inverting']})")
        if unknown:
            print(f"FAIL scan {name}: {unknown} unknown bits at scan_out after the flush, {detail}")
            failures += 1
        elif length is None:
            print(f"FAIL scan {name}: the shifted pattern never appears at scan_out, {detail}")
            failures += 1
        elif length != expected or inverting != entry["inverting"]:
            print(f"FAIL scan {name}: length {length} inverting {inverting}, {detail}")
            failures += 1
        else:
            print(f"PASS scan {name}: length {length} inverting {inverting}, {detail}")
    if failures:
        print(f"RESULT FAIL {failures} of {len(chains)} chains")
        sys.exit(1)
    print(f"RESULT PASS {len(chains)} chains")


if __name__ == "__main__":
    main()
