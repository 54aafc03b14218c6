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
MODES = ("func", "shift")

# Views small enough to review go into the committed folder as well
REVIEWED_SUFFIXES = (".lef", ".lib", ".latency", ".sdc", ".tcl")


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

    # Abstract and timing models
    source_dir = view_dir if view_dir.is_absolute() else ROOT / view_dir
    for name, view in [(f"{level}.lef", "LEF abstract")] + \
            [(f"{level}_{corner}.{kind}", f"{label} {corner.upper()}")
             for corner in CORNERS for kind, label in (("lib", "Liberty"), ("latency", "Mean clock arrival"))]:
        target = level_dir / name
        if source_dir.resolve() != level_dir.resolve():
            copy(source_dir / name, target)
        elif not target.exists():
            fail(f"missing {target}")
        writer = "flow/common/write_views.tcl"
        if level == "rsmp_top" and name.endswith(".lef"):
            writer += ", scripts/handoff_lef.py"
        add(target, view, writer)

    # Constraints by mode, what they source, and the helper's hand-off copy
    for name in [f"{level}.{mode}.sdc" for mode in MODES] + [f"{level}.sdc", "longlife.tcl"]:
        target = level_dir / "constraints" / name
        copy(ROOT / "constraints" / name, target)
        view = "SDC " + name.split(".")[1] if name.count(".") == 2 else "Constraints sourced"
        add(target, view, "scripts/longlife_setup.py" if name == "longlife.tcl" else "(source file)")
    helper = level_dir / "constraints" / "signoff_sdc.tcl"
    if not helper.exists():
        fail(f"missing {helper}: run scripts/handoff_sdc.py first")
    add(helper, "Reference pins", "scripts/handoff_sdc.py")
    return rows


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
    arguments = parser.parse_args()

    out_dir = (ROOT / arguments.out).resolve()
    committed = (ROOT / arguments.committed).resolve()
    view_dirs = {"rsmp_plane": Path("build/rsmp_plane/views"), "rsmp_top": out_dir / "rsmp_top"}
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
        row["committed"] = row["level"] is not None and row["path"].suffix in REVIEWED_SUFFIXES
        if row["committed"]:
            copy(row["path"], committed / row["name"])

    spef_shas = {level: {row["sha"] for row in rows if row["level"] == level and row["view"].startswith("SPEF")}
                 for level in LEVELS}

    # Summary lines and verdict of the model check
    summary = ["not run"]
    if arguments.model_check:
        log = Path(arguments.model_check)
        if not log.exists():
            fail(f"missing {log}")
        lines = log.read_text().splitlines()
        checks = [line.strip() for line in lines if line.startswith("CHECK")]
        summary = [line.strip() for line in lines if line.startswith(("read  ", "note  ", "exception "))]
        summary.append(checks[-1] if checks else f"no verdict in {log}")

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
        "The LEF abstracts and the Liberty models are written by the views stage in one session per corner,",
        "with the port drivers left out. The abstract of rsmp_top blocks every layer over the L outline only,",
        "so the notch stays free. Its SIZE is the bounding box, because the kit's technology LEF defines no",
        "OVERLAP layer. The latency files give the mean clock arrival at the registers, which the parent's",
        "clock tree adds to the arrival at the block's clock pin.",
        "",
        "3 Constraints",
        "=============",
        "",
        "Each mode has its own file (NAME.func.sdc and NAME.shift.sdc), which sources NAME.sdc, the",
        "long-life set-up longlife.tcl and signoff_sdc.tcl. In the repository, signoff_sdc.tcl finds the",
        "sign-off command's helper, which chooses the register clock pin nearest the mean clock arrival.",
        "The copy in this folder replaces it with the pins that sign-off used on this database, as its",
        "effective SDC of each mode and corner records them. The constraints can therefore be read in",
        "OpenROAD or OpenSTA without the command, once the corner is set.",
        "",
        "::",
        "",
        "    set ::rsmp_corner SS",
        "    read_sdc rsmp_top/constraints/rsmp_top.func.sdc",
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
        "The Liberty models are nominal. A consumer sources the level's SDC, whose long-life set-up derates",
        "the model cell's clock-to-output arcs as it derates every other cell. The setup and hold arcs are",
        "timing checks, which that derate leaves nominal.",
        "scripts/check_timing_model.tcl compares every arc of each model with the full timing of its",
        "database at the same corner, under the same constraints and without derates. A clock-to-output arc",
        "whose port lies at the end of a long wire is listed as an exception with its figure, because the",
        "model follows the external load by its driver's table only. Its verdict for this hand-off follows.",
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
