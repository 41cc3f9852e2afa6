#!/usr/bin/env python3
"""Hang a spare NAND2's output on the first working net in a copy of a DEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")
match = re.compile(r"\n    - (\S+) \(").search(text, nets)
if not match:
    sys.exit(f"edit: no net in {source}")
text = text[:match.end() - 1] + "( spare_g1_nand2_1 Y ) " + text[match.end() - 1:]
open(target, "w").write(text)
print(f"edit: spare_g1_nand2_1/Y joined {match.group(1)} in {target}")
