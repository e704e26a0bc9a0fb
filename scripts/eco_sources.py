#!/usr/bin/env python3
"""Copy the RTL, models and bench of design.json and apply the ECO's patches."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/eco/src")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # COPY
    for name in design["files"] + design["bench"]["files"]:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, out / name)

    # PATCH
    # Each patch is made against the project's root (patch -p1), in the
    # order given, and must apply exactly.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-F", "0",
                                 "-i", str(Path(patch).resolve())],
                                cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_sources: {patch} does not apply exactly:\n{result.stdout}{result.stderr}")
        print(f"eco_sources: applied {patch}")

    # DESIGN
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {out / 'design.json'}")


if __name__ == "__main__":
    main()
