"""Icarus build and run of a bench on the RTL, or on a patched copy of it, for the project's own checks."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus widens the sensitivity of an always_* process that reads a constant
# part select, and skips the kit models' ifnone paths. Neither changes the
# logic, so these are the only compiler lines that we let through.
COMPILE_NOTES = [
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
    re.compile(r"^\S+asap7sc7p5t_SEQ_\S+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]

FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")


class CheckError(Exception):
    pass


def run_logged(command, log, seconds):
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return log.read_text().splitlines()[1:]


def sources(work, patch, bench):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    cell_model = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODEL
    benches = [ROOT / name for name in bench]
    for needed in benches + [cell_model]:
        if not needed.is_file():
            raise CheckError(f"missing {needed}")

    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    macros = sorted((ROOT / "macros").glob("*.v"))
    if not rtl or not macros:
        raise CheckError("no RTL or no macro models found")
    if patch is None:
        return benches + rtl + macros + [cell_model]

    # A bad case is applied to a copy of the RTL in the work folder
    copy = work / "copy"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return benches + sorted((copy / "rtl").glob("*.sv")) + macros + [cell_model]


def simulate(work, patch, bench, top, image_name, compile_seconds, run_seconds):
    """Builds the bench and runs it once, and gives the lines that it printed."""
    work.mkdir(parents=True, exist_ok=True)
    files = sources(work, patch, bench)

    # Compile
    image = work / image_name
    if image.exists():
        image.unlink()
    compile_lines = run_logged(["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(f) for f in files],
                               work / "compile.log", compile_seconds)
    notes = 0
    for line in compile_lines:
        if not any(pattern.match(line) for pattern in COMPILE_NOTES):
            raise CheckError(f"unexpected compiler line: {line}")
        notes += 1
    if not image.is_file():
        raise CheckError("iverilog wrote no image")
    print(f"note: {notes} Icarus 'sorry' lines on constant selects and ifnone paths, see {work / 'compile.log'}")

    # Run
    return run_logged(["vvp", "-n", str(image)], work / "run.log", run_seconds)


def parse(lines, patterns):
    """Matches every line to one of the patterns, and gives each line with its fields."""
    for line in lines:
        match = next((m for m in (pattern.match(line) for pattern in patterns + [FINISH_LINE]) if m), None)
        if match is None:
            raise CheckError(f"unexpected simulation line: {line}")
        yield line, match.groupdict()
