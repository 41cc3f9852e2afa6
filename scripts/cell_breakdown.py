#!/usr/bin/env python3
# Cell breakdown by kind and stage

import argparse
import collections
import json
import os
import re
import sys

STAGES = ["2_floorplan", "3_pdn", "4_scan", "5_gplace", "6_place", "7_cts", "8_route", "8_clock", "9_eco",
          "9_recover", "9_hold", "final"]
OPTIONAL_STAGES = {"9_recover"}

# Kinds in sign-off's placed count, then the rest
COUNTED = [
    ("logic", "logic from synthesis"),
    ("gate", "clock gates"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("port", "port buffers"),
    ("clock", "clock tree buffers and inverters"),
    ("scan", "scan-enable and scan-mode buffers"),
    ("repair", "setup and slew repair buffers"),
    ("rebuilt", "rebuilt logic"),
    ("hold", "hold buffers"),
    ("hold_sram", "hold buffers on SRAM inputs"),
    ("other", "other"),
]
NOT_COUNTED = [("tap", "tap cells (not counted)"), ("macro", "SRAM macros (not counted)"),
               ("filler", "fillers (not counted)")]
HOLD_ENDS = [("SI", "SI pins"), ("D", "D pins"), ("SE", "SE pins"), ("macro", "macro pins"), ("other", "other logic")]

# Tell the outputs of the kit's cells and the SRAM macros by pin name, as a DEF gives no directions
OUTPUT_PIN = re.compile(r"^(Y|QN|Q|GCLK|H|L|CON|SN|rd_out\[\d+\])$")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_NAME = re.compile(r"^clkbuf_|^(sram|scan)_clock_|capture_clock_|^core_tree_delay|_split$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def plain(name):
    return name.replace("\\", "")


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


class Layout:
    """Cells of one stage's DEF, with its nets read when first needed."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        for _, text in def_statements(path, ["COMPONENTS"]):
            fields = text.split()
            self.cells[plain(fields[1])] = fields[2]
        self.driver = None

    def load_nets(self):
        if self.driver is not None:
            return
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(list)
        inputs = set()
        for section, text in def_statements(self.path, ["PINS", "NETS"]):
            if section == "PINS":
                if "+ DIRECTION INPUT" in text:
                    inputs.add(text.split()[1])
                continue
            head = text.split(" + ")[0]
            net = plain(head.split()[1])
            for cell, pin in CONNECTION.findall(head):
                cell = plain(cell)
                if (cell == "PIN" and pin in inputs) or (cell != "PIN" and OUTPUT_PIN.match(pin)):
                    self.driver[net] = (cell, pin)
                    self.outputs[cell].append(net)
                else:
                    self.loads[net].append((cell, pin))
                    self.inputs[cell][pin] = net

    def port_behind(self, cell):
        """Input port that drives cell through buffers and inverters alone, or None."""
        self.load_nets()
        for _ in range(1000):
            source, pin = self.driver.get(self.inputs[cell].get("A"), (None, None))
            if source == "PIN":
                return pin
            if source is None or not BUFFER.match(self.cells[source]):
                return None
            cell = source
        return None

    def hold_end(self, cell):
        """What the buffers from cell on reach: a macro pin, else SE, SI or D, else other logic."""
        self.load_nets()
        ends = set()
        todo = [cell]
        seen = {cell}
        while todo:
            for net in self.outputs[todo.pop()]:
                for load, pin in self.loads[net]:
                    if load != "PIN" and self.cells[load].startswith("BUF"):
                        if load not in seen:
                            seen.add(load)
                            todo.append(load)
                    elif load != "PIN" and self.cells[load].startswith("fakeram"):
                        ends.add("macro")
                    elif load != "PIN" and pin in ("SE", "SI", "D"):
                        ends.add(pin)
                    else:
                        ends.add("other")
        return next((end for end in ("macro", "SE", "SI", "D") if end in ends), "other")


def read_netlist(path):
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[plain(match.group(2))] = match.group(1)
    return cells


def kind_of(name, master, stage, layout):
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TIE"):
        return "tie"
    if stage == "synthesis":
        return "gate" if master.startswith("ICG") else "logic"
    if re.match(r"(input|output)\d+$", name):
        return "port"
    if stage == "8_clock" or CLOCK_NAME.search(name):
        return "clock"
    if name.startswith("scan_enable_"):
        return "scan"
    if name.startswith("hold"):
        return "hold_sram" if layout.hold_end(name) == "macro" else "hold"
    if name.startswith(("remap", "clone")):
        return "rebuilt"
    if BUFFER.match(master):
        return "scan" if layout.port_behind(name) in ("scan_en", "scan_mode") else "repair"
    return "other"


def short(stage):
    return re.sub(r"^\d+_", "", stage)


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def figure(value):
    return str(value) if value else ""


def main():
    parser = argparse.ArgumentParser(description="Count the cells from synthesis to sign-off by kind and stage.")
    parser.add_argument("--flow", default="build/flow", help="folder of the stage DEFs")
    parser.add_argument("--synth", default="build/synth/cmux.v", help="mapped netlist of synthesis")
    parser.add_argument("--signoff", default="build/signoff/cmux/report.json", help="sign-off's report.json")
    parser.add_argument("--out", help="RST file to write")
    args = parser.parse_args()

    # Find the stages
    stages = []
    for stage in STAGES:
        path = os.path.join(args.flow, stage + ".def")
        if os.path.exists(path):
            stages.append(stage)
        elif stage not in OPTIONAL_STAGES:
            print("FAIL cell breakdown: %s has no %s.def" % (args.flow, stage))
            return 1

    # Read sign-off's count
    with open(args.signoff) as handle:
        placed = json.load(handle)["figures"].get("placed_cells")
    if placed is None:
        print("FAIL cell breakdown: %s gives no placed_cells" % args.signoff)
        return 1
    print("cell breakdown: sign-off places %d cells" % placed)

    # Start from the synthesis netlist
    live = {name: (master, "synthesis") for name, master in read_netlist(args.synth).items()}
    print("cell breakdown: synthesis: %d cells in %s" % (len(live), args.synth))
    counts = collections.defaultdict(collections.Counter)
    removed = collections.Counter()
    resized = collections.Counter()

    # Follow each stage, classing a removed cell on the layout it last stood in
    previous = None
    for stage in stages:
        layout = Layout(os.path.join(args.flow, stage + ".def"))
        for name in [name for name in live if name not in layout.cells]:
            master, added = live.pop(name)
            kind = kind_of(name, master, added, previous)
            counts[kind][added] += 1
            counts[kind][stage] -= 1
            removed[stage] += 1
        new = 0
        for name, master in layout.cells.items():
            if name not in live:
                live[name] = (master, stage)
                new += 1
            elif live[name][0] != master:
                live[name] = (master, live[name][1])
                resized[stage] += 1
        print("cell breakdown: %s: %d cells, %d added, %d removed, %d resized"
              % (stage, len(layout.cells), new, removed[stage], resized[stage]))
        previous = layout

    # Class the cells of the final layout
    print("cell breakdown: tracing scan enables and hold buffers in %s" % previous.path)
    hold_ends = collections.defaultdict(collections.Counter)
    for name, (master, added) in live.items():
        kind = kind_of(name, master, added, previous)
        counts[kind][added] += 1
        if kind in ("hold", "hold_sram"):
            hold_ends[previous.hold_end(name)][added] += 1

    # Tabulate kinds by stage
    columns = ["synthesis"] + stages
    header = ["Kind"] + [short(stage) for stage in columns] + ["total"]
    rows = []
    for kind, label in COUNTED:
        rows.append([label] + [figure(counts[kind][stage]) for stage in columns] + [sum(counts[kind].values())])
    change = [sum(counts[kind][stage] for kind, _ in COUNTED) for stage in columns]
    total = sum(change)
    running = [sum(change[:index + 1]) for index in range(len(change))]
    rows.append(["placed cells added"] + [figure(value) for value in change] + [total])
    rows.append(["placed cells after the stage"] + running + [total])
    for kind, label in NOT_COUNTED:
        rows.append([label] + [figure(counts[kind][stage]) for stage in columns] + [sum(counts[kind].values())])
    rows.append(["removed (in the rows above)"] + [figure(removed[stage]) for stage in columns]
                + [sum(removed.values())])
    rows.append(["resized (not counted)"] + [figure(resized[stage]) for stage in columns] + [sum(resized.values())])

    hold_stages = [stage for stage in stages if any(hold_ends[end][stage] for end, _ in HOLD_ENDS)]
    hold_rows = []
    for end, label in HOLD_ENDS:
        hold_rows.append([label] + [figure(hold_ends[end][stage]) for stage in hold_stages]
                         + [sum(hold_ends[end].values())])
    hold_rows.append(["all"] + [sum(hold_ends[end][stage] for end, _ in HOLD_ENDS) for stage in hold_stages]
                     + [sum(sum(counter.values()) for counter in hold_ends.values())])

    text = [
        ".. Written by scripts/cell_breakdown.py from %s, %s and %s." % (args.synth, args.flow, args.signoff),
        "",
        "Cell breakdown",
        "==============",
        "",
        "Each cell is counted in the stage that added it and, if a later stage removed it, taken off again in",
        "that stage. The scan stage swaps flops in place, so it shows as resized cells only. Placed cells are",
        "counted as sign-off counts them, without tap cells, fillers and the SRAM macros.",
        "",
    ]
    text += simple_table(header, rows)
    text += [
        "Hold buffers by the pin they end on",
        "-----------------------------------",
        "",
        "A hold buffer is counted by what the buffers from it on reach: a macro pin if any, else an SE, SI",
        "or D pin in that order, else other logic. The macro pins row holds the hold buffers on SRAM inputs.",
        "",
    ]
    text += simple_table(["End"] + [short(stage) for stage in hold_stages] + ["total"], hold_rows)
    print("\n".join(text))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
        print("cell breakdown: wrote %s" % args.out)

    # Compare with sign-off
    if total != placed:
        print("cell breakdown: the kinds add up to %d cells, sign-off places %d" % (total, placed))
        print("FAIL cell breakdown: the kinds come to %d cell%s %s than sign-off's placed count"
              % (abs(total - placed), "" if abs(total - placed) == 1 else "s", "fewer" if total < placed else "more"))
        return 1
    print("cell breakdown: the kinds add up to sign-off's %d placed cells" % placed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
