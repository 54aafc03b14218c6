#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_xprop.py               No unknown control output after reset
# ---------------------------------------------------------------

"""Run the top's RTL in Icarus from an all-unknown start, with both
resets at their minimum length, and fail where a control output is
unknown after the first reset.

Data inputs are driven unknown while their valid is low, so a control
output that depends on them shows up as well.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join("scripts", "check_xprop.sv")
MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_32x46.sv", "models/fakeregfile_64x64.sv"]
KIT_SEQ = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CONTROL_OUTPUTS = ["swath_ready", "coef_ready", "half_valid", "half_first", "half_last",
                   "ring_out_frame", "ring_out_data"]


def fail(message):
    print(f"FAIL  {message}")
    return 1


def rtl_files(rtl_dir, replacements):
    listing = subprocess.run([sys.executable, "scripts/rtl_files.py", rtl_dir, "rsmp_top"],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        raise RuntimeError(f"scripts/rtl_files.py gave no file list: {listing.stderr.strip()}")
    files = listing.stdout.split()
    by_name = {os.path.basename(path): path for path in replacements}
    return [by_name.pop(os.path.basename(path), path) for path in files], sorted(by_name)


def clock_gate_model(build_dir):
    """The kit's ICG with its latch primitive, renamed to the L flavour that the RTL names."""
    flow_home = os.environ.get("FLOW_HOME", "")
    source = os.path.join(flow_home, KIT_SEQ)
    with open(source) as stream:
        text = stream.read()
    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.S | re.M)
    module = re.search(r"^module ICGx1_ASAP7_75t_R \(.*?^endmodule", text, re.S | re.M)
    if not primitive or not module:
        raise RuntimeError(f"no ICGx1_ASAP7_75t_R or altos_latch in {source}")
    path = os.path.join(build_dir, "ICGx1_ASAP7_75t_L.v")
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write(primitive.group(0) + "\n")
        stream.write(module.group(0).replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L") + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="files that stand in for the RTL files of the same name")
    parser.add_argument("--build", default="build/own_checks/xprop")
    args = parser.parse_args()
    args.replace = [os.path.abspath(path) for path in args.replace]
    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)

    # Sources
    try:
        files, unmatched = rtl_files(args.rtl_dir, args.replace)
        gate_model = clock_gate_model(args.build)
    except (OSError, RuntimeError) as error:
        return fail(f"xprop: cannot gather the sources: {error}")
    if unmatched:
        return fail(f"xprop: replacements match no RTL file: {' '.join(unmatched)}")
    for path in [HARNESS] + MODELS + files:
        if not os.path.exists(path):
            return fail(f"xprop: missing {path}")
    print(f"read  {len(files)} RTL files below rsmp_top from {args.rtl_dir}/, "
          f"{len(MODELS)} macro models, the harness {HARNESS}")
    print(f"read  ICGx1_ASAP7_75t_R and altos_latch from $FLOW_HOME/{KIT_SEQ}, renamed to the L flavour")
    for path in args.replace:
        print(f"read  {os.path.relpath(path)} in place of {args.rtl_dir}/{os.path.basename(path)}")

    # Compile. Icarus parses the RTL's assertions but cannot run $past, so
    # they are left out. The kit model's ifnone edge paths, which only
    # carry timing, are skipped with a 'sorry' message.
    image = os.path.join(args.build, "check_xprop.vvp")
    compile_log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "check_xprop", HARNESS]
    command += MODELS + files + [gate_model]
    with open(compile_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(compile_log) as log:
        compile_text = log.read()
    if built.returncode != 0 or not os.path.exists(image):
        print(compile_text[-3000:])
        return fail(f"xprop: iverilog failed (exit {built.returncode}), see {compile_log}")
    sorry = len(re.findall(r": sorry:", compile_text))
    print("note  RTL assertions left out (-gno-assertions): Icarus parses them but has no $past at run time")
    print(f"note  iverilog compiled with {sorry} 'sorry' messages (unsupported constructs left out), see {compile_log}")

    # Run
    run_log = os.path.join(args.build, "run.log")
    with open(run_log, "w") as log:
        ran = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    with open(run_log) as log:
        run_text = log.read()
    summary = re.search(r"^XPROP SUMMARY (\d+) clk samples, (\d+) ring_clk samples, (\d+) unknown, (\d+) ID words$",
                        run_text, re.M)
    if ran.returncode != 0 or not summary:
        print(run_text[-3000:])
        return fail(f"xprop: the simulation ended without its summary (exit {ran.returncode}), see {run_log}")
    core_samples, ring_samples, unknown, id_words = (int(value) for value in summary.groups())

    unknown_lines = re.findall(r"^XPROP UNKNOWN (\S+) ns (\S+) = (\S+)$", run_text, re.M)
    by_output = {}
    for time, name, value in unknown_lines:
        by_output.setdefault(name, (time, value))
    assertion_errors = len(re.findall(r"^ERROR:", run_text, re.M))
    print(f"ran   resets together for 80 ns from an unknown start, ring traffic, then each reset alone for 80 ns; "
          f"{core_samples} clk and {ring_samples} ring_clk samples of {', '.join(CONTROL_OUTPUTS)}")
    if assertion_errors:
        print(f"note  {assertion_errors} RTL assertion messages in {run_log}")

    if core_samples == 0 or ring_samples == 0:
        return fail("xprop: no sample was checked")
    if id_words == 0:
        return fail("xprop: the read of ID (0x5253) never came back on ring_out_data, so the run proves nothing")
    if unknown:
        for name, (time, value) in sorted(by_output.items()):
            print(f"FAIL  {name} unknown ({value}) at {time} ns, the first such sample after reset")
        print(f"\nCHECK FAIL: xprop, {unknown} unknown control output samples after reset")
        return 1
    print("\nCHECK PASS: xprop, every control output known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
