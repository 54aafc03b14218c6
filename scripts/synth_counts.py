#!/usr/bin/env python3
# ---------------------------------------------------------------
# synth_counts.py              Cell counts of a synthesized level
# ---------------------------------------------------------------

import argparse
import json
import re
import sys

GROUPS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("tie cells", re.compile(r"^TIE")),
]

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def classify(cell_type):
    if not KIT_CELL.search(cell_type):
        return "macros and blocks"
    for name, pattern in GROUPS:
        if pattern.search(cell_type):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json")
    parser.add_argument("report")
    args = parser.parse_args()

    with open(args.stat_json) as stream:
        text = stream.read()
    stat = json.loads(text[text.index("{"):])
    design = stat.get("design") or next(iter(stat["modules"].values()))
    by_type = design["num_cells_by_type"]

    counts = {}
    flavours = {"L": 0, "R": 0, "SL": 0}
    for cell_type, count in by_type.items():
        group = classify(cell_type)
        counts[group] = counts.get(group, 0) + count
        match = KIT_CELL.search(cell_type)
        if match:
            flavours[match.group(1)] += count

    kit_cells = sum(flavours.values())
    order = ["logic", "flops", "buffers", "inverters", "clock gates",
             "tie cells", "macros and blocks"]
    lines = [f"{'Group':<20}{'Cells':>10}"]
    for group in order:
        lines.append(f"{group:<20}{counts.get(group, 0):>10}")
    lines.append(f"{'kit cells':<20}{kit_cells:>10}")
    lines.append("")
    lines.append(f"{'Flavour':<20}{'Cells':>10}{'Share':>10}")
    for flavour, count in flavours.items():
        share = 100.0 * count / kit_cells if kit_cells else 0.0
        lines.append(f"{flavour + 'VT':<20}{count:>10}{share:>9.1f}%")
    lines.append("")
    lines.append(f"{'area_um2':<20}{design['area']:>10.1f}")
    blocks = {t: c for t, c in by_type.items() if classify(t) == "macros and blocks"}
    for cell_type, count in sorted(blocks.items()):
        lines.append(f"{'  ' + cell_type:<32}{count:>6}")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
