#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_sdc.py               Hand-off constraints against the models
# ---------------------------------------------------------------

"""The constraints take their port budgets against the register clock pin
nearest the mean clock arrival, which a timing model does not have. The
hand-off copy refers each budget to the clock port instead and adds the
block's mean register arrival of that clock and corner, as the latency
views give it. The clock ports get no driving cell, because the mean
arrival is taken without one and the chip times its own clock drivers.
It is read with the derated models of each corner in OpenSTA, through a
wrapper netlist that instantiates the model. Any error or object not
found fails, and so does a port with negative slack that signoff/pending
does not list as LEVEL/PORT in its handoff_budgets row."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
DRIVER_LIBRARY = "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

BUDGET = re.compile(r"^(\s*set_(input|output)_delay \{\*\}\$(\w+)(?: -\w+)*? -(?:max|min) )(.*)$")
CLOCK_WORDS = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PROBLEM = re.compile(r"\bError\b|not found")
DRIVERS = re.compile(r"^(\s*set_driving_cell .*)\[all_inputs\](\s*)$")
# An endpoint of report_checks -format end with negative slack: a port of
# the wrapper at an output, "PORT (output)", or the model's pin at an
# input, "u_LEVEL/PORT (LEVEL)", where the model holds the check
ENDPOINT = re.compile(r"^(\S+) \((\w+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$", re.M)
VIOLATED = re.compile(r"^.*\(VIOLATED\).*$", re.M)
PENDING_KEY = "handoff_budgets"


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def mean_arrivals(view_dir, level):
    """{corner: {clock: ps}} from the hand-off latency views."""
    found = {}
    for corner in CORNERS:
        path = view_dir / f"{level}_{corner}.latency"
        if not path.exists():
            fail(f"missing {path}")
        clocks = dict((name, float(value)) for name, value in
                      re.findall(r"^clock_budget_reference_ps (\S+) ([-0-9.]+)$", path.read_text(), re.M))
        if not clocks:
            fail(f"{path} gives no clock_budget_reference_ps: write it with VIEW_DERATED=1")
        found[corner.upper()] = clocks
    return found


def split_value(text):
    """The delay word at the start of text and the rest of the line."""
    if text.startswith("[expr {"):
        end = text.find("}]")
        if end < 0:
            return None, None
        return text[:end + 2], text[end + 2:]
    word = text.split(" ", 1)
    return word[0], (" " + word[1]) if len(word) > 1 else ""


def listed_misses(pending):
    """LEVEL/PORT names in the pending list's hand-off budget row."""
    if not pending.exists():
        fail(f"missing {pending}")
    listed = set()
    for line in pending.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] == PENDING_KEY:
            listed |= set(re.findall(r"\b(rsmp_\w+/\w+(?:\[\d+\])?)", words[1]))
    return listed


def rewrite_budgets(source, arrivals):
    """The level's SDC with each budget shifted from the mean register
    arrival to the clock port: later at inputs, earlier at outputs, and
    with the clock ports undriven."""
    clock_of = {}
    lines = []
    changed = 0
    drivers = 0
    for number, line in enumerate(source.read_text().splitlines(), 1):
        driven = DRIVERS.match(line)
        if driven:
            line = f"{driven.group(1)}[all_inputs -no_clocks]{driven.group(2)}"
            drivers += 1
        words = CLOCK_WORDS.match(line)
        if words:
            clock_of[words.group(1)] = words.group(2)
        budget = BUDGET.match(line)
        if not budget and re.match(r"^\s*set_(input|output)_delay\b", line):
            fail(f"{source} line {number}: budget not given through at_mean_arrival: {line.strip()}")
        if budget:
            head, direction, variable, rest = budget.groups()
            if variable not in clock_of:
                fail(f"{source} line {number}: ${variable} does not come from at_mean_arrival")
            clock = clock_of[variable]
            if any(clock not in clocks for clocks in arrivals.values()):
                fail(f"{source} line {number}: the latency views give no mean arrival of {clock}")
            value, tail = split_value(rest)
            if value is None:
                fail(f"{source} line {number}: cannot read the delay of: {line.strip()}")
            if value.startswith("[expr {"):
                value = f"({value[7:-2]})"
            sign = "+" if direction == "input" else "-"
            line = f"{head}[expr {{{value} {sign} [mean_arrival {clock}]}}]{tail}"
            changed += 1
        lines.append(line)
    if not changed:
        fail(f"{source} holds no port budget")
    if drivers != 1:
        fail(f"{source}: expected one set_driving_cell on [all_inputs], found {drivers}")
    return "\n".join(lines) + "\n", changed


def constraints_script(level, arrivals, source, run):
    clocks = sorted({clock for found in arrivals.values() for clock in found})
    width = max(len(clock) for clock in clocks)
    lines = [
        f"# Generated by scripts/handoff_sdc.py from the views of {source} of run {run}; "
        "run make handoff again, do not edit.",
        "# ---------------------------------------------------------------",
        "# signoff_sdc.tcl              Port budgets from the clock ports",
        "# ---------------------------------------------------------------",
        "",
        "# The hand-off netlist holds its clock tree, and a model holds its",
        "# latency in its arcs",
        "set_propagated_clock [all_clocks]",
        "",
        "# The models carry the block's derates, so the long-life set-up's cell",
        "# derate is taken off the model's own cell. With the netlist no such",
        "# cell is read.",
        f"set handoff_model [get_lib_cells -quiet */{level}]",
        "if {[llength $handoff_model]} {",
        "    set_timing_derate -cell_delay -early 1.0 $handoff_model",
        "    set_timing_derate -cell_delay -late 1.0 $handoff_model",
        "}",
        "",
        "# Mean register clock arrival in ps, midway between early and late, by",
        "# corner and clock",
        "set ::handoff_mean_arrival {",
    ]
    for corner, found in arrivals.items():
        pairs = "  ".join(f"{clock:<{width}} {found[clock]:7.1f}" for clock in clocks)
        lines.append(f"    {corner}  {{{pairs}}}")
    lines += [
        "}",
        "set ::handoff_corner $longlife_corner",
        "",
        "proc at_mean_arrival {clock} {",
        "    return [list -clock $clock]",
        "}",
        "",
        "proc mean_arrival {clock} {",
        "    return [dict get $::handoff_mean_arrival $::handoff_corner $clock]",
        "}",
    ]
    return "\n".join(lines) + "\n"


def model_ports(model):
    """(direction, name, range) of each signal pin of a Liberty model."""
    text = model.read_text()
    types = {name: (int(high), int(low)) for name, high, low in
             re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text)}
    ports = []
    for kind, name, body in re.findall(r'\n    (pin|bus)\("?([^")]+)"?\) \{\n((?:      .*\n)+)', text):
        direction = re.search(r"direction : (\w+);", body)
        if "[" in name or name in ("VDD", "VSS") or not direction:
            continue
        if kind == "bus":
            bus_type = re.search(r"bus_type : \"?(\w+)\"?;", body)
            if not bus_type or bus_type.group(1) not in types:
                fail(f"{model}: bus {name} without a known type")
            high, low = types[bus_type.group(1)]
            ports.append((direction.group(1), name, f"[{high}:{low}] "))
        else:
            ports.append((direction.group(1), name, ""))
    if not ports:
        fail(f"{model} has no signal pins")
    return ports


def wrapper(level, ports):
    lines = [
        "// ---------------------------------------------------------------",
        f"// {level}_wrapper.v{' ' * max(1, 20 - len(level))}Instance of the {level} timing model",
        "// ---------------------------------------------------------------",
        "",
        f"module {level}_wrapper (",
        ",\n".join(f"    {name}" for _, name, _ in ports),
        ");",
        "",
    ]
    lines += [f"    {direction} {width}{name};" for direction, name, width in ports]
    lines += ["", f"    {level} u_{level} ("]
    lines.append(",\n".join(f"        .{name}({name})" for _, name, _ in ports))
    lines += ["    );", "", "endmodule"]
    return "\n".join(lines) + "\n"


def endpoint_misses(output, level):
    """Ports with negative slack, setup and hold, by port name, and the
    lines with negative slack that name no port of the level."""
    misses = set()
    unparsed = []
    for line in VIOLATED.findall(output):
        match = ENDPOINT.match(line)
        if not match:
            unparsed.append(line)
            continue
        name, owner, slack = match.groups()
        if owner in ("input", "output"):
            misses.add((name, slack))
        elif owner == level and name.startswith(f"u_{level}/"):
            misses.add((name[len(f"u_{level}/"):], slack))
        else:
            unparsed.append(line)
    return sorted(misses), unparsed


def read_check(level, view_dir, constraints, wrapper_file, kit_dir, sta, listed):
    """Read the models and the constraints of every mode and corner in
    OpenSTA. Returns the number of sessions that failed."""
    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            label = f"{level} {mode} {corner.upper()}"
            libraries = [kit_dir / DRIVER_LIBRARY.format(corner=corner.upper()),
                         view_dir / f"{level}_{corner}_late.lib", view_dir / f"{level}_{corner}_early.lib"]
            missing = [str(path) for path in libraries if not path.exists()]
            if missing:
                print(f"FAIL  {label}: cannot run, missing {', '.join(missing)}")
                failed += 1
                continue
            script = "\n".join([
                "suppress_msg 1212",
                f"read_liberty {libraries[0]}",
                f"read_liberty -max {libraries[1]}",
                f"read_liberty -min {libraries[2]}",
                f"read_verilog {wrapper_file}",
                f"link_design {level}_wrapper",
                f"set ::rsmp_corner {corner.upper()}",
                f"read_sdc {constraints / f'{level}.{mode}.sdc'}",
                "check_setup -verbose -no_input_delay -unconstrained_endpoints -multiple_clock -no_clock",
                "report_checks -path_delay max -format end -group_path_count 1",
                "report_checks -path_delay min -format end -group_path_count 1",
                "report_checks -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -format end",
                "report_checks -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -format end",
                "report_worst_slack -max -digits 2",
                "report_worst_slack -min -digits 2",
                "",
            ])
            with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
                stream.write(script)
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", stream.name],
                                    capture_output=True, text=True)
            os.unlink(stream.name)
            output = result.stdout + result.stderr
            problems = [line for line in output.splitlines() if PROBLEM.search(line)]
            slacks = re.findall(r"^worst slack (max|min) (-?[0-9.]+)", output, re.M)
            figures = ", ".join(f"worst {'setup' if side == 'max' else 'hold'} slack {value} ps"
                                for side, value in slacks)
            misses, unparsed = endpoint_misses(output, level)
            unlisted = [(port, slack) for port, slack in misses if f"{level}/{port}" not in listed]
            negative = [value for side, value in slacks if float(value) < 0]
            if unparsed:
                print(f"FAIL  {label}: {figures}; endpoints with negative slack not read as a port:")
                for line in unparsed[:20]:
                    print(f"      {line}")
                failed += 1
            elif result.returncode != 0 or problems or len(slacks) < 2:
                print(f"FAIL  {label}: exit status {result.returncode}")
                for line in problems[:20] or output.splitlines()[-20:]:
                    print(f"      {line}")
                failed += 1
            elif unlisted or (negative and not misses):
                print(f"FAIL  {label}: {figures}; negative slack not listed in signoff/pending "
                      f"({PENDING_KEY}): " + (", ".join(f"{port} {slack} ps" for port, slack in unlisted)
                                              or "no endpoint read"))
                failed += 1
            else:
                if misses:
                    figures += "; listed misses " + ", ".join(f"{port} {slack} ps" for port, slack in misses)
                print(f"read  {label}: models and constraints read, {figures}")
                notes = [line for line in output.splitlines() if line.startswith("Warning: There")]
                for line in notes:
                    print(f"note  {label}: {line[9:]}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="rsmp_plane or rsmp_top")
    parser.add_argument("--views", required=True, help="hand-off folder of the level's models and latency views")
    parser.add_argument("--source", required=True, help="database that the views were written from")
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="the project's constraints")
    parser.add_argument("--kit-lib-dir", help="ASAP7 NLDM folder for the port driver "
                        "(default: FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--sta", default="sta", help="OpenSTA binary")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="pending list whose handoff_budgets row names the listed misses")
    arguments = parser.parse_args()

    level = arguments.level
    view_dir = Path(arguments.views)
    constraints = Path(arguments.constraints)
    out_dir = view_dir / "constraints"
    out_dir.mkdir(parents=True, exist_ok=True)
    if arguments.kit_lib_dir:
        kit_dir = Path(arguments.kit_lib_dir)
    elif os.environ.get("FLOW_HOME"):
        kit_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    else:
        fail("set FLOW_HOME or --kit-lib-dir for the port driver's Liberty")

    # Constraints by mode and the set-up as they stand, the level's own
    # file with its budgets moved to the clock ports
    arrivals = mean_arrivals(view_dir, level)
    for name in (f"{level}.func.sdc", f"{level}.shift.sdc", "longlife.tcl"):
        if not (constraints / name).exists():
            fail(f"missing {constraints / name}")
        shutil.copyfile(constraints / name, out_dir / name)
    text, changed = rewrite_budgets(constraints / f"{level}.sdc", arrivals)
    (out_dir / f"{level}.sdc").write_text(text)
    (out_dir / "signoff_sdc.tcl").write_text(constraints_script(level, arrivals, arguments.source, arguments.run))
    for corner, clocks in arrivals.items():
        print(f"read  {corner} " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in clocks.items()))
    print(f"handoff_sdc: {changed} budgets of {level}.sdc moved to the clock ports in {out_dir}")

    # Wrapper that the models link under
    wrapper_file = view_dir / f"{level}_wrapper.v"
    late_model = view_dir / f"{level}_ss_late.lib"
    if not late_model.exists():
        fail(f"missing {late_model}")
    wrapper_file.write_text(wrapper(level, model_ports(late_model)))

    listed = listed_misses(Path(arguments.pending))
    failed = read_check(level, view_dir, out_dir, wrapper_file, kit_dir, arguments.sta, listed)
    if failed:
        print(f"CHECK FAIL: hand-off constraints of {level}, {failed} of {len(MODES) * len(CORNERS)} sessions failed")
        sys.exit(1)
    print(f"CHECK PASS: hand-off constraints of {level} read with its models in every mode and corner, "
          "every port within its budget or listed")


if __name__ == "__main__":
    main()
