#!/usr/bin/env python3
"""Reads the hand-off views back and checks that they describe one block.

The views are those that `make views` writes: the abstract LEF, the slow and
fast Liberty timing models, the netlist, GDS, SPEF and SDC. The check reads
the LEF, both Liberty files and the netlist's top module, and judges:

- every view is there and not empty;
- the LEF holds one block macro of the die's size (from the final DEF);
- the LEF, the netlist and both Liberty models have the same signal port
  bits with the same directions, and each LEF signal pin has a shape; the
  supply pins that the models list have no timing arc;
- both models have the same timing arcs, and each output's clock-to-output
  delay is smaller in the fast model than in the slow one, at every load
  (a session with several corners loaded gives the fast model the slow
  corner's clock-to-output, which hides hold misses at the top);
- the fast model's nominal voltage is above the slow one's.

Exit status 0 when every item passes, 1 when one fails, 2 when the check
cannot run.
"""
import argparse
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "basilisk_prs"
VIEWS = {
    "lef": f"{TOP}.lef",
    "slow": f"{TOP}_slow.lib",
    "fast": f"{TOP}_fast.lib",
    "netlist": f"{TOP}.v",
    "gds": f"{TOP}.gds",
    "spef": f"{TOP}.spef",
    "sdc": f"{TOP}.sdc",
}


def stop(message):
    print(f"check_views: {message}")
    sys.exit(2)


def read_die(def_path):
    units = None
    die = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                die = (x1 - x0, y1 - y0)
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        stop(f"{def_path} has no UNITS or DIEAREA line")
    return die[0] / units, die[1] / units


def read_lef(path):
    """Macros with their class, size and signal pins (direction, shape count)."""
    macros = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": 0}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";").upper()
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                pin["shapes"] += 1
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros


def read_netlist_ports(path):
    """Bits of the top module's ports with their directions."""
    ports = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(rf"\s*module\s+{TOP}\b", line):
                    inside = True
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            statement += line
            if ";" not in line:
                continue
            for part in statement.split(";"):
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", part, re.S)
                if not match:
                    continue
                direction, msb, lsb, names = match.groups()
                for name in names.replace("\n", " ").split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if msb is None:
                        ports[name] = direction
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
            statement = ""
    if not inside:
        stop(f"{path} has no module {TOP}")
    return ports


def liberty_values(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    """Nominal voltage, pin directions and timing arcs of the cell TOP."""
    text = Path(path).read_text()
    voltage = re.search(r"\bnom_voltage\s*:\s*([-0-9.eE]+)\s*;", text)
    cell = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)\s*\{{', text)
    if voltage is None or cell is None:
        stop(f"{path} has no nom_voltage or no cell {TOP}")
    pins = {}
    arcs = {}
    # A small parser of nested groups: the name and kind of each open group.
    stack = []
    position = cell.end()
    depth = 1
    current_pin = None
    timing = None
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|(values)\s*\(([^)]*)\)\s*;')
    while depth > 0:
        match = pattern.search(text, position)
        if match is None:
            stop(f"{path}: cell {TOP} does not end")
        position = match.end()
        if match.group(1):
            kind, name = match.group(1), match.group(2)
            stack.append(kind)
            depth += 1
            if kind == "pin":
                current_pin = name
                pins.setdefault(name, None)
            elif kind == "timing":
                timing = {"related_pin": None, "timing_type": None, "tables": {}}
            elif timing is not None:
                timing["table"] = kind
        elif match.group(0) == "}":
            depth -= 1
            if not stack:
                break
            kind = stack.pop()
            if kind == "timing" and timing is not None:
                key = (current_pin, timing["related_pin"], timing["timing_type"])
                arcs[key] = timing["tables"]
                timing = None
            elif kind == "pin":
                current_pin = None
        elif match.group(3):
            attribute, value = match.group(3), match.group(4).strip()
            if attribute == "direction" and current_pin is not None and (not stack or stack[-1] == "pin"):
                pins[current_pin] = value
            elif timing is not None and attribute in ("related_pin", "timing_type"):
                timing[attribute] = value
        elif match.group(5) and timing is not None and "table" in timing:
            timing["tables"].setdefault(timing["table"], []).extend(liberty_values(match.group(6)))
    return float(voltage.group(1)), pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default=str(PROJECT / "build/handoff"))
    parser.add_argument("--def", dest="def_path",
                        default=str(PROJECT / "build/flow/results/asap7/basilisk_prs/base/6_final.def"))
    args = parser.parse_args()
    handoff = Path(args.handoff)
    problems = []

    def item(ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            problems.append(text)

    paths = {key: handoff / name for key, name in VIEWS.items()}
    missing = [str(path) for path in paths.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        stop(f"missing or empty: {', '.join(missing)}")
    if not Path(args.def_path).is_file():
        stop(f"{args.def_path} not found")
    item(True, f"views: {', '.join(sorted(VIEWS))} present in {handoff}")

    die = read_die(args.def_path)
    macros = read_lef(paths["lef"])
    item(list(macros) == [TOP], f"LEF macros: {', '.join(macros) or 'none'}")
    if TOP not in macros:
        stop(f"{paths['lef']} has no macro {TOP}")
    macro = macros[TOP]
    item(macro["class"] == "BLOCK", f"LEF class {macro['class']}")
    item(macro["size"] is not None and all(abs(a - b) < 1e-6 for a, b in zip(macro["size"], die)),
         f"LEF size {macro['size']} um, die {die} um")

    lef_pins = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    shapeless = sorted(name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL" and pin["shapes"] == 0)
    item(not shapeless, f"LEF signal pins without a shape: {len(shapeless)} {' '.join(shapeless[:5])}")
    netlist = read_netlist_ports(paths["netlist"])

    libraries = {}
    for corner in ("slow", "fast"):
        voltage, pins, arcs = read_liberty(paths[corner])
        # Bus groups carry a direction too; the port bits are their pins.
        bits = {name: direction for name, direction in pins.items() if direction is not None}
        libraries[corner] = (voltage, bits, arcs)

    # The timing models list the supply pins as plain inputs (no pg_pin
    # group). They are judged apart: named as supplies in the LEF, and
    # without a timing arc.
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for corner in ("slow", "fast"):
        voltage, bits, arcs = libraries[corner]
        listed = sorted(set(bits) & supplies)
        timed = sorted({key[0] for key in arcs if key[0] in supplies or key[1] in supplies})
        item(not timed, f"{corner} model: supply pins {' '.join(listed) or 'none'} listed, "
             f"{len(timed)} with a timing arc {' '.join(timed)}")
        libraries[corner] = (voltage, {name: bits[name] for name in bits if name not in supplies}, arcs)

    views = {"LEF": lef_pins, "netlist": netlist, "slow model": libraries["slow"][1],
             "fast model": libraries["fast"][1]}
    for name, ports in views.items():
        extra = sorted(set(ports) - set(netlist))
        absent = sorted(set(netlist) - set(ports))
        wrong = sorted(port for port in set(ports) & set(netlist) if ports[port] != netlist[port])
        item(not extra and not absent and not wrong,
             f"{name}: {len(ports)} port bits; {len(absent)} missing {' '.join(absent[:3])}, "
             f"{len(extra)} extra {' '.join(extra[:3])}, {len(wrong)} of another direction {' '.join(wrong[:3])}")

    slow_voltage, _, slow_arcs = libraries["slow"]
    fast_voltage, _, fast_arcs = libraries["fast"]
    item(fast_voltage > slow_voltage, f"nominal voltage: fast {fast_voltage} V, slow {slow_voltage} V")
    only_slow = sorted(set(slow_arcs) - set(fast_arcs))
    only_fast = sorted(set(fast_arcs) - set(slow_arcs))
    item(not only_slow and not only_fast and slow_arcs,
         f"timing arcs: {len(slow_arcs)} slow, {len(fast_arcs)} fast, {len(only_slow)} only slow, "
         f"{len(only_fast)} only fast")

    outputs = [key for key in slow_arcs if key[2] == "rising_edge" and key in fast_arcs]
    not_faster = []
    for key in sorted(outputs):
        for table in ("cell_rise", "cell_fall"):
            slow = slow_arcs[key].get(table, [])
            fast = fast_arcs[key].get(table, [])
            if not slow or len(slow) != len(fast) or any(f >= s for f, s in zip(fast, slow)):
                not_faster.append(f"{key[0]} ({table})")
    item(outputs and not not_faster,
         f"clock to output: {len(outputs)} arcs, {len(not_faster)} not faster in the fast model "
         f"{' '.join(not_faster[:3])}")

    if problems:
        print(f"VIEWS FAIL: {len(problems)} problems")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
