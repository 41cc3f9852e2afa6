#!/usr/bin/env python3
# Timing model with the TX outputs launched 20 ps late

import re
import sys


def shift_table(table):
    return re.sub(r'"[^"]*"', lambda quoted: re.sub(
        r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.3f}", quoted.group(0)),
        table.group(0))


def later(group):
    group = group.group(0)
    if "sdf_cond" in group or not re.search(r"timing_type : rising_edge;", group):
        return group
    return re.sub(r"cell_(?:rise|fall)\([^)]*\) \{[^}]*\}", shift_table, group)


def later_pin(pin):
    return re.sub(r"timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}", later, pin.group(0))


# Add 20 ps to the late clock-to-output arcs of tx_data and tx_start, leaving the early ones
with open(sys.argv[1]) as handle:
    text = handle.read()
text, count = re.subn(r'    pin\("tx_(?:data\[\d+\]|start)"\) \{\n.*?\n    \}\n', later_pin, text, flags=re.S)
if count != 65:
    sys.exit(f"found {count} TX output pins instead of 65")
with open(sys.argv[2], "w") as handle:
    handle.write(text)
