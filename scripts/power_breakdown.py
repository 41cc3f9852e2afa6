#!/usr/bin/env python3
# Power breakdown by class, unit and threshold

import argparse
import collections
import csv
import json
import os
import re
import sys

TOLERANCE_MW = 0.01

# Units of the RTL by instance name, in the order of the table
UNITS = [
    (r"u_lane(\d)$", r"lane \1"),
    (r"u_ingest\d$", "ingest"),
    (r"u_frame_buffer\d$", "frame buffers"),
    (r"u_map_pages$", "map pages"),
    (r"u_remapper$", "remapper"),
    (r"u_output_frame$", "output-frame buffers"),
    (r"u_framer$", "framer"),
    (r"u_tx_fifo$", "TX FIFO"),
    (r"u_regs$", "registers"),
    (r"u_core_reset_sync$", "core reset synchroniser"),
    (r"u_core_clock_mux$", "core clock mux"),
]
CLOCK_TREES = "clock trees"
SPARES = "spare cells"
TOP_LEVEL = "top-level logic"
NOT_IN_LAYOUT = "not in the layout"

# Tell the outputs of the kit's cells and the SRAM macros by pin name, as a DEF gives no directions
OUTPUT_PIN = re.compile(r"^(Y|QN|Q|GCLK|H|L|CON|SN|rd_out\[\d+\])$")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def plain(name):
    return name.replace("\\", "")


def is_macro(master):
    return master.startswith("fakeram")


def def_statements(path, sections):
    """Yield (section, statement) for the statements of the given DEF sections."""
    section = None
    left = set(sections)
    lines = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                word = line.split(" ", 1)[0]
                if word in left:
                    section = word
                continue
            if line.startswith("END "):
                left.discard(section)
                section = None
                if not left:
                    return
                continue
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(lines)
                lines = []


def read_layout(path):
    """Masters, the cells each cell drives, the drivers of its inputs, and the cells on clock nets."""
    masters = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    clocked = set()
    for section, text in def_statements(path, ["COMPONENTS", "NETS"]):
        fields = text.split()
        if section == "COMPONENTS":
            masters[plain(fields[1])] = fields[2]
            continue
        head = text.split(" + ")[0]
        pins = [(plain(cell), pin) for cell, pin in CONNECTION.findall(head) if cell != "PIN"]
        sources = [cell for cell, pin in pins if OUTPUT_PIN.match(pin)]
        sinks = [cell for cell, pin in pins if not OUTPUT_PIN.match(pin)]
        for source in sources:
            loads[source] += sinks
            if "+ USE CLOCK" in text:
                clocked.add(source)
        for sink in sinks:
            drivers[sink] += sources
    return masters, loads, drivers, clocked


def unit_label(unit):
    if not unit.startswith("u_"):
        return unit
    for pattern, label in UNITS:
        if re.match(pattern, unit):
            return re.sub(pattern, label, unit)
    return re.sub(r"\d+$", "", unit)


def attribute(masters, loads, drivers, clocked):
    """Unit of every cell but fillers and taps."""
    unit = {}
    masters = {cell: master for cell, master in masters.items() if not master.startswith(("FILLER", "TAPCELL"))}
    for cell, master in masters.items():
        named = re.match(r"(u_[A-Za-z_]+\d*)/", cell)
        if cell.startswith("spare_"):
            unit[cell] = SPARES
        elif BUFFER.match(master) and cell in clocked:
            unit[cell] = CLOCK_TREES
        elif named:
            unit[cell] = named.group(1)

    # Give an unnamed cell the unit that most of the cells it drives belong to, through chains
    state = {}
    for start in masters:
        stack = [start]
        while stack:
            cell = stack[-1]
            if cell in unit or state.get(cell) == "done":
                stack.pop()
            elif cell not in state:
                state[cell] = "open"
                stack += [load for load in loads[cell] if load not in unit and load not in state]
            else:
                votes = collections.Counter(unit[load] for load in loads[cell] if load in unit)
                if votes:
                    unit[cell] = min(votes, key=lambda name: (-votes[name], name))
                state[cell] = "done"
                stack.pop()

    # Give a cell that drives only ports the unit of its driver
    changed = True
    while changed:
        changed = False
        for cell in masters:
            if cell not in unit:
                known = [unit[driver] for driver in drivers[cell] if driver in unit]
                if known:
                    unit[cell] = known[0]
                    changed = True
    return unit


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value):
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description="Break sign-off's power down by class, unit and threshold.")
    parser.add_argument("--signoff", default="build/signoff/cmux", help="sign-off's output folder")
    parser.add_argument("--def", dest="layout", default="build/flow/final.def", help="final DEF")
    parser.add_argument("--out", help="RST file to write")
    args = parser.parse_args()

    # Read sign-off's figures and per-instance power
    with open(os.path.join(args.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    classes = [("SRAM macros", figures["macro_power_mw"]), ("clock", figures["clock_power_mw"]),
               ("sequential", figures["sequential_power_mw"]), ("combinational", figures["combinational_power_mw"])]
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    with open(table_path) as handle:
        instances = list(csv.DictReader(handle, delimiter="\t"))
    print("power breakdown: %d instances in %s, sign-off's total %.3f mW" % (len(instances), table_path,
                                                                           figures["power_mw"]))

    # Attribute the cells to units on the final layout
    masters, loads, drivers, clocked = read_layout(args.layout)
    print("power breakdown: %d cells in %s, %d of them driving clock nets" % (len(masters), args.layout, len(clocked)))
    unit = attribute(masters, loads, drivers, clocked)

    # Sum each unit and each threshold
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0])
    macro_table = 0.0
    rows_seen = set()
    for row in instances:
        rows_seen.add(row["instance"])
        master = row["cell"]
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        watts = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if is_macro(master):
            macro_table += watts[3]
            leakage["SRAM macros"][0] += 1
            leakage["SRAM macros"][1] += watts[2]
            continue
        name = unit_label(unit.get(row["instance"], TOP_LEVEL)) if row["instance"] in masters else NOT_IN_LAYOUT
        power[name][0] += 1
        for index, value in enumerate(watts):
            power[name][index + 1] += value
        threshold = re.search(r"_(R|L|SL)$", master)
        vt = threshold.group(1) if threshold else "other"
        leakage[vt][0] += 1
        leakage[vt][1] += watts[2]
    missing = [cell for cell, master in masters.items()
               if cell not in rows_seen and not master.startswith(("FILLER", "TAPCELL"))]
    print("power breakdown: %d units, %d cells of the layout without a row" % (len(power), len(missing)))

    # Tabulate by class
    total = figures["power_mw"]
    text = [
        ".. Written by scripts/power_breakdown.py from %s and %s." % (args.signoff, args.layout),
        "",
        "Power breakdown",
        "===============",
        "",
        "The power is sign-off's, at the typical corner with the sustained workload's activity.",
        "",
        "By class",
        "--------",
        "",
    ]
    rows = [[label, mw(value), "%.1f" % (100 * value / total)] for label, value in classes]
    rows.append(["total", mw(total), "100.0"])
    text += simple_table(["Class", "Power (mW)", "Share (%)"], rows)
    text += ["Leakage, %s mW, is part of these classes." % mw(figures["leakage_power_mw"]), ""]

    # Tabulate by unit
    order = ["lane %d" % lane for lane in range(6)] + [label for _, label in UNITS[1:]]
    last = [SPARES, CLOCK_TREES, TOP_LEVEL, NOT_IN_LAYOUT]
    names = ([name for name in order if name in power] + sorted(set(power) - set(order) - set(last))
             + [name for name in last if name in power])
    rows = []
    for name in names:
        cells, internal, switching, leak, watts = power[name]
        rows.append([name, cells, mw(internal), mw(switching), mw(leak), mw(watts), "%.1f" % (100 * watts / total)])
    cells_sum = sum(entry[0] for entry in power.values())
    standard = sum(entry[4] for entry in power.values())
    rows.append(["standard cells", cells_sum] + [mw(sum(entry[index] for entry in power.values())) for index in (1, 2, 3)]
                + [mw(standard), "%.1f" % (100 * standard / total)])
    rows.append(["SRAM macros (sign-off)", leakage["SRAM macros"][0], "", "", "", mw(figures["macro_power_mw"]),
                 "%.1f" % (100 * figures["macro_power_mw"] / total)])
    rows.append(["total", cells_sum + leakage["SRAM macros"][0], "", "", "", mw(standard + figures["macro_power_mw"]),
                 "%.1f" % (100 * (standard + figures["macro_power_mw"]) / total)])
    text += [
        "By unit",
        "-------",
        "",
        "Cells that the flow added without a unit's name, such as hold, port and repair buffers, and the",
        "unnamed logic of synthesis count in the unit of the cells they drive, through chains of such cells.",
        "Buffers and inverters on clock nets count as clock trees. The frame buffers, map pages and framer",
        "rows hold their standard cells only. The SRAM macros are given sign-off's figure of %s mW, which"
        % mw(figures["macro_power_mw"]),
        "takes the specification's power of the SRAMs. The per-instance table gives them %s mW." % mw(macro_table),
        "",
    ]
    text += simple_table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                          "Share (%)"], rows)

    # Tabulate leakage by threshold
    rows = []
    for vt, label in [("R", "R"), ("L", "L"), ("SL", "SL"), ("other", "other"), ("SRAM macros", "SRAM macros")]:
        if vt in leakage:
            cells, watts = leakage[vt]
            rows.append([label, cells, mw(watts), "%.1f" % (100 * watts / figures["leakage_power_mw"])])
    leak_total = sum(entry[1] for entry in leakage.values())
    rows.append(["total", sum(entry[0] for entry in leakage.values()), mw(leak_total),
                 "%.1f" % (100 * leak_total / figures["leakage_power_mw"])])
    text += [
        "Leakage by threshold",
        "--------------------",
        "",
        "Shares are of sign-off's leakage, %s mW." % mw(figures["leakage_power_mw"]),
        "",
    ]
    text += simple_table(["Threshold", "Cells", "Leakage (mW)", "Share (%)"], rows)
    print("\n".join(text))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
        print("power breakdown: wrote %s" % args.out)

    # Compare the sums with sign-off
    checks = [
        ("standard cells", standard, "clock, sequential and combinational", sum(value for _, value in classes[1:])),
        ("total with the SRAM macros", standard + figures["macro_power_mw"], "total", total),
    ]
    failed = 0
    for label, value, reference_label, reference in checks:
        good = abs(value - reference) <= TOLERANCE_MW
        failed += not good
        print("%-4s %s %.3f mW, sign-off's %s %.3f mW" % ("ok" if good else "FAIL", label, value, reference_label,
                                                        reference))
    if failed:
        print("FAIL power breakdown: %d of %d sums off by more than %g mW" % (failed, len(checks), TOLERANCE_MW))
        return 1
    print("power breakdown: both sums within %g mW of sign-off's" % TOLERANCE_MW)
    return 0


if __name__ == "__main__":
    sys.exit(main())
