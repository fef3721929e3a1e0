#!/usr/bin/env python3
"""Changes between two routed DEFs of one block"""

import argparse
import re
import sys

ROUTING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


# Split a DEF into the text outside NETS and one entry a net
def read(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        lines = [line.strip() for line in block.split("\n")]
        name = lines[0].split(" ", 1)[0]
        head = lines[0]
        paths = []
        for line in lines[1:]:
            line = re.sub(r"^(\+ ROUTED|NEW) ", "", line).rstrip(";").strip()
            if line:
                paths.append(line)
        nets[name] = (head, paths)
    outside = text[text.index("DIEAREA"):start] + text[end:]
    return outside, nets


def terminals(head):
    return set(re.findall(r"\( (\S+ \S+) \)", head))


# Compare a net by its pins and its route pieces, in any order the router wrote them
def same_net(start, final):
    return terminals(start[0]) == terminals(final[0]) and sorted(start[1]) == sorted(final[1])


# Layers that a DEF path draws on: its own, and both metals and the cut of a via
def layers_of(path):
    found = {path.split()[0]}
    for via in re.findall(r"\b(Via\d|TopVia\d)\w*", path):
        if via.startswith("TopVia"):
            level = int(via[6:])
            found.update({via, "Metal5" if level == 1 else "TopMetal1", f"TopMetal{level}"})
        else:
            level = int(via[3:])
            found.update({via, f"Metal{level}", f"Metal{level + 1}" if level < 5 else "Metal5"})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--pins", required=True, help="reconnected pins, as eco/metal_fix.py lists them")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start_outside, start_nets = read(arguments.start_def)
    final_outside, final_nets = read(arguments.final_def)
    failures = []

    # Cells, pins, rows and the power grid must be the start's
    if start_outside != final_outside:
        failures.append("the DEF differs outside NETS (cells, pins, rows or power grid)")
    print(f"compare_layers: {len(start_nets)} nets in the start, {len(final_nets)} in the final database")

    # Reconnected pins and the nets that may change
    moves = []
    for line in open(arguments.pins):
        if not line.startswith("#") and line.strip():
            instance, pin, old, new = line.split()[:4]
            moves.append((f"{instance} {pin}", old, new))
    allowed = {old for _, old, _ in moves} | {new for _, _, new in moves}
    if set(start_nets) != set(final_nets):
        failures.append(f"nets added or removed: {sorted(set(start_nets) ^ set(final_nets))[:10]}")

    changed_layers = set()
    lines = []
    for name in sorted(set(start_nets) & set(final_nets)):
        if same_net(start_nets[name], final_nets[name]):
            continue
        if name not in allowed:
            failures.append(f"net {name} changed, and no reconnected pin is on it")
            continue
        (start_head, start_paths), (final_head, final_paths) = start_nets[name], final_nets[name]
        lost = {term for term, old, _ in moves if old == name}
        gained = {term for term, _, new in moves if new == name}
        if terminals(final_head) != (terminals(start_head) - lost) | gained:
            failures.append(f"net {name} has other pins than the reconnection gives")
        removed = [path for path in start_paths if path not in final_paths]
        added = [path for path in final_paths if path not in start_paths]
        if removed and added:
            failures.append(f"net {name} both lost and gained wires")
        for path in removed + added:
            changed_layers |= layers_of(path)
        lines.append(f"net {name}: {len(removed)} route pieces removed, {len(added)} added, "
                     f"pins {' '.join(sorted(lost)) or '-'} left, {' '.join(sorted(gained)) or '-'} joined")
        print(f"compare_layers: {lines[-1]}")

    with open(arguments.report, "w") as handle:
        handle.write(f"# Masks changed from {arguments.start_def} to {arguments.final_def}, "
                     f"written by eco/compare_layers.py\n")
        handle.write("changed " + " ".join(layer for layer in ROUTING if layer in changed_layers) + "\n")
        handle.write("unchanged " + " ".join(layer for layer in ROUTING if layer not in changed_layers) + "\n")
        handle.write("cells, macros, fill, pins and power grid " +
                     ("unchanged\n" if start_outside == final_outside else "CHANGED\n"))
        for line in lines:
            handle.write(line + "\n")
    print(f"compare_layers: changed masks {' '.join(layer for layer in ROUTING if layer in changed_layers)}")
    for failure in failures:
        print(f"compare_layers: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("compare_layers: PASS only the reconnected nets changed, by wires alone")


if __name__ == "__main__":
    main()
