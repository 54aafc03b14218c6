#!/usr/bin/env python3
# ---------------------------------------------------------------
# rtl_files.py                 RTL files below a top module
# ---------------------------------------------------------------

"""Print the RTL files that a top module needs, leaves first.

Every module lives in a file of its own name, and every instance
statement starts its line with the module's name, so the files follow
from the instance statements.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl_dir")
    parser.add_argument("top")
    args = parser.parse_args()

    sources = {}
    for name in sorted(os.listdir(args.rtl_dir)):
        if name.endswith(".sv"):
            with open(os.path.join(args.rtl_dir, name)) as stream:
                sources[name[:-3]] = stream.read()
    if args.top not in sources:
        print(f"rtl_files: no {args.top}.sv in {args.rtl_dir}", file=sys.stderr)
        return 1

    instance = {
        module: re.compile(rf"^\s*{module}\s*(#|[A-Za-z_])", re.M) for module in sources
    }
    ordered = []
    visiting = set()

    def visit(module):
        if module in ordered or module in visiting:
            return
        visiting.add(module)
        for child in sources:
            if child != module and instance[child].search(sources[module]):
                visit(child)
        ordered.append(module)

    visit(args.top)
    print(" ".join(os.path.join(args.rtl_dir, module + ".sv") for module in ordered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
