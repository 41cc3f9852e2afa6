#!/usr/bin/env python3
"""Move the first spare flop by ten sites in a copy of a DEF."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(- spare_g1_flop_1 \S+ \+ FIXED \( )(\d+) ")
if not pattern.search(text):
    sys.exit(f"edit: no spare_g1_flop_1 in {source}")
text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 540} ", text, count=1)
open(target, "w").write(text)
print(f"edit: spare_g1_flop_1 moved 540 units east in {target}")
