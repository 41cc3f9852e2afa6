#!/usr/bin/env python3
# Per-lane skew report

import argparse
import re
import sys
import textwrap

LANES = range(6)
CORNERS = ("slow", "fast")
TREES = ("core_clk", "tx_clk")
CAPTURE_FLOPS = 34

# Limits of the specification's clock tree targets
LIMITS = {
    "capture insertion": 150.0,
    "capture spread": 20.0,
    "band": 50.0,
    "tree insertion": 350.0,
    "tree skew": 80.0,
    "SRAM clock pin spread": 30.0,
    "hold buffers on macro inputs": 250.0,
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
JUDGED = re.compile(r"^(ok|FAIL)\s+(.*?)\s+" + NUMBER + r"\s+(ps|buffers)\s+\(limit at most " + NUMBER + r"\)$")
INFO = re.compile(r"^info\s+(.*?)\s+" + NUMBER + r"\s+ps$")

# Judged lines by subject, with the figure that each gives
SUBJECTS = [
    (re.compile(r"^lane (\d) (slow|fast) capture insertion \((\d+) flops\)$"), "capture insertion"),
    (re.compile(r"^lane (\d) (slow|fast) capture spread$"), "capture spread"),
    (re.compile(r"^lane (\d) (slow|fast) data to D minus clock to CK band$"), "band"),
    (re.compile(r"^(core_clk|tx_clk) (slow|fast) insertion \((\d+) flops\)$"), "tree insertion"),
    (re.compile(r"^(core_clk|tx_clk) (slow|fast) skew$"), "tree skew"),
    (re.compile(r"^SRAM clock pins (slow|fast) spread$"), "SRAM clock pin spread"),
    (re.compile(r"^hold buffers on macro inputs$"), "hold buffers on macro inputs"),
]
LEAD = re.compile(r"^SRAM branch lead at (slow|fast)$")

# Lines that the report must hold a figure of, in a loose form that catches a garbled figure
KINDS = re.compile(r"^(ok|FAIL|info)\s+(lane \d|core_clk|tx_clk|SRAM|hold buffers)\b")


def required_keys():
    keys = []
    for lane in LANES:
        for corner in CORNERS:
            keys += [("capture insertion", lane, corner), ("capture spread", lane, corner), ("band", lane, corner)]
    for tree in TREES:
        for corner in CORNERS:
            keys += [("tree insertion", tree, corner), ("tree skew", tree, corner)]
    for corner in CORNERS:
        keys += [("SRAM clock pin spread", None, corner), ("SRAM branch lead", None, corner)]
    keys.append(("hold buffers on macro inputs", None, None))
    return keys


def describe(key):
    figure, owner, corner = key
    words = []
    if owner is not None:
        words.append("lane %d" % owner if isinstance(owner, int) else owner)
    words.append(figure)
    if corner:
        words.append("at " + corner)
    return " ".join(words)


def judged_key(subject):
    for pattern, figure in SUBJECTS:
        match = pattern.match(subject)
        if not match:
            continue
        groups = match.groups()
        if figure in ("capture insertion", "capture spread", "band"):
            key = (figure, int(groups[0]), groups[1])
        elif figure in ("tree insertion", "tree skew"):
            key = (figure, groups[0], groups[1])
        elif figure == "SRAM clock pin spread":
            key = (figure, None, groups[0])
        else:
            key = (figure, None, None)
        count = int(groups[2]) if figure.endswith("insertion") else None
        return key, count
    return None, None


# Read the figures of the needed kinds, noting every line that does not parse
def parse(lines, problems):
    figures = {}
    flops = {}
    skipped = 0
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if not KINDS.match(line):
            skipped += 1
            continue
        key, count = None, None
        judged = JUDGED.match(line)
        info = INFO.match(line)
        if judged:
            status, subject, value, _, limit = judged.groups()
            key, count = judged_key(subject)
            entry = (float(value), float(limit), status == "ok")
        elif info and LEAD.match(info.group(1)):
            key = ("SRAM branch lead", None, LEAD.match(info.group(1)).group(1))
            entry = (float(info.group(2)), None, True)
        if key is None:
            problems.append("line %d not parsed: %s" % (number, line))
        elif key in figures:
            problems.append("line %d repeats %s" % (number, describe(key)))
        elif entry[1] is not None and entry[1] != LIMITS[key[0]]:
            problems.append("line %d has the limit %g, not the specification's %g" % (number, entry[1], LIMITS[key[0]]))
        else:
            figures[key] = entry
            if count is not None:
                flops[key] = count
    return figures, flops, skipped


def table(header, rows, widths):
    text = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        text.append("   * - " + row[0])
        text += [("     - " + cell).rstrip() for cell in row[1:]]
    return text + [""]


def verdict(*entries):
    return "met" if all(entry[2] for entry in entries) else "missed"


def worst(figures, figure):
    keys = [key for key in figures if key[0] == figure]
    key = max(keys, key=lambda key: figures[key][0])
    return "%.1f ps (lane %d, %s)" % (figures[key][0], key[1], key[2])


def write_report(path, figures, flops, run, commit):
    text = [
        ".. Generated by scripts/skew_report.py from the clock report of run %s (commit %s). Do not edit by hand."
        % (run, commit),
        "",
        "Per-lane skew report",
        "====================",
        "",
        "These figures come from the lane and clock tree report of run %s (commit %s), taken on the routed" % (run, commit),
        "layout with extracted parasitics at the slow and fast corners. Arrivals are late arrivals with the",
        "derates, measured from each clock pin of the block.",
        "",
        "Lane capture",
        "------------",
        "",
        "Each lane's %d capture flops are clocked from its rx_clk pin through the lane's clock mux. The" % CAPTURE_FLOPS,
        "insertion is the latest arrival at a capture flop, the spread is the latest less the earliest, and the",
        "band is the spread of the data-pin-to-D delay minus the clock-pin-to-CK delay over the %d flops." % CAPTURE_FLOPS,
        "",
    ]
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            entries = [figures[(figure, lane, corner)] for figure in ("capture insertion", "capture spread", "band")]
            rows.append([str(lane), corner] + ["%.1f" % entry[0] for entry in entries] + [verdict(*entries)])
    text += table(
        ["Lane", "Corner",
         "Insertion (ps, at most %g)" % LIMITS["capture insertion"],
         "Spread (ps, at most %g)" % LIMITS["capture spread"],
         "Band (ps, at most %g)" % LIMITS["band"], "Result"],
        rows, [8, 10, 22, 22, 22, 16])
    text += textwrap.wrap(
        "The worst lane figures are an insertion of %s, a spread of %s and a band of %s."
        % (worst(figures, "capture insertion"), worst(figures, "capture spread"), worst(figures, "band")), 104)
    text += [
        "",
        "Core and tx trees",
        "-----------------",
        "",
        "Insertion and skew are taken over the flip-flops of each tree, without its clock gates and macros.",
        "",
    ]
    rows = []
    for tree in TREES:
        for corner in CORNERS:
            entries = [figures[(figure, tree, corner)] for figure in ("tree insertion", "tree skew")]
            rows.append([tree, corner, "{:,}".format(flops[("tree insertion", tree, corner)])]
                        + ["%.1f" % entry[0] for entry in entries] + [verdict(*entries)])
    text += table(
        ["Clock", "Corner", "Flops",
         "Insertion (ps, at most %g)" % LIMITS["tree insertion"],
         "Skew (ps, at most %g)" % LIMITS["tree skew"], "Result"],
        rows, [12, 10, 10, 22, 22, 16])
    spread = [figures[("SRAM clock pin spread", None, corner)] for corner in CORNERS]
    lead = [figures[("SRAM branch lead", None, corner)] for corner in CORNERS]
    buffers = figures[("hold buffers on macro inputs", None, None)]
    text += [
        "SRAM branch",
        "-----------",
        "",
        "The SRAM branch clocks the 15 macros, each through its own clock gate. Its lead is the earliest",
        "arrival at a register that drives a macro input less the latest arrival at a macro clock pin, so a",
        "negative lead means that those registers can be clocked first. Hold at the macro inputs is then met",
        "by hold buffers, which are counted against their budget.",
        "",
    ]
    rows = []
    for corner, entry in zip(CORNERS, spread):
        rows.append(["Spread of the macro clock pins", corner, "%.1f ps" % entry[0],
                     "at most %g ps" % LIMITS["SRAM clock pin spread"], verdict(entry)])
    for corner, entry in zip(CORNERS, lead):
        rows.append(["Lead on the registers that drive macro inputs", corner, "%.1f ps" % entry[0], "none", "not judged"])
    rows.append(["Hold buffers on macro inputs", "both", "%d" % buffers[0],
                 "at most %g" % LIMITS["hold buffers on macro inputs"], verdict(buffers)])
    text += table(["Figure", "Corner", "Value", "Limit", "Result"], rows, [40, 10, 14, 16, 14])
    text += [
        "The SRAM figures are estimates. The macros have a typical view only, which gives their clock pin",
        "load at both corners and the hold that the buffers meet.",
    ]
    with open(path, "w") as output:
        output.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the per-lane skew report from a clock report.")
    parser.add_argument("report", help="text report of the lane and clock tree report")
    parser.add_argument("--run", required=True, help="run name, for example r15")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", default="doc/skew_report.rst")
    args = parser.parse_args()

    problems = []
    if not args.run.strip() or not args.commit.strip():
        problems.append("give the run name and the commit (RUN and COMMIT)")

    # Read the report
    print("skew report: reading %s" % args.report)
    try:
        with open(args.report) as report:
            lines = report.readlines()
    except OSError as error:
        lines = []
        problems.append("cannot read %s: %s" % (args.report, error.strerror))
    if lines and not lines[0].startswith("Lane and clock tree report of "):
        problems.append("%s is not a lane and clock tree report" % args.report)

    # Check that every lane, tree and corner has its figures
    figures, flops, skipped = ({}, {}, 0)
    if lines:
        figures, flops, skipped = parse(lines, problems)
        print("skew report: %d figures read, %d other lines skipped" % (len(figures), skipped))
        for key in required_keys():
            if key not in figures:
                problems.append("missing: %s" % describe(key))
        for key, count in sorted(flops.items(), key=str):
            if key[0] == "capture insertion" and count != CAPTURE_FLOPS:
                problems.append("%s counts %d flops, not %d" % (describe(key), count, CAPTURE_FLOPS))

    if problems:
        for problem in problems:
            print("skew report: %s" % problem)
        print("skew report: %d problem%s, nothing written" % (len(problems), "" if len(problems) == 1 else "s"))
        return 1

    # Write the document
    write_report(args.out, figures, flops, args.run.strip(), args.commit.strip())
    missed = [describe(key) for key, entry in figures.items() if not entry[2]]
    print("skew report: %d limits missed%s" % (len(missed), (": " + ", ".join(missed)) if missed else ""))
    print("skew report: wrote %s for %s (commit %s)" % (args.out, args.run.strip(), args.commit.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
