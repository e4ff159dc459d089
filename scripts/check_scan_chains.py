# Scan chain check of a stitched level
#
# Run as: openroad -python -exit scripts/check_scan_chains.py DB REPORTS

import argparse
import re
import sys

import odb

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition"
    if re.match(r"(BUF|HB)", name):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    if name.startswith("SDF"):
        return "flop"
    if name.startswith("DFF"):
        return "plain flop"
    if re.match(r"(DLL|DHL)", name):
        return "latch"
    return "logic"


def read_table(path):
    """Rows of scan_chains.tsv by chain number."""
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "scan_in", "scan_out", "flops", "lockup_latches", "inverting"]:
        raise ValueError(f"{path}: unexpected header")
    chains = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line '{line}'")
        chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "flops": int(fields[3]),
                                  "latches": int(fields[4]), "inverting": int(fields[5])}
    return chains


def read_order(path):
    """Element names of scan_chains.order by chain number, in shift order."""
    orders = {}
    with open(path) as listing:
        for line in listing.read().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line '{line}'")
            chain, index, name = int(fields[0]), int(fields[1]), fields[2]
            elements = orders.setdefault(chain, [])
            if index != len(elements):
                raise ValueError(f"{path}: chain {chain} index {index} out of order")
            elements.append(name)
    return orders


def targets(net, inversions=0, seen=None):
    """Chain inputs that a net reaches through buffers and inverters, with the
    inversions on the way: scan inputs of flops, latch data pins, partition
    scan inputs and scan_out ports."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName(), None, inversions))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        cell = kind(inst)
        if cell in ("buffer", "inverter"):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None:
                found += targets(output.getNet(), inversions + (cell == "inverter"), seen)
        elif (cell == "flop" and pin == "SI") or (cell == "latch" and pin == "D"):
            found.append((cell, inst.getName(), inst, inversions))
        elif cell == "partition" and pin.startswith("scan_in"):
            found.append((cell, f"{inst.getName()}/{pin}", inst, inversions))
    return found


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def walk(block, port):
    """Follow a chain from its scan_in port. Returns the elements, the
    partitions passed, the inversions, the port reached and any fault."""
    elements, partitions, inversions = [], [], 0
    bterm = block.findBTerm(port)
    if bterm is None:
        return elements, partitions, inversions, None, f"port {port} is missing"
    net = bterm.getNet()
    visited = set()
    while True:
        found = targets(net)
        after = elements[-1] if elements else port
        if not found:
            return elements, partitions, inversions, None, f"broken after {after}"
        if len(found) > 1:
            return elements, partitions, inversions, None, f"forks after {after} to {', '.join(item[1] for item in found[:3])}"
        cell, name, inst, inverted = found[0]
        inversions += inverted
        if cell == "port":
            return elements, partitions, inversions, name, None
        if name in visited:
            return elements, partitions, inversions, None, f"loops back to {name}"
        visited.add(name)
        if cell == "flop":
            elements.append(name)
            inversions += 1
            net = output_net(inst, "QN")
        elif cell == "latch":
            elements.append(name)
            net = output_net(inst, "Q")
        else:
            partitions.append(name)
            net = output_net(inst, name.rsplit("/", 1)[1].replace("scan_in", "scan_out"))


def sync_first_stages(block):
    """Flops of ltm_sync instances whose data comes from outside their own
    synchronizer. The flops are found by the instance path."""
    paths = [modinst.getHierarchicalName().replace("\\", "") + "/" for modinst in block.getModInsts()
             if modinst.getMaster().getName().startswith("ltm_sync")]
    first = set()
    for inst in block.getInsts():
        if kind(inst) != "flop":
            continue
        name = inst.getName().replace("\\", "")
        path = next((candidate for candidate in paths if name.startswith(candidate)), None)
        if path is None:
            continue
        source = ""
        net = output_net(inst, "D")
        while net is not None and net.getFirstOutput() is not None:
            driver = net.getFirstOutput().getInst()
            if kind(driver) not in ("buffer", "inverter"):
                if kind(driver) == "flop":
                    source = driver.getName().replace("\\", "")
                break
            net = output_net(driver, "A")
        if not source.startswith(path):
            first.add(inst.getName())
    return first, len(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("reports")
    args = parser.parse_args()

    print(f"check_scan_chains: {args.db} against {args.reports}", flush=True)
    chains = read_table(f"{args.reports}/scan_chains.tsv")
    orders = read_order(f"{args.reports}/scan_chains.order")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    first_stages, syncs = sync_first_stages(block)
    print(f"check_scan_chains: {syncs} synchronizers, {len(first_stages)} first stages", flush=True)

    # Walk the recorded chains
    on_chain = set()
    for number, row in sorted(chains.items()):
        elements, partitions, inversions, end, fault = walk(block, row["scan_in"])
        item = f"chain {number}"
        if fault:
            report(item, False, f"{fault}, {len(elements)} elements walked")
            continue
        flops = [name for name in elements if kind(block.findInst(name)) == "flop"]
        latches = len(elements) - len(flops)
        on_chain.update(flops)
        report(item, end == row["scan_out"], f"{row['scan_in']} reaches {end}, recorded {row['scan_out']}")
        report(f"{item} flops", len(flops) == row["flops"], f"{len(flops)} walked, {row['flops']} recorded")
        report(f"{item} lockup latches", latches == row["latches"], f"{latches} walked, {row['latches']} recorded")
        report(f"{item} inversion", inversions % 2 == row["inverting"],
               f"{inversions} inversions walked, inverting {row['inverting']} recorded")
        report(f"{item} order", elements == orders.get(number),
               "walked order equals the recorded one" if elements == orders.get(number) else
               f"differs from the recorded order at index "
               f"{next((i for i, pair in enumerate(zip(elements, orders.get(number, []))) if pair[0] != pair[1]), min(len(elements), len(orders.get(number, []))))}")
        if partitions:
            report(f"{item} partitions", False, f"passes {', '.join(partitions)}")
        last = flops[-1] if flops else None
        report(f"{item} end", last not in first_stages, f"ends on {last}"
               + (", a synchronizer's first stage" if last in first_stages else ""))

    # Follow the chains that run only through partitions
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or int(match.group(1)) in chains:
            continue
        number = int(match.group(1))
        elements, partitions, _, end, fault = walk(block, bterm.getName())
        item = f"chain {number}"
        if fault:
            report(item, False, fault)
        else:
            report(item, not elements and end == f"scan_out[{number}]" and partitions,
                   f"reaches {end} through {', '.join(partitions) or 'no partition'}"
                   + (f" and {len(elements)} top-level elements" if elements else ""))

    # Every flop on a chain
    flops = [inst.getName() for inst in block.getInsts() if kind(inst) in ("flop", "plain flop")]
    missing = [name for name in flops if name not in on_chain]
    report("every flop on a chain", not missing,
           f"{len(flops) - len(missing)} of {len(flops)} flops on a chain"
           + (f", first missing {missing[0]}" if missing else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
