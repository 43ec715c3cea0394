#!/usr/bin/env python3
"""Read the hand-off views back and judge them against the floorplan, the limits and the sign-off."""
import argparse
import fnmatch
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_compare  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
TOP = "basilisk_prs"
CORNERS = ["SS", "TT", "FF"]            # slow to fast
EARLY = ("FF",)                         # models with the early clock to output
MODES = ["func", "shift"]
BAND_LAYER = "M7"
BAND_CUTS = ["V6", "V7"]                # vias onto M7 need M7 metal in the band
POWER = "VDD"
GROUND = "VSS"

# Pin edges and layers, from the specification, section Floorplan
EDGES = [("west", re.compile(r"bp_"), {"M4", "M6"}), ("east", re.compile(r"m_axi_"), {"M4", "M6"})]
SOUTH_LAYERS = {"M5"}


class CannotRun(Exception):
    pass


def views(handoff):
    files = {"lef": f"{TOP}.lef", "netlist": f"{TOP}.v", "gds": f"{TOP}.gds", "spef": f"{TOP}.spef"}
    files.update({corner: f"{TOP}_{corner}.lib" for corner in CORNERS})
    files.update({mode: f"{TOP}_{mode}.sdc" for mode in MODES})
    return {key: handoff / name for key, name in files.items()}


# LIMITS
def read_limits(config):
    """Port budgets, clock periods, driver, load and layers from the sign-off configuration."""
    entries = {"port": [], "clock": []}
    settings = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            raise CannotRun(f"{path} not found")
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [PROJECT / name for name in ([include] if isinstance(include, str) else include)]
        timing = data.get("timing", {})
        entries["port"] += timing.get("port", [])
        entries["clock"] += timing.get("clock", [])
        settings.update(data.get("routing", {}))
    return entries, settings


def port_budget(entries, port, mode):
    """(input min, input max, output min, output max) in ps; the last entry that names the port binds."""
    found = None
    for entry in entries:
        if "input_ns" not in entry or mode not in entry.get("modes", [mode]):
            continue
        if fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(port.split("[")[0], entry["name"]):
            found = entry
    if found is None:
        return None
    return tuple(round(1000 * value, 3) for value in (*found["input_ns"], *found["output_ns"]))


def clock_period(entries, clock, mode):
    for entry in entries:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(clock, entry["name"]):
            return round(1000 * entry["period_ns"], 3)
    return None


def port_setting(entries, key):
    for entry in entries:
        if entry["name"] == "*" and key in entry:
            return entry[key]
    raise CannotRun(f"no port {key} in the limits")


# BANDS
def read_bands(plan):
    """Band edges in database units from the footprint script that flow/floorplan.py writes."""
    if not plan.is_file():
        raise CannotRun(f"{plan} not found")
    bands = []
    section = False
    for line in plan.read_text().splitlines():
        if line.startswith("#"):
            section = line.strip() == "# RESERVED M7 BANDS"
            continue
        if not section or not line.strip():
            continue
        found = re.fullmatch(r"odb::dbObstruction_create \$block \[\$tech findLayer (\w+)\] (\d+) (\d+) (\d+) (\d+)",
                             line.strip())
        if not found:
            raise CannotRun(f"unparsed line in the band section of {plan}: {line.strip()}")
        if found.group(1) != BAND_LAYER:
            raise CannotRun(f"a band in {plan} is on {found.group(1)}, not {BAND_LAYER}")
        bands.append(tuple(int(value) for value in found.groups()[1:]))
    if not bands:
        raise CannotRun(f"{plan} has no reserved {BAND_LAYER} bands")
    return sorted(bands)


def read_outline(outline):
    if not outline.is_file():
        raise CannotRun(f"{outline} not found")
    found = re.search(r"^export DIE_AREA = ([-0-9. ]+)$", outline.read_text(), re.M)
    if not found:
        raise CannotRun(f"{outline} has no DIE_AREA")
    x0, y0, x1, y1 = map(float, found.group(1).split())
    return x1 - x0, y1 - y0


def database_units(tech_lef):
    found = re.search(r"^\s*DATABASE MICRONS (\d+)\s*;", tech_lef.read_text(), re.M)
    if found is None:
        raise CannotRun(f"{tech_lef} gives no database units")
    return float(found.group(1))


def layer_pitch(tech_lef, name):
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer == name and words[:1] == ["PITCH"]:
            return float(words[1])
    raise CannotRun(f"{tech_lef} gives no pitch of {name}")


# LEF
def read_lef(path):
    """Macros with class, size, pins (direction, use, shapes) and obstructions."""
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}, "obs": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
            elif words[0] == "OBS":
                in_obs = True
                layer = None
            elif in_obs and words[0] == "END":
                in_obs = False
            elif words[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].append((layer, box))
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif words[0] == "POLYGON":
                values = [float(value) for value in words[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if in_obs:
                    macro["obs"].append((layer, box))
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].upper()
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros


def edge_of(name):
    return next(((edge, layers) for edge, pattern, layers in EDGES if pattern.match(name)), ("south", SOUTH_LAYERS))


def on_edge(box, edge, size):
    x0, y0, x1, y1 = box
    width, height = size
    return {"west": abs(x0) < 1e-6, "east": abs(x1 - width) < 1e-6,
            "south": abs(y0) < 1e-6, "north": abs(y1 - height) < 1e-6}[edge]


def strap_pitch(boxes):
    starts = sorted({round(box[0], 4) for box in boxes})
    steps = sorted({round(b - a, 4) for a, b in zip(starts, starts[1:])})
    return steps


# NETLIST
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
        raise CannotRun(f"{path} has no module {TOP}")
    return ports


# LIBERTY
def liberty_values(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    """Library attributes, supply pins, signal pins and timing arcs of the cell TOP."""
    text = Path(path).read_text()
    voltage = re.search(r"\bnom_voltage\s*:\s*([-0-9.eE]+)\s*;", text)
    comment = re.search(r'\bcomment\s*:\s*"([^"]*)"\s*;', text)
    cell = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)\s*\{{', text)
    if voltage is None or cell is None:
        raise CannotRun(f"{path} has no nom_voltage or no cell {TOP}")
    model = {"voltage": float(voltage.group(1)), "comment": comment.group(1) if comment else "",
             "voltage_map": dict(re.findall(r"\bvoltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)", text)),
             "pg_pins": {}, "pins": {}, "arcs": {}}
    stack = []
    position = cell.end()
    depth = 1
    current = None
    timing = None
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|(values)\s*\(([^)]*)\)\s*;')
    while depth > 0:
        match = pattern.search(text, position)
        if match is None:
            raise CannotRun(f"{path}: cell {TOP} does not end")
        position = match.end()
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            depth += 1
            if kind == "pin":
                current = {"direction": None, "related_power_pin": None, "related_ground_pin": None}
                model["pins"][name] = current
            elif kind == "pg_pin":
                current = {"pg_type": None, "voltage_name": None}
                model["pg_pins"][name] = current
            elif kind == "timing":
                timing = {"related_pin": None, "timing_type": None, "tables": {}}
            elif timing is not None:
                timing["table"] = kind
        elif match.group(0) == "}":
            depth -= 1
            if not stack:
                break
            kind, name = stack.pop()
            if kind == "timing" and timing is not None:
                pin_name = next(group_name for group_kind, group_name in reversed(stack) if group_kind == "pin")
                model["arcs"][(pin_name, timing["related_pin"], timing["timing_type"])] = timing["tables"]
                timing = None
            elif kind in ("pin", "pg_pin"):
                current = None
        elif match.group(3):
            attribute, value = match.group(3), match.group(4).strip()
            if timing is not None and attribute in ("related_pin", "timing_type"):
                timing[attribute] = value
            elif current is not None and timing is None and attribute in current and stack[-1][0] in ("pin", "pg_pin"):
                current[attribute] = value
        elif match.group(5) and timing is not None and "table" in timing:
            timing["tables"].setdefault(timing["table"], []).extend(liberty_values(match.group(6)))
    return model


# SDC
def read_sdc(path):
    """Clocks, case analysis, port delays, driving cells and loads of a write_sdc file."""
    text = Path(path).read_text().replace("\\\n", " ")
    sdc = {"header": text.splitlines()[0] if text else "", "clocks": {}, "case": {}, "delays": {},
           "driving": {}, "load": {}}

    def ports_of(words):
        return re.findall(r"get_ports \{([^}]*)\}", words)

    for line in text.splitlines():
        line = line.strip()
        found = re.match(r"create_clock -name (\S+) -period ([-0-9.]+)", line)
        if found:
            sdc["clocks"][found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"set_case_analysis (\S+) ", line)
        if found:
            for port in ports_of(line):
                sdc["case"][port] = found.group(1)
            continue
        found = re.match(r"set_(input|output)_delay ([-0-9.]+) (.*)$", line)
        if found:
            side = "min" if " -min" in line else "max" if " -max" in line else "both"
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            for port in ports_of(found.group(3)):
                for each in (["min", "max"] if side == "both" else [side]):
                    sdc["delays"][(found.group(1), port, each)] = (float(found.group(2)),
                                                                   clock.group(1) if clock else None)
            continue
        found = re.match(r"set_driving_cell .*-lib_cell (\S+)", line)
        if found:
            for port in ports_of(line):
                sdc["driving"][port] = found.group(1)
            continue
        found = re.match(r"set_load .*?([-0-9.]+) (\[.*)$", line)
        if found:
            for port in ports_of(found.group(2)):
                sdc["load"][port] = float(found.group(1))
    return sdc


# CHECK
def check(args, compare=True):
    handoff = Path(args.handoff)
    problems = []

    def item(ok, text):
        print(f"{'NOTE' if ok is None else 'PASS' if ok else 'FAIL'} {text}")
        if ok is False:
            problems.append(text)

    paths = views(handoff)
    missing = [str(path) for path in paths.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise CannotRun(f"missing or empty: {', '.join(missing)}")
    item(True, f"views: {len(paths)} files in {handoff}")

    entries, routing = read_limits(args.config)
    die = read_outline(Path(args.plan).with_name("outline.mk"))
    netlist = read_netlist_ports(paths["netlist"])

    # ABSTRACT
    macros = read_lef(paths["lef"])
    item(list(macros) == [TOP], f"LEF macros: {', '.join(macros) or 'none'}")
    if TOP not in macros:
        raise CannotRun(f"{paths['lef']} has no macro {TOP}")
    macro = macros[TOP]
    item(macro["class"] == "BLOCK", f"LEF class {macro['class']}")
    item(macro["size"] is not None and all(abs(a - b) < 1e-6 for a, b in zip(macro["size"], die)),
         f"LEF size {macro['size']} um, die {die} um")
    size = macro["size"] or die

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    lef_ports = {name: pin["direction"] for name, pin in signals.items()}
    shapeless = sorted(name for name, pin in signals.items() if not pin["shapes"])
    item(not shapeless, f"LEF signal pins without a shape: {len(shapeless)} {' '.join(shapeless[:5])}")
    misplaced = []
    counts = {}
    for name, pin in sorted(signals.items()):
        edge, layers = edge_of(name)
        counts[edge] = counts.get(edge, 0) + 1
        wrong = [shape for shape in pin["shapes"] if shape[0] not in layers or not on_edge(shape[1], edge, size)]
        if wrong or not pin["shapes"]:
            misplaced.append(f"{name} ({edge} expected, {wrong[0][0] if wrong else 'no shape'})")
    sides = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    item(not misplaced, f"pin edges: {sides}; {len(misplaced)} elsewhere or on another layer {' '.join(misplaced[:3])}")

    supply_layer = routing.get("top_supply_layer")
    if supply_layer is None:
        raise CannotRun("the limits give no top_supply_layer")
    for name, use in ((POWER, "POWER"), (GROUND, "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            item(False, f"supply pin {name}: not in the LEF")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        boxes = [shape[1] for shape in pin["shapes"]]
        full = [box for box in boxes if box[3] - box[1] > 0.9 * size[1]]
        item(pin["use"] == use and layers == [supply_layer],
             f"supply pin {name}: USE {pin['use']}, {len(boxes)} shapes on {' '.join(layers) or 'no layer'} "
             f"({supply_layer} expected), {len(full)} over 90% of the height, x pitch {strap_pitch(boxes)} um")

    # M7 BANDS
    # The footprint script gives the bands in the database units of the
    # technology LEF.
    dbu = database_units(Path(args.tech_lef))
    bands = read_bands(Path(args.plan))
    pitch = layer_pitch(Path(args.tech_lef), BAND_LAYER)
    for index, (left, bottom, right, top) in enumerate(bands):
        x0, x1 = left / dbu, right / dbu
        inside = [(layer, box) for layer, box in macro["obs"]
                  if layer in [BAND_LAYER] + BAND_CUTS and box[0] < x1 - 1e-6 and box[2] > x0 + 1e-6]
        inside += [(f"{layer} pin {name}", box) for name, pin in macro["pins"].items() for layer, box in pin["shapes"]
                   if layer in [BAND_LAYER] + BAND_CUTS and box[0] < x1 - 1e-6 and box[2] > x0 + 1e-6]
        full = bottom <= 0 and abs(top / dbu - size[1]) < 1e-6
        tracks = round((right - left) / dbu / pitch)
        shown = " ".join(f"{layer} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})" for layer, box in inside[:3])
        item(not inside and full,
             f"M7 band {index}: {x0:.3f} to {x1:.3f} um, {tracks} tracks, "
             f"{'full height' if full else f'only {bottom / dbu:.3f} to {top / dbu:.3f} um'}; "
             f"{len(inside)} shapes of the abstract inside {shown}")

    # TIMING MODELS
    models = {corner: read_liberty(paths[corner]) for corner in CORNERS}
    for corner, model in models.items():
        paths_kind = "early" if corner in EARLY else "late"
        item("scripts/liberty_model.py" in model["comment"] and f"of the {paths_kind} paths" in model["comment"],
             f"{corner} model: comment '{model['comment'][:60]}...', {paths_kind} clock to output expected")
        power = model["pg_pins"].get(POWER, {})
        ground = model["pg_pins"].get(GROUND, {})
        listed = " ".join(f"{name} {pin['pg_type']}" for name, pin in model["pg_pins"].items())
        mapped = " ".join(f"{name} {value}" for name, value in model["voltage_map"].items())
        item(power.get("pg_type") == "primary_power" and ground.get("pg_type") == "primary_ground"
             and power.get("voltage_name") == POWER and ground.get("voltage_name") == GROUND
             and POWER in model["voltage_map"] and GROUND in model["voltage_map"],
             f"{corner} model: pg_pin {listed or 'none'}, voltage_map {mapped or 'none'}")
        plain = sorted(set(model["pins"]) & {POWER, GROUND})
        untied = sorted(name for name, pin in model["pins"].items()
                        if name not in (POWER, GROUND) and (pin["related_power_pin"] != POWER
                                                            or pin["related_ground_pin"] != GROUND))
        item(not plain and not untied,
             f"{corner} model: {len(model['pins'])} signal pins, {len(untied)} without related_power_pin {POWER} "
             f"and related_ground_pin {GROUND} {' '.join(untied[:3])}, supplies as plain pins: {' '.join(plain) or 'none'}")

    port_views = {"LEF": lef_ports}
    port_views.update({f"{corner} model": {name: pin["direction"] for name, pin in models[corner]["pins"].items()}
                       for corner in CORNERS})
    for name, ports in port_views.items():
        extra = sorted(set(ports) - set(netlist))
        absent = sorted(set(netlist) - set(ports))
        wrong = sorted(port for port in set(ports) & set(netlist) if ports[port] != netlist[port])
        item(not extra and not absent and not wrong,
             f"{name}: {len(ports)} port bits; {len(absent)} missing {' '.join(absent[:3])}, "
             f"{len(extra)} extra {' '.join(extra[:3])}, {len(wrong)} of another direction {' '.join(wrong[:3])}")

    voltages = [models[corner]["voltage"] for corner in CORNERS]
    listed = ", ".join(f"{corner} {voltage} V" for corner, voltage in zip(CORNERS, voltages))
    item(all(a < b for a, b in zip(voltages, voltages[1:])), f"nominal voltage: {listed}")
    arcs = {corner: set(models[corner]["arcs"]) for corner in CORNERS}
    listed = ", ".join(f"{corner} {len(arcs[corner])}" for corner in CORNERS)
    uneven = set.union(*arcs.values()) - set.intersection(*arcs.values())
    item(arcs[CORNERS[0]] and not uneven, f"timing arcs: {listed}; {len(uneven)} not in every model")
    outputs = sorted(key for key in set.intersection(*arcs.values()) if key[2] == "rising_edge")
    disordered = []
    for key in outputs:
        for table in ("cell_rise", "cell_fall"):
            series = [models[corner]["arcs"][key].get(table, []) for corner in CORNERS]
            if not series[0] or any(len(values) != len(series[0]) for values in series) or \
                    any(not all(fast < slow for fast, slow in zip(series[index + 1], series[index]))
                        for index in range(len(series) - 1)):
                disordered.append(f"{key[0]} ({table})")
    item(outputs and not disordered,
         f"clock to output: {len(outputs)} arcs, {len(disordered)} not faster from SS to TT to FF "
         f"{' '.join(disordered[:3])}")

    # CONSTRAINTS OF THE MODES
    driver = port_setting(entries["port"], "driver")
    load = port_setting(entries["port"], "load_ff")
    inputs = sorted(name for name, direction in netlist.items() if direction == "input")
    outputs_bits = sorted(name for name, direction in netlist.items() if direction == "output")
    for mode in MODES:
        sdc = read_sdc(paths[mode])
        item("flow/views.tcl" in sdc["header"] and f"mode {mode}" in sdc["header"],
             f"{mode} SDC: header '{sdc['header'][:70]}'")
        wrong_clocks = []
        for clock in ("clk", "pclk"):
            expected = clock_period(entries["clock"], clock, mode)
            if expected is None or sdc["clocks"].get(clock) != expected:
                wrong_clocks.append(f"{clock} {sdc['clocks'].get(clock)} (limit {expected})")
        held = sdc["case"].get("scan_en")
        expected_hold = "0" if mode == "func" else "1"
        periods = " ".join(f"{name} {period:g} ps" for name, period in sdc["clocks"].items())
        item(not wrong_clocks and held == expected_hold,
             f"{mode} SDC: clocks {periods}, scan_en held at {held} ({expected_hold} expected) "
             f"{' '.join(wrong_clocks)}")
        budgets = {}
        off = []
        for port in inputs + outputs_bits:
            budget = port_budget(entries["port"], port, mode)
            if budget is None or port in sdc["case"]:
                continue
            direction = "input" if port in inputs else "output"
            expected = budget[0:2] if direction == "input" else budget[2:4]
            found = tuple(sdc["delays"].get((direction, port, side), (None,))[0] for side in ("min", "max"))
            budgets[expected[1]] = budgets.get(expected[1], 0) + 1
            if found != expected:
                off.append(f"{port} {found} ({expected} expected)")
        listed = ", ".join(f"{count} ports at {value:g} ps" for value, count in sorted(budgets.items()))
        item(not off and budgets, f"{mode} SDC: port budgets {listed}; {len(off)} off {' '.join(off[:2])}")
        undriven = sorted(port for port in inputs if sdc["driving"].get(port) != driver)
        unloaded = sorted(port for port in outputs_bits if sdc["load"].get(port) != load)
        item(not undriven and not unloaded,
             f"{mode} SDC: {driver} on {len(inputs) - len(undriven)} of {len(inputs)} inputs, "
             f"{load:g} fF on {len(outputs_bits) - len(unloaded)} of {len(outputs_bits)} outputs")

    # MODELS AGAINST THE SIGN-OFF
    if compare:
        try:
            compared = liberty_compare.compare(handoff, Path(args.signoff), CORNERS, (args.optimism, args.pessimism),
                                               Path(args.work), EARLY)
        except liberty_compare.CannotCompare as error:
            raise CannotRun(str(error))
        for ok, text in compared:
            item(ok, text)

    print(f"VIEWS {'FAIL: ' + str(len(problems)) + ' problems' if problems else 'PASS'}")
    return 1 if problems else 0


# SELF-TEST
def plant(handoff, folder, case):
    """A copy of the views with one fault; unchanged views are links."""
    target = folder / case
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for key, path in views(handoff).items():
        (target / path.name).symlink_to(path.resolve())
    (target / "raw").symlink_to((handoff / "raw").resolve())
    return target


def replace_view(target, name, text):
    (target / name).unlink()
    (target / name).write_text(text)


def selftest(args):
    handoff = Path(args.handoff)
    folder = Path(args.selftest)
    paths = views(handoff)
    lef = paths["lef"].read_text()
    bands = read_bands(Path(args.plan))
    cases = []

    # An M7 obstruction in the middle of the second band
    left, bottom, right, top = bands[1 % len(bands)]
    dbu = database_units(Path(args.tech_lef))
    middle = (left + right) / 2 / dbu
    planted = (f"  OBS\n    LAYER {BAND_LAYER} ;\n      RECT {middle - 0.016:.3f} {top / 4 / dbu:.3f} "
               f"{middle + 0.016:.3f} {top / 2 / dbu:.3f} ;\n")
    if lef.count("\n  OBS\n") != 1:
        raise CannotRun(f"{paths['lef']} has no single OBS section")
    target = plant(handoff, folder, "band")
    replace_view(target, paths["lef"].name, lef.replace("  OBS\n", planted, 1))
    cases.append((target, rf"^FAIL M7 band {1 % len(bands)}: .* 1 shapes of the abstract inside {BAND_LAYER} ", False))

    # The abstract without the pin of m_axi_wvalid
    target = plant(handoff, folder, "pin")
    cut = re.sub(r"\n  PIN m_axi_wvalid\n.*?\n  END m_axi_wvalid\n", "\n", lef, count=1, flags=re.S)
    if cut == lef:
        raise CannotRun("no pin m_axi_wvalid to take out")
    replace_view(target, paths["lef"].name, cut)
    cases.append((target, r"^FAIL LEF: \d+ port bits; 1 missing m_axi_wvalid", False))

    # A fast model that is the slow one under the fast voltage, as a session with both corners writes it
    slow = paths[CORNERS[0]].read_text()
    fast_voltage = read_liberty(paths[CORNERS[-1]])["voltage"]
    target = plant(handoff, folder, "corners")
    replace_view(target, paths[CORNERS[-1]].name,
                 re.sub(r"(\bnom_voltage\s*:\s*)[-0-9.eE]+", rf"\g<1>{fast_voltage}", slow, count=1))
    cases.append((target, r"^FAIL clock to output: .* [1-9]\d* not faster", False))

    # A signal pin of the TT model without its supplies
    typical = paths["TT"].read_text()
    target = plant(handoff, folder, "supplies")
    untied = re.sub(r'(pin\("m_axi_wvalid"\) \{)\s*related_power_pin : \w+;\s*related_ground_pin : \w+;',
                    r"\1", typical, count=1)
    if untied == typical:
        raise CannotRun("no supplies on pin m_axi_wvalid of the TT model to take out")
    replace_view(target, paths["TT"].name, untied)
    cases.append((target, r"^FAIL TT model: .* 1 without related_power_pin", False))

    # A func SDC without the case analysis on scan_en
    func = paths["func"].read_text()
    target = plant(handoff, folder, "mode")
    freed = re.sub(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]\n", "", func, count=1, flags=re.M)
    if freed == func:
        raise CannotRun("no case analysis on scan_en in the func SDC")
    replace_view(target, paths["func"].name, freed)
    cases.append((target, r"^FAIL func SDC: .*scan_en held at None", False))

    # An SS model whose setup at an input that the sign-off timed is 200 ps short
    try:
        _, timed, _ = liberty_compare.read_facts(Path(args.signoff) / "timing" / "func" / "SS" / "sta.tsv")
    except liberty_compare.CannotCompare as error:
        raise CannotRun(str(error))
    model = paths["SS"].read_text()
    port = next((name for side, name in sorted(timed) if side == "setup" and "[" not in name
                 and liberty_compare.shift_setup(model, name, -200.0) != model), None)
    if port is None:
        raise CannotRun("no input with a setup arc that the sign-off timed")
    target = plant(handoff, folder, "setup")
    replace_view(target, paths["SS"].name, liberty_compare.shift_setup(model, port, -200.0))
    cases.append((target, rf"^FAIL SS setup at inputs: .*{re.escape(port)}", True))

    failed = []
    for target, expected, compare in cases:
        log = target / "check.log"
        case_args = argparse.Namespace(**{**vars(args), "handoff": str(target), "work": str(target / "work")})
        with open(log, "w") as stream:
            saved = sys.stdout
            sys.stdout = stream
            try:
                status = check(case_args, compare=compare)
            except CannotRun as error:
                print(f"check_views: {error}")
                status = 2
            finally:
                sys.stdout = saved
        text = log.read_text()
        seen = re.search(expected, text, re.M) is not None
        print(f"{'PASS' if status == 1 and seen else 'FAIL'} self-test {target.name}: exit status {status}, "
              f"{'reported' if seen else 'not reported'}: {expected}")
        if status != 1 or not seen:
            failed.append(target.name)
    print(f"VIEWS SELFTEST {'FAIL: ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    kit_lef = sorted((Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef").glob("*_tech_*.lef"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=str(PROJECT / "build/handoff"))
    parser.add_argument("--plan", default=str(PROJECT / "build/flow/plan/floorplan.tcl"),
                        help="footprint script of flow/floorplan.py; outline.mk beside it gives the die")
    parser.add_argument("--config", default=str(PROJECT / "signoff/basilisk_prs.toml"))
    parser.add_argument("--tech-lef", default=str(kit_lef[0]) if kit_lef else "")
    parser.add_argument("--signoff", default=str(PROJECT / "build/signoff/basilisk_prs"),
                        help="output folder of a sign-off run with timing")
    parser.add_argument("--optimism", type=float, default=liberty_compare.OPTIMISM_PS,
                        help="ps of slack that a model may read above the sign-off's")
    parser.add_argument("--pessimism", type=float, default=liberty_compare.PESSIMISM_PS,
                        help="ps of slack that a model may read below the sign-off's")
    parser.add_argument("--work", default=str(PROJECT / "build/s1/views"), help="folder for the timing sessions")
    parser.add_argument("--selftest", help="plant one fault a case in copies under this folder")
    args = parser.parse_args()
    if not args.tech_lef or not Path(args.tech_lef).is_file():
        print("check_views: no technology LEF")
        return 2
    try:
        return selftest(args) if args.selftest else check(args)
    except CannotRun as error:
        print(f"check_views: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
