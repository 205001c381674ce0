import argparse
import hashlib
import mmap
import re
import struct
import subprocess
import sys
from pathlib import Path

GDS_ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


def fail(message):
    sys.exit(f"manifest: FAIL {message}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_structures(path):
    structures = {}
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset, name, count = 0, None, 0
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                fail(f"{path} has a record of {length} bytes at {offset}")
            if kind == 0x06:
                name = data[offset + 4:offset + length].rstrip(b"\0").decode()
                count = 0
            elif kind in GDS_ELEMENTS:
                count += 1
            elif kind == 0x07:
                structures[name] = count
            elif kind == 0x04:
                break
            offset += length
    return structures


def describe(path, level):
    name = path.name
    if name == f"{level}.gds":
        structures = gds_structures(path)
        if level not in structures:
            fail(f"{path} holds no structure {level}")
        empty = sorted(cell for cell, count in structures.items() if count == 0)
        note = f"{len(structures)} structures"
        if empty:
            note += ", empty: " + " ".join(empty)
        return "GDS", "", note
    if name == f"{level}.lef":
        return "LEF abstract", "", ""
    if name == f"{level}.v":
        text = path.read_text()
        scan = len(re.findall(r"^\s*SDF\w+ ", text, re.M))
        return "netlist", "", f"{scan} scan flops"
    if name == f"{level}_pins.rst":
        return "pin table", "", ""
    match = re.fullmatch(re.escape(level) + r"_(ss|tt|ff)\.(lib|spef)", name)
    if match and match.group(2) == "lib":
        with open(path) as file:
            head = file.read(4000)
        comment = re.search(r'comment : "([^"]*)";', head)
        if not comment:
            fail(f"{path} has no comment attribute")
        return "Liberty", match.group(1).upper(), "estimate" if comment.group(1).startswith("Estimate") else ""
    if match:
        with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
            nets = 0
            position = data.find(b"*D_NET")
            while position >= 0:
                nets += 1
                position = data.find(b"*D_NET", position + 6)
        return "SPEF", match.group(1).upper(), f"{nets} nets"
    match = re.fullmatch(re.escape(level) + r"\.(\w+)\.sdc", name)
    if match:
        return "SDC", match.group(1), ""
    fail(f"{path} is no view of {level}")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no repository)"
    return head.stdout.strip() + (" with uncommitted changes" if changes.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("views", type=Path, nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.views:
        if not path.is_file():
            fail(f"{path} is missing")
        kind, corner, note = describe(path, args.level)
        rows.append((path.name, kind, corner, str(path.stat().st_size), checksum(path), note))

    header = ("file", "view", "corner", "bytes", "sha256", "note")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"hand-off views of {args.level}",
             f"database {args.database} sha256 {checksum(args.database)}",
             f"commit {commit()}", ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    args.out.write_text("\n".join(lines) + "\n")

    estimates = sum(1 for row in rows if row[5] == "estimate")
    print(f"manifest: {args.level}, {len(rows)} views, {estimates} Liberty models marked as estimates, written to {args.out}")


if __name__ == "__main__":
    main()
