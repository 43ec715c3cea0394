#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
SIZE_BINS = [(1, 1, "1"), (2, 4, "2-4"), (5, 16, "5-16"), (17, 128, "17-128"), (129, 10**9, "over 128")]
WORST_ENDPOINTS = 1000
SLEW_LIMIT = 320.0
LONG_NET = 100.0  # um of routed wire
CLOCK_CLOSE = 20.0  # ps of capture clock delay between the two views
# estimate_parasitics writes one SPEF a corner. No RC value here is set per
# corner, so they are alike and the slow one is read.
ESTIMATE_CORNER = "slow"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def percentile(values, share):
    if len(values) == 0:
        return math.nan
    return float(np.percentile(np.asarray(values, dtype=float), share))


def spread(values):
    return percentile(values, 5), percentile(values, 50), percentile(values, 95)


def unescape(name):
    return name.replace("\\", "")


# RC VALUES
# set_layer_rc and set_wire_rc lines in the Liberty units, kohm/um and fF/um
# (kohm a via).
def read_rc_tcl(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    values = {"layer": {}, "via": {}, "wire": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        kinds = []
        index = 1
        while index < len(words):
            if words[index] in ("-signal", "-clock"):
                kinds.append(words[index][1:])
                index += 1
            else:
                options[words[index][1:]] = words[index + 1]
                index += 2
        if words[0] == "set_layer_rc" and "via" in options:
            values["via"][options["via"]] = float(options["resistance"])
        elif words[0] == "set_layer_rc":
            values["layer"][options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
        else:
            for kind in kinds:
                if "layer" in options:
                    values["wire"][kind] = values["layer"][options["layer"]]
                else:
                    values["wire"][kind] = (float(options["resistance"]), float(options["capacitance"]))
    for layer in ["M1"] + LAYERS:
        if layer not in values["layer"]:
            fail(f"{path}: no set_layer_rc for {layer}")
    for cut in CUTS:
        if cut not in values["via"]:
            fail(f"{path}: no via resistance for {cut}")
    for kind in ("signal", "clock"):
        if kind not in values["wire"]:
            fail(f"{path}: no set_wire_rc -{kind}")
    return values


# NETS AND ROUTED WIRES
# Centre-line length per metal layer and vias per cut layer of every net in
# the DEF. A via of n cuts counts 1/n towards the resistance of its cut layer.
def read_nets(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    nets = {}
    for line in Path(path).read_text().splitlines():
        name, kind, drivers, loads, wired = line.split()
        nets[unescape(name)] = {"kind": kind, "drivers": int(drivers), "loads": int(loads), "wired": wired == "1"}
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_vias(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    vias = {}
    for line in Path(path).read_text().splitlines():
        name, cut, count = line.split()
        vias[name] = (cut, int(count))
    return vias


def read_def_wires(path, vias):
    if not Path(path).exists():
        fail(f"{path} is missing")
    wires = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path}: no NETS section")
        if units is None:
            fail(f"{path}: no UNITS line")
        words = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            words.extend(line.split())
            if words and words[-1] == ";":
                name, record = parse_def_net(words, vias, units)
                wires[unescape(name)] = record
                words = []
    if not wires:
        fail(f"{path}: no routed nets")
    return wires


def parse_def_net(words, vias, units):
    if words[0] != "-":
        fail(f"DEF net record starts with {words[0]}")
    record = {"length": {}, "cuts": {}, "patch": 0.0}
    if "ROUTED" not in words:
        return words[1], record
    element = []
    for word in words[words.index("ROUTED") + 1:] + ["NEW"]:
        if word in ("NEW", ";", "+"):
            if element:
                parse_def_element(element, vias, units, record)
            element = []
            if word == "+":
                break
        else:
            element.append(word)
    return words[1], record


def parse_def_element(element, vias, units, record):
    layer = element[0]
    previous = None
    index = 1
    while index < len(element):
        word = element[index]
        if word == "(":
            close = element.index(")", index)
            x_word, y_word = element[index + 1], element[index + 2]
            if previous is None and "*" in (x_word, y_word):
                fail(f"DEF point ( {x_word} {y_word} ) has no point before it")
            x = previous[0] if x_word == "*" else int(x_word)
            y = previous[1] if y_word == "*" else int(y_word)
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                record["length"][layer] = record["length"].get(layer, 0.0) + length
            previous = (x, y)
            index = close + 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in element[index + 2:index + 6])
            record["patch"] += abs(x2 - x1) * abs(y2 - y1) / units / units
            index += 7
        elif word == "VIRTUAL":
            previous = None
            index = element.index(")", index) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            cut, count = vias[word]
            record["cuts"][cut] = record["cuts"].get(cut, 0.0) + 1.0 / count
            level = int(cut[1:])
            layer = f"M{level + 1}" if layer == f"M{level}" else f"M{level}"
            index += 1
        else:
            fail(f"DEF word {word} is neither a via nor a known keyword")


# ROUTER LENGTHS
# report_wire_length -verbose lines: tool, net, total, pins, vias, then one
# length per routing layer, in um.
def read_wire_lengths(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    lengths = {}
    header = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "tool":
            header = words
            continue
        if header is None or len(words) != len(header):
            fail(f"{path}: cannot read line: {line}")
        row = dict(zip(header, words))
        lengths[unescape(row["net"])] = {layer: float(row[f"{layer}_wl"]) for layer in ["M1"] + LAYERS}
    if not lengths:
        fail(f"{path}: no nets")
    return lengths


# SPEF
# Total capacitance (fF), total resistance (ohm) and the Elmore delay (ps)
# from the driver to every load pin, with coupling capacitance taken to
# ground and the input capacitance of the load pins added. Pins are named
# instance/pin.
def split_node(word):
    for index in range(len(word) - 1, 0, -1):
        if word[index] == ":" and word[index - 1] != "\\":
            return word[:index], word[index + 1:]
    return word, None


class Spef:
    def __init__(self, path, delays=True, load_caps=None):
        self.path = path
        self.with_delays = delays
        self.load_caps = load_caps or {}
        self.names = {}
        self.cap_scale = None
        self.res_scale = None
        self.nets = {}
        self.broken = []

    def name(self, word):
        if word.startswith("*") and word[1:].isdigit():
            if word not in self.names:
                fail(f"{self.path}: {word} is not in the name map")
            return self.names[word]
        return word

    def node(self, word):
        base, suffix = split_node(word)
        base = unescape(self.name(base))
        return base if suffix is None else f"{base}/{suffix}"

    def read(self):
        scales = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
        if not Path(self.path).exists():
            fail(f"{self.path} is missing")
        with open(self.path) as handle:
            section = None
            net = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    self.cap_scale = float(words[1]) * scales[words[2].upper()]
                elif key == "*R_UNIT":
                    self.res_scale = float(words[1]) * scales[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    if self.cap_scale is None or self.res_scale is None:
                        fail(f"{self.path}: units missing ahead of the first net")
                    net = {"name": unescape(self.name(words[1])), "total": float(words[2]) * self.cap_scale,
                           "driver": None, "loads": [], "caps": {}, "resistors": []}
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    self.finish(net)
                    net = None
                    section = None
                elif section == "map" and key.startswith("*") and key[1:].isdigit():
                    self.names[key] = words[1]
                elif section == "map":
                    section = None
                elif section == "*CONN":
                    pin = self.node(words[1])
                    direction = words[2]
                    if (key == "*I" and direction == "O") or (key == "*P" and direction == "I"):
                        net["driver"] = pin
                    else:
                        net["loads"].append(pin)
                elif section == "*CAP":
                    node = self.node(words[1])
                    net["caps"][node] = net["caps"].get(node, 0.0) + float(words[-1]) * self.cap_scale
                elif section == "*RES":
                    net["resistors"].append((self.node(words[1]), self.node(words[2]),
                                             float(words[3]) * self.res_scale))
        if not self.nets:
            fail(f"{self.path}: no nets")
        return self

    def finish(self, net):
        for load in net["loads"]:
            net["caps"][load] = net["caps"].get(load, 0.0) + self.load_caps.get(load, 0.0)
        delays = elmore(net) if self.with_delays else {}
        if delays is None:
            self.broken.append(net["name"])
            delays = {}
        self.nets[net["name"]] = {"total": net["total"], "resistance": sum(value for _, _, value in net["resistors"]),
                                  "delays": delays, "loads": net["loads"]}


# A tree is walked from the driver; a network with loops is solved as
# G t = C with the driver grounded. None when a load cannot be reached.
def elmore(net):
    driver = net["driver"]
    if driver is None:
        return None
    if not net["resistors"]:
        return {load: 0.0 for load in net["loads"]}
    neighbours = {}
    for first, second, value in net["resistors"]:
        if first != second:
            neighbours.setdefault(first, []).append((second, value))
            neighbours.setdefault(second, []).append((first, value))
    if driver not in neighbours:
        return None
    order = [driver]
    parent = {driver: (None, 0.0)}
    tree = True
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
            elif parent[node][0] != other:
                tree = False
    if any(load not in parent for load in net["loads"]):
        return None
    caps = net["caps"]
    if tree:
        downstream = {node: caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            up, value = parent[node]
            delay[node] = delay[up] + value * downstream[node]
        return {load: delay[load] * 1e-3 for load in net["loads"]}
    index = {node: position for position, node in enumerate(order[1:])}
    conductance = np.zeros((len(index), len(index)))
    for first, second, value in net["resistors"]:
        if value <= 0 or first == second:
            continue
        for a, b in ((first, second), (second, first)):
            if a in index:
                conductance[index[a], index[a]] += 1.0 / value
                if b in index:
                    conductance[index[a], index[b]] -= 1.0 / value
    delay = np.linalg.solve(conductance, np.array([caps.get(node, 0.0) for node in order[1:]]))
    return {load: 0.0 if load == driver else float(delay[index[load]]) * 1e-3 for load in net["loads"]}


# TIMING DUMPS
# Slew lines are "pin slew", endpoint lines "pin slack arrival required
# clock", the last being the delay of the capture clock, all in ps.
def read_table(path, columns):
    if not Path(path).exists():
        fail(f"{path} is missing")
    table = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != columns + 1:
            fail(f"{path}: cannot read line: {line}")
        table[words[0]] = [float(word) for word in words[1:]]
    if not table:
        fail(f"{path} is empty")
    return table


def read_values(path):
    return {name: values[0] for name, values in read_table(path, 1).items()}


def read_endpoints(path):
    return read_table(path, 4)


# LEAST SQUARES
def fit(rows, targets, columns):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    vector = np.array(targets)
    for position, column in enumerate(columns):
        if not np.any(matrix[:, position] > 0):
            fail(f"no data for {column}")
    solution, _, rank, _ = np.linalg.lstsq(matrix, vector, rcond=None)
    if rank < len(columns):
        fail(f"fit over {', '.join(columns)} is rank deficient ({rank})")
    predicted = matrix @ solution
    residual = predicted - vector
    total = float(np.sum((vector - vector.mean()) ** 2))
    return {"values": dict(zip(columns, (float(value) for value in solution))),
            "r2": 1.0 - float(np.sum(residual ** 2)) / total,
            "relative": spread([100.0 * (p - t) / t for p, t in zip(predicted, vector) if t > 0]),
            "rms": float(np.sqrt(np.mean(residual ** 2)))}


def relative_error(model, reference):
    return spread([100.0 * (m - r) / r for m, r in zip(model, reference) if r > 0])


def size_bin(loads):
    for low, high, label in SIZE_BINS:
        if low <= loads <= high:
            return label
    fail(f"no size bin for {loads} loads")


def dominant_layer(record):
    lengths = {layer: record["length"].get(layer, 0.0) for layer in LAYERS}
    layer = max(lengths, key=lengths.get)
    return layer if lengths[layer] > 0 else "none"


# DATA SET
# Nets with a driver, a load and routed wires. Each one must be found in the
# DEF and in every SPEF, and each of its loads in every SPEF.
def load_common(data):
    nets = read_nets(data / "nets.txt")
    wires = read_def_wires(data / "routed.def", read_vias(data / "vias.txt"))
    studied = sorted(name for name, net in nets.items() if net["drivers"] >= 1 and net["loads"] >= 1 and net["wired"])
    missing = [name for name in studied if name not in wires]
    if missing:
        fail(f"{len(missing)} nets of the database not in the DEF, first {missing[:5]}")
    for layer in LAYERS:
        if sum(wires[name]["length"].get(layer, 0.0) for name in studied) <= 0:
            fail(f"no routed wire on {layer}")
    for cut in CUTS:
        if sum(wires[name]["cuts"].get(cut, 0.0) for name in studied) <= 0:
            fail(f"no routed via on {cut}")
    return nets, wires, studied


def match(spef, studied, label):
    missing = [name for name in studied if name not in spef.nets]
    if missing:
        fail(f"{label}: {len(missing)} nets not matched, first {missing[:5]}")
    broken = sorted(set(spef.broken) & set(studied))
    if broken:
        fail(f"{label}: {len(broken)} nets without a path from driver to every load, first {broken[:5]}")


def view_spef(data, view, delays=True, load_caps=None):
    return Spef(data / f"{view}_{ESTIMATE_CORNER}.spef", delays, load_caps).read()


def read_probes(data, studied):
    lengths = {name: {} for name in studied}
    for level in range(1, len(LAYERS) + 2):
        probe = view_spef(data, f"probe_M{level}", delays=False)
        match(probe, studied, f"probe of M{level}")
        for name in studied:
            lengths[name][f"M{level}"] = probe.nets[name]["total"]
            if level > 1:
                lengths[name][f"V{level - 1}"] = probe.nets[name]["resistance"] / 1000.0
    return lengths


# FIT
def command_fit(arguments):
    data = Path(arguments.data)
    platform = read_rc_tcl(arguments.platform)
    nets, wires, studied = load_common(data)
    extracted = Spef(data / "extracted.spef").read()
    match(extracted, studied, "extraction")
    global_route = read_wire_lengths(data / "wire_length.txt")
    detailed_route = read_wire_lengths(data / "wire_length_detailed.txt")
    for label, lengths in (("global route", global_route), ("detailed route", detailed_route)):
        missing = [name for name in studied if name not in lengths]
        if missing:
            fail(f"{label} lengths: {len(missing)} nets not matched, first {missing[:5]}")
    estimate = view_spef(data, "global_routing_platform", delays=False)
    match(estimate, studied, "global-route estimate")
    placement = view_spef(data, "placement_platform", delays=False)
    match(placement, studied, "placement estimate")
    probes = read_probes(data, studied)

    report = {"nets": len(studied), "lengths": {}, "vias": {}}

    # Lengths per layer from the DEF as read here, the report of the detailed
    # router, that of the global router and the probes.
    for layer in ["M1"] + LAYERS:
        report["lengths"][layer] = {
            "def": sum(wires[name]["length"].get(layer, 0.0) for name in studied),
            "detailed": sum(detailed_route[name][layer] for name in studied),
            "global": sum(global_route[name][layer] for name in studied),
            "estimate": sum(probes[name][layer] for name in studied)}
    for cut in CUTS:
        report["vias"][cut] = {"def": sum(wires[name]["cuts"].get(cut, 0.0) for name in studied),
                               "estimate": sum(probes[name][cut] for name in studied)}
        if report["vias"][cut]["estimate"] <= 0:
            fail(f"no estimated via on {cut}")
    for layer in LAYERS:
        if report["lengths"][layer]["estimate"] <= 0:
            fail(f"no estimated wire on {layer}")

    # The probes must give back the estimate with the platform values.
    capacitance_model = [sum(platform["layer"][layer][1] * probes[name][layer] for layer in ["M1"] + LAYERS)
                         for name in studied]
    resistance_model = [1000.0 * (sum(platform["layer"][layer][0] * probes[name][layer] for layer in ["M1"] + LAYERS)
                                  + sum(platform["via"][cut] * probes[name][cut] for cut in CUTS))
                        for name in studied]
    report["rebuilt_c"] = relative_error(capacitance_model, [estimate.nets[name]["total"] for name in studied])
    report["rebuilt_r"] = relative_error(resistance_model, [estimate.nets[name]["resistance"] for name in studied])
    for key in ("rebuilt_c", "rebuilt_r"):
        if max(abs(report[key][0]), abs(report[key][2])) > 1.0:
            fail(f"the probes do not rebuild the platform's estimate ({key} {report[key]})")

    capacitance_targets = [extracted.nets[name]["total"] for name in studied]
    resistance_targets = [extracted.nets[name]["resistance"] for name in studied]

    # Routed wires against extraction.
    report["routed_c"] = fit([wires[name]["length"] for name in studied], capacitance_targets, LAYERS)
    report["routed_r"] = fit([dict(wires[name]["length"], **wires[name]["cuts"]) for name in studied],
                             resistance_targets, LAYERS + CUTS)

    # Lengths of the estimate itself against extraction. M1 and the vias keep
    # the platform values, and their share is taken off the targets.
    fixed_c = [platform["layer"]["M1"][1] * probes[name]["M1"] for name in studied]
    fixed_r = [1000.0 * (platform["layer"]["M1"][0] * probes[name]["M1"]
                         + sum(platform["via"][cut] * probes[name][cut] for cut in CUTS)) for name in studied]
    rows = [probes[name] for name in studied]
    report["estimate_c"] = fit(rows, [t - f for t, f in zip(capacitance_targets, fixed_c)], LAYERS)
    report["estimate_r"] = fit(rows, [t - f for t, f in zip(resistance_targets, fixed_r)], LAYERS)

    # Placement estimate of the signal nets. The Steiner length of a net is
    # its estimated capacitance over the unit value, and its resistance also
    # holds a fixed part at each pin, which stays.
    unit_r, unit_c = platform["wire"]["signal"]
    chosen = [name for name in studied if nets[name]["kind"] == "SIGNAL"]
    steiner = [placement.nets[name]["total"] / unit_c for name in chosen]
    pin_part = [placement.nets[name]["resistance"] - 1000.0 * unit_r * length for name, length in zip(chosen, steiner)]
    rows = [{"length": length} for length in steiner]
    report["pin_part"] = spread(pin_part)
    report["placement_c"] = fit(rows, [extracted.nets[name]["total"] for name in chosen], ["length"])
    report["placement_r"] = fit(rows, [extracted.nets[name]["resistance"] - part
                                       for name, part in zip(chosen, pin_part)], ["length"])

    (data / "fit.json").write_text(json.dumps(report, indent=1))
    print_fit(report, platform)
    for source in ("routed", "capacitance", "estimate"):
        write_layer_rc(data / f"layer_rc_{source}.tcl", report, platform, source)
    if arguments.write:
        write_layer_rc(Path(arguments.write), report, platform, arguments.source)


def print_fit(report, platform):
    print(f"nets {report['nets']}")
    print("layer  DEF um     router um  global um  estimate um")
    for layer, lengths in report["lengths"].items():
        print(f"{layer:6} {lengths['def']:10.0f} {lengths['detailed']:10.0f} {lengths['global']:10.0f} "
              f"{lengths['estimate']:10.0f}")
    for cut, vias in report["vias"].items():
        print(f"{cut:6} {vias['def']:10.0f} {'':10} {'':10} {vias['estimate']:10.0f}")
    for key in ("rebuilt_c", "rebuilt_r"):
        print(f"{key} against the platform's estimate, %: p5 {report[key][0]:.3f} median {report[key][1]:.3f} "
              f"p95 {report[key][2]:.3f}")
    print("layer  R flow  R routed  flow err%  R estimate flow err%  C flow  C routed flow err%  C estimate flow err%")
    for layer in LAYERS:
        flow_r, flow_c = platform["layer"][layer]
        flow_r *= 1000.0
        routed_r, estimate_r = report["routed_r"]["values"][layer], report["estimate_r"]["values"][layer]
        routed_c, estimate_c = report["routed_c"]["values"][layer], report["estimate_c"]["values"][layer]
        print(f"{layer:6} {flow_r:6.2f} {routed_r:8.2f} {100 * (flow_r - routed_r) / routed_r:6.1f} "
              f"{estimate_r:8.2f} {100 * (flow_r - estimate_r) / estimate_r:6.1f}   {flow_c:.4f} {routed_c:.4f} "
              f"{100 * (flow_c - routed_c) / routed_c:6.1f} {estimate_c:.4f} "
              f"{100 * (flow_c - estimate_c) / estimate_c:6.1f}")
    for cut in CUTS:
        flow_r = platform["via"][cut] * 1000.0
        routed_r = report["routed_r"]["values"][cut]
        print(f"{cut:6} {flow_r:6.2f} {routed_r:8.2f} {100 * (flow_r - routed_r) / routed_r:6.1f}")
    for key in ("routed_c", "routed_r", "estimate_c", "estimate_r"):
        item = report[key]
        print(f"{key}: r2 {item['r2']:.4f}, rms {item['rms']:.3f}, residual % p5 {item['relative'][0]:.1f} "
              f"median {item['relative'][1]:.1f} p95 {item['relative'][2]:.1f}")
    unit_r, unit_c = platform["wire"]["signal"]
    fitted_c, fitted_r, pin = report["placement_c"], report["placement_r"], report["pin_part"]
    print(f"placement, signal nets: R flow {unit_r * 1000:.2f} fitted {fitted_r['values']['length']:.2f} ohm/um "
          f"(r2 {fitted_r['r2']:.3f}), C flow {unit_c:.4f} fitted {fitted_c['values']['length']:.4f} fF/um "
          f"(r2 {fitted_c['r2']:.3f}); fixed pin part ohm p5 {pin[0]:.1f} median {pin[1]:.1f} p95 {pin[2]:.1f}")


# Layer sets. "routed" fits R and C to the routed wires, "capacitance" fits
# C alone and keeps the platform R, "estimate" fits both to the lengths of
# the global-route estimate itself.
def write_layer_rc(path, report, platform, source):
    notes = {"routed": ["# Layer values fitted to routed lengths and vias against the extraction."],
             "capacitance": ["# Layer capacitance fitted to routed lengths against the extraction. Layer",
                             "# resistance stays at the platform values, which the global-route",
                             "# estimate needs for its Elmore delays (run r13)."],
             "estimate": ["# Layer values fitted to the lengths of the global-route estimate itself",
                          "# against the extraction."]}
    note = "\n".join(notes[source])
    lines = ["# Made by scripts/rc_correlation.py fit (run r13) from the OpenRCX extraction of",
             "# 5_route_drt.odb. Rerun it rather than edit by hand.",
             note,
             "",
             "# ROUTING LAYERS"]
    m1_r, m1_c = platform["layer"]["M1"]
    lines.append(f"set_layer_rc -layer M1 -resistance {m1_r:.5E} -capacitance {m1_c:.5E}")
    for layer in LAYERS:
        if source == "capacitance":
            resistance = platform["layer"][layer][0]
            capacitance = report["routed_c"]["values"][layer]
        else:
            resistance = report[f"{source}_r"]["values"][layer] / 1000.0
            capacitance = report[f"{source}_c"]["values"][layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += ["",
              "# VIAS",
              "# The platform values, kept. set_layer_rc -via also sets the cut layer",
              "# resistance that OpenRCX uses for every via, so a change here changes the",
              "# extraction too."]
    for cut, resistance in sorted(platform["via"].items(), key=lambda item: int(item[0][1:])):
        lines.append(f"set_layer_rc -via {cut} -resistance {resistance:.2E}")
    resistance = report["placement_r"]["values"]["length"] / 1000.0
    capacitance = report["placement_c"]["values"]["length"]
    lines += ["",
              "# PLACEMENT WIRES",
              "# Clock nets take the M5 values, as they are routed on M5 to M7. Note that",
              "# estimate_parasitics -placement gives the clock nets behind the clock gates",
              "# the signal values.",
              f"set_wire_rc -signal -resistance {resistance:.5E} -capacitance {capacitance:.5E}",
              "set_wire_rc -clock -layer M5"]
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path}")


# ESTIMATES AGAINST EXTRACTION
def net_errors(view, extracted, wires, nets, studied):
    groups = {}
    for name in studied:
        reference = extracted.nets[name]
        estimate = view.nets[name]
        keys = ["all", f"loads {size_bin(nets[name]['loads'])}", f"layer {dominant_layer(wires[name])}"]
        if nets[name]["kind"] == "CLOCK":
            keys.append("clock nets")
        for key in keys:
            group = groups.setdefault(key, {"nets": 0, "c": [], "r": [], "delay": [], "delay_ps": []})
            group["nets"] += 1
            if reference["total"] > 0:
                group["c"].append(100.0 * (estimate["total"] - reference["total"]) / reference["total"])
            if reference["resistance"] > 0:
                group["r"].append(100.0 * (estimate["resistance"] - reference["resistance"]) / reference["resistance"])
            for load, delay in reference["delays"].items():
                if load not in estimate["delays"]:
                    fail(f"{view.path}: load {load} of {name} not matched")
                group["delay_ps"].append(estimate["delays"][load] - delay)
                if delay >= 1.0:
                    group["delay"].append(100.0 * (estimate["delays"][load] - delay) / delay)
    return {key: {"nets": group["nets"], "c": spread(group["c"]), "r": spread(group["r"]),
                  "delay": spread(group["delay"]), "delay_ps": spread(group["delay_ps"]),
                  "delay_loads": len(group["delay"])}
            for key, group in groups.items()}


def group_order(key):
    labels = ["all"] + [f"loads {label}" for _, _, label in SIZE_BINS] + [f"layer {layer}" for layer in LAYERS] \
        + ["layer none", "clock nets"]
    return labels.index(key) if key in labels else len(labels)


def timing_summary(data, view, corners):
    summary = {}
    for corner in corners:
        setup = [values[0] for values in read_endpoints(data / f"{view}.{corner}.max.slack").values()]
        hold = [values[0] for values in read_endpoints(data / f"{view}.{corner}.min.slack").values()]
        summary[corner] = {"setup_worst": min(setup), "setup_total": sum(value for value in setup if value < 0),
                           "setup_failing": sum(1 for value in setup if value < 0),
                           "hold_worst": min(hold), "hold_total": sum(value for value in hold if value < 0),
                           "hold_failing": sum(1 for value in hold if value < 0)}
    return summary


# Slack, data arrival and capture clock delay, estimate minus extraction,
# over the worst endpoints of the extraction.
def endpoint_spread(data, view, corner, delay):
    reference = read_endpoints(data / f"extracted.{corner}.{delay}.slack")
    estimate = read_endpoints(data / f"{view}.{corner}.{delay}.slack")
    worst = sorted(reference, key=lambda name: reference[name][0])[:WORST_ENDPOINTS]
    missing = [name for name in worst if name not in estimate]
    if missing:
        fail(f"{view} {corner} {delay}: {len(missing)} endpoints not matched, first {missing[:5]}")
    result = {"endpoints": len(worst), "reference_range": (reference[worst[0]][0], reference[worst[-1]][0])}
    for position, part in ((0, "slack"), (1, "arrival"), (3, "clock")):
        result[part] = spread_table([estimate[name][position] - reference[name][position] for name in worst])
    close = [name for name in worst if abs(estimate[name][3] - reference[name][3]) <= CLOCK_CLOSE]
    result["clock_close"] = len(close)
    result["slack_clock_close"] = spread_table([estimate[name][0] - reference[name][0] for name in close])
    return result


def spread_table(difference):
    return {"p1": percentile(difference, 1), "p5": percentile(difference, 5), "median": percentile(difference, 50),
            "p95": percentile(difference, 95), "p99": percentile(difference, 99),
            "min": min(difference, default=math.nan), "max": max(difference, default=math.nan)}


# Load pins are grouped by the kinds of net that the slew misses of r11 sat on.
def slew_groups(extracted, wires, nets, studied):
    groups = {}
    for name in studied:
        if nets[name]["kind"] == "CLOCK":
            group = "clock"
        elif 17 <= nets[name]["loads"] <= 128:
            group = "17-128 loads"
        elif nets[name]["loads"] <= 2 and sum(wires[name]["length"].values()) >= LONG_NET:
            group = "long, 1-2 loads"
        else:
            group = "other signal"
        for load in extracted.nets[name]["loads"]:
            groups[load] = group
    return groups


# repair_design with a slew margin m works to 320 (1 - m/100) ps. The margin
# that catches a share of the pins over 320 ps extracted is the one that
# puts their estimated slew, at that share, over the reduced limit.
def slew_margin(data, view, corner, groups):
    reference = read_values(data / f"extracted.{corner}.slew")
    estimate = read_values(data / f"{view}.{corner}.slew")
    missing = [pin for pin in reference if pin not in estimate]
    if missing:
        fail(f"{view} {corner}: slew of {len(missing)} pins not matched, first {missing[:5]}")
    over = {}
    for pin, slew in reference.items():
        group = groups.get(pin)
        if group is not None and slew > SLEW_LIMIT:
            over.setdefault(group, []).append(estimate[pin] / SLEW_LIMIT)
    signal = [share for group, shares in over.items() if group != "clock" for share in shares]
    if not signal:
        fail(f"{view} {corner}: no signal pin over {SLEW_LIMIT} ps extracted")
    margins = {f"{int(100 - low)}%": 100.0 * (1.0 - min(1.0, percentile(signal, low))) for low in (50, 5, 0)}
    summary = {"margins": margins, "pins": len(signal), "groups": {}}
    for group, shares in over.items():
        summary["groups"][group] = {
            "over": len(shares), "read_under": sum(1 for share in shares if share <= 1.0),
            "caught_95": sum(1 for share in shares if share > 1.0 - margins["95%"] / 100.0),
            "median": percentile(shares, 50), "low": min(shares)}
    return summary


def command_compare(arguments):
    data = Path(arguments.data)
    nets, wires, studied = load_common(data)
    load_caps = read_values(data / "load_caps.txt")
    extracted = Spef(data / "extracted.spef", load_caps=load_caps).read()
    match(extracted, studied, "extraction")
    unknown = [load for name in studied for load in extracted.nets[name]["loads"]
               if load not in load_caps and "/" in load]
    if unknown:
        fail(f"{len(unknown)} load pins without a capacitance, first {unknown[:5]}")
    corners = arguments.corners.split()
    groups = slew_groups(extracted, wires, nets, studied)
    report = {"views": {}, "timing": {"extracted": timing_summary(data, "extracted", corners)},
              "endpoints": {}, "slew": {}}
    for view_name in arguments.views:
        view = view_spef(data, view_name, load_caps=load_caps)
        match(view, studied, view_name)
        report["views"][view_name] = net_errors(view, extracted, wires, nets, studied)
        del view
        report["timing"][view_name] = timing_summary(data, view_name, corners)
        report["endpoints"][view_name] = {f"{corner} {delay}": endpoint_spread(data, view_name, corner, delay)
                                          for corner in corners for delay in ("max", "min")}
        report["slew"][view_name] = {corner: slew_margin(data, view_name, corner, groups) for corner in corners}
    (data / "compare.json").write_text(json.dumps(report, indent=1))
    print_compare(report, corners)


def print_compare(report, corners):
    for view, table in report["views"].items():
        print(f"\n{view}: estimate minus extraction, p5 / median / p95; C, R and Elmore in %, the last for loads "
              "of 1 ps or more, then Elmore in ps")
        for key in sorted(table, key=group_order):
            item = table[key]
            cells = ["{:6.1f} {:6.1f} {:6.1f}".format(*item[part]) for part in ("c", "r", "delay", "delay_ps")]
            print(f"{key:18} {item['nets']:6d}  " + "  ".join(cells))
    print("\ntiming: view, corner, setup worst / total / failing, hold worst / total / failing (ps)")
    for view, summary in report["timing"].items():
        for corner in corners:
            item = summary[corner]
            print(f"{view:28} {corner:5} {item['setup_worst']:8.2f} {item['setup_total']:10.1f} "
                  f"{item['setup_failing']:6d} {item['hold_worst']:8.2f} {item['hold_total']:10.1f} "
                  f"{item['hold_failing']:6d}")
    print(f"\nworst {WORST_ENDPOINTS} endpoints of the extraction: estimate minus extraction, ps "
          "(p1 / p5 / median / p95 / p99 / max)")
    for view, table in report["endpoints"].items():
        for key, item in table.items():
            for part in ("slack", "arrival", "clock"):
                values = item[part]
                print(f"{view:28} {key:10} {part:8} {values['p1']:8.2f} {values['p5']:8.2f} "
                      f"{values['median']:8.2f} {values['p95']:8.2f} {values['p99']:8.2f} {values['max']:8.2f}")
    print(f"\nslew: estimated over {SLEW_LIMIT:.0f} ps at pins over {SLEW_LIMIT:.0f} ps extracted; slew margin (%) that "
          "catches 50, 95 and 100% of the signal pins; per group: pins, read under the limit, caught at the 95% "
          "margin, median and lowest share")
    for view, table in report["slew"].items():
        for corner, summary in table.items():
            margins = " ".join(f"{key} {value:.1f}" for key, value in summary["margins"].items())
            print(f"{view:28} {corner:5} {summary['pins']:4d} signal pins, margins {margins}")
            for group, item in sorted(summary["groups"].items()):
                print(f"{'':34} {group:16} {item['over']:4d} {item['read_under']:4d} {item['caught_95']:4d} "
                      f"{item['median']:6.3f} {item['low']:6.3f}")
    print(f"\nslack, estimate minus extraction, at the worst {WORST_ENDPOINTS} endpoints whose capture clock delay "
          f"agrees within {CLOCK_CLOSE:.0f} ps (p1 / p5 / median / p95 / p99 / max)")
    for view, table in report["endpoints"].items():
        for key, item in table.items():
            values = item["slack_clock_close"]
            print(f"{view:28} {key:10} {item['clock_close']:5d} {values['p1']:8.2f} {values['p5']:8.2f} "
                  f"{values['median']:8.2f} {values['p95']:8.2f} {values['p99']:8.2f} {values['max']:8.2f}")


# Two global routes of one database, each timed with the same values,
# over the worst endpoints of the extraction.
def command_repeat(arguments):
    data, other = Path(arguments.data), Path(arguments.other)
    for corner, delay in (("slow", "max"), ("fast", "min")):
        reference = read_endpoints(data / f"extracted.{corner}.{delay}.slack")
        first = read_endpoints(data / f"{arguments.view}.{corner}.{delay}.slack")
        second = read_endpoints(other / f"{arguments.view}.{corner}.{delay}.slack")
        worst = sorted(reference, key=lambda name: reference[name][0])[:WORST_ENDPOINTS]
        missing = [name for name in worst if name not in first or name not in second]
        if missing:
            fail(f"{corner} {delay}: {len(missing)} endpoints not matched, first {missing[:5]}")
        difference = [first[name][0] - second[name][0] for name in worst]
        print(f"{arguments.view} {corner} {delay}: {data.name} minus {other.name}, worst {len(worst)} endpoints, ps: "
              f"p1 {percentile(difference, 1):.2f} median {percentile(difference, 50):.2f} "
              f"p99 {percentile(difference, 99):.2f}, largest {max(map(abs, difference)):.2f}; worst slack "
              f"{min(v[0] for v in first.values()):.2f} and {min(v[0] for v in second.values()):.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("data")
    fit_parser.add_argument("--platform", required=True)
    fit_parser.add_argument("--write")
    fit_parser.add_argument("--source", choices=["routed", "capacitance", "estimate"], default="capacitance")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("data")
    compare_parser.add_argument("views", nargs="+")
    compare_parser.add_argument("--corners", default="slow fast")
    repeat_parser = commands.add_parser("repeat")
    repeat_parser.add_argument("data")
    repeat_parser.add_argument("other")
    repeat_parser.add_argument("view")
    arguments = parser.parse_args()
    try:
        if arguments.command == "fit":
            command_fit(arguments)
        elif arguments.command == "compare":
            command_compare(arguments)
        else:
            command_repeat(arguments)
    except Failure as error:
        print(f"rc_correlation: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
