#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
from pathlib import Path

# withdrawn by the memory release
WITHDRAWN = "fakeram_256x128"
TEXT_VIEWS = (".lef", ".lib", ".v", ".sv", ".cfg", ".mk", ".tcl", ".lyt")


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 platform for run time, without the withdrawn memory.")
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--dest", type=Path, required=True)
    args = parser.parse_args()

    if not (args.source / "lef" / "asap7_tech_1x_201209.lef").is_file():
        sys.exit(f"error: no ASAP7 platform at {args.source}")

    if args.dest.exists():
        shutil.rmtree(args.dest)
    shutil.copytree(args.source, args.dest,
                    ignore=lambda folder, names: [name for name in names if name.startswith(WITHDRAWN + ".")])

    # nothing of it may remain, by file name or by mention in a text view
    left = []
    for path in sorted(args.dest.rglob("*")):
        if WITHDRAWN in path.name:
            left.append(path)
        elif path.is_file() and path.suffix in TEXT_VIEWS and WITHDRAWN in path.read_text(errors="replace"):
            left.append(path)
    if left:
        sys.exit(f"error: the kit copy still holds {WITHDRAWN}:\n" + "\n".join(f"  {path}" for path in left))

    memories = sorted(path.stem for path in (args.dest / "lef").glob("fakeram*.lef"))
    (args.dest / "memories.txt").write_text("\n".join(memories) + "\n")
    print(f"kit: {args.dest}, {len(memories)} memories, {WITHDRAWN} withdrawn")


if __name__ == "__main__":
    main()
