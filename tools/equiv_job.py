#!/usr/bin/env python3
"""Equivalence job for eqcheck."""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    # Work in the real folder, as the checker refuses a path through a link
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # Copy the netlist with scan_out as a plain wire, since the reference drops
    # that port. Scan flops show that the chains are stitched, and scan_en is
    # then held low so that every flop takes its functional input.
    with open(args.netlist) as source:
        text = source.read()
    text, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
    if count != 1:
        sys.exit("equiv_job: no scan_out output in " + args.netlist)
    text = re.sub(r"(module\s+cmux\s*\()([^;]*?)\)\s*;",
                  lambda match: match.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", match.group(2)) + ");",
                  text, count=1)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)
    scan_stitched = re.search(r"\bSDF[HL]x\d", text) is not None
    print("equiv_job: netlist %s, scan %s" % (args.netlist, "stitched" if scan_stitched else "absent"))

    # Copy the synthesis stages, which guide the search
    hints = []
    if os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)
        hints.append("in/stages")
    else:
        print("equiv_job: no stages in %s, the search runs unguided" % args.stages)

    # Write the job; a pass needs every clock listed and exit 0
    quote = lambda names: "[" + ", ".join("'%s'" % name for name in names) + "]"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'cmux'",
        "verilog_design2_top: 'cmux'",
        "liberty_files: " + quote(args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quote(args.clocks.split()),
        "control_rule: off",
        "hints: " + quote(hints),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if scan_stitched:
        lines.append("constants: {scan_en: 0}")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
