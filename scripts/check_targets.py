# Targets outside sign-off
#
# Run as: openroad -python -exit scripts/check_targets.py [--flat DIR] [--arrivals TSV] [--lane-db DB] [--top-db DB]

import argparse
import csv
import math
import os
import re
import sys

import odb

INSERTION_PS = 595.0
DIVIDED_INSERTION_PS = 714.0
SKEW_PS = 100.0
PHY_FLOP_ARRIVAL_PS = 250.0
SLVT_SHARE = 0.32
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
CHANNEL_UM = 12.0
SRAMS = 24
# registers whose output is a generated clock
CLOCK_GENERATORS = ("u_clocks/divider",)
RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
LANES = [f"u_lane_{link}{index}" for link in "ab" for index in range(4)]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

results = []


def target(name, figure, limit, passed, note=""):
    """Print one target line; a figure of None could not be measured and fails."""
    if figure is None:
        passed = False
        shown = "unmeasured"
    elif isinstance(figure, float):
        shown = f"{figure:.3f}" if abs(figure) < 10 else f"{figure:.1f}"
    else:
        shown = str(figure)
    results.append(passed)
    print(f"TARGET {name} {shown} {limit} {'PASS' if passed else 'FAIL'}", flush=True)
    if note:
        print(f"  {note}", flush=True)


def load(path):
    if not path or not os.path.exists(path):
        print(f"check_targets: cannot read {path}", flush=True)
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def union_area(rects):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x0 and rect[2] >= x1)
        covered = 0.0
        top = -math.inf
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        total += covered * (x1 - x0)
    return total


def read_setting(level, name):
    with open(f"flow/{level}/setup.tcl") as setup:
        for line in setup:
            match = re.match(rf"set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return float(match.group(1))
    return None


def read_clock_pins(path):
    if not path or not os.path.exists(path):
        print(f"check_targets: cannot read {path}", flush=True)
        return None
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        row["clocks"] = set(filter(None, row["clocks"].split(",")))
        for key in ("arrival_late_ps", "arrival_early_ps", "slew_ps"):
            row[key] = float(row[key])
    print(f"check_targets: {len(rows)} clock pins from {path}", flush=True)
    return rows or None


def worst(rows):
    """The row with the latest arrival, or None."""
    return max(rows, key=lambda row: row["arrival_late_ps"]) if rows else None


def check_clocks(rows):
    """Insertion and skew from the flat session at the slow corner in functional mode."""
    if rows is None:
        for name, limit in (("insertion_flat_ps", INSERTION_PS), ("insertion_top_ps", INSERTION_PS),
                            ("insertion_partitions_ps", INSERTION_PS), ("insertion_divided_ps", DIVIDED_INSERTION_PS),
                            ("skew_ps", SKEW_PS), ("phy_flop_arrival_ps", PHY_FLOP_ARRIVAL_PS)):
            target(name, None, limit, False, "no clock arrivals from the flat session")
        return

    sinks = [row for row in rows if row["kind"] in ("register", "sram")]
    core = [row for row in sinks if "core_clk" in row["clocks"]]
    divided = [row for row in sinks if row["clocks"] & {"axi_clk", "axi_clk_mux"} and "core_clk" not in row["clocks"]]

    # insertion to every core_clk sink
    groups = (("insertion_flat_ps", core),
              ("insertion_top_ps", [row for row in core if row["level"] == "top"]),
              ("insertion_partitions_ps", [row for row in core if row["level"] in LANES]))
    for name, group in groups:
        latest = worst(group)
        if latest is None:
            target(name, None, INSERTION_PS, False, "no core_clk sink found")
        else:
            target(name, latest["arrival_late_ps"], INSERTION_PS, latest["arrival_late_ps"] <= INSERTION_PS,
                   f"{len(group)} sinks, latest {latest['pin']}")

    # insertion through the divider
    latest = worst(divided)
    if latest is None:
        target("insertion_divided_ps", None, DIVIDED_INSERTION_PS, False, "no axi_clk register found")
    else:
        target("insertion_divided_ps", latest["arrival_late_ps"], DIVIDED_INSERTION_PS,
               latest["arrival_late_ps"] <= DIVIDED_INSERTION_PS, f"{len(divided)} registers, latest {latest['pin']}")

    # skew over the registers of all levels
    # Skew compares late arrivals of one corner, so the derates do not widen
    # it. The PHY input and slip flops hang on the early branch by design and
    # are held to their own arrival limit instead. The clock divider is
    # clocked from the west tap ahead of the tree by design, since its output
    # is axi_clk, whose insertion is held to its own limit above; its data
    # paths are timed in sign-off like any other. Both are printed.
    registers = [row for row in core if row["kind"] == "register" and row["phy"] != "1"
                 and not row["pin"].startswith(CLOCK_GENERATORS)]
    generators = [row for row in core if row["pin"].startswith(CLOCK_GENERATORS)]
    for row in generators:
        print(f"check_targets: clock generator {row['pin']} at {row['arrival_late_ps']:.1f} ps, left out of skew",
              flush=True)
    if not generators:
        print("check_targets: no clock divider found among the core_clk registers", flush=True)
    levels = {row["level"] for row in registers}
    missing = [level for level in ["top"] + LANES if level not in levels]
    if missing:
        target("skew_ps", None, SKEW_PS, False, f"no core_clk register in {' '.join(missing)}")
    else:
        earliest = min(registers, key=lambda row: row["arrival_late_ps"])
        latest = worst(registers)
        skew = latest["arrival_late_ps"] - earliest["arrival_late_ps"]
        spread = []
        for level in ["top"] + LANES:
            arrivals = [row["arrival_late_ps"] for row in registers if row["level"] == level]
            spread.append(f"{level} {min(arrivals):.0f}-{max(arrivals):.0f}")
        target("skew_ps", skew, SKEW_PS, skew <= SKEW_PS,
               f"{len(registers)} registers, earliest {earliest['pin']}, latest {latest['pin']}; ps by level: "
               + ", ".join(spread))

    # PHY input and slip flops
    phy = [row for row in core if row["phy"] == "1"]
    latest = worst(phy)
    if latest is None:
        target("phy_flop_arrival_ps", None, PHY_FLOP_ARRIVAL_PS, False, "no PHY flop found")
    else:
        target("phy_flop_arrival_ps", latest["arrival_late_ps"], PHY_FLOP_ARRIVAL_PS,
               latest["arrival_late_ps"] <= PHY_FLOP_ARRIVAL_PS, f"{len(phy)} flops, latest {latest['pin']}")


def sdc_clock_slew_limit():
    """The tightest set_max_transition on clock paths in the constraints, in ps, or None."""
    limits = []
    for name in sorted(os.listdir("constraints")):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join("constraints", name)) as sdc:
            for line in sdc:
                line = line.split("#")[0]
                if "set_max_transition" in line and "-clock_path" in line:
                    numbers = re.findall(r"\s(\d+(?:\.\d+)?)\s", line + " ")
                    if numbers:
                        limits.append(float(numbers[0]))
    return min(limits) if limits else None


def check_clock_slew(flat):
    limit = sdc_clock_slew_limit()
    if limit is None:
        print("check_targets: the constraints set no max_transition on clock paths, so clock-pin slew is"
              " not limited by the SDC", flush=True)
    for run in RUNS:
        rows = read_clock_pins(os.path.join(flat, run, "clock_pins.tsv"))
        name = f"clock_slew_{run}_ps"
        if rows is None:
            target(name, None, limit if limit is not None else "none", False, "no flat session for this run")
            continue
        slowest = max(rows, key=lambda row: row["slew_ps"])
        note = f"{len(rows)} clock pins, slowest {slowest['pin']} ({slowest['master']})"
        if limit is None:
            target(name, slowest["slew_ps"], "none", True, note + ", not limited by the SDC")
        else:
            target(name, slowest["slew_ps"], limit, slowest["slew_ps"] <= limit, note)


def cell_counts(block):
    """Standard cells and SLVT cells, taps, fill and macros aside."""
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        cells += 1
        if "_SL" in master.getName():
            slvt += 1
    return cells, slvt


def check_slvt(lane, top):
    counts = {}
    for level, block in (("ltm_lane", lane), ("ltm_top", top)):
        if block is None:
            target(f"slvt_share_{level}", None, SLVT_SHARE, False, "no database")
            continue
        cells, slvt = cell_counts(block)
        counts[level] = (cells, slvt)
        share = slvt / cells if cells else None
        target(f"slvt_share_{level}", share, SLVT_SHARE, share is not None and share <= SLVT_SHARE,
               f"{slvt} of {cells} cells")
    if len(counts) == 2:
        partitions = len([inst for inst in top.getInsts() if inst.getMaster().getName() == "ltm_lane"])
        cells = counts["ltm_top"][0] + partitions * counts["ltm_lane"][0]
        slvt = counts["ltm_top"][1] + partitions * counts["ltm_lane"][1]
        share = slvt / cells if cells else None
        target("slvt_share_flat", share, SLVT_SHARE, share is not None and share <= SLVT_SHARE,
               f"{slvt} of {cells} cells with {partitions} partitions")


def check_utilization(lane):
    name = "starting_utilization_ltm_lane"
    limit = f"{UTILIZATION:.2f}+-{UTILIZATION_TOLERANCE:.2f}"
    if lane is None:
        target(name, None, limit, False, "no partition database")
        return
    recorded = odb.dbDoubleProperty_find(lane, "synth_cell_area")
    halo = read_setting("ltm_lane", "floorplan_halo")
    if recorded is None or halo is None:
        target(name, None, limit, False, "the floorplan recorded no synthesized cell area, or no halo is set")
        return

    # The SRAM columns and their halos, clipped to the core, are not free.
    core = box(lane, lane.getCoreArea())
    kept = []
    for inst in lane.getInsts():
        if inst.getMaster().isBlock():
            rect = box(lane, inst.getBBox())
            kept.append((max(rect[0] - halo, core[0]), max(rect[1] - halo, core[1]),
                         min(rect[2] + halo, core[2]), min(rect[3] + halo, core[3])))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    utilization = recorded.getValue() / free
    target(name, utilization, limit, abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
           f"{recorded.getValue():.0f} um2 of synthesized cells over {free:.0f} um2 of free core area")


def check_channels(top):
    name = "channel_width_um"
    if top is None:
        target(name, None, CHANNEL_UM, False, "no top database")
        return
    lanes = {inst.getName(): box(top, inst.getBBox()) for inst in top.getInsts()
             if inst.getMaster().getName() == "ltm_lane"}
    if sorted(lanes) != sorted(LANES):
        target(name, None, CHANNEL_UM, False, f"partitions found: {' '.join(sorted(lanes))}")
        return
    gaps = []
    for link in "ab":
        row = sorted((lanes[f"u_lane_{link}{index}"] for index in range(4)), key=lambda rect: rect[0])
        gaps += [right[0] - left[2] for left, right in zip(row, row[1:])]
    widest = max(gaps)
    target(name, widest, CHANNEL_UM, 0 <= min(gaps) and widest <= CHANNEL_UM,
           "channels " + " ".join(f"{gap:.3f}" for gap in gaps) + " um")


def placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def check_srams(lane, top):
    name = "sram_count"
    if lane is None or top is None:
        target(name, None, SRAMS, False, "no partition or top database")
        return
    per_lane = len([inst for inst in lane.getInsts()
                    if inst.getMaster().getName().startswith("fakeram") and placed(inst)])
    partitions = len([inst for inst in top.getInsts() if inst.getMaster().getName() == "ltm_lane" and placed(inst)])
    count = per_lane * partitions
    target(name, count, SRAMS, count == SRAMS, f"{partitions} placed partitions of {per_lane} placed SRAMs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--arrivals")
    parser.add_argument("--lane-db", default="build/ltm_lane/6_final.odb")
    parser.add_argument("--top-db", default="build/ltm_top/6_final.odb")
    args = parser.parse_args()
    arrivals = args.arrivals or os.path.join(args.flat, "func_slow", "clock_pins.tsv")

    print(f"check_targets: clocks from {arrivals}", flush=True)
    check_clocks(read_clock_pins(arrivals))
    check_clock_slew(args.flat)

    print(f"check_targets: databases {args.lane_db} and {args.top_db}", flush=True)
    lane = load(args.lane_db)
    top = load(args.top_db)
    check_slvt(lane, top)
    check_utilization(lane)
    check_channels(top)
    check_srams(lane, top)

    failed = results.count(False)
    print(f"check_targets: {len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not results else 0)


main()
