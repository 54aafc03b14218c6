#!/usr/bin/env python3
# ---------------------------------------------------------------
# flow_checks.py               Floorplan, grid and constraint checks
# ---------------------------------------------------------------

"""Fail when a level's flow reports, up to global placement, hold a fault.

The stages write their counts as name and value pairs; this script reads
them and names each fault.
"""

import argparse
import os
import sys

CHECKS = [
    ("2_floorplan.txt", "macro_faults", "illegal or overlapping macro"),
    ("2_floorplan.txt", "pin_faults", "signal pin not placed"),
    ("2_pdn.txt", "unconnected_supply_pins", "supply pin on no supply net"),
    ("2_pdn.txt", "grid_faults", "supply net not connected by the grid"),
    ("3_gpl.summary.txt", "unconstrained_endpoints", "unconstrained timing endpoint"),
    ("3_gpl.summary.txt", "check_setup_warnings", "check_setup warning"),
    ("3_gpl.summary.txt", "sdc_warnings", "warning while reading the SDC (a name that matches nothing)"),
]

DETAILS = {
    "macro_faults": ("2_floorplan.txt", lambda line: line.startswith("macro ") and not line.endswith(" ok")),
    "pin_faults": ("2_floorplan.txt", lambda line: line.startswith("pin ")),
    "unconnected_supply_pins": ("2_pdn.txt", lambda line: line.startswith("unconnected ")),
    "grid_faults": ("2_pdn.txt", lambda line: line.startswith("check_power_grid ")),
    "unconstrained_endpoints": ("3_gpl.check_setup.txt", lambda line: line.strip() != ""),
    "check_setup_warnings": ("3_gpl.check_setup.txt", lambda line: line.startswith("Warning")),
    "sdc_warnings": ("3_gpl.sdc_warnings.txt", lambda line: line.strip() != ""),
}


def read_values(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = fields[1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build_dir")
    args = parser.parse_args()
    reports = os.path.join(args.build_dir, "reports")

    failures = 0
    for report, key, meaning in CHECKS:
        path = os.path.join(reports, report)
        if not os.path.exists(path):
            print(f"FAIL {key}: {path} was not written")
            failures += 1
            continue
        value = read_values(path).get(key)
        if value is None:
            print(f"FAIL {key}: not found in {path}")
            failures += 1
            continue
        if int(value) != 0:
            print(f"FAIL {key} = {value}: {meaning}")
            detail_report, selects = DETAILS[key]
            with open(os.path.join(reports, detail_report)) as stream:
                lines = [line.rstrip() for line in stream if selects(line.rstrip())]
            for line in lines[:20]:
                print(f"    {line}")
            if len(lines) > 20:
                print(f"    ... {len(lines) - 20} more in {detail_report}")
            failures += 1
        else:
            print(f"ok   {key} = 0")

    summary = read_values(os.path.join(reports, "3_gpl.summary.txt"))
    for key in ("wns_ps", "tns_ps", "route_usage_pct", "route_overflow"):
        print(f"info {key} = {summary.get(key, 'missing')}")

    if failures:
        print(f"flow checks: {failures} failed")
        return 1
    print("flow checks: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
