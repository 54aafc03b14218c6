#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_manifest.py          Collects the hand-off views and lists them
# ---------------------------------------------------------------

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rsmp_top", "rsmp_plane")
CORNERS = ("ss", "tt", "ff")
SIDES = ("late", "early")
MODES = ("func", "shift")

# Views small enough to review go into the committed folder as well
REVIEWED_SUFFIXES = (".lef", ".lib", ".latency", ".sdc", ".tcl", "_wrapper.v")


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def copy(source, target):
    if not source.exists():
        fail(f"missing {source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def collect(level, out_dir, view_dir):
    """Copy one level's views into out_dir/level and return its rows."""
    level_dir = out_dir / level
    build = ROOT / "build" / level
    signoff = ROOT / "build" / "signoff" / level
    rows = []

    def add(target, view, writer):
        rows.append({"path": target, "level": level, "view": view, "writer": writer})

    # Layout, netlist and parasitics of the signed-off database
    database = build / "6_final.odb"
    signed = signoff / "layout" / "final.odb"
    if not database.exists() or not signed.exists():
        fail(f"{level}: missing {database.relative_to(ROOT)} or {signed.relative_to(ROOT)}")
    if sha256(database) != sha256(signed):
        fail(f"{level}: the sign-off run in {signoff.relative_to(ROOT)} judged another database")
    for suffix, view, writer in ((".gds", "GDS", "flow/common/stream_gds.py"),
                                 (".v", "Verilog netlist", "flow/common/final.tcl")):
        target = level_dir / f"{level}{suffix}"
        copy(build / f"6_final{suffix}", target)
        add(target, view, writer)
    for corner in CORNERS:
        target = level_dir / f"{level}_{corner}.spef"
        copy(signoff / "parasitics" / f"{corner.upper()}.spef", target)
        add(target, f"SPEF {corner.upper()}", "signoff (extraction)")

    # Abstract, derated timing models, latency and the models' wrapper
    source_dir = view_dir if view_dir.is_absolute() else ROOT / view_dir
    views = [(f"{level}.lef", "LEF abstract", "flow/common/write_views.tcl")]
    for corner in CORNERS:
        for side in SIDES:
            views.append((f"{level}_{corner}_{side}.lib", f"Liberty {corner.upper()} {side}",
                          "flow/common/write_views.tcl"))
        views.append((f"{level}_{corner}.latency", f"Mean clock arrival {corner.upper()}",
                      "flow/common/write_views.tcl"))
    views.append((f"{level}_wrapper.v", "Wrapper of the model", "scripts/handoff_sdc.py"))
    for name, view, writer in views:
        target = level_dir / name
        if source_dir.resolve() != level_dir.resolve():
            copy(source_dir / name, target)
        elif not target.exists():
            fail(f"missing {target}")
        if level == "rsmp_top" and name.endswith(".lef"):
            writer += ", scripts/handoff_lef.py"
        add(target, view, writer)

    # Constraints by mode and what they source, as scripts/handoff_sdc.py
    # wrote them for the models
    for name, view, writer in [(f"{level}.{mode}.sdc", f"SDC {mode}", "(source file)") for mode in MODES] + [
            (f"{level}.sdc", "Constraints sourced", "scripts/handoff_sdc.py"),
            ("longlife.tcl", "Constraints sourced", "scripts/longlife_setup.py"),
            ("signoff_sdc.tcl", "Budget reference", "scripts/handoff_sdc.py")]:
        target = level_dir / "constraints" / name
        if not target.exists():
            fail(f"missing {target}: run scripts/handoff_sdc.py first")
        add(target, view, writer)
    return rows


def verdict(log, prefixes):
    """Summary lines of a check's log and its verdict."""
    if not log.exists():
        fail(f"missing {log}")
    lines = log.read_text().splitlines()
    checks = [line.strip() for line in lines if line.startswith("CHECK")]
    summary = [line.strip() for line in lines if line.startswith(prefixes)]
    return summary + [checks[-1] if checks else f"no verdict in {log}"]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest.")
    parser.add_argument("--run", required=True, help="run that made the databases, e.g. R10")
    parser.add_argument("--out", default="build/handoff", help="folder that receives every view")
    parser.add_argument("--committed", default="handoff", help="committed folder for the reviewed views")
    parser.add_argument("--view-dir", action="append", default=[], metavar="LEVEL=DIR",
                        help="folder of a level's LEF and Liberty views")
    parser.add_argument("--model-check", help="log of scripts/check_timing_model.tcl")
    parser.add_argument("--sdc-check", action="append", default=[],
                        help="log of scripts/handoff_sdc.py, once for each level")
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    committed = (ROOT / arguments.committed).resolve()
    view_dirs = {level: out_dir / level for level in LEVELS}
    for entry in arguments.view_dir:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            fail(f"--view-dir {entry}: expected LEVEL=DIR for one of {', '.join(LEVELS)}")
        view_dirs[level] = Path(folder)

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines()
               if not line[3:].startswith(arguments.committed.rstrip("/") + "/")]

    rows = []
    for level in LEVELS:
        rows += collect(level, out_dir, view_dirs[level])

    # The set-up script is committed in scripts/, so its copy is not kept
    setup = out_dir / "longlife_setup.py"
    copy(ROOT / "scripts" / "longlife_setup.py", setup)
    rows.append({"path": setup, "level": None, "view": "Long-life set-up", "writer": "(source file)"})

    # Reviewed views into the committed folder, the rest by checksum only
    for level in LEVELS:
        shutil.rmtree(committed / level, ignore_errors=True)
    for row in rows:
        row["size"] = row["path"].stat().st_size
        row["sha"] = sha256(row["path"])
        row["name"] = str(row["path"].relative_to(out_dir))
        row["committed"] = row["level"] is not None and row["path"].name.endswith(REVIEWED_SUFFIXES)
        if row["committed"]:
            copy(row["path"], committed / row["name"])

    spef_shas = {level: {row["sha"] for row in rows if row["level"] == level and row["view"].startswith("SPEF")}
                 for level in LEVELS}

    # Summary lines and verdicts of the checks
    summary = ["not run"]
    if arguments.model_check:
        summary = verdict(Path(arguments.model_check), ("read  ", "exception "))
    sdc_summary = ["not run"]
    if arguments.sdc_check:
        sdc_summary = []
        for log in arguments.sdc_check:
            sdc_summary += verdict(Path(log), ("read  rsmp", "FAIL  "))

    lines = [
        ".. Generated by scripts/handoff_manifest.py; run make handoff again, do not edit.",
        "",
        "=========================",
        "Frigatebird-RSMP hand-off",
        "=========================",
        "",
        f"The views below were built by run {arguments.run} from commit {commit}.",
    ]
    if changed:
        lines.append(f"The working tree differed from that commit in {len(changed)} files when they were collected.")
    lines += [
        "Files marked yes under Kept are copied into this folder, and the others are identified by their checksum.",
        "",
        "1 Views",
        "=======",
        "",
        "Every view is listed in the following table with its size in bytes and its SHA-256 checksum.",
        "",
    ]
    lines += table(("File", "View", "Bytes", "SHA-256", "Kept", "Written by"),
                   [(row["name"], row["view"], row["size"], row["sha"], "yes" if row["committed"] else "no",
                     row["writer"]) for row in rows])
    lines += [
        "",
        "2 Sources",
        "=========",
        "",
        "The GDS and netlists are the final stage's output of each level. The GDS of rsmp_top has the four",
        "rsmp_plane partitions merged into it. The parasitics are the sign-off run's own extraction of the",
        "same database (build/signoff/NAME/parasitics), whose copy of the database was checked by its checksum.",
    ]
    if all(len(shas) == 1 for shas in spef_shas.values()):
        lines.append("The kit has one extraction corner, so the three SPEF files of each level are identical.")
    lines += [
        "The LEF abstracts and the Liberty models are written by the views stage's script in one session",
        "per corner, with the port drivers of the partition left out. The abstract of rsmp_top blocks every",
        "layer over the L outline only, so the notch stays free. Its SIZE is the bounding box, because the",
        "kit's technology LEF defines no OVERLAP layer. The latency files give the mean clock arrival at the",
        "registers, which the parent's clock tree adds to the arrival at the block's clock pin, and for each",
        "clock the mean arrival midway between early and late, to which the port budgets refer.",
        "",
        "The models carry the long-life derates. NAME_CORNER_late.lib is read with read_liberty -max and",
        "NAME_CORNER_early.lib with read_liberty -min. Both hold the same setup and hold arcs, and their",
        "clock-to-output arcs hold the late and the early arrival. The cell derate of the set-up must not",
        "be applied to the model's own cell again. NAME_wrapper.v instantiates the model under a module",
        "with the block's ports, so that the model can be linked and timed alone.",
        "",
        "3 Constraints",
        "=============",
        "",
        "Each mode has its own file (NAME.func.sdc and NAME.shift.sdc), which sources NAME.sdc, the",
        "long-life set-up longlife.tcl and signoff_sdc.tcl. In the repository, the port budgets count from",
        "the register clock pin nearest the mean clock arrival, which the sign-off command's helper chooses.",
        "In this folder, NAME.sdc refers each budget to the clock port and adds the mean arrival of its",
        "clock at the corner, which signoff_sdc.tcl holds, and signoff_sdc.tcl takes the set-up's cell",
        "derate off the model. The constraints are read with the models of each mode and corner in",
        "OpenSTA, and any error or object not found fails the hand-off.",
        "",
        "::",
        "",
        "    read_liberty asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "    read_liberty -max rsmp_top/rsmp_top_ss_late.lib",
        "    read_liberty -min rsmp_top/rsmp_top_ss_early.lib",
        "    read_verilog rsmp_top/rsmp_top_wrapper.v",
        "    link_design rsmp_top_wrapper",
        "    set ::rsmp_corner SS",
        "    read_sdc rsmp_top/constraints/rsmp_top.func.sdc",
        "",
        "The verdicts of this read for this hand-off follow.",
        "",
        "::",
        "",
    ] + [f"    {line}" for line in sdc_summary] + [
        "",
        "4 Long-life set-up",
        "==================",
        "",
        "scripts/longlife_setup.py reads the installed ASAP7 kit and the sign-off configurations and writes",
        "constraints/longlife.tcl. It only tightens the kit. It runs from the repository's root, with FLOW_HOME",
        "set, and --check compares the committed file with a fresh one.",
        "",
        "::",
        "",
        "    python3 scripts/longlife_setup.py",
        "    python3 scripts/longlife_setup.py --check",
        "",
        "Its output is the longlife.tcl beside each level's constraints in this folder. The script itself",
        "stays in scripts/ and is listed in the table above by its checksum.",
        "",
        "5 Timing-model check",
        "====================",
        "",
        "scripts/check_timing_model.tcl compares every arc of both models of each corner with the full",
        "timing of the database at that corner, under the same constraints and with the derates: setup and",
        "hold in both, and the clock-to-output arrival in the late model against the late arrival and in the",
        "early model against the early one, at the constraints' load and without external load. A",
        "clock-to-output arc whose port lies at the end of a long wire is listed as an exception with its",
        "figure, because the model follows the external load by its driver's table only. Its verdict for",
        "this hand-off follows.",
        "",
        "::",
        "",
    ] + [f"    {line}" for line in summary]
    committed.mkdir(parents=True, exist_ok=True)
    (committed / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    (out_dir / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    total = sum(row["size"] for row in rows if row["committed"])
    print(f"handoff_manifest: {len(rows)} views in {out_dir}, {total} bytes of them copied to {committed}")
    print(f"handoff_manifest: model check: {summary[-1]}")


if __name__ == "__main__":
    main()
