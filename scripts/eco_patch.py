#!/usr/bin/env python3
"""Gate-level patch of a metal-only change, from the routed netlist and a synthesis of the new RTL.

The registers that differ come from the equivalence report of the routed netlist against the new
RTL. For each of them the new next-state function is compared with the old one by simulating both
netlists from the same random register states and inputs. The difference is then written as the
old D net combined, by one XOR or XNOR, with an existing net or with one NAND2 or NOR2 of two
existing nets. The patch is written as Tcl data for the layout's ECO script, which maps each gate
onto the nearest free spare cell.
"""

import argparse
import gzip
import json
import re
import sys

import numpy as np

WORDS = 512
SEED = 12


# Liberty: output functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n    }", pin_start)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": " ff (" in body or "\n    ff (" in body
                           or "latch (" in body}
    return cells


# Verilog: a flat netlist as written by synthesis or layout
def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", expression):
        size, value = expression.split("'")
        size = int(size)
        base = 2 if value[0] in "bB" else 16
        number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
        return [f"1'b{(number >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    name = expression.rstrip()
    if name.startswith("\\"):
        return [name.split()[0]]
    ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(r"[\w$]+\s*\[\d+\]", name):
        return [name.replace(" ", "")]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = text[text.index("module"):text.index("endmodule")]
    statements = []
    current = []
    index = 0
    while index < len(module):
        char = module[index]
        if char == "\\":
            end = index
            while end < len(module) and not module[end].isspace():
                end += 1
            current.append(module[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    widths = {}
    inputs = []
    outputs = []
    instances = []
    assigns = []
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
        if declaration:
            names = [normal(item) for item in split_top(declaration.group(5))]
            for name in names:
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) == "input":
                    inputs.append(name)
                elif declaration.group(1) == "output":
                    outputs.append(name)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
            start = pin.end()
            depth = 1
            end = start
            while depth:
                if instance.group(3)[end] == "(":
                    depth += 1
                elif instance.group(3)[end] == ")":
                    depth -= 1
                end += 1
            connections[pin.group(1)] = instance.group(3)[start:end - 1]
        instances.append((instance.group(1), normal(instance.group(2)), connections))

    def bits(expression):
        return [normal(bit) if not bit.startswith("1'b") else bit for bit in split_bits(expression, widths)]

    netlist = {"inputs": [], "outputs": [], "cells": [], "assigns": []}
    for name in inputs:
        netlist["inputs"].extend(bits(name) if name in widths else [name])
    for name in outputs:
        netlist["outputs"].extend(bits(name) if name in widths else [name])
    for master, name, connections in instances:
        netlist["cells"].append((master, name, {pin: bits(value) for pin, value in connections.items()}))
    for left, right in assigns:
        for target, source in zip(bits(left), bits(right)):
            netlist["assigns"].append((target, source))
    return netlist


# Boolean functions of the cells
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, function, "eval")


def register_name(name):
    return name.split("$")[0]


class Simulation:
    """Values of every net of a netlist, for the shared random state."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.registers = {}
        self.values = {}
        self.functions = {}
        for master, name, connections in netlist["cells"]:
            library = cells.get(master)
            if library is None:
                for pin, nets in connections.items():
                    for bit, net in enumerate(nets):
                        self.driver.setdefault(net, ("free", f"{name}/{pin}[{bit}]"))
                continue
            if library["sequential"]:
                self.registers[register_name(name)] = (master, name, connections)
            for pin, (direction, function) in library["pins"].items():
                if direction == "output" and pin in connections:
                    net = connections[pin][0]
                    if library["sequential"]:
                        self.driver[net] = ("register", register_name(name), function)
                    else:
                        self.driver[net] = ("cell", master, name, connections, function)
        for target, source in netlist["assigns"]:
            self.driver[target] = ("assign", source)
        for net in netlist["inputs"]:
            self.driver[net] = ("input", net)

    def random(self, key):
        seed = (hash_name(key) ^ SEED) & 0xFFFFFFFF
        generator = np.random.default_rng(seed)
        return generator.integers(0, 2**63, size=WORDS, dtype=np.int64).view(np.uint64) ^ \
            (generator.integers(0, 2, size=WORDS, dtype=np.uint64) << np.uint64(63))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.evaluate(current, stack)
            if result is not None:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net, stack):
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        if net == "1'b0":
            return zeros
        if net == "1'b1":
            return ones
        if net in self.constants:
            return ones if self.constants[net] else zeros
        driver = self.driver.get(net)
        if driver is None:
            return zeros
        kind = driver[0]
        if kind == "input":
            return self.random("input:" + net)
        if kind == "free":
            return self.random("free:" + driver[1])
        if kind == "register":
            state = self.random("register:" + driver[1])
            function = driver[2] or "IQ"
            return ~state if function.strip() in ("IQN", "!IQ") else state
        if kind == "assign":
            source = driver[1]
            if source not in self.values and source not in ("1'b0", "1'b1"):
                stack.append(source)
                return None
            return self.value(source)
        _, master, name, connections, function = driver
        if function is None:
            return self.random("free:" + name)
        names = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
        missing = [connections[pin][0] for pin in names
                   if pin in connections and connections[pin][0] not in self.values
                   and connections[pin][0] not in ("1'b0", "1'b1")]
        if missing:
            stack.extend(missing)
            return None
        variables = {pin: (self.value(connections[pin][0]) if pin in connections else zeros) for pin in names}
        if function not in self.functions:
            self.functions[function] = compile_function(function)
        result = eval(self.functions[function], {}, {"v": variables})
        if not isinstance(result, np.ndarray):
            result = ones if int(result) & 1 else zeros
        return result

    def next_state(self, register):
        master, name, connections = self.registers[register]
        return self.value(connections["D"][0]), connections["D"][0], name


def hash_name(text):
    value = 2166136261
    for char in text.encode():
        value = ((value ^ char) * 16777619) & 0xFFFFFFFF
    return value


# correction of one register
def cone(simulation, net, limit=4000):
    seen = []
    visited = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        seen.append(current)
        driver = simulation.driver.get(current)
        if driver and driver[0] == "cell":
            for pin, nets in driver[3].items():
                if pin in simulation.cells[driver[1]]["pins"] and \
                        simulation.cells[driver[1]]["pins"][pin][0] == "input":
                    stack.extend(nets)
        elif driver and driver[0] == "assign":
            stack.append(driver[1])
    return seen


def signatures_of(simulation, candidates):
    signatures = {}
    for net in candidates:
        if not net.startswith("1'b"):
            signatures.setdefault(simulation.value(net).tobytes(), []).append(net)
    return signatures


def find_correction(simulation, difference, signatures):
    """The smallest tree of NAND2 and NOR2 spares over existing nets whose output is the difference
    or its complement, as (tree, inverted). A tree is ("net", alternatives) or (gate, [tree, tree]).
    Two levels are tried, with one of the top gate's inputs an existing net."""
    if difference.tobytes() in signatures:
        return ("net", signatures[difference.tobytes()]), False
    if (~difference).tobytes() in signatures:
        return ("net", signatures[(~difference).tobytes()]), True
    groups = list(signatures.values())
    values = np.array([simulation.value(group[0]) for group in groups])

    def pairs(inputs, goal, rows):
        """Index pairs (i, j) of rows with inputs[i] & inputs[j] == goal."""
        rows = [row for row in rows if not np.any(goal & ~inputs[row])]
        for first in rows:
            table = inputs[first] & inputs[rows]
            for match in np.nonzero(np.all(table == goal, axis=1))[0]:
                if rows[match] != first:
                    return first, rows[match]
        return None

    everything = list(range(len(groups)))
    # A NAND2 output is t where x & y == ~t, a NOR2 output where ~x & ~y == t.
    forms = []
    for inverted in (False, True):
        wanted = ~difference if inverted else difference
        forms.append(("NAND2", values, ~wanted, inverted))
        forms.append(("NOR2", ~values, wanted, inverted))

    # one gate
    for gate, inputs, goal, inverted in forms:
        found = pairs(inputs, goal, everything)
        if found:
            return (gate, [("net", groups[found[0]]), ("net", groups[found[1]])]), inverted

    # two gates: the top gate's second input is a NAND2 or NOR2 of existing nets
    for gate, inputs, goal, inverted in forms:
        covering = [row for row in everything if not np.any(goal & ~inputs[row])]
        for first in covering:
            care = inputs[first]
            # the second input's own value, wherever the first input lets it through
            needed = goal if gate == "NAND2" else ~goal
            for inner in ("NAND2", "NOR2"):
                if inner == "NAND2":
                    # c1 & c2 must be 1 where needed is 0, and 0 where needed is 1
                    inner_inputs, inner_goal = values, ~needed
                else:
                    inner_inputs, inner_goal = ~values, needed
                rows = [row for row in everything if not np.any(care & inner_goal & ~inner_inputs[row])]
                for left in rows:
                    table = (inner_inputs[left] & inner_inputs[rows]) ^ inner_goal
                    for match in np.nonzero(np.all((table & care) == 0, axis=1))[0]:
                        right = rows[match]
                        if right != left:
                            tree = (inner, [("net", groups[left]), ("net", groups[right])])
                            return (gate, [("net", groups[first]), tree]), inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesis of the new RTL")
    parser.add_argument("--points", required=True, help="report.json of the paired equivalence run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, held in the function mode")
    parser.add_argument("--out", required=True, help="Tcl patch for the ECO script")
    parser.add_argument("--summary", required=True, help="JSON summary of the change")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    constants = {name: int(value) for name, value in (item.split("=") for item in arguments.constant)}
    old = Simulation(read_netlist(arguments.old), cells, constants)
    new = Simulation(read_netlist(arguments.new), cells, constants)

    # registers that differ: the points of the paired comparison that are a register's data input
    with open(arguments.points) as handle:
        report = json.load(handle)
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("eco_patch: the netlists are equal, so there is no change to make")
    failing = report.get("diagnosis", {}).get("failing")
    if not failing or report.get("diagnosis", {}).get("undecided"):
        sys.exit("eco_patch: the equivalence report lists no decided points that differ")
    changed = []
    for point in failing:
        for side in ("candidate", "golden"):
            name = point.get(side, "")
            if not name.endswith(":data"):
                sys.exit(f"eco_patch: point {name} is not a register's data input")
        register = register_name(point["candidate"][:-len(":data")])
        if register not in changed:
            changed.append(register)

    gates = []
    nodes = {}
    summary = {"registers": []}
    failures = []

    def build(tree):
        if tree[0] == "net":
            return {"net": tree[1]}
        key = json.dumps(tree)
        if key not in nodes:
            inputs = [build(child) for child in tree[1]]
            identifier = f"g{len(gates) + 1}"
            gates.append({"id": identifier, "type": tree[0], "inputs": inputs})
            nodes[key] = identifier
        return {"gate": nodes[key]}

    corrections = {}
    for register in changed:
        if register not in old.registers or register not in new.registers:
            failures.append(f"{register} is missing from a netlist")
            continue
        old_value, old_net, old_instance = old.next_state(register)
        new_value, _, new_instance = new.next_state(register)
        difference = old_value ^ new_value
        entry = {"register": register, "old_instance": old_instance, "new_instance": new_instance,
                 "old_d_net": old_net, "samples_that_differ": int(sum(bin(int(word)).count("1")
                                                                     for word in difference))}
        if not difference.any():
            failures.append(f"{register} does not differ in simulation")
            continue
        key = difference.tobytes()
        if key in corrections:
            tree, inverted = corrections[key]
        elif (~difference).tobytes() in corrections:
            tree, inverted = corrections[(~difference).tobytes()]
            inverted = not inverted
        else:
            module = register.rsplit(".", 1)[0] + "."
            candidates = []
            for other in old.registers:
                if other.startswith(module):
                    candidates.extend(cone(old, old.registers[other][2]["D"][0]))
            signatures = signatures_of(old, sorted(set(candidates)))
            found = find_correction(old, difference, signatures)
            if found is None:
                failures.append(f"{register}: no correction of up to three spare gates over its module")
                continue
            tree, inverted = found
            corrections[key] = (tree, inverted)
        source = build(tree)
        merge = "XNOR2" if inverted else "XOR2"
        identifier = f"g{len(gates) + 1}"
        options = [{"type": merge, "inputs": [{"d_of": old_instance}, source]}]
        # An existing net of the other polarity lets the other merge gate serve as well.
        if tree[0] == "net":
            complement = (~old.value(tree[1][0])).tobytes()
            if complement in signatures:
                options.append({"type": "XOR2" if inverted else "XNOR2",
                                "inputs": [{"d_of": old_instance}, {"net": signatures[complement]}]})
        gates.append({"id": identifier, "type": merge, "inputs": options[0]["inputs"], "options": options,
                      "drives": old_instance})
        entry["correction"] = f"{merge}(D, {json.dumps(tree)})"
        entry["gate"] = identifier
        summary["registers"].append(entry)
    if failures:
        sys.exit("eco_patch: " + "; ".join(failures))

    # check of every corrected register on the same samples
    for entry in summary["registers"]:
        values = {}
        for gate in gates:
            operands = []
            for operand in gate["inputs"]:
                if "net" in operand:
                    operands.append(old.value(operand["net"][0]))
                elif "gate" in operand:
                    operands.append(values[operand["gate"]])
                else:
                    operands.append(old.next_state(register_name(operand["d_of"]))[0])
            first, second = operands
            values[gate["id"]] = {"NAND2": ~(first & second), "NOR2": ~(first | second),
                                  "XOR2": first ^ second, "XNOR2": ~(first ^ second)}[gate["type"]]
        wanted = new.next_state(entry["register"])[0]
        if not np.array_equal(values[entry["gate"]], wanted):
            sys.exit(f"eco_patch: the patch of {entry['register']} does not give its new function")
    summary["gates"] = gates
    summary["samples"] = 64 * WORDS
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    # Tcl data: each gate with the cell types that can serve, the inputs of each and the register
    # whose D pin it drives. An input is {net NAMES} (equal nets, any of them), {gate ID} or
    # {d_of REGISTER}, the net now on the register's D pin.
    def tcl_inputs(operands):
        words = []
        for operand in operands:
            if "net" in operand:
                words.append("{net {" + " ".join("{" + net + "}" for net in operand["net"]) + "}}")
            elif "gate" in operand:
                words.append("{gate " + operand["gate"] + "}")
            else:
                words.append("{d_of {" + operand["d_of"] + "}}")
        return "{" + " ".join(words) + "}"

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the equivalence report and both netlists\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            options = gate.get("options", [{"type": gate["type"], "inputs": gate["inputs"]}])
            words = " ".join("{" + option["type"] + " " + tcl_inputs(option["inputs"]) + "}" for option in options)
            handle.write("  {" + gate["id"] + " {" + words + "} {" + gate.get("drives", "") + "}}\n")
        handle.write("}\n")
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
