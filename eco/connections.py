#!/usr/bin/env python3
"""Writes the connection table of the ECO patch from the netlist of the base revision's routed top."""

import argparse
import collections
import gzip
import itertools
import random
import re
import sys

EXPERTS = 8
TOKEN_W = 12
KEY_W = TOKEN_W + 3
HEAD_W = TOKEN_W + 1
COUNT_W = 16

# bits of rows_current + 1 that the base's incrementer holds as a net, and bits whose inverted carry it holds
SUM_BITS = (0, 1, 5, 8, 11, 14, 15)
CARRY_BITS = (1, 3, 4, 5, 7, 8, 10, 11, 13)

# scan links of the flops, which join modules in chain order
SCAN_PINS = ("SI", "SE")

SAMPLES = 1024
MASK = (1 << SAMPLES) - 1


class Failure(Exception):
    pass


def read_libraries(paths):
    """Pin directions and output functions of every cell in the libraries."""
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if cell is None or pin is None:
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    directions[cell][pin] = found.group(1)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found:
                    functions[cell][pin] = found.group(1)
    if not directions:
        raise Failure("the libraries name no cell")
    return directions, functions


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        self.cells = {}
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*)\bendmodule", text, re.S)
        if not body:
            raise Failure(f"{path} holds no module")
        for statement in body.group(1).split(";"):
            found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found or found.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", found.group(3)):
                if net:
                    pins[pin] = net.lstrip("\\")
            # fill and tap cells have no library and no signal pin
            if master not in directions:
                if pins:
                    raise Failure(f"cell {name} is a {master}, which no library given holds")
                continue
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = collections.defaultdict(list)
        for name in self.cells:
            found = re.match(r"(.*?)\$_\w+_$", name)
            if found:
                self.registers[found.group(1)].append(name)

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise Failure(f"{len(found)} registers are named {name}")
        return found[0]

    def net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            raise Failure(f"{cell}/{pin} is on no net")
        return net

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "input"}

    def is_register(self, name):
        # registers and macros cut every cone
        functions = self.functions[self.cells[name][0]].values()
        return not functions or any(function in ("IQ", "IQN") for function in functions)

    def cone(self, net, within):
        """Nets in the fan-in of net up to registers and cells that within() refuses."""
        seen = []
        pending = [net]
        done = set()
        while pending:
            net = pending.pop()
            if net in done:
                continue
            done.add(net)
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None or self.is_register(driver[0]) or not within(driver[0]):
                continue
            pending += list(self.inputs(driver[0]).values())
        return seen


class Simulation:
    """Bit-parallel values of nets over SAMPLES random states, cut at registers, ports and macros."""

    def __init__(self, netlist, seed, rewired=None):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.rewired = rewired or {}
        self.cuts = {}
        self.values = {}
        self.compiled = {}

    def set(self, net, value):
        self.cuts[net] = self.values[net] = value & MASK

    def moved(self, moves):
        """The same states with input pins moved to other nets, given as {(cell, pin): net}."""
        other = Simulation(self.netlist, 0, {**self.rewired, **moves})
        other.cuts = dict(self.cuts)
        other.values = dict(self.cuts)
        other.compiled = self.compiled
        return other

    def evaluate(self, function, inputs):
        if function not in self.compiled:
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda pin: f'v["{pin.group(1)}"]', function)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[function] = eval("lambda v: " + text)
        return self.compiled[function](inputs) & MASK

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            function = None
            if driver is not None and not self.netlist.is_register(driver[0]):
                master, pins = self.netlist.cells[driver[0]]
                function = self.netlist.functions[master].get(driver[1])
            if function is None:
                self.set(net, self.random.getrandbits(SAMPLES))
                stack.pop()
                continue
            inputs = {pin: self.rewired.get((driver[0], pin), value) for pin, value in self.netlist.inputs(driver[0]).items()}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack += missing
                continue
            self.values[net] = self.evaluate(function, {pin: self.values[value] for pin, value in inputs.items()})
            stack.pop()
        return self.values[net]


def single_input_polarity(netlist, cell):
    """1 for a buffer, 0 for an inverter, None for any other cell."""
    inputs = netlist.inputs(cell)
    if len(inputs) != 1 or netlist.is_register(cell):
        return None
    [pin] = inputs
    return gate_function(netlist, cell, {pin: 1}) & 1


def unique(found, what):
    if len(found) != 1:
        raise Failure(f"{len(found)} nets are {what}: {', '.join(sorted(found)[:6])}")
    return found[0]


def module_of(cell):
    return cell.split(".")[0] if "." in cell else ""


def find_pass_end(netlist):
    # Of the merge's outputs only the pass end is read by the pass module, the pops through a top-level OR.
    found = []
    for net, (driver, pin) in netlist.driver.items():
        if module_of(driver) == "u_merge" and any(module_of(load) == "u_pass" and pin not in SCAN_PINS
                                                  for load, pin in netlist.loads[net]):
            found.append(net)
    return unique(found, "driven by the merge and read by the pass module")


def find_pops(netlist):
    # pop[e] is the merge output behind credit_return[e], seen through the credit module and top-level buffers
    pops = []
    for expert in range(EXPERTS):
        credit = netlist.register(f"u_credit.credit_return[{expert}]")
        cone = netlist.cone(netlist.net(credit, "D"), lambda cell: module_of(cell) in ("u_credit", ""))
        found = [net for net in cone if net in netlist.driver and module_of(netlist.driver[net][0]) == "u_merge"]
        pops.append(unique(found, f"merge outputs behind credit_return[{expert}]"))
    return pops


def find_rebuild_gate(netlist, simulation, pass_end):
    # The rebuild register's next state holds the pass end in a gate of its own, (a | b) & pass_end. Moving a to
    # the pass end's net makes the term the pass end alone, so the tree is rebuilt after every pass end.
    register = netlist.register("u_merge.rebuild")
    target = netlist.net(register, "D")
    simulation.set(pass_end, simulation.random.getrandbits(SAMPLES))
    ends = simulation(pass_end)
    wanted = simulation(target) | ends
    found = []
    for net in netlist.cone(target, lambda cell: module_of(cell) in ("u_merge", "")):
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]):
            continue
        inputs = netlist.inputs(driver[0])
        sources = [value for value in inputs.values() if simulation(value) == ends]
        for pin, value in sorted(inputs.items()):
            if not sources or value in sources:
                continue
            if simulation.moved({(driver[0], pin): sources[0]})(target) == wanted:
                found.append((driver[0], pin, sources[0]))
    gates = sorted({cell for cell, _, _ in found})
    if len(gates) != 1:
        raise Failure(f"{len(gates)} gates of the rebuild's next state give the pass end alone: {' '.join(gates)}")
    return found[0]


def fanout_registers(netlist, cells):
    """Registers whose next state the outputs of these cells reach."""
    found = set()
    pending = [net for cell in cells for pin, net in netlist.cells[cell][1].items()
               if netlist.directions[netlist.cells[cell][0]].get(pin) == "output"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads[net]:
            if pin in SCAN_PINS:
                continue
            if netlist.is_register(cell):
                found.add(cell)
                continue
            pending += [value for output, value in netlist.cells[cell][1].items()
                        if netlist.directions[netlist.cells[cell][0]].get(output) == "output"]
    return found


def gate_function(netlist, cell, values):
    """Output of a combinational cell for input values given as bit vectors."""
    master = netlist.cells[cell][0]
    [function] = [text for pin, text in netlist.functions[master].items()
                  if netlist.directions[master].get(pin) == "output"]
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda pin: f'v["{pin.group(1)}"]', function)
    return eval("lambda v: " + text.replace("!", "~").replace("*", "&").replace("+", "|"))(values)


def same_as_constant(netlist, cell, pin, other, constant):
    """Whether the cell gives the same output with pin on the other pin's net as with pin held at constant."""
    names = sorted(netlist.inputs(cell))
    rows = 1 << len(names)
    table = {name: sum(((row >> index) & 1) << row for row in range(rows)) for index, name in enumerate(names)}
    every = (1 << rows) - 1
    moved = gate_function(netlist, cell, {**table, pin: table[other]}) & every
    held = gate_function(netlist, cell, {**table, pin: every if constant else 0}) & every
    return moved == held


def find_popped_selects(netlist, expert, pass_end):
    # In the base a popped stream whose row had row_end keeps token 0 and stays present. Every gate of the cones
    # of its leaf's token and lose bits that reads head_end, directly or through inverters and buffers, takes
    # another of its own inputs on that pin, one that gives the gate's output with head_end at 0. The moved gates
    # may feed no other register but DONE, and head_end must reach those bits no other way.
    head_end_n = netlist.net(netlist.register(f"u_merge.head[{HEAD_W * expert}]"), "QN")
    tokens = {netlist.register(f"u_merge.leaf[{KEY_W * expert + bit}]") for bit in [*range(TOKEN_W), KEY_W - 1]}
    within = lambda cell: module_of(cell) in ("u_merge", "")
    cone = set()
    for token in tokens:
        cone.update(netlist.cone(netlist.net(token, "D"), within))

    # head_end's nets, each with its value while head_end is 0
    copies = {head_end_n: 1}
    pending = [head_end_n]
    while pending:
        net = pending.pop()
        for cell, pin in netlist.loads[net]:
            master = netlist.cells[cell][0]
            if netlist.is_register(cell) or len(netlist.inputs(cell)) != 1:
                continue
            [output] = [value for name, value in netlist.cells[cell][1].items()
                        if netlist.directions[master].get(name) == "output"]
            inverted = gate_function(netlist, cell, {pin: 0}) & 1
            copies[output] = 1 - copies[net] if inverted else copies[net]
            pending.append(output)

    moves = []
    for net in sorted(cone):
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_register(driver[0]) or len(netlist.inputs(driver[0])) < 2:
            continue
        cell = driver[0]
        for pin, value in sorted(netlist.inputs(cell).items()):
            if value not in copies:
                continue
            others = [other for other in sorted(netlist.inputs(cell)) if netlist.inputs(cell)[other] not in copies]
            found = [other for other in others if same_as_constant(netlist, cell, pin, other, copies[value])]
            if not found:
                raise Failure(f"no other input of {cell} takes head_end[{expert}] out of it")
            moves.append((cell, pin, netlist.inputs(cell)[found[0]]))

    moved = {(cell, pin) for cell, pin, _ in moves}
    done = netlist.register(f"u_merge.state[{2 * expert + 1}]")
    outside = fanout_registers(netlist, {cell for cell, _, _ in moves}) - tokens
    if outside - {done}:
        raise Failure(f"gates of the popped key of {expert} also feed {', '.join(sorted(outside - {done})[:4])}")

    # A row_end pop leaves DONE clear in the base, and the patch sets DONE from MARKER's next state, so a moved gate
    # may change DONE's next state only where MARKER's is set and no pass ends. Only head_end at 1 can differ.
    if done in outside:
        marker = netlist.net(netlist.register(f"u_merge.state[{2 * expert}]"), "D")
        simulation = Simulation(netlist, 11 + expert)
        simulation.set(head_end_n, 0)
        simulation.set(pass_end, simulation.random.getrandbits(SAMPLES))
        keep = ~simulation(pass_end) & MASK
        before = simulation(netlist.net(done, "D")) | (simulation(marker) & keep)
        changed = simulation.moved({(cell, pin): source for cell, pin, source in moves})
        after = changed(netlist.net(done, "D")) | (changed(marker) & keep)
        if before != after:
            raise Failure(f"the gates moved for the popped key of {expert} change DONE's next state")

    reached = set()
    pending = [head_end_n]
    while pending:
        net = pending.pop()
        for cell, pin in netlist.loads[net]:
            if (cell, pin) in moved or pin in SCAN_PINS or cell in reached:
                continue
            if cell in tokens:
                raise Failure(f"head_end[{expert}] reaches {cell} past the gates that are moved")
            if netlist.is_register(cell) or not any(net_ in cone for net_ in netlist.cells[cell][1].values()):
                continue
            reached.add(cell)
            pending += [value for name, value in netlist.cells[cell][1].items()
                        if netlist.directions[netlist.cells[cell][0]].get(name) == "output" and value in cone]
    if not moves:
        raise Failure(f"no gate of the popped key of {expert} reads head_end")
    return moves


def find_finished(netlist, marker, done):
    # finished[e], state[e] != ROWS, is a merge output, so it is a top-level net
    inputs = [netlist.net(marker, "QN"), netlist.net(done, "QN")]
    simulation = Simulation(netlist, 0)
    for index, net in enumerate(inputs):
        simulation.set(net, sum(((row >> index) & 1) << row for row in range(4)))
    wanted = (~(simulation(inputs[0]) & simulation(inputs[1]))) & 0xF
    found = []
    for net, (driver, _) in netlist.driver.items():
        if module_of(driver) != "u_merge" or "." in net:
            continue
        cone = netlist.cone(net, lambda cell: module_of(cell) in ("u_merge", ""))
        leaves = {value for value in cone if value not in netlist.driver or netlist.is_register(netlist.driver[value][0])}
        if leaves <= set(inputs) and simulation(net) & 0xF == wanted:
            found.append(net)
    return unique(found, f"merge outputs that are {marker} or {done}")


def find_rows(netlist, simulation):
    # rows_current is set from chosen counts, with runs of ones at the bottom so that every carry is seen
    counts = []
    for sample in range(SAMPLES):
        count = simulation.random.getrandbits(COUNT_W) | ((1 << simulation.random.randrange(COUNT_W + 1)) - 1)
        if sample % 2:
            count &= ~(1 << simulation.random.randrange(COUNT_W))
        counts.append(count & ((1 << COUNT_W) - 1))

    def vector(function):
        return sum((function(count) & 1) << sample for sample, count in enumerate(counts))

    registers = [netlist.register(f"u_pass.rows_current[{bit}]") for bit in range(COUNT_W)]
    inverted = [netlist.net(register, "QN") for register in registers]
    for bit, net in enumerate(inverted):
        simulation.set(net, vector(lambda count: ~count >> bit))
    current = [vector(lambda count: count >> bit) for bit in range(COUNT_W)]
    plus = [vector(lambda count: (count + 1) >> bit) for bit in range(COUNT_W)]
    carry_n = [vector(lambda count: ~count & ((1 << bit) - 1) != 0) for bit in range(COUNT_W)]

    def in_pass(cell):
        return module_of(cell) in ("u_pass", "")

    sums, carries = {}, {}
    for bit in range(COUNT_W):
        cone = netlist.cone(netlist.net(registers[bit], "D"), in_pass)
        if bit in SUM_BITS:
            sums[bit] = unique([net for net in cone if simulation(net) == plus[bit]], f"bit {bit} of rows_current + 1")
        if bit in CARRY_BITS:
            carries[bit] = unique([net for net in cone if simulation(net) == carry_n[bit]],
                                  f"the inverted carry into bit {bit} of rows_current + 1")

    # the pins that give rows_last its value at a pass end
    last_pins = {}
    for bit in range(COUNT_W):
        register = netlist.register(f"u_pass.rows_last[{bit}]")
        driver, _ = netlist.driver[netlist.net(register, "D")]
        found = [pin for pin, net in netlist.inputs(driver).items() if simulation(net) == current[bit]]
        if not found:
            raise Failure(f"no input of {driver}, which drives rows_last[{bit}], carries rows_current[{bit}]")
        last_pins[bit] = [(driver, pin) for pin in sorted(found)]
    return sums, carries, inverted, last_pins


def rows(netlist):
    table = []
    simulation = Simulation(netlist, 1)

    def note(text):
        print(text)

    # Pass end: every load of the old net moves to the patch. Inverters and buffers of the merge side are passed
    # by: the patch drives each one's loads from a gate of its own in the same polarity.
    pass_end = find_pass_end(netlist)
    note(f"pass end: net {pass_end} from {netlist.driver[pass_end][0]}")
    inverters = 0
    for cell, pin in sorted(netlist.loads[pass_end]):
        polarity = single_input_polarity(netlist, cell)
        outputs = [net for name, net in netlist.cells[cell][1].items()
                   if netlist.directions[netlist.cells[cell][0]].get(name) == "output"]
        loads = sorted(load for net in outputs for load in netlist.loads[net])
        if polarity is None or any(module_of(load) == "u_pass" for load, _ in loads):
            table.append(("output", "pass_end", cell, pin))
            note(f"  {cell}/{pin}")
            continue
        port = "pass_end" if polarity else f"pass_end_n[{inverters}]"
        inverters += 1 - polarity
        note(f"  {cell} passed by: {len(loads)} loads on {port}")
        table += [("output", port, load, load_pin) for load, load_pin in loads]

    pops = find_pops(netlist)
    note("pop: " + " ".join(f"{expert}:{net}" for expert, net in enumerate(pops)))
    selects = []
    for expert in range(EXPERTS):
        active = netlist.register(f"u_merge.active[{expert}]")
        marker = netlist.register(f"u_merge.state[{2 * expert}]")
        done = netlist.register(f"u_merge.state[{2 * expert + 1}]")
        finished = find_finished(netlist, marker, done)
        note(f"finished[{expert}]: {finished}")
        head_end = netlist.register(f"u_merge.head[{HEAD_W * expert}]")
        pop_driver = netlist.driver[pops[expert]]
        table += [
            ("input", f"pop[{expert}]", *pop_driver),
            ("input", f"active_n[{expert}]", active, "QN"),
            ("input", f"finished[{expert}]", *netlist.driver[finished]),
            ("input", f"head_end_n[{expert}]", head_end, "QN"),
            ("input", f"state_marker_base[{expert}]", marker, "D"),
            ("output", f"state_marker_d[{expert}]", marker, "D"),
            ("input", f"state_done_base[{expert}]", done, "D"),
            ("output", f"state_done_d[{expert}]", done, "D"),
        ]
        for cell, pin, source in find_popped_selects(netlist, expert, pass_end):
            note(f"popped key of {expert}: {cell}/{pin} moves to {source}")
            selects.append((cell, pin, source))
    for index, (cell, pin, source) in enumerate(selects):
        table += [("input", f"popped_select_base[{index}]", *netlist.driver[source]),
                  ("output", f"popped_select_d[{index}]", cell, pin)]
    gate, pin, source = find_rebuild_gate(netlist, Simulation(netlist, 2), pass_end)
    note(f"rebuild: {gate}/{pin} moves to the pass end's net {source}")
    table += [("input", "rebuild_pass_end", *netlist.driver[source]), ("output", "rebuild_other", gate, pin)]

    # rows of the pass that ends
    sums, carries, inverted, last_pins = find_rows(netlist, simulation)
    note("rows_current + 1: " + " ".join(f"{bit}:{net}" for bit, net in sums.items()))
    note("inverted carries: " + " ".join(f"{bit}:{net}" for bit, net in carries.items()))
    for index, bit in enumerate(SUM_BITS):
        table.append(("input", f"rows_sum_base[{index}]", *netlist.driver[sums[bit]]))
    for index, bit in enumerate(CARRY_BITS):
        table.append(("input", f"rows_carry_n[{index}]", *netlist.driver[carries[bit]]))
    for bit in range(1, 14):
        table.append(("input", f"rows_current_n[{bit}]", netlist.register(f"u_pass.rows_current[{bit}]"), "QN"))
    for bit in range(COUNT_W):
        note(f"rows_last[{bit}]: " + " ".join(f"{cell}/{pin}" for cell, pin in last_pins[bit]))
        table += [("output", f"rows_last_count[{bit}]", cell, pin) for cell, pin in last_pins[bit]]

    # register port read data
    busy = netlist.register("u_reg_port.busy")
    table.append(("input", "busy_n", busy, "QN"))
    for bit in range(2):
        data = netlist.register(f"u_reg_port.rdata[{bit}]")
        table += [("input", f"read_data_base[{bit}]", data, "D"), ("output", f"read_data_d[{bit}]", data, "D")]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the base revision's routed top")
    parser.add_argument("--lib", action="append", required=True, help="a library of the netlist's cells and macros")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        directions, functions = read_libraries(args.lib)
        netlist = Netlist(args.netlist, directions, functions)
        table = rows(netlist)
    except Failure as failure:
        sys.exit(f"connections: {failure}")

    with open(args.output, "w") as output:
        output.write("# generated by eco/connections.py from the routed top's netlist; do not edit\n")
        for row in table:
            output.write("\t".join(row) + "\n")
    print(f"{len(table)} lines written to {args.output}")


if __name__ == "__main__":
    main()
