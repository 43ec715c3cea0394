#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "basilisk_prs"
HOLDERS = ("prs_pack", "prs_unpack")
READER = "prs_decomp"
UNITS = HOLDERS + (READER,)
RESET_PORT = "reset"
KIT_LIBS = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "fakeram_256x128.lib", "fakeram7_256x32.lib"]
YOSYS_SECONDS = 600


def stop(message):
    print(f"check_copies: {message}")
    sys.exit(2)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_set(value):
    return "1" in value if isinstance(value, str) else bool(value)


def run_yosys(script, log):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True,
                                timeout=YOSYS_SECONDS, cwd=script.parent)
    except subprocess.TimeoutExpired:
        stop(f"yosys ran past {YOSYS_SECONDS} s on {script.name}")
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[-20:]:
            print(line)
        stop(f"yosys failed on {script.name}, see {log}")


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(PROJECT / "build/s1/copies"))
parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                    help="use FILE in place of the RTL file of the same name")
parser.add_argument("--netlist", default=str(PROJECT / "build/flow/results/asap7/basilisk_prs/base/1_2_yosys.v"))
args = parser.parse_args()

# TOOLS AND INPUTS
if shutil.which("yosys") is None:
    stop("yosys not found")
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
libs = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM" / name for name in KIT_LIBS]
for path in libs:
    if not path.is_file():
        stop(f"{path} not found")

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
    print(f"check_copies: {path.name} taken from {path}")

netlist = Path(args.netlist).resolve()
if not netlist.is_file():
    stop(f"netlist {netlist} not found")

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
for stale in build.iterdir():
    if stale.is_file():
        stale.unlink()

# READ AND FLATTEN
# The three units stay in the top as basilisk_prs connects them. Every other
# instance is deleted, so whatever it drove is a free input of the proof.
unit_types = " ".join(f"{TOP}/t:{unit}$*" for unit in UNITS)
lines = [
    f"read_liberty -lib {' '.join(map(str, libs))}",
    f"read_slang --threads 1 --top {TOP} --keep-hierarchy -D SYNTHESIS --compat=vcs --ignore-assertions "
    + " ".join(map(str, rtl.values())),
]
lines += [f"tee -q -o instances_{unit}.txt select -list {TOP}/t:{unit}$*" for unit in UNITS]
lines += [
    f"delete {TOP}/c:* {unit_types} %u %u %d",
    f"hierarchy -top {TOP}",
    "flatten",
    "opt_clean",
    "write_rtlil raw.il",
    "write_json raw.json",
]
read_script = build / "read.ys"
read_script.write_text("\n".join(lines) + "\n")
run_yosys(read_script, build / "read.log")

instances = {}
for unit in UNITS:
    found = [line.split("/", 1)[1] for line in (build / f"instances_{unit}.txt").read_text().split()]
    if len(found) != 1:
        stop(f"{TOP} holds {len(found)} instances of {unit}, not one")
    instances[unit] = found[0]
print(f"check_copies: {len(rtl)} RTL files, " + ", ".join(f"{unit} as {instances[unit]}" for unit in UNITS))

raw = json.loads((build / "raw.json").read_text())["modules"][TOP]
drivers = {}
for cell_name, cell in raw["cells"].items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            for position, bit in enumerate(bits):
                drivers[bit] = (cell_name, cell, port, position)
named_bits = {bit for net in raw["netnames"].values() if not net.get("hide_name") for bit in net["bits"]}


def split_name(name):
    for unit, instance in instances.items():
        if name.startswith(instance + "."):
            return unit, name[len(instance) + 1:]
    return None, None


# KEPT REGISTERS
# Every copy and every original has an always_ff with a keep attribute. A
# register declared inside a generate block is a copy, one at module scope an
# original.
registers = []
for cell_name, cell in raw["cells"].items():
    if not is_set(cell["attributes"].get("keep", 0)):
        continue
    connections = cell["connections"]
    if not {"CLK", "D", "Q"} <= set(connections):
        stop(f"a kept cell of type {cell['type']} is not a flop")
    owner = [instance for instance in instances.values() if cell_name.startswith(f"$flatten\\{instance}.")]
    named = [(name, net) for name, net in raw["netnames"].items()
             if owner and name.startswith(owner[0] + ".") and net["bits"] == connections["Q"]
             and not net.get("hide_name")]
    if len(named) != 1:
        stop(f"no single register name for the kept flop at {cell['attributes'].get('src', '?')}")
    name, net = named[0]
    if net.get("offset", 0) != 0 or net.get("upto", 0):
        stop(f"{name} is not declared [N:0]")
    unit, register = split_name(name)
    registers.append({"unit": unit, "register": register, "bits": connections["Q"], "d": connections["D"],
                      "clock": connections["CLK"][0], "copy": "." in register})
registers.sort(key=lambda entry: (entry["unit"], natural(entry["register"])))

# PAIRING
# A copy pairs with the original whose always_ff loads the same named signal.
# The walk from D goes back through the multiplexers of the process and stops
# at the first named net. The flop's own output (its hold path) and constants
# are left out. Copies of a register with no original left are compared with
# the first of them.
def loaded(bit, own, leaves, seen):
    if isinstance(bit, str) or bit == own or bit in seen:
        return
    seen.add(bit)
    if bit in named_bits or bit not in drivers:
        leaves.add(bit)
        return
    _, cell, port, position = drivers[bit]
    if cell["type"] == "$mux" and port == "Y":
        for side in ("A", "B"):
            loaded(cell["connections"][side][position], own, leaves, seen)
    elif cell["type"] == "$pmux" and port == "Y":
        width = len(cell["connections"]["Y"])
        loaded(cell["connections"]["A"][position], own, leaves, seen)
        for case in range(len(cell["connections"]["S"])):
            loaded(cell["connections"]["B"][case * width + position], own, leaves, seen)
    else:
        leaves.add(bit)


failures = []
groups = defaultdict(list)
for entry in registers:
    for index, bit in enumerate(entry["bits"]):
        leaves = set()
        loaded(entry["d"][index], bit, leaves, set())
        if leaves:
            groups[(entry["unit"], frozenset(leaves))].append((entry, index))
        else:
            failures.append(f"{entry['unit']} {entry['register']}[{index}] loads no signal")

pairs = []
for members in groups.values():
    members.sort(key=lambda member: (member[0]["copy"], natural(member[0]["register"]), member[1]))
    originals = [member for member in members if not member[0]["copy"]]
    if len(originals) > 1:
        failures.append(f"{members[0][0]['unit']} registers "
                        + ", ".join(f"{entry['register']}[{index}]" for entry, index in originals)
                        + " load the same signal")
        continue
    reference = members[0]
    if not originals and len(members) == 1:
        failures.append(f"{reference[0]['unit']} {reference[0]['register']}[{reference[1]}] "
                        "has no original and no other copy that loads the same signal")
    for entry, index in members[1:]:
        pairs.append({"reference": reference[0], "reference_bit": reference[1], "copy": entry, "bit": index,
                      "original": bool(originals)})

# An original is kept only to stand apart from its copies, so one left
# without a copy means that the copies load something else.
with_copies = {(pair["reference"]["unit"], pair["reference"]["register"]) for pair in pairs if pair["original"]}
for entry in registers:
    if not entry["copy"] and (entry["unit"], entry["register"]) not in with_copies:
        failures.append(f"{entry['unit']} original {entry['register']} has no copy that loads the same signal")

for pair in pairs:
    if pair["reference"]["clock"] != pair["copy"]["clock"]:
        failures.append(f"{pair['copy']['unit']} {pair['copy']['register']} is clocked apart from "
                        f"{pair['reference']['register']}")

# READERS
# The decompressor holds no copy of its own. Its lane selects are wires that
# carry the unpacker's copies across the top.
copy_bits = {bit: entry for entry in registers if entry["copy"] for bit in entry["bits"]}
readers = []
for name, net in sorted(raw["netnames"].items(), key=lambda item: natural(item[0])):
    unit, wire = split_name(name)
    if unit == READER and "." in wire and not net.get("hide_name") and net["bits"] \
            and all(bit in copy_bits for bit in net["bits"]):
        sources = sorted({copy_bits[bit]["register"] for bit in net["bits"]}, key=natural)
        readers.append((wire, copy_bits[net["bits"][0]]["unit"], sources))

# CLOCK GATES AND RESET
# The gates in front of every pair's clock, followed back to a free clock.
gates = []
for clock in sorted({pair["copy"]["clock"] for pair in pairs}, key=str):
    bit = clock
    while bit in drivers:
        cell_name, cell, port, _ = drivers[bit]
        if port != "GCLK" or "ENA" not in cell["connections"]:
            failures.append(f"a copy's clock is driven by {cell['type']} {cell_name}")
            break
        if cell_name not in [gate for gate, _ in gates]:
            gates.append((cell_name, cell["connections"]["ENA"][0]))
        bit = cell["connections"]["CLK"][0]

reset_bits = []
for unit, instance in instances.items():
    net = raw["netnames"].get(f"{instance}.{RESET_PORT}")
    if net is None or len(net["bits"]) != 1:
        stop(f"{unit} has no one-bit port {RESET_PORT}")
    if net["bits"][0] in drivers:
        stop(f"{instance}.{RESET_PORT} is driven inside the proof module")
    reset_bits.append(net["bits"][0])

# PROOF MODULES
# The induction step assumes every pair equal and proves them equal one clock
# later, with every flop of the units clocked in each step. That holds for
# gated clocks as well, because both flops of a pair share one clock net. The
# reset step proves every pair equal one clock after reset from any state, and
# every clock gate in front of a copy open while reset is high.
raw_text = (build / "raw.il").read_text().splitlines()
try:
    end = raw_text.index("end", raw_text.index(f"module \\{TOP}"))
except ValueError:
    stop(f"module {TOP} not found in raw.il")

bit_names = {}
for name, net in sorted(raw["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    if net.get("offset", 0) != 0 or net.get("upto", 0):
        continue
    identifier = name if name.startswith("$") else f"\\{name}"
    for index, bit in enumerate(net["bits"]):
        bit_names.setdefault(bit, f"{identifier} [{index}]" if len(net["bits"]) > 1 else identifier)


def signal(bit):
    if isinstance(bit, str):
        return f"1'{bit}"
    if bit not in bit_names:
        stop(f"net {bit} has no name in raw.il")
    return bit_names[bit]


def with_equivs(items, extra):
    text = []
    for number, (left, right) in enumerate(items):
        text += [f"  wire \\copies_equiv_{number}_y",
                 f"  cell $equiv \\copies_equiv_{number}",
                 f"    connect \\A {signal(left)}",
                 f"    connect \\B {signal(right)}",
                 f"    connect \\Y \\copies_equiv_{number}_y",
                 "  end"]
    return "\n".join(raw_text[:end] + text + extra + raw_text[end:]) + "\n"


pair_bits = [(pair["reference"]["bits"][pair["reference_bit"]], pair["copy"]["bits"][pair["bit"]])
             for pair in pairs]
if any(left == right for left, right in pair_bits):
    stop("a copy shares its net with its reference")
reset_items = pair_bits + [("1", enable) for _, enable in gates]
(build / "induct.il").write_text(with_equivs(pair_bits, []))
(build / "reset.il").write_text(with_equivs(reset_items, [f"  connect {signal(bit)} 1'1" for bit in reset_bits]))

# PROOFS
proof_script = build / "proof.ys"
proof_script.write_text("\n".join([
    "read_rtlil induct.il",
    "async2sync",
    "equiv_induct -seq 1 -ignore-unknown-cells",
    "tee -q -o induct_status.txt equiv_status",
    "design -reset",
    "read_rtlil reset.il",
    "async2sync",
    "equiv_simple -seq 1 -ignore-unknown-cells",
    "tee -q -o reset_status.txt equiv_status",
]) + "\n")


def unproven(status_file, expected):
    text = (build / status_file).read_text()
    counts = re.search(r"Found (\d+) \$equiv cells in \S+:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                       text)
    if not counts:
        stop(f"{status_file} holds no count of proven cells")
    found, proven, left = map(int, counts.groups())
    if found != expected or proven + left != found:
        stop(f"{status_file} counts {found} cells ({proven} proven, {left} not), expected {expected}")
    numbers = {int(number) for number in re.findall(r"Unproven \$equiv \\?copies_equiv_(\d+):", text)}
    if len(numbers) != left:
        stop(f"{status_file} names {len(numbers)} unproven cells of {left}")
    return numbers


induct_open = set()
reset_open = set()
if pairs:
    run_yosys(proof_script, build / "proof.log")
    induct_open = unproven("induct_status.txt", len(pair_bits))
    reset_open = unproven("reset_status.txt", len(reset_items))

# REPORT
by_copy = defaultdict(list)
for number, pair in enumerate(pairs):
    by_copy[(pair["copy"]["unit"], pair["copy"]["register"], pair["reference"]["register"], pair["original"])].append(
        (number, pair["bit"]))

proved = defaultdict(lambda: [0, 0])
for (unit, register, reference, original), bits in sorted(by_copy.items(),
                                                          key=lambda item: (item[0][0], natural(item[0][1]))):
    against = reference if original else f"{reference} (no original)"
    step = sorted(index for number, index in bits if number in induct_open)
    start = sorted(index for number, index in bits if number in reset_open)
    if step or start:
        where = ([f"induction step, bits {' '.join(map(str, step))}"] if step else []) \
            + ([f"after reset, bits {' '.join(map(str, start))}"] if start else [])
        print(f"UNPROVED {unit} {register} against {against}: {'; '.join(where)}")
        failures.append(f"{unit} {register} not proved equal to {reference}")
    else:
        print(f"PROVED {unit} {register} = {against} ({len(bits)} bits)")
        proved[unit][0] += 1
        proved[unit][1] += len(bits)

if induct_open:
    print("NOTE the induction step of every other copy assumed the unproved ones equal one clock earlier")

for number, (cell_name, _) in enumerate(gates):
    if len(pair_bits) + number in reset_open:
        print(f"UNPROVED clock gate {cell_name} is not open while {RESET_PORT} is high")
        failures.append(f"clock gate {cell_name} not open in reset")
open_gates = len([number for number in range(len(gates)) if len(pair_bits) + number not in reset_open])

for wire, unit, sources in readers:
    print(f"READER {READER} {wire} reads {unit} {', '.join(sources)}")

for unit in HOLDERS:
    copies = [entry for entry in registers if entry["unit"] == unit and entry["copy"]]
    originals = [entry for entry in registers if entry["unit"] == unit and not entry["copy"]]
    print(f"COPIES {unit}: {len(copies)} copies ({sum(len(entry['bits']) for entry in copies)} bits) of "
          f"{len(originals)} originals, {proved[unit][0]} copies ({proved[unit][1]} bits) proved equal to "
          "their original or, without one, to the first copy")
    if not copies:
        failures.append(f"no copies found in {unit}")
print(f"COPIES {READER}: {len(readers)} lane selects read copies")
if not readers:
    failures.append(f"no lane select of {READER} reads a copy")
print(f"RESET {open_gates} of {len(gates)} clock gates in front of the copies are open while {RESET_PORT} is high")

# NETLIST
# Every kept register bit must be a flop of its own in the synthesized
# netlist, under its own name in its unit's module.
modules = defaultdict(list)
flops = defaultdict(set)
current = None
instance = None
pins = []
with netlist.open() as handle:
    for line in handle:
        word = line.strip()
        if word.startswith("module "):
            current = word.split()[1].split("(")[0].lstrip("\\")
            modules[current.split("$")[0]].append(current)
        elif current is None:
            continue
        elif instance is None:
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", word)
            if match:
                instance = match.group(2).lstrip("\\")
                pins = []
        else:
            pins.append(word)
            if word.endswith(");"):
                if any(pin.startswith(".CLK(") for pin in pins) and any(pin.startswith(".D(") for pin in pins):
                    flops[current].add(instance.split("$")[0])
                instance = None

missing = 0
for unit in HOLDERS:
    found = modules.get(unit, [])
    if len(found) != 1:
        print(f"FAIL netlist: {len(found)} modules of {unit} in {netlist.name}")
        failures.append(f"{unit} not found once in {netlist.name}")
        continue
    counts = {True: [0, 0], False: [0, 0]}
    for entry in registers:
        if entry["unit"] != unit:
            continue
        for index in range(len(entry["bits"])):
            name = f"{entry['register']}[{index}]" if len(entry["bits"]) > 1 else entry["register"]
            counts[entry["copy"]][1] += 1
            if name in flops[found[0]]:
                counts[entry["copy"]][0] += 1
            else:
                missing += 1
                print(f"MISSING {unit} {'copy' if entry['copy'] else 'original'} {name} in {netlist.name}")
    print(f"NETLIST {unit}: {counts[True][0]} of {counts[True][1]} copy bits and {counts[False][0]} of "
          f"{counts[False][1]} original bits are flops of their own")
if missing:
    failures.append(f"{missing} kept register bits missing from {netlist.name}")

# VERDICT
if failures:
    for line in failures:
        print(f"FAIL {line}")
    print(f"COPIES FAIL: {len(failures)} {'problem' if len(failures) == 1 else 'problems'} (logs in {build})")
    sys.exit(1)
print(f"COPIES PASS: {sum(count[1] for count in proved.values())} bits of {len(by_copy)} copies in "
      f"{' and '.join(HOLDERS)} equal their original, or the first copy where none is left, from the first clock "
      f"with {RESET_PORT} high on; {len(readers)} lane selects of {READER} read copies; all "
      f"{sum(len(entry['bits']) for entry in registers)} kept register bits are flops of their own in {netlist.name}")
