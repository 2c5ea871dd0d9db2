#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its outputs has changed."""

import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def fingerprint(inputs, command):
    hasher = hashlib.sha256(json.dumps(command).encode())
    for path in inputs:
        hasher.update(f"{path}\0{digest(path)}\0".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True, help="where the stage's record is kept")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stage depends on")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that the stage must leave")
    parser.add_argument("--log", required=True, help="the command's output")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the command, after --")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    name = Path(options.stamp).stem

    missing = [path for path in options.inputs if not Path(path).is_file()]
    if missing:
        sys.exit(f"{name}: missing inputs: {' '.join(missing)}")

    stamp = Path(options.stamp)
    key = fingerprint(options.inputs, command)
    if stamp.is_file():
        record = json.loads(stamp.read_text())
        outputs = record.get("outputs", {})
        if record.get("inputs") == key and all(Path(path).is_file() and digest(path) == value for path, value in outputs.items()) \
                and set(outputs) == set(options.outputs):
            print(f"{name}: up to date")
            return
        stamp.unlink()

    # A failed or interrupted run leaves no stamp, so the next make repeats it.
    print(f"{name}: {' '.join(command)}", flush=True)
    Path(options.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(options.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(options.log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"{name}: failed with exit code {result.returncode} after {seconds:.0f} s, see {options.log}")
    absent = [path for path in options.outputs if not Path(path).is_file()]
    if absent:
        sys.exit(f"{name}: finished without {' '.join(absent)}")

    stamp.write_text(json.dumps({"inputs": key, "outputs": {path: digest(path) for path in options.outputs},
                                 "seconds": round(seconds)}, indent=1) + "\n")
    print(f"{name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
