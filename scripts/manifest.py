#!/usr/bin/env python3
"""Writes MANIFEST.tsv of a hand-off set: every file with its size in bytes and its SHA-256."""

import argparse
import hashlib
import sys
from pathlib import Path

MANIFEST = "MANIFEST.tsv"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the set, e.g. build/handoff/frozen")
    options = parser.parse_args()
    folder = options.folder

    if not folder.is_dir():
        sys.exit(f"manifest: no folder {folder}")
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.relative_to(folder) != Path(MANIFEST))
    if not files:
        sys.exit(f"manifest: {folder} holds no file")

    # An empty view is a failed stage, never a view
    lines = ["file\tbytes\tsha256"]
    total = 0
    for path in files:
        name = path.relative_to(folder).as_posix()
        size = path.stat().st_size
        if size == 0:
            sys.exit(f"manifest: {folder / name} is empty")
        lines.append(f"{name}\t{size}\t{digest(path)}")
        total += size

    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, {total:,} bytes in {folder / MANIFEST}")


if __name__ == "__main__":
    main()
