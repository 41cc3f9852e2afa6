"""Summary of the worst path in a timing report, for the run records

Reads a path report of the sign-off's timer (setup.rpt or hold.rpt), finds the path with the least
slack and prints its start and end points, the clock arrival at the launching and the capturing
register, the data path's delay and the stages that take most of it. A report with no path, or a
path without its slack, clock pins or arrival time, fails.
"""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?")


def paths(text):
    """Split the report at each Startpoint"""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse(block):
    start = re.search(r"^Startpoint: (.*)$", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    if not start or not end:
        return None
    start = start.group(1).strip()
    end = end.group(1)
    group = re.search(r"^Path Group: (.*)$", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
    if not slack or not arrival:
        return None
    # The data half ends at the arrival line; the capture half follows it
    data_half, capture_half = block.split("data arrival time", 1)
    rows = [ROW.match(line) for line in data_half.splitlines()]
    rows = [row for row in rows if row]
    launch_clock = None
    stages = []
    data_started = False
    start_instance = start.split(" ")[0]
    for row in rows:
        delay, time, _, pin, cell = row.groups()
        if pin.rsplit("/", 1)[0] == start_instance and not data_started:
            launch_clock = float(time)
            data_started = True
            continue
        if data_started and cell:
            stages.append((float(delay), pin.rsplit("/", 1)[0], cell))
    port_arrival = None
    if launch_clock is None:
        # A path from an input port: the report runs the reference clock to its reference pin, then
        # jumps by the input's external delay to the first stage inside the block
        previous = 0.0
        launch_clock = 0.0
        for index, row in enumerate(rows):
            delay, time = float(row.group(1)), float(row.group(2))
            if abs(time - previous - delay) > 0.0005:
                port_arrival = time - delay
                stages = [(float(item.group(1)), item.group(4).rsplit("/", 1)[0], item.group(5))
                          for item in rows[index:] if item.group(5)]
                break
            launch_clock = time
            previous = time
        else:
            port_arrival = 0.0
            stages = [(float(row.group(1)), row.group(4).rsplit("/", 1)[0], row.group(5)) for row in rows if row.group(5)]
    capture_clock = None
    edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", capture_half, re.M)
    for line in capture_half.splitlines():
        row = ROW.match(line)
        if row and row.group(4).rsplit("/", 1)[0] == end:
            capture_clock = float(row.group(2)) - (float(edge.group(2)) if edge else 0.0)
            break
    return {
        "start": start, "end": end, "group": group.group(1).strip() if group else "",
        "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
        "launch_clock": launch_clock, "capture_clock": capture_clock, "stages": stages,
        "port_arrival": port_arrival,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()
    with open(args.report) as channel:
        text = channel.read()
    parsed = [parse(block) for block in paths(text)]
    if not parsed or any(path is None for path in parsed):
        print(f"FAIL path summary: {args.report} has no path or a path without slack or arrival")
        sys.exit(1)
    worst = min(parsed, key=lambda path: path["slack"])
    ps = 1000.0
    print(f"worst of {len(parsed)} paths in {args.report}: slack {worst['slack'] * ps:+.1f} ps, group {worst['group']}")
    print(f"  from {worst['start']}")
    print(f"  to   {worst['end']}")
    capture = "none (a port or a maximum delay)" if worst["capture_clock"] is None else f"{worst['capture_clock'] * ps:.1f} ps"
    if worst["port_arrival"] is None:
        print(f"  clock at the launching register {worst['launch_clock'] * ps:.1f} ps, at the capturing register {capture}")
        data = worst["arrival"] - worst["launch_clock"]
    else:
        print(f"  input at the pin at {worst['port_arrival'] * ps:.1f} ps (reference clock point {worst['launch_clock'] * ps:.1f} ps "
              f"plus the input budget), clock at the capturing register {capture}")
        data = worst["arrival"] - worst["port_arrival"]
    print(f"  data path {data * ps:.1f} ps over {len(worst['stages'])} stages; largest:")
    for delay, instance, cell in sorted(worst["stages"], reverse=True)[:args.stages]:
        print(f"    {delay * ps:6.1f} ps  {instance} ({cell})")


if __name__ == "__main__":
    main()
