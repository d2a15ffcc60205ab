#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py             Functional patch from a routed and a new netlist
# ==============================================================================
"""Find the logic that differs between a routed netlist and a netlist
synthesized from changed RTL, and write it as an edit list for the layout.

usage: eco_patch.py --old ROUTED.v --new SYNTH.v --lib LIB... --prefix NAME
                    --edit EDIT.tcl --summary SUMMARY.txt
                    [--hold PORT=VALUE] [--skip-port PATTERN] [--words N]
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.sequential = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|memory|clock_gating_integrated_cell|statetable)\b", text):
                    cell.sequential = True
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        (cell.inputs if match.group(1) == "input" else cell.outputs).append(pin)
                    match = re.match(r"function\s*:\s*\"(.*)\"", text)
                    if match:
                        cell.functions[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", text):
                        cell.clocks.add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pins p[...] and mask M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"p['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    return expression()


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement.split() else ""
            if head in ("input", "output"):
                for bit in self.declared_bits(statement[len(head):]):
                    (self.inputs if head == "input" else self.outputs).append(bit)
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, right = statement[len(head):].split("=", 1)
                self.alias[clean(left)] = clean(right)
            elif statement.strip():
                match = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise SystemExit(f"eco_patch: unparsed statement: {statement[:120]}")
                pins = {}
                for pin, net in re.findall(r"\.([\w$\[\]]+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [clean(bit) for bit in self.split_concatenation(net[1:-1])]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = self.constant(bit)
                    elif net:
                        pins[pin] = self.constant(clean(net))
                self.instances[clean(match.group(2))] = (match.group(1), pins)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(character)

    @staticmethod
    def split_concatenation(text):
        bits = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ",":
                bits.append("".join(current))
                current = []
            else:
                current.append(character)
        bits.append("".join(current))
        return [bit for bit in bits if bit.strip()]

    @staticmethod
    def declared_bits(text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, flags=re.S)
        names = match.group(3) if match else text
        bits = []
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    bits.append(f"{name}[{index}]")
            else:
                bits.append(name)
        return bits

    @staticmethod
    def constant(net):
        if re.fullmatch(r"1'b[01]", net):
            return "CONST" + net[-1]
        return net

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return self.constant(net)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Model:
    """Bit-parallel values of every net, with registers, macros and ports as
    free inputs that are equal by name in both netlists."""

    def __init__(self, netlist, cells, words, holds):
        self.netlist = netlist
        self.cells = cells
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.holds = holds
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.functions = {}
        for instance, (master, pins) in list(netlist.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                del netlist.instances[instance]
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master} for {instance}")
            for pin, net in pins.items():
                if base(pin) in cell.outputs:
                    self.driver[net] = (instance, pin)
                    if self.is_free(cell):
                        self.leaf[net] = f"{instance}/{pin}"
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.leaf[port] = f"port:{port}"
        self.values = {}

    @staticmethod
    def is_free(cell):
        return cell.sequential or not cell.functions

    def leaf_value(self, key):
        name = key[5:] if key.startswith("port:") else None
        if name is not None and name in self.holds:
            return self.mask if self.holds[name] else 0
        return random.Random(key).getrandbits(self.width)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            if master.startswith("TIEHI"):
                source = "M"
            elif master.startswith("TIELO"):
                source = "0"
            else:
                source = compile_function(cell.functions[pin])
            self.functions[key] = eval(f"lambda p, M: {source}")
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "CONST0" or current == "CONST1":
                self.values[current] = self.mask if current == "CONST1" else 0
                stack.pop()
                continue
            if current in self.leaf:
                self.values[current] = self.leaf_value(self.leaf[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            missing = [pins[name] for name in self.cells[master].inputs
                       if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] for name in self.cells[master].inputs if name in pins}
            for name in self.cells[master].inputs:
                inputs.setdefault(name, 0)
            self.values[current] = self.function(master, pin)(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def endpoints(self, skipped):
        points = {}
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if not self.is_free(cell):
                continue
            for pin, net in pins.items():
                if base(pin) not in cell.inputs or base(pin) in cell.clocks:
                    continue
                points[f"{instance}/{pin}"] = net
        for port in self.netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
                continue
            points[f"port:{port}"] = port
        return points


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, prefix, rare):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.rare = rare
        self.cells = []
        self.nets = []
        self.mapped = {}
        self.copied = {}
        self.by_value = defaultdict(list)
        self.by_complement = defaultdict(list)
        for net in sorted(set(old.driver) | set(old.leaf)):
            value = old.value(net)
            if not self.reliable(value):
                continue
            self.by_value[value].append(net)
            self.by_complement[old.mask ^ value].append(net)
        self.old_leaf = {key: net for net, key in old.leaf.items()}
        self.context = set()
        self.forbidden = set()
        self.levels = {}
        self.new_levels = {}
        self.new_points = {}

    def level(self, net):
        """Cells between a net and the registers and ports ahead of it."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            if current in self.old.leaf or current not in self.old.driver:
                self.levels[current] = 0
                stack.pop()
                continue
            instance, _ = self.old.driver[current]
            master, pins = self.old.netlist.instances[instance]
            inputs = [pins[name] for name in pins if base(name) in self.old.cells[master].inputs]
            missing = [name for name in inputs if name not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max((self.levels[name] for name in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def set_context(self, endpoint_net):
        """The old fan-in cone of the endpoint that is being patched."""
        self.context = set()
        stack = [endpoint_net]
        while stack:
            current = stack.pop()
            if current in self.context:
                continue
            self.context.add(current)
            if current in self.old.leaf or current not in self.old.driver:
                continue
            instance, _ = self.old.driver[current]
            master, pins = self.old.netlist.instances[instance]
            stack.extend(pins[name] for name in pins if base(name) in self.old.cells[master].inputs)

    def choose(self, candidates):
        """Of the nets with one function, the one nearest the endpoint in its
        old cone, so that hold buffers on the way stay in use."""
        allowed = [net for net in candidates if net not in self.forbidden]
        if not allowed:
            return None
        inside = [net for net in allowed if net in self.context]
        return max(inside or allowed, key=lambda net: (self.level(net), net))

    def reliable(self, value):
        ones = bin(value).count("1")
        return self.rare <= ones <= self.old.width - self.rare

    def new_net(self):
        name = f"{self.prefix}_net{len(self.nets)}"
        self.nets.append(name)
        return name

    def new_cell(self, master, pins):
        name = f"{self.prefix}_cell{len(self.cells)}"
        self.cells.append((name, master, pins))
        return name

    def old_net(self, net):
        """An existing net of the routed netlist with the new net's function."""
        if net in self.mapped:
            return self.mapped[net]
        if net in ("CONST0", "CONST1"):
            raise SystemExit(f"eco_patch: the patch needs a constant ({net})")
        if net in self.new.leaf:
            key = self.new.leaf[net]
            if key not in self.old_leaf:
                raise SystemExit(f"eco_patch: {key} of the new netlist is not in the routed one")
            result = self.old_leaf[key]
        else:
            value = self.new.value(net)
            same = self.choose(self.by_value[value]) if self.reliable(value) and value in self.by_value else None
            complement = (self.choose(self.by_complement[value])
                          if self.reliable(value) and value in self.by_complement else None)
            if same is not None:
                result = same
            elif complement is not None:
                result = self.new_net()
                self.new_cell("INVx1_ASAP7_75t_R", {"A": complement, "Y": result})
            else:
                result = self.copy(net)
        self.mapped[net] = result
        return result

    def copy(self, net):
        instance, pin = self.new.driver[net]
        master, pins = self.new.netlist.instances[instance]
        cell = self.new.cells[master]
        if instance not in self.copied:
            connections = {}
            for name in cell.outputs:
                if name in pins:
                    connections[name] = self.new_net()
            self.copied[instance] = connections
            for name in cell.outputs:
                if name in pins:
                    self.mapped[pins[name]] = connections[name]
            for name in cell.inputs:
                if name in pins:
                    connections[name] = self.old_net(pins[name])
            self.new_cell(master, connections)
        return self.copied[instance][pin]


# ------------------------------------------------------------------------------
# Substitution points
# ------------------------------------------------------------------------------

def cone(model, net):
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if current in model.leaf or current not in model.driver:
            continue
        instance, _ = model.driver[current]
        master, pins = model.netlist.instances[instance]
        stack.extend(pins[name] for name in pins if base(name) in model.cells[master].inputs)
    return nets


def find_substitutions(old, new, patch, targets, points, limit):
    """Routed nets whose loads, driven by a net of the new netlist instead,
    give every endpoint after them its new function. They are tried from the
    new netlist's inputs onwards, nearest functions first."""
    outputs = defaultdict(list)
    for instance, (master, pins) in old.netlist.instances.items():
        cell = old.cells[master]
        if Model.is_free(cell):
            continue
        for name, net in pins.items():
            if base(name) in cell.inputs:
                outputs[net].extend(pins[pin] for pin in pins if base(pin) in cell.outputs)
    at_net = defaultdict(list)
    for key, net in points.items():
        at_net[net].append(key)
    wrong = {key for key in targets if old.value(points[key]) != targets[key]}
    values = {}
    roots = set()

    def value(net):
        return values[net] if net in values else old.value(net)

    def propagate(net, replacement):
        trial = {net: replacement}
        fanout = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for output in outputs.get(current, ()):
                if output not in fanout and output not in roots:
                    fanout.add(output)
                    stack.append(output)
        for current in sorted(fanout, key=patch.level):
            instance, pin = old.driver[current]
            master, pins = old.netlist.instances[instance]
            inputs = {name: trial.get(pins[name], value(pins[name]))
                      for name in old.cells[master].inputs if name in pins}
            for name in old.cells[master].inputs:
                inputs.setdefault(name, 0)
            trial[current] = old.function(master, pin)(inputs, old.mask)
        return trial, fanout

    new_cones = set()
    old_cones = set()
    candidates = []
    for key in sorted(wrong):
        old_cones |= cone(old, points[key])
    for key in sorted(wrong):
        new_cones |= cone(new, patch.new_points[key])
    for net in new_cones:
        if net in new.leaf or net not in new.driver:
            continue
        net_value = new.value(net)
        if patch.reliable(net_value) and (net_value in patch.by_value or net_value in patch.by_complement):
            continue
        candidates.append(net)
    candidates.sort(key=lambda net: (new_level(new, net, patch), net))

    substitutions = []
    for net in candidates:
        if not wrong:
            break
        replacement = new.value(net)
        nearby = []
        for other in old_cones:
            if other in old.leaf or other not in old.driver or other in roots or other in patch.forbidden:
                continue
            distance = (value(other) ^ replacement).bit_count()
            if 0 < distance <= limit * old.width:
                nearby.append((distance, other))
        for _, other in sorted(nearby)[:4]:
            trial, fanout = propagate(other, replacement)
            keys = [key for changed in [other, *fanout] for key in at_net.get(changed, ())]
            broken = [key for key in keys if key not in wrong and trial.get(points[key], value(points[key])) != targets[key]]
            fixed = [key for key in keys if key in wrong and trial.get(points[key], value(points[key])) == targets[key]]
            if broken or not fixed:
                continue
            values.update(trial)
            roots.add(other)
            patch.forbidden |= fanout | {other}
            wrong -= set(fixed)
            substitutions.append((other, net, len(fixed)))
            break
    return substitutions, wrong


def new_level(model, net, patch):
    levels = patch.new_levels
    stack = [net]
    while stack:
        current = stack[-1]
        if current in levels:
            stack.pop()
            continue
        if current in model.leaf or current not in model.driver:
            levels[current] = 0
            stack.pop()
            continue
        instance, _ = model.driver[current]
        master, pins = model.netlist.instances[instance]
        inputs = [pins[name] for name in pins if base(name) in model.cells[master].inputs]
        missing = [name for name in inputs if name not in levels]
        if missing:
            stack.extend(missing)
            continue
        levels[current] = 1 + max((levels[name] for name in inputs), default=0)
        stack.pop()
    return levels[net]


# ------------------------------------------------------------------------------
# Sweep and check
# ------------------------------------------------------------------------------

def chain_start(old, key, net):
    """The input pin of the first buffer in a chain that only feeds the
    endpoint, so that its hold buffers stay in the path."""
    while net in old.driver and net not in old.leaf and len(old.loads[net]) == 1:
        instance, pin = old.driver[net]
        master, pins = old.netlist.instances[instance]
        cell = old.cells[master]
        if len(cell.inputs) != 1 or cell.functions.get(pin, "").strip("() ") != cell.inputs[0]:
            break
        source = pins.get(cell.inputs[0])
        if source is None or old.value(source) != old.value(net):
            break
        key = f"{instance}/{cell.inputs[0]}"
        net = source
    return key


def apply_to(old, patch, rewires):
    """The routed netlist with the patch, and the cells that no longer drive
    anything."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in old.netlist.instances.items()}
    for name, master, pins in patch.cells:
        instances[name] = (master, dict(pins))
    for key, net in rewires.items():
        instance, pin = key.rsplit("/", 1)
        instances[instance][1][pin] = net
    outputs = set(old.netlist.outputs)
    removed = []
    while True:
        loads = defaultdict(int)
        for name, (master, pins) in instances.items():
            cell = old.cells[master]
            for pin, net in pins.items():
                if base(pin) not in cell.outputs:
                    loads[net] += 1
        dead = []
        for name, (master, pins) in instances.items():
            cell = old.cells[master]
            if Model.is_free(cell) or not cell.outputs:
                continue
            if all(loads[pins[pin]] == 0 and pins[pin] not in outputs for pin in cell.outputs if pin in pins):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del instances[name]
        removed.extend(dead)
    return instances, removed


class Patched:
    def __init__(self, instances, old):
        self.instances = instances
        self.inputs = old.netlist.inputs
        self.outputs = old.netlist.outputs


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_edit(path, patch, rewires, removed, summary_lines):
    lines = [
        "# ==============================================================================",
        f"# {path.rsplit('/', 1)[-1]:<24} Functional patch, generated by eco_patch.py",
        "# ==============================================================================",
        "",
    ]
    lines += [f"# {line}" for line in summary_lines]
    lines += [
        "",
        "set block [ord::get_db_block]",
        "set db    [ord::get_db]",
        "",
        "proc patch_net {block name} {",
        "    set net [$block findNet $name]",
        "    if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
        "    return $net",
        "}",
        "",
        "proc patch_iterm {block instance pin} {",
        "    set inst [$block findInst $instance]",
        "    if {$inst eq \"NULL\"} { error \"patch: no cell $instance\" }",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"patch: no pin $instance/$pin\" }",
        "    return $iterm",
        "}",
        "",
        "# Nets and cells",
    ]
    for net in patch.nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    for name, master, pins in patch.cells:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(name)}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [patch_net $block {tcl_name(net)}]")
    lines += ["", "# Endpoints"]
    for key, net in sorted(rewires.items()):
        instance, pin = key.rsplit("/", 1)
        lines.append(f"set iterm [patch_iterm $block {tcl_name(instance)} {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [patch_net $block {tcl_name(net)}]")
    lines += ["", "# Cells that drive nothing"]
    for name in removed:
        lines.append(f"set inst [$block findInst {tcl_name(name)}]")
        lines.append("if {$inst eq \"NULL\"} { error \"patch: no cell to remove\" }")
        lines.append("set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]")
        lines.append("odb::dbInst_destroy $inst")
        lines.append("foreach net $outputs { if {$net ne \"NULL\" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net } }")
    lines += [
        "",
        "# Places of the new cells",
        "",
        "# Each new cell goes to the mean of the placed cells on its nets, and",
        "# cells next to new cells only follow in later passes.",
        f"set new_cells [list {' '.join(tcl_name(name) for name, _, _ in patch.cells)}]",
        "set placed [dict create]",
        "for {set pass 0} {$pass < 8} {incr pass} {",
        "    foreach name $new_cells {",
        "        set inst [$block findInst $name]",
        "        set sum_x 0",
        "        set sum_y 0",
        "        set count 0",
        "        foreach iterm [$inst getITerms] {",
        "            set net [$iterm getNet]",
        "            if {$net eq \"NULL\" || [$net isSpecial]} { continue }",
        "            foreach other [$net getITerms] {",
        "                set neighbour [$other getInst]",
        "                if {$neighbour eq $inst} { continue }",
        "                set neighbour_name [$neighbour getName]",
        "                if {[lsearch -exact $new_cells $neighbour_name] >= 0 && ![dict exists $placed $neighbour_name]} { continue }",
        "                lassign [$neighbour getLocation] x y",
        "                incr sum_x $x",
        "                incr sum_y $y",
        "                incr count",
        "            }",
        "        }",
        "        if {!$count} { continue }",
        "        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]",
        "        $inst setPlacementStatus PLACED",
        "        dict set placed $name 1",
        "    }",
        "}",
        "foreach name $new_cells {",
        "    if {![dict exists $placed $name]} { error \"patch: no place for $name\" }",
        "}",
        f"puts \"patch: {len(patch.cells)} cells added, {len(removed)} removed, {len(rewires)} endpoints rewired\"",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--rare", type=int, default=32)
    parser.add_argument("--distance", type=float, default=0.1)
    parser.add_argument("--substitute", action=argparse.BooleanOptionalAction, default=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    holds = {}
    for item in arguments.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    old = Model(Netlist(arguments.old), cells, arguments.words, holds)
    new = Model(Netlist(arguments.new), cells, arguments.words, holds)
    old_points = old.endpoints(arguments.skip_port)
    new_points = new.endpoints(arguments.skip_port)
    common = sorted(set(old_points) & set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_new:
        raise SystemExit(f"eco_patch: {len(only_new)} endpoints of the new netlist are not in the routed one, "
                         f"such as {only_new[:5]}")
    changed = [key for key in common if old.value(old_points[key]) != new.value(new_points[key])]

    patch = Patch(old, new, arguments.prefix, arguments.rare)
    patch.new_points = new_points
    targets = {key: new.value(new_points[key]) for key in common}
    substitutions, remaining = ([], set(changed))
    if arguments.substitute:
        substitutions, remaining = find_substitutions(old, new, patch, targets, old_points, arguments.distance)
    rewires = {}
    for point, net, fixed in substitutions:
        patch.set_context(point)
        replacement = patch.old_net(net)
        for instance, pin in old.loads[point]:
            rewires[f"{instance}/{pin}"] = replacement
        print(f"eco_patch: {point} takes the new function of {net}, which fixes {fixed} endpoints")
    for key in sorted(remaining):
        patch.set_context(old_points[key])
        net = patch.old_net(new_points[key])
        if key.startswith("port:"):
            raise SystemExit(f"eco_patch: output {key[5:]} changed, which the edit list does not handle")
        rewires[chain_start(old, key, old_points[key])] = net
    instances, removed = apply_to(old, patch, rewires)

    # Check by simulation of the patched netlist
    patched = Model.__new__(Model)
    Model.__init__(patched, Patched(instances, old), cells, arguments.words, holds)
    points = patched.endpoints(arguments.skip_port)
    mismatched = [key for key in common if patched.value(points[key]) != new.value(new_points[key])]

    touched = set(patch.nets)
    for _, _, pins in patch.cells:
        touched |= set(pins.values())
    for key in rewires:
        instance, pin = key.rsplit("/", 1)
        touched.add(old.netlist.instances[instance][1][pin])
    for name in removed:
        touched |= set(old.netlist.instances[name][1].values())
    touched -= {"CONST0", "CONST1"}

    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master] += 1
    summary = [
        f"endpoints compared {len(common)}, changed {len(changed)}",
        f"cells added {len(patch.cells)}, cells removed {len(removed)}, nets added {len(patch.nets)}",
        f"endpoints rewired {len(rewires)}, mismatched after the patch {len(mismatched)}",
        f"nets touched {len(touched)}",
        f"substitution points {len(substitutions)}, endpoints left to cone copies {len(remaining)}",
        f"patterns {old.width}",
        "added: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
        "changed: " + ", ".join(changed[:12]) + (" ..." if len(changed) > 12 else ""),
    ]
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(summary) + "\n")
        for key in changed:
            stream.write(f"changed {key}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
        for name, master, _ in patch.cells:
            stream.write(f"added {name} {master}\n")
    for line in summary:
        print(f"eco_patch: {line}")
    if mismatched:
        raise SystemExit(f"eco_patch: {len(mismatched)} endpoints still differ, such as {mismatched[:5]}")
    write_edit(arguments.edit, patch, rewires, removed, summary[:4])


if __name__ == "__main__":
    main()
