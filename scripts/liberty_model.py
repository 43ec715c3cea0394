#!/usr/bin/env python3
"""Finish a write_timing_model output as the block's hand-off timing model."""
import argparse
import re
import sys
from pathlib import Path

SCRIPT = "scripts/liberty_model.py"
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\{|\}', re.S)
VALUES = re.compile(r'(values\(")([^"]*)(")')


class LibertyError(Exception):
    pass


def groups(text):
    """Every group as [kind, name, header start, body start, end, depth, parent index]."""
    found = []
    stack = []
    for token in TOKEN.finditer(text):
        lexeme = token.group(0)
        if lexeme.startswith("/*") or lexeme.startswith('"'):
            continue
        if token.group(1):
            found.append([token.group(1), token.group(2).strip(), token.start(), token.end(), None, len(stack),
                          stack[-1] if stack else None])
            stack.append(len(found) - 1)
        elif lexeme == "{":
            stack.append(None)
        else:
            if not stack:
                raise LibertyError("unbalanced braces")
            index = stack.pop()
            if index is not None:
                found[index][4] = token.end()
    if stack:
        raise LibertyError("unbalanced braces at the end of the file")
    return found


def indent_of(text, position):
    line_start = text.rfind("\n", 0, position) + 1
    return re.match(r"[ \t]*", text[line_start:]).group(0)


def attribute(text, name):
    found = re.search(rf'\b{name}\s*:\s*"?([^";]*)"?\s*;', text)
    return found.group(1).strip() if found else None


def read_table(path, fields, label):
    """Rows of a tab-separated file of flow/views.tcl as {key: value}."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split("\t")
        if len(parts) != fields + 1:
            raise LibertyError(f"unparsed line in the {label} file {path}: {line}")
        rows[tuple(parts[:fields])] = float(parts[fields])
    if not rows:
        raise LibertyError(f"the {label} file {path} is empty")
    return rows


def shift_values(block, delta):
    return VALUES.sub(lambda match: match.group(1) + ",".join(
        f"{float(value) + delta:.5f}" for value in match.group(2).split(",")) + match.group(3), block)


# write_timing_model lists the supplies as plain input pins, drops the SDC's
# derates from the setup and hold of the inputs and writes the late clock to
# output only. Each setup and hold therefore takes the value that
# flow/views.tcl measured with the derates, and an early model has each clock
# to output moved by the difference between the early and late paths.
def convert(text, cell_name, power, ground, note, checks, outputs):
    found = groups(text)
    libraries = [group for group in found if group[0] == "library" and group[5] == 0]
    if len(libraries) != 1:
        raise LibertyError(f"expected one library group, found {len(libraries)}")
    cells = [index for index, group in enumerate(found) if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell {cell_name}, found {len(cells)}")
    cell = cells[0]
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE]+)\s*;[ \t]*\n", text, re.M)
    if voltage is None:
        raise LibertyError("no nom_voltage")
    comment = re.search(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', text, re.M)
    if comment is None:
        raise LibertyError("no library comment")

    def pin_of(index):
        while index is not None and found[index][0] != "pin":
            index = found[index][6]
        return index

    def inside_cell(index):
        while index is not None:
            if index == cell:
                return True
            index = found[index][6]
        return False

    edits = []
    supplies = set()
    counts = {"pins": 0, "checks": 0, "below": 0, "outputs": 0}
    for index, (kind, name, start, body, end, depth, parent) in enumerate(found):
        if not inside_cell(index):
            continue
        if kind == "pg_pin":
            raise LibertyError(f"the model has a pg_pin group already ({name})")
        if kind == "pin" and name in (power, ground):
            if re.search(r"\btiming\s*\(", text[start:end]):
                raise LibertyError(f"supply pin {name} has a timing arc")
            if parent != cell:
                raise LibertyError(f"supply pin {name} is not a pin of the cell")
            pad = indent_of(text, start)
            role = "primary_power" if name == power else "primary_ground"
            edits.append((text.rfind("\n", 0, start) + 1, end,
                          f"{pad}pg_pin ({name}) {{\n{pad}  voltage_name : {name};\n{pad}  pg_type : {role};\n{pad}}}"))
            supplies.add(name)
        elif kind == "pin":
            pad = indent_of(text, start) + "  "
            edits.append((body, body, f"\n{pad}related_power_pin : {power};\n{pad}related_ground_pin : {ground};"))
            counts["pins"] += 1
        elif kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            timing = found[parent]
            block = text[timing[3]:timing[4]]
            timing_type = attribute(block, "timing_type")
            related = attribute(block, "related_pin")
            port = found[pin_of(index)][1]
            edge = "rise" if kind.startswith("rise") or kind == "cell_rise" else "fall"
            if kind.endswith("constraint") and timing_type in ("setup_rising", "hold_rising"):
                check = "setup" if timing_type == "setup_rising" else "hold"
                key = (port, related, check, edge)
                if key not in checks:
                    raise LibertyError(f"no measured {check} for {port} ({edge}) against {related}")
                values = VALUES.search(text, body, end)
                if values is None or "," in values.group(2):
                    raise LibertyError(f"the {check} of {port} is not a scalar")
                raw = float(values.group(2))
                counts["checks"] += 1
                counts["below"] += checks[key] < raw
                edits.append((values.start(2), values.end(2), f"{checks[key]:.5f}"))
            elif kind.startswith("cell_") and timing_type == "rising_edge" and outputs is not None:
                key = (port, edge)
                if (*key, "min") not in outputs or (*key, "max") not in outputs:
                    raise LibertyError(f"no early and late clock to output for {port} ({edge})")
                delta = outputs[(*key, "min")] - outputs[(*key, "max")]
                edits.append((body, end, shift_values(text[body:end], delta)))
                counts["outputs"] += 1
    for name in (power, ground):
        if name not in supplies:
            raise LibertyError(f"the model lists no pin {name}")
    if counts["pins"] == 0:
        raise LibertyError("the model has no signal pin")

    pad = indent_of(text, voltage.start() + len(voltage.group(0)) - len(voltage.group(0).lstrip()))
    edits.append((voltage.end(), voltage.end(),
                  f"{pad}voltage_map ({power}, {float(voltage.group(1))});\n{pad}voltage_map ({ground}, 0.0);\n"))
    edits.append((comment.start(), comment.end(), f'{comment.group(1)}comment : "{note}";'))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return f"/* {note} */\n" + text, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="Liberty file written by write_timing_model")
    parser.add_argument("output")
    parser.add_argument("--checks", required=True, help="port, clock, setup or hold, edge and value in ps")
    parser.add_argument("--outputs", help="port, edge, min or max and clock to output in ps")
    parser.add_argument("--early", action="store_true", help="move every clock to output to the early path")
    parser.add_argument("--arrival", help="clock and mean arrival at the registers in ps, one a line")
    parser.add_argument("--cell", default="basilisk_prs")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    note = f"Written by {SCRIPT} from the write_timing_model output of flow/views.tcl"
    try:
        checks = read_table(args.checks, 4, "checks")
        outputs = None
        if args.early:
            if not args.outputs:
                raise LibertyError("--early needs --outputs")
            outputs = read_table(args.outputs, 3, "clock to output")
            note += "; clock to output of the early paths"
        else:
            note += "; clock to output of the late paths"
        if args.arrival:
            arrivals = [f"{clock[0]} {value:.2f} ps" for clock, value in read_table(args.arrival, 1, "arrival").items()]
            note += "; mean clock arrival at the registers: " + ", ".join(arrivals)
        text, counts = convert(Path(args.model).read_text(), args.cell, args.power, args.ground, note, checks, outputs)
    except (LibertyError, OSError, ValueError) as error:
        sys.exit(f"liberty_model: {args.model}: {error}")
    Path(args.output).write_text(text)
    print(f"liberty_model: {args.output}: {counts['pins']} signal pins tied to {args.power} and {args.ground}, "
          f"{counts['checks']} setup and hold values with derates ({counts['below']} below the model's own), "
          f"{counts['outputs']} clock to output tables moved to the early path")


if __name__ == "__main__":
    main()
