#!/usr/bin/env python3
"""Holds the placed databases and the flow's settings to the floorplan and scan plan."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION_DB = "build/scp_partition/results/sky130hd/scp_partition/base/3_place.odb"
TOP_DB = "build/brockville_scp/results/sky130hd/brockville_scp/base/3_place.odb"
PARTITION_FINAL_DB = "build/scp_partition/results/sky130hd/scp_partition/eco/6_final.odb"
TOP_FINAL_DB = "build/brockville_scp/results/sky130hd/brockville_scp/base/6_final.odb"

UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 3.0
# The specification's utilization is the routed one. The clock tree, its
# balance cells and the repairs after placement added 4.7 points on the
# partition of 2a7f3dd (48.2% placed, 52.9% routed), so placement aims 4.7
# lower.
PLACED_GROWTH = 4.7
MAX_CHANNEL = 100.0
MACRO_HALO = 10.0
PARTITION_CHAINS = 2
TOP_CHAINS = {"clk_core": 2, "clk_fabric": 1}
# Layers of the trunk, H-tree and top branch, and the longest wire allowed
# below them for pin access
CLOCK_LAYERS = os.environ.get("CHECK_CLOCK_LAYERS", "met4 met5").split()
PIN_ACCESS = 25.0
PARTITION_SLOTS = {0: ("SW", "R0"), 1: ("NW", "R0"), 2: ("NE", "MY"), 3: ("SE", "MY")}

PENDING = os.path.join(ROOT, "signoff", "pending")

failures = []
# misses listed in signoff/pending, and how the checks under each key ended
listed = []
keyed = {}


def read_pending(path):
    """Keys of the project's own misses (no colon) in signoff/pending, with their reasons."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


pending = {}


def check(condition, message, key=None):
    """One check. A miss whose key stands in signoff/pending is reported as
    listed and does not fail the run; the row's reason says why."""
    if key is not None:
        keyed.setdefault(key, []).append(bool(condition))
    if condition:
        print("ok    " + message)
    elif key is not None and key in pending:
        print(f"FAIL  {message} (listed in signoff/pending as {key})")
        listed.append(message)
    else:
        print("FAIL  " + message)
        failures.append(message)


def setting(level, name):
    """A variable from the level's flow configuration (flow/LEVEL/config.mk)."""
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as handle:
        match = re.search(r"^export\s+%s\s*\??=\s*(\S+)" % name, handle.read(), re.M)
    return match.group(1) if match else None


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    import odb

    if not os.path.exists(path):
        check(False, f"{path} exists")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def pin_box(block, bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (
        um(block, min(b.xMin() for b in boxes)),
        um(block, min(b.yMin() for b in boxes)),
        um(block, max(b.xMax() for b in boxes)),
        um(block, max(b.yMax() for b in boxes)),
    )


def pin_edge(block, bterm):
    """The die edge that a pin touches, or None."""
    box = pin_box(block, bterm)
    if box is None:
        return None
    die = block.getDieArea()
    x1, y1, x2, y2 = um(block, die.xMin()), um(block, die.yMin()), um(block, die.xMax()), um(block, die.yMax())
    if abs(box[1] - y1) < 0.01:
        return "south"
    if abs(box[3] - y2) < 0.01:
        return "north"
    if abs(box[0] - x1) < 0.01:
        return "west"
    if abs(box[2] - x2) < 0.01:
        return "east"
    return None


BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$")


def scan_loads(net, depth=40):
    """SCD pins and ports that a net reaches, directly or through buffers that repair added."""
    pins, ports = [], list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            pins.append(iterm)
        elif depth and iterm.isInputSignal() and BUFFER.search(iterm.getInst().getMaster().getName()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_pins, more_ports = scan_loads(output.getNet(), depth - 1)
                    pins += more_pins
                    ports += more_ports
    return pins, ports


def scan_chains(block):
    """Follows each stitched chain from its scan_in port: [(index, flops, last flop, ends on scan_out)]."""
    chains = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        net, flops, last, seen = bterm.getNet(), 0, None, set()
        ports = []
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            pins, ports = scan_loads(net)
            if len(pins) != 1:
                break
            flops += 1
            last = pins[0].getInst()
            net = last.findITerm("Q").getNet()
        if flops == 0:
            continue
        ends = any(port.getName() == f"scan_out[{match.group(1)}]" for port in ports)
        chains.append((int(match.group(1)), flops, last.getName() if last else "", ends))
    return sorted(chains)


def check_scan(block, expected):
    chains = scan_chains(block)
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    check(len(chains) == expected, f"{expected} scan chains (found {len(chains)})")
    for index, flops, last, ends in chains:
        check(ends, f"chain {index} ends on scan_out[{index}]")
        check("stage1" not in last, f"chain {index} does not end on a synchronizer's first stage ({last})")
    on_chains = sum(flops for _, flops, _, _ in chains)
    check(on_chains == len(scan_flops), f"every scan flop is on a chain ({on_chains} of {len(scan_flops)})")
    plain = [i.getName() for i in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", i.getMaster().getName())]
    check(not plain, f"no flop without scan ({len(plain)} found)")
    return chains


def check_partition(path):
    print(f"== scp_partition: {path}")
    block = read_block(path)
    if block is None:
        return

    # utilization: cells, taps and macros over the core
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = sum(
        um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
        for inst in block.getInsts()
        if not inst.getMaster().isFiller()
    )
    utilization = 100.0 * cell_area / core_area
    placed_target = UTILIZATION - PLACED_GROWTH
    check(
        abs(utilization - placed_target) <= UTILIZATION_TOLERANCE,
        f"placed utilization {utilization:.1f}% within {placed_target:.1f} +/- {UTILIZATION_TOLERANCE:.0f}%"
        f" ({UTILIZATION:.0f}% after routing)",
        key="partition_utilization",
    )

    # pin sides: hits south and the band's ports north, both in the outer (west)
    # half; clock, reset and links on the inner (east) edge, the clock at its middle
    width = um(block, block.getDieArea().dx())
    height = um(block, block.getDieArea().dy())
    rules = [
        (r"hit_", "south"),
        (r"(sp_|cfg_|evt_|module_id|scan_|test_mode)", "north"),
        (r"(clk_core|rst_n|lnk_)", "east"),
    ]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = pin_edge(block, bterm)
        wanted = next((side for pattern, side in rules if re.match(pattern, name)), None)
        box = pin_box(block, bterm)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}")
        elif wanted in ("south", "north") and box[2] > width / 2:
            wrong.append(f"{name} not at the outer end (x {box[0]:.1f})")
    check(not wrong, "pins on their planned sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))
    clock = pin_box(block, block.findBTerm("clk_core"))
    check(
        clock is not None and abs((clock[1] + clock[3]) / 2 - height / 2) < 0.05 * height,
        "clk_core at the middle of the inner edge",
    )

    # supply pins on met4, routing up to met4
    supply_layers = {
        box.getTechLayer().getName()
        for bterm in block.getBTerms()
        if bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins()
        for box in pin.getBoxes()
    }
    check(supply_layers == {"met4"}, f"supply pins on met4 ({sorted(supply_layers)})")
    check(setting("scp_partition", "MAX_ROUTING_LAYER") == "met4", "MAX_ROUTING_LAYER is met4")

    check_scan(block, PARTITION_CHAINS)


def check_top(path):
    print(f"== brockville_scp: {path}")
    block = read_block(path)
    if block is None:
        return
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    partitions = {}
    for inst in macros:
        if inst.getMaster().getName() == "scp_partition":
            partitions[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst
    check(sorted(partitions) == [0, 1, 2, 3], f"four partitions ({sorted(partitions)})")
    if sorted(partitions) != [0, 1, 2, 3]:
        return

    # orientation and quadrant of each partition
    boxes = {m: inst.getBBox() for m, inst in partitions.items()}
    def middle(low, high):
        return um(block, (low + high) / 2)

    centre_x = sum(middle(b.xMin(), b.xMax()) for b in boxes.values()) / 4
    centre_y = sum(middle(b.yMin(), b.yMax()) for b in boxes.values()) / 4
    for module, (corner, orientation) in PARTITION_SLOTS.items():
        inst, box = partitions[module], boxes[module]
        vertical = "N" if middle(box.yMin(), box.yMax()) > centre_y else "S"
        horizontal = "E" if middle(box.xMin(), box.xMax()) > centre_x else "W"
        check(
            vertical + horizontal == corner and inst.getOrient() == orientation,
            f"{inst.getName()} {corner} {orientation} (is {vertical}{horizontal} {inst.getOrient()})",
        )

    # channels between the partitions
    centre = um(block, boxes[3].xMin() - boxes[0].xMax())
    middle = um(block, boxes[1].yMin() - boxes[0].yMax())
    check(0 < centre <= MAX_CHANNEL, f"centre channel {centre:.1f} um, at most {MAX_CHANNEL:.0f}")
    check(0 < middle <= MAX_CHANNEL, f"channel between the rows {middle:.1f} um, at most {MAX_CHANNEL:.0f}")

    # SRAMs north of the array, R0, the tables below the queue
    array_top = max(um(block, b.yMax()) for b in boxes.values())
    srams = [inst for inst in macros if inst.getMaster().getName().startswith("sky130_sram_")]
    check(len(srams) == 7, f"seven SRAMs ({len(srams)})")
    for inst in srams:
        check(
            inst.getOrient() == "R0" and um(block, inst.getBBox().yMin()) > array_top,
            f"{inst.getName()} R0 above the partitions",
        )
    tables = [i for i in srams if "1kbyte" in i.getMaster().getName()]
    queues = [i for i in srams if "2kbyte" in i.getMaster().getName()]
    if tables and queues:
        check(
            max(um(block, i.getBBox().yMax()) for i in tables) < min(um(block, i.getBBox().yMin()) for i in queues),
            "tables in the row below the point queue",
        )

    # keep-outs: no standard cell within the halo of a macro, no macro overlap
    halo = MACRO_HALO * block.getDbUnitsPerMicron()
    crowded = []
    for macro in macros:
        box = macro.getBBox()
        zone = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if cell.xMax() > zone[0] and cell.xMin() < zone[2] and cell.yMax() > zone[1] and cell.yMin() < zone[3]:
                crowded.append(f"{inst.getName()} by {macro.getName()}")
    check(not crowded, f"no cell within {MACRO_HALO:.0f} um of a macro" + (": " + ", ".join(crowded[:5]) if crowded else ""))
    overlaps = [
        (a.getName(), b.getName())
        for i, a in enumerate(macros)
        for b in macros[i + 1 :]
        if a.getBBox().xMax() > b.getBBox().xMin()
        and a.getBBox().xMin() < b.getBBox().xMax()
        and a.getBBox().yMax() > b.getBBox().yMin()
        and a.getBBox().yMin() < b.getBBox().yMax()
    ]
    check(not overlaps, f"macros do not overlap {overlaps[:3]}")

    # pin sides
    rules = [(r"hit_", "south"), (r"rd_", "east"), (r"(ahb_|scan_|test_mode|clk_|rst_)", "west")]
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in rules if re.match(pattern, bterm.getName())), None)
        edge = pin_edge(block, bterm)
        if edge != wanted:
            wrong.append(f"{bterm.getName()} on {edge}")
    check(not wrong, "pins on their planned sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))

    check(setting("brockville_scp", "MAX_ROUTING_LAYER") == "met5", "MAX_ROUTING_LAYER is met5")
    check(setting("brockville_scp", "TOP_CLOCK_ROUTING_LAYERS") == "-".join(CLOCK_LAYERS),
          f"TOP_CLOCK_ROUTING_LAYERS is {'-'.join(CLOCK_LAYERS)}")

    # scan: two core chains and one fabric chain of the top's own flops
    chains = check_scan(block, sum(TOP_CHAINS.values()))
    check([c[0] for c in chains] == [8, 9, 10], f"top chains on scan_in[8..10] ({[c[0] for c in chains]})")


def check_partition_final(path):
    print(f"== scp_partition final: {path}")
    block = read_block(path)
    if block is None:
        return
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = sum(
        um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
        for inst in block.getInsts()
        if not inst.getMaster().isFiller()
    )
    utilization = 100.0 * cell_area / core_area
    check(
        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        f"final utilization {utilization:.1f}% within {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%",
        key="partition_utilization",
    )


def check_top_final(path):
    print(f"== brockville_scp final: {path}")
    block = read_block(path)
    if block is None:
        return
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "scp_partition":
            boxes[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst.getBBox()
    check(sorted(boxes) == [0, 1, 2, 3], f"four partitions ({sorted(boxes)})")
    if sorted(boxes) != [0, 1, 2, 3]:
        return
    centre = um(block, boxes[3].xMin() - boxes[0].xMax())
    middle = um(block, boxes[1].yMin() - boxes[0].yMax())
    check(0 < centre <= MAX_CHANNEL, f"final centre channel {centre:.1f} um, at most {MAX_CHANNEL:.0f}")
    check(0 < middle <= MAX_CHANNEL, f"final channel between the rows {middle:.1f} um, at most {MAX_CHANNEL:.0f}")

    # trunk, H-tree and top branch on met4 and met5. A wire on a lower layer
    # is allowed only as pin access, at most PIN_ACCESS um long. The row
    # nets' last hop into the partitions' clock pins is left out, and so is
    # the root buffer's output, which is the first net of the tool's tree.
    import odb

    lengths, long_low = {}, []
    nets = [net for net in block.getNets()
            if re.match(r"clk_core_(trunk|htree|top_branch)", net.getName())
            and not net.getName().startswith("clk_core_htree_row_")
            and net.getName() != "clk_core_top_branch_root"]
    for net in nets:
        wire = net.getWire()
        if wire is None:
            long_low.append(f"{net.getName()} not routed")
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                length = um(block, max(shape.getDX(), shape.getDY()))
                lengths[layer] = lengths.get(layer, 0.0) + length
                if layer not in CLOCK_LAYERS and length > PIN_ACCESS:
                    long_low.append(f"{net.getName()} {length:.1f} um on {layer}")
    total = sum(lengths.values())
    upper = sum(value for layer, value in lengths.items() if layer in CLOCK_LAYERS)
    summary = ", ".join(f"{layer} {value:.0f} um" for layer, value in sorted(lengths.items()))
    check(bool(nets) and total > 0 and not long_low,
          f"{len(nets)} trunk, H-tree and top branch nets on {'/'.join(CLOCK_LAYERS)} "
          f"({upper:.0f} of {total:.0f} um; {summary})" + (": " + "; ".join(long_low[:6]) if long_low else ""))


def main():
    # openroad -python passes no arguments to the script, so a restart under it
    # carries them in CHECK_FLOORPLAN_ARGS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default=os.path.join(ROOT, PARTITION_DB))
    parser.add_argument("--top", default=os.path.join(ROOT, TOP_DB))
    parser.add_argument("--level", choices=["partition", "top", "all"], default="all")
    parser.add_argument("--final", action="store_true", help="also utilization and channels of the final databases")
    parser.add_argument("--partition-final", default=os.path.join(ROOT, PARTITION_FINAL_DB))
    parser.add_argument("--top-final", default=os.path.join(ROOT, TOP_FINAL_DB))
    parser.add_argument("--pending", default=PENDING, help="list of misses that may stand (signoff/pending)")
    args, _ = parser.parse_known_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__)]
        environment = dict(os.environ, CHECK_FLOORPLAN_ARGS=" ".join(sys.argv[1:]))
        try:
            result = subprocess.run(command, env=environment, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"FAIL  openroad -python could not run: {error}")
        sys.exit(result.returncode if result.returncode in (0, 1) else 1)

    if "CHECK_FLOORPLAN_ARGS" in os.environ:
        args = parser.parse_args(os.environ["CHECK_FLOORPLAN_ARGS"].split())
    pending.update(read_pending(args.pending))
    if args.level in ("partition", "all"):
        check_partition(args.partition)
    if args.level in ("top", "all"):
        check_top(args.top)
    if args.final and args.level in ("partition", "all"):
        check_partition_final(args.partition_final)
    if args.final and args.level in ("top", "all"):
        check_top_final(args.top_final)
    # A row whose checks all ran and passed is out of date. The placed and
    # the final utilization are both needed to judge partition_utilization.
    complete = {"partition_utilization": 2 if args.final else None}
    for key, results in keyed.items():
        if key in pending and all(results) and complete.get(key) == len(results):
            print(f"FAIL  nothing fails under the pending row {key}: remove the row")
            failures.append(f"stale pending row {key}")
    if listed:
        print(f"{len(listed)} listed in signoff/pending")
    if failures:
        print(f"{len(failures)} failed")
    else:
        print("no failure outside signoff/pending" if listed else "floorplan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
