#!/usr/bin/env python3
# Timing model with its delay arcs back at nominal

import re
import sys

# Divide each delay arc by the derate that the model notes, as the writer leaves them
with open(sys.argv[1]) as handle:
    text = handle.read()
note = re.search(r"\n\s*/\* Delay arcs carry the constraints' derates: early ([0-9.]+), late ([0-9.]+)\. \*/", text)
if not note:
    sys.exit(f"{sys.argv[1]} notes no derate")
factors = {"early": float(note.group(1)), "late": float(note.group(2))}
text = text.replace(note.group(0), "")


def nominal(match):
    group = match.group(0)
    if not re.search(r"timing_type : (rising|falling)_edge;", group):
        return group
    factor = factors["early" if "sdf_cond" in group else "late"]

    def scale_table(table):
        return re.sub(r'"[^"]*"', lambda quoted: re.sub(
            r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) / factor:.3f}", quoted.group(0)),
            table.group(0))

    return re.sub(r"cell_(?:rise|fall)\([^)]*\) \{[^}]*\}", scale_table, group)


text = re.sub(r"timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}", nominal, text)
with open(sys.argv[2], "w") as handle:
    handle.write(text)
