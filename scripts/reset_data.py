#!/usr/bin/env python3
"""Reset assertion as data: no register of sce takes a reset's assertion
unless that reset clears it or the assertion passes a synchronizer, and no
register reads, before a synchronized shut-off, state that a reset pin's
assertion reaches and that the pin does not clear in the register itself.

The RTL is read by Yosys (read_slang, the tile as a black box, processes
turned into registers and multiplexers, flattened) and written as JSON. The
internal resets are the outputs of the reset synchronizers (sce_reset_sync),
and each is asserted by the reset pins in the cone of its input.

First rule. For each internal reset the check walks back from every
register's and memory write port's inputs through the combinational cells
and lists those that the reset reaches. It then evaluates each such
register's next value with that reset at 0, with the resets that every pin
asserting it asserts too, and every other signal unknown, in three-valued
logic. A register whose next value is then a constant is cleared (or set)
by the reset. The first flop of a two-flop synchronizer may take it as
data. Anything else fails, except the storage listed in ALLOWED with its
reason.

Second rule. A reset's assertion is asynchronous to the clocks, so at the
first edge after it the registers that it reaches may be partly cleared. A
register that has a reset of its own, and that a pin's fall does not clear,
must not read at the next edge a register that the fall reaches, since it
could then load a value made of half-cleared state. For each reset pin the
check lists the registers with a reset that the pin's fall leaves
uncleared (evaluated as above, with every internal reset of the pin at 0),
and the registers that feed each through combinational cells. A feeding
register that an internal reset of the pin reaches fails the pair, unless
it is the first flop of a synchronizer (the reader is then its second), or
the pair is listed in ALLOWED_READS with its reason.
"""

import argparse
import json
import os
import subprocess
import sys

TIMEOUT_S = 600
RESET_SYNC = "sce_reset_sync"

# Stand-ins for the kit's clock gate and the SRAMs, whose insides hold no
# reset; only their ports matter here.
CELL_STUBS = "scripts/reset_data_cells.sv"

# Storage that a reset reaches through a port handshake without clearing
# it. (register or memory, reset): reason
ALLOWED = {
    ("u_ingress.u_fifo.entry", "fabric_port_reset_n"):
        "the ingress FIFO's entries: the fabric reset drops s_axis_tready and so the push at once, "
        "and the same pin clears the write pointer, so no entry written then is ever read",
    ("u_egress.out_data", "fabric_port_reset_n"):
        "the egress data register: the fabric reset drops m_axis_tvalid and so the pop's transfer "
        "term at once, and the same pin clears out_valid, so out_data is loaded again before it is offered",
}

# Registers with a reset of their own that read, at the first edge after a
# pin's fall, state that the fall reaches. (register, pin): reason
ALLOWED_READS = {
    ("u_ingress.in_packet", "core_rst_n"):
        "the ingress port state reads the FIFO's full flag only through the decision whether a beat is "
        "taken at those edges; the source sees the same s_axis_tready, and a beat taken goes to the cut "
        "packet, since the FIFO's write side is in reset at the next edge and keeps no entry of it",
    ("u_ingress.dropping", "core_rst_n"):
        "as u_ingress.in_packet: the full flag only decides whether a beat at those edges is taken, and "
        "either way the beat belongs to the cut packet",
    ("u_egress.u_fifo.write_pointer", "core_rst_n"):
        "the egress FIFO's write side reads the one valid flop of the last read stage: a push at the "
        "second core_clk edge after the fall is the slot that the stage held, whose word and trailer mark "
        "were loaded before the fall, so it is the next word in order; the read side empties the FIFO "
        "while link_up is low and core_up waits until the write side sees it empty",
    ("u_egress.u_fifo.write_gray", "core_rst_n"):
        "as u_egress.u_fifo.write_pointer: the same push flag, one flop, moves both",
}

SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$memwr_v2", "$memwr"}
X = "x"


def fail(message):
    print(f"RESET-DATA FAIL {message}")
    sys.exit(1)


def read_design(replacements, out_dir):
    with open("designs/sce.json") as handle:
        files = list(json.load(handle)["files"])
    for old, new in replacements.items():
        if old not in files:
            fail(f"{old} is not a file of the design")
        files[files.index(old)] = new
    for name in [CELL_STUBS] + files:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    json_path = os.path.join(out_dir, "sce.json")
    script = "\n".join([
        "read_slang " + " ".join([CELL_STUBS] + files)
        + " --top sce --blackboxed-module sce_tile -D SYNTHESIS --ignore-assertions",
        "hierarchy -check -top sce",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {json_path}",
    ]) + "\n"
    script_path = os.path.join(out_dir, "read.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(out_dir, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True,
                                timeout=TIMEOUT_S)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {TIMEOUT_S} s\n", -1
    except OSError as error:
        output, code = f"yosys did not start: {error}\n", -1
    with open(log_path, "w") as handle:
        handle.write(output)
    if code != 0 or not os.path.isfile(json_path):
        fail(f"yosys failed (exit {code}), see {log_path}")
    with open(json_path) as handle:
        modules = json.load(handle)["modules"]
    if "sce" not in modules:
        fail("no module sce in the Yosys output")
    return modules["sce"]


class Design:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)
        self.forced = {}
        self.cache = {}

    def name(self, bit):
        labels = sorted(self.names.get(bit, []), key=lambda s: (s.count("$"), len(s), s))
        return labels[0] if labels else f"bit {bit}"

    def is_source(self, cell):
        return cell["type"] in SEQUENTIAL or not cell["type"].startswith("$")

    def reaching(self, bits, targets, sources=None):
        """The targets among the nets that reach bits through combinational
        cells; the source cells met on the way go into sources."""
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in targets:
                found.add(targets[bit])
                continue
            entry = self.driver.get(bit)
            if entry is None:
                continue
            cell = self.cells[entry[0]]
            if self.is_source(cell):
                if sources is not None:
                    sources.add(entry[0])
                continue
            for port, port_bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(b for b in port_bits if isinstance(b, int))
        return found

    # Three-valued evaluation
    def value(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else X
        if bit in self.forced:
            return self.forced[bit]
        if bit in self.cache:
            return self.cache[bit]
        self.cache[bit] = X
        entry = self.driver.get(bit)
        result = X
        if entry is not None:
            cell = self.cells[entry[0]]
            if not self.is_source(cell):
                result = self.evaluate(cell, entry[2])
        self.cache[bit] = result
        return result

    def vector(self, cell, port):
        return [self.value(bit) for bit in cell["connections"].get(port, [])]

    def evaluate(self, cell, index):
        kind = cell["type"]
        if kind == "$mux":
            select = self.vector(cell, "S")[0]
            a, b = self.vector(cell, "A"), self.vector(cell, "B")
            if select == "0":
                return a[index]
            if select == "1":
                return b[index]
            return a[index] if a[index] == b[index] else X
        if kind == "$pmux":
            selects = self.vector(cell, "S")
            a, b = self.vector(cell, "A"), self.vector(cell, "B")
            width = len(a)
            choices = [a[index]] if "1" not in selects or X in selects else []
            choices += [b[k * width + index] for k, s in enumerate(selects) if s != "0"]
            if len([s for s in selects if s == "1"]) == 1 and X not in selects:
                choices = [b[selects.index("1") * width + index]]
            return choices[0] if choices and all(c == choices[0] for c in choices) else X
        a = self.vector(cell, "A")
        b = self.vector(cell, "B")
        if kind in ("$not", "$and", "$or", "$xor", "$xnor"):
            x = a[index] if index < len(a) else "0"
            y = b[index] if index < len(b) else "0"
            if kind == "$not":
                return X if x == X else ("1" if x == "0" else "0")
            if kind == "$and":
                return "0" if "0" in (x, y) else ("1" if x == y == "1" else X)
            if kind == "$or":
                return "1" if "1" in (x, y) else ("0" if x == y == "0" else X)
            if X in (x, y):
                return X
            return ("1" if x != y else "0") if kind == "$xor" else ("1" if x == y else "0")
        if kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$reduce_and", "$logic_and", "$logic_or"):
            if index > 0:
                return "0"

            def truth(vector):
                return "1" if "1" in vector else ("0" if all(v == "0" for v in vector) else X)
            if kind == "$logic_not":
                t = truth(a)
                return X if t == X else ("1" if t == "0" else "0")
            if kind in ("$reduce_bool", "$reduce_or"):
                return truth(a)
            if kind == "$reduce_and":
                return "0" if "0" in a else ("1" if all(v == "1" for v in a) else X)
            ta, tb = truth(a), truth(b)
            if kind == "$logic_and":
                return "0" if "0" in (ta, tb) else ("1" if ta == tb == "1" else X)
            return "1" if "1" in (ta, tb) else ("0" if ta == tb == "0" else X)
        # Any other cell is only known when all its inputs are
        inputs = {port: self.vector(cell, port) for port, direction in cell["port_directions"].items()
                  if direction == "input"}
        if any(X in vector for vector in inputs.values()):
            return X

        def number(vector):
            return sum(1 << k for k, v in enumerate(vector) if v == "1")
        x, y = number(inputs.get("A", [])), number(inputs.get("B", []))
        operations = {"$add": lambda: x + y, "$sub": lambda: x - y, "$eq": lambda: int(x == y),
                      "$ne": lambda: int(x != y), "$lt": lambda: int(x < y), "$le": lambda: int(x <= y),
                      "$gt": lambda: int(x > y), "$ge": lambda: int(x >= y)}
        if kind in operations:
            return "1" if (operations[kind]() >> index) & 1 else "0"
        return X

    def next_values(self, reset_bits, ports):
        self.forced = {bit: "0" for bit in reset_bits}
        self.cache = {}
        return [self.value(bit) for bit in ports]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/reset_data")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY, read COPY in place of RTL")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    replacements = {}
    for item in args.replace:
        old, _, new = item.partition("=")
        replacements[old] = new

    design = Design(read_design(replacements, args.out))
    targets, pins_of = internal_resets(design)
    reset_bits = {name: bit for bit, name in targets.items()}
    pins = sorted({pin for pin_set in pins_of.values() for pin in pin_set})
    # The internal resets that each pin asserts, and with each reset those
    # that every pin asserting it asserts at the same instant
    by_pin = {pin: sorted(reset for reset, pin_set in pins_of.items() if pin in pin_set) for pin in pins}
    companions = {}
    for reset, pin_set in pins_of.items():
        common = set.intersection(*(set(by_pin[pin]) for pin in pin_set))
        companions[reset] = sorted(common - {reset})
    with open(os.path.join(args.out, "resets.txt"), "w") as handle:
        for reset in sorted(pins_of):
            handle.write(f"{reset:22s} from {', '.join(sorted(pins_of[reset]))}; "
                         f"with {', '.join(companions[reset]) or 'none'}\n")

    checked = 0
    cleared = 0
    synchronizers = 0
    allowed = []
    failures = []
    report = []

    def judge(label, reset, is_cleared, is_synchronizer):
        nonlocal checked, cleared, synchronizers
        checked += 1
        if is_cleared:
            cleared += 1
            report.append(f"cleared       {reset:20s} {label}")
        elif is_synchronizer:
            synchronizers += 1
            report.append(f"synchronizer  {reset:20s} {label}")
        elif (label, reset) in ALLOWED:
            allowed.append(f"{label} ({reset}): {ALLOWED[(label, reset)]}")
            report.append(f"allowed       {reset:20s} {label}")
        else:
            failures.append(f"{label} takes {reset} as data and is not cleared by it")
            report.append(f"FAIL          {reset:20s} {label}")

    def asserted(reset):
        return [reset_bits[reset]] + [reset_bits[other] for other in companions[reset]]

    def inputs_of(cell):
        return [b for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" and port not in ("CLK", "C")
                for b in bits]

    memories = {}
    registers = {}
    for name in sorted(design.cells):
        cell = design.cells[name]
        kind = cell["type"]
        if kind not in SEQUENTIAL:
            continue
        connections = cell["connections"]
        if kind in ("$memwr_v2", "$memwr"):
            memories.setdefault(cell["parameters"].get("MEMID", name).lstrip("\\"), []).append(cell)
            continue
        if kind in ("$adff", "$aldff") and label_of_sync(design, connections):
            continue
        if kind != "$dff":
            fail(f"register {name} of kind {kind} is not handled")
        sources = set()
        reached = design.reaching(inputs_of(cell), targets, sources)
        label = design.name(connections["Q"][0]).split("[")[0]
        own = set()
        for reset in sorted(reached):
            values = design.next_values(asserted(reset), connections["D"])
            is_cleared = all(v in "01" for v in values)
            if is_cleared:
                own.add(reset)
            judge(label, reset, is_cleared, label.endswith(".meta"))
        registers[name] = {"label": label, "reached": reached, "own": own, "sources": sources}

    # Second rule: reads of state that a pin's fall reaches, by registers
    # with a reset that the fall leaves uncleared
    read_checked = 0
    read_allowed = []
    for pin in pins:
        fallen = set(by_pin[pin])
        for name, register in sorted(registers.items(), key=lambda item: item[1]["label"]):
            label = register["label"]
            if not register["own"] or label.endswith(".meta"):
                continue
            values = design.next_values([reset_bits[reset] for reset in fallen],
                                        design.cells[name]["connections"]["D"])
            if all(v in "01" for v in values):
                continue
            read_checked += 1
            for source in sorted(register["sources"]):
                feeding = registers.get(source)
                if feeding is None or feeding["label"].endswith(".meta"):
                    continue
                through = sorted(feeding["reached"] & fallen)
                if not through:
                    continue
                text = (f"{label} reads {feeding['label']}, which a fall of {pin} reaches through "
                        f"{', '.join(through)}, and {pin} does not clear {label}")
                if (label, pin) in ALLOWED_READS:
                    read_allowed.append(f"{text}: {ALLOWED_READS[(label, pin)]}")
                    report.append(f"read allowed  {pin:20s} {label} <- {feeding['label']}")
                else:
                    failures.append(text)
                    report.append(f"read FAIL     {pin:20s} {label} <- {feeding['label']}")
    unused = sorted(key for key in ALLOWED_READS
                    if not any(line.startswith(f"{key[0]} reads ") and f"a fall of {key[1]} " in line
                               for line in read_allowed))
    for label, pin in unused:
        failures.append(f"ALLOWED_READS lists {label} against {pin}, which reads no such state")

    # A memory is cleared when, with the reset asserted, each write port is
    # either closed or writes a constant word at a constant address, and
    # those addresses cover the memory
    for label, ports in sorted(memories.items()):
        reached = set()
        for port in ports:
            reached |= design.reaching(inputs_of(port), targets)
        for reset in sorted(reached):
            written = set()
            closed_or_constant = True
            for port in ports:
                enable = design.next_values(asserted(reset), port["connections"]["EN"])
                if all(v == "0" for v in enable):
                    continue
                address = design.next_values(asserted(reset), port["connections"]["ADDR"])
                data = design.next_values(asserted(reset), port["connections"]["DATA"])
                if all(v == "1" for v in enable) and all(v in "01" for v in address + data):
                    written.add(int("".join(reversed(address)) or "0", 2))
                else:
                    closed_or_constant = False
            words = memory_words(design, label)
            judge(label, reset, closed_or_constant and words is not None and written >= set(range(words)), False)

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if checked == 0:
        fail("no register is reached by any reset, so the reading is wrong")
    if read_checked == 0:
        fail("no register with a reset is left uncleared by any pin's fall, so the reading is wrong")
    for line in allowed:
        print(f"allowed: {line}")
    for line in sorted(set(read_allowed)):
        print(f"allowed read: {line}")
    for line in sorted(set(failures)):
        print(f"RESET-DATA FAIL {line}")
    if failures:
        sys.exit(1)
    print(f"RESET-DATA PASS {checked} register and reset pairs: {cleared} cleared, "
          f"{synchronizers} synchronizer inputs, {len(allowed)} allowed storage; "
          f"{read_checked} registers left uncleared by a pin's fall, {len(set(read_allowed))} allowed reads")


def internal_resets(design):
    """The reset synchronizers' outputs, by their top-level names, and for
    each the reset pins in the cone of its input."""
    netnames = design.module["netnames"]
    ports = design.module.get("ports", {})
    pin_bits = {}
    for port, info in ports.items():
        if info.get("direction") == "input":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    pin_bits[bit] = port
    instances = sorted(name[:-len(".rst_n_out")] for name in netnames
                       if name.endswith(".rst_n_out") and f"{name[:-len('.rst_n_out')]}.rst_n_in" in netnames)
    if not instances:
        fail(f"no {RESET_SYNC} instance found in the flattened design")
    targets = {}
    pins_of = {}
    for instance in instances:
        out_bits = netnames[f"{instance}.rst_n_out"]["bits"]
        in_bits = netnames[f"{instance}.rst_n_in"]["bits"]
        if len(out_bits) != 1 or not isinstance(out_bits[0], int) or len(in_bits) != 1:
            fail(f"{instance} has no single-bit reset output and input")
        names = [n for n in design.names.get(out_bits[0], []) if "." not in n]
        if not names:
            fail(f"the output of {instance} has no top-level net name")
        reset = sorted(names, key=lambda n: (len(n), n))[0]
        pins = design.reaching(in_bits, pin_bits)
        if not pins:
            fail(f"no reset pin reaches the input of {instance}")
        targets[out_bits[0]] = reset
        pins_of[reset] = set(pins)
    return targets, pins_of


def memory_words(design, label):
    """The number of words of a memory, from its declaration."""
    memory = design.module.get("memories", {}).get("\\" + label) or design.module.get("memories", {}).get(label)
    if memory is None:
        return None
    return int(memory["size"])


def label_of_sync(design, connections):
    """The reset synchronizers' own flops, the only asynchronous ones."""
    return design.name(connections["Q"][0]).split("[")[0].endswith(".stage")


if __name__ == "__main__":
    main()
