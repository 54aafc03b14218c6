#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_scan_shift.py          Shift simulation through every chain
# ---------------------------------------------------------------

"""Shift a pattern through every scan chain of a final netlist in Icarus,
with scan_en at 1 and the kit's cell models, and fail where a chain's
output is not its input delayed by the chain's length and inverted by
its inversion count, as the scan stitch reports them.

The top is simulated with its partitions, whose netlist supplies the
rsmp_plane module.
"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_DIR = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["R", "L", "SL"]
MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_32x46.sv", "models/fakeregfile_64x64.sv"]
CHAINS = {"rsmp_plane": 2, "rsmp_top": 16}
PARTITION_CHAINS = 2
CLOCK_PORTS = ["clk", "ring_clk"]
PATTERN_TAIL = 256

COLUMN_NAMES = {
    "chain": {"chain", "index", "id", "number"},
    "length": {"length", "flops", "cells", "len", "size"},
    "inversions": {"inversions", "inversion", "inverted", "invert", "inverts", "parity"},
}
PORT_COLUMN = "scan_in"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Chain reports
# ---------------------------------------------------------------

def parse_count(text, what, line_number, path):
    word = text.strip().lower().rstrip(",")
    if word in ("even", "no", "false"):
        return 0
    if word in ("odd", "yes", "true"):
        return 1
    if not re.fullmatch(r"\d+", word):
        raise CheckError(f"{path}:{line_number}: {what} '{text}' is not a count")
    return int(word)


def parse_chains(path):
    """Chain number to (length, inversions), from a table whose header
    names its columns (spaces, commas or bars between them) or from lines
    of key=value pairs. Any other line fails the check. Where a scan_in
    column is given, its bit numbers the chain, since a level's own list
    of chains may count from 0 at any port."""
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    columns = None
    chains = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        pairs = dict(re.findall(r"(\w+)\s*[=:]\s*(\S+)", line))
        if pairs and not line.startswith("#"):
            fields = {}
            for key, value in pairs.items():
                for column, names in COLUMN_NAMES.items():
                    if key.lower() in names:
                        fields[column] = value
                if key.lower() == PORT_COLUMN:
                    fields["port"] = value
            if not set(COLUMN_NAMES) <= set(fields):
                raise CheckError(f"{path}:{number}: unparsed line '{raw}'")
        else:
            words = [word for word in re.split(r"[\s,|;]+", line.lstrip("#")) if word]
            named = {}
            for position, word in enumerate(words):
                word = word.lower()
                for column, names in COLUMN_NAMES.items():
                    if word in names and column not in named:
                        named[column] = position
                if word == PORT_COLUMN:
                    named["port"] = position
            if set(COLUMN_NAMES) <= set(named):
                columns = named
                continue
            if line.startswith("#"):
                continue
            if columns is None or len(words) <= max(columns.values()):
                raise CheckError(f"{path}:{number}: unparsed line '{raw}'")
            fields = {column: words[position] for column, position in columns.items()}
        chain = parse_count(re.sub(r"^\D+", "", fields["chain"]), "chain", number, path)
        if "port" in fields:
            bit = re.fullmatch(r"scan_in\[(\d+)\]", fields["port"])
            if not bit:
                raise CheckError(f"{path}:{number}: scan input '{fields['port']}' is not a bit of scan_in")
            chain = int(bit.group(1))
        length = parse_count(fields["length"], "length", number, path)
        inversions = parse_count(fields["inversions"], "inversions", number, path)
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = (length, inversions)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def expected_chains(level, chains_file, partition_chains_file):
    chains = parse_chains(chains_file)
    notes = [f"read  {chains_file}: chains {sorted(chains)}"]
    if level == "rsmp_top":
        partition = parse_chains(partition_chains_file)
        notes.append(f"read  {partition_chains_file}: partition chains {sorted(partition)}")
        for chain in range(2 * 4):
            if chain not in chains:
                if chain % PARTITION_CHAINS not in partition:
                    raise CheckError(f"partition chain {chain % PARTITION_CHAINS} is not in {partition_chains_file}")
                chains[chain] = partition[chain % PARTITION_CHAINS]
                notes.append(f"note  chain {chain} taken from partition chain {chain % PARTITION_CHAINS}, "
                             f"with no inversion between the top's ports and u_plane{chain // 2}")
    missing = sorted(set(range(CHAINS[level])) - set(chains))
    if missing:
        raise CheckError(f"no length for chains {missing}")
    return chains, notes


# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------

def kit_models(build_dir):
    """The kit's R models renamed to each flavour. Sequential outputs get
    a 10 ps delay, because the zero-delay clock tree would otherwise let
    a flop see its neighbour's new value at the same edge."""
    flow_home = os.environ.get("FLOW_HOME", "")
    paths = []
    for name in KIT_FILES:
        source = os.path.join(flow_home, KIT_DIR, name)
        if not os.path.exists(source):
            raise CheckError(f"missing kit model {source}")
        with open(source) as stream:
            text = stream.read()
        if "SEQ" in name:
            text = re.sub(r"^(\s*)(buf|not) \((Q|QN), ", r"\1\2 #0.01 (\3, ", text, flags=re.M)
        for flavour in FLAVOURS:
            path = os.path.join(build_dir, f"{name[:-2]}_{flavour}.v")
            with open(path, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(path)
    return paths


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    return names


def used_cells(netlist):
    """Cell names with whether every instance of each has no connection."""
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    with open(netlist) as stream:
        text = stream.read()
    for cell, _, connections in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[cell] = cells.get(cell, True) and connections.strip() == ""
    return cells


def stub_models(build_dir, netlists, known):
    """Empty modules for physical cells (taps, fill) that have no model."""
    stubs = []
    for netlist in netlists:
        for cell, unconnected in used_cells(netlist).items():
            if cell in known or cell in stubs:
                continue
            if not unconnected:
                raise CheckError(f"no simulation model for {cell}, used in {netlist}")
            stubs.append(cell)
    path = os.path.join(build_dir, "physical_cells.v")
    with open(path, "w") as stream:
        for cell in sorted(stubs):
            stream.write(f"module {cell};\nendmodule\n")
    return path, stubs


# ---------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------

def module_ports(netlist, module):
    with open(netlist) as stream:
        text = stream.read()
    body = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"no module {module} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(.*?);",
                                              body.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def write_testbench(path, module, ports, width, cycles):
    lines = ["`timescale 1ns/1ps", "", "module check_scan_shift;", ""]
    for name, (direction, range_text) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text} {name};" if range_text else f"  {kind} {name};")
    lines += [
        "",
        f"  logic [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "",
        f"  {module} dut (",
        ",\n".join(f"    .{name}({name})" for name in sorted(ports)),
        "  );",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
    ]
    for name, (direction, _) in sorted(ports.items()):
        if direction != "input" or name in CLOCK_PORTS or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "rst_n", "ring_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    clocks = [name for name in CLOCK_PORTS if name in ports]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines += [
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #4.9;",
        '      $fdisplay(response, "%b", scan_out);',
        "      #0.1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "    $fclose(response);",
        f'    $display("SHIFT DONE %0d cycles", {cycles});',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

def best_alignment(inputs, outputs, limit):
    """The delay and polarity under which most output bits match."""
    best = (0, 0, 0)
    for delay in range(0, limit):
        for polarity in (0, 1):
            matched = sum(1 for cycle in range(delay, len(outputs))
                          if outputs[cycle] == str(inputs[cycle - delay] ^ polarity))
            span = len(outputs) - delay
            if span > PATTERN_TAIL // 2 and matched == span:
                return delay, polarity, matched
            if matched > best[2]:
                best = (delay, polarity, matched)
    return best


def compare(chains, stimulus, responses, width):
    failures = []
    for chain, (length, inversions) in sorted(chains.items()):
        bit = width - 1 - chain
        inputs = [int(row[chain]) for row in stimulus]
        outputs = [row[bit] for row in responses]
        checked = range(length, len(outputs))
        wrong = [cycle for cycle in checked if outputs[cycle] != str(inputs[cycle - length] ^ (inversions & 1))]
        if not wrong:
            print(f"ok    chain {chain:2d}: {length} flops, {inversions} inversions, "
                  f"{len(checked)} bits out as shifted in")
            continue
        unknown = sum(1 for cycle in checked if outputs[cycle] not in "01")
        values = {outputs[cycle] for cycle in checked}
        if len(values) == 1:
            seen = f"scan_out stuck at {values.pop()}"
        else:
            delay, polarity, matched = best_alignment(inputs, outputs, len(outputs) - PATTERN_TAIL // 2)
            if matched == len(outputs) - delay:
                seen = f"it shifts through {delay} cycles with {'odd' if polarity else 'even'} inversions"
            else:
                seen = f"no length fits (best {delay} cycles, {matched} of {len(outputs) - delay} bits)"
        failures.append(f"chain {chain}: {len(wrong)} of {len(checked)} bits wrong ({unknown} unknown), "
                        f"expected {length} flops and {inversions} inversions, {seen}")
    return failures


# ---------------------------------------------------------------
# Level
# ---------------------------------------------------------------

def run_level(level, args):
    build_dir = os.path.join(args.build, level)
    os.makedirs(build_dir, exist_ok=True)
    netlist = args.netlist or f"build/{level}/6_final.v"
    chains_file = args.chains or f"build/{level}/reports/scan_chains.txt"
    partition_netlist = args.partition_netlist or "build/rsmp_plane/6_final.v"
    partition_chains = args.partition_chains or "build/rsmp_plane/reports/scan_chains.txt"

    netlists = [netlist] + ([partition_netlist] if level == "rsmp_top" else [])
    for path in netlists:
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
    chains, notes = expected_chains(level, chains_file, partition_chains)
    print(f"read  {' and '.join(netlists)}")
    for note in notes:
        print(note)

    models = kit_models(build_dir)
    macros = [path for path in MACRO_MODELS if os.path.exists(path)]
    stubs, stubbed = stub_models(build_dir, netlists, defined_modules(models + macros + netlists))
    print(f"read  kit cell models from $FLOW_HOME/{KIT_DIR} (R, renamed to L and SL), "
          f"{len(macros)} macro models from models/")
    if stubbed:
        print(f"note  no model needed for physical cells {', '.join(sorted(stubbed))}")

    ports = module_ports(netlist, level)
    width = CHAINS[level]
    for name, size in (("scan_in", width), ("scan_out", width)):
        if ports.get(name, ("", ""))[1] != f"[{size - 1}:0]":
            raise CheckError(f"{netlist}: {level} has no {name}[{size - 1}:0]")
    if "scan_en" not in ports:
        raise CheckError(f"{netlist}: {level} has no scan_en")

    cycles = max(length for length, _ in chains.values()) + PATTERN_TAIL
    generator = random.Random(1)
    stimulus = ["".join(str(generator.getrandbits(1)) for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(build_dir, "stimulus.mem"), "w") as stream:
        stream.write("\n".join(stimulus) + "\n")
    write_testbench(os.path.join(build_dir, "check_scan_shift.sv"), level, ports, width, cycles)

    image = "check_scan_shift.vvp"
    sources = ["check_scan_shift.sv"] + [os.path.abspath(path) for path in models + [stubs] + macros + netlists]
    with open(os.path.join(build_dir, "compile.log"), "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "check_scan_shift"] + sources,
                               cwd=build_dir, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise CheckError(f"iverilog failed (exit {built.returncode}), see {build_dir}/compile.log")
    with open(os.path.join(build_dir, "run.log"), "w") as log:
        ran = subprocess.run(["vvp", "-n", image], cwd=build_dir, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(build_dir, "run.log")) as log:
        run_text = log.read()
    if ran.returncode != 0 or f"SHIFT DONE {cycles} cycles" not in run_text:
        raise CheckError(f"the simulation did not finish (exit {ran.returncode}), see {build_dir}/run.log")
    with open(os.path.join(build_dir, "response.txt")) as stream:
        responses = stream.read().split()
    if len(responses) != cycles or any(len(row) != width for row in responses):
        raise CheckError(f"{build_dir}/response.txt holds {len(responses)} rows, expected {cycles} of {width} bits")

    # scan_in[k] is stimulus column k, with bit 0 written last
    stimulus_by_chain = [row[::-1] for row in stimulus]
    print(f"ran   {cycles} shift cycles at 100 MHz, scan_en 1, other inputs 0 and resets high")
    print("note  cells without timing, flops with 10 ps from clock to output; capture and hold are not simulated")
    return compare(chains, stimulus_by_chain, responses, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(CHAINS), action="append")
    parser.add_argument("--netlist", help="default build/LEVEL/6_final.v")
    parser.add_argument("--chains", help="default build/LEVEL/reports/scan_chains.txt")
    parser.add_argument("--partition-netlist", help="default build/rsmp_plane/6_final.v")
    parser.add_argument("--partition-chains", help="default build/rsmp_plane/reports/scan_chains.txt")
    parser.add_argument("--build", default="build/own_checks/scan_shift")
    args = parser.parse_args()
    for name in ("netlist", "chains", "partition_netlist", "partition_chains", "build"):
        if getattr(args, name):
            setattr(args, name, os.path.relpath(os.path.abspath(getattr(args, name)), ROOT))
    os.chdir(ROOT)
    levels = args.level or ["rsmp_plane", "rsmp_top"]

    failures = 0
    for level in levels:
        print(f"== {level}")
        try:
            problems = run_level(level, args)
        except (CheckError, OSError) as error:
            problems = [f"{level} cannot run: {error}"]
        for problem in problems:
            print(f"FAIL  {problem}")
        failures += len(problems)

    print()
    if failures:
        print(f"CHECK FAIL: scan shift, {failures} failures on {', '.join(levels)}")
        return 1
    print(f"CHECK PASS: scan shift through every chain of {', '.join(levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
