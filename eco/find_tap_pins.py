#!/usr/bin/env python3
"""Tap-select pins of the reference sequence feedback"""

import argparse
import itertools
import re
import sys


# Read cell functions from Liberty
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name = found.group(1)
            cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
            continue
        if name is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            cells[name]["sequential"] = True
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if found and pin:
            if found.group(1) == "input":
                cells[name]["inputs"].append(pin)
            elif found.group(1) == "output":
                cells[name]["outputs"].setdefault(pin, None)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and pin:
            cells[name]["outputs"][pin] = found.group(1)
    return cells


# Read instances and their connections from the netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body):
            pins[pin] = net.strip()
        instances[name.strip()] = (cell, pins)
    return instances


# Turn a Liberty function into a Python expression on bit vectors
def to_python(function):
    expression = function.replace("!", " ~").replace("&", " & ").replace("|", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1'b1\b|\b1\b", " ONES ", expression)
    expression = re.sub(r"\b1'b0\b|\b0\b", " 0 ", expression)
    # Liberty writes AND as a space between two terms too
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
    return expression


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--register", required=True)
    parser.add_argument("--select", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    print(f"find_tap_pins: {len(instances)} instances, {len(cells)} cells")

    # Index drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            if library and pin in library["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    register = arguments.register
    if register not in instances:
        sys.exit(f"find_tap_pins: register {register} not found")
    data_net = instances[register][1]["D"]

    # Trace the combinational cone of the register's data input
    cone = {}
    leaves = set()
    pending = [data_net]
    while pending:
        net = pending.pop()
        if net in leaves:
            continue
        driver = drivers.get(net)
        if driver is None:
            leaves.add(net)
            continue
        name, pin = driver
        cell, pins = instances[name]
        library = cells[cell]
        if library["sequential"] or library["outputs"].get(pin) is None:
            leaves.add(net)
            continue
        if name in cone:
            continue
        cone[name] = (cell, pins, pin)
        if not library["inputs"]:
            continue
        for input_pin in library["inputs"]:
            pending.append(pins[input_pin])
    print(f"find_tap_pins: cone of {register} D has {len(cone)} gates and {len(leaves)} leaf nets")
    leaves = sorted(leaves)
    if len(leaves) > 24:
        sys.exit("find_tap_pins: the cone has too many leaves for an exhaustive check")

    # Give every leaf a bit vector over all leaf values
    count = 1 << len(leaves)
    ones = (1 << count) - 1
    leaf_values = {}
    for index, net in enumerate(leaves):
        block = 1 << index
        pattern = 0
        for start in range(0, count, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        leaf_values[net] = pattern

    # Order the cone from the leaves up
    order = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        cell, pins, output = cone[name]
        for input_pin in cells[cell]["inputs"]:
            net = pins[input_pin]
            driver = drivers.get(net)
            if driver and driver[0] in cone:
                visit(driver[0])
        placed.add(name)
        order.append(name)

    for name in cone:
        visit(name)

    # Evaluate the cone with some pins tied
    def evaluate(values, ties):
        nets = dict(values)
        for name in order:
            cell, pins, output = cone[name]
            local = {"ONES": ones}
            for input_pin in cells[cell]["inputs"]:
                if (name, input_pin) in ties:
                    local[input_pin] = ones if ties[(name, input_pin)] else 0
                else:
                    local[input_pin] = nets[pins[input_pin]]
            nets[pins[output]] = eval(to_python(cells[cell]["outputs"][output]), {}, local) & ones
        return nets[data_net]

    select = arguments.select
    if select not in leaf_values:
        sys.exit(f"find_tap_pins: {select} is not a leaf of the cone")

    # Aim at the function with the select held low, for both select values
    held_low = dict(leaf_values)
    held_low[select] = 0
    target = evaluate(held_low, {})
    if target == evaluate(leaf_values, {}):
        sys.exit(f"find_tap_pins: {select} does not change the cone, nothing to rewire")

    # Candidate pins: on the select net or a buffered or inverted copy of it,
    # on gates whose output stays inside the cone
    copies = {select}
    for name in order:
        cell, pins, output = cone[name]
        inputs = cells[cell]["inputs"]
        if len(inputs) == 1 and pins[inputs[0]] in copies:
            copies.add(pins[output])
    candidates = []
    for name in order:
        cell, pins, output = cone[name]
        fanout = loads.get(pins[output], [])
        inside = all(load in cone or load == (register, "D") for load, _ in fanout)
        for input_pin in cells[cell]["inputs"]:
            if pins[input_pin] in copies and len(cells[cell]["inputs"]) > 1:
                print(f"find_tap_pins: candidate {name}/{input_pin} ({cell}) on {pins[input_pin]}, "
                      f"output {pins[output]} drives {len(fanout)} pins{'' if inside else ', some outside the cone'}")
                if inside:
                    candidates.append((name, input_pin))

    # Find the smallest set of ties that gives the target function
    for size in range(1, len(candidates) + 1):
        for chosen in itertools.combinations(candidates, size):
            for levels in itertools.product((0, 1), repeat=size):
                ties = dict(zip(chosen, levels))
                if evaluate(leaf_values, ties) == target:
                    with open(arguments.output, "w") as handle:
                        handle.write(f"# Pins to tie in the cone of {register} D, from {sys.argv[0]}\n")
                        for (name, pin), level in ties.items():
                            cell, pins, output = cone[name]
                            polarity = "high" if level else "low"
                            handle.write(f"{name} {pin} {pins[pin]} {polarity}\n")
                            print(f"find_tap_pins: tie {name}/{pin} ({cell}) from {pins[pin]} to {polarity}")
                    print(f"find_tap_pins: {size} pins give the cone with {select} low, "
                          f"checked over all {count} values of its {len(leaves)} leaves")
                    return
    sys.exit("find_tap_pins: no set of tied pins gives the cone with the select low")


if __name__ == "__main__":
    main()
