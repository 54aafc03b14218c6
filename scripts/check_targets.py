#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_targets.py             Targets that sign-off does not measure
# ---------------------------------------------------------------

"""Hold the databases to the targets of the specification that sign-off
does not measure: the partition's starting utilization, the width of the
plain channels at the top, the SLVT share of each level and the sum of
the two levels' static IR drop on each rail.
"""

import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    here = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", here] + sys.argv[1:])

UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
IR_SUM_PCT = 2.0

LEVELS = ["rsmp_plane", "rsmp_top"]
PARTITION_MASTER = "rsmp_plane"
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Result:
    def __init__(self):
        self.failures = 0

    def ok(self, message):
        print(f"ok    {message}")

    def fail(self, message):
        self.failures += 1
        print(f"FAIL  {message}")

    def note(self, message):
        print(f"note  {message}")


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def points_of(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    return points


# ---------------------------------------------------------------
# Partition utilization at the floorplan
# ---------------------------------------------------------------

def check_utilization(path, result):
    print(f"== partition utilization: {path}")
    if not os.path.exists(path):
        result.fail(f"utilization cannot run: missing {path}")
        return
    block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        elif master.getType() not in PHYSICAL_TYPES:
            cells += area
    core = polygon_area(points_of(block.getCoreAreaPolygon())) / dbu ** 2
    if core <= 0:
        result.fail(f"utilization cannot run: {path} has no core area")
        return
    share = 100 * (cells + macros) / core
    text = (f"starting utilization {share:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
            f"core {core:.0f} um2), target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")
    if abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE:
        result.ok(text)
    else:
        result.fail(text)


# ---------------------------------------------------------------
# Plain channels at the top
# ---------------------------------------------------------------

def subtract(interval, covers):
    """Parts of interval (low, high) that no cover (low, high) hides."""
    pieces = [interval]
    for low, high in covers:
        pieces = [part for start, end in pieces
                  for part in ((start, min(end, low)), (max(start, high), end)) if part[1] > part[0]]
    return pieces


def row_obstacles(block, hidden):
    """Stretches of placement rows that are neither under a macro nor
    under a hard placement blockage: where top cells can stand."""
    stretches = []
    for row in block.getRows():
        box = row.getBBox()
        covers = [(x0, x1) for x0, y0, x1, y1 in hidden if y0 < box.yMax() and y1 > box.yMin()]
        for start, end in subtract((box.xMin(), box.xMax()), covers):
            stretches.append((start, box.yMin(), end, box.yMax()))
    return stretches


def outline_edges(points):
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def side_gap(box, side, obstacles, edges):
    """Distance from one side of box to the nearest obstacle or outline
    edge that faces it, and what that is."""
    x0, y0, x1, y1 = box
    best = None
    for kind, (a0, b0, a1, b1) in obstacles + [("die or notch edge", edge) for edge in edges]:
        if side in ("west", "east") and not (b0 < y1 and b1 > y0):
            continue
        if side in ("south", "north") and not (a0 < x1 and a1 > x0):
            continue
        distance = {"east": a0 - x1, "west": x0 - a1, "north": b0 - y1, "south": y0 - b1}[side]
        if kind == "die or notch edge":
            # An outline edge bounds the gap only when it runs along the side
            if side in ("east", "west") and a0 != a1 or side in ("north", "south") and b0 != b1:
                continue
        if distance < 0:
            continue
        if best is None or distance < best[0]:
            best = (distance, kind)
    return best


def check_channels(path, result):
    print(f"== plain channels: {path}")
    if not os.path.exists(path):
        result.fail(f"channels cannot run: missing {path}")
        return
    block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    partitions, macros, hidden = [], [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        hidden.append(rect)
        (partitions if inst.getMaster().getName() == PARTITION_MASTER else macros).append((inst.getName(), rect))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            hidden.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not partitions:
        result.fail(f"channels cannot run: no {PARTITION_MASTER} instance in {path}")
        return

    rows = row_obstacles(block, hidden)
    edges = outline_edges(points_of(block.getDieAreaPolygon()))
    print(f"read  {len(partitions)} partitions, {len(macros)} memories, {len(rows)} stretches of free rows, "
          f"outline of {len(edges)} edges")
    widest = 0.0
    for name, rect in sorted(partitions):
        obstacles = [(f"partition {other}", box) for other, box in partitions if other != name]
        obstacles += [(f"memory {other}", box) for other, box in macros]
        obstacles += [("top rows", box) for box in rows]
        for side in ("west", "east", "south", "north"):
            gap = side_gap(rect, side, obstacles, edges)
            if gap is None:
                result.fail(f"{name} {side}: nothing faces this side, the outline is open")
                continue
            distance, kind = gap
            width = distance / dbu
            if kind == "top rows" and width == 0:
                continue
            widest = max(widest, width)
            text = f"{name} {side}: plain channel {width:.2f} um to the {kind}, at most {CHANNEL_UM:.0f}"
            if width <= CHANNEL_UM + 1e-6:
                result.ok(text)
            else:
                result.fail(text)
    result.note("a plain channel runs from a partition's side to the first partition, memory, row of top "
                "cells, or die or notch edge facing it; rows under a macro or a hard blockage do not count")


# ---------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------

def vt_counts(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        match = KIT_CELL.search(master.getName())
        if match and master.getType() not in PHYSICAL_TYPES:
            counts[match.group(1)] += 1
    return counts


def check_slvt(level, path, result):
    print(f"== {level} SLVT share: {path}")
    if not os.path.exists(path):
        result.fail(f"{level} SLVT cannot run: missing {path}")
        for stage in ("5_route.odb", "4_cts.odb", "3_place.odb"):
            earlier = os.path.join(os.path.dirname(path), stage)
            if os.path.exists(earlier):
                counts = vt_counts(open_block(earlier))
                total = sum(counts.values())
                result.note(f"{level} {stage}, not judged: SLVT {100 * counts['SL'] / max(total, 1):.1f}% "
                            f"of {total} cells")
                break
        return
    counts = vt_counts(open_block(path))
    total = sum(counts.values())
    if total == 0:
        result.fail(f"{level} SLVT cannot run: no kit cell in {path}")
        return
    share = 100 * counts["SL"] / total
    text = (f"{level} SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
            f"SLVT {counts['SL']}), at most {SLVT_PCT:.0f}%")
    if share <= SLVT_PCT:
        result.ok(text)
    else:
        result.fail(text)


# ---------------------------------------------------------------
# IR drop of the two levels
# ---------------------------------------------------------------

def rail_drops(path):
    """Drop by rail from a sign-off report: the items drop/NET of the
    check ir, else its figure, the worst rail, for every rail."""
    if not os.path.exists(path):
        raise RuntimeError(f"missing {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise RuntimeError(f"{path} has no check ir")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if drops:
        return drops, "per rail"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        raise RuntimeError(f"{path} gives no ir_drop_pct and no drop per rail (check ir: {check.get('status')})")
    return {"VDD": float(figure), "VSS": float(figure)}, "worst rail taken for both"


def check_ir(signoff_dir, result):
    print(f"== IR drop, sum of the levels: {signoff_dir}/NAME/report.json")
    drops = {}
    for level in LEVELS:
        path = os.path.join(signoff_dir, level, "report.json")
        try:
            drops[level], how = rail_drops(path)
        except (OSError, ValueError, RuntimeError) as error:
            result.fail(f"IR drop cannot run: {level}: {error}")
            continue
        figures = ", ".join(f"{rail} {value:.3g}%" for rail, value in sorted(drops[level].items()))
        print(f"read  {path}: {figures} ({how})")
    if len(drops) != len(LEVELS):
        return
    rails = sorted(set(drops[LEVELS[0]]) | set(drops[LEVELS[1]]))
    for rail in rails:
        if any(rail not in drops[level] for level in LEVELS):
            result.fail(f"IR drop on {rail}: not reported at every level")
            continue
        total = sum(drops[level][rail] for level in LEVELS)
        text = (f"IR drop on {rail}: {' + '.join(f'{drops[level][rail]:.3g}' for level in LEVELS)} = "
                f"{total:.3g}% of the supply, at most {IR_SUM_PCT:.0f}%")
        if total <= IR_SUM_PCT:
            result.ok(text)
        else:
            result.fail(text)
    result.note("the top's worst drop is added to the partition's worst, which bounds every copy")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plane-floorplan", default="build/rsmp_plane/2_floorplan.odb")
    parser.add_argument("--top-floorplan", default="build/rsmp_top/2_floorplan.odb")
    parser.add_argument("--plane-final", default="build/rsmp_plane/6_final.odb")
    parser.add_argument("--top-final", default="build/rsmp_top/6_final.odb")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--only", nargs="*", choices=["utilization", "channels", "slvt", "ir"])
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for name in ("plane_floorplan", "top_floorplan", "plane_final", "top_final", "signoff_dir"):
        setattr(args, name, os.path.relpath(os.path.abspath(getattr(args, name)), root))
    os.chdir(root)
    chosen = set(args.only or ["utilization", "channels", "slvt", "ir"])

    result = Result()
    steps = [
        ("utilization", lambda: check_utilization(args.plane_floorplan, result)),
        ("channels", lambda: check_channels(args.top_floorplan, result)),
        ("slvt", lambda: check_slvt("rsmp_plane", args.plane_final, result)),
        ("slvt", lambda: check_slvt("rsmp_top", args.top_final, result)),
        ("ir", lambda: check_ir(args.signoff_dir, result)),
    ]
    for name, step in steps:
        if name not in chosen:
            continue
        try:
            step()
        except Exception as error:
            result.fail(f"{name} cannot run: {type(error).__name__}: {error}")

    print()
    if result.failures:
        print(f"CHECK FAIL: targets, {result.failures} failures")
        return 1
    print(f"CHECK PASS: targets ({', '.join(sorted(chosen))})")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
