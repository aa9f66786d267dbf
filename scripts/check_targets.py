#!/usr/bin/env python3
"""Targets that sign-off does not measure: hold-buffer area (and the other delay cells beside it), IR drop of both levels added, the clock across both levels."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

HOLD_AREA_PCT = 8.0
IR_DROP_PCT = 3.0
CLOCK_LIMITS = {"clock/insertion": 6.0, "clock/skew": 0.7, "clock/tap_spread": 0.1}
CORNERS = ("ss", "ff")

LEVELS = {
    "scp_partition": "build/scp_partition/results/sky130hd/scp_partition/eco",
    "brockville_scp": "build/brockville_scp/results/sky130hd/brockville_scp/base",
}

# repair_timing names each hold buffer holdN. Delay cells that another step
# adds (an ECO's insert_buffer, say) are counted as hold cells too, unless
# they are port buffers or clock tree cells, which keep their own names: the
# tool's tree, the partition's clock pads and the top's H-tree with its branch
# and leaf pads. Every other delay cell is reported apart, against no limit.
HOLD_NAME = re.compile(r"hold\d+")
DELAY_MASTER = re.compile(r"__(dlygate|dlymetal|clkdlybuf)\w*$")
PORT_NAME = re.compile(r"(input|output)\d+")
TREE_NAME = re.compile(r"clkbuf_.*|clkload\d+|delaybuf_.*|clock_pad_\d+|(trunk|htree|top_branch|branch_pad|leaf_pad)_\w+")
STANDARD_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_FEEDTHRU")
PHYSICAL = re.compile(r"__(decap|fill|tapvpwrvgnd|tapvgnd|tap)_\d+$")

DUMP_TCL = """
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  puts "INST\\t[$inst getName]\\t[$master getName]\\t[$master getType]\\t$area"
}
"""

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def instances(odb):
    """[(name, master, type, area um2)] of a database, read by openroad; None if it can't be read."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script.name],
                                env=dict(os.environ, TARGET_ODB=odb), capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"openroad could not read {odb}: {error}")
        return None
    finally:
        os.unlink(script.name)
    rows = [line.split("\t")[1:] for line in result.stdout.splitlines() if line.startswith("INST\t")]
    if result.returncode != 0 or not rows:
        check(False, f"openroad could not read {odb} (exit {result.returncode}, {len(rows)} instances)")
        return None
    return [(name, master, kind, float(area)) for name, master, kind, area in rows]


def synthesized_delay_cells(netlist):
    counts = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(sky130_\w+)\s", line)
            if match and DELAY_MASTER.search(match.group(1)):
                counts[match.group(1)] += 1
    return counts


def check_hold(level, odb, netlist):
    if not os.path.exists(odb):
        check(False, f"{level} hold buffers: {odb} exists")
        return
    if not os.path.exists(netlist):
        check(False, f"{level} hold buffers: synthesized netlist {netlist} exists")
        return
    rows = instances(odb)
    if rows is None:
        return

    # Standard cells: no macro, fill, decap or tap
    cells = [row for row in rows if row[2] in STANDARD_TYPES and not PHYSICAL.search(row[1])]
    cell_area = sum(row[3] for row in cells)
    hold = [row for row in cells if HOLD_NAME.fullmatch(row[0].split("/")[-1])]

    # Delay cells beyond the synthesized netlist's own, not named by a known step
    synthesized = synthesized_delay_cells(netlist)
    others = collections.defaultdict(list)
    delay = collections.Counter()
    delay_area = collections.Counter()
    for row in cells:
        leaf = row[0].split("/")[-1]
        if not DELAY_MASTER.search(row[1]) or HOLD_NAME.fullmatch(leaf):
            continue
        if PORT_NAME.fullmatch(leaf):
            role = "port"
        elif TREE_NAME.fullmatch(leaf):
            role = "tree"
        else:
            others[row[1]].append(row)
            continue
        delay[role] += 1
        delay_area[role] += row[3]
    extra_area, extra_count = 0.0, 0
    for master, found in others.items():
        excess = max(0, len(found) - synthesized[master])
        extra_count += excess
        extra_area += excess * found[0][3]
        delay["synthesized"] += len(found) - excess
        delay_area["synthesized"] += (len(found) - excess) * found[0][3]

    hold_area = sum(row[3] for row in hold) + extra_area
    share = 100.0 * hold_area / cell_area if cell_area else float("inf")
    check(share < HOLD_AREA_PCT,
          f"{level} hold buffers {share:.2f}% of standard-cell area, under {HOLD_AREA_PCT:.0f}% "
          f"({len(hold)} holdN cells and {extra_count} other added delay cells, {hold_area:.0f} of {cell_area:.0f} um2, {odb})")

    total = sum(delay_area.values())
    delay_share = 100.0 * total / cell_area if cell_area else float("inf")
    roles = ", ".join(f"{delay[role]} {role}" for role in ("tree", "port", "synthesized"))
    print(f"info  {level} other delay cells {delay_share:.2f}% of standard-cell area, no limit "
          f"({sum(delay.values())} cells: {roles}; {total:.0f} of {cell_area:.0f} um2)")


def ir_drops(report_path):
    """{net: drop %} from a level's sign-off report; None if it holds no readable ir result."""
    if not os.path.exists(report_path):
        check(False, f"IR drop: {report_path} exists")
        return None
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        check(False, f"IR drop: {report_path} is readable ({error})")
        return None
    ir = report.get("checks", {}).get("ir")
    if not ir:
        check(False, f"IR drop: {report_path} holds an ir result (the run left the check out)")
        return None
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            check(False, f"IR drop: {net} in {report_path} has a figure ({item.get('text', '')})")
            return None
        drops[net] = float(match.group(1))
    if not drops:
        check(False, f"IR drop: {report_path} gives a drop for any net (ir check: {ir.get('status')})")
        return None
    return drops


def check_ir(partition_report, top_report):
    partition = ir_drops(partition_report)
    top = ir_drops(top_report)
    if partition is None or top is None:
        return
    for net in sorted(partition.keys() | top.keys()):
        if net not in partition or net not in top:
            check(False, f"IR drop: {net} is analysed at both levels (partition {sorted(partition)}, top {sorted(top)})")
            continue
        total = partition[net] + top[net]
        check(total <= IR_DROP_PCT,
              f"IR drop on {net} {total:.3f}%, at most {IR_DROP_PCT:.0f}% (partition {partition[net]:.3f}% + top {top[net]:.3f}%)")


def check_clock(flat_report, allow_development):
    if not os.path.exists(flat_report):
        check(False, f"clock: {flat_report} exists (make flat-timing)")
        return
    with open(flat_report) as handle:
        text = handle.read()
    if "\nFLAT TIMING " not in text:
        check(False, f"clock: {flat_report} is complete")
        return
    development = "DEVELOPMENT RUN" in text
    if development and not allow_development:
        check(False, f"clock: {flat_report} comes from a development run without extracted parasitics")
        return
    header = next((line for line in text.splitlines() if line.startswith("figure (ns")), None)
    if header is None:
        check(False, f"clock: {flat_report} has a table of figures")
        return
    sessions = header.split()[5:-1]
    tag = " (development run)" if development else ""
    for name, limit in CLOCK_LIMITS.items():
        row = next((line.split() for line in text.splitlines() if line.split()[:1] == [name]), None)
        if row is None or len(row) != len(sessions) + 4:
            check(False, f"{name}: a row in {flat_report}")
            continue
        values = dict(zip(sessions, row[3:-1]))
        for corner in CORNERS:
            columns = [session for session in sessions if session.endswith("/" + corner)]
            if not columns:
                check(False, f"{name} at {corner}: measured in {flat_report}")
                continue
            for session in columns:
                try:
                    value = float(values[session])
                except ValueError:
                    check(False, f"{name} {session}: a figure ({values[session]})")
                    continue
                check(value <= limit, f"{name} {session} {value:.3f} ns, at most {limit} ns{tag}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("section", nargs="?", choices=["hold", "ir", "clock", "all"], default="all")
    parser.add_argument("--partition-odb", default=f"{LEVELS['scp_partition']}/6_final.odb")
    parser.add_argument("--top-odb", default=f"{LEVELS['brockville_scp']}/6_final.odb")
    parser.add_argument("--partition-netlist", default="build/scp_partition/results/sky130hd/scp_partition/base/1_2_yosys.v")
    parser.add_argument("--top-netlist", default=f"{LEVELS['brockville_scp']}/1_2_yosys.v")
    parser.add_argument("--partition-report", default="build/signoff/scp_partition/report.json")
    parser.add_argument("--top-report", default="build/signoff/brockville_scp/report.json")
    parser.add_argument("--flat-report", default="build/flat/flat_timing.rpt")
    parser.add_argument("--allow-development", action="store_true",
                        help="read the clock figures of a development flat run too")
    args = parser.parse_args()
    os.chdir(ROOT)

    if args.section in ("hold", "all"):
        check_hold("scp_partition", args.partition_odb, args.partition_netlist)
        check_hold("brockville_scp", args.top_odb, args.top_netlist)
    if args.section in ("ir", "all"):
        check_ir(args.partition_report, args.top_report)
    if args.section in ("clock", "all"):
        check_clock(args.flat_report, args.allow_development)
    print(f"{len(failures)} failed" if failures else "target checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
