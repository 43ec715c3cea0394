#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests/fourstate/prs_fourstate_tb.sv"
CLOCK_GATE_MODEL = PROJECT / "tb/models/ICGx2_ASAP7_75t_L.sv"
SRAM_MODELS = ["fakeram_256x128", "fakeram7_256x32"]
RUN_SECONDS = 600

# Bench output that the check knows. Anything else fails it.
KNOWN_LINES = [
    re.compile(r"^UNKNOWN "),
    re.compile(r"^ERROR "),
    re.compile(r"^fourstate: "),
    re.compile(r"^FOURSTATE (PASS|FAIL)$"),
    re.compile(r".*: \$finish called at \d+"),
    re.compile(r"^warning: ce_in=1, we_in is .* in fakeram"),
]


def stop(message):
    print(f"fourstate_sim: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(PROJECT / "build/s1/fourstate"))
parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                    help="use FILE in place of the RTL file of the same name")
args = parser.parse_args()

# TOOLS AND INPUTS
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
kit_verilog = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog"

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)

rtl = {path.name: path for path in sorted((PROJECT / "rtl").glob("*.sv"))}
if not rtl:
    stop("no RTL in rtl/")
for name in args.replace:
    path = Path(name).resolve()
    if path.name not in rtl:
        stop(f"{path.name} is not an RTL file")
    if not path.is_file():
        stop(f"{path} not found")
    rtl[path.name] = path
    print(f"fourstate_sim: {path.name} taken from {path}")

for path in (BENCH, CLOCK_GATE_MODEL):
    if not path.is_file():
        stop(f"{path} not found")

# SRAM MODELS
# Icarus rejects the edge-sensitive path in the models' specify blocks. The
# block holds only zero delays and timing checks, so it is left out of a
# build copy and the behaviour is the kit's own.
models = []
for name in SRAM_MODELS:
    source = kit_verilog / f"{name}.v"
    if not source.is_file():
        stop(f"{source} not found")
    kept = []
    blocks = 0
    inside = False
    for line in source.read_text().splitlines(keepends=True):
        word = line.strip()
        if word == "specify":
            inside = True
            blocks += 1
        elif word == "endspecify":
            inside = False
        elif not inside:
            kept.append(line)
    if blocks != 1 or inside:
        stop(f"{source} does not hold exactly one specify block")
    copy = build / f"{name}.v"
    copy.write_text("".join(kept))
    models.append(copy)

# COMPILE
# The bench comes first, so its timescale applies to the RTL and the models.
sources = [BENCH, *rtl.values(), CLOCK_GATE_MODEL, *models]
image = build / "fourstate.vvp"
compile_log = build / "compile.log"
result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "prs_fourstate_tb",
                         *map(str, sources)], capture_output=True, text=True)
compile_log.write_text(result.stdout + result.stderr)

# Icarus makes such a process sensitive to the whole vector, which changes
# nothing but speed.
sensitivity = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")
messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
notes = [line for line in messages if sensitivity.search(line)]
others = [line for line in messages if not sensitivity.search(line)]
for line in others:
    print(line)
if result.returncode != 0 or not image.is_file():
    stop(f"iverilog failed, see {compile_log}")
print(f"fourstate_sim: compiled {len(sources)} files, {len(notes)} whole-vector sensitivity notes")

# RUN
run_log = build / "run.log"
try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            timeout=RUN_SECONDS, cwd=build)
except subprocess.TimeoutExpired:
    stop(f"simulation ran past {RUN_SECONDS} s")
run_log.write_text(result.stdout + result.stderr)

# REPORT
unknown = []
errors = []
unparsed = []
sram_warnings = []
verdict = None
for line in (result.stdout + result.stderr).splitlines():
    if not line.strip():
        continue
    if not any(pattern.match(line) for pattern in KNOWN_LINES):
        unparsed.append(line)
    elif line.startswith("UNKNOWN "):
        unknown.append(line)
    elif line.startswith("ERROR "):
        errors.append(line)
    elif line.startswith("warning: ce_in"):
        sram_warnings.append(line)
    elif line.startswith("FOURSTATE "):
        verdict = line.split()[1]
    if line.startswith("fourstate: "):
        print(line)

for line in unknown + errors:
    print(line)
for line in sram_warnings[:10]:
    print(f"SRAM {line}")
for line in unparsed[:10]:
    print(f"UNPARSED {line}")

failed = []
if result.returncode != 0:
    failed.append(f"vvp exited with {result.returncode}")
if verdict is None:
    failed.append("the bench gave no verdict")
if unknown:
    failed.append(f"{len(unknown)} stretches of unknown control outputs")
if errors:
    failed.append(f"{len(errors)} bench errors")
if sram_warnings:
    failed.append(f"{len(sram_warnings)} SRAM accesses with an unknown address or write enable")
if unparsed:
    failed.append(f"{len(unparsed)} unparsed lines")
if verdict == "FAIL" and not failed:
    failed.append("the bench failed")

if failed:
    print(f"FOURSTATE FAIL: {', '.join(failed)} (log {run_log})")
    sys.exit(1)
print("FOURSTATE PASS")
