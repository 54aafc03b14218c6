#!/usr/bin/env python3
# ---------------------------------------------------------------
# stamp.py                     Content stamp of a stage's inputs
# ---------------------------------------------------------------

"""Write the content hashes of a stage's inputs into a stamp file.

The stamp is rewritten only when a hash or a setting differs from the one
recorded, so make sees a new date on it exactly when the stage must run.
"""

import argparse
import hashlib
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--var", action="append", default=[],
                        help="NAME=VALUE setting that the stage reads")
    args = parser.parse_args()

    lines = []
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            print(f"stamp: missing input {path}", file=sys.stderr)
            return 1
        lines.append(f"{file_hash(path)}  {path}")
    for setting in sorted(args.var):
        lines.append(f"setting  {' '.join(setting.split())}")
    text = "\n".join(lines) + "\n"

    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as stream:
            old = stream.read()
    if old == text:
        return 0

    if old is not None:
        changed = sorted(set(text.splitlines()) - set(old.splitlines()))
        for line in changed:
            print(f"stamp: {os.path.basename(args.stamp)} changed: {line.split(None, 1)[-1]}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
