#!/usr/bin/env python3
"""Writes the connection table of the ECO patch from the netlist of the base revision's top."""

import argparse
import collections
import gzip
import random
import re
import sys

EXPERTS = 8
COUNT_W = 16
TOKEN_W = 12

# registers that the first copy of the pass end serves
MERGE_ONLY = {"u_merge.precedes", "u_merge.state"}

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

    def kept(self, net):
        """Driver of a net that synthesis keeps by name, which must also have a load."""
        if net not in self.driver:
            raise Failure(f"the base keeps no driven net named {net}")
        if not self.loads.get(net):
            raise Failure(f"net {net} of the base has no load")
        return self.driver[net]

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "input"}

    def outputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "output"]

    def is_register(self, name):
        # registers and macros cut every cone
        functions = self.functions[self.cells[name][0]].values()
        return not functions or any(function in ("IQ", "IQN") for function in functions)

    def fanout_registers(self, net):
        """Registers whose functional inputs the net reaches through logic."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads[net]:
                if pin in SCAN_PINS:
                    continue
                if self.is_register(cell):
                    found.add(cell)
                else:
                    pending += self.outputs(cell)
        return found


class Simulation:
    """Bit-parallel values of nets over SAMPLES random states, cut at registers, ports and macros.

    Every cut net draws its own value from its name, so two simulations with the same seed agree on every cut
    that neither sets."""

    def __init__(self, netlist, seed, rewired=None):
        self.netlist = netlist
        self.seed = seed
        self.rewired = rewired or {}
        self.values = {}
        self.compiled = {}

    def set(self, net, value):
        self.values[net] = value & MASK

    def evaluate(self, function, inputs):
        if function not in self.compiled:
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda pin: f'v["{pin.group(1)}"]', function)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[function] = eval("lambda v: " + text)
        return self.compiled[function](inputs) & MASK

    def __call__(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            function = None
            if driver is not None and not self.netlist.is_register(driver[0]):
                master = self.netlist.cells[driver[0]][0]
                function = self.netlist.functions[master].get(driver[1])
            if function is None:
                self.set(net, random.Random(f"{self.seed}:{net}").getrandbits(SAMPLES))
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


def is_buffer(netlist, cell):
    master = netlist.cells[cell][0]
    inputs = netlist.inputs(cell)
    functions = [netlist.functions[master].get(pin) for pin in netlist.cells[cell][1]
                 if netlist.directions[master].get(pin) == "output"]
    return len(inputs) == 1 and functions == list(inputs)


def leave_key_pins(netlist, expert):
    # The leave key reads leave_marker for its marker and present bits, and so do last_row, pop_end, the state's
    # next value and the head's own hold. Only the pins whose logic reaches the pair bits alone move to the gated
    # marker. A buffer that reaches both is passed by, and any other cell that does stops the generator.
    pairs = {cell for name, cells in netlist.registers.items() if name.startswith("u_merge.precedes[") for cell in cells}
    pins = []
    pending = [f"u_merge.leave_marker[{expert}]"]
    while pending:
        net = pending.pop()
        for cell, pin in sorted(netlist.loads[net]):
            if pin in SCAN_PINS or netlist.is_register(cell):
                continue
            reached = set()
            for output in netlist.outputs(cell):
                reached |= netlist.fanout_registers(output)
            if not reached & pairs:
                continue
            if not reached - pairs:
                pins.append((cell, pin))
            elif is_buffer(netlist, cell):
                pending += netlist.outputs(cell)
            else:
                others = sorted(reached - pairs)
                raise Failure(f"{cell}/{pin} takes leave_marker[{expert}] to the pair bits and to {', '.join(others[:3])}")
    if not pins:
        raise Failure(f"no pin takes leave_marker[{expert}] to the pair bits")
    return pins


def rows_last_pins(netlist):
    # At a pass end rows_last loads rows_current. The pins that carry rows_current[bit] into the data of
    # rows_last[bit] are found by their value over random counts, with every other input of the cone drawn at
    # random. Moved to rows_next[bit], they must give the data that rows_next in place of rows_current would.
    generator = random.Random(1)
    counts = [generator.getrandbits(COUNT_W) for _ in range(SAMPLES)]

    def vector(function):
        return sum((function(count) & 1) << sample for sample, count in enumerate(counts))

    registers = [netlist.register(f"u_pass.rows_current[{bit}]") for bit in range(COUNT_W)]
    current = [vector(lambda count: count >> bit) for bit in range(COUNT_W)]
    plus = [vector(lambda count: (count + 1) >> bit) for bit in range(COUNT_W)]

    def counting(sums=(), rewired=None):
        simulation = Simulation(netlist, 1, rewired)
        for bit, register in enumerate(registers):
            simulation.set(netlist.net(register, "QN"), ~(plus[bit] if bit in sums else current[bit]))
        return simulation

    within = lambda cell: cell.split(".")[0] in ("u_pass", cell) and not netlist.is_register(cell)
    before = counting()
    pins = {}
    for bit in range(COUNT_W):
        data = netlist.net(netlist.register(f"u_pass.rows_last[{bit}]"), "D")
        found = []
        pending, seen = [data], set()
        while pending:
            net = pending.pop()
            driver = netlist.driver.get(net)
            if net in seen or driver is None or not within(driver[0]):
                continue
            seen.add(net)
            for pin, value in sorted(netlist.inputs(driver[0]).items()):
                if before(value) == current[bit]:
                    found.append((driver[0], pin))
                else:
                    pending.append(value)
        if not found:
            raise Failure(f"no pin in the data of rows_last[{bit}] carries rows_current[{bit}]")
        target = netlist.register(f"u_pass.rows_last[{bit}]")
        for cell, pin in found:
            others = set().union(*(netlist.fanout_registers(output) for output in netlist.outputs(cell))) - {target}
            if others:
                raise Failure(f"{cell}, which takes rows_current[{bit}] to rows_last, also feeds {sorted(others)[0]}")
        moved = counting(rewired={pin: f"u_pass.rows_next[{bit}]" for pin in found})
        if moved(data) != counting(sums=(bit,))(data):
            raise Failure(f"rows_next[{bit}] on " + " ".join(f"{cell}/{pin}" for cell, pin in found) +
                          f" does not give rows_last[{bit}] the count with the last pop")
        pins[bit] = found
    return pins


def rows(netlist):
    table = []

    def note(text):
        print(text)

    # Pass end: every load of the base's net moves to one of two copies of the patch's pass end. The first takes
    # the loads whose logic reaches only the merge's pair bits and stream states, which hold the worst paths at
    # 1.000 ns, and the second takes the rest (the repair buffers, the pass control and the other merge loads).
    # Synthesis may put buffers or inverters between the pass end's last gate and the kept net, and give the
    # merge its loads before them, so the loads are those of the last gate's own net. Where that net holds the
    # complement, its loads move to the patch's inverted pass end, except the buffers and inverters towards the
    # kept net, whose own loads are taken in their place.
    driver = netlist.kept("pass_end")
    check = Simulation(netlist, 1)
    state = {}
    for expert in range(EXPERTS):
        for name in (f"u_merge.active[{expert}]", f"u_merge.state[{2 * expert}]", f"u_merge.state[{2 * expert + 1}]"):
            state[name] = ~check(netlist.net(netlist.register(name), "QN")) & MASK
    expected = 0
    for expert in range(EXPERTS):
        in_marker = state[f"u_merge.state[{2 * expert}]"] & ~state[f"u_merge.state[{2 * expert + 1}]"]
        term = state[f"u_merge.active[{expert}]"] & in_marker
        for other in range(EXPERTS):
            if other != expert:
                in_done = state[f"u_merge.state[{2 * other + 1}]"] & ~state[f"u_merge.state[{2 * other}]"]
                term &= ~state[f"u_merge.active[{other}]"] | in_done
        expected |= term
    expected &= MASK
    if check("pass_end") == expected ^ MASK:
        raise Failure("the kept pass_end holds the complement of the pass end")
    if check("pass_end") != expected:
        raise Failure("the kept pass_end does not hold the pass end of the stream registers")

    chain = {}
    root = "pass_end"
    inverted = False
    while True:
        cell = netlist.driver[root][0]
        master = netlist.cells[cell][0]
        inputs = list(netlist.inputs(cell).values())
        if is_buffer(netlist, cell):
            pass
        elif len(inputs) == 1 and master.startswith("INV"):
            inverted = not inverted
        else:
            break
        chain[cell] = root
        root = inputs[0]
        if root not in netlist.driver:
            raise Failure(f"the pass end's net {root} has no driver")

    loads = []
    pending = [(root, inverted)]
    while pending:
        net, complement = pending.pop()
        for cell, pin in sorted(netlist.loads[net]):
            if cell in chain and complement:
                pending.append((chain[cell], complement ^ (not is_buffer(netlist, cell))))
            else:
                loads.append((cell, pin, complement))
    for cell, pin, complement in loads:
        if complement:
            table.append(("output", "pass_end_n", cell, pin))
            continue
        reached = set().union(*(netlist.fanout_registers(output) for output in netlist.outputs(cell)))
        names = {register.split("[")[0] for register in reached}
        copy = 0 if names and names <= MERGE_ONLY else 1
        table.append(("output", f"pass_end[{copy}]", cell, pin))
    inverted_loads = sum(complement for *_, complement in loads)
    driver = netlist.driver[root]
    counts = [sum(row[1] == f"pass_end[{copy}]" for row in table) for copy in range(2)]
    note(f"pass end: {len(loads)} loads, last gate {driver[0]} in the base, {counts[0]} and {counts[1]} on the copies, "
         f"{inverted_loads} on the inverted pass end")
    if not all(counts):
        raise Failure("one copy of the pass end would drive no load of the base")

    # The pass end is formed from the inverted outputs of the stream registers and of ready, because the base's
    # own terms for them arrive too late at 1.000 ns.
    table.append(("input", "ready_n", netlist.register("u_merge.ready"), "QN"))
    for expert in range(EXPERTS):
        row_end = netlist.register(f"u_merge.head[{expert * (TOKEN_W + 1)}]")
        leave_marker = netlist.kept(f"u_merge.leave_marker[{expert}]")[0]
        if check(f"u_merge.leave_marker[{expert}]") != ~check(netlist.net(row_end, "QN")) & MASK:
            raise Failure(f"{row_end} is not the row_end bit that {leave_marker} reads for leave_marker[{expert}]")
        marker = netlist.register(f"u_merge.state[{2 * expert}]")
        done = netlist.register(f"u_merge.state[{2 * expert + 1}]")
        table += [
            ("input", f"active_n[{expert}]", netlist.register(f"u_merge.active[{expert}]"), "QN"),
            ("input", f"done_n[{expert}]", done, "QN"),
            ("input", f"marker_n[{expert}]", marker, "QN"),
            ("input", f"head_valid_n[{expert}]", netlist.register(f"u_merge.head_valid[{expert}]"), "QN"),
            ("input", f"row_end_n[{expert}]", row_end, "QN"),
        ]

    for expert in range(EXPERTS):
        table.append(("input", f"leave_marker[{expert}]", *netlist.kept(f"u_merge.leave_marker[{expert}]")))
        pins = leave_key_pins(netlist, expert)
        note(f"leave key of {expert}: " + " ".join(f"{cell}/{pin}" for cell, pin in pins))
        table += [("output", f"leave_end[{expert}]", cell, pin) for cell, pin in pins]

        # state[e] is {done, marker}
        marker = netlist.register(f"u_merge.state[{2 * expert}]")
        done = netlist.register(f"u_merge.state[{2 * expert + 1}]")
        table += [
            ("input", f"state_marker_base[{expert}]", marker, "D"),
            ("output", f"state_marker_d[{expert}]", marker, "D"),
            ("input", f"state_done_base[{expert}]", done, "D"),
            ("output", f"state_done_d[{expert}]", done, "D"),
        ]

    # rows of the pass that ends
    last_pins = rows_last_pins(netlist)
    for bit in range(COUNT_W):
        table.append(("input", f"rows_next[{bit}]", *netlist.kept(f"u_pass.rows_next[{bit}]")))
        note(f"rows_last[{bit}]: " + " ".join(f"{cell}/{pin}" for cell, pin in last_pins[bit]))
        table += [("output", f"rows_last_count[{bit}]", cell, pin) for cell, pin in last_pins[bit]]

    # register port read data
    table.append(("input", "busy_n", *netlist.kept("u_reg_port.idle")))
    for bit in range(2):
        data = netlist.register(f"u_reg_port.rdata[{bit}]")
        table += [("input", f"read_data_base[{bit}]", data, "D"), ("output", f"read_data_d[{bit}]", data, "D")]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the base revision's top")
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
        output.write("# generated by eco/connections.py from the base top's netlist; do not edit\n")
        for row in table:
            output.write("\t".join(row) + "\n")
    print(f"{len(table)} lines written to {args.output}")


if __name__ == "__main__":
    main()
