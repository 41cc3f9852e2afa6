#!/usr/bin/env python3
"""Spare cell groups over the rows: their places, and the reach from every row site."""

import argparse
import bisect
import heapq
import math
import sys


def read_layout(path):
    layout = {"site": None, "rows": [], "blocks": [], "macros": [], "regions": [], "captures": [], "groups": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "site":
                    layout["site"] = float(words[1])
                elif kind in ("row", "block", "macro", "capture"):
                    layout[kind + "s" if kind != "capture" else "captures"].append(tuple(map(float, words[1:5])))
                elif kind == "region":
                    layout["regions"].append((words[1], tuple(map(float, words[2:6]))))
                elif kind == "group":
                    box = tuple(map(float, words[2:6]))
                    old = layout["groups"].get(words[1])
                    if old:
                        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                    layout["groups"][words[1]] = box
                else:
                    raise ValueError(kind)
                if kind in ("row", "block", "macro", "capture", "group", "region") and len(words) < 5:
                    raise ValueError("short")
            except (ValueError, IndexError):
                sys.exit(f"spare_cover: {path}:{number}: cannot read '{line.strip()}'")
    if layout["site"] is None or not layout["rows"]:
        sys.exit(f"spare_cover: {path} has no site width or no rows")
    return layout


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def channels(macros):
    """Boxes between horizontally neighbouring macros, merged over stacked macros."""
    boxes = []
    for left in macros:
        for right in macros:
            gap = right[0] - left[2]
            bottom, top = max(left[1], right[1]), min(left[3], right[3])
            if not (0 < gap < 20.0 and top - bottom > 1.0):
                continue
            if any(m[0] < right[0] and m[2] > left[2] and m[1] < top and m[3] > bottom for m in macros):
                continue
            boxes.append((left[2], bottom, right[0], top))
    merged = True
    while merged:
        merged = False
        for i, a in enumerate(boxes):
            for j, b in enumerate(boxes):
                if i < j and abs(a[0] - b[0]) < 0.5 and abs(a[2] - b[2]) < 0.5 and a[1] <= b[3] + 5.0 and b[1] <= a[3] + 5.0:
                    boxes[i] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return sorted(boxes, key=lambda box: (box[0], box[1]))


def classify(box, channel_boxes, regions, whole):
    """Class of a point (whole=False, centre test) or of a group's box (whole=True)."""
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for index, channel in enumerate(channel_boxes):
        if channel[0] <= cx <= channel[2] and channel[1] <= cy <= channel[3]:
            return f"channel{index}"
    for name, region in regions:
        if (inside(box, region) if whole else (region[0] <= cx <= region[2] and region[1] <= cy <= region[3])):
            return name
    return "open"


def class_order(name):
    if name.startswith("channel"):
        return (0, name)
    if name.startswith("lane"):
        return (1, name)
    if name != "open":
        return (2, name)
    return (3, name)


def row_lines(layout):
    """Row spans by row line, with the capture flops' parts of their rows left aside."""
    lines = {}
    for x1, y1, x2, y2 in layout["rows"]:
        start = x1
        for cx1, cy1, cx2, cy2 in layout["captures"]:
            if cy1 < y2 - 1e-6 and y1 < cy2 - 1e-6 and cx1 < x2:
                start = max(start, min(x2, cx2))
        if x2 - start >= layout["site"] - 1e-6:
            lines.setdefault((y1, y2), []).append((start, x2))
    return {key: sorted(spans) for key, spans in sorted(lines.items())}


def reach(layout, groups):
    """Largest Manhattan distance from a row site centre to the farthest corner of its nearest group."""
    site = layout["site"]
    worst = (-1.0, None)
    sites = 0
    for (y1, y2), spans in row_lines(layout).items():
        y = (y1 + y2) / 2
        vees = sorted(((g[0] + g[2]) / 2, (g[2] - g[0]) / 2 + max(abs(y - g[1]), abs(y - g[3]))) for g in groups)
        middles = [m for m, _ in vees]
        prefix = []
        best = float("inf")
        for m, c in vees:
            best = min(best, c - m)
            prefix.append(best)
        suffix = [0.0] * len(vees)
        best = float("inf")
        for i in range(len(vees) - 1, -1, -1):
            best = min(best, vees[i][1] + vees[i][0])
            suffix[i] = best
        for x1, x2 in spans:
            count = int(round((x2 - x1) / site))
            sites += count
            for k in range(count):
                x = x1 + (k + 0.5) * site
                i = bisect.bisect_right(middles, x)
                left = prefix[i - 1] + x if i > 0 else float("inf")
                right = suffix[i] - x if i < len(vees) else float("inf")
                distance = min(left, right)
                if distance > worst[0]:
                    worst = (distance, (x, y))
    return worst, sites


def candidates(layout, width, step, channel_boxes):
    """Legal places for a group: two neighbouring rows, clear of every placed cell and blockage."""
    site = layout["site"]
    spans = {}
    for x1, y1, x2, y2 in layout["rows"]:
        spans.setdefault(round(y1, 4), []).append((x1, x2, y2))
    heights = sorted(spans)
    taken = {}
    for block in layout["blocks"] + layout["macros"]:
        for y in heights[bisect.bisect_left(heights, block[1] - 1.0):bisect.bisect_right(heights, block[3])]:
            top = spans[y][0][2]
            if block[1] < top - 1e-6 and y < block[3] - 1e-6:
                taken.setdefault(y, []).append((block[0], block[2]))
    found = []
    for y1 in heights:
        for x1, x2, top in spans[y1]:
            for upper in spans.get(round(top, 4), []):
                left, right = max(x1, upper[0]), min(x2, upper[1])
                blocked = sorted(taken.get(y1, []) + taken.get(round(top, 4), []))
                free = []
                edge = left
                for b1, b2 in blocked + [(right, right)]:
                    if b2 <= edge or b1 >= right + 1e-6 and free and free[-1][1] >= right:
                        continue
                    if b1 - edge >= width - 1e-6:
                        free.append((edge, min(b1, right)))
                    edge = max(edge, b2)
                    if edge >= right:
                        break
                for a, b in free:
                    a = left + math.ceil((a - left) / site - 1e-6) * site
                    b = left + math.floor((b - left) / site + 1e-6) * site
                    if b - a < width - 1e-6:
                        continue
                    xs = {a, b - width}
                    lattice = math.ceil(a / step) * step
                    while lattice + width <= b + 1e-6:
                        xs.add(left + round((lattice - left) / site) * site)
                        lattice += step
                    for x in sorted(xs):
                        if x < a - 1e-6 or x + width > b + 1e-6:
                            continue
                        box = (x, y1, x + width, upper[2])
                        regions = [name for name, region in layout["regions"] if overlaps(box, region)]
                        whole = [name for name, region in layout["regions"] if inside(box, region)]
                        if not regions or (len(whole) == 1 and len(regions) == 1):
                            found.append((box, classify(box, channel_boxes, layout["regions"], True)))
    return found


def cover(layout, width, limit, step, sample, snap=2.0):
    channel_boxes = channels(layout["macros"])
    places = candidates(layout, width, step, channel_boxes)
    if not places:
        sys.exit("spare_cover: no legal place for a group")

    # Sample the rows
    rows = []
    points = []
    for (y1, y2), spans in row_lines(layout).items():
        xs = []
        for x1, x2 in spans:
            count = max(1, int((x2 - x1) / sample))
            xs.extend(x1 + (x2 - x1) * (k + 0.5) / count for k in range(count))
            xs.extend((x1 + layout["site"] / 2, x2 - layout["site"] / 2))
        xs.sort()
        rows.append(((y1 + y2) / 2, len(points), xs))
        for x in xs:
            points.append((x, (y1 + y2) / 2, classify((x, (y1 + y2) / 2, x, (y1 + y2) / 2), channel_boxes,
                                                      layout["regions"], False)))
    row_ys = [row[0] for row in rows]

    # Points each place reaches, as index ranges per row line
    def reached(box):
        ranges = []
        low = bisect.bisect_left(row_ys, box[1] - limit)
        high = bisect.bisect_right(row_ys, box[3] + limit)
        for y, base, xs in rows[low:high]:
            room = limit - (box[2] - box[0]) / 2 - max(abs(y - box[1]), abs(y - box[3]))
            if room < 0:
                continue
            middle = (box[0] + box[2]) / 2
            start = bisect.bisect_left(xs, middle - room)
            end = bisect.bisect_right(xs, middle + room)
            if end > start:
                ranges.append((base + start, base + end))
        return ranges

    reach_of = [reached(box) for box, _ in places]
    covered = [False] * len(points)
    chosen = []

    kinds = [point[2] for point in points]

    def gain_of(index, wanted):
        if wanted is None:
            return sum(1 for a, b in reach_of[index] for p in range(a, b) if not covered[p])
        return sum(1 for a, b in reach_of[index] for p in range(a, b) if not covered[p] and kinds[p] == wanted)

    def prune():
        times = [0] * len(points)
        for index in chosen:
            for a, b in reach_of[index]:
                for p in range(a, b):
                    times[p] += 1
        dropped = True
        while dropped:
            dropped = False
            for index in sorted(chosen, key=lambda i: sum(b - a for a, b in reach_of[i])):
                if all(times[p] > 1 for a, b in reach_of[index] for p in range(a, b)):
                    for a, b in reach_of[index]:
                        for p in range(a, b):
                            times[p] -= 1
                    chosen.remove(index)
                    dropped = True

    def clashes(index):
        box = places[index][0]
        return any(overlaps(box, places[other][0]) for other in chosen)

    def greedy(wanted, allowed):
        heap = []
        for index in allowed:
            gain = gain_of(index, wanted)
            if gain:
                heap.append((-gain, index))
        heapq.heapify(heap)
        while heap:
            gain, index = heapq.heappop(heap)
            fresh = gain_of(index, wanted)
            if fresh == 0 or clashes(index):
                continue
            if heap and fresh < -heap[0][0]:
                heapq.heappush(heap, (-fresh, index))
                continue
            chosen.append(index)
            for a, b in reach_of[index]:
                for p in range(a, b):
                    covered[p] = True

    # Seed a diamond lattice of groups at the reach, snapped to legal places, fill the gaps
    # greedily and drop groups that others make redundant; keep the best of a few lattice offsets
    buckets = {}
    for index, (box, _) in enumerate(places):
        key = (int((box[0] + box[2]) / 4), int((box[1] + box[3]) / 4))
        buckets.setdefault(key, []).append(index)

    def nearest(x, y, within):
        best = None
        for bx in range(int((x - within) / 2) - 1, int((x + within) / 2) + 2):
            for by in range(int((y - within) / 2) - 1, int((y + within) / 2) + 2):
                for index in buckets.get((bx, by), []):
                    box = places[index][0]
                    distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                    if distance <= within and (best is None or distance < best[0]):
                        best = (distance, index)
        return None if best is None else best[1]

    width_x = max(row[2] for row in layout["rows"])
    height_y = max(row[3] for row in layout["rows"])
    pitch = limit - (width + 0.54) / 2 - snap
    best = None
    for offset_x, offset_y in [(a * pitch / 2, b * pitch / 2) for a in range(2) for b in range(2)]:
        covered[:] = [False] * len(points)
        chosen.clear()
        for i in range(-int(width_x / pitch) - 2, int(width_x / pitch) + 3):
            for j in range(-int(height_y / pitch) - 2, int(height_y / pitch) + 3):
                x = offset_x + pitch * (i + j)
                y = offset_y + pitch * (i - j)
                if not (-pitch < x < width_x + pitch and -pitch < y < height_y + pitch):
                    continue
                index = nearest(x, y, snap)
                if index is None or index in chosen or clashes(index):
                    continue
                if gain_of(index, None) == 0:
                    continue
                chosen.append(index)
                for a, b in reach_of[index]:
                    for p in range(a, b):
                        covered[p] = True
        greedy(None, range(len(places)))
        prune()
        if best is None or len(chosen) < len(best):
            best = list(chosen)
    chosen[:] = best
    missed = 0
    for index in chosen:
        for a, b in reach_of[index]:
            for p in range(a, b):
                covered[p] = True
    missed = sum(1 for flag in covered if not flag)

    # Close any gap that the samples hid
    groups = [places[i][0] for i in chosen]
    while True:
        (distance, spot), sites = reach(layout, groups)
        if distance <= limit or spot is None:
            break
        free = [i for i in range(len(places)) if i not in chosen and not clashes(i)]
        if not free:
            break
        nearest = min(free, key=lambda i: abs((places[i][0][0] + places[i][0][2]) / 2 - spot[0])
                      + abs((places[i][0][1] + places[i][0][3]) / 2 - spot[1]))
        chosen.append(nearest)
        groups.append(places[nearest][0])
    return [places[i] for i in chosen], channel_boxes, missed, len(places), len(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["cover", "reach"])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--width", type=float)
    parser.add_argument("--step", type=float, default=2.16)
    parser.add_argument("--sample", type=float, default=1.08)
    parser.add_argument("--out")
    args = parser.parse_args()
    layout = read_layout(args.layout)

    if args.command == "cover":
        if not args.width or not args.out:
            sys.exit("spare_cover: cover needs --width and --out")
        print(f"spare_cover: covering the rows within {args.limit - args.margin:.2f} um")
        places, channel_boxes, missed, legal, sampled = cover(layout, args.width, args.limit - args.margin,
                                                              args.step, args.sample)
        counts = {}
        with open(args.out, "w") as out:
            for index, (box, name) in enumerate(places, 1):
                out.write(f"g{index} {box[0]:.4f} {box[1]:.4f} {name}\n")
                counts[name] = counts.get(name, 0) + 1
        (distance, spot), sites = reach(layout, [box for box, _ in places])
        print(f"spare_cover: {legal} legal places, {sampled} samples, {missed} samples out of reach, "
              f"{len(channel_boxes)} channels")
        for name in sorted(counts, key=class_order):
            print(f"spare_cover: {name} {counts[name]} groups")
        print(f"spare_cover: {len(places)} groups, largest distance {distance:.2f} um over {sites} sites "
              f"at {spot[0]:.2f} {spot[1]:.2f}")
        return 0 if distance <= args.limit else 1

    groups = list(layout["groups"].values())
    if not groups:
        print("spare reach: no spare groups")
        return 1
    (distance, spot), sites = reach(layout, groups)
    if spot is None:
        print("spare reach: no row sites")
        return 1
    print(f"spare reach: {len(groups)} groups, {sites} row sites, largest distance {distance:.2f} um "
          f"at {spot[0]:.2f} {spot[1]:.2f} (limit {args.limit:.1f} um)")
    return 0 if distance <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
