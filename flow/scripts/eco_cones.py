#!/usr/bin/env python3
"""Functional patch for a routed database from the resynthesized netlist (see eco_slice.tcl)."""

import argparse
import hashlib
import heapq
import re
import sys
from collections import defaultdict

WIDTH = 16384  # random patterns a net carries
MASK = (1 << WIDTH) - 1
# Nets that are 1 (or 0) in fewer patterns than this are never matched by their patterns alone,
# since a rare function could equal another by chance.
SPARSE = 64


def random_word(key, seed):
    return int.from_bytes(hashlib.shake_128(f"{seed}:{key}".encode()).digest(WIDTH // 8), "little")


def popcount(value):
    return bin(value).count("1")


# CELLS
def kind_of(master):
    if re.match(r"(DFF|SDF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return "gate"


def compile_function(text):
    """A Liberty function of !, *, + and parentheses, as a Python function of the pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+&|^()]|\d", text)
    if "".join(tokens) != text.replace(" ", ""):
        raise ValueError(f"cannot read the function {text!r}")
    words = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            words.append(f"values[{token!r}]")
        elif token in "01":
            words.append("MASK" if token == "1" else "0")
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
    return eval(f"lambda values: ({' '.join(words)}) & MASK", {"MASK": MASK})


# Gates that add a term to an old function x: OR, AND and XOR with y, and AO21 or OA21 with y and z
RESUBSTITUTION = {
    "or": ("OR2x2_ASAP7_75t_L", ["A", "B"]),
    "and": ("AND2x2_ASAP7_75t_L", ["A", "B"]),
    "xor": ("XOR2x2_ASAP7_75t_L", ["A", "B"]),
    "ao": ("AO21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "oa": ("OA21x2_ASAP7_75t_L", ["A1", "A2", "B"]),
}

RESUBSTITUTION_FUNCTIONS = {"or": "A+B", "and": "A*B", "xor": "(A*!B)+(!A*B)", "ao": "(A1*A2)+B", "oa": "(A1*B)+(A2*B)"}


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.cells = {}  # instance: master
        self.places = {}
        self.pins = {}  # (instance, pin): net
        self.inputs = defaultdict(dict)  # instance: {pin: net}
        self.outputs = defaultdict(dict)
        self.drivers = {}  # net: (instance, pin), or (None, port)
        self.sinks = defaultdict(set)  # net: {(instance, pin)}, with (None, port) for output ports
        self.ports = {}  # port: (direction, net)
        self.masters = defaultdict(lambda: {"in": [], "out": {}})
        with open(path) as stream:
            for line in stream:
                kind, *fields = line.rstrip("\n").split("\t")
                if kind == "inst":
                    name, master, x, y = fields
                    self.cells[name] = master
                    self.places[name] = (int(x), int(y))
                elif kind == "pin":
                    inst, pin, direction, net = fields
                    self.connect(inst, pin, net, direction)
                elif kind == "port":
                    name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "in":
                        self.drivers[net] = (None, name)
                    else:
                        self.sinks[net].add((None, name))
                elif kind == "master":
                    name, pin, direction, function = fields
                    if direction == "out":
                        self.masters[name]["out"][pin] = function
                    else:
                        self.masters[name]["in"].append(pin)

    def connect(self, inst, pin, net, direction):
        self.pins[(inst, pin)] = net
        if direction == "out":
            self.outputs[inst][pin] = net
            if net in self.drivers and self.drivers[net] != (inst, pin):
                raise ValueError(f"net {net} has two drivers")
            self.drivers[net] = (inst, pin)
        else:
            self.inputs[inst][pin] = net
            self.sinks[net].add((inst, pin))

    def disconnect(self, inst, pin):
        net = self.pins.pop((inst, pin))
        if pin in self.outputs[inst]:
            del self.outputs[inst][pin]
            del self.drivers[net]
        else:
            del self.inputs[inst][pin]
            self.sinks[net].discard((inst, pin))
        return net

    def remove(self, inst):
        for pin in list(self.inputs[inst]) + list(self.outputs[inst]):
            self.disconnect(inst, pin)
        del self.cells[inst]

    def kind(self, inst):
        return kind_of(self.cells[inst])


class Simulator:
    """Values of every net over WIDTH random patterns. Registers, macros, clock gates and input ports
    are the sources, keyed by name, so that both netlists see the same values."""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.masters[master]["out"][pin])
        return self.functions[key]

    def source(self, net):
        """The value of a net that no gate drives, or None."""
        netlist = self.netlist
        if net not in netlist.drivers:
            return 0
        inst, pin = netlist.drivers[net]
        if inst is None:
            return random_word(f"port {pin}", self.seed)
        kind = netlist.kind(inst)
        if kind == "flop":
            state = random_word(f"flop {inst}", self.seed)
            return state if pin == "Q" else ~state & MASK
        if kind == "clock_gate":
            return random_word(f"gate {inst}", self.seed)
        if kind == "macro":
            return random_word(f"macro {inst} {pin}", self.seed)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            value = self.source(top)
            if value is not None:
                self.values[top] = value
                stack.pop()
                continue
            inst, pin = self.netlist.drivers[top]
            pending = [other for other in self.netlist.inputs[inst].values() if other not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise ValueError(f"combinational loop through {inst}")
                stack.extend(pending)
                continue
            master = self.netlist.cells[inst]
            inputs = {name: self.values[other] for name, other in self.netlist.inputs[inst].items()}
            for name in self.netlist.masters[master]["in"]:
                inputs.setdefault(name, 0)
            self.values[top] = self.function(master, pin)(inputs)
            stack.pop()
        return self.values[net]


def endpoints(netlist):
    """{key: net} for what the logic feeds: register and clock-gate inputs, macro inputs, output ports.
    Scan inputs and scan outputs are left out, since synthesis has no chains."""
    found = {}
    for inst, master in netlist.cells.items():
        kind = kind_of(master)
        if kind == "flop" and "D" in netlist.inputs[inst]:
            found[("D", inst)] = netlist.inputs[inst]["D"]
        elif kind == "clock_gate":
            for pin, net in netlist.inputs[inst].items():
                if pin != "CLK":
                    found[(pin, inst)] = net
        elif kind == "macro":
            for pin, net in netlist.inputs[inst].items():
                if pin != "clk":
                    found[(pin, inst)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "out" and not port.startswith("scan_out"):
            found[("port", port)] = net
    return found


# PATCH
class Patch:
    def __init__(self, database, synthesized, seed, slack=None, min_slack=None):
        self.database = database
        self.synthesized = synthesized
        # Setup slack of each database net on the routed database (ps). A net with less than
        # min_slack is not reused as the input of new logic: the new netlist's own cone is copied
        # further back instead, down to nets early enough to take it.
        self.slack = slack or {}
        self.min_slack = min_slack
        functions = {}
        self.old = Simulator(database, functions, seed)
        self.new = Simulator(synthesized, functions, seed)
        # Every match is confirmed on patterns of a second seed
        self.old_second = Simulator(database, functions, seed + "-second")
        self.new_second = Simulator(synthesized, functions, seed + "-second")
        self.copied = {}  # synthesized net: database net
        self.created = []  # (instance, master, synthesized instance)
        self.flops = []
        self.lines = []
        self.count = 0
        self.index = defaultdict(list)
        for net, (inst, pin) in database.drivers.items():
            if inst is not None and database.kind(inst) in ("clock_gate",):
                continue
            value = self.old.value(net)
            if SPARSE <= popcount(value) <= WIDTH - SPARSE:
                self.index[value].append(net)
        self.pinned = set()  # database nets reused as they are
        self.rectified = set()  # database nets whose gate now computes a new function
        self.tainted = set()  # database nets behind a rewired gate, whose function may have changed
        self.reused = []  # (database gate, synthesized gate)
        self.changed = set()
        self.resubstituted = 0
        # Rewiring an old gate in place changes everything behind it. It is allowed where no reused
        # net and no unchanged endpoint lies behind the gate, and nets behind it are not reused later.
        self.rectify_allowed = True

    def prepare(self, changed):
        """Patterns under which every endpoint of both netlists agrees. Under them a net of the new
        netlist that lies behind a change still equals its old counterpart, so the old gate can be
        kept in place and only its inputs moved."""
        database, synthesized = self.database, self.synthesized
        before, after = endpoints(database), endpoints(synthesized)
        self.agree = MASK
        for key in after.keys() & before.keys():
            self.agree &= ~(self.old.value(before[key]) ^ self.new.value(after[key]))
        count = popcount(self.agree)
        self.needed = {self.new.value(net) for net in synthesized.drivers}
        self.narrow = defaultdict(list)
        for net, (inst, _) in database.drivers.items():
            if inst is None or database.kind(inst) != "gate" or len(database.outputs[inst]) != 1:
                continue
            value = self.old.value(net) & self.agree
            if SPARSE <= popcount(value) <= count - SPARSE:
                self.narrow[value].append(net)
        self.changed = set(changed)
        self.narrow_all = defaultdict(list)
        for net, (inst, _) in database.drivers.items():
            if inst is not None and database.kind(inst) == "clock_gate":
                continue
            value = self.old.value(net) & self.agree
            if SPARSE <= popcount(value) <= count - SPARSE:
                self.narrow_all[value].append(net)
        return count

    def obsolete(self, net):
        return self.old.value(net) not in self.needed

    def same_function(self, database_gate, synthesized_gate):
        old = self.database.masters[self.database.cells[database_gate]]
        new = self.synthesized.masters[self.synthesized.cells[synthesized_gate]]
        return old["out"] == new["out"] and sorted(old["in"]) == sorted(new["in"])

    def rectifiable(self, net, synthesized_gate):
        """The gate that drives this database net may take the new function: it computes the same
        function of its pins, and everything that reads it changes too."""
        database = self.database
        gate, _ = database.drivers[net]
        if net in self.pinned or net in self.rectified or net in self.tainted or not self.obsolete(net):
            return False
        if not self.same_function(gate, synthesized_gate):
            return False
        return self.fanout(net) is not None

    def fanout(self, net):
        """The database nets behind this one up to registers, or None where a reused net, an output
        port or an unchanged endpoint lies behind it."""
        database = self.database
        seen, stack = {net}, [net]
        while stack:
            top = stack.pop()
            for inst, pin in database.sinks[top]:
                if inst is None:
                    return None
                if database.kind(inst) == "gate":
                    for other in database.outputs[inst].values():
                        if other in self.pinned:
                            return None
                        if other not in seen:
                            seen.add(other)
                            stack.append(other)
                elif (pin, inst) not in self.changed:
                    return None
            if len(seen) > 20000:
                return None
        return seen

    def name(self, reference, what):
        self.count += 1
        scope = reference.rsplit("/", 1)[0] + "/" if "/" in reference else ""
        return f"{scope}eco_{what}{self.count}"

    def early(self, net):
        """The net leaves room for new logic behind it."""
        if self.min_slack is None:
            return True
        return self.slack.get(net, float("inf")) >= self.min_slack

    def best(self, candidates):
        """The net to reuse: early enough, driven by logic rather than by a repair buffer, then with
        fewest sinks."""
        database = self.database

        def rank(net):
            inst, _ = database.drivers[net]
            buffered = inst is not None and database.masters[database.cells[inst]]["out"].get("Y") == "A"
            return (buffered, len(database.sinks[net]), net)

        candidates = [net for net in candidates
                      if net not in self.rectified and net not in self.tainted and self.early(net)]
        return min(candidates, key=rank) if candidates else None

    def copy(self, net):
        """The database net that carries the synthesized net, copying its logic where none does."""
        if net in self.copied:
            return self.copied[net]
        synthesized, database = self.synthesized, self.database
        if net not in synthesized.drivers:
            raise ValueError(f"synthesized net {net} has no driver")
        inst, pin = synthesized.drivers[net]
        if inst is None:
            result = database.ports[pin][1]
        elif synthesized.kind(inst) in ("flop", "macro", "clock_gate") and inst in database.cells:
            result = database.outputs[inst].get(pin)
            if result is None:
                raise ValueError(f"{inst}/{pin} drives nothing in the database")
        elif synthesized.kind(inst) == "flop":
            result = self.add_flop(inst, pin)
        else:
            value = self.new.value(net)
            second = self.new_second.value(net)
            result = self.best([other for other in self.index.get(value, []) if self.old_second.value(other) == second])
            if result is not None:
                self.pinned.add(result)
            else:
                result = self.resubstitute(net)
            if result is not None:
                pass
            elif len(synthesized.outputs[inst]) == 1 and synthesized.kind(inst) == "gate":
                for candidate in self.narrow.get(value & self.agree, []):
                    if self.rectify_allowed and self.rectifiable(candidate, inst):
                        result = self.rectify(candidate, inst)
                        break
            if result is None:
                result = self.add_gate(inst, pin)
        self.copied[net] = result
        return result

    def cost(self, net, limit=4):
        """Gates needed to bring a synthesized net into the database, up to limit."""
        if net in self.copied:
            return 0
        synthesized = self.synthesized
        if net not in synthesized.drivers:
            return limit + 1
        inst, pin = synthesized.drivers[net]
        if inst is None or (synthesized.kind(inst) in ("flop", "macro") and inst in self.database.cells):
            return 0
        if synthesized.kind(inst) not in ("gate", "flop"):
            return limit + 1
        second = self.new_second.value(net)
        if self.best([other for other in self.index.get(self.new.value(net), []) if self.old_second.value(other) == second]) is not None:
            return 0
        total = 1
        for source in ([synthesized.inputs[inst]["D"]] if synthesized.kind(inst) == "flop" else synthesized.inputs[inst].values()):
            total += self.cost(source, limit - total)
            if total > limit:
                break
        return total

    def available(self, net):
        """Nets of the synthesized cone behind this one, with what each costs to bring in."""
        synthesized = self.synthesized
        seen, queue, found = {net}, [net], []
        while queue and len(seen) < 400:
            top = queue.pop(0)
            inst, _ = synthesized.drivers.get(top, (None, None))
            if inst is None or synthesized.kind(inst) != "gate":
                continue
            for source in synthesized.inputs[inst].values():
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        for other in sorted(seen - {net}):
            cost = self.cost(other)
            if cost <= 3:
                found.append((cost, other, self.new.value(other)))
        return sorted(found, key=lambda entry: (entry[0], entry[1]))[:120]

    def resubstitute(self, net):
        """The new function as one gate over its old counterpart and one or two nets of its cone,
        where the revision only adds a term to logic that stays."""
        value = self.new.value(net)
        counterparts = [other for other in self.narrow_all.get(value & self.agree, [])
                        if other not in self.rectified and other not in self.tainted and self.early(other)]
        if not counterparts:
            return None
        old = self.best(counterparts)
        if old is None:
            return None
        previous = self.old.value(old)
        on, off = value & ~previous, previous & ~value
        candidates = self.available(net)
        found = []
        if not off:
            ons = [entry for entry in candidates if entry[2] & on == on]
            found += [(1 + y[0], "or", [old, y[1]]) for y in ons if y[2] & ~value & MASK == 0]
            for i, y in enumerate(ons):
                for z in ons[i + 1:]:
                    if y[2] & z[2] & ~value & MASK == 0:
                        found.append((1 + y[0] + z[0], "ao", [y[1], z[1], old]))
        if not on:
            clear = [entry for entry in candidates if entry[2] & off == 0]
            found += [(1 + y[0], "and", [old, y[1]]) for y in clear if y[2] & value == value]
            for i, y in enumerate(clear):
                for z in clear[i + 1:]:
                    if (y[2] | z[2]) & value == value:
                        found.append((1 + y[0] + z[0], "oa", [y[1], z[1], old]))
        if on and off:
            found += [(1 + y[0], "xor", [old, y[1]]) for y in candidates if y[2] == on | off]
        second = self.new_second.value(net)

        def value_of(source):
            return self.old_second.value(source) if source == old else self.new_second.value(source)

        def confirmed(entry):
            values = [value_of(source) for source in entry[2]]
            form = entry[1]
            if form == "or":
                result = values[0] | values[1]
            elif form == "and":
                result = values[0] & values[1]
            elif form == "xor":
                result = values[0] ^ values[1]
            elif form == "ao":
                result = (values[0] & values[1]) | values[2]
            else:
                result = (values[0] | values[1]) & values[2]
            return result == second

        found = [entry for entry in sorted(found, key=lambda entry: (entry[0], entry[1], entry[2])) if confirmed(entry)]
        if not found:
            return None
        cost, form, sources = found[0]
        if cost > 6:
            return None
        self.pinned.add(old)
        master, pins = RESUBSTITUTION[form]
        inputs = [old if source == old else self.copy(source) for source in sources]
        name = self.name(self.synthesized.drivers[net][0], "cell")
        output = self.name(self.synthesized.drivers[net][0], "net")
        self.created.append((name, master, form))
        self.resubstituted += 1
        self.lines.append(("gate", name, master))
        self.lines.append(("net", output))
        self.lines.append(("connect", name, "Y", output))
        self.database.cells[name] = master
        if master not in self.database.masters:
            self.database.masters[master] = {"in": pins, "out": {"Y": RESUBSTITUTION_FUNCTIONS[form]}}
        self.database.connect(name, "Y", output, "out")
        for pin, source in zip(pins, inputs):
            self.lines.append(("connect", name, pin, source))
            self.database.connect(name, pin, source, "in")
        return output

    def rectify(self, net, synthesized_gate):
        database = self.database
        gate, _ = database.drivers[net]
        self.tainted |= self.fanout(net) - {net}
        self.rectified.add(net)
        self.copied[self.synthesized.outputs[synthesized_gate][next(iter(self.synthesized.outputs[synthesized_gate]))]] = net
        self.reused.append((gate, synthesized_gate))
        for pin, source in self.synthesized.inputs[synthesized_gate].items():
            target = self.copy(source)
            if database.inputs[gate].get(pin) != target:
                database.disconnect(gate, pin)
                database.connect(gate, pin, target, "in")
                self.lines.append(("disconnect", gate, pin))
                self.lines.append(("connect", gate, pin, target))
        return net

    def add_gate(self, inst, pin):
        synthesized = self.synthesized
        master = synthesized.cells[inst]
        if synthesized.kind(inst) not in ("gate", "tie"):
            raise ValueError(f"cannot copy {inst} ({master})")
        name = self.name(inst, "cell")
        outputs = {}
        for out_pin, out_net in synthesized.outputs[inst].items():
            outputs[out_pin] = self.name(inst, "net")
            self.copied[out_net] = outputs[out_pin]
        inputs = {in_pin: self.copy(in_net) for in_pin, in_net in synthesized.inputs[inst].items()}
        self.created.append((name, master, inst))
        self.lines.append(("gate", name, master))
        for out_pin, out_net in outputs.items():
            self.lines.append(("net", out_net))
            self.lines.append(("connect", name, out_pin, out_net))
            self.database.connect(name, out_pin, out_net, "out")
        for in_pin, in_net in inputs.items():
            self.lines.append(("connect", name, in_pin, in_net))
            self.database.connect(name, in_pin, in_net, "in")
        self.database.cells[name] = master
        self.database.masters.setdefault(master, synthesized.masters[master])
        return outputs[pin]

    def add_flop(self, inst, pin):
        """A register that the database lacks keeps its synthesized name. Its data input is copied once
        the register stands, since its own output may lie in that cone."""
        synthesized = self.synthesized
        master = synthesized.cells[inst]
        output = self.name(inst, "net")
        self.copied[synthesized.outputs[inst][pin]] = output
        self.database.cells[inst] = master
        self.database.connect(inst, pin, output, "out")
        self.lines.append(("flop", inst, master))
        self.lines.append(("net", output))
        self.lines.append(("connect", inst, pin, output))
        self.flops.append(inst)
        data = self.copy(synthesized.inputs[inst]["D"])
        self.lines.append(("connect", inst, "D", data))
        self.database.connect(inst, "D", data, "in")
        return output

    def rewire(self, sink, net):
        """Moves the sink to the new net. Buffers that feed only this sink (hold and repair buffers
        on its data input) stay in front of it, and the new net drives the first of them."""
        database = self.database
        inst, pin = sink
        old = database.pins[sink] if inst is not None else database.ports[pin][1]
        while True:
            driver, driver_pin = database.drivers.get(old, (None, None))
            if driver is None or database.kind(driver) != "gate":
                break
            function = database.masters[database.cells[driver]]["out"].get(driver_pin)
            if function != "A" or database.sinks[old] != {sink}:
                break
            sink, old = (driver, "A"), database.inputs[driver]["A"]
        if old == net:
            return sink
        if sink[0] is None:
            raise ValueError(f"output port {sink[1]} would need its own driver")
        database.disconnect(*sink)
        database.connect(sink[0], sink[1], net, "in")
        self.lines.append(("disconnect", *sink))
        self.lines.append(("connect", *sink, net))
        return sink

    def sweep(self, keep):
        """Removes gates, buffers and ties that no longer drive anything."""
        database = self.database
        removed = []
        changed = True
        while changed:
            changed = False
            for inst in list(database.cells):
                if inst in keep or database.kind(inst) not in ("gate", "tie") or not database.outputs[inst]:
                    continue
                if all(not database.sinks[net] for net in database.outputs[inst].values()):
                    database.remove(inst)
                    removed.append(inst)
                    self.lines.append(("remove", inst))
                    changed = True
        return removed


class Substitution:
    """Old nets whose readers take a new function of the revision's netlist, where that alone corrects
    changed endpoints and leaves every other endpoint as it was. A revision that changes a few signals
    is then patched at those signals, and the logic behind them stays in place."""

    def __init__(self, patch, before, after, changed):
        self.patch = patch
        self.database = patch.database
        # Each substitution must hold on the patterns of both seeds
        self.seeds = [(patch.old, patch.new), (patch.old_second, patch.new_second)]
        self.seed = 0
        self.all_targets = [{key: new.value(after[key]) for key in changed} for _, new in self.seeds]
        self.all_current = [{}, {}]  # database net: value after the substitutions so far
        self.targets = self.all_targets[0]
        self.current = self.all_current[0]
        self.levels = {}
        self.safe_memo = {}
        self.endpoint_of = {}  # (instance, pin) or (None, port): endpoint key
        for key in before:
            pin, inst = key
            self.endpoint_of[(None, inst) if pin == "port" else (inst, pin)] = key
        self.index = defaultdict(list)  # synthesized value on the agreeing patterns: nets
        for net, (inst, _) in patch.synthesized.drivers.items():
            if inst is None or patch.synthesized.kind(inst) != "gate":
                continue
            self.index[patch.new.value(net) & patch.agree].append(net)
        self.applied = 0

    def use(self, seed):
        self.seed = seed
        self.targets = self.all_targets[seed]
        self.current = self.all_current[seed]

    def value(self, net):
        if net in self.current:
            return self.current[net]
        return self.seeds[self.seed][0].value(net)

    def level(self, net):
        database, levels = self.database, self.levels
        stack = [net]
        while stack:
            top = stack[-1]
            if top in levels:
                stack.pop()
                continue
            inst, _ = database.drivers.get(top, (None, None))
            if inst is None or database.kind(inst) != "gate":
                levels[top] = 0
                stack.pop()
                continue
            pending = [other for other in database.inputs[inst].values() if other not in levels]
            if pending:
                stack.extend(pending)
                continue
            levels[top] = 1 + max([levels[other] for other in database.inputs[inst].values()] or [0])
            stack.pop()
        return levels[net]

    def endpoint_value(self, key, sink, overrides, pins):
        if sink in pins:
            return pins[sink]
        inst, pin = sink
        net = self.database.pins[sink] if inst is not None else self.database.ports[pin][1]
        return overrides.get(net, self.value(net))

    def differs(self, key):
        pin, inst = key
        sink = (None, inst) if pin == "port" else (inst, pin)
        return self.endpoint_value(key, sink, {}, {}) != self.targets[key]

    def safe(self, net):
        """Every endpoint behind this net is a changed one that still differs."""
        if net in self.safe_memo:
            return self.safe_memo[net]
        database = self.database
        order, stack, seen = [], [net], {net}
        while stack:
            top = stack.pop()
            order.append(top)
            for inst, pin in database.sinks[top]:
                if inst is not None and database.kind(inst) == "gate":
                    for other in database.outputs[inst].values():
                        if other not in seen and other not in self.safe_memo:
                            seen.add(other)
                            stack.append(other)
            if len(seen) > 5000:
                self.safe_memo[net] = False
                return False
        result = True
        for top in order:
            for inst, pin in database.sinks[top]:
                key = self.endpoint_of.get((inst, pin))
                if key is not None:
                    if key not in self.targets or not self.differs(key):
                        result = False
                elif inst is None or database.kind(inst) != "gate":
                    result = False
                else:
                    for other in database.outputs[inst].values():
                        if self.safe_memo.get(other) is False:
                            result = False
            if not result:
                break
        self.safe_memo[net] = result
        return result

    def evaluate(self, pins):
        """Endpoints fixed and broken when each sink in pins reads the given value: (fixed, changed
        nets with their values, endpoint values), or None where an endpoint breaks or a reused net
        would change."""
        database, patch = self.database, self.patch
        overrides, heap, queued = {}, [], set()
        reached = {}
        for sink in pins:
            inst, pin = sink
            key = self.endpoint_of.get(sink)
            if key is not None:
                reached[key] = sink
            elif inst not in queued:
                queued.add(inst)
                heapq.heappush(heap, (self.level(next(iter(database.outputs[inst].values()))), inst))
        while heap:
            _, inst = heapq.heappop(heap)
            master = database.cells[inst]
            inputs = {}
            for name, net in database.inputs[inst].items():
                inputs[name] = pins.get((inst, name), overrides.get(net, self.value(net)) if net in overrides else self.value(net))
            for name in database.masters[master]["in"]:
                inputs.setdefault(name, 0)
            for out_pin, out_net in database.outputs[inst].items():
                try:
                    result = patch.old.function(master, out_pin)(inputs)
                except KeyError:
                    return None  # a latch, whose function reads its own state
                if result == overrides.get(out_net, self.value(out_net)):
                    continue
                if out_net in patch.pinned:
                    return None
                overrides[out_net] = result
                for sink in database.sinks[out_net]:
                    key = self.endpoint_of.get(sink)
                    if key is not None:
                        reached[key] = sink
                    elif sink[0] is not None and database.kind(sink[0]) == "gate" and sink[0] not in queued:
                        queued.add(sink[0])
                        heapq.heappush(heap, (self.level(next(iter(database.outputs[sink[0]].values()))), sink[0]))
                    elif sink[0] is None or database.kind(sink[0]) != "gate":
                        return None
                if len(overrides) > 20000:
                    return None
        fixed = set()
        values = {}
        for key, sink in reached.items():
            before = self.endpoint_value(key, sink, {}, {})
            after = self.endpoint_value(key, sink, overrides, pins)
            values[key] = after
            if key not in self.targets:
                if after != before:
                    return None
            elif after == self.targets[key] and before != self.targets[key]:
                fixed.add(key)
            elif before == self.targets[key] and after != before:
                return None
            elif after != before and popcount(after ^ self.targets[key]) >= popcount(before ^ self.targets[key]):
                return None
        return fixed, overrides, values

    def candidates(self):
        """(old net, synthesized net, readers) for old nets in the cones of endpoints that differ."""
        database, patch = self.database, self.patch
        differing = [key for key in self.targets if self.differs(key)]
        cone, stack = set(), []
        for pin, inst in differing:
            sink = (None, inst) if pin == "port" else (inst, pin)
            net = database.pins[sink] if inst is not None and pin != "port" else database.ports[inst][1]
            stack.append(net)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            inst, _ = database.drivers.get(net, (None, None))
            if inst is not None and database.kind(inst) == "gate":
                stack.extend(database.inputs[inst].values())
        found = []
        for net in sorted(cone):
            if net in patch.tainted or net not in database.drivers:
                continue
            value = self.value(net)
            replacements = [other for other in self.index.get(value & patch.agree, [])
                            if patch.new.value(other) != value]
            if not replacements:
                continue
            sinks = sorted((sink for sink in database.sinks[net] if sink[0] is not None), key=str)
            narrow = [sink for sink in sinks
                      if (sink in self.endpoint_of and self.endpoint_of[sink] in self.targets)
                      or (sink not in self.endpoint_of and database.kind(sink[0]) == "gate"
                          and all(self.safe(other) for other in database.outputs[sink[0]].values()))]
            for other in sorted(replacements)[:6]:
                for chosen in ([sinks, narrow] if narrow and narrow != sinks else [sinks]):
                    found.append((net, other, tuple(chosen)))
        return found

    def behind(self, sinks):
        """The database nets behind the given readers, up to registers, or None if too many."""
        database = self.database
        seen, stack = set(), [sink[0] for sink in sinks if sink[0] is not None and database.kind(sink[0]) == "gate"]
        while stack:
            inst = stack.pop()
            for net in database.outputs[inst].values():
                if net in seen:
                    continue
                seen.add(net)
                if len(seen) > 50000:
                    return None
                stack.extend(other for other, _ in database.sinks[net]
                             if other is not None and database.kind(other) == "gate")
        return seen

    def check(self, other, sinks):
        """The substitution on the first seed's patterns, confirmed on the second's."""
        results = []
        for seed, (_, new) in enumerate(self.seeds):
            self.use(seed)
            result = self.evaluate({sink: new.value(other) for sink in sinks})
            if result is None or not result[0]:
                self.use(0)
                return None
            # an endpoint corrected on the first seed's patterns is exact on the second's too
            if seed and any(result[2][key] != self.targets[key] for key in results[0][0]):
                self.use(0)
                return None
            results.append(result)
        self.use(0)
        return results

    def run(self, limit):
        """Greedy: the substitution that fixes most endpoints for the fewest new gates, until none
        fixes one."""
        patch, database = self.patch, self.database
        scored = []
        for net, other, sinks in self.candidates():
            result = self.evaluate({sink: patch.new.value(other) for sink in sinks})
            if result is None or not result[0]:
                continue
            cost = patch.cost(other, limit=8)
            heapq.heappush(scored, (-(4 * len(result[0]) - cost), net, other, sinks))
        while scored and self.applied < limit:
            score, net, other, sinks = heapq.heappop(scored)
            if net in patch.tainted or any(sink[0] in database.cells and database.pins.get(sink) != net for sink in sinks):
                continue
            results = self.check(other, sinks)
            if results is None:
                continue
            cost = patch.cost(other, limit=8)
            now = -(4 * len(results[0][0]) - cost)
            if scored and now > scored[0][0]:
                heapq.heappush(scored, (now, net, other, sinks))
                continue
            fixed, overrides, values = results[0]
            # Everything behind the moved readers may change, on patterns that neither seed drew
            behind = self.behind(sinks)
            if behind is None or behind & patch.pinned:
                continue
            patch.tainted |= behind
            target = patch.copy(other)
            if target in overrides or target == net:
                raise ValueError(f"substitution of {net} reads its own fan-out")
            for inst, pin in sinks:
                database.disconnect(inst, pin)
                database.connect(inst, pin, target, "in")
                patch.lines.append(("disconnect", inst, pin))
                patch.lines.append(("connect", inst, pin, target))
            for seed, (_, new) in enumerate(self.seeds):
                self.all_current[seed].update(results[seed][1])
                self.all_current[seed][target] = new.value(other)
            self.safe_memo = {}
            self.applied += 1
            print(f"ECO substitution: {len(sinks)} readers of {net} take {other} ({len(fixed)} endpoints corrected)")
        self.use(0)
        return [key for key in self.targets if self.differs(key)]


class CheckFailed(Exception):
    pass


def attempt(args, substitutions):
    """One patch of the database dump towards the synthesized netlist, checked on two further seeds."""
    database = Netlist(args.database)
    synthesized = Netlist(args.synthesized)
    slack = {}
    if args.slack:
        with open(args.slack) as stream:
            for line in stream:
                net, value = line.rstrip("\n").split("\t")
                slack[net] = float(value)
    patch = Patch(database, synthesized, args.seed, slack, args.min_slack if args.slack else None)

    # CHANGED REGISTERS
    before, after = endpoints(database), endpoints(synthesized)
    missing = sorted(key for key in before.keys() - after.keys() if key[1] in synthesized.cells or key[0] == "port")
    gone = sorted(key for key in before.keys() - after.keys() if key not in missing)
    if missing or gone:
        for key in missing + gone:
            print(f"ECO endpoint only in the database: {key[1]}/{key[0]}")
        sys.exit("the new netlist lacks endpoints of the database")
    changed = [key for key in sorted(after.keys() & before.keys())
               if patch.new.value(after[key]) != patch.old.value(before[key])]
    added = sorted(key for key in after.keys() - before.keys())
    for key in changed:
        print(f"ECO changed: {key[1]}/{key[0]}")
    for key in added:
        print(f"ECO added: {key[1]}/{key[0]}")

    # SUBSTITUTIONS
    # Readers of old nets moved to new functions where that alone corrects endpoints; copying a cone
    # whole is left for the endpoints that still differ.
    print(f"ECO patterns on which both netlists agree: {patch.prepare(changed)} of {WIDTH}")
    patch.rectify_allowed = False
    substitution = Substitution(patch, before, after, changed)
    remaining = substitution.run(substitutions)
    print(f"ECO substitutions: {substitution.applied}, endpoints still to correct: {len(remaining)} of {len(changed)}")
    patch.rectify_allowed = True
    patch.changed = set(remaining)

    # CONES
    for pin, inst in remaining:
        target = patch.copy(after[(pin, inst)])
        sink = (None, inst) if pin == "port" else (inst, pin)
        moved = patch.rewire(sink, target)
        if moved != sink:
            print(f"ECO {inst}/{pin} keeps its buffers, {moved[0]}/{moved[1]} is rewired")
    # Registers that the database lacks are added where a copied cone reads them. The others have
    # no load in the new netlist either, and the flow removed them from the database as dead logic.
    for pin, inst in added:
        if pin != "D" or synthesized.kind(inst) != "flop":
            sys.exit(f"{inst}/{pin} is new and not a register's data input")
        if inst not in patch.flops:
            print(f"ECO left out, as in the database: {inst}")
    removed = patch.sweep({name for name, _, _ in patch.created})

    # CHECK
    # The patched database must give every endpoint the new netlist's value, on two seeds that
    # nothing above has drawn.
    for seed in (args.seed + "-check", args.seed + "-recheck"):
        functions = {}
        old, new = Simulator(database, functions, seed), Simulator(synthesized, functions, seed)
        now = endpoints(database)
        wrong = [key for key in after if (key in now or key in before or key[1] in patch.flops)
                 and (key not in now or old.value(now[key]) != new.value(after[key]))]
        if wrong:
            for key in wrong[:20]:
                print(f"ECO still differs: {key[1]}/{key[0]}")
            raise CheckFailed(f"{len(wrong)} endpoints still differ after the patch (seed {seed})")
    return patch, changed, removed


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="netlist dump of the routed database")
    parser.add_argument("synthesized", help="netlist dump of the new synthesis")
    parser.add_argument("patch", help="patch to write, one edit a line")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--substitutions", type=int, default=200, help="most substitutions tried, 0 for none")
    parser.add_argument("--slack", help="setup slack of each database net, ps (net, tab, slack)")
    parser.add_argument("--min-slack", type=float, default=100.0,
                        help="least slack of a database net that new logic may take as input, ps")
    args = parser.parse_args()

    # A substitution is judged on sampled patterns. Where the check then finds an endpoint wrong,
    # the patch is made again from the start with whole cones only, which the check must pass.
    try:
        patch, changed, removed = attempt(args, args.substitutions)
    except CheckFailed as failure:
        if not args.substitutions:
            sys.exit(str(failure))
        print(f"ECO check failed with substitutions ({failure}); patching with whole cones only")
        try:
            patch, changed, removed = attempt(args, 0)
        except CheckFailed as again:
            sys.exit(str(again))

    with open(args.patch, "w") as stream:
        for line in patch.lines:
            stream.write("\t".join(line) + "\n")
    gates = len(patch.created)
    print(f"ECO registers changed: {len(changed)}, added: {len(patch.flops)}")
    print(f"ECO gates added: {gates} ({patch.resubstituted} on top of an old function), rewired in place: {len(patch.reused)},"
          f" removed: {len(removed)}")


if __name__ == "__main__":
    main()
