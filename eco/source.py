#!/usr/bin/env python3
"""Patched copy of the sources for an ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "designs"]


def prefixed(path, out):
    """Point a path of the design description into the copy"""
    if path.split("/")[0] in COPIED:
        return f"{out}/{path}"
    return path


def rewrite_design(file, out):
    design = json.loads(file.read_text())
    for key in ("files", "inc"):
        design[key] = [prefixed(path, out) for path in design.get(key, [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = prefixed(design[key], out)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [prefixed(path, out) for path in bench.get(key, [])]
    file.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in this order")
    args = parser.parse_args()

    # Copy the frozen sources
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)
    print(f"eco source: copied {', '.join(COPIED)} to {out}")

    # Apply each patch, failing on any hunk that does not apply exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco source: FAIL {patch} does not apply", file=sys.stderr)
            return 1
        print(f"eco source: applied {patch}")

    # Point the design descriptions at the copy
    for design in sorted((out / "designs").glob("*.json")):
        rewrite_design(design, args.out)
        print(f"eco source: {design} reads the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
