# Bad scan chains for the scan chain check
#
# Run as: openroad -python -exit tests/cases/scan_bad.py GOOD_DB REPORTS BAD_DB [--case open|sync_end]
# open disconnects the scan input of the middle flop of the first chain.
# sync_end swaps a synchronizer's first stage with the last flop of its chain.

import argparse
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("reports")
parser.add_argument("bad")
parser.add_argument("--case", choices=["open", "sync_end"], default="open")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.good)
block = db.getChip().getBlock()

orders = {}
with open(f"{args.reports}/scan_chains.order") as listing:
    for line in listing.read().splitlines():
        chain, _, name = line.split("\t")
        orders.setdefault(int(chain), []).append(name)


def reaches_port(net, depth=0):
    """True when the net reaches a scan_out port through buffers."""
    if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if depth < 8 and iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y")
            if output.getNet() is not None and reaches_port(output.getNet(), depth + 1):
                return True
    return False


if args.case == "open":
    chain = min(orders)
    name = orders[chain][len(orders[chain]) // 2]
    block.findInst(name).findITerm("SI").disconnect()
    print(f"scan_bad: scan input of {name} in chain {chain} disconnected", flush=True)
else:
    # Pick a first stage well inside a chain that holds one
    paths = [modinst.getHierarchicalName().replace("\\", "") + "/" for modinst in block.getModInsts()
             if modinst.getMaster().getName().startswith("ltm_sync")]
    picked = None
    for chain, names in sorted(orders.items()):
        for position, name in enumerate(names[:-2]):
            plain = name.replace("\\", "")
            if (any(plain.startswith(path) for path in paths) and re.search(r"stage\\?\[0\\?\]", name)
                    and not names[position + 1].startswith("scan_lockup_")):
                picked = (chain, position, name)
                break
        if picked:
            break
    if picked is None:
        raise SystemExit("scan_bad: no synchronizer flop on any chain")
    chain, position, first = picked
    names = orders[chain]
    last = names[-1]
    following = names[position + 1]
    first_inst, last_inst = block.findInst(first), block.findInst(last)

    # Exchange the two flops' scan inputs
    first_in = first_inst.findITerm("SI").getNet()
    last_in = last_inst.findITerm("SI").getNet()
    first_inst.findITerm("SI").disconnect()
    last_inst.findITerm("SI").disconnect()
    first_inst.findITerm("SI").connect(last_in)
    last_inst.findITerm("SI").connect(first_in)

    # Feed the first stage's successor from the last flop, and the port from the first stage
    last_out = last_inst.findITerm("QN").getNet()
    first_out = first_inst.findITerm("QN").getNet()
    feed = [bterm for bterm in last_out.getBTerms() if bterm.getName().startswith("scan_out")]
    feed += [iterm for iterm in last_out.getITerms() if iterm.isInputSignal()
             and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName())
             and reaches_port(iterm.getInst().findITerm("Y").getNet())]
    successor = block.findInst(following).findITerm("SI")
    successor.disconnect()
    successor.connect(last_out)
    for term in feed[:1]:
        term.disconnect()
        term.connect(first_out)
    print(f"scan_bad: chain {chain} now ends on {first}, which was at index {position}", flush=True)

os.makedirs(os.path.dirname(args.bad), exist_ok=True)
odb.write_db(db, args.bad)
print(f"scan_bad: wrote {args.bad}", flush=True)
