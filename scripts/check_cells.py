#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

MACRO_PATTERN = re.compile(r"^fakeram")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SHOWN_PER_REASON = 25


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name, cell_class="", pins=None):
        self.name = name
        self.cell_class = cell_class
        self.pins = pins or {}  # pin name to INPUT, OUTPUT or INOUT

    @property
    def physical_only(self):
        return self.cell_class in PHYSICAL_CLASSES

    @property
    def sequential(self):
        return "CLK" in self.pins and not self.name.startswith("fakeram")

    @property
    def clock_gate(self):
        return self.sequential and "GCLK" in self.pins


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins  # pin name to list of net keys


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = Master(words[1])
                masters[current.name] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                current.pins.setdefault(pin, "INPUT")
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                current.pins[pin] = words[1].upper()
            elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1].upper() in ("POWER", "GROUND"):
                current.pins.pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == current.name:
                    current = None
                    pin = None
    return masters


# VERILOG NETLIST

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;.:=\#])
    """,
    re.S | re.X,
)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        lexeme = match.group(0)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                tokens.append(("name", lexeme[1:], line))
            else:
                tokens.append((kind, lexeme, line))
        line += lexeme.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}  # net name to (msb, lsb)
        self.assigns = []
        self.instances = []  # (type, name, connections, line); connections is a dict or a list


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text(errors="replace"), path)
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def next(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def fail(self, message, token=None):
        token = token or self.peek()
        raise CheckError(f"{self.path}:{token[2]}: {message} (at {token[1]!r})")

    def expect(self, lexeme):
        token = self.next()
        if token[1] != lexeme:
            self.fail(f"expected {lexeme!r}", token)
        return token

    def name(self):
        token = self.next()
        if token[0] != "name":
            self.fail("expected a name", token)
        return token[1]

    def integer(self):
        token = self.next()
        if token[0] != "number" or not token[1].isdigit():
            self.fail("expected an integer", token)
        return int(token[1])

    def read(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules

    def range(self):
        self.expect("[")
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def declaration(self, module, keyword):
        if self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.next()
        width = self.range() if self.peek()[1] == "[" else None
        names = []
        while True:
            names.append(self.name())
            if self.peek()[1] != ",":
                break
            if self.peek(1)[1] in DECLARATIONS:
                break
            self.next()
        for name in names:
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if width is not None:
                module.widths[name] = width
            elif name not in module.widths:
                module.widths[name] = None
        return names

    def module(self):
        self.expect("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    keyword = self.next()[1]
                    module.ports += self.declaration(module, keyword)
                else:
                    module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.next()
            self.expect(")")
        self.expect(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.next()
                return module
            if token[0] == "end":
                self.fail("missing endmodule")
            if token[1] in DECLARATIONS:
                keyword = self.next()[1]
                self.declaration(module, keyword)
                self.expect(";")
            elif token[1] == "assign":
                self.next()
                while True:
                    target = self.expression()
                    self.expect("=")
                    module.assigns.append((target, self.expression(), token[2]))
                    if self.peek()[1] != ",":
                        break
                    self.next()
                self.expect(";")
            elif token[0] == "name":
                self.instances(module)
            else:
                self.fail("unexpected text in a netlist module")

    def instances(self, module):
        cell_type = self.name()
        if self.peek()[1] == "#":
            self.next()
            self.skip_group()
        while True:
            line = self.peek()[2]
            name = self.name()
            if self.peek()[1] == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            if self.peek()[1] == ".":
                connections = {}
                while self.peek()[1] == ".":
                    self.next()
                    pin = self.name()
                    self.expect("(")
                    connections[pin] = None if self.peek()[1] == ")" else self.expression()
                    self.expect(")")
                    if self.peek()[1] == ",":
                        self.next()
            else:
                connections = []
                while self.peek()[1] != ")":
                    connections.append(self.expression())
                    if self.peek()[1] == ",":
                        self.next()
            self.expect(")")
            if connections == []:
                connections = {}
            module.instances.append((cell_type, name, connections, line))
            if self.peek()[1] != ",":
                break
            self.next()
        self.expect(";")

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.next()
            if token[0] == "end":
                self.fail("unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(token[1], 0)

    def expression(self):
        token = self.next()
        if token[1] == "{":
            parts = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.expect("}")
                return ("concat", [inner] * count)
            while True:
                parts.append(self.expression())
                if self.peek()[1] == "}":
                    self.next()
                    return ("concat", parts)
                self.expect(",")
        if token[0] == "number":
            return ("constant", token[1])
        if token[0] == "name":
            if self.peek()[1] == "[":
                self.next()
                high = self.integer()
                low = high
                if self.peek()[1] == ":":
                    self.next()
                    low = self.integer()
                self.expect("]")
                return ("slice", token[1], high, low)
            return ("net", token[1])
        self.fail("expected a net, constant or concatenation", token)


def constant_width(lexeme):
    if "'" not in lexeme:
        return 32
    size = lexeme.split("'")[0]
    if not size:
        return 32
    return int(size)


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expand(module, expression):
    """Bits of an expression, most significant first; None for a constant bit."""
    kind = expression[0]
    if kind == "constant":
        return [None] * constant_width(expression[1])
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits += expand(module, part)
        return bits
    if kind == "slice":
        return [(expression[1], index) for index in span(expression[2], expression[3])]
    width = module.widths.get(expression[1])
    if width is None:
        return [(expression[1], None)]
    return [(expression[1], index) for index in span(*width)]


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [(port, None)]
    return [(port, index) for index in span(*width)]


def bit_key(prefix, bit):
    name, index = bit
    return f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent.get(key, key), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top, path):
    nets = Nets()
    leaves = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise CheckError(f"{path}: hierarchy deeper than 64 levels under {prefix}")
        for target, source, line in module.assigns:
            left, right = expand(module, target), expand(module, source)
            if len(left) != len(right) and not all(bit is None for bit in right):
                raise CheckError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                if first is not None and second is not None:
                    nets.join(bit_key(prefix, first), bit_key(prefix, second))
        for cell_type, name, connections, line in module.instances:
            child = modules.get(cell_type)
            if child is None:
                if isinstance(connections, list):
                    raise CheckError(f"{path}:{line}: cell {name} is connected by position")
                pins = {}
                for pin, expression in connections.items():
                    bits = [] if expression is None else expand(module, expression)
                    pins[pin] = [bit_key(prefix, bit) for bit in bits if bit is not None]
                leaves.append((prefix + name, cell_type, pins))
                continue
            inner = f"{prefix}{name}/"
            if isinstance(connections, list):
                if len(connections) > len(child.ports):
                    raise CheckError(f"{path}:{line}: {name} has more connections than {cell_type} has ports")
                connections = dict(zip(child.ports, connections))
            for port, expression in connections.items():
                if port not in child.directions:
                    raise CheckError(f"{path}:{line}: {cell_type} has no port {port}")
                if expression is None:
                    continue
                outer_bits = expand(module, expression)
                inner_bits = port_bits(child, port)
                if len(outer_bits) != len(inner_bits) and not all(bit is None for bit in outer_bits):
                    raise CheckError(f"{path}:{line}: {name}.{port} joins {len(outer_bits)} bits to {len(inner_bits)}")
                for outer, inner_bit in zip(outer_bits, inner_bits):
                    if outer is not None:
                        nets.join(bit_key(prefix, outer), bit_key(inner, inner_bit))
            walk(child, inner, depth + 1)

    walk(modules[top], "", 0)
    return nets, leaves


def load_verilog(path, masters, top):
    modules = VerilogReader(path).read()
    if top is None:
        used = {cell_type for module in modules.values() for cell_type, *_ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot tell the top module among {', '.join(sorted(tops))}: give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    nets, leaves = flatten(modules, top, path)

    instances = []
    for name, cell_type, pins in leaves:
        master = masters.get(cell_type) or Master(cell_type, "UNKNOWN")
        instances.append(Instance(name, master, {pin: [nets.find(key) for key in keys] for pin, keys in pins.items()}))
    ports = {}
    for port in modules[top].ports:
        ports[port] = [nets.find(bit_key("", bit)) for bit in port_bits(modules[top], port)]
    return top, instances, ports


# OPENDB

def load_odb(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise CheckError(f"{path}: cannot read the database")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError(f"{path}: the database holds no block")

    masters = {}
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            pins = {}
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[mterm.getName()] = mterm.getIoType()
            cell_class = master.getType().replace("_", " ")
            masters[name] = Master(name, cell_class, pins)
        pins = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getName() not in masters[name].pins:
                continue
            net = iterm.getNet()
            pins[mterm.getName()] = [net.getName()] if net else []
        instances.append(Instance(inst.getName(), masters[name], pins))
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        ports[bterm.getName()] = [net.getName()] if net else []
    return block.getName(), instances, ports


# CHECKS

def clock_tree(instances, ports, roots):
    """Instances that carry a clock from a root port towards its sinks."""
    loads = defaultdict(list)
    for instance in instances:
        for pin, keys in instance.pins.items():
            if instance.master.pins.get(pin) in ("INPUT", "INOUT"):
                for key in keys:
                    loads[key].append((instance, pin))

    queue = deque()
    seen_nets = set()
    for root in roots:
        if root not in ports:
            raise CheckError(f"clock port {root} is not a port of the top")
        for key in ports[root]:
            if key not in seen_nets:
                seen_nets.add(key)
                queue.append(key)

    tree = {}
    while queue:
        key = queue.popleft()
        for instance, pin in loads.get(key, []):
            master = instance.master
            if MACRO_PATTERN.match(master.name) or master.cell_class == "UNKNOWN":
                continue
            if master.sequential and not (master.clock_gate and pin == "CLK"):
                continue
            tree[instance.name] = instance
            for out_pin, direction in master.pins.items():
                if direction != "OUTPUT" or (master.clock_gate and out_pin != "GCLK"):
                    continue
                for out_key in instance.pins.get(out_pin, []):
                    if out_key not in seen_nets:
                        seen_nets.add(out_key)
                        queue.append(out_key)
    return tree


def vt_of(name):
    match = VT_SUFFIX.search(name)
    return match.group(1) if match else None


def report(label, value):
    print(f"  {label:42s} {value}")


def run_checks(source, top, instances, ports, approved, roots, limit_pct):
    failures = defaultdict(list)
    macros = [instance for instance in instances if MACRO_PATTERN.match(instance.master.name)]
    physical = [instance for instance in instances if instance.master.physical_only and instance not in macros]
    macro_names = {instance.name for instance in macros}
    physical_names = {instance.name for instance in physical}
    logic = [instance for instance in instances if instance.name not in macro_names and instance.name not in physical_names]

    for instance in instances:
        if instance.name in macro_names:
            continue
        if instance.master.name not in approved:
            failures["not-approved"].append(f"{instance.name} {instance.master.name}")
        if instance.master.cell_class == "UNKNOWN":
            failures["unknown-master"].append(f"{instance.name} {instance.master.name}")
        if vt_of(instance.master.name) == "SL" and instance.master.sequential:
            failures["slvt-sequential"].append(f"{instance.name} {instance.master.name}")

    tree = clock_tree(instances, ports, roots)
    for name in sorted(tree):
        if vt_of(tree[name].master.name) == "SL":
            failures["slvt-clock-tree"].append(f"{name} {tree[name].master.name}")

    by_vt = Counter(vt_of(instance.master.name) or "other" for instance in logic)
    share = 100.0 * by_vt["SL"] / len(logic) if logic else 0.0
    if not logic:
        failures["no-logic"].append("the netlist holds no logic instance")
    elif share > limit_pct:
        failures["slvt-share"].append(f"{share:.1f}% of {len(logic)} logic instances, limit {limit_pct:g}%")

    print(f"check_cells: {source} (top {top})")
    report("instances", len(instances))
    report("macros (fakeram*)", len(macros))
    report("tap, filler and decap", len(physical))
    report("logic instances (all others)", len(logic))
    report("  LVT / RVT / SLVT / other", f"{by_vt['L']} / {by_vt['R']} / {by_vt['SL']} / {by_vt['other'] + by_vt['SRAM']}")
    report(f"clock tree cells from {', '.join(roots)}", len(tree))
    tree_vt = Counter(vt_of(instance.master.name) or "other" for instance in tree.values())
    report("  LVT / RVT / SLVT / other", f"{tree_vt['L']} / {tree_vt['R']} / {tree_vt['SL']} / {tree_vt['other'] + tree_vt['SRAM']}")
    report("SLVT share of logic instances", f"{share:.1f}% (limit {limit_pct:g}%)")
    banned = Counter(instance.master.name for instance in instances
                     if instance.name not in macro_names and instance.master.name not in approved)
    for master, count in sorted(banned.items()):
        report(f"  not approved: {master}", count)

    problems = 0
    for reason in ("not-approved", "unknown-master", "slvt-sequential", "slvt-clock-tree", "slvt-share", "no-logic"):
        items = sorted(failures.get(reason, []))
        problems += len(items)
        for item in items[:SHOWN_PER_REASON]:
            print(f"FAIL {reason} {item}")
        if len(items) > SHOWN_PER_REASON:
            print(f"FAIL {reason} ... and {len(items) - SHOWN_PER_REASON} more")
    print(f"CHECK-CELLS {'FAIL' if problems else 'PASS'}: {problems} problems")
    return problems == 0


def read_approved(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    if not names:
        raise CheckError(f"{path} lists no cell")
    return names


def default_approved():
    """The checkout's own list, built or refreshed from the installed kit first."""
    root = Path(__file__).resolve().parent.parent
    folder = root / "build" / "tech"
    command = ["python3", str(root / "tech" / "setup_tech.py"), "--out", str(folder)]
    if subprocess.run(command, stdout=sys.stderr).returncode != 0:
        raise CheckError("tech/setup_tech.py could not build the approved list")
    return folder / "approved_cells.txt"


def default_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return sorted(str(path) for path in folder.glob("*.lef"))


def main():
    parser = argparse.ArgumentParser(
        description="Check a netlist against the approved cell list, the SLVT rules and the SLVT share. "
        "The share counts every instance except the fakeram macros and the cells of LEF class CORE SPACER "
        "or CORE WELLTAP (fillers, decaps, taps), so buffers, tie cells, flops and clock cells count."
    )
    parser.add_argument("--netlist", required=True, help="Verilog netlist (.v) or OpenDB database (.odb)")
    parser.add_argument("--approved", help="approved cell list (default: build/tech/approved_cells.txt of this "
                        "checkout, built from the installed kit by tech/setup_tech.py when missing or stale)")
    parser.add_argument("--lef", action="append", help="LEF files for pin directions of a Verilog netlist")
    parser.add_argument("--clock", action="append", help="clock root port (default clk and pclk)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    roots = args.clock or ["clk", "pclk"]
    try:
        if not netlist.is_file():
            raise CheckError(f"{netlist} does not exist")
        approved_path = Path(args.approved) if args.approved else default_approved()
        if netlist.suffix == ".odb":
            try:
                import odb  # noqa: F401
            except ImportError:
                command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", __file__] + sys.argv[1:]
                command += ["--approved", str(approved_path)]
                sys.exit(subprocess.run(command).returncode)
        approved = read_approved(approved_path)
        if netlist.suffix == ".odb":
            top, instances, ports = load_odb(netlist)
        else:
            lefs = args.lef or default_lefs()
            if not lefs:
                raise CheckError("no LEF file for pin directions")
            top, instances, ports = load_verilog(netlist, read_lef(lefs), args.top)
        passed = run_checks(netlist, top, instances, ports, approved, roots, args.slvt_limit)
    except (CheckError, OSError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        print("CHECK-CELLS ERROR")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
