#!/usr/bin/env python3
# ---------------------------------------------------------------
# longlife_setup.py            Writes the long-life timing set-up
# ---------------------------------------------------------------

import argparse
import difflib
import gzip
import os
import re
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "constraints" / "longlife.tcl"
CONFIGS = [ROOT / "signoff" / "rsmp_top.toml", ROOT / "signoff" / "rsmp_plane.toml"]

# Tightening over the kit, in percent
OCV_PERCENT = 5
AGING_PERCENT = 6
TYPICAL_ONLY_PERCENT = 10
AGED_ROLE = "slow"

# Transition limits in ps
DATA_TRANSITION_PS = 75
CLOCK_TRANSITION_PS = 45

# Clock trunk layers, root to last buffer level
TRUNK_LAYERS = {"rsmp_plane": ("M5", "M6"), "rsmp_top": ("M6", "M7")}

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CELL_LIBRARY = re.compile(r"asap7sc7p5t_\w+?_(?:LVT|RVT|SLVT)_(SS|TT|FF)_nldm_\w+\.lib(?:\.gz)?$")


def fail(message):
    sys.exit(f"longlife_setup: {message}")


def kit_root():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    root = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    if not root.is_dir():
        fail(f"no ASAP7 platform under {root}")
    return root


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def attribute(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", text)
    if not match:
        fail(f"{path.name} has no {name}")
    return match.group(1).strip()


def scale(unit, base, path):
    """Factor from a Liberty unit such as 1ns or (1,pf) to ps or fF."""
    match = re.fullmatch(r"\(?\s*1\s*,?\s*([a-z]+)\s*\)?", unit.strip().lower())
    factors = {"ps": 1.0, "ns": 1e3, "ff": 1.0, "pf": 1e3}
    if not match or match.group(1) not in factors or match.group(1)[-1] != base:
        fail(f"{path.name}: unit {unit} is not understood")
    return factors[match.group(1)]


def read_library(path):
    text = read_text(path)
    time_scale = scale(attribute(text, "time_unit", path), "s", path)
    capacitance = re.search(r"capacitive_load_unit\s*(\([^)]*\))", text)
    if not capacitance:
        fail(f"{path.name} has no capacitive_load_unit")
    transitions = [float(value) * time_scale for value in re.findall(r"\b(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)", text)]
    return {
        "path": path,
        "cells": set(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.MULTILINE)),
        "time_scale": time_scale,
        "capacitance_scale": scale(capacitance.group(1), "f", path),
        "voltage": float(attribute(text, "nom_voltage", path)),
        "temperature": float(attribute(text, "nom_temperature", path)),
        "max_transition_ps": min(transitions, default=None),
    }


def design_macros():
    """Kit macros that the sign-off configurations name (entries without their own LEF)."""
    names = set()
    for config in CONFIGS:
        if not config.exists():
            fail(f"{config.relative_to(ROOT)} is missing")
        with config.open("rb") as stream:
            entries = tomllib.load(stream).get("macro", [])
        names.update(entry["name"] for entry in entries if "lef" not in entry)
    if not names:
        fail("the sign-off configurations name no kit macro")
    return sorted(names)


def read_kit(root):
    cell_libraries = []
    other_libraries = []
    for path in sorted((root / "lib").rglob("*.lib*")):
        match = CELL_LIBRARY.search(path.name)
        library = read_library(path)
        if match:
            library["corner"] = match.group(1)
            cell_libraries.append(library)
        else:
            other_libraries.append(library)
    if not cell_libraries:
        fail("no cell Liberty found in the kit")

    # corners of the cell libraries, each with one supply and temperature
    corners = {}
    for library in cell_libraries:
        if library["time_scale"] != 1.0 or library["capacitance_scale"] != 1.0:
            fail(f"{library['path'].name} is not in ps and fF, unlike the SDC")
        pvt = (library["voltage"], library["temperature"])
        if corners.setdefault(library["corner"], pvt) != pvt:
            fail(f"{library['path'].name} differs from the other {library['corner']} libraries")
    if set(corners) != set(ROLES):
        fail(f"cell corners are {sorted(corners)}, expected {sorted(ROLES)}")

    # any other library takes the corner whose supply and temperature it has
    for library in other_libraries:
        library["corner"] = None
        for corner, (voltage, temperature) in corners.items():
            if abs(library["voltage"] - voltage) < 1e-6 and abs(library["temperature"] - temperature) < 1e-6:
                library["corner"] = corner
    return corners, cell_libraries, other_libraries


def classify_macros(names, libraries):
    typical_only = []
    for name in names:
        views = [library for library in libraries if name in library["cells"]]
        if not views:
            fail(f"no Liberty in the kit holds {name}")
        kit_corners = {library["corner"] for library in views}
        if None in kit_corners:
            fail(f"{name} has a Liberty view at no corner of the cell libraries")
        if kit_corners == {"TT"}:
            typical_only.append(name)
        elif kit_corners != set(ROLES):
            fail(f"{name} has views at {sorted(kit_corners)} only")
    return typical_only


def check_trunk_layers(root):
    lefs = sorted((root / "lef").glob("*tech*.lef"))
    if len(lefs) != 1:
        fail(f"expected one technology LEF, found {[lef.name for lef in lefs]}")
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lefs[0].read_text(), re.MULTILINE | re.DOTALL):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        layers[name] = (kind.group(1) if kind else None, direction.group(1) if direction else None)
    for design, pair in TRUNK_LAYERS.items():
        for layer in pair:
            if layers.get(layer, (None,))[0] != "ROUTING":
                fail(f"trunk layer {layer} of {design} is no routing layer of the kit")
        if layers[pair[0]][1] == layers[pair[1]][1]:
            fail(f"trunk layers {pair} of {design} run in one direction")


def derates(corner):
    aging = AGING_PERCENT if ROLES[corner] == AGED_ROLE else 0
    ocv = OCV_PERCENT / 100
    typical = TYPICAL_ONLY_PERCENT / 100
    return (1 - ocv, 1 + ocv + aging / 100, 1 - ocv, 1 + ocv, 1 - typical, 1 + typical + aging / 100)


def render(corners, typical_only, kit_transition_ps):
    for limit in (DATA_TRANSITION_PS, CLOCK_TRANSITION_PS):
        if limit >= kit_transition_ps:
            fail(f"a transition limit of {limit} ps would not tighten the kit's {kit_transition_ps:g} ps")

    lines = [
        "# Generated by scripts/longlife_setup.py from the installed ASAP7 kit; run it again, do not edit.",
        "# ---------------------------------------------------------------",
        "# longlife.tcl                 Long-life timing set-up",
        "# ---------------------------------------------------------------",
        "",
        "# Corner of this session",
        "# Sign-off sets SIGNOFF_ROLE and SIGNOFF_CORNER in each session. A flow session sets ::rsmp_corner",
        "# to SS, TT or FF; one that loads several corners sets SS, whose derates are the tighter ones.",
        "set longlife_names {slow SS typical TT fast FF SS SS TT TT FF FF WC SS TC TT BC FF}",
        "set longlife_corner \"\"",
        "foreach longlife_source {::SIGNOFF_ROLE ::env(SIGNOFF_ROLE) ::SIGNOFF_CORNER ::env(SIGNOFF_CORNER) ::rsmp_corner} {",
        "    if {[info exists $longlife_source]} {",
        "        set longlife_value [string trim [set $longlife_source]]",
        "        if {[dict exists $longlife_names $longlife_value]} {",
        "            set longlife_corner [dict get $longlife_names $longlife_value]",
        "        } elseif {[dict exists $longlife_names [string toupper $longlife_value]]} {",
        "            set longlife_corner [dict get $longlife_names [string toupper $longlife_value]]",
        "        }",
        "        break",
        "    }",
        "}",
        "if {$longlife_corner eq \"\"} {",
        "    error \"longlife.tcl: no corner known; set ::rsmp_corner to SS, TT or FF\"",
        "}",
        "",
        "# Derates by corner",
        "# Kit corners: " + ", ".join(f"{corner} {corners[corner][0]:.2f} V {corners[corner][1]:g} C" for corner in ("SS", "TT", "FF")),
        f"# OCV {OCV_PERCENT}% on cells and nets everywhere, {AGING_PERCENT}% more late on cells at SS for aging,",
        f"# and {TYPICAL_ONLY_PERCENT}% on macros whose Liberty is typical-only (with the aging at SS).",
        "#" + " " * 10 + f"{'cells':<14}{'nets':<14}typical-only",
        "#" + " " * 10 + "".join(f"{word:<7}" for word in ("early", "late") * 3).rstrip(),
        "set longlife_derates {",
    ]
    for corner in ("SS", "TT", "FF"):
        row = "".join(f"{value:<7.2f}" for value in derates(corner))
        lines.append(f"    {corner}  {{  {row}}}")
    lines += [
        "}",
        "lassign [dict get $longlife_derates $longlife_corner] \\",
        "    cell_early cell_late net_early net_late typical_early typical_late",
        "set_timing_derate -early -cell_delay $cell_early",
        "set_timing_derate -late -cell_delay $cell_late",
        "set_timing_derate -early -net_delay $net_early",
        "set_timing_derate -late -net_delay $net_late",
        "",
        "# Typical-only macros of the design",
        f"foreach longlife_macro {{{' '.join(typical_only)}}} {{",
        "    set longlife_cells [get_lib_cells -quiet */$longlife_macro]",
        "    if {[llength $longlife_cells]} {",
        "        set_timing_derate -early -cell_delay $typical_early $longlife_cells",
        "        set_timing_derate -late -cell_delay $typical_late $longlife_cells",
        "    }",
        "}",
        "",
        "# Transition limits",
        f"set_max_transition {DATA_TRANSITION_PS} [current_design]",
        f"set_max_transition -clock_path {CLOCK_TRANSITION_PS} [all_clocks]",
        "",
        "# Hold corners, FF without aging",
        "set ::rsmp_hold_corners {SS TT FF}",
        "",
        "# Clock trunk layers, root to last buffer level",
    ]
    width = max(len(design) for design in TRUNK_LAYERS)
    for design, pair in TRUNK_LAYERS.items():
        lines.append(f"set ::rsmp_trunk_layers({design}){' ' * (width - len(design))} {{{' '.join(pair)}}}")
    return "\n".join(lines) + "\n"


def generate():
    root = kit_root()
    corners, cell_libraries, other_libraries = read_kit(root)
    macros = design_macros()
    typical_only = classify_macros(macros, cell_libraries + other_libraries)
    used = [library for library in cell_libraries + other_libraries
            if library["corner"] in ROLES and (library in cell_libraries or library["cells"] & set(macros))]
    for library in used:
        if library["max_transition_ps"] is None:
            fail(f"{library['path'].name} has no max_transition")
    kit_transition_ps = min(library["max_transition_ps"] for library in used)
    check_trunk_layers(root)
    return render(corners, typical_only, kit_transition_ps)


def main():
    parser = argparse.ArgumentParser(description="Write constraints/longlife.tcl from the installed ASAP7 kit.")
    parser.add_argument("--check", action="store_true", help="regenerate to a temporary file and compare")
    arguments = parser.parse_args()

    text = generate()
    if not arguments.check:
        OUTPUT.parent.mkdir(parents=True, exist_ok=True)
        OUTPUT.write_text(text)
        return

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(text)
        fresh = Path(stream.name)
    committed = OUTPUT.read_text() if OUTPUT.exists() else ""
    fresh_text = fresh.read_text()
    fresh.unlink()
    if committed != fresh_text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), fresh_text.splitlines(True),
                                                   str(OUTPUT.relative_to(ROOT)), "regenerated"))
        fail(f"{OUTPUT.relative_to(ROOT)} differs from the kit's set-up")
    print(f"{OUTPUT.relative_to(ROOT)} is up to date")


if __name__ == "__main__":
    main()
