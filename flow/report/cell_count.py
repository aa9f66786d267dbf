#!/usr/bin/env python3
"""Cell count and area after synthesis, from Yosys's stat report, split into the kinds we track.

    python3 flow/report/cell_count.py SYNTH_STAT DESIGN_NAME
"""

import re
import sys


def main():
    path, top = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()

    # the last table is the whole design when synthesis kept hierarchy; its
    # module lines (names with a $ or the top's own) are not cells
    tables = re.split(r"\n=== ", text)
    design = tables[-1]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\S+\s+((?:sky130_|scp_)[\w$.]+)\s*$", design, re.M):
        name = match.group(2)
        if "$" in name or name == top:
            continue
        counts[name] = counts.get(name, 0) + int(match.group(1))
    if not counts:
        sys.exit(f"{path}: no cell table found")

    def total(pattern):
        return sum(number for name, number in counts.items() if re.search(pattern, name))

    area = re.search(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", design)
    rows = [
        ("all cells", sum(counts.values())),
        ("flops", total(r"__(s?df|s?edf|dfb|dfr|dfs|dfx)")),
        ("clock gates", total(r"__s?dlclkp")),
        ("buffers and inverters", total(r"__(buf|inv|clkbuf|clkinv)_")),
        ("ties", total(r"__conb")),
        ("macros", total(r"^sky130_sram|^scp_partition$")),
    ]
    for label, number in rows:
        print(f"{label:24s} {number:8d}")
    if area:
        print(f"{'cell area (um2)':24s} {float(area.group(1)):8.0f}")


if __name__ == "__main__":
    main()
