#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/basilisk_prs/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
BENCH = Path(__file__).resolve().parent / "scan_shift_sim_tb.sv"
CHAINS = 16
PCLK_CHAIN = 15
SRAM_MODELS = ["fakeram_256x128", "fakeram7_256x32"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
RUN_SECONDS = 1800

# A stream of 0011 finds a dropped or doubled bit, and the lone one after it
# finds a shift by a multiple of four.
STREAM = [0, 0, 1, 1] * 16 + [0] * 8 + [1] + [0] * 23
TAIL = 8


def stop(message):
    print(f"scan_shift_sim: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database to write the netlist from (default: the latest stage)")
parser.add_argument("--netlist", help="simulate this Verilog netlist instead")
parser.add_argument("--build", default=str(PROJECT / "build/s1/scan"))
args = parser.parse_args()

for tool in ("yosys", "iverilog", "vvp") + (() if args.netlist else ("openroad",)):
    if shutil.which(tool) is None:
        stop(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)

# NETLIST
if args.netlist:
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        stop(f"{netlist} not found")
else:
    if args.odb:
        odb = Path(args.odb).resolve()
    else:
        found = [RESULTS / stage for stage in STAGES if (RESULTS / stage).is_file()]
        if not found:
            stop(f"no placed database in {RESULTS}")
        odb = found[0]
    if not odb.is_file():
        stop(f"{odb} not found")
    netlist = build / "netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    (build / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        stop(f"openroad could not write the netlist from {odb}")
print(f"scan_shift_sim: netlist {netlist}")

# NETLIST PARSE
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]", re.S)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


tokens = [match.group(0) for match in TOKEN.finditer(netlist.read_text())
          if not match.group(0).startswith(("//", "/*"))]
statements = []
current = []
for token in tokens:
    if token == ";":
        statements.append(current)
        current = []
    else:
        current.append(token)

instances = {}
assigns = []
top = None
for statement in statements:
    if not statement:
        continue
    head = statement[0]
    if head == "module":
        if top is not None:
            stop("the netlist holds more than one module")
        top = statement[1]
        continue
    if head in ("input", "output", "inout", "wire", "endmodule"):
        continue
    if head == "assign":
        if len(statement) != 4 or statement[2] != "=":
            stop(f"unparsed assign: {' '.join(statement)}")
        assigns.append((name_of(statement[1]), name_of(statement[3])))
        continue
    if head.startswith("endmodule"):
        continue
    if len(statement) < 3 or statement[2] != "(":
        stop(f"unparsed statement: {' '.join(statement[:8])}")
    master, instance = head, name_of(statement[1])
    pins = {}
    index = 3
    while index < len(statement) and statement[index] == ".":
        pin = statement[index + 1]
        if statement[index + 2] != "(":
            stop(f"unparsed connection on {instance}")
        depth = 1
        index += 3
        expression = []
        while depth:
            token = statement[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if depth:
                expression.append(token)
            index += 1
        pins[pin] = name_of(expression[0]) if len(expression) == 1 else None
        if index < len(statement) and statement[index] == ",":
            index += 1
    instances[instance] = (master, pins)
if top != "basilisk_prs":
    stop(f"the netlist's module is {top}, not basilisk_prs")

# CHAIN TRACE
# A chain runs from scan_in[k] through SI and QN of each SDFH to scan_out[k],
# with buffers and inverters on the way. Each SDFH stores the inverse of its
# scan input on QN.
scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
loads = {}
for name, (master, pins) in instances.items():
    if master.startswith("SDFH") and pins.get("SI"):
        loads.setdefault(pins["SI"], []).append(("flop", name, 0))
    elif re.match(r"(BUF|HB|INV)", master) and pins.get("A") and pins.get("Y"):
        loads.setdefault(pins["A"], []).append(("net", pins["Y"], int(master.startswith("INV"))))
for target, source in assigns:
    loads.setdefault(source, []).append(("net", target, 0))


def reach(net):
    flops, ports, seen = [], [], set()
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            ports.append((int(port.group(1)), parity))
        for kind, target, invert in loads.get(current, []):
            if kind == "flop":
                flops.append((target, parity))
            else:
                pending.append((target, parity ^ invert))
    return flops, ports


chains = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    parity = 0
    members = []
    error = None
    while True:
        flops, ports = reach(net)
        if len(flops) > 1:
            error = f"{net} reaches {len(flops)} scan inputs after {len(members)} flops"
            break
        if flops and ports:
            error = f"{net} reaches scan_out[{ports[0][0]}] and a scan input"
            break
        if ports:
            if ports[0][0] != chain:
                error = f"ends at scan_out[{ports[0][0]}] after {len(members)} flops"
            parity ^= ports[0][1]
            break
        if not flops:
            where = f"after {members[-1]}" if members else "at its scan input"
            error = f"breaks {where}, flop {len(members)}: reaches no scan input or scan_out"
            break
        flop, path_parity = flops[0]
        if flop in members:
            error = f"loops back to {flop}"
            break
        members.append(flop)
        parity ^= path_parity ^ 1
        net = instances[flop][1].get("QN")
        if net is None:
            error = f"{flop} has no QN net"
            break
    chains.append({"length": len(members), "parity": parity, "error": error, "flops": members})

chained = sum(len(chain["flops"]) for chain in chains)
outside = len(scan_flops) - len(set().union(*[set(chain["flops"]) for chain in chains]))

# CELL MODELS
# Cell functions come from the kit's typical Liberty. The ICG cells have a
# state table that read_liberty leaves out, so they get a latch model here,
# and cells without signal pins get empty modules.
masters = {master for master, _ in instances.values()}
library_dir = kit / "lib/NLDM"
library_copies = build / "lib"
library_copies.mkdir(exist_ok=True)
libraries = []
for group in LIBRARY_GROUPS:
    for flavour in FLAVOURS:
        found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
        if not found:
            stop(f"no {group} {flavour} typical Liberty in {library_dir}")
        source = found[0]
        copy = library_copies / source.name.removesuffix(".gz")
        if not copy.is_file():
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as stream:
                copy.write_text(stream.read())
        libraries.append(copy)

models = build / "cells.v"
reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
result = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}"],
                        capture_output=True, text=True)
(build / "cells.log").write_text(result.stdout + result.stderr)
if result.returncode != 0 or not models.is_file():
    stop("yosys could not write the cell models")
modelled = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))

extra = []
for master in sorted(masters - modelled):
    if master.startswith("ICG"):
        extra.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                     "  reg enable;\n"
                     "  always @(CLK or ENA or SE)\n"
                     "    if (!CLK)\n"
                     "      enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n")
    elif master in SRAM_MODELS:
        source = kit / f"verilog/{master}.v"
        if not source.is_file():
            stop(f"{source} not found")
        # Icarus rejects the edge-sensitive path in the specify block, which
        # holds only zero delays and timing checks.
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M)
        extra.append(text)
    elif all(not pins for other, pins in instances.values() if other == master):
        extra.append(f"module {master} ();\nendmodule\n")
    else:
        stop(f"no model for {master}")
stubs = build / "extra_cells.v"
stubs.write_text("\n".join(extra))

# PATTERNS
# Chain k reads bit k of each word. Every chain gets the same stream.
lengths = [chain["length"] for chain in chains]
cycles = max(lengths) + len(STREAM) + TAIL
patterns = build / "patterns.hex"
with open(patterns, "w") as out:
    for cycle in range(cycles):
        bit = STREAM[cycle] if cycle < len(STREAM) else 0
        out.write(f"{0xffff if bit else 0:04x}\n")

# SIMULATION
image = build / "scan_shift.vvp"
result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                         str(BENCH), str(netlist), str(models), str(stubs)],
                        capture_output=True, text=True)
(build / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
    stop(f"iverilog failed, see {build / 'compile.log'}")

try:
    result = subprocess.run(["vvp", "-n", str(image), f"+patterns={patterns}", f"+cycles={cycles}"],
                            capture_output=True, text=True, timeout=RUN_SECONDS, cwd=build)
except subprocess.TimeoutExpired:
    stop(f"simulation ran past {RUN_SECONDS} s")
(build / "run.log").write_text(result.stdout + result.stderr)

samples = {}
ended = False
unparsed = []
for line in (result.stdout + result.stderr).splitlines():
    shifted = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{16})", line)
    if shifted:
        samples[int(shifted.group(1))] = shifted.group(2).lower()
    elif line == "SHIFT END":
        ended = True
    elif line.strip() and not re.search(r"\$finish called at \d+", line) \
            and not re.match(r"warning: ce_in=1, we_in is", line):
        unparsed.append(line)
if unparsed or not ended or len(samples) != cycles:
    for line in unparsed[:10]:
        print(f"UNPARSED {line}")
    stop(f"the simulation gave {len(samples)} of {cycles} samples, see {build / 'run.log'}")

# CHECK
# After edge m, scan_out[k] shows the bit that entered L - 1 edges before,
# inverted when the chain has an odd number of inversions.
failed = []
for chain, record in enumerate(chains):
    length = record["length"]
    clock = "pclk" if chain == PCLK_CHAIN else "clk"
    output = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]

    def expected(cycle, delay):
        index = cycle - delay + 1
        bit = STREAM[index] if 0 <= index < len(STREAM) else 0
        return str(bit ^ record["parity"])

    window = range(max(length - 1, 0), cycles)
    wrong = [cycle for cycle in window if output[cycle] != expected(cycle, length)]
    unknown = [cycle for cycle in window if output[cycle] in "xz"]

    # The delay that fits the stream best names a dropped or added flop
    def fit(delay):
        return sum(output[cycle] == expected(cycle, delay)
                   for cycle in range(delay - 1, min(delay - 1 + len(STREAM) + TAIL, cycles)))

    best = max(range(max(1, length - 40), min(length + 41, cycles)), key=fit) if wrong and not unknown else length
    line = (f"chain {chain:2d} ({clock}): {length} flops in the netlist, "
            f"{'inverting' if record['parity'] else 'non-inverting'}, "
            f"{len(window) - len(wrong)} of {len(window)} bits right")
    problems = []
    if record["error"]:
        problems.append(f"netlist: {record['error']}")
    if wrong:
        problems.append(f"first wrong bit at cycle {wrong[0]}")
    if unknown:
        problems.append(f"{len(unknown)} unknown bits")
    if best != length and wrong:
        problems.append(f"the output fits a chain of {best} flops")
    if problems:
        failed.append(chain)
        print(f"FAIL {line}: {'; '.join(problems)}")
    else:
        print(f"PASS {line}")

print(f"scan_shift_sim: {len(scan_flops)} scan flops, {chained} in chains, {cycles} shift cycles")
if outside:
    print(f"FAIL {outside} scan flops are in no chain")
if failed or outside:
    print(f"SCAN SHIFT FAIL: chains {', '.join(map(str, failed)) or 'none'}"
          + (f", {outside} flops outside the chains" if outside else ""))
    sys.exit(1)
print("SCAN SHIFT PASS")
