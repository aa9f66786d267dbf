#!/usr/bin/env python3
"""Die outline of brockville_scp, in um, from its macros' sizes and the channel plan."""

import math
import os
import re
import sys


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"{path}: no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def setting(name):
    return float(os.environ[name])


def main():
    partition_lef, table_lef, queue_lef = sys.argv[1:4]
    partition = lef_size(partition_lef, "scp_partition")
    table = lef_size(table_lef, "sky130_sram_1kbyte_1rw1r_32x256_8")
    queue = lef_size(queue_lef, "sky130_sram_2kbyte_1rw1r_32x512_8")

    side = setting("TOP_SIDE_CHANNEL")
    channel = setting("TOP_PARTITION_CHANNEL")
    south = setting("TOP_SOUTH_MARGIN")
    band = setting("TOP_BAND")
    gap = setting("TOP_SRAM_GAP")

    width = 2 * side + 2 * partition[0] + channel
    height = south + 2 * partition[1] + channel + band + table[1] + queue[1] * 2 + 3 * gap
    # each SRAM row may move up by one 6.9 um step to put its top edge on the
    # global-route grid, and the array by one row
    height += 3 * 6.9 + 2.72

    # on the met4 pitch across and the row pitch up
    width = math.ceil(width / 0.92) * 0.92
    height = math.ceil(height / 2.72) * 2.72
    print(f"{width:.2f} {height:.2f}")


if __name__ == "__main__":
    main()
