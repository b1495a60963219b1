#!/usr/bin/env python3
"""Build a revision's sources: a copy of the base with eco/NAME/change.patch applied."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["design.json", "rtl", "tb", "model", "doc", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="revision name, such as eco1")
    parser.add_argument("--build", default="build", help="build folder, relative to the project root")
    arguments = parser.parse_args()

    patch = ROOT / "eco" / arguments.name / "change.patch"
    if not patch.is_file():
        sys.exit(f"revision_source: {patch} is missing")
    prefix = Path(arguments.build) / arguments.name / "src"
    destination = ROOT / prefix
    if destination.exists():
        shutil.rmtree(destination)

    # base copy
    for item in COPIED:
        source = ROOT / item
        target = destination / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # The patch must apply exactly, so a base change that moves its context stops here.
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-F0", "-s", "-d", str(destination), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"revision_source: {patch} does not apply\n{result.stdout}{result.stderr}")

    # expected results from the revision's model
    subprocess.run([sys.executable, str(destination / "model" / "make_cases.py")], check=True,
                   stdout=subprocess.DEVNULL)

    # design description with paths from the project root
    design = json.loads((destination / "design.json").read_text())
    design["files"] = [str(prefix / name) for name in design["files"]]
    design["inc"] = [str(prefix / name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [str(prefix / name) for name in bench["files"]]
    bench["inc"] = [str(prefix / name) for name in bench["inc"]]
    bench["data"] = [str(prefix / name) for name in bench["data"]]
    cases = prefix / "tests" / "cases"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["spec"] = str(prefix / design["spec"])
    design["model"] = str(prefix / design["model"])
    output = ROOT / arguments.build / arguments.name / "design.json"
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision_source: {prefix} and {output.relative_to(ROOT)} written")


if __name__ == "__main__":
    main()
