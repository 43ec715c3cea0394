#!/usr/bin/env python3
"""Time the hand-off models at the ports as the sign-off timed the block, and compare the slacks."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

TOP = "basilisk_prs"
# A model may read up to OPTIMISM_PS more slack at a port than the sign-off
# and up to PESSIMISM_PS less. The models take an ideal slope at each input
# and the port's wire without its driver. The sign-off also credits the clock
# path that the reference register shares with the port's register, and
# lists a port only at the endpoints where its path is the worst, both of
# which leave the model below the sign-off.
OPTIMISM_PS = 20.0
PESSIMISM_PS = 100.0
SESSION_SECONDS = 600
PROJECT = Path(__file__).resolve().parent.parent
KIT_LIBRARIES = PROJECT / "build/tech/asap7_approved/lib/NLDM"

# Only these SDC commands describe the block's boundary; the rest name
# instances inside, which a model does not have.
BOUNDARY = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
            "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_timing_derate")

SESSION_TCL = r"""
foreach library $libraries { read_liberty $library }
read_verilog $wrapper
link_design ${top}_top
source $constraints
foreach {side name} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$end pin]
    puts "END\t$name\t[get_full_name $pin]\t[get_full_name [get_property $end startpoint]]\t[$end slack]"
  }
}
puts "SESSION END"
"""


class CannotCompare(Exception):
    pass


def declarations(netlist):
    """Port declarations of the block's module: (direction, range, name) in order."""
    text = Path(netlist).read_text()
    module = re.search(rf"^\s*module\s+{TOP}\b.*?;(.*?)^\s*endmodule\b", text, re.S | re.M)
    if module is None:
        raise CannotCompare(f"{netlist} has no module {TOP}")
    found = []
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if match:
            for name in match.group(3).replace("\n", " ").split(","):
                if name.strip():
                    found.append((match.group(1), (match.group(2) or "").strip(), name.strip()))
    if not found:
        raise CannotCompare(f"{netlist}: module {TOP} has no ports")
    return found


def wrapper(ports):
    names = [name for _, _, name in ports]
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_facts(path):
    """Sign-off's port slacks and reference arrivals from one mode and corner of a timing run."""
    if not path.is_file():
        raise CannotCompare(f"{path} not found")
    reference = {}
    inputs = {}
    outputs = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            reference[fields[1]] = fields[2]
        elif fields[0] == "slack" and len(fields) == 7:
            side = "setup" if fields[1] == "max" else "hold"
            slack = 1000 * float(fields[4])
            if fields[3] == "1":
                outputs[(side, fields[5])] = slack
            else:
                key = (side, fields[6])
                inputs[key] = min(slack, inputs.get(key, slack))
        elif fields[0] == "end":
            ended = True
    if not ended or not reference:
        raise CannotCompare(f"{path} is not a finished timing report")
    return reference, inputs, outputs


def read_reference(path, names):
    """Early and late arrival in ps of each clock's reference register, from the views' session of one corner.

    names maps each clock to the reference pin that the sign-off chose at
    that corner; the views must have measured the same pin.
    """
    if not path.is_file():
        raise CannotCompare(f"{path} not found")
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotCompare(f"unparsed line in {path}: {line[:80]}")
        clock, pin, early, late = fields
        if names.get(clock) != pin:
            raise CannotCompare(f"{path}: reference of {clock} is {pin}, the sign-off's {names.get(clock)}")
        arrivals[clock] = {"early": float(early), "late": float(late)}
    missing = sorted(set(names) - set(arrivals))
    if missing:
        raise CannotCompare(f"{path} has no reference arrival of {' '.join(missing)}")
    return arrivals


def boundary_constraints(sdc_path, reference):
    """The hand-off SDC's boundary lines, each port delay moved from its reference pin to the clock.

    The sign-off adds the reference pin's late arrival to a -max input delay
    and its early one to a -min input delay, and the other way round for
    output delays. The credit for the clock path that the reference pin
    shares with the port's register cannot be taken without the block, so
    the wrapper's slack can only be smaller than the sign-off's by it.
    """
    text = Path(sdc_path).read_text().replace("\\\n", " ")
    kept = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in BOUNDARY:
            continue
        if words[0] == "set_timing_derate" and "[" in line:
            continue
        if words[0] == "set_case_analysis" and "get_ports" not in line:
            continue
        if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in line:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if clock is None or clock.group(1) not in reference or ("-max" in words) == ("-min" in words):
                raise CannotCompare(f"unparsed port delay: {line[:80]}")
            late = ("-max" in words) == (words[0] == "set_input_delay")
            arrival = reference[clock.group(1)]["late" if late else "early"]
            value = float(words[1]) + (arrival if words[0] == "set_input_delay" else -arrival)
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = f"{words[0]} {value:.4f} " + line.split(" ", 2)[2]
        kept.append(line)
    if not any(line.startswith("set_input_delay") for line in kept):
        raise CannotCompare(f"{sdc_path} has no input delays")
    return "\n".join(kept) + "\n"


def driver_library(sdc_path, corner, kit):
    cells = set(re.findall(r"-lib_cell (\S+)", Path(sdc_path).read_text()))
    if len(cells) != 1:
        raise CannotCompare(f"{sdc_path} names {len(cells)} driving cells")
    cell = cells.pop()
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(cell.rsplit("_", 1)[-1])
    found = sorted(kit.glob(f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_*.lib*"))
    if not found:
        raise CannotCompare(f"no {corner} library of {cell} in {kit}")
    return found[0]


def session(work, corner, libraries, netlist_ports, constraints):
    work.mkdir(parents=True, exist_ok=True)
    (work / f"{TOP}_top.v").write_text(wrapper(netlist_ports))
    (work / f"{corner}.sdc").write_text(constraints)
    script = work / f"{corner}.tcl"
    script.write_text(f"set libraries {{{' '.join(str(path) for path in libraries)}}}\n"
                      f"set wrapper {work / f'{TOP}_top.v'}\nset top {TOP}\n"
                      f"set constraints {work / f'{corner}.sdc'}\n" + SESSION_TCL)
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotCompare(f"{corner} session: {error}")
    (work / f"{corner}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "SESSION END" not in run.stdout or re.search(r"^Error", run.stdout + run.stderr, re.M):
        raise CannotCompare(f"{corner} session failed, see {work / f'{corner}.log'}")
    inputs = {}
    outputs = {}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] != "END":
            continue
        if len(fields) != 5:
            raise CannotCompare(f"{corner} session: unparsed line {line}")
        side, end, start, slack = fields[1], fields[2], fields[3], 1e12 * float(fields[4])
        if end.startswith("u_block/"):
            inputs[(side, start)] = min(slack, inputs.get((side, start), slack))
        elif "/" not in end:
            outputs[(side, end)] = slack
    return inputs, outputs


def compare(handoff, signoff, corners, tolerance, work, early=("FF",), kit=KIT_LIBRARIES):
    """Items (passed or None for a note, text) for every corner and kind of port timing.

    tolerance is (optimism, pessimism) in ps. A model carries one clock to
    output an arc: the late one except in the early corners. Its outputs are
    judged on setup where it is late and on hold where it is early; the other
    side is given as a note.
    """
    handoff = Path(handoff)
    ports = declarations(handoff / f"{TOP}.v")
    sdc = handoff / f"{TOP}_func.sdc"
    items = []
    for corner in corners:
        names, signoff_inputs, signoff_outputs = read_facts(signoff / "timing" / "func" / corner / "sta.tsv")
        reference = read_reference(handoff / "raw" / f"{TOP}_{corner}.reference", names)
        constraints = boundary_constraints(sdc, reference)
        # Ports without a port delay (the reset inputs under their bound, scan_en
        # under case analysis) are not timed through a model.
        delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$", constraints, re.M))
        signoff_inputs = {key: slack for key, slack in signoff_inputs.items() if key[1] in delayed}
        signoff_outputs = {key: slack for key, slack in signoff_outputs.items() if key[1] in delayed}
        libraries = [driver_library(sdc, corner, kit), handoff / f"{TOP}_{corner}.lib"]
        model_inputs, model_outputs = session(Path(work) / corner, corner, libraries, ports, constraints)
        for label, model, reference_slacks, side in (
                ("setup at inputs", model_inputs, signoff_inputs, "setup"),
                ("hold at inputs", model_inputs, signoff_inputs, "hold"),
                ("clock to output, setup", model_outputs, signoff_outputs, "setup"),
                ("clock to output, hold", model_outputs, signoff_outputs, "hold")):
            pairs = [(port, model[(side, port)] - slack) for (kind, port), slack in reference_slacks.items()
                     if kind == side and (side, port) in model]
            unmatched = sorted(port for (kind, port) in reference_slacks if kind == side and (side, port) not in model)
            if not pairs:
                items.append((False, f"{corner} {label}: no port timed in both"))
                continue
            worst_port, worst = max(pairs, key=lambda pair: abs(pair[1]))
            optimistic = max(difference for _, difference in pairs)
            pessimistic = min(difference for _, difference in pairs)
            judged = label.startswith("clock to output") is False or side == ("hold" if corner in early else "setup")
            within = optimistic <= tolerance[0] and pessimistic >= -tolerance[1] and not unmatched
            items.append((within if judged else None,
                          f"{corner} {label}: {len(pairs)} ports, model minus sign-off slack {pessimistic:+.1f} to "
                          f"{optimistic:+.1f} ps, largest {worst:+.1f} ps at {worst_port} "
                          f"(tolerance -{tolerance[1]:g} to +{tolerance[0]:g} ps); "
                          f"{len(unmatched)} timed by sign-off only {' '.join(unmatched[:3])}"))
    return items


def shift_setup(text, port, delta):
    """The model with the setup constraints of one port moved by delta ps."""
    pin = re.search(rf'pin\("{re.escape(port)}"\) \{{', text)
    if pin is None:
        return text
    ends = [position for position in (text.find("\n    pin(", pin.end()), text.find("\n    bus(", pin.end()))
            if position >= 0]
    end = min(ends) if ends else len(text)
    body = text[pin.start():end]
    setup = body.find("timing_type : setup_rising;")
    if setup < 0:
        return text
    following = body.find("timing()", setup)
    following = len(body) if following < 0 else following
    shifted = re.sub(r'(values\(")([-0-9.]+)(")', lambda match: f"{match.group(1)}{float(match.group(2)) + delta:.5f}"
                     f"{match.group(3)}", body[setup:following])
    return text[:pin.start()] + body[:setup] + shifted + body[following:] + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/basilisk_prs")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--optimism", type=float, default=OPTIMISM_PS, help="ps a model may read above the sign-off")
    parser.add_argument("--pessimism", type=float, default=PESSIMISM_PS, help="ps a model may read below the sign-off")
    parser.add_argument("--work", default="build/s1/views")
    args = parser.parse_args()
    try:
        items = compare(args.handoff, Path(args.signoff), args.corners.split(","), (args.optimism, args.pessimism),
                        args.work)
    except CannotCompare as error:
        print(f"liberty_compare: {error}")
        return 2
    for ok, text in items:
        print(f"{'NOTE' if ok is None else 'PASS' if ok else 'FAIL'} {text}")
    return 0 if all(ok is not False for ok, _ in items) else 1


if __name__ == "__main__":
    sys.exit(main())
