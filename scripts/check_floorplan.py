# Floorplan check of a placed level
#
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DB [--partition LANE_DB]

import argparse
import re
import sys

import odb

TARGETS = {
    "ltm_lane": {"utilization": 0.53, "top_layer": "M6", "halo_um": 2.0},
    "ltm_top": {"top_layer": "M7", "halo_um": 2.0, "channel_um": 12.0, "lane_srams": 24, "queue_srams": 8,
                "srams": 32},
}
# trigger queue SRAM orientation by bank, west and east column
QUEUE_ORIENTATIONS = {0: ("MY", "R0"), 1: ("R180", "MX")}
UTILIZATION_TOLERANCE = 0.01

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def read_settings(level):
    """One-line 'set name value' settings of the level's setup file."""
    settings = {}
    with open(f"flow/{level}/setup.tcl") as setup:
        for line in setup:
            match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clip(rect, frame):
    x0, y0 = max(rect[0], frame[0]), max(rect[1], frame[1])
    x1, y1 = min(rect[2], frame[2]), min(rect[3], frame[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_edge(block, bterm):
    die = box(block, block.getDieArea())
    pins = bterm.getBPins()
    if not pins:
        return None, None
    rect = box(block, pins[0].getBBox())
    edges = {"west": rect[0] <= die[0], "east": rect[2] >= die[2], "south": rect[1] <= die[1], "north": rect[3] >= die[3]}
    edge = next((name for name, on in edges.items() if on), "inside")
    return edge, rect


def pin_layer(bterm):
    pins = bterm.getBPins()
    return pins[0].getBoxes()[0].getTechLayer().getName() if pins and pins[0].getBoxes() else None


def check_routing_layers(block, level):
    top = block.getMaxRoutingLayer()
    tech = block.getTech()
    name = tech.findRoutingLayer(top).getName() if top > 0 else "unset"
    report("routing layers", name == TARGETS[level]["top_layer"],
           f"signals up to {name}, target {TARGETS[level]['top_layer']}")


def check_halos(block, level, settings):
    halo = float(settings.get("floorplan_halo", "nan"))
    target = TARGETS[level]["halo_um"]
    report("halo setting", halo >= target, f"{halo} um, target at least {target} um")
    core = box(block, block.getCoreArea())
    keepouts = [grow(box(block, inst.getBBox()), halo - 1e-3) for inst in macros(block)]
    rows = [box(block, row.getBBox()) for row in block.getRows()]
    crossing = [row for row in rows for keepout in keepouts if overlap(row, keepout)]
    report("row keep-out", not crossing, f"{len(crossing)} rows inside a macro halo of {halo} um")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
    if any(inst.getBBox().yMin() not in row_bottoms for inst in cells):
        print("NOTE cell keep-out: not judged before detailed placement, the rows keep the halos clear")
    else:
        inside = [inst.getName() for inst in cells
                  for keepout in keepouts if overlap(box(block, inst.getBBox()), keepout)]
        report("cell keep-out", not inside, f"{len(inside)} cells inside a macro halo" +
               (f", first {inside[0]}" if inside else ""))
    return core


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops" +
           (f", first {plain[0]}" if plain else ""))


def check_lane(block, settings):
    target = TARGETS["ltm_lane"]
    core = check_halos(block, "ltm_lane", settings)
    halo = float(settings["floorplan_halo"])

    # utilization of the free area by the synthesized cells
    setting = float(settings.get("floorplan_utilization", "nan"))
    report("utilization setting", abs(setting - target["utilization"]) < 1e-9,
           f"{setting}, target {target['utilization']}")
    cell_area = odb.dbDoubleProperty_find(block, "synth_cell_area")
    if cell_area is None:
        report("utilization", False, "the floorplan recorded no synthesized cell area")
    else:
        kept = sum(area(clip(grow(box(block, inst.getBBox()), halo), core)) for inst in macros(block))
        free = area(core) - kept
        utilization = cell_area.getValue() / free
        report("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
               f"{utilization:.3f} of {free:.0f} um2 free area, target {target['utilization']}")

    # SRAM columns
    rings = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x128"]
    traces = [inst for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x64"]
    report("SRAM count", len(rings) == 1 and len(traces) == 2, f"{len(rings)} ring and {len(traces)} trace SRAMs")
    for ring in rings:
        rect = box(block, ring.getBBox())
        report("ring SRAM orientation", ring.getOrient() == "MY", f"{ring.getName()} is {ring.getOrient()}, target MY")
        report("ring SRAM position", abs(rect[0] - core[0]) < 1e-3,
               f"{ring.getName()} west side at {rect[0]:.3f} um, core edge at {core[0]:.3f} um")
    for trace in traces:
        rect = box(block, trace.getBBox())
        report("trace SRAM orientation", trace.getOrient() == "R0",
               f"{trace.getName()} is {trace.getOrient()}, target R0")
        report("trace SRAM position", abs(rect[2] - core[2]) < 1e-3,
               f"{trace.getName()} east side at {rect[2]:.3f} um, core edge at {core[2]:.3f} um")
    if len(traces) == 2:
        low, high = sorted((box(block, trace.getBBox()) for trace in traces), key=lambda rect: rect[1])
        # the gap keeps the upper SRAM's lowest pin clear of the lower one
        gap = float(settings.get("floorplan_sram_gap", "0"))
        report("trace SRAM stack", abs(high[1] - low[3] - gap) < 1e-3 and abs(low[0] - high[0]) < 1e-3,
               f"lower top at {low[3]:.3f} um, upper bottom at {high[1]:.3f} um, gap target {gap:.3f} um")

    # pins: PHY on the south edge, the rest on the north edge
    layer = settings.get("floorplan_pin_layer")
    wrong_side = []
    wrong_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, _ = pin_edge(block, bterm)
        expected = "south" if name.startswith("phy_") else "north"
        if edge != expected:
            wrong_side.append(f"{name} on {edge}")
        if pin_layer(bterm) != layer:
            wrong_layer.append(name)
    report("pin side", not wrong_side, f"{len(wrong_side)} pins off their edge" +
           (f", first {wrong_side[0]}" if wrong_side else ""))
    report("pin layer", not wrong_layer, f"{len(wrong_layer)} pins off {layer}")
    check_routing_layers(block, "ltm_lane")
    check_scan(block)


def check_top(block, settings, partition):
    target = TARGETS["ltm_top"]
    check_halos(block, "ltm_top", settings)
    lanes = {inst.getName(): inst for inst in macros(block) if inst.getMaster().getName() == "ltm_lane"}
    names = [f"u_lane_{link}{index}" for link in "ab" for index in range(4)]
    report("partitions", sorted(lanes) == sorted(names), f"{len(lanes)} partitions: {' '.join(sorted(lanes))}")
    if sorted(lanes) != sorted(names):
        return
    rects = {name: box(block, lanes[name].getBBox()) for name in names}

    # rows, orientations and channels
    for link, orient in (("a", "R0"), ("b", "MX")):
        row = [f"u_lane_{link}{index}" for index in range(4)]
        report(f"link {link.upper()} orientation", all(lanes[name].getOrient() == orient for name in row),
               " ".join(f"{name} {lanes[name].getOrient()}" for name in row) + f", target {orient}")
        ordered = all(rects[row[i]][2] <= rects[row[i + 1]][0] for i in range(3))
        report(f"link {link.upper()} order", ordered, "west to east" if ordered else "out of order")
        channels = [rects[row[i + 1]][0] - rects[row[i]][2] for i in range(3)]
        report(f"link {link.upper()} channels", all(0 <= gap <= target["channel_um"] for gap in channels),
               " ".join(f"{gap:.2f}" for gap in channels) + f" um, limit {target['channel_um']} um")
    south = all(rects[f"u_lane_a{i}"][3] <= rects[f"u_lane_b{i}"][1] for i in range(4))
    report("link sides", south, "link A along the south edge, link B along the north edge")

    # pins
    die = box(block, block.getDieArea())
    west = re.compile(r"(s_axi_|axi_clk_out|aux_|core_rst_n|axi_rst_n|scan_en|scan_mode|scan_in)")
    east = re.compile(r"(rec_|trig_|scan_out)")
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, rect = pin_edge(block, bterm)
        phy = re.match(r"phy_([ab])(\d)_", name)
        if phy:
            lane = rects[f"u_lane_{phy.group(1)}{phy.group(2)}"]
            expected = "south" if phy.group(1) == "a" else "north"
            if edge != expected or not lane[0] <= rect[0] <= lane[2]:
                wrong.append(f"{name} on {edge}")
        elif name == "core_clk":
            between = rects["u_lane_a1"][2] <= rect[0] <= rects["u_lane_a2"][0]
            if edge != "south" or not between:
                wrong.append(f"{name} on {edge}")
        elif east.match(name):
            if edge != "east":
                wrong.append(f"{name} on {edge}")
        elif west.match(name) or name == "aux_clk":
            if edge != "west":
                wrong.append(f"{name} on {edge}")
        else:
            wrong.append(f"{name} has no side")
    report("pin side", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))

    check_queue(block, settings, rects)

    # SRAMs in the placed partitions and the trigger queue
    queue = len([inst for inst in macros(block) if inst.getMaster().getName().startswith("fakeram")])
    if partition:
        _, lane_block = load(partition)
        per_lane = len([inst for inst in macros(lane_block) if inst.getMaster().getName().startswith("fakeram")])
        total = per_lane * len(lanes) + queue
        counts = (per_lane * len(lanes), queue, total)
        report("SRAMs", counts == (target["lane_srams"], target["queue_srams"], target["srams"]),
               f"{len(lanes)} partitions of {per_lane} SRAMs and {queue} in the trigger queue, {total} in all, "
               f"target {target['lane_srams']} and {target['queue_srams']}, {target['srams']} in all")
    else:
        report("SRAMs", False, f"{queue} in the trigger queue, no partition database given")
    report("die", True, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    check_routing_layers(block, "ltm_top")


def check_queue(block, settings, lanes):
    master = settings.get("floorplan_sram_master")
    halo = float(settings["floorplan_halo"])
    core = box(block, block.getCoreArea())

    # eight SRAMs by bank and index
    srams = {}
    strays = []
    for inst in macros(block):
        if inst.getMaster().getName() != master:
            continue
        match = re.search(r"g_bank\\?\[(\d)\\?\]\.g_sram\\?\[(\d)\\?\]", inst.getName())
        key = (int(match.group(1)), int(match.group(2))) if match else None
        if key in srams or key not in [(bank, index) for bank in (0, 1) for index in range(4)]:
            strays.append(inst.getName())
        else:
            srams[key] = inst
    missing = [f"bank {bank} SRAM {index}" for bank in (0, 1) for index in range(4) if (bank, index) not in srams]
    report("trigger queue SRAMs", not missing and not strays,
           f"{len(srams)} {master} in banks 0 and 1" + (f", missing {', '.join(missing)}" if missing else "") +
           (f", {len(strays)} outside the queue's banks, first {strays[0]}" if strays else ""))
    if missing:
        return
    rects = {key: box(block, inst.getBBox()) for key, inst in srams.items()}
    columns = {"west": (0, 2), "east": (1, 3)}

    # orientation: every SRAM's pins face the aisle
    wrong = []
    for (bank, index), inst in sorted(srams.items()):
        expected = QUEUE_ORIENTATIONS[bank][index % 2]
        if inst.getOrient() != expected:
            wrong.append(f"bank {bank} SRAM {index} is {inst.getOrient()}, target {expected}")
    report("trigger queue SRAM orientation", not wrong,
           "; ".join(wrong) if wrong else "west column MY and R180, east column R0 and MX")

    # columns and facing pairs
    edges = {name: sorted({round(rects[(bank, index)][0], 3) for bank in (0, 1) for index in members})
             for name, members in columns.items()}
    aligned = all(len(xs) == 1 for xs in edges.values())
    report("trigger queue SRAM columns", aligned,
           ", ".join(f"{name} at x = {' and '.join(f'{x:.3f}' for x in xs)} um" for name, xs in edges.items()))
    unpaired = [f"bank {bank} SRAMs {index} and {index + 1}" for bank in (0, 1) for index in (0, 2)
                if abs(rects[(bank, index)][1] - rects[(bank, index + 1)][1]) > 1e-3]
    report("trigger queue SRAM pairs", not unpaired,
           f"{len(unpaired)} of 4 pairs not level" + (f", first {unpaired[0]}" if unpaired else "") +
           ", target SRAMs 0 and 1, and 2 and 3, of each bank side by side")
    east = [rects[(bank, index)][2] for bank in (0, 1) for index in columns["east"]]
    report("trigger queue east column", all(abs(x - core[2]) < 1e-3 for x in east),
           f"east sides at {min(east):.3f} to {max(east):.3f} um, core edge at {core[2]:.3f} um")

    # stacks: SRAMs 0 and 1 against the spine, 2 and 3 beyond them
    gap = float(settings["floorplan_sram_gap"])
    stacks = []
    for bank in (0, 1):
        for near in (0, 1):
            inner, outer = rects[(bank, near)], rects[(bank, near + 2)]
            spacing = inner[1] - outer[3] if bank == 0 else outer[1] - inner[3]
            if abs(spacing - gap) > 1e-3 or abs(inner[0] - outer[0]) > 1e-3:
                stacks.append(f"bank {bank} SRAMs {near} and {near + 2} {spacing:.3f} um apart")
    report("trigger queue SRAM stacks", not stacks,
           ("; ".join(stacks) if stacks else "four stacks of two") + f", gap target {gap:.3f} um")

    # aisle of rows between the columns
    # Tap cell insertion drops rows narrower than tap_row_min_width, so a
    # narrower aisle would hold none of the queue's hold buffers.
    minimum = float(settings["tap_row_min_width"])
    west_side = max(rects[(bank, index)][2] for bank in (0, 1) for index in columns["west"]) + halo
    east_side = min(rects[(bank, index)][0] for bank in (0, 1) for index in columns["east"]) - halo
    rows = [box(block, row.getBBox()) for row in block.getRows()]
    aisle_rows = [row for row in rows if row[0] >= west_side - 1e-3 and row[2] <= east_side + 1e-3]
    row_width = min((row[2] - row[0] for row in aisle_rows), default=0.0)
    aisle = east_side - west_side
    report("trigger queue aisle", aisle >= minimum and len(aisle_rows) > 0 and row_width >= minimum,
           f"{aisle:.3f} um between the halos, {len(aisle_rows)} rows of at least "
           f"{row_width:.3f} um, target at least {minimum} um")

    # spine and partitions
    # The stacks stand against the spine edges, so their halos reach into the
    # spine but their bodies must not.
    spine_south = max(lanes[f"u_lane_a{index}"][3] for index in range(4))
    spine_north = min(lanes[f"u_lane_b{index}"][1] for index in range(4))
    inside = [f"bank {bank} SRAM {index}" for (bank, index), rect in sorted(rects.items())
              if (rect[3] > spine_south + 1e-3 if bank == 0 else rect[1] < spine_north - 1e-3)]
    tops = max(rects[(0, index)][3] for index in range(4))
    bottoms = min(rects[(1, index)][1] for index in range(4))
    report("trigger queue spine", not inside,
           f"bank 0 up to {tops:.3f} um, bank 1 from {bottoms:.3f} um, spine from {spine_south:.3f} to "
           f"{spine_north:.3f} um" + (f", {len(inside)} SRAMs inside it, first {inside[0]}" if inside else ""))
    nearest = min(max(lane[0] - rect[2], rect[0] - lane[2], lane[1] - rect[3], rect[1] - lane[3])
                  for lane in lanes.values() for rect in rects.values())
    report("trigger queue partition clearance", nearest >= 2 * halo - 1e-3,
           f"{nearest:.3f} um to the nearest partition, target at least both halos ({2 * halo} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("db")
    parser.add_argument("--partition")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.db}", flush=True)
    settings = read_settings(args.level)
    _, block = load(args.db)
    if args.level == "ltm_lane":
        check_lane(block, settings)
    else:
        check_top(block, settings, args.partition)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


main()
